// Another domain's reset for logic that it does not clear. The reset synchronizer
// keeps an assertion that comes while this clock is stopped, and two more flops make
// the assertion as well as the release synchronous to this clock, so that logic which
// reads the copy as data takes it on one edge.
module reset_copy (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    wire held_n;
    wire seen_n;

    reset_sync u_hold (
        .clk       (clk),
        .rst_in_n  (rst_in_n),
        .test_mode (1'b0),
        .rst_out_n (held_n)
    );

    sync_2ff u_sync (
        .clk (clk),
        .d   (held_n),
        .q   (seen_n)
    );

    // scan bypass
    assign rst_out_n = test_mode ? rst_in_n : seen_n;

endmodule
