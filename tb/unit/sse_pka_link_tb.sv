// Unit testbench for the accelerator link with the store, a bank model and an accelerator model.
`timescale 1ns/1ps

module sse_pka_link_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sweep_done;

  always #5 clk = !clk;

  // LANE COMMAND
  logic        cmd_start = 1'b0;
  logic [7:0]  cmd_opcode = '0;
  logic        cmd_session = 1'b0;
  logic [1:0]  cmd_rx_bank = '0;
  logic [11:0] cmd_rx_offset = '0;
  logic [1:0]  cmd_tx_bank = '0;
  logic [11:0] cmd_tx_offset = '0;
  logic        cmd_busy;
  logic        cmd_done;
  logic [3:0]  cmd_status;
  logic        outstanding;
  logic        discard;

  // STREAMS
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

  // STORE PORTS
  logic        ks_req, ks_write, ks_lock, ks_gnt, ks_rvalid;
  logic [7:0]  ks_addr;
  logic [63:0] ks_wdata, ks_rdata;
  logic        cs_req, cs_write, cs_lock, cs_gnt, cs_rvalid;
  logic [7:0]  cs_addr;
  logic [63:0] cs_wdata, cs_rdata;

  logic        bk_req [3];              // key store agents 0, 1, 3 of the bench
  logic        bk_write [3];
  logic [7:0]  bk_addr [3];
  logic [63:0] bk_wdata [3];
  logic        bk_lock [3];
  logic        bk_gnt [3];
  logic        bk_rvalid [3];
  logic [63:0] bk_rdata [3];
  logic        bc_req, bc_write, bc_lock, bc_gnt, bc_rvalid;
  logic [7:0]  bc_addr;
  logic [63:0] bc_wdata, bc_rdata;

  // ACCELERATOR PORTS
  logic        pka_req_valid;
  logic        pka_req_ready = 1'b0;
  logic [63:0] pka_req_data;
  logic        pka_req_last;
  logic        pka_rsp_valid = 1'b0;
  logic        pka_rsp_ready;
  logic [63:0] pka_rsp_data = '0;
  logic        pka_rsp_last = 1'b0;

  sse_pka_link dut (.*);

  sse_store u_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (1'b0),
    .sweep_done (sweep_done),
    .ks0_req (bk_req[0]), .ks0_write (bk_write[0]), .ks0_addr (bk_addr[0]), .ks0_wdata (bk_wdata[0]),
    .ks0_lock (bk_lock[0]), .ks0_gnt (bk_gnt[0]), .ks0_rvalid (bk_rvalid[0]), .ks0_rdata (bk_rdata[0]),
    .ks1_req (bk_req[1]), .ks1_write (bk_write[1]), .ks1_addr (bk_addr[1]), .ks1_wdata (bk_wdata[1]),
    .ks1_lock (bk_lock[1]), .ks1_gnt (bk_gnt[1]), .ks1_rvalid (bk_rvalid[1]), .ks1_rdata (bk_rdata[1]),
    .ks2_req (ks_req), .ks2_write (ks_write), .ks2_addr (ks_addr), .ks2_wdata (ks_wdata),
    .ks2_lock (ks_lock), .ks2_gnt (ks_gnt), .ks2_rvalid (ks_rvalid), .ks2_rdata (ks_rdata),
    .ks3_req (bk_req[2]), .ks3_write (bk_write[2]), .ks3_addr (bk_addr[2]), .ks3_wdata (bk_wdata[2]),
    .ks3_lock (bk_lock[2]), .ks3_gnt (bk_gnt[2]), .ks3_rvalid (bk_rvalid[2]), .ks3_rdata (bk_rdata[2]),
    .cs0_req (bc_req), .cs0_write (bc_write), .cs0_addr (bc_addr), .cs0_wdata (bc_wdata),
    .cs0_lock (bc_lock), .cs0_gnt (bc_gnt), .cs0_rvalid (bc_rvalid), .cs0_rdata (bc_rdata),
    .cs1_req (cs_req), .cs1_write (cs_write), .cs1_addr (cs_addr), .cs1_wdata (cs_wdata),
    .cs1_lock (cs_lock), .cs1_gnt (cs_gnt), .cs1_rvalid (cs_rvalid), .cs1_rdata (cs_rdata)
  );

  int  errors = 0;
  int  discards = 0;
  int  stall_percent = 30;

  task automatic fail(string message);
    errors++;
    if (errors < 30) $display("FAIL %0t: %s", $time, message);
  endtask

  // BANK MODEL
  logic [7:0] bank [4][4096];
  logic       rd_active = 1'b0;
  int         rd_position;
  int         rd_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_busy <= 1'b0;
      rd_active = 1'b0;
      rd_data <= '0;
      rd_last <= 1'b0;
    end else begin
      if (rd_start) begin
        if (rd_busy) fail("rd_start while busy");
        rd_active = 1'b1;
        rd_busy <= 1'b1;
        rd_position = int'(rd_offset);
        rd_end = int'(rd_offset) + int'(rd_length);
      end else if (rd_valid && rd_ready) begin
        rd_position += 8;
        if (rd_last) begin
          rd_active = 1'b0;
          rd_busy <= 1'b0;
        end
      end
      if (!rd_valid || rd_ready || rd_start) begin
        rd_valid <= 1'b0;
        if (rd_active && $urandom_range(0, 99) >= stall_percent) begin
          logic [63:0] word;
          for (int b = 0; b < 8; b++)
            word[8*b +: 8] = rd_position + b < rd_end ? bank[rd_bank][rd_position + b] : 8'd0;
          rd_valid <= 1'b1;
          rd_data <= word;
          rd_last <= rd_position + 8 >= rd_end;
        end
      end
    end
  end

  logic wr_active = 1'b0;
  int   wr_position;
  int   wr_end;
  int   wr_tail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
      wr_busy <= 1'b0;
      wr_active = 1'b0;
      wr_tail = 0;
    end else begin
      if (wr_start) begin
        if (wr_busy) fail("wr_start while busy");
        wr_active = 1'b1;
        wr_busy <= 1'b1;
        wr_position = int'(wr_offset);
        wr_end = int'(wr_offset) + int'(wr_length);
      end else if (wr_valid && wr_ready) begin
        for (int b = 0; b < 8; b++)
          if (wr_position + b < wr_end) bank[wr_bank][wr_position + b] = wr_data[8*b +: 8];
        wr_position += 8;
        if (wr_position >= wr_end) begin
          wr_active = 1'b0;
          wr_tail = 3;
        end
      end
      if (wr_tail > 0) begin
        wr_tail--;
        if (wr_tail == 0) wr_busy <= 1'b0;
      end
      wr_ready <= wr_active && $urandom_range(0, 99) >= stall_percent;
    end
  end

  // BACKGROUND STORE TRAFFIC
  // Locked read groups on the key store and the context store, so staging
  // writes meet held groups.
  bit   background = 1'b0;
  bit   pause = 1'b0;
  bit   directed = 1'b0;
  int   bk_left [3];
  int   bc_left;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int agent = 0; agent < 3; agent++) begin
        bk_req[agent] <= 1'b0;
        bk_left[agent] = 0;
      end
      bc_left = 0;
      if (!directed) bc_req <= 1'b0;
    end else begin
      for (int agent = 1; agent < 3; agent++) begin
        if (bk_req[agent] && bk_gnt[agent]) begin
          bk_left[agent]--;
          bk_addr[agent] <= bk_addr[agent] + 8'd1;
          bk_lock[agent] <= bk_left[agent] > 1;
          if (bk_left[agent] == 0) bk_req[agent] <= 1'b0;
        end else if (!bk_req[agent] && background && $urandom_range(0, 9) < 3) begin
          bk_req[agent] <= 1'b1;
          bk_write[agent] <= 1'b0;
          bk_lock[agent] <= 1'b1;
          bk_addr[agent] <= 8'($urandom_range(0, 31) * 8);
          bk_left[agent] = 8;
        end
      end
      if (!directed) begin
        if (bc_req && bc_gnt) begin
          bc_left--;
          bc_addr <= bc_addr + 8'd1;
          bc_lock <= bc_left > 1;
          if (bc_left == 0) bc_req <= 1'b0;
        end else if (!bc_req && background && !pause && $urandom_range(0, 9) < 4) begin
          bc_req <= 1'b1;
          bc_write <= 1'b0;
          bc_lock <= 1'b1;
          bc_addr <= 8'($urandom_range(0, 15) * 8);
          bc_left = 8;
        end
      end
    end
  end

  initial begin
    for (int agent = 0; agent < 3; agent++) begin
      bk_req[agent] = 1'b0;
      bk_write[agent] = 1'b0;
      bk_addr[agent] = '0;
      bk_wdata[agent] = '0;
      bk_lock[agent] = 1'b0;
    end
    bc_req = 1'b0;
    bc_write = 1'b0;
    bc_addr = '0;
    bc_wdata = '0;
    bc_lock = 1'b0;
  end

  // directed accesses through key store agent 0 and context store agent 0
  task automatic key_write(logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    bk_req[0] = 1'b1; bk_write[0] = 1'b1; bk_addr[0] = address; bk_wdata[0] = data;
    do @(posedge clk); while (!bk_gnt[0]);
    #1 bk_req[0] = 1'b0;
  endtask

  task automatic key_read(logic [7:0] address, output logic [63:0] data);
    @(negedge clk);
    bk_req[0] = 1'b1; bk_write[0] = 1'b0; bk_addr[0] = address;
    do @(posedge clk); while (!bk_gnt[0]);
    #1 bk_req[0] = 1'b0;
    do @(posedge clk); while (!bk_rvalid[0]);
    data = bk_rdata[0];
  endtask

  task automatic ctx_write(logic [7:0] address, logic [63:0] data);
    pause = 1'b1;
    @(negedge clk);
    while (bc_req) @(negedge clk);
    directed = 1'b1;
    bc_req = 1'b1; bc_write = 1'b1; bc_addr = address; bc_wdata = data; bc_lock = 1'b0;
    do @(posedge clk); while (!bc_gnt);
    #1 bc_req = 1'b0;
    directed = 1'b0;
    pause = 1'b0;
  endtask

  // ACCELERATOR MODEL
  logic [63:0] request_beats [$];
  int          request_cycles [$];
  int          last_cycles [$];
  int          clock_count = 0;
  int          requests_seen = 0;
  bit          request_complete = 1'b0;
  bit          ready_blocked = 1'b0;

  always @(posedge clk) begin
    clock_count++;
    if (rst_n && pka_req_valid && pka_req_ready) begin
      request_beats.push_back(pka_req_data);
      request_cycles.push_back(clock_count);
      if (pka_req_last) begin
        requests_seen++;
        request_complete = 1'b1;
      end
    end
    pka_req_ready <= !ready_blocked && $urandom_range(0, 99) >= stall_percent;
  end

  // port protocol: held request beats, ready high out of reset
  logic        held_valid = 1'b0;
  logic [64:0] held_beat;
  logic        rst_seen = 1'b0;
  int          skid_full = 0;

  always @(posedge clk) begin
    if (dut.req_skid_valid) skid_full++;
    if (rst_n && held_valid && !(pka_req_valid && {pka_req_last, pka_req_data} == held_beat))
      fail("request beat dropped or changed before ready");
    held_valid <= rst_n && pka_req_valid && !pka_req_ready;
    held_beat <= {pka_req_last, pka_req_data};
    if (rst_n && rst_seen && !pka_rsp_ready) fail("pka_rsp_ready low out of reset");
    if (!rst_n && (pka_req_valid || pka_rsp_ready)) fail("accelerator port active in reset");
    rst_seen <= rst_n;
    if (discard) discards++;
  end

  // KEY STORE WRITE MONITOR
  bit          key_watch = 1'b0;
  logic [71:0] key_writes [$];
  int          key_waits = 0;
  int          key_lock_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && key_watch) begin
      if (ks_req && ks_write && ks_gnt) key_writes.push_back({ks_addr, ks_wdata});
      if (ks_req && ks_write && !ks_gnt
          && ((ks_addr >= 8'h42 && ks_addr <= 8'h47) || (ks_addr >= 8'hB2 && ks_addr <= 8'hB7)))
        key_waits++;
      if (ks_lock) key_lock_cycles++;
    end
  end

  task automatic send_response(logic [63:0] beats [$], int last_at);
    for (int i = 0; i < beats.size(); i++) begin
      @(negedge clk);
      while ($urandom_range(0, 99) < stall_percent) begin
        pka_rsp_valid = 1'b0;
        @(negedge clk);
      end
      pka_rsp_valid = 1'b1;
      pka_rsp_data = beats[i];
      pka_rsp_last = i == last_at;
      do @(posedge clk); while (!pka_rsp_ready);
    end
    @(negedge clk);
    pka_rsp_valid = 1'b0;
    pka_rsp_last = 1'b0;
  endtask

  // COMMAND TASKS
  function automatic logic [63:0] header(int op, logic [15:0] number);
    return {32'd0, number, 8'd0, 8'(op)};
  endfunction

  // off the clock edges, so the port checks do not race the reset
  task automatic reset_core;
    #($urandom_range(1, 9) + 0.3);
    rst_n = 1'b0;
    pka_rsp_valid = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (sweep_done);
    @(negedge clk);
  endtask

  task automatic wait_request(output logic [63:0] beats [$]);
    int timeout;
    timeout = 0;
    while (!request_complete && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    if (!request_complete) fail("request never completed");
    #1;
    beats = request_beats;
    last_cycles = request_cycles;
    request_beats.delete();
    request_cycles.delete();
    request_complete = 1'b0;
  endtask

  task automatic start(logic [7:0] opcode, logic session, logic [1:0] rx_bank, logic [11:0] rx_offset,
                       logic [1:0] tx_bank, logic [11:0] tx_offset);
    @(negedge clk);
    if (cmd_busy) fail("lane busy at start");
    cmd_opcode = opcode;
    cmd_session = session;
    cmd_rx_bank = rx_bank;
    cmd_rx_offset = rx_offset;
    cmd_tx_bank = tx_bank;
    cmd_tx_offset = tx_offset;
    cmd_start = 1'b1;
    @(negedge clk);
    cmd_start = 1'b0;
  endtask

  task automatic wait_done(logic [3:0] status);
    int timeout;
    timeout = 0;
    while (!cmd_done && timeout < 5000) begin
      @(posedge clk);
      #1;
      timeout++;
    end
    if (!cmd_done) fail("command never finished");
    else if (cmd_status !== status) fail($sformatf("status %0d expected %0d", cmd_status, status));
    @(negedge clk);
    if (cmd_busy) fail("busy after done");
  endtask

  function automatic logic [63:0] bank_word(int b, int offset);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) word[8*i +: 8] = bank[b][offset + i];
    return word;
  endfunction

  // snapshot of everything a response may change
  logic [7:0]  tx_snapshot [2][4096];
  logic [63:0] slot_snapshot [2][6];

  task automatic take_snapshot;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 4096; i++) tx_snapshot[b][i] = bank[2 + b][i];
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 6; w++) key_read(8'(s * 8'h70 + w), slot_snapshot[s][w]);
  endtask

  task automatic check_snapshot(string label);
    logic [63:0] word;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 4096; i++)
        if (bank[2 + b][i] !== tx_snapshot[b][i]) begin
          fail($sformatf("%s: transmit bank %0d byte %0d changed", label, b, i));
          return;
        end
    for (int s = 0; s < 2; s++)
      for (int w = 0; w < 6; w++) begin
        key_read(8'(s * 8'h70 + w), word);
        if (word !== slot_snapshot[s][w]) fail($sformatf("%s: ECDHE slot %0d word %0d changed", label, s, w));
      end
  endtask

  // bad responses: 0 wrong number, 1 wrong op, 2 short, 3 long, 4 header only, 5 last missing in the middle
  task automatic send_bad(int kind, int op, logic [15:0] number, int payload);
    logic [63:0] beats [$];
    int          count;
    int          last_at;
    count = payload + 1;
    if (kind == 2) count = payload;
    if (kind == 3) count = payload + 2;
    if (kind == 4) count = 1;
    beats.push_back(header(kind == 1 ? (op % 3) + 1 : op, kind == 0 ? number + 16'd1 : number));
    for (int i = 1; i < count; i++) beats.push_back({$urandom, $urandom});
    last_at = count - 1;
    send_response(beats, last_at);
  endtask

  task automatic expect_discards(int discards_start, int count, string label);
    repeat (4) @(posedge clk);
    if (discards != discards_start + count)
      fail($sformatf("%s: %0d discards expected %0d", label, discards - discards_start, count));
  endtask

  // With ready held and one bank beat a cycle, the bank beats leave in
  // consecutive cycles.
  task automatic check_rate(int first, int last, string label);
    if (stall_percent != 0) return;
    for (int i = first + 1; i <= last && i < last_cycles.size(); i++)
      if (last_cycles[i] != last_cycles[i - 1] + 1)
        fail($sformatf("%s beat %0d %0d cycles after the one before", label, i, last_cycles[i] - last_cycles[i - 1]));
  endtask

  // OPERATIONS
  task automatic run_ecdhe(logic session, logic [1:0] rx_bank, logic [11:0] rx_offset,
                           logic [1:0] tx_bank, logic [11:0] tx_offset, int bad_count);
    logic [63:0] beats [$];
    logic [63:0] response [$];
    logic [63:0] own [12];
    logic [63:0] secret [6];
    logic [63:0] word;
    logic [15:0] number;
    int          discards_start;

    for (int i = 0; i < 96; i++) bank[rx_bank][rx_offset + i] = 8'($urandom);
    take_snapshot();
    start(8'h30, session, rx_bank, rx_offset, tx_bank, tx_offset);
    wait_request(beats);
    if (beats.size() != 13) fail($sformatf("ECDHE request has %0d beats", beats.size()));
    number = beats[0][31:16];
    if (beats[0] !== header(1, number)) fail($sformatf("ECDHE header %h", beats[0]));
    for (int i = 1; i < beats.size() && i <= 12; i++)
      if (beats[i] !== bank_word(rx_bank, rx_offset + 8 * (i - 1)))
        fail($sformatf("ECDHE request beat %0d %h", i, beats[i]));
    check_rate(1, 12, "ECDHE");
    if (!outstanding) fail("not outstanding after request");

    discards_start = discards;
    for (int k = 0; k < bad_count; k++) begin
      send_bad(k % 5, 1, number, 18);
      expect_discards(discards_start, k + 1, "ECDHE bad response");
      if (!outstanding) fail("request dropped by a bad response");
    end
    if (bad_count > 0) check_snapshot("ECDHE discard");

    response.push_back(header(1, number));
    for (int i = 0; i < 12; i++) begin
      own[i] = {$urandom, $urandom};
      response.push_back(own[i]);
    end
    for (int i = 0; i < 6; i++) begin
      secret[i] = {$urandom, $urandom};
      response.push_back(secret[i]);
    end
    send_response(response, 18);
    wait_done(4'd0);
    if (outstanding) fail("still outstanding after ECDHE");
    if (discards != discards_start + bad_count) fail("good ECDHE response discarded");
    for (int i = 0; i < 12; i++)
      if (bank_word(tx_bank, tx_offset + 8 * i) !== own[i]) fail($sformatf("own key word %0d", i));
    for (int i = 0; i < 96; i++) tx_snapshot[tx_bank - 2][tx_offset + i] = bank[tx_bank][tx_offset + i];
    for (int i = 0; i < 6; i++) begin
      key_read(8'(session * 8'h70 + i), word);
      if (word !== secret[i]) fail($sformatf("ECDHE secret word %0d %h expected %h", i, word, secret[i]));
      slot_snapshot[session][i] = word;
    end
    check_snapshot("ECDHE other bytes");
  endtask

  task automatic write_digest(output logic [63:0] digest [6]);
    for (int i = 0; i < 6; i++) begin
      digest[i] = {$urandom, $urandom};
      ctx_write(8'(8'h90 + i), digest[i]);
    end
  endtask

  task automatic run_sign(logic [1:0] tx_bank, logic [11:0] tx_offset, int bad_count);
    logic [63:0] beats [$];
    logic [63:0] response [$];
    logic [63:0] digest [6];
    logic [63:0] signature [12];
    logic [15:0] number;
    int          discards_start;

    write_digest(digest);
    take_snapshot();
    start(8'h31, 1'b0, 2'd0, 12'd0, tx_bank, tx_offset);
    wait_request(beats);
    if (beats.size() != 7) fail($sformatf("SIGN request has %0d beats", beats.size()));
    number = beats[0][31:16];
    if (beats[0] !== header(2, number)) fail($sformatf("SIGN header %h", beats[0]));
    for (int i = 1; i < beats.size() && i <= 6; i++)
      if (beats[i] !== digest[i - 1]) fail($sformatf("SIGN digest beat %0d", i));

    discards_start = discards;
    for (int k = 0; k < bad_count; k++) begin
      send_bad(k % 5, 2, number, 12);
      expect_discards(discards_start, k + 1, "SIGN bad response");
    end
    if (bad_count > 0) check_snapshot("SIGN discard");

    response.push_back(header(2, number));
    for (int i = 0; i < 12; i++) begin
      signature[i] = {$urandom, $urandom};
      response.push_back(signature[i]);
    end
    send_response(response, 12);
    wait_done(4'd0);
    for (int i = 0; i < 12; i++)
      if (bank_word(tx_bank, tx_offset + 8 * i) !== signature[i]) fail($sformatf("signature word %0d", i));
    for (int i = 0; i < 96; i++) tx_snapshot[tx_bank - 2][tx_offset + i] = bank[tx_bank][tx_offset + i];
    check_snapshot("SIGN other bytes");
  endtask

  task automatic run_verify(logic [1:0] rx_bank, logic [11:0] rx_offset, bit good, int bad_count);
    logic [63:0] beats [$];
    logic [63:0] response [$];
    logic [63:0] digest [6];
    logic [15:0] number;
    int          discards_start;

    write_digest(digest);
    for (int i = 0; i < 96; i++) bank[rx_bank][rx_offset + i] = 8'($urandom);
    take_snapshot();
    start(8'h32, 1'b0, rx_bank, rx_offset, 2'd2, 12'd0);
    wait_request(beats);
    if (beats.size() != 19) fail($sformatf("VERIFY request has %0d beats", beats.size()));
    number = beats[0][31:16];
    if (beats[0] !== header(3, number)) fail($sformatf("VERIFY header %h", beats[0]));
    for (int i = 1; i < beats.size() && i <= 6; i++)
      if (beats[i] !== digest[i - 1]) fail($sformatf("VERIFY digest beat %0d", i));
    for (int i = 7; i < beats.size() && i <= 18; i++)
      if (beats[i] !== bank_word(rx_bank, rx_offset + 8 * (i - 7)))
        fail($sformatf("VERIFY signature beat %0d", i));
    check_rate(7, 18, "VERIFY");

    discards_start = discards;
    for (int k = 0; k < bad_count; k++) begin
      send_bad(k % 5 == 2 ? 4 : k % 5, 3, number, 1);
      expect_discards(discards_start, k + 1, "VERIFY bad response");
    end

    response.push_back(header(3, number));
    response.push_back({$urandom, $urandom} & ~64'd1 | 64'(good));
    send_response(response, 1);
    wait_done(good ? 4'd0 : 4'd6);
    check_snapshot("VERIFY");
  endtask

  // stale response: a core reset abandons an ECDHE request, and its response
  // arrives after the reset and again after the next request
  task automatic run_stale;
    logic [63:0] beats [$];
    logic [63:0] stale [$];
    logic [15:0] number;
    int          discards_start;

    for (int i = 0; i < 96; i++) bank[0][i] = 8'($urandom);
    start(8'h30, 1'b1, 2'd0, 12'd0, 2'd3, 12'd8);
    wait_request(beats);
    number = beats[0][31:16];
    stale.push_back(header(1, number));
    for (int i = 0; i < 18; i++) stale.push_back({$urandom, $urandom});

    reset_core();
    if (outstanding || cmd_busy) fail("lane state survived the reset");
    take_snapshot();
    discards_start = discards;
    send_response(stale, 18);
    expect_discards(discards_start, 1, "stale response after reset");
    check_snapshot("stale response after reset");

    for (int i = 0; i < 96; i++) bank[0][i] = 8'($urandom);
    start(8'h30, 1'b1, 2'd0, 12'd0, 2'd3, 12'd8);
    wait_request(beats);
    if (beats[0][31:16] == number) fail("request number repeated after reset");
    send_response(stale, 18);
    expect_discards(discards_start, 2, "stale response after new request");
    check_snapshot("stale response after new request");
    if (!outstanding) fail("new request dropped by stale response");

    // finish the new request properly
    begin
      logic [63:0] response [$];
      logic [63:0] word;
      logic [63:0] secret [6];
      response.push_back(header(1, beats[0][31:16]));
      for (int i = 0; i < 12; i++) response.push_back({$urandom, $urandom});
      for (int i = 0; i < 6; i++) begin
        secret[i] = {$urandom, $urandom};
        response.push_back(secret[i]);
      end
      send_response(response, 18);
      wait_done(4'd0);
      for (int i = 0; i < 6; i++) begin
        key_read(8'(8'h70 + i), word);
        if (word !== secret[i]) fail("secret after stale responses");
      end
    end
  endtask

  // a reset in the middle of a request or of a response copy
  task automatic run_reset_in_flight(int delay);
    logic [63:0] beats [$];
    logic [63:0] response [$];
    bit          reset_done;
    for (int i = 0; i < 96; i++) bank[1][i] = 8'($urandom);
    reset_done = 1'b0;
    start(8'h30, 1'b0, 2'd1, 12'd0, 2'd2, 12'd0);
    fork
      begin
        repeat (delay) @(posedge clk);
        reset_core();
        reset_done = 1'b1;
      end
      begin
        wait_request(beats);
        if (beats.size() > 0) begin
          response.push_back(header(1, beats[0][31:16]));
          for (int i = 0; i < 18; i++) response.push_back({$urandom, $urandom});
          send_response(response, 18);
        end
      end
    join_any
    wait (reset_done);
    disable fork;
    pka_rsp_valid = 1'b0;
    request_beats.delete();
    request_cycles.delete();
    request_complete = 1'b0;
    repeat (40) @(posedge clk);
    if (cmd_busy || outstanding) fail("lane busy after reset");
  endtask

  // a core reset with both port registers full
  task automatic run_reset_pair_full;
    int timeout;
    for (int i = 0; i < 96; i++) bank[1][i] = 8'($urandom);
    ready_blocked = 1'b1;
    start(8'h30, 1'b0, 2'd1, 12'd0, 2'd2, 12'd0);
    timeout = 0;
    while (!dut.req_skid_valid && timeout < 200) begin
      @(posedge clk);
      timeout++;
    end
    if (!(pka_req_valid && dut.req_skid_valid)) fail("port pair not full with ready low");
    fork
      reset_core();
      begin
        #12;
        if (pka_req_valid || dut.req_skid_valid) fail("port pair not cleared by the core reset");
      end
    join
    ready_blocked = 1'b0;
    request_beats.delete();
    request_cycles.delete();
    request_complete = 1'b0;
    repeat (40) @(posedge clk);
    if (cmd_busy || outstanding) fail("lane busy after reset");
  endtask

  // key store stall: agent 0 holds a locked read group while the response beats
  // come back to back. A staging write that finds the group's agent owning the
  // port waits a cycle for the grant and the next word goes to the skid register,
  // so the store must still see each secret word once, in order.
  task automatic run_key_stall(logic session);
    logic [63:0] beats [$];
    logic [63:0] response [$];
    logic [63:0] secret [6];
    logic [63:0] word;
    logic [7:0]  base;
    logic [7:0]  address;
    int          saved_stall;

    saved_stall = stall_percent;
    stall_percent = 0;
    background = 1'b0;
    while (bk_req[1] || bk_req[2] || bc_req) @(negedge clk);
    base = session ? 8'h70 : 8'h00;

    for (int i = 0; i < 96; i++) bank[1][i] = 8'($urandom);
    key_writes.delete();
    key_waits = 0;
    key_lock_cycles = 0;
    key_watch = 1'b1;
    start(8'h30, session, 2'd1, 12'd0, 2'd3, 12'd0);
    wait_request(beats);
    response.push_back(header(1, beats[0][31:16]));
    for (int i = 0; i < 12; i++) response.push_back({$urandom, $urandom});
    for (int i = 0; i < 6; i++) begin
      secret[i] = {$urandom, $urandom};
      response.push_back(secret[i]);
    end

    // held group over the response
    @(negedge clk);
    bk_req[0] = 1'b1; bk_write[0] = 1'b0; bk_addr[0] = 8'hF0; bk_lock[0] = 1'b1;
    repeat (2) @(negedge clk);
    send_response(response, 18);
    repeat (4) @(negedge clk);
    bk_req[0] = 1'b0; bk_lock[0] = 1'b0;
    wait_done(4'd0);
    key_watch = 1'b0;

    // store writes: six staging words, then the six slot words
    if (key_waits == 0) fail("key stall: no staging write waited for the grant");
    if (key_lock_cycles == 0) fail("key stall: key store skid register never full");
    if (key_writes.size() != 12)
      fail($sformatf("key stall: %0d key store writes expected 12", key_writes.size()));
    for (int i = 0; i < 12 && i < key_writes.size(); i++) begin
      address = i < 6 ? base + 8'h42 + 8'(i) : base + 8'(i - 6);
      if (key_writes[i][71:64] !== address || key_writes[i][63:0] !== secret[i % 6])
        fail($sformatf("key stall: write %0d to %h data %h expected %h data %h", i, key_writes[i][71:64],
                       key_writes[i][63:0], address, secret[i % 6]));
    end
    for (int i = 0; i < 6; i++) begin
      key_read(base + 8'(i), word);
      if (word !== secret[i]) fail($sformatf("key stall: secret word %0d %h expected %h", i, word, secret[i]));
    end

    stall_percent = saved_stall;
    background = 1'b1;
  endtask

  // RESPONSE PAIRS
  int answer_gaps [4] = '{0, 1, 6, 30};   // during the accept, the secret copy, the transmit copy

  task automatic drive_beat(logic [63:0] data, logic last);
    @(negedge clk);
    pka_rsp_valid = 1'b1;
    pka_rsp_data = data;
    pka_rsp_last = last;
    do @(posedge clk); while (!pka_rsp_ready);
  endtask

  // the second answer starts gap idle cycles after the good last beat
  task automatic send_two_answers(logic [63:0] good [$], logic [63:0] second [$], int gap);
    foreach (good[i]) drive_beat(good[i], i == good.size() - 1);
    if (gap > 0) begin
      @(negedge clk);
      pka_rsp_valid = 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
    foreach (second[i]) drive_beat(second[i], i == second.size() - 1);
    @(negedge clk);
    pka_rsp_valid = 1'b0;
    pka_rsp_last = 1'b0;
  endtask

  // second answer behind the good one with the same header, one beat longer or
  // with another body: it must be discarded whole
  task automatic run_second_answer(int op, bit longer, int gap);
    logic [63:0] beats [$];
    logic [63:0] good [$];
    logic [63:0] second [$];
    logic [63:0] digest [6];
    logic [63:0] word;
    logic [15:0] number;
    int          payload;
    int          discards_start;
    string       name;
    string       label;

    payload = op == 1 ? 18 : 12;
    name = op == 1 ? "ECDHE" : "SIGN";
    label = $sformatf("%s second answer of %0d beats, gap %0d", name, payload + int'(longer), gap);
    if (op == 1) for (int i = 0; i < 96; i++) bank[0][i] = 8'($urandom);
    else write_digest(digest);
    take_snapshot();
    start(op == 1 ? 8'h30 : 8'h31, 1'b0, 2'd0, 12'd0, 2'd2, 12'd0);
    wait_request(beats);
    number = beats[0][31:16];

    good.push_back(header(op, number));
    second.push_back(header(op, number));
    for (int i = 0; i < payload; i++) good.push_back({$urandom, $urandom});
    for (int i = 0; i < payload + int'(longer); i++) second.push_back({$urandom, $urandom});

    discards_start = discards;
    fork
      send_two_answers(good, second, gap);
      wait_done(4'd0);
    join
    expect_discards(discards_start, 1, label);
    if (outstanding) fail($sformatf("%s: still outstanding", label));

    for (int i = 0; i < 12; i++) begin
      word = bank_word(2, 8 * i);
      if (word !== good[i + 1]) fail($sformatf("%s: tx0 word %0d %h expected %h", label, i, word, good[i + 1]));
    end
    for (int i = 0; i < 96; i++) tx_snapshot[0][i] = bank[2][i];
    if (op == 1)
      for (int i = 0; i < 6; i++) begin
        key_read(8'(i), word);
        if (word !== good[i + 13]) fail($sformatf("%s: secret word %0d %h expected %h", label, i, word, good[i + 13]));
        slot_snapshot[0][i] = word;
      end
    check_snapshot(label);
  endtask

  // an answer with the right header while the last request beats wait in the
  // port: the request has not left, so the answer is discarded
  task automatic run_early_answer;
    logic [63:0] beats [$];
    logic [63:0] early [$];
    logic [63:0] good [$];
    logic [63:0] digest [6];
    logic [15:0] number;
    int          discards_start;
    int          timeout;

    write_digest(digest);
    take_snapshot();
    start(8'h31, 1'b0, 2'd0, 12'd0, 2'd3, 12'd256);
    timeout = 0;
    while (request_beats.size() < 3 && timeout < 500) begin
      @(posedge clk);
      timeout++;
    end
    if (request_beats.size() < 3) fail("early answer: request did not start");
    ready_blocked = 1'b1;
    timeout = 0;
    while (!outstanding && timeout < 500) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);
    if (request_complete) fail("early answer: request left while ready was low");
    if (!outstanding) fail("early answer: last request beat not queued");
    number = request_beats[0][31:16];

    early.push_back(header(2, number));
    for (int i = 0; i < 12; i++) early.push_back({$urandom, $urandom});
    discards_start = discards;
    send_response(early, 12);
    expect_discards(discards_start, 1, "early answer");
    repeat (100) @(posedge clk);
    if (!cmd_busy) fail("early answer: command ended");
    check_snapshot("early answer");

    ready_blocked = 1'b0;
    wait_request(beats);
    if (beats.size() != 7) fail($sformatf("early answer: SIGN request has %0d beats", beats.size()));
    if (!outstanding) fail("early answer: not outstanding after the request");
    good.push_back(header(2, number));
    for (int i = 0; i < 12; i++) good.push_back({$urandom, $urandom});
    send_response(good, 12);
    wait_done(4'd0);
    for (int i = 0; i < 12; i++)
      if (bank_word(3, 256 + 8 * i) !== good[i + 1]) fail($sformatf("early answer: signature word %0d", i));
    for (int i = 0; i < 96; i++) tx_snapshot[1][256 + i] = bank[3][256 + i];
    check_snapshot("early answer, good one after");
  endtask

  // SEQUENCE
  initial begin
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4096; i++) bank[b][i] = 8'($urandom);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (sweep_done);
    background = 1'b1;

    run_ecdhe(1'b0, 2'd0, 12'd0, 2'd2, 12'd0, 0);
    run_ecdhe(1'b1, 2'd1, 12'd203, 2'd3, 12'd1001, 0);
    run_sign(2'd2, 12'd77, 0);
    run_verify(2'd0, 12'd16, 1'b1, 0);
    run_verify(2'd1, 12'd3, 1'b0, 0);

    stall_percent = 0;
    run_ecdhe(1'b1, 2'd0, 12'd40, 2'd3, 12'd200, 0);
    run_verify(2'd1, 12'd64, 1'b1, 0);
    stall_percent = 30;

    run_ecdhe(1'b0, 2'd1, 12'd500, 2'd2, 12'd4000, 5);
    run_sign(2'd3, 12'd4000, 5);
    run_verify(2'd0, 12'd99, 1'b1, 5);
    run_stale();
    run_key_stall(1'b0);
    run_key_stall(1'b1);

    foreach (answer_gaps[i])
      for (int op = 1; op <= 2; op++) begin
        run_second_answer(op, 1'b1, answer_gaps[i]);
        run_second_answer(op, 1'b0, answer_gaps[i]);
      end
    run_early_answer();

    for (int round = 0; round < 12; round++) begin
      stall_percent = $urandom_range(0, 70);
      case (round % 3)
        0: run_ecdhe(1'($urandom), 2'($urandom_range(0, 1)), 12'($urandom_range(0, 4000)),
                     2'($urandom_range(2, 3)), 12'($urandom_range(0, 4000)), $urandom_range(0, 3));
        1: run_sign(2'($urandom_range(2, 3)), 12'($urandom_range(0, 4000)), $urandom_range(0, 3));
        default: run_verify(2'($urandom_range(0, 1)), 12'($urandom_range(0, 4000)), 1'($urandom), $urandom_range(0, 3));
      endcase
    end

    for (int delay = 1; delay < 240; delay += 2) run_reset_in_flight(delay);
    run_reset_pair_full();
    stall_percent = 20;
    run_ecdhe(1'b0, 2'd0, 12'd8, 2'd2, 12'd16, 2);
    run_sign(2'd3, 12'd5, 1);

    if (skid_full == 0) fail("skid register never full");
    $display("requests %0d, discards %0d", requests_seen, discards);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
