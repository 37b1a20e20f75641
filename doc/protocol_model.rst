Steatite-LL protocol models
===========================

The retry and ack protocol of the Steatite-LL specification (sections Sequence numbers
acks and credits, Pipelines and Retry) is checked in two Murphi models with rumur, the
Debian package, version 2025.02.02. ``link_messages.m`` has two link layers that
exchange flits over a faulty channel, one message at a time. ``tx_pipeline.m`` has our
transmit and replay pipelines cycle by cycle. Both use a small sequence space in which
requests still collide, and both carry a checking number with every retryable flit (its
sequence number with one more bit) that the hardware never sees.

``make -C murphi model`` generates each verifier with 8 threads, compiles it with
``cc -std=c11 -O2 -mcx16`` (rumur asks for ``-mcx16`` with GCC on x86-64) and runs it
under a 300 s limit in ``OUT``, by default ``/var/cache/steatite/murphi``. A run passes
only when the verifier prints ``No error found``, so a timeout or a crash fails it.
``make -C murphi counterexamples`` reruns every counterexample below and fails unless
each one stops on its own property. Each run is a copy of a model with some constants
changed by ``sed``, and its trace is in ``OUT/<run>.log``.

Message model
-------------

Each link layer has a transmit side (write pointer, ack pointer, replay entries holding
the kind and Ak of each flit, replay pointer, a RETRY.Ack waiting to go) and a receive
side (``eseq``, ``inseq``, normal or retry-wait, acks owed, a RETRY.Req waiting to go
and its send count). The two sides are the same code under a symmetric type, so rumur
checks only one of each mirrored pair of states.

A link layer sends a header flit, carrying the acks it owes up to Ak max, when its
replay rule allows. It sends an LLCRD when a replay entry is free and it owes credits
or at least the LLCRD threshold of acks. Credits become owed when a header flit is
accepted, and every header flit or LLCRD returns them. A good RETRY.Req within the
window stops new flits, queues a RETRY.Ack (Empty when the number is the next one) and
replays the entries from that number in order. A new request restarts the replay. A bad
CRC in the normal state moves the receiver to retry-wait and queues a RETRY.Req for
``eseq``. The timer may expire whenever a RETRY.Req has gone out. Each expiry sends it
again, and the expiry after the fourth send takes the link down.

Each direction is a FIFO channel of one flit. When a flit reaches the head, the channel
may deliver it, corrupt it or drop it. A corrupted flit of any kind, RETRY flits
included, arrives as a bad-CRC flit, so a corrupted RETRY.Req or RETRY.Ack is lost to
its protocol and also sends a normal receiver to retry-wait. A dropped flit is not seen
at all. Faults are bounded per run, and a timer expiry while the reply is still in the
channel or still queued at the far end also counts as a fault, because it stands for a
RETRY.Ack delayed past 256 cycles (for example by a long stall at ``tx_flit_ready``).
Dropping is off in the passing runs, for the reason given under `Silent drops`_.

The model checks:

* every accepted flit is the next one in order, and a flit dropped as a duplicate was
  accepted before (no loss, no duplicate, order);
* no Ak acknowledges a flit that was not sent, no RETRY.Ack names a flit ahead of the
  receiver, and no RETRY.Req is ignored while its sender still waits for it;
* never more flits unacknowledged than the sequence space allows;
* the link never goes down (that takes five faults, one to start the retry and one for
  each expiry, more than a run has);
