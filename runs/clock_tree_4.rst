Clock trees with a slew limit
=============================

Run ``A`` missed clock pin slew (80.3 ps at TT against 60 ps at 45 register
pins), insertion (latest ``clk`` register 420.1 ps at SS against 300 ps, mean
341.1 ps) and the ``axil_clk`` match at FF (31.5 ps early against 30 ps).

Diagnosis on run A's tree database
----------------------------------

At SS with placement estimates, 811 tree pins were over 60 ps, worst
185.7 ps, most of them buffer inputs. The branch net feeding four SRAM clock
buffers and a leaf buffer spanned 99 x 54 um, because those buffers stood at
the SRAM pins. The 20 egress entry gates each clocked about 405 registers over
135 x 138 um, and the SIP entry gates sat 23 um from their registers' centre.
Of the 156 gates, 112 had two buffer levels under them, 31 three and 13 four.
The tree builder grouped up to four gates within 84 um a leaf buffer (about
47 ps) and put five delay buffers (about 88 ps) in front of the ungated tree to
balance it. The ``axil_clk`` chain was of LVT BUFx4, which does not track the
SLVT tree across corners.

Fixes
-----

* ``set_max_transition -clock_path 60`` in both modes' SDC, read by the tree
  stage.
* Before the tree, a gate whose registers spread over more than 60 um, or
  number more than 200, is copied once a register group, each copy at its
  group's centre (256 copies). The egress output and skid gates stay whole,
  because copying them left the ``m_axis_tready`` enable 207 ps short.
* At most 8 gates within 30 um a leaf buffer (16 within 40 um crashed the tree
  builder).
* SRAM clock buffers stand beside their leaf buffer.
* ``flow/cts_slew.tcl``: a clock net over 50 ps at SS is cut in two with a
  BUFx16f on each half, a net with one load gets a buffer half-way, and a
  net from a port a buffer at the port.
* The ``axil_clk`` chain uses the tree's BUFx12f SLVT and is logged at FF too.

Attempts
--------

All three ran the tree stage from run ``A``'s placed database. Figures are the
stage's own, with placement estimates, at SS unless marked.

.. table:: Tree attempts

   =======  ===========  =========  ============  ===========  ======  ======  ============
   Attempt  clk max /    Port regs  Slew SS / TT  axil_clk     Setup   Hold    Hold buffers
            mean (ps)    (ps)       (pins over)   SS / FF      (ps)    (ps)
   =======  ===========  =========  ============  ===========  ======  ======  ============
   A        420.1/341.1             -/80.3 (45)   12.2/31.5
   1        357.5/325.4  23.1       103.0/98.6    16.7/35.4    -13.0   -44.6   8,976
   2        416.4/351.2  36.3       53.2/49.8     2.4/1.9      -34.6   -55.6   12,891
   3 kept   386.4/351.4  22.0       53.2/49.8     2.6/2.1      -23.6   -39.2   12,353
   =======  ===========  =========  ============  ===========  ======  ======  ============

(Row ``A`` gives the sign-off and own-check figures of the routed run.)
Attempt 2 buffered only the far half of an over-slew net, which made some
branches a stage longer and the latest register 38 ps later; attempt 3
buffers both halves. The slew repair still added about 26 ps to the mean over
attempt 1. Insertion stays over the 300 ps target, which needs a structural
change (a clock port nearer the tree's root, or fewer levels in the top tree).
Hold after the stage starts at -88 ps at the SRAM data inputs and ends at scan
links between leaves, which the re-stitch of ``runs/scan_reorder.rst`` takes
up.

The own check ``make clock-slew`` (``scripts/clock_slew.tcl``) reads the
slew at every clock-tree pin at SS, TT and FF in both modes. On run ``A``'s
final database with sign-off's extraction it failed at every corner: 861 pins
over 60 ps at SS (worst 254.3 ps at ``clkbuf_leaf_123_clk_regs/A``), 494 at
TT, 437 at FF. At TT the 45 register pins over and their worst, 80.3 ps at
``u_media_table.count_data[560]``, match sign-off's. Its bad input (one leaf
buffer of 28 pins made a BUFx2) fails with 890 pins over.
