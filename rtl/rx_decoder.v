// The receive decoder reads the slot formats, extracts the M2S messages and assembles
// RwD lines with their byte enables. The formats are decoded in R2, and in R3 the flit is
// read as an all-data flit when four or more chunks are owed, otherwise by its formats.
// The state commits only on the front end's accept and only when the flit has no format
// error. RwD headers wait in a list of four while their chunks are gathered in a line
// buffer, and each finished line goes to the RwD queue in R4.
module rx_decoder (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire [511:0] r1_body,
    input  wire         flit_accept,
    output wire         all_data_due,

    input  wire [2:0]   req_room,
    input  wire [2:0]   rwd_room,
    output wire [2:0]   req_reserve,
    output wire [2:0]   rwd_reserve,

    output reg  [3:0]   req_write,
    output wire [347:0] req_data,
    output reg          rwd_write,
    output wire [662:0] rwd_data,

    output reg          ev_protocol,
    output reg          ev_credit
);

    localparam [3:0] MEM_WR_PTL = 4'b0010;

    integer s;
    integer k;
    integer b;

    // R2 slot formats for the header reading
    reg [3:0] slot_req;
    reg [3:0] slot_rwd;
    reg [3:0] slot_chunk;
    reg [3:0] slot_partial;
    reg [3:0] slot_bad;
    reg [3:0] format;

    always @(*) begin
        slot_req[0] = ~r1_body[0] & (r1_body[7:5] == 3'b001);
        slot_rwd[0] = ~r1_body[0] & (r1_body[7:5] == 3'b010);
        slot_chunk[0] = 1'b0;
        slot_bad[0] = r1_body[7] | (r1_body[6] & r1_body[5]);
        slot_partial[0] = (r1_body[36:33] == MEM_WR_PTL);
        for (s = 1; s < 4; s = s + 1) begin
            format = r1_body[4*s+4 +: 4];
            slot_req[s] = ~r1_body[0] & (format == 4'b0001);
            slot_rwd[s] = ~r1_body[0] & (format == 4'b0010);
            slot_chunk[s] = ~r1_body[0] & (format == 4'b1111);
            slot_bad[s] = (format != 4'b0000) & (format != 4'b0001) & (format != 4'b0010) & (format != 4'b1111);
            slot_partial[s] = (r1_body[128*s+1 +: 4] == MEM_WR_PTL);
        end
    end

    // Control flits reach commit only as LLCRDs, since the front end takes RETRY flits
    // itself.
    wire format_bad = r1_body[0] ? (r1_body[15:8] != 8'd0) : (slot_bad != 4'd0);

    // ranks and counts in slot order
    reg [7:0] req_rank;
    reg [7:0] rwd_rank;
    reg [7:0] chunk_rank;
    reg [2:0] req_count;
    reg [2:0] rwd_count;
    reg [2:0] partial_count;
    reg [1:0] chunk_count;
    reg [1:0] head_chunks;
    reg       first_partial;
    reg       rwd_seen;

    always @(*) begin
        req_count = 3'd0;
        rwd_count = 3'd0;
        partial_count = 3'd0;
        chunk_count = 2'd0;
        head_chunks = 2'd0;
        first_partial = 1'b0;
        rwd_seen = 1'b0;
        for (s = 0; s < 4; s = s + 1) begin
            req_rank[2*s +: 2] = req_count[1:0];
            rwd_rank[2*s +: 2] = rwd_count[1:0];
            chunk_rank[2*s +: 2] = chunk_count;
            req_count = req_count + {2'd0, slot_req[s]};
            rwd_count = rwd_count + {2'd0, slot_rwd[s]};
            partial_count = partial_count + {2'd0, slot_rwd[s] & slot_partial[s]};
            chunk_count = chunk_count + {1'b0, slot_chunk[s]};
            if (slot_chunk[s] & ~rwd_seen)
                head_chunks = head_chunks + 2'd1;
            if (slot_rwd[s] & ~rwd_seen)
                first_partial = slot_partial[s];
            rwd_seen = rwd_seen | slot_rwd[s];
        end
    end

    reg [511:0] r2_body;
    reg [3:0]   r2_req;
    reg [3:0]   r2_rwd;
    reg [3:0]   r2_chunk;
    reg [3:0]   r2_partial;
    reg         r2_format_bad;
    reg [7:0]   r2_req_rank;
    reg [7:0]   r2_rwd_rank;
    reg [7:0]   r2_chunk_rank;
    reg [2:0]   r2_req_count;
    reg [2:0]   r2_rwd_count;
    reg [2:0]   r2_partial_count;
    reg [1:0]   r2_chunk_count;
    reg [1:0]   r2_head_chunks;
    reg         r2_first_partial;

    always @(posedge clk) begin
        r2_body <= r1_body;
        r2_req <= slot_req;
        r2_rwd <= slot_rwd;
        r2_chunk <= slot_chunk;
        r2_partial <= slot_partial;
        r2_format_bad <= format_bad;
        r2_req_rank <= req_rank;
        r2_rwd_rank <= rwd_rank;
        r2_chunk_rank <= chunk_rank;
        r2_req_count <= req_count;
        r2_rwd_count <= rwd_count;
        r2_partial_count <= partial_count;
        r2_chunk_count <= chunk_count;
        r2_head_chunks <= head_chunks;
        r2_first_partial <= first_partial;
    end

    // headers by slot, H-slot payload from bit 32
    wire [86:0] r2_header [0:3];

    assign r2_header[0] = r2_body[32 +: 87];
    assign r2_header[1] = r2_body[128 +: 87];
    assign r2_header[2] = r2_body[256 +: 87];
    assign r2_header[3] = r2_body[384 +: 87];

    // owed chunks and the RwD headers waiting for data, oldest first
    reg [4:0]  owed;
    reg [2:0]  remaining;
    reg [2:0]  received;
    reg [1:0]  pending_read;
    reg [1:0]  pending_write;
    reg [2:0]  pending_count;
    wire [347:0] pending_header;
    wire [3:0]  pending_partial;
    wire [3:0]  pending_keep;

    assign all_data_due = (owed[4:2] != 3'd0);

    wire header = ~all_data_due;

    // Field k of a line is chunk k, and field 4 holds the byte enables.
    reg [3:0]  chunk_here;
    reg [3:0]  chunk_old;
    reg [19:0] field_slot;
    reg [2:0]  rank;
    reg [2:0]  field;

    always @(*) begin
        field_slot = 20'd0;
        for (s = 0; s < 4; s = s + 1) begin
            chunk_here[s] = all_data_due | r2_chunk[s];
            rank = all_data_due ? s[2:0] : {1'b0, r2_chunk_rank[2*s +: 2]};
            chunk_old[s] = chunk_here[s] & (rank < remaining);
            field = chunk_old[s] ? received + rank : rank - remaining;
            for (k = 0; k < 5; k = k + 1)
                if (chunk_here[s] & (field == k[2:0]))
                    field_slot[4*k + s] = 1'b1;
        end
    end

    reg [4:0] field_write;
    reg [4:0] field_old;

    always @(*) begin
        for (k = 0; k < 5; k = k + 1) begin
            field_write[k] = (field_slot[4*k +: 4] != 4'd0);
            field_old[k] = ((field_slot[4*k +: 4] & chunk_old) != 4'd0);
        end
    end

    // errors and commit
    wire [2:0] chunks        = all_data_due ? 3'd4 : {1'b0, r2_chunk_count};
    wire       done          = (remaining != 3'd0) & (chunks >= remaining);
    wire [3:0] pending_total = {1'b0, pending_count} + {1'b0, r2_rwd_count};
    wire       chunk_orphan  = ({1'b0, r2_head_chunks} > remaining);
    wire       error         = header & (r2_format_bad | chunk_orphan | (pending_total > 4'd4));
    wire       commit        = flit_accept & ~error;

    // next oldest RwD
    wire [1:0] second       = pending_read + 2'd1;
    wire       next_partial = all_data_due ? pending_partial[second] : r2_first_partial;
    wire       next_exists  = all_data_due ? (pending_count > 3'd1) : (r2_rwd_count != 3'd0);

    reg [2:0] next_received;
    reg [2:0] next_remaining;

    always @(*) begin
        if ((remaining == 3'd0) | done) begin
            next_received = chunks - remaining;
            next_remaining = next_exists ? 3'd4 + {2'd0, next_partial} - next_received : 3'd0;
        end else begin
            next_received = received + chunks;
            next_remaining = remaining - chunks;
        end
    end

    wire [2:0] new_headers = header ? r2_rwd_count : 3'd0;
    wire [4:0] new_owed    = header ? {r2_rwd_count, 2'b00} + {2'd0, r2_partial_count} : 5'd0;

    always @(posedge clk) begin
        if (!rst_n) begin
            owed <= 5'd0;
            remaining <= 3'd0;
            received <= 3'd0;
            pending_read <= 2'd0;
            pending_write <= 2'd0;
            pending_count <= 3'd0;
        end else if (commit) begin
            owed <= owed + new_owed - {2'd0, chunks};
            remaining <= next_remaining;
            received <= next_received;
            pending_read <= pending_read + {1'b0, done};
            pending_write <= pending_write + new_headers[1:0];
            pending_count <= pending_count - {2'd0, done} + new_headers;
        end
    end

    // new RwD headers join the list in slot order
    reg [3:0]  entry_write;
    reg [347:0] entry_header;
    reg [3:0]  entry_partial;
    reg [3:0]  entry_keep;
    reg        hit;

    always @(*) begin
        entry_header = 348'd0;
        for (b = 0; b < 4; b = b + 1) begin
            entry_write[b] = 1'b0;
            entry_partial[b] = 1'b0;
            entry_keep[b] = 1'b0;
            for (s = 0; s < 4; s = s + 1) begin
                hit = header & r2_rwd[s] & ((pending_write + r2_rwd_rank[2*s +: 2]) == b[1:0]);
                if (hit) begin
                    entry_write[b] = 1'b1;
                    entry_header[87*b +: 87] = r2_header[s];
                    entry_partial[b] = r2_partial[s];
                    entry_keep[b] = ({1'b0, r2_rwd_rank[2*s +: 2]} < rwd_room);
                end
            end
        end
    end

    // list entries, one clock gate each
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : pending
            wire        entry_clk;
            reg  [86:0] held_header;
            reg         held_partial;
            reg         held_keep;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (commit & entry_write[g]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                held_header <= entry_header[87*g +: 87];
                held_partial <= entry_partial[g];
                held_keep <= entry_keep[g];
            end

            assign pending_header[87*g +: 87] = held_header;
            assign pending_partial[g] = held_partial;
            assign pending_keep[g] = held_keep;
        end
    endgenerate

    // messages beyond the credit room are dropped
    reg [3:0]  req_keep;
    reg [15:0] req_slot;

    always @(*) begin
        req_slot = 16'd0;
        for (s = 0; s < 4; s = s + 1) begin
            req_keep[s] = header & r2_req[s] & ({1'b0, r2_req_rank[2*s +: 2]} < req_room);
            for (k = 0; k < 4; k = k + 1)
                if (req_keep[s] & (r2_req_rank[2*s +: 2] == k[1:0]))
                    req_slot[4*k + s] = 1'b1;
        end
    end

    wire take = commit & header;
    wire [2:0] req_taken = (r2_req_count > req_room) ? req_room : r2_req_count;
    wire [2:0] rwd_taken = (r2_rwd_count > rwd_room) ? rwd_room : r2_rwd_count;

    assign req_reserve = take ? req_taken : 3'd0;
    assign rwd_reserve = take ? rwd_taken : 3'd0;

    wire credit_short = (r2_req_count > req_room) | (r2_rwd_count > rwd_room);

    // the queue takes Req in slot order on its lowest ports
    wire [3:0] req_ports = {req_taken > 3'd3, req_taken > 3'd2, req_taken > 3'd1, req_taken > 3'd0};

    // R3 register
    reg [511:0] r3_body;
    reg [15:0]  r3_req_slot;
    reg [19:0]  r3_field_slot;
    reg [4:0]   r3_field_old;
    reg [4:0]   r3_field_write;
    reg [1:0]   r3_done_entry;
    reg         r3_done_partial;

    always @(posedge clk) begin
        r3_body <= r2_body;
        r3_req_slot <= req_slot;
        r3_field_slot <= field_slot;
        r3_field_old <= field_old;
        r3_done_entry <= pending_read;
        r3_done_partial <= pending_partial[pending_read];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            req_write <= 4'd0;
            r3_field_write <= 5'd0;
            rwd_write <= 1'b0;
            ev_protocol <= 1'b0;
            ev_credit <= 1'b0;
        end else begin
            req_write <= take ? req_ports : 4'd0;
            r3_field_write <= commit ? field_write : 5'd0;
            rwd_write <= commit & done & pending_keep[pending_read];
            ev_protocol <= flit_accept & error;
            ev_credit <= take & credit_short;
        end
    end

    // R4 Req headers onto the write ports
    wire [86:0] r3_header [0:3];

    assign r3_header[0] = r3_body[32 +: 87];
    assign r3_header[1] = r3_body[128 +: 87];
    assign r3_header[2] = r3_body[256 +: 87];
    assign r3_header[3] = r3_body[384 +: 87];

    reg [347:0] req_sorted;

    always @(*) begin
        req_sorted = 348'd0;
        for (k = 0; k < 4; k = k + 1)
            for (s = 0; s < 4; s = s + 1)
                if (r3_req_slot[4*k + s])
                    req_sorted[87*k +: 87] = req_sorted[87*k +: 87] | r3_header[s];
    end

    assign req_data = req_sorted;

    // R4 chunk fields from their slots
    reg [511:0] field_data;
    reg [63:0]  enable_data;

    always @(*) begin
        field_data = 512'd0;
        enable_data = 64'd0;
        for (s = 0; s < 4; s = s + 1) begin
            for (k = 0; k < 4; k = k + 1)
                if (r3_field_slot[4*k + s])
                    field_data[128*k +: 128] = field_data[128*k +: 128] | r3_body[128*s +: 128];
            if (r3_field_slot[16 + s])
                enable_data = enable_data | r3_body[128*s +: 64];
        end
    end

    // Only the oldest RwD can be part way through its chunks, so one line buffer is
    // enough. A flit that finishes one line and starts the next writes disjoint fields,
    // and the finished line is read before the new chunks land.
    wire [511:0] line_data;
    wire         enable_clk;
    reg  [63:0]  line_enable;

    generate
        for (g = 0; g < 4; g = g + 1) begin : line
            wire         chunk_clk;
            reg  [127:0] chunk;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (r3_field_write[g]),
                .test_enable (test_mode),
                .gated_clk   (chunk_clk)
            );

            always @(posedge chunk_clk)
                chunk <= field_data[128*g +: 128];

            assign line_data[128*g +: 128] = chunk;
        end
    endgenerate

    // byte enables
    clock_gate u_enable_gate (
        .clk         (clk),
        .enable      (r3_field_write[4]),
        .test_enable (test_mode),
        .gated_clk   (enable_clk)
    );

    always @(posedge enable_clk)
        line_enable <= enable_data;

    // finished line
    reg [511:0] merged_data;

    always @(*) begin
        for (k = 0; k < 4; k = k + 1)
            merged_data[128*k +: 128] = r3_field_old[k] ? field_data[128*k +: 128] : line_data[128*k +: 128];
    end

    wire [63:0] merged_enable = r3_field_old[4] ? enable_data : line_enable;
    wire [63:0] byte_enable   = r3_done_partial ? merged_enable : {64{1'b1}};

    assign rwd_data = {byte_enable, merged_data, pending_header[87*r3_done_entry +: 87]};

endmodule
