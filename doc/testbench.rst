Steatite-LL testbench
=====================

The testbench ``steatite_ll_tb`` puts one ``steatite_ll`` between two models that
follow the Steatite-LL specification: a host at the west port, which stands for the far
link layer behind the ARB/MUX, and a memory controller at the east port. We wrote it
from the specification and the interface document, without looking at the RTL. The
rules for a flit with a protocol error and for an Ak above the unacknowledged flits were
settled in the specification later, from what the RTL does, and the bench follows that
text. Every run checks itself and ends with ``BENCH PASS`` or ``BENCH FAIL``.

How it is built
---------------

The bench is three files, compiled after ``tb/models/ram_fault_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``model/steatite_ref_pkg.sv``
     - reference model: CRC-16, both slot formats with the S2M format tables, control
       flits, M2S unpacking with the chunks owed, the replay entries that an accepted
       flit frees, and the replay entry's SEC-DED code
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
1.25 ns. ``clk_scan``, ``test_mode`` and ``scan_en`` are held low in every run but
``test_mode`` (under Test plan), and no run shifts a scan chain.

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
enables. In the stress runs, 30% of the header flits that start with nothing owed are
group flits, which take an RwD header into every slot that credits allow, so that one
all-data flit carries the end of one line and the start of the next. It keeps every flit
until the DUT acknowledges it, answers a RETRY.Req with a RETRY.Ack and a replay, and
runs its own local retry with the 256-cycle timer and the limit of four sends. On the
receive side it rebuilds every S2M header flit from the messages it decoded and compares
the two bit for bit, which checks the greedy packing and the zero fill. It takes the
following all-data flits as DRS lines and checks every NDR and DRS, header and line,
against what the controller sent, in order. It grants 48 NDR and 48 DRS credits at link
start and returns one per message received.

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
   * - the flit after an LLCRD lost, in each direction (C1)
     - ``retry``
     - the RETRY.Req counts the LLCRD in its number, the replay equals the first copies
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
   * - group flits with up to four RwD headers, partial writes among them
     - ``stress`` (two seeds)
     - lines and byte enables whole where an all-data flit ends one line and starts
       the next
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
   * - 300 more NDR and DRS credits granted than held
     - ``credits``
     - STATUS shows 255 of each, then ``rst_ll_n`` and a clean link start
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
   * - an Ak 5 above the unacknowledged flits, at a quiet link with acks held before
     - ``registers``
     - STATUS shows none unacknowledged, the next flits are counted in full, no ERROR bit
   * - a bad-CRC flit in nearly every cycle until 40 past 0xFFFF, every third RETRY.Req
       answered
     - ``registers``
     - CRC_ERRORS reads 0xFFFF, RETRY_SENT counts every RETRY.Req, a write clears it
   * - a reserved slot format, a fifth RwD header owed data, and a second chunk that
       nothing owes, each in the flit after a MemWr with three of its chunks, carrying
       the acks and S2M credits that the host held back
     - ``reset_ll``
     - ERROR.PROTOCOL, none of the flit's messages at the east port, its Ak and credits
       counted, RX_FLITS counts it; the MemWr completes with its chunk sent next, and
       traffic runs on without a reset, the host short of the credits lost
   * - no RETRY.Ack ever; NDR offered from 220 cycles after the fourth RETRY.Req, and
       ``tx_flit_ready`` low from 10 cycles later (about 25 before the link goes down)
       until about 45 after, STATUS read over and over meanwhile
     - ``reset_ll``
     - four RETRY.Req 250 to 300 cycles apart; a header flit held at the west port with
       ``tx_flit_ready`` low from before the last STATUS read that shows the link up to
       after the first that shows it down, or the run fails; that flit valid and
       unchanged until ``tx_flit_ready`` rises, then taken, and no flit after it (not
       even S2M messages offered then); STATUS.LINK_DOWN and ERROR.LINK_DOWN, STATUS as
       when the link was seen down, every register the same before and after new S2M
       messages are offered; ``rst_ll_n`` brings the link back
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
     - AHB outputs idle in reset, link traffic unaffected, counters and CTRL kept; ID,
       and CTRL with INJECT_CRC pending, read in the first cycle after it
   * - ``rst_fab_n`` in each cycle of an LL register read, accesses from the first
       cycle after it ends (R12)
     - ``reset_fab``
     - no hang, the ID read in the first cycle after it OKAY with the ID, the next read
       returns its own register's value
   * - an RX_FLITS read, a write of 0 to TX_FLITS and an unmapped read, each driven at
       the first ``clk_fab`` edge after ``rst_fab_n`` of 8, 12 and 40 ns, released 0.25,
       0.5 or 0.75 of a period after an edge, at a quiet link at rate A
     - ``reset_fab``
     - each served like any other access: the read after wait states with the bench's
       RX_FLITS count, the write OKAY after wait states and TX_FLITS 0 after it, the
       two-cycle ERROR; both counters are not 0 before and the read data before is the
       ID, so stale data or a lost write shows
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
   * - ``phy_rate_sel`` taken back after 3 and after 6 cycles at rate A, with traffic
     - ``rate``
     - no switch, ``phy_rate_ack`` never moves, no flit lost or repeated, STATUS.RATE
   * - twelve STATUS reads back to back across each of ten switches (A to B and back)
       with traffic, the first driven 0.5 to 9 ns before ``phy_rate_sel`` changes
     - ``rate``
     - at least one read of each switch shows STATUS.SWITCHING, none that ends before
       the change or starts after ``phy_rate_ack`` follows it; a read in flight during
       the switch ends within 4 ``clk_fab`` plus 4 new ``clk_ll`` cycles of the ack
   * - ``test_mode`` raised and lowered with every clock stopped, ``clk_scan`` running
       with ``scan_en`` low in between, each reset asserted and released in it
     - ``reset_both``, at its end
     - an unmapped read answered ERROR at the first ``clk_scan`` edge after
       ``rst_fab_n``, the first LLCRD after the sixth edge after ``rst_ll_n`` and 24
       credits per channel in all, ports closed and AHB outputs idle at every assertion,
       TX_FLITS kept across ``rst_fab_n`` and cleared by ``rst_ll_n``; then a clean link
       start at rate A, traffic and every register
   * - ``phy_rate_ack`` outside a switch
     - every run
     - never high at rate A, in reset and the cycles after it included, and equal to
       the rate in use from the first flit after reset
   * - CRC of every flit leaving the block, control flits included (R13)
     - every run
     - monitor

