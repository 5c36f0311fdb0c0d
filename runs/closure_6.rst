.. -----------------------------------------------------------------------------
.. runs/closure_6.rst  sixth closure round, run J
.. -----------------------------------------------------------------------------

Closure, sixth round
====================

Run ``H`` failed sign-off on one check only, the slew at the clock pin of
``u_media_table.s2_port[7]`` (61.8 ps at TT against 60 ps), the flop that its
tree stage's port register step had moved. This round found why that one pin
was slow, changed the step, and made run ``J`` from run ``D``'s tree with the
change. It also corrected item b of the integrator's check, which had read
``rst_n`` 3.1 ps short of its hold budget on run ``H``'s views, and added a
hold step to the threshold ECO. Every tool ran with 8 threads unless the text
says 4.

1. Why s2_port[7] was slow
--------------------------

The step had moved the flop to ``clknet_leaf_143_clk_regs``, whose buffer
lies 26.5 um away, and its placement estimate read the pin at 25.6 ps
against 23.6 ps for the net's other loads. On run ``H``'s routed database the
pin read 65.8 ps at SS while every other load of the net stayed at or under
33.1 ps, and ``m_axis_tvalid``, moved 38.2 um to another leaf, read only
31.4 ps. Distance alone was therefore not the cause. The buffer sits at
(78.0, 14.4) um, west of media way 0, and the flop at (103.5, 15.5) um, in
the channel east of it. Global route took the net round the macro's north
end, as its guides show (first and last boxes of the branch, in DBU)::

   79800 19380 80370 29640 M3
   80940 29070 81510 43320 M3
   82650 43320 92910 43890 M2
   94050 43890 98610 44460 M4
   98040 35340 103740 35910 M6
   103170 15390 103740 35910 M5

The branch is about 80 um of guides, half of it on M2 and M3, against
26.5 um measured by the step. Global-route parasitics already read the pin
at 74.8 ps at SS, so the miss could have been seen before detailed routing.

2. The port register step
-------------------------

A first change (commit ``0b82c3b``) required a moved register to lie within
its new net's load span and the net's worst load slew on the estimate to rise
by no more than 1 ps. On run ``D``'s tree it refused every move, ``m_axis_tvalid``'s
too, whose move had passed sign-off in run ``H``, because these registers sit
apart from every leaf cluster, and it was replaced before any routing. The
step now refuses only a net whose driver lies across a macro from the
register (commit ``f67b45e``): the box between the two may not overlap a
macro. Run ``J``'s tree stage::

   [INFO FLW-0931] Port registers: 846 of clk, mean 358.0 ps at SS, 5 more than 30 ps from it
   [INFO FLW-0932] u_egress.m_axis_tvalid$_SDFF_PN0_  419.7 ps, +61.6 from the mean:
                   moved to clknet_leaf_105_clk_regs (38.2 um), now 370.6 ps
   [INFO FLW-0932] u_media_table.s2_port\[7\]$_DFF_P_  395.4 ps, +37.4 from the mean:
                   moved to clknet_leaf_119_clk_regs (33.5 um), now 369.9 ps
   [INFO FLW-0932] u_media_table.s2_sram_count\[2\]\[0\]$_DFF_P_ 394.6 ps, +36.6 from the mean:
                   moved to clknet_leaf_119_clk_regs (48.0 um), now 374.8 ps
   [WARNING FLW-0933] u_verdict.g_sip_entry\[0\].entry\[64\]$_DFF_P_ 390.6 ps, +32.5 from the mean:
                   no net of gate u_verdict.g_sip_entry\[0\].u_gate.u_icg_split2 within 60 um brings it inside 30 ps
   [INFO FLW-0932] u_egress.skid\[391\]$_DFF_P_  325.6 ps, -32.4 from the mean:
                   own buffer fed from clknet_leaf_15_u_egress.skid_clk (6.0 um), now 340.8 ps
   [INFO FLW-0934] Port registers: 4 of 5 moved

The global-route stage now lists every clock pin over 55 ps on its own
parasitics before the detailed route (commit ``1292a8c``).

3. Run J at global route
------------------------

Global route ran with no overflow (974,069 um). The clock pins of the moved
registers on global-route parasitics, at the worst corner:

=======================================  =========  =========
Clock pin                                Run ``H``  Run ``J``
=======================================  =========  =========
``u_media_table.s2_port[7]``             74.8 ps    36.4 ps
``u_media_table.s2_sram_count[2][0]``    28.3 ps    37.4 ps
``u_egress.m_axis_tvalid``               33.1 ps    32.9 ps
=======================================  =========  =========

