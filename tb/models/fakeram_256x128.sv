// Behavioural model of the 256x128 replay macro
module fakeram_256x128 (
    output reg  [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [127:0] mem [0:255];
    integer slot;

    // Which of the five macros this is, from the instance name (ram[N])
    initial begin
        string path;
        slot = 0;
        path = $sformatf("%m");
        for (int i = 0; i + 4 < path.len(); i++) begin
            if (path.substr(i, i + 3) == "ram[" && path[i+4] >= "0" && path[i+4] <= "4")
                slot = path[i+4] - "0";
            if (i + 5 < path.len() && path.substr(i, i + 4) == "ram\\[" && path[i+5] >= "0" && path[i+5] <= "4")
                slot = path[i+5] - "0";
        end
    end

    // Read data lasts one cycle; unknown after a cycle without ce_in or with a write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= 'x;
            end else begin
                rd_out <= mem[addr_in] ^ ram_fault_pkg::replay_flip[slot][addr_in];
            end
        end else begin
            rd_out <= 'x;
        end
    end

endmodule
