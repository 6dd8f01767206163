module dsp_halfband_lanes #(
    parameter int              LANES        = 8,
    parameter int              N            = 3,
    parameter logic [N*18-1:0] COEFFICIENTS = '0
) (
    input  logic                     clk,
    input  logic                     flush_next,
    input  logic [LANES*17-1:0]      in_data,
    input  logic [LANES-1:0]         in_valid,
    input  logic [19:0]              in_tag,
    output logic [LANES/2*17-1:0]    out_data,
    output logic [LANES/2-1:0]       out_valid,
    output logic [19:0]              out_tag
);

    // own copy of the cascade's flush register
    logic flush;

    (* keep *) always_ff @(posedge clk)
        flush <= flush_next;

    // history of whole clocks, oldest sample at index 0; output lane q is
    // centred on lane 2q of the clock CENTRE clocks above the oldest
    localparam int SPAN    = 2*N - 1;
    localparam int CENTRE  = (SPAN + LANES - 1) / LANES;
    localparam int FUTURE  = (SPAN - 1 + LANES - 1) / LANES;
    localparam int CLOCKS  = CENTRE + FUTURE + 1;
    localparam int SAMPLES = CLOCKS * LANES;
    localparam int MAC_LATENCY = 1 + 3 + $clog2(N + 2) + 1;

    logic [SAMPLES*17-1:0] history;
    logic [SAMPLES-1:0]    history_valid;
    logic [19:0]           tag_delay [FUTURE + 1 + MAC_LATENCY];

    always_ff @(posedge clk) begin
        history       <= {in_data, history[SAMPLES*17-1 : LANES*17]};
        history_valid <= flush ? '0 : {in_valid, history_valid[SAMPLES-1 : LANES]};
        tag_delay[0]  <= in_tag;
        for (int i = 1; i < FUTURE + 1 + MAC_LATENCY; i++)
            tag_delay[i] <= tag_delay[i-1];
    end

    assign out_tag = tag_delay[FUTURE + MAC_LATENCY];

    for (genvar q = 0; q < LANES / 2; q++) begin : outputs
        localparam int G = CENTRE * LANES + 2*q;

        logic [N*17-1:0] first;
        logic [N*17-1:0] second;

        for (genvar p = 1; p <= N; p++) begin : pairs
            assign first[17*(p-1) +: 17]  = history[17*(G + 2*p - 1) +: 17];
            assign second[17*(p-1) +: 17] = history[17*(G - 2*p + 1) +: 17];
        end

        dsp_halfband_mac #(.N(N)) mac (
            .clk          (clk),
            .first        (first),
            .second       (second),
            .centre       (history[17*G +: 17]),
            .coefficients (COEFFICIENTS),
            .result       (out_data[17*q +: 17])
        );

        // valid once every sample under the response is valid
        logic [MAC_LATENCY-1:0] valid_delay;

        always_ff @(posedge clk) begin
            if (flush)
                valid_delay <= '0;
            else
                valid_delay <= {valid_delay[MAC_LATENCY-2:0], &history_valid[G + SPAN : G - SPAN]};
        end

        assign out_valid[q] = valid_delay[MAC_LATENCY-1];
    end

endmodule
