module regbus_fabric #(
    parameter int UNITS          = 26,
    parameter int TIMEOUT_CLOCKS = 256
) (
    input  logic                clk,
    input  logic                rst,

    input  logic                bus_request,
    input  logic                bus_write,
    input  logic [23:0]         bus_address,
    input  logic [31:0]         bus_wdata,
    output logic                bus_done,
    output logic [31:0]         bus_rdata,
    output logic                bus_error,
    output logic                bus_timeout,

    output logic [UNITS-1:0]    rb_sel,
    output logic                rb_we,
    output logic [15:0]         rb_addr,
    output logic [31:0]         rb_wdata,
    input  logic [UNITS-1:0]    rb_ack,
    input  logic [32*UNITS-1:0] rb_rdata,
    input  logic [UNITS-1:0]    rb_err,
    input  logic [UNITS-1:0]    unit_down
);

    `include "regbus_units.svh"

    if (UNITS != RB_UNITS) begin : unit_count_check
        $error("regbus_fabric: UNITS must equal RB_UNITS");
    end

    // window decode
    logic        unit_found;
    logic [4:0]  unit_index;
    logic [15:0] unit_offset;

    always_comb begin
        unit_found  = 1'b1;
        unit_index  = 5'd0;
        unit_offset = {8'd0, bus_address[7:0]};
        if (bus_address[23:16] == 8'h00) begin
            if (bus_address[15:8] == 8'h00)
                unit_index = 5'(RB_HOUSEKEEPING);
            else if (bus_address[15:8] == 8'h01)
                unit_index = 5'(RB_CONVERTER_SPI);
            else if (bus_address[15:8] == 8'h02)
                unit_index = 5'(RB_STAGE_CRC);
            else if (bus_address[15:10] == 6'b000100)
                unit_index = 5'(RB_CAPTURE) + 5'(bus_address[9:8]);
            else if (bus_address[15:10] == 6'b001000)
                unit_index = 5'(RB_CORRECTION) + 5'(bus_address[9:8]);
            else if (bus_address[15:8] == 8'h30)
                unit_index = 5'(RB_CASCADE);
            else if (bus_address[15:8] == 8'h40)
                unit_index = 5'(RB_TRIGGER_A);
            else if (bus_address[15:8] == 8'h41)
                unit_index = 5'(RB_TRIGGER_B);
            else if (bus_address[15:8] == 8'h42)
                unit_index = 5'(RB_COMBINER);
            else if (bus_address[15:8] == 8'h50)
                unit_index = 5'(RB_ACQUISITION);
            else if (bus_address[15:11] == 5'b01011) begin
                unit_index  = 5'(RB_DIRECTORY);
                unit_offset = {5'd0, bus_address[10:0]};
            end else if (bus_address[15:8] == 8'h60)
                unit_index = 5'(RB_HOST_PORT);
            else
                unit_found = 1'b0;
        end else if (bus_address[23:16] == 8'h01) begin
            unit_index  = 5'(RB_LOOKUP) + 5'(bus_address[15:14]);
            unit_offset = {2'd0, bus_address[13:0]};
        end else if (bus_address[23:16] == 8'h02 && bus_address[15:14] == 2'b00) begin
            unit_index  = 5'(RB_HISTOGRAM) + 5'(bus_address[13:12]);
            unit_offset = {4'd0, bus_address[11:0]};
        end else begin
            unit_found = 1'b0;
        end
    end

    // response gather
    logic [UNITS-1:0] current;
    logic [31:0]      gathered_rdata;
    logic             gathered_error;
    logic             acknowledged;

    always_comb begin
        gathered_rdata = '0;
        for (int unit = 0; unit < UNITS; unit++)
            if (current[unit] && rb_ack[unit])
                gathered_rdata = gathered_rdata | rb_rdata[32*unit +: 32];
    end

    assign acknowledged   = |(rb_ack & current);
    assign gathered_error = |(rb_err & rb_ack & current);

    // The gathered answer is registered before it ends the access, so an acknowledge on the
    // clock of the time-out is too late and the access ends with the time-out.
    logic        answer_ack;
    logic        answer_error;
    logic [31:0] answer_rdata;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            answer_ack   <= 1'b0;
            answer_error <= 1'b0;
            answer_rdata <= '0;
        end else begin
            answer_ack   <= acknowledged;
            answer_error <= gathered_error;
            answer_rdata <= gathered_rdata;
        end
    end

    // decode, then select
    logic        decoded;
    logic        decoded_found;
    logic [4:0]  decoded_index;
    logic        busy;
    logic [8:0]  timer;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decoded       <= 1'b0;
            decoded_found <= 1'b0;
            decoded_index <= '0;
            busy          <= 1'b0;
            current       <= '0;
            timer         <= '0;
            rb_sel        <= '0;
            rb_we         <= 1'b0;
            rb_addr       <= '0;
            rb_wdata      <= '0;
            bus_done      <= 1'b0;
            bus_rdata     <= '0;
            bus_error     <= 1'b0;
            bus_timeout   <= 1'b0;
        end else begin
            decoded     <= 1'b0;
            rb_sel      <= '0;
            bus_done    <= 1'b0;
            bus_error   <= 1'b0;
            bus_timeout <= 1'b0;

            if (!busy && bus_request) begin
                decoded       <= 1'b1;
                decoded_found <= unit_found;
                decoded_index <= unit_index;
                busy          <= 1'b1;
                rb_we         <= bus_write;
                rb_addr       <= unit_offset;
                rb_wdata      <= bus_wdata;
            end

            if (decoded) begin
                if (decoded_found && !unit_down[decoded_index]) begin
                    for (int unit = 0; unit < UNITS; unit++) begin
                        rb_sel[unit]  <= unit == int'(decoded_index);
                        current[unit] <= unit == int'(decoded_index);
                    end
                    timer <= '0;
                end else begin
                    bus_done  <= 1'b1;
                    bus_error <= 1'b1;
                    bus_rdata <= '0;
                    busy      <= 1'b0;
                end
            end else if (|current) begin
                timer <= timer + 9'd1;
                if (answer_ack) begin
                    bus_done  <= 1'b1;
                    bus_error <= answer_error;
                    bus_rdata <= answer_rdata;
                    busy      <= 1'b0;
                    current   <= '0;
                end else if (|(unit_down & current) || timer == 9'(TIMEOUT_CLOCKS - 1)) begin
                    bus_done    <= 1'b1;
                    bus_error   <= 1'b1;
                    bus_timeout <= !(|(unit_down & current));
                    bus_rdata   <= '0;
                    busy        <= 1'b0;
                    current     <= '0;
                end
            end
        end
    end

endmodule
