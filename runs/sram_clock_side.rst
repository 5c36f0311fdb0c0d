.. -----------------------------------------------------------------------------
.. runs/sram_clock_side.rst   SRAM clock buffers on their SRAM's side, and run Q
.. -----------------------------------------------------------------------------

SRAM clock buffers on their SRAM's side, and run Q
==================================================

1. Cause
--------

Run ``P`` (``runs/sram_clock_spacing.rst``) failed two sign-off items:
hold at FF, -10.3 ps from ``u_rate_table.pending_index[1]`` to rate bank 3
``addr_in[1]``, and slew, 11 pins over the 320 ps limit. Three causes were
read from its final database and logs:

* Its tree stage took each SRAM clock buffer's site down its leaf driver's
  column, regardless of where the SRAM's clock pin lies. The leaf driver of
  rate banks 2 and 3 and dialog ways 2 and 3 (``clknet_leaf_116_clk_tree``,
  at 120.58, 153.63 um) stands in the channel between dialog way 2 and rate
  bank 2, 6 um wide, and the clock pins of dialog way 3 and rate bank 3 face
  the next channel east. Rate bank 3's buffer stood 21.6 um down the column,
  62.3 um from its clock pin; its output wire took two slew-split buffers,
  and at FF the bank was clocked at 244.9 ps against 143.4 ps at the
  launching register.
* The threshold ECO's launch clock swaps walk from the launching register
  up through buffers only. That register sits under a clock gate copy, so
  the walk stopped at the gate and tried nothing.
* The global-route stage's last step was a hold round. Its buffers left
  ``_127125_/B1`` over the slew limit on global routes (331.7 ps), and no
  slew round followed.

2. Mend
-------

Commits ``a151f70`` to ``a82b0c0``; the RTL and the constraints are
unchanged.

* ``flow/cts_sram_clocks.tcl``: the candidate sites of an SRAM clock buffer
  are the points of a grid of 2.7 um within ``VFV_CTS_SRAM_REACH`` =
  10.8 um of its leaf driver, still 5.4 um from every other SRAM clock
  buffer and leaf driver that feeds one. The point nearest the SRAM's clock
  pin is taken, unless it lies farther from the pin than the leaf driver by
  more than 5.4 um; then the same grid around the clock pin gives the point
  nearest the leaf driver.
* ``flow/eco_vt.tcl``: the launch clock swaps walk through clock gates as
  well as buffers.
* ``flow/grt_repair.tcl``: a slew round follows the last hold round, and the
  two alternate up to three times, until a slew round leaves hold at 5 ps or
  more or a later hold round leaves no pin over a limit.

The first tree stage of ``a151f70`` stopped on a fault of the new message
(a real number given to ``ord::dbu_to_microns``; ``2ede67d``). The second
placed dialog way 3's and rate bank 3's buffers 43.7 and 62.3 um from their
pins, since no free site within reach of their leaf driver lay on the pins'
side; it was stopped, and ``a82b0c0`` added the search around the clock pin.

3. Run Q
--------

Run ``Q`` is ``make NUM_CORES=8 ROUTE_CORES=14 final`` from a clean clone:
synthesis and placement at ``a6dddc2``, the tree stage onwards at
``a82b0c0`` (the commits between change only the tree stage, global route
and the threshold ECO). The RTL and the constraints are those of run ``P``.

* Tree stage: 27 min 14 s (beside a CI run). The twelve SRAM clock buffers
  stand 5.4 to 47.1 um from their leaf drivers and 3.7 to 23.3 um from
  their clock pins (run ``P``: up to 62.3 um). Dialog way 3's buffer stands
  at (151.33, 153.06) um, 8.1 um from its pin, and rate bank 3's at
  (167.47, 158.22) um, 10.8 um from its pin, east of the bank, since the
  one column of the channel west of it was taken within 5.4 um.
* Global route: 1 h 9 min 35 s (pin access 14.6 min; 0 overflow after 21
  extra iterations). The alternating rounds ran once: the hold round left
  +6.85 ps and no pin over a limit, and the slew round after it kept both.
  Global routes then read setup -1.2 ps and hold +6.9 ps.
