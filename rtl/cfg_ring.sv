// ===========================================================================
// cfg_ring.sv : configuration ring, commands and registers
// ===========================================================================

module cfg_ring (
    // ring pins
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_din,
    input  logic        ring_load,
    output logic        ring_dout,

    // core clock, reset by rst_n only
    input  logic        clk,
    input  logic        rst_n,

    // registers
    output logic        hold,
    output logic [4:0]  lm_scale,
    output logic [7:0]  word_penalty,
    output logic [12:0] prune_threshold,
    output logic [11:0] root_start,

    // core reset
    output logic        core_reset,
    output logic        core_ready,

    // status
    input  logic        status_idle,
    input  logic        bist_active,
    input  logic        bist_done,
    input  logic        bist_fail,

    // counters
    input  logic [15:0] cnt_frames,
    input  logic [15:0] cnt_closed_drops,
    input  logic [15:0] cnt_reset_drops,
    input  logic [15:0] cnt_forced,
    input  logic [15:0] cnt_aborted,
    input  logic [15:0] rx_drops_gray,

    // table access
    output logic        tbl_req,
    output logic        tbl_we,
    output logic [1:0]  tbl_sel,
    output logic [11:0] tbl_addr,
    output logic [31:0] tbl_wdata,
    input  logic        tbl_ack,
    input  logic        tbl_reject,
    input  logic        tbl_taken,
    input  logic [31:0] tbl_rdata
);

    // operations
    localparam logic [3:0] OP_NOP           = 4'd0;
    localparam logic [3:0] OP_WRITE_REG     = 4'd1;
    localparam logic [3:0] OP_READ_REG      = 4'd2;
    localparam logic [3:0] OP_WRITE_TRIE    = 4'd3;
    localparam logic [3:0] OP_READ_TRIE     = 4'd4;
    localparam logic [3:0] OP_WRITE_BIGRAM  = 4'd5;
    localparam logic [3:0] OP_READ_BIGRAM   = 4'd6;
    localparam logic [3:0] OP_WRITE_UNIGRAM = 4'd7;
    localparam logic [3:0] OP_READ_UNIGRAM  = 4'd8;
    localparam logic [3:0] OP_CORE_RESET    = 4'd9;
    localparam logic [3:0] OP_CLEAR_TABLES  = 4'd10;

    // reply status
    localparam logic [3:0] ST_DONE     = 4'd1;
    localparam logic [3:0] ST_REJECTED = 4'd2;
    localparam logic [3:0] ST_UNKNOWN  = 4'd3;

    // table selects
    localparam logic [1:0] SEL_TRIE    = 2'd0;
    localparam logic [1:0] SEL_BIGRAM  = 2'd1;
    localparam logic [1:0] SEL_UNIGRAM = 2'd2;
    localparam logic [1:0] SEL_CLEAR   = 2'd3;

    // registers
    localparam logic [7:0] REG_CONTROL         = 8'h00;
    localparam logic [7:0] REG_STATUS          = 8'h01;
    localparam logic [7:0] REG_LM_SCALE        = 8'h02;
    localparam logic [7:0] REG_WORD_PENALTY    = 8'h03;
    localparam logic [7:0] REG_PRUNE_THRESHOLD = 8'h04;
    localparam logic [7:0] REG_ROOT_START      = 8'h05;
    localparam logic [7:0] REG_FRAMES          = 8'h10;
    localparam logic [7:0] REG_RX_DROPS        = 8'h11;
    localparam logic [7:0] REG_CLOSED_DROPS    = 8'h12;
    localparam logic [7:0] REG_RESET_DROPS     = 8'h13;
    localparam logic [7:0] REG_FORCED          = 8'h14;
    localparam logic [7:0] REG_ABORTED         = 8'h15;

    // =======================================================================
    // Ring side
    // =======================================================================

    logic [47:0] shift;
    logic [47:0] command;
    logic [47:0] reply;
    logic [47:0] reply_hold;
    logic        request_toggle;
    logic        request_seen;
    logic        taken_sync;
    logic        command_free;
    logic        answer_toggle;
    logic        answer_sync;
    logic        answer_seen;

    // The clk side returns request_seen once it has copied the command.
    // A command is taken from the ring only when the previous one has been
    // copied, so command never changes while the clk side may capture it.
    // At the legal load spacing the copy is always made in time.
    sync_bit u_taken_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (request_seen),
        .q     (taken_sync)
    );

    assign command_free = taken_sync == request_toggle;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift          <= '0;
            request_toggle <= 1'b0;
        end else if (ring_load) begin
            shift          <= reply;
            if (command_free) begin
                request_toggle <= ~request_toggle;
            end
        end else begin
            shift          <= {shift[46:0], ring_din};
        end
    end

    assign ring_dout = shift[47];

    // command held for the clk side until it has been copied
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            command <= '0;
        end else if (ring_load & command_free) begin
            command <= shift;
        end
    end

    sync_bit u_answer_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (answer_toggle),
        .q     (answer_sync)
    );

    // reset value carries status 0, the reply before any command
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reply       <= '0;
            answer_seen <= 1'b0;
        end else if (answer_sync != answer_seen) begin
            reply       <= reply_hold;
            answer_seen <= answer_sync;
        end
    end

    // =======================================================================
    // Core side
    // =======================================================================

    logic        request_sync;
    logic        execute;
    logic        waiting;
    logic        clearing;
    logic [47:0] current;
    logic [3:0]  op;
    logic [11:0] address;
    logic [31:0] data;

    sync_bit u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    assign op      = current[47:44];
    assign address = current[43:32];
    assign data    = current[31:0];

    // command capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current <= '0;
        end else if ((request_sync != request_seen) & ~execute & ~waiting) begin
            current <= command;
        end
    end

    // -----------------------------------------------------------------------
    // Register read
    // -----------------------------------------------------------------------

    logic [15:0] rx_drops_sync;
    logic [15:0] rx_drops;
    logic [31:0] read_data;

    for (genvar i = 0; i < 16; i++) begin : g_drops_sync
        sync_bit u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (rx_drops_gray[i]),
            .q     (rx_drops_sync[i])
        );
    end

    always_comb begin
        for (int i = 0; i < 16; i++) begin
            rx_drops[i] = ^(rx_drops_sync >> i);
        end
    end

    always_comb begin
        case (address[7:0])
            REG_CONTROL:         read_data = {31'd0, hold};
            REG_STATUS:          read_data = {28'd0, bist_fail, bist_done, bist_active, hold & status_idle};
            REG_LM_SCALE:        read_data = {27'd0, lm_scale};
            REG_WORD_PENALTY:    read_data = {24'd0, word_penalty};
            REG_PRUNE_THRESHOLD: read_data = {19'd0, prune_threshold};
            REG_ROOT_START:      read_data = {20'd0, root_start};
            REG_FRAMES:          read_data = {16'd0, cnt_frames};
            REG_RX_DROPS:        read_data = {16'd0, rx_drops};
            REG_CLOSED_DROPS:    read_data = {16'd0, cnt_closed_drops};
            REG_RESET_DROPS:     read_data = {16'd0, cnt_reset_drops};
            REG_FORCED:          read_data = {16'd0, cnt_forced};
            REG_ABORTED:         read_data = {16'd0, cnt_aborted};
            default:             read_data = '0;
        endcase
    end

    // -----------------------------------------------------------------------
    // Command decode
    // -----------------------------------------------------------------------

    logic       table_op;
    logic       table_write;
    logic [1:0] table_sel;
    logic       table_blocked;

    always_comb begin
        table_op    = 1'b1;
        table_write = 1'b0;
        table_sel   = SEL_TRIE;
        case (op)
            OP_WRITE_TRIE: begin
                table_write = 1'b1;
            end
            OP_READ_TRIE: begin
                table_write = 1'b0;
            end
            OP_WRITE_BIGRAM: begin
                table_write = 1'b1;
                table_sel   = SEL_BIGRAM;
            end
            OP_READ_BIGRAM: begin
                table_sel   = SEL_BIGRAM;
            end
            OP_WRITE_UNIGRAM: begin
                table_write = 1'b1;
                table_sel   = SEL_UNIGRAM;
            end
            OP_READ_UNIGRAM: begin
                table_sel   = SEL_UNIGRAM;
            end
            OP_CLEAR_TABLES: begin
                table_write = 1'b1;
                table_sel   = SEL_CLEAR;
            end
            default: begin
                table_op    = 1'b0;
            end
        endcase
    end

    // Tables are refused here while the decoder cannot answer them, during
    // its own reset or BIST, while a clear runs, and when hold is low.
    assign table_blocked = ~hold | core_reset | bist_active | clearing;

    // -----------------------------------------------------------------------
    // Execution and reply
    // -----------------------------------------------------------------------

    logic        finish;
    logic [3:0]  finish_status;
    logic [31:0] finish_data;

    always_comb begin
        finish        = 1'b0;
        finish_status = ST_DONE;
        finish_data   = '0;
        if (execute) begin
            if (table_op) begin
                finish        = table_blocked;
                finish_status = ST_REJECTED;
            end else begin
                finish = 1'b1;
                if (op == OP_READ_REG) begin
                    finish_data = read_data;
                end else if ((op != OP_NOP) & (op != OP_WRITE_REG) & (op != OP_CORE_RESET)) begin
                    finish_status = ST_UNKNOWN;
                end
            end
        end else if (waiting & (table_sel == SEL_CLEAR)) begin
            // A clear is answered once the table port has taken or refused
            // it, and then runs on its own.
            finish = tbl_taken | tbl_reject;
            if (tbl_reject) begin
                finish_status = ST_REJECTED;
            end
        end else if (waiting & (tbl_ack | tbl_reject)) begin
            finish = 1'b1;
            if (tbl_reject) begin
                finish_status = ST_REJECTED;
            end else if (table_write) begin
                finish_data = '0;
            end else if (table_sel == SEL_UNIGRAM) begin
                finish_data = {16'd0, tbl_rdata[15:0]};
            end else begin
                finish_data = tbl_rdata;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen  <= 1'b0;
            execute       <= 1'b0;
            waiting       <= 1'b0;
            clearing      <= 1'b0;
            tbl_req       <= 1'b0;
            tbl_we        <= 1'b0;
            tbl_sel       <= SEL_TRIE;
            answer_toggle <= 1'b0;
        end else begin
            tbl_req <= 1'b0;
            execute <= 1'b0;
            if ((request_sync != request_seen) & ~execute & ~waiting) begin
                request_seen <= request_sync;
                execute      <= 1'b1;
            end
            if (execute & table_op & ~table_blocked) begin
                tbl_req <= 1'b1;
                tbl_we  <= table_write;
                tbl_sel <= table_sel;
                waiting <= 1'b1;
            end
            if (finish) begin
                waiting       <= 1'b0;
                answer_toggle <= ~answer_toggle;
            end
            // The running clear ends with the table port's acknowledge, or
            // with its refusal when a core reset or BIST cuts it short. No
            // other table request is made while it runs.
            if (waiting & (table_sel == SEL_CLEAR) & tbl_taken) begin
                clearing <= 1'b1;
            end else if (clearing & (tbl_ack | tbl_reject)) begin
                clearing <= 1'b0;
            end
        end
    end

    // reply data settles with the toggle and is sampled two ring cycles later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_hold <= '0;
        end else if (finish) begin
            reply_hold <= {finish_status, address, finish_data};
        end
    end

    assign tbl_addr  = address;
    assign tbl_wdata = data;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    logic register_write;

    assign register_write = execute & (op == OP_WRITE_REG);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold            <= 1'b0;
            lm_scale        <= 5'h08;
            word_penalty    <= 8'h00;
            prune_threshold <= 13'h1FFF;
            root_start      <= 12'h000;
        end else if (register_write) begin
            case (address[7:0])
                REG_CONTROL:         hold            <= data[0];
                REG_LM_SCALE:        lm_scale        <= data[4:0];
                REG_WORD_PENALTY:    word_penalty    <= data[7:0];
                REG_PRUNE_THRESHOLD: prune_threshold <= data[12:0];
                REG_ROOT_START:      root_start      <= data[11:0];
                default:             begin end
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // Core reset
    // -----------------------------------------------------------------------

    logic [5:0] reset_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_reset  <= 1'b0;
            reset_count <= '0;
        end else if (execute & (op == OP_CORE_RESET)) begin
            core_reset  <= 1'b1;
            reset_count <= 6'd63;
        end else if (core_reset) begin
            core_reset  <= reset_count != 6'd0;
            reset_count <= reset_count - 6'd1;
        end
    end

    // low through rst_n and core reset, for the receiver's ready
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= ~core_reset;
        end
    end

endmodule
