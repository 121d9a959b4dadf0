// SHA lane: hashing, HMAC and HKDF key schedule over sse_sha384.
module sse_hkdf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        cmd_start,
  input  logic [7:0]  cmd_opcode,
  input  logic        cmd_session,
  input  logic        cmd_direction,
  input  logic [3:0]  cmd_index,
  input  logic [1:0]  cmd_bank,
  input  logic [11:0] cmd_offset,
  input  logic [12:0] cmd_length,
  input  logic [11:0] cmd_offset2,
  input  logic [12:0] cmd_length2,
  input  logic [1:0]  cmd_bank2,
  input  logic [7:0]  version,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic [3:0]  cmd_status,

  output logic        key_event,
  output logic        key_event_session,
  output logic        key_event_direction,
  output logic        key_event_both,
  output logic        key_event_keep_prev,

  output logic        rd_start,
  output logic [1:0]  rd_bank,
  output logic [11:0] rd_offset,
  output logic [12:0] rd_length,
  output logic        rd_ready,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_last,
  input  logic        rd_busy,

  output logic        wr_start,
  output logic [1:0]  wr_bank,
  output logic [11:0] wr_offset,
  output logic [12:0] wr_length,
  output logic        wr_valid,
  output logic [63:0] wr_data,
  input  logic        wr_ready,
  input  logic        wr_busy,

  output logic        ks_req,
  output logic        ks_write,
  output logic [7:0]  ks_addr,
  output logic [63:0] ks_wdata,
  output logic        ks_lock,
  input  logic        ks_gnt,
  input  logic        ks_rvalid,
  input  logic [63:0] ks_rdata,

  output logic        cs_req,
  output logic        cs_write,
  output logic [7:0]  cs_addr,
  output logic [63:0] cs_wdata,
  output logic        cs_lock,
  input  logic        cs_gnt,
  input  logic        cs_rvalid,
  input  logic [63:0] cs_rdata
);

  // OPCODES AND STATUS
  localparam logic [7:0] OP_HASH_INIT    = 8'h01;
  localparam logic [7:0] OP_HASH_UPDATE  = 8'h02;
  localparam logic [7:0] OP_HASH_FINAL   = 8'h03;
  localparam logic [7:0] OP_DERIVE_HS    = 8'h10;
  localparam logic [7:0] OP_DERIVE_DATA  = 8'h11;
  localparam logic [7:0] OP_KEY_UPDATE   = 8'h12;
  localparam logic [7:0] OP_SIGN_DIGEST  = 8'h13;
  localparam logic [7:0] OP_VERIFY_WRITE = 8'h14;
  localparam logic [7:0] OP_VERIFY_CHECK = 8'h15;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_BAD_ARG  = 4'd2;
  localparam logic [3:0] STATUS_MISMATCH = 4'd5;

  // CONTEXT STORE ADDRESSES
  localparam logic [7:0] CS_TH     = 8'h80;
  localparam logic [7:0] CS_SIGN   = 8'h90;
  localparam logic [7:0] CS_INNER  = 8'h98;  // inner HMAC digest, spare words
  localparam logic [7:0] CS_IPAD   = 8'hA0;
  localparam logic [7:0] CS_OPAD   = 8'hA8;

  // KEY STORE OFFSETS IN A SESSION
  localparam logic [6:0] KS_ECDHE     = 7'h00;
  localparam logic [6:0] KS_HS        = 7'h06;
  localparam logic [6:0] KS_REQ_HS    = 7'h0C;
  localparam logic [6:0] KS_RSP_HS    = 7'h12;
  localparam logic [6:0] KS_REQ_FIN   = 7'h18;
  localparam logic [6:0] KS_RSP_FIN   = 7'h1E;
  localparam logic [6:0] KS_SALT      = 7'h24;
  localparam logic [6:0] KS_MASTER    = 7'h2A;
  localparam logic [6:0] KS_REQ_DATA  = 7'h30;
  localparam logic [6:0] KS_RSP_DATA  = 7'h36;
  localparam logic [6:0] KS_EXPORT    = 7'h3C;
  localparam logic [6:0] KS_REQ_GROUP = 7'h48;
  localparam logic [6:0] KS_RSP_GROUP = 7'h50;
  localparam logic [6:0] KS_PREV_STEP = 7'h10;  // previous group above the current one

  // LABELS
  localparam logic [3:0] LABEL_REQ_HS   = 4'd0;
  localparam logic [3:0] LABEL_RSP_HS   = 4'd1;
  localparam logic [3:0] LABEL_FINISHED = 4'd2;
  localparam logic [3:0] LABEL_KEY      = 4'd3;
  localparam logic [3:0] LABEL_IV       = 4'd4;
  localparam logic [3:0] LABEL_DERIVED  = 4'd5;
  localparam logic [3:0] LABEL_REQ_APP  = 4'd6;
  localparam logic [3:0] LABEL_RSP_APP  = 4'd7;
  localparam logic [3:0] LABEL_EXPORT   = 4'd8;
  localparam logic [3:0] LABEL_UPDATE   = 4'd9;

  function automatic logic [4:0] label_length(input logic [3:0] label);
    case (label)
      LABEL_REQ_HS:   return 5'd11;
      LABEL_RSP_HS:   return 5'd11;
      LABEL_FINISHED: return 5'd8;
      LABEL_KEY:      return 5'd3;
      LABEL_IV:       return 5'd2;
      LABEL_DERIVED:  return 5'd7;
      LABEL_REQ_APP:  return 5'd12;
      LABEL_RSP_APP:  return 5'd12;
      LABEL_EXPORT:   return 5'd10;
      default:        return 5'd11;
    endcase
  endfunction

  function automatic logic [7:0] label_byte(input logic [3:0] label, input logic [4:0] position);
    logic [95:0] text;
    case (label)
      LABEL_REQ_HS:   text = 96'("req hs data");
      LABEL_RSP_HS:   text = 96'("rsp hs data");
      LABEL_FINISHED: text = 96'("finished");
      LABEL_KEY:      text = 96'("key");
      LABEL_IV:       text = 96'("iv");
      LABEL_DERIVED:  text = 96'("derived");
      LABEL_REQ_APP:  text = 96'("req app data");
      LABEL_RSP_APP:  text = 96'("rsp app data");
      LABEL_EXPORT:   text = 96'("exp master");
      default:        text = 96'("traffic upd");
    endcase
    return text[8*(label_length(label) - 5'd1 - position) +: 8];
  endfunction

  // SIGNING CONTEXT STRINGS
  function automatic logic [5:0] sign_context_length(input logic [1:0] index);
    case (index)
      2'd0:    return 6'd34;
      2'd1:    return 6'd24;
      default: return 6'd32;
    endcase
  endfunction

  function automatic logic [7:0] sign_context_byte(input logic [1:0] index, input logic [5:0] position);
    logic [271:0] text;
    case (index)
      2'd0:    text = 272'("responder-key_exchange_rsp signing");
      2'd1:    text = 272'("requester-finish signing");
      default: text = 272'("responder-challenge_auth signing");
    endcase
    return text[8*(sign_context_length(index) - 6'd1 - position) +: 8];
  endfunction

  localparam logic [127:0] SIGN_PREFIX = "dmtf-spdm-v1.2.*";

  function automatic logic [63:0] byte_swap(input logic [63:0] value);
    for (int i = 0; i < 8; i++) begin
      byte_swap[8*i +: 8] = value[8*(7-i) +: 8];
    end
  endfunction

  // MACRO PROGRAMS
  typedef enum logic [3:0] {
    M_END,
    M_KEYSET,
    M_HMAC,
    M_COPY,
    M_EVENT,
    M_SIGN,
    M_CTX_INIT,
    M_UPDATE,
    M_FINAL
  } macro_kind_t;

  typedef enum logic [3:0] {
    MSG_IPAD,
    MSG_OPAD,
    MSG_ECDHE,
    MSG_ZERO,
    MSG_TH,
    MSG_OUTER,
    MSG_INFO,
    MSG_SIGN,
    MSG_UPDATE,
    MSG_FINAL
  } message_t;

  typedef enum logic [2:0] {
    D_SECRET,
    D_KEY,
    D_GROUP,
    D_BANK,
    D_COMPARE
  } dest_t;

  typedef struct packed {
    macro_kind_t kind;
    logic        zero_key;
    logic [6:0]  key_offset;
    message_t    message;
    logic [3:0]  label;
    logic        with_th;
    logic [7:0]  out_length;
    dest_t       dest;
    logic [6:0]  dest_offset;
  } macro_t;

  function automatic macro_t plain(input macro_kind_t kind);
    macro_t m;
    m = '0;
    m.kind = kind;
    return m;
  endfunction

  function automatic macro_t keyset(input logic zero_key, input logic [6:0] key_offset);
    macro_t m;
    m = plain(M_KEYSET);
    m.zero_key = zero_key;
    m.key_offset = key_offset;
    return m;
  endfunction

  function automatic macro_t hmac(input message_t message, input dest_t dest, input logic [6:0] dest_offset);
    macro_t m;
    m = plain(M_HMAC);
    m.message = message;
    m.dest = dest;
    m.dest_offset = dest_offset;
    return m;
  endfunction

  function automatic macro_t expand(input logic [3:0] label, input logic with_th, input logic [7:0] out_length,
                                    input dest_t dest, input logic [6:0] dest_offset);
    macro_t m;
    m = hmac(MSG_INFO, dest, dest_offset);
    m.label = label;
    m.with_th = with_th;
    m.out_length = out_length;
    return m;
  endfunction

  function automatic macro_t macro_at(input logic [7:0] opcode, input logic [3:0] pc, input logic direction);
    logic [6:0] secret_step;
    logic [6:0] group_step;
    secret_step = direction ? 7'd6 : 7'd0;
    group_step  = direction ? 7'd8 : 7'd0;
    macro_at = plain(M_END);
    case (opcode)
      OP_HASH_INIT: begin
        if (pc == 4'd0) macro_at = plain(M_CTX_INIT);
      end
      OP_HASH_UPDATE: begin
        if (pc == 4'd0) macro_at = plain(M_UPDATE);
      end
      OP_HASH_FINAL: begin
        if (pc == 4'd0) macro_at = plain(M_FINAL);
      end
      OP_SIGN_DIGEST: begin
        if (pc == 4'd0) macro_at = plain(M_SIGN);
      end
      OP_DERIVE_HS: begin
        case (pc)
          4'd0:  macro_at = keyset(1'b1, 7'd0);
          4'd1:  macro_at = hmac(MSG_ECDHE, D_SECRET, KS_HS);
          4'd2:  macro_at = keyset(1'b0, KS_HS);
          4'd3:  macro_at = expand(LABEL_REQ_HS, 1'b1, 8'd48, D_SECRET, KS_REQ_HS);
          4'd4:  macro_at = expand(LABEL_RSP_HS, 1'b1, 8'd48, D_SECRET, KS_RSP_HS);
          4'd5:  macro_at = keyset(1'b0, KS_REQ_HS);
          4'd6:  macro_at = expand(LABEL_FINISHED, 1'b0, 8'd48, D_SECRET, KS_REQ_FIN);
          4'd7:  macro_at = expand(LABEL_KEY, 1'b0, 8'd32, D_KEY, 7'd0);
          4'd8:  macro_at = expand(LABEL_IV, 1'b0, 8'd12, D_GROUP, KS_REQ_GROUP);
          4'd9:  macro_at = keyset(1'b0, KS_RSP_HS);
          4'd10: macro_at = expand(LABEL_FINISHED, 1'b0, 8'd48, D_SECRET, KS_RSP_FIN);
          4'd11: macro_at = expand(LABEL_KEY, 1'b0, 8'd32, D_KEY, 7'd0);
          4'd12: macro_at = expand(LABEL_IV, 1'b0, 8'd12, D_GROUP, KS_RSP_GROUP);
          4'd13: macro_at = plain(M_EVENT);
          default: ;
        endcase
      end
      OP_DERIVE_DATA: begin
        case (pc)
          4'd0:  macro_at = keyset(1'b0, KS_HS);
          4'd1:  macro_at = expand(LABEL_DERIVED, 1'b0, 8'd48, D_SECRET, KS_SALT);
          4'd2:  macro_at = keyset(1'b0, KS_SALT);
          4'd3:  macro_at = hmac(MSG_ZERO, D_SECRET, KS_MASTER);
          4'd4:  macro_at = keyset(1'b0, KS_MASTER);
          4'd5:  macro_at = expand(LABEL_REQ_APP, 1'b1, 8'd48, D_SECRET, KS_REQ_DATA);
          4'd6:  macro_at = expand(LABEL_RSP_APP, 1'b1, 8'd48, D_SECRET, KS_RSP_DATA);
          4'd7:  macro_at = expand(LABEL_EXPORT, 1'b1, 8'd48, D_SECRET, KS_EXPORT);
          4'd8:  macro_at = keyset(1'b0, KS_REQ_DATA);
          4'd9:  macro_at = expand(LABEL_KEY, 1'b0, 8'd32, D_KEY, 7'd0);
          4'd10: macro_at = expand(LABEL_IV, 1'b0, 8'd12, D_GROUP, KS_REQ_GROUP);
          4'd11: macro_at = keyset(1'b0, KS_RSP_DATA);
          4'd12: macro_at = expand(LABEL_KEY, 1'b0, 8'd32, D_KEY, 7'd0);
          4'd13: macro_at = expand(LABEL_IV, 1'b0, 8'd12, D_GROUP, KS_RSP_GROUP);
          4'd14: macro_at = plain(M_EVENT);
          default: ;
        endcase
      end
      OP_KEY_UPDATE: begin
        case (pc)
          4'd0: begin
            macro_at = plain(M_COPY);
            macro_at.dest_offset = KS_REQ_GROUP + group_step;
          end
          4'd1:  macro_at = keyset(1'b0, KS_REQ_DATA + secret_step);
          4'd2:  macro_at = expand(LABEL_UPDATE, 1'b0, 8'd48, D_SECRET, KS_REQ_DATA + secret_step);
          4'd3:  macro_at = keyset(1'b0, KS_REQ_DATA + secret_step);
          4'd4:  macro_at = expand(LABEL_KEY, 1'b0, 8'd32, D_KEY, 7'd0);
          4'd5:  macro_at = expand(LABEL_IV, 1'b0, 8'd12, D_GROUP, KS_REQ_GROUP + group_step);
          4'd6:  macro_at = plain(M_EVENT);
          default: ;
        endcase
      end
      OP_VERIFY_WRITE: begin
        case (pc)
          4'd0:  macro_at = keyset(1'b0, KS_REQ_FIN + secret_step);
          4'd1:  macro_at = hmac(MSG_TH, D_BANK, 7'd0);
          default: ;
        endcase
      end
      OP_VERIFY_CHECK: begin
        case (pc)
          4'd0:  macro_at = keyset(1'b0, KS_REQ_FIN + secret_step);
          4'd1:  macro_at = hmac(MSG_TH, D_COMPARE, 7'd0);
          default: ;
        endcase
      end
      default: ;
    endcase
  endfunction

  // PHASES
  typedef enum logic [4:0] {
    P_IDLE,
    P_DECODE,
    P_SHA_INIT,
    P_LOAD_LENGTH,
    P_LOAD_STATE,
    P_MESSAGE,
    P_SAVE_STATE,
    P_SAVE_DIGEST,
    P_STORE_SECRET,
    P_KEY_CAPTURE,
    P_GROUP_WRITE,
    P_GROUP_COPY,
    P_BANK_WRITE,
    P_BANK_COMPARE,
    P_ADD_LENGTH,
    P_WRITE_LENGTH,
    P_EVENT,
    P_SKIP,
    P_WIPE,
    P_FINISH
  } phase_t;

  // COMMAND REGISTERS
  logic [7:0]  opcode;
  logic        session;
  logic        direction;
  logic [1:0]  context_index;
  logic [12:0] length;
  logic        write_digest;  // HASH_FINAL also writes the digest into a bank
  logic [7:0]  version_copy;

  phase_t      phase;
  phase_t      phase_next;
  logic        finish_next;
  logic [3:0]  macro_pc;
  logic [2:0]  step;
  macro_t      macro;
  macro_t      active_macro;  // macro registered at decode, steady while its phase runs
  logic [7:0]  phase_address;
  message_t    message;
  logic [3:0]  word_count;
  logic [3:0]  word_count_next;
  logic [3:0]  return_count;
  logic        mismatch;
  logic        scratch_used;  // HMAC scratch in the context store holds key material
  logic [1:0]  in_message;    // phase is P_MESSAGE, for the packer and for the segments

  logic [7:0]  session_base;
  logic [7:0]  context_base;

  assign session_base = session ? 8'h70 : 8'h00;
  assign context_base = {1'b0, context_index, 5'd0};
  assign macro        = macro_at(opcode, macro_pc, direction);

  macro_t first_macro;  // an opcode without a program is refused

  assign first_macro = macro_at(opcode, 4'd0, 1'b0);

  // MICRO STEPS
  phase_t      micro_phase;
  logic [7:0]  micro_address;
  message_t    micro_message;
  logic        micro_last;

  always_comb begin
    micro_phase   = P_FINISH;
    micro_address = '0;
    micro_message = MSG_IPAD;
    micro_last    = 1'b1;
    case (macro.kind)
      M_KEYSET: begin
        micro_last = (step == 3'd5);
        case (step)
          3'd0: micro_phase = P_SHA_INIT;
          3'd1: begin
            micro_phase   = P_MESSAGE;
            micro_message = MSG_IPAD;
          end
          3'd2: begin
            micro_phase   = P_SAVE_STATE;
            micro_address = CS_IPAD;
          end
          3'd3: micro_phase = P_SHA_INIT;
          3'd4: begin
            micro_phase   = P_MESSAGE;
            micro_message = MSG_OPAD;
          end
          default: begin
            micro_phase   = P_SAVE_STATE;
            micro_address = CS_OPAD;
          end
        endcase
      end
      M_HMAC: begin
        micro_last = (step == 3'd5);
        case (step)
          3'd0: begin
            micro_phase   = P_LOAD_STATE;
            micro_address = CS_IPAD;
          end
          3'd1: begin
            micro_phase   = P_MESSAGE;
            micro_message = macro.message;
          end
          3'd2: begin
            micro_phase   = P_SAVE_DIGEST;
            micro_address = CS_INNER;
          end
          3'd3: begin
            micro_phase   = P_LOAD_STATE;
            micro_address = CS_OPAD;
          end
          3'd4: begin
            micro_phase   = P_MESSAGE;
            micro_message = MSG_OUTER;
          end
          default: begin
            micro_address = session_base + {1'b0, macro.dest_offset};
            case (macro.dest)
              D_SECRET:  micro_phase = P_STORE_SECRET;
              D_KEY:     micro_phase = P_KEY_CAPTURE;
              D_GROUP:   micro_phase = P_GROUP_WRITE;
              D_BANK:    micro_phase = P_BANK_WRITE;
              default:   micro_phase = P_BANK_COMPARE;
            endcase
          end
        endcase
      end
      M_COPY: begin
        micro_phase   = P_GROUP_COPY;
        micro_address = session_base + {1'b0, macro.dest_offset};
      end
      M_EVENT: begin
        micro_phase = P_EVENT;
      end
      M_SIGN: begin
        micro_last = (step == 3'd2);
        case (step)
          3'd0: micro_phase = P_SHA_INIT;
          3'd1: begin
            micro_phase   = P_MESSAGE;
            micro_message = MSG_SIGN;
          end
          default: begin
            micro_phase   = P_SAVE_DIGEST;
            micro_address = CS_SIGN;
          end
        endcase
      end
      M_CTX_INIT: begin
        micro_last = (step == 3'd2);
        case (step)
          3'd0: micro_phase = P_SHA_INIT;
          3'd1: begin
            micro_phase   = P_SAVE_STATE;
            micro_address = context_base;
          end
          default: begin
            micro_phase   = P_WRITE_LENGTH;
            micro_address = context_base + 8'h18;
          end
        endcase
      end
      M_UPDATE: begin
        micro_last = (step == 3'd5);
        case (step)
          3'd0: begin
            micro_phase   = P_LOAD_LENGTH;
            micro_address = context_base + 8'h18;
          end
          3'd1: begin
            micro_phase   = P_LOAD_STATE;
            micro_address = context_base;
          end
          3'd2: begin
            micro_phase   = P_MESSAGE;
            micro_message = MSG_UPDATE;
          end
          3'd3: begin
            micro_phase   = P_SAVE_STATE;
            micro_address = context_base;
          end
          3'd4: micro_phase = P_ADD_LENGTH;
          default: begin
            micro_phase   = P_WRITE_LENGTH;
            micro_address = context_base + 8'h18;
          end
        endcase
      end
      M_FINAL: begin
        micro_last = (step == 3'd4);
        case (step)
          3'd0: begin
            micro_phase   = P_LOAD_LENGTH;
            micro_address = context_base + 8'h18;
          end
          3'd1: begin
            micro_phase   = P_LOAD_STATE;
            micro_address = context_base;
          end
          3'd2: begin
            micro_phase   = P_MESSAGE;
            micro_message = MSG_FINAL;
          end
          3'd3: begin
            micro_phase   = P_SAVE_DIGEST;
            micro_address = CS_TH + {4'd0, session, 3'd0};
          end
          default: begin
            if (write_digest) begin
              micro_phase = P_BANK_WRITE;
            end else begin
              micro_phase = P_SKIP;
            end
          end
        endcase
      end
      default: ;
    endcase
  end

  // RETURNED READ DATA
  // Store read data is registered on entry, so the lane sees it three cycles
  // after the grant. The registers read zero when no read returns.
  logic        ks_return_valid;
  logic [63:0] ks_return_data;
  logic        cs_return_valid;
  logic [63:0] cs_return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_return_valid <= 1'b0;
      ks_return_data  <= '0;
      cs_return_valid <= 1'b0;
      cs_return_data  <= '0;
    end else begin
      ks_return_valid <= ks_rvalid;
      ks_return_data  <= ks_rvalid ? ks_rdata : 64'd0;
      cs_return_valid <= cs_rvalid;
      cs_return_data  <= cs_rvalid ? cs_rdata : 64'd0;
    end
  end

  // SHA ENGINE
  logic        sha_init;
  logic        sha_load_valid;
  logic [2:0]  sha_load_index;
  logic        sha_start;
  logic        sha_msg_valid;
  logic [63:0] sha_msg_data;
  logic        sha_msg_ready;
  logic        sha_done;
  logic        sha_busy;
  logic [2:0]  state_index;
  logic [63:0] state_word;
  logic [63:0] digest_word;

  assign digest_word = byte_swap(state_word);

  sse_sha384 u_sha (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .init        (sha_init),
    .load_valid  (sha_load_valid),
    .load_index  (sha_load_index),
    .load_data   (cs_return_data),
    .start       (sha_start),
    .msg_valid   (sha_msg_valid),
    .msg_data    (sha_msg_data),
    .msg_ready   (sha_msg_ready),
    .done        (sha_done),
    .busy        (sha_busy),
    .state_index (state_index),
    .state_word  (state_word)
  );

  // MESSAGE SEGMENTS
  // Each message is up to three data segments, then 0x80, the zero fill and
  // the bit length. A segment of length zero is skipped.
  typedef enum logic [2:0] {
    S_NONE,
    S_FILL,
    S_CONST,
    S_KS,
    S_CS,
    S_BANK,
    S_LENGTH
  } segment_t;

  logic [2:0]  segment_index;
  logic        segment_active;
  segment_t    segment_type;
  logic [12:0] segment_remaining;  // bytes not yet in the packer
  logic [12:0] segment_unissued;   // bytes not yet read from a store
  logic [7:0]  segment_address;
  logic [7:0]  segment_value;
  logic [6:0]  segment_position;
  logic        segments_done;
  logic [1:0]  reads_inflight;
  logic        bank_started;

  logic [63:0] pad_total;       // message length for the padding
  logic [9:0]  sha_words;       // words of the message that go to the engine
  logic [9:0]  out_word_index;
  logic        block_open;
  logic [63:0] context_length;
  logic [6:0]  partial_length;
  logic [4:0]  info_length;

  assign partial_length = context_length[6:0];
  assign info_length    = 5'd10 + label_length(active_macro.label);

  segment_t    next_type;
  logic [12:0] next_count;
  logic [7:0]  next_address;
  logic [7:0]  next_value;
  logic        padded;
  logic [7:0]  pad_byte;

  assign padded   = (message != MSG_IPAD) && (message != MSG_OPAD) && (message != MSG_UPDATE);
  assign pad_byte = (message == MSG_IPAD) ? 8'h36 : 8'h5c;

  always_comb begin
    next_type    = S_NONE;
    next_count   = '0;
    next_address = '0;
    next_value   = '0;
    case (segment_index)
      3'd0: begin
        case (message)
          MSG_IPAD, MSG_OPAD: begin
            next_type    = S_KS;
            next_count   = 13'd48;
            if (active_macro.zero_key) begin
              next_type = S_FILL;
            end
            next_address = session_base + {1'b0, active_macro.key_offset};
            next_value   = pad_byte;
          end
          MSG_ECDHE: begin
            next_type    = S_KS;
            next_count   = 13'd48;
            next_address = session_base + {1'b0, KS_ECDHE};
          end
          MSG_ZERO: begin
            next_type  = S_FILL;
            next_count = 13'd48;
          end
          MSG_TH: begin
            next_type    = S_CS;
            next_count   = 13'd48;
            next_address = CS_TH + {4'd0, session, 3'd0};
          end
          MSG_OUTER: begin
            next_type    = S_CS;
            next_count   = 13'd48;
            next_address = CS_INNER;
          end
          MSG_INFO: begin
            next_type  = S_CONST;
            next_count = {8'd0, info_length};
          end
          MSG_SIGN: begin
            next_type  = S_CONST;
            next_count = 13'd100;
          end
          default: begin
            next_type    = S_CS;
            next_count   = {6'd0, partial_length};
            next_address = context_base + 8'h08;
          end
        endcase
      end
      3'd1: begin
        case (message)
          MSG_IPAD, MSG_OPAD: begin
            next_type  = S_FILL;
            next_count = 13'd80;
            next_value = pad_byte;
          end
          MSG_INFO, MSG_SIGN: begin
            next_type    = S_CS;
            next_count   = ((message == MSG_SIGN) || active_macro.with_th) ? 13'd48 : 13'd0;
            next_address = CS_TH + {4'd0, session, 3'd0};
          end
          MSG_UPDATE: begin
            next_type  = S_BANK;
            next_count = length;
          end
          default: ;
        endcase
      end
      3'd2: begin
        if (message == MSG_INFO) begin
          next_type  = S_FILL;
          next_count = 13'd1;
          next_value = 8'h01;
        end
      end
      3'd3: begin
        next_type  = S_FILL;
        next_count = padded ? 13'd1 : 13'd0;
        next_value = 8'h80;
      end
      3'd4: begin
        next_type  = S_FILL;
        next_count = padded ? (13'(7'(7'd111 - pad_total[6:0])) + 13'd8) : 13'd0;
      end
      3'd5: begin
        next_type  = S_LENGTH;
        next_count = padded ? 13'd8 : 13'd0;
      end
      default: ;
    endcase
  end

  // INPUT DATA SELECTS
  // The segment type again, one-hot with a copy per half of the input word.
  localparam int SOURCE_FILL   = 0;
  localparam int SOURCE_CONST  = 1;
  localparam int SOURCE_LENGTH = 2;
  localparam int SOURCE_KS     = 3;
  localparam int SOURCE_CS     = 4;
  localparam int SOURCE_BANK   = 5;

  logic            segment_load;
  logic [5:0]      source_next;
  logic [1:0][5:0] source_select;

  assign segment_load = (phase != P_DECODE) && in_message[1] && !segment_active && !segments_done
                     && (segment_index != 3'd6) && (next_count != 13'd0);

  always_comb begin
    source_next = '0;
    case (next_type)
      S_FILL:   source_next[SOURCE_FILL]   = 1'b1;
      S_CONST:  source_next[SOURCE_CONST]  = 1'b1;
      S_LENGTH: source_next[SOURCE_LENGTH] = 1'b1;
      S_KS:     source_next[SOURCE_KS]     = 1'b1;
      S_CS:     source_next[SOURCE_CS]     = 1'b1;
      S_BANK:   source_next[SOURCE_BANK]   = 1'b1;
      default: ;
    endcase
  end

  for (genvar half = 0; half < 2; half++) begin : g_source_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        source_select[half] <= '0;
      end else if (segment_load) begin
        source_select[half] <= source_next;
      end
    end
  end

  // CONSTANT BYTES
  logic [7:0] const_byte;
  logic [6:0] sign_context_start;

  assign sign_context_start = 7'd100 - {1'b0, sign_context_length(context_index)};

  always_comb begin
    const_byte = 8'h00;
    if (message == MSG_SIGN) begin
      if (segment_position < 7'd64) begin
        const_byte = SIGN_PREFIX[8*(15 - segment_position[3:0]) +: 8];
      end else if (segment_position >= sign_context_start) begin
        const_byte = sign_context_byte(context_index, 6'(segment_position - sign_context_start));
      end
    end else begin
      case (segment_position)
        7'd0:    const_byte = active_macro.out_length;
        7'd1:    const_byte = 8'h00;
        7'd2:    const_byte = "s";
        7'd3:    const_byte = "p";
        7'd4:    const_byte = "d";
        7'd5:    const_byte = "m";
        7'd6:    const_byte = 8'h30 + {4'd0, version_copy[7:4]};
        7'd7:    const_byte = ".";
        7'd8:    const_byte = 8'h30 + {4'd0, version_copy[3:0]};
        7'd9:    const_byte = " ";
        default: const_byte = label_byte(active_macro.label, 5'(segment_position - 7'd10));
      endcase
    end
  end

  // BANK READ BUFFER
  // Three entries let rd_ready come from flops alone. A beat can arrive in
  // every cycle that ready is high, and ready is raised only while the count
  // plus the beat that may still arrive leaves an entry free.
  logic [63:0]     bank_entry [0:2];
  logic [63:0]     bank_head;
  logic [2:0]      bank_write_ptr;  // one-hot
  logic [3:0][2:0] bank_read_ptr;   // one-hot, a copy per quarter of the head word
  logic [1:0]      bank_count;
  logic            bank_push;
  logic            bank_pop;
  logic            bank_stream_on;
  logic            bank_stream_next;
  logic            read_start_want;

  assign bank_push        = rd_valid && rd_ready;
  assign bank_stream_next = rd_start || (bank_stream_on && !(bank_push && rd_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_ptr <= 3'b001;
      bank_count     <= '0;
      bank_stream_on <= 1'b0;
      rd_ready       <= 1'b0;
    end else begin
      if (bank_push) begin
        bank_write_ptr <= {bank_write_ptr[1:0], bank_write_ptr[2]};
      end
      bank_count     <= bank_count + {1'b0, bank_push} - {1'b0, bank_pop};
      bank_stream_on <= bank_stream_next;
      rd_ready       <= bank_stream_next && (({1'b0, bank_count} + {2'b0, rd_ready}) <= 3'd2);
    end
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_bank_head
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_read_ptr[quarter] <= 3'b001;
      end else if (bank_pop) begin
        bank_read_ptr[quarter] <= {bank_read_ptr[quarter][1:0], bank_read_ptr[quarter][2]};
      end
    end

    assign bank_head[16*quarter +: 16] = ({16{bank_read_ptr[quarter][0]}} & bank_entry[0][16*quarter +: 16])
                                       | ({16{bank_read_ptr[quarter][1]}} & bank_entry[1][16*quarter +: 16])
                                       | ({16{bank_read_ptr[quarter][2]}} & bank_entry[2][16*quarter +: 16]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (bank_push && bank_write_ptr[i]) begin
        bank_entry[i] <= rd_data;
      end
    end
  end

  // PACKER
  // Bytes queue in stream order from bit 0. A store read is issued only if
  // its data fits when it returns, counting eight bytes for each read still
  // in flight. The next contents are built both with and without a pop from
  // flops only, and the pop picks one of them at the end.
  logic [127:0] pack_data;
  logic [4:0]   pack_count;
  logic         pack_out_valid;
  logic         pack_pop;
  logic [4:0]   count_after_pop;
  logic [4:0]   count_popped;
  logic [4:0]   pack_count_next;
  logic [1:0][3:0] shift_kept;    // pack count, a copy per half of the packer
  logic [1:0][3:0] shift_popped;  // pack count less eight, floored at zero
  logic [1:0]   room_kept;        // pack count at most eight
  logic         pack_full;        // pack count at least eight
  logic         pack_empty;
  logic [127:0] shifted_kept;
  logic [127:0] shifted_popped;
  logic [127:0] data_kept;
  logic [127:0] data_popped;
  logic         in_valid;
  logic         in_ready;
  logic         in_fire;
  logic [63:0]  in_data;
  logic [3:0]   in_bytes;
  logic [3:0]   chunk_bytes;
  logic [3:0]   issue_bytes;
  logic [63:0]  in_masked;
  logic         to_sha;
  logic         tail_want;
  logic         tail_pop;
  logic         read_segment;
  logic         read_room;
  logic         read_want;
  logic         read_issued;
  logic         read_returned;

  assign chunk_bytes    = (segment_remaining >= 13'd8) ? 4'd8 : segment_remaining[3:0];
  assign issue_bytes    = (segment_unissued >= 13'd8) ? 4'd8 : segment_unissued[3:0];
  assign to_sha         = (out_word_index < sha_words);
  assign pack_out_valid = in_message[0] && (pack_full || (segments_done && !pack_empty));
  assign pack_pop       = (sha_msg_valid && sha_msg_ready) || tail_pop;

  always_comb begin
    in_valid = 1'b0;
    in_bytes = chunk_bytes;
    if (in_message[0] && segment_active) begin
      case (segment_type)
        S_FILL:   in_valid = 1'b1;
        S_CONST: begin
          in_valid = 1'b1;
          in_bytes = 4'd1;
        end
        S_LENGTH: begin
          in_valid = 1'b1;
          in_bytes = 4'd8;
        end
        S_KS:     in_valid = ks_return_valid;
        S_CS:     in_valid = cs_return_valid;
        S_BANK:   in_valid = (bank_count != 2'd0);
        default: ;
      endcase
    end
  end

  logic [63:0] length_bytes;

  assign length_bytes = byte_swap({pad_total[60:0], 3'd0});

  for (genvar half = 0; half < 2; half++) begin : g_in_data
    assign in_data[32*half +: 32] = ({32{source_select[half][SOURCE_FILL]}} & {4{segment_value}})
                                  | ({32{source_select[half][SOURCE_CONST]}} & ((half == 0) ? {24'd0, const_byte} : 32'd0))
                                  | ({32{source_select[half][SOURCE_LENGTH]}} & length_bytes[32*half +: 32])
                                  | ({32{source_select[half][SOURCE_KS]}} & (ks_return_data[32*half +: 32] ^ {4{segment_value}}))
                                  | ({32{source_select[half][SOURCE_CS]}} & cs_return_data[32*half +: 32])
                                  | ({32{source_select[half][SOURCE_BANK]}} & bank_head[32*half +: 32]);
  end

  // A byte beyond the chunk, or of an input that is not valid, enters as zero.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      in_masked[8*i +: 8] = (in_valid && (4'(i) < in_bytes)) ? in_data[8*i +: 8] : 8'h00;
    end
  end

  assign count_popped    = (pack_count >= 5'd8) ? pack_count - 5'd8 : 5'd0;
  assign count_after_pop = pack_pop ? count_popped : pack_count;
  assign in_ready        = pack_pop || room_kept[0];
  assign in_fire         = in_valid && in_ready;
  assign pack_count_next = (phase == P_FINISH) ? 5'd0 : count_after_pop + (in_fire ? {1'b0, in_bytes} : 5'd0);

  for (genvar half = 0; half < 2; half++) begin : g_pack
    logic [127:0] kept_full;
    logic [127:0] popped_full;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        shift_kept[half]   <= '0;
        shift_popped[half] <= '0;
        room_kept[half]    <= 1'b1;
      end else begin
        shift_kept[half]   <= pack_count_next[3:0];
        shift_popped[half] <= (pack_count_next >= 5'd8) ? 4'(pack_count_next - 5'd8) : 4'd0;
        room_kept[half]    <= (pack_count_next <= 5'd8);
      end
    end

    assign kept_full   = {64'd0, in_masked} << {shift_kept[half], 3'd0};
    assign popped_full = {64'd0, in_masked} << {shift_popped[half], 3'd0};

    assign shifted_kept[64*half +: 64]   = room_kept[half] ? kept_full[64*half +: 64] : 64'd0;
    assign shifted_popped[64*half +: 64] = popped_full[64*half +: 64];
  end

  assign data_kept   = pack_data | shifted_kept;
  assign data_popped = {64'd0, pack_data[127:64]} | shifted_popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_data  <= '0;
      pack_count <= '0;
    end else if (phase == P_FINISH) begin
      pack_data  <= '0;
      pack_count <= '0;
    end else begin
      pack_data  <= pack_pop ? data_popped : data_kept;
      pack_count <= pack_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_full  <= 1'b0;
      pack_empty <= 1'b1;
    end else begin
      pack_full  <= (pack_count_next >= 5'd8);
      pack_empty <= (pack_count_next == 5'd0);
    end
  end

  // STORE READS AND TAIL WRITES
  // The room test uses the registered count, which only falls until the
  // data of the reads in flight arrives.
  assign read_segment  = in_message[0] && segment_active && ((segment_type == S_KS) || (segment_type == S_CS));
  assign read_room     = ((reads_inflight == 2'd0) && room_kept[1]) || ((reads_inflight == 2'd1) && pack_empty);
  assign read_want     = read_segment && (segment_unissued != 13'd0) && read_room;
  assign read_returned = read_segment && in_fire;
  assign tail_want     = pack_out_valid && !to_sha;

  // ENGINE FEED
  assign sha_msg_valid = pack_out_valid && to_sha;
  assign sha_msg_data  = byte_swap(pack_data[63:0]);
  assign sha_start     = in_message[0] && to_sha && !block_open && !sha_busy;

  // STORE REQUESTS
  // Each port is driven by its own registers. The next request is worked out
  // from flops and loaded when the port is idle or its request is granted,
  // and the grant does nothing but enable these loads.
  logic [63:0] key_word [0:3];
  logic [63:0] copy_word;
  logic        copy_pending;      // group copy: word read, write not yet issued
  logic        copy_waiting;      // group copy: read issued, data not yet back

  logic        cs_next_valid;
  logic        cs_next_write;
  logic [7:0]  cs_next_addr;
  logic [63:0] cs_next_wdata;
  logic        cs_load;
  logic        cs_issue;

  logic        ks_next_valid;
  logic        ks_next_write;
  logic [7:0]  ks_next_addr;
  logic [63:0] ks_next_wdata;
  logic        ks_next_lock;
  logic        ks_load;
  logic        ks_issue;

  always_comb begin
    cs_next_valid = 1'b0;
    cs_next_write = 1'b0;
    cs_next_addr  = phase_address + {4'd0, word_count};
    tail_pop      = 1'b0;
    case (phase)
      P_LOAD_STATE: begin
        cs_next_valid = (word_count < 4'd8);
      end
      P_LOAD_LENGTH: begin
        cs_next_valid = (word_count == 4'd0);
      end
      P_SAVE_STATE: begin
        cs_next_valid = (word_count < 4'd8);
        cs_next_write = 1'b1;
      end
      P_SAVE_DIGEST: begin
        cs_next_valid = (word_count < 4'd6);
        cs_next_write = 1'b1;
      end
      P_WRITE_LENGTH: begin
        cs_next_valid = (word_count == 4'd0);
        cs_next_write = 1'b1;
      end
      P_WIPE: begin
        cs_next_valid = (word_count == 4'd0);
        cs_next_write = 1'b1;
      end
      P_MESSAGE: begin
        // A tail word leaves the packer only into an idle port because the
        // pop must not wait on the grant. It goes ahead of a store read, so
        // the pop does not wait on the read room either.
        if (tail_want && !cs_req) begin
          cs_next_valid = 1'b1;
          cs_next_write = 1'b1;
          cs_next_addr  = context_base + 8'h08 + {4'd0, out_word_index[3:0]};
          tail_pop      = 1'b1;
        end else if (read_want && (segment_type == S_CS)) begin
          cs_next_valid = 1'b1;
          cs_next_addr  = segment_address;
        end
      end
      default: ;
    endcase
  end

  always_comb begin
    ks_next_valid = 1'b0;
    ks_next_write = 1'b0;
    ks_next_addr  = phase_address + {4'd0, word_count};
    ks_next_lock  = 1'b0;
    case (phase)
      P_MESSAGE: begin
        ks_next_valid = read_want && (segment_type == S_KS);
        ks_next_addr  = segment_address;
      end
      P_STORE_SECRET: begin
        ks_next_valid = (word_count < 4'd6);
        ks_next_write = 1'b1;
      end
      P_GROUP_WRITE: begin
        ks_next_valid = (word_count < 4'd8);
        ks_next_write = 1'b1;
        ks_next_lock  = 1'b1;
      end
      P_GROUP_COPY: begin
        if (copy_pending) begin
          ks_next_valid = 1'b1;
          ks_next_write = 1'b1;
          ks_next_addr  = phase_address + {1'b0, KS_PREV_STEP} + {4'd0, word_count};
        end else begin
          ks_next_valid = (word_count < 4'd8) && !copy_waiting;
        end
      end
      default: ;
    endcase
  end

  assign cs_load     = !cs_req || cs_gnt;
  assign cs_issue    = cs_load && cs_next_valid;
  assign ks_load     = !ks_req || ks_gnt;
  assign ks_issue    = ks_load && ks_next_valid;
  assign read_issued = read_want && ((segment_type == S_KS) ? ks_load : (cs_load && !tail_pop));
  assign cs_lock     = 1'b0;

  // Write data reads zero whenever no write is held, so no secret stays on
  // the port.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_req   <= 1'b0;
      cs_write <= 1'b0;
      cs_addr  <= '0;
      cs_wdata <= '0;
    end else if (cs_load) begin
      cs_req   <= cs_next_valid;
      cs_write <= cs_next_write;
      cs_addr  <= cs_next_addr;
      cs_wdata <= cs_next_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ks_req   <= 1'b0;
      ks_write <= 1'b0;
      ks_addr  <= '0;
      ks_wdata <= '0;
      ks_lock  <= 1'b0;
    end else if (ks_load) begin
      ks_req   <= ks_next_valid;
      ks_write <= ks_next_write;
      ks_addr  <= ks_next_addr;
      ks_wdata <= ks_next_wdata;
      ks_lock  <= ks_next_valid && ks_next_lock;
    end
  end

  // STATE WORD SELECT
  // The index is a flop loaded from the next phase and word count, because it
  // selects among all 512 state bits behind every store and bank write.
  logic [2:0] state_index_next;

  assign state_index_next = (phase_next == P_GROUP_WRITE) ? ((word_count_next == 4'd5) ? 3'd1 : 3'd0) : word_count_next[2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_index <= '0;
    end else begin
      state_index <= state_index_next;
    end
  end

  // WRITE DATA SELECTS
  // Each source of write data has a select flop per half word, loaded from
  // the next phase and word count. A select is high only while its port
  // issues a write of that source, so the data needs no zeroing after it.
  localparam int CS_SELECT_STATE  = 0;
  localparam int CS_SELECT_DIGEST = 1;
  localparam int CS_SELECT_LENGTH = 2;
  localparam int KS_SELECT_DIGEST = 0;
  localparam int KS_SELECT_KEY    = 1;  // four selects, one per key word
  localparam int KS_SELECT_COPY   = 5;

  logic [2:0]      cs_select_next;
  logic [1:0][5:0] ks_select_next;
  logic            write_select_next;
  logic            wr_start_next;
  logic            bank_started_next;
  logic [1:0][2:0] cs_select;
  logic [1:0][5:0] ks_select;
  logic [1:0]      write_select;
  logic [63:0]     write_data_next;

  assign cs_select_next[CS_SELECT_STATE]  = (phase_next == P_SAVE_STATE) && (word_count_next < 4'd8);
  assign cs_select_next[CS_SELECT_DIGEST] = (phase_next == P_SAVE_DIGEST) && (word_count_next < 4'd6);
  assign cs_select_next[CS_SELECT_LENGTH] = (phase_next == P_WRITE_LENGTH) && (word_count_next == 4'd0);

  // Group word 5 takes only the low half of the digest word.
  for (genvar half = 0; half < 2; half++) begin : g_ks_select
    assign ks_select_next[half][KS_SELECT_DIGEST] = ((phase_next == P_STORE_SECRET) && (word_count_next < 4'd6))
                                                 || ((phase_next == P_GROUP_WRITE) && (word_count_next == 4'd4))
                                                 || ((phase_next == P_GROUP_WRITE) && (word_count_next == 4'd5) && (half == 0));
    for (genvar k = 0; k < 4; k++) begin : g_key
      assign ks_select_next[half][KS_SELECT_KEY + k] = (phase_next == P_GROUP_WRITE) && (word_count_next == 4'(k));
    end
    assign ks_select_next[half][KS_SELECT_COPY] = (phase_next == P_GROUP_COPY);
  end

  assign wr_start_next     = (phase == P_BANK_WRITE) && !bank_started && !wr_start && !wr_busy;
  assign bank_started_next = (phase != P_DECODE) && (bank_started || rd_start || wr_start);
  assign write_select_next = (phase_next == P_BANK_WRITE) && (word_count_next < 4'd6) && (bank_started_next || wr_start_next);

  for (genvar half = 0; half < 2; half++) begin : g_write_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cs_select[half]    <= '0;
        ks_select[half]    <= '0;
        write_select[half] <= 1'b0;
      end else begin
        cs_select[half]    <= cs_select_next;
        ks_select[half]    <= ks_select_next[half];
        write_select[half] <= write_select_next;
      end
    end

    // The copy word is zero except while a copy write is pending.
    assign cs_next_wdata[32*half +: 32] = ({32{cs_select[half][CS_SELECT_STATE]}} & state_word[32*half +: 32])
                                        | ({32{cs_select[half][CS_SELECT_DIGEST]}} & digest_word[32*half +: 32])
                                        | ({32{cs_select[half][CS_SELECT_LENGTH]}} & context_length[32*half +: 32])
                                        | ({32{tail_pop}} & pack_data[32*half +: 32]);
    assign ks_next_wdata[32*half +: 32] = ({32{ks_select[half][KS_SELECT_DIGEST]}} & digest_word[32*half +: 32])
                                        | ({32{ks_select[half][KS_SELECT_KEY + 0]}} & key_word[0][32*half +: 32])
                                        | ({32{ks_select[half][KS_SELECT_KEY + 1]}} & key_word[1][32*half +: 32])
                                        | ({32{ks_select[half][KS_SELECT_KEY + 2]}} & key_word[2][32*half +: 32])
                                        | ({32{ks_select[half][KS_SELECT_KEY + 3]}} & key_word[3][32*half +: 32])
                                        | ({32{ks_select[half][KS_SELECT_COPY]}} & copy_word[32*half +: 32]);
    assign write_data_next[32*half +: 32] = {32{write_select[half]}} & digest_word[32*half +: 32];
  end

  // ENGINE CONTROL
  // The engine writes the IV in its scrub cycle, so the init that ends a
  // command is given a cycle before the finish.
  assign sha_init       = ((phase == P_SHA_INIT) && (word_count == 4'd0)) || finish_next;
  assign sha_load_valid = (phase == P_LOAD_STATE) && cs_return_valid;
  assign sha_load_index = return_count[2:0];

  // BANK STREAMS
  logic write_busy;  // wr_busy a cycle late, for the end of the phase only
  logic write_next_valid;
  logic write_load;
  logic write_issue;
  logic compare_pop;

  assign read_start_want  = (in_message[1] && (message == MSG_UPDATE) && (length != 13'd0)) || (phase == P_BANK_COMPARE);
  assign write_next_valid = (phase == P_BANK_WRITE) && (bank_started || wr_start) && (word_count < 4'd6);
  assign write_load       = !wr_valid || wr_ready;
  assign write_issue      = write_load && write_next_valid;
  assign compare_pop      = (phase == P_BANK_COMPARE) && (bank_count != 2'd0) && (word_count < 4'd6);
  assign bank_pop         = compare_pop || (in_fire && (segment_type == S_BANK));
  assign wr_length        = 13'd48;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start   <= 1'b0;
      wr_start   <= 1'b0;
      wr_valid   <= 1'b0;
      wr_data    <= '0;
      write_busy <= 1'b0;
    end else begin
      rd_start   <= read_start_want && !bank_started && !rd_start && !rd_busy;
      wr_start   <= wr_start_next;
      write_busy <= wr_busy;
      if (write_load) begin
        wr_valid <= write_next_valid;
        wr_data  <= write_data_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_started <= 1'b0;
    end else begin
      bank_started <= bank_started_next;
    end
  end

  // PHASE COMPLETION
  logic phase_complete;
  logic message_complete;

  assign message_complete = segments_done && pack_empty && !to_sha && !block_open && !sha_busy && !cs_req;

  always_comb begin
    case (phase)
      P_SHA_INIT:     phase_complete = (word_count != 4'd0) && !sha_busy;
      P_LOAD_LENGTH:  phase_complete = (word_count != 4'd0) && cs_return_valid;
      P_LOAD_STATE:   phase_complete = (return_count == 4'd7) && cs_return_valid;
      P_MESSAGE:      phase_complete = message_complete;
      P_SAVE_STATE:   phase_complete = (word_count == 4'd8) && !cs_req;
      P_SAVE_DIGEST:  phase_complete = (word_count == 4'd6) && !cs_req;
      P_STORE_SECRET: phase_complete = (word_count == 4'd6) && !ks_req;
      P_KEY_CAPTURE:  phase_complete = (word_count == 4'd3);
      P_GROUP_WRITE:  phase_complete = (word_count == 4'd8) && !ks_req;
      P_GROUP_COPY:   phase_complete = (word_count == 4'd8) && !ks_req;
      P_BANK_WRITE:   phase_complete = (word_count == 4'd6) && !wr_valid && !write_busy;
      P_BANK_COMPARE: phase_complete = (word_count == 4'd6);
      P_WRITE_LENGTH: phase_complete = (word_count == 4'd1) && !cs_req;
      default:        phase_complete = 1'b1;
    endcase
  end

  // MESSAGE PHASE COPIES
  // The packer and the segment counters decode P_MESSAGE on many loads, so
  // they use their own flops instead of the phase register.
  logic message_next;

  assign message_next = ((phase == P_DECODE) && (micro_phase == P_MESSAGE)) || ((phase == P_MESSAGE) && !phase_complete);

  for (genvar copy = 0; copy < 2; copy++) begin : g_in_message
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_message[copy] <= 1'b0;
      end else begin
        in_message[copy] <= message_next;
      end
    end
  end

  // NEXT PHASE AND WORD COUNT
  // Both are worked out here so that the selects below can be loaded a cycle
  // ahead from the same values.
  always_comb begin
    phase_next = phase;
    case (phase)
      P_IDLE: begin
        if (cmd_start) phase_next = P_DECODE;
      end
      P_DECODE: begin
        phase_next = phase_t'(((micro_phase == P_FINISH) && scratch_used) ? P_WIPE : micro_phase);
      end
      P_WIPE: begin
        if ((word_count != 4'd0) && !cs_req) phase_next = P_FINISH;
      end
      P_FINISH: begin
        phase_next = P_IDLE;
      end
      default: begin
        if (phase_complete) phase_next = P_DECODE;
      end
    endcase
  end

  always_comb begin
    word_count_next = word_count;
    case (phase)
      P_DECODE: word_count_next = '0;
      P_WIPE: begin
        if (cs_issue && (phase_address == CS_OPAD + 8'd7)) word_count_next = 4'd1;
      end
      P_SHA_INIT: word_count_next = 4'd1;
      P_LOAD_LENGTH: begin
        if (cs_issue) word_count_next = 4'd1;
      end
      P_LOAD_STATE, P_SAVE_STATE, P_SAVE_DIGEST, P_WRITE_LENGTH: begin
        if (cs_issue) word_count_next = word_count + 4'd1;
      end
      P_STORE_SECRET, P_GROUP_WRITE: begin
        if (ks_issue) word_count_next = word_count + 4'd1;
      end
      P_GROUP_COPY: begin
        if (ks_issue && copy_pending) word_count_next = word_count + 4'd1;
      end
      P_KEY_CAPTURE: word_count_next = word_count + 4'd1;
      P_BANK_WRITE: begin
        if (write_issue) word_count_next = word_count + 4'd1;
      end
      P_BANK_COMPARE: begin
        if (compare_pop) word_count_next = word_count + 4'd1;
      end
      default: ;
    endcase
  end

  // SEQUENCER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase               <= P_IDLE;
      macro_pc            <= '0;
      step                <= '0;
      phase_address       <= '0;
      message             <= MSG_IPAD;
      word_count          <= '0;
      return_count        <= '0;
      opcode              <= '0;
      session             <= 1'b0;
      direction           <= 1'b0;
      context_index       <= '0;
      length              <= '0;
      write_digest        <= 1'b0;
      version_copy        <= '0;
      rd_bank             <= '0;
      rd_offset           <= '0;
      rd_length           <= '0;
      wr_bank             <= '0;
      wr_offset           <= '0;
      cmd_busy            <= 1'b0;
      cmd_done            <= 1'b0;
      cmd_status          <= STATUS_OK;
      key_event           <= 1'b0;
      key_event_both      <= 1'b0;
      key_event_keep_prev <= 1'b0;
      scratch_used        <= 1'b0;
      active_macro        <= '0;
    end else begin
      phase      <= phase_next;
      word_count <= word_count_next;
      cmd_done   <= 1'b0;
      key_event  <= 1'b0;

      case (phase)
        P_IDLE: begin
          if (cmd_start) begin
            opcode              <= cmd_opcode;
            session             <= cmd_session;
            direction           <= cmd_direction;
            context_index       <= cmd_index[1:0];
            length              <= cmd_length;
            write_digest        <= (cmd_length2 == 13'd48);
            version_copy        <= version;
            rd_bank             <= cmd_bank;
            rd_offset           <= cmd_offset;
            rd_length           <= (cmd_opcode == OP_VERIFY_CHECK) ? 13'd48 : cmd_length;
            wr_bank             <= (cmd_opcode == OP_HASH_FINAL) ? cmd_bank2 : cmd_bank;
            wr_offset           <= (cmd_opcode == OP_HASH_FINAL) ? cmd_offset2 : cmd_offset;
            key_event_both      <= (cmd_opcode == OP_DERIVE_HS) || (cmd_opcode == OP_DERIVE_DATA);
            key_event_keep_prev <= (cmd_opcode == OP_KEY_UPDATE);
            cmd_busy            <= 1'b1;
            cmd_status          <= STATUS_OK;
            scratch_used        <= 1'b0;
            macro_pc            <= '0;
            step                <= '0;
          end
        end

        P_DECODE: begin
          phase_address <= micro_address;
          message       <= micro_message;
          return_count  <= '0;
          active_macro  <= macro;
          if ((macro.kind == M_KEYSET) || (macro.kind == M_HMAC)) begin
            scratch_used <= 1'b1;
          end
          if ((micro_phase == P_FINISH) && scratch_used) begin
            phase_address <= CS_INNER;
          end
        end

        // The inner digest (0x98-0x9D) and the pad states (0xA0-0xAF) are
        // overwritten with zero before the command ends.
        P_WIPE: begin
          if (cs_issue) begin
            phase_address <= (phase_address == CS_INNER + 8'd5) ? CS_IPAD : phase_address + 8'd1;
          end
          if ((word_count != 4'd0) && !cs_req) begin
            scratch_used <= 1'b0;
          end
        end

        P_FINISH: begin
          cmd_busy <= 1'b0;
          cmd_done <= 1'b1;
          if (first_macro.kind == M_END) begin
            cmd_status <= STATUS_BAD_ARG;
          end else if (mismatch) begin
            cmd_status <= STATUS_MISMATCH;
          end
        end

        default: begin
          if ((phase == P_LOAD_STATE) && cs_return_valid) begin
            return_count <= return_count + 4'd1;
          end
          if (phase == P_EVENT) begin
            key_event <= 1'b1;
          end

          if (phase_complete) begin
            if (micro_last) begin
              macro_pc <= macro_pc + 4'd1;
              step     <= '0;
            end else begin
              step <= step + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // The finish follows a program end without scratch or the end of the wipe.
  assign finish_next = ((phase == P_DECODE) && (macro.kind == M_END) && !scratch_used)
                    || ((phase == P_WIPE) && (word_count != 4'd0) && !cs_req);

  // COMPARE
  // Each byte of a compared word is checked into a flop, and the next cycle
  // folds the bytes into the result, which the finish reads much later.
  logic [7:0] compare_differs;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_differs <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        compare_differs[i] <= compare_pop && (bank_head[8*i +: 8] != digest_word[8*i +: 8]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else if (((phase == P_IDLE) && cmd_start) || (phase == P_FINISH)) begin
      mismatch <= 1'b0;
    end else if (compare_differs != 8'd0) begin
      mismatch <= 1'b1;
    end
  end

  assign key_event_session   = session;
  assign key_event_direction = direction;

  // MESSAGE CONTROL
  logic [12:0] update_total;
  logic [63:0] message_total;

  assign update_total = {6'd0, partial_length} + length;

  always_comb begin
    case (micro_message)
      MSG_INFO:  message_total = 64'd139 + {59'd0, label_length(macro.label)} + (macro.with_th ? 64'd48 : 64'd0);
      MSG_SIGN:  message_total = 64'd148;
      MSG_FINAL: message_total = context_length;
      default:   message_total = 64'd176;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_index     <= '0;
      segment_active    <= 1'b0;
      segment_type      <= S_NONE;
      segment_remaining <= '0;
      segment_unissued  <= '0;
      segment_address   <= '0;
      segment_value     <= '0;
      segment_position  <= '0;
      segments_done     <= 1'b0;
      reads_inflight    <= '0;
      pad_total         <= '0;
      sha_words         <= '0;
      out_word_index    <= '0;
      block_open        <= 1'b0;
    end else if (phase == P_DECODE) begin
      segment_index  <= '0;
      segment_active <= 1'b0;
      segments_done  <= 1'b0;
      reads_inflight <= '0;
      out_word_index <= '0;
      block_open     <= 1'b0;
      pad_total      <= message_total;
      case (micro_message)
        MSG_SIGN:   sha_words <= 10'd32;
        MSG_UPDATE: sha_words <= {update_total[12:7], 4'd0};
        MSG_FINAL:  sha_words <= (partial_length <= 7'd111) ? 10'd16 : 10'd32;
        default:    sha_words <= 10'd16;
      endcase
    end else if (in_message[1]) begin
      // next segment
      if (!segment_active && !segments_done) begin
        if (segment_index == 3'd6) begin
          segments_done <= 1'b1;
        end else begin
          segment_index <= segment_index + 3'd1;
          if (next_count != 13'd0) begin
            segment_active    <= 1'b1;
            segment_type      <= next_type;
            segment_remaining <= next_count;
            segment_unissued  <= next_count;
            segment_address   <= next_address;
            segment_value     <= next_value;
            segment_position  <= '0;
          end
        end
      end

      // segment progress
      if (segment_active) begin
        if (read_issued) begin
          segment_unissued <= segment_unissued - {9'd0, issue_bytes};
          segment_address  <= segment_address + 8'd1;
        end
        if (in_fire) begin
          segment_remaining <= segment_remaining - {9'd0, in_bytes};
          segment_position  <= segment_position + 7'd1;
          if (segment_remaining == {9'd0, in_bytes}) begin
            segment_active <= 1'b0;
          end
        end
      end
      reads_inflight <= reads_inflight + {1'b0, read_issued} - {1'b0, read_returned};

      // output words
      if (pack_pop) begin
        out_word_index <= out_word_index + 10'd1;
      end
      if (sha_start) begin
        block_open <= 1'b1;
      end else if (sha_msg_valid && sha_msg_ready && (out_word_index[3:0] == 4'd15)) begin
        block_open <= 1'b0;
      end
    end
  end

  // CONTEXT LENGTH
  logic [63:0] length_sum;

  sse_sha_adder u_length_adder (
    .a   (context_length),
    .b   ({51'd0, length}),
    .sum (length_sum)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_length <= '0;
    end else if ((phase == P_IDLE) && cmd_start) begin
      context_length <= '0;
    end else if ((phase == P_LOAD_LENGTH) && cs_return_valid) begin
      context_length <= cs_return_data;
    end else if (phase == P_ADD_LENGTH) begin
      context_length <= length_sum;
    end
  end

  // SECRETS
  // The traffic key, the copied group word and the compare result are
  // cleared at the end of every command.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_word    <= '0;
      copy_pending <= 1'b0;
      copy_waiting <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        key_word[i] <= '0;
      end
    end else if (phase == P_FINISH) begin
      copy_word    <= '0;
      copy_pending <= 1'b0;
      copy_waiting <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        key_word[i] <= '0;
      end
    end else begin
      // The four key words shift in, so the digest word loads one register.
      if (phase == P_KEY_CAPTURE) begin
        for (int i = 0; i < 3; i++) begin
          key_word[i] <= key_word[i+1];
        end
        key_word[3] <= digest_word;
      end

      if (phase == P_GROUP_COPY) begin
        if (ks_issue && !copy_pending) begin
          copy_waiting <= 1'b1;
        end
        if (copy_waiting && ks_return_valid) begin
          copy_word    <= ks_return_data;
          copy_waiting <= 1'b0;
          copy_pending <= 1'b1;
        end
        if (ks_issue && copy_pending) begin
          copy_pending <= 1'b0;
          copy_word    <= '0;
        end
      end
    end
  end

endmodule
