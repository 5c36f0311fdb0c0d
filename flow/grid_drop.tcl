# -----------------------------------------------------------------------------
# flow/grid_drop.tcl   static drop of the bare grid at the floorplan
# -----------------------------------------------------------------------------

# The grid is solved before placement, with the sized supply current spread
# evenly over the L area: each macro and each row cell draws the share of
# its own area. The unplaced logic is removed from this scratch session
# only.

if {[info commands ::ord::get_db_block] eq "" || [ord::get_db_block] eq "NULL"} {
    read_db $::env(VFV_GRID_DB)
}
set block  [ord::get_db_block]
set report $::env(VFV_GRID_REPORT)
file mkdir [file dirname $report]

# The platform's layer values are in its Liberty units, so one library is
# read for them.
if {![llength [get_libs -quiet *]]} {
    read_liberty $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
}

source $::env(VFV_ROOT)/flow/supply_rc.tcl

# -----------------------------------------------------------------------------
# Loads
# -----------------------------------------------------------------------------

set volts 0.7
set watts [expr {$::env(VFV_SUPPLY_MA) * 1e-3 * $volts}]

set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}

# The rows are filled with decap cells, so that every cell draws the
# current of its own area at its own place. The arm's density limit would
# keep the fill out of the arm, so it goes first.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
filler_placement {DECAPx10_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect

set served {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set served $inst [expr {double([$box getDX]) * [$box getDY]}]
}

set total 0.0
dict for {inst area} $served { set total [expr {$total + $area}] }
dict for {inst area} $served {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $area / $total}]
}

# -----------------------------------------------------------------------------
# Solve
# -----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The bands are made ideal from the top down, and a band's share is the drop
# that goes with it at the worst pin, so that the shares add up to the drop.
set bands {
    "M9-M8" {M8 M9 V8}             13
    "M7-M5" {M5 M6 M7 V5 V6 V7}    4
    "M4-M1" {M1 M2 M3 M4 V1 V2 V3 V4} 4
}

proc vfv_layer_rc {ideal} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source $::env(VFV_ROOT)/flow/supply_rc.tcl
    foreach layer $ideal {
        set kind [expr {[string match V* $layer] ? "-via" : "-layer"}]
        set_layer_rc $kind $layer -resistance 1e-9
    }
}

# worst drop in mV over the instance supply pins of the last solve, and its
# instance, or the drop at one instance
proc vfv_worst_drop {file ideal {instance ""}} {
    set worst 0.0
    set where ""
    set data [open $file r]
    gets $data
    while {[gets $data line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs($ideal - [lindex $fields end]) * 1e3}]
        if {$instance ne ""} {
            if {[lindex $fields 0] eq $instance} {
                set worst $drop
                break
            }
        } elseif {$drop > $worst} {
            set worst $drop
            set where [lindex $fields 0]
        }
    }
    close $data
    return [list $worst $where]
}

set limit [expr {$::env(VFV_DROP_LIMIT_PCT) * $volts * 10}]
set out [open $report w]
puts $out [format "Grid drop at the floorplan, %.0f mA spread by area (%.1f mW at %.2f V)" \
    $::env(VFV_SUPPLY_MA) [expr {$watts * 1e3}] $volts]
puts $out [format "Loads: %d macros and row cells over %.0f um2, %d unplaced cells left out" \
    [dict size $served] [expr {$total / 1e6}] $removed]
puts $out "Sources: the M9 bump pins of each net"
puts $out ""
puts $out [format "%-4s %-8s %9s %9s %8s" net layers "drop mV" "limit mV" "drop %"]

set status PASS
foreach net {VDD VSS} {
    set ideal [expr {$net eq "VDD" ? $volts : 0.0}]
    set file  [file rootname $report].$net.csv

    vfv_layer_rc {}
    analyze_power_grid -net $net -voltage_file $file
    lassign [vfv_worst_drop $file $ideal] full instance
    if {$full > $limit} { set status FAIL }
    puts $out [format "%-4s %-8s %9.2f %9.2f %8.2f" $net all $full $limit [expr {$full / ($volts * 10)}]]

    set left  $full
    set ideal_layers {}
    foreach {band layers budget} $bands {
        lappend ideal_layers {*}$layers
        if {$band eq [lindex $bands end-2]} {
            set drop $left
        } else {
            vfv_layer_rc $ideal_layers
            analyze_power_grid -net $net -voltage_file $file.band
            set rest [lindex [vfv_worst_drop $file.band $ideal $instance] 0]
            set drop [expr {$left - $rest}]
            set left $rest
        }
        puts $out [format "%-4s %-8s %9.2f %9.2f %8.2f" $net $band $drop $budget [expr {$drop / ($volts * 10)}]]
    }
    file delete $file.band
}
vfv_layer_rc {}
puts $out ""
puts $out "Grid drop: $status"
close $out
puts [exec cat $report]
if {$status eq "FAIL"} { exit 1 }
