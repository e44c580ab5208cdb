// ===========================================================================
// scan_shift_tb.v : shift through the eight scan chains, netlist
// ===========================================================================

`timescale 1ns / 100fs

module scan_shift_tb;

    // -----------------------------------------------------------------------
    // Settings
    // -----------------------------------------------------------------------

    parameter real    SHIFT_PERIOD = 40.0;
    parameter real    TCK_PERIOD   = 50.0;
    parameter integer CHAINS       = 8;
    parameter integer WINDOW       = 512;
    parameter integer MARGIN       = 256;
    parameter integer MAX_CYCLES   = 8192;
    parameter integer ALTERNATING  = 64;

    localparam [3:0]  IR_TEST_CTRL = 4'h8;
    localparam [3:0]  IR_IDCODE    = 4'h1;
    localparam [31:0] IDCODE_VALUE = 32'h1C7C_D001;

    // -----------------------------------------------------------------------
    // Pins
    // -----------------------------------------------------------------------

    reg        shift_clk;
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

    // The tester shifts clk, rx_clk and ring_clk as one clock, so the
    // lockup latches carry the data wherever a chain changes clock.
    ctcdec dut (
        .clk       (shift_clk),
        .rx_clk    (shift_clk),
        .rx_valid  (rx_valid),
        .rx_first  (rx_first),
        .rx_data   (rx_data),
        .rx_ready  (rx_ready),
        .tx_clk    (tx_clk),
        .tx_valid  (tx_valid),
        .tx_first  (tx_first),
        .tx_data   (tx_data),
        .rst_n     (rst_n),
        .ring_clk  (shift_clk),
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
    // TAP
    // -----------------------------------------------------------------------

    // TCK runs only while the TAP is driven, and TMS and TDI change while
    // it is low.
    reg tdo_sample;

    task tap_step;
        input tms_value;
        input tdi_value;
        begin
            tms = tms_value;
            tdi = tdi_value;
            #(TCK_PERIOD / 2.0);
            tck = 1'b1;
            tdo_sample = tdo;
            #(TCK_PERIOD / 2.0);
            tck = 1'b0;
        end
    endtask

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

    reg [31:0] dr_out;

    task scan_dr;
        input [31:0] bits_in;
        input integer length;
        integer index;
        begin
            dr_out = 32'd0;
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
            tap_step(1'b0, 1'b0);
            for (index = 0; index < length; index = index + 1) begin
                tap_step(index == length - 1, bits_in[index]);
                dr_out[index] = tdo_sample;
            end
            tap_step(1'b1, 1'b0);
            tap_step(1'b0, 1'b0);
        end
    endtask

    // -----------------------------------------------------------------------
    // Patterns
    // -----------------------------------------------------------------------

    // Every chain gets its own sequence from xorshift32 with its own seed,
    // so a chain that is joined to another one shows the other's data. The
    // sequence alternates for its first bits and then holds each level for
    // 1 to 64 cycles, because a chain full of toggling flops makes every
    // logic cone switch and slows the simulation about tenfold.
    reg [31:0] state    [0:CHAINS-1];
    reg        level    [0:CHAINS-1];
    integer    run_left [0:CHAINS-1];
    reg        sent  [0:CHAINS-1][0:MAX_CYCLES-1];
    reg        seen  [0:CHAINS-1][0:MAX_CYCLES-1];

    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] next;
        begin
            next = value ^ (value << 13);
            next = next ^ (next >> 17);
            xorshift = next ^ (next << 5);
        end
    endfunction

    // -----------------------------------------------------------------------
    // Sequence
    // -----------------------------------------------------------------------

    integer scan_flops;
    integer cycles;
    integer chain;
    integer cycle;
    integer delay;
    integer match;
    integer measured [0:CHAINS-1];
    integer expected [0:CHAINS-1];
    integer errors;
    integer total;
    integer chain_errors;
    integer other;
    integer source;
    integer source_length;

    initial begin
        shift_clk = 1'b0;
        tck       = 1'b0;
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

        // Expected lengths
        // The stitching cuts the scan flops into eight bands of equal count
        // from south to north, and chain i takes band i.
        cycles = 0;
        if (!$value$plusargs("scan_flops=%d", scan_flops) || scan_flops < CHAINS) begin
            $display("SCAN_SHIFT ERROR scan flop count missing or too small");
            errors = errors + 1;
        end else begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                expected[chain] = ((chain + 1) * scan_flops) / CHAINS - (chain * scan_flops) / CHAINS;
            end

            // Every length up to MARGIN above the expected one is searched,
            // with WINDOW bits compared at the longest.
            cycles = expected[CHAINS - 1] + MARGIN + WINDOW;
            if (cycles > MAX_CYCLES) begin
                $display("SCAN_SHIFT ERROR %0d shift cycles needed, bench holds %0d", cycles, MAX_CYCLES);
                errors = errors + 1;
                cycles = 0;
            end
        end
        if (cycles == 0) begin
            $display("SCAN_SHIFT SUMMARY errors=%0d chains=0 cycles=0", errors);
            $finish;
        end

        // Test mode through the TAP
        #100.0;
        trst_n = 1'b1;
        #100.0;
        tap_step(1'b0, 1'b0);
        load_instruction(IR_IDCODE);
        scan_dr(32'd0, 32);
        $display("SCAN_SHIFT IDCODE 0x%08h", dr_out);
        if (dr_out !== IDCODE_VALUE) begin
            $display("SCAN_SHIFT ERROR IDCODE differs from 0x1C7CD001");
            errors = errors + 1;
        end
        load_instruction(IR_TEST_CTRL);
        scan_dr(32'b01, 2);
        load_instruction(IR_TEST_CTRL);
        scan_dr(32'b01, 2);
        $display("SCAN_SHIFT TEST_CTRL read back %b", dr_out[1:0]);
        if (dr_out[1:0] !== 2'b01) begin
            $display("SCAN_SHIFT ERROR test mode not set");
            errors = errors + 1;
        end

        // The reset pin reaches the flops directly in test mode and is held
        // inactive, with the scan enable high, for the whole shift.
        #100.0;
        rst_n = 1'b1;
        rx_valid = 1'b1;
        #100.0;

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            state[chain]    = 32'h9E37_79B9 * (chain + 1) + 32'h0123_4567;
            level[chain]    = chain % 2;
            run_left[chain] = 0;
        end

        // Shift
        // The inputs change at the falling edge, the rising edge shifts, and
        // the outputs are sampled at the next falling edge.
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle < ALTERNATING) begin
                    level[chain] = ~level[chain];
                end else if (run_left[chain] == 0) begin
                    state[chain]    = xorshift(state[chain]);
                    level[chain]    = ~level[chain];
                    run_left[chain] = 1 + state[chain][5:0];
                end
                run_left[chain] = run_left[chain] - (cycle >= ALTERNATING);
                sent[chain][cycle] = level[chain];
                rx_data[chain] = level[chain];
            end
            #(SHIFT_PERIOD / 2.0);
            shift_clk = 1'b1;
            #(SHIFT_PERIOD / 2.0);
            shift_clk = 1'b0;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = tx_data[chain];
            end
        end

        // Length of each chain
        // After edge k the chain of length L shows the bit sent at edge
        // k - L + 1, so the delay that matches every bit gives L.
        total = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured[chain] = 0;
            for (delay = 0; delay < cycles - WINDOW && measured[chain] == 0; delay = delay + 1) begin
                match = 1;
                for (cycle = delay; cycle < cycles && match; cycle = cycle + 1) begin
                    if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
                        match = 0;
                    end
                end
                if (match) begin
                    measured[chain] = delay + 1;
                end
            end
            // A chain without a length of its own is searched for the data
            // of the other chains, to report a crossing.
            source = -1;
            source_length = 0;
            for (other = 0; other < CHAINS && measured[chain] == 0 && source < 0; other = other + 1) begin
                for (delay = 0; delay < cycles - WINDOW && source < 0 && other != chain; delay = delay + 1) begin
                    match = 1;
                    for (cycle = delay; cycle < cycles && match; cycle = cycle + 1) begin
                        if (seen[chain][cycle] !== sent[other][cycle - delay]) begin
                            match = 0;
                        end
                    end
                    if (match) begin
                        source = other;
                        source_length = delay + 1;
                    end
                end
            end
            chain_errors = 0;
            if (measured[chain] == 0 && source >= 0) begin
                $display("SCAN_SHIFT CHAIN %0d rx_data[%0d] to tx_data[%0d] length=none expected=%0d FAIL carries the data of rx_data[%0d] after %0d flops",
                         chain, chain, chain, expected[chain], source, source_length);
                chain_errors = 1;
            end else if (measured[chain] == 0) begin
                $display("SCAN_SHIFT CHAIN %0d rx_data[%0d] to tx_data[%0d] length=none expected=%0d FAIL no length up to %0d shifts the pattern through",
                         chain, chain, chain, expected[chain], cycles - WINDOW);
                chain_errors = 1;
            end else if (measured[chain] != expected[chain]) begin
                $display("SCAN_SHIFT CHAIN %0d rx_data[%0d] to tx_data[%0d] length=%0d expected=%0d FAIL length differs",
                         chain, chain, chain, measured[chain], expected[chain]);
                chain_errors = 1;
            end else begin
                $display("SCAN_SHIFT CHAIN %0d rx_data[%0d] to tx_data[%0d] length=%0d expected=%0d pass",
                         chain, chain, chain, measured[chain], expected[chain]);
            end
            errors = errors + chain_errors;
            total = total + measured[chain];
        end

        $display("SCAN_SHIFT TOTAL measured=%0d scan_flops=%0d", total, scan_flops);
        if (total != scan_flops) begin
            $display("SCAN_SHIFT ERROR chains hold %0d flops, the netlist %0d", total, scan_flops);
            errors = errors + 1;
        end
        $display("SCAN_SHIFT SUMMARY errors=%0d chains=%0d cycles=%0d", errors, CHAINS, cycles);
        $finish;
    end

endmodule
