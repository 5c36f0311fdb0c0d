.. -----------------------------------------------------------------------------
.. doc/interface.rst    VFV ports, registers and verdict rules
.. -----------------------------------------------------------------------------

=======================================
VFV slice interface and behaviour
=======================================

1. Operation
============

The VFV slice takes the parser's 256-bit AXI4-Stream, one 32-byte segment a
cycle, and passes every packet to the egress stream in arrival order, unchanged
in data, keep and last. Each packet gets one verdict (admit, drop or
rate-limited) with a reason code. The verdict of an RTP or other packet is
carried on its first egress beat. The verdict of a SIP message is carried on its
last egress beat. The block never removes a packet itself, because the queue
manager downstream acts on the verdict.

SIP messages create, advance and close dialogs in the dialog table. A SIP
message whose SDP body carries a ``c=IN IP4`` address and an ``m=audio`` port
admits that media endpoint in the media table. RTP packets are admitted only
when their destination address and port are an admitted endpoint. Each dialog
has a token bucket in the rate table, and a SIP message of a dialog whose bucket
is empty is rate-limited.

2. Ports
========

2.1 Port list
-------------

The ports are listed in the table below. Every input is registered at the edge
of the block and every output leaves a register.

======================  =====  =====  ==========  ==================================
Port                    Dir    Width  Clock       Function
======================  =====  =====  ==========  ==================================
``clk``                 in     1                  Core clock, 888.8 ps
``rst_n``               in     1      clk         Core reset, synchronous, active low
``axil_clk``            in     1                  AXI4-Lite clock, 1777.6 ps
``axil_rst_n``          in     1      axil_clk    AXI4-Lite reset, synchronous, active low
``s_axis_tdata``        in     256    clk         Ingress segment
``s_axis_tkeep``        in     32     clk         Ingress byte enables
``s_axis_tlast``        in     1      clk         Last segment of a packet
``s_axis_tvalid``       in     1      clk         Ingress valid
``s_axis_tready``       out    1      clk         Ingress ready
``s_axis_tuser``        in     113    clk         Packet header, first beat only
``m_axis_tdata``        out    256    clk         Egress segment
``m_axis_tkeep``        out    32     clk         Egress byte enables
``m_axis_tlast``        out    1      clk         Last segment of a packet
``m_axis_tvalid``       out    1      clk         Egress valid
``m_axis_tready``       in     1      clk         Egress ready
``m_axis_tuser``        out    120    clk         Header and verdict
``s_axil_awaddr``       in     12     axil_clk    Write address
``s_axil_awvalid``      in     1      axil_clk
``s_axil_awready``      out    1      axil_clk
``s_axil_wdata``        in     32     axil_clk    Write data
``s_axil_wstrb``        in     4      axil_clk    Write strobes
``s_axil_wvalid``       in     1      axil_clk
``s_axil_wready``       out    1      axil_clk
``s_axil_bresp``        out    2      axil_clk    Always OKAY (0)
``s_axil_bvalid``       out    1      axil_clk
``s_axil_bready``       in     1      axil_clk
``s_axil_araddr``       in     12     axil_clk    Read address
``s_axil_arvalid``      in     1      axil_clk
``s_axil_arready``      out    1      axil_clk
``s_axil_rdata``        out    32     axil_clk    Read data
``s_axil_rresp``        out    2      axil_clk    Always OKAY (0)
``s_axil_rvalid``       out    1      axil_clk
``s_axil_rready``       in     1      axil_clk
``irq``                 out    1      axil_clk    Interrupt, active high, level
``scan_en``             in     1                  Scan shift enable, 0 in functional mode
``scan_in``             in     16                 Scan chain inputs
``scan_out``            out    16                 Scan chain outputs
======================  =====  =====  ==========  ==================================

``axil_clk`` is the core clock divided by two outside the block, with rising
edges aligned, so the two clocks are synchronous and every path between them is
timed. In the RTL ``scan_out`` is driven low and ``scan_in`` is unread; the
chains are stitched after synthesis. The pin of each port is given in VFV
slice integration notes, section 3. Both clock pins are on M7 at the south
edge, ``clk`` at x = 144.4 um between media ways 2 and 3 and ``axil_clk`` at
x = 40.4 um.

