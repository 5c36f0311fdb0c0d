.. -----------------------------------------------------------------------------
.. runs/release_1_2.rst  whole sign-off of run R, and the release run
.. -----------------------------------------------------------------------------

Whole sign-off of run R, and the release run
============================================

Run ``R`` (``runs/scan_enable_split.rst``) had had only sign-off's slack,
electrical and ir checks. This record gives the whole sign-off run and
every own check on its final database, and the release run made after it.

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
