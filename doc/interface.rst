Steatite-LL interface
=====================

This document gives what is seen at the ports and registers of ``steatite_ll``. The
flit, slot and message formats, the CRC and the retry sequence are in the Steatite-LL
specification, sections Flit, CRC, Sequence numbers and Pipelines.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - value
     - meaning
   * - ``HDR_QUEUE_DEPTH``
     - 4 (2 to 6)
     - depth of each S2M header queue, and the most DRS in one header flit
   * - ``RX_CREDITS``
     - 24
     - credits granted, and queue depth, on each M2S channel
   * - ``SCAN_CHAINS``
     - 40
     - scan chains, each at most about 800 flops

Ports
-----

Every transfer is a valid and ready handshake sampled on the rising edge of the
port's clock, except ``rx_flit_*``, which has no ready: a flit is taken at every edge
where ``rx_flit_valid`` is high. Once valid is high it stays high, with its data
unchanged, until the transfer. Outputs change only after a rising edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - description
   * - ``clk_ra``
     - in
     - 1
     -
     - west
     - rate-A clock, 1.125 GHz
   * - ``clk_rb``
     - in
     - 1
     -
     - west
     - rate-B clock, 562.5 MHz
   * - ``phy_rate_sel``
     - in
     - 1
     - asynchronous
     - west
     - 0 selects rate A, 1 selects rate B
   * - ``phy_rate_ack``
     - out
     - 1
     - clk_ll
     - west
     - equals ``phy_rate_sel`` once the switch is complete
   * - ``rx_flit_data``
     - in
     - 528
     - clk_ll
     - west
     - receive flit
   * - ``rx_flit_valid``
     - in
     - 1
     - clk_ll
     - west
     - receive flit present
   * - ``tx_flit_data``
     - out
     - 528
     - clk_ll
     - west
     - transmit flit
   * - ``tx_flit_valid``
     - out
     - 1
     - clk_ll
     - west
     - transmit flit present
   * - ``tx_flit_ready``
     - in
     - 1
     - clk_ll
     - west
     - ARB/MUX takes the transmit flit
   * - ``m2s_req_valid``, ``m2s_req_ready``, ``m2s_req_hdr``
     - out, in, out
     - 1, 1, 87
     - clk_ll
     - east
     - M2S Req
   * - ``m2s_rwd_valid``, ``m2s_rwd_ready``, ``m2s_rwd_hdr``
     - out, in, out
     - 1, 1, 87
     - clk_ll
     - east
     - M2S RwD header
   * - ``m2s_rwd_data``, ``m2s_rwd_be``
     - out
     - 512, 64
     - clk_ll
     - east
     - RwD line and byte enables, chunk ``i`` in bits ``[128i+127:128i]``
   * - ``s2m_ndr_valid``, ``s2m_ndr_ready``, ``s2m_ndr_hdr``
     - in, out, in
     - 1, 1, 30
     - clk_ll
     - east
     - S2M NDR
   * - ``s2m_drs_valid``, ``s2m_drs_ready``, ``s2m_drs_hdr``, ``s2m_drs_data``
     - in, out, in, in
     - 1, 1, 40, 512
     - clk_ll
     - east
     - S2M DRS with its line, chunk ``i`` in bits ``[128i+127:128i]``
   * - ``clk_fab``
     - in
     - 1
     -
     - north
     - AHB clock, 800 MHz
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - clk_fab
     - north
     - AHB-Lite slave inputs
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - clk_fab
     - north
     - AHB-Lite slave outputs
   * - ``clk_scan``
     - in
     - 1
     -
     - north
     - shift clock, 100 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - selects ``clk_scan`` for every flop and bypasses the reset synchronizers
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, ``SCAN_CHAINS``, ``SCAN_CHAINS``
     - clk_scan
     - north
     - scan shift; chain ``SCAN_CHAINS-1`` holds the ``clk_fab`` flops
   * - ``rst_ll_n``
     - in
     - 1
     - asynchronous
     - north
     - link-layer reset, low for at least 16 ns
   * - ``rst_fab_n``
     - in
     - 1
     - asynchronous
     - north
     - AHB reset, low for at least 8 ns

