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
queue manager acts on the verdict. The slice is a flat ASAP7 block with 12
fakeram macros on an L-shaped outline whose northeast corner belongs to the
port's MAC. Its ports and behaviour are given in VFV slice interface and
behaviour, and its design in the VFV slice specification.

The views are those of release 1.2 (run S), written by one ``make signoff``
from a clean checkout of commit ``c8eed7c``, and the README names it as the
hand-off. Every figure below is taken from release 1.2 unless another run is
named. Where a figure was not read on release 1.2, the text says so.

Release 1.2 gives SIGNOFF PASS for ``vfv`` in both modes, with 28 sign-off
checks passed. One of the project's own checks fails on it. The clock-arrival
check passes: the latest ``clk`` register is at 286.6 ps at SS, under the
300 ps of the specification. The clock-slew check finds 3 clock-tree pins
over 60 ps at SS (worst 65.4 ps at ``clkbuf_leaf_233_clk_tree/A``), 1 at TT
and 2 at FF, none of them a register clock pin. These pins break the SDC's
60 ps limit on clock paths, and the README lists them under the names of
the sign-off items they fall under. The flow's clock slew ECO mends them,
but no release carries it yet. The integrator's check of section 10 passes
on the views. The README lists the open items.

2. Placement in the chip
========================

2.1 Outline and orientation
---------------------------

The block is placed in orientation R0 only. The pin edges, the notch and the
bump phase of the views all assume it, and a mirrored or rotated slice would
need its own views. The outline is given below.

=============================  ===========================================
Item                           Release 1.2
=============================  ===========================================
Bounding box                   256 x 160 um
Notch (MAC)                    (166.4, 88) to (256, 160) um
Area of the L                  34,509 um2
Orientation                    R0
=============================  ===========================================

2.2 Notch and MAC keep-out
--------------------------

The block contains no rows, cells, pins or metal in the notch, and the
floorplan check holds this on the final database. The abstract obstructs M1
to M7 over the two rectangles of the L only, so the chip can place the MAC in
the notch and route to it there. The kit's technology LEF defines no overlap
layer, so the abstract cannot state the L as its outline, and the chip's
placement check must allow the MAC to overlap the block's bounding box in the
notch. The block uses no bump over the MAC.

2.3 Bump phase
--------------

Supply enters only from the package's 50 um bump array, in a VDD and VSS
checkerboard. The block is placed so that bump centres lie at (25 + 50 i,
25 + 50 j) um from its origin, VDD where i + j is even. It uses the bumps whose
centres are at least 10 um inside the L: seven VDD and six VSS at the outline in
use. The arm below the notch uses VDD at (225, 25) and (175, 75) um and VSS at
(175, 25) and (225, 75) um, and no bump over the MAC is used. The phase was
chosen from the IR map: rows at y = 25, 75 and 125 um put the last row 35 um
from the north edge, where the worst drop lay, instead of 45 um, and keep four
bumps in the arm. A row at 135 um would have left the arm two.

In the views of release 1.2 each bump's 20 um footprint is drawn as five M9
strips of the bump's own net, 2 um wide on a 3.2 um pitch and centred on the
bump, each joined by V8 cuts to the M8 straps of its net. The grid's M9
straps of both rails stop 1.2 um outside the footprint, so that only the
bump's net lies under the pad. The five strips are the bump's pins in the layout and
the abstract, one port a bump. The bump map of the views gives each
footprint for the final outline and is the reference.

The views of release 1.0 drew each bump as the M9 straps of its net inside
the footprint, with the other rail's straps passing between them, so that a
pad over the footprint would join the rails. Those views are not fit for a
chip on that account.

=========================  =============================  ======================
Item                       Value                          Source
=========================  =============================  ======================
Pitch                      50 um                          flow settings
Phase                      (25, 25) um, VDD               flow settings
Bumps used                 7 VDD, 6 VSS                   flow settings
Pins                       five 2 um M9 strips of the     flow settings
                           bump's net in a 20 um
                           footprint
=========================  =============================  ======================

Release 1.2 is built at this phase. The integrator's check of section 10
places the block in a top level whose VDD bumps lie at (50 I, 50 J) um with
I + J even, so the block origin goes to (25, 25) um there.

3. Pins
=======

The signal pins lie on three edges of the L, and none on the notch edges.
Signals use M1 to M7, and M8 and M9 carry supply only. The table below gives
the edges and layers that the flow places.

