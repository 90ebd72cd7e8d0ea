// ============================================================================
// vcp_sram_256x128.sv : single-port 256x128 SRAM wrapper
// ============================================================================
module vcp_sram_256x128 (
    input  logic          clk,
    input  logic          reset,
    input  logic          enable,
    input  logic          write,
    input  logic [7:0]   address,
    input  logic [127:0]  write_data,
    output logic [127:0]  read_data
);

    // Enables are held low in reset so that a partly reset cycle writes nothing
    logic chip_enable;
    logic write_enable;

    assign chip_enable  = enable & ~reset;
    assign write_enable = write & enable & ~reset;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
