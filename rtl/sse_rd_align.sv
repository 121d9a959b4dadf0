// Read stream that fetches bank words and packs a byte range into beats.
module sse_rd_align #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_start,
  input  logic [1:0]  rd_bank,
  input  logic [11:0] rd_offset,
  input  logic [12:0] rd_length,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        rd_busy,

  output logic        word_req,
  output logic [1:0]  word_bank,
  output logic [8:0]  word_addr,        // next word to fetch
  output logic [8:0]  word_last_addr,
  output logic        fetch_active,     // words of the range remain to be fetched
  input  logic        word_gnt,
  input  logic        word_valid,
  input  logic [63:0] word_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [2:0]  shift;
  logic [2:0]  tail_bytes;              // bytes in the last beat, 0 for eight
  logic [9:0]  fetch_left;
  logic [9:0]  receive_left;
  logic [9:0]  beats_left;
  logic [2:0]  in_flight;
  logic        previous_valid;
  logic [63:0] previous_word;

  logic [63:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_filled;

  logic [COUNT_BITS-1:0] count;
  logic        pop;
  logic        push;
  logic        flush;
  logic        push_last;
  logic [63:0] push_data;
  logic [63:0] tail_mask;
  logic [127:0] word_pair;
  logic [63:0] aligned;
  logic [8:0]  end_word;

  // RANGE SETUP
  assign end_word = 9'((rd_offset + rd_length[11:0] - 12'd1) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy <= 1'b0;
      word_bank <= 2'd0;
      word_addr <= 9'd0;
      word_last_addr <= 9'd0;
      shift <= 3'd0;
      tail_bytes <= 3'd0;
      fetch_left <= 10'd0;
      receive_left <= 10'd0;
      beats_left <= 10'd0;
      in_flight <= 3'd0;
      previous_valid <= 1'b0;
    end else begin
      if (rd_start) begin
        rd_busy <= 1'b1;
        word_bank <= rd_bank;
        word_addr <= rd_offset[11:3];
        word_last_addr <= end_word;
        shift <= rd_offset[2:0];
        tail_bytes <= rd_length[2:0];
        fetch_left <= {1'b0, end_word} - {1'b0, rd_offset[11:3]} + 10'd1;
        receive_left <= {1'b0, end_word} - {1'b0, rd_offset[11:3]} + 10'd1;
        beats_left <= rd_length[12:3] + {9'd0, rd_length[2:0] != 3'd0};
        previous_valid <= 1'b0;
      end else begin
        if (pop && entry_last[0]) begin
          rd_busy <= 1'b0;
        end

        if (word_gnt) begin
          word_addr <= word_addr + 9'd1;
          fetch_left <= fetch_left - 10'd1;
        end

        if (word_valid) begin
          receive_left <= receive_left - 10'd1;
        end

        if (push) begin
          beats_left <= beats_left - 10'd1;
        end

        if (push && push_last) begin
          previous_valid <= 1'b0;
        end else if (word_valid && shift != 3'd0) begin
          previous_valid <= 1'b1;
        end
      end

      in_flight <= in_flight + {2'd0, word_gnt} - {2'd0, word_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_word <= word_data;
    end
  end

  // FETCH REQUEST
  // The pop term lets a slot freed by the agent in this cycle be refilled at
  // once. Without it a four-entry queue cannot keep one beat per cycle.
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + COUNT_BITS'(entry_filled[i]);
    end
  end

  assign pop = entry_filled[0] & rd_ready;
  assign fetch_active = fetch_left != 10'd0;
  assign word_req = fetch_active
                  && ({1'b0, in_flight} + 4'(count) < 4'(DEPTH) + {3'd0, pop});

  // ALIGNMENT
  assign word_pair = {word_data, (shift == 3'd0) ? word_data : previous_word};
  assign aligned = word_pair[{1'b0, shift, 3'b000} +: 64];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      tail_mask[8*i +: 8] = {8{tail_bytes == 3'd0 || 3'(i) < tail_bytes}};
    end
  end

  assign flush = previous_valid && receive_left == 10'd0 && beats_left != 10'd0
               && (!entry_filled[DEPTH-1] || pop);
  assign push = (word_valid && (shift == 3'd0 || previous_valid)) || flush;
  assign push_last = beats_left == 10'd1;
  assign push_data = push_last ? (aligned & tail_mask) : aligned;

  // BEAT QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_filled <= '0;
      entry_last <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && COUNT_BITS'(i) == count - COUNT_BITS'(pop)) begin
          entry_filled[i] <= 1'b1;
          entry_last[i] <= push_last;
        end else if (pop) begin
          entry_filled[i] <= (i == DEPTH - 1) ? 1'b0 : entry_filled[i+1];
          entry_last[i] <= (i == DEPTH - 1) ? 1'b0 : entry_last[i+1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && COUNT_BITS'(i) == count - COUNT_BITS'(pop)) begin
        entry_data[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry_data[i] <= entry_data[i+1];
      end
    end
  end

  assign rd_valid = entry_filled[0];
  assign rd_data = entry_data[0];
  assign rd_last = entry_last[0];

endmodule