=======================================  ==========================  ======  =====
Ports                                    Edge                        Layers  Pins
=======================================  ==========================  ======  =====
``s_axis_*``                             West                        M4, M6  404
``m_axis_*``                             East, below the notch       M4, M6  411
``s_axil_*``, ``axil_clk``,              South, west of the media    M5, M7  109
``axil_rst_n``, ``irq``                  macros
``clk``                                  South, x = 144.4 um         M7      1
``rst_n``, ``scan_*``                    South, under the arm        M5, M7  34
=======================================  ==========================  ======  =====

The ``clk`` pin sits in the channel between media ways 2 and 3, the point of
the south edge nearest to the root of its tree. Release 1.1 had it on M5 at
x = 167.1 um, as the first pin of the group under the arm. The integrator's
check reports both clock pins and fails when one is not on M7 at the south
edge, and it passed on release 1.2's views.

Stream pins are in byte-lane order, the eight data bits of a lane followed by
its keep bit, in the same order on both edges. ``m_axis_tready`` is at the
middle of the east edge. The parser should abut the west edge and the queue
manager's registers should lie near the east edge, within the budgets of
section 6.

``VDD`` and ``VSS`` are pins of the abstract on M9 at the bump pads, and on
the M8 and M9 straps of the grid, which the chip may connect to but must not
cut.

4. Clocks
=========

The block takes the two clocks below, and both trees are inside the block.

============  ===========  ====================================================
Port          Period       Requirement on the chip's clock unit
============  ===========  ====================================================
``clk``       888.8 ps     Core clock, 1.125 GHz
``axil_clk``  1777.6 ps    ``clk`` divided by two, rising edges aligned with
                           those of ``clk`` at the block's pins
============  ===========  ====================================================

The two clocks are synchronous. Every path between them is timed over one core
period, and the block has no synchronizer, so ``axil_clk`` must never be taken
from an unrelated source. The constraints assume a 50% duty cycle on both and
rising edges that reach the two clock pins together. Any skew between the pins
that the chip delivers counts against the paths between the clocks, so the
clock unit must keep it small and the chip must time it. In scan shift both
clock ports carry the same 100 MHz shift clock in phase, so the divider must
be bypassed in that mode.

Each timing model gives the range of insertion delays at its corner as
``min_clock_tree_path`` and ``max_clock_tree_path``. Release 1.2's ranges and
mean arrivals at each corner were not listed from its views, so the models
are the reference for them. The project's clock-arrival check read release
1.2's latest ``clk`` register at 286.6 ps at SS, under the 300 ps of the
specification, and the ``axil_clk`` mean within 6.1 ps of the ``clk`` mean at
SS and 2.1 ps at FF, inside the 30 ps to which the trees are matched.

5. Resets
=========

Both resets are synchronous to their own clock and active low. Their minimum
lengths are given below, with the reasons in the specification.

================  ==========  ========================  ============================
Reset             Clock       Minimum length            Input budget (func)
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
limits within 4 core cycles, so software must write the limits again. The core
keeps its own copy of the hash seed until the next clear, which loads
``HASH_SEED``, so the seed must also be written again before any clear.

6. Port timing budgets
======================

The budgets below are the external delays that the block is built to, measured
from the mean arrival of the clock at the block's registers. The neighbours
must meet them at the SS corner. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
outputs carry 4 fF.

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

The chip's share of each budget includes the OCV on the block's clock
insertion, which its own register does not share. With the 5% derate late at
the launch and early at the capture, that term is 10% of the insertion, and
the budgets allow 30 ps for it at SS, so the block holds its latest ``clk``
register under 300 ps (VFV slice specification, section 5.3).

The hand-off SDC gives each budget as a number at its corner, the budget plus
the clock arrival at a reference register near the mean (early for ``-min``,
late for ``-max``). Release 1.2's reference arrivals were not listed from its
views. In an SDC view an input's ``-min`` delay is the early arrival, since
the minimum delay is 0, and its ``-max`` delay is its budget plus the late
arrival.

7. Scan
=======

The block has 16 mux-D scan chains, stitched in placement order after global
placement and re-ordered after the clock tree so that a link stays under one
clock leaf where the leaves allow. The scan ports are listed below.

===============  =========  =====  ==============================================
Port             Direction  Width  Function
===============  =========  =====  ==============================================
``scan_en``      in         1      Shift enable, 0 in functional operation
``scan_in``      in         16     Chain inputs, bits 0 to 14 on ``clk``, bit 15
                                   on ``axil_clk``
``scan_out``     out        16     Chain outputs, same clocks
===============  =========  =====  ==============================================

