# -----------------------------------------------------------------------------
# flow/parasitics.tcl  wire estimates scaled to extraction
# -----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# On run A's routed database, extraction gave 1.11 times the placement
# estimate's total signal wire capacitance and 1.35 times its resistance,
# so the placement estimate is scaled up by those factors.
set scaled 0
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance]} {
        set_wire_rc -signal -resistance [expr {$resistance * 1.35}] -capacitance [expr {$capacitance * 1.11}]
        incr scaled
    }
}
close $rc_file
if {$scaled != 1} {
    utl::error FLW 960 "Signal wire estimate not found in the platform's setRC.tcl."
}
