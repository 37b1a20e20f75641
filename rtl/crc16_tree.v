// CRC-16 (0x1F053) over the 512-bit flit body in two register stages
module crc16_tree #(
    parameter STAGE1_REGISTERED = 1
) (
    input  wire         clk,
    input  wire         advance,
    input  wire [511:0] body,
    output reg  [15:0]  crc
);

    localparam [15:0] POLY = 16'hF053;
    localparam [15:0] SEED = 16'hFFFF;
    localparam GROUPS = 8;
    localparam GROUP_BITS = 512 / GROUPS;

    // Masks of the body bits behind each CRC bit, from the serial definition
    function [16*512-1:0] body_masks;
        input integer unused;
        reg [16*512-1:0] mask;
        reg [511:0] feedback;
        integer i, j;
        begin
            mask = {16*512{1'b0}};
            for (i = 0; i < 512; i = i + 1) begin
                feedback = mask[512*15 +: 512];
                feedback[i] = ~feedback[i];
                for (j = 15; j > 0; j = j - 1)
                    mask[512*j +: 512] = mask[512*(j-1) +: 512] ^ (POLY[j] ? feedback : 512'd0);
                mask[0 +: 512] = POLY[0] ? feedback : 512'd0;
            end
            body_masks = mask;
        end
    endfunction

    // CRC of an all-zero body, the part that the seed contributes
    function [15:0] seed_term;
        input integer unused;
        reg [15:0] state;
        integer i;
        begin
            state = SEED;
            for (i = 0; i < 512; i = i + 1)
                state = {state[14:0], 1'b0} ^ (state[15] ? POLY : 16'd0);
            seed_term = state;
        end
    endfunction

    localparam [16*512-1:0] MASKS = body_masks(0);
    localparam [15:0] SEED_TERM = seed_term(0);

    // stage 1: partial sums per group
    reg [15:0] partial [0:GROUPS-1];
    reg [15:0] partial_next [0:GROUPS-1];
    integer g, o;

    always @(*) begin
        for (g = 0; g < GROUPS; g = g + 1)
            for (o = 0; o < 16; o = o + 1)
                partial_next[g][o] = ^(body[GROUP_BITS*g +: GROUP_BITS] & MASKS[512*o + GROUP_BITS*g +: GROUP_BITS]);
    end

    // The receive side feeds a register's output here and takes the whole tree in
    // one cycle, so its first stage is not registered.
    generate
        if (STAGE1_REGISTERED) begin : stage1
            always @(posedge clk) begin
                if (advance) begin
                    for (g = 0; g < GROUPS; g = g + 1)
                        partial[g] <= partial_next[g];
                end
            end
        end else begin : stage1
            always @(*) begin
                for (g = 0; g < GROUPS; g = g + 1)
                    partial[g] = partial_next[g];
            end
        end
    endgenerate

    // stage 2: combine
    reg [15:0] combined;
    integer k;

    always @(*) begin
        combined = SEED_TERM;
        for (k = 0; k < GROUPS; k = k + 1)
            combined = combined ^ partial[k];
    end

    always @(posedge clk) begin
        if (advance)
            crc <= combined;
    end

endmodule
