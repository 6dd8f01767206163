module host_port (
    input  logic        usb_pin_clk,
    input  logic        pin_reset,
    input  logic        clk_usb,
    input  logic        rst_usb,
    input  logic        clk_dsp,
    input  logic        rst_dsp,

    inout  wire  [31:0] usb_data,
    inout  wire  [3:0]  usb_be,
    input  logic        usb_txe_n,
    input  logic        usb_rxf_n,
    output logic        usb_wr_n,
    output logic        usb_rd_n,
    output logic        usb_oe_n,
    output logic        usb_reset_n,

    input  logic        usb_pll_lock,
    output logic        usb_clock_lost,

    input  logic [31:0] ro_data,
    input  logic        ro_last,
    input  logic        ro_valid,
    input  logic        ro_open,
    output logic        ro_ready,
    output logic [31:0] ro_accepted,

    output logic        bus_request,
    output logic        bus_write,
    output logic [23:0] bus_address,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata,
    input  logic        bus_error,
    input  logic        bus_timeout,

    input  logic        rb_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err
);

    localparam int FIFO_DEPTH_LOG2 = 9;

    // bridge clock monitor
    logic clock_loss;
    logic pin_edge;
    logic bridge_stalled;

    usb_clock_monitor monitor (
        .usb_pin_clk    (usb_pin_clk),
        .pin_reset      (pin_reset),
        .clk            (clk_dsp),
        .rst            (rst_dsp),
        .bridge_stalled (bridge_stalled),
        .pin_edge       (pin_edge),
        .clock_lost     (usb_clock_lost),
        .clock_loss     (clock_loss)
    );

    // bridge pins
    logic        rx_valid;
    logic [31:0] rx_data;
    logic        rx_ready;
    logic        tx_push;
    logic [31:0] tx_data;
    logic        tx_readout;
    logic        tx_almost_full;
    logic        write_refused;
    logic        partial_word;

    usb_bridge bridge (
        .clk            (clk_usb),
        .rst            (rst_usb),
        .pin_edge       (pin_edge),
        .stalled        (bridge_stalled),
        .usb_data       (usb_data),
        .usb_be         (usb_be),
        .usb_txe_n      (usb_txe_n),
        .usb_rxf_n      (usb_rxf_n),
        .usb_wr_n       (usb_wr_n),
        .usb_rd_n       (usb_rd_n),
        .usb_oe_n       (usb_oe_n),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_ready       (rx_ready),
        .tx_push        (tx_push),
        .tx_data        (tx_data),
        .tx_readout     (tx_readout),
        .tx_almost_full (tx_almost_full),
        .ro_accepted    (ro_accepted),
        .write_refused  (write_refused),
        .partial_word   (partial_word)
    );

    // request and reply crossings
    logic                     request_push;
    logic [32:0]              request_word_usb;
    logic [FIFO_DEPTH_LOG2:0] request_level;
    logic                     request_link_usb;
    logic                     request_pop;
    logic [32:0]              request_word_dsp;
    logic [FIFO_DEPTH_LOG2:0] request_level_dsp;
    logic                     request_link_dsp;

    logic                     reply_push;
    logic [31:0]              reply_word_dsp;
    logic [FIFO_DEPTH_LOG2:0] reply_level_dsp;
    logic                     reply_link_dsp;
    logic                     reply_pop;
    logic [31:0]              reply_word_usb;
    logic [FIFO_DEPTH_LOG2:0] reply_level;
    logic                     reply_link_usb;

    async_fifo #(.WIDTH(33), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) request_fifo (
        .wr_clk               (clk_usb),
        .wr_rst               (rst_usb),
        .wr_en                (request_push),
        .wr_data              (request_word_usb),
        .wr_full              (),
        .wr_level             (request_level),
        .wr_both_out_of_reset (request_link_usb),
        .rd_clk               (clk_dsp),
        .rd_rst               (rst_dsp),
        .rd_en                (request_pop),
        .rd_data              (request_word_dsp),
        .rd_empty             (),
        .rd_level             (request_level_dsp),
        .rd_both_out_of_reset (request_link_dsp)
    );

    async_fifo #(.WIDTH(32), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) reply_fifo (
        .wr_clk               (clk_dsp),
        .wr_rst               (rst_dsp),
        .wr_en                (reply_push),
        .wr_data              (reply_word_dsp),
        .wr_full              (),
        .wr_level             (reply_level_dsp),
        .wr_both_out_of_reset (reply_link_dsp),
        .rd_clk               (clk_usb),
        .rd_rst               (rst_usb),
        .rd_en                (reply_pop),
        .rd_data              (reply_word_usb),
        .rd_empty             (),
        .rd_level             (reply_level),
        .rd_both_out_of_reset (reply_link_usb)
    );

    // readout stream input
    // The stream is registered at the boundary in a two-word buffer, so ro_ready is a
    // register as well. Each word keeps the ro_open it was offered with. With the buffer
    // empty the registered ro_open stands for the next word, and it is never stale then,
    // because the word taken on the clock before is still in the buffer.
    logic [33:0] readout_head;
    logic [33:0] readout_second;
    logic [1:0]  readout_count;
    logic        readout_open_in;
    logic        readout_take;
    logic        readout_pop;
    logic [1:0]  readout_count_next;
    logic        readout_valid;
    logic [31:0] readout_data;
    logic        readout_last;
    logic        readout_open;
    logic        readout_ready;

    assign readout_take       = ro_valid && ro_ready;
    assign readout_pop        = readout_ready && readout_valid;
    assign readout_count_next = readout_count + {1'b0, readout_take} - {1'b0, readout_pop};

    (* keep *) always_ff @(posedge clk_usb or posedge rst_usb) begin
        if (rst_usb) begin
            readout_count   <= '0;
            readout_open_in <= 1'b0;
            ro_ready        <= 1'b0;
        end else begin
            readout_count   <= readout_count_next;
            readout_open_in <= ro_open;
            ro_ready        <= readout_count_next != 2'd2;
        end
    end

    (* keep *) always_ff @(posedge clk_usb) begin
        if (readout_pop && readout_count == 2'd2)
            readout_head <= readout_second;
        if (readout_take) begin
            if (readout_count - {1'b0, readout_pop} == 2'd0)
                readout_head <= {ro_open, ro_last, ro_data};
            else
                readout_second <= {ro_open, ro_last, ro_data};
        end
    end

    assign readout_valid = readout_count != 2'd0;
    assign readout_data  = readout_head[31:0];
    assign readout_last  = readout_head[32];
    assign readout_open  = readout_valid ? readout_head[33] : readout_open_in;

    // protocol in the usb clock
    logic protocol_error;
    logic request_cut;

    host_protocol #(
        .REQUEST_LEVEL_BITS (FIFO_DEPTH_LOG2 + 1),
        .REPLY_LEVEL_BITS   (FIFO_DEPTH_LOG2 + 1)
    ) protocol (
        .clk             (clk_usb),
        .rst             (rst_usb),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_ready        (rx_ready),
        .tx_push         (tx_push),
        .tx_data         (tx_data),
        .tx_readout      (tx_readout),
        .tx_almost_full  (tx_almost_full),
        .request_push    (request_push),
        .request_word    (request_word_usb),
        .request_level   (request_level),
        .request_link_up (request_link_usb),
        .reply_pop       (reply_pop),
        .reply_word      (reply_word_usb),
        .reply_level     (reply_level),
        .reply_link_up   (reply_link_usb),
        .ro_data         (readout_data),
        .ro_last         (readout_last),
        .ro_valid        (readout_valid),
        .ro_open         (readout_open),
        .ro_ready        (readout_ready),
        .protocol_error  (protocol_error),
        .request_cut     (request_cut)
    );

    // usb-side fault counts, sent across as a snapshot
    logic [15:0] protocol_errors;
    logic [15:0] requests_cut;
    logic [15:0] write_retries;
    logic [15:0] partial_words;
    logic        request_cut_last;
    logic        counts_ready;
    logic        usb_counts_valid;
    logic [63:0] usb_counts;

    always_ff @(posedge clk_usb or posedge rst_usb) begin
        if (rst_usb) begin
            protocol_errors  <= '0;
            requests_cut     <= '0;
            write_retries    <= '0;
            partial_words    <= '0;
            request_cut_last <= 1'b0;
        end else begin
            request_cut_last <= request_cut;
            if (protocol_error && protocol_errors != 16'hFFFF)
                protocol_errors <= protocol_errors + 16'd1;
            if (request_cut && !request_cut_last && requests_cut != 16'hFFFF)
                requests_cut <= requests_cut + 16'd1;
            if (write_refused && write_retries != 16'hFFFF)
                write_retries <= write_retries + 16'd1;
            if (partial_word && partial_words != 16'hFFFF)
                partial_words <= partial_words + 16'd1;
        end
    end

    cdc_handshake #(.WIDTH(64)) count_crossing (
        .src_clk   (clk_usb),
        .src_rst   (rst_usb),
        .src_valid (counts_ready),
        .src_data  ({partial_words, write_retries, requests_cut, protocol_errors}),
        .src_ready (counts_ready),
        .dst_clk   (clk_dsp),
        .dst_rst   (rst_dsp),
        .dst_valid (usb_counts_valid),
        .dst_data  (usb_counts)
    );

    // register bus master in the dsp clock
    logic        request_done;
    logic        access_error;
    logic [31:0] error_address;

    regbus_master #(.LEVEL_BITS(FIFO_DEPTH_LOG2 + 1)) master (
        .clk             (clk_dsp),
        .rst             (rst_dsp),
        .request_pop     (request_pop),
        .request_word    (request_word_dsp),
        .request_level   (request_level_dsp),
        .request_link_up (request_link_dsp),
        .reply_push      (reply_push),
        .reply_word      (reply_word_dsp),
        .reply_level     (reply_level_dsp),
        .reply_link_up   (reply_link_dsp),
        .bus_request     (bus_request),
        .bus_write       (bus_write),
        .bus_address     (bus_address),
        .bus_wdata       (bus_wdata),
        .bus_done        (bus_done),
        .bus_rdata       (bus_rdata),
        .bus_error       (bus_error),
        .request_done    (request_done),
        .access_error    (access_error),
        .error_address   (error_address)
    );

    host_registers registers (
        .clk              (clk_dsp),
        .rst              (rst_dsp),
        .rb_sel           (rb_sel),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_wdata         (rb_wdata),
        .rb_ack           (rb_ack),
        .rb_rdata         (rb_rdata),
        .rb_err           (rb_err),
        .link_up          (request_link_dsp && reply_link_dsp),
        .clock_lost       (usb_clock_lost),
        .clock_loss       (clock_loss),
        .pll_lock         (usb_pll_lock),
        .request_done     (request_done),
        .access_error     (access_error),
        .error_address    (error_address),
        .bus_timeout      (bus_timeout),
        .usb_counts_valid (usb_counts_valid),
        .usb_counts       (usb_counts),
        .usb_reset_n      (usb_reset_n)
    );

endmodule
