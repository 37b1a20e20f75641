Steatite-LL specification
=========================

Steatite-LL is the CXL.mem link layer of a x16 memory-expansion controller, in the
device role. It sits between the ARB/MUX on the west and the controller's request path
on the east, and moves one 528-bit flit per ``clk_ll`` cycle in each direction. The block
is one flat level, ``steatite_ll``, built in ASAP7.

The flit layout, the slot formats, the CRC and the retry sequence follow the CXL 2.0
68-byte flit (Compute Express Link Specification, Revision 2.0, section 4.2, "CXL.cache
and CXL.mem Link Layer"). This document gives them as implemented. Where we differ from
that section, the difference is stated in the section concerned and listed under
`Differences from CXL 2.0`_. The ports and registers are in the interface document
(Steatite-LL interface); the floorplan and clocking figures are derived here.

Data flow
---------

The receive path runs from the west pins to the east pins and holds no macro. The
transmit path runs from the east pins to the west pins and owns all nine macros.

.. code-block:: text

   rx_flit_* -> rx_frontend -> crc16_tree -> rx_decoder -> rx_queue (Req, RwD) -> m2s_*
                                     |  acks, credits, RETRY.*
                                     v
   s2m_* -> tx_hdr_queue, staging_buffer -> tx_packer -> crc16_tree -> tx_output -> tx_flit_*
                                                 |            |
                                           credit_tracker   replay_buffer <-> retry_ctrl

.. list-table:: Units
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``rx_frontend``
     - clk_ll
     - west receive port register, CRC check, flit classification, sequence tracking
   * - ``crc16_tree``
     - clk_ll
     - CRC-16 over the 512-bit body in two register stages, one copy each way
   * - ``rx_decoder``
     - clk_ll
     - slot formats, message extraction, RwD data assembly with byte enables
   * - ``rx_queue``
     - clk_ll
     - one queue per M2S channel, several writes and one read per cycle, a two-slot output stage drives the east port
   * - ``tx_hdr_queue``
     - clk_ll
     - one queue per S2M channel, depth ``HDR_QUEUE_DEPTH``, every entry visible to the packer
   * - ``staging_buffer``
     - clk_ll
     - DRS data, two banks of 64 slots, one-entry write buffer
   * - ``tx_packer``
     - clk_ll
     - one-cycle decision (flit kind, message counts, credits, replay space), then flit assembly
   * - ``replay_buffer``
     - clk_ll
     - 256 entries by sequence number, acks received, SEC-DED per macro, replay read pipeline
   * - ``retry_ctrl``
     - clk_ll
     - local retry (RETRY.Req out) and remote retry (RETRY.Ack out and replay)
   * - ``credit_tracker``
     - clk_ll
     - S2M credits held, M2S credits and acks to return
   * - ``tx_output``
     - clk_ll
     - control flits with their own CRC, transmit mux, west port register with a one-entry skid
   * - ``rate_ctrl``
     - clk_ll
     - rate-switch handshake, port closing
   * - ``ll_regs``
     - clk_ll
     - control, status, error bits and counters behind the AHB handshake
   * - ``ahb_regs``
     - clk_fab
     - AHB-Lite slave
   * - ``clock_mux``
     - clk_ra, clk_rb, clk_scan
     - glitch-free rate mux and test mux at the root of ``clk_ll``, test mux at the root of ``clk_fab``
   * - ``reset_sync``, ``reset_copy``, ``port_enable``, ``sync_2ff``, ``clock_gate``, ``cdc_handshake``, ``replay_ram``, ``staging_ram``
     - any
     - cell and macro wrappers, crossings, port enables

Flit
----

A flit is 528 bits: a 512-bit body in four 128-bit slots and a 16-bit CRC. The
two-byte protocol identifier of the 68-byte flit belongs to the ARB/MUX and is not seen
here.

.. list-table:: Flit layout
   :header-rows: 1

   * - bits
     - content
   * - ``[127:0]``
     - slot 0, the header slot (H-slot) of a header flit
   * - ``[255:128]``, ``[383:256]``, ``[511:384]``
     - slots 1 to 3, the generic slots (G-slots)
   * - ``[527:512]``
     - CRC

Byte ``b`` of the body is bits ``[8b+7:8b]``. There are three kinds of flit.

* A **header flit** has a flit header in slot 0 bits ``[31:0]`` with type 0, and carries
  messages, data chunks, acks and credits.
* An **all-data flit** has no header. Its four slots are four 16-byte data chunks. The
  receiver knows it from its own state (see `Data chunks`_).
* A **control flit** has type 1. Its kinds are LLCRD, RETRY.Req and RETRY.Ack.

Flit header
~~~~~~~~~~~

.. list-table:: Header flit, slot 0 bits [31:0]
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - Type
     - 0 for a header flit
   * - 4:1
     - Ak
     - number of flits acknowledged, 0 to 15
   * - 7:5
     - H format
     - content of the H-slot payload, slot 0 bits ``[127:32]``
   * - 11:8, 15:12, 19:16
     - G1, G2, G3 format
     - content of slots 1, 2 and 3
   * - 23:20
     - RspCrd
     - S2M NDR credits returned (host to device), zero from us
   * - 27:24
     - ReqCrd
     - M2S Req credits returned (device to host), zero from the host
   * - 31:28
     - DataCrd
     - credits of the other direction's data channel: S2M DRS from the host, M2S RwD from us

Credit fields are plain counts, 0 to 15.

Receive slot formats (M2S)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - slot
     - code
     - content
   * - H
     - 000
     - empty
   * - H
     - 001
     - one M2S Req at payload bit 0
   * - H
     - 010
     - one M2S RwD header at payload bit 0
   * - G
     - 0000
     - empty
   * - G
     - 0001
     - one M2S Req at slot bit 0
   * - G
     - 0010
     - one M2S RwD header at slot bit 0
   * - G
     - 1111
     - one data chunk

Every other code is a format error. The H-slot payload is slot 0 bits ``[127:32]``,
so its bit 0 is flit bit 32. A flit carries at most four M2S messages, one per slot.

Transmit slot formats (S2M)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot holds ``d`` DRS headers (40 bits each) and then ``n`` NDR headers (30 bits each),
packed upward from payload bit 0: DRS ``i`` at ``40i``, NDR ``j`` at ``40d+30j``. Unused
bits are zero.

.. list-table::
   :header-rows: 1

   * - H code
     - (d, n)
     - G code
     - (d, n)
   * - 000
     - (0, 0)
     - 0000
     - (0, 0)
   * - 001
     - (0, 1)
     - 0001 to 0100
     - (0, 1) to (0, 4)
   * - 010
     - (0, 2)
     - 0101, 0110, 0111
     - (1, 0), (1, 1), (1, 2)
   * - 011
     - (0, 3)
     - 1000, 1001
     - (2, 0), (2, 1)
   * - 100
     - (1, 0)
     - 1010
     - (3, 0)
   * - 101
     - (1, 1)
     - 1111
     - one data chunk (not sent by us)
   * - 110
     - (2, 0)
     -
     -

Codes 111 (H) and 1011 to 1110 (G) are reserved. The packer fills slots in order,
each greedily: DRS first, as many as fit, then as many NDR as fit. Every pair (d, n)
with both at most 6 fits in one flit this way; (6, 6) gives H (2, 0), G1 (3, 0),
G2 (1, 2), G3 (0, 4).

Messages
~~~~~~~~

Field layouts follow the message tables of CXL 2.0 section 3.3 (CXL.mem). The link
layer reads only the RwD opcode and passes all other fields unchanged.

.. list-table:: M2S Req, 87 bits (``m2s_req_hdr``)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - Valid
   * - 4:1
     - MemOpcode
   * - 7:5
     - SnpType
   * - 9:8
     - MetaField
   * - 11:10
     - MetaValue
   * - 27:12
     - Tag
   * - 74:28
     - Address[51:5]
   * - 78:75
     - LD-ID
   * - 84:79
     - reserved
   * - 86:85
     - TC

.. list-table:: M2S RwD header, 87 bits (``m2s_rwd_hdr``)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - Valid
   * - 4:1
     - MemOpcode (0001 MemWr, 0010 MemWrPtl)
   * - 7:5
     - SnpType
   * - 9:8
     - MetaField
   * - 11:10
     - MetaValue
   * - 27:12
     - Tag
   * - 73:28
     - Address[51:6]
   * - 74
     - Poison
   * - 78:75
     - LD-ID
   * - 84:79
     - reserved
   * - 86:85
     - TC

.. list-table:: S2M NDR, 30 bits, and S2M DRS, 40 bits
   :header-rows: 1

   * - NDR bits
     - field
     - DRS bits
     - field
   * - 0
     - Valid
     - 0
     - Valid
   * - 3:1
     - Opcode
     - 3:1
     - Opcode
   * - 5:4
     - MetaField
     - 5:4
     - MetaField
   * - 7:6
     - MetaValue
     - 7:6
     - MetaValue
   * - 23:8
     - Tag
     - 23:8
     - Tag
   * - 27:24
     - LD-ID
     - 24
     - Poison
   * - 29:28
     - DevLoad
     - 28:25
     - LD-ID
   * -
     -
     - 30:29
     - DevLoad
   * -
     -
     - 39:31
     - reserved

Data chunks
~~~~~~~~~~~

An RwD header owes four data chunks, or five for MemWrPtl. Chunk ``i`` (0 to 3) is bytes
``16i`` to ``16i+15`` of the line, and the fifth chunk of a MemWrPtl carries the 64 byte
enables in its bits ``[63:0]`` (bit ``k`` enables byte ``k``). A MemWr has every byte
enabled. Chunks are taken in order, from G-slots with code 1111 in slot order and from
all-data flits, and belong to the oldest RwD header still owed data. A header placed in a
slot owes chunks from the next slot on.

The receiver keeps the count of chunks owed over all RwD headers (``owed``). A
retryable flit that arrives with ``owed`` at 4 or more is an all-data flit. Otherwise
it is a header flit or an LLCRD. At most four RwD headers may be owed data at once.

A header flit or LLCRD has a protocol error when it holds a reserved slot format or
control kind, more data chunks ahead of its first RwD header than the chunks owed, or
RwD headers that would leave more than four owed data. Such a flit is still accepted.
It takes its place in the sequence, adds one to the acks that we owe, and its Ak and
credit fields count. Its messages and data chunks are all dropped, ``owed`` and the
owed RwD headers keep the values they had before it, and ``ERROR.PROTOCOL`` is set.
The credits used by its messages never come back, so the sender must count them as
lost. For example, when a MemWr still owes its last chunk, a flit with four new RwD
headers is dropped whole, and the next data chunk that arrives completes the MemWr.

The transmitter sends DRS data only in all-data flits: a header flit with ``d`` DRS
headers is followed by ``d`` all-data flits, one line each, in header order. Between
them only RETRY.Req, RETRY.Ack and a replay can come.

Control flits
~~~~~~~~~~~~~

.. list-table:: Control flit, slot 0
   :header-rows: 1

   * - bits
     - field
   * - 0
     - Type, 1
   * - 4:1
     - Ak (LLCRD), else zero
   * - 7:5
     - zero
   * - 11:8
     - LLCTRL: 0000 LLCRD, 0001 RETRY
   * - 15:12
     - subtype: RETRY.Req 0001, RETRY.Ack 0010, LLCRD 0000
   * - 19:16
     - zero
   * - 31:20
     - RspCrd, ReqCrd, DataCrd as in the header flit (LLCRD), else zero
   * - 39:32
     - sequence number (RETRY.Req: the first flit wanted; RETRY.Ack: the first flit replayed)
   * - 40
     - Empty (RETRY.Ack): nothing to replay
   * - 127:41
     - zero

Slots 1 to 3 of an LLCRD are zero. Slots 1 to 3 of a RETRY flit each hold the retry
signature, 128 bits of the byte 0xA5. A flit with a good CRC whose slot 0 bits
``[15:0]`` and slots 1 to 3 match a RETRY flit is taken as one in every state, even
where an all-data flit was due. An all-data flit whose line equals the signature in
bytes 16 to 63 and matches bits ``[15:0]`` would be misread; this is listed as a known
weakness.

CRC
---

The CRC is CRC-16 with the polynomial 0x1F053 of CXL 2.0 section 4.2.8.2. As
implemented, the register starts at 0xFFFF and takes body bit 0 first, up to bit 511.
For each bit ``b`` the register ``c`` becomes ``(c << 1) ^ (c[15] ^ b ? 0xF053 : 0)``,
kept to 16 bits. The final register goes to flit bits ``[527:512]`` unchanged. The CRC
is linear, so the hardware computes each output bit as the XOR of a fixed set of body
bits and a constant.

Every flit leaving the block carries a correct CRC, except a replayed flit whose entry
failed its ECC or sequence check, and a flit marked by ``CTRL.INJECT_CRC``. Those carry
the correct CRC inverted.

Sequence numbers, acks and credits
----------------------------------

Sequence numbers are eight bits and are not carried in protocol flits. Both ends start
at 0 when the link leaves reset. Header flits, all-data flits and LLCRDs are retryable:
each takes the next sequence number, is written to the replay buffer, and is
acknowledged. RETRY flits take none.

The receiver keeps two counters. ``eseq`` is the number of the next flit to accept and
``inseq`` is the number of the flit arriving, which a RETRY.Ack sets to its sequence
number. A good retryable flit is accepted only when ``inseq`` equals ``eseq``; both then
advance. A good retryable flit with ``inseq`` behind ``eseq`` is a duplicate from a
replay and is dropped, and ``inseq`` advances. Ak and credit fields count only in
accepted flits. Every accepted flit adds one to the acks that we owe.

Acks received free the oldest replay entries. At most 255 flits are unacknowledged,
because at 256 a RETRY.Req for the oldest flit and one for the next new flit carry the
same number. A header flit or LLCRD returns up to 15 acks and up to 15 credits per
channel.

An Ak larger than the number of unacknowledged flits frees them all. The rest of it is
dropped, is not kept for later flits, and sets no error bit. Note that a flit counts as
unacknowledged from T2, where it takes its sequence number, so such an Ak can also free
flits that have not reached the west pins yet.

Credits
~~~~~~~

The host grants S2M NDR credits in RspCrd and S2M DRS credits in DataCrd. We start with
none and use one per message sent. We hold at most 255 credits of each S2M channel, and
the host must not grant more than that beyond those used. We grant M2S Req credits in
ReqCrd and M2S RwD credits in DataCrd, ``RX_CREDITS`` per channel, all owed to the host
at reset. A credit is owed again in the cycle after its message leaves the east port. A
credit returned in cycle ``t`` can be used from cycle ``t+1``. A credit used and one
returned in the same cycle both count.

Sizing ``RX_CREDITS``
~~~~~~~~~~~~~~~~~~~~~

A credit travels a loop: the host sends a message, it crosses our receive path (4
cycles), leaves the east port, and the freed credit waits for the next header flit or
LLCRD (1 cycle to the counter, 1 to the decision, 5 to the west pins). Outside the
pins it crosses the ARB/MUX, the PHY, the link and the host's link layer, both ways.
We take that outside round trip as at most 16 ``clk_ll`` cycles at rate A (18 ns), and
the top owner must hold it (see the integration notes). The loop is then about 28 cycles.
The workload carries about 0.67 messages per cycle on each M2S channel, so a channel
needs 0.67 x 28, about 19 credits. We use 24, which leaves five cycles of margin in the
loop. The bench's host model adds the same 16-cycle outside delay.

Pipelines
---------

Receive
~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - register at the end of the stage
   * - R1
     - west port register (``rx_frontend``), and beside it the CRC first half, fed from the pins
   * - R2
     - CRC second half, slot formats decoded for both readings (header flit and all-data)
   * - R3
     - CRC compare, classification, acceptance, message extraction and chunk assignment; decoder state commits here only with a good CRC
   * - R4
     - queue write; each queue's output stage slot drives the east port

A flit sampled at the west pins at edge ``e`` puts its first message at the east pins
after edge ``e+3``, where the neighbour samples it at edge ``e+4``. Receive latency is
the number of edges from the one that samples the flit that completes a message to the
one at which the east port first sees that message valid, for a message that finds its
channel's queue empty and its ready high. A flit's messages of one channel leave one per
cycle, so four Req from one flit give 4, 5, 6 and 7. The bound is 7.

Each queue's output stage holds two messages and takes one from the store, or straight
from R3 when the store is empty, whenever one of its slots was free at the start of the
cycle. ``m2s_*_ready`` therefore moves only the stage's two valid bits and its read
select, and the east data pins are driven by a 2:1 mux of the slots. The store needs
``RX_CREDITS`` - 2 places, rounded up to whole rows of the queue's write ports.

The CRC first half is fed from the pins rather than from the R1 register, so that the
compare falls in R3 and the decoder state can commit there. This costs a 64-input XOR
on the west input paths, inside their 45% budget. The decoder state (``owed``, the owed
RwD headers, ``eseq``, ``inseq``) is the receive side's single-cycle loop in R3.

A bad CRC changes no decoder state: ``owed``, the owed RwD headers, ``eseq`` and
``inseq`` keep their values and no message is released.

Transmit
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - T0
     - decision: flit kind, DRS and NDR counts, queue pops, credits, replay space; staging read address
   * - T1
     - assembly: slots built, staging read data registered
   * - T2
     - CRC first half, sequence number stamped
   * - T3
     - CRC second half
   * - T4
     - ECC encode, replay write issued; transmit mux
   * - T5
     - west port register

The decision loop in T0 is the widest single-cycle loop: it reads the queue counts, the
credits, the replay space and the count of committed all-data flits, and updates them all
in the same cycle. A flit decided in cycle ``c`` is written to the replay buffer at the
edge ending cycle ``c+4`` and is at the west pins after edge ``c+5``.

Each cycle the packer picks, in this order:

#. the next committed all-data flit, while any remain;
#. a header flit with ``d`` DRS and ``n`` NDR, where ``d`` is the least of the DRS queue
   count, the DRS credits, ``HDR_QUEUE_DEPTH`` and what the replay room below allows, and
   ``n`` the least of the NDR queue count and the NDR credits; at least one of them is
   not zero, and the replay room allows the flit. It carries the acks and M2S credits
   owed, up to 15 each;
#. an LLCRD, when M2S credits are owed or 8 or more acks are owed, and the replay room
   allows it;
#. nothing (``tx_flit_valid`` stays low).

Replay room: a header flit with ``d`` DRS, an NDR-only one too, is decided only while at
most ``250 - d`` flits are unacknowledged, and an LLCRD only while at most 252 are,
because up to two flits already decided are not yet counted. A header flit and its
all-data flits therefore leave at most 253 flits unacknowledged, and the last two
entries stay for LLCRDs, so acks still flow when the buffer is otherwise full and no
more than 255 are ever unacknowledged. The LLCRD threshold of 8 owed acks must stay
below the 253 flits that header flits may leave unacknowledged, or leftover owed acks
would block header flits.

``tx_flit_ready`` is used directly only by the west port register and its one-entry
skid. Every other stage stalls on a registered copy, so it moves one step more after
``tx_flit_ready`` falls, and the skid takes that flit. While stalled, each macro keeps
``ce_in`` high at its last address, so its read data stays valid, and a staging slot is
freed only once its data is registered.

Staging buffer
~~~~~~~~~~~~~~

DRS data is written in arrival order into 128 slots, slot ``k`` in bank ``k[0]`` at
address ``k[6:1]``. Each bank is two 64x256 macros side by side. A write and a read in
one cycle meet only when they fall in the same bank. The read wins, and the write waits
in a one-entry write buffer that drains in the next cycle whose read uses the other bank
or no bank. ``s2m_drs_ready`` is registered and is low while the write buffer is full or the DRS
header queue has no room, so an accepted DRS is never lost. At most
``2 x HDR_QUEUE_DEPTH + 1`` slots are ever in use, so the 128 slots never run out and
need no count. A DRS header becomes visible to the packer once its line is in a macro
or in the write buffer. That is safe because every header flit is a cycle without a
read, so the write buffer drains in the cycle that names its line. While the transmit
pipeline is stalled, only the bank whose read waits for capture keeps ``ce_in`` high at
its address; the other bank stays free for writes.

Replay buffer
~~~~~~~~~~~~~

An entry holds 600 bits: body ``[511:0]``, CRC ``[527:512]``, the sequence number
``[535:528]`` and zeros ``[599:536]``. Macro ``m`` stores entry bits ``[120m+119:120m]``
as one (128,120) SEC-DED codeword. Codeword bit ``p`` for ``p`` from 1 to 127 is a
Hamming position: the powers of two hold check bits, the other 120 positions hold the
data bits in ascending order, and check bit ``2^i`` is the XOR of every other position
with bit ``i`` set. Bit 0 is the XOR of bits 1 to 127. On read, a non-zero syndrome with
a wrong overall parity is corrected, a non-zero syndrome with correct parity is
uncorrectable, and a zero syndrome with wrong parity is an error in bit 0 alone.

An entry whose stored sequence number differs from its address, or which is
uncorrectable, sets its error bit and counter and is sent with its CRC inverted, so
that the far end rejects it and its retry limit takes the link down.

Retry
~~~~~

**Local retry.** A flit with a bad CRC, in the normal state, moves the receiver to
retry-wait and asks for a RETRY.Req carrying ``eseq``. In retry-wait every flit but a
RETRY flit is dropped. Every good RETRY.Ack, in either state, sets ``inseq`` to its
sequence number, and in retry-wait it also returns the receiver to normal. If no
RETRY.Ack comes within 256 cycles of the RETRY.Req passing the transmit mux, the
RETRY.Req is sent again. A RETRY.Req that has passed the transmit mux is sent even if
its RETRY.Ack arrives meanwhile; the far end then replays again, and the ``inseq`` rule
drops the copies. After 4 sends without one the link is down: ``STATUS.LINK_DOWN`` is
set, nothing new is sent or accepted (a flit already offered at the west port stays
until it is taken), and only ``rst_ll_n`` restores it.

**Remote retry.** A RETRY.Req for sequence ``s`` within the unacknowledged flits, or
equal to the next number, is honoured in every state. The packer stops, even between
committed all-data flits, and keeps their count. Flits already decided finish and are
written. Then a RETRY.Ack for ``s`` is sent (Empty when ``s`` is the next number),
and the entries from ``s`` up to the last written are read and sent in order with the
CRC they were stored with. After the last replayed flit has passed the transmit mux, committed all-data flits go
first, then new decisions. A RETRY.Req during a replay stops it at the next flit boundary; flits
still in the read pipeline are dropped and the sequence starts again with a RETRY.Ack
for the new number. A RETRY.Req outside the window is ignored and counted as a protocol
error.

Because sequence numbers are implicit, the link below us must never drop a flit
silently: a dropped retryable flit would make the next one be taken in its place. The
ARB/MUX and PHY must deliver a damaged or lost flit as a flit with a bad CRC. The
protocol model (Steatite-LL protocol model) shows the failure, and the integration notes
carry the rule.

The RETRY.Req is decided in R3, in the third cycle after it reaches the west pins. The
last flit decided before the stop is written by the seventh. The read then takes
address, macro read, capture with syndrome and correction, and the transmit mux, so the
first replayed flit leaves by the twelfth cycle. With committed all-data flits the stop
is immediate, so this holds for any flit that the request meets. The bound is 14,
counted like the receive latency, from the edge that samples the RETRY.Req at the west
pins to the edge at which the ARB/MUX first sees the replayed flit, with
``tx_flit_ready`` high.

Rate switch
-----------

``phy_rate_sel`` selects rate B when high. Once the PHY changes it, the PHY holds the
new value until ``phy_rate_ack`` equals it, and every level lasts at least one
``clk_rb`` period. From the change until ``phy_rate_ack`` equals it the ARB/MUX sends
no receive flit and ignores the transmit port. A one-bit acknowledge cannot tell a
change back from a completed switch, hence the first rule. We then close the ports: ``tx_flit_valid``,
``m2s_req_valid``, ``m2s_rwd_valid``, ``s2m_ndr_ready`` and ``s2m_drs_ready`` are forced
low and the transmit pipeline holds as if ``tx_flit_ready`` were low. After 8 cycles,
so that flits in the receive pipeline reach their queues, the select of the clock mux
changes. The mux closes the old branch, opens the new one once the old branch's
disable is seen, and ``clk_ll`` restarts on the new rate clock. When the new branch's
enable has been seen in ``clk_ll`` and 4 more cycles have passed, ``phy_rate_ack``
takes the new value and the ports open. ``clk_ll`` stops for about 7.5 ns on a switch
to rate A and about 9.3 ns to rate B, and ``phy_rate_ack`` follows the change of
``phy_rate_sel`` by about 35 ns. If ``phy_rate_sel`` returns before the mux select
has changed, the ports reopen with no switch. No flit is lost or repeated, and the
transmit stream resumes at the flit that was held.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``clk_ra``
     - west pin
     - 888.9 ps (1.125 GHz)
     - rate-A branch of the mux
   * - ``clk_rb``
     - west pin
     - 1777.8 ps
     - rate-B branch of the mux
   * - ``clk_ll``
     - output of the test mux at the root of the link-layer tree
     - that of the selected rate clock
     - every link-layer flop and all nine macros
   * - ``clk_fab``
     - north pin
     - 1250 ps, asynchronous
     - AHB-Lite slave
   * - ``clk_scan``
     - north pin
     - 10 ns
     - every flop in scan shift

The rate mux gates each rate clock with an ICG cell and joins the two gated clocks with
one OR gate. A branch's enable rises only after its own select and the other branch's
disable have been seen through two-flop synchronizers on its own clock for a window of
6 (A) or 3 (B) samples in a row, and the ICG latch takes it while the clock is low, so
the output never carries a pulse shorter than the faster clock's half period. The window
(5.3 ns) is longer than the branch's own period plus two periods of the other clock,
which covers a select that changes while both branches are closed, as it may while the
link layer is in reset (the select then follows ``phy_rate_sel`` directly). The test mux after it is an AO22 (ASAP7 has no clock mux cell) that selects
``clk_scan`` while ``test_mode`` is high. ``test_mode`` changes only with all clocks
stopped. ``clk_fab`` has its own AO22 test mux. All root cells are LVT or SLVT and stand
next to the clock pins, with identical cells in the two rate branches.

The modes are ``rate_a`` (``clk_ll`` from ``clk_ra``, with ``clk_fab``), ``rate_b``
(``clk_ll`` from ``clk_rb``, with ``clk_fab``) and ``scan_shift`` (every flop on
``clk_scan``). Both rate clocks are defined in every mode, since the mux's own
synchronizers run on them.

Insertion budget
~~~~~~~~~~~~~~~~

``clk_ll`` insertion must be at most 350 ps at SS from either rate pin to every flop and
macro clock pin, with the two modes within 20 ps, and the skew of ``clk_ll`` and
``clk_fab`` at most 80 ps. Insertion counts from the pin. The top's own clock driver
is outside the block, and the constraints assume an LVT BUFx8 (BUFx8_ASAP7_75t_L) at
each of ``clk_ra``, ``clk_rb``, ``clk_fab`` and ``clk_scan``. The two modes share
everything after the OR gate, so they differ only by the two matched gate branches.

The budget below is taken from the stages measured on placement 9 with the current
clock network (tree-only experiment e9, SS, placement parasitics, early delays of the
latest sink's path, which run about 5% under nominal).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - measured, ps
     - budget, ps
   * - root
     - pin net, rate gate, OR2, AO22, all SLVT beside the pins
     - 58
     - 60
   * - trunk
     - BUFx24 root driver, the wire to the sinks' centre, the builder's BUFx24 root
     - 79
     - 80
   * - tree
     - four levels of BUFx16f and BUFx24
     - 99
     - 100
   * - leaf
     - BUFx16f, at most 16 clusters within 35 um (20 within 50 um when measured)
     - 64
     - 50
   * - cluster
     - gate copy or stage buffer, at most 16 flops within 30 um, and its wire
     - 38
     - 40
   * - margin
     -
     -
     - 20

The measured stages add up to 338 ps on that path's early delays, and the clock
scripts read 361.5 ps nominal at the same sink, which leaves no margin, so
the leaf must come down to about 45 ps (smaller leaf clusters took 5 ps off in
experiment e10) and the trunk wire is the next place to look.

Clock network
~~~~~~~~~~~~~

The ``clk_ll`` tree holds 65 clock gates (ICG cells behind the ``clock_gate`` wrapper)
in front of the wide registers: one per receive-queue entry and queue head, the
decoder's owed headers and line chunks, and the transmit pipeline, skid, staging and
replay capture registers. They hold 88% of the flops, and many of them span the whole
die, since the queues are sliced by bit. Each gate is therefore split by the flow
into copies that drive at most 16 flops within 30 um and stand at their centre, and
every copy takes its gate's enable and test enable. The free flops get one buffer per
cluster of the same size, and each macro a buffer of its own, so every sink sits one
stage below a leaf of a single tree and no branch needs balancing at the root. The
mux's own synchronizers hang on a buffer of their own, and the rate pins' nets carry
no tree. ``test_mode`` gets a buffer tree after the tree is built, and every gate
opens while it is high. In ``scan_shift`` both trees run on ``clk_scan``, so the
fabric tree is delayed by a chain of buffers at its root to the link tree's mean
arrival, and the crossings between them, which are timed for hold there, see one
tree.

The scan chains, one per tree (39 on ``clk_ll``, one on ``clk_fab``), are stitched by
place after global placement and taken again in the order of the tree's leaf nets once
the tree is built, so that a chain link joins two flops on one leaf net wherever it can:
on run r5 every scan-input hold miss was on a link between two leaf nets.

Resets
------

``rst_ll_n`` and ``rst_fab_n`` are asserted asynchronously and released through a
two-flop synchronizer on their own domain's clock. Every other flop uses a synchronous
reset, because ASAP7's scan flops have none, and only control state is reset. The reset
and mux synchronizers stay off the scan chains. In ``test_mode`` the synchronized resets
follow their pins directly.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
     - minimum low time
   * - ``rst_ll_n``
     - closes both mux branches, so ``clk_ll`` stops; forces every ``clk_ll`` port valid and ready low at once; resets the whole link layer (sequence numbers, credits, queues, retry state) on the first ``clk_ll`` edges after the mux restarts; makes a waiting AHB access to a link-layer register end with ERROR
     - 16 ns
   * - ``rst_fab_n``
     - resets the AHB slave and both sides of the register handshake; the link keeps running, and control bits and counters keep their values
     - 8 ns

The 16 ns of ``rst_ll_n`` covers two edges of ``clk_rb`` for the branch reset
synchronizers, two ``clk_fab`` edges for the AHB side to see the reset, and a full
``clk_rb`` period of margin. The 8 ns of ``rst_fab_n`` covers two edges of the slower
``clk_ll`` (rate B) and two ``clk_fab`` edges. After release the mux needs two edges of the rate clock for its reset synchronizer
and six (rate A) or three (rate B) for its opening window, so the first ``clk_ll``
edge comes 7.1 to 8.0 ns (rate A) or 8.9 to 10.7 ns (rate B) after release, and two ``clk_ll`` edges later the link layer leaves reset.
The block takes receive flits at the latest from the 12th rising edge of ``clk_ra``
(rate A) or the 9th of ``clk_rb`` (rate B) after ``rst_ll_n`` rises, and the ARB/MUX
sends none before.
Each domain's copy of the other's reset (``reset_copy``) passes two more flops after
its reset synchronizer, so that it is asserted as well as released on an edge of its
own clock, because the logic that reads it (the AHB slave's state, the handshake's
strobes) is not cleared by it. The AHB side's copy of the link reset is taken from the
link layer's own reset synchronizer, so it ends only after ``clk_ll`` has run and
cleared the handshake. No access starts on the link-layer side in the last of the
eight drain cycles of a switch, at whose end the mux select changes, nor from then until
the new branch's enable has been seen after the restart, so none is pending while
``clk_ll`` is stopped (up to 9.6 ns); in the rest of the closed time accesses are served
as at any other time. A
``rst_fab_n`` in that time is kept by the link-layer side's copy and clears that side
a few edges after the restart.

Every valid and ready at the ports is forced low by its domain's synchronized reset
through one gate after its register, so no port offers or accepts a transfer while
the logic behind it is in reset, clock stopped or not. On the ``clk_ll`` side each port
group (Req, RwD, NDR, DRS, the transmit flits, ``phy_rate_ack``) has its own reset
synchronizer beside its pins, and the groups that close for a rate switch also keep a
local copy of the closed flag, loaded with the same next value. The gate then sits
after two registers with short nets instead of at the far end of the link layer's
reset tree. The copies release on the same ``clk_ll`` edge as the main synchronizer,
and if one released a cycle apart in silicon its port would still stay quiet, since
every valid and ready register behind it is held clear by the main reset, and the
logic that counts a transfer reads the same gated signal as the port.

Register access
---------------

The AHB slave decodes ``ahb_haddr[11:0]``. The ID register is answered in ``clk_fab``.
Every other register lives in ``clk_ll`` and is reached by a four-phase request and
acknowledge, during which ``ahb_hreadyout`` is low. A read returns the value at the
cycle the request is served. Both sides of the handshake are reset by either reset. The
AHB side sees ``rst_ll_n`` two ``clk_fab`` edges after it falls, and a waiting access to
a link-layer register whose acknowledge it has not seen by then ends with ERROR, even
when the link layer has served it. So does one begun before the AHB side sees the link
layer leave reset, four ``clk_fab`` edges after it does, and the link layer does not
serve that one. An access takes about four ``clk_fab``
cycles plus four ``clk_ll`` cycles.

Floorplan
---------

The block was planned at about 50,000 cells. The first synthesis at ``HDR_QUEUE_DEPTH``
4 gave 75,342, because ``RX_CREDITS`` is 24 for the 16-cycle credit loop outside the
pins (section Sizing ``RX_CREDITS``): the RwD queue alone holds 24 lines of 663 bits, or
about 16,000 flops. That count is the planned size from here on. The tree, the clock
gates' copies and the hold buffers come on top of it, and all of them count towards
the ceiling of 100,000 cells. The core is sized from the first synthesis at 53%
utilization, counting standard cells and macros, as a rectangle 1.3 to 1.5 times
taller than wide. Signals route on M1 to M7.
The macros have their pins on M4 along one vertical edge and block M1 to M4, so they
stand in R0 or MY with their pin edges facing a channel, and buses cross them on M5 to
M7.

.. code-block:: text

        north: ahb_*, clk_fab, resets, test pins
   +--------------------------------------------------+
   | rx_flit   receive: CRC, decode, unpack,          |  m2s_*
   | pins      receive queues  ----------------->     |
   |                            +-----+--+-----+      |
   | clk pins   transmit: mux,  | S1  |ch| S3  |      |
   | and muxes  CRC, packer,    +-----+  +-----+      |
   | tx_flit    ECC encoders    | S0  |  | S2  |      |  s2m_*
   | pins                       +-----+--+-----+      |
   |        channel above the field                   |
   | R4 | R0 R1 | R2 R3     s2m registers, header queues
   +--------------------------------------------------+

The replay macros (16.72 x 84 um) lie along the south edge from the west, as a
single one and two facing pairs, each around a pin channel that holds the capture
registers, syndrome and correction of its slices. The single stands at the west end,
so that no channel's mouth lies under the staging block. The staging macros
(33.25 x 46.8 um) form a 2x2 block above the replay field's east end, each bank a
facing pair around a central channel with the write buffer and the capture registers.
Between the field and the staging block runs a channel 25 um high that carries the
nets between the S2M registers and header queues east of the field and the packer
west of the staging block: placement 5 had none, and 677 such nets met at the corner
of the field and the block, where global routing overflowed. Its height carries
them on three quarters of the M4 and M6 tracks. The receive path runs
along the north half and the transmit path along the south half, so the two do not
cross. Channel widths are set from their content at the first placement and recorded in
the run records. The placer is kept out of each channel's mouth by a soft blockage,
since the channel's pin nets leave through it: as deep as the channel is wide where the
channel has one mouth (the replay channels, closed by the core's south edge), and half
that where it has two (the staging channel, open to the channel above the field as well),
clipped to the core's north edge.

Differences from CXL 2.0
------------------------

* Ak is a count of 0 to 15 flits, where CXL 2.0 acknowledges in groups of eight.
* Slot format codes and the S2M message packing are our own; the G format is four bits.
* RETRY flits carry a signature in slots 1 to 3 in place of RETRY.Frame flits, and
  RETRY.Idle, INIT and IDE flits are not used. Both ends start at sequence 0 from reset.
* Credit fields are plain counts.
* The link layer sends nothing when idle; the ARB/MUX fills the gap.
