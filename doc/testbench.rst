Steatite-LL testbench
=====================

The testbench ``steatite_ll_tb`` puts one ``steatite_ll`` between two models that
follow the Steatite-LL specification: a host at the west port, which stands for the far
link layer behind the ARB/MUX, and a memory controller at the east port. We wrote it
from the specification and the interface document, without looking at the RTL. Every
run checks itself and ends with ``BENCH PASS`` or ``BENCH FAIL``.

How it is built
---------------

The bench is three files, compiled after ``tb/models/ram_fault_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/steatite_ref_pkg.sv``
     - reference model: CRC-16, both slot formats with the S2M format tables, control
       flits, M2S unpacking with the chunks owed, and the replay entry's SEC-DED code
   * - ``tb/steatite_host_pkg.sv``
     - the host, a shadow of the DUT's receive side, and a monitor of every flit that
       leaves the DUT
   * - ``tb/steatite_ll_tb.sv``
     - clocks, resets, the cycle engine, the controller, the AHB-Lite master and the tests

The bench does not see ``clk_ll``, so it runs on the rate clock that is selected
(``clk_ra`` at rate A, ``clk_rb`` at rate B). It drives the west and east ports a
quarter period after the rate clock's rising edge and samples them three quarters into
the cycle, so that a netlist with the clock mux in front of ``clk_ll`` sees the same
stimulus. The AHB master works the same way on ``clk_fab``. The period of ``clk_ra``
comes from ``+period_ns``, ``clk_rb`` runs at twice that period and ``clk_fab`` at
1.25 ns. ``clk_scan``, ``test_mode`` and ``scan_en`` are held low, since no run tests
scan.

Between the host and the west pins sits the outside loop, a delay line each way. The
workload uses the 16-cycle round trip that the specification assumes for the ARB/MUX,
PHY and far end (``+round_trip=N`` changes it). The retry, ECC and register runs use 2
cycles, so that a RETRY.Req can be placed to the cycle. The same delay lines flip one
bit of a chosen flit, which is how we make a bad CRC in either direction.

Models
------

The **host** sends Req and RwD messages on the credits that the DUT grants, taking the
two channels in turn, so reads and writes are equal. It packs them the way the
specification describes: G-slots carry data chunks while any are owed, an all-data flit
goes out while four or more are owed, and a MemWrPtl has a fifth chunk with its byte
enables. It keeps every flit until the DUT acknowledges it, answers a RETRY.Req with a
RETRY.Ack and a replay, and runs its own local retry with the 256-cycle timer and the
limit of four sends. On the receive side it rebuilds every S2M header flit from the
messages it decoded and compares the two bit for bit, which checks the greedy packing
and the zero fill. It takes the following all-data flits as DRS lines and checks every
NDR and DRS, header and line, against what the controller sent, in order. It grants 48
NDR and 48 DRS credits at link start and returns one per message received.

The **receive shadow** applies the receive rules (CRC, RETRY signature, ``eseq`` and
``inseq``, retry-wait, chunks owed) to every flit at the west pins. The M2S messages of
the flits it accepts are the ones expected at the east port, each tagged with the cycle
of the flit that completed it, and they must equal what the host placed, so nothing is
lost or repeated on the way.

The **transmit monitor** sees every flit that leaves the DUT. A new retryable flit must
carry a good CRC, except the one marked by ``CTRL.INJECT_CRC``, and is stored by its
sequence number. After a RETRY.Ack for ``s`` (Empty exactly when ``s`` is the next
number) every flit up to the last new one must equal its first copy. Where we planted an
uncorrectable or sequence fault, the flit must instead carry the stored CRC inverted. A
RETRY.Req must carry the number of the first flit that the shadow saw lost. The monitor
also counts unacknowledged flits against the acks delivered and fails at 256.

The **controller** answers each Req with a DRS (same tag and LD-ID, random line) and
each RwD with an NDR, one message per cycle and channel. It checks every M2S message at
the east port against the shadow's queue (header, line and byte enables). Its readies
stay high unless a run stalls them. Every valid at the DUT's outputs must hold, with its
data, until its transfer.

Measured figures
----------------

Receive latency runs from the cycle in which the flit completing a message is at the
west pins to the cycle in which the east port first shows that message valid. It is
measured only for a message whose predecessors from earlier flits had left before it
reached its queue and whose ready stayed high, as the specification defines it. Replay
latency runs from the RETRY.Req at the west pins to the first replayed flit at the west
pins, measured only while ``tx_flit_ready`` was high. The bench fails when either goes
over its bound (7 and 14 cycles), so a gate-level run checks the bounds too.
Throughput is the number of new header and all-data flits per 1000 cycles each way,
counted over 2000 cycles after 400 cycles of warm-up, and must be at least 990.

