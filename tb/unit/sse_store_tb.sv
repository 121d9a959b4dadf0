// Unit testbench for the store arbiters, sweep and scan protection.
`timescale 1ns/1ps

module sse_store_tb;

  localparam int AGENTS = 6;            // 0..3 key store, 4..5 context store
  localparam int MAX_WAIT = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic sweep_done;

  always #5 clk = !clk;

  logic [AGENTS-1:0]       req;
  logic [AGENTS-1:0]       write;
  logic [AGENTS-1:0][7:0]  addr;
  logic [AGENTS-1:0][63:0] wdata;
  logic [AGENTS-1:0]       lock;
  logic [AGENTS-1:0]       gnt;
  logic [AGENTS-1:0]       rvalid;
  logic [AGENTS-1:0][63:0] rdata;

  sse_store dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sweep_done (sweep_done),
    .ks0_req (req[0]), .ks0_write (write[0]), .ks0_addr (addr[0]), .ks0_wdata (wdata[0]),
    .ks0_lock (lock[0]), .ks0_gnt (gnt[0]), .ks0_rvalid (rvalid[0]), .ks0_rdata (rdata[0]),
    .ks1_req (req[1]), .ks1_write (write[1]), .ks1_addr (addr[1]), .ks1_wdata (wdata[1]),
    .ks1_lock (lock[1]), .ks1_gnt (gnt[1]), .ks1_rvalid (rvalid[1]), .ks1_rdata (rdata[1]),
    .ks2_req (req[2]), .ks2_write (write[2]), .ks2_addr (addr[2]), .ks2_wdata (wdata[2]),
    .ks2_lock (lock[2]), .ks2_gnt (gnt[2]), .ks2_rvalid (rvalid[2]), .ks2_rdata (rdata[2]),
    .ks3_req (req[3]), .ks3_write (write[3]), .ks3_addr (addr[3]), .ks3_wdata (wdata[3]),
    .ks3_lock (lock[3]), .ks3_gnt (gnt[3]), .ks3_rvalid (rvalid[3]), .ks3_rdata (rdata[3]),
    .cs0_req (req[4]), .cs0_write (write[4]), .cs0_addr (addr[4]), .cs0_wdata (wdata[4]),
    .cs0_lock (lock[4]), .cs0_gnt (gnt[4]), .cs0_rvalid (rvalid[4]), .cs0_rdata (rdata[4]),
    .cs1_req (req[5]), .cs1_write (write[5]), .cs1_addr (addr[5]), .cs1_wdata (wdata[5]),
    .cs1_lock (lock[5]), .cs1_gnt (gnt[5]), .cs1_rvalid (rvalid[5]), .cs1_rdata (rdata[5])
  );

  // REFERENCE MODEL
  logic [63:0] key_model [256];
  logic [63:0] ctx_model [256];
  typedef struct {
    int          agent;
    longint      due;
    logic [63:0] data;
  } read_t;

  read_t       expected [$];
  longint      cycle = 0;
  int          errors = 0;
  int          grants [AGENTS];
  int          urgent_grants = 0;
  int          group_count = 0;

  function automatic bit is_staging(int agent, logic [7:0] address);
    if (agent == 2)
      return (address >= 8'h42 && address <= 8'h47) || (address >= 8'hB2 && address <= 8'hB7);
    if (agent == 5)
      return address >= 8'hB0 && address <= 8'hC7;
    return 1'b0;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors < 20) $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // TRAFFIC
  bit          traffic = 1'b0;
  int          group_left [AGENTS];
  int          waited [AGENTS];
  int          owner [2];               // held group per store, -1 none

  function automatic int store_of(int agent);
    return agent < 4 ? 0 : 1;
  endfunction

  task automatic new_request(int agent);
    int choice;
    choice = $urandom_range(0, 99);
    req[agent] <= 1'b0;
    lock[agent] <= 1'b0;
    write[agent] <= 1'b0;
    group_left[agent] = 0;
    if (!traffic || choice < 30) return;
    req[agent] <= 1'b1;
    wdata[agent] <= {$urandom, $urandom};
    if ((agent == 2 || agent == 5) && choice < 55) begin
      write[agent] <= 1'b1;
      if (agent == 2)
        addr[agent] <= 8'($urandom_range(0, 1) * 8'h70 + 8'h42 + $urandom_range(0, 5));
      else
        addr[agent] <= 8'(8'hB0 + $urandom_range(0, 23));
    end else if (choice < 70 && agent != 2 && agent != 5) begin
      group_left[agent] = 8;
      lock[agent] <= 1'b1;
      write[agent] <= 1'($urandom_range(0, 1));
      addr[agent] <= 8'($urandom_range(0, 31) * 8);
    end else begin
      write[agent] <= 1'($urandom_range(0, 1));
      addr[agent] <= 8'($urandom_range(0, 255));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int agent = 0; agent < AGENTS; agent++) begin
        req[agent] <= 1'b0;
        lock[agent] <= 1'b0;
        write[agent] <= 1'b0;
        addr[agent] <= '0;
        wdata[agent] <= '0;
        group_left[agent] = 0;
        waited[agent] = 0;
      end
    end else begin
      for (int agent = 0; agent < AGENTS; agent++) begin
        if (req[agent] && gnt[agent]) begin
          waited[agent] = 0;
          if (group_left[agent] > 1) begin
            group_left[agent]--;
            addr[agent] <= addr[agent] + 8'd1;
            wdata[agent] <= {$urandom, $urandom};
            if (group_left[agent] == 1) lock[agent] <= 1'b0;
          end else begin
            new_request(agent);
          end
        end else if (req[agent] && sweep_done) begin
          waited[agent]++;
          if (waited[agent] > MAX_WAIT) fail($sformatf("agent %0d starved", agent));
        end else if (!req[agent]) begin
          new_request(agent);
        end
      end
    end
  end

  // MONITOR
  logic [AGENTS-1:0] returned;
  int                staging_wait [AGENTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int store = 0; store < 2; store++) begin
        logic [AGENTS-1:0] store_gnt;
        store_gnt = store == 0 ? (gnt & 6'b001111) : (gnt & 6'b110000);
        if ($countones(store_gnt) > 1) fail("grant not one-hot");
        if (owner[store] >= 0 && !req[owner[store]]) owner[store] = -1;
        for (int agent = 0; agent < AGENTS; agent++) begin
          if (store_of(agent) != store || !gnt[agent]) continue;
          if (!req[agent]) fail($sformatf("grant without request, agent %0d", agent));
          if (!sweep_done) fail("grant during sweep");
          if (owner[store] >= 0 && owner[store] != agent) begin
            if (is_staging(agent, addr[agent]) && write[agent]) urgent_grants++;
            else fail($sformatf("group of agent %0d split by agent %0d", owner[store], agent));
          end else begin
            owner[store] = lock[agent] ? agent : -1;
            if (lock[agent] && group_left[agent] == 8) group_count++;
          end
          grants[agent]++;
          if (write[agent]) begin
            if (!scan_mode) begin
              if (store == 0) key_model[addr[agent]] = wdata[agent];
              else ctx_model[addr[agent]] = wdata[agent];
            end
          end else begin
            read_t entry;
            entry.agent = agent;
            entry.due = cycle + 2;
            if (scan_mode) entry.data = 64'd0;
            else entry.data = store == 0 ? key_model[addr[agent]] : ctx_model[addr[agent]];
            expected.push_back(entry);
          end
        end
      end
      returned = '0;
      while (expected.size() > 0 && expected[0].due == cycle) begin
        read_t entry;
        entry = expected.pop_front();
        returned[entry.agent] = 1'b1;
        if (!rvalid[entry.agent]) fail($sformatf("agent %0d read data missing", entry.agent));
        else if (rdata[entry.agent] !== entry.data)
          fail($sformatf("agent %0d read %h expected %h", entry.agent, rdata[entry.agent], entry.data));
      end
      for (int agent = 0; agent < AGENTS; agent++) begin
        // The port owner is chosen a cycle ahead, so a staging write may wait one cycle.
        if (req[agent] && write[agent] && is_staging(agent, addr[agent]) && sweep_done && !gnt[agent]) begin
          staging_wait[agent]++;
          if (staging_wait[agent] > 1) fail($sformatf("staging write of agent %0d not granted in time", agent));
        end else begin
          staging_wait[agent] = 0;
        end
        if (rvalid[agent] && !returned[agent]) fail($sformatf("unexpected rvalid, agent %0d", agent));
        if (!rvalid[agent] && rdata[agent] !== 64'd0)
          fail($sformatf("agent %0d sees read data outside its return", agent));
      end
    end
  end

  // SEQUENCE
  task automatic reset_core(int hold);
    rst_n <= 1'b0;
    repeat (hold) @(negedge clk);
    for (int word = 0; word < 256; word++) begin
      key_model[word] = 64'd0;
      ctx_model[word] = 64'd0;
    end
    expected.delete();
    owner[0] = -1;
    owner[1] = -1;
    @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic check_sweep;
    int count;
    count = 0;
    while (!sweep_done) begin
      @(posedge clk);
      #1;
      count++;
    end
    if (count != 256) fail($sformatf("sweep took %0d cycles", count));
  endtask

  // stop traffic and let every access finish before scan_mode moves
  task automatic quiesce;
    traffic = 1'b0;
    do @(negedge clk);
    while (req != '0 || expected.size() != 0);
  endtask

  task automatic read_all_zero;
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      force req[0] = 1'b1; force write[0] = 1'b0; force addr[0] = 8'(word); force lock[0] = 1'b0;
      force req[4] = 1'b1; force write[4] = 1'b0; force addr[4] = 8'(word); force lock[4] = 1'b0;
      @(posedge clk);
      #1;
    end
    release req[0]; release write[0]; release addr[0]; release lock[0];
    release req[4]; release write[4]; release addr[4]; release lock[4];
  endtask

  initial begin
    for (int agent = 0; agent < AGENTS; agent++) grants[agent] = 0;
    reset_core(3);
    check_sweep();

    // sweep zeroes both stores
    traffic = 1'b1;
    repeat (3000) @(posedge clk);
    traffic = 1'b0;
    repeat (20) @(posedge clk);
    reset_core(2);
    check_sweep();
    read_all_zero();
    repeat (5) @(posedge clk);

    // random traffic with resets at random points
    for (int round = 0; round < 6; round++) begin
      traffic = 1'b1;
      repeat ($urandom_range(2000, 6000)) @(posedge clk);
      #($urandom_range(0, 9));
      reset_core($urandom_range(1, 4));
      check_sweep();
    end

    // scan mode reads give zero
    repeat (2000) @(posedge clk);
    quiesce();
    scan_mode = 1'b1;
    traffic = 1'b1;
    repeat (500) @(posedge clk);
    quiesce();
    scan_mode = 1'b0;
    traffic = 1'b1;
    repeat (2000) @(posedge clk);
    traffic = 1'b0;
    repeat (20) @(posedge clk);

    for (int agent = 0; agent < AGENTS; agent++)
      if (grants[agent] == 0) fail($sformatf("agent %0d never granted", agent));
    if (urgent_grants == 0) fail("no staging write pre-empted a group");
    $display("grants %0d %0d %0d %0d %0d %0d, groups %0d, pre-empting staging writes %0d",
             grants[0], grants[1], grants[2], grants[3], grants[4], grants[5], group_count,
             urgent_grants);
    if (errors == 0) $display("1 passed, 0 failed");
    else $display("0 passed, 1 failed");
    $finish;
  end

endmodule
