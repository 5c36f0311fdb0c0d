Closure, first round
====================

Run ``A`` was the first pass to GDS and the whole sign-off run. This round
fixed each class of its misses at its cause, judged each fix on run ``A``'s
databases or a stage of run ``C``, and started run ``C``, a ``make signoff``
from a clean clone with every change. Run ``C`` reached detailed routing; it
has not reached the routed ECO or sign-off, so no class below is signed off
yet.

Before and after by class
-------------------------

"Before" is run ``A``'s sign-off or own-check figure. "After" is the best
figure so far, with the run that made it and how it was timed.

.. table:: Misses of run A and their state

   =====================  ==========================  ==================================  ==========================
   Class                  Run A                       After                               Run, parasitics
   =====================  ==========================  ==================================  ==========================
   Setup (func, SS)       -205.5 ps, 305 endpoints    -56.5 ps, 130 endpoints after       ``C``, global route
                          (sign-off)                  repair at global route
   Setup, dialog X1       649 ps of logic             486 ps of logic                     synthesized, no wires
   Hold (FF)              -87.3 ps, 3,169 endpoints   +10 ps margin met after the tree;   ``C``, placement;
                          (sign-off)                  -35.3 ps at global route            global route
   SI hold at FF          4,426 pins below 0 ps       0 (593 BUFx2 on 477 pins)           ``ctd``, placement
   Slew over 320 ps       129 pins (sign-off)         119 found and repaired at global    ``C``, global route
                                                      route with a 20% margin
   Scan ports unbuffered  6                           0 (port buffers added at stitch)    ``C``, netlist
   Clock pin slew (TT)    80.3 ps at 45 pins          5 nets over 55 ps at SS, the four   ``ctc``, placement
                                                      SRAM clock pins worst (95.6 ps)   
   clk insertion (SS)     latest 420.1, mean 341.1    latest 416.0, mean 357.5            ``ctd``, placement
   Port-register spread   pass                        58.5 ps (``ctc``: 48.2 ps)          ``ctd``, placement
   axil_clk match         -31.5 ps at FF              +7.0 ps at SS, +4.3 ps at FF        ``ctd``, placement
   IR, sign-off           VDD 3.34%, VSS 4.14%        VDD 1.28%, VSS 1.73%                test database
   IR, own map 1.25x      VDD 4.93%, VSS 5.29%        VDD 1.35%, VSS 1.74% (estimate)     test database
   DRC M9.W.5             11 pads                     0 (KLayout, M8 and M9 rules)        test database
   Mutants                26 of 30, 5 survivors       30 of 30, control 19 of 20          sign-off bench run
   Count cases S1, M1     no check                    tables compared with the model      extra bench
   =====================  ==========================  ==================================  ==========================

Setup
-----

Placement estimates were 180 ps optimistic on run ``A``'s worst path
because its long nets were routed twice their pin distance across the north
macro row (``runs/correlation.rst``). The X1 logic of the dialog table was cut
by moving its compares into R+1 (``runs/setup_dialog.rst``), and setup is now
repaired after global route. In run ``C`` the dialog paths are gone from the
worst list. The 130 endpoints left at global route all start at
``u_verdict.job_head[*]`` (258 of the 300 worst paths) and end at the media
ways' address and write-data pins, ``u_media_table.row_drain`` and the
verdict key gates' enables. The worst path has 35 cells, and its launch clock
arrives at 454.3 ps against 349.2 ps at the SRAM: 105 ps of the miss is clock
skew between a late register and the early SRAM clock.

Hold and scan
-------------

The chains are stitched again after the tree (``runs/scan_reorder.rst``):
in run ``C`` the links across leaf nets fell from 14,926 to 1,887, and the SI
hold repair put 884 BUFx2 cells on 692 pins. The tree stage then met hold
with its 10 ps margin, with 7,840 hold buffers in all (run ``A``: 6,227 and
-59.4 ps).

Clock trees
-----------

