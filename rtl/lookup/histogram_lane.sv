module histogram_lane (
    input  logic        clk,
    input  logic        rst,

    input  logic        hit_valid,
    input  logic [8:0]  hit_bin,

    input  logic        clear_enable,
    input  logic [8:0]  clear_address,

    input  logic        host_enable,
    input  logic [8:0]  host_address,
    output logic [35:0] host_data,

    output logic        busy
);

    localparam logic [35:0] FULL = '1;

    (* no_rw_check *) logic [35:0] bin_memory [512];

    initial begin
        for (int bin = 0; bin < 512; bin++)
            bin_memory[bin] = '0;
    end

    // read, fetch, increment and write stages. The block ram output is
    // registered in the fabric because its clock-to-out alone takes most of
    // the clock.
    logic        valid_read;
    logic [8:0]  bin_read;
    logic        valid_fetch;
    logic [8:0]  bin_fetch;
    logic        valid_increment;
    logic [8:0]  bin_increment;
    logic        valid_write;
    logic [8:0]  bin_write;
    logic [35:0] count_write;
    logic        valid_written;
    logic [8:0]  bin_written;
    logic [35:0] count_written;
    logic [35:0] count_written_late;

    always_ff @(posedge clk) begin
        bin_read           <= hit_bin;
        bin_fetch          <= bin_read;
        bin_increment      <= bin_fetch;
        bin_write          <= bin_increment;
        bin_written        <= bin_write;
        count_written      <= count_write;
        count_written_late <= count_written;
        if (rst) begin
            valid_read      <= 1'b0;
            valid_fetch     <= 1'b0;
            valid_increment <= 1'b0;
            valid_write     <= 1'b0;
            valid_written   <= 1'b0;
        end else begin
            valid_read      <= hit_valid;
            valid_fetch     <= valid_read;
            valid_increment <= valid_fetch;
            valid_write     <= valid_increment;
            valid_written   <= valid_write;
        end
    end

    // a read misses the counts written on its own edge (read-during-write is
    // undefined) and on the two edges after it, so the newest of those three
    // is forwarded. The choice is made a clock early.
    logic forward_write;
    logic forward_written;
    logic forward_written_late;

    always_ff @(posedge clk) begin
        forward_write        <= valid_fetch && valid_increment && bin_fetch == bin_increment;
        forward_written      <= valid_fetch && valid_write && bin_fetch == bin_write
                             && !(valid_increment && bin_fetch == bin_increment);
        forward_written_late <= valid_fetch && valid_written && bin_fetch == bin_written
                             && !(valid_increment && bin_fetch == bin_increment)
                             && !(valid_write && bin_fetch == bin_write);
    end

    // block ram
    logic [8:0]  read_address;
    logic [35:0] read_data;
    logic [35:0] fetch_data;
    logic [8:0]  write_address;
    logic        write_enable;
    logic        clear_write;
    logic [8:0]  clear_write_address;

    always_ff @(posedge clk) begin
        clear_write         <= rst ? 1'b0 : clear_enable;
        clear_write_address <= clear_address;
    end

    assign read_address  = host_enable ? host_address : bin_read;
    assign write_enable  = valid_write || clear_write;
    assign write_address = clear_write ? clear_write_address : bin_write;

    always_ff @(posedge clk) begin
        if (write_enable)
            bin_memory[write_address] <= count_write;
        read_data <= bin_memory[read_address];
    end

    always_ff @(posedge clk)
        fetch_data <= read_data;

    assign host_data = fetch_data;

    // saturating increment
    logic [35:0] count_old;
    logic [36:0] count_sum;

    always_comb begin
        if (forward_write)
            count_old = count_write;
        else if (forward_written)
            count_old = count_written;
        else if (forward_written_late)
            count_old = count_written_late;
        else
            count_old = fetch_data;
        count_sum = {1'b0, count_old} + 37'd1;
    end

    // clearing writes zero through the same register one clock later, so the
    // data path has no mux
    always_ff @(posedge clk) begin
        if (clear_enable)
            count_write <= '0;
        else
            count_write <= count_sum[36] ? FULL : count_sum[35:0];
    end

    assign busy = valid_read || valid_fetch || valid_increment || valid_write || clear_write;

endmodule
