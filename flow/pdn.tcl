# -----------------------------------------------------------------------------
# flow/pdn.tcl         supply grid from the bumps to the rails
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps, M5 across the fakeram M4 supply pins. M5 runs at half the pitch of
# M6 because the rails between the M2 to M5 via stacks gave most of the drop
# at the clock buffers along the north edge.
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 2.0

# Extra M6 straps run between the others in the arm below the notch, up to
# the notch edge, and extra M7 straps across the arm's width. They were sized
# when the arm had one bump of each rail, and stay because the grid is not
# thinned after the floorplan.
set width   [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set notch_x $::env(VFV_NOTCH_X)
set notch_y $::env(VFV_NOTCH_Y)
set m6_straps  [expr {int(($notch_y - 3.213) / 5.4)}]
set m7_offset  [expr {7.4 + 10.8 * ceil(($notch_x - 7.4) / 10.8)}]
set m7_straps  [expr {int(($width - 2.0 - $m7_offset) / 10.8) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 3.213 -number_of_straps $m6_straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset $m7_offset -number_of_straps $m7_straps

# supply only layers, wide over the whole L
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays need a wider cut pitch than the default for the DRC deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_256x32} \
    -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
