`timescale 1ns/1ps

module usb_host_model (
  output logic        usb_clk,
  input  logic [31:0] usb_data,
  input  logic [3:0]  usb_be,
  output logic [31:0] data_out,
  output logic        data_oe,
  output logic        usb_txe_n,
  output logic        usb_rxf_n,
  input  logic        usb_wr_n,
  input  logic        usb_rd_n,
  input  logic        usb_oe_n,
  input  logic        usb_reset_n
);

  localparam int REPLY_MAX = 4100;

  // bridge output delay, assumed middle of 1 to 7 ns
  localparam real T_CO = 4.0;

  real period;
  real stop_until;
  int unsigned seed;
  int stall_write_percent;
  int stall_read_percent;
  int stall_length_max;
  int write_stall_min;
  int open_clocks;
  int window_clocks;
  int refuse_percent;
  int errors;
  int rx_log;
  int accept_log;
  longint clocks;
  longint clocks_open;

  logic [31:0] to_image [$];
  int words_to_image;
  int words_from_image;

  initial begin
    real frequency;
    string path;
    frequency = 100.003;
    void'($value$plusargs("usb_mhz=%f", frequency));
    period = 1000.0 / frequency;
    seed = 7;
    void'($value$plusargs("usb_seed=%d", seed));
    stall_write_percent = 0;
    stall_read_percent = 0;
    stall_length_max = 8;
    void'($value$plusargs("usb_txe_stall=%d", stall_write_percent));
    void'($value$plusargs("usb_rxf_stall=%d", stall_read_percent));
    void'($value$plusargs("usb_stall_max=%d", stall_length_max));
    write_stall_min = 2;
    void'($value$plusargs("usb_txe_stall_min=%d", write_stall_min));
    open_clocks = 0;
    window_clocks = 0;
    void'($value$plusargs("usb_txe_open=%d", open_clocks));
    void'($value$plusargs("usb_txe_window=%d", window_clocks));
    if (window_clocks > 0 && (open_clocks < 1 || open_clocks > window_clocks || window_clocks - open_clocks == 1))
      $fatal(1, "usb: TXE_N open for %0d of %0d clocks breaks the two-clock rule", open_clocks, window_clocks);
    refuse_percent = 0;
    void'($value$plusargs("usb_txe_refuse=%d", refuse_percent));
    clocks = 0;
    clocks_open = 0;
    stop_until = -1.0;
    errors = 0;
    words_to_image = 0;
    words_from_image = 0;
    rx_log = 0;
    if ($value$plusargs("usb_rx_log=%s", path)) begin
      rx_log = $fopen(path, "w");
      if (rx_log == 0) $fatal(1, "usb: cannot open %s", path);
    end
    accept_log = 0;
    if ($value$plusargs("usb_accept_log=%s", path)) begin
      accept_log = $fopen(path, "w");
      if (accept_log == 0) $fatal(1, "usb: cannot open %s", path);
    end
  end

  // oscillator, scheduled on absolute time so the frequency offset survives
  // rounding to the time precision
  initial begin : oscillator
    real next_edge;
    usb_clk = 1'b0;
    next_edge = period / 2.0;
    forever begin
      #(next_edge - $realtime);
      if ($realtime < stop_until) begin
        next_edge = stop_until;
        continue;
      end
      usb_clk = ~usb_clk;
      next_edge = next_edge + period / 2.0;
    end
  end

  // slow host
  task automatic set_write_stall(input int percent);
    stall_write_percent = percent;
  endtask

  task automatic stop_clock(input real duration);
    stop_until = $realtime + duration;
    $display("%t usb: bridge clock stopped for %0.1f ns", $realtime, duration);
  endtask

  // bridge side
  int write_stall;
  int read_stall;
  logic drive_data;
  logic txe_next;
  logic rxf_next;

  assign data_oe = drive_data;

  initial begin
    usb_txe_n = 1'b1;
    usb_rxf_n = 1'b1;
    write_stall = 0;
    read_stall = 0;
    drive_data = 1'b0;
    data_out = '0;
  end

  always @(usb_oe_n) drive_data = (usb_oe_n === 1'b0);

  function automatic int random_below(input int limit);
    int value;
    value = $urandom(seed) % limit;
    seed = seed * 1103515245 + 12345;
    return value;
  endfunction

  always @(posedge usb_clk) begin
    logic taken;
    taken = 1'b0;
    clocks++;
    if (usb_txe_n === 1'b0) clocks_open++;
    if (usb_reset_n !== 1'b1) begin
      txe_next = 1'b1;
      rxf_next = 1'b1;
    end else begin
      if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
        taken = 1'b1;
        if (usb_oe_n === 1'b0) fail("WR_N and OE_N both low");
        if (usb_be !== 4'hF) fail($sformatf("byte enables %b on a write", usb_be));
        if ($isunknown(usb_data)) fail("unknown data written");
        receive(usb_data);
      end
      if (usb_rd_n === 1'b0 && usb_rxf_n === 1'b0) begin
        if (usb_oe_n !== 1'b0) fail("RD_N low without OE_N");
        void'(to_image.pop_front());
        words_to_image++;
      end

      // Flow control with random stalls. The FIFO fills only on a write, so TXE_N
      // rises only after an edge that took a word. Once raised it stays high for at
      // least two clocks, as a FIFO that has filled up does (assumed). At 100 % the
      // host has stopped reading and TXE_N stays high.
      if (write_stall > 0) write_stall--;
      else if (taken && stall_write_percent > 0 && random_below(100) < stall_write_percent)
        write_stall = write_stall_min + random_below(stall_length_max);
      if (stall_write_percent >= 100 && write_stall == 0) write_stall = 1;
      if (read_stall > 0) read_stall--;
      else if (stall_read_percent > 0 && random_below(100) < stall_read_percent)
        read_stall = 1 + random_below(stall_length_max);
      // A fixed cadence of open clocks stands for a host that takes a set rate.
      txe_next = write_stall > 0 || (window_clocks > 0 && clocks % window_clocks >= open_clocks);
      // TXE_N high on each clock on its own, whether or not a word was taken, which
      // gives stalls of one clock and longer anywhere in a burst
      if (refuse_percent > 0 && random_below(100) < refuse_percent) txe_next = 1'b1;
      rxf_next = read_stall > 0 || to_image.size() == 0;
    end

    fork
      begin
        #(T_CO);
        usb_txe_n = txe_next;
        usb_rxf_n = rxf_next;
        data_out = to_image.size() > 0 ? to_image[0] : 32'h0;
      end
    join_none
  end

  task automatic fail(input string message);
    errors++;
    $display("%t usb: ERROR %s", $realtime, message);
  endtask

  // packet parser
  logic [7:0] packet_type;
  logic [7:0] packet_tag;
  int packet_count;
  int packet_index;
  logic in_packet;

  logic [31:0] reply_words [0:255][0:REPLY_MAX-1];
  int reply_length [0:255];
  logic [7:0] reply_type [0:255];
  logic reply_ready [0:255];

  int record_headers;
  int record_data_packets;
  int record_ends;
  int protocol_errors;

  initial begin
    in_packet = 1'b0;
    record_headers = 0;
    record_data_packets = 0;
    record_ends = 0;
    protocol_errors = 0;
    for (int t = 0; t < 256; t++) begin
      reply_ready[t] = 1'b0;
      reply_length[t] = 0;
    end
  end

  task automatic receive(input logic [31:0] word);
    words_from_image++;
    if (rx_log != 0) $fwrite(rx_log, "%h\n", word);
    if (accept_log != 0) $fwrite(accept_log, "%0.3f %0d %0d\n", $realtime, clocks, clocks_open);
    if (!in_packet) begin
      packet_type = word[31:24];
      packet_tag = word[23:16];
      packet_count = int'(word[15:0]);
      packet_index = 0;
      case (packet_type)
        8'h81, 8'h82: reply_length[packet_tag] = 0;
        8'h90: record_headers++;
        8'h91: record_data_packets++;
        8'h92: ;
        8'hEE: protocol_errors++;
        default: fail($sformatf("unknown packet header %h", word));
      endcase
      in_packet = packet_count > 0;
      if (!in_packet) packet_done();
    end else begin
      if ((packet_type == 8'h81 || packet_type == 8'h82) && packet_index < REPLY_MAX)
        reply_words[packet_tag][packet_index] = word;
      packet_index++;
      if (packet_index == packet_count) begin
        in_packet = 1'b0;
        packet_done();
      end
    end
  endtask

  task automatic packet_done();
    case (packet_type)
      8'h81, 8'h82: begin
        reply_length[packet_tag] = packet_count;
        reply_type[packet_tag] = packet_type;
        reply_ready[packet_tag] = 1'b1;
      end
      8'h92: record_ends++;
      default: ;
    endcase
  endtask

  // host protocol driver
  logic [7:0] next_tag;
  real reply_timeout;
  initial begin
    next_tag = 8'h01;
    reply_timeout = 200000.0;
    void'($value$plusargs("usb_reply_timeout_ns=%f", reply_timeout));
  end

  task automatic send(input logic [31:0] word);
    to_image.push_back(word);
  endtask

  task automatic request(input logic [7:0] opcode, input logic [31:0] address,
                         input int count, input logic [31:0] data [0:7], output logic [7:0] tag);
    tag = next_tag;
    next_tag = next_tag == 8'hFF ? 8'h01 : next_tag + 8'h01;
    reply_ready[tag] = 1'b0;
    send({opcode, tag, count[15:0]});
    send(address);
    if (opcode == 8'h01 || opcode == 8'h03)
      for (int i = 0; i < count; i++) send(data[i]);
  endtask

  task automatic wait_reply(input logic [7:0] tag, output logic ok);
    real start;
    start = $realtime;
    ok = 1'b1;
    while (!reply_ready[tag]) begin
      #10;
      if ($realtime - start > reply_timeout) begin
        fail($sformatf("no reply to tag %h within %0.0f ns", tag, reply_timeout));
        ok = 1'b0;
        return;
      end
    end
  endtask

  // Posted write. A reset of the domain that answers can swallow its reply.
  task automatic post_write(input logic [31:0] address, input logic [31:0] value);
    logic [7:0] tag;
    logic [31:0] data [0:7];
    for (int i = 0; i < 8; i++) data[i] = '0;
    data[0] = value;
    request(8'h01, address, 1, data, tag);
  endtask

  task automatic write_words(input logic [7:0] opcode, input logic [31:0] address, input int count,
                             input logic [31:0] data [0:7], output logic [31:0] status);
    logic [7:0] tag;
    logic ok;
    request(opcode, address, count, data, tag);
    wait_reply(tag, ok);
    status = 32'hFFFFFFFF;
    if (!ok) return;
    if (reply_type[tag] != 8'h81 || reply_length[tag] != 1)
      fail($sformatf("write reply type %h length %0d", reply_type[tag], reply_length[tag]));
    else status = reply_words[tag][0];
  endtask

  task automatic read_words(input logic [7:0] opcode, input logic [31:0] address, input int count,
                            output logic [31:0] data [0:7], output logic [31:0] status);
    logic [7:0] tag;
    logic ok;
    logic [31:0] none [0:7];
    for (int i = 0; i < 8; i++) none[i] = '0;
    request(opcode, address, count, none, tag);
    wait_reply(tag, ok);
    status = 32'hFFFFFFFF;
    for (int i = 0; i < 8; i++) data[i] = 32'h0;
    if (!ok) return;
    if (reply_type[tag] != 8'h82 || reply_length[tag] != count + 1) begin
      fail($sformatf("read reply type %h length %0d for %0d words", reply_type[tag], reply_length[tag], count));
      return;
    end
    for (int i = 0; i < count && i < 8; i++) data[i] = reply_words[tag][i];
    status = reply_words[tag][count];
  endtask

  final begin
    if (rx_log != 0) $fclose(rx_log);
    if (accept_log != 0) $fclose(accept_log);
    $display("usb: %0d words to image, %0d from image, %0d record headers, %0d record ends, %0d errors",
             words_to_image, words_from_image, record_headers, record_ends, errors);
  end

endmodule
