module dsp_halfband_engine #(
    parameter int                    N_INNER           = 5,
    parameter int                    N_LAST            = 14,
    parameter logic [N_INNER*18-1:0] COEFFICIENTS_INNER = '0,
    parameter logic [N_LAST*18-1:0]  COEFFICIENTS_LAST  = '0
) (
    input  logic        clk,
    input  logic        flush_next,
    input  logic [3:0]  ratio_log2,

    input  logic [16:0] pair_even,
    input  logic [16:0] pair_odd,
    input  logic [1:0]  pair_valid,
    input  logic [19:0] pair_tag,

    input  logic [16:0] stage3_data,
    input  logic        stage3_valid,
    input  logic [19:0] stage3_tag,

    output logic        result_strobe,
    output logic [16:0] result_data,
    output logic        result_valid,
    output logic [19:0] result_tag,
    output logic        overrun
);

    // own copy of the cascade's flush register
    logic flush;

    (* keep *) always_ff @(posedge clk)
        flush <= flush_next;

    // a window holds the 2*N_LAST newest odd and N_LAST newest even input
    // samples of one stage, newest first, odd samples in the low half
    localparam int ODD         = 2 * N_LAST;
    localparam int WORD        = 3 * N_LAST * 17;
    localparam int QUEUES      = 9;
    localparam int MAC_LATENCY = 1 + 3 + $clog2(N_LAST + 2) + 1;

    logic ratio_8;

    assign ratio_8 = (ratio_log2 == 4'd3);

    function automatic logic [3:0] trailing_ones(input logic [8:0] value);
        trailing_ones = 4'd9;
        for (int i = 8; i >= 0; i--)
            if (!value[i])
                trailing_ones = 4'(i);
    endfunction

    function automatic logic [WORD-1:0] shift_in(input logic [WORD-1:0] window,
                                                 input logic [16:0] even, input logic [16:0] odd);
        shift_in = {window[WORD-18 : ODD*17], even, window[ODD*17-18 : 0], odd};
    endfunction

    // turns: stage 4 every second clock, stage 5 every fourth, and so on; the queues
    // see each turn a clock early
    logic [8:0]        slot;
    logic [3:0]        slot_stage_next;
    logic [3:0]        slot_stage;
    logic [QUEUES-1:0] turn_next;
    logic [QUEUES-1:0] last_queue;

    always_ff @(posedge clk) begin
        slot            <= flush ? 9'd0 : slot + 9'd1;
        slot_stage_next <= 4'd4 + trailing_ones(slot);
        slot_stage      <= slot_stage_next;
        for (int i = 0; i < QUEUES; i++) begin
            turn_next[i]  <= !ratio_8 && trailing_ones(slot) == 4'(i) && 4'(i + 4) <= ratio_log2;
            last_queue[i] <= 4'(i + 4) == ratio_log2;
        end
    end

    // mac output, fed back into the queue of the next stage
    logic               done;
    logic [3:0]         done_stage;
    logic               done_last;
    logic               done_valid;
    logic [19:0]        done_tag;
    logic signed [16:0] done_data;

    // input queues of stages 4..12; only the queue whose turn it is drives its outputs
    logic [QUEUES-1:0] pop;
    logic [33:0]       pop_pair [QUEUES];
    logic [19:0]       pop_tag [QUEUES];
    logic [QUEUES-1:0] pop_output_valid;
    logic [QUEUES-1:0] queue_overrun;

    for (genvar i = 0; i < QUEUES; i++) begin : queues
        // Pushes are registered to keep the queue write enables short. Every queue has
        // its own copy of the MAC result, because one register with all nine queues as
        // loads crosses the whole engine.
        logic        push;
        logic [17:0] push_data;
        logic [19:0] push_tag;

        if (i == 0) begin : from_stage3
            (* keep *) always_ff @(posedge clk) begin
                push      <= !ratio_8 && !flush;
                push_data <= {stage3_valid, stage3_data};
                push_tag  <= stage3_tag;
            end
        end else begin : from_mac
            (* keep *) always_ff @(posedge clk) begin
                push      <= done && !done_last && done_stage == 4'(i + 3) && !flush;
                push_data <= {done_valid, done_data};
                push_tag  <= done_tag;
            end
        end

        dsp_pair_queue #(.STAGE(i + 4), .N_INNER(N_INNER), .N_LAST(N_LAST)) queue (
            .clk              (clk),
            .flush_next       (flush_next),
            .push             (push),
            .push_data        (push_data),
            .push_tag         (push_tag),
            .turn_next        (turn_next[i]),
            .last             (last_queue[i]),
            .pop              (pop[i]),
            .pop_pair         (pop_pair[i]),
            .pop_tag          (pop_tag[i]),
            .pop_output_valid (pop_output_valid[i]),
            .overrun          (queue_overrun[i])
        );
    end

    assign overrun = |queue_overrun;

    logic [33:0] handover_pair;
    logic [19:0] handover_tag;

    always_comb begin
        handover_pair = '0;
        handover_tag  = '0;
        for (int i = 0; i < QUEUES; i++) begin
            handover_pair = handover_pair | pop_pair[i];
            handover_tag  = handover_tag | pop_tag[i];
        end
    end

    // At ratio 8 the last stage works on every clock. Its results start with the first
    // valid pair after a flush, as the queues start at the other ratios, so that the tag
    // of every result, valid or not, comes from the numbering of the segment.
    logic pairs_started;

    always_ff @(posedge clk)
        pairs_started <= !flush && (pairs_started || pair_valid != 2'b00);

    // run of valid pairs of stage 3 at ratio 8
    logic [5:0] run_first;

    always_ff @(posedge clk) begin
        if (flush || !pair_valid[1])
            run_first <= '0;
        else if (!pair_valid[0])
            run_first <= 6'd1;
        else if (run_first < 6'd62)
            run_first <= run_first + 6'd2;
    end

    // window store of stages 5..12; stage 4, or stage 3 at ratio 8, keeps its window in the fabric
    logic [WORD-1:0] window_read;
    logic [WORD-1:0] window_first;

    logic        op1_valid, op2_valid;
    logic [3:0]  op1_stage, op2_stage;
    logic        op1_last, op2_last;
    logic        op1_output_valid, op2_output_valid;
    logic [19:0] op1_head_tag, op2_tag;
    logic [33:0] op1_pair, op2_pair;

    always_ff @(posedge clk) begin
        op1_valid        <= (|pop) && !flush;
        op1_stage        <= slot_stage;
        op1_last         <= |(pop & last_queue);
        op1_output_valid <= |pop_output_valid;
        op1_head_tag     <= handover_tag;
        op1_pair         <= handover_pair;

        op2_valid        <= op1_valid && !flush;
        op2_stage        <= op1_stage;
        op2_last         <= op1_last;
        op2_output_valid <= op1_output_valid;
        op2_tag          <= op1_head_tag - ((op1_last ? 20'(N_LAST - 1) : 20'(N_INNER - 1)) << op1_stage);
        op2_pair         <= op1_pair;
    end

    // window update
    logic              window_valid;
    logic [3:0]        window_stage;
    logic              window_last;
    logic              window_output_valid;
    logic [19:0]       window_tag;
    logic [WORD-1:0]   window;

    logic [33:0]       next_pair;
    logic [WORD-1:0]   shifted_first;
    logic [WORD-1:0]   shifted_read;
    logic [WORD-1:0]   next_window;

    always_comb begin
        next_pair     = ratio_8 ? {pair_even, pair_odd} : op2_pair;
        shifted_first = shift_in(window_first, next_pair[33:17], next_pair[16:0]);
        shifted_read  = shift_in(window_read, next_pair[33:17], next_pair[16:0]);
    end

    // The window source select and the fabric window enable are kept once for each
    // block RAM's 36 bits, because a single register cannot reach 714 muxes and
    // enables within a clock without crowding the routing around it.
    localparam int GROUPS = (WORD + 35) / 36;

    for (genvar g = 0; g < GROUPS; g++) begin : window_groups
        localparam int LOW   = 36 * g;
        localparam int WIDTH = (WORD - LOW < 36) ? WORD - LOW : 36;

        logic from_fabric;
        logic first_update;

        (* keep *) always_ff @(posedge clk) begin
            from_fabric  <= ratio_8 || op1_stage == 4'd4;
            first_update <= ratio_8 || (op1_valid && op1_stage == 4'd4);
        end

        assign next_window[LOW +: WIDTH] = from_fabric ? shifted_first[LOW +: WIDTH] : shifted_read[LOW +: WIDTH];

        // the fabric window may take any value during a flush, because its run restarts
        always_ff @(posedge clk)
            if (first_update)
                window_first[LOW +: WIDTH] <= next_window[LOW +: WIDTH];
    end

    always_ff @(posedge clk) begin
        window <= next_window;
        if (ratio_8) begin
            window_valid        <= !flush && (pairs_started || pair_valid != 2'b00);
            window_stage        <= 4'd3;
            window_last         <= 1'b1;
            window_output_valid <= &pair_valid && run_first >= 6'(4*N_LAST - 3);
            window_tag          <= pair_tag - (20'(N_LAST - 1) << 3);
        end else begin
            window_valid        <= op2_valid && !flush;
            window_stage        <= op2_stage;
            window_last         <= op2_last;
            window_output_valid <= op2_output_valid;
            window_tag          <= op2_tag;
        end
    end

    // a stage writes its window back three clocks after its turn and reads it again
    // on its next turn, at least four clocks later, so a read never meets a write
    // to the same word
    dsp_window_store #(.WIDTH(WORD)) store (
        .clk           (clk),
        .write_enable  (window_valid && window_stage >= 4'd5),
        .write_address (3'(window_stage - 4'd5)),
        .write_data    (window),
        .read_address  (3'(slot_stage - 4'd5)),
        .read_data     (window_read)
    );

    // taps by filter, unused inner taps are zero; each tap and the centre select with
    // their own copy of window_last, which would otherwise load about 750 LUTs
    logic [N_LAST*17-1:0] first;
    logic [N_LAST*17-1:0] second;
    logic [N_LAST*18-1:0] coefficients;
    logic [16:0]          centre;

    for (genvar p = 1; p <= N_LAST; p++) begin : taps
        logic last;

        (* keep *) always_ff @(posedge clk)
            last <= ratio_8 || op2_last;

        if (p <= N_INNER) begin : shared
            assign first[17*(p-1) +: 17]  = last ? window[17*(N_LAST - p) +: 17]
                                                 : window[17*(N_INNER - p) +: 17];
            assign second[17*(p-1) +: 17] = last ? window[17*(N_LAST + p - 1) +: 17]
                                                 : window[17*(N_INNER + p - 1) +: 17];
            assign coefficients[18*(p-1) +: 18] = last ? COEFFICIENTS_LAST[18*(p-1) +: 18]
                                                       : COEFFICIENTS_INNER[18*(p-1) +: 18];
        end else begin : last_only
            assign first[17*(p-1) +: 17]  = last ? window[17*(N_LAST - p) +: 17] : 17'd0;
            assign second[17*(p-1) +: 17] = last ? window[17*(N_LAST + p - 1) +: 17] : 17'd0;
            assign coefficients[18*(p-1) +: 18] = last ? COEFFICIENTS_LAST[18*(p-1) +: 18] : 18'd0;
        end
    end

    logic centre_last;

    (* keep *) always_ff @(posedge clk)
        centre_last <= ratio_8 || op2_last;

    assign centre = centre_last ? window[17*(ODD + N_LAST - 1) +: 17] : window[17*(ODD + N_INNER - 1) +: 17];

    dsp_halfband_mac #(.N(N_LAST)) mac (
        .clk          (clk),
        .first        (first),
        .second       (second),
        .centre       (centre),
        .coefficients (coefficients),
        .result       (done_data)
    );

    logic [MAC_LATENCY-1:0] meta_valid;
    logic [3:0]             meta_stage [MAC_LATENCY];
    logic [MAC_LATENCY-1:0] meta_last;
    logic [MAC_LATENCY-1:0] meta_output_valid;
    logic [19:0]            meta_tag [MAC_LATENCY];

    always_ff @(posedge clk) begin
        meta_valid        <= flush ? '0 : {meta_valid[MAC_LATENCY-2:0], window_valid};
        meta_last         <= {meta_last[MAC_LATENCY-2:0], window_last};
        meta_output_valid <= {meta_output_valid[MAC_LATENCY-2:0], window_output_valid};
        meta_stage[0]     <= window_stage;
        meta_tag[0]       <= window_tag;
        for (int i = 1; i < MAC_LATENCY; i++) begin
            meta_stage[i] <= meta_stage[i-1];
            meta_tag[i]   <= meta_tag[i-1];
        end
    end

    assign done       = meta_valid[MAC_LATENCY-1];
    assign done_stage = meta_stage[MAC_LATENCY-1];
    assign done_last  = meta_last[MAC_LATENCY-1];
    assign done_valid = meta_output_valid[MAC_LATENCY-1];
    assign done_tag   = meta_tag[MAC_LATENCY-1];

    assign result_strobe = done && done_last;
    assign result_data   = done_data;
    assign result_valid  = done_valid;
    assign result_tag    = done_tag;

endmodule
