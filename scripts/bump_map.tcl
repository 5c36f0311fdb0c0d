# -----------------------------------------------------------------------------
# scripts/bump_map.tcl   package bumps inside the L outline
# -----------------------------------------------------------------------------

# Usable bumps of the package array for the outline in the environment
# (VFV_WIDTH, VFV_HEIGHT, VFV_NOTCH_X, VFV_NOTCH_Y, VFV_BUMP_*), as a list of
# {name net x y x1 y1 x2 y2} in um. Run by tclsh with an output file as its
# argument, it writes the bump map.

proc vfv_bump_map {} {
    set width  $::env(VFV_WIDTH)
    set height $::env(VFV_HEIGHT)
    set notch_x $::env(VFV_NOTCH_X)
    set notch_y $::env(VFV_NOTCH_Y)
    set pitch  $::env(VFV_BUMP_PITCH)
    set half   [expr {$::env(VFV_BUMP_SIZE) / 2.0}]
    set inset  $::env(VFV_BUMP_INSET)
    set clear  $::env(VFV_BUMP_NOTCH_CLEARANCE)

    set bumps {}
    for {set i 0} {$::env(VFV_BUMP_X0) + $pitch * $i < $width} {incr i} {
        for {set j 0} {$::env(VFV_BUMP_Y0) + $pitch * $j < $height} {incr j} {
            set x [expr {$::env(VFV_BUMP_X0) + $pitch * $i}]
            set y [expr {$::env(VFV_BUMP_Y0) + $pitch * $j}]

            # distance from the centre to the L outline
            if {$x >= $notch_x && $y >= $notch_y} continue
            set gap_x [expr {max(0.0, $notch_x - $x)}]
            set gap_y [expr {max(0.0, $notch_y - $y)}]
            set to_notch [expr {hypot($gap_x, $gap_y)}]
            set edge [expr {min($x, $width - $x, $y, $height - $y, $to_notch)}]
            if {$edge < $inset} continue

            # pad clipped to the die and held back from the notch
            set x1 [expr {max(0.0, $x - $half)}]
            set y1 [expr {max(0.0, $y - $half)}]
            set x2 [expr {min($width, $x + $half)}]
            set y2 [expr {min($height, $y + $half)}]
            set overlap_x [expr {$x2 - ($notch_x - $clear)}]
            set overlap_y [expr {$y2 - ($notch_y - $clear)}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                if {$overlap_x < $overlap_y} {
                    set x2 [expr {$notch_x - $clear}]
                } else {
                    set y2 [expr {$notch_y - $clear}]
                }
            }

            set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            lappend bumps [list "${net}_${i}_${j}" $net $x $y $x1 $y1 $x2 $y2]
        }
    }
    return $bumps
}

proc vfv_write_bump_map {file} {
    set out [open $file w]
    puts $out "# vfv bump map, 20 um footprints whose M9 strips are the pins, um from the die origin"
    puts $out [format "# %-10s %-4s %8s %8s %8s %8s %8s %8s" name net x y x1 y1 x2 y2]
    foreach bump [vfv_bump_map] {
        puts $out [format "  %-10s %-4s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" {*}$bump]
    }
    close $out
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    vfv_write_bump_map [lindex $argv 0]
}
