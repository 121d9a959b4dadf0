// Read stream that fetches bank words and packs a byte range into beats.
module sse_rd_align #(
  parameter int DEPTH = 6               // words in flight and beats held, at least 2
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

  output logic        word_req_next,    // request in the next cycle
  output logic [1:0]  word_bank_next,
  output logic [1:0]  word_bank,
  output logic [8:0]  word_addr,        // next word to fetch
  output logic [8:0]  word_last_addr,
  output logic        fetch_setup,      // range registered, fetch not yet set up
  output logic        fetch_active,     // words of the range remain to be fetched
  input  logic        word_gnt,
  input  logic        word_valid,
  input  logic [63:0] word_data
);

  localparam int ENTRIES = DEPTH - 1;   // queue behind the output register
  localparam int PTR_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1) + 1;

  logic [11:0] start_offset;
  logic [12:0] start_length;
  logic [1:0]  start_bank;

  logic [7:0]  shift_select;            // one-hot byte offset of the range
  logic [7:0]  tail_keep;
  logic [9:0]  fetch_left;
  logic [9:0]  receive_left;
  logic [9:0]  beats_left;
  logic [COUNT_BITS-1:0] occupancy;    // words in flight and beats held
  logic [COUNT_BITS-1:0] occupancy_next;
  logic        previous_valid;
  logic [63:0] previous_word;

  logic [63:0] entry_data [ENTRIES];
  logic        entry_last [ENTRIES];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   entry_count;

  logic        out_load;
  logic        queue_empty;
  logic        bypass;
  logic        push;
  logic        flush;
  logic        push_last;
  logic        consumed;
  logic        fetch_more;
  logic [63:0] push_data;
  logic [63:0] aligned;
  logic [8:0]  end_word;
  logic [3:0]  stored;

  // START CAPTURE
  // The range is registered first, so the agent's fields reach only flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_setup <= 1'b0;
      start_bank <= 2'd0;
      start_offset <= 12'd0;
      start_length <= 13'd0;
    end else begin
      fetch_setup <= rd_start;
      if (rd_start) begin
        start_bank <= rd_bank;
        start_offset <= rd_offset;
        start_length <= rd_length;
      end
    end
  end

  // RANGE SETUP
  assign end_word = 9'((start_offset + start_length[11:0] - 12'd1) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_busy <= 1'b0;
      word_bank <= 2'd0;
      word_addr <= 9'd0;
      word_last_addr <= 9'd0;
      shift_select <= 8'd1;
      tail_keep <= 8'hff;
      fetch_left <= 10'd0;
      receive_left <= 10'd0;
      beats_left <= 10'd0;
      occupancy <= '0;
      previous_valid <= 1'b0;
    end else begin
      if (rd_start) begin
        rd_busy <= 1'b1;
      end else if (rd_valid && rd_ready && rd_last) begin
        rd_busy <= 1'b0;
      end

      if (fetch_setup) begin
        word_bank <= start_bank;
        word_addr <= start_offset[11:3];
        word_last_addr <= end_word;
        for (int i = 0; i < 8; i++) begin
          shift_select[i] <= start_offset[2:0] == 3'(i);
          tail_keep[i] <= start_length[2:0] == 3'd0 || 3'(i) < start_length[2:0];
        end
        fetch_left <= {1'b0, end_word} - {1'b0, start_offset[11:3]} + 10'd1;
        receive_left <= {1'b0, end_word} - {1'b0, start_offset[11:3]} + 10'd1;
        beats_left <= start_length[12:3] + {9'd0, start_length[2:0] != 3'd0};
        previous_valid <= 1'b0;
      end else begin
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
        end else if (word_valid && !shift_select[0]) begin
          previous_valid <= 1'b1;
        end
      end

      occupancy <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      previous_word <= word_data;
    end
  end

  // FETCH REQUEST
  // Words in flight and beats held must fit the queue and the output
  // register. The hub arbitrates a cycle ahead, so the request is given for
  // the next cycle. It is the request that registered state alone gives in
  // that cycle, so a beat taken now frees its place one cycle later, and
  // DEPTH covers that.
  assign stored = 4'(entry_count) + 4'(rd_valid);
  assign fetch_active = fetch_left != 10'd0;
  assign consumed = rd_valid && rd_ready;
  assign occupancy_next = occupancy + COUNT_BITS'(word_gnt) + COUNT_BITS'(push)
                        - COUNT_BITS'(word_valid) - COUNT_BITS'(consumed);
  assign fetch_more = fetch_setup || (fetch_active && !(word_gnt && fetch_left == 10'd1));
  assign word_req_next = fetch_more && occupancy_next < COUNT_BITS'(DEPTH);
  assign word_bank_next = fetch_setup ? start_bank : word_bank;

  // ALIGNMENT
  always_comb begin
    aligned = shift_select[0] ? word_data : 64'd0;
    for (int s = 1; s < 8; s++) begin
      aligned = aligned | ({64{shift_select[s]}} & 64'({word_data, previous_word} >> (8 * s)));
    end
  end

  assign flush = previous_valid && receive_left == 10'd0 && beats_left != 10'd0
               && stored < 4'(DEPTH);
  assign push = (word_valid && (shift_select[0] || previous_valid)) || flush;
  assign push_last = beats_left == 10'd1;
  assign push_data = push_last ? (aligned & {{8{tail_keep[7]}}, {8{tail_keep[6]}}, {8{tail_keep[5]}},
                                             {8{tail_keep[4]}}, {8{tail_keep[3]}}, {8{tail_keep[2]}},
                                             {8{tail_keep[1]}}, {8{tail_keep[0]}}})
                               : aligned;

  // BEAT QUEUE
  // A beat is always written at the write pointer. The pointer stays put when
  // the beat goes straight to the empty output register instead.
  assign out_load = !rd_valid || rd_ready;
  assign queue_empty = entry_count == '0;
  assign bypass = out_load && queue_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_ptr] <= push_data;
      entry_last[write_ptr] <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      entry_count <= '0;
    end else begin
      if (push && !bypass) begin
        write_ptr <= (write_ptr == PTR_BITS'(ENTRIES - 1)) ? '0 : write_ptr + 1'b1;
      end

      if (out_load && !queue_empty) begin
        read_ptr <= (read_ptr == PTR_BITS'(ENTRIES - 1)) ? '0 : read_ptr + 1'b1;
      end

      entry_count <= entry_count + (PTR_BITS+1)'(push && !bypass) - (PTR_BITS+1)'(out_load && !queue_empty);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if (out_load) begin
      rd_valid <= !queue_empty || push;
      rd_last <= queue_empty ? push && push_last : entry_last[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      rd_data <= queue_empty ? push_data : entry_data[read_ptr];
    end
  end

endmodule
