// ============================================================================
// vcp_lane_bank.sv : ping-pong transpose banks and read capture
// ============================================================================
module vcp_lane_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write,
    input  logic        write_bank,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,

    input  logic        read,
    input  logic        read_bank,
    input  logic [7:0]  read_address,
    output logic [63:0] read_word
);

    logic [1:0]  fetching;
    logic        word_bank;
    logic [63:0] ram_data [2];
    logic [63:0] word     [2];

    // Banks A and B
    for (genvar b = 0; b < 2; b++) begin : g_bank

        logic        bank_write;
        logic        bank_read;
        logic        capture_clk;
        logic [63:0] captured;

        assign bank_write = write & (write_bank == 1'(b));
        assign bank_read  = read & (read_bank == 1'(b));

        vcp_sram_256x64 u_sram (
            .clk        (clk),
            .reset      (~rst_n),
            .enable     (bank_write | bank_read),
            .write      (bank_write),
            .address    (bank_write ? write_address : read_address),
            .write_data (write_data),
            .read_data  (ram_data[b])
        );

        // Read capture
        // The macro output is undefined after a cycle without a read, so it is
        // taken exactly once, straight into this register.
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                fetching[b] <= 1'b0;
            end
            else begin
                fetching[b] <= bank_read;
            end
        end

        vcp_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (fetching[b]),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            captured <= ram_data[b];
        end

        assign word[b] = captured;

    end

    // Word select
    always_ff @(posedge clk) begin
        if (fetching != 2'b00) begin
            word_bank <= fetching[1];
        end
    end

    assign read_word = word_bank ? word[1] : word[0];

endmodule
