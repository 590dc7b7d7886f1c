Interface
=========

Copernicus-CPS takes the downlink C-plane of one DU port, splits every section
type 1 section among six RUs by PRB window, and sends each RU its own
messages at the deadline tick of their symbol. This document specifies what is
seen at the ports and in the registers, fully enough to verify the block
against. Edges are rising edges of ``clk``. "Edge K" is the edge at which a
signal is sampled, and a transfer on a stream happens at the edge where both
``tvalid`` and ``tready`` are high.

Ports
-----

=============== ===== ===== ======================================================
Port            Width Dir   Description
=============== ===== ===== ======================================================
``clk``         1     in    core clock, 1.0625 GHz
``rst_n``       1     in    reset, active low, may be asserted asynchronously
``in_tdata``    128   in    ingress data from the eCPRI MAC, byte 0 in bits 7:0
``in_tkeep``    16    in    ingress byte enables
``in_tlast``    1     in    last beat of an ingress message
``in_tvalid``   1     in    ingress beat valid
``in_tready``   1     out   ingress beat accepted
``eg_tdata``    128   out   egress data to the RU-side switch, byte 0 in bits 7:0
``eg_tkeep``    16    out   egress byte enables
``eg_tlast``    1     out   last beat of an egress message
``eg_tdest``    4     out   RU index 0 to 5, or 15 for a configuration response
``eg_tvalid``   1     out   egress beat valid
``eg_tready``   1     in    egress beat taken by the switch
``sym_tick``    1     in    one-cycle pulse at the deadline of a symbol
``sym_num``     16    in    symbol named by the tick, valid with ``sym_tick``
``scan_en``     1     in    scan shift enable, low in functional operation
``scan_in``     8     in    scan chain inputs
``scan_out``    8     out   scan chain outputs
=============== ===== ===== ======================================================

Both streams follow AXI4-Stream. A beat is 16 bytes, and byte *k* of a beat is
``tdata[8k+7:8k]``. Every field below is in network byte order, with the most
significant byte first, so a two-byte field at bytes 2 and 3 has its high byte
in ``tdata[23:16]``. The symbol number is the concatenation
{subframeId (4 bits), slotId (6 bits), startSymbolId (6 bits)} of the O-RAN
common header. Its parity is bit 0 of startSymbolId, which alternates from one
symbol to the next because a slot has 14 symbols.

The scan ports serve the scan shift mode only. ``scan_out`` carries no
function outside scan shift.

Ingress messages
----------------

Every ingress message starts with a header beat. Its first four bytes are the
eCPRI common header:

====== ================================================================
Byte   Field
====== ================================================================
0      revision (bits 7:4), reserved, concatenation bit (bit 0); ignored
1      eCPRI message type: 2 (real-time control) or 4 (remote memory access)
2, 3   payload size; ignored
====== ================================================================

A message of any other type is dropped whole and counts ``type``. The
concatenation bit is ignored, so one stream message carries exactly one eCPRI
message.

C-plane messages
~~~~~~~~~~~~~~~~

The rest of the header beat of a type 2 message is:

====== ================================================================
Byte   Field
====== ================================================================
4, 5   ecpriRtcid (the DU eAxC ID), which selects the layer
6, 7   ecpriSeqid; ignored
8      dataDirection (bit 7), payloadVersion (6:4), filterIndex (3:0)
9      frameId
10, 11 symbol number {subframeId, slotId, startSymbolId}
12     numberOfSections; ignored
13     sectionType, which must be 1
14     udCompHdr
15     reserved
====== ================================================================

Each following beat holds two sections, the first in bytes 0 to 7 and the
second in bytes 8 to 15. A section is present when ``tkeep`` bit 0 (first) or
bit 8 (second) is set, so a last beat with one section has ``tkeep`` =
0x00ff. A section is eight bytes:

========= ====== =============================================================
Bits      Width  Field (bit 63 is the first bit of byte 0 of the section)
========= ====== =============================================================
63:52     12     sectionId
51        1      rb
50        1      symInc
49:40     10     startPrbc
39:32     8      numPrbc
31:20     12     reMask
19:16     4      numSymbol
15        1      ef
14:0      15     beamId
========= ====== =============================================================

