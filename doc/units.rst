Steatite-LL unit boundaries
===========================

The top level ``steatite_ll`` only connects units; every register sits in a unit. This
page lists the signals between units, so that each can be built and read alone. All
signals are in ``clk_ll`` unless marked, active high, and pulses last one cycle.
``rst_ll_sync_n`` is the link layer's synchronized reset (active low, used as a
synchronous reset), and ``ports_closed`` comes from ``rate_ctrl``. Units with clock
gates on their wide registers (``rx_path`` and its queues and decoder,
``tx_output``, ``staging_buffer``, ``tx_packer``, ``replay_buffer``) also take
``test_mode`` as the gates' test enable. The transmit ``crc16_tree`` and the replay
capture registers run on such a gated clock with their own enables tied high.

Common wrappers
---------------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``crc16_tree``
     - ``clk``, ``advance``, ``body[511:0]`` in; ``crc[15:0]`` out. Two register stages, both loaded when ``advance`` is high; ``crc`` is the CRC of the body presented two advances earlier
   * - ``sync_2ff``
     - ``clk``, ``d`` in; ``q`` out. Two flops, no reset; the first is named ``stage1_reg`` and the second ``stage2_reg``
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``test_mode`` in; ``rst_out_n`` out. Asynchronous assertion, release after two edges; in ``test_mode`` the output follows ``rst_in_n``
   * - ``reset_copy``
     - ``clk``, ``rst_in_n``, ``test_mode`` in; ``rst_out_n`` out. A ``reset_sync`` (``u_hold``) and a ``sync_2ff`` (``u_sync``) after it, so that assertion and release are both synchronous; in ``test_mode`` the output follows ``rst_in_n``
   * - ``port_enable``
     - ``clk``, ``rst_in_n``, ``test_mode``, ``closed_next`` in; ``open`` out. A ``reset_sync`` of its own and a register loaded with ``~closed_next``; ``open`` is high out of reset while the ports are not closed. The synthesis hook keeps each instance's registers apart
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable`` in; ``gated_clk`` out. Instantiates ``ICGx2_ASAP7_75t_R``; the flow moves root cells to LVT
   * - ``cdc_handshake``
     - four-phase request and acknowledge between ``clk_fab`` and ``clk_ll``, with both synchronizers inside
   * - ``replay_ram``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]`` in; ``rdata[127:0]`` out; holds one ``fakeram_256x128`` named ``u_macro``
   * - ``staging_ram``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]`` in; ``rdata[255:0]`` out; holds one ``fakeram7_64x256`` named ``u_macro``

Receive group
-------------

``rx_frontend``, ``crc16_tree``, ``rx_decoder`` and ``rx_queue``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``rx_accept``
     - out
     - a retryable flit was accepted (R3); the acks that we owe grow by one
   * - ``rx_ak[3:0]``, ``rx_rsp_crd[3:0]``, ``rx_data_crd[3:0]``
     - out
     - Ak, RspCrd and DataCrd of the accepted flit, valid with ``rx_accept`` (zero for an all-data flit)
   * - ``rx_retry_req``, ``rx_retry_req_seq[7:0]``
     - out
     - a good RETRY.Req arrived
   * - ``rx_retry_ack``
     - out
     - a good RETRY.Ack arrived while in retry-wait
   * - ``rx_enter_wait``
     - out
     - a bad CRC moved the receiver to retry-wait; a RETRY.Req for ``rx_eseq`` is wanted
   * - ``rx_eseq[7:0]``, ``rx_retry_wait``
     - out
     - expected sequence number, retry-wait state
   * - ``ev_crc``, ``ev_protocol``, ``ev_credit``
     - out
     - error events
   * - ``m2s_req_fire``, ``m2s_rwd_fire``
     - out
     - a message left the east port in the cycle before (registered); its credit is owed again
   * - ``link_down``
     - in
     - stop accepting flits
   * - ``req_port_open``, ``rwd_port_open``
     - in
     - each M2S port's enable; low forces its valid low

Transmit group
--------------

``tx_hdr_queue``, ``staging_buffer``, ``tx_packer``, ``crc16_tree``,
``replay_buffer``, ``retry_ctrl``, ``credit_tracker`` and ``tx_output``. It takes every
receive-group output above except the M2S ports, and gives:

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``link_down``
     - out
     - retry limit reached
   * - ``replaying``, ``unacked[7:0]``, ``ndr_credits[7:0]``, ``drs_credits[7:0]``
     - out
     - status
   * - ``ev_retry_sent``, ``ev_replay``, ``ev_ecc_corrected``, ``ev_ecc_uncorrectable``, ``ev_sequence``, ``ev_tx_flit``
     - out
     - events (``ev_ecc_uncorrectable`` also for a sequence mismatch)
   * - ``inject_crc``, ``inject_crc_done``
     - in, out
     - CTRL.INJECT_CRC pending; the marked flit has been decided
   * - ``ports_closed``
     - in
     - freeze the transmit pipeline
   * - ``ndr_port_open``, ``drs_port_open``, ``tx_port_open``
     - in
     - each port's enable; low forces the S2M ready or ``tx_flit_valid`` low

Inside the transmit group the packer side (``tx_hdr_queue``, ``staging_buffer``,
``tx_packer``, ``credit_tracker``) hands each flit to the output side
(``crc16_tree``, ``replay_buffer``, ``retry_ctrl``, ``tx_output``) at the end of T1:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - meaning
   * - ``asm_valid``, ``asm_body[511:0]``
     - packer
     - an assembled retryable flit (header flit, all-data flit or LLCRD) in the T1 register
   * - ``asm_inject``
     - packer
     - send this flit with its CRC inverted (``CTRL.INJECT_CRC``)
   * - ``asm_header``
     - packer
     - the flit is a header flit or an all-data flit (counted in ``tx_flits_per_kcycle``), not an LLCRD
   * - ``pipe_advance``
     - output side
     - the T1 register may hand over its flit and load the next; low while the registered copy of ``tx_flit_ready`` is low, while the ports are closed, and while the output side holds the pipe for a RETRY flit
   * - ``packer_stop``
     - ``retry_ctrl``
     - make no new decision, committed all-data flits included
   * - ``packer_busy``
     - packer
     - a decided flit is still in T0 or T1
   * - ``replay_used[8:0]``
     - ``replay_buffer``
     - sequence numbers stamped and not yet acknowledged

The packer takes as free replay entries ``255 - replay_used - 2``, the 2 covering flits
in T0 and T1 that have no number yet.

Control group
-------------

``clock_mux``, ``rate_ctrl``, ``ll_regs``, ``ahb_regs``, ``cdc_handshake`` and the
reset synchronizers. ``ll_regs`` takes every event and status above, ``rx_retry_wait``
and the rate state, and gives ``inject_crc``. ``rate_ctrl`` gives ``ports_closed``,
its next value ``closed_next``, ``phy_rate_ack``, the mux select and the register hold
of ``cdc_handshake``, and reads the mux's
branch state. Five ``port_enable`` instances (``u_port_req``, ``u_port_rwd``,
``u_port_ndr``, ``u_port_drs``, ``u_port_tx``) give each port group's ``port_open``, which
``rx_queue``, ``tx_hdr_queue`` and ``tx_output`` use for both the port gate and the
transfer they count, and ``u_reset_ack`` gives the reset gate of ``phy_rate_ack``.
