// ===========================================================================
// epoch_prep.sv : epoch context, merge parent and stay candidate
// ===========================================================================

module epoch_prep
    import decoder_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,

    // launch one epoch ahead
    input  logic              launch,
    input  logic [3:0]        launch_slot,
    input  logic              launch_first,
    input  logic              short_ok,
    output logic              short_start,
    input  logic              context_load,

    // frame
    input  prefix_t [15:0]    bank,
    input  logic [28:0][7:0]  post,
    input  logic              eou,
    input  logic [11:0]       floor,
    input  logic              last_valid,
    input  logic [9:0]        last_word,
    input  logic [7:0]        last_backoff,

    // words the write-back has still to push into the bank
    input  logic [15:0]       pend_valid,
    input  logic [15:0][9:0]  pend_word,
    input  logic [15:0][7:0]  pend_backoff,

    // word-end context of the slot in fetch
    input  logic [3:0]        fetch_slot,
    output logic              fetch_context_valid,
    output logic [9:0]        fetch_context_word,
    output logic [7:0]        fetch_context_backoff,

    // language model, term four cycles after the request
    output logic              lm_req,
    output logic              lm_context_valid,
    output logic [9:0]        lm_context_word,
    output logic [7:0]        lm_context_backoff,
    output logic [9:0]        lm_word,
    input  logic [15:0]       lm_term,

    output context_t          context_now
);

    typedef struct packed {
        logic [3:0]  slot;
        logic [11:0] pb;
        logic [11:0] pnb;
        logic [4:0]  sym;
        logic [5:0]  look;
        logic [11:0] merge_pb;
        logic [11:0] merge_pnb;
        logic [4:0]  merge_sym;
        logic        merge;
        logic        lookup;
        logic        short_path;
        lse_mid_t    own_mid;
        lse_mid_t    merge_mid;
        logic [11:0] total;
        logic [11:0] merge_total;
        logic [11:0] stay_pb;
        logic [11:0] repeat_pnb;
        logic [11:0] merged;
        logic [11:0] word_base;
        lse_mid_t    stay_mid;
        logic [11:0] stay_pnb;
        logic [11:0] stay_total;
        logic [12:0] key;
    } prep_t;

    prep_t [11:0] stage;
    prep_t first;
    logic [16:0] merge_sum;


    // context of a record: newest word, else the last released word
    function automatic logic [18:0] context_of(input prefix_t record, input logic valid,
                                               input logic [9:0] word, input logic [7:0] backoff);
        if (record.count == 2'd2) begin
            return {1'b1, record.word1, record.backoff};
        end
        if (record.count == 2'd1) begin
            return {1'b1, record.word0, record.backoff};
        end
        return {valid, word, backoff};
    endfunction

    // A word waiting for its push is the newest word of its record.
    always_comb begin
        {fetch_context_valid, fetch_context_word, fetch_context_backoff} =
            context_of(bank[fetch_slot], last_valid, last_word, last_backoff);
        if (pend_valid[fetch_slot]) begin
            {fetch_context_valid, fetch_context_word, fetch_context_backoff} =
                {1'b1, pend_word[fetch_slot], pend_backoff[fetch_slot]};
        end
    end

    // record of the launched slot
    logic    own_valid;
    logic    own_short;
    logic [3:0] own_slot;
    prefix_t own;
    logic    own_pend;
    logic [9:0] own_pend_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_valid <= 1'b0;
            own_short <= 1'b0;
        end else begin
            own_valid <= launch;
            own_short <= launch && launch_first && short_ok;
        end
    end

    // merge parent: the last stay record with the same parent
    logic [3:0]  merge_slot;
    logic        merge_found;
    logic [3:0]  search_slot;
    logic        search_found;
    logic [3:0]  launch_parent;

    assign launch_parent = bank[launch_slot].parent;

    always_comb begin
        search_found = 1'b0;
        search_slot = 4'd0;
        for (int slot = 0; slot < 16; slot++) begin
            if (bank[slot].count != COUNT_EMPTY && bank[slot].stay && bank[slot].parent == launch_parent) begin
                search_found = 1'b1;
                search_slot = 4'(slot);
            end
        end
    end

    always_ff @(posedge clk) begin
        own <= bank[launch_slot];
        own_pend <= pend_valid[launch_slot];
        own_pend_word <= pend_word[launch_slot];
        own_slot <= launch_slot;
        merge_found <= search_found;
        merge_slot <= search_slot;
    end

    // stage 0: merge parent fields
    logic [18:0] merge_context;
    logic [18:0] merge_context_next;
    logic [9:0]  newest_word;
    logic [9:0]  newest_next;

    assign merge_context_next = context_of(bank[merge_slot], last_valid, last_word, last_backoff);
    always_comb begin
        newest_next = (own.count == 2'd2) ? own.word1 : own.word0;
        if (own_pend) begin
            newest_next = own_pend_word;
        end
    end

    always_comb begin
        first = '0;
        first.slot = own_slot;
        first.pb = own.pb;
        first.pnb = own.pnb;
        first.sym = own.sym;
        first.look = own.look;
        first.merge_pb = bank[merge_slot].pb;
        first.merge_pnb = bank[merge_slot].pnb;
        first.merge_sym = bank[merge_slot].sym;
        first.merge = merge_found && !own.stay && own.count != COUNT_EMPTY;
        first.lookup = first.merge && own.sym == SYM_SPACE;
        first.short_path = own_short && !first.lookup;
    end

    assign short_start = first.short_path;


    always_ff @(posedge clk) begin
        merge_context <= merge_context_next;
        newest_word <= newest_next;
    end

    assign lm_req = stage[0].lookup;
    assign {lm_context_valid, lm_context_word, lm_context_backoff} = merge_context;
    assign lm_word = newest_word;

    // stages 1 to 11
    function automatic logic [7:0] post_of(input logic [28:0][7:0] values, input logic [4:0] sym);
        if (sym > 5'd28) begin
            return 8'd0;
        end
        return values[sym];
    endfunction

    prep_t [11:1] next;

    // scores of the bank are kept before renormalization
    function automatic logic [11:0] renorm(input logic [11:0] score, input logic [11:0] amount);
        return (score == INF) ? INF : score - amount;
    endfunction

    always_comb begin
        for (int n = 1; n < 12; n++) begin
            next[n] = stage[n-1];
        end

        next[1].pb = renorm(stage[0].pb, floor);
        next[1].pnb = renorm(stage[0].pnb, floor);
        next[1].merge_pb = renorm(stage[0].merge_pb, floor);
        next[1].merge_pnb = renorm(stage[0].merge_pnb, floor);
        next[1].own_mid = lse_first(next[1].pb, next[1].pnb);
        next[1].merge_mid = lse_first(next[1].merge_pb, next[1].merge_pnb);

        next[2].total = lse_second(stage[1].own_mid);
        next[2].merge_total = lse_second(stage[1].merge_mid);

        next[3].stay_pb = sat_add(stage[2].total, {4'd0, post[0]});
        next[3].repeat_pnb = (stage[2].sym == 5'd0) ? INF : sat_add(stage[2].pnb, {4'd0, post_of(post, stage[2].sym)});
        // p(28) is waived at end of utterance in the merge of a word end,
        // as in its word-end child below
        next[3].merged = sat_add((stage[2].sym == stage[2].merge_sym) ? stage[2].merge_pb : stage[2].merge_total,
                                 (eou && stage[2].sym == 5'd28) ? 12'd0 : {4'd0, post_of(post, stage[2].sym)});
        next[3].word_base = eou ? stage[2].total : sat_add(stage[2].total, {4'd0, post[28]});

        merge_sum = {2'd0, stage[5].merged, 3'd0} + {1'b0, lm_term};
        if (stage[5].lookup) begin
            next[6].merged = (merge_sum[16:3] >= 14'd4095) ? INF : merge_sum[14:3];
        end

        next[7].stay_mid = stage[6].merge ? lse_first(stage[6].repeat_pnb, stage[6].merged)
                                          : {1'b1, stage[6].repeat_pnb, 3'd0};

        next[8].stay_pnb = lse_second(stage[7].stay_mid);

        next[9].stay_mid = lse_first(stage[8].stay_pb, stage[8].stay_pnb);

        next[10].stay_total = lse_second(stage[9].stay_mid);

        next[11].key = key_of(stage[10].stay_total, stage[10].look);
    end

    // only the first stage is reset, the later ones carry data
    prep_t        stage_head;
    prep_t [11:1] stage_tail;

    assign stage = {stage_tail, stage_head};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_head <= '0;
        end else begin
            stage_head <= own_valid ? first : '0;
        end
    end

    // The first epoch of a frame skips stages 3 to 5 when it has no
    // language-model lookup, so its fetch starts three cycles earlier.
    always_ff @(posedge clk) begin
        for (int n = 1; n < 12; n++) begin
            stage_tail[n] <= next[n];
        end
        if (stage[2].short_path) begin
            stage_tail[6] <= next[3];
        end
    end

    // context for the lanes, read from the bank a stage ahead of the load
    prefix_t     record;
    logic        designated;
    logic [31:0] suppress;
    prefix_t     record_q;
    logic [31:0] suppress_q;
    context_t    context_next;

    assign record = bank[stage[10].slot];

    // the parent searched for is taken from the bank a stage early
    logic [3:0] suppress_parent;
    logic       suppress_stay;
    logic [3:0] suppress_slot;

    always_ff @(posedge clk) begin
        suppress_parent <= bank[stage[9].slot].parent;
        suppress_stay <= bank[stage[9].slot].stay;
        suppress_slot <= stage[9].slot;
    end

    always_comb begin
        designated = suppress_stay;
        for (int slot = 0; slot < 16; slot++) begin
            if (slot > suppress_slot && bank[slot].count != COUNT_EMPTY && bank[slot].stay
                && bank[slot].parent == suppress_parent) begin
                designated = 1'b0;
            end
        end
        suppress = '0;
        for (int slot = 0; slot < 16; slot++) begin
            if (designated && bank[slot].count != COUNT_EMPTY && !bank[slot].stay
                && bank[slot].parent == suppress_parent) begin
                suppress[bank[slot].sym] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        record_q <= record;
        suppress_q <= suppress;
    end

    always_comb begin
        context_next.stay_pb = stage[11].stay_pb;
        context_next.stay_pnb = stage[11].stay_pnb;
        context_next.stay_key = stage[11].key;
        context_next.base_same = renorm(record_q.pb, floor);
        context_next.base_other = stage[11].total;
        context_next.word_base = stage[11].word_base;
        context_next.sym = record_q.sym;
        context_next.suppress = suppress_q;
        context_next.slot = stage[11].slot;
        context_next.start = record_q.start;
        context_next.look = record_q.look;
    end

    always_ff @(posedge clk) begin
        if (context_load) begin
            context_now <= context_next;
        end
    end

endmodule