* Detailed routing: 2 h 8 min 43 s at 14 threads, 0 violations, 40.3 GB
  peak. Its first two passes left 11,513 and 10,426 violations, and the
  later passes 631 to 0.
* Threshold ECO: no launch clock swap was needed (0 endpoints under 1 ps,
  worst hold +1.84 ps on extraction); its slew swaps left the scan enable
  nets of the egress gate copies over the limit:

.. code-block:: text

   [INFO FLW-0973] Slew swap wire23726 to BUFx24_ASAP7_75t_SL for u_egress.g_entry[14].u_gate.u_icg/SE: 334.7 to 333.5 ps
   [INFO FLW-0973] Slew swap load_slew23746 to BUFx24_ASAP7_75t_SL for u_egress.g_entry[0].u_gate.u_icg_split1/SE: 331.5 to 330.6 ps
   [INFO FLW-0976] Launch clock swaps: 0 of 0 tried, 0 endpoints under 1.0 ps before, worst hold 1.84 ps

Since no swap can drive these nets harder, the whole sign-off run could not
pass, and only sign-off's slack, electrical and ir checks were run in the
clone (``signoff run signoff/vfv.toml -j 8 -D variant=base --only
slack,electrical,ir --out build/signoff/q-only``, 13 min 42 s):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 553 s
           fail slew/func/TT: 7 pins over; worst u_egress.g_entry[14].u_gate.u_icg/SE 0.3224 ns (at most 0.32)
           fail slew/func/FF: 27 pins over; worst u_egress.g_entry[14].u_gate.u_icg/SE 0.3335 ns (at most 0.32)
           (the same in mode shift)
   PASS  slack        36 of 36 items passed, 555 s
   PASS  ir           2 of 2 items passed, 817 s
   figures: period_ns=0.8888 setup_slack_ns=0.005482 hold_slack_ns=0.00439
   SIGNOFF FAIL vfv (not signed off): 2 passed; failed: electrical; not run: (every other check)

* Slack passes in both modes at SS, TT and FF with the fakeram check
  derate: setup +5.5 ps (SS, ``u_verdict.sip_head[0]`` to
  ``u_rate_table.captured[2][9]``), hold +4.4 ps (FF,
  ``u_sip_scanner.back_port_first[5]`` to ``port_seen``'s ``SI``). Run
  ``P``'s hold miss at rate bank 3 is gone. Every fakeram input lies at or
  above these figures; its own worst slack was not queried.
* The static drop at the workload passes: VDD 1.68% (11.8 mV at rate bank
  1's SRAM clock buffer), VSS 2.26% (15.8 mV at rate bank 3's SRAM clock
  buffer, 154.66, 158.22 um), against 2.4%.
* Slew fails at TT and FF only, on the ``SE`` pins of the egress gate
  copies (27 pins at FF, up to 333.5 ps); SS passes. Global routes read
  these nets inside the limit after every round, so the flow's estimate of
  them is short by more than 4%, at FF most.

Not run on run ``Q``: the rest of sign-off (bench, coverage, mutants,
gatesim, power, DRC, LVS, equivalence, clocks, record and the others), and
the project's own checks, the IR map at 1.25 times the peak, the views and
the integrator's check.

The two worst nets, read from run ``Q``'s final database: ``net23725``
from the BUFx24 ``wire23726`` feeds 55 ``SE`` pins of ICGx5 gate copies
over 51 by 49 um, and ``net23745`` from the BUFx24 ``load_slew23746`` feeds
50 over 35 by 48 um. One BUFx24 drives each, so their slew rests on load and
wire that no swap changes.

4. Next
-------

* Find why the scan enable nets of the egress gate copies read up to 4%
  over the limit at FF on extraction while global routes read them inside
  it, and repair them at global route against the fast corner with a
  margin that covers that step, or split each into groups of a few gate
  copies with a fanout limit on the scan enable nets.
