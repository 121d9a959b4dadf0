// Accelerator link for ECDHE, signing and signature verification.
module sse_pka_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cmd_start,
  input  logic [7:0]  cmd_opcode,
  input  logic        cmd_session,
  input  logic [1:0]  cmd_rx_bank,
  input  logic [11:0] cmd_rx_offset,
  input  logic [1:0]  cmd_tx_bank,
  input  logic [11:0] cmd_tx_offset,
  output logic        cmd_busy,
  output logic        cmd_done,
  output logic [3:0]  cmd_status,
  output logic        outstanding,
  output logic        discard,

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
  input  logic [63:0] cs_rdata,

  output logic        pka_req_valid,
  input  logic        pka_req_ready,
  output logic [63:0] pka_req_data,
  output logic        pka_req_last,

  input  logic        pka_rsp_valid,
  output logic        pka_rsp_ready,
  input  logic [63:0] pka_rsp_data,
  input  logic        pka_rsp_last
);

  localparam logic [1:0] OP_ECDHE  = 2'd1;
  localparam logic [1:0] OP_SIGN   = 2'd2;
  localparam logic [1:0] OP_VERIFY = 2'd3;

  localparam logic [3:0] STATUS_OK       = 4'd0;
  localparam logic [3:0] STATUS_BAD_ARG  = 4'd2;
  localparam logic [3:0] STATUS_SIG_FAIL = 4'd6;

  localparam logic [7:0] CTX_DIGEST  = 8'h90;
  localparam logic [7:0] CTX_STAGING = 8'hB0;
  localparam logic [7:0] KEY_STAGING = 8'h42;

  localparam logic [12:0] KEY_BYTES = 13'd96;

  typedef enum logic [3:0] {
    IDLE,
    HEADER,
    DIGEST,
    RX_START,
    RX_STREAM,
    WAIT_RSP,
    COPY_KEY,
    TX_START,
    COPY_TX,
    TX_DRAIN,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    WORD_READ,
    WORD_WAIT,
    WORD_WRITE
  } copy_phase_t;

  state_t      state;
  copy_phase_t copy_phase;

  logic [1:0]  op;
  logic        session;
  logic [1:0]  rx_bank;
  logic [11:0] rx_offset;
  logic [1:0]  tx_bank;
  logic [11:0] tx_offset;
  logic [7:0]  key_base;
  logic [3:0]  finish_status;

  logic [15:0] request_number;          // no reset
  logic [2:0]  digest_index;
  logic        digest_pending;
  logic [3:0]  copy_index;
  logic [63:0] copy_data;

  logic        response_accept;
  logic        verify_good;

  assign key_base = session ? 8'h70 : 8'h00;

  // REQUEST QUEUE
  // Two entries behind the port pair. The entry at the write pointer
  // loads whenever it is free, and push_valid moves only the pointer and the
  // count, so the wide enables come from flops.
  logic        push_valid;
  logic [63:0] push_data;
  logic        push_last;
  logic        push_ready;
  logic        pop;
  logic [63:0] queue_data [2];
  logic        queue_last [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic [1:0]  count_next;

  logic        req_skid_valid;
  logic [63:0] req_skid_data;
  logic        req_skid_last;
  logic        req_load;
  logic        skid_load;

  assign pop = !req_skid_valid && queue_count != 2'd0;
  assign push_ready = queue_count != 2'd2;
  assign count_next = queue_count + {1'b0, push_valid} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (queue_count != 2'd2) begin
      queue_data[queue_write] <= push_data;
      queue_last[queue_write] <= push_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (push_valid) queue_write <= !queue_write;
      if (pop) queue_read <= !queue_read;
      queue_count <= count_next;
    end
  end

  // REQUEST PORT REGISTER
  // The port register and its skid register form a two-entry buffer. The
  // queue pops while the skid register is empty, so pka_req_ready reaches
  // only the pair and one beat can leave every cycle.
  assign req_load = (!pka_req_valid || pka_req_ready) && (req_skid_valid || pop);
  assign skid_load = pop && pka_req_valid && !pka_req_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pka_req_valid <= 1'b0;
      pka_req_last <= 1'b0;
      req_skid_valid <= 1'b0;
      req_skid_last <= 1'b0;
    end else begin
      if (!pka_req_valid || pka_req_ready)
        pka_req_valid <= req_skid_valid || pop;
      if (req_load)
        pka_req_last <= req_skid_valid ? req_skid_last : queue_last[queue_read];
      if (pka_req_ready)
        req_skid_valid <= 1'b0;
      else if (pop && pka_req_valid)
        req_skid_valid <= 1'b1;
      if (skid_load)
        req_skid_last <= queue_last[queue_read];
    end
  end

  always_ff @(posedge clk) begin
    if (req_load)
      pka_req_data <= req_skid_valid ? req_skid_data : queue_data[queue_read];
    if (skid_load)
      req_skid_data <= queue_data[queue_read];
  end

  // REQUEST NUMBER
  // The request number has no reset. It advances as a header is queued, so it
  // names the last request sent. After a core reset the next request carries
  // a new number, and a late response to an abandoned request cannot match it.
  always_ff @(posedge clk)
    if (state == HEADER && push_ready)
      request_number <= request_number + 16'd1;

  // REQUEST BEATS
  // The beat source is held in flops of its own, set as the pushing states
  // are entered, with a copy for each half of the word.
  logic [1:0]  push_header;
  logic [1:0]  push_stream;
  logic        header_next;
  logic        stream_next;
  logic [63:0] header_word;

  always_comb begin
    push_valid = 1'b0;
    case (state)
      HEADER:    push_valid = push_ready;
      DIGEST:    push_valid = cs_rvalid;
      RX_STREAM: push_valid = rd_valid && rd_ready;
      default: ;
    endcase
  end

  always_comb begin
    header_next = push_header[0];
    stream_next = push_stream[0];
    if (state == IDLE && cmd_start) begin
      header_next = 1'b1;
      stream_next = 1'b0;
    end else if (state == HEADER && push_ready) begin
      header_next = 1'b0;
    end else if (state == RX_START) begin
      stream_next = 1'b1;
    end
  end

  for (genvar copy = 0; copy < 2; copy++) begin : g_push_source
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        push_header[copy] <= 1'b0;
        push_stream[copy] <= 1'b0;
      end else begin
        push_header[copy] <= header_next;
        push_stream[copy] <= stream_next;
      end
    end
  end

  assign header_word = {32'd0, request_number + 16'd1, 14'd0, op};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      push_data[i] = push_header[i / 32] ? header_word[i]
                   : push_stream[i / 32] ? rd_data[i] : cs_rdata[i];
    end
    push_last = push_header[0] ? 1'b0
              : push_stream[0] ? rd_last : op == OP_SIGN && digest_index == 3'd5;
  end

  assign rd_bank = rx_bank;
  assign rd_offset = rx_offset;
  assign rd_length = KEY_BYTES;

  // RESPONSE INPUT STAGE
  logic        rsp_valid_q;
  logic [63:0] rsp_data_q;
  logic        rsp_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pka_rsp_ready <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      pka_rsp_ready <= 1'b1;
      rsp_valid_q <= pka_rsp_valid && pka_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= pka_rsp_data;
    rsp_last_q <= pka_rsp_last;
  end

  // RESPONSE CHECK
  logic       rsp_active;
  logic       rsp_match;
  logic       rsp_long;
  logic       rsp_lost;
  logic [4:0] rsp_count;
  logic [4:0] rsp_expected;
  logic [4:0] beat_number;
  logic       header_match;
  logic       payload_beat;
  logic       beat_wanted;
  logic       response_good;
  logic       stage_ctx;
  logic       stage_key;
  logic       stage_missed;
  logic       cs_free;
  logic       ks_free;
  logic       cs_skid_valid;
  logic       ks_skid_valid;

  always_comb begin
    case (op)
      OP_ECDHE: rsp_expected = 5'd18;
      OP_SIGN:  rsp_expected = 5'd12;
      default:  rsp_expected = 5'd1;
    endcase
  end

  // A header matches only once the last request beat has left the port.
  // outstanding falls with the last beat of a good answer, so an answer right
  // behind it is discarded and cannot overwrite the staging words being copied.
  assign header_match = outstanding && !pka_req_valid && queue_count == 2'd0
                        && rsp_data_q[7:0] == {6'd0, op}
                        && rsp_data_q[31:16] == request_number;
  assign payload_beat = rsp_valid_q && rsp_active;
  assign beat_number = rsp_count + 5'd1;
  assign beat_wanted = payload_beat && rsp_match && !rsp_long && beat_number <= rsp_expected;
  assign stage_ctx = beat_wanted && op != OP_VERIFY && beat_number <= 5'd12;
  assign stage_key = beat_wanted && op == OP_ECDHE && beat_number > 5'd12;
  assign stage_missed = (stage_ctx && !cs_free && cs_skid_valid) || (stage_key && !ks_free && ks_skid_valid);
  assign response_good = payload_beat && rsp_last_q && rsp_match && !rsp_long && !rsp_lost && !stage_missed
                         && beat_number == rsp_expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_active <= 1'b0;
      rsp_match <= 1'b0;
      rsp_long <= 1'b0;
      rsp_lost <= 1'b0;
      rsp_count <= '0;
      verify_good <= 1'b0;
      response_accept <= 1'b0;
      discard <= 1'b0;
    end else begin
      response_accept <= 1'b0;
      discard <= 1'b0;

      // header
      if (rsp_valid_q && !rsp_active) begin
        rsp_match <= header_match;
        rsp_long <= 1'b0;
        rsp_lost <= 1'b0;
        rsp_count <= '0;
        if (rsp_last_q)
          discard <= 1'b1;
        else
          rsp_active <= 1'b1;
      end

      // payload
      if (payload_beat) begin
        rsp_count <= beat_number;
        if (beat_number > rsp_expected)
          rsp_long <= 1'b1;
        if (stage_missed)
          rsp_lost <= 1'b1;
        if (beat_wanted && op == OP_VERIFY)
          verify_good <= rsp_data_q[0];
        if (rsp_last_q) begin
          rsp_active <= 1'b0;
          if (response_good)
            response_accept <= 1'b1;
          else
            discard <= 1'b1;
        end
      end
    end
  end

  // STORE PORTS
  // Each port is a register. Staging writes come one per response beat and
  // cannot wait, so a second one waits in a skid register, and lock asks the
  // store to stay with this lane while it is full. Staging writes only happen
  // while the request is outstanding, when no other access of this lane is
  // active, and a read of the staged words waits until both registers are empty.
  logic        cs_issue;
  logic [7:0]  cs_issue_addr;
  logic        ks_issue;
  logic        ks_issue_write;
  logic [7:0]  ks_issue_addr;
  logic [7:0]  cs_skid_addr;
  logic [63:0] cs_skid_data;
  logic [7:0]  ks_skid_addr;
  logic [63:0] ks_skid_data;
  logic [7:0]  ctx_stage_addr;
  logic [7:0]  key_stage_addr;
  logic        key_copy;                // secret copy runs, the staging is over

  assign cs_free = !cs_req || cs_gnt;
  assign ks_free = !ks_req || ks_gnt;
  assign ctx_stage_addr = CTX_STAGING + 8'(rsp_count);
  assign key_stage_addr = key_base + KEY_STAGING + 8'(rsp_count) - 8'd12;

  always_comb begin
    cs_issue = 1'b0;
    cs_issue_addr = CTX_STAGING + 8'(copy_index);
    if (!cs_req && !cs_skid_valid) begin
      if (state == DIGEST) begin
        cs_issue = !digest_pending && queue_count != 2'd2;
        cs_issue_addr = CTX_DIGEST + 8'(digest_index);
      end else if (state == COPY_TX && copy_phase == WORD_READ) begin
        cs_issue = 1'b1;
      end
    end

    ks_issue = 1'b0;
    ks_issue_write = 1'b0;
    ks_issue_addr = key_base + KEY_STAGING + 8'(copy_index);
    if (!ks_req && !ks_skid_valid && state == COPY_KEY) begin
      if (copy_phase == WORD_READ) begin
        ks_issue = 1'b1;
      end else if (copy_phase == WORD_WRITE) begin
        ks_issue = 1'b1;
        ks_issue_write = 1'b1;
        ks_issue_addr = key_base + 8'(copy_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_req <= 1'b0;
      cs_write <= 1'b0;
      cs_addr <= '0;
      cs_skid_valid <= 1'b0;
      ks_req <= 1'b0;
      ks_write <= 1'b0;
      ks_addr <= '0;
      ks_skid_valid <= 1'b0;
    end else begin
      if (cs_free) begin
        cs_req <= cs_skid_valid || stage_ctx || cs_issue;
        cs_write <= cs_skid_valid || stage_ctx;
        cs_addr <= cs_skid_valid ? cs_skid_addr : stage_ctx ? ctx_stage_addr : cs_issue_addr;
        cs_skid_valid <= cs_skid_valid && stage_ctx;
      end else if (stage_ctx) begin
        cs_skid_valid <= 1'b1;
      end

      if (ks_free) begin
        ks_req <= ks_skid_valid || stage_key || ks_issue;
        ks_write <= ks_skid_valid || stage_key || ks_issue_write;
        ks_addr <= ks_skid_valid ? ks_skid_addr : stage_key ? key_stage_addr : ks_issue_addr;
        ks_skid_valid <= ks_skid_valid && stage_key;
      end else if (stage_key) begin
        ks_skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cs_free) begin
      cs_wdata <= cs_skid_valid ? cs_skid_data : rsp_data_q;
    end
    // The skid takes every staging word, so its enable does not wait for gnt.
    if (stage_ctx) begin
      cs_skid_addr <= ctx_stage_addr;
      cs_skid_data <= rsp_data_q;
    end

    if (ks_free) begin
      ks_wdata <= ks_skid_valid ? ks_skid_data : key_copy ? copy_data : rsp_data_q;
    end
    if (stage_key) begin
      ks_skid_addr <= key_stage_addr;
      ks_skid_data <= rsp_data_q;
    end
  end

  // Staging writes happen only before the response is accepted and copy
  // writes only after it, so a flop picks the key store data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_copy <= 1'b0;
    end else if (state == WAIT_RSP && response_accept && op == OP_ECDHE) begin
      key_copy <= 1'b1;
    end else if (state != COPY_KEY) begin
      key_copy <= 1'b0;
    end
  end

  assign cs_lock = cs_skid_valid;
  assign ks_lock = ks_skid_valid;

  // TRANSMIT BANK STREAM
  assign wr_bank = tx_bank;
  assign wr_offset = tx_offset;
  assign wr_length = KEY_BYTES;
  assign wr_data = copy_data;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      copy_phase <= WORD_READ;
      op <= OP_ECDHE;
      session <= 1'b0;
      rx_bank <= '0;
      rx_offset <= '0;
      tx_bank <= '0;
      tx_offset <= '0;
      finish_status <= STATUS_OK;
      digest_index <= '0;
      digest_pending <= 1'b0;
      copy_index <= '0;
      copy_data <= '0;
      outstanding <= 1'b0;
      rd_start <= 1'b0;
      wr_start <= 1'b0;
      wr_valid <= 1'b0;
      cmd_busy <= 1'b0;
      cmd_done <= 1'b0;
      cmd_status <= STATUS_OK;
    end else begin
      rd_start <= 1'b0;
      wr_start <= 1'b0;
      cmd_done <= 1'b0;

      case (state)
        IDLE: begin
          if (cmd_start) begin
            cmd_busy <= 1'b1;
            session <= cmd_session;
            rx_bank <= cmd_rx_bank;
            rx_offset <= cmd_rx_offset;
            tx_bank <= cmd_tx_bank;
            tx_offset <= cmd_tx_offset;
            digest_index <= '0;
            digest_pending <= 1'b0;
            copy_index <= '0;
            copy_phase <= WORD_READ;
            finish_status <= STATUS_OK;
            case (cmd_opcode)
              8'h30: begin
                op <= OP_ECDHE;
                state <= HEADER;
              end
              8'h31: begin
                op <= OP_SIGN;
                state <= HEADER;
              end
              8'h32: begin
                op <= OP_VERIFY;
                state <= HEADER;
              end
              default: begin
                finish_status <= STATUS_BAD_ARG;
                state <= FINISH;
              end
            endcase
          end
        end

        HEADER: begin
          if (push_ready && op == OP_ECDHE)
            state <= RX_START;
          else if (push_ready)
            state <= DIGEST;
        end

        // digest words one at a time, so each return finds a free queue entry
        DIGEST: begin
          if (cs_req && cs_gnt && !cs_write)
            digest_pending <= 1'b1;
          if (cs_rvalid) begin
            digest_pending <= 1'b0;
            digest_index <= digest_index + 3'd1;
            if (digest_index == 3'd5) begin
              if (op == OP_SIGN) begin
                outstanding <= 1'b1;
                state <= WAIT_RSP;
              end else begin
                state <= RX_START;
              end
            end
          end
        end

        RX_START: begin
          if (!rd_busy) begin
            rd_start <= 1'b1;
            state <= RX_STREAM;
          end
        end

        RX_STREAM: begin
          if (rd_valid && rd_ready && rd_last) begin
            outstanding <= 1'b1;
            state <= WAIT_RSP;
          end
        end

        WAIT_RSP: begin
          if (response_accept) begin
            copy_index <= '0;
            copy_phase <= WORD_READ;
            case (op)
              OP_ECDHE: state <= COPY_KEY;
              OP_SIGN:  state <= TX_START;
              default: begin
                finish_status <= verify_good ? STATUS_OK : STATUS_SIG_FAIL;
                state <= FINISH;
              end
            endcase
          end
        end

        // secret from the staging words into the session ECDHE slot
        COPY_KEY: begin
          case (copy_phase)
            WORD_READ: if (ks_req && ks_gnt && !ks_write) copy_phase <= WORD_WAIT;
            WORD_WAIT: begin
              if (ks_rvalid) begin
                copy_data <= ks_rdata;
                copy_phase <= WORD_WRITE;
              end
            end
            default: begin
              if (ks_req && ks_gnt) begin
                copy_phase <= WORD_READ;
                copy_index <= copy_index + 4'd1;
                if (copy_index == 4'd5) begin
                  copy_index <= '0;
                  state <= TX_START;
                end
              end
            end
          endcase
        end

        TX_START: begin
          if (!wr_busy) begin
            wr_start <= 1'b1;
            copy_phase <= WORD_READ;
            state <= COPY_TX;
          end
        end

        // staged key or signature into the transmit bank
        COPY_TX: begin
          case (copy_phase)
            WORD_READ: if (cs_req && cs_gnt && !cs_write) copy_phase <= WORD_WAIT;
            WORD_WAIT: begin
              if (cs_rvalid) begin
                copy_data <= cs_rdata;
                copy_phase <= WORD_WRITE;
                wr_valid <= 1'b1;
              end
            end
            default: begin
              if (wr_valid && wr_ready) begin
                wr_valid <= 1'b0;
                copy_phase <= WORD_READ;
                copy_index <= copy_index + 4'd1;
                if (copy_index == 4'd11)
                  state <= TX_DRAIN;
              end
            end
          endcase
        end

        TX_DRAIN: begin
          if (!wr_busy) begin
            copy_data <= '0;
            state <= FINISH;
          end
        end

        default: begin
          cmd_busy <= 1'b0;
          cmd_done <= 1'b1;
          cmd_status <= finish_status;
          state <= IDLE;
        end
      endcase

      if (response_good)
        outstanding <= 1'b0;
    end
  end

  // BANK READ HANDSHAKE
  // rd_ready is registered, so it rises only when an entry of the request
  // queue is free in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= ((state == RX_START && !rd_busy)
                   || (state == RX_STREAM && !(rd_valid && rd_ready && rd_last)))
                  && count_next != 2'd2;
    end
  end

endmodule