2.2 Stream header
-----------------

``s_axis_tuser`` is valid on the first beat of a packet and ignored on the
others. Its fields are given below.

=========  ===============  ================================================
Bits       Field            Meaning
=========  ===============  ================================================
31:0       ``src_addr``     IPv4 source address
63:32      ``dst_addr``     IPv4 destination address
79:64      ``src_port``     UDP source port
95:80      ``dst_port``     UDP destination port
103:96     ``protocol``     IP protocol
105:104    ``class``        0 other, 1 SIP, 2 RTP, 3 other
112:106    ``offset``       Byte offset of the UDP payload in the packet
=========  ===============  ================================================

An address field holds the address as a number with its first octet in the top
byte (bits 63:56 for ``dst_addr``, 31:24 for ``src_addr``), so the SDP address
a.b.c.d is matched as ``a<<24 | b<<16 | c<<8 | d``.

A packet's byte n is ``tdata[8*(n mod 32)+7 : 8*(n mod 32)]`` of its segment
``n / 32``. Byte enables are taken as given and are not checked. A byte
whose ``tkeep`` bit is low is a null byte and carries no data. The egress
passes it as received, and the SIP scanner skips it (section 3.3).

``m_axis_tuser[112:0]`` repeats the ingress header on the first beat of each
packet and is zero on the other beats. ``m_axis_tuser[119:113]`` carries the
verdict on the verdict beat and is zero on every other beat:

=========  ===================  ============================================
Bits       Field                Meaning
=========  ===================  ============================================
113        ``verdict_valid``    This beat carries the packet's verdict
115:114    ``verdict``          0 admit, 1 drop, 2 rate-limited
119:116    ``reason``           Reason code, section 4.1
=========  ===================  ============================================

The verdict beat is the first beat of an RTP, other or runt packet and the last
beat of a SIP message that is not a runt. A one-beat packet has one beat, which
carries the verdict.

2.3 Handshakes
--------------

Both streams follow AXI4-Stream. ``s_axis_tready`` comes from a register and
does not depend combinationally on any input. The egress holds
``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast`` and ``m_axis_tuser``
stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low.
``m_axis_tready`` may change in any cycle, and no beat is lost or repeated.

``s_axis_tready`` is low only in these cases:

* while ``rst_n`` is asserted and during the table sweep that follows it
  (section 5.1),
* when more than D SIP messages await commit, that is, when their media updates
  still occupy the insert window (D = 8, section 3.6),
* when the egress buffer is within four beats of full because
  ``m_axis_tready`` has been low.

The insert window of the second case empties at the rate below, so a stall can
be predicted from the ports. A removal is made when its message is decided and
writes nothing later, so a message waits in the window only for its insert,
and a message without an insert never enters it. Each RTP packet reads the
media table in one cycle, and the window writes in the other cycles. In such a
cycle the insert of the oldest waiting SIP message is written, and an RTP
packet's count write goes first in its own way. An insert can be written in
the second cycle after its decision, and the next message's insert in the
second cycle after the one before, so one cycle is lost between messages.

A way therefore needs, over any stretch of cycles, one cycle without a read
for each count write and each insert in it, plus one for each message that
follows another. A SIP message of two beats brings two cycles without a read
and needs two at most, so SIP messages alone never fill the window. In a
sustained flood of 64-byte RTP packets with one SIP message of two beats in
every eight packets, each 16 cycles hold 9 without a read and need at most 7
count writes, 1 insert and 1 lost cycle in one way, so the window never fills,
whichever ways the entries and updates occupy.

AXI4-Lite follows the AXI4-Lite specification with one outstanding write and
one outstanding read. A write needs both the address and the data channel and
either may come first. ``bresp`` and ``rresp`` are always OKAY. A read of an
unmapped address returns zero, and a write to it or to a read-only register is
accepted and has no effect.

3. Verdicts and tables
======================

3.1 Packet classes
------------------

A packet is a runt when its first beat has ``tlast`` set. A runt of class SIP or
RTP is dropped with reason ``RUNT`` and makes no table access. A runt of class
other is admitted as other.

