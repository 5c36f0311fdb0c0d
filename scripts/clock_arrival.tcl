# -----------------------------------------------------------------------------
# scripts/clock_arrival.tcl   clock insertion and matching at one corner
# -----------------------------------------------------------------------------

# One corner a session: with several corners loaded, the mean arrivals of
# the SDC's reference pins mix their latencies.

set corner  $::env(VFV_CORNER)
set scratch $::env(VFV_CLOCK_DIR)
file mkdir $scratch
cd $scratch

foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VFV_CHECK_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set spef [file join $scratch $corner.spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed layout (OpenRCX, $::env(RCX_RULES))"
} elseif {[info exists ::env(VFV_GRT_SPEF)] && $::env(VFV_GRT_SPEF) ne ""} {
    if {![file readable $::env(VFV_GRT_SPEF)]} {
        error "clock arrival: no global-route SPEF $::env(VFV_GRT_SPEF)"
    }
    read_spef $::env(VFV_GRT_SPEF)
    set parasitics "global-route estimate, $::env(VFV_GRT_SPEF)"
} else {
    # The tree is routed on M5 and above, as the flow estimates it.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement (no routed nets)"
}

# The flow's setting frees scan_en, and sign-off holds it at 0.
unset -nocomplain ::env(VFV_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(VFV_SDC_FUNC)

# The SDC's loads are timed only once the parasitics are read again.
if {$routed} {
    read_spef $spef
} elseif {[info exists ::env(VFV_GRT_SPEF)] && $::env(VFV_GRT_SPEF) ne ""} {
    read_spef $::env(VFV_GRT_SPEF)
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Register latencies
# -----------------------------------------------------------------------------

proc ps {seconds} { expr {$seconds * 1e12} }

# clock -> {register instance -> latency in ps}, mid-way between early and
# late arrival, as the SDC's port budgets count it
set latency {}
set mean {}
foreach clock {clk axil_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        puts "FAIL   $clock reaches no register through a propagated tree"
        exit 1
    }
    dict set mean $clock [ps [lindex [dict values $means] 0]]
    dict for {pin corners} $pins {
        dict set latency $clock [sta::get_full_name [$pin instance]] [ps [lindex [dict values $corners] 0]]
    }
}

# clock gate outputs
set gated {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict lappend gated $clock [ps [lindex [dict values $corners] 0]]
        }
    }
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

set budgets {
    clk      {s_axis_* m_axis_* rst_n}
    axil_clk {s_axil_* irq axil_rst_n}
}

set port_registers {}
foreach {clock patterns} $budgets {
    set ports   [get_ports $patterns]
    set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {![llength $ports]} {
        puts "FAIL   no port matches $patterns"
        exit 1
    }
    set found {}
    if {[llength $inputs]} {
        foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
            dict set found [get_full_name $cell] 1
        }
    }
    if {[llength $outputs]} {
        foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
            dict set found [get_full_name $cell] 1
        }
    }
    set registers {}
    foreach name [dict keys $found] {
        if {[dict exists $latency $clock $name]} { lappend registers $name }
    }
    if {![llength $registers]} {
        puts "FAIL   no $clock register lies on a path to or from $patterns"
        exit 1
    }
    dict set port_registers $clock $registers
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

proc average {values} { expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0} }

# each line to the log and to the report
set report [open [file join $scratch clock_arrival.rpt] w]
proc line {text} {
    puts $text
    puts $::report $text
}

set periods [dict create clk [get_property [get_clocks clk] period] axil_clk [get_property [get_clocks axil_clk] period]]

line "Clock arrival at corner $corner, $::env(VFV_CHECK_DB)"
line "Parasitics: $parasitics"
line "Latency of a register: mean of its early and late clock arrival (5% OCV), SRAM clock pins left out"
line ""
line [format "%-9s %9s %8s %8s %6s %8s %9s %8s  %s" clock registers "mean ps" "max ps" gates "gate ps" \
    "port regs" "dev ps" "latest register, worst port register"]

set figures {}
foreach clock {clk axil_clk} {
    set worst_value 0.0
    set worst_name  -
    dict for {name value} [dict get $latency $clock] {
        if {$value > $worst_value} { set worst_value $value; set worst_name $name }
    }
    set deviation 0.0
    set deviant -
    foreach name [dict get $port_registers $clock] {
        set off [expr {abs([dict get $latency $clock $name] - [dict get $mean $clock])}]
        if {$off > $deviation} { set deviation $off; set deviant $name }
    }
    set gates [expr {[dict exists $gated $clock] ? [dict get $gated $clock] : {}}]
    dict set figures $clock [dict create mean [dict get $mean $clock] max $worst_value deviation $deviation]
    line [format "%-9s %9d %8.1f %8.1f %6d %8.1f %9d %8.1f  %s" $clock [dict size [dict get $latency $clock]] \
        [dict get $mean $clock] $worst_value [llength $gates] [average $gates] \
        [llength [dict get $port_registers $clock]] $deviation $worst_name]
    line [format "%-72s  %s" "" $deviant]
}
line ""

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set failed 0
proc bar {name ok text} {
    global failed
    line [format "%-5s  %-23s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { set failed 1 }
}

if {$corner eq "ss"} {
    set insertion [dict get $figures clk max]
    bar clk_insertion [expr {$insertion < $::env(VFV_INSERTION_MAX_PS)}] \
        [format "latest clk register %.1f ps, under %s ps at SS" $insertion $::env(VFV_INSERTION_MAX_PS)]
}

set offset [expr {[dict get $figures axil_clk mean] - [dict get $figures clk mean]}]
bar axil_clk_matching [expr {abs($offset) <= $::env(VFV_MATCHING_MAX_PS)}] \
    [format "axil_clk mean %+.1f ps from clk mean, within %s ps" $offset $::env(VFV_MATCHING_MAX_PS)]

# The port registers' distance from the mean is printed above for the run
# records only. The sign-off command's clocks check holds it to its limit.

line "Clock arrival at $corner: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
if {$failed} { exit 1 }
