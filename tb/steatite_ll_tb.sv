// Steatite-LL self-checking top-level testbench
module steatite_ll_tb;
    timeunit 1ns;
    timeprecision 1ps;

    import steatite_ref_pkg::*;
    import steatite_host_pkg::*;

    // Register map
    localparam bit [11:0] REG_ID                = 12'h000;
    localparam bit [11:0] REG_CTRL              = 12'h004;
    localparam bit [11:0] REG_STATUS            = 12'h008;
    localparam bit [11:0] REG_ERROR             = 12'h00C;
    localparam bit [11:0] REG_CRC_ERRORS        = 12'h010;
    localparam bit [11:0] REG_RETRY_SENT        = 12'h014;
    localparam bit [11:0] REG_REPLAYS           = 12'h018;
    localparam bit [11:0] REG_ECC_CORRECTED     = 12'h01C;
    localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h020;
    localparam bit [11:0] REG_TX_FLITS          = 12'h024;
    localparam bit [11:0] REG_RX_FLITS          = 12'h028;
    localparam bit [11:0] REG_UNMAPPED          = 12'h100;
    localparam bit [31:0] ID_VALUE              = 32'h5354_4C4C;

    localparam int ERR_CRC       = 0;
    localparam int ERR_ECC_FIXED = 1;
    localparam int ERR_ECC_BAD   = 2;
    localparam int ERR_SEQUENCE  = 3;
    localparam int ERR_PROTOCOL  = 4;
    localparam int ERR_CREDIT    = 5;
    localparam int ERR_LINK_DOWN = 6;

    localparam int  RX_CREDITS           = 24;
    localparam int  RX_LATENCY_BOUND     = 7;
    localparam int  REPLAY_LATENCY_BOUND = 14;
    localparam int  THROUGHPUT_FLOOR     = 990;
    localparam real FAB_PERIOD           = 1.25;
    localparam real SCAN_PERIOD          = 10.0;
    localparam real LL_RESET_NS          = 16.0;
    localparam real FAB_RESET_NS         = 8.0;

    // Rate clocks from +period_ns (clk_ra), clk_rb at half its rate
    real period_a = 0.8889;
    real period_b = 1.7778;

    logic         clk_ra = 0;
    logic         clk_rb = 0;
    logic         clk_fab = 0;
    logic         clk_scan = 0;
    logic         phy_rate_sel = 0;
    wire          phy_rate_ack;
    logic [527:0] rx_flit_data = '0;
    logic         rx_flit_valid = 0;
    wire  [527:0] tx_flit_data;
    wire          tx_flit_valid;
    logic         tx_flit_ready = 0;
    wire          m2s_req_valid;
    logic         m2s_req_ready = 0;
    wire  [86:0]  m2s_req_hdr;
    wire          m2s_rwd_valid;
    logic         m2s_rwd_ready = 0;
    wire  [86:0]  m2s_rwd_hdr;
    wire  [511:0] m2s_rwd_data;
    wire  [63:0]  m2s_rwd_be;
    logic         s2m_ndr_valid = 0;
    wire          s2m_ndr_ready;
    logic [29:0]  s2m_ndr_hdr = '0;
    logic         s2m_drs_valid = 0;
    wire          s2m_drs_ready;
    logic [39:0]  s2m_drs_hdr = '0;
    logic [511:0] s2m_drs_data = '0;
    logic         ahb_hsel = 0;
    logic [11:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = '0;
    logic         ahb_hwrite = 0;
    logic [2:0]   ahb_hsize = 3'd2;
    logic [31:0]  ahb_hwdata = '0;
    wire          ahb_hready;
    wire  [31:0]  ahb_hrdata;
    wire          ahb_hreadyout;
    wire          ahb_hresp;
    logic         test_mode = 0;
    logic         scan_en = 0;
    logic [39:0]  scan_in = '0;
    wire  [39:0]  scan_out;
    logic         rst_ll_n = 1;
    logic         rst_fab_n = 1;

    // One slave on the bus, and a second one that a test can make hold its data phase
    bit other_slave_waiting = 0;
    assign ahb_hready = other_slave_waiting ? 1'b0 : ahb_hreadyout;

    steatite_ll dut (
        .clk_ra        (clk_ra),
        .clk_rb        (clk_rb),
        .phy_rate_sel  (phy_rate_sel),
        .phy_rate_ack  (phy_rate_ack),
        .rx_flit_data  (rx_flit_data),
        .rx_flit_valid (rx_flit_valid),
        .tx_flit_data  (tx_flit_data),
        .tx_flit_valid (tx_flit_valid),
        .tx_flit_ready (tx_flit_ready),
        .m2s_req_valid (m2s_req_valid),
        .m2s_req_ready (m2s_req_ready),
        .m2s_req_hdr   (m2s_req_hdr),
        .m2s_rwd_valid (m2s_rwd_valid),
        .m2s_rwd_ready (m2s_rwd_ready),
        .m2s_rwd_hdr   (m2s_rwd_hdr),
        .m2s_rwd_data  (m2s_rwd_data),
        .m2s_rwd_be    (m2s_rwd_be),
        .s2m_ndr_valid (s2m_ndr_valid),
        .s2m_ndr_ready (s2m_ndr_ready),
        .s2m_ndr_hdr   (s2m_ndr_hdr),
        .s2m_drs_valid (s2m_drs_valid),
        .s2m_drs_ready (s2m_drs_ready),
        .s2m_drs_hdr   (s2m_drs_hdr),
        .s2m_drs_data  (s2m_drs_data),
        .clk_fab       (clk_fab),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .clk_scan      (clk_scan),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .rst_ll_n      (rst_ll_n),
        .rst_fab_n     (rst_fab_n)
    );

    // Bench state
    string  test_name = "workload";
    int     seed = 1;
    bit     judge = 0;
    bit     models_on = 0;
    bit     ll_in_reset = 1;
    bit     fab_in_reset = 1;
    bit     random_inputs = 0;
    bit     switching = 0;
    bit     switch_request = 0;
    bit     switch_target = 0;
    bit     rate_hold = 0;
    longint switch_start = 0;
    longint disturb_cycle = 0;
    bit     bench_rate_b = 0;
    longint last_flit_cycle = 0;
    longint last_tx_cycle = 0;
    longint tx_transfers = 0;
    event   cycle_done;

    link_host  host;
    rx_shadow  shadow;
    tx_monitor monitor;

    // Outside loop: flits to and from the host are delayed
    host_flit_t rx_line [$];
    longint     rx_due [$];
    flit_t      tx_line [$];
    longint     tx_due [$];
    int         delay_in = 8;
    int         delay_out = 7;
    host_flit_t rx_now;
    bit         rx_now_valid = 0;

    // Controller at the east port
    drs_message_t drs_pending [$];
    bit [29:0]    ndr_pending [$];
    bit           drs_offered = 0;
    bit           ndr_offered = 0;
    bit           s2m_hold = 0;
    int           s2m_gap_percent = 0;
    int           req_ready_percent = 100;
    int           rwd_ready_percent = 100;
    int           tx_ready_percent = 100;
    bit           east_hold = 0;
    bit           controller_mute = 0;
    int           east_stall = 0;
    bit           next_tx_ready = 1;
    bit           next_req_ready = 1;
    bit           next_rwd_ready = 1;
    bit           tx_hold = 0;
    int           tag_counter = 0;

    // Traffic from the host
    bit traffic_on = 0;
    int partial_percent = 0;

    // Corruption on the outside link
    int     rx_corrupt_kind = 0;
    int     rx_corrupt_count = 0;
    int     rx_corrupt_per_mille = 0;
    int     tx_corrupt_kind = 0;
    int     tx_corrupt_count = 0;
    int     tx_corrupt_per_mille = 0;
    int     retry_per_mille = 0;
    longint rx_corrupted = 0;
    longint tx_corrupted = 0;
    localparam int CORRUPT_ANY       = 1;
    localparam int CORRUPT_RWD_START = 2;
    localparam int CORRUPT_DATA      = 3;
    localparam int CORRUPT_CHUNK     = 4;
    localparam int CORRUPT_DRS_HEAD  = 5;
    localparam int CORRUPT_AFTER_LLCRD = 6;
    bit     rx_after_llcrd = 0;
    bit     tx_after_llcrd = 0;

    // East port tracking for the receive latency
    longint req_first_valid = -1;
    longint rwd_first_valid = -1;
    longint ready_low_cycle [2] = '{0, 0};
    longint prev_accept [2] = '{-100, -100};
    longint prev_transfer [2] = '{-100, -100};
    bit     prev_eligible [2] = '{0, 0};
    longint tx_ready_low_cycle = 0;
    bit     last_tx_valid = 0;
    bit     last_tx_ready = 0;
    flit_t  last_tx_data = '0;
    bit     last_req_valid = 0;
    bit     last_req_ready = 0;
    bit [86:0] last_req_hdr = '0;
    bit     last_rwd_valid = 0;
    bit     last_rwd_ready = 0;
    bit [86:0] last_rwd_hdr = '0;
    bit [511:0] last_rwd_data = '0;
    bit [63:0]  last_rwd_be = '0;

    // Figures
    int     rx_latency_worst = -1;
    longint rx_latency_count = 0;
    int     replay_latency_worst = -1;
    longint replay_latency_count = 0;
    int     flit_latencies [$];
    bit     record_flit_latencies = 0;
    longint rx_window_flits = 0;
    bit     rx_window_open = 0;
    longint req_delivered = 0;
    longint rwd_delivered = 0;

    // Expected register contents and credits
    bit [6:0] error_expected = '0;
    int       req_credits_lost = 0;
    int       rwd_credits_lost = 0;
    longint   counter_base [11];
    longint   ecc_corrected_expected = 0;

    // Clocks. A clock that is switched off stops low at its next edge and starts again
    // with a whole high pulse, in its own phase.
    bit rate_clocks_on = 1;
    bit fab_clock_on = 1;
    bit scan_clock_on = 0;

    task automatic run_clocks();
        fork
            forever #(period_a / 2.0) clk_ra = !clk_ra && rate_clocks_on;
            begin
                #(period_a * 0.3);
                forever #(period_b / 2.0) clk_rb = !clk_rb && rate_clocks_on;
            end
            begin
                #0.17;
                forever #(FAB_PERIOD / 2.0) clk_fab = !clk_fab && fab_clock_on;
            end
            begin
                #0.41;
                forever #(SCAN_PERIOD / 2.0) clk_scan = !clk_scan && scan_clock_on;
            end
        join_none
    endtask

    function automatic real ll_period();
        return bench_rate_b ? period_b : period_a;
    endfunction

    // Message generators

    function automatic bit [511:0] random_line();
        bit [511:0] line;
        for (int word = 0; word < 16; word++)
            line[32*word +: 32] = $urandom;
        return line;
    endfunction

    function automatic m2s_message_t new_req();
        m2s_message_t message = '0;
        message.header[0] = 1'b1;
        message.header[4:1] = 4'($urandom);
        message.header[7:5] = 3'($urandom);
        message.header[11:8] = 4'($urandom);
        message.header[27:12] = 16'(tag_counter);
        message.header[74:28] = 47'({$urandom, $urandom});
        message.header[78:75] = 4'($urandom);
        message.header[86:85] = 2'($urandom);
        tag_counter++;
        return message;
    endfunction

    function automatic m2s_message_t new_rwd(bit partial);
        m2s_message_t message = '0;
        message.is_rwd = 1;
        message.header[0] = 1'b1;
        message.header[4:1] = partial ? OP_MEMWRPTL : OP_MEMWR;
        message.header[7:5] = 3'($urandom);
        message.header[11:8] = 4'($urandom);
        message.header[27:12] = 16'(tag_counter);
        message.header[73:28] = 46'({$urandom, $urandom});
        message.header[74] = $urandom_range(0, 7) == 0;
        message.header[78:75] = 4'($urandom);
        message.header[86:85] = 2'($urandom);
        message.data = random_line();
        message.enables = partial ? {$urandom, $urandom} : '1;
        tag_counter++;
        return message;
    endfunction

    function automatic drs_message_t make_drs(bit [86:0] request);
        drs_message_t message;
        message.header = '0;
        message.header[0] = 1'b1;
        message.header[7:4] = 4'($urandom);
        message.header[23:8] = request[27:12];
        message.header[24] = $urandom_range(0, 15) == 0;
        message.header[28:25] = request[78:75];
        message.header[30:29] = 2'($urandom);
        message.data = random_line();
        return message;
    endfunction

    function automatic bit [29:0] make_ndr(bit [86:0] request);
        bit [29:0] message = '0;
        message[0] = 1'b1;
        message[7:4] = 4'($urandom);
        message[23:8] = request[27:12];
        message[27:24] = request[78:75];
        message[29:28] = 2'($urandom);
        return message;
    endfunction

    function automatic void controller_send(int ndr_count, int drs_count);
        for (int i = 0; i < ndr_count; i++) begin
            ndr_pending.push_back(make_ndr(new_req().header));
        end
        for (int i = 0; i < drs_count; i++)
            drs_pending.push_back(make_drs(new_req().header));
    endfunction

    // Cycle engine: drive a quarter period after the rate clock edge, sample before the next

    function automatic bit percent(int value);
        return value >= 100 || int'($urandom_range(0, 99)) < value;
    endfunction

    function automatic int flip_position();
        return int'($urandom_range(0, 527));
    endfunction

    function automatic bit rx_corrupt_match(host_flit_t item);
        body_t body = item.flit[511:0];
        bit header = !item.data_flit && !body[0];
        bit rwd_start = header && (field_h(body) == H_RWD || field_g(body, 1) == G_RWD
                                   || field_g(body, 2) == G_RWD || field_g(body, 3) == G_RWD);
        bit chunk = header && (field_g(body, 1) == G_DATA || field_g(body, 2) == G_DATA
                               || field_g(body, 3) == G_DATA);
        if (!item.retryable)
            return 0;
        case (rx_corrupt_kind)
            CORRUPT_ANY: return 1;
            CORRUPT_RWD_START: return rwd_start;
            CORRUPT_DATA: return item.data_flit;
            CORRUPT_CHUNK: return chunk;
            CORRUPT_AFTER_LLCRD: return rx_after_llcrd;
            default: return 0;
        endcase
    endfunction

    function automatic void drive_step();
        steatite_host_pkg::cycle++;
        rx_now_valid = 0;
        if (random_inputs) begin
            rx_flit_valid = $urandom_range(0, 1);
            rx_flit_data = {16'($urandom), random_line()};
            tx_flit_ready = $urandom_range(0, 1);
            m2s_req_ready = $urandom_range(0, 1);
            m2s_rwd_ready = $urandom_range(0, 1);
            s2m_ndr_valid = $urandom_range(0, 1);
            s2m_ndr_hdr = 30'($urandom);
            s2m_drs_valid = $urandom_range(0, 1);
            s2m_drs_hdr = 40'({$urandom, $urandom});
            s2m_drs_data = random_line();
            return;
        end
        if (switch_request) begin
            switch_request = 0;
            switching = 1;
            switch_start = steatite_host_pkg::cycle;
            phy_rate_sel = switch_target;
            bench_rate_b = switch_target;
        end
        if (models_on && !switching && !rate_hold && rx_line.size() > 0 && rx_due[0] <= steatite_host_pkg::cycle) begin
            bit llcrd;
            rx_now = rx_line.pop_front();
            void'(rx_due.pop_front());
            llcrd = rx_now.retryable && !rx_now.data_flit && rx_now.flit[0];
            if ((rx_corrupt_count > 0 && rx_corrupt_match(rx_now))
                || (rx_corrupt_per_mille > 0 && rx_now.retryable && int'($urandom_range(0, 999)) < rx_corrupt_per_mille)) begin
                int position = flip_position();
                if (rx_corrupt_count > 0 && rx_corrupt_match(rx_now))
                    rx_corrupt_count--;
                rx_now.flit[position] = !rx_now.flit[position];
                rx_corrupted++;
            end
            if (rx_now.retryable)
                rx_after_llcrd = llcrd;
            rx_now_valid = 1;
        end
        rx_flit_valid = rx_now_valid;
        rx_flit_data = rx_now_valid ? rx_now.flit : '0;
        if (switching || rate_hold || !models_on) begin
            tx_flit_ready = models_on ? 0 : 1;
            m2s_req_ready = 0;
            m2s_rwd_ready = 0;
            s2m_ndr_valid = 0;
            s2m_drs_valid = 0;
            return;
        end
        tx_flit_ready = next_tx_ready;
        m2s_req_ready = next_req_ready;
        m2s_rwd_ready = next_rwd_ready;
        s2m_ndr_valid = ndr_offered;
        s2m_ndr_hdr = ndr_offered ? ndr_pending[0] : '0;
        s2m_drs_valid = drs_offered;
        s2m_drs_hdr = drs_offered ? drs_pending[0].header : '0;
        s2m_drs_data = drs_offered ? drs_pending[0].data : '0;
    endfunction

    function automatic void check_closed_ports(string where);
        if (tx_flit_valid || m2s_req_valid || m2s_rwd_valid || s2m_ndr_ready || s2m_drs_ready)
            fail($sformatf("%s: port valid or ready high (tx %0d req %0d rwd %0d ndr_ready %0d drs_ready %0d)", where,
                           tx_flit_valid, m2s_req_valid, m2s_rwd_valid, s2m_ndr_ready, s2m_drs_ready));
    endfunction

    function automatic void note_rx_latency(int channel, longint accept, longint first_valid, longint now);
        bit eligible = accept > disturb_cycle && ready_low_cycle[channel] < accept + 4
                       && (prev_accept[channel] == accept ? prev_eligible[channel]
                                                          : prev_transfer[channel] <= accept + 3);
        if (eligible) begin
            int latency = int'(first_valid - accept);
            rx_latency_count++;
            if (latency > rx_latency_worst)
                rx_latency_worst = latency;
            if (record_flit_latencies)
                flit_latencies.push_back(latency);
            if (latency > RX_LATENCY_BOUND)
                fail($sformatf("receive latency %0d cycles for a %s (bound %0d)", latency,
                               channel == 0 ? "Req" : "RwD", RX_LATENCY_BOUND));
        end
        prev_accept[channel] = accept;
        prev_transfer[channel] = now;
        prev_eligible[channel] = eligible;
    endfunction

    function automatic void east_step(bit req_fire, bit rwd_fire);
        longint now = steatite_host_pkg::cycle;
        if (m2s_req_valid && req_first_valid < 0)
            req_first_valid = now;
        if (m2s_rwd_valid && rwd_first_valid < 0)
            rwd_first_valid = now;
        if (req_fire) begin
            if (shadow.expected_req.size() == 0)
                fail($sformatf("Req tag %h at the east port that the host never sent", m2s_req_hdr[27:12]));
            else begin
                expected_m2s_t expected = shadow.expected_req.pop_front();
                if (expected.message.header != m2s_req_hdr)
                    fail($sformatf("Req at the east port is %h, expected %h", m2s_req_hdr, expected.message.header));
                else
                    note_rx_latency(0, expected.accept_cycle, req_first_valid, now);
            end
            if (!controller_mute)
                drs_pending.push_back(make_drs(m2s_req_hdr));
            req_delivered++;
            req_first_valid = -1;
        end
        if (rwd_fire) begin
            if (shadow.expected_rwd.size() == 0)
                fail($sformatf("RwD tag %h at the east port that the host never sent", m2s_rwd_hdr[27:12]));
            else begin
                expected_m2s_t expected = shadow.expected_rwd.pop_front();
                if (expected.message.header != m2s_rwd_hdr)
                    fail($sformatf("RwD at the east port is %h, expected %h", m2s_rwd_hdr, expected.message.header));
                else if (expected.message.data != m2s_rwd_data)
                    fail($sformatf("RwD tag %h line differs at the east port", m2s_rwd_hdr[27:12]));
                else if (expected.message.enables != m2s_rwd_be)
                    fail($sformatf("RwD tag %h byte enables %h, expected %h", m2s_rwd_hdr[27:12], m2s_rwd_be,
                                   expected.message.enables));
                else
                    note_rx_latency(1, expected.accept_cycle, rwd_first_valid, now);
            end
            if (!controller_mute)
                ndr_pending.push_back(make_ndr(m2s_rwd_hdr));
            rwd_delivered++;
            rwd_first_valid = -1;
        end
    endfunction

    // Once valid is high it holds, with its data, until the transfer
    function automatic void check_stable();
        if (steatite_host_pkg::cycle <= disturb_cycle + 1)
            return;
        if (last_tx_valid && !last_tx_ready && (!tx_flit_valid || tx_flit_data != last_tx_data))
            fail("tx_flit_valid fell or its data changed before the transfer");
        if (last_req_valid && !last_req_ready && (!m2s_req_valid || m2s_req_hdr != last_req_hdr))
            fail("m2s_req_valid fell or its header changed before the transfer");
        if (last_rwd_valid && !last_rwd_ready && (!m2s_rwd_valid || m2s_rwd_hdr != last_rwd_hdr
                                                  || m2s_rwd_data != last_rwd_data || m2s_rwd_be != last_rwd_be))
            fail("m2s_rwd_valid fell or its contents changed before the transfer");
    endfunction

    function automatic void keep_last_outputs();
        last_tx_valid = tx_flit_valid;
        last_tx_ready = tx_flit_ready;
        last_tx_data = tx_flit_data;
        last_req_valid = m2s_req_valid;
        last_req_ready = m2s_req_ready;
        last_req_hdr = m2s_req_hdr;
        last_rwd_valid = m2s_rwd_valid;
        last_rwd_ready = m2s_rwd_ready;
        last_rwd_hdr = m2s_rwd_hdr;
        last_rwd_data = m2s_rwd_data;
        last_rwd_be = m2s_rwd_be;
    endfunction

    function automatic bit tx_corrupt_match();
        case (tx_corrupt_kind)
            CORRUPT_ANY: return monitor.last_kind inside {KIND_HEADER, KIND_DATA, KIND_LLCRD, KIND_OTHER};
            CORRUPT_DRS_HEAD: return monitor.last_kind == KIND_HEADER && monitor.last_drs > 0;
            CORRUPT_DATA: return monitor.last_kind == KIND_DATA;
            CORRUPT_AFTER_LLCRD: return tx_after_llcrd && monitor.last_kind inside {KIND_HEADER, KIND_DATA, KIND_LLCRD};
            default: return 0;
        endcase
    endfunction

    function automatic void west_transmit_step();
        longint now = steatite_host_pkg::cycle;
        flit_t  flit = tx_flit_data;
        longint inverted_before = monitor.inverted_sent;
        monitor.observe(flit, shadow, shadow.acks_delivered, now);
        if (monitor.inverted_sent != inverted_before)
            error_expected[ERR_ECC_BAD] = 1;

        // Replay latency, from the RETRY.Req at the west pins to the first replayed flit
        if (monitor.last_replay && !monitor.replay_started) begin
            longint start = shadow.request_cycle;
            monitor.replay_started = 1;
            if (start > disturb_cycle && tx_ready_low_cycle < start - 8 && start > 0) begin
                int latency = int'(now - start);
                replay_latency_count++;
                if (latency > replay_latency_worst)
                    replay_latency_worst = latency;
                if (latency > REPLAY_LATENCY_BOUND)
                    fail($sformatf("first replayed flit %0d cycles after the RETRY.Req (bound %0d)", latency,
                                   REPLAY_LATENCY_BOUND));
            end
        end

        if ((tx_corrupt_count > 0 && tx_corrupt_match())
            || (tx_corrupt_per_mille > 0 && monitor.last_kind != KIND_RETRY_REQ && monitor.last_kind != KIND_RETRY_ACK
                && int'($urandom_range(0, 999)) < tx_corrupt_per_mille)) begin
            int position = flip_position();
            if (tx_corrupt_count > 0 && tx_corrupt_match())
                tx_corrupt_count--;
            flit[position] = !flit[position];
            tx_corrupted++;
        end
        if (monitor.last_kind != KIND_RETRY_REQ && monitor.last_kind != KIND_RETRY_ACK)
            tx_after_llcrd = monitor.last_kind == KIND_LLCRD;
        tx_line.push_back(flit);
        tx_due.push_back(now + delay_in);
    endfunction

    // Equal reads and writes: the host takes from each channel in turn as credits allow
    function automatic void top_up_traffic();
        while (host.req_source.size() < 6)
            host.req_source.push_back(new_req());
        while (host.rwd_source.size() < 6)
            host.rwd_source.push_back(new_rwd(percent(partial_percent)));
    endfunction

    function automatic void plan_next_cycle();
        // Controller offers, one message at a time per channel
        if (!ndr_offered && ndr_pending.size() > 0 && !s2m_hold && (s2m_gap_percent == 0 || !percent(s2m_gap_percent)))
            ndr_offered = 1;
        if (!drs_offered && drs_pending.size() > 0 && !s2m_hold && (s2m_gap_percent == 0 || !percent(s2m_gap_percent)))
            drs_offered = 1;

        // Readies
        if (east_stall > 0)
            east_stall--;
        else if (req_ready_percent < 100 && $urandom_range(0, 299) == 0)
            east_stall = int'($urandom_range(10, 60));
        next_req_ready = !east_hold && east_stall == 0 && percent(req_ready_percent);
        next_rwd_ready = !east_hold && east_stall == 0 && percent(rwd_ready_percent);
        next_tx_ready = !tx_hold && percent(tx_ready_percent);
    endfunction

    function automatic void sample_step();
        longint now = steatite_host_pkg::cycle;
        bit     tx_fire = tx_flit_valid && tx_flit_ready;
        bit     req_fire = m2s_req_valid && m2s_req_ready;
        bit     rwd_fire = m2s_rwd_valid && m2s_rwd_ready;
        bit     ndr_fire = s2m_ndr_valid && s2m_ndr_ready;
        bit     drs_fire = s2m_drs_valid && s2m_drs_ready;
        host_flit_t item;

        if (random_inputs || !judge)
            return;

        // phy_rate_ack high says rate B, in reset and in the cycles after it too
        if (!switching && phy_rate_ack && !bench_rate_b)
            fail("phy_rate_ack high at rate A with no switch under way");
        if (ll_in_reset) begin
            check_closed_ports("rst_ll_n asserted");
            return;
        end
        if (switching) begin
            if (phy_rate_ack == phy_rate_sel) begin
                switching = 0;
                disturb_cycle = now;
            end else begin
                if (now - switch_start >= 8)
                    check_closed_ports("rate switch in progress");
                if (now - switch_start > 400)
                    fail("phy_rate_ack did not follow phy_rate_sel");
                return;
            end
        end
        if (!models_on)
            return;

        // Outside a switch phy_rate_ack shows the rate in use, a change taken back included
        if (host.started && phy_rate_ack != bench_rate_b)
            fail($sformatf("phy_rate_ack %0d at rate %s with no switch under way", phy_rate_ack, bench_rate_b ? "B" : "A"));
        if (rate_hold)
            return;

        if (!tx_flit_ready)
            tx_ready_low_cycle = now;
        if (!m2s_req_ready)
            ready_low_cycle[0] = now;
        if (!m2s_rwd_ready)
            ready_low_cycle[1] = now;
        check_stable();
        keep_last_outputs();

        // West receive: the flit driven now is taken at the coming edge
        if (rx_now_valid) begin
            shadow.flits_sent = monitor.next_number;
            void'(shadow.observe(rx_now, host, now));
            last_flit_cycle = now;
            if (!crc_good(rx_now.flit))
                error_expected[ERR_CRC] = 1;
            if (rx_window_open && rx_now.retryable && !rx_now.replay && (rx_now.data_flit || !rx_now.flit[0]))
                rx_window_flits++;
        end

        if (tx_fire) begin
            tx_transfers++;
            west_transmit_step();
            last_flit_cycle = now;
            last_tx_cycle = now;
        end

        east_step(req_fire, rwd_fire);
        if (ndr_fire) begin
            host.expected_ndr.push_back(ndr_pending.pop_front());
            ndr_offered = 0;
        end
        if (drs_fire) begin
            host.expected_drs.push_back(drs_pending.pop_front());
            drs_offered = 0;
        end

        // Host
        while (tx_line.size() > 0 && tx_due[0] <= now) begin
            host.receive(tx_line.pop_front());
            void'(tx_due.pop_front());
        end
        host.tick();
        if (retry_per_mille > 0 && !host.waiting && int'($urandom_range(0, 999)) < retry_per_mille)
            host.force_retry();
        if (traffic_on)
            top_up_traffic();
        if (host.next_flit(item)) begin
            rx_line.push_back(item);
            rx_due.push_back(now + 1 + delay_out);
        end

        plan_next_cycle();
    endfunction

    task automatic engine();
        forever begin
            if (bench_rate_b)
                @(posedge clk_rb);
            else
                @(posedge clk_ra);
            #(ll_period() * 0.25);
            drive_step();
            #(ll_period() * 0.5);
            sample_step();
            -> cycle_done;
        end
    endtask

    // Model control

    function automatic void set_round_trip(int cycles);
        delay_in = cycles / 2;
        delay_out = cycles - delay_in - 1;
        if (delay_out < 0)
            delay_out = 0;
    endfunction

    function automatic void reset_models();
        host.reset();
        shadow.reset();
        monitor.reset();
        rx_line.delete();
        rx_due.delete();
        tx_line.delete();
        tx_due.delete();
        rx_now_valid = 0;
        drs_pending.delete();
        ndr_pending.delete();
        drs_offered = 0;
        ndr_offered = 0;
        req_first_valid = -1;
        rwd_first_valid = -1;
        prev_accept = '{-100, -100};
        prev_transfer = '{-100, -100};
        prev_eligible = '{0, 0};
        last_tx_valid = 0;
        last_req_valid = 0;
        last_rwd_valid = 0;
        error_expected = '0;
        req_credits_lost = 0;
        rwd_credits_lost = 0;
        tx_hold = 0;
        foreach (counter_base[i])
            counter_base[i] = 0;
        ecc_corrected_expected = 0;
        rx_corrupt_count = 0;
        tx_corrupt_count = 0;
        ram_fault_pkg::clear_replay_flips();
    endfunction

    function automatic void ll_reset_assert();
        rst_ll_n = 0;
        ll_in_reset = 1;
        models_on = 0;
        rx_flit_valid = 0;
        reset_models();
    endfunction

    function automatic void ll_reset_release();
        rst_ll_n = 1;
        ll_in_reset = 0;
        models_on = 1;
        disturb_cycle = steatite_host_pkg::cycle + 2;
    endfunction

    task automatic wait_cycles(int count);
        repeat (count)
            @(cycle_done);
    endtask

    function automatic bit link_quiet();
        return host.idle() && rx_line.size() == 0 && tx_line.size() == 0 && !traffic_on
            && shadow.expected_req.size() == 0 && shadow.expected_rwd.size() == 0
            && host.expected_ndr.size() == 0 && host.expected_drs.size() == 0
            && drs_pending.size() == 0 && ndr_pending.size() == 0 && !drs_offered && !ndr_offered
            && !monitor.replaying() && !shadow.waiting && steatite_host_pkg::cycle - last_flit_cycle > 24;
    endfunction

    task automatic wait_quiet(int limit = 3000);
        longint start = steatite_host_pkg::cycle;
        while (!link_quiet()) begin
            if (steatite_host_pkg::cycle - start > limit) begin
                fail($sformatf("link not quiet after %0d cycles: host idle %0d waiting %0d, Req %0d RwD %0d NDR %0d DRS %0d owed, controller %0d/%0d, replaying %0d, DUT waiting %0d",
                               limit, host.idle(), host.waiting, shadow.expected_req.size(), shadow.expected_rwd.size(),
                               host.expected_ndr.size(), host.expected_drs.size(), ndr_pending.size(), drs_pending.size(),
                               monitor.replaying(), shadow.waiting));
                return;
            end
            @(cycle_done);
        end
    endtask

    task automatic wait_link_up(int limit = 600);
        longint start = steatite_host_pkg::cycle;
        while (!(host.started && host.req_credits_received >= RX_CREDITS && host.rwd_credits_received >= RX_CREDITS)) begin
            if (steatite_host_pkg::cycle - start > limit) begin
                fail($sformatf("link not up %0d cycles after reset (started %0d, credits %0d/%0d)", limit, host.started,
                               host.req_credits_received, host.rwd_credits_received));
                return;
            end
            @(cycle_done);
        end
    endtask

    // Counts that a test can wait for
    localparam int COUNT_RETRY_ACKS = 0;
    localparam int COUNT_REPLAYED = 1;
    localparam int COUNT_RX_CORRUPTED = 2;

    function automatic longint count_of(int which);
        case (which)
            COUNT_RETRY_ACKS: return monitor.retry_acks;
            COUNT_REPLAYED: return monitor.replayed;
            default: return rx_corrupted;
        endcase
    endfunction

    task automatic wait_count(input int which, input longint target, input string what, input int limit = 1500);
        longint start = steatite_host_pkg::cycle;
        while (count_of(which) < target) begin
            if (steatite_host_pkg::cycle - start > limit) begin
                fail($sformatf("%s did not happen within %0d cycles", what, limit));
                return;
            end
            @(cycle_done);
        end
    endtask

    // AHB-Lite master

    typedef enum int {
        AHB_OKAY,
        AHB_ERROR,
        AHB_ABORTED,
        AHB_HUNG
    } ahb_result_t;

    longint ahb_start_cycle = 0;
    int     ahb_data_waits = 0;     // wait cycles in the data phase of the last access
    real    ahb_drive_time = 0.0;   // when the last access drove its address phase

    function automatic void ahb_idle();
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 0;
    endfunction

    // rst_fab_n resets the master too
    always @(negedge rst_fab_n)
        ahb_idle();

    // A slave in reset shows an idle bus; looked at mid-cycle, clear of the edges
    always @(negedge clk_fab)
        if (judge && fab_in_reset && !rst_fab_n && (!ahb_hreadyout || ahb_hresp))
            fail("ahb_hreadyout low or ahb_hresp high in clk_fab reset");

    task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] wdata, input bit [2:0] size,
                              output bit [31:0] rdata, output ahb_result_t result);
        int waits = 0;
        bit error_first = 0;
        rdata = '0;
        result = AHB_ABORTED;
        ahb_data_waits = 0;
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        if (!rst_fab_n)
            return;
        ahb_start_cycle = steatite_host_pkg::cycle;
        ahb_drive_time = $realtime;
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = write;
        ahb_hsize = size;

        // Address phase
        forever begin
            #(FAB_PERIOD * 0.5);
            if (!rst_fab_n)
                return;
            if (ahb_hreadyout)
                break;
            waits++;
            if (waits > 400) begin
                fail($sformatf("AHB address phase to %h never accepted", address));
                result = AHB_HUNG;
                ahb_idle();
                return;
            end
            @(posedge clk_fab);
            #(FAB_PERIOD * 0.25);
        end
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        ahb_idle();
        ahb_hwdata = wdata;

        // Data phase
        forever begin
            #(FAB_PERIOD * 0.5);
            if (!rst_fab_n)
                return;
            if (ahb_hreadyout) begin
                rdata = ahb_hrdata;
                if (ahb_hresp && !error_first)
                    fail($sformatf("AHB ERROR to %h without its first cycle", address));
                if (!ahb_hresp && error_first)
                    fail($sformatf("AHB response to %h started as ERROR and ended as OKAY", address));
                result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
                break;
            end
            error_first = ahb_hresp;
            waits++;
            ahb_data_waits++;
            if (waits > 400) begin
                fail($sformatf("AHB access to %h hung", address));
                result = AHB_HUNG;
                return;
            end
            @(posedge clk_fab);
            #(FAB_PERIOD * 0.25);
        end
        @(posedge clk_fab);
    endtask

    // An unmapped read, with a CTRL write queued behind it that the master cancels in the
    // first ERROR cycle, as AHB-Lite allows. The slave must never take the cancelled write.
    task automatic ahb_error_then_cancel();
        int waits = 0;
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h100;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        ahb_haddr = REG_CTRL;
        ahb_hwrite = 1;
        forever begin
            #(FAB_PERIOD * 0.5);
            if (ahb_hresp && !ahb_hreadyout)
                break;
            waits++;
            if (ahb_hreadyout || waits > 400) begin
                fail("unmapped read did not start an ERROR response");
                ahb_idle();
                return;
            end
            @(posedge clk_fab);
            #(FAB_PERIOD * 0.25);
        end
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        ahb_idle();
        ahb_hwdata = 32'd1;
        @(posedge clk_fab);
        @(posedge clk_fab);
    endtask

    // A write that runs while the test thread keeps counting cycles
    bit ahb_background_busy = 0;

    task automatic ahb_write_background(input bit [11:0] address, input bit [31:0] value);
        ahb_background_busy = 1;
        fork
            begin
                bit [31:0]   unused;
                ahb_result_t result;
                ahb_access(1, address, value, 3'd2, unused, result);
                if (result != AHB_OKAY)
                    fail($sformatf("write of %h ended with %s", address, result.name()));
                ahb_background_busy = 0;
            end
        join_none
    endtask

    task automatic wait_ahb_background();
        while (ahb_background_busy)
            @(cycle_done);
    endtask

    // Another slave holds its data phase while our read of CTRL waits in the address phase.
    // The slave must not take the read, nor leave its idle state, until HREADY rises.
    task automatic ahb_behind_other_slave();
        int waits = 0;
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        ahb_hsel = 0;
        ahb_htrans = 2'b10;
        ahb_haddr = 12'h800;
        ahb_hwrite = 0;
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        other_slave_waiting = 1;
        ahb_hsel = 1;
        ahb_haddr = REG_CTRL;
        ahb_hsize = 3'd2;
        repeat (6) begin
            #(FAB_PERIOD * 0.5);
            if (!ahb_hreadyout || ahb_hresp)
                fail("AHB slave left its idle state while HREADY was low");
            @(posedge clk_fab);
            #(FAB_PERIOD * 0.25);
        end
        other_slave_waiting = 0;
        @(posedge clk_fab);
        #(FAB_PERIOD * 0.25);
        ahb_idle();
        forever begin
            #(FAB_PERIOD * 0.5);
            if (ahb_hreadyout)
                break;
            waits++;
            if (waits > 400) begin
                fail("CTRL read behind another slave hung");
                return;
            end
            @(posedge clk_fab);
            #(FAB_PERIOD * 0.25);
        end
        if (ahb_hresp || ahb_hrdata != 0)
            fail($sformatf("CTRL read behind another slave returned %h, response %0d", ahb_hrdata, ahb_hresp));
        @(posedge clk_fab);
    endtask

    task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
        ahb_result_t result;
        ahb_access(0, address, '0, 3'd2, value, result);
        if (result != AHB_OKAY)
            fail($sformatf("read of %h ended with %s", address, result.name()));
    endtask

    task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
        ahb_result_t result;
        bit [31:0]   unused;
        ahb_access(1, address, value, 3'd2, unused, result);
        if (result != AHB_OKAY)
            fail($sformatf("write of %h ended with %s", address, result.name()));
    endtask

    task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected, input string what,
                              input bit [31:0] mask = '1);
        bit [31:0] value;
        reg_read(address, value);
        if ((value & mask) != (expected & mask))
            fail($sformatf("%s reads %h, expected %h (mask %h)", what, value, expected, mask));
    endtask

    task automatic access_expect_error(input bit write, input bit [11:0] address, input bit [2:0] size,
                                       input string what);
        ahb_result_t result;
        bit [31:0]   value;
        ahb_access(write, address, 32'hFFFF_FFFF, size, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("%s ended with %s, expected ERROR", what, result.name()));
    endtask

    // Register expectations

    function automatic longint counter_value(bit [11:0] address);
        case (address)
            REG_CRC_ERRORS: return shadow.bad_crc;
            REG_RETRY_SENT: return monitor.retry_requests;
            REG_REPLAYS: return monitor.retry_acks;
            REG_ECC_CORRECTED: return ecc_corrected_expected;
            REG_ECC_UNCORRECTABLE: return monitor.inverted_sent;
            REG_TX_FLITS: return monitor.next_number;
            REG_RX_FLITS: return shadow.accepted;
            default: return 0;
        endcase
    endfunction

    function automatic int counter_index(bit [11:0] address);
        return int'(address >> 2);
    endfunction

    function automatic bit [31:0] saturate16(longint value);
        return value > 65535 ? 32'hFFFF : 32'(value);
    endfunction

    task automatic clear_counter(bit [11:0] address, bit [31:0] value = 32'h0000_A5A5);
        reg_write(address, value);
        counter_base[counter_index(address)] = counter_value(address);
    endtask

    function automatic bit [31:0] status_expected();
        longint ndr_held = host.ndr_granted - host.ndr_received;
        longint drs_held = host.drs_granted - host.drs_received;
        longint unacked = monitor.next_number - shadow.acks_delivered;
        bit [31:0] value = '0;
        value[3] = bench_rate_b;
        value[15:8] = 8'(unacked);
        value[23:16] = ndr_held > 255 ? 8'hFF : 8'(ndr_held);
        value[31:24] = drs_held > 255 ? 8'hFF : 8'(drs_held);
        return value;
    endfunction

    // At a quiet link every counter, ERROR and STATUS are known exactly
    task automatic check_registers(string when);
        bit [11:0] counters [7] = '{REG_CRC_ERRORS, REG_RETRY_SENT, REG_REPLAYS, REG_ECC_CORRECTED,
                                    REG_ECC_UNCORRECTABLE, REG_TX_FLITS, REG_RX_FLITS};
        bit [31:0] value;
        foreach (counters[i]) begin
            longint expected = counter_value(counters[i]) - counter_base[counter_index(counters[i])];
            reg_read(counters[i], value);
            if (counters[i] == REG_REPLAYS) begin
                longint low = expected - monitor.empty_acks;
                if (value < saturate16(low < 0 ? 0 : low) || value > saturate16(expected))
                    fail($sformatf("%s: REPLAYS reads %0d, expected %0d to %0d", when, value, low, expected));
            end else if (value != saturate16(expected))
                fail($sformatf("%s: counter %h reads %0d, expected %0d", when, counters[i], value, saturate16(expected)));
        end
        reg_read(REG_ERROR, value);
        if (value[6:0] != error_expected || value[31:7] != 0)
            fail($sformatf("%s: ERROR reads %h, expected %h", when, value, error_expected));
        reg_expect(REG_STATUS, status_expected(), {when, ": STATUS"});
        reg_expect(REG_CTRL, 32'd0, {when, ": CTRL"});
        reg_expect(REG_ID, ID_VALUE, {when, ": ID"});
    endtask

    // Credits all home at a quiet link, less those of messages lost to a protocol error
    function automatic void check_credits_home(string when);
        if (host.req_credits != RX_CREDITS - req_credits_lost || host.rwd_credits != RX_CREDITS - rwd_credits_lost)
            fail($sformatf("%s: host holds %0d Req and %0d RwD credits, expected %0d and %0d", when,
                           host.req_credits, host.rwd_credits, RX_CREDITS - req_credits_lost,
                           RX_CREDITS - rwd_credits_lost));
    endfunction

    // Resets

    task automatic ll_reset_pulse(real low_ns);
        ll_reset_assert();
        #0.01;
        if (judge)
            check_closed_ports("at rst_ll_n assertion");
        #(low_ns - 0.01);
        ll_reset_release();
    endtask

    task automatic fab_reset_pulse(real low_ns);
        rst_fab_n = 0;
        fab_in_reset = 1;
        #0.01;
        if (judge && (!ahb_hreadyout || ahb_hresp))
            fail("AHB outputs not idle at rst_fab_n assertion");
        #(low_ns - 0.01);
        rst_fab_n = 1;
        fab_in_reset = 0;
    endtask

    // Both resets fall together; rst_fab_n rises first when it is the shorter
    task automatic both_reset_pulse(real ll_ns, real fab_ns);
        rst_fab_n = 0;
        fab_in_reset = 1;
        ll_reset_assert();
        #(fab_ns);
        rst_fab_n = 1;
        fab_in_reset = 0;
        #(ll_ns - fab_ns);
        ll_reset_release();
    endtask

    // A reset pulse that runs beside an AHB access in the test thread. The pulse starts
    // at a clk_fab edge plus an offset, so a sweep of offsets walks across the transfer.
    localparam int PULSE_LL   = 0;
    localparam int PULSE_FAB  = 1;
    localparam int PULSE_BOTH = 2;
    bit pulse_busy = 0;

    task automatic pulse_background(input int which, input real offset_ns, input real low_ns);
        pulse_busy = 1;
        fork
            begin
                @(posedge clk_fab);
                #(offset_ns);
                case (which)
                    PULSE_LL: ll_reset_pulse(low_ns);
                    PULSE_FAB: fab_reset_pulse(low_ns);
                    default: both_reset_pulse(low_ns, low_ns);
                endcase
                pulse_busy = 0;
            end
        join_none
    endtask

    task automatic wait_pulse();
        while (pulse_busy)
            #(0.1);
    endtask

    // Power-on: both resets fall just after time 0, so that a random start sees an edge
    task automatic start_link();
        #0.1;
        rst_fab_n = 0;
        ll_reset_assert();
        #1.0;
        judge = 1;
        #(20.0);
        rst_fab_n = 1;
        fab_in_reset = 0;
        ll_reset_release();
        wait_link_up();
    endtask

    // S2M offers held, and those already offered taken, ahead of a rate change
    task automatic hold_s2m_offers(string what);
        longint start = steatite_host_pkg::cycle;
        s2m_hold = 1;
        while (ndr_offered || drs_offered) begin
            @(cycle_done);
            if (steatite_host_pkg::cycle - start > 500) begin
                fail($sformatf("S2M offers not taken before the %s", what));
                break;
            end
        end
    endtask

    // Rate switch. The controller first lets its pending S2M offers go, then the PHY
    // changes phy_rate_sel and the ARB/MUX and controller hold their side until phy_rate_ack follows.
    task automatic rate_switch(bit rate_b);
        hold_s2m_offers("rate switch");
        // Taken at the next drive point, where every bench-side valid and ready goes low
        switch_target = rate_b;
        switch_request = 1;
        @(cycle_done);
        while (switching)
            @(cycle_done);
        s2m_hold = 0;
    endtask

    // A change of phy_rate_sel taken back before the mux select moves. The PHY rule does
    // not allow it, but the specification gives the outcome: the ports reopen with no
    // switch, so phy_rate_ack never moves. The ARB/MUX and controller hold their side
    // from the change until 16 cycles after the return, as they would for a switch.
    task automatic rate_change_withdrawn(int high_cycles);
        bit     rate = bench_rate_b;
        hold_s2m_offers("withdrawn rate change");
        rate_hold = 1;
        @(cycle_done);
        phy_rate_sel = !rate;
        wait_cycles(high_cycles);
        phy_rate_sel = rate;
        wait_cycles(16);
        rate_hold = 0;
        disturb_cycle = steatite_host_pkg::cycle;
        s2m_hold = 0;
    endtask

    // STATUS read back to back across a rate switch, the first read driven lead_ns before
    // the switch is requested. phy_rate_sel changes at the drive point after the request.
    localparam int STATUS_READS_PER_SWITCH = 12;
    int switch_reads_shown = 0;
    int switch_reads_total = 0;
    int switch_read_waits_worst = 0;
    int other_read_waits_worst = 0;

    task automatic status_reads_across_switch(input bit rate_b, input real lead_ns, input int number);
        real    new_period = rate_b ? period_b : period_a;
        real    change_ns = -1.0;
        real    ack_ns = -1.0;
        real    issued_ns [STATUS_READS_PER_SWITCH];
        real    ended_ns [STATUS_READS_PER_SWITCH];
        int     waits [STATUS_READS_PER_SWITCH];
        bit     shown [STATUS_READS_PER_SWITCH];
        int     shown_count = 0;
        string  where = $sformatf("switch %0d to rate %s", number, rate_b ? "B" : "A");

        // S2M offers go first, so that rate_switch requests the change at once
        hold_s2m_offers("rate switch");
        @(cycle_done);

        fork
            for (int i = 0; i < STATUS_READS_PER_SWITCH; i++) begin
                bit [31:0] value;
                reg_read(REG_STATUS, value);
                issued_ns[i] = ahb_drive_time;
                ended_ns[i] = $realtime;
                waits[i] = ahb_data_waits;
                shown[i] = value[4];
            end
            begin
                #(lead_ns);
                @(cycle_done);
                rate_switch(rate_b);
            end
            begin
                @(phy_rate_sel);
                change_ns = $realtime;
                wait (phy_rate_ack == phy_rate_sel);
                ack_ns = $realtime;
            end
        join

        // A read in flight during the switch may wait out the hold around the clock stop,
        // which ends 4 clk_ll cycles before phy_rate_ack, and then takes one access of
        // 4 clk_fab plus 4 clk_ll cycles. So its data phase must end within 4 clk_fab
        // plus 4 new clk_ll cycles of the ack, counted in whole clk_fab cycles from its
        // address phase, which allows about 35 wait states for a read driven at the change.
        for (int i = 0; i < STATUS_READS_PER_SWITCH; i++) begin
            bit in_switch = ended_ns[i] > change_ns && issued_ns[i] < ack_ns;
            int limit = int'($floor((ack_ns + 4.0 * FAB_PERIOD + 4.0 * new_period - issued_ns[i]) / FAB_PERIOD));
            if (in_switch) begin
                if (waits[i] > limit)
                    fail($sformatf("%s: STATUS read %0d driven %0.2f ns after the change took %0d wait states (bound %0d)",
                                   where, i, issued_ns[i] - change_ns, waits[i], limit));
                if (waits[i] > switch_read_waits_worst)
                    switch_read_waits_worst = waits[i];
            end else begin
                if (shown[i])
                    fail($sformatf("%s: STATUS read %0d driven %0.2f ns after the change shows SWITCHING outside the switch",
                                   where, i, issued_ns[i] - change_ns));
                if (waits[i] > other_read_waits_worst)
                    other_read_waits_worst = waits[i];
            end
            if (shown[i])
                shown_count++;
        end
        switch_reads_shown += shown_count;
        switch_reads_total += STATUS_READS_PER_SWITCH;
        if (shown_count == 0)
            fail($sformatf("%s: no STATUS read showed SWITCHING", where));
    endtask

    // STATUS read over and over in the background until it shows LINK_DOWN. The link went
    // down after the start of the last read that showed it up (poll_up_start, the cycle
    // before that read was driven) and before the end of the first that showed it down.
    bit        poll_busy = 0;
    bit        poll_stop = 0;
    bit        poll_down = 0;
    longint    poll_up_start = -1;
    longint    poll_down_end = -1;
    bit [31:0] poll_down_status = '0;

    task automatic poll_link_down();
        poll_busy = 1;
        poll_stop = 0;
        poll_down = 0;
        poll_up_start = -1;
        poll_down_end = -1;
        fork
            begin
                while (!poll_stop && !poll_down) begin
                    longint    read_start = steatite_host_pkg::cycle;
                    bit [31:0] value;
                    reg_read(REG_STATUS, value);
                    if (value[0]) begin
                        poll_down = 1;
                        poll_down_end = steatite_host_pkg::cycle;
                        poll_down_status = value;
                    end else
                        poll_up_start = read_start;
                end
                poll_busy = 0;
            end
        join_none
    endtask

    // Replay-buffer faults

    function automatic void plant(int macro, bit [7:0] address, bit [127:0] mask);
        ram_fault_pkg::replay_flip[macro][address] ^= mask;
    endfunction

    // Tests

    task automatic run_traffic(int cycles);
        traffic_on = 1;
        wait_cycles(cycles);
        traffic_on = 0;
    endtask

    task automatic test_workload();
        longint window_cycles = 2000;
        real    start_ns;
        int     tx_rate;
        int     rx_rate;
        int     round_trip = 16;
        void'($value$plusargs("round_trip=%d", round_trip));
        set_round_trip(round_trip);
        start_link();
        traffic_on = 1;
        wait_cycles(400);

        // Steady-state window
        start_ns = $realtime;
        monitor.window_header = 0;
        monitor.window_data = 0;
        monitor.window_open = 1;
        rx_window_flits = 0;
        rx_window_open = 1;
        wait_cycles(int'(window_cycles));
        monitor.window_open = 0;
        rx_window_open = 0;
        tx_rate = int'((monitor.window_header + monitor.window_data) * 1000 / window_cycles);
        rx_rate = int'(rx_window_flits * 1000 / window_cycles);
        $display("FIGURE tx_flits_per_kcycle %0d", tx_rate);
        $display("FIGURE rx_flits_per_kcycle %0d", rx_rate);
        $display("FIGURE workload_window_start_ns %0.1f", start_ns);
        $display("FIGURE workload_window_end_ns %0.1f", $realtime);
        if (tx_rate < THROUGHPUT_FLOOR)
            fail($sformatf("transmit throughput %0d protocol flits per 1000 cycles, below %0d", tx_rate, THROUGHPUT_FLOOR));
        if (rx_rate < THROUGHPUT_FLOOR)
            fail($sformatf("receive throughput %0d protocol flits per 1000 cycles, below %0d", rx_rate, THROUGHPUT_FLOOR));

        // Replays under full load, for the replay latency
        for (int i = 0; i < 3; i++) begin
            host.force_retry();
            wait_cycles(120);
        end
        traffic_on = 0;
        wait_quiet();
        check_credits_home("after the workload");
        check_registers("after the workload");
    endtask

    // Header flit with three DRS met by a RETRY.Req at every point
    task automatic retry_position_sweep();
        bit seen [5] = '{0, 0, 0, 0, 0};
        longint spare;

        // Use up the DRS credits, keep a few DRS queued
        host.hold_drs_credits = 1;
        spare = host.drs_granted - host.drs_announced;
        controller_send(0, int'(spare) + 4);
        wait_cycles(200);
        for (int offset = -7; offset <= 9; offset++) begin
            longint ack_seen;
            int     position;
            if (offset == 0)
                continue;
            controller_send(0, 3);
            wait_cycles(30);
            monitor.group_length = 0;
            monitor.group_sent = 0;
            ack_seen = monitor.retry_acks;
            if (offset < 0) begin
                host.force_retry();
                wait_cycles(-offset);
                host.drs_credits_owed = 3;
                host.hold_drs_credits = 0;
            end else begin
                host.drs_credits_owed = 3;
                host.hold_drs_credits = 0;
                wait_cycles(offset);
                host.force_retry();
            end
            wait_cycles(1);
            host.hold_drs_credits = 1;
            wait_count(COUNT_RETRY_ACKS, ack_seen + 1, "RETRY.Ack in the position sweep");
            position = monitor.group_length == 0 ? 0 : monitor.group_sent;
            if (position > 4)
                position = 4;
            seen[position] = 1;
            wait_cycles(60);
        end
        for (int position = 0; position < 5; position++)
            if (!seen[position])
                fail($sformatf("no RETRY.Req met the header-and-three-data group at point %0d", position));
        host.hold_drs_credits = 0;
        host.drs_credits_owed += 32;
        wait_quiet();
    endtask

    task automatic test_retry();
        bit [31:0] value;
        set_round_trip(2);
        partial_percent = 25;
        start_link();
        run_traffic(200);

        // Host flits lost on the way in: a header starting an RwD, an all-data flit, a header with a chunk
        traffic_on = 1;
        rx_corrupt_kind = CORRUPT_RWD_START;
        rx_corrupt_count = 1;
        wait_cycles(150);
        rx_corrupt_kind = CORRUPT_DATA;
        rx_corrupt_count = 1;
        wait_cycles(150);
        rx_corrupt_kind = CORRUPT_CHUNK;
        rx_corrupt_count = 1;
        wait_cycles(150);

        // DUT flits lost on the way out
        tx_corrupt_kind = CORRUPT_DRS_HEAD;
        tx_corrupt_count = 1;
        wait_cycles(150);
        tx_corrupt_kind = CORRUPT_DATA;
        tx_corrupt_count = 1;
        wait_cycles(150);

        // Both directions at once
        rx_corrupt_kind = CORRUPT_ANY;
        rx_corrupt_count = 1;
        tx_corrupt_kind = CORRUPT_ANY;
        tx_corrupt_count = 1;
        wait_cycles(200);

        // CTRL.INJECT_CRC with traffic
        monitor.inject_armed = 1;
        monitor.inject_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
        reg_write(REG_CTRL, 32'd1);
        monitor.inject_deadline = steatite_host_pkg::cycle + 16;
        wait_cycles(100);
        if (monitor.injected != 1)
            fail("CTRL.INJECT_CRC produced no flit with an inverted CRC");
        reg_expect(REG_CTRL, 32'd0, "CTRL after the injected flit");
        traffic_on = 0;
        wait_quiet();
        if (rx_corrupted != 4 || tx_corrupted != 3)
            fail($sformatf("bench: corrupted %0d flits in and %0d out, planned 4 and 3", rx_corrupted, tx_corrupted));

        // The flit after an LLCRD lost, each way (C1)
        rx_corrupt_kind = CORRUPT_AFTER_LLCRD;
        rx_corrupt_count = 1;
        host.llcrd_next = 1;
        wait_cycles(6);
        for (int i = 0; i < 3; i++)
            host.req_source.push_back(new_req());
        wait_quiet();
        controller_mute = 1;
        tx_corrupt_kind = CORRUPT_AFTER_LLCRD;
        tx_corrupt_count = 1;
        for (int i = 0; i < 3; i++)
            host.req_source.push_back(new_req());
        wait_quiet();
        controller_mute = 0;
        controller_send(3, 1);
        wait_quiet();
        if (rx_corrupted != 5 || tx_corrupted != 4)
            fail($sformatf("bench: %0d flits lost in and %0d out after an LLCRD, planned 1 and 1", rx_corrupted - 4,
                           tx_corrupted - 3));

        // Four Req in one flit
        flit_latencies.delete();
        record_flit_latencies = 1;
        for (int i = 0; i < 4; i++)
            host.req_source.push_back(new_req());
        host.four_req_next = 1;
        wait_quiet();
        record_flit_latencies = 0;
        if (flit_latencies.size() != 4)
            fail($sformatf("four Req of one flit gave %0d latency samples", flit_latencies.size()));
        else
            $display("four Req in one flit: latencies %0d %0d %0d %0d", flit_latencies[0], flit_latencies[1],
                     flit_latencies[2], flit_latencies[3]);

        retry_position_sweep();

        // RETRY.Req during a replay: hold acks to build a long window, ask for the oldest,
        // then ask again part way through, then once more for the next flit only
        host.hold_acks = 1;
        controller_send(30, 10);
        wait_quiet();
        begin
            longint unacked = monitor.next_number - shadow.acks_delivered;
            longint oldest = monitor.next_number - unacked;
            longint replayed = monitor.replayed;
            host.force_retry(int'(seq8(oldest)));
            wait_count(COUNT_REPLAYED, replayed + 8, "replay of the held window");
            host.force_retry(int'(seq8(oldest + 20)));
            wait_count(COUNT_REPLAYED, replayed + 20, "second replay of the held window");
            host.force_retry(int'(seq8(monitor.next_number)));
        end
        wait_quiet();
        host.hold_acks = 0;
        run_traffic(100);
        wait_quiet();
        check_credits_home("after the retry run");
        check_registers("after the retry run");
    endtask

    task automatic test_stress();
        set_round_trip(16);
        partial_percent = 30;
        tx_ready_percent = 70;
        req_ready_percent = 75;
        rwd_ready_percent = 70;
        s2m_gap_percent = 20;
        host.rwd_group_percent = 30;
        start_link();
        run_traffic(100);
        rx_corrupt_per_mille = 6;
        tx_corrupt_per_mille = 6;
        retry_per_mille = 3;
        run_traffic(2400);
        rx_corrupt_per_mille = 0;
        tx_corrupt_per_mille = 0;
        retry_per_mille = 0;
        tx_ready_percent = 100;
        req_ready_percent = 100;
        rwd_ready_percent = 100;
        wait_quiet();
        $display("stress: %0d flits corrupted in, %0d out, %0d replays", rx_corrupted, tx_corrupted, monitor.retry_acks);
        check_credits_home("after the stress run");
        check_registers("after the stress run");
    endtask

    task automatic test_replay_full();
        longint unacked;
        longint start;
        bit [31:0] value;
        set_round_trip(16);
        start_link();
        run_traffic(100);

        // No acks until the DUT stops for want of replay space
        host.hold_acks = 1;
        traffic_on = 1;
        start = steatite_host_pkg::cycle;
        while (steatite_host_pkg::cycle - last_flit_cycle < 60 || steatite_host_pkg::cycle - start < 300) begin
            @(cycle_done);
            if (steatite_host_pkg::cycle - start > 2000) begin
                fail("transmit never stopped with acks withheld");
                break;
            end
        end
        traffic_on = 0;
        unacked = monitor.next_number - shadow.acks_delivered;
        $display("replay buffer full at %0d unacknowledged flits", unacked);
        if (unacked < 250 || unacked > 255)
            fail($sformatf("DUT stopped at %0d unacknowledged flits, expected 250 to 255", unacked));
        reg_read(REG_STATUS, value);
        if (value[15:8] != 8'(unacked))
            fail($sformatf("STATUS shows %0d unacknowledged flits, the bench counts %0d", value[15:8], unacked));

        // Ask for the oldest, then again during that replay
        begin
            longint oldest = monitor.next_number - unacked;
            longint replayed = monitor.replayed;
            host.force_retry(int'(seq8(oldest)));
            wait_count(COUNT_REPLAYED, replayed + 60, "replay of the full buffer");
            host.force_retry(int'(seq8(oldest + 100)));
        end
        wait_cycles(400);
        host.hold_acks = 0;
        run_traffic(200);
        wait_quiet();
        check_credits_home("after the replay-full run");
        check_registers("after the replay-full run");
    endtask

    task automatic test_credits();
        bit [31:0] value;
        set_round_trip(16);
        start_link();

        // M2S credits run out while the east port is stalled
        east_hold = 1;
        for (int i = 0; i < 40; i++) begin
            host.req_source.push_back(new_req());
            host.rwd_source.push_back(new_rwd(i % 4 == 0));
        end
        wait_cycles(300);
        if (host.req_placed != RX_CREDITS || host.rwd_placed != RX_CREDITS)
            fail($sformatf("host sent %0d Req and %0d RwD on %0d credits each", host.req_placed, host.rwd_placed, RX_CREDITS));
        if (req_delivered + rwd_delivered != 0)
            fail("messages left the stalled east port");

        // One Req without a credit is dropped
        host.no_credit_req_next = 1;
        wait_cycles(60);
        error_expected[ERR_CREDIT] = 1;
        east_hold = 0;
        wait_quiet();

        // Req credits come back in an LLCRD when no header flit carries them
        controller_mute = 1;
        for (int i = 0; i < 5; i++)
            host.req_source.push_back(new_req());
        wait_quiet();
        controller_mute = 0;
        check_credits_home("after Req with no answer");

        // S2M credits run out: the host returns none
        host.hold_ndr_credits = 1;
        host.hold_drs_credits = 1;
        controller_send(80, 70);
        wait_cycles(400);
        if (host.ndr_received != host.ndr_granted || host.drs_received != host.drs_granted)
            fail($sformatf("DUT stopped with credits left: NDR %0d of %0d, DRS %0d of %0d", host.ndr_received,
                           host.ndr_granted, host.drs_received, host.drs_granted));
        reg_read(REG_STATUS, value);
        if (value[31:16] != 0)
            fail($sformatf("STATUS shows credits %h held after they ran out", value[31:16]));
        if (s2m_ndr_ready || s2m_drs_ready)
            fail("S2M ready high with full queues and no credits");
        host.hold_ndr_credits = 0;
        host.hold_drs_credits = 0;
        wait_quiet();
        check_credits_home("after credit exhaustion");
        check_registers("after credit exhaustion");

        // More S2M credits than STATUS can show
        begin
            longint ndr_target = host.ndr_granted + host.ndr_credits_owed + 300;
            longint drs_target = host.drs_granted + host.drs_credits_owed + 300;
            longint start = steatite_host_pkg::cycle;
            host.ndr_credits_owed += 300;
            host.drs_credits_owed += 300;
            while (host.ndr_granted < ndr_target || host.drs_granted < drs_target) begin
                @(cycle_done);
                if (steatite_host_pkg::cycle - start > 500) begin
                    fail("bench: extra S2M credits not granted");
                    break;
                end
            end
        end
        wait_quiet();
        reg_read(REG_STATUS, value);
        if (value[31:16] != 16'hFFFF)
            fail($sformatf("STATUS shows credits %h with more than 255 of each held", value[31:16]));
        check_registers("with more than 255 S2M credits held");

        // Whether the held count itself stops at 255 is not specified, so restart the link
        first_access_after_ll_reset();
        controller_send(20, 20);
        wait_quiet();
        check_credits_home("after the credit reset");
        check_registers("after the credit reset");
    endtask

    // One ECC trial: a few new flits with acks held, plant faults, replay them
    task automatic ecc_trial(string what, int macro_a, int position_a, int macro_b, int position_b,
                             bit sequence_fault, int corrected, int inverted);
        longint first;
        longint inverted_before = monitor.inverted_sent;
        bit [7:0] address;
        host.hold_acks = 1;
        first = monitor.next_number;
        controller_send(6, 2);
        wait_quiet();
        address = seq8(first + 1);
        if (sequence_fault)
            plant(4, address, secded_encode(120'(1) << 48));
        if (macro_a >= 0)
            plant(macro_a, address, 128'(1) << position_a);
        if (macro_b >= 0)
            plant(macro_b, address, 128'(1) << position_b);
        if (inverted > 0)
            monitor.expect_inverted[address] = 1;
        host.force_retry(int'(seq8(first)));
        wait_quiet();
        ram_fault_pkg::clear_replay_flips();
        host.hold_acks = 0;
        wait_cycles(20);
        wait_quiet();
        ecc_corrected_expected += corrected;
        if (corrected > 0)
            error_expected[ERR_ECC_FIXED] = 1;
        if (monitor.inverted_sent - inverted_before != inverted)
            fail($sformatf("%s: %0d flits sent with an inverted CRC, expected %0d", what,
                           monitor.inverted_sent - inverted_before, inverted));
        check_registers(what);
    endtask

    task automatic test_ecc();
        set_round_trip(2);
        start_link();
        run_traffic(100);
        wait_quiet();
        ecc_trial("clean replay", -1, 0, -1, 0, 0, 0, 0);
        ecc_trial("data bit in macro 0", 0, 3, -1, 0, 0, 1, 0);
        ecc_trial("check bit in macro 1", 1, 16, -1, 0, 0, 1, 0);
        ecc_trial("bit 0 of macro 2", 2, 0, -1, 0, 0, 1, 0);
        ecc_trial("last bit of macro 3", 3, 127, -1, 0, 0, 1, 0);
        ecc_trial("sequence bit in macro 4", 4, data_position(48), -1, 0, 0, 1, 0);
        ecc_trial("one bit in each of two macros", 1, 50, 3, 90, 0, 1, 0);
        ecc_trial("double error in macro 2", 2, 5, 2, 6, 0, 0, 1);
        ecc_trial("double error with bit 0 in macro 0", 0, 0, 0, 77, 0, 0, 1);
        error_expected[ERR_SEQUENCE] = 1;
        ecc_trial("sequence number mismatch", -1, 0, -1, 0, 1, 0, 1);
        run_traffic(200);
        wait_quiet();
        check_credits_home("after the ECC run");
        check_registers("after the ECC run");
    endtask

    // An AHB write to a counter and an event of that counter meet
    task automatic counter_write_sweep();
        bit [31:0]   value;
        ahb_result_t result;
        bit seen [2] = '{0, 0};
        // The host sends no LLCRD of its own for acks, so each trial has exactly one flit
        host.llcrd_idle_wait = 1000000;
        for (int offset = -4; offset <= 12; offset++) begin
            longint previous;
            longint start;
            longint accepted_cycle = -1;
            longint accepted_before;
            // One accepted flit first, so the count before the write is never 0
            wait_quiet();
            host.llcrd_next = 1;
            wait_cycles(4);
            wait_quiet();
            accepted_before = shadow.accepted;
            reg_read(REG_RX_FLITS, value);
            previous = value;
            if (previous == 0)
                fail("RX_FLITS reads 0 before the sweep trial");
            // The host sends one LLCRD, timed against the write
            ahb_write_background(REG_RX_FLITS, 32'h0);
            wait_cycles(offset + 4);
            host.llcrd_next = 1;
            wait_ahb_background();
            wait_quiet();
            reg_read(REG_RX_FLITS, value);
            if (shadow.accepted != accepted_before + 1)
                fail($sformatf("bench: sweep trial sent %0d flits", shadow.accepted - accepted_before));
            if (value > 1)
                fail($sformatf("RX_FLITS reads %0d after a clearing write and one flit", value));
            else
                seen[value] = 1;
            counter_base[counter_index(REG_RX_FLITS)] = shadow.accepted - value;
        end
        host.llcrd_idle_wait = 4;
        if (!seen[0] || !seen[1])
            fail("counter sweep did not place the flit on both sides of the write");
    endtask

    // A write of 1 to ERROR.CRC and a new bad-CRC flit meet
    task automatic error_clear_sweep();
        bit [31:0]   value;
        bit          seen [2] = '{0, 0};
        for (int offset = -2; offset <= 10; offset += 2) begin
            longint bad_before;
            wait_quiet();
            reg_read(REG_ERROR, value);
            if (!value[ERR_CRC])
                fail("ERROR.CRC clear before the sweep trial");
            bad_before = shadow.bad_crc;
            ahb_write_background(REG_ERROR, 32'h1 << ERR_CRC);
            wait_cycles(offset + 4);
            rx_corrupt_kind = CORRUPT_ANY;
            rx_corrupt_count = 1;
            host.llcrd_next = 1;
            wait_ahb_background();
            wait_quiet();
            if (shadow.bad_crc != bad_before + 1)
                fail($sformatf("bench: sweep trial corrupted %0d flits", shadow.bad_crc - bad_before));
            reg_read(REG_ERROR, value);
            if (value[6:0] & ~error_expected)
                fail($sformatf("ERROR reads %h with only %h expected", value, error_expected));
            seen[value[ERR_CRC]] = 1;
            // A clear bit is right only when the bad flit came before the write; set it again
            if (!value[ERR_CRC]) begin
                rx_corrupt_kind = CORRUPT_ANY;
                rx_corrupt_count = 1;
                host.llcrd_next = 1;
                wait_quiet();
            end
        end
        if (!seen[0] || !seen[1])
            fail("ERROR sweep did not place the bad flit on both sides of the write");
    endtask

    // An Ak above the unacknowledged flits frees them all, and the rest is not kept for
    // later flits. Acks are held first, so that a few flits are unacknowledged.
    task automatic ack_over_unacked();
        longint unacked;
        wait_quiet();
        host.hold_acks = 1;
        controller_send(3, 0);
        wait_quiet();
        unacked = monitor.next_number - shadow.acks_delivered;
        if (unacked < 1 || unacked > 10 || host.acks_owed != unacked)
            fail($sformatf("bench: %0d flits unacknowledged and %0d acks owed before the large Ak", unacked,
                           host.acks_owed));
        check_registers("with acks held");
        host.hold_acks = 0;
        host.extra_acks_next = 5;
        host.llcrd_next = 1;
        wait_quiet();
        check_registers("after an Ak 5 above the unacknowledged flits");
        host.hold_acks = 1;
        controller_send(2, 0);
        wait_quiet();
        check_registers("with acks held after the large Ak");
        host.hold_acks = 0;
        wait_cycles(20);
        wait_quiet();
        check_registers("after the acks held");
    endtask

    // CRC_ERRORS brought to 0xFFFF and past it by a bad flit in nearly every cycle. The host
    // answers every third RETRY.Req, so the link never goes down.
    task automatic counter_saturation();
        longint target;
        longint start = steatite_host_pkg::cycle;
        wait_quiet();
        target = counter_base[counter_index(REG_CRC_ERRORS)] + 65535 + 40;
        host.answer_every = 3;
        host.babble = 1;
        while (shadow.bad_crc < target) begin
            @(cycle_done);
            if (steatite_host_pkg::cycle - start > 70000) begin
                fail($sformatf("bench: %0d bad flits after %0d cycles", shadow.bad_crc, steatite_host_pkg::cycle - start));
                break;
            end
        end
        host.babble = 0;
        host.answer_every = 1;
        $display("counter saturation: %0d bad flits in %0d cycles, %0d RETRY.Req", shadow.bad_crc,
                 steatite_host_pkg::cycle - start, monitor.retry_requests);
        wait_quiet();
        check_registers("with CRC_ERRORS past 0xFFFF");
        clear_counter(REG_CRC_ERRORS);
        check_registers("after clearing CRC_ERRORS at 0xFFFF");
    endtask

    task automatic test_registers();
        bit [31:0]   value;
        ahb_result_t result;
        set_round_trip(2);
        start_link();
        run_traffic(150);
        wait_quiet();

        // Map, sizes and reserved bits
        reg_expect(REG_ID, ID_VALUE, "ID");
        ahb_access(1, REG_ID, 32'h0, 3'd2, value, result);
        if (result == AHB_HUNG)
            fail("write to ID hung");
        reg_expect(REG_ID, ID_VALUE, "ID after a write");
        access_expect_error(0, 12'h02C, 3'd2, "read of 0x02C");
        access_expect_error(0, 12'h100, 3'd2, "read of 0x100");
        access_expect_error(0, 12'hFFC, 3'd2, "read of 0xFFC");
        access_expect_error(1, 12'h040, 3'd2, "write of 0x040");
        access_expect_error(0, REG_ID, 3'd0, "byte read of ID");
        access_expect_error(0, REG_STATUS, 3'd1, "halfword read of STATUS");
        access_expect_error(1, REG_CTRL, 3'd1, "halfword write of CTRL");
        access_expect_error(1, REG_CTRL, 3'd0, "byte write of CTRL");
        reg_write(REG_CTRL, 32'hFFFF_FFFE);
        reg_expect(REG_CTRL, 32'h0, "CTRL reserved bits");
        ahb_error_then_cancel();
        reg_expect(REG_CTRL, 32'h0, "CTRL after a write cancelled behind an ERROR");
        ahb_behind_other_slave();
        reg_expect(REG_ID, ID_VALUE, "ID after a read behind another slave");
        controller_send(2, 0);
        wait_quiet();
        check_registers("after the map checks");

        // CTRL.INJECT_CRC pending while nothing is sent, then on the next header flit
        monitor.inject_armed = 1;
        monitor.inject_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
        reg_write(REG_CTRL, 32'd1);
        wait_cycles(30);
        reg_expect(REG_CTRL, 32'd1, "CTRL while INJECT_CRC is pending");
        monitor.inject_deadline = steatite_host_pkg::cycle;
        controller_send(1, 0);
        wait_quiet();
        if (monitor.injected != 1)
            fail("no header flit with an inverted CRC after CTRL.INJECT_CRC");
        reg_expect(REG_CTRL, 32'd0, "CTRL after the injected flit");

        // Counters clear on any write
        clear_counter(REG_TX_FLITS, 32'hFFFF_FFFF);
        clear_counter(REG_RETRY_SENT);
        clear_counter(REG_REPLAYS);
        check_registers("after clearing counters");

        // RETRY.Req outside the window
        begin
            longint acks_before = monitor.retry_acks;
            host.send_rogue_request(seq8(monitor.next_number + 40));
            wait_cycles(80);
            if (monitor.retry_acks != acks_before)
                fail("RETRY.Req outside the window was answered");
            error_expected[ERR_PROTOCOL] = 1;
        end
        wait_quiet();

        // Bad CRC, then RW1C
        rx_corrupt_kind = CORRUPT_ANY;
        rx_corrupt_count = 1;
        host.llcrd_next = 1;
        wait_quiet();
        check_registers("after a bad flit");
        reg_write(REG_ERROR, 32'h1 << ERR_PROTOCOL);
        error_expected[ERR_PROTOCOL] = 0;
        check_registers("after clearing ERROR.PROTOCOL");

        ack_over_unacked();
        counter_write_sweep();
        error_clear_sweep();
        counter_saturation();
        wait_quiet();
        reg_write(REG_ERROR, 32'h7F);
        error_expected = '0;
        run_traffic(100);
        wait_quiet();
        check_credits_home("after the register run");
        check_registers("after the register run");
    endtask

    // An LL register read met by rst_ll_n in each cycle of the transfer
    task automatic ll_reset_access_sweep();
        bit          seen [2] = '{0, 0};
        bit [31:0]   previous;
        bit [31:0]   value;
        ahb_result_t result;
        for (int step = 0; step < 12; step++) begin
            wait_quiet();
            reg_read(REG_STATUS, previous);
            pulse_background(PULSE_LL, FAB_PERIOD * (0.4 + 0.83 * step), LL_RESET_NS);
            ahb_access(0, REG_STATUS, '0, 3'd2, value, result);
            wait_pulse();
            if (result == AHB_OKAY && value != previous)
                fail($sformatf("STATUS read across rst_ll_n returned %h with OKAY, before %h", value, previous));
            else if (result != AHB_OKAY && result != AHB_ERROR)
                fail($sformatf("STATUS read across rst_ll_n ended with %s", result.name()));
            else
                seen[result == AHB_ERROR] = 1;
            wait_link_up();
        end
        if (!seen[0] || !seen[1])
            fail("rst_ll_n sweep did not see both an answered and an ERROR read");
    endtask

    // First access after rst_ll_n: the link layer is still in reset
    task automatic first_access_after_ll_reset();
        bit [31:0]   value;
        ahb_result_t result;
        ll_reset_pulse(LL_RESET_NS);
        ahb_access(0, REG_STATUS, '0, 3'd2, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("STATUS read in the first cycle after rst_ll_n ended with %s, not ERROR", result.name()));
        ahb_access(0, REG_ID, '0, 3'd2, value, result);
        if (result != AHB_OKAY || value != ID_VALUE)
            fail($sformatf("ID read after rst_ll_n: %s %h", result.name(), value));
        wait_link_up();
    endtask

    // A flit with a protocol error while a full line still owes one chunk: a reserved slot
    // format, a fifth RwD header owed data, or a second chunk that nothing owes. The flit
    // counts for sequence, acks and credits, loses its messages with their credits, and
    // leaves the chunks owed as they were, so the owed chunk sent next completes the line.
    task automatic protocol_error_trial(string what, int kind);
        longint errors_before = shadow.format_errors;
        longint start = steatite_host_pkg::cycle;
        reg_write(REG_ERROR, 32'h1 << ERR_PROTOCOL);
        error_expected[ERR_PROTOCOL] = 0;
        check_registers({"before ", what});

        // Acks and S2M credits owed by the host, for the flit with the error to carry
        host.hold_acks = 1;
        host.hold_ndr_credits = 1;
        host.hold_drs_credits = 1;
        controller_send(2, 1);
        wait_quiet();
        host.hold_acks = 0;
        host.hold_ndr_credits = 0;
        host.hold_drs_credits = 0;

        host.rwd_source.push_back(new_rwd(0));
        if (kind == ERROR_OVERFLOW)
            for (int i = 0; i < 4; i++)
                host.rwd_source.push_back(new_rwd(i == 0));
        else
            host.req_source.push_back(new_req());
        host.error_kind = kind;
        host.error_step = 1;
        while (host.error_step != 0) begin
            @(cycle_done);
            if (steatite_host_pkg::cycle - start > 500) begin
                fail($sformatf("bench: %s never sent", what));
                host.error_step = 0;
                break;
            end
        end
        if (host.last_error_returns == 0)
            fail($sformatf("bench: %s carried no acks or credits", what));
        if (kind == ERROR_OVERFLOW)
            rwd_credits_lost += 4;
        else
            req_credits_lost += 1;
        error_expected[ERR_PROTOCOL] = 1;

        wait_quiet();
        if (shadow.format_errors != errors_before + 1)
            fail($sformatf("bench: %s gave %0d flits with a protocol error", what, shadow.format_errors - errors_before));
        check_credits_home({"after ", what});
        check_registers({"after ", what});
        run_traffic(100);
        wait_quiet();
        check_credits_home({"traffic after ", what});
        check_registers({"traffic after ", what});
    endtask

    // Every register, for comparisons over time
    task automatic read_registers(output bit [31:0] values [11]);
        for (int i = 1; i < 11; i++)
            reg_read(12'(4 * i), values[i]);
    endtask

    task automatic test_reset_ll();
        bit [31:0] value;
        longint    request_cycles [$];
        set_round_trip(16);
        start_link();
        run_traffic(200);

        // rst_ll_n alone in mid-traffic, at its minimum length
        traffic_on = 1;
        wait_cycles(1);
        #(period_a * 0.37);
        ll_reset_pulse(LL_RESET_NS);
        wait_link_up();
        wait_cycles(300);
        traffic_on = 0;
        wait_quiet();
        check_credits_home("after rst_ll_n in traffic");
        check_registers("after rst_ll_n in traffic");

        first_access_after_ll_reset();
        check_registers("after the first access following rst_ll_n");

        set_round_trip(2);
        ll_reset_access_sweep();
        wait_quiet();
        check_registers("after the rst_ll_n sweep");

        protocol_error_trial("a reserved slot format", ERROR_FORMAT);
        protocol_error_trial("five RwD headers owed data", ERROR_OVERFLOW);
        protocol_error_trial("a data chunk with nothing owed", ERROR_ORPHAN);

        // No RETRY.Ack ever: four RETRY.Req, then the link goes down about 256 cycles after the
        // fourth. NDR are offered from 220 cycles after it, so that header flits reach the west
        // port, and tx_flit_ready falls 10 cycles later, about 25 before the link goes down, so
        // a header flit is held there. From then STATUS is read over and over: the link went
        // down after the start of the last read that showed it up and before the end of the
        // first that showed it down, and tx_flit_ready must be low with the flit held across
        // both. That flit must stay valid and unchanged (check_stable) until tx_flit_ready
        // rises, about 45 cycles after the link went down, and must then be taken; nothing may
        // follow it, even with new S2M messages offered.
        host.deaf = 1;
        host.allow_link_down = 1;
        for (int i = 0; i < 4; i++)
            host.req_source.push_back(new_req());
        rx_corrupt_kind = CORRUPT_ANY;
        rx_corrupt_count = 1;
        begin
            longint requests_before = monitor.retry_requests;
            longint start = steatite_host_pkg::cycle;
            longint release_cycle = -1;
            bit     poll_started = 0;
            longint transfers_before = 0;
            longint sent_before = 0;
            bit     seen_valid [longint];
            bit     seen_ready [longint];
            flit_t  seen_data [longint];
            flit_t  taken [$];
            bit [31:0] held [11];
            bit [31:0] later [11];
            while (steatite_host_pkg::cycle - start < 1500) begin
                longint now;
                @(cycle_done);
                now = steatite_host_pkg::cycle;
                if (monitor.retry_requests != requests_before + request_cycles.size())
                    request_cycles.push_back(monitor.last_request_cycle);
                if (request_cycles.size() == 4) begin
                    longint since = now - request_cycles[3];
                    if (since >= 200) begin
                        seen_valid[now] = tx_flit_valid;
                        seen_ready[now] = tx_flit_ready;
                        seen_data[now] = tx_flit_data;
                    end
                    if (since == 220)
                        controller_send(40, 0);
                    if (since == 230)
                        tx_hold = 1;
                    if (since >= 230 && !poll_started && tx_flit_valid && !tx_flit_ready) begin
                        poll_link_down();
                        poll_started = 1;
                    end
                    if (since == 500 && poll_busy)
                        poll_stop = 1;
                    if (release_cycle >= 0 && tx_flit_valid && tx_flit_ready)
                        taken.push_back(tx_flit_data);
                    if (release_cycle < 0 && ((poll_down && since >= 302 && now >= poll_down_end + 10) || since >= 520)) begin
                        transfers_before = tx_transfers;
                        sent_before = monitor.next_number + monitor.retry_requests;
                        tx_hold = 0;
                        release_cycle = now;
                    end
                end
            end
            while (poll_busy)
                @(cycle_done);
            if (request_cycles.size() != 4)
                fail($sformatf("%0d RETRY.Req sent without an answer, expected 4", request_cycles.size()));
            for (int i = 1; i < request_cycles.size(); i++)
                if (request_cycles[i] - request_cycles[i - 1] < 250 || request_cycles[i] - request_cycles[i - 1] > 300)
                    fail($sformatf("RETRY.Req resent after %0d cycles", request_cycles[i] - request_cycles[i - 1]));

            // The case must be reached: a flit at the west port with tx_flit_ready low from
            // before the link went down until after
            if (!poll_started)
                fail("bench: no flit at the west port with tx_flit_ready low before the link went down");
            else if (!poll_down)
                fail("STATUS.LINK_DOWN not seen 500 cycles after the fourth RETRY.Req");
            else if (poll_up_start < 0 || !seen_valid.exists(poll_up_start))
                fail("bench: the link was down before STATUS was first read");
            else begin
                bit held_throughout = seen_valid[poll_up_start];
                for (longint c = poll_up_start; c <= poll_down_end; c++)
                    if (!seen_ready.exists(c) || seen_ready[c])
                        held_throughout = 0;
                if (!held_throughout)
                    fail($sformatf("bench: no flit held at the west port with tx_flit_ready low when the link went down (cycles %0d to %0d, %0d after the fourth RETRY.Req)",
                                   poll_up_start, poll_down_end, poll_up_start - request_cycles[3]));
                else if (taken.size() == 0)
                    fail("the flit held at the west port when the link went down was not taken when tx_flit_ready rose");
                else if (taken[0] != seen_data[poll_up_start])
                    fail("the flit taken after the link went down is not the one held at the west port");
            end
            if (release_cycle < 0) begin
                tx_hold = 0;
                transfers_before = tx_transfers;
                sent_before = monitor.next_number + monitor.retry_requests;
            end

            read_registers(held);
            if (!held[REG_STATUS >> 2][0])
                fail("STATUS.LINK_DOWN not set after four unanswered RETRY.Req");
            if (!held[REG_ERROR >> 2][ERR_LINK_DOWN])
                fail("ERROR.LINK_DOWN not set");
            if (poll_down && held[REG_STATUS >> 2] != poll_down_status)
                fail($sformatf("STATUS reads %h after tx_flit_ready rose with the link down, %h when the link was seen down",
                               held[REG_STATUS >> 2], poll_down_status));
            controller_send(4, 2);
            wait_cycles(200);
            if (tx_transfers - transfers_before > 1)
                fail($sformatf("flits sent after the link went down: %0d, expected only the one held at the west port",
                               tx_transfers - transfers_before));
            if (monitor.next_number + monitor.retry_requests - sent_before > 1)
                fail($sformatf("S2M messages sent after the link went down: %0d flits, expected only the one held at the west port",
                               monitor.next_number + monitor.retry_requests - sent_before));
            read_registers(later);
            for (int i = 1; i < 11; i++)
                if (later[i] != held[i])
                    fail($sformatf("register %h reads %h with the link down and new S2M messages offered, %h before",
                                   12'(4 * i), later[i], held[i]));
        end
        host.deaf = 0;
        host.allow_link_down = 0;

        // Only rst_ll_n brings it back
        first_access_after_ll_reset();
        run_traffic(200);
        wait_quiet();
        check_credits_home("after the link-down reset");
        check_registers("after the link-down reset");
    endtask

    // Accesses from the first cycle after rst_fab_n: the ID read is driven after the first
    // clk_fab edge after the release and must be answered like any other
    task automatic accesses_after_fab_reset(bit [31:0] crc_errors);
        bit [31:0]   value;
        ahb_result_t result;
        ahb_access(0, REG_ID, '0, 3'd2, value, result);
        if (result != AHB_OKAY || value != ID_VALUE)
            fail($sformatf("ID read in the first cycle after rst_fab_n: %s %h", result.name(), value));
        ahb_access(0, REG_CTRL, '0, 3'd2, value, result);
        if (result != AHB_OKAY || value != 0)
            fail($sformatf("CTRL read after rst_fab_n: %s %h", result.name(), value));
        reg_expect(REG_ID, ID_VALUE, "ID after rst_fab_n");
        // Last, so that the ID read after the next reset does not find the ID already there
        reg_expect(REG_CRC_ERRORS, crc_errors, "CRC_ERRORS after rst_fab_n");
    endtask

    // One access in the first clk_fab cycle after rst_fab_n, at a quiet link at rate A with
    // no other access. rst_fab_n rises release_phase of a clk_fab period after an edge; the
    // master drives a NONSEQ transfer after the next edge (edge 1) and the slave samples its
    // address phase at edge 2. It must be served like any other access: an RX_FLITS read with
    // wait states and the count the bench expects, a write of 0 to TX_FLITS with wait states
    // that clears it, an unmapped read with the two-cycle ERROR (ahb_access checks its first
    // cycle). Both counters are made non-zero first and the ID is read last, so stale read
    // data or a write not done shows.
    localparam int FIRST_READ     = 0;
    localparam int FIRST_WRITE    = 1;
    localparam int FIRST_UNMAPPED = 2;

    task automatic first_access_after_fab_reset(int kind, real low_ns, real release_phase);
        bit [31:0]   value;
        bit [31:0]   expected;
        ahb_result_t result;
        real         offset;
        real         released;
        real         edge_1;
        string       what;
        wait_quiet();
        if (saturate16(shadow.accepted - counter_base[counter_index(REG_RX_FLITS)]) == 0) begin
            host.llcrd_next = 1;
            wait_quiet();
        end
        if (saturate16(monitor.next_number - counter_base[counter_index(REG_TX_FLITS)]) == 0) begin
            controller_send(1, 0);
            wait_quiet();
        end
        reg_expect(REG_ID, ID_VALUE, "ID before rst_fab_n");
        case (kind)
            FIRST_READ: what = "RX_FLITS read";
            FIRST_WRITE: what = "TX_FLITS write of 0";
            default: what = "unmapped read";
        endcase
        what = $sformatf("%s in the first clk_fab cycle after rst_fab_n of %0.0f ns (released %0.2f period after an edge)",
                         what, low_ns, release_phase);

        // Assert so that the release falls release_phase of a period after a clk_fab edge
        offset = release_phase * FAB_PERIOD - (low_ns - FAB_PERIOD * $floor(low_ns / FAB_PERIOD));
        if (offset < 0.0)
            offset += FAB_PERIOD;
        @(posedge clk_fab);
        #(offset);
        fab_reset_pulse(low_ns);
        released = $realtime;
        case (kind)
            FIRST_READ: begin
                expected = saturate16(shadow.accepted - counter_base[counter_index(REG_RX_FLITS)]);
                ahb_access(0, REG_RX_FLITS, '0, 3'd2, value, result);
                edge_1 = ahb_drive_time - FAB_PERIOD * 0.25;
                if (result != AHB_OKAY || ahb_data_waits == 0 || value != expected)
                    fail($sformatf("%s ended %s after %0d wait states with %h, expected OKAY after wait states with %h",
                                   what, result.name(), ahb_data_waits, value, expected));
            end
            FIRST_WRITE: begin
                ahb_access(1, REG_TX_FLITS, 32'd0, 3'd2, value, result);
                edge_1 = ahb_drive_time - FAB_PERIOD * 0.25;
                counter_base[counter_index(REG_TX_FLITS)] = monitor.next_number;
                if (result != AHB_OKAY || ahb_data_waits == 0)
                    fail($sformatf("%s ended %s after %0d wait states, expected OKAY after wait states", what,
                                   result.name(), ahb_data_waits));
                reg_read(REG_TX_FLITS, value);
                if (value != 0)
                    fail($sformatf("%s not done: TX_FLITS reads %0d after it", what, value));
            end
            default: begin
                ahb_access(0, REG_UNMAPPED, '0, 3'd2, value, result);
                edge_1 = ahb_drive_time - FAB_PERIOD * 0.25;
                if (result != AHB_ERROR)
                    fail($sformatf("%s ended %s, expected the two-cycle ERROR", what, result.name()));
            end
        endcase
        // ahb_access drives a quarter period after the first edge after the release
        if (edge_1 - released < 0.1 || edge_1 - released > FAB_PERIOD - 0.1)
            fail($sformatf("bench: %s driven after the edge %0.3f ns after the release, not edge 1", what,
                           edge_1 - released));
        reg_expect(REG_ID, ID_VALUE, {"ID after the ", what});
    endtask

    task automatic test_reset_fab();
        bit [31:0] value;
        bit [31:0] crc_errors;
        set_round_trip(16);
        start_link();

        // rst_fab_n alone in mid-traffic: the link keeps running
        traffic_on = 1;
        wait_cycles(200);
        #(FAB_PERIOD * 0.61);
        fab_reset_pulse(FAB_RESET_NS);
        reg_expect(REG_ID, ID_VALUE, "ID read in the first cycle after rst_fab_n in traffic");
        wait_cycles(300);
        traffic_on = 0;
        wait_quiet();
        check_credits_home("after rst_fab_n in traffic");
        check_registers("after rst_fab_n in traffic");

        // Counters and control bits keep their values
        for (int i = 0; i < 3; i++) begin
            rx_corrupt_kind = CORRUPT_ANY;
            rx_corrupt_count = 1;
            host.llcrd_next = 1;
            wait_quiet();
        end
        monitor.inject_armed = 1;
        monitor.inject_deadline = 64'h7FFF_FFFF_FFFF_FFFF;
        reg_write(REG_CTRL, 32'd1);
        fab_reset_pulse(FAB_RESET_NS);
        reg_expect(REG_CTRL, 32'd1, "CTRL.INJECT_CRC read in the first cycle after rst_fab_n");
        check_registers_without_ctrl();
        monitor.inject_deadline = steatite_host_pkg::cycle;
        controller_send(2, 0);
        wait_quiet();
        if (monitor.injected != 1)
            fail("CTRL.INJECT_CRC kept across rst_fab_n did not act");
        check_registers("after the injected flit");

        // rst_fab_n in each cycle of an LL register read
        reg_read(REG_CRC_ERRORS, crc_errors);
        for (int step = 0; step < 10; step++) begin
            ahb_result_t result;
            pulse_background(PULSE_FAB, FAB_PERIOD * (0.37 + 0.9 * step), FAB_RESET_NS);
            ahb_access(0, REG_CRC_ERRORS, '0, 3'd2, value, result);
            wait_pulse();
            if (result == AHB_OKAY && value != crc_errors)
                fail($sformatf("CRC_ERRORS read across rst_fab_n returned %h", value));
            accesses_after_fab_reset(crc_errors);
        end
        run_traffic(100);
        wait_quiet();
        check_registers("after the rst_fab_n sweep");

        // Each kind of access in the first cycle after rst_fab_n of each length, each kind and
        // each length released at three points of the clk_fab period
        begin
            real lengths [3] = '{FAB_RESET_NS, 12.0, 40.0};
            real phases [3] = '{0.25, 0.5, 0.75};
            foreach (lengths[i])
                for (int kind = FIRST_READ; kind <= FIRST_UNMAPPED; kind++)
                    first_access_after_fab_reset(kind, lengths[i], phases[(i + kind) % 3]);
        end
        wait_quiet();
        check_registers("after the accesses in the first cycle after rst_fab_n");
    endtask

    task automatic check_registers_without_ctrl();
        bit [31:0] value;
        reg_expect(REG_CRC_ERRORS, saturate16(shadow.bad_crc - counter_base[counter_index(REG_CRC_ERRORS)]),
                   "CRC_ERRORS across rst_fab_n");
        reg_expect(REG_RX_FLITS, saturate16(shadow.accepted - counter_base[counter_index(REG_RX_FLITS)]),
                   "RX_FLITS across rst_fab_n");
        reg_expect(REG_TX_FLITS, saturate16(monitor.next_number - counter_base[counter_index(REG_TX_FLITS)]),
                   "TX_FLITS across rst_fab_n");
        reg_read(REG_ERROR, value);
        if (value[6:0] != error_expected)
            fail($sformatf("ERROR reads %h across rst_fab_n, expected %h", value, error_expected));
    endtask

    task automatic test_reset_both();
        bit [31:0]   value;
        ahb_result_t result;

        // Random start: no reset yet, inputs random
        rst_ll_n = 1;
        rst_fab_n = 1;
        ll_in_reset = 0;
        fab_in_reset = 0;
        random_inputs = 1;
        #(40.0 + 0.173 * seed);
        random_inputs = 0;
        judge = 1;
        set_round_trip(16);

        // Both resets together at their minimum lengths
        pulse_busy = 1;
        fork
            begin
                ll_reset_pulse(LL_RESET_NS);
                pulse_busy = 0;
            end
        join_none
        rst_fab_n = 0;
        fab_in_reset = 1;
        ahb_idle();
        #(FAB_RESET_NS);
        rst_fab_n = 1;
        fab_in_reset = 0;

        // Slave out of its synchronizer after two edges; the access is sampled at the third
        @(posedge clk_fab);
        ahb_access(0, REG_ID, '0, 3'd2, value, result);
        if (result != AHB_OKAY || value != ID_VALUE)
            fail($sformatf("ID read just after rst_fab_n: %s %h", result.name(), value));
        ahb_access(0, REG_STATUS, '0, 3'd2, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("STATUS read while the link layer is in reset ended with %s", result.name()));
        wait_pulse();
        wait_link_up();
        wait_quiet();
        check_registers("after both resets from a random start");
        run_traffic(300);
        wait_quiet();

        // Both resets in mid-traffic, across an LL register read
        for (int step = 0; step < 6; step++) begin
            traffic_on = 1;
            wait_cycles(60);
            pulse_background(PULSE_BOTH, FAB_PERIOD * (0.5 + 1.4 * step), LL_RESET_NS);
            ahb_access(0, REG_RX_FLITS, '0, 3'd2, value, result);
            wait_pulse();
            if (result == AHB_HUNG)
                fail("RX_FLITS read across both resets hung");
            wait_link_up();
            wait_cycles(100);
            traffic_on = 0;
            wait_quiet();
            check_registers("after both resets in traffic");
        end
        check_credits_home("after the reset runs");
    endtask

    task automatic test_rate();
        bit [31:0] value;
        set_round_trip(16);
        start_link();
        traffic_on = 1;
        wait_cycles(300);

        // A to B with traffic in flight
        rate_switch(1);
        wait_cycles(300);
        rx_corrupt_kind = CORRUPT_ANY;
        rx_corrupt_count = 1;
        tx_corrupt_kind = CORRUPT_ANY;
        tx_corrupt_count = 1;
        wait_cycles(200);
        reg_read(REG_STATUS, value);
        if (!value[3] || value[4])
            fail($sformatf("STATUS %h at rate B", value));

        // Back to A during a replay
        begin
            longint acks_before = monitor.retry_acks;
            host.force_retry();
            wait_count(COUNT_RETRY_ACKS, acks_before + 1, "RETRY.Ack before the switch");
        end
        rate_switch(0);
        wait_cycles(200);

        // A to B during a local retry, then back
        rx_corrupt_kind = CORRUPT_ANY;
        rx_corrupt_count = 1;
        begin
            longint corrupted_before = rx_corrupted;
            wait_count(COUNT_RX_CORRUPTED, corrupted_before + 1, "corrupted flit before the switch");
        end
        wait_cycles(2);
        rate_switch(1);
        wait_cycles(200);
        rate_switch(0);
        wait_cycles(200);

        // Changes taken back after one and a half clk_rb periods and after six cycles
        rate_change_withdrawn(3);
        wait_cycles(100);
        rate_change_withdrawn(6);
        wait_cycles(200);

        // STATUS reads across ten switches, A to B and back
        for (int i = 0; i < 10; i++) begin
            status_reads_across_switch(i % 2 == 0, 0.8 * i, i);
            wait_cycles(100);
        end
        $display("INFO switch STATUS reads: SWITCHING 1 in %0d of %0d, longest wait %0d in a switch and %0d outside",
                 switch_reads_shown, switch_reads_total, switch_read_waits_worst, other_read_waits_worst);
        traffic_on = 0;
        wait_quiet();
        check_credits_home("after the rate switches");
        check_registers("after the rate switches");

        // phy_rate_sel changes while the link layer is in reset, once and then back and forth
        ll_reset_assert();
        #(3.0);
        phy_rate_sel = 1;
        bench_rate_b = 1;
        #(LL_RESET_NS - 3.0);
        ll_reset_release();
        wait_link_up();
        if (phy_rate_ack != 1)
            fail("phy_rate_ack not 1 after a reset with phy_rate_sel high");
        run_traffic(200);
        wait_quiet();
        check_registers("after a reset into rate B");
        ll_reset_assert();
        #(3.0);
        phy_rate_sel = 0;
        #(2.0 * period_b);
        phy_rate_sel = 1;
        #(2.0 * period_b);
        phy_rate_sel = 0;
        bench_rate_b = 0;
        #(LL_RESET_NS);
        ll_reset_release();
        wait_link_up();
        if (phy_rate_ack != 0)
            fail("phy_rate_ack not 0 after a reset with phy_rate_sel back low");
        run_traffic(200);
        wait_quiet();
        check_credits_home("after the resets across rate changes");
        check_registers("after the resets across rate changes");
    endtask

    // AHB master on clk_scan for test_mode. With release_fab, rst_fab_n rises at the drive
    // point of the address phase, so the slave must take it at the first clk_scan edge after.
    task automatic scan_read(input bit [11:0] address, input bit release_fab, output bit [31:0] rdata,
                             output ahb_result_t result);
        int waits = 0;
        rdata = '0;
        result = AHB_HUNG;
        @(posedge clk_scan);
        #(SCAN_PERIOD * 0.25);
        if (release_fab) begin
            rst_fab_n = 1;
            fab_in_reset = 0;
        end
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = address;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;

        // Address phase
        #(SCAN_PERIOD * 0.5);
        while (!ahb_hreadyout) begin
            if (++waits > 40) begin
                fail($sformatf("AHB address phase to %h never accepted in test_mode", address));
                ahb_idle();
                return;
            end
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
        end
        @(posedge clk_scan);
        #(SCAN_PERIOD * 0.25);
        ahb_idle();

        // Data phase
        #(SCAN_PERIOD * 0.5);
        while (!ahb_hreadyout) begin
            if (++waits > 40) begin
                fail($sformatf("AHB access to %h hung in test_mode", address));
                return;
            end
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
        end
        rdata = ahb_hrdata;
        result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
    endtask

    task automatic scan_expect(input bit [11:0] address, input bit [31:0] expected, input string what);
        bit [31:0]   value;
        ahb_result_t result;
        scan_read(address, 0, value, result);
        if (result != AHB_OKAY || value != expected)
            fail($sformatf("%s in test_mode: %s %h, expected OKAY %h", what, result.name(), value, expected));
    endtask

    task automatic scan_expect_fab_idle(string when);
        if (!ahb_hreadyout || ahb_hresp)
            fail($sformatf("%s: ahb_hreadyout %0d ahb_hresp %0d in test_mode", when, ahb_hreadyout, ahb_hresp));
    endtask

    // In test_mode the synchronized resets follow their pins, so the link layer runs from the
    // first clk_scan edge after rst_ll_n rises. The LLCRDs that return the M2S credits are
    // decided from that cycle on, and the first is at the west pins after the sixth edge,
    // where the two synchronizer edges would put it after the eighth.
    localparam int SCAN_FIRST_LLCRD_EDGE = 6;

    // With cut set, rst_ll_n falls again while the first LLCRD is at the west port
    task automatic scan_link_start(input string when, input bit cut, output int flits);
        int first_edge = 0;
        int req_returned = 0;
        int rwd_returned = 0;
        flits = 0;
        @(posedge clk_scan);
        #(SCAN_PERIOD * 0.25);
        rst_ll_n = 1;
        ll_in_reset = 0;
        for (int edge_count = 1; edge_count <= 12; edge_count++) begin
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
            if (m2s_req_valid || m2s_rwd_valid)
                fail($sformatf("%s: M2S valid high after clk_scan edge %0d with nothing received", when, edge_count));
            if (!tx_flit_valid)
                continue;
            flits++;
            if (first_edge == 0)
                first_edge = edge_count;
            if (!crc_good(tx_flit_data) || !llcrd_fields_clean(tx_flit_data[511:0])
                || field_ak(tx_flit_data[511:0]) != 0 || field_rsp_crd(tx_flit_data[511:0]) != 0)
                fail($sformatf("%s: flit after clk_scan edge %0d is no LLCRD: %h", when, edge_count,
                               tx_flit_data[127:0]));
            req_returned += field_req_crd(tx_flit_data[511:0]);
            rwd_returned += field_data_crd(tx_flit_data[511:0]);
            if (cut) begin
                ll_reset_assert();
                #0.01;
                check_closed_ports({when, ", at rst_ll_n assertion in test_mode"});
                break;
            end
        end
        if (cut && !ll_in_reset)
            ll_reset_assert();
        if (first_edge != SCAN_FIRST_LLCRD_EDGE)
            fail($sformatf("%s: first LLCRD after clk_scan edge %0d from the release of rst_ll_n, expected %0d",
                           when, first_edge, SCAN_FIRST_LLCRD_EDGE));
        if (!cut && (req_returned != RX_CREDITS || rwd_returned != RX_CREDITS))
            fail($sformatf("%s: LLCRDs returned %0d Req and %0d RwD credits in 12 edges, expected %0d each", when,
                           req_returned, rwd_returned, RX_CREDITS));
    endtask

    task automatic test_test_mode();
        bit [31:0]   value;
        ahb_result_t result;
        int          flits;
        set_round_trip(16);

        // test_mode rises with every clock stopped, and both resets take effect with none running
        rate_clocks_on = 0;
        fab_clock_on = 0;
        #1.0;
        test_mode = 1;
        #1.0;
        rst_fab_n = 0;
        fab_in_reset = 1;
        ll_reset_assert();
        #0.01;
        check_closed_ports("rst_ll_n low in test_mode, clocks stopped");
        scan_expect_fab_idle("rst_fab_n low, clocks stopped");

        // clk_scan and the rate clocks run, clk_fab stays stopped
        rate_clocks_on = 1;
        scan_clock_on = 1;
        repeat (3) begin
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
            check_closed_ports("rst_ll_n low in test_mode");
            scan_expect_fab_idle("rst_fab_n low");
        end

        // The AHB slave leaves reset at the release, so the first edge takes an access. An
        // unmapped address shows it, since a slave still in reset answers OKAY.
        scan_read(REG_UNMAPPED, 1, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("unmapped read at the first clk_scan edge after rst_fab_n in test_mode ended with %s",
                           result.name()));
        scan_expect(REG_ID, ID_VALUE, "ID after rst_fab_n");
        scan_read(REG_STATUS, 0, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("STATUS read with rst_ll_n low in test_mode ended with %s", result.name()));

        // Link layer out of reset
        scan_link_start("rst_ll_n released in test_mode", 0, flits);
        scan_expect(REG_STATUS, {16'd0, 8'(flits), 8'd0}, "STATUS after the LLCRDs");
        scan_expect(REG_TX_FLITS, flits, "TX_FLITS after the LLCRDs");

        // rst_fab_n alone, the link layer's counters kept
        @(posedge clk_scan);
        #(SCAN_PERIOD * 0.25);
        rst_fab_n = 0;
        fab_in_reset = 1;
        #0.01;
        scan_expect_fab_idle("at rst_fab_n assertion");
        repeat (2) begin
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
            scan_expect_fab_idle("rst_fab_n low");
        end
        scan_read(REG_UNMAPPED, 1, value, result);
        if (result != AHB_ERROR)
            fail($sformatf("unmapped read at the first clk_scan edge after a second rst_fab_n in test_mode ended with %s",
                           result.name()));
        scan_expect(REG_TX_FLITS, flits, "TX_FLITS after rst_fab_n");

        // rst_ll_n again, then once more while the first LLCRD is at the west port
        @(posedge clk_scan);
        #(SCAN_PERIOD * 0.25);
        ll_reset_assert();
        #0.01;
        check_closed_ports("at rst_ll_n assertion in test_mode");
        repeat (2) begin
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
            check_closed_ports("rst_ll_n low in test_mode");
        end
        scan_link_start("second release in test_mode", 1, flits);
        repeat (2) begin
            @(posedge clk_scan);
            #(SCAN_PERIOD * 0.75);
            check_closed_ports("rst_ll_n low again in test_mode");
        end
        scan_link_start("third release in test_mode", 0, flits);
        scan_expect(REG_TX_FLITS, flits, "TX_FLITS after rst_ll_n");
        scan_expect(REG_STATUS, {16'd0, 8'(flits), 8'd0}, "STATUS after rst_ll_n");

        // test_mode falls with every clock stopped, then a normal start at rate A
        @(posedge clk_scan);
        #(SCAN_PERIOD * 0.25);
        rst_fab_n = 0;
        fab_in_reset = 1;
        ll_reset_assert();
        rate_clocks_on = 0;
        scan_clock_on = 0;
        #(SCAN_PERIOD);
        test_mode = 0;
        #1.0;
        rate_clocks_on = 1;
        fab_clock_on = 1;
        judge = 1;
        #(LL_RESET_NS + 4.0);
        rst_fab_n = 1;
        fab_in_reset = 0;
        ll_reset_release();
        wait_link_up();
        run_traffic(200);
        wait_quiet();
        check_credits_home("after leaving test_mode");
        check_registers("after leaving test_mode");
    endtask

    // Main

    task automatic finish_run();
        if (rx_latency_count > 0)
            $display("FIGURE rx_latency_cycles %0d", rx_latency_worst);
        if (replay_latency_count > 0)
            $display("FIGURE replay_latency_cycles %0d", replay_latency_worst);
        if (failures == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
        $finish;
    endtask

    // Model self-checks before the DUT is looked at
    function automatic void check_reference_model();
        body_t body;
        bit [39:0] drs [$];
        bit [29:0] ndr [$];
        bit [39:0] drs_back [$];
        bit [29:0] ndr_back [$];
        string error_text;
        int slot_drs [4];
        int slot_ndr [4];
        bit [119:0] data;
        bit [119:0] decoded;
        bit [127:0] code;
        ecc_status_t status;
        for (int i = 0; i < 4; i++) begin
            body = {random_line()};
            if (crc16(body) != crc16_serial(body))
                fail("bench: table CRC differs from the serial definition");
        end
        s2m_layout(6, 6, slot_drs, slot_ndr);
        if (slot_drs[0] != 2 || slot_drs[1] != 3 || slot_drs[2] != 1 || slot_drs[3] != 0
            || slot_ndr[0] != 0 || slot_ndr[1] != 0 || slot_ndr[2] != 2 || slot_ndr[3] != 4)
            fail("bench: packing of (6, 6) differs from the specification's example");
        for (int d = 0; d <= 6; d++)
            for (int n = 0; n <= 6; n++) begin
                drs.delete();
                ndr.delete();
                for (int i = 0; i < d; i++)
                    drs.push_back(40'({$urandom, $urandom}));
                for (int j = 0; j < n; j++)
                    ndr.push_back(30'($urandom));
                body = s2m_header_body(drs, ndr, 4'd3, 4'd5, 4'd7);
                s2m_unpack(body, drs_back, ndr_back, error_text);
                if (error_text != "" || drs_back.size() != d || ndr_back.size() != n)
                    fail($sformatf("bench: S2M packing of (%0d, %0d) does not unpack", d, n));
                else begin
                    foreach (drs[i])
                        if (drs_back[i] != drs[i])
                            fail($sformatf("bench: DRS %0d of (%0d, %0d) does not unpack", i, d, n));
                    foreach (ndr[j])
                        if (ndr_back[j] != ndr[j])
                            fail($sformatf("bench: NDR %0d of (%0d, %0d) does not unpack", j, d, n));
                end
            end
        data = 120'({$urandom, $urandom, $urandom, $urandom});
        code = secded_encode(data);
        secded_decode(code ^ (128'd1 << 77), decoded, status);
        if (status != ECC_CORRECTED || decoded != data)
            fail("bench: SEC-DED does not correct a single error");
        secded_decode(code ^ 128'd6, decoded, status);
        if (status != ECC_UNCORRECTABLE)
            fail("bench: SEC-DED does not flag a double error");
        secded_decode(code ^ 128'd1, decoded, status);
        if (status != ECC_CORRECTED || decoded != data)
            fail("bench: SEC-DED does not take an error in bit 0 alone");
        secded_decode(secded_encode(120'(1) << 48), decoded, status);
        if (status != ECC_CLEAN)
            fail("bench: planted sequence fault is not a codeword");
    endfunction

    initial begin
        real    limit_ns;
        ram_fault_pkg::clear_replay_flips();
        foreach (counter_base[i])
            counter_base[i] = 0;
        if ($value$plusargs("period_ns=%f", period_a))
            period_b = 2.0 * period_a;
        void'($value$plusargs("test=%s", test_name));
        limit_ns = test_name == "registers" ? 90000.0 : 60000.0;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        host = new();
        shadow = new();
        monitor = new();
        check_reference_model();
        run_clocks();
        fork
            engine();
            begin
                #(limit_ns);
                fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit_ns));
                finish_run();
            end
        join_none
        case (test_name)
            "workload": test_workload();
            "retry": test_retry();
            "stress": test_stress();
            "replay_full": test_replay_full();
            "credits": test_credits();
            "ecc": test_ecc();
            "registers": test_registers();
            "reset_ll": test_reset_ll();
            "reset_fab": test_reset_fab();
            "reset_both": begin
                test_reset_both();
                test_test_mode();
            end
            "rate": test_rate();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