The ``reset_both`` run ends in test mode. It stops every clock, raises ``test_mode`` and asserts both resets,
and only then starts ``clk_scan`` (10 ns) and the rate clocks, with ``scan_en`` low and
``clk_fab`` stopped. The AHB master then works on ``clk_scan``. Because the synchronized
resets follow their pins in ``test_mode``, the AHB slave must take an address phase at the
first ``clk_scan`` edge after ``rst_fab_n`` rises, which we see as the ERROR of an
unmapped read (a slave still in reset would answer OKAY). The link layer must likewise run
from the first edge after ``rst_ll_n`` rises, so its first LLCRD is decided in that cycle
and is at the west pins after the sixth edge, where the two synchronizer edges would put
it after the eighth. Each reset is then asserted again in ``test_mode``, ``rst_ll_n`` once
while an LLCRD is at the port. Finally the run stops every clock, lowers ``test_mode`` and
starts the link at rate A through both resets, with 200 cycles of traffic and the register
and credit checks of the other reset runs. Run alone in a helper's bench check on the
RTL, this part took 1.56 us of simulated time and 0.04 s. It is part of ``reset_both``
because the design check allows at most twelve runs.

Each run is chosen with ``+test=NAME``: ``workload``, ``retry``, ``stress`` (with
``+seed=1`` and ``+seed=2``), ``replay_full``, ``credits``, ``ecc``, ``registers``,
``reset_ll``, ``reset_fab``, ``reset_both`` (with ``+verilator+rand+reset+2`` for the
random start) and ``rate``. A watchdog ends every run at 60 us of
simulated time, and the register run at 90 us, since it takes 62 us for the counter
brought to 0xFFFF.
In two sign-off bench checks on the RTL, on a shared machine, the twelve runs took 2.6
and 3.4 s together, 1.4 and 2.1 s of it the register run (0.9 s in all before the
counter was brought to 0xFFFF).

Every check was seen to fail on a bad input. A DUT with the port list only fails every
run, a 60-cycle round trip fails the throughput check, and a behavioural stand-in with
one planted fault at a time (bad CRC, wrong replay entry, a lost Req, wrong byte
enables, a changed NDR or DRS line, an extra ack, an extra credit, three cycles of
added latency, a miscounted counter, RW1C clearing every bit, a wrong RETRY.Req or
Empty bit, a valid not forced low in reset, a 256th unacknowledged flit) failed a run
for each of the fifteen. A copy of the RTL whose AHB slave takes a transfer while HREADY
is low fails the register run.

The checks added with the protocol-error and acknowledge rules, the counter at 0xFFFF,
the link-down registers and the test-mode part of ``reset_both`` were each seen to fail on a copy of
``rtl/`` with one fault, switched on by a plusarg, and to pass on the RTL itself. These
faults were planted by hand in a scratch copy and are not kept in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - first failing line
   * - an Ak frees as many entries as it says, above the unacknowledged flits too
     - ``registers``
     - ``after an Ak 5 above the unacknowledged flits: STATUS reads 3030fb00, expected
       30300000``
   * - counters wrap past 0xFFFF
     - ``registers``
     - ``with CRC_ERRORS past 0xFFFF: counter 010 reads 40``
   * - a reserved slot format is no error
     - ``reset_ll``
     - ``Req tag 02ba at the east port that the host never sent``
   * - the Ak and credit fields of a flit with a protocol error are dropped
     - ``reset_ll``
     - ``after a reserved slot format: STATUS reads 2f2e0300, expected 30300000``
   * - ``!link_down`` stuck at 1 in ``advance`` (Surviving mutants below)
     - ``reset_ll``
     - ``register 008 reads 300d2303 with the link down and tx_flit_ready high again,
       300d2103 before`` (the link-down case as it was then)
   * - no reset bypass, ``reset_sync`` released from its second stage in ``test_mode`` too
     - ``reset_both``
     - ``unmapped read at the first clk_scan edge after rst_fab_n in test_mode ended with
       AHB_OKAY``, then the first LLCRD after edge 8 at each of the three releases

The wait bound and the check of SWITCHING outside a switch in the rate run failed in
the same way on a scratch copy of ``rtl/`` in which the register hold, or SWITCHING
itself, stayed high for 16 ``clk_ll`` cycles after the ports opened. The first lines were
``switch 0 to rate B: STATUS read 0 driven -0.53 ns after the change took 54 wait states
(bound 36)`` and ``switch 0 to rate B: STATUS read 2 driven 34.47 ns after the change
shows SWITCHING outside the switch``.

The checks of the credit saturation, the withdrawn rate change, ``phy_rate_ack``, the
two protocol errors, the access in the first cycle after ``rst_fab_n``, the flit held
at link down and the STATUS reads across a switch have their planted faults in
``tests/cases``, each a patch of ``rtl/``. The ``bench_ahb_reset_edge_dropped`` and
``bench_link_down_drops_offered`` patches give back the RTL before commit c809b14, and
``bench_switch_status_held`` gives back the earlier register hold, which lasted as long
as the ports were closed.
The two protocol-error lines below are from the bench with the errors placed after a
MemWr that still owes a chunk. The other three were not run again after that change.
``tests/cases/bench_fault.sh PATCH +test=RUN`` applies one to a copy of ``rtl/`` under
``build/bench_fault/``, builds the bench with Verilator and runs it, and exits 0 only
when the run fails (with ``none`` for the patch it expects a pass instead).