Release 1.2's chain lengths were not listed from its views. The chain list
of run T, which rebuilt release 1.2's flow and repeats run S up to the routed
database, gives chains 0 to 14 of 1,295 or 1,296 flops each and chain 15 of
189, which with a 100 MHz shift clock gives 13.0 us a load. Release 1.2's
shift simulation passed through every chain.
Every clock gate is open while ``scan_en`` is 1. The chip's test controller
must:

* drive ``scan_en`` low in functional operation, because the functional
  constraints hold it at 0,
* drive ``clk`` and ``axil_clk`` from one 100 MHz shift clock in phase, with
  the divider bypassed,
* connect each ``scan_in`` and ``scan_out`` bit to a channel of its
  compressor or to a chip pin,
* meet the shift budgets of section 6, 5 ns on each scan port.

8. Power
========

The grid is sized for the planned estimate below, 1.25 times the peak.

=================================  ==========
Item                               Plan
=================================  ==========
SRAM, 12 macros accessed each      31.2 mW
cycle (estimate)
Logic and clock (estimate)         60 mW
Peak                               91.2 mW
Grid sizing, 1.25 times the peak   114 mW
Supply current at 0.7 V            163 mA
=================================  ==========

The grid takes the supply from the M9 bump pads through M8 and M9 straps down
to the rails. The static IR map of release 1.2, at 1.25 times the peak of the
testbench's sustained workload, gave the results below. The SRAM power rests
on the specification's estimates and the typical-only fakeram views, so every
figure that includes it is an estimate. The power figures of that map (logic
and clock, SRAM and the solved current) were not listed from release 1.2's
views.

=================================  ====================================
Item                               Release 1.2
=================================  ====================================
VDD drop                           12.27 mV, 1.75% (estimate)
VSS drop                           15.66 mV, 2.24% (estimate)
Limit                              3% a rail, 21 mV
=================================  ====================================

M9 and M8 take 9.07 mV of the VDD drop and 13.48 mV of the VSS drop. The
VSS share is over the 13 mV of the split of the drop (VFV slice
specification, section 8.4), an open item of the README, while the VSS total stays under 21 mV. The bump
footprints of section 2.3 cut the M9 straps through each footprint, so each
bump's current reaches the grid through the M8 straps under it. Sign-off's
IR check of release 1.2 gave 1.67% (VDD) and 2.26% (VSS) at the workload
(76.4 mW at TT) against 2.4%. The chip's share of the IR drop adds to the
block's, so the chip must budget its own drop beside the 3% of the block.

9. Hand-off views
=================

9.1 Views
---------

``make views`` writes the views into ``build/views/`` from the final database
of a flow variant (``VFV_VARIANT``, default ``base``). The run that signed the
database off is named by ``VFV_VIEWS_RUN_NAME``, and ``VFV_VIEWS_REPORT``
points to its sign-off report (default ``build/signoff/vfv/report.json``). The
views are listed below.

==================  ==========================  ==============================================
View                File                        Contents
==================  ==========================  ==============================================
Layout              ``vfv.gds``                 Final GDS, merged with the standard cells
Netlist             ``vfv.v``                   Final netlist with scan, without the taps,
                                                fillers and decaps
LVS netlist         ``vfv_lvs.v``               Same, with the physical-only cells and the
                                                supply pins
Abstract            ``vfv.lef``                 L outline, signal pins by edge, obstructions
                                                on M1 to M7, ``VDD`` and ``VSS`` on M8 and M9
Timing models       ``vfv_ss.lib``,             One cell ``vfv`` at SS, TT and FF, both
                    ``vfv_tt.lib``,             clocks and every port
                    ``vfv_ff.lib``
Parasitics          ``vfv_ss.spef``,            OpenRCX extraction of the final database
                    ``vfv_tt.spef``,
                    ``vfv_ff.spef``
Constraints         ``vfv_func_<corner>.sdc``,  Each mode as signed off, port budgets as
                    ``vfv_shift_<corner>.sdc``  numbers at the corner
Bump map            ``vfv.bumps``               Each bump with net, centre and pad, and the
                                                phase
IR map              ``ir/``                     Pictures and data of the static IR map, with
                                                the power figures
Manifest            ``MANIFEST.txt``            Each file with size and SHA-256, the
                                                database, the commit and the run
==================  ==========================  ==============================================

The target empties ``build/views/`` first, writes every view it can, and then
fails if any view is missing or empty, naming each. The manifest is written
only when every view is present, a run name is given, and the sign-off report
records for ``6_final.odb`` the SHA-256 of the database that the views came
from. ``make views-case`` runs the target on a variant that has
no final database and expects it to fail.

