// ===========================================================================
// ctcdec_tb.sv : self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module ctcdec_tb;

  // -------------------------------------------------------------------------
  // Step codes of the scenario files
  // -------------------------------------------------------------------------

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_FRAME        = 8'h01;
  localparam logic [7:0] OP_WAIT_CLK     = 8'h02;
  localparam logic [7:0] OP_RX_SYNC      = 8'h03;
  localparam logic [7:0] OP_WAIT_RECORDS = 8'h04;
  localparam logic [7:0] OP_RING         = 8'h05;
  localparam logic [7:0] OP_LOAD_TABLES  = 8'h06;
  localparam logic [7:0] OP_RESET        = 8'h07;
  localparam logic [7:0] OP_TAP_RESET    = 8'h08;
  localparam logic [7:0] OP_TAP_TLR      = 8'h09;
  localparam logic [7:0] OP_TAP_IR       = 8'h0A;
  localparam logic [7:0] OP_TAP_DR       = 8'h0B;
  localparam logic [7:0] OP_LOOSE        = 8'h0C;
  localparam logic [7:0] OP_BIST_WAIT    = 8'h0D;
  localparam logic [7:0] OP_READY_LOW    = 8'h0E;
  localparam logic [7:0] OP_FIGURE_RATE  = 8'h0F;
  localparam logic [7:0] OP_FIGURE_LAT   = 8'h10;
  localparam logic [7:0] OP_CLOCKS       = 8'h11;
  localparam logic [7:0] OP_WATCHDOG     = 8'h12;
  localparam logic [7:0] OP_PINS         = 8'h13;
  localparam logic [7:0] OP_EXPECT_PINS  = 8'h14;
  localparam logic [7:0] OP_UNCHECKED    = 8'h15;
  localparam logic [7:0] OP_FIGURE_FRAMES = 8'h16;
  localparam logic [7:0] OP_RX_CLOCK     = 8'h17;
  localparam logic [7:0] OP_EXTENSION    = 8'hFF;

  // frame modes
  localparam logic [7:0] FRAME_NORMAL    = 8'd0;
  localparam logic [7:0] FRAME_GAP       = 8'd1;
  localparam logic [7:0] FRAME_EARLY     = 8'd2;
  localparam logic [7:0] FRAME_NOT_READY = 8'd3;
  localparam logic [7:0] FRAME_STRAY     = 8'd4;
  localparam logic [7:0] FRAME_AFTER_RST = 8'd5;
  localparam logic [7:0] FRAME_AT_HOLD   = 8'd6;

  // A header of kind FRAME_AT_HOLD is launched after this rising rx_clk
  // edge after Update-DR: two synchronizer stages, then the mode step.
  localparam int HOLD_EDGE = 3;

  // ring reply checks
  localparam logic [7:0] CHECK_STATUS = 8'd1;
  localparam logic [7:0] CHECK_ADDR   = 8'd2;
  localparam logic [7:0] CHECK_DATA   = 8'd4;
  localparam logic [7:0] BIST_POLL    = 8'd8;
  localparam logic [7:0] ADD_LOOSE    = 8'd16;

  localparam int STIM_DEPTH   = 4096;
  localparam int RECORD_DEPTH = 4096;
  localparam int TABLE_DEPTH  = 8192;
  localparam int FRAME_DEPTH  = 4096;

  localparam real RX_LAUNCH_NS = 4.5;

  // The result of a frame that arrived this long before the previous record
  // leaves would, with the decoder idle, leave no later than the frame's own
  // cost after that record (specification, idle result latency).
  localparam real ARRIVAL_MARGIN_CYCLES = 48.0;

  // A frame is measured for latency only if the record before it left at
  // least this long before its last byte, by which time write-back has
  // finished that record's frame.
  localparam real IDLE_MARGIN_CYCLES = 100.0;

  // Longest idle result latency, 229.04 cycles (specification, section 10).
  // clk's half period is rounded to the picosecond, so the bench's cycle
  // is 9.616 ns and its figures read up to 0.03 cycles long.
  localparam real LATENCY_BOUND_CYCLES = 229.07;

  // -------------------------------------------------------------------------
  // Pins
  // -------------------------------------------------------------------------

  logic       rx_clk;
  logic       rx_valid;
  logic       rx_first;
  logic [7:0] rx_data;
  wire        rx_ready;

  wire        tx_clk;
  wire        tx_valid;
  wire        tx_first;
  wire  [7:0] tx_data;

  logic       clk;
  logic       rst_n;
  logic       ring_clk;
  logic       ring_din;
  logic       ring_load;
  wire        ring_dout;
  logic       tck;
  logic       tms;
  logic       tdi;
  logic       trst_n;
  wire        tdo;

  ctcdec dut (
    .rx_clk    (rx_clk),
    .rx_valid  (rx_valid),
    .rx_first  (rx_first),
    .rx_data   (rx_data),
    .rx_ready  (rx_ready),
    .tx_clk    (tx_clk),
    .tx_valid  (tx_valid),
    .tx_first  (tx_first),
    .tx_data   (tx_data),
    .clk       (clk),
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

  // -------------------------------------------------------------------------
  // Scenario data
  // -------------------------------------------------------------------------

  logic [287:0] stim           [0:STIM_DEPTH-1];
  logic [79:0]  records        [0:RECORD_DEPTH-1];
  logic [47:0]  small_table    [0:TABLE_DEPTH];
  logic [47:0]  workload_table [0:TABLE_DEPTH];
  logic [47:0]  eou_table      [0:TABLE_DEPTH];

  string test_name;
  real   clk_period;
  real   rx_period;
  real   ring_period;
  real   tck_period;
  bit    clocks_running;
  bit    functional_clocks_stopped;
  bit    rx_clock_stopped;

  int    record_total;
  int    record_index;
  int    step;
  longint watchdog_ns;

  // -------------------------------------------------------------------------
  // Failure and completion
  // -------------------------------------------------------------------------

  bit failed;
  initial failed = 1'b0;

  // Only the first failure is reported, because $finish ends the run only
  // after the current time step.
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (test %s, step %0d, time %0t)", reason, test_name, step, $realtime);
    failed = 1'b1;
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // Each clock starts at its own offset so that no two clocks share edges.
  initial begin
    clk = 1'b0;
    wait (clocks_running);
    #0.71;
    forever begin
      #(clk_period / 2.0);
      if (!functional_clocks_stopped)
        clk = ~clk;
    end
  end

  // A stopped rx_clk stays low. The edges it skips are counted, so that it
  // starts again on its own grid of edges.
  bit rx_skipped;

  initial begin
    rx_clk = 1'b0;
    rx_skipped = 1'b0;
    wait (clocks_running);
    #3.37;
    forever begin
      #(rx_period / 2.0);
      if (!functional_clocks_stopped) begin
        if ((rx_clock_stopped || rx_skipped) && !rx_clk)
          rx_skipped = ~rx_skipped;
        else
          rx_clk = ~rx_clk;
      end
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_running);
    #6.13;
    forever begin
      #(ring_period / 2.0);
      if (!functional_clocks_stopped)
        ring_clk = ~ring_clk;
    end
  end

  initial begin
    tck = 1'b0;
    wait (clocks_running);
    #17.9;
    forever begin
      #(tck_period / 2.0);
      tck = ~tck;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // rising rx_clk edges since the last Update-DR
  int dr_updates;
  int rx_edges_since_update;

  initial begin
    dr_updates = 0;
    rx_edges_since_update = 0;
  end

  always @(posedge rx_clk)
    rx_edges_since_update++;

  // -------------------------------------------------------------------------
  // Watchdog
  // -------------------------------------------------------------------------

  initial begin
    wait (clocks_running);
    forever begin
      #1000;
      if ($realtime > real'(watchdog_ns))
        fail($sformatf("watchdog after %0d ns, %0d of %0d records", watchdog_ns, record_index, record_total));
    end
  end

  // -------------------------------------------------------------------------
  // Reset state
  // -------------------------------------------------------------------------

  // Outputs are judged only once rst_n has been low for a while and then
  // released, because gate-level runs start from random state.
  bit   reset_active;
  real  reset_start_time;

  always @(posedge rx_clk) begin
    if (reset_active && $realtime - reset_start_time > 2.0 * rx_period && rx_ready !== 1'b0)
      fail("rx_ready high while rst_n is low");
  end

  // -------------------------------------------------------------------------
  // West receiver driver
  // -------------------------------------------------------------------------

  logic [287:0] rx_queue [$];
  int           rx_index_queue [$];
  bit           rx_busy;
  int           rx_frames_sent;
  real          frame_end_time [0:FRAME_DEPTH-1];
  bit           ready_low_check;

  always @(posedge rx_clk) begin
    if (ready_low_check && rx_ready !== 1'b0)
      fail("rx_ready high during BIST");
  end

  initial begin
    logic [287:0] word;
    logic [7:0]   mode;
    int           length;
    int           position;
    int           gap;
    int           frame_index;
    bit           ending;
    bit           seen_low;
    bit           in_frame;
    bit           no_gap;
    bit           force_idle;
    int           wait_cycles;
    int           hold_updates;
    bit           at_hold_edge;

    rx_valid = 1'b0;
    rx_first = 1'b0;
    rx_data  = 8'h00;
    rx_busy  = 1'b0;
    rx_frames_sent = 0;
    in_frame = 1'b0;
    ending   = 1'b0;
    no_gap   = 1'b0;
    force_idle = 1'b0;
    seen_low = 1'b0;
    gap      = 0;
    wait_cycles = 0;
    hold_updates = 0;
    at_hold_edge = 1'b0;
    position = 0;
    length   = 0;
    frame_index = 0;
    word     = '0;
    mode     = 8'h00;

    wait (clocks_running);
    forever begin
      @(posedge rx_clk);
      if (ending) begin
        frame_end_time[frame_index % FRAME_DEPTH] = $realtime;
        ending = 1'b0;
      end
      #(RX_LAUNCH_NS);
      if (functional_clocks_stopped)
        continue;

      // abandon the frame when the chip is reset, as the source would be
      if (!rst_n && in_frame) begin
        in_frame = 1'b0;
        no_gap   = 1'b0;
        rx_busy  = 1'b0;
      end

      if (in_frame) begin
        rx_valid = 1'b1;
        rx_first = (position == 0);
        rx_data  = word[239 - 8 * position -: 8];
        position++;
        if (position == length) begin
          in_frame = 1'b0;
          ending   = (mode == FRAME_NORMAL || mode == FRAME_AFTER_RST);
          no_gap   = (mode == FRAME_EARLY);
          force_idle = (mode == FRAME_GAP);
          rx_busy  = no_gap;
        end
      end else if (rx_queue.size() == 0 || !rst_n || force_idle) begin
        force_idle = 1'b0;
        rx_busy  = 1'b0;
        rx_valid = 1'b0;
        rx_first = 1'b0;
        rx_data  = 8'h00;
        if (no_gap && rx_queue.size() == 0)
          fail("early header frame must be followed by a frame");
      end else begin
        word = rx_queue[0];
        mode = word[279:272];
        if (!rx_busy) begin
          rx_busy  = 1'b1;
          gap      = int'(word[255:240]);
          seen_low = 1'b0;
          wait_cycles = 0;
          hold_updates = dr_updates;
        end
        if (rx_ready !== 1'b1)
          seen_low = 1'b1;

        // header for the first cycle of the BIST hold, after the next Update-DR
        at_hold_edge = mode == FRAME_AT_HOLD && dr_updates != hold_updates
                       && rx_edges_since_update == HOLD_EDGE;
        if (mode == FRAME_AT_HOLD && dr_updates != hold_updates && rx_edges_since_update > HOLD_EDGE)
          fail("header for the first BIST hold cycle queued too late");

        if (gap > 0 && !no_gap) begin
          gap--;
          rx_valid = 1'b0;
          rx_first = 1'b0;
        end else if (mode == FRAME_STRAY) begin
          if (loose)
            shift_window = 1'b1;
          void'(rx_queue.pop_front());
          frame_index = rx_index_queue.pop_front();
          rx_valid = 1'b1;
          rx_first = 1'b0;
          rx_data  = word[239:232];
          rx_busy  = 1'b0;
          rx_frames_sent++;
        end else if (mode == FRAME_NOT_READY || at_hold_edge
                     || mode != FRAME_AT_HOLD && rx_ready === 1'b1 && (mode != FRAME_AFTER_RST || seen_low)) begin
          if (mode == FRAME_NOT_READY && rx_ready !== 1'b0)
            fail("rx_ready high where the scenario expects it low");
          void'(rx_queue.pop_front());
          frame_index = rx_index_queue.pop_front();
          length   = (mode == FRAME_GAP || mode == FRAME_EARLY) ? int'(word[271:256]) : 30;
          rx_valid = 1'b1;
          rx_first = 1'b1;
          rx_data  = word[239:232];
          position = 1;
          in_frame = (length > 1);
          no_gap   = 1'b0;
          rx_frames_sent++;
          if (length == 1) begin
            no_gap  = (mode == FRAME_EARLY);
            force_idle = (mode == FRAME_GAP);
            rx_busy = no_gap;
          end
        end else begin
          rx_valid = 1'b0;
          rx_first = 1'b0;
          if (no_gap)
            fail("rx_ready low after an early header, so no header could follow at once");
          wait_cycles++;
          if (mode == FRAME_AFTER_RST && wait_cycles > 4000)
            fail("no rx_ready edge after a reset");
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // East record monitor
  // -------------------------------------------------------------------------

  int          loose_records;
  bit          loose;
  // Set by a stray byte inside a loose window, which the tap run sends in
  // test mode as a scan shift, and cleared when rst_n falls. On the
  // stitched netlist the chains then shift, and the tx_clk divider's flop
  // is one of their cells, so tx_clk carries chain data and its period is
  // not checked (the final netlist of run 50 showed a 3-cycle period there).
  bit          shift_window;
  bit          monitor_on;
  logic [7:0]  record_bytes [0:6];
  int          record_length;
  int          record_position;
  bit          in_record;
  real         last_launch_time;
  real         header_time;
  real         record_time [0:RECORD_DEPTH-1];
  real         record_start_time [0:RECORD_DEPTH-1];

  logic [1:0]  loose_until_ready;

  always @(posedge rx_clk) begin
    if (loose_until_ready == 2'd1 && rx_ready === 1'b0)
      loose_until_ready = 2'd2;
    else if (loose_until_ready == 2'd2 && rx_ready === 1'b1) begin
      // a record cut short by the reset ends with it
      loose_until_ready = 2'd0;
      loose = 1'b0;
      in_record = 1'b0;
    end
  end

  initial begin
    loose_until_ready = 2'd0;
    shift_window    = 1'b0;
    record_index    = 0;
    loose_records   = 0;
    in_record       = 1'b0;
    record_length   = 0;
    record_position = 0;
    last_launch_time = 0.0;
  end

  // The east receiver captures on a rising tx_clk edge the byte launched on
  // the edge before. The pins are sampled in the middle of each clk cycle,
  // twice per tx_clk period, and both samples of a period must agree.
  logic [9:0]  tx_sample;
  logic [9:0]  tx_sample_early;
  real         previous_rise_time;

  initial begin
    tx_sample       = '0;
    tx_sample_early = '0;
    previous_rise_time = 0.0;
  end

  always @(negedge clk) begin
    tx_sample_early = tx_sample;
    tx_sample = {tx_valid, tx_first, tx_data};
  end

  // -------------------------------------------------------------------------
  // Frame cost
  // -------------------------------------------------------------------------

  // A frame's cost is the spacing of its record's header from the previous
  // header. Headers are taken because records differ in length. The record
  // file marks the records whose predecessor was decoded just before them.
  int          measured_frames;
  int          measured_before;
  real         frame_cycles_max;
  int          latency_frames;
  real         latency_max;
  int          latency_frame;
  int          latency_record;

  initial begin
    measured_frames  = 0;
    measured_before  = 0;
    frame_cycles_max = 0.0;
    latency_frames   = 0;
    latency_max      = 0.0;
    latency_frame    = 0;
    latency_record   = 0;
    for (int i = 0; i < FRAME_DEPTH; i++)
      frame_end_time[i] = 1.0e12;
  end

  function automatic string record_text(input logic [79:0] expected);
    string text;
    text = $sformatf("%02h", expected[55:48]);
    for (int i = 1; i < 1 + 2 * int'(expected[55:54]); i++)
      text = {text, $sformatf(" %02h", expected[55 - 8 * i -: 8])};
    return text;
  endfunction

  task automatic measure_frame(input int index, input logic [79:0] expected);
    int  frame;
    real cycles;

    if (index == 0 || expected[56] !== 1'b1)
      return;
    frame = int'(expected[79:64]) % FRAME_DEPTH;
    if (frame_end_time[frame] > record_start_time[index - 1] - ARRIVAL_MARGIN_CYCLES * clk_period)
      return;
    cycles = (record_start_time[index] - record_start_time[index - 1]) / clk_period;
    $display("FRAME %0d channel %0d cycles %0.0f", index, expected[52:48], cycles);
    measured_frames++;
    if (cycles > frame_cycles_max)
      frame_cycles_max = cycles;
  endtask

  task automatic record_done();
    logic [79:0] expected;
    int          length;

    in_record = 1'b0;
    if (loose) begin
      loose_records++;
      return;
    end
    if (record_index >= record_total)
      fail($sformatf("unexpected record %0d, header %02h", record_index, record_bytes[0]));
    expected = records[record_index];
    length = 1 + 2 * int'(expected[55:54]);
    if (record_length != length)
      fail($sformatf("record %0d: %0d bytes, expected %0d (header %02h, expected %02h)",
                     record_index, record_length, length, record_bytes[0], expected[55:48]));
    for (int i = 0; i < length; i++) begin
      if (record_bytes[i] !== expected[55 - 8 * i -: 8])
        fail($sformatf("record %0d byte %0d: %02h, expected %02h", record_index, i,
                       record_bytes[i], expected[55 - 8 * i -: 8]));
    end
    record_time[record_index] = last_launch_time;
    record_start_time[record_index] = header_time;
    measure_frame(record_index, expected);
    record_index++;
  endtask

  always @(negedge rst_n)
    shift_window = 1'b0;

  always @(posedge tx_clk) begin
    logic       valid;
    logic       first;
    logic [7:0] data;

    {valid, first, data} = tx_sample;
    last_launch_time = previous_rise_time;
    previous_rise_time = $realtime;

    // tx_clk is clk divided by 2 whenever it runs, outside a scan shift
    if (monitor_on && rst_n && !shift_window && $realtime - last_launch_time < 4.0 * clk_period
        && ($realtime - last_launch_time < 1.9 * clk_period || $realtime - last_launch_time > 2.1 * clk_period))
      fail($sformatf("tx_clk period %0.3f ns", $realtime - last_launch_time));

    if (monitor_on) begin
      if (!rst_n) begin
        if (valid !== 1'b0 && reset_active && $realtime - reset_start_time > 3.0 * clk_period)
          fail("tx_valid high while rst_n is low");
        in_record = 1'b0;
      end else if (!loose && tx_sample_early !== tx_sample && $realtime - last_launch_time < 2.5 * clk_period) begin
        fail($sformatf("east pins changed between rising tx_clk edges (%03h to %03h)", tx_sample_early, tx_sample));
      end else if (valid === 1'b1) begin
        if (first === 1'b1) begin
          if (in_record && !loose)
            fail($sformatf("record %0d cut short at byte %0d", record_index, record_position));
          in_record = 1'b1;
          header_time = last_launch_time;
          record_bytes[0] = data;
          record_length   = 1 + 2 * int'(data[7:6]);
          record_position = 1;
          if (record_length == 1)
            record_done();
        end else if (in_record) begin
          record_bytes[record_position] = data;
          record_position++;
          if (record_position == record_length)
            record_done();
        end else if (!loose) begin
          fail($sformatf("byte %02h outside a record", data));
        end
      end else if (valid !== 1'b0 && !loose) begin
        fail("tx_valid unknown");
      end else if (in_record && !loose) begin
        fail($sformatf("gap in record %0d at byte %0d", record_index, record_position));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Configuration ring
  // -------------------------------------------------------------------------

  // A reply is shifted out two commands after its own: the load of command
  // k+1 captures the reply to k, and the shift ahead of command k+2 brings
  // it out. The queue holds the checks in that order.
  typedef struct packed {
    logic [7:0]  checks;
    logic [47:0] reply;
    logic [47:0] command;
  } ring_check_t;

  ring_check_t ring_checks [$];
  logic [47:0] reply_bits;
  int          reply_count;
  real         ring_load_times [$];
  real         last_load_time;
  bit          bist_done_seen;
  bit          bist_fail_seen;
  real         bist_done_time;
  real         bist_start_time;

  // records received in loose windows before the last CORE_RESET or rst_n
  int          loose_records_base;

  // rst_n clears the ring register, so the 48 bits that follow its release
  // are zero, and the reply shifted out ahead of the second command has
  // status 0.
  task automatic ring_after_reset();
    ring_check_t check;
    ring_checks.delete();
    ring_load_times.delete();
    check = '0;
    check.checks = CHECK_STATUS | CHECK_ADDR | CHECK_DATA;
    ring_checks.push_back(check);
    ring_load_times.push_back(0.0);
    check.checks = CHECK_STATUS;
    ring_checks.push_back(check);
    ring_load_times.push_back(0.0);
    last_load_time = -1000.0;
    reply_count = 0;
    loose_records_base = loose_records;
  endtask

  task automatic ring_compare(input logic [47:0] got);
    ring_check_t check;
    real         load_time;

    check = ring_checks.pop_front();
    load_time = ring_load_times.pop_front();
    if ((check.checks & CHECK_STATUS) != 0 && got[47:44] !== check.reply[47:44])
      fail($sformatf("ring reply to %012h: status %0d, expected %0d (reply %012h)",
                     check.command, got[47:44], check.reply[47:44], got));
    if ((check.checks & CHECK_ADDR) != 0 && got[43:32] !== check.reply[43:32])
      fail($sformatf("ring reply to %012h: addr %03h, expected %03h", check.command, got[43:32], check.reply[43:32]));
    if ((check.checks & CHECK_DATA) != 0 && got[31:0] !== check.reply[31:0])
      fail($sformatf("ring reply to %012h: data %08h, expected %08h", check.command, got[31:0], check.reply[31:0]));
    // A poll loaded before the current BIST started says nothing about it.
    if ((check.checks & BIST_POLL) != 0 && !bist_done_seen && got[2] === 1'b1
        && load_time > bist_start_time) begin
      bist_done_seen = 1'b1;
      bist_fail_seen = got[3];
      bist_done_time = load_time;
    end
  endtask

  // The ring shifts on every edge with ring_load low, so the reply loaded on
  // a ring_load edge is taken from the 48 edges that follow it, whenever the
  // next command starts. The command is shifted in on the 48 edges before
  // its own ring_load edge.
  initial reply_bits = '0;

  always @(negedge ring_clk) begin
    if (reply_count < 48) begin
      reply_bits[47 - reply_count] = ring_dout;
      reply_count++;
    end
  end

  task automatic ring_transfer(input logic [47:0] command, input logic [47:0] reply,
                               input logic [7:0] checks);
    logic [47:0] got;
    ring_check_t check;

    while ($realtime + 49.5 * ring_period - last_load_time < 400.0)
      @(negedge ring_clk);
    for (int i = 47; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_din = command[i];
    end
    @(negedge ring_clk);
    if (reply_count < 48)
      fail("ring reply not complete before the next command");
    got = reply_bits;
    ring_load = 1'b1;
    ring_din  = 1'b0;
    @(posedge ring_clk);
    last_load_time = $realtime;
    reply_count = 0;
    if (command[47:44] == 4'd9)
      loose_records_base = loose_records;
    @(negedge ring_clk);
    ring_load = 1'b0;

    ring_compare(got);
    check.checks      = checks;
    check.reply       = reply;
    check.command     = command;

    // FRAMES counts the records that a loose window let through unjudged
    if ((checks & ADD_LOOSE) != 0)
      check.reply[31:0] = reply[31:0] + 32'(loose_records - loose_records_base);
    ring_checks.push_back(check);
    ring_load_times.push_back(last_load_time);
  endtask

  function automatic logic [47:0] table_row(input int which, input int index);
    case (which)
      0:       return small_table[index];
      1:       return workload_table[index];
      default: return eou_table[index];
    endcase
  endfunction

  task automatic load_tables(input int which);
    logic [47:0] command;
    int          count;

    count = int'(table_row(which, 0) & 48'hFFFFFF);
    if (count == 0 || count > TABLE_DEPTH)
      fail($sformatf("table file %0d has a bad row count %0d", which, count));
    for (int i = 1; i <= count; i++) begin
      command = table_row(which, i);
      ring_transfer(command, {4'd1, command[43:32], 32'h0}, 8'(CHECK_STATUS | CHECK_ADDR | CHECK_DATA));
    end
  endtask

  // -------------------------------------------------------------------------
  // Test access port
  // -------------------------------------------------------------------------

  task automatic tap_step(input logic mode_select, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_to_test_logic_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From and back to Run-Test/Idle. With pause_at above zero the shift
  // leaves through Exit1 after that many bits and comes back through Pause
  // and Exit2.
  task automatic tap_shift(input bit instruction, input int length, input int pause_at,
                           input logic [255:0] data_in, output logic [255:0] data_out,
                           output real update_time);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1 || i == pause_at - 1, data_in[i], data_out[i]);
      if (i == pause_at - 1 && i != length - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    @(negedge tck);
    update_time = $realtime;
    if (!instruction) begin
      dr_updates++;
      rx_edges_since_update = 0;
    end
    tms = 1'b0;
    @(posedge tck);
  endtask

  // -------------------------------------------------------------------------
  // Step interpreter
  // -------------------------------------------------------------------------

  function automatic logic [7:0] payload_byte(input logic [287:0] word, input int index);
    return word[239 - 8 * index -: 8];
  endfunction

  task automatic print_rate(input string name, input int first, input int last);
    real cycles;
    if (last <= first || last >= record_index)
      fail($sformatf("figure %s over records %0d to %0d, only %0d received", name, first, last, record_index));
    cycles = (record_time[last] - record_time[first]) / clk_period / real'(last - first);
    $display("FIGURE %s %0.1f", name, cycles);

    // the sustained window, for the power analysis of the workload
    if (name == "frame_cycles") begin
      $display("FIGURE sustained_start_ns %0.0f", record_time[first]);
      $display("FIGURE sustained_end_ns %0.0f", record_time[last]);
    end
  endtask

  initial begin
    logic [287:0] word;
    logic [7:0]   op;
    logic [7:0]   mode;
    int           arg;
    int           arg2;
    int           frames_queued;
    logic [255:0] shift_in;
    logic [255:0] shift_out;
    logic [255:0] shift_expect;
    logic [255:0] shift_mask;
    logic [255:0] tap_capture;
    logic [12:0]  pin_mask;
    real          update_time;
    logic [47:0]  command;
    logic [47:0]  reply;
    longint       limit;
    real          cycles;

    rst_n     = 1'b0;
    trst_n    = 1'b0;
    ring_din  = 1'b0;
    ring_load = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b0;
    clocks_running = 1'b0;
    functional_clocks_stopped = 1'b0;
    rx_clock_stopped = 1'b0;
    monitor_on     = 1'b0;
    loose          = 1'b1;
    ready_low_check = 1'b0;
    reset_active   = 1'b1;
    reset_start_time = 0.0;
    bist_done_seen = 1'b0;
    bist_fail_seen = 1'b0;
    bist_done_time = 0.0;
    bist_start_time = 0.0;
    frames_queued  = 0;
    tap_capture    = '0;
    watchdog_ns    = 2_000_000;
    clk_period     = 9.615;
    rx_period      = 10.0;
    ring_period    = 10.0;
    tck_period     = 50.0;
    ring_after_reset();

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.615;

    $readmemh($sformatf("tests/cases/scenarios/%s.stim.hex", test_name), stim);
    $readmemh($sformatf("tests/cases/scenarios/%s.rec.hex", test_name), records);
    $readmemh("tests/cases/scenarios/tables_small.hex", small_table);
    $readmemh("tests/cases/scenarios/tables_workload.hex", workload_table);
    $readmemh("tests/cases/scenarios/tables_eou.hex", eou_table);
    if (stim[0][287:280] != OP_CLOCKS || stim[0][239:120] != "ctcdec scenario")
      fail("scenario file missing or damaged");
    if (records[0][63:40] != 24'h524543)
      fail("record file missing or damaged");
    if (small_table[0][47:24] != 24'h544142 || workload_table[0][47:24] != 24'h544142
        || eou_table[0][47:24] != 24'h544142)
      fail("table file missing or damaged");
    record_total = int'(records[0][31:0]);
    for (int i = 0; i < RECORD_DEPTH - 1; i++)
      records[i] = records[i + 1];
    $display("test %s: %0d expected records, clk %0.3f ns", test_name, record_total, clk_period);

    step = 0;
    forever begin
      word = stim[step];
      op   = word[287:280];
      mode = word[279:272];
      arg  = int'(word[271:256]);
      arg2 = int'(word[255:240]);

      // clock and watchdog settings come first, before the clocks start
      if (!clocks_running && op != OP_CLOCKS && op != OP_WATCHDOG) begin
        clocks_running = 1'b1;
        #300;
        trst_n = 1'b1;
        tap_to_test_logic_reset();
        #3.3;
        rst_n = 1'b1;
        ring_after_reset();
        reset_active = 1'b0;
        monitor_on   = 1'b1;
        loose        = 1'b0;
      end

      case (op)
        OP_END: begin
          while (record_index < record_total || rx_queue.size() != 0 || rx_busy)
            @(posedge clk);
          wait_clk(400);
          if (in_record)
            fail("record still open at the end");
          if (record_index != record_total)
            fail($sformatf("%0d records of %0d", record_index, record_total));
          if (latency_frames > 0) begin
            $display("LATENCY longest of %0d: frame %0d record %0d bytes %s", latency_frames,
                     latency_frame, latency_record, record_text(records[latency_record]));
            $display("FIGURE result_latency_cycles %0.1f", latency_max);
          end
          if (measured_frames > 0)
            $display("FIGURE frame_cycles_max %0.0f", frame_cycles_max);
          else if (record_index > 0)
            $display("frame_cycles_max: no frame qualifies");
          $display("test %s: %0d records, %0d frames sent, %0d discarded in reset windows",
                   test_name, record_index, rx_frames_sent, loose_records);
          if (!failed)
            $display("BENCH PASS");
          $finish;
        end

        OP_CLOCKS: begin
          ring_period = real'(arg) / 10.0;
          tck_period  = real'(arg2) / 10.0;
        end

        OP_WATCHDOG: begin
          watchdog_ns = longint'(arg) * 1000;
        end

        OP_FRAME: begin
          rx_queue.push_back(word);
          rx_index_queue.push_back(frames_queued);
          frames_queued++;
        end

        OP_WAIT_CLK: begin
          wait_clk(arg | (arg2 << 16));
        end

        OP_RX_SYNC: begin
          while (rx_queue.size() != 0 || rx_busy)
            @(posedge rx_clk);
          @(posedge rx_clk);
          @(posedge rx_clk);
        end

        OP_WAIT_RECORDS: begin
          while (record_index < arg)
            @(posedge clk);
        end

        OP_RING: begin
          command = word[239:192];
          reply   = word[191:144];
          repeat (arg) @(posedge ring_clk);
          ring_transfer(command, reply, mode);
        end

        OP_LOAD_TABLES: begin
          load_tables(arg);
        end

        // mode 1 releases rst_n arg2 hundredths of a ns after a rising rx_clk edge
        OP_RESET: begin
          @(negedge rx_clk);
          #1.9;
          rst_n = 1'b0;
          reset_active = 1'b1;
          reset_start_time = $realtime;
          loose = 1'b1;

          // the source is reset with the chip and forgets its queued frames
          rx_queue.delete();
          rx_index_queue.delete();
          wait_clk(arg);
          if (mode[0]) begin
            @(posedge rx_clk);
            #(real'(arg2) / 100.0);
          end else begin
            #2.3;
          end
          rst_n = 1'b1;
          reset_active = 1'b0;
          ring_after_reset();
        end

        OP_TAP_RESET: begin
          @(posedge tck);
          #3.1;
          trst_n = 1'b0;
          repeat (arg) @(posedge tck);
          #7.7;
          trst_n = 1'b1;
          tms = 1'b0;

          // first edge after the reset: Test-Logic-Reset to Run-Test/Idle
          @(posedge tck);
        end

        OP_TAP_TLR: begin
          tap_to_test_logic_reset();
        end

        OP_TAP_IR: begin
          shift_in = 256'(arg);
          tap_shift(1'b1, arg2, mode[3] ? arg2 / 2 : 0, shift_in, shift_out, update_time);
          if ((shift_out[7:0] & payload_byte(word, 1)) !== (payload_byte(word, 0) & payload_byte(word, 1)))
            fail($sformatf("IR capture %02h, expected %02h under mask %02h",
                           shift_out[7:0], payload_byte(word, 0), payload_byte(word, 1)));
        end

        OP_TAP_DR: begin
          shift_in = '0;
          shift_expect = '0;
          shift_mask = '0;
          for (int i = 0; i < (arg + 63) / 64; i++) begin
            step++;
            if (stim[step][287:280] != OP_EXTENSION)
              fail("TAP data step without its extension words");
            shift_in[64 * i +: 64]     = stim[step][239:176];
            shift_expect[64 * i +: 64] = stim[step][175:112];
            shift_mask[64 * i +: 64]   = stim[step][111:48];
          end
          tap_shift(1'b0, arg, mode[3] ? arg / 2 : 0, shift_in, shift_out, update_time);
          if (mode[0])
            bist_start_time = update_time;
          if (mode[2] && $countones(shift_out ^ tap_capture) != arg2)
            fail($sformatf("%0d captured bits changed, expected %0d (%064h, before %064h)",
                           $countones(shift_out ^ tap_capture), arg2, shift_out, tap_capture));
          if (mode[1])
            tap_capture = shift_out;
          for (int i = 0; i < arg; i++) begin
            if (shift_mask[i] && shift_out[i] !== shift_expect[i])
              fail($sformatf("TAP data bit %0d of %0d: %b, expected %b (read %064h)",
                             i, arg, shift_out[i], shift_expect[i], shift_out));
          end
        end

        // arg 2 ends the window when rx_ready rises after the reset or BIST
        OP_LOOSE: begin
          loose = (arg != 0);
          if (loose)
            in_record = 1'b0;
          loose_until_ready = (arg == 2) ? 2'd1 : 2'd0;
        end

        OP_BIST_WAIT: begin
          limit = longint'(arg) | (longint'(arg2) << 16);
          bist_done_seen = 1'b0;
          command = {4'd2, 12'h001, 32'h0};
          while (!bist_done_seen) begin
            if (($realtime - bist_start_time) / clk_period > real'(limit))
              fail($sformatf("BIST not done within %0d clk cycles", limit));
            ring_transfer(command, {4'd1, 12'h001, 32'h0}, 8'(CHECK_STATUS | CHECK_ADDR | BIST_POLL));
          end
          cycles = (bist_done_time - bist_start_time) / clk_period;
          if (mode[0])
            $display("FIGURE bist_cycles %0.0f", cycles);
          else
            $display("BIST done after %0.0f clk cycles", cycles);
          if (cycles > real'(limit))
            fail($sformatf("BIST done after %0.0f clk cycles", cycles));

          // the program's own cycle count, with one ring command of slack
          if (word[207:176] != 0 && (cycles < real'(word[239:208]) || cycles > real'(word[207:176])))
            fail($sformatf("BIST done after %0.0f clk cycles, expected %0d to %0d",
                           cycles, word[239:208], word[207:176]));
          if (bist_fail_seen != mode[1])
            fail(mode[1] ? "BIST passed a program that must fail" : "BIST reports a failure");

          // BIST window, for the power analysis of the BIST workload
          if (mode[2] && !failed) begin
            $display("FIGURE bist_start_ns %0.0f", bist_start_time);
            $display("FIGURE bist_end_ns %0.0f", bist_done_time);
          end
        end

        OP_READY_LOW: begin
          ready_low_check = (arg != 0);
        end

        OP_FIGURE_RATE: begin
          print_rate(mode == 0 ? "frame_cycles" : "same_channel_frame_cycles", arg, arg2);
        end

        // the figure is the longest of the run's measured frames
        OP_FIGURE_LAT: begin
          if (arg2 >= record_index)
            fail("latency record not received");
          if (arg2 > 0 && frame_end_time[arg] - record_time[arg2 - 1] < IDLE_MARGIN_CYCLES * clk_period)
            fail($sformatf("frame %0d measured for latency with the decoder busy", arg));
          cycles = (record_time[arg2] - frame_end_time[arg]) / clk_period;
          $display("LATENCY frame %0d record %0d cycles %0.1f", arg, arg2, cycles);
          if (cycles > LATENCY_BOUND_CYCLES)
            fail($sformatf("frame %0d: record %0d after %0.1f cycles, over the bound of %0.2f",
                           arg, arg2, cycles, LATENCY_BOUND_CYCLES));
          if (latency_frames == 0 || cycles > latency_max) begin
            latency_max = cycles;
            latency_frame = arg;
            latency_record = arg2;
          end
          latency_frames++;
        end

        OP_PINS: begin
          if (mode[0]) begin
            if (!functional_clocks_stopped)
              @(negedge clk);
            functional_clocks_stopped = 1'b1;
            monitor_on = 1'b0;
            #100;
            rx_valid  = word[239];
            rx_first  = word[238];
            rx_data   = word[237:230];
            rst_n     = word[229];
            ring_din  = word[228];
            ring_load = word[227];
            clk       = word[226];
            rx_clk    = word[225];
            ring_clk  = word[224];
            #100;
          end else begin
            rx_valid  = 1'b0;
            rx_first  = 1'b0;
            rx_data   = 8'h00;
            ring_din  = 1'b0;
            ring_load = 1'b0;
            clk       = 1'b0;
            rx_clk    = 1'b0;
            ring_clk  = 1'b0;
            rst_n     = 1'b0;
            reset_active = 1'b1;
            reset_start_time = $realtime;
            #100;
            functional_clocks_stopped = 1'b0;
            #300;
            rst_n = 1'b1;
            reset_active = 1'b0;
            ring_after_reset();
            monitor_on = 1'b1;
          end
        end

        // mode 1 compares only the pins that the mask in [223:211] selects
        OP_EXPECT_PINS: begin
          #100;
          pin_mask = mode[0] ? word[223:211] : 13'h1FFF;
          if (({rx_ready, tx_clk, tx_valid, tx_first, tx_data, ring_dout} & pin_mask)
              !== (word[239:227] & pin_mask))
            fail($sformatf("output pins %013b, expected %013b under mask %013b",
                           {rx_ready, tx_clk, tx_valid, tx_first, tx_data, ring_dout}, word[239:227],
                           pin_mask));
        end

        // arg counts the frames since the previous step of this kind
        OP_FIGURE_FRAMES: begin
          if (measured_frames - measured_before < arg)
            fail($sformatf("%0d frames measured for frame_cycles_max, expected at least %0d",
                           measured_frames - measured_before, arg));
          measured_before = measured_frames;
        end

        // mode 0 stops rx_clk low after arg more rising edges, mode 1 starts
        // it, mode 2 sets its period to arg tenths of a ns
        OP_RX_CLOCK: begin
          if (mode == 8'd0) begin
            repeat (arg) @(posedge rx_clk);
            rx_clock_stopped = 1'b1;
            if (rx_clk)
              @(negedge rx_clk);
          end else if (mode == 8'd1) begin
            rx_clock_stopped = 1'b0;
          end else begin
            rx_period = real'(arg) / 10.0;
          end
        end

        // a check that the scenario cannot express fails the run
        OP_UNCHECKED: begin
          fail($sformatf("cannot check: %s", string'(word[239:0])));
        end

        default: begin
          fail($sformatf("unknown step code %02h", op));
        end
      endcase
      step++;
      if (step >= STIM_DEPTH)
        fail("scenario runs past its end");
    end
  end

endmodule
