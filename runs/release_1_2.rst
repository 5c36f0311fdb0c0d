.. -----------------------------------------------------------------------------
.. runs/release_1_2.rst  whole sign-off of run R, and the release run
.. -----------------------------------------------------------------------------

Whole sign-off of run R, and the release run
============================================

Run ``R`` (``runs/scan_enable_split.rst``) had had only sign-off's slack,
electrical and ir checks. This record gives the whole sign-off run and
every own check on its final database, and the release run made beside it.

1. Whole sign-off of run R
--------------------------

The final database of run ``R`` was judged in the repository at commit
``c8eed7c``, whose RTL, constraints and flow are those of run ``R``. No
stage of the flow was run again. The sign-off run was

.. code-block:: text

   signoff run signoff/vfv.toml -j 6 -D variant=base --out build/signoff/rfull

and it took 61 minutes, beside the first stages of the release run. It
ended with

.. code-block:: text

   SIGNOFF PASS vfv: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of its report are given below.

==========================================  ==============================================
Figure                                      Run ``R``, whole sign-off
==========================================  ==============================================
Setup, worst of both modes                  +5.2 ps (func, SS,
                                            ``u_dialog_table.captured_as_posted[2]`` to
                                            ``entry[22]``)
Hold, worst of both modes                   +1.5 ps (FF, ``s_axis_tuser[107]`` to
                                            ``u_ingress.port_user[107]``), with the
                                            fakeram check derate
Slew, worst                                 286.7 ps at SS, 289.6 ps at TT, 304.5 ps at
                                            FF (``_140470_/A``), against 320 ps
Clock pin slew at TT                        39.4 ps, 0 of 19,616 over 60 ps
Port register skew                          17.6 ps at SS (``clk``), 0 of 1,041 over
IR drop at the workload                     VDD 1.67%, VSS 2.26% (15.8 mV at
                                            ``u_rate_table.u_bank3.u_macro_clkbuf``)
Power at the workload (TT)                  76.4 mW
Bench                                       16 of 16 items; throughput 100%, RTP
                                            verdict 9 cycles, SIP verdict 14 cycles
Coverage                                    98.9% of lines, 98.5% of branches
Mutants                                     29 of 30 (all), 19 of 20 (control)
Gate-level simulation                       24 of 24 items (synthesised and final
                                            netlists)
Equivalence                                 19,616 of 19,616 registers, 453 of 453
                                            outputs
DRC                                         258 rules on 84 of the die's 416 windows,
                                            no marker outside the 15 rules that stock
                                            blocks break too
