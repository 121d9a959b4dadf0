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
  output logic [AGENTS-1:0] owner,      // one-hot, registered: this agent may use the port
  output logic [AGENTS-1:0] gnt
);

  logic [AGENTS-1:0] group;             // agent whose locked group goes on
  logic [AGENTS-1:0] group_next;
  logic [AGENTS-1:0] owner_next;
  logic [AGENTS-1:0] waiting;
  logic [AGENTS-1:0] plain_gnt;
  logic [AGENTS-1:0] masked;
  logic [AGENTS-1:0] rr_mask;           // agents after the last one served

  // GRANT
  // The port owner is chosen one cycle ahead from the requests, so the grant
  // is the owner flop and the agent's own request. The owner stays with the
  // agent served last while nobody else waits, which keeps its next request
  // at one per cycle.
  assign gnt = owner & req;
  assign waiting = req & ~gnt;

  // GROUP HOLD
  // A locked staging write continues its own burst and leaves any held group
  // in place.
  assign plain_gnt = gnt & ~urgent;

  always_comb begin
    group_next = group & req;
    if ((plain_gnt & lock) != '0) begin
      group_next = plain_gnt;
    end else if ((plain_gnt & group) != '0) begin
      group_next = '0;
    end
  end

  // NEXT OWNER
  // A staging write pre-empts a held group. Only response staging writes are
  // urgent, and they touch no word of any group.
  always_comb begin
    masked = waiting & rr_mask;
    if (!enable) begin
      owner_next = '0;
    end else if ((urgent & waiting) != '0) begin
      owner_next = urgent & waiting & (~(urgent & waiting) + 1'b1);
    end else if ((gnt & urgent & lock) != '0) begin
      owner_next = gnt;
    end else if (group_next != '0) begin
      owner_next = group_next;
    end else if (masked != '0) begin
      owner_next = masked & (~masked + 1'b1);
    end else if (waiting != '0) begin
      owner_next = waiting & (~waiting + 1'b1);
    end else if (gnt != '0) begin
      owner_next = gnt;
    end else begin
      owner_next = owner;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      group <= '0;
      rr_mask <= '0;
    end else begin
      owner <= owner_next;
      group <= enable ? group_next : '0;
      if (gnt != '0) begin
        rr_mask <= ~((gnt << 1) - 1'b1);
      end
    end
  end

endmodule
