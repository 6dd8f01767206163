module dsp_correction_fir #(
    parameter int SLICE = 0
) (
    input  logic               clk,
    input  logic               rst,
    input  logic [8*18-1:0]    x_data,
    input  logic [7*18-1:0]    coefficients_next,
    input  logic               coefficients_load,
    output logic signed [16:0] y_early,
    output logic signed [16:0] y_late
);

    localparam logic [7*18-1:0] COEFFICIENTS_RESET = 126'd65536 << (3*18);

    // Reset, active set and history are this filter's own copies. They are kept apart
    // from the identical registers of the other slices, so each stays in its own region.
    logic reset;

    (* keep *) always_ff @(posedge clk)
        reset <= rst;

    // active set, loaded on the same clock as the readback copy in the correction unit
    logic [7*18-1:0] coefficients;

    (* keep *) always_ff @(posedge clk) begin
        if (reset)
            coefficients <= COEFFICIENTS_RESET;
        else if (coefficients_load)
            coefficients <= coefficients_next;
    end

    // clocks m+1, m and m-1 of the merged stream, oldest sample at index FIRST; the
    // taps reach back to lane SLICE + 5 of clock m-1, so older lanes are not kept
    localparam int FIRST   = SLICE + 5;
    localparam int SAMPLES = 24 - FIRST;

    logic [SAMPLES*18-1:0] history;

    (* keep *) always_ff @(posedge clk)
        history <= {x_data, history[SAMPLES*18-1 : 8*18]};

    // lanes SLICE and SLICE + 4 of clock m
    logic signed [16:0] outputs [2];

    for (genvar half = 0; half < 2; half++) begin : lanes
        localparam int G = 8 + SLICE + 4*half;

        logic [8*36-1:0] terms;

        for (genvar k = 0; k < 7; k++) begin : taps
            dsp_multiplier multiplier (
                .clk     (clk),
                .a       (history[18*(G + k - 3 - FIRST) +: 18]),
                .b       (coefficients[18*k +: 18]),
                .product (terms[36*k +: 36])
            );
        end

        // rounding half of rnd_16
        assign terms[36*7 +: 36] = 36'd1 << 15;

        logic signed [38:0] sum;

        dsp_adder_tree #(.COUNT(8), .WIDTH_IN(36), .WIDTH_OUT(39)) tree (
            .clk   (clk),
            .terms (terms),
            .sum   (sum)
        );

        logic signed [22:0] shifted;

        assign shifted = sum[38:16];

        always_ff @(posedge clk) begin
            if (shifted > 65535)
                outputs[half] <= 17'sd65535;
            else if (shifted < -65536)
                outputs[half] <= -17'sd65536;
            else
                outputs[half] <= shifted[16:0];
        end
    end

    assign y_early = outputs[0];
    assign y_late  = outputs[1];

endmodule
