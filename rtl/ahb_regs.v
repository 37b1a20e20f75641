// AHB-Lite slave for the register map. ID is answered here with no wait state, and every
// other register is reached through the handshake to clk_ll while hreadyout is held low.
// A bad size or address ends at once with the two-cycle ERROR response, and an access to
// a link-layer register while the link layer is in reset ends with it after one wait
// state. All AHB outputs come from registers.
module ahb_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        link_rst_n,

    // AHB-Lite
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    // htrans[0] and hwdata[31:7] carry nothing that we use
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [1:0]  ahb_htrans,
    input  wire [31:0] ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire        ahb_hready,
    output reg  [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,

    // handshake
    output wire        start,
    output wire [11:0] request,
    input  wire        busy,
    input  wire        done,
    input  wire [31:0] response
);

    localparam [31:0] ID_VALUE = 32'h53544C4C;

    localparam [1:0] IDLE        = 2'd0;
    localparam [1:0] ERROR_FIRST = 2'd1;
    localparam [1:0] START       = 2'd2;
    localparam [1:0] WAIT        = 2'd3;

    wire       accept;
    wire       mapped;
    wire       is_id;
    reg  [1:0] state;
    reg        hreadyout_reg;
    reg        hresp_reg;
    reg        write_reg;
    reg  [3:0] index_reg;
    reg  [6:0] wdata_reg;

    // address phase
    assign accept = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign mapped = (ahb_hsize == 3'b010) & (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (ahb_haddr[5:2] <= 4'd10);
    assign is_id  = (ahb_haddr[5:2] == 4'd0);

    always @(posedge clk) begin
        if (accept) begin
            write_reg <= ahb_hwrite;
            index_reg <= ahb_haddr[5:2];
        end
    end

    // Only bits 6:0 of a write are ever stored. HWDATA is held through the wait states,
    // so it is taken in every START cycle, the last one being the cycle that raises request.
    always @(posedge clk) begin
        if (state == START)
            wdata_reg <= ahb_hwdata[6:0];
    end

    // response
    // The reset branch takes an address phase like IDLE does, because ahb_hreadyout is
    // high in reset and the master may start a transfer at the edge that ends it.
    always @(posedge clk) begin
        if (!rst_n || (state == IDLE)) begin
            state         <= IDLE;
            hreadyout_reg <= 1'b1;
            hresp_reg     <= 1'b0;
            if (accept) begin
                if (!mapped) begin
                    state         <= ERROR_FIRST;
                    hreadyout_reg <= 1'b0;
                    hresp_reg     <= 1'b1;
                end else if (!is_id) begin
                    state         <= START;
                    hreadyout_reg <= 1'b0;
                end
            end
        end else if (state == ERROR_FIRST) begin
            state         <= IDLE;
            hreadyout_reg <= 1'b1;
        end else if (!link_rst_n) begin
            state     <= ERROR_FIRST;
            hresp_reg <= 1'b1;
        end else if ((state == START) & !busy) begin
            state <= WAIT;
        end else if ((state == WAIT) & done) begin
            state         <= IDLE;
            hreadyout_reg <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (accept & is_id)
            ahb_hrdata <= ID_VALUE;
        else if ((state == WAIT) & done)
            ahb_hrdata <= response;
    end

    // handshake
    assign start = (state == START) & !busy;
    assign request = {write_reg, index_reg, wdata_reg};

    // ports
    assign ahb_hreadyout = hreadyout_reg | ~rst_n;
    assign ahb_hresp = hresp_reg & rst_n;

endmodule