A packet of class 0 or 3 is admitted with reason ``ADMIT_OTHER`` and makes no
table access.

3.2 RTP packets
---------------

The media key of an RTP packet is its destination address and destination port.
The packet is looked up in the four ways of media set ``media_index(dst_addr,
dst_port)``. A valid entry with an equal address and port is a hit.

* A hit is admitted with reason ``ADMIT_RTP``, and the entry's packet count
  (15 bits, wrapping) is incremented.
* A miss is dropped with reason ``UNKNOWN_MEDIA``.

RTP packets are not rate-limited.

3.3 SIP messages
----------------

The SIP payload starts at byte ``offset`` of the packet and ends at the last
byte with ``tkeep`` set. The scanner reads the payload as its bytes with
``tkeep`` set, in order, so a null byte anywhere in it is skipped by every
item below, including the CR LF pair, and never ends a line or a value. The
scanner finds the items below in the payload. Header names are matched without
regard to case, and the text after the colon has leading spaces and tabs
removed. A line ends at CR LF.

============  =================================================================
Item          Rule
============  =================================================================
Kind          First line. ``INVITE``, ``ACK``, ``BYE`` or ``CANCEL`` followed by
              a space is that request. ``SIP/2.0`` followed by a space and three
              digits, the first from 1 to 6, is a response of that status
              class, whatever follows the digits (``SIP/2.0 200OK`` and
              ``SIP/2.0 2000 OK`` are 2xx responses). Any other first line
              that starts with an upper-case letter A to Z is an other request,
              a status line whose first digit is 0, 7, 8 or 9 among them.
              Anything else is malformed.
Call-ID       The value of the first ``Call-ID:`` or ``i:`` header line, up to
              the end of its line. Every byte counts, including trailing spaces. A value
              longer than 255 bytes is hashed over its first 255 bytes.
Address       The dotted decimal value of the first line that starts with
              ``c=IN IP4`` followed by one space, up to the first byte that is
              not a digit or a dot. Each of the four parts has one to three
              digits and a value below 256.
Port          The decimal value of the first line that starts with ``m=audio``
              followed by one space, one to five digits, value below 65536.
============  =================================================================

Every line of the payload is searched for every item, so a Call-ID line after
the blank line and SDP lines among the headers are found. The end of the
payload also ends a line, so a Call-ID or ``m=audio`` line without CR LF ends
with the payload. A header name matches only with the colon right after it
(``Call-ID :`` is not a Call-ID line), and the SDP prefixes match only as
written (``C=IN IP4`` is not an address line).

The message has SDP when both the address and the port are found. It is
malformed when its kind is malformed, when it has no Call-ID or an empty one,
or when it has exactly one of the address and the port, or an address or port
that breaks its rule. A malformed message is dropped with reason ``MALFORMED``
and makes no table change.

The Call-ID hash gives a dialog index (8 bits) and a tag (24 bits). A valid
dialog entry in set ``dialog_index`` with an equal tag is the message's dialog.

3.4 Dialog states and verdicts
------------------------------

A dialog entry holds one of the states below. A set's way with no valid entry is
free.

===============  ==============================================================
State            Meaning
===============  ==============================================================
``CALLING``      INVITE seen, no response yet
``EARLY``        Provisional response seen
``CONFIRMED``    2xx response to the INVITE seen, ACK not yet seen
``ESTABLISHED``  ACK seen after a 2xx response
``CLOSING``      BYE, CANCEL or a 3xx to 6xx final response seen
===============  ==============================================================

Every message of an existing dialog first refills and charges its bucket
(section 3.5). When the bucket is empty the message gets the verdict
rate-limited, reason ``RATE_LIMITED``, and the dialog entry is left as it was.
Otherwise the table below gives the verdict and the next state. ``admit`` means
reason ``ADMIT_SIP``, ``state`` means a drop with reason ``OUT_OF_STATE``, and a
dash means that the state is kept. ``offer`` and ``answer`` mean that the
message's SDP endpoint, when it has SDP, is entered as the dialog's offer or
answer endpoint (section 3.6). ``remove`` means that both of the dialog's media
endpoints are removed.

