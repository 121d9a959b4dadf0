module sse_tb;
  import sse_tb_crypto::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_VERSION = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_CMD = 12'h008;
  localparam logic [11:0] ADDR_ARG0 = 12'h009;
  localparam logic [11:0] ADDR_ARG1 = 12'h00A;
  localparam logic [11:0] ADDR_ARG2 = 12'h00B;
  localparam logic [11:0] ADDR_ISSUE = 12'h00C;
  localparam logic [11:0] ADDR_SHA_RESULT = 12'h010;
  localparam logic [11:0] ADDR_AES_RESULT = 12'h011;
  localparam logic [11:0] ADDR_PKA_RESULT = 12'h012;
  localparam logic [11:0] ADDR_PUSH_RESULT = 12'h013;
  localparam logic [11:0] ADDR_SLOTS = 12'h014;
  localparam logic [11:0] ADDR_RX_STATUS = 12'h020;
  localparam logic [11:0] ADDR_RX0_LEN = 12'h021;
  localparam logic [11:0] ADDR_RX_RELEASE = 12'h023;
  localparam logic [11:0] ADDR_TX_STATUS = 12'h024;
  localparam logic [11:0] ADDR_TX_SEND = 12'h025;
  localparam logic [11:0] ADDR_WINDOW = 12'h026;
  localparam logic [11:0] ADDR_RX_WIN = 12'h400;
  localparam logic [11:0] ADDR_TX_WIN = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h5353_4501;
  localparam logic [31:0] VERSION_RESET = 32'h12;

  // OPCODES AND STATUS CODES
  localparam logic [7:0] OP_HASH_INIT = 8'h01;
  localparam logic [7:0] OP_HASH_UPDATE = 8'h02;
  localparam logic [7:0] OP_HASH_FINAL = 8'h03;
  localparam logic [7:0] OP_DERIVE_HS = 8'h10;
  localparam logic [7:0] OP_KEY_UPDATE = 8'h12;
  localparam logic [7:0] OP_SIGN_DIGEST = 8'h13;
  localparam logic [7:0] OP_DECRYPT = 8'h21;
  localparam logic [7:0] OP_PKA_ECDHE = 8'h30;
  localparam logic [7:0] OP_PKA_SIGN = 8'h31;
  localparam logic [7:0] OP_PKA_VERIFY = 8'h32;
  localparam logic [7:0] OP_KEY_PUSH = 8'h40;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_NOT_READY = 4'd3;
  localparam logic [3:0] STATUS_NO_KEY = 4'd7;

  localparam int IRQ_TX0 = 3;
  localparam int IRQ_PKA_DISCARD = 9;

  localparam real RESET_NS = 100.0;
  localparam int SWEEP_CYCLES = 256;
  localparam int KEY_FRAME_BEATS = 10;
  localparam int KEY_UPDATE_FIRST = 8;
  localparam int KEY_UPDATE_LAST = 15;

  // SESSION DATA
  bytes_t peer_key;
  bytes_t own_key;
  bytes_t ecdhe_secret;
  bytes_t transcript;
  bytes_t plaintext;
  bytes_t record;
  bytes_t link_material;
  bit slot_loaded = 1'b0;

  // SETTINGS
  string test_name = "";
  int seed = 1;
  int stall_percent = 0;
  int max_errors = 10;
  int watchdog_us = 5000;
  int wait_cycles = 200000;

  // CLOCKS AND RESETS
  real core_period = 8.5;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_key = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_reg_n = 1'b1;
  logic rst_key_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #10.0 clk_reg = ~clk_reg;
  end

  initial begin
    #5.3;
    forever #8.0 clk_key = ~clk_key;
  end

  longint core_cycle = 0;
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  longint key_cycle = 0;
  always @(posedge clk_key)
    key_cycle <= key_cycle + 1;

  // PORTS
  logic        rx_valid = 1'b0;
  logic        rx_ready;
  logic [63:0] rx_data = '0;
  logic [7:0]  rx_keep = '0;
  logic        rx_last = 1'b0;
  logic        tx_valid;
  logic        tx_ready = 1'b0;
  logic [63:0] tx_data;
  logic [7:0]  tx_keep;
  logic        tx_last;
  logic        pka_req_valid;
  logic        pka_req_ready = 1'b0;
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
  logic        key_ready = 1'b0;
  logic [31:0] key_data;
  logic [7:0]  key_stream;
  logic [3:0]  key_slot;
  logic        key_last;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  sse_top dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .clk_key       (clk_key),
    .rst_key_n     (rst_key_n),
    .rx_valid      (rx_valid),
    .rx_ready      (rx_ready),
    .rx_data       (rx_data),
    .rx_keep       (rx_keep),
    .rx_last       (rx_last),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_keep       (tx_keep),
    .tx_last       (tx_last),
    .pka_req_valid (pka_req_valid),
    .pka_req_ready (pka_req_ready),
    .pka_req_data  (pka_req_data),
    .pka_req_last  (pka_req_last),
    .pka_rsp_valid (pka_rsp_valid),
    .pka_rsp_ready (pka_rsp_ready),
    .pka_rsp_data  (pka_rsp_data),
    .pka_rsp_last  (pka_rsp_last),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .key_valid     (key_valid),
    .key_ready     (key_ready),
    .key_data      (key_data),
    .key_stream    (key_stream),
    .key_slot      (key_slot),
    .key_last      (key_last),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // VERDICT
  int errors = 0;
  string phase = "reset";

  function automatic void error(string text);
    errors++;
    if (errors <= max_errors)
      $display("ERROR at %0.1f ns in %s: %s", $realtime, phase, text);
  endfunction

  function automatic void fatal(string text);
    error(text);
    $display("BENCH FAIL: %s", text);
    $finish;
  endfunction

  always @(errors)
    if (errors >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(real'(watchdog_us) * 1000.0);
    fatal($sformatf("watchdog expired after %0d us", watchdog_us));
  end

  function automatic bit stall_now();
    return stall_percent != 0 && $urandom_range(0, 99) < stall_percent;
  endfunction

  // RESET EVENTS
  bit checks_on = 1'b0;
  int core_resets = 0;
  longint core_release_cycle = 0;
  bit directed = 1'b0;

  always @(negedge rst_core_n)
    core_resets++;

  always @(posedge rst_core_n)
    core_release_cycle = core_cycle;

  // QUIET IN RESET
  always @(posedge clk_core)
    if (checks_on && !rst_core_n) begin
      if (rx_ready)
        error("rx_ready high during core reset");
      if (pka_rsp_ready)
        error("pka_rsp_ready high during core reset");
      if (tx_valid)
        error("tx_valid high during core reset");
      if (pka_req_valid)
        error("pka_req_valid high during core reset");
    end

  // A core reset does not cut a handshake that the core has answered: reg_ack keeps to the four-phase
  // order and to clk_reg edges. It rises during a core reset only from an answer already on its way
  // through the synchronizer, so never once the reset has been low for three clk_reg edges.
  int core_reset_edges = 0;
  bit reg_ack_before = 1'b0;

  always @(posedge clk_reg) begin
    if (checks_on) begin
      if (reg_ack && !rst_reg_n)
        error("reg_ack high during register reset");
      if (reg_ack && !reg_ack_before && core_reset_edges > 3)
        error("reg_ack rose during core reset");
      if (reg_irq && !rst_reg_n)
        error("reg_irq high during register reset");
    end
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;
    reg_ack_before = reg_ack;
  end

  always @(negedge reg_ack)
    if (checks_on && rst_reg_n && reg_req)
      error("reg_ack fell while reg_req was high");

  always @(posedge clk_key)
    if (checks_on && !rst_key_n && key_valid)
      error("key_valid high during key reset");

  // READ DATA MOVES ONLY WITH THE ACKNOWLEDGE
  // reg_rdata must keep the last acknowledged read while reg_ack is low, also when a reset cuts an access.
  // A reset can end an acknowledge within half a cycle, so its rising edge is caught on its own.
  logic [31:0] rdata_seen = '0;
  bit          rdata_loaded = 1'b0;
  bit          ack_rose = 1'b0;

  always @(posedge reg_ack)
    ack_rose = 1'b1;

  always @(negedge clk_reg) begin
    if (checks_on && rdata_loaded && reg_rdata != rdata_seen && !ack_rose)
      error($sformatf("reg_rdata moved from %08x to %08x without a rising reg_ack", rdata_seen, reg_rdata));
    rdata_seen = reg_rdata;
    rdata_loaded = rdata_loaded || ack_rose;
    ack_rose = 1'b0;
  end

  always @(posedge clk_core)
    if (checks_on && scan_out != 8'h00)
      error($sformatf("scan_out %02x while scan_mode is low", scan_out));

  // SCAN ENABLE ALONE
  // With scan_mode low, scan_en must open no clock gate and shift nothing, so the stalled
  // runs toggle it at random all through their traffic.
  always @(negedge clk_core)
    if (stall_percent != 0)
      scan_en <= ($urandom_range(0, 1) == 1);

  // SOURCES HOLD THEIR BEATS
  logic        tx_waiting = 1'b0;
  logic [72:0] tx_held = '0;
  logic        pka_waiting = 1'b0;
  logic [64:0] pka_held = '0;
  logic        key_waiting = 1'b0;
  logic [44:0] key_held = '0;

  always @(posedge clk_core) begin
    if (checks_on && rst_core_n && tx_waiting && (!tx_valid || {tx_data, tx_keep, tx_last} != tx_held))
      error("transmit beat dropped or changed before tx_ready");
    if (checks_on && rst_core_n && pka_waiting && (!pka_req_valid || {pka_req_data, pka_req_last} != pka_held))
      error("accelerator request beat dropped or changed before pka_req_ready");
    tx_waiting <= rst_core_n && tx_valid && !tx_ready;
    tx_held <= {tx_data, tx_keep, tx_last};
    pka_waiting <= rst_core_n && pka_req_valid && !pka_req_ready;
    pka_held <= {pka_req_data, pka_req_last};
  end

  always @(posedge clk_key) begin
    if (checks_on && rst_key_n && key_waiting && (!key_valid || {key_data, key_stream, key_slot, key_last} != key_held))
      error("key beat dropped or changed before key_ready");
    key_waiting <= rst_key_n && key_valid && !key_ready;
    key_held <= {key_data, key_stream, key_slot, key_last};
  end

  // SINK READY
  // The cut sweeps hold pka_req_ready and key_ready high whatever the stall setting, and pull one low for
  // chosen edges. A flag set just after an edge is seen by the engine on the second edge after it.
  bit key_ready_always = 1'b0;
  bit ready_held = 1'b0;
  bit request_ready_low = 1'b0;
  bit key_ready_low = 1'b0;

  always @(posedge clk_core) begin
    tx_ready <= !stall_now();
    pka_req_ready <= !request_ready_low && (ready_held || !stall_now());
  end

  always @(posedge clk_key)
    key_ready <= !key_ready_low && (ready_held || key_ready_always || !stall_now());

  // PORT TIMING
  // A request or key frame is timed from its first beat taken to its last beat taken plus one cycle, over
  // its beats. It counts only if ready was high on every edge in between and the timing window was open
  // from its first beat to its last, so gaps between requests or frames never count. The closest two
  // beats of a timed request or frame are also kept, since a slow source can hide a fast port.
  bit timing_window = 1'b0;
  longint request_first = 0;
  longint request_previous = 0;
  longint request_spacing = 0;
  longint request_closest = 0;
  bit request_held = 1'b0;
  real request_worst = 0.0;
  real request_worst_of [1:3] = '{0.0, 0.0, 0.0};
  int requests_timed [1:3] = '{0, 0, 0};
  longint frame_first = 0;
  longint frame_previous = 0;
  longint frame_spacing = 0;
  longint frame_closest = 0;
  bit frame_held = 1'b0;
  real frame_worst = 0.0;
  int frames_timed = 0;

  function automatic void time_request(logic [7:0] op, longint cycles, int beats);
    real per_beat;

    if (request_closest == 0 || request_spacing < request_closest)
      request_closest = request_spacing;
    per_beat = real'(cycles) / real'(beats);
    if (per_beat > request_worst)
      request_worst = per_beat;
    if (per_beat > request_worst_of[op])
      request_worst_of[op] = per_beat;
    requests_timed[op]++;
  endfunction

  function automatic void time_frame(longint cycles);
    real per_beat;

    if (frame_closest == 0 || frame_spacing < frame_closest)
      frame_closest = frame_spacing;
    per_beat = real'(cycles) / real'(KEY_FRAME_BEATS);
    if (per_beat > frame_worst)
      frame_worst = per_beat;
    frames_timed++;
  endfunction

  function automatic void show_port_timing(string what);
    $display("%s: worst request %0.3f cycles per beat, ECDHE %0.3f over %0d, SIGN %0.3f over %0d, VERIFY %0.3f over %0d",
             what, request_worst, request_worst_of[1], requests_timed[1], request_worst_of[2], requests_timed[2],
             request_worst_of[3], requests_timed[3]);
    $display("%s: worst key frame %0.3f cycles per beat over %0d frames", what, frame_worst, frames_timed);
    $display("%s: smallest beat spacing %0d cycles in a request, %0d in a key frame", what, request_closest,
             frame_closest);
  endfunction

  // REGISTER MASTER
  int reg_timeout = 2000;

  // Register accesses, commands and the other long procedures each run in a process of their own and are
  // called through a flag, so that Verilator builds their code once instead of copying it into every caller.
  // Accesses are driven on the falling edge and sampled on the rising edge of clk_reg. With abort set,
  // the master is reset with rst_reg_n and drops its request; otherwise it holds the request through
  // any reset until the acknowledge comes.
  bit          access_call = 1'b0;
  bit          access_write = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_wdata = '0;
  bit          access_abort = 1'b0;
  logic [31:0] access_rdata = '0;
  bit          access_done = 1'b0;
  realtime     access_acknowledged = 0;

  initial forever begin : register_master
    int waited;

    wait (access_call);
    access_done = 1'b0;
    access_rdata = '0;
    @(negedge clk_reg);
    while (!rst_reg_n)
      @(negedge clk_reg);
    reg_req = 1'b1;
    reg_write = access_write;
    reg_addr = access_address;
    reg_wdata = access_write ? access_wdata : $urandom();

    // acknowledge
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if ((access_abort && !rst_reg_n) || reg_ack)
        break;
      if (rst_core_n && rst_reg_n)
        waited++;
      if (waited > reg_timeout)
        fatal($sformatf("no reg_ack for %s of %03x", access_write ? "write" : "read", access_address));
    end
    if (reg_ack) begin
      access_rdata = reg_rdata;
      access_done = 1'b1;
      access_acknowledged = $realtime;
      @(negedge clk_reg);
    end
    reg_req = 1'b0;

    // release
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (!reg_ack || (access_abort && !rst_reg_n))
        break;
      if (++waited > reg_timeout)
        fatal($sformatf("reg_ack stuck high after %s of %03x", access_write ? "write" : "read", access_address));
    end
    access_call = 1'b0;
  end

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit abort, output logic [31:0] rdata, output bit done);
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_abort = abort;
    access_call = 1'b1;
    wait (!access_call);
    rdata = access_rdata;
    done = access_done;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;

    reg_access(1'b1, address, data, 1'b0, unused, done);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    bit done;

    reg_access(1'b0, address, '0, 1'b0, data, done);
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;

    read_register(address, value);
    if ((value & mask) != (expected & mask))
      error($sformatf("%s: register %03x reads %08x, expected %08x under mask %08x", what, address, value, expected, mask));
  endtask

  task automatic poll_register(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int tries,
                               string what, output logic [31:0] value);
    for (int i = 0; i < tries; i++) begin
      read_register(address, value);
      if ((value & mask) == (expected & mask))
        return;
    end
    error($sformatf("%s: register %03x still reads %08x after %0d reads, expected %08x under mask %08x",
                    what, address, value, tries, expected, mask));
  endtask

  // RECEIVE DRIVER
  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
  } beat_t;

  beat_t rx_queue[$];
  int rx_taken = 0;
  bit rx_flush_in_reset = 1'b0;

  always @(posedge clk_core) begin
    bit taken;

    taken = rx_valid && rx_ready;
    if (taken) begin
      void'(rx_queue.pop_front());
      rx_taken++;
    end
    if (!rst_core_n && rx_flush_in_reset) begin
      rx_queue.delete();
      rx_valid <= 1'b0;
    end else if (rx_valid && !taken) begin
      rx_valid <= 1'b1;
    end else if (rx_queue.size() != 0 && !stall_now()) begin
      rx_valid <= 1'b1;
      rx_data <= rx_queue[0].data;
      rx_keep <= rx_queue[0].keep;
      rx_last <= rx_queue[0].last;
    end else begin
      rx_valid <= 1'b0;
    end
  end

  // Keep of beats before the last one is ignored by the engine, so it is random here
  task automatic queue_frame(bytes_t frame);
    beat_t beat;
    int count;

    for (int base = 0; base < frame.size(); base += 8) begin
      count = frame.size() - base;
      beat.data = '0;
      for (int i = 0; i < 8 && i < count; i++)
        beat.data[8*i +: 8] = frame[base + i];
      beat.last = count <= 8;
      beat.keep = beat.last ? 8'((1 << count) - 1) : 8'($urandom());
      rx_queue.push_back(beat);
    end
  endtask

  task automatic wait_receive_idle(string what);
    longint start;

    start = core_cycle;
    while (rx_queue.size() != 0 || rx_valid) begin
      @(posedge clk_core);
      if (core_cycle - start > wait_cycles)
        fatal($sformatf("%s: %0d receive beats still queued", what, rx_queue.size()));
    end
  endtask

  // TRANSMIT MONITOR
  function automatic logic [63:0] keep_mask(logic [7:0] keep);
    logic [63:0] mask;

    for (int i = 0; i < 8; i++)
      mask[8*i +: 8] = {8{keep[i]}};
    return mask;
  endfunction

  beat_t tx_expected[$];
  bit tx_use_reference = 1'b0;
  bytes_t tx_reference;
  int tx_position = 0;
  int tx_frames = 0;

  always @(posedge clk_core) begin
    beat_t want;

    if (!rst_core_n) begin
      tx_position = 0;
      if (directed)
        tx_expected.delete();
    end else if (tx_valid && tx_ready) begin
      if (tx_expected.size() != 0) begin
        want = tx_expected.pop_front();
        if (tx_keep != want.keep || tx_last != want.last)
          error($sformatf("transmit beat keep %02x last %0d, expected keep %02x last %0d", tx_keep, tx_last, want.keep, want.last));
        if (((tx_data ^ want.data) & keep_mask(want.keep)) != 0)
          error($sformatf("transmit beat data %016x, expected %016x keep %02x", tx_data, want.data, want.keep));
        if (want.last)
          tx_frames++;
      end else if (tx_use_reference) begin
        want.data = '0;
        for (int i = 0; i < 8; i++)
          if (8*tx_position + i < tx_reference.size()) begin
            want.data[8*i +: 8] = tx_reference[8*tx_position + i];
            want.keep[i] = 1'b1;
          end else begin
            want.keep[i] = 1'b0;
          end
        if (tx_keep != want.keep || ((tx_data ^ want.data) & keep_mask(want.keep)) != 0)
          error($sformatf("transmit beat %0d data %016x keep %02x differs from the bank", tx_position, tx_data, tx_keep));
        tx_position++;
        if (tx_last != (8*tx_position >= tx_reference.size()))
          error($sformatf("tx_last %0d on beat %0d of a %0d-byte frame", tx_last, tx_position, tx_reference.size()));
        if (tx_last) begin
          tx_position = 0;
          tx_frames++;
        end
      end else begin
        error($sformatf("unexpected transmit beat %016x keep %02x last %0d", tx_data, tx_keep, tx_last));
      end
    end
  end

  task automatic expect_transmit(bytes_t frame);
    beat_t beat;
    int count;

    for (int base = 0; base < frame.size(); base += 8) begin
      count = frame.size() - base;
      beat.data = '0;
      for (int i = 0; i < 8 && i < count; i++)
        beat.data[8*i +: 8] = frame[base + i];
      beat.last = count <= 8;
      beat.keep = beat.last ? 8'((1 << count) - 1) : 8'hFF;
      tx_expected.push_back(beat);
    end
  endtask

  task automatic wait_transmit_done(string what);
    longint start;

    start = core_cycle;
    while (tx_expected.size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > wait_cycles)
        fatal($sformatf("%s: %0d transmit beats never came", what, tx_expected.size()));
    end
  endtask

  // ACCELERATOR MODEL
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          header;
  } pka_request_t;

  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          header;
    bit          wrong_number;
    bit          at_once;
    bit          number_given;
    logic [15:0] number;
    int          target;
    longint      not_before;
    int          epoch;
  } pka_response_t;

  pka_request_t pka_expected[$];
  pka_response_t pka_responses[$];
  int pka_expected_requests = 0;
  int pka_requests_done = 0;
  int pka_request_beat = 0;
  logic [7:0] pka_op = '0;
  logic [15:0] pka_number = '0;
  bit pka_number_seen = 1'b0;
  int pka_number_epoch = 0;
  bit pka_hold = 1'b0;
  int pka_latency = 40;
  bit pka_strict = 1'b0;

  function automatic int pka_request_length(logic [7:0] op);
    case (op)
      8'd1: return 13;
      8'd2: return 7;
      8'd3: return 19;
      default: return 0;
    endcase
  endfunction

  function automatic void pka_check_header(logic [63:0] data);
    logic [15:0] step;

    if (data[63:32] != 0 || data[15:8] != 0 || pka_request_length(data[7:0]) == 0)
      error($sformatf("accelerator request header %016x is malformed", data));
    step = data[31:16] - pka_number;
    if (pka_number_seen && pka_number_epoch == core_resets && step != 1)
      error($sformatf("request number %04x follows %04x", data[31:16], pka_number));
    if (pka_number_seen && pka_number_epoch != core_resets && (step == 0 || step > 3))
      error($sformatf("request number %04x follows %04x across a core reset", data[31:16], pka_number));
    pka_op = data[7:0];
    pka_number = data[31:16];
    pka_number_seen = 1'b1;
    pka_number_epoch = core_resets;
  endfunction

  function automatic void pka_answer(logic [7:0] op, logic [15:0] number);
    pka_response_t beat;
    bytes_t body;

    case (op)
      8'd1: begin
        body = own_key;
        foreach (ecdhe_secret[i])
          body.push_back(ecdhe_secret[i]);
      end
      8'd2: for (int i = 0; i < 96; i++) body.push_back(8'(8'h5A + 3 * i));
      default: begin
        body.push_back(8'h01);
        for (int i = 1; i < 8; i++)
          body.push_back(8'h00);
      end
    endcase

    beat.wrong_number = 1'b0;
    beat.at_once = 1'b1;
    beat.number_given = 1'b1;
    beat.number = number;
    beat.target = 0;
    beat.not_before = core_cycle + $urandom_range(pka_latency / 2, pka_latency * 2);
    beat.epoch = core_resets;
    beat.header = 1'b1;
    beat.last = 1'b0;
    beat.data = {32'h0, number, 8'h00, op};
    pka_responses.push_back(beat);
    beat.header = 1'b0;
    for (int base = 0; base < body.size(); base += 8) begin
      for (int i = 0; i < 8; i++)
        beat.data[8*i +: 8] = body[base + i];
      beat.last = base + 8 >= body.size();
      pka_responses.push_back(beat);
    end
  endfunction

  always @(posedge clk_core) begin
    pka_request_t want;
    int length;

    if (!rst_core_n) begin
      pka_request_beat = 0;
      if (directed)
        pka_expected.delete();
    end else begin
      if (pka_request_beat != 0 && !pka_req_ready)
        request_held = 1'b0;
      if (pka_req_valid && pka_req_ready) begin
        if (pka_request_beat == 0) begin
          pka_check_header(pka_req_data);
          request_first = core_cycle;
          request_spacing = 0;
          request_held = timing_window;
        end else if (request_spacing == 0 || core_cycle - request_previous < request_spacing) begin
          request_spacing = core_cycle - request_previous;
        end
        request_previous = core_cycle;

        // directed runs check the requests they announce, and in strict phases every beat
        if (pka_expected.size() != 0) begin
          want = pka_expected.pop_front();
          if (want.last != pka_req_last || (want.header && ((pka_req_data ^ want.data) & ~64'hFFFF_0000) != 0)
              || (!want.header && pka_req_data != want.data) || want.header != (pka_request_beat == 0))
            error($sformatf("accelerator request beat %0d %016x last %0d, expected %016x last %0d", pka_request_beat,
                            pka_req_data, pka_req_last, want.data, want.last));
        end else if (!directed || pka_strict) begin
          error($sformatf("unexpected accelerator request beat %016x", pka_req_data));
        end

        pka_request_beat++;
        length = pka_request_length(pka_op);
        if (pka_req_last != (pka_request_beat == length))
          error($sformatf("pka_req_last %0d on beat %0d of a request of %0d beats", pka_req_last, pka_request_beat, length));
        if (pka_req_last || pka_request_beat >= length) begin
          if (request_held && timing_window && pka_req_last && pka_request_beat == length)
            time_request(pka_op, core_cycle - request_first + 1, length);
          pka_requests_done++;
          pka_request_beat = 0;
          if (directed)
            pka_answer(pka_op, pka_number);
        end
      end
    end
  end

  function automatic bit pka_may_send(pka_response_t beat);
    if (directed)
      return !pka_hold && core_cycle >= beat.not_before;
    return beat.at_once || pka_requests_done >= beat.target;
  endfunction

  // A response to a request from before a core reset gets a wrong body, so that taking it would show
  always @(posedge clk_core) begin
    bit taken;
    pka_response_t beat;

    taken = pka_rsp_valid && pka_rsp_ready;
    if (taken)
      void'(pka_responses.pop_front());
    if (pka_rsp_valid && !taken) begin
      pka_rsp_valid <= 1'b1;
    end else if (pka_responses.size() != 0 && pka_may_send(pka_responses[0]) && !stall_now()) begin
      beat = pka_responses[0];
      if (beat.header && !beat.number_given)
        beat.data[31:16] = beat.wrong_number ? pka_number + 16'd1 : pka_number;
      if (!beat.header && beat.epoch != core_resets)
        beat.data = ~beat.data;
      pka_rsp_valid <= 1'b1;
      pka_rsp_data <= beat.data;
      pka_rsp_last <= beat.last;
    end else begin
      pka_rsp_valid <= 1'b0;
    end
  end

  task automatic wait_accelerator_idle(string what);
    longint start;

    start = core_cycle;
    while (pka_expected.size() != 0 || pka_responses.size() != 0 || pka_rsp_valid) begin
      @(posedge clk_core);
      if (core_cycle - start > wait_cycles)
        fatal($sformatf("%s: %0d request beats not seen, %0d response beats not sent", what,
                        pka_expected.size(), pka_responses.size()));
    end
  endtask

  // KEY-PORT MONITOR
  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  stream;
    logic [3:0]  slot;
    logic        last;
  } key_beat_t;

  key_beat_t key_expected[$];
  logic [31:0] key_reference [0:9];
  logic [7:0] key_reference_stream = '0;
  logic [3:0] key_reference_slot = '0;
  int key_beat = 0;
  int key_frames = 0;
  int key_frames_dropped = 0;
  logic [7:0] key_frame_stream = '0;
  logic [3:0] key_frame_slot = '0;
  bit key_started = 1'b0;
  bit key_strict = 1'b0;

  // A key reset in a directed run drops the frame in flight and every queued frame with their expected beats
  always @(posedge clk_key) begin
    key_beat_t want;

    if (!rst_key_n) begin
      if (key_beat != 0)
        key_frames_dropped++;
      key_beat = 0;
      if (directed)
        key_expected.delete();
    end else begin
      if (key_beat != 0 && !key_ready)
        frame_held = 1'b0;
      if (key_valid && key_ready) begin
        if (key_beat == 0) begin
          key_frame_stream = key_stream;
          key_frame_slot = key_slot;
          frame_first = key_cycle;
          frame_spacing = 0;
          frame_held = timing_window;
        end else begin
          if (key_stream != key_frame_stream || key_slot != key_frame_slot)
            error($sformatf("key_stream %02x key_slot %0x changed within a frame", key_stream, key_slot));
          if (frame_spacing == 0 || key_cycle - frame_previous < frame_spacing)
            frame_spacing = key_cycle - frame_previous;
        end
        frame_previous = key_cycle;
        if (key_expected.size() != 0) begin
          want = key_expected.pop_front();
          if ({key_data, key_stream, key_slot, key_last} != want)
            error($sformatf("key beat %0d %08x stream %02x slot %0x last %0d, expected %08x %02x %0x %0d", key_beat,
                            key_data, key_stream, key_slot, key_last, want.data, want.stream, want.slot, want.last));
        end else if (!directed || key_strict) begin
          error($sformatf("unexpected key beat %08x", key_data));
        end else if (key_data != key_reference[key_beat] || key_stream != key_reference_stream
                     || key_slot != key_reference_slot) begin
          error($sformatf("key beat %0d data %08x stream %02x slot %0x, expected %08x %02x %0x", key_beat, key_data,
                          key_stream, key_slot, key_reference[key_beat], key_reference_stream, key_reference_slot));
        end
        key_beat++;
        if (key_last != (key_beat == KEY_FRAME_BEATS))
          error($sformatf("key_last %0d on beat %0d of a key frame", key_last, key_beat));
        if (key_last || key_beat == KEY_FRAME_BEATS) begin
          if (frame_held && timing_window && key_last && key_beat == KEY_FRAME_BEATS)
            time_frame(key_cycle - frame_first + 1);
          key_beat = 0;
          key_frames++;
        end
      end
    end
  end

  always @(posedge clk_key)
    if (key_valid)
      key_started <= 1'b1;

  task automatic wait_key_frames(int count, string what);
    longint start;

    start = core_cycle;
    while (key_frames < count || key_expected.size() != 0) begin
      @(posedge clk_core);
      if (core_cycle - start > wait_cycles)
        fatal($sformatf("%s: key frames %0d of %0d, %0d expected beats left", what, key_frames, count, key_expected.size()));
    end
  endtask

  // SCRIPT INTERPRETER
  logic [127:0] script [0:65535];
  longint marks [0:15];
  int step = 0;

  task automatic wait_engine_ready(string what);
    logic [31:0] value;

    poll_register(ADDR_STATUS, 32'h1, 32'h1, 2000, what, value);
  endtask

  task automatic run_figure(logic [7:0] name_index, logic [15:0] marks_used, logic [31:0] divisor);
    longint span;
    longint rounded;
    string name;

    name = name_index == 0 ? "sha_block_cycles" : name_index == 1 ? "gcm_block_cycles" : "";
    if (name == "" || divisor == 0)
      fatal($sformatf("step %0d: FIGURE with name %0d and divisor %0d", step, name_index, divisor));
    span = (marks[marks_used[7:4]] - marks[marks_used[3:0]]) - (marks[marks_used[15:12]] - marks[marks_used[11:8]]);
    rounded = (2 * span + (span < 0 ? -longint'(divisor) : longint'(divisor))) / (2 * longint'(divisor));
    $display("FIGURE %s %0d", name, rounded);
  endtask

  task automatic run_script(string name);
    string path;
    int handle;
    logic [7:0] op;
    logic [7:0] flags;
    logic [15:0] arg16;
    logic [31:0] arg32;
    logic [63:0] data64;
    logic [31:0] value;
    int tries;
    longint start;
    beat_t beat;
    pka_request_t request;
    pka_response_t response;

    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("no script %s", path));
    $fclose(handle);
    foreach (script[i])
      script[i] = '0;
    $readmemh(path, script);

    phase = "start of the script";
    wait_engine_ready("engine ready before the script");

    for (step = 0; step < 65536; step++) begin
      {op, flags, arg16, arg32, data64} = script[step];
      phase = $sformatf("%s step %0d", name, step);
      case (op)
        8'h01: write_register(arg16[11:0], arg32);

        8'h02: begin
          read_register(arg16[11:0], value);
          if ((value & data64[31:0]) != (arg32 & data64[31:0]))
            error($sformatf("step %0d: register %03x reads %08x, expected %08x under mask %08x", step, arg16[11:0], value,
                            arg32, data64[31:0]));
        end

        8'h03: begin
          tries = data64[63:32] == 0 ? 10000 : int'(data64[63:32]);
          poll_register(arg16[11:0], arg32, data64[31:0], tries, $sformatf("step %0d", step), value);
        end

        8'h04: begin
          start = core_cycle;
          while (!reg_irq) begin
            @(posedge clk_core);
            if (core_cycle - start > (arg32 == 0 ? 200000 : longint'(arg32)))
              fatal($sformatf("step %0d: reg_irq never rose", step));
          end
        end

        8'h05: repeat (arg32) @(posedge clk_core);

        8'h06: begin
          @(posedge clk_core);
          #(within_cycle(core_period));
          if (flags[0])
            rst_core_n = 1'b0;
          if (flags[1])
            rst_reg_n = 1'b0;
          if (flags[2])
            rst_key_n = 1'b0;
          #(arg32 > 100 ? real'(arg32) : RESET_NS);
          rst_core_n = 1'b1;
          rst_reg_n = 1'b1;
          rst_key_n = 1'b1;
        end

        8'h10: begin
          beat.data = data64;
          beat.keep = arg16[7:0];
          beat.last = flags[0];
          rx_queue.push_back(beat);
        end

        8'h11: wait_receive_idle($sformatf("step %0d", step));

        8'h12: begin
          beat.data = data64;
          beat.keep = arg16[7:0];
          beat.last = flags[0];
          tx_expected.push_back(beat);
        end

        8'h13: wait_transmit_done($sformatf("step %0d", step));

        8'h20: begin
          request.data = data64;
          request.last = flags[0];
          request.header = flags[1];
          pka_expected.push_back(request);
          if (flags[0])
            pka_expected_requests++;
        end

        8'h21: begin
          response.data = data64;
          response.last = flags[0];
          response.header = flags[1] || flags[2];
          response.wrong_number = flags[2];
          response.at_once = flags[3];
          response.number_given = 1'b0;
          response.number = '0;
          response.target = pka_expected_requests;
          response.not_before = 0;
          response.epoch = core_resets;
          pka_responses.push_back(response);
        end

        8'h22: wait_accelerator_idle($sformatf("step %0d", step));

        8'h30: key_expected.push_back({arg32, arg16[7:0], arg16[11:8], flags[0]});

        8'h31: wait_key_frames(0, $sformatf("step %0d", step));

        8'h40: marks[arg16[3:0]] = core_cycle;

        8'h41: run_figure(flags, arg16, arg32);

        8'hFF: begin
          finish_script();
          return;
        end

        default: fatal($sformatf("step %0d: unknown op %02x", step, op));
      endcase
    end
    fatal("the script has no END");
  endtask

  // Left-over or extra beats show up within a short quiet time after END
  task automatic finish_script();
    phase = "end of the script";
    repeat (400) @(posedge clk_core);
    if (rx_queue.size() != 0 || tx_expected.size() != 0 || pka_expected.size() != 0 || pka_responses.size() != 0
        || key_expected.size() != 0)
      error($sformatf("queues not empty at END: receive %0d, transmit %0d, request %0d, response %0d, key %0d",
                      rx_queue.size(), tx_expected.size(), pka_expected.size(), pka_responses.size(), key_expected.size()));
    if (key_beat != 0 || pka_request_beat != 0)
      error("a key frame or an accelerator request is unfinished at END");
  endtask

  localparam int RECORD_AAD = 16;
  localparam int RECORD_TEXT = 48;
  localparam int LINK_OFFSET = RECORD_AAD + 4;

  task automatic prepare_session_data();
    bytes_t zeros;
    bytes_t no_context;
    bytes_t handshake_secret;
    bytes_t request_secret;
    bytes_t key;
    bytes_t iv;
    bytes_t aad;
    bytes_t sealed;

    for (int i = 0; i < 96; i++) begin
      peer_key.push_back(8'(7 * i + 3));
      own_key.push_back(8'(11 * i + 5));
    end
    for (int i = 0; i < 48; i++) begin
      ecdhe_secret.push_back(8'(13 * i + 1));
      zeros.push_back(8'h00);
    end
    transcript = sha384(peer_key);

    // request-direction handshake key
    handshake_secret = hmac384(zeros, ecdhe_secret);
    request_secret = expand(handshake_secret, "req hs data", transcript, 48);
    key = expand(request_secret, "key", no_context, 32);
    iv = expand(request_secret, "iv", no_context, 12);

    // record carrying a link key and IFV
    for (int i = 0; i < RECORD_AAD; i++)
      aad.push_back(8'(8'hA0 + i));
    for (int i = 0; i < RECORD_TEXT; i++)
      plaintext.push_back(8'(9 * i + 4));
    for (int i = 0; i < 40; i++)
      link_material.push_back(plaintext[LINK_OFFSET - RECORD_AAD + i]);
    sealed = gcm_encrypt(key, iv, aad, plaintext);
    record = aad;
    foreach (sealed[i])
      record.push_back(sealed[i]);

    for (int k = 0; k < KEY_FRAME_BEATS; k++)
      key_reference[k] = {link_material[4*k + 3], link_material[4*k + 2], link_material[4*k + 1], link_material[4*k]};
  endtask

  // ENGINE HELPERS
  function automatic logic [31:0] command_word(logic [7:0] opcode, bit session, bit direction, logic [1:0] bank,
                                               logic [3:0] index);
    return {16'h0, index, bank, direction, session, opcode};
  endfunction

  task automatic issue(logic [31:0] command, output logic [3:0] code);
    logic [31:0] value;

    write_register(ADDR_CMD, command);
    read_register(ADDR_ISSUE, value);
    code = value[3:0];
  endtask

  task automatic run_command_body(logic [31:0] command, logic [11:0] lane, string what);
    logic [3:0] code;
    logic [31:0] value;

    issue(command, code);
    if (code != STATUS_OK) begin
      error($sformatf("%s: ISSUE %0d", what, code));
      return;
    end
    poll_register(lane, 32'h2, 32'h3, 3000, {what, " done"}, value);
    if (value[7:4] != STATUS_OK)
      error($sformatf("%s: status %0d", what, value[7:4]));
  endtask

  bit          command_call = 1'b0;
  logic [31:0] command_value = '0;
  logic [11:0] command_lane = '0;
  string       command_what = "";

  initial forever begin : command_runner
    wait (command_call);
    run_command_body(command_value, command_lane, command_what);
    command_call = 1'b0;
  end

  task automatic run_command(logic [31:0] command, logic [11:0] lane, string what);
    command_value = command;
    command_lane = lane;
    command_what = what;
    command_call = 1'b1;
    wait (!command_call);
  endtask

  function automatic void expect_request(logic [7:0] op, bytes_t operands);
    pka_request_t beat;

    beat.data = {56'h0, op};
    beat.header = 1'b1;
    beat.last = operands.size() == 0;
    pka_expected.push_back(beat);
    beat.header = 1'b0;
    for (int base = 0; base < operands.size(); base += 8) begin
      for (int i = 0; i < 8; i++)
        beat.data[8*i +: 8] = operands[base + i];
      beat.last = base + 8 >= operands.size();
      pka_expected.push_back(beat);
    end
  endfunction

  function automatic void expect_key_frame(logic [7:0] stream, logic [3:0] tag);
    for (int k = 0; k < KEY_FRAME_BEATS; k++)
      key_expected.push_back({key_reference[k], stream, tag, k == KEY_FRAME_BEATS - 1});
  endfunction

  function automatic bytes_t signing_digest(bytes_t digest, string context_text);
    bytes_t message;

    for (int i = 0; i < 4; i++)
      message = {message, text_bytes("dmtf-spdm-v1.2.*")};
    repeat (100 - 64 - context_text.len())
      message.push_back(8'h00);
    message = {message, text_bytes(context_text), digest};
    return sha384(message);
  endfunction

  task automatic select_window(int rx_bank, int tx_bank);
    write_register(ADDR_WINDOW, {30'h0, 1'(tx_bank), 1'(rx_bank)});
  endtask

  task automatic read_window(logic [11:0] base, int first_word, int words, output bytes_t data);
    logic [31:0] half;

    data = {};
    for (int w = first_word; w < first_word + words; w++)
      for (int h = 0; h < 2; h++) begin
        read_register(base + 12'(2 * w + h), half);
        for (int i = 0; i < 4; i++)
          data.push_back(half[8*i +: 8]);
      end
  endtask

  task automatic write_window(logic [11:0] base, int first_word, bytes_t data);
    logic [31:0] half;

    for (int n = 0; n < (data.size() + 3) / 4; n++) begin
      half = '0;
      for (int i = 0; i < 4; i++)
        if (4*n + i < data.size())
          half[8*i +: 8] = data[4*n + i];
      write_register(base + 12'(2 * first_word + n), half);
    end
  endtask

  function automatic void compare_bytes(bytes_t seen, bytes_t want, string what);
    for (int i = 0; i < want.size(); i++)
      if (seen[i] != want[i]) begin
        error($sformatf("%s: byte %0d is %02x, expected %02x", what, i, seen[i], want[i]));
        return;
      end
  endfunction

  task automatic receive_frame(bytes_t frame, int bank, string what);
    logic [31:0] value;

    queue_frame(frame);
    wait_receive_idle(what);
    poll_register(ADDR_RX_STATUS, 32'(1 << bank), 32'(1 << bank), 200, {what, " bank full"}, value);
    expect_register(ADDR_RX0_LEN + 12'(bank), 32'(frame.size()), 32'h1FFF, {what, " length"});
  endtask

  task automatic release_receive_banks();
    write_register(ADDR_RX_RELEASE, 32'h3);
    expect_register(ADDR_RX_STATUS, 32'h0, 32'h3, "receive banks released");
  endtask

  // Puts the link key of the prepared record into a slot through ECDHE, hash, DERIVE_HS and DECRYPT.
  // The cut sweeps reload the slot after every core reset and skip the window reads.
  bit slot_windows = 1'b1;

  task automatic load_slot_body(int slot);
    bytes_t seen;
    bytes_t want;
    string saved;

    saved = phase;
    phase = {saved, ", slot load"};
    release_receive_banks();
    receive_frame(peer_key, 0, "peer key frame");
    receive_frame(record, 1, "record frame");

    // ECDHE
    write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
    expect_request(8'd1, peer_key);
    run_command(command_word(OP_PKA_ECDHE, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_ECDHE");
    select_window(1, 0);
    if (slot_windows) begin
      read_window(ADDR_TX_WIN, 0, 12, seen);
      compare_bytes(seen, own_key, "own public key in tx0");
    end

    // transcript
    run_command(command_word(OP_HASH_INIT, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "HASH_INIT");
    write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
    run_command(command_word(OP_HASH_UPDATE, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "HASH_UPDATE");
    write_register(ADDR_ARG1, {3'h0, 13'd48, 4'h0, 12'd128});
    run_command(command_word(OP_HASH_FINAL, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "HASH_FINAL");
    if (slot_windows) begin
      read_window(ADDR_TX_WIN, 16, 6, seen);
      compare_bytes(seen, transcript, "transcript digest in tx0");
    end

    // keys and record
    run_command(command_word(OP_DERIVE_HS, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_SHA_RESULT, "DERIVE_HS");
    write_register(ADDR_ARG0, {3'h0, 13'(RECORD_TEXT), 4'h0, 12'(RECORD_AAD)});
    write_register(ADDR_ARG1, {3'h0, 13'd40, 4'h0, 12'(LINK_OFFSET)});
    run_command(command_word(OP_DECRYPT, 1'b0, 1'b0, 2'd1, 4'(slot)), ADDR_AES_RESULT, "DECRYPT into a slot");
    expect_register(ADDR_AES_RESULT, 32'h0, 32'h100, "current key used");
    expect_register(ADDR_SLOTS, 32'(1 << slot), 32'(1 << slot), "slot valid");

    // plaintext in place, link key replaced by zeros
    want = {};
    for (int i = 0; i < RECORD_TEXT; i++)
      want.push_back((i >= LINK_OFFSET - RECORD_AAD && i < LINK_OFFSET - RECORD_AAD + 40) ? 8'h00 : plaintext[i]);
    if (slot_windows) begin
      read_window(ADDR_RX_WIN, RECORD_AAD / 8, RECORD_TEXT / 8, seen);
      compare_bytes(seen, want, "decrypted record in rx1");
    end
    release_receive_banks();
    slot_loaded = 1'b1;
    phase = saved;
  endtask

  bit load_call = 1'b0;
  int load_slot_number = 0;

  initial forever begin : slot_loader
    wait (load_call);
    load_slot_body(load_slot_number);
    load_call = 1'b0;
  end

  task automatic load_slot(int slot);
    load_slot_number = slot;
    load_call = 1'b1;
    wait (!load_call);
  endtask

  task automatic start_push(int slot, logic [7:0] stream, logic [3:0] tag);
    key_reference_stream = stream;
    key_reference_slot = tag;
    write_register(ADDR_ARG2, {20'h0, tag, stream});
    write_register(ADDR_CMD, command_word(OP_KEY_PUSH, 1'b0, 1'b0, 2'd0, 4'(slot)));
  endtask

  task automatic push_slot(int slot, logic [7:0] stream, logic [3:0] tag, string what);
    int frames_before;

    frames_before = key_frames;
    key_reference_stream = stream;
    key_reference_slot = tag;
    write_register(ADDR_ARG2, {20'h0, tag, stream});
    run_command(command_word(OP_KEY_PUSH, 1'b0, 1'b0, 2'd0, 4'(slot)), ADDR_PUSH_RESULT, what);
    wait_key_frames(frames_before + 1, what);
  endtask

  // Frame through rx0, then a frame from tx0 with its own content
  task automatic exchange_frames_body(string what);
    bytes_t frame;
    bytes_t seen;
    logic [31:0] value;

    release_receive_banks();
    for (int i = 0; i < 21; i++)
      frame.push_back(8'($urandom()));
    receive_frame(frame, 0, {what, ", receive"});
    select_window(0, 0);
    read_window(ADDR_RX_WIN, 0, 3, seen);
    compare_bytes(seen, frame, {what, ", receive window"});
    release_receive_banks();

    frame = {};
    for (int i = 0; i < 24; i++)
      frame.push_back(8'($urandom()));
    write_window(ADDR_TX_WIN, 0, frame);
    frame = frame[0:19];
    expect_transmit(frame);
    write_register(ADDR_IRQ_STATUS, 32'h3FF);
    write_register(ADDR_TX_SEND, 32'd20);
    wait_transmit_done({what, ", transmit"});
    poll_register(ADDR_TX_STATUS, 32'h0, 32'h3, 200, {what, ", transmit bank back"}, value);
    expect_register(ADDR_IRQ_STATUS, 32'(1 << IRQ_TX0), 32'(1 << IRQ_TX0), {what, ", TX0 interrupt"});
  endtask

  bit exchange_call = 1'b0;
  string exchange_what = "";

  initial forever begin : frame_exchanger
    wait (exchange_call);
    exchange_frames_body(exchange_what);
    exchange_call = 1'b0;
  end

  task automatic exchange_frames(string what);
    exchange_what = what;
    exchange_call = 1'b1;
    wait (!exchange_call);
  endtask

  // RESET HELPERS
  task automatic hold_resets(bit core, bit register_side, bit key);
    if (core)
      rst_core_n = 1'b0;
    if (register_side)
      rst_reg_n = 1'b0;
    if (key)
      rst_key_n = 1'b0;
    #(RESET_NS);
    if (core && !register_side && reg_irq)
      error("reg_irq still high at the end of a core reset");
    if (core)
      rst_core_n = 1'b1;
    if (register_side)
      rst_reg_n = 1'b1;
    if (key)
      rst_key_n = 1'b1;
  endtask

  // Each reset starts within 60 ns of the others and is held for the minimum length
  task automatic hold_resets_staggered(bit core, bit register_side, bit key);
    fork
      if (core) begin
        #($urandom_range(0, 60000) / 1000.0);
        hold_resets(1'b1, 1'b0, 1'b0);
      end
      if (register_side) begin
        #($urandom_range(0, 60000) / 1000.0);
        hold_resets(1'b0, 1'b1, 1'b0);
      end
      if (key) begin
        #($urandom_range(0, 60000) / 1000.0);
        hold_resets(1'b0, 1'b0, 1'b1);
      end
    join
  endtask

  function automatic real within_cycle(real period);
    return 0.2 + ($urandom_range(0, 1000) / 1000.0) * (period - 0.4);
  endfunction

  // After a core reset the sweep must hold commands off, and the registers must be at reset
  task automatic check_after_core_reset_body(string what);
    logic [3:0] code;
    logic [31:0] value;
    longint acknowledged;

    expect_register(ADDR_VERSION, VERSION_RESET, 32'hFF, {what, ", VERSION at reset"});
    expect_register(ADDR_IRQ_ENABLE, 32'h0, 32'h3FF, {what, ", IRQ_ENABLE at reset"});
    expect_register(ADDR_SLOTS, 32'h0, 32'hFF, {what, ", SLOTS at reset"});
    issue(command_word(OP_HASH_INIT, 1'b0, 1'b0, 2'd0, 4'd3), code);
    acknowledged = core_cycle;
    poll_register(ADDR_SHA_RESULT, 32'h0, 32'h1, 200, {what, ", SHA lane free"}, value);
    if (acknowledged - core_release_cycle < SWEEP_CYCLES && code != STATUS_NOT_READY)
      error($sformatf("%s: command %0d cycles after the core reset gave ISSUE %0d, expected NOT_READY", what,
                      acknowledged - core_release_cycle, code));
    read_register(ADDR_STATUS, value);
    if (value[0] && core_cycle - core_release_cycle < SWEEP_CYCLES)
      error($sformatf("%s: STATUS ready %0d cycles after the core reset", what, core_cycle - core_release_cycle));
    poll_register(ADDR_STATUS, 32'h1, 32'h1, 200, {what, ", STATUS ready after the sweep"}, value);
    slot_loaded = 1'b0;
  endtask

  bit core_check_call = 1'b0;
  string core_check_what = "";

  initial forever begin : core_reset_checker
    wait (core_check_call);
    check_after_core_reset_body(core_check_what);
    core_check_call = 1'b0;
  end

  task automatic check_after_core_reset(string what);
    core_check_what = what;
    core_check_call = 1'b1;
    wait (!core_check_call);
  endtask

  // BACKGROUND TRAFFIC
  bit traffic_stop = 1'b0;
  bit traffic_running = 1'b0;

  // Firmware loop of random register work. Its outcomes are not judged, only the ports and protocols.
  task automatic background_traffic();
    logic [31:0] value;
    logic [3:0] code;
    bytes_t frame;

    traffic_running = 1'b1;
    while (!traffic_stop) begin
      code = STATUS_OK;
      case ($urandom_range(0, 7))
        0, 1: if (rx_queue.size() == 0) begin
          frame = {};
          repeat ($urandom_range(8, 160))
            frame.push_back(8'($urandom()));
          queue_frame(frame);
        end
        2: begin
          read_register(ADDR_RX_STATUS, value);
          if (value[1:0] != 0)
            write_register(ADDR_RX_RELEASE, {30'h0, value[1:0]});
        end
        3: write_register(ADDR_TX_SEND, {15'h0, 1'b1, 3'h0, 13'(tx_reference.size())});
        4: begin
          write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd256});
          write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
          issue(command_word(OP_PKA_SIGN, 1'b0, 1'b0, 2'd0, 4'd0), code);
        end
        5: begin
          issue(command_word(OP_HASH_INIT, 1'b0, 1'b0, 2'd0, 4'd1), code);
          write_register(ADDR_ARG0, {3'h0, 13'd64, 4'h0, 12'd0});
          issue(command_word(OP_HASH_UPDATE, 1'b0, 1'b0, 2'd3, 4'd1), code);
        end
        6: issue(command_word(OP_DERIVE_HS, 1'b1, 1'b0, 2'd0, 4'd0), code);
        default: begin
          write_register(ADDR_ARG2, {20'h0, key_reference_slot, key_reference_stream});
          issue(command_word(OP_KEY_PUSH, 1'b0, 1'b0, 2'd0, 4'd0), code);
        end
      endcase
      if (code > 4'd7)
        error($sformatf("ISSUE code %0d is not defined", code));
    end
    traffic_running = 1'b0;
  endtask

  task automatic prepare_traffic();
    bytes_t frame;

    for (int i = 0; i < 40; i++)
      frame.push_back(8'(8'h31 * i + 8'h17));
    select_window(0, 1);
    write_window(ADDR_TX_WIN, 0, frame);
    select_window(0, 0);
    tx_reference = frame[0:36];
    tx_use_reference = 1'b1;
  endtask

  // Lets queued work end: banks released, accelerator answered, transmit and push lanes idle
  task automatic drain_traffic(string what);
    logic [31:0] value;
    longint start;

    traffic_stop = 1'b1;
    while (traffic_running)
      @(posedge clk_reg);
    traffic_stop = 1'b0;
    start = core_cycle;
    while (rx_queue.size() != 0 || rx_valid) begin
      write_register(ADDR_RX_RELEASE, 32'h3);
      if (core_cycle - start > wait_cycles)
        fatal({what, ": the receive stream never drained"});
    end
    wait_accelerator_idle(what);
    poll_register(ADDR_STATUS, 32'h0, 32'h3E, 3000, {what, ", lanes idle"}, value);
    poll_register(ADDR_TX_STATUS, 32'h0, 32'h3, 3000, {what, ", transmit idle"}, value);
    repeat (40) @(posedge clk_key);
    if (key_beat != 0)
      error($sformatf("%s: key frame left at beat %0d", what, key_beat));
    release_receive_banks();
    write_register(ADDR_IRQ_STATUS, 32'h3FF);
  endtask

  // Traffic, then the given resets at a random cycle, then a check that the engine works
  task automatic reset_in_traffic_body(bit core, bit register_side, bit key, bit staggered, string what);
    int frames_before;
    int transmitted;
    int received;
    int requests;

    phase = what;
    frames_before = key_frames;
    transmitted = tx_frames;
    received = rx_taken;
    requests = pka_requests_done;
    fork
      background_traffic();
      begin
        repeat ($urandom_range(300, 3000)) @(posedge clk_core);
        #(within_cycle(core_period));
        if (staggered)
          hold_resets_staggered(core, register_side, key);
        else
          hold_resets(core, register_side, key);
        repeat ($urandom_range(0, 300)) @(posedge clk_core);
        traffic_stop = 1'b1;
      end
    join
    drain_traffic(what);
    $display("%s: %0d receive beats, %0d transmit frames, %0d accelerator requests, %0d key frames", what,
             rx_taken - received, tx_frames - transmitted, pka_requests_done - requests, key_frames - frames_before);

    if (core) begin
      check_after_core_reset(what);
    end else begin
      expect_register(ADDR_VERSION, 32'h5A, 32'hFF, {what, ", VERSION kept"});
      expect_register(ADDR_SLOTS, 32'(slot_loaded), 32'h1, {what, ", slot kept"});
    end
    wait_engine_ready({what, ", engine ready"});
    exchange_frames(what);
    if (!slot_loaded)
      load_slot(0);
    push_slot(0, 8'h3C, 4'h5, {what, ", key push"});
    write_register(ADDR_VERSION, 32'h5A);
  endtask

  bit traffic_call = 1'b0;
  bit [2:0] traffic_resets = '0;
  bit traffic_staggered = 1'b0;
  string traffic_what = "";

  initial forever begin : traffic_runner
    wait (traffic_call);
    reset_in_traffic_body(traffic_resets[0], traffic_resets[1], traffic_resets[2], traffic_staggered, traffic_what);
    traffic_call = 1'b0;
  end

  task automatic reset_in_traffic(bit core, bit register_side, bit key, bit staggered, string what);
    traffic_resets = {key, register_side, core};
    traffic_staggered = staggered;
    traffic_what = what;
    traffic_call = 1'b1;
    wait (!traffic_call);
  endtask

  // REGISTER ACCESS CUT BY A RESET
  // The reset falls at every clk_core step from the request to past the release of the acknowledge.
  task automatic sweep_register_access(bit core, string what);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] seen;
    logic [31:0] reset_value;
    logic [11:0] address;
    bit done;
    bit abort;
    int steps;
    realtime start;
    realtime asserted;
    int dropped;
    int across;

    write_register(ADDR_ARG0, 32'h0);
    start = $realtime;
    read_register(ADDR_ID, seen);
    steps = int'(($realtime - start) / core_period) + 4;
    dropped = 0;
    across = 0;
    for (int write = 0; write < 2; write++)
      for (int position = 0; position < steps; position++) begin
        phase = $sformatf("%s, %s cut at step %0d", what, write ? "write" : "read", position);
        abort = !core && position % 2 == 0;
        address = write ? ADDR_IRQ_ENABLE : (position % 3 == 0 ? ADDR_ID : ADDR_VERSION);
        reset_value = write ? 32'h0 : (address == ADDR_ID ? ID_VALUE : VERSION_RESET);
        old_value = write ? 32'(position % 2 ? 10'h2AA : 10'h155) : (address == ADDR_ID ? ID_VALUE : 32'hA5);
        new_value = {22'h0, ~old_value[9:0]};
        if (address != ADDR_ID)
          write_register(address, old_value);

        fork
          reg_access(1'(write), address, new_value, abort, seen, done);
          begin
            wait (reg_req);
            #(position * core_period + within_cycle(core_period));
            asserted = $realtime;
            hold_resets(core, !core, 1'b0);
          end
        join
        if (!done)
          dropped++;
        else if (access_acknowledged > asserted)
          across++;

        // read cut
        if (!write && done && seen != old_value && !(core && seen == reset_value))
          error($sformatf("read of %03x cut by the reset returned %08x", address, seen));

        // write cut, read in the first cycle after the reset
        read_register(address, seen);
        if (write) begin
          if (!(seen[9:0] == new_value[9:0] || (!done || core) && seen[9:0] == (core ? reset_value[9:0] : old_value[9:0])))
            error($sformatf("IRQ_ENABLE reads %03x after a write of %03x over %03x was cut%s", seen[9:0], new_value[9:0],
                            core ? reset_value[9:0] : old_value[9:0], done ? " after its acknowledge" : ""));
        end else if (seen[7:0] != (core && address != ADDR_ID ? reset_value[7:0] : old_value[7:0])) begin
          error($sformatf("register %03x reads %08x after a cut read", address, seen));
        end

        // no stray access
        expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a cut access");
        expect_register(ADDR_VERSION, core ? VERSION_RESET : (address == ADDR_VERSION ? old_value : 32'hA5), 32'hFF,
                        "VERSION after a cut access");
        expect_register(ADDR_ARG0, 32'h0, 32'hFFFF_FFFF, "ARG0 after a cut access");
      end
    $display("%s: %0d reads and %0d writes cut, %0d dropped by the master, %0d acknowledged after the reset", what, steps,
             steps, dropped, across);
  endtask

  // KEY FRAME CUT BY A RESET
  // The reset falls at each clk_key cycle from the push command to past the end of its frame.
  task automatic sweep_key_frame(bit core, int first, int last, string what);
    int frames_before;
    int dropped_before;
    bit started;
    logic [31:0] value;
    logic [3:0] code;
    int whole;
    int cut;
    int finished;

    whole = 0;
    cut = 0;
    finished = 0;
    for (int position = first; position <= last; position++) begin
      phase = $sformatf("%s, reset at key cycle %0d", what, position);
      if (core && !slot_loaded)
        load_slot(0);
      frames_before = key_frames;
      dropped_before = key_frames_dropped;
      key_started = 1'b0;
      fork
        start_push(0, 8'(8'h40 + position), 4'(position));
        begin
          @(posedge clk_reg);
          while (!(reg_req && reg_addr == ADDR_CMD))
            @(posedge clk_reg);
          repeat (position) @(posedge clk_key);
          #(within_cycle(16.0));
          started = key_started;
          hold_resets(core, 1'b0, !core);
        end
      join
      poll_register(ADDR_PUSH_RESULT, 32'h0, 32'h1, 200, "push lane free after the reset", value);
      if (!core && value[7:0] != 8'h02)
        error($sformatf("PUSH_RESULT %02x after a key reset, expected done with OK", value[7:0]));
      repeat (4 * KEY_FRAME_BEATS) @(posedge clk_key);

      if (key_frames - frames_before > 1)
        error($sformatf("%0d key frames from one push", key_frames - frames_before));
      if (core && started && key_frames == frames_before)
        error("a key frame started before the core reset was not finished");
      if (key_beat != 0)
        error($sformatf("key frame left at beat %0d", key_beat));
      whole += key_frames - frames_before;
      cut += key_frames_dropped - dropped_before;
      finished += core && started && key_frames != frames_before;

      // first push after the reset
      if (core) begin
        check_after_core_reset(phase);
        issue(command_word(OP_KEY_PUSH, 1'b0, 1'b0, 2'd0, 4'd0), code);
        if (code != STATUS_NO_KEY)
          error($sformatf("push of a slot cleared by the core reset gave ISSUE %0d, expected NO_KEY", code));
        load_slot(0);
      end
      push_slot(0, 8'h5C, 4'hA, "push after the reset");
    end
    $display("%s: %0d resets, %0d frames whole, %0d cut in flight, %0d started before the reset and finished", what,
             last - first + 1, whole, cut, finished);
  endtask

  // KEY UPDATE CUT BY A CORE RESET
  // The reset falls at each clk_core cycle of a window after the command write, which covers the copy of the
  // current key into the previous one. The direction is keyed again before each cut. After the sweep nothing
  // of the cut key update may survive: no key or previous key is valid, so the next key update is NO_KEY.
  task automatic sweep_key_update(int first, int last, string what);
    logic [31:0] command;
    logic [3:0] code;

    command = command_word(OP_KEY_UPDATE, 1'b0, 1'b0, 2'd0, 4'd0);
    for (int position = first; position <= last; position++) begin
      phase = $sformatf("%s, reset at core cycle %0d", what, position);
      load_slot(0);
      fork
        write_register(ADDR_CMD, command);
        begin
          wait (reg_req && reg_addr == ADDR_CMD);
          repeat (position) @(posedge clk_core);
          #(within_cycle(core_period));
          hold_resets(1'b1, 1'b0, 1'b0);
        end
      join
      wait_engine_ready(phase);
      expect_register(ADDR_SLOTS, 32'h0, 32'hFF, {phase, ", SLOTS after the reset"});
      issue(command, code);
      if (code != STATUS_NO_KEY)
        error($sformatf("key update of a direction without a key gave ISSUE %0d, expected NO_KEY", code));
    end
    slot_loaded = 1'b0;
    $display("%s: %0d resets", what, last - first + 1);
  endtask

  // TRANSFERS CUT WITH BOTH PORT REGISTERS FULL
  // Ready is held low until the port has loaded its first beats and is then released, so that the first beat
  // is taken on edge 0. From an offset of two on, ready is low again on edge offset-1 alone, so that the port
  // holds two beats when the reset falls between edges offset-1 and offset.
  task automatic port_edges(bit key_side, int count);
    repeat (count)
      if (key_side)
        @(posedge clk_key);
      else
        @(posedge clk_core);
  endtask

  function automatic void pull_ready_low(bit key_side, bit low);
    if (key_side)
      key_ready_low = low;
    else
      request_ready_low = low;
  endfunction

  task automatic wait_port_loaded(bit key_side, string what);
    longint start;

    start = core_cycle;
    while (!(key_side ? key_valid : pka_req_valid)) begin
      @(posedge clk_core);
      if (core_cycle - start > 2000)
        fatal($sformatf("%s: %s never rose", what, key_side ? "key_valid" : "pka_req_valid"));
    end
    port_edges(key_side, 8);
  endtask

  task automatic wait_cut(bit key_side, int offset);
    port_edges(key_side, 1);
    #0.1;
    pull_ready_low(key_side, 1'b0);
    if (offset >= 2) begin
      port_edges(key_side, offset - 1);
      #0.1;
      pull_ready_low(key_side, 1'b1);
      port_edges(key_side, 1);
      #0.1;
      pull_ready_low(key_side, 1'b0);
      port_edges(key_side, 1);
    end else begin
      port_edges(key_side, offset + 1);
    end
    #(within_cycle(key_side ? 16.0 : core_period));
  endtask

  task automatic start_ecdhe();
    write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
    expect_request(8'd1, peer_key);
    write_register(ADDR_CMD, command_word(OP_PKA_ECDHE, 1'b0, 1'b0, 2'd0, 4'd0));
  endtask

  task automatic wait_frames_until(int count, string what);
    longint start;

    start = key_cycle;
    while (key_frames < count || key_expected.size() != 0) begin
      @(posedge clk_key);
      if (key_cycle - start > 1000) begin
        error($sformatf("%s: key frames %0d of %0d, %0d expected beats left", what, key_frames, count,
                        key_expected.size()));
        key_expected.delete();
        return;
      end
    end
  endtask

  // An ECDHE request is cut by a core reset at each edge of its transfer. The peer key of the next request
  // is offered while the reset is held, so that the engine takes it from the first cycle after the reset.
  task automatic sweep_request_cut(int first, int last, string what);
    logic [31:0] value;
    int requests_before;
    int finished;

    finished = 0;
    ready_held = 1'b1;
    pka_strict = 1'b1;
    release_receive_banks();
    receive_frame(peer_key, 0, {what, ", peer key"});
    for (int offset = first; offset <= last; offset++) begin
      phase = $sformatf("%s, reset at request edge %0d", what, offset);
      request_ready_low = 1'b1;
      requests_before = pka_requests_done;
      start_ecdhe();
      wait_port_loaded(1'b0, phase);
      wait_cut(1'b0, offset);
      fork
        hold_resets(1'b1, 1'b0, 1'b0);
        begin
          #1.0;
          queue_frame(peer_key);
        end
      join
      finished += pka_requests_done - requests_before;

      // next request
      wait_engine_ready(phase);
      wait_receive_idle(phase);
      poll_register(ADDR_RX_STATUS, 32'h1, 32'h1, 200, {phase, ", peer key in rx0"}, value);
      start_ecdhe();
      poll_register(ADDR_PKA_RESULT, 32'h2, 32'h3, 3000, {phase, ", PKA_ECDHE after the reset done"}, value);
      if (value[7:4] != STATUS_OK)
        error($sformatf("%s: PKA_ECDHE after the reset gave status %0d", phase, value[7:4]));
      wait_accelerator_idle(phase);
    end
    request_ready_low = 1'b0;
    pka_strict = 1'b0;
    ready_held = 1'b0;
    slot_loaded = 1'b0;
    $display("%s: %0d resets, %0d requests finished before the reset", what, last - first + 1, finished);
  endtask

  // Frame A waits at the key port, and for a key reset frame B is queued behind it. A core reset alone must
  // let A finish whole. A key reset drops A in flight and discards B, and the push issued at once after it
  // gives one whole frame. With all resets, an ECDHE request also waits with both of its registers full.
  task automatic sweep_key_cut(bit core, bit key, int first, int last, string what);
    logic [31:0] value;
    int frames_before;
    int frames_at_reset;
    int dropped_before;
    int whole;
    int cut;

    whole = 0;
    cut = 0;
    ready_held = 1'b1;
    key_strict = 1'b1;
    pka_strict = 1'b1;
    slot_windows = 1'b0;
    for (int offset = first; offset <= last; offset++) begin
      phase = $sformatf("%s, reset at key edge %0d", what, offset);
      if (!slot_loaded) begin
        wait_engine_ready(phase);
        load_slot(0);
      end
      frames_before = key_frames;
      dropped_before = key_frames_dropped;

      // frames and request waiting at their ports
      key_ready_low = 1'b1;
      expect_key_frame(8'(8'h60 + offset), 4'(offset));
      start_push(0, 8'(8'h60 + offset), 4'(offset));
      poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, {phase, ", first push done"}, value);
      if (key) begin
        expect_key_frame(8'(8'hA0 + offset), 4'(~offset));
        start_push(0, 8'(8'hA0 + offset), 4'(~offset));
        poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, {phase, ", second push done"}, value);
      end
      if (core && key) begin
        receive_frame(peer_key, 0, {phase, ", peer key"});
        request_ready_low = 1'b1;
        start_ecdhe();
        wait_port_loaded(1'b0, phase);
      end
      wait_port_loaded(1'b1, phase);

      wait_cut(1'b1, offset);
      hold_resets(core, core && key, key);
      request_ready_low = 1'b0;
      frames_at_reset = key_frames;
      whole += frames_at_reset - frames_before;
      cut += key_frames_dropped - dropped_before;
      if (core)
        slot_loaded = 1'b0;

      if (key) begin
        if (core) begin
          wait_engine_ready(phase);
          load_slot(0);
        end
        expect_key_frame(8'h5C, 4'hA);
        push_slot(0, 8'h5C, 4'hA, {phase, ", push after the reset"});
        repeat (4 * KEY_FRAME_BEATS) @(posedge clk_key);
        if (key_frames != frames_at_reset + 1)
          error($sformatf("%s: %0d key frames after the reset, expected only the one pushed after it", phase,
                          key_frames - frames_at_reset));
      end else begin
        wait_frames_until(frames_before + 1, {phase, ", frame finished over the core reset"});
        repeat (4 * KEY_FRAME_BEATS) @(posedge clk_key);
        if (key_frames != frames_before + 1)
          error($sformatf("%s: %0d key frames from one push", phase, key_frames - frames_before));
      end
      if (key_beat != 0)
        error($sformatf("%s: key frame left at beat %0d", phase, key_beat));
    end
    key_ready_low = 1'b0;
    key_strict = 1'b0;
    pka_strict = 1'b0;
    ready_held = 1'b0;
    slot_windows = 1'b1;
    $display("%s: %0d resets, %0d frames whole before the reset, %0d cut in flight", what, last - first + 1, whole,
             cut);
  endtask

  // HELD-READY PORT TIMING
  // Requests of each operation and several key frames pass with both ready inputs high and nothing else
  // running, each checked beat by beat.
  task automatic time_ports();
    bytes_t digest;
    bytes_t signature;
    logic [31:0] value;

    phase = "held-ready port timing";
    ready_held = 1'b1;
    pka_strict = 1'b1;
    key_strict = 1'b1;
    timing_window = 1'b1;
    load_slot(0);

    // signature request
    run_command(command_word(OP_SIGN_DIGEST, 1'b0, 1'b0, 2'd0, 4'd1), ADDR_SHA_RESULT, "SIGN_DIGEST");
    digest = signing_digest(transcript, "requester-finish signing");
    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
    expect_request(8'd2, digest);
    run_command(command_word(OP_PKA_SIGN, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_SIGN");

    // verify request
    for (int i = 0; i < 96; i++)
      signature.push_back(8'(8'hE1 * i + 8'h2B));
    receive_frame(signature, 0, "signature frame");
    write_register(ADDR_ARG0, {3'h0, 13'd96, 4'h0, 12'd0});
    expect_request(8'd3, {digest, signature});
    run_command(command_word(OP_PKA_VERIFY, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_VERIFY");
    release_receive_banks();

    // Each push is issued as soon as the previous one is in the FIFO, so frames also leave back to back
    for (int frame = 0; frame < 4; frame++) begin
      expect_key_frame(8'(8'h90 + frame), 4'(frame + 6));
      start_push(0, 8'(8'h90 + frame), 4'(frame + 6));
      poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, $sformatf("timed push %0d done", frame), value);
    end
    wait_key_frames(0, phase);
    wait_accelerator_idle(phase);
    timing_window = 1'b0;
    key_strict = 1'b0;
    pka_strict = 1'b0;
    ready_held = 1'b0;

    show_port_timing(phase);
    for (int op = 1; op <= 3; op++)
      if (requests_timed[op] == 0)
        error($sformatf("no held-ready request of operation %0d was timed", op));
    if (frames_timed < 4)
      error($sformatf("%0d of 4 held-ready key frames were timed", frames_timed));
    $display("FIGURE pka_req_cycles_per_beat %0.3f", request_worst);
    $display("FIGURE key_cycles_per_beat %0.3f", frame_worst);
  endtask

  // DIRECTED RUNS
  // A frame that starts in the cycle after the second bank fills is held in
  // the engine and goes to the first bank released, here rx1.
  task automatic check_held_frame();
    bytes_t first;
    bytes_t second;
    bytes_t held;
    bytes_t seen;
    logic [31:0] value;

    phase = "held receive frame";
    repeat (21) first.push_back(8'($urandom()));
    repeat (29) second.push_back(8'($urandom()));
    repeat (37) held.push_back(8'($urandom()));
    queue_frame(first);
    queue_frame(second);
    queue_frame(held);
    poll_register(ADDR_RX_STATUS, 32'h3, 32'h3, 200, "both banks full", value);
    repeat (20) @(posedge clk_core);
    if (rx_queue.size() != (held.size() + 7) / 8 - 1)
      error($sformatf("%0d beats of the held frame still queued", rx_queue.size()));
    write_register(ADDR_RX_RELEASE, 32'h2);
    wait_receive_idle(phase);
    poll_register(ADDR_RX_STATUS, 32'h3, 32'h3, 200, "held frame in rx1", value);
    expect_register(ADDR_RX0_LEN, 32'(first.size()), 32'h1FFF, "rx0 length");
    expect_register(ADDR_RX0_LEN + 12'd1, 32'(held.size()), 32'h1FFF, "held frame length");
    select_window(1, 0);
    read_window(ADDR_RX_WIN, 0, (held.size() + 7) / 8, seen);
    foreach (held[i])
      if (seen[i] !== held[i])
        error($sformatf("held frame byte %0d is %h, expected %h", i, seen[i], held[i]));
    select_window(0, 0);
    release_receive_banks();
  endtask

  task automatic test_reset_core();
    bytes_t pattern;
    bytes_t seen;
    bytes_t frame;
    int taken;

    time_ports();
    check_held_frame();
    phase = "core reset, first use";
    load_slot(0);
    push_slot(0, 8'h11, 4'h1, "first push");
    write_register(ADDR_VERSION, 32'h5A);
    sweep_register_access(1'b1, "core reset, register access");
    wait_engine_ready(phase);
    sweep_key_update(KEY_UPDATE_FIRST, KEY_UPDATE_LAST, "core reset, key update");

    // stale accelerator response, offered in the first cycle after the reset
    phase = "core reset, stale accelerator response";
    for (int i = 0; i < 96; i++)
      pattern.push_back(8'(8'hC3 ^ i));
    select_window(0, 0);
    write_window(ADDR_TX_WIN, 0, pattern);
    pka_hold = 1'b1;
    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
    write_register(ADDR_CMD, command_word(OP_PKA_SIGN, 1'b0, 1'b0, 2'd0, 4'd0));
    while (pka_responses.size() == 0)
      @(posedge clk_core);
    @(posedge clk_core);
    #(within_cycle(core_period));
    rst_core_n = 1'b0;
    #(RESET_NS);
    @(negedge clk_core);
    foreach (pka_responses[i])
      pka_responses[i].not_before = 0;
    pka_hold = 1'b0;
    rst_core_n = 1'b1;
    wait_accelerator_idle(phase);
    expect_register(ADDR_IRQ_STATUS, 32'(1 << IRQ_PKA_DISCARD), 32'(1 << IRQ_PKA_DISCARD), "PKA_DISCARD raised");
    expect_register(ADDR_STATUS, 32'h0, 32'h28, "no request outstanding");
    read_window(ADDR_TX_WIN, 0, 12, seen);
    compare_bytes(seen, pattern, "tx0 after a discarded response");
    wait_engine_ready(phase);
    write_register(ADDR_ARG1, {3'h0, 13'd96, 4'h0, 12'd0});
    write_register(ADDR_ARG2, {18'h0, 2'd2, 12'h0});
    run_command(command_word(OP_PKA_SIGN, 1'b0, 1'b0, 2'd0, 4'd0), ADDR_PKA_RESULT, "PKA_SIGN after the reset");
    pattern = {};
    for (int i = 0; i < 96; i++)
      pattern.push_back(8'(8'h5A + 3 * i));
    read_window(ADDR_TX_WIN, 0, 12, seen);
    compare_bytes(seen, pattern, "signature in tx0");

    // receive beat in the first cycle after the reset
    phase = "core reset, first receive beat";
    rx_flush_in_reset = 1'b1;
    for (int i = 0; i < 30; i++)
      frame.push_back(8'($urandom()));
    taken = rx_taken;
    queue_frame(frame);
    while (rx_taken < taken + 2)
      @(posedge clk_core);
    #(within_cycle(core_period));
    rst_core_n = 1'b0;
    #(RESET_NS);
    rx_flush_in_reset = 1'b0;
    queue_frame(frame);
    rst_core_n = 1'b1;
    check_after_core_reset(phase);
    wait_receive_idle(phase);
    expect_register(ADDR_RX_STATUS, 32'h1, 32'h3, "first frame after the reset in rx0");
    expect_register(ADDR_RX0_LEN, 32'd30, 32'h1FFF, "first frame length");
    select_window(0, 0);
    read_window(ADDR_RX_WIN, 0, 4, seen);
    compare_bytes(seen, frame, "first frame after the reset");
    release_receive_banks();

    // mid-traffic
    prepare_traffic();
    load_slot(0);
    rx_flush_in_reset = 1'b1;
    for (int round = 0; round < 3; round++)
      reset_in_traffic(1'b1, 1'b0, 1'b0, 1'b0, $sformatf("core reset in traffic, round %0d", round));
    rx_flush_in_reset = 1'b0;

    // key frame cut on the core side
    key_ready_always = 1'b1;
    sweep_key_frame(1'b1, 0, 30, "core reset, key frame");

    // both port registers full
    sweep_request_cut(0, 45, "core reset, request with both registers full");
    sweep_key_cut(1'b1, 1'b0, 0, 21, "core reset, key frame with both registers full");
    wait_accelerator_idle("end of the core reset sweeps");
  endtask

  task automatic test_reset_reg();
    bytes_t frame;

    phase = "register reset, first use";
    load_slot(0);
    push_slot(0, 8'h22, 4'h2, "first push");
    write_register(ADDR_VERSION, 32'hA5);
    sweep_register_access(1'b0, "register reset, register access");

    // interrupt level comes back after the reset
    phase = "register reset, interrupt";
    release_receive_banks();
    for (int i = 0; i < 12; i++)
      frame.push_back(8'(i));
    receive_frame(frame, 0, phase);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    repeat (10) @(posedge clk_reg);
    if (!reg_irq)
      error("reg_irq low with RX0 raised and enabled");
    @(posedge clk_reg);
    #(within_cycle(20.0));
    hold_resets(1'b0, 1'b1, 1'b0);
    repeat (10) @(posedge clk_reg);
    if (!reg_irq)
      error("reg_irq did not return after the register reset");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    repeat (10) @(posedge clk_reg);
    if (reg_irq)
      error("reg_irq still high after RX0 was cleared");
    write_register(ADDR_IRQ_ENABLE, 32'h0);
    expect_register(ADDR_SLOTS, 32'h1, 32'h1, "slot kept over the register reset");
    release_receive_banks();

    // mid-traffic
    prepare_traffic();
    write_register(ADDR_VERSION, 32'h5A);
    for (int round = 0; round < 4; round++)
      reset_in_traffic(1'b0, 1'b1, 1'b0, 1'b0, $sformatf("register reset in traffic, round %0d", round));
  endtask

  task automatic test_reset_key();
    logic [31:0] value;
    int frames_before;

    phase = "key reset, first use";
    load_slot(0);
    push_slot(0, 8'h33, 4'h3, "first push");
    write_register(ADDR_VERSION, 32'h5A);
    sweep_key_frame(1'b0, 0, 40, "key reset, key frame");
    sweep_key_cut(1'b0, 1'b1, 0, 31, "key reset, key frames with both registers full");

    // pushes queued during the reset, then the first cycle after it
    phase = "key reset, push during the reset";
    key_ready_always = 1'b1;
    frames_before = key_frames;
    fork
      hold_resets(1'b0, 1'b0, 1'b1);
      start_push(0, 8'h77, 4'h7);
    join
    poll_register(ADDR_PUSH_RESULT, 32'h2, 32'h3, 200, "push during the key reset done", value);
    repeat (4 * KEY_FRAME_BEATS) @(posedge clk_key);
    if (key_frames - frames_before > 1)
      error("one push gave more than one key frame");
    push_slot(0, 8'h78, 4'h8, "push after the key reset");
    key_ready_always = 1'b0;

    // mid-traffic
    prepare_traffic();
    for (int round = 0; round < 4; round++)
      reset_in_traffic(1'b0, 1'b0, 1'b1, 1'b0, $sformatf("key reset in traffic, round %0d", round));
  endtask

  task automatic test_reset_all();
    int choice;

    phase = "all resets, first use";
    load_slot(0);
    push_slot(0, 8'h44, 4'h4, "first push");
    prepare_traffic();
    write_register(ADDR_VERSION, 32'h5A);
    rx_flush_in_reset = 1'b1;
    reset_in_traffic(1'b1, 1'b1, 1'b1, 1'b0, "all resets together");
    for (int round = 0; round < 10; round++) begin
      choice = $urandom_range(1, 7);
      reset_in_traffic(choice[0], choice[1], choice[2], 1'b1,
                       $sformatf("resets in traffic, round %0d (core %0d, register %0d, key %0d)", round, choice[0],
                                 choice[1], choice[2]));
    end
    sweep_key_cut(1'b1, 1'b1, 0, 21, "all resets, key frames and request with both registers full");
    wait_accelerator_idle("end of the all-reset sweep");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("wait_cycles=%d", wait_cycles));
    void'($urandom(seed));
    foreach (marks[i])
      marks[i] = 0;
    foreach (key_reference[i])
      key_reference[i] = '0;
    if (test_name == "")
      fatal("no +test=NAME given");
    directed = test_name.substr(0, 5) == "reset_";

    // power-on reset
    #1.0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    rst_key_n = 1'b0;
    #(RESET_NS / 2.0);
    checks_on = 1'b1;
    #(RESET_NS / 2.0);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    rst_key_n = 1'b1;

    if (directed) begin
      prepare_session_data();
      wait_engine_ready("engine ready after power-on");
      case (test_name)
        "reset_core": test_reset_core();
        "reset_reg": test_reset_reg();
        "reset_key": test_reset_key();
        "reset_all": test_reset_all();
        default: fatal($sformatf("no directed run %s", test_name));
      endcase
      phase = "end";
      repeat (100) @(posedge clk_core);
    end else begin
      timing_window = stall_percent == 0;
      run_script(test_name);
      if (stall_percent == 0)
        show_port_timing("held-ready port timing");
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
