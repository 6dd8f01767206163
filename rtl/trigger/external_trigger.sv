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

    // the reference comes from the capture unit and is registered before any arithmetic
    logic        reference_valid;
    logic [63:0] reference_ts;
    logic [63:0] reference_count;

    always_ff @(posedge clk) begin
        reference_valid <= marker_valid;
        reference_ts    <= marker_ts;
        reference_count <= marker_count;
    end

    // numbering of the reference, told apart from the one before by its parity
    logic reference_last;
    logic numbering;
    logic numbering_start;

    assign numbering_start = reference_valid && !reference_last;

    always_ff @(posedge clk) begin
        reference_last <= !rst && reference_valid;
        numbering      <= !rst && (numbering ^ numbering_start);
    end

    // Timestamp of clock count 0 in the numbering of the reference, and in the one before.
    // A numbering outlasts the delay line many times over (the delay measurement after a
    // REALIGN alone takes over 500 clocks), so no edge in the line is older than that.
    logic [63:0] origin;
    logic [63:0] origin_before;

    always_ff @(posedge clk) begin
        if (reference_valid)
            origin <= reference_ts - (reference_count << 3);
        if (numbering_start)
            origin_before <= origin;
    end

    // The samples of the edge's instant reach the record engine about 50 clocks after the
    // edge, so the edge waits DELAY clocks here to be judged against the segment that
    // holds its timestamp. An edge keeps the numbering of the reference on its own clock
    // and is dropped when there is none.
    logic [DELAY-1:0] found_line;
    logic [DELAY-1:0] half_line;
    logic [DELAY-1:0] numbering_line;

    always_ff @(posedge clk) begin
        found_line     <= rst ? '0 : {found_line[DELAY-2:0], found && reference_valid};
        half_line      <= {half_line[DELAY-2:0], half};
        numbering_line <= {numbering_line[DELAY-2:0], numbering ^ numbering_start};
    end

    // t = origin + 8 edge clock + 4 half + offset. The clock count is added as ext_ts is
    // registered, DELAY + 3 clocks after the edge's own clock, and the lead is taken off
    // with the offset.
    localparam logic [63:0] LEAD      = 64'd8 * 64'(DELAY + 3);
    localparam logic [63:0] LEAD_HALF = LEAD - 64'd4;

    logic        found_held;
    logic [63:0] origin_held;
    logic [63:0] adjust;
    logic        base_valid;
    logic [63:0] base;

    always_ff @(posedge clk) begin
        found_held  <= !rst && found_line[DELAY-1];
        origin_held <= numbering_line[DELAY-1] == numbering ? origin : origin_before;
        adjust      <= 64'(signed'(offset)) - (half_line[DELAY-1] ? LEAD_HALF : LEAD);
    end

    always_ff @(posedge clk) begin
        base       <= origin_held + adjust;
        base_valid <= !rst && found_held;
    end

    always_ff @(posedge clk) begin
        ext_ts    <= base + (clock_count << 3);
        ext_valid <= !rst && base_valid;
    end

endmodule
