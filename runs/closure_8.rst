.. -----------------------------------------------------------------------------
.. runs/closure_8.rst  eighth closure round, release run L
.. -----------------------------------------------------------------------------

Closure, eighth round
=====================

Run ``K`` (release 1.0, ``97cf357``) passed sign-off, but its IR map, views
and integrator's check were stopped unfinished, and it predates the bump
footprints of ``7d85e30``. This round finished those three steps on run
``K``'s database, and ran ``make signoff`` once more from a clean checkout,
as run ``L``, so that the views carry the new footprints.

1. The views of run K
---------------------

After the last landing, the three steps that ``make signoff`` runs after the
sign-off run were run in run ``K``'s clone, at ``97cf357``, on its final
database (``make ir-map views integrator-check``). Nothing else was made
again. The IR map passed at 1.25 times the peak (estimate, the
specification's SRAM figures):

.. code-block:: text

   VDD       8.29     21.00    1.18    199422    PASS  delaybuf_31_clk (88.6680, 130.4100)
   VSS      11.60     21.00    1.66    199422    PASS  u_dialog_table.u_way3.u_macro_clkbuf (119.2320, 153.9000)
   Static IR drop at 1.25 x peak: PASS

The views step wrote 24 files with their manifest, naming run ``K`` and its
sign-off verdict (SIGNOFF PASS). The integrator's check failed, as it had on
run ``J``'s views, only on item a, at 9 of 13 bumps, in each of the three
corner tops:

.. code-block:: text

   integrator: FAIL (a) bump VSS_0_1 (VSS) lands on M9 of 'VDD' in the abstract
   integrator: FAIL (a) bump VDD_2_0 (VDD) lands on M9 of 'VSS' in the abstract
   integrator: FAIL, 9 faults in the top_ss views
   integrator: PASS, netlist views

Items b, c and d passed: 948 ports timed against their budgets at each
corner (worst setup slack 22.2 ps at SS, worst hold slack 28.3 ps at FF),
4,798 object queries in each of the six SDC files, and the GDS's 199,422
instances of 151 cells against the netlist's 91,535 instances. Release 1.0
therefore has views, but not views that an integrator accepts.

2. Thread count of detailed routing
-----------------------------------

Run ``K`` took 7 hours from synthesis to the end of the sign-off run, 4 h
22 min of it in detailed routing, which used 7.6 of its 8 threads
throughout. The stages before it used 1 to 2.8 threads on average. A clean
``make signoff`` at 8 threads therefore does not fit in the time between
two landings. Commit ``1440ddb`` gives detailed routing its own thread
count, ``ROUTE_CORES`` (default ``NUM_CORES``), and keeps ``NUM_CORES`` for
every stage before it, so that those stages repeat a run made at that
count.

Run ``L`` showed that on this design the detailed router's result does not
depend on its thread count. At 14 threads it went through run ``K``'s
violation counts pass by pass (42,760, 8,142, 6,860, 319, 17, 1, 1, 0) in 2 h 2 min instead of 4 h 22 min, at
12.8 threads on average and a peak of 40.2 GB against run ``K``'s 37.6 GB.
The machine has 48 GB, so nothing else heavy may run beside it.

3. Run L
--------

The clone was made from ``1440ddb`` with an empty ``build/`` folder, and
``make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release signoff`` was run
in it once. The IR map, views and integrator's check of run ``K`` (section
1) ran beside its synthesis and placement, and the CI check of the same
commit beside the first 15 minutes of its tree stage. The stage times are
given below.

=====================================  ===========  ===========  ===========
Stage                                  Run ``K``    Run ``L``    Peak memory
                                                                 (run ``L``)
=====================================  ===========  ===========  ===========
Synthesis to detailed placement        23 min       23 min       1.8 GB
Tree stage with the port register      34 min       33 min       2.4 GB
step
Global route and its repairs           41 min       33 min       3.7 GB
Detailed routing                       4 h 22 min   2 h 2 min    40.2 GB
Final stage with the threshold ECO     12 min       9 min        3.8 GB
Sign-off run with the own checks       31 min       20 min
beside it
IR map, views, integrator's check      (stopped)    9 min
Whole ``make signoff``                 (stopped)    4 h 11 min
=====================================  ===========  ===========  ===========

