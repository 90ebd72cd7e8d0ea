// ============================================================================
// vcp_block_station.sv : corridor station between a lane and the packetizer
// ============================================================================
module vcp_block_station #(
    parameter int WIDTH = 260
) (
    input  logic             core_clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic             lane_valid,
    input  logic [WIDTH-1:0] lane_data,
    output logic             lane_credit,

    output logic             queue_valid,
    output logic [WIDTH-1:0] queue_data,
    input  logic             queue_credit
);

    logic data_clk;

    // Control and credit
    always_ff @(posedge core_clk) begin
        if (reset) begin
            queue_valid <= 1'b0;
            lane_credit <= 1'b0;
        end
        else begin
            queue_valid <= lane_valid;
            lane_credit <= queue_credit;
        end
    end

    // Data
    vcp_clock_gate u_data_gate (
        .clk         (core_clk),
        .enable      (lane_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        queue_data <= lane_data;
    end

endmodule
