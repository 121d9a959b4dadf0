// AES forward S-box as a lookup table built at elaboration.
module sse_aes_sbox (
    input  logic [7:0] data_in,
    output logic [7:0] data_out
);

    // TABLE CONSTRUCTION
    function automatic logic [7:0] gf_multiply(logic [7:0] a, logic [7:0] b);
        logic [7:0] product;
        product = 8'h00;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            if (b[bit_index])
                product ^= a;
            a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
        end
        return product;
    endfunction

    function automatic logic [7:0] rotate_left(logic [7:0] value, int amount);
        return (value << amount) | (value >> (8 - amount));
    endfunction

    function automatic logic [2047:0] build_table();
        logic [2047:0] table_bits;
        logic [7:0] power;
        logic [7:0] inverse;
        for (int value = 0; value < 256; value++) begin
            // a^254 is the inverse, and maps 0 to 0
            power = value[7:0];
            inverse = 8'h01;
            for (int step = 1; step < 8; step++) begin
                power = gf_multiply(power, power);
                inverse = gf_multiply(inverse, power);
            end
            table_bits[value*8 +: 8] = inverse ^ rotate_left(inverse, 1) ^ rotate_left(inverse, 2)
                                     ^ rotate_left(inverse, 3) ^ rotate_left(inverse, 4) ^ 8'h63;
        end
        return table_bits;
    endfunction

    localparam logic [2047:0] TABLE = build_table();

    assign data_out = TABLE[data_in*8 +: 8];

endmodule
