.. -----------------------------------------------------------------------------
.. doc/integration.rst      VFV slice integration notes
.. -----------------------------------------------------------------------------

===========================
VFV slice integration notes
===========================

1. Block
========

The VFV slice sits between the parser and the queue manager of one 200GbE
port, and the chip has eight of them. It marks every packet admit, drop or
rate-limited in ``m_axis_tuser`` and passes the packet on unchanged, so the
queue manager acts on the verdict. The slice is a flat ASAP7 block with a
target of about 50,000 instances and 12 fakeram macros, on an L-shaped outline
whose northeast corner belongs to the port's MAC. Its ports and behaviour are
given in VFV slice interface and behaviour, and its design in the VFV slice
specification.

2. Hand-off views
=================

2.1 Views
---------

The views are written by ``make views`` into ``build/views/`` from the final
database of a flow variant (``VFV_VARIANT``, default ``base``), that is from
its ``6_final.odb``, ``6_final.gds`` and ``6_final.v``. They are listed below.

==================  ==========================  ==============================================
View                File                        Source
==================  ==========================  ==============================================
Layout              ``vfv.gds``                 Copy of the final GDS
Netlist             ``vfv.v``                   Copy of the final netlist, without the
                                                physical-only cells
Abstract            ``vfv.lef``                 ``write_abstract_lef`` on the final database,
                                                obstructions cut back to the L
Timing models       ``vfv_ss.lib``,             ``write_timing_model``, one OpenROAD session
                    ``vfv_ff.lib``              a corner
Parasitics          ``vfv_ss.spef``,            OpenRCX with the platform's extraction rules,
                    ``vfv_ff.spef``             in the session of the corner
Constraints         ``vfv_func.sdc``,           The block's own constraints, one file a mode
                    ``vfv_shift.sdc``
Resolved SDC        ``vfv_func_ss.sdc``,        ``write_sdc`` of each mode at each corner on
                    ``vfv_func_ff.sdc``,        the final tree, port delays as numbers
                    ``vfv_shift_ss.sdc``,
                    ``vfv_shift_ff.sdc``
Bump map            ``vfv.bumps``               The bump map of the outline settings
Static IR map       ``ir/``                     Copy of the IR check's output
                                                (``build/checks/ir/``)
Manifest            ``MANIFEST.txt``            Each file with its size, the source database
                                                and the commit
==================  ==========================  ==============================================

The views were first written from the final database of run ``A`` of the
run records, at commit ``68410f9``, as 21 files in about 7 minutes. That
database is not signed off, and its open items are listed in the README.

The target empties ``build/views/`` first, writes every view it can, and then
fails if any view is missing or empty, naming each. The manifest is written
only when every view is present. It gives the commit the views were built
from and states whether the work tree had local changes. ``make views-case``
runs the target on a variant that has no final database and expects it to
fail.

2.2 Corners
-----------

The timing views are written at the two corners below, each in an OpenROAD
session that loads that corner alone. With both corners loaded, OpenROAD gives
the fast view the slow clock-to-output delay, which would hide hold violations
at the chip level.

======  ========================  ==============================================
Corner  Conditions                Libraries
======  ========================  ==============================================
SS      0.63 V, 100 C             ASAP7 WC NLDM, LVT and SLVT
FF      0.77 V, 0 C               ASAP7 BC NLDM, LVT and SLVT
======  ========================  ==============================================

Both corners also read the fakeram views, which are typical only, and the RVT
buffer library of the corner for the port drivers of the constraints.

2.3 Timing models
-----------------

Each Liberty view holds one cell, ``vfv``, with setup and hold arcs from the
inputs and clock-to-output arcs to the outputs, against ``clk`` and
``axil_clk``. It is extracted from the routed block with its extracted
parasitics, in the functional mode (``scan_en`` held at 0), so the clock tree
insertion delays are inside the arcs. The notes below apply.

* The models are written without ``set_driving_cell``, because
  ``write_timing_model`` counts the clock port's driving cell into every arc.
  The chip's own clock driver is timed at the chip level.
* The arcs include the block's 5% OCV derate and the 10% derate of the
  fakeram, so the chip should not derate the ``vfv`` cell again.
* The scan ports have no arcs in the functional mode. Shift timing at the
  chip level needs the netlist, the parasitics and ``vfv_shift.sdc``.
* ``VDD`` and ``VSS`` appear as input pins without arcs.
* The arcs that pass through a fakeram are estimates.

2.4 Parasitics
--------------

The parasitics are extracted by OpenRCX from the routed database with the
platform's rules, which hold a single process corner. Both SPEF files
therefore carry the same resistance and capacitance, and the corners differ
only in their cells.