``runs/clock_tree_4.rst`` gives the tree changes. In run ``C`` the clock
slew repair diverged: it halved 51, 60, 103 and 182 nets in four passes,
added 711 buffers, and chained up to four of them above and below a leaf
(``u_egress.m_axis_tvalid`` at 507.5 ps, seven balancing buffers of 126 ps at
the root of the ungated tree). Cutting each net once into two to four groups
(``ctc``) added 96 buffers and took the latest register to 456.1 ps and the
port-register spread from 134.2 to 48.2 ps, but 57 cut nets stay over the
50 ps target, and setup after the tree stage read -103.6 ps at the egress
skid gate's enable.

The clock paths of ``ctc`` showed where the insertion goes. The path from
the ``clk`` port to the tree's root takes 88 ps (a slew buffer at the port and
two wire buffers). The ungated registers hang under seven balancing buffers
of 126 ps, which match the gated branches. Each gated branch had an ICGx1 of
38 ps driving its subtree's root through two slew buffers in series (44 ps),
because the repair's rule for a one-load net put a buffer half-way, twice.
Every gate now takes the ICGx3 SLVT before the tree (``ctd``):

.. table:: Tree stage on run C's placement (SS, placement estimates)

   ==============================  ===========  ===========  ===========
   Figure                          C            ctc          ctd
   ==============================  ===========  ===========  ===========
   Slew repair buffers             711          96           85
   clk latest / mean (ps)          507.5/373.3  456.1/367.8  416.0/357.5
   Port-register spread (ps)       134.2        48.2         58.5
   axil_clk against clk, SS (ps)   +1.3         +6.9         +7.0
   Setup after the stage (ps)      -87.3        -103.6       -59.3
   Endpoints failing setup         343          54           11
   SI hold buffers                 884          828          593
   ==============================  ===========  ===========  ===========

Hold met its 10 ps margin in all three. Insertion stays over the 300 ps
target, and the port-register spread over the 44 ps of the sign-off rule. The
path from the port to the root and the balancing chain are what remain; the
next step is a clock port nearer the root (the pin plan is the block's) or a
root buffer at the pin with the tree built from it. The four SRAM clock
pins read 80 to 96 ps in all three: their 25 fF pin behind a buffer that stands
up to 37 um away at its leaf, which the one-load rule cannot mend.

Detailed routing of run C
-------------------------

Run ``C``'s detailed routing was still running at this commit. Its first
passes were slower and left more violations than run ``A``'s, almost all on
M2 to M4:

.. table:: Detailed-routing passes, run A against run C

   ======  =====================  =====================
   Pass    Run A, violations      Run C, violations
           (minutes)              (minutes)
   ======  =====================  =====================
   0       32,899 (27)            44,615 (39)
   1       5,185 (37)             9,050 (61)
   ======  =====================  =====================

.. table:: Violations after pass 1 by kind, M2 to M4

   =============  ============  ============  ============  ============
   Kind           M2 (A / C)    M3 (A / C)    M4 (A / C)    V3 (A / C)
   =============  ============  ============  ============  ============
   eolKeepOut     1668 / 2058   150 / 367     307 / 834
   Metal spacing  80 / 160      664 / 1782    134 / 333
   Short          157 / 307     102 / 350     97 / 357
   Cut spacing                                              136 / 259
   =============  ============  ============  ============  ============

M5 and above carry few, so the denser M5 straps are not where the router
struggles. Run ``C`` has 98,608 instances at global route against 85,229
placed in run ``A`` (about 7,800 hold buffers after the tree and 884 SI
buffers), 818 mm of wire against 738 mm after pass 1, and a global-route
usage of 37.7% against 33.2%. The tree of ``ctd`` takes about 3,300 hold and
SI buffers fewer than run ``C``'s, which should relieve M2 and M3 in the next
run.

IR drop and DRC
---------------

``runs/ir_grid.rst``. The new grid has not yet been solved on a routed run.

What failed or was not checked
------------------------------

* Run ``C`` stopped in the tree stage because the re-stitch script's tables
  were local to the hook procedure; the script had been tested only at top
  level. It was fixed (commit ``9ed2726``) and run ``C`` resumed.
* Run ``C``'s tree is that of the diverging slew repair. The fix of ``ctc``
  was judged at the tree stage only.
* Global routing of run ``C`` needed 30 extra iterations and a second round
  before it ended with no overflow (usage 37.7% against run ``A``'s 33.2%).
* No routed ECO, sign-off run, IR or DRC check has run on a database with the
  new grid, RTL and trees.
