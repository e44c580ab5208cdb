// ===========================================================================
// beam_writeback.sv : survivors, merges, releases, pushes and records
// ===========================================================================

module beam_writeback
    import decoder_pkg::*;
#(
    parameter int LANES = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    flush,

    // frame
    input  logic                    start,
    input  logic                    start_empty,
    input  logic [4:0]              start_channel,
    input  logic                    start_eou,
    input  logic [1:0]              start_old_bank,
    input  logic [1:0]              start_new_bank,

    // sorter
    input  logic [15:0][12:0]       list_key,
    input  logic [15:0][4:0]        list_handle,
    input  cand_t [16+LANES-1:0]    payload,
    input  logic                    disturb_valid,
    input  logic [3:0]              disturb_place,
    input  logic                    list_settled,
    input  logic                    record_hold,

    // working beam
    input  prefix_t [2:0][15:0]     banks,
    output logic [1:0]              write_bank,
    output logic [15:0]             write_mask,
    output logic [15:0]             write_empty,
    output prefix_t                 write_record,
    output prefix_t                 write_record_odd,
    output logic                    score_valid,
    output logic [3:0]              score_slot,
    output logic [11:0]             score_pb,
    output logic [11:0]             score_pnb,

    // history
    output logic                    history_req,
    output logic                    history_we,
    output logic [4:0]              history_entry,
    output logic [9:0]              history_word,
    output logic [7:0]              history_backoff,
    input  logic [9:0]              read_word,
    input  logic [7:0]              read_backoff,
    output logic [31:0]             named,
    input  logic [4:0]              free_entry,
    output logic                    close_set,
    output logic                    last_set,
    output logic [9:0]              last_word,
    output logic [7:0]              last_backoff,
    output logic [4:0]              channel_now,

    // words not yet pushed, for the next frame of the channel
    output logic [15:0]             pend_valid,
    output logic [15:0][9:0]        pend_word,
    output logic [15:0][7:0]        pend_backoff,
    output logic [1:0]              pend_bank,

    // beam store
    output logic                    beam_req,
    output logic [8:0]              beam_addr,
    output logic [63:0]             beam_wdata,

    // progress
    output logic                    sorter_free,
    output logic                    beam_ready,
    output logic                    release_busy,
    output logic [11:0]             beam_floor,
    output logic                    busy,
    output logic                    forced_pulse,
    output logic                    record_pulse,

    // record bytes
    output logic                    rec_valid,
    output logic                    rec_first,
    output logic [7:0]              rec_byte,
    input  logic                    rec_ready,
    output logic                    rec_pending
);

    typedef enum logic [3:0] {
        ST_IDLE,
        ST_COPY,
        ST_EOU,
        ST_MERGE,
        ST_FORCED,
        ST_FLOOR,
        ST_COMPACT,
        ST_PUSH,
        ST_PUSH_WRITE,
        ST_RELEASE,
        ST_RELEASE_READ,
        ST_RECORD,
        ST_STREAM,
        ST_FINAL
    } state_t;

    state_t state;

    // =======================================================================
    // Frame taken at the start
    // =======================================================================

    logic [4:0] channel;
    logic       eou;
    logic       empty;
    logic [1:0] old_bank;
    logic [1:0] new_bank;
    logic [3:0][1:0] count_bank;
    logic [7:0][1:0] slot_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel <= '0;
            eou <= 1'b0;
            empty <= 1'b0;
            old_bank <= '0;
            new_bank <= '0;
            count_bank <= '0;
            slot_bank <= '0;
        end else if (start && state == ST_IDLE) begin
            channel <= start_channel;
            eou <= start_eou;
            empty <= start_empty;
            old_bank <= start_old_bank;
            new_bank <= start_new_bank;
            count_bank <= {4{start_new_bank}};
            slot_bank <= {8{start_new_bank}};
        end
    end

    prefix_t [15:0] wbank;
    prefix_t        read_record;
    logic [3:0]     read_slot;

    // The records are selected by copies of the bank select, one for each
    // pair of slots. A single select fanned out to the whole bank, and its
    // buffer tree (thirteen buffers, 3.8 ns) led the placed paths into the
    // release decision, the history request and the floor.
    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            wbank[slot] = banks[slot_bank[slot / 2]][slot];
        end
    end

    assign read_record = wbank[read_slot];

    // The slots' count fields come through copies of the bank select, one
    // for each group of four slots. new_bank drove the whole record
    // multiplexer, and in the sign-off of run 26 its fanout tree (five
    // buffers, 1.9 ns) sat on the paths from the count fields through the
    // forced release and the history request to the scheduler, which missed
    // setup by 1.279 ns at the slow corner. A single copy still took five
    // buffers in series in run 29 (-0.486 ns), so each copy now drives no
    // more than eight multiplexer bits. Every copy holds the value of
    // new_bank, and the synthesis hook keeps them from being merged.
    logic [15:0][1:0] wcount;

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            wcount[slot] = banks[count_bank[slot / 4]][slot].count;
        end
    end
    assign channel_now = channel;
    assign pend_bank = new_bank;

    // =======================================================================
    // Survivor state
    // =======================================================================

    pending_t [15:0] pending;
    logic [4:0]      count;
    logic [4:0]      total;
    logic [11:0]     floor;
    logic [4:0]      index;
    logic [15:0]     keep;
    logic            keep_shift;
    logic            duplicate;
    logic            first_valid;
    logic [15:0]     target_valid;
    logic [15:0][3:0] target_slot;
    logic [15:0]     live;
    logic [3:0]      merge_next;
    logic            merge_valid;
    logic [3:0]      merge_to;
    logic            write_valid;
    logic [3:0]      write_index;
    logic [3:0]      write_to;
    logic [15:0]     write_clear;
    logic            merge_step;
    logic [1:0]      wait_count;
    logic [1:0]      offset;
    logic            release_pending;
    logic            release_known;
    logic            recorded;
    logic            handed;
    logic [1:0]      forced_wait;
    logic [4:0]      release_entry;

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            pend_valid[slot] = pending[slot].valid && state != ST_IDLE;
            pend_word[slot] = pending[slot].word;
            pend_backoff[slot] = pending[slot].backoff;
        end
    end

    // released words for the record
    logic [1:0]      words;
    logic [2:0][9:0] released_word;
    logic [2:0]      released_forced;

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            pend_valid[slot] = pending[slot].valid && state != ST_IDLE;
            pend_word[slot] = pending[slot].word;
            pend_backoff[slot] = pending[slot].backoff;
        end
    end

    function automatic prefix_t shifted(input prefix_t record);
        prefix_t result;
        result = record;
        result.entry0 = (record.count == 2'd2) ? record.entry1 : 5'd0;
        result.word0 = (record.count == 2'd2) ? record.word1 : 10'd0;
        result.entry1 = 5'd0;
        result.word1 = 10'd0;
        result.count = record.count - 2'd1;
        return result;
    endfunction

    function automatic prefix_t renormed(input prefix_t record, input logic [11:0] amount);
        prefix_t result;
        result = record;
        if (record.pb != INF) begin
            result.pb = record.pb - amount;
        end
        if (record.pnb != INF) begin
            result.pnb = record.pnb - amount;
        end
        return result;
    endfunction

    function automatic logic [11:0] lower(input logic [11:0] a, input logic [11:0] b);
        return (a < b) ? a : b;
    endfunction

    function automatic logic [11:0] min3(input logic [11:0] a, input logic [11:0] b, input logic [11:0] c);
        logic [11:0] low;
        low = (a < b) ? a : b;
        return (c < low) ? c : low;
    endfunction

    // =======================================================================
    // Survivor source: sorter in the copy, target bank in the merge pass
    // =======================================================================

    logic     gather_valid;
    prefix_t  gather_record;
    pending_t gather_pending;
    logic     next_valid;
    prefix_t  next_record;
    pending_t next_pending;

    // The parent record is selected in each bank before the bank is chosen,
    // which keeps the mux at the width of one record.
    // The candidate is read from the sorter a cycle before its parent
    // record, to split the path through the handle, payload and bank muxes.
    cand_t      cand;
    cand_t      cand_q;
    prefix_t    parent_q;
    logic       eou_step;
    logic       cand_valid;
    logic       copy_valid;
    prefix_t    parent;

    // After a restart the copy reads two places a cycle (second lane B).
    logic       double;
    cand_t      cand_b;
    cand_t      cand_q_b;
    logic       cand_valid_b;
    logic       copy_valid_b;
    prefix_t    parent_b;
    logic       gather_valid_b;
    prefix_t    gather_record_b;
    pending_t   gather_pending_b;
    logic       next_valid_b;
    prefix_t    next_record_b;
    pending_t   next_pending_b;

    // The list is shifted by one place for lane B, so that its place is
    // selected by the same index and no adder sits in front of the muxes.
    logic [15:0][4:0]  handle_after;
    logic [15:0][12:0] key_after;

    always_comb begin
        for (int place = 0; place < 15; place++) begin
            handle_after[place] = list_handle[place + 1];
            key_after[place] = list_key[place + 1];
        end
        handle_after[15] = list_handle[15];
        key_after[15] = KEY_NONE;
    end

    assign cand = payload[list_handle[index[3:0]]];
    assign cand_b = payload[handle_after[index[3:0]]];
    // The copy starts before the list is final. An insertion at a place
    // already read sends it back. Once the list has settled, later
    // insertions belong to the next frame.
    logic [4:0] index_q;
    logic       settled_q;
    logic       restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= '0;
            settled_q <= 1'b0;
        end else begin
            index_q <= index;
            settled_q <= list_settled;
        end
    end

    assign restart = state == ST_COPY && disturb_valid && !settled_q && {1'b0, disturb_place} < index;

    assign cand_valid = state == ST_COPY && !index[4] && !empty && list_key[index[3:0]] != KEY_NONE
        && !restart;
    assign cand_valid_b = 1'b0 && double && key_after[index[3:0]] != KEY_NONE;

    always_ff @(posedge clk) begin
        cand_q <= cand;
        cand_q_b <= cand_b;
        parent_q <= parent;
    end

    always_comb begin
        prefix_t [2:0] candidate_parent;
        prefix_t [2:0] candidate_parent_b;
        for (int bank = 0; bank < 3; bank++) begin
            candidate_parent[bank] = banks[bank][cand_q.parent];
            candidate_parent_b[bank] = banks[bank][cand_q_b.parent];
        end
        parent = candidate_parent[old_bank];
        parent_b = candidate_parent_b[old_bank];
    end

    always_comb begin
        if (state == ST_COPY) begin
            next_valid = copy_valid;
            next_record = parent;
            next_record.pb = cand_q.pb;
            next_record.pnb = cand_q.pnb;
            next_record.start = cand_q.start;
            next_record.look = cand_q.look;
            next_record.sym = cand_q.sym;
            next_record.parent = cand_q.parent;
            next_record.stay = cand_q.stay;
            next_pending.valid = cand_q.new_valid;
            next_pending.word = cand_q.new_word;
            next_pending.backoff = cand_q.new_backoff;
        end else begin
            next_valid = 1'b0;
            next_record = read_record;
            next_pending = pending[index[3:0]];
        end
    end

    always_comb begin
        next_valid_b = state == ST_COPY && copy_valid_b;
        next_record_b = parent_b;
        next_record_b.pb = cand_q_b.pb;
        next_record_b.pnb = cand_q_b.pnb;
        next_record_b.start = cand_q_b.start;
        next_record_b.look = cand_q_b.look;
        next_record_b.sym = cand_q_b.sym;
        next_record_b.parent = cand_q_b.parent;
        next_record_b.stay = cand_q_b.stay;
        next_pending_b.valid = cand_q_b.new_valid;
        next_pending_b.word = cand_q_b.new_word;
        next_pending_b.backoff = cand_q_b.new_backoff;
    end

    // text merge compare against the survivors kept so far
    logic        match_any;
    logic [3:0]  match_slot;
    text_t       gather_text;
    text_t       gather_text_b;

    assign gather_text = text_of(gather_record, gather_pending);
    assign gather_text_b = text_of(gather_record_b, gather_pending_b);

    // The equal flags are registered and encoded a cycle later, off the
    // path from the bank select through the compare.
    logic [15:0] equal;
    logic [15:0] equal_q;
    logic        equal_valid;
    logic [3:0]  equal_for;
    logic [15:0] equal_b;
    logic [15:0] equal_q_b;
    logic        equal_pair;
    logic        equal_pair_q;
    logic        equal_valid_b;
    logic        match_any_b;
    logic [3:0]  match_slot_b;

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            equal[slot] = 5'(slot) < count
                && wbank[slot].start == gather_record.start
                && wbank[slot].sym == gather_record.sym
                && text_of(wbank[slot], pending[slot]) == gather_text;
            equal_b[slot] = 5'(slot) < count
                && wbank[slot].start == gather_record_b.start
                && wbank[slot].sym == gather_record_b.sym
                && text_of(wbank[slot], pending[slot]) == gather_text_b;
        end
        equal_pair = gather_record.start == gather_record_b.start
            && gather_record.sym == gather_record_b.sym
            && gather_text == gather_text_b;
    end

    // A second survivor equal to the first of its pair also equals any
    // earlier survivor that the first equals, so the pair flag only
    // decides when the bank has no match.
    always_comb begin
        match_any = equal_q != '0;
        match_slot = '0;
        match_slot_b = equal_for;
        for (int slot = 15; slot >= 0; slot--) begin
            if (equal_q[slot]) begin
                match_slot = 4'(slot);
            end
            if (equal_q_b[slot]) begin
                match_slot_b = 4'(slot);
            end
        end
        match_any_b = equal_q_b != '0 || equal_pair_q;
    end

    // The copy ends with the compare of its last survivor unless that one
    // is a duplicate, whose target the merge pass reads a cycle later.
    logic last_match;

    assign last_match = equal_valid && (match_any || (equal_valid_b && match_any_b));

    // The copy goes back to the first place moved, or to the first slot not
    // yet written, and keeps the slots ahead of it with their merge targets
    // and running floor.
    logic [4:0]       resume;
    logic [15:0]      resume_keep;
    logic [15:0]      resume_targets;
    logic [15:0][11:0] floor_upto;

    always_comb begin
        resume = ({1'b0, disturb_place} < count) ? {1'b0, disturb_place} : count;
        for (int slot = 0; slot < 16; slot++) begin
            resume_keep[slot] = 5'(slot) < resume;
        end
        resume_targets = target_valid;
        if (equal_valid) begin
            resume_targets[equal_for] = match_any;
        end
        if (equal_valid_b) begin
            resume_targets[4'(equal_for + 4'd1)] = match_any_b;
        end
        resume_targets = resume_targets & resume_keep;
    end

    // running floor after the first and the second survivor of a pair
    logic [11:0] floor_first;
    logic [11:0] floor_second;

    assign floor_first = min3(floor, gather_record.pb, gather_record.pnb);
    assign floor_second = lower(floor_first, lower(gather_record_b.pb, gather_record_b.pnb));

    lse_mid_t merge_pb_mid;
    lse_mid_t merge_pnb_mid;
    logic [11:0] merged_pb;
    logic [11:0] merged_pnb;

    assign merged_pb = lse_second(merge_pb_mid);
    assign merged_pnb = lse_second(merge_pnb_mid);

    // The lower merged score of a write is registered and folded into the
    // floor a cycle later, which takes the floor compare off the path
    // through the sum. The hand-over reads the floor with it folded in.
    logic [11:0] merge_floor;
    logic        merge_floor_valid;

    // An absorbed duplicate is left as an empty slot. The candidate order
    // of the next frame is the same as after compaction, because empty
    // slots are skipped and the parent links name the slots in use.
    // Merges run as a two-stage pipeline, one duplicate a cycle. The next
    // duplicate and its target are registered ahead, and the scores of
    // both are read and added before the sum is written. A duplicate whose
    // target is being written waits a cycle.
    prefix_t     merge_target;
    logic [15:0] merge_left;
    logic [15:0] merge_first;
    logic [15:0] merge_bit;

    assign merge_target = wbank[merge_to];
    assign merge_step = merge_valid && !(write_valid && write_to == merge_to);

    // The duplicate in the merge is held as one bit beside its index, so
    // that the search for the next one does not decode the index.
    always_comb begin
        merge_left = target_valid;
        if (merge_valid) begin
            merge_left = target_valid & ~merge_bit;
        end
        merge_next = '0;
        merge_first = '0;
        for (int slot = 15; slot >= 0; slot--) begin
            live[slot] = 5'(slot) < count && wcount[slot] != COUNT_EMPTY;
            if (merge_left[slot]) begin
                merge_next = 4'(slot);
                merge_first = 16'd1 << slot;
            end
        end
        write_clear = '0;
        if (write_valid) begin
            write_clear[write_index] = 1'b1;
        end
    end

    // =======================================================================
    // Forced release, push, release
    // =======================================================================

    logic [15:0] overfull_mask;
    logic [15:0] keep_next;

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            overfull_mask[slot] = live[slot] && wcount[slot] == 2'd2 && pending[slot].valid;
            if (wcount[0] != 2'd0) begin
                keep_next[slot] = live[slot] && wcount[slot] != 2'd0
                    && wbank[slot].word0 == wbank[0].word0;
            end else begin
                keep_next[slot] = live[slot] && !overfull_mask[slot];
            end
        end
    end

    // floor of the kept survivors, one group of four slots a value
    logic [3:0][11:0] kept_floor;
    logic [3:0][11:0] group_floor;
    logic             floor_step;

    logic [15:0][11:0] slot_floor;

    always_comb begin
        for (int slot = 0; slot < 16; slot++) begin
            slot_floor[slot] = keep[slot] ? lower(wbank[slot].pb, wbank[slot].pnb) : INF;
        end
        for (int group = 0; group < 4; group++) begin
            kept_floor[group] = lower(lower(slot_floor[4 * group], slot_floor[4 * group + 1]),
                                      lower(slot_floor[4 * group + 2], slot_floor[4 * group + 3]));
        end
    end

    logic [15:0] push_mask;
    logic [3:0]  push_slot;
    logic [3:0]  push_target;
    logic [4:0]  push_entry;
    logic [31:0] named_now;

    always_comb begin
        push_slot = '0;
        named_now = '0;
        for (int slot = 15; slot >= 0; slot--) begin
            push_mask[slot] = live[slot] && pending[slot].valid;
            if (push_mask[slot]) begin
                push_slot = 4'(slot);
            end
        end
        for (int slot = 0; slot < 16; slot++) begin
            if (live[slot]) begin
                if (wcount[slot] == 2'd1 || wcount[slot] == 2'd2) begin
                    named_now[wbank[slot].entry0] = 1'b1;
                end
                if (wcount[slot] == 2'd2) begin
                    named_now[wbank[slot].entry1] = 1'b1;
                end
            end
        end
    end

    // The allocation mask is registered, with the entry just written added in.
    logic [31:0] named_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            named_q <= '0;
        end else begin
            named_q <= named_now;
            if (state == ST_PUSH_WRITE) begin
                named_q[push_entry] <= 1'b1;
            end
        end
    end

    assign named = named_q;

    // the forced-release and push states are skipped when they have no work
    state_t after_merge;

    always_comb begin
        if ((overfull_mask & ~write_clear) != '0) begin
            after_merge = ST_FORCED;
        end else begin
            after_merge = ST_RELEASE;
        end
    end

    always_comb begin
        read_slot = index[3:0];
        if (state == ST_PUSH_WRITE) begin
            read_slot = push_target;
        end
    end

    // Releases leave the records as they are and raise an offset instead.
    // The stream shifts every record by the offset on its way out. Without
    // a forced release the decision is taken before the pushes, so a word
    // still waiting for its push counts as the newest word of its record.
    logic             release_ok;
    logic [9:0]       release_word;
    logic [1:0]       place;
    logic [15:0][2:0] text_length;
    logic [1:0][2:0]  step_place;
    logic [1:0][15:0][9:0] offset_word;
    logic [1:0][15:0] slot_agrees;
    logic [1:0]       release_match;
    logic             release_step;

    assign place = offset + {1'b0, keep_shift};

    // The words are compared at the place and one place on, and both
    // results are registered, so the decision itself takes no compare.
    // Neither the bank, the pending words nor the place change on the way
    // into the release state, except for the slot that the last merge
    // empties, which counts as agreeing. After a release the compare one
    // place on holds.
    always_comb begin
        for (int step = 0; step < 2; step++) begin
            step_place[step] = {1'b0, place} + 3'(step);
            for (int slot = 0; slot < 16; slot++) begin
                case (step_place[step])
                    3'd0:    offset_word[step][slot] = (wcount[slot] == 2'd0) ? pending[slot].word : wbank[slot].word0;
                    3'd1:    offset_word[step][slot] = (wcount[slot] == 2'd1) ? pending[slot].word : wbank[slot].word1;
                    default: offset_word[step][slot] = pending[slot].word;
                endcase
            end
        end
        for (int slot = 0; slot < 16; slot++) begin
            text_length[slot] = {1'b0, wcount[slot]} + {2'd0, pending[slot].valid};
            for (int step = 0; step < 2; step++) begin
                slot_agrees[step][slot] = !live[slot] || write_clear[slot]
                    || (text_length[slot] > step_place[step]
                        && offset_word[step][slot] == offset_word[step][0]);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_match <= '0;
            release_step <= 1'b0;
        end else begin
            release_match[0] <= slot_agrees[0] == '1;
            release_match[1] <= slot_agrees[1] == '1;
            release_step <= state == ST_RELEASE && release_ok;
        end
    end

    assign release_word = offset_word[0][0];
    assign release_ok = count != 5'd0 && offset != 2'd2 && words != 2'd3
        && (release_step ? release_match[1] : release_match[0]);

    // =======================================================================
    // Record buffer
    // =======================================================================

    logic            record_full;
    logic [2:0]      record_bytes;
    logic [2:0]      record_index;
    logic [6:0][7:0] record_data;
    logic            record_load;
    logic [6:0][7:0] record_next;
    logic [2:0]      record_length;

    // words of the best candidate at the end of an utterance
    logic [1:0]      eou_words;
    logic [2:0][9:0] eou_word;

    always_comb begin
        eou_words = '0;
        eou_word = '0;
        if (first_valid) begin
            eou_words = parent_q.count + {1'b0, cand_q.new_valid};
            eou_word[0] = (parent_q.count == 2'd0) ? cand_q.new_word : parent_q.word0;
            eou_word[1] = (parent_q.count == 2'd1) ? cand_q.new_word : parent_q.word1;
            eou_word[2] = cand_q.new_word;
        end
    end

    // An end-of-utterance record is loaded straight from the best candidate.
    logic [1:0]      record_words;
    logic [2:0][9:0] record_word;
    logic [2:0]      record_forced;

    assign record_words = (state == ST_EOU) ? eou_words : words;
    assign record_word = (state == ST_EOU) ? eou_word : released_word;
    assign record_forced = (state == ST_EOU) ? 3'd0 : released_forced;

    always_comb begin
        record_next = '0;
        record_next[0] = {record_words, eou, channel};
        for (int n = 0; n < 3; n++) begin
            record_next[1 + 2 * n] = {record_forced[n], 5'd0, record_word[n][9:8]};
            record_next[2 + 2 * n] = record_word[n][7:0];
        end
        record_length = 3'd1 + {record_words, 1'b0};
    end

    // =======================================================================
    // Working-beam, history and beam-store writes
    // =======================================================================

    // The working bank keeps its scores as they are and only has its
    // entries shifted in place. The next frame of the channel may start
    // while this pass runs, so it takes the floor with the bank and
    // subtracts it as it reads.
    prefix_t stream_record;
    prefix_t stream_shifted;
    prefix_t stream_hold;

    always_ff @(posedge clk) begin
        stream_hold <= read_record;
    end

    always_comb begin
        stream_shifted = stream_hold;
        if (offset != 2'd0) begin
            stream_shifted = shifted(stream_shifted);
        end
        if (offset == 2'd2) begin
            stream_shifted = shifted(stream_shifted);
        end
        stream_record = renormed(stream_shifted, floor);
    end

    assign beam_floor = merge_floor_valid ? lower(floor, merge_floor) : floor;

    always_comb begin
        write_bank = new_bank;
        write_mask = '0;
        write_empty = '0;
        write_record = gather_record;
        write_record_odd = gather_record;
        score_valid = 1'b0;
        score_slot = target_slot[index[3:0]];
        score_pb = merged_pb;
        score_pnb = merged_pnb;
        history_req = 1'b0;
        history_we = 1'b0;
        history_entry = wbank[0].entry0;
        history_word = pending[push_target].word;
        history_backoff = pending[push_target].backoff;
        beam_req = 1'b0;
        beam_addr = {channel, index[3:0]};
        beam_wdata = {10'd0, COUNT_EMPTY, 52'd0};
        record_load = 1'b0;

        case (state)
            ST_IDLE: begin
                if (start && !start_eou) begin
                    write_bank = start_new_bank;
                    write_empty = '1;
                end
            end

            // a pair goes to one even and one odd slot
            ST_COPY: begin
                if (restart) begin
                    write_empty = ~resume_keep;
                end else if (gather_valid) begin
                    write_mask[count[3:0]] = 1'b1;
                    if (gather_valid_b) begin
                        write_mask[4'(count[3:0] + 4'd1)] = 1'b1;
                        write_record = count[0] ? gather_record_b : gather_record;
                        write_record_odd = count[0] ? gather_record : gather_record_b;
                    end
                end
            end

            ST_MERGE: begin
                score_valid = write_valid;
                score_slot = write_to;
                write_empty[write_index] = write_valid;
            end

            // The state is only entered with an overfull survivor, so the
            // request leaves out the overfull search and its long path.
            ST_FORCED: begin
                history_req = wcount[0] != 2'd0;
            end

            // survivors dropped by a forced release are left as empty slots
            ST_FLOOR: begin
                if (!floor_step) begin
                    write_empty = live & ~keep;
                end
            end

            ST_COMPACT: begin
                write_record = shifted(read_record);
                if (!index[4] && index < count && keep[index[3:0]]) begin
                    write_mask[index[3:0]] = 1'b1;
                end
            end

            // the slot and its entry are chosen a cycle ahead of the write
            ST_PUSH_WRITE: begin
                write_record = read_record;
                write_record.backoff = pending[push_target].backoff;
                if (read_record.count == 2'd0) begin
                    write_record.entry0 = push_entry;
                    write_record.word0 = pending[push_target].word;
                    write_record.count = 2'd1;
                end else begin
                    write_record.entry1 = push_entry;
                    write_record.word1 = pending[push_target].word;
                    write_record.count = 2'd2;
                end
                write_mask[push_target] = 1'b1;
                history_req = 1'b1;
                history_we = 1'b1;
                history_entry = push_entry;
            end

            ST_RELEASE: begin
                if (!release_ok && release_pending && !release_known) begin
                    history_req = 1'b1;
                    history_entry = release_entry;
                end
            end

            ST_EOU: begin
                record_load = eou_step && !record_full && !record_hold;
            end

            ST_RECORD: begin
                record_load = !record_full && !record_hold;
            end

            // slot index is read, slot index - 1 is written
            ST_STREAM: begin
                beam_req = index != 5'd0;
                beam_addr = {channel, 4'(index - 5'd1)};
                write_record = stream_shifted;
                if (index != 5'd0 && index - 5'd1 < count && stream_hold.count != COUNT_EMPTY) begin
                    write_mask[4'(index - 5'd1)] = 1'b1;
                    beam_wdata = stream_record[63:0];
                end
            end

            default: begin
            end
        endcase
        if (state != ST_COPY) begin
            write_record_odd = write_record;
        end
    end

    // =======================================================================
    // Sequencer
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= ST_IDLE;
            index <= '0;
            count <= '0;
            total <= '0;
            floor <= INF;
            keep <= '0;
            keep_shift <= 1'b0;
            duplicate <= 1'b0;
            first_valid <= 1'b0;
            eou_step <= 1'b0;
            copy_valid <= 1'b0;
            equal_valid <= 1'b0;
            equal_q <= '0;
            equal_for <= '0;
            push_target <= '0;
            push_entry <= '0;
            target_valid <= '0;
            target_slot <= '0;
            merge_valid <= 1'b0;
            merge_to <= '0;
            merge_bit <= '0;
            write_valid <= 1'b0;
            write_index <= '0;
            write_to <= '0;
            wait_count <= '0;
            offset <= '0;
            release_pending <= 1'b0;
            release_known <= 1'b0;
            release_entry <= '0;
            words <= '0;
            released_word <= '0;
            released_forced <= '0;
            gather_valid <= 1'b0;
            double <= 1'b0;
            copy_valid_b <= 1'b0;
            gather_valid_b <= 1'b0;
            equal_valid_b <= 1'b0;
            equal_q_b <= '0;
            equal_pair_q <= 1'b0;
            pending <= '0;
            recorded <= 1'b0;
            handed <= 1'b0;
            forced_wait <= '0;
            floor_step <= 1'b0;
            group_floor <= '0;
            merge_floor <= '0;
            merge_floor_valid <= 1'b0;
            close_set <= 1'b0;
            last_set <= 1'b0;
            last_word <= '0;
            last_backoff <= '0;
            forced_pulse <= 1'b0;
        end else if (flush) begin
            state <= ST_IDLE;
            index <= '0;
            keep <= '0;
            keep_shift <= 1'b0;
            forced_wait <= '0;
            copy_valid <= 1'b0;
            gather_valid <= 1'b0;
            copy_valid_b <= 1'b0;
            gather_valid_b <= 1'b0;
            equal_valid_b <= 1'b0;
            merge_valid <= 1'b0;
            write_valid <= 1'b0;
            merge_floor_valid <= 1'b0;
            close_set <= 1'b0;
            last_set <= 1'b0;
            forced_pulse <= 1'b0;
        end else begin
            close_set <= 1'b0;
            last_set <= 1'b0;
            forced_pulse <= 1'b0;
            merge_floor_valid <= 1'b0;
            if (merge_floor_valid) begin
                floor <= lower(floor, merge_floor);
            end
            if (beam_ready) begin
                handed <= 1'b1;
            end

            // The back-off of the forced word is read while the floor of
            // the kept survivors is found. A release decided in the same
            // cycle overrides the last word below.
            if (forced_wait != 2'd0) begin
                forced_wait <= forced_wait - 2'd1;
            end
            if (forced_wait == 2'd1) begin
                last_set <= 1'b1;
                last_word <= read_word;
                last_backoff <= read_backoff;
            end

            case (state)
                ST_IDLE: begin
                    if (start) begin
                        equal_valid <= 1'b0;
                        index <= '0;
                        count <= '0;
                        floor <= INF;
                        offset <= '0;
                        duplicate <= 1'b0;
                        target_valid <= '0;
                        release_pending <= 1'b0;
                        words <= '0;
                        released_word <= '0;
                        released_forced <= '0;
                        pending <= '0;
                        gather_valid <= 1'b0;
                        copy_valid <= 1'b0;
                        double <= 1'b0;
                        copy_valid_b <= 1'b0;
                        gather_valid_b <= 1'b0;
                        equal_valid_b <= 1'b0;
                        eou_step <= 1'b0;
                        recorded <= 1'b0;
                        handed <= 1'b0;
                        keep <= '0;
                        keep_shift <= 1'b0;
                                    if (start_eou) begin
                            first_valid <= list_key[0] != KEY_NONE && !start_empty;
                            state <= ST_EOU;
                            close_set <= 1'b1;
                        end else begin
                            state <= ST_COPY;
                        end
                    end
                end

                // words of the best candidate at the end of an utterance
                // the parent record is registered before its words are used
                ST_EOU: begin
                    eou_step <= 1'b1;
                    if (eou_step) begin
                        words <= eou_words;
                        released_word <= eou_word;
                        if (record_full || record_hold) begin
                            state <= ST_RECORD;
                        end else begin
                            state <= ST_FINAL;
                        end
                    end
                end

                // one survivor a cycle, so the list is free 17 cycles after the start
                ST_COPY: begin
                    copy_valid <= cand_valid;
                    copy_valid_b <= cand_valid_b;
                    equal_valid <= gather_valid;
                    equal_valid_b <= gather_valid_b;
                    equal_q <= equal;
                    equal_q_b <= equal_b;
                    equal_pair_q <= equal_pair;
                    equal_for <= count[3:0];
                    if (equal_valid) begin
                        target_valid[equal_for] <= match_any;
                        target_slot[equal_for] <= match_slot;
                        if (match_any) begin
                            duplicate <= 1'b1;
                        end
                    end
                    if (equal_valid_b) begin
                        target_valid[4'(equal_for + 4'd1)] <= match_any_b;
                        target_slot[4'(equal_for + 4'd1)] <= match_slot_b;
                        if (match_any_b) begin
                            duplicate <= 1'b1;
                        end
                    end
                    if (gather_valid) begin
                        pending[count[3:0]] <= gather_pending;
                        count <= count + 5'd1;
                        floor <= floor_first;
                    end
                    if (gather_valid_b) begin
                        pending[4'(count[3:0] + 4'd1)] <= gather_pending_b;
                        count <= count + 5'd2;
                        floor <= floor_second;
                    end
                    gather_valid <= next_valid;
                    gather_valid_b <= next_valid_b;
                    if (cand_valid_b) begin
                        index <= index + 5'd2;
                    end else if (cand_valid) begin
                        index <= index + 5'd1;
                    end else if (!copy_valid && !gather_valid && !last_match && list_settled && !restart) begin
                        index <= '0;
                        total <= count;
                        if (duplicate) begin
                            index <= {1'b0, merge_next};
                            merge_bit <= merge_first;
                            merge_valid <= 1'b1;
                            merge_to <= target_slot[merge_next];
                            state <= ST_MERGE;
                        end else begin
                            state <= after_merge;
                        end
                    end
                end

                // Merge pass, only after a duplicate was seen in the copy. Each
                // duplicate in rank order is added into the earlier survivor
                // that it equals and leaves its own slot empty.
                // The last merge goes on to the forced-release decision,
                // which leaves out the slot being emptied.
                ST_MERGE: begin
                    if (write_valid) begin
                        merge_floor <= lower(merged_pb, merged_pnb);
                        merge_floor_valid <= 1'b1;
                        pending[write_index].valid <= 1'b0;
                    end
                    write_valid <= merge_step;
                    if (merge_step) begin
                        write_index <= index[3:0];
                        write_to <= merge_to;
                        target_valid[index[3:0]] <= 1'b0;
                        index <= {1'b0, merge_next};
                        merge_bit <= merge_first;
                        merge_valid <= merge_left != '0;
                        merge_to <= target_slot[merge_next];
                    end
                    if (!merge_valid) begin
                        index <= '0;
                        state <= after_merge;
                    end
                end

                // The dropped survivors are emptied at once and the floor
                // of the others is found in two steps. The kept records are
                // shifted after the record is out, and the release decision
                // reads their words one place further on until then.
                ST_FORCED: begin
                    index <= '0;
                    keep <= keep_next;
                    keep_shift <= wcount[0] != 2'd0;
                    floor_step <= 1'b0;
                    forced_pulse <= 1'b1;
                    for (int slot = 0; slot < 16; slot++) begin
                        if (!keep_next[slot]) begin
                            pending[slot].valid <= 1'b0;
                        end
                    end
                    if (wcount[0] != 2'd0) begin
                        released_word[0] <= wbank[0].word0;
                        released_forced[0] <= 1'b1;
                        words <= 2'd1;
                        forced_wait <= 2'd3;
                    end
                    state <= ST_FLOOR;
                end

                ST_FLOOR: begin
                    floor_step <= 1'b1;
                    if (!floor_step) begin
                        group_floor <= kept_floor;
                    end else begin
                        floor <= lower(lower(group_floor[0], group_floor[1]), lower(group_floor[2], group_floor[3]));
                        state <= ST_RELEASE;
                    end
                end

                ST_COMPACT: begin
                    if (index[4] || index >= count) begin
                        index <= '0;
                        keep_shift <= 1'b0;
                        state <= (push_mask != '0) ? ST_PUSH : ST_STREAM;
                    end else begin
                        index <= index + 5'd1;
                    end
                end

                ST_PUSH: begin
                    push_target <= push_slot;
                    push_entry <= free_entry;
                    if (push_mask == '0) begin
                        state <= recorded ? ST_STREAM : ST_RELEASE;
                    end else begin
                        state <= ST_PUSH_WRITE;
                    end
                end

                ST_PUSH_WRITE: begin
                    pending[push_target].valid <= 1'b0;
                    if ((push_mask & ~(16'd1 << push_target)) != '0) begin
                        state <= ST_PUSH;
                    end else begin
                        state <= recorded ? ST_STREAM : ST_RELEASE;
                    end
                end

                // Only the last released word becomes the context, so its
                // back-off is read once, unless the record already holds it.
                ST_RELEASE: begin
                    if (release_ok) begin
                        released_word[words] <= release_word;
                        released_forced[words] <= 1'b0;
                        words <= words + 2'd1;
                        offset <= offset + 2'd1;
                        release_pending <= 1'b1;
                        release_known <= text_length[0] == {1'b0, place} + 3'd1;
                        release_entry <= (place == 2'd0) ? wbank[0].entry0 : wbank[0].entry1;
                        last_word <= release_word;
                        last_backoff <= pending[0].valid ? pending[0].backoff : wbank[0].backoff;
                    end else if (release_pending && release_known) begin
                        last_set <= 1'b1;
                        state <= ST_RECORD;
                    end else if (release_pending) begin
                        wait_count <= 2'd2;
                        state <= ST_RELEASE_READ;
                    end else begin
                        state <= ST_RECORD;
                    end
                end

                ST_RELEASE_READ: begin
                    wait_count <= wait_count - 2'd1;
                    if (wait_count == 2'd0) begin
                        last_set <= 1'b1;
                        last_backoff <= read_backoff;
                        state <= ST_RECORD;
                    end
                end

                ST_RECORD: begin
                    if (!record_full && !record_hold) begin
                        index <= '0;
                        recorded <= 1'b1;
                        if (eou) begin
                            state <= ST_FINAL;
                        end else if (keep_shift) begin
                            state <= ST_COMPACT;
                        end else if (push_mask != '0) begin
                            state <= ST_PUSH;
                        end else begin
                            state <= ST_STREAM;
                        end
                    end
                end

                ST_STREAM: begin
                    index <= index + 5'd1;
                    if (index == 5'd16) begin
                        state <= ST_FINAL;
                    end
                end

                ST_FINAL: begin
                    index <= '0;
                    state <= ST_IDLE;
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase

            if (restart) begin
                index <= resume;
                count <= resume;
                floor <= (resume == 5'd0) ? INF : floor_upto[4'(resume - 5'd1)];
                duplicate <= resume_targets != '0;
                target_valid <= resume_targets;
                copy_valid <= 1'b0;
                gather_valid <= 1'b0;
                equal_valid <= 1'b0;
                double <= 1'b1;
                copy_valid_b <= 1'b0;
                gather_valid_b <= 1'b0;
                equal_valid_b <= 1'b0;
            end
        end
    end

    // survivor and merge data, no reset
    always_ff @(posedge clk) begin
        case (state)
            ST_COPY: begin
                gather_record <= next_record;
                gather_pending <= next_pending;
                gather_record_b <= next_record_b;
                gather_pending_b <= next_pending_b;
                if (gather_valid) begin
                    floor_upto[count[3:0]] <= floor_first;
                end
                if (gather_valid_b) begin
                    floor_upto[4'(count[3:0] + 4'd1)] <= floor_second;
                end
            end

            ST_MERGE: begin
                if (merge_step) begin
                    merge_pb_mid <= lse_first(merge_target.pb, read_record.pb);
                    merge_pnb_mid <= lse_first(merge_target.pnb, read_record.pnb);
                end
            end

            default: begin
            end
        endcase
    end

    // The beam is handed over once its scores, empty slots and floor are
    // final, ahead of the pushes and the release decision. The next frame
    // of the channel takes a word still waiting for its push from the
    // pending list, and a release or a forced shift leaves the context of
    // a record unchanged until the stream, which runs after the last set.
    assign beam_ready = !flush && !handed && state == ST_RELEASE;

    // The last released word is set as the channel's context after the
    // hand-over, so a new utterance of the channel must wait for it.
    assign release_busy = state == ST_RELEASE || state == ST_RELEASE_READ;

    assign sorter_free = !start && state != ST_COPY;
    assign busy = state != ST_IDLE;

    // =======================================================================
    // Record serializer
    // =======================================================================

    // A record whose header the output FIFO has taken, in an earlier cycle
    // or in this one, is finished after a flush, because BIST leaves the
    // FIFO as it is. A record not yet started is withdrawn, and is counted
    // only once its header is taken. A core reset clears the FIFO and holds
    // rec_ready low, and the formatter drops the bytes that follow.
    logic record_started;

    assign record_started = record_full && (record_index != 3'd0 || rec_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_full <= 1'b0;
            record_bytes <= '0;
            record_index <= '0;
            record_data <= '0;
        end else if (flush && !record_started) begin
            record_full <= 1'b0;
            record_index <= '0;
        end else if (record_load) begin
            record_full <= 1'b1;
            record_bytes <= record_length;
            record_index <= '0;
            record_data <= record_next;
        end else if (record_full && rec_ready) begin
            record_index <= record_index + 3'd1;
            if (record_index + 3'd1 == record_bytes) begin
                record_full <= 1'b0;
            end
        end
    end

    assign rec_valid = record_full;
    assign rec_first = record_index == 3'd0;
    assign rec_byte = record_data[record_index];
    assign rec_pending = record_full || busy;
    assign record_pulse = record_full && rec_ready && record_index == 3'd0;

endmodule