2.5 Constraints
---------------

``vfv_func.sdc`` and ``vfv_shift.sdc`` are the files that the flow and
sign-off read. They give each port budget against the clock arrival at a
register near the mean arrival, which a script of the sign-off tool finds on
the built tree, so they cannot be read without that script.

The four resolved files need no script. Each gives every port delay of its
mode as a number at its corner: the budget of section 7, plus the clock
arrival at the reference register for an input or minus it for an output, late
for ``-max`` and early for ``-min``. These are the values that sign-off
applies, so block-level timing with such a file matches sign-off at the
ports. The files also hold the clocks, case analysis, driving cells, loads and
derates. The arrivals are those of the database that the views were written
from, so the files must be written again after any change to the clock tree.

2.6 Abstract
------------

The abstract is 256 x 160 um, the bounding box of the L. It holds the signal
pins on the three edges of section 6.1 and the ``VDD`` and ``VSS`` pads on M9
at the bumps of the bump map. ``write_abstract_lef -bloat_occupied_layers``
obstructs the whole bounding box on every layer that the block uses. The
obstructions are then cut back to the two rectangles of the L, so that the
chip can place the MAC in the notch and route to it there.

The block contains no rows, cells, pins or metal in the notch, from
x = 166.4 um and y = 88 um to the corner of the bounding box, and the
floorplan check holds this on the final database. The kit's
technology LEF defines no overlap layer, so the abstract cannot state the L as
its outline, and the chip's placement check must allow the MAC to overlap the
block's bounding box there.

2.7 Layout and netlist
----------------------

The netlist is the flow's final netlist, in which the taps, fillers and decaps
are left out because they have no function. The GDS holds them. In the GDS the
fakeram macros are references to cells whose layout the kit does not provide.

2.8 Bump map and IR map
-----------------------

The bump map lists each used bump with its net, centre and pad corners in um
from the die origin. It is written from the same outline settings as the
supply pads of the layout.

The IR map is copied as the IR check wrote it, and the target fails when the
check's folder is empty, so the check must be run on the same database first.
The drop figures rest on the power estimate and on the typical-only fakeram
views, so they are estimates.

2.9 Views before routing
------------------------

``VFV_VIEWS_STEM`` selects another stage of the variant, and
``VFV_VIEWS_PARASITICS=placement`` takes the parasitics from placement
estimates in place of extraction. Views made so from a database that is not
routed are for trial only, and the target still fails there for want of the
GDS and the final netlist.

3. Clocks
=========

The block takes the two clocks below. Both trees are inside the block.

============  ===========  ====================================================
Port          Period       Requirement on the chip
============  ===========  ====================================================
``clk``       888.8 ps     Core clock from the chip clock unit
``axil_clk``  1777.6 ps    ``clk`` divided by two outside the block, with its
                           rising edges aligned to those of ``clk``
============  ===========  ====================================================

The two clocks are synchronous. Every path between them is timed over one core
period, and the block has no synchronizer, so ``axil_clk`` must not be taken
from an unrelated source. The ``clk`` insertion delay is under 300 ps, and the
``axil_clk`` tree is matched to it within 30 ps, which leaves the skew between
the two clock pins to the chip. That skew counts against the paths between the
clocks. The insertion delays are in the Liberty models.

In scan shift both clock ports carry the same 100 MHz shift clock in phase, so
the chip's divider must be bypassed in that mode.

4. Resets
=========

Both resets are synchronous to their own clock and active low. Their minimum
lengths are given below.

================  ==========  ========================  ============================
Reset             Clock       Minimum length            Input delay (func)
================  ==========  ========================  ============================
``rst_n``         clk         4 core cycles             445 ps
``axil_rst_n``    axil_clk    2 ``axil_clk`` cycles     890 ps
================  ==========  ========================  ============================

``rst_n`` holds ``s_axis_tready`` and ``m_axis_tvalid`` low and stops the
AXI4-Lite port. A packet being sent on ``m_axis`` is cut without ``tlast``. The
queue manager must drop a packet whose next first beat arrives before its
``tlast``, because the beats after the cut belong to the next packet.

After ``rst_n`` rises, the slice clears its tables in 256 cycles with
``s_axis_tready`` low. The parser must hold its stream during that time. The
parser is not reset with the slice, so the ingress then discards every beat up
to and including the first with ``tlast``, counts them in ``DISCARD_BEATS``
and shows ``STATUS.DISCARDING`` meanwhile. The next beat is taken as the first
beat of a packet.

