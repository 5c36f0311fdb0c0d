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
     - None needed. The rule of M1 covers it. A count write is computed from
       a merge that already holds the insert and replaces the pending insert
       of its location, so the entry is written once, with the later counts.
       Counts of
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


3. Review of the early dialog compare
=====================================

The dialog table's tag and idle compares were moved from X1 to the read-data
cycle (VFV slice design specification, sections 3.3 and 4.2). The change was
reviewed against the requirements and the changed sections alone, and its
findings are E1 to E13 below. The fixes are in VFV slice design
specification, sections 4.1, 4.2, 4.5, 4.7 and 9.2, and no RTL change was
needed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The width and period of the tick counter and its link to the 14-bit
       activity were not given. With a 20-bit now, an activity above now
       would never be seen as wrapped past 16,383.
     - Serious
     - None needed in the RTL. The tick counts every ``TOKEN_PERIOD``
       cycles and wraps at 2^20 (VFV slice interface and behaviour, section
       3.5), and the activity holds its bits 19:6 (section 3.4 there).
       Section 4.2 of the specification now states that the compares use
       the same bits of the message's own tick.
     - Pipeline model, idle compares at two bits against the subtraction.
       ``test=media``, full dialog set with ``TOKEN_PERIOD`` 4 and
       ``IDLE_LIMIT`` 2.
   * - E2
     - Wrapped was taken to mean old enough. With ``IDLE_LIMIT`` 100, now 5
       and activity 16,380 the way has been idle for 9 units and must not be
       replaced.
     - Serious
     - None needed in the RTL, which tests the activity against
       ``now - IDLE_LIMIT`` modulo 2^14 and treats now below the limit
       apart. Section 4.2 of the specification gives the test, which is the
       rule of VFV slice interface and behaviour, section 3.4.
     - Pipeline model, idle compares for every activity, now and limit.
       ``make model-case`` with wrapped taken as idle. ``make idle-wrap``
       runs ``test=wrap``, which is not one of the twelve bench runs, because
       the tick cannot be preset and the wrap comes 2^20 core cycles after
       ``rst_n``. A set filled at activity 16,380 gets INVITEs at now 5:
       ``DIALOG_FULL`` at limits 100 and 10, and way 0 then way 1 replaced at
       limit 9. In a set of two ways at 16,380 and two at 2, limit 3 replaces
       the wrapped ways first. ``make idle-wrap-case`` takes a wrapped
       activity as idle in the RTL.
   * - E3
     - A dialog idle for 2^14 units or more looks young again.
     - Moderate
     - None. Idle time is modulo 2^14 units (VFV slice interface and
       behaviour, section 3.4). Section 4.5 of the specification gives the
       wrap time, 2^20 ticks or 1.05 s at the reset ``TOKEN_PERIOD``.
     - Pipeline model, idle compares through every wrap. ``test=wrap``
       (``make idle-wrap``): a set idle for 2^14 units gives ``DIALOG_FULL``
       at limit 1. At 2^14 + 1 units it gives ``DIALOG_FULL`` at limit 2,
       and way 0 is replaced at limit 1. In a set whose ways 0 and 1 are idle
       for 2^14 + 1 units and ways 2 and 3 for 16,383, limit 2 replaces
       way 2, although ways 0 and 1 have been idle longer.
   * - E4
     - The outcome at ``IDLE_LIMIT`` 0, 16,383 and above was not stated.
     - Moderate
     - None. The register holds bits 13:0 only (VFV slice interface and
       behaviour, section 6), so no larger limit exists. At 0 every way is
       old enough, and at 16,383 only a way idle for exactly 16,383 units,
       by the rule of section 3.4 there.
     - Pipeline model, limits 0 and 3 at two bits. ``test=backpressure``
       reads back 0x3FFF after a write of all ones. ``test=dialogs``, full
       set at ``TOKEN_PERIOD`` 8: limit 16,383 at ages 0 and 1 gives
       ``DIALOG_FULL``, and limit 0 at ages 1 and 0 replaces the oldest way
       each time, lowest-numbered on a tie, which RTP to the old offers
       shows. ``test=wrap`` (``make idle-wrap``): at limit 16,383, age
       16,382 gives ``DIALOG_FULL`` and age 16,383 replaces way 0, then way 1.
   * - E5
     - The sample points of now and ``IDLE_LIMIT`` were not defined, for a
       write or an ``axil_rst_n`` that lands while a message is decided.
     - Moderate
     - Section 4.2 of the specification now states them. Now is the tick of
       the message's last beat. ``IDLE_LIMIT`` is taken in R+1 and changes
       at the edge that raises ``s_axil_bvalid``, so a message already
       accepted at the write response can take either value.
     - ``test=resets``, ``IDLE_LIMIT`` read back after ``axil_rst_n``.
       ``test=dialogs`` moves an ``IDLE_LIMIT`` write (0 to 1) and an
       ``axil_rst_n`` (0 to 16,383) one cycle at a time from R-17 to R+10 of
       an INVITE into a full set whose ways all have age 0, and fails unless
       R-1 to R+3 and a fixed verdict on each side were reached. A message
       whose last beat comes before 4 cycles after the change, and whose
       verdict comes after the write's data beat or the reset, may take
       either limit and nothing else. Every other message takes exactly one.
       ``make early-compare-case`` delays the limit by 16 cycles.
   * - E6
     - The four sets of the early compare were not named. An older BYE that
       makes way w ``CLOSING`` in the younger INVITE's R+1, and an older
       INVITE that takes way w with the younger message's tag, were open.
     - Moderate
     - Section 4.2 of the specification now names the four sets and the
       fields that each write gives. Both cases select the set with the
       posted write, so the INVITE takes the ``CLOSING`` way and the message
       hits way w.
     - Pipeline model, early set and choice equal to the whole-set merge at
       X1 in every state. ``make model-case`` with the posted write left
       out. ``test=media``, CANCEL and then an INVITE into the full set back
       to back. ``test=bucket``, four new dialogs of one set back to back.
   * - E7
     - Tie-breaks between free ways, ``CLOSING`` ways and equal activities
       were not in the changed text.
     - Moderate
     - None. VFV slice interface and behaviour, section 3.4, takes the
       lowest-numbered way in each case, and the compares keep that order.
     - Pipeline model, equal activities at two bits. ``test=dialogs``:
       four INVITEs in one tick and two more at ``IDLE_LIMIT`` 0, each of
       which takes way 0, and two ``CLOSING`` ways (1 and 3) in one set at
       limits 16,383 and 0, taken in that order. RTP to the old offers and
       OPTIONS to the old dialogs show the way taken.
       ``make early-compare-case`` gives equal idle times to the higher way.
   * - E8
     - Nothing said that an issued job never waits between R and X2 under
       ``m_axis_tready`` backpressure or a full verdict queue.
     - Moderate
     - Section 4.1 of the specification now states that issue is the only
       point at which a job waits. The verdict queue has an entry for every
       beat of the egress buffer, so it needs no issue condition.
     - ``test=backpressure``, with SIP and RTP traffic under a toggling,
       random and long-stopped ``m_axis_tready``, and with the ready low
       for 1 to 24 cycles from each cycle R to R+7 of a CANCEL whose R+1
       meets the posted write of its own INVITE, followed by an INVITE that
       meets the CANCEL's write and by RTP to a live call.
       ``make early-compare-case`` lets the egress skid register drop a
       verdict beat.
   * - E9
     - A post that coalesces into an entry that drains in the same cycle had
       no stated outcome (messages of one dialog issued at R, R+2 and R+4).
     - Minor
     - Section 4.2 of the specification now states it. The post becomes the
       new pending write, the older one reaches the SRAM, and a merge takes
       the pending write first.
     - Pipeline model. ``test=bucket``, one dialog at every spacing with
       exact token counts. ``make table-compare`` on the final tables.
   * - E10
     - None. The ordering holds when at most one dialog write is pending at
       any SIP message's R+1.
     - None
     - The pipeline model checks that invariant, and the dialog table
       asserts that a post never meets an undrained write.
     - Pipeline model, invariant of one pending dialog write.
       ``make bench-assert`` runs every bench run with the assertions of the
       RTL compiled in. ``make bench-assert-case`` shows the dialog table's
       assertion firing when a write no longer drains in the read-data
       cycle.
   * - E11
     - The pipeline model carried the new scheme without checking it
       against the merge of the whole set at X1.
     - Minor
     - The model now compares the early set and way choice with the
       whole-set merge at X1, and the idle compares with the subtraction at
       two bits of activity for every limit.
     - ``make model``. ``make model-case`` with two planted faults.
   * - E12
     - None. The latency targets are still met.
     - None
     - None needed. No cycle was added (VFV slice design specification,
       section 3.3).
     - ``test=workload``, which measures 14 cycles for the SIP verdict.
   * - E13
     - No timing budget was given for the new R+1 logic.
     - Minor
     - Section 9.2 of the specification now gives it as an estimate, 408 ps
       of logic on the synthesized netlist at SS against the 590 ps left
       after the fakeram.
     - Setup of the synthesized netlist at SS with ideal clocks. Sign-off
       timing of the next routed run.

