// ============================================================================
// vcp_packetizer_queue.sv : lane queue with prefetch buffer
// ============================================================================
module vcp_packetizer_queue #(
    parameter int SIDE_BITS = 4
) (
    input  logic                       core_clk,
    input  logic                       core_rst_n,
    input  logic                       scan_en,

    input  logic                       beat_valid,
    input  logic [255:0]               beat_data,
    input  logic [SIDE_BITS-1:0]       beat_side,
    output logic                       beat_credit,

    input  logic [1:0]                 consume,
    output logic [1:0]                 head_full,
    output logic [1:0][255:0]          head_data,
    output logic [SIDE_BITS-1:0]       head_even_side,
    output logic [3:0]                 head_odd_exponent
);

    localparam int DEPTH        = 64;
    localparam int ADDRESS_BITS = $clog2(DEPTH);
    localparam int PAIR_SLOTS   = DEPTH / 2;

    // ------------------------------------------------------------------------
    // Input staging
    // ------------------------------------------------------------------------
    logic                 input_valid;
    logic                 input_clk;
    logic [255:0]         input_data;
    logic [SIDE_BITS-1:0] input_side;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n)
            input_valid <= 1'b0;
        else
            input_valid <= beat_valid;
    end

    vcp_clock_gate u_input_gate (
        .clk         (core_clk),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= beat_data;
        input_side <= beat_side;
    end

    // ------------------------------------------------------------------------
    // Queue control
    // ------------------------------------------------------------------------
    // Pointers carry one wrap bit, and their low bit is the beat's place in
    // its pair, which is also its prefetch entry.
    logic [ADDRESS_BITS:0]   write_pointer;
    logic [ADDRESS_BITS:0]   read_pointer;
    logic                    queue_empty;
    logic [1:0]              prefetch_full;
    logic [1:0]              entry_free;
    logic                    read_issue;
    logic                    bypass;
    logic [1:0]              read_fill;
    logic [1:0]              bypass_fill;
    logic [1:0]              sram_fill;
    logic [1:0]              capture;

    assign queue_empty = (write_pointer == read_pointer);
    assign entry_free  = ~prefetch_full | consume;

    // Reads only in cycles without a write
    assign read_issue = ~input_valid & ~queue_empty & entry_free[read_pointer[0]];

    // Every beat is written to its slot. A beat that finds the queue empty and
    // its entry free is also copied straight into the prefetch buffer, and its
    // slot is released in the same cycle.
    assign bypass = input_valid & queue_empty & entry_free[write_pointer[0]];

    assign read_fill   = read_issue ? (2'b01 << read_pointer[0]) : 2'b00;
    assign bypass_fill = bypass ? (2'b01 << write_pointer[0]) : 2'b00;
    assign capture     = sram_fill | bypass_fill;

    // The lane's 64 credits stand for the 64 SRAM slots. A beat holds its
    // credit from the lane through the corridor station, the input register
    // and its slot, and returns it when it moves into the prefetch buffer. The
    // two prefetch entries lie outside the credit count and are guarded by
    // their full flags.
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            sram_fill     <= 2'b00;
            prefetch_full <= 2'b00;
            beat_credit   <= 1'b0;
        end
        else begin
            write_pointer <= write_pointer + (ADDRESS_BITS + 1)'(input_valid);
            read_pointer  <= read_pointer + (ADDRESS_BITS + 1)'(read_issue | bypass);
            sram_fill     <= read_fill;
            prefetch_full <= capture | (prefetch_full & ~consume);
            beat_credit   <= read_issue | bypass;
        end
    end

    // ------------------------------------------------------------------------
    // Beat storage
    // ------------------------------------------------------------------------
    logic                    sram_enable;
    logic [ADDRESS_BITS-1:0] sram_address;
    logic [255:0]            sram_data;

    assign sram_enable  = input_valid | read_issue;
    assign sram_address = input_valid ? write_pointer[ADDRESS_BITS-1:0] : read_pointer[ADDRESS_BITS-1:0];

    vcp_sram_64x256 u_sram (
        .clk        (core_clk),
        .reset      (~core_rst_n),
        .enable     (sram_enable),
        .write      (input_valid),
        .address    (sram_address),
        .write_data (input_data),
        .read_data  (sram_data)
    );

    // ------------------------------------------------------------------------
    // Side FIFO
    // ------------------------------------------------------------------------
    // Odd beats keep only their exponent, since the header takes the tile and
    // pair from the even beat.
    logic [DEPTH-1:0]     side_write;
    logic [SIDE_BITS-1:0] even_side    [PAIR_SLOTS];
    logic [3:0]           odd_exponent [PAIR_SLOTS];

    assign side_write = input_valid ? (DEPTH'(1) << write_pointer[ADDRESS_BITS-1:0]) : '0;

    for (genvar slot = 0; slot < PAIR_SLOTS; slot++) begin : g_side
        logic                 even_clk;
        logic                 odd_clk;
        logic [SIDE_BITS-1:0] even_value;
        logic [3:0]           odd_value;

        vcp_clock_gate u_even_gate (
            .clk         (core_clk),
            .enable      (side_write[2 * slot]),
            .test_enable (scan_en),
            .gated_clk   (even_clk)
        );

        vcp_clock_gate u_odd_gate (
            .clk         (core_clk),
            .enable      (side_write[2 * slot + 1]),
            .test_enable (scan_en),
            .gated_clk   (odd_clk)
        );

        always_ff @(posedge even_clk) begin
            even_value <= input_side;
        end

        always_ff @(posedge odd_clk) begin
            odd_value <= input_side[3:0];
        end

        assign even_side[slot]    = even_value;
        assign odd_exponent[slot] = odd_value;
    end

    // ------------------------------------------------------------------------
    // Prefetch buffer
    // ------------------------------------------------------------------------
    // Read data goes from the macro through one select into the entry. The
    // select is a register, so the path is the 240 ps read and one mux.
    for (genvar entry = 0; entry < 2; entry++) begin : g_prefetch
        logic         data_clk;
        logic [255:0] entry_data;

        vcp_clock_gate u_data_gate (
            .clk         (core_clk),
            .enable      (capture[entry]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            entry_data <= sram_fill[entry] ? sram_data : input_data;
        end

        assign head_data[entry] = entry_data;
    end

    // Side fields are loaded with the read, a cycle before the data
    logic even_side_clk;
    logic odd_side_clk;
    logic [ADDRESS_BITS-2:0] read_slot;

    assign read_slot = read_pointer[ADDRESS_BITS-1:1];

    vcp_clock_gate u_even_side_gate (
        .clk         (core_clk),
        .enable      (read_fill[0] | bypass_fill[0]),
        .test_enable (scan_en),
        .gated_clk   (even_side_clk)
    );

    vcp_clock_gate u_odd_side_gate (
        .clk         (core_clk),
        .enable      (read_fill[1] | bypass_fill[1]),
        .test_enable (scan_en),
        .gated_clk   (odd_side_clk)
    );

    always_ff @(posedge even_side_clk) begin
        head_even_side <= input_valid ? input_side : even_side[read_slot];
    end

    always_ff @(posedge odd_side_clk) begin
        head_odd_exponent <= input_valid ? input_side[3:0] : odd_exponent[read_slot];
    end

    assign head_full = prefetch_full;

endmodule
