// Four-phase request and acknowledge between clk_fab and clk_ll. The link side captures
// the request data when it sees request, serves the access a cycle later with the response
// registered, and then raises acknowledge. Request falls when acknowledge is seen and
// acknowledge falls when request is seen low, and either reset clears both sides.
module cdc_handshake #(
    parameter REQUEST_WIDTH  = 12,
    parameter RESPONSE_WIDTH = 32
) (
    // fabric side
    input  wire                      clk_fab,
    input  wire                      fab_rst_n,
    input  wire                      fab_link_rst_n,
    input  wire                      fab_start,
    input  wire [REQUEST_WIDTH-1:0]  fab_request,
    output wire                      fab_busy,
    output wire                      fab_done,
    output wire [RESPONSE_WIDTH-1:0] fab_response,

    // link side
    input  wire                      clk_ll,
    input  wire                      ll_rst_n,
    input  wire                      ll_fab_rst_n,
    input  wire                      ll_hold,
    output wire                      ll_access,
    output reg  [REQUEST_WIDTH-1:0]  ll_request,
    input  wire [RESPONSE_WIDTH-1:0] ll_response
);

    wire fab_reset_n;
    wire ll_reset_n;
    wire acknowledge_seen;
    wire request_seen;
    wire ll_start;
    reg  request_reg;
    reg  acknowledge_reg;
    reg  pending_reg;
    reg  [RESPONSE_WIDTH-1:0] response_reg;

    // fabric side
    assign fab_reset_n = fab_rst_n & fab_link_rst_n;

    sync_2ff u_sync_acknowledge (
        .clk (clk_fab),
        .d   (acknowledge_reg),
        .q   (acknowledge_seen)
    );

    always @(posedge clk_fab) begin
        if (!fab_reset_n)
            request_reg <= 1'b0;
        else if (fab_start)
            request_reg <= 1'b1;
        else if (acknowledge_seen)
            request_reg <= 1'b0;
    end

    assign fab_busy = request_reg | acknowledge_seen;
    assign fab_done = request_reg & acknowledge_seen;
    assign fab_response = response_reg;

    // link side
    assign ll_reset_n = ll_rst_n & ll_fab_rst_n;

    sync_2ff u_sync_request (
        .clk (clk_ll),
        .d   (request_reg),
        .q   (request_seen)
    );

    // No access starts while ll_hold is high, around the clock stop of a rate switch, so
    // none is pending when clk_ll stops, and request_seen has been sampled again after
    // the restart before the next one starts. A fabric reset in the stop is then seen
    // in time.
    assign ll_start = request_seen & ~pending_reg & ~acknowledge_reg & ~ll_hold;

    always @(posedge clk_ll) begin
        if (!ll_reset_n) begin
            pending_reg     <= 1'b0;
            acknowledge_reg <= 1'b0;
        end else begin
            pending_reg <= ll_start;
            if (pending_reg)
                acknowledge_reg <= 1'b1;
            else if (!request_seen)
                acknowledge_reg <= 1'b0;
        end
    end

    always @(posedge clk_ll) begin
        if (ll_start)
            ll_request <= fab_request;
    end

    always @(posedge clk_ll) begin
        if (pending_reg)
            response_reg <= ll_response;
    end

    assign ll_access = pending_reg;

endmodule
