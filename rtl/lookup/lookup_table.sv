module lookup_table (
    input  logic        clk,
    input  logic        rst,
    input  logic        hold,

    input  logic [31:0] cap_word,
    input  logic        cap_valid,
    input  logic [63:0] cap_ts,

    output logic [31:0] lut_code,
    output logic [3:0]  lut_flags,
    output logic        lut_valid,
    output logic [63:0] lut_ts,

    input  logic        rb_sel,
    input  logic        rb_we,
    input  logic [15:0] rb_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        rb_ack,
    output logic [31:0] rb_rdata,
    output logic        rb_err
);

    localparam int ENTRIES = 16384;

    // identity table, c maps to c with two fractional bits
    (* no_rw_check *) logic [15:0] table_memory [ENTRIES];

    // one initial block per 128 entries keeps each loop under the unroll
    // limit that read_slang applies to a single process
    for (genvar high = 0; high < ENTRIES / 128; high++) begin : identity
        initial begin
            for (int low = 0; low < 128; low++)
                table_memory[high * 128 + low] = 16'((high * 128 + low) << 2);
        end
    end

    // input register
    logic [31:0] word_in;
    logic        valid_in;
    logic        hold_in;
    logic [63:0] ts_in;

    always_ff @(posedge clk) begin
        word_in  <= cap_word;
        ts_in    <= cap_ts;
        hold_in  <= hold;
        valid_in <= rst ? 1'b0 : cap_valid;
    end

    // local copy of the bus
    // The request fields are shared by every unit, so this copy is kept apart from the
    // others and the decode below sees only nearby registers.
    logic        bus_sel;
    logic        bus_we;
    logic [15:0] bus_addr;
    logic [15:0] bus_wdata;

    (* keep *) always_ff @(posedge clk) begin
        bus_sel   <= rst ? 1'b0 : rb_sel;
        bus_we    <= rb_we;
        bus_addr  <= rb_addr;
        bus_wdata <= rb_wdata[15:0];
    end

    // host access, one at a time and only while the path is held
    logic        bus_bad;
    logic        host_read;
    logic        host_write;
    logic [13:0] host_address;
    logic [15:0] host_data;
    logic        host_read_done;

    assign bus_bad = !hold || bus_addr[15:14] != 2'b00;

    always_ff @(posedge clk) begin
        host_address <= bus_addr[13:0];
        host_data    <= bus_wdata;
        if (rst) begin
            host_read  <= 1'b0;
            host_write <= 1'b0;
        end else begin
            host_read  <= bus_sel && !bus_we && !bus_bad;
            host_write <= bus_sel && bus_we && !bus_bad;
        end
    end

    // port a serves the earlier sample or the host, port b the later sample
    logic [13:0] address_a;
    logic [13:0] address_b;
    logic [15:0] read_a;
    logic [15:0] read_b;

    assign address_a = hold_in ? host_address : word_in[13:0];
    assign address_b = word_in[29:16];

    always_ff @(posedge clk) begin
        if (host_write && hold_in)
            table_memory[address_a] <= host_data;
        read_a <= table_memory[address_a];
    end

    always_ff @(posedge clk)
        read_b <= table_memory[address_b];

    // align flags and timestamp with the table output
    logic [3:0]  flags_mid;
    logic        valid_mid;
    logic [63:0] ts_mid;

    always_ff @(posedge clk) begin
        flags_mid <= {word_in[30], word_in[31], word_in[14], word_in[15]};
        ts_mid    <= ts_in;
        valid_mid <= rst ? 1'b0 : valid_in && !hold_in;
    end

    // output register
    always_ff @(posedge clk) begin
        lut_code  <= {read_b, read_a};
        lut_flags <= flags_mid;
        lut_ts    <= ts_mid;
        lut_valid <= rst ? 1'b0 : valid_mid && !hold_in;
    end

    // bus response
    // A table read is answered from lut_code, a clock after the block ram output,
    // because the ram's clock-to-out leaves no time for a route to the bus registers.
    logic host_read_late;

    always_ff @(posedge clk) begin
        host_read_done <= rst ? 1'b0 : host_read && hold_in;
        host_read_late <= rst ? 1'b0 : host_read_done;
        if (rst) begin
            rb_ack   <= 1'b0;
            rb_err   <= 1'b0;
            rb_rdata <= '0;
        end else begin
            rb_ack   <= host_read_late || host_write || (bus_sel && bus_bad);
            rb_err   <= bus_sel && bus_bad;
            rb_rdata <= host_read_late ? {16'h0000, lut_code[15:0]} : 32'h0000_0000;
        end
    end

endmodule
