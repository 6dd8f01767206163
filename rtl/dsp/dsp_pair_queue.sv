module dsp_pair_queue #(
    parameter int STAGE   = 4,
    parameter int N_INNER = 5,
    parameter int N_LAST  = 14
) (
    input  logic        clk,
    input  logic        flush_next,

    input  logic        push,
    input  logic [17:0] push_data,
    input  logic [19:0] push_tag,

    input  logic        turn_next,
    input  logic        last,
    output logic        pop,
    output logic [33:0] pop_pair,
    output logic [19:0] pop_tag,
    output logic        pop_output_valid,
    output logic        overrun
);

    // own copy of the cascade's flush register
    logic flush;

    (* keep *) always_ff @(posedge clk)
        flush <= flush_next;

    // four samples of stage STAGE - 1, each with its valid bit in bit 17
    logic [17:0] entry [4];
    logic [1:0]  write_pointer;
    logic [2:0]  count;
    logic        started;
    logic [19:0] head_tag;
    logic [5:0]  run;

    // the queue starts on its first valid sample; an odd one is paired with an
    // invalid even sample, so the pairs keep the decimation phase of the timestamp
    logic accept;
    logic odd_start;

    assign accept    = push && (started || push_data[17]);
    assign odd_start = push && !started && push_data[17] && push_tag[STAGE - 1];

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (odd_start && write_pointer == 2'(k))
                entry[k] <= 18'd0;
            else if (accept && write_pointer + (odd_start ? 2'd1 : 2'd0) == 2'(k))
                entry[k] <= push_data;
        end
    end

    // A pair always starts on an even entry, because a flush clears both pointers and an
    // odd start writes two entries. The read side therefore keeps only the pair number,
    // in one register for each consumer, so that no copy drives more than one mux.
    logic read_pair_even;
    logic read_pair_odd;
    logic read_pair_valid;

    // hand-over of the oldest pair on the stage's turn
    logic [17:0] head_even;
    logic [17:0] head_odd;

    assign head_even = {read_pair_valid ? entry[2][17] : entry[0][17],
                        read_pair_even ? entry[2][16:0] : entry[0][16:0]};
    assign head_odd  = {read_pair_valid ? entry[3][17] : entry[1][17],
                        read_pair_odd ? entry[3][16:0] : entry[1][16:0]};

    // pop is decided a clock ahead from the next count, so the hand-over mux is selected
    // straight from a register; the queue state, the output gates and the engine each
    // take their own copy
    logic       pop_state;
    logic       pop_data;
    logic [2:0] count_next;
    logic       pop_ahead;

    assign count_next = count + (odd_start ? 3'd2 : accept ? 3'd1 : 3'd0) - (pop_state ? 3'd2 : 3'd0);
    assign pop_ahead  = !flush && turn_next && count_next >= 3'd2;

    (* keep *) always_ff @(posedge clk)
        pop_state <= pop_ahead;

    (* keep *) always_ff @(posedge clk)
        pop_data <= pop_ahead;

    (* keep *) always_ff @(posedge clk)
        pop <= pop_ahead;

    // a run of valid samples as long as the response makes the output valid
    logic [5:0] run_next;

    always_comb begin
        if (!head_odd[17])
            run_next = 6'd0;
        else if (!head_even[17])
            run_next = 6'd1;
        else if (run >= 6'd62)
            run_next = 6'd63;
        else
            run_next = run + 6'd2;
    end

    assign pop_pair         = pop_data ? {head_even[16:0], head_odd[16:0]} : 34'd0;
    assign pop_tag          = pop_data ? head_tag : 20'd0;
    assign pop_output_valid = pop && head_odd[17] && head_even[17]
                              && run >= (last ? 6'(4*N_LAST - 3) : 6'(4*N_INNER - 3));

    always_ff @(posedge clk) begin
        if (flush) begin
            write_pointer <= '0;
            count         <= '0;
            started       <= 1'b0;
            run           <= '0;
            overrun       <= 1'b0;
        end else begin
            write_pointer <= write_pointer + (odd_start ? 2'd2 : accept ? 2'd1 : 2'd0);
            count         <= count_next;
            if (accept)
                started <= 1'b1;
            if (pop_state)
                run <= run_next;
            if (accept && count == 3'd4 && !pop_state)
                overrun <= 1'b1;
        end
        if (accept && !started)
            head_tag <= push_tag - (odd_start ? 20'd1 << (STAGE - 1) : 20'd0);
        else if (pop_state)
            head_tag <= head_tag + (20'd1 << STAGE);
    end

    // read pair copies
    (* keep *) always_ff @(posedge clk)
        read_pair_even <= !flush && (read_pair_even ^ pop_state);

    (* keep *) always_ff @(posedge clk)
        read_pair_odd <= !flush && (read_pair_odd ^ pop_state);

    (* keep *) always_ff @(posedge clk)
        read_pair_valid <= !flush && (read_pair_valid ^ pop_state);

endmodule
