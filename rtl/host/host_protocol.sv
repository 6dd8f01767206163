module host_protocol #(
    parameter int REQUEST_LEVEL_BITS = 10,
    parameter int REPLY_LEVEL_BITS   = 10
) (
    input  logic                        clk,
    input  logic                        rst,

    input  logic                        rx_valid,
    input  logic [31:0]                 rx_data,
    output logic                        rx_ready,

    output logic                        tx_push,
    output logic [31:0]                 tx_data,
    output logic                        tx_readout,
    input  logic                        tx_almost_full,

    output logic                        request_push,
    output logic [32:0]                 request_word,
    input  logic [REQUEST_LEVEL_BITS-1:0] request_level,
    input  logic                        request_link_up,

    output logic                        reply_pop,
    input  logic [31:0]                 reply_word,
    input  logic [REPLY_LEVEL_BITS-1:0] reply_level,
    input  logic                        reply_link_up,

    input  logic [31:0]                 ro_data,
    input  logic                        ro_last,
    input  logic                        ro_valid,
    input  logic                        ro_open,
    output logic                        ro_ready,

    output logic                        protocol_error,
    output logic                        request_cut
);

    localparam logic [7:0] TYPE_WRITE_REPLY    = 8'h81;
    localparam logic [7:0] TYPE_READ_REPLY     = 8'h82;
    localparam logic [7:0] TYPE_PROTOCOL_ERROR = 8'hEE;

    localparam logic [2:0] HEADER  = 3'd0;
    localparam logic [2:0] ADDRESS = 3'd1;
    localparam logic [2:0] DATA    = 3'd2;
    localparam logic [2:0] REPLY   = 3'd3;
    localparam logic [2:0] ERROR   = 3'd4;

    localparam logic [2:0] SEND_IDLE         = 3'd0;
    localparam logic [2:0] SEND_ERROR_HEADER = 3'd1;
    localparam logic [2:0] SEND_ERROR_WORD   = 3'd2;
    localparam logic [2:0] SEND_REPLY_HEADER = 3'd3;
    localparam logic [2:0] SEND_REPLY_BODY   = 3'd4;
    localparam logic [2:0] SEND_READOUT      = 3'd5;

    logic [2:0]  decode_state;
    logic [2:0]  send_state;
    logic        link_up;
    logic        reply_sent;

    assign link_up = request_link_up && reply_link_up;

    // request header
    logic [7:0]  tag;
    logic [15:0] count;
    logic [15:0] data_left;
    logic        is_read;
    logic [16:0] reply_count;
    logic [16:0] start_level;
    logic        forward;
    logic        local_error;
    logic [31:0] error_word;
    logic        error_pending;

    logic [7:0]  rx_opcode;
    logic [15:0] rx_count;
    logic        rx_read;
    logic        rx_known;

    assign rx_opcode = rx_data[31:24];
    assign rx_count  = rx_data[15:0];
    assign rx_read   = rx_opcode == 8'h02 || rx_opcode == 8'h04;
    assign rx_known  = rx_opcode == 8'h01 || rx_opcode == 8'h03 || rx_read;

    // A read reply carries count + 1 words, so a read of 65535 words has no legal reply
    // header and is refused as a protocol error.
    logic header_bad;
    assign header_bad = !rx_known || (rx_read && rx_count == 16'hFFFF);

    // The request fifo is written from a register, and its level is registered as well,
    // so room is counted for the two words that can be on their way.
    localparam int REQUEST_DEPTH = 1 << (REQUEST_LEVEL_BITS - 1);

    logic        request_room;
    logic        forward_word;
    logic [32:0] forward_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_room <= 1'b0;
            request_push <= 1'b0;
            request_word <= '0;
        end else begin
            request_room <= request_link_up &&
                            request_level <= REQUEST_LEVEL_BITS'(REQUEST_DEPTH - 4);
            request_push <= forward_word;
            request_word <= forward_data;
        end
    end

    always_comb begin
        rx_ready     = 1'b0;
        forward_word = 1'b0;
        forward_data = {1'b0, rx_data};
        case (decode_state)
            HEADER: begin
                rx_ready     = request_room || !link_up;
                forward_word = rx_valid && request_room && link_up && !header_bad && rx_count != 16'd0;
                forward_data = {1'b1, rx_data};
            end
            ADDRESS, DATA: begin
                if (!forward || request_cut) begin
                    rx_ready = 1'b1;
                end else if (request_room) begin
                    rx_ready     = 1'b1;
                    forward_word = rx_valid;
                end
            end
            default: ;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decode_state   <= HEADER;
            tag            <= '0;
            count          <= '0;
            data_left      <= '0;
            is_read        <= 1'b0;
            reply_count    <= '0;
            start_level    <= '0;
            forward        <= 1'b0;
            local_error    <= 1'b0;
            request_cut    <= 1'b0;
            error_word     <= '0;
            error_pending  <= 1'b0;
            protocol_error <= 1'b0;
        end else begin
            protocol_error <= 1'b0;

            if (forward && !link_up && decode_state != HEADER && decode_state != ERROR)
                request_cut <= 1'b1;

            case (decode_state)
                HEADER: begin
                    if (rx_valid && rx_ready) begin
                        if (header_bad) begin
                            error_word     <= rx_data;
                            error_pending  <= 1'b1;
                            protocol_error <= 1'b1;
                            decode_state   <= ERROR;
                        end else begin
                            tag          <= rx_data[23:16];
                            count        <= rx_count;
                            data_left    <= rx_count;
                            is_read      <= rx_read;
                            reply_count  <= rx_read ? {1'b0, rx_count} + 17'd1 : 17'd1;
                            start_level  <= !rx_read ? 17'd1 :
                                            rx_count[15:8] != 8'd0 ? 17'd256 : {1'b0, rx_count} + 17'd1;
                            forward      <= rx_count != 16'd0 && link_up;
                            local_error  <= rx_count != 16'd0 && !link_up;
                            request_cut  <= 1'b0;
                            decode_state <= ADDRESS;
                        end
                    end
                end

                ADDRESS: begin
                    if (rx_valid && rx_ready)
                        decode_state <= is_read || count == 16'd0 ? REPLY : DATA;
                end

                DATA: begin
                    if (rx_valid && rx_ready) begin
                        data_left <= data_left - 16'd1;
                        if (data_left == 16'd1)
                            decode_state <= REPLY;
                    end
                end

                REPLY: begin
                    if (reply_sent)
                        decode_state <= HEADER;
                end

                ERROR: begin
                    if (send_state == SEND_ERROR_WORD && !tx_almost_full) begin
                        error_pending <= 1'b0;
                        decode_state  <= HEADER;
                    end
                end

                default: decode_state <= HEADER;
            endcase
        end
    end

    // reply and readout packets
    logic [16:0] body_left;
    logic        pop_pending;
    logic        push_pending;
    logic [31:0] reply_held;
    logic        from_fifo;
    logic        reply_start;

    // the reply level is registered, so a pop of the last clock is not yet in it
    logic [REPLY_LEVEL_BITS-1:0] reply_level_held;
    logic                        reply_available;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reply_level_held <= '0;
        else
            reply_level_held <= reply_link_up ? reply_level : '0;
    end

    assign reply_available = reply_level_held > REPLY_LEVEL_BITS'(pop_pending);

    assign from_fifo   = forward && !request_cut;
    assign reply_start = decode_state == REPLY &&
                         (!from_fifo || 17'(reply_level_held) >= start_level);

    assign reply_pop = send_state == SEND_REPLY_BODY && from_fifo && !pop_pending &&
                       reply_available && !tx_almost_full && body_left != 17'd0;
    assign ro_ready  = send_state == SEND_READOUT && !tx_almost_full;

    always_comb begin
        tx_push    = 1'b0;
        tx_data    = '0;
        tx_readout = 1'b0;
        case (send_state)
            SEND_ERROR_HEADER: begin
                tx_push = !tx_almost_full;
                tx_data = {TYPE_PROTOCOL_ERROR, error_word[23:16], 16'd1};
            end
            SEND_ERROR_WORD: begin
                tx_push = !tx_almost_full;
                tx_data = error_word;
            end
            SEND_REPLY_HEADER: begin
                tx_push = !tx_almost_full;
                tx_data = {is_read ? TYPE_READ_REPLY : TYPE_WRITE_REPLY, tag, reply_count[15:0]};
            end
            SEND_REPLY_BODY: begin
                if (push_pending) begin
                    tx_push = 1'b1;
                    tx_data = reply_held;
                end else if (!pop_pending && !from_fifo && body_left != 17'd0 && !tx_almost_full) begin
                    tx_push = 1'b1;
                    tx_data = body_left == 17'd1 && (local_error || request_cut) ? 32'd1 : 32'd0;
                end
            end
            SEND_READOUT: begin
                tx_push    = ro_valid && ro_ready;
                tx_data    = ro_data;
                tx_readout = 1'b1;
            end
            default: ;
        endcase
    end

    // the reply fifo's block ram output is registered before it reaches the transmit
    // buffer, because its clock-to-out takes most of the clock
    always_ff @(posedge clk)
        reply_held <= reply_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            send_state  <= SEND_IDLE;
            body_left   <= '0;
            pop_pending  <= 1'b0;
            push_pending <= 1'b0;
            reply_sent   <= 1'b0;
        end else begin
            reply_sent   <= 1'b0;
            pop_pending  <= reply_pop;
            push_pending <= pop_pending;

            case (send_state)
                // after a usb reset the readout stream can resume inside a packet, so
                // nothing else is sent while the stream reports a packet open
                SEND_IDLE: begin
                    if (ro_open)
                        send_state <= SEND_READOUT;
                    else if (error_pending && decode_state == ERROR)
                        send_state <= SEND_ERROR_HEADER;
                    else if (reply_start && !reply_sent)
                        send_state <= SEND_REPLY_HEADER;
                    else if (ro_valid)
                        send_state <= SEND_READOUT;
                end

                SEND_ERROR_HEADER:
                    if (!tx_almost_full)
                        send_state <= SEND_ERROR_WORD;

                SEND_ERROR_WORD:
                    if (!tx_almost_full)
                        send_state <= SEND_IDLE;

                SEND_REPLY_HEADER: begin
                    if (!tx_almost_full) begin
                        body_left  <= reply_count;
                        send_state <= SEND_REPLY_BODY;
                    end
                end

                SEND_REPLY_BODY: begin
                    if (reply_pop || (tx_push && !push_pending))
                        body_left <= body_left - 17'd1;
                    if (body_left == 17'd0 && !pop_pending && !push_pending) begin
                        reply_sent <= 1'b1;
                        send_state <= SEND_IDLE;
                    end
                end

                SEND_READOUT:
                    if (ro_valid && ro_ready && ro_last)
                        send_state <= SEND_IDLE;

                default: send_state <= SEND_IDLE;
            endcase
        end
    end

endmodule