The header of a C-plane message is checked in this order, and the first rule
that applies decides:

#. sectionType other than 1: the message is dropped and counts ``format``.
#. ecpriRtcid equal to neither ``du_eaxc_0`` nor ``du_eaxc_1``: the message is
   dropped and counts ``layer``. A match with ``du_eaxc_0`` gives layer 0, and
   otherwise layer 1.
#. The symbol window (below) decides whether the message is admitted, waits,
   or is dropped and counts ``window``.

A section with ef = 1 ends an admitted message: it and every later section of
the message are dropped, and the message counts ``format`` once. Sections
before it are kept. A message dropped by a header rule counts that rule alone.
In the frozen design numPrbc = 0 is an empty section, which is accepted and
writes nothing. The ECO design expands it instead (numPrbc = 0 after the ECO).

Remote memory access messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A type 4 message configures the block. Its header beat is:

====== ================================================================
Byte   Field
====== ================================================================
4      Remote Memory Access ID, returned in the response
5      Read/Write (bits 7:4): 0 read, 1 write, 2 write with no response;
       Request/Response (bits 3:0): 0 request
6, 7   Element ID, returned in the response
8..13  address: the register word, 48 bits
14, 15 data length in bytes, which must be 16
====== ================================================================

A write carries its 16 data bytes in the second beat. Beats after the ones
that a request uses are ignored. A register word is the 16 data bytes read as
one 128-bit number, with byte 0 as bits 127:120 (written W below).

The request is answered on egress with ``eg_tdest`` = 15, unless it is a write
with no response that succeeds, or its Request/Response field is not 0 (such a
message is dropped and counts ``rma_failure`` without a response). The
response header beat repeats the request's header with these changes:

====== ================================================================
Byte   Field
====== ================================================================
0      0x10
1      4
2, 3   payload size: 28 for a read response, 12 otherwise
5      Request/Response set to 1 (response) or 2 (failure)
14, 15 data length: 16 for a read response, 0 otherwise
====== ================================================================

A read response is followed by one data beat that holds the word. Every
response beat has ``tkeep`` = 0xffff. The request fails, counts
``rma_failure`` and is answered with a failure header alone when its data
length is not 16, its Read/Write code is above 2, its address is not in the
register map, it writes the read-only ID word, or a write ends before its data
beat.

Requests are carried out in ingress order with respect to each other and to
the sections around them. A response leaves in the order of its request among
responses, and in any order relative to C-plane messages. With ``eg_tready``
high, a response leaves within 20 edges after the last beat of its request is
accepted, when nothing waits ahead of it at ingress.

Registers
---------

All registers are 128-bit words. A write replaces every writable field of the
word, and bits that the table does not list read as 0.

============= ====== ======================================================
Word          Access Contents
============= ====== ======================================================
0x000         RO     ID: W[127:96] = 0x43505331, W[95:88] = number of lanes
0x001         RW     global configuration
0x010 + r     RW     configuration of RU r, for r = 0 to 5
0x020         RC     global drop counters
0x030 + r     RC     counters of RU r, for r = 0 to 5
0x100 + b     RW     beam map row of DU beam ID b, for b = 0 to 255
============= ====== ======================================================

An RC word reads its counters, and a write of any data clears all of them.
Counters are 16 bits wide and stop at 0xffff. An event that lands at the edge
of the clear may be lost, and a count may lag its event by a few cycles, so
counters are exact only when read with ingress and egress idle.

Global configuration (0x001):

============= ======= ======= ================================================
Field         Bits    Reset   Meaning
============= ======= ======= ================================================
du_eaxc_0     127:112 0x0000  DU eAxC ID of layer 0
du_eaxc_1     111:96  0x0001  DU eAxC ID of layer 1
carrier_prbs  89:80   273     PRBs of the carrier
slots         68:64   1       slots per subframe, 1 to 31, and 0 acts as 1
============= ======= ======= ================================================

RU configuration (0x010 + r):

