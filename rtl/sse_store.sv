// Key store and context store with their arbiters and the reset sweep.
module sse_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        sweep_done,

  input  logic        ks0_req,
  input  logic        ks0_write,
  input  logic [7:0]  ks0_addr,
  input  logic [63:0] ks0_wdata,
  input  logic        ks0_lock,
  output logic        ks0_gnt,
  output logic        ks0_rvalid,
  output logic [63:0] ks0_rdata,

  input  logic        ks1_req,
  input  logic        ks1_write,
  input  logic [7:0]  ks1_addr,
  input  logic [63:0] ks1_wdata,
  input  logic        ks1_lock,
  output logic        ks1_gnt,
  output logic        ks1_rvalid,
  output logic [63:0] ks1_rdata,

  input  logic        ks2_req,
  input  logic        ks2_write,
  input  logic [7:0]  ks2_addr,
  input  logic [63:0] ks2_wdata,
  input  logic        ks2_lock,
  output logic        ks2_gnt,
  output logic        ks2_rvalid,
  output logic [63:0] ks2_rdata,

  input  logic        ks3_req,
  input  logic        ks3_write,
  input  logic [7:0]  ks3_addr,
  input  logic [63:0] ks3_wdata,
  input  logic        ks3_lock,
  output logic        ks3_gnt,
  output logic        ks3_rvalid,
  output logic [63:0] ks3_rdata,

  input  logic        cs0_req,
  input  logic        cs0_write,
  input  logic [7:0]  cs0_addr,
  input  logic [63:0] cs0_wdata,
  input  logic        cs0_lock,
  output logic        cs0_gnt,
  output logic        cs0_rvalid,
  output logic [63:0] cs0_rdata,

  input  logic        cs1_req,
  input  logic        cs1_write,
  input  logic [7:0]  cs1_addr,
  input  logic [63:0] cs1_wdata,
  input  logic        cs1_lock,
  output logic        cs1_gnt,
  output logic        cs1_rvalid,
  output logic [63:0] cs1_rdata
);

  localparam int KEY_AGENTS = 4;
  localparam int CTX_AGENTS = 2;

  // AGENT BUNDLES
  logic [KEY_AGENTS-1:0]       key_req;
  logic [KEY_AGENTS-1:0]       key_write;
  logic [KEY_AGENTS-1:0][7:0]  key_addr;
  logic [KEY_AGENTS-1:0][63:0] key_wdata;
  logic [KEY_AGENTS-1:0]       key_lock;
  logic [KEY_AGENTS-1:0]       key_urgent;
  logic [KEY_AGENTS-1:0]       key_owner;
  logic [KEY_AGENTS-1:0]       key_gnt;
  logic [CTX_AGENTS-1:0]       ctx_req;
  logic [CTX_AGENTS-1:0]       ctx_write;
  logic [CTX_AGENTS-1:0][7:0]  ctx_addr;
  logic [CTX_AGENTS-1:0][63:0] ctx_wdata;
  logic [CTX_AGENTS-1:0]       ctx_lock;
  logic [CTX_AGENTS-1:0]       ctx_urgent;
  logic [CTX_AGENTS-1:0]       ctx_owner;
  logic [CTX_AGENTS-1:0]       ctx_gnt;

  assign key_req   = {ks3_req, ks2_req, ks1_req, ks0_req};
  assign key_write = {ks3_write, ks2_write, ks1_write, ks0_write};
  assign key_addr  = {ks3_addr, ks2_addr, ks1_addr, ks0_addr};
  assign key_wdata = {ks3_wdata, ks2_wdata, ks1_wdata, ks0_wdata};
  assign key_lock  = {ks3_lock, ks2_lock, ks1_lock, ks0_lock};
  assign ctx_req   = {cs1_req, cs0_req};
  assign ctx_write = {cs1_write, cs0_write};
  assign ctx_addr  = {cs1_addr, cs0_addr};
  assign ctx_wdata = {cs1_wdata, cs0_wdata};
  assign ctx_lock  = {cs1_lock, cs0_lock};

  // Accelerator responses cannot be stalled, so the link's writes into its
  // staging words (key store s*0x70+0x42..0x47, context store 0xB0..0xC7)
  // pre-empt a held group.
  always_comb begin
    key_urgent = '0;
    ctx_urgent = '0;
    key_urgent[2] = ks2_req && ks2_write
                    && ((ks2_addr >= 8'h42 && ks2_addr <= 8'h47)
                        || (ks2_addr >= 8'hB2 && ks2_addr <= 8'hB7));
    ctx_urgent[1] = cs1_req && cs1_write && cs1_addr >= 8'hB0 && cs1_addr <= 8'hC7;
  end

  // SWEEP
  logic       sweeping;
  logic [7:0] sweep_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_addr <= sweep_addr + 8'd1;
      if (sweep_addr == 8'hFF) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // ARBITERS
  sse_store_arbiter #(.AGENTS(KEY_AGENTS)) u_key_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (sweep_done),
    .req    (key_req),
    .lock   (key_lock),
    .urgent (key_urgent),
    .owner  (key_owner),
    .gnt    (key_gnt)
  );

  sse_store_arbiter #(.AGENTS(CTX_AGENTS)) u_ctx_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (sweep_done),
    .req    (ctx_req),
    .lock   (ctx_lock),
    .urgent (ctx_urgent),
    .owner  (ctx_owner),
    .gnt    (ctx_gnt)
  );

  // MACRO PORT SELECT
  // The owner is a flop, so the macro inputs are one AND-OR away from the
  // owner and the agent's own port flops. Only the enable waits for the
  // request itself.
  logic        key_en;
  logic        key_wr;
  logic [7:0]  key_port_addr;
  logic [63:0] key_port_wdata;
  logic        ctx_en;
  logic        ctx_wr;
  logic [7:0]  ctx_port_addr;
  logic [63:0] ctx_port_wdata;

  always_comb begin
    key_en = sweeping || key_gnt != '0;
    key_wr = sweeping || (key_gnt & key_write) != '0;
    key_port_addr = sweeping ? sweep_addr : 8'd0;
    key_port_wdata = '0;
    for (int agent = 0; agent < KEY_AGENTS; agent++) begin
      key_port_addr = key_port_addr | ({8{key_owner[agent]}} & key_addr[agent]);
      key_port_wdata = key_port_wdata | ({64{key_owner[agent]}} & key_wdata[agent]);
    end
  end

  always_comb begin
    ctx_en = sweeping || ctx_gnt != '0;
    ctx_wr = sweeping || (ctx_gnt & ctx_write) != '0;
    ctx_port_addr = sweeping ? sweep_addr : 8'd0;
    ctx_port_wdata = '0;
    for (int agent = 0; agent < CTX_AGENTS; agent++) begin
      ctx_port_addr = ctx_port_addr | ({8{ctx_owner[agent]}} & ctx_addr[agent]);
      ctx_port_wdata = ctx_port_wdata | ({64{ctx_owner[agent]}} & ctx_wdata[agent]);
    end
  end

  // MACROS
  logic [63:0] key_rdata;
  logic [63:0] ctx_rdata;

  sse_sram_256x64 u_key (
    .clk      (clk),
    .en       (key_en),
    .write    (key_wr),
    .addr     (key_port_addr),
    .wdata    (key_port_wdata),
    .wmask    (8'hFF),
    .hold_off (scan_mode),
    .rdata    (key_rdata)
  );

  sse_sram_256x64 u_ctx (
    .clk      (clk),
    .en       (ctx_en),
    .write    (ctx_wr),
    .addr     (ctx_port_addr),
    .wdata    (ctx_port_wdata),
    .wmask    (8'hFF),
    .hold_off (scan_mode),
    .rdata    (ctx_rdata)
  );

  // READ RETURN
  logic [KEY_AGENTS-1:0] key_read_issued;
  logic [KEY_AGENTS-1:0] key_read_return;
  logic [CTX_AGENTS-1:0] ctx_read_issued;
  logic [CTX_AGENTS-1:0] ctx_read_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_read_issued <= '0;
      key_read_return <= '0;
      ctx_read_issued <= '0;
      ctx_read_return <= '0;
    end else begin
      key_read_issued <= key_gnt & ~key_write;
      key_read_return <= key_read_issued;
      ctx_read_issued <= ctx_gnt & ~ctx_write;
      ctx_read_return <= ctx_read_issued;
    end
  end

  // Each agent sees read data only in its own return cycle.
  // gnt is the owner flop and the agent's own request, so it can come back in
  // the request cycle without any arbitration in the path.
  assign ks0_gnt = key_gnt[0];
  assign ks1_gnt = key_gnt[1];
  assign ks2_gnt = key_gnt[2];
  assign ks3_gnt = key_gnt[3];
  assign ks0_rvalid = key_read_return[0];
  assign ks1_rvalid = key_read_return[1];
  assign ks2_rvalid = key_read_return[2];
  assign ks3_rvalid = key_read_return[3];
  assign ks0_rdata = key_read_return[0] ? key_rdata : 64'd0;
  assign ks1_rdata = key_read_return[1] ? key_rdata : 64'd0;
  assign ks2_rdata = key_read_return[2] ? key_rdata : 64'd0;
  assign ks3_rdata = key_read_return[3] ? key_rdata : 64'd0;

  assign cs0_gnt = ctx_gnt[0];
  assign cs1_gnt = ctx_gnt[1];
  assign cs0_rvalid = ctx_read_return[0];
  assign cs1_rvalid = ctx_read_return[1];
  assign cs0_rdata = ctx_read_return[0] ? ctx_rdata : 64'd0;
  assign cs1_rdata = ctx_read_return[1] ? ctx_rdata : 64'd0;

endmodule
