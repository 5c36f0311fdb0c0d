.. -----------------------------------------------------------------------------
.. runs/closure_2.rst  second closure round, run D through the routed ECO
.. -----------------------------------------------------------------------------

Closure, second round
=====================

Run ``D`` is ``make signoff`` from a clean clone of commit ``a687abf``, with
every change of the first round (``runs/closure_1.rst``) and the tree of run
``ctd``. It ran with 8 threads for each tool. The stages from synthesis to
detailed routing ran at ``a687abf``. The routed ECO had never run as a whole
before this run, so it was tried on run ``A``'s routed database first, and
its fixes (below) were pulled into the clone while detailed routing ran; the
ECO and everything after it ran at commit ``c2b0ac0``. No file that an
earlier stage reads changed between the two commits.

1. Stages
---------

The stages of run ``D`` against run ``C`` (the same RTL and placement
scripts, with the earlier tree) are given below. Timing is ``func`` at SS
from the flow's own reports, hold at FF.

.. table:: Run D by stage, against run C

   ==================  ===========================  ===========================
   Stage               Run ``C``                    Run ``D``
   ==================  ===========================  ===========================
   Place               +1.5 ps                      +1.5 ps (the same placement)
   Tree                -87.3 ps, 343 endpoints;     -59.3 ps, 11 endpoints;
                       7,840 hold buffers           4,504 hold buffers, 593 SI
                                                    buffers
   Global route,       -157.8 ps                    -82.5 ps, TNS -7.2 ns
   before repair
   Global route,       -56.5 ps, 130 endpoints;     -13.4 ps, TNS -0.18 ns;
   after repair        hold -35.3 ps                hold -23.7 ps; 0 overflow
   Detailed route      9,050 after two passes       0 after eight passes
                       (stopped)                    (3 h 27 min, 37.7 GB)
   Sign-off, setup     (not reached)                -20.1 ps, 19 endpoints,
                                                    TNS -0.19 ns
   Sign-off, hold FF   (not reached)                -25.4 ps, 108 endpoints,
                                                    TNS -0.55 ns
   ==================  ===========================  ===========================

The tree stage matched run ``ctd`` exactly (the same placement and scripts).
The detailed router's passes gave 42,067, 8,339, 7,061, 241, 8, 5, 5 and 0
violations; the first three took 40, 60 and 50 minutes.

2. Routed ECO
-------------

``flow/eco.tcl`` extracts the routed database with the sign-off's via
resistances, repairs slew and setup, puts delay cells at the scan inputs,
repairs hold without giving back setup, and routes the changed nets again.
Three faults were found before it reached its router.

* Its legalisation moved every cell. Unchanged cells are now locked while
  the new and resized cells are legalised. On run ``A``'s database the old
  script stopped with DPL-0036 on seven egress flops; the new one placed
  every cell with the others locked.
* The scan hold pass replaced the extracted parasitics with placement
  estimates. On a routed database it now keeps them.
* ``make eco`` did not build the routed SDC, and the ECO stopped on reading
  it. The SDC is now built with the routed database.

On run ``D``'s routed database the ECO read the same figures as sign-off
(setup -20.14 ps, hold -25.38 ps at FF) and repaired them before routing.

.. table:: Routed ECO on run D, before routing (extracted, changed nets on global-route estimates)

   ==========================  ==================  ==========================
   Step                        Change              Result
   ==========================  ==================  ==========================
   SRAM clock pins             3 own buffers       media way 2 77.4 to 36.2 ps,
                               moved 28 to 36 um   way 3 72.8 to 36.7, dialog
                                                   way 3 64.8 to 21.2 (SS)
   SRAM clock delay            none                hold room under 10 ps at
                                                   every SRAM whose inputs
                                                   missed setup
   Slew                        42 buffers          27 pins repaired
   Setup                       7 buffers, 24       -20.1 to +0.1 ps
                               resized
   Scan hold                   129 BUFx2 on        -17.6 to above the 10 ps
                               117 SI pins         margin
   Hold                        466 buffers         -25.4 to +10.0 ps
   ==========================  ==================  ==========================

The detailed router then took every net again instead of the changed ones.
Track assignment laid out 805,000 wires (the full route's count), and the
first pass reported 1,476,769 violations at 30% of the die, between the old
wires and the new ones, with 43 GB in use on a 47 GB machine. The run was
stopped there, 14 minutes into the pass, before the machine ran out of
memory. A trial that only swapped threshold voltages on the routed database
(``vt``, 27 cells, setup -20.1 to -16.1 ps) showed that even a swap removes
the wires of the cell's nets (73 nets), so every ECO needs the router.

``make signoff`` now judges the routed database as the flow finishes it,
and ``make eco`` stays a target of its own until its routing takes only the
changed nets. Run ``D``'s sign-off was run that way (``make final``, then
the sign-off run and the own checks on variant ``base``).

