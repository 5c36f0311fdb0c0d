# -----------------------------------------------------------------------------
# scripts/ir_map.tcl   static drop of both rails at the sizing power
# -----------------------------------------------------------------------------

# The hand-off views go to VFV_IR_DIR, everything else to VFV_IR_WORK.
set out    $::env(VFV_IR_DIR)
set work   $::env(VFV_IR_WORK)
set step   $::env(VFV_IR_STEP)
set volts  0.7
set scale  $::env(VFV_IR_SCALE)
set limit  [expr {$::env(VFV_IR_LIMIT_PCT) / 100.0 * $volts}]
set loads  [file join $work loads.tcl]
file mkdir $out $work
cd $work

# The solver adds the power that OpenSTA gives every Liberty cell to the
# power set on the instance, which counted the logic and the SRAMs twice.
# So the loads are found in one session (step power), and solved in a second
# one that reads no Liberty (step solve).
if {$step eq "power"} {

# Typical corner, at the 0.7 V supply. The RVT buffers are the SDC's port
# drivers only.
foreach lib [concat $::env(TC_NLDM_LIB_FILES) \
                 [lsearch -all -inline $::env(ADDITIONAL_LIBS) *fakeram*] \
                 $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz] {
    read_liberty $lib
}
read_db $::env(VFV_CHECK_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# The solver feeds each net over its block pins. Every bump of the map must
# be drawn as M9 strips of its net, each within the 2 um width rule and
# inside the pad footprint, and no other supply pin may exist.
source $::env(VFV_ROOT)/scripts/bump_map.tcl
vfv_write_bump_map [file join $out vfv.bumps]

set strips {}
foreach bump [vfv_bump_map] {
    dict set strips [lindex $bump 0] 0
}
foreach net {VDD VSS} {
    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
        puts "FAIL   $net has no block pin at the bumps"
        exit 1
    }
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
            set owner ""
            foreach bump [vfv_bump_map] {
                lassign $bump name bump_net x y pad_x1 pad_y1 pad_x2 pad_y2
                if {$bump_net eq $net && $x1 >= $pad_x1 - 1e-3 && $x2 <= $pad_x2 + 1e-3 &&
                    $y1 >= $pad_y1 - 1e-3 && $y2 <= $pad_y2 + 1e-3} {
                    set owner $name
                }
            }
            if {$layer ne "M9" || $owner eq "" || min($x2 - $x1, $y2 - $y1) > 2.0 + 1e-3} {
                puts "FAIL   $net pin $layer ($x1 $y1 $x2 $y2) is not an M9 strip of at most 2 um inside a $net pad of the bump map"
                exit 1
            }
            dict incr strips $owner
        }
    }
}
dict for {name count} $strips {
    if {$count == 0} {
        puts "FAIL   bump $name has no strip in the layout"
        exit 1
    }
}

# A cell whose supply pins are on no net would drop out of the solve.
set loose {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            lappend loose [$inst getName]
            break
        }
    }
}
if {[llength $loose]} {
    puts "FAIL   [llength $loose] instances have a supply pin on no net, so their current can't be counted: [lrange $loose 0 4]"
    exit 1
}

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

set spef [file join $work vfv.spef]
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed layout"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The testbench writes no waveform. The sign-off power check runs the
# workload on the final netlist and keeps the transitions of every pin,
# which are read here. The SDC is left out then, because OpenSTA would run
# every clock pin at the clock's rate, gated or not. The vectorless rates
# serve only a database that has no final netlist yet.
set activity $::env(VFV_IR_ACTIVITY)
if {$activity eq "vectorless"} {
    # The flow's setting frees scan_en, and sign-off holds it at 0.
    unset -nocomplain ::env(VFV_SCAN_ENABLE_FREE)
    set ::clock_tree_built 1
    source $::env(VFV_SDC_FUNC)
    if {$routed} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    set toggle 0.5
    set_power_activity -input -activity $toggle -duty 0.5
    set assumption "vectorless, every data input toggles $toggle times a core cycle (random payload\
        at one segment a cycle) and OpenSTA carries the rates through logic and registers"
} elseif {[file isfile $activity]} {
    # the file fills an array in the sign-off tool's namespace
    namespace eval ::so {}
    source $activity
    set assumption "the workload run on the final netlist, transitions of every pin ($activity)"
} else {
    puts "FAIL   no workload activity at '$activity'; run the sign-off power check first, or name the file"
    exit 1
}

