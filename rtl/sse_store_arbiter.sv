// Round-robin store arbiter with group hold and pre-emptive staging writes.
module sse_store_arbiter #(
  parameter int AGENTS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              enable,
  input  logic [AGENTS-1:0] req,
  input  logic [AGENTS-1:0] lock,
  input  logic [AGENTS-1:0] urgent,
  output logic [AGENTS-1:0] gnt
);

  localparam int INDEX_WIDTH = (AGENTS > 1) ? $clog2(AGENTS) : 1;

  logic                   held;
  logic [INDEX_WIDTH-1:0] held_agent;
  logic [INDEX_WIDTH-1:0] last_agent;
  logic [INDEX_WIDTH-1:0] next_agent;
  logic                   next_found;
  logic                   urgent_win;
  logic                   held_win;

  // ROUND ROBIN PICK
  // The nearest requester after the last one wins, so the search runs backwards.
  always_comb begin
    next_agent = last_agent;
    next_found = 1'b0;
    for (int step = AGENTS; step >= 1; step--) begin
      if (req[(int'(last_agent) + step) % AGENTS]) begin
        next_agent = INDEX_WIDTH'((int'(last_agent) + step) % AGENTS);
        next_found = 1'b1;
      end
    end
  end

  // GRANT
  // An urgent request pre-empts a held group for one cycle. Only response
  // staging writes are urgent, and they touch no word of any group.
  always_comb begin
    gnt = '0;
    urgent_win = 1'b0;
    held_win = 1'b0;
    if (enable) begin
      if (|urgent) begin
        urgent_win = 1'b1;
        for (int agent = AGENTS - 1; agent >= 0; agent--)
          if (urgent[agent]) gnt = AGENTS'(1) << agent;
      end else if (held && req[held_agent]) begin
        held_win = 1'b1;
        gnt[held_agent] = 1'b1;
      end else if (next_found) begin
        gnt[next_agent] = 1'b1;
      end
    end
  end

  // HOLD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_agent <= '0;
      last_agent <= '0;
    end else if (urgent_win) begin
      if (!req[held_agent]) held <= 1'b0;
    end else if (held_win) begin
      held <= lock[held_agent];
    end else if (enable && next_found) begin
      held <= lock[next_agent];
      held_agent <= next_agent;
      last_agent <= next_agent;
    end else begin
      held <= 1'b0;
    end
  end

endmodule
