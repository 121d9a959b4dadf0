// Unit bench for sse_regs with models of the hub window, the message interface and the lanes.
`timescale 1ns / 1ps

module sse_regs_tb;

  // STATUS CODES
  localparam logic [3:0] OK = 4'd0;
  localparam logic [3:0] BUSY = 4'd1;
  localparam logic [3:0] BAD_ARG = 4'd2;
  localparam logic [3:0] NOT_READY = 4'd3;
  localparam logic [3:0] NO_KEY = 4'd7;

  // REGISTER ADDRESSES
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] VERSION = 12'h001;
  localparam logic [11:0] STATUS = 12'h002;
  localparam logic [11:0] IRQ_STATUS = 12'h003;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] CMD = 12'h008;
  localparam logic [11:0] ARG0 = 12'h009;
  localparam logic [11:0] ARG1 = 12'h00A;
  localparam logic [11:0] ARG2 = 12'h00B;
  localparam logic [11:0] ISSUE = 12'h00C;
  localparam logic [11:0] SHA_RESULT = 12'h010;
  localparam logic [11:0] AES_RESULT = 12'h011;
  localparam logic [11:0] PKA_RESULT = 12'h012;
  localparam logic [11:0] PUSH_RESULT = 12'h013;
  localparam logic [11:0] SLOTS = 12'h014;
  localparam logic [11:0] RX_STATUS = 12'h020;
  localparam logic [11:0] RX0_LEN = 12'h021;
  localparam logic [11:0] RX_RELEASE = 12'h023;
  localparam logic [11:0] TX_STATUS = 12'h024;
  localparam logic [11:0] TX_SEND = 12'h025;
  localparam logic [11:0] WINDOW = 12'h026;
  localparam logic [11:0] RX_WIN = 12'h400;
  localparam logic [11:0] TX_WIN = 12'h800;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.25 clk = ~clk;

  // DUT
  logic        core_req = 1'b0;
  logic        core_write = 1'b0;
  logic [11:0] core_addr = '0;
  logic [31:0] core_wdata = '0;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        irq_core;
  logic        sweep_done = 1'b0;
  logic        win_req;
  logic        win_write;
  logic [1:0]  win_bank;
  logic [8:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_half;
  logic        win_gnt;
  logic        win_rvalid;
  logic [63:0] win_rdata;
  logic [1:0]  rx_full = '0;
  logic [12:0] rx_len0 = '0;
  logic [12:0] rx_len1 = '0;
  logic [1:0]  rx_release;
  logic [1:0]  rx_frame_done = '0;
  logic        rx_error = 1'b0;
  logic        tx_send;
  logic        tx_send_bank;
  logic [12:0] tx_send_length;
  logic [1:0]  tx_queued = '0;
  logic [1:0]  tx_frame_done = '0;
  logic [7:0]  cmd_opcode;
  logic        cmd_session;
  logic        cmd_direction;
  logic [1:0]  cmd_bank;
  logic [3:0]  cmd_index;
  logic [11:0] cmd_offset;
  logic [12:0] cmd_length;
  logic [11:0] cmd_offset2;
  logic [12:0] cmd_length2;
  logic [1:0]  cmd_bank2;
  logic [7:0]  cmd_stream;
  logic [3:0]  cmd_tag;
  logic [7:0]  version;
  logic        sha_start;
  logic        sha_busy;
  logic        sha_done;
  logic [3:0]  sha_status = OK;
  logic        key_event = 1'b0;
  logic        key_event_session = 1'b0;
  logic        key_event_direction = 1'b0;
  logic        key_event_both = 1'b0;
  logic        key_event_keep_prev = 1'b0;
  logic        aes_start;
  logic        aes_slot_enable;
  logic        aes_prev_valid;
  logic        aes_busy;
  logic        aes_done;
  logic [3:0]  aes_status = OK;
  logic        aes_used_prev = 1'b0;
  logic        aes_prev_discard = 1'b0;
  logic        aes_slot_clear = 1'b0;
  logic        aes_slot_set = 1'b0;
  logic        pka_start;
  logic        pka_busy;
  logic        pka_done;
  logic [3:0]  pka_status = OK;
  logic        pka_outstanding = 1'b0;
  logic        pka_discard = 1'b0;
  logic        push_start;
  logic        push_busy;
  logic        push_done;
  logic [3:0]  push_status = OK;

  sse_regs dut (.*);

  int errors = 0;
  int checks = 0;

  // HUB WINDOW MODEL
  // Grant after 0 to 3 cycles, read data two cycles after the grant.
  logic [63:0] bank_memory [4][512];
  int          grant_wait;
  logic [1:0]  read_pipe;
  logic [63:0] read_data [2];

  assign win_gnt = win_req && grant_wait == 0;
  assign win_rvalid = read_pipe[1];
  assign win_rdata = read_data[1];

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], 1'b0};
    read_data[1] <= read_data[0];
    if (win_req && grant_wait > 0) begin
      grant_wait <= grant_wait - 1;
    end
    if (win_gnt) begin
      grant_wait <= $urandom_range(0, 3);
      if (win_write) begin
        bank_memory[win_bank][win_addr][32*win_half +: 32] <= win_wdata;
      end else begin
        read_pipe[0] <= 1'b1;
        read_data[0] <= bank_memory[win_bank][win_addr];
      end
    end
  end

  // LANE MODELS
  // A lane stays busy for lane_cycles and then reports the status set by the
  // test. Events are pulsed by the test itself.
  int lane_cycles [4] = '{20, 20, 20, 20};
  int lane_count [4];
  bit lane_hold [4];
  logic [3:0] lane_start;
  logic [3:0] lane_done;
  logic [3:0] lane_busy;

  assign lane_start = {push_start, pka_start, aes_start, sha_start};
  assign sha_busy = lane_busy[0];
  assign aes_busy = lane_busy[1];
  assign pka_busy = lane_busy[2];
  assign push_busy = lane_busy[3];
  assign sha_done = lane_done[0];
  assign aes_done = lane_done[1];
  assign pka_done = lane_done[2];
  assign push_done = lane_done[3];

  logic [7:0]  started_opcode [4];
  logic [11:0] started_offset [4];
  logic [12:0] started_length [4];
  logic        started_slot_enable;
  int          start_count [4];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_busy <= '0;
      lane_done <= '0;
    end else begin
      lane_done <= '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_start[lane]) begin
          if (lane_busy[lane]) begin
            $display("ERROR %0t: lane %0d started while busy", $time, lane);
            errors++;
          end
          lane_busy[lane] <= 1'b1;
          lane_count[lane] <= lane_cycles[lane];
          started_opcode[lane] <= cmd_opcode;
          started_offset[lane] <= cmd_offset;
          started_length[lane] <= cmd_length;
          start_count[lane] <= start_count[lane] + 1;
          if (lane == 1) started_slot_enable <= aes_slot_enable;
        end else if (lane_busy[lane] && !lane_hold[lane]) begin
          if (lane_count[lane] == 0) begin
            lane_busy[lane] <= 1'b0;
            lane_done[lane] <= 1'b1;
          end else begin
            lane_count[lane] <= lane_count[lane] - 1;
          end
        end
      end
    end
  end

  // PULSES FROM THE MODELS
  int release_count [2];
  int send_count;

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (rx_release[bank]) release_count[bank]++;
    end
    if (tx_send) send_count++;
  end

  // REGISTER ACCESS
  // Signals are sampled at the clock edge, before that edge's updates.
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] read_back);
    int timeout;
    @(posedge clk);
    core_req <= 1'b1;
    core_write <= write;
    core_addr <= addr;
    core_wdata <= data;
    @(posedge clk);
    core_req <= 1'b0;
    timeout = 0;
    while (!core_done) begin
      @(posedge clk);
      timeout++;
      if (timeout > 50) begin
        $display("ERROR %0t: no core_done for address %h", $time, addr);
        errors++;
        break;
      end
    end
    read_back = core_rdata;
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, addr, data, unused);
    repeat (2) @(posedge clk);
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    access(1'b0, addr, 32'b0, value);
    checks++;
    if (value !== expected) begin
      $display("ERROR %0t: %s: read %h from %h, expected %h", $time, what, value, addr, expected);
      errors++;
    end
  endtask

  task automatic issue(input logic [7:0] opcode, input bit session, input bit direction,
                       input logic [1:0] bank, input logic [3:0] index, input logic [3:0] expected,
                       input string what);
    write_reg(CMD, {16'b0, index, bank, direction, session, opcode});
    expect_reg(ISSUE, {28'b0, expected}, what);
  endtask

  task automatic set_args(input logic [11:0] offset, input logic [12:0] length,
                          input logic [11:0] offset2, input logic [12:0] length2,
                          input logic [13:0] arg2);
    write_reg(ARG0, {3'b0, length, 4'b0, offset});
    write_reg(ARG1, {3'b0, length2, 4'b0, offset2});
    write_reg(ARG2, {18'b0, arg2});
  endtask

  typedef enum int {
    PULSE_RX0_DONE,
    PULSE_TX1_DONE,
    PULSE_PKA_DISCARD,
    PULSE_PREV_DISCARD,
    PULSE_SLOT_CLEAR,
    PULSE_SLOT_SET
  } pulse_t;

  task automatic pulse(input pulse_t which);
    @(posedge clk);
    case (which)
      PULSE_RX0_DONE: rx_frame_done[0] <= 1'b1;
      PULSE_TX1_DONE: tx_frame_done[1] <= 1'b1;
      PULSE_PKA_DISCARD: pka_discard <= 1'b1;
      PULSE_PREV_DISCARD: aes_prev_discard <= 1'b1;
      PULSE_SLOT_CLEAR: aes_slot_clear <= 1'b1;
      default: aes_slot_set <= 1'b1;
    endcase
    @(posedge clk);
    rx_frame_done <= '0;
    tx_frame_done <= '0;
    pka_discard <= 1'b0;
    aes_prev_discard <= 1'b0;
    aes_slot_clear <= 1'b0;
    aes_slot_set <= 1'b0;
  endtask

  task automatic key_written(input bit session, input bit direction, input bit both,
                             input bit keep_prev);
    @(posedge clk);
    key_event <= 1'b1;
    key_event_session <= session;
    key_event_direction <= direction;
    key_event_both <= both;
    key_event_keep_prev <= keep_prev;
    @(posedge clk);
    key_event <= 1'b0;
  endtask

  task automatic wait_lane(input int lane);
    while (lane_busy[lane]) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  // SEQUENCE
  logic [31:0] value;
  int          sha_starts;

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 512; word++) begin
        bank_memory[bank][word] = {22'(bank + 1), 9'(word), 1'b1, 22'(bank + 1), 9'(word), 1'b0};
      end
    end
    grant_wait = 0;
    read_pipe = '0;
    #1;
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    #20;

    // Identity and plain registers
    expect_reg(ID, 32'h5353_4501, "ID");
    expect_reg(VERSION, 32'h12, "VERSION reset");
    write_reg(VERSION, 32'hFFFF_FF13);
    expect_reg(VERSION, 32'h13, "VERSION write");
    checks++;
    if (version !== 8'h13) begin
      $display("ERROR: version port %h", version);
      errors++;
    end
    set_args(12'hABC, 13'h1FFF, 12'h123, 13'h0456, 14'h3FFF);
    expect_reg(ARG0, 32'h1FFF_0ABC, "ARG0");
    expect_reg(ARG1, 32'h0456_0123, "ARG1");
    expect_reg(ARG2, 32'h0000_3FFF, "ARG2");
    expect_reg(12'h3FF, 32'h0, "unlisted address");
    expect_reg(CMD, 32'h0, "CMD reads zero");
    expect_reg(STATUS, 32'h0, "STATUS before sweep");

    // Sweep gate
    issue(8'h01, 0, 0, 0, 0, NOT_READY, "command before sweep");
    issue(8'hEE, 0, 0, 0, 0, BAD_ARG, "unknown opcode before sweep");
    issue(8'h01, 0, 0, 0, 4'd4, BAD_ARG, "bad context before sweep");
    sweep_done = 1'b1;
    expect_reg(STATUS, 32'h1, "STATUS after sweep");
    issue(8'hEE, 0, 0, 0, 0, BAD_ARG, "unknown opcode");

    // Interrupts
    pulse(PULSE_RX0_DONE);
    pulse(PULSE_TX1_DONE);
    pulse(PULSE_PKA_DISCARD);
    expect_reg(IRQ_STATUS, 32'h211, "IRQ_STATUS set");
    checks++;
    if (irq_core) begin
      $display("ERROR: irq_core with no enable");
      errors++;
    end
    write_reg(IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(IRQ_ENABLE, 32'h3FF, "IRQ_ENABLE");
    checks++;
    if (!irq_core) begin
      $display("ERROR: irq_core low with enabled bits set");
      errors++;
    end
    write_reg(IRQ_STATUS, 32'h010);
    expect_reg(IRQ_STATUS, 32'h201, "IRQ_STATUS clear one bit");

    // Set and clear of one bit in one cycle
    @(posedge clk);
    core_req <= 1'b1;
    core_write <= 1'b1;
    core_addr <= IRQ_STATUS;
    core_wdata <= 32'h205;
    rx_error <= 1'b1;
    @(posedge clk);
    core_req <= 1'b0;
    rx_error <= 1'b0;
    while (!core_done) @(posedge clk);
    expect_reg(IRQ_STATUS, 32'h004, "set wins over clear");
    write_reg(IRQ_STATUS, 32'h3FF);
    repeat (2) @(posedge clk);
    checks++;
    if (irq_core) begin
      $display("ERROR: irq_core after clearing");
      errors++;
    end

    // Receive window
    write_reg(WINDOW, 32'h0);
    expect_reg(RX_WIN + 12'd10, 32'h0, "receive window on a free bank");
    rx_full = 2'b01;
    rx_len0 = 13'd200;
    expect_reg(RX_STATUS, 32'h1, "RX_STATUS full");
    expect_reg(RX0_LEN, 32'd200, "RX0_LEN");
    expect_reg(RX_WIN + 12'd10, bank_memory[0][5][31:0], "receive window low half");
    expect_reg(RX_WIN + 12'd11, bank_memory[0][5][63:32], "receive window high half");
    expect_reg(RX_WIN + 12'h3FF, bank_memory[0][511][63:32], "receive window last word");
    write_reg(RX_WIN + 12'd10, 32'hDEAD_BEEF);
    expect_reg(RX_WIN + 12'd10, bank_memory[0][5][31:0], "receive window is read only");
    write_reg(WINDOW, 32'h1);
    expect_reg(RX_WIN + 12'd10, 32'h0, "receive window on rx1 empty");

    // Transmit window
    write_reg(WINDOW, 32'h2);
    write_reg(TX_WIN + 12'd7, 32'hCAFE_F00D);
    write_reg(TX_WIN + 12'd6, 32'h1234_5678);
    expect_reg(TX_WIN + 12'd7, 32'hCAFE_F00D, "transmit window readback high");
    expect_reg(TX_WIN + 12'd6, 32'h1234_5678, "transmit window readback low");
    checks++;
    if (bank_memory[3][3] !== 64'hCAFE_F00D_1234_5678) begin
      $display("ERROR: transmit window wrote %h", bank_memory[3][3]);
      errors++;
    end
    tx_queued = 2'b10;
    write_reg(TX_WIN + 12'd7, 32'h0BAD_0BAD);
    expect_reg(TX_WIN + 12'd7, 32'h0, "transmit window on a queued bank");
    tx_queued = 2'b00;
    expect_reg(TX_WIN + 12'd7, 32'hCAFE_F00D, "write to a queued bank dropped");

    // SHA lane checks
    write_reg(WINDOW, 32'h0);
    set_args(12'd0, 13'd200, 12'd0, 13'd0, 14'd0);
    issue(8'h01, 0, 0, 0, 4'd4, BAD_ARG, "HASH_INIT context 4");
    issue(8'h02, 0, 0, 2'd1, 4'd0, BAD_ARG, "HASH_UPDATE on an empty receive bank");
    set_args(12'd1, 13'd200, 12'd0, 13'd0, 14'd0);
    issue(8'h02, 0, 0, 2'd0, 4'd0, BAD_ARG, "HASH_UPDATE past the frame");
    set_args(12'd0, 13'd0, 12'd0, 13'd0, 14'd0);
    issue(8'h02, 0, 0, 2'd0, 4'd0, BAD_ARG, "HASH_UPDATE of zero bytes");
    set_args(12'd3000, 13'd1096, 12'd0, 13'd0, 14'd0);
    issue(8'h02, 0, 0, 2'd2, 4'd0, OK, "HASH_UPDATE to the end of a transmit bank");
    wait_lane(0);
    set_args(12'd0, 13'd200, 12'd0, 13'd0, 14'd0);
    lane_hold[0] = 1'b1;
    issue(8'h02, 0, 0, 2'd0, 4'd3, OK, "HASH_UPDATE");
    checks++;
    if (started_opcode[0] !== 8'h02 || started_length[0] !== 13'd200) begin
      $display("ERROR: SHA lane fields %h %0d", started_opcode[0], started_length[0]);
      errors++;
    end
    expect_reg(SHA_RESULT, 32'h1, "SHA busy");
    expect_reg(STATUS, 32'h3, "STATUS SHA busy");
    expect_reg(RX_STATUS, 32'h5, "rx0 held");
    expect_reg(RX_WIN + 12'd11, 32'h0, "window on a held bank");
    write_reg(RX_RELEASE, 32'h1);
    checks++;
    if (release_count[0] != 0) begin
      $display("ERROR: release of a held bank");
      errors++;
    end
    issue(8'h01, 0, 0, 0, 4'd1, BUSY, "second SHA command");
    set_args(12'd0, 13'd16, 12'd0, 13'd0, 14'd0);
    issue(8'h32, 0, 0, 2'd0, 4'd0, BUSY, "PKA_VERIFY on a bank held by SHA");
    set_args(12'd4000, 13'd16, 12'd0, 13'd0, 14'd0);
    issue(8'h32, 0, 0, 2'd0, 4'd0, BUSY, "held bank judged before the range");
    sha_status = 4'd5;
    lane_hold[0] = 1'b0;
    wait_lane(0);
    expect_reg(SHA_RESULT, 32'h52, "SHA done with status");
    expect_reg(IRQ_STATUS, 32'h20, "SHA_DONE interrupt");
    expect_reg(RX_STATUS, 32'h1, "rx0 free of commands");
    sha_status = OK;

    // HASH_FINAL with and without a digest write
    set_args(12'd0, 13'd0, 12'd4048, 13'd48, {2'd1, 12'd0});
    issue(8'h03, 0, 0, 0, 4'd0, BAD_ARG, "HASH_FINAL into a receive bank");
    set_args(12'd0, 13'd0, 12'd4049, 13'd48, {2'd3, 12'd0});
    issue(8'h03, 0, 0, 0, 4'd0, BAD_ARG, "HASH_FINAL past the bank");
    set_args(12'd0, 13'd0, 12'd4049, 13'd20, {2'd1, 12'd0});
    issue(8'h03, 0, 0, 0, 4'd0, OK, "HASH_FINAL without a digest write");
    expect_reg(TX_STATUS, 32'h0, "HASH_FINAL without a write holds no bank");
    expect_reg(RX_STATUS, 32'h1, "HASH_FINAL without a write holds no receive bank");
    wait_lane(0);
    set_args(12'd0, 13'd0, 12'd4048, 13'd48, {2'd3, 12'd0});
    lane_hold[0] = 1'b1;
    issue(8'h03, 1, 0, 0, 4'd0, OK, "HASH_FINAL with digest write");
    expect_reg(TX_STATUS, 32'h8, "tx1 held");
    write_reg(TX_SEND, 32'h1_0010);
    checks++;
    if (send_count != 0) begin
      $display("ERROR: TX_SEND of a held bank");
      errors++;
    end
    lane_hold[0] = 1'b0;
    wait_lane(0);
    expect_reg(TX_STATUS, 32'h0, "tx1 free of commands");

    // SIGN_DIGEST and verify checks
    issue(8'h13, 0, 0, 0, 4'd3, BAD_ARG, "SIGN_DIGEST context 3");
    set_args(12'd153, 13'd0, 12'd0, 13'd0, 14'd0);
    issue(8'h15, 0, 0, 2'd0, 4'd0, BAD_ARG, "VERIFY_CHECK past the frame");
    issue(8'h14, 0, 0, 2'd0, 4'd0, BAD_ARG, "VERIFY_WRITE into a receive bank");
    set_args(12'd152, 13'd0, 12'd0, 13'd0, 14'd0);
    issue(8'h15, 0, 0, 2'd0, 4'd0, OK, "VERIFY_CHECK at the frame end");
    wait_lane(0);

    // AES lane and session direction interlock
    set_args(12'd13, 13'd100, 12'd0, 13'd0, 14'd0);
    issue(8'h20, 0, 1, 2'd2, 4'd0, NO_KEY, "ENCRYPT without a key");
    issue(8'h20, 0, 1, 2'd0, 4'd0, BAD_ARG, "ENCRYPT in a receive bank");
    key_written(0, 0, 1'b1, 1'b0);
    expect_reg(SLOTS, 32'h0, "no previous keys");
    lane_hold[1] = 1'b1;
    issue(8'h20, 0, 1, 2'd2, 4'd0, OK, "ENCRYPT");
    issue(8'h12, 0, 1, 0, 4'd0, BUSY, "KEY_UPDATE on the encrypting direction");
    issue(8'h11, 0, 0, 0, 4'd0, BUSY, "DERIVE_DATA on the encrypting session");
    issue(8'h12, 1, 1, 0, 4'd0, NO_KEY, "KEY_UPDATE of a direction without a key");
    wait_lane(0);
    lane_hold[0] = 1'b1;
    issue(8'h12, 0, 0, 0, 4'd0, OK, "KEY_UPDATE on the other direction");
    lane_hold[0] = 1'b0;
    wait_lane(0);
    write_reg(TX_SEND, 32'h0_0040);
    write_reg(TX_WIN, 32'h5555_5555);
    checks++;
    if (send_count != 0 || bank_memory[2][0][31:0] == 32'h5555_5555) begin
      $display("ERROR: tx0 used while held by ENCRYPT");
      errors++;
    end
    aes_used_prev = 1'b1;
    aes_status = OK;
    lane_hold[1] = 1'b0;
    wait_lane(1);
    expect_reg(AES_RESULT, 32'h102, "AES done, previous key used");
    aes_used_prev = 1'b0;

    // A key update in flight refuses AES on its direction
    lane_hold[0] = 1'b1;
    issue(8'h12, 0, 1, 0, 4'd0, OK, "KEY_UPDATE");
    issue(8'h20, 0, 1, 2'd2, 4'd0, BUSY, "ENCRYPT on the direction being updated");
    key_written(0, 1, 1'b0, 1'b1);
    lane_hold[0] = 1'b0;
    wait_lane(0);
    expect_reg(SLOTS, 32'h20, "previous key after KEY_UPDATE");

    // Decrypt with the previous key and its discard
    rx_full = 2'b11;
    rx_len1 = 13'd300;
    set_args(12'd20, 13'd264, 12'd0, 13'd0, 14'd0);
    issue(8'h21, 0, 1, 2'd1, 4'd0, OK, "DECRYPT");
    checks++;
    if (!aes_prev_valid) begin
      $display("ERROR: aes_prev_valid low");
      errors++;
    end
    pulse(PULSE_PREV_DISCARD);
    wait_lane(1);
    expect_reg(SLOTS, 32'h0, "previous key discarded");
    set_args(12'd20, 13'd265, 12'd0, 13'd0, 14'd0);
    issue(8'h21, 0, 1, 2'd1, 4'd0, BAD_ARG, "DECRYPT past the frame");

    // Decrypt into a slot and push
    set_args(12'd20, 13'd100, 12'd19, 13'd40, 14'd0);
    issue(8'h21, 0, 1, 2'd1, 4'd0, BAD_ARG, "slot range inside the AAD");
    set_args(12'd20, 13'd100, 12'd81, 13'd40, 14'd0);
    issue(8'h21, 0, 1, 2'd1, 4'd0, BAD_ARG, "slot range past the text");
    set_args(12'd20, 13'd100, 12'd80, 13'd39, 14'd0);
    issue(8'h21, 0, 1, 2'd1, 4'd7, OK, "slot length not 40 is a plain decrypt");
    checks++;
    if (started_slot_enable) begin
      $display("ERROR: aes_slot_enable high without a slot range");
      errors++;
    end
    wait_lane(1);
    expect_reg(SLOTS, 32'h0, "no slot touched");
    set_args(12'd20, 13'd100, 12'd80, 13'd40, 14'd0);
    issue(8'h21, 0, 1, 2'd1, 4'd4, BAD_ARG, "slot 4");
    issue(8'h40, 0, 0, 0, 4'd2, NO_KEY, "KEY_PUSH of an empty slot");
    lane_hold[1] = 1'b1;
    issue(8'h21, 0, 1, 2'd1, 4'd2, OK, "DECRYPT into slot 2");
    checks++;
    if (!started_slot_enable) begin
      $display("ERROR: aes_slot_enable low");
      errors++;
    end
    issue(8'h40, 0, 0, 0, 4'd2, BUSY, "KEY_PUSH of the slot being written");
    pulse(PULSE_SLOT_CLEAR);
    pulse(PULSE_SLOT_SET);
    lane_hold[1] = 1'b0;
    wait_lane(1);
    expect_reg(SLOTS, 32'h4, "slot 2 valid");
    lane_hold[3] = 1'b1;
    issue(8'h40, 0, 0, 0, 4'd2, OK, "KEY_PUSH");
    issue(8'h21, 0, 1, 2'd1, 4'd2, BUSY, "DECRYPT into the slot being pushed");
    lane_hold[3] = 1'b0;
    wait_lane(3);
    expect_reg(PUSH_RESULT, 32'h2, "push done");

    // PKA lane
    set_args(12'd100, 13'd0, 12'd4001, 13'd0, {2'd2, 12'd0});
    issue(8'h30, 1, 0, 2'd1, 4'd0, BAD_ARG, "PKA_ECDHE own key past the bank");
    set_args(12'd205, 13'd0, 12'd4000, 13'd0, {2'd2, 12'd0});
    issue(8'h30, 1, 0, 2'd1, 4'd0, BAD_ARG, "PKA_ECDHE peer key past the frame");
    set_args(12'd204, 13'd0, 12'd0, 13'd0, {2'd2, 12'd0});
    lane_hold[2] = 1'b1;
    issue(8'h30, 1, 0, 2'd1, 4'd0, OK, "PKA_ECDHE");
    expect_reg(RX_STATUS, 32'hB, "rx1 held by PKA");
    expect_reg(TX_STATUS, 32'h4, "tx0 held by PKA");
    set_args(12'd0, 13'd16, 12'd0, 13'd0, 14'd0);
    issue(8'h02, 0, 0, 2'd2, 4'd0, BUSY, "HASH_UPDATE of a bank held by PKA");
    pka_status = 4'd6;
    lane_hold[2] = 1'b0;
    wait_lane(2);
    expect_reg(PKA_RESULT, 32'h62, "PKA done with SIG_FAIL");
    pka_outstanding = 1'b1;
    expect_reg(STATUS, 32'h21, "request outstanding");
    pka_outstanding = 1'b0;

    // Release and send
    write_reg(RX_RELEASE, 32'h3);
    checks++;
    if (release_count[0] != 1 || release_count[1] != 1) begin
      $display("ERROR: releases %0d %0d", release_count[0], release_count[1]);
      errors++;
    end
    write_reg(TX_SEND, 32'h1_1001);
    write_reg(TX_SEND, 32'h1_0000);
    write_reg(TX_SEND, 32'h0_1000);
    checks++;
    if (send_count != 1 || tx_send_bank !== 1'b0 || tx_send_length !== 13'd4096) begin
      $display("ERROR: sends %0d bank %b length %0d", send_count, tx_send_bank, tx_send_length);
      errors++;
    end
    tx_queued = 2'b01;
    write_reg(TX_SEND, 32'h0_0010);
    checks++;
    if (send_count != 1) begin
      $display("ERROR: TX_SEND of a queued bank");
      errors++;
    end
    set_args(12'd0, 13'd16, 12'd0, 13'd0, 14'd0);
    issue(8'h02, 0, 0, 2'd2, 4'd0, BAD_ARG, "HASH_UPDATE of a queued bank");
    tx_queued = 2'b00;

    // A command in the first cycle that a bank reads full
    // The message interface raises rx_full one cycle before the last word is
    // written, with the length already valid.
    rx_full = 2'b00;
    rx_len0 = 13'd64;
    set_args(12'd0, 13'd64, 12'd0, 13'd0, 14'd0);
    @(posedge clk);
    core_req <= 1'b1;
    core_write <= 1'b1;
    core_addr <= CMD;
    core_wdata <= 32'h0000_0002;
    @(posedge clk);
    core_req <= 1'b0;
    rx_full <= 2'b01;
    @(posedge clk);
    rx_frame_done[0] <= 1'b1;
    @(posedge clk);
    rx_frame_done[0] <= 1'b0;
    expect_reg(ISSUE, OK, "command in the first full cycle");
    wait_lane(0);

    // Index beyond its table on a busy lane
    set_args(12'd0, 13'd4096, 12'd0, 13'd0, 14'd0);
    lane_hold[0] = 1'b1;
    issue(8'h02, 0, 0, 2'd3, 4'd0, OK, "HASH_UPDATE of all of tx1");
    issue(8'h13, 0, 0, 0, 4'd3, BAD_ARG, "SIGN_DIGEST context 3 on a busy lane");
    issue(8'h13, 0, 0, 0, 4'd15, BAD_ARG, "SIGN_DIGEST context 15 on a busy lane");
    issue(8'h01, 0, 0, 0, 4'd4, BAD_ARG, "HASH_INIT context 4 on a busy lane");
    issue(8'h02, 0, 0, 2'd3, 4'd9, BAD_ARG, "HASH_UPDATE context 9 on a busy lane");
    issue(8'h03, 0, 0, 0, 4'd5, BAD_ARG, "HASH_FINAL context 5 on a busy lane");
    issue(8'h01, 0, 0, 0, 4'd1, BUSY, "HASH_INIT on a busy lane");
    lane_hold[0] = 1'b0;
    wait_lane(0);

    set_args(12'd0, 13'd4000, 12'd0, 13'd0, 14'd0);
    lane_hold[1] = 1'b1;
    issue(8'h20, 0, 0, 2'd2, 4'd0, OK, "ENCRYPT of 4000 bytes");
    set_args(12'd0, 13'd4000, 12'd0, 13'd40, 14'd0);
    issue(8'h21, 0, 0, 2'd0, 4'd7, BAD_ARG, "DECRYPT into slot 7 on a busy lane");
    lane_hold[1] = 1'b0;
    wait_lane(1);

    lane_hold[3] = 1'b1;
    issue(8'h40, 0, 0, 0, 4'd2, OK, "KEY_PUSH of slot 2");
    issue(8'h40, 0, 0, 0, 4'd4, BAD_ARG, "KEY_PUSH of slot 4 on a busy lane");
    lane_hold[3] = 1'b0;
    wait_lane(3);

    // Slot conflict compares the whole index
    set_args(12'd8, 13'd40, 12'd8, 13'd40, 14'd0);
    lane_hold[1] = 1'b1;
    issue(8'h21, 0, 0, 2'd0, 4'd3, OK, "DECRYPT into slot 3");
    pulse(PULSE_SLOT_CLEAR);
    pulse(PULSE_SLOT_SET);
    lane_hold[1] = 1'b0;
    wait_lane(1);
    expect_reg(SLOTS, 32'hC, "slots 2 and 3 valid");
    lane_hold[3] = 1'b1;
    issue(8'h40, 0, 0, 0, 4'd3, OK, "KEY_PUSH of slot 3");
    issue(8'h21, 0, 0, 2'd0, 4'd7, BAD_ARG, "DECRYPT into slot 7 beside a push of slot 3");
    issue(8'h21, 0, 0, 2'd0, 4'd3, BUSY, "DECRYPT into slot 3 beside its push");
    lane_hold[3] = 1'b0;
    wait_lane(3);

    // Core reset clears the register file
    rst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    expect_reg(VERSION, 32'h12, "VERSION after reset");
    expect_reg(SLOTS, 32'h0, "SLOTS after reset");
    expect_reg(IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    expect_reg(SHA_RESULT, 32'h0, "SHA_RESULT after reset");

    // Key update of a direction without a key
    sha_starts = start_count[0];
    issue(8'h12, 1, 0, 0, 4'd0, NO_KEY, "KEY_UPDATE after reset");
    expect_reg(SLOTS, 32'h0, "SLOTS after a refused KEY_UPDATE");
    checks++;
    if (start_count[0] != sha_starts) begin
      $display("ERROR: SHA lane started by a refused KEY_UPDATE");
      errors++;
    end
    checks++;
    if (aes_prev_valid) begin
      $display("ERROR: aes_prev_valid high after a refused KEY_UPDATE");
      errors++;
    end
    set_args(12'd8, 13'd40, 12'd0, 13'd0, 14'd0);
    issue(8'h20, 1, 0, 2'd2, 4'd0, NO_KEY, "ENCRYPT after a refused KEY_UPDATE");
    issue(8'h21, 1, 0, 2'd0, 4'd0, NO_KEY, "DECRYPT after a refused KEY_UPDATE");

    key_written(1, 0, 1'b1, 1'b0);
    lane_hold[0] = 1'b1;
    issue(8'h12, 1, 0, 0, 4'd0, OK, "KEY_UPDATE of a keyed direction");
    key_written(1, 0, 1'b0, 1'b1);
    lane_hold[0] = 1'b0;
    wait_lane(0);
    expect_reg(SLOTS, 32'h40, "previous key after KEY_UPDATE of a keyed direction");

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0) begin
      $display("PASS sse_regs_tb");
    end else begin
      $display("FAIL sse_regs_tb");
    end
    $finish;
  end

endmodule
