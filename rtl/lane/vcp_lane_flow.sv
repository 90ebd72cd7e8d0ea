// ============================================================================
// vcp_lane_flow.sv : tile tracking and input flow control
// ============================================================================
module vcp_lane_flow #(
    parameter int  PAIRS      = 16,
    parameter int  TILE_BITS  = 4,
    localparam int PAIR_BITS  = $clog2(PAIRS),
    localparam int BEATS      = 16 * PAIRS,
    localparam int COUNT_BITS = $clog2(BEATS)
) (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  vis_valid,
    input  logic                  vis_last,
    input  logic                  vis_abort,
    input  logic [TILE_BITS-1:0]  vis_tile,
    output logic                  vis_ready,

    input  logic                  scaled_keep,

    input  logic [1:0]            read_tile,
    input  logic                  bank_done,
    input  logic [PAIR_BITS:0]    consumed_pairs,

    output logic [1:0]            write_tile,
    output logic [1:0]            written_tile,
    output logic [COUNT_BITS-1:0] written_count,
    output logic [TILE_BITS-1:0]  tile_number
);

    localparam int BANK_BEATS = BEATS - PAIRS;
    localparam int LOOKAHEAD  = 8;

    logic [COUNT_BITS-1:0] received;
    logic [TILE_BITS-1:0]  bank_tile [2];
    logic [COUNT_BITS:0]   farthest;
    logic [1:0]            distance;
    logic [COUNT_BITS:0]   tail_position;
    logic                  storable;

    // Input side
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_tile <= 2'd0;
            received   <= '0;
        end
        else if (vis_abort) begin
            received <= '0;
        end
        else if (vis_valid) begin
            if (vis_last) begin
                write_tile <= write_tile + 2'd1;
                received   <= '0;
            end
            else begin
                received <= received + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (vis_valid && (received == '0)) begin
            bank_tile[write_tile[0]] <= vis_tile;
        end
    end

    assign tile_number = bank_tile[read_tile[0]];

    // Bank side
    // The scaled beat carries no index: its position is the count of beats
    // that have reached the banks in its tile.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            written_tile  <= 2'd0;
            written_count <= '0;
        end
        else if (vis_abort && (written_tile == write_tile)) begin
            written_count <= '0;
        end
        else if (scaled_keep) begin
            if (written_count == COUNT_BITS'(BEATS - 1)) begin
                written_tile  <= written_tile + 2'd1;
                written_count <= '0;
            end
            else begin
                written_count <= written_count + 1'b1;
            end
        end
    end

    // Room for the next beats
    // Needs grow with the position in the stream, so the beat eight places
    // beyond those received decides, together with the last tail entry
    // before it.
    assign farthest      = {1'b0, received} + (COUNT_BITS + 1)'(LOOKAHEAD);
    assign distance      = write_tile - read_tile;
    assign tail_position = farthest - (COUNT_BITS + 1)'(BANK_BEATS);

    always_comb begin
        if (farthest < (COUNT_BITS + 1)'(BANK_BEATS)) begin
            storable = (distance <= 2'd1) || ((distance == 2'd2) && bank_done);
        end
        else if (farthest < (COUNT_BITS + 1)'(BEATS)) begin
            storable = (distance == 2'd0)
                    || ((distance == 2'd1) && ((COUNT_BITS + 1)'(consumed_pairs) > tail_position));
        end
        else begin
            storable = (distance == 2'd0)
                    || ((distance == 2'd1) && (consumed_pairs == (PAIR_BITS + 1)'(PAIRS)));
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            vis_ready <= 1'b0;
        end
        else begin
            vis_ready <= storable;
        end
    end

endmodule