============= ======= ======= ================================================
Field         Bits    Reset   Meaning
============= ======= ======= ================================================
ru_eaxc_0     127:112 0       eAxC ID of the RU's layer 0 messages
ru_eaxc_1     111:96  0       eAxC ID of the RU's layer 1 messages
window_start  89:80   0       first carrier PRB of the RU's window
window_length 71:64   0       PRBs in the window; 0 disables the RU, and a
                              value above 128 acts as 128 but reads back
                              as written
============= ======= ======= ================================================

Beam map row (0x100 + b): W[127-16r : 112-16r] is the entry of RU r, with the
enable in its top bit and the RU's beam ID in the 15 bits below. The row holds
eight entries, and those of RUs 6 and 7 are stored and read back but not
used. Reset does not clear the beam map, so it must be written after every
reset.

Global counters (0x020), each 16 bits from W[127:112] down:

== =============== =======================================================
#  Name            Counts
== =============== =======================================================
0  ``window``      C-plane messages dropped by the symbol window
1  ``layer``       C-plane messages with an unknown ecpriRtcid
2  ``format``      C-plane messages with sectionType other than 1, or cut
                   short by a section with ef = 1
3  ``type``        messages of an unknown eCPRI type
4  ``resync``      messages discarded after a reset
5  ``rma_failure`` remote memory access requests that failed
6  ``lost``        table parities cleared at a tick because their symbol was
                   never ticked
7  ``overrun``     ticks whose parity was still being sent for an earlier
                   symbol
== =============== =======================================================

Counters of RU r (0x030 + r), each 16 bits from W[127:112] down:

== ================= =====================================================
#  Name              Counts
== ================= =====================================================
0  ``late``          sections refused at the table write (the symbol was
                     already ticked or its table parity was cleared)
1  ``replaced``      table entries overwritten before they were sent
2  ``sections_sent`` sections sent to the RU
3  ``messages_sent`` messages sent to the RU
== ================= =====================================================

Section processing
------------------

Each admitted section is offered to every RU. For RU r the section's PRBs
[startPrbc, startPrbc + numPrbc) are clipped to the carrier [0,
carrier_prbs) and to the RU's window [window_start, window_start + length),
where length is window_length capped at 128. Carrier size and windows are the
values shadowed for the section's table parity (below). An empty result, or a
beam map entry of the section's beamId with its enable clear, writes nothing
for that RU.

The beam map row is addressed by bits 7:0 of beamId, and bits 14:8 are
ignored. Otherwise the RU's section table gets, at index (layer, first PRB minus
window_start), the section with these fields changed:

* startPrbc: the first clipped PRB, counted from window_start, so the RU sees
  its window as PRBs 0 to length - 1.
* numPrbc: the number of clipped PRBs, 1 to 128.
* beamId: the RU's beam ID from the beam map entry.
* ef: 0.

For example, with RU 3's window at start 128 and length 128, a section with
startPrbc = 120 and numPrbc = 20 covers carrier PRBs 128 to 139 for RU 3, and is
sent to RU 3 with startPrbc = 0 and numPrbc = 12.

Two sections of one symbol, layer and RU that clip to the same first PRB meet
on one table entry: the later one in ingress order replaces the earlier one,
which is never sent, and ``replaced`` counts it. Sections with different first
PRBs are both sent, even where they overlap.

Symbol window and ticks
-----------------------

The block keeps two table parities, even and odd, each holding the sections
of one symbol. A parity is free, open for a symbol (sections may be written)
or closed for a symbol (its messages are being sent).

Before the first tick after reset every C-plane message that passes the
sectionType and ecpriRtcid checks is dropped and counts ``window``. A tick for
symbol T sets next1 = succ(T) and next2 = succ(next1). succ steps
startSymbolId from 0 to 13, then slotId from 0 to ``slots`` - 1, then
subframeId from 0 to 9, each wrapping to 0 and carrying into the next.

Admission
~~~~~~~~~

A C-plane message for symbol S is decided when its header reaches the front of
the parser. A tick sampled at or before edge H + 2, where H is the edge at
which the header beat is accepted, is applied before the message is decided,
and a tick sampled at or after the edge at which its first section beat is
accepted is applied after it. Between them the order is free. With P the
parity of S:

