// ============================================================================
// vcp_packetizer_egress.sv : egress registers and link credit counter
// ============================================================================
module vcp_packetizer_egress (
    input  logic         core_clk,
    input  logic         core_rst_n,
    input  logic         scan_en,

    input  logic [255:0] beat_data,
    input  logic         beat_load,
    input  logic         beat_first,
    input  logic         trailer_load,
    input  logic [31:0]  crc_value,
    output logic         link_ready,

    output logic         eg_valid,
    output logic         eg_sop,
    output logic         eg_eop,
    output logic [255:0] eg_data,
    output logic         eg_active,
    input  logic         eg_credit,

    output logic         sts_packet
);

    localparam logic [7:0] PACKET_BEATS = 8'd10;

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    logic         send;
    logic         valid_reg;
    logic         active_reg;
    logic         data_clk;

    assign send = beat_load | trailer_load;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            valid_reg  <= 1'b0;
            eg_sop     <= 1'b0;
            eg_eop     <= 1'b0;
            active_reg <= 1'b0;
            sts_packet <= 1'b0;
        end
        else begin
            valid_reg  <= send;
            eg_sop     <= beat_first;
            eg_eop     <= trailer_load;
            active_reg <= 1'b1;
            sts_packet <= trailer_load;
        end
    end

    vcp_clock_gate u_data_gate (
        .clk         (core_clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        eg_data <= trailer_load ? {224'b0, crc_value} : beat_data;
    end

    // Both go low in the first reset cycle, ahead of their registers
    assign eg_valid  = valid_reg & core_rst_n;
    assign eg_active = active_reg & core_rst_n;

    // ------------------------------------------------------------------------
    // Link credits
    // ------------------------------------------------------------------------
    // Returned credits are registered first, since eg_credit arrives late in
    // the cycle. Beats are counted off as they are loaded.
    logic       credit_return;
    logic [7:0] credit_count;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            credit_return <= 1'b0;
            credit_count  <= 8'd0;
        end
        else begin
            credit_return <= eg_credit;
            credit_count  <= credit_count + 8'(credit_return) - 8'(send);
        end
    end

    assign link_ready = (credit_count >= PACKET_BEATS);

endmodule
