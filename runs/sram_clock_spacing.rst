.. -----------------------------------------------------------------------------
.. runs/sram_clock_spacing.rst   SRAM clock buffers kept apart, and run P
.. -----------------------------------------------------------------------------

SRAM clock buffers kept apart, and run P
========================================

1. Cause
--------

Run ``N`` failed one sign-off item, the static drop on VSS at the workload:
18.0 mV (2.57%) against 2.4% of 0.7 V, at six rail points at x = 121.4 um,
y = 153.4 to 153.9 um, the east end of the rows in the channel between
dialog way 2 and rate bank 2. The tree stage had put the SRAM clock buffers
of rate banks 2 and 3 and dialog ways 2 and 3 (BUFx24, 21 to 33 uW each in
the power report) beside the leaf driver ``clkbuf_leaf_116_clk_tree``
(BUFx16f, 31 uW) that shared their branch net, and the legalizer stacked
them in four adjacent rows, two on each VSS rail:

.. code-block:: text

   u_rate_table.u_bank2.u_macro_clkbuf   120.58 153.90   BUFx24  32.5 uW
   u_dialog_table.u_way2.u_macro_clkbuf  120.58 153.63   BUFx24  32.8 uW
   u_dialog_table.u_way3.u_macro_clkbuf  120.58 153.36   BUFx24  21.4 uW
   u_rate_table.u_bank3.u_macro_clkbuf   120.58 153.09   BUFx24  24.3 uW

The rows around read 14 to 15 mV; the next point that is not on these two
rails was 15.7 mV, on rate bank 3's macro. So about 2.5 mV came from the
four buffers' current in the rails and the via stacks up to M5 at one spot.

2. Mend
-------

``flow/cts_sram_clocks.tcl`` (commits ``0e948a9`` to ``4ada1a4``) keeps
each SRAM clock buffer ``VFV_CTS_SRAM_SPACING`` = 5.4 um (centre to centre)
from every other SRAM clock buffer and from every leaf driver that feeds
one. Its candidate sites lie on the leaf driver's column at whole multiples
of the spacing, towards the core's middle row first, then on the leaf
driver's row; the first that lies in the core and clear of every macro and
its halo is taken, and the legalizer places it. The buffers and their
drive are unchanged.

3. Estimate on run N
--------------------

The four buffers were moved in a copy of run ``N``'s final database (their
y set by an odb script, with no new routing), and the project's IR map
(``make ir-map`` with ``IR_SCALE=1.0 IR_LIMIT_PCT=2.4`` and run ``N``'s
activity) was run on both databases:

==============================  ====================  ====================
Figure                          Run ``N``             Buffers moved
==============================  ====================  ====================
VSS drop, worst                 15.38 mV (2.20%)      12.89 mV (1.84%)
VSS share of M4 to M1 and vias  4.50 mV               2.45 mV
VDD drop, worst                 10.99 mV (1.57%)      10.14 mV (1.45%)
==============================  ====================  ====================

The moved buffers stood at y = 150.66, 144.99, 140.13 and 135.00 um, 4.9 to
5.7 um apart. The IR map reads lower than sign-off at the workload (15.38
against 18.0 mV on run ``N``), since it solves its own power, 69.5 mW with
the SRAMs estimated, where sign-off's power check gives 76.4 mW; so only
the difference is taken from it: about 2.5 mV less on VSS at that spot.

The first tree stages of the mend stopped on two faults of the script
(commits ``f4131e0``: the macros' halo is not seen at the tree stage;
``4ada1a4``: the script's procedures did not see its variables, since the
flow sources it inside a procedure). A stand-alone run on run ``N``'s
tree-stage database, with the script sourced inside a procedure, then
placed all twelve buffers 5.4 to 21.6 um from their leaf drivers.

4. Run P
--------

Run ``P`` is ``make NUM_CORES=8 ROUTE_CORES=14 final`` from a clean clone of
commit ``0e948a9``. Synthesis and placement ran at that commit; the tree
stage stopped twice on the script faults above and was run again from the
placed database at ``f4131e0`` and ``4ada1a4``, which changed no file that
the stages before it read. The tree stage (16 min 56 s) placed the twelve
SRAM clock buffers 5.4 to 21.6 um from their leaf drivers:

.. code-block:: text

   [INFO FLW-0907] u_rate_table.u_bank2.u_macro on its own BUFx24_ASAP7_75t_SL from clknet_leaf_116_clk_tree, 6.1 um from its register, at (120.58, 137.43) um, 16.2 um from the leaf driver
   [INFO FLW-0907] u_rate_table.u_bank3.u_macro on its own BUFx24_ASAP7_75t_SL from clknet_leaf_116_clk_tree, 39.2 um from its register, at (120.58, 132.03) um, 21.6 um from the leaf driver

