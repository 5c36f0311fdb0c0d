.. -----------------------------------------------------------------------------
.. doc/specification.rst    VFV slice design specification
.. -----------------------------------------------------------------------------

=======================
VFV slice specification
=======================

1. Design
=========

The voice-flood validator (VFV) is one slice of the session border scrubbing
ASIC, which has one slice per 200GbE port. It takes the parser's 256-bit
AXI4-Stream, follows SIP dialogs and the RTP endpoints that their SDP bodies
offer, and marks every packet admit, drop or rate-limited on a matching egress
stream in arrival order. The ports, registers and verdict rules are given in VFV
slice interface and behaviour. The slice is built flat in ASAP7 as one level,
``vfv``, with 12 SRAM macros.

The main figures of the design are listed below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Core clock                 1.125 GHz (888.8 ps)
AXI4-Lite clock            562.5 MHz (1777.6 ps), core clock divided by two
Scan shift clock           100 MHz on both clock ports
Timing corners             SS 0.63 V 100 C, and FF for hold, with 5% OCV
Throughput                 One 32-byte segment a cycle without stalls
RTP verdict                10 cycles, first beat in to first beat out
SIP verdict                14 cycles, last beat in to last beat out
Placed instances           Target about 50,000 (estimate in section 10)
SRAM macros                8 of fakeram_256x64, 4 of fakeram7_256x32
Starting utilization       54%
Static IR drop             3% a rail at 1.25 times peak power (2.4% at peak)
Threshold voltages         LVT, SLVT at most 28% of cells
=========================  ====================================================

