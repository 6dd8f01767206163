module host_registers (
    input  logic        clk,
    input  logic        rst,

    input  logic        rb_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,

    input  logic        link_up,
    input  logic        clock_lost,
    input  logic        clock_loss,
    input  logic        pll_lock,
    input  logic        request_done,
    input  logic        access_error,
    input  logic [31:0] error_address,
    input  logic        bus_timeout,
    input  logic        usb_counts_valid,
    input  logic [63:0] usb_counts,

    output logic        usb_reset_n
);

    localparam logic [7:0] STATUS          = 8'h00;
    localparam logic [7:0] CLOCK_LOSSES    = 8'h01;
    localparam logic [7:0] REQUESTS        = 8'h02;
    localparam logic [7:0] BUS_ERRORS      = 8'h03;
    localparam logic [7:0] BUS_TIMEOUTS    = 8'h04;
    localparam logic [7:0] ERROR_ADDRESS   = 8'h05;
    localparam logic [7:0] PROTOCOL_ERRORS = 8'h06;
    localparam logic [7:0] BRIDGE_COUNTS   = 8'h07;
    localparam logic [7:0] CONTROL         = 8'h08;

    logic        pll_lock_sync;
    logic [31:0] clock_losses;
    logic [31:0] requests;
    logic [31:0] bus_errors;
    logic [31:0] bus_timeouts;
    logic [31:0] last_error_address;
    logic [63:0] usb_counts_held;
    logic        bridge_reset;

    cdc_sync lock_synchronizer (.clk(clk), .d(pll_lock), .q(pll_lock_sync));

    // counters
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            clock_losses       <= '0;
            requests           <= '0;
            bus_errors         <= '0;
            bus_timeouts       <= '0;
            last_error_address <= '0;
            usb_counts_held    <= '0;
        end else begin
            if (clock_loss)
                clock_losses <= clock_losses + 32'd1;
            if (request_done)
                requests <= requests + 32'd1;
            if (access_error) begin
                bus_errors         <= bus_errors + 32'd1;
                last_error_address <= error_address;
            end
            if (bus_timeout)
                bus_timeouts <= bus_timeouts + 32'd1;
            if (usb_counts_valid)
                usb_counts_held <= usb_counts;
        end
    end

    // register access
    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped     = rb_addr <= 16'(CONTROL);
        read_value = '0;
        case (rb_addr[7:0])
            STATUS:          read_value = {28'd0, bridge_reset, pll_lock_sync, clock_lost, link_up};
            CLOCK_LOSSES:    read_value = clock_losses;
            REQUESTS:        read_value = requests;
            BUS_ERRORS:      read_value = bus_errors;
            BUS_TIMEOUTS:    read_value = bus_timeouts;
            ERROR_ADDRESS:   read_value = last_error_address;
            PROTOCOL_ERRORS: read_value = usb_counts_held[31:0];
            BRIDGE_COUNTS:   read_value = usb_counts_held[63:32];
            CONTROL:         read_value = {31'd0, bridge_reset};
            default:         read_value = '0;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rb_ack       <= 1'b0;
            rb_rdata     <= '0;
            rb_err       <= 1'b0;
            bridge_reset <= 1'b0;
            usb_reset_n  <= 1'b1;
        end else begin
            rb_ack   <= rb_sel;
            rb_err   <= rb_sel && !mapped;
            rb_rdata <= rb_sel && mapped && !rb_we ? read_value : 32'd0;
            if (rb_sel && rb_we && rb_addr == 16'(CONTROL))
                bridge_reset <= rb_wdata[0];
            usb_reset_n <= !bridge_reset;
        end
    end

endmodule
