// ============================================================================
// vcp_lane_tail.sv : channel 15 and exponent store
// ============================================================================
module vcp_lane_tail #(
    parameter int  PAIRS     = 16,
    localparam int PAIR_BITS = $clog2(PAIRS)
) (
    input  logic                 clk,
    input  logic                 scan_en,

    input  logic                 write,
    input  logic [PAIR_BITS-1:0] write_pair,
    input  logic [71:0]          write_data,

    input  logic [PAIR_BITS-1:0] read_pair,
    output logic [71:0]          read_data
);

    logic [71:0] entry [PAIRS];

    // Entries
    for (genvar j = 0; j < PAIRS; j++) begin : g_entry

        logic        entry_clk;
        logic [71:0] stored;

        vcp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (write & (write_pair == PAIR_BITS'(j))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= write_data;
        end

        assign entry[j] = stored;

    end

    // Read port
    assign read_data = entry[read_pair];

endmodule
