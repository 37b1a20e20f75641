// M2S receive queue whose head register drives the east port. Up to WRITES messages a
// cycle arrive on the lowest write ports in order and are written at consecutive places
// of a circular store made of WRITES banks. Each store entry has its own clock gate,
// opened by its write, and the read and write places are one-hot rings. The head takes
// the oldest stored message when it empties, or the first arriving one straight away
// when the store is empty, and the queue counts the credits the host holds.
module rx_queue #(
    parameter WIDTH  = 87,
    parameter WRITES = 4,
    parameter DEPTH  = 24
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    test_mode,
    input  wire                    ports_closed,

    input  wire [2:0]              reserve,
    output wire [2:0]              room,

    input  wire [WRITES-1:0]       write_valid,
    input  wire [WRITES*WIDTH-1:0] write_data,

    output wire                    out_valid,
    input  wire                    out_ready,
    output reg  [WIDTH-1:0]        out_data,
    output wire                    fire
);

    function integer bits_for;
        input integer value;
        integer i;
        begin
            bits_for = 1;
            for (i = 1; i < 31; i = i + 1)
                if ((1 << i) <= value)
                    bits_for = i + 1;
        end
    endfunction

    // The head holds one message, so the store needs DEPTH-1 places, rounded up to whole
    // rows of WRITES banks. For the Req queue at depth 24 this leaves one place spare,
    // which is cheaper than a write mux on every entry.
    localparam ROWS        = (DEPTH + WRITES - 2) / WRITES;
    localparam STORE       = ROWS * WRITES;
    localparam COUNT_BITS  = bits_for(STORE);
    localparam CREDIT_BITS = bits_for(DEPTH);

    localparam [CREDIT_BITS-1:0] CREDITS    = DEPTH;
    localparam [CREDIT_BITS-1:0] ROOM_LIMIT = 4;

    integer i;
    integer j;

    reg                   head_valid;
    reg [STORE-1:0]       read_place;
    reg [STORE-1:0]       write_place;
    reg [COUNT_BITS-1:0]  count;
    reg [CREDIT_BITS-1:0] free;

    // east port
    assign out_valid = head_valid & ~ports_closed & rst_n;
    wire taken = out_valid & out_ready;

    // A credit is freed one cycle after its message leaves, which keeps out_ready off
    // the credit counters. The room that it gives is then one cycle late, never early.
    reg taken_q;

    always @(posedge clk) begin
        if (!rst_n)
            taken_q <= 1'b0;
        else
            taken_q <= taken;
    end

    assign fire = taken_q;

    // writes this cycle
    reg [COUNT_BITS-1:0] write_count;

    always @(*) begin
        write_count = {COUNT_BITS{1'b0}};
        for (j = 0; j < WRITES; j = j + 1)
            write_count = write_count + {{(COUNT_BITS-1){1'b0}}, write_valid[j]};
    end

    // entry enables, port j lands j places after write_place
    reg [STORE-1:0] entry_write;

    always @(*) begin
        for (i = 0; i < STORE; i = i + 1) begin
            entry_write[i] = 1'b0;
            for (j = 0; j < WRITES; j = j + 1)
                entry_write[i] = entry_write[i] | (write_valid[j] & write_place[(i + STORE - j) % STORE]);
        end
    end

    // bank data, rotated by the write place
    wire [WIDTH*WRITES-1:0] bank_data;

    generate
        if (WRITES == 1) begin : single
            assign bank_data = write_data;
        end else begin : rotate
            reg [WRITES-1:0]       phase;
            reg [WIDTH*WRITES-1:0] rotated;

            always @(*) begin
                phase = {WRITES{1'b0}};
                for (i = 0; i < STORE; i = i + 1)
                    phase[i % WRITES] = phase[i % WRITES] | write_place[i];
            end

            always @(*) begin
                rotated = {WIDTH*WRITES{1'b0}};
                for (i = 0; i < WRITES; i = i + 1)
                    for (j = 0; j < WRITES; j = j + 1)
                        rotated[WIDTH*i +: WIDTH] = rotated[WIDTH*i +: WIDTH]
                            | ({WIDTH{phase[(i + WRITES - j) % WRITES]}} & write_data[WIDTH*j +: WIDTH]);
            end

            assign bank_data = rotated;
        end
    endgenerate

    // store
    wire [WIDTH*STORE-1:0] store;

    genvar e;
    generate
        for (e = 0; e < STORE; e = e + 1) begin : entry
            wire            entry_clk;
            reg [WIDTH-1:0] data;

            clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[e]),
                .test_enable (test_mode),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk)
                data <= bank_data[WIDTH*(e % WRITES) +: WIDTH];

            assign store[WIDTH*e +: WIDTH] = data;
        end
    endgenerate

    // head
    reg [WIDTH-1:0] stored_head;

    always @(*) begin
        stored_head = {WIDTH{1'b0}};
        for (i = 0; i < STORE; i = i + 1)
            stored_head = stored_head | ({WIDTH{read_place[i]}} & store[WIDTH*i +: WIDTH]);
    end

    // Every write also lands in the store, which keeps the store enables clear of
    // out_ready. When the store is empty the first write goes straight to the head as
    // well, and the read place steps over its stored copy.
    wire stored    = (count != {COUNT_BITS{1'b0}});
    wire head_open = ~head_valid | taken;
    wire head_load = head_open & (stored | write_valid[0]);

    // The head loads through a clock gate, so out_ready reaches one enable pin
    // instead of a mux on every head bit, and the load value is ready before it.
    wire head_clk;

    clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (test_mode),
        .gated_clk   (head_clk)
    );

    always @(posedge head_clk)
        out_data <= stored ? stored_head : write_data[WIDTH-1:0];

    // places, counts and credits
    reg [STORE-1:0] write_next;

    always @(*) begin
        for (i = 0; i < STORE; i = i + 1) begin
            write_next[i] = 1'b0;
            for (j = 0; j <= WRITES; j = j + 1)
                write_next[i] = write_next[i] | ((write_count == j[COUNT_BITS-1:0]) & write_place[(i + STORE - j) % STORE]);
        end
    end

    wire [STORE-1:0] read_next = {read_place[STORE-2:0], read_place[STORE-1]};

    // Both sums are formed before out_ready arrives, which then only selects.
    wire [COUNT_BITS-1:0]  count_sum  = count + write_count;
    wire [COUNT_BITS-1:0]  count_next = head_load ? count_sum - 1'b1 : count_sum;
    wire [CREDIT_BITS-1:0] free_kept  = free - {{(CREDIT_BITS-3){1'b0}}, reserve};
    wire [CREDIT_BITS-1:0] free_next  = fire ? free_kept + 1'b1 : free_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            read_place <= {{(STORE-1){1'b0}}, 1'b1};
            write_place <= {{(STORE-1){1'b0}}, 1'b1};
            count <= {COUNT_BITS{1'b0}};
            free <= CREDITS;
        end else begin
            if (head_open)
                head_valid <= stored | write_valid[0];

            if (head_load)
                read_place <= read_next;

            write_place <= write_next;
            count <= count_next;
            free <= free_next;
        end
    end

    // credit room seen by the decoder, up to one flit's worth
    assign room = (free >= ROOM_LIMIT) ? 3'd4 : free[2:0];

endmodule
