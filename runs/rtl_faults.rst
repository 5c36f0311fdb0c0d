.. -----------------------------------------------------------------------------
.. runs/rtl_faults.rst  three RTL faults and the fakeram check derate
.. -----------------------------------------------------------------------------

RTL faults and the fakeram check derate
=======================================

Three faults of release 1.1's RTL were mended (RTP latency after a burst of
SIP media updates, a Call-ID fold whose keys cancel, null bytes that end a
line) and the fakeram setup and hold checks were given their 10% derate.
The new ingress and scanner were then restructured for timing, and run
``M`` lays out all four mends in one run of the flow. This record gives the
trials that were run and what each decided.

1. The fakeram check derate
---------------------------

The SDC derated only the clock-to-output arcs of the fakeram macros
(``-cell_delay``). Their setup and hold checks take ``-cell_check``, which
is now 1.10 early and late in both modes (commit ``3dfc170``). The hand-off
SDC is written by ``write_sdc`` from these constraints. Run ``M``'s six
view SDC files each carry four ``set_timing_derate -cell_check`` lines (1.10
early and late, for both fakeram cells).
Release 1.1 closes hold at media way 2 ``wd_in[17]`` with +0.6 ps at FF
without this derate, which is about -4.4 ps with it.

Trial ``d1`` is the flow and RTL of ``3dfc170`` from synthesis to global
route (4 threads, where ``t13`` had 6). The repairs at global route meet setup and hold with the
flow's margins, and the worst endpoints of both are fakeram inputs:

.. code-block:: text

   final | ... |  10.812 | -4672.6 | ... | u_media_table.u_way3.u_macro/addr_in[0]
   final | ... |  10.008 |   0.000 |     u_media_table.u_way2.u_macro/addr_in[5]
   worst slack min 10.01
   worst slack max 10.72
   [INFO FLW-0991] Clock pins over 55 ps on global routes: 0

The derate's cost at global route is read against trial ``t13`` (the same
flow and RTL without it) in the table below.

