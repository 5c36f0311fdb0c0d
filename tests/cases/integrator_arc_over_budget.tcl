# -----------------------------------------------------------------------------
# tests/cases/integrator_arc_over_budget.tcl     irq 1 ns late at SS
# -----------------------------------------------------------------------------

lassign $argv good bad

set source [open $good/vfv_ss.lib]
set lines [split [read $source] \n]
close $source

# Every delay of the clock-to-output tables of irq grows by 1000 ps.
set in_pin 0
set in_delay 0
set changed 0
set out_lines {}
foreach line $lines {
    if {[regexp {^\s*pin\("irq"\)} $line]} {
        set in_pin 1
    } elseif {$in_pin && [regexp {^\s*pin\(} $line]} {
        set in_pin 0
    }
    if {$in_pin && [regexp {^\s*cell_(rise|fall)\(} $line]} {
        set in_delay 1
    }
    if {$in_delay && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
        set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + 1000}]}]
        set line "$head[join $values ,]$tail"
        set in_delay 0
        incr changed
    }
    lappend out_lines $line
}
if {$changed == 0} {
    error "case: no delay table of irq in $good/vfv_ss.lib"
}

file delete $bad/vfv_ss.lib
set out [open $bad/vfv_ss.lib w]
puts -nonewline $out [join $out_lines \n]
close $out
