// ============================================================================
// vcp_lane_output.sv : block beat output and queue credits
// ============================================================================
module vcp_lane_output #(
    parameter int  PAIRS     = 16,
    parameter int  TILE_BITS = 4,
    localparam int PAIR_BITS = $clog2(PAIRS)
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 scan_en,

    input  logic                 committed,
    input  logic                 flush,
    input  logic                 pair_start,
    input  logic                 even_complete,
    input  logic                 odd_complete,
    input  logic [255:0]         assembly_even,
    input  logic [255:0]         assembly_odd,
    input  logic [7:0]           assembly_exponents,
    input  logic [TILE_BITS-1:0] assembly_tile,
    output logic                 room,
    output logic                 tile_done,

    output logic                 blk_valid,
    output logic [255:0]         blk_data,
    output logic [3:0]           blk_exp,
    output logic [TILE_BITS-1:0] blk_tile,
    output logic [PAIR_BITS-1:0] blk_pair,
    input  logic                 blk_credit
);

    localparam logic [6:0] QUEUE_SLOTS = 7'd64;

    logic [6:0]           credit;
    logic [2:0]           owed;
    logic                 even_ready;
    logic                 odd_ready;
    logic [PAIR_BITS-1:0] sent_pair;
    logic                 send_even;
    logic                 send_odd;
    logic                 send;
    logic                 beat_clk;

    // Send decision
    // Beats of a tile wait here until the tile has committed, and the even
    // beat of a pair always leaves first.
    assign send_even = even_ready && committed && (credit != 7'd0);
    assign send_odd  = odd_ready && !even_ready && committed && (credit != 7'd0);
    assign send      = send_even | send_odd;
    assign tile_done = send_odd && (sent_pair == PAIR_BITS'(PAIRS - 1));

    // A pair may start when every beat owed by the pairs before it has a credit.
    assign room = credit >= 7'(owed);

    // Credits and owed beats
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            credit <= QUEUE_SLOTS;
        end
        else begin
            credit <= credit + 7'(blk_credit) - 7'(send);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            owed       <= 3'd0;
            even_ready <= 1'b0;
            odd_ready  <= 1'b0;
            sent_pair  <= '0;
        end
        else if (flush) begin
            owed       <= 3'd0;
            even_ready <= 1'b0;
            odd_ready  <= 1'b0;
            sent_pair  <= '0;
        end
        else begin
            owed       <= owed + (pair_start ? 3'd2 : 3'd0) - 3'(send);
            even_ready <= (even_ready & ~send_even) | even_complete;
            odd_ready  <= (odd_ready & ~send_odd) | odd_complete;
            sent_pair  <= sent_pair + PAIR_BITS'(send_odd);
        end
    end

    // Output register
    vcp_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (send),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        blk_data <= send_even ? assembly_even : assembly_odd;
        blk_exp  <= send_even ? assembly_exponents[3:0] : assembly_exponents[7:4];
        blk_tile <= assembly_tile;
        blk_pair <= sent_pair;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            blk_valid <= 1'b0;
        end
        else begin
            blk_valid <= send;
        end
    end

endmodule