=============  ====================  =====================  =====================  =====================  ==================
Message        CALLING               EARLY                  CONFIRMED              ESTABLISHED            CLOSING
=============  ====================  =====================  =====================  =====================  ==================
INVITE         admit, -, offer       admit, -, offer        state                  admit, -, offer        state
1xx            admit, EARLY, answer  admit, -, answer       state                  admit, -               admit, -
2xx            admit, CONFIRMED,     admit, CONFIRMED,      admit, -, answer       admit, -, answer       admit, -
               answer                answer
3xx to 6xx     admit, CLOSING,       admit, CLOSING,        state                  admit, -               admit, -
               remove                remove
ACK            state                 state                  admit, ESTABLISHED     admit, -               admit, -
BYE            state                 admit, CLOSING,        admit, CLOSING,        admit, CLOSING,        admit, -
                                     remove                 remove                 remove
CANCEL         admit, CLOSING,       admit, CLOSING,        state                  state                  admit, -
               remove                remove
Other request  admit, -              admit, -               admit, -               admit, -               state
=============  ====================  =====================  =====================  =====================  ==================

A provisional response in ``ESTABLISHED`` enters no answer, because a 183
overtaken by the 200 OK would otherwise move the answer back to a stale
endpoint. An ACK's SDP is never entered, so a call with a delayed offer (an
INVITE without SDP) has only its answer endpoint admitted. A dialog stays in
``CLOSING`` until its way is taken by a new dialog or the tables are cleared,
and an INVITE retransmitted after that starts a new dialog.

A message with no dialog is handled as follows:

* An INVITE allocates a way in its dialog set (rule below), enters state
  ``CALLING`` with a full bucket less one token, takes its SDP endpoint as the
  offer, and is admitted with ``ADMIT_SIP``.
* When no way can be allocated the INVITE is dropped with reason
  ``DIALOG_FULL``, also when its SDP endpoint's media set is full.
* Every other message with no dialog is dropped with reason ``UNKNOWN_DIALOG``.

Way allocation for a new dialog takes the lowest-numbered way that is free;
else the lowest-numbered way in state ``CLOSING``; else the way whose last
activity is oldest, provided that it has been idle for at least ``IDLE_LIMIT``
(lowest-numbered on a tie). A replaced dialog's media endpoints are removed in
the same decision. A message's last activity is the tick at which its last beat
was accepted, kept in the dialog entry in units of 64 ticks (bits 19:6 of the
tick). Idle time is ``(now[19:6] - activity) mod 2^14``, compared with
``IDLE_LIMIT``. A verdict of drop or rate-limited does not update the activity.

3.5 Token bucket
----------------

Each dialog has a bucket of up to ``BURST`` tokens (1 to 4095). The tick
counter advances by one every ``TOKEN_PERIOD`` core cycles and wraps at 2^20.
The time of a message is the tick counter in the cycle in which its last beat is
accepted on ``s_axis``. For a message of an existing dialog with time ``now``,
bucket ``tokens`` and last-refill time ``last``:

.. code-block:: text

   elapsed = (now - last) mod 2^20
   level   = min(BURST, tokens + elapsed)
   if level == 0:  verdict rate-limited; tokens = 0;         last = now
   else:           charge one token;     tokens = level - 1; last = now

The new bucket is written back in both cases. A new dialog starts with
``tokens = BURST - 1`` and ``last = now``. Messages of one dialog are charged in
arrival order with no lost update, whatever their spacing. A message that is
dropped for ``OUT_OF_STATE`` is still charged. A dialog idle for 2^20 ticks or
more may see a short refill, because the time wraps.

3.6 Media endpoints and the insert window
-----------------------------------------

A dialog entry holds two media pointers, offer and answer, each with a valid
bit, a way and a media index. Entering an endpoint E as a side of a dialog works
as follows:

* When that side's pointer is valid and its media index equals
  ``media_index(E)``, the entry that it names is rewritten with E and a packet
  count of zero, and the pointer is kept. A repeated SDP answer (a 183 and then
  a 200 OK) therefore leaves one entry.
* Otherwise, when that side's pointer is valid, the old entry is removed, and E
  takes the lowest-numbered free way in media set ``media_index(E)``, where a
  way freed by the same message counts as free. The pointer is set to it, and
  the new entry's packet count is zero.