.. list-table::
   :header-rows: 1

   * - patch
     - run
     - first failing line
   * - ``bench_credit_count_wraps``
     - ``credits``
     - ``STATUS shows credits 5c5c with more than 255 of each held``
   * - ``bench_rate_change_not_withdrawn``
     - ``rate``
     - ``phy_rate_ack 1 at rate A with no switch under way``
   * - ``bench_owed_overflow_ignored``
     - ``reset_ll``
     - ``RwD at the east port is 20024bf091e17a20352123, expected 0078efd0b8a4d0f034e363``
   * - ``bench_orphan_chunk_ignored``
     - ``reset_ll``
     - ``Req tag 03eb at the east port that the host never sent``
   * - ``bench_rate_ack_before_running``
     - ``rate``
     - ``phy_rate_ack high at rate A with no switch under way``
   * - ``bench_ahb_reset_edge_dropped``
     - ``reset_fab``
     - ``CTRL.INJECT_CRC read in the first cycle after rst_fab_n reads 00000000, expected
       00000001``
   * - ``bench_link_down_drops_offered``
     - ``reset_ll``
     - ``tx_flit_valid fell or its data changed before the transfer``
   * - ``bench_switch_status_held``
     - ``rate``
     - ``switch 0 to rate B: no STATUS read showed SWITCHING``, and the same at 8 of
       the other 9 switches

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
* The AHB master is reset by ``rst_fab_n`` too and drives its first transfer after the
  first ``clk_fab`` edge after the release, so the slave samples it at the second edge,
  while its reset synchronizer may still be releasing. That access is judged like any
  other, in ``reset_fab`` after every ``rst_fab_n``.
* The controller lets its pending S2M offers go before the PHY changes
  ``phy_rate_sel``, so that no S2M transfer is pending while the bench moves to the
  other rate clock. The DUT's own traffic is in flight at every switch.
* The specification says that nothing new is sent or accepted once the link is down,
  and that a flit already offered at the west port stays until it is taken. The bench
  takes this to mean that no flit takes a sequence number after that. It reads the
  registers after that flit has been taken, so TX_FLITS may count it at either point,
  and from then every register must keep its value until ``rst_ll_n``.
* The PHY rule does not allow ``phy_rate_sel`` to return before ``phy_rate_ack``
  follows, but the specification gives the outcome when it does, so the rate run tests
  it. The ARB/MUX and controller hold their side from the change until 16 cycles after
  the return, as for a switch.
* The specification lets the link layer hold a register access from the last drain
  cycle of a switch until the new branch's enable has been seen, 4 ``clk_ll`` cycles
  before ``phy_rate_ack`` follows. The bench takes that as the longest hold, so a read in
  flight during a switch must end within one access (4 ``clk_fab`` plus 4 ``clk_ll``
  cycles at the new rate) of the ack. Such a read may wait about 35 wait states, where
  one outside a switch takes 6 (rate A) to 11 (rate B).
* The specification does not say whether the S2M credits held stop at 255 or only
  their STATUS fields do. The credits run reads STATUS with more than 255 of each held
  and then resets the link, so either reading passes.
* The specification gives ``test_mode`` no function beyond the clock and reset paths
  and the open clock gates, and no capture mode is timed. The test-mode part of ``reset_both`` takes
  it that with ``scan_en`` low every flop works on ``clk_scan`` as it would on its own
  clock, so that the LLCRDs after reset, the AHB slave and the register handshake
  behave as in the rate modes.
* While ``test_mode`` is high, ``clk_fab`` is stopped, since the integration notes give
  it no part in ``scan_shift``, and both rate clocks run, since they must run in every
  mode. ``test_mode`` changes only while all four clocks are stopped.

Not covered
-----------

Only CRC_ERRORS is brought to 0xFFFF. The other six counters count events that come at
most once a cycle too, but each would add another 58 us or more to a run. An Ak above
the unacknowledged flits is sent only at a quiet link, so the case where it frees flits
that have not reached the west pins yet is not run. No run shifts a scan chain, and in
``test_mode`` the block receives no flit or message, so only the resets, the LLCRDs after
reset and the AHB slave are judged on ``clk_scan``. The sign-off runs build
``HDR_QUEUE_DEPTH`` 4 only, since the bench does not override parameters. Depths 2 and 6
are run by their own script (see Header queue depth). The open items stand in
``signoff/pending``.

Coverage
--------

``signoff run signoff/steatite_ll.toml --only coverage`` builds the bench with line
and branch coverage and adds up every run. Each figure must reach 90%. Before the
credit saturation, the withdrawn rate change, the LLCRD losses and the two protocol
errors were added, the bench reached 99.5% of lines (864 of 868) and 97.9% of branches
(376 of 384). The table gives the sign-off coverage check with the four excluded points
below, on the RTL with the copied read selects of the east data pins and on the bench
with the test-mode part of ``reset_both``. The mutants check below was run on the bench
before its last two changes, the acks and credits in the protocol-error flits of
``reset_ll`` and the test-mode part of ``reset_both``. The Ak above the unacknowledged flits reaches the branch in
``replay_buffer`` that was the other one left before that.

.. list-table::
   :header-rows: 1

   * - figure
     - covered
     - share
   * - lines
     - 872 of 872
     - 100%
   * - branches
     - 383 of 383
     - 100%

Four points in ``tx_packer`` are excluded in the sign-off configuration. They handle a
G-slot with three DRS, which needs at least five DRS in one header flit, and at
``HDR_QUEUE_DEPTH`` 4 a flit holds at most four (two in the H-slot, two in G1). Before
the test-mode part of ``reset_both``, the check gave 382 of 383 branches, since no run reached the
``test_mode`` bypass in ``reset_sync`` (``reset_sync.v`` line 23).

