Supply grid, bump phase and pins
================================

Run ``A`` missed the static drop limit in sign-off (VDD 3.34%, VSS 4.14% at
the workload against 2.4%) and in the own map (4.93% and 5.29% at 1.25 times
the peak against 3%), and drew the bumps as 20 um M9 squares, which broke
M9.W.5 (2 um) at 11 pads.

Cause
-----

The two solvers disagreed by about 1.7 times per mW. The own map set each
cell's power with ``psm::set_inst_power`` in a session that had also read the
Liberty files and the activity, and the solver adds OpenSTA's power of every
Liberty cell to what is set, so every cell was counted twice (about 132 mW
solved, 69.6 mW reported). With Liberty left out of the solving session, the
own map gave 29.0 mV on run ``A``'s VSS with sign-off's instance powers,
exactly sign-off's figure. M8 and M9 were taken at 0.336 and 0.356 ohm a
square against sign-off's 0.401, about 5% on the worst drop. Via, M1 to M7
and macro current were the same in both.

The drop was then split by solving again with the upper layers made ideal,
from the top down, at sign-off's new power (62.5 mW), on the worst pin:

.. table:: Worst drop by layer band (mV)

   ==================  ==========  =========  ==========  =========
   Band                VDD before  VDD after  VSS before  VSS after
   ==================  ==========  =========  ==========  =========
   M9 and M8           8.39        5.01       13.95       9.45
   M7 to M5            1.35        1.21       1.06        0.92
   M4 to M1 and vias   7.43        2.64       4.55        1.48
   Worst pin           17.17       8.86       19.56       11.86
   ==================  ==========  =========  ==========  =========

At this power the specification's shares are 10.4, 3.2 and 3.2 mV. The rails
and vias were over their share on VDD, and M8 and M9 on VSS.

Fix
---

* M5 straps at 2.7 um instead of 5.4 um (width 0.12 um), over the macros too,
  which also doubles the V4 vias onto the macros' M4 supply pins. Wider M5
  straps alone gave 7.43 to 6.54 mV.
* Bump phase (25, 25) um instead of (25, 15) um: rows at 25, 75 and 125 um
  put the last row 35 um from the north edge. This alone took the VSS M8 and
  M9 share from 13.95 to 10.12 mV.
* Each bump is drawn as its net's 2 um M9 straps inside the 20 um footprint
  (``flow/bumps.tcl`` after the grid), which are the bump's pins. Sign-off
  feeds each strip at points 4 um apart along it.
* The own map solves in a session without Liberty, with sign-off's M8 and M9
  sheet resistance.

Results
-------

The figures below come from a test database: run ``A``'s final database
with its supply wiring and bump pins removed and rebuilt by the new scripts.
Some new M5 straps overlap run ``A``'s signal wires there, which does not
change the drop. A routed run of the new grid has not been judged yet.

.. table:: Static drop before and after

   ==============================  ==============  =============  =============
   Solve                           Database        VDD            VSS
   ==============================  ==============  =============  =============
   Sign-off ``ir``, 93.7 mW        run A final     3.34%          4.14%
   Sign-off ``ir``, 62.5 mW        test database   1.28%          1.73%
   Own map, double count           run A final     4.93%          5.29%
   Own map, 69.5 mW (estimate)     test database   1.35%          1.74%
   ==============================  ==============  =============  =============

The kit's M8 and M9 rules in KLayout found 13 M9.W.5 markers on run ``A``'s
supply metal and none on the test database's. Sign-off's whole ``drc`` and
``grid`` checks were not run on it. The floorplan stage builds the new grid
with 55 PDN-0110 warnings, all on one VSS M5 strap at x = 90.5 um that touches
the edge of ``u_rate_table.u_bank1`` and gets no vias there. ``make
ir-map-case`` fails on both of its bad inputs (the arm's M6 and M7 VDD straps
cut, and one bump drawn as a 20 um pad).
