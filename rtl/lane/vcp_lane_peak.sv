// ============================================================================
// vcp_lane_peak.sv : per-baseline peak table and exponents
// ============================================================================
module vcp_lane_peak #(
    parameter int  PAIRS     = 16,
    localparam int PAIR_BITS = $clog2(PAIRS)
) (
    input  logic                 clk,
    input  logic                 scan_en,

    input  logic                 write,
    input  logic [3:0]           channel,
    input  logic [PAIR_BITS-1:0] pair,
    input  logic [63:0]          scaled_data,

    output logic [7:0]           exponents
);

    logic [15:0] magnitude     [4];
    logic [7:0]  range         [2];
    logic [7:0]  updated       [2];
    logic [15:0] peak          [PAIRS];
    logic        update;

    // Magnitude bits
    // Only bits 14 to 7 of a magnitude decide the exponent, and the bit length
    // of the largest magnitude equals that of the OR of all of them, so the
    // table keeps the OR of those bits and the update needs no comparator.
    for (genvar p = 0; p < 4; p++) begin : g_part
        assign magnitude[p] = scaled_data[16*p+15] ? 16'(-scaled_data[16*p +: 16])
                                                   : scaled_data[16*p +: 16];
    end

    for (genvar b = 0; b < 2; b++) begin : g_baseline
        assign range[b]   = magnitude[2*b][14:7] | magnitude[2*b+1][14:7];
        assign updated[b] = (channel == 4'd0) ? range[b] : (peak[pair][8*b +: 8] | range[b]);
    end

    // Table entries
    assign update = write & (channel != 4'd15);

    for (genvar j = 0; j < PAIRS; j++) begin : g_entry

        logic        entry_clk;
        logic [15:0] stored;

        vcp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (update & (pair == PAIR_BITS'(j))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            stored <= {updated[1], updated[0]};
        end

        assign peak[j] = stored;

    end

    // Exponent encoders
    always_comb begin
        exponents = 8'd0;
        for (int b = 0; b < 2; b++) begin
            for (int i = 0; i < 8; i++) begin
                if (updated[b][i]) begin
                    exponents[4*b +: 4] = 4'(i + 1);
                end
            end
        end
    end

endmodule
