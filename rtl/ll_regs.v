// Link-layer registers behind the AHB handshake: CTRL, STATUS, ERROR and seven 16-bit
// saturating counters. An access is served in the cycle that access is high, from the
// request captured by the handshake. A write to a counter clears it and wins over an
// event in the same cycle, while an event wins over a write of 1 to its ERROR bit.
module ll_regs (
    input  wire        clk,
    input  wire        rst_n,

    // access from the handshake
    input  wire        access,
    input  wire        access_write,
    input  wire [3:0]  access_index,
    input  wire [6:0]  access_wdata,
    output reg  [31:0] read_data,

    // events
    input  wire        ev_crc,
    input  wire        ev_protocol,
    input  wire        ev_credit,
    input  wire        ev_retry_sent,
    input  wire        ev_replay,
    input  wire        ev_ecc_corrected,
    input  wire        ev_ecc_uncorrectable,
    input  wire        ev_sequence,
    input  wire        ev_tx_flit,
    input  wire        ev_rx_flit,

    // status
    input  wire        link_down,
    input  wire        rx_retry_wait,
    input  wire        replaying,
    input  wire        rate,
    input  wire        switching,
    input  wire [7:0]  unacked,
    input  wire [7:0]  ndr_credits,
    input  wire [7:0]  drs_credits,

    // CRC injection
    output reg         inject_crc,
    input  wire        inject_crc_done
);

    localparam [3:0] INDEX_CTRL    = 4'd1;
    localparam [3:0] INDEX_STATUS  = 4'd2;
    localparam [3:0] INDEX_ERROR   = 4'd3;
    localparam [3:0] INDEX_COUNTER = 4'd4;
    localparam       COUNTERS      = 7;

    wire        write_ctrl;
    wire        write_error;
    wire        link_down_event;
    wire [6:0]  error_events;
    wire [6:0]  counter_events;
    reg  [6:0]  error_bits;
    reg         link_down_reg;
    reg  [15:0] counter [0:COUNTERS-1];

    assign write_ctrl  = access & access_write & (access_index == INDEX_CTRL);
    assign write_error = access & access_write & (access_index == INDEX_ERROR);

    // CTRL
    always @(posedge clk) begin
        if (!rst_n)
            inject_crc <= 1'b0;
        else if (write_ctrl & access_wdata[0])
            inject_crc <= 1'b1;
        else if (inject_crc_done)
            inject_crc <= 1'b0;
    end

    // ERROR. LINK_DOWN is set when the link goes down rather than while it is down, so
    // that a write of 1 can clear it.
    always @(posedge clk) begin
        if (!rst_n)
            link_down_reg <= 1'b0;
        else
            link_down_reg <= link_down;
    end

    assign link_down_event = link_down & ~link_down_reg;

    assign error_events = {
        link_down_event,
        ev_credit,
        ev_protocol,
        ev_sequence,
        ev_ecc_uncorrectable,
        ev_ecc_corrected,
        ev_crc
    };

    always @(posedge clk) begin
        if (!rst_n)
            error_bits <= 7'd0;
        else if (write_error)
            error_bits <= (error_bits & ~access_wdata) | error_events;
        else
            error_bits <= error_bits | error_events;
    end

    // counters, in address order from 0x010
    assign counter_events = {
        ev_rx_flit,
        ev_tx_flit,
        ev_ecc_uncorrectable,
        ev_ecc_corrected,
        ev_replay,
        ev_retry_sent,
        ev_crc
    };

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : g_counter
            wire clear = access & access_write & (access_index == INDEX_COUNTER + k);

            always @(posedge clk) begin
                if (!rst_n)
                    counter[k] <= 16'd0;
                else if (clear)
                    counter[k] <= 16'd0;
                else if (counter_events[k] & (counter[k] != 16'hFFFF))
                    counter[k] <= counter[k] + 16'd1;
            end
        end
    endgenerate

    // read
    always @(*) begin
        case (access_index)
            INDEX_CTRL:
                read_data = {31'd0, inject_crc};
            INDEX_STATUS:
                read_data = {drs_credits, ndr_credits, unacked, 3'd0, switching, rate, replaying, rx_retry_wait, link_down};
            INDEX_ERROR:
                read_data = {25'd0, error_bits};
            4'd4:
                read_data = {16'd0, counter[0]};
            4'd5:
                read_data = {16'd0, counter[1]};
            4'd6:
                read_data = {16'd0, counter[2]};
            4'd7:
                read_data = {16'd0, counter[3]};
            4'd8:
                read_data = {16'd0, counter[4]};
            4'd9:
                read_data = {16'd0, counter[5]};
            4'd10:
                read_data = {16'd0, counter[6]};
            default:
                read_data = 32'd0;
        endcase
    end

endmodule
