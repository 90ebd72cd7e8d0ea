// ============================================================================
// vcp_lane.sv : lane partition, scaling, transpose and compression
// ============================================================================
module vcp_lane #(
    parameter int BASELINES_PER_LANE = 32,
    parameter int SCAN_CHAINS        = 16,
    localparam int TILE_BITS         = $clog2(512 / BASELINES_PER_LANE),
    localparam int PAIR_BITS         = $clog2(BASELINES_PER_LANE / 2)
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,

    input  logic                   vis_valid,
    input  logic [127:0]           vis_data,
    input  logic [31:0]            vis_gain,
    input  logic [TILE_BITS-1:0]   vis_tile,
    input  logic                   vis_last,
    input  logic                   vis_abort,
    output logic                   vis_ready,

    output logic                   blk_valid,
    output logic [255:0]           blk_data,
    output logic [3:0]             blk_exp,
    output logic [TILE_BITS-1:0]   blk_tile,
    output logic [PAIR_BITS-1:0]   blk_pair,
    input  logic                   blk_credit,

    input  logic                   cfg_exp_fixed,
    input  logic [3:0]             cfg_exp_value,
    output logic [2:0]             sts_sat,

    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
