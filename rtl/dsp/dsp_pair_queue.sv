module dsp_pair_queue #(
    parameter int STAGE   = 4,
    parameter int N_INNER = 5,
    parameter int N_LAST  = 14
) (
    input  logic        clk,
    input  logic        flush,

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

    // four samples of stage STAGE - 1, each with its valid bit in bit 17
    logic [17:0] entry [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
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

    // hand-over of the oldest pair on the stage's turn
    logic [17:0] head_even;
    logic [17:0] head_odd;

    assign head_even = entry[read_pointer];
    assign head_odd  = entry[read_pointer + 2'd1];

    // pop is decided a clock ahead from the next count, so the hand-over mux
    // is selected straight from a register
    logic [2:0] count_next;

    assign count_next = count + (odd_start ? 3'd2 : accept ? 3'd1 : 3'd0) - (pop ? 3'd2 : 3'd0);

    always_ff @(posedge clk)
        pop <= !flush && turn_next && count_next >= 3'd2;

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

    assign pop_pair         = pop ? {head_even[16:0], head_odd[16:0]} : 34'd0;
    assign pop_tag          = pop ? head_tag : 20'd0;
    assign pop_output_valid = pop && head_odd[17] && head_even[17]
                              && run >= (last ? 6'(4*N_LAST - 3) : 6'(4*N_INNER - 3));

    always_ff @(posedge clk) begin
        if (flush) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            started       <= 1'b0;
            run           <= '0;
            overrun       <= 1'b0;
        end else begin
            write_pointer <= write_pointer + (odd_start ? 2'd2 : accept ? 2'd1 : 2'd0);
            read_pointer  <= read_pointer + (pop ? 2'd2 : 2'd0);
            count         <= count_next;
            if (accept)
                started <= 1'b1;
            if (pop)
                run <= run_next;
            if (accept && count == 3'd4 && !pop)
                overrun <= 1'b1;
        end
        if (accept && !started)
            head_tag <= push_tag - (odd_start ? 20'd1 << (STAGE - 1) : 20'd0);
        else if (pop)
            head_tag <= head_tag + (20'd1 << STAGE);
    end

endmodule