=============================  ===========  ===========
Figure at global route         ``t13``      ``d1``
=============================  ===========  ===========
Setup (SS)                     +14.81 ps    +10.72 ps
Hold (flow's repair)           +10.02 ps    +10.01 ps
Hold buffers                   457          522
Overflow                       0            0
=============================  ===========  ===========

These are global-route figures. Nothing with the derate has been routed,
extracted or signed off.

2. Media port order
-------------------

A count write waited for every pending window lane of its way, and window
drains took the way port ahead of count writes. After a burst of SIP
messages with three media updates each, back-to-back RTP hits left drains
only the cycles without a lookup, the eight count entries filled, and RTP
jobs were held at issue. The bench's new ``burst_latency_12`` and
``burst_latency_24`` read the worst RTP first beat at 22 and 19 cycles
before commit ``101f503`` and 9 cycles after it. Count writes now go first
and retire an older pending lane of their own location, so a location is
pending in one place at most. The pipeline model and the media drain proof
were run again and pass, and their planted faults still fail.

3. Call-ID hash and null bytes
------------------------------

Two designs were dropped before the one of commit ``2a0578a``. Their
figures are from standalone estimates (yosys and abc at 888 ps with the
ASAP7 LVT SS Liberty, ideal clocks, no placement).

==============================  ==========================  ==============================
Attempt                         Estimate                    Why dropped
==============================  ==========================  ==============================
CRC-32C fold of keyed bytes     Scanner +10,300 cells,      A segment with fewer than 32
                                fold loop +0.3 ps           bytes needs a variable
                                                            multiply in the fold's loop
Packer of full segments across  Ingress +8,600 cells,       Last bytes of a message one
beats (null bytes)              -288 ps                     cycle late, SIP verdict 15
                                                            cycles under the workload
Compaction per beat, ring sums  Ingress -359.5 ps,          Kept, then restructured
(first version)                 scanner -172.4 ps,          (next row)
                                +14,000 cells
Same, restructured              Ingress -192.2 ps,          Commit ``2a0578a``
                                scanner -153.3 ps,
                                hash +113.7 ps
==============================  ==========================  ==============================

The estimates of the previous RTL in the same script are +150.7 ps for the
ingress, -47.5 ps for the scanner and +96.2 ps for the hash. The scanner's
-47.5 ps closed after placement and repair in every routed run, but the
new figures are further out, and the worst paths are the ingress's
null-byte count into the compaction and the scanner's key select into the
ring sums.

Trial ``t1`` is the first version of the ring sums and compaction (before
the restructuring) in the flow of ``101f503``, with 4 threads. Synthesis
gave 94,685 cells against 78,900 for the previous RTL, and placement 21,776
um2 of design area against 19,873 um2 (the utilization the flow reports
rose from 50% to 54%). Placement ended at -147.7 ps (previous RTL -75.4 ps),
on the path ``u_sip_scanner.c_start_lane[0]`` to ``ring_sum_29[6]``. The
tree stage then stopped in the slew split of ``flow/cts_slew.tcl``:

.. code-block:: text

   [INFO FLW-0920] clock slew pass 1: 34 nets over 50 ps split
   Error: cts.tcl, 90 invalid command name "NULL"

The second pass split a net that the first pass had split already, and the
copy's net took the name of the first pass's copy, so ``odb::dbNet_create``
returned no object. The copies now carry the pass in their names. With that
change the same netlist ran through both passes (``clock slew pass 2: 13
nets over 50 ps split``, ``43 drivers copied, 9 buffers in series``); the
rest of its tree stage was not finished in this round.

4. Timing of the new ingress and scanner
----------------------------------------

Both units were restructured without a change at any output in any cycle,
and without an added cycle. Each version was run in lockstep against the RTL
of ``2a0578a`` (ingress, scanner and hash, three stimulus sets of 220,979,
370,936 and 179,847 cycles), with no output, ``tkeep``, lane count or
kept-byte difference. A planted fault in the scanner's cap mask gave 4,296
output mismatches.

* Ingress (commit ``a57a2e9``). The payload-lane mask, the null lanes and
  the counts within each group of four lanes are found from the inputs and
  the packet state after the beat in the port registers, and registered
  with the beat. Cycle 1 keeps the prefix over the groups and the three
  selection levels. The copy's ``tkeep`` comes from the live lanes of the
  last level and the lane count from a tree sum of the group counts.
* Scanner (commit ``b7a5f79``). The prefix chains of stage B are kept as
  nets level by level, since mapping otherwise rebuilds them as ripple
  chains about 30 gates deep. The 255-byte cap becomes a lane mask
  registered in stage B, the key bytes come from a one-hot copy of the key
  shift, and the selects by kept end are reduction trees.

The standalone estimates of the previous table move as below. The estimate
is noisy: the same ingress logic read -5.3, -67.7 and -93.4 ps at
``scan_data`` in three syntheses, so only placement decides.

==========  =================  =================  ==================
Unit        ``2a0578a``        After              Worst path after
==========  =================  =================  ==================
Ingress     -192.2 ps          -56.0 to -93.4 ps  prefix to scan_data
Scanner     -153.3 ps          -31.1 ps           key select to ring 31
Cells       24,540 (scanner)   25,479 (scanner)
==========  =================  =================  ==================

Synthesis of ``b7a5f79`` in the flow gives 94,648 cells (19,700 um2), and
placement with its repair ends at +1.9 ps over both corners (run ``M``,
``Placed setup over all corners: WNS 1.9 ps, TNS 0.0 ps``).

5. Run M
--------

Run ``M`` is one ``make NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_ARGS=--release
signoff`` in a clean clone. Synthesis and placement ran at ``b7a5f79``. The
tree stage then stopped at the scan reorder:

.. code-block:: text

   Error: cts.tcl, 90 domain error: argument not in valid range

Three of the 2,459 clock gate copies had no net on ``CLK`` once the tree was
built and its placeholder roots removed (``u_egress.g_entry[9]`` copy 76 and
``u_verdict.g_sip_entry[3]`` copy 8 and ``[9]`` copy 9), so nine registers
had an arrival of INF, and the reorder's hold-risk sum gave NaN. Which step
drops the pins (the tree builder or the removal of the placeholder roots) is
not known. Commit ``06d0440`` adds ``flow/cts_clock_pins.tcl``, which joins
such a copy to the clock net of the nearest copy of its gate and stops the
flow on a register without a clock. The clone was brought to ``06d0440`` and
the run resumed at the tree stage, whose inputs that commit does not change
for synthesis and placement:

.. code-block:: text

   [INFO FLW-0933] u_egress.g_entry\[9\].u_gate.u_icg_split76: CLK joined to clknet_leaf_214_clk_tree, 9.7 um away
   [INFO FLW-0930] clock pins at tree: 3 gate copies without a clock net
   [INFO FLW-0930] clock pins at slew split: 0 gate copies without a clock net

(The numbers 0930 to 0933 were shared with the port register step and are
0977 to 0980 from ``df0b9d0``.) The stages took 18 min (tree), 38 min
(global route) and 59 min (detailed routing, 0 violations, 41.4 GB at 14
threads). The flow's final report reads setup +6.14 ps and hold +2.79 ps
after 225 threshold swaps. The sign-off run gave

.. code-block:: text

   SIGNOFF FAIL vfv (not signed off): 27 passed; failed: electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ============================  ==========================
Figure                                 Run ``L`` (release 1.1)       Run ``M``
=====================================  ============================  ==========================
Setup, both modes (sign-off)           +8.9 ps                       +6.1 ps
Hold, both modes (sign-off)            +0.6 ps, no fakeram derate    +7.0 ps, with the derate
Data slew (sign-off, limit 320 ps)     302.2 ps, none over           601.8 ps, 68 pins over at SS
Latest clk register at SS (own)        444.6 ps                      287.4 ps, mean 259.1 ps
Tree pins over 60 ps at SS (own)       23 (132.3 ps)                 5 (96.0 ps)
axil_clk against clk, SS / FF          +3.0 / +0.3 ps                +2.1 / -2.4 ps
Power at the workload (TT)             65.1 mW                       76.9 mW
Static IR at the workload, VDD / VSS   1.58% / 2.11%                 1.80% / 2.33%
Synthesized cells                      78,888                        94,636
Cell area                              14,298 um2                    15,778 um2
SLVT share                             9.37%                         11.17%
Mutants (all / control)                pass                          pass
=====================================  ============================  ==========================

At the fakeram inputs, an own OpenSTA query in mode ``func`` (sign-off's
netlist, SPEF and SDC of run ``M``, one corner a session, ``report_checks
-to`` every fakeram input) reads the derated 55 ps checks:

.. code-block:: text

   SS: u_media_table.u_way3.u_macro/addr_in[3]   -55.00 library setup time   14.67 slack (MET)
   FF: u_rate_table.u_bank0.u_macro/wd_in[8]      55.00 library hold time     8.76 slack (MET)

The project's checks after sign-off pass on run ``M``: the IR map at
1.25 times the peak (VDD 1.94%, VSS 2.33%, limit 3%), the 24 views with
their manifest, and the integrator's check at SS, TT and FF (13 of 13
bumps, 948 ports, worst port setup +44.1 ps at ``s_axis_tuser[109]``).
Beside sign-off, check-final, scan-sim, xprop-sim, slvt-share (11.17%) and
clock-arrival pass, and clock-slew fails (``make signoff: failed:
clock-slew signoff``).

