.. -----------------------------------------------------------------------------
.. runs/scan.rst        scan insertion trial
.. -----------------------------------------------------------------------------

===================
Scan insertion
===================

Trial ``scan1`` took the synthesized netlist of ``base`` through the
floorplan and placement with the scan hooks of commit ``44f370e``. Every
DFFHQNx1 flop is made again as SDFHx1 at the floorplan, so the placer sees
the scan flop's size and the scan enable's load from the start. The chains
are stitched after global placement, when the flops have places but the
timing-driven placement has already run.

The first attempt stopped at the swap::

   [ERROR FLW-0912] _133893_: swap from DFFHQNx1_ASAP7_75t_L failed.

``swapMaster`` needs the same pins on both masters, and the scan flop has SE
and SI as well. The flop is now destroyed and created again under its own
name, with CLK, D and QN reconnected.

The second attempt placed, but setup repair after legalization ran on the
scan enable: with ``scan_en`` free and its budget of half a cycle, the
worst endpoints were SE pins at the far end of its 19,000-load tree::

   3311+ | 11 | 555 | 21 | 28 | 31 | +0.1% | -36.265 | -3644.4 | -46642.6 | 4957 | u_csr.g_counter\[17\].value\[3\]$_SDFF_PN0_/SE

The flow's SDC now cuts setup from ``scan_en`` (the enable is constant in
``func`` and has a whole cycle in ``shift``) and keeps hold, so that hold
repair still covers the chain links. Sign-off's ``func`` mode keeps the case
analysis on ``scan_en`` instead.

Results
=======

The figures of the third attempt are in the table below.

========================================  ==========================
Figure                                    ``scan1``
========================================  ==========================
Scan flops                                18,952 (no plain flop left)
Chains on ``clk``                         15, of 1,250 or 1,251 flops
Chain on ``axil_clk``                     1, of 189 flops
Design area, floorplan without scan       18,182 um2 (54.1% of the L core)
Design area, placed with scan             19,862 um2 (59.1%)
Placed instances                          85,229
SLVT share of logic cells                 6.5%
Setup WNS over SS and FF, placed          -0.1 ps
========================================  ==========================

The swap adds 1,380 um2, 7.6% of the design area. The floorplan check
passed on the placed database with its new scan checks (enables, chains
traced from ``scan_in`` to ``scan_out`` against ``scan_chains.txt``,
balance), and failed, as it must, on the copy with one link of chain 3 cut::

   FAIL  scan_chains  16 chains of 1251 1250 1251 10 1250 ... flops {chain 3: 0 scan loads after 10 flops}

The first version of the floorplan check's chain trace passed through
inverters, and so also reached the output ports of the flops that drive
them, and it read the chain list as Tcl lists, which dropped the escapes of
bus names. It now follows buffers only and splits lines on white space.

The scan shift simulation passed on the netlist written from this placement,
and failed on a copy with one link of chain 7 bypassed.