LVS                                         0 shorts, 0 of 100,870 nets open
Router violations                           0
Cells (sign-off's count)                    85,934 without buffers and ties
==========================================  ==============================================

The four faults of release 1.1 each have a bench test that runs in the
sign-off bench. Their lines in that run's logs:

.. code-block:: text

   burst_latency_12: worst RTP first beat 9 cycles, 0 of 24 over 10
   burst_latency_24: worst RTP first beat 9 cycles, 0 of 24 over 10
   null_bytes: 641 null bytes sent, every egress byte compared
   callid_keys_model: 00000000 to 00099999 give 99998 keys, 2 shared pairs at seed 00000000
   test callid_pairs seed 00000000
   test callid_pairs seed cd5739d1
   test callid_counter seed cd5739d1: 300 Call-IDs from 10000@pbx.example.net, 20 left out for full sets
   way0_flood: 1920 beats accepted of 1920 offered in 1920 cycles, 0 stall cycles
   way0_flood: worst RTP verdict 9 cycles over 7 with no SIP ahead, 14 over all 840
   way0_flood: worst SIP verdict 14 cycles over 120

The own checks were then run on the same database, in the same repository
(``make -k check-final scan-sim xprop-sim slvt-share clock-arrival
clock-slew ir-map``, then ``make -k views integrator-check``):

=====================  ========  ==============================================
Check                  Result    Figure
=====================  ========  ==============================================
check-final            pass      16 chains, 65 bump pins, 67.8% of the L core
scan-sim               pass      shift through every chain
xprop-sim              pass      no control output unknown after reset
slvt-share             pass      11.24% of cells, at most 28%
clock-arrival          pass      latest ``clk`` register 286.6 ps at SS, under
                                 300 ps; ``axil_clk`` within 6.1 ps of ``clk``
clock-slew             fail      3 tree pins over 60 ps at SS (worst 65.4 ps at
                                 ``clkbuf_leaf_233_clk_tree/A``), 1 at TT, 2 at
                                 FF, in both modes, no register clock pin
ir-map                 pass      VDD 1.75%, VSS 2.24% at 1.25 times the peak
                                 (estimate), at most 3%
views                  fail      no IR map to copy (see below)
integrator-check       pass      items a to d at SS, TT and FF
=====================  ========  ==============================================

The IR map first stopped: it reads the workload's activity from the
sign-off run's default folder, ``build/signoff/vfv``, and this run wrote to
``build/signoff/rfull``. It was run again with ``IR_ACTIVITY`` naming that
run's activity file and passed, as above. The views step had by then
written every view but the IR map and failed for want of it, so it wrote no
manifest; the integrator's check passed on the views it wrote (948 ports
timed against their budgets at each corner, worst hold slack 19.3 ps at FF
on ``s_axis_tuser[107]``; 4,802 object queries in each SDC; the GDS's
204,935 instances of 153 cells against the netlist's 100,081). The views
were not written again on run ``R``, since the release run writes them
from a clean clone.

The map's split of the drop between the layers puts the VSS share of M9
and M8 at 13.48 mV, over the 13 mV that the specification's drop budget
(section 8.4) gives it; the total stays under its 21 mV (15.66 mV).

.. code-block:: text

   rail   drop mV  limit mV  drop % instances verdict  worst instance (x, y um)
   VDD      12.27     21.00    1.75    204935    PASS  FILLER_521_1618 (88.5600, 141.7500)
   VSS      15.66     21.00    2.24    204935    PASS  u_rate_table.u_bank3.u_macro_clkbuf (154.6560, 158.2200)

   rail  layers            share mV budget mV
   VDD   M9, M8                9.07     13.00
   VDD   M7 to M5              1.19      4.00
   VDD   M4 to M1, vias        2.02      4.00
   VSS   M9, M8               13.48     13.00  over
   VSS   M7 to M5              0.72      4.00
   VSS   M4 to M1, vias        1.46      4.00

2. Release run S
----------------

A clone of ``c8eed7c`` was made with an empty ``build/`` folder (a link to
a folder outside the clone), and

.. code-block:: text

   make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff

was run in it once, from 18:42 to 00:05 the next day. The whole sign-off of run ``R``
(section 1) ran beside its first 63 minutes, run ``R``'s own checks beside
its tree stage and global route, and the CI check of ``63bb4b8`` beside its
final stage and the start of its sign-off run.

================================================  ===========  ===========
Stage                                             Time         Peak memory
================================================  ===========  ===========
Synthesis to detailed placement                   36 min       1.9 GB
Tree stage, with the scan enable buffers          26 min       2.7 GB
Global route and its repairs                      1 h 1 min    4.2 GB
Detailed routing, 14 threads                      1 h 56 min   40.9 GB
Final stage with the threshold ECO                18 min       4.0 GB
Sign-off run with the own checks beside it        47 min
IR map, views, integrator's check                 17 min
Whole ``make signoff``                            5 h 23 min
================================================  ===========  ===========

Run ``S`` repeats run ``R`` exactly. The placed, tree, routed and final
databases and the final netlist have the same MD5 sums as run ``R``'s
(``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``6_final.odb``,
``6_final.v``); the global-route database differs only in the length of
the folder names it stores (20 bytes), and the global-route log only in
those names. The GDS differs from run ``R``'s only in the dates of its
library and structure records. The detailed router went through the same violation counts
pass by pass (51,808, 11,611, 10,591, 702, 48, 15, 14, 14, 0). The
threshold ECO swapped the same 108 cells to SLVT (worst setup 5.19 ps after
it), took none back for hold, and made no slew or clock swap; two hold
endpoints were within 1 ps before it (worst -2.89 ps on its extraction).

The sign-off run, with the release bars, ended with

.. code-block:: text

   SIGNOFF PASS vfv: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Lock was not applicable because the clone had no locked limits beside it;
``signoff lock`` in the repository gives ``LOCK PASS``, and the sign-off
run of section 1 passed its lock check (2 of 2 items). Every figure of
section 1's table is the same in this run, except the mutants: at the
release bars they are counted by the design's own bench alone, which
caught 27 of 30 (at least 85%) and 19 of 20 of the control set. Mutants 22
(``rtl/vfv_media_table.sv:434``, a constant bit of the count offer on a
clear) and 29 (``rtl/vfv_media_table.sv:696``, bit 4 of a way count) are
caught only by the table comparison bench, and mutant 15 by neither; the
control set's survivor is mutant 108.

The four faults' tests gave in this run's bench the same lines as in
section 1, on the released RTL:

.. code-block:: text

   burst_latency_12: worst RTP first beat 9 cycles, 0 of 24 over 10
   burst_latency_24: worst RTP first beat 9 cycles, 0 of 24 over 10
   null_bytes: 641 null bytes sent, every egress byte compared
   callid_keys_model: 00000000 to 00099999 give 99998 keys, 2 shared pairs at seed 00000000
   callid_keys_model: 00000000 to 00099999 give 99999 keys, 1 shared pairs at seed cd5739d1
   test callid_pairs seed 00000000
   test callid_pairs seed cd5739d1
   test callid_counter seed cd5739d1: 300 Call-IDs from 10000@pbx.example.net, 20 left out for full sets
   way0_flood: 1920 beats accepted of 1920 offered in 1920 cycles, 0 stall cycles
   way0_flood: worst RTP verdict 9 cycles over 7 with no SIP ahead, 14 over all 840
   way0_flood: worst SIP verdict 14 cycles over 120

The own checks gave run ``R``'s results to 0.1 ps and 0.01%: check-final,
scan-sim, xprop-sim, slvt-share (11.24%) and clock-arrival (latest ``clk``
register 286.6 ps at SS, ``axil_clk`` within 6.1 ps of ``clk``) pass, and
clock-slew fails with 3 tree pins over 60 ps at SS (65.4 ps at
``clkbuf_leaf_233_clk_tree/A``), 1 at TT (62.7 ps) and 2 at FF (64.5 ps),
no register clock pin. The IR map at 1.25 times the peak passed with VDD
1.75% and VSS 2.24% (estimate), with the same split as in section 1. So
``make signoff`` ended with ``make signoff: failed: clock-slew``, the one
row of ``signoff/pending``.

3. Views and the integrator's check
-----------------------------------

The views step wrote 24 files with their manifest. The manifest names the
run ``make signoff at c8eed7c``, the commit as clean, the sign-off verdict
SIGNOFF PASS, and the SHA-256 of the final database (``c0d661e8...``). The
SDC views carry the fakeram check derate
(``set_timing_derate -cell_check -early/-late 1.1000`` on both fakeram
cells) in both modes at every corner.

.. code-block:: text

   vfv.gds                       168370904
   vfv.v                          13351377
   vfv_lvs.v                      23237047
   vfv.lef                          175417
   vfv.bumps                          1275
   vfv_ss.lib                       790002   vfv_ss.spef   215291042
   vfv_tt.lib                       788322   vfv_tt.spef   215291042
   vfv_ff.lib                       787762   vfv_ff.spef   215291042
   vfv_func_ss.sdc                  290023   vfv_shift_ss.sdc  290058
   vfv_func_tt.sdc                  290024   vfv_shift_tt.sdc  290059
   vfv_func_ff.sdc                  290024   vfv_shift_ff.sdc  290059
   ir/VDD.voltage.csv, ir/VSS.voltage.csv, ir/ir_tiles.csv, ir/ir_vdd.png,
   ir/ir_vss.png, ir/summary.txt, ir/vfv.bumps

The integrator's check passed on every item:

.. code-block:: text

   integrator: (a) vfv placed R0 at (25.000, 25.000) um, bump phase (25.000, 25.000) VDD, pitch 50 um
   integrator: (a) 13 bumps checked at the top level
   integrator: (b) ss max   worst port slack     51.9 ps at s_axis_tuser[111]
   integrator: (b) ss min   worst port slack     49.1 ps at scan_in[3]
   integrator: (b) ff min   worst port slack     19.3 ps at s_axis_tuser[107]
   integrator: (c) vfv_func_ss.sdc: 4802 object queries
   integrator: (d) GDS 204935 instances of 153 cells, vfv.v 100081 instances
   integrator: PASS, top_ss views
   integrator: PASS, top_tt views
   integrator: PASS, top_ff views
   integrator: PASS, netlist views
   integrator-check: PASS (/var/cache/rel-main/build/views)

4. Layout picture
-----------------

``runs/routed.png`` was drawn again by ``make layout-picture`` from run
``S``'s final database.

5. What was not done
--------------------

* Clock-tree slew (own check) still misses, as listed in
  ``signoff/pending``; no further tree attempt was made in this round.
* The VSS share of M9 and M8 in the IR map (13.48 mV against the 13 mV of
  the specification's drop budget) was not worked on.
* The surviving mutants 15, 22 and 29 of the media table got no new test.
* DRC read its sample of 84 of the die's 416 windows only.
* The bad-input cases of the own checks (``make cases``) were not run on
  run ``S``'s views.