3. Sign-off of run D
--------------------

The first sign-off run read the pending rows of run ``A`` and the recorded
figures of run ``A``, so it ended in SIGNOFF FAIL on four checks that had
nothing left to fail (``electrical``, ``ir`` and ``drc`` had no miss under
their rows, and ``record`` compared with run ``A``'s figures). With the
pending rows of run ``D`` the whole sign-off run was repeated on the same
database with ``--record``, which wrote ``runs/signoff.csv``, and ended::

   SIGNOFF OPEN vfv (not signed off): 25 passed; open: slack, clocks;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock was not applicable there because that clone has no locked copy
beside it; CI compares it. The results by check are given below.

.. table:: Sign-off of run D, routed database without the ECO

   ===========  ========  =================================================
   Check        Result    Figure
   ===========  ========  =================================================
   slack        open      setup -20.1 ps func SS (19 endpoints); hold
                          -25.4 ps FF (108), -12.9 ps TT (9), -0.3 ps SS (1)
   clocks       open      port registers 77.3 ps from the mean at SS against
                          44.4 (``u_egress.m_axis_tvalid``); clock pin slew
                          58.2 ps at TT against 60, met
   electrical   pass      0 pins over slew or capacitance; every port
                          buffered
   ir           pass      VDD 1.23%, VSS 1.68% against 2.4%
   drc          pass      258 rules on 84 of 416 windows
   power        pass      65.0 mW on the workload at TT
   lvs          pass      metal traced to the cells' pins (no LVS deck)
   routing      pass      nets with a non-default rule held to LEF spacing
   gatesim      pass      24 of 24
   other        pass      placement, size, structure, grid, crossings,
                          equiv, design, parasitics, macros, bench, corners,
                          coverage, exceptions, constrained, sdc, rtl, goals
   ===========  ========  =================================================

.. table:: Own checks of run D

   ==============  ========  ==============================================
   Check           Result    Figure
   ==============  ========  ==============================================
   check-final     pass      63.5% of the L core, 16 chains, every scan
                             enable
   scan-sim        pass      every chain shifts
   xprop-sim       pass
   slvt-share      pass      9.36% of cells
   clock-arrival   fail      latest clk register 431.1 ps, mean 353.8 ps at
                             SS against 300 ps; axil_clk +4.9 ps (SS), +1.8
                             ps (FF)
   clock-slew      fail      30 pins over 60 ps at SS (worst 98.0 ps at a
                             leaf buffer input behind a slew split buffer),
                             24 at TT, 23 at FF
   ir-map          pass      VDD 1.18%, VSS 1.66% at 1.25 times the peak
                             (72.6 mW, estimate on the SRAM figures); M9 and
                             M8 7.34 mV of VSS's 11.62 mV
   ==============  ========  ==============================================

The lines of the sign-off run for the two open checks, shortened, were::

   fail setup/func/SS: -0.020137 ns (at least 0), u_sip_scanner.tail[35]$_DFF_P_/QN
        to u_sip_scanner.c_kind_hits[6]$_DFF_P_/D; 19 of 39141 endpoints miss
   fail hold/func/FF: -0.025376 ns (at least 0), u_dialog_table.rate_now[0]$_DFF_P_/QN
        to u_rate_table.pending_entry[12]$_DFF_P_/D; 108 of 39141 endpoints miss
   fail port_skew/func/SS/clk: 0.077317 ns (at most 0.04444),
        u_egress.m_axis_tvalid$_SDFF_PN0_/CLK at 0.4311, mean 0.3538; 3 of 846 port registers over

and the ECO's router, before it was stopped::

   [INFO DRT-0184] Done with 454365 vertical wires in 9 frboxes and 350460 horizontal wires in 6 frboxes.
       Completing 30% with 1476769 violations.
       elapsed time = 00:13:59, memory = 42927.63 (MB).

4. What is left
---------------

* Setup and hold wait for a routed ECO whose router takes only the changed
  nets, or for a full route after the ECO's edits (3.5 hours at 8 threads).
* ``u_egress.m_axis_tvalid`` hangs on a clock slew split buffer whose group
  spans 67 um down to a media register. Moving its clock pin to the nearest
  leaf (``clkbuf_leaf_105_clk_regs``, 38 um away) would take about 30 ps off
  its arrival (estimate of ``runs/sram_clock_eco.rst``, not run). The
  slew split should send a sink far from the rest of its group to the
  nearest leaf.
* Insertion stays over 300 ps, and 30 tree pins are over 60 ps at SS, most
  of them leaf buffer inputs on long branch nets.
