// ============================================================================
// vcp_packetizer.sv : packetizer partition, queues, framer and egress
// ============================================================================
module vcp_packetizer #(
    parameter int BASELINES_PER_LANE = 32,
    parameter int SCAN_CHAINS        = 24,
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

    localparam int LEAD_SIDE_BITS = 4 + PAIR_BITS + TILE_BITS;

    // ------------------------------------------------------------------------
    // Lane queues
    // ------------------------------------------------------------------------
    // Entry 2k+b of the framer is beat b of lane k's pair
    logic [7:0]                entry_full;
    logic [7:0][255:0]         entry_data;
    logic [7:0][3:0]           entry_exponent;
    logic [7:0]                entry_consume;
    logic [LEAD_SIDE_BITS-1:0] lead_side;
    logic [3:0]                even_exponent [1:3];

    vcp_packetizer_queue #(
        .SIDE_BITS (LEAD_SIDE_BITS)
    ) u_queue0 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .beat_valid        (blk0_valid),
        .beat_data         (blk0_data),
        .beat_side         ({blk0_tile, blk0_pair, blk0_exp}),
        .beat_credit       (blk0_credit),
        .consume           (entry_consume[1:0]),
        .head_full         (entry_full[1:0]),
        .head_data         (entry_data[1:0]),
        .head_even_side    (lead_side),
        .head_odd_exponent (entry_exponent[1])
    );

    vcp_packetizer_queue #(
        .SIDE_BITS (4)
    ) u_queue1 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .beat_valid        (blk1_valid),
        .beat_data         (blk1_data),
        .beat_side         (blk1_exp),
        .beat_credit       (blk1_credit),
        .consume           (entry_consume[3:2]),
        .head_full         (entry_full[3:2]),
        .head_data         (entry_data[3:2]),
        .head_even_side    (even_exponent[1]),
        .head_odd_exponent (entry_exponent[3])
    );

    vcp_packetizer_queue #(
        .SIDE_BITS (4)
    ) u_queue2 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .beat_valid        (blk2_valid),
        .beat_data         (blk2_data),
        .beat_side         (blk2_exp),
        .beat_credit       (blk2_credit),
        .consume           (entry_consume[5:4]),
        .head_full         (entry_full[5:4]),
        .head_data         (entry_data[5:4]),
        .head_even_side    (even_exponent[2]),
        .head_odd_exponent (entry_exponent[5])
    );

    vcp_packetizer_queue #(
        .SIDE_BITS (4)
    ) u_queue3 (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .scan_en           (scan_en),
        .beat_valid        (blk3_valid),
        .beat_data         (blk3_data),
        .beat_side         (blk3_exp),
        .beat_credit       (blk3_credit),
        .consume           (entry_consume[7:6]),
        .head_full         (entry_full[7:6]),
        .head_data         (entry_data[7:6]),
        .head_even_side    (even_exponent[3]),
        .head_odd_exponent (entry_exponent[7])
    );

    assign entry_exponent[0] = lead_side[3:0];
    assign entry_exponent[2] = even_exponent[1];
    assign entry_exponent[4] = even_exponent[2];
    assign entry_exponent[6] = even_exponent[3];

    // ------------------------------------------------------------------------
    // Framer and CRC
    // ------------------------------------------------------------------------
    logic [255:0] beat_data;
    logic         beat_load;
    logic         beat_first;
    logic         trailer_load;
    logic         crc_start;
    logic         crc_update;
    logic [31:0]  crc_value;
    logic         link_ready;

    vcp_packetizer_framer #(
        .TILE_BITS (TILE_BITS),
        .PAIR_BITS (PAIR_BITS)
    ) u_framer (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .cfg_source_id  (cfg_source_id),
        .entry_full     (entry_full),
        .entry_data     (entry_data),
        .entry_exponent (entry_exponent),
        .lead_tile      (lead_side[LEAD_SIDE_BITS-1 -: TILE_BITS]),
        .lead_pair      (lead_side[4 +: PAIR_BITS]),
        .entry_consume  (entry_consume),
        .link_ready     (link_ready),
        .beat_data      (beat_data),
        .beat_load      (beat_load),
        .beat_first     (beat_first),
        .trailer_load   (trailer_load),
        .crc_start      (crc_start),
        .crc_update     (crc_update)
    );

    vcp_packetizer_crc u_crc (
        .core_clk   (core_clk),
        .scan_en    (scan_en),
        .beat_data  (eg_data),
        .crc_start  (crc_start),
        .crc_update (crc_update),
        .crc_value  (crc_value)
    );

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    vcp_packetizer_egress u_egress (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_en      (scan_en),
        .beat_data    (beat_data),
        .beat_load    (beat_load),
        .beat_first   (beat_first),
        .trailer_load (trailer_load),
        .crc_value    (crc_value),
        .link_ready   (link_ready),
        .eg_valid     (eg_valid),
        .eg_sop       (eg_sop),
        .eg_eop       (eg_eop),
        .eg_data      (eg_data),
        .eg_active    (eg_active),
        .eg_credit    (eg_credit),
        .sts_packet   (sts_packet)
    );

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