Global route (39 min 44 s) ended at +3.9 ps of setup and +1.0 ps of hold on
global routes, with one pin over the slew limit after its last hold round
(``_127125_/B1``, 331.7 ps). Detailed routing took 1 h 1 min 36 s at 14
threads, with 0 violations and a 41.2 GB peak. The threshold ECO made 221
swaps and read setup +7.2 ps and hold -10.3 ps on extraction, and its slew
swaps left two pins over the limit:

.. code-block:: text

   [INFO FLW-0973] Slew swap _126466_ to INVx1_ASAP7_75t_SL for _127125_/B1: 378.3 to 334.8 ps
   [INFO FLW-0973] Slew swap load_slew23972 to BUFx24_ASAP7_75t_SL for u_egress.g_entry[0].u_gate.u_icg_split1/SE: 331.4 to 330.4 ps
   [INFO FLW-0976] Launch clock swaps: 0 of 0 tried, 2 endpoints under 1.0 ps before, worst hold -10.29 ps

Sign-off's slack and electrical checks alone (``signoff run --only
slack,electrical`` in the clone) confirm both:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 222 s
           fail slew/func/SS: 1 pins over; worst _127125_/B1 0.3348 ns (at most 0.32)
           fail slew/func/FF: 10 pins over; worst u_egress.g_entry[0].u_gate.u_icg_split1/SE 0.3304 ns (at most 0.32), u_egress.g_entry[19].u_gate.u_icg_split2/SE 0.3304 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 224 s
           fail hold/func/FF: -0.010293 ns (at least 0), u_rate_table.pending_index[1]$_DFF_P_/QN to u_rate_table.u_bank3.u_macro/addr_in[1]; 2 of 42506 endpoints miss, by 0.01496 ns in all
   figures: period_ns=0.8888 setup_slack_ns=0.007193 hold_slack_ns=-0.010293

The hold miss comes from the mend. Rate bank 3's clock pin lies in the
next channel east, at the top of the core, and its buffer now stands
21.6 um further down the column, so its output wire grew long enough for the
tree stage's slew split to add two BUFx16f after it. At FF the bank's clock
arrives at 244.9 ps, against 143.4 ps at the launching register of
``pending_index[1]``, which sits under a gate copy. The threshold ECO's
launch clock swaps walk up from the register's clock net through buffers
only, so they stop at the gate copy and tried nothing. ``_127125_/B1`` is
41 um of wire over media ways 1 and 2 from an INVx1, and the ten ``SE``
pins share one scan enable net from a BUFx24.

The whole sign-off run (``make NUM_CORES=8 ROUTE_CORES=14 signoff`` in the
clone, at ``4ada1a4``) then gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1291 s
   SIGNOFF FAIL vfv (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The mend holds: the static drop at the workload is VDD 1.69% and VSS 2.25%
(15.7 mV, on rate bank 3's macro at 160.8, 137.6 um, the point that read
15.7 mV in run ``N`` too), against 2.4%. Run ``N`` against run ``P`` is
given below.

=============================  ==========================  ==========================
Figure                         Run ``N``                   Run ``P``
=============================  ==========================  ==========================
Static drop at the workload    VDD 1.82%, VSS 2.57%        VDD 1.69%, VSS 2.25%
Setup, both modes              +7.6 ps                     +7.2 ps
Hold, both modes               +2.9 ps                     -10.3 ps (FF, rate bank 3)
Data slew                      308.4 ps, none over         334.8 ps, 11 pins over
Power at the workload          76.4 mW                     76.5 mW
Cell area                      15,567 um2                  15,590 um2
Wire                           879,983 um                  884,590 um
Clock-tree pins over 60 ps     3 at SS (84.2 ps)           3 at SS (66.7 ps)
Latest ``clk`` register (SS)   294.3 ps                    287.0 ps
=============================  ==========================  ==========================

Bench (16 of 16 items: throughput 100%, RTP 9 and SIP 14 cycles; the
``way0_flood``, ``burst_latency``, ``callid`` and ``null_bytes`` tests
pass), coverage (98.9% of lines), mutants (survivors 15 and 108, as in
run ``N``), DRC, LVS, equivalence, gatesim, clocks and the record pass. Of
the own checks, check-final, scan-sim, xprop-sim, slvt-share (11.29%) and
clock-arrival pass, and clock-slew fails (3 pins at SS, 2 at TT, 3 at FF,
no register clock pin). The IR map at 1.25 times the peak passes (VDD
1.78%, VSS 2.24%, against 3%); the views and the integrator's check had not
ended when this record was written.

5. Next
-------

* Keep each SRAM clock buffer apart from the others but on the side of its
  leaf driver that faces its SRAM's clock pin, and cap the distance, so that
  its output wire gets no slew split.
* Let the launch clock swaps step over a gate copy to the buffers above it.
* Repeat the slew round after the global-route stage's last hold round too,
  and split the scan enable nets that read within 5% of the limit at FF.
