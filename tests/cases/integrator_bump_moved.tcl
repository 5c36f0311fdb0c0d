# -----------------------------------------------------------------------------
# tests/cases/integrator_bump_moved.tcl     bump VSS_1_0 10 um off the array
# -----------------------------------------------------------------------------

lassign $argv good bad

set source [open $good/vfv.bumps]
set lines [split [read $source] \n]
close $source

set moved 0
set out_lines {}
foreach line $lines {
    if {[regexp {^bump\s+VSS_1_0\s} $line]} {
        lassign $line word name net x y x1 y1 x2 y2
        set line [format "bump  %-10s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
            $name $net [expr {$x + 10}] $y [expr {$x1 + 10}] $y1 [expr {$x2 + 10}] $y2]
        incr moved
    }
    lappend out_lines $line
}
if {$moved != 1} {
    error "case: bump VSS_1_0 not found in $good/vfv.bumps"
}

file delete $bad/vfv.bumps
set out [open $bad/vfv.bumps w]
puts -nonewline $out [join $out_lines \n]
close $out
