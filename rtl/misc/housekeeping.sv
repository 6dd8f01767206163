module housekeeping #(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic         clk,
    input  logic         rst,

    input  logic [1:0]   pll_locked,
    input  logic [3:0]   slice_aligned,
    input  logic [3:0]   slice_faulted,
    input  logic         memory_ready,
    input  logic         usb_ready,
    input  logic         tick,

    output logic [63:12] ts_preset,
    output logic [6:0]   reset_request,
    output logic [3:0]   led,

    input  logic         rb_sel,
    input  logic         rb_we,
    input  logic [15:0]  rb_addr,
    input  logic [31:0]  rb_wdata,
    output logic         rb_ack,
    output logic [31:0]  rb_rdata,
    output logic         rb_err
);

    localparam logic [31:0] IDENTIFIER = 32'hE11E_5DEC;

    localparam logic [15:0] ID             = 16'h0000;
    localparam logic [15:0] VERSION_NUMBER = 16'h0001;
    localparam logic [15:0] STATUS         = 16'h0002;
    localparam logic [15:0] RESET          = 16'h0003;
    localparam logic [15:0] TS_PRESET_LOW  = 16'h0004;
    localparam logic [15:0] TS_PRESET_HIGH = 16'h0005;
    localparam logic [15:0] TICK_PERIOD    = 16'h0006;
    localparam logic [15:0] TICK_COUNT     = 16'h0007;
    localparam logic [15:0] LED            = 16'h0008;
    localparam logic [15:0] SCRATCH        = 16'h0009;

    localparam int RESET_CLOCKS = 16;

    logic        bus_write;
    logic [31:0] scratch;

    assign bus_write = rb_sel && rb_we;

    always_ff @(posedge clk) begin
        if (rst) begin
            ts_preset <= '0;
            led       <= '0;
            scratch   <= '0;
        end else if (bus_write) begin
            case (rb_addr)
                TS_PRESET_LOW:  ts_preset[31:12] <= rb_wdata[31:12];
                TS_PRESET_HIGH: ts_preset[63:32] <= rb_wdata;
                LED:            led              <= rb_wdata[3:0];
                SCRATCH:        scratch          <= rb_wdata;
                default: ;
            endcase
        end
    end

    // each software reset request starts a few clocks after its write, so
    // the write is acknowledged before the reset arrives. A dsp request also
    // resets this register and ends when the reset arrives.
    localparam int RESET_DELAY = 8;

    logic [4:0] reset_timer [7];

    for (genvar domain = 0; domain < 7; domain++) begin : resets
        always_ff @(posedge clk) begin
            if (rst)
                reset_timer[domain] <= '0;
            else if (bus_write && rb_addr == RESET && rb_wdata[domain])
                reset_timer[domain] <= 5'(RESET_CLOCKS + RESET_DELAY);
            else if (reset_timer[domain] != 5'd0)
                reset_timer[domain] <= reset_timer[domain] - 5'd1;
        end

        // registered, because the request drives an asynchronous reset and a decode of the
        // counting timer could glitch
        always_ff @(posedge clk) begin
            if (rst)
                reset_request[domain] <= 1'b0;
            else
                reset_request[domain] <= reset_timer[domain] != 5'd0 && reset_timer[domain] <= 5'(RESET_CLOCKS);
        end
    end

    // lock outputs are asynchronous to clk
    logic [1:0] pll_locked_sync;

    cdc_sync #(.WIDTH(2)) lock_synchronizer (.clk(clk), .d(pll_locked), .q(pll_locked_sync));

    // tick period in dsp clocks
    logic [31:0] tick_clocks;
    logic [31:0] tick_period;
    logic [31:0] tick_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            tick_clocks <= '0;
            tick_period <= '0;
            tick_count  <= '0;
        end else if (tick) begin
            tick_clocks <= 32'd1;
            tick_period <= tick_clocks;
            tick_count  <= tick_count + 32'd1;
        end else if (tick_clocks != 32'hFFFF_FFFF) begin
            tick_clocks <= tick_clocks + 32'd1;
        end
    end

    // bus response
    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped = 1'b1;
        case (rb_addr)
            ID:             read_value = IDENTIFIER;
            VERSION_NUMBER: read_value = VERSION;
            STATUS:         read_value = {18'd0, usb_ready, memory_ready, slice_faulted, slice_aligned,
                                          2'd0, pll_locked_sync};
            RESET:          read_value = {25'd0, reset_request};
            TS_PRESET_LOW:  read_value = {ts_preset[31:12], 12'h000};
            TS_PRESET_HIGH: read_value = ts_preset[63:32];
            TICK_PERIOD:    read_value = tick_period;
            TICK_COUNT:     read_value = tick_count;
            LED:            read_value = {28'd0, led};
            SCRATCH:        read_value = scratch;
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
