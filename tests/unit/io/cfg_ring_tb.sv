// ===========================================================================
// cfg_ring_tb.sv : unit testbench for the configuration ring
// ===========================================================================

module cfg_ring_tb;

    logic        ring_clk = 1'b0;
    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_din = 1'b0;
    logic        ring_load = 1'b0;
    logic        ring_dout;
    logic        hold;
    logic [4:0]  lm_scale;
    logic [7:0]  word_penalty;
    logic [12:0] prune_threshold;
    logic [11:0] root_start;
    logic        core_reset;
    logic        core_ready;
    logic        status_idle = 1'b1;
    logic        bist_active = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_fail = 1'b0;
    logic [15:0] cnt_frames = 16'h0101;
    logic [15:0] cnt_closed_drops = 16'h0202;
    logic [15:0] cnt_reset_drops = 16'h0303;
    logic [15:0] cnt_forced = 16'h0404;
    logic [15:0] cnt_aborted = 16'h0505;
    logic [15:0] rx_drops_gray = '0;
    logic        tbl_req;
    logic        tbl_we;
    logic [1:0]  tbl_sel;
    logic [11:0] tbl_addr;
    logic [31:0] tbl_wdata;
    logic        tbl_ack = 1'b0;
    logic        tbl_reject = 1'b0;
    logic        tbl_taken = 1'b0;
    logic [31:0] tbl_rdata = '0;

    always #25 ring_clk = ~ring_clk;
    always #4.8075 clk = ~clk;

    cfg_ring dut (
        .ring_clk         (ring_clk),
        .ring_rst_n       (rst_n),
        .ring_din         (ring_din),
        .ring_load        (ring_load),
        .ring_dout        (ring_dout),
        .clk              (clk),
        .rst_n            (rst_n),
        .hold             (hold),
        .lm_scale         (lm_scale),
        .word_penalty     (word_penalty),
        .prune_threshold  (prune_threshold),
        .root_start       (root_start),
        .core_reset       (core_reset),
        .core_ready       (core_ready),
        .status_idle      (status_idle),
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
    // Helpers
    // =======================================================================

    int errors = 0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            $display("FAIL %0t: %s", $time, what);
        end
    endtask

    // Shift a command in, most significant bit first, while the previous
    // content comes out, then load it.
    task automatic exchange(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data,
                            output logic [47:0] out);
        logic [47:0] word;
        word = {op, addr, data};
        for (int i = 47; i >= 0; i--) begin
            out[i]    = ring_dout;
            ring_din  = word[i];
            ring_load = 1'b0;
            @(negedge ring_clk);
        end
        ring_load = 1'b1;
        @(negedge ring_clk);
        ring_load = 1'b0;
    endtask

    // The reply to a command leaves the ring while the second command after
    // it is shifted in.
    task automatic command(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data,
                           output logic [47:0] reply);
        logic [47:0] unused;
        exchange(op, addr, data, unused);
        exchange(4'd0, 12'hFFF, 32'h0, unused);
        exchange(4'd0, 12'hFFF, 32'h0, reply);
    endtask

    task automatic expect_reply(input logic [3:0] op, input logic [11:0] addr, input logic [31:0] data,
                                input logic [3:0] status, input logic [31:0] result, input string what);
        logic [47:0] reply;
        command(op, addr, data, reply);
        check(reply == {status, addr, result},
              $sformatf("%s: reply %h, expected %h", what, reply, {status, addr, result}));
    endtask

    // table side of the decoder
    int          requests = 0;
    logic        answer_reject = 1'b0;
    logic [31:0] answer_data = '0;
    logic        last_req = 1'b0;

    always @(posedge clk) begin
        last_req <= tbl_req;
        if (tbl_req & last_req) begin
            errors++;
            $display("FAIL %0t: tbl_req longer than one cycle", $time);
        end
        // As the table port: a request is taken or refused in the cycle
        // after it, and a taken one acknowledged later, a clear 20 cycles on.
        if (tbl_req) begin
            requests++;
            fork
                begin
                    tbl_taken  <= ~answer_reject;
                    tbl_reject <= answer_reject;
                    @(posedge clk);
                    tbl_taken  <= 1'b0;
                    tbl_reject <= 1'b0;
                    if (!answer_reject) begin
                        repeat ((tbl_sel == 2'd3) ? 20 : 1) @(posedge clk);
                        tbl_ack   <= 1'b1;
                        tbl_rdata <= answer_data;
                        @(posedge clk);
                        tbl_ack   <= 1'b0;
                    end
                end
            join_none
        end
    end

    // core reset length
    int reset_cycles = 0;

    always @(posedge clk) begin
        if (core_reset) begin
            reset_cycles++;
        end
    end

    // =======================================================================
    // Sequence
    // =======================================================================

    logic [47:0] reply;
    int          expected_reset_cycles;

    initial begin
        #1ms;
        $fatal(1, "cfg_ring_tb: timeout");
    end

    initial begin
        repeat (3) @(negedge ring_clk);
        rst_n = 1'b1;

        // first command on the first load, first reply carries status 0
        exchange(4'd0, 12'h001, 32'h0, reply);
        exchange(4'd0, 12'h002, 32'h0, reply);
        check(reply == 48'h0, $sformatf("reply before any command %h", reply));
        exchange(4'd0, 12'h003, 32'h0, reply);
        check(reply == {4'd1, 12'h001, 32'h0}, $sformatf("reply to the first command %h", reply));

        // reset values
        expect_reply(4'd2, 12'h000, 32'h0, 4'd1, 32'h0000_0000, "CONTROL reset");
        expect_reply(4'd2, 12'h002, 32'h0, 4'd1, 32'h0000_0008, "LM_SCALE reset");
        expect_reply(4'd2, 12'h003, 32'h0, 4'd1, 32'h0000_0000, "WORD_PENALTY reset");
        expect_reply(4'd2, 12'h004, 32'h0, 4'd1, 32'h0000_1FFF, "PRUNE_THRESHOLD reset");
        expect_reply(4'd2, 12'h005, 32'h0, 4'd1, 32'h0000_0000, "ROOT_START reset");

        // register writes
        expect_reply(4'd1, 12'h003, 32'hFFFF_FF5A, 4'd1, 32'h0, "WORD_PENALTY write");
        expect_reply(4'd2, 12'h003, 32'h0, 4'd1, 32'h0000_005A, "WORD_PENALTY read");
        check(word_penalty == 8'h5A, "word_penalty output");
        expect_reply(4'd1, 12'h005, 32'h0000_0ABC, 4'd1, 32'h0, "ROOT_START write");
        check(root_start == 12'hABC, "root_start output");
        expect_reply(4'd2, 12'h040, 32'h0, 4'd1, 32'h0, "unlisted register");
        expect_reply(4'd12, 12'h123, 32'h0, 4'd3, 32'h0, "unknown op");

        // counters and status
        rx_drops_gray = 16'd1234 ^ (16'd1234 >> 1);
        expect_reply(4'd2, 12'h011, 32'h0, 4'd1, 32'd1234, "RX_DROPS");
        expect_reply(4'd2, 12'h010, 32'h0, 4'd1, 32'h0101, "FRAMES");
        expect_reply(4'd2, 12'h015, 32'h0, 4'd1, 32'h0505, "ABORTED");
        expect_reply(4'd2, 12'h001, 32'h0, 4'd1, 32'h0, "STATUS without hold");

        // tables refused without hold
        expect_reply(4'd3, 12'h010, 32'h1234, 4'd2, 32'h0, "WRITE_TRIE without hold");
        check(requests == 0, "table request without hold");

        // tables with hold
        expect_reply(4'd1, 12'h000, 32'h1, 4'd1, 32'h0, "CONTROL write");
        bist_done = 1'b1;
        expect_reply(4'd2, 12'h001, 32'h0, 4'd1, 32'h5, "STATUS with hold");
        answer_data = 32'hCAFE_F00D;
        fork
            expect_reply(4'd6, 12'h405, 32'h0, 4'd1, 32'hCAFE_F00D, "READ_BIGRAM");
            begin
                @(posedge tbl_req);
                @(negedge clk);
                check((tbl_sel == 2'd1) & !tbl_we & (tbl_addr == 12'h405), "READ_BIGRAM request");
            end
        join
        expect_reply(4'd8, 12'h3FF, 32'h0, 4'd1, 32'h0000_F00D, "READ_UNIGRAM");
        fork
            expect_reply(4'd7, 12'h001, 32'h0000_BEEF, 4'd1, 32'h0, "WRITE_UNIGRAM");
            begin
                @(posedge tbl_req);
                @(negedge clk);
                check((tbl_sel == 2'd2) & tbl_we & (tbl_wdata == 32'h0000_BEEF), "WRITE_UNIGRAM request");
            end
        join
        answer_reject = 1'b1;
        fork
            expect_reply(4'd10, 12'h000, 32'h0, 4'd2, 32'h0, "CLEAR_TABLES refused by the decoder");
            begin
                @(posedge tbl_req);
                @(negedge clk);
                check((tbl_sel == 2'd3) & tbl_we, "CLEAR_TABLES request");
            end
        join
        answer_reject = 1'b0;
        bist_active = 1'b1;
        expect_reply(4'd4, 12'h010, 32'h0, 4'd2, 32'h0, "READ_TRIE during BIST");
        bist_active = 1'b0;
        check(requests == 4, $sformatf("%0d table requests, expected 4", requests));

        // core reset
        expected_reset_cycles = $test$plusargs("break") ? 65 : 64;
        expect_reply(4'd9, 12'h000, 32'h0, 4'd1, 32'h0, "CORE_RESET");
        check(reset_cycles == expected_reset_cycles,
              $sformatf("core reset for %0d cycles, expected %0d", reset_cycles, expected_reset_cycles));
        check(core_ready, "core_ready low after the core reset");
        expect_reply(4'd2, 12'h003, 32'h0, 4'd1, 32'h0000_005A, "register kept through a core reset");

        // chip reset
        rst_n = 1'b0;
        @(negedge ring_clk);
        check(!hold & (word_penalty == 8'h00) & !core_ready, "registers after rst_n");
        rst_n = 1'b1;
        exchange(4'd2, 12'h002, 32'h0, reply);
        exchange(4'd0, 12'h000, 32'h0, reply);
        check(reply == 48'h0, $sformatf("reply status after rst_n %h", reply));
        exchange(4'd0, 12'h000, 32'h0, reply);
        check(reply == {4'd1, 12'h002, 32'h8}, $sformatf("first command after rst_n %h", reply));

        if (errors == 0) begin
            $display("PASS cfg_ring_tb");
        end else begin
            $fatal(1, "cfg_ring_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
