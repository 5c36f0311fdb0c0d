.. -----------------------------------------------------------------------------
.. runs/closure_5.rst  fifth closure round, run H
.. -----------------------------------------------------------------------------

Closure, fifth round
====================

The fourth round left two databases one miss each from sign-off: ``vtE``
(run ``E`` with the threshold ECO) open only on the port register window
(``u_egress.m_axis_tvalid``), and run ``G`` missing setup by 7.2 ps on a path
of SLVT cells and the window on ``u_media_table.s2_port[7]``. This round
mended the port register step's count, added capture clock swaps and slew
swaps to the threshold ECO, tried them on run ``G``'s routed database, and
made run ``H`` from run ``D``'s tree with both. Every tool ran with 8 threads
unless the text says 4.

1. Which port registers the step read
-------------------------------------

The step of the tree stage found the port registers by name: it took each
cell's name from the timer (``get_full_name``) and looked it up in the
database (``findInst``). The timer's name escapes the bus brackets
(``u_media_table.s2_port\[7\]$_DFF_P_``), so every register with a bus index
in its name was missed without a word, and the step read only the few
without one. Run ``G``'s step said 821 registers but checked fewer, and
``s2_port[7]`` (a scan chain's last flop, timed to ``scan_out[5]``) was never
among them. A first trial of the new count, with the scan ports added and
each register kept only if it has a ``clk`` arrival, showed the fault
plainly::

   [INFO FLW-0931] Port registers: 7 of clk, mean 358.0 ps at SS, 1 more than 30 ps from it

The step now takes the database instance from the timer's cell
(``sta::sta_to_db_inst``), counts the ports of both modes' constraints timed
against ``clk`` (the AXI4-Stream ports, ``rst_n`` and the scan ports of chains
0 to 14), and keeps a move only if it takes no other port register outside
the 30 ps target and moves none already outside farther from the mean. It
now counts 846 registers, as sign-off's clocks check does.

2. Run H at the tree stage
--------------------------

Run ``H`` starts from run ``D``'s tree-stage database, as run ``G`` did, with
the mended step (commit ``0c9e50b``)::

   [INFO FLW-0931] Port registers: 846 of clk, mean 358.0 ps at SS, 5 more than 30 ps from it
   [INFO FLW-0932] u_egress.m_axis_tvalid$_SDFF_PN0_  419.7 ps, +61.6 from the mean:
                   moved to clknet_leaf_105_clk_regs (38.2 um), now 370.6 ps
   [INFO FLW-0937] u_media_table.s2_port\[7\]$_DFF_P_  395.4 ps, +37.4 from the mean:
                   clknet_4_5_0_clk_regs rejected, it takes u_media_table.s2_sram_count\[2\]\[0\]$_DFF_P_/CLK 396.6 ps outside
   [INFO FLW-0932] u_media_table.s2_port\[7\]$_DFF_P_  395.4 ps, +37.4 from the mean:
                   moved to clknet_leaf_143_clk_regs (26.5 um), now 384.4 ps
   [INFO FLW-0932] u_media_table.s2_sram_count\[2\]\[0\]$_DFF_P_ 394.6 ps, +36.6 from the mean:
                   moved to clknet_leaf_144_clk_regs (26.8 um), now 386.9 ps
   [WARNING FLW-0933] u_verdict.g_sip_entry\[0\].entry\[64\]$_DFF_P_ 390.6 ps, +32.5 from the mean:
                   no net of gate u_verdict.g_sip_entry\[0\].u_gate.u_icg_split2 within 60 um brings it inside 30 ps
   [INFO FLW-0932] u_egress.skid\[391\]$_DFF_P_  325.6 ps, -32.4 from the mean:
                   own buffer fed from clknet_leaf_15_u_egress.skid_clk (6.0 um), now 340.8 ps
   [INFO FLW-0934] Port registers: 4 of 5 moved

Four of the five port registers outside 30 ps were moved; the fifth stays at
+32.5 ps, which at the 1.3 times of the routed wires would be about 42 ps
against the 44.4 ps window. ``s2_port[7]``'s first candidate was rejected
because it took another port register outside, which the first version of
the step would have kept.

3. Capture clock and slew swaps, trial on run G
-----------------------------------------------

Run ``G``'s worst path (``u_verdict.job_head[0]`` to
``u_media_table.row_drain[6]``) had only SLVT cells left and a launch clock
55.6 ps after its capture clock. Every clock cell of the tree is SLVT
(2,476 BUFx16f, 17 BUFx12f, one BUFx6f and 448 ICGx3 in run ``G``), so no
launch clock can be made earlier by a swap, but the capture clock can be
made later. The threshold ECO now gives the clock buffers above a failing
register, up to three levels, their LVT twin one at a time, and keeps a swap
only if the endpoint gains at least 0.5 ps, the worst setup slack does not
fall, hold stays above the floor of the data swaps, every ``clk`` port
register stays within 40 ps of the mean at SS (or within the farthest
already there), and the buffer's loads stay within the 60 ps clock slew
limit or no worse than before.

