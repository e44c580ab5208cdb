// ===========================================================================
// decoder.sv : clk-domain decoder, frame buffer read side to records
// ===========================================================================

module decoder #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              core_reset,
    input  logic              bist_hold,
    input  logic              scan_en,
    output logic              idle,

    // frame buffer port B
    output logic              fb_req,
    output logic [7:0]        fb_addr,
    input  logic [31:0]       fb_rdata,
    input  logic [5:0]        wr_gray,
    input  logic [5:0]        hdr_gray,
    output logic [5:0]        rd_gray,

    // configuration registers
    input  logic              hold,
    input  logic [4:0]        lm_scale,
    input  logic [7:0]        word_penalty,
    input  logic [12:0]       prune_threshold,
    input  logic [11:0]       root_start,

    // table access from the ring
    input  logic              tbl_req,
    input  logic              tbl_we,
    input  logic [1:0]        tbl_sel,     // 0 trie, 1 bigram, 2 unigram, 3 clear all
    input  logic [11:0]       tbl_addr,
    input  logic [31:0]       tbl_wdata,
    output logic              tbl_ack,
    output logic              tbl_reject,
    output logic              tbl_taken,
    output logic [31:0]       tbl_rdata,

    // counters
    output logic [15:0]       cnt_frames,
    output logic [15:0]       cnt_closed_drops,
    output logic [15:0]       cnt_reset_drops,
    output logic [15:0]       cnt_forced,
    output logic [15:0]       cnt_aborted,

    // beam store
    output logic              beam_req,
    output logic              beam_we,
    output logic [8:0]        beam_addr,
    output logic [63:0]       beam_wdata,
    input  logic [63:0]       beam_rdata,

    // trie banks
    output logic [3:0]        trie_req,
    output logic [3:0]        trie_we,
    output logic [3:0][9:0]   trie_addr,
    output logic [31:0]       trie_wdata,
    input  logic [3:0][31:0]  trie_rdata,

    // bigram ways
    output logic [1:0]        bigram_req,
    output logic [1:0]        bigram_we,
    output logic [1:0][9:0]   bigram_addr,
    output logic [31:0]       bigram_wdata,
    input  logic [1:0][31:0]  bigram_rdata,

    // unigram table
    output logic              unigram_req,
    output logic              unigram_we,
    output logic [9:0]        unigram_addr,
    output logic [15:0]       unigram_wdata,
    input  logic [15:0]       unigram_rdata,

    // word history
    output logic              history_req,
    output logic              history_we,
    output logic [9:0]        history_addr,
    output logic [31:0]       history_wdata,
    input  logic [31:0]       history_rdata,

    // result records to the output formatter
    output logic              rec_valid,
    output logic              rec_first,
    output logic [7:0]        rec_byte,
    input  logic              rec_ready
);

    import decoder_pkg::*;

    // =======================================================================
    // Frame sequencing
    // =======================================================================

    logic                  flush;
    logic                  sched_idle;
    logic                  table_busy;

    logic                  wb_beam_req;
    logic [8:0]            wb_beam_addr;
    logic [63:0]           wb_beam_wdata;

    logic                  load_req;
    logic [4:0]            load_channel;
    logic [4:0]            load_entry;
    logic                  load_grant;
    logic [9:0]            read_word;
    logic [7:0]            read_backoff;

    logic [4:0]            query_channel;
    logic                  query_open;
    logic                  open_set;
    logic [4:0]            open_channel;

    prefix_t [2:0][15:0]   banks;
    logic [1:0]            load_bank;
    logic [15:0]           load_mask;
    logic [15:0]           load_empty;
    prefix_t               load_record;
    logic                  fill_valid;
    logic [4:0]            fill_entry;
    logic [9:0]            fill_word;
    logic [7:0]            fill_backoff;

    logic [1:0]            run_bank;
    logic [4:0]            run_channel;
    logic                  run_eou;
    logic [28:0][7:0]      run_post;
    logic [4:0]            run_scale;
    logic [7:0]            run_penalty;
    logic [12:0]           run_threshold;
    logic [11:0]           run_root;
    logic [11:0]           run_floor;
    logic [11:0]           wb_floor;

    logic                  fetch_valid;
    logic                  fetch_first;
    logic [11:0]           fetch_base;
    logic                  prep_launch;
    logic [3:0]            prep_slot;
    logic [1:0]            prep_bank;
    logic                  prep_first;
    logic                  prep_short_ok;
    logic                  prep_short;
    logic                  context_load;
    logic [3:0]            fetch_slot;
    logic                  sorter_clear;

    logic                  wb_start;
    logic [1:0]            wb_bank;
    logic [1:0]            wb_old_bank;
    logic [4:0]            wb_done_channel;
    logic                  wb_eou;
    logic                  wb_empty;
    logic                  wb_sorter_free;
    logic                  list_settled;
    logic                  disturb_valid;
    logic [3:0]            disturb_place;
    logic                  wb_beam_ready;
    logic                  wb_release_busy;
    logic                  wb_busy;
    logic                  wb_forced;
    logic                  wb_record;
    logic                  record_pending;
    logic                  record_hold;
    logic                  pipe_busy;

    frame_sched #(
        .LANES (LANES)
    ) u_sched (
        .clk              (clk),
        .rst_n            (rst_n),
        .core_reset       (core_reset),
        .bist_hold        (bist_hold),
        .scan_en          (scan_en),
        .flush            (flush),
        .idle             (sched_idle),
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
        .beam_req         (beam_req),
        .beam_we          (beam_we),
        .beam_addr        (beam_addr),
        .beam_wdata       (beam_wdata),
        .beam_rdata       (beam_rdata),
        .wb_beam_req      (wb_beam_req),
        .wb_beam_addr     (wb_beam_addr),
        .wb_beam_wdata    (wb_beam_wdata),
        .load_req         (load_req),
        .load_channel     (load_channel),
        .load_entry       (load_entry),
        .load_grant       (load_grant),
        .read_word        (read_word),
        .read_backoff     (read_backoff),
        .query_channel    (query_channel),
        .query_open       (query_open),
        .open_set         (open_set),
        .open_channel     (open_channel),
        .banks            (banks),
        .load_bank        (load_bank),
        .load_mask        (load_mask),
        .load_empty       (load_empty),
        .load_record      (load_record),
        .fill_valid       (fill_valid),
        .fill_entry       (fill_entry),
        .fill_word        (fill_word),
        .fill_backoff     (fill_backoff),
        .run_bank         (run_bank),
        .run_channel      (run_channel),
        .run_eou          (run_eou),
        .run_post         (run_post),
        .run_scale        (run_scale),
        .run_penalty      (run_penalty),
        .run_threshold    (run_threshold),
        .run_root         (run_root),
        .run_floor        (run_floor),
        .fetch_valid      (fetch_valid),
        .fetch_first      (fetch_first),
        .fetch_base       (fetch_base),
        .prep_launch      (prep_launch),
        .prep_slot        (prep_slot),
        .prep_bank        (prep_bank),
        .prep_first       (prep_first),
        .prep_short_ok    (prep_short_ok),
        .prep_short       (prep_short),
        .context_load     (context_load),
        .fetch_slot       (fetch_slot),
        .sorter_clear     (sorter_clear),
        .wb_start         (wb_start),
        .wb_bank          (wb_bank),
        .wb_old_bank      (wb_old_bank),
        .wb_pend_channel  (wb_done_channel),
        .wb_eou           (wb_eou),
        .wb_empty         (wb_empty),
        .wb_sorter_free   (wb_sorter_free),
        .list_settled     (list_settled),
        .pipe_busy        (pipe_busy),
        .wb_beam_ready    (wb_beam_ready),
        .wb_release_busy  (wb_release_busy),
        .wb_floor         (wb_floor),
        .wb_busy          (wb_busy),
        .wb_forced        (wb_forced),
        .wb_record        (wb_record),
        .record_pending   (record_pending),
        .record_hold      (record_hold),
        .cnt_frames       (cnt_frames),
        .cnt_closed_drops (cnt_closed_drops),
        .cnt_reset_drops  (cnt_reset_drops),
        .cnt_forced       (cnt_forced),
        .cnt_aborted      (cnt_aborted)
    );

    assign idle = sched_idle && !table_busy;

    // =======================================================================
    // Working beam
    // =======================================================================

    logic [1:0]            wb_write_bank;
    logic [15:0]           wb_write_mask;
    logic [15:0]           wb_write_empty;
    prefix_t               wb_write_record;
    prefix_t               wb_write_record_odd;
    logic                  score_valid;
    logic [3:0]            score_slot;
    logic [11:0]           score_pb;
    logic [11:0]           score_pnb;

    working_beam u_beam (
        .clk          (clk),
        .scan_en      (scan_en),
        .load_bank    (load_bank),
        .load_mask    (load_mask),
        .load_empty   (load_empty),
        .load_record  (load_record),
        .fill_valid   (fill_valid),
        .fill_entry   (fill_entry),
        .fill_word    (fill_word),
        .fill_backoff (fill_backoff),
        .wb_bank      (wb_write_bank),
        .wb_mask      (wb_write_mask),
        .wb_empty     (wb_write_empty),
        .wb_record    (wb_write_record),
        .wb_record_odd (wb_write_record_odd),
        .score_valid  (score_valid),
        .score_slot   (score_slot),
        .score_pb     (score_pb),
        .score_pnb    (score_pnb),
        .banks        (banks)
    );

    // =======================================================================
    // Table access
    // =======================================================================

    logic                  access_valid;
    logic                  access_we;
    logic [1:0]            access_sel;
    logic [11:0]           access_addr;
    logic [31:0]           access_wdata;
    logic                  clear_valid;
    logic [9:0]            clear_row;

    table_port u_table (
        .clk           (clk),
        .rst_n         (rst_n),
        .flush         (flush),
        .hold          (hold),
        .idle          (idle),
        .tbl_req       (tbl_req),
        .tbl_we        (tbl_we),
        .tbl_sel       (tbl_sel),
        .tbl_addr      (tbl_addr),
        .tbl_wdata     (tbl_wdata),
        .tbl_ack       (tbl_ack),
        .tbl_reject    (tbl_reject),
        .tbl_taken     (tbl_taken),
        .tbl_rdata     (tbl_rdata),
        .access_valid  (access_valid),
        .access_we     (access_we),
        .access_sel    (access_sel),
        .access_addr   (access_addr),
        .access_wdata  (access_wdata),
        .clear_valid   (clear_valid),
        .clear_row     (clear_row),
        .busy          (table_busy),
        .trie_rdata    (trie_rdata),
        .bigram_rdata  (bigram_rdata),
        .unigram_rdata (unigram_rdata)
    );

    // =======================================================================
    // Trie fetch and lanes
    // =======================================================================

    logic [LANES-1:0][31:0] early_word;
    logic                   early_first;
    logic [LANES-1:0][31:0] lane_word;
    logic [LANES-1:0]       lane_child;
    logic                   lane_valid;
    logic                   lane_first;
    logic                   xbar_busy;
    logic [LANES-1:0]       lane_busy;
    logic                   sorter_busy;

    trie_xbar #(
        .LANES (LANES)
    ) u_xbar (
        .clk         (clk),
        .rst_n       (rst_n),
        .flush       (flush),
        .fetch_valid (fetch_valid),
        .fetch_first (fetch_first),
        .fetch_base  (fetch_base),
        .table_valid (access_valid && access_sel == 2'd0),
        .table_we    (access_we),
        .table_addr  (access_addr),
        .table_wdata (access_wdata),
        .clear_valid (clear_valid),
        .clear_row   (clear_row),
        .trie_req    (trie_req),
        .trie_we     (trie_we),
        .trie_addr   (trie_addr),
        .trie_wdata  (trie_wdata),
        .trie_rdata  (trie_rdata),
        .early_word  (early_word),
        .early_first (early_first),
        .lane_word   (lane_word),
        .lane_child  (lane_child),
        .lane_valid  (lane_valid),
        .lane_first  (lane_first),
        .busy        (xbar_busy)
    );

    // words waiting for their push, seen by the next frame of the channel
    logic [15:0]           pend_valid;
    logic [15:0][9:0]      pend_word;
    logic [15:0][7:0]      pend_backoff;
    logic [1:0]            pend_bank;
    logic [15:0]           prep_pend_valid;

    assign prep_pend_valid = (pend_bank == prep_bank) ? pend_valid : '0;

    // epoch context and stay candidate
    logic                  last_valid;
    logic [9:0]            last_word;
    logic [7:0]            last_backoff;
    logic                  fetch_context_valid;
    logic [9:0]            fetch_context_word;
    logic [7:0]            fetch_context_backoff;
    logic                  prep_lm_req;
    logic                  prep_context_valid;
    logic [9:0]            prep_context_word;
    logic [7:0]            prep_context_backoff;
    logic [9:0]            prep_word;
    logic [15:0]           lm_term;
    logic [7:0]            lm_backoff;
    context_t              context_now;

    epoch_prep u_prep (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .launch                (prep_launch),
        .launch_slot           (prep_slot),
        .launch_first          (prep_first),
        .short_ok              (prep_short_ok),
        .short_start           (prep_short),
        .context_load          (context_load),
        .bank                  (banks[prep_bank]),
        .post                  (run_post),
        .eou                   (run_eou),
        .floor                 (run_floor),
        .last_valid            (last_valid),
        .last_word             (last_word),
        .last_backoff          (last_backoff),
        .pend_valid            (prep_pend_valid),
        .pend_word             (pend_word),
        .pend_backoff          (pend_backoff),
        .fetch_slot            (fetch_slot),
        .fetch_context_valid   (fetch_context_valid),
        .fetch_context_word    (fetch_context_word),
        .fetch_context_backoff (fetch_context_backoff),
        .lm_req                (prep_lm_req),
        .lm_context_valid      (prep_context_valid),
        .lm_context_word       (prep_context_word),
        .lm_context_backoff    (prep_context_backoff),
        .lm_word               (prep_word),
        .lm_term               (lm_term),
        .context_now           (context_now)
    );

    // one lookup an epoch: the stay of a merged word end or the first child
    logic                  lm_req;
    logic                  lm_context_valid;
    logic [9:0]            lm_context_word;
    logic [7:0]            lm_context_backoff;
    logic [9:0]            lm_word;
    logic                  word_end_req;

    assign word_end_req = early_first && early_word[1][4:0] == SYM_SPACE;

    always_comb begin
        lm_req = (prep_lm_req || word_end_req) && !flush;
        lm_context_valid = fetch_context_valid;
        lm_context_word = fetch_context_word;
        lm_context_backoff = fetch_context_backoff;
        lm_word = early_word[1][21:12];
        if (prep_lm_req) begin
            lm_context_valid = prep_context_valid;
            lm_context_word = prep_context_word;
            lm_context_backoff = prep_context_backoff;
            lm_word = prep_word;
        end
    end

    lm_unit u_lm (
        .clk             (clk),
        .rst_n           (rst_n),
        .req_valid       (lm_req),
        .context_valid   (lm_context_valid),
        .context_word    (lm_context_word),
        .context_backoff (lm_context_backoff),
        .word            (lm_word),
        .lm_scale        (run_scale),
        .word_penalty    (run_penalty),
        .table_valid     (access_valid && (access_sel == 2'd1 || access_sel == 2'd2)),
        .table_we        (access_we),
        .table_sel       (access_sel),
        .table_addr      (access_addr),
        .table_wdata     (access_wdata),
        .clear_valid     (clear_valid),
        .clear_row       (clear_row),
        .bigram_req      (bigram_req),
        .bigram_we       (bigram_we),
        .bigram_addr     (bigram_addr),
        .bigram_wdata    (bigram_wdata),
        .bigram_rdata    (bigram_rdata),
        .unigram_req     (unigram_req),
        .unigram_we      (unigram_we),
        .unigram_addr    (unigram_addr),
        .unigram_wdata   (unigram_wdata),
        .unigram_rdata   (unigram_rdata),
        .term            (lm_term),
        .word_backoff    (lm_backoff)
    );

    logic [LANES-1:0][12:0] cand_key;
    cand_t [LANES-1:0]      cand;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        score_lane #(
            .LANE (lane)
        ) u_lane (
            .clk         (clk),
            .rst_n       (rst_n),
            .in_valid    (lane_valid),
            .in_first    (lane_first),
            .in_child    (lane_child[lane]),
            .in_word     (lane_word[lane]),
            .context_now (context_now),
            .post        (run_post),
            .eou         (run_eou),
            .root_start  (run_root),
            .threshold   (run_threshold),
            .lm_term     (lm_term),
            .lm_backoff  (lm_backoff),
            .out_key     (cand_key[lane]),
            .out_cand    (cand[lane]),
            .busy        (lane_busy[lane])
        );
    end

    // =======================================================================
    // Ranking and write-back
    // =======================================================================

    logic [15:0][12:0]       list_key;
    logic [15:0][4:0]        list_handle;
    cand_t [16+LANES-1:0]    payload;

    topk_sorter #(
        .LANES (LANES)
    ) u_sorter (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .clear       (sorter_clear),
        .in_key      (cand_key),
        .in_cand     (cand),
        .list_key    (list_key),
        .list_handle (list_handle),
        .payload     (payload),
        .disturb_valid (disturb_valid),
        .disturb_place (disturb_place),
        .busy        (sorter_busy)
    );

    assign pipe_busy = xbar_busy || lane_busy != '0 || sorter_busy;

    logic                  wb_history_req;
    logic                  wb_history_we;
    logic [4:0]            wb_history_entry;
    logic [9:0]            wb_history_word;
    logic [7:0]            wb_history_backoff;
    logic [31:0]           named;
    logic [4:0]            free_entry;
    logic                  close_set;
    logic                  last_set;
    logic [9:0]            released_word;
    logic [7:0]            released_backoff;
    logic [4:0]            wb_channel;

    beam_writeback #(
        .LANES (LANES)
    ) u_writeback (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .start           (wb_start),
        .start_empty     (wb_empty),
        .start_channel   (wb_done_channel),
        .start_eou       (wb_eou),
        .start_old_bank  (wb_old_bank),
        .start_new_bank  (wb_bank),
        .list_key        (list_key),
        .list_handle     (list_handle),
        .payload         (payload),
        .disturb_valid   (disturb_valid),
        .disturb_place   (disturb_place),
        .list_settled    (list_settled),
        .record_hold     (record_hold),
        .banks           (banks),
        .write_bank      (wb_write_bank),
        .write_mask      (wb_write_mask),
        .write_empty     (wb_write_empty),
        .write_record    (wb_write_record),
        .write_record_odd (wb_write_record_odd),
        .score_valid     (score_valid),
        .score_slot      (score_slot),
        .score_pb        (score_pb),
        .score_pnb       (score_pnb),
        .history_req     (wb_history_req),
        .history_we      (wb_history_we),
        .history_entry   (wb_history_entry),
        .history_word    (wb_history_word),
        .history_backoff (wb_history_backoff),
        .read_word       (read_word),
        .read_backoff    (read_backoff),
        .named           (named),
        .free_entry      (free_entry),
        .close_set       (close_set),
        .last_set        (last_set),
        .last_word       (released_word),
        .last_backoff    (released_backoff),
        .channel_now     (wb_channel),
        .pend_valid      (pend_valid),
        .pend_word       (pend_word),
        .pend_backoff    (pend_backoff),
        .pend_bank       (pend_bank),
        .beam_req        (wb_beam_req),
        .beam_addr       (wb_beam_addr),
        .beam_wdata      (wb_beam_wdata),
        .sorter_free     (wb_sorter_free),
        .beam_ready      (wb_beam_ready),
        .release_busy    (wb_release_busy),
        .beam_floor      (wb_floor),
        .busy            (wb_busy),
        .forced_pulse    (wb_forced),
        .record_pulse    (wb_record),
        .rec_valid       (rec_valid),
        .rec_first       (rec_first),
        .rec_byte        (rec_byte),
        .rec_ready       (rec_ready),
        .rec_pending     (record_pending)
    );

    history_unit u_history (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .close_all       (flush),
        .wb_req          (wb_history_req),
        .wb_we           (wb_history_we),
        .wb_channel      (wb_channel),
        .wb_entry        (wb_history_entry),
        .wb_word         (wb_history_word),
        .wb_backoff      (wb_history_backoff),
        .load_req        (load_req),
        .load_channel    (load_channel),
        .load_entry      (load_entry),
        .load_grant      (load_grant),
        .history_req     (history_req),
        .history_we      (history_we),
        .history_addr    (history_addr),
        .history_wdata   (history_wdata),
        .history_rdata   (history_rdata),
        .read_word       (read_word),
        .read_backoff    (read_backoff),
        .named           (named),
        .free_entry      (free_entry),
        .open_set        (open_set),
        .open_channel    (open_channel),
        .close_set       (close_set),
        .close_channel   (wb_channel),
        .last_set        (last_set),
        .last_channel    (wb_channel),
        .last_word_in    (released_word),
        .last_backoff_in (released_backoff),
        .query_channel   (query_channel),
        .query_open      (query_open),
        .frame_channel   (run_channel),
        .last_valid      (last_valid),
        .last_word       (last_word),
        .last_backoff    (last_backoff)
    );

endmodule
