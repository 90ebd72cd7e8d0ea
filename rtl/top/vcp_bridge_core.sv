// ============================================================================
// vcp_bridge_core.sv : core half of the control port handshake
// ============================================================================
module vcp_bridge_core (
    input  logic        core_clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        request,
    input  logic        request_write,
    input  logic [12:2] request_address,
    input  logic [31:0] request_write_data,
    input  logic        fab_reset_state,
    output logic        acknowledge,
    output logic [31:0] response_data,

    output logic        command_valid,
    output logic        command_write,
    output logic [12:2] command_address,
    output logic [31:0] command_write_data,
    input  logic [31:0] register_read_data,
    input  logic        gain_done,
    input  logic [31:0] gain_read_data
);

    logic request_seen;
    logic fab_reset_seen;
    logic armed;
    logic busy;
    logic start;
    logic done;
    logic command_clk;
    logic response_clk;

    // Synchronizers
    vcp_sync u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_seen)
    );

    vcp_sync u_fab_reset_sync (
        .clk (core_clk),
        .d   (fab_reset_state),
        .q   (fab_reset_seen)
    );

    // Handshake
    // A request is taken only after it has been seen low since the last one,
    // so a request left high across a reset of either domain is never
    // replayed. An access whose request was withdrawn by a fabric reset still
    // runs to its end without an acknowledge. The shortest fabric reset lasts
    // longer than any access, so a new request never meets the end of an old one.
    assign start = armed & request_seen & ~fab_reset_seen & ~busy & ~acknowledge;
    assign done  = (command_valid & ~command_address[12]) | gain_done;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            armed         <= 1'b0;
            busy          <= 1'b0;
            command_valid <= 1'b0;
            acknowledge   <= 1'b0;
        end
        else begin
            armed         <= ~request_seen | (armed & ~start);
            busy          <= start | (busy & ~done);
            command_valid <= start;
            acknowledge   <= request_seen & ~fab_reset_seen & (acknowledge | done);
        end
    end

    // Request capture
    vcp_clock_gate u_command_gate (
        .clk         (core_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_write      <= request_write;
        command_address    <= request_address;
        command_write_data <= request_write_data;
    end

    // Response
    vcp_clock_gate u_response_gate (
        .clk         (core_clk),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always_ff @(posedge response_clk) begin
        response_data <= command_address[12] ? gain_read_data : register_read_data;
    end

endmodule