Release 1.2's views were written by its ``make signoff`` on its final
database. They are 24 files with the manifest, which names the run as
``make signoff`` at commit ``c8eed7c``, the commit as clean, the verdict as
SIGNOFF PASS, and the SHA-256 of the final database (``c0d661e8...``). The
IR map, the views and the integrator's check took 17 minutes together.

9.2 Timing models
-----------------

Each model is written by ``write_timing_model`` from the routed database with
its extracted parasitics, in the functional mode (``scan_en`` held at 0), in an
OpenROAD session that loads that corner alone. With several corners loaded,
OpenROAD gives the fast model the slow clock-to-output delay. The corners are
listed below.

======  ========================  ==============================================
Corner  Conditions                Libraries
======  ========================  ==============================================
SS      0.63 V, 100 C             ASAP7 SS NLDM, LVT and SLVT
TT      0.7 V, 25 C               ASAP7 TT NLDM, LVT and SLVT
FF      0.77 V, 0 C               ASAP7 FF NLDM, LVT and SLVT
======  ========================  ==============================================

The following conventions apply, and the library comment of each file repeats
the first, the third and the last.

* The arcs carry no OCV derate. OpenSTA's model writer leaves out the block's
  5% derate (0.95 early, 1.05 late) and the 10% of the fakeram, so the arcs
  are about 5% optimistic against the block's sign-off, and the chip must keep
  the margins of the port budgets rather than the model's slack.
* The models are written from an SDC without ``set_driving_cell``, because
  ``write_timing_model`` counts the clock port's driving cell into every arc.
* The clock insertion delays of section 4 are inside the arcs and are also
  given as ``min_clock_tree_path`` and ``max_clock_tree_path``. The chip must
  time the model with propagated clocks, so that every arc counts from the
  arrival at the block's clock pin. With ideal clocks OpenSTA moves each check
  by the tree of the capturing clock, which no port delay can undo for
  ``rst_n``, since both clocks capture from it.
* The scan ports are timed in the functional mode only. Shift timing at the
  chip level needs the netlist, the parasitics and the shift SDC.
* ``VDD`` and ``VSS`` appear as pins without arcs.
* Hold at the inputs of release 1.2's models was not compared with
  sign-off's. In run A's views the models' hold was less pessimistic than
  sign-off's, by 22 to 42 ps.
* The fakeram views are typical only, so the arcs through a macro are
  estimates, at SS and FF most of all.

9.3 Parasitics
--------------

The parasitics are extracted by OpenRCX with the platform's rules, which hold
a single process corner. The three SPEF files therefore carry the same
resistance and capacitance, and the corners differ only in their cells.

9.4 Constraints
---------------

The constraint views are written by ``write_sdc`` in the sessions of the
timing models, one for each mode and corner. They hold what sign-off reads
and nothing that the layout flow sets for itself (the flow leaves
``scan_en`` free, and the functional views hold it at 0). Each port delay is
its budget plus the reference arrival of section 6, as sign-off applies it,
so block-level timing with such a file matches sign-off at the ports. The
files also hold the clocks, case analysis, driving cells, loads and derates.
The arrivals are those of the database that the views were written from, so
the files must be written again after any change to the clock trees.

9.5 Layout and netlists
-----------------------

The GDS is the stock flow's final GDS, in which the standard cells are
merged. The kit has no layout for the fakeram macros, so the GDS holds them
as references to empty cells (``fakeram_256x64``, ``fakeram7_256x32``), and
the chip must merge their layout. Both netlists are written from the final
database. ``vfv.v`` leaves out the taps, fillers and decaps, which have no
function. ``vfv_lvs.v`` keeps them, with the supply pins of every cell, for
LVS. In release 1.2 the GDS and ``vfv_lvs.v`` hold 204,935 instances of 153
cells, and ``vfv.v`` holds 100,081.

9.6 Bump map and IR map
-----------------------

The bump map takes each bump centre from the flow's own bump map and each pad
from the supply pins of the database. The target fails when a bump is on no
pad or on a pad of the other net, when a pad carries no bump, or when the
bumps are off one checkerboard array. The IR map is copied as the IR check
wrote it, and the target fails when the check's folder is empty, so the check
must be run on the same database first.

9.7 Views before routing
------------------------

``VFV_VIEWS_STEM`` selects another stage of the variant, and
``VFV_VIEWS_PARASITICS=placement`` takes the parasitics from placement
estimates in place of extraction. Views made so from a database that is not
routed are for trial only, and the target still fails there for want of the
GDS and a sign-off report of that database.