Every input lands in a register at the block edge and every output leaves a
register, so no path runs from an input port to an output port. The only logic
between a port and its register is the handshake enable that AXI requires:
``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` enable their output
registers through one gate level or a clock-gate enable.

The verdict of an RTP or other packet travels in ``m_axis_tuser`` on its first
beat. The verdict of a SIP message travels on its last beat, so the block never
holds a whole SIP message. The beats behind a beat that waits for its verdict
wait in the egress buffer.

2. Units and memories
=====================

2.1 Units
---------

The block contains the units below, one module per file. The SRAMs and clock
gates sit behind wrappers.

=======================  ======================  ===============================================
Unit                     Module                  Function
=======================  ======================  ===============================================
Ingress                  ``vfv_ingress``         Port registers, ``s_axis_tready``, framing, runt
                                                 and class, null byte compaction for the
                                                 scanner, tick counter, discard after reset
SIP scanner              ``vfv_sip_scanner``     Request or status line, Call-ID ring sums,
                                                 ``c=IN IP4`` address, ``m=audio`` port, across
                                                 segments
Hash                     ``vfv_hash``            Seed copy, dialog index and tag, media index
Verdict                  ``vfv_verdict``         Job queue, in-order issue, verdict stream,
                                                 counter events, clear and sweep
Dialog table             ``vfv_dialog_table``    4 dialog ways, write window, tag compare, way
                                                 allocation, dialog state machine
Rate table               ``vfv_rate_table``      4 rate banks, write window, bucket refill and
                                                 charge
Media table              ``vfv_media_table``     4 media ways, insert window, valid flops, RTP
                                                 lookup and packet counts
Egress                   ``vfv_egress``          Egress buffer, verdict merge, ``m_axis``
                                                 registers and skid register
Control                  ``vfv_csr``             AXI4-Lite slave, registers, counters, interrupt
SRAM wrappers            ``vfv_sram_256x64``,    One fakeram each
                         ``vfv_sram_256x32``
Clock gate wrapper       ``vfv_clock_gate``      One ``ICGx1_ASAP7_75t_L``
=======================  ======================  ===============================================

2.2 Table entries
-----------------

Each table word is written whole, because the fakeram has no write mask. The
fields of the three entries are given below, most significant first.

==========  ==================================================  =====
Table       Fields (bits)                                       Width
==========  ==================================================  =====
Dialog      valid (1), tag (24), state (3), offer pointer       64
            (11), answer pointer (11), activity (14)
Rate        last refill time (20), tokens (12)                  32
Media       valid (1), IPv4 address (32), UDP port (16),        64
            packet count (15)
==========  ==================================================  =====

A media pointer holds a valid bit, a way (2 bits) and a media index (8 bits).
Rate bank w holds the bucket of dialog way w, so all four banks are read with
the dialog ways and the hit way selects one. The 1,024 valid bits of the media
table (256 sets of 4 ways) are also kept in flops, so that a SIP message's media
way is chosen at its decision and written into the dialog entry with it.

2.3 Memories
------------

The 12 macros are listed below with their instance names in the flat netlist.

======================================  ===============  ==========  ==============
Instance                                Macro            Size        Holds
======================================  ===============  ==========  ==============
``u_dialog_table.u_way0.u_macro`` to    fakeram_256x64   256 x 64    Dialog ways
``u_dialog_table.u_way3.u_macro``
``u_rate_table.u_bank0.u_macro`` to     fakeram7_256x32  256 x 32    Token buckets
``u_rate_table.u_bank3.u_macro``
``u_media_table.u_way0.u_macro`` to     fakeram_256x64   256 x 64    Media ways
``u_media_table.u_way3.u_macro``
======================================  ===============  ==========  ==============

Each fakeram is single ported, with one read or one write a cycle. An address
presented in cycle t gives read data in cycle t+1 only, 218 ps after the clock.
The read data of a write cycle is the old word and is not used. The fakeram
views are typical only, so every timing and power figure that rests on them is
an estimate.

Every packet that reads a table is at least two segments long (a 64-byte
frame), so a stream of packets reads a table at most every other cycle on
average, and posted writes drain in the cycles between reads. Shorter SIP and
RTP packets are dropped as runts without a table access.

3. Pipeline
===========

3.1 Front end
-------------

Cycle 0 is the cycle in which an accepted beat is held in the ingress port
registers. In cycle 1 the ingress sends the beat to the egress buffer, a
compacted copy of it to the SIP scanner, and a first-beat descriptor to the
hash unit. The descriptor carries a fixed verdict for other packets, runts and
packets marked ``CLEARING``, or the RTP key, or a SIP marker. The hash unit
registers one job per packet for cycle 3, in arrival order, with the media
index of an RTP key mixed over cycles 1 and 2, because the two 32-bit additions
of the mix do not fit one cycle. A SIP message's scan result (kind, dialog
index and tag, SDP endpoint and its media index, and the tick of its last
beat) follows in cycle 6 after its last beat: three scanner stages and two
mixing stages. A message with null bytes takes the same cycles as one without.

In the scanner's copy of each beat, the payload bytes with ``tkeep`` set move
down to be contiguous from the payload's first lane in that beat (the lane of
``offset`` in the beat that holds it, lane 0 in later beats). Lanes before
``offset`` keep their bytes. The copy's ``tkeep`` marks exactly the lanes that
hold bytes, and a count gives the lane after the last of them. The null bytes
are counted in groups of four lanes. A first level of selection packs each
group, and three more move each group down by the null bytes of the groups
below it, low base-4 digit first, so no two bytes meet in a level. The
payload-lane mask, the null lanes and the counts within each group are found
in cycle 0, from the inputs and the packet state after the beat in the port
registers, and are registered beside the beat. Cycle 1 thus holds only the
sums over the groups and the selection levels, and the lane count is a tree
sum of the group counts. No byte is carried into
the next beat, so the copy leaves in the same cycle as the beat. A beat
without null bytes reaches the scanner unchanged, and the egress keeps the
original beats.

3.2 RTP path
------------

The RTP path is timed from the first beat accepted on ``s_axis`` (cycle 0) to
the same beat, with its verdict, accepted on ``m_axis``. The steps are listed
below for a packet that finds the job queue empty.

=====  ======================================================================
Cycle  RTP step
=====  ======================================================================
0      First beat and ``tuser`` held in the ingress port registers
1      Beat enters the egress buffer, first half of the media hash
2      Second half of the media hash
3      Job registered and issued, the four media ways read at the media index
4      Ways compared with the key
5      Merge with the media window, count write posted on a hit
6      Lookup result registered
7      Verdict issued in order
8      Verdict merged into the first beat at the egress buffer head
9      First beat accepted on ``m_axis``
=====  ======================================================================

The budget is 10 cycles whatever the packet's length, when no older SIP verdict
is pending and the egress buffer holds no backlog that one left. The workload
run measures 9 cycles, so one spare cycle is left for a transport register.

3.3 SIP path
------------

The SIP path is timed from the message's last beat accepted (cycle 0) to the
same beat on ``m_axis``. Issue is in cycle R = 6 at the earliest, and the
decision stages are named X1 (R+2) and X2 (R+3).

=====  ======================================================================
Cycle  SIP step
=====  ======================================================================
0      Last beat held in the ingress port registers
1-3    Scanner stages: window matches, lane state, ring sums and field conversion
4-5    Call-ID ring sums mixed to dialog index and tag, media hash of the SDP
       endpoint
6      Scan result registered, issue (R), dialog ways and rate banks read
7      Read data (R+1): tag and idle compares of the dialog set, against the
       read ways and the dialog writes pending and posted in this cycle
8      X1 (R+2): merge with the dialog and rate windows, way choice from
       the compares, media valid bits of the SDP set and of the dialog's
       pointers
9      X2 (R+3): state machine, bucket refill and charge, media way choice
       and decision, with the dialog, rate and media writes posted
10     Verdict issued in order
11     Verdict merged into the last beat at the egress buffer head
12     Last beat registered on ``m_axis``
=====  ======================================================================

The budget is 14 cycles, when no older SIP message is still undecided. A lone
message takes 13 cycles. Under the workload, where the last beat can wait in
the egress buffer behind the backlog that an earlier SIP verdict left, the
worst measured is 14, so no cycle is spare.

The scanner reads a message as its kept bytes in order. In a beat that is not
the last, the lanes above the last kept byte are a gap: they end no line, hold
no byte, and every chain (Call-ID skip and value, address run, digit runs)
passes through them, so the text goes on at the first payload lane of the
next beat. In the last beat the payload ends after the last kept byte. Items
that span beats take their history from the last kept bytes, not from the top
lanes: the window's 10-byte tail and the lookbehinds of digits, dots, run
values, address matches, port matches and part ends. A CR at the last kept
lane is held, through beats without kept bytes, until the next kept byte shows
whether it ends the line. The start line is found by payload byte number,
and the Call-ID's position, 255-byte cap and length count kept bytes. The
lane chains of stage B are prefix trees whose levels are kept as nets
through synthesis, because mapping otherwise rebuilds them as ripple chains
about 30 gates deep.

The scanner's third stage sums the Call-ID into the three rings of interface
section 3.8. Each lane's byte is keyed and passed through the S-box, and is
wired to a fixed place in each ring (lane j at bit (8 * j) mod m). The lanes'
sum is then rotated by 8 times the Call-ID position of the segment's lane 0,
mod m. That rotation starts at minus 8 times the start lane and grows by 8
times the kept bytes of each beat. It is taken from the previous beat's stage
C registers, because the start lane is known only late in stage B. The key
byte of lane j is the seed byte of its position mod 4, so the seed is rotated
by whole bytes per beat. The 255-byte cap is decoded from the same position
into a lane mask in stage B and registered for stage C. A held CR that turns out to be a value byte is summed at its own
position, as lane -1 of the next beat.

The hash unit takes the three ring sums and the length in two stages, given
below.

=====  ======================================================================
Stage  Work
=====  ======================================================================
1      ``mix_first`` of the three ring words side by side, and of the SDP
       endpoint
2      XOR of the three results with the rotations of section 3.8, then
       ``mix_second``, giving the dialog index and tag
=====  ======================================================================

Neither stage has two additions in series. The seed copy is loaded only at a
sweep, so it is stable while a message is in the scanner and the hash unit.

3.4 Egress
----------

Beats enter the egress buffer (``EGRESS_DEPTH``, 20 beats) in cycle 1. The head
beat leaves when it is not a verdict beat, or when the verdict queue holds its
verdict, which is then written into ``m_axis_tuser[119:113]``. The buffer
raises a registered almost-full flag at 16 beats, and the ingress stalls while
it is raised. With ``m_axis_tready`` high the buffer holds at most the beats
that arrive while a SIP message's last beat waits for its verdict, about 11.

4. In-order engine
==================

4.1 Issue
---------

Jobs leave the job queue (32 entries) one at a time in arrival order, and
verdicts leave the verdict unit in the same order, at most one a cycle. The
issue of each kind of job is given below, with R as its issue cycle.

===========  ===================  ============================  ===========
Job          Table access         Decision and posted writes    Next issue
===========  ===================  ============================  ===========
Fixed        None                 Verdict at R                  R+1
RTP          Media ways read at   Compare at R+2, count write   R+1
             R                    posted at R+2, result R+3
SIP          Dialog ways and      X2 at R+3, with the dialog,   R+2
             rate banks read at   rate and media writes
             R                    posted at R+3
===========  ===================  ============================  ===========

A SIP job waits at the queue head until its scan result is present. A malformed
SIP message takes its verdict at once, with no table access. The verdict unit
does not issue a SIP message unless the media window has room for three updates
and the count writes in flight, nor an RTP packet without room for its count
write.

Issue is the only point at which a job waits. From R on, every stage of a job
advances each cycle, and its verdict needs no room downstream, because the
verdict beat entered the egress buffer in cycle 1 and the verdict queue has an
entry for every beat of the buffer. ``m_axis_tready`` stops only the egress,
and reaches the engine through the ingress stall of section 3.4.

4.2 Write windows and forwarding
--------------------------------

Each table has a write window. Posted writes (index, way and data) are kept in
decision order and coalesced per location, so a later write to an index and way
replaces the data of the pending one. A pending write drains to its SRAM in a
cycle in which that table does not read, in the order of section 4.4 for the
media table, and after its drain it stays visible for forwarding for two more
cycles. In the dialog and rate windows, a write posted in the cycle in which
the pending write of its location drains becomes the new pending write, and the
older one still reaches the SRAM. A merge takes the pending write ahead of a
drained copy of the same location.

A merge takes, for each way, the pending or recently drained write of that
index and way, else the SRAM read data. The dialog and rate merge is at X1
(R+2). The media merge of a lookup runs in R+1 and R+2. Every merge at R+2
includes the writes posted up to R+1.

The dialog merge takes its compares one cycle early. In R+1 the valid bit,
tag, state and activity of every way are taken from the read word, from the
pending write and from the write that X2 posts in that cycle, each write only
when it is for the message's index. Four sets can result: the ways as read,
the read ways with the pending write in its way, the read ways with the posted
write in its way, and the read ways with both, where the posted write takes a
shared way. A written entry is always valid, because only an admitted message
posts a dialog write. For each set the hit way and the lowest free and lowest
``CLOSING`` ways are found, and the idle order of every pair of ways and the
idle limit of every way are compared. Whether each write is for the index is
also known in R+1, so X1 selects one set and makes the way choice from its
compares. The state and media pointers of the chosen way come from the read
word, in which a pending write for the index has replaced its way, and from the
posted write, which X1 takes from the window.

The dialog window holds at most one write. SIP issues are two cycles apart and
a write drains in any cycle without a read, so an older write drains no later
than the cycle of a new post. A pending write that drains in R+1 and one that
stays pending to R+2 therefore give the same set, and the choice is the one
that a merge of the whole set at X1 would make. The pipeline model (section
4.7) checks both statements in every state that it reaches.

The idle compares take now as bits 19:6 of the message's own tick, which its
scan result carries, and ``IDLE_LIMIT`` as it stands in R+1. They use the
stored activity without a subtraction. An activity above now has wrapped, and
its idle time is longer than that of any activity that has not. Between two
activities on the same side of now, the lower one has been idle longer. A way
has been idle for at least ``IDLE_LIMIT`` in the cases below.

=========================  ==================================================
Now                        Activity
=========================  ==================================================
``now >= IDLE_LIMIT``      Wrapped, or at most ``now - IDLE_LIMIT``
``now < IDLE_LIMIT``       Wrapped, and at most ``now - IDLE_LIMIT + 2^14``
=========================  ==================================================

This is the rule ``(now - activity) mod 2^14 >= IDLE_LIMIT`` of VFV slice
interface and behaviour, section 3.4. A wrapped activity is therefore not
always old enough. With ``IDLE_LIMIT`` at 100 and now at 5, an activity of
16,380 has been idle for 9 units and its way is not replaced.

``IDLE_LIMIT`` changes at the ``axil_clk`` edge that raises ``s_axil_bvalid``,
and returns to 0x3FFF during ``axil_rst_n``. A message whose R+1 falls after
that edge uses the new value. R+1 comes at least 7 cycles after the last beat,
and later when older jobs queue, so a message whose last beat is accepted
before the write response can take either value.

The media valid flops are updated in the cycle in which the media updates are
posted, and are read by the next SIP message at its X1.

4.3 Ordering
------------

With these spacings each decision sees every older one. Let an older job issue
in R and the next job in R' no earlier than R+2 after a SIP job and R+1 after an
RTP job. The younger job merges at R'+2 with every write posted up to R'+1. An
older SIP job posts at R+3, which is no later than R'+1. An older RTP job posts
its count write at R+2, which is also no later than R'+1.

A write that the merge must see is in one of three places: pending in the
window, drained in the last two cycles, or already in the SRAM when the younger
job read it. A write drained in cycle t is in the SRAM for any read after t.
Any read issued before t is used at its R'+2, at most t+1, so it still finds the
write in the drained entries. Without the two drained entries a write could
leave the window between a younger job's read and its use. That case was found
in review (VFV slice design review, S1). With one token left, request A of a
dialog ends in cycle 0 and request C of the same dialog in cycle 4. C reads in
cycle 10 while A's write is still posted, A's write drains in cycle 11, and C
would have used the old bucket in cycle 12. Three queued 64-byte RTP packets to
endpoints E, F and E, issued in consecutive cycles, would lose a count
increment in the same way.

The hazards of the block and the mechanism that covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Hazard
     - Mechanism
   * - Two SIP messages of one dialog, any spacing
     - Next issue at R+2, merge at X1 with the dialog and rate windows, drained
       writes visible for two cycles. The younger message refills from the
       older one's bucket.
   * - Two new dialogs in one set
     - The younger message's merge covers the whole set, so it allocates with
       the older one's way taken.
   * - RTP after the end of an accepted SIP message
     - The RTP job issues after the SIP job, and its media merge includes the
       SIP message's updates, whether pending, drained or written.
   * - RTP after an accepted BYE
     - Both media entries of the dialog are removed. Each removal clears its
       valid flop when posted, and the lookup takes an entry only where its
       valid flop is set.
   * - Back-to-back RTP to one endpoint
     - The count write is posted at R+2 and the next lookup merges at R+2 or
       later.
   * - Count write and an insert or removal of the same entry
     - Writes are coalesced per location in decision order. A newer insert or
       removal replaces the pending count write, and a count write replaces
       an older pending insert. A count write is computed from a merged entry
       that already holds every older update, so nothing is lost.
   * - Write drained between a younger job's read and its use
     - Drained writes stay visible for forwarding for two cycles (S1).
   * - Media set full
     - ``MEDIA_FULL`` drop, nothing evicted, so no dialog pointer can name
       another call's entry.
   * - Dialog set full
     - Replacement of a ``CLOSING`` or idle dialog, else ``DIALOG_FULL``
       (section 4.5).
   * - Table clear under traffic
     - ``CLEARING`` drops, drain, then the sweep (section 4.6).

4.4 Insert window
-----------------

The media window holds the media updates of SIP messages between their
decision and their write. A message makes at most three updates. A new dialog
that replaces another removes the old dialog's offer and answer entries and
inserts its own offer. Any other message makes at most two, a removal and an
insert on one side or the removal of both entries. Each update already has its
way. A removal clears the entry's valid flop when it is posted and writes no
SRAM word, because a lookup takes an entry from any source below the post
register only where its valid flop is set. The word of a removed entry keeps
its old data until an insert or the sweep writes it. A message therefore
leaves one insert in the window at most, and its drain is one write.

The window depth is set by D, the number of SIP messages whose inserts it holds.
Any value from 8 to 24 is accepted, and D = 8 is used, because it comes
nearest the estimate of 50,000 placed instances (section 10). The window has a
row for the insert of each of D+2 messages plus 8 count entries. The two extra
rows cover the SIP decisions already issued when the registered full flag
rises. A message without an insert takes no row. The window reports full when
more than D rows are taken, and the ingress stalls while it is full. A SIP decision is not issued without a free row, so
the window never overflows.

Each media way is a port of its own. A lookup or the sweep takes all four
ways, and writes use the other cycles. In such a cycle one count entry, picked
in the cycle before, writes its way first. The insert of the oldest row is
written if the count write leaves its way free. A row can drain from the
second cycle after its post, and the next row from the second cycle after the
insert of a row drains or is replaced, so one cycle is lost between rows. A
count write delays an insert only in its own way, by one cycle for each count
write of that way.

Under the sustained 64-byte RTP flood with one SIP message in eight packets,
each 16 cycles hold 7 lookups and 9 cycles without one. If every hit entry and
every insert lies in one way, that way needs 7 count writes, 1 insert and the
cycle lost between rows, which is 9, so the window does not grow.

A count write replaces a pending insert of its way and index, which its merged
entry already holds, and a later insert or removal of that location replaces a
pending count entry (section 4.3). A location is therefore pending in one place
at most, and a count write never waits for an older insert. Count writes to one
location join in one entry, so the 8 count entries limit only the number of
distinct locations awaiting a write.

4.5 Dialog and media decisions
------------------------------

The rules are those of VFV slice interface and behaviour, sections 3.4 to 3.6.
Two of them were settled in review and are restated here because the pipeline
must implement them in one decision.

A new INVITE that finds its dialog set full replaces a ``CLOSING`` dialog, or
else the dialog whose last activity is oldest, provided that it has been idle
for at least ``IDLE_LIMIT``. The replaced dialog's media entries are removed in
the same decision, so that decision makes up to three media updates. Otherwise
the INVITE is dropped with ``DIALOG_FULL`` (S3). Idle time is counted modulo
2^14 units of 64 ticks, that is 2^20 ticks or 1.05 s at the reset value of
``TOKEN_PERIOD``, so a dialog idle for longer is seen as idle for the remainder
only.

When a side's media pointer is valid and its media index equals that of the new
endpoint, the entry is rewritten in place. Otherwise the old entry is removed
with the new insert. A 183 and then a 200 OK with the same SDP therefore leave
one entry, and a BYE removes it (S2). The media way of an insert is chosen at X2
from the valid flops as they will be after the message's own removals.

4.6 Clear and sweep
-------------------

A sweep runs after ``rst_n`` and after a clear command. It loads the seed copy
from ``HASH_SEED`` and then writes zero to one index of every way and bank each
cycle for 256 cycles, clearing the valid flops and windows as well.

On a clear command, new SIP and RTP packets get a ``CLEARING`` drop with no
table access. Other packets are admitted as usual, and the ingress does not
stall. Older packets are decided, and their posted writes and the media window
drain before the sweep starts. At the end of the sweep the core raises
``CLEAR_DONE`` and lowers ``CLEARING``. No write made with the old seed can
land after the sweep (S4).

The sweep after ``rst_n`` runs with the ingress stalled, sets no
``IRQ_STATUS`` bit, and ``STATUS`` reads ``CLEARING`` and ``DISCARDING`` (0x3)
from the reset until it ends. ``DISCARDING`` then stays set until the
ingress discard after the reset ends. The external timing of both sweeps and
of the discard is given in VFV slice interface and behaviour, sections 5.1 and
5.3.

The core keeps its own copy of the hash seed and loads it only when a sweep
starts, because a seed change under live tables would strand every entry.

4.7 Protocol models
-------------------

The dialog message protocol and the table pipeline are each checked in a Murphi
model before their RTL is written, at the smallest size at which requests
collide: two dialogs in one set, three endpoints in a media set of two ways,
and D = 2. In the dialog model a message that a state does not expect is an
error. The pipeline model steps cycle by cycle with all three tables and only
the stalls and forwarding stated in sections 4.1 and 4.2. Both models check
ownership, data, order and deadlock. ``make model`` runs them outside CI, and
each counterexample becomes a bench test. The pipeline model also checks the
dialog table's idle compares against the subtraction for four ways and every
activity, now and limit at a width of two bits, so that every wrap is reached.

5. Clocks and resets
====================

5.1 Clocks
----------

The two clocks are listed below. They are related, and every path between them
is timed. There is no asynchronous input and no synchronizer.

============  ============  ===========  ==============================================
Port          SDC name      Period       Source
============  ============  ===========  ==============================================
``clk``       ``clk``       888.8 ps     Chip clock unit
``axil_clk``  ``axil_clk``  1777.6 ps    ``clk`` divided by two outside the block,
                                         rising edges aligned
============  ============  ===========  ==============================================

A path between the two clocks is timed over one core period (888.8 ps), because
every rising edge of ``axil_clk`` coincides with one of ``clk``.

5.2 Resets
----------

Both resets are synchronous and active low, because the ASAP7 scan flops have
no asynchronous reset. Each ready register (``s_axis_tready``,
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``) is cleared by its
reset port directly, and the logic behind it by a copy of that reset taken
through one flop of its clock. A transfer taken at the first edge at which the
reset is sampled is therefore taken by running logic, and the logic is reset
one edge later, when the ready register is already low. At the end of a reset
the ready register and the copy are released at the same edge, so the first
transfer after it meets running logic. The ``m_axis_tvalid`` register is also
cleared by ``rst_n`` directly, so no beat leaves after the first reset edge.

The minimum lengths are given below.

==============  ==================  ==========================================
Reset           Minimum             Reason
==============  ==================  ==========================================
``axil_rst_n``  2 ``axil_clk``      One edge clears the ready registers, the
                cycles              next the logic through the copy, while the
                                    ready registers are still held
``rst_n``       4 core cycles       The AXI4-Lite ready registers also stop on
                                    ``rst_n``, and 4 core cycles contain two
                                    ``axil_clk`` edges whatever the phase
==============  ==================  ==========================================

With these lengths there is one edge at which every register of the domain,
ready register and logic alike, is in reset.

After ``rst_n`` the core runs the sweep of section 4.6 with ``s_axis_tready``
low, loading the seed copy at its start. The ingress then discards beats up to
and including the next ``tlast`` and counts them in ``DISCARD_BEATS``, because
the parser is not reset with the slice. A packet being sent on ``m_axis`` is
cut without ``tlast``. The AXI4-Lite port accepts no transfer while either
reset is asserted.

``axil_rst_n`` alone returns the AXI4-Lite registers to their reset values and
leaves the core's seed copy, the tables, the counters and both streams as they
were. Neither reset alone may start a clear. The clear command crosses to the
core as a toggle, so both sides of the toggle must agree after either reset.

5.3 Clock trees
---------------

Both trees are built in the same way, and ``clk`` is described here. Its
registers and gates cover the whole L, so the tree is an H-tree from a root at
the middle of its sinks, about (127, 82) um. Every register, gated or not, is
driven by a leaf driver near it: a copy of its clock gate, or for an ungated
register a buffer of its group. The tree builder sees only these leaf drivers,
so every register has the same number of stages above it and no branch needs
balancing stages. The stages from the pin to a register at SS are listed below,
with the late (5% derated) delays of the latest register at the end of the tree
stage of trial ``t6``, the flow of this specification on its own placement
(placement estimates).

=====  ========================  ===============================  ==========
Stage  Cell                      Drives                           Delay (ps)
=====  ========================  ===============================  ==========
0      Port                      Entry buffer                     10.2
1      Entry, BUFx16f            Trunk, first half                22.1
2      Trunk, BUFx16f            Trunk, second half               28.7
3      Root, BUFx16f             Two H-tree branches              30.0
4-6    H-tree, BUFx16f           Two to five branches each        111.1
7      H-tree, BUFx16f           Nine leaf buffers                33.5
8      Leaf, BUFx16f             Nine leaf drivers                33.4
9      Gate copy, ICGx5          14 registers                     40.5
=====  ========================  ===============================  ==========

The late arrival is 309.5 ps and the early one 262.9 ps. The 300 ps target is
held to their mean, which the project's clock-arrival check reads as 284.7 ps,
and the mean over every register is 264.4 ps. Stage 6 on this path is a copy
that the slew split made of an H-tree buffer, and its 53.5 ps include the
longer wire from its parent. Global routes and extraction move these figures
(the wire model below).

The entry
    The ``clk`` pin sits on M7 at x = 144.4 um of the south edge, in the 8 um
    channel between media ways 2 and 3, which is the point of the south edge
    nearest to the root that no macro covers (about 98 um from it). The port
    drives one BUFx16f in the first row above the pin, and that buffer drives
    the trunk to the root. The trunk's slew at its end is over the build
    target on a 98 um wire, so the split below puts one BUFx16f half-way
    along it. The tree builder is given only the net below a placeholder
    root buffer. It moves that buffer to the middle of the sinks and adds its
    own root beside it, so the placeholder is removed once the tree is built.
    The release 1.1 pin at x = 167 um was reached through three buffers in
    88 ps. ``axil_clk`` keeps its pin at x = 40.4 um and gets the same entry
    buffer.

Leaf drivers
    Every clock gate is copied for each group of its registers that fits in
    16 um and 16 registers, with the same clock, enable and scan enable. Each
    copy is an ICGx5 SLVT at the centroid of its group and drives the group
    directly. The gates' SE pins on each scan enable net are grouped the same
    way, up to 12 pins within 16 um, each group behind a BUFx4f LVT at its
    centroid, and those buffers again, up to 12 within 48 um, where a net's
    buffers do not fit one such group. The 157 gates of the RTL become 2,471 gates in trial ``t6``. The ungated
    registers are grouped in the same way, each group behind a BUFx12f SLVT
    at its centroid (317 groups). The tree builder takes at most 8 leaf
    drivers on a leaf buffer within 30 um. A BUFx12f stage is about 7 ps
    faster than a gate copy, so the ungated registers arrive a few
    picoseconds early, well inside the hold uncertainty. The egress output
    and skid gates are copied too. Their copies are clocked one gate stage
    before their registers, which section 9.3 takes from the
    ``m_axis_tready`` budget, so no delay is added ahead of them.

SRAM clock pins
    An SRAM clock pin loads 25 fF, more than a leaf of registers. It is taken
    off the tree before the tree is built, and afterwards driven by a BUFx24
    of its own, fed from the input of the leaf driver of the nearest register
    that shared its clock net and placed beside that driver, so that the SRAM
    is clocked with its registers.

Wire model and layers
    The tree builder and the flow's clock steps estimate clock wires with the
    resistance and capacitance of M5 (19.3 ohm/um and 0.172 fF/um). The
    global router gives the clock layer range only to clock nets that reach
    no register, gate or SRAM clock pin, the nets between tree buffers (141
    of 3,306 clock nets in trial ``t8``, 4.6 mm of the clock nets' 49 mm
    half-perimeter, up to 114 um long). Leaf nets take the signal range, M2
    to M7. The nets between tree buffers take M6 and M7 (11.9 and
    12.5 ohm/um, against 20.3 and 19.3 ohm/um on M4 and M5). With the range
    at M4 to M7 their guides lay mostly on M4 and M5 (6.3 mm, against 0.9 mm
    on M6 and M7, in trial ``t8``), and those wires held every tree pin over
    the slew limit on global routes there. On ``t8``'s tree with the same
    split, M6 and M7 took the worst tree pin on global routes from 76.7 to
    52.6 ps at SS and the latest register from 294.4 to 279.7 ps (trials
    ``t11`` and ``t12``); the routing demand fell from 35.00% to 34.84%, M6
    rose from 32.5% to 33.6% and M7 from 2.9% to 3.3%, with no overflow.

    The model was checked against run ``L``'s tree, rebuilt from the same
    flow to global route (run ``Lg``), since run ``L``'s final database was
    not on the machine. Over its 2,945 clock nets the global-route slew at
    the far load was a median 1.03 times the estimate, and 15 nets read over
    55 ps. Those are nets of 2 to 16 loads whose routes went round macros, up
    to 4 times their estimated slew, and SRAM clock nets. On run ``L``'s tree
    the mean insertion at SS was 357.5 ps on the tree stage's estimate,
    387.9 ps on global routes and 355.2 ps extracted, and the latest register
    415.6, 460.9 and 444.6 ps, so global routes read the tree about 9% slower
    than extraction. The tree builder built the same tree for another wire
    model, another characterization slew and a lower clock-path transition
    limit (explores ``e3`` and ``e6`` to ``e9``), so the slew is held by the
    steps after it.

    No wider clock wire is used: the kit's rules forbid an M4 wire of twice
    the minimum width (M4.W.3) and a V3 narrower than the M4 wire it lands on
    (V3.M4.AUX.2). The tree builder's own rule, double spacing, stays on the
    root nets.

Slew target
    After the tree is built, every clock net with a load over 50 ps at SS on
    the placement estimate is split, which leaves 10 ps for the routed wires.
    Its loads are cut into two to four groups along the longer side of their
    box, and the net's driver, a tree buffer or a gate copy, is copied for
    every group after the first, fed from the same inputs and placed at the
    group's centroid. Only a net of one load (the trunk, an SRAM clock) or a
    port's net gets a BUFx16f in series, which all its registers share. The
    sparse nets that the estimate misses are found on the global routes:
    before the repairs at global route, every clock net with a load over
    50 ps at SS on global-route parasitics is split once more in the same
    way, a tree buffer there being copied through the resizer's buffer
    insertion. Detailed routing starts only when every tree pin is under
    about 55 ps on global-route parasitics.

The insertion target
    The port budgets of section 9.3 count from the mean arrival of the clock
    at the registers. The chip times a path through a port with the block's
    insertion as clock path that its own register does not share, so the 5%
    OCV acts on it twice, late at the launch and early at the capture, which
    is 10% of the insertion. The integration notes give the chip 30 ps for
    that term, so the insertion is held under 300 ps at SS. At FF the tree is
    about 0.75 times as long and the term about 22 ps.

``axil_clk``
    After the ``clk`` tree is built, BUFx12f stages are added after the
    ``axil_clk`` entry buffer one at a time until the ``axil_clk`` registers'
    mean arrival is within half a stage of the ``clk`` mean at SS. The stages
    are tree buffers, so that the chain scales with the ``clk`` tree at FF.

6. Modes and scan
=================

The block has two modes, listed below. Every port has an input or output delay
in both modes, so that no endpoint is unconstrained.

=======  ============  =====================  ==================================
Mode     ``scan_en``   Clocks                 Port delays
=======  ============  =====================  ==================================
func     0 (case)      888.8 and 1777.6 ps    Functional budgets (section 9.3),
                                              scan ports half a cycle of their
                                              chain's clock each way
shift    1 (case)      10 ns on both ports,   Functional budgets against the
                       in phase               10 ns clocks, scan ports 5 ns
=======  ============  =====================  ==================================

Full scan uses the SDFH mux-D flops. They are swapped in after synthesis,
because the flow cannot replace flops with scan flops on ASAP7. The swap is
made at the floorplan, so that placement sees the scan flop's size and the
enable's load. There are 16 chains. They are first stitched along a Hilbert
curve over the placement after global placement, so that placement sees the
links. After the clock tree is built, they are stitched again leaf by leaf,
so that each link stays on one leaf net where the chain lengths allow, and a
link between leaves runs from a later to an earlier leaf where possible.
The SI pins that still miss hold are then given delay buffers of their own,
and no driver of a functional path is touched. Chains 0 to 14 are on ``clk``, of 1,295 or 1,296
flops in the flow of release 1.2 (run ``T``), and chain 15 on ``axil_clk``
holds its 189 flops. The flow writes the chain list
(``scan_chains.txt``, one flop a line in shift order) beside the database. The
SDFH flop has QN only, so each stage inverts and a chain of odd length inverts
its pattern. Every clock gate is an ICG cell whose SE pin is driven by
``scan_en``, so all gates are open in shift. The SRAM clocks are not gated.

The layout flow times ``scan_en`` as free, with setup from it cut, so that
hold repair covers the chain links in the functional clocks' tree. Sign-off
holds ``scan_en`` by case analysis in each mode.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 1.6:1 bounding box whose northeast corner (35% of the width
and 45% of the height) belongs to the port's MAC. The notch carries no rows,
cells, pins or metal on any layer, and the abstract shows it as an obstruction.
The first outline is 224 x 140 um, with the notch from x = 145.6 um and
y = 77 um to the box corner.

The area of the first outline is derived below.

=====================================  ==============================  ===========
Item                                   Derivation                      um2
=====================================  ==============================  ===========
Bounding box                           224 x 140                       31,360.0
Notch                                  78.4 x 63                       4,939.2
L-shaped area                          31,360.0 - 4,939.2              26,420.8
Dialog and media macros                8 x 16.72 x 42                  5,617.9
Rate macros                            4 x 8.36 x 42                   1,404.5
Macros                                                                 7,022.4
Standard cells (estimate)              50,000 placed at 0.148 um2      7,400
Utilization                            14,422.4 / 26,420.8             54.6%
=====================================  ==============================  ===========

The first synthesis of the full RTL gave 11,850 um2 of cells, so the outline
was derived again at 54%, with the same proportions. The outline in use is
derived below. It is fixed again at RTL freeze from the final synthesis, with
every used bump centre at least 10 um inside the L.

=====================================  ==============================  ===========
Item                                   Derivation                      um2
=====================================  ==============================  ===========
Bounding box                           256 x 160                       40,960.0
Notch from (166.4, 88)                 89.6 x 72                       6,451.2
L-shaped area                          40,960.0 - 6,451.2              34,508.8
Macros                                 as above                        7,022.4
Standard cells at synthesis            79,433 cells (D = 8)            11,162
Utilization at synthesis               18,184.4 / 34,508.8             52.7%
=====================================  ==============================  ===========

The macro rows, pin spans and bumps below are those of the first outline. The
flow places them by query from the outline settings, so at 256 x 160 um the
rows and spans scale with the edges, and the bumps are those of the bump map.

7.2 Macros
----------

The data flows west to east along the lower half of the die, because the egress
pins can only lie below the notch. The macro rows of the first outline are
given below. The fakeram pins lie on the west edge of an unmirrored macro, so
each pair faces its pin edges across an 8 um channel, with the west macro
mirrored (MY), and neighbouring pairs stand back to back.

=================  ===================================  ===============  ==========
Row                Pairs, west to east                  x (um)           y (um)
=================  ===================================  ===============  ==========
North arm          Dialog way w with rate bank w,       12.20 to 144.52  96.92
                   w = 0 to 3
South edge         Media ways 0 with 1, 2 with 3        61.64 to 144.52  1.08
=================  ===================================  ===============  ==========

The SIP commit logic (dialog and rate decision) sits south of the north row.
The media table logic sits over the south row, under the path from the hash to
the verdict stage. The egress buffer's body stays west of the notch's west
edge, and only the verdict merge and the egress registers are placed in the arm
below the notch, because that arm has the fewest bumps. Each fakeram has room
for about five hold buffers an input near its pins. Trial placement judges this
floorplan by its congestion map, the pin-edge density and the placed timing,
and the macro rows are moved before any other change is tried.

7.3 Pins and layers
-------------------

Signals use M1 to M7, and M8 and M9 carry power only. The pin placement of the
first outline is given below. Each edge alternates between its two layers, which
keep clear of the macros' M4 obstructions.

=============================  =====  ======  ===============  =====
Ports                          Edge   Layers  Span (um)        Pins
=============================  =====  ======  ===============  =====
``s_axis_*``                   West   M4, M6  y 2.0 to 93.9    404
``m_axis_*``                   East   M4, M6  y 1.5 to 75.5    411
``s_axil_*``, ``axil_clk``,    South  M5, M7  x 2.0 to 59.6    109
``axil_rst_n``, ``irq``
``rst_n``, scan                South  M5, M7  x 146.5 to 222   34
=============================  =====  ======  ===============  =====

Stream pins are spread in byte-lane order, each lane's eight data bits followed
by its keep bit, and in the same order on both edges, so the data path does not
cross itself. ``m_axis_tready`` takes the middle of the east edge because it
fans out to the whole egress register. The ``clk`` pin is placed apart from
that table, on M7 in the channel between media ways 2 and 3 (x = 144.4 um of
the outline in use), nearest to the root of its tree (section 5.3). No pin lies
on a notch edge.

8. Power grid
=============

8.1 Bumps
---------

Supply enters only from the package's 50 um bump array, in a VDD and VSS
checkerboard. The block is placed on the array so that bump centres lie at
(25 + 50i, 25 + 50j) um from the die origin, VDD where i + j is even. Only bumps
whose centres are at least 10 um inside the L are used, and none lies over the
MAC. The bump map is generated from the outline and is a hand-off view.

The phase of the array was chosen from the drop map of run A, whose worst
points lay along the north edge, at the north-arm macros and in the top row
strip from x = 125 to 166 um. The first phase, (25, 15) um, left the top bump
row 45 um below the north edge. Rows at y = 25, 75 and 125 um bring it to
35 um, and keep two bumps of each rail in the arm below the notch, 13 um under
the notch edge. A row at y = 135 um would bring the top row to 25 um, but the
arm's upper row would then lie 3 um from the notch edge and be lost, leaving
that arm two bumps.

The 13 bumps at the outline in use (256 x 160 um) are listed below, seven VDD
and six VSS, with the distance from each centre to the nearest edge of the L.

=========  ====  ==============  =================  ==========================
Bump       Net   Centre (um)     Clearance (um)     Nearest edge
=========  ====  ==============  =================  ==========================
VDD_0_0    VDD   (25, 25)        25.0               West, south
VSS_1_0    VSS   (75, 25)        25.0               South
VDD_2_0    VDD   (125, 25)       25.0               South
VSS_3_0    VSS   (175, 25)       25.0               South
VDD_4_0    VDD   (225, 25)       25.0               South
VSS_0_1    VSS   (25, 75)        25.0               West
VDD_1_1    VDD   (75, 75)        75.0               South
VSS_2_1    VSS   (125, 75)       43.4               Notch corner
VDD_3_1    VDD   (175, 75)       13.0               Notch, south edge
VSS_4_1    VSS   (225, 75)       13.0               Notch, south edge
VDD_0_2    VDD   (25, 125)       25.0               West
VSS_1_2    VSS   (75, 125)       35.0               North
VDD_2_2    VDD   (125, 125)      35.0               North
=========  ====  ==============  =================  ==========================

Each bump has a 20 um square footprint, clipped to the L and kept 2 um back
from the notch edges. A 20 um M9 pad would break the 2 um maximum width of M9,
so the footprint is drawn as five M9 strips of the bump's net, 2 um wide on a
3.2 um pitch and centred on the bump, each joined by V8 cuts to the M8 straps
of its net that cross it. The grid's M9 straps of both rails stop 1.2 um
outside the footprint, clear of the 1 um spacing of wide M9, so that no metal
of the other rail lies under the pad. The strips are the bump's block pins in
the layout and in the abstract. Sign-off feeds every strip at points 4 um
apart along its length.

Runs ``A`` to ``K`` (release 1.0 among them) were built with an earlier
drawing, in which the pins were the grid's own straps of the bump's net
inside the footprint and the other rail's straps passed between them, so
that a pad would have joined the rails. The present drawing was tried on run
``J``'s final database (run records, Closure, seventh round) and is built by
run ``L`` (release 1.1, run records, Closure, eighth round). It raised the
static drop at the workload from 1.23% to 1.58% on VDD and from 1.68% to
2.11% on VSS, because the straps through each footprint are cut and its
current reaches the grid through M8.

8.2 Power estimate
------------------

Peak power comes from the testbench's sustained workload run, with all 12 SRAMs
accessed every cycle. Until that run gives the logic activity, the estimate
below is used. Every figure in it is an estimate, and the SRAM figures rest on
the typical-only fakeram views.

=============================  ============================  =========
Item                           Derivation                    Value
=============================  ============================  =========
SRAM                           8 x 3.0 mW + 4 x 1.8 mW       31.2 mW
Logic and clock                                              60 mW
Peak                                                         91.2 mW
Grid sizing                    1.25 x 91.2 mW                114 mW
Supply current at 0.7 V        114 mW / 0.7 V                163 mA
=============================  ============================  =========

The grid is sized for 163 mA and is not thinned afterwards. The workload run
on the netlist of run A gave 24.4 mW of logic and clock at the typical corner,
so the estimate above holds a margin of more than 30 mW.

8.3 Grid
--------

The straps of the grid are listed below. Each layer carries both rails side by
side, so the pitch is that of one rail.

=====  =========  =========  ===========  ==================================
Layer  Width      Pitch      Direction    Extent
=====  =========  =========  ===========  ==================================
M1     0.018 um   0.54 um    Horizontal   Rails on the rows
M2     0.018 um   0.54 um    Horizontal   Rails on the rows
M5     0.12 um    2.7 um     Vertical     Whole L, over the macros
M6     0.288 um   5.4 um     Horizontal   Whole L, twice as dense in the arm
M7     0.544 um   10.8 um    Vertical     Whole L, twice as dense in the arm
M8     2.0 um     6.4 um     Horizontal   Whole L
M9     2.0 um     6.4 um     Vertical     Whole L, bump strips
=====  =========  =========  ===========  ==================================

The rails reach M5 over via stacks at every M5 strap. The fakeram supply pins
are M4 bars, so only M5 and the layers above reach the macros, through V4 at
each M5 strap that crosses them. M5 runs at half the pitch of M6 because the
drop split below found the rails between the stacks over their share.

8.4 Drop budget
---------------

The limit is 3% a rail at 1.25 times the peak, 21 mV at 0.7 V. Static drop is
linear in current, so the same grid gives 3% / 1.25 = 2.4% at the peak, and the
specification's locked limit states 2.4% at the peak. The 21 mV is shared
between the layers as given below.

============  ==================================================  =======
Layers        Structure                                           Share
============  ==================================================  =======
M9, M8        Wide straps over the whole L, fed at the bumps      13 mV
M7 to M5      Straps, with M5 over the fakeram M4 supply pins     4 mV
M4 to M1      Rails on M1 and M2, and the vias                    4 mV
============  ==================================================  =======

The grid is solved at the floorplan with 163 mA spread by area, before any
placement work depends on it, and again at sign-off with the workload's
power. The drop of the worst pin is split between the bands by solving again
with M9 and M8 made ideal, then M7 to M5 as well, so that the shares add up
to the drop. Note that OpenROAD's solver adds the power that OpenSTA gives
every Liberty cell to the power set on the instance, so the drop map solves
in a session that reads no Liberty. Both solvers use the kit's resistances,
with M8 and M9 at 0.401 ohm a square.

8.5 Drop results
----------------

The split below was solved on the routed database of run A at the workload's
power as sign-off takes it (62.5 mW, of which 38 mW is the fakeram Liberty
power), once as built and once with the grid and bumps above rebuilt on it.
At this power each share is 0.8 times the one in the budget (10.4, 3.2 and
3.2 mV).

=========================  ==========  ==========  ==========  ==========
Band                       VDD before  VDD after   VSS before  VSS after
=========================  ==========  ==========  ==========  ==========
M9, M8                     8.39 mV     5.01 mV     13.95 mV    9.45 mV
M7 to M5                   1.35 mV     1.21 mV     1.06 mV     0.92 mV
M4 to M1, vias             7.43 mV     2.64 mV     4.55 mV     1.48 mV
Worst pin                  17.17 mV    8.86 mV     19.56 mV    11.86 mV
=========================  ==========  ==========  ==========  ==========

The worst pins are the clock buffers of the north-arm macros in the top row
(84.2, 158.5) and (150.4, 158.8) um. The new bump phase alone took the M9
and M8 share of VSS from 13.95 to 10.12 mV, and the M5 pitch took the rail
share of VDD from 7.43 to 2.64 mV. The results of both solvers on the rebuilt
grid are given below. The signal wiring of run A overlaps some of the new M5
straps in that database, which does not change the drop.

=====================================  =========  ========  ========  =======
Solve                                  Power      VDD       VSS       Limit
=====================================  =========  ========  ========  =======
Sign-off ``ir``, workload              62.5 mW    1.28%     1.73%     2.4%
Drop map, 1.25 x peak (estimate)       69.5 mW    1.35%     1.74%     3%
=====================================  =========  ========  ========  =======

The drop map uses the SRAM estimates of section 8.2 in place of the fakeram
Liberty power, so its figures are estimates.

9. Timing budgets
=================

9.1 Corners and derates
-----------------------

Setup is timed at SS, 0.63 V and 100 C, hold at SS and FF. Cell and net delays
carry 5% OCV. The fakeram macros carry 10% instead, because their views are
typical only. Setup uncertainty is 25 ps and hold uncertainty 8 ps.

The cell figures used below are those of the LVT library at SS with a 20 ps
input slew and a light load: the scan flop (``SDFHx1``) has 73 ps from clock to
output and 24 ps of setup, and the clock gate (``ICGx1``) 45 ps of enable
setup. The fakeram has 218 ps from clock to output (240 ps derated) and 50 ps
of setup and of hold.

9.2 Internal paths
------------------

A core cycle leaves about 720 ps of logic and wire between registers. The
budgets of the internal path classes are derived below. The clock term is the
OCV on the part of the clock tree that launch and capture do not share, or the
mismatch between the two clock trees on a path between them. The last column
removes the 5% data path derate.

=========================  ======  =====  =====  =========  =====  =====  =======
Path                       Period  Unc.   Clock  Launch     Setup  Left   Nominal
=========================  ======  =====  =====  =========  =====  =====  =======
Register to register       888.8   25     10     76.7       24     753    717
Fakeram to register        888.8   25     10     239.8      24     590    562
Register to fakeram        888.8   25     10     76.7       50     727    692
``clk`` to ``axil_clk``    888.8   25     30     76.7       24     733    698
=========================  ======  =====  =====  =========  =====  =====  =======

All figures are in ps. The fakeram rows are estimates. Launch is the clock to
output time with its derate.

The read-data cycle of the dialog table (R+1) is a fakeram to register path.
Its logic is a 24-bit tag equality and a 14-bit compare tree for each pair of
the six activity sources (four ways as read, the pending and the posted
write), with the encode of the four sets behind them. On the synthesized
netlist at SS, with ideal clocks and no wire load, this logic takes 408 ps of
the 590 ps left, which leaves 182 ps for wire and buffers. X1 then takes
486 ps from its registers. Both figures are estimates.

9.3 Port budgets
----------------

The port budgets count from the mean arrival of the clock at the registers. The
port registers lie within 5% of the period (44 ps) of that mean, and this is
taken from each budget below. Paths into a clock-gate enable lose the gate
copy's earlier clock as well, one ICGx5 stage (about 32 ps), so 76 ps.

=============================  =========  ======  =====  =====  ====  =====  =======
Port                           Clock      Delay   Unc.   Clock  Reg.  Left   Nominal
=============================  =========  ======  =====  =====  ====  =====  =======
``s_axis_*`` inputs            clk        355     25     44     24    441    420
``s_axis_tready``              clk        355     25     44     77    388    370
``m_axis_*`` outputs           clk        445     25     44     77    298    284
``m_axis_tready``              clk        445     25     76     45    298    284
``rst_n``                      clk        445     25     44     24    351    334
``s_axil_*`` inputs            axil_clk   890     25     44     24    795    757
``s_axil_*`` outputs, ``irq``  axil_clk   890     25     44     77    742    707
``s_axil_bready``, ``rready``  axil_clk   890     25     76     45    742    706
=============================  =========  ======  =====  =====  ====  =====  =======

All figures are in ps, from a period of 888.8 ps on ``clk`` and 1777.6 ps on
``axil_clk``. The register term is the setup of the capturing flop or gate, or
the clock to output of the launching flop. The scan ports are timed at half a
cycle of their chain's clock each way in func (444 ps on ``clk``, 888 ps on
``axil_clk``) and at 5 ns in shift.

The stream ports leave room only for wire and buffers, so no logic sits between
them and their registers. The exception is ``m_axis_tready``, which enables the
411-bit egress output register and the skid register beside it at the east
edge. Its pin sits at the middle of the edge, and it drives clock-gate enables
through one gate level instead of about 410 register enables, which fits the
284 ps. Each gate is copied for every 16 of its registers, so the enable
reaches 78 gate copies over the east arm (trial ``t3``). The raw ``rst_n`` reaches only the ready registers, the
``m_axis_tvalid`` register and the reset copy. The copy has a full cycle to fan
out to the logic.

9.4 Clock tree and hold
-----------------------

The ``clk`` tree is built from the south edge with an insertion delay under
300 ps. The port registers lie within 44 ps of the mean arrival. The
``axil_clk`` tree is matched to the ``clk`` tree within 30 ps, because every
path between them is timed over one core period.

The tree's structure, its entry, leaf drivers, wire model and targets are
given in section 5.3. The tree uses the strong SLVT buffers (BUFx16f,
BUFx12f and BUFx12), ICGx5 gate copies, BUFx12f drivers for the ungated
registers, BUFx24 for the SRAM clock pins and BUFx16f entry buffers, all
SLVT. The cells between ``m_axis_tready`` and the egress
clock-gate enables are moved to the centroid of the gate copies before
repair, because the placer saw ideal clocks and left them beside the buffer
control that shares the port, about 100 um west of the gates.

At the end of the tree stage, every ``clk`` port register that arrives more
than 30 ps from the mean on the placement estimate is moved to a nearer clock
net of its own gate, or behind a buffer of its own fed from an earlier net of
that gate. The margin of 14 ps under the 44 ps window covers the routed
wires, which made the one outlier's deviation 1.3 times its estimate. The
port registers are those of every port timed against ``clk`` in either mode,
the scan ports of chains 0 to 14 included (846 registers), and a move stays
only if it takes no other port register outside the 30 ps and moves none
that is outside already farther from the mean. No register is moved to a
net whose driver lies across a macro from it, because the wire must then go
round the macro (run ``H``: 26.5 um apart, about 80 um of global route guides
with half on M2 and M3, 61.8 ps at the clock pin at TT).

Every pin of both clock trees (buffers, gates, muxes, and register and SRAM
clock pins) must have a slew under 60 ps at every corner. The SDC states this
as a clock-path transition limit, so that repair sees it, and the tree is
built to it at SS. After the tree is built, the flow splits any clock net
whose slew at SS is over 50 ps, and does the same again on global-route
parasitics (section 5.3). That second split comes before the repairs at
global route, so the routed database is read once more: a clock net with a
load over 58 ps at SS or FF on extracted parasitics has its driver copied,
the copy taking the loads whose slew lies above the midpoint of the net's
fastest and slowest load and standing at their centroid, fed from the
driver's inputs so that no register gains a stage; its nets are routed again
before the threshold swaps below. The project's own clock slew check reads the slew at every pin
of each tree at SS, TT and FF in both modes on the final layout, with its
extracted parasitics, and fails when any pin is over the limit.

Hold is checked with 8 ps of uncertainty. Each fakeram input needs about 55 ps
of hold (50 ps plus the 10% derate, an estimate). A scan flop at FF gives about
37 ps from clock to output, so the inputs of each macro need hold buffers near
its pins, for which the macro channels leave room.

Cells are LVT, with SLVT only where a path needs it, and SLVT is at most 28% of
the cells.

Setup is repaired after global route with a 20 ps margin, because global
routing read the worst routed path 15 ps better than extraction. The last
repair is made on the routed database with extracted parasitics, by threshold
swaps only. An LVT cell and its SLVT twin have the same footprint and pin
shapes, so every cell on a path within 5 ps of its limit takes the SLVT twin
(clock cells aside) and no wire changes. A swap that takes a hold path below
its slack before the swaps is taken back. Every clock cell of the tree is
SLVT, so an endpoint that still fails can only have its capture clock made
later: the clock buffers above its register, up to three levels, take their
LVT twin one at a time, and a swap stays only if the endpoint gains at least
0.5 ps, the worst setup slack does not fall, hold stays above the same floor,
every ``clk`` port register stays within 40 ps of the mean at SS, and the
buffer's loads stay within the 60 ps clock slew limit or no worse than before.
Then the driver of every data pin within 5% of the 320 ps slew limit at any
corner takes its SLVT twin, unless that takes hold below the floor.

A hold path under 1 ps on the routed database cannot take a delay buffer,
and its cells are LVT already, since the kit's RVT cells have no layout. The
launch clock is made later instead. The clock buffers above the launching
register, up to three levels, take their LVT twin one at a time, and a swap
stays only if the endpoint gains at least 0.5 ps, the worst hold slack does
not fall, worst setup slack stays at 1 ps or more (or no worse), and the port
register and clock slew limits above still hold.

10. Size
========

The size of each unit, from a synthesis of the unit alone with the ASAP7 LVT
library at SS (no repair), is given below at D = 8. The whole block
synthesizes flat to 79,421 cells and places as 85,229 instances with scan,
taps and repair buffers (run ``A`` of the run records). The tree, hold
buffers and fill bring the routed block to 209,073 instances, of which
104,578 are fill cells.

===========================  ======================================  ======  ======
Unit                         Main storage                            Flops   Cells
===========================  ======================================  ======  ======
Ingress                      Port and beat registers                 929     1,212
SIP scanner and fold         Window, lane state, field capture       1,643   13,535
Hash                         Seed copy, mix pipelines                442     1,572
Dialog and rate tables       Read, merge and window registers        714     3,776
Media table and window       10 rows, 8 count entries, 1,024 valid   2,987   19,414
Verdict                      Job queue, key and result FIFOs         2,464   5,585
Egress                       20 beats x 404 bits, output and skid    9,090   15,229
Control                      Counters and registers                  825     3,230
===========================  ======================================  ======  ======

The figures above are of the RTL before the null-byte compaction and the
ring sums of the Call-ID hash, which add to the ingress, the scanner and the
hash unit, and before the window rows were cut to one insert each. The
current RTL synthesizes flat to 93,599 cells (run ``N`` of the run records),
and its unit figures have not been measured.

The block is about 34,000 instances over the estimate of 50,000. D moves the
media table by about 420 cells a step of one message, so D = 8, the lowest
accepted value, removes only about 3,300 cells against D = 16. Most of the
excess lies in the egress buffer, whose 20 beats hold the backlog behind a SIP
verdict at one segment a cycle, and in the media valid bits with their set
queries, which the way choice at the SIP decision needs.

11. Open items
==============

Release 1.2 (run ``S`` of the run records, one ``make signoff`` from a clean
checkout) is the latest whole pass. It passes sign-off (setup +5.2 ps at SS,
hold +1.5 ps at FF, clock pin slew 39.4 ps at TT, port registers within
17.6 ps), its latest ``clk`` register arrives at 286.6 ps at SS, under the
300 ps of section 5.3, and its views pass the integrator's check. Its open
items are listed below.

* Three clock-tree pins exceed the 60 ps slew limit of section 9.4 at SS
  (worst 65.4 ps at ``clkbuf_leaf_233_clk_tree/A``), one at TT and two at
  FF, all loads of one tree net that the split on global routes left whole.
  The flow's clock slew ECO on the routed database (section 9.4) mends them
  (run ``U``: worst tree pin 54.0 ps at SS), but no release carries it yet.
* The IR map at 1.25 times the peak gives M9 and M8 13.48 mV of the VSS
  drop, over their 13 mV share of section 8.4, while the VSS total
  (15.66 mV) stays under 21 mV.
