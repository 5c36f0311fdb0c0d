# -----------------------------------------------------------------------------
# tests/cases/floorplan_broken_chain.tcl   bad input: one scan link cut
# -----------------------------------------------------------------------------

# Cuts the scan input of the eleventh flop of chain 3 in the placed design in
# VFV_CASE_SOURCE and writes the result to VFV_CHECK_DB. The chain list stays
# as the flow wrote it, so scripts/check_floorplan.tcl must fail scan_chains.

read_db $::env(VFV_CASE_SOURCE)

set block [ord::get_db_block]
set chain_file [file join [file dirname $::env(VFV_CASE_SOURCE)] scan_chains.txt]
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
    lassign [regexp -all -inline {\S+} $line] chain position clock name
    if {$chain eq "3" && $position eq "10"} { set victim $name }
}
close $handle

[[$block findInst $victim] findITerm SI] disconnect
utl::info FLW 930 "Scan input of $victim cut."

write_db $::env(VFV_CHECK_DB)
