module trigger_combiner (
    input  logic        clk,
    input  logic        rst,

    input  logic [63:0] current_ts,
    input  logic        a_valid,
    input  logic [63:0] a_ts,
    input  logic        b_valid,
    input  logic [63:0] b_ts,
    input  logic        ext_edge,
    input  logic        ext_valid,
    input  logic [63:0] ext_ts,
    input  logic        ext_reference,
    output logic [31:0] ext_offset,

    input  logic [63:0] trig_arm_ts,
    input  logic        trig_accept,
    input  logic [63:0] trig_accept_ts,
    input  logic        trig_retract,

    output logic        trig_valid,
    output logic [63:0] trig_ts,
    output logic [2:0]  trig_source,
    output logic        trig_out,

    input  logic        rb_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err
);

    localparam logic [15:0] SOURCE     = 16'h0000;
    localparam logic [15:0] HOLDOFF    = 16'h0001;
    localparam logic [15:0] SOFTWARE   = 16'h0002;
    localparam logic [15:0] EXT_OFFSET = 16'h0003;
    localparam logic [15:0] STATUS     = 16'h0004;
    localparam logic [15:0] TRIGGERS   = 16'h0005;
    localparam logic [15:0] LAST_LOW   = 16'h0006;
    localparam logic [15:0] LAST_HIGH  = 16'h0007;
    localparam logic [15:0] EXT_EDGES  = 16'h0008;

    localparam logic [2:0] FROM_SOFTWARE = 3'd0;
    localparam logic [2:0] FROM_A        = 3'd1;
    localparam logic [2:0] FROM_B        = 3'd2;
    localparam logic [2:0] FROM_EITHER   = 3'd3;
    localparam logic [2:0] FROM_B_AFTER  = 3'd4;
    localparam logic [2:0] FROM_EXTERNAL = 3'd5;

    localparam int OUT_PULSE = 8;

    // registers
    logic [2:0]  source;
    logic [31:0] holdoff;
    logic        software;
    logic [31:0] triggers;
    logic [63:0] last_ts;
    logic [31:0] ext_edges;
    logic        bus_write;

    assign bus_write = rb_sel && rb_we;

    always_ff @(posedge clk) begin
        if (rst) begin
            source     <= FROM_SOFTWARE;
            holdoff    <= '0;
            ext_offset <= '0;
            software   <= 1'b0;
        end else begin
            software <= bus_write && rb_addr == SOFTWARE;
            if (bus_write) begin
                case (rb_addr)
                    SOURCE:     source     <= rb_wdata[2:0];
                    HOLDOFF:    holdoff    <= rb_wdata;
                    EXT_OFFSET: ext_offset <= rb_wdata;
                    default: ;
                endcase
            end
        end
    end

    // ext_reference is low from a REALIGN until the first marker of the new numbering,
    // which comes long after the last sample of the old one has passed. Every state
    // below that holds a timestamp is kept clear while it is low.
    logic numbered;

    assign numbered = ext_reference;

    // Unit events, registered here because the trigger units sit apart from the
    // combiner and the compares below take most of a clock.
    logic        a_event;
    logic [63:0] a_event_ts;
    logic        b_event;
    logic [63:0] b_event_ts;

    always_ff @(posedge clk) begin
        a_event    <= !rst && a_valid;
        a_event_ts <= a_ts;
        b_event    <= !rst && b_valid;
        b_event_ts <= b_ts;
    end

    // latest a event, for b after a. Both units have the same latency, so
    // every a event before a b event has arrived by the time the b event does.
    logic        a_seen;
    logic [63:0] a_last_ts;

    always_ff @(posedge clk) begin
        if (rst || !numbered) begin
            a_seen <= 1'b0;
        end else if (a_event) begin
            a_seen    <= 1'b1;
            a_last_ts <= a_event_ts;
        end
    end

    // arming timestamp of this numbering
    // trig_arm_ts keeps the old numbering's value until the engine arms again, so it
    // bounds b after a only once it has changed since the numbering began.
    logic [63:0] arm_ts_last;
    logic        arm_current;

    always_ff @(posedge clk) begin
        arm_ts_last <= trig_arm_ts;
        if (rst || !numbered)
            arm_current <= 1'b0;
        else if (trig_arm_ts != arm_ts_last)
            arm_current <= 1'b1;
    end

    // candidate of the selected source
    logic        candidate_valid;
    logic [63:0] candidate_ts;
    logic        a_first;
    logic        a_same_clock;
    logic        b_after_a;

    // a b event qualifies when the latest a event before it is at or after
    // the arming timestamp
    assign a_first      = !b_event || (a_event && a_event_ts <= b_event_ts);
    assign a_same_clock = a_event && a_event_ts < b_event_ts;
    assign b_after_a    = b_event && (a_same_clock ? a_event_ts >= trig_arm_ts || !arm_current
                                                   : a_seen && (a_last_ts >= trig_arm_ts || !arm_current));

    always_ff @(posedge clk) begin
        case (source)
            FROM_SOFTWARE: begin
                candidate_valid <= software;
                candidate_ts    <= current_ts;
            end
            FROM_A: begin
                candidate_valid <= a_event;
                candidate_ts    <= a_event_ts;
            end
            FROM_B: begin
                candidate_valid <= b_event;
                candidate_ts    <= b_event_ts;
            end
            FROM_EITHER: begin
                candidate_valid <= a_event || b_event;
                candidate_ts    <= a_first ? a_event_ts : b_event_ts;
            end
            FROM_B_AFTER: begin
                candidate_valid <= b_after_a;
                candidate_ts    <= b_event_ts;
            end
            FROM_EXTERNAL: begin
                candidate_valid <= ext_valid;
                candidate_ts    <= ext_ts;
            end
            default: begin
                candidate_valid <= 1'b0;
                candidate_ts    <= current_ts;
            end
        endcase
        if (rst)
            candidate_valid <= 1'b0;
    end

    // holdoff from the last trigger that the acquisition manager accepted
    // A trigger that the manager withdraws gives back the holdoff before it.
    logic        holdoff_active;
    logic [63:0] holdoff_end;
    logic        holdoff_kept_active;
    logic [63:0] holdoff_kept_end;

    always_ff @(posedge clk) begin
        if (rst || !numbered) begin
            holdoff_active      <= 1'b0;
            holdoff_kept_active <= 1'b0;
        end else if (trig_accept) begin
            holdoff_kept_active <= holdoff_active;
            holdoff_kept_end    <= holdoff_end;
            holdoff_active      <= 1'b1;
            holdoff_end         <= trig_accept_ts + 64'(holdoff);
        end else if (trig_retract) begin
            holdoff_active <= holdoff_kept_active;
            holdoff_end    <= holdoff_kept_end;
        end
    end

    always_ff @(posedge clk) begin
        trig_valid  <= !rst && candidate_valid && (!holdoff_active || candidate_ts >= holdoff_end);
        trig_ts     <= candidate_ts;
        trig_source <= source;
    end

    // trigger output pin pulse
    logic [3:0] out_timer;

    always_ff @(posedge clk) begin
        if (rst)
            out_timer <= '0;
        else if (trig_valid)
            out_timer <= 4'(OUT_PULSE);
        else if (out_timer != 4'd0)
            out_timer <= out_timer - 4'd1;
        trig_out <= !rst && out_timer != 4'd0;
    end

    // counters
    always_ff @(posedge clk) begin
        if (rst) begin
            triggers  <= '0;
            last_ts   <= '0;
            ext_edges <= '0;
        end else begin
            if (trig_valid) begin
                triggers <= triggers + 32'd1;
                last_ts  <= trig_ts;
            end
            if (ext_edge)
                ext_edges <= ext_edges + 32'd1;
        end
    end

    // bus response
    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped = 1'b1;
        case (rb_addr)
            SOURCE:     read_value = {29'd0, source};
            HOLDOFF:    read_value = holdoff;
            SOFTWARE:   read_value = 32'd0;
            EXT_OFFSET: read_value = ext_offset;
            STATUS:     read_value = {29'd0, holdoff_active,
                                      a_seen && (a_last_ts >= trig_arm_ts || !arm_current), ext_reference};
            TRIGGERS:   read_value = triggers;
            LAST_LOW:   read_value = last_ts[31:0];
            LAST_HIGH:  read_value = last_ts[63:32];
            EXT_EDGES:  read_value = ext_edges;
            default: begin
                read_value = 32'd0;
                mapped     = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            rb_ack   <= 1'b0;
            rb_err   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack   <= rb_sel;
            rb_err   <= rb_sel && !mapped;
            rb_rdata <= rb_sel && !rb_we ? read_value : 32'd0;
        end
    end

endmodule
