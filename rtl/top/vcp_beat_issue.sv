// ============================================================================
// vcp_beat_issue.sv : beat issue, framing check and gain fetch
// ============================================================================
module vcp_beat_issue #(
    parameter int  BASELINES_PER_LANE = 32,
    localparam int TILE_BITS          = $clog2(512 / BASELINES_PER_LANE),
    localparam int PAIRS              = BASELINES_PER_LANE / 2,
    localparam int PAIR_BITS          = $clog2(PAIRS),
    localparam int BEATS              = 16 * PAIRS,
    localparam int BEAT_BITS          = $clog2(BEATS)
) (
    input  logic                 core_clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic                 enable,
    input  logic                 hold,
    input  logic [3:0]           vis_ready,

    input  logic                 head_valid,
    input  logic [511:0]         head_data,
    input  logic                 head_last,
    input  logic [TILE_BITS-1:0] head_tile,
    output logic                 pop,

    output logic                 gain_read,
    output logic [7:0]           gain_address,

    output logic                 beat_valid,
    output logic                 beat_last,
    output logic                 beat_abort,
    output logic [511:0]         beat_data,
    output logic [TILE_BITS-1:0] beat_tile
);

    logic                 lanes_ready;
    logic [BEAT_BITS-1:0] beat_count;
    logic                 beat_first;
    logic                 beat_final;
    logic                 frame_error;
    logic                 discarding;
    logic                 send;
    logic                 abort;
    logic                 discard_end;
    logic [TILE_BITS-1:0] tile;
    logic [TILE_BITS-1:0] current_tile;
    logic                 beat_clk;

    // Lane readiness
    always_ff @(posedge core_clk) begin
        if (reset) begin
            lanes_ready <= 1'b0;
        end
        else begin
            lanes_ready <= &vis_ready;
        end
    end

    // Framing
    // A dump_last before the final beat, or a final beat without it, drops the
    // tile. Aborts and discarded beats need neither lane space nor the table.
    assign beat_first  = (beat_count == '0);
    assign beat_final  = (beat_count == BEAT_BITS'(BEATS - 1));
    assign frame_error = head_last ^ beat_final;

    assign pop         = head_valid & enable & (discarding | frame_error | (lanes_ready & ~hold));
    assign send        = pop & ~discarding & ~frame_error;
    assign abort       = pop & ~discarding & frame_error;
    assign discard_end = pop & discarding & head_last;

    always_ff @(posedge core_clk) begin
        if (reset) begin
            beat_count <= '0;
            discarding <= 1'b0;
        end
        else begin
            beat_count <= abort ? '0 : beat_count + BEAT_BITS'(send);
            discarding <= discarding ? ~discard_end : abort & ~head_last;
        end
    end

    // Tile number
    always_ff @(posedge core_clk) begin
        if (send & beat_first) begin
            tile <= head_tile;
        end
    end

    assign current_tile = beat_first ? head_tile : tile;

    // Gain fetch
    assign gain_read    = send;
    assign gain_address = {current_tile, beat_count[PAIR_BITS-1:0]};

    // Beat register
    vcp_clock_gate u_beat_gate (
        .clk         (core_clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= head_data;
        beat_tile <= current_tile;
    end

    always_ff @(posedge core_clk) begin
        if (reset) begin
            beat_valid <= 1'b0;
            beat_last  <= 1'b0;
            beat_abort <= 1'b0;
        end
        else begin
            beat_valid <= send;
            beat_last  <= send & head_last;
            beat_abort <= abort;
        end
    end

endmodule
