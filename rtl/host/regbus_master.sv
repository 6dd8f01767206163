module regbus_master #(
    parameter int LEVEL_BITS = 10
) (
    input  logic        clk,
    input  logic        rst,

    output logic        request_pop,
    input  logic [32:0] request_word,
    input  logic [LEVEL_BITS-1:0] request_level,
    input  logic        request_link_up,

    output logic        reply_push,
    output logic [31:0] reply_word,
    input  logic [LEVEL_BITS-1:0] reply_level,
    input  logic        reply_link_up,

    output logic        bus_request,
    output logic        bus_write,
    output logic [23:0] bus_address,
    output logic [31:0] bus_wdata,
    input  logic        bus_done,
    input  logic [31:0] bus_rdata,
    input  logic        bus_error,

    output logic        request_done,
    output logic        access_error,
    output logic [31:0] error_address
);

    localparam logic [7:0] OPCODE_WRITE      = 8'h01;
    localparam logic [7:0] OPCODE_READ       = 8'h02;
    localparam logic [7:0] OPCODE_WRITE_PORT = 8'h03;
    localparam logic [7:0] OPCODE_READ_PORT  = 8'h04;

    localparam logic [2:0] IDLE          = 3'd0;
    localparam logic [2:0] FETCH_ADDRESS = 3'd1;
    localparam logic [2:0] FETCH_DATA    = 3'd2;
    localparam logic [2:0] ISSUE         = 3'd3;
    localparam logic [2:0] WAIT_DONE     = 3'd4;
    localparam logic [2:0] STATUS        = 3'd5;

    logic [2:0]  state;
    logic        link_up;
    logic        link_lost;
    logic        is_write;
    logic        is_increment;
    logic [15:0] count;
    logic [15:0] index;
    logic [31:0] address;
    logic [31:0] write_data;
    logic        error_seen;
    logic [15:0] error_index;
    logic        last_access;

    // The link flags come from the fifo reset logic, placed apart from the master. They
    // are registered here, so the master reacts to a lost link a clock later. A pop in
    // that clock is refused by the fifo, and the word read after it is dropped.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            link_up <= 1'b0;
        else
            link_up <= request_link_up && reply_link_up;
    end

    // The word popped from the fifo leaves the block RAM unregistered on the next clock.
    // It is registered once, then again with its header fields decoded, before it is used.
    logic        word_read;
    logic        word_loaded;
    logic        word_valid;
    logic [32:0] word_raw;
    logic [31:0] word;
    logic        word_header;
    logic        header_start;
    logic        header_write;
    logic        header_increment;
    logic        header_single;

    logic [7:0]  opcode;
    logic        valid_opcode;

    assign opcode       = word_raw[31:24];
    assign valid_opcode = opcode == OPCODE_WRITE || opcode == OPCODE_READ ||
                          opcode == OPCODE_WRITE_PORT || opcode == OPCODE_READ_PORT;

    logic request_waiting;

    assign request_pop = request_waiting && link_up && !word_read && !word_loaded && !word_valid &&
                         (state == IDLE || state == FETCH_ADDRESS || state == FETCH_DATA);

    // a pop two clocks back is already out of the registered level
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_waiting  <= 1'b0;
            word_read        <= 1'b0;
            word_loaded      <= 1'b0;
            word_valid       <= 1'b0;
            word_raw         <= '0;
            word             <= '0;
            word_header      <= 1'b0;
            header_start     <= 1'b0;
            header_write     <= 1'b0;
            header_increment <= 1'b0;
            header_single    <= 1'b0;
        end else begin
            request_waiting <= request_level != '0 && !request_pop;
            word_read   <= request_pop;
            word_loaded <= word_read && link_up;
            word_valid  <= word_loaded && link_up;
            if (word_read)
                word_raw <= request_word;
            if (word_loaded) begin
                word             <= word_raw[31:0];
                word_header      <= word_raw[32];
                header_start     <= word_raw[32] && valid_opcode && word_raw[15:0] != 16'd0;
                header_write     <= opcode == OPCODE_WRITE || opcode == OPCODE_WRITE_PORT;
                header_increment <= opcode == OPCODE_WRITE || opcode == OPCODE_READ;
                header_single    <= word_raw[15:0] == 16'd1;
            end
        end
    end

    logic header_seen;

    assign header_seen = word_valid && word_header;

    // The reply level is registered, so it lags the pushes of the last two clocks. A
    // push is allowed only when no push is on its way and four entries are free.
    localparam int REPLY_DEPTH = 1 << (LEVEL_BITS - 1);

    logic        out_of_range;
    logic [31:0] address_step;
    logic        reply_space;
    logic        reply_room;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            reply_space <= 1'b0;
        else
            reply_space <= reply_link_up && reply_level <= LEVEL_BITS'(REPLY_DEPTH - 4);
    end

    // last_access is kept a step ahead so that the state change needs no compare
    logic index_step_last;

    assign address_step    = address + 32'd1;
    assign index_step_last = index + 16'd2 == count;
    assign reply_room   = reply_space && !reply_push;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state         <= IDLE;
            link_lost     <= 1'b0;
            is_write      <= 1'b0;
            is_increment  <= 1'b0;
            count         <= '0;
            index         <= '0;
            address       <= '0;
            out_of_range  <= 1'b0;
            write_data    <= '0;
            error_seen    <= 1'b0;
            error_index   <= '0;
            last_access   <= 1'b0;
            bus_request   <= 1'b0;
            bus_write     <= 1'b0;
            bus_address   <= '0;
            bus_wdata     <= '0;
            reply_push    <= 1'b0;
            reply_word    <= '0;
            request_done  <= 1'b0;
            access_error  <= 1'b0;
            error_address <= '0;
        end else begin
            bus_request  <= 1'b0;
            reply_push   <= 1'b0;
            request_done <= 1'b0;
            access_error <= 1'b0;

            if (!link_up)
                link_lost <= 1'b1;

            if (state != WAIT_DONE && (!link_up || link_lost)) begin
                state     <= IDLE;
                link_lost <= !link_up;
            end else begin
                case (state)
                    IDLE: begin
                        if (word_valid && header_start) begin
                            is_write     <= header_write;
                            is_increment <= header_increment;
                            count        <= word[15:0];
                            index        <= '0;
                            last_access  <= header_single;
                            error_seen   <= 1'b0;
                            error_index  <= '0;
                            state        <= FETCH_ADDRESS;
                        end
                    end

                    FETCH_ADDRESS: begin
                        if (header_seen) begin
                            state <= IDLE;
                        end else if (word_valid) begin
                            address      <= word[31:0];
                            out_of_range <= word[31:24] != 8'd0;
                            state   <= is_write ? FETCH_DATA : ISSUE;
                        end
                    end

                    FETCH_DATA: begin
                        if (header_seen) begin
                            state <= IDLE;
                        end else if (word_valid) begin
                            write_data <= word[31:0];
                            state      <= ISSUE;
                        end
                    end

                    ISSUE: begin
                        if (is_write || reply_room) begin
                            if (out_of_range) begin
                                if (!error_seen) begin
                                    error_seen  <= 1'b1;
                                    error_index <= index;
                                end
                                access_error  <= 1'b1;
                                error_address <= address;
                                if (!is_write) begin
                                    reply_push <= 1'b1;
                                    reply_word <= '0;
                                end
                                index       <= index + 16'd1;
                                last_access <= index_step_last;
                                if (is_increment) begin
                                    address      <= address_step;
                                    out_of_range <= address_step[31:24] != 8'd0;
                                end
                                state <= last_access ? STATUS : (is_write ? FETCH_DATA : ISSUE);
                            end else begin
                                bus_request <= 1'b1;
                                bus_write   <= is_write;
                                bus_address <= address[23:0];
                                bus_wdata   <= write_data;
                                state       <= WAIT_DONE;
                            end
                        end
                    end

                    WAIT_DONE: begin
                        if (bus_done) begin
                            if (bus_error) begin
                                if (!error_seen) begin
                                    error_seen  <= 1'b1;
                                    error_index <= index;
                                end
                                access_error  <= 1'b1;
                                error_address <= address;
                            end
                            if (!is_write && link_up && !link_lost) begin
                                reply_push <= 1'b1;
                                reply_word <= bus_rdata;
                            end
                            index       <= index + 16'd1;
                            last_access <= index_step_last;
                            if (is_increment) begin
                                address      <= address_step;
                                out_of_range <= address_step[31:24] != 8'd0;
                            end
                            if (!link_up || link_lost) begin
                                state     <= IDLE;
                                link_lost <= !link_up;
                            end else begin
                                state <= last_access ? STATUS : (is_write ? FETCH_DATA : ISSUE);
                            end
                        end
                    end

                    STATUS: begin
                        if (reply_room) begin
                            reply_push   <= 1'b1;
                            reply_word   <= error_seen ? {error_index, 15'd0, 1'b1} : 32'd0;
                            request_done <= 1'b1;
                            state        <= IDLE;
                        end
                    end

                    default: state <= IDLE;
                endcase
            end
        end
    end

endmodule
