// ===========================================================================
// mbist_ctrl.sv : microcoded memory BIST for all ten macros
// ===========================================================================

module mbist_ctrl
    import mbist_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              rx_clk,
    input  logic              rx_rst_n,

    // from the TAP
    input  logic              bist_mode,
    input  logic [143:0]      program_word,

    // holds for the functional logic
    output logic              bist_hold,
    output logic              bist_hold_rx,
    output logic              bist_mode_rx,
    input  logic              decoder_idle,
    input  logic              rx_idle,

    // status and diagnosis
    output logic              bist_active,
    output logic              bist_done,
    output logic              bist_fail,
    output logic [251:0]      diag,

    // single-port macros: 0 beam, 1-4 trie, 5-6 bigram, 7 unigram, 8 history
    output logic [8:0]        sp_bist_en,
    output logic [8:0]        sp_bist_req,
    output logic [8:0]        sp_bist_we,
    output logic [8:0][9:0]   sp_bist_addr,
    output logic [8:0][63:0]  sp_bist_wdata,
    input  logic [8:0][63:0]  sp_rdata,

    // frame buffer port A, rx_clk
    output logic              fb_a_bist_en,
    output logic              fb_a_bist_req,
    output logic              fb_a_bist_we,
    output logic [7:0]        fb_a_bist_addr,
    output logic [31:0]       fb_a_bist_wdata,
    input  logic [31:0]       fb_a_rdata,

    // frame buffer port B, clk
    output logic              fb_b_bist_en,
    output logic              fb_b_bist_req,
    output logic              fb_b_bist_we,
    output logic [7:0]        fb_b_bist_addr,
    output logic [31:0]       fb_b_bist_wdata,
    input  logic [31:0]       fb_b_rdata
);

    typedef enum logic [1:0] {
        SP_IDLE,
        SP_LAUNCH,
        SP_SWEEP,
        SP_DRAIN
    } sp_state_t;

    logic          hold;
    logic          enable;
    logic          arm;
    logic          start;
    logic          run;
    logic          enable_rx;
    logic          arm_rx;
    logic          start_rx;
    logic          run_rx;

    logic [143:0]  program_q;

    logic          sp_busy;
    logic          sp_cmd_valid;
    logic          sp_cmd_write;
    logic [9:0]    sp_cmd_offset;
    logic          sp_cmd_polarity;
    logic          sp_cmd_checker;
    logic [8:0][24:0] sp_diag;
    sp_state_t     sp_state;
    logic [2:0]    sp_drain_count;
    logic          sp_done;

    logic [2:0]    progress_b;
    logic [2:0]    progress_a;
    logic [2:0]    progress_b_rx;
    logic [2:0]    progress_a_clk;
    logic [2:0]    count_b_rx;
    logic [2:0]    count_a_clk;
    logic          fb_b_done;
    logic [24:0]   fb_b_diag;
    logic [24:0]   fb_a_diag;
    logic [24:0]   fb_diag;
    logic          fb_done;
    logic [8:0]    fb_count_sum;

    logic [8:0]    sp_fail;
    logic          any_fail;
    logic          done;
    logic          pass;

    // ========================================================================
    // Mode control in both domains
    // ========================================================================

    mbist_mode_ctrl u_mode (
        .clk       (clk),
        .rst_n     (rst_n),
        .bist_mode (bist_mode),
        .idle      (decoder_idle),
        .mode      (),
        .hold      (hold),
        .enable    (enable),
        .arm       (arm),
        .start     (start),
        .run       (run)
    );

    mbist_mode_ctrl u_mode_rx (
        .clk       (rx_clk),
        .rst_n     (rx_rst_n),
        .bist_mode (bist_mode),
        .idle      (rx_idle),
        .mode      (bist_mode_rx),
        .hold      (bist_hold_rx),
        .enable    (enable_rx),
        .arm       (arm_rx),
        .start     (start_rx),
        .run       (run_rx)
    );

    assign bist_hold = hold;

    // program capture
    // The TAP keeps the program static while BIST runs, so the copy taken
    // at the start is a static crossing from tck.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            program_q <= BUILTIN_PROGRAM;
        end else if (arm) begin
            program_q <= program_word;
        end
    end

    // ========================================================================
    // Single-port macros
    // ========================================================================

    mbist_sequencer #(
        .INDEX_BITS (10),
        .PORT_B     (1'b0)
    ) u_sequencer (
        .clk          (clk),
        .rst_n        (rst_n),
        .program_word (program_q),
        .last_index   (10'd1023),
        .start        (start),
        .stop         (!run),
        .busy         (sp_busy),
        .cmd_valid    (sp_cmd_valid),
        .cmd_write    (sp_cmd_write),
        .cmd_offset   (sp_cmd_offset),
        .cmd_polarity (sp_cmd_polarity),
        .cmd_checker  (sp_cmd_checker)
    );

    for (genvar m = 0; m < 9; m++) begin : g_sp
        localparam int DEPTH = (m == 0) ? 512 : 1024;
        localparam int WIDTH = (m == 0) ? 64 : ((m == 7) ? 16 : 32);

        mbist_port #(
            .ADDR_BITS (10),
            .PORT_BITS (64),
            .WIDTH     (WIDTH),
            .DEPTH     (DEPTH)
        ) u_port (
            .clk          (clk),
            .rst_n        (rst_n),
            .enable       (enable),
            .clear        (arm),
            .cmd_valid    (sp_cmd_valid),
            .cmd_write    (sp_cmd_write),
            .cmd_address  (sp_cmd_offset),
            .cmd_polarity (sp_cmd_polarity),
            .cmd_checker  (sp_cmd_checker),
            .bist_en      (sp_bist_en[m]),
            .bist_req     (sp_bist_req[m]),
            .bist_we      (sp_bist_we[m]),
            .bist_addr    (sp_bist_addr[m]),
            .bist_wdata   (sp_bist_wdata[m]),
            .rdata        (sp_rdata[m][WIDTH-1:0]),
            .diag         (sp_diag[m])
        );

        assign sp_fail[m] = sp_diag[m][0];
    end

    // end of the single-port March, after the read pipeline has drained
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sp_state <= SP_IDLE;
            sp_drain_count <= '0;
            sp_done <= 1'b0;
        end else if (!run) begin
            sp_state <= SP_IDLE;
            sp_drain_count <= '0;
            if (arm) begin
                sp_done <= 1'b0;
            end
        end else begin
            case (sp_state)
                SP_IDLE: begin
                    if (start) begin
                        sp_state <= SP_LAUNCH;
                    end
                end

                SP_LAUNCH: begin
                    sp_state <= SP_SWEEP;
                end

                SP_SWEEP: begin
                    if (!sp_busy) begin
                        sp_state <= SP_DRAIN;
                        sp_drain_count <= '0;
                    end
                end

                default: begin
                    sp_drain_count <= sp_drain_count + 3'd1;
                    if (sp_drain_count == 3'd4) begin
                        sp_state <= SP_IDLE;
                        sp_done <= 1'b1;
                    end
                end
            endcase
        end
    end

    // ========================================================================
    // Frame buffer
    // ========================================================================

    // Port B marches the lower half while port A marches the upper half,
    // then the halves swap, then each port marches the whole buffer alone.
    // Each engine starts a phase only when the other engine's progress
    // count shows that it has left the region.

    // progress counts, one synchronizer per Gray bit
    for (genvar i = 0; i < 3; i++) begin : g_progress_sync
        sync_bit #(
            .STAGES (2)
        ) u_sync_b (
            .clk   (rx_clk),
            .rst_n (rx_rst_n),
            .d     (progress_b[i]),
            .q     (progress_b_rx[i])
        );

        sync_bit #(
            .STAGES (2)
        ) u_sync_a (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (progress_a[i]),
            .q     (progress_a_clk[i])
        );
    end

    assign count_b_rx[2] = progress_b_rx[2];
    assign count_b_rx[1] = progress_b_rx[2] ^ progress_b_rx[1];
    assign count_b_rx[0] = progress_b_rx[2] ^ progress_b_rx[1] ^ progress_b_rx[0];
    assign count_a_clk[2] = progress_a_clk[2];
    assign count_a_clk[1] = progress_a_clk[2] ^ progress_a_clk[1];
    assign count_a_clk[0] = progress_a_clk[2] ^ progress_a_clk[1] ^ progress_a_clk[0];

    mbist_fb_engine #(
        .PORT_B       (1'b1),
        .CAPTURE      (1'b0),
        .START_COUNT  (3'd1),
        .REGION_0     (REGION_LOWER),
        .REGION_1     (REGION_UPPER),
        .REGION_2     (REGION_FULL),
        .REQUIRE_0    (3'd0),
        .REQUIRE_1    (3'd1),
        .REQUIRE_2    (3'd2)
    ) u_fb_b (
        .clk           (clk),
        .rst_n         (rst_n),
        .enable        (enable),
        .clear         (arm),
        .start         (start),
        .run           (run),
        .program_word  (program_q),
        .remote        (count_a_clk),
        .progress_gray (progress_b),
        .bist_en       (fb_b_bist_en),
        .bist_req      (fb_b_bist_req),
        .bist_we       (fb_b_bist_we),
        .bist_addr     (fb_b_bist_addr),
        .bist_wdata    (fb_b_bist_wdata),
        .rdata         (fb_b_rdata),
        .diag          (fb_b_diag)
    );

    mbist_fb_engine #(
        .PORT_B       (1'b0),
        .CAPTURE      (1'b1),
        .START_COUNT  (3'd0),
        .REGION_0     (REGION_UPPER),
        .REGION_1     (REGION_LOWER),
        .REGION_2     (REGION_FULL),
        .REQUIRE_0    (3'd1),
        .REQUIRE_1    (3'd2),
        .REQUIRE_2    (3'd4)
    ) u_fb_a (
        .clk           (rx_clk),
        .rst_n         (rx_rst_n),
        .enable        (enable_rx),
        .clear         (arm_rx),
        .start         (start_rx),
        .run           (run_rx),
        .program_word  (program_q),
        .remote        (count_b_rx),
        .progress_gray (progress_a),
        .bist_en       (fb_a_bist_en),
        .bist_req      (fb_a_bist_req),
        .bist_we       (fb_a_bist_we),
        .bist_addr     (fb_a_bist_addr),
        .bist_wdata    (fb_a_bist_wdata),
        .rdata         (fb_a_rdata),
        .diag          (fb_a_diag)
    );

    // Port B has finished at count 4 (Gray 110) and port A at count 3.
    assign fb_b_done = (progress_b == 3'b110) && (count_a_clk == 3'd3);

    // merged frame buffer diagnosis
    // Port A's diagnosis is static once its final progress count is seen
    // here, so it is read across the crossing in that state only. A first
    // failure seen on port A alone is marked by address bit 8.
    assign fb_count_sum = {1'b0, fb_b_diag[8:1]} + {1'b0, fb_a_diag[8:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_diag <= '0;
            fb_done <= 1'b0;
        end else if (arm) begin
            fb_diag <= '0;
            fb_done <= 1'b0;
        end else if (fb_b_done && !fb_done) begin
            fb_done <= 1'b1;
            fb_diag[0] <= fb_b_diag[0] | fb_a_diag[0];
            fb_diag[8:1] <= fb_count_sum[8] ? 8'hFF : fb_count_sum[7:0];
            if (fb_b_diag[0]) begin
                fb_diag[24:9] <= fb_b_diag[24:9];
            end else if (fb_a_diag[0]) begin
                fb_diag[24:9] <= fb_a_diag[24:9] | 16'h0100;
            end
        end
    end

    // ========================================================================
    // Status
    // ========================================================================

    assign any_fail = (|sp_fail) | fb_diag[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            pass <= 1'b0;
            bist_fail <= 1'b0;
            bist_active <= 1'b0;
        end else if (arm) begin
            done <= 1'b0;
            pass <= 1'b0;
            bist_fail <= 1'b0;
            bist_active <= 1'b1;
        end else begin
            bist_active <= hold && !done;
            if (sp_done && fb_done && !done) begin
                done <= 1'b1;
                pass <= !any_fail;
                bist_fail <= any_fail;
            end
        end
    end

    assign bist_done = done;

    for (genvar m = 0; m < 9; m++) begin : g_diag
        assign diag[25 * m +: 25] = sp_diag[m];
    end

    assign diag[225 +: 25] = fb_diag;
    assign diag[250] = done;
    assign diag[251] = pass;

endmodule