In reset, and while the ports are closed for a rate switch, ``tx_flit_valid``,
``m2s_req_valid``, ``m2s_rwd_valid``, ``s2m_ndr_ready`` and ``s2m_drs_ready`` are low.
``ahb_hreadyout`` is high and ``ahb_hresp`` low in ``clk_fab`` reset.

Receive port
~~~~~~~~~~~~

The block takes one flit per cycle. The host must send a message only with a credit.
A message sent without one is dropped and sets ``ERROR.CREDIT``. A flit with a
format error or more than four RwD headers owed data sets ``ERROR.PROTOCOL``, and its
messages are dropped, while it still counts as accepted for sequence and acks.

East ports
~~~~~~~~~~

Messages of one channel leave in the order of their slots and flits. The two M2S
channels are independent, and their relative order is free. ``m2s_rwd_be`` is all ones
for a MemWr. ``s2m_ndr_ready`` and ``s2m_drs_ready`` are registered. An S2M message
transferred at edge ``e`` reaches the west pins after edge ``e+6`` at the earliest.

Registers
---------

Every register is 32 bits, and only word accesses (``ahb_hsize`` 2) are served; any
other size, and any unmapped address, ends with ERROR. Reserved bits read 0. A write to
ID or STATUS ends OKAY and changes nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - RO
     - 0x53544C4C
   * - 0x004
     - CTRL
     - RW
     - bit 0 INJECT_CRC: write 1 to send the next new header flit with its CRC inverted; reads 1 up to the cycle after that flit is decided; a write of 0 has no effect, and a write of 1 served no later than the cycle that decides that flit marks no second flit
   * - 0x008
     - STATUS
     - RO
     - bit 0 LINK_DOWN, bit 1 RETRY_WAIT, bit 2 REPLAY, bit 3 RATE (1 for rate B), bit 4 SWITCHING, bits 15:8 unacknowledged flits, bits 23:16 NDR credits held, bits 31:24 DRS credits held
   * - 0x00C
     - ERROR
     - RW1C
     - sticky: bit 0 CRC, bit 1 ECC_CORRECTED, bit 2 ECC_UNCORRECTABLE, bit 3 SEQUENCE (a replayed entry's stored sequence number, in a codeword that was not uncorrectable, differed from its address; bit 2 is set too), bit 4 PROTOCOL, bit 5 CREDIT, bit 6 LINK_DOWN
   * - 0x010
     - CRC_ERRORS
     - RW
     - bad-CRC flits received
   * - 0x014
     - RETRY_SENT
     - RW
     - RETRY.Req flits sent
   * - 0x018
     - REPLAYS
     - RW
     - replays started: each RETRY.Ack that is not Empty, counted when it is decided (one that a later RETRY.Req overtakes before it leaves still counts)
   * - 0x01C
     - ECC_CORRECTED
     - RW
     - replay entries with a corrected codeword
   * - 0x020
     - ECC_UNCORRECTABLE
     - RW
     - replay entries sent with an inverted CRC (uncorrectable or sequence mismatch)
   * - 0x024
     - TX_FLITS
     - RW
     - new retryable flits sent (header, all-data, LLCRD)
   * - 0x028
     - RX_FLITS
     - RW
     - retryable flits accepted

Counters are 16 bits in bits 15:0, saturate at 0xFFFF, and are cleared by any write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - staging write and read in the same bank and cycle
     - the read wins; the write waits one or more cycles in the write buffer, and ``s2m_drs_ready`` is low while it is full
   * - replay read and replay write
     - never in one cycle: the replay read starts only after the last decided flit is written
   * - AHB write to a counter and an event in the same ``clk_ll`` cycle
     - the write wins; the counter reads 0 and that event is not counted
   * - AHB write of 1 to an ERROR bit and a new event of that kind in the same cycle
     - the event wins; the bit stays set
   * - credit returned and credit used in the same cycle
     - both count; the returned credit is usable from the next cycle
   * - ack received and replay entry written in the same cycle
     - both count
   * - RETRY.Req during a replay
     - the replay stops at the next flit boundary, a RETRY.Ack for the new number follows, and the replay starts again from it
   * - RETRY.Req and a bad-CRC flit in the same direction
     - independent: the remote retry runs while the receiver waits for its RETRY.Ack
   * - ``phy_rate_sel`` change during a retry or replay
     - the ports close and the sequence resumes after the switch