Surviving mutants
-----------------

``signoff run signoff/steatite_ll.toml --only mutants`` on this bench catches
every mutant of its draw, 30 of 30 over all modules and 20 of 20 in control logic, with
two more in ``rate_ctrl`` proved equivalent, as it did before the changes below. Before
the check of ``phy_rate_ack`` after reset was added, ``running`` stuck at 1 in
``phy_rate_ack`` (``rate_ctrl.v`` line 135) survived.

An earlier draw, on the RTL before the east output stage, left seven survivors. Four
are in the current draw and caught: ``chunk_orphan`` stuck at 0 (``reset_ll``),
``req_owed != 0`` stuck at 0 in ``llcrd_due`` (``credits``), ``ahb_hready`` stuck at 1
in the transfer accept (``registers``) and ``count == 3'd3`` stuck at 1 in
``rate_ctrl`` (``rate``, line 101). The other three are not drawn now. We planted two
of them by hand in a copy of the RTL and ran all twelve runs, together with the second
``count == 3'd3`` of ``rate_ctrl``, since the earlier list does not say which one
survived.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - result
   * - ``rate_seen == select_reg`` stuck at 0
     - ``rate_ctrl.v`` lines 83 and 120, each alone
     - caught by ``rate``
   * - ``count == 3'd3`` stuck at 1 in the ports' reopening
     - ``rate_ctrl.v`` line 121
     - caught by ``rate``
   * - ``!link_down`` stuck at 1 in ``advance``
     - ``tx_output.v`` line 61
     - caught by ``reset_ll``
   * - a clock gate's clock pin inverted
     - ``clock_gate.v``, each of the 68 instances alone
     - 15 caught, 53 survive (below)

With ``advance`` free after the link goes down, the port register is still held empty,
so the ports show no difference, and with ``tx_flit_ready`` high up to the link going
down the transmit pipeline is already empty. The link-down case of ``reset_ll`` then
stopped ``tx_flit_ready`` 20 cycles before the link went down, with S2M traffic running,
and read every register before and after ``tx_flit_ready`` rose again. On the mutant
the held flits drained into the replay buffer: STATUS went from ``300d2103`` to
``300d2303`` (two more unacknowledged flits) and TX_FLITS from 390 to 394. The case now
lets the one flit held at the port go about 45 cycles after the link goes down, and
flits drained behind it would fail its checks of the flits sent after that and of
STATUS, but the mutant has not been run on it or on the mended ``tx_output.v``.

The instance of the clock gate was not recorded, so each of the 68 ``clock_gate``
instances was planted alone, as an ``ICGx2`` cell clocked from the inverted clock, in
a copy of ``rtl/`` whose ``clock_gate`` takes the instance from a plusarg. A gated
register then loads on the falling edge, half a cycle early, and its output is seen a
cycle early by the registers after it. With the bench as it was, 10 were caught: both
rate-mux branches, the packer, transmit pipeline and port registers, the replay read
capture, both staging gates, and chunks 0 and 1 of the receive line buffer. The host
never put two RwD headers in one flit, so no all-data flit ended one line and started
the next, and the line buffer's chunk 2 and the four owed-header entries were never
loaded while the older value was still to be read. The group flits of the stress runs
do that, and now catch those five as well (``stress``, seed 1: ``RwD tag 0011 line
differs at the east port`` for chunk 2, and a wrong RwD header at the east port for
each entry).

.. list-table::
   :header-rows: 1

   * - instances left
     - why no run can catch them
   * - 46 receive-queue entries (``u_req_queue``, ``u_rwd_queue``)
     - an entry is never written in the cycle in which it is read, because the store
       would need more places than the 24 credits allow, so loading half a cycle early
       changes nothing
   * - 4 receive-queue output slots
     - a slot loads only while it is not shown with its valid high, so the early load
       changes ``m2s_*_hdr`` and ``m2s_rwd_data`` only in the half cycle before the
       valid rises; the interface document gives those pins no value while the valid is
       low, so the bench does not judge them then
   * - chunk 3 of the line buffer, the byte-enable register
     - a flit can never carry the last chunk of one line and chunk 3 of the next, and a
       MemWrPtl's byte enables are its last chunk, so they always come from the flit that
       completes the line
   * - the transmit skid
     - the skid loads only in cycles with ``advance`` high, with a value that is steady
       through the cycle, and is read only after ``advance`` has fallen

These 53 stand in ``signoff/pending`` under the existing row.

Header queue depth
------------------

The sign-off runs build ``HDR_QUEUE_DEPTH`` 4, the default. The design review also
asks for depths 2 and 6 (R1), so ``scripts/bench/hdr_queue_depth.sh`` builds the bench once
for each depth and runs ``+test=workload`` on the RTL. The bench itself is not changed:
the script writes a copy of ``tb/steatite_ll_tb.sv`` whose DUT instance takes the
depth, and fails unless exactly that one line differs. It builds with Verilator
(``--binary --timing``, C++ at ``-O0``) and the same behavioural kit cells as
``tests/cases/bench_fault.sh``.

.. code-block:: text

   scripts/bench/hdr_queue_depth.sh [--out DIR] [--depths 'N ...'] [--jobs N] [-- PLUSARG ...]

Depths default to 2, 4 and 6, ``--jobs`` (default 4) sets the build threads, and
plusargs after ``--`` go to every run. Each depth prints its transmit and receive
protocol flits per 1000 cycles, from the bench's ``FIGURE`` lines. A depth fails when
its build fails, its run exits non-zero or runs past 300 s, its last verdict is not
``BENCH PASS`` or any ``BENCH FAIL`` is printed, or a figure is missing, does not parse
or is below 990. The last line is ``HDR DEPTH PASS`` or ``HDR DEPTH FAIL``, and the
exit status is non-zero on a fail. Output goes to ``build/bench/hdr_queue_depth``
unless ``--out`` names another folder, one subfolder per depth with its bench copy,
build log and run log.

