// SHA-384 block engine, one round per clock.
module sse_sha384 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        init,
  input  logic        load_valid,
  input  logic [2:0]  load_index,
  input  logic [63:0] load_data,
  input  logic        start,
  input  logic        msg_valid,
  input  logic [63:0] msg_data,
  output logic        msg_ready,
  output logic        done,
  output logic        busy,
  input  logic [2:0]  state_index,
  output logic [63:0] state_word
);

  typedef enum logic [2:0] {
    IDLE,
    SCRUB,
    LOAD,
    PRIME,
    ROUND,
    FEED
  } phase_t;

  phase_t      phase;
  logic [6:0]  round;
  logic        advance;

  logic [63:0] state [0:7];    // chaining value H0..H7
  logic [63:0] a, b, c, e, f, g;
  logic [63:0] hkw;            // h + K + W of the next round
  logic [63:0] dhkw;           // d + h + K + W of the next round
  logic [63:0] k_word;
  logic [63:0] schedule [0:14];
  logic [63:0] schedule_next;

  // CONTROL
  // msg_ready is a flop. Four more copies drive the word select, which sits
  // at the head of the next-round sums, a quarter word each.
  logic       ready_next;
  logic [4:0] ready;
  logic [3:0] word_select;

  assign advance    = (phase == LOAD) || (msg_ready ? msg_valid : (phase == ROUND));
  assign busy       = (phase != IDLE);
  assign ready_next = (phase == LOAD) || (msg_ready && !((phase == ROUND) && advance && (round == 7'd14)));

  for (genvar copy = 0; copy < 5; copy++) begin : g_ready
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[copy] <= 1'b0;
      end else begin
        ready[copy] <= ready_next;
      end
    end
  end

  assign msg_ready   = ready[0];
  assign word_select = ready[4:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      round <= '0;
      done  <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (init) begin
            phase <= SCRUB;
          end else if (start) begin
            phase <= LOAD;
          end
        end
        SCRUB: begin
          phase <= IDLE;
        end
        LOAD: begin
          phase <= PRIME;
        end
        PRIME: begin
          round <= '0;
          if (msg_valid) begin
            phase <= ROUND;
          end
        end
        ROUND: begin
          if (advance) begin
            round <= round + 7'd1;
            if (round == 7'd79) begin
              phase <= FEED;
            end
          end
        end
        FEED: begin
          phase <= IDLE;
          done  <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // DECODED SELECTS
  // Every select that fans out over a register group is a flop loaded a cycle
  // ahead, with a copy for each group of 16 to 64 loads. The copies carry
  // keep so that synthesis does not merge them back into one.
  logic            load_next;
  logic            scrub_next;
  logic            prime_next;
  logic [3:0]      feed_next;
  logic [1:0]      load_select;   // LOAD or the cycle after SCRUB, a side and e side
  logic [7:0]      prime_select;  // PRIME, four slices of the h term, then of the d term
  logic [3:0][3:0] feed_select;   // one-hot chaining word being fed, per half of each feed adder
  logic [2:0]      scrub_select;  // SCRUB, hkw, dhkw and schedule_next

  assign load_next  = ((phase == IDLE) && !init && start) || (phase == SCRUB);
  assign scrub_next = (phase == IDLE) && init;
  assign prime_next = (phase == LOAD) || ((phase == PRIME) && !msg_valid);

  // Rounds 15 to 79 never stall, so the feed index runs as a shift register
  // from round 77 (H3 and H7) to the FEED phase (H0 and H4).
  assign feed_next = ((phase == ROUND) && (round == 7'd76)) ? 4'b1000 : (feed_select[0] >> 1);

  for (genvar copy = 0; copy < 2; copy++) begin : g_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_select[copy] <= 1'b0;
      end else begin
        load_select[copy] <= load_next;
      end
    end
  end

  for (genvar copy = 0; copy < 8; copy++) begin : g_prime
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        prime_select[copy] <= 1'b0;
      end else begin
        prime_select[copy] <= prime_next;
      end
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_feed
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_select[copy] <= '0;
      end else begin
        feed_select[copy] <= feed_next;
      end
    end
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_scrub
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub_select[copy] <= 1'b0;
      end else begin
        scrub_select[copy] <= scrub_next;
      end
    end
  end

  // ROUND CONSTANTS
  logic [6:0]  k_index;
  logic [63:0] k_rom;

  always_comb begin
    case (phase)
      LOAD:    k_index = 7'd0;
      PRIME:   k_index = 7'd1;
      default: k_index = round + 7'd2;
    endcase
  end

  always_comb begin
    case (k_index)
      7'd0 : k_rom = 64'h428a2f98d728ae22;
      7'd1 : k_rom = 64'h7137449123ef65cd;
      7'd2 : k_rom = 64'hb5c0fbcfec4d3b2f;
      7'd3 : k_rom = 64'he9b5dba58189dbbc;
      7'd4 : k_rom = 64'h3956c25bf348b538;
      7'd5 : k_rom = 64'h59f111f1b605d019;
      7'd6 : k_rom = 64'h923f82a4af194f9b;
      7'd7 : k_rom = 64'hab1c5ed5da6d8118;
      7'd8 : k_rom = 64'hd807aa98a3030242;
      7'd9 : k_rom = 64'h12835b0145706fbe;
      7'd10: k_rom = 64'h243185be4ee4b28c;
      7'd11: k_rom = 64'h550c7dc3d5ffb4e2;
      7'd12: k_rom = 64'h72be5d74f27b896f;
      7'd13: k_rom = 64'h80deb1fe3b1696b1;
      7'd14: k_rom = 64'h9bdc06a725c71235;
      7'd15: k_rom = 64'hc19bf174cf692694;
      7'd16: k_rom = 64'he49b69c19ef14ad2;
      7'd17: k_rom = 64'hefbe4786384f25e3;
      7'd18: k_rom = 64'h0fc19dc68b8cd5b5;
      7'd19: k_rom = 64'h240ca1cc77ac9c65;
      7'd20: k_rom = 64'h2de92c6f592b0275;
      7'd21: k_rom = 64'h4a7484aa6ea6e483;
      7'd22: k_rom = 64'h5cb0a9dcbd41fbd4;
      7'd23: k_rom = 64'h76f988da831153b5;
      7'd24: k_rom = 64'h983e5152ee66dfab;
      7'd25: k_rom = 64'ha831c66d2db43210;
      7'd26: k_rom = 64'hb00327c898fb213f;
      7'd27: k_rom = 64'hbf597fc7beef0ee4;
      7'd28: k_rom = 64'hc6e00bf33da88fc2;
      7'd29: k_rom = 64'hd5a79147930aa725;
      7'd30: k_rom = 64'h06ca6351e003826f;
      7'd31: k_rom = 64'h142929670a0e6e70;
      7'd32: k_rom = 64'h27b70a8546d22ffc;
      7'd33: k_rom = 64'h2e1b21385c26c926;
      7'd34: k_rom = 64'h4d2c6dfc5ac42aed;
      7'd35: k_rom = 64'h53380d139d95b3df;
      7'd36: k_rom = 64'h650a73548baf63de;
      7'd37: k_rom = 64'h766a0abb3c77b2a8;
      7'd38: k_rom = 64'h81c2c92e47edaee6;
      7'd39: k_rom = 64'h92722c851482353b;
      7'd40: k_rom = 64'ha2bfe8a14cf10364;
      7'd41: k_rom = 64'ha81a664bbc423001;
      7'd42: k_rom = 64'hc24b8b70d0f89791;
      7'd43: k_rom = 64'hc76c51a30654be30;
      7'd44: k_rom = 64'hd192e819d6ef5218;
      7'd45: k_rom = 64'hd69906245565a910;
      7'd46: k_rom = 64'hf40e35855771202a;
      7'd47: k_rom = 64'h106aa07032bbd1b8;
      7'd48: k_rom = 64'h19a4c116b8d2d0c8;
      7'd49: k_rom = 64'h1e376c085141ab53;
      7'd50: k_rom = 64'h2748774cdf8eeb99;
      7'd51: k_rom = 64'h34b0bcb5e19b48a8;
      7'd52: k_rom = 64'h391c0cb3c5c95a63;
      7'd53: k_rom = 64'h4ed8aa4ae3418acb;
      7'd54: k_rom = 64'h5b9cca4f7763e373;
      7'd55: k_rom = 64'h682e6ff3d6b2b8a3;
      7'd56: k_rom = 64'h748f82ee5defb2fc;
      7'd57: k_rom = 64'h78a5636f43172f60;
      7'd58: k_rom = 64'h84c87814a1f0ab72;
      7'd59: k_rom = 64'h8cc702081a6439ec;
      7'd60: k_rom = 64'h90befffa23631e28;
      7'd61: k_rom = 64'ha4506cebde82bde9;
      7'd62: k_rom = 64'hbef9a3f7b2c67915;
      7'd63: k_rom = 64'hc67178f2e372532b;
      7'd64: k_rom = 64'hca273eceea26619c;
      7'd65: k_rom = 64'hd186b8c721c0c207;
      7'd66: k_rom = 64'heada7dd6cde0eb1e;
      7'd67: k_rom = 64'hf57d4f7fee6ed178;
      7'd68: k_rom = 64'h06f067aa72176fba;
      7'd69: k_rom = 64'h0a637dc5a2c898a6;
      7'd70: k_rom = 64'h113f9804bef90dae;
      7'd71: k_rom = 64'h1b710b35131c471b;
      7'd72: k_rom = 64'h28db77f523047d84;
      7'd73: k_rom = 64'h32caab7b40c72493;
      7'd74: k_rom = 64'h3c9ebe0a15c9bebc;
      7'd75: k_rom = 64'h431d67c49c100d4c;
      7'd76: k_rom = 64'h4cc5d4becb3e42b6;
      7'd77: k_rom = 64'h597f299cfc657e2a;
      7'd78: k_rom = 64'h5fcb6fab3ad6faec;
      7'd79: k_rom = 64'h6c44198c4a475817;
      default: k_rom = '0;
    endcase
  end

  // CARRY-SAVE STEP
  function automatic logic [63:0] csa_sum(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [63:0] csa_carry(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    return {(x[62:0] & y[62:0]) | (x[62:0] & z[62:0]) | (y[62:0] & z[62:0]), 1'b0};
  endfunction

  // ROUND FUNCTIONS
  logic [63:0] big_sigma0;
  logic [63:0] big_sigma1;
  logic [63:0] choose;
  logic [63:0] majority;

  assign big_sigma0 = {a[27:0], a[63:28]} ^ {a[33:0], a[63:34]} ^ {a[38:0], a[63:39]};
  assign big_sigma1 = {e[13:0], e[63:14]} ^ {e[17:0], e[63:18]} ^ {e[40:0], e[63:41]};
  assign choose     = (e & f) ^ (~e & g);
  assign majority   = (a & b) ^ (a & c) ^ (b & c);

  // NEW E
  logic [63:0] e_sum;
  logic [63:0] e_carry;
  logic [63:0] e_new;

  assign e_sum   = csa_sum(dhkw, choose, big_sigma1);
  assign e_carry = csa_carry(dhkw, choose, big_sigma1);

  sse_sha_adder u_e_adder (
    .a   (e_sum),
    .b   (e_carry),
    .sum (e_new)
  );

  // NEW A
  logic [63:0] a_sum1;
  logic [63:0] a_carry1;
  logic [63:0] a_sum2;
  logic [63:0] a_carry2;
  logic [63:0] a_sum3;
  logic [63:0] a_carry3;
  logic [63:0] a_new;

  // The two sigma terms are the slowest inputs, so they enter at the second
  // level together.
  assign a_sum1   = csa_sum(hkw, choose, majority);
  assign a_carry1 = csa_carry(hkw, choose, majority);

  assign a_sum2   = csa_sum(big_sigma1, big_sigma0, a_sum1);
  assign a_carry2 = csa_carry(big_sigma1, big_sigma0, a_sum1);

  assign a_sum3   = csa_sum(a_sum2, a_carry2, a_carry1);
  assign a_carry3 = csa_carry(a_sum2, a_carry2, a_carry1);

  sse_sha_adder u_a_adder (
    .a   (a_sum3),
    .b   (a_carry3),
    .sum (a_new)
  );

  // MESSAGE SCHEDULE
  logic [63:0] word;
  logic [63:0] small_sigma0;
  logic [63:0] small_sigma1;
  logic [63:0] schedule_sum1;
  logic [63:0] schedule_carry1;
  logic [63:0] schedule_sum2;
  logic [63:0] schedule_carry2;
  logic [63:0] schedule_word;

  for (genvar slice = 0; slice < 4; slice++) begin : g_word
    assign word[16*slice +: 16] = word_select[slice] ? msg_data[16*slice +: 16] : schedule_next[16*slice +: 16];
  end

  assign small_sigma0 = {schedule[1][0], schedule[1][63:1]} ^ {schedule[1][7:0], schedule[1][63:8]} ^ (schedule[1] >> 7);
  assign small_sigma1 = {schedule[14][18:0], schedule[14][63:19]} ^ {schedule[14][60:0], schedule[14][63:61]} ^ (schedule[14] >> 6);

  assign schedule_sum1   = csa_sum(small_sigma1, schedule[9], small_sigma0);
  assign schedule_carry1 = csa_carry(small_sigma1, schedule[9], small_sigma0);

  assign schedule_sum2   = csa_sum(schedule_sum1, schedule_carry1, schedule[0]);
  assign schedule_carry2 = csa_carry(schedule_sum1, schedule_carry1, schedule[0]);

  sse_sha_adder #(
    .BRENT_KUNG (1'b1)
  ) u_schedule_adder (
    .a   (schedule_sum2),
    .b   (schedule_carry2),
    .sum (schedule_word)
  );

  // NEXT ROUND SUMS
  // Before round 0 the working registers hold round 0 itself, so h and d come
  // from the chaining value instead of g and c.
  logic [63:0] h_term;
  logic [63:0] d_term;
  logic [63:0] kw_sum;
  logic [63:0] kw_carry;
  logic [63:0] dkw_sum;
  logic [63:0] dkw_carry;
  logic [63:0] hkw_next;
  logic [63:0] dhkw_next;

  for (genvar slice = 0; slice < 4; slice++) begin : g_prime_term
    assign h_term[16*slice +: 16] = prime_select[slice] ? state[7][16*slice +: 16] : g[16*slice +: 16];
    assign d_term[16*slice +: 16] = prime_select[4 + slice] ? state[3][16*slice +: 16] : c[16*slice +: 16];
  end

  assign kw_sum   = csa_sum(h_term, k_word, word);
  assign kw_carry = csa_carry(h_term, k_word, word);

  assign dkw_sum   = csa_sum(kw_sum, kw_carry, d_term);
  assign dkw_carry = csa_carry(kw_sum, kw_carry, d_term);

  sse_sha_adder u_hkw_adder (
    .a   (kw_sum),
    .b   (kw_carry),
    .sum (hkw_next)
  );

  sse_sha_adder u_dhkw_adder (
    .a   (dkw_sum),
    .b   (dkw_carry),
    .sum (dhkw_next)
  );

  // CLOCK GATES
  // The gated groups have no hold path of their own, so each enable is also
  // the stall of its group.
  logic working_enable;
  logic schedule_enable;
  logic working_clk;
  logic schedule_clk;

  assign working_enable  = load_select[0] || ((phase == ROUND) && advance);
  assign schedule_enable = advance || scrub_select[2];

  sse_clock_gate u_working_gate (
    .clk         (clk),
    .enable      (working_enable),
    .test_enable (scan_enable),
    .gclk        (working_clk)
  );

  sse_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (schedule_enable),
    .test_enable (scan_enable),
    .gclk        (schedule_clk)
  );

  // WORKING REGISTERS
  // The cycle after the scrub phase loads the IV, so no trace of a keyed
  // hash stays in the working registers.
  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      a <= '0;
      b <= '0;
      c <= '0;
    end else if (load_select[0]) begin
      a <= state[0];
      b <= state[1];
      c <= state[2];
    end else begin
      a <= a_new;
      b <= a;
      c <= b;
    end
  end

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      e <= '0;
      f <= '0;
      g <= '0;
    end else if (load_select[1]) begin
      e <= state[4];
      f <= state[5];
      g <= state[6];
    end else begin
      e <= e_new;
      f <= e;
      g <= f;
    end
  end

  // SCHEDULE REGISTERS
  // The scrub phase also clears the schedule and the next-round sums, which
  // hold words of the last message.
  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      hkw <= '0;
    end else if (scrub_select[0]) begin
      hkw <= '0;
    end else begin
      hkw <= hkw_next;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      dhkw <= '0;
    end else if (scrub_select[1]) begin
      dhkw <= '0;
    end else begin
      dhkw <= dhkw_next;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_next <= '0;
    end else if (scrub_select[2]) begin
      schedule_next <= '0;
    end else begin
      schedule_next <= schedule_word;
    end
  end

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      k_word <= '0;
    end else begin
      k_word <= k_rom;
    end
  end

  for (genvar i = 0; i < 15; i++) begin : g_schedule
    logic clear;  // own copy of the scrub select

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear <= 1'b0;
      end else begin
        clear <= scrub_next;
      end
    end

    always_ff @(posedge schedule_clk or negedge rst_n) begin
      if (!rst_n) begin
        schedule[i] <= '0;
      end else if (clear) begin
        schedule[i] <= '0;
      end else if (i == 14) begin
        schedule[i] <= word;
      end else begin
        schedule[i] <= schedule[i+1];
      end
    end
  end

  // FEED-FORWARD
  // The words that end in b, c and d (f, g and h) pass through a (e) in the
  // last three rounds, so two adders add them into H one pair per cycle.
  logic [63:0] feed_a_operand;
  logic [63:0] feed_e_operand;
  logic [63:0] feed_a_sum;
  logic [63:0] feed_e_sum;

  always_comb begin
    feed_a_operand = '0;
    feed_e_operand = '0;
    for (int i = 0; i < 4; i++) begin
      feed_a_operand |= {{32{feed_select[1][i]}}, {32{feed_select[0][i]}}} & state[i];
      feed_e_operand |= {{32{feed_select[3][i]}}, {32{feed_select[2][i]}}} & state[i+4];
    end
  end

  sse_sha_adder u_feed_a_adder (
    .a   (feed_a_operand),
    .b   (a),
    .sum (feed_a_sum)
  );

  sse_sha_adder u_feed_e_adder (
    .a   (feed_e_operand),
    .b   (e),
    .sum (feed_e_sum)
  );

  // CHAINING VALUE
  localparam logic [511:0] IV = {
    64'hcbbb9d5dc1059ed8,
    64'h629a292a367cd507,
    64'h9159015a3070dd17,
    64'h152fecd8f70e5939,
    64'h67332667ffc00b31,
    64'h8eb44a8768581511,
    64'hdb0c2e0d64f98fa7,
    64'h47b5481dbefa4fa4
  };

  // The IV is written in the scrub cycle from a select of its own, so that
  // init, load_valid and the feed selects reach only the clock gates and the
  // word of each feed adder half.
  for (genvar i = 0; i < 8; i++) begin : g_state
    logic        state_enable;
    logic        state_clk;
    logic        scrub;  // own copy of the scrub select
    logic        feed_low;
    logic        feed_high;
    logic [63:0] feed_sum;
    logic [63:0] value;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        scrub <= 1'b0;
      end else begin
        scrub <= scrub_next;
      end
    end

    assign feed_low     = feed_select[2 * (i / 4)][i % 4];
    assign feed_high    = feed_select[2 * (i / 4) + 1][i % 4];
    assign feed_sum     = (i < 4) ? feed_a_sum : feed_e_sum;
    assign state_enable = scrub || (load_valid && (load_index == 3'(i))) || feed_low;

    sse_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_enable),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else if (scrub) begin
        value <= IV[64*(7-i) +: 64];
      end else begin
        value[31:0]  <= feed_low ? feed_sum[31:0] : load_data[31:0];
        value[63:32] <= feed_high ? feed_sum[63:32] : load_data[63:32];
      end
    end

    assign state[i] = value;
  end

  // STATE READ
  logic [7:0] read_select;

  assign read_select = 8'd1 << state_index;

  always_comb begin
    state_word = '0;
    for (int i = 0; i < 8; i++) begin
      state_word |= {64{read_select[i]}} & state[i];
    end
  end

endmodule
