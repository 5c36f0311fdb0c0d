# -----------------------------------------------------------------------------
# flow/floorplan.tcl   L-shaped outline, MAC notch keep-out
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Notch
# -----------------------------------------------------------------------------

# The notch is the MAC's from its edges to the box corner. Rows stop one core
# margin short of it, as they do at the die edges.
set margin   [ord::microns_to_dbu $::env(VFV_CORE_MARGIN)]
set notch_x  [ord::microns_to_dbu $::env(VFV_NOTCH_X)]
set notch_y  [ord::microns_to_dbu $::env(VFV_NOTCH_Y)]
set die      [$block getDieArea]
set die_x    [$die xMax]
set die_y    [$die yMax]
set keep_x   [expr {$notch_x - $margin}]
set keep_y   [expr {$notch_y - $margin}]

# cut rows
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} continue
    set site    [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set sites   [expr {($keep_x - $row_x) / $spacing}]
    set name    [$row getName]
    set orient  [$row getOrient]
    set dir     [$row getDirection]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orient $dir $sites $spacing
    }
    incr cut
}
utl::info FLW 901 "Notch: $cut rows cut at x = [ord::dbu_to_microns $keep_x] um."

# hard placement blockage
odb::dbBlockage_create $block $keep_x $keep_y $die_x $die_y

# routing obstruction on every metal layer
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {![regexp {^M[1-9]$} [$layer getName]]} continue
    odb::dbObstruction_create $block $layer $notch_x $notch_y $die_x $die_y
}

# -----------------------------------------------------------------------------
# Arm below the notch
# -----------------------------------------------------------------------------

# A partial blockage holds the arm to half the target utilization, so the
# egress buffer body stays west of the notch and only the verdict merge and
# the egress registers sit in the arm.
set arm_density [expr {$::env(VFV_TARGET_UTIL) / 2.0}]
set arm [odb::dbBlockage_create $block $keep_x 0 $die_x $keep_y]
$arm setMaxDensity $arm_density
utl::info FLW 908 "Arm below the notch held to $arm_density% density."

# -----------------------------------------------------------------------------
# Macros and pins
# -----------------------------------------------------------------------------

source $::env(VFV_ROOT)/flow/macros.tcl
source $::env(VFV_ROOT)/flow/pins.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source $::env(VFV_ROOT)/flow/scan_swap.tcl
