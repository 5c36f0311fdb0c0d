.. -----------------------------------------------------------------------------
.. runs/closure_3.rst  third closure round, repairs before the detailed route
.. -----------------------------------------------------------------------------

Closure, third round
====================

Run ``D`` (``runs/closure_2.rst``) routed with no violation but missed setup
by 20.1 ps and hold by 25.4 ps at sign-off, and its routed ECO could not
route. This round made the ECO's router keep every untouched wire, found that
it still cannot run on this machine, and moved the repairs in front of the
one detailed route instead. Run ``E`` is that flow, on run ``D``'s databases
up to global routing. Every run used 8 threads for each tool.

1. Routed ECO with the kept wires
---------------------------------

The router keeps the wires of a net that still has them, and in its first
three passes it routes only the nets without wires. Its track assignment,
though, lays out every net that has guides, and the routed database keeps
the guides of all 89,759 nets, so the first ECO laid out all 805,000 wires
again over the kept ones. ``flow/eco.tcl`` now removes the guides of every
net that keeps its wires (commit ``3f7e913``). The second ECO on run ``D``'s
database then ran as follows.

.. table:: Routed ECO on run D's database, second attempt

   ===========================  ==========================================
   Step                         Result
   ===========================  ==========================================
   Extraction                   setup -20.14 ps, hold -25.38 ps (as sign-off)
   Setup repair, 5 ps margin    +5.4 ps
   Scan hold cells              722 BUFx2 on 117 SI pins
   Hold repair, 10 ps margin    +10.0 ps, 464 buffers
   Nets to route                1,437, with 13,675 guides
   Track assignment             4 s
   First pass, memory           27.2 GB at 10%, 38.9 GB at 20%
   ===========================  ==========================================

A full route's first pass on the same design held 15.0 GB at 10% and 22.9 GB
at 20%, and 37.7 GB at its peak. The ECO's first pass grew twice as fast and
was stopped at 43.5 GB of the machine's 47 GB, 12 minutes in. A routed ECO
therefore cannot run here, and ``make signoff`` judges the routed database as
the flow finishes it. ``make eco`` stays as a target of its own.

2. Clock steps at global route
------------------------------

The ECO's clock steps (``flow/eco_clock.tcl`` and the new
``flow/eco_tree.tcl``: tree buffers moved toward their loads, and port
registers moved to a nearer net of their clock gate) were tried on run
``D``'s global-route database (variant ``t``). None of them was kept.

* A net that the steps estimate alone takes the tree's M5 wire model, which
  read leaf nets at about 40% of their global-route slew. A 1.4 um move of
  ``clkbuf_4_5_0_clk_regs`` read as 80.8 to 34.2 ps, and a 3.0 um move of
  ``clkslew_buf16878`` as 106.4 to 41.6 ps. The slew moves are left out.
* The port register step found no clock net within 30 um of
  ``u_egress.m_axis_tvalid`` (479.8 ps against a mean of 400.3 ps at SS on
  these estimates) whose registers arrive near the mean. In its first form
  it also moved three AXI-Lite clock gates about 85 ps later. It now acts on
  flops only, and is left out at global route.
* With the SRAM clock step ahead of it, the slew repair stopped on
  inconsistent parasitics (EST-0104), whether the incremental session was
  closed after the clock step or not.

3. Repairs at global route (run E)
----------------------------------

``flow/post_global_route.tcl`` keeps run ``D``'s slew repair and first setup
round and then sources ``flow/grt_repair.tcl``: a second setup round with a
10 ps margin for the step to extraction, and two rounds of hold repair with
the 10 ps margin, each in its own incremental session. Two earlier forms
failed. With every repair in one session, the first setup round (10 ps
margin, from -82.5 ps) ended at -9.6 ps and hold repair stopped on a wrapped
gcell edge usage (GRT-0228) after the scan hold script. With the scan hold
script in a session of its own, the estimate after it stopped on EST-0104.
The scan links keep the delay cells of the tree stage, and hold repair takes
what is left there.

Run ``E``'s global-route database was made from run ``D``'s, which is the
output of the unchanged first part, by the steps of ``flow/grt_repair.tcl``
in two runs of their own (the second setup round and the first hold round at
commit ``e6bff35``, the second hold round at ``3c768bc``), each loading the
database and estimating it again. A ``make`` from a clean checkout runs the
same steps in one stage, on the global router's own routes rather than those
read back from the database's guides, so its figures may differ slightly. It
was not run.

