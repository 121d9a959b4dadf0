// Write stream that spreads byte-range beats over bank words with byte masks.
module sse_wr_align (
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

  output logic        word_req,
  output logic [1:0]  word_bank,
  output logic [8:0]  word_addr,
  output logic [63:0] word_data,
  output logic [7:0]  word_mask,
  input  logic        word_gnt,
  input  logic        word_pending      // a granted word still waits in the channel register
);

  logic [2:0]  shift;
  logic [2:0]  end_byte;
  logic [9:0]  beats_left;
  logic [9:0]  words_left;
  logic        first_word;
  logic [8:0]  next_addr;
  logic [63:0] carry;

  logic [63:0] slot_data [2];
  logic [8:0]  slot_addr [2];
  logic [7:0]  slot_mask [2];
  logic [1:0]  slot_filled;

  logic        accept;
  logic        flush;
  logic        push;
  logic        pop;
  logic [127:0] beat_pair;
  logic [63:0] push_data;
  logic [7:0]  push_mask;
  logic [11:0] range_end;

  // RANGE SETUP
  assign range_end = wr_offset + wr_length[11:0] - 12'd1;

  assign wr_ready = beats_left != 10'd0 && !slot_filled[1];
  assign accept = wr_valid && wr_ready;
  assign flush = beats_left == 10'd0 && words_left != 10'd0 && !slot_filled[1];
  assign push = accept || flush;
  assign pop = word_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_bank <= 2'd0;
      shift <= 3'd0;
      end_byte <= 3'd0;
      beats_left <= 10'd0;
      words_left <= 10'd0;
      first_word <= 1'b0;
      next_addr <= 9'd0;
    end else if (wr_start) begin
      word_bank <= wr_bank;
      shift <= wr_offset[2:0];
      end_byte <= range_end[2:0];
      beats_left <= wr_length[12:3] + {9'd0, wr_length[2:0] != 3'd0};
      words_left <= {1'b0, range_end[11:3]} - {1'b0, wr_offset[11:3]} + 10'd1;
      first_word <= 1'b1;
      next_addr <= wr_offset[11:3];
    end else begin
      if (accept) begin
        beats_left <= beats_left - 10'd1;
      end

      if (push) begin
        words_left <= words_left - 10'd1;
        first_word <= 1'b0;
        next_addr <= next_addr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      carry <= wr_data;
    end
  end

  // WORD FORMING
  // For a flush the beat input is stale, but the mask then covers only the
  // bytes taken from the carry.
  assign beat_pair = {wr_data, carry};
  assign push_data = (shift == 3'd0) ? wr_data : beat_pair[{1'b0, ~shift + 3'd1, 3'b000} +: 64];

  always_comb begin
    push_mask = 8'hff;
    if (first_word) begin
      push_mask = push_mask & (8'hff << shift);
    end
    if (words_left == 10'd1) begin
      push_mask = push_mask & (8'hff >> (3'd7 - end_byte));
    end
  end

  // WORD QUEUE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_filled <= 2'b00;
    end else begin
      case ({push, pop})
        2'b10: slot_filled <= {slot_filled[0], 1'b1};
        2'b01: slot_filled <= {1'b0, slot_filled[1]};
        default: slot_filled <= slot_filled;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      slot_data[0] <= slot_filled[1] ? slot_data[1] : push_data;
      slot_addr[0] <= slot_filled[1] ? slot_addr[1] : next_addr;
      slot_mask[0] <= slot_filled[1] ? slot_mask[1] : push_mask;
    end else if (push && !slot_filled[0]) begin
      slot_data[0] <= push_data;
      slot_addr[0] <= next_addr;
      slot_mask[0] <= push_mask;
    end

    if (push && (pop ? slot_filled[1] : slot_filled[0])) begin
      slot_data[1] <= push_data;
      slot_addr[1] <= next_addr;
      slot_mask[1] <= push_mask;
    end
  end

  assign word_req = slot_filled[0];
  assign word_addr = slot_addr[0];
  assign word_data = slot_data[0];
  assign word_mask = slot_mask[0];
  assign wr_busy = words_left != 10'd0 || slot_filled[0] || word_pending;

endmodule
