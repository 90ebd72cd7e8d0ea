// ============================================================================
// vcp_packetizer_crc.sv : CRC-32 over 256-bit packet beats
// ============================================================================
module vcp_packetizer_crc (
    input  logic         core_clk,
    input  logic         scan_en,

    input  logic [255:0] beat_data,
    input  logic         crc_start,
    input  logic         crc_update,
    output logic [31:0]  crc_value
);

    // ------------------------------------------------------------------------
    // Update matrix
    // ------------------------------------------------------------------------
    // Row i gives the bits that feed state bit i after one beat: data bits in
    // [255:0], previous state bits in [287:256]. Beat bit 8n+m is bit m of
    // byte n, so the reflected CRC takes the beat from bit 0 upwards.
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

    function automatic logic [31:0][287:0] update_matrix();
        logic [31:0][287:0] state;
        logic [287:0]       feedback;

        for (int i = 0; i < 32; i++) begin
            state[i]          = '0;
            state[i][256 + i] = 1'b1;
        end

        for (int n = 0; n < 256; n++) begin
            feedback    = state[0];
            feedback[n] = ~feedback[n];
            for (int i = 0; i < 31; i++)
                state[i] = state[i + 1];
            state[31] = '0;
            for (int i = 0; i < 32; i++)
                if (POLYNOMIAL[i])
                    state[i] = state[i] ^ feedback;
        end

        return state;
    endfunction

    localparam logic [31:0][287:0] MATRIX = update_matrix();

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------
    // The data term is taken from the egress register, which holds each beat
    // for one cycle, so neither tree has a select in front of it. The state
    // then lags the link by one beat, and the trailer is the update of the
    // last payload beat, complemented.
    logic         state_clk;
    logic [31:0]  state_input;
    logic [31:0]  state_term;
    logic [31:0]  data_term;
    logic [31:0]  crc_next;
    logic [31:0]  crc_state;

    assign state_input = crc_start ? 32'hFFFFFFFF : crc_state;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            state_term[i] = ^(state_input & MATRIX[i][287:256]);
            data_term[i]  = ^(beat_data & MATRIX[i][255:0]);
        end
    end

    assign crc_next = state_term ^ data_term;

    vcp_clock_gate u_state_gate (
        .clk         (core_clk),
        .enable      (crc_update),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
    );

    always_ff @(posedge state_clk) begin
        crc_state <= crc_next;
    end

    assign crc_value = ~crc_next;

endmodule
