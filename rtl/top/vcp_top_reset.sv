// ============================================================================
// vcp_top_reset.sv : core reset synchronizer and partition reset stations
// ============================================================================
module vcp_top_reset (
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic       reset,
    output logic [3:0] lane_rst_n,
    output logic       packetizer_rst_n
);

    logic reset_sync_n;

    // Synchronizer
    vcp_sync u_reset_sync (
        .clk (core_clk),
        .d   (core_rst_n),
        .q   (reset_sync_n)
    );

    // Top logic reset
    always_ff @(posedge core_clk) begin
        reset <= ~reset_sync_n;
    end

    // Partition reset stations
    // Each station is kept as a register of its own, because synthesis would
    // otherwise merge them and lose the placement beside each partition pin.
    for (genvar k = 0; k < 4; k++) begin : gen_lane_reset
        (* keep *)
        always_ff @(posedge core_clk) begin
            lane_rst_n[k] <= reset_sync_n;
        end
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
        packetizer_rst_n <= reset_sync_n;
    end

endmodule
