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
    output logic         finishing,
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

    function automatic bit step_has(logic [MAX_STEPS*16*5-1:0] sources, int step, int first, int last);
        bit found;
        found = 0;
        for (int slot = 0; slot < 16; slot++)
            found |= (int'(sources[(step*16+slot)*5 +: 5]) >= first && int'(sources[(step*16+slot)*5 +: 5]) <= last);
        return found;
    endfunction

    // Steps from the schedule length on stand for the idle core, which looks ahead to step 0.
    function automatic logic [MAX_STEPS+1:0] pick_steps(logic [MAX_STEPS*16*5-1:0] sources, int length,
                                                       int slot, logic [4:0] source);
        logic [MAX_STEPS+1:0] steps;
        for (int step = 0; step < MAX_STEPS + 2; step++)
            steps[step] = (step < length) ? (sources[(step*16+slot)*5 +: 5] == source)
                                          : (sources[slot*5 +: 5] == source);
        return steps;
    endfunction

    // Slot and source pairs with the same steps share the flops of the first such pair.
    function automatic int pick_owner(logic [MAX_STEPS*16*5-1:0] sources, int length, int slot, int source,
                                      int sbox_count);
        logic [MAX_STEPS+1:0] steps;
        int owner;
        steps = pick_steps(sources, length, slot, 5'(source));
        owner = -1;
        for (int i = 0; i < sbox_count; i++)
            for (int j = 0; j < 20; j++)
                if (owner < 0 && pick_steps(sources, length, i, 5'(j)) == steps)
                    owner = i * 20 + j;
        return owner;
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

    // MixColumns can move to the step after the last lookup of a round when that step has no
    // data lookups, which holds for four S-boxes.
    function automatic bit mix_deferred(logic [MAX_STEPS*16*5-1:0] sources, int length);
        bit deferred;
        deferred = 1;
        for (int step = 0; step + 1 < length; step++)
            if (step_has(sources, step, 15, 15) && step_has(sources, step + 1, 0, 15))
                deferred = 0;
        return deferred;
    endfunction

    // The S-box inputs may take the key word from the round-key registers as they are when no
    // key lookup directly follows the step that completes a round key.
    function automatic bit key_settled(logic [MAX_STEPS*16*5-1:0] sources, int length);
        bit settled;
        settled = 1;
        for (int step = 0; step + 1 < length; step++)
            if (step_has(sources, step, 19, 19) && step_has(sources, step + 1, 16, 19))
                settled = 0;
        return settled;
    endfunction

    localparam logic [MAX_STEPS*16*5-1:0] SCHEDULE = build_schedule(NSBOX);
    localparam int STEPS = schedule_length(SCHEDULE);
    localparam bit KEY_SPLIT = key_split(SCHEDULE, NSBOX);
    localparam bit MIX_DEFERRED = mix_deferred(SCHEDULE, STEPS);
    localparam bit KEY_SETTLED = key_settled(SCHEDULE, STEPS);
    localparam int STEP_BITS = $clog2(MAX_STEPS + 2);

    // CONTROL
    // The core takes start only while idle, which includes the cycle of done.
    logic                 running;
    logic                 last_step;
    logic                 advance;      // a step runs in the next cycle
    logic                 mix_step;     // MixColumns of the round just substituted
    logic [STEP_BITS-1:0] step;
    logic [STEP_BITS-1:0] lookahead;
    logic [3:0]           data_round;
    logic [3:0]           key_round;
    wire                  pick [NSBOX][20];       // slot i reads source j in this step
    wire                  pick_next [NSBOX][20];  // the same for the next step
    wire                  pick_held [NSBOX][20];  // flops of the owning pairs
    wire                  ahead_held [NSBOX][20];
    logic                 data_last;
    logic                 key_last;
    logic                 final_round;

    assign advance = start || (running && !last_step);
    assign busy = running;
    assign finishing = last_step;
    assign final_round = (data_round == 4'd14);

    always_comb begin
        if (start)
            lookahead = STEP_BITS'(1);
        else if (running)
            lookahead = step + STEP_BITS'(2);
        else
            lookahead = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            last_step <= 1'b0;
            done <= 1'b0;
            mix_step <= 1'b0;
            step <= '0;
            data_round <= 4'd1;
            key_round <= 4'd2;
        end else if (wipe) begin
            running <= 1'b0;
            last_step <= 1'b0;
            done <= 1'b0;
            mix_step <= 1'b0;
            step <= '0;
            data_round <= 4'd1;
            key_round <= 4'd2;
        end else begin
            done <= last_step;
            mix_step <= MIX_DEFERRED && running && data_last && !last_step;
            if (start) begin
                running <= 1'b1;
                last_step <= (STEPS == 1);
                step <= '0;
                data_round <= 4'd1;
                key_round <= 4'd2;
            end else if (running) begin
                step <= step + 1'b1;
                last_step <= (step == STEP_BITS'(STEPS - 2));
                if (last_step)
                    running <= 1'b0;
                if (data_last)
                    data_round <= data_round + 1'b1;
                if (key_last)
                    key_round <= key_round + 1'b1;
            end
        end
    end

    // Two flops per distinct pick pattern: one for the running step, one decoded a step ahead for
    // the S-box input registers.
    for (genvar i = 0; i < NSBOX; i++) begin : g_pick_slot
        for (genvar j = 0; j < 20; j++) begin : g_pick_source
            localparam logic [MAX_STEPS+1:0] PICK_STEPS = pick_steps(SCHEDULE, STEPS, i, 5'(j));
            localparam int OWNER = pick_owner(SCHEDULE, STEPS, i, j, NSBOX);
            if (PICK_STEPS != '0 && OWNER == i * 20 + j) begin : g_used
                logic pick_flop;
                logic ahead_flop;

                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        pick_flop <= 1'b0;
                        ahead_flop <= 1'b0;
                    end else begin
                        pick_flop <= advance && !wipe && ahead_flop;
                        ahead_flop <= PICK_STEPS[lookahead];
                    end
                end

                assign pick_held[i][j] = pick_flop;
                assign ahead_held[i][j] = ahead_flop;
            end else begin : g_unused
                assign pick_held[i][j] = 1'b0;
                assign ahead_held[i][j] = 1'b0;
            end

            if (PICK_STEPS != '0) begin : g_pick
                assign pick[i][j] = pick_held[OWNER / 20][OWNER % 20];
                assign pick_next[i][j] = ahead_held[OWNER / 20][OWNER % 20];
            end else begin : g_never
                assign pick[i][j] = 1'b0;
                assign pick_next[i][j] = 1'b0;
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
    logic [127:0] state_next;
    logic [127:0] state_following;  // state as the next step reads it
    wire  [127:0] round_key [2];    // even and odd round keys
    logic [127:0] round_key_next [2];
    logic [31:0]  key_partial;      // S-box outputs of a key word split over two steps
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
    // The inputs are registered, with the sources of the next step selected in this one, so
    // every S-box starts from a flop.
    logic [7:0]  following_byte [20];
    logic [31:0] key_word;
    logic [31:0] key_word_following;
    logic [3:0]  key_round_following;
    logic [7:0]  sbox_in [NSBOX];
    logic [7:0]  sbox_out [NSBOX];

    // Even round keys take RotWord of the last odd word, odd ones the last even word as it is.
    assign key_word = key_round[0] ? round_key[0][127:96]
                                   : {round_key[1][103:96], round_key[1][127:104]};

    always_comb begin
        if (start)
            key_round_following = 4'd2;
        else if (key_last)
            key_round_following = key_round + 1'b1;
        else
            key_round_following = key_round;
    end

    if (KEY_SETTLED) begin : g_key_settled
        assign key_word_following = key_word;
    end else begin : g_key_forward
        assign key_word_following = key_round_following[0] ? round_key_next[0][127:96]
                                  : {round_key_next[1][103:96], round_key_next[1][127:104]};
    end

    always_comb begin
        for (int j = 0; j < 16; j++)
            following_byte[j] = state_following[8*j +: 8];
        for (int m = 0; m < 4; m++)
            following_byte[16+m] = key_word_following[8*m +: 8];
    end

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < NSBOX; i++)
                sbox_in[i] <= 8'h00;
        end else if (wipe) begin
            for (int i = 0; i < NSBOX; i++)
                sbox_in[i] <= 8'h00;
        end else begin
            for (int i = 0; i < NSBOX; i++) begin
                logic [7:0] value;
                value = 8'h00;
                for (int j = 0; j < 20; j++)
                    value |= following_byte[j] & {8{pick_next[i][j]}};
                sbox_in[i] <= value;
            end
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

    function automatic logic [127:0] shift_rows(logic [127:0] value);
        logic [127:0] result;
        for (int column = 0; column < 4; column++)
            for (int row = 0; row < 4; row++)
                result[8*(4*column+row) +: 8] = value[8*(4*((column+row)%4)+row) +: 8];
        return result;
    endfunction

    function automatic logic [127:0] mix_columns(logic [127:0] value);
        logic [127:0] result;
        for (int column = 0; column < 4; column++) begin
            for (int row = 0; row < 4; row++) begin
                logic [7:0] a0;
                logic [7:0] a1;
                logic [7:0] a2;
                logic [7:0] a3;
                a0 = value[8*(4*column+row) +: 8];
                a1 = value[8*(4*column+(row+1)%4) +: 8];
                a2 = value[8*(4*column+(row+2)%4) +: 8];
                a3 = value[8*(4*column+(row+3)%4) +: 8];
                result[8*(4*column+row) +: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
            end
        end
        return result;
    endfunction

    logic [127:0] loaded;
    logic [127:0] round_out;
    logic [127:0] mixed;

    assign loaded = block_in ^ key[127:0];

    // Deferred, a round ends with SubBytes in its last lookup step, and ShiftRows, MixColumns
    // and AddRoundKey follow in the next step. Only the final round adds its key directly.
    if (MIX_DEFERRED) begin : g_mix_deferred
        assign mixed = mix_columns(shift_rows(state)) ^ round_key[~data_round[0]];
        assign round_out = shift_rows(substituted) ^ round_key[data_round[0]];

        always_comb begin
            if (start)
                state_next = loaded;
            else if (mix_step)
                state_next = mixed;
            else if (last_step)
                state_next = round_out;
            else
                state_next = substituted;
        end

        // Bytes substituted in a step are never looked up in the next one.
        assign state_following = start ? loaded : (mix_step ? mixed : state);
    end else begin : g_mix_direct
        logic [127:0] shifted;

        assign shifted = shift_rows(substituted);
        assign mixed = mix_columns(shifted);
        assign round_out = (final_round ? shifted : mixed) ^ round_key[data_round[0]];

        always_comb begin
            if (start)
                state_next = loaded;
            else if (data_last)
                state_next = round_out;
            else
                state_next = substituted;
        end

        assign state_following = state_next;
    end

    // KEY EXPANSION
    // Prefix XORs of the replaced round key come from flops, so one XOR follows the S-boxes.
    logic [7:0]   round_constant;
    logic [31:0]  key_function;
    logic [127:0] replaced;
    logic [127:0] prefix;
    logic [127:0] expanded;

    assign replaced = round_key[key_round[0]];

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
        prefix[31:0] = replaced[31:0] ^ {24'h0, key_round[0] ? 8'h00 : round_constant};
        for (int word = 1; word < 4; word++)
            prefix[32*word +: 32] = prefix[32*(word-1) +: 32] ^ replaced[32*word +: 32];
        key_function = key_substituted;
        for (int word = 0; word < 4; word++)
            expanded[32*word +: 32] = key_function ^ prefix[32*word +: 32];
    end

    // STATE UPDATE
    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n)
            state <= '0;
        else if (wipe)
            state <= '0;
        else
            state <= state_next;
    end

    // Each half has its own gate, so a clocked half is always loaded or expanded.
    for (genvar h = 0; h < 2; h++) begin : g_round_key
        logic [127:0] half;

        assign round_key_next[h] = start ? key[128*h +: 128] : (key_enable[h] ? expanded : half);

        always_ff @(posedge key_clk[h] or negedge rst_n) begin
            if (!rst_n)
                half <= '0;
            else if (wipe)
                half <= '0;
            else if (start)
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
            else if (wipe || start || key_last)
                key_partial <= '0;
            else
                key_partial <= key_substituted;
        end
    end else begin : g_key_whole
        assign key_partial = '0;
    end

    assign block_out = state;

endmodule
