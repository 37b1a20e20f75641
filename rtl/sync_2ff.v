// Two-flop synchronizer, no reset
module sync_2ff (
    input  wire clk,
    input  wire d,
    output wire q
);

    reg stage1_reg;
    reg stage2_reg;

    always @(posedge clk) begin
        stage1_reg <= d;
        stage2_reg <= stage1_reg;
    end

    assign q = stage2_reg;

endmodule
