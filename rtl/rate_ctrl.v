// Rate-switch handshake with the PHY. When the synchronized phy_rate_sel differs from
// the current selection, the ports close for 8 cycles so that the receive pipeline drains,
// then the mux select changes. Once the new branch's enable has been seen in clk_ll and
// 4 more cycles have passed, phy_rate_ack takes the new value and the ports open again.
// The closed flag's next value goes out as well, for the port enables' local copies, and
// the register hold, for the link side of the register handshake.
module rate_ctrl (
    input  wire clk,
    input  wire rst_n,
    input  wire ack_rst_n,
    input  wire phy_rate_sel,
    input  wire enable_a,
    input  wire enable_b,
    output wire mux_select,
    output wire phy_rate_ack,
    output reg  ports_closed,
    output reg  closed_next,
    output wire access_hold,
    output wire rate
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] DRAIN  = 2'd1;
    localparam [1:0] SWITCH = 2'd2;
    localparam [1:0] SETTLE = 2'd3;

    wire rate_seen;
    wire enable_a_seen;
    wire enable_b_seen;
    wire new_seen;
    wire old_seen;
    reg  [1:0] state;
    reg  [2:0] count;
    reg  select_reg;
    reg  ack_reg;
    reg  running;

    // synchronizers
    sync_2ff u_sync_rate (
        .clk (clk),
        .d   (phy_rate_sel),
        .q   (rate_seen)
    );

    sync_2ff u_sync_enable_a (
        .clk (clk),
        .d   (enable_a),
        .q   (enable_a_seen)
    );

    sync_2ff u_sync_enable_b (
        .clk (clk),
        .d   (enable_b),
        .q   (enable_b_seen)
    );

    assign new_seen = select_reg ? enable_b_seen : enable_a_seen;
    assign old_seen = select_reg ? enable_a_seen : enable_b_seen;

    // Selection and ack load the synchronized pin during the reset cycles and in the first
    // cycle after them (running low). The synchronizer held a stale value while clk_ll was
    // stopped and has flushed only by then.
    always @(posedge clk) begin
        if (!rst_n) begin
            running      <= 1'b0;
            state        <= IDLE;
            count        <= 3'd0;
            select_reg   <= rate_seen;
            ack_reg      <= rate_seen;
        end else if (!running) begin
            running    <= 1'b1;
            select_reg <= rate_seen;
            ack_reg    <= rate_seen;
        end else begin
            case (state)
                IDLE: begin
                    if (rate_seen != select_reg) begin
                        state        <= DRAIN;
                        count        <= 3'd0;
                    end
                end

                // a request withdrawn before the select changes costs nothing
                DRAIN: begin
                    if (rate_seen == select_reg) begin
                        state        <= IDLE;
                    end else if (count == 3'd7) begin
                        state      <= SWITCH;
                        select_reg <= ~select_reg;
                    end else begin
                        count <= count + 3'd1;
                    end
                end

                SWITCH: begin
                    if (new_seen & ~old_seen) begin
                        state <= SETTLE;
                        count <= 3'd0;
                    end
                end

                SETTLE: begin
                    if (count == 3'd3) begin
                        state        <= IDLE;
                        ack_reg      <= select_reg;
                    end else begin
                        count <= count + 3'd1;
                    end
                end
            endcase
        end
    end

    // The ports close on leaving IDLE and open on returning to it.
    always @(*) begin
        closed_next = ports_closed;
        if (!rst_n)
            closed_next = 1'b0;
        else if (running)
            case (state)
                IDLE:    if (rate_seen != select_reg) closed_next = 1'b1;
                DRAIN:   if (rate_seen == select_reg) closed_next = 1'b0;
                SETTLE:  if (count == 3'd3) closed_next = 1'b0;
                default: closed_next = ports_closed;
            endcase
    end

    always @(posedge clk)
        ports_closed <= closed_next;

    // The mux follows the pin while the link layer is in reset, clk_ll stopped or not,
    // so that it starts on the rate that the PHY selects.
    assign mux_select = (rst_n & running) ? select_reg : phy_rate_sel;

    // No register access starts in the last DRAIN cycle, at whose end the mux select
    // changes, nor in SWITCH, which lasts until the new branch's enable has been seen
    // after the restart. None is then pending while clk_ll is stopped, and the
    // handshake's request has been sampled again before the next one starts.
    assign access_hold = (state == SWITCH) | ((state == DRAIN) & (count == 3'd7));

    // ports
    // The ack's reset gate comes from a synchronizer of its own beside the pin.
    assign phy_rate_ack = ack_reg & ack_rst_n & running;
    assign rate = select_reg;

endmodule
