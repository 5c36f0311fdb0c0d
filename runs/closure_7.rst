.. -----------------------------------------------------------------------------
.. runs/closure_7.rst  seventh closure round, release run K
.. -----------------------------------------------------------------------------

Closure, seventh round
======================

Run ``J`` passed sign-off, but its stages had run one by one in a clone from
run ``D``'s tree. This round ran ``make signoff`` once from a clean checkout,
with the sign-off run in release form, as run ``K``. It also read the 25 ps
setup step from global route to extraction in run ``J``, and tried a new
drawing of the bump footprints on run ``J``'s final database. Every flow
stage ran with 8 threads.

1. Run K
--------

The clone was made from ``59b99ba`` with an empty ``build/`` folder, and
``make NUM_CORES=8 signoff`` stopped at the end of the tree stage (section
2). The clone was then moved to ``97cf357`` and
``make NUM_CORES=8 SIGNOFF_ARGS=--release signoff`` was run in it. Make kept
synthesis, floorplan and placement, whose inputs had not changed, and ran
every stage from the tree on. No file was copied into the clone by hand.
The stage times are given below. Other runs shared the machine during the
tree stage and global route.

=====================================  ===========  ===========
Stage                                  Time         Peak memory
=====================================  ===========  ===========
Tree stage with the port register      34 min       2.4 GB
step
Global route and its repairs           41 min       3.6 GB
Detailed routing                       4 h 22 min   37.6 GB
Final stage with the threshold ECO     12 min
=====================================  ===========  ===========

Each stage repeated run ``J``. The tree stage's port register step made run
``J``'s four moves, the global-route log is run ``J``'s line for line apart
from run times (-4.68 ps setup, +0.26 ps hold, no overflow), and detailed
routing went through run ``J``'s violation counts pass by pass (42,760,
8,142, 6,860, 319, 17, 1, 1, 0). The threshold ECO wrote run ``J``'s list of
swaps exactly (94 SLVT, 2 slew and 3 launch clock swaps, setup +5.69 ps and
hold +0.53 ps on its extraction). The sign-off run ended with::

   SIGNOFF PASS vfv: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

The own checks beside the sign-off run gave the results below, each the
same as on run ``J``.

=====================  ========  ==============================================
Check                  Result    Figure
=====================  ========  ==============================================
check-final            pass      16 chains, 36 bump pins, 63.9% of the L core
scan-sim               pass      shift through every chain
xprop-sim              pass      no control output unknown after reset
slvt-share             pass      9.37% of cells, at most 28%
clock-arrival          fail      latest ``clk`` register 444.6 ps at SS against
                                 300 ps, ``axil_clk`` +3.0 ps from ``clk``
clock-slew             fail      23 tree pins over 60 ps at SS (worst 132.3 ps
                                 at ``clkslew_buf16879/A``), 15 at TT, 16 at
                                 FF, in both modes, no register clock pin
=====================  ========  ==============================================

The IR map, the views and the integrator's check run after the sign-off run
in ``make signoff``. They were stopped unfinished when this record landed,
so run ``K`` has no views and no manifest, and ``make signoff`` did not reach
its closing line. Run ``J``'s IR map, views and integrator's check, made from
a database that run ``K`` repeats in every figure read, stand in the README
and the integration notes, named as run ``J``'s.

2. Port register step inside the tree stage
-------------------------------------------

The first clean ``make signoff``, at ``59b99ba``, stopped at the end of the
tree stage after 26 minutes::

   Error: cts.tcl, 90 can't read "port_terms": no such variable

The stock tree stage sources ``flow/post_cts.tcl`` from inside a procedure,
so the top-level variables of ``flow/cts_port_regs.tcl`` were locals of that
procedure, and ``upvar #0`` in its procedures found nothing. Run ``J`` had
sourced the step at the top level of a session of its own and never met this.
Commit ``97cf357`` passes the values to the procedures as arguments. The step
was then run inside a procedure on run ``D``'s tree-stage database and made
exactly run ``J``'s moves (4 of 5, ``s2_port[7]`` and ``s2_sram_count[2][0]``
to ``clknet_leaf_119_clk_regs``), and run ``K`` was started again at that
commit.

