// ============================================================================
// vcp_lane_quantizer.sv : 16-bit part to 8-bit mantissa
// ============================================================================
module vcp_lane_quantizer (
    input  logic signed [15:0] value,
    input  logic        [3:0]  exponent,
    output logic signed [7:0]  mantissa
);

    logic signed [16:0] doubled;
    logic signed [16:0] shifted;
    logic signed [16:0] rounded;

    // Round half up
    // Shifting the doubled value by e and adding one before the last halving
    // gives (value + 2^(e-1)) >> e, and plain value for e = 0.
    assign doubled = {value, 1'b0};
    assign shifted = doubled >>> exponent;
    assign rounded = (shifted + 17'sd1) >>> 1;

    // Symmetric clamp
    assign mantissa = (rounded > 17'sd127)  ? 8'sd127
                    : (rounded < -17'sd127) ? -8'sd127
                    : rounded[7:0];

endmodule
