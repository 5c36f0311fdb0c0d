.. -----------------------------------------------------------------------------
.. runs/way_flood.rst   media way flood mend and run N
.. -----------------------------------------------------------------------------

Media way flood and run N
=========================

1. Cause
--------

Under a sustained 64-byte RTP flood with one SIP message in eight packets,
each 16 cycles hold 7 media lookups and 9 cycles without one. When every hit
entry and every update lies in way 0, that way needed 7 count writes, the 3
writes of an INVITE that replaces a dialog (removal of the old offer and
answer, insert of the new offer) and the cycle lost between window rows, 11
in all. The insert window therefore gained a row about every 16 cycles,
filled after some 16 messages, and the ingress stalled.

The bench test ``way0_flood`` (in the ``+test=window`` run) builds that
input: thirty dialog sets of four calls, all 240 media entries in way 0 of
their sets, then 120 times seven two-beat RTP packets and one two-beat
INVITE that replaces the oldest call of a full set. On the media table of
commit ``d6ad6b3`` it fails:

.. code-block:: text

   ERROR ... way0_flood: the ingress stalled 114 cycles

2. Mend
-------

A removal now ends in the valid flops. It clears its flop at its post and
retires any pending insert or count entry of its location, as before, but
it takes no window row and writes no way. A lookup takes an entry from any
source below the post register only where its valid flop is set, so the old
word of a removed entry, which stays in the SRAM until an insert or the
sweep writes it, is never seen. Each window row holds one insert, so the
worst way needs 7 count writes, 1 insert and the lost cycle, 9 of its 9
free cycles (commit ``7ddc616``; interface, section 2.3, and
specification, section 4.4).

3. Tests
--------

The checks run on the mended RTL are listed below.

=================================  =========================================  ==========================================
Check                              Before (``d6ad6b3``)                       After (``16a470a``)
=================================  =========================================  ==========================================
``way0_flood``, seed 1             114 stall cycles, 1,920 beats in 2,034     no stall, 1,920 beats in 1,920 cycles
                                   cycles (120 at seed 2, 117 at seed 3)      (seeds 1 to 6)
Worst verdicts on that input       RTP 9 cycles with no SIP ahead, SIP 14     RTP 9 cycles with no SIP ahead, SIP 14
Bench (``make bench``)             16 of 16 items                             16 of 16 items, throughput 100%, RTP 9,
                                                                              SIP 14 cycles
Table comparison                   12 runs, 11 pass                           11 of 12 pass; ``+test=dialogs`` fails on
                                                                              three bucket entries, as before
Mutants (sign-off)                 27 of 30, 19 of 20 (run ``M``)             29 of 30, 19 of 20; survivors 15 and 108
Media drain proof                  proved                                     proved by k-induction, cover reached
Pipeline model (``make model``)    5,488,859 states                           5,553,381 states, every cover reached
=================================  =========================================  ==========================================

The table comparison now reads the valid flops through a probe bound into
the media table, and checks that a removed entry's word is zero or an
endpoint entered there since the last clear. Its two new bad inputs (a
removal that leaves its flop set, and mutant 23 of run ``M``'s draw, a count
offer on a clear) are caught by the comparison alone (``make
table-valid-case``). The pipeline model's new planted fault, a merge that
ignores the valid flop, is caught as a verdict that differs from the
reference (``make model-case``).

No bench run takes more than two window rows with the new RTL, so the
window's full flag and rows 3 to 10 are exercised by no test. Mutant 15
(count entry 6) survives for the same reason, and mutant 108 changes no
output, since no drain is pending in a sweep (``make media-drain-proof``).

The proof's base case ran past its 900 s time-out once the valid flops
entered its cone through the lookup's new valid copy. That copy is a cut
point of the proof now, which only widens what the proof covers, and the
proof completes in about a minute.

4. Run N
--------

