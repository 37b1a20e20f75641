// New flits take their sequence number and the first CRC half in T2 and the second
// half in T3. In T4 each new flit is written to the replay buffer, and the transmit mux
// gives the west port register a RETRY flit, a replayed flit or a new flit, in that
// order of priority. Only the port register and its one-entry skid see tx_flit_ready,
// and every other stage moves on a registered copy of it.
module tx_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         port_open,
    input  wire         link_down,

    // west port
    output reg  [527:0] tx_flit_data,
    output wire         tx_flit_valid,
    input  wire         tx_flit_ready,

    // packer, T1 register
    input  wire         asm_valid,
    input  wire [511:0] asm_body,
    input  wire         asm_inject,
    output wire         pipe_advance,

    // sequence numbers and replay write
    output wire         stamp,
    input  wire [7:0]   write_pointer,
    output wire         write_valid,
    output reg  [7:0]   write_seq,
    output reg  [511:0] write_body,
    output wire [15:0]  write_crc,
    output wire         pipe_busy,

    // replay read
    input  wire         replay_valid,
    input  wire [527:0] replay_flit,
    output wire         replay_advance,

    // RETRY flits
    input  wire         send_retry_req,
    input  wire [7:0]   retry_req_seq,
    input  wire         send_retry_ack,
    input  wire [7:0]   retry_ack_seq,
    input  wire         retry_ack_empty,
    output wire         retry_req_sent,
    output wire         retry_ack_sent,

    output reg          ev_tx_flit
);

    localparam [15:0] POLY = 16'hF053;
    localparam [383:0] SIGNATURE = {48{8'hA5}};

    // stall
    reg  advance;
    wire control_pending = send_retry_req || send_retry_ack;

    always @(posedge clk) begin
        if (!rst_n)
            advance <= 1'b0;
        else
            advance <= tx_flit_ready && port_open && !link_down;
    end

    assign pipe_advance = advance && !control_pending;

    // The read pipeline keeps moving under a RETRY flit while its last stage is empty,
    // so the first replay read overlaps the RETRY.Ack.
    assign replay_advance = advance && (!control_pending || !replay_valid);
    assign stamp = asm_valid && pipe_advance;

    // T2 and T3
    reg         t2_valid;
    reg         t3_valid;
    reg         t2_inject;
    reg         t3_inject;
    reg [7:0]   t2_seq;
    reg [511:0] t2_body;

    always @(posedge clk) begin
        if (!rst_n) begin
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
        end else if (pipe_advance) begin
            t2_valid <= asm_valid;
            t3_valid <= t2_valid;
        end
    end

    wire pipe_clk;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_advance),
        .test_enable (test_mode),
        .gated_clk   (pipe_clk)
    );

    always @(posedge pipe_clk) begin
        t2_inject <= asm_inject;
        t2_seq <= write_pointer;
        t2_body <= asm_body;
        t3_inject <= t2_inject;
        write_seq <= t2_seq;
        write_body <= t2_body;
    end

    // The CRC halves load with T2 and T3 on the gated clock, so advance is tied high.
    crc16_tree u_crc (
        .clk     (pipe_clk),
        .advance (1'b1),
        .body    (asm_body),
        .crc     (write_crc)
    );

    assign write_valid = t3_valid && pipe_advance;
    assign pipe_busy = t2_valid || t3_valid;

    // RETRY flit
    function [15:0] serial_crc;
        input [511:0] body;
        input [15:0]  seed;
        reg   [15:0]  state;
        integer i;
        begin
            state = seed;
            for (i = 0; i < 512; i = i + 1)
                state = {state[14:0], 1'b0} ^ ((state[15] ^ body[i]) ? POLY : 16'd0);
            serial_crc = state;
        end
    endfunction

    // CRC columns of the body bits that vary between RETRY flits (subtype bits 12 and
    // 13, sequence number 39:32, Empty 40)
    function [16*11-1:0] control_columns;
        input integer unused;
        integer k;
        begin
            control_columns[15:0] = serial_crc(512'd1 << 12, 16'd0);
            control_columns[31:16] = serial_crc(512'd1 << 13, 16'd0);
            for (k = 0; k < 9; k = k + 1)
                control_columns[16*(k+2) +: 16] = serial_crc(512'd1 << (32 + k), 16'd0);
        end
    endfunction

    localparam [127:0] CONTROL_SLOT = 128'h0000_0000_0000_0000_0000_0000_0000_0101;
    localparam [15:0] CONTROL_CRC_BASE = serial_crc({SIGNATURE, CONTROL_SLOT}, 16'hFFFF);
    localparam [16*11-1:0] CONTROL_COLUMN = control_columns(0);

    wire        control_ack = send_retry_ack;
    wire [7:0]  control_seq = control_ack ? retry_ack_seq : retry_req_seq;
    wire        control_empty = control_ack && retry_ack_empty;
    wire [10:0] control_bits = {control_empty, control_seq, control_ack, !control_ack};
    wire [127:0] control_slot = {87'd0, control_empty, control_seq, 16'd0, 2'b00, control_ack, !control_ack, 4'b0001, 7'd0, 1'b1};
    reg  [15:0] control_crc;
    integer k;

    always @(*) begin
        control_crc = CONTROL_CRC_BASE;
        for (k = 0; k < 11; k = k + 1)
            if (control_bits[k])
                control_crc = control_crc ^ CONTROL_COLUMN[16*k +: 16];
    end

    assign retry_ack_sent = advance && send_retry_ack;
    assign retry_req_sent = advance && send_retry_req && !send_retry_ack;

    // transmit mux
    wire [527:0] new_flit = {write_crc ^ {16{t3_inject}}, write_body};
    wire [527:0] control_flit = {control_crc, SIGNATURE, control_slot};
    wire [527:0] next_flit = control_pending ? control_flit : replay_valid ? replay_flit : new_flit;
    wire         incoming = advance && (control_pending || replay_valid || t3_valid);

    // west port register and skid
    // skid_data loads on every advance, which is safe because the skid is empty
    // whenever advance is high. Advance is the previous cycle's ready, and a cycle with
    // ready high empties the skid.
    reg         port_valid;
    reg         skid_valid;
    reg [527:0] skid_data;
    wire        port_free = !port_valid || (tx_flit_ready && port_open);

    // After link down a flit already offered stays until it is taken, and the skid's
    // flit, not yet offered, is dropped.
    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (link_down) begin
            if (port_free)
                port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (port_free) begin
            port_valid <= skid_valid || incoming;
            skid_valid <= 1'b0;
        end else if (incoming) begin
            skid_valid <= 1'b1;
        end
    end

    // The port register loads through a clock gate, so tx_flit_ready reaches one
    // enable pin instead of a mux on every bit.
    wire port_clk;

    clock_gate u_port_gate (
        .clk         (clk),
        .enable      (port_free),
        .test_enable (test_mode),
        .gated_clk   (port_clk)
    );

    always @(posedge port_clk)
        tx_flit_data <= skid_valid ? skid_data : next_flit;

    wire skid_clk;

    clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (test_mode),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk)
        skid_data <= next_flit;

    // port_open is low in reset and while the ports are closed for a rate switch
    assign tx_flit_valid = port_valid && port_open;

    // events
    always @(posedge clk) begin
        if (!rst_n)
            ev_tx_flit <= 1'b0;
        else
            ev_tx_flit <= write_valid;
    end

endmodule
