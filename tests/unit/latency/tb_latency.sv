// ===========================================================================
// tb_latency.sv : candidate latency from trie fetch to sorter
// ===========================================================================

module tb_latency #(
    parameter int LANES = 4
);

    import decoder_pkg::*;

    localparam int MAX_FRAMES = 4096;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.8 clk = !clk;

    // =======================================================================
    // Device
    // =======================================================================

    logic              idle;
    logic              fb_req;
    logic [7:0]        fb_addr;
    logic [31:0]       fb_rdata;
    logic [5:0]        wr_gray = '0;
    logic [5:0]        hdr_gray = '0;
    logic [5:0]        rd_gray;
    logic [4:0]        lm_scale = 5'd8;
    logic [7:0]        word_penalty = 8'd0;
    logic [12:0]       prune_threshold = 13'h1FFF;
    logic [11:0]       root_start = '0;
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

    decoder #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .core_reset       (1'b0),
        .bist_hold        (1'b0),
        .scan_en          (1'b0),
        .idle             (idle),
        .fb_req           (fb_req),
        .fb_addr          (fb_addr),
        .fb_rdata         (fb_rdata),
        .wr_gray          (wr_gray),
        .hdr_gray         (hdr_gray),
        .rd_gray          (rd_gray),
        .hold             (1'b0),
        .lm_scale         (lm_scale),
        .word_penalty     (word_penalty),
        .prune_threshold  (prune_threshold),
        .root_start       (root_start),
        .tbl_req          (1'b0),
        .tbl_we           (1'b0),
        .tbl_sel          (2'd0),
        .tbl_addr         (12'd0),
        .tbl_wdata        (32'd0),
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
        .rec_ready        (1'b1)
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

    // A set start flip corrupts every trie word on its way to the decoder
    // while the fetch log keeps the stored word, so no candidate can match.
    logic [31:0] start_flip = '0;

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
                    trie_dout[bank] <= trie_mem[bank][trie_addr[bank]] ^ start_flip;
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
    // Fetch log
    // =======================================================================

    typedef struct packed {
        int          issue;
        int          request;
        int          frame;
        logic [7:0]  lane;
        logic [3:0]  parent;
        logic        stay;
        logic [31:0] word;
    } fetch_t;

    int          cycle = 0;
    int          errors = 0;
    int          limit = 10;
    fetch_t      pending [$];
    int          stray_reads = 0;
    int          unused_fetches = 0;

    always_ff @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // scheduler view of the fetch, one cycle ahead of the bank request
    logic        request_seen = 1'b0;
    logic        first_seen;
    logic [11:0] base_seen;
    logic [3:0]  prefix_seen;
    int          request_cycle;
    int          fetch_frame = 0;
    int          frame_seen = 0;

    always @(posedge clk) begin
        int frame;
        frame = fetch_frame;
        if (dut.u_xbar.fetch_valid && dut.u_xbar.fetch_first && dut.u_sched.slot == 4'd0) begin
            frame++;
        end
        fetch_frame <= frame;
        frame_seen <= frame;
        request_seen <= dut.u_xbar.fetch_valid && !dut.u_xbar.table_valid && !dut.u_xbar.clear_valid;
        first_seen <= dut.u_xbar.fetch_first;
        base_seen <= dut.u_xbar.fetch_base;
        prefix_seen <= dut.u_sched.slot;
        request_cycle <= cycle;
    end

    // one entry for every bank read at the trie port
    always @(posedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            if (rst_n && trie_req[bank] && !trie_we[bank]) begin
                fetch_t      entry;
                logic [11:0] slot;
                logic [11:0] offset;
                slot = {trie_addr[bank], 2'(bank)};
                offset = slot - base_seen;
                entry.issue = cycle;
                entry.request = request_cycle;
                entry.frame = frame_seen;
                entry.lane = (request_seen && offset < 12'(LANES)) ? 8'(offset) : 8'hFF;
                entry.parent = prefix_seen;
                entry.stay = first_seen && offset == 12'd0;
                entry.word = trie_mem[bank][trie_addr[bank]];
                if (entry.lane == 8'hFF) begin
                    stray_reads++;
                end
                pending.push_back(entry);
            end
        end
    end

    // =======================================================================
    // Offers to the sorter
    // =======================================================================

    int          measured = 0;
    int          children = 0;
    int          stays = 0;
    int          word_ends = 0;
    int          latency_min = 1 << 30;
    int          latency_max = -1;
    int          histogram [32];
    int          insertion_min = 1 << 30;
    int          insertion_max = -1;
    int          insertions = 0;
    int          sorter_frame = 0;
    logic [LANES-1:0]       offered = '0;
    logic [LANES-1:0][12:0] offered_key;
    cand_t [LANES-1:0]      offered_cand;
    int                     offered_cycle;

    function automatic logic belongs_to(input fetch_t entry, input int frame, input int lane,
                                        input cand_t cand);
        logic [4:0] sym;
        sym = entry.word[4:0];
        if (entry.frame != frame || entry.lane != 8'(lane) || entry.parent != cand.parent
            || entry.stay != cand.stay) begin
            return 1'b0;
        end
        if (entry.stay) begin
            return 1'b1;
        end
        if (sym == SYM_SPACE) begin
            return cand.sym == SYM_SPACE && cand.new_valid && cand.new_word == entry.word[21:12];
        end
        return cand.sym == sym && !cand.new_valid && cand.start == entry.word[23:12]
            && cand.look == entry.word[11:6];
    endfunction

    // Offers are matched one cycle late, when the sorter's clear shows
    // whether they open a new frame. The frame number keeps a fetch of the
    // same node by the same beam slot in an earlier frame from matching.
    always @(posedge clk) begin
        if (dut.u_sorter.clear) begin
            sorter_frame++;
        end

        for (int lane = 0; lane < LANES; lane++) begin
            if (offered[lane]) begin
                int found;
                found = -1;
                foreach (pending[n]) begin
                    if (found < 0 && belongs_to(pending[n], sorter_frame, lane, offered_cand[lane])) begin
                        found = n;
                    end
                end
                if (found < 0) begin
                    errors++;
                    if (errors <= 10) begin
                        $display("ERROR cycle %0d lane %0d: candidate parent %0d sym %0d start %03x stay %0d matches no fetch",
                                 offered_cycle, lane, offered_cand[lane].parent, offered_cand[lane].sym,
                                 offered_cand[lane].start, offered_cand[lane].stay);
                    end
                end else begin
                    int latency;
                    latency = offered_cycle - pending[found].issue;
                    measured++;
                    if (pending[found].stay) begin
                        stays++;
                    end else begin
                        children++;
                    end
                    if (offered_cand[lane].new_valid) begin
                        word_ends++;
                    end
                    if (latency < latency_min) latency_min = latency;
                    if (latency > latency_max) latency_max = latency;
                    histogram[(latency < 31) ? latency : 31]++;
                    if ($test$plusargs("trace")) begin
                        $display("cycle %0d lane %0d frame %0d parent %0d sym %0d stay %0d issued %0d latency %0d",
                                 offered_cycle, lane, sorter_frame, offered_cand[lane].parent,
                                 offered_cand[lane].sym, offered_cand[lane].stay, pending[found].issue, latency);
                    end

                    // insertion: the pre-sort register now holds the offer
                    for (int place = 0; place < LANES; place++) begin
                        if (dut.u_sorter.sorted_key[place] == offered_key[lane]
                            && int'(dut.u_sorter.order[place]) == lane) begin
                            insertions++;
                            if (cycle - pending[found].request < insertion_min) begin
                                insertion_min = cycle - pending[found].request;
                            end
                            if (cycle - pending[found].request > insertion_max) begin
                                insertion_max = cycle - pending[found].request;
                            end
                            break;
                        end
                    end
                    pending.delete(found);
                end
            end
        end

        // reads of earlier frames that made no ranked candidate: stays of
        // nothing, slots past the last child, suppressed or pruned children
        while (pending.size() > 0 && pending[0].frame < sorter_frame) begin
            unused_fetches++;
            void'(pending.pop_front());
        end

        for (int lane = 0; lane < LANES; lane++) begin
            offered[lane] <= rst_n && dut.u_sorter.in_key[lane] != KEY_NONE;
            offered_key[lane] <= dut.u_sorter.in_key[lane];
            offered_cand[lane] <= dut.u_sorter.in_cand[lane];
        end
        offered_cycle <= cycle;
    end

    // =======================================================================
    // Records
    // =======================================================================

    int         out_file;
    int         record_count = 0;
    int         byte_count = 0;
    logic [7:0] record [8];

    always @(posedge clk) begin
        if (rec_valid) begin
            record[byte_count] = rec_byte;
            if (byte_count + 1 == 1 + 2 * int'(record[0][7:6])) begin
                for (int n = 0; n <= byte_count; n++) begin
                    $fwrite(out_file, "%02x", record[n]);
                end
                $fwrite(out_file, "\n");
                record_count++;
                byte_count = 0;
            end else begin
                byte_count++;
            end
        end
    end

    // =======================================================================
    // Stimulus
    // =======================================================================

    logic [7:0]  frame_bytes [MAX_FRAMES * 32];
    logic [31:0] trie_image [4096];
    logic [11:0] root_image [1];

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

    // watchdog
    initial begin
        int max_cycles;
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 400000;
        wait (cycle == max_cycles);
        $display("candidate_latency: FAIL timeout after %0d cycles", max_cycles);
        $fatal(1, "watchdog");
    end

    initial begin
        string      frames_file;
        string      tables;
        string      out_name;
        int         frame_count;
        int         quiet;
        logic [5:0] wr_ptr;
        logic       verdict;

        if (!$value$plusargs("frames=%s", frames_file)) frames_file = "frames.hex";
        if (!$value$plusargs("tables=%s", tables)) tables = "tables";
        if (!$value$plusargs("out=%s", out_name)) out_name = "records.hex";
        if (!$value$plusargs("count=%d", frame_count)) frame_count = 0;
        if (!$value$plusargs("limit=%d", limit)) limit = 10;
        begin
            int value;
            if ($value$plusargs("scale=%d", value)) lm_scale = 5'(value);
            if ($value$plusargs("threshold=%d", value)) prune_threshold = 13'(value);
            if ($value$plusargs("start_flip=%h", value)) start_flip = 32'(value);
        end
        out_file = $fopen(out_name, "w");
        for (int n = 0; n < 32; n++) histogram[n] = 0;

        $readmemh({tables, "/trie.hex"}, trie_image);
        $readmemh({tables, "/bigram0.hex"}, bigram0_mem);
        $readmemh({tables, "/bigram1.hex"}, bigram1_mem);
        $readmemh({tables, "/unigram.hex"}, unigram_mem);
        $readmemh({tables, "/root_start.hex"}, root_image);
        for (int slot = 0; slot < 4096; slot++) begin
            trie_mem[slot % 4][slot / 4] = trie_image[slot];
        end
        root_start = root_image[0];
        if (frame_count > 0) begin
            $readmemh(frames_file, frame_bytes);
        end
        for (int n = 0; n < 256; n++) fb_mem[n] = '0;
        for (int n = 0; n < 512; n++) beam_mem[n] = '0;
        for (int n = 0; n < 1024; n++) history_mem[n] = '0;

        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        repeat (5) @(posedge clk);

        // frames into the buffer, at most 32 ahead of the read pointer
        wr_ptr = '0;
        for (int frame = 0; frame < frame_count; frame++) begin
            logic [4:0] slot;
            while (wr_ptr - from_gray(rd_gray) >= 6'd32) @(posedge clk);
            slot = wr_ptr[4:0];
            for (int word = 0; word < 8; word++) begin
                logic [31:0] value;
                for (int b = 0; b < 4; b++) begin
                    int index;
                    index = 4 * word + b;
                    value[8*b +: 8] = (index < 30) ? frame_bytes[32 * frame + index] : 8'h00;
                end
                fb_mem[{slot, 3'(word)}] = value;
                @(posedge clk);
                if (word == 0) begin
                    hdr_gray <= to_gray(wr_ptr + 6'd1);
                end
                repeat (3) @(posedge clk);
            end
            wr_ptr = wr_ptr + 6'd1;
            wr_gray <= to_gray(wr_ptr);
            hdr_gray <= to_gray(wr_ptr);
        end

        quiet = 0;
        while (quiet < 1000) begin
            @(posedge clk);
            quiet = (rec_valid || rd_gray != wr_gray || dut.u_sched.run_active || dut.u_writeback.busy)
                ? 0 : quiet + 1;
        end
        $fclose(out_file);

        // figures
        $display("frames %0d records %0d closed drops %0d", cnt_frames, record_count, cnt_closed_drops);
        $display("candidates_measured: %0d (children %0d, word ends %0d, stays %0d)",
                 measured, children, word_ends, stays);
        $display("fetches_without_candidate: %0d (reads outside an epoch %0d, of the last frame %0d)",
                 unused_fetches, stray_reads, pending.size());
        for (int latency = 0; latency < 32; latency++) begin
            if (histogram[latency] != 0) begin
                $display("latency_histogram: %0d cycles %0d candidates", latency, histogram[latency]);
            end
        end
        if (measured > 0) begin
            $display("candidate_latency_min: %0d", latency_min);
            $display("candidate_latency_max: %0d", latency_max);
        end
        if (insertions > 0) begin
            $display("request_to_insertion: min %0d max %0d over %0d candidates",
                     insertion_min, insertion_max, insertions);
        end

        verdict = 1'b1;
        if (errors != 0) begin
            $display("candidate_latency: FAIL %0d candidates without a matching fetch", errors);
            verdict = 1'b0;
        end
        if (measured == 0) begin
            $display("candidate_latency: FAIL no candidate measured");
            verdict = 1'b0;
        end else if (latency_max > limit) begin
            $display("candidate_latency: FAIL max %0d cycles (limit %0d)", latency_max, limit);
            verdict = 1'b0;
        end
        if (!verdict) begin
            $fatal(1, "candidate latency check failed");
        end
        $display("candidate_latency: PASS max %0d cycles (limit %0d)", latency_max, limit);
        $finish;
    end

endmodule
