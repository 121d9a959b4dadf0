// Unit bench for sse_reg_if with each domain reset swept across an access.
`timescale 1ns / 1ps

module sse_reg_if_tb;

  localparam int REQUEST_DEPTH = 8192;
  localparam int SWEEP_STEPS = 160;
  localparam real SWEEP_STEP_NS = 2.3;
  localparam real RESET_NS = 100.0;
  localparam int HOLD_MAX = 8;
  localparam int ACK_TIMEOUT = 200;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_VERSION = 12'h001;
  localparam logic [11:0] ADDR_ARG0 = 12'h009;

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
  bit          port_acked [REQUEST_DEPTH];
  int          request_runs [REQUEST_DEPTH];
  int          request_epoch [REQUEST_DEPTH];
  int          request_count = 0;
  int          acked_count = 0;
  int          core_epoch = 0;
  bit          master_enable = 1'b0;
  event        request_issued;
  event        ack_seen;

  bit          directed_pending = 1'b0;
  logic        directed_write;
  logic [11:0] directed_addr;
  int          directed_hold;

  // FOUR-PHASE MASTER
  // The master shares the register-domain reset and drops its request there. It keeps reg_req
  // high for up to HOLD_MAX cycles after it sees reg_ack, because the handshake sets no bound.
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_WAIT,
    MASTER_HOLD,
    MASTER_DROP
  } master_state_t;

  master_state_t master_state;
  int            current_id;
  int            gap;
  int            hold_left;
  int            waited;
  realtime       issue_time = 0.0;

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
          end else if ((master_enable || directed_pending) && !reg_ack && request_count < REQUEST_DEPTH) begin
            current_id = request_count;
            request_addr[current_id] = directed_pending ? directed_addr : 12'($urandom);
            request_write[current_id] = directed_pending ? directed_write : 1'($urandom);
            hold_left <= directed_pending ? directed_hold : $urandom_range(0, HOLD_MAX);
            directed_pending = 1'b0;
            issue_time = $realtime;
            request_acked[current_id] = 1'b0;
            port_acked[current_id] = 1'b0;
            request_runs[current_id] = 0;
            request_epoch[current_id] = -1;
            request_count = request_count + 1;
            reg_req <= 1'b1;
            reg_write <= request_write[current_id];
            reg_addr <= request_addr[current_id];
            reg_wdata <= {16'(current_id), 16'($urandom)};
            waited <= 0;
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
            -> ack_seen;
            if (hold_left == 0) begin
              reg_req <= 1'b0;
              master_state <= MASTER_DROP;
            end else begin
              master_state <= MASTER_HOLD;
            end
          end else if (rst_n) begin
            waited <= waited + 1;
            if (waited == ACK_TIMEOUT) begin
              $display("ERROR %0t: no reg_ack for request %0d", $time, current_id);
              errors++;
            end
          end
        end
        MASTER_HOLD: begin
          hold_left <= hold_left - 1;
          if (hold_left <= 1) begin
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
          if (port_acked[taken_id]) begin
            $display("ERROR %0t: request %0d run again after its reg_ack", $time, taken_id);
            errors++;
          end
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

  // ACKNOWLEDGE RULES
  // reg_ack moves only on clk_reg edges, apart from its clear by the register reset, and keeps
  // the four-phase order. During a core reset it can rise only from an answer that was already
  // in the synchronizer, so never at the fourth clk_reg edge of the reset or later.
  realtime clk_reg_edge_time = 0.0;
  int      core_reset_edges = 0;
  bit      ack_before = 1'b0;
  int      ack_rise_edges = 0;

  always @(posedge clk_reg) begin
    clk_reg_edge_time = $realtime;
    core_reset_edges = rst_core_raw_n ? 0 : core_reset_edges + 1;
  end

  always @(reg_ack) begin
    if ($realtime > 20.0 && $realtime != clk_reg_edge_time && !(reg_ack == 1'b0 && !rst_reg_n)) begin
      $display("ERROR %0t: reg_ack changed between clk_reg edges", $time);
      errors++;
    end
  end

  always @(posedge reg_ack) ack_rise_edges = core_reset_edges;

  always @(negedge reg_ack) begin
    if (rst_reg_n && reg_req) begin
      $display("ERROR %0t: reg_ack fell while reg_req was high", $time);
      errors++;
    end
  end

  // Sampled between edges, where the master and the bridge have both settled
  always @(negedge clk_reg) begin
    if ($realtime > 20.0 && !rst_reg_n && reg_ack) begin
      $display("ERROR %0t: reg_ack high during register reset", $time);
      errors++;
    end
    if (reg_ack && !ack_before) begin
      if (ack_rise_edges > 3) begin
        $display("ERROR %0t: reg_ack rose at clk_reg edge %0d of a core reset", $time, ack_rise_edges);
        errors++;
      end
      if (!reg_req || master_state != MASTER_WAIT || issue_time == clk_reg_edge_time) begin
        $display("ERROR %0t: reg_ack rose with no access waiting", $time);
        errors++;
      end else if (port_acked[current_id]) begin
        $display("ERROR %0t: request %0d acknowledged twice", $time, current_id);
        errors++;
      end else begin
        port_acked[current_id] = 1'b1;
      end
    end
    ack_before = reg_ack;
  end

  // READ DATA
  // reg_rdata moves only with the acknowledge of a read, and keeps its data through writes.
  logic [31:0] rdata_seen;
  bit          rdata_loaded = 1'b0;
  bit          read_ack_rose = 1'b0;

  always @(posedge reg_ack) read_ack_rose = (master_state == MASTER_WAIT) && !request_write[current_id];

  always @(negedge clk_reg) begin
    if (rdata_loaded && reg_rdata !== rdata_seen && !read_ack_rose) begin
      $display("ERROR %0t: reg_rdata moved from %h to %h without the acknowledge of a read", $time,
               rdata_seen, reg_rdata);
      errors++;
    end
    rdata_seen = reg_rdata;
    rdata_loaded = rdata_loaded || read_ack_rose;
    read_ack_rose = 1'b0;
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

  // DIRECTED ACCESSES
  task automatic directed_access(input bit write, input logic [11:0] addr, input int hold, output int id);
    directed_write = write;
    directed_addr = addr;
    directed_hold = hold;
    directed_pending = 1'b1;
    @(request_issued);
    id = current_id;
  endtask

  task automatic wait_closed(input int id);
    int cycles = 0;
    do begin
      @(negedge clk_reg);
      cycles++;
    end while ((master_state != MASTER_IDLE || reg_ack) && cycles < 400);
    if (!request_acked[id]) begin
      $display("ERROR %0t: directed request %0d was not acknowledged", $time, id);
      errors++;
    end
  endtask

  // A read and then a write, where the write's acknowledge must leave the read data in place
  task automatic run_read_then_write();
    int read_id;
    int write_id;

    directed_access(1'b0, ADDR_ID, 0, read_id);
    wait_closed(read_id);
    directed_access(1'b1, ADDR_ARG0, 0, write_id);
    while (!reg_ack) begin
      @(negedge clk_reg);
      if (reg_rdata !== read_value(ADDR_ID)) begin
        $display("ERROR %0t: reg_rdata %h during a write, expected %h", $time, reg_rdata, read_value(ADDR_ID));
        errors++;
      end
    end
    wait_closed(write_id);
    if (reg_rdata !== read_value(ADDR_ID)) begin
      $display("ERROR %0t: reg_rdata %h after a write, expected %h", $time, reg_rdata, read_value(ADDR_ID));
      errors++;
    end
  endtask

  // A core reset one clk_reg cycle after the master sees the acknowledge of a read, while the
  // master holds reg_req, and then a second read. The first read must not run again.
  task automatic run_core_reset_after_ack(input int hold, input real offset);
    int first_id;
    int second_id;

    directed_access(1'b0, ADDR_ID, hold, first_id);
    @(ack_seen);
    @(posedge clk_reg);
    #(offset);
    fork
      reset_pulse(1'b1, 1'b0, RESET_NS);
    join_none
    wait_closed(first_id);
    directed_access(1'b0, ADDR_VERSION, 0, second_id);
    wait_closed(second_id);
    wait (rst_core_raw_n);
    if (request_runs[first_id] != 1 || request_runs[second_id] != 1) begin
      $display("ERROR %0t: core ran the first read %0d times and the second %0d times", $time,
               request_runs[first_id], request_runs[second_id]);
      errors++;
    end
    #($urandom_range(150, 300));
  endtask

  // A read issued during a register reset is already waiting at the first clk_reg edge after
  // rst_reg_n rises. The bridge must take it on that edge, so core_req rises by the third core
  // edge after it. With answer_pending the reset cuts the previous read's acknowledge in the
  // synchronizer, and the first access after the reset must not wait for it.
  task automatic run_request_across_reset(input bit answer_pending, input real offset);
    int first_id;
    int second_id;
    int core_edges;

    if (answer_pending) begin
      directed_access(1'b0, ADDR_ID, 0, first_id);
      @(ack_seen);
      #(offset);
      if (!dut.ack_sync) begin
        $display("ERROR %0t: acknowledge of request %0d gone before the reset", $time, first_id);
        errors++;
      end
    end else begin
      #(offset);
    end

    fork
      reset_pulse(1'b0, 1'b1, RESET_NS);
      directed_access(1'b0, ADDR_VERSION, 0, second_id);
    join
    wait (rst_reg_n);
    if (!reg_req) begin
      $display("ERROR %0t: request %0d not waiting at the register reset release", $time, second_id);
      errors++;
    end

    @(posedge clk_reg);
    core_edges = 0;
    while (!core_req && core_edges < 8) begin
      @(posedge clk_core);
      #0.1;
      core_edges++;
    end
    if (core_edges > 3) begin
      $display("ERROR %0t: request %0d reached core_req %0d core edges after the register reset",
               $time, second_id, core_edges);
      errors++;
    end

    wait_closed(second_id);
    if (request_runs[second_id] != 1) begin
      $display("ERROR %0t: core ran request %0d %0d times", $time, second_id, request_runs[second_id]);
      errors++;
    end
    #($urandom_range(150, 300));
  endtask

  // WATCHDOG
  initial begin
    #10ms;
    $display("FAIL sse_reg_if_tb stalled, errors %0d", errors);
    $finish;
  end

  // SEQUENCE
  int sweep_count = 0;
  int lost_count;

  initial begin
    #0.1;
    reset_pulse(1'b1, 1'b1, RESET_NS);
    #50;

    run_read_then_write();
    for (int hold = 0; hold <= HOLD_MAX; hold++) begin
      for (int position = 0; position < 8; position++) begin
        run_core_reset_after_ack(hold, 0.1 + 2.5 * position);
        sweep_count++;
      end
    end
    for (int position = 0; position < 8; position++) begin
      run_request_across_reset(1'b0, 0.3 + 2.5 * position);
      run_request_across_reset(1'b1, 0.3 + 2.5 * position);
      sweep_count += 2;
    end
    $display("directed accesses %0d, errors %0d", request_count, errors);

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
