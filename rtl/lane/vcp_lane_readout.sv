// ============================================================================
// vcp_lane_readout.sv : baseline-major read-out and quantization
// ============================================================================
module vcp_lane_readout #(
    parameter int  PAIRS      = 16,
    parameter int  TILE_BITS  = 4,
    localparam int PAIR_BITS  = $clog2(PAIRS),
    localparam int BEATS      = 16 * PAIRS,
    localparam int COUNT_BITS = $clog2(BEATS)
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [1:0]            write_tile,
    input  logic [1:0]            written_tile,
    input  logic [COUNT_BITS-1:0] written_count,
    input  logic                  scaled_keep,
    input  logic                  vis_abort,
    input  logic [TILE_BITS-1:0]  tile_number,
    input  logic                  cfg_exp_fixed,
    input  logic [3:0]            cfg_exp_value,

    output logic                  read,
    output logic                  read_bank,
    output logic [7:0]            read_address,
    input  logic [63:0]           read_word,

    output logic [PAIR_BITS-1:0]  fetch_pair,
    input  logic [71:0]           tail_entry,

    input  logic                  room,
    input  logic                  tile_done,
    output logic                  committed,
    output logic                  flush,
    output logic                  pair_start,
    output logic                  even_complete,
    output logic                  odd_complete,
    output logic [255:0]          assembly_even,
    output logic [255:0]          assembly_odd,
    output logic [7:0]            assembly_exponents,
    output logic [TILE_BITS-1:0]  assembly_tile,

    output logic [1:0]            read_tile,
    output logic                  bank_done,
    output logic [PAIR_BITS:0]    consumed_pairs
);

    localparam int BANK_BEATS   = BEATS - PAIRS;
    localparam int LAST_CHANNEL = 14;

    logic                 reading;
    logic [PAIR_BITS-1:0] issue_pair;
    logic [3:0]           issue_channel;
    logic                 written_done;
    logic [COUNT_BITS:0]  written_next;
    logic                 bank_complete;
    logic                 exponents_ready;
    logic                 pair_ready;

    logic                 fetch_valid;
    logic [3:0]           fetch_channel;
    logic                 quant_valid;
    logic [3:0]           quant_channel;
    logic                 skew_valid;
    logic [3:0]           skew_channel;

    logic                 context_clk;
    logic                 exponent_clk;
    logic                 tail_clk;
    logic                 skew_clk;
    logic                 assembly_clk;

    logic                 context_fixed;
    logic [3:0]           context_value;
    logic [7:0]           exponents;
    logic [63:0]          tail_word;
    logic [15:0]          skew_odd;

    logic [31:0]          bank_mantissa;
    logic [31:0]          tail_mantissa;

    // Issue conditions
    // Read-out starts once the bank is full, before the tile commits. Only
    // pair 0 may run ahead of the commit, as the assembly holds one pair, and
    // a later pair starts only when the beats before it are sure to leave
    // before its own words arrive.
    assign committed    = read_tile != write_tile;
    assign flush        = vis_abort & ~committed;
    assign written_done = written_tile != read_tile;
    assign written_next = {1'b0, written_count} + (COUNT_BITS + 1)'(scaled_keep);

    assign bank_complete   = written_done || (written_count >= COUNT_BITS'(BANK_BEATS));
    assign exponents_ready = written_done
                          || (written_next > (COUNT_BITS + 1)'(BANK_BEATS) + (COUNT_BITS + 1)'(issue_pair));
    assign pair_ready      = bank_complete && exponents_ready && room
                          && ((issue_pair == '0) || committed);

    assign read         = reading && ((issue_channel != 4'd0) || pair_ready);
    assign pair_start   = read && (issue_channel == 4'd0);
    assign read_bank    = read_tile[0];
    assign read_address = 8'({issue_channel, issue_pair});
    assign bank_done    = ~reading;

    // Read sequence
    // The next tile starts only after the last beat of this one has left, so
    // the read pipeline never holds words of two tiles.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_tile     <= 2'd0;
            reading       <= 1'b1;
            issue_pair    <= '0;
            issue_channel <= 4'd0;
        end
        else if (flush) begin
            reading       <= 1'b1;
            issue_pair    <= '0;
            issue_channel <= 4'd0;
        end
        else if (tile_done) begin
            read_tile <= read_tile + 2'd1;
            reading   <= 1'b1;
        end
        else if (read) begin
            if (issue_channel == 4'(LAST_CHANNEL)) begin
                issue_channel <= 4'd0;
                issue_pair    <= issue_pair + 1'b1;
                if (issue_pair == PAIR_BITS'(PAIRS - 1)) begin
                    reading <= 1'b0;
                end
            end
            else begin
                issue_channel <= issue_channel + 4'd1;
            end
        end
    end

    // Tile context
    vcp_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (pair_start && (issue_pair == '0)),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
        context_fixed <= cfg_exp_fixed;
        context_value <= cfg_exp_value;
        assembly_tile <= tile_number;
    end

    // Fetch stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fetch_valid    <= 1'b0;
            consumed_pairs <= '0;
        end
        else begin
            fetch_valid <= read & ~flush;
            if (flush || tile_done) begin
                consumed_pairs <= '0;
            end
            else if (fetch_valid && (fetch_channel == 4'(LAST_CHANNEL))) begin
                consumed_pairs <= consumed_pairs + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        fetch_channel <= issue_channel;
        fetch_pair    <= issue_pair;
    end

    vcp_clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (fetch_valid && (fetch_channel == 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (exponent_clk)
    );

    always_ff @(posedge exponent_clk) begin
        exponents <= context_fixed ? {2{context_value}} : tail_entry[71:64];
    end

    vcp_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (fetch_valid && (fetch_channel == 4'(LAST_CHANNEL))),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail_word <= tail_entry[63:0];
    end

    // Quantize stage
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            quant_valid <= 1'b0;
            skew_valid  <= 1'b0;
        end
        else begin
            quant_valid <= fetch_valid & ~flush;
            skew_valid  <= quant_valid & ~flush;
        end
    end

    always_ff @(posedge clk) begin
        quant_channel <= fetch_channel;
        skew_channel  <= quant_channel;
    end

    // Parts: even re, even im, odd re, odd im
    for (genvar p = 0; p < 4; p++) begin : g_part

        vcp_lane_quantizer u_bank_quantizer (
            .value    (read_word[16*p +: 16]),
            .exponent (exponents[4*(p/2) +: 4]),
            .mantissa (bank_mantissa[8*p +: 8])
        );

        logic [3:0] tail_exponent;

        if (p < 2) begin : g_even
            assign tail_exponent = exponents[3:0];
        end
        else begin : g_odd
            assign tail_exponent = assembly_exponents[7:4];
        end

        vcp_lane_quantizer u_tail_quantizer (
            .value    (tail_word[16*p +: 16]),
            .exponent (tail_exponent),
            .mantissa (tail_mantissa[8*p +: 8])
        );

    end

    // Odd skew
    // Odd words, channel 15 included, reach the assembly a cycle after the
    // even ones, so the odd beat of a pair can leave as the next pair's
    // channel 0 arrives.
    vcp_clock_gate u_skew_gate (
        .clk         (clk),
        .enable      (quant_valid),
        .test_enable (scan_en),
        .gated_clk   (skew_clk)
    );

    always_ff @(posedge skew_clk) begin
        skew_odd <= bank_mantissa[31:16];
    end

    vcp_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (quant_valid && (quant_channel == 4'(LAST_CHANNEL))),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
        assembly_exponents <= exponents;
    end

    // Beat assembly
    // Slots 14 and 15 are written together with the last bank word.
    for (genvar c = 0; c <= LAST_CHANNEL; c++) begin : g_slot

        logic        even_clk;
        logic        odd_clk;
        logic [15:0] even_slot;
        logic [15:0] odd_slot;

        vcp_clock_gate u_even_gate (
            .clk         (clk),
            .enable      (quant_valid && (quant_channel == 4'(c))),
            .test_enable (scan_en),
            .gated_clk   (even_clk)
        );

        vcp_clock_gate u_odd_gate (
            .clk         (clk),
            .enable      (skew_valid && (skew_channel == 4'(c))),
            .test_enable (scan_en),
            .gated_clk   (odd_clk)
        );

        always_ff @(posedge even_clk) begin
            even_slot <= bank_mantissa[15:0];
        end

        always_ff @(posedge odd_clk) begin
            odd_slot <= skew_odd;
        end

        assign assembly_even[16*c +: 16] = even_slot;
        assign assembly_odd[16*c +: 16]  = odd_slot;

        if (c == LAST_CHANNEL) begin : g_tail

            logic [15:0] even_tail;
            logic [15:0] odd_tail;

            always_ff @(posedge even_clk) begin
                even_tail <= tail_mantissa[15:0];
            end

            always_ff @(posedge odd_clk) begin
                odd_tail <= tail_mantissa[31:16];
            end

            assign assembly_even[255:240] = even_tail;
            assign assembly_odd[255:240]  = odd_tail;

        end

    end

    assign even_complete = quant_valid && (quant_channel == 4'(LAST_CHANNEL)) && !flush;
    assign odd_complete  = skew_valid && (skew_channel == 4'(LAST_CHANNEL)) && !flush;

endmodule