# -----------------------------------------------------------------------------
# Instance power
# -----------------------------------------------------------------------------

# The fakeram views are generated stand-ins with made-up energies, so each
# macro draws the specification's estimate in place of its Liberty power,
# as if accessed every cycle.
set sram_mw [dict create fakeram_256x64 3.0 fakeram7_256x32 1.8]

set watts {}
set logic 0.0
set sram  0.0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set cell [get_property $inst ref_name]
    if {[dict exists $sram_mw $cell]} {
        set power [expr {[dict get $sram_mw $cell] * 1e-3}]
        set sram  [expr {$sram + $power}]
    } else {
        set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
        set logic [expr {$logic + $power}]
    }
    dict set watts $name $power
}
if {$logic <= 0.0} {
    puts "FAIL   the logic draws no power, so the activity was not applied"
    exit 1
}
set peak [expr {$logic + $sram}]

# -----------------------------------------------------------------------------
# Loads for the solve
# -----------------------------------------------------------------------------

set table [open [file join $work instances.csv] w]
puts $table "instance,x1_um,y1_um,x2_um,y2_um,power_mw"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set name [string map {\\ {}} [$inst getName]]
    set power [expr {[dict exists $watts $name] ? $scale * [dict get $watts $name] * 1e3 : 0.0}]
    puts $table [join [list $name {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        format %.3f [ord::dbu_to_microns $value]}] [format %.6g $power]] ,]
}
close $table

set summary [open $loads w]
foreach name {logic sram peak assumption parasitics} {
    puts $summary [list set $name [set $name]]
}
close $summary
exit 0
}

# -----------------------------------------------------------------------------
# Solve, with no Liberty read
# -----------------------------------------------------------------------------

if {![file isfile $loads]} {
    puts "FAIL   no loads in $work; the power step has not run"
    exit 1
}
source $loads
set_cmd_units -resistance kOhm -capacitance fF -distance um
read_db $::env(VFV_CHECK_DB)
set block [ord::get_db_block]
source $::env(VFV_ROOT)/scripts/bump_map.tcl

# -----------------------------------------------------------------------------
# Loads and resistances
# -----------------------------------------------------------------------------

set milliwatts {}
set data [open [file join $work instances.csv] r]
gets $data
while {[gets $data line] >= 0} {
    dict set milliwatts [lindex [split $line ,] 0] [lindex [split $line ,] end]
}
close $data
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $milliwatts $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $milliwatts $name] * 1e-3}]
    }
}