The repairs left setup at -4.68 ps (TNS -21.4 ps) and hold at +0.26 ps
(run ``H``: -1.47 ps and +9.97 ps). Four media SRAM pins stayed under the
10 ps hold margin (way 2 ``wd_in[17]`` +0.26 ps, ``addr_in[1]`` +2.14 ps,
way 3 ``wd_in[27]`` and ``wd_in[17]`` +7.7 ps), where hold repair found no
buffer that kept setup::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The first hold round spent its passes on the scan link into
``u_media_table.s2_sram_count[1][1]`` (-23.8 ps), whose launching flop
``s2_sram_count[2][0]`` now takes its clock about 20 ps earlier on its new
leaf. The link was repaired in the second round. The detailed route was
started from this database, since a new global route would not have left
time for the detailed route and sign-off in this session.

4. Launch clock swaps
---------------------

A hold miss on the routed database cannot take a delay buffer without the
router, and the cells of a short path are LVT already, because the kit's RVT
cells have no layout. The threshold ECO therefore gained a last step
(commit ``bad9d10``): for each endpoint under 1 ps of hold, the clock buffers
above its launching register, up to three levels, take their LVT twin one at
a time, and a swap stays only if the endpoint gains 0.5 ps, worst hold does
not fall, worst setup stays at 1 ps or more (or no worse), the port
registers stay within 40 ps of the mean and the buffer's loads within 60 ps.
A trial on run ``H``'s final database with the target raised to 8 ps made 6
swaps and took worst hold from 6.61 to 8.12 ps with setup unchanged at
+7.34 ps. A first trial at 12 ps made 67 swaps (hold 8.15 ps, setup
+1.21 ps) and then stopped on a Tcl error, because the script was edited
while that session was still reading it.

5. Item b of the integrator's check
-----------------------------------

The check placed the Liberty model in a top level with ideal clocks and moved
each port delay by the model's tree of the port's own clock. For a model's
check OpenSTA takes off the tree of the capturing clock instead, and
``rst_n`` has check arcs to both clocks. On its ``axil_clk`` arc the check
took off 313.7 ps (the ``clk`` tree) where 245.4 ps applied::

   -91.440  -91.440 v input external delay      (222.292 - clk max tree 313.732)
   245.367 -237.367   macro clock tree delay     (axil_clk max tree)
   150.771  -86.596   library hold time          (rst_n fall, related_pin axil_clk)
             -3.126   slack (VIOLATED)

The check now times the model with propagated clocks, uses the delays of the
hand-off SDC as written, and reads each port's worst capturing clock. On run
``H``'s views item b passes at every corner:

======  =============================  ===========================
Corner  Worst setup at a port          Worst hold at a port
======  =============================  ===========================
SS      +19.1 ps (``m_axis_tready``)   +62.9 ps (``scan_in[9]``)
TT      +102.0 ps (``m_axis_tready``)  +41.5 ps (``scan_in[9]``)
FF      +144.5 ps (``m_axis_tready``)  +30.1 ps (``s_axil_wvalid``)
======  =============================  ===========================

Sign-off itself gives ``rst_n`` +15.5 ps of hold to ``clk`` and +42.1 ps to
``axil_clk`` at FF. The bad inputs of the check were run again on run
``H``'s views, and each still fails with its fault named (the clock-to-output
of ``irq`` 1 ns longer misses its budget by 325.2 ps at SS).

The same reading showed that the models carry no OCV derate:
``write_timing_model`` gave the same FF model with and without the SDC's
derates. The library comment had said the opposite. It now says that the
arcs carry no derate and are about 5% optimistic against the block's
sign-off, and that the cell must be timed with propagated clocks. Run ``H``'s
views were written before the change and carry the old comment.

6. Run J routed, and its threshold ECO
--------------------------------------

