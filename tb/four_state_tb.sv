`timescale 1ns / 1ps

module sse_four_state_tb;

  localparam real RESET_NS = 100.0;
  localparam real RUN_NS = 2400.0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_key = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_key_n = 1'b0;

  initial forever #4.25 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #10.0 clk_reg = ~clk_reg;
  end

  initial begin
    #5.3;
    forever #8.0 clk_key = ~clk_key;
  end

  // PORTS
  // Every input is held at a known value, and every flop inside starts unknown.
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

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sse_top u_dut (.*);

  // UNKNOWN CHECK
  // Each output is reported once, at the first edge where it is unknown.
  localparam int OUTPUTS = 14;

  bit checking = 1'b0;
  bit reported[OUTPUTS];
  int unknown_count = 0;
  string first_unknown = "";

  task automatic check(input int index, input string name, input bit unknown, input string value);
    string line;

    if (!unknown || reported[index]) begin
      return;
    end

    line = $sformatf("%s is %s at %0.3f ns", name, value, $realtime);
    reported[index] = 1'b1;
    unknown_count++;
    if (unknown_count == 1) begin
      first_unknown = line;
    end
    $display("unknown control output: %s", line);
  endtask

  always @(clk_core) begin
    if (checking) begin
      check(0, "rx_ready", $isunknown(rx_ready), $sformatf("%b", rx_ready));
      check(1, "tx_valid", $isunknown(tx_valid), $sformatf("%b", tx_valid));
      check(2, "tx_last", $isunknown(tx_last), $sformatf("%b", tx_last));
      check(3, "tx_keep", $isunknown(tx_keep), $sformatf("%b", tx_keep));
      check(4, "pka_req_valid", $isunknown(pka_req_valid), $sformatf("%b", pka_req_valid));
      check(5, "pka_req_last", $isunknown(pka_req_last), $sformatf("%b", pka_req_last));
      check(6, "pka_rsp_ready", $isunknown(pka_rsp_ready), $sformatf("%b", pka_rsp_ready));
      check(7, "scan_out[5:0]", $isunknown(scan_out[5:0]), $sformatf("%b", scan_out[5:0]));
    end
  end

  always @(clk_reg) begin
    if (checking) begin
      check(8, "reg_ack", $isunknown(reg_ack), $sformatf("%b", reg_ack));
      check(9, "reg_irq", $isunknown(reg_irq), $sformatf("%b", reg_irq));
      check(10, "scan_out[6]", $isunknown(scan_out[6]), $sformatf("%b", scan_out[6]));
    end
  end

  always @(clk_key) begin
    if (checking) begin
      check(11, "key_valid", $isunknown(key_valid), $sformatf("%b", key_valid));
      check(12, "key_last", $isunknown(key_last), $sformatf("%b", key_last));
      check(13, "scan_out[7]", $isunknown(scan_out[7]), $sformatf("%b", scan_out[7]));
    end
  end

  // SEQUENCE
  initial begin
    #RESET_NS;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_key_n = 1'b1;
    checking = 1'b1;

    #RUN_NS;
    if (unknown_count == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %s (%0d of %0d control outputs unknown)", first_unknown, unknown_count, OUTPUTS);
    end
    $finish(0);
  end

endmodule