* S is neither next1 nor next2: dropped, ``window``.
* P is closed: the message waits at ingress and is decided again later. A
  tick may meanwhile move the window, and the message is then dropped.
* P is free: P opens for S, the current carrier size and windows are copied
  into P's shadow, and the message is admitted.
* P is open for S: admitted.
* P is open for another symbol: dropped, ``window``.

An admitted message's header fields (byte 8, frameId and udCompHdr) are kept
for (P, layer), and the last admitted message of a symbol and layer gives
them.

Ticks
~~~~~

A tick sampled at any edge from R through X + 5 of a reset (Reset) has no
effect. A tick for symbol T, with P the parity of T:

#. advances the window as above;
#. if P is open for T, closes it, and every RU's builder then sends the
   sections of P (now, or as soon as it finishes the symbol it is sending);
#. if P is closed, because its messages of an earlier symbol are still being
   sent, counts ``overrun``, and nothing is sent for T;
#. clears each parity that is open for a symbol other than T and succ(T)
   (its sections are discarded and ``lost`` counts once for the parity). A
   closed parity is never cleared.

A closed parity becomes free when every builder has read its last section
from the table. It then has at most seven beats of each RU's messages still to
leave the port, however long ``eg_tready`` is low. A tick of that parity near
the end of its messages may therefore count ``overrun`` or find it free. A
closed parity that holds no section becomes free once every builder has
finished the symbol that it was sending.

A section is sent with the message of a tick when its table write precedes the
tick, and is otherwise refused and counted as ``late``. Measured at the ports,
every section of a beat accepted at edge A is sent when the tick is sampled at
edge A + 7 or later, and is late when the tick is sampled at edge A + 4 or
earlier. For a tick between these, each section is either sent or counted as
late, never both. A section is also refused as late when its parity is no
longer open for the section's symbol at the table write, for example after the
parity was cleared. ``late`` counts only a section that the RU would have
written, so a section whose clip is empty or whose beam map entry is disabled
is never late. Where a refused section was clipped with the shadow of a
parity that was meanwhile cleared and opened again, whether it counts is
free.

Egress messages
---------------

At a tick, each RU's builder sends one message for each layer that holds at
least one section, layer 0 first. A message is a header beat and the sections
in order of their startPrbc, two to a beat, the first in bytes 0 to 7. A last
beat with one section has ``tkeep`` = 0x00ff and zeros in bytes 8 to 15; every
other beat has ``tkeep`` = 0xffff. ``eg_tdest`` is the RU index on every beat
of the message. The header beat is:

====== ================================================================
Byte   Field
====== ================================================================
0      0x10
1      2
2, 3   payload size, 12 + 8 x numberOfSections
4, 5   ru_eaxc_0 or ru_eaxc_1 of the RU, by layer, read when the message starts
6      sequence ID of the RU and layer
7      0x80
8      byte 8 of the DU header kept for the parity and layer
9      frameId kept for the parity and layer
10, 11 the ticked symbol number
12     numberOfSections, 1 to 128
13     1
14     udCompHdr kept for the parity and layer
15     0
====== ================================================================

The sequence ID of each RU and layer starts at 0 after reset and increases by
one, modulo 256, with every message. Messages of one RU leave whole and in
order. Beats of different ``eg_tdest`` values may interleave, and their order
is free.

The first beat of a tick's messages is offered on ``eg_tvalid`` by edge K + 8
for a tick sampled at edge K, when egress is idle and ``eg_tready`` is high.
The egress stream carries one beat a cycle while ``eg_tready`` is high.

Throughput
~~~~~~~~~~

Ingress takes one C-plane section beat every two cycles, and egress carries
one beat a cycle. A symbol of 2 x 128 one-PRB sections that overlap all six
windows gives 12 messages of 64 beats and a header each, 780 beats in all, so
it needs 3.05 egress cycles for each ingress section, against the goal of
1.02 x 6 / 2 = 3.06.

Ingress flow control
~~~~~~~~~~~~~~~~~~~~

``in_tready`` may be low in any cycle. The block holds a beat back only as
long as it must: a header beat waits for FIFO space, a C-plane section beat
until its sections can be written by edge A + 9, and every beat of a message
whose parity is closed until the parity is free or the message is dropped.
Remote memory access beats may fill the ingress FIFO.