* When the set has no free way the message is dropped with reason
  ``MEDIA_FULL``, and neither the dialog entry, the bucket nor the media table
  is changed. Nothing is evicted.

An endpoint that two dialogs enter gets two entries. Removal clears the entry's
valid bit, and the pointer's valid bit in the dialog entry. Every insert or
removal that a message makes is visible to the next packet in arrival order,
whatever the spacing.

The insert window holds the media updates of SIP messages between their
decision and their write to the media table. D = 8 SIP messages may await
commit there without a stall, and the ingress stalls only when more than D do.
When two entries of one set hold the same endpoint, an RTP packet to it counts
in the lowest-numbered of them.

3.7 Ordering
------------

Verdicts are decided one packet at a time in arrival order, as if each packet
completed before the next started. The cases below follow from that rule.

================================================  ==========================================
Requests that meet                                Outcome
================================================  ==========================================
Two SIP messages of one dialog, any spacing       The younger sees the older's state and
                                                  bucket
Two new dialogs in one set                        The younger allocates with the older's way
                                                  taken
SIP insert or removal, then RTP to that endpoint  The RTP sees the insert or removal
RTP count update, then SIP removal or insert      The removal or insert stands, and the
of that entry                                     count is that of the new entry
Back-to-back RTP to one endpoint                  Each count increment is kept
Media set full                                    ``MEDIA_FULL`` drop, nothing evicted
Dialog set full, no idle dialog                   ``DIALOG_FULL`` drop
Table clear command under traffic                 Section 5.3
================================================  ==========================================

3.8 Hash functions
------------------

All arithmetic is on 32-bit words unless a width is given, ``rotl(x, n)``
rotates left, ``^`` is exclusive or and ``+`` wraps. The mixing function is
applied in two halves:

.. code-block:: text

   mix_first(x):   x = x ^ (x >> 16)
                   return x + (x << 5)
   mix_second(x):  x = x ^ (x >> 13)
                   x = x + (x << 3)
                   return x ^ (x >> 17)
   mix(x) = mix_second(mix_first(x))

The Call-ID is taken as its kept bytes in order, c[0] to c[n-1]. A byte with
``tkeep`` low is not part of it, and a value longer than 255 bytes is hashed
over its first 255 bytes with n = 255. Each byte is keyed with a byte of the
core's seed copy ``seed`` and passed through the S-box S, which applies the
4-bit table P to each nibble:

.. code-block:: text

   k[i] = seed[8*(i mod 4) +: 8]
   y[i] = S(c[i] ^ k[i]),   S(v) = {P(v[7:4]), P(v[3:0])}

The table P is given below.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
v      0   1   2   3   4   5   6   7   8   9   A   B   C   D   E   F
P(v)   C   5   6   B   9   0   A   D   3   E   F   8   4   7   1   2
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

The bytes are summed into three rings of widths m = 32, 31 and 29 bits, where
``rotl_m(v, a)`` rotates the m-bit word {(m - 8) zero bits, v} left by a
within m bits. The three sums and n give the dialog index and tag:

