// Steatite-LL, CXL.mem 68-byte-flit link layer, device role
module steatite_ll #(
    parameter HDR_QUEUE_DEPTH = 4,
    parameter RX_CREDITS      = 24,
    parameter SCAN_CHAINS     = 40
) (
    // rate clocks and handshake, west
    input  wire                   clk_ra,
    input  wire                   clk_rb,
    input  wire                   phy_rate_sel,
    output wire                   phy_rate_ack,

    // receive flit, west
    input  wire [527:0]           rx_flit_data,
    input  wire                   rx_flit_valid,

    // transmit flit, west
    output wire [527:0]           tx_flit_data,
    output wire                   tx_flit_valid,
    input  wire                   tx_flit_ready,

    // M2S Req, east
    output wire                   m2s_req_valid,
    input  wire                   m2s_req_ready,
    output wire [86:0]            m2s_req_hdr,

    // M2S RwD, east
    output wire                   m2s_rwd_valid,
    input  wire                   m2s_rwd_ready,
    output wire [86:0]            m2s_rwd_hdr,
    output wire [511:0]           m2s_rwd_data,
    output wire [63:0]            m2s_rwd_be,

    // S2M NDR, east
    input  wire                   s2m_ndr_valid,
    output wire                   s2m_ndr_ready,
    input  wire [29:0]            s2m_ndr_hdr,

    // S2M DRS, east
    input  wire                   s2m_drs_valid,
    output wire                   s2m_drs_ready,
    input  wire [39:0]            s2m_drs_hdr,
    input  wire [511:0]           s2m_drs_data,

    // AHB-Lite, north
    input  wire                   clk_fab,
    input  wire                   ahb_hsel,
    input  wire [11:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,

    // test and reset, north
    input  wire                   clk_scan,
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,
    input  wire                   rst_ll_n,
    input  wire                   rst_fab_n
);

    // control group
    wire        clk_ll;
    wire        clk_fab_tree;
    wire        rst_ll_sync_n;
    wire        rst_fab_ll_n;
    wire        rst_fab_sync_n;
    wire        rst_ll_fab_n;
    wire        rate_select;
    wire        rate_enable_a;
    wire        rate_enable_b;
    wire        rate;
    wire        ports_closed;
    wire        closed_next;
    wire        register_hold;
    wire        rst_ack_n;
    wire        req_port_open;
    wire        rwd_port_open;
    wire        ndr_port_open;
    wire        drs_port_open;
    wire        tx_port_open;
    wire        register_start;
    wire        register_busy;
    wire        register_done;
    wire [11:0] register_request;
    wire [31:0] register_response;
    wire        register_access;
    wire        register_write;
    wire [3:0]  register_index;
    wire [6:0]  register_wdata;
    wire [31:0] register_read_data;

    // receive group to the rest
    wire        rx_accept;
    wire [3:0]  rx_ak;
    wire [3:0]  rx_rsp_crd;
    wire [3:0]  rx_data_crd;
    wire        rx_retry_req;
    wire [7:0]  rx_retry_req_seq;
    wire        rx_retry_ack;
    wire        rx_enter_wait;
    wire [7:0]  rx_eseq;
    wire        rx_retry_wait;
    wire        m2s_req_fire;
    wire        m2s_rwd_fire;

    // packer side
    wire [HDR_QUEUE_DEPTH-1:0]    ndr_avail;
    wire [HDR_QUEUE_DEPTH*30-1:0] ndr_window;
    wire [HDR_QUEUE_DEPTH-1:0]    ndr_take;
    wire [HDR_QUEUE_DEPTH-1:0]    drs_avail;
    wire [HDR_QUEUE_DEPTH*40-1:0] drs_window;
    wire [HDR_QUEUE_DEPTH-1:0]    drs_take;
    wire [HDR_QUEUE_DEPTH-1:0]    ndr_credit;
    wire [HDR_QUEUE_DEPTH-1:0]    drs_credit;
    wire [3:0]   ack_return;
    wire [3:0]   req_return;
    wire [3:0]   rwd_return;
    wire         llcrd_due;
    wire         returned;
    wire         staging_block;
    wire         stage_read;
    wire [511:0] stage_line;
    wire         asm_valid;
    wire [511:0] asm_body;
    wire         asm_inject;
    wire         asm_header;
    wire         packer_busy;
    wire         inject_crc;
    wire         inject_crc_done;
    wire [7:0]   ndr_credits;
    wire [7:0]   drs_credits;

    // output side
    wire         pipe_advance;
    wire         packer_stop;
    wire [8:0]   replay_used;
    wire [7:0]   write_pointer;
    wire [7:0]   ack_pointer;
    wire         stamp;
    wire         write_valid;
    wire [7:0]   write_seq;
    wire [511:0] write_body;
    wire [15:0]  write_crc;
    wire         pipe_busy;
    wire         replay_start;
    wire [7:0]   replay_start_seq;
    wire         replay_flush;
    wire         replay_advance;
    wire         replay_valid;
    wire [527:0] replay_flit;
    wire         replay_idle;
    wire         send_retry_req;
    wire [7:0]   retry_req_seq;
    wire         send_retry_ack;
    wire [7:0]   retry_ack_seq;
    wire         retry_ack_empty;
    wire         retry_req_sent;
    wire         retry_ack_sent;
    wire         link_down;
    wire         replaying;

    // events
    wire         ev_crc;
    wire         ev_protocol_rx;
    wire         ev_protocol_tx;
    wire         ev_credit;
    wire         ev_rx_flit;
    wire         ev_tx_flit;
    wire         ev_retry_sent;
    wire         ev_replay;
    wire         ev_ecc_corrected;
    wire         ev_ecc_uncorrectable;
    wire         ev_sequence;

    // scan chains are stitched by the flow
    assign scan_out = {SCAN_CHAINS{1'b0}};

    // clocks and resets
    clock_mux u_clock_mux (
        .clk_ra       (clk_ra),
        .clk_rb       (clk_rb),
        .clk_scan     (clk_scan),
        .clk_fab      (clk_fab),
        .test_mode    (test_mode),
        .rst_n        (rst_ll_n),
        .select       (rate_select),
        .clk_ll       (clk_ll),
        .clk_fab_tree (clk_fab_tree),
        .enable_a     (rate_enable_a),
        .enable_b     (rate_enable_b)
    );

    reset_sync u_reset_ll (
        .clk       (clk_ll),
        .rst_in_n  (rst_ll_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ll_sync_n)
    );

    // The AHB side's copy of the link reset comes from the link layer's own
    // synchronizer, so it ends only after clk_ll has run.
    reset_copy u_reset_ll_fab (
        .clk       (clk_fab_tree),
        .rst_in_n  (rst_ll_sync_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ll_fab_n)
    );

    reset_sync u_reset_fab (
        .clk       (clk_fab_tree),
        .rst_in_n  (rst_fab_n),
        .test_mode (test_mode),
        .rst_out_n (rst_fab_sync_n)
    );

    reset_copy u_reset_fab_ll (
        .clk       (clk_ll),
        .rst_in_n  (rst_fab_n),
        .test_mode (test_mode),
        .rst_out_n (rst_fab_ll_n)
    );

    // Each group of link-layer ports gates its valid or ready with a port enable of its
    // own, and phy_rate_ack with a reset synchronizer of its own, so that no port gate
    // hangs at the end of the link layer's reset tree.
    reset_sync u_reset_ack (
        .clk       (clk_ll),
        .rst_in_n  (rst_ll_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ack_n)
    );

    port_enable u_port_req (
        .clk         (clk_ll),
        .rst_in_n    (rst_ll_n),
        .test_mode   (test_mode),
        .closed_next (closed_next),
        .open        (req_port_open)
    );

    port_enable u_port_rwd (
        .clk         (clk_ll),
        .rst_in_n    (rst_ll_n),
        .test_mode   (test_mode),
        .closed_next (closed_next),
        .open        (rwd_port_open)
    );

    port_enable u_port_ndr (
        .clk         (clk_ll),
        .rst_in_n    (rst_ll_n),
        .test_mode   (test_mode),
        .closed_next (closed_next),
        .open        (ndr_port_open)
    );

    port_enable u_port_drs (
        .clk         (clk_ll),
        .rst_in_n    (rst_ll_n),
        .test_mode   (test_mode),
        .closed_next (closed_next),
        .open        (drs_port_open)
    );

    port_enable u_port_tx (
        .clk         (clk_ll),
        .rst_in_n    (rst_ll_n),
        .test_mode   (test_mode),
        .closed_next (closed_next),
        .open        (tx_port_open)
    );

    rate_ctrl u_rate_ctrl (
        .clk          (clk_ll),
        .rst_n        (rst_ll_sync_n),
        .ack_rst_n    (rst_ack_n),
        .phy_rate_sel (phy_rate_sel),
        .enable_a     (rate_enable_a),
        .enable_b     (rate_enable_b),
        .mux_select   (rate_select),
        .phy_rate_ack (phy_rate_ack),
        .ports_closed (ports_closed),
        .closed_next  (closed_next),
        .access_hold  (register_hold),
        .rate         (rate)
    );

    // registers
    ahb_regs u_ahb_regs (
        .clk           (clk_fab_tree),
        .rst_n         (rst_fab_sync_n),
        .link_rst_n    (rst_ll_fab_n),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .start         (register_start),
        .request       (register_request),
        .busy          (register_busy),
        .done          (register_done),
        .response      (register_response)
    );

    cdc_handshake #(
        .REQUEST_WIDTH  (12),
        .RESPONSE_WIDTH (32)
    ) u_cdc_handshake (
        .clk_fab        (clk_fab_tree),
        .fab_rst_n      (rst_fab_sync_n),
        .fab_link_rst_n (rst_ll_fab_n),
        .fab_start      (register_start),
        .fab_request    (register_request),
        .fab_busy       (register_busy),
        .fab_done       (register_done),
        .fab_response   (register_response),
        .clk_ll         (clk_ll),
        .ll_rst_n       (rst_ll_sync_n),
        .ll_fab_rst_n   (rst_fab_ll_n),
        .ll_hold        (register_hold),
        .ll_access      (register_access),
        .ll_request     ({register_write, register_index, register_wdata}),
        .ll_response    (register_read_data)
    );

    ll_regs u_ll_regs (
        .clk                  (clk_ll),
        .rst_n                (rst_ll_sync_n),
        .access               (register_access),
        .access_write         (register_write),
        .access_index         (register_index),
        .access_wdata         (register_wdata),
        .read_data            (register_read_data),
        .ev_crc               (ev_crc),
        .ev_protocol          (ev_protocol_rx | ev_protocol_tx),
        .ev_credit            (ev_credit),
        .ev_retry_sent        (ev_retry_sent),
        .ev_replay            (ev_replay),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_sequence          (ev_sequence),
        .ev_tx_flit           (ev_tx_flit),
        .ev_rx_flit           (ev_rx_flit),
        .link_down            (link_down),
        .rx_retry_wait        (rx_retry_wait),
        .replaying            (replaying),
        .rate                 (rate),
        .switching            (ports_closed),
        .unacked              (replay_used[7:0]),
        .ndr_credits          (ndr_credits),
        .drs_credits          (drs_credits),
        .inject_crc           (inject_crc),
        .inject_crc_done      (inject_crc_done)
    );

    // receive group
    rx_path #(
        .RX_CREDITS (RX_CREDITS)
    ) u_rx (
        .clk              (clk_ll),
        .rst_n            (rst_ll_sync_n),
        .test_mode        (test_mode),
        .req_port_open    (req_port_open),
        .rwd_port_open    (rwd_port_open),
        .link_down        (link_down),
        .rx_flit_data     (rx_flit_data),
        .rx_flit_valid    (rx_flit_valid),
        .m2s_req_valid    (m2s_req_valid),
        .m2s_req_ready    (m2s_req_ready),
        .m2s_req_hdr      (m2s_req_hdr),
        .m2s_rwd_valid    (m2s_rwd_valid),
        .m2s_rwd_ready    (m2s_rwd_ready),
        .m2s_rwd_hdr      (m2s_rwd_hdr),
        .m2s_rwd_data     (m2s_rwd_data),
        .m2s_rwd_be       (m2s_rwd_be),
        .rx_accept        (rx_accept),
        .rx_ak            (rx_ak),
        .rx_rsp_crd       (rx_rsp_crd),
        .rx_data_crd      (rx_data_crd),
        .rx_retry_req     (rx_retry_req),
        .rx_retry_req_seq (rx_retry_req_seq),
        .rx_retry_ack     (rx_retry_ack),
        .rx_enter_wait    (rx_enter_wait),
        .rx_eseq          (rx_eseq),
        .rx_retry_wait    (rx_retry_wait),
        .ev_crc           (ev_crc),
        .ev_protocol      (ev_protocol_rx),
        .ev_credit        (ev_credit),
        .ev_rx_flit       (ev_rx_flit),
        .m2s_req_fire     (m2s_req_fire),
        .m2s_rwd_fire     (m2s_rwd_fire)
    );

    // S2M header queues and data staging
    tx_hdr_queue #(
        .WIDTH (30),
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_ndr_queue (
        .clk          (clk_ll),
        .rst_n        (rst_ll_sync_n),
        .port_open    (ndr_port_open),
        .in_valid     (s2m_ndr_valid),
        .in_ready     (s2m_ndr_ready),
        .in_hdr       (s2m_ndr_hdr),
        .in_block     (1'b0),
        .avail        (ndr_avail),
        .window       (ndr_window),
        .take         (ndr_take)
    );

    tx_hdr_queue #(
        .WIDTH (40),
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_drs_queue (
        .clk          (clk_ll),
        .rst_n        (rst_ll_sync_n),
        .port_open    (drs_port_open),
        .in_valid     (s2m_drs_valid),
        .in_ready     (s2m_drs_ready),
        .in_hdr       (s2m_drs_hdr),
        .in_block     (staging_block),
        .avail        (drs_avail),
        .window       (drs_window),
        .take         (drs_take)
    );

    staging_buffer u_staging (
        .clk          (clk_ll),
        .rst_n        (rst_ll_sync_n),
        .test_mode    (test_mode),
        .in_valid     (s2m_drs_valid),
        .in_ready     (s2m_drs_ready),
        .in_line      (s2m_drs_data),
        .in_block     (staging_block),
        .pipe_advance (pipe_advance),
        .read         (stage_read),
        .line         (stage_line)
    );

    // packer and credits
    credit_tracker #(
        .DEPTH      (HDR_QUEUE_DEPTH),
        .RX_CREDITS (RX_CREDITS)
    ) u_credit (
        .clk          (clk_ll),
        .rst_n        (rst_ll_sync_n),
        .rx_accept    (rx_accept),
        .rx_rsp_crd   (rx_rsp_crd),
        .rx_data_crd  (rx_data_crd),
        .m2s_req_fire (m2s_req_fire),
        .m2s_rwd_fire (m2s_rwd_fire),
        .ndr_credit   (ndr_credit),
        .drs_credit   (drs_credit),
        .ndr_take     (ndr_take),
        .drs_take     (drs_take),
        .ack_return   (ack_return),
        .req_return   (req_return),
        .rwd_return   (rwd_return),
        .llcrd_due    (llcrd_due),
        .returned     (returned),
        .ndr_credits  (ndr_credits),
        .drs_credits  (drs_credits)
    );

    tx_packer #(
        .DEPTH (HDR_QUEUE_DEPTH)
    ) u_packer (
        .clk             (clk_ll),
        .rst_n           (rst_ll_sync_n),
        .test_mode       (test_mode),
        .pipe_advance    (pipe_advance),
        .packer_stop     (packer_stop),
        .ports_closed    (ports_closed),
        .replay_used     (replay_used),
        .asm_valid       (asm_valid),
        .asm_body        (asm_body),
        .asm_inject      (asm_inject),
        .asm_header      (asm_header),
        .packer_busy     (packer_busy),
        .inject_crc      (inject_crc),
        .inject_crc_done (inject_crc_done),
        .ndr_avail       (ndr_avail),
        .ndr_window      (ndr_window),
        .ndr_take        (ndr_take),
        .drs_avail       (drs_avail),
        .drs_window      (drs_window),
        .drs_take        (drs_take),
        .ndr_credit      (ndr_credit),
        .drs_credit      (drs_credit),
        .ack_return      (ack_return),
        .req_return      (req_return),
        .rwd_return      (rwd_return),
        .llcrd_due       (llcrd_due),
        .returned        (returned),
        .stage_read      (stage_read),
        .stage_line      (stage_line)
    );

    // output side
    tx_output u_tx_output (
        .clk             (clk_ll),
        .rst_n           (rst_ll_sync_n),
        .test_mode       (test_mode),
        .port_open       (tx_port_open),
        .link_down       (link_down),
        .tx_flit_data    (tx_flit_data),
        .tx_flit_valid   (tx_flit_valid),
        .tx_flit_ready   (tx_flit_ready),
        .asm_valid       (asm_valid),
        .asm_body        (asm_body),
        .asm_inject      (asm_inject),
        .pipe_advance    (pipe_advance),
        .stamp           (stamp),
        .write_pointer   (write_pointer),
        .write_valid     (write_valid),
        .write_seq       (write_seq),
        .write_body      (write_body),
        .write_crc       (write_crc),
        .pipe_busy       (pipe_busy),
        .replay_valid    (replay_valid),
        .replay_flit     (replay_flit),
        .replay_advance  (replay_advance),
        .send_retry_req  (send_retry_req),
        .retry_req_seq   (retry_req_seq),
        .send_retry_ack  (send_retry_ack),
        .retry_ack_seq   (retry_ack_seq),
        .retry_ack_empty (retry_ack_empty),
        .retry_req_sent  (retry_req_sent),
        .retry_ack_sent  (retry_ack_sent),
        .ev_tx_flit      (ev_tx_flit)
    );

    replay_buffer u_replay (
        .clk                  (clk_ll),
        .rst_n                (rst_ll_sync_n),
        .test_mode            (test_mode),
        .stamp                (stamp),
        .write_pointer        (write_pointer),
        .ack_pointer          (ack_pointer),
        .replay_used          (replay_used),
        .rx_accept            (rx_accept),
        .rx_ak                (rx_ak),
        .write_valid          (write_valid),
        .write_seq            (write_seq),
        .write_body           (write_body),
        .write_crc            (write_crc),
        .replay_start         (replay_start),
        .replay_start_seq     (replay_start_seq),
        .replay_flush         (replay_flush),
        .replay_advance       (replay_advance),
        .replay_valid         (replay_valid),
        .replay_flit          (replay_flit),
        .replay_idle          (replay_idle),
        .ev_ecc_corrected     (ev_ecc_corrected),
        .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
        .ev_sequence          (ev_sequence)
    );

    retry_ctrl u_retry (
        .clk              (clk_ll),
        .rst_n            (rst_ll_sync_n),
        .rx_enter_wait    (rx_enter_wait),
        .rx_eseq          (rx_eseq),
        .rx_retry_ack     (rx_retry_ack),
        .rx_retry_req     (rx_retry_req),
        .rx_retry_req_seq (rx_retry_req_seq),
        .write_pointer    (write_pointer),
        .ack_pointer      (ack_pointer),
        .replay_used      (replay_used),
        .replay_idle      (replay_idle),
        .replay_start     (replay_start),
        .replay_start_seq (replay_start_seq),
        .replay_flush     (replay_flush),
        .packer_busy      (packer_busy),
        .asm_valid        (asm_valid),
        .pipe_busy        (pipe_busy),
        .packer_stop      (packer_stop),
        .send_retry_req   (send_retry_req),
        .retry_req_seq    (retry_req_seq),
        .send_retry_ack   (send_retry_ack),
        .retry_ack_seq    (retry_ack_seq),
        .retry_ack_empty  (retry_ack_empty),
        .retry_req_sent   (retry_req_sent),
        .retry_ack_sent   (retry_ack_sent),
        .link_down        (link_down),
        .replaying        (replaying),
        .ev_retry_sent    (ev_retry_sent),
        .ev_replay        (ev_replay),
        .ev_protocol_tx   (ev_protocol_tx)
    );

endmodule
