.. -----------------------------------------------------------------------------
.. doc/design_review.rst    findings of the design reviews and their fixes
.. -----------------------------------------------------------------------------

=======================
VFV slice design review
=======================

1. Findings
===========

The specification was reviewed against the requirements alone before any RTL
was written, and the findings R1 to R12 below were fixed in it. The in-order
engine of the VFV slice specification, section 4, was reviewed in the same
way, and its findings are S1 to S5. Each row gives the failing case, its severity, the fix
or the reason for none, and the test or run that covers it. Bench runs are
named by their ``test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The verdict rode on the last beat only. A 20 ms G.711 packet
       (214 bytes, 7 segments) has its last beat in cycle 6 and left in cycle
       12, over the 10-cycle RTP budget. Every RTP packet over 160 bytes
       failed.
     - Serious
     - RTP and other packets carry the verdict on their first beat, SIP
       messages on their last. A ``tuser`` bit marks the verdict beat.
     - ``test=lengths`` (RTP of 2 to 47 segments). ``test=workload``, whose
       RTP verdict figure is held to 10 cycles by the locked goal.
   * - R2
     - The media way was chosen at the window drain, after the dialog entry
       with its pointer was written. A BYE then removed another call's
       endpoint, and an insert into a full set was lost after RTP had been
       admitted from the window.
     - Serious
     - The 1,024 media valid bits are kept in flops. The way is chosen at the
       SIP decision and written into the dialog entry, and a drain is one
       write. A full set drops the message with ``MEDIA_FULL`` and nothing is
       evicted.
     - Murphi model of the table pipeline, with three endpoints in a set of
       two ways. ``test=media``, which fills a set, sends an INVITE into it and
       BYEs for its neighbours.
   * - R3
     - One media pointer served a call whose offer (INVITE) and answer
       (200 OK) name two endpoints. Either the answer's RTP was dropped, or
       the BYE left the offer's endpoint admitted.
     - Serious
     - Two media pointers in the dialog entry, with the tag cut to 24 bits.
       The BYE removes both.
     - ``test=dialogs``: INVITE and 200 OK with SDP, ACK, RTP both ways, BYE,
       then RTP both ways dropped.
   * - R4
     - The fakeram has no write mask, so a count write rewrites the whole
       entry. A posted count write landed after a newer drain into the same
       way and erased the insert.
     - Serious
     - A count write does not survive a newer insert or removal of the same
       entry. Writes are coalesced per way and index in decision order, so the
       newer update replaces it.
     - Murphi model of the table pipeline. ``test=media``, with RTP, BYE and
       INVITE on one set within ten cycles.
   * - R5
     - With ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` only
       registered, a beat was sent twice or lost when ready changed.
     - Serious
     - These enable their output registers through one gate level or a
       clock-gate enable. A skid register sits at the east edge and the
       ``m_axis_tready`` pin mid-edge.
     - ``test=backpressure``, with ``m_axis_tready`` toggling every cycle and
       random, and random AXI4-Lite ready. The placed timing report of the
       ``m_axis_tready`` paths.
   * - R6
     - A seed write, or ``axil_rst_n`` alone, changed the hash seed under live
       tables, so every dialog and endpoint hashed to another set and leaked.
     - Serious
     - The core keeps a copy of the seed, loaded only when a sweep starts.
       ``axil_rst_n`` alone leaves it and the tables intact.
     - ``test=seed``, writing the seed and resetting ``axil_rst_n`` in
       mid-traffic, with established calls admitted until a clear.
   * - R7
     - ``rst_n`` alone in mid-packet left the parser's packet tail to be taken
       as a new packet with undefined ``tuser``, and cut the egress packet in
       flight.
     - Serious
     - After the sweep the ingress discards beats up to the next ``tlast`` and
       counts them. The cut egress packet is stated in VFV slice interface and
       behaviour, section 5.1, and the queue manager drops it.
     - ``test=resets``, with ``rst_n`` in mid-packet on both streams, checking
       ``DISCARD_BEATS`` and the next packet's verdict.
   * - R8
     - With every ready registered, a transfer taken at the first edge of a
       synchronous reset was lost by logic reset at that same edge.
     - Serious
     - Each ready register is cleared by its reset port, and the logic behind
       it by a copy one cycle later. Minimum reset lengths are 4 core cycles
       for ``rst_n`` and 2 ``axil_clk`` cycles for ``axil_rst_n``.
     - ``test=resets``, asserting each reset in each cycle of a transfer, at
       its minimum length, alone and together, and an access in the first
       cycle after each reset.
   * - R9
     - The arm below the notch has one bump a rail. At the average density its
       M9 and M8 drop was about 13 mV against a 9 mV share, and about 25 mV
       (3.6%) in all.
     - Serious
     - The egress buffer's body stays west of the notch, halving the arm's
       current. Dense M6 and M7 straps cross the arm. The drop is split 13, 4
       and 4 mV.
     - The grid solved at the floorplan at 163 mA. Sign-off ``ir`` at 1.25
       times the workload's peak.
   * - R10
     - With bump centres at (25 + 50i, 25 + 50j) um, the (175, 75) pad lay
       partly over the notch, and 0.2 um of outline decided whether a column
       of bumps was used. At 12% less cell area the arm lost its only VDD
       bump.
     - Serious
     - Bump centres at (25 + 50i, 15 + 50j) um on a 224 x 140 um first
       outline. The outline in use, 256 x 160 um, gives the arm two bumps of
       each rail. Pads clipped to the L and kept 2 um back from the notch edges,
       with every used centre at least 10 um inside the L.
     - The floorplan check in CI, with pins and supply metal clear of the
       notch. The bump map, generated from the outline alone, against the
       sources of the grid solved at the floorplan.
   * - R11
     - Two SIP requests of one dialog two cycles apart. The younger compared
       before the older bucket result existed, so both spent the last token.
     - Serious
     - The forward enters at the stage that uses the value. The next issue
       after a SIP message is two cycles later, and its merge includes the
       older decision.
     - Murphi model of the table pipeline, with requests two cycles apart.
       ``test=bucket``, with back-to-back 64-byte requests of one dialog and
       exact token accounting.
   * - R12
     - Functional ports had no delay in ``shift`` and scan ports none in
       ``func``, so the setup check was not clean in either mode.
     - Minor
     - Every port has a delay in both modes.
     - CI flow through placement, and ``signoff run --early`` in both modes.
   * - S1
     - A posted write drained between a younger request's read and its use.
       With one token left, request A ends in cycle 0 and request C of the
       same dialog in cycle 4. C reads in cycle 10 while A's write is posted,
       the write drains in cycle 11, and C uses the old bucket in cycle 12.
       Packet counts of 64-byte RTP to E, F and E were lost the same way.
     - Serious
     - Drained writes stay visible for forwarding for two cycles. That covers
       every read issued before the drain, since a value read in R is used at
       R+2.
     - Murphi model of the table pipeline, which covers the count case too.
       ``test=bucket`` with requests of one dialog at every spacing from
       back to back upwards. Packet counts reach no port or register, so the
       count case is checked by ``make table-compare``, which compares every
       table with the reference model at the end of each run.
   * - S2
     - A repeated SDP answer (183, then 200 OK with the same SDP) left an
       orphan media entry that still admitted RTP after the BYE.
     - Serious
     - When a side's pointer is valid and its media index equals the new
       endpoint's, that entry is rewritten in place. Otherwise the old entry
       is removed with the new insert (VFV slice interface and behaviour,
       section 3.6).
     - Murphi model of the dialog messages. ``test=media``, with 183 and
       200 OK carrying the same SDP, then BYE and RTP dropped.
   * - S3
     - No rule covered a new INVITE into a full dialog set.
     - Serious
     - The INVITE replaces a ``CLOSING`` dialog, or the oldest dialog idle for
       at least ``IDLE_LIMIT``, and removes its media entries in the same
       decision. Otherwise it is dropped with ``DIALOG_FULL``. The window is
       sized for the updates of D messages, three each.
     - ``test=bucket`` and ``test=media`` with a full dialog set, with and
       without an idle victim. The dialog model leaves replacement out.
   * - S4
     - A table clear under traffic let writes made with the old seed land
       after the sweep.
     - Serious
     - After a clear command new SIP and RTP packets get a ``CLEARING`` drop
       with no table access. Older packets, posted writes and the window drain,
       then the seed is loaded and the sweep runs (VFV slice interface and
       behaviour, section 5.3).
     - ``test=seed``, with clear commands under SIP and RTP traffic.
   * - S5
     - An endpoint is entered again in place (a re-INVITE or a repeated SDP
       answer) while RTP to it flows. Its insert drains after the count
       writes of the RTP behind it are made, and writing a count of zero
       would erase them.
     - None
     - None needed. The rule of M1 covers it. A count write waits for every
       older pending update of its way and is computed from a merge that
       already holds the insert, so the later counts land after it. Counts of
       RTP decided before the message are replaced by the insert, as VFV slice
       interface and behaviour, section 3.6, states.
     - ``test=ways``, with RTP before and behind each rewrite. ``make
       table-compare``, which compares the counts with the reference model
       after the drain.

2. Findings of the protocol models
==================================

The Murphi models found the cases below in the specification and the pipeline
rules before the RTL was trusted. Each is settled in the specification, and
its counterexample is a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Count writes with a path of their own drained ahead of an older insert
       of the same entry, and the insert then wrote a count of zero over two
       RTP counts.
     - Serious
     - Every write, count writes included, is coalesced per location in one
       ordered window.
     - Pipeline model. ``test=ways``, with RTP at the minimum spacing right
       after inserts, and ``make table-compare`` on its counts.
   * - M2
     - A 183 overtaken by the 200 OK was admitted in ``ESTABLISHED`` as an
       answer, moved the answer back to a stale endpoint and removed the live
       one.
     - Serious
     - A 1xx in ``ESTABLISHED`` enters no answer.
     - Dialog model with the case switched on. ``test=dialogs``, with a late
       183 after the ACK.
   * - M3
     - With the offer in the 200 OK (an INVITE without SDP), the caller's
       endpoint carried by the ACK was never admitted.
     - Minor
     - None. The specification states that delayed offer is not supported,
       because the ACK's SDP would need a state of its own.
     - ``test=dialogs``, with the caller's RTP dropped.
   * - M4
     - An INVITE retransmitted after its dialog's way was taken by another
       call starts a new dialog with the caller's endpoint.
     - Minor
     - None. The slice cannot tell a retransmission from a new call without
       the CSeq, and the specification states the case.
     - ``test=dialogs``, with the late INVITE dropped while the dialog is
       still ``CLOSING``.

