// ============================================================================
// vcp_visibility_station.sv : corridor station on a lane's visibility input
// ============================================================================
module vcp_visibility_station #(
    parameter int TILE_BITS = 4
) (
    input  logic                 core_clk,
    input  logic                 reset,
    input  logic                 scan_en,

    input  logic                 beat_valid,
    input  logic                 beat_last,
    input  logic                 beat_abort,
    input  logic [127:0]         beat_data,
    input  logic [31:0]          beat_gain,
    input  logic [TILE_BITS-1:0] beat_tile,

    output logic                 vis_valid,
    output logic                 vis_last,
    output logic                 vis_abort,
    output logic [127:0]         vis_data,
    output logic [31:0]          vis_gain,
    output logic [TILE_BITS-1:0] vis_tile
);

    logic data_clk;

    // Control
    // The four stations carry equal control and tile bits, and each is kept
    // so that synthesis does not merge them across the corridor.
    (* keep *)
    always_ff @(posedge core_clk) begin
        if (reset) begin
            vis_valid <= 1'b0;
            vis_last  <= 1'b0;
            vis_abort <= 1'b0;
        end
        else begin
            vis_valid <= beat_valid;
            vis_last  <= beat_last;
            vis_abort <= beat_abort;
        end
    end

    // Data
    vcp_clock_gate u_data_gate (
        .clk         (core_clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    (* keep *)
    always_ff @(posedge data_clk) begin
        vis_data <= beat_data;
        vis_gain <= beat_gain;
        vis_tile <= beat_tile;
    end

endmodule
