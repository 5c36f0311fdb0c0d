# -----------------------------------------------------------------------------
# flow/supply_rc.tcl   M8 and M9 resistance for the drop solves
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# Both take M7's 0.401 ohm a square (10.025 ohm/um at the 0.04 um minimum
# width, from which the solver derives its square), as sign-off does. The
# extraction rules' 8.4 and 8.9 ohm/um would read 11 to 16% less on these
# layers.
set_layer_rc -layer M8 -resistance 1.0025e-2
set_layer_rc -layer M9 -resistance 1.0025e-2