Reset
-----

``rst_n`` is the block's only reset, and the block has one clock domain. Its
assertion and release are both synchronized. A pulse of ``rst_n`` that is
sampled low at a single edge is a whole reset. With ``rst_n`` first sampled low
at edge R, ``in_tready`` and ``eg_tvalid`` are low from edge R + 3, and the
rest of the logic is reset at edge R + 4 and after, so no transfer completes at
an edge at which the logic behind a port is reset. With ``rst_n`` first sampled
high again at edge X, the logic is reset through edge X + 5, ``in_tready`` and
``eg_tvalid`` are low through edge X + 6, and ``in_tready`` can be high from
edge X + 7. Reset clears the bitmaps, FIFOs, counters, sequence IDs, the symbol
window and every register except the beam map. ``eg_tkeep``, ``eg_tlast`` and
``eg_tdest`` are 0x00ff, 0 and 0 from edge R + 5 until the first egress beat.

The first ingress message after a reset is discarded through its
``in_tlast`` beat and counts ``resync``, since the MAC may be in the middle of
a message. A DU that resets the block sends a message that it can afford to
lose first, such as a remote memory access read. An egress message that a
reset cuts short never gets ``eg_tlast``. Its beats can still complete at
edges R to R + 2, and ``eg_tvalid`` then falls at edge R + 3 without a
transfer, even where ``rst_n`` is already high again. The RU-side switch must
therefore discard the partial message of each ``eg_tdest`` at an edge from
R + 3 through X + 6, for example at X + 3. ``eg_tdata`` holds no defined value
while ``eg_tvalid`` is low.

numPrbc = 0 after the ECO
-------------------------

The ECO design differs from the frozen design in one rule, and the rest of
this document holds for both. In the ECO design a section with numPrbc = 0 is
not empty. It covers the carrier PRBs [startPrbc, carrier_prbs), which is the
whole carrier when startPrbc is 0, and that range is then clipped to the
window of each RU as in Section processing.

The carrier size is the one shadowed for the section's table parity, that
is, the value of ``carrier_prbs`` when the parity opened for the section's
symbol (Admission). A parity opens when the first message of its symbol is
admitted, never at a tick, and each parity has its own shadow. A write of the
global configuration word that comes before that message in ingress order is
in the shadow, and a later one is not (Remote memory access messages). A
write while the symbol is open therefore changes neither the expansion nor
the carrier clip of that symbol's sections, and takes effect from the next
symbol opened.

Each RU whose window the range reaches receives the clipped part, with
startPrbc counted from window_start and numPrbc the number of clipped PRBs,
1 to 128. An RU never receives numPrbc = 0, so a section that covers a whole
window of 128 PRBs is sent with numPrbc = 128. The clip is the same as for a
section whose numPrbc runs exactly to the carrier end, and an expanded section
is treated as such a section by every other rule: the beam map entry, the
table index, ``replaced``, ``late`` and the order of the sections in a
message.

For example, with ``carrier_prbs`` = 273 a section with startPrbc = 150 and
numPrbc = 0 covers carrier PRBs 150 to 272, and each RU receives:

==== ============ ============= ================== ===========================
RU   window_start window_length Carrier PRBs       Sent to the RU
==== ============ ============= ================== ===========================
0    0            100           none               nothing
1    100          128           150 to 227         startPrbc = 50, numPrbc = 78
2    200          128           200 to 272         startPrbc = 0, numPrbc = 73
3    140          8             none               nothing
4    150          16            150 to 165         startPrbc = 0, numPrbc = 16
5    120          128           150 to 247         startPrbc = 30, numPrbc = 98
==== ============ ============= ================== ===========================

RU 2's window reaches past the carrier end and is clipped there, and RU 3's
window ends before startPrbc. The table lists every RU, since the block has
six lanes. With the same windows, a section with startPrbc = 0 and numPrbc = 0
covers the whole carrier, and RU 1 receives startPrbc = 0 and numPrbc = 128.