.. table:: Run E at global route, against run D

   ===============================  ==================  ==================
   Figure                           Run ``D``           Run ``E``
   ===============================  ==================  ==================
   Setup, SS                        -13.35 ps           -5.72 ps
   Setup TNS                        -183.4 ps           -56.3 ps
   Hold                             -23.74 ps           -4.35 ps
   Hold TNS                         (not reported)      -6.1 ps
   Hold buffers added here          0                   569 and 29
   ===============================  ==================  ==================

The second setup round reached -0.3 ps on its own estimates and -5.7 ps once
its nets were routed again. The first hold round reached +10.0 ps on its own
estimates and -5.8 ps after routing, and the second took that to -4.35 ps.
The two hold misses left are the write data pin 9 of media ways 1 and 2
(``wd_in[9]``, -4.35 and -1.77 ps), whose net feeds both. The worst setup
endpoints are clock gate enables of the verdict unit
(``u_verdict.g_key_entry[7].u_gate.u_icg/ENA``), which the repair could not
take further.

Detailed routing started from this database at commit ``3c768bc`` with 8
threads.

4. Bump pads on the Pad layer
-----------------------------

The integrator's check fails at 9 of 13 bumps because each 20 um bump
footprint covers M9 straps of both rails. Pads on the kit's Pad layer were
tried on run ``D``'s final database (variant ``pads``): one 20 um pad a bump,
with 40 nm V9 cuts at a 114 nm pitch to the M9 straps of its own rail only
(44 arrays, 118,402 cuts), drawn in the final stage. Item a then passed at
all 13 bumps, and sign-off's DRC, grid and LVS checks passed, but its routing
check failed on the top supply layer::

   top_supply_layer: 2 nets above M9: VDD on Pad at 25.000 25.000 um,
   VSS on Pad at 25.000 75.000 um

M9 is the specification's top supply layer, so the pads were not taken. The
mend that keeps it is to leave the other rail's M9 straps out under each
bump footprint when the grid is drawn, which needs a new floorplan and a
full run.

5. Run E after detailed routing
-------------------------------

Detailed routing ended with no violation after eight passes (45,500, 9,018,
7,585, 403, 28, 3, 3 and 0) in 3 h 17 min, 36.2 GB at its peak. The final
stage ran at the same commit. Sign-off's ``slack`` and ``clocks`` checks
then ran alone on the final database (``--only slack,clocks``, 12 minutes),
beside ``make signoff``'s own run, which was stopped with the session.

.. table:: Sign-off's slack and clocks, run D against run E

   ===============================  ===========================  ===========================
   Item                             Run ``D``                    Run ``E``
   ===============================  ===========================  ===========================
   Setup, func, SS                  -20.1 ps, 19 endpoints,      -20.8 ps, 14 endpoints,
                                    TNS -0.19 ns                 TNS -0.09 ns
   Hold, FF                         -25.4 ps, 108 endpoints      +0.8 ps
   Hold, TT                         -12.9 ps, 9 endpoints        +13.7 ps
   Hold, SS                         -0.3 ps, 1 endpoint          +24.2 ps
   Port register skew, SS           77.3 ps                      77.1 ps
   Clock pin slew, TT               58.2 ps                      57.6 ps
   ===============================  ===========================  ===========================

Hold is met in both modes at every corner. Setup misses on the same path as
run ``D``::

   fail setup/func/SS: -0.020765 ns (at least 0), u_sip_scanner.tail[35]$_DFF_P_/QN
        to u_sip_scanner.c_kind_hits[6]$_DFF_P_/D; 14 of 39141 endpoints miss,
        by 0.08968 ns in all

The own checks that ``make signoff`` runs beside the sign-off run gave, on
run ``E``'s final database: check-final, scan-sim (16 chains, 1,508 shift
cycles), xprop-sim and slvt-share (9.29%) pass; clock-arrival fails (latest
``clk`` register 431.1 ps, mean 354.0 ps at SS); clock-slew fails (37 tree
pins over 60 ps at SS, worst 97.4 ps at ``clkbuf_leaf_116_clk_regs/A``, and
25 at TT; run ``D`` 30 and 24). The FF corner of clock-slew, the whole
sign-off run, ir-map, the views and the integrator's check were stopped with
the session.

The launching flop's clock comes through the stage-a gate and a slew split
buffer and arrives at 373.8 ps, while the capturing flop's comes through the
stage-b gate and arrives at 302.1 ps after the edge, so the path loses 72 ps
to skew. The launching SDFHx1 drives 11 loads at 192 ps of slew, and 14
cells follow. Global routing read the design's worst setup as -5.7 ps, so
this path was not in the repair's view. The mend belongs in the tree stage
(the two gates' groups balanced, or a useful skew on this stage) and in a
stronger launching flop or a buffered fan-out, with a full run after it.
