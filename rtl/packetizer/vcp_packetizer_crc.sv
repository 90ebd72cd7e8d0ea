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
    // The rows are kept in one flat vector because Icarus can not elaborate
    // a packed array parameter.
    localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
    localparam int          ROW        = 288;

    function automatic logic [32*ROW-1:0] update_matrix();
        logic [32*ROW-1:0] state;
        logic [ROW-1:0]    feedback;

        state = '0;
        for (int i = 0; i < 32; i++)
            state[ROW*i + 256 + i] = 1'b1;

        for (int n = 0; n < 256; n++) begin
            feedback    = state[0 +: ROW];
            feedback[n] = ~feedback[n];
            for (int i = 0; i < 31; i++)
                state[ROW*i +: ROW] = state[ROW*(i + 1) +: ROW];
            state[ROW*31 +: ROW] = '0;
            for (int i = 0; i < 32; i++)
                if (POLYNOMIAL[i])
                    state[ROW*i +: ROW] = state[ROW*i +: ROW] ^ feedback;
        end

        return state;
    endfunction

    localparam logic [32*ROW-1:0] MATRIX = update_matrix();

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
            state_term[i] = ^(state_input & MATRIX[ROW*i+256 +: 32]);
            data_term[i]  = ^(beat_data & MATRIX[ROW*i +: 256]);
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