* from every state the link can settle, with every flit sent accepted, both receivers
  normal, both channels empty and room for a header flit (a rumur ``liveness``
  property), and no state is stuck (rumur's deadlock check).

.. list-table:: Message model sizes
   :header-rows: 1

   * - constant
     - model
     - hardware
   * - sequence numbers
     - 8
     - 256
   * - most flits unacknowledged
     - 7
     - 255
   * - entries kept for LLCRDs
     - 2
     - 2
   * - Ak max
     - 3
     - 15
   * - acks owed that send an LLCRD
     - 2
     - 8
   * - RETRY.Req sends before link down
     - 4
     - 4
   * - channel depth, each direction
     - 1 flit
     - ARB/MUX, PHY and link
   * - faults per run
     - 0 or 2
     -

The ack numbers are scaled with one rule kept: an LLCRD must be due before the acks
still owed can keep the far end from sending a header flit. Acks owed below the
threshold stay owed when nothing else is sent, and a header flit needs 3 free entries,
so a threshold above the most unacknowledged flits less 2 leaves both ends stuck. With
4 sequence numbers rumur found exactly that deadlock, so the model uses 8. The hardware
has 8 against 253.

Two reductions keep the state count down. After every delivery, each direction's
numbers are shifted so that its ack pointer is 0, which is exact because the protocol
compares numbers only modulo the sequence space (``REBASE``). Once the far end accepts a
flit, the model forgets that entry's contents, because its copies can only come back as
duplicates, which the receiver drops without reading.

Left out: credit counts (a header flit may go whenever the replay rule allows, and the
credits owed only make LLCRDs due), all-data flits and the chunks owed, the slot
formats, entries sent with an inverted CRC after an ECC or sequence error (they look
like corrupted flits to the far end), the RETRY signature aliasing, the rate switch and
reset. The channel holds one flit, because with two the liveness pass did not finish
within the limit (6.9 million states still unproven after 280 s).

Pipeline model
--------------

One rule is one ``clk_ll`` cycle. Its inputs are ``tx_flit_ready``, an ack of 0 or 1,
a RETRY.Req arriving at the receive pins, and the packer's choice (nothing, an LLCRD, an
NDR-only header flit, or a header flit with 1 to 3 DRS). The model holds every table
that the protocol touches: the committed all-data count, T0 to T4, the west port
register (T5) and its one-entry skid, the registered copy of ``tx_flit_ready``, the
staging macro output, the replay RAM by sequence number and its output, the write and
ack pointers, the read address stage, the capture and correction registers, and the
``retry_ctrl`` state (idle, drain, read, tail), replay pointer and pending RETRY.Ack.
A RETRY.Req passes R1 to R3 and is decided in cycle 3, counting its arrival at the pins
as cycle 0.

.. list-table:: Pipeline timing in the model, ``tx_flit_ready`` high
   :header-rows: 1

   * - cycle
     - new flit
     - replayed flit
   * - c
     - decided in T0, staging read issued
     - read issued, once T0 to T3 are empty
   * - c+1
     - T1 takes the staging output
     - macro output taken into capture
   * - c+2
     - stamped into T2
     - correction register
   * - c+3
     - T3
     - transmit mux into the west port register
   * - c+4
     - replay write from T3, into T4
     - at the pins
   * - c+5
     - transmit mux into the west port register
     -
   * - c+6
     - at the pins
     -

The only stalls are those of the specification. ``retry_ctrl`` stops the packer from
the cycle after the request is decided, committed all-data flits included. The read
starts only when T0 to T3 are empty, so every decided flit has been written. Every stage
except the port register and the skid stalls on the registered ready, and while stalled
each macro keeps its last read address so that its output stays valid. The mux takes T4
first, then the correction register, then the RETRY.Ack once the drain has ended and T4
and the correction register are empty. A request during a replay drops the read stages at the next edge
and restarts with a new RETRY.Ack. The packer takes ``MAX_UNACKED - used - 2`` entries
as free, the 2 covering T0 and T1.

The environment sends a RETRY.Req at most once every three cycles, since a far end
sends its next one only after a RETRY.Ack or a timeout. Its number is picked in R3,
anywhere from one below the oldest unacknowledged flit to one after the newest flit
that has left the pins, so stale and out-of-window requests occur too. Acks arrive
only for flits that have left the pins.

The model checks:

* the replay RAM never sees a read and a write in one cycle;
* the flits taken at the pins are in order, each once, and after a RETRY.Ack for ``s``
  they continue from ``s`` without a gap;
* T1 takes the right DRS line and the capture register takes a valid macro output, so
  no flit or line is lost to a stall;
* every flit is stamped in decision order, never more than the sequence space allows
  are unacknowledged, the skid never overflows and the mux never has two flits;
* with ``tx_flit_ready`` high from the request on, the first replayed flit (or the
  Empty RETRY.Ack) is taken at the pins by cycle 14. Rumur covers confirm that this
  case is reached with three committed all-data flits, and also a request during a
  replay, an Empty RETRY.Ack and a full skid.

The model uses 10 sequence numbers, so that a header flit with 3 DRS (6 free entries,
with T0 and T1 counted) fits while one flit is unacknowledged. Ack and replay numbers are shifted every cycle as
in the message model. Left out: the receive path except the RETRY.Req delay, local
RETRY.Req flits at the mux (they hold the pipe like a one-cycle stall), the rate switch,
the staging write side and its write buffer, credits, ECC, ``CTRL.INJECT_CRC``, and the
kind of a replayed flit (only its number is kept). An LLCRD travels as a header flit.

Results
-------

All runs used 8 threads on the 15-core, 48 GiB machine.

.. list-table:: Passing runs (``make -C murphi model``)
   :header-rows: 1

   * - run
     - faults
     - states
     - time
     - result
   * - ``link_no_faults``
     - 0
     - 279
     - below 1 s
     - no error
   * - ``link_two_faults``
     - 2
     - 3,703,781
     - 67 s
     - no error
   * - ``pipeline``
     -
     - 2,740,062
     - 57 s
     - no error, every cover hit

