module acq_sdram #(
    parameter int INIT_CYCLES      = 25000,
    parameter int REFRESH_INTERVAL = 937,
    parameter int READ_LATENCY     = 5
) (
    input  logic        clk,
    input  logic        rst_power,
    input  logic        rst,
    output logic        ready,

    // write tokens from the record engine
    input  logic        token_empty,
    input  logic [9:0]  token_level,
    output logic        token_pop,
    input  logic [33:0] token_data,
    input  logic        token_enable,
    input  logic        token_link,
    output logic        close_done,
    output logic        token_error,

    // read bursts for the reader
    input  logic        read_request,
    input  logic [21:0] read_block,
    output logic        read_accept,
    output logic        read_valid,
    output logic [31:0] read_data,

    // pins, every one through a register meant for the I/O cell
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_oe,
    input  logic [31:0] sdram_dq_in
);

    // part timing in 8 ns clocks, assumed for a 512 Mb x16 part of speed grade -7
    localparam int T_RP   = 3;
    localparam int T_RCD  = 3;
    localparam int T_RAS  = 6;
    localparam int T_RFC  = 9;
    localparam int T_MRD  = 2;
    localparam int T_WR   = 2;
    localparam int INIT_REFRESHES = 8;

    // burst length 8, sequential, CAS latency 3, burst writes
    localparam logic [12:0] MODE_REGISTER = 13'h033;

    localparam logic [3:0] CMD_NOP       = 4'b0111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    localparam logic [1:0] TOKEN_DATA    = 2'd0;
    localparam logic [1:0] TOKEN_ADDRESS = 2'd1;
    localparam logic [1:0] TOKEN_CLOSE   = 2'd2;

    // Five-entry token buffer behind the fifo. The pop leaves from a register and is
    // registered again at the fifo beside its block RAM enable, so a token arrives four
    // clocks after its pop was decided. token_accepted follows the fifo's own decision.
    logic [33:0] token_buffer [5];
    logic [2:0]  token_count;
    logic [2:0]  token_count_next;
    logic        token_accepted;
    logic        token_fetched;
    logic        token_fetch;
    logic        token_valid;
    logic [33:0] token;
    logic        token_take;
    logic [2:0]  token_in_use;
    logic        token_room;
    logic        token_link_held;

    assign token            = token_buffer[0];
    assign token_count_next = token_count + 3'(token_fetch) - 3'(token_take);

    // The take comes late in the clock, so it only picks between results made without it.
    assign token_in_use = token_count + 3'(token_pop) + 3'(token_accepted) + 3'(token_fetched)
                          + 3'(token_fetch);
    assign token_room   = token_in_use < 3'd5 || (token_take && token_in_use == 3'd5);

    // write block assembly
    logic         block_valid;
    logic [21:0]  block_address;
    logic [255:0] block_words;
    logic [7:0]   block_mask;
    logic [24:0]  write_address;

    // write_address[2:0] kept one-hot as well, so the word enables need no decode
    logic [7:0]   write_slot;

    // block waiting for its write command
    logic         burst_valid;
    logic [21:0]  burst_address;
    logic [255:0] burst_words;
    logic [7:0]   burst_mask;
    logic         burst_issue;

    // words 1 to 7 of the burst on the bus
    logic [223:0] shift_words;
    logic [6:0]   shift_mask;
    logic [2:0]   shift_left;

    logic block_full;
    logic block_closed;
    logic block_handoff;

    // Words arrive in address order, so only an address token can leave the open
    // block early. Its comparison is made when the token is taken. block_closed is set
    // once the block is full or an address token has moved away from it, so a data
    // token is taken or hands the block off on one flag.
    assign block_full = block_valid && block_mask[7];

    // A close waits until the block ahead of it has its write command on the bus. The
    // hand-off waits for the clock after the write command, so the wide burst register
    // is not enabled from the command decode. The 8-clock column wait hides the clock.
    always_comb begin
        token_take    = 1'b0;
        block_handoff = 1'b0;
        if (token_valid) begin
            case (token[33:32])
                TOKEN_DATA: begin
                    token_take    = !block_closed;
                    block_handoff = block_closed;
                end
                TOKEN_ADDRESS:
                    token_take = 1'b1;
                TOKEN_CLOSE: begin
                    token_take    = !block_valid && !burst_valid;
                    block_handoff = block_valid;
                end
                default:
                    token_take = 1'b1;
            endcase
        end else if (block_full) begin
            block_handoff = 1'b1;
        end
        block_handoff = block_handoff && !burst_valid;
    end

    // The domain reset is taken through a synchronizer, and the command sequencer keeps
    // running through it, so open rows are closed and refreshes go on. Everything that
    // feeds the sequencer is cleared by it in step, never asynchronously.
    logic [1:0] restart_sync;
    logic       restart;

    always_ff @(posedge clk or posedge rst_power)
        if (rst_power)
            restart_sync <= 2'b11;
        else
            restart_sync <= {restart_sync[0], rst};

    assign restart = restart_sync[1];

    // The link state comes from a synchronizer in the fifo, so it is held here once. A
    // write fifo reset then ends the epoch a clock later, as if it had come a clock later,
    // and no token is fetched while the held state still shows the link down.
    always_ff @(posedge clk or posedge rst_power)
        if (rst_power)
            token_link_held <= 1'b0;
        else
            token_link_held <= token_link && !restart;

    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            token_count    <= '0;
            token_valid    <= 1'b0;
            token_pop      <= 1'b0;
            token_accepted <= 1'b0;
            token_fetched  <= 1'b0;
            token_fetch    <= 1'b0;
            for (int i = 0; i < 5; i++)
                token_buffer[i] <= '0;
        end else if (!token_link_held) begin
            token_count    <= '0;
            token_valid    <= 1'b0;
            token_pop      <= 1'b0;
            token_accepted <= 1'b0;
            token_fetched  <= 1'b0;
            token_fetch    <= 1'b0;
        end else begin
            token_pop      <= ready && token_enable && !token_empty && token_room;
            token_accepted <= token_pop && !token_empty;
            token_fetched  <= token_accepted;
            token_fetch    <= token_fetched;
            token_count    <= token_count_next;
            token_valid    <= token_count_next != 0;
            for (int i = 0; i < 5; i++)
                if (token_take || (token_fetch && token_count == 3'(i)))
                    token_buffer[i] <= !token_take || (token_fetch && token_count == 3'(i + 1)) ? token_data
                                       : token_buffer[i < 4 ? i + 1 : 4];
        end
    end

    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            block_valid   <= 1'b0;
            block_closed  <= 1'b0;
            block_address <= '0;
            block_words   <= '0;
            block_mask    <= '0;
            write_address <= '0;
            write_slot    <= 8'd1;
            burst_valid   <= 1'b0;
            close_done    <= 1'b0;
            token_error   <= 1'b0;
        end else if (!token_link_held) begin
            // a write fifo reset ends the epoch, so its half-built blocks are dropped
            close_done   <= 1'b0;
            if (restart)
                token_error <= 1'b0;
            block_valid  <= 1'b0;
            block_closed <= 1'b0;
            block_mask   <= '0;
            burst_valid  <= 1'b0;
        end else begin
            close_done <= 1'b0;

            if (burst_issue)
                burst_valid <= 1'b0;

            if (block_handoff) begin
                burst_valid  <= 1'b1;
                block_valid  <= 1'b0;
                block_closed <= 1'b0;
                block_mask   <= '0;
            end

            if (token_take) begin
                case (token[33:32])
                    TOKEN_DATA: begin
                        block_valid   <= 1'b1;
                        block_closed  <= write_slot[7];
                        block_address <= write_address[24:3];
                        for (int w = 0; w < 8; w++)
                            if (write_slot[w]) begin
                                block_words[32*w +: 32] <= token[31:0];
                                block_mask[w]           <= 1'b1;
                            end
                        write_address <= write_address + 25'd1;
                        write_slot    <= {write_slot[6:0], write_slot[7]};
                    end
                    TOKEN_ADDRESS: begin
                        write_address <= token[24:0];
                        write_slot    <= 8'd1 << token[2:0];
                        block_closed  <= block_valid && (token[24:3] != block_address || block_mask[7]);
                    end
                    TOKEN_CLOSE:
                        close_done <= 1'b1;
                    default:
                        token_error <= 1'b1;
                endcase
            end
        end
    end

    // The waiting burst follows the open block until it is handed off, so the wide
    // register is enabled by burst_valid alone and not by the hand-off decode. Its
    // content is read only while burst_valid is set.
    always_ff @(posedge clk)
        if (!burst_valid) begin
            burst_address <= block_address;
            burst_words   <= block_words;
            burst_mask    <= block_mask;
        end

    // command sequencer
    typedef enum logic [3:0] {
        INIT_WAIT,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        IDLE,
        OPEN_ROW,
        ACTIVATE,
        REFRESH_CLOSE,
        REFRESH_RUN
    } sequencer_t;

    sequencer_t  state;
    logic [14:0] wait_count;
    logic [3:0]  init_refreshes;
    logic [9:0]  refresh_count;
    logic        refresh_due;
    logic        refresh_on;
    logic        reinit;
    logic [3:0]  bank_open;
    logic [12:0] bank_row [4];
    logic [3:0]  column_wait;
    logic [3:0]  write_after_read;
    logic [3:0]  precharge_wait;
    logic        wait_done;
    logic        column_done;
    logic        precharge_done;
    logic        wait_load;
    logic        last_write;
    logic [3:0]  turn_bursts;
    logic        column_issued;
    logic        column_write;

    logic [3:0]  command;
    logic        read_issue;
    logic        issue_column;
    logic        issue_active;
    logic        issue_precharge;
    logic        issue_other;
    logic        precharge_all;
    logic [1:0]  command_bank;
    logic [12:0] command_address;

    // request chosen for the next column command
    logic        want_write;
    logic        want_read;
    logic        pick_write;
    logic [21:0] pick_block;
    logic        row_hit;

    // The reader is placed apart from the command logic, so its request and block are
    // registered here first, both a clock late. The reader drops a request a clock after
    // its accept, so a request seen here outlives its issue by two clocks, both inside
    // the column wait, and its block is then the one just read, which is an open row.
    logic        request_held;
    logic [21:0] block_held;

    always_ff @(posedge clk or posedge rst_power)
        if (rst_power)
            request_held <= 1'b0;
        else
            request_held <= read_request && !restart;

    always_ff @(posedge clk)
        block_held <= read_block;

    // A turn keeps its direction for up to eight bursts while the other side waits.
    // Reads give way early only once the write fifo holds two turns of words.
    always_comb begin
        want_write = burst_valid;
        want_read  = request_held;
        if (want_write && want_read)
            pick_write = last_write ? turn_bursts < 4'd8 : turn_bursts >= 4'd8 || token_level >= 10'd128;
        else
            pick_write = want_write;
        pick_block  = pick_write ? burst_address : block_held;
    end

    // both candidates are looked up in the open-row table at once, then one is picked
    logic write_hit;
    logic read_hit;
    logic write_open;
    logic read_open;

    assign write_open = bank_open[burst_address[8:7]];
    assign read_open  = bank_open[block_held[8:7]];
    assign write_hit  = write_open && bank_row[burst_address[8:7]] == burst_address[21:9];
    assign read_hit   = read_open && bank_row[block_held[8:7]] == block_held[21:9];
    assign row_hit    = pick_write ? write_hit : read_hit;

    // timers loaded this clock
    always_comb begin
        case (state)
            INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, REFRESH_RUN:
                wait_load = wait_done;
            IDLE:
                wait_load = issue_precharge;
            default:
                wait_load = 1'b0;
        endcase
    end

    function automatic logic [3:0] at_least(input logic [3:0] running, input logic [3:0] cycles);
        return running > cycles ? running - 4'd1 : cycles;
    endfunction

    // The choice is registered and used a clock later. A command that changes the
    // bank table makes the next clock's choice stale, so that clock issues nothing.
    // After a column command the next choice may name a new block, which the 8-clock
    // column wait keeps from being issued before the choice catches up.
    logic        plan_valid;
    logic        plan_write;
    logic [21:0] plan_block;
    logic        plan_hit;
    logic        plan_open;
    logic        plan_fresh;
    logic        plan_live;
    logic [1:0]  plan_bank;
    logic [12:0] plan_row;

    // The column conditions that come from registers of this clock are also kept
    // together in one register for each direction, so the issue decode is shallow.
    logic        plan_column_write;
    logic        plan_column_read;
    logic        write_gap_done;

    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            plan_valid        <= 1'b0;
            plan_write        <= 1'b0;
            plan_block        <= '0;
            plan_hit          <= 1'b0;
            plan_open         <= 1'b0;
            plan_fresh        <= 1'b0;
            plan_column_write <= 1'b0;
            plan_column_read  <= 1'b0;
        end else begin
            plan_valid        <= want_write || want_read;
            plan_write        <= pick_write;
            plan_block        <= pick_block;
            plan_hit          <= row_hit;
            plan_open         <= pick_write ? write_open : read_open;
            plan_fresh        <= !issue_active && !issue_precharge && !issue_other;
            plan_column_write <= (want_write || want_read) && row_hit && pick_write
                                 && !issue_active && !issue_precharge && !issue_other;
            plan_column_read  <= (want_write || want_read) && row_hit && !pick_write
                                 && !issue_active && !issue_precharge && !issue_other;
        end
    end

    assign plan_live = plan_valid && plan_fresh && (plan_write ? burst_valid : request_held);
    assign plan_bank = plan_block[8:7];
    assign plan_row  = plan_block[21:9];

    logic any_open;

    assign any_open = |bank_open;

    // Each command has its own condition, so the timers and the bank table take flags
    // rather than decoding the command word again.
    logic in_idle;

    // a write command does not wait for a read request, nor a read for burst_valid
    logic column_base;

    assign in_idle         = state == IDLE;
    assign column_base     = in_idle && !refresh_due && !reinit;
    assign burst_issue     = column_base && plan_column_write && write_gap_done && burst_valid;
    assign read_issue      = column_base && plan_column_read && column_done && request_held;
    assign issue_column    = burst_issue || read_issue;
    assign issue_active    = state == ACTIVATE && wait_done && plan_live && !plan_open;
    assign precharge_all   = (state == INIT_PRECHARGE && wait_done)
                             || (in_idle && (refresh_due || reinit) && any_open && precharge_done
                                 && column_done);
    assign issue_precharge = precharge_all
                             || (in_idle && !refresh_due && !reinit && plan_live && !plan_hit && plan_open
                                 && precharge_done && column_done);
    assign issue_other     = (state == INIT_REFRESH || state == INIT_MODE || state == REFRESH_RUN) && wait_done;

    // The conditions are exclusive, so the command word and address are formed from
    // all of them at once rather than through a chain of priorities.
    logic issue_mode;

    assign issue_mode = issue_other && state == INIT_MODE;

    always_comb begin
        command         = CMD_NOP
                          & (issue_active ? CMD_ACTIVE : 4'hF)
                          & (read_issue ? CMD_READ : 4'hF)
                          & (burst_issue ? CMD_WRITE : 4'hF)
                          & (issue_precharge ? CMD_PRECHARGE : 4'hF)
                          & (issue_other && !issue_mode ? CMD_REFRESH : 4'hF)
                          & (issue_mode ? CMD_MODE : 4'hF);
        command_bank    = issue_mode ? 2'd0 : plan_bank;
        command_address = ({13{issue_column}} & {3'b000, plan_block[6:0], 3'b000})
                          | ({13{issue_active}} & plan_row)
                          | ({13{issue_mode}} & MODE_REGISTER)
                          | {2'b00, precharge_all, 10'd0};
    end

    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            state            <= INIT_WAIT;
            wait_count       <= 15'(INIT_CYCLES);
            init_refreshes   <= '0;
            refresh_count    <= '0;
            refresh_due      <= 1'b0;
            refresh_on       <= 1'b0;
            reinit           <= 1'b0;
            bank_open        <= '0;
            column_wait      <= '0;
            write_after_read <= '0;
            precharge_wait   <= '0;
            last_write       <= 1'b0;
            turn_bursts      <= '0;
            column_issued    <= 1'b0;
            column_write     <= 1'b0;
            ready            <= 1'b0;
            wait_done        <= 15'(INIT_CYCLES) == 0;
            column_done      <= 1'b1;
            write_gap_done   <= 1'b1;
            precharge_done   <= 1'b1;
            for (int b = 0; b < 4; b++)
                bank_row[b] <= '0;
        end else begin
            // Every load of a timer is a nonzero constant, so each zero flag is known
            // a clock ahead from the count and whether the timer is loaded.
            wait_done       <= !wait_load && wait_count[14:1] == 0;
            column_done     <= !(issue_active || issue_column)
                               && column_wait[3:1] == 0;
            precharge_done  <= !(issue_active || issue_column)
                               && precharge_wait[3:1] == 0;
            write_gap_done  <= !(issue_active || issue_column) && column_wait[3:1] == 0
                               && !read_issue && write_after_read[3:1] == 0;

            // A closed bank's row is never compared, so it follows the plan until the
            // activate, which keeps the command decode off these enables.
            for (int b = 0; b < 4; b++)
                if (!bank_open[b] && plan_bank == 2'(b))
                    bank_row[b] <= plan_row;

            if (wait_count != 0)
                wait_count <= wait_count - 15'd1;
            if (column_wait != 0)
                column_wait <= column_wait - 4'd1;
            if (write_after_read != 0)
                write_after_read <= write_after_read - 4'd1;
            if (precharge_wait != 0)
                precharge_wait <= precharge_wait - 4'd1;

            // refresh timer, from the end of the power-up sequence on
            if (refresh_on) begin
                if (refresh_count == 10'(REFRESH_INTERVAL - 1)) begin
                    refresh_count <= '0;
                    refresh_due   <= 1'b1;
                end else begin
                    refresh_count <= refresh_count + 10'd1;
                end
            end

            if (issue_active) begin
                bank_open[plan_bank] <= 1'b1;
                column_wait          <= at_least(column_wait, 4'(T_RCD - 1));
                precharge_wait       <= at_least(precharge_wait, 4'(T_RAS - 1));
            end
            if (issue_precharge) begin
                if (precharge_all)
                    bank_open <= '0;
                else
                    bank_open[plan_bank] <= 1'b0;
            end
            if (burst_issue) begin
                column_wait    <= 4'd7;
                precharge_wait <= at_least(precharge_wait, 4'(7 + T_WR));
            end
            if (read_issue) begin
                column_wait      <= 4'd7;
                write_after_read <= 4'(READ_LATENCY + 7);
                precharge_wait   <= at_least(precharge_wait, 4'd7);
            end

            // The turn count follows a column command a clock late, which keeps the issue
            // decode off its enables. The next column command is 8 clocks away, and a
            // choice made in between from the old count only orders the requests.
            column_issued <= issue_column;
            column_write  <= plan_write;
            if (column_issued) begin
                if (column_write != last_write)
                    turn_bursts <= 4'd1;
                else if (turn_bursts != 4'd15)
                    turn_bursts <= turn_bursts + 4'd1;
                last_write <= column_write;
            end

            if (restart) begin
                ready  <= 1'b0;
                reinit <= refresh_on;
            end

            case (state)
                INIT_WAIT:
                    if (wait_done)
                        state <= INIT_PRECHARGE;
                INIT_PRECHARGE:
                    if (wait_done) begin
                        wait_count <= 15'(T_RP - 1);
                        state      <= INIT_REFRESH;
                    end
                INIT_REFRESH:
                    if (wait_done) begin
                        wait_count     <= 15'(T_RFC - 1);
                        init_refreshes <= init_refreshes + 4'd1;
                        if (init_refreshes == 4'(INIT_REFRESHES - 1))
                            state <= INIT_MODE;
                    end
                INIT_MODE:
                    if (wait_done) begin
                        wait_count <= 15'(T_MRD - 1);
                        state      <= IDLE;
                        ready      <= !reinit && !restart;
                        refresh_on <= 1'b1;
                    end
                IDLE: begin
                    if (refresh_due) begin
                        if (!any_open && precharge_done && column_done && wait_done) begin
                            state <= REFRESH_RUN;
                        end else if (issue_precharge) begin
                            wait_count <= 15'(T_RP - 1);
                        end
                    end else if (reinit) begin
                        // banks closed, then the refreshes and mode set without the power-up wait
                        if (issue_precharge) begin
                            wait_count <= 15'(T_RP - 1);
                        end else if (!restart && !any_open && precharge_done && column_done && wait_done) begin
                            init_refreshes <= '0;
                            reinit         <= 1'b0;
                            state          <= INIT_REFRESH;
                        end
                    end else if (issue_precharge) begin
                        wait_count <= 15'(T_RP - 1);
                        state      <= ACTIVATE;
                    end else if (plan_live && !plan_open && wait_done) begin
                        state <= ACTIVATE;
                    end
                end
                ACTIVATE:
                    if (wait_done)
                        state <= IDLE;

                REFRESH_RUN:
                    if (wait_done) begin
                        wait_count  <= 15'(T_RFC - 1);
                        refresh_due <= 1'b0;
                        state       <= IDLE;
                    end
                default:
                    state <= IDLE;
            endcase
        end
    end

    // Write data follows its command clock by clock. The shift register copies the
    // waiting burst whenever it is idle, which it always is at a write command.
    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            shift_words <= '0;
            shift_mask  <= '0;
            shift_left  <= '0;
        end else begin
            if (shift_left == 0) begin
                shift_words <= burst_words[255:32];
                shift_mask  <= burst_mask[7:1];
            end else begin
                shift_words <= {32'd0, shift_words[223:32]};
                shift_mask  <= {1'b0, shift_mask[6:1]};
            end
            if (burst_issue)
                shift_left <= 3'd7;
            else if (shift_left != 0)
                shift_left <= shift_left - 3'd1;
        end
    end

    // output registers
    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power) begin
            sdram_cke    <= 1'b0;
            sdram_cs_n   <= 1'b1;
            sdram_ras_n  <= 1'b1;
            sdram_cas_n  <= 1'b1;
            sdram_we_n   <= 1'b1;
            sdram_ba     <= '0;
            sdram_a      <= '0;
            sdram_dqm    <= '1;
            sdram_dq_out <= '0;
            sdram_dq_oe  <= 1'b0;
        end else begin
            sdram_cke <= 1'b1;
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command;
            sdram_ba  <= command_bank;
            sdram_a   <= command_address;
            if (burst_issue) begin
                sdram_dq_out <= burst_words[31:0];
                sdram_dqm    <= {4{!burst_mask[0]}};
                sdram_dq_oe  <= 1'b1;
            end else if (shift_left != 0) begin
                sdram_dq_out <= shift_words[31:0];
                sdram_dqm    <= {4{!shift_mask[0]}};
                sdram_dq_oe  <= 1'b1;
            end else begin
                sdram_dq_out <= '0;
                sdram_dqm    <= '0;
                sdram_dq_oe  <= 1'b0;
            end
        end
    end

    // read return, a clock to the pins, CAS 3 and a clock in the input register
    logic [READ_LATENCY+7:0] read_pending;
    logic [31:0]             dq_in_register;

    // The reader hears of an issued read a clock later. The next column command is 8
    // clocks away, so its request has dropped by then.
    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power)
            read_accept <= 1'b0;
        else
            read_accept <= read_issue;
    end

    always_ff @(posedge clk or posedge rst_power) begin
        if (rst_power)
            read_pending <= '0;
        else if (read_issue)
            read_pending <= (read_pending >> 1) | ((READ_LATENCY+8)'(8'hFF) << (READ_LATENCY - 1));
        else
            read_pending <= read_pending >> 1;
    end

    always_ff @(posedge clk)
        dq_in_register <= sdram_dq_in;

    assign read_valid = read_pending[0];
    assign read_data  = dq_in_register;

endmodule
