// (128,120) SEC-DED encoder for one replay macro word
module secded_encode (
    input  wire [119:0] data,
    output wire [127:0] code
);

    // Data bit k goes to the k-th code position that is not a power of two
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

    localparam [7*120-1:0] POSITION = data_positions(0);

    // Data bits behind each check bit
    function [7*120-1:0] check_masks;
        input integer unused;
        integer i, k;
        begin
            for (i = 0; i < 7; i = i + 1)
                for (k = 0; k < 120; k = k + 1)
                    check_masks[120*i + k] = POSITION[7*k + i];
        end
    endfunction

    // Bit 0 covers the whole word. Folding the check bits into it leaves the data
    // bits whose position has an even number of ones, so it needs no second level.
    function [119:0] parity_mask;
        input integer unused;
        integer k, i;
        reg ones;
        begin
            for (k = 0; k < 120; k = k + 1) begin
                ones = 1'b0;
                for (i = 0; i < 7; i = i + 1)
                    ones = ones ^ POSITION[7*k + i];
                parity_mask[k] = ~ones;
            end
        end
    endfunction

    localparam [7*120-1:0] CHECK = check_masks(0);
    localparam [119:0] PARITY = parity_mask(0);

    genvar k, i;

    generate
        for (k = 0; k < 120; k = k + 1) begin : place
            assign code[POSITION[7*k +: 7]] = data[k];
        end

        for (i = 0; i < 7; i = i + 1) begin : check
            assign code[1 << i] = ^(data & CHECK[120*i +: 120]);
        end
    endgenerate

    assign code[0] = ^(data & PARITY);

endmodule
