// ===========================================================================
// rx_receiver.sv : west input receiver and frame buffer writer
// ===========================================================================

module rx_receiver (
    input  logic        rx_clk,
    input  logic        rst_n,

    // west pins
    input  logic        rx_valid,
    input  logic        rx_first,
    input  logic [7:0]  rx_data,
    output logic        rx_ready,

    // frame buffer port A
    output logic        fb_req,
    output logic        fb_we,
    output logic [7:0]  fb_addr,
    output logic [31:0] fb_wdata,

    // frame pointers
    output logic [5:0]  wr_gray,
    output logic [5:0]  hdr_gray,
    input  logic [5:0]  rd_gray,

    // holds
    input  logic        core_ready,
    input  logic        bist_hold_rx,
    input  logic        bist_mode_rx,
    output logic        idle,

    // drop counter, Gray coded for the ring
    output logic [15:0] drops_gray
);

    localparam logic [4:0]  FINAL_INDEX = 5'd29;
    localparam logic [31:0] ABORT_WORD  = 32'h0001_0000;

    // -----------------------------------------------------------------------
    // Synchronizers from the clk domain
    // -----------------------------------------------------------------------

    logic [5:0] rd_gray_sync;
    logic [5:0] rd_bin;
    logic       core_ready_sync;

    for (genvar i = 0; i < 6; i++) begin : g_rd_sync
        sync_bit u_sync (
            .clk   (rx_clk),
            .rst_n (rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_sync[i])
        );
    end

    sync_bit u_core_ready_sync (
        .clk   (rx_clk),
        .rst_n (rst_n),
        .d     (core_ready),
        .q     (core_ready_sync)
    );

    always_comb begin
        for (int i = 0; i < 6; i++) begin
            rd_bin[i] = ^(rd_gray_sync >> i);
        end
    end

    // -----------------------------------------------------------------------
    // Byte classification at the pins
    // -----------------------------------------------------------------------

    logic       in_frame;
    logic       discarding;
    logic [4:0] index;
    logic [5:0] slot_bin;

    logic header;
    logic accept;
    logic reject;
    logic data_byte;
    logic take_byte;
    logic swallow;
    logic stray;
    logic abort;
    logic word0_written;
    logic mark;
    logic early_abort;
    logic word_done;
    logic frame_done;

    assign header        = rx_valid & rx_first;
    assign accept        = header & rx_ready & ~bist_hold_rx;
    assign reject        = header & ~accept;
    assign data_byte     = rx_valid & ~rx_first;
    assign take_byte     = data_byte & in_frame & ~bist_hold_rx;
    assign swallow       = data_byte & ~take_byte & (in_frame | discarding);
    assign stray         = data_byte & ~in_frame & ~discarding;
    assign abort         = in_frame & ~take_byte;
    assign word0_written = index > 5'd3;
    assign mark          = abort & word0_written;
    assign early_abort   = abort & ~word0_written;
    assign word_done     = take_byte & ((index[1:0] == 2'd3) | (index == FINAL_INDEX));
    assign frame_done    = take_byte & (index == FINAL_INDEX);

    // -----------------------------------------------------------------------
    // Frame state
    // -----------------------------------------------------------------------

    // A frame that is swallowed after a rejected header or a BIST abort keeps
    // counting its bytes, so that its remaining bytes are not taken as stray.
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame   <= 1'b0;
            discarding <= 1'b0;
            index      <= '0;
        end else if (header) begin
            in_frame   <= accept;
            discarding <= reject;
            index      <= 5'd1;
        end else if (take_byte) begin
            in_frame   <= ~frame_done;
            index      <= index + 5'd1;
        end else if (swallow) begin
            in_frame   <= 1'b0;
            discarding <= index != FINAL_INDEX;
            index      <= index + 5'd1;
        end else if (!rx_valid) begin
            in_frame   <= 1'b0;
            discarding <= 1'b0;
        end
    end

    // slot being filled
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_bin <= '0;
        end else if (frame_done | mark) begin
            slot_bin <= slot_bin + 6'd1;
        end
    end

    // -----------------------------------------------------------------------
    // Word packing and frame buffer writes
    // -----------------------------------------------------------------------

    logic [31:0] assembly;
    logic        mark_write;

    // Loading lane 0 clears the upper lanes, which leaves word 7 zero above
    // posterior 28.
    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembly <= '0;
        end else if (accept | (take_byte & (index[1:0] == 2'd0))) begin
            assembly <= {24'h0, rx_data};
        end else if (take_byte) begin
            // Lanes are written one by one: a variable part-select here was
            // simulated wrongly after Yosys wrote it back out as Verilog.
            case (index[1:0])
                2'd1:    assembly[15:8]  <= rx_data;
                2'd2:    assembly[23:16] <= rx_data;
                2'd3:    assembly[31:24] <= rx_data;
                default: assembly[7:0]   <= rx_data;
            endcase
        end
    end

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            fb_req     <= 1'b0;
            mark_write <= 1'b0;
            fb_addr    <= '0;
        end else begin
            fb_req     <= word_done | mark;
            mark_write <= mark;
            if (mark) begin
                fb_addr <= {slot_bin[4:0], 3'd7};
            end else if (word_done) begin
                fb_addr <= {slot_bin[4:0], index[4:2]};
            end
        end
    end

    assign fb_we    = fb_req;
    assign fb_wdata = mark_write ? ABORT_WORD : assembly;

    // -----------------------------------------------------------------------
    // Frame and header pointers
    // -----------------------------------------------------------------------

    // Pointers move one cycle after the write edge, so the word is in the
    // array before the read side can see it.
    logic       wrote_first;
    logic       wrote_last;
    logic [5:0] wr_bin;
    logic [5:0] hdr_bin;
    logic [5:0] wr_bin_next;
    logic [5:0] hdr_bin_next;

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            wrote_first <= 1'b0;
            wrote_last  <= 1'b0;
        end else begin
            wrote_first <= fb_req & (fb_addr[2:0] == 3'd0);
            wrote_last  <= fb_req & (fb_addr[2:0] == 3'd7);
        end
    end

    assign wr_bin_next  = wr_bin + {5'd0, wrote_last};
    assign hdr_bin_next = hdr_bin + {5'd0, wrote_first};

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_bin   <= '0;
            hdr_bin  <= '0;
            wr_gray  <= '0;
            hdr_gray <= '0;
        end else begin
            wr_bin   <= wr_bin_next;
            hdr_bin  <= hdr_bin_next;
            wr_gray  <= wr_bin_next ^ (wr_bin_next >> 1);
            hdr_gray <= hdr_bin_next ^ (hdr_bin_next >> 1);
        end
    end

    // -----------------------------------------------------------------------
    // Ready
    // -----------------------------------------------------------------------

    // The slot count is taken before this edge, and the pins only add or
    // remove one slot, so the compare stays off the input path.
    logic [5:0] taken;
    logic       grow;
    logic       shrink;
    logic       room;

    assign taken  = slot_bin - rd_bin + {5'd0, in_frame};
    assign grow   = accept & ~early_abort;
    assign shrink = early_abort & ~accept;

    always_comb begin
        if (grow) begin
            room = taken < 6'd31;
        end else if (shrink) begin
            room = 1'b1;
        end else begin
            room = taken < 6'd32;
        end
    end

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_ready <= 1'b0;
        end else begin
            // low from the synchronized BIST mode on, which is never later
            // than core_ready_sync after rst_n, until BIST releases its hold
            rx_ready <= room & core_ready_sync & ~bist_mode_rx & ~bist_hold_rx;
        end
    end

    assign idle = ~in_frame & ~fb_req;

    // -----------------------------------------------------------------------
    // Drop counter
    // -----------------------------------------------------------------------

    // An abort and a rejected header can fall in one cycle. The second drop
    // is owed to the next cycle, so the Gray count moves one step at a time.
    // Events are registered first to keep the counter off the input path.
    logic [1:0]  drop_events;
    logic [1:0]  drop_total;
    logic        drop_owed;
    logic [15:0] drops;
    logic [15:0] drops_next;

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_events <= '0;
        end else begin
            drop_events <= {1'b0, abort} + {1'b0, reject} + {1'b0, stray};
        end
    end

    assign drop_total = drop_events + {1'b0, drop_owed};
    assign drops_next = drops + {15'd0, (drop_total != 2'd0) & (drops != 16'hFFFF)};

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_owed  <= 1'b0;
            drops      <= '0;
            drops_gray <= '0;
        end else begin
            drop_owed  <= drop_total > 2'd1;
            drops      <= drops_next;
            drops_gray <= drops_next ^ (drops_next >> 1);
        end
    end

endmodule