Run ``K``'s tree stage and global route shared the machine with other runs.
Placement, the tree stage (the same four port register moves) and global
route repeat run ``K``: their metrics files are equal apart from run times,
and the global-route log differs only in three lines that count the shapes
of M8, V8 and M9 (V8 493,884 in run ``K``, 438,804 in run ``L``), which the
new footprints change. The detailed router made the same count of
violations in every pass. The bump drawing ran in the grid stage and wrote
five strips a bump (65 bump pins in the floorplan check, 36 in run ``K``).

Extraction of the routed layout reads 148 more wire pieces than in run
``K`` (987,833 against 987,685) on the same 91,484 nets, since the supply
shapes near some signal wires changed, and timing moves by less than 0.5 ps.
The threshold ECO read -29.44 ps (run ``K`` -29.51 ps) and swapped the same
94 cells, 2 slew drivers and 3 launch clock buffers, in another order. The
netlist is run ``K``'s byte for byte (the same SHA-256 of ``vfv.v``). The
sign-off run ended with::

   SIGNOFF PASS vfv: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

Lock was not applicable because the clone had no locked limits beside it;
``signoff lock`` in the repository gives ``LOCK PASS``. The figures that
moved against run ``K`` are given below.

==========================================  ===================  ===================
Figure (sign-off unless named)              Run ``K``            Run ``L``
==========================================  ===================  ===================
Setup, worst of both modes (SS)             +8.9 ps              +8.9 ps
Hold, worst of both modes (FF)              +0.5 ps              +0.6 ps
IR drop at the workload, VDD                1.23%                1.58%
IR drop at the workload, VSS                1.68%                2.11%
IR map at 1.25 times the peak, VDD          1.18%                1.66%
(estimate)
IR map at 1.25 times the peak, VSS          1.66%                2.13%
(estimate)
M9 and M8 share of the map's drop           4.58 mV, 7.35 mV     7.89 mV, 10.64 mV
(VDD, VSS)
Integrator's item a                         fails at 9 of 13     passes at 13 of 13
==========================================  ===================  ===================

The rise in drop is the trial's (Closure, seventh round, section 4): the
straps through each footprint are cut, so each bump's current reaches the
grid through the M8 straps under it. All of it lies in the M9 and M8 share,
which stays under its 13 mV, and the worst points are run ``K``'s
(``delaybuf_31_clk`` for VDD, ``u_dialog_table.u_way3.u_macro_clkbuf`` in
the map and rate bank 3 in sign-off for VSS). DRC ran on 84 of the die's
416 windows, and no marker was outside the 15 rules that stock blocks break
too.

The own checks gave the results below, each equal to run ``K``'s to 0.2 ps.

=====================  ========  ==============================================
Check                  Result    Figure
=====================  ========  ==============================================
check-final            pass      16 chains, 65 bump pins, 63.9% of the L core
scan-sim               pass      shift through every chain
xprop-sim              pass      no control output unknown after reset
slvt-share             pass      9.37% of cells, at most 28%
clock-arrival          fail      latest ``clk`` register 444.6 ps at SS against
                                 300 ps, ``axil_clk`` within 3.0 ps of ``clk``
clock-slew             fail      23 tree pins over 60 ps at SS (worst 132.3 ps
                                 at ``clkslew_buf16879/A``), 15 at TT, 16 at
                                 FF, in both modes, no register clock pin
ir-map                 pass      VDD 1.66%, VSS 2.13% at 1.25 times the peak
                                 (estimate), at most 3%
views                  pass      24 files with manifest
integrator-check       pass      items a to d at SS, TT and FF
=====================  ========  ==============================================

``make signoff`` ended with ``make signoff: failed: clock-arrival
clock-slew``, the two misses that stay in ``signoff/pending``.

4. Views and the integrator's check of run L
--------------------------------------------

The manifest names the run ``make signoff at 1440ddb``, the commit as clean,
and the sign-off verdict SIGNOFF PASS, with the SHA-256 of the final database
(``6aaf6bdf...``). Its file list, by size, follows.

