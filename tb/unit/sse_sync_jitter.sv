// Bench stand-in for sse_sync where a bit that changed within the last cycle may be caught one cycle late.
module sse_sync #(parameter int WIDTH = 1) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;
  logic [WIDTH-1:0] d_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      q <= '0;
      d_last <= d;
    end else begin
      for (int i = 0; i < WIDTH; i++)
        stage[i] <= (d[i] != d_last[i] && $urandom_range(0, 1) == 1) ? d_last[i] : d[i];
      d_last <= d;
      q <= stage;
    end
  end

endmodule
