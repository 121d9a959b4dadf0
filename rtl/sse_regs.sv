// Register file, buffer windows and command issue for the four lanes.
module sse_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        core_req,
  input  logic        core_write,
  input  logic [11:0] core_addr,
  input  logic [31:0] core_wdata,
  output logic        core_done,
  output logic [31:0] core_rdata,
  output logic        irq_core,

  input  logic        sweep_done,

  output logic        win_req,
  output logic        win_write,
  output logic [1:0]  win_bank,
  output logic [8:0]  win_addr,
  output logic [31:0] win_wdata,
  output logic        win_half,
  input  logic        win_gnt,
  input  logic        win_rvalid,
  input  logic [63:0] win_rdata,

  input  logic [1:0]  rx_full,
  input  logic [12:0] rx_len0,
  input  logic [12:0] rx_len1,
  output logic [1:0]  rx_release,
  input  logic [1:0]  rx_frame_done,
  input  logic        rx_error,
  output logic        tx_send,
  output logic        tx_send_bank,
  output logic [12:0] tx_send_length,
  input  logic [1:0]  tx_queued,
  input  logic [1:0]  tx_frame_done,

  output logic [7:0]  cmd_opcode,
  output logic        cmd_session,
  output logic        cmd_direction,
  output logic [1:0]  cmd_bank,
  output logic [3:0]  cmd_index,
  output logic [11:0] cmd_offset,
  output logic [12:0] cmd_length,
  output logic [11:0] cmd_offset2,
  output logic [12:0] cmd_length2,
  output logic [1:0]  cmd_bank2,
  output logic [7:0]  cmd_stream,
  output logic [3:0]  cmd_tag,
  output logic [7:0]  version,

  output logic        sha_start,
  input  logic        sha_busy,
  input  logic        sha_done,
  input  logic [3:0]  sha_status,
  input  logic        key_event,
  input  logic        key_event_session,
  input  logic        key_event_direction,
  input  logic        key_event_both,
  input  logic        key_event_keep_prev,

  output logic        aes_start,
  output logic        aes_slot_enable,
  output logic        aes_prev_valid,
  input  logic        aes_busy,
  input  logic        aes_done,
  input  logic [3:0]  aes_status,
  input  logic        aes_used_prev,
  input  logic        aes_prev_discard,
  input  logic        aes_slot_clear,
  input  logic        aes_slot_set,

  output logic        pka_start,
  input  logic        pka_busy,
  input  logic        pka_done,
  input  logic [3:0]  pka_status,
  input  logic        pka_outstanding,
  input  logic        pka_discard,

  output logic        push_start,
  input  logic        push_busy,
  input  logic        push_done,
  input  logic [3:0]  push_status
);

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_VERSION     = 12'h001;
  localparam logic [11:0] ADDR_STATUS      = 12'h002;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h003;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h004;
  localparam logic [11:0] ADDR_CMD         = 12'h008;
  localparam logic [11:0] ADDR_ARG0        = 12'h009;
  localparam logic [11:0] ADDR_ARG1        = 12'h00A;
  localparam logic [11:0] ADDR_ARG2        = 12'h00B;
  localparam logic [11:0] ADDR_ISSUE       = 12'h00C;
  localparam logic [11:0] ADDR_SHA_RESULT  = 12'h010;
  localparam logic [11:0] ADDR_AES_RESULT  = 12'h011;
  localparam logic [11:0] ADDR_PKA_RESULT  = 12'h012;
  localparam logic [11:0] ADDR_PUSH_RESULT = 12'h013;
  localparam logic [11:0] ADDR_SLOTS       = 12'h014;
  localparam logic [11:0] ADDR_RX_STATUS   = 12'h020;
  localparam logic [11:0] ADDR_RX0_LEN     = 12'h021;
  localparam logic [11:0] ADDR_RX1_LEN     = 12'h022;
  localparam logic [11:0] ADDR_RX_RELEASE  = 12'h023;
  localparam logic [11:0] ADDR_TX_STATUS   = 12'h024;
  localparam logic [11:0] ADDR_TX_SEND     = 12'h025;
  localparam logic [11:0] ADDR_WINDOW      = 12'h026;

  localparam logic [31:0] ID_VALUE         = 32'h5353_4501;
  localparam logic [7:0]  VERSION_RESET    = 8'h12;

  // OPCODES
  localparam logic [7:0] OP_HASH_INIT    = 8'h01;
  localparam logic [7:0] OP_HASH_UPDATE  = 8'h02;
  localparam logic [7:0] OP_HASH_FINAL   = 8'h03;
  localparam logic [7:0] OP_DERIVE_HS    = 8'h10;
  localparam logic [7:0] OP_DERIVE_DATA  = 8'h11;
  localparam logic [7:0] OP_KEY_UPDATE   = 8'h12;
  localparam logic [7:0] OP_SIGN_DIGEST  = 8'h13;
  localparam logic [7:0] OP_VERIFY_WRITE = 8'h14;
  localparam logic [7:0] OP_VERIFY_CHECK = 8'h15;
  localparam logic [7:0] OP_ENCRYPT      = 8'h20;
  localparam logic [7:0] OP_DECRYPT      = 8'h21;
  localparam logic [7:0] OP_PKA_ECDHE    = 8'h30;
  localparam logic [7:0] OP_PKA_SIGN     = 8'h31;
  localparam logic [7:0] OP_PKA_VERIFY   = 8'h32;
  localparam logic [7:0] OP_KEY_PUSH     = 8'h40;

  // STATUS CODES
  localparam logic [3:0] STATUS_OK        = 4'd0;
  localparam logic [3:0] STATUS_BUSY      = 4'd1;
  localparam logic [3:0] STATUS_BAD_ARG   = 4'd2;
  localparam logic [3:0] STATUS_NOT_READY = 4'd3;
  localparam logic [3:0] STATUS_NO_KEY    = 4'd7;

  localparam logic [13:0] BANK_BYTES     = 14'd4096;
  localparam logic [12:0] DIGEST_BYTES   = 13'd48;
  localparam logic [12:0] SLOT_BYTES     = 13'd40;
  localparam logic [12:0] TAG_BYTES      = 13'd16;
  localparam logic [12:0] PKA_BYTES      = 13'd96;

  // REGISTERS
  logic [15:0] command_word;
  logic [11:0] arg0_offset;
  logic [12:0] arg0_length;
  logic [11:0] arg1_offset;
  logic [12:0] arg1_length;
  logic [13:0] arg2_value;
  logic [3:0]  issue_status;
  logic [9:0]  irq_status;
  logic [9:0]  irq_enable;
  logic [1:0]  window_select;                // [0] receive bank, [1] transmit bank
  logic        command_pending;

  // Lane state
  logic        sha_active;
  logic        sha_result_done;
  logic [3:0]  sha_result_status;
  logic [3:0]  sha_hold;
  logic        sha_key_command;
  logic        sha_key_both;
  logic        sha_key_session;
  logic        sha_key_direction;

  logic        aes_active;
  logic        aes_result_done;
  logic [3:0]  aes_result_status;
  logic [3:0]  aes_hold;
  logic        aes_session;
  logic        aes_direction;
  logic        aes_slot_active;
  logic [1:0]  aes_slot;

  logic        pka_active;
  logic        pka_result_done;
  logic [3:0]  pka_result_status;
  logic [3:0]  pka_hold;

  logic        push_active;
  logic        push_result_done;
  logic [3:0]  push_result_status;
  logic [1:0]  push_slot;

  // Key and slot flags, index {session, direction}
  logic [3:0]  key_valid;
  logic [3:0]  prev_valid;
  logic [3:0]  slot_valid;

  // Window access
  logic        window_wait;
  logic        window_half;

  // ACCESS DECODE
  logic        rx_window;
  logic        tx_window;
  logic [3:0]  bank_held;
  logic [1:0]  rx_held;
  logic [1:0]  tx_held;
  logic        rx_window_open;
  logic        tx_window_open;
  logic        window_access;
  logic [31:0] read_value;

  assign rx_window = core_addr[11:10] == 2'b01;
  assign tx_window = core_addr[11:10] == 2'b10;

  assign bank_held = sha_hold | aes_hold | pka_hold;
  assign rx_held = bank_held[1:0];
  assign tx_held = bank_held[3:2];

  assign rx_window_open = rx_full[window_select[0]] && !bank_held[{1'b0, window_select[0]}];
  assign tx_window_open = !tx_queued[window_select[1]] && !bank_held[{1'b1, window_select[1]}];

  assign window_access = (rx_window && !core_write && rx_window_open)
                      || (tx_window && tx_window_open);

  // READ MULTIPLEXER
  // The AES lane holds used_prev from the cycle after its done until its next
  // start, so the register shows that level instead of a copy.
  always_comb begin
    read_value = '0;
    case (core_addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_VERSION:     read_value[7:0] = version;
      ADDR_STATUS:      read_value[5:0] = {pka_outstanding, push_active, pka_active, aes_active,
                                           sha_active, sweep_done};
      ADDR_IRQ_STATUS:  read_value[9:0] = irq_status;
      ADDR_IRQ_ENABLE:  read_value[9:0] = irq_enable;
      ADDR_ARG0:        read_value = {3'b0, arg0_length, 4'b0, arg0_offset};
      ADDR_ARG1:        read_value = {3'b0, arg1_length, 4'b0, arg1_offset};
      ADDR_ARG2:        read_value[13:0] = arg2_value;
      ADDR_ISSUE:       read_value[3:0] = issue_status;
      ADDR_SHA_RESULT:  read_value[7:0] = {sha_result_status, 2'b0, sha_result_done, sha_active};
      ADDR_AES_RESULT:  read_value[8:0] = {aes_used_prev, aes_result_status, 2'b0,
                                           aes_result_done, aes_active};
      ADDR_PKA_RESULT:  read_value[7:0] = {pka_result_status, 2'b0, pka_result_done, pka_active};
      ADDR_PUSH_RESULT: read_value[7:0] = {push_result_status, 2'b0, push_result_done,
                                           push_active};
      ADDR_SLOTS:       read_value[7:0] = {prev_valid, slot_valid};
      ADDR_RX_STATUS:   read_value[3:0] = {rx_held, rx_full};
      ADDR_RX0_LEN:     read_value[12:0] = rx_len0;
      ADDR_RX1_LEN:     read_value[12:0] = rx_len1;
      ADDR_TX_STATUS:   read_value[3:0] = {tx_held, tx_queued};
      ADDR_WINDOW:      read_value[1:0] = window_select;
      default:          read_value = '0;
    endcase
  end

  // COMMAND FIELDS
  assign cmd_opcode = command_word[7:0];
  assign cmd_session = command_word[8];
  assign cmd_direction = command_word[9];
  assign cmd_bank = command_word[11:10];
  assign cmd_index = command_word[15:12];
  assign cmd_offset = arg0_offset;
  assign cmd_length = arg0_length;
  assign cmd_offset2 = arg1_offset;
  assign cmd_length2 = arg1_length;
  assign cmd_stream = arg2_value[7:0];
  assign cmd_tag = arg2_value[11:8];
  assign cmd_bank2 = arg2_value[13:12];

  assign aes_slot_enable = cmd_opcode == OP_DECRYPT && cmd_length2 == SLOT_BYTES;

  // ISSUE CHECKS
  logic        op_sha;
  logic        op_aes;
  logic        op_pka;
  logic        op_push;
  logic        op_known;
  logic        op_derive;
  logic        op_key_command;
  logic        uses_bank;
  logic        uses_bank2;
  logic        need_receive;
  logic        need_transmit;
  logic [13:0] span;
  logic [13:0] span2;
  logic [13:0] range_end;
  logic [13:0] range2_end;
  logic [13:0] text_end;
  logic [13:0] slot_end;
  logic [13:0] frame_limit;
  logic        bank_owned;
  logic        bank2_owned;
  logic        index_bad;
  logic        length_bad;
  logic        bank_bad;
  logic        bank2_bad;
  logic        slot_range_bad;
  logic        lane_busy;
  logic        conflict_busy;
  logic        key_missing;
  logic [1:0]  session_direction;
  logic [1:0]  cmd_slot;
  logic [3:0]  named_banks;
  logic [3:0]  check_status;

  assign session_direction = {cmd_session, cmd_direction};
  assign aes_prev_valid = prev_valid[session_direction];
  assign cmd_slot = cmd_index[1:0];

  always_comb begin
    op_sha = 1'b0;
    op_aes = 1'b0;
    op_pka = 1'b0;
    op_push = 1'b0;
    uses_bank = 1'b0;
    uses_bank2 = 1'b0;
    need_receive = 1'b0;
    need_transmit = 1'b0;
    span = {1'b0, cmd_length};
    span2 = {1'b0, DIGEST_BYTES};
    index_bad = 1'b0;
    length_bad = 1'b0;
    case (cmd_opcode)
      OP_HASH_INIT: begin
        op_sha = 1'b1;
        index_bad = cmd_index > 4'd3;
      end
      OP_HASH_UPDATE: begin
        op_sha = 1'b1;
        uses_bank = 1'b1;
        index_bad = cmd_index > 4'd3;
        length_bad = cmd_length == 13'd0;
      end
      OP_HASH_FINAL: begin
        op_sha = 1'b1;
        uses_bank2 = cmd_length2 == DIGEST_BYTES;
        index_bad = cmd_index > 4'd3;
      end
      OP_DERIVE_HS, OP_DERIVE_DATA, OP_KEY_UPDATE: begin
        op_sha = 1'b1;
      end
      OP_SIGN_DIGEST: begin
        op_sha = 1'b1;
        index_bad = cmd_index > 4'd2;
      end
      OP_VERIFY_WRITE: begin
        op_sha = 1'b1;
        uses_bank = 1'b1;
        need_transmit = 1'b1;
        span = {1'b0, DIGEST_BYTES};
      end
      OP_VERIFY_CHECK: begin
        op_sha = 1'b1;
        uses_bank = 1'b1;
        need_receive = 1'b1;
        span = {1'b0, DIGEST_BYTES};
      end
      OP_ENCRYPT: begin
        op_aes = 1'b1;
        uses_bank = 1'b1;
        need_transmit = 1'b1;
        span = {1'b0, cmd_length} + {1'b0, TAG_BYTES};
      end
      OP_DECRYPT: begin
        op_aes = 1'b1;
        uses_bank = 1'b1;
        need_receive = 1'b1;
        span = {1'b0, cmd_length} + {1'b0, TAG_BYTES};
        index_bad = aes_slot_enable && cmd_index > 4'd3;
      end
      OP_PKA_ECDHE: begin
        op_pka = 1'b1;
        uses_bank = 1'b1;
        uses_bank2 = 1'b1;
        need_receive = 1'b1;
        span = {1'b0, PKA_BYTES};
        span2 = {1'b0, PKA_BYTES};
      end
      OP_PKA_SIGN: begin
        op_pka = 1'b1;
        uses_bank2 = 1'b1;
        span2 = {1'b0, PKA_BYTES};
      end
      OP_PKA_VERIFY: begin
        op_pka = 1'b1;
        uses_bank = 1'b1;
        need_receive = 1'b1;
        span = {1'b0, PKA_BYTES};
      end
      OP_KEY_PUSH: begin
        op_push = 1'b1;
        index_bad = cmd_index > 4'd3;
      end
      default: begin
      end
    endcase
  end

  assign op_known = op_sha || op_aes || op_pka || op_push;
  assign op_derive = cmd_opcode == OP_DERIVE_HS || cmd_opcode == OP_DERIVE_DATA;
  assign op_key_command = op_derive || cmd_opcode == OP_KEY_UPDATE;

  // Range checks
  assign range_end = {2'b0, cmd_offset} + span;
  assign range2_end = {2'b0, cmd_offset2} + span2;
  assign text_end = {2'b0, cmd_offset} + {1'b0, cmd_length};
  assign slot_end = {2'b0, cmd_offset2} + {1'b0, SLOT_BYTES};

  assign frame_limit = cmd_bank[1] ? BANK_BYTES
                     : {1'b0, cmd_bank[0] ? rx_len1 : rx_len0};

  assign bank_owned = cmd_bank[1] ? !tx_queued[cmd_bank[0]]
                    : rx_full[cmd_bank[0]];
  assign bank2_owned = cmd_bank2[1] && !tx_queued[cmd_bank2[0]];

  assign bank_bad = uses_bank && ((need_receive && cmd_bank[1])
                               || (need_transmit && !cmd_bank[1])
                               || !bank_owned
                               || range_end > frame_limit);
  assign bank2_bad = uses_bank2 && (!bank2_owned || range2_end > BANK_BYTES);

  assign slot_range_bad = aes_slot_enable && (cmd_offset2 < cmd_offset || slot_end > text_end);

  // Conflicts
  always_comb begin
    named_banks = '0;
    if (uses_bank) begin
      named_banks[cmd_bank] = 1'b1;
    end
    if (uses_bank2) begin
      named_banks[cmd_bank2] = 1'b1;
    end
  end

  always_comb begin
    lane_busy = 1'b0;
    if (op_sha) begin
      lane_busy = sha_active || sha_busy;
    end else if (op_aes) begin
      lane_busy = aes_active || aes_busy;
    end else if (op_pka) begin
      lane_busy = pka_active || pka_busy;
    end else if (op_push) begin
      lane_busy = push_active || push_busy;
    end
  end

  always_comb begin
    conflict_busy = (named_banks & bank_held) != 4'b0;
    if (op_derive && aes_active && aes_session == cmd_session) begin
      conflict_busy = 1'b1;
    end
    if (cmd_opcode == OP_KEY_UPDATE && aes_active
        && {aes_session, aes_direction} == session_direction) begin
      conflict_busy = 1'b1;
    end
    if (op_aes && sha_active && sha_key_command && sha_key_session == cmd_session
        && (sha_key_both || sha_key_direction == cmd_direction)) begin
      conflict_busy = 1'b1;
    end
    if (aes_slot_enable && push_active && {2'b0, push_slot} == cmd_index) begin
      conflict_busy = 1'b1;
    end
    if (op_push && aes_active && aes_slot_active && {2'b0, aes_slot} == cmd_index) begin
      conflict_busy = 1'b1;
    end
  end

  assign key_missing = ((op_aes || cmd_opcode == OP_KEY_UPDATE) && !key_valid[session_direction])
                    || (op_push && !slot_valid[cmd_slot]);

  // Outcome in order of precedence
  // An index beyond its table is judged with the opcode, ahead of the
  // conflicts. A held bank is judged before the range, so a command with a
  // held bank is BUSY even if its range is also wrong.
  always_comb begin
    if (!op_known || index_bad) begin
      check_status = STATUS_BAD_ARG;
    end else if (lane_busy || conflict_busy) begin
      check_status = STATUS_BUSY;
    end else if (length_bad || bank_bad || bank2_bad || slot_range_bad) begin
      check_status = STATUS_BAD_ARG;
    end else if (!sweep_done) begin
      check_status = STATUS_NOT_READY;
    end else if (key_missing) begin
      check_status = STATUS_NO_KEY;
    end else begin
      check_status = STATUS_OK;
    end
  end

  logic accept;

  assign accept = command_pending && check_status == STATUS_OK;

  // REGISTER ACCESS
  logic        write_strobe;
  logic [9:0]  irq_clear;
  logic [9:0]  irq_set;

  assign write_strobe = core_req && core_write;
  assign irq_clear = (write_strobe && core_addr == ADDR_IRQ_STATUS) ? core_wdata[9:0] : 10'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      version <= VERSION_RESET;
      arg0_offset <= '0;
      arg0_length <= '0;
      arg1_offset <= '0;
      arg1_length <= '0;
      arg2_value <= '0;
      irq_enable <= '0;
      window_select <= '0;
      command_word <= '0;
    end else if (write_strobe) begin
      case (core_addr)
        ADDR_VERSION: version <= core_wdata[7:0];
        ADDR_IRQ_ENABLE: irq_enable <= core_wdata[9:0];
        ADDR_CMD: command_word <= core_wdata[15:0];
        ADDR_ARG0: begin
          arg0_offset <= core_wdata[11:0];
          arg0_length <= core_wdata[28:16];
        end
        ADDR_ARG1: begin
          arg1_offset <= core_wdata[11:0];
          arg1_length <= core_wdata[28:16];
        end
        ADDR_ARG2: arg2_value <= core_wdata[13:0];
        ADDR_WINDOW: window_select <= core_wdata[1:0];
        default: begin
        end
      endcase
    end
  end

  // Access completion
  // A command write completes after its checks, and a window access after
  // the hub answers. Everything else completes in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_rdata <= '0;
      command_pending <= 1'b0;
      window_wait <= 1'b0;
      win_req <= 1'b0;
    end else begin
      core_done <= 1'b0;
      command_pending <= 1'b0;

      if (core_req) begin
        if ((rx_window || tx_window) && window_access) begin
          win_req <= 1'b1;
        end else if (core_write && core_addr == ADDR_CMD) begin
          command_pending <= 1'b1;
        end else begin
          core_done <= 1'b1;
          core_rdata <= (rx_window || tx_window) ? 32'b0 : read_value;
        end
      end

      if (command_pending) begin
        core_done <= 1'b1;
        core_rdata <= '0;
      end

      if (win_req && win_gnt) begin
        win_req <= 1'b0;
        if (win_write) begin
          core_done <= 1'b1;
          core_rdata <= '0;
        end else begin
          window_wait <= 1'b1;
        end
      end

      if (window_wait && win_rvalid) begin
        window_wait <= 1'b0;
        core_done <= 1'b1;
        core_rdata <= window_half ? win_rdata[63:32] : win_rdata[31:0];
      end
    end
  end

  // WINDOW PORT
  // The bank has a reset because the hub selects its grant with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_write <= 1'b0;
      win_bank <= '0;
    end else if (core_req) begin
      win_write <= core_write;
      win_bank <= {tx_window, tx_window ? window_select[1] : window_select[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_req) begin
      win_addr <= core_addr[9:1];
      win_wdata <= core_wdata;
      window_half <= core_addr[0];
    end
  end

  assign win_half = window_half;

  // BUFFER CONTROL
  logic [12:0] send_length;
  logic        send_bank;

  assign send_length = core_wdata[12:0];
  assign send_bank = core_wdata[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_release <= '0;
      tx_send <= 1'b0;
      tx_send_bank <= 1'b0;
      tx_send_length <= '0;
    end else begin
      rx_release <= '0;
      tx_send <= 1'b0;
      if (write_strobe && core_addr == ADDR_RX_RELEASE) begin
        rx_release <= core_wdata[1:0] & rx_full & ~rx_held;
      end
      if (write_strobe && core_addr == ADDR_TX_SEND) begin
        tx_send_bank <= send_bank;
        tx_send_length <= send_length;
        tx_send <= send_length != 13'd0 && {1'b0, send_length} <= BANK_BYTES
                && !tx_queued[send_bank] && !bank_held[{1'b1, send_bank}];
      end
    end
  end

  // ISSUE AND LANE STARTS
  // The lane state below loads from the registered start, one cycle after the
  // checks, to keep the check logic off its flops. The command registers hold
  // still in that cycle because the next access is still crossing from clk_reg.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_status <= STATUS_OK;
      sha_start <= 1'b0;
      aes_start <= 1'b0;
      pka_start <= 1'b0;
      push_start <= 1'b0;
    end else begin
      if (command_pending) begin
        issue_status <= check_status;
      end
      sha_start <= accept && op_sha;
      aes_start <= accept && op_aes;
      pka_start <= accept && op_pka;
      push_start <= accept && op_push;
    end
  end

  // SHA LANE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sha_active <= 1'b0;
      sha_result_done <= 1'b0;
      sha_result_status <= STATUS_OK;
      sha_hold <= '0;
      sha_key_command <= 1'b0;
      sha_key_both <= 1'b0;
      sha_key_session <= 1'b0;
      sha_key_direction <= 1'b0;
    end else if (sha_start) begin
      sha_active <= 1'b1;
      sha_result_done <= 1'b0;
      sha_hold <= named_banks;
      sha_key_command <= op_key_command;
      sha_key_both <= op_derive;
      sha_key_session <= cmd_session;
      sha_key_direction <= cmd_direction;
    end else if (sha_done && sha_active) begin
      sha_active <= 1'b0;
      sha_result_done <= 1'b1;
      sha_result_status <= sha_status;
      sha_hold <= '0;
      sha_key_command <= 1'b0;
    end
  end

  // AES LANE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aes_active <= 1'b0;
      aes_result_done <= 1'b0;
      aes_result_status <= STATUS_OK;
      aes_hold <= '0;
      aes_session <= 1'b0;
      aes_direction <= 1'b0;
      aes_slot_active <= 1'b0;
      aes_slot <= '0;
    end else if (aes_start) begin
      aes_active <= 1'b1;
      aes_result_done <= 1'b0;
      aes_hold <= named_banks;
      aes_session <= cmd_session;
      aes_direction <= cmd_direction;
      aes_slot_active <= aes_slot_enable;
      aes_slot <= cmd_slot;
    end else if (aes_done && aes_active) begin
      aes_active <= 1'b0;
      aes_result_done <= 1'b1;
      aes_result_status <= aes_status;
      aes_hold <= '0;
      aes_slot_active <= 1'b0;
    end
  end

  // PKA LANE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pka_active <= 1'b0;
      pka_result_done <= 1'b0;
      pka_result_status <= STATUS_OK;
      pka_hold <= '0;
    end else if (pka_start) begin
      pka_active <= 1'b1;
      pka_result_done <= 1'b0;
      pka_hold <= named_banks;
    end else if (pka_done && pka_active) begin
      pka_active <= 1'b0;
      pka_result_done <= 1'b1;
      pka_result_status <= pka_status;
      pka_hold <= '0;
    end
  end

  // PUSH LANE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_active <= 1'b0;
      push_result_done <= 1'b0;
      push_result_status <= STATUS_OK;
      push_slot <= '0;
    end else if (push_start) begin
      push_active <= 1'b1;
      push_result_done <= 1'b0;
      push_slot <= cmd_slot;
    end else if (push_done && push_active) begin
      push_active <= 1'b0;
      push_result_done <= 1'b1;
      push_result_status <= push_status;
    end
  end

  // KEY AND SLOT FLAGS
  logic [1:0] event_index;
  logic [1:0] aes_index;

  assign event_index = {key_event_session, key_event_direction};
  assign aes_index = {aes_session, aes_direction};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= '0;
      prev_valid <= '0;
      slot_valid <= '0;
    end else begin
      if (key_event && key_event_both) begin
        key_valid[{key_event_session, 1'b0}] <= 1'b1;
        key_valid[{key_event_session, 1'b1}] <= 1'b1;
        prev_valid[{key_event_session, 1'b0}] <= 1'b0;
        prev_valid[{key_event_session, 1'b1}] <= 1'b0;
      end else if (key_event) begin
        key_valid[event_index] <= 1'b1;
        prev_valid[event_index] <= key_event_keep_prev;
      end

      // Both lanes never name one direction at once, so the AES event
      // cannot collide with a key event on the same bit.
      if (aes_prev_discard && aes_active) begin
        prev_valid[aes_index] <= 1'b0;
      end

      if (aes_slot_clear && aes_slot_active) begin
        slot_valid[aes_slot] <= 1'b0;
      end else if (aes_slot_set && aes_slot_active) begin
        slot_valid[aes_slot] <= 1'b1;
      end
    end
  end

  // INTERRUPTS
  assign irq_set = {
    pka_discard,                    // PKA_DISCARD
    push_done && push_active,       // PUSH_DONE
    pka_done && pka_active,         // PKA_DONE
    aes_done && aes_active,         // AES_DONE
    sha_done && sha_active,         // SHA_DONE
    tx_frame_done,                  // TX1, TX0
    rx_error,                       // RX_ERR
    rx_frame_done                   // RX1, RX0
  };

  // A set in the same cycle as a clear wins, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_core <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_core <= (irq_status & irq_enable) != 10'b0;
    end
  end

endmodule
