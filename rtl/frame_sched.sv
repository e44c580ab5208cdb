// ===========================================================================
// frame_sched.sv : frame intake, beam prefetch and epoch sequencing
// ===========================================================================

module frame_sched
    import decoder_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  core_reset,
    input  logic                  bist_hold,
    input  logic                  scan_en,
    output logic                  flush,
    output logic                  idle,

    // frame buffer port B
    output logic                  fb_req,
    output logic [7:0]            fb_addr,
    input  logic [31:0]           fb_rdata,
    input  logic [5:0]            wr_gray,
    input  logic [5:0]            hdr_gray,
    output logic [5:0]            rd_gray,

    // registers
    input  logic                  hold,
    input  logic [4:0]            lm_scale,
    input  logic [7:0]            word_penalty,
    input  logic [12:0]           prune_threshold,
    input  logic [11:0]           root_start,

    // beam store
    output logic                  beam_req,
    output logic                  beam_we,
    output logic [8:0]            beam_addr,
    output logic [63:0]           beam_wdata,
    input  logic [63:0]           beam_rdata,
    input  logic                  wb_beam_req,
    input  logic [8:0]            wb_beam_addr,
    input  logic [63:0]           wb_beam_wdata,

    // history reads for the beam load
    output logic                  load_req,
    output logic [4:0]            load_channel,
    output logic [4:0]            load_entry,
    input  logic                  load_grant,
    input  logic [9:0]            read_word,
    input  logic [7:0]            read_backoff,

    // channel state
    output logic [4:0]            query_channel,
    input  logic                  query_open,
    output logic                  open_set,
    output logic [4:0]            open_channel,

    // working beam
    input  prefix_t [2:0][15:0]   banks,
    output logic [1:0]            load_bank,
    output logic [15:0]           load_mask,
    output logic [15:0]           load_empty,
    output prefix_t               load_record,
    output logic                  fill_valid,
    output logic [4:0]            fill_entry,
    output logic [9:0]            fill_word,
    output logic [7:0]            fill_backoff,

    // running frame
    output logic [1:0]            run_bank,
    output logic [4:0]            run_channel,
    output logic                  run_eou,
    output logic [28:0][7:0]      run_post,
    output logic [4:0]            run_scale,
    output logic [7:0]            run_penalty,
    output logic [12:0]           run_threshold,
    output logic [11:0]           run_root,
    output logic [11:0]           run_floor,

    // epochs
    output logic                  fetch_valid,
    output logic                  fetch_first,
    output logic [11:0]           fetch_base,
    output logic                  prep_launch,
    output logic [3:0]            prep_slot,
    output logic [1:0]            prep_bank,
    output logic                  prep_first,
    output logic                  prep_short_ok,
    input  logic                  prep_short,
    output logic                  context_load,
    output logic [3:0]            fetch_slot,
    output logic                  sorter_clear,

    // write-back
    output logic                  wb_start,
    output logic [1:0]            wb_bank,
    output logic [1:0]            wb_old_bank,
    output logic [4:0]            wb_pend_channel,
    output logic                  wb_eou,
    output logic                  wb_empty,
    input  logic                  wb_sorter_free,
    output logic                  list_settled,
    input  logic                  pipe_busy,
    input  logic                  wb_beam_ready,
    input  logic                  wb_release_busy,
    input  logic [11:0]           wb_floor,
    input  logic                  wb_busy,
    input  logic                  wb_forced,
    input  logic                  wb_record,
    input  logic                  record_pending,
    output logic                  record_hold,

    // counters
    output logic [15:0]           cnt_frames,
    output logic [15:0]           cnt_closed_drops,
    output logic [15:0]           cnt_reset_drops,
    output logic [15:0]           cnt_forced,
    output logic [15:0]           cnt_aborted
);

    localparam int EPOCH = 28 / LANES;

    assign flush = core_reset || bist_hold;

    // =======================================================================
    // Frame pointers
    // =======================================================================

    logic [5:0] wr_sync_gray;
    logic [5:0] hdr_sync_gray;

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_sync
        sync_bit u_wr_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_sync_gray[bit_index])
        );

        sync_bit u_hdr_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (hdr_gray[bit_index]),
            .q     (hdr_sync_gray[bit_index])
        );
    end

    function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
        logic [5:0] value;
        value[5] = gray[5];
        for (int n = 4; n >= 0; n--) begin
            value[n] = value[n+1] ^ gray[n];
        end
        return value;
    endfunction

    logic [5:0] wr_ptr;
    logic [5:0] hdr_ptr;
    logic [5:0] rd_ptr;
    logic       rd_step;
    logic       frame_complete;
    logic       header_present;

    assign wr_ptr = gray_to_binary(wr_sync_gray);
    assign hdr_ptr = gray_to_binary(hdr_sync_gray);
    assign frame_complete = wr_ptr != rd_ptr;
    assign header_present = hdr_ptr != rd_ptr;

    // Frames are passed one a cycle while the decoder is held in reset or
    // BIST. A core reset passes only the frames complete in its first
    // cycle: a frame still arriving then is decoded after the reset. BIST
    // passes every frame buffered while its mode is set.
    logic       reset_step;
    logic       core_reset_seen;
    logic [5:0] reset_wr_ptr;
    logic [5:0] reset_end;

    assign reset_end = core_reset_seen ? reset_wr_ptr : wr_ptr;
    assign reset_step = bist_hold ? frame_complete : (core_reset && reset_end != rd_ptr);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset_seen <= 1'b0;
            reset_wr_ptr <= '0;
        end else begin
            core_reset_seen <= core_reset;
            if (core_reset && !core_reset_seen) begin
                reset_wr_ptr <= wr_ptr;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_ptr <= '0;
            rd_gray <= '0;
        end else begin
            if (rd_step || reset_step) begin
                rd_ptr <= rd_ptr + 6'd1;
            end
            rd_gray <= rd_ptr ^ {1'b0, rd_ptr[5:1]};
        end
    end

    // =======================================================================
    // Bank roles
    // =======================================================================

    // frame whose epochs are issued, waiting for its write-back
    logic        finish_pending;
    logic [3:0]  finish_count;
    logic        old_active;
    logic [1:0]  old_bank;
    logic [1:0]  pend_bank;
    logic [4:0]  pend_channel;
    logic        done_eou;
    logic        done_empty;
    logic        wb_started;
    logic        last_fetch;
    logic        finish_now;
    logic        from_run;
    logic [3:0]  drain;
    logic        pipe_busy_q;
    logic        drained;
    logic        drained_early;
    logic        take_ok;

    logic       run_active;
    logic       run_held;
    logic       next_active;
    logic [1:0] next_bank;
    logic       wb_active;
    logic [4:0] wb_channel;
    logic [2:0] tag_valid;
    logic [2:0][4:0] tag_channel;

    // floor of each bank's scores, zero for a loaded beam
    logic [2:0][11:0] bank_floor;

    logic [2:0] bank_taken;
    logic [1:0] free_bank;
    logic       free_found;

    always_comb begin
        for (int bank = 0; bank < 3; bank++) begin
            bank_taken[bank] = (run_held && run_bank == 2'(bank))
                || (next_active && next_bank == 2'(bank))
                || (wb_active && wb_bank == 2'(bank))
                || (old_active && old_bank == 2'(bank))
                || (finish_pending && pend_bank == 2'(bank));
        end
        free_found = 1'b0;
        free_bank = 2'd0;
        for (int bank = 2; bank >= 0; bank--) begin
            if (!bank_taken[bank]) begin
                free_found = 1'b1;
                free_bank = 2'(bank);
            end
        end
    end

    // =======================================================================
    // Frame intake
    // =======================================================================

    typedef enum logic [3:0] {
        FR_IDLE,
        FR_HEADER,
        FR_DECIDE,
        FR_LOAD,
        FR_FILL,
        FR_POST,
        FR_CHECK,
        FR_READY
    } front_t;

    front_t      front;
    logic [4:0]  header_channel;
    logic        header_sou;
    logic        header_eou;
    logic        header_drop;
    logic [2:0]  word_index;
    logic        post_reading;
    logic        post_fill_select;
    logic [4:0]  read_slot;
    logic        post_active;
    logic        post_done;
    logic [2:0]  wait_count;
    logic        abort_mark;
    logic        post_select;
    logic [1:0][28:0][7:0] post_bank;

    // frame parameters taken with the header
    logic [4:0]  next_scale;
    logic [7:0]  next_penalty;
    logic [12:0] next_threshold;
    logic [11:0] next_root;

    // beam store reads in flight
    logic [4:0]  load_index;
    logic [2:0]  beam_pending;
    logic [2:0][3:0] beam_pending_slot;
    logic        beam_read;

    // history reads in flight
    logic [31:0] fill_named;
    logic [4:0]  fill_next;
    logic [2:0]  fill_pending;
    logic [2:0][4:0] fill_pending_entry;

    logic same_in_flight;
    logic target_claim;
    logic cached_found;
    logic [1:0] cached_bank;

    assign query_channel = header_channel;
    assign rd_step = front == FR_CHECK && !flush;

    // The bank of the channel just written back is taken in the cycle of
    // its hand-over, a cycle before its tag is set.
    logic handover_here;

    assign handover_here = wb_beam_ready && wb_channel == header_channel;

    always_comb begin
        same_in_flight = (run_held && run_channel == header_channel)
            || (finish_pending && pend_channel == header_channel)
            || (wb_started && wb_channel == header_channel && !handover_here
                && !(tag_valid[wb_bank] && tag_channel[wb_bank] == header_channel))
            || (header_sou && wb_release_busy && wb_channel == header_channel);
        cached_found = 1'b0;
        cached_bank = 2'd0;
        for (int bank = 0; bank < 3; bank++) begin
            if (tag_valid[bank] && tag_channel[bank] == header_channel
                && !(run_held && run_bank == 2'(bank)) && !(next_active && next_bank == 2'(bank))
                && !(old_active && old_bank == 2'(bank)) && !(finish_pending && pend_bank == 2'(bank))) begin
                cached_found = 1'b1;
                cached_bank = 2'(bank);
            end
        end
        if (handover_here) begin
            cached_found = 1'b1;
            cached_bank = wb_bank;
        end
    end

    // frame buffer reads: header word, then all eight words
    logic       fb_read;
    logic       header_read;
    logic [2:0] fb_word;
    logic [2:0] fb_pending;
    logic [2:0][2:0] fb_pending_word;
    logic [2:0] fb_pending_bank;

    // Posteriors 0 to 2 come with the header word. Once the frame is
    // complete, word 7 is read first so that the abort mark is known early,
    // and the frame can be taken before words 4 to 6 have landed. The epoch
    // preparation first reads the posteriors five cycles after the take,
    // one cycle after the last word is written.
    always_comb begin
        header_read = front == FR_IDLE && header_present && !hold && !next_active && !post_reading && !flush;
        fb_read = header_read;
        fb_word = (word_index == 3'd0) ? 3'd7 : word_index;
        if (header_read) begin
            fb_word = 3'd0;
        end
        if (post_reading && (frame_complete || word_index != 3'd0) && !flush) begin
            fb_read = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_req <= 1'b0;
            fb_addr <= '0;
        end else begin
            fb_req <= fb_read;
            fb_addr <= {post_reading ? read_slot : rd_ptr[4:0], fb_word};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_pending <= '0;
            fb_pending_word <= '0;
            fb_pending_bank <= '0;
        end else begin
            fb_pending <= {fb_pending[1:0], fb_read && !flush};
            fb_pending_word <= {fb_pending_word[1:0], fb_word};
            fb_pending_bank <= {fb_pending_bank[1:0], post_reading ? post_fill_select : post_select};
        end
    end

    // beam store port, write-back first
    assign beam_read = front == FR_LOAD && !load_index[4] && !wb_beam_req && !flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_req <= 1'b0;
            beam_we <= 1'b0;
            beam_addr <= '0;
            beam_wdata <= '0;
        end else begin
            beam_req <= (wb_beam_req && !flush) || beam_read;
            beam_we <= wb_beam_req && !flush;
            beam_addr <= wb_beam_req ? wb_beam_addr : {header_channel, load_index[3:0]};
            beam_wdata <= wb_beam_wdata;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_pending <= '0;
            beam_pending_slot <= '0;
        end else begin
            beam_pending <= {beam_pending[1:0], beam_read};
            beam_pending_slot <= {beam_pending_slot[1:0], load_index[3:0]};
        end
    end

    // history reads for the words of the loaded records
    logic fill_read;

    always_comb begin
        fill_next = 5'd0;
        for (int entry = 31; entry >= 0; entry--) begin
            if (fill_named[entry]) begin
                fill_next = 5'(entry);
            end
        end
    end

    assign fill_read = front == FR_FILL && fill_named != '0 && !flush;
    assign load_req = fill_read;
    assign load_channel = header_channel;
    assign load_entry = fill_next;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_pending <= '0;
            fill_pending_entry <= '0;
        end else begin
            fill_pending <= {fill_pending[1:0], fill_read && load_grant};
            fill_pending_entry <= {fill_pending_entry[1:0], fill_next};
        end
    end

    // working-beam writes of the intake
    logic        init_write;
    logic [31:0] named_loaded;
    prefix_t [15:0] target;

    assign target = banks[next_bank];

    always_comb begin
        named_loaded = '0;
        for (int slot = 0; slot < 16; slot++) begin
            if (target[slot].count == 2'd1 || target[slot].count == 2'd2) begin
                named_loaded[target[slot].entry0] = 1'b1;
            end
            if (target[slot].count == 2'd2) begin
                named_loaded[target[slot].entry1] = 1'b1;
            end
        end
    end

    always_comb begin
        load_bank = next_bank;
        load_mask = '0;
        load_empty = '0;
        load_record = '0;
        if (init_write) begin
            load_mask[0] = 1'b1;
            load_empty = 16'hFFFE;
            load_record.pnb = INF;
            load_record.start = next_root;
            load_record.stay = 1'b1;
        end else if (beam_pending[2]) begin
            load_mask[beam_pending_slot[2]] = 1'b1;
            load_record[63:0] = beam_rdata;
        end
        fill_valid = fill_pending[2] && !flush;
        fill_entry = fill_pending_entry[2];
        fill_word = read_word;
        fill_backoff = read_backoff;
        if (flush) begin
            load_mask = '0;
            load_empty = '0;
        end
    end

    // posterior banks
    logic [1:0] post_enable;

    always_comb begin
        post_enable = '0;
        if (fb_pending[2] && !flush) begin
            post_enable[fb_pending_bank[2]] = 1'b1;
        end
    end

    for (genvar bank = 0; bank < 2; bank++) begin : g_post
        logic             gated_clk;
        logic [28:0][7:0] store;

        assign post_bank[bank] = store;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (post_enable[bank]),
            .test_enable (scan_en),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (fb_pending_word[2] == 3'd0) begin
                store[0] <= fb_rdata[15:8];
                store[1] <= fb_rdata[23:16];
                store[2] <= fb_rdata[31:24];
            end else begin
                for (int b = 0; b < 4; b++) begin
                    if (4 * int'(fb_pending_word[2]) + b - 1 < 29) begin
                        store[4 * int'(fb_pending_word[2]) + b - 1] <= fb_rdata[8*b +: 8];
                    end
                end
            end
        end
    end

    // intake sequence
    logic frame_taken;
    logic count_closed;
    logic count_aborted;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= FR_IDLE;
            header_channel <= '0;
            header_sou <= 1'b0;
            header_eou <= 1'b0;
            header_drop <= 1'b0;
            word_index <= '0;
            post_reading <= 1'b0;
            post_fill_select <= 1'b0;
            read_slot <= '0;
            post_active <= 1'b0;
            post_done <= 1'b0;
            wait_count <= '0;
            abort_mark <= 1'b0;
            post_select <= 1'b0;
            next_active <= 1'b0;
            next_bank <= '0;
            next_scale <= '0;
            next_penalty <= '0;
            next_threshold <= '0;
            next_root <= '0;
            load_index <= '0;
            fill_named <= '0;
            init_write <= 1'b0;
            open_set <= 1'b0;
            open_channel <= '0;
            count_closed <= 1'b0;
            count_aborted <= 1'b0;
        end else if (flush) begin
            front <= FR_IDLE;
            post_reading <= 1'b0;
            post_active <= 1'b0;
            post_done <= 1'b0;
            next_active <= 1'b0;
            init_write <= 1'b0;
            open_set <= 1'b0;
            count_closed <= 1'b0;
            count_aborted <= 1'b0;
        end else begin
            init_write <= 1'b0;
            open_set <= 1'b0;
            count_closed <= 1'b0;
            count_aborted <= 1'b0;

            if (post_reading && fb_read) begin
                word_index <= word_index + 3'd1;
                if (word_index == 3'd6) begin
                    post_reading <= 1'b0;
                end
            end
            if (post_active && fb_pending[2] && fb_pending_word[2] == 3'd7) begin
                abort_mark <= fb_rdata[16];
                post_done <= 1'b1;
            end

            case (front)
                FR_IDLE: begin
                    if (header_read) begin
                        read_slot <= rd_ptr[4:0];
                        wait_count <= 3'd2;
                        front <= FR_HEADER;
                    end
                end

                FR_HEADER: begin
                    wait_count <= wait_count - 3'd1;
                    if (wait_count == 3'd0) begin
                        header_channel <= fb_rdata[4:0];
                        header_sou <= fb_rdata[5];
                        header_eou <= fb_rdata[6];
                        next_scale <= lm_scale;
                        next_penalty <= word_penalty;
                        next_threshold <= prune_threshold;
                        next_root <= root_start;
                        word_index <= '0;
                        post_reading <= 1'b1;
                        post_fill_select <= post_select;
                        post_active <= 1'b1;
                        post_done <= 1'b0;
                        abort_mark <= 1'b0;
                        front <= FR_DECIDE;
                    end
                end

                FR_DECIDE: begin
                    load_index <= '0;
                    if (!same_in_flight && !target_claim) begin
                        header_drop <= !header_sou && !query_open;
                        if (!header_sou && !query_open) begin
                            front <= FR_POST;
                        end else if (header_sou && free_found) begin
                            next_active <= 1'b1;
                            next_bank <= free_bank;
                            init_write <= 1'b1;
                            front <= FR_POST;
                        end else if (!header_sou && cached_found) begin
                            next_active <= 1'b1;
                            next_bank <= cached_bank;
                            if (post_done) begin
                                front <= FR_CHECK;
                            end else begin
                                front <= FR_POST;
                            end
                        end else if (!header_sou && free_found) begin
                            next_active <= 1'b1;
                            next_bank <= free_bank;
                            front <= FR_LOAD;
                        end
                    end
                end

                FR_LOAD: begin
                    if (beam_read) begin
                        load_index <= load_index + 5'd1;
                    end
                    if (load_index[4] && beam_pending == '0) begin
                        fill_named <= named_loaded;
                        front <= FR_FILL;
                    end
                end

                FR_FILL: begin
                    if (fill_read && load_grant) begin
                        fill_named[fill_next] <= 1'b0;
                    end
                    if (fill_named == '0 && fill_pending == '0) begin
                        front <= FR_POST;
                    end
                end

                FR_POST: begin
                    if (post_done) begin
                        post_active <= 1'b0;
                        front <= FR_CHECK;
                    end
                end

                FR_CHECK: begin
                    if (abort_mark) begin
                        count_aborted <= 1'b1;
                        next_active <= 1'b0;
                        front <= FR_IDLE;
                    end else if (header_drop) begin
                        count_closed <= 1'b1;
                        front <= FR_IDLE;
                    end else begin
                        open_set <= header_sou;
                        open_channel <= header_channel;
                        front <= FR_READY;
                        if (frame_taken) begin
                            next_active <= 1'b0;
                            post_select <= !post_select;
                            front <= FR_IDLE;
                        end
                    end
                end

                FR_READY: begin
                    if (frame_taken) begin
                        next_active <= 1'b0;
                        post_select <= !post_select;
                        front <= FR_IDLE;
                    end
                end

                default: begin
                    front <= FR_IDLE;
                end
            endcase
        end
    end

    // =======================================================================
    // Epochs
    // =======================================================================

    typedef enum logic [1:0] {
        CO_IDLE,
        CO_PREP,
        CO_EPOCH
    } core_t;

    core_t       core;
    logic [15:0] live_slots;
    logic [3:0]  slot;
    logic [3:0]  step;
    logic        run_post_select;
    logic        short_prep;
    logic [11:0] slot_start;
    logic [4:0]  valid_slots;
    logic [15:0] take_live;
    logic [15:0] later_live;
    logic        more_slots;
    logic        last_two;
    logic [3:0]  next_live;
    prefix_t [15:0] run_records;

    assign run_records = banks[next_bank];

    // A merged duplicate leaves an empty slot behind, so the epochs step
    // from one live slot to the next instead of counting up.
    always_comb begin
        valid_slots = 5'd0;
        for (int n = 0; n < 16; n++) begin
            take_live[n] = run_records[n].count != COUNT_EMPTY;
            if (take_live[n]) begin
                valid_slots = 5'(n + 1);
            end
        end
    end

    always_comb begin
        next_live = 4'd0;
        for (int n = 15; n >= 0; n--) begin
            later_live[n] = live_slots[n] && 4'(n) > slot;
            if (later_live[n]) begin
                next_live = 4'(n);
            end
        end
        more_slots = later_live != '0;
        last_two = (later_live & (later_live - 16'd1)) == '0;
    end

    // A new frame clears the list 16 cycles after it is taken, so the list
    // of the previous frame must be copied out by then. Once the list has
    // settled, a copy sent back by the last insertion reads its last place
    // within 16 cycles, so the frame is taken from the cycle of the settle.
    always_comb begin
        take_ok = (!finish_pending || (finish_count <= 4'd1 && wb_active && !wb_started && !wb_busy))
            && (drain <= 4'd1 || drained_early);
        // A frame with an empty beam finishes in the cycle it is taken, so
        // no other finish may be due then: none pending, and no frame past
        // its last fetch waiting for its own.
        if (valid_slots == 5'd0) begin
            take_ok = !finish_pending && !wb_active && !run_held;
        end
    end

    // A frame whose posteriors are all read is taken straight from the
    // check, a cycle ahead of the ready state.
    assign frame_taken = core == CO_IDLE && take_ok && !flush
        && (front == FR_READY
            || (front == FR_CHECK && !abort_mark && !header_drop && !post_reading && !init_write));
    assign run_post = post_bank[run_post_select];
    assign wb_old_bank = pend_bank;
    assign wb_pend_channel = pend_channel;
    assign wb_eou = done_eou;
    assign wb_empty = done_empty;
    assign last_fetch = core == CO_EPOCH && step == 4'(EPOCH - 1) && !more_slots;

    // base slot of the lanes, one lookahead epoch start
    logic [11:0] base;
    logic [11:0] next_base;
    logic [3:0]  next_slot;

    assign next_slot = (core == CO_EPOCH) ? next_live : 4'd0;
    assign slot_start = banks[run_bank][next_slot].start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base <= '0;
            next_base <= '0;
        end else begin
            if (core == CO_EPOCH && step == 4'(EPOCH - 1)) begin
                base <= next_base;
            end else if (core == CO_EPOCH) begin
                base <= base + 12'(LANES);
            end else begin
                base <= next_base;
            end
            if (core != CO_EPOCH || step == 4'd1) begin
                next_base <= slot_start - 12'd1;
            end
        end
    end

    // The first slot is launched in the take cycle, so the preparation
    // reads the bank of the frame being taken while the core is idle. The
    // last context of the previous frame is loaded on its last fetch.
    // The bank select is registered below, after the claim of a bank.

    // A first epoch without a word-end merge skips the language-model wait
    // when the previous list is already copied out, so that the earlier
    // first insertion cannot meet its copy.
    assign prep_short_ok = !run_held && !finish_pending && wb_sorter_free;

    always_comb begin
        fetch_valid = core == CO_EPOCH && !flush;
        fetch_first = step == 4'd0;
        fetch_base = base;
        prep_launch = 1'b0;
        prep_slot = next_live;
        prep_first = 1'b0;
        if (frame_taken && valid_slots != 5'd0) begin
            prep_launch = 1'b1;
            prep_slot = 4'd0;
            prep_first = 1'b1;
        end
        if (core == CO_EPOCH && step == 4'(EPOCH - 7) && more_slots) begin
            prep_launch = 1'b1;
        end
    end

    // epoch tags for the context load, the word-end context and the list clear
    logic [5:0]      first_delay;
    logic [2:0][3:0] slot_delay;
    logic [9:0]      frame_delay;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_delay <= '0;
            slot_delay <= '0;
            frame_delay <= '0;
        end else begin
            first_delay <= {first_delay[4:0], fetch_valid && fetch_first};
            slot_delay <= {slot_delay[1:0], slot};
            frame_delay <= {frame_delay[8:0], fetch_valid && fetch_first && slot == 4'd0};
        end
    end

    assign context_load = first_delay[5];
    assign fetch_slot = slot_delay[2];
    assign sorter_clear = frame_delay[9];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core <= CO_IDLE;
            run_active <= 1'b0;
            run_bank <= '0;
            run_channel <= '0;
            run_eou <= 1'b0;
            run_scale <= '0;
            run_penalty <= '0;
            run_threshold <= '0;
            run_root <= '0;
            run_floor <= '0;
            run_post_select <= 1'b0;
            short_prep <= 1'b0;
            live_slots <= '0;
            slot <= '0;
            step <= '0;
        end else if (flush) begin
            core <= CO_IDLE;
            run_active <= 1'b0;
        end else begin
            case (core)
                CO_IDLE: begin
                    if (frame_taken) begin
                        run_bank <= next_bank;
                        run_channel <= header_channel;
                        run_eou <= header_eou;
                        run_scale <= next_scale;
                        run_penalty <= next_penalty;
                        run_threshold <= next_threshold;
                        run_root <= next_root;
                        run_floor <= bank_floor[next_bank];
                        run_post_select <= post_select;
                        live_slots <= take_live;
                        slot <= '0;
                        step <= '0;
                        if (valid_slots != 5'd0) begin
                            run_active <= 1'b1;
                            core <= CO_PREP;
                        end
                    end
                end

                CO_PREP: begin
                    step <= step + 4'd1;
                    if (step == 4'd0) begin
                        short_prep <= prep_short;
                    end
                    if (step == 4'd5 || (step == 4'd2 && short_prep)) begin
                        step <= '0;
                        core <= CO_EPOCH;
                    end
                end

                CO_EPOCH: begin
                    step <= step + 4'd1;
                    if (step == 4'(EPOCH - 1)) begin
                        step <= '0;
                        slot <= next_live;
                        if (last_fetch) begin
                            run_active <= 1'b0;
                            core <= CO_IDLE;
                        end
                    end
                end

                default: begin
                    core <= CO_IDLE;
                end
            endcase
        end
    end

    // =======================================================================
    // Hand-over to write-back
    // =======================================================================

    // Write-back starts with the second last epoch of a frame and copies the
    // list while the last candidates arrive. An end-of-utterance frame reads
    // only the best candidate, so it waits until the list is final.
    logic list_cleared;
    logic early_done;
    logic fetch_done;
    logic settle_wait;
    logic pend_is_run;
    logic copy_start;

    assign from_run = !(frame_taken && valid_slots == 5'd0);
    assign finish_now = (((core == CO_EPOCH && last_two) || fetch_done) && !run_eou && list_cleared
                         && !early_done && !flush)
        || (last_fetch && run_eou) || (frame_taken && valid_slots == 5'd0);

    // a frame past its last fetch holds its bank until it is handed over
    assign run_held = run_active || (fetch_done && !early_done && !run_eou);

    // the copy may not start before the frame has cleared the list
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            list_cleared <= 1'b0;
            early_done <= 1'b0;
            fetch_done <= 1'b0;
        end else if (flush || frame_taken) begin
            list_cleared <= 1'b0;
            early_done <= 1'b0;
            fetch_done <= 1'b0;
        end else begin
            if (last_fetch) begin
                fetch_done <= 1'b1;
            end
            if (sorter_clear) begin
                list_cleared <= 1'b1;
            end
            if (finish_now && from_run) begin
                early_done <= 1'b1;
            end
        end
    end

    // Last candidate in the list 10 cycles after the last fetch. The list
    // settles earlier once no fetch, child or candidate of the frame is
    // left in the crossbar, the lanes and the sorter input, because the
    // last epochs often end their child lists early.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= '0;
            pipe_busy_q <= 1'b0;
            drained_early <= 1'b0;
        end else if (flush) begin
            drain <= '0;
            pipe_busy_q <= 1'b0;
            drained_early <= 1'b0;
        end else begin
            pipe_busy_q <= pipe_busy || fetch_valid;
            if (last_fetch) begin
                drain <= 4'd10;
                drained_early <= 1'b0;
            end else if (drain != 4'd0) begin
                drain <= drain - 4'd1;
                if (!pipe_busy_q) begin
                    drained_early <= 1'b1;
                end
            end
        end
    end

    assign drained = drain == 4'd1 || (drain != 4'd0 && !pipe_busy_q);

    // Records leave a fixed time after the last fetch of their frame, so
    // that the spacing of records follows the spacing of frames and not
    // the amount of write-back work in each.
    localparam int RECORD_DELAY = 16;

    logic [4:0] record_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_wait <= '0;
        end else if (flush) begin
            record_wait <= '0;
        end else if (last_fetch) begin
            record_wait <= 5'(RECORD_DELAY - 1);
        end else if (record_wait != 5'd0) begin
            record_wait <= record_wait - 5'd1;
        end
    end

    // The frame in write-back keeps its own hold. Its last fetch has
    // either passed when its copy starts, or is the next one.
    logic [4:0] wb_wait;
    logic       wb_fetch_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wb_wait <= '0;
            wb_fetch_wait <= 1'b0;
        end else if (flush) begin
            wb_wait <= '0;
            wb_fetch_wait <= 1'b0;
        end else if (copy_start) begin
            wb_fetch_wait <= pend_is_run && !fetch_done && !last_fetch;
            if (last_fetch) begin
                wb_wait <= 5'(RECORD_DELAY - 1);
            end else if (record_wait != 5'd0) begin
                wb_wait <= record_wait - 5'd1;
            end else begin
                wb_wait <= '0;
            end
        end else if (last_fetch && wb_fetch_wait) begin
            wb_fetch_wait <= 1'b0;
            wb_wait <= 5'(RECORD_DELAY - 1);
        end else if (wb_wait != 5'd0) begin
            wb_wait <= wb_wait - 5'd1;
        end
    end

    assign record_hold = wb_wait != 5'd0 || wb_fetch_wait;

    // A copy that starts while its frame still inserts may not finish
    // before the drain ends.
    assign copy_start = finish_pending && finish_count == 4'd0 && wb_active && !wb_started && !wb_busy
        && !flush;
    assign list_settled = !settle_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_is_run <= 1'b0;
            settle_wait <= 1'b0;
        end else if (flush) begin
            pend_is_run <= 1'b0;
            settle_wait <= 1'b0;
        end else begin
            if (frame_taken) begin
                pend_is_run <= 1'b0;
            end else if (finish_now && from_run) begin
                pend_is_run <= 1'b1;
            end
            if (copy_start) begin
                settle_wait <= pend_is_run && (run_active || (drain > 4'd1 && !drained));
            end else if (drained) begin
                settle_wait <= 1'b0;
            end
        end
    end

    assign target_claim = finish_pending && !wb_active && free_found;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_pending <= 1'b0;
            finish_count <= '0;
            pend_bank <= '0;
            pend_channel <= '0;
            done_eou <= 1'b0;
            done_empty <= 1'b0;
            wb_start <= 1'b0;
            wb_bank <= '0;
            wb_active <= 1'b0;
            wb_started <= 1'b0;
            wb_channel <= '0;
            old_active <= 1'b0;
            old_bank <= '0;
        end else if (flush) begin
            finish_pending <= 1'b0;
            wb_start <= 1'b0;
            wb_active <= 1'b0;
            wb_started <= 1'b0;
            old_active <= 1'b0;
        end else begin
            wb_start <= 1'b0;

            if (finish_now) begin
                finish_pending <= 1'b1;
                finish_count <= last_fetch ? 4'd8 : 4'd0;
                pend_bank <= from_run ? run_bank : next_bank;
                pend_channel <= from_run ? run_channel : header_channel;
                done_eou <= from_run ? run_eou : header_eou;
                done_empty <= !from_run;
            end else if (finish_pending && finish_count != 4'd0) begin
                finish_count <= finish_count - 4'd1;
            end

            if (target_claim) begin
                wb_bank <= free_bank;
                wb_active <= 1'b1;
            end

            if (copy_start) begin
                wb_start <= 1'b1;
                wb_started <= 1'b1;
                wb_channel <= pend_channel;
                old_active <= 1'b1;
                old_bank <= pend_bank;
                if (!finish_now) begin
                    finish_pending <= 1'b0;
                end
            end

            if (old_active && wb_started && !wb_start && wb_sorter_free) begin
                old_active <= 1'b0;
            end

            if (wb_started && !wb_start && !wb_busy) begin
                wb_active <= 1'b0;
                wb_started <= 1'b0;
            end
        end
    end

    // cached beams
    logic       claim;
    logic [1:0] claim_bank;

    always_comb begin
        claim = 1'b0;
        claim_bank = free_bank;
        if (front == FR_DECIDE && !same_in_flight && !target_claim && (header_sou || query_open)) begin
            if (header_sou && free_found) begin
                claim = 1'b1;
            end else if (!header_sou && cached_found) begin
                claim = 1'b1;
                claim_bank = cached_bank;
            end else if (!header_sou && free_found) begin
                claim = 1'b1;
            end
        end
    end

    // The preparation's bank select comes from a flip-flop, because it
    // drives the multiplexer of a whole bank. It is loaded with the value
    // that the core state, the next bank and the running bank give after
    // the clock edge.
    logic       core_idle_next;
    logic [1:0] prep_bank_next;

    always_comb begin
        core_idle_next = flush || last_fetch || (core == CO_IDLE && !(frame_taken && valid_slots != 5'd0))
            || (core != CO_IDLE && core != CO_PREP && core != CO_EPOCH);
        if (core_idle_next) begin
            prep_bank_next = (claim && !flush) ? claim_bank : next_bank;
        end else if (core == CO_IDLE) begin
            prep_bank_next = next_bank;
        end else begin
            prep_bank_next = run_bank;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prep_bank <= '0;
        end else begin
            prep_bank <= prep_bank_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_floor <= '0;
        end else begin
            if (claim && (header_sou || !cached_found)) begin
                bank_floor[claim_bank] <= '0;
            end
            if (wb_beam_ready) begin
                bank_floor[wb_bank] <= wb_floor;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= '0;
            tag_channel <= '0;
        end else if (flush) begin
            tag_valid <= '0;
        end else begin
            for (int bank = 0; bank < 3; bank++) begin
                if (claim && header_sou && tag_channel[bank] == header_channel) begin
                    tag_valid[bank] <= 1'b0;
                end
                if (wb_beam_ready && tag_channel[bank] == wb_channel) begin
                    tag_valid[bank] <= 1'b0;
                end
            end
            if (wb_beam_ready) begin
                tag_valid[wb_bank] <= 1'b1;
                tag_channel[wb_bank] <= wb_channel;
            end
            if (claim) begin
                tag_valid[claim_bank] <= 1'b0;
            end
            if (target_claim) begin
                tag_valid[free_bank] <= 1'b0;
            end
        end
    end

    // =======================================================================
    // Counters and idle
    // =======================================================================

    logic ready_drop;

    assign ready_drop = flush && front == FR_READY;

    function automatic logic [15:0] bump(input logic [15:0] value);
        return (value == 16'hFFFF) ? value : value + 16'd1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_frames <= '0;
            cnt_closed_drops <= '0;
            cnt_reset_drops <= '0;
            cnt_forced <= '0;
            cnt_aborted <= '0;
        end else begin
            // a frame read ahead but not started is dropped with the buffered ones
            if (reset_step && ready_drop) begin
                cnt_reset_drops <= bump(bump(cnt_reset_drops));
            end else if (reset_step || ready_drop) begin
                cnt_reset_drops <= bump(cnt_reset_drops);
            end
            if (core_reset) begin
                cnt_frames <= '0;
                cnt_closed_drops <= '0;
                cnt_forced <= '0;
                cnt_aborted <= '0;
            end else begin
                if (wb_record) begin
                    cnt_frames <= bump(cnt_frames);
                end
                if (count_closed) begin
                    cnt_closed_drops <= bump(cnt_closed_drops);
                end
                if (wb_forced) begin
                    cnt_forced <= bump(cnt_forced);
                end
                if (count_aborted) begin
                    cnt_aborted <= bump(cnt_aborted);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b0;
        end else begin
            idle <= (hold || bist_hold) && front == FR_IDLE && !next_active && core == CO_IDLE
                && !run_held && !finish_pending && !wb_active && !record_pending && !fb_read && !post_reading;
        end
    end

endmodule
