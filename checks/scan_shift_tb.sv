`timescale 1ns / 1ps

module sse_scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int MARKER_BITS = 32;
  localparam bit [MARKER_BITS-1:0] MARKER = 32'hF0A5_3C01;
  localparam int SHIFT_CYCLES = 2 * LONGEST + MARKER_BITS;
  localparam int LOAD_CYCLES = LONGEST + MARKER_BITS;
  localparam int RESET_CYCLES = 4;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic        clk_key = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_reg_n = 1'b1;
  logic        rst_key_n = 1'b1;

  logic        rx_valid = 1'b0;
  logic        rx_ready;
  logic [63:0] rx_data = '0;
  logic [7:0]  rx_keep = '0;
  logic        rx_last = 1'b0;

  logic        tx_valid;
  logic        tx_ready = 1'b1;
  logic [63:0] tx_data;
  logic [7:0]  tx_keep;
  logic        tx_last;

  logic        pka_req_valid;
  logic        pka_req_ready = 1'b1;
  logic [63:0] pka_req_data;
  logic        pka_req_last;

  logic        pka_rsp_valid = 1'b0;
  logic        pka_rsp_ready;
  logic [63:0] pka_rsp_data = '0;
  logic        pka_rsp_last = 1'b0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        key_valid;
  logic        key_ready = 1'b1;
  logic [31:0] key_data;
  logic [7:0]  key_stream;
  logic [3:0]  key_slot;
  logic        key_last;

  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sse_top dut (.*);

  wire [RESET_NETS-1:0] reset_pins = `RESET_PIN_NETS;

  // PATTERNS
  bit [31:0] random_state = 32'h1234_5679;
  bit stream [8][SHIFT_CYCLES];
  bit observed [8][SHIFT_CYCLES];

  function automatic bit random_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  function automatic void fill_random();
    for (int chain = 0; chain < 8; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stream[chain][cycle] = (cycle < MARKER_BITS) ? MARKER[cycle] : random_bit();
      end
    end
  endfunction

  // Preloads a one into every flop, whatever the inversions along the chain.
  function automatic void fill_ones();
    for (int chain = 0; chain < 8; chain++) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        int position = LONGEST - 1 - cycle;
        stream[chain][cycle] = (position < LENGTH[chain]) ? !PREFIX[chain][position] : 1'b1;
      end
    end
  endfunction

  // CLOCKING
  // All three clocks pulse together. Inputs change after the falling edge and
  // scan_out is sampled just before the rising edge.
  task automatic pulse(input int cycle, input bit record);
    for (int chain = 0; chain < 8; chain++) begin
      scan_in[chain] = stream[chain][cycle];
    end
    #19;
    if (record) begin
      for (int chain = 0; chain < 8; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end
    #1;
    clk_core = 1'b1;
    clk_reg = 1'b1;
    clk_key = 1'b1;
    #20;
    clk_core = 1'b0;
    clk_reg = 1'b0;
    clk_key = 1'b0;
  endtask

  bit shifting = 1'b0;

  task automatic shift(input int cycles);
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pulse(cycle, 1'b1);
    end
    shifting = 1'b0;
  endtask

  task automatic capture(input int cycles);
    scan_en = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pulse(0, 1'b0);
    end
    scan_en = 1'b1;
  endtask

  // CHECKING
  function automatic int mismatches(input int chain, input int cycles);
    int count = 0;
    for (int cycle = LENGTH[chain]; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] != (stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int marker_delay(input int chain, input int cycles);
    for (int delay = 0; delay + MARKER_BITS <= cycles; delay++) begin
      bit found = 1'b1;
      for (int bit_index = 0; bit_index < MARKER_BITS; bit_index++) begin
        if (observed[chain][delay + bit_index] != (MARKER[bit_index] ^ INVERT[chain])) begin
          found = 1'b0;
          break;
        end
      end
      if (found) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // Whether a flop unloaded a one, after undoing the inversions between flop and pin.
  function automatic bit unloaded_one(input int chain, input int position);
    return observed[chain][LENGTH[chain] - 1 - position] ^ INVERT[chain] ^ PREFIX[chain][position];
  endfunction

  function automatic int storage_ones();
    int count = 0;
    for (int index = 0; index < STORAGE_COUNT; index++) begin
      count += unloaded_one(STORAGE_CHAIN[index], STORAGE_POSITION[index]);
    end
    return count;
  endfunction

  function automatic int key_ones();
    int count = 0;
    for (int index = 0; index < KEY_COUNT; index++) begin
      count += unloaded_one(KEY_CHAIN[index], KEY_POSITION[index]);
    end
    return count;
  endfunction

  // RESET PINS DURING SHIFT
  // In scan mode the reset ports reach the flops without a synchronizer, so no reset or set pin
  // may move while a shift runs.
  int reset_changes = 0;
  realtime first_reset_change = 0;

  always @(reset_pins) begin
    assert (!(shifting && scan_en)) else begin
      if (reset_changes == 0) begin
        first_reset_change = $realtime;
      end
      reset_changes++;
    end
  end

  // SEQUENCE
  int shift_errors [8];
  int capture_errors [8];
  int shift_delay [8];
  int capture_delay [8];
  int r12_errors = 0;
  int r12_ones = 0;
  int control_ones;
  int cleared_ones;
  int key_loaded_ones;
  int key_cleared_ones;
  bit pass;
  bit failed = 1'b0;

  initial begin
    #10;

    // Shift with the chains full of power-up values
    fill_random();
    shift(SHIFT_CYCLES);
    for (int chain = 0; chain < 8; chain++) begin
      shift_errors[chain] = mismatches(chain, SHIFT_CYCLES);
      shift_delay[chain] = marker_delay(chain, SHIFT_CYCLES);
    end

    // Scan output held low outside scan mode, with scan_en high
    r12_ones = $countones(scan_out);
    scan_mode = 1'b0;
    #5;
    if (scan_out != 8'h00) begin
      r12_errors++;
    end
    fill_random();
    for (int cycle = 0; cycle < 64; cycle++) begin
      pulse(MARKER_BITS + cycle, 1'b0);
      if (scan_out != 8'h00) begin
        r12_errors++;
      end
    end
    scan_mode = 1'b1;
    #5;

    // Load, one capture cycle, then shift again
    fill_random();
    shift(LOAD_CYCLES);
    for (int chain = 0; chain < 8; chain++) begin
      capture_errors[chain] = mismatches(chain, LOAD_CYCLES);
    end
    capture(1);
    fill_random();
    shift(SHIFT_CYCLES);
    for (int chain = 0; chain < 8; chain++) begin
      capture_errors[chain] += mismatches(chain, SHIFT_CYCLES);
      capture_delay[chain] = marker_delay(chain, SHIFT_CYCLES);
    end

    // Key FIFO storage without the clear, as a control
    fill_ones();
    shift(LONGEST);
    capture(RESET_CYCLES);
    shift(LONGEST);
    control_ones = storage_ones();

    // Key FIFO storage after entering scan mode with rst_core_n low
    fill_ones();
    shift(LONGEST);
    scan_mode = 1'b0;
    rst_core_n = 1'b0;
    #5;
    scan_mode = 1'b1;
    #5;
    capture(RESET_CYCLES);
    rst_core_n = 1'b1;
    #5;
    shift(LONGEST);
    cleared_ones = storage_ones();

    // Key registers after the test entry, with every flop loaded with a one and scan_mode
    // lowered without a reset. The second load unloads the first, to see the ones.
    fill_ones();
    shift(LONGEST);
    shift(LONGEST);
    key_loaded_ones = key_ones();
    scan_mode = 1'b0;
    #5;
    scan_en = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_key_n = 1'b0;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      pulse(0, 1'b0);
    end
    scan_mode = 1'b1;
    #5;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_key_n = 1'b1;
    #5;
    scan_en = 1'b1;
    #5;
    shift(LONGEST);
    key_cleared_ones = key_ones();

    // REPORT
    for (int chain = 0; chain < 8; chain++) begin
      pass = shift_errors[chain] == 0 && capture_errors[chain] == 0;
      failed |= !pass;
      $display("chain %0d: length %0d, marker delay %0d shift / %0d after capture, mismatches %0d / %0d, %s",
               chain, LENGTH[chain], shift_delay[chain], capture_delay[chain],
               shift_errors[chain], capture_errors[chain], pass ? "PASS" : "FAIL");
    end

    if (r12_errors == 0 && r12_ones > 0) begin
      $display("R12 scan_out low while scan_mode is low: PASS (%0d outputs were high before)", r12_ones);
    end else begin
      failed = 1'b1;
      $display("R12 scan_out low while scan_mode is low: FAIL (%0d samples high, %0d outputs high before)",
               r12_errors, r12_ones);
    end

    if (cleared_ones == 0 && control_ones > 0) begin
      $display("R14 key FIFO storage cleared: PASS (%0d flops, %0d ones kept without the reset)",
               STORAGE_COUNT, control_ones);
    end else begin
      failed = 1'b1;
      $display("R14 key FIFO storage cleared: FAIL (%0d of %0d flops unloaded a one, %0d without the reset)",
               cleared_ones, STORAGE_COUNT, control_ones);
    end

    if (reset_changes == 0) begin
      $display("reset pins steady while shifting: PASS (%0d nets on reset and set pins)", RESET_NETS);
    end else begin
      failed = 1'b1;
      $display("reset pins steady while shifting: FAIL (%0d changes, the first at %0.1f ns)",
               reset_changes, first_reset_change);
    end

    if (key_cleared_ones == 0 && key_loaded_ones == KEY_COUNT) begin
      $display("key registers cleared at test entry: PASS (%0d flops, all held a one before)", KEY_COUNT);
    end else begin
      failed = 1'b1;
      $display("key registers cleared at test entry: FAIL (%0d of %0d flops unloaded a one, %0d held a one before)",
               key_cleared_ones, KEY_COUNT, key_loaded_ones);
    end

    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule

// CELLS WITHOUT A LIBERTY FUNCTION
// The clock gate latches GATE or SCE while CLK is low.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// The macros read as zero, since no test here depends on their contents.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  assign A_DOUT = '0;

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  assign A_DOUT = '0;

endmodule