With three faults the message model explored 44.9 million states in 95 s without a
safety error, but its liveness pass did not finish within 300 s, so three faults are
not in ``make model``. The pipeline model with 12 sequence numbers passed in 197 s
(7,199,983 states) and is not in ``make model`` either. The first replayed flit is taken
at the pins in cycle 12 at worst, since the run with the bound set to 12 passes and the
one with 11 fails (``pipeline_bound_11``).

.. list-table:: Counterexample runs (``make -C murphi counterexamples``)
   :header-rows: 1

   * - run
     - change
     - stops on
   * - ``link_literal_header``
     - NDR-only header flit without a space check
     - more flits unacknowledged than the space allows
   * - ``link_ack_ignored``
     - RETRY.Ack ignored in the normal state
     - flit accepted out of order
   * - ``link_drop_flit``
     - channel drops retryable flits
     - flit accepted out of order
   * - ``link_drop_retry``
     - channel drops RETRY flits, 3 faults
     - flit accepted out of order
   * - ``link_no_reserve``
     - no entries kept for LLCRDs, 1 fault, rumur deadlock check off
     - liveness
   * - ``pipeline_literal_header``
     - NDR-only header flit without a space check
     - more flits unacknowledged than the space allows
   * - ``pipeline_early_resume``
     - packer resumes when the last replay read is issued
     - flit out of order at the pins
   * - ``pipeline_no_hold``
     - macros drop their address while stalled
     - DRS line lost
   * - ``pipeline_no_drain``
     - replay read starts when the request is decided
     - replay read meets a write
   * - ``pipeline_bound_11``
     - latency bound 11
     - first replayed flit later than the bound

``pipeline_no_hold``, ``pipeline_no_drain``, ``pipeline_bound_11`` and
``link_no_reserve`` show the checks failing on a broken design (items R4 and R3 of the
Steatite-LL design review, the latency bound and the LLCRD reserve). The other six are
faults or open readings of the specification, described next. Each stops within a few seconds, except ``link_no_reserve`` (about 45 s
for its liveness pass). Rumur's parallel search can stop on a different trace from run
to run, so the traces below are from one run each.

Counterexamples
---------------

Each one is written as a bench test at the ports. Cycle 0 is the cycle in which the
first event is at the pins, and "flit ``k``" is the retryable flit with sequence number
``k`` counted from reset.

NDR-only header flit with no free entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Packer rule 2 limits ``d`` by the free replay entries but not ``n``, so a header flit
with NDR only can be decided with no entry free. In ``pipeline_literal_header`` a header
flit with 3 DRS is decided in cycle 0, its all-data flits in cycles 1 to 3, LLCRDs in
cycles 4 to 8 (the last with one free entry), and in cycle 9 an NDR-only header flit
with none free. No ack arrives, and when that flit is stamped all 10 numbers are
unacknowledged, so a RETRY.Req for the oldest flit and one for the next flit carry the
same number. ``link_literal_header`` reaches the same state through a far end that sits
in retry-wait after a corrupted LLCRD while we keep sending header flits.

Bench test: the host sends no Ak and no LLCRD after reset while the controller offers
NDR traffic only. The monitor counts retryable flits sent since the last ack and fails
at 256. Then the host asks for the oldest flit and checks that the replay starts there.
``STATUS`` bits 15:8 must never read above 255.

The model's fix is that any header flit needs ``3 + d`` free entries, so an NDR-only one
needs 3 and the two LLCRD entries stay free. ``tx_packer`` already decides an NDR-only
header flit only with ``replay_used`` at most 250.

RETRY.Ack in the normal state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Retry section says that a RETRY.Ack sets ``inseq``, without naming a state, while
the unit boundaries give ``rx_retry_ack`` only in retry-wait. If the receiver ignores a
RETRY.Ack in the normal state, ``link_ack_ignored`` fails:

#. flit 0 arrives with a bad CRC, the receiver enters retry-wait and sends RETRY.Req 0;
#. the timer expires while RETRY.Ack 0 is still on its way, and RETRY.Req 0 goes again;
#. RETRY.Ack 0 and the replayed flit 0 arrive, and flit 0 is accepted (``eseq`` 1);
#. the second RETRY.Req 0 reaches the far end, where flit 0 is still unacknowledged, so
   it sends RETRY.Ack 0 and flit 0 again;
#. a receiver that ignores this RETRY.Ack takes the second copy of flit 0 as flit 1.

With ``inseq`` set by every good RETRY.Ack the copy is a duplicate and is dropped, and
``rx_frontend`` does set it in both states. Bench test (device as receiver): the host
sends flit 0 with a bad CRC, answers the device's RETRY.Req only after the device has
sent it a second time (more than 256 cycles later), and then sends RETRY.Ack 0, flit 0,
RETRY.Ack 0, flit 0 and flit 1. The messages of flits 0 and 1 must each leave the east
port once.

