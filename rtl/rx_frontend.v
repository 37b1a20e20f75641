// The receive front end holds the west port register, checks the CRC, recognises RETRY
// flits and keeps the sequence numbers. The flit is registered at the pins (R1) and its
// control fields are decoded into R2, while crc16_tree works on the same flit alongside.
// In R3 a good RETRY flit is taken in every state, a bad CRC in the normal state moves us
// to retry-wait, and any other good flit is accepted only in the normal state with inseq
// equal to eseq.
module rx_frontend (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_down,

    input  wire [527:0] rx_flit_data,
    input  wire         rx_flit_valid,

    input  wire [15:0]  crc,
    input  wire         all_data_due,
    output wire [511:0] r1_body,
    output wire         flit_accept,

    output reg          rx_accept,
    output reg  [3:0]   rx_ak,
    output reg  [3:0]   rx_rsp_crd,
    output reg  [3:0]   rx_data_crd,
    output reg          rx_retry_req,
    output reg  [7:0]   rx_retry_req_seq,
    output reg          rx_retry_ack,
    output reg          rx_enter_wait,
    output reg  [7:0]   rx_eseq,
    output reg          rx_retry_wait,
    output reg          ev_crc
);

    localparam [15:0]  RETRY_REQ_CODE  = 16'h1101;
    localparam [15:0]  RETRY_ACK_CODE  = 16'h2101;
    localparam [383:0] RETRY_SIGNATURE = {48{8'hA5}};

    // R1 west port register
    reg [527:0] r1_flit;
    reg         r1_valid;

    always @(posedge clk) begin
        r1_flit <= rx_flit_data;
    end

    always @(posedge clk) begin
        if (!rst_n)
            r1_valid <= 1'b0;
        else
            r1_valid <= rx_flit_valid;
    end

    assign r1_body = r1_flit[511:0];

    // R2 CRC and control fields
    wire signature = (r1_flit[511:128] == RETRY_SIGNATURE);

    reg        r2_valid;
    reg [15:0] r2_crc;
    reg        r2_retry_req;
    reg        r2_retry_ack;
    reg [7:0]  r2_seq;
    reg [3:0]  r2_ak;
    reg [3:0]  r2_rsp_crd;
    reg [3:0]  r2_data_crd;

    always @(posedge clk) begin
        r2_crc <= r1_flit[527:512];
        r2_retry_req <= signature & (r1_flit[15:0] == RETRY_REQ_CODE);
        r2_retry_ack <= signature & (r1_flit[15:0] == RETRY_ACK_CODE);
        r2_seq <= r1_flit[39:32];
        r2_ak <= r1_flit[4:1];
        r2_rsp_crd <= r1_flit[23:20];
        r2_data_crd <= r1_flit[31:28];
    end

    always @(posedge clk) begin
        if (!rst_n)
            r2_valid <= 1'b0;
        else
            r2_valid <= r1_valid;
    end

    // R3 classification and acceptance
    reg  [7:0] inseq;

    wire live       = r2_valid & ~link_down;
    wire crc_good   = (crc == r2_crc);
    wire good       = live & crc_good;
    wire bad        = live & ~crc_good;
    wire retry_flit = r2_retry_req | r2_retry_ack;
    wire retryable  = good & ~retry_flit & ~rx_retry_wait;
    wire in_order   = (inseq == rx_eseq);
    wire duplicate  = retryable & ~in_order;
    wire retry_ack  = good & r2_retry_ack;
    wire enter_wait = bad & ~rx_retry_wait;

    assign flit_accept = retryable & in_order;

    // sequence state
    always @(posedge clk) begin
        if (!rst_n) begin
            rx_eseq <= 8'd0;
            inseq <= 8'd0;
            rx_retry_wait <= 1'b0;
        end else begin
            if (flit_accept)
                rx_eseq <= rx_eseq + 8'd1;

            if (retry_ack)
                inseq <= r2_seq;
            else if (flit_accept | duplicate)
                inseq <= inseq + 8'd1;

            if (enter_wait)
                rx_retry_wait <= 1'b1;
            else if (retry_ack)
                rx_retry_wait <= 1'b0;
        end
    end

    // events and acks
    always @(posedge clk) begin
        if (!rst_n) begin
            rx_accept <= 1'b0;
            rx_retry_req <= 1'b0;
            rx_retry_ack <= 1'b0;
            rx_enter_wait <= 1'b0;
            ev_crc <= 1'b0;
        end else begin
            rx_accept <= flit_accept;
            rx_retry_req <= good & r2_retry_req;
            rx_retry_ack <= retry_ack & rx_retry_wait;
            rx_enter_wait <= enter_wait;
            ev_crc <= bad;
        end
    end

    // An all-data flit has no header, so it returns no acks or credits.
    wire header_fields = flit_accept & ~all_data_due;

    always @(posedge clk) begin
        rx_ak <= header_fields ? r2_ak : 4'd0;
        rx_rsp_crd <= header_fields ? r2_rsp_crd : 4'd0;
        rx_data_crd <= header_fields ? r2_data_crd : 4'd0;
        rx_retry_req_seq <= r2_seq;
    end

endmodule
