// ============================================================================
// vcp_gain_table.sv : gain SRAM with issue reads and control access
// ============================================================================
module vcp_gain_table (
    input  logic         core_clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         gain_read,
    input  logic [7:0]   gain_address,
    output logic [127:0] gain_data,

    input  logic         access_start,
    input  logic         access_write,
    input  logic [9:0]   access_word,
    input  logic [31:0]  access_write_data,
    output logic         hold,
    output logic         access_done,
    output logic [31:0]  access_read_data
);

    logic         read_cycle;
    logic         capture_cycle;
    logic         write_cycle;
    logic         word_clk;
    logic [127:0] word;
    logic [127:0] merged_word;
    logic         sram_enable;
    logic         sram_write;
    logic [7:0]   sram_address;

    // Access sequence
    // Hold is raised one cycle before the access reads the table, so issue
    // and access never use the table in the same cycle. The word is written
    // back whole in one cycle, so a reset never leaves a write partial.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            hold          <= 1'b0;
            read_cycle    <= 1'b0;
            capture_cycle <= 1'b0;
            write_cycle   <= 1'b0;
        end
        else begin
            hold          <= access_start | (hold & ~write_cycle);
            read_cycle    <= access_start;
            capture_cycle <= read_cycle;
            write_cycle   <= capture_cycle;
        end
    end

    assign access_done = write_cycle;

    // Word register
    vcp_clock_gate u_word_gate (
        .clk         (core_clk),
        .enable      (capture_cycle),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= gain_data;
    end

    // Part select and replace
    for (genvar p = 0; p < 4; p++) begin : gen_part
        assign merged_word[32*p +: 32] = (access_word[1:0] == 2'(p)) ? access_write_data : word[32*p +: 32];
    end

    assign access_read_data = word[32*access_word[1:0] +: 32];

    // Gain SRAM
    assign sram_enable  = gain_read | read_cycle | (write_cycle & access_write);
    assign sram_write   = write_cycle & access_write;
    assign sram_address = hold ? access_word[9:2] : gain_address;

    vcp_sram_256x128 u_sram (
        .clk        (core_clk),
        .reset      (reset),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (merged_word),
        .read_data  (gain_data)
    );

endmodule
