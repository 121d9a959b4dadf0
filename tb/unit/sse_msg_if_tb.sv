// Unit testbench for the message interface on top of the buffer hub.
`timescale 1ns/1ps

module sse_msg_if_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] rx_data;
  logic [7:0]  rx_keep;
  logic        rx_last;
  logic        tx_valid;
  logic        tx_ready;
  logic [63:0] tx_data;
  logic [7:0]  tx_keep;
  logic        tx_last;

  logic        rxs_en;
  logic        rxs_bank;
  logic [8:0]  rxs_addr;
  logic [63:0] rxs_wdata;
  logic [7:0]  rxs_wmask;
  logic        txs_en;
  logic        txs_bank;
  logic [8:0]  txs_addr;
  logic [63:0] txs_rdata;

  logic [1:0]  rx_full;
  logic [12:0] rx_len0;
  logic [12:0] rx_len1;
  logic [1:0]  rx_release;
  logic [1:0]  rx_frame_done;
  logic        rx_error;
  logic        tx_send;
  logic        tx_send_bank;
  logic [12:0] tx_send_length;
  logic [1:0]  tx_queued;
  logic [1:0]  tx_frame_done;

  logic        win_req;
  logic        win_write;
  logic [1:0]  win_bank;
  logic [8:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_half;
  logic        win_gnt;
  logic        win_rvalid;
  logic [63:0] win_rdata;

  sse_msg_if u_msg (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_keep        (rx_keep),
    .rx_last        (rx_last),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_keep        (tx_keep),
    .tx_last        (tx_last),
    .rxs_en         (rxs_en),
    .rxs_bank       (rxs_bank),
    .rxs_addr       (rxs_addr),
    .rxs_wdata      (rxs_wdata),
    .rxs_wmask      (rxs_wmask),
    .txs_en         (txs_en),
    .txs_bank       (txs_bank),
    .txs_addr       (txs_addr),
    .txs_rdata      (txs_rdata),
    .rx_full        (rx_full),
    .rx_len0        (rx_len0),
    .rx_len1        (rx_len1),
    .rx_release     (rx_release),
    .rx_frame_done  (rx_frame_done),
    .rx_error       (rx_error),
    .tx_send        (tx_send),
    .tx_send_bank   (tx_send_bank),
    .tx_send_length (tx_send_length),
    .tx_queued      (tx_queued),
    .tx_frame_done  (tx_frame_done)
  );

  sse_buf_hub u_hub (
    .clk          (clk),
    .rst_n        (rst_n),
    .a0_rd_start  (1'b0),
    .a0_rd_bank   (2'd0),
    .a0_rd_offset (12'd0),
    .a0_rd_length (13'd0),
    .a0_rd_ready  (1'b0),
    .a0_rd_valid  (),
    .a0_rd_data   (),
    .a0_rd_last   (),
    .a0_rd_busy   (),
    .a0_wr_start  (1'b0),
    .a0_wr_bank   (2'd0),
    .a0_wr_offset (12'd0),
    .a0_wr_length (13'd0),
    .a0_wr_valid  (1'b0),
    .a0_wr_data   (64'd0),
    .a0_wr_ready  (),
    .a0_wr_busy   (),
    .a1_rd_start  (1'b0),
    .a1_rd_bank   (2'd0),
    .a1_rd_offset (12'd0),
    .a1_rd_length (13'd0),
    .a1_rd_ready  (1'b0),
    .a1_rd_valid  (),
    .a1_rd_data   (),
    .a1_rd_last   (),
    .a1_rd_busy   (),
    .a1_wr_start  (1'b0),
    .a1_wr_bank   (2'd0),
    .a1_wr_offset (12'd0),
    .a1_wr_length (13'd0),
    .a1_wr_valid  (1'b0),
    .a1_wr_data   (64'd0),
    .a1_wr_ready  (),
    .a1_wr_busy   (),
    .a2_rd_start  (1'b0),
    .a2_rd_bank   (2'd0),
    .a2_rd_offset (12'd0),
    .a2_rd_length (13'd0),
    .a2_rd_ready  (1'b0),
    .a2_rd_valid  (),
    .a2_rd_data   (),
    .a2_rd_last   (),
    .a2_rd_busy   (),
    .a2_wr_start  (1'b0),
    .a2_wr_bank   (2'd0),
    .a2_wr_offset (12'd0),
    .a2_wr_length (13'd0),
    .a2_wr_valid  (1'b0),
    .a2_wr_data   (64'd0),
    .a2_wr_ready  (),
    .a2_wr_busy   (),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_bank     (win_bank),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_half     (win_half),
    .win_gnt      (win_gnt),
    .win_rvalid   (win_rvalid),
    .win_rdata    (win_rdata),
    .rxs_en       (rxs_en),
    .rxs_bank     (rxs_bank),
    .rxs_addr     (rxs_addr),
    .rxs_wdata    (rxs_wdata),
    .rxs_wmask    (rxs_wmask),
    .txs_en       (txs_en),
    .txs_bank     (txs_bank),
    .txs_addr     (txs_addr),
    .txs_rdata    (txs_rdata)
  );

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [63:0] macro_word(int bank, int word);
    case (bank)
      0: return u_hub.u_rx0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return u_hub.u_rx1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2: return u_hub.u_tx0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return u_hub.u_tx1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  // WINDOW DRIVER
  task automatic window_write(int bank, int word, logic [63:0] data);
    for (int half = 0; half < 2; half++) begin
      @(negedge clk);
      win_req = 1'b1;
      win_write = 1'b1;
      win_bank = 2'(bank);
      win_addr = 9'(word);
      win_wdata = data[32*half +: 32];
      win_half = 1'(half);
      #1;
      while (!win_gnt) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      win_req = 1'b0;
    end
  endtask

  task automatic window_read(int bank, int word, output logic [63:0] data);
    @(negedge clk);
    win_req = 1'b1;
    win_write = 1'b0;
    win_bank = 2'(bank);
    win_addr = 9'(word);
    #1;
    while (!win_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    win_req = 1'b0;
    while (!win_rvalid) @(negedge clk);
    data = win_rdata;
  endtask

  // RECEIVE DRIVER
  // The driver keeps its own copy of the bank state: a bank is free when
  // the engine must choose it for the next frame. rx_ready may stay high for
  // one cycle after the beat that fills the second bank. A frame started in
  // that cycle is held, and it goes to the first bank released.
  logic [1:0] model_full = 2'b00;
  int         filled_cycle = -10;
  int         held_bank = -1;
  int         frames_held = 0;
  logic       held_ended = 1'b0;
  logic       held_drop;
  logic [7:0] held_bytes [$];
  int         valid_mode = 0;          // 0 back to back, 1 random gaps
  logic [7:0] pending_frame [2][$];
  int         frames_done = 0;
  int         frames_dropped = 0;
  int         expected_bank [$];
  logic [7:0] expected_bytes [$][$];
  logic       expected_drop [$];

  task automatic send_frame(int length, int beats_override = 0);
    int beats = beats_override != 0 ? beats_override : (length + 7) / 8;
    logic [7:0] bytes [$];
    int sent = 0;
    int bank = -1;
    logic held = 1'b0;
    logic drop = beats > 512;
    for (int i = 0; i < 8*beats; i++) bytes.push_back(8'($urandom));
    while (sent < beats) begin
      @(negedge clk);
      rx_valid = (valid_mode == 0) || ($urandom % 3 != 0);
      rx_last = sent == beats - 1;
      for (int i = 0; i < 8; i++) rx_data[8*i +: 8] = bytes[8*sent + i];
      if (rx_last) begin
        int tail = length - 8*(beats - 1);
        rx_keep = tail >= 8 ? 8'hff : 8'((1 << tail) - 1);
      end else begin
        rx_keep = 8'($urandom);
      end
      if (sent == 0 && !rx_ready && model_full != 2'b11) begin
        fail("rx_ready low with a free bank");
      end
      if (sent == 0 && rx_ready && model_full == 2'b11 && cycle != filled_cycle + 1) begin
        fail("rx_ready high with both banks full");
      end
      if (rx_valid && rx_ready) begin
        if (sent == 0 && model_full == 2'b11) begin
          held = 1'b1;
          held_bank = -1;
          frames_held++;
        end else if (sent == 0) begin
          bank = model_full[0] ? 1 : 0;
        end
        if (held && bank < 0 && held_bank >= 0) begin
          bank = held_bank;
        end
        if (rx_last && !drop && bank >= 0) begin
          model_full[bank] = 1'b1;
          if (model_full == 2'b11) filled_cycle = cycle;
        end
        sent++;
      end
    end
    bytes = bytes[0:(drop ? 0 : length - 1)];
    if (bank < 0) begin
      held_ended = 1'b1;
      held_drop = drop;
      held_bytes = bytes;
    end else begin
      expected_bank.push_back(bank);
      expected_drop.push_back(drop);
      expected_bytes.push_back(bytes);
    end
  endtask

  // The check runs at the negedge after the frame-done pulse, when the last
  // word has reached the macro. It is forked so that a frame ending in the
  // very next cycle is still seen.
  task automatic check_frame(logic [1:0] done, logic error, int length);
    @(negedge clk);
    if (expected_bank.size() == 0) begin
      fail("frame end with no frame sent");
    end else begin
      automatic int bank = expected_bank.pop_front();
      automatic logic drop = expected_drop.pop_front();
      automatic logic [7:0] bytes [$] = expected_bytes.pop_front();
      if (drop) begin
        if (!error || done != 2'b00) fail("overlong frame not dropped");
        frames_dropped++;
      end else begin
        if (error || done != 2'(1 << bank)) begin
          fail($sformatf("frame done %b error %b, expected bank %0d", done, error, bank));
        end
        if (length != bytes.size()) begin
          fail($sformatf("frame length %0d, expected %0d", length, bytes.size()));
        end
        if (!rx_full[bank]) fail("bank not full after its frame");
        for (int i = 0; i < bytes.size(); i++) begin
          automatic logic [63:0] word = macro_word(bank, i / 8);
          if (word[8*(i % 8) +: 8] !== bytes[i]) begin
            fail($sformatf("bank %0d byte %0d is %h, expected %h", bank, i,
                           word[8*(i % 8) +: 8], bytes[i]));
            break;
          end
        end
        frames_done++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && (rx_frame_done != 2'b00 || rx_error)) begin
      automatic logic [1:0] done = rx_frame_done;
      automatic logic error = rx_error;
      automatic int length = (rx_frame_done[1] ? rx_len1 : rx_len0);
      fork
        check_frame(done, error, length);
      join_none
    end
  end

  task automatic release_bank(int bank);
    @(negedge clk);
    rx_release = 2'(1 << bank);
    @(posedge clk);
    model_full[bank] = 1'b0;
    if (held_bank < 0) held_bank = bank;
    if (held_ended) begin
      held_ended = 1'b0;
      expected_bank.push_back(bank);
      expected_drop.push_back(held_drop);
      expected_bytes.push_back(held_bytes);
      if (!held_drop) model_full[bank] = 1'b1;
    end
    @(negedge clk);
    rx_release = 2'b00;
  endtask

  task automatic rx_idle();
    @(negedge clk);
    rx_valid = 1'b0;
    rx_last = 1'b0;
  endtask

  task automatic wait_rx_checked();
    rx_idle();
    while (expected_bank.size() != 0) @(negedge clk);
    @(negedge clk);
  endtask

  // TRANSMIT SIDE
  int         ready_mode = 0;          // 0 always ready, 1 random, 2 slow
  logic [7:0] tx_expected [$][$];
  int         tx_expected_bank [$];
  int         tx_frames_seen = 0;
  int         tx_gaps = 0;
  logic       tx_in_frame = 1'b0;
  int         tx_beat = 0;
  int         tx_done_expected [$];

  always @(negedge clk) begin
    case (ready_mode)
      0: tx_ready = 1'b1;
      1: tx_ready = $urandom % 3 != 0;
      default: tx_ready = $urandom % 6 == 0;
    endcase
    if (!rst_n) begin
      tx_ready = 1'b0;
    end
    if (rst_n && tx_in_frame && !tx_valid) begin
      tx_gaps++;
    end
    if (rst_n && tx_valid && tx_ready) begin
      if (tx_expected.size() == 0) begin
        fail("unexpected transmit beat");
      end else begin
        automatic int length = tx_expected[0].size();
        automatic int beats = (length + 7) / 8;
        automatic logic last = tx_beat == beats - 1;
        automatic int tail = length - 8*(beats - 1);
        automatic logic [7:0] keep = last ? ((tail >= 8) ? 8'hff : 8'((1 << tail) - 1)) : 8'hff;
        if (tx_last !== last || tx_keep !== keep) begin
          fail($sformatf("beat %0d keep %h last %b, expected %h %b", tx_beat, tx_keep, tx_last, keep, last));
        end
        for (int i = 0; i < 8; i++) begin
          if (keep[i] && tx_data[8*i +: 8] !== tx_expected[0][8*tx_beat + i]) begin
            fail($sformatf("beat %0d byte %0d is %h, expected %h", tx_beat, i,
                           tx_data[8*i +: 8], tx_expected[0][8*tx_beat + i]));
          end
        end
        tx_in_frame = !last;
        tx_beat++;
        if (last) begin
          void'(tx_expected.pop_front());
          tx_done_expected.push_back(tx_expected_bank.pop_front());
          tx_beat = 0;
          tx_frames_seen++;
        end
      end
    end
    if (rst_n && tx_frame_done != 2'b00) begin
      if (tx_done_expected.size() == 0 || tx_frame_done != 2'(1 << (tx_done_expected[0] - 2))) begin
        fail($sformatf("tx_frame_done %b unexpected", tx_frame_done));
      end else begin
        void'(tx_done_expected.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    #1;
    if (!rst_n && (tx_valid || rx_ready)) fail("stream port active in reset");
  end

  task automatic load_tx(int bank, int length, output logic [7:0] bytes [$]);
    bytes.delete();
    for (int w = 0; w < (length + 7) / 8; w++) begin
      logic [63:0] value = {$urandom, $urandom};
      for (int i = 0; i < 8; i++) begin
        if (8*w + i < length) bytes.push_back(value[8*i +: 8]);
      end
      window_write(bank, w, value);
    end
  endtask

  task automatic send_tx(int bank, logic [7:0] bytes [$]);
    @(negedge clk);
    tx_send = 1'b1;
    tx_send_bank = 1'(bank);
    tx_send_length = 13'(bytes.size());
    tx_expected.push_back(bytes);
    tx_expected_bank.push_back(bank);
    @(negedge clk);
    tx_send = 1'b0;
    if (!tx_queued[bank - 2]) fail("bank not queued after TX_SEND");
  endtask

  task automatic wait_tx_idle();
    int limit = 0;
    while ((tx_expected.size() != 0 || tx_queued != 2'b00) && limit < 100000) begin
      @(negedge clk);
      limit++;
    end
    if (limit >= 100000) fail("transmit did not finish");
    repeat (2) @(negedge clk);
  endtask

  // TESTS
  task automatic test_rx_basic();
    int lengths [10] = '{1, 7, 8, 9, 15, 16, 17, 100, 4095, 4096};
    valid_mode = 0;
    for (int k = 0; k < 10; k++) begin
      send_frame(lengths[k]);
      wait_rx_checked();
      release_bank(0);
    end
    valid_mode = 1;
    for (int k = 0; k < 10; k++) begin
      send_frame(lengths[9 - k]);
      wait_rx_checked();
      release_bank(0);
    end
  endtask

  task automatic test_rx_banks();
    logic [63:0] value;
    valid_mode = 0;
    fork
      begin
        send_frame(40);
        send_frame(4096);
        send_frame(24);
      end
      begin
        while (model_full != 2'b11) @(negedge clk);
        repeat (30) begin
          @(negedge clk);
          if (rx_ready && cycle != filled_cycle + 1) fail("rx_ready high with both banks full");
        end
        while (expected_bank.size() > 0) @(negedge clk);
        release_bank(1);
      end
    join
    wait_rx_checked();
    if (rx_len0 != 13'd40 || rx_len1 != 13'd24) fail("lengths after refill");
    window_read(1, 2, value);
    if (value != macro_word(1, 2)) fail("window read of a received frame");
    release_bank(0);
    release_bank(1);
  endtask

  // A one-beat frame and a longer one, each started in the cycle after the
  // second bank fills, wait for the bank released first.
  task automatic test_rx_held();
    valid_mode = 0;
    send_frame(16);
    send_frame(5);
    send_frame(3);
    rx_idle();
    wait_rx_checked();
    repeat (10) begin
      @(negedge clk);
      if (rx_ready) fail("rx_ready high with a frame held");
    end
    release_bank(1);
    wait_rx_checked();
    if (rx_full != 2'b11 || rx_len1 != 13'd3) fail("held frame not in the released bank");
    release_bank(1);
    release_bank(0);
    fork
      begin
        send_frame(800);
        send_frame(30);
        send_frame(100);
        rx_idle();
      end
      begin
        while (model_full != 2'b11) @(negedge clk);
        repeat (20) @(negedge clk);
        release_bank(0);
      end
    join
    wait_rx_checked();
    if (rx_len0 != 13'd100) fail("held frame not in the released bank");
    release_bank(0);
    release_bank(1);
    if (frames_held != 3) fail($sformatf("%0d frames held, expected 3", frames_held));
  endtask

  task automatic test_rx_overlong();
    valid_mode = 0;
    send_frame(8, 513);
    send_frame(4096, 512);
    send_frame(1, 600);
    send_frame(16, 514);
    wait_rx_checked();
    if (frames_dropped != 3) fail($sformatf("%0d frames dropped, expected 3", frames_dropped));
    if (rx_full != 2'b01) fail("overlong frame filled a bank");
    release_bank(0);
  endtask

  task automatic test_rx_random();
    valid_mode = 1;
    for (int k = 0; k < 60; k++) begin
      send_frame(1 + $urandom % 700);
      if ($urandom % 4 == 0) rx_idle();
      if (model_full == 2'b11 || $urandom % 2 == 0) begin
        wait_rx_checked();
        if (model_full[0]) release_bank(0);
        if (model_full[1] && $urandom % 2 == 0) release_bank(1);
      end
    end
    wait_rx_checked();
    if (model_full[0]) release_bank(0);
    if (model_full[1]) release_bank(1);
  endtask

  task automatic test_tx();
    logic [7:0] first_bytes [$];
    logic [7:0] second_bytes [$];
    int lengths [8] = '{1, 8, 9, 4096, 100, 4095, 33, 64};
    for (int mode = 0; mode < 3; mode++) begin
      ready_mode = mode;
      for (int k = 0; k < 8; k += 2) begin
        load_tx(k % 2 == 0 ? 3 : 2, lengths[k], first_bytes);
        load_tx(k % 2 == 0 ? 2 : 3, lengths[k + 1], second_bytes);
        send_tx(k % 2 == 0 ? 3 : 2, first_bytes);
        send_tx(k % 2 == 0 ? 2 : 3, second_bytes);
        wait_tx_idle();
      end
    end
    ready_mode = 0;
    load_tx(2, 300, first_bytes);
    send_tx(2, first_bytes);
    load_tx(3, 200, second_bytes);
    send_tx(3, second_bytes);
    wait_tx_idle();
    if (tx_frames_seen != 26) fail($sformatf("%0d frames sent, expected 26", tx_frames_seen));
    if (tx_gaps != 0) fail($sformatf("%0d gaps inside transmit frames", tx_gaps));
  endtask

  task automatic test_both();
    logic [7:0] bytes [$];
    load_tx(2, 2000, bytes);
    ready_mode = 1;
    valid_mode = 1;
    fork
      send_tx(2, bytes);
      begin
        send_frame(3000);
        send_frame(1111);
        rx_idle();
      end
    join
    wait_tx_idle();
    wait_rx_checked();
    release_bank(0);
    release_bank(1);
  endtask

  task automatic test_reset();
    logic [7:0] bytes [$];
    load_tx(3, 1000, bytes);
    ready_mode = 0;
    send_tx(3, bytes);
    valid_mode = 0;
    fork
      begin
        repeat (40) @(negedge clk);
        rst_n = 1'b0;
      end
      begin
        int sent = 0;
        while (rst_n && sent < 100) begin
          @(negedge clk);
          rx_valid = 1'b1;
          rx_last = 1'b0;
          rx_data = {$urandom, $urandom};
          if (rx_valid && rx_ready) sent++;
        end
        rx_valid = 1'b0;
      end
    join
    @(negedge clk);
    if (rx_ready || tx_valid || tx_queued != 2'b00 || rx_full != 2'b00) fail("state after reset");
    tx_expected.delete();
    tx_expected_bank.delete();
    tx_done_expected.delete();
    tx_in_frame = 1'b0;
    tx_beat = 0;
    model_full = 2'b00;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    @(negedge clk);
    if (!rx_ready) fail("rx_ready low after reset");
    send_frame(77);
    wait_rx_checked();
    load_tx(3, 50, bytes);
    send_tx(3, bytes);
    wait_tx_idle();
    release_bank(0);
  endtask

  initial begin
    rx_valid = 1'b0;
    rx_data = 64'd0;
    rx_keep = 8'd0;
    rx_last = 1'b0;
    tx_ready = 1'b0;
    rx_release = 2'b00;
    tx_send = 1'b0;
    tx_send_bank = 1'b0;
    tx_send_length = 13'd0;
    win_req = 1'b0;
    win_write = 1'b0;
    win_bank = 2'd0;
    win_addr = 9'd0;
    win_wdata = 32'd0;
    win_half = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    test_rx_basic();
    $display("INFO receive basic done at cycle %0d", cycle);
    test_rx_banks();
    $display("INFO receive banks done at cycle %0d", cycle);
    test_rx_held();
    $display("INFO receive held done at cycle %0d", cycle);
    test_rx_overlong();
    $display("INFO receive overlong done at cycle %0d", cycle);
    test_rx_random();
    $display("INFO receive random done at cycle %0d", cycle);
    test_tx();
    $display("INFO transmit done at cycle %0d", cycle);
    test_both();
    $display("INFO both directions done at cycle %0d", cycle);
    test_reset();
    $display("INFO reset done at cycle %0d", cycle);
    $display("INFO %0d frames received, %0d dropped, %0d held, %0d sent", frames_done, frames_dropped,
             frames_held, tx_frames_seen);

    if (errors == 0) begin
      $display("PASS sse_msg_if_tb");
    end else begin
      $display("FAIL sse_msg_if_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL sse_msg_if_tb timeout");
    $finish;
  end

endmodule
