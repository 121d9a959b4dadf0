// Unit bench for sse_sha384 against digests from sse_sha384_vectors.py.
module sse_sha384_tb;

  localparam int VECTOR_DEPTH = 4096;
  localparam int BLOCK_CYCLES = 84;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        init = 1'b0;
  logic        load_valid = 1'b0;
  logic [2:0]  load_index = '0;
  logic [63:0] load_data = '0;
  logic        start = 1'b0;
  logic        msg_valid = 1'b0;
  logic [63:0] msg_data = '0;
  logic        msg_ready;
  logic        done;
  logic        busy;
  logic [2:0]  state_index = '0;
  logic [63:0] state_word;

  always #5 clk = ~clk;

  sse_sha384 dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (1'b0),
    .init        (init),
    .load_valid  (load_valid),
    .load_index  (load_index),
    .load_data   (load_data),
    .start       (start),
    .msg_valid   (msg_valid),
    .msg_data    (msg_data),
    .msg_ready   (msg_ready),
    .done        (done),
    .busy        (busy),
    .state_index (state_index),
    .state_word  (state_word)
  );

  logic [63:0] vectors [0:VECTOR_DEPTH-1];
  int          cycle;
  int          errors;

  always @(posedge clk) cycle <= cycle + 1;

  // INIT
  task automatic pulse_init();
    init = 1'b1;
    @(posedge clk);
    #1;
    init = 1'b0;
    while (busy) begin
      @(posedge clk);
      #1;
    end
  endtask

  // ONE BLOCK
  // Start is raised in the current cycle, which may be the done cycle of the
  // previous block. With stall set, msg_valid drops at random.
  task automatic run_block(input int base, input bit stall, output int start_cycle);
    int  word_index;
    bit  ready_seen;

    start = 1'b1;
    start_cycle = cycle;
    word_index = 0;
    do begin
      if (word_index < 16 && !(stall && ($urandom_range(2) == 0))) begin
        msg_valid = 1'b1;
        msg_data  = vectors[base + word_index];
      end else begin
        msg_valid = 1'b0;
        msg_data  = {2{$urandom()}};
      end
      ready_seen = msg_ready;
      @(posedge clk);
      #1;
      start = 1'b0;
      if (msg_valid && ready_seen) begin
        word_index++;
      end
    end while (!done);
    msg_valid = 1'b0;

    if (word_index != 16) begin
      $display("FAIL block at %0d took %0d words", base, word_index);
      errors++;
    end
  endtask

  // SAVE, SCRUB AND RESTORE
  task automatic switch_context();
    logic [63:0] saved [0:7];

    for (int i = 0; i < 8; i++) begin
      state_index = 3'(i);
      #1;
      saved[i] = state_word;
    end
    pulse_init();
    for (int i = 0; i < 8; i++) begin
      load_valid = 1'b1;
      load_index = 3'(i);
      load_data  = saved[i];
      @(posedge clk);
      #1;
    end
    load_valid = 1'b0;
  endtask

  // MAIN
  initial begin
    string path;
    int    messages;
    int    pointer;
    int    blocks;
    int    start_cycle;
    int    last_start;
    int    block_count;

    errors = 0;
    cycle = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors file");
    end
    $readmemh(path, vectors);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    messages = int'(vectors[0]);
    for (int mode = 0; mode < 2; mode++) begin
      pointer = 1;
      for (int m = 0; m < messages; m++) begin
        blocks = int'(vectors[pointer]);
        pointer++;
        pulse_init();
        for (int b = 0; b < blocks; b++) begin
          if (mode == 1 && b > 0) begin
            switch_context();
          end
          run_block(pointer + 16*b, mode == 1, start_cycle);
          if (mode == 0 && b > 0 && start_cycle - last_start != BLOCK_CYCLES) begin
            $display("FAIL message %0d block %0d took %0d cycles", m, b, start_cycle - last_start);
            errors++;
          end
          last_start = start_cycle;
          block_count++;
        end
        pointer += 16*blocks;

        for (int i = 0; i < 6; i++) begin
          state_index = 3'(i);
          #1;
          if (state_word !== vectors[pointer + i]) begin
            $display("FAIL mode %0d message %0d word %0d: %h expected %h", mode, m, i, state_word, vectors[pointer + i]);
            errors++;
          end
        end
        pointer += 6;
        @(posedge clk);
        #1;
      end
    end

    // THROUGHPUT
    pointer = 1;
    for (int m = 0; m < messages; m++) begin
      blocks = int'(vectors[pointer]);
      if (blocks >= 8) begin
        break;
      end
      pointer += 1 + 16*blocks + 6;
    end
    pulse_init();
    for (int b = 0; b < blocks; b++) begin
      run_block(pointer + 1 + 16*b, 1'b0, start_cycle);
      if (b == 0) begin
        last_start = start_cycle;
      end
    end
    $display("FIGURE sha_block_cycles %0d", (cycle - last_start) / blocks);

    if (errors == 0) begin
      $display("PASS %0d blocks", block_count);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
