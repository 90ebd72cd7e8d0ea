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

    localparam int PAIRS      = BASELINES_PER_LANE / 2;
    localparam int BEATS      = 16 * PAIRS;
    localparam int COUNT_BITS = $clog2(BEATS);

    logic                  write_bank;
    logic [1:0]            write_tile;
    logic [1:0]            written_tile;
    logic [COUNT_BITS-1:0] written_count;
    logic [TILE_BITS-1:0]  tile_number;

    logic                  scaled_keep;
    logic [63:0]           scaled_data;
    logic [3:0]            scaled_channel;
    logic [PAIR_BITS-1:0]  scaled_pair;
    logic                  bank_write;
    logic                  tail_write;
    logic [7:0]            exponents;

    logic                  read;
    logic                  read_bank;
    logic [7:0]            read_address;
    logic [63:0]           read_word;
    logic [PAIR_BITS-1:0]  fetch_pair;
    logic [71:0]           tail_entry;

    logic [1:0]            read_tile;
    logic                  bank_done;
    logic [PAIR_BITS:0]    consumed_pairs;

    logic                  committed;
    logic                  flush;
    logic                  pair_start;
    logic                  even_complete;
    logic                  odd_complete;
    logic [255:0]          assembly_even;
    logic [255:0]          assembly_odd;
    logic [7:0]            assembly_exponents;
    logic [TILE_BITS-1:0]  assembly_tile;
    logic                  room;
    logic                  tile_done;

    // ========================================================================
    // Input flow control
    // ========================================================================
    vcp_lane_flow #(
        .PAIRS     (PAIRS),
        .TILE_BITS (TILE_BITS)
    ) u_flow (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .vis_valid      (vis_valid),
        .vis_last       (vis_last),
        .vis_abort      (vis_abort),
        .vis_tile       (vis_tile),
        .vis_ready      (vis_ready),
        .scaled_keep    (scaled_keep),
        .read_tile      (read_tile),
        .bank_done      (bank_done),
        .consumed_pairs (consumed_pairs),
        .write_tile     (write_tile),
        .written_tile   (written_tile),
        .written_count  (written_count),
        .tile_number    (tile_number)
    );

    assign write_bank = write_tile[0];

    // ========================================================================
    // Scaler
    // ========================================================================
    vcp_lane_scaler u_scaler (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .vis_valid   (vis_valid),
        .vis_data    (vis_data),
        .vis_gain    (vis_gain),
        .vis_abort   (vis_abort),
        .write_bank  (write_bank),
        .scaled_keep (scaled_keep),
        .scaled_data (scaled_data),
        .sts_sat     (sts_sat)
    );

    // ========================================================================
    // Transpose write, peak table and tail buffer
    // ========================================================================
    assign scaled_channel = written_count[COUNT_BITS-1:PAIR_BITS];
    assign scaled_pair    = written_count[PAIR_BITS-1:0];
    assign bank_write     = scaled_keep & (scaled_channel != 4'd15);
    assign tail_write     = scaled_keep & (scaled_channel == 4'd15);

    vcp_lane_bank u_bank (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .write         (bank_write),
        .write_bank    (written_tile[0]),
        .write_address (8'(written_count)),
        .write_data    (scaled_data),
        .read          (read),
        .read_bank     (read_bank),
        .read_address  (read_address),
        .read_word     (read_word)
    );

    vcp_lane_peak #(
        .PAIRS (PAIRS)
    ) u_peak (
        .clk         (core_clk),
        .scan_en     (scan_en),
        .write       (scaled_keep),
        .channel     (scaled_channel),
        .pair        (scaled_pair),
        .scaled_data (scaled_data),
        .exponents   (exponents)
    );

    vcp_lane_tail #(
        .PAIRS (PAIRS)
    ) u_tail (
        .clk        (core_clk),
        .scan_en    (scan_en),
        .write      (tail_write),
        .write_pair (scaled_pair),
        .write_data ({exponents, scaled_data}),
        .read_pair  (fetch_pair),
        .read_data  (tail_entry)
    );

    // ========================================================================
    // Read-out
    // ========================================================================
    vcp_lane_readout #(
        .PAIRS     (PAIRS),
        .TILE_BITS (TILE_BITS)
    ) u_readout (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .write_tile         (write_tile),
        .written_tile       (written_tile),
        .written_count      (written_count),
        .scaled_keep        (scaled_keep),
        .vis_abort          (vis_abort),
        .tile_number        (tile_number),
        .cfg_exp_fixed      (cfg_exp_fixed),
        .cfg_exp_value      (cfg_exp_value),
        .read               (read),
        .read_bank          (read_bank),
        .read_address       (read_address),
        .read_word          (read_word),
        .fetch_pair         (fetch_pair),
        .tail_entry         (tail_entry),
        .room               (room),
        .tile_done          (tile_done),
        .committed          (committed),
        .flush              (flush),
        .pair_start         (pair_start),
        .even_complete      (even_complete),
        .odd_complete       (odd_complete),
        .assembly_even      (assembly_even),
        .assembly_odd       (assembly_odd),
        .assembly_exponents (assembly_exponents),
        .assembly_tile      (assembly_tile),
        .read_tile          (read_tile),
        .bank_done          (bank_done),
        .consumed_pairs     (consumed_pairs)
    );

    // ========================================================================
    // Block output
    // ========================================================================
    vcp_lane_output #(
        .PAIRS     (PAIRS),
        .TILE_BITS (TILE_BITS)
    ) u_output (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .committed          (committed),
        .flush              (flush),
        .pair_start         (pair_start),
        .even_complete      (even_complete),
        .odd_complete       (odd_complete),
        .assembly_even      (assembly_even),
        .assembly_odd       (assembly_odd),
        .assembly_exponents (assembly_exponents),
        .assembly_tile      (assembly_tile),
        .room               (room),
        .tile_done          (tile_done),
        .blk_valid          (blk_valid),
        .blk_data           (blk_data),
        .blk_exp            (blk_exp),
        .blk_tile           (blk_tile),
        .blk_pair           (blk_pair),
        .blk_credit         (blk_credit)
    );

    // Chains are stitched after placement
    assign scan_out = '0;

endmodule
