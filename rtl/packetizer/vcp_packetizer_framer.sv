// ============================================================================
// vcp_packetizer_framer.sv : packet sequencing and header assembly
// ============================================================================
module vcp_packetizer_framer #(
    parameter int TILE_BITS = 4,
    parameter int PAIR_BITS = 4
) (
    input  logic                 core_clk,
    input  logic                 core_rst_n,
    input  logic                 scan_en,

    input  logic [7:0]           cfg_source_id,

    input  logic [7:0]           entry_full,
    input  logic [7:0][255:0]    entry_data,
    input  logic [7:0][3:0]      entry_exponent,
    input  logic [TILE_BITS-1:0] lead_tile,
    input  logic [PAIR_BITS-1:0] lead_pair,
    output logic [7:0]           entry_consume,

    input  logic                 link_ready,
    output logic [255:0]         beat_data,
    output logic                 beat_load,
    output logic                 beat_first,
    output logic                 trailer_load,
    output logic                 crc_start,
    output logic                 crc_update
);

    localparam logic [7:0] SYNC = 8'hA5;

    // ------------------------------------------------------------------------
    // Packet sequence
    // ------------------------------------------------------------------------
    // One-hot phase of the beat loaded at the next edge: the header while
    // idle, payload beat i in payload[i], then the trailer. A packet starts
    // only with all eight payload beats at hand and ten link credits, so its
    // beats leave in ten consecutive cycles.
    logic       idle;
    logic [7:0] payload;
    logic       trailer;
    logic       packet_start;

    assign packet_start = idle & (&entry_full) & link_ready;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            idle    <= 1'b1;
            payload <= 8'h00;
            trailer <= 1'b0;
        end
        else begin
            idle    <= (idle & ~packet_start) | trailer;
            payload <= {payload[6:0], packet_start};
            trailer <= payload[7];
        end
    end

    // Payload beat 2k+b is entry b of lane k
    assign entry_consume = payload;

    assign beat_load    = packet_start | (|payload);
    assign beat_first   = packet_start;
    assign trailer_load = trailer;
    assign crc_start    = payload[0];
    assign crc_update   = |payload;

    // ------------------------------------------------------------------------
    // Sequence number
    // ------------------------------------------------------------------------
    logic        sequence_clk;
    logic [15:0] sequence_number;

    vcp_clock_gate u_sequence_gate (
        .clk         (core_clk),
        .enable      (packet_start | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
        if (!core_rst_n)
            sequence_number <= 16'h0000;
        else
            sequence_number <= sequence_number + 16'h0001;
    end

    // ------------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------------
    logic [255:0] header;

    always_comb begin
        header         = '0;
        header[7:0]    = SYNC;
        header[15:8]   = cfg_source_id;
        header[31:16]  = sequence_number;
        header[42:32]  = {lead_tile, lead_pair, 3'b000};
        for (int i = 0; i < 8; i++)
            header[48 + 4 * i +: 4] = entry_exponent[i];
    end

    // ------------------------------------------------------------------------
    // Beat select
    // ------------------------------------------------------------------------
    // The selects are the phase flops alone, so the start decision reaches
    // only clock-gate enables and the egress control flops.
    always_comb begin
        beat_data = idle ? header : '0;
        for (int i = 0; i < 8; i++)
            beat_data = beat_data | (payload[i] ? entry_data[i] : '0);
    end

endmodule
