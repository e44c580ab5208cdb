// ===========================================================================
// tb_decoder.sv : decoder unit testbench with behavioural memories
// ===========================================================================

module tb_decoder #(
    parameter int LANES = 4
);

    localparam int MAX_FRAMES = 4096;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.8 clk = !clk;

    // =======================================================================
    // Device
    // =======================================================================

    logic              core_reset = 1'b0;
    logic              bist_hold = 1'b0;
    logic              bist_hold_dut;
    logic [31:0]       bist_history = '0;
    int                bist_lag = 0;

    // A lag makes the device see the hold late, a bad input for the access check.
    initial begin
        void'($value$plusargs("bist_lag=%d", bist_lag));
    end

    always_ff @(posedge clk) begin
        bist_history <= {bist_history[30:0], bist_hold};
    end

    assign bist_hold_dut = (bist_lag == 0) ? bist_hold : bist_history[bist_lag - 1] && bist_hold;
    logic              idle;
    logic              fb_req;
    logic [7:0]        fb_addr;
    logic [31:0]       fb_rdata;
    logic [5:0]        wr_gray = '0;
    logic [5:0]        hdr_gray = '0;
    logic [5:0]        rd_gray;
    logic              hold = 1'b0;
    logic [4:0]        lm_scale = 5'd8;
    logic [7:0]        word_penalty = 8'd0;
    logic [12:0]       prune_threshold = 13'h1FFF;
    logic [11:0]       root_start = '0;
    logic              tbl_req = 1'b0;
    logic              tbl_we = 1'b0;
    logic [1:0]        tbl_sel = '0;
    logic [11:0]       tbl_addr = '0;
    logic [31:0]       tbl_wdata = '0;
    logic              tbl_ack;
    logic              tbl_reject;
    logic [31:0]       tbl_rdata;
    logic [15:0]       cnt_frames;
    logic [15:0]       cnt_closed_drops;
    logic [15:0]       cnt_reset_drops;
    logic [15:0]       cnt_forced;
    logic [15:0]       cnt_aborted;
    logic              beam_req;
    logic              beam_we;
    logic [8:0]        beam_addr;
    logic [63:0]       beam_wdata;
    logic [63:0]       beam_rdata;
    logic [3:0]        trie_req;
    logic [3:0]        trie_we;
    logic [3:0][9:0]   trie_addr;
    logic [31:0]       trie_wdata;
    logic [3:0][31:0]  trie_rdata;
    logic [1:0]        bigram_req;
    logic [1:0]        bigram_we;
    logic [1:0][9:0]   bigram_addr;
    logic [31:0]       bigram_wdata;
    logic [1:0][31:0]  bigram_rdata;
    logic              unigram_req;
    logic              unigram_we;
    logic [9:0]        unigram_addr;
    logic [15:0]       unigram_wdata;
    logic [15:0]       unigram_rdata;
    logic              history_req;
    logic              history_we;
    logic [9:0]        history_addr;
    logic [31:0]       history_wdata;
    logic [31:0]       history_rdata;
    logic              rec_valid;
    logic              rec_first;
    logic [7:0]        rec_byte;
    logic              rec_ready = 1'b1;

    decoder #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .core_reset       (core_reset),
        .bist_hold        (bist_hold_dut),
        .scan_en          (1'b0),
        .idle             (idle),
        .fb_req           (fb_req),
        .fb_addr          (fb_addr),
        .fb_rdata         (fb_rdata),
        .wr_gray          (wr_gray),
        .hdr_gray         (hdr_gray),
        .rd_gray          (rd_gray),
        .hold             (hold),
        .lm_scale         (lm_scale),
        .word_penalty     (word_penalty),
        .prune_threshold  (prune_threshold),
        .root_start       (root_start),
        .tbl_req          (tbl_req),
        .tbl_we           (tbl_we),
        .tbl_sel          (tbl_sel),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_reject       (tbl_reject),
        .tbl_rdata        (tbl_rdata),
        .cnt_frames       (cnt_frames),
        .cnt_closed_drops (cnt_closed_drops),
        .cnt_reset_drops  (cnt_reset_drops),
        .cnt_forced       (cnt_forced),
        .cnt_aborted      (cnt_aborted),
        .beam_req         (beam_req),
        .beam_we          (beam_we),
        .beam_addr        (beam_addr),
        .beam_wdata       (beam_wdata),
        .beam_rdata       (beam_rdata),
        .trie_req         (trie_req),
        .trie_we          (trie_we),
        .trie_addr        (trie_addr),
        .trie_wdata       (trie_wdata),
        .trie_rdata       (trie_rdata),
        .bigram_req       (bigram_req),
        .bigram_we        (bigram_we),
        .bigram_addr      (bigram_addr),
        .bigram_wdata     (bigram_wdata),
        .bigram_rdata     (bigram_rdata),
        .unigram_req      (unigram_req),
        .unigram_we       (unigram_we),
        .unigram_addr     (unigram_addr),
        .unigram_wdata    (unigram_wdata),
        .unigram_rdata    (unigram_rdata),
        .history_req      (history_req),
        .history_we       (history_we),
        .history_addr     (history_addr),
        .history_wdata    (history_wdata),
        .history_rdata    (history_rdata),
        .rec_valid        (rec_valid),
        .rec_first        (rec_first),
        .rec_byte         (rec_byte),
        .rec_ready        (rec_ready)
    );

    // =======================================================================
    // Memories: macro read register, then the wrapper's read register
    // =======================================================================

    logic [31:0] fb_mem [256];
    logic [63:0] beam_mem [512];
    logic [31:0] trie_mem [4][1024];
    logic [31:0] bigram0_mem [1024];
    logic [31:0] bigram1_mem [1024];
    logic [15:0] unigram_mem [1024];
    logic [31:0] history_mem [1024];

    logic [31:0]      fb_dout;
    logic [63:0]      beam_dout;
    logic [3:0][31:0] trie_dout;
    logic [1:0][31:0] bigram_dout;
    logic [15:0]      unigram_dout;
    logic [31:0]      history_dout;

    always_ff @(posedge clk) begin
        if (fb_req) begin
            fb_dout <= fb_mem[fb_addr];
        end
        if (beam_req) begin
            if (beam_we) begin
                beam_mem[beam_addr] <= beam_wdata;
            end else begin
                beam_dout <= beam_mem[beam_addr];
            end
        end
        for (int bank = 0; bank < 4; bank++) begin
            if (trie_req[bank]) begin
                if (trie_we[bank]) begin
                    trie_mem[bank][trie_addr[bank]] <= trie_wdata;
                end else begin
                    trie_dout[bank] <= trie_mem[bank][trie_addr[bank]];
                end
            end
        end
        if (bigram_req[0]) begin
            if (bigram_we[0]) begin
                bigram0_mem[bigram_addr[0]] <= bigram_wdata;
            end else begin
                bigram_dout[0] <= bigram0_mem[bigram_addr[0]];
            end
        end
        if (bigram_req[1]) begin
            if (bigram_we[1]) begin
                bigram1_mem[bigram_addr[1]] <= bigram_wdata;
            end else begin
                bigram_dout[1] <= bigram1_mem[bigram_addr[1]];
            end
        end
        if (unigram_req) begin
            if (unigram_we) begin
                unigram_mem[unigram_addr] <= unigram_wdata;
            end else begin
                unigram_dout <= unigram_mem[unigram_addr];
            end
        end
        if (history_req) begin
            if (history_we) begin
                history_mem[history_addr] <= history_wdata;
            end else begin
                history_dout <= history_mem[history_addr];
            end
        end
        fb_rdata <= fb_dout;
        beam_rdata <= beam_dout;
        trie_rdata <= trie_dout;
        bigram_rdata <= bigram_dout;
        unigram_rdata <= unigram_dout;
        history_rdata <= history_dout;
    end

    // =======================================================================
    // Stimulus
    // =======================================================================

    logic [7:0]  frame_bytes [MAX_FRAMES * 32];
    logic [47:0] table_commands [8192];
    int          errors;
    int          written_at [MAX_FRAMES];
    logic [31:0] trie_image [4096];
    logic [11:0] root_image [1];
    int          frame_count;
    int          gap;
    int          ready_mode;
    int          cycle;
    int          record_count;
    int          out_file;
    int          byte_count;
    logic [7:0]  record [8];
    logic        seen_first;

    function automatic logic [5:0] to_gray(input logic [5:0] value);
        return value ^ (value >> 1);
    endfunction

    function automatic logic [5:0] from_gray(input logic [5:0] gray);
        logic [5:0] value;
        value[5] = gray[5];
        for (int n = 4; n >= 0; n--) begin
            value[n] = value[n+1] ^ gray[n];
        end
        return value;
    endfunction

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // records, one hex line each
    always_ff @(posedge clk) begin
        if ((core_reset || bist_hold_dut) && byte_count != 0) begin
            $display("record cut short by the reset at cycle %0d", cycle);
            byte_count <= 0;
        end else if (rec_valid && rec_ready) begin
            if (rec_first && byte_count != 0) begin
                $fatal(1, "record cut short");
            end
            record[byte_count] <= rec_byte;
            if (byte_count + 1 == 1 + 2 * int'(rec_first ? rec_byte[7:6] : record[0][7:6])) begin
                for (int n = 0; n <= byte_count; n++) begin
                    $fwrite(out_file, "%02x", (n == byte_count) ? rec_byte : record[n]);
                end
                $fwrite(out_file, "\n");
                $display("record %0d at cycle %0d, %0d after its frame was written", record_count, cycle,
                         cycle - written_at[record_count]);
                record_count <= record_count + 1;
                byte_count <= 0;
            end else begin
                byte_count <= byte_count + 1;
            end
        end
        if (ready_mode == 1) begin
            rec_ready <= ($urandom_range(0, 3) != 0);
        end
    end

    always @(posedge clk) begin
        if ($test$plusargs("debug") && (tbl_req || tbl_ack || tbl_reject) && cycle < 100) begin
            $display("%0d tbl req %0d ack %0d reject %0d", cycle, tbl_req, tbl_ack, tbl_reject);
        end
    end

    // beam store writes, for comparison with the model trace
    always_ff @(posedge clk) begin
        if (beam_req && beam_we && $test$plusargs("beams")) begin
            $display("beam %0d %0d %016x", beam_addr[8:4], beam_addr[3:0], beam_wdata);
        end
    end

    // the list of a finished frame must be copied before the next frame inserts
    logic cleared_in_copy = 1'b0;

    always_ff @(posedge clk) begin
        if (dut.u_writeback.state != 4'd1) begin
            cleared_in_copy <= 1'b0;
        end else if (dut.u_sched.sorter_clear) begin
            cleared_in_copy <= 1'b1;
        end
        if (cleared_in_copy && dut.u_writeback.state == 4'd1 && dut.u_writeback.cand_valid) begin
            $display("ERROR list read after the next frame cleared it, cycle %0d", cycle);
            errors++;
        end
    end

    // no memory access once the BIST hold has settled
    int hold_cycles = 0;

    always_ff @(posedge clk) begin
        hold_cycles <= bist_hold ? hold_cycles + 1 : 0;
        if (bist_hold && hold_cycles >= 3 && (fb_req || beam_req || trie_req != '0 || bigram_req != '0
                                 || unigram_req || history_req)) begin
            $display("ERROR memory access %0d cycles into the BIST hold", hold_cycles);
            errors++;
        end
    end

    // old beam of each decoded frame
    always_ff @(posedge clk) begin
        if (dut.u_sched.wb_start && $test$plusargs("beams")) begin
            for (int slot = 0; slot < 16; slot++) begin
                $display("old %0d %0d %016x", dut.u_sched.pend_channel, slot,
                         dut.u_beam.banks[dut.u_sched.pend_bank][slot][63:0]);
            end
        end
    end

    always_ff @(posedge clk) begin
        if ($test$plusargs("debug") && dut.u_sched.claim) begin
            $display("%0d claim ch %0d bank %0d sou %0d cached %0d tags %b run %0d/%0d pend %0d/%0d old %0d/%0d wb %0d/%0d", cycle,
                     dut.u_sched.header_channel, dut.u_sched.claim_bank, dut.u_sched.header_sou, dut.u_sched.cached_found,
                     dut.u_sched.tag_valid, dut.u_sched.run_active, dut.u_sched.run_bank,
                     dut.u_sched.finish_pending, dut.u_sched.pend_bank, dut.u_sched.old_active, dut.u_sched.old_bank,
                     dut.u_sched.wb_active, dut.u_sched.wb_bank);
        end
        if ($test$plusargs("debug") && dut.u_sched.front == 4'd20) begin
            $display("%0d decide ch %0d sou %0d open %0d same %0d free %0d cached %0d", cycle,
                     dut.u_sched.header_channel, dut.u_sched.header_sou, dut.u_sched.query_open,
                     dut.u_sched.same_in_flight, dut.u_sched.free_found, dut.u_sched.cached_found);
        end
    end

    always_ff @(posedge clk) begin
        if ($test$plusargs("events")) begin
            if (dut.u_sched.frame_taken) $display("%0d taken ch %0d slots %0d", cycle, dut.u_sched.header_channel, dut.u_sched.valid_slots);
            if (dut.u_sched.front == 4'd7 && dut.u_sched.front != 4'd7) $display("%0d ready", cycle);
            if (dut.u_sched.wb_start) $display("%0d wb start", cycle);
            if (dut.u_writeback.state != 4'd0) $display("%0d wb state %0d index %0d count %0d total %0d valid %0d match %0d", cycle,
                dut.u_writeback.state, dut.u_writeback.index, dut.u_writeback.count, dut.u_writeback.total,
                dut.u_writeback.gather_valid, dut.u_writeback.match_any);
        end
    end

    // event counts, to show what a run exercised
    int merge_passes = 0;
    int merges = 0;
    int stay_lookups = 0;
    int word_lookups = 0;
    int suppressed = 0;

    always_ff @(posedge clk) begin
        if (dut.u_writeback.state == 4'd1 && dut.u_writeback.equal_valid && dut.u_writeback.match_any) merge_passes <= merge_passes + 1;
        if (dut.u_writeback.state == 4'd4) merges <= merges + 1;
        if (dut.prep_lm_req) stay_lookups <= stay_lookups + 1;
        if (dut.word_end_req) word_lookups <= word_lookups + 1;
        if (dut.g_lane[1].u_lane.delay_valid[6] && dut.g_lane[1].u_lane.delay_child[6] && dut.g_lane[1].u_lane.suppressed)
            suppressed <= suppressed + 1;
    end

    // frame cost: cycles between write-back starts
    int last_start;

    always_ff @(posedge clk) begin
        if (dut.u_sched.wb_start) begin
            $display("frame start of write-back at cycle %0d, %0d after the previous", cycle, cycle - last_start);
            last_start <= cycle;
        end
    end

    // one ring table access, returns the read data
    task automatic table_access(input logic we, input logic [1:0] sel, input logic [11:0] addr,
                                input logic [31:0] data, output logic [31:0] rdata,
                                output logic rejected);
        @(negedge clk);
        tbl_req = 1'b1;
        tbl_we = we;
        tbl_sel = sel;
        tbl_addr = addr;
        tbl_wdata = data;
        @(negedge clk);
        tbl_req = 1'b0;
        rejected = 1'b0;
        if (tbl_ack || tbl_reject) begin
            rejected = tbl_reject;
            rdata = tbl_rdata;
            return;
        end
        for (int n = 0; n < 2000; n++) begin
            @(negedge clk);
            if (tbl_ack || tbl_reject) begin
                rejected = tbl_reject;
                rdata = tbl_rdata;
                return;
            end
        end
        $display("ERROR table access without answer");
        errors++;
    endtask

    // tables written over the table port after a clear
    task automatic load_tables_by_port(input string tables);
        logic [31:0] rdata;
        logic        rejected;
        int          count;
        for (int n = 0; n < 1024; n++) begin
            trie_mem[n % 4][n] = 32'hDEAD0000 + n;
            bigram0_mem[n] = 32'hBEEF0000 + n;
            bigram1_mem[n] = 32'hCAFE0000 + n;
            unigram_mem[n] = 16'h5A00 + 16'(n);
        end
        for (int n = 0; n < 8192; n++) table_commands[n] = '0;
        $readmemh({tables, "/table_writes.hex"}, table_commands);

        // rejected while hold is low
        table_access(1'b0, 2'd0, 12'd5, 32'd0, rdata, rejected);
        if (!rejected) begin
            $display("ERROR table read accepted while hold is low");
            errors++;
        end
        hold <= 1'b1;
        while (!idle) @(posedge clk);

        table_access(1'b1, 2'd3, 12'd0, 32'd0, rdata, rejected);
        if (rejected) begin
            $display("ERROR clear rejected");
            errors++;
        end
        for (int slot = 0; slot < 4096; slot += 511) begin
            table_access(1'b0, 2'd0, 12'(slot), 32'd0, rdata, rejected);
            if (rejected || rdata != 32'd0) begin
                $display("ERROR trie slot %0d not cleared: %08x", slot, rdata);
                errors++;
            end
        end
        count = 0;
        for (int n = 0; n < 8192; n++) begin
            logic [3:0] op;
            op = table_commands[n][47:44];
            if (op == 4'd3 || op == 4'd5 || op == 4'd7) begin
                table_access(1'b1, (op == 4'd3) ? 2'd0 : (op == 4'd5) ? 2'd1 : 2'd2,
                             table_commands[n][43:32], table_commands[n][31:0], rdata, rejected);
                if (rejected) begin
                    $display("ERROR table write %0d rejected", n);
                    errors++;
                end
                count++;
            end
        end
        for (int n = 0; n < 8192; n += 97) begin
            logic [3:0] op;
            op = table_commands[n][47:44];
            if (op == 4'd3 || op == 4'd5 || op == 4'd7) begin
                table_access(1'b0, (op == 4'd3) ? 2'd0 : (op == 4'd5) ? 2'd1 : 2'd2,
                             table_commands[n][43:32], 32'd0, rdata, rejected);
                if (rdata != ((op == 4'd7) ? {16'd0, table_commands[n][15:0]} : table_commands[n][31:0])) begin
                    $display("ERROR table read back %0d: %08x", n, rdata);
                    errors++;
                end
            end
        end
        $display("tables written over the port: %0d writes", count);
        hold <= 1'b0;
    endtask

    // CONTROL.hold raised for a while in mid-traffic, with a table read in it
    initial begin
        int hold_at;
        int hold_cycles_set;
        if ($value$plusargs("hold_at=%d", hold_at)) begin
            if (!$value$plusargs("hold_for=%d", hold_cycles_set)) hold_cycles_set = 2000;
            wait (cycle == hold_at);
            hold <= 1'b1;
            repeat (hold_cycles_set) @(posedge clk);
            if (!idle) begin
                $display("ERROR idle low after %0d cycles of hold", hold_cycles_set);
                errors++;
            end else begin
                logic [31:0] rdata;
                logic        rejected;
                table_access(1'b0, 2'd0, 12'd7, 32'd0, rdata, rejected);
                if (rejected || rdata != trie_mem[3][1]) begin
                    $display("ERROR table read while idle: %08x rejected %0d", rdata, rejected);
                    errors++;
                end
            end
            hold <= 1'b0;
            $display("hold released at cycle %0d", cycle);
        end
    end

    // core reset or BIST hold in mid-traffic
    int reset_at;
    int reset_cycles;
    int split;
    logic reset_done;

    // A core reset drops the frames complete in its first cycle, and BIST
    // those complete before its hold ends. No frame completes within a few
    // cycles of that cycle, because the write pointer's synchronizer would
    // then decide, and frames_complete counts those completed before it.
    int decide_at = -100;
    int frames_written = 0;
    int frames_complete = 0;

    initial begin
        string kind;
        reset_done = 1'b0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 64;
        if (!$value$plusargs("reset_kind=%s", kind)) kind = "core";
        if (reset_at >= 0) begin
            decide_at = (kind == "core") ? reset_at : reset_at + reset_cycles;
            wait (cycle == reset_at);
            $display("reset %s at cycle %0d, records so far %0d", kind, cycle, record_count);
            if (kind == "core") begin
                core_reset <= 1'b1;
                frames_complete = frames_written;
            end else begin
                bist_hold <= 1'b1;
            end
            repeat (reset_cycles) @(posedge clk);
            if (kind != "core" && !idle) begin
                $display("ERROR idle low at the end of the BIST hold");
                errors++;
            end
            if (kind != "core") begin
                frames_complete = frames_written;
            end
            core_reset <= 1'b0;
            bist_hold <= 1'b0;
            @(posedge clk);
            $display("reset released at cycle %0d, records %0d, reset drops %0d, frames complete %0d",
                     cycle, record_count, cnt_reset_drops, frames_complete);
            reset_done = 1'b1;
        end
    end

    initial begin
        string frames_file;
        string tables;
        string out_name;
        logic [5:0] wr_ptr;
        int quiet;

        cycle = 0;
        record_count = 0;
        byte_count = 0;
        last_start = 0;
        if (!$value$plusargs("frames=%s", frames_file)) frames_file = "frames.hex";
        if (!$value$plusargs("tables=%s", tables)) tables = "tables";
        if (!$value$plusargs("out=%s", out_name)) out_name = "records.hex";
        if (!$value$plusargs("count=%d", frame_count)) frame_count = 0;
        if (!$value$plusargs("gap=%d", gap)) gap = 0;
        if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
        begin
            int value;
            if ($value$plusargs("scale=%d", value)) lm_scale = 5'(value);
            if ($value$plusargs("penalty=%d", value)) word_penalty = 8'(value);
            if ($value$plusargs("threshold=%d", value)) prune_threshold = 13'(value);
        end
        out_file = $fopen(out_name, "w");

        $readmemh({tables, "/trie.hex"}, trie_image);
        $readmemh({tables, "/bigram0.hex"}, bigram0_mem);
        $readmemh({tables, "/bigram1.hex"}, bigram1_mem);
        $readmemh({tables, "/unigram.hex"}, unigram_mem);
        $readmemh({tables, "/root_start.hex"}, root_image);
        for (int slot = 0; slot < 4096; slot++) begin
            trie_mem[slot % 4][slot / 4] = trie_image[slot];
        end
        root_start = root_image[0];
        $readmemh(frames_file, frame_bytes);
        for (int n = 0; n < 256; n++) fb_mem[n] = '0;
        for (int n = 0; n < 512; n++) beam_mem[n] = '0;
        for (int n = 0; n < 1024; n++) history_mem[n] = '0;

        errors = 0;
        if (!$value$plusargs("split=%d", split)) split = -1;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        if ($test$plusargs("table_port")) begin
            load_tables_by_port(tables);
        end

        // frames into the buffer, at most 32 ahead of the read pointer
        wr_ptr = '0;
        for (int frame = 0; frame < frame_count; frame++) begin
            logic [4:0] slot;
            if (frame == split) begin
                wait (reset_done);
                $display("stream after the reset starts at cycle %0d", cycle);
            end
            while (wr_ptr - from_gray(rd_gray) >= 6'd32) @(posedge clk);
            slot = wr_ptr[4:0];
            for (int word = 0; word < 8; word++) begin
                logic [31:0] value;
                for (int b = 0; b < 4; b++) begin
                    int index;
                    index = 4 * word + b;
                    value[8*b +: 8] = (index < 30) ? frame_bytes[32 * frame + index] : 8'h00;
                end
                if (word == 7 && frame_bytes[32 * frame + 30] != 8'h00) begin
                    value[16] = 1'b1;
                end
                fb_mem[{slot, 3'(word)}] = value;
                @(posedge clk);
                if (word == 0) begin
                    hdr_gray <= to_gray(wr_ptr + 6'd1);
                end
                repeat (3) @(posedge clk);
            end
            while (cycle >= decide_at - 4 && cycle <= decide_at + 1) @(posedge clk);
            wr_ptr = wr_ptr + 6'd1;
            wr_gray <= to_gray(wr_ptr);
            frames_written++;
            written_at[frame] = cycle;
            hdr_gray <= to_gray(wr_ptr);
            repeat (gap) @(posedge clk);
        end

        quiet = 0;
        while (quiet < 3000) begin
            @(posedge clk);
            quiet = (rec_valid || !dut.u_sched.idle && dut.u_writeback.busy) ? 0 : quiet + 1;
        end
        $display("frames %0d records %0d closed %0d aborted %0d forced %0d reset drops %0d",
                 cnt_frames, record_count, cnt_closed_drops, cnt_aborted, cnt_forced, cnt_reset_drops);
        $display("events: duplicates %0d merges %0d stay lookups %0d word-end lookups %0d suppressed in lane 1 %0d",
                 merge_passes, merges, stay_lookups, word_lookups, suppressed);
        if (errors != 0) begin
            $fatal(1, "%0d testbench errors", errors);
        end
        $fclose(out_file);
        $finish;
    end

endmodule
