// ============================================================================
// vcp_registers.sv : control and status registers
// ============================================================================
module vcp_registers (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        register_write,
    input  logic [9:0]  register_index,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,

    input  logic        tile_event,
    input  logic        drop_event,
    input  logic        sts_packet,
    input  logic [2:0]  sts_sat [4],

    output logic        ctrl_enable,
    output logic        ctrl_exp_fixed,
    output logic [3:0]  ctrl_exp_value,
    output logic [7:0]  ctrl_source_id
);

    localparam logic [31:0] BLOCK_ID = 32'h5643_5031;

    localparam int INDEX_ID      = 0;
    localparam int INDEX_CTRL    = 1;
    localparam int INDEX_STATUS  = 2;
    localparam int INDEX_TILES   = 3;
    localparam int INDEX_DROPS   = 4;
    localparam int INDEX_PACKETS = 5;
    localparam int INDEX_SATS    = 6;

    logic [6:1]  write_select;
    logic        ctrl_clk;
    logic        frame_error;
    logic        packet_event;
    logic [4:0]  sat_sum;
    logic [31:0] tile_count;
    logic [31:0] drop_count;
    logic [31:0] packet_count;
    logic [31:0] sat_count;

    // Write decode
    for (genvar i = 1; i < 7; i++) begin : gen_select
        assign write_select[i] = register_write & (register_index == 10'(i));
    end

    // CTRL
    // The gate stays open in reset so that the fields clear.
    vcp_clock_gate u_ctrl_gate (
        .clk         (core_clk),
        .enable      (write_select[INDEX_CTRL] | reset),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
        if (reset) begin
            ctrl_enable    <= 1'b0;
            ctrl_exp_fixed <= 1'b0;
            ctrl_exp_value <= 4'd0;
            ctrl_source_id <= 8'd0;
        end
        else begin
            ctrl_enable    <= write_data[0];
            ctrl_exp_fixed <= write_data[1];
            ctrl_exp_value <= write_data[5:2];
            ctrl_source_id <= write_data[15:8];
        end
    end

    // STATUS
    // A drop in the cycle of a clearing write leaves the flag set.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            frame_error <= 1'b0;
        end
        else begin
            frame_error <= drop_event | (frame_error & ~(write_select[INDEX_STATUS] & write_data[0]));
        end
    end

    // Event inputs
    always_ff @(posedge core_clk) begin
        if (reset) begin
            packet_event <= 1'b0;
            sat_sum      <= 5'd0;
        end
        else begin
            packet_event <= sts_packet;
            sat_sum      <= 5'(sts_sat[0]) + 5'(sts_sat[1]) + 5'(sts_sat[2]) + 5'(sts_sat[3]);
        end
    end

    // Counters
    // A write clears the count before the event of the same cycle is added,
    // so no event is lost.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            tile_count   <= '0;
            drop_count   <= '0;
            packet_count <= '0;
            sat_count    <= '0;
        end
        else begin
            tile_count   <= (write_select[INDEX_TILES]   ? '0 : tile_count)   + 32'(tile_event);
            drop_count   <= (write_select[INDEX_DROPS]   ? '0 : drop_count)   + 32'(drop_event);
            packet_count <= (write_select[INDEX_PACKETS] ? '0 : packet_count) + 32'(packet_event);
            sat_count    <= (write_select[INDEX_SATS]    ? '0 : sat_count)    + 32'(sat_sum);
        end
    end

    // Read multiplexer
    always_comb begin
        case (register_index)
            10'(INDEX_ID):      read_data = BLOCK_ID;
            10'(INDEX_CTRL):    read_data = {16'd0, ctrl_source_id, 2'd0, ctrl_exp_value, ctrl_exp_fixed, ctrl_enable};
            10'(INDEX_STATUS):  read_data = {31'd0, frame_error};
            10'(INDEX_TILES):   read_data = tile_count;
            10'(INDEX_DROPS):   read_data = drop_count;
            10'(INDEX_PACKETS): read_data = packet_count;
            10'(INDEX_SATS):    read_data = sat_count;
            default:            read_data = '0;
        endcase
    end

endmodule
