module host_ooc (
    input  logic        ref_clk,
    input  logic        usb_clk,
    input  logic        tick_in,
    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    output logic        usb_rd_n,
    output logic        usb_oe_n,
    output logic        usb_reset_n,
    output logic [3:0]  led
);

    `include "regbus_units.svh"

    // ref_clk stands for clk_dsp, usb_clk for the URC PLL output
    logic clk_dsp;
    logic clk_usb;
    logic rst_dsp;
    logic rst_usb;
    logic usb_clock_lost;

    assign clk_dsp = ref_clk;
    assign clk_usb = usb_clk;

    reset_bridge dsp_reset (.clk(clk_dsp), .arst(tick_in), .rst(rst_dsp));
    reset_bridge usb_reset (.clk(clk_usb), .arst(tick_in || usb_clock_lost), .rst(rst_usb));

    // readout stream from a counter
    logic [31:0] ro_data;
    logic        ro_ready;
    logic [31:0] ro_accepted;

    always_ff @(posedge clk_usb or posedge rst_usb) begin
        if (rst_usb)
            ro_data <= '0;
        else if (ro_ready)
            ro_data <= ro_data + 32'd1;
    end

    logic                   bus_request;
    logic                   bus_write;
    logic [23:0]            bus_address;
    logic [31:0]            bus_wdata;
    logic                   bus_done;
    logic [31:0]            bus_rdata;
    logic                   bus_error;
    logic                   bus_timeout;
    logic [RB_UNITS-1:0]    rb_sel;
    logic                   rb_we;
    logic [15:0]            rb_addr;
    logic [31:0]            rb_wdata;
    logic [RB_UNITS-1:0]    rb_ack;
    logic [32*RB_UNITS-1:0] rb_rdata;
    logic [RB_UNITS-1:0]    rb_err;

    host_port host (
        .usb_pin_clk    (usb_clk),
        .pin_reset      (tick_in),
        .clk_usb        (clk_usb),
        .rst_usb        (rst_usb),
        .clk_dsp        (clk_dsp),
        .rst_dsp        (rst_dsp),
        .usb_data       (usb_data),
        .usb_be         (usb_be),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .usb_reset_n    (usb_reset_n),
        .usb_pll_lock   (1'b1),
        .usb_clock_lost (usb_clock_lost),
        .ro_data        (ro_data),
        .ro_last        (ro_data[5:0] == 6'h3F),
        .ro_valid       (1'b1),
        .ro_open        (ro_data[5:0] != 6'h00),
        .ro_ready       (ro_ready),
        .ro_accepted    (ro_accepted),
        .bus_request    (bus_request),
        .bus_write      (bus_write),
        .bus_address    (bus_address),
        .bus_wdata      (bus_wdata),
        .bus_done       (bus_done),
        .bus_rdata      (bus_rdata),
        .bus_error      (bus_error),
        .bus_timeout    (bus_timeout),
        .rb_sel         (rb_sel[RB_HOST_PORT]),
        .rb_we          (rb_we),
        .rb_addr        (rb_addr),
        .rb_wdata       (rb_wdata),
        .rb_ack         (rb_ack[RB_HOST_PORT]),
        .rb_rdata       (rb_rdata[32*RB_HOST_PORT +: 32]),
        .rb_err         (rb_err[RB_HOST_PORT])
    );

    regbus_fabric fabric (
        .clk         (clk_dsp),
        .rst         (rst_dsp),
        .bus_request (bus_request),
        .bus_write   (bus_write),
        .bus_address (bus_address),
        .bus_wdata   (bus_wdata),
        .bus_done    (bus_done),
        .bus_rdata   (bus_rdata),
        .bus_error   (bus_error),
        .bus_timeout (bus_timeout),
        .rb_sel      (rb_sel),
        .rb_we       (rb_we),
        .rb_addr     (rb_addr),
        .rb_wdata    (rb_wdata),
        .rb_ack      (rb_ack),
        .rb_rdata    (rb_rdata),
        .rb_err      (rb_err),
        .unit_down   ('0)
    );

    // one register per unit stands in for the units
    for (genvar unit = 0; unit < RB_UNITS; unit++) begin : stand_in
        if (unit != RB_HOST_PORT) begin : register
            logic [31:0] value;
            always_ff @(posedge clk_dsp or posedge rst_dsp) begin
                if (rst_dsp) begin
                    value                    <= '0;
                    rb_ack[unit]             <= 1'b0;
                    rb_err[unit]             <= 1'b0;
                    rb_rdata[32*unit +: 32]  <= '0;
                end else begin
                    rb_ack[unit] <= rb_sel[unit];
                    rb_err[unit] <= rb_sel[unit] && rb_addr[15];
                    rb_rdata[32*unit +: 32] <= rb_sel[unit] ? value ^ {16'd0, rb_addr} : 32'd0;
                    if (rb_sel[unit] && rb_we)
                        value <= rb_wdata;
                end
            end
        end
    end

    assign led = {^ro_accepted, usb_clock_lost, rst_usb, rst_dsp};

endmodule
