`timescale 1ns / 1ps

module spi_tb;

    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    logic [1:0]  sclk, mosi, miso;
    logic [3:0]  cs_n;
    logic        rb_sel = 1'b0, rb_we = 1'b0, rb_ack, rb_err;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0, rb_rdata;

    converter_spi dut (
        .clk (clk), .rst (rst),
        .spi_sclk (sclk), .spi_mosi (mosi), .spi_miso (miso), .spi_cs_n (cs_n),
        .rb_sel (rb_sel), .rb_we (rb_we), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
        .rb_ack (rb_ack), .rb_rdata (rb_rdata), .rb_err (rb_err)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("FAIL %0t %s", $time, message);
    endtask

    task automatic bus(input logic write, input logic [15:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output logic error);
        @(negedge clk);
        rb_sel   = 1'b1;
        rb_we    = write;
        rb_addr  = address;
        rb_wdata = data;
        @(negedge clk);
        rb_sel = 1'b0;
        while (!rb_ack) @(negedge clk);
        read_data = rb_rdata;
        error     = rb_err;
    endtask

    // converter models: 16-bit instruction (read flag, 15-bit address) and 8 data bits,
    // sampled on rising edges, read data driven on falling edges
    logic [7:0]  registers [4][256];
    logic [23:0] last_frame [4];
    int          frames [4];
    logic [1:0]  drive;

    assign miso = drive;

    for (genvar converter = 0; converter < 4; converter++) begin : converters
        localparam int SIDE = converter / 2;
        logic [23:0] frame;
        logic [15:0] instruction;
        int          count;

        always @(negedge cs_n[converter]) begin
            count = 0;
            frame = '0;
        end

        always @(posedge sclk[SIDE]) begin
            if (!cs_n[converter]) begin
                frame = {frame[22:0], mosi[SIDE]};
                count++;
                if (count == 16)
                    instruction = frame[15:0];
            end
        end

        always @(negedge sclk[SIDE]) begin
            if (!cs_n[converter] && count >= 16 && count < 24 && instruction[15])
                drive[SIDE] <= #3 registers[converter][instruction[7:0]][23 - count];
        end

        always @(posedge cs_n[converter]) if (!rst) begin
            if (count != 24)
                fail($sformatf("converter %0d saw %0d clocks", converter, count));
            last_frame[converter] = frame;
            frames[converter]++;
            if (!frame[23])
                registers[converter][frame[15:8]] = frame[7:0];
        end
    end

    // serial clock period and select exclusivity
    realtime last_rise = 0;
    realtime period = 0;

    always @(posedge sclk[0]) begin
        if (last_rise != 0)
            period = $realtime - last_rise;
        last_rise = $realtime;
    end

    always @(cs_n)
        if (cs_n[0] == 1'b0 && cs_n[1] == 1'b0 || cs_n[2] == 1'b0 && cs_n[3] == 1'b0)
            fail("two selects low on one side");

    logic [31:0] read_data;
    logic        error;

    task automatic wait_idle;
        do
            bus(1'b0, 16'h1, 32'd0, read_data, error);
        while (read_data[1:0] != 2'b00);
    endtask

    initial begin
        drive = '0;
        for (int converter = 0; converter < 4; converter++) begin
            frames[converter] = 0;
            for (int address = 0; address < 256; address++)
                registers[converter][address] = 8'(address * 7 + converter);
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        // writes to each converter, both sides at once
        for (int pair = 0; pair < 2; pair++) begin
            for (int converter = pair; converter < 4; converter += 2) begin
                bus(1'b1, 16'h2, {6'd0, 2'(converter), 1'b0, 15'(16 + converter), 8'hA0 + 8'(converter)},
                    read_data, error);
                if (error) fail("transfer refused");
            end
            wait_idle();
        end
        for (int converter = 0; converter < 4; converter++)
            if (registers[converter][16 + converter] != 8'hA0 + 8'(converter))
                fail($sformatf("converter %0d register not written", converter));
        if (period < 99.0 || period > 101.0)
            fail($sformatf("serial clock period %0t", period));

        // a transfer on a busy side is refused
        bus(1'b1, 16'h2, {6'd0, 2'd1, 1'b0, 15'd3, 8'h55}, read_data, error);
        bus(1'b1, 16'h2, {6'd0, 2'd0, 1'b0, 15'd3, 8'h66}, read_data, error);
        if (!error) fail("transfer accepted while busy");
        wait_idle();

        // reads return the addressed register
        for (int converter = 0; converter < 4; converter++) begin
            bus(1'b1, 16'h2, {6'd0, 2'(converter), 1'b1, 15'(40 + converter), 8'h00}, read_data, error);
            wait_idle();
            bus(1'b0, 16'h4 + 16'(converter / 2), 32'd0, read_data, error);
            if (read_data[7:0] != registers[converter][40 + converter])
                fail($sformatf("converter %0d read %h, expected %h", converter, read_data[7:0],
                               registers[converter][40 + converter]));
        end

        // faster clock
        bus(1'b1, 16'h0, 32'd1, read_data, error);
        bus(1'b1, 16'h2, {6'd0, 2'd0, 1'b0, 15'd5, 8'h5A}, read_data, error);
        wait_idle();
        if (period < 39.0 || period > 41.0)
            fail($sformatf("serial clock period %0t with divider 1", period));
        if (registers[0][5] != 8'h5A)
            fail("write at divider 1");

        bus(1'b0, 16'h9, 32'd0, read_data, error);
        if (!error) fail("unmapped offset accepted");

        if (errors == 0)
            $display("PASS spi_tb");
        else
            $display("FAIL spi_tb, %0d errors", errors);
        $finish;
    end

endmodule
