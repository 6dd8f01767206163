`timescale 1ns/1ps

module usb_selftest;

  wire usb_clk;
  wire [31:0] usb_data;
  wire [3:0] usb_be;
  wire usb_txe_n;
  wire usb_rxf_n;
  logic usb_wr_n;
  logic usb_rd_n;
  logic usb_oe_n;
  int errors;
  string fault;

  wire [31:0] bridge_out;
  wire bridge_oe;
  assign usb_data = bridge_oe ? bridge_out : 32'bz;

  usb_host_model host (
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_be(usb_be), .data_out(bridge_out),
    .data_oe(bridge_oe), .usb_txe_n(usb_txe_n),
    .usb_rxf_n(usb_rxf_n), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_reset_n(1'b1)
  );

  // Stand-in for the image: a register file behind the host protocol and a
  // record stream, both sent only on words the bridge takes.
  logic [31:0] registers [0:15];
  logic [31:0] outgoing [$];
  logic [31:0] request [$];
  logic [31:0] drive_word;
  logic drive;
  logic [31:0] stream_sent;

  assign usb_data = drive ? drive_word : 32'bz;
  assign usb_be = drive ? 4'hF : 4'bz;

  initial begin
    usb_wr_n = 1'b1;
    usb_rd_n = 1'b1;
    usb_oe_n = 1'b1;
    drive = 1'b0;
    drive_word = '0;
    stream_sent = 0;
    for (int i = 0; i < 16; i++) registers[i] = 32'h0;
  end

  // one word a clock in each direction, outputs launched 1 ns after the edge
  always @(posedge usb_clk) begin
    logic took_read;
    logic took_write;
    took_read = !usb_rd_n && !usb_rxf_n;
    took_write = !usb_wr_n && !usb_txe_n;
    if (took_read) request.push_back(usb_data);
    if (took_write) void'(outgoing.pop_front());
    decode();
    #1;
    usb_oe_n = usb_rxf_n;
    usb_rd_n = usb_rxf_n || usb_oe_n;
    if (!usb_oe_n) begin
      usb_wr_n = 1'b1;
      drive = 1'b0;
    end else begin
      drive = outgoing.size() > 0;
      usb_wr_n = outgoing.size() == 0;
      drive_word = outgoing.size() > 0 ? outgoing[0] : 32'h0;
    end
  end

  task automatic decode();
    logic [7:0] opcode;
    logic [7:0] tag;
    int count;
    logic [31:0] address;
    if (request.size() < 2) return;
    opcode = request[0][31:24];
    tag = request[0][23:16];
    count = request[0][15:0];
    address = request[1];
    if (opcode == 8'h01 || opcode == 8'h03) begin
      if (request.size() < 2 + count) return;
      for (int i = 0; i < count; i++)
        registers[opcode == 8'h01 ? address[3:0] + i[3:0] : address[3:0]] = request[2 + i];
      outgoing.push_back({8'h81, tag, 16'd1});
      outgoing.push_back(address[31:4] == 0 ? 32'h0 : 32'h1);
    end else begin
      outgoing.push_back({8'h82, tag, 16'(count + 1)});
      for (int i = 0; i < count; i++)
        outgoing.push_back(registers[opcode == 8'h02 ? address[3:0] + i[3:0] : address[3:0]]);
      outgoing.push_back(32'h0);
    end
    for (int i = 0; i < (opcode == 8'h01 || opcode == 8'h03 ? 2 + count : 2); i++)
      void'(request.pop_front());
  endtask

  task automatic record(input int number, input int length);
    outgoing.push_back({fault == "header" ? 8'h93 : 8'h90, number[7:0], 16'd16});
    for (int i = 0; i < 16; i++) outgoing.push_back(32'(number * 256 + i));
    outgoing.push_back({8'h91, number[7:0], 16'(length)});
    for (int i = 0; i < length; i++) outgoing.push_back(32'(i));
    outgoing.push_back({8'h92, number[7:0], 16'd1});
    outgoing.push_back(32'hC0FFEE00 + number);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] data [0:7];
    logic [31:0] values [0:7];
    errors = 0;
    fault = "";
    void'($value$plusargs("fault=%s", fault));
    #100;
    for (int round = 0; round < 20; round++) begin
      for (int i = 0; i < 8; i++) data[i] = 32'(round * 1000 + i);
      host.write_words(8'h01, 32'h0, 8, data, status);
      if (status != 0) begin errors++; $display("write status %h", status); end
      host.read_words(8'h02, 32'h0, 8, values, status);
      for (int i = 0; i < 8; i++)
        if (values[i] != data[i]) begin errors++; $display("read %h, expected %h", values[i], data[i]); end
      host.write_words(8'h01, 32'h100, 1, data, status);
      if (status != 1) begin errors++; $display("bus error not reported"); end
      if (round == 5) record(1, 300);
      if (round == 7) host.stop_clock(1500.0);
      if (round == 12) record(2, 40);
    end
    #5000;
    if (host.record_ends != 2 || host.errors != 0) errors++;
    $display("usb self-test: %0d words from image, %0d records, %0d errors",
             host.words_from_image, host.record_ends, errors + host.errors);
    if (errors + host.errors != 0) $fatal(1, "usb self-test failed");
    $finish;
  end

endmodule
