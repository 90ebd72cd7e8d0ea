// ============================================================================
// vcp_bridge_fabric.sv : fabric half of the control port handshake
// ============================================================================
module vcp_bridge_fabric (
    input  logic fab_clk,
    input  logic fab_rst_n,

    input  logic access_pending,
    output logic access_done,
    output logic access_error,

    output logic request,
    input  logic acknowledge,
    input  logic core_reset_state,
    output logic fab_reset_state
);

    logic acknowledge_seen;
    logic core_reset_seen;

    // Synchronizers
    vcp_sync u_acknowledge_sync (
        .clk (fab_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    vcp_sync u_core_reset_sync (
        .clk (fab_clk),
        .d   (core_reset_state),
        .q   (core_reset_seen)
    );

    // Reset state for the core domain
    always_ff @(posedge fab_clk) begin
        fab_reset_state <= ~fab_rst_n;
    end

    // Handshake
    // A new request waits for the acknowledge of the last one to fall, and a
    // core reset ends the waiting access at once, since the core side will
    // never answer it.
    assign access_error = access_pending & core_reset_seen;
    assign access_done  = request & acknowledge_seen & ~core_reset_seen;

    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            request <= 1'b0;
        end
        else begin
            request <= access_pending & ~core_reset_seen & ~acknowledge_seen;
        end
    end

endmodule