.. list-table::
   :header-rows: 1

   * - line
     - printed by
   * - ``FIGURE tx_flits_per_kcycle``, ``FIGURE rx_flits_per_kcycle``
     - workload
   * - ``FIGURE workload_window_start_ns``, ``FIGURE workload_window_end_ns``
     - workload, the steady-state window for the power activity
   * - ``FIGURE rx_latency_cycles``, ``FIGURE replay_latency_cycles``
     - every run that measured one, the worst seen

Registers
---------

At the end of each run, and between steps where a run says so, the bench waits for a
quiet link and reads every register. Each counter must equal the bench's own count
since the last reset or clearing write: CRC_ERRORS the bad flits the shadow saw,
RETRY_SENT and REPLAYS the RETRY flits the monitor saw, TX_FLITS and RX_FLITS the new
and the accepted retryable flits. ERROR must hold exactly the bits of the events that
the run caused. STATUS must show the unacknowledged flits and the NDR and DRS credits
that the host granted and the DUT has not used. At a quiet link the host must hold all
24 credits of each M2S channel again.

Test plan
---------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - what is checked
   * - equal reads and writes, full lines, both directions busy
     - ``workload``
     - throughput of at least 990 each way, latencies, every message
   * - host flit lost: a header starting an RwD, an all-data flit, a header with a
       chunk in mid-line (R9)
     - ``retry``
     - RETRY.Req carries the lost flit's number, the host replays, the east stream is
       whole and in order, CRC_ERRORS and RETRY_SENT
   * - DUT flit lost: a header with DRS, an all-data flit, both directions at once
     - ``retry``
     - replay equals the first copies, the S2M stream is whole, replay latency
   * - RETRY.Req at every point of a header flit followed by three all-data flits
     - ``retry``
     - the request lands before the header and after each of the four flits (all five
       points must be seen), replay latency within 14 at each
   * - RETRY.Req during a replay, for a flit inside it and for the next number
     - ``retry``, ``replay_full``
     - the replay restarts at the new number, Empty when nothing is left
   * - RETRY.Req with traffic in flight, read after the last writes (R3)
     - ``retry``, ``stress``, ``workload``
     - replayed flits equal their first copies
   * - four Req in one flit (R2)
     - ``retry``
     - latencies 4 to 7, none over 7
   * - ``CTRL.INJECT_CRC`` with traffic and while idle
     - ``retry``, ``registers``, ``reset_fab``
     - exactly one new header flit with its CRC inverted, the bit reads 1 while pending
       and 0 after
   * - random ``tx_flit_ready``, east back-pressure and stalls, gaps in the S2M
       offers, random loss both ways, random RETRY.Req, partial writes (R4, R5, R15)
     - ``stress`` (two seeds)
     - all scoreboards, valids held until transfer, the CRC of every flit
   * - acks withheld until the DUT stops, then a request for the oldest flit (R6, R14)
     - ``replay_full``
     - never more than 255 unacknowledged, stop at 250 to 255, STATUS agrees, the whole
       buffer replayed, DRS groups unbroken
   * - M2S credits run out with the east port stalled, a Req sent without a credit
     - ``credits``
     - exactly 24 messages per channel sent, none lost, the extra Req dropped and
       ERROR.CREDIT set
   * - Req with no answer from the controller, so no header flit carries the credits
     - ``credits``
     - the credits come back in an LLCRD
   * - S2M credits run out
     - ``credits``
     - no NDR or DRS beyond the credits granted, STATUS credits at 0, S2M readies low
   * - single errors in each replay macro (a data bit, a check bit, bit 0, bit 127, the
       sequence field), one in each of two macros, double errors, a sequence mismatch
     - ``ecc``
     - flit unchanged or sent with its CRC inverted, ECC_CORRECTED and ECC_UNCORRECTABLE
       per entry, ERROR bits
   * - register map, sizes, reserved bits, a write to ID
     - ``registers``
     - two-cycle ERROR for unmapped addresses and other sizes, no side effect
   * - a write cancelled in the first ERROR cycle, a read that waits behind another
       slave's data phase with HREADY low
     - ``registers``
     - the cancelled write never happens, the slave stays idle until HREADY rises
   * - counters cleared by any write, a clearing write meeting a counted event
     - ``registers``
     - the counter reads 0 or 1, never the old count plus one, and the sweep sees both
   * - ERROR written 1 while a new event of that kind arrives
     - ``registers``
     - no bit without its event, one bit cleared leaves the others
   * - RETRY.Req outside the window
     - ``registers``
     - no RETRY.Ack, ERROR.PROTOCOL
   * - reserved slot format
     - ``reset_ll``
     - its Req never reaches the east port, ERROR.PROTOCOL
   * - no RETRY.Ack ever
     - ``reset_ll``
     - four RETRY.Req 250 to 300 cycles apart, STATUS.LINK_DOWN and ERROR.LINK_DOWN,
       nothing sent after (not even S2M messages offered then), ``rst_ll_n`` brings the
       link back
   * - ``rst_ll_n`` alone in mid-traffic, 16 ns
     - ``reset_ll``
     - ports closed at once and throughout, the link restarts at sequence 0 with every
       counter at 0
   * - ``rst_ll_n`` in each cycle of an LL register read (R12), an access in the first
       cycle after it ends
     - ``reset_ll``
     - ERROR, or OKAY with the value from before the reset, both seen over the sweep;
       ERROR in the first cycle after it, ID answered
   * - ``rst_fab_n`` alone in mid-traffic, 8 ns
     - ``reset_fab``
     - AHB outputs idle in reset, link traffic unaffected, counters and CTRL kept
   * - ``rst_fab_n`` in each cycle of an LL register read, accesses from the first
       cycle after it ends (R12)
     - ``reset_fab``
     - no hang, the next read returns its own register's value
   * - both resets from a random start state, both in mid-traffic across an access
     - ``reset_both``
     - clean link start, ID read just after ``rst_fab_n``, ERROR while the link layer
       is still in reset, registers after each
   * - rate switch A to B to A with traffic, during a replay and during a local retry
     - ``rate``
     - no flit lost or repeated, ports closed during the switch, STATUS.RATE
   * - ``phy_rate_sel`` changed during ``rst_ll_n``, once and back and forth
     - ``rate``
     - the link comes up at the rate selected, ``phy_rate_ack`` equal to it
   * - CRC of every flit leaving the block, control flits included (R13)
     - every run
     - monitor

