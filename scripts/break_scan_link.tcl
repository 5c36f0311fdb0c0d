# -----------------------------------------------------------------------------
# scripts/break_scan_link.tcl   bad netlist: one scan flop bypassed
# -----------------------------------------------------------------------------

# tclsh scripts/break_scan_link.tcl NETLIST CHAIN_FILE OUTPUT CHAIN
# Reconnects the SI pin of the flop in the middle of CHAIN to the SI net of
# the flop before it, so the chain loses one stage and its inversion flips.

source [file join [file dirname [info script]] netlist_edit.tcl]
lassign $argv source_path chains_path output_path chain

# Flops of the chain, by position
array set flop {}
set file [open $chains_path]
foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    if {![regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> number position clock name]} {
        error "chain file line not understood: $line"
    }
    if {$number == $chain} { set flop($position) [plain_name $name] }
}
close $file
set length [array size flop]
if {$length < 2} { error "chain $chain has $length flops, two are needed" }

set position    [expr {$length / 2}]
set target      $flop($position)
set predecessor $flop([expr {$position - 1}])

netlist_read $source_path
foreach name [list $target $predecessor] {
    if {![info exists instance_index($name)]} { error "flop $name of chain $chain not in $source_path" }
}
set bypass [dict get [instance_pins $predecessor] SI]
reconnect $target SI $bypass
netlist_write $output_path
puts "break_scan_link: chain $chain position $position ($target) SI now $bypass, bypassing $predecessor"
