# -----------------------------------------------------------------------------
# flow/pins.tcl        port placement by interface and byte lane
# -----------------------------------------------------------------------------

# Spreads NAMES evenly along one die edge from FROM to TO (um), alternating
# between the two LAYERS, each pin on a track of its layer.
proc vfv_place_edge {names edge from to layers} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set die   [$block getDieArea]
    set count [llength $names]
    set step  [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    set depth 0.4
    for {set i 0} {$i < $count} {incr i} {
        set layer  [$tech findLayer [lindex $layers [expr {$i % [llength $layers]}]]]
        set width  [ord::dbu_to_microns [$layer getWidth]]
        set grid   [$block findTrackGrid $layer]
        set along  [expr {$from + $i * $step}]
        switch $edge {
            west  { set tracks [$grid getGridY]; set fixed [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] }
            east  { set tracks [$grid getGridY]; set fixed [expr {[ord::dbu_to_microns [$die xMax]] - $depth / 2}] }
            south { set tracks [$grid getGridX]; set fixed [expr {[ord::dbu_to_microns [$die yMin]] + $depth / 2}] }
        }
        set along [vfv_nearest_track $tracks [ord::microns_to_dbu $along]]
        if {$edge eq "south"} {
            place_pin -pin_name [lindex $names $i] -layer [$layer getName] \
                -location [list $along $fixed] -pin_size [list $width $depth]
        } else {
            place_pin -pin_name [lindex $names $i] -layer [$layer getName] \
                -location [list $fixed $along] -pin_size [list $depth $width]
        }
    }
}

proc vfv_nearest_track {tracks position} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $position) < abs($best - $position)} { set best $track }
    }
    return [ord::dbu_to_microns $best]
}

# Bus bits in byte-lane order: each lane's eight data bits and its keep bit.
proc vfv_lanes {prefix} {
    set names {}
    for {set lane 0} {$lane < 32} {incr lane} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend names "${prefix}_tdata\[[expr {8 * $lane + $bit}]\]"
        }
        lappend names "${prefix}_tkeep\[$lane\]"
    }
    return $names
}

proc vfv_bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# bounding box {x1 y1 x2 y2} in um of the placed macros matching PATTERN
proc vfv_macro_box {pattern} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        set bbox  [$inst getBBox]
        set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] {ord::dbu_to_microns $value}]
        if {![llength $box]} { set box $edges; continue }
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
    }
    return $box
}

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Ingress, west edge below the north macros
# -----------------------------------------------------------------------------

set ingress [concat [vfv_lanes s_axis] s_axis_tlast s_axis_tvalid s_axis_tready \
                 [vfv_bus s_axis_tuser 113]]
set north [vfv_macro_box u_dialog_table.*]
vfv_place_edge $ingress west 2.0 [expr {[lindex $north 1] - 3.0}] {M4 M6}

# -----------------------------------------------------------------------------
# Egress, east edge below the notch
# -----------------------------------------------------------------------------

# m_axis_tready fans out to the whole egress register, so it takes the middle
# of the edge.
set egress [concat [vfv_lanes m_axis] m_axis_tlast m_axis_tvalid [vfv_bus m_axis_tuser 120]]
set egress [linsert $egress [expr {[llength $egress] / 2}] m_axis_tready]
vfv_place_edge $egress east 1.5 [expr {$::env(VFV_NOTCH_Y) - 1.5}] {M4 M6}

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------

# AXI4-Lite, its clock and reset west of the media ways
set control {}
foreach port [$block getBTerms] {
    if {[string match s_axil_* [$port getName]]} { lappend control [$port getName] }
}
set control [lsort -dictionary $control]
set middle  [expr {[llength $control] / 2}]
set control [linsert $control $middle axil_clk axil_rst_n]
lappend control irq
set media [vfv_macro_box u_media_table.*]
set media_west [expr {[lindex $media 0] - 2.0}]
vfv_place_edge $control south 2.0 $media_west {M5 M7}

# The core clock takes the channel between media ways 2 and 3, the point of
# the south edge nearest to its tree's root that no macro covers.
set way2 [vfv_macro_box u_media_table.u_way2.*]
set way3 [vfv_macro_box u_media_table.u_way3.*]
set channel [expr {([lindex $way2 2] + [lindex $way3 0]) / 2.0}]
vfv_place_edge clk south $channel $channel M7

# core reset and scan east of the media ways, under the arm
set test [concat rst_n scan_en [vfv_bus scan_in 16] [vfv_bus scan_out 16]]
set media_east [expr {[lindex $media 2] + 2.0}]
vfv_place_edge $test south $media_east [expr {$::env(VFV_WIDTH) - 2.0}] {M5 M7}
