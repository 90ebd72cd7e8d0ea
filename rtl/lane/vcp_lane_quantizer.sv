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
    logic        [7:0]  rounded;
    logic               above;
    logic               below;

    // Round half up
    // Shifting the doubled value by e and adding one before the last halving
    // gives (value + 2^(e-1)) >> e, and plain value for e = 0.
    assign doubled = {value, 1'b0};
    assign shifted = doubled >>> exponent;
    assign rounded = 8'((shifted[8:0] + 9'd1) >> 1);

    // Symmetric clamp
    // The range is decided on the shifted value, beside the increment, which
    // then needs only nine bits: 255 and up round above 127, -256 and below
    // round below -127.
    assign above = ~shifted[16] & ((shifted[15:8] != 8'h00) | (shifted[7:0] == 8'hff));
    assign below = shifted[16] & ~((shifted[15:8] == 8'hff) & (shifted[7:0] != 8'h00));

    assign mantissa = above ? 8'sd127
                    : below ? -8'sd127
                    : rounded;

endmodule
