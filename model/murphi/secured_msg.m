-- Secured-message protocol of one session between requester and responder

const
  MAX_SEQ: 4;
  MAX_GEN: 2;
  QUEUE_DEPTH: 2;
  MAX_RETRIES: 1;

type
  seq_t: 0..MAX_SEQ;
  gen_t: 0..MAX_GEN;
  count_t: 0..QUEUE_DEPTH;
  retry_t: 0..MAX_RETRIES;
  kind_t: enum { APP, KEY_UPDATE, VERIFY_NEW_KEY, END_SESSION,
                 APP_RSP, UPDATE_ACK, VERIFY_ACK, END_ACK };
  msg_t: record
    kind: kind_t;
    gen: gen_t;
    seq: seq_t;
  end;
  queue_t: record
    count: count_t;
    slot: array [0..QUEUE_DEPTH-1] of msg_t;
  end;
  req_phase_t: enum { R_IDLE, R_WAIT_APP, R_WAIT_UPDATE, R_WAIT_VERIFY, R_WAIT_END, R_DONE };

var
  -- requester
  phase: req_phase_t;
  tx_gen: gen_t;           -- request-direction key in use
  tx_seq: seq_t;
  rx_seq: seq_t;           -- response direction, never updated here
  retries: retry_t;
  late: retry_t;           -- acknowledgements still due to retries
  -- responder
  cur_gen: gen_t;
  cur_seq: seq_t;
  prev_valid: boolean;
  prev_gen: gen_t;
  prev_seq: seq_t;
  rsp_seq: seq_t;
  ended: boolean;
  -- channels
  to_rsp: queue_t;
  to_req: queue_t;

-- QUEUES

procedure push(var q: queue_t; kind: kind_t; gen: gen_t; seq: seq_t);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.slot[q.count].kind := kind;
  q.slot[q.count].gen := gen;
  q.slot[q.count].seq := seq;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    q.slot[i] := q.slot[i+1];
  end;
  undefine q.slot[QUEUE_DEPTH-1];
  q.count := q.count - 1;
end;

procedure send_request(kind: kind_t);
begin
  push(to_rsp, kind, tx_gen, tx_seq);
  tx_seq := tx_seq + 1;
end;

procedure respond(kind: kind_t);
begin
  push(to_req, kind, 0, rsp_seq);
  rsp_seq := rsp_seq + 1;
end;

-- REQUESTER

rule "send application request"
  phase = R_IDLE & tx_seq < MAX_SEQ & to_rsp.count < QUEUE_DEPTH
==>
  send_request(APP);
  phase := R_WAIT_APP;
  retries := 0;
end;

rule "send key update"
  phase = R_IDLE & tx_seq < MAX_SEQ & tx_gen < MAX_GEN & to_rsp.count < QUEUE_DEPTH
==>
  send_request(KEY_UPDATE);
  phase := R_WAIT_UPDATE;
  retries := 0;
end;

rule "send end session"
  phase = R_IDLE & tx_seq < MAX_SEQ & to_rsp.count < QUEUE_DEPTH
==>
  send_request(END_SESSION);
  phase := R_WAIT_END;
  retries := 0;
end;

-- A late acknowledgement makes the requester retry under the same key
rule "retry key update"
  phase = R_WAIT_UPDATE & retries < MAX_RETRIES & late < MAX_RETRIES & tx_seq < MAX_SEQ & to_rsp.count < QUEUE_DEPTH
==>
  send_request(KEY_UPDATE);
  retries := retries + 1;
  late := late + 1;
end;

rule "retry verify new key"
  phase = R_WAIT_VERIFY & retries < MAX_RETRIES & late < MAX_RETRIES & tx_seq < MAX_SEQ & to_rsp.count < QUEUE_DEPTH
==>
  send_request(VERIFY_NEW_KEY);
  retries := retries + 1;
  late := late + 1;
end;

rule "requester receives"
  to_req.count > 0
==>
  assert to_req.slot[0].seq = rx_seq "response out of sequence";
  rx_seq := to_req.slot[0].seq + 1;
  switch to_req.slot[0].kind
  case APP_RSP:
    assert phase = R_WAIT_APP "unexpected application response";
    phase := R_IDLE;
  case UPDATE_ACK:
    if phase = R_WAIT_UPDATE then
      -- the new key is used only after the acknowledgement
      tx_gen := tx_gen + 1;
      tx_seq := 0;
      send_request(VERIFY_NEW_KEY);
      phase := R_WAIT_VERIFY;
      retries := 0;
    else
      -- the second acknowledgement of a retried update is dropped
      assert late > 0 "unexpected update acknowledgement";
      late := late - 1;
    end;
  case VERIFY_ACK:
    if phase = R_WAIT_VERIFY then
      phase := R_IDLE;
    else
      assert late > 0 "unexpected verify acknowledgement";
      late := late - 1;
    end;
  case END_ACK:
    assert phase = R_WAIT_END "unexpected end acknowledgement";
    phase := R_DONE;
  else
    error "request kind on the response channel";
  end;
  pop(to_req);
end;

-- RESPONDER

rule "responder receives"
  to_rsp.count > 0 & to_req.count < QUEUE_DEPTH & rsp_seq < MAX_SEQ
==>
  var under_prev: boolean;
  var kind: kind_t;
begin
  kind := to_rsp.slot[0].kind;
  assert !ended "record after end of session";
  if to_rsp.slot[0].gen = cur_gen & to_rsp.slot[0].seq = cur_seq then
    under_prev := false;
    cur_seq := cur_seq + 1;
  elsif prev_valid & to_rsp.slot[0].gen = prev_gen & to_rsp.slot[0].seq = prev_seq then
    under_prev := true;
    prev_seq := prev_seq + 1;
  else
    error "record rejected by the responder";
  end;

  -- a record under the new key retires the old one
  if !under_prev & prev_valid & kind != KEY_UPDATE then
    prev_valid := false;
    undefine prev_gen;
    undefine prev_seq;
  end;

  switch kind
  case APP:
    assert !under_prev | prev_valid "application record under a retired key";
    respond(APP_RSP);
  case KEY_UPDATE:
    if !under_prev then
      prev_valid := true;
      prev_gen := cur_gen;
      prev_seq := cur_seq;
      cur_gen := cur_gen + 1;
      cur_seq := 0;
    end;
    respond(UPDATE_ACK);
  case VERIFY_NEW_KEY:
    assert !under_prev "verify under the old key";
    respond(VERIFY_ACK);
  case END_SESSION:
    ended := true;
    respond(END_ACK);
  else
    error "response kind on the request channel";
  end;
  pop(to_rsp);
end;

rule "session over"
  phase = R_DONE & to_rsp.count = 0 & to_req.count = 0
==>
  phase := R_DONE;
end;

-- Stop at the bounds: the sequence space of the model is exhausted, not the protocol.
rule "bound reached"
  phase != R_DONE & (tx_seq = MAX_SEQ | rsp_seq = MAX_SEQ)
==>
  phase := phase;
end;

startstate
begin
  phase := R_IDLE;
  tx_gen := 0;
  tx_seq := 0;
  rx_seq := 0;
  retries := 0;
  late := 0;
  cur_gen := 0;
  cur_seq := 0;
  prev_valid := false;
  undefine prev_gen;
  undefine prev_seq;
  rsp_seq := 0;
  ended := false;
  to_rsp.count := 0;
  undefine to_rsp.slot;
  to_req.count := 0;
  undefine to_req.slot;
end;

invariant "previous key is one generation old"
  prev_valid -> (prev_gen + 1 = cur_gen);

invariant "requester never ahead of the responder"
  tx_gen <= cur_gen;
