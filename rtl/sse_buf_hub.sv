// Buffer banks with their two channels, agent streams and message stream ports.
module sse_buf_hub (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a0_rd_start,
  input  logic [1:0]  a0_rd_bank,
  input  logic [11:0] a0_rd_offset,
  input  logic [12:0] a0_rd_length,
  input  logic        a0_rd_ready,
  output logic        a0_rd_valid,
  output logic [63:0] a0_rd_data,
  output logic        a0_rd_last,
  output logic        a0_rd_busy,
  input  logic        a0_wr_start,
  input  logic [1:0]  a0_wr_bank,
  input  logic [11:0] a0_wr_offset,
  input  logic [12:0] a0_wr_length,
  input  logic        a0_wr_valid,
  input  logic [63:0] a0_wr_data,
  output logic        a0_wr_ready,
  output logic        a0_wr_busy,

  input  logic        a1_rd_start,
  input  logic [1:0]  a1_rd_bank,
  input  logic [11:0] a1_rd_offset,
  input  logic [12:0] a1_rd_length,
  input  logic        a1_rd_ready,
  output logic        a1_rd_valid,
  output logic [63:0] a1_rd_data,
  output logic        a1_rd_last,
  output logic        a1_rd_busy,
  input  logic        a1_wr_start,
  input  logic [1:0]  a1_wr_bank,
  input  logic [11:0] a1_wr_offset,
  input  logic [12:0] a1_wr_length,
  input  logic        a1_wr_valid,
  input  logic [63:0] a1_wr_data,
  output logic        a1_wr_ready,
  output logic        a1_wr_busy,

  input  logic        a2_rd_start,
  input  logic [1:0]  a2_rd_bank,
  input  logic [11:0] a2_rd_offset,
  input  logic [12:0] a2_rd_length,
  input  logic        a2_rd_ready,
  output logic        a2_rd_valid,
  output logic [63:0] a2_rd_data,
  output logic        a2_rd_last,
  output logic        a2_rd_busy,
  input  logic        a2_wr_start,
  input  logic [1:0]  a2_wr_bank,
  input  logic [11:0] a2_wr_offset,
  input  logic [12:0] a2_wr_length,
  input  logic        a2_wr_valid,
  input  logic [63:0] a2_wr_data,
  output logic        a2_wr_ready,
  output logic        a2_wr_busy,

  input  logic        win_req,
  input  logic        win_write,
  input  logic [1:0]  win_bank,
  input  logic [8:0]  win_addr,
  input  logic [31:0] win_wdata,
  input  logic        win_half,
  output logic        win_gnt,
  output logic        win_rvalid,
  output logic [63:0] win_rdata,

  input  logic        rxs_en,
  input  logic        rxs_bank,
  input  logic [8:0]  rxs_addr,
  input  logic [63:0] rxs_wdata,
  input  logic [7:0]  rxs_wmask,

  input  logic        txs_en,
  input  logic        txs_bank,
  input  logic [8:0]  txs_addr,
  output logic [63:0] txs_rdata
);

  localparam int SOURCES = 7;                 // reads 0 to 2, writes 3 to 5, window 6
  localparam logic [2:0] WINDOW = 3'd6;
  localparam int DATA_BITS = 72;              // write data and mask
  localparam int DATA_COPIES = 3;

  // The SHA lane and the accelerator link write only transmit banks, because
  // the register file refuses a receive bank for their results. They have no
  // write path to the receive channel.
  localparam logic [SOURCES-1:0] RECEIVE_SOURCES = 7'b101_0111;

  // Only the SHA lane takes a read beat in every cycle, and six places cover
  // its fetch loop. The AES lane takes at most one beat in two cycles, and
  // the accelerator link moves a few words per operation.
  localparam int READ_DEPTH_SHA = 6;
  localparam int READ_DEPTH_AES = 3;
  localparam int READ_DEPTH_PKA = 2;
  localparam int WRITE_SLOTS_SHA = 4;
  localparam int WRITE_SLOTS_AES = 2;
  localparam int WRITE_SLOTS_PKA = 1;

  logic        read_start [3];
  logic        read_req_next [3];
  logic [1:0]  read_bank_next [3];
  logic [1:0]  read_bank [3];
  logic [8:0]  read_addr [3];
  logic [8:0]  read_last_addr [3];
  logic        read_setup [3];
  logic        read_fetching [3];
  logic        read_gnt [3];
  logic        read_valid [3];
  logic [63:0] read_data [3];

  logic        write_req_next [3];
  logic [1:0]  write_bank [3];
  logic [8:0]  write_addr [3];
  logic [63:0] write_data [3];
  logic [7:0]  write_mask [3];
  logic        write_gnt [3];
  logic        write_pending [3];
  logic        write_blocked_next [3];

  logic        window_valid;
  logic        window_write;
  logic [1:0]  window_bank;
  logic [8:0]  window_addr;
  logic [31:0] window_wdata;
  logic        window_half;

  logic                 source_next [SOURCES];          // requests in the next cycle
  logic                 source_channel_next [SOURCES];
  logic [1:0]           source_bank [SOURCES];
  logic                 source_write [SOURCES];
  logic [8:0]           source_addr [SOURCES];
  logic [DATA_BITS-1:0] source_data [SOURCES];
  logic [SOURCES-1:0]   source_gnt;

  logic [SOURCES-1:0]   priority_mask [2];
  logic [SOURCES-1:0]   mask_next [2];
  logic [SOURCES-1:0]   owner_next [2];
  logic [SOURCES-1:0]   owner [2];
  logic                 owner_valid [2];
  logic [3:0]           data_owner [2][DATA_COPIES];   // write sources and window

  logic                 pick_sel [2];
  logic                 pick_write [2];
  logic [2:0]           pick_source [2];
  logic [8:0]           pick_addr [2];
  logic [DATA_BITS-1:0] pick_data [2];

  logic        channel_valid [2];
  logic [2:0]  channel_source [2];
  logic        channel_sel [2];
  logic        channel_write [2];
  logic [8:0]  channel_addr [2];
  logic [63:0] channel_wdata [2];
  logic [7:0]  channel_wmask [2];

  logic        issued_valid [2];
  logic [2:0]  issued_source [2];
  logic        issued_sel [2];
  logic        return_valid [2];
  logic [2:0]  return_source [2];
  logic        return_sel [2];
  logic [63:0] return_data [2];

  logic        stream_hit [4];
  logic        macro_en [4];
  logic        macro_write [4];
  logic [8:0]  macro_addr [4];
  logic [63:0] macro_wdata [4];
  logic [7:0]  macro_wmask [4];
  logic [63:0] macro_rdata [4];

  logic        txs_sel_first;
  logic        txs_sel_second;

  // AGENT STREAMS
  sse_rd_align #(
    .DEPTH          (READ_DEPTH_SHA)
  ) u_read0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_start       (a0_rd_start),
    .rd_bank        (a0_rd_bank),
    .rd_offset      (a0_rd_offset),
    .rd_length      (a0_rd_length),
    .rd_ready       (a0_rd_ready),
    .rd_valid       (a0_rd_valid),
    .rd_data        (a0_rd_data),
    .rd_last        (a0_rd_last),
    .rd_busy        (a0_rd_busy),
    .word_req_next  (read_req_next[0]),
    .word_bank_next (read_bank_next[0]),
    .word_bank      (read_bank[0]),
    .word_addr      (read_addr[0]),
    .word_last_addr (read_last_addr[0]),
    .fetch_setup    (read_setup[0]),
    .fetch_active   (read_fetching[0]),
    .word_gnt       (read_gnt[0]),
    .word_valid     (read_valid[0]),
    .word_data      (read_data[0])
  );

  sse_wr_align #(
    .SLOTS         (WRITE_SLOTS_SHA)
  ) u_write0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_start      (a0_wr_start),
    .wr_bank       (a0_wr_bank),
    .wr_offset     (a0_wr_offset),
    .wr_length     (a0_wr_length),
    .wr_valid      (a0_wr_valid),
    .wr_data       (a0_wr_data),
    .wr_ready      (a0_wr_ready),
    .wr_busy       (a0_wr_busy),
    .word_req_next (write_req_next[0]),
    .word_bank     (write_bank[0]),
    .word_addr     (write_addr[0]),
    .word_data     (write_data[0]),
    .word_mask     (write_mask[0]),
    .word_gnt      (write_gnt[0]),
    .word_pending  (write_pending[0])
  );

  sse_rd_align #(
    .DEPTH          (READ_DEPTH_AES)
  ) u_read1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_start       (a1_rd_start),
    .rd_bank        (a1_rd_bank),
    .rd_offset      (a1_rd_offset),
    .rd_length      (a1_rd_length),
    .rd_ready       (a1_rd_ready),
    .rd_valid       (a1_rd_valid),
    .rd_data        (a1_rd_data),
    .rd_last        (a1_rd_last),
    .rd_busy        (a1_rd_busy),
    .word_req_next  (read_req_next[1]),
    .word_bank_next (read_bank_next[1]),
    .word_bank      (read_bank[1]),
    .word_addr      (read_addr[1]),
    .word_last_addr (read_last_addr[1]),
    .fetch_setup    (read_setup[1]),
    .fetch_active   (read_fetching[1]),
    .word_gnt       (read_gnt[1]),
    .word_valid     (read_valid[1]),
    .word_data      (read_data[1])
  );

  sse_wr_align #(
    .SLOTS         (WRITE_SLOTS_AES)
  ) u_write1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_start      (a1_wr_start),
    .wr_bank       (a1_wr_bank),
    .wr_offset     (a1_wr_offset),
    .wr_length     (a1_wr_length),
    .wr_valid      (a1_wr_valid),
    .wr_data       (a1_wr_data),
    .wr_ready      (a1_wr_ready),
    .wr_busy       (a1_wr_busy),
    .word_req_next (write_req_next[1]),
    .word_bank     (write_bank[1]),
    .word_addr     (write_addr[1]),
    .word_data     (write_data[1]),
    .word_mask     (write_mask[1]),
    .word_gnt      (write_gnt[1]),
    .word_pending  (write_pending[1])
  );

  sse_rd_align #(
    .DEPTH          (READ_DEPTH_PKA)
  ) u_read2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_start       (a2_rd_start),
    .rd_bank        (a2_rd_bank),
    .rd_offset      (a2_rd_offset),
    .rd_length      (a2_rd_length),
    .rd_ready       (a2_rd_ready),
    .rd_valid       (a2_rd_valid),
    .rd_data        (a2_rd_data),
    .rd_last        (a2_rd_last),
    .rd_busy        (a2_rd_busy),
    .word_req_next  (read_req_next[2]),
    .word_bank_next (read_bank_next[2]),
    .word_bank      (read_bank[2]),
    .word_addr      (read_addr[2]),
    .word_last_addr (read_last_addr[2]),
    .fetch_setup    (read_setup[2]),
    .fetch_active   (read_fetching[2]),
    .word_gnt       (read_gnt[2]),
    .word_valid     (read_valid[2]),
    .word_data      (read_data[2])
  );

  sse_wr_align #(
    .SLOTS         (WRITE_SLOTS_PKA)
  ) u_write2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_start      (a2_wr_start),
    .wr_bank       (a2_wr_bank),
    .wr_offset     (a2_wr_offset),
    .wr_length     (a2_wr_length),
    .wr_valid      (a2_wr_valid),
    .wr_data       (a2_wr_data),
    .wr_ready      (a2_wr_ready),
    .wr_busy       (a2_wr_busy),
    .word_req_next (write_req_next[2]),
    .word_bank     (write_bank[2]),
    .word_addr     (write_addr[2]),
    .word_data     (write_data[2]),
    .word_mask     (write_mask[2]),
    .word_gnt      (write_gnt[2]),
    .word_pending  (write_pending[2])
  );

  assign read_start[0] = a0_rd_start;
  assign read_start[1] = a1_rd_start;
  assign read_start[2] = a2_rd_start;

  // In-place rule: a write waits while the read stream of its agent still has
  // to fetch the same word, so that the old contents are read first. The test
  // is made for the next cycle from the present addresses and this cycle's
  // grants. A read start or setup blocks outright, one cycle longer than the
  // range needs.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [9:0] ahead;
      logic [9:0] remaining;
      logic       reached;
      logic       before_end;

      ahead = {1'b0, write_addr[i]} - {1'b0, read_addr[i]};
      remaining = {1'b0, read_last_addr[i]} - {1'b0, write_addr[i]};

      case ({source_gnt[i+3], source_gnt[i]})
        2'b01:   reached = !ahead[9] && ahead != 10'd0;
        2'b10:   reached = !ahead[9] || ahead == 10'h3ff;
        default: reached = !ahead[9];
      endcase
      before_end = source_gnt[i+3] ? !remaining[9] && remaining != 10'd0 : !remaining[9];

      write_blocked_next[i] = read_start[i] || read_setup[i]
                           || (read_fetching[i]
                               && read_bank[i] == write_bank[i]
                               && reached && before_end);
    end
  end

  // WINDOW REQUEST
  // The request is registered before it competes for a channel. win_gnt
  // follows the channel grant by one cycle, and in that cycle the register
  // file still shows the same request, so it is not taken twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      win_gnt <= 1'b0;
    end else begin
      win_gnt <= source_gnt[WINDOW];
      if (window_valid) begin
        window_valid <= !source_gnt[WINDOW];
      end else begin
        window_valid <= win_req && !win_gnt;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_bank <= 2'd0;
    end else if (!window_valid) begin
      window_bank <= win_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!window_valid) begin
      window_write <= win_write;
      window_addr <= win_addr;
      window_wdata <= win_wdata;
      window_half <= win_half;
    end
  end

  // REQUESTERS
  // Requests are for the next cycle. The window competes only from the cycle
  // after its register is loaded. A window write carries one 32-bit half,
  // placed in both halves of the word and masked by the half select.
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      source_next[i] = read_req_next[i];
      source_channel_next[i] = read_bank_next[i][1];
      source_bank[i] = read_bank[i];
      source_write[i] = 1'b0;
      source_addr[i] = read_addr[i];
      source_data[i] = '0;

      source_next[i+3] = write_req_next[i] && !write_blocked_next[i];
      source_channel_next[i+3] = write_bank[i][1];
      source_bank[i+3] = write_bank[i];
      source_write[i+3] = 1'b1;
      source_addr[i+3] = write_addr[i];
      source_data[i+3] = {write_mask[i], write_data[i]};
    end

    source_next[WINDOW] = window_valid && !source_gnt[WINDOW];
    source_channel_next[WINDOW] = window_bank[1];
    source_bank[WINDOW] = window_bank;
    source_write[WINDOW] = window_write;
    source_addr[WINDOW] = window_addr;
    source_data[WINDOW] = {{4{window_half}}, {4{!window_half}}, window_wdata, window_wdata};
  end

  // CHANNEL ARBITERS
  // Round robin by a mask of the sources after the last grant. The owner of
  // each channel is picked a cycle ahead from the requests for that cycle, so
  // grants and the word select come from flops.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic [SOURCES-1:0] requests;
      logic [SOURCES-1:0] masked;

      for (int k = 0; k < SOURCES; k++) begin
        requests[k] = (c == 1 || RECEIVE_SOURCES[k]) && source_next[k] && source_channel_next[k] == 1'(c);
      end

      mask_next[c] = priority_mask[c];
      if (owner_valid[c]) begin
        mask_next[c] = ~((owner[c] << 1) - 1'b1);
      end

      masked = requests & mask_next[c];
      if (masked != '0) begin
        owner_next[c] = masked & (~masked + 1'b1);
      end else begin
        owner_next[c] = requests & (~requests + 1'b1);
      end
    end
  end

  // The receive channel has no path for the other sources, so a request of
  // theirs for it would be lost. Every bench run checks that none is made.
  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES; k++) begin
      assert (!rst_n || RECEIVE_SOURCES[k] || !source_next[k] || source_channel_next[k])
        else $error("hub source %0d requests the receive channel", k);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        priority_mask[c] <= '0;
        owner[c] <= '0;
        owner_valid[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        priority_mask[c] <= mask_next[c];
        owner[c] <= owner_next[c];
        owner_valid[c] <= owner_next[c] != '0;
      end
    end
  end

  // Owner copies for the wide data select, 24 bits each
  for (genvar copy = 0; copy < DATA_COPIES; copy++) begin : g_data_owner
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        data_owner[0][copy] <= '0;
        data_owner[1][copy] <= '0;
      end else begin
        data_owner[0][copy] <= owner_next[0][SOURCES-1:3];
        data_owner[1][copy] <= owner_next[1][SOURCES-1:3];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SOURCES; k++) begin
      source_gnt[k] = owner[0][k] || owner[1][k];
    end

    for (int i = 0; i < 3; i++) begin
      read_gnt[i] = source_gnt[i];
      write_gnt[i] = source_gnt[i+3];
      write_pending[i] = (channel_valid[0] && channel_source[0] == 3'(i + 3))
                      || (channel_valid[1] && channel_source[1] == 3'(i + 3));
    end
  end

  // Owned word
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      pick_sel[c] = 1'b0;
      pick_write[c] = 1'b0;
      pick_source[c] = 3'd0;
      pick_addr[c] = 9'd0;
      pick_data[c] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        pick_sel[c] = pick_sel[c] | (owner[c][k] & source_bank[k][0]);
        pick_write[c] = pick_write[c] | (owner[c][k] & source_write[k]);
        pick_source[c] = pick_source[c] | ({3{owner[c][k]}} & 3'(k));
        pick_addr[c] = pick_addr[c] | ({9{owner[c][k]}} & source_addr[k]);
      end
      for (int k = 3; k < SOURCES; k++) begin
        for (int b = 0; b < DATA_BITS; b++) begin
          pick_data[c][b] = pick_data[c][b] | (data_owner[c][b / 24][k - 3] & source_data[k][b]);
        end
      end
    end
  end

  // CHANNEL REGISTERS
  // The channel register drives the macro for one cycle. Bank ownership
  // keeps a message stream off every bank that a channel word is aimed at,
  // so a word never waits and the register loads in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        channel_valid[c] <= 1'b0;
        channel_source[c] <= 3'd0;
        channel_sel[c] <= 1'b0;
        issued_valid[c] <= 1'b0;
        issued_source[c] <= 3'd0;
        issued_sel[c] <= 1'b0;
        return_valid[c] <= 1'b0;
        return_source[c] <= 3'd0;
        return_sel[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        channel_valid[c] <= owner_valid[c];
        channel_source[c] <= pick_source[c];
        channel_sel[c] <= pick_sel[c];

        issued_valid[c] <= channel_valid[c] && !channel_write[c];
        issued_source[c] <= channel_source[c];
        issued_sel[c] <= channel_sel[c];
        return_valid[c] <= issued_valid[c];
        return_source[c] <= issued_source[c];
        return_sel[c] <= issued_sel[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      channel_write[c] <= pick_write[c];
      channel_addr[c] <= pick_addr[c];
      channel_wdata[c] <= pick_data[c][63:0];
      channel_wmask[c] <= pick_data[c][71:64];
    end
  end

  // MACRO PORTS
  // The message stream owns its bank for a whole frame and takes the macro
  // port whenever it is enabled.
  assign stream_hit[0] = rxs_en && !rxs_bank;
  assign stream_hit[1] = rxs_en && rxs_bank;
  assign stream_hit[2] = txs_en && !txs_bank;
  assign stream_hit[3] = txs_en && txs_bank;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_en[m] = stream_hit[m]
                 || (channel_valid[m/2] && channel_sel[m/2] == 1'(m % 2));
      macro_write[m] = stream_hit[m] ? (m < 2) : channel_write[m/2];
      macro_wdata[m] = channel_wdata[m/2];
      macro_wmask[m] = channel_wmask[m/2];
      if (m < 2) begin
        macro_addr[m] = stream_hit[m] ? rxs_addr : channel_addr[m/2];
        if (stream_hit[m]) begin
          macro_wdata[m] = rxs_wdata;
          macro_wmask[m] = rxs_wmask;
        end
      end else begin
        macro_addr[m] = stream_hit[m] ? txs_addr : channel_addr[m/2];
      end
    end
  end

  sse_sram_512x64 u_rx0 (
    .clk      (clk),
    .en       (macro_en[0]),
    .write    (macro_write[0]),
    .addr     (macro_addr[0]),
    .wdata    (macro_wdata[0]),
    .wmask    (macro_wmask[0]),
    .hold_off (1'b0),
    .rdata    (macro_rdata[0])
  );

  sse_sram_512x64 u_rx1 (
    .clk      (clk),
    .en       (macro_en[1]),
    .write    (macro_write[1]),
    .addr     (macro_addr[1]),
    .wdata    (macro_wdata[1]),
    .wmask    (macro_wmask[1]),
    .hold_off (1'b0),
    .rdata    (macro_rdata[1])
  );

  sse_sram_512x64 u_tx0 (
    .clk      (clk),
    .en       (macro_en[2]),
    .write    (macro_write[2]),
    .addr     (macro_addr[2]),
    .wdata    (macro_wdata[2]),
    .wmask    (macro_wmask[2]),
    .hold_off (1'b0),
    .rdata    (macro_rdata[2])
  );

  sse_sram_512x64 u_tx1 (
    .clk      (clk),
    .en       (macro_en[3]),
    .write    (macro_write[3]),
    .addr     (macro_addr[3]),
    .wdata    (macro_wdata[3]),
    .wmask    (macro_wmask[3]),
    .hold_off (1'b0),
    .rdata    (macro_rdata[3])
  );

  // READ RETURN
  // Returned words are registered once more per destination, so that the
  // aligners and the window start from flops near them.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      return_data[c] = return_sel[c] ? macro_rdata[2*c+1] : macro_rdata[2*c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        read_valid[i] <= 1'b0;
      end
      win_rvalid <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        read_valid[i] <= (return_valid[0] && return_source[0] == 3'(i))
                      || (return_valid[1] && return_source[1] == 3'(i));
      end
      win_rvalid <= (return_valid[0] && return_source[0] == WINDOW)
                 || (return_valid[1] && return_source[1] == WINDOW);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      read_data[i] <= return_data[read_bank[i][1]];
    end
    win_rdata <= (return_valid[1] && return_source[1] == WINDOW) ? return_data[1] : return_data[0];
  end

  // STREAM READ RETURN
  always_ff @(posedge clk) begin
    txs_sel_first <= txs_bank;
    txs_sel_second <= txs_sel_first;
  end

  assign txs_rdata = txs_sel_second ? macro_rdata[3] : macro_rdata[2];

endmodule
