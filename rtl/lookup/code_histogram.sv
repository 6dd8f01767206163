module code_histogram (
    input  logic        clk,
    input  logic        rst,
    input  logic        tick,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] raw_word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        raw_valid,
    input  logic [31:0] corrected_code,
    input  logic        corrected_valid,

    input  logic        rb_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err
);

    localparam logic [11:0] CONTROL = 12'h800;
    localparam logic [11:0] CONFIG  = 12'h801;
    localparam logic [11:0] BASE    = 12'h802;
    localparam logic [11:0] LIMIT   = 12'h803;
    localparam logic [11:0] STATUS  = 12'h804;
    localparam logic [11:0] COUNTER = 12'h805;

    localparam logic [1:0] MODE_FREE    = 2'd0;
    localparam logic [1:0] MODE_SAMPLES = 2'd1;
    localparam logic [1:0] MODE_TICKS   = 2'd2;

    // local copy of the bus
    // The request fields are shared by every unit, so this copy is kept apart from the
    // others and the decode below sees only nearby registers.
    logic        bus_sel;
    logic        bus_we;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;

    (* keep *) always_ff @(posedge clk) begin
        bus_sel   <= rst ? 1'b0 : rb_sel;
        bus_we    <= rb_we;
        bus_addr  <= rb_addr;
        bus_wdata <= rb_wdata;
    end

    // configuration
    logic        source_corrected;
    logic [1:0]  mode;
    logic [3:0]  shift;
    logic [15:0] base;
    logic [31:0] limit;

    // control state
    logic        clearing;
    logic [8:0]  clear_address;
    logic        start_after_clear;
    logic        waiting_for_tick;
    logic        counting;
    logic        done;
    logic [31:0] counter;
    logic        lanes_busy;

    // bus decode
    logic        bus_write;
    logic        bus_read;
    logic        bin_access;
    logic        register_access;
    logic        command_start;
    logic        command_stop;
    logic        command_clear;

    assign bus_write       = bus_sel && bus_we;
    assign bus_read        = bus_sel && !bus_we;
    assign bin_access      = bus_addr[15:11] == 5'd0;
    assign register_access = bus_addr[15:12] == 4'd0 && bus_addr[11:0] >= CONTROL && bus_addr[11:0] <= COUNTER;
    assign command_start   = bus_write && bus_addr[11:0] == CONTROL && register_access && bus_wdata[0];
    assign command_stop    = bus_write && bus_addr[11:0] == CONTROL && register_access && bus_wdata[1];
    assign command_clear   = bus_write && bus_addr[11:0] == CONTROL && register_access && bus_wdata[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            source_corrected <= 1'b0;
            mode             <= MODE_FREE;
            shift            <= 4'd0;
            base             <= 16'd0;
            limit            <= 32'd0;
        end else if (bus_write && register_access) begin
            case (bus_addr[11:0])
                CONFIG: begin
                    source_corrected <= bus_wdata[0];
                    mode             <= bus_wdata[5:4];
                    shift            <= bus_wdata[11:8];
                end
                BASE:  base  <= bus_wdata[15:0];
                LIMIT: limit <= bus_wdata;
                default: ;
            endcase
        end
    end

    // sample source
    logic [15:0] value [2];
    logic        value_valid;

    always_comb begin
        if (source_corrected) begin
            value[0]    = corrected_code[15:0];
            value[1]    = corrected_code[31:16];
            value_valid = corrected_valid;
        end else begin
            value[0]    = {2'b00, raw_word[13:0]};
            value[1]    = {2'b00, raw_word[29:16]};
            value_valid = raw_valid;
        end
    end

    // count window, where counter counts the samples taken in free mode and
    // the samples or ticks still to go in the limited modes
    logic counter_low;
    logic limit_reached;
    logic take;
    logic counter_step;

    assign counter_low   = counter[31:1] == 31'd0;
    assign limit_reached = (mode == MODE_SAMPLES && counter_low && (!counter[0] || value_valid))
                        || (mode == MODE_TICKS && tick && counter_low);
    assign take = counting && value_valid && !(mode == MODE_SAMPLES && counter == 32'd0);
    assign counter_step = mode == MODE_TICKS ? tick : take;

    always_ff @(posedge clk) begin
        if (rst) begin
            clearing          <= 1'b1;
            clear_address     <= 9'd0;
            start_after_clear <= 1'b0;
            waiting_for_tick  <= 1'b0;
            counting          <= 1'b0;
            done              <= 1'b0;
            counter           <= 32'd0;
        end else if (clearing) begin
            clear_address <= clear_address + 9'd1;
            if (clear_address == 9'd511) begin
                clearing          <= 1'b0;
                start_after_clear <= 1'b0;
                waiting_for_tick  <= start_after_clear && mode == MODE_TICKS;
                counting          <= start_after_clear && mode != MODE_TICKS;
                counter           <= mode == MODE_FREE ? 32'd0 : limit;
            end
        end else if (command_clear) begin
            clearing          <= 1'b1;
            clear_address     <= 9'd0;
            start_after_clear <= command_start;
            waiting_for_tick  <= 1'b0;
            counting          <= 1'b0;
            done              <= 1'b0;
        end else if (command_stop) begin
            // the sample of the stop clock still reaches the bins
            if (counting && counter_step)
                counter <= counter + (mode == MODE_FREE ? 32'd1 : 32'hFFFF_FFFF);
            waiting_for_tick <= 1'b0;
            counting         <= 1'b0;
            done             <= done || counting || waiting_for_tick;
        end else if (command_start && !counting && !waiting_for_tick) begin
            waiting_for_tick <= mode == MODE_TICKS;
            counting         <= mode != MODE_TICKS;
            done             <= 1'b0;
            counter          <= mode == MODE_FREE ? 32'd0 : limit;
        end else if (waiting_for_tick) begin
            if (tick) begin
                waiting_for_tick <= 1'b0;
                counting         <= 1'b1;
            end
        end else if (counting) begin
            if (counter_step)
                counter <= counter + (mode == MODE_FREE ? 32'd1 : 32'hFFFF_FFFF);
            if (limit_reached) begin
                counting <= 1'b0;
                done     <= 1'b1;
            end
        end
    end

    // bin index, two clocks
    logic [16:0] offset [2];
    logic        offset_valid;
    logic [8:0]  hit_bin [2];
    logic [1:0]  hit_valid;

    always_ff @(posedge clk) begin
        offset_valid <= rst ? 1'b0 : take;
        for (int lane = 0; lane < 2; lane++)
            offset[lane] <= {1'b0, value[lane]} - {1'b0, base};
    end

    logic [15:0] scaled [2];

    always_comb begin
        for (int lane = 0; lane < 2; lane++)
            scaled[lane] = offset[lane][15:0] >> shift;
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 2; lane++) begin
            hit_bin[lane]   <= scaled[lane][8:0];
            hit_valid[lane] <= !rst && offset_valid && !offset[lane][16] && scaled[lane][15:9] == 7'd0;
        end
    end

    // lanes
    logic        host_enable;
    logic [35:0] host_data [2];
    logic [1:0]  lane_busy;

    assign lanes_busy = |lane_busy || offset_valid || |hit_valid;
    assign host_enable = !counting && !lanes_busy;

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
        histogram_lane counter (
            .clk           (clk),
            .rst           (rst),
            .hit_valid     (hit_valid[lane]),
            .hit_bin       (hit_bin[lane]),
            .clear_enable  (clearing),
            .clear_address (clear_address),
            .host_enable   (host_enable),
            .host_address  (bus_addr[9:1]),
            .host_data     (host_data[lane]),
            .busy          (lane_busy[lane])
        );
    end

    // bus response, with two clocks more for a bin read
    logic        bin_read_issued;
    logic        bin_read_pending;
    logic        bin_read_lane;
    logic        bin_read_high;
    logic [31:0] register_data;
    logic        bin_read_ok;
    logic        bad_access;

    // bins are readable only while nothing is counted or cleared, and a bin
    // write is ignored
    assign bin_read_ok = bus_read && bin_access && host_enable && !clearing;
    assign bad_access  = (!bin_access && !register_access) || (bus_read && bin_access && !bin_read_ok);

    always_comb begin
        case (bus_addr[11:0])
            CONFIG:  register_data = {20'd0, shift, 2'd0, mode, 3'd0, source_corrected};
            BASE:    register_data = {16'd0, base};
            LIMIT:   register_data = limit;
            STATUS:  register_data = {28'd0, waiting_for_tick, clearing, done, counting};
            COUNTER: register_data = counter;
            default: register_data = 32'd0;
        endcase
    end

    logic bin_issued_lane;
    logic bin_issued_high;

    always_ff @(posedge clk) begin
        bin_issued_lane <= bus_addr[10];
        bin_issued_high <= bus_addr[0];
        bin_read_lane   <= bin_issued_lane;
        bin_read_high   <= bin_issued_high;
        if (rst) begin
            bin_read_issued  <= 1'b0;
            bin_read_pending <= 1'b0;
            rb_ack           <= 1'b0;
            rb_err           <= 1'b0;
            rb_rdata         <= 32'd0;
        end else begin
            bin_read_issued  <= bin_read_ok;
            bin_read_pending <= bin_read_issued;
            rb_ack   <= bin_read_pending || (bus_sel && !bin_read_ok);
            rb_err   <= bus_sel && bad_access;
            if (bin_read_pending)
                rb_rdata <= bin_read_high ? {28'd0, host_data[bin_read_lane][35:32]}
                                          : host_data[bin_read_lane][31:0];
            else if (bus_read && register_access)
                rb_rdata <= register_data;
            else
                rb_rdata <= 32'd0;
        end
    end

endmodule
