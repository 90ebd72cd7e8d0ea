// ============================================================================
// vcp_reset_tb.sv : four-state reset test of vcp_top
// ============================================================================
`timescale 1ns/1ps

module vcp_reset_tb;

    localparam int          SCAN_CHAINS   = 108;
    localparam int          BEATS         = 256;
    localparam int          LINK_POOL     = 16;
    localparam int          IDLE_CYCLES   = 300;
    localparam int          WAIT_LIMIT    = 100;
    localparam int          REPORT_LIMIT  = 10;
    localparam logic [31:0] ID_VALUE      = 32'h5643_5031;
    localparam logic [12:0] ADDR_ID       = 13'h000;
    localparam logic [12:0] ADDR_CTRL     = 13'h004;
    localparam logic [12:0] ADDR_TILES    = 13'h00C;
    localparam logic [12:0] ADDR_GAIN     = 13'h1000;
    localparam logic [31:0] CTRL_RUN      = 32'h0000_5A01;

    logic                   core_clk      = 1'b0;
    logic                   core_rst_n;
    logic                   fab_clk       = 1'b0;
    logic                   fab_rst_n;

    logic                   dump_valid    = 1'b0;
    logic                   dump_ready;
    logic [511:0]           dump_data     = '0;
    logic                   dump_last     = 1'b0;
    logic [3:0]             dump_tile     = '0;

    logic                   eg_valid;
    logic                   eg_sop;
    logic                   eg_eop;
    logic [255:0]           eg_data;
    logic                   eg_active;
    logic                   eg_credit     = 1'b0;

    logic                   ahb_hsel      = 1'b0;
    logic [12:0]            ahb_haddr     = '0;
    logic [1:0]             ahb_htrans    = 2'b00;
    logic                   ahb_hwrite    = 1'b0;
    logic [2:0]             ahb_hsize     = 3'b010;
    logic [31:0]            ahb_hwdata    = '0;
    logic                   ahb_hready;
    logic                   ahb_hreadyout;
    logic                   ahb_hresp;
    logic [31:0]            ahb_hrdata;

    logic                   scan_en       = 1'b0;
    logic [SCAN_CHAINS-1:0] scan_in       = '0;
    logic [SCAN_CHAINS-1:0] scan_out;

    vcp_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .fab_clk       (fab_clk),
        .fab_rst_n     (fab_rst_n),
        .dump_valid    (dump_valid),
        .dump_ready    (dump_ready),
        .dump_data     (dump_data),
        .dump_last     (dump_last),
        .dump_tile     (dump_tile),
        .eg_valid      (eg_valid),
        .eg_sop        (eg_sop),
        .eg_eop        (eg_eop),
        .eg_data       (eg_data),
        .eg_active     (eg_active),
        .eg_credit     (eg_credit),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Clocks
    // ========================================================================
    always begin
        #0.471;
        core_clk = 1'b1;
        #0.470;
        core_clk = 1'b0;
    end

    // The fabric phase is unrelated to the core period
    initial begin
        #0.577;
        forever begin
            fab_clk = 1'b1;
            #1.0;
            fab_clk = 1'b0;
            #1.0;
        end
    end

    // ========================================================================
    // Reset lengths
    // ========================================================================
    // +core_reset_ns and +fab_reset_cycles default to the minimum lengths of
    // the specification. A length of 0 leaves that reset unasserted, which is
    // the bad input that the test must be seen to fail on.
    localparam real MINIMUM_CORE_RESET_NS    = 16.0;
    localparam int  MINIMUM_FAB_RESET_CYCLES = 4;

    real    core_reset_ns    = MINIMUM_CORE_RESET_NS;
    int     fab_reset_cycles = MINIMUM_FAB_RESET_CYCLES;

    // ========================================================================
    // Control output check
    // ========================================================================
    // Outputs are sampled on the falling edge of their own clock, when every
    // register has settled, and the check never stops once it has started.
    // eg_data and ahb_hrdata are data and are not checked in every cycle. The
    // kit's SRAM models start unknown and OR each write into the old word, so
    // gains and payload stay unknown here. eg_data is only counted, and
    // ahb_hrdata is judged on reads of ID.
    string  phase         = "";
    bit     core_checking = 0;
    bit     fab_checking  = 0;
    int     core_checked  = 0;
    int     fab_checked   = 0;
    int     unknowns      = 0;
    int     errors        = 0;

    task automatic check_control(input string name, input logic value, input int cycle);
        if ($isunknown(value)) begin
            unknowns += 1;
            $display("UNKNOWN %s is %b at %0.3f ns, cycle %0d %s", name, value, $realtime, cycle, phase);
            if (unknowns + errors == REPORT_LIMIT)
                conclude();
        end
    endtask

    task automatic error(input string message);
        errors += 1;
        $display("ERROR %s at %0.3f ns %s", message, $realtime, phase);
        if (unknowns + errors == REPORT_LIMIT)
            conclude();
    endtask

    always @(negedge core_clk) begin
        if (core_checking) begin
            core_checked += 1;
            check_control("dump_ready", dump_ready, core_checked);
            check_control("eg_valid", eg_valid, core_checked);
            check_control("eg_sop", eg_sop, core_checked);
            check_control("eg_eop", eg_eop, core_checked);
            check_control("eg_active", eg_active, core_checked);
        end
    end

    always @(negedge fab_clk) begin
        if (fab_checking) begin
            fab_checked += 1;
            check_control("ahb_hreadyout", ahb_hreadyout, fab_checked);
            check_control("ahb_hresp", ahb_hresp, fab_checked);
        end
    end

    // ========================================================================
    // Dump source
    // ========================================================================
    // A beat was taken at the rising edge before this falling edge when it
    // was offered and dump_ready was high there. A core reset restarts the
    // tile at beat 0.
    bit     dump_enable   = 0;
    logic   ready_seen    = 1'b0;
    int     beat          = 0;
    int     tile          = 0;
    int     accepted      = 0;

    always @(negedge core_clk) begin
        if (dump_valid && ready_seen === 1'b1) begin
            accepted += 1;
            beat      = (beat + 1) % BEATS;
            if (beat == 0)
                tile += 1;
        end
        if (core_rst_n !== 1'b1)
            beat = 0;
        ready_seen = dump_ready;
        dump_valid = dump_enable;
        dump_data  = {16{32'(accepted)}};
        dump_last  = (beat == BEATS - 1);
        dump_tile  = 4'(tile);
    end

    // ========================================================================
    // Link partner
    // ========================================================================
    // Beats drain at once, so the partner returns one credit per free slot
    // of its pool while eg_active is high and forgets its credits otherwise.
    int     credits_out   = 0;
    int     egress_beats  = 0;
    int     unknown_beats = 0;
    int     packets       = 0;

    always @(negedge core_clk) begin
        if (eg_active !== 1'b1) begin
            credits_out = 0;
            eg_credit   = 1'b0;
        end
        else begin
            if (eg_credit)
                credits_out += 1;
            if (eg_valid === 1'b1) begin
                credits_out  -= 1;
                egress_beats += 1;
                if ($isunknown(eg_data))
                    unknown_beats += 1;
                if (eg_eop === 1'b1)
                    packets += 1;
            end
            eg_credit = (credits_out < LINK_POOL);
        end
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================
    // Called on a falling edge of fab_clk; returns on the falling edge before
    // the rising edge that ends the transfer. The bus has one slave, so
    // hready follows hreadyout during a data phase and is high otherwise.
    logic   data_phase    = 1'b0;

    assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

    task automatic ahb_transfer(input  logic        write,
                                input  logic [12:0] address,
                                input  logic [31:0] write_data,
                                output logic [31:0] read_data,
                                output bit          failed);
        int waits;

        // Address phase
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = address;
        ahb_hwrite = write;
        ahb_hsize  = 3'b010;
        @(negedge fab_clk);

        // Data phase
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = write_data;
        data_phase = 1'b1;
        failed     = 0;
        waits      = 0;
        while (ahb_hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
            if (ahb_hresp === 1'b1)
                failed = 1;
            waits += 1;
            @(negedge fab_clk);
        end
        if (ahb_hreadyout !== 1'b1)
            error($sformatf("AHB transfer to %04h hangs", address));
        if (ahb_hresp !== 1'b0)
            failed = 1;
        read_data  = ahb_hrdata;
        data_phase = 1'b0;
    endtask

    task automatic ahb_write(input logic [12:0] address, input logic [31:0] data);
        logic [31:0] read_data;
        bit          failed;
        @(negedge fab_clk);
        ahb_transfer(1'b1, address, data, read_data, failed);
        if (failed)
            error($sformatf("AHB write to %04h ended in ERROR", address));
    endtask

    task automatic read_identifier();
        logic [31:0] read_data;
        bit          failed;
        ahb_transfer(1'b0, ADDR_ID, '0, read_data, failed);
        if (failed || read_data !== ID_VALUE)
            error($sformatf("ID read returns %h (ERROR %0d)", read_data, failed));
    endtask

    // ========================================================================
    // Waits
    // ========================================================================
    task automatic core_cycles(input int count);
        repeat (count) @(negedge core_clk);
    endtask

    task automatic wait_packets(input int count);
        int target;
        int cycles;
        target = packets + count;
        cycles = 0;
        while (packets < target && cycles < 2000) begin
            @(negedge core_clk);
            cycles += 1;
        end
        if (packets < target)
            error($sformatf("%0d packets expected, %0d sent", target, packets));
    endtask

    // Async reset edges stay 0.2 ns clear of a core clock edge
    task automatic core_reset_pulse();
        @(negedge core_clk);
        #0.2;
        core_rst_n = (core_reset_ns > 0.0) ? 1'b0 : 1'b1;
        #(core_reset_ns);
        @(negedge core_clk);
        #0.2;
        core_rst_n = 1'b1;
    endtask

    // ========================================================================
    // Verdict
    // ========================================================================
    // A failing run ends at its tenth report.
    task automatic conclude();
        $display("checked %0d core_clk and %0d fab_clk cycles; %0d beats accepted, %0d packets sent",
                 core_checked, fab_checked, accepted, packets);
        $display("eg_data unknown in %0d of %0d egress beats (not judged)", unknown_beats, egress_beats);
        if (unknowns == 0 && errors == 0 && core_checked > 0 && fab_checked > 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL %0d unknown control outputs, %0d errors", unknowns, errors);
        $finish;
    endtask

    // ========================================================================
    // Test sequence
    // ========================================================================
    initial begin
        logic [31:0] read_data;
        bit          failed;

        void'($value$plusargs("core_reset_ns=%f", core_reset_ns));
        void'($value$plusargs("fab_reset_cycles=%d", fab_reset_cycles));
        $display("core_rst_n held %0.1f ns, fab_rst_n held %0d fab_clk cycles", core_reset_ns, fab_reset_cycles);

        // Both resets from time 0
        core_rst_n = (core_reset_ns > 0.0) ? 1'b0 : 1'b1;
        fab_rst_n  = (fab_reset_cycles > 0) ? 1'b0 : 1'b1;

        // Checks start at the minimum length even if a reset ends early
        phase = "after the first reset";
        fork
            begin
                #(core_reset_ns);
                core_rst_n = 1'b1;
            end
            begin
                #(MINIMUM_CORE_RESET_NS);
                @(negedge core_clk);
                core_checking = 1;
            end
            begin
                repeat (fab_reset_cycles) @(posedge fab_clk);
                @(negedge fab_clk);
                fab_rst_n = 1'b1;
            end
            begin
                repeat (MINIMUM_FAB_RESET_CYCLES) @(posedge fab_clk);
                @(negedge fab_clk);
                fab_checking = 1;
            end
        join

        // Idle after both resets
        core_cycles(IDLE_CYCLES);

        // Enable and traffic
        phase = "in traffic";
        ahb_write(ADDR_CTRL, CTRL_RUN);
        @(negedge fab_clk);
        read_identifier();
        dump_enable = 1;
        wait_packets(2);
        while (eg_sop !== 1'b1)
            @(negedge core_clk);
        core_cycles(3);

        // Core reset alone in mid-packet, with an access while it lasts
        phase = "in a core reset alone";
        fork
            core_reset_pulse();
            begin
                repeat (6) @(negedge fab_clk);
                ahb_transfer(1'b0, ADDR_TILES, '0, read_data, failed);
                if (!failed && core_reset_ns > 0.0)
                    error("AHB read during a core reset ended without ERROR");
            end
        join
        // First access after it, which may still end in ERROR
        phase = "after a core reset alone";
        @(negedge fab_clk);
        ahb_transfer(1'b0, ADDR_ID, '0, read_data, failed);
        core_cycles(IDLE_CYCLES);

        // Traffic again
        phase = "in traffic after a core reset";
        ahb_write(ADDR_CTRL, CTRL_RUN);
        wait_packets(2);

        // Fabric reset alone in the data phase of a gain write, then an
        // access in the first cycle after it
        phase = "in a fabric reset alone";
        @(negedge fab_clk);
        ahb_hsel   = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr  = ADDR_GAIN;
        ahb_hwrite = 1'b1;
        @(negedge fab_clk);
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwdata = 32'h0800_0800;
        data_phase = 1'b1;
        repeat (2) @(negedge fab_clk);
        data_phase = 1'b0;
        fab_rst_n  = (fab_reset_cycles > 0) ? 1'b0 : 1'b1;
        repeat (fab_reset_cycles) @(negedge fab_clk);
        fab_rst_n  = 1'b1;
        phase = "after a fabric reset alone";
        read_identifier();
        core_cycles(IDLE_CYCLES);
        wait_packets(1);

        // Wind down
        phase = "at the end";
        dump_enable = 0;
        core_cycles(50);
        conclude();
    end

    // Watchdog
    initial begin
        #20000.0;
        error("watchdog");
        conclude();
    end

endmodule