.. list-table:: Workload at each depth, one run of the script on the RTL of commit 55debad
   :header-rows: 1

   * - ``HDR_QUEUE_DEPTH``
     - transmit flits per 1000 cycles
     - receive flits per 1000 cycles
     - verdict
   * - 2
     - 1000
     - 1000
     - ``BENCH PASS``
   * - 4
     - 1000
     - 1000
     - ``BENCH PASS``
   * - 6
     - 1000
     - 1000
     - ``BENCH PASS``

A build takes about three minutes and a run one to two seconds. The figures count
flits, not messages, so a smaller depth that sends fewer DRS per header flit still
fills the link in this workload. Only the workload run is repeated at the other
depths.

``tests/cases/hdr_queue_depth_long_loop.sh`` runs the script at depth 4 with
``+round_trip=60``. The 24 M2S credits then cover much less than the workload's rate,
and the case exits 0 only when the script fails on a figure below 990. It did: transmit
663 and receive 591 per 1000 cycles, ``HDR DEPTH FAIL``.

Netlist simulations
-------------------

Two scripts simulate a gate-level netlist of ``steatite_ll`` in Icarus Verilog, with
the ASAP7 cell models and the two macro models from ``tb/models``. Each takes the
netlist path as its first argument, so the same commands serve the placed netlist of
an early run and the final routed one. The kit ships only RVT typical models, so each
script copies them at run time under the L and SL names as well. The copy leaves out
the gates that feed only timing-check conditions, because Icarus runs without timing
checks and those gates only slow it down. Outputs go under ``build/netlist/`` unless
``-o`` names another folder, and ``-t`` sets the time limit of each step (600 s for
the reset run, 900 s for the flush).

.. code-block:: text

   scripts/netlist/fourstate.sh build/steatite_ll/results/asap7/steatite_ll/base/6_final.v
   scripts/netlist/scan_flush.sh build/steatite_ll/results/asap7/steatite_ll/base/6_final.v \
       build/steatite_ll/reports/asap7/steatite_ll/base/scan_chains.txt

Four-state reset
~~~~~~~~~~~~~~~~

The reset run starts with every flop, latch and macro output at X, and nothing is
initialised at random or forced. ``clk_ra``, ``clk_rb`` and ``clk_fab`` run from the
start, ``phy_rate_sel``, ``test_mode`` and ``scan_en`` are 0, and so is every other
input, which leaves the AHB bus idle. After 10 ns both resets go low together and stay
low for exactly the minimum times of the Steatite-LL interface (section Ports). The
run continues for 64 ``clk_ra`` cycles after ``rst_ll_n`` rises, and the last 32 of
them are the checked samples. Clock edges fall on even picoseconds and the bench
samples every 50 ps on odd ones, so that no sample shares a time step with an edge.

The script runs the bench twice. The idle run holds the inputs as above. The ready run
also raises ``tx_flit_ready``, ``m2s_req_ready`` and ``m2s_rwd_ready``, so the LLCRDs
that follow the reset leave the block and their data are checked.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - ``tx_flit_valid``, ``m2s_req_valid``, ``m2s_rwd_valid``, ``s2m_ndr_ready``,
       ``s2m_drs_ready`` while ``rst_ll_n`` is low
     - 0 at every sample
   * - ``ahb_hreadyout`` and ``ahb_hresp`` while ``rst_fab_n`` is low
     - 1 and 0 at every sample
   * - the same seven outputs and ``phy_rate_ack``
     - never X or Z in the checked samples
   * - ``clk_ll`` and ``clk_fab_tree`` at the outputs of the test muxes
     - rising edges and no X or Z in the checked samples
   * - ``clk_ll`` in the second half of ``rst_ll_n``
     - 0 at every sample
   * - every ICG output
     - no X or Z in the checked samples
   * - ``tx_flit_data``, ``m2s_req_hdr``, ``m2s_rwd_hdr``, ``m2s_rwd_data``, ``m2s_rwd_be``
     - no X or Z bit while their valid is high, at any sample after the release

Only control state is reset, so the data outputs need not be known after reset. Their
X bits at the end are printed, and ``ahb_hrdata`` and ``scan_out``, which no valid
qualifies, never fail. Each output has one line per run, and the last line is
``FOURSTATE PASS`` or ``FOURSTATE FAIL``. The script also fails, with a non-zero exit,
on a missing file, a netlist without the two test muxes or without ICG cells, any
compiler message other than the cell models' notice about ``ifnone`` paths, a
simulation that does not finish, and a time-out.

The bench finds the test muxes by the instance names that the constraints use
(``u_clock_mux/u_test_mux_ll`` and ``u_clock_mux/u_test_mux_fab``), and the script
lists every ICG by its cell name. Plusargs after the netlist go to both runs:
``+ll_reset_ps=``, ``+fab_reset_ps=``, ``+settle_ps=``, ``+run_cycles=``,
``+check_cycles=``, and ``+rate_b`` to come out of reset at rate B.

The rate mux resolves from X under plain four-state semantics. Its counters and
enables are reset synchronously by the branch reset synchronizers, which take
``rst_ll_n`` asynchronously and run on the free rate clocks. Its synchronizers have no
reset, but within two edges they hold known values, because the select follows
``phy_rate_sel`` while the link layer is in reset and the other branch's enable is
reset. Each ICG latch then takes a known enable while its clock is low.

Scan flush
~~~~~~~~~~

