// ===========================================================================
// netlist_bist_tb.v : memory BIST through the TAP, gate-level netlist
// ===========================================================================

`timescale 1ns / 100fs

module netlist_bist_tb;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    parameter real    CLK_PERIOD      = 9.615;
    parameter real    RX_CLK_PERIOD   = 10.0;
    parameter real    RING_CLK_PERIOD = 50.0;
    parameter real    TCK_PERIOD      = 50.0;
    parameter real    CLOCK_START     = 50.0;
    parameter real    TRST_RELEASE    = 300.0;
    parameter real    RST_RELEASE     = 600.0;
    parameter integer CYCLE_LIMIT     = 30000;
    parameter integer CYCLE_TIMEOUT   = 40000;

    localparam [3:0]  IR_TEST_CTRL = 4'h8;
    localparam [3:0]  IR_BIST_DIAG = 4'hB;
    localparam [3:0]  IR_IDCODE    = 4'h1;
    localparam [31:0] IDCODE_VALUE = 32'h1C7C_D001;

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    reg        clk;
    reg        rx_clk;
    reg        ring_clk;
    reg        tck;
    reg        rst_n;
    reg        trst_n;
    reg        rx_valid;
    reg        rx_first;
    reg  [7:0] rx_data;
    reg        ring_din;
    reg        ring_load;
    reg        tms;
    reg        tdi;

    wire       rx_ready;
    wire       tx_clk;
    wire       tx_valid;
    wire       tx_first;
    wire [7:0] tx_data;
    wire       ring_dout;
    wire       tdo;

    ctcdec dut (
        .clk       (clk),
        .rx_clk    (rx_clk),
        .rx_valid  (rx_valid),
        .rx_first  (rx_first),
        .rx_data   (rx_data),
        .rx_ready  (rx_ready),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_first  (tx_first),
        .tx_data   (tx_data),
        .rst_n     (rst_n),
        .ring_clk  (ring_clk),
        .ring_din  (ring_din),
        .ring_load (ring_load),
        .ring_dout (ring_dout),
        .tck       (tck),
        .tms       (tms),
        .tdi       (tdi),
        .trst_n    (trst_n),
        .tdo       (tdo)
    );

    // -----------------------------------------------------------------------
    // Clocks
    // -----------------------------------------------------------------------

    // Unrelated offsets keep the edges of different clocks apart.
    initial begin
        clk = 1'b0;
        #(CLOCK_START + 1.3);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        rx_clk = 1'b0;
        #(CLOCK_START + 3.7);
        forever #(RX_CLK_PERIOD / 2.0) rx_clk = ~rx_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(CLOCK_START + 11.9);
        forever #(RING_CLK_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    initial begin
        tck = 1'b0;
        #(CLOCK_START + 23.3);
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // -----------------------------------------------------------------------
    // Core cycle count
    // -----------------------------------------------------------------------

    // The count starts on the falling edge of TCK at which the update
    // register takes BIST mode, when the bench arms it.
    reg     counting;
    reg     count_armed;
    integer cycles;

    initial begin
        counting    = 1'b0;
        count_armed = 1'b0;
        cycles      = 0;
    end

    always @(posedge clk) begin
        if (counting) begin
            cycles = cycles + 1;
        end
    end

    // -----------------------------------------------------------------------
    // TAP
    // -----------------------------------------------------------------------

    // TMS and TDI change on the falling edge of TCK, and TDO is sampled on
    // the rising edge, as a board tester drives them.
    reg tdo_sample;

    task tap_step;
        input tms_value;
        input tdi_value;
        begin
            @(negedge tck);
            tms = tms_value;
            tdi = tdi_value;
            @(posedge tck);
            tdo_sample = tdo;
        end
    endtask

    // Run-Test/Idle to Shift-IR, the instruction, back to Run-Test/Idle
    task load_instruction;
        input [3:0] code;
        integer index;
        begin
            tap_step(1'b1, 1'b0);
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (index = 0; index < 4; index = index + 1) begin
                tap_step(index == 3, code[index]);
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    // Run-Test/Idle through Capture-DR and Shift-DR back to Run-Test/Idle.
    // The core cycle count at Capture-DR is kept, and the update registers
    // take their value on the falling edge that starts the last step.
    reg [251:0] dr_out;
    integer     capture_cycle;
    real        update_time;

    task scan_dr;
        input [251:0] bits_in;
        input integer length;
        integer index;
        begin
            dr_out = 252'd0;
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            capture_cycle = cycles;
            for (index = 0; index < length; index = index + 1) begin
                tap_step(index == length - 1, bits_in[index]);
                dr_out[index] = tdo_sample;
            end
            tap_step(1'b1, 1'b0);
            @(negedge tck);
            update_time = $realtime;
            if (count_armed) begin
                counting    = 1'b1;
                count_armed = 1'b0;
            end
            tms = 1'b0;
            tdi = 1'b0;
            @(posedge tck);
        end
    endtask

    // -----------------------------------------------------------------------
    // Ring status
    // -----------------------------------------------------------------------

    // READ_REG of STATUS is sent over the ring without a break while BIST
    // runs. The register is read a few core cycles after its load edge, and
    // the reply to command n is shifted out while command n + 2 is shifted
    // in, so the done bit is timed to one command, about 255 core cycles.
    localparam [47:0] READ_STATUS = {4'd2, 12'h001, 32'd0};

    reg         ring_stop;
    reg         ring_done_seen;
    reg         ring_fail_seen;
    integer     ring_commands;
    integer     ring_done_cycle;
    integer     ring_idle_cycle;
    integer     ring_bad_replies;
    integer     load_cycle [0:255];

    initial begin : ring_poll
        reg [47:0] reply;
        integer    index;
        integer    answered;
        ring_stop        = 1'b0;
        ring_done_seen   = 1'b0;
        ring_fail_seen   = 1'b0;
        ring_commands    = 0;
        ring_done_cycle  = -1;
        ring_idle_cycle  = 0;
        ring_bad_replies = 0;
        wait (counting);
        while (!ring_stop && ring_commands < 256) begin
            for (index = 47; index >= 0; index = index - 1) begin
                @(negedge ring_clk);
                ring_din  = READ_STATUS[index];
                ring_load = 1'b0;
                @(posedge ring_clk);
                reply[index] = ring_dout;
            end
            answered = ring_commands - 2;
            if (answered >= 0 && !ring_done_seen) begin
                if (reply[47:32] !== {4'd1, 12'h001} || ^reply[3:0] === 1'bx) begin
                    ring_bad_replies = ring_bad_replies + 1;
                end else if (reply[2]) begin
                    ring_done_seen  = 1'b1;
                    ring_fail_seen  = reply[3];
                    ring_done_cycle = load_cycle[answered];
                end else begin
                    ring_idle_cycle = load_cycle[answered];
                end
            end
            @(negedge ring_clk);
            ring_din  = 1'b0;
            ring_load = 1'b1;
            @(posedge ring_clk);
            load_cycle[ring_commands] = cycles;
            ring_commands = ring_commands + 1;
        end
        @(negedge ring_clk);
        ring_load = 1'b0;
    end

    // -----------------------------------------------------------------------
    // Checks
    // -----------------------------------------------------------------------

    integer errors;

    task error;
        input [8*120-1:0] message;
        begin
            errors = errors + 1;
            $display("NETLIST_BIST ERROR %0s", message);
        end
    endtask

    // Failing reads of the built-in March C- over one stuck cell, with the
    // two backgrounds of "ctcdec memory BIST", section 2
    function integer stuck_reads;
        input integer address;
        input integer bit_index;
        input integer value;
        integer read;
        integer board;
        integer polarity;
        begin
            stuck_reads = 0;
            board = (bit_index % 2) ^ (address % 2) ^ ((address >> 2) % 2);
            for (read = 0; read < 5; read = read + 1) begin
                polarity = read % 2;
                if ((board ^ polarity) != value) begin
                    stuck_reads = stuck_reads + 1;
                end
                if (polarity != value) begin
                    stuck_reads = stuck_reads + 1;
                end
            end
        end
    endfunction

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    integer     limit;
    integer     expect_macro;
    integer     expect_address;
    integer     expect_bit;
    integer     expect_value;
    integer     expect_count;
    integer     macro;
    integer     field_fail;
    integer     field_count;
    integer     field_address;
    integer     field_bit;
    integer     polls;
    integer     done_cycle;
    integer     previous_cycle;
    integer     poll_cycles;
    reg         limit_polled;
    reg         done_in_limit;
    reg [251:0] diag_first;
    reg [251:0] diag;
    reg [24:0]  field;
    reg         wrong;

    initial begin
        rst_n     = 1'b0;
        trst_n    = 1'b0;
        rx_valid  = 1'b0;
        rx_first  = 1'b0;
        rx_data   = 8'h00;
        ring_din  = 1'b0;
        ring_load = 1'b0;
        tms       = 1'b1;
        tdi       = 1'b0;
        errors    = 0;

        // A lower limit is accepted only to show that the check can fail.
        limit = CYCLE_LIMIT;
        if ($value$plusargs("cycle_limit=%d", limit) && (limit > CYCLE_LIMIT || limit < 1000)) begin
            error("cycle limit outside 1,000 to 30,000");
            limit = CYCLE_LIMIT;
        end

        // the expected diagnosis, none for a passing run
        expect_macro = -1;
        if ($value$plusargs("expect_macro=%d", expect_macro)) begin
            if (!$value$plusargs("expect_address=%h", expect_address)
                || !$value$plusargs("expect_bit=%d", expect_bit)
                || !$value$plusargs("expect_value=%d", expect_value)) begin
                error("expected stuck cell incomplete");
                expect_macro = -1;
            end
        end

        #(TRST_RELEASE);
        trst_n = 1'b1;
        #(RST_RELEASE - TRST_RELEASE);
        rst_n = 1'b1;
        repeat (64) @(posedge clk);

        // IDCODE first, so that a dead TAP is reported as such
        tap_step(1'b0, 1'b0);
        load_instruction(IR_IDCODE);
        scan_dr(252'd0, 32);
        $display("NETLIST_BIST IDCODE 0x%08h", dr_out[31:0]);
        if (dr_out[31:0] !== IDCODE_VALUE) begin
            error("IDCODE differs from 0x1C7CD001");
        end

        // BIST mode set, test mode clear
        load_instruction(IR_TEST_CTRL);
        count_armed = 1'b1;
        scan_dr(252'b10, 2);
        $display("NETLIST_BIST START bist_mode set at %0.3f ns", update_time);

        // The diagnosis register is read until its done bit is set. One read
        // takes about 1,340 core cycles, so one capture is placed just
        // before the cycle limit to judge the limit exactly.
        load_instruction(IR_BIST_DIAG);
        polls          = 0;
        done_cycle     = -1;
        previous_cycle = 0;
        poll_cycles    = 0;
        limit_polled   = 1'b0;
        done_in_limit  = 1'b0;
        diag_first     = 252'd0;
        while (done_cycle < 0 && cycles < CYCLE_TIMEOUT) begin
            if (!limit_polled && cycles + 2 * poll_cycles + 40 > limit) begin
                while (cycles < limit - 40) begin
                    @(posedge clk);
                end
                limit_polled = 1'b1;
            end
            poll_cycles = cycles;
            scan_dr(252'd0, 252);
            poll_cycles = cycles - poll_cycles;
            polls = polls + 1;
            if (dr_out[250] === 1'b1) begin
                done_cycle = capture_cycle;
                diag_first = dr_out;
                done_in_limit = capture_cycle <= limit;
            end else if (dr_out[250] !== 1'b0) begin
                error("done bit unknown");
                done_cycle = capture_cycle;
            end else begin
                previous_cycle = capture_cycle;
            end
        end
        $display("NETLIST_BIST CYCLES done_after=%0d not_done_at=%0d polls=%0d limit=%0d",
                 done_cycle, previous_cycle, polls, limit);
        if (done_cycle < 0) begin
            error("BIST not done within the time-out");
        end else if (!done_in_limit) begin
            error("BIST not done within the cycle limit");
        end

        // The ring has seen done by now, being two commands behind at most.
        while (!ring_done_seen && ring_commands < 256 && cycles < CYCLE_TIMEOUT) begin
            @(posedge clk);
        end
        ring_stop = 1'b1;
        $display("NETLIST_BIST RING done_after=%0d not_done_at=%0d commands=%0d bad_replies=%0d fail=%b",
                 ring_done_cycle, ring_idle_cycle, ring_commands, ring_bad_replies, ring_fail_seen);
        if (!ring_done_seen) begin
            error("ring STATUS never showed done");
        end
        if (ring_bad_replies != 0) begin
            error("ring replies with a wrong status, address or unknown bits");
        end
        if (ring_done_seen && ring_fail_seen !== (expect_macro >= 0)) begin
            error("ring STATUS fail bit differs from the expected result");
        end

        // The diagnosis is static once done is set, so the read that found
        // done gives it.
        diag = diag_first;
        $display("NETLIST_BIST DIAG 0x%063h", diag);
        if (^diag === 1'bx) begin
            error("diagnosis has unknown bits");
        end

        // Done and pass bits
        $display("NETLIST_BIST STATUS done=%b pass=%b", diag[250], diag[251]);
        if (diag[250] !== 1'b1) begin
            error("done bit low");
        end
        if (expect_macro < 0 && diag[251] !== 1'b1) begin
            error("pass bit low on a run expected to pass");
        end
        if (expect_macro >= 0 && diag[251] !== 1'b0) begin
            error("pass bit high on a run with a stuck cell");
        end

        // Fields
        for (macro = 0; macro < 10; macro = macro + 1) begin
            field         = diag[25 * macro +: 25];
            field_fail    = field[0];
            field_count   = field[8:1];
            field_address = field[18:9];
            field_bit     = field[24:19];
            wrong         = 1'b0;
            if (macro == expect_macro) begin
                expect_count = stuck_reads(expect_address, expect_bit, expect_value);
                wrong = field_fail != 1 || field_count != expect_count
                        || field_address != expect_address || field_bit != expect_bit;
            end else begin
                wrong = field !== 25'd0;
            end
            $display("NETLIST_BIST MACRO %0d fail=%0d count=%0d address=0x%03h bit=%0d %0s",
                     macro, field[0], field[8:1], field[18:9], field[24:19], wrong ? "WRONG" : "ok");
            if (macro == expect_macro && wrong) begin
                $display("NETLIST_BIST EXPECTED %0d fail=1 count=%0d address=0x%03h bit=%0d",
                         macro, expect_count, expect_address[9:0], expect_bit);
            end
            if (wrong) begin
                error("diagnosis field differs from the expected one");
            end
        end

        $display("NETLIST_BIST SUMMARY errors=%0d cycles=%0d ring_cycles=%0d end_ns=%0.3f",
                 errors, done_cycle, ring_done_cycle, $realtime);
        $finish;
    end

endmodule
