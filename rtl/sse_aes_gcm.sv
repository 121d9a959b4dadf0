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

    typedef enum logic [4:0] {
        IDLE,
        KEY_READ,
        HASH_KEY,
        MASK,
        AAD,
        TEXT,
        TAG_READ,
        LENGTH,
        CHECK,
        TAG_WRITE,
        DRAIN,
        SLOT_READ,
        SLOT_ZERO,
        SLOT_DRAIN,
        SLOT_WRITE,
        SEQ_WRITE,
        FINISH
    } phase_t;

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

    // COMMAND REGISTERS
    phase_t      phase;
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
    logic        launched;     // the stream, store access or cipher run of this phase has begun
    logic [3:0]  status;
    logic [2:0]  request_count;
    logic [2:0]  response_count;
    logic [2:0]  write_count;    // slot beats, slot words or increment steps
    logic        seq_carry;

    logic [7:0]  group_base;
    logic [11:0] tag_offset;
    logic        writing_pass;

    assign group_base = (session ? 8'h70 : 8'h00) + 8'h48 + {4'h0, direction, 3'h0} + {3'h0, use_prev, 4'h0};
    assign tag_offset = aad_length + text_length[11:0];
    assign writing_pass = !decrypt || second_pass;

    // KEY MATERIAL
    logic [383:0] group_words;  // key group words 0 to 5 as read
    logic [255:0] cipher_key;
    logic [95:0]  iv;
    logic [63:0]  seq_number;
    logic [127:0] hash_mask;    // E(K, J0)
    logic         key_clk;
    logic         seq_clk;
    logic         mask_clk;
    logic         wipe;

    logic [95:0]  nonce;
    logic [31:0]  counter;
    logic [127:0] counter_block;

    assign cipher_key = group_words[255:0];
    assign iv = group_words[351:256];
    assign nonce = {iv[95:64], iv[63:0] ^ seq_number};
    assign counter_block = {counter[7:0], counter[15:8], counter[23:16], counter[31:24], nonce};

    // CIPHER AND HASH
    logic         aes_start;
    logic [127:0] aes_block;
    logic         aes_busy;
    logic         aes_done;
    logic [127:0] aes_out;
    logic         ghash_key_load;
    logic         ghash_clear;
    logic         ghash_start;
    logic [127:0] ghash_block;
    logic         ghash_busy;
    logic [127:0] ghash_digest;

    sse_aes_core #(
        .NSBOX (NSBOX)
    ) u_core (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .start       (aes_start),
        .block_in    (aes_block),
        .key         (cipher_key),
        .wipe        (wipe),
        .busy        (aes_busy),
        .done        (aes_done),
        .block_out   (aes_out)
    );

    sse_ghash u_ghash (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .key_load    (ghash_key_load),
        .key_in      (aes_out),
        .clear       (ghash_clear),
        .start       (ghash_start),
        .block_in    (ghash_block),
        .wipe        (wipe),
        .busy        (ghash_busy),
        .digest      (ghash_digest)
    );

    // WRITE OUT
    logic        writing;
    logic        write_second;
    logic        write_need_two;
    logic        wr_fire;
    logic [63:0] plain_beat;

    assign wr_valid = writing || (phase == SLOT_ZERO && launched && write_count != 3'd5);
    assign wr_fire = wr_valid && wr_ready;

    // BLOCK ASSEMBLY
    logic [127:0] text_block;
    logic         block_full;
    logic         fill;          // first beat of the block is in
    logic [12:0]  region_left;   // bytes of the read range not yet in a block
    logic [4:0]   block_valid;
    logic         block_need_two;
    logic         reading;
    logic         rd_fire;
    logic         slot_fire;
    logic         block_clk;
    logic         block_enable;

    assign reading = (phase == AAD || phase == TEXT || phase == TAG_READ) && launched;
    assign rd_ready = (reading && !block_full && !writing && (region_left != 13'd0))
                   || (phase == SLOT_READ && launched);
    assign rd_fire = reading && rd_ready && rd_valid;
    assign slot_fire = (phase == SLOT_READ) && rd_ready && rd_valid;

    // A block keeps the size it had when its first beat was taken.
    logic [4:0] next_valid;

    assign next_valid = (region_left > 13'd16) ? 5'd16 : region_left[4:0];

    // KEYSTREAM
    logic [12:0]  stream_left;      // counter blocks still to start
    logic         stream_running;   // the core is on a counter block
    logic         result_held;      // a finished counter block waits in the core
    logic         keystream_ready;
    logic         consume;
    logic [127:0] combined;

    assign keystream_ready = (aes_done && stream_running) || result_held;
    assign consume = (phase == TEXT) && writing_pass && keystream_ready && block_full && !writing
                  && (second_pass || !ghash_busy);
    assign combined = text_block ^ (aes_out & byte_mask(block_valid));
    assign plain_beat = write_second ? text_block[127:64] : text_block[63:0];

    // SLOT CAPTURE
    // The slot bytes are read back from the bank after the plaintext is written, so the read
    // stream aligns them. The bank is held by the command until it ends.
    logic [319:0] capture;
    logic         capture_clk;
    logic         capture_enable;

    assign wr_data = (phase == SLOT_ZERO) ? 64'h0 : plain_beat;

    // CLOCK GATES
    sse_clock_gate u_key_gate (
        .clk         (clk),
        .enable      ((phase == KEY_READ && ks_rvalid) || wipe),
        .test_enable (scan_enable),
        .gclk        (key_clk)
    );

    sse_clock_gate u_seq_gate (
        .clk         (clk),
        .enable      ((phase == KEY_READ && ks_rvalid) || (phase == SEQ_WRITE && write_count != 3'd2) || wipe),
        .test_enable (scan_enable),
        .gclk        (seq_clk)
    );

    sse_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      ((phase == MASK && aes_done) || wipe),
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
        .enable      (capture_enable),
        .test_enable (scan_enable),
        .gclk        (capture_clk)
    );

    // CIPHER STARTS
    logic stream_start;

    assign stream_start = (stream_left != 13'd0) && !aes_busy && (!keystream_ready || consume)
                       && !(phase == HASH_KEY || phase == MASK);

    always_comb begin
        aes_start = 1'b0;
        aes_block = counter_block;
        if (phase == HASH_KEY && !launched) begin
            aes_start = 1'b1;
            aes_block = 128'h0;
        end else if (phase == MASK && !launched) begin
            aes_start = 1'b1;
        end else if (stream_start) begin
            aes_start = 1'b1;
        end
    end

    // HASH STARTS
    logic [127:0] length_block;

    assign length_block = {big_endian({48'h0, text_length, 3'b000}), big_endian({49'h0, aad_length, 3'b000})};
    assign ghash_key_load = (phase == HASH_KEY) && aes_done;
    assign ghash_clear = (phase == HASH_KEY) && aes_done;

    always_comb begin
        ghash_start = 1'b0;
        ghash_block = text_block;
        case (phase)
            AAD: ghash_start = block_full && !ghash_busy;
            TEXT: begin
                if (decrypt && !second_pass) begin
                    ghash_start = block_full && !ghash_busy;
                end else if (!decrypt) begin
                    ghash_start = consume;
                    ghash_block = combined;
                end
            end
            LENGTH: begin
                ghash_start = !launched && !ghash_busy;
                ghash_block = length_block;
            end
            default: ;
        endcase
    end

    // TAG CHECK
    logic [127:0] expected_tag;
    logic         tag_match;

    assign expected_tag = ghash_digest ^ hash_mask;
    assign tag_match = ((expected_tag ^ text_block) == 128'h0);

    // STREAM STARTS
    always_comb begin
        rd_start = 1'b0;
        rd_offset = 12'h0;
        rd_length = {1'b0, aad_length};
        wr_start = 1'b0;
        wr_offset = aad_length;
        wr_length = text_length;
        case (phase)
            AAD: rd_start = !launched && !rd_busy;
            TEXT: begin
                rd_offset = aad_length;
                rd_length = text_length;
                rd_start = !launched && (text_length != 13'd0) && !rd_busy && !(writing_pass && wr_busy);
                wr_start = rd_start && writing_pass;
            end
            TAG_READ: begin
                rd_offset = tag_offset;
                rd_length = 13'd16;
                rd_start = !launched && !rd_busy;
            end
            TAG_WRITE: begin
                wr_offset = tag_offset;
                wr_length = 13'd16;
                wr_start = !launched && !wr_busy;
            end
            SLOT_READ: begin
                rd_offset = slot_offset;
                rd_length = 13'd40;
                rd_start = !launched && !rd_busy;
            end
            SLOT_ZERO: begin
                wr_offset = slot_offset;
                wr_length = 13'd40;
                wr_start = !launched && !wr_busy;
            end
            default: ;
        endcase
    end

    assign rd_bank = bank;
    assign wr_bank = bank;

    // STORE ACCESS
    always_comb begin
        ks_req = 1'b0;
        ks_write = 1'b0;
        ks_lock = 1'b0;
        ks_addr = group_base + {5'h0, request_count};
        ks_wdata = seq_number;
        case (phase)
            KEY_READ: begin
                ks_req = (request_count != 3'd7);
                ks_lock = ks_req;
            end
            SLOT_WRITE: begin
                ks_req = launched && (write_count != 3'd5);
                ks_write = 1'b1;
                ks_addr = 8'he0 + {3'h0, slot, 3'h0} + {5'h0, write_count};
                ks_wdata = capture[63:0];
            end
            SEQ_WRITE: begin
                ks_req = (write_count == 3'd2);
                ks_write = 1'b1;
                ks_addr = group_base + 8'd6;
            end
            default: ;
        endcase
    end

    // PHASE SEQUENCE
    logic text_done;

    assign text_done = launched && (region_left == 13'd0) && !block_full && !writing && !consume;
    assign wipe = (phase == FINISH);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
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
            request_count <= '0;
            response_count <= '0;
            write_count <= '0;
            seq_carry <= 1'b0;
        end else begin
            case (phase)
                IDLE: begin
                    if (cmd_start) begin
                        phase <= KEY_READ;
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
                        launched <= 1'b0;
                        status <= STATUS_OK;
                        request_count <= '0;
                        response_count <= '0;
                    end
                end

                KEY_READ: begin
                    if (ks_req && ks_gnt)
                        request_count <= request_count + 1'b1;
                    if (ks_rvalid)
                        response_count <= response_count + 1'b1;
                    if (ks_rvalid && response_count == 3'd6)
                        phase <= HASH_KEY;
                end

                HASH_KEY: begin
                    launched <= 1'b1;
                    if (aes_done) begin
                        phase <= MASK;
                        launched <= 1'b0;
                    end
                end

                MASK: begin
                    launched <= 1'b1;
                    if (aes_done) begin
                        if (aad_length != 12'h0)
                            phase <= AAD;
                        else
                            phase <= TEXT;
                        launched <= 1'b0;
                    end
                end

                AAD: begin
                    if (rd_start)
                        launched <= 1'b1;
                    if (text_done && !ghash_start) begin
                        phase <= TEXT;
                        launched <= 1'b0;
                    end
                end

                TEXT: begin
                    if (rd_start || text_length == 13'd0)
                        launched <= 1'b1;
                    if (text_done && !ghash_start) begin
                        launched <= 1'b0;
                        if (second_pass)
                            phase <= DRAIN;
                        else if (decrypt)
                            phase <= TAG_READ;
                        else
                            phase <= LENGTH;
                    end
                end

                TAG_READ: begin
                    if (rd_start)
                        launched <= 1'b1;
                    if (launched && block_full) begin
                        phase <= LENGTH;
                        launched <= 1'b0;
                    end
                end

                LENGTH: begin
                    if (ghash_start)
                        launched <= 1'b1;
                    if (launched && !ghash_busy) begin
                        if (decrypt)
                            phase <= CHECK;
                        else
                            phase <= TAG_WRITE;
                        launched <= 1'b0;
                    end
                end

                CHECK: begin
                    if (tag_match) begin
                        second_pass <= 1'b1;
                        phase <= TEXT;
                    end else if (prev_allowed && !use_prev) begin
                        use_prev <= 1'b1;
                        request_count <= '0;
                        response_count <= '0;
                        phase <= KEY_READ;
                    end else begin
                        status <= STATUS_TAG_FAIL;
                        phase <= FINISH;
                    end
                end

                TAG_WRITE: begin
                    if (wr_start)
                        launched <= 1'b1;
                    if (launched && !writing) begin
                        phase <= DRAIN;
                        launched <= 1'b0;
                    end
                end

                DRAIN: begin
                    if (!wr_busy) begin
                        write_count <= '0;
                        if (slot_enable)
                            phase <= SLOT_READ;
                        else
                            phase <= SEQ_WRITE;
                    end
                end

                SLOT_READ: begin
                    if (rd_start)
                        launched <= 1'b1;
                    if (slot_fire)
                        write_count <= write_count + 1'b1;
                    if (slot_fire && write_count == 3'd4) begin
                        write_count <= '0;
                        launched <= 1'b0;
                        phase <= SLOT_ZERO;
                    end
                end

                SLOT_ZERO: begin
                    if (wr_start)
                        launched <= 1'b1;
                    if (wr_fire)
                        write_count <= write_count + 1'b1;
                    if (launched && write_count == 3'd5) begin
                        write_count <= '0;
                        launched <= 1'b0;
                        phase <= SLOT_DRAIN;
                    end
                end

                SLOT_DRAIN: begin
                    if (!wr_busy)
                        phase <= SLOT_WRITE;
                end

                SLOT_WRITE: begin
                    launched <= 1'b1;
                    if (ks_req && ks_gnt)
                        write_count <= write_count + 1'b1;
                    if (ks_req && ks_gnt && write_count == 3'd4) begin
                        write_count <= '0;
                        phase <= SEQ_WRITE;
                        launched <= 1'b0;
                    end
                end

                // The increment takes two steps of 32 bits to keep the carry chain short.
                SEQ_WRITE: begin
                    launched <= 1'b1;
                    if (write_count != 3'd2)
                        write_count <= write_count + 1'b1;
                    if (write_count == 3'd0)
                        seq_carry <= &seq_number[31:0];
                    if (ks_req && ks_gnt)
                        phase <= FINISH;
                end

                FINISH: begin
                    phase <= IDLE;
                    launched <= 1'b0;
                end

                default: phase <= IDLE;
            endcase
        end
    end

    // RESULT
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            used_prev <= 1'b0;
        else if (phase == IDLE && cmd_start)
            used_prev <= 1'b0;
        else if (phase == FINISH)
            used_prev <= use_prev && (status == STATUS_OK);
    end

    assign cmd_busy = (phase != IDLE);
    assign cmd_done = (phase == FINISH);
    assign cmd_status = status;
    assign prev_discard = (phase == FINISH) && decrypt && (status == STATUS_OK) && prev_allowed && !use_prev;
    assign slot_clear = (phase == SLOT_WRITE) && !launched;
    assign slot_set = (phase == SEQ_WRITE) && slot_enable && !launched;

    // KEY REGISTERS
    always_ff @(posedge key_clk or negedge rst_n) begin
        if (!rst_n)
            group_words <= '0;
        else if (wipe)
            group_words <= '0;
        else
            group_words <= {seq_number, group_words[383:64]};
    end

    // Words pass through the sequence register on their way in, so it ends with word 6.
    always_ff @(posedge seq_clk or negedge rst_n) begin
        if (!rst_n)
            seq_number <= '0;
        else if (wipe)
            seq_number <= '0;
        else if (phase == KEY_READ)
            seq_number <= ks_rdata;
        else if (write_count == 3'd0)
            seq_number[31:0] <= seq_number[31:0] + 32'd1;
        else
            seq_number[63:32] <= seq_number[63:32] + {31'h0, seq_carry};
    end

    always_ff @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n)
            hash_mask <= '0;
        else if (wipe)
            hash_mask <= '0;
        else
            hash_mask <= aes_out;
    end

    // KEYSTREAM CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_left <= '0;
            stream_running <= 1'b0;
            result_held <= 1'b0;
            counter <= '0;
        end else if (wipe) begin
            stream_left <= '0;
            stream_running <= 1'b0;
            result_held <= 1'b0;
            counter <= '0;
        end else begin
            if ((phase == MASK && aes_done && !decrypt) || (phase == CHECK && tag_match)) begin
                stream_left <= (text_length + 13'd15) >> 4;
                counter <= 32'd2;
            end else if (phase == HASH_KEY && !launched) begin
                counter <= 32'd1;
            end else if (stream_start) begin
                stream_left <= stream_left - 1'b1;
                counter <= counter + 1'b1;
            end

            if (stream_start)
                stream_running <= 1'b1;
            else if (aes_done)
                stream_running <= 1'b0;

            if (consume)
                result_held <= 1'b0;
            else if (aes_done && stream_running)
                result_held <= 1'b1;
        end
    end

    // BLOCK REGISTER
    logic tag_load;

    assign tag_load = (phase == TAG_WRITE) && wr_start;
    assign block_enable = rd_fire || consume || tag_load || wipe || (phase == CHECK);

    always_ff @(posedge block_clk or negedge rst_n) begin
        if (!rst_n)
            text_block <= '0;
        else if (wipe || phase == CHECK)
            text_block <= '0;
        else if (tag_load)
            text_block <= expected_tag;
        else if (consume)
            text_block <= combined;
        else if (rd_fire && !fill)
            text_block <= {64'h0, rd_data};
        else if (rd_fire)
            text_block[127:64] <= rd_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_full <= 1'b0;
            fill <= 1'b0;
            region_left <= '0;
            block_valid <= '0;
            block_need_two <= 1'b0;
            writing <= 1'b0;
            write_second <= 1'b0;
            write_need_two <= 1'b0;
        end else if (wipe || phase == CHECK) begin
            block_full <= 1'b0;
            fill <= 1'b0;
            region_left <= '0;
            block_valid <= '0;
            block_need_two <= 1'b0;
            writing <= 1'b0;
            write_second <= 1'b0;
            write_need_two <= 1'b0;
        end else begin
            if (rd_start)
                region_left <= rd_length;

            // assembly
            if (rd_fire) begin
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
            end else if (ghash_start && (phase == AAD || (phase == TEXT && !writing_pass))) begin
                block_full <= 1'b0;
            end

            // keystream applied, block goes out
            if (consume) begin
                block_full <= 1'b0;
                writing <= 1'b1;
                write_second <= 1'b0;
                write_need_two <= block_need_two;
            end else if (tag_load) begin
                writing <= 1'b1;
                write_second <= 1'b0;
                write_need_two <= 1'b1;
            end else if (wr_fire) begin
                if (write_second || !write_need_two)
                    writing <= 1'b0;
                write_second <= !write_second;
            end
        end
    end

    // SLOT REGISTER
    logic slot_shift;

    assign slot_shift = (phase == SLOT_WRITE) && ks_req && ks_gnt;
    assign capture_enable = slot_fire || slot_shift || wipe;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n)
            capture <= '0;
        else if (wipe)
            capture <= '0;
        else if (slot_shift)
            capture <= {64'h0, capture[319:64]};
        else
            capture <= {rd_data, capture[319:64]};
    end

endmodule