.. code-block:: text

   vfv.gds                       147597996
   vfv.v                          12194835
   vfv_lvs.v                      22020138
   vfv.lef                          175424
   vfv.bumps                          1271
   vfv_ss.lib                       790970   vfv_ss.spef   182685336
   vfv_tt.lib                       789611   vfv_tt.spef   182685336
   vfv_ff.lib                       789132   vfv_ff.spef   182685336
   vfv_func_ss.sdc                  289229   vfv_shift_ss.sdc  289279
   vfv_func_tt.sdc                  289653   vfv_shift_tt.sdc  289688
   vfv_func_ff.sdc                  289653   vfv_shift_ff.sdc  289688
   ir/VDD.voltage.csv, ir/VSS.voltage.csv, ir/ir_tiles.csv, ir/ir_vdd.png,
   ir/ir_vss.png, ir/summary.txt, ir/vfv.bumps

The integrator's check passed on every item:

.. code-block:: text

   integrator: (a) vfv placed R0 at (25.000, 25.000) um, bump phase (25.000, 25.000) VDD, pitch 50 um
   integrator: (a) 13 bumps checked at the top level
   integrator: (b) ss max   worst port slack     21.7 ps at m_axis_tready
   integrator: (b) ff min   worst port slack     28.3 ps at s_axil_wvalid
   integrator: (c) vfv_func_ss.sdc: 4798 object queries
   integrator: (d) GDS 199422 instances of 151 cells, vfv.v 91535 instances
   integrator: PASS, top_ss views
   integrator: PASS, top_tt views
   integrator: PASS, top_ff views
   integrator: PASS, netlist views
   integrator-check: PASS

Then ``make integrator-check-case views-bump-case`` ran in the same clone on
these views. Each bad input failed with its fault named:

=======================================  ====  ==============================================
Bad input                                Item  Fault reported
=======================================  ====  ==============================================
LEF pin ``irq`` renamed ``irq_alarm``    a     LEF pin ``irq_alarm`` is not in ``vfv_ss.lib``
Bump ``VSS_1_0`` moved 10 um east        a     bump ``VSS_1_0`` at (110.0, 50.0) in the top
                                               is off its bump array
``irq`` clock-to-output 1 ns longer at   b     port ``irq`` misses its budget by 326.0 ps
SS                                             (SS, setup)
SDC naming port ``m_axis_tspare``        c     ``get_ports m_axis_tspare`` of
                                               ``vfv_func_ss.sdc`` matches nothing in
                                               ``vfv.v``
One ``BUFx16f_ASAP7_75t_SL`` left out    d     2,475 instances in the GDS, 2,476 in
of the GDS                                     ``vfv_lvs.v``
``VSS_0_1`` given VDD in the bump map    --    the abstract stops: the bump has 5 pad strips
(views-bump-case)                              of VSS in its footprint
=======================================  ====  ==============================================

The target ended with exit status 0, since each case must fail.

5. Layout picture
-----------------

``runs/routed.png`` was made again from run ``L``'s final database. With
five pins a bump, ``scripts/layout_picture.py`` drew 65 overlapping circles,
so it now joins the strips of one net within 15 um of each other into one
bump and draws one circle over them (13 bumps, 65 pins named in its
caption).

6. What was not done
--------------------

* The two own-check misses, clock insertion and clock-tree slew, were not
  worked on in this round; they stay in ``signoff/pending`` after the five
  tree attempts named there.
* Hold at FF stays within 0.6 ps of its limit, and the setup step from
  global route to extraction (Closure, seventh round, section 3) was not
  worked on.
* DRC reads a sample of 84 of the die's 416 windows. Three more samples
  were run on run ``L``'s final database after the release run
  (``signoff run --only drc --seed 7``, ``3`` and ``11``, each with its own
  ``--out``), and each passed with no marker outside the 15 rules that stock
  blocks break too. The whole die was not checked, and which bump
  footprints the four samples hold was not established exactly, since the
  window boxes are not written out.
* The determinism of detailed routing across thread counts was seen on this
  design at 8 and 14 threads only.