3. Setup step from global route to extraction
---------------------------------------------

In run ``J`` the global-route stage ended at a worst setup slack of -4.68 ps
at SS, and extraction of the routed layout read -29.51 ps before the
threshold swaps. The two figures belong to different paths. The
global-route worst, from ``u_verdict.job_head[1]`` to the enable of
``u_verdict.g_key_entry[10].u_gate.u_icg``, gains 9.4 ps on extraction and
passes. The extracted worst, from ``u_sip_scanner.b_offset[2]`` to
``u_sip_scanner.c_kind_hits[6]``, had 20.19 ps on global routes, just
outside the 20 ps margin of the second setup round, and loses 49.70 ps.
Run ``E``'s sign-off worst ended at the same register. Over the 2,890 endpoints
that are among the 3,000 worst of clk at both stages of run J, the median
change is only -1.65 ps. The endpoints that lose 35 ps or more are
``c_kind_hits`` and ``c_port`` registers of the scanner, with one egress
skid bit.

These lines come from run ``J``'s stage logs and from its two databases, timed
with the SS libraries and the func constraints.

.. code-block:: text

   5_1_grt.log      worst slack max -4.68
   5_1_grt.log      tns max -21.37
   6_0_eco_vt.log   worst slack max -29.51
   6_0_eco_vt.log   tns max -36.94

   global route     1   8.87  126.87   60.83 1142.80 ^ _129689_/Y (NAND3x1_ASAP7_75t_L)
                                 20.19   slack (MET)
   extraction       1  11.26  156.70   72.44 1170.96 ^ _129689_/Y (NAND3x1_ASAP7_75t_L)
                                -29.51   slack (VIOLATED)

The following table gives the worst paths of both stages of run J. Clock
arrivals are taken at the register clock pins, the capture arrival one
period back, and the data delay runs from the launch clock pin to the
endpoint. All values are in ps.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Stage
     - Launch clock
     - Capture clock
     - Data delay
     - Slack
   * - ``u_sip_scanner.c_kind_hits[6]``
     - Global route
     - 408.38
     - 316.47
     - 739.04
     - 20.19
   * -
     - Extraction
     - 393.45
     - 302.66
     - 785.31
     - -29.51
   * - ``u_media_table.row_pending[0][13]``
     - Global route
     - 414.19
     - 354.51
     - 789.86
     - 16.49
   * -
     - Extraction
     - 394.59
     - 339.60
     - 812.36
     - -2.67
   * - ``u_verdict.g_key_entry[10].u_gate.u_icg``
     - Global route
     - 414.19
     - 287.18
     - 713.66
     - -4.68
   * -
     - Extraction
     - 394.59
     - 275.43
     - 711.78
     - 4.73

The clock accounts for almost none of the loss on the extracted worst
path. The tree reads 12 to 20 ps faster on extraction than on global
routes, at launch and capture alike, so the skew moves 1.1 ps in the
path's favour while the reconvergence credit falls 1.24 ps, a net loss of
0.12 ps. The data path carries the rest. Cell delay rises 36.4 ps. Of this,
33.7 ps is at drivers whose net load rose, nearly all of it at five weak
cells (BUFx2, INVx1, OR3x1, OA211x2 and NAND3x1) that gained 0.9 to 2.6 fF
each, and 2.7 ps is at the other cells, mostly from slower inputs. The wire delay of the data nets rises 9.9 ps. The
setup time of the capture register rises 3.3 ps, because the slew at its D
pin goes from 127 to 158 ps. Measured against the 24.8 ps step in worst
slack, the path started 24.9 ps above the old worst and then lost 33.7 ps
to load on weak drivers, 9.9 ps to wire RC, 6.0 ps to slew and 0.1 ps to
the clock.

The nets did not grow in detailed routing. On six nets of the path the
routed length in run ``J`` is within 1 to 10% of the global-route guides,
mostly on the same layers, while five of them extract with 12 to 41% more wire
capacitance than the global-route estimate. ``u_sip_scanner.b_kind_hits[6]``
(about 47 um, mostly M6) reads 8.34 fF on global routes and 10.74 fF
extracted. The estimate uses the platform's capacitance per micron for each
layer, and on these nets extraction finds well above it, which the weak
drivers turn into slew. The 20 ps margin of the second setup round does
not cover such a path. No fix was tried.

