// Credits and acks around the packer.
// The S2M credits that the host grants are held here and spent by the packer,
// and the M2S credits and acks that we owe the host collect here until a
// header flit or LLCRD carries them. Each update that waits on the packer's
// decision is a late select between values prepared from registers, which
// keeps the decision loop short.
module credit_tracker #(
    parameter DEPTH      = 4,
    parameter RX_CREDITS = 24
) (
    input  wire             clk,
    input  wire             rst_n,

    // receive group
    input  wire             rx_accept,
    input  wire [3:0]       rx_rsp_crd,
    input  wire [3:0]       rx_data_crd,
    input  wire             m2s_req_fire,
    input  wire             m2s_rwd_fire,

    // packer, counts as thermometer codes
    output wire [DEPTH-1:0] ndr_credit,
    output wire [DEPTH-1:0] drs_credit,
    input  wire [DEPTH-1:0] ndr_take,
    input  wire [DEPTH-1:0] drs_take,
    output wire [3:0]       ack_return,
    output wire [3:0]       req_return,
    output wire [3:0]       rwd_return,
    output wire             llcrd_due,
    input  wire             returned,

    // status
    output wire [7:0]       ndr_credits,
    output wire [7:0]       drs_credits
);

    localparam OWED_BITS = ($clog2(RX_CREDITS + 1) < 4) ? 4 : $clog2(RX_CREDITS + 1);
    localparam [OWED_BITS-1:0] OWED_LIMIT = 15;

    // Add the grant with saturation, then take the spend. Spends are at most
    // DEPTH, so only the low three bits are selected late and the upper five
    // follow the borrow.
    function [7:0] held_next;
        input [7:0]       held;
        input [3:0]       grant;
        input [DEPTH-1:0] take;
        reg   [8:0]       sum;
        reg   [7:0]       base;
        reg   [DEPTH:0]   spend;
        reg   [3:0]       low;
        integer           k;
        begin
            sum = {1'b0, held} + {5'd0, grant};
            base = sum[8] ? 8'hFF : sum[7:0];
            spend = {take, 1'b1} & ~{1'b0, take};
            low = 4'd0;
            for (k = 0; k <= DEPTH; k = k + 1)
                low = low | ({4{spend[k]}} & ({1'b0, base[2:0]} - k[3:0]));
            held_next = {low[3] ? base[7:3] - 5'd1 : base[7:3], low[2:0]};
        end
    endfunction

    // S2M credits held
    reg [7:0] ndr_held;
    reg [7:0] drs_held;

    wire [3:0] ndr_grant = rx_accept ? rx_rsp_crd : 4'd0;
    wire [3:0] drs_grant = rx_accept ? rx_data_crd : 4'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            ndr_held <= 8'd0;
            drs_held <= 8'd0;
        end else begin
            ndr_held <= held_next(ndr_held, ndr_grant, ndr_take);
            drs_held <= held_next(drs_held, drs_grant, drs_take);
        end
    end

    genvar level;
    generate
        for (level = 1; level <= DEPTH; level = level + 1) begin : credit_flag
            assign ndr_credit[level-1] = ndr_held >= level;
            assign drs_credit[level-1] = drs_held >= level;
        end
    endgenerate

    assign ndr_credits = ndr_held;
    assign drs_credits = drs_held;

    // M2S credits and acks owed
    reg [OWED_BITS-1:0] req_owed;
    reg [OWED_BITS-1:0] rwd_owed;
    reg [7:0]           ack_owed;

    wire req_many = req_owed > OWED_LIMIT;
    wire rwd_many = rwd_owed > OWED_LIMIT;
    wire ack_many = ack_owed > 8'd15;

    assign req_return = req_many ? 4'hF : req_owed[3:0];
    assign rwd_return = rwd_many ? 4'hF : rwd_owed[3:0];
    assign ack_return = ack_many ? 4'hF : ack_owed[3:0];

    wire [OWED_BITS-1:0] req_left = req_many ? req_owed - OWED_LIMIT : {OWED_BITS{1'b0}};
    wire [OWED_BITS-1:0] rwd_left = rwd_many ? rwd_owed - OWED_LIMIT : {OWED_BITS{1'b0}};
    wire [7:0]           ack_left = ack_many ? ack_owed - 8'd15 : 8'd0;

    wire [OWED_BITS-1:0] req_fire = {{OWED_BITS-1{1'b0}}, m2s_req_fire};
    wire [OWED_BITS-1:0] rwd_fire = {{OWED_BITS-1{1'b0}}, m2s_rwd_fire};
    wire [7:0]           ack_fire = {7'd0, rx_accept};

    always @(posedge clk) begin
        if (!rst_n) begin
            req_owed <= RX_CREDITS[OWED_BITS-1:0];
            rwd_owed <= RX_CREDITS[OWED_BITS-1:0];
            ack_owed <= 8'd0;
        end else begin
            req_owed <= returned ? req_left + req_fire : req_owed + req_fire;
            rwd_owed <= returned ? rwd_left + rwd_fire : rwd_owed + rwd_fire;
            ack_owed <= returned ? ack_left + ack_fire : ack_owed + ack_fire;
        end
    end

    assign llcrd_due = (req_owed != 0) | (rwd_owed != 0) | (ack_owed >= 8'd8);

endmodule