Run ``G`` also had one pin 0.5 ps over the 320 ps slew limit. The ECO now
reads every data pin within 5% of the limit (304 ps) at any corner and gives
its driver the SLVT twin, taking a swap back if hold falls below the floor.
The slew report's lines are parsed strictly; a line that does not parse
stops the stage.

Trial ``Gc`` ran the new ``flow/eco_vt.tcl`` (4 threads) on run ``G``'s
``6_1_fill.odb``, which already held the 100 swaps of the fourth round::

   worst slack max -7.18
   [INFO FLW-0964] Threshold ECO pass 1: 9 paths within 5 ps, 0 cells swapped, worst setup -7.18 ps
   [INFO FLW-0968] Capture clock swaps: 846 port registers of clk, farthest 60.1 ps from the mean, limit 60.1 ps
   [INFO FLW-0969] Capture clock swap clkbuf_leaf_131_clk_regs to BUFx16f_ASAP7_75t_L
                   (level 1 of u_media_table.row_drain[6]$_SDFFE_PP0P_/D): endpoint -7.18 to -3.33 ps,
                   worst setup -3.37 ps, port registers 60.1 ps, load slew 17.0 ps
   [INFO FLW-0969] Capture clock swap clkslew_buf16877 to BUFx16f_ASAP7_75t_L
                   (level 2 of u_media_table.row_drain[6]$_SDFFE_PP0P_/D): endpoint -3.33 to 0.85 ps,
                   worst setup -3.37 ps, port registers 60.1 ps, load slew 26.5 ps
   [INFO FLW-0969] Capture clock swap clkbuf_leaf_130_clk_regs to BUFx16f_ASAP7_75t_L
                   (level 1 of u_media_table.row_drain[0]$_SDFFE_PP1P_/D): endpoint -3.37 to 3.01 ps,
                   worst setup 0.85 ps, port registers 60.1 ps, load slew 19.8 ps
   [INFO FLW-0970] Capture clock swaps: 3 of 3 tried.
   [INFO FLW-0973] Slew swap _124979_ to AO21x1_ASAP7_75t_SL for u_csr.u_period_gate.u_icg/ENA: 320.5 to 281.1 ps
   [INFO FLW-0973] Slew swap place11580 to BUFx5_ASAP7_75t_SL for _100804_/A: 306.5 to 298.0 ps
   [INFO FLW-0974] Slew swaps: 2 drivers of 9 pins within 5% of the limit.
   worst slack max 0.85
   worst slack min 3.75

Three capture clock swaps took run ``G``'s setup from -7.18 to +0.85 ps on
the ECO's extraction, with hold unchanged (+3.75 ps), and two slew swaps took
the pin over the limit to 281.1 ps. Trial ``Gc`` wrote only its list of
swaps; it was not made into a database or judged by sign-off, and run
``G``'s port register miss (60.1 ps) stands, so it is no candidate. The first
form of the capture clock step crashed (signal 11 in ``Path::vertex``): it
kept the paths found before its first swap, which the timing update freed.
It now takes the endpoints by name first.