Several points were not checked. Only SS and the func mode were timed, so
hold, the FF corner and the shift mode are open. Extraction was not run
again. The threshold ECO's own SPEF of run J, written from
``6_1_fill.odb``, was read on ``5_route.odb`` and gave the flow's -29.51 ps
and -36.94 ps exactly. Net resistance was not reported, and the wire delay
in the path report stands for it. The capacitance per micron was compared
on six nets only, so it is not known whether the excess holds across the
block or only in the scanner's region. Guide lengths are taken from the
guide boxes less one gcell and are approximate.

4. Bump footprints
------------------

Item a of the integrator's check has failed at 9 of 13 bumps since run
``D``. Each bump's pin was the set of the grid's M9 straps of its net inside
the 20 um footprint, and the other rail's straps, 3.2 um away, passed between
them, so that a pad over the footprint would join the rails. Commit
``7d85e30`` changes ``flow/bumps.tcl``, which runs after the grid. Every M9
strap of either rail is cut back 1.2 um clear of the footprint, and V8 cuts
inside that box are removed. A cut piece with no V8 cut left is dropped. The
footprint then gets five strips of the bump's net, 2 um wide on a 3.2 um
pitch and centred on the bump, each joined by V8 cuts to the M8 straps of
its net that cross it. The bump's pins are these strips. Sign-off's supply
points in ``signoff/vfv.toml`` follow them (175 for VDD, 150 for VSS).

The drawing was tried on run ``J``'s final database, not in a flow run. The
step was run on run ``J``'s ``6_1_fill.odb`` after its bump pins were
removed, then the stock final report and GDS merge, the abstract and the
integrator's check on views that took the new abstract, bump map, netlists
and GDS with run ``J``'s timing views. The final report's grid check gave::

   [INFO PSM-0040] All shapes on net VDD are connected.

The sign-off checks that read the supply were run on that database
(``signoff run --only grid,ir,power,drc,lvs,routing``, own ``--out``), with
this verdict::

   SIGNOFF PARTIAL vfv (not signed off): 6 passed

The results against run ``J`` are given below.

=================================  ======================  ======================
Check                              Run ``J``               Run ``J`` with the new
                                                           footprints
=================================  ======================  ======================
Integrator's item a                fails at 9 of 13        passes at 13 of 13
Integrator's items b, c and d      pass                    pass (SS only for b)
Sign-off grid, LVS, routing        pass                    pass
Sign-off DRC                       pass                    pass, no M9 or V8
                                                           marker
Sign-off IR at the workload        VDD 1.23%, VSS 1.68%    VDD 1.58%, VSS 2.11%
IR map at 1.25 times the peak      VDD 1.18%, VSS 1.66%    VDD 1.66%, VSS 2.13%
(estimate)
=================================  ======================  ======================

The drop rises because the straps through each footprint are cut, so the
bump's current reaches the grid through the M8 straps under it. The worst
point stays at rate bank 3 in the north arm. In the IR map the M9 and M8
share of the VSS drop is 10.64 mV of its 13 mV budget.

Sign-off's DRC runs on a sample of 84 of the die's 416 windows. The windows
of the first run covered M9 at 12 of the 13 footprints, in part, and a
second run of the check alone with ``--seed 7`` covered 11. The footprint
of ``VDD_4_0`` at (225, 25) um lay in neither sample. No M9 or V8 rule was among the markers, whose 15 rules are
those that stock blocks break too. Each bad input of the integrator's check and of the views was run again on
the views with the new footprints (``make integrator-check-case
views-bump-case`` for variant ``bumps``), and each failed with its fault
named, for example::

   integrator: FAIL (a) bump VSS_1_0 at (110.0, 50.0) in the top is off its bump array
   integrator: FAIL (b) port irq misses its budget by 326.0 ps (SS, setup)
   views-bump-case: a bump given the other rail stops the views, as it must

The drawing is not in run ``K``, which
was started at ``97cf357`` before it, and reaches a signed-off database
only with the next ``make signoff``.

