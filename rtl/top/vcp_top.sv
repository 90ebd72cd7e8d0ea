// ============================================================================
// vcp_top.sv : top level, dump input, gains, control port and corridor
// ============================================================================
module vcp_top #(
    parameter int BASELINES_PER_LANE = 32,
    localparam int TILE_BITS         = $clog2(512 / BASELINES_PER_LANE),
    localparam int LANE_CHAINS       = 16,
    localparam int PACKETIZER_CHAINS = 24,
    localparam int TOP_CHAINS        = 20,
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

    localparam int PAIR_BITS   = $clog2(BASELINES_PER_LANE / 2);
    localparam int WIDTH_LANE  = 256 + 4;
    localparam int WIDTH_LANE0 = WIDTH_LANE + TILE_BITS + PAIR_BITS;

    logic                 reset;
    logic [3:0]           lane_rst_n;
    logic                 packetizer_rst_n;

    logic                 ctrl_enable;
    logic                 ctrl_exp_fixed;
    logic [3:0]           ctrl_exp_value;
    logic [7:0]           ctrl_source_id;

    logic                 head_valid;
    logic [511:0]         head_data;
    logic                 head_last;
    logic [TILE_BITS-1:0] head_tile;
    logic                 pop;

    logic                 hold;
    logic                 gain_read;
    logic [7:0]           gain_address;
    logic [127:0]         gain_data;

    logic                 beat_valid;
    logic                 beat_last;
    logic                 beat_abort;
    logic [511:0]         beat_data;
    logic [TILE_BITS-1:0] beat_tile;

    logic [3:0]           vis_valid;
    logic [3:0]           vis_last;
    logic [3:0]           vis_abort;
    logic [127:0]         vis_data [4];
    logic [31:0]          vis_gain [4];
    logic [TILE_BITS-1:0] vis_tile [4];
    logic [3:0]           vis_ready;

    logic [3:0]           blk_valid;
    logic [255:0]         blk_data [4];
    logic [3:0]           blk_exp [4];
    logic [TILE_BITS-1:0] blk_tile;
    logic [PAIR_BITS-1:0] blk_pair;
    logic [3:0]           blk_credit;
    logic [2:0]           sts_sat [4];

    logic [3:0]           queue_valid;
    logic [255:0]         queue_data [4];
    logic [3:0]           queue_exp [4];
    logic [TILE_BITS-1:0] queue0_tile;
    logic [PAIR_BITS-1:0] queue0_pair;
    logic [3:0]           queue_credit;
    logic                 sts_packet;

    logic                 request;
    logic                 acknowledge;
    logic                 fab_reset_state;
    logic                 access_pending;
    logic                 access_done;
    logic                 access_error;
    logic                 access_write;
    logic [12:2]          access_address;
    logic [31:0]          access_write_data;
    logic [31:0]          response_data;

    logic                 command_valid;
    logic                 command_write;
    logic [12:2]          command_address;
    logic [31:0]          command_write_data;
    logic [31:0]          register_read_data;
    logic                 gain_done;
    logic [31:0]          gain_read_data;

    // ========================================================================
    // Resets
    // ========================================================================
    vcp_top_reset u_reset (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .reset            (reset),
        .lane_rst_n       (lane_rst_n),
        .packetizer_rst_n (packetizer_rst_n)
    );

    // ========================================================================
    // Dump input and issue
    // ========================================================================
    vcp_dump_input #(
        .TILE_BITS (TILE_BITS)
    ) u_dump_input (
        .core_clk   (core_clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .enable     (ctrl_enable),
        .dump_valid (dump_valid),
        .dump_ready (dump_ready),
        .dump_data  (dump_data),
        .dump_last  (dump_last),
        .dump_tile  (dump_tile),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_data),
        .head_last  (head_last),
        .head_tile  (head_tile)
    );

    vcp_beat_issue #(
        .BASELINES_PER_LANE (BASELINES_PER_LANE)
    ) u_beat_issue (
        .core_clk     (core_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .enable       (ctrl_enable),
        .hold         (hold),
        .vis_ready    (vis_ready),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_last    (head_last),
        .head_tile    (head_tile),
        .pop          (pop),
        .gain_read    (gain_read),
        .gain_address (gain_address),
        .beat_valid   (beat_valid),
        .beat_last    (beat_last),
        .beat_abort   (beat_abort),
        .beat_data    (beat_data),
        .beat_tile    (beat_tile)
    );

    // ========================================================================
    // Gain table
    // ========================================================================
    vcp_gain_table u_gain_table (
        .core_clk          (core_clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .gain_read         (gain_read),
        .gain_address      (gain_address),
        .gain_data         (gain_data),
        .access_start      (command_valid & command_address[12]),
        .access_write      (command_write),
        .access_word       (command_address[11:2]),
        .access_write_data (command_write_data),
        .hold              (hold),
        .access_done       (gain_done),
        .access_read_data  (gain_read_data)
    );

    // ========================================================================
    // Visibility stations and lanes
    // ========================================================================
    for (genvar k = 0; k < 4; k++) begin : gen_visibility
        vcp_visibility_station #(
            .TILE_BITS (TILE_BITS)
        ) u_station (
            .core_clk   (core_clk),
            .reset      (reset),
            .scan_en    (scan_en),
            .beat_valid (beat_valid),
            .beat_last  (beat_last),
            .beat_abort (beat_abort),
            .beat_data  (beat_data[128*k +: 128]),
            .beat_gain  (gain_data[32*k +: 32]),
            .beat_tile  (beat_tile),
            .vis_valid  (vis_valid[k]),
            .vis_last   (vis_last[k]),
            .vis_abort  (vis_abort[k]),
            .vis_data   (vis_data[k]),
            .vis_gain   (vis_gain[k]),
            .vis_tile   (vis_tile[k])
        );
    end

    vcp_lane u_lane0 (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n[0]),
        .vis_valid     (vis_valid[0]),
        .vis_data      (vis_data[0]),
        .vis_gain      (vis_gain[0]),
        .vis_tile      (vis_tile[0]),
        .vis_last      (vis_last[0]),
        .vis_abort     (vis_abort[0]),
        .vis_ready     (vis_ready[0]),
        .blk_valid     (blk_valid[0]),
        .blk_data      (blk_data[0]),
        .blk_exp       (blk_exp[0]),
        .blk_tile      (blk_tile),
        .blk_pair      (blk_pair),
        .blk_credit    (blk_credit[0]),
        .cfg_exp_fixed (ctrl_exp_fixed),
        .cfg_exp_value (ctrl_exp_value),
        .sts_sat       (sts_sat[0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:0]),
        .scan_out      (scan_out[15:0])
    );

    vcp_lane u_lane1 (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n[1]),
        .vis_valid     (vis_valid[1]),
        .vis_data      (vis_data[1]),
        .vis_gain      (vis_gain[1]),
        .vis_tile      (vis_tile[1]),
        .vis_last      (vis_last[1]),
        .vis_abort     (vis_abort[1]),
        .vis_ready     (vis_ready[1]),
        .blk_valid     (blk_valid[1]),
        .blk_data      (blk_data[1]),
        .blk_exp       (blk_exp[1]),
        .blk_tile      (),
        .blk_pair      (),
        .blk_credit    (blk_credit[1]),
        .cfg_exp_fixed (ctrl_exp_fixed),
        .cfg_exp_value (ctrl_exp_value),
        .sts_sat       (sts_sat[1]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[31:16]),
        .scan_out      (scan_out[31:16])
    );

    vcp_lane u_lane2 (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n[2]),
        .vis_valid     (vis_valid[2]),
        .vis_data      (vis_data[2]),
        .vis_gain      (vis_gain[2]),
        .vis_tile      (vis_tile[2]),
        .vis_last      (vis_last[2]),
        .vis_abort     (vis_abort[2]),
        .vis_ready     (vis_ready[2]),
        .blk_valid     (blk_valid[2]),
        .blk_data      (blk_data[2]),
        .blk_exp       (blk_exp[2]),
        .blk_tile      (),
        .blk_pair      (),
        .blk_credit    (blk_credit[2]),
        .cfg_exp_fixed (ctrl_exp_fixed),
        .cfg_exp_value (ctrl_exp_value),
        .sts_sat       (sts_sat[2]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[47:32]),
        .scan_out      (scan_out[47:32])
    );

    vcp_lane u_lane3 (
        .core_clk      (core_clk),
        .core_rst_n    (lane_rst_n[3]),
        .vis_valid     (vis_valid[3]),
        .vis_data      (vis_data[3]),
        .vis_gain      (vis_gain[3]),
        .vis_tile      (vis_tile[3]),
        .vis_last      (vis_last[3]),
        .vis_abort     (vis_abort[3]),
        .vis_ready     (vis_ready[3]),
        .blk_valid     (blk_valid[3]),
        .blk_data      (blk_data[3]),
        .blk_exp       (blk_exp[3]),
        .blk_tile      (),
        .blk_pair      (),
        .blk_credit    (blk_credit[3]),
        .cfg_exp_fixed (ctrl_exp_fixed),
        .cfg_exp_value (ctrl_exp_value),
        .sts_sat       (sts_sat[3]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[63:48]),
        .scan_out      (scan_out[63:48])
    );

    // ========================================================================
    // Block stations and packetizer
    // ========================================================================
    vcp_block_station #(
        .WIDTH (WIDTH_LANE0)
    ) u_block_station0 (
        .core_clk     (core_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .lane_valid   (blk_valid[0]),
        .lane_data    ({blk_pair, blk_tile, blk_exp[0], blk_data[0]}),
        .lane_credit  (blk_credit[0]),
        .queue_valid  (queue_valid[0]),
        .queue_data   ({queue0_pair, queue0_tile, queue_exp[0], queue_data[0]}),
        .queue_credit (queue_credit[0])
    );

    vcp_block_station #(
        .WIDTH (WIDTH_LANE)
    ) u_block_station1 (
        .core_clk     (core_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .lane_valid   (blk_valid[1]),
        .lane_data    ({blk_exp[1], blk_data[1]}),
        .lane_credit  (blk_credit[1]),
        .queue_valid  (queue_valid[1]),
        .queue_data   ({queue_exp[1], queue_data[1]}),
        .queue_credit (queue_credit[1])
    );

    vcp_block_station #(
        .WIDTH (WIDTH_LANE)
    ) u_block_station2 (
        .core_clk     (core_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .lane_valid   (blk_valid[2]),
        .lane_data    ({blk_exp[2], blk_data[2]}),
        .lane_credit  (blk_credit[2]),
        .queue_valid  (queue_valid[2]),
        .queue_data   ({queue_exp[2], queue_data[2]}),
        .queue_credit (queue_credit[2])
    );

    vcp_block_station #(
        .WIDTH (WIDTH_LANE)
    ) u_block_station3 (
        .core_clk     (core_clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .lane_valid   (blk_valid[3]),
        .lane_data    ({blk_exp[3], blk_data[3]}),
        .lane_credit  (blk_credit[3]),
        .queue_valid  (queue_valid[3]),
        .queue_data   ({queue_exp[3], queue_data[3]}),
        .queue_credit (queue_credit[3])
    );

    vcp_packetizer u_packetizer (
        .core_clk      (core_clk),
        .core_rst_n    (packetizer_rst_n),
        .blk0_valid    (queue_valid[0]),
        .blk0_data     (queue_data[0]),
        .blk0_exp      (queue_exp[0]),
        .blk0_tile     (queue0_tile),
        .blk0_pair     (queue0_pair),
        .blk0_credit   (queue_credit[0]),
        .blk1_valid    (queue_valid[1]),
        .blk1_data     (queue_data[1]),
        .blk1_exp      (queue_exp[1]),
        .blk1_credit   (queue_credit[1]),
        .blk2_valid    (queue_valid[2]),
        .blk2_data     (queue_data[2]),
        .blk2_exp      (queue_exp[2]),
        .blk2_credit   (queue_credit[2]),
        .blk3_valid    (queue_valid[3]),
        .blk3_data     (queue_data[3]),
        .blk3_exp      (queue_exp[3]),
        .blk3_credit   (queue_credit[3]),
        .eg_valid      (eg_valid),
        .eg_sop        (eg_sop),
        .eg_eop        (eg_eop),
        .eg_data       (eg_data),
        .eg_active     (eg_active),
        .eg_credit     (eg_credit),
        .cfg_source_id (ctrl_source_id),
        .sts_packet    (sts_packet),
        .scan_en       (scan_en),
        .scan_in       (scan_in[87:64]),
        .scan_out      (scan_out[87:64])
    );

    // ========================================================================
    // Control port
    // ========================================================================
    vcp_ahb_slave u_ahb_slave (
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_rst_n),
        .scan_en           (scan_en),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans_active (ahb_htrans[1]),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .ahb_hrdata        (ahb_hrdata),
        .access_pending    (access_pending),
        .access_write      (access_write),
        .access_address    (access_address),
        .access_write_data (access_write_data),
        .access_done       (access_done),
        .access_error      (access_error),
        .response_data     (response_data)
    );

    vcp_bridge_fabric u_bridge_fabric (
        .fab_clk          (fab_clk),
        .fab_rst_n        (fab_rst_n),
        .access_pending   (access_pending),
        .access_done      (access_done),
        .access_error     (access_error),
        .request          (request),
        .acknowledge      (acknowledge),
        .core_reset_state (reset),
        .fab_reset_state  (fab_reset_state)
    );

    vcp_bridge_core u_bridge_core (
        .core_clk           (core_clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .request            (request),
        .request_write      (access_write),
        .request_address    (access_address),
        .request_write_data (access_write_data),
        .fab_reset_state    (fab_reset_state),
        .acknowledge        (acknowledge),
        .response_data      (response_data),
        .command_valid      (command_valid),
        .command_write      (command_write),
        .command_address    (command_address),
        .command_write_data (command_write_data),
        .register_read_data (register_read_data),
        .gain_done          (gain_done),
        .gain_read_data     (gain_read_data)
    );

    vcp_registers u_registers (
        .core_clk       (core_clk),
        .reset          (reset),
        .scan_en        (scan_en),
        .register_write (command_valid & command_write & ~command_address[12]),
        .register_index (command_address[11:2]),
        .write_data     (command_write_data),
        .read_data      (register_read_data),
        .tile_event     (beat_valid & beat_last),
        .drop_event     (beat_abort),
        .sts_packet     (sts_packet),
        .sts_sat        (sts_sat),
        .ctrl_enable    (ctrl_enable),
        .ctrl_exp_fixed (ctrl_exp_fixed),
        .ctrl_exp_value (ctrl_exp_value),
        .ctrl_source_id (ctrl_source_id)
    );

    // ========================================================================
    // Scan
    // ========================================================================
    // The top's own chains are stitched after placement.
    assign scan_out[107:88] = '0;

endmodule
