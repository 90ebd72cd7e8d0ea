// ============================================================================
// vcp_dump_input.sv : two-entry registered skid buffer on the dump bus
// ============================================================================
module vcp_dump_input #(
    parameter int TILE_BITS = 4
) (
    input  logic                 core_clk,
    input  logic                 reset,
    input  logic                 scan_en,
    input  logic                 enable,

    input  logic                 dump_valid,
    output logic                 dump_ready,
    input  logic [511:0]         dump_data,
    input  logic                 dump_last,
    input  logic [TILE_BITS-1:0] dump_tile,

    input  logic                 pop,
    output logic                 head_valid,
    output logic [511:0]         head_data,
    output logic                 head_last,
    output logic [TILE_BITS-1:0] head_tile
);

    logic       ready;
    logic       accept;
    logic [1:0] count;
    logic [1:0] count_next;
    logic       write_pointer;
    logic       read_pointer;

    // Port handshake
    // The ready register still holds its old value in the first reset cycle,
    // so the registered reset closes the port combinationally.
    assign dump_ready = ready & ~reset;
    assign accept     = dump_valid & dump_ready;

    // Entries
    for (genvar e = 0; e < 2; e++) begin : gen_entry
        logic                 load;
        logic                 entry_clk;
        logic [511:0]         data;
        logic                 last;
        logic [TILE_BITS-1:0] tile;

        assign load = accept & (write_pointer == 1'(e));

        vcp_clock_gate u_entry_gate (
            .clk         (core_clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            data <= dump_data;
            last <= dump_last;
            tile <= dump_tile;
        end
    end

    // Head of the buffer
    assign head_valid = (count != 2'd0);
    assign head_data  = read_pointer ? gen_entry[1].data : gen_entry[0].data;
    assign head_last  = read_pointer ? gen_entry[1].last : gen_entry[0].last;
    assign head_tile  = read_pointer ? gen_entry[1].tile : gen_entry[0].tile;

    // Occupancy
    always_comb begin
        case ({accept, pop})
            2'b10:   count_next = count + 2'd1;
            2'b01:   count_next = count - 2'd1;
            default: count_next = count;
        endcase
    end

    // Ready also needs CTRL.ENABLE, so the port stays closed after reset
    // until software enables the block.
    always_ff @(posedge core_clk) begin
        if (reset) begin
            count         <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            ready         <= 1'b0;
        end
        else begin
            count         <= count_next;
            write_pointer <= write_pointer ^ accept;
            read_pointer  <= read_pointer ^ pop;
            ready         <= enable & (count_next != 2'd2);
        end
    end

endmodule
