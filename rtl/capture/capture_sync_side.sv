module capture_sync_side (
    input  logic              clk,
    input  logic              rst,

    input  logic              launch_pulse,
    input  logic              sync_high,
    input  logic [1:0]        report,
    input  logic [2*16-1:0]   report_position,

    input  logic              delay_write,
    input  logic [6:0]        delay_value,
    input  logic              calibrate,
    input  logic [4:0]        step,
    input  logic [3:0]        ticks,
    input  logic [1:0]        probe_request,

    output logic              delay_loadn,
    output logic              delay_move,
    output logic              delay_direction,
    output logic [6:0]        tap,

    output logic              calibrating,
    output logic              calibration_failed,
    output logic              leave_next,
    output logic [1:0]        probe_done,
    output logic [1:0]        probe_slip
);

    localparam int LAST_TAP = 127;

    // tap mover, one MOVE pulse per tap and only while SYNC is low
    typedef enum logic [1:0] {MOVER_LOAD, MOVER_IDLE, MOVER_HIGH, MOVER_LOW} mover_t;

    mover_t     mover;
    logic [6:0] target;
    logic [2:0] load_count;
    logic       settled;

    assign settled = mover == MOVER_IDLE && tap == target;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mover           <= MOVER_LOAD;
            load_count      <= '0;
            tap             <= '0;
            delay_loadn     <= 1'b0;
            delay_move      <= 1'b0;
            delay_direction <= 1'b0;
        end else begin
            case (mover)
                MOVER_LOAD: begin
                    delay_loadn <= 1'b0;
                    tap         <= '0;
                    load_count  <= load_count + 1'b1;
                    if (load_count == 3'd7) begin
                        delay_loadn <= 1'b1;
                        mover       <= MOVER_IDLE;
                    end
                end
                MOVER_IDLE: begin
                    if (tap != target && !sync_high) begin
                        delay_direction <= target < tap;
                        mover           <= MOVER_HIGH;
                    end
                end
                MOVER_HIGH: begin
                    delay_move <= 1'b1;
                    mover      <= MOVER_LOW;
                end
                default: begin
                    delay_move <= 1'b0;
                    tap        <= delay_direction ? tap - 1'b1 : tap + 1'b1;
                    mover      <= MOVER_IDLE;
                end
            endcase
        end
    end

    // launch bookkeeping for a measurement at a settled delay
    logic [4:0]        launches;
    logic [1:0][3:0]   report_count;
    logic [1:0][15:0]  first_position;
    logic              mismatch;
    logic              measuring;
    logic              measure_start;
    logic [3:0]        measure_ticks;

    // the bookkeeping takes the phase, the settled flag and its report window a clock
    // late. A report never arrives within a clock of a launch or of the start of a
    // measurement, so none is counted differently.
    logic       measuring_held;
    logic [3:0] ticks_held;
    logic       settled_held;
    logic       report_window;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            measuring_held <= 1'b0;
            ticks_held     <= '0;
            settled_held   <= 1'b0;
            report_window  <= 1'b0;
        end else begin
            measuring_held <= measuring;
            ticks_held     <= measure_ticks;
            settled_held   <= settled;
            report_window  <= launches != 5'd0 && launches <= 5'(ticks_held);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            launches       <= '0;
            report_count   <= '0;
            first_position <= '0;
            mismatch       <= 1'b0;
        end else if (measure_start || !settled_held) begin
            launches     <= '0;
            report_count <= '0;
            mismatch     <= 1'b0;
        end else if (measuring_held) begin
            if (launch_pulse && launches != 5'd31)
                launches <= launches + 1'b1;
            for (int i = 0; i < 2; i++) begin
                if (report[i] && report_window) begin
                    report_count[i] <= report_count[i] + 1'b1;
                    if (report_count[i] == 4'd0)
                        first_position[i] <= report_position[16*i +: 16];
                    else if (report_position[16*i +: 16] != first_position[i])
                        mismatch <= 1'b1;
                end
            end
        end
    end

    // the end of a measurement is acted on a clock after its launch. No report can
    // arrive in that clock, so the counts it sees are final.
    logic measure_done;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            measure_done <= 1'b0;
        else
            measure_done <= measuring_held && launch_pulse && launches == 5'(ticks_held) && !measure_start;
    end

    // calibration sweep and slip probe
    typedef enum logic [3:0] {
        PARKED, SWEEP_MOVE, SWEEP_MEASURE, SWEEP_PARK,
        PROBE_CENTRE, PROBE_LATE, PROBE_EARLY, PROBE_RETURN, PROBE_ABORT
    } sequence_t;

    sequence_t        phase;
    logic [6:0]       parked;
    logic [6:0]       setting;
    logic             run_active;
    logic [1:0][15:0] run_position;
    logic [6:0]       run_start;
    logic [6:0]       best_start;
    logic [6:0]       best_end;
    logic             best_valid;
    logic             probe_slice;
    logic [15:0]      probe_position;
    logic             probe_same;
    logic [3:0]       probe_attempts;
    logic             stable;
    logic [7:0]       next_setting;
    logic             parking;
    logic             calibrate_pending;

    assign stable       = report_count[0] == measure_ticks && report_count[1] == measure_ticks && !mismatch;

    // the judgements of a measurement, registered. The end of a measurement is acted on
    // a clock after its launch, and no report arrives in between.
    logic stable_held;
    logic same_held;
    logic probe_one_held;
    logic probe_same_held;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stable_held     <= 1'b0;
            same_held       <= 1'b0;
            probe_one_held  <= 1'b0;
            probe_same_held <= 1'b0;
        end else begin
            stable_held     <= stable;
            same_held       <= run_position == first_position;
            probe_one_held  <= report_count[probe_slice] == 4'd1;
            probe_same_held <= first_position[probe_slice] == probe_position;
        end
    end

    // the next setting and the widths are formed a clock ahead. Setting, run and best
    // change only at the end of a measurement, and the next end is at least two
    // launches away.
    logic run_wider;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            next_setting <= '0;
            run_wider    <= 1'b0;
        end else begin
            next_setting <= {1'b0, setting} + {3'b000, step};
            run_wider    <= !best_valid || setting - run_start > best_end - best_start;
        end
    end

    always_comb begin
        measuring     = phase == SWEEP_MEASURE || phase == PROBE_CENTRE
                        || phase == PROBE_LATE || phase == PROBE_EARLY;
        measure_ticks = phase == SWEEP_MEASURE ? ticks : 4'd1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase              <= PARKED;
            target             <= '0;
            parked             <= '0;
            setting            <= '0;
            measure_start      <= 1'b0;
            calibration_failed <= 1'b0;
            run_active         <= 1'b0;
            run_position       <= '0;
            run_start          <= '0;
            best_start         <= '0;
            best_end           <= '0;
            best_valid         <= 1'b0;
            probe_slice        <= 1'b0;
            probe_position     <= '0;
            probe_same         <= 1'b0;
            probe_attempts     <= '0;
            probe_done         <= '0;
            probe_slip         <= '0;
            parking            <= 1'b0;
            calibrate_pending  <= 1'b0;
        end else begin
            measure_start <= 1'b0;
            probe_done    <= '0;
            if (calibrate)
                calibrate_pending <= 1'b1;

            case (phase)
                PARKED: begin
                    if (settled)
                        parking <= 1'b0;
                    if (calibrate || calibrate_pending) begin
                        calibrate_pending  <= 1'b0;
                        calibration_failed <= 1'b0;
                        setting            <= '0;
                        target             <= '0;
                        run_active         <= 1'b0;
                        best_valid         <= 1'b0;
                        phase              <= SWEEP_MOVE;
                    end else if (probe_request != 2'b00 && settled) begin
                        probe_slice    <= !probe_request[0];
                        probe_attempts <= '0;
                        measure_start  <= 1'b1;
                        phase          <= PROBE_CENTRE;
                    end else if (delay_write) begin
                        parked <= delay_value;
                        target <= delay_value;
                    end
                end

                SWEEP_MOVE: begin
                    if (settled) begin
                        measure_start <= 1'b1;
                        phase         <= SWEEP_MEASURE;
                    end
                end

                SWEEP_MEASURE: begin
                    if (measure_done) begin
                        if (stable_held && run_active && same_held) begin
                            if (run_wider) begin
                                best_start <= run_start;
                                best_end   <= setting;
                                best_valid <= 1'b1;
                            end
                        end else if (stable_held) begin
                            run_active   <= 1'b1;
                            run_position <= first_position;
                            run_start    <= setting;
                            if (!best_valid) begin
                                best_start <= setting;
                                best_end   <= setting;
                                best_valid <= 1'b1;
                            end
                        end else begin
                            run_active <= 1'b0;
                        end

                        if (next_setting > 8'(LAST_TAP)) begin
                            phase <= SWEEP_PARK;
                        end else begin
                            setting <= next_setting[6:0];
                            target  <= next_setting[6:0];
                            phase   <= SWEEP_MOVE;
                        end
                    end
                end

                SWEEP_PARK: begin
                    if (best_valid) begin
                        parked <= 7'(({1'b0, best_start} + {1'b0, best_end}) >> 1);
                        target <= 7'(({1'b0, best_start} + {1'b0, best_end}) >> 1);
                    end else begin
                        calibration_failed <= 1'b1;
                        target             <= parked;
                    end
                    parking <= 1'b1;
                    phase   <= PARKED;
                end

                PROBE_CENTRE, PROBE_LATE, PROBE_EARLY: begin
                    // a calibration request ends the probe unreported, so it runs again later
                    if (calibrate || calibrate_pending) begin
                        target <= parked;
                        phase  <= PROBE_ABORT;
                    end else if (measure_done) begin
                        if (!probe_one_held) begin
                            probe_attempts <= probe_attempts + 1'b1;
                            measure_start  <= 1'b1;
                            if (probe_attempts == 4'd7) begin
                                probe_same <= 1'b0;
                                target     <= parked;
                                phase      <= PROBE_RETURN;
                            end
                        end else begin
                            case (phase)
                                PROBE_CENTRE: begin
                                    probe_position <= first_position[probe_slice];
                                    probe_same     <= 1'b1;
                                    target         <= {1'b0, parked} + {3'b000, step} > 8'(LAST_TAP) ?
                                                      7'(LAST_TAP) : parked + 7'(step);
                                    measure_start  <= 1'b1;
                                    phase          <= PROBE_LATE;
                                end
                                PROBE_LATE: begin
                                    if (!probe_same_held)
                                        probe_same <= 1'b0;
                                    target        <= parked >= 7'(step) ? parked - 7'(step) : 7'd0;
                                    measure_start <= 1'b1;
                                    phase         <= PROBE_EARLY;
                                end
                                default: begin
                                    if (!probe_same_held)
                                        probe_same <= 1'b0;
                                    target <= parked;
                                    phase  <= PROBE_RETURN;
                                end
                            endcase
                        end
                    end
                end

                PROBE_RETURN: begin
                    if (settled) begin
                        probe_done[probe_slice] <= 1'b1;
                        probe_slip[probe_slice] <= probe_same;
                        phase                   <= PARKED;
                    end
                end

                PROBE_ABORT: begin
                    if (settled)
                        phase <= PARKED;
                end

                default: phase <= PARKED;
            endcase
        end
    end

    // calibrating and the leave register of each slice are loaded from the next state,
    // so the slices see no decoding of the phase
    logic sweep_next;
    logic parking_next;
    logic pending_next;

    assign sweep_next   = phase == SWEEP_MOVE || phase == SWEEP_MEASURE
                          || (phase == PARKED && (calibrate || calibrate_pending));
    assign parking_next = phase == SWEEP_PARK || (parking && !(phase == PARKED && settled));
    assign pending_next = phase != PARKED && (calibrate || calibrate_pending);

    assign leave_next = sweep_next || parking_next || pending_next;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            calibrating <= 1'b0;
        else
            calibrating <= leave_next;
    end

endmodule
