.. -----------------------------------------------------------------------------
.. runs/clock_tree_3.rst  third clock tree round, chains and SRAM buffers
.. -----------------------------------------------------------------------------

====================
Clock tree, round 3
====================

Variant ``ct1``, from the placed database of ``base`` unchanged. Only
``flow/pre_cts.tcl``, ``flow/post_cts.tcl``, the new ``flow/cts_*.tcl`` hooks
and the clock tree section of ``flow/config.mk`` were changed for it. Trees
were first built and timed without repair in scratch sessions (about 50 s
for the tree), then the kept settings ran through the whole step. The scan
enable was left free in the flow's timing for this round, as the flow now
sets it.

Figures are at SS unless marked, in ps. A register's latency is the mean of
its early and late arrival, as the port budgets count it. Gated means behind
a clock gate, free means on ``clk_regs``.

1. Tree alone, before repair
============================

The trees that were built are listed below. S4 is S0 with the SRAM
buffers of section 3 and is the tree kept in the flow.

====  ==========================================  =========  ========  ========  ==========
Run   Tree settings                               clk gated  clk free  clk SRAM  axil_clk
                                                  mean/max   mean/max  max       mean
====  ==========================================  =========  ========  ========  ==========
A     BUFx16f BUFx12f BUFx12, LVT (round 2)       371/402    385/420   476       212
S0    A in SLVT (``_SL`` cells)                   334/361    341/375   427       192
S2    S0, ``-delay_buffer_derate 0.5``            334/361    341/375   427       192
S3    S0, ``-balance_levels``                     334/361    341/375   427       192
S5    S0, gate clusters within 40 um              330/377    340/373   426       192
S7    S0 without ``-repair_clock_nets``           381/408    384/417   470       192
S4    S0, SRAM clock buffers (kept)               336/366    344/379   388       193
====  ==========================================  =========  ========  ========  ==========

SLVT clock buffers take 38 ps off the mean, about 10% of each stage. The
balancer options S2 and S3 built the same tree as S0. Tighter gate clusters
(S5) took 3 ps off the mean and widened the gated spread from 58 to 94 ps,
so they were dropped. Without the trunk buffers of ``-repair_clock_nets``
(S7) the port drives the trunk alone and the mean is 47 ps later. A BUFx16f
put at the port ahead of the tree, with no trunk repair (S6), gave
latencies of several nanoseconds. Its cause was not looked into.

Note that a fresh session which estimates parasitics before the SDC has
made the clocks propagated leaves every clock net without wire (``Wire
capacitance: 0.00`` on ``axil_clk``), and reads the A tree at 231 ps. The
tree step and the checks below set the propagated clocks first.

2. Where the insertion goes
===========================

A gated register of the A tree is reached through 12 stages. The clock port
sits at (167, 0) on the south edge and the tree's root at (99, 82), and
``-repair_clock_nets`` put two buffers on that trunk, so 92 ps pass before
the root::

   28.1   28.1 ^ clk (in)
   28.8   57.0 ^ wire12643/Y (BUFx6f_ASAP7_75t_SL)
   34.9   91.9 ^ wire12642/Y (BUFx12f_ASAP7_75t_SL)
   35.1  126.9 ^ clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)
   ...
   46.8  272.4 ^ clkbuf_leaf_15_clk/Y (BUFx16f_ASAP7_75t_L)
   27.8  300.2 ^ u_verdict.g_sip_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)

Below that come two H-tree levels and a delay buffer to the gate clusters,
the leaf buffer of four gates up to 84 um apart (47 ps), the gate, and three
levels under it (about 100 ps). The 20 egress entry gates of 403 registers
each set the depth under the gates.

3. SRAM clocks
==============

An SRAM clock pin loads 25 fF, more than a leaf of registers, and four SRAMs
had been hung on the one leaf ``clknet_leaf_101_clk_regs``. Each SRAM now
gets a copy of the leaf buffer of its nearest register, driven from that
leaf buffer's input and placed at the SRAM pin. The slowest SRAM went from
427 to 388 ps, 9 ps after the slowest register instead of 52, and the SRAM
spread from 87 to 41 ps.

4. axil_clk root chain
======================

``flow/cts_skew.tcl`` measures both means at SS once the SRAMs are hung,
then puts BUFx4 buffers ahead of the axil_clk roots one at a time, timing
each, until less than half a stage remains. Each buffer adds about 25 ps at
the roots. The mean moves 12 ps less than the roots, because the last buffer
drives the two root wires harder than the port's driver did::

   [INFO FLW-0911] axil_clk_root: 6 buffers, 153.8 ps added of 143.7
   [INFO FLW-0908] axil_clk mean 2.1 ps before clk at SS, 143.7 before the chain

The loop takes about three minutes, since every buffer re-times the block.

5. Egress output gate
=====================

The worst setup path of round 2 runs from ``m_axis_tready`` to
``u_egress.u_out_gate.u_icg/ENA``. The gate's clock arrives 160 ps before
the registers' mean, from which the port budget counts, and the logic on the
path sat about 100 um west of both the port and the gate, beside the buffer
control that shares it, because the placer saw ideal clocks::

  445.0  844.8 ^ input external delay
   51.6  930.0 ^ place12634/Y (BUFx3_ASAP7_75t_L)
   97.5 1027.5 v _126789_/Y (NOR2x1_ASAP7_75t_L)
   20.9 1048.4 ^ _127792_/Y (INVx1_ASAP7_75t_L)
  105.0 1153.4 ^ _127793_/Y (AO21x1_ASAP7_75t_L)
   28.7 1182.0 ^ u_egress.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)

