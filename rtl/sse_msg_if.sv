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

  // Seven queue entries cover the loop from a fetch to the entry it frees.
  // The loop is seven cycles because the fetch limit uses registered state
  // only, the port register adds a cycle, and an entry is freed a cycle after
  // its beat leaves the port.
  localparam int TX_SLOTS = 7;

  // RECEIVE PORT REGISTER
  logic        port_valid;              // beat taken at the pins last cycle
  logic [63:0] port_data;
  logic [7:0]  port_keep;
  logic        port_last;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic        beat_last;

  // RECEIVE STATE
  logic        beat_take;
  logic        frame_active;
  logic        frame_bank;
  logic [8:0]  beat_index;
  logic        overflow;                // beats beyond the bank are dropped
  logic        bank_now;
  logic [1:0]  full_next;
  logic        frame_ends_full;

  logic [3:0]  keep_bytes;
  logic [12:0] frame_length;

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
  logic [9:0]  fetch_count;
  logic        fetch_final;             // one word left
  logic [7:0]  final_keep;
  logic        fetch_issue;
  logic        fetch_room;
  logic        request_last;
  logic [7:0]  request_keep;
  logic        stage1_valid;
  logic        stage1_last;
  logic [7:0]  stage1_keep;
  logic        stage2_valid;
  logic        stage2_last;
  logic [7:0]  stage2_keep;
  logic [63:0] arrive_data;
  logic [2:0]  occupancy;
  logic [2:0]  occupancy_next;

  logic [63:0] queue_data [TX_SLOTS];
  logic [7:0]  queue_keep [TX_SLOTS];
  logic        queue_last [TX_SLOTS];
  logic [TX_SLOTS-1:0] write_select;   // one-hot pointers
  logic [TX_SLOTS-1:0] read_select;
  logic [2:0]  queue_count;
  logic        beat_taken;              // beat left the port last cycle
  logic        last_taken;
  logic        first_next;
  logic        output_load;
  logic [1:0]  next_offset;
  logic [TX_SLOTS-1:0] next_select;
  logic        next_valid;
  logic [63:0] next_data;
  logic [7:0]  next_keep;
  logic        next_last;

  // RECEIVE PORT REGISTER
  // The pins land in flops before any logic. rx_ready is registered, so a
  // beat can arrive in the cycle after the last beat that fills the second
  // bank. The skid entry holds that beat until a bank is released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid && rx_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= rx_data;
    port_keep <= rx_keep;
    port_last <= rx_last;
  end

  assign beat_valid = skid_valid || port_valid;
  assign beat_data = skid_valid ? skid_data : port_data;
  assign beat_keep = skid_valid ? skid_keep : port_keep;
  assign beat_last = skid_valid ? skid_last : port_last;
  assign skid_valid_next = skid_valid ? !beat_take || port_valid : port_valid && !beat_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_valid ? beat_take : !beat_take) begin
      skid_data <= port_data;
      skid_keep <= port_keep;
      skid_last <= port_last;
    end
  end

  // RECEIVE CAPTURE
  // A beat waits only at the start of a frame, for a free bank.
  assign beat_take = beat_valid && (frame_active || !rx_full[0] || !rx_full[1]);
  assign bank_now = frame_active ? frame_bank : rx_full[0];
  assign frame_ends_full = beat_take && beat_last && !overflow;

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
      rxs_en <= 1'b0;
      rxs_bank <= 1'b0;
      rxs_addr <= 9'd0;
      rx_frame_done <= 2'b00;
      rx_error <= 1'b0;
    end else begin
      rx_full <= full_next;
      rx_ready <= !skid_valid_next
                  && ((beat_take ? !beat_last : frame_active) || !full_next[0] || !full_next[1]);
      rxs_en <= beat_take && !overflow;
      rx_frame_done[0] <= frame_ends_full && !bank_now;
      rx_frame_done[1] <= frame_ends_full && bank_now;
      rx_error <= beat_take && beat_last && overflow;

      if (beat_take) begin
        rxs_bank <= bank_now;
        rxs_addr <= beat_index;
        if (beat_last) begin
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
    rxs_wdata <= beat_data;
    rxs_wmask <= beat_last ? beat_keep : 8'hff;
  end

  // FRAME LENGTH
  // The length is registered in the same cycle that the bank reads full.
  always_comb begin
    keep_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      keep_bytes = keep_bytes + {3'd0, beat_keep[i]};
    end
  end

  assign frame_length = {{1'b0, beat_index} + {9'd0, keep_bytes[3]}, keep_bytes[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_len0 <= 13'd0;
      rx_len1 <= 13'd0;
    end else if (frame_ends_full) begin
      if (bank_now) begin
        rx_len1 <= frame_length;
      end else begin
        rx_len0 <= frame_length;
      end
    end
  end

  // TRANSMIT QUEUE
  // Two banks can never wait for the fetch together, because the fetch takes
  // a queued bank in the next cycle unless it is busy with the other bank.
  assign pick = pending[1];

  always_comb begin
    first_next = first;
    if (last_taken) begin
      first_next = !first;
    end
    if (tx_send && !queued[tx_send_bank]
        && (!queued[!tx_send_bank] || (last_taken && first != tx_send_bank))) begin
      first_next = tx_send_bank;
    end
  end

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
      fetch_final <= 1'b0;
      final_keep <= 8'hff;
    end else begin
      first <= first_next;
      if (last_taken) begin
        queued[first] <= 1'b0;
      end

      if (tx_send && !queued[tx_send_bank]) begin
        queued[tx_send_bank] <= 1'b1;
        pending[tx_send_bank] <= 1'b1;
        send_length[tx_send_bank] <= tx_send_length;
      end

      if (!fetch_active && pending != 2'b00) begin
        fetch_active <= 1'b1;
        fetch_bank <= pick;
        fetch_addr <= 9'd0;
        fetch_left <= fetch_count;
        fetch_final <= fetch_count == 10'd1;
        for (int i = 0; i < 8; i++) begin
          final_keep[i] <= send_length[pick][2:0] == 3'd0 || 3'(i) < send_length[pick][2:0];
        end
        pending[pick] <= 1'b0;
      end else if (fetch_issue) begin
        fetch_addr <= fetch_addr + 9'd1;
        fetch_left <= fetch_left - 10'd1;
        fetch_final <= fetch_left == 10'd2;
        if (fetch_final) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  assign fetch_count = send_length[pick][12:3] + {9'd0, send_length[pick][2:0] != 3'd0};

  // TRANSMIT FETCH
  // Words in flight and queued are counted in a register of their own, and
  // the room left is decided a cycle early, so the fetch decision starts
  // from two flops.
  assign fetch_issue = fetch_active && fetch_room;
  assign occupancy_next = occupancy + {2'd0, fetch_issue} - {2'd0, beat_taken};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      fetch_room <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      fetch_room <= occupancy_next < 3'(TX_SLOTS);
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
        request_last <= fetch_final;
        request_keep <= fetch_final ? final_keep : 8'hff;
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

  // TRANSMIT QUEUE ENTRIES

  always_ff @(posedge clk) begin
    for (int k = 0; k < TX_SLOTS; k++) begin
      if (stage2_valid && write_select[k]) begin
        queue_data[k] <= arrive_data;
      end
    end
  end

  // tx_keep and tx_last show an entry even while tx_valid is low, so their
  // entries take the reset to keep the port known.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TX_SLOTS; k++) begin
        queue_keep[k] <= 8'd0;
        queue_last[k] <= 1'b0;
      end
    end else begin
      for (int k = 0; k < TX_SLOTS; k++) begin
        if (stage2_valid && write_select[k]) begin
          queue_keep[k] <= stage2_keep;
          queue_last[k] <= stage2_last;
        end
      end
    end
  end

  // The read pointer and the count follow the port a cycle late, from
  // beat_taken, so the beat on the port is still counted in the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= TX_SLOTS'(1);
      read_select <= TX_SLOTS'(1);
      queue_count <= 3'd0;
    end else begin
      if (stage2_valid) begin
        write_select <= {write_select[TX_SLOTS-2:0], write_select[TX_SLOTS-1]};
      end
      if (beat_taken) begin
        read_select <= {read_select[TX_SLOTS-2:0], read_select[TX_SLOTS-1]};
      end
      queue_count <= queue_count + {2'd0, stage2_valid} - {2'd0, beat_taken};
    end
  end

  // TRANSMIT OUTPUT REGISTER
  // The port beat is entry read_select + beat_taken, and the beat after it is
  // one further on while tx_valid is high. tx_ready reaches only the load
  // enable of the port flops and the two taken flops.
  assign output_load = !tx_valid || tx_ready;
  assign next_offset = {1'b0, beat_taken} + {1'b0, tx_valid};
  assign next_valid = queue_count > {1'b0, next_offset};

  always_comb begin
    case (next_offset)
      2'd0: next_select = read_select;
      2'd1: next_select = {read_select[TX_SLOTS-2:0], read_select[TX_SLOTS-1]};
      default: next_select = {read_select[TX_SLOTS-3:0], read_select[TX_SLOTS-1:TX_SLOTS-2]};
    endcase
  end

  always_comb begin
    next_data = '0;
    next_keep = '0;
    next_last = 1'b0;
    for (int k = 0; k < TX_SLOTS; k++) begin
      next_data = next_data | ({64{next_select[k]}} & queue_data[k]);
      next_keep = next_keep | ({8{next_select[k]}} & queue_keep[k]);
      next_last = next_last | (next_select[k] & queue_last[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
      tx_keep <= 8'd0;
      tx_last <= 1'b0;
      beat_taken <= 1'b0;
      last_taken <= 1'b0;
    end else begin
      if (output_load) begin
        tx_valid <= next_valid;
        tx_keep <= next_keep;
        tx_last <= next_last;
      end
      beat_taken <= tx_valid && tx_ready;
      last_taken <= tx_valid && tx_ready && tx_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      tx_data <= next_data;
    end
  end

  // FRAME DONE
  assign tx_queued = queued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_frame_done <= 2'b00;
    end else begin
      tx_frame_done[0] <= last_taken && !first;
      tx_frame_done[1] <= last_taken && first;
    end
  end

endmodule
