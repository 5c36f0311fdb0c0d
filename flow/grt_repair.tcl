# -----------------------------------------------------------------------------
# flow/grt_repair.tcl  second setup round and hold
# -----------------------------------------------------------------------------

# Every repair runs here, before the one detailed route. The routed ECO's
# detailed routing holds the kept wires of its region in every worker, and
# its first pass reached 44 GB at 20% on this 47 GB machine (run D's ECO).
# Global-route estimates ran 7 ps short of extraction on run D's worst setup
# path (-13.4 against -20.1 ps) and 2 ps on hold (-23.7 against -25.4 ps).
#
# The clock steps of the routed ECO are left out here. A net they estimate
# alone takes the tree's M5 wire model, which read leaf nets at 40% of their
# global-route slew, and on run D's global-route database their estimates
# left the parasitics inconsistent for the slew repair (EST-0104).
#
# Each step has an incremental session of its own. The scan links keep the
# delay cells of the tree stage, and hold repair takes what is left there as
# anywhere else. The tree stage's scan hold script edits the netlist behind
# the global router: in hold repair's session it wrapped a gcell edge's
# usage (GRT-0228), and in a session of its own the estimate after it found
# the parasitics inconsistent (EST-0104).

# second setup round, with a margin for the step to extraction. Run E's
# global route read its worst path (u_sip_scanner.tail[35] to
# c_kind_hits[6]) at better than -5.7 ps, and sign-off at -20.8 ps, so the
# margin covers 20 ps.
set grt_setup_margin 20
global_route -start_incremental
repair_timing -setup -setup_margin $grt_setup_margin \
    -repair_tns $::env(VFV_GRT_TNS_PERCENT) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Hold, without room to take setup back, in two rounds. The first round's
# 569 buffers left -5.8 ps once their nets were routed (run E).
foreach round {1 2} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -min
}

# Slew after the last buffers. Hold repair is the last step that adds cells,
# and no step after it repaired slew. Run M's sign-off found data pins up to
# 602 ps at SS against the 320 ps limit. Slew, capacitance and fanout are
# repaired with the wider slew margin, and again after each incremental
# route, since a buffer's legal place and its nets' new routes move the
# slew (run N: 57 pins over the limit after one round, up to 358.7 ps).
proc vfv_limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set violators [sta::redirect_string_end]
    return [regexp -all -line {\(VIOLATED\)$} $violators]
}

for {set round 1} {$round <= 4} {incr round} {
    global_route -start_incremental
    repair_design -slew_margin $::env(VFV_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set violators [vfv_limit_violators]
    utl::info FLW 992 "Slew round $round: $violators pins over a slew, capacitance or fanout limit on global routes"
    if {!$violators} break
}

# The slew buffers take hold back (run N: +4.7 to -3.9 ps), so hold is
# repaired once more, and the hold buffers take slew back: run P's last hold
# round left _127125_/B1 at 331.7 ps on global routes (334.8 ps at
# sign-off), and ten scan enable pins of the egress gate copies read
# 330.4 ps at FF at sign-off. So a slew round with the wider margin follows
# the hold round, and hold and slew rounds alternate until a slew round
# leaves hold at half its margin or more, or a hold round after the first
# leaves no pin over a limit, at most three times each.
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    report_worst_slack -min
    set violators [vfv_limit_violators]
    utl::info FLW 993 [format "Hold round %d: worst hold %.2f ps, %d pins over a slew, capacitance or fanout limit on global routes" \
        $round [expr {[sta::worst_slack_cmd min] * 1e12}] $violators]
    if {!$violators && $round > 1} break

    global_route -start_incremental
    repair_design -slew_margin $::env(VFV_GRT_SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    utl::info FLW 995 [format "Slew round after hold round %d: worst hold %.2f ps, %d pins over a slew, capacitance or fanout limit on global routes" \
        $round $hold [vfv_limit_violators]]
    if {$hold >= 0.5 * $::env(HOLD_SLACK_MARGIN)} break
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set violators [sta::redirect_string_end]
puts $violators
utl::info FLW 996 "Pins over a slew, capacitance or fanout limit on global routes after the last round: [regexp -all -line {\(VIOLATED\)$} $violators]"

check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# clock pins near the slew limit on global routes
# Run H's one sign-off miss, u_media_table.s2_port[7] at 61.8 ps at TT, read
# 74.8 ps at SS on its global routes, so this list is read before the
# detailed route.
set slow_clock_pins 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew > 55.0} {
            utl::info FLW 990 [format "Clock pin %s at %.1f ps on global routes" [get_full_name $pin] $slew]
            incr slow_clock_pins
        }
    }
}
utl::info FLW 991 "Clock pins over 55 ps on global routes: $slow_clock_pins"