Detailed routing ended with no violation after eight passes (42,760 / 8,142
/ 6,860 / 319 / 17 / 1 / 1 / 0) in 3 h 54 min with a peak of 37.7 GB. The
first half hour shared the machine with a CI run. The final stage's
extraction read setup at -29.5 ps (TNS -36.9 ps), much worse than global
route's -4.7 ps, and hold at -0.48 ps. The path behind the 25 ps step from
global route was not read this round. The ECO's steps::

   [INFO FLW-0964] Threshold ECO pass 1: 26 paths within 5 ps, 94 cells swapped, worst setup 5.69 ps
   [INFO FLW-0968] Capture clock swaps: 846 port registers of clk, farthest 31.0 ps from the mean, limit 40.0 ps
   [INFO FLW-0974] Slew swaps: 2 drivers of 3 pins within 5% of the limit.
   [INFO FLW-0975] Launch clock swap clkbuf_3_1__f_u_media_table.g_count\[5\].count_clock to BUFx16f_ASAP7_75t_L
                   (level 1 above u_media_table.u_way2.u_macro/wd_in[17]): hold -0.48 to 0.53 ps
   [INFO FLW-0976] Launch clock swaps: 3 of 6 tried, 2 endpoints under 1.0 ps before, worst hold 0.53 ps
   [INFO FLW-0967] Threshold ECO: 99 swaps made on the routed database.

The media SRAM pin that global route had left at +0.26 ps came out of the
router 0.48 ps short of its hold, and the new launch clock step met it.

7. Run J at sign-off
--------------------

``make -o final signoff JOBS=8 SIGNOFF_ARGS=--record`` ran in run ``J``'s
clone at commit ``bad9d10`` on its final database, with the ``vfv:`` rows
taken out of the clone's pending list so that every check of sign-off was
judged as it stood::

   SIGNOFF PASS vfv: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures that decide it are given below against run ``H``.

==================================  =============================  =============================
Figure (sign-off)                   Run ``H``                      Run ``J``
==================================  =============================  =============================
Setup, worst of both modes          +7.8 ps (SS)                   +8.9 ps (SS, to ``scan_out[8]``)
Hold, worst of both modes           +6.6 ps (FF)                   +0.5 ps (FF, media way 2
                                                                   ``wd_in[17]``)
Clock pin slew at TT                61.8 ps, 1 pin over            50.1 ps, 0 of 18,967 over
Port registers of ``clk`` at SS     41.2 ps                        31.0 ps, 0 of 846 over
Data pin slew, worst                299.8 ps                       302.2 ps (SS)
Static IR drop at the workload      VDD 1.23%, VSS 1.68%           VDD 1.23%, VSS 1.68%
Power at the workload (TT)          65.0 mW                        65.1 mW
Cell area                           14,267 um2                     14,299 um2
Verdict                             FAIL (clocks)                  PASS
==================================  =============================  =============================

The hold margin at FF is small. It is the media SRAM pin that global route
had left under its margin, met by the launch clock swap of section 6.

Of the project's own checks, check-final (the floorplan and scan check of the
final database, 16 chains intact), scan-sim (SCAN SHIFT PASS), xprop-sim
(XPROP PASS) and slvt-share (9.37%) pass. The chain list, memory list, clock
period and bump map of run ``D``'s results were copied into the clone's
results before the run, since the clone started from run ``D``'s tree. clock-arrival fails (latest ``clk`` register
444.6 ps at SS against 300 ps, mean 355.2 ps), and clock-slew fails at 23
tree pins at SS (worst 132.3 ps at ``clkslew_buf16879/A``), 15 at TT and 16
at FF, none of them a register clock pin. Both stay in ``signoff/pending``.

8. Run J's views and the integrator's check
-------------------------------------------

The same ``make signoff`` wrote run ``J``'s 24 view files with their
manifest, which names SIGNOFF PASS. The manifest gives commit ``031395e``
with local changes, which are the clone's pending list without the ``vfv:``
rows and the recorded figures. ``make ir-map`` at 1.25 times the peak gave
VDD 8.29 mV (1.18%) and VSS 11.60 mV (1.66%) against 21 mV, an estimate on
the SRAM figures of the specification. The integrator's check:

* item a fails at 9 of 13 bumps as on runs ``D`` and ``H``, because each
  bump footprint covers M9 straps of both rails (a new floorplan),
* item b passes at every corner (worst port setup +22.2 ps at SS, worst port
  hold +28.3 ps at FF),
* item c reads 4,798 object queries in each SDC file, and item d finds
  199,422 instances in the GDS and 91,535 in the netlist, both passing.

``make signoff`` therefore ended with ``failed: clock-arrival clock-slew
integrator-check``. The layout picture of the README is now run ``J``'s.

9. Not run, and what follows
----------------------------

No ``make signoff`` from a clean checkout was run, because it takes about 6
hours. Run ``J``'s stages ran one by one in its clone from run ``D``'s
tree-stage database, and the release needs that clean run at the release
commit. The path behind the 25 ps step in setup from global route to
extraction was not read. The clock insertion (444.6 ps against 300 ps), the
tree's slow branch nets and the bump footprints need a new tree or a new
floorplan and were not attempted this round.
