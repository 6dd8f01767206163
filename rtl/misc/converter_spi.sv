module converter_spi (
    input  logic        clk,
    input  logic        rst,

    output logic [1:0]  spi_sclk,
    output logic [1:0]  spi_mosi,
    input  logic [1:0]  spi_miso,
    output logic [3:0]  spi_cs_n,

    input  logic        rb_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err
);

    localparam logic [15:0] DIVIDER  = 16'h0000;
    localparam logic [15:0] STATUS   = 16'h0001;
    localparam logic [15:0] TRANSFER = 16'h0002;
    localparam logic [15:0] READ0    = 16'h0004;
    localparam logic [15:0] READ1    = 16'h0005;

    localparam int FRAME = 24;

    // registers
    logic [7:0]  divider;
    logic [25:0] transfer;
    logic        bus_write;
    logic        start_write;
    logic        side;
    logic [1:0]  busy;

    assign bus_write   = rb_sel && rb_we;
    assign side        = rb_wdata[25];
    assign start_write = bus_write && rb_addr == TRANSFER && !busy[side];

    // 100 MHz / (2 (4 + 1)) gives the 10 MHz default serial clock
    always_ff @(posedge clk) begin
        if (rst) begin
            divider  <= 8'd4;
            transfer <= '0;
        end else if (bus_write) begin
            if (rb_addr == DIVIDER)
                divider <= rb_wdata[7:0] == 8'd0 ? 8'd1 : rb_wdata[7:0];
            if (start_write)
                transfer <= rb_wdata[25:0];
        end
    end

    // one master per side; every pin is driven straight from a flop in this
    // clock, so the pins change only on the edges of the divided clock
    logic [FRAME-1:0] received [2];

    for (genvar port = 0; port < 2; port++) begin : sides
        logic             active;
        logic [7:0]       timer;
        logic [5:0]       phase;
        logic [FRAME-1:0] shift_out;
        logic [FRAME-1:0] shift_in;
        logic             miso_in;
        logic             half_done;

        always_ff @(posedge clk)
            miso_in <= spi_miso[port];

        assign half_done = timer == 8'd0;

        // phase 0 selects and sets up the first bit, odd phases hold the
        // clock high, even phases low, and the last phase releases the select
        always_ff @(posedge clk) begin
            if (rst) begin
                active         <= 1'b0;
                timer          <= '0;
                phase          <= '0;
                spi_sclk[port] <= 1'b0;
                spi_mosi[port] <= 1'b0;
                spi_cs_n[2 * port +: 2] <= 2'b11;
            end else if (!active) begin
                if (start_write && side == 1'(port)) begin
                    active         <= 1'b1;
                    timer          <= divider;
                    phase          <= 6'd0;
                    shift_out      <= rb_wdata[FRAME-1:0] << 1;
                    spi_mosi[port] <= rb_wdata[FRAME-1];
                    spi_cs_n[2 * port +: 2] <= rb_wdata[24] ? 2'b01 : 2'b10;
                end
            end else if (!half_done) begin
                timer <= timer - 8'd1;
            end else begin
                timer <= divider;
                phase <= phase + 6'd1;
                if (phase == 6'(2 * FRAME + 1)) begin
                    active <= 1'b0;
                end else if (phase == 6'(2 * FRAME)) begin
                    spi_cs_n[2 * port +: 2] <= 2'b11;
                end else if (!phase[0]) begin
                    spi_sclk[port] <= 1'b1;
                end else begin
                    // sample at the end of the high half, then shift on the falling edge
                    spi_sclk[port] <= 1'b0;
                    shift_in       <= {shift_in[FRAME-2:0], miso_in};
                    spi_mosi[port] <= shift_out[FRAME-1];
                    shift_out      <= shift_out << 1;
                end
            end
        end

        always_ff @(posedge clk) begin
            if (rst)
                received[port] <= '0;
            else if (active && half_done && phase == 6'(2 * FRAME))
                received[port] <= shift_in;
        end

        assign busy[port] = active;
    end

    // bus response
    logic [31:0] read_value;
    logic        mapped;

    always_comb begin
        mapped = 1'b1;
        case (rb_addr)
            DIVIDER:  read_value = {24'd0, divider};
            STATUS:   read_value = {30'd0, busy};
            TRANSFER: read_value = {6'd0, transfer};
            READ0:    read_value = {8'd0, received[0]};
            READ1:    read_value = {8'd0, received[1]};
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
            rb_err   <= rb_sel && (!mapped || (rb_we && rb_addr == TRANSFER && busy[side]));
            rb_rdata <= rb_sel && !rb_we ? read_value : 32'd0;
        end
    end

endmodule