The data slew misses are of two kinds. The scan enable pins of the egress
entries' clock gate copies read up to 383 ps, since every copy of a gate
loads the same scan enable net. Four pins (``_131320_/B1``,
``_131182_/B2``, ``_130857_/A3``, ``_127382_/B2``) read 544 to 602 ps; the
flow's slew swaps had read their nets at 306 to 311 ps on its own
parasitics. The record item fails because ``design.json`` records the
figures of release 1.1, which this run does not replace.


6. Not done
-----------

* Data slew in run ``M``: 68 pins over 320 ps at SS. The scan enable net
  of the gate copies needs buffering after the copies are made, and the
  four worst pins need the flow's slew step to read sign-off's parasitics
  or a margin that covers them. No run with either change was made.
* Tree pins over 60 ps in run ``M``: 5 at SS (worst 96.0 ps at
  ``clkgrt_buf23286/A``), 4 at TT and FF, none a register clock pin.
* The cause of the three gate copies without a clock after the tree.
* ``make table-compare`` fails its ``+test=dialogs +tables`` run on three
  bucket entries, on the previous RTL too: the rate table reads ``BURST``
  some cycles after a message's last beat, and the reference takes it at
  the last beat. The interface does not say which cycle's ``BURST`` a
  message uses.
* In the bench's null-byte sequence, an RTP packet to a SIP message's own
  endpoint leaves one egress cycle idle under an unbroken stream, after
  which every beat takes 14 cycles, exactly the SIP bound.
