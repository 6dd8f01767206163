module acq_record #(
    parameter int RING_LOG2    = 25,
    parameter int DIR_LOG2     = 7,
    parameter int MARGIN_WORDS = 32,
    parameter int REARM_OUTPUTS = 32,
    parameter int FLUSH_DELAY   = 25
) (
    input  logic                  clk,
    input  logic                  rst,

    // cascade output
    input  logic                  out_valid,
    input  logic [15:0]           out_data,
    input  logic [63:0]           out_index,
    input  logic                  out_jump,
    input  logic                  out_tick,
    input  logic [62:0]           next_word_index,
    input  logic [5:0]            early_word_low,
    input  logic                  next_index_low,
    input  logic                  flush,
    input  logic                  next_flush,
    input  logic                  run_start,
    input  logic [63:0]           run_ts,
    input  logic [3:0]            ratio_log2,
    input  logic [3:0]            next_ratio_log2,
    input  logic [63:0]           next_stream_ts,
    input  logic                  overrange,
    input  logic [19:0]           overrange_ts,

    // trigger combiner
    input  logic                  trig_valid,
    input  logic [63:0]           trig_ts,
    input  logic [2:0]            trig_source,
    output logic                  trig_arm,
    output logic                  trig_accept,
    output logic [63:0]           trig_accept_ts,
    output logic                  trig_retract,

    // slice faults
    input  logic [3:0]            fault_slices,
    input  logic [3:0]            next_fault_slices,
    input  logic [63:0]           good_ts,
    output logic [31:0]           suspect_first,
    output logic [31:0]           suspect_end,
    output logic                  suspect_busy,
    output logic                  suspect_cut,

    // control
    input  logic                  arm,
    input  logic                  stop,
    input  logic [31:0]           pre_length,
    input  logic [31:0]           post_length,
    input  logic [31:0]           record_limit,

    // ring
    input  logic                  ring_up_next,
    input  logic [RING_LOG2:0]    alloc_pointer,
    input  logic                  space_fits,
    input  logic                  slot_free,
    output logic                  alloc_take,
    output logic [RING_LOG2:0]    alloc_size,
    output logic [RING_LOG2+1:0]  next_size,
    output logic                  alloc_rollback,
    output logic [RING_LOG2:0]    rollback_pointer,
    output logic                  close_valid,
    output logic [RING_LOG2:0]    close_end,
    output logic [31:0]           close_words,
    output logic [31:0]           next_seq,
    output logic                  seq_step,
    output logic                  engine_quiet,

    // write fifo, token is {kind, data}
    output logic                  token_push,
    output logic [33:0]           token_data,
    input  logic                  token_full,

    // directory port
    output logic                  dir_request,
    output logic                  dir_write,
    output logic [DIR_LOG2+3:0]   dir_address,
    output logic [31:0]           dir_wdata,
    input  logic [31:0]           dir_rdata,
    input  logic                  dir_filled,

    // SDRAM write stream for its stage CRC
    output logic                  crc_mem_valid,
    output logic [31:0]           crc_mem_word,
    output logic [63:0]           crc_mem_first_index,

    // status
    output logic                  armed,
    output logic                  waiting,
    output logic                  in_post,
    output logic                  ring_full,
    output logic                  overflow,
    output logic [31:0]           records_taken,
    output logic [31:0]           late_triggers
);

    `include "halfband_coeffs.svh"

    localparam logic [1:0] TOKEN_DATA    = 2'd0;
    localparam logic [1:0] TOKEN_ADDRESS = 2'd1;
    localparam logic [1:0] TOKEN_CLOSE   = 2'd2;

    // Words that can still enter the region after the late check of a trigger that closes
    // its record at once. Up to five outputs arrive between the check and the close, and
    // with the half word of an even last output they fill at most three words.
    localparam int LATE_WORDS = 3;

    // Reach of output j in captured samples beyond j*R, for the valid length rule.
    // D_R + 3 = (2*HBA_N - 1) + (2*HBB_N - 1)*(R/2 - 2) + (2*HBC_N - 1)*R/2 + 3, folded
    // into a constant and a constant shifted by log2(R) - 1.
    localparam int REACH_BASE  = (2*HBA_N - 1) - 2*(2*HBB_N - 1) + 3;
    localparam int REACH_SLOPE = (2*HBB_N - 1) + (2*HBC_N - 1);

    function automatic logic [31:0] reach(input logic [3:0] log2r);
        return 32'(REACH_BASE) + (32'(REACH_SLOPE) << (log2r - 4'd1));
    endfunction

    typedef enum logic [3:0] {
        IDLE,
        ALLOCATE,
        PRE,
        POST,
        FAULT,
        FINISH,
        DIRECTORY,
        DOWN
    } engine_t;

    (* fsm_encoding = "one-hot" *) engine_t state;

    // Token staging, two entries can enter in one clock. The entries form a ring
    // with a read pointer, so an entry is written only where a token lands and the
    // write enables depend on the pointers and the count alone.
    logic [3:0][33:0] stage_token;
    logic [2:0]  stage_count;
    logic [1:0]  stage_read;
    logic [1:0]  stage_write;
    logic        stage_push_a;
    logic [33:0] stage_token_a;
    logic        stage_push_b;
    logic [33:0] stage_token_b;
    logic        stage_clear;

    assign token_push = stage_count != 0 && !token_full;
    assign token_data = stage_token[stage_read];

    logic [1:0] place_a;
    logic [1:0] place_b;
    logic [2:0] kept_count;
    logic       fit_a;
    logic       fit_b;
    logic       stage_overflow;

    always_comb begin
        place_a        = stage_write;
        kept_count     = stage_count - 3'(token_push);
        fit_a          = stage_push_a && kept_count != 3'd4;
        place_b        = place_a + 2'(fit_a);
        fit_b          = stage_push_b && kept_count + 3'(fit_a) < 3'd4;
        stage_overflow = (stage_push_a && !fit_a) || (stage_push_b && !fit_b);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_count <= '0;
            stage_read  <= '0;
            stage_write <= '0;
            stage_token <= '0;
            overflow    <= 1'b0;
        end else if (stage_clear) begin
            stage_count <= '0;
            stage_write <= stage_read;
        end else begin
            for (int i = 0; i < 4; i++)
                if ((fit_a && place_a == 2'(i)) || (fit_b && place_b == 2'(i)))
                    stage_token[i] <= stage_push_a && place_a == 2'(i) ? stage_token_a : stage_token_b;
            stage_read  <= stage_read + 2'(token_push);
            stage_write <= stage_write + 2'(fit_a) + 2'(fit_b);
            stage_count <= kept_count + 3'(fit_a) + 3'(fit_b);
            if (stage_overflow)
                overflow <= 1'b1;
        end
    end

    // record being built
    logic [RING_LOG2:0]   region_pointer;
    logic [RING_LOG2:0]   region_size;
    logic [RING_LOG2:0]   write_offset;
    logic [RING_LOG2:0]   write_next;
    logic                 offset_last;
    logic                 region_one;
    logic [RING_LOG2:0]   region_ahead;
    logic [RING_LOG2:0]   last_offset;
    logic [62:0]          last_word;
    logic                 any_written;
    logic                 segment_started;
    logic                 arm_virtual;
    logic [63:0]          segment_first;
    logic [63:0]          last_output;
    logic [63:0]          next_output;
    logic                 pending_valid;
    logic [62:0]          pending_word;
    logic                 pending_same;
    logic [15:0]          pending_low;

    logic [63:0]          trigger_time;
    logic [63:0]          first_output;
    logic [63:0]          last_wanted;
    logic [2:0]           source;
    logic [31:0]          valid_length;
    logic                 flag_fault;
    logic                 flag_lost;
    logic                 flag_overrange;
    logic                 flag_truncated;
    logic [3:0]           flag_slices;
    logic [3:0]           record_ratio;
    logic [RING_LOG2-1:0] start_address;
    logic [3:0]           dir_word;
    logic [31:0]          seq;
    logic                 address_due;
    logic                 arm_request;
    logic                 record_old;
    logic                 late_count;
    logic                 emitted;
    logic                 rearm_whole;
    logic [63:0]          rearm_end;

    // region of both halves in words, one word for an odd j_first and the trigger margin
    // The ring compares the size with its free space in its own clock, so the size that
    // an allocation takes is held a clock as well, and PRE and POST beside it. The record
    // takes size, comparison and lengths from one register value, even in the clock after
    // PRE or POST is written. A size beyond the ring keeps its top bit set, so it never fits.
    logic [RING_LOG2+1:0] wanted_size;
    logic                 wanted_over;
    logic [RING_LOG2+1:0] wanted_held;
    logic [31:0]          pre_sampled;
    logic [31:0]          post_sampled;
    logic [31:0]          pre_held;
    logic [31:0]          post_held;
    logic [31:0]          span_held;
    logic [31:0]          length_held;
    logic                 lengths_changed;
    logic [31:0]          record_pre;
    logic [31:0]          record_post;
    logic [31:0]          record_span;
    logic [31:0]          record_length;
    logic                 limit_reached;

    always_ff @(posedge clk) begin
        wanted_size     <= (RING_LOG2+2)'(pre_length[RING_LOG2+1:1]) + (RING_LOG2+2)'(post_length[RING_LOG2+1:1])
                           + (RING_LOG2+2)'(1 + MARGIN_WORDS);
        wanted_over     <= pre_length[31:RING_LOG2+2] != 0 || post_length[31:RING_LOG2+2] != 0;
        pre_sampled     <= pre_length;
        post_sampled    <= post_length;
        wanted_held     <= next_size;
        pre_held        <= pre_sampled;
        post_held       <= post_sampled;
        span_held       <= post_sampled - 32'd1;
        length_held     <= pre_sampled + post_sampled;
        lengths_changed <= pre_sampled != record_pre || post_sampled != record_post;
        limit_reached   <= record_limit != 0 && records_taken + 32'd1 >= record_limit;
    end

    assign next_size = {wanted_size[RING_LOG2+1] | wanted_over, wanted_size[RING_LOG2:0]};

    logic        fault_event;
    logic        stop_event;
    logic        flush_event;

    // The ring sits by the SDRAM banks, so its down flag is registered here from its next
    // state, and equals the ring's own flag on every clock.
    logic ring_up;

    (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst)
            ring_up <= 1'b0;
        else
            ring_up <= ring_up_next;

    logic        down_event;

    // A new fault is found a clock ahead from the slices of the next clock, against the
    // slices of this clock, or against none on the first clock out of reset.
    logic fault_rising;

    always_ff @(posedge clk)
        fault_rising <= |(next_fault_slices & ~(rst ? 4'd0 : fault_slices));

    assign fault_event = fault_rising;
    assign stop_event  = stop;
    assign down_event  = !ring_up;

    // Flushes and faults are handled FLUSH_DELAY clocks late for triggers and records, so
    // a trigger of the segment before that reaches the manager up to 20 clocks after the
    // flush is still judged against that segment. The cascade flushes a clock after a
    // fault, so a fault counts from the next clock, with its flush. No output of the next
    // segment comes before it is handled.
    logic                   fault_late;
    logic [FLUSH_DELAY-1:0] flush_line;
    logic [FLUSH_DELAY-1:0] fault_line;
    logic                   flush_handled;
    logic                   fault_handled;
    logic                   flush_pending;
    logic [63:0]            flush_point;
    logic [3:0]             trigger_ratio;
    logic [3:0]             fault_mask;
    logic [63:0]            fault_good;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fault_late    <= 1'b0;
            flush_line    <= '0;
            fault_line    <= '0;
            flush_pending <= 1'b0;
        end else begin
            fault_late    <= fault_event;
            flush_line    <= {flush_line[FLUSH_DELAY-2:0], flush};
            fault_line    <= {fault_line[FLUSH_DELAY-2:0], fault_late};
            flush_pending <= next_flush || fault_event || flush || fault_late
                             || |(flush_line[FLUSH_DELAY-3:0] | fault_line[FLUSH_DELAY-3:0]);
        end
    end

    assign flush_handled = flush_line[FLUSH_DELAY-1];
    assign fault_handled = fault_line[FLUSH_DELAY-1];
    assign flush_event   = flush_handled && !fault_handled;

    // Z is the first y sample that the flush drops, and triggers are divided by the ratio
    // of the segment before until the flush is handled
    always_ff @(posedge clk) begin
        if (!flush_pending) begin
            flush_point   <= next_stream_ts + 64'd8;
            trigger_ratio <= next_ratio_log2;
        end
        if (fault_event) begin
            fault_mask <= fault_slices;
            fault_good <= good_ts;
        end
    end

    // output pairing into words
    logic        take_output;
    logic        emit;
    logic [31:0] emit_word;
    logic [62:0] emit_index;

    // Outputs follow one another within a segment, so the gap after a record is counted
    // in outputs rather than compared by index.
    logic        gap_hold;
    logic [7:0]  gap_left;
    logic        finish_seen;
    logic [63:0] rearm_output;
    logic [1:0]  rearm_age;
    logic        rearm_known;
    logic        jump_rebases;
    logic        record_ahead;
    logic        gap_closed;

    // The output after a gap in the index opens a new segment while waiting, and is left
    // out of an open record, which the gap closes, unless the record's j_first lies in
    // the new segment.
    logic retract_gap;
    logic retract_flush;
    logic retract_now;
    logic record_after_start;
    logic record_beyond_z;
    logic virtual_wait;

    assign take_output = out_valid && (out_jump ? state == PRE || (state == POST && (jump_rebases || record_after_start))
                                                : (state == PRE || state == POST) && !gap_hold && !virtual_wait);

    // The index parity drives wide enables here, and the index register sits in the
    // manager. Each group of loads takes its own copy from the index a clock ahead, which
    // equals out_index[0] on every clock.
    logic parity_emit;
    logic parity_pair;
    logic parity_mark;
    logic parity_pending;

    (* keep *) always_ff @(posedge clk)
        parity_emit <= next_index_low;

    (* keep *) always_ff @(posedge clk)
        parity_pair <= next_index_low;

    (* keep *) always_ff @(posedge clk)
        parity_mark <= next_index_low;

    (* keep *) always_ff @(posedge clk)
        parity_pending <= next_index_low;

    // The word and its index are read only with emit, so they are chosen by the first
    // branch alone, which keeps the state, the flags and the ring's down flag off the
    // word's 32 selects.
    logic emit_output;

    assign emit_output = take_output && parity_emit;
    assign emit_word   = emit_output ? {out_data, pending_valid && pending_same ? pending_low : 16'd0}
                                     : {16'd0, pending_low};
    assign emit_index  = emit_output ? out_index[63:1] : pending_word;

    // The half word of an even last output is written once the next instant passes
    // without an output, or a few clocks after a flush, so a segment's words end in the
    // region before the next segment's follow them.
    // The write offset takes the word emitted in the clock before a clock late, so the
    // emit decision reaches no wide enable. The place of this clock's word is formed from
    // it, and the output after a gap in a region placed ahead, with no word yet, goes to
    // the base.
    logic                 emit_last;
    logic                 handled_now;
    logic                 jump_place;
    logic [RING_LOG2:0]   write_place;
    logic [RING_LOG2:0]   write_place_next;
    logic                 write_place_last;
    logic                 write_place_due;

    // A region begins at its base in the clock after ALLOCATE, and a region placed ahead
    // that has no word yet after a flush, both from a registered decode.
    logic place_reset;

    always_ff @(posedge clk)
        place_reset <= state == ALLOCATE || (state == PRE && arm_virtual && !segment_started && handled_now);

    assign jump_place       = place_reset || (arm_virtual && !segment_started && out_jump);
    assign write_place      = jump_place ? '0 : !emit_last ? write_offset : offset_last ? '0 : write_next;
    assign write_place_next = jump_place ? (RING_LOG2+1)'(1) : !emit_last ? write_next
                              : offset_last ? (RING_LOG2+1)'(1) : write_next + 1'b1;
    assign write_place_last = jump_place ? region_one : !emit_last ? offset_last
                              : offset_last ? region_one : write_offset == region_ahead;
    assign write_place_due  = jump_place || (emit_last ? offset_last : address_due);

    logic jump_after;
    logic half_out;
    logic finish_half;

    assign half_out    = (state == PRE || (state == POST && !trig_accept && (jump_after || record_after_start))) && pending_valid
                         && ((out_tick && !out_valid) || flush_line[2]);
    assign finish_half = state == FINISH && pending_valid && !flag_lost && !down_event && !record_old;

    always_comb begin
        emit = 1'b0;
        if (emit_output)
            emit = 1'b1;
        else if (take_output && pending_valid && !pending_same)
            emit = 1'b1;
        else if (finish_half || half_out)
            emit = 1'b1;
    end

    // The pairing compare is made a clock ahead, from the word index of the next output, so
    // the wide comparison is off the path into the region bookkeeping. Both candidates for
    // the pending word are compared, and the take only picks one of the results.
    logic same_if_taken;
    logic same_if_kept;

    assign same_if_taken = out_index[63:1] == next_word_index;
    assign same_if_kept  = pending_word == next_word_index;

    always_ff @(posedge clk)
        pending_same <= take_output && !parity_pair ? same_if_taken : same_if_kept;

    // An open record takes the first output after a gap when its j_first lies at or after
    // it. The index comes a clock ahead, and a record accepted on that clock is one of the
    // new segment when it was judged against it.
    always_ff @(posedge clk)
        jump_after <= $signed(first_output - {next_word_index, next_index_low}) >= 0;

    // jump_after was compared with the j_first before, when the record was accepted in the
    // clock before
    assign jump_rebases = trig_accept ? record_ahead : jump_after;

    // Segment starts ahead of the output stream. Every start after a flush or a gap comes
    // with the x timestamp T0 of its first clock long before the segment's first output
    // s = ceil((T0 + 8 + D_R)/R), so a trigger at or after its first y sample T0 + 8 is
    // judged against s while the stream still carries the segment before. The tracker
    // clears on the flush itself, because the next start comes before the flush is handled.
    logic [2:0]  run_step;
    logic [31:0] run_offset;
    logic [63:0] run_sum;
    logic [63:0] run_ys_next;
    logic [63:0] run_part;
    logic [63:0] run_first_next;
    logic [63:0] run_ys;
    logic [63:0] run_first;
    logic [63:0] run_rearm;
    logic        run_ahead;
    logic        run_fresh;
    logic        run_commit;

    assign run_commit = run_step[2];

    always_ff @(posedge clk) begin
        run_offset <= 32'(REACH_BASE - 3 + 8 - 1) + (32'(REACH_SLOPE) << (next_ratio_log2 - 4'd1))
                      + (32'd1 << next_ratio_log2);
        run_sum        <= run_ts + 64'(run_offset);
        if (run_start)
            run_ys_next <= run_ts + 64'd8;
        run_part       <= run_sum >> ratio_log2[1:0];
        run_first_next <= run_part >> {ratio_log2[3:2], 2'b00};
        if (run_commit) begin
            run_ys    <= run_ys_next;
            run_first <= run_first_next;
            run_rearm <= run_first_next + 64'(REARM_OUTPUTS);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            run_step  <= '0;
            run_ahead <= 1'b0;
            run_fresh <= 1'b1;
        end else begin
            run_step <= {run_step[1:0], run_start} & {3{!(flush || fault_event)}};
            if (flush || fault_event) begin
                run_ahead <= 1'b0;
                run_fresh <= 1'b1;
            end else begin
                if (out_valid)
                    run_fresh <= 1'b0;
                if (out_valid && (out_jump || run_fresh))
                    run_ahead <= 1'b0;
                if (run_commit)
                    run_ahead <= 1'b1;
            end
        end
    end

    // trigger pipeline
    logic        trigger_valid [4];
    logic [63:0] trigger_ts    [4];
    logic [2:0]  trigger_from  [4];
    logic [63:0] trigger_behind;
    logic        trigger_ahead;
    logic [63:0] trigger_first_held;
    logic [63:0] trigger_last_held;
    logic [63:0] trigger_output;
    logic [63:0] trigger_first;
    logic [63:0] trigger_last;
    logic        trigger_in_segment;
    logic        trigger_beyond;
    logic        trigger_new;
    logic        trigger_in_new;
    logic        trigger_beyond_new;
    logic        trigger_beyond_rearm;
    logic        trigger_late;
    logic        trigger_past;
    logic        trigger_drop;
    logic        compare_in_pre;
    logic [RING_LOG2:0] late_limit;
    logic        shift_good;
    logic [63:0] shift_out;
    logic        arm_start;
    logic        arm_bound;
    logic        arm_ready;
    logic [63:0] arm_output;

    // the segment before the latest end, kept while the engine waits in its region
    logic               ended_live;
    logic [63:0]        ended_end;
    logic [3:0]         ended_ratio;
    logic [63:0]        ended_low;
    logic               ended_low_ok;
    logic [63:0]        ended_next;
    logic [62:0]        ended_last_word;
    logic [RING_LOG2:0] ended_last_offset;
    logic               ended_any_written;
    logic [62:0]        ended_written;
    logic               ended_tag_valid;
    logic [63:0]        ended_tag;
    logic               ended_fault;
    logic [3:0]         ended_slices;
    logic [63:0]        ended_good;
    logic               ended_gap;
    logic               end_now;
    logic               end_gap;
    logic [2:0]         end_line;
    logic               end_recent;
    logic [63:0]        bound_now;
    logic               arm_above;
    logic [63:0]        arm_lead;
    logic               bound_ok;

    logic                 virtual_due;
    logic                 virtual_ready;
    logic                 index_before_arm;
    logic [RING_LOG2+1:0] arm_word_size;
    logic [RING_LOG2+1:0] arm_word_twice;
    logic [RING_LOG2+1:0] virtual_beyond;
    logic [RING_LOG2+1:0] arm_word_last;
    logic [RING_LOG2+1:0] arm_word_last_twice;
    logic [RING_LOG2:0]   virtual_direct;
    logic [RING_LOG2+1:0] virtual_wrapped;
    logic [RING_LOG2:0]   virtual_offset;
    logic [RING_LOG2:0]   virtual_following;
    logic [RING_LOG2:0]   arm_word_before;
    logic [RING_LOG2:0]   arm_word_size_before;
    logic                 virtual_last;

    // triggers of the ended segment, divided by its ratio
    logic [63:0] ended_output;
    logic [63:0] ended_first;
    logic [63:0] ended_first_held;
    logic        trigger_ended;
    logic        ended_in;
    logic [62:0] ended_behind;
    logic        ended_ahead;
    logic        accepted_ended;
    logic        accepted_ended_in;
    logic        ended_whole;
    logic        current_whole;
    logic        accepted_ended_whole;
    logic        accepted_current_whole;
    logic        ended_known;
    logic [63:0] ended_begin;
    logic [63:0] stream_ys;
    logic        stream_known;
    logic        ended_begin_known;
    logic [63:0] arm_ts;
    logic        trigger_missed;
    logic        trigger_older;
    logic        ended_late;
    logic [63:0] accepted_ended_first;
    logic        trigger_unwritten;

    // a trigger withdrawn at the end of a segment is judged again
    logic        reinject_valid;
    logic [63:0] reinject_ts;
    logic [2:0]  reinject_from;
    logic        inject;
    logic [63:0] trigger_in_ts;
    logic [2:0]  trigger_in_from;

    assign inject          = reinject_valid && !trig_valid;
    assign trigger_in_ts   = trig_valid ? trig_ts : reinject_ts;
    assign trigger_in_from = trig_valid ? trig_source : reinject_from;

    // Triggers also run through the pipeline while a record closes, so that one for the
    // next record can be held until the engine waits again. Those formed with the lengths
    // of the record before are dropped when the next region takes other lengths.
    assign trigger_drop = state == IDLE || state == FAULT || state == DOWN || (state == ALLOCATE && lengths_changed);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int i = 0; i < 4; i++) begin
                trigger_valid[i] <= 1'b0;
                trigger_ts[i]    <= '0;
                trigger_from[i]  <= '0;
            end
            trigger_output     <= '0;
            trigger_first      <= '0;
            trigger_last       <= '0;
            trigger_in_segment <= 1'b0;
            trigger_beyond     <= 1'b0;
            trigger_new        <= 1'b0;
            trigger_in_new     <= 1'b0;
            trigger_beyond_new <= 1'b0;
            trigger_beyond_rearm <= 1'b0;
            trigger_late       <= 1'b0;
            trigger_past       <= 1'b0;
            trigger_behind     <= '0;
            trigger_ahead      <= 1'b0;
            trigger_first_held <= '0;
            trigger_last_held  <= '0;
            compare_in_pre     <= 1'b0;
            late_limit         <= '0;
            ended_output       <= '0;
            ended_first        <= '0;
            ended_first_held   <= '0;
            trigger_ended      <= 1'b0;
            ended_in           <= 1'b0;
            ended_behind       <= '0;
            ended_ahead        <= 1'b0;
            accepted_ended     <= 1'b0;
            accepted_ended_in  <= 1'b0;
            ended_whole        <= 1'b0;
            current_whole      <= 1'b0;
            accepted_ended_whole   <= 1'b0;
            accepted_current_whole <= 1'b0;
            trigger_missed     <= 1'b0;
            trigger_older      <= 1'b0;
            accepted_ended_first <= '0;
            ended_late         <= 1'b0;
            trigger_unwritten  <= 1'b0;
        end else begin
            trigger_valid[0] <= (trig_valid || inject) && !trigger_drop && !shift_good;
            trigger_valid[1] <= trigger_valid[0] && !trigger_drop;
            trigger_valid[2] <= trigger_valid[1] && !trigger_drop;
            trigger_valid[3] <= trigger_valid[2] && !trigger_drop && !(trigger_past && !trigger_new);
            trigger_ts[0]    <= trigger_in_ts;
            trigger_ts[1]    <= trigger_ts[0];
            trigger_ts[2]    <= trigger_ts[1];
            trigger_ts[3]    <= trigger_ts[2];
            trigger_from[0]  <= trigger_in_from;
            trigger_from[1]  <= trigger_from[0];
            trigger_from[2]  <= trigger_from[1];
            trigger_from[3]  <= trigger_from[2];

            trigger_output <= shift_out;
            trigger_first  <= trigger_output - 64'(record_pre);
            trigger_last   <= trigger_output + 64'(record_span);

            // Before the first output of a region the re-arm point bounds j_first, or after
            // ARM the arming output.
            trigger_in_segment <= segment_started ? $signed(trigger_first - segment_first) >= 0
                                                    && (!arm_bound || (arm_ready && $signed(trigger_first - arm_output) >= 0))
                                  : rearm_known ? $signed(trigger_first - rearm_output) >= 0
                                  : arm_bound && arm_ready && $signed(trigger_first - arm_output) >= 0;
            trigger_beyond     <= $signed(trigger_first - rearm_output) >= 0;

            // against a segment that the stream has not reached
            trigger_new          <= run_ahead && $signed(trigger_ts[1] - run_ys) >= 0;

            // at or after Z while the flush waits, so in no segment
            trigger_past         <= flush_pending && $signed(trigger_ts[1] - flush_point) >= 0;

            trigger_in_new       <= $signed(trigger_first - run_first) >= 0
                                    && (!arm_bound || (arm_ready && $signed(trigger_first - arm_output) >= 0));
            trigger_beyond_new   <= $signed(trigger_first - run_first) >= 0;
            trigger_beyond_rearm <= $signed(trigger_first - run_rearm) >= 0;
            trigger_behind     <= 64'(last_word - trigger_first[63:1]);
            trigger_ahead      <= last_word < trigger_first[63:1];
            trigger_first_held <= trigger_first;
            trigger_last_held  <= trigger_last;

            // against the ended segment, from its lower bound, its last word and the
            // words written since
            ended_output     <= trigger_in_ts >> (ended_live ? ended_ratio : record_ratio);
            ended_first      <= ended_output - 64'(record_pre);
            ended_first_held <= ended_first;
            trigger_ended    <= ended_live && $signed(trigger_ts[1] - ended_end) < 0;
            ended_in         <= ended_low_ok && $signed(ended_first - ended_low) >= 0;
            ended_behind     <= ended_written - ended_first[63:1];
            ended_ahead      <= ended_last_word < ended_first[63:1];
            ended_whole      <= $signed(ended_next - ended_first - 64'(record_length)) >= 0;
            current_whole    <= $signed(next_output - trigger_first - 64'(record_length)) >= 0;
            trigger_missed   <= ended_known && !ended_live && $signed(trigger_ts[1] - ended_end) < 0
                                && $signed(trigger_ts[1] - arm_ts) >= 0;
            trigger_older    <= ended_known && ended_begin_known && $signed(trigger_ts[1] - ended_begin) < 0
                                && $signed(trigger_ts[1] - arm_ts) >= 0;
            accepted_ended       <= trigger_ended;
            accepted_ended_in    <= ended_in;
            accepted_ended_whole   <= ended_whole;
            accepted_current_whole <= current_whole;
            accepted_ended_first <= ended_first_held;
            ended_late           <= ended_any_written && !ended_ahead && 64'(ended_behind) >= 64'(late_limit);

            // j_first between the arming output and the first output written
            trigger_unwritten <= arm_virtual && segment_started && $signed(trigger_first - segment_first) < 0
                                 && $signed(trigger_first - rearm_output) >= 0;

            // Only a comparison made in PRE saw the segment and the words of the region
            // that takes the trigger. One made before it saw the closed record's, so the
            // next region's re-arm rule is applied instead and the trigger is never late.
            compare_in_pre <= state == PRE;
            late_limit     <= region_size - (RING_LOG2+1)'(LATE_WORDS);
            trigger_late   <= compare_in_pre && ((any_written && !trigger_ahead && trigger_behind >= 64'(late_limit))
                                                 || trigger_unwritten);
        end
    end

    logic [63:0] accepted_first;
    logic [63:0] accepted_last;
    logic        accepted_next;

    logic        accepted_in_segment;
    logic        accepted_beyond;
    logic        accepted_new;
    logic        accepted_new_in_pre;
    logic        accepted_in_new;
    logic        accepted_beyond_new;
    logic        accepted_beyond_rearm;
    logic        accepted_fits;
    logic        ahead_beyond;

    always_ff @(posedge clk) begin
        accepted_first        <= trigger_first_held;
        accepted_last         <= trigger_last_held;
        accepted_in_segment   <= compare_in_pre ? trigger_in_segment : rearm_known && trigger_beyond;
        accepted_beyond       <= trigger_beyond;
        accepted_new          <= trigger_new;
        accepted_new_in_pre   <= compare_in_pre;
        accepted_in_new       <= trigger_in_new;
        accepted_beyond_new   <= trigger_beyond_new;
        accepted_beyond_rearm <= trigger_beyond_rearm;
    end

    // A trigger of a segment that the stream has not reached takes the next region from
    // the segment's first output, or 32 outputs later once a record has closed at its gap.
    assign ahead_beyond  = gap_closed ? accepted_beyond_rearm : accepted_beyond_new;
    assign accepted_fits = accepted_new ? (accepted_new_in_pre ? accepted_in_new : ahead_beyond) : accepted_in_segment;

    // After a record that ends normally the next region starts at output
    // j_first + PRE + POST + REARM_OUTPUTS, which the engine reaches only once its
    // directory entry is written. A trigger for that region that arrives earlier is held.
    // Its comparison is made two stages ahead, so it is trusted only once the re-arm
    // point has stood for two clocks. A trigger in those clocks came with the one just
    // accepted and cannot lie that far ahead.
    logic        held_valid;
    logic [63:0] held_ts;
    logic [63:0] held_first;
    logic [63:0] held_last;
    logic [2:0]  held_from;

    logic        held_new;
    logic        held_beyond_rearm;

    // While a record of the segment before the gap is open, the next region starts with the
    // new segment, and the hold is checked again when the record closes at the gap.
    assign accepted_next = trigger_valid[3] && !held_valid
                           && (state == POST || state == FINISH || state == DIRECTORY || state == ALLOCATE)
                           && (accepted_new ? ahead_beyond && (!(state == POST && record_ahead)
                                                               || (rearm_age == 2'd2 && accepted_beyond))
                                            : rearm_known && rearm_age == 2'd2 && accepted_beyond);

    // overrange tags by output index
    // The lookup stage leads the output with the same timestamp by fewer than 128 outputs
    // at every ratio, so a mark is set at the output index modulo 128 ahead of its output.
    // Every output instant clears its own mark, one that a gap skips as well, and the mark
    // of output j + 128 is set no earlier than the clock in which output j clears the same
    // slot, where the set wins.
    // The tags of the samples that a flush drops arrive up to two clocks after the flush,
    // so all marks are cleared from the flush to two clocks after it. The first tag of the
    // new segment comes a clock later.
    logic         overrange_seen;
    logic [6:0]   overrange_slot;
    logic [127:0] overrange_marks;
    logic         flush_late;
    logic         marks_clear;

    always_ff @(posedge clk) begin
        overrange_seen <= overrange;
        overrange_slot <= 7'(overrange_ts >> ratio_log2);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_late  <= 1'b0;
            marks_clear <= 1'b0;
        end else begin
            flush_late  <= flush;
            marks_clear <= next_flush || flush || flush_late;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            overrange_marks <= '0;
        end else if (marks_clear) begin
            overrange_marks <= '0;
        end else begin
            for (int i = 0; i < 128; i++) begin
                if (out_tick && out_index[6:0] == 7'(i))
                    overrange_marks[i] <= 1'b0;
                if (overrange_seen && overrange_slot == 7'(i))
                    overrange_marks[i] <= 1'b1;
            end
        end
    end

    // A tagged output is compared with j_first a clock after it is taken. Tags taken before
    // the trigger leave only the latest index, which is exact unless the valid length ends
    // before an output written ahead of the acceptance (a late trigger, or a fault whose
    // good_ts lies before it). The flag is then set if any of them lies at or after j_first.
    logic        tag_taken;
    logic [63:0] tag_index;
    logic        tag_latest_valid;
    logic [63:0] tag_latest;
    logic        overrange_before;
    logic        overrange_found;
    logic [63:0] overrange_first;
    logic        overrange_cut;

    // The marks of an output's word are read a clock ahead from the next index. No mark
    // of that word changes in between, because a mark is set long before its output and
    // cleared only by it, and the next mark in its slot comes only after that.
    // The word select is a local copy taken from the index two clocks ahead, which equals
    // next_word_index[5:0] on every clock.
    logic [1:0] mark_pair;
    logic [5:0] mark_word;

    (* keep *) always_ff @(posedge clk)
        mark_word <= early_word_low;

    always_ff @(posedge clk) begin
        mark_pair <= overrange_marks[{mark_word, 1'b0} +: 2];
        tag_taken <= take_output && mark_pair[parity_mark];
        tag_index <= out_index;
    end

    assign flag_overrange = valid_length != 0 && (overrange_before || (overrange_found && !overrange_cut));

    // valid length after a fault, one step a clock while the record closes
    // The written count follows first_output three clocks late, so a record closed early
    // leaves FINISH only once the count has seen its own first_output.
    logic [63:0] written_outputs;
    logic [31:0] counted_outputs;
    logic        count_length;
    logic [2:0]  accept_age;
    logic        count_ready;
    logic [63:0] written_difference;
    logic        past_end;
    logic [63:0] good_held;
    logic [31:0] record_reach;
    logic [63:0] good_minus;
    logic        good_none;
    logic [63:0] good_shifted;
    logic [63:0] good_output;
    logic [63:0] good_difference;
    logic [31:0] good_outputs;
    logic        written_below;
    logic [2:0]  fault_step;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            written_outputs    <= '0;
            counted_outputs    <= '0;
            accept_age         <= '0;
            written_difference <= '0;
            past_end           <= 1'b0;
            record_reach    <= '0;
            good_minus      <= '0;
            good_none       <= 1'b0;
            good_shifted    <= '0;
            good_output     <= '0;
            good_difference <= '0;
            good_outputs    <= '0;
            written_below   <= 1'b0;
        end else begin
            written_difference <= (record_old ? ended_next : next_output) - first_output;
            written_outputs    <= $signed(written_difference) > 0 ? written_difference : 64'd0;
            counted_outputs    <= written_outputs > 64'(record_length) ? record_length : 32'(written_outputs);
            accept_age         <= state == PRE ? 3'd0 : {accept_age[1:0], 1'b1};
            past_end        <= state == POST && segment_started && $signed(last_output - last_wanted) >= 0;
            record_reach    <= arm_start ? 32'd0 : reach(record_ratio);
            good_minus      <= good_held - 64'(record_reach);
            good_none       <= good_held < 64'(record_reach);
            good_shifted    <= shift_out;
            good_output     <= good_shifted + 64'd1;
            good_difference <= good_output - first_output;
            good_outputs    <= good_none || $signed(good_difference) <= 0 ? 32'd0 : 32'(good_difference);
            written_below   <= !(good_none || $signed(good_difference) <= 0) && written_outputs < good_difference;
        end
    end

    assign count_ready = accept_age[2];

    // A region armed by ARM takes a trigger only when j_first·R is at or after the arming
    // timestamp. The outputs taken since arming start about D_R samples earlier, because of
    // the cascade latency, so the segment alone does not bound j_first. ceil(t_arm/R) is
    // made by the good_ts divider, which a fault needs only after acceptance. good_held
    // takes t_arm in ALLOCATE from the port register of the next clock, which holds the
    // combiner's trig_arm_ts, and the index is ready in the fourth PRE clock.
    logic [2:0] arm_step;
    logic       arm_round;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            arm_bound  <= 1'b0;
            arm_ready  <= 1'b0;
            arm_start  <= 1'b0;
            arm_step   <= '0;
            arm_round  <= 1'b0;
            arm_output <= '0;
        end else begin
            // high in the ALLOCATE clock after ARM
            arm_start <= state == IDLE && arm_request && !stop_event && ring_up && !alloc_rollback && !flush_pending;
            arm_step  <= {arm_step[1:0], arm_start};
            if (arm_start)
                arm_round <= |(next_stream_ts[14:0] & ~(15'h7FFF << ratio_log2));
            if (arm_step[2])
                arm_output <= good_shifted + 64'(arm_round);

            // a flush or fault re-arms at the new segment, and an accepted trigger ends the bound
            if (fault_handled || flush_handled || trig_accept) begin
                arm_bound <= 1'b0;
                arm_ready <= 1'b0;
            end else if (arm_start) begin
                arm_bound <= 1'b1;
                arm_ready <= 1'b0;
            end else if (arm_step[2]) begin
                arm_ready <= arm_bound;
            end
        end
    end

    // One shifter divides by R for the trigger, for good_ts and for the arming timestamp,
    // and it follows the state of the clock before. good_ts is divided only in FAULT, where
    // every trigger is dropped, and the arming timestamp in the second PRE clock. A trigger
    // that enters while the shifter serves either is dropped.
    always_ff @(posedge clk)
        shift_good <= state == FAULT || arm_step[0];

    assign shift_out = shift_good ? good_minus >> record_ratio : trigger_in_ts >> trigger_ratio;

    // A trigger accepted before the end of a segment with a timestamp after it is withdrawn
    // there and judged again, at a gap when it lies at or after the next segment's first y
    // sample, and at a flush when it lies at or after Z.
    // re-arm points of the candidates, a clock ahead of their use
    logic [63:0] accepted_rearm;
    logic [63:0] rearm_pick;
    logic        ratio_withdrawn;
    logic [63:0] gap_rearm;
    logic        rearm_from_gap;
    logic        rearm_later;
    logic [63:0] held_rearm;
    logic [63:0] j0_rearm;

    always_ff @(posedge clk) begin
        accepted_rearm     <= trigger_first_held + 64'(record_length) + 64'(REARM_OUTPUTS);
        j0_rearm           <= segment_first + 64'(REARM_OUTPUTS);
        rearm_end          <= first_output + 64'(record_length) + 64'(REARM_OUTPUTS);
        rearm_later        <= $signed(rearm_end - rearm_output) > 0;
        gap_rearm          <= out_index + 64'(REARM_OUTPUTS);
        record_after_start <= run_ahead && $signed(trigger_time - run_ys) >= 0;
        record_beyond_z    <= $signed(trigger_time - flush_point) >= 0;
    end

    // both compares follow the record's timestamp from the clock after its acceptance
    assign retract_gap   = state == POST && !trig_accept && out_valid && out_jump && !jump_rebases && record_after_start && ring_up
                           && !fault_handled && !stop_event && !flush_event && !past_end;
    assign retract_flush = state == POST && !trig_accept && ring_up && record_beyond_z
                           && (fault_handled || (flush_event && !stop_event));
    assign retract_now   = retract_gap || retract_flush;

    // The segment ends for a waiting engine with the output after a gap or a handled flush.
    // Its bounds, words and fault are kept, so a trigger of it that comes later is judged
    // against them and closes its record at once. They are taken from copies a clock
    // after the end, so the end decode drives only the copies' clock. A flush can last
    // several clocks, and the segment ends with its first.
    logic handled_first;

    // decoded a clock ahead from the delay lines, for the acceptance decode

    always_ff @(posedge clk) begin
        handled_now   <= !rst && (fault_line[FLUSH_DELAY-2] || flush_line[FLUSH_DELAY-2]);
        handled_first <= !rst && (fault_line[FLUSH_DELAY-2] || flush_line[FLUSH_DELAY-2])
                         && !(fault_handled || flush_handled);
    end

    logic end_in_pre;

    // the jump flag comes only with a valid output
    assign end_in_pre = handled_first || out_jump;
    assign end_gap    = !handled_first;
    assign end_now    = state == PRE && ring_up && !stop_event && end_in_pre;
    assign end_recent = end_line[1] || end_line[2];

    logic               end_was_gap;
    logic               end_known;
    logic               end_was_fault;
    logic [63:0]        kept_end;
    logic [3:0]         kept_ratio;
    logic [63:0]        kept_next;
    logic [62:0]        kept_last_word;
    logic [RING_LOG2:0] kept_last_offset;
    logic               kept_any_written;
    logic               kept_tag_valid;
    logic [63:0]        kept_tag;
    logic [63:0]        kept_begin;
    logic               kept_begin_known;

    always_ff @(posedge clk) begin
        end_was_gap      <= end_gap;
        end_known        <= !end_gap || run_ahead;
        end_was_fault    <= fault_handled;
        kept_end         <= end_gap ? run_ys : flush_point;
        kept_ratio       <= record_ratio;
        kept_next        <= next_output;
        kept_last_word   <= last_word;
        kept_last_offset <= last_offset;
        kept_any_written <= any_written;
        kept_tag_valid   <= tag_latest_valid;
        kept_tag         <= tag_latest;
        kept_begin       <= stream_ys;
        kept_begin_known <= stream_known;
    end

    // Acceptance against the ended segment. A trigger that reaches the acceptance in the
    // clock of the end or the clock after it is judged again. One that reaches it two
    // clocks after the end was compared before it and takes the ended segment's path, and
    // one three clocks after was compared against the next segment before the ended one
    // was kept, so it is judged again unless that segment takes it.
    logic        ended_stale;
    logic        ended_is_late;
    logic        ended_fits;
    logic        ended_fault_now;
    logic        ended_gap_now;
    logic [63:0] ended_j0;
    logic        next_known;
    logic [63:0] next_first;

    logic ended_whole_now;
    logic missed_late;

    // trigger classes registered from the stage before the acceptance
    logic next_valid;
    logic class_pass;
    logic class_route;
    logic class_missed;

    assign next_valid = trigger_valid[2] && !trigger_drop && !(trigger_past && !trigger_new);

    // Tags at or after the candidate's j_first, compared a clock ahead. The latest tag at
    // the acceptance is the one taken in the clock before, or the latest before it, and
    // the tag of the output of the clock before comes with the acceptance.
    logic over_latest;
    logic over_index;
    logic over_ended;

    always_ff @(posedge clk) begin
        over_latest  <= tag_taken ? $signed(tag_index - trigger_first_held) >= 0
                                  : tag_latest_valid && $signed(tag_latest - trigger_first_held) >= 0;
        over_index   <= $signed(out_index - trigger_first_held) >= 0;
        over_ended   <= ended_tag_valid && $signed(ended_tag - (trigger_ended ? ended_first_held : trigger_first_held)) >= 0;
    end

    always_ff @(posedge clk) begin
        class_pass   <= next_valid && !trigger_new;
        class_route  <= next_valid && !trigger_new && !trigger_older && (trigger_ended || end_line[0]);
        class_missed <= next_valid && !trigger_new && ((trigger_missed && ended_in) || trigger_older);
    end

    assign ended_stale     = accepted_ended && end_recent;
    assign ended_whole_now = accepted_ended ? accepted_ended_whole : accepted_current_whole;

    // a trigger of an ended segment after a record of a later one, or of an older segment
    assign missed_late     = class_missed && state != IDLE && state != DOWN;
    assign ended_is_late   = accepted_ended ? ended_late : trigger_late;
    assign ended_fits      = accepted_ended ? accepted_ended_in : accepted_in_segment;
    assign ended_fault_now = ended_fault;
    assign ended_gap_now   = ended_gap;
    assign ended_j0        = segment_first;
    assign next_known      = segment_started || run_ahead;
    assign next_first      = segment_started ? segment_first : run_first;

    always_ff @(posedge clk) begin
        bound_ok  <= segment_started ? !arm_bound || arm_ready : rearm_known || (arm_bound && arm_ready);
        arm_lead  <= arm_output - segment_first;
        arm_above <= arm_bound && $signed(arm_lead) > 0;
        bound_now <= segment_started ? (arm_above ? arm_output : segment_first) : rearm_known ? rearm_output : arm_output;
        // the first y sample of the segment that the stream carries
        if (run_ahead && out_valid && (out_jump || run_fresh))
            stream_ys <= run_ys;
        stream_known <= !rst && !arm_start && (stream_known || (run_ahead && out_valid && (out_jump || run_fresh)));
        if (arm_start)
            arm_ts <= next_stream_ts;
        if (end_line[0]) begin
            ended_begin       <= kept_begin;
            ended_begin_known <= kept_begin_known;
            ended_end         <= kept_end;
            ended_ratio       <= kept_ratio;
            ended_low         <= bound_now;
            ended_low_ok      <= bound_ok;
            ended_next        <= kept_next;
            ended_last_word   <= kept_last_word;
            ended_last_offset <= kept_last_offset;
            ended_any_written <= kept_any_written;
            ended_written     <= kept_last_word + 63'(emitted);
            ended_tag_valid   <= kept_tag_valid;
            ended_tag         <= kept_tag;
            ended_fault       <= end_was_fault;
            ended_slices      <= fault_mask;
            ended_good        <= fault_good;
            ended_gap         <= end_was_gap;
        end else if (emitted) begin
            ended_written <= ended_written + 63'd1;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ended_live  <= 1'b0;
            ended_known <= 1'b0;
            end_line    <= '0;
        end else begin
            end_line <= {end_line[1:0], end_now};
            // a start before the end comes from a new numbering, whose triggers are not the
            // ended segment's
            // a gap whose next segment has not reported its start has no known end
            if (end_line[0])
                ended_live <= end_known;
            else if (trig_accept || state == ALLOCATE || state == IDLE || state == DOWN
                     || (run_commit && $signed(run_ys_next - ended_end) < 0))
                ended_live <= 1'b0;

            // The ended segment stays known after a record of the next segment, so that
            // its triggers coming later are counted late. A truncated record of it ends it.
            if (end_line[0])
                ended_known <= end_known;
            else if (state == IDLE || state == DOWN || (trig_accept && record_old && flag_truncated)
                     || (run_commit && $signed(run_ys_next - ended_end) < 0))
                ended_known <= 1'b0;
        end
    end

    // After a record of an ended segment the next region is placed as if armed at j0 + 32
    // after a gap, or at the next segment's first output after a flush, though writing can
    // begin only once the engine waits again. Until the first output is taken the write
    // offset follows the index of the next output.
    always_ff @(posedge clk) begin
        index_before_arm    <= $signed({next_word_index, next_index_low} - rearm_output) < 0;
        arm_word_size       <= rearm_output[RING_LOG2+2:1] + (RING_LOG2+2)'(region_size);
        arm_word_before     <= rearm_output[RING_LOG2+1:1] - (RING_LOG2+1)'(1);
        arm_word_size_before <= rearm_output[RING_LOG2+1:1] + region_size - (RING_LOG2+1)'(1);
        arm_word_twice      <= rearm_output[RING_LOG2+2:1] + {(RING_LOG2+1)'(region_size), 1'b0};
        arm_word_last       <= rearm_output[RING_LOG2+2:1] + (RING_LOG2+2)'(region_size) - (RING_LOG2+2)'(1);
        arm_word_last_twice <= rearm_output[RING_LOG2+2:1] + {(RING_LOG2+1)'(region_size), 1'b0} - (RING_LOG2+2)'(1);
    end

    assign virtual_direct  = next_word_index[RING_LOG2:0] - rearm_output[RING_LOG2+1:1];
    assign virtual_wrapped = next_word_index[RING_LOG2+1:0] - arm_word_size;
    assign virtual_offset  = virtual_wrapped[RING_LOG2+1] ? virtual_direct : virtual_wrapped[RING_LOG2:0];

    // the offset after it, from differences of their own beside the offset's
    logic [RING_LOG2:0] virtual_direct_next;
    logic [RING_LOG2:0] virtual_wrapped_next;

    assign virtual_direct_next  = next_word_index[RING_LOG2:0] - arm_word_before;
    assign virtual_wrapped_next = next_word_index[RING_LOG2:0] - arm_word_size_before;
    assign virtual_following    = virtual_wrapped[RING_LOG2+1] ? virtual_direct_next : virtual_wrapped_next;
    assign virtual_last    = next_word_index[RING_LOG2+1:0] == arm_word_last
                             || next_word_index[RING_LOG2+1:0] == arm_word_last_twice;
    assign virtual_wait    = arm_virtual && !segment_started && (index_before_arm || !virtual_ready);

    // the offset is used only from the arming output on and within two region sizes of it
    logic virtual_fits;

    logic [RING_LOG2+1:0] virtual_ahead;

    assign virtual_ahead  = next_word_index[RING_LOG2+1:0] - rearm_output[RING_LOG2+2:1];
    assign virtual_beyond = next_word_index[RING_LOG2+1:0] - arm_word_twice;
    assign virtual_fits   = !virtual_ahead[RING_LOG2+1] && virtual_beyond[RING_LOG2+1];

    // suspect walk over closed records, newest first, in the clocks the entry writes leave free
    typedef enum logic [3:0] {
        WALK_IDLE, WALK_READ, WALK_WAIT, WALK_CHECK, WALK_SUM, WALK_LAST, WALK_SHIFT, WALK_COMPARE,
        WALK_MARK
    } walk_t;

    walk_t       walk_state;
    logic [31:0] walk_seq;
    logic [1:0]  walk_step;
    logic [31:0] walk_flags;
    logic        walk_filled;
    logic [63:0] walk_first;
    logic [63:0] walk_good;
    logic [63:0] walk_last;
    logic [31:0] walk_length;
    logic        walk_written;
    logic [63:0] walk_end;
    logic [31:0] walk_reach;
    logic [3:0]  walk_shifts;
    logic        walk_hold;
    logic        walk_suspect;
    logic        walk_far;

    assign walk_hold    = state == FINISH || state == DIRECTORY;

    // FINISH always comes before DIRECTORY and leaves the port free, so the hold of the
    // walk's steps can follow the state a clock late
    logic walk_hold_late;

    always_ff @(posedge clk)
        walk_hold_late <= walk_hold;
    assign suspect_busy = walk_state != WALK_IDLE;

    // The walk goes on past the ring while the directory still holds the entry. The
    // flag is a clock late, which is safe because a changed seq or walk_seq moves the
    // distance by one only and the entry 128 back is overwritten only in DIRECTORY. A
    // fault moves walk_seq from wherever the last walk ended, so the flag is cleared then.
    always_ff @(posedge clk)
        walk_far <= !fault_handled && (seq - walk_seq) >> DIR_LOG2 != 0;

    // Start of the record inside its region, one step a clock while the first entry
    // words are written. Word 9 is written well after the last step. A first word that
    // was never written lies ahead of the last one, where the writes would have put it,
    // or at the base when it lies a whole region or more ahead.
    logic [RING_LOG2:0]   back;
    logic [RING_LOG2-1:0] offset_direct;
    logic [RING_LOG2:0]   offset_wrapped;
    logic                 offset_wraps;
    logic [RING_LOG2-1:0] offset_behind;
    logic [62:0]          lead;
    logic                 lead_ahead [3];
    logic                 lead_far [2];
    logic [RING_LOG2+1:0] lead_offset [2];
    logic                 lead_wraps;
    logic [RING_LOG2-1:0] start_offset;

    logic [62:0]        start_word;
    logic [RING_LOG2:0] start_last;
    logic               start_any;

    assign start_word = record_old ? ended_last_word : last_word;
    assign start_last = record_old ? ended_last_offset : last_offset;
    assign start_any  = record_old ? ended_any_written : any_written;

    always_ff @(posedge clk) begin
        back           <= (RING_LOG2+1)'(start_word - first_output[63:1]);
        offset_direct  <= RING_LOG2'(start_last - back);
        offset_wrapped <= start_last + region_size;
        offset_wraps   <= start_last < back;
        offset_behind  <= offset_wraps ? RING_LOG2'(offset_wrapped - back) : offset_direct;

        lead           <= first_output[63:1] - start_word;
        lead_ahead[0]  <= start_word < first_output[63:1];
        lead_ahead[1]  <= lead_ahead[0];
        lead_ahead[2]  <= lead_ahead[1];
        lead_far[0]    <= lead[62:RING_LOG2+1] != 0 || lead[RING_LOG2:0] >= region_size;
        lead_far[1]    <= lead_far[0];
        lead_offset[0] <= (RING_LOG2+2)'(start_last) + (RING_LOG2+2)'(lead[RING_LOG2:0]);
        lead_offset[1] <= lead_offset[0];
        lead_wraps     <= lead_offset[0] >= (RING_LOG2+2)'(region_size);

        if (!lead_ahead[2])
            start_offset <= offset_behind;
        else if (lead_far[1])
            start_offset <= '0;
        else
            start_offset <= RING_LOG2'(lead_wraps ? lead_offset[1] - (RING_LOG2+2)'(region_size) : lead_offset[1]);
    end

    // directory entry words
    logic [31:0] entry_word;
    logic [31:0] words_stored;

    assign words_stored = valid_length == 0 ? 32'd0
                          : 32'((33'(first_output[0]) + 33'(valid_length) + 33'd1) >> 1);

    // The entry word is made a clock ahead of its write, because the entry fields
    // hold still from FINISH on and dir_word steps by one every DIRECTORY clock.
    logic [3:0]  entry_index;
    logic [31:0] entry_next;

    // The index itself is registered a clock ahead. DIRECTORY is entered only from
    // FINISH and always runs its 16 clocks, so the next clock's index is known.
    logic [3:0] entry_pick;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            entry_pick <= '0;
        else if (state == FINISH && !finish_half && count_ready)
            entry_pick <= 4'd1;
        else if (state == DIRECTORY && dir_word != 4'd15)
            entry_pick <= dir_word + 4'd2;
        else
            entry_pick <= 4'd0;
    end

    assign entry_index = entry_pick;

    always_comb begin
        case (entry_index)
            4'd0:  entry_next = seq;
            4'd1:  entry_next = {4'd0, flag_slices, 5'd0, source, 4'd0, record_ratio,
                                2'd0, flag_truncated, flag_overrange, flag_lost, 1'b0, flag_fault, 1'b1};
            4'd2:  entry_next = trigger_time[31:0];
            4'd3:  entry_next = trigger_time[63:32];
            4'd4:  entry_next = first_output[31:0];
            4'd5:  entry_next = first_output[63:32];
            4'd6:  entry_next = record_pre;
            4'd7:  entry_next = valid_length;
            4'd8:  entry_next = record_length;
            4'd9:  entry_next = 32'(start_address);
            4'd11: entry_next = 32'(region_pointer[RING_LOG2-1:0]);
            4'd12: entry_next = 32'(region_size);
            default: entry_next = '0;
        endcase
    end

    always_ff @(posedge clk)
        entry_word <= entry_next;

    always_comb begin
        dir_request = 1'b0;
        dir_write   = 1'b0;
        dir_address = {seq[DIR_LOG2-1:0], dir_word};
        dir_wdata   = entry_word;
        case (state)
            DIRECTORY: begin
                dir_request = 1'b1;
                dir_write   = 1'b1;
            end
            default:
                if (walk_state == WALK_READ) begin
                    dir_request = 1'b1;
                    dir_address = {walk_seq[DIR_LOG2-1:0], walk_step == 2'd0 ? 4'd1 : walk_step == 2'd1 ? 4'd4
                                   : walk_step == 2'd2 ? 4'd5 : 4'd7};
                end else if (walk_state == WALK_MARK) begin
                    dir_request = 1'b1;
                    dir_address = {walk_seq[DIR_LOG2-1:0], 4'd1};
                    dir_write   = walk_suspect && !walk_far;
                    dir_wdata   = walk_flags | 32'h4;
                end
        endcase
    end

    // close bookkeeping for the ring
    assign close_end    = region_pointer + region_size;
    assign close_words  = words_stored;
    assign next_seq     = seq;
    assign engine_quiet = (state == IDLE || state == DOWN) && stage_count == 0;

    assign alloc_size       = region_size;
    assign rollback_pointer = region_pointer;

    // the sequence number steps at the end of the next clock
    always_ff @(posedge clk or posedge rst)
        if (rst)
            seq_step <= 1'b0;
        else
            seq_step <= state == DIRECTORY && dir_word == 4'd14;

    // emitted words are registered before they are staged
    logic [31:0]          emitted_word;
    logic [62:0]          emitted_index;
    logic                 emitted_address;
    logic [RING_LOG2-1:0] emitted_place;
    logic [RING_LOG2-1:0] emitted_base;
    logic                 close_push;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            emitted         <= 1'b0;
            emitted_word    <= '0;
            emitted_index   <= '0;
            emitted_address <= 1'b0;
            emitted_place   <= '0;
        end else begin
            emitted         <= emit && !down_event;
            emitted_word    <= emit_word;
            emitted_index   <= emit_index;
            emitted_address <= write_place_due;
            emitted_place   <= write_place[RING_LOG2-1:0];
        end
    end

    // the word's address is summed in the clock that stages it
    assign emitted_base = region_pointer[RING_LOG2-1:0] + emitted_place;

    // an address token goes ahead of the first word of a region pass
    always_comb begin
        stage_push_a  = 1'b0;
        stage_token_a = '0;
        stage_push_b  = 1'b0;
        stage_token_b = '0;
        if (emitted && emitted_address) begin
            stage_push_a  = 1'b1;
            stage_token_a = {TOKEN_ADDRESS, 32'(emitted_base)};
            stage_push_b  = 1'b1;
            stage_token_b = {TOKEN_DATA, emitted_word};
        end else if (emitted) begin
            stage_push_a  = 1'b1;
            stage_token_a = {TOKEN_DATA, emitted_word};
        end else if (close_push) begin
            // the close token follows the last entry word, so the reader never sees a stale entry
            stage_push_a  = 1'b1;
            stage_token_a = {TOKEN_CLOSE, seq};
        end
    end

    assign stage_clear = down_event;

    // the close token is due on the clock after entry word 14
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            close_push <= 1'b0;
        else
            close_push <= state == DIRECTORY && dir_word == 4'd14 && !flag_lost;
    end

    assign crc_mem_valid       = emitted;
    assign crc_mem_word        = emitted_word;
    assign crc_mem_first_index = {emitted_index, 1'b0};

    assign waiting = state == PRE;
    assign in_post = state == POST;

    // The end of a record is found a clock ahead from the index of the next output, against
    // each value that last_wanted can take in this clock, so the wide compare is off the
    // path into the state. wanted_from tells which value it took.
    localparam logic [1:0] WANTED_KEPT     = 2'd0;
    localparam logic [1:0] WANTED_ACCEPTED = 2'd1;
    localparam logic [1:0] WANTED_HELD     = 2'd2;

    logic [1:0] wanted_from;
    logic       end_if_kept;
    logic       end_if_accepted;
    logic       end_if_held;
    logic       end_reached;

    always_ff @(posedge clk) begin
        end_if_kept     <= {next_word_index, next_index_low} == last_wanted;
        end_if_accepted <= {next_word_index, next_index_low} == accepted_last;
        end_if_held     <= {next_word_index, next_index_low} == held_last;
    end

    assign end_reached = wanted_from == WANTED_HELD ? end_if_held
                       : wanted_from == WANTED_ACCEPTED ? end_if_accepted : end_if_kept;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (!rst && state == POST && take_output && end_reached != (out_index == last_wanted))
            $fatal(1, "acq_record: end of record at output %0d found against %0d", out_index, last_wanted);
`endif

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= IDLE;
            armed           <= 1'b0;
            ring_full       <= 1'b0;
            records_taken   <= '0;
            late_triggers   <= '0;
            seq             <= '0;
            region_pointer  <= '0;
            region_size     <= '0;
            record_pre      <= '0;
            record_post     <= '0;
            record_span     <= '0;
            record_length   <= '0;
            count_length    <= 1'b0;
            write_offset    <= '0;
            write_next      <= (RING_LOG2+1)'(1);
            offset_last     <= 1'b0;
            region_one      <= 1'b0;
            region_ahead    <= '0;
            last_offset     <= '0;
            last_word       <= '0;
            any_written     <= 1'b0;
            segment_started <= 1'b0;
            segment_first   <= '0;
            last_output     <= '0;
            next_output     <= '0;
            pending_valid   <= 1'b0;
            pending_word    <= '0;
            pending_low     <= '0;
            trigger_time    <= '0;
            first_output    <= '0;
            last_wanted     <= '0;
            wanted_from     <= WANTED_KEPT;
            source          <= '0;
            valid_length    <= '0;
            flag_fault      <= 1'b0;
            flag_lost       <= 1'b0;
            flag_truncated  <= 1'b0;
            flag_slices     <= '0;
            record_ratio    <= '0;
            gap_hold         <= 1'b0;
            gap_left         <= '0;
            finish_seen      <= 1'b0;
            rearm_output     <= '0;
            rearm_age        <= '0;
            rearm_known      <= 1'b0;
            held_valid       <= 1'b0;
            held_ts          <= '0;
            held_first       <= '0;
            held_last        <= '0;
            held_from        <= '0;
            held_new         <= 1'b0;
            held_beyond_rearm <= 1'b0;
            record_ahead     <= 1'b0;
            gap_closed       <= 1'b0;
            tag_latest_valid <= 1'b0;
            tag_latest       <= '0;
            overrange_before <= 1'b0;
            overrange_found  <= 1'b0;
            overrange_first  <= '0;
            overrange_cut    <= 1'b0;
            start_address   <= '0;
            dir_word        <= '0;
            address_due     <= 1'b0;
            arm_request     <= 1'b0;
            walk_state      <= WALK_IDLE;
            walk_seq        <= '0;
            walk_step       <= '0;
            walk_flags      <= '0;
            walk_filled     <= 1'b0;
            walk_first      <= '0;
            walk_good       <= '0;
            walk_last       <= '0;
            walk_length     <= '0;
            walk_written    <= 1'b0;
            walk_end        <= '0;
            walk_reach      <= '0;
            walk_shifts     <= '0;
            walk_suspect    <= 1'b0;
            suspect_first   <= '0;
            suspect_end     <= '0;
            suspect_cut     <= 1'b0;
            good_held       <= '0;
            fault_step      <= '0;
            alloc_take      <= 1'b0;
            alloc_rollback  <= 1'b0;
            close_valid     <= 1'b0;
            trig_arm        <= 1'b0;
            trig_accept     <= 1'b0;
            trig_accept_ts  <= '0;
            trig_retract    <= 1'b0;
            late_count      <= 1'b0;
            emit_last       <= 1'b0;
            rearm_from_gap  <= 1'b0;
            ratio_withdrawn <= 1'b0;
            record_old      <= 1'b0;
            rearm_whole     <= 1'b0;
            reinject_valid  <= 1'b0;
            reinject_ts     <= '0;
            reinject_from   <= '0;
            virtual_due     <= 1'b0;
            arm_virtual     <= 1'b0;
            virtual_ready   <= 1'b0;
        end else begin
            alloc_take     <= 1'b0;
            alloc_rollback <= 1'b0;
            close_valid    <= 1'b0;
            trig_arm       <= 1'b0;
            trig_accept    <= 1'b0;
            trig_retract   <= 1'b0;
            late_count     <= 1'b0;

            // write bookkeeping, with the word emitted in the clock before applied
            emit_last    <= emit;
            write_offset <= write_place;
            write_next   <= write_place_next;
            offset_last  <= write_place_last;
            address_due  <= write_place_due;

            // a late trigger is counted a clock after its decision
            if (late_count)
                late_triggers <= late_triggers + 32'd1;

            if (inject && !trigger_drop && !shift_good)
                reinject_valid <= 1'b0;

            // the slot takes the trigger at the acceptance, or the record's in POST, while empty
            if (!reinject_valid) begin
                reinject_ts   <= state == POST ? trigger_time : trigger_ts[3];
                reinject_from <= state == POST ? source : trigger_from[3];
            end

            // the write offset of a region placed ahead of its first output
            virtual_ready <= arm_virtual && (state == PRE || state == POST);
            if (arm_virtual && !segment_started && (virtual_wait || !out_valid)) begin
                write_offset <= virtual_fits ? virtual_offset : '0;
                write_next   <= virtual_fits ? virtual_following : (RING_LOG2+1)'(1);
                offset_last  <= virtual_fits ? virtual_last : region_one;
                address_due  <= 1'b1;
            end
            wanted_from    <= WANTED_KEPT;

            if (arm)
                arm_request <= 1'b1;

            // The re-arm point of an accepted trigger is picked while waiting, and that of a
            // record closed at a gap is taken from the index a clock later.
            rearm_from_gap <= 1'b0;
            if (trig_accept) begin
                rearm_output <= rearm_pick;
                rearm_age    <= '0;
            end
            if (rearm_from_gap)
                rearm_output <= gap_rearm;
            if (trig_accept && record_old)
                record_ratio <= ended_ratio;
            ratio_withdrawn <= 1'b0;
            if (ratio_withdrawn)
                record_ratio <= next_ratio_log2;

            // suspect walk, from a record that closes normally at the fault on
            if (fault_handled) begin
                walk_good     <= fault_good;
                walk_seq      <= walk_hold && !flag_fault ? seq : seq - 32'd1;
                walk_step     <= '0;
                walk_state    <= WALK_READ;
                suspect_first <= walk_hold && !flag_fault ? seq + 32'd1 : seq;
                suspect_end   <= walk_hold && !flag_fault ? seq + 32'd1 : seq;
                suspect_cut   <= 1'b0;
            end else if (walk_hold_late) begin
                // the entry writes take the port, so a read in flight is made again
                if (walk_state == WALK_WAIT || walk_state == WALK_CHECK)
                    walk_state <= WALK_READ;
            end else begin
                case (walk_state)
                    WALK_READ:
                        if (walk_far) begin
                            suspect_cut <= 1'b1;
                            walk_state  <= WALK_IDLE;
                        end else begin
                            walk_state <= WALK_WAIT;
                        end
                    // the directory answers through its output register
                    WALK_WAIT:
                        walk_state <= WALK_CHECK;
                    WALK_CHECK: begin
                        case (walk_step)
                            2'd0: begin
                                walk_flags  <= dir_rdata;
                                walk_filled <= dir_filled;
                            end
                            2'd1: walk_first[31:0] <= dir_rdata;
                            2'd2: walk_first[63:32] <= dir_rdata;
                            default: begin
                                walk_length <= dir_rdata;
                                walk_first  <= walk_first - 64'd1;
                            end
                        endcase
                        walk_step <= walk_step + 2'd1;
                        if (walk_step != 2'd3)
                            walk_state <= WALK_READ;
                        else
                            walk_state <= WALK_SUM;
                    end
                    // walk_first already holds j_first - 1, so this sum is the last output. An
                    // entry not written since the DSP reset ends the walk.
                    WALK_SUM: begin
                        walk_written <= walk_filled && walk_length != 0;
                        walk_last    <= walk_first + 64'(walk_length);
                        walk_reach   <= reach(walk_flags[11:8]);
                        walk_shifts  <= walk_flags[11:8];
                        walk_state   <= WALK_LAST;
                    end
                    // The last output is multiplied by R one bit a clock, which spares a
                    // barrel shifter. The walk has no latency of its own to meet.
                    WALK_LAST: begin
                        if (walk_shifts != 0) begin
                            walk_last   <= walk_last << 1;
                            walk_shifts <= walk_shifts - 4'd1;
                        end else begin
                            walk_state <= WALK_SHIFT;
                        end
                    end
                    WALK_SHIFT: begin
                        walk_end   <= walk_last + 64'(walk_reach);
                        walk_state <= WALK_COMPARE;
                    end
                    WALK_COMPARE: begin
                        walk_suspect <= walk_written && walk_end > walk_good;
                        walk_state   <= WALK_MARK;
                    end
                    WALK_MARK: begin
                        if (walk_suspect && !walk_far) begin
                            suspect_first <= walk_seq;
                            walk_seq      <= walk_seq - 32'd1;
                            walk_state    <= WALK_READ;
                        end else begin
                            suspect_cut <= walk_suspect;
                            walk_state  <= WALK_IDLE;
                        end
                    end
                    default: ;
                endcase
            end

            // tags of the outputs taken
            if (tag_taken) begin
                tag_latest_valid <= 1'b1;
                tag_latest       <= tag_index;
                if ((state == POST || state == FAULT || state == FINISH) && !overrange_found
                    && $signed(tag_index - first_output) >= 0) begin
                    overrange_found <= 1'b1;
                    overrange_first <= tag_index;
                end
            end

            // the gap before the next region ends with the output before its first
            if (out_valid && gap_hold) begin
                gap_left <= gap_left - 8'd1;
                if (gap_left == 8'd1)
                    gap_hold <= 1'b0;
            end

            // The gap starts in the first FINISH clock, counting an output of that clock,
            // so its enable is decoded from registers and not from the close condition.
            // past_end still tells a record closed at once by a late trigger, which leaves
            // no gap.
            finish_seen <= state == FINISH;
            if (state == FINISH && !finish_seen && !flag_truncated && !flag_fault && !flag_lost && !past_end) begin
                gap_hold <= 1'b1;
                gap_left <= 8'(REARM_OUTPUTS) - 8'(out_valid);
            end
            if (rearm_age != 2'd2)
                rearm_age <= rearm_age + 2'd1;
            if (accepted_next) begin
                held_valid <= 1'b1;
                held_ts    <= trigger_ts[3];
                held_first <= accepted_first;
                held_rearm <= accepted_rearm;
                held_last  <= accepted_last;
                held_from  <= trigger_from[3];
                held_new   <= accepted_new;
                held_beyond_rearm <= accepted_beyond_rearm;
            end
            // a held trigger was formed with the lengths of the record before
            if (state == ALLOCATE && lengths_changed)
                held_valid <= 1'b0;
            if (fault_handled || flush_handled || out_jump || stop_event || down_event) begin
                gap_hold    <= 1'b0;
                rearm_known <= 1'b0;
                held_valid  <= 1'b0;
            end
            if (fault_handled || flush_handled)
                gap_closed <= 1'b0;
            if (run_commit)
                record_ahead <= 1'b0;

            if (stop_event)
                armed <= 1'b0;
            if (arm_start)
                good_held <= next_stream_ts;
            if (missed_late && state != PRE)
                late_count <= 1'b1;

            // outputs into the region
            if (take_output) begin
                last_output <= out_index;
                if (!(state == POST && out_jump && !jump_rebases))
                    next_output <= out_index + 64'd1;
                if (!segment_started) begin
                    segment_started <= 1'b1;
                    segment_first   <= out_index;
                end
                if (!parity_pending) begin
                    pending_valid <= 1'b1;
                    pending_word  <= out_index[63:1];
                    pending_low   <= out_data;
                end else begin
                    pending_valid <= 1'b0;
                end
            end
            if (half_out)
                pending_valid <= 1'b0;
            if (emit) begin
                any_written <= 1'b1;
                last_word   <= emit_index;
                last_offset <= write_place;
            end

            case (state)
                // The ring takes back a dropped region in the clock after, so an ARM then
                // waits a clock for the free space that includes it.
                IDLE: begin
                    gap_hold    <= 1'b0;
                    gap_closed  <= 1'b0;
                    rearm_known <= 1'b0;
                    held_valid  <= 1'b0;
                    virtual_due <= 1'b0;
                    arm_virtual <= 1'b0;
                    reinject_valid <= 1'b0;
                    // an ARM waits until a flush is handled
                    if (arm_request && !stop_event && ring_up && !alloc_rollback && !flush_pending) begin
                        arm_request   <= 1'b0;
                        armed         <= 1'b1;
                        records_taken <= '0;
                        ring_full     <= 1'b0;
                        state         <= ALLOCATE;
                    end
                end

                // The record state is loaded whether or not the region is granted, so
                // only a few flops wait for the free space comparison. A refused
                // allocation leaves for IDLE or DOWN, where none of it is read.
                ALLOCATE: begin
                    region_pointer  <= alloc_pointer;
                    region_size     <= wanted_held[RING_LOG2:0];
                    region_one      <= wanted_held == (RING_LOG2+2)'(1);
                    region_ahead    <= (RING_LOG2+1)'(wanted_held - (RING_LOG2+2)'(2));
                    record_pre      <= pre_held;
                    record_post     <= post_held;
                    record_span     <= span_held;
                    record_length   <= length_held;
                    any_written     <= 1'b0;
                    segment_started <= 1'b0;
                    pending_valid   <= 1'b0;
                    flag_fault      <= 1'b0;
                    flag_lost       <= 1'b0;
                    flag_truncated  <= 1'b0;
                    flag_slices     <= '0;
                    record_ratio    <= flush_pending ? trigger_ratio : next_ratio_log2;
                    record_old      <= 1'b0;
                    rearm_whole     <= 1'b0;
                    arm_virtual     <= virtual_due && !lengths_changed;
                    virtual_due     <= 1'b0;
                    tag_latest_valid <= 1'b0;
                    overrange_before <= 1'b0;
                    overrange_found  <= 1'b0;
                    overrange_cut    <= 1'b0;
                    if (!ring_up) begin
                        armed <= 1'b0;
                        state <= DOWN;
                    end else if (!armed) begin
                        state <= IDLE;
                    end else if (slot_free && space_fits) begin
                        alloc_take <= 1'b1;
                        trig_arm   <= 1'b1;
                        state      <= PRE;
                    end else begin
                        ring_full <= 1'b1;
                        armed     <= 1'b0;
                        state     <= IDLE;
                    end
                end

                // The trigger's fields are loaded on every waiting clock and kept by the clock
                // that accepts it, so the wide loads wait for no acceptance decode.
                PRE: begin
                    trig_accept_ts <= held_valid ? held_ts : trigger_ts[3];
                    trigger_time   <= held_valid ? held_ts : trigger_ts[3];
                    first_output   <= held_valid ? held_first : accepted_ended && !accepted_new ? accepted_ended_first
                                                                                                 : accepted_first;
                    last_wanted    <= held_valid ? held_last : accepted_last;
                    source         <= held_valid ? held_from : trigger_from[3];
                    good_held      <= ended_good;
                    rearm_pick     <= held_valid ? held_rearm
                                      : !class_route ? accepted_rearm
                                      : !ended_gap_now ? next_first : ended_whole_now ? ended_j0 : j0_rearm;
                    overrange_before <= held_valid ? 1'b0 : class_route ? over_ended
                                      : over_latest || (tag_taken && over_index);
                    if (down_event) begin
                        armed <= 1'b0;
                        state <= DOWN;
                    end else if (stop_event) begin
                        alloc_rollback <= 1'b1;
                        state          <= IDLE;
                    end else begin
                        // The next segment's words follow those of the segment before, which
                        // stay in the region for its triggers that come later.
                        if (fault_handled || flush_handled) begin
                            segment_started  <= 1'b0;
                            record_ratio     <= next_ratio_log2;
                            tag_latest_valid <= 1'b0;
                            arm_virtual      <= 1'b0;
                        end else begin
                            gap_closed <= 1'b0;
                            if (out_jump && out_valid) begin
                                segment_started <= 1'b1;
                                segment_first   <= out_index;
                                arm_virtual     <= 1'b0;
                            end
                        end


                        if (class_pass && (end_in_pre || end_line[0])) begin
                            // a segment ends in this clock, so the trigger is judged again
                            if (reinject_valid)
                                late_count <= 1'b1;
                            reinject_valid <= 1'b1;
                        end else if (held_valid && !handled_now) begin
                            trig_accept      <= 1'b1;
                            wanted_from      <= WANTED_HELD;
                            rearm_known      <= 1'b1;
                            held_valid       <= 1'b0;
                            record_ahead     <= held_new;
                            state            <= POST;
                        end else if (missed_late) begin
                            late_count <= 1'b1;
                        end else if (class_route) begin
                            // a trigger of the ended segment, or of one before it, which is late
                            if (ended_stale || ended_is_late) begin
                                late_count <= 1'b1;
                            end else if (ended_fits) begin
                                trig_accept      <= 1'b1;
                                record_old       <= 1'b1;
                                flag_fault       <= ended_fault_now && !ended_whole_now;
                                flag_truncated   <= !ended_fault_now && !ended_whole_now;
                                flag_slices      <= ended_fault_now && !ended_whole_now
                                                    ? ended_slices : 4'd0;
                                rearm_whole      <= ended_whole_now;
                                fault_step       <= '0;
                                count_length     <= 1'b1;
                                overrange_found  <= 1'b0;
                                overrange_cut    <= 1'b0;
                                record_ahead     <= 1'b0;
                                rearm_known      <= ended_gap_now || next_known;
                                gap_closed       <= ended_gap_now && !ended_whole_now;
                                virtual_due      <= ended_gap_now || next_known;
                                if (ended_fault_now && !ended_whole_now)
                                    state <= FAULT;
                                else
                                    state <= FINISH;
                            end
                        end else if (trigger_valid[3] && !trigger_late && accepted_fits) begin
                            if (handled_now) begin
                                // judged again against the next segment with its ratio
                                reinject_valid <= 1'b1;
                            end else begin
                                trig_accept    <= 1'b1;
                                wanted_from    <= WANTED_ACCEPTED;
                                rearm_known    <= 1'b1;
                                record_ahead   <= accepted_new;
                                state          <= POST;
                            end
                        end else if (class_pass && end_line[2]) begin
                            // compared against the next segment before the ended one was kept
                            if (reinject_valid)
                                late_count <= 1'b1;
                            reinject_valid <= 1'b1;
                        end else if (trigger_valid[3] && trigger_late) begin
                            late_count <= 1'b1;
                        end
                    end
                end

                // The valid length, its source and good_ts are loaded on every clock and
                // kept only by the clock that leaves, so their enables wait for no event
                // decode. A record closed early takes the written count in FINISH.
                POST: begin
                    valid_length <= record_length;
                    count_length <= down_event || stop_event || flush_handled || out_jump;
                    good_held    <= fault_good;
                    overrange_cut <= 1'b0;
                    if (down_event) begin
                        flag_lost <= 1'b1;
                        armed     <= 1'b0;
                        state     <= FINISH;
                    end else if (retract_now) begin
                        // the trigger lies beyond the end, so it is withdrawn and judged again
                        trig_retract    <= 1'b1;
                        reinject_valid  <= 1'b1;
                        rearm_known     <= 1'b0;
                        record_ahead    <= 1'b0;
                        held_valid      <= 1'b0;
                        overrange_found <= 1'b0;
                        if (retract_gap) begin
                            segment_started <= 1'b1;
                            segment_first   <= out_index;
                        end else begin
                            segment_started  <= 1'b0;
                            ratio_withdrawn  <= 1'b1;
                            tag_latest_valid <= 1'b0;
                        end
                        state <= PRE;
                    end else if (fault_handled) begin
                        flag_fault  <= 1'b1;
                        flag_slices <= fault_mask;
                        fault_step  <= '0;
                        state       <= FAULT;
                    end else if (stop_event || flush_event) begin
                        flag_truncated <= 1'b1;
                        state          <= FINISH;
                    end else if ((take_output && end_reached) || past_end) begin
                        state <= FINISH;
                    end else if (out_jump && !jump_rebases) begin
                        // closed at the gap, and the next region is armed 32 outputs after it
                        flag_truncated <= 1'b1;
                        state          <= FINISH;
                        gap_closed     <= 1'b1;
                        gap_hold       <= 1'b1;
                        gap_left       <= 8'(REARM_OUTPUTS - 1);
                        rearm_from_gap <= 1'b1;
                        rearm_age      <= 2'd1;
                        rearm_known    <= 1'b1;
                        held_valid     <= accepted_next ? accepted_new && accepted_beyond_rearm
                                                        : held_valid && held_new && held_beyond_rearm;
                    end

                    // a record of the new segment goes on there, after the words before the gap
                    if (out_jump && jump_rebases && !down_event && !fault_handled && !stop_event && !flush_event) begin
                        segment_started <= 1'b1;
                        segment_first   <= out_index;
                        rearm_known     <= rearm_known;
                        held_valid      <= held_valid || accepted_next;
                    end
                end

                // The valid length waits for the good_ts arithmetic to run through. No output
                // is taken here, so the written count has stood still since the third clock
                // and its comparison can be made beside good_outputs.
                FAULT: begin
                    fault_step    <= fault_step + 3'd1;
                    overrange_cut <= overrange_found && $signed(overrange_first - good_output) >= 0;
                    valid_length <= down_event || written_below ? counted_outputs : good_outputs;
                    count_length <= down_event;
                    if (down_event) begin
                        flag_lost <= 1'b1;
                        armed     <= 1'b0;
                        state     <= FINISH;
                    end else if (fault_step == (record_old ? 3'd6 : 3'd5)) begin
                        state <= FINISH;
                    end
                end

                // the half word of an even last output goes out with a zero upper half
                FINISH: begin
                    // a whole record of the ended segment arms the next region 32 outputs
                    // after it when that comes later than the next segment's first output
                    if (rearm_whole && rearm_later)
                        rearm_output <= rearm_end;
                    if (count_length)
                        valid_length <= counted_outputs;
                    else if (valid_length > record_length)
                        valid_length <= record_length;
                    if (finish_half) begin
                        pending_valid <= 1'b0;
                    end else if (count_ready) begin
                        dir_word <= '0;
                        state    <= DIRECTORY;
                    end
                end

                DIRECTORY: begin
                    if (dir_word == 4'd4) begin
                        if (!start_any)
                            start_address <= region_pointer[RING_LOG2-1:0];
                        else
                            start_address <= region_pointer[RING_LOG2-1:0] + start_offset;
                    end
                    dir_word <= dir_word + 4'd1;
                    if (dir_word == 4'd15) begin
                        close_valid   <= 1'b1;
                        seq           <= seq + 32'd1;
                        records_taken <= records_taken + 32'd1;
                        if (flag_lost)
                            state <= DOWN;
                        else if (armed && !limit_reached)
                            state <= ALLOCATE;
                        else begin
                            armed <= 1'b0;
                            state <= IDLE;
                        end
                    end
                end

                DOWN: begin
                    segment_started <= 1'b0;
                    pending_valid   <= 1'b0;
                    virtual_due     <= 1'b0;
                    arm_virtual     <= 1'b0;
                    reinject_valid  <= 1'b0;
                    if (ring_up && armed)
                        state <= ALLOCATE;
                    else if (ring_up)
                        state <= IDLE;
                end

                default:
                    state <= IDLE;
            endcase
        end
    end

endmodule