# The kit's layer values, and M8 and M9 as sign-off takes them. Only the
# set_layer_rc lines of setRC.tcl are read, because set_wire_rc needs the
# Liberty units that this session does not have.
set data [open $::env(PLATFORM_DIR)/setRC.tcl r]
set kit_rc [lsearch -all -inline [split [read $data] \n] "set_layer_rc *"]
close $data
proc vfv_supply_rc {ideal} {
    foreach command $::kit_rc {
        eval $command
    }
    source $::env(VFV_ROOT)/flow/supply_rc.tcl
    foreach layer $ideal {
        set kind [expr {[string match V* $layer] ? "-via" : "-layer"}]
        set_layer_rc $kind $layer -resistance 1e-9
    }
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

proc vfv_pin_drop {file ideal instance} {
    set data [open $file r]
    gets $data
    while {[gets $data line] >= 0} {
        set fields [split $line ,]
        if {[string map {\\ {}} [lindex $fields 0]] eq $instance} {
            close $data
            return [expr {abs($ideal - [lindex $fields end])}]
        }
    }
    close $data
    return -1
}

# The worst pin's drop is split by solving again with the bands made ideal
# from the top down, so that the shares add up to the drop.
set bands {
    "M9, M8"              {M9 M8 V8}                       13
    "M7 to M5"            {M7 M6 M5 V7 V6 V5}              4
    "M4 to M1, vias"      {M4 M3 M2 M1 V4 V3 V2 V1}        4
}

set worst {}
set split {}
foreach net {VDD VSS} {
    set ideal [expr {$net eq "VDD" ? $volts : 0.0}]
    set file  [file join $out $net.voltage.csv]
    file delete $file
    vfv_supply_rc {}
    analyze_power_grid -net $net -voltage_file $file -enable_em -em_outfile [file join $work $net.current.csv]
    if {![file isfile $file]} {
        puts "FAIL   analyze_power_grid wrote no voltages for $net"
        exit 1
    }
    set data [open $file r]
    gets $data
    set rows 0
    set drop 0.0
    set where -
    while {[gets $data line] >= 0} {
        set fields [split $line ,]
        set value [expr {abs($ideal - [lindex $fields end])}]
        incr rows
        if {$value > $drop} {
            set drop $value
            set where [lmap index {0 3 4} {string map {\\ {}} [lindex $fields $index]}]
        }
    }
    close $data
    if {!$rows} {
        puts "FAIL   no instance voltage for $net"
        exit 1
    }
    dict set worst $net [list $drop $where $rows]

    set left  $drop
    set made  {}
    foreach {band layers budget} [lrange $bands 0 end-3] {
        lappend made {*}$layers
        vfv_supply_rc $made
        set band_file [file join $work $net.band.csv]
        analyze_power_grid -net $net -voltage_file $band_file
        set rest [vfv_pin_drop $band_file $ideal [lindex $where 0]]
        if {$rest < 0} {
            puts "FAIL   [lindex $where 0] is missing from the solve with $band ideal"
            exit 1
        }
        dict set split $net $band [expr {$left - $rest}]
        set left $rest
    }
    dict set split $net [lindex $bands end-2] $left
}
vfv_supply_rc {}

# -----------------------------------------------------------------------------
# Outline for the map
# -----------------------------------------------------------------------------

set outline [open [file join $work outline.csv] w]
puts $outline "width_um,height_um,notch_x_um,notch_y_um,volts,limit_mv"
puts $outline [join [list $::env(VFV_WIDTH) $::env(VFV_HEIGHT) $::env(VFV_NOTCH_X) $::env(VFV_NOTCH_Y) \
    $volts [expr {$limit * 1e3}]] ,]
close $outline

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

set report [open [file join $out summary.txt] w]
proc line {text} {
    puts $text
    puts $::report $text
}

set bumps [vfv_bump_map]
line "Static IR drop of $::env(VFV_CHECK_DB)"
line "Generated by scripts/ir_map.tcl, pictures and tiles by scripts/ir_map.py"
line ""
line [format "%-34s %s" "Activity" $assumption]
line [format "%-34s %s" "Parasitics" $parasitics]
line [format "%-34s %s" "Corner" "typical, $volts V"]
line [format "%-34s %s" "Resistances" "the kit's (setRC.tcl), M8 and M9 at 0.401 ohm a square"]
line [format "%-34s %.2f mW" "Logic and clock at peak" [expr {$logic * 1e3}]]
line [format "%-34s %.2f mW (estimate)" "SRAM at peak" [expr {$sram * 1e3}]]
line [format "%-34s %.2f mW (estimate, SRAM included)" "Peak" [expr {$peak * 1e3}]]
line [format "%-34s %.2f mW, %.1f mA (estimate)" "Solved at $scale x peak" [expr {$scale * $peak * 1e3}] \
    [expr {$scale * $peak / $volts * 1e3}]]
line [format "%-34s %d VDD, %d VSS, M9 strips of the bump map" "Sources" \
    [llength [lsearch -all -index 1 $bumps VDD]] [llength [lsearch -all -index 1 $bumps VSS]]]
line ""
line [format "%-5s %8s %9s %7s %9s %7s  %s" rail "drop mV" "limit mV" "drop %" instances verdict "worst instance (x, y um)"]

set failed 0
foreach net {VDD VSS} {
    lassign [dict get $worst $net] drop where rows
    lassign $where name x y
    set verdict [expr {$drop > $limit ? "FAIL" : "PASS"}]
    line [format "%-5s %8.2f %9.2f %7.2f %9d %7s  %s (%s, %s)" $net [expr {$drop * 1e3}] [expr {$limit * 1e3}] \
        [expr {100.0 * $drop / $volts}] $rows $verdict $name $x $y]
    if {$drop > $limit} { set failed 1 }
}
line ""
line [format "%-5s %-16s %9s %9s" rail "layers" "share mV" "budget mV"]
foreach net {VDD VSS} {
    foreach {band layers budget} $bands {
        set share [dict get $split $net $band]
        line [format "%-5s %-16s %9.2f %9.2f%s" $net $band [expr {$share * 1e3}] [expr {$budget * $scale / 1.25}] \
            [expr {$share * 1e3 > $budget * $scale / 1.25 ? "  over" : ""}]]
    }
}
line ""
line "Every figure rests on the SRAM estimates, so the drop is an estimate."
line "Static IR drop at $scale x peak: [expr {$failed ? "FAIL" : "PASS"}]"
close $report
if {$failed} { exit 1 }
