`timescale 1ns / 1ps

module async_fifo_tb;

    localparam int WIDTH      = 32;
    localparam int DEPTH_LOG2 = 4;
    localparam int DEPTH      = 1 << DEPTH_LOG2;

    logic                wr_clk = 1'b0;
    logic                wr_rst = 1'b1;
    logic                wr_en;
    logic [WIDTH-1:0]    wr_data;
    logic                wr_full;
    logic [DEPTH_LOG2:0] wr_level;
    logic                wr_both_out_of_reset;

    logic                rd_clk = 1'b0;
    logic                rd_rst = 1'b1;
    logic                rd_en;
    logic [WIDTH-1:0]    rd_data;
    logic                rd_empty;
    logic [DEPTH_LOG2:0] rd_level;
    logic                rd_both_out_of_reset;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

    // unrelated clocks, write period changed mid-run
    real wr_half = 3.17;
    real rd_half = 5.0;
    bit  wr_clock_run = 1'b1;

    always #(wr_half) if (wr_clock_run) wr_clk = ~wr_clk;
    always #(rd_half) rd_clk = ~rd_clk;

    int errors = 0;
    int write_percent = 50;
    int read_percent  = 50;

    // writer
    logic [WIDTH-1:0] write_sequence = '0;
    logic             write_want = 1'b1;
    int               written = 0;

    assign wr_en   = write_want;
    assign wr_data = write_sequence;

    always @(posedge wr_clk) begin
        if (!wr_both_out_of_reset) begin
            write_sequence <= '0;
            write_want     <= 1'b1;
            written        <= 0;
        end else begin
            if (write_want && !wr_full) begin
                write_sequence <= write_sequence + 1'b1;
                written        <= written + 1;
            end
            write_want <= ($urandom % 100) < write_percent;
            if (int'(wr_level) > DEPTH) begin
                $display("error: write level %0d above depth at %t", wr_level, $time);
                errors++;
            end
        end
    end

    // reader
    logic [WIDTH-1:0] expected = '0;
    logic             read_want = 1'b1;
    logic             read_pending = 1'b0;
    int               read_count = 0;
    int               total_read = 0;
    int               first_cycle_reads = 0;
    logic             rd_was_up = 1'b0;

    assign rd_en = read_want;

    always @(posedge rd_clk) begin
        rd_was_up <= rd_both_out_of_reset;
        if (!rd_both_out_of_reset) begin
            expected     <= '0;
            read_want    <= 1'b1;
            read_pending <= 1'b0;
            read_count   <= 0;
        end else begin
            if (!rd_was_up && read_want)
                first_cycle_reads++;
            read_pending <= read_want && !rd_empty;
            if (read_pending) begin
                if (rd_data !== expected) begin
                    $display("error: read %h, expected %h at %t", rd_data, expected, $time);
                    errors++;
                end
                expected   <= expected + 1'b1;
                read_count <= read_count + 1;
                total_read++;
            end
            read_want <= ($urandom % 100) < read_percent;
            if (int'(rd_level) > DEPTH) begin
                $display("error: read level %0d above depth at %t", rd_level, $time);
                errors++;
            end
        end
    end

    task automatic pulse_reset(input bit write_side, input real length);
        if (write_side) wr_rst = 1'b1; else rd_rst = 1'b1;
        #(length);
        if (write_side) wr_rst = 1'b0; else rd_rst = 1'b0;
    endtask

    int resets_seen = 0;

    always @(negedge rd_both_out_of_reset) if ($time > 100) resets_seen++;

    initial begin
        #23.1;
        wr_rst = 1'b0;
        #7.7;
        rd_rst = 1'b0;

        // steady traffic
        #3000;

        // write reset with the fifo nearly full
        write_percent = 90;
        read_percent  = 10;
        #400;
        pulse_reset(1'b1, 17.3);
        #3000;

        // read reset mid-traffic
        write_percent = 60;
        read_percent  = 60;
        #1200;
        pulse_reset(1'b0, 4.1);
        #3000;

        // slower writer, read reset with the fifo drained
        wr_half       = 6.91;
        write_percent = 30;
        read_percent  = 95;
        #2000;
        pulse_reset(1'b0, 31.0);
        #3000;

        // write clock stops during its reset, as a slice clock does
        write_percent = 80;
        read_percent  = 40;
        #1000;
        wr_rst = 1'b1;
        #5.3;
        wr_clock_run = 1'b0;
        #800;
        wr_rst = 1'b0;
        #400;
        wr_clock_run = 1'b1;
        #3000;

        // drain
        write_percent = 0;
        read_percent  = 100;
        #2000;

        if (read_count != written) begin
            $display("error: %0d words written since the last reset, %0d read", written, read_count);
            errors++;
        end
        if (resets_seen != 4) begin
            $display("error: %0d resets seen on the read side, 4 expected", resets_seen);
            errors++;
        end
        if (total_read < 500) begin
            $display("error: only %0d words read", total_read);
            errors++;
        end
        if (first_cycle_reads < 4) begin
            $display("error: only %0d reads in the first cycle after reset", first_cycle_reads);
            errors++;
        end

        $display("async_fifo_tb: %0d words read, %0d resets, %0d first-cycle reads, %0d errors",
                 total_read, resets_seen, first_cycle_reads, errors);
        if (errors == 0)
            $display("PASS");
        else
            $fatal(1, "FAIL");
        $finish;
    end

endmodule
