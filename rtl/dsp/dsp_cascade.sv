module dsp_cascade (
    input  logic             clk,
    input  logic             rst,

    input  logic             x_valid,
    input  logic [63:0]      x_ts,
    input  logic [3:0]       fault,
    input  logic             realign,

    input  logic [8*17-1:0]  y_data,
    input  logic             y_valid,
    input  logic [63:0]      y_ts,

    output logic             flush,
    output logic             flush_next,
    output logic             swap_allowed_next,
    output logic             segment_open,
    output logic [63:0]      segment_ts,
    output logic             run_start,
    output logic [63:0]      run_ts,
    output logic [3:0]       ratio_log2,

    output logic             out_valid,
    output logic [15:0]      out_data,
    output logic [63:0]      out_index,
    output logic             out_tick,

    input  logic             rb_sel,
    input  logic             rb_we,
    input  logic [15:0]      rb_addr,
    input  logic [31:0]      rb_wdata,
    output logic             rb_ack,
    output logic [31:0]      rb_rdata,
    output logic             rb_err
);

    `include "halfband_coeffs.svh"

    logic reset;

    (* keep *) always_ff @(posedge clk)
        reset <= rst;

    // registers
    logic [3:0]  ratio_next;
    logic        flush_request;
    logic [31:0] flush_count;
    logic        overrun;

    logic        rb_write;
    logic [3:0]  rb_ratio;
    logic        ratio_ok;

    assign rb_write = rb_sel && rb_we;
    assign rb_ratio = rb_wdata[3:0];
    assign ratio_ok = rb_wdata[31:4] == 0 && rb_ratio >= 4'd3 && rb_ratio <= 4'd12;

    always_ff @(posedge clk) begin
        if (reset) begin
            ratio_next    <= 4'd3;
            flush_request <= 1'b0;
            rb_ack        <= 1'b0;
            rb_err        <= 1'b0;
            rb_rdata      <= '0;
        end else begin
            rb_ack        <= rb_sel;
            rb_err        <= 1'b0;
            rb_rdata      <= '0;
            flush_request <= 1'b0;

            if (rb_sel) begin
                case (rb_addr)
                    16'h0000: begin
                        rb_rdata <= {28'd0, ratio_next};
                        if (rb_write && ratio_ok) begin
                            ratio_next    <= rb_ratio;
                            flush_request <= rb_ratio != ratio_log2;
                        end else if (rb_write)
                            rb_err <= 1'b1;
                    end
                    16'h0001: flush_request <= rb_write && rb_wdata[0];
                    16'h0002: rb_rdata <= {20'd0, ratio_log2, 5'd0, overrun, |fault, segment_open};
                    16'h0003: rb_rdata <= segment_ts[31:0];
                    16'h0004: rb_rdata <= segment_ts[63:32];
                    16'h0005: rb_rdata <= flush_count;
                    default:  rb_err <= 1'b1;
                endcase
            end
        end
    end

    // A realign holds the flush for 16 clocks, because the old numbering's last samples
    // reach the block through the lookup up to 3 clocks after the pulse. The new
    // numbering starts more than 500 clocks later.
    logic [3:0] realign_count;
    logic       realign_flush;

    always_ff @(posedge clk) begin
        if (reset) begin
            realign_count <= '0;
            realign_flush <= 1'b0;
        end else begin
            if (realign)
                realign_count <= 4'd15;
            else if (realign_count != 4'd0)
                realign_count <= realign_count - 4'd1;
            realign_flush <= realign || realign_count != 4'd0;
        end
    end

    // flush and segment, a fault holds the cascade in flush
    logic flush_segment;
    logic segment_open_next;

    assign flush_next = reset || flush_request || (|fault) || realign_flush;

    always_comb begin
        segment_open_next = segment_open;
        if (reset || flush_segment)
            segment_open_next = 1'b0;
        else if (x_valid)
            segment_open_next = 1'b1;
    end

    assign swap_allowed_next = flush_next || !segment_open_next;

    // The flush register is replicated for the block port, the segment and output
    // logic here, the correction unit and each stage (inside the stage), because one
    // register cannot reach every reset input of the block within a clock.
    (* keep *) always_ff @(posedge clk)
        flush <= flush_next;

    (* keep *) always_ff @(posedge clk)
        flush_segment <= flush_next;

    // first valid x clock after a flush or after an invalid clock
    logic x_valid_last;

    always_ff @(posedge clk) begin
        x_valid_last <= x_valid;
        run_start    <= !reset && x_valid && !flush_segment && (!segment_open || !x_valid_last);
        run_ts       <= x_ts;
    end

    always_ff @(posedge clk) begin
        segment_open <= segment_open_next;
        if (reset) begin
            ratio_log2   <= 4'd3;
            segment_ts   <= '0;
            flush_count  <= '0;
        end else begin
            if (flush_segment)
                ratio_log2 <= ratio_next;
            else if (x_valid && !segment_open)
                segment_ts <= x_ts;
            if ((flush_request || (|fault) || realign_flush) && !flush_segment)
                flush_count <= flush_count + 32'd1;
        end
    end

    // stage 1, eight samples in and four out a clock
    logic [4*17-1:0] stage1_data;
    logic [3:0]      stage1_valid;
    logic [19:0]     stage1_tag;

    dsp_halfband_lanes #(.LANES(8), .N(HBA_N), .COEFFICIENTS(HBA_H)) stage1 (
        .clk       (clk),
        .flush_next (flush_next),
        .in_data   (y_data),
        .in_valid  ({8{y_valid}}),
        .in_tag    (y_ts[19:0]),
        .out_data  (stage1_data),
        .out_valid (stage1_valid),
        .out_tag   (stage1_tag)
    );

    // stage 2
    logic [2*17-1:0] stage2_data;
    logic [1:0]      stage2_valid;
    logic [19:0]     stage2_tag;

    dsp_halfband_lanes #(.LANES(4), .N(HBB_N), .COEFFICIENTS(HBB_H)) stage2 (
        .clk       (clk),
        .flush_next (flush_next),
        .in_data   (stage1_data),
        .in_valid  (stage1_valid),
        .in_tag    (stage1_tag),
        .out_data  (stage2_data),
        .out_valid (stage2_valid),
        .out_tag   (stage2_tag)
    );

    // stage 3 as an inner stage, used at ratio 16 and above
    logic [16:0] stage3_data;
    logic        stage3_valid;
    logic [19:0] stage3_tag;

    dsp_halfband_lanes #(.LANES(2), .N(HBB_N), .COEFFICIENTS(HBB_H)) stage3 (
        .clk       (clk),
        .flush_next (flush_next),
        .in_data   (stage2_data),
        .in_valid  (stage2_valid),
        .in_tag    (stage2_tag),
        .out_data  (stage3_data),
        .out_valid (stage3_valid),
        .out_tag   (stage3_tag)
    );

    // stage 3 as the last stage at ratio 8, and stages 4..L
    logic        result_strobe;
    logic [16:0] result_data;
    logic        result_valid;
    logic [19:0] result_tag;

    dsp_halfband_engine #(
        .N_INNER            (HBB_N),
        .N_LAST             (HBC_N),
        .COEFFICIENTS_INNER (HBB_H),
        .COEFFICIENTS_LAST  (HBC_H)
    ) engine (
        .clk           (clk),
        .flush_next    (flush_next),
        .ratio_log2    (ratio_log2),
        .pair_even     (stage2_data[16:0]),
        .pair_odd      (stage2_data[33:17]),
        .pair_valid    (stage2_valid),
        .pair_tag      (stage2_tag),
        .stage3_data   (stage3_data),
        .stage3_valid  (stage3_valid),
        .stage3_tag    (stage3_tag),
        .result_strobe (result_strobe),
        .result_data   (result_data),
        .result_valid  (result_valid),
        .result_tag    (result_tag),
        .overrun       (overrun)
    );

    // output index from the low timestamp bits that travel with each sample,
    // extended by the input timestamp, which leads every output by less than 2^20
    // out_tick marks every output instant, valid or not, so that the index of each output
    // that a gap skips is seen downstream.
    logic              index_valid [2];
    logic              index_tick [2];
    logic signed [16:0] index_data [2];
    logic [19:0]       index_offset;
    logic [63:0]       index_reference;
    logic [63:0]       index_ts;

    always_ff @(posedge clk) begin
        index_valid[0]  <= result_strobe && result_valid && !flush_segment;
        index_valid[1]  <= index_valid[0] && !flush_segment;
        index_tick[0]   <= result_strobe && !flush_segment;
        index_tick[1]   <= index_tick[0] && !flush_segment;
        index_data[0]   <= result_data;
        index_data[1]   <= index_data[0];
        index_offset    <= y_ts[19:0] - result_tag;
        index_reference <= y_ts;
        index_ts        <= index_reference - 64'(index_offset);

        out_valid <= index_valid[1] && !flush_segment;
        out_tick  <= index_tick[1] && !flush_segment;
        out_index <= index_ts >> ratio_log2;
        if (index_data[1] > 32767)
            out_data <= 16'sd32767;
        else if (index_data[1] < -32768)
            out_data <= -16'sd32768;
        else
            out_data <= index_data[1][15:0];
    end

endmodule
