# -----------------------------------------------------------------------------
# scripts/break_reset.tcl   bad netlist: one control register never reset
# -----------------------------------------------------------------------------

# tclsh scripts/break_reset.tcl NETLIST OUTPUT PORT
# Follows PORT back through buffers and inverters to its register and ties
# the register's D pin to its own QN, so the register keeps its power-up X.

source [file join [file dirname [info script]] netlist_edit.tcl]
lassign $argv source_path output_path port

netlist_read $source_path

# Output pins of every cell, by net
array set driver {}
foreach name [array names instance_index] {
    foreach {pin net} [instance_pins $name] {
        if {$pin in {Y QN Q GCLK H L CON SN}} { set driver($net) $name }
    }
}
array set assigned {}
foreach statement $statements {
    if {[regexp {^\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*$} $statement -> left right]} {
        set assigned($left) $right
    }
}

# Register behind the port
set net      $port
set register ""
for {set step 0} {$step < 32 && $register eq ""} {incr step} {
    if {[info exists assigned($net)]} {
        set net $assigned($net)
    } elseif {![info exists driver($net)]} {
        error "net $net on the path from $port has no driver"
    } else {
        set name [set driver($net)]
        set cell [instance_cell $name]
        if {[regexp {^(DFF|SDF)} $cell]} {
            set register $name
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [dict get [instance_pins $name] A]
        } else {
            error "$port is driven through $cell $name, not only buffers and inverters"
        }
    }
}
if {$register eq ""} { error "no register found behind $port" }

set output [dict get [instance_pins $register] QN]
reconnect $register D $output
netlist_write $output_path
puts "break_reset: $port comes from [instance_cell $register] $register, D now tied to its QN ($output)"
