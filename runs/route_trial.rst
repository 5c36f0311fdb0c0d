.. -----------------------------------------------------------------------------
.. runs/route_trial.rst  first routing trial, no scan
.. -----------------------------------------------------------------------------

=====================
Routing trial rt0
=====================

Variant ``rt0`` routed the clock tree database of ``base`` (no scan, the
round-2 tree) with the platform's routing settings, to learn how long
routing takes and where it struggles before the scan netlist reached that
stage. It ran at 8 threads.

Global route
============

Global routing passed with no overflow, but the platform's even derating
(a quarter of every layer) left the lower layers full and the upper ones
almost empty::

   M2              716745        368876           51.47%             0 /  0 /  0
   M3              943998        334665           35.45%             0 /  0 /  0
   M4              728202        214327           29.43%             0 /  0 /  0
   M5              774004         95607           12.35%             0 /  0 /  0
   M6              515176        132204           25.66%             0 /  0 /  0
   M7              549315          2716            0.49%             0 /  0 /  0

The stage took 21 minutes, of which pin access took 6 and repair 11.
Repair at global route ended at -86.3 ps setup (``m_axis_tready`` to the
egress output gate enable, the path that the third tree round later fixed)
with hold met. The antenna check found no violation. ASAP7 has no antenna
diode cell, so none could have been repaired.

Detailed route
==============

The detailed router's passes are listed below. The run was stopped in its
third pass, so that the scan run could have the memory.

======  ==========  ============  ==========
Pass    Violations  Time (min)    Peak (GB)
======  ==========  ============  ==========
0       30,276      27            30.3
1       5,294       36            33.3
2       (stopped)   12 for half   30.5
======  ==========  ============  ==========

After the first pass, two thirds of the violations were on M2::

   Viol/Layer          M1     M2     V2     M3     V3     M4 ...
   EOL                  0   2058      0    333      0    219
   Metal Spacing     1650    803      0   1550      0    463
   Short                0   2951     73    633     35    431
   eolKeepOut           0  10836      0   1160      0    933

Fix
===

``flow/pre_global_route.tcl`` now sets layer adjustments of 0.5 on M2, 0.4 on
M3 and 0.2 on M4 to M7, so that long wires go higher. The same settings on
the scan run (``A`` of the run table) gave the use below, still with no
overflow::

   M2              427521        243793           57.02%             0 /  0 /  0
   M3              723102        343303           47.48%             0 /  0 /  0
   M4              735556        333684           45.36%             0 /  0 /  0
   M5              782241        161471           20.64%             0 /  0 /  0
   M6              579942        183444           31.63%             0 /  0 /  0
   M7              627324         19137            3.05%             0 /  0 /  0

Demand on M2 fell from 368,876 to 243,793 tracks, with about 15% more wire
in all from the scan chains and the hold buffers. Detailed routing memory
(over 30 GB at 8 threads) allows only one detailed route at a time on this
machine.
