// Capture register and SEC-DED correction for one replay macro. The syndrome is
// formed from the macro output before the register, and the correction after it.
module secded_decode (
    input  wire         clk,
    input  wire         capture,
    input  wire [127:0] code,
    output wire [119:0] data,
    output wire         corrected,
    output wire         uncorrectable
);

    function [7*120-1:0] data_positions;
        input integer unused;
        integer p, k;
        begin
            data_positions = {7*120{1'b0}};
            k = 0;
            for (p = 3; p < 128; p = p + 1) begin
                if ((p & (p - 1)) != 0) begin
                    data_positions[7*k +: 7] = p[6:0];
                    k = k + 1;
                end
            end
        end
    endfunction

    // Code positions with syndrome bit i set
    function [7*128-1:0] syndrome_masks;
        input integer unused;
        integer i, p;
        begin
            for (i = 0; i < 7; i = i + 1)
                for (p = 0; p < 128; p = p + 1)
                    syndrome_masks[128*i + p] = p[i];
        end
    endfunction

    localparam [7*120-1:0] POSITION = data_positions(0);
    localparam [7*128-1:0] SYNDROME = syndrome_masks(0);

    // syndrome and raw data
    wire [6:0]   syndrome;
    wire [119:0] raw_data;
    wire         parity_error = ^code;

    genvar i, k;

    generate
        for (i = 0; i < 7; i = i + 1) begin : check
            assign syndrome[i] = ^(code & SYNDROME[128*i +: 128]);
        end

        for (k = 0; k < 120; k = k + 1) begin : extract
            assign raw_data[k] = code[POSITION[7*k +: 7]];
        end
    endgenerate

    // capture
    reg [119:0] held_data;
    reg [6:0]   held_syndrome;
    reg         held_parity_error;

    always @(posedge clk) begin
        if (capture) begin
            held_data <= raw_data;
            held_syndrome <= syndrome;
            held_parity_error <= parity_error;
        end
    end

    // correction
    generate
        for (k = 0; k < 120; k = k + 1) begin : correct
            assign data[k] = held_data[k] ^ (held_parity_error && held_syndrome == POSITION[7*k +: 7]);
        end
    endgenerate

    assign corrected = held_parity_error;
    assign uncorrectable = !held_parity_error && held_syndrome != 7'd0;

endmodule
