// ============================================================================
// vcp_lane_multiplier.sv : two-stage 32x12 gain product
// ============================================================================
module vcp_lane_multiplier (
    input  logic               product_clk,
    input  logic               sum_clk,
    input  logic signed [31:0] part,
    input  logic        [11:0] mantissa,
    input  logic        [3:0]  shift,
    output logic signed [32:0] sum
);

    logic signed [37:0] rounding;
    logic signed [37:0] low_product;
    logic signed [37:0] high_product;
    logic signed [43:0] low_wide;
    logic signed [43:0] high_wide;

    // Partial products
    // Half of the rounding constant 2^(11 + shift) enters here as an extra row,
    // so the shift stage needs no adder.
    assign rounding = 38'sd1 <<< (5'd10 + 5'(shift));

    always_ff @(posedge product_clk) begin
        low_product  <= 38'(part * $signed({1'b0, mantissa[5:0]})) + rounding;
        high_product <= 38'(part * $signed({1'b0, mantissa[11:6]}));
    end

    // Final sum
    // The low eleven bits only carry into the result, which always shifts by
    // eleven or more.
    assign low_wide  = 44'(low_product);
    assign high_wide = 44'(high_product);

    always_ff @(posedge sum_clk) begin
        sum <= 33'((low_wide + (high_wide <<< 6)) >>> 11);
    end

endmodule
