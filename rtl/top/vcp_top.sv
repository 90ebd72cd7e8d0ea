// ============================================================================
// vcp_top.sv : top level, dump input, gains, control port and corridor
// ============================================================================
module vcp_top #(
    parameter int BASELINES_PER_LANE = 32,
    localparam int TILE_BITS         = $clog2(512 / BASELINES_PER_LANE),
    localparam int LANE_CHAINS       = 16,
    localparam int PACKETIZER_CHAINS = 16,
    localparam int TOP_CHAINS        = 12,
    localparam int SCAN_CHAINS       = 4 * LANE_CHAINS + PACKETIZER_CHAINS + TOP_CHAINS
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic                   fab_clk,
    input  logic                   fab_rst_n,

    input  logic                   dump_valid,
    output logic                   dump_ready,
    input  logic [511:0]           dump_data,
    input  logic                   dump_last,
    input  logic [TILE_BITS-1:0]   dump_tile,

    output logic                   eg_valid,
    output logic                   eg_sop,
    output logic                   eg_eop,
    output logic [255:0]           eg_data,
    output logic                   eg_active,
    input  logic                   eg_credit,

    input  logic                   ahb_hsel,
    input  logic [12:0]            ahb_haddr,
    input  logic [1:0]             ahb_htrans,
    input  logic                   ahb_hwrite,
    input  logic [2:0]             ahb_hsize,
    input  logic [31:0]            ahb_hwdata,
    input  logic                   ahb_hready,
    output logic                   ahb_hreadyout,
    output logic                   ahb_hresp,
    output logic [31:0]            ahb_hrdata,

    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
