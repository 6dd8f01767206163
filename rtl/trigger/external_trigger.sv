module external_trigger #(
    parameter int DELAY = 64
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        rise_sample,
    input  logic        fall_sample,

    input  logic [63:0] clock_count,
    input  logic        marker_valid,
    input  logic [63:0] marker_ts,
    input  logic [63:0] marker_count,
    input  logic [31:0] offset,

    output logic        edge_seen,
    output logic        ext_valid,
    output logic [63:0] ext_ts
);

    // the pair comes from the input cell and is still asynchronous to this clock
    logic rise_level;
    logic fall_level;

    cdc_sync #(.WIDTH(2)) sample_sync (
        .clk (clk),
        .d   ({fall_sample, rise_sample}),
        .q   ({fall_level, rise_level})
    );

    // rising edge of trig_in, half a clock late when only the falling-edge sample saw it
    logic fall_last;
    logic found;
    logic half;

    always_ff @(posedge clk) begin
        fall_last <= rst ? 1'b1 : fall_level;
        found     <= !rst && !fall_last && (rise_level || fall_level);
        half      <= !rise_level && fall_level;
    end

    assign edge_seen = found;

    // The samples of the edge's instant reach the record engine about 50 clocks after the
    // edge, so the edge waits DELAY clocks here to be judged against the segment that
    // holds its timestamp. The clock count is taken back by as much.
    logic [DELAY-1:0] found_line;
    logic [DELAY-1:0] half_line;

    always_ff @(posedge clk) begin
        found_line <= rst ? '0 : {found_line[DELAY-2:0], found};
        half_line  <= {half_line[DELAY-2:0], half};
    end

    // t = marker timestamp + 8 (edge clock - launch clock) + 4 half + offset
    logic [63:0] edge_clock;

    always_ff @(posedge clk)
        edge_clock <= clock_count - 64'(DELAY);

    // the reference comes from the capture unit and is registered before any
    // arithmetic, and the edge is held a clock to match it
    logic        found_held;
    logic [63:0] edge_held;
    logic        reference_valid;
    logic [63:0] reference_ts;
    logic [63:0] reference_count;
    logic [63:0] adjust;

    always_ff @(posedge clk) begin
        found_held      <= !rst && found_line[DELAY-1];
        edge_held       <= edge_clock;
        reference_valid <= marker_valid;
        reference_ts    <= marker_ts;
        reference_count <= marker_count;
        adjust          <= 64'(signed'(offset)) + (half_line[DELAY-1] ? 64'd4 : 64'd0);
    end

    logic        distance_valid;
    logic [60:0] distance;
    logic [63:0] base;

    always_ff @(posedge clk) begin
        distance       <= 61'(edge_held - reference_count);
        base           <= reference_ts + adjust;
        distance_valid <= !rst && found_held && reference_valid;
    end

    always_ff @(posedge clk) begin
        ext_ts    <= base + {distance, 3'b000};
        ext_valid <= !rst && distance_valid;
    end

endmodule
