// ============================================================================
// vcp_lane_scaler.sv : gain scaling of one beat, three stages
// ============================================================================
module vcp_lane_scaler (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         vis_valid,
    input  logic [127:0] vis_data,
    input  logic [31:0]  vis_gain,
    input  logic         vis_abort,
    input  logic         write_bank,

    output logic         scaled_keep,
    output logic [63:0]  scaled_data,
    output logic [2:0]   sts_sat
);

    localparam logic signed [32:0] LIMIT = 33'sd32767;

    logic                     product_valid;
    logic                     product_bank;
    logic                     sum_valid;
    logic                     sum_keep;
    logic                     sum_bank;

    logic                     product_clk;
    logic                     sum_clk;
    logic                     scaled_clk;

    logic [3:0]               product_shift [2];
    logic [3:0]               sum_shift     [2];

    logic signed [32:0]       sum     [4];
    logic signed [32:0]       shifted [4];
    logic [15:0]              limited [4];
    logic [3:0]               saturated;
    logic [2:0]               saturated_count;

    // Stage control
    // An abort drops the beats of the aborted tile that are still in flight,
    // while beats of the tile before it go on to the banks.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            sum_valid     <= 1'b0;
            sum_keep      <= 1'b0;
            scaled_keep   <= 1'b0;
        end
        else begin
            product_valid <= vis_valid;
            sum_valid     <= product_valid;
            sum_keep      <= product_valid & ~(vis_abort & (product_bank == write_bank));
            scaled_keep   <= sum_keep & ~(vis_abort & (sum_bank == write_bank));
        end
    end

    always_ff @(posedge clk) begin
        product_bank <= write_bank;
        sum_bank     <= product_bank;
    end

    // Stage clock gates
    vcp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (vis_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    vcp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    vcp_clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    // Gain shifts
    always_ff @(posedge product_clk) begin
        product_shift[0] <= vis_gain[15:12];
        product_shift[1] <= vis_gain[31:28];
    end

    always_ff @(posedge sum_clk) begin
        sum_shift[0] <= product_shift[0];
        sum_shift[1] <= product_shift[1];
    end

    // Parts: even re, even im, odd re, odd im
    for (genvar p = 0; p < 4; p++) begin : g_part

        vcp_lane_multiplier u_multiplier (
            .product_clk (product_clk),
            .sum_clk     (sum_clk),
            .part        (vis_data[32*p +: 32]),
            .mantissa    (vis_gain[16*(p/2) +: 12]),
            .shift       (vis_gain[16*(p/2)+12 +: 4]),
            .sum         (sum[p])
        );

        assign shifted[p]   = sum[p] >>> sum_shift[p/2];
        assign saturated[p] = (shifted[p] > LIMIT) || (shifted[p] < -LIMIT);
        assign limited[p]   = saturated[p] ? (shifted[p][32] ? 16'h8001 : 16'h7fff)
                                           : shifted[p][15:0];

        always_ff @(posedge scaled_clk) begin
            scaled_data[16*p +: 16] <= limited[p];
        end

    end

    // Saturation count
    always_comb begin
        saturated_count = 3'd0;
        for (int p = 0; p < 4; p++) begin
            saturated_count = saturated_count + 3'(saturated[p]);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sts_sat <= 3'd0;
        end
        else begin
            sts_sat <= sum_valid ? saturated_count : 3'd0;
        end
    end

endmodule
