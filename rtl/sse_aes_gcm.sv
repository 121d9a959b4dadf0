// AES-256-GCM record lane working in place on a buffer bank.
module sse_aes_gcm #(
    parameter int NSBOX = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    // COMMAND
    input  logic        cmd_start,
    input  logic        cmd_decrypt,
    input  logic        cmd_session,
    input  logic        cmd_direction,
    input  logic [1:0]  cmd_bank,
    input  logic [11:0] cmd_aad_length,
    input  logic [12:0] cmd_text_length,
    input  logic        cmd_slot_enable,
    input  logic [11:0] cmd_slot_offset,
    input  logic [1:0]  cmd_slot,
    input  logic        prev_valid,
    output logic        cmd_busy,
    output logic        cmd_done,
    output logic [3:0]  cmd_status,
    output logic        used_prev,
    output logic        prev_discard,
    output logic        slot_clear,
    output logic        slot_set,

    // READ STREAM
    output logic        rd_start,
    output logic [1:0]  rd_bank,
    output logic [11:0] rd_offset,
    output logic [12:0] rd_length,
    output logic        rd_ready,
    input  logic        rd_valid,
    input  logic [63:0] rd_data,
    input  logic        rd_last,
    input  logic        rd_busy,

    // WRITE STREAM
    output logic        wr_start,
    output logic [1:0]  wr_bank,
    output logic [11:0] wr_offset,
    output logic [12:0] wr_length,
    output logic        wr_valid,
    output logic [63:0] wr_data,
    input  logic        wr_ready,
    input  logic        wr_busy,

    // KEY STORE
    output logic        ks_req,
    output logic        ks_write,
    output logic [7:0]  ks_addr,
    output logic [63:0] ks_wdata,
    output logic        ks_lock,
    input  logic        ks_gnt,
    input  logic        ks_rvalid,
    input  logic [63:0] ks_rdata
);

    localparam logic [3:0] STATUS_OK = 4'd0;
    localparam logic [3:0] STATUS_TAG_FAIL = 4'd4;

    // One-hot phase bits, all clear while idle
    localparam int KEY_READ = 0;
    localparam int HASH_KEY = 1;
    localparam int MASK = 2;
    localparam int AAD = 3;
    localparam int TEXT = 4;
    localparam int TAG_READ = 5;
    localparam int LENGTH = 6;
    localparam int CHECK = 7;
    localparam int TAG_WRITE = 8;
    localparam int DRAIN = 9;
    localparam int SLOT_WRITE = 10;
    localparam int SEQ_WRITE = 11;
    localparam int FINISH = 12;
    localparam int PHASES = 13;

    function automatic logic [PHASES-1:0] only(int index);
        return PHASES'(1) << index;
    endfunction

    function automatic logic [63:0] big_endian(logic [63:0] value);
        logic [63:0] result;
        for (int i = 0; i < 8; i++)
            result[8*i +: 8] = value[8*(7-i) +: 8];
        return result;
    endfunction

    function automatic logic [127:0] byte_mask(logic [4:0] count);
        logic [127:0] mask;
        for (int i = 0; i < 16; i++)
            mask[8*i +: 8] = (5'(i) < count) ? 8'hff : 8'h00;
        return mask;
    endfunction

    function automatic logic [127:0] spread(logic [15:0] bytes);
        logic [127:0] mask;
        for (int i = 0; i < 16; i++)
            mask[8*i +: 8] = {8{bytes[i]}};
        return mask;
    endfunction

    function automatic logic [7:0] group_address(logic session, logic direction, logic previous);
        return (session ? 8'h70 : 8'h00) + 8'h48 + {4'h0, direction, 3'h0} + {3'h0, previous, 4'h0};
    endfunction

    // COMMAND REGISTERS
    logic [PHASES-1:0] phase;
    logic [PHASES-1:0] phase_next;
    logic        active;
    logic        decrypt;
    logic        session;
    logic        direction;
    logic [1:0]  bank;
    logic [11:0] aad_length;
    logic [12:0] text_length;
    logic        slot_enable;
    logic [11:0] slot_offset;
    logic [1:0]  slot;
    logic        prev_allowed;
    logic        use_prev;
    logic        second_pass;
    logic        launched;       // the stream, store access or hash run of this phase has begun
    logic [3:0]  status;
    logic [2:0]  request_count;
    logic [2:0]  response_count;
    logic [2:0]  write_count;    // slot words or increment steps
    logic        seq_carry;
    logic [11:0] tag_offset;
    logic [12:0] stream_blocks;
    logic        writing_pass;
    logic        wipe;           // FINISH, with copies for the core and GHASH
    logic        core_wipe;
    logic        hash_wipe;
    logic        hash_clear;     // the cycle after the hash key load
    logic        block_clear;    // CHECK or FINISH
    logic        write_clear;    // CHECK or FINISH
    logic        cipher_zero;    // HASH_KEY, for the block of zeros
    logic        hash_length;    // LENGTH, for the hash input select
    logic        hash_combined;  // TEXT of an encryption

    assign writing_pass = !decrypt || second_pass;

    // Sums of command fields settle in the first cycles of KEY_READ, long before their use.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_offset <= '0;
            stream_blocks <= '0;
        end else begin
            tag_offset <= aad_length + text_length[11:0];
            stream_blocks <= (text_length + 13'd15) >> 4;
        end
    end

    // KEY MATERIAL
    logic [383:0] group_words;  // key group words 0 to 5 as read
    logic [255:0] cipher_key;
    logic [95:0]  iv;
    logic [63:0]  seq_number;
    logic [127:0] hash_mask;    // E(K, J0)
    logic         key_clk;
    logic         mask_clk;

    logic [95:0]  nonce;
    logic [8:0]   counter;       // at most 2 + 256 for a full bank
    logic [127:0] counter_block;

    assign cipher_key = group_words[255:0];
    assign iv = group_words[351:256];
    assign nonce = {iv[95:64], iv[63:0] ^ seq_number};
    assign counter_block = {counter[7:0], 7'h0, counter[8], 16'h0, nonce};

    // CIPHER AND HASH
    logic         aes_start;
    logic         aes_start_stream;  // the start is a counter block
    logic [127:0] aes_block;
    logic         aes_busy;
    logic         aes_finishing;
    logic         aes_done;
    logic [127:0] aes_out;
    logic         ghash_key_load;
    logic         ghash_start;
    logic [127:0] ghash_block;
    logic         ghash_busy;
    logic         ghash_ready_next;
    logic [127:0] ghash_digest;
    logic         ghash_idle;

    assign aes_block = counter_block & {128{!cipher_zero}};

    sse_aes_core #(
        .NSBOX (NSBOX)
    ) u_core (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .start       (aes_start),
        .block_in    (aes_block),
        .key         (cipher_key),
        .wipe        (core_wipe),
        .busy        (aes_busy),
        .finishing   (aes_finishing),
        .done        (aes_done),
        .block_out   (aes_out)
    );

    assign ghash_key_load = phase[HASH_KEY] && aes_done;
    assign ghash_idle = !ghash_busy && !ghash_start;

    sse_ghash u_ghash (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .key_load    (ghash_key_load),
        .key_in      (aes_out),
        .clear       (hash_clear),
        .start       (ghash_start),
        .block_in    (ghash_block),
        .wipe        (hash_wipe),
        .busy        (ghash_busy),
        .ready_next  (ghash_ready_next),
        .digest      (ghash_digest)
    );

    // WRITE OUT
    logic        writing;
    logic        write_second;
    logic        write_need_two;
    logic        wr_fire;
    logic        tag_load;

    assign wr_fire = wr_valid && wr_ready;
    assign tag_load = phase[TAG_WRITE] && wr_start;

    // READ BEAT BUFFER
    // rd_ready comes from a flop and is high only while the buffer is empty, so rd_valid just
    // loads the buffer.
    logic [63:0] beat;
    logic        beat_valid;
    logic        block_take;
    logic        beat_clk;
    logic        rd_fire;
    logic        read_phase;

    assign rd_fire = rd_valid && rd_ready;
    assign read_phase = phase[AAD] || phase[TEXT] || phase[TAG_READ];

    sse_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (rd_fire || wipe),
        .test_enable (scan_enable),
        .gclk        (beat_clk)
    );

    always_ff @(posedge beat_clk or negedge rst_n) begin
        if (!rst_n)
            beat <= '0;
        else if (wipe)
            beat <= '0;
        else
            beat <= rd_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            rd_ready <= 1'b0;
        end else begin
            beat_valid <= rd_fire || (beat_valid && !block_take);
            rd_ready <= read_phase && !rd_fire && !(beat_valid && !block_take);
        end
    end

    // BLOCK ASSEMBLY
    logic [127:0] text_block;
    logic         block_full;
    logic         fill;          // first beat of the block is in
    logic [12:0]  region_left;   // bytes of the read range not yet in a block
    logic [4:0]   block_valid;
    logic         block_need_two;
    logic         reading;
    logic         block_clk;
    logic         block_enable;

    assign reading = (phase[AAD] || phase[TEXT] || phase[TAG_READ]) && launched;
    assign block_take = beat_valid && reading && !block_full && !writing && (region_left != 13'd0);

    // A block keeps the size it had when its first beat was taken.
    logic [4:0] next_valid;

    assign next_valid = (region_left > 13'd16) ? 5'd16 : region_left[4:0];

    // KEYSTREAM
    logic [12:0]  stream_left;      // counter blocks still to start
    logic [12:0]  stream_left_next;
    logic         stream_running;   // the core is on a counter block
    logic         stream_running_next;
    logic         stream_reload;
    logic         stream_start;
    logic         result_pending;   // a finished counter block waits in the core
    logic         result_pending_next;
    logic         result_available;
    logic         result_available_next;
    logic         core_free_next;
    logic         move;
    logic [127:0] keystream;
    logic         keystream_full;
    logic         keystream_clk;
    logic         consume;
    logic         consume_late;     // the block takes the keystream in this cycle
    logic [127:0] combined;
    logic [127:0] written;
    logic         tag_equal;

    // SLOT CAPTURE
    // Slot bytes are taken into the capture one a cycle while their block waits to be written,
    // and the block goes to the bank with zeros in their place. The key therefore never reaches
    // the bank, and only a decrypt with a slot waits for the steps. The register file keeps the
    // slot range inside the text.
    logic [319:0] capture;
    logic         capture_clk;
    logic [11:0]  slot_ahead;    // text bytes before the next slot byte
    logic [5:0]   slot_left;     // slot bytes still to capture, zero without a slot
    logic [15:0]  slot_mask;     // bytes of the waiting block taken into the capture
    logic         slot_pending;
    logic         slot_step;
    logic [7:0]   slot_byte;

    assign slot_pending = (slot_left != 6'd0) && (slot_ahead[11:4] == 8'd0);
    assign slot_step = phase[TEXT] && slot_pending && keystream_full && block_full && !writing;
    assign slot_byte = combined[8*slot_ahead[3:0] +: 8];

    // The decision and the wide loads are a cycle apart. In between, the block and the
    // keystream register stay as they are, because writing holds off the next block and a move
    // lands a cycle later.
    assign consume = phase[TEXT] && writing_pass && keystream_full && block_full && !writing
                  && (second_pass || ghash_ready_next) && !slot_pending;
    assign combined = text_block ^ (keystream & byte_mask(block_valid));
    assign written = combined & ~spread(slot_mask);

    // CLOCK GATES
    sse_clock_gate u_key_gate (
        .clk         (clk),
        .enable      ((phase[KEY_READ] && ks_rvalid) || wipe),
        .test_enable (scan_enable),
        .gclk        (key_clk)
    );

    sse_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      ((phase[MASK] && aes_done) || wipe),
        .test_enable (scan_enable),
        .gclk        (mask_clk)
    );

    sse_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (block_enable),
        .test_enable (scan_enable),
        .gclk        (block_clk)
    );

    sse_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (slot_step || wipe),
        .test_enable (scan_enable),
        .gclk        (capture_clk)
    );

    sse_clock_gate u_keystream_gate (
        .clk         (clk),
        .enable      (move || wipe),
        .test_enable (scan_enable),
        .gclk        (keystream_clk)
    );

    // CIPHER STARTS
    // Every start is decided a cycle ahead. A counter block may start once the core result
    // before it moves to the keystream register, which is assumed still full if it is consumed
    // in the deciding cycle.
    logic hash_key_start;
    logic mask_start;

    assign hash_key_start = phase[KEY_READ] && ks_rvalid && (response_count == 3'd6);
    assign mask_start = phase[HASH_KEY] && aes_done;
    assign stream_reload = (phase[MASK] && aes_done && !decrypt) || (phase[CHECK] && tag_equal);
    assign stream_start = aes_start && aes_start_stream;

    assign result_available = (aes_done && stream_running) || result_pending;
    assign move = result_available && !keystream_full;

    always_comb begin
        if (stream_reload)
            stream_left_next = stream_blocks;
        else if (stream_start)
            stream_left_next = stream_left - 1'b1;
        else
            stream_left_next = stream_left;

        if (stream_start)
            stream_running_next = 1'b1;
        else if (aes_done)
            stream_running_next = 1'b0;
        else
            stream_running_next = stream_running;

        result_pending_next = result_available && !move;
        result_available_next = (aes_finishing && stream_running_next) || result_pending_next;
        if (result_available_next)
            core_free_next = !keystream_full && !move;
        else
            core_free_next = !aes_start && !(aes_busy && !aes_finishing);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aes_start <= 1'b0;
            aes_start_stream <= 1'b0;
            stream_left <= '0;
            stream_running <= 1'b0;
            result_pending <= 1'b0;
            keystream_full <= 1'b0;
        end else if (wipe) begin
            aes_start <= 1'b0;
            aes_start_stream <= 1'b0;
            stream_left <= '0;
            stream_running <= 1'b0;
            result_pending <= 1'b0;
            keystream_full <= 1'b0;
        end else begin
            aes_start <= hash_key_start || mask_start || ((stream_left_next != 13'd0) && core_free_next);
            aes_start_stream <= !(hash_key_start || mask_start);
            stream_left <= stream_left_next;
            stream_running <= stream_running_next;
            result_pending <= result_pending_next;

            if (move)
                keystream_full <= 1'b1;
            else if (consume)
                keystream_full <= 1'b0;

        end
    end

    // The counter is public, so it is not wiped.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            counter <= '0;
        else if (stream_reload)
            counter <= 9'd2;
        else if (phase[HASH_KEY])
            counter <= 9'd1;
        else if (stream_start)
            counter <= counter + 1'b1;
    end

    always_ff @(posedge keystream_clk or negedge rst_n) begin
        if (!rst_n)
            keystream <= '0;
        else if (wipe)
            keystream <= '0;
        else
            keystream <= aes_out;
    end

    // HASH STARTS
    logic [127:0] length_block;
    logic         hash_start_next;
    logic         block_hashed;    // a read block goes to GHASH without the keystream

    assign length_block = {big_endian({48'h0, text_length, 3'b000}), big_endian({49'h0, aad_length, 3'b000})};
    always_comb begin
        if (hash_length)
            ghash_block = length_block;
        else if (hash_combined)
            ghash_block = combined;
        else
            ghash_block = text_block;
    end

    assign block_hashed = (phase[AAD] || (phase[TEXT] && !writing_pass)) && block_full && ghash_ready_next;
    assign hash_start_next = block_hashed || (consume && !decrypt)
                          || (phase[LENGTH] && !launched && !ghash_start && ghash_ready_next);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ghash_start <= 1'b0;
            consume_late <= 1'b0;
        end else begin
            ghash_start <= hash_start_next && !wipe;
            consume_late <= consume;
        end
    end

    // TAG CHECK
    logic [127:0] expected_tag;

    assign expected_tag = ghash_digest ^ hash_mask;

    // The digest is final in the cycle that enters CHECK, so the compare is registered there.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tag_equal <= 1'b0;
        else
            tag_equal <= ((expected_tag ^ text_block) == 128'h0);
    end

    // PHASE SEQUENCE
    logic text_done;
    logic retry;
    logic phase_change;
    logic store_granted;

    // The grant comes late from the store arbiter, so the phases leave the store writes on its
    // registered copy.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            store_granted <= 1'b0;
        else
            store_granted <= ks_req && ks_gnt;
    end

    assign text_done = launched && (region_left == 13'd0) && !block_full && !writing && !consume;
    assign retry = prev_allowed && !use_prev;

    // The case items only pick the next phase, and a change is flagged where it is decided.
    logic [PHASES-1:0] phase_target;

    always_comb begin
        phase_change = 1'b0;
        phase_target = '0;
        if (!active) begin
            phase_change = cmd_start;
            phase_target = only(KEY_READ);
        end else begin
            case (1'b1)
                phase[KEY_READ]: begin
                    phase_change = hash_key_start;
                    phase_target = only(HASH_KEY);
                end
                phase[HASH_KEY]: begin
                    phase_change = aes_done;
                    phase_target = only(MASK);
                end
                phase[MASK]: begin
                    phase_change = aes_done;
                    phase_target = (aad_length != 12'h0) ? only(AAD) : only(TEXT);
                end
                phase[AAD]: begin
                    phase_change = text_done;
                    phase_target = only(TEXT);
                end
                phase[TEXT]: begin
                    phase_change = text_done;
                    if (second_pass)
                        phase_target = only(DRAIN);
                    else if (decrypt)
                        phase_target = only(TAG_READ);
                    else
                        phase_target = only(LENGTH);
                end
                phase[TAG_READ]: begin
                    phase_change = launched && block_full;
                    phase_target = only(LENGTH);
                end
                phase[LENGTH]: begin
                    phase_change = launched && ghash_idle;
                    phase_target = decrypt ? only(CHECK) : only(TAG_WRITE);
                end
                phase[CHECK]: begin
                    phase_change = 1'b1;
                    if (tag_equal)
                        phase_target = only(TEXT);
                    else if (retry)
                        phase_target = only(KEY_READ);
                    else
                        phase_target = only(FINISH);
                end
                phase[TAG_WRITE]: begin
                    phase_change = launched && !writing;
                    phase_target = only(DRAIN);
                end
                phase[DRAIN]: begin
                    phase_change = !wr_busy;
                    phase_target = slot_enable ? only(SLOT_WRITE) : only(SEQ_WRITE);
                end
                phase[SLOT_WRITE]: begin
                    phase_change = (write_count == 3'd5);
                    phase_target = only(SEQ_WRITE);
                end
                phase[SEQ_WRITE]: begin
                    phase_change = store_granted;
                    phase_target = only(FINISH);
                end
                default: begin
                    phase_change = 1'b1;
                    phase_target = '0;
                end
            endcase
        end
        phase_next = phase_change ? phase_target : phase;
    end

    // WIDE SELECTS
    // Phase copies for the wide registers and muxes, each a kept flop, so that no single flop
    // drives all of their loads.
    logic [8:0] select_next;
    logic [8:0] selects;

    assign select_next = {phase_next[TEXT] && !decrypt,
                          phase_next[LENGTH],
                          phase_next[HASH_KEY],
                          phase_next[FINISH] || phase_next[CHECK],
                          phase_next[FINISH] || phase_next[CHECK],
                          ghash_key_load,
                          {3{phase_next[FINISH]}}};

    for (genvar i = 0; i < 9; i++) begin : g_select
        logic copy;

        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n)
                copy <= 1'b0;
            else
                copy <= select_next[i];
        end

        assign selects[i] = copy;
    end

    assign {hash_combined, hash_length, cipher_zero, write_clear, block_clear, hash_clear, hash_wipe, core_wipe,
            wipe} = selects;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
            active <= 1'b0;
            decrypt <= 1'b0;
            session <= 1'b0;
            direction <= 1'b0;
            bank <= 2'd0;
            aad_length <= '0;
            text_length <= '0;
            slot_enable <= 1'b0;
            slot_offset <= '0;
            slot <= 2'd0;
            prev_allowed <= 1'b0;
            use_prev <= 1'b0;
            second_pass <= 1'b0;
            launched <= 1'b0;
            status <= STATUS_OK;
            response_count <= '0;
            write_count <= '0;
            seq_carry <= 1'b0;
        end else begin
            phase <= phase_next;
            active <= active ? !phase[FINISH] : cmd_start;

            if (phase_change)
                launched <= 1'b0;
            else if (rd_start || wr_start || (phase[LENGTH] && ghash_start) || phase[SLOT_WRITE]
                     || (phase[TEXT] && text_length == 13'd0))
                launched <= 1'b1;

            if (!active && cmd_start) begin
                decrypt <= cmd_decrypt;
                session <= cmd_session;
                direction <= cmd_direction;
                bank <= cmd_bank;
                aad_length <= cmd_aad_length;
                text_length <= cmd_text_length;
                slot_enable <= cmd_slot_enable && cmd_decrypt;
                slot_offset <= cmd_slot_offset;
                slot <= cmd_slot;
                prev_allowed <= prev_valid && cmd_decrypt;
                use_prev <= 1'b0;
                second_pass <= 1'b0;
                status <= STATUS_OK;
                response_count <= '0;
            end

            if (phase[KEY_READ] && ks_rvalid)
                response_count <= response_count + 1'b1;

            if (phase[CHECK]) begin
                if (tag_equal) begin
                    second_pass <= 1'b1;
                end else if (retry) begin
                    use_prev <= 1'b1;
                    response_count <= '0;
                end else begin
                    status <= STATUS_TAG_FAIL;
                end
            end

            // slot words, then the increment steps
            if (phase_change)
                write_count <= '0;
            else if ((phase[SLOT_WRITE] && ks_req && ks_gnt) || (phase[SEQ_WRITE] && write_count != 3'd2))
                write_count <= write_count + 1'b1;

            if (phase[SEQ_WRITE] && write_count == 3'd0)
                seq_carry <= &seq_number[31:0];
        end
    end

    // RESULT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_done <= 1'b0;
            used_prev <= 1'b0;
            prev_discard <= 1'b0;
            slot_clear <= 1'b0;
            slot_set <= 1'b0;
        end else begin
            cmd_done <= phase_next[FINISH];
            if (!active && cmd_start)
                used_prev <= 1'b0;
            else if (phase[FINISH])
                used_prev <= use_prev && (status == STATUS_OK);
            prev_discard <= phase[SEQ_WRITE] && store_granted && decrypt && retry;
            slot_clear <= phase_next[SLOT_WRITE] && !phase[SLOT_WRITE];
            slot_set <= phase_next[SEQ_WRITE] && !phase[SEQ_WRITE] && slot_enable;
        end
    end

    assign cmd_busy = active;
    assign cmd_status = status;

    // STREAM STARTS
    logic read_start_next;
    logic write_start_next;

    assign read_start_next = !rd_start && !launched && !rd_busy
                          && (phase[AAD] || phase[TAG_READ]
                              || (phase[TEXT] && text_length != 13'd0 && !(writing_pass && wr_busy)));
    assign write_start_next = (!wr_start && !launched && !wr_busy && phase[TAG_WRITE])
                           || (phase[TEXT] && read_start_next && writing_pass);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_start <= 1'b0;
            rd_offset <= '0;
            rd_length <= '0;
            wr_start <= 1'b0;
            wr_offset <= '0;
            wr_length <= '0;
        end else begin
            rd_start <= read_start_next;
            wr_start <= write_start_next;

            if (phase[TEXT]) begin
                rd_offset <= aad_length;
                rd_length <= text_length;
            end else if (phase[TAG_READ]) begin
                rd_offset <= tag_offset;
                rd_length <= 13'd16;
            end else begin
                rd_offset <= 12'h0;
                rd_length <= {1'b0, aad_length};
            end

            if (phase[TAG_WRITE]) begin
                wr_offset <= tag_offset;
                wr_length <= 13'd16;
            end else begin
                wr_offset <= aad_length;
                wr_length <= text_length;
            end
        end
    end

    assign rd_bank = bank;
    assign wr_bank = bank;

    // STORE ACCESS
    // The grant only advances the request registers, so it meets a mux and no more.
    logic [63:0] slot_word;

    always_comb begin
        case (write_count)
            3'd0:    slot_word = capture[127:64];
            3'd1:    slot_word = capture[191:128];
            3'd2:    slot_word = capture[255:192];
            3'd3:    slot_word = capture[319:256];
            default: slot_word = 64'h0;
        endcase
    end

    logic key_read_start;

    assign key_read_start = (!active && cmd_start) || (phase[CHECK] && !tag_equal && retry);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ks_req <= 1'b0;
            ks_write <= 1'b0;
            ks_lock <= 1'b0;
            request_count <= '0;
        end else if (wipe) begin
            ks_req <= 1'b0;
            ks_write <= 1'b0;
            ks_lock <= 1'b0;
            request_count <= '0;
        end else if (key_read_start) begin
            ks_req <= 1'b1;
            ks_write <= 1'b0;
            ks_lock <= 1'b1;
            request_count <= '0;
        end else if (phase[KEY_READ]) begin
            if (ks_req && ks_gnt) begin
                request_count <= request_count + 1'b1;
                if (request_count == 3'd6) begin
                    ks_req <= 1'b0;
                    ks_lock <= 1'b0;
                end
            end
        end else if (phase[SLOT_WRITE]) begin
            if (!launched) begin
                ks_req <= 1'b1;
                ks_write <= 1'b1;
            end else if (ks_req && ks_gnt && write_count == 3'd4) begin
                ks_req <= 1'b0;
            end
        end else if (phase[SEQ_WRITE]) begin
            if (write_count == 3'd1) begin
                ks_req <= 1'b1;
                ks_write <= 1'b1;
            end else if (ks_req && ks_gnt) begin
                ks_req <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ks_addr <= '0;
        else if (!active)
            ks_addr <= group_address(cmd_session, cmd_direction, 1'b0);
        else if (phase[CHECK])
            ks_addr <= group_address(session, direction, 1'b1);
        else if (phase[SLOT_WRITE] && !launched)
            ks_addr <= 8'he0 + {3'h0, slot, 3'h0};
        else if (phase[SEQ_WRITE] && write_count == 3'd1)
            ks_addr <= group_address(session, direction, use_prev) + 8'd6;
        else if (ks_req && ks_gnt)
            ks_addr <= ks_addr + 1'b1;
    end

    // The grant reaches the write data only through the clock gate enable.
    logic [63:0] store_word;
    logic        store_word_load;
    logic        store_clk;

    always_comb begin
        if (phase[SEQ_WRITE] && write_count == 3'd0)
            store_word = {ks_wdata[63:32], seq_number[31:0] + 32'd1};
        else if (phase[SEQ_WRITE])
            store_word = {seq_number[63:32] + {31'h0, seq_carry}, ks_wdata[31:0]};
        else if (!launched)
            store_word = capture[63:0];
        else
            store_word = slot_word;
    end

    assign store_word_load = wipe || (phase[SLOT_WRITE] && (!launched || (ks_req && ks_gnt)))
                          || (phase[SEQ_WRITE] && write_count[2:1] == 2'b00);

    sse_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_word_load),
        .test_enable (scan_enable),
        .gclk        (store_clk)
    );

    // The increment takes two steps of 32 bits to keep the carry chain short.
    always_ff @(posedge store_clk or negedge rst_n) begin
        if (!rst_n)
            ks_wdata <= '0;
        else if (wipe)
            ks_wdata <= '0;
        else
            ks_wdata <= store_word;
    end

    // KEY REGISTERS
    always_ff @(posedge key_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_words <= '0;
            seq_number <= '0;
        end else if (wipe) begin
            group_words <= '0;
            seq_number <= '0;
        end else begin
            // words pass through the sequence register, so it ends with word 6
            group_words <= {seq_number, group_words[383:64]};
            seq_number <= ks_rdata;
        end
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n)
            hash_mask <= '0;
        else if (wipe)
            hash_mask <= '0;
        else
            hash_mask <= aes_out;
    end

    // BLOCK REGISTER
    assign block_enable = block_take || block_clear;

    always_ff @(posedge block_clk or negedge rst_n) begin
        if (!rst_n)
            text_block <= '0;
        else if (block_clear)
            text_block <= '0;
        else if (!fill)
            text_block <= {64'h0, beat};
        else
            text_block[127:64] <= beat;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_full <= 1'b0;
            fill <= 1'b0;
            region_left <= '0;
            block_valid <= '0;
            block_need_two <= 1'b0;
        end else if (block_clear) begin
            block_full <= 1'b0;
            fill <= 1'b0;
            region_left <= '0;
            block_valid <= '0;
            block_need_two <= 1'b0;
        end else begin
            if (rd_start)
                region_left <= rd_length;

            // assembly
            if (block_take) begin
                if (!fill) begin
                    block_valid <= next_valid;
                    block_need_two <= (next_valid > 5'd8);
                    if (next_valid > 5'd8) begin
                        fill <= 1'b1;
                    end else begin
                        block_full <= 1'b1;
                        region_left <= region_left - {8'h0, next_valid};
                    end
                end else begin
                    fill <= 1'b0;
                    block_full <= 1'b1;
                    region_left <= region_left - {8'h0, block_valid};
                end
            end else if (block_hashed || consume) begin
                block_full <= 1'b0;
            end
        end
    end

    // WRITE REGISTERS
    // wr_ready only moves the second beat down or drops wr_valid.
    logic [63:0] write_high;
    logic        write_low_load;
    logic        write_low_clk;

    assign write_low_load = write_clear || consume_late || tag_load || wr_fire;

    sse_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_low_load),
        .test_enable (scan_enable),
        .gclk        (write_low_clk)
    );

    always_ff @(posedge write_low_clk or negedge rst_n) begin
        if (!rst_n)
            wr_data <= '0;
        else if (write_clear)
            wr_data <= '0;
        else if (consume_late)
            wr_data <= written[63:0];
        else if (tag_load)
            wr_data <= expected_tag[63:0];
        else
            wr_data <= write_high;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_high <= '0;
        else if (write_clear)
            write_high <= '0;
        else if (consume_late)
            write_high <= written[127:64];
        else if (tag_load)
            write_high <= expected_tag[127:64];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid <= 1'b0;
            writing <= 1'b0;
            write_second <= 1'b0;
            write_need_two <= 1'b0;
        end else if (write_clear) begin
            wr_valid <= 1'b0;
            writing <= 1'b0;
            write_second <= 1'b0;
            write_need_two <= 1'b0;
        end else if (consume) begin
            writing <= 1'b1;
            write_second <= 1'b0;
            write_need_two <= block_need_two;
        end else if (consume_late) begin
            wr_valid <= 1'b1;
        end else if (tag_load) begin
            wr_valid <= 1'b1;
            writing <= 1'b1;
            write_second <= 1'b0;
            write_need_two <= 1'b1;
        end else if (wr_fire) begin
            if (write_second || !write_need_two) begin
                wr_valid <= 1'b0;
                writing <= 1'b0;
            end
            write_second <= !write_second;
        end
    end

    // SLOT REGISTER
    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            capture <= '0;
        else if (wipe)
            capture <= '0;
        else
            capture <= {slot_byte, capture[319:8]};
    end

    // The count starts again from the slot offset at every tag check, and a block passes 16
    // text bytes when it is written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_ahead <= '0;
            slot_left <= '0;
            slot_mask <= '0;
        end else begin
            if (!active && cmd_start) begin
                slot_left <= '0;
            end else if (phase[CHECK]) begin
                slot_ahead <= slot_offset - aad_length;
                slot_left <= (tag_equal && slot_enable) ? 6'd40 : 6'd0;
            end else if (slot_step) begin
                slot_ahead <= slot_ahead + 1'b1;
                slot_left <= slot_left - 1'b1;
            end else if (consume && slot_ahead[11:4] != 8'd0) begin
                slot_ahead <= slot_ahead - 12'd16;
            end

            if (slot_step)
                slot_mask[slot_ahead[3:0]] <= 1'b1;
            else if (consume_late)
                slot_mask <= '0;
        end
    end

endmodule
