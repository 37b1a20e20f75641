// Transmit packer, decision in T0 and assembly in T1.
// Every cycle that the pipe advances we pick the next committed all-data
// flit, else a header flit with as many DRS and NDR as the queues, credits
// and replay space allow, else an LLCRD when credits or acks are owed.
// Counts in the decision are thermometer codes, so the least of several is
// an AND and each counter update is a short select.
module tx_packer #(
    parameter DEPTH = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                test_mode,

    // output side
    input  wire                pipe_advance,
    input  wire                packer_stop,
    input  wire                ports_closed,
    input  wire [8:0]          replay_used,
    output reg                 asm_valid,
    output wire [511:0]        asm_body,
    output reg                 asm_inject,
    output reg                 asm_header,
    output wire                packer_busy,

    // CTRL.INJECT_CRC
    input  wire                inject_crc,
    output reg                 inject_crc_done,

    // header queues
    input  wire [DEPTH-1:0]    ndr_avail,
    input  wire [DEPTH*30-1:0] ndr_window,
    output wire [DEPTH-1:0]    ndr_take,
    input  wire [DEPTH-1:0]    drs_avail,
    input  wire [DEPTH*40-1:0] drs_window,
    output wire [DEPTH-1:0]    drs_take,

    // credit tracker
    input  wire [DEPTH-1:0]    ndr_credit,
    input  wire [DEPTH-1:0]    drs_credit,
    input  wire [3:0]          ack_return,
    input  wire [3:0]          req_return,
    input  wire [3:0]          rwd_return,
    input  wire                llcrd_due,
    output wire                returned,

    // staging buffer
    output wire                stage_read,
    input  wire [511:0]        stage_line
);

    localparam DRS_BITS = 40;
    localparam NDR_BITS = 30;

    // Flit bit of DRS i. DRS go first in every slot, two in the H-slot and
    // three in each G-slot, so their places do not depend on the NDR count.
    function integer drs_place;
        input integer index;
        begin
            if (index < 2)
                drs_place = 32 + DRS_BITS * index;
            else
                drs_place = 128 * ((index - 2) / 3 + 1) + DRS_BITS * ((index - 2) % 3);
        end
    endfunction

    // Flit bit of NDR j in a header flit with d DRS
    function integer ndr_place;
        input integer drs_total;
        input integer index;
        integer slot;
        integer slot_bits;
        integer base;
        integer drs_left;
        integer ndr_left;
        integer drs_here;
        integer room;
        begin
            ndr_place = 0;
            drs_left = drs_total;
            ndr_left = index;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                slot_bits = (slot == 0) ? 96 : 128;
                base = (slot == 0) ? 32 : 128 * slot;
                drs_here = (drs_left < slot_bits / DRS_BITS) ? drs_left : slot_bits / DRS_BITS;
                room = (slot_bits - DRS_BITS * drs_here) / NDR_BITS;
                if (ndr_left >= 0 && ndr_left < room)
                    ndr_place = base + DRS_BITS * drs_here + NDR_BITS * ndr_left;
                ndr_left = ndr_left - room;
                drs_left = drs_left - drs_here;
            end
        end
    endfunction

    // decision (T0)
    reg [DEPTH-1:0] commit;
    reg             dec_valid;

    wire go = pipe_advance & ~packer_stop & ~ports_closed;
    wire data_due = commit[0];

    // Free replay entries are 253 - replay_used. A header flit with k DRS
    // needs k + 1 of them and must leave 2 for LLCRDs.
    wire [DEPTH:0] hdr_room;
    wire           llcrd_room = replay_used <= 9'd252;

    genvar k;
    generate
        for (k = 0; k <= DEPTH; k = k + 1) begin : replay_room
            localparam [8:0] LIMIT = 250 - k;
            assign hdr_room[k] = replay_used <= LIMIT;
        end
    endgenerate

    wire [DEPTH-1:0] drs_fit = drs_avail & drs_credit & hdr_room[DEPTH:1];
    wire [DEPTH-1:0] ndr_fit = ndr_avail & ndr_credit;
    wire             hdr_ok = drs_fit[0] | (ndr_fit[0] & hdr_room[0]);

    wire pick_data = go & data_due;
    wire pick_hdr = go & ~data_due & hdr_ok;
    wire pick_llcrd = go & ~data_due & ~hdr_ok & llcrd_due & llcrd_room;
    // inject_crc is still high in the cycle of the done pulse, so the pulse
    // itself keeps the next header flit from being marked too.
    wire mark = pick_hdr & inject_crc & ~inject_crc_done;

    assign drs_take = drs_fit & {DEPTH{pick_hdr}};
    assign ndr_take = ndr_fit & {DEPTH{pick_hdr}};
    assign returned = pick_hdr | pick_llcrd;
    assign stage_read = pick_data;

    always @(posedge clk) begin
        if (!rst_n) begin
            commit <= {DEPTH{1'b0}};
            inject_crc_done <= 1'b0;
        end else begin
            commit <= (pick_data ? commit >> 1 : commit) | drs_take;
            inject_crc_done <= mark;
        end
    end

    // T0 register
    reg                      dec_data;
    reg                      dec_llcrd;
    reg                      dec_inject;
    reg [DEPTH-1:0]          dec_drs;
    reg [DEPTH-1:0]          dec_ndr;
    reg [DEPTH*DRS_BITS-1:0] dec_drs_hdr;
    reg [DEPTH*NDR_BITS-1:0] dec_ndr_hdr;
    reg [3:0]                dec_ack;
    reg [3:0]                dec_req;
    reg [3:0]                dec_rwd;

    always @(posedge clk) begin
        if (!rst_n)
            dec_valid <= 1'b0;
        else if (pipe_advance)
            dec_valid <= pick_data | pick_hdr | pick_llcrd;
    end

    // T0 and T1 data registers share one clock gate
    wire pipe_clk;

    clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_advance),
        .test_enable (test_mode),
        .gated_clk   (pipe_clk)
    );

    always @(posedge pipe_clk) begin
        dec_data <= pick_data;
        dec_llcrd <= pick_llcrd;
        dec_inject <= mark;
        dec_drs <= drs_take;
        dec_ndr <= ndr_take;
        dec_drs_hdr <= drs_window;
        dec_ndr_hdr <= ndr_window;
        dec_ack <= ack_return;
        dec_req <= req_return;
        dec_rwd <= rwd_return;
    end

    // slot formats (T1)
    reg [2:0] drs_count;
    reg [2:0] ndr_count;
    reg [2:0] drs_left;
    reg [2:0] ndr_left;
    reg [2:0] drs_here;
    reg [2:0] ndr_here;
    reg [2:0] ndr_room;
    reg [2:0] h_format;
    reg [11:0] g_format;

    integer bit_index;

    always @(*) begin
        drs_count = 3'd0;
        ndr_count = 3'd0;
        for (bit_index = 0; bit_index < DEPTH; bit_index = bit_index + 1) begin
            drs_count = drs_count + {2'd0, dec_drs[bit_index]};
            ndr_count = ndr_count + {2'd0, dec_ndr[bit_index]};
        end
    end

    integer s;

    always @(*) begin
        drs_left = drs_count;
        ndr_left = ndr_count;
        h_format = 3'd0;
        g_format = 12'd0;
        for (s = 0; s < 4; s = s + 1) begin
            if (s == 0)
                drs_here = (drs_left > 3'd2) ? 3'd2 : drs_left;
            else
                drs_here = (drs_left > 3'd3) ? 3'd3 : drs_left;
            case (drs_here)
                3'd0:    ndr_room = (s == 0) ? 3'd3 : 3'd4;
                3'd1:    ndr_room = (s == 0) ? 3'd1 : 3'd2;
                3'd2:    ndr_room = (s == 0) ? 3'd0 : 3'd1;
                default: ndr_room = 3'd0;
            endcase
            ndr_here = (ndr_left > ndr_room) ? ndr_room : ndr_left;
            if (s == 0) begin
                case (drs_here)
                    3'd0:    h_format = ndr_here;
                    3'd1:    h_format = 3'b100 | ndr_here;
                    default: h_format = 3'b110;
                endcase
            end else begin
                case (drs_here)
                    3'd0:    g_format[4*s-4 +: 4] = {1'b0, ndr_here};
                    3'd1:    g_format[4*s-4 +: 4] = 4'b0101 + {1'b0, ndr_here};
                    3'd2:    g_format[4*s-4 +: 4] = 4'b1000 + {1'b0, ndr_here};
                    default: g_format[4*s-4 +: 4] = 4'b1010;
                endcase
            end
            drs_left = drs_left - drs_here;
            ndr_left = ndr_left - ndr_here;
        end
    end

    // message placement (T1)
    wire [DEPTH:0] drs_exact = {dec_drs, 1'b1} & ~{1'b0, dec_drs};
    reg  [511:0]   payload;

    integer i;
    integer j;
    integer d;

    always @(*) begin
        payload = 512'd0;
        for (i = 0; i < DEPTH; i = i + 1)
            payload[drs_place(i) +: DRS_BITS] = {DRS_BITS{dec_drs[i]}} & dec_drs_hdr[DRS_BITS*i +: DRS_BITS];
        for (d = 0; d <= DEPTH; d = d + 1)
            for (j = 0; j < DEPTH; j = j + 1)
                payload[ndr_place(d, j) +: NDR_BITS] = payload[ndr_place(d, j) +: NDR_BITS]
                    | ({NDR_BITS{drs_exact[d] & dec_ndr[j]}} & dec_ndr_hdr[NDR_BITS*j +: NDR_BITS]);
    end

    // An LLCRD has no messages, so it differs from an empty header flit only
    // in Type. An all-data flit has no messages either, and its acks and
    // credits are masked here, so its header body is zero and the staged
    // line can be ORed in after the register.
    wire [11:0] returns = {dec_rwd, dec_req, dec_ack} & {12{~dec_data}};
    wire [511:0] flit = {payload[511:32], returns[11:4], 4'd0,
                         g_format, h_format, returns[3:0], dec_llcrd};

    // T1 register
    reg [511:0] hdr_body;

    always @(posedge clk) begin
        if (!rst_n)
            asm_valid <= 1'b0;
        else if (pipe_advance)
            asm_valid <= dec_valid;
    end

    always @(posedge pipe_clk) begin
        asm_header <= ~dec_llcrd;
        asm_inject <= dec_inject;
        hdr_body <= flit;
    end

    assign asm_body = hdr_body | stage_line;
    assign packer_busy = dec_valid | asm_valid;

endmodule
