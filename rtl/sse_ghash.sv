// GHASH accumulator with a digit-serial multiplier taking eight bits of the operand per cycle.
module sse_ghash (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         key_load,
    input  logic [127:0] key_in,
    input  logic         clear,
    input  logic         start,
    input  logic [127:0] block_in,
    input  logic         wipe,
    output logic         busy,
    output logic         ready_next,
    output logic [127:0] digest
);

    // Bus blocks carry byte i in bits [8i+7:8i] with the first bit of GCM in bit 7. Internally
    // bit d is the coefficient of x^d, so every byte is bit-reversed on the way in and out.
    function automatic logic [127:0] reflect(logic [127:0] value);
        logic [127:0] result;
        for (int i = 0; i < 16; i++)
            for (int b = 0; b < 8; b++)
                result[8*i+7-b] = value[8*i+b];
        return result;
    endfunction

    // x^128 = x^7 + x^2 + x + 1
    function automatic logic [127:0] times_x(logic [127:0] value);
        return {value[126:0], 1'b0} ^ (value[127] ? 128'h87 : 128'h0);
    endfunction

    function automatic logic [127:0] times_x8(logic [127:0] value);
        logic [7:0] overflow;
        overflow = value[127:120];
        return {value[119:0], 8'h00} ^ {113'h0, overflow, 7'h0} ^ {118'h0, overflow, 2'h0}
             ^ {119'h0, overflow, 1'h0} ^ {120'h0, overflow};
    endfunction

    // REGISTERS
    logic [127:0] hash_key;
    logic [127:0] accumulator;
    logic [127:0] operand;
    logic [3:0]   count;
    logic         running;
    logic         running_copy;  // control copy, the datapath one drives 256 selects
    logic         key_clk;
    logic         work_clk;

    sse_clock_gate u_key_gate (
        .clk         (clk),
        .enable      (key_load || wipe),
        .test_enable (scan_enable),
        .gclk        (key_clk)
    );

    sse_clock_gate u_work_gate (
        .clk         (clk),
        .enable      (start || running || clear || wipe),
        .test_enable (scan_enable),
        .gclk        (work_clk)
    );

    // DIGIT PRODUCT
    logic [127:0] key_power [8];  // hash key times x^b
    logic [127:0] product;
    logic [7:0]   digit;
    logic [127:0] digit_product;

    always_comb begin
        key_power[0] = hash_key;
        for (int b = 1; b < 8; b++)
            key_power[b] = times_x(key_power[b-1]);
    end

    assign digit = operand[127:120];

    always_comb begin
        digit_product = times_x8(accumulator);
        for (int b = 0; b < 8; b++)
            digit_product ^= key_power[b] & {128{digit[b]}};
    end

    // A block is loaded into the operand in its start cycle and its digits follow, so every digit
    // comes from a flop. A start in the last digit cycle takes the product as it is formed, and
    // blocks follow each other every 16 cycles.
    assign product = running ? digit_product : accumulator;

    // UPDATE
    always_ff @(posedge key_clk or negedge rst_n) begin
        if (!rst_n)
            hash_key <= '0;
        else if (wipe)
            hash_key <= '0;
        else
            hash_key <= reflect(key_in);
    end

    // The clear and the start each select on their own, rather than through one priority chain.
    logic zero;

    assign zero = wipe || clear;

    always_ff @(posedge work_clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            operand <= '0;
        end else begin
            accumulator <= digit_product & {128{!(zero || start)}};
            operand <= (start ? reflect(block_in) ^ product : {operand[119:0], 8'h00}) & {128{!zero}};
        end
    end

    logic running_next;

    always_comb begin
        if (wipe || clear)
            running_next = 1'b0;
        else if (start)
            running_next = 1'b1;
        else if (count == 4'd15)
            running_next = 1'b0;
        else
            running_next = running;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running <= 1'b0;
        else
            running <= running_next;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            running_copy <= 1'b0;
        else
            running_copy <= running_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= '0;
        else if (wipe || clear || start)
            count <= '0;
        else if (running_copy)
            count <= count + 1'b1;
    end

    assign busy = running_copy;
    assign ready_next = !start && (!running_copy || count[3:1] == 3'b111);
    assign digest = reflect(accumulator);

endmodule
