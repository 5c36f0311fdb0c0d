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