Each run is chosen with ``+test=NAME``: ``workload``, ``retry``, ``stress`` (with
``+seed=1`` and ``+seed=2``), ``replay_full``, ``credits``, ``ecc``, ``registers``,
``reset_ll``, ``reset_fab``, ``reset_both`` (with ``+verilator+rand+reset+2`` for the
random start) and ``rate``. A watchdog ends every run at 60 us of simulated time. On
the RTL the twelve runs take about a second together.

Every check was seen to fail on a bad input. A DUT with the port list only fails every
run, a 60-cycle round trip fails the throughput check, and a behavioural stand-in with
one planted fault at a time (bad CRC, wrong replay entry, a lost Req, wrong byte
enables, a changed NDR or DRS line, an extra ack, an extra credit, three cycles of
added latency, a miscounted counter, RW1C clearing every bit, a wrong RETRY.Req or
Empty bit, a valid not forced low in reset, a 256th unacknowledged flit) failed a run
for each of the fifteen. A copy of the RTL whose AHB slave takes a transfer while HREADY
is low fails the register run.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the reading below, or accepts
either outcome where the ports cannot tell them apart.

* A flit marked by ``CTRL.INJECT_CRC`` is stored with its correct CRC, so its replay
  carries the correct CRC.
* The sequence field and Empty bit of an LLCRD, and the Empty bit of a RETRY.Req, are
  not checked.
* An entry with corrected codewords in two macros counts once in ECC_CORRECTED.
* An uncorrectable entry is sent with the body as read, so only its inverted CRC is
  checked.
* REPLAYS may or may not count a RETRY.Ack with Empty set.
* A flit with a format error is sent with its Ak and credit fields at zero, since the
  specification does not say whether they count.
* An access whose address phase falls in the two ``clk_fab`` edges in which the AHB
  slave is still in its reset synchronizer may end with any data. Only the next access
  is judged.
* The controller lets its pending S2M offers go before the PHY changes
  ``phy_rate_sel``, so that no S2M transfer is pending while the bench moves to the
  other rate clock. The DUT's own traffic is in flight at every switch.

Not covered
-----------

Counter saturation at 0xFFFF is not reached, since that takes 65535 events. What a
format error does to the chunks owed, and a flit that leaves more than four RwD headers
owed data, are not tested, because the specification does not say how the owed count
moves. Scan is not exercised.

Surviving mutants
-----------------

The mutant run of ``signoff run --only mutants`` on this bench passed both bars, and
these mutants survived. Each needs a better test:

* ``rx_decoder``: ``chunk_orphan`` stuck at 0 (a chunk sent with nothing owed is not tested)
* ``clock_gate``: a gate's clock pin inverted
* ``credit_tracker``: ``req_owed != 0`` stuck at 0 in ``llcrd_due``
* ``ahb_regs``: ``ahb_hready`` stuck at 1 in the transfer accept (a run with HREADY held low by another slave was added after that mutant run)
* ``rate_ctrl``: ``rate_seen == select_reg`` stuck at 0, and ``count == 3'd3`` stuck at 1 (the return before a switch is not reachable from the ports under the PHY rule)
* ``tx_output``: ``!link_down`` stuck at 1 in ``advance``
