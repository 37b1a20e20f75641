// M2S receive queue whose head register drives the east port. Up to WRITES messages a
// cycle arrive on the lowest write ports in order and are written at consecutive places
// of a circular store made of WRITES banks, so each bank needs one rotated write mux and
// every entry only an enable. The head takes the oldest stored message when it empties,
// or the first arriving one straight away when the store is empty. The queue also counts
// the credits the host holds, so the decoder can drop a message sent without one.
module rx_queue #(
    parameter WIDTH  = 87,
    parameter WRITES = 4,
    parameter DEPTH  = 24
) (
    input  wire                    clk,
    input  wire                    rst_n,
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
    localparam ROWS         = (DEPTH + WRITES - 2) / WRITES;
    localparam STORE        = ROWS * WRITES;
    localparam POINTER_BITS = bits_for(STORE - 1);
    localparam COUNT_BITS   = bits_for(STORE);
    localparam CREDIT_BITS  = bits_for(DEPTH);

    localparam [POINTER_BITS:0]   STORE_SIZE = STORE;
    localparam [POINTER_BITS-1:0] BANKS      = WRITES;
    localparam [POINTER_BITS-1:0] LAST_PLACE = STORE - 1;
    localparam [POINTER_BITS-1:0] ONE        = 1;
    localparam [CREDIT_BITS-1:0]  CREDITS    = DEPTH;
    localparam [CREDIT_BITS-1:0]  ROOM_LIMIT = 4;

    integer i;
    integer j;

    reg                    head_valid;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS-1:0] write_pointer;
    reg [COUNT_BITS-1:0]   count;
    reg [CREDIT_BITS-1:0]  free;

    // east port
    assign out_valid = head_valid & ~ports_closed & rst_n;
    assign fire = out_valid & out_ready;

    // places of this cycle's writes, port j at write_pointer + j
    reg [POINTER_BITS:0]          write_count;
    reg [POINTER_BITS*WRITES-1:0] write_place;
    reg [POINTER_BITS:0]          place;

    always @(*) begin
        write_count = {(POINTER_BITS+1){1'b0}};
        for (j = 0; j < WRITES; j = j + 1) begin
            place = {1'b0, write_pointer} + j[POINTER_BITS:0];
            if (place >= STORE_SIZE)
                place = place - STORE_SIZE;
            write_place[POINTER_BITS*j +: POINTER_BITS] = place[POINTER_BITS-1:0];
            write_count = write_count + {{POINTER_BITS{1'b0}}, write_valid[j]};
        end
    end

    // bank data, rotated by the write pointer
    reg [WIDTH*WRITES-1:0] bank_data;
    reg [POINTER_BITS-1:0] bank;

    always @(*) begin
        bank_data = {WIDTH*WRITES{1'b0}};
        for (j = 0; j < WRITES; j = j + 1) begin
            bank = write_place[POINTER_BITS*j +: POINTER_BITS] % BANKS;
            for (i = 0; i < WRITES; i = i + 1)
                if (bank == i[POINTER_BITS-1:0])
                    bank_data[WIDTH*i +: WIDTH] = write_data[WIDTH*j +: WIDTH];
        end
    end

    // store
    reg [STORE-1:0]       entry_write;
    reg [WIDTH*STORE-1:0] store;

    always @(*) begin
        entry_write = {STORE{1'b0}};
        for (j = 0; j < WRITES; j = j + 1)
            for (i = 0; i < STORE; i = i + 1)
                if (write_place[POINTER_BITS*j +: POINTER_BITS] == i[POINTER_BITS-1:0])
                    entry_write[i] = entry_write[i] | write_valid[j];
    end

    always @(posedge clk) begin
        for (i = 0; i < STORE; i = i + 1)
            if (entry_write[i])
                store[WIDTH*i +: WIDTH] <= bank_data[WIDTH*(i % WRITES) +: WIDTH];
    end

    // head
    reg [WIDTH-1:0] stored_head;

    always @(*) begin
        stored_head = {WIDTH{1'b0}};
        for (i = 0; i < STORE; i = i + 1)
            if (read_pointer == i[POINTER_BITS-1:0])
                stored_head = stored_head | store[WIDTH*i +: WIDTH];
    end

    // Every write also lands in the store, which keeps the store enables clear of
    // out_ready. When the store is empty the first write goes straight to the head as
    // well, and the read pointer steps over its stored copy.
    wire stored    = (count != {COUNT_BITS{1'b0}});
    wire head_open = ~head_valid | fire;
    wire head_load = head_open & (stored | write_valid[0]);

    always @(posedge clk) begin
        if (head_load)
            out_data <= stored ? stored_head : write_data[WIDTH-1:0];
    end

    // pointers and counts
    wire [POINTER_BITS-1:0] read_next  = (read_pointer == LAST_PLACE) ? {POINTER_BITS{1'b0}} : read_pointer + ONE;
    wire [POINTER_BITS:0]   write_sum  = {1'b0, write_pointer} + write_count;
    wire [POINTER_BITS-1:0] write_wrap = (write_sum >= STORE_SIZE) ? STORE_SIZE[POINTER_BITS-1:0] : {POINTER_BITS{1'b0}};
    wire [POINTER_BITS-1:0] write_next = write_sum[POINTER_BITS-1:0] - write_wrap;

    // Both sums are formed before out_ready arrives, which then only selects.
    wire [COUNT_BITS-1:0]   count_sum  = count + write_count[COUNT_BITS-1:0];
    wire [COUNT_BITS-1:0]   count_next = head_load ? count_sum - 1'b1 : count_sum;
    wire [CREDIT_BITS-1:0]  free_kept  = free - {{(CREDIT_BITS-3){1'b0}}, reserve};
    wire [CREDIT_BITS-1:0]  free_next  = fire ? free_kept + 1'b1 : free_kept;

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            read_pointer <= {POINTER_BITS{1'b0}};
            write_pointer <= {POINTER_BITS{1'b0}};
            count <= {COUNT_BITS{1'b0}};
            free <= CREDITS;
        end else begin
            if (head_open)
                head_valid <= stored | write_valid[0];

            if (head_load)
                read_pointer <= read_next;

            write_pointer <= write_next;
            count <= count_next;
            free <= free_next;
        end
    end

    // credit room seen by the decoder, up to one flit's worth
    assign room = (free >= ROOM_LIMIT) ? 3'd4 : free[2:0];

endmodule
