// ============================================================================
// vcp_ahb_slave.sv : AHB-Lite slave of the control port
// ============================================================================
module vcp_ahb_slave (
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        scan_en,

    input  logic        ahb_hsel,
    input  logic [12:0] ahb_haddr,
    input  logic        ahb_htrans_active,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,

    output logic        access_pending,
    output logic        access_write,
    output logic [12:2] access_address,
    output logic [31:0] access_write_data,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] response_data
);

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_DATA,
        STATE_WAIT,
        STATE_ERROR
    } state_t;

    state_t state;
    logic   sample;
    logic   malformed;
    logic   address_clk;
    logic   write_data_clk;
    logic   read_data_load;
    logic   read_data_clk;

    // Address phase
    assign sample = ahb_hsel & ahb_htrans_active & ahb_hready;

    vcp_clock_gate u_address_gate (
        .clk         (fab_clk),
        .enable      (sample),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        access_address <= ahb_haddr[12:2];
        access_write   <= ahb_hwrite;
        malformed      <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
    end

    // Data phase
    vcp_clock_gate u_write_data_gate (
        .clk         (fab_clk),
        .enable      ((state == STATE_DATA) & access_write),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        access_write_data <= ahb_hwdata;
    end

    assign access_pending = ((state == STATE_DATA) & ~malformed) | (state == STATE_WAIT);

    // Response
    // Every output comes from a register, so each transfer has at least one
    // wait state and the decision on ERROR is taken in the first data cycle.
    always_ff @(posedge fab_clk) begin
        if (!fab_rst_n) begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end
        else begin
            case (state)
                STATE_IDLE: begin
                    if (sample) begin
                        state <= STATE_DATA;
                    end
                    ahb_hreadyout <= ~sample;
                    ahb_hresp     <= 1'b0;
                end
                STATE_DATA: begin
                    if (malformed | access_error) begin
                        state     <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end
                    else begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (access_error) begin
                        state     <= STATE_ERROR;
                        ahb_hresp <= 1'b1;
                    end
                    else if (access_done) begin
                        state         <= STATE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end
                STATE_ERROR: begin
                    state         <= STATE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    // Read data
    assign read_data_load = (state == STATE_WAIT) & access_done & ~access_write;

    vcp_clock_gate u_read_data_gate (
        .clk         (fab_clk),
        .enable      (read_data_load),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        ahb_hrdata <= response_data;
    end

endmodule