The flush script first traces every chain in the netlist itself, from ``scan_in[i]``
through SI and QN of each SDFH flop, and through any buffers and inverters that the
flow added, to ``scan_out[i]``. A chain's length ``L`` is the number of its flops. It
inverts when ``L`` plus its inverters is odd, since SDFH has only QN. The bench then
holds ``test_mode`` and ``scan_en`` high and both resets high, stops the rate clocks
and ties every other input to 0. It shifts a separate pseudo-random stream (xorshift)
into every ``scan_in`` at once on a 10 ns ``clk_scan``, for the longest chain plus 64
cycles (``-w`` changes the 64). From cycle ``L`` on, each ``scan_out[i]`` must give back
its own stream, delayed by ``L`` and inverted where the chain inverts. Distinct
streams make two chains that were swapped fail as well.

The run fails when any of the following holds:

* a chain gives back a wrong, X or Z bit
* a chain can't be traced, because it breaks, forks, ends at another chain's
  ``scan_out`` or meets a flop that is already on a chain
* the netlist does not have 40 ``scan_in`` and 40 ``scan_out`` ports
* a scan flop is on no chain, or its SE is not driven from ``scan_en``
* a chain's length or order differs from ``scan_chains.txt``, when that listing is
  given as the second argument

By default the bench models each scan flop by its function, QN the inverse of SI
while SE is high and of D otherwise, taken at the rising edge of CLK. With the kit's
model every glitch on D reaches the flop's primitives, and the run takes about five
minutes instead of two. ``-m`` runs the kit's model. Every other cell, the sync and
reset flops among them, runs on the kit's models in both cases.

Bad inputs
~~~~~~~~~~

Each case makes a broken copy of a netlist, runs the check on it, and exits 0 only
when the check fails for the reason it expects.

.. list-table::
   :header-rows: 1

   * - command
     - broken copy
     - seen
   * - ``tests/cases/fourstate_no_reset.sh NETLIST``
     - D of ``u_tx_output/port_valid`` tied to its own QN, so the register never
       leaves X
     - ``tx_flit_valid`` X in every checked sample after release, the port's ICG
       output X
   * - ``tests/cases/scan_flush_break.sh tie_si NETLIST LISTING``
     - SI of one flop in mid-chain tied low
     - the chain breaks in the trace, and its upstream flops are on no chain
   * - ``tests/cases/scan_flush_break.sh swap_si NETLIST LISTING``
     - SI nets of two flops on different chains swapped
     - each chain ends at the other's ``scan_out``
   * - ``tests/cases/scan_flush_break.sh stop_clock NETLIST LISTING``
     - CLK of one flop tied low, which the trace does not look at
     - the flush gives X for every compared bit of that chain

What is not covered
~~~~~~~~~~~~~~~~~~~

Both runs are zero-delay, so they say nothing about timing, and the flush covers shift
only, never capture. The reset bypass of the synchronizers in ``test_mode`` is not
exercised. A rate switch is not run, and rate B is only reached with ``+rate_b``.
Data outputs are judged only while their valid is high, and in these runs only
``tx_flit_valid`` rises, with the LLCRDs after reset.

Netlist runs: rate switch and latency
-------------------------------------

Two scripts run the bench against a gate-level netlist of ``steatite_ll`` named on the
command line. ``scripts/netlist/rate_switch.sh`` runs the rate test and watches
``clk_ll`` at the clock mux, and ``scripts/netlist/latency.sh`` checks the receive and
replay latency bounds. Both compile with Verilator (``--binary --timing``) and put the
netlist in place of ``rtl/``, with the ASAP7 cell models and the two macro models from
``tb/models``. Cells have no delay. Flops and macros start random (``--x-initial unique``
at build time and ``+verilator+rand+reset+2`` at run time), and the scan inputs and
``clk_scan`` stay at 0 as in every bench run.

.. code-block:: text

   scripts/netlist/rate_switch.sh NETLIST [--out DIR] [--offsets 'PS ...']
   scripts/netlist/latency.sh NETLIST [--out DIR]

The last line is ``RATE SWITCH PASS`` or ``RATE SWITCH FAIL`` (``LATENCY PASS`` or
``LATENCY FAIL``), and the exit status is non-zero on a fail. A missing tool or file, a
failed build, a run that exits non-zero or runs past 600 s, and a figure that is missing
or does not parse all count as fails. Each run's log stays in the output folder
(``build/netlist/rate_switch`` and ``build/netlist/latency`` unless ``--out`` is given).

Cell models
~~~~~~~~~~~

The kit ships only RVT TT Verilog models, named with ``_R``, while a netlist uses the L,
R and SL flavours. ``scripts/netlist/rate_switch_cells.py`` writes a copy of the models
into the output folder under all three names, and ``latency.sh`` uses it as well.
Verilator has no UDPs, so the copy replaces each library primitive (``altos_dff``,
``altos_latch`` and their set and reset forms) by a module with the same function. The
models' ``delayed_`` inputs are driven only by their timing checks, so the copy ties them
to their pins and drops the timing section of every cell. Taps, fillers and decaps
become empty modules, in case a netlist keeps them.

Build time
~~~~~~~~~~

Verilating a 78,000-cell netlist takes about three minutes, and compiling the C++ about
one and a half minutes on four threads. The bench's test sequence becomes one very
large C++ function that takes many minutes to compile with optimization, so everything
is compiled at ``-O0``. Each test then runs in 40 to 100 s. A build is kept in the output
folder under a hash of the netlist, the bench files and the options, and it is used
again while they stay the same.

Rate switch
~~~~~~~~~~~

``rate_switch.sh`` runs ``+test=rate`` from ``scripts/netlist/rate_switch_tb.sv``, a
wrapper that instantiates ``steatite_ll_tb`` unchanged and reads it by hierarchical
reference. The rate test switches from A to B to A to B to A with traffic both ways
(the second switch during a replay, the third during a local retry). It then takes back
two changes of ``phy_rate_sel`` before the mux select moves, makes ten more switches
(B, A and so on) with STATUS read back to back across each, and changes
``phy_rate_sel`` during ``rst_ll_n``. The bench's own scoreboards check every flit and
message on the way, in order, and the run must end with ``BENCH PASS``.

