// Glitch-free rate mux for clk_ll, and the scan test muxes of clk_ll and clk_fab.
// Each rate clock has its own ICG, and the two gated clocks are joined by one OR gate.
// A branch opens only after the other branch's enable has been seen low through a
// synchronizer on its own clock, and it closes as soon as its select is seen to go away.
// The ICG latch takes the enable while the clock is low, so every pulse is whole.
module clock_mux (
    input  wire clk_ra,
    input  wire clk_rb,
    input  wire clk_scan,
    input  wire clk_fab,
    input  wire test_mode,
    input  wire rst_n,
    input  wire select,
    output wire clk_ll,
    output wire clk_fab_tree,
    output reg  enable_a,
    output reg  enable_b
);

    // A branch opens on the sixth (A) or third (B) clear sample in a row, clear meaning its
    // own select and the other branch's enable low. Each window must be longer than its own
    // period plus two periods of the other clock, so that a select that changes while both
    // branches are closed, as it can around a reset, never opens both (6 x 888.9 ps and
    // 3 x 1777.8 ps are both 5.3 ns).
    localparam [2:0] LAST_A = 3'd5;
    localparam [1:0] LAST_B = 2'd2;

    wire rst_a_n;
    wire rst_b_n;
    wire select_seen_a;
    wire select_seen_b;
    wire enable_b_seen;
    wire enable_a_seen;
    wire clear_a;
    wire clear_b;
    wire clk_a_gated;
    wire clk_b_gated;
    wire clk_joined;
    wire test_mode_n;
    reg  [2:0] count_a;
    reg  [1:0] count_b;

    // branch A, clk_ra
    reset_sync u_reset_a (
        .clk       (clk_ra),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_a_n)
    );

    sync_2ff u_sync_select_a (
        .clk (clk_ra),
        .d   (select),
        .q   (select_seen_a)
    );

    sync_2ff u_sync_enable_b (
        .clk (clk_ra),
        .d   (enable_b),
        .q   (enable_b_seen)
    );

    assign clear_a = ~select_seen_a & ~enable_b_seen;

    always @(posedge clk_ra) begin
        if (!rst_a_n) begin
            count_a  <= 3'd0;
            enable_a <= 1'b0;
        end else begin
            if (!clear_a)
                count_a <= 3'd0;
            else if (count_a != LAST_A)
                count_a <= count_a + 3'd1;
            enable_a <= clear_a & (enable_a | (count_a == LAST_A));
        end
    end

    clock_gate u_gate_a (
        .clk         (clk_ra),
        .enable      (enable_a),
        .test_enable (1'b0),
        .gated_clk   (clk_a_gated)
    );

    // branch B, clk_rb
    reset_sync u_reset_b (
        .clk       (clk_rb),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_b_n)
    );

    sync_2ff u_sync_select_b (
        .clk (clk_rb),
        .d   (select),
        .q   (select_seen_b)
    );

    sync_2ff u_sync_enable_a (
        .clk (clk_rb),
        .d   (enable_a),
        .q   (enable_a_seen)
    );

    assign clear_b = select_seen_b & ~enable_a_seen;

    always @(posedge clk_rb) begin
        if (!rst_b_n) begin
            count_b  <= 2'd0;
            enable_b <= 1'b0;
        end else begin
            if (!clear_b)
                count_b <= 2'd0;
            else if (count_b != LAST_B)
                count_b <= count_b + 2'd1;
            enable_b <= clear_b & (enable_b | (count_b == LAST_B));
        end
    end

    clock_gate u_gate_b (
        .clk         (clk_rb),
        .enable      (enable_b),
        .test_enable (1'b0),
        .gated_clk   (clk_b_gated)
    );

    // join
    OR2x2_ASAP7_75t_R u_join (
        .Y (clk_joined),
        .A (clk_a_gated),
        .B (clk_b_gated)
    );

    // test muxes
    INVx2_ASAP7_75t_R u_test_inv (
        .Y (test_mode_n),
        .A (test_mode)
    );

    AO22x2_ASAP7_75t_R u_test_mux_ll (
        .Y  (clk_ll),
        .A1 (clk_joined),
        .A2 (test_mode_n),
        .B1 (clk_scan),
        .B2 (test_mode)
    );

    AO22x2_ASAP7_75t_R u_test_mux_fab (
        .Y  (clk_fab_tree),
        .A1 (clk_fab),
        .A2 (test_mode_n),
        .B1 (clk_scan),
        .B2 (test_mode)
    );

endmodule