``flow/cts_enable.tcl`` finds by query the logic gates that lie both in the
fan-out of the port and in the fan-in of a gate enable (four cells, for the
output and skid gates) and moves them to the centroid of those gates, ahead
of legalization and repair. The same path after the step takes 183 ps from
the port to the enable instead of 333::

  445.0  809.4 ^ input external delay
   38.8  882.1 ^ place12634/Y (BUFx3_ASAP7_75t_L)
   57.5  939.6 v _126789_/Y (NOR2x2_ASAP7_75t_L)
   24.2  963.8 ^ _127792_/Y (INVx1_ASAP7_75t_L)
   32.4  996.2 ^ _127793_/Y (AO21x1_ASAP7_75t_L)
   0.3  996.5 ^ u_egress.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
         16.2   slack (MET)

A later clock for the gate alone was also tried. Its 409 registers launch ``m_axis`` and already reach 17 ps after
the mean, so only 23 ps remain inside the port window, and one BUFx4 on the
gate's clock pin adds 28 ps. The script therefore takes that buffer out
again, and adds skew only where a later tree leaves room::

   [INFO FLW-0913] u_egress.u_out_gate.u_icg: registers up to 16.7 ps after the mean, 23.3 ps of room
   [INFO FLW-0911] u_egress_u_out_gate_u_icg: 0 buffers, 0.0 ps added of 23.3

The same step without the moved cells (``ct2``) still stood at -20.5 ps on
that enable after 430 rounds of setup repair, when it was stopped.

6. Whole step
=============

The step took 10.8 minutes on two threads, 3.3 of them in repair. The clock
figures of the round 2 tree (A, timed alone) and of ``ct1`` after the step
are compared below. They were read in a fresh session on ``4_cts.odb``.

==============================================  ============  ============
Figure                                          Round 2 (A)   ``ct1``
==============================================  ============  ============
``clk`` mean, SS / FF                           373 / 234     337 / 222
``clk`` gated / free mean, SS                   371 / 385     336 / 344
``axil_clk`` minus ``clk`` mean, SS             -160.0        -0.7
``axil_clk`` minus ``clk`` mean, FF             -112.1        -23.5
``clk`` port registers off the mean, SS / FF    27.2 / 19.9   23.8 / 21.8
``axil_clk`` port registers, SS / FF            12.5 / 8.7    12.0 / 13.6
Slowest SRAM after slowest register, SS         +55           +9
==============================================  ============  ============

The timing after the step is given below, with the runs of round 2.

=========  ===========  ==========  ===========  ==========  ==============
Run        Setup WNS    Setup WNS   Hold WNS     Hold WNS    Hold buffers
           SS           FF          SS           FF
=========  ===========  ==========  ===========  ==========  ==============
base       -59.4        117.5       18.0         5.0         8,001
cts2       stopped
ct2        stopped
ct1        -5.9         184.1       10.3         0.2         6,227
=========  ===========  ==========  ===========  ==========  ==============

Setup repair in ``ct1`` ended at +0.5 ps with no violating endpoint. The
final legalization then left four endpoints below zero (TNS -12.5 ps). The
worst, ``u_dialog_table.media_update[147]``, is launched behind
``u_dialog_table.u_gate_post`` at 364 ps and captured behind
``u_dialog_table.u_gate_choose`` at 316 ps, so the spread of the gated
branches (61 ps) costs it 47 ps. Hold
repair started on 2,814 endpoints, worst -83.4 ps at
``u_ingress.port_data[27]``, an ``s_axis`` port register::

       final |       0 |    6227 |            0 |    +2.3% |  10.001 |   0.000 | u_ingress.port_data[21]$_DFF_P_/D

Of the hold buffers, 403 end at ingress port registers and 311 at SRAM
inputs. The likely cause at the port registers is the OCV on the part of the
tree that they do not share with the reference register of the input delay
(34 ps for the whole insertion at SS). This was not traced further.

7. Not done
===========

- ``clk`` insertion is 337 ps, not under 300. SLVT was the only gain. The
  trunk from the port at (167, 0) to the root at (99, 82) costs 92 ps.
  BUFx16f on its two buffers made the mean 4 ps later, and the trials S6
  and S7 were worse still. A clock pin
  nearer the middle of the south edge, or gates on a trunk of their own, as
  in the closing notes (section "Clock gates, trunks and fences"), are the
  next candidates. Neither was tried.
- The skew for the egress output gate is in the flow, but added nothing,
  since one buffer would have taken the gate's registers past the port
  window.
- The ``axil_clk`` chain is sized at SS only. It leaves ``axil_clk`` 23.5 ps
  early at FF, inside the 30 ps.
- Setup at SS is -5.9 ps after the final legalization, on a path between
  two gated branches 47 ps apart. 6,227 hold buffers are still many.
- ``ct2`` (the step without the moved enable cells) was stopped during setup
  repair and has no hold figure. The scan enable was left free in this run
  but not in ``base``, so the hold buffer counts are not strictly
  comparable.
- The tree has not been routed, and no extracted timing, clock slew or
  sign-off check has been run on it.