Silent drops
~~~~~~~~~~~~

Sequence numbers are implicit, so a retryable flit that vanishes is never noticed. In
``link_drop_flit`` an LLCRD (flit 0) is dropped and the next header flit is accepted as
flit 0. Dropping only RETRY flits fails too, with three faults (``link_drop_retry``): the
sequence of the previous section runs with ``inseq`` set in the normal state, and the
second RETRY.Ack 0 is dropped, so the second copy of flit 0 is accepted as flit 1.

No bench test can catch this at our ports, so it is a requirement on the ARB/MUX and
the PHY: a flit must never disappear, and one that is lost must reach the link layer as
a flit with a bad CRC. The host model must never drop a flit. The passing runs use
corruption only.

Packer resumes before the replay has left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"After the last one, committed all-data flits go first" does not say whether the last
replayed flit must be read or sent. If the packer resumes once the last read is issued,
a request that drops the read stages leaves a gap, and new flits leave between two
RETRY.Acks. ``pipeline_early_resume``, with ``tx_flit_ready`` high except in cycle 12:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - RETRY.Req 0 at the receive pins (0 is the next number, nothing has been sent)
   * - 1
     - flit 0 (an LLCRD) decided
   * - 3
     - RETRY.Req 0 decided and honoured, packer stopped
   * - 5
     - a second RETRY.Req 0 at the receive pins
   * - 6
     - read of flit 0 issued, the last of the replay, so the packer may decide from
       cycle 7
   * - 7
     - flit 0 at the transmit pins, flit 1 decided
   * - 8
     - RETRY.Ack 0 at the pins, second request decided, the replayed flit 0 in the
       capture register is dropped
   * - 13
     - flit 1 leaves, straight after RETRY.Ack 0
   * - later
     - RETRY.Ack 0, flit 0, flit 1

A far end that has returned to normal on the first RETRY.Ack 0 (it sent the second
request after a timeout) takes flit 1 as flit 0. With the packer resumed only after the
last replayed flit has passed the transmit mux (``RESUME_AFTER_MUX``) the run passes,
and ``retry_ctrl`` already waits for ``replay_idle``. Bench test: start a replay of one
or a few flits with new traffic waiting, and send a second RETRY.Req at every offset
from 3 to 16 cycles after the first. After each RETRY.Ack for ``s`` the monitor must see
retryable flits ``s``, ``s+1`` and on with no gap before the next RETRY.Ack.

Replay latency at its worst
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pipeline_bound_11`` gives the slowest case: a RETRY.Req at cycle 0, a flit decided in
cycle 3 as the request is decided, written at the end of cycle 7, read in cycle 8,
RETRY.Ack at the pins in cycle 10 and the replayed flit in cycle 12. A header flit with
three committed all-data flits met by the request is no slower, since the stop is
immediate. Bench test: sweep the RETRY.Req arrival over the cycles around a header flit
with 3 DRS and assert ``replay_latency_cycles`` at most 14.

Decisions
---------

These readings had to be fixed to build the models:

* a RETRY.Ack sets ``inseq`` in both receiver states;
* an NDR-only header flit needs 3 free entries, like a header flit with ``d`` DRS
  needs ``3 + d``;
* the packer resumes after the last replayed flit has passed the transmit mux;
* the replay read starts in the first cycle with T0 to T3 empty, the RETRY.Ack goes
  through the mux once T4 and the correction register are empty, and a request during a
  replay drops the read stages at the next edge, as specified;
* "Empty" is decided when the drain ends, against the write pointer then;
* the window check uses the pointers of the cycle in which R3 decides the request;
* a timer expiry is free once the reply is lost and costs a fault while the reply is
  still on its way;
* the channel corrupts any flit, and drops are a separate fault kind that the protocol
  cannot survive.

Proposed changes to the specification
-------------------------------------

* Transmit, packer rule 2: a header flit is decided only with at least ``3 + d`` free
  replay entries, also when ``d`` is 0.
* Retry, remote retry: committed all-data flits and new decisions follow only after the
  last replayed flit has passed the transmit mux.
* Retry, local retry: a good RETRY.Ack sets ``inseq`` in the normal state as well as in
  retry-wait.
* Sequence numbers acks and credits: the ARB/MUX and PHY never drop a flit silently; a
  lost flit reaches the receiver with a bad CRC. The integration notes should carry the
  same requirement.
* Sequence numbers acks and credits: the LLCRD threshold (8) must stay at most the most
  unacknowledged flits less 2 (253), so that acks left owed never block header flits.
