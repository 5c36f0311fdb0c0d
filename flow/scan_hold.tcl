# -----------------------------------------------------------------------------
# flow/scan_hold.tcl   hold buffers in front of scan inputs
# -----------------------------------------------------------------------------

# The buffers go between the link net and the SI pin, so the QN net that also
# carries functional paths sees one buffer input in place of the SI pin and
# its setup paths keep their timing.
set block [ord::get_db_block]

set hold_scene   ff
set hold_margin  [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set ::vfv_hold_scene  $hold_scene
set ::vfv_hold_margin $hold_margin
set delay_cell   [expr {[info exists ::env(VFV_SCAN_HOLD_CELL)] ? $::env(VFV_SCAN_HOLD_CELL) : "BUFx2_ASAP7_75t_L"}]
set hold_passes  [expr {[info exists ::env(VFV_SCAN_HOLD_PASSES)] ? $::env(VFV_SCAN_HOLD_PASSES) : 4}]

# Delay of one stage at FF and at SS, with a light load. The FF figure is on
# the low side, so that a pass rather adds too few stages than too many.
set stage_fast_ps 9.0
set stage_slow_ps 25.0
set setup_keep_ps 50.0

set delay_master [[ord::get_db] findMaster $delay_cell]
if {$delay_master eq "NULL"} {
    utl::error FLW 950 "Scan hold cell $delay_cell not in the libraries."
}
set delay_area [expr {[ord::dbu_to_microns [$delay_master getWidth]] * [ord::dbu_to_microns [$delay_master getHeight]]}]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# Scan inputs short of the margin at the hold corner, as pin and slack
proc vfv_scan_hold_misses {} {
    set block       [ord::get_db_block]
    set hold_scene  $::vfv_hold_scene
    set hold_margin $::vfv_hold_margin
    set pins {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend pins [sta::find_pin "[$inst getName]/SI"] }
    }
    if {![llength $pins]} {
        utl::error FLW 951 "No scan flop in the design."
    }
    set misses {}
    foreach path [find_timing_paths -path_delay min -scenes $hold_scene -to $pins \
                      -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend misses [list [get_property $path endpoint] [get_property $path slack]]
    }
    return [lsort -real -index 1 $misses]
}

proc vfv_scan_hold_report {label misses} {
    set hold_margin $::vfv_hold_margin
    set failing 0
    foreach miss $misses {
        if {[lindex $miss 1] < 0} { incr failing }
    }
    set worst [expr {[llength $misses] ? "[format %.1f [lindex $misses 0 1]] ps" : "above the margin"}]
    utl::info FLW 952 [format "Scan hold %s: %d SI pins below 0 ps, %d below the %s ps margin, worst %s" \
        $label $failing [llength $misses] $hold_margin $worst]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set misses [vfv_scan_hold_misses]
vfv_scan_hold_report "before" $misses

set inserted 0
set limited {}
set repaired {}
for {set pass 0} {$pass < $hold_passes && [llength $misses]} {incr pass} {
    foreach miss $misses {
        lassign $miss pin slack
        set stages [expr {int(ceil(($hold_margin - $slack) / $stage_fast_ps))}]

        # never eat into the setup of the link itself
        set setup_slack [get_property $pin slack_max]
        set room [expr {int(floor(($setup_slack - $setup_keep_ps) / $stage_slow_ps))}]
        if {$stages > $room} {
            set stages $room
            dict set limited [get_full_name $pin] $slack
        }
        if {$stages < 1} continue
        dict set repaired [get_full_name $pin] $pin

        set iterm [sta::sta_to_db_pin $pin]
        set flop  [$iterm getInst]
        set net   [$iterm getNet]
        lassign [$flop getLocation] x y
        $iterm disconnect
        for {set stage 0} {$stage < $stages} {incr stage} {
            while {[$block findInst "scan_hold_$inserted"] ne "NULL"} { incr inserted }
            set buffer [odb::dbInst_create $block $delay_master "scan_hold_$inserted"]
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $block "scan_hold_net_$inserted"]
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr inserted
        }
        $iterm connect $net
    }

    global_connect
    detailed_placement
    estimate_parasitics -placement
    set misses [vfv_scan_hold_misses]
    vfv_scan_hold_report "after pass [expr {$pass + 1}]" $misses
}

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set count 0
foreach inst [$block getInsts] {
    if {[string match scan_hold_* [$inst getName]]} { incr count }
}
set setup_worst Inf
dict for {name pin} $repaired {
    set setup_worst [expr {min($setup_worst, [get_property $pin slack_max])}]
}
utl::info FLW 953 [format "Scan hold: %d %s cells, %.2f um2, on %d SI pins, worst setup there %s ps, %d short of setup room in a pass" \
    $count $delay_cell [expr {$count * $delay_area}] [dict size $repaired] \
    [expr {[dict size $repaired] ? [format %.1f $setup_worst] : "-"}] [dict size $limited]]
if {[llength $misses]} {
    utl::warn FLW 954 "Scan hold: [llength $misses] SI pins still below the margin after $hold_passes passes."
}
