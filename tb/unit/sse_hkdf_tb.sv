// Unit bench for sse_hkdf with behavioral stores and bank streams.
module sse_hkdf_tb;

  localparam int COMMAND_DEPTH = 4096;
  localparam int COMMAND_TIMEOUT = 200000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic        cmd_start = 1'b0;
  logic [7:0]  cmd_opcode = '0;
  logic        cmd_session = 1'b0;
  logic        cmd_direction = 1'b0;
  logic [3:0]  cmd_index = '0;
  logic [1:0]  cmd_bank = '0;
  logic [11:0] cmd_offset = '0;
  logic [12:0] cmd_length = '0;
  logic [11:0] cmd_offset2 = '0;
  logic [12:0] cmd_length2 = '0;
  logic [1:0]  cmd_bank2 = '0;
  logic        cmd_busy;
  logic        cmd_done;
  logic [3:0]  cmd_status;
  logic        key_event;
  logic        key_event_session;
  logic        key_event_direction;
  logic        key_event_both;
  logic        key_event_keep_prev;

  logic        rd_start;
  logic [1:0]  rd_bank;
  logic [11:0] rd_offset;
  logic [12:0] rd_length;
  logic        rd_ready;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        rd_last;
  logic        rd_busy;

  logic        wr_start;
  logic [1:0]  wr_bank;
  logic [11:0] wr_offset;
  logic [12:0] wr_length;
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_ready;
  logic        wr_busy;

  logic        ks_req;
  logic        ks_write;
  logic [7:0]  ks_addr;
  logic [63:0] ks_wdata;
  logic        ks_lock;
  logic        ks_gnt;
  logic        ks_rvalid;
  logic [63:0] ks_rdata;

  logic        cs_req;
  logic        cs_write;
  logic [7:0]  cs_addr;
  logic [63:0] cs_wdata;
  logic        cs_lock;
  logic        cs_gnt;
  logic        cs_rvalid;
  logic [63:0] cs_rdata;

  sse_hkdf dut (.*, .scan_enable(1'b0), .version(8'h12));

  int errors = 0;
  bit fast;  // no random stalls, for the block rate

  initial fast = $test$plusargs("fast");

  // STORES
  // Grants stall at random, except inside a locked group.
  logic [63:0] ks_mem [0:255];
  logic [63:0] cs_mem [0:255];
  logic        ks_allow;
  logic        cs_allow;
  logic [1:0]  ks_pipe_valid;
  logic [63:0] ks_pipe_data [0:1];
  logic [1:0]  cs_pipe_valid;
  logic [63:0] cs_pipe_data [0:1];
  logic        ks_in_group;
  logic [2:0]  group_words;

  assign ks_gnt    = ks_req && (ks_allow || ks_in_group);
  assign cs_gnt    = cs_req && cs_allow;
  assign ks_rvalid = ks_pipe_valid[1];
  assign ks_rdata  = ks_pipe_data[1];
  assign cs_rvalid = cs_pipe_valid[1];
  assign cs_rdata  = cs_pipe_data[1];

  always @(posedge clk) begin
    ks_allow <= fast || ($urandom_range(3) != 0);
    cs_allow <= fast || ($urandom_range(3) != 0);

    ks_pipe_valid <= {ks_pipe_valid[0], ks_gnt && !ks_write};
    ks_pipe_data[0] <= ks_mem[ks_addr];
    ks_pipe_data[1] <= ks_pipe_data[0];
    if (ks_gnt && ks_write) ks_mem[ks_addr] <= ks_wdata;

    cs_pipe_valid <= {cs_pipe_valid[0], cs_gnt && !cs_write};
    cs_pipe_data[0] <= cs_mem[cs_addr];
    cs_pipe_data[1] <= cs_pipe_data[0];
    if (cs_gnt && cs_write) cs_mem[cs_addr] <= cs_wdata;

    // A key group is eight locked words granted on consecutive cycles.
    ks_in_group <= ks_lock && ks_req && ks_gnt;
    if (ks_lock && ks_req && ks_gnt) group_words <= group_words + 3'd1;
    if (ks_in_group && !(ks_req && ks_lock) && (group_words != 3'd0)) begin
      $display("FAIL key group write interrupted");
      errors++;
    end
  end

  // BANKS
  logic [7:0] bank_mem [0:3][0:4095];
  logic [7:0] bank_expect [0:3][0:4095];

  // READ STREAM
  logic        read_active;
  logic [1:0]  read_bank;
  logic [12:0] read_position;
  logic [12:0] read_left;
  logic        read_consume;
  logic        read_finishing;

  assign rd_busy        = read_active;
  assign rd_last        = (read_left <= 13'd8);
  assign read_consume   = rd_valid && rd_ready;
  assign read_finishing = read_consume && rd_last;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rd_data[8*i +: 8] = (13'(i) < read_left) ? bank_mem[read_bank][12'(read_position + 13'(i))] : 8'h00;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      rd_valid    <= 1'b0;
    end else if (rd_start) begin
      if (read_active) begin
        $display("FAIL rd_start while busy");
        errors++;
      end
      read_active   <= 1'b1;
      read_bank     <= rd_bank;
      read_position <= {1'b0, rd_offset};
      read_left     <= rd_length;
      rd_valid      <= 1'b0;
    end else begin
      if (read_consume) begin
        read_position <= read_position + 13'd8;
        read_left     <= read_left - 13'd8;
        if (rd_last) read_active <= 1'b0;
      end
      if (!rd_valid || read_consume) begin
        rd_valid <= read_active && !read_finishing && (fast || ($urandom_range(4) != 0));
      end
    end
  end

  // WRITE STREAM
  logic        write_active;
  logic        write_tail;
  logic [1:0]  write_bank;
  logic [12:0] write_position;
  logic [12:0] write_left;
  logic        write_allow;

  assign wr_ready = write_active && write_allow;
  assign wr_busy  = write_active || write_tail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_tail   <= 1'b0;
    end else begin
      write_allow <= fast || ($urandom_range(3) != 0);
      write_tail  <= 1'b0;
      if (wr_start) begin
        write_active   <= 1'b1;
        write_bank     <= wr_bank;
        write_position <= {1'b0, wr_offset};
        write_left     <= wr_length;
      end else if (wr_valid && wr_ready) begin
        for (int i = 0; i < 8; i++) begin
          if (13'(i) < write_left) bank_mem[write_bank][12'(write_position + 13'(i))] <= wr_data[8*i +: 8];
        end
        write_position <= write_position + 13'd8;
        write_left     <= write_left - 13'd8;
        if (write_left <= 13'd8) begin
          write_active <= 1'b0;
          write_tail   <= 1'b1;
        end
      end
    end
  end

  // KEY EVENTS
  logic [3:0] events_seen;

  always @(posedge clk) begin
    if (key_event) begin
      events_seen <= {1'b0, key_event_keep_prev, key_event_both, 1'b1};
      if (key_event_session !== cmd_session || key_event_direction !== cmd_direction) begin
        $display("FAIL key event session or direction");
        errors++;
      end
    end else if (cmd_start) begin
      events_seen <= '0;
    end
  end

  // COMMANDS
  logic [63:0] commands [0:COMMAND_DEPTH-1];
  logic [63:0] ks_image [0:255];
  logic [63:0] bank_image [0:4095];

  task automatic run_command(input logic [63:0] word0, input logic [63:0] word1, input int number);
    int cycles;

    cmd_opcode    = word0[7:0];
    cmd_session   = word0[8];
    cmd_direction = word0[9];
    cmd_index     = word0[15:12];
    cmd_bank      = word0[17:16];
    cmd_offset    = word0[31:20];
    cmd_length    = word0[44:32];
    cmd_offset2   = word1[11:0];
    cmd_length2   = word1[28:16];
    cmd_bank2     = word1[33:32];
    cmd_start     = 1'b1;
    @(posedge clk);
    #1;
    cmd_start = 1'b0;
    cycles = 0;
    while (!cmd_done && cycles < COMMAND_TIMEOUT) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    if (!cmd_done) begin
      $display("FAIL command %0d opcode %h timed out", number, word0[7:0]);
      errors++;
      $finish;
    end
    $display("command %0d opcode %h status %0d cycles %0d", number, word0[7:0], cmd_status, cycles);
    if (cmd_status !== word0[51:48]) begin
      $display("FAIL command %0d status %0d expected %0d", number, cmd_status, word0[51:48]);
      errors++;
    end
    @(posedge clk);
    #1;
    if (events_seen !== word0[55:52]) begin
      $display("FAIL command %0d key events %b expected %b", number, events_seen, word0[55:52]);
      errors++;
    end
    if (dut.pack_data !== '0 || dut.copy_word !== '0 || dut.key_word[0] !== '0 || dut.key_word[3] !== '0 ||
        ks_wdata !== '0 || cs_wdata !== '0 || dut.ks_return_data !== '0 || dut.cs_return_data !== '0 ||
        dut.u_sha.state[0] !== 64'hcbbb9d5dc1059ed8 || dut.u_sha.a !== 64'hcbbb9d5dc1059ed8) begin
      $display("FAIL command %0d left secrets in registers", number);
      errors++;
    end
    check_scrubbed(number);
  endtask

  // SCRUB CHECK
  // After every command the engine schedule, the next-round sums and the HMAC
  // scratch words of the context store must read zero.
  task automatic check_scrubbed(input int number);
    bit schedule_clear;
    bit scratch_clear;

    schedule_clear = (dut.u_sha.hkw === '0) && (dut.u_sha.dhkw === '0) && (dut.u_sha.schedule_next === '0);
    for (int i = 0; i < 15; i++) begin
      if (dut.u_sha.schedule[i] !== '0) schedule_clear = 1'b0;
    end
    if (!schedule_clear) begin
      $display("FAIL command %0d left message words in the schedule", number);
      errors++;
    end

    scratch_clear = 1'b1;
    for (int i = 8'h98; i < 8'hB0; i++) begin
      if ((i < 8'h9E || i >= 8'hA0) && cs_mem[i] !== '0) scratch_clear = 1'b0;
    end
    if (!scratch_clear) begin
      $display("FAIL command %0d left HMAC scratch in the context store", number);
      errors++;
    end
  endtask

  initial begin
    string directory;
    int    pointer;
    int    number;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors directory");
    end
    $readmemh({directory, "/hkdf_commands.hex"}, commands);
    $readmemh({directory, "/hkdf_ks.hex"}, ks_image);
    $readmemh({directory, "/hkdf_banks.hex"}, bank_image);
    for (int i = 0; i < 256; i++) begin
      ks_mem[i] = ks_image[i];
      cs_mem[i] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4096; i++) begin
        bank_mem[b][i]    = bank_image[512*b + i/8][8*(i%8) +: 8];
        bank_expect[b][i] = bank_image[2048 + 512*b + i/8][8*(i%8) +: 8];
      end
    end
    ks_pipe_valid = '0;
    cs_pipe_valid = '0;
    group_words   = '0;

    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    pointer = 0;
    number = 0;
    while (commands[pointer][7:0] != 8'hFF) begin
      case (commands[pointer][7:0])
        8'hF0: begin
          if (cs_mem[commands[pointer][15:8]] !== commands[pointer+1]) begin
            $display("FAIL cs[%h] = %h expected %h", commands[pointer][15:8], cs_mem[commands[pointer][15:8]], commands[pointer+1]);
            errors++;
          end
        end
        8'hF1: begin
          if (ks_mem[commands[pointer][15:8]] !== commands[pointer+1]) begin
            $display("FAIL ks[%h] = %h expected %h", commands[pointer][15:8], ks_mem[commands[pointer][15:8]], commands[pointer+1]);
            errors++;
          end
        end
        default: begin
          run_command(commands[pointer], commands[pointer+1], number);
          number++;
        end
      endcase
      pointer += 2;
    end

    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 4096; i++) begin
        if (bank_mem[b][i] !== bank_expect[b][i]) begin
          $display("FAIL bank %0d byte %0d = %h expected %h", b, i, bank_mem[b][i], bank_expect[b][i]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("PASS %0d commands", number);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
