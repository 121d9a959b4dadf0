// Register port bridge from clk_reg into the core with a four-phase level handshake.
module sse_reg_if (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        core_req,
  output logic        core_write,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata,

  input  logic        irq_core
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKNOWLEDGE
  } core_state_t;

  logic        request_level;                // clk_reg
  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_sync;
  logic        irq_sync;
  logic        access_start;
  logic        access_answered;

  logic        request_sync;                 // clk
  core_state_t core_state;
  logic        ack_level;
  logic [31:0] read_hold;

  // REGISTER SIDE HANDSHAKE
  // The request level falls with the rising reg_ack, so an access that a core reset cuts before
  // its acknowledge is taken again after the reset, and one already acknowledged is not. The core
  // reset clears ack_level at once, so only an answer already in the synchronizer can raise reg_ack.
  assign access_start = reg_req && !request_level && !reg_ack && !ack_sync;
  assign access_answered = request_level && ack_sync;

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (access_start) begin
        request_level <= 1'b1;
      end else if (access_answered) begin
        request_level <= 1'b0;
        reg_ack <= 1'b1;
      end else if (reg_ack && !reg_req && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // REQUEST FIELDS
  // Loaded only on the edge that raises the request level. The fields then
  // stay put after a clk_reg reset cuts the level, while the core may still
  // copy them for up to three core cycles.
  always_ff @(posedge clk_reg) begin
    if (access_start) begin
      hold_write <= reg_write;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // CORE SIDE HANDSHAKE
  sse_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state <= IDLE;
      ack_level <= 1'b0;
      core_req <= 1'b0;
    end else begin
      core_req <= 1'b0;
      case (core_state)
        IDLE: begin
          if (request_sync) begin
            core_req <= 1'b1;
            core_state <= ACCESS;
          end
        end
        ACCESS: begin
          if (core_done) begin
            ack_level <= 1'b1;
            core_state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!request_sync) begin
            ack_level <= 1'b0;
            core_state <= IDLE;
          end
        end
        default: begin
          ack_level <= 1'b0;
          core_state <= IDLE;
        end
      endcase
    end
  end

  // CORE COPY OF THE REQUEST
  always_ff @(posedge clk) begin
    if (core_state == IDLE && request_sync) begin
      core_write <= hold_write;
      core_addr <= hold_addr;
      core_wdata <= hold_wdata;
    end
  end

  // CORE READ DATA
  always_ff @(posedge clk) begin
    if (core_state == ACCESS && core_done) begin
      read_hold <= core_rdata;
    end
  end

  // ACKNOWLEDGE INTO CLK_REG
  sse_sync #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  always_ff @(posedge clk_reg) begin
    if (access_answered && !hold_write) begin
      reg_rdata <= read_hold;
    end
  end

  // INTERRUPT
  sse_sync #(.WIDTH(1)) u_irq_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (irq_core),
    .q     (irq_sync)
  );

  always_ff @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

  // HELD DATA CHECKS
  // Each bus must hold from the edge that raises its level until the other side has copied it.
  // The core copies the request fields while it is idle and either synchronizer stage shows the
  // level, which a clk_reg reset can leave high for a few core cycles after the level falls.
  // Synthesis skips the checks, because elaborating them renumbers the names that slang gives
  // the rest of the design, and the mapped netlist then changes.
`ifndef SYNTHESIS
  // request fields while the request level is high
  always_ff @(posedge clk_reg)
    assert (!rst_reg_n || !$past(rst_reg_n && request_level)
            || {hold_write, hold_addr, hold_wdata} == $past({hold_write, hold_addr, hold_wdata}))
      else $error("request fields changed while the request level was high");

  // request fields until the core copy
  always_ff @(posedge clk)
    assert (!rst_n || core_state != IDLE || !(u_request_sync.first_stage || request_sync)
            || {hold_write, hold_addr, hold_wdata} == $past({hold_write, hold_addr, hold_wdata}))
      else $error("request fields changed while the core could copy them");

  // read data while the acknowledge level is high
  always_ff @(posedge clk)
    assert (!rst_n || !$past(rst_n && ack_level) || read_hold == $past(read_hold))
      else $error("read data changed while the acknowledge level was high");

  // read data until the clk_reg copy
  always_ff @(posedge clk_reg)
    assert (!rst_reg_n || !request_level || !(u_ack_sync.first_stage || ack_sync) || read_hold == $past(read_hold))
      else $error("read data changed while clk_reg could copy it");
`endif

endmodule
