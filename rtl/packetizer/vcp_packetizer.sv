// ============================================================================
// vcp_packetizer.sv : packetizer partition, queues, framer and egress
// ============================================================================
module vcp_packetizer #(
    parameter int BASELINES_PER_LANE = 32,
    parameter int SCAN_CHAINS        = 16,
    localparam int TILE_BITS         = $clog2(512 / BASELINES_PER_LANE),
    localparam int PAIR_BITS         = $clog2(BASELINES_PER_LANE / 2)
) (
    input  logic                   core_clk,
    input  logic                   core_rst_n,

    input  logic                   blk0_valid,
    input  logic [255:0]           blk0_data,
    input  logic [3:0]             blk0_exp,
    input  logic [TILE_BITS-1:0]   blk0_tile,
    input  logic [PAIR_BITS-1:0]   blk0_pair,
    output logic                   blk0_credit,

    input  logic                   blk1_valid,
    input  logic [255:0]           blk1_data,
    input  logic [3:0]             blk1_exp,
    output logic                   blk1_credit,

    input  logic                   blk2_valid,
    input  logic [255:0]           blk2_data,
    input  logic [3:0]             blk2_exp,
    output logic                   blk2_credit,

    input  logic                   blk3_valid,
    input  logic [255:0]           blk3_data,
    input  logic [3:0]             blk3_exp,
    output logic                   blk3_credit,

    output logic                   eg_valid,
    output logic                   eg_sop,
    output logic                   eg_eop,
    output logic [255:0]           eg_data,
    output logic                   eg_active,
    input  logic                   eg_credit,

    input  logic [7:0]             cfg_source_id,
    output logic                   sts_packet,

    input  logic                   scan_en,
    input  logic [SCAN_CHAINS-1:0] scan_in,
    output logic [SCAN_CHAINS-1:0] scan_out
);

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
