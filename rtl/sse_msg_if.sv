// Message stream interface between the mailbox streams and the buffer banks.
module sse_msg_if (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_keep,
  input  logic        rx_last,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_keep,
  output logic        tx_last,

  output logic        rxs_en,
  output logic        rxs_bank,
  output logic [8:0]  rxs_addr,
  output logic [63:0] rxs_wdata,
  output logic [7:0]  rxs_wmask,

  output logic        txs_en,
  output logic        txs_bank,
  output logic [8:0]  txs_addr,
  input  logic [63:0] txs_rdata,

  output logic [1:0]  rx_full,
  output logic [12:0] rx_len0,
  output logic [12:0] rx_len1,
  input  logic [1:0]  rx_release,
  output logic [1:0]  rx_frame_done,
  output logic        rx_error,

  input  logic        tx_send,
  input  logic        tx_send_bank,
  input  logic [12:0] tx_send_length,
  output logic [1:0]  tx_queued,
  output logic [1:0]  tx_frame_done
);

  // Four queue entries and the output register cover the loop from a fetch
  // to the slot it frees. The loop is five cycles because the fetch limit
  // uses registered state only and tx_ready stays in the output stage.
  localparam int TX_SLOTS = 5;

  // RECEIVE STATE
  logic        rx_accept;
  logic        frame_active;
  logic        frame_bank;
  logic [8:0]  beat_index;
  logic        overflow;                // beats beyond the bank are dropped
  logic        bank_now;
  logic [1:0]  full_next;
  logic        frame_ends_full;

  logic        capture_valid;
  logic        capture_bank;
  logic [8:0]  capture_index;
  logic        capture_overflow;
  logic [63:0] capture_data;
  logic [7:0]  capture_keep;
  logic        capture_last;
  logic [3:0]  capture_bytes;
  logic [12:0] capture_length;
  logic [12:0] length_q [2];

  // TRANSMIT STATE
  logic [1:0]  queued;
  logic [1:0]  pending;                 // queued, fetch not started
  logic        first;                   // oldest queued bank
  logic [12:0] send_length [2];
  logic        pick;
  logic        fetch_active;
  logic        fetch_bank;
  logic [8:0]  fetch_addr;
  logic [9:0]  fetch_left;
  logic [2:0]  fetch_tail;
  logic [7:0]  tail_keep;
  logic        fetch_issue;
  logic        request_last;
  logic [7:0]  request_keep;
  logic        stage1_valid;
  logic        stage1_last;
  logic [7:0]  stage1_keep;
  logic        stage2_valid;
  logic        stage2_last;
  logic [7:0]  stage2_keep;
  logic [63:0] arrive_data;
  logic [2:0]  in_flight;
  logic [2:0]  occupancy;

  logic [63:0] queue_data [4];
  logic [7:0]  queue_keep [4];
  logic        queue_last [4];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        out_load;
  logic        last_taken;

  // RECEIVE CAPTURE
  // Frame state and rx_ready follow the pins in the same cycle, so that a
  // frame can start right after another one fills the last free bank.
  assign rx_accept = rx_valid && rx_ready;
  assign bank_now = frame_active ? frame_bank : rx_full[0];
  assign frame_ends_full = rx_accept && rx_last && !overflow;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      full_next[i] = (rx_full[i] && !rx_release[i]) || (frame_ends_full && bank_now == 1'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_ready <= 1'b0;
      rx_full <= 2'b00;
      frame_active <= 1'b0;
      frame_bank <= 1'b0;
      beat_index <= 9'd0;
      overflow <= 1'b0;
      capture_valid <= 1'b0;
      capture_bank <= 1'b0;
      capture_index <= 9'd0;
      capture_overflow <= 1'b0;
    end else begin
      rx_full <= full_next;
      rx_ready <= (rx_accept ? !rx_last : frame_active) || !full_next[0] || !full_next[1];
      capture_valid <= rx_accept;

      if (rx_accept) begin
        capture_bank <= bank_now;
        capture_index <= beat_index;
        capture_overflow <= overflow;
        if (rx_last) begin
          frame_active <= 1'b0;
          beat_index <= 9'd0;
          overflow <= 1'b0;
        end else begin
          frame_active <= 1'b1;
          frame_bank <= bank_now;
          beat_index <= beat_index + 9'd1;
          if (beat_index == 9'd511) begin
            overflow <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= rx_data;
    capture_keep <= rx_keep;
    capture_last <= rx_last;
  end

  // RECEIVE WRITE
  assign rxs_en = capture_valid && !capture_overflow;
  assign rxs_bank = capture_bank;
  assign rxs_addr = capture_index;
  assign rxs_wdata = capture_data;
  assign rxs_wmask = capture_last ? capture_keep : 8'hff;

  // FRAME END
  always_comb begin
    capture_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      capture_bytes = capture_bytes + {3'd0, capture_keep[i]};
    end
  end

  assign capture_length = {1'b0, capture_index, 3'b000} + {9'd0, capture_bytes};

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      rx_frame_done[i] = capture_valid && capture_last && !capture_overflow
                      && capture_bank == 1'(i);
    end
  end

  assign rx_error = capture_valid && capture_last && capture_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q[0] <= 13'd0;
      length_q[1] <= 13'd0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (rx_frame_done[i]) begin
          length_q[i] <= capture_length;
        end
      end
    end
  end

  // The length bypasses its register because the bank already reads full in
  // the cycle that writes its last word.
  assign rx_len0 = rx_frame_done[0] ? capture_length : length_q[0];
  assign rx_len1 = rx_frame_done[1] ? capture_length : length_q[1];

  // TRANSMIT QUEUE
  // Two banks can never wait for the fetch together, because the fetch takes
  // a queued bank in the next cycle unless it is busy with the other bank.
  assign pick = pending[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 2'b00;
      pending <= 2'b00;
      first <= 1'b0;
      send_length[0] <= 13'd0;
      send_length[1] <= 13'd0;
      fetch_active <= 1'b0;
      fetch_bank <= 1'b0;
      fetch_addr <= 9'd0;
      fetch_left <= 10'd0;
      fetch_tail <= 3'd0;
    end else begin
      if (last_taken) begin
        queued[first] <= 1'b0;
        first <= !first;
      end

      if (tx_send && !queued[tx_send_bank]) begin
        queued[tx_send_bank] <= 1'b1;
        pending[tx_send_bank] <= 1'b1;
        send_length[tx_send_bank] <= tx_send_length;
        if (!queued[!tx_send_bank] || (last_taken && first != tx_send_bank)) begin
          first <= tx_send_bank;
        end
      end

      if (!fetch_active && pending != 2'b00) begin
        fetch_active <= 1'b1;
        fetch_bank <= pick;
        fetch_addr <= 9'd0;
        fetch_left <= send_length[pick][12:3] + {9'd0, send_length[pick][2:0] != 3'd0};
        fetch_tail <= send_length[pick][2:0];
        pending[pick] <= 1'b0;
      end else if (fetch_issue) begin
        fetch_addr <= fetch_addr + 9'd1;
        fetch_left <= fetch_left - 10'd1;
        if (fetch_left == 10'd1) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  // TRANSMIT FETCH
  assign in_flight = {2'd0, txs_en} + {2'd0, stage1_valid} + {2'd0, stage2_valid};
  assign occupancy = in_flight + queue_count + {2'd0, tx_valid};
  assign fetch_issue = fetch_active && occupancy < 3'(TX_SLOTS);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tail_keep[i] = fetch_tail == 3'd0 || 3'(i) < fetch_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      txs_en <= 1'b0;
      txs_bank <= 1'b0;
      txs_addr <= 9'd0;
      request_last <= 1'b0;
      request_keep <= 8'd0;
      stage1_valid <= 1'b0;
      stage1_last <= 1'b0;
      stage1_keep <= 8'd0;
      stage2_valid <= 1'b0;
      stage2_last <= 1'b0;
      stage2_keep <= 8'd0;
    end else begin
      txs_en <= fetch_issue;
      if (fetch_issue) begin
        txs_bank <= fetch_bank;
        txs_addr <= fetch_addr;
        request_last <= fetch_left == 10'd1;
        request_keep <= (fetch_left == 10'd1) ? tail_keep : 8'hff;
      end

      stage1_valid <= txs_en;
      stage1_last <= request_last;
      stage1_keep <= request_keep;
      stage2_valid <= stage1_valid;
      stage2_last <= stage1_last;
      stage2_keep <= stage1_keep;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      arrive_data[8*i +: 8] = txs_rdata[8*i +: 8] & {8{stage2_keep[i]}};
    end
  end

  // TRANSMIT OUTPUT
  // An arriving word is always written into the queue, but the write pointer
  // stays put when the word goes straight to the empty output register.
  assign queue_count = write_ptr - read_ptr;
  assign queue_empty = write_ptr == read_ptr;
  assign out_load = !tx_valid || tx_ready;

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      queue_data[write_ptr[1:0]] <= arrive_data;
      queue_keep[write_ptr[1:0]] <= stage2_keep;
      queue_last[write_ptr[1:0]] <= stage2_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      tx_valid <= 1'b0;
      tx_data <= 64'd0;
      tx_keep <= 8'd0;
      tx_last <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      last_taken <= tx_valid && tx_ready && tx_last;

      if (stage2_valid && !(out_load && queue_empty)) begin
        write_ptr <= write_ptr + 3'd1;
      end

      if (out_load) begin
        if (!queue_empty) begin
          tx_valid <= 1'b1;
          tx_data <= queue_data[read_ptr[1:0]];
          tx_keep <= queue_keep[read_ptr[1:0]];
          tx_last <= queue_last[read_ptr[1:0]];
          read_ptr <= read_ptr + 3'd1;
        end else begin
          tx_valid <= stage2_valid;
          tx_data <= arrive_data;
          tx_keep <= stage2_keep;
          tx_last <= stage2_last;
        end
      end
    end
  end

  // FRAME DONE
  assign tx_queued = queued;
  assign tx_frame_done[0] = last_taken && !first;
  assign tx_frame_done[1] = last_taken && first;

endmodule
