// Store array of 256 x 64 bits with byte writes and a read register at the macro.
module sse_sram_256x64 (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wmask,
  input  logic        hold_off,
  output logic [63:0] rdata
);

  logic [63:0] bit_mask;
  logic [63:0] macro_dout;

  // MACRO CONTROL
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bit_mask[8*i +: 8] = {8{wmask[i]}};
    end
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en & ~hold_off),
    .A_WEN       (en & write),
    .A_REN       (en & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // READ REGISTER
  // The register loads every cycle with no enable in front of it. This
  // relies on the macro holding its output between reads. It loads zero while
  // hold_off is high, and a scan capture cannot copy a stored key into a chain.
  always_ff @(posedge clk) begin
    rdata <= macro_dout & {64{~hold_off}};
  end

endmodule