10. Integrator's check
======================

10.1 Items
----------

``make integrator-check`` reads the views as the chip would, in OpenROAD and
OpenSTA, and fails on any of the items below. It checks that the views agree
with one another and with the budgets, and replaces no check of sign-off.

====  ===========================================================================
Item  Check
====  ===========================================================================
a     LEF, Liberty and a small top level. The LEF holds macro ``vfv`` alone and
      the Liberty cell ``vfv``. Every pin is in both with the same direction,
      and every layer is one of the technology. Signal pins are on M1 to M7 and
      on an outer edge of the L, supply pins on M8 and M9. The block is placed
      in a top level at the bump phase of the bump map, and every bump must
      then fall on the top's array, on a bump of its own net, and on the M9 of
      its net in the abstract.
b     Port timing of each Liberty model, one OpenSTA session a corner, against
      the port budgets of the sign-off configuration. The clocks are
      propagated, so every arc counts from the model's clock pin, and the
      delays are those of the SDC of the corner as written. Each port is read
      at the worst of its capturing clocks. No port may have a budget looser
      than the configuration's, and a port without arcs must be one that the
      configuration leaves unread, constant or inserted for scan.
c     Each SDC view read against ``vfv.v``. Every object query of each file
      must match in the netlist, and the functional files must hold
      ``scan_en`` at 0.
d     Cells of the GDS against the netlists. The GDS has the one top cell
      ``vfv``. Its instances of each cell must equal those of ``vfv_lvs.v``,
      and those of ``vfv.v`` must be the same in ``vfv_lvs.v``. A cell without
      layout must be a macro of the configuration.
====  ===========================================================================

10.2 Results on release 1.2
---------------------------

The check ran on release 1.2's views in its ``make signoff``, and every item
passed at SS, TT and FF. Item b timed 948 ports against their budgets at each
corner. Its worst port slacks are given below. The release's run record
keeps three of them, and the others were not listed.

=======  ==================================  ==================================
Corner   Worst setup (ps)                    Worst hold (ps)
=======  ==================================  ==================================
SS       +51.9 (``s_axis_tuser[111]``)       +49.1 (``scan_in[3]``)
TT       not listed                          not listed
FF       not listed                          +19.3 (``s_axis_tuser[107]``)
=======  ==================================  ==================================

Item c matched every object query of each SDC view (4,802 in
``vfv_func_ss.sdc``). Item d found the
instance counts of section 9.5 in the GDS and ``vfv.v``. Item a placed the
block at (25, 25) um and found all 13 bumps on the top's array, each on a
bump of its net and on its own M9 strips.

10.3 Bad inputs
---------------

``make integrator-check-case`` makes each bad input below from a copy of the
good views, with a script in ``tests/cases``, and expects the check to fail on
it with the fault named. These cases were not run on release 1.2's views; they
last ran on release 1.1's views, where each failed with its fault named.
``make views-bump-case`` gives one bump of the flow's map the other rail and
expects the views to stop on it.

======================================  ====  =================================================
Bad input                               Item  Fault reported
======================================  ====  =================================================
LEF pin ``irq`` renamed ``irq_alarm``   a     LEF pin ``irq_alarm`` is not in ``vfv_ss.lib``
Bump ``VSS_1_0`` moved 10 um east       a     Bump off the top's bump array
``irq`` clock-to-output 1 ns longer     b     ``irq`` misses its budget (SS, setup)
at SS
SDC naming port ``m_axis_tspare``       c     The query matches nothing in ``vfv.v``
One ``BUFx16f_ASAP7_75t_SL`` left out   d     One instance of the cell fewer in the GDS
of the GDS                                    than in ``vfv_lvs.v``
======================================  ====  =================================================

11. Not checked
===============

The following were not checked for the hand-off, release 1.2.

* Shift timing at the chip level. The models hold the functional mode only.
* The chip's own placement rules for the notch, which the abstract cannot
  state without an overlap layer.
* LVS of the GDS against ``vfv_lvs.v`` at the chip level, and the layout of
  the fakeram macros, which the kit does not provide.
* Slow and fast extraction corners. The platform's extraction rules hold one.
* The SRAM timing and power at SS and FF, which rest on typical-only views.
* Placement of the slice in any orientation but R0.
* DRC of the whole die. Sign-off's DRC read one sample of 84 of the die's
  416 windows on release 1.2, and no other sample was run on it.
* The bad inputs of section 10.3 on release 1.2's views.
