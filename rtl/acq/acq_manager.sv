module acq_manager #(
    parameter int RING_LOG2        = 25,
    parameter int MARGIN_WORDS     = 32,
    parameter int INIT_CYCLES      = 25000,
    parameter int REFRESH_INTERVAL = 937,
    parameter int READ_LATENCY     = 5
) (
    input  logic        clk_dsp,
    input  logic        rst_dsp,
    input  logic        clk_mem,
    input  logic        rst_mem_power,
    input  logic        rst_mem,
    input  logic        rst_mem_readout,
    input  logic        clk_usb,
    input  logic        rst_usb,

    // cascade output
    input  logic        out_valid,
    input  logic [15:0] out_data,
    input  logic [63:0] out_index,
    input  logic        out_tick,
    input  logic        flush,
    input  logic        run_start,
    input  logic [63:0] run_ts,
    input  logic [3:0]  ratio_log2,
    input  logic        overrange,
    input  logic [19:0] overrange_ts,
    input  logic [3:0]  lookup_valid,

    // corrected stream, for the arming timestamp
    input  logic [63:0] y_ts,

    // trigger combiner
    input  logic        trig_valid,
    input  logic [63:0] trig_ts,
    input  logic [2:0]  trig_source,
    output logic        trig_arm,
    output logic        trig_accept,
    output logic [63:0] trig_accept_ts,
    output logic        trig_retract,

    // slice faults
    input  logic [3:0]  fault_slices,
    input  logic [63:0] good_ts,

    // register bus, acquisition window and directory window
    input  logic        rb_sel,
    input  logic        rb_dir_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    input  logic [31:0] rb_wdata,
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err,
    output logic        rb_dir_ack,
    output logic [31:0] rb_dir_rdata,
    output logic        rb_dir_err,

    // SDRAM write stream, clk_dsp
    output logic        crc_mem_valid,
    output logic [31:0] crc_mem_word,
    output logic [63:0] crc_mem_first_index,
    output logic        memory_ready,

    // readout stream, clk_usb
    output logic [31:0] ro_data,
    output logic        ro_last,
    output logic        ro_valid,
    output logic        ro_open,
    input  logic        ro_ready,
    input  logic [31:0] ro_accepted,

    // SDRAM, clk_mem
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

    localparam int DIR_LOG2 = 7;

    // registers
    logic [31:0] pre_length;
    logic [31:0] post_length;
    logic [31:0] record_limit;
    logic        arm;
    logic        stop;

    // record engine and ring
    logic                 ring_up;
    logic                 ring_up_next;
    logic [RING_LOG2:0]   alloc_pointer;
    logic                 space_fits;
    logic                 slot_free;
    logic [31:0]          oldest_seq;
    logic [31:0]          lost_boundary;
    logic                 alloc_take;
    logic [RING_LOG2:0]   alloc_size;
    logic [RING_LOG2+1:0] next_size;
    logic                 alloc_rollback;
    logic [RING_LOG2:0]   rollback_pointer;
    logic                 close_valid;
    logic [RING_LOG2:0]   close_end;
    logic [31:0]          close_words;
    logic [31:0]          next_seq;
    logic                 seq_step;
    logic                 engine_quiet;
    logic                 token_push;
    logic [33:0]          token_data;
    logic                 token_full;
    logic                 engine_dir_request;
    logic                 engine_dir_write;
    logic [DIR_LOG2+3:0]  engine_dir_address;
    logic [31:0]          engine_dir_wdata;
    logic [31:0]          dir_rdata_a;
    logic                 dir_filled_a;
    logic                 armed;
    logic                 waiting;
    logic                 in_post;
    logic                 ring_full;
    logic                 overflow;
    logic [31:0]          records_taken;
    logic [31:0]          late_triggers;
    logic [31:0]          suspect_first;
    logic [31:0]          suspect_end;
    logic                 suspect_busy;
    logic                 suspect_cut;
    logic [RING_LOG2:0]   released;
    logic [31:0]          accepted;
    logic [31:0]          records_lost;

    // Inputs from the dsp path come from units across the die, so each is taken into a
    // register here and passed through a second one. Every input is delayed by the same
    // two clocks, which keeps the trigger, fault and flush timing relative to the output
    // stream exactly as before. The record engine also sees the index and the faulted
    // slices a clock ahead, and reads y_ts only there.
    // lookup_valid takes one register more, because the overrange flag reaches the port a
    // clock after the lookup. A flag counts only on a clock at which all four slices are
    // valid, because no other clock holds a sample of a valid output, and an output
    // instant may never come to clear its mark.
    logic        port_valid;
    logic        port_tick;
    logic [15:0] port_data;
    logic [63:0] port_index;
    logic        port_flush;
    logic        port_run_start;
    logic [63:0] port_run_ts;
    logic [3:0]  port_ratio_log2;
    logic        port_overrange;
    logic [19:0] port_overrange_ts;
    logic        lookup_whole;
    logic        port_lookup_whole;
    logic [63:0] port_y_ts;
    logic        port_trig_valid;
    logic [63:0] port_trig_ts;
    logic [2:0]  port_trig_source;
    logic [3:0]  port_fault_slices;
    logic [63:0] port_good_ts;

    (* keep *) always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            port_valid      <= 1'b0;
            port_tick       <= 1'b0;
            port_flush      <= 1'b0;
            port_run_start  <= 1'b0;
            port_trig_valid <= 1'b0;
        end else begin
            port_valid      <= out_valid;
            port_tick       <= out_tick;
            port_flush      <= flush;
            port_run_start  <= run_start;
            port_trig_valid <= trig_valid;
        end
    end

    (* keep *) always_ff @(posedge clk_dsp) begin
        port_data         <= out_data;
        port_index        <= out_index;
        port_ratio_log2   <= ratio_log2;
        port_run_ts       <= run_ts;
        port_overrange    <= overrange;
        port_overrange_ts <= overrange_ts;
        lookup_whole      <= &lookup_valid;
        port_lookup_whole <= lookup_whole;
        port_y_ts         <= y_ts;
        port_trig_ts      <= trig_ts;
        port_trig_source  <= trig_source;
        port_fault_slices <= fault_slices;
        port_good_ts      <= good_ts;
    end

    logic        stream_valid;
    logic        stream_tick;
    logic [15:0] stream_data;
    logic [63:0] stream_index;
    logic        stream_flush;
    logic        stream_run_start;
    logic [63:0] stream_run_ts;
    logic [3:0]  stream_ratio_log2;
    logic        stream_overrange;
    logic [19:0] stream_overrange_ts;
    logic        trigger_valid;
    logic [63:0] trigger_ts;
    logic [2:0]  trigger_source;
    logic [3:0]  fault_held;
    logic [63:0] good_ts_held;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            stream_valid  <= 1'b0;
            stream_tick   <= 1'b0;
            stream_flush  <= 1'b0;
            stream_run_start <= 1'b0;
            trigger_valid <= 1'b0;
        end else begin
            stream_valid  <= port_valid;
            stream_tick   <= port_tick;
            stream_flush  <= port_flush;
            stream_run_start <= port_run_start;
            trigger_valid <= port_trig_valid;
        end
    end

    always_ff @(posedge clk_dsp) begin
        stream_data       <= port_data;
        stream_index      <= port_index;
        stream_ratio_log2 <= port_ratio_log2;
        stream_run_ts     <= port_run_ts;
        stream_overrange  <= port_overrange && port_lookup_whole;
        stream_overrange_ts <= port_overrange_ts;
        trigger_ts        <= port_trig_ts;
        trigger_source    <= port_trig_source;
        fault_held        <= port_fault_slices;
        good_ts_held      <= port_good_ts;
    end

    // A HOLD leaves a gap in the output index inside a segment. The gap is found at the
    // port, against the index after the last valid output, and passed on beside the
    // first output after it. The first output of a segment is no gap.
    logic [63:0] index_expected;
    logic        index_known;
    logic        stream_jump;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            index_known <= 1'b0;
            stream_jump <= 1'b0;
        end else begin
            stream_jump <= port_valid && index_known && port_index != index_expected;
            if (port_flush)
                index_known <= 1'b0;
            else if (port_valid)
                index_known <= 1'b1;
        end
    end

    always_ff @(posedge clk_dsp)
        if (port_valid)
            index_expected <= port_index + 64'd1;

    // Reset copies for the large blocks, released a clock after rst_dsp. The write fifo
    // takes its own copy, so that its reset bridge is not merged with those of the
    // other crossings and is placed beside the record engine, which sees its full flag.
    logic rst_record;
    logic rst_ring;
    logic rst_write;

    (* keep *) always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            rst_record <= 1'b1;
            rst_ring   <= 1'b1;
            rst_write  <= 1'b1;
        end else begin
            rst_record <= 1'b0;
            rst_ring   <= 1'b0;
            rst_write  <= 1'b0;
        end
    end

    // PRE + POST below 2 is taken as POST = 2
    logic [31:0] post_used;

    always_ff @(posedge clk_dsp)
        post_used <= pre_length == 0 && post_length == 0 ? 32'd2 : post_length;

    acq_record #(
        .RING_LOG2    (RING_LOG2),
        .DIR_LOG2     (DIR_LOG2),
        .MARGIN_WORDS (MARGIN_WORDS)
    ) record (
        .clk                 (clk_dsp),
        .rst                 (rst_record),
        .out_valid           (stream_valid),
        .out_data            (stream_data),
        .out_index           (stream_index),
        .out_jump            (stream_jump),
        .out_tick            (stream_tick),
        .next_word_index     (port_index[63:1]),
        .early_word_low      (out_index[6:1]),
        .next_index_low      (port_index[0]),
        .flush               (stream_flush),
        .next_flush          (port_flush),
        .run_start           (stream_run_start),
        .run_ts              (stream_run_ts),
        .ratio_log2          (stream_ratio_log2),
        .next_ratio_log2     (port_ratio_log2),
        .next_stream_ts      (port_y_ts),
        .overrange           (stream_overrange),
        .overrange_ts        (stream_overrange_ts),
        .trig_valid          (trigger_valid),
        .trig_ts             (trigger_ts),
        .trig_source         (trigger_source),
        .trig_arm            (trig_arm),
        .trig_accept         (trig_accept),
        .trig_accept_ts      (trig_accept_ts),
        .trig_retract        (trig_retract),
        .fault_slices        (fault_held),
        .next_fault_slices   (port_fault_slices),
        .good_ts             (good_ts_held),
        .suspect_first       (suspect_first),
        .suspect_end         (suspect_end),
        .suspect_busy        (suspect_busy),
        .suspect_cut         (suspect_cut),
        .arm                 (arm),
        .stop                (stop),
        .pre_length          (pre_length),
        .post_length         (post_used),
        .record_limit        (record_limit),
        .ring_up_next        (ring_up_next),
        .alloc_pointer       (alloc_pointer),
        .space_fits          (space_fits),
        .slot_free           (slot_free),
        .alloc_take          (alloc_take),
        .alloc_size          (alloc_size),
        .next_size           (next_size),
        .alloc_rollback      (alloc_rollback),
        .rollback_pointer    (rollback_pointer),
        .close_valid         (close_valid),
        .close_end           (close_end),
        .close_words         (close_words),
        .next_seq            (next_seq),
        .seq_step            (seq_step),
        .engine_quiet        (engine_quiet),
        .token_push          (token_push),
        .token_data          (token_data),
        .token_full          (token_full),
        .dir_request         (engine_dir_request),
        .dir_write           (engine_dir_write),
        .dir_address         (engine_dir_address),
        .dir_wdata           (engine_dir_wdata),
        .dir_rdata           (dir_rdata_a),
        .dir_filled          (dir_filled_a),
        .crc_mem_valid       (crc_mem_valid),
        .crc_mem_word        (crc_mem_word),
        .crc_mem_first_index (crc_mem_first_index),
        .armed               (armed),
        .waiting             (waiting),
        .in_post             (in_post),
        .ring_full           (ring_full),
        .overflow            (overflow),
        .records_taken       (records_taken),
        .late_triggers       (late_triggers)
    );

    // write fifo, clk_dsp to clk_mem
    logic        token_empty;
    logic [9:0]  token_level;
    logic        token_pop;
    logic [33:0] token_out;
    logic        write_link_dsp;
    logic        write_link_mem;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9), .POP_REGISTER(1'b1)) write_fifo (
        .wr_clk               (clk_dsp),
        .wr_rst               (rst_write),
        .wr_en                (token_push),
        .wr_data              (token_data),
        .wr_full              (token_full),
        .wr_level             (),
        .wr_both_out_of_reset (write_link_dsp),
        .rd_clk               (clk_mem),
        .rd_rst               (rst_mem),
        .rd_en                (token_pop),
        .rd_data              (token_out),
        .rd_empty             (token_empty),
        .rd_level             (token_level),
        .rd_both_out_of_reset (write_link_mem)
    );

    // requests from the reader, answers from the ring
    logic         request_valid;
    logic         request_restart;
    logic         request_ready;
    logic         request_dsp_valid;
    logic         request_dsp_restart;
    logic         answer_valid;
    logic [109:0] answer_data;
    logic         answer_ready;
    logic         answer_mem_valid;
    logic [109:0] answer_mem;

    cdc_handshake #(.WIDTH(1)) request_crossing (
        .src_clk   (clk_mem),
        .src_rst   (rst_mem),
        .src_valid (request_valid),
        .src_data  (request_restart),
        .src_ready (request_ready),
        .dst_clk   (clk_dsp),
        .dst_rst   (rst_dsp),
        .dst_valid (request_dsp_valid),
        .dst_data  (request_dsp_restart)
    );

    cdc_handshake #(.WIDTH(110)) answer_crossing (
        .src_clk   (clk_dsp),
        .src_rst   (rst_dsp),
        .src_valid (answer_valid),
        .src_data  (answer_data),
        .src_ready (answer_ready),
        .dst_clk   (clk_mem),
        .dst_rst   (rst_mem),
        .dst_valid (answer_mem_valid),
        .dst_data  (answer_mem)
    );

    logic [31:0] accepted_gray;
    logic [12:0] packet_left;
    logic        quiescent;

    acq_ring #(
        .RING_LOG2 (RING_LOG2),
        .DIR_LOG2  (DIR_LOG2)
    ) ring (
        .clk               (clk_dsp),
        .rst               (rst_ring),
        .alloc_take        (alloc_take),
        .alloc_size        (alloc_size),
        .next_size         (next_size),
        .alloc_rollback    (alloc_rollback),
        .rollback_pointer  (rollback_pointer),
        .close_valid       (close_valid),
        .close_end         (close_end),
        .close_words       (close_words),
        .next_seq          (next_seq),
        .seq_step          (seq_step),
        .engine_quiet      (engine_quiet),
        .ring_up           (ring_up),
        .ring_up_next      (ring_up_next),
        .alloc_pointer     (alloc_pointer),
        .space_fits        (space_fits),
        .slot_free         (slot_free),
        .oldest_seq        (oldest_seq),
        .lost_boundary     (lost_boundary),
        .link_up           (write_link_dsp),
        .accepted_gray     (accepted_gray),
        .packet_left_async (packet_left),
        .quiescent_async   (quiescent),
        .request_valid     (request_dsp_valid),
        .request_restart   (request_dsp_restart),
        .answer_ready      (answer_ready),
        .answer_valid      (answer_valid),
        .answer_data       (answer_data),
        .released          (released),
        .accepted          (accepted),
        .records_lost      (records_lost)
    );

    // directory, port A shared by the engine and the register window
    logic [DIR_LOG2+3:0] window_address;
    logic [DIR_LOG2+3:0] dir_address_a;
    logic [DIR_LOG2+3:0] dir_address_b;
    logic [31:0]         dir_rdata_b;

    assign dir_address_a = engine_dir_request ? engine_dir_address : window_address;

    acq_directory #(.ADDRESS_BITS(DIR_LOG2 + 4)) directory (
        .clk_a     (clk_dsp),
        .rst_a     (rst_record),
        .write_a   (engine_dir_write),
        .address_a (dir_address_a),
        .wdata_a   (engine_dir_wdata),
        .rdata_a   (dir_rdata_a),
        .filled_a  (dir_filled_a),
        .clk_b     (clk_mem),
        .address_b (dir_address_b),
        .rdata_b   (dir_rdata_b)
    );

    // The suspect walk writes word 1 of closed entries, which the reader may be reading
    // from the other clock. Its busy flag leaves a register for the reader's synchronizer.
    logic walk_busy_dsp;
    logic walk_busy_mem;

    always_ff @(posedge clk_dsp or posedge rst_dsp)
        if (rst_dsp)
            walk_busy_dsp <= 1'b0;
        else
            walk_busy_dsp <= suspect_busy;

    cdc_sync walk_crossing (.clk(clk_mem), .d(walk_busy_dsp), .q(walk_busy_mem));

    // SDRAM controller and reader, clk_mem
    logic        sdram_ready;
    logic        token_error;
    logic        out_link_mem;
    logic [9:0]  out_level;
    logic        out_push;
    logic [33:0] out_word;

    acq_memory #(
        .DIR_LOG2         (DIR_LOG2),
        .INIT_CYCLES      (INIT_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .READ_LATENCY     (READ_LATENCY)
    ) memory (
        .clk             (clk_mem),
        .rst_power       (rst_mem_power),
        .rst             (rst_mem),
        .ready           (sdram_ready),
        .token_error     (token_error),
        .token_empty     (token_empty),
        .token_level     (token_level),
        .token_pop       (token_pop),
        .token_data      (token_out),
        .token_link      (write_link_mem),
        .dir_address     (dir_address_b),
        .dir_data        (dir_rdata_b),
        .walk_busy       (walk_busy_mem),
        .request_ready   (request_ready),
        .request_valid   (request_valid),
        .request_restart (request_restart),
        .answer_valid    (answer_mem_valid),
        .answer          (answer_mem),
        .out_link_up     (out_link_mem),
        .out_level       (out_level),
        .out_push        (out_push),
        .out_word        (out_word),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq_out    (sdram_dq_out),
        .sdram_dq_oe     (sdram_dq_oe),
        .sdram_dq_in     (sdram_dq_in)
    );

    // readout fifo, clk_mem to clk_usb
    logic        out_link_usb;
    logic        out_empty;
    logic        out_pop;
    logic [33:0] out_read;

    async_fifo #(.WIDTH(34), .DEPTH_LOG2(9), .POP_REGISTER(1'b1)) readout_fifo (
        .wr_clk               (clk_mem),
        .wr_rst               (rst_mem_readout),
        .wr_en                (out_push),
        .wr_data              (out_word),
        .wr_full              (),
        .wr_level             (out_level),
        .wr_both_out_of_reset (out_link_mem),
        .rd_clk               (clk_usb),
        .rd_rst               (rst_usb),
        .rd_en                (out_pop),
        .rd_data              (out_read),
        .rd_empty             (out_empty),
        .rd_level             (),
        .rd_both_out_of_reset (out_link_usb)
    );

    // the acceptance count restarts only with the dsp domain
    logic rst_count;

    reset_bridge count_reset (.clk(clk_usb), .arst(rst_dsp), .rst(rst_count));

    acq_usb usb (
        .clk           (clk_usb),
        .rst           (rst_usb),
        .rst_count     (rst_count),
        .fifo_link_up  (out_link_usb),
        .fifo_empty    (out_empty),
        .fifo_pop      (out_pop),
        .fifo_word     (out_read),
        .ro_data       (ro_data),
        .ro_last       (ro_last),
        .ro_valid      (ro_valid),
        .ro_open       (ro_open),
        .ro_ready      (ro_ready),
        .ro_accepted   (ro_accepted),
        .accepted_gray (accepted_gray),
        .packet_left   (packet_left),
        .quiescent     (quiescent)
    );

    // memory status into clk_dsp
    logic ready_dsp;
    logic token_error_dsp;

    cdc_sync ready_crossing (.clk(clk_dsp), .d(sdram_ready), .q(ready_dsp));
    cdc_sync error_crossing (.clk(clk_dsp), .d(token_error), .q(token_error_dsp));

    assign memory_ready = ready_dsp;

    // acquisition registers
    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            pre_length   <= 32'd1024;
            post_length  <= 32'd1024;
            record_limit <= 32'd1;
            arm          <= 1'b0;
            stop         <= 1'b0;
            rb_ack       <= 1'b0;
            rb_err       <= 1'b0;
            rb_rdata     <= '0;
        end else begin
            arm    <= 1'b0;
            stop   <= 1'b0;
            rb_ack <= rb_sel;
            rb_err <= 1'b0;
            if (rb_sel) begin
                rb_rdata <= '0;
                case (rb_addr)
                    16'h00: if (rb_we) begin
                        arm  <= rb_wdata[0];
                        stop <= rb_wdata[1];
                    end
                    16'h01: if (rb_we) pre_length <= {rb_wdata[31:1], 1'b0}; else rb_rdata <= pre_length;
                    16'h02: if (rb_we) post_length <= {rb_wdata[31:1], 1'b0}; else rb_rdata <= post_length;
                    16'h03: if (rb_we) record_limit <= rb_wdata; else rb_rdata <= record_limit;
                    16'h04: rb_rdata <= {22'd0, suspect_cut, suspect_busy, token_error_dsp, ring_up, ready_dsp, overflow, ring_full,
                                         in_post, waiting, armed};
                    16'h05: rb_rdata <= records_taken;
                    16'h06: rb_rdata <= next_seq;
                    16'h07: rb_rdata <= oldest_seq;
                    16'h08: rb_rdata <= 32'(alloc_pointer);
                    16'h09: rb_rdata <= 32'(released);
                    16'h0A: rb_rdata <= accepted;
                    16'h0B: rb_rdata <= records_lost;
                    16'h0C: rb_rdata <= late_triggers;
                    16'h0D: rb_rdata <= suspect_first;
                    16'h0E: rb_rdata <= suspect_end;
                    default: rb_err <= 1'b1;
                endcase
            end
        end
    end

    // Directory window. Word 1 is read after word 0, so the lost flag of a record
    // that a memory reset overtook can be added from its sequence number. The word is
    // held a clock before the answer is formed, which keeps the block RAM output off
    // the answer's logic. An entry not written since the DSP reset reads as zeros.
    typedef enum logic [2:0] {
        WINDOW_IDLE, WINDOW_SEQ, WINDOW_SEQ_WAIT, WINDOW_SEQ_DATA, WINDOW_WORD, WINDOW_WAIT, WINDOW_DATA,
        WINDOW_ANSWER
    } window_t;

    window_t     window_state;
    logic [31:0] window_seq;
    logic [3:0]  window_word;
    logic [31:0] window_data;
    logic        window_filled;

    always_ff @(posedge clk_dsp or posedge rst_dsp) begin
        if (rst_dsp) begin
            window_state   <= WINDOW_IDLE;
            window_address <= '0;
            window_word    <= '0;
            window_seq     <= '0;
            window_data    <= '0;
            window_filled  <= 1'b0;
            rb_dir_ack     <= 1'b0;
            rb_dir_err     <= 1'b0;
            rb_dir_rdata   <= '0;
        end else begin
            rb_dir_ack <= 1'b0;
            rb_dir_err <= 1'b0;
            case (window_state)
                WINDOW_IDLE: begin
                    if (rb_dir_sel) begin
                        if (rb_we || rb_addr[15:DIR_LOG2+4] != 0) begin
                            rb_dir_ack <= 1'b1;
                            rb_dir_err <= rb_addr[15:DIR_LOG2+4] != 0;
                        end else begin
                            window_word    <= rb_addr[3:0];
                            window_address <= {rb_addr[DIR_LOG2+3:4], rb_addr[3:0] == 4'd1 ? 4'd0 : rb_addr[3:0]};
                            if (rb_addr[3:0] == 4'd1)
                                window_state <= WINDOW_SEQ;
                            else
                                window_state <= WINDOW_WORD;
                        end
                    end
                end
                // the directory answers through its output register, a clock later
                WINDOW_SEQ:
                    if (!engine_dir_request)
                        window_state <= WINDOW_SEQ_WAIT;
                WINDOW_SEQ_WAIT:
                    window_state <= WINDOW_SEQ_DATA;
                WINDOW_SEQ_DATA: begin
                    window_seq     <= dir_rdata_a;
                    window_address <= {window_address[DIR_LOG2+3:4], window_word};
                    window_state   <= WINDOW_WORD;
                end
                WINDOW_WORD:
                    if (!engine_dir_request)
                        window_state <= WINDOW_WAIT;
                WINDOW_WAIT:
                    window_state <= WINDOW_DATA;
                WINDOW_DATA: begin
                    window_data   <= dir_rdata_a;
                    window_filled <= dir_filled_a;
                    window_state  <= WINDOW_ANSWER;
                end
                WINDOW_ANSWER: begin
                    rb_dir_ack   <= 1'b1;
                    if (!window_filled)
                        rb_dir_rdata <= '0;
                    else
                        rb_dir_rdata <= window_word == 4'd1 && $signed(window_seq - lost_boundary) < 0
                                        && window_data[0] ? window_data | 32'h8 : window_data;
                    window_state <= WINDOW_IDLE;
                end
                default:
                    window_state <= WINDOW_IDLE;
            endcase
        end
    end

endmodule
