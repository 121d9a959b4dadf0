// Unit bench for sse_reg_if with each domain reset swept across an access.
`timescale 1ns / 1ps

module sse_reg_if_tb;

  localparam int REQUEST_DEPTH = 8192;
  localparam int SWEEP_STEPS = 40;
  localparam real SWEEP_STEP_NS = 2.3;
  localparam real RESET_NS = 100.0;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_raw_n = 1'b1;
  logic rst_reg_raw_n = 1'b1;
  logic rst_n;
  logic rst_reg_n;

  always #4.25 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #10 clk_reg = ~clk_reg;
  end

  sse_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_raw_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  sse_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_raw_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_reg_n)
  );

  // DUT
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        irq_core = 1'b0;

  sse_reg_if dut (
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .clk            (clk_core),
    .rst_n          (rst_n),
    .rst_core_raw_n (rst_core_raw_n),
    .scan_mode      (1'b0),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .irq_core       (irq_core)
  );

  int errors = 0;

  function automatic logic [31:0] read_value(input logic [11:0] addr);
    return {addr, ~addr, 8'hA5};
  endfunction

  // REQUEST RECORD
  logic [11:0] request_addr [REQUEST_DEPTH];
  logic        request_write [REQUEST_DEPTH];
  bit          request_acked [REQUEST_DEPTH];
  int          request_runs [REQUEST_DEPTH];
  int          request_epoch [REQUEST_DEPTH];
  int          request_count = 0;
  int          acked_count = 0;
  int          core_epoch = 0;
  bit          master_enable = 1'b0;
  event        request_issued;

  // FOUR-PHASE MASTER
  // The master shares the register-domain reset and drops its request there.
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT,
    MASTER_DROP
  } master_state_t;

  master_state_t master_state;
  int            current_id;
  int            gap;

  always @(posedge clk_reg or negedge rst_reg_raw_n) begin
    if (!rst_reg_raw_n) begin
      reg_req <= 1'b0;
      reg_write <= 1'($urandom);
      reg_addr <= 12'($urandom);
      reg_wdata <= $urandom;
      master_state <= MASTER_IDLE;
      gap <= 0;
    end else begin
      case (master_state)
        MASTER_IDLE: begin
          reg_write <= 1'($urandom);
          reg_addr <= 12'($urandom);
          reg_wdata <= $urandom;
          if (gap > 0) begin
            gap <= gap - 1;
          end else if (master_enable && !reg_ack && request_count < REQUEST_DEPTH) begin
            current_id = request_count;
            request_addr[current_id] = 12'($urandom);
            request_write[current_id] = 1'($urandom);
            request_acked[current_id] = 1'b0;
            request_runs[current_id] = 0;
            request_epoch[current_id] = -1;
            request_count = request_count + 1;
            reg_req <= 1'b1;
            reg_write <= request_write[current_id];
            reg_addr <= request_addr[current_id];
            reg_wdata <= {16'(current_id), 16'($urandom)};
            master_state <= MASTER_WAIT;
            -> request_issued;
          end
        end
        MASTER_WAIT: begin
          if (reg_ack) begin
            if (!request_write[current_id] && reg_rdata != read_value(request_addr[current_id])) begin
              $display("ERROR %0t: request %0d read %h expected %h", $time, current_id, reg_rdata,
                       read_value(request_addr[current_id]));
              errors++;
            end
            request_acked[current_id] = 1'b1;
            acked_count++;
            reg_req <= 1'b0;
            master_state <= MASTER_DROP;
          end
        end
        default: begin
          if (!reg_ack) begin
            gap <= $urandom_range(0, 2);
            master_state <= MASTER_IDLE;
          end
        end
      endcase
    end
  end

  // CORE MODEL
  // Completion comes 0 to 5 cycles after the request, as a window read would.
  int          core_wait;
  bit          core_busy;
  logic [11:0] taken_addr;
  int          taken_id;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      core_done <= 1'b0;
      if (core_req) begin
        if (core_busy) begin
          $display("ERROR %0t: core_req during an access", $time);
          errors++;
        end
        taken_id = int'(core_wdata[31:16]);
        taken_addr = core_addr;
        if (taken_id >= request_count || core_addr != request_addr[taken_id]
            || core_write != request_write[taken_id]) begin
          $display("ERROR %0t: core took mixed or unknown fields id %0d addr %h", $time, taken_id,
                   core_addr);
          errors++;
        end else begin
          if (request_epoch[taken_id] == core_epoch) begin
            $display("ERROR %0t: request %0d run twice in one core epoch", $time, taken_id);
            errors++;
          end
          request_epoch[taken_id] = core_epoch;
          request_runs[taken_id]++;
        end
        core_busy <= 1'b1;
        core_wait <= $urandom_range(0, 5);
      end else if (core_busy) begin
        if (core_wait == 0) begin
          core_done <= 1'b1;
          core_rdata <= read_value(taken_addr);
          core_busy <= 1'b0;
        end else begin
          core_wait <= core_wait - 1;
        end
      end
    end
  end

  always @(negedge rst_n) core_epoch++;

  // ACKNOWLEDGE DURING RESET
  // Checked from the first clk_reg edge on, because a simulator only applies
  // an asynchronous reset that is low from time zero at the next clock edge.
  always @(posedge clk_reg or posedge clk_core) begin
    #0.5;
    if ($realtime > 20.0 && (!rst_reg_raw_n || !rst_core_raw_n) && reg_ack) begin
      $display("ERROR %0t: reg_ack high while a domain is in reset", $time);
      errors++;
    end
  end

  // INTERRUPT
  int irq_stable;

  always @(posedge clk_reg) begin
    if (!rst_reg_raw_n) begin
      irq_stable <= 0;
    end else begin
      if ($urandom_range(0, 15) == 0) begin
        irq_core <= ~irq_core;
        irq_stable <= 0;
      end else begin
        irq_stable <= irq_stable + 1;
      end
      if (irq_stable > 4 && reg_irq != irq_core) begin
        $display("ERROR %0t: reg_irq %b does not follow irq_core", $time, reg_irq);
        errors++;
      end
    end
  end

  // RESET PULSES
  task automatic reset_pulse(input bit core_side, input bit reg_side, input real length);
    if (core_side) rst_core_raw_n = 1'b0;
    if (reg_side) rst_reg_raw_n = 1'b0;
    #(length);
    rst_core_raw_n = 1'b1;
    rst_reg_raw_n = 1'b1;
  endtask

  // SEQUENCE
  int sweep_count = 0;
  int lost_count;

  initial begin
    #0.1;
    reset_pulse(1'b1, 1'b1, RESET_NS);
    #50;
    master_enable = 1'b1;
    #5000;

    // Each reset alone and both together, cutting an access at every point
    // from its start to well past its acknowledge.
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          @(request_issued);
          #(SWEEP_STEP_NS * step);
          reset_pulse(kind != 1, kind != 0, RESET_NS + $urandom_range(0, 30));
          sweep_count++;
          #($urandom_range(150, 400));
        end
      end
    end

    // Random resets in free traffic
    for (int index = 0; index < 200; index++) begin
      #($urandom_range(50, 900));
      reset_pulse($urandom_range(0, 1) == 1, $urandom_range(0, 1) == 1,
                  RESET_NS + $urandom_range(0, 60));
    end

    #20000;
    master_enable = 1'b0;
    #1000;

    lost_count = 0;
    for (int id = 0; id < request_count; id++) begin
      if (request_acked[id] && request_runs[id] == 0) begin
        $display("ERROR: request %0d acknowledged but never run", id);
        errors++;
      end
      if (!request_acked[id]) begin
        lost_count++;
      end
    end

    $display("requests %0d acknowledged %0d cut %0d, reset sweeps %0d", request_count, acked_count,
             lost_count, sweep_count);
    if (errors == 0 && acked_count > 500) begin
      $display("PASS sse_reg_if_tb");
    end else begin
      $display("FAIL sse_reg_if_tb errors %0d", errors);
    end
    $finish;
  end

endmodule