The wrapper drives ``clk_ra`` at 888.9 ps and ``clk_rb`` at 1777.8 ps in place of the
bench's clocks, whose half periods are rounded to whole picoseconds. The first
``clk_rb`` rising edge comes a set offset after the first ``clk_ra`` rising edge. The
script runs four offsets in parallel (97.3, 311.7, 533.1 and 771.9 ps), because one
phase is not enough. The bad case below gives a short pulse at only two of them, and at
the other two the OR of both branches shows only as pulses that are not whole.

.. list-table:: Checks added by the wrapper
   :header-rows: 1

   * - check
     - rule
   * - pulse width at pin Y of ``u_clock_mux/u_test_mux_ll`` (net ``clk_ll``)
     - every high and low pulse at least 444 ps
   * - whole pulses
     - every high pulse, and every low pulse up to two ``clk_rb`` periods, is half a
       period of one rate clock to within 1 ps; a longer low time is a stop
   * - switches
     - fourteen, to B and A in turn starting with B, each ending with ``phy_rate_ack`` equal to
       ``phy_rate_sel`` and ``clk_ll`` at the new rate's period to within 1 ps
   * - traffic
     - flits in the outside loop both ways at every change of ``phy_rate_sel``
   * - flits and messages, at the quiet link after the switches
     - every new host flit accepted once, every new DUT flit accepted once by the host,
       every M2S Req and RwD that the host placed delivered once, every S2M NDR and DRS
       that the DUT took received once

Pulses are judged from the moment ``clk_ll`` is first seen stopped in the first
``rst_ll_n``, and the run fails if that never happens. Before it, the random power-up
state of the mux's enable flops and clock-gate latches can let each branch pass one
pulse, and the OR of the two can be short. Such pulses are printed as ``power-up`` lines
and are not judged. For each change of ``phy_rate_sel`` the log shows what was in flight,
how long ``phy_rate_ack`` took and how long ``clk_ll`` stopped.

Latency
~~~~~~~

``latency.sh`` builds the bench top as the bench runs do, with the netlist in place of
``rtl/``, and runs ``+test=workload`` and ``+test=retry`` with ``+period_ns=0.8889`` in
parallel. Each run's log must hold exactly one ``FIGURE rx_latency_cycles`` line and one
``FIGURE replay_latency_cycles`` line with a whole number, at most 7 and 14, and end
with ``BENCH PASS``, which carries the bench's own bound checks.

Results
~~~~~~~

Both scripts were run on three netlists: the placed and the clock-tree databases
(``3_place.odb``, ``4_cts.odb``) of a flow run from an earlier RTL without the port
enables, and the placed database of a flow run from the current RTL. The routed netlist
has not been run yet. The figures were the same on all three, except where the table
says otherwise.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - switches per run, at each of the four offsets
     - 4
   * - shortest ``clk_ll`` high and low pulse after the first reset
     - 444.45 ps and 444.45 ps
   * - pulses that are not whole
     - 0 (this check was added after the run on the earlier placed netlist)
   * - power-up pulses before the first reset closed the mux
     - 88.6 ps low at 1.0 ns (533.1 ps offset), 327.4 ps low at 1.2 ns (771.9 ps offset)
   * - ``clk_ll`` stop, to B and to A
     - 8.5 to 9.2 ns and 6.3 to 7.0 ns, by offset
   * - ``phy_rate_ack`` after the change, to B and to A
     - 31.9 to 32.6 ns and 37.0 to 37.7 ns, by offset
   * - host flits to the DUT, new and accepted
     - 1736 and 1736
   * - DUT flits to the host, new, replayed and accepted
     - 1703, 40 and 1703
   * - M2S Req and RwD, placed and delivered
     - 1131 and 1131, 1130 and 1130
   * - S2M NDR and DRS, taken and received
     - 1130 and 1130, 1131 and 1131
   * - ``rx_latency_cycles``, workload and retry
     - 4 and 7 (four Req in one flit at 4, 5, 6 and 7)
   * - ``replay_latency_cycles``, workload and retry
     - 12 and 12
   * - wall time of a run from scratch, build included
     - rate switch 5.4 to 7.0 min, latency 5.6 to 6.3 min

The flit and message counts cover the rate test up to the first ``rst_ll_n`` after the
switches. They are the same for every offset and every netlist, since the bench's
stimulus depends only on its seed.

These results are from the rate test before the ten switches with STATUS reads were
added, when it made four switches. With fourteen, ``rate_switch.sh`` passed on the final
netlist of run r24 at every offset (14 switches, shortest pulses 444.45 ps, none
broken). Its flit counts then differ by offset (3905 and 3885 new host flits at the
533.1 and 771.9 ps offsets), so the stimulus no longer depends on the seed alone.

Bad inputs
~~~~~~~~~~

Each case writes a changed copy of a netlist, runs the check on it, and exits 0 only
when the check fails in the expected way.

.. code-block:: text

   tests/cases/rate_switch_late_disable.sh NETLIST [OUT]
   tests/cases/latency_late_req.sh NETLIST [OUT]

.. list-table::
   :header-rows: 1

   * - case
     - change
     - outcome
   * - ``rate_switch_late_disable``
     - the enable of ``u_clock_mux/u_gate_a/u_cell`` is ORed with a copy delayed by 16
       ``clk_ra`` cycles, so branch A still runs when branch B opens at a switch to B
     - on the current placed netlist, RATE SWITCH FAIL at every offset, at switches 1
       and 3: low pulses of 88.7 and 355.8 ps (533.1 ps offset) and of 117.0 and
       327.5 ps (771.9 ps offset), high pulses of 1333.4 ps that are not whole (97.3
       and 311.7 ps offsets); the bench itself passes
   * - ``latency_late_req``
     - ``m2s_req_valid`` and ``m2s_req_hdr`` leave through one more ``clk_ll`` register
     - on the earlier placed netlist, LATENCY FAIL: ``rx_latency_cycles`` 5 (workload)
       and 8 (retry), four Req in one flit at 5 to 8, and the bench's own bound check
       fails the retry run

