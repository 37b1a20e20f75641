// DRS line store between the east port and the all-data flits.
// Lines take slots in arrival order, slot k in bank k[0] at address k[6:1],
// and the packer reads them back in the same order, one per all-data flit.
// A line whose bank is being read waits in the write buffer, and a line
// behind it goes straight to the other bank, so the port register empties
// every cycle.
module staging_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    // DRS line at the east port, accepted with the DRS queue's ready
    input  wire         in_valid,
    input  wire         in_ready,
    input  wire [511:0] in_line,
    output wire         in_block,

    // packer
    input  wire         pipe_advance,
    input  wire         read,
    output reg  [511:0] line
);

    // port register
    reg         port_valid;
    reg [511:0] port_line;

    // write buffer
    reg         buf_valid;
    reg [511:0] buf_line;
    reg [6:0]   buf_slot;

    // Every line in a slot has its header in the port register, the DRS
    // queue or the packer's committed count, or is being read, so fewer than
    // 2 x HDR_QUEUE_DEPTH + 2 slots are ever in use. The slots never fill,
    // and no slot count is kept.
    reg [6:0]   write_slot;
    reg [6:0]   read_slot;

    // read waiting for capture
    reg         held;
    reg [6:0]   held_slot;

    // Banks in use by a read this cycle. While the pipe is stalled, the bank
    // of the held read keeps reading the same address so its output stays
    // valid until the capture.
    wire [1:0] reading = {read & read_slot[0], read & ~read_slot[0]};
    wire [1:0] holding = {~pipe_advance & held & held_slot[0], ~pipe_advance & held & ~held_slot[0]};
    wire [1:0] busy = reading | holding;

    // At most one bank is busy, and the write buffer only ever holds the
    // line just before the port register's, so one of the two can always
    // write.
    wire drain = buf_valid & ~busy[buf_slot[0]];
    wire direct = port_valid & ~busy[write_slot[0]];
    wire park = port_valid & busy[write_slot[0]];

    assign in_block = park | (buf_valid & ~drain);

    // macro ports per bank
    wire [1:0]    bank_we;
    wire [1:0]    bank_ce;
    wire [11:0]   bank_addr;
    wire [1023:0] bank_wdata;
    wire [1023:0] bank_rdata;

    genvar b;
    genvar h;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            wire buffered = buf_valid & (buf_slot[0] == b);

            assign bank_we[b] = (drain & buffered) | (direct & (write_slot[0] == b));
            assign bank_ce[b] = bank_we[b] | busy[b];
            assign bank_addr[6*b +: 6] = holding[b] ? held_slot[6:1]
                                       : reading[b] ? read_slot[6:1]
                                       : buffered ? buf_slot[6:1]
                                       : write_slot[6:1];
            assign bank_wdata[512*b +: 512] = buffered ? buf_line : port_line;

            for (h = 0; h < 2; h = h + 1) begin : half
                staging_ram u_ram (
                    .clk   (clk),
                    .ce    (bank_ce[b]),
                    .we    (bank_we[b]),
                    .addr  (bank_addr[6*b +: 6]),
                    .wdata (bank_wdata[512*b + 256*h +: 256]),
                    .rdata (bank_rdata[512*b + 256*h +: 256])
                );
            end
        end
    endgenerate

    // control
    always @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            buf_valid <= 1'b0;
            write_slot <= 7'd0;
            read_slot <= 7'd0;
            held <= 1'b0;
        end else begin
            port_valid <= in_valid & in_ready;
            buf_valid <= park | (buf_valid & ~drain);
            if (port_valid)
                write_slot <= write_slot + 7'd1;
            if (read)
                read_slot <= read_slot + 7'd1;
            if (pipe_advance)
                held <= read;
        end
    end

    // data
    always @(posedge clk) begin
        port_line <= in_line;
        if (read)
            held_slot <= read_slot;
    end

    // write buffer line
    wire park_clk;

    clock_gate u_park_gate (
        .clk         (clk),
        .enable      (park),
        .test_enable (test_mode),
        .gated_clk   (park_clk)
    );

    always @(posedge park_clk) begin
        buf_line <= port_line;
        buf_slot <= write_slot;
    end

    // capture
    wire capture_clk;

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (pipe_advance),
        .test_enable (test_mode),
        .gated_clk   (capture_clk)
    );

    // The capture register loads zero after any other flit, because the
    // packer ORs it into the flit body.
    always @(posedge capture_clk)
        line <= ({512{held & held_slot[0]}} & bank_rdata[1023:512])
              | ({512{held & ~held_slot[0]}} & bank_rdata[511:0]);

endmodule
