# -----------------------------------------------------------------------------
# tests/cases/integrator_lef_pin_renamed.tcl     abstract with irq renamed
# -----------------------------------------------------------------------------

lassign $argv good bad

set source [open $good/vfv.lef]
set text [read $source]
close $source

if {[regsub -all {(PIN|END) irq\n} $text "\\1 irq_alarm\n" text] != 2} {
    error "case: pin irq not found in $good/vfv.lef"
}

file delete $bad/vfv.lef
set out [open $bad/vfv.lef w]
puts -nonewline $out $text
close $out