4. Run H at global route
------------------------

Global route and its repairs (``flow/grt_repair.tcl``, the second setup round
with its 20 ps margin, two hold rounds) ran as in run ``G``, with no
overflow.

.. table:: Global route, run G against run H (SS, global-route parasitics)

   ===============================  ==================  ==================
   Figure                           Run ``G``           Run ``H``
   ===============================  ==================  ==================
   Before repair                    -144.3 ps           -143.7 ps
   After the slew and first setup   -18.9 ps            -39.0 ps
   round
   After the second setup round     -9.6 ps             +0.9 ps
   After the hold rounds            -9.1 ps, TNS -49    -1.5 ps, TNS -2
   Hold                             +0.1 ps             +10.0 ps
   Wire length                      (not read)          973,873 um
   ===============================  ==================  ==================

The first setup round left run ``H`` worse than run ``G``, at an ICG enable
of the verdict unit's key table, but the second round reached +0.9 ps on its
own estimate, which run ``G``'s stopped 9.6 ps short of. The first hold round
added two buffers and stopped at -2.0 ps on a media SRAM address pin; the
second added 49 and met the 10 ps margin.

5. Run H routed, and its threshold ECO
--------------------------------------

Detailed routing ended with no violation after eight passes (42,425, 8,264,
7,099, 391, 29, 4, 4 and 0 violations) in 3 h 14 min, at a peak of 36.3 GB. The final
stage (commit ``087d7af``) then ran the threshold ECO on ``6_1_fill.odb``::

   worst slack max -3.97         (extraction, before the swaps)
   worst slack min 6.61
   [INFO FLW-0964] Threshold ECO pass 1: 4 paths within 5 ps, 65 cells swapped, worst setup 7.34 ps
   [INFO FLW-0963] Threshold ECO: 0 swaps taken back for hold.
   [INFO FLW-0968] Capture clock swaps: 846 port registers of clk, farthest 41.2 ps from the mean, limit 41.2 ps
   [INFO FLW-0970] Capture clock swaps: 0 of 0 tried.
   [INFO FLW-0973] Slew swap _124979_ to AO21x1_ASAP7_75t_SL for u_csr.u_period_gate.u_icg/ENA: 314.7 to 276.0 ps
   [INFO FLW-0973] Slew swap place14858 to BUFx5_ASAP7_75t_SL for _123668_/B: 307.6 to 299.8 ps
   [INFO FLW-0974] Slew swaps: 2 drivers of 7 pins within 5% of the limit.
   worst slack max 7.34
   worst slack min 6.61
   [INFO FLW-0967] Threshold ECO: 67 swaps made on the routed database.

The data swaps alone met setup, so no capture clock swap was needed. The
farthest port register lay 41.2 ps from the mean at SS on the ECO's
extraction, inside the 44.4 ps window, after the tree stage's four moves.

6. Run H at sign-off
--------------------