Run ``N`` is ``make NUM_CORES=8 ROUTE_CORES=14 final`` from a clean clone of
commit ``7ddc616``. Synthesis gave 93,599 cells (94,636 in run ``M``), and
the tree stage built 2,358 gate copies and left one without a clock, which
``flow/cts_clock_pins.tcl`` joined to its sibling's net.

Its first global-route stage ended with one slew round after hold repair.
That round fixed the 98 nets it found, but the incremental route of its own
buffers left 57 pins over the 320 ps limit:

.. code-block:: text

   [INFO RSZ-0034] Found 98 slew violations.
   [INFO RSZ-0038] Inserted 147 buffers in 88 nets.
   _126992_/A3                           320.00  358.73  -38.73 (VIOLATED)
   [INFO FLW-0992] Pins over a slew, capacitance or fanout limit on global routes: 57

The worst was a BUFx2 net of five loads whose driver output read 250 ps,
so the rise came from the wire. The run was stopped in detailed routing,
and commit ``9ecb359`` repeats the round on the new routes until no pin is
over a limit, then repairs hold once more. The stage was run again from the
tree stage's database:

.. code-block:: text

   [INFO FLW-0992] Slew round 1: 57 pins over a slew, capacitance or fanout limit on global routes
   [INFO FLW-0992] Slew round 2: 0 pins over a slew, capacitance or fanout limit on global routes
   [INFO RSZ-0032] Inserted 8 hold buffers.
   [INFO FLW-0993] Pins over a slew, capacitance or fanout limit on global routes after hold repair: 0
   worst slack max -53.48

The last hold round put buffers on setup paths (four of them on a path into
dialog way 1 ``addr_in[6]``), and nothing after it repairs setup. Detailed
routing ended with no violation after 1 h 5 min at 14 threads (40.3 GB
peak). On extraction the threshold ECO found setup at -76.6 ps and brought
it to +7.6 ps with 88 swaps; its one slew swap moved a gate copy's scan
enable pin from 309.6 to 308.4 ps.

The sign-off run (``make SIGNOFF_ARGS=--record signoff`` at ``16a470a``,
which adds only bench tests) gave:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1768 s
           fail drop/VSS: 2.5676 % (at most 2.4), 18 mV at u_rate_table.u_bank2.u_macro_clkbuf (121.392, 153.9)
   SIGNOFF FAIL vfv (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Run ``N`` against run ``M`` is given in the table below.

=============================  ==========================  ==========================
Figure                         Run ``M``                   Run ``N``
=============================  ==========================  ==========================
Setup, both modes              +6.1 ps                     +7.6 ps
Hold, both modes               +7.0 ps                     +2.9 ps (FF, rate bank 0)
Data slew, worst               601.8 ps, 68 pins over      308.4 ps, none over
Static drop at the workload    VDD 1.80%, VSS 2.33%        VDD 1.82%, VSS 2.57%
Power at the workload          76.9 mW                     76.4 mW
Latest ``clk`` register (SS)   287.4 ps                    294.3 ps
Clock-tree pins over 60 ps     5 at SS                     3 at SS (84.2 ps)
Mutants                        27 of 30, 19 of 20          29 of 30, 19 of 20
Wire                           888,930 um                  879,983 um
=============================  ==========================  ==========================

The six VSS points over the limit lie at the east end of two rows in the
channel between dialog way 2 and rate bank 2, where the SRAM clock buffers
(BUFx24, about 32 uW each in the power report) of rate banks 2 and 3 and
dialog ways 2 and 3 stand one above another at x = 121.4 um. The next point
is 16.0 mV, a row lower. No fix was tried in this run; it needs the tree
stage to keep the SRAM clock buffers apart or nearer a strap, and a new run
from there. The own checks gave check-final, scan-sim, xprop-sim,
slvt-share (11.17%), clock-arrival and the IR map at 1.25 times the peak
(VDD 1.96%, VSS 2.75% against 3%) passing, clock-slew failing, and the 24
views with the integrator's check passing at SS, TT and FF (worst port
setup +40.5 ps at ``s_axis_tuser[111]``).
