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

    localparam int WIDTH = 44;

    logic [WIDTH-1:0] row    [13];
    logic [WIDTH-1:0] level1 [9];
    logic [WIDTH-1:0] level2 [6];
    logic [WIDTH-1:0] level3 [4];
    logic [WIDTH-1:0] level4 [3];
    logic [WIDTH-1:0] tree_sum;
    logic [WIDTH-1:0] tree_carry;
    logic             low_carry;
    logic [32:0]      product_sum;
    logic [32:0]      product_carry;
    logic             product_low_carry;

    // Full adder on whole rows: sum in the low half, carry in the high half
    function automatic logic [2*WIDTH-1:0] compress(
        input logic [WIDTH-1:0] a,
        input logic [WIDTH-1:0] b,
        input logic [WIDTH-1:0] c
    );
        return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
    endfunction

    // Partial products
    // Each row carries its sign bit inverted instead of a sign extension, and
    // the thirteenth row holds the correction 2^43 + 2^31 together with half
    // of the rounding constant 2^(11 + shift), so the shift stage needs no
    // adder.
    for (genvar i = 0; i < 12; i++) begin : g_row
        assign row[i] = WIDTH'({~(part[31] & mantissa[i]), mantissa[i] ? part[30:0] : 31'd0}) << i;
    end

    assign row[12] = (WIDTH'(1) << 43) | (WIDTH'(1) << 31) | (WIDTH'(1) << (5'd10 + 5'(shift)));

    // Carry-save tree, 13 rows to 2
    assign {level1[1], level1[0]} = compress(row[0], row[1], row[2]);
    assign {level1[3], level1[2]} = compress(row[3], row[4], row[5]);
    assign {level1[5], level1[4]} = compress(row[6], row[7], row[8]);
    assign {level1[7], level1[6]} = compress(row[9], row[10], row[11]);
    assign level1[8]              = row[12];

    assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

    assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

    assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    assign level4[2]              = level3[3];

    assign {tree_carry, tree_sum} = compress(level4[0], level4[1], level4[2]);

    // Low bits
    // Bits 10 to 0 only pass a carry into the result, which always shifts by
    // eleven or more, so that carry is resolved here and the final adder is
    // 33 bits wide.
    assign low_carry = 1'(({1'b0, tree_sum[10:0]} + {1'b0, tree_carry[10:0]}) >> 11);

    always_ff @(posedge product_clk) begin
        product_sum       <= tree_sum[43:11];
        product_carry     <= tree_carry[43:11];
        product_low_carry <= low_carry;
    end

    // Final sum
    always_ff @(posedge sum_clk) begin
        sum <= product_sum + product_carry + 33'(product_low_carry);
    end

endmodule
