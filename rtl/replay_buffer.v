// The replay buffer holds 256 entries of 600 bits by sequence number, with one
// (128,120) SEC-DED codeword in each macro. We hand out sequence numbers at T2, write
// each flit at T4 and free entries as acks come in. A replay reads from a start number
// up to the last written entry through address, macro read, capture with syndrome and
// correction, and sends each entry with its stored CRC, inverted if the entry is bad.
module replay_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // sequence numbers and acks
    input  wire         stamp,
    output reg  [7:0]   write_pointer,
    output reg  [7:0]   ack_pointer,
    output reg  [8:0]   replay_used,
    input  wire         rx_accept,
    input  wire [3:0]   rx_ak,

    // write at T4
    input  wire         write_valid,
    input  wire [7:0]   write_seq,
    input  wire [511:0] write_body,
    input  wire [15:0]  write_crc,

    // replay read
    input  wire         replay_start,
    input  wire [7:0]   replay_start_seq,
    input  wire         replay_flush,
    input  wire         replay_advance,
    output wire         replay_valid,
    output wire [527:0] replay_flit,
    output wire         replay_idle,

    // events
    output reg          ev_ecc_corrected,
    output reg          ev_ecc_uncorrectable,
    output reg          ev_sequence
);

    // pointers
    wire [3:0] freed = !rx_accept ? 4'd0 : (replay_used < {5'd0, rx_ak}) ? replay_used[3:0] : rx_ak;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 8'd0;
            ack_pointer <= 8'd0;
            replay_used <= 9'd0;
        end else begin
            write_pointer <= write_pointer + {7'd0, stamp};
            ack_pointer <= ack_pointer + {4'd0, freed};
            replay_used <= replay_used + {8'd0, stamp} - {5'd0, freed};
        end
    end

    // read pipeline control
    reg        address_valid;
    reg [7:0]  read_address;
    reg        macro_valid;
    reg        capture_valid;
    wire [7:0] next_address = read_address + 8'd1;

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            read_address <= 8'd0;
            macro_valid <= 1'b0;
            capture_valid <= 1'b0;
        end else begin
            if (replay_advance) begin
                macro_valid <= address_valid;
                capture_valid <= macro_valid;
            end

            if (replay_advance && address_valid) begin
                read_address <= next_address;
                address_valid <= next_address != write_pointer;
            end

            if (replay_flush) begin
                address_valid <= 1'b0;
                macro_valid <= 1'b0;
                capture_valid <= 1'b0;
            end

            if (replay_start) begin
                read_address <= replay_start_seq;
                address_valid <= replay_start_seq != write_pointer;
            end
        end
    end

    // The addresses and every macro's capture register load on the read advance.
    reg [7:0] macro_address;
    reg [7:0] capture_address;
    wire      read_clk;

    clock_gate u_read_gate (
        .clk         (clk),
        .enable      (replay_advance),
        .test_enable (test_mode),
        .gated_clk   (read_clk)
    );

    always @(posedge read_clk) begin
        macro_address <= read_address;
        capture_address <= macro_address;
    end

    assign replay_valid = capture_valid;
    assign replay_idle = !address_valid && !macro_valid && !capture_valid;

    // macro port
    // A stalled read keeps ce high at the address whose data is on the macro outputs,
    // because the macro's read data lasts only one cycle.
    wire       ram_read = replay_advance ? address_valid : macro_valid;
    wire       ram_enable = write_valid || ram_read;
    wire [7:0] ram_address = write_valid ? write_seq : replay_advance ? read_address : macro_address;

    // entries and macros
    wire [599:0] write_entry = {64'd0, write_seq, write_crc, write_body};
    wire [599:0] read_entry;
    wire [4:0]   corrected;
    wire [4:0]   uncorrectable;

    genvar m;

    generate
        for (m = 0; m < 5; m = m + 1) begin : ram
            wire [127:0] write_code;
            wire [127:0] read_code;

            secded_encode u_encode (
                .data (write_entry[120*m +: 120]),
                .code (write_code)
            );

            replay_ram u_ram (
                .clk   (clk),
                .ce    (ram_enable),
                .we    (write_valid),
                .addr  (ram_address),
                .wdata (write_code),
                .rdata (read_code)
            );

            secded_decode u_decode (
                .clk           (read_clk),
                .capture       (1'b1),
                .code          (read_code),
                .data          (read_entry[120*m +: 120]),
                .corrected     (corrected[m]),
                .uncorrectable (uncorrectable[m])
            );
        end
    endgenerate

    // entry check
    wire [7:0] stored_seq = read_entry[535:528];
    wire       seq_mismatch = stored_seq != capture_address && !uncorrectable[4];
    wire       entry_bad = |uncorrectable || seq_mismatch;

    // reserved entry bits are not checked
    wire [63:0] unused_reserved = read_entry[599:536];

    assign replay_flit = {read_entry[527:512] ^ {16{entry_bad}}, read_entry[511:0]};

    // events, one per replayed flit sent
    wire sent = capture_valid && replay_advance;

    always @(posedge clk) begin
        if (!rst_n) begin
            ev_ecc_corrected <= 1'b0;
            ev_ecc_uncorrectable <= 1'b0;
            ev_sequence <= 1'b0;
        end else begin
            ev_ecc_corrected <= sent && |corrected;
            ev_ecc_uncorrectable <= sent && entry_bad;
            ev_sequence <= sent && seq_mismatch;
        end
    end

endmodule
