# -----------------------------------------------------------------------------
# tests/cases/integrator_clock_pin_layer.tcl     abstract with clk on M5
# -----------------------------------------------------------------------------

lassign $argv good bad

set source [open $good/vfv.lef]
set text [read $source]
close $source

if {![regexp -indices {PIN clk\n.*?END clk\n} $text span]} {
    error "case: pin clk not found in $good/vfv.lef"
}
lassign $span first last
set pin [string range $text $first $last]
if {[regsub -all {LAYER M7 ;} $pin {LAYER M5 ;} pin] < 1} {
    error "case: pin clk has no M7 shape in $good/vfv.lef"
}
set text [string replace $text $first $last $pin]

file delete $bad/vfv.lef
set out [open $bad/vfv.lef w]
puts -nonewline $out $text
close $out