An RU whose window starts at or beyond ``carrier_prbs`` receives nothing from
any section, because its window lies wholly outside the carrier. This holds
for a section that runs past the carrier end as much as for a section with
numPrbc = 0. With ``carrier_prbs`` = 1023, the largest value of the 10-bit
field, and a window at start 1000 and length 128, a section with startPrbc =
990 and numPrbc = 0 is sent to that RU with startPrbc = 0 and numPrbc = 23.
With ``carrier_prbs`` = 0 no section writes anything.

A section with numPrbc = 0 and startPrbc at or beyond the carrier end
(startPrbc >= ``carrier_prbs``) covers no PRB. It is accepted, writes nothing
for any RU and counts nothing, like any other section that lies wholly
outside the carrier.

A section with ef = 1 and numPrbc = 0 is not expanded. It is dropped with the
rest of its message, like any section with ef = 1 (C-plane messages), and the
sections before it in the message are kept.

The ports, the message formats, the register map and reset values, the ID
word, the symbol window and tick rules, the counters, the latency figures
(Ticks, and the first beat by edge K + 8) and the ingress and egress rates are
the same in both designs. A lane takes an expanded section in one cycle, like
any other section, although it may reach more RUs and so give egress more
sections to carry.

reMask = 0 after the metal ECO
------------------------------

The metal ECO design is the ECO design with one more rule, and the rest of
this document, the numPrbc = 0 rule included, holds for it. A section with
reMask = 0 names no resource element of its PRBs. A DU that shares the carrier
with LTE sends such sections where LTE takes every resource element of the PRB
range, and an RU may reject a whole message that holds one. In the metal ECO
design a section with reMask = 0 is accepted at ingress and writes nothing for
any RU, like a section that lies wholly outside the carrier. It is never
sent, it replaces no earlier section on its table entry, and it counts
nothing. No counter of the block (Registers) counts it, ``late`` and
``replaced`` included.

The ef rule comes first. A section with ef = 1 ends its message whatever its
reMask (C-plane messages). Every other section of the message is decided on
its own, so sections before and after a section with reMask = 0 are written
as in the ECO design. Admission never reads reMask, so ``in_tready`` gives
the same pattern for a message as for the same message with every reMask
set, and a section with reMask = 0 takes its ingress cycle like any other
section. A message all of whose sections have reMask = 0 is admitted as any
other, so it opens the parity of its symbol, and that parity counts ``lost``
when a tick clears it (Ticks). The latency figures are unchanged.

The cases, each for one section of a C-plane message whose header passes
every check and whose symbol is admitted:

==== == ========= ======== ==================================================
Case ef reMask    numPrbc  Outcome
==== == ========= ======== ==================================================
1    0  not 0     any      as in the ECO design, with reMask passed to every
                           RU unchanged
2    0  0         1 to 255 accepted, nothing written for any RU, nothing
                           counted
3    0  0         0        the same as case 2: the range is not expanded for
                           any RU
4    0  0         any      on a table entry that an earlier section of the
                           same symbol and layer wrote for an RU, the earlier
                           section stays, is sent, and ``replaced`` does not
                           count
5    0  not 0     any      on a table entry that only a section with
                           reMask = 0 met earlier, the entry is written as
                           the first one and ``replaced`` does not count
6    0  0         any      after its symbol was ticked, or with its parity
                           cleared, nothing is written and ``late`` does not
                           count
7    1  0         any      ends the message: it and every later section are
                           dropped and ``format`` counts once, and earlier
                           sections are kept
==== == ========= ======== ==================================================

For example, a message for symbol n and layer 0 holds three sections, all
with startPrbc = 100, in this order: numPrbc = 10 with reMask = 0xfff, numPrbc
= 20 with reMask = 0, and numPrbc = 0 with reMask = 0. An RU whose window
starts at 100 receives the first section alone, with startPrbc = 0 and numPrbc
= 10, and its ``replaced`` counter stays at its value. Without the second and
third sections the outcome is the same.

The header of an RU's message counts only the sections that it carries
(numberOfSections), so a message never counts a section with reMask = 0. An
RU receives no message for a symbol and layer in which no section with
reMask other than 0 reaches its window, and the sequence ID of that RU and
layer does not advance.