Not covered
~~~~~~~~~~~

The runs have no cell or wire delay, so they say nothing about glitches from skew in
the mux or the tree, or about the clock gates' setup and hold. A zero-width glitch would
show as a short pulse, but Verilator settles combinational logic within a time step, so
a hazard that only a delay model would produce is not seen. Only four clock phases are
run, all with exactly the 2:1 ratio of the nominal periods. Scan and ``test_mode`` are
not exercised.

Clock insertion, skew and SLVT share
------------------------------------

These scripts judge three of the specification's clock and cell targets on a
placed or routed database of ``steatite_ll``: the ``clk_ll`` insertion delay
from the rate pin and its match between ``rate_a`` and ``rate_b``, the skew of
``clk_ll`` and ``clk_fab``, and the share of SLVT cells.

Running
~~~~~~~

One command runs all three on a database and exits non-zero if any target is
missed or any step could not run:

.. code-block:: text

   scripts/clock/run.sh --out build/clock/final \
       --spef build/steatite_ll/results/asap7/steatite_ll/base/6_final.spef \
       build/steatite_ll/results/asap7/steatite_ll/base/6_final.odb

.. list-table::
   :header-rows: 1

   * - option
     - default
     - meaning
   * - ``--out DIR``
     - required
     - arrival tables, session logs and one report a check
   * - ``--corners``
     - ``"SS TT FF"``
     - Liberty corners, one openroad session each per mode
   * - ``--modes``
     - ``"rate_a rate_b"``
     - mode SDCs from ``constraints/``
   * - ``--spef FILE`` or ``--spef SS=FILE``
     - none
     - one SPEF for every corner, or one a corner; without it wires are estimated from placement
   * - ``--jobs N``
     - 2
     - sessions at a time, each on 2 threads
   * - ``--only``
     - ``insertion,skew,slvt``
     - a subset of the checks

The files are:

.. list-table::
   :header-rows: 1

   * - file
     - what it does
   * - ``run.sh``
     - runs the sessions, then the three checks, and prints the verdict
   * - ``arrivals.tcl``
     - one openroad session for one corner and mode: writes ``tables/CORNER-MODE.tsv``
       with the early and late arrival of the active edge at every register and macro clock pin
   * - ``tables.tcl``
     - reads the tables for the two checks below, and rejects any line it cannot parse
   * - ``insertion.tcl``, ``skew.tcl``
     - plain ``tclsh`` checks on the tables
   * - ``slvt_share.tcl``
     - reads the database only (``SLVT_ODB=... openroad -exit``)

How the figures are taken
~~~~~~~~~~~~~~~~~~~~~~~~~

Each session reads the corner's ASAP7 Liberty (the platform's AO, INVBUF, OA,
SEQ and SIMPLE sets in LVT, RVT and SLVT) and the macros' typical views, which
stand at every corner. It then reads the database, the SPEF if one is given,
and the mode's SDC with ``::clock_tree_built`` set, so that every clock is
propagated. Only one corner is loaded at a time, so generated-clock latencies
do not mix corners. Without a SPEF the session uses the platform's layer RC,
``set_wire_rc -clock -layer M5`` as the flow does, and
``estimate_parasitics -placement``, and every report says so in a ``note:``
line. The SDC's port budgets measure the whole tree while the SDC is read,
so each session takes about three minutes on this design.

A sink is the clock pin of every register that ``all_registers`` returns (the
flops and the nine macros, never an ICG). For each sink we take the arrival of
the edge that clocks it, counted from that clock's source edge, early and late.
The figures use the mean of the two, which under the SDC's symmetric 5%
derates is the delay without derates. The late maximum is printed beside it.

Insertion is counted from the ideal edge at the rate pin (``clk_ra`` in
``rate_a``, ``clk_rb`` in ``rate_b``), and the session checks that ``clk_ll``
is generated from that pin. It includes the SDC's driving cell
(``BUFx2_ASAP7_75t_R``) and the pin's input net, because the timer puts the
driver on the edge from the port to its loads. That part is printed as the
``input`` column (82 ps at SS on the database below). Skew is the latest minus
the earliest nominal arrival among a clock's sinks, in each corner and mode.

.. list-table::
   :header-rows: 1

   * - check
     - rule
     - fails also when
   * - ``sinks``
     - every register and macro clock pin has exactly one clock, and every macro is on ``clk_ll``
     - a table is missing, has no end line or a line that does not parse; a SPEF leaves a loaded clock net unannotated
   * - ``insertion``
     - latest ``clk_ll`` sink at most 350 ps, at every corner and mode
     - ``clk_ll`` is generated from the other rate pin
   * - ``modes``
     - at each corner the two modes' insertion within 20 ps, over the same sink pins
     - a mode was not measured
   * - ``skew``
     - at most 80 ps for ``clk_ll`` and for ``clk_fab``, at every corner and mode
     - the clock reaches no sink
   * - ``slvt_share``
     - at most 32% of the counted cells
     - a cell has no L, R or SL flavour, or a counted cell is not placed

The specification states the insertion budget at SS. The check applies it at
every corner, which changes nothing while SS is the slowest. Note that the
specification's text gives no skew or SLVT figure yet: the 80 ps and 32% come
from the project's targets (the 32% also stands in ``flow/config.mk``), so the
specification should state both.

For the SLVT share we count the standard cells of the database and leave out
the physical-only cells (``FILLER*``, ``TAPCELL*``, ``DECAP*``) and the macros.
A cell is SLVT when its master ends in ``_SL``. The report also gives the share
by area.

