// Write stream that spreads byte-range beats over bank words with byte masks.
module sse_wr_align #(
  parameter int SLOTS = 4                // words formed and not yet granted, at least 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_start,
  input  logic [1:0]  wr_bank,
  input  logic [11:0] wr_offset,
  input  logic [12:0] wr_length,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic        wr_busy,

  output logic        word_req_next,    // request in the next cycle
  output logic [1:0]  word_bank,
  output logic [8:0]  word_addr,
  output logic [63:0] word_data,
  output logic [7:0]  word_mask,
  input  logic        word_gnt,
  input  logic        word_pending      // a granted word still waits in the channel
);

  localparam int PTR_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;

  logic        start_pending;
  logic [1:0]  start_bank;
  logic [11:0] start_offset;
  logic [12:0] start_length;

  logic [7:0]  shift_select;            // one-hot byte offset of the range
  logic [7:0]  first_mask;
  logic [7:0]  last_mask;
  logic [9:0]  beats_left;              // beats not yet taken from the agent
  logic [9:0]  words_left;              // words not yet formed
  logic        first_word;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [63:0] carry;

  logic [63:0] slot_data [SLOTS];
  logic [7:0]  slot_mask [SLOTS];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   slot_count;
  logic [PTR_BITS:0]   count_next;

  logic        accept;
  logic        flush;
  logic        push;
  logic [63:0] push_data;
  logic [7:0]  push_mask;
  logic [11:0] range_end;
  logic [9:0]  beats_next;
  logic [PTR_BITS+1:0] slots_claimed;

  // START CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      start_bank <= 2'd0;
      start_offset <= 12'd0;
      start_length <= 13'd0;
    end else begin
      start_pending <= wr_start;
      if (wr_start) begin
        start_bank <= wr_bank;
        start_offset <= wr_offset;
        start_length <= wr_length;
      end
    end
  end

  // BEAT INPUT
  // The agent's beat is registered as it arrives, and the word forming works
  // from that register.
  assign accept = wr_valid && wr_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= wr_data;
    if (beat_valid) begin
      carry <= beat_data;
    end
  end

  // RANGE SETUP
  assign range_end = start_offset + start_length[11:0] - 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bank <= 2'd0;
      word_addr <= 9'd0;
      shift_select <= 8'd1;
      first_mask <= 8'hff;
      last_mask <= 8'hff;
      beats_left <= 10'd0;
      words_left <= 10'd0;
      first_word <= 1'b0;
    end else if (start_pending) begin
      word_bank <= start_bank;
      word_addr <= start_offset[11:3];
      for (int i = 0; i < 8; i++) begin
        shift_select[i] <= start_offset[2:0] == 3'(i);
        first_mask[i] <= 3'(i) >= start_offset[2:0];
        last_mask[i] <= 3'(i) <= range_end[2:0];
      end
      beats_left <= start_length[12:3] + {9'd0, start_length[2:0] != 3'd0};
      words_left <= {1'b0, range_end[11:3]} - {1'b0, start_offset[11:3]} + 10'd1;
      first_word <= 1'b1;
    end else begin
      beats_left <= beats_next;

      if (push) begin
        words_left <= words_left - 10'd1;
        first_word <= 1'b0;
      end

      if (word_gnt) begin
        word_addr <= word_addr + 9'd1;
      end
    end
  end

  assign beats_next = beats_left - {9'd0, accept};

  // WORD FORMING
  // Byte i of a word comes from the new beat for i at or above the offset and
  // from the carried beat below it. A flush word takes only carried bytes, and
  // its mask hides the stale beat.
  always_comb begin
    push_data = shift_select[0] ? beat_data : 64'd0;
    for (int s = 1; s < 8; s++) begin
      push_data = push_data | ({64{shift_select[s]}} & 64'({beat_data, carry} >> (64 - 8 * s)));
    end
  end

  always_comb begin
    push_mask = 8'hff;
    if (first_word) begin
      push_mask = push_mask & first_mask;
    end
    if (words_left == 10'd1) begin
      push_mask = push_mask & last_mask;
    end
  end

  assign flush = beats_left == 10'd0 && !beat_valid && words_left != 10'd0
               && slot_count != (PTR_BITS+1)'(SLOTS);
  assign push = beat_valid || flush;

  // WORD QUEUE
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_ptr] <= push_data;
      slot_mask[write_ptr] <= push_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      slot_count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_BITS'(SLOTS - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (word_gnt) begin
        read_ptr <= (read_ptr == PTR_BITS'(SLOTS - 1)) ? '0 : read_ptr + 1'b1;
      end
      slot_count <= count_next;
    end
  end

  // The hub arbitrates a cycle ahead. A new range has no words yet, so the
  // start cycle never asks.
  assign count_next = slot_count + (PTR_BITS+1)'(push) - (PTR_BITS+1)'(word_gnt);
  assign word_req_next = count_next != '0 && !start_pending;
  assign word_data = slot_data[read_ptr];
  assign word_mask = slot_mask[read_ptr];

  // AGENT HANDSHAKE
  // wr_ready is registered, so a beat taken in the next cycle must find a slot
  // even if no word leaves meanwhile. The count includes the beat in the input
  // register and one taken in this cycle.
  assign slots_claimed = (PTR_BITS+2)'(slot_count) + (PTR_BITS+2)'(beat_valid) + (PTR_BITS+2)'(accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ready <= 1'b0;
      wr_busy <= 1'b0;
    end else begin
      wr_ready <= beats_next != 10'd0 && slots_claimed < (PTR_BITS+2)'(SLOTS);
      wr_busy <= wr_start || start_pending || words_left != 10'd0 || beat_valid
              || slot_count != '0 || word_pending;
    end
  end

endmodule