4. Review of the clock trees
============================

The rebuilt clock trees (VFV slice specification, section 5.3) were reviewed
against the requirements and the specification alone, by hand with the
specification's figures. The findings are K1 to K5 below. The cases that held
are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The slew split put a BUFx16f in series on 31 nets at the tree stage
       and on more nets at global route, so those branches were a stage
       (about 31 ps at SS) later than the rest, against the claim of equal
       depth. A port register accepted at 30 ps after the mean on a branch
       split later lands at about 61 ps, outside the 44 ps window, and a
       hold path from an unsplit to a split leaf at FF loses about 23 ps
       more than the 35 ps that a direct link launches.
     - Serious
     - The split now copies the net's driver (tree buffer or gate copy) for
       each group of loads, fed from the same inputs, so no register gains
       a stage. Only the trunk, SRAM clock nets and port nets, which are
       common to all their registers, keep a buffer in series.
     - Explore ``c3`` (35 drivers copied, 6 in series). Trial ``t6`` at the
       tree stage and global route: arrivals, port window and hold, with the
       project's clock-arrival and clock slew checks.
   * - K2
     - With a gate copy driving its group on one net, the port register
       step has no earlier net of the same gate to move a late register to,
       and a move onto an ungated net would change what the register
       captures.
     - Moderate
     - No change of function is possible: the step takes as a register's
       gate the first cell above its net that is not a buffer, so a gated
       register is only moved to a net under its own gate copy. Fewer moves
       remain possible. A new copy of the register's gate fed from an
       earlier net is left open.
     - Sign-off's equivalence check of the final netlist. The port window
       of the clock-arrival check at SS and FF.
   * - K3
     - The stage table summed to 319.2 ps late, while the text gave 294.2 ps
       as the register's arrival, and 294.2 ps on the placement estimate
       leaves nothing for the 3.5% to 11% that run L's latest register grew
       to extraction and global routes.
     - Moderate
     - The table now gives the early arrival too (270.0 ps); the target is
       held to their mean, which is the check's figure. The miss on global
       routes is reported by trial, and detailed routing waits until the
       target is met there.
     - Trials ``t2`` to ``t6`` on global routes; the release run's
       clock-arrival check on extracted parasitics.
   * - K4
     - The ``axil_clk`` chain is sized at SS only. The reviewer's estimate
       had the chain, mostly cell delay, scale by about 0.51 to FF against
       0.75 for the ``clk`` tree, 31 to 38 ps apart at FF.
     - Moderate
     - None needed on the trials' figures: the chain is of the tree's own
       BUFx12f, and on global routes the ``axil_clk`` mean was 18.8 and
       21.1 ps early at FF (``t2``, ``t4``), against 30 ps.
     - The clock-arrival check at FF (``axil_clk`` matching), and sign-off's
       hold between the clocks at FF in both modes.
   * - K5
     - The clock terms of the budget tables were too small for the new
       tree: 10 ps on register paths across root branches (about 21 ps of
       OCV), 30 ps between the clocks (OCV on the whole insertion on top),
       and 40 ps for the ``m_axis_tready`` gate enables, which are clocked
       one ICGx5 stage (32 ps) before registers that can be 44 ps early.
       The cell figures were those of the ICGx1, and the cell list left out
       the ICGx5 and BUFx24.
     - Minor
     - The ``m_axis_tready`` row of section 9.3 now takes 76 ps for the
       clock, and section 9.4 lists every tree cell. The internal path rows
       stay as planning figures, because sign-off times every path with
       propagated clocks and 5% OCV.
     - Sign-off timing of the release run, by path group.

Cases that held: hold between registers on one leaf buffer (the 7 ps between
a BUFx12f and an ICGx5 leaf driver, about 3 ps of OCV and 8 ps of uncertainty
against 35 ps of clock to output at FF), scan shift (no chain crosses clocks,
and the scan enable opens every gate copy), the grid and bumps at the moved
``clk`` pin (the channel lies between the footprints of two bumps, and the M7
straps leave about 9.5 um free in every 10.8 um), and the distance from the pin
to the root (99 um against about 98 um). The reviewer found that a double-width,
double-spacing rule on the upper tree would cost about 0.6% of the west half's
M4 to M7 tracks, so the cost is not the reason for having none. The reason is
that the splits hold the slew without it (trial ``t4``, every tree pin under
52 ps at SS on global routes). After the review, trial ``t8``'s split on global
routes left 8 tree pins over 60 ps, and that reason no longer held. A wider
wire is not legal on M4 in this kit (its rules M4.W.3 and V3.M4.AUX.2 forbid
twice the minimum width and a via narrower than its wire), so the nets between
tree buffers were moved to M6 and M7 instead, whose resistance is about 40%
lower (specification, section 5.3; trials ``t11`` and ``t12``).
