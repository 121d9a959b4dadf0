// SPDM secure-session engine.
module sse_top #(
  parameter int NSBOX = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        clk_key,
  input  logic        rst_key_n,

  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_keep,
  input  logic        rx_last,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [7:0]  tx_keep,
  output logic        tx_last,

  output logic        pka_req_valid,
  input  logic        pka_req_ready,
  output logic [63:0] pka_req_data,
  output logic        pka_req_last,

  input  logic        pka_rsp_valid,
  output logic        pka_rsp_ready,
  input  logic [63:0] pka_rsp_data,
  input  logic        pka_rsp_last,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        key_valid,
  input  logic        key_ready,
  output logic [31:0] key_data,
  output logic [7:0]  key_stream,
  output logic [3:0]  key_slot,
  output logic        key_last,

  input  logic        scan_mode,
  input  logic        scan_en,
  // The chain stitcher connects scan_in to the first flop of each chain.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // RESETS AND TEST
  logic core_rst_n;
  logic reg_rst_n;
  logic key_rst_n;
  logic scan_enable;

  sse_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  sse_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n_in  (rst_reg_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n)
  );

  sse_reset_sync u_key_reset (
    .clk       (clk_key),
    .rst_n_in  (rst_key_n),
    .scan_mode (scan_mode),
    .rst_n_out (key_rst_n)
  );

  sse_scan_ctrl u_scan (
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_enable (scan_enable),
    .scan_out    (scan_out)
  );

  // REGISTER PORT
  logic        core_req;
  logic        core_write;
  logic [11:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        irq_core;

  sse_reg_if u_reg_if (
    .clk_reg        (clk_reg),
    .rst_reg_n      (reg_rst_n),
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .irq_core       (irq_core)
  );

  // REGISTER FILE AND COMMAND ISSUE
  logic        sweep_done;

  logic        win_req;
  logic        win_write;
  logic [1:0]  win_bank;
  logic [8:0]  win_addr;
  logic [31:0] win_wdata;
  logic        win_half;
  logic        win_gnt;
  logic        win_rvalid;
  logic [63:0] win_rdata;

  logic [1:0]  rx_full;
  logic [12:0] rx_len0;
  logic [12:0] rx_len1;
  logic [1:0]  rx_release;
  logic [1:0]  rx_frame_done;
  logic        rx_error;
  logic        tx_send;
  logic        tx_send_bank;
  logic [12:0] tx_send_length;
  logic [1:0]  tx_queued;
  logic [1:0]  tx_frame_done;

  logic [7:0]  cmd_opcode;
  logic        cmd_session;
  logic        cmd_direction;
  logic [1:0]  cmd_bank;
  logic [3:0]  cmd_index;
  logic [11:0] cmd_offset;
  logic [12:0] cmd_length;
  logic [11:0] cmd_offset2;
  logic [12:0] cmd_length2;
  logic [1:0]  cmd_bank2;
  logic [7:0]  cmd_stream;
  logic [3:0]  cmd_tag;
  logic [7:0]  version;

  logic        sha_start;
  logic        sha_busy;
  logic        sha_done;
  logic [3:0]  sha_status;
  logic        key_event;
  logic        key_event_session;
  logic        key_event_direction;
  logic        key_event_both;
  logic        key_event_keep_prev;

  logic        aes_start;
  logic        aes_slot_enable;
  logic        aes_prev_valid;
  logic        aes_busy;
  logic        aes_done;
  logic [3:0]  aes_status;
  logic        aes_used_prev;
  logic        aes_prev_discard;
  logic        aes_slot_clear;
  logic        aes_slot_set;

  logic        pka_start;
  logic        pka_busy;
  logic        pka_done;
  logic [3:0]  pka_status;
  logic        pka_outstanding;
  logic        pka_discard;

  logic        push_start;
  logic        push_busy;
  logic        push_done;
  logic [3:0]  push_status;

  sse_regs u_regs (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .core_req            (core_req),
    .core_write          (core_write),
    .core_addr           (core_addr),
    .core_wdata          (core_wdata),
    .core_done           (core_done),
    .core_rdata          (core_rdata),
    .irq_core            (irq_core),
    .sweep_done          (sweep_done),
    .win_req             (win_req),
    .win_write           (win_write),
    .win_bank            (win_bank),
    .win_addr            (win_addr),
    .win_wdata           (win_wdata),
    .win_half            (win_half),
    .win_gnt             (win_gnt),
    .win_rvalid          (win_rvalid),
    .win_rdata           (win_rdata),
    .rx_full             (rx_full),
    .rx_len0             (rx_len0),
    .rx_len1             (rx_len1),
    .rx_release          (rx_release),
    .rx_frame_done       (rx_frame_done),
    .rx_error            (rx_error),
    .tx_send             (tx_send),
    .tx_send_bank        (tx_send_bank),
    .tx_send_length      (tx_send_length),
    .tx_queued           (tx_queued),
    .tx_frame_done       (tx_frame_done),
    .cmd_opcode          (cmd_opcode),
    .cmd_session         (cmd_session),
    .cmd_direction       (cmd_direction),
    .cmd_bank            (cmd_bank),
    .cmd_index           (cmd_index),
    .cmd_offset          (cmd_offset),
    .cmd_length          (cmd_length),
    .cmd_offset2         (cmd_offset2),
    .cmd_length2         (cmd_length2),
    .cmd_bank2           (cmd_bank2),
    .cmd_stream          (cmd_stream),
    .cmd_tag             (cmd_tag),
    .version             (version),
    .sha_start           (sha_start),
    .sha_busy            (sha_busy),
    .sha_done            (sha_done),
    .sha_status          (sha_status),
    .key_event           (key_event),
    .key_event_session   (key_event_session),
    .key_event_direction (key_event_direction),
    .key_event_both      (key_event_both),
    .key_event_keep_prev (key_event_keep_prev),
    .aes_start           (aes_start),
    .aes_slot_enable     (aes_slot_enable),
    .aes_prev_valid      (aes_prev_valid),
    .aes_busy            (aes_busy),
    .aes_done            (aes_done),
    .aes_status          (aes_status),
    .aes_used_prev       (aes_used_prev),
    .aes_prev_discard    (aes_prev_discard),
    .aes_slot_clear      (aes_slot_clear),
    .aes_slot_set        (aes_slot_set),
    .pka_start           (pka_start),
    .pka_busy            (pka_busy),
    .pka_done            (pka_done),
    .pka_status          (pka_status),
    .pka_outstanding     (pka_outstanding),
    .pka_discard         (pka_discard),
    .push_start          (push_start),
    .push_busy           (push_busy),
    .push_done           (push_done),
    .push_status         (push_status)
  );

  // MESSAGE STREAMS
  logic        rxs_en;
  logic        rxs_bank;
  logic [8:0]  rxs_addr;
  logic [63:0] rxs_wdata;
  logic [7:0]  rxs_wmask;
  logic        txs_en;
  logic        txs_bank;
  logic [8:0]  txs_addr;
  logic [63:0] txs_rdata;

  sse_msg_if u_msg_if (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .rx_data        (rx_data),
    .rx_keep        (rx_keep),
    .rx_last        (rx_last),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_data        (tx_data),
    .tx_keep        (tx_keep),
    .tx_last        (tx_last),
    .rxs_en         (rxs_en),
    .rxs_bank       (rxs_bank),
    .rxs_addr       (rxs_addr),
    .rxs_wdata      (rxs_wdata),
    .rxs_wmask      (rxs_wmask),
    .txs_en         (txs_en),
    .txs_bank       (txs_bank),
    .txs_addr       (txs_addr),
    .txs_rdata      (txs_rdata),
    .rx_full        (rx_full),
    .rx_len0        (rx_len0),
    .rx_len1        (rx_len1),
    .rx_release     (rx_release),
    .rx_frame_done  (rx_frame_done),
    .rx_error       (rx_error),
    .tx_send        (tx_send),
    .tx_send_bank   (tx_send_bank),
    .tx_send_length (tx_send_length),
    .tx_queued      (tx_queued),
    .tx_frame_done  (tx_frame_done)
  );

  // BUFFER BANKS
  logic        sha_rd_start;
  logic [1:0]  sha_rd_bank;
  logic [11:0] sha_rd_offset;
  logic [12:0] sha_rd_length;
  logic        sha_rd_ready;
  logic        sha_rd_valid;
  logic [63:0] sha_rd_data;
  logic        sha_rd_last;
  logic        sha_rd_busy;
  logic        sha_wr_start;
  logic [1:0]  sha_wr_bank;
  logic [11:0] sha_wr_offset;
  logic [12:0] sha_wr_length;
  logic        sha_wr_valid;
  logic [63:0] sha_wr_data;
  logic        sha_wr_ready;
  logic        sha_wr_busy;

  logic        aes_rd_start;
  logic [1:0]  aes_rd_bank;
  logic [11:0] aes_rd_offset;
  logic [12:0] aes_rd_length;
  logic        aes_rd_ready;
  logic        aes_rd_valid;
  logic [63:0] aes_rd_data;
  logic        aes_rd_last;
  logic        aes_rd_busy;
  logic        aes_wr_start;
  logic [1:0]  aes_wr_bank;
  logic [11:0] aes_wr_offset;
  logic [12:0] aes_wr_length;
  logic        aes_wr_valid;
  logic [63:0] aes_wr_data;
  logic        aes_wr_ready;
  logic        aes_wr_busy;

  logic        pka_rd_start;
  logic [1:0]  pka_rd_bank;
  logic [11:0] pka_rd_offset;
  logic [12:0] pka_rd_length;
  logic        pka_rd_ready;
  logic        pka_rd_valid;
  logic [63:0] pka_rd_data;
  logic        pka_rd_last;
  logic        pka_rd_busy;
  logic        pka_wr_start;
  logic [1:0]  pka_wr_bank;
  logic [11:0] pka_wr_offset;
  logic [12:0] pka_wr_length;
  logic        pka_wr_valid;
  logic [63:0] pka_wr_data;
  logic        pka_wr_ready;
  logic        pka_wr_busy;

  sse_buf_hub u_hub (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .a0_rd_start  (sha_rd_start),
    .a0_rd_bank   (sha_rd_bank),
    .a0_rd_offset (sha_rd_offset),
    .a0_rd_length (sha_rd_length),
    .a0_rd_ready  (sha_rd_ready),
    .a0_rd_valid  (sha_rd_valid),
    .a0_rd_data   (sha_rd_data),
    .a0_rd_last   (sha_rd_last),
    .a0_rd_busy   (sha_rd_busy),
    .a0_wr_start  (sha_wr_start),
    .a0_wr_bank   (sha_wr_bank),
    .a0_wr_offset (sha_wr_offset),
    .a0_wr_length (sha_wr_length),
    .a0_wr_valid  (sha_wr_valid),
    .a0_wr_data   (sha_wr_data),
    .a0_wr_ready  (sha_wr_ready),
    .a0_wr_busy   (sha_wr_busy),
    .a1_rd_start  (aes_rd_start),
    .a1_rd_bank   (aes_rd_bank),
    .a1_rd_offset (aes_rd_offset),
    .a1_rd_length (aes_rd_length),
    .a1_rd_ready  (aes_rd_ready),
    .a1_rd_valid  (aes_rd_valid),
    .a1_rd_data   (aes_rd_data),
    .a1_rd_last   (aes_rd_last),
    .a1_rd_busy   (aes_rd_busy),
    .a1_wr_start  (aes_wr_start),
    .a1_wr_bank   (aes_wr_bank),
    .a1_wr_offset (aes_wr_offset),
    .a1_wr_length (aes_wr_length),
    .a1_wr_valid  (aes_wr_valid),
    .a1_wr_data   (aes_wr_data),
    .a1_wr_ready  (aes_wr_ready),
    .a1_wr_busy   (aes_wr_busy),
    .a2_rd_start  (pka_rd_start),
    .a2_rd_bank   (pka_rd_bank),
    .a2_rd_offset (pka_rd_offset),
    .a2_rd_length (pka_rd_length),
    .a2_rd_ready  (pka_rd_ready),
    .a2_rd_valid  (pka_rd_valid),
    .a2_rd_data   (pka_rd_data),
    .a2_rd_last   (pka_rd_last),
    .a2_rd_busy   (pka_rd_busy),
    .a2_wr_start  (pka_wr_start),
    .a2_wr_bank   (pka_wr_bank),
    .a2_wr_offset (pka_wr_offset),
    .a2_wr_length (pka_wr_length),
    .a2_wr_valid  (pka_wr_valid),
    .a2_wr_data   (pka_wr_data),
    .a2_wr_ready  (pka_wr_ready),
    .a2_wr_busy   (pka_wr_busy),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_bank     (win_bank),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_half     (win_half),
    .win_gnt      (win_gnt),
    .win_rvalid   (win_rvalid),
    .win_rdata    (win_rdata),
    .rxs_en       (rxs_en),
    .rxs_bank     (rxs_bank),
    .rxs_addr     (rxs_addr),
    .rxs_wdata    (rxs_wdata),
    .rxs_wmask    (rxs_wmask),
    .txs_en       (txs_en),
    .txs_bank     (txs_bank),
    .txs_addr     (txs_addr),
    .txs_rdata    (txs_rdata)
  );

  // KEY AND CONTEXT STORES
  logic        sha_ks_req;
  logic        sha_ks_write;
  logic [7:0]  sha_ks_addr;
  logic [63:0] sha_ks_wdata;
  logic        sha_ks_lock;
  logic        sha_ks_gnt;
  logic        sha_ks_rvalid;
  logic [63:0] sha_ks_rdata;

  logic        aes_ks_req;
  logic        aes_ks_write;
  logic [7:0]  aes_ks_addr;
  logic [63:0] aes_ks_wdata;
  logic        aes_ks_lock;
  logic        aes_ks_gnt;
  logic        aes_ks_rvalid;
  logic [63:0] aes_ks_rdata;

  logic        pka_ks_req;
  logic        pka_ks_write;
  logic [7:0]  pka_ks_addr;
  logic [63:0] pka_ks_wdata;
  logic        pka_ks_lock;
  logic        pka_ks_gnt;
  logic        pka_ks_rvalid;
  logic [63:0] pka_ks_rdata;

  logic        push_ks_req;
  logic        push_ks_write;
  logic [7:0]  push_ks_addr;
  logic [63:0] push_ks_wdata;
  logic        push_ks_lock;
  logic        push_ks_gnt;
  logic        push_ks_rvalid;
  logic [63:0] push_ks_rdata;

  logic        sha_cs_req;
  logic        sha_cs_write;
  logic [7:0]  sha_cs_addr;
  logic [63:0] sha_cs_wdata;
  logic        sha_cs_lock;
  logic        sha_cs_gnt;
  logic        sha_cs_rvalid;
  logic [63:0] sha_cs_rdata;

  logic        pka_cs_req;
  logic        pka_cs_write;
  logic [7:0]  pka_cs_addr;
  logic [63:0] pka_cs_wdata;
  logic        pka_cs_lock;
  logic        pka_cs_gnt;
  logic        pka_cs_rvalid;
  logic [63:0] pka_cs_rdata;

  sse_store u_store (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .sweep_done (sweep_done),
    .ks0_req    (sha_ks_req),
    .ks0_write  (sha_ks_write),
    .ks0_addr   (sha_ks_addr),
    .ks0_wdata  (sha_ks_wdata),
    .ks0_lock   (sha_ks_lock),
    .ks0_gnt    (sha_ks_gnt),
    .ks0_rvalid (sha_ks_rvalid),
    .ks0_rdata  (sha_ks_rdata),
    .ks1_req    (aes_ks_req),
    .ks1_write  (aes_ks_write),
    .ks1_addr   (aes_ks_addr),
    .ks1_wdata  (aes_ks_wdata),
    .ks1_lock   (aes_ks_lock),
    .ks1_gnt    (aes_ks_gnt),
    .ks1_rvalid (aes_ks_rvalid),
    .ks1_rdata  (aes_ks_rdata),
    .ks2_req    (pka_ks_req),
    .ks2_write  (pka_ks_write),
    .ks2_addr   (pka_ks_addr),
    .ks2_wdata  (pka_ks_wdata),
    .ks2_lock   (pka_ks_lock),
    .ks2_gnt    (pka_ks_gnt),
    .ks2_rvalid (pka_ks_rvalid),
    .ks2_rdata  (pka_ks_rdata),
    .ks3_req    (push_ks_req),
    .ks3_write  (push_ks_write),
    .ks3_addr   (push_ks_addr),
    .ks3_wdata  (push_ks_wdata),
    .ks3_lock   (push_ks_lock),
    .ks3_gnt    (push_ks_gnt),
    .ks3_rvalid (push_ks_rvalid),
    .ks3_rdata  (push_ks_rdata),
    .cs0_req    (sha_cs_req),
    .cs0_write  (sha_cs_write),
    .cs0_addr   (sha_cs_addr),
    .cs0_wdata  (sha_cs_wdata),
    .cs0_lock   (sha_cs_lock),
    .cs0_gnt    (sha_cs_gnt),
    .cs0_rvalid (sha_cs_rvalid),
    .cs0_rdata  (sha_cs_rdata),
    .cs1_req    (pka_cs_req),
    .cs1_write  (pka_cs_write),
    .cs1_addr   (pka_cs_addr),
    .cs1_wdata  (pka_cs_wdata),
    .cs1_lock   (pka_cs_lock),
    .cs1_gnt    (pka_cs_gnt),
    .cs1_rvalid (pka_cs_rvalid),
    .cs1_rdata  (pka_cs_rdata)
  );

  // SHA LANE
  sse_hkdf u_hkdf (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_enable         (scan_enable),
    .cmd_start           (sha_start),
    .cmd_opcode          (cmd_opcode),
    .cmd_session         (cmd_session),
    .cmd_direction       (cmd_direction),
    .cmd_index           (cmd_index),
    .cmd_bank            (cmd_bank),
    .cmd_offset          (cmd_offset),
    .cmd_length          (cmd_length),
    .cmd_offset2         (cmd_offset2),
    .cmd_length2         (cmd_length2),
    .cmd_bank2           (cmd_bank2),
    .version             (version),
    .cmd_busy            (sha_busy),
    .cmd_done            (sha_done),
    .cmd_status          (sha_status),
    .key_event           (key_event),
    .key_event_session   (key_event_session),
    .key_event_direction (key_event_direction),
    .key_event_both      (key_event_both),
    .key_event_keep_prev (key_event_keep_prev),
    .rd_start            (sha_rd_start),
    .rd_bank             (sha_rd_bank),
    .rd_offset           (sha_rd_offset),
    .rd_length           (sha_rd_length),
    .rd_ready            (sha_rd_ready),
    .rd_valid            (sha_rd_valid),
    .rd_data             (sha_rd_data),
    .rd_last             (sha_rd_last),
    .rd_busy             (sha_rd_busy),
    .wr_start            (sha_wr_start),
    .wr_bank             (sha_wr_bank),
    .wr_offset           (sha_wr_offset),
    .wr_length           (sha_wr_length),
    .wr_valid            (sha_wr_valid),
    .wr_data             (sha_wr_data),
    .wr_ready            (sha_wr_ready),
    .wr_busy             (sha_wr_busy),
    .ks_req              (sha_ks_req),
    .ks_write            (sha_ks_write),
    .ks_addr             (sha_ks_addr),
    .ks_wdata            (sha_ks_wdata),
    .ks_lock             (sha_ks_lock),
    .ks_gnt              (sha_ks_gnt),
    .ks_rvalid           (sha_ks_rvalid),
    .ks_rdata            (sha_ks_rdata),
    .cs_req              (sha_cs_req),
    .cs_write            (sha_cs_write),
    .cs_addr             (sha_cs_addr),
    .cs_wdata            (sha_cs_wdata),
    .cs_lock             (sha_cs_lock),
    .cs_gnt              (sha_cs_gnt),
    .cs_rvalid           (sha_cs_rvalid),
    .cs_rdata            (sha_cs_rdata)
  );

  // AES LANE
  // ENCRYPT and DECRYPT differ in the low opcode bit. The AAD length travels
  // in the offset field of ARG0 and the slot range in ARG1.
  sse_aes_gcm #(
    .NSBOX (NSBOX)
  ) u_aes (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .cmd_start       (aes_start),
    .cmd_decrypt     (cmd_opcode[0]),
    .cmd_session     (cmd_session),
    .cmd_direction   (cmd_direction),
    .cmd_bank        (cmd_bank),
    .cmd_aad_length  (cmd_offset),
    .cmd_text_length (cmd_length),
    .cmd_slot_enable (aes_slot_enable),
    .cmd_slot_offset (cmd_offset2),
    .cmd_slot        (cmd_index[1:0]),
    .prev_valid      (aes_prev_valid),
    .cmd_busy        (aes_busy),
    .cmd_done        (aes_done),
    .cmd_status      (aes_status),
    .used_prev       (aes_used_prev),
    .prev_discard    (aes_prev_discard),
    .slot_clear      (aes_slot_clear),
    .slot_set        (aes_slot_set),
    .rd_start        (aes_rd_start),
    .rd_bank         (aes_rd_bank),
    .rd_offset       (aes_rd_offset),
    .rd_length       (aes_rd_length),
    .rd_ready        (aes_rd_ready),
    .rd_valid        (aes_rd_valid),
    .rd_data         (aes_rd_data),
    .rd_last         (aes_rd_last),
    .rd_busy         (aes_rd_busy),
    .wr_start        (aes_wr_start),
    .wr_bank         (aes_wr_bank),
    .wr_offset       (aes_wr_offset),
    .wr_length       (aes_wr_length),
    .wr_valid        (aes_wr_valid),
    .wr_data         (aes_wr_data),
    .wr_ready        (aes_wr_ready),
    .wr_busy         (aes_wr_busy),
    .ks_req          (aes_ks_req),
    .ks_write        (aes_ks_write),
    .ks_addr         (aes_ks_addr),
    .ks_wdata        (aes_ks_wdata),
    .ks_lock         (aes_ks_lock),
    .ks_gnt          (aes_ks_gnt),
    .ks_rvalid       (aes_ks_rvalid),
    .ks_rdata        (aes_ks_rdata)
  );

  // PKA LANE
  // The receive range is named by the command bank and ARG0, the transmit
  // range by the second bank and ARG1.
  sse_pka_link u_pka (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .cmd_start     (pka_start),
    .cmd_opcode    (cmd_opcode),
    .cmd_session   (cmd_session),
    .cmd_rx_bank   (cmd_bank),
    .cmd_rx_offset (cmd_offset),
    .cmd_tx_bank   (cmd_bank2),
    .cmd_tx_offset (cmd_offset2),
    .cmd_busy      (pka_busy),
    .cmd_done      (pka_done),
    .cmd_status    (pka_status),
    .outstanding   (pka_outstanding),
    .discard       (pka_discard),
    .rd_start      (pka_rd_start),
    .rd_bank       (pka_rd_bank),
    .rd_offset     (pka_rd_offset),
    .rd_length     (pka_rd_length),
    .rd_ready      (pka_rd_ready),
    .rd_valid      (pka_rd_valid),
    .rd_data       (pka_rd_data),
    .rd_last       (pka_rd_last),
    .rd_busy       (pka_rd_busy),
    .wr_start      (pka_wr_start),
    .wr_bank       (pka_wr_bank),
    .wr_offset     (pka_wr_offset),
    .wr_length     (pka_wr_length),
    .wr_valid      (pka_wr_valid),
    .wr_data       (pka_wr_data),
    .wr_ready      (pka_wr_ready),
    .wr_busy       (pka_wr_busy),
    .ks_req        (pka_ks_req),
    .ks_write      (pka_ks_write),
    .ks_addr       (pka_ks_addr),
    .ks_wdata      (pka_ks_wdata),
    .ks_lock       (pka_ks_lock),
    .ks_gnt        (pka_ks_gnt),
    .ks_rvalid     (pka_ks_rvalid),
    .ks_rdata      (pka_ks_rdata),
    .cs_req        (pka_cs_req),
    .cs_write      (pka_cs_write),
    .cs_addr       (pka_cs_addr),
    .cs_wdata      (pka_cs_wdata),
    .cs_lock       (pka_cs_lock),
    .cs_gnt        (pka_cs_gnt),
    .cs_rvalid     (pka_cs_rvalid),
    .cs_rdata      (pka_cs_rdata),
    .pka_req_valid (pka_req_valid),
    .pka_req_ready (pka_req_ready),
    .pka_req_data  (pka_req_data),
    .pka_req_last  (pka_req_last),
    .pka_rsp_valid (pka_rsp_valid),
    .pka_rsp_ready (pka_rsp_ready),
    .pka_rsp_data  (pka_rsp_data),
    .pka_rsp_last  (pka_rsp_last)
  );

  // PUSH LANE AND KEY PORT
  sse_ide_port u_ide (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .clk_key        (clk_key),
    .rst_key_n      (key_rst_n),
    .scan_mode      (scan_mode),
    .rst_core_raw_n (rst_core_n),
    .cmd_start      (push_start),
    .cmd_slot       (cmd_index[1:0]),
    .cmd_stream     (cmd_stream),
    .cmd_tag        (cmd_tag),
    .cmd_busy       (push_busy),
    .cmd_done       (push_done),
    .cmd_status     (push_status),
    .ks_req         (push_ks_req),
    .ks_write       (push_ks_write),
    .ks_addr        (push_ks_addr),
    .ks_wdata       (push_ks_wdata),
    .ks_lock        (push_ks_lock),
    .ks_gnt         (push_ks_gnt),
    .ks_rvalid      (push_ks_rvalid),
    .ks_rdata       (push_ks_rdata),
    .key_valid      (key_valid),
    .key_ready      (key_ready),
    .key_data       (key_data),
    .key_stream     (key_stream),
    .key_slot       (key_slot),
    .key_last       (key_last)
  );

endmodule
