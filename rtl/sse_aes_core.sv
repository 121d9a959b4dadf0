// Iterative AES-256 encryption with round keys expanded on the fly through shared S-boxes.
module sse_aes_core #(
    parameter int NSBOX = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         start,
    input  logic [127:0] block_in,
    input  logic [255:0] key,
    input  logic         wipe,
    output logic         busy,
    output logic         done,
    output logic [127:0] block_out
);

    // LOOKUP SCHEDULE
    // The S-boxes serve the data rounds and the key expansion alike, as in "An Efficient Hardware
    // Implementation of ARIA Block Cipher Algorithm", section III. The lookups run as one stream
    // (data round r, then the four bytes of round key r+1), NSBOX a step, and a step ends early
    // rather than chain two S-boxes.
    localparam int MAX_STEPS = 80;
    localparam int SOURCE_IDLE = 31;  // sources 0 to 15 are state bytes, 16 to 19 key bytes

    function automatic logic [MAX_STEPS*16*5-1:0] build_schedule(int sbox_count);
        logic [MAX_STEPS*16*5-1:0] sources;
        int data_done [16];
        int key_done [16];
        int round;
        int index;
        int key_phase;
        int step;
        int slot;
        int data_round_now;
        int key_round_now;
        bit stop;
        sources = '1;
        for (int i = 0; i < 16; i++) begin
            data_done[i] = 1000;
            key_done[i] = 1000;
        end
        data_done[0] = -1;
        key_done[0] = -1;
        key_done[1] = -1;
        round = 1;
        index = 0;
        key_phase = 0;
        step = 0;
        while (round <= 14 && step < MAX_STEPS) begin
            slot = 0;
            stop = 0;
            data_round_now = 0;
            key_round_now = 0;
            while (!stop && slot < sbox_count && round <= 14) begin
                if (key_phase == 0) begin
                    if (data_done[round-1] >= step || (data_round_now != 0 && data_round_now != round)
                        || (index == 15 && key_done[round] >= step)) begin
                        stop = 1;
                    end else begin
                        sources[(step*16+slot)*5 +: 5] = 5'(index);
                        data_round_now = round;
                        if (index == 15)
                            data_done[round] = step;
                        index++;
                        if (index == 16) begin
                            index = 0;
                            if (round <= 13)
                                key_phase = 1;
                            else
                                round++;
                        end
                    end
                end else begin
                    // round key round+1 replaces round key round-1 in its half
                    if (key_done[round] >= step || (key_round_now != 0 && key_round_now != round + 1)
                        || (index == 3 && data_done[round-1] > step)) begin
                        stop = 1;
                    end else begin
                        sources[(step*16+slot)*5 +: 5] = 5'(16 + index);
                        key_round_now = round + 1;
                        if (index == 3)
                            key_done[round+1] = step;
                        index++;
                        if (index == 4) begin
                            index = 0;
                            key_phase = 0;
                            round++;
                        end
                    end
                end
                if (!stop)
                    slot++;
            end
            step++;
        end
        return sources;
    endfunction

    function automatic int schedule_length(logic [MAX_STEPS*16*5-1:0] sources);
        int length;
        length = 0;
        for (int step = 0; step < MAX_STEPS; step++)
            if (sources[step*16*5 +: 5] != 5'(SOURCE_IDLE))
                length = step + 1;
        return length;
    endfunction

    function automatic logic [MAX_STEPS-1:0] pick_steps(logic [MAX_STEPS*16*5-1:0] sources, int slot,
                                                       logic [4:0] source);
        logic [MAX_STEPS-1:0] steps;
        for (int step = 0; step < MAX_STEPS; step++)
            steps[step] = (sources[(step*16+slot)*5 +: 5] == source);
        return steps;
    endfunction

    function automatic bit key_split(logic [MAX_STEPS*16*5-1:0] sources, int sbox_count);
        bit split;
        bit has_first;
        bit has_last;
        split = 0;
        for (int step = 0; step < MAX_STEPS; step++) begin
            has_first = 0;
            has_last = 0;
            for (int slot = 0; slot < sbox_count; slot++) begin
                has_first |= (sources[(step*16+slot)*5 +: 5] == 5'd16);
                has_last |= (sources[(step*16+slot)*5 +: 5] == 5'd19);
            end
            split |= (has_first != has_last);
        end
        return split;
    endfunction

    localparam logic [MAX_STEPS*16*5-1:0] SCHEDULE = build_schedule(NSBOX);
    localparam int STEPS = schedule_length(SCHEDULE);
    localparam bit KEY_SPLIT = key_split(SCHEDULE, NSBOX);
    localparam int STEP_BITS = $clog2(MAX_STEPS);

    // CONTROL
    logic                 running;
    logic [STEP_BITS-1:0] step;
    logic [STEP_BITS-1:0] step_next;
    logic [3:0]           data_round;
    logic [3:0]           key_round;
    wire                  pick [NSBOX][20];  // slot i reads source j in this step
    logic                 data_last;
    logic                 key_last;
    logic                 final_round;

    logic                 load_pick;

    assign step_next = running ? step + 1'b1 : '0;
    assign load_pick = (start && !running) || (running && step != STEP_BITS'(STEPS - 1));
    assign busy = running;
    assign final_round = (data_round == 4'd14);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            done <= 1'b0;
            step <= '0;
            data_round <= 4'd1;
            key_round <= 4'd2;
        end else if (wipe) begin
            running <= 1'b0;
            done <= 1'b0;
            step <= '0;
            data_round <= 4'd1;
            key_round <= 4'd2;
        end else begin
            done <= running && (step == STEP_BITS'(STEPS - 1));
            if (start && !running) begin
                running <= 1'b1;
                step <= '0;
                data_round <= 4'd1;
                key_round <= 4'd2;
            end else if (running) begin
                step <= step + 1'b1;
                if (step == STEP_BITS'(STEPS - 1))
                    running <= 1'b0;
                if (data_last)
                    data_round <= data_round + 1'b1;
                if (key_last)
                    key_round <= key_round + 1'b1;
            end
        end
    end

    // Each pick flop holds the decoded source of its slot for the current step, so the S-box
    // inputs see a flop-driven AND-OR rather than the schedule decode.
    for (genvar i = 0; i < NSBOX; i++) begin : g_pick_slot
        for (genvar j = 0; j < 20; j++) begin : g_pick_source
            localparam logic [MAX_STEPS-1:0] PICK_STEPS = pick_steps(SCHEDULE, i, 5'(j));
            if (PICK_STEPS != '0) begin : g_used
                logic pick_flop;
                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n)
                        pick_flop <= 1'b0;
                    else if (wipe)
                        pick_flop <= 1'b0;
                    else
                        pick_flop <= load_pick && PICK_STEPS[step_next];
                end
                assign pick[i][j] = pick_flop;
            end else begin : g_unused
                assign pick[i][j] = 1'b0;
            end
        end
    end

    always_comb begin
        data_last = 1'b0;
        key_last = 1'b0;
        for (int i = 0; i < NSBOX; i++) begin
            data_last |= pick[i][15];
            key_last |= pick[i][19];
        end
    end

    // REGISTERS
    logic [127:0] state;
    wire  [127:0] round_key [2];  // even and odd round keys
    logic [31:0]  key_partial;    // S-box outputs of a key word split over two steps
    logic         state_clk;
    logic [1:0]   key_clk;
    logic         state_enable;
    logic [1:0]   key_enable;

    assign state_enable = wipe || start || running;
    assign key_enable[0] = wipe || start || (key_last && !key_round[0]);
    assign key_enable[1] = wipe || start || (key_last && key_round[0]);

    sse_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (state_enable),
        .test_enable (scan_enable),
        .gclk        (state_clk)
    );

    for (genvar h = 0; h < 2; h++) begin : g_key_gate
        sse_clock_gate u_gate (
            .clk         (clk),
            .enable      (key_enable[h]),
            .test_enable (scan_enable),
            .gclk        (key_clk[h])
        );
    end

    // S-BOX INPUTS
    logic [7:0] source_byte [20];
    logic [31:0] key_word;
    logic [7:0] sbox_in [NSBOX];
    logic [7:0] sbox_out [NSBOX];

    // Even round keys take RotWord of the last odd word, odd ones the last even word as it is.
    assign key_word = key_round[0] ? round_key[0][127:96]
                                   : {round_key[1][103:96], round_key[1][127:104]};

    always_comb begin
        for (int j = 0; j < 16; j++)
            source_byte[j] = state[8*j +: 8];
        for (int m = 0; m < 4; m++)
            source_byte[16+m] = key_word[8*m +: 8];
    end

    always_comb begin
        for (int i = 0; i < NSBOX; i++) begin
            sbox_in[i] = 8'h00;
            for (int j = 0; j < 20; j++)
                sbox_in[i] |= source_byte[j] & {8{pick[i][j]}};
        end
    end

    for (genvar i = 0; i < NSBOX; i++) begin : g_sbox
        sse_aes_sbox u_sbox (
            .data_in  (sbox_in[i]),
            .data_out (sbox_out[i])
        );
    end

    // SUBSTITUTED BYTES
    logic [127:0] substituted;
    logic [31:0]  key_substituted;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            logic [7:0] value;
            logic       hit;
            value = 8'h00;
            hit = 1'b0;
            for (int i = 0; i < NSBOX; i++) begin
                value |= sbox_out[i] & {8{pick[i][j]}};
                hit |= pick[i][j];
            end
            substituted[8*j +: 8] = hit ? value : state[8*j +: 8];
        end
        for (int m = 0; m < 4; m++) begin
            logic [7:0] value;
            logic       hit;
            value = 8'h00;
            hit = 1'b0;
            for (int i = 0; i < NSBOX; i++) begin
                value |= sbox_out[i] & {8{pick[i][16+m]}};
                hit |= pick[i][16+m];
            end
            key_substituted[8*m +: 8] = hit ? value : key_partial[8*m +: 8];
        end
    end

    // ROUND FUNCTION
    function automatic logic [7:0] xtime(logic [7:0] value);
        return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
    endfunction

    logic [127:0] shifted;
    logic [127:0] mixed;
    logic [127:0] round_out;

    always_comb begin
        for (int column = 0; column < 4; column++)
            for (int row = 0; row < 4; row++)
                shifted[8*(4*column+row) +: 8] = substituted[8*(4*((column+row)%4)+row) +: 8];
        for (int column = 0; column < 4; column++) begin
            for (int row = 0; row < 4; row++) begin
                logic [7:0] a0;
                logic [7:0] a1;
                logic [7:0] a2;
                logic [7:0] a3;
                a0 = shifted[8*(4*column+row) +: 8];
                a1 = shifted[8*(4*column+(row+1)%4) +: 8];
                a2 = shifted[8*(4*column+(row+2)%4) +: 8];
                a3 = shifted[8*(4*column+(row+3)%4) +: 8];
                mixed[8*(4*column+row) +: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
            end
        end
        round_out = (final_round ? shifted : mixed) ^ round_key[data_round[0]];
    end

    // KEY EXPANSION
    logic [7:0]   round_constant;
    logic [31:0]  key_function;
    logic [31:0]  chain;
    logic [127:0] expanded;

    always_comb begin
        case (key_round[3:1])
            3'd1:    round_constant = 8'h01;
            3'd2:    round_constant = 8'h02;
            3'd3:    round_constant = 8'h04;
            3'd4:    round_constant = 8'h08;
            3'd5:    round_constant = 8'h10;
            3'd6:    round_constant = 8'h20;
            default: round_constant = 8'h40;
        endcase
        key_function = key_substituted ^ {24'h0, key_round[0] ? 8'h00 : round_constant};
        chain = key_function;
        for (int word = 0; word < 4; word++) begin
            chain ^= round_key[key_round[0]][32*word +: 32];
            expanded[32*word +: 32] = chain;
        end
    end

    // STATE UPDATE
    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n)
            state <= '0;
        else if (wipe)
            state <= '0;
        else if (start && !running)
            state <= block_in ^ key[127:0];
        else if (data_last)
            state <= round_out;
        else
            state <= substituted;
    end

    // Each half has its own gate, so a clocked half is always loaded or expanded.
    for (genvar h = 0; h < 2; h++) begin : g_round_key
        logic [127:0] half;

        always_ff @(posedge key_clk[h] or negedge rst_n) begin
            if (!rst_n)
                half <= '0;
            else if (wipe)
                half <= '0;
            else if (start && !running)
                half <= key[128*h +: 128];
            else
                half <= expanded;
        end

        assign round_key[h] = half;
    end

    if (KEY_SPLIT) begin : g_key_partial
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                key_partial <= '0;
            else if (wipe || (start && !running) || key_last)
                key_partial <= '0;
            else
                key_partial <= key_substituted;
        end
    end else begin : g_key_whole
        assign key_partial = '0;
    end

    assign block_out = state;

endmodule
