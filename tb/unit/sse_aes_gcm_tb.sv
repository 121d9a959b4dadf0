// Unit testbench of sse_aes_gcm, checked against AESGCM results prepared in Python.
module sse_aes_gcm_tb;

    parameter int NSBOX = 8;

    // Block cycles of the core's lookup schedule. The lookups of a round wait for the round
    // before, so at 7, 9 and 11 to 16 S-boxes these exceed ceil(276 / NSBOX) + 1.
    function automatic int schedule_cycles(int sboxes);
        case (sboxes)
            4: return 70;
            5: return 57;
            6: return 47;
            7: return 43;
            8: return 36;
            9: return 33;
            10, 11, 12, 13, 14, 15: return 29;
            16: return 22;
            default: return 0;
        endcase
    endfunction

    localparam int BLOCK_CYCLES = schedule_cycles(NSBOX);
    localparam int MAX_CASES = 64;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    longint cycle = 0;

    always #5 clk = !clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic        cmd_start = 1'b0;
    logic        cmd_decrypt = 1'b0;
    logic        cmd_session = 1'b0;
    logic        cmd_direction = 1'b0;
    logic [1:0]  cmd_bank = 2'd0;
    logic [11:0] cmd_aad_length = '0;
    logic [12:0] cmd_text_length = '0;
    logic        cmd_slot_enable = 1'b0;
    logic [11:0] cmd_slot_offset = '0;
    logic [1:0]  cmd_slot = 2'd0;
    logic        prev_valid = 1'b0;
    logic        cmd_busy;
    logic        cmd_done;
    logic [3:0]  cmd_status;
    logic        used_prev;
    logic        prev_discard;
    logic        slot_clear;
    logic        slot_set;
    logic        rd_start;
    logic [1:0]  rd_bank;
    logic [11:0] rd_offset;
    logic [12:0] rd_length;
    logic        rd_ready;
    logic        rd_valid;
    logic [63:0] rd_data;
    logic        rd_last;
    logic        rd_busy;
    logic        wr_start;
    logic [1:0]  wr_bank;
    logic [11:0] wr_offset;
    logic [12:0] wr_length;
    logic        wr_valid;
    logic [63:0] wr_data;
    logic        wr_ready;
    logic        wr_busy;
    logic        ks_req;
    logic        ks_write;
    logic [7:0]  ks_addr;
    logic [63:0] ks_wdata;
    logic        ks_lock;
    logic        ks_gnt;
    logic        ks_rvalid;
    logic [63:0] ks_rdata;

    sse_aes_gcm #(
        .NSBOX (NSBOX)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_enable     (1'b0),
        .cmd_start       (cmd_start),
        .cmd_decrypt     (cmd_decrypt),
        .cmd_session     (cmd_session),
        .cmd_direction   (cmd_direction),
        .cmd_bank        (cmd_bank),
        .cmd_aad_length  (cmd_aad_length),
        .cmd_text_length (cmd_text_length),
        .cmd_slot_enable (cmd_slot_enable),
        .cmd_slot_offset (cmd_slot_offset),
        .cmd_slot        (cmd_slot),
        .prev_valid      (prev_valid),
        .cmd_busy        (cmd_busy),
        .cmd_done        (cmd_done),
        .cmd_status      (cmd_status),
        .used_prev       (used_prev),
        .prev_discard    (prev_discard),
        .slot_clear      (slot_clear),
        .slot_set        (slot_set),
        .rd_start        (rd_start),
        .rd_bank         (rd_bank),
        .rd_offset       (rd_offset),
        .rd_length       (rd_length),
        .rd_ready        (rd_ready),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .rd_last         (rd_last),
        .rd_busy         (rd_busy),
        .wr_start        (wr_start),
        .wr_bank         (wr_bank),
        .wr_offset       (wr_offset),
        .wr_length       (wr_length),
        .wr_valid        (wr_valid),
        .wr_data         (wr_data),
        .wr_ready        (wr_ready),
        .wr_busy         (wr_busy),
        .ks_req          (ks_req),
        .ks_write        (ks_write),
        .ks_addr         (ks_addr),
        .ks_wdata        (ks_wdata),
        .ks_lock         (ks_lock),
        .ks_gnt          (ks_gnt),
        .ks_rvalid       (ks_rvalid),
        .ks_rdata        (ks_rdata)
    );

    int errors = 0;

    task automatic fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    // BANK MODEL
    logic [7:0] bank_mem [4][4096];
    logic       stall = 1'b0;
    logic       read_stall;
    logic       write_stall;
    logic       grant_stall;

    always @(posedge clk) begin
        read_stall <= stall && ($urandom_range(3) == 0);
        write_stall <= stall && ($urandom_range(3) == 0);
        grant_stall <= stall && ($urandom_range(2) == 0);
    end

    logic        read_active = 1'b0;
    logic [1:0]  read_bank;
    int          read_position;
    int          read_end;

    assign rd_busy = read_active;
    assign rd_valid = read_active && !read_stall;
    assign rd_last = (read_position + 8 >= read_end);

    always_comb begin
        for (int i = 0; i < 8; i++)
            rd_data[8*i +: 8] = (read_position + i < read_end) ? bank_mem[read_bank][(read_position + i) % 4096] : 8'h00;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_active <= 1'b0;
        end else if (rd_start) begin
            if (read_active)
                fail("rd_start while the read stream is busy");
            if (rd_length == 0 || rd_offset + rd_length > 4096)
                fail($sformatf("bad read range %0d %0d", rd_offset, rd_length));
            read_active <= 1'b1;
            read_bank <= rd_bank;
            read_position <= rd_offset;
            read_end <= rd_offset + rd_length;
        end else if (rd_valid && rd_ready) begin
            read_position <= read_position + 8;
            if (rd_last)
                read_active <= 1'b0;
        end
    end

    logic        write_active = 1'b0;
    logic [1:0]  write_bank;
    int          write_position;
    int          write_end;
    int          write_tail = 0;

    assign wr_ready = write_active && !write_stall;
    assign wr_busy = write_active || (write_tail != 0);

    // SLOT WRITE GUARD
    // Every bank write into the slot range of a decrypt with a slot must carry zeros.
    logic       guard_on = 1'b0;
    logic [1:0] guard_bank;
    int         guard_start;

    always @(posedge clk) begin
        if (guard_on && wr_valid && wr_ready && write_bank == guard_bank)
            for (int i = 0; i < 8; i++)
                if (write_position + i < write_end && write_position + i >= guard_start
                    && write_position + i < guard_start + 40 && wr_data[8*i +: 8] != 8'h00) begin
                    fail($sformatf("slot byte %0d written to the bank as %02x", write_position + i - guard_start,
                                   wr_data[8*i +: 8]));
                    break;
                end
    end

    always @(posedge clk) begin
        if (write_tail != 0)
            write_tail <= write_tail - 1;
        if (!rst_n) begin
            write_active <= 1'b0;
            write_tail <= 0;
        end else if (wr_start) begin
            if (wr_busy)
                fail("wr_start while the write stream is busy");
            if (wr_length == 0 || wr_offset + wr_length > 4096)
                fail($sformatf("bad write range %0d %0d", wr_offset, wr_length));
            write_active <= 1'b1;
            write_bank <= wr_bank;
            write_position <= wr_offset;
            write_end <= wr_offset + wr_length;
        end else if (wr_valid && wr_ready) begin
            for (int i = 0; i < 8; i++)
                if (write_position + i < write_end)
                    bank_mem[write_bank][write_position + i] <= wr_data[8*i +: 8];
            write_position <= write_position + 8;
            if (write_position + 8 >= write_end) begin
                write_active <= 1'b0;
                write_tail <= 2;
            end
        end
        if (wr_valid && !write_active)
            fail("wr_valid without a write stream");
    end

    // KEY STORE MODEL
    logic [63:0] store_mem [256];
    logic        locked = 1'b0;
    logic [1:0]  read_pipe_valid = '0;
    logic [63:0] read_pipe_data [2];
    int          slot_writes = 0;
    longint      slot_clear_cycle;
    longint      slot_set_cycle;
    longint      first_slot_write;
    longint      last_slot_write;
    int          slot_clear_count = 0;
    int          slot_set_count = 0;
    int          discard_count = 0;

    assign ks_gnt = ks_req && (locked || !grant_stall);
    assign ks_rvalid = read_pipe_valid[1];
    assign ks_rdata = read_pipe_data[1];

    always @(posedge clk) begin
        locked <= rst_n && ks_req && ks_gnt && ks_lock;
        read_pipe_valid <= rst_n ? {read_pipe_valid[0], ks_req && ks_gnt && !ks_write} : 2'b00;
        read_pipe_data[0] <= store_mem[ks_addr];
        read_pipe_data[1] <= read_pipe_data[0];
        if (ks_req && ks_gnt && ks_write) begin
            store_mem[ks_addr] <= ks_wdata;
            if (ks_addr >= 8'he0) begin
                if (slot_writes == 0)
                    first_slot_write = cycle;
                last_slot_write = cycle;
                slot_writes++;
            end
        end
        if (slot_clear) begin
            slot_clear_count++;
            slot_clear_cycle = cycle;
        end
        if (slot_set) begin
            slot_set_count++;
            slot_set_cycle = cycle;
        end
        if (prev_discard)
            discard_count++;
    end

    // CIPHER PERIOD
    longint last_cipher_done = 0;
    int     cipher_done_count = 0;
    int     period_good = 0;
    int     period_bad = 0;

    always @(posedge clk) begin
        if (dut.u_core.done) begin
            cipher_done_count++;
            if (cipher_done_count > 3) begin
                if (cycle - last_cipher_done == BLOCK_CYCLES)
                    period_good++;
                else
                    period_bad++;
            end
            last_cipher_done = cycle;
        end
    end

    // KEY MATERIAL CHECK
    task automatic check_wiped(string name);
        logic left;
        left = dut.cipher_key != '0 || dut.iv != '0 || dut.seq_number != '0 || dut.group_words != '0
            || dut.hash_mask != '0 || dut.keystream != '0 || dut.text_block != '0 || dut.beat != '0
            || dut.capture != '0 || dut.ks_wdata != '0 || dut.wr_data != '0 || dut.write_high != '0
            || dut.u_core.state != '0 || dut.u_core.round_key[0] != '0 || dut.u_core.round_key[1] != '0
            || dut.u_ghash.hash_key != '0 || dut.u_ghash.accumulator != '0 || dut.u_ghash.operand != '0;
        for (int i = 0; i < NSBOX; i++)
            left |= (dut.u_core.sbox_in[i] != '0);
        if (left)
            fail({name, ": key material left after the command"});
    endtask

    // KEYSTREAM WIPE
    // The keystream register keeps the last counter block after the text pass, and only the
    // wipe in FINISH clears it, so it must read zero from the cycle after cmd_done until the
    // next start. Commands that never loaded a keystream are not counted.
    bit keystream_loaded = 1'b0;
    bit keystream_idle = 1'b0;
    int keystream_commands = 0;
    int keystream_idle_cycles = 0;

    always @(posedge clk) begin
        if (keystream_idle) begin
            keystream_idle_cycles++;
            if (dut.keystream != '0 || dut.keystream_full) begin
                fail("keystream left after the command");
                keystream_idle = 1'b0;
            end
        end
        if (!rst_n)
            keystream_loaded = 1'b0;
        if (cmd_busy && dut.keystream != '0)
            keystream_loaded = 1'b1;
        if (cmd_done) begin
            if (keystream_loaded)
                keystream_commands++;
            keystream_loaded = 1'b0;
            keystream_idle = 1'b1;
        end else if (cmd_start) begin
            keystream_idle = 1'b0;
        end
    end

    // CASES
    logic [127:0] cases [MAX_CASES];
    logic [63:0]  image [512];
    logic [63:0]  expected_store [256];
    logic [63:0]  expected_bank [512];
    string        directory;
    longint       timed_cycles [4];
    longint       case_cycles;

    task automatic load_case(int index);
        logic [127:0] descriptor;
        logic [1:0]   bank;
        descriptor = cases[index];
        bank = descriptor[57:56];

        $readmemh($sformatf("%s/bank_in_%0d.hex", directory, index), image);
        for (int w = 0; w < 512; w++)
            for (int i = 0; i < 8; i++)
                bank_mem[bank][8*w+i] = image[w][8*i +: 8];
        $readmemh($sformatf("%s/store_in_%0d.hex", directory, index), store_mem);
        $readmemh($sformatf("%s/bank_out_%0d.hex", directory, index), expected_bank);
        $readmemh($sformatf("%s/store_out_%0d.hex", directory, index), expected_store);
        slot_writes = 0;
        slot_clear_count = 0;
        slot_set_count = 0;
        discard_count = 0;
        stall = descriptor[60];
        guard_on = descriptor[58] && descriptor[52];
        guard_bank = bank;
        guard_start = int'(descriptor[43:32]);
    endtask

    task automatic start_command(logic [127:0] descriptor);
        @(negedge clk);
        cmd_start = 1'b1;
        cmd_aad_length = descriptor[11:0];
        cmd_text_length = descriptor[28:16];
        cmd_slot_offset = descriptor[43:32];
        cmd_slot = descriptor[49:48];
        cmd_decrypt = descriptor[52];
        cmd_session = descriptor[53];
        cmd_direction = descriptor[54];
        cmd_bank = descriptor[57:56];
        cmd_slot_enable = descriptor[58];
        prev_valid = descriptor[59];
        @(negedge clk);
        cmd_start = 1'b0;
    endtask

    task automatic run_case(int index);
        logic [127:0] descriptor;
        logic [1:0]   bank;
        longint       start_cycle;
        int           case_errors;
        logic [3:0]   expected_status;
        descriptor = cases[index];
        case_errors = errors;
        bank = descriptor[57:56];

        load_case(index);
        start_cycle = cycle + 1;
        start_command(descriptor);

        while (!cmd_done) begin
            @(negedge clk);
            if (cycle - start_cycle > 200000) begin
                fail("command did not finish");
                break;
            end
        end

        expected_status = descriptor[67:64];
        if (cmd_status != expected_status)
            fail($sformatf("status %0d expected %0d", cmd_status, expected_status));
        if (descriptor[72 +: 2] != 0)
            timed_cycles[descriptor[72 +: 2]] = cycle - start_cycle;
        @(negedge clk);
        if (cmd_busy)
            fail("busy after done");
        if (used_prev != descriptor[68])
            fail($sformatf("used_prev %0d expected %0d", used_prev, descriptor[68]));
        if (discard_count != int'(descriptor[69]))
            fail($sformatf("prev_discard pulses %0d expected %0d", discard_count, descriptor[69]));
        if (descriptor[70]) begin
            if (slot_clear_count != 1 || slot_set_count != 1 || slot_writes != 5)
                fail($sformatf("slot events clear %0d set %0d writes %0d", slot_clear_count, slot_set_count,
                               slot_writes));
            else if (!(slot_clear_cycle < first_slot_write && slot_set_cycle > last_slot_write))
                fail("slot valid events out of order with the slot writes");
        end else if (slot_clear_count != 0 || slot_set_count != 0 || slot_writes != 0) begin
            fail("slot touched");
        end
        check_wiped($sformatf("case %0d", index));

        repeat (4) @(negedge clk);
        for (int w = 0; w < 512; w++)
            for (int i = 0; i < 8; i++)
                if (bank_mem[bank][8*w+i] != expected_bank[w][8*i +: 8]) begin
                    fail($sformatf("bank byte %0d is %02x expected %02x", 8*w+i, bank_mem[bank][8*w+i],
                                   expected_bank[w][8*i +: 8]));
                    w = 512;
                    break;
                end
        for (int w = 0; w < 256; w++)
            if (store_mem[w] != expected_store[w]) begin
                fail($sformatf("store word %02x is %016x expected %016x", w, store_mem[w], expected_store[w]));
                break;
            end
        case_cycles = cycle - start_cycle;
        $display("%s case %0d (%0d cycles)", (errors == case_errors) ? "PASS" : "FAIL", index, case_cycles);
    endtask

    // RESET SWEEP
    // The command runs again with the core reset asserted at points spread over its length. After
    // the reset every byte of the slot range must still hold its ciphertext or zero.
    task automatic run_reset_sweep(int index, longint length);
        logic [127:0] descriptor;
        logic [1:0]   bank;
        int           slot_start;
        longint       position;
        int           case_errors;
        logic [7:0]   cipher_byte;
        descriptor = cases[index];
        bank = descriptor[57:56];
        slot_start = int'(descriptor[43:32]);

        for (int step = 1; step <= 13; step++) begin
            case_errors = errors;
            position = (step == 13) ? length - 2 : length * step / 13;
            load_case(index);
            start_command(descriptor);
            for (longint c = 1; c < position && !cmd_done; c++)
                @(negedge clk);

            rst_n = 1'b0;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            repeat (2) @(negedge clk);

            if (cmd_busy)
                fail("busy after the reset");
            check_wiped($sformatf("case %0d reset at %0d", index, position));
            for (int j = 0; j < 40; j++) begin
                cipher_byte = image[(slot_start + j) / 8][8*((slot_start + j) % 8) +: 8];
                if (bank_mem[bank][slot_start + j] != cipher_byte && bank_mem[bank][slot_start + j] != 8'h00) begin
                    fail($sformatf("slot byte %0d is %02x after the reset, not the ciphertext %02x or zero", j,
                                   bank_mem[bank][slot_start + j], cipher_byte));
                    break;
                end
            end
            $display("%s case %0d reset at cycle %0d of %0d", (errors == case_errors) ? "PASS" : "FAIL", index,
                     position, length);
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", directory))
            directory = "cases";
        for (int i = 0; i < MAX_CASES; i++)
            cases[i] = '0;
        $readmemh({directory, "/cases.hex"}, cases);

        #2 rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        for (int index = 0; index < MAX_CASES && cases[index][127]; index++) begin
            run_case(index);
            if (cases[index][75])
                run_reset_sweep(index, case_cycles);
        end

        $display("cipher period %0d cycles expected: %0d blocks on time, %0d late", BLOCK_CYCLES, period_good,
                 period_bad);
        if (timed_cycles[1] != 0 && timed_cycles[2] != 0) begin
            longint figure;
            figure = (timed_cycles[2] - timed_cycles[1]) / 240;
            $display("FIGURE gcm_block_cycles %0d", figure);
            if ((timed_cycles[2] - timed_cycles[1]) != 240 * BLOCK_CYCLES)
                fail($sformatf("block cost %0d/240 cycles, expected %0d", timed_cycles[2] - timed_cycles[1],
                               BLOCK_CYCLES));
        end else begin
            fail("timed cases missing");
        end
        if (period_good < 400)
            fail("too few counter blocks ran back to back");
        $display("keystream wipe checked after %0d commands, %0d idle cycles", keystream_commands,
                 keystream_idle_cycles);
        if (keystream_commands < 20)
            fail("too few commands loaded a keystream");
        $display("%s: %0d errors", (errors == 0) ? "TEST PASSED" : "TEST FAILED", errors);
        $finish;
    end

endmodule
