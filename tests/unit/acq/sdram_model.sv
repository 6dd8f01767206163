module sdram_model #(
    parameter int ROW_BITS = 8
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_in,
    input  logic        dq_oe,
    output logic [31:0] dq_out,
    output integer      errors
);

    // commands are sampled half a clock after the controller launches them
    localparam int T_RP  = 3;
    localparam int T_RCD = 3;
    localparam int T_RAS = 6;
    localparam int T_RFC = 9;
    localparam int REFRESH_LIMIT = 976;

    logic [31:0] memory [1 << (ROW_BITS + 12)];

    logic        mode_set;
    integer      init_refreshes;
    logic [3:0]  open;
    logic [12:0] row [4];
    integer      cycle;
    integer      last_active [4];
    integer      last_precharge [4];
    integer      last_refresh;
    integer      last_write_end;

    // read bursts in flight: address of each beat and the clock it appears
    logic [31:0] read_word [16];
    integer      read_at   [16];
    integer      read_count;

    // write burst being received
    integer      write_left;
    logic [1:0]  write_bank;
    logic [19:0] write_address;

    initial begin
        errors         = 0;
        mode_set       = 1'b0;
        init_refreshes = 0;
        open           = '0;
        cycle          = 0;
        last_refresh   = 0;
        last_write_end = -100;
        read_count     = 0;
        write_left     = 0;
        dq_out         = 'x;
        for (int b = 0; b < 4; b++) begin
            last_active[b]    = -100;
            last_precharge[b] = -100;
        end
    end

    task automatic fail(input string message);
        errors = errors + 1;
        $display("sdram_model: cycle %0d: %s", cycle, message);
    endtask

    function automatic logic [19:0] word_address(input logic [1:0] bank, input logic [12:0] row_address,
                                                  input logic [9:0] column);
        return {row_address[ROW_BITS-1:0], bank, column};
    endfunction

    always @(negedge clk) begin
        cycle = cycle + 1;

        // write data of a burst in progress
        if (write_left > 0) begin
            if (!dq_oe)
                fail("write burst without driven data");
            else if (dqm == 4'h0)
                memory[write_address] = dq_in;
            else if (dqm != 4'hF)
                fail("partial byte mask");
            write_address = {write_address[19:3], write_address[2:0] + 3'd1};
            write_left    = write_left - 1;
            if (write_left == 0)
                last_write_end = cycle;
        end

        // clock enable low is the controller's reset, after which the part is set up again
        if (!cke) begin
            mode_set       = 1'b0;
            init_refreshes = 0;
            open           = '0;
            last_refresh   = cycle;
            read_count     = 0;
            write_left     = 0;
        end

        if (cke && !cs_n) begin
            case ({ras_n, cas_n, we_n})
                3'b011: begin
                    if (!mode_set) fail("activate before the mode register");
                    if (open[ba]) fail("activate on an open bank");
                    if (cycle - last_precharge[ba] < T_RP) fail("tRP");
                    if (cycle - last_refresh < T_RFC) fail("tRFC before activate");
                    open[ba]        = 1'b1;
                    row[ba]         = a;
                    last_active[ba] = cycle;
                    if (a >= (13'd1 << ROW_BITS)) fail("row beyond the model");
                end
                3'b101: begin
                    if (!open[ba]) fail("read on a closed bank");
                    if (cycle - last_active[ba] < T_RCD) fail("tRCD before read");
                    if (a[10]) fail("auto precharge not expected");
                    for (int k = 0; k < 8; k++) begin
                        read_word[read_count + k] = memory[word_address(ba, row[ba], {a[9:3], 3'(k)})];
                        read_at[read_count + k]   = cycle + 3 + k;
                    end
                    read_count = read_count + 8;
                end
                3'b100: begin
                    if (!open[ba]) fail("write on a closed bank");
                    if (cycle - last_active[ba] < T_RCD) fail("tRCD before write");
                    if (write_left > 0) fail("write interrupts a write burst");
                    if (read_count > 0 && read_at[read_count - 1] >= cycle) fail("write while read data is on the bus");
                    write_bank    = ba;
                    write_address = word_address(ba, row[ba], {a[9:3], 3'd0});
                    write_left    = 8;
                    if (!dq_oe)
                        fail("write without driven data");
                    else if (dqm == 4'h0)
                        memory[write_address] = dq_in;
                    write_address = {write_address[19:3], write_address[2:0] + 3'd1};
                    write_left    = 7;
                end
                3'b010: begin
                    for (int b = 0; b < 4; b++) begin
                        if ((a[10] || ba == 2'(b)) && open[b]) begin
                            if (cycle - last_active[b] < T_RAS) fail("tRAS");
                            if (write_left > 0 || cycle - last_write_end < 2) fail("tWR");
                            open[b]           = 1'b0;
                            last_precharge[b] = cycle;
                        end
                    end
                end
                3'b001: begin
                    if (open != 0) fail("refresh with a bank open");
                    if (cycle - last_refresh > REFRESH_LIMIT && mode_set) fail("refresh interval exceeded");
                    last_refresh   = cycle;
                    init_refreshes = init_refreshes + 1;
                end
                3'b000: begin
                    if (init_refreshes < 2) fail("mode register before two refreshes");
                    if (a[2:0] != 3'b011 || a[6:4] != 3'b011 || a[3] || a[9]) fail("mode register value");
                    mode_set = 1'b1;
                end
                default: ;
            endcase
        end

        if (mode_set && cycle - last_refresh > REFRESH_LIMIT + 20) begin
            fail("no refresh");
            last_refresh = cycle;
        end

        // read data one clock after the burst's CAS latency
        dq_out = 'x;
        if (read_count > 0 && read_at[0] == cycle) begin
            if (dq_oe) fail("bus contention");
            dq_out = read_word[0];
            for (int k = 0; k < 15; k++) begin
                read_word[k] = read_word[k+1];
                read_at[k]   = read_at[k+1];
            end
            read_count = read_count - 1;
        end
    end

endmodule
