// Unit testbench for the buffer hub with the kit SRAM models.
`timescale 1ns/1ps

module sse_buf_hub_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.25 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // AGENT SIGNALS
  logic        rd_start [3];
  logic [1:0]  rd_bank [3];
  logic [11:0] rd_offset [3];
  logic [12:0] rd_length [3];
  logic        rd_ready [3];
  logic        rd_valid [3];
  logic [63:0] rd_data [3];
  logic        rd_last [3];
  logic        rd_busy [3];
  logic        wr_start [3];
  logic [1:0]  wr_bank [3];
  logic [11:0] wr_offset [3];
  logic [12:0] wr_length [3];
  logic        wr_valid [3];
  logic [63:0] wr_data [3];
  logic        wr_ready [3];
  logic        wr_busy [3];

  logic        win_req;
  logic        win_write;
  logic [1:0]  win_bank;
  logic [8:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_half;
  logic        win_gnt;
  logic        win_rvalid;
  logic [63:0] win_rdata;

  logic        rxs_en;
  logic        rxs_bank;
  logic [8:0]  rxs_addr;
  logic [63:0] rxs_wdata;
  logic [7:0]  rxs_wmask;
  logic        txs_en;
  logic        txs_bank;
  logic [8:0]  txs_addr;
  logic [63:0] txs_rdata;

  sse_buf_hub u_hub (
    .clk          (clk),
    .rst_n        (rst_n),
    .a0_rd_start  (rd_start[0]),
    .a0_rd_bank   (rd_bank[0]),
    .a0_rd_offset (rd_offset[0]),
    .a0_rd_length (rd_length[0]),
    .a0_rd_ready  (rd_ready[0]),
    .a0_rd_valid  (rd_valid[0]),
    .a0_rd_data   (rd_data[0]),
    .a0_rd_last   (rd_last[0]),
    .a0_rd_busy   (rd_busy[0]),
    .a0_wr_start  (wr_start[0]),
    .a0_wr_bank   (wr_bank[0]),
    .a0_wr_offset (wr_offset[0]),
    .a0_wr_length (wr_length[0]),
    .a0_wr_valid  (wr_valid[0]),
    .a0_wr_data   (wr_data[0]),
    .a0_wr_ready  (wr_ready[0]),
    .a0_wr_busy   (wr_busy[0]),
    .a1_rd_start  (rd_start[1]),
    .a1_rd_bank   (rd_bank[1]),
    .a1_rd_offset (rd_offset[1]),
    .a1_rd_length (rd_length[1]),
    .a1_rd_ready  (rd_ready[1]),
    .a1_rd_valid  (rd_valid[1]),
    .a1_rd_data   (rd_data[1]),
    .a1_rd_last   (rd_last[1]),
    .a1_rd_busy   (rd_busy[1]),
    .a1_wr_start  (wr_start[1]),
    .a1_wr_bank   (wr_bank[1]),
    .a1_wr_offset (wr_offset[1]),
    .a1_wr_length (wr_length[1]),
    .a1_wr_valid  (wr_valid[1]),
    .a1_wr_data   (wr_data[1]),
    .a1_wr_ready  (wr_ready[1]),
    .a1_wr_busy   (wr_busy[1]),
    .a2_rd_start  (rd_start[2]),
    .a2_rd_bank   (rd_bank[2]),
    .a2_rd_offset (rd_offset[2]),
    .a2_rd_length (rd_length[2]),
    .a2_rd_ready  (rd_ready[2]),
    .a2_rd_valid  (rd_valid[2]),
    .a2_rd_data   (rd_data[2]),
    .a2_rd_last   (rd_last[2]),
    .a2_rd_busy   (rd_busy[2]),
    .a2_wr_start  (wr_start[2]),
    .a2_wr_bank   (wr_bank[2]),
    .a2_wr_offset (wr_offset[2]),
    .a2_wr_length (wr_length[2]),
    .a2_wr_valid  (wr_valid[2]),
    .a2_wr_data   (wr_data[2]),
    .a2_wr_ready  (wr_ready[2]),
    .a2_wr_busy   (wr_busy[2]),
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

  // REFERENCE CONTENTS
  logic [7:0] model [4][4096];

  function automatic logic [63:0] model_word(int bank, int word);
    logic [63:0] value;
    for (int i = 0; i < 8; i++) begin
      value[8*i +: 8] = model[bank][8*word + i];
    end
    return value;
  endfunction

  function automatic logic [63:0] macro_word(int bank, int word);
    case (bank)
      0: return u_hub.u_rx0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      1: return u_hub.u_rx1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      2: return u_hub.u_tx0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      default: return u_hub.u_tx1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
    endcase
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic compare_banks(string label);
    int mismatches = 0;
    repeat (4) @(negedge clk);
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        if (macro_word(b, w) !== model_word(b, w)) begin
          mismatches++;
          if (mismatches < 5) begin
            fail($sformatf("%s bank %0d word %0d is %h, expected %h", label, b, w,
                           macro_word(b, w), model_word(b, w)));
          end
        end
      end
    end
  endtask

  // WINDOW DRIVER
  logic window_lock = 1'b0;

  task automatic window_access(input logic write, input int bank, input int word,
                               input logic half, input logic [31:0] data,
                               output logic [63:0] result);
    while (window_lock) @(negedge clk);
    window_lock = 1'b1;
    @(negedge clk);
    win_req = 1'b1;
    win_write = write;
    win_bank = 2'(bank);
    win_addr = 9'(word);
    win_wdata = data;
    win_half = half;
    #1;
    while (!win_gnt) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    win_req = 1'b0;
    if (write) begin
      for (int i = 0; i < 4; i++) begin
        model[bank][8*word + 4*half + i] = data[8*i +: 8];
      end
    end else begin
      while (!win_rvalid) @(negedge clk);
      result = win_rdata;
    end
    window_lock = 1'b0;
  endtask

  // READ STREAM DRIVER
  // ready_mode 0 holds rd_ready high, 1 drops it at random, 2 is a slow reader,
  // 3 drops it for one cycle after each beat as the AES lane does.
  int read_first_cycle [3];
  int read_last_cycle [3];
  int read_beats [3];
  logic [7:0] read_bytes [3][$];

  task automatic read_range(int agent, int bank, int offset, int length, int ready_mode,
                            logic check = 1'b1);
    int beats = (length + 7) / 8;
    int received = 0;
    logic took = 1'b0;
    read_bytes[agent].delete();
    @(negedge clk);
    while (rd_busy[agent]) @(negedge clk);
    rd_start[agent] = 1'b1;
    rd_bank[agent] = 2'(bank);
    rd_offset[agent] = 12'(offset);
    rd_length[agent] = 13'(length);
    @(negedge clk);
    rd_start[agent] = 1'b0;
    rd_offset[agent] = 12'($urandom);
    rd_length[agent] = 13'($urandom);
    while (received < beats) begin
      case (ready_mode)
        0: rd_ready[agent] = 1'b1;
        1: rd_ready[agent] = $urandom % 3 != 0;
        2: rd_ready[agent] = $urandom % 5 == 0;
        default: rd_ready[agent] = !took;
      endcase
      took = rd_valid[agent] && rd_ready[agent];
      if (rd_valid[agent] && rd_ready[agent]) begin
        if (received == 0) read_first_cycle[agent] = cycle;
        read_last_cycle[agent] = cycle;
        for (int i = 0; i < 8; i++) begin
          logic [7:0] expected;
          int position = offset + 8*received + i;
          expected = (position < offset + length) ? model[bank][position] : 8'h00;
          read_bytes[agent].push_back(rd_data[agent][8*i +: 8]);
          if (check && rd_data[agent][8*i +: 8] !== expected) begin
            fail($sformatf("agent %0d read bank %0d offset %0d length %0d beat %0d byte %0d is %h, expected %h",
                           agent, bank, offset, length, received, i, rd_data[agent][8*i +: 8], expected));
          end
        end
        if (rd_last[agent] !== (received == beats - 1)) begin
          fail($sformatf("agent %0d rd_last wrong on beat %0d", agent, received));
        end
        received++;
      end
      @(negedge clk);
    end
    rd_ready[agent] = 1'b0;
    read_beats[agent] = received;
    if (rd_valid[agent]) fail($sformatf("agent %0d extra beat", agent));
    @(negedge clk);
    if (rd_busy[agent]) fail($sformatf("agent %0d rd_busy stays high", agent));
  endtask

  // WRITE STREAM DRIVER
  logic [7:0] write_bytes [3][$];

  task automatic write_range(int agent, int bank, int offset, int length, int valid_mode);
    int beats = (length + 7) / 8;
    int sent = 0;
    @(negedge clk);
    while (wr_busy[agent]) @(negedge clk);
    wr_start[agent] = 1'b1;
    wr_bank[agent] = 2'(bank);
    wr_offset[agent] = 12'(offset);
    wr_length[agent] = 13'(length);
    @(negedge clk);
    wr_start[agent] = 1'b0;
    while (sent < beats) begin
      if (write_bytes[agent].size() >= 8*(sent + 1) || write_bytes[agent].size() >= length) begin
        wr_valid[agent] = (valid_mode == 0) || ($urandom % 3 != 0);
      end else begin
        wr_valid[agent] = 1'b0;
      end
      for (int i = 0; i < 8; i++) begin
        wr_data[agent][8*i +: 8] = (8*sent + i < write_bytes[agent].size())
                                 ? write_bytes[agent][8*sent + i] : 8'($urandom);
      end
      if (wr_valid[agent] && wr_ready[agent]) begin
        if (sent == 0) write_first_cycle[agent] = cycle;
        write_last_cycle[agent] = cycle;
        sent++;
      end
      @(negedge clk);
    end
    wr_valid[agent] = 1'b0;
    wr_data[agent] = 64'($urandom);
    while (wr_busy[agent]) @(negedge clk);
    for (int i = 0; i < length; i++) begin
      model[bank][offset + i] = write_bytes[agent][i];
    end
  endtask

  // The SHA lane and the accelerator link write only transmit banks
  function automatic int lane_bank(int agent, int bank);
    return (agent == 1) ? bank : (bank | 2);
  endfunction

  task automatic random_write(int agent, int bank, int offset, int length, int valid_mode);
    write_bytes[agent].delete();
    for (int i = 0; i < length; i++) begin
      write_bytes[agent].push_back(8'($urandom));
    end
    write_range(agent, lane_bank(agent, bank), offset, length, valid_mode);
  endtask

  // In-place transform as the AES lane does it: every byte read is
  // written back to the same place, changed, while the read goes on.
  task automatic in_place(int agent, int bank, int offset, int length, int ready_mode);
    int beats = (length + 7) / 8;
    int received = 0;
    int sent = 0;
    logic [7:0] original [$];
    logic [7:0] changed [$];
    bank = lane_bank(agent, bank);
    for (int i = 0; i < length; i++) original.push_back(model[bank][offset + i]);
    @(negedge clk);
    while (rd_busy[agent] || wr_busy[agent]) @(negedge clk);
    rd_start[agent] = 1'b1;
    rd_bank[agent] = 2'(bank);
    rd_offset[agent] = 12'(offset);
    rd_length[agent] = 13'(length);
    wr_start[agent] = 1'b1;
    wr_bank[agent] = 2'(bank);
    wr_offset[agent] = 12'(offset);
    wr_length[agent] = 13'(length);
    @(negedge clk);
    rd_start[agent] = 1'b0;
    wr_start[agent] = 1'b0;
    while (received < beats || sent < beats) begin
      rd_ready[agent] = (ready_mode == 0) || ($urandom % 3 != 0);
      if (rd_valid[agent] && rd_ready[agent]) begin
        for (int i = 0; i < 8; i++) begin
          int position = 8*received + i;
          if (position < length) begin
            if (rd_data[agent][8*i +: 8] !== original[position]) begin
              fail($sformatf("in-place read byte %0d is %h, expected %h", position,
                             rd_data[agent][8*i +: 8], original[position]));
            end
            changed.push_back(rd_data[agent][8*i +: 8] ^ 8'h5a);
          end
        end
        received++;
      end
      wr_valid[agent] = sent < beats && (changed.size() >= 8*(sent + 1) || changed.size() >= length);
      for (int i = 0; i < 8; i++) begin
        wr_data[agent][8*i +: 8] = (8*sent + i < changed.size()) ? changed[8*sent + i] : 8'h00;
      end
      if (wr_valid[agent] && wr_ready[agent]) sent++;
      @(negedge clk);
    end
    rd_ready[agent] = 1'b0;
    wr_valid[agent] = 1'b0;
    while (wr_busy[agent] || rd_busy[agent]) @(negedge clk);
    for (int i = 0; i < length; i++) begin
      model[bank][offset + i] = original[i] ^ 8'h5a;
    end
  endtask

  int write_first_cycle [3];
  int write_last_cycle [3];
  int shared_cycles = 0;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (u_hub.channel_valid[c] && (u_hub.stream_hit[2*c] || u_hub.stream_hit[2*c+1])) shared_cycles++;
    end
  end

  // TESTS
  task automatic fill_banks();
    logic [63:0] unused;
    for (int b = 0; b < 4; b++) begin
      for (int w = 0; w < 512; w++) begin
        window_access(1'b1, b, w, 1'b0, $urandom, unused);
        window_access(1'b1, b, w, 1'b1, $urandom, unused);
      end
    end
  endtask

  task automatic test_window();
    logic [63:0] value;
    for (int n = 0; n < 40; n++) begin
      int b = $urandom % 4;
      int w = $urandom % 512;
      window_access(1'b1, b, w, 1'($urandom), $urandom, value);
      window_access(1'b0, b, w, 1'b0, 32'd0, value);
      if (value !== model_word(b, w)) begin
        fail($sformatf("window read bank %0d word %0d is %h, expected %h", b, w, value, model_word(b, w)));
      end
    end
  endtask

  // The SHA lane gets a beat in every cycle. The AES lane gets one in two
  // cycles, and the accelerator link one in three reading and four writing.
  int read_cycles_per_beat [3] = '{1, 2, 3};
  int write_cycles_per_beat [3] = '{1, 2, 4};

  task automatic check_read_rate(int agent, int beats, string name);
    int cycles = read_last_cycle[agent] - read_first_cycle[agent] + 1;
    if (agent == 0 ? cycles != beats : cycles > read_cycles_per_beat[agent] * beats) begin
      fail($sformatf("agent %0d %s: %0d beats took %0d cycles", agent, name, beats, cycles));
    end
  endtask

  task automatic test_rate();
    int offsets [4] = '{0, 3, 5, 4088};
    for (int agent = 0; agent < 3; agent++) begin
      for (int k = 0; k < 3; k++) begin
        read_range(agent, (agent + k) % 4, 64*k + offsets[k], 128, 0);
        check_read_rate(agent, 16, $sformatf("offset %0d", offsets[k]));
      end
      read_range(agent, 3, 4000, 96, 0);
      check_read_rate(agent, 12, "near bank end");
    end
    read_range(1, 0, 11, 256, 3);
    check_read_rate(1, 32, "lane pattern");
    read_range(0, 1, 0, 4096, 0);
    check_read_rate(0, 512, "whole bank");
    read_range(0, 2, 1, 4095, 0);
    check_read_rate(0, 512, "unaligned bank");
    for (int agent = 0; agent < 3; agent++) begin
      int cycles;
      random_write(agent, agent, 8*agent + 5, 1024, 0);
      cycles = write_last_cycle[agent] - write_first_cycle[agent] + 1;
      if (agent == 0 ? cycles != 128 : cycles > write_cycles_per_beat[agent] * 128) begin
        fail($sformatf("agent %0d: 128 write beats took %0d cycles", agent, cycles));
      end
    end
  endtask

  task automatic test_edges();
    for (int agent = 0; agent < 3; agent++) begin
      for (int offset = 0; offset < 9; offset++) begin
        for (int length = 1; length <= 17; length++) begin
          read_range(agent, offset % 4, 100 + offset, length, 1);
          random_write(agent, (offset + 1) % 4, 200 + offset, length, 1);
        end
      end
      read_range(agent, 0, 4095, 1, 0);
      random_write(agent, 3, 4095, 1, 0);
      random_write(agent, 2, 0, 4096, 0);
      read_range(agent, 2, 0, 4096, 1);
    end
    compare_banks("edges");
  endtask

  task automatic agent_traffic(int agent, int rounds);
    for (int n = 0; n < rounds; n++) begin
      int bank = $urandom % 4;
      int length = 1 + $urandom % 300;
      int offset = 1024 * agent + $urandom % (1024 - length);
      case ($urandom % 3)
        0: read_range(agent, bank, offset, length, 1);
        1: random_write(agent, bank, offset, length, 1);
        default: in_place(agent, bank, offset, length, 1);
      endcase
    end
  endtask

  task automatic window_traffic(int rounds, logic [3:0] banks = 4'hf);
    logic [63:0] value;
    for (int n = 0; n < rounds; n++) begin
      int b = $urandom % 4;
      int w = 384 + $urandom % 128;
      while (!banks[b]) b = $urandom % 4;
      if ($urandom % 2 == 0) begin
        window_access(1'b1, b, w, 1'($urandom), $urandom, value);
      end else begin
        window_access(1'b0, b, w, 1'b0, 32'd0, value);
        if (value !== model_word(b, w)) begin
          fail($sformatf("window read bank %0d word %0d is %h, expected %h", b, w, value, model_word(b, w)));
        end
      end
      repeat ($urandom % 4) @(negedge clk);
    end
  endtask

  task automatic test_in_place();
    int offsets [5] = '{0, 1, 7, 13, 64};
    int lengths [5] = '{16, 100, 33, 1, 256};
    for (int k = 0; k < 5; k++) begin
      in_place(1, 2 + k % 2, offsets[k], lengths[k], 0);
      in_place(1, k % 2, 500 + offsets[k], lengths[k], 1);
    end
    compare_banks("in place");
  endtask

  // The write stream runs ahead of a slow read of the same range, so every
  // word must still be read before it is overwritten.
  task automatic test_order();
    int offsets [4] = '{0, 5, 8, 1021};
    int lengths [4] = '{200, 77, 8, 1000};
    for (int k = 0; k < 4; k++) begin
      int agent = k % 3;
      int bank = lane_bank(agent, (k + 1) % 4);
      logic [7:0] original [$];
      for (int i = 0; i < lengths[k]; i++) original.push_back(model[bank][offsets[k] + i]);
      fork
        read_range(agent, bank, offsets[k], lengths[k], 2, 1'b0);
        random_write(agent, bank, offsets[k], lengths[k], 0);
      join
      for (int i = 0; i < lengths[k]; i++) begin
        if (read_bytes[agent][i] !== original[i]) begin
          fail($sformatf("order case %0d byte %0d read %h, expected old %h", k, i,
                         read_bytes[agent][i], original[i]));
        end
      end
    end
    compare_banks("order");
  endtask

  task automatic test_concurrent();
    fork
      agent_traffic(0, 30);
      agent_traffic(1, 30);
      agent_traffic(2, 30);
      window_traffic(200);
    join
    compare_banks("concurrent");
  endtask

  // Message stream ports: rxs writes rx0 while agents use rx1, txs reads tx1
  // while agents use tx0, then the other way round. A stream never shares a
  // bank with the agents or the window, but it shares a channel with them.
  task automatic stream_writes(int bank, int words, int start_word, logic rewrite);
    for (int w = 0; w < words; w++) begin
      logic [63:0] value = rewrite ? model_word(bank, start_word + w) : {$urandom, $urandom};
      logic [7:0] mask = (w == words - 1) ? 8'h0f : 8'hff;
      @(negedge clk);
      rxs_en = 1'b1;
      rxs_bank = 1'(bank);
      rxs_addr = 9'(start_word + w);
      rxs_wdata = value;
      rxs_wmask = mask;
      for (int i = 0; i < 8; i++) begin
        if (mask[i]) model[bank][8*(start_word + w) + i] = value[8*i +: 8];
      end
    end
    @(negedge clk);
    rxs_en = 1'b0;
  endtask

  task automatic stream_reads(int bank, int words, int start_word);
    logic [63:0] expected [$];
    for (int w = 0; w < words + 2; w++) begin
      @(negedge clk);
      if (w >= 2) begin
        if (txs_rdata !== expected[0]) begin
          fail($sformatf("txs word %0d is %h, expected %h", w - 2, txs_rdata, expected[0]));
        end
        void'(expected.pop_front());
      end
      if (w < words) begin
        txs_en = 1'b1;
        txs_bank = 1'(bank - 2);
        txs_addr = 9'(start_word + w);
        expected.push_back(model_word(bank, start_word + w));
      end else begin
        txs_en = 1'b0;
      end
    end
  endtask

  task automatic test_streams();
    fork
      stream_writes(0, 200, 0, 1'b0);
      stream_reads(3, 200, 0);
      read_range(0, 1, 8, 1000, 1);
      random_write(1, 2, 100, 900, 1);
      window_traffic(30, 4'b0110);
    join
    fork
      stream_writes(1, 300, 100, 1'b1);
      stream_reads(2, 300, 100);
      read_range(0, 0, 0, 3000, 0);
      read_range(1, 0, 3, 3000, 0);
      random_write(2, 3, 3400, 600, 0);
      window_traffic(30, 4'b0001);
    join
    if (shared_cycles == 0) fail("no stream ran beside a channel word");
    $display("INFO channel words beside a stream: %0d cycles", shared_cycles);
    compare_banks("streams");
  endtask

  initial begin
    for (int a = 0; a < 3; a++) begin
      rd_start[a] = 1'b0;
      rd_bank[a] = 2'd0;
      rd_offset[a] = 12'd0;
      rd_length[a] = 13'd0;
      rd_ready[a] = 1'b0;
      wr_start[a] = 1'b0;
      wr_bank[a] = 2'd0;
      wr_offset[a] = 12'd0;
      wr_length[a] = 13'd0;
      wr_valid[a] = 1'b0;
      wr_data[a] = 64'd0;
    end
    win_req = 1'b0;
    win_write = 1'b0;
    win_bank = 2'd0;
    win_addr = 9'd0;
    win_wdata = 32'd0;
    win_half = 1'b0;
    rxs_en = 1'b0;
    rxs_bank = 1'b0;
    rxs_addr = 9'd0;
    rxs_wdata = 64'd0;
    rxs_wmask = 8'd0;
    txs_en = 1'b0;
    txs_bank = 1'b0;
    txs_addr = 9'd0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    fill_banks();
    compare_banks("fill");
    $display("INFO fill done at cycle %0d", cycle);
    test_window();
    test_rate();
    $display("INFO rate done at cycle %0d", cycle);
    test_edges();
    $display("INFO edges done at cycle %0d", cycle);
    test_in_place();
    $display("INFO in place done at cycle %0d", cycle);
    test_order();
    $display("INFO order done at cycle %0d", cycle);
    test_concurrent();
    $display("INFO concurrent done at cycle %0d", cycle);
    test_streams();
    $display("INFO streams done at cycle %0d", cycle);

    if (errors == 0) begin
      $display("PASS sse_buf_hub_tb");
    end else begin
      $display("FAIL sse_buf_hub_tb with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL sse_buf_hub_tb timeout");
    $finish;
  end

endmodule
