// Steatite-LL, CXL.mem 68-byte-flit link layer, device role
module steatite_ll #(
    parameter HDR_QUEUE_DEPTH = 4,
    parameter RX_CREDITS      = 24,
    parameter SCAN_CHAINS     = 40
) (
    // rate clocks and handshake, west
    input  wire                   clk_ra,
    input  wire                   clk_rb,
    input  wire                   phy_rate_sel,
    output wire                   phy_rate_ack,

    // receive flit, west
    input  wire [527:0]           rx_flit_data,
    input  wire                   rx_flit_valid,

    // transmit flit, west
    output wire [527:0]           tx_flit_data,
    output wire                   tx_flit_valid,
    input  wire                   tx_flit_ready,

    // M2S Req, east
    output wire                   m2s_req_valid,
    input  wire                   m2s_req_ready,
    output wire [86:0]            m2s_req_hdr,

    // M2S RwD, east
    output wire                   m2s_rwd_valid,
    input  wire                   m2s_rwd_ready,
    output wire [86:0]            m2s_rwd_hdr,
    output wire [511:0]           m2s_rwd_data,
    output wire [63:0]            m2s_rwd_be,

    // S2M NDR, east
    input  wire                   s2m_ndr_valid,
    output wire                   s2m_ndr_ready,
    input  wire [29:0]            s2m_ndr_hdr,

    // S2M DRS, east
    input  wire                   s2m_drs_valid,
    output wire                   s2m_drs_ready,
    input  wire [39:0]            s2m_drs_hdr,
    input  wire [511:0]           s2m_drs_data,

    // AHB-Lite, north
    input  wire                   clk_fab,
    input  wire                   ahb_hsel,
    input  wire [11:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,

    // test and reset, north
    input  wire                   clk_scan,
    input  wire                   test_mode,
    input  wire                   scan_en,
    input  wire [SCAN_CHAINS-1:0] scan_in,
    output wire [SCAN_CHAINS-1:0] scan_out,
    input  wire                   rst_ll_n,
    input  wire                   rst_fab_n
);

endmodule
