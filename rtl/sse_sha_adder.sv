// Parallel-prefix adder modulo 2^WIDTH for the SHA-384 datapath.
module sse_sha_adder #(
  parameter int WIDTH = 64,
  parameter bit BRENT_KUNG = 1'b0  // sparse tree for paths off the round loop
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  // The carry out of the top bit is dropped, so the tree spans WIDTH-1 bits.
  localparam int SPAN_BITS = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN_BITS);

  // BIT GENERATE AND PROPAGATE
  logic [SPAN_BITS-1:0] generate_bit;
  logic [WIDTH-1:0]     propagate_bit;

  assign generate_bit  = a[SPAN_BITS-1:0] & b[SPAN_BITS-1:0];
  assign propagate_bit = a ^ b;

  // PREFIX TREE
  logic [SPAN_BITS-1:0] group_generate;

  if (!BRENT_KUNG) begin : g_kogge_stone
    logic [SPAN_BITS-1:0] level_g [0:LEVELS];
    logic [SPAN_BITS-1:0] level_p [0:LEVELS];

    assign level_g[0] = generate_bit;
    assign level_p[0] = propagate_bit[SPAN_BITS-1:0];

    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int SPAN = 1 << l;
      for (genvar i = 0; i < SPAN_BITS; i++) begin : g_bit
        if (i >= SPAN) begin : g_cell
          assign level_g[l+1][i] = level_g[l][i] | (level_p[l][i] & level_g[l][i-SPAN]);
          assign level_p[l+1][i] = level_p[l][i] & level_p[l][i-SPAN];
        end else begin : g_pass
          assign level_g[l+1][i] = level_g[l][i];
          assign level_p[l+1][i] = level_p[l][i];
        end
      end
    end

    assign group_generate = level_g[LEVELS];
  end else begin : g_brent_kung
    // up tree on 2^(l+1)-1 positions, then the down tree fills the gaps
    logic [SPAN_BITS-1:0] up_g [0:LEVELS];
    logic [SPAN_BITS-1:0] up_p [0:LEVELS];
    logic [SPAN_BITS-1:0] down_g [0:LEVELS];

    assign up_g[0] = generate_bit;
    assign up_p[0] = propagate_bit[SPAN_BITS-1:0];

    for (genvar l = 0; l < LEVELS; l++) begin : g_up
      localparam int SPAN = 1 << l;
      for (genvar i = 0; i < SPAN_BITS; i++) begin : g_bit
        if ((i % (2*SPAN)) == (2*SPAN - 1)) begin : g_cell
          assign up_g[l+1][i] = up_g[l][i] | (up_p[l][i] & up_g[l][i-SPAN]);
          assign up_p[l+1][i] = up_p[l][i] & up_p[l][i-SPAN];
        end else begin : g_pass
          assign up_g[l+1][i] = up_g[l][i];
          assign up_p[l+1][i] = up_p[l][i];
        end
      end
    end

    assign down_g[LEVELS] = up_g[LEVELS];

    for (genvar l = LEVELS - 1; l >= 1; l--) begin : g_down
      localparam int SPAN = 1 << (l - 1);
      for (genvar i = 0; i < SPAN_BITS; i++) begin : g_bit
        if ((i >= 2*SPAN) && ((i % (2*SPAN)) == (SPAN - 1))) begin : g_cell
          assign down_g[l][i] = down_g[l+1][i] | (up_p[l-1][i] & down_g[l+1][i-SPAN]);
        end else begin : g_pass
          assign down_g[l][i] = down_g[l+1][i];
        end
      end
    end

    assign group_generate = down_g[1];
  end

  // SUM
  assign sum[0] = propagate_bit[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_sum
    assign sum[i] = propagate_bit[i] ^ group_generate[i-1];
  end

endmodule
