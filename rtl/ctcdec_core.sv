// ===========================================================================
// ctcdec_core.sv : decoder core inside the pad ring
// ===========================================================================

module ctcdec_core (
    // west
    input  logic       rx_clk,
    input  logic       rx_valid,
    input  logic       rx_first,
    input  logic [7:0] rx_data,
    output logic       rx_ready,

    // east
    output logic       tx_clk,
    output logic       tx_valid,
    output logic       tx_first,
    output logic [7:0] tx_data,

    // north
    input  logic       clk,
    input  logic       rst_n,
    input  logic       ring_clk,
    input  logic       ring_din,
    input  logic       ring_load,
    output logic       ring_dout,
    input  logic       tck,
    input  logic       tms,
    input  logic       tdi,
    input  logic       trst_n,
    output logic       tdo,
    output logic       tdo_en
);

    // =======================================================================
    // Test access
    // =======================================================================

    logic           test_mode;
    logic           bist_mode;
    logic [143:0]   program_word;
    logic [251:0]   diag;
    logic           bsr_capture;
    logic           bsr_shift;
    logic           bsr_update;
    logic           extest;
    logic           bsr_tdo;

    tap_ctrl u_tap (
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tdo_en       (tdo_en),
        .bsr_capture  (bsr_capture),
        .bsr_shift    (bsr_shift),
        .bsr_update   (bsr_update),
        .extest       (extest),
        .bsr_tdo      (bsr_tdo),
        .test_mode    (test_mode),
        .bist_mode    (bist_mode),
        .program_word (program_word),
        .diag         (diag)
    );

    // Chain i is stitched by the flow from rx_data[i] to scan_out[i], which
    // is tied low until then and kept so that the flow can find it.
    logic       scan_en;
    (* keep *)
    logic [7:0] scan_out;

    assign scan_en  = rx_valid & test_mode;
    assign scan_out = '0;

    // functional outputs, before the boundary scan
    logic       rx_ready_core;
    logic       tx_clk_core;
    logic       tx_valid_core;
    logic       tx_first_core;
    logic [7:0] tx_data_core;
    logic [7:0] tx_data_func;
    logic       ring_dout_core;

    assign tx_data_core = test_mode ? scan_out : tx_data_func;

    // Bit 0 lies nearest TDO. Inputs are observed only.
    bsr #(
        .INPUTS  (16),
        .OUTPUTS (13)
    ) u_bsr (
        .tck      (tck),
        .trst_n   (trst_n),
        .tdi      (tdi),
        .tdo      (bsr_tdo),
        .capture  (bsr_capture),
        .shift    (bsr_shift),
        .update   (bsr_update),
        .extest   (extest),
        .pin_in   ({ring_load, ring_din, ring_clk, rst_n, clk, rx_data, rx_first, rx_valid, rx_clk}),
        .core_out ({ring_dout_core, tx_data_core, tx_first_core, tx_valid_core, tx_clk_core, rx_ready_core}),
        .pin_out  ({ring_dout, tx_data, tx_first, tx_valid, tx_clk, rx_ready})
    );

    // =======================================================================
    // Resets
    // =======================================================================

    logic clk_rst_n;
    logic rx_rst_n;
    logic ring_rst_n;

    reset_sync u_clk_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (clk_rst_n)
    );

    reset_sync u_rx_reset (
        .clk       (rx_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rx_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n)
    );

    // =======================================================================
    // Configuration ring
    // =======================================================================

    logic        hold;
    logic [4:0]  lm_scale;
    logic [7:0]  word_penalty;
    logic [12:0] prune_threshold;
    logic [11:0] root_start;
    logic        core_reset;
    logic        core_ready;
    logic        decoder_idle;
    logic        tx_idle;
    logic        bist_active;
    logic        bist_done;
    logic        bist_fail;
    logic [15:0] cnt_frames;
    logic [15:0] cnt_closed_drops;
    logic [15:0] cnt_reset_drops;
    logic [15:0] cnt_forced;
    logic [15:0] cnt_aborted;
    logic [15:0] rx_drops_gray;
    logic        tbl_req;
    logic        tbl_we;
    logic [1:0]  tbl_sel;
    logic [11:0] tbl_addr;
    logic [31:0] tbl_wdata;
    logic        tbl_ack;
    logic        tbl_reject;
    logic        tbl_taken;
    logic [31:0] tbl_rdata;

    cfg_ring u_ring (
        .ring_clk         (ring_clk),
        .ring_rst_n       (ring_rst_n),
        .ring_din         (ring_din),
        .ring_load        (ring_load),
        .ring_dout        (ring_dout_core),
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .hold             (hold),
        .lm_scale         (lm_scale),
        .word_penalty     (word_penalty),
        .prune_threshold  (prune_threshold),
        .root_start       (root_start),
        .core_reset       (core_reset),
        .core_ready       (core_ready),
        .status_idle      (decoder_idle & tx_idle),
        .bist_active      (bist_active),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .cnt_frames       (cnt_frames),
        .cnt_closed_drops (cnt_closed_drops),
        .cnt_reset_drops  (cnt_reset_drops),
        .cnt_forced       (cnt_forced),
        .cnt_aborted      (cnt_aborted),
        .rx_drops_gray    (rx_drops_gray),
        .tbl_req          (tbl_req),
        .tbl_we           (tbl_we),
        .tbl_sel          (tbl_sel),
        .tbl_addr         (tbl_addr),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_reject       (tbl_reject),
        .tbl_taken        (tbl_taken),
        .tbl_rdata        (tbl_rdata)
    );

    // =======================================================================
    // Receiver
    // =======================================================================

    logic        fb_a_req;
    logic        fb_a_we;
    logic [7:0]  fb_a_addr;
    logic [31:0] fb_a_wdata;
    logic [31:0] fb_a_rdata;
    logic [5:0]  wr_gray;
    logic [5:0]  hdr_gray;
    logic [5:0]  rd_gray;
    logic        bist_hold;
    logic        bist_hold_rx;
    logic        bist_mode_rx;
    logic        rx_idle;

    rx_receiver u_rx (
        .rx_clk       (rx_clk),
        .rst_n        (rx_rst_n),
        .rx_valid     (rx_valid),
        .rx_first     (rx_first),
        .rx_data      (rx_data),
        .rx_ready     (rx_ready_core),
        .fb_req       (fb_a_req),
        .fb_we        (fb_a_we),
        .fb_addr      (fb_a_addr),
        .fb_wdata     (fb_a_wdata),
        .wr_gray      (wr_gray),
        .hdr_gray     (hdr_gray),
        .rd_gray      (rd_gray),
        .core_ready   (core_ready),
        .bist_hold_rx (bist_hold_rx),
        .bist_mode_rx (bist_mode_rx),
        .idle         (rx_idle),
        .drops_gray   (rx_drops_gray)
    );

    // =======================================================================
    // Decoder
    // =======================================================================

    logic                fb_b_req;
    logic [7:0]          fb_b_addr;
    logic [31:0]         fb_b_rdata;
    logic                beam_req;
    logic                beam_we;
    logic [8:0]          beam_addr;
    logic [63:0]         beam_wdata;
    logic [63:0]         beam_rdata;
    logic [3:0]          trie_req;
    logic [3:0]          trie_we;
    logic [3:0][9:0]     trie_addr;
    logic [31:0]         trie_wdata;
    logic [3:0][31:0]    trie_rdata;
    logic [1:0]          bigram_req;
    logic [1:0]          bigram_we;
    logic [1:0][9:0]     bigram_addr;
    logic [31:0]         bigram_wdata;
    logic [1:0][31:0]    bigram_rdata;
    logic                unigram_req;
    logic                unigram_we;
    logic [9:0]          unigram_addr;
    logic [15:0]         unigram_wdata;
    logic [15:0]         unigram_rdata;
    logic                history_req;
    logic                history_we;
    logic [9:0]          history_addr;
    logic [31:0]         history_wdata;
    logic [31:0]         history_rdata;
    logic                rec_valid;
    logic                rec_first;
    logic [7:0]          rec_byte;
    logic                rec_ready;

    decoder #(
        .LANES (4)
    ) u_decoder (
        .clk              (clk),
        .rst_n            (clk_rst_n),
        .core_reset       (core_reset),
        .bist_hold        (bist_hold),
        .scan_en          (scan_en),
        .idle             (decoder_idle),
        .fb_req           (fb_b_req),
        .fb_addr          (fb_b_addr),
        .fb_rdata         (fb_b_rdata),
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
        .tbl_taken        (tbl_taken),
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
    // Output formatter
    // =======================================================================

    tx_formatter u_tx (
        .clk        (clk),
        .rst_n      (clk_rst_n),
        .core_reset (core_reset),
        .rec_valid  (rec_valid),
        .rec_first  (rec_first),
        .rec_byte   (rec_byte),
        .rec_ready  (rec_ready),
        .tx_clk     (tx_clk_core),
        .tx_valid   (tx_valid_core),
        .tx_first   (tx_first_core),
        .tx_data    (tx_data_func),
        .idle       (tx_idle)
    );

    // =======================================================================
    // Memory BIST
    // =======================================================================

    logic [8:0]        sp_bist_en;
    logic [8:0]        sp_bist_req;
    logic [8:0]        sp_bist_we;
    logic [8:0][9:0]   sp_bist_addr;
    logic [8:0][63:0]  sp_bist_wdata;
    logic [8:0][63:0]  sp_rdata;
    logic              fb_a_bist_en;
    logic              fb_a_bist_req;
    logic              fb_a_bist_we;
    logic [7:0]        fb_a_bist_addr;
    logic [31:0]       fb_a_bist_wdata;
    logic              fb_b_bist_en;
    logic              fb_b_bist_req;
    logic              fb_b_bist_we;
    logic [7:0]        fb_b_bist_addr;
    logic [31:0]       fb_b_bist_wdata;

    mbist_ctrl u_mbist (
        .clk             (clk),
        .rst_n           (clk_rst_n),
        .rx_clk          (rx_clk),
        .rx_rst_n        (rx_rst_n),
        .bist_mode       (bist_mode),
        .program_word    (program_word),
        .bist_hold       (bist_hold),
        .bist_hold_rx    (bist_hold_rx),
        .bist_mode_rx    (bist_mode_rx),
        .decoder_idle    (decoder_idle),
        .rx_idle         (rx_idle),
        .bist_active     (bist_active),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .diag            (diag),
        .sp_bist_en      (sp_bist_en),
        .sp_bist_req     (sp_bist_req),
        .sp_bist_we      (sp_bist_we),
        .sp_bist_addr    (sp_bist_addr),
        .sp_bist_wdata   (sp_bist_wdata),
        .sp_rdata        (sp_rdata),
        .fb_a_bist_en    (fb_a_bist_en),
        .fb_a_bist_req   (fb_a_bist_req),
        .fb_a_bist_we    (fb_a_bist_we),
        .fb_a_bist_addr  (fb_a_bist_addr),
        .fb_a_bist_wdata (fb_a_bist_wdata),
        .fb_a_rdata      (fb_a_rdata),
        .fb_b_bist_en    (fb_b_bist_en),
        .fb_b_bist_req   (fb_b_bist_req),
        .fb_b_bist_we    (fb_b_bist_we),
        .fb_b_bist_addr  (fb_b_bist_addr),
        .fb_b_bist_wdata (fb_b_bist_wdata),
        .fb_b_rdata      (fb_b_rdata)
    );

    // =======================================================================
    // Memories
    // =======================================================================

    // frame buffer, port A on rx_clk and port B on clk
    sram_2p_256x32 u_frame_buffer (
        .a_clk        (rx_clk),
        .a_req        (fb_a_req),
        .a_we         (fb_a_we),
        .a_addr       (fb_a_addr),
        .a_wdata      (fb_a_wdata),
        .a_rdata      (fb_a_rdata),
        .a_bist_en    (fb_a_bist_en),
        .a_bist_req   (fb_a_bist_req),
        .a_bist_we    (fb_a_bist_we),
        .a_bist_addr  (fb_a_bist_addr),
        .a_bist_wdata (fb_a_bist_wdata),
        .b_clk        (clk),
        .b_req        (fb_b_req),
        .b_we         (1'b0),
        .b_addr       (fb_b_addr),
        .b_wdata      (32'h0),
        .b_rdata      (fb_b_rdata),
        .b_bist_en    (fb_b_bist_en),
        .b_bist_req   (fb_b_bist_req),
        .b_bist_we    (fb_b_bist_we),
        .b_bist_addr  (fb_b_bist_addr),
        .b_bist_wdata (fb_b_bist_wdata)
    );

    // BIST index 0
    sram_1p_512x64 u_beam_store (
        .clk        (clk),
        .req        (beam_req),
        .we         (beam_we),
        .addr       (beam_addr),
        .wdata      (beam_wdata),
        .rdata      (beam_rdata),
        .bist_en    (sp_bist_en[0]),
        .bist_req   (sp_bist_req[0]),
        .bist_we    (sp_bist_we[0]),
        .bist_addr  (sp_bist_addr[0][8:0]),
        .bist_wdata (sp_bist_wdata[0])
    );

    assign sp_rdata[0] = beam_rdata;

    // BIST indices 1 to 4
    sram_1p_1024x32 u_trie_0 (
        .clk        (clk),
        .req        (trie_req[0]),
        .we         (trie_we[0]),
        .addr       (trie_addr[0]),
        .wdata      (trie_wdata),
        .rdata      (trie_rdata[0]),
        .bist_en    (sp_bist_en[1]),
        .bist_req   (sp_bist_req[1]),
        .bist_we    (sp_bist_we[1]),
        .bist_addr  (sp_bist_addr[1]),
        .bist_wdata (sp_bist_wdata[1][31:0])
    );

    sram_1p_1024x32 u_trie_1 (
        .clk        (clk),
        .req        (trie_req[1]),
        .we         (trie_we[1]),
        .addr       (trie_addr[1]),
        .wdata      (trie_wdata),
        .rdata      (trie_rdata[1]),
        .bist_en    (sp_bist_en[2]),
        .bist_req   (sp_bist_req[2]),
        .bist_we    (sp_bist_we[2]),
        .bist_addr  (sp_bist_addr[2]),
        .bist_wdata (sp_bist_wdata[2][31:0])
    );

    sram_1p_1024x32 u_trie_2 (
        .clk        (clk),
        .req        (trie_req[2]),
        .we         (trie_we[2]),
        .addr       (trie_addr[2]),
        .wdata      (trie_wdata),
        .rdata      (trie_rdata[2]),
        .bist_en    (sp_bist_en[3]),
        .bist_req   (sp_bist_req[3]),
        .bist_we    (sp_bist_we[3]),
        .bist_addr  (sp_bist_addr[3]),
        .bist_wdata (sp_bist_wdata[3][31:0])
    );

    sram_1p_1024x32 u_trie_3 (
        .clk        (clk),
        .req        (trie_req[3]),
        .we         (trie_we[3]),
        .addr       (trie_addr[3]),
        .wdata      (trie_wdata),
        .rdata      (trie_rdata[3]),
        .bist_en    (sp_bist_en[4]),
        .bist_req   (sp_bist_req[4]),
        .bist_we    (sp_bist_we[4]),
        .bist_addr  (sp_bist_addr[4]),
        .bist_wdata (sp_bist_wdata[4][31:0])
    );

    assign sp_rdata[1] = {32'h0, trie_rdata[0]};
    assign sp_rdata[2] = {32'h0, trie_rdata[1]};
    assign sp_rdata[3] = {32'h0, trie_rdata[2]};
    assign sp_rdata[4] = {32'h0, trie_rdata[3]};

    // BIST indices 5 and 6
    sram_1p_1024x32 u_bigram_0 (
        .clk        (clk),
        .req        (bigram_req[0]),
        .we         (bigram_we[0]),
        .addr       (bigram_addr[0]),
        .wdata      (bigram_wdata),
        .rdata      (bigram_rdata[0]),
        .bist_en    (sp_bist_en[5]),
        .bist_req   (sp_bist_req[5]),
        .bist_we    (sp_bist_we[5]),
        .bist_addr  (sp_bist_addr[5]),
        .bist_wdata (sp_bist_wdata[5][31:0])
    );

    sram_1p_1024x32 u_bigram_1 (
        .clk        (clk),
        .req        (bigram_req[1]),
        .we         (bigram_we[1]),
        .addr       (bigram_addr[1]),
        .wdata      (bigram_wdata),
        .rdata      (bigram_rdata[1]),
        .bist_en    (sp_bist_en[6]),
        .bist_req   (sp_bist_req[6]),
        .bist_we    (sp_bist_we[6]),
        .bist_addr  (sp_bist_addr[6]),
        .bist_wdata (sp_bist_wdata[6][31:0])
    );

    assign sp_rdata[5] = {32'h0, bigram_rdata[0]};
    assign sp_rdata[6] = {32'h0, bigram_rdata[1]};

    // BIST index 7
    sram_1p_1024x16 u_unigram (
        .clk        (clk),
        .req        (unigram_req),
        .we         (unigram_we),
        .addr       (unigram_addr),
        .wdata      (unigram_wdata),
        .rdata      (unigram_rdata),
        .bist_en    (sp_bist_en[7]),
        .bist_req   (sp_bist_req[7]),
        .bist_we    (sp_bist_we[7]),
        .bist_addr  (sp_bist_addr[7]),
        .bist_wdata (sp_bist_wdata[7][15:0])
    );

    assign sp_rdata[7] = {48'h0, unigram_rdata};

    // BIST index 8
    sram_1p_1024x32 u_history (
        .clk        (clk),
        .req        (history_req),
        .we         (history_we),
        .addr       (history_addr),
        .wdata      (history_wdata),
        .rdata      (history_rdata),
        .bist_en    (sp_bist_en[8]),
        .bist_req   (sp_bist_req[8]),
        .bist_we    (sp_bist_we[8]),
        .bist_addr  (sp_bist_addr[8]),
        .bist_wdata (sp_bist_wdata[8][31:0])
    );

    assign sp_rdata[8] = {32'h0, history_rdata};

endmodule