``make signoff`` ran in run ``H``'s clone at commit ``087d7af`` on its final
database (the final stage already made, so ``make -o final signoff``, 8
jobs, with ``--record``), with the ``vfv:`` rows taken out of the clone's
``signoff/pending`` so that every sign-off check was judged as it stood::

   FAIL  clocks       14 of 16 items passed, 1196 s
         fail slew/func/TT: 61.841 ps (at most 60), u_media_table.s2_port[7]$_DFF_P_/CLK; 1 of 18967 pins over
         fail slew/shift/TT: 61.841 ps (at most 60), u_media_table.s2_port[7]$_DFF_P_/CLK; 1 of 18967 pins over
   SIGNOFF FAIL vfv (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Slack passed all 36 items (setup +7.8 ps at SS, hold +6.6 ps), electrical
all 13 (no pin over 320 ps), and equivalence, LVS, DRC, routing, IR (VDD
1.23%, VSS 1.68% at the workload), power (65.0 mW), gatesim, mutants and
the rest passed. The clocks check's port register items all passed: the
farthest port register is ``u_media_table.s2_port[7]`` at 41.2 ps from the
mean at SS (34.7 ps at TT, 31.7 ps at FF) against 44.4 ps, with 0 of 846
over. The one miss is that same flop's clock pin slew at TT, 61.8 ps
against 60 ps. The tree stage's step had moved it 26.5 um to
``clknet_leaf_143_clk_regs``, of which it became the far end: its routed
deviation came out 1.56 times its estimate (+26.4 to +41.2 ps), and its
clock pin the slowest of 18,967. The step weighed the arrival alone; it
must also hold the moved pin's slew and distance to the net's span.

``runs/signoff.csv`` now holds run ``H``'s figures (``--record``). The own
checks gave the following.

.. table:: Own checks on run H's final database

   ===================  =======  ==============================================
   Check                Result   Figures
   ===================  =======  ==============================================
   check-final          pass     16 chains, 18,967 scan flops, 36 bump pins,
                                 63.8% of the L core
   scan-sim             pass     shift of every chain
   xprop-sim            pass     no X at the outputs
   slvt-share           pass     9.46% (at most 28%)
   clock-arrival        fail     latest clk register 435.2 ps at SS (300),
                                 mean 353.2 ps; axil_clk +6.0 ps
   clock-slew           fail     23 tree pins over 60 ps at SS (109.1 ps at
                                 clkslew_buf16879/A), 13 at TT, 14 at FF
   ir-map               pass     VDD 1.17%, VSS 1.66% at 1.25 x peak,
                                 72.7 mW (estimate)
   ===================  =======  ==============================================

check-final and scan-sim first failed in the make run, because the clone's
results lacked the chain list (``scan_chains.txt``), which the tree stage
writes and which run ``H``'s start had not copied from run ``D``'s
results. It was copied from there (the same file as run ``D``'s and run
``G``'s, since run ``H`` kept run ``D``'s chains), with the synthesis stage's
``mem.json`` and ``clock_period.txt`` and the floorplan's ``vfv.bumps``, and
both checks were run again by hand and passed.

7. Run H's views and the integrator's check
-------------------------------------------

``make signoff`` then made the IR map (section 6), the views and the
integrator's check on run ``H``'s final database. The views are 24 files
with their manifest (``make signoff at 087d7af``, ``SIGNOFF FAIL``; the
clone's only local change was the pending list of section 6). The
integrator's check gave:

.. table:: Integrator's check on run H's views

   ======  =======  ======================================================
   Item    Result   Figures
   ======  =======  ======================================================
   a       fail     9 of 13 bumps land on the other rail's M9 or between
                    strips, as on run ``D``'s views; pins by edge and layer
                    match
   b       fail     948 ports against their budgets at SS, TT and FF: at FF
                    ``rst_n`` misses its hold budget by 3.1 ps; worst at SS
                    +19.1 ps (setup, ``m_axis_tready``) and +50.2 ps (hold)
   c       pass     4,798 object queries in each of the six SDC files
   d       pass     GDS 199,077 instances of 150 cells, ``vfv.v`` 91,076
   ======  =======  ======================================================

Item b is new: on run ``D``'s views it passed at every corner. Sign-off's
hold check on the same database passed at FF (+6.6 ps, on a path inside
the block). The miss lies in the timing model's hold arc of ``rst_n`` at
FF; its cause was not read this round.

8. Not run, and what follows
----------------------------

No database is signed off. Run ``H`` passes every sign-off check but
``clocks``, which it misses by 1.8 ps of clock pin slew at one flop, the one
that its tree stage moved. The next run takes the port register step with
a bound on the moved pin's slew and on its distance within the receiving
net's span, from run ``D``'s tree, then the same stages as run ``H`` (about
4 hours), and reads ``rst_n``'s hold arc in the timing model at FF. A ``make
signoff`` from a clean checkout was not run this round; run ``H``'s stages
ran one by one in its clone. The integration notes still give run ``D``'s
figures.