.. code-block:: text

   R_m  = xor over i of rotl_m(y[i], (8*i) mod m)
   a    = mix_first(R_32 ^ seed ^ n)
   b    = mix_first({1'b0, R_31} ^ 32'h85ebca6b)
   c    = mix_first({3'b0, R_29} ^ 32'hc2b2ae35)
   d    = mix_second(a ^ rotl(b, 7) ^ rotl(c, 19))
   dialog_index = d[7:0]
   tag          = d[31:8]

Two Call-IDs of equal length that differ in one or two bytes, or only within
four consecutive bytes, never give equal ring sums, because a byte's field
repeats every 4 bytes in R_32, 31 bytes in R_31 and 29 bytes in R_29. Other
pairs share a key about as often as random 32-bit keys would, and which pairs
do depends on the seed.

For a media endpoint of address ``a`` and port ``p``:

.. code-block:: text

   m = mix(a ^ {p, p} ^ seed ^ 32'h9e3779b9)
   media_index = m[7:0]

4. Verdict reasons
==================

4.1 Reason codes
----------------

The reason codes are listed in the table below.

====  ==================  ========  ============================================
Code  Name                Verdict   Cause
====  ==================  ========  ============================================
0     ``ADMIT_OTHER``     admit     Class other, or a runt of class other
1     ``ADMIT_SIP``       admit     SIP message accepted by its dialog
2     ``ADMIT_RTP``       admit     RTP to an admitted endpoint
3     ``RUNT``            drop      SIP or RTP packet of one segment
4     ``MALFORMED``       drop      SIP message that breaks section 3.3
5     ``UNKNOWN_DIALOG``  drop      In-dialog SIP message with no dialog
6     ``OUT_OF_STATE``    drop      Message not allowed in the dialog's state
7     ``MEDIA_FULL``      drop      SDP endpoint's media set has no free way
8     ``UNKNOWN_MEDIA``   drop      RTP to an endpoint that is not admitted
9     ``RATE_LIMITED``    rate-lim  Dialog's bucket is empty
10    ``DIALOG_FULL``     drop      INVITE whose dialog set has no way
11    ``CLEARING``        drop      SIP or RTP packet while a table clear runs
====  ==================  ========  ============================================

4.2 Latency
-----------

Latency is counted in core cycles from the cycle in which a beat is accepted on
``s_axis`` to the cycle in which a beat is accepted on ``m_axis`` with
``m_axis_tready`` held high.

* An RTP or other packet's first beat leaves within 10 cycles of its own
  acceptance, when no older SIP verdict is pending and the egress buffer holds
  no backlog that one left.
* A SIP message's last beat leaves within 14 cycles of its own acceptance,
  when no older SIP message is still undecided.

5. Resets, clear and seed
=========================

5.1 Core reset
--------------

``rst_n`` must be held low for at least 4 core cycles. ``s_axis_tready`` is
low from the first rising edge of ``clk`` at which ``rst_n`` is sampled low, and
a beat accepted at that edge is handled by running logic. ``m_axis_tvalid`` is
low from the second such edge. A packet being sent on ``m_axis`` is cut without
``tlast``; the queue manager drops a packet whose next first beat arrives before
its ``tlast``.

After ``rst_n`` rises the core clears every table in a sweep of 256 cycles with
``s_axis_tready`` low, loading the seed copy from ``HASH_SEED`` at the start.
``s_axis_tready`` rises 262 core cycles after the first edge at which ``rst_n``
is sampled high. The ingress then discards every beat up to and including the
first beat with ``tlast``, because it cannot tell whether the parser stopped at
a packet boundary, and counts them in ``DISCARD_BEATS``. The first beat after
that discard is taken as the first beat of a packet. Because the parser is not
reset with the slice, the discard never takes a packet tail as a new packet.

From the reset until the sweep ends ``STATUS`` reads 0x3 (``CLEARING`` and
``DISCARDING``), and ``DISCARDING`` stays set until the discard ends. The sweep
after ``rst_n`` sets no ``IRQ_STATUS`` bit. The counters and ``TICK`` are
cleared, and ``TICK`` counts from the release of ``rst_n``. The AXI4-Lite
registers keep their values.

While ``rst_n`` is low the AXI4-Lite port takes no address or data channel. A
transfer that it has already accepted completes with its response, and a write
whose address or data was taken before ``rst_n`` fell takes its other channel
and responds after ``rst_n`` rises. A ``CONTROL.CLEAR`` write taken at the
first ``axil_clk`` edge that samples ``rst_n`` low has no effect, and no
``CLEAR_DONE`` follows it, since the sweep after ``rst_n`` clears the tables
and loads the seed.

5.2 AXI4-Lite reset
-------------------

``axil_rst_n`` must be held low for at least 2 ``axil_clk`` cycles. It returns
every AXI4-Lite register to its reset value, ends any transfer in progress
without a response, and clears ``IRQ_STATUS``. It leaves the core's seed copy,
the tables, the counters, ``TICK`` and the streams as they were, so traffic
continues.
While either reset is low the AXI4-Lite port accepts no transfer.

In the first cycle after a reset ends the port that it held accepts a transfer.

5.3 Table clear and seed
------------------------

A write of 1 to ``CONTROL.CLEAR`` starts a clear. The write response, from
which this section and section 6 count, is the ``axil_clk`` cycle in which
``s_axil_bvalid`` rises, whatever ``s_axil_bready`` does. Every SIP and RTP
packet whose first beat is accepted from 8 core cycles after the write response
until the clear ends gets a drop with reason ``CLEARING`` and makes no table
access, except a runt, which is dropped with reason ``RUNT`` as always. A
packet that starts before the write's data beat is accepted is handled
normally, and one that starts in between may get either outcome. Other packets
are admitted as usual, and the clear never stalls the ingress.

Older packets are decided and their table writes and the window drain. The
core then loads its seed copy from ``HASH_SEED``, sweeps all tables in 256
cycles, sets ``IRQ_STATUS.CLEAR_DONE`` and clears ``STATUS.CLEARING``. A clear
under no traffic ends 264 to 274 core cycles after its write response. A packet
whose first beat is accepted after ``STATUS.CLEARING`` reads zero is handled
normally. A write of 1 to ``CONTROL.CLEAR`` while a clear or the sweep after
``rst_n`` runs has no effect. A seed write takes effect at the next clear or
``rst_n`` only, so that live entries are never stranded.

6. Registers
============

Every register is 32 bits wide at a word address. Unused bits read as zero.
The registers are listed in the table below.

=======  =================  ====  ==========  ========================================
Offset   Name               Type  Reset       Fields
=======  =================  ====  ==========  ========================================
0x000    ``ID``             RO    0x56460001  Block identifier and version
0x004    ``CONTROL``        WO    0           Bit 0 ``CLEAR``, write 1 to start a clear,
                                              reads as zero
0x008    ``STATUS``         RO    0           Bit 0 ``CLEARING``, bit 1 ``DISCARDING``
0x00C    ``HASH_SEED``      RW    0           Seed for the next clear
0x010    ``TOKEN_PERIOD``   RW    1125        Bits 23:0, core cycles a tick, 0 acts as 1
0x014    ``BURST``          RW    16          Bits 11:0, bucket size, 0 acts as 1
0x018    ``IDLE_LIMIT``     RW    0x3FFF      Bits 13:0, idle time for replacement
0x01C    ``IRQ_ENABLE``     RW    0           Enable of each ``IRQ_STATUS`` bit
0x020    ``IRQ_STATUS``     W1C   0           Bit 0 ``CLEAR_DONE``, 1 ``MEDIA_FULL``,
                                              2 ``DIALOG_FULL``, 3 ``RATE_LIMITED``
0x024    ``TICK``           RO    0           Bits 19:0, the tick counter
0x040    ``CNT_ADMIT``      RO    0           Admitted packets
0x044    ``CNT_DROP``       RO    0           Dropped packets
0x048    ``CNT_LIMITED``    RO    0           Rate-limited packets
0x04C    ``CNT_SIP``        RO    0           SIP messages
0x050    ``CNT_RTP``        RO    0           RTP packets
0x054    ``CNT_OTHER``      RO    0           Other packets
0x080    ``CNT_REASON``     RO    0           Twelve words, packets with reason 0
                                              at 0x080 up to reason 11 at 0x0AC
0x0B0    ``DISCARD_BEATS``  RO    0           Beats discarded after ``rst_n``
=======  =================  ====  ==========  ========================================

``IDLE_LIMIT`` counts in units of 64 ticks.
Counters are 32 bits, wrap, count each packet at its verdict, and are cleared
only by ``rst_n``. A write to a counter has no effect, so a write can never meet
an increment. ``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is
set. An event sets its ``IRQ_STATUS`` bit even when its enable is clear. A W1C
write and a new event of the same bit in the same ``axil_clk`` cycle leave the
bit set. ``TOKEN_PERIOD``, ``BURST`` and ``IDLE_LIMIT`` take effect within 4
core cycles of the write response. A new ``TOKEN_PERIOD`` applies to the tick
interval that is running, counted from the last tick, so a shorter period can
end it at once. ``TICK`` is cleared only by ``rst_n`` (section 5.1).

Write strobes select the bytes written, so a write with all strobes low writes
nothing. Bits 1:0 of an address are ignored.
