.. -----------------------------------------------------------------------------
.. runs/signoff_pass_1.rst  first pass to GDS and the whole sign-off run
.. -----------------------------------------------------------------------------

======================================
Run A, first pass to GDS and sign-off
======================================

Run ``A`` is the first run of every stage, from synthesis to GDS and the whole
sign-off run, from a clean clone with an empty build folder and an empty HOME,
at 8 threads. It started at commit ``44f370e``. Commits that touched only
later stages were pulled into the clone before those stages began, so each
stage ran from the files of the commit listed below, and no stage's inputs
changed after it ran.

=========================  ============  ===========================================
Stages                     Commit        Time
=========================  ============  ===========================================
Synthesis to placement     ``44f370e``   2 + 1.5 + 16.5 min
Clock tree                 ``a77c35c``   16.1 min
Global route               ``4e35f30``   11.6 min (pin access 7 min)
Detailed route, fill, GDS  ``4e35f30``   119 min, then 6 min
Sign-off and own checks    ``51f2a11``   22.4 min for the sign-off run
=========================  ============  ===========================================

The first global route (with the flow's repair) was stopped after 20
minutes, when its hold repair gained about one endpoint a second out of
7,348, and started again without repair (``SKIP_INCREMENTAL_REPAIR``). The
same change also left the slew misses of routing unrepaired.

1. Layout
=========

Placement gave the same result as trial ``scan1`` (setup -0.1 ps over both
corners). The tree stage logged::

   [INFO FLW-0911] axil_clk_root: 6 buffers, 155.7 ps added of 154.7
   [INFO FLW-0908] axil_clk mean 12.7 ps before clk at SS, 154.7 before the chain
   [INFO RSZ-0046] Found 13847 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 5324 hold buffers.

Setup repair in the tree stage ended at -14.7 ps. Most hold misses were on
scan links, between flops of different clock gates whose leaves arrive up to
60 ps apart at FF. Repair left the worst at -59.4 ps. Its log points to the
reason: a scan input whose driver also starts a setup miss gets no buffer.

Global routing had no overflow (table in ``runs/route_trial.rst``). The
detailed router's violations were 32,899, 5,185 and 4,074 after the first
three passes, and 0 after the eighth. Its peak memory was 36.9 GB. No
antenna violation was found. The routed layout is shown in
``runs/routed.png`` (M2 to M7).

The flow's final report, with its own extraction, read setup -205.5 ps and
TNS -15.0 ns.

2. Sign-off
===========

The run's checks are listed below. Its verdict was SIGNOFF FAIL, because ten
checks that passed still had rows in ``signoff/pending``. Those rows were
removed, and the five checks that missed are listed there with their
figures. The figures went to ``runs/signoff.csv`` (``--record``). The sign-off
command run again on the same database at commit ``68410f9`` (without
``--record``) gave::

   SIGNOFF OPEN vfv (not signed off): 23 passed; open: ir, drc, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with the record check passed (every figure within 2% of the file). There the
antenna check was not applicable, because the kit has no antenna rules.

============  ======  ===============================================================
Check         Result  Figure or note
============  ======  ===============================================================
design        pass    14 of 14
bench         pass    16 of 16; throughput 100%, RTP 9 cycles, SIP 14 cycles
coverage      pass
mutants       pass    five survivors, all in the media table's count and window logic
gatesim       pass    24 of 24, synthesized and final netlist
size          pass    79,421 cells synthesized
equiv         pass    with ``scan_en`` = 0
rtl           pass    with ``scan_en`` = 0
structure     pass    4 constant outputs and 4 unread inputs, listed with reasons
crossings     pass    clk and axil_clk related
placement     pass
macros        pass
grid          pass
routing       pass
antenna       pass    the kit has no antenna rules
power         pass    93.7 mW at the workload, SRAM figures estimates
lvs           pass    metal traced to the cells' pins; ASAP7 has no LVS deck
corners       pass    one set of RC rules for SS and FF
parasitics    pass
sdc           pass
constrained   pass
exceptions    pass    2
goals         pass    3 of 3
slack         open    setup -205.5 ps (func, SS); hold -66.6 / -78.9 / -87.3 ps at SS / TT / FF
clocks        open    clock pin slew 80.3 ps at TT (limit 60) at 45 register clock pins
electrical    open    129 pins over 320 ps slew at SS; 6 scan inputs without a port buffer
ir            open    VDD 3.34%, VSS 4.14% (limit 2.4%)
drc           open    M9.W.5 at 11 bump pads
============  ======  ===============================================================

The worst slack of each mode and corner, from the sign-off command's timing
with its own extraction, is given below in ps. Setup misses only at SS. Hold
misses at every corner, on the same scan link, and the shift mode repeats
the functional figures because the tree is the same.

=====  ======  =========  ========  =====================================================
Mode   Corner  Setup      Hold      Hold endpoints missed (of 38,820)
=====  ======  =========  ========  =====================================================
func   SS      -205.5     -66.6     425
func   TT      +27.2      -78.9     1,560
func   FF      +147.6     -87.3     3,169
shift  SS      +4,720     -66.6     425
shift  TT      +4,787     -78.9     1,560
shift  FF      +4,818     -87.3     3,169
=====  ======  =========  ========  =====================================================

The worst setup path runs inside the dialog table::

   u_dialog_table.pending_index[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   0.4507
   u_dialog_table.entry[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)            1.3636 arrival
                                                                      1.1580 required
                                                                     -0.2055 slack (VIOLATED)

The worst hold path is a scan link, the same in both modes::

   hold/func/FF: -0.087258 ns, u_egress.g_entry[0].entry[178]$_DFF_P_/QN to
   u_media_table.s2_sram_count[2][11]$_DFF_P_/SI; 3169 of 38820 endpoints miss

The IR drop is worst at the SRAM clock buffers along the north edge
(VDD 23.4 mV at (84.2, 158.5), VSS 29 mV at (150.4, 158.8)), above the last
row of bumps at y = 115 um. The own map at 1.25 times the peak
(``runs/ir_vss.png``, ``runs/ir_vdd.png``, from ``make ir-map``) shows VSS over
its limit across the rate banks in the northeast of the arm, where the
nearest VSS bump is VSS_1_2 at (75, 115)::

   rail   drop mV  limit mV  drop % instances verdict  worst instance (x, y um)
   VDD      34.53     21.00    4.93    209073    FAIL  FILLER_582_1529 (84.2400, 158.4900)
   VSS      37.04     21.00    5.29    209073    FAIL  u_dialog_table.u_way3.u_macro_clkbuf (150.4440, 158.7600)

The M9 bump pads are 20 um squares, and the deck allows M9 at most 2 um
wide.

3. Own checks
=============

The project's checks ran on the final database and netlist in the same
``make signoff``. Their results are given below.

==================  ======  ====================================================
Check               Result  Figure
==================  ======  ====================================================
check-final         fail    script error on routed wires, then pass (see below)
scan-sim            pass    16 chains, 1,250 or 1,251 flops and 189, all intact
xprop-sim           pass    no control output unknown after reset
slvt-share          pass    8.77% of logic cells (limit 28%)
clock-arrival       fail    clk latest 420.1 ps, mean 341.1 ps at SS (300);
                            axil_clk -12.2 ps at SS, -31.5 ps at FF (30)
ir-map              fail    VDD 4.93%, VSS 5.29% at 1.25 times the peak (3%)
views               pass    21 files in ``build/views``, listed in its manifest
==================  ======  ====================================================

``make signoff`` ended with::

   make signoff: failed: check-final clock-arrival signoff ir-map

The sign-off entry fails on the stale pending rows of section 2, and
clock-arrival and ir-map on the misses above. The floorplan check stopped on
the first routed database::

   Error: check_floorplan.tcl, 106 invalid command name "_30f0f3ecc8550000_p_std__optionalT_odb__Rect_t"

This OpenROAD returns a wire's bounding box as an optional, and has no
``odb::getWireShapes``. The check now walks wires with ``dbWirePathItr``
(commit ``bd9453a``), and on the final database of run A every item passes:
65.3% of the L core, no metal in the notch, no signal above M7, all chains
intact.

4. Found before the run
=======================

Logic checks run ahead on the tree stage's netlist, which routing does not
change, found two faults of the bench, both fixed before the run:
``m_axis_tvalid`` was checked from the first edge that samples ``rst_n`` low,
where the interface allows it until the second, and the copies of the
interface signals that drive the design started unknown until the first
falling edge, so a gate simulation from random values could leave
``s_axis_tready`` unreset.

5. Next
=======

The open checks call for work on the routed database and on the floorplan.
Each is listed below.

* Repair on the routed database (``make eco``, written but not yet run):
  ``repair_design`` for the slew misses, port buffers on the scan inputs, and
  hold repair allowed past drivers with setup misses. A trial of its first
  half on run A's routed database (no routing of the repair) found 7,367
  hold endpoints (-87.3 ps, TNS -35.4 ns) with extracted parasitics, and
  repaired all of them to +10 ps for 3.5% more area, but setup fell from
  -205.5 ps to -258.8 ps (TNS -23.6 ns). Setup must be repaired first, and
  hold then without passing setup-critical drivers.
* Setup: the dialog table's decision path reaches 1.36 ns against 1.16 ns.
  Repair at global route, stopped in this run, was the stage that should have
  closed it, and the path needs placement that keeps the table's logic
  together.
* Scan order after the tree, so that links stay within a clock gate's leaves.
* Bumps: pads drawn as M9 strips within the 2 um rule, and a grid that feeds
  the north edge (IR), before the next floorplan.
* Clock insertion: the clock pin nearer the tree's root, and the clock gates
  on a trunk of their own.
