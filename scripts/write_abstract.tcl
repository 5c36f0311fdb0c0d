# -----------------------------------------------------------------------------
# scripts/write_abstract.tcl     LEF abstract and bump map
# -----------------------------------------------------------------------------

set views $::env(VFV_VIEWS_DIR)

read_db $::env(VFV_VIEWS_DB)
set die [[ord::get_db_block] getDieArea]
set width  [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x $::env(VFV_NOTCH_X)
set notch_y $::env(VFV_NOTCH_Y)

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

set lef $views/vfv.lef
write_abstract_lef -bloat_occupied_layers $lef.full

# The bloated obstructions cover the whole bounding box. Each is cut back to
# the two rectangles of the L, so that the chip can place and route the MAC in
# the notch, where the block has no metal.
set source [open $lef.full]
set out    [open $lef w]
set in_obstruction 0
set cut 0
while {[gets $source line] >= 0} {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {[string trim $line] eq "END"} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]} {
        if {$x1 != 0 || $y1 != 0 || $x2 != $width || $y2 != $height} {
            error "views: obstruction $x1 $y1 $x2 $y2 is not the bounding box"
        }
        puts $out [format "%sRECT  0 0 %g %g ;" $indent $width $notch_y]
        puts $out [format "%sRECT  0 %g %g %g ;" $indent $notch_y $notch_x $height]
        incr cut
        continue
    }
    puts $out $line
}
close $source
close $out
file delete $lef.full
if {$cut == 0} {
    error "views: $lef has no obstruction to cut to the L"
}
utl::info FLW 962 "Views: $cut obstruction layers cut to the L."

# -----------------------------------------------------------------------------
# Bump map
# -----------------------------------------------------------------------------

source $::env(VFV_ROOT)/scripts/bump_map.tcl
vfv_write_bump_map $views/vfv.bumps
