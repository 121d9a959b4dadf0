// Reset synchronizer with asynchronous assertion and synchronous release.
module sse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // In scan mode the reset input bypasses both stages, and the tester drives
  // every asynchronous reset directly.
  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

endmodule
