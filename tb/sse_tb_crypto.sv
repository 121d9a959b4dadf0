package sse_tb_crypto;

  typedef byte unsigned bytes_t[$];

  // SHA-384

  localparam logic [63:0] SHA_K [0:79] = '{
    64'h428a2f98d728ae22, 64'h7137449123ef65cd, 64'hb5c0fbcfec4d3b2f, 64'he9b5dba58189dbbc,
    64'h3956c25bf348b538, 64'h59f111f1b605d019, 64'h923f82a4af194f9b, 64'hab1c5ed5da6d8118,
    64'hd807aa98a3030242, 64'h12835b0145706fbe, 64'h243185be4ee4b28c, 64'h550c7dc3d5ffb4e2,
    64'h72be5d74f27b896f, 64'h80deb1fe3b1696b1, 64'h9bdc06a725c71235, 64'hc19bf174cf692694,
    64'he49b69c19ef14ad2, 64'hefbe4786384f25e3, 64'h0fc19dc68b8cd5b5, 64'h240ca1cc77ac9c65,
    64'h2de92c6f592b0275, 64'h4a7484aa6ea6e483, 64'h5cb0a9dcbd41fbd4, 64'h76f988da831153b5,
    64'h983e5152ee66dfab, 64'ha831c66d2db43210, 64'hb00327c898fb213f, 64'hbf597fc7beef0ee4,
    64'hc6e00bf33da88fc2, 64'hd5a79147930aa725, 64'h06ca6351e003826f, 64'h142929670a0e6e70,
    64'h27b70a8546d22ffc, 64'h2e1b21385c26c926, 64'h4d2c6dfc5ac42aed, 64'h53380d139d95b3df,
    64'h650a73548baf63de, 64'h766a0abb3c77b2a8, 64'h81c2c92e47edaee6, 64'h92722c851482353b,
    64'ha2bfe8a14cf10364, 64'ha81a664bbc423001, 64'hc24b8b70d0f89791, 64'hc76c51a30654be30,
    64'hd192e819d6ef5218, 64'hd69906245565a910, 64'hf40e35855771202a, 64'h106aa07032bbd1b8,
    64'h19a4c116b8d2d0c8, 64'h1e376c085141ab53, 64'h2748774cdf8eeb99, 64'h34b0bcb5e19b48a8,
    64'h391c0cb3c5c95a63, 64'h4ed8aa4ae3418acb, 64'h5b9cca4f7763e373, 64'h682e6ff3d6b2b8a3,
    64'h748f82ee5defb2fc, 64'h78a5636f43172f60, 64'h84c87814a1f0ab72, 64'h8cc702081a6439ec,
    64'h90befffa23631e28, 64'ha4506cebde82bde9, 64'hbef9a3f7b2c67915, 64'hc67178f2e372532b,
    64'hca273eceea26619c, 64'hd186b8c721c0c207, 64'heada7dd6cde0eb1e, 64'hf57d4f7fee6ed178,
    64'h06f067aa72176fba, 64'h0a637dc5a2c898a6, 64'h113f9804bef90dae, 64'h1b710b35131c471b,
    64'h28db77f523047d84, 64'h32caab7b40c72493, 64'h3c9ebe0a15c9bebc, 64'h431d67c49c100d4c,
    64'h4cc5d4becb3e42b6, 64'h597f299cfc657e2a, 64'h5fcb6fab3ad6faec, 64'h6c44198c4a475817
  };

  localparam logic [63:0] SHA384_IV [0:7] = '{
    64'hcbbb9d5dc1059ed8, 64'h629a292a367cd507, 64'h9159015a3070dd17, 64'h152fecd8f70e5939,
    64'h67332667ffc00b31, 64'h8eb44a8768581511, 64'hdb0c2e0d64f98fa7, 64'h47b5481dbefa4fa4
  };

  function automatic logic [63:0] rotr(logic [63:0] x, int n);
    return (x >> n) | (x << (64 - n));
  endfunction

  function automatic bytes_t sha384(bytes_t message);
    /* verilator no_inline_task */
    logic [63:0] state [0:7];
    logic [63:0] w [0:79];
    logic [63:0] a, b, c, d, e, f, g, h, t1, t2, s0, s1;
    logic [63:0] bit_length;
    bytes_t padded;
    bytes_t digest;

    // PADDING
    padded = message;
    bit_length = 64'(message.size()) * 8;
    padded.push_back(8'h80);
    while (padded.size() % 128 != 112)
      padded.push_back(8'h00);
    for (int i = 0; i < 8; i++)
      padded.push_back(8'h00);
    for (int i = 7; i >= 0; i--)
      padded.push_back(bit_length[8*i +: 8]);

    // BLOCKS
    for (int i = 0; i < 8; i++)
      state[i] = SHA384_IV[i];
    for (int base = 0; base < padded.size(); base += 128) begin
      for (int t = 0; t < 16; t++)
        for (int i = 0; i < 8; i++)
          w[t][63-8*i -: 8] = padded[base + 8*t + i];
      for (int t = 16; t < 80; t++) begin
        s0 = rotr(w[t-15], 1) ^ rotr(w[t-15], 8) ^ (w[t-15] >> 7);
        s1 = rotr(w[t-2], 19) ^ rotr(w[t-2], 61) ^ (w[t-2] >> 6);
        w[t] = w[t-16] + s0 + w[t-7] + s1;
      end

      a = state[0]; b = state[1]; c = state[2]; d = state[3];
      e = state[4]; f = state[5]; g = state[6]; h = state[7];
      for (int t = 0; t < 80; t++) begin
        t1 = h + (rotr(e, 14) ^ rotr(e, 18) ^ rotr(e, 41)) + ((e & f) ^ (~e & g)) + SHA_K[t] + w[t];
        t2 = (rotr(a, 28) ^ rotr(a, 34) ^ rotr(a, 39)) + ((a & b) ^ (a & c) ^ (b & c));
        h = g; g = f; f = e; e = d + t1;
        d = c; c = b; b = a; a = t1 + t2;
      end
      state[0] += a; state[1] += b; state[2] += c; state[3] += d;
      state[4] += e; state[5] += f; state[6] += g; state[7] += h;
    end

    for (int i = 0; i < 6; i++)
      for (int j = 7; j >= 0; j--)
        digest.push_back(state[i][8*j +: 8]);
    return digest;
  endfunction

  // HMAC AND KEY SCHEDULE

  function automatic bytes_t hmac384(bytes_t key, bytes_t message);
    /* verilator no_inline_task */
    bytes_t block_key;
    bytes_t inner;
    bytes_t outer;
    bytes_t inner_digest;

    block_key = (key.size() > 128) ? sha384(key) : key;
    while (block_key.size() < 128)
      block_key.push_back(8'h00);
    for (int i = 0; i < 128; i++) begin
      inner.push_back(block_key[i] ^ 8'h36);
      outer.push_back(block_key[i] ^ 8'h5c);
    end
    foreach (message[i])
      inner.push_back(message[i]);
    inner_digest = sha384(inner);
    foreach (inner_digest[i])
      outer.push_back(inner_digest[i]);
    return sha384(outer);
  endfunction

  function automatic bytes_t text_bytes(string text);
    bytes_t result;
    for (int i = 0; i < text.len(); i++)
      result.push_back(text[i]);
    return result;
  endfunction

  // One HMAC block of HKDF-Expand, with the SPDM 1.2 bin_str as info
  function automatic bytes_t expand(bytes_t secret, string label, bytes_t context_bytes, int length);
    /* verilator no_inline_task */
    bytes_t info;
    bytes_t block;
    bytes_t result;

    info.push_back(8'(length));
    info.push_back(8'(length >> 8));
    info = {info, text_bytes({"spdm1.2 ", label})};
    foreach (context_bytes[i])
      info.push_back(context_bytes[i]);
    info.push_back(8'h01);
    block = hmac384(secret, info);
    for (int i = 0; i < length; i++)
      result.push_back(block[i]);
    return result;
  endfunction

  // AES-256

  localparam logic [7:0] SBOX [0:255] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic logic [7:0] xtime(logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // Blocks are numbers with byte 0 in bits [127:120], as GCM writes them
  function automatic logic [127:0] aes256_encrypt(bytes_t key, logic [127:0] block);
    /* verilator no_inline_task */
    logic [7:0] round_key [0:239];
    logic [7:0] state [0:15];
    logic [7:0] shifted [0:15];
    logic [7:0] temp [0:3];
    logic [7:0] carry;
    logic [7:0] rcon;
    logic [7:0] a0, a1, a2, a3;
    logic [127:0] result;

    // KEY EXPANSION
    for (int i = 0; i < 32; i++)
      round_key[i] = key[i];
    rcon = 8'h01;
    for (int i = 8; i < 60; i++) begin
      for (int j = 0; j < 4; j++)
        temp[j] = round_key[4*(i-1) + j];
      if (i % 8 == 0) begin
        carry = temp[0];
        temp[0] = SBOX[temp[1]] ^ rcon;
        temp[1] = SBOX[temp[2]];
        temp[2] = SBOX[temp[3]];
        temp[3] = SBOX[carry];
        rcon = xtime(rcon);
      end else if (i % 8 == 4) begin
        for (int j = 0; j < 4; j++)
          temp[j] = SBOX[temp[j]];
      end
      for (int j = 0; j < 4; j++)
        round_key[4*i + j] = round_key[4*(i-8) + j] ^ temp[j];
    end

    // ROUNDS
    for (int i = 0; i < 16; i++)
      state[i] = block[127-8*i -: 8] ^ round_key[i];
    for (int round = 1; round <= 14; round++) begin
      for (int i = 0; i < 16; i++)
        shifted[i] = SBOX[state[(i % 4) + 4 * (((i / 4) + (i % 4)) % 4)]];
      for (int column = 0; column < 4; column++) begin
        a0 = shifted[4*column];
        a1 = shifted[4*column + 1];
        a2 = shifted[4*column + 2];
        a3 = shifted[4*column + 3];
        if (round < 14) begin
          state[4*column]     = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          state[4*column + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          state[4*column + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          state[4*column + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end else begin
          state[4*column]     = a0;
          state[4*column + 1] = a1;
          state[4*column + 2] = a2;
          state[4*column + 3] = a3;
        end
      end
      for (int i = 0; i < 16; i++)
        state[i] ^= round_key[16*round + i];
    end

    for (int i = 0; i < 16; i++)
      result[127-8*i -: 8] = state[i];
    return result;
  endfunction

  // GCM

  function automatic logic [127:0] gf128_multiply(logic [127:0] x, logic [127:0] y);
    /* verilator no_inline_task */
    logic [127:0] product;
    logic [127:0] v;

    product = '0;
    v = y;
    for (int i = 127; i >= 0; i--) begin
      if (x[i])
        product ^= v;
      v = v[0] ? ((v >> 1) ^ {8'he1, 120'h0}) : (v >> 1);
    end
    return product;
  endfunction

  function automatic logic [127:0] block_of(bytes_t data, int base);
    logic [127:0] block;

    block = '0;
    for (int i = 0; i < 16; i++)
      if (base + i < data.size())
        block[127-8*i -: 8] = data[base + i];
    return block;
  endfunction

  // Returns the ciphertext followed by the 16-byte tag
  function automatic bytes_t gcm_encrypt(bytes_t key, bytes_t iv, bytes_t aad, bytes_t plain);
    /* verilator no_inline_task */
    logic [127:0] hash_key;
    logic [127:0] counter;
    logic [127:0] first_counter;
    logic [127:0] stream;
    logic [127:0] ghash;
    logic [127:0] tag;
    bytes_t cipher;

    hash_key = aes256_encrypt(key, '0);
    first_counter = {block_of(iv, 0)[127:32], 32'd1};
    counter = first_counter;

    for (int base = 0; base < plain.size(); base += 16) begin
      counter[31:0] += 1;
      stream = aes256_encrypt(key, counter);
      for (int i = 0; i < 16 && base + i < plain.size(); i++)
        cipher.push_back(plain[base + i] ^ stream[127-8*i -: 8]);
    end

    ghash = '0;
    for (int base = 0; base < aad.size(); base += 16)
      ghash = gf128_multiply(ghash ^ block_of(aad, base), hash_key);
    for (int base = 0; base < cipher.size(); base += 16)
      ghash = gf128_multiply(ghash ^ block_of(cipher, base), hash_key);
    ghash = gf128_multiply(ghash ^ {64'(aad.size()) * 8, 64'(cipher.size()) * 8}, hash_key);
    tag = ghash ^ aes256_encrypt(key, first_counter);

    for (int i = 0; i < 16; i++)
      cipher.push_back(tag[127-8*i -: 8]);
    return cipher;
  endfunction

endpackage