``axil_rst_n`` alone leaves the streams, the tables and the counters running.
It returns every AXI4-Lite register to its reset value, including
``TOKEN_PERIOD``, ``BURST``, ``IDLE_LIMIT`` and ``HASH_SEED``, and ends any
transfer in progress without a response. The core uses the reset values of the
limits within 4 core cycles, so software must write the limits again. The core keeps its own copy of the
hash seed until the next clear, which loads ``HASH_SEED``, so the seed must
also be written again before any clear.

5. Scan
=======

The scan ports are listed below. They are declared in the RTL so that the port
list does not change when the chains are stitched.

===============  =========  =====  ==============================================
Port             Direction  Width  Function
===============  =========  =====  ==============================================
``scan_en``      in         1      Shift enable, 0 in functional operation
``scan_in``      in         16     Chain inputs, bits 0 to 14 on ``clk``, bit 15
                                   on ``axil_clk``
``scan_out``     out        16     Chain outputs, same clocks
===============  =========  =====  ==============================================

The block has two modes. In ``func`` the constraints hold ``scan_en`` at 0 and
in ``shift`` at 1, with both clocks at 100 MHz. Every clock gate is open while
``scan_en`` is 1. The chains are ordered by placement, and their lengths are
in the netlist.

6. Pins and supply
==================

6.1 Pin edges
-------------

The pins lie on three edges of the L, and none on the notch edges. Their edges
and layers are given below.

=======================================  ==========================  ======  =====
Ports                                    Edge                        Layers  Pins
=======================================  ==========================  ======  =====
``s_axis_*``                             West                        M4, M6  404
``m_axis_*``                             East, below the notch       M4, M6  411
``s_axil_*``, ``axil_clk``,              South, west of the media    M5, M7  109
``axil_rst_n``, ``irq``                  macros
``clk``, ``rst_n``, ``scan_*``           South, under the arm        M5, M7  35
=======================================  ==========================  ======  =====

Stream pins are in byte-lane order, the eight data bits of a lane followed by
its keep bit, in the same order on both edges. ``m_axis_tready`` is at the
middle of the east edge. The parser should abut the west edge and the queue
manager's registers should lie near the east edge, within the budgets of
section 7. Signals use M1 to M7 and the block reserves M8 and M9 for supply.

6.2 Bumps and power
-------------------

Supply enters only from the package's 50 um bump array. The block is placed so
that bump centres lie at (25 + 50i, 15 + 50j) um from its origin, VDD where
i + j is even. It uses the bumps whose centres are at least 10 um inside the L,
seven VDD and six VSS at the outline in use (256 x 160 um, notch from
(166.4, 88) um), as 20 um square M9 pads. The arm below the notch uses VSS at
(175, 15) and (225, 65) um and VDD at (175, 65) and (225, 15) um. No bump over the
MAC is used. The bump map gives the positions for the final outline.

The power figures are given below. All are estimates, and the SRAM figures rest
on typical-only views.

=================================  ==========
Item                               Value
=================================  ==========
SRAM, 12 macros accessed each      31.2 mW
cycle
Logic and clock                    60 mW
Peak                               91.2 mW
Grid sizing, 1.25 times the peak   114 mW
Supply current at 0.7 V            163 mA
Static IR drop limit at the peak   2.4% a rail
=================================  ==========

The drop limit is 3% a rail at 1.25 times the peak, which is 2.4% at the peak.
The chip's share of the IR drop adds to the block's.

7. Port timing budgets
======================

The budgets below are the external delays that the block is built to, measured
from the mean arrival of the clock at the block's registers. The neighbours
must meet them at the SS corner. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs carry 4 fF in the constraints.

=============================  ==========  ===========  ============  ==========
Ports                          Clock       Input        Output        In shift
=============================  ==========  ===========  ============  ==========
``s_axis_*``                   clk         355 ps       355 ps        As in func
``m_axis_*``                   clk         445 ps       445 ps        As in func
``rst_n``                      clk         445 ps                     As in func
``s_axil_*``, ``irq``          axil_clk    890 ps       890 ps        As in func
``axil_rst_n``                 axil_clk    890 ps                     As in func
``scan_en``, chains 0 to 14    clk         444 ps       444 ps        5 ns
Chain 15                       axil_clk    888 ps       888 ps        5 ns
=============================  ==========  ===========  ============  ==========

The minimum input and output delay is 0 for every port. The ingress budget is
short because the parser abuts the west edge. The egress budget is longer
because the queue manager is farther away. ``m_axis_tready`` enables the egress
output register through one gate level, and its 445 ps includes the queue
manager's own ready logic.
