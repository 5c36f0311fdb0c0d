.. -----------------------------------------------------------------------------
.. runs/rtl_faults.rst  three RTL faults and the fakeram check derate
.. -----------------------------------------------------------------------------

RTL faults and the fakeram check derate
=======================================

Three faults of release 1.1's RTL were mended (RTP latency after a burst of
SIP media updates, a Call-ID fold whose keys cancel, null bytes that end a
line) and the fakeram setup and hold checks were given their 10% derate. No
layout of the mended RTL was finished in this round, so the layout, sign-off
in both modes and release of these changes are open. This record gives the
trials that were run and what each decided.

1. The fakeram check derate
---------------------------

The SDC derated only the clock-to-output arcs of the fakeram macros
(``-cell_delay``). Their setup and hold checks take ``-cell_check``, which
is now 1.10 early and late in both modes (commit ``3dfc170``). The hand-off
SDC is written by ``write_sdc`` from these constraints, and no views have
been written since, so that it carries the derate is not yet seen.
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

4. Not done
-----------

* The layout of commit ``2a0578a`` or later, the sign-off in both modes and
  the project's own checks on it.
* Timing of the new ingress and scanner after placement.
* ``make table-compare`` fails its ``+test=dialogs +tables`` run on three
  bucket entries, on the previous RTL too: the rate table reads ``BURST``
  some cycles after a message's last beat, and the reference takes it at
  the last beat. The interface does not say which cycle's ``BURST`` a
  message uses.
* In the bench's null-byte sequence, an RTP packet to a SIP message's own
  endpoint leaves one egress cycle idle under an unbroken stream, after
  which every beat takes 14 cycles, exactly the SIP bound.
