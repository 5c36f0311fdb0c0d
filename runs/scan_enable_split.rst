.. -----------------------------------------------------------------------------
.. runs/scan_enable_split.rst   scan enable buffers of the clock gates, and run R
.. -----------------------------------------------------------------------------

Scan enable buffers of the clock gates, and run R
=================================================

1. Cause
--------

Run ``Q`` (``runs/sram_clock_side.rst``) failed sign-off's electrical check
on slew, in both modes: 27 ``SE`` pins of the egress gate copies over the
320 ps limit at FF (worst ``u_egress.g_entry[14].u_gate.u_icg/SE``,
333.5 ps), 7 at TT, none at SS. The tree stage gives each clock gate a copy
for every group of up to 16 registers (157 gates, 2,358 copies in run
``R``), and each copy took its gate's scan enable net. The global-route
stage's slew repair then buffered those nets by load and wire alone: each of
run ``Q``'s two worst nets fed 50 or more ``SE`` pins over about 50 by 49 um
from one BUFx24. Global routes read them inside the limit, and extraction
read them up to 4% over it, at FF most, where the ICGx5 ``SE`` pin is
largest (0.51 fF, against 0.43 fF at SS).

2. Mend
-------

Commit ``3c18582``, in the tree stage (``flow/pre_cts.tcl``); the RTL, the
constraints and every other stage are unchanged.

* Once the gate copies are made, the ``SE`` pins of the gates on each scan
  enable net are grouped like the registers: halved along the longer side
  of their box until a group has at most ``VFV_CTS_SE_SINKS`` = 12 pins
  within ``VFV_CTS_SE_SPAN`` = 16 um. Each group gets a BUFx4f
  (``VFV_CTS_SE_CELL``) at its centroid, driven from the net. Where those
  buffers still do not fit one group, they are grouped again over 48 um, at
  most two levels.
* The scan enable is held by case analysis in both of sign-off's modes and
  is cut from setup in the flow's own SDC, so the new buffers lie on no
  timed path; they only shorten the nets that drive the gates' ``SE`` pins.

3. Run R
--------

Run ``R`` is the flow from an empty ``build/`` folder in the working
checkout: synthesis and floorplan at ``f37e00c``, placement with the two
files of ``3c18582`` already in place (only the tree stage reads them), the
tree stage onwards at ``3c18582``
(``make NUM_CORES=8 ROUTE_CORES=14 final``).

* Placement: setup +1.5 ps over both corners, as in run ``Q``.
* Tree stage: 23 min 37 s (beside a CI run).

.. code-block:: text

   [INFO FLW-0919] clock gates: 157, 2358 copies added for spread registers
   [INFO FLW-0925] clock gates: 2515 made ICGx5_ASAP7_75t_SL
   [INFO FLW-0938] scan enable: 2515 gate SE pins on 47 nets, 585 buffers in up to 2 levels

On the tree stage's database the 516 nets that reach a gate ``SE`` pin hold
at most 12 such pins: the buffers' nets hold 1 to 12, and the placement's
own scan enable nets keep up to 8 gate pins where those fit 16 um.

* Global route: 1 h 0 min 53 s, 0 overflow. The slew round left no pin
  over a limit, the first hold round +10.0 ps, and the slew round after it
  kept no pin over a limit with hold at +7.3 ps, so the alternating rounds
  ran once. Global routes then read setup +2.5 ps and hold +7.3 ps; six
  tree pins read 55.6 to 65.5 ps at SS (``FLW-0990``).
* Detailed routing: 1 h 48 min 5 s at 14 threads, 0 violations, 40.9 GB
  peak (passes: 51,808, 11,611, 10,591, 702, then down to 0).
* Threshold ECO: no slew or clock swap needed; 2 endpoints under 1 ps of
  hold before it (worst -2.89 ps on its extraction).

Sign-off's slack, electrical and ir checks alone on the final database
(``signoff run signoff/vfv.toml -j 8 -D variant=base --only
slack,electrical,ir --out build/signoff/r-only``), with four pending rows of
the slew items at TT and FF still in place:

.. code-block:: text

   FAIL  electrical   13 of 17 items passed, 617 s
           fail pending/slew/func/FF: nothing fails under the pending row vfv:electrical:slew/func/FF: remove the row
           (the same for func/TT, shift/FF, shift/TT)
   PASS  slack        36 of 36 items passed, 620 s
   PASS  ir           2 of 2 items passed, 916 s
   figures: period_ns=0.8888 setup_slack_ns=0.005188 hold_slack_ns=0.001513

* Slew passes at every corner in both modes: worst 286.7 ps at SS
  (``_126981_/A3``), 289.6 ps at TT and 304.5 ps at FF (``_140470_/A``),
  against 320 ps; no ``SE`` pin is among the worst. The four pending rows
  are removed.
* Slack: setup +5.2 ps (SS, ``u_dialog_table.captured_as_posted[2]`` to
  ``entry[22]``), hold +1.5 ps (FF, ``s_axis_tuser[107]`` to
  ``u_ingress.port_user[107]``), with the fakeram check derate.
* IR drop at the workload: VDD 1.67%, VSS 2.26% (15.8 mV at rate bank 3's
  SRAM clock buffer), against 2.4%.
* Own checks: check-final, slvt-share (11.24%) and clock-arrival pass;
  clock-slew fails, 3 tree pins over 60 ps at SS (worst 65.4 ps at
  ``clkbuf_leaf_233_clk_tree/A``), 1 at TT, 2 at FF, no register pin.

Not run on run ``R``: the rest of sign-off, scan-sim, xprop-sim, the IR map
at 1.25 times the peak, the views and the integrator's check.
