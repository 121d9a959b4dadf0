-- Command pipeline over one session's key groups, cycle by cycle

const
  MAX_SEQ: 3;
  MAX_GEN: 2;

type
  dir_t: 0..1;
  seq_t: 0..MAX_SEQ;
  gen_t: 0..MAX_GEN;
  group_t: record
    gen: gen_t;
    seq: seq_t;
  end;
  aes_state_t: enum { A_IDLE, A_READ, A_WORK, A_WRITE };
  sha_state_t: enum { S_IDLE, S_WORK, S_WRITE };
  sha_op_t: enum { KEY_UPDATE, DERIVE };

var
  -- key store
  cur: array [dir_t] of group_t;
  prev: array [dir_t] of group_t;
  prev_valid: array [dir_t] of boolean;
  -- busy bits, set at issue and cleared at the end
  aes_busy: array [dir_t] of boolean;
  sha_busy: array [dir_t] of boolean;
  -- AES lane
  aes_state: aes_state_t;
  aes_dir: dir_t;
  aes_decrypt: boolean;
  aes_prev: boolean;       -- the previous group was used
  aes_seq: seq_t;          -- sequence number read at the start
  aes_gen: gen_t;
  aes_prev_ok: boolean;    -- previous group valid at the start
  aes_prev_seq: seq_t;
  aes_prev_gen: gen_t;
  -- SHA lane
  sha_state: sha_state_t;
  sha_op: sha_op_t;
  sha_dir: dir_t;
  -- reference
  used: array [dir_t] of array [gen_t] of array [seq_t] of boolean;

-- ISSUE

ruleset d: dir_t; decrypt: boolean do
  rule "issue AES command"
    aes_state = A_IDLE & !sha_busy[d] & cur[d].seq < MAX_SEQ
  ==>
    aes_state := A_READ;
    aes_dir := d;
    aes_decrypt := decrypt;
    aes_busy[d] := true;
  end;
end;

ruleset d: dir_t do
  rule "issue key update"
    sha_state = S_IDLE & !aes_busy[d] & cur[d].gen < MAX_GEN
  ==>
    sha_state := S_WORK;
    sha_op := KEY_UPDATE;
    sha_dir := d;
    sha_busy[d] := true;
  end;
end;

rule "issue derive"
  sha_state = S_IDLE & !aes_busy[0] & !aes_busy[1] & cur[0].gen < MAX_GEN & cur[1].gen < MAX_GEN
==>
  sha_state := S_WORK;
  sha_op := DERIVE;
  undefine sha_dir;
  sha_busy[0] := true;
  sha_busy[1] := true;
end;

-- AES LANE

rule "AES reads the key groups"
  aes_state = A_READ
==>
  aes_gen := cur[aes_dir].gen;
  aes_seq := cur[aes_dir].seq;
  aes_prev_ok := prev_valid[aes_dir];
  if prev_valid[aes_dir] then
    aes_prev_gen := prev[aes_dir].gen;
    aes_prev_seq := prev[aes_dir].seq;
  end;
  aes_state := A_WORK;
end;

-- The tag result is free: current key, previous key, or neither
ruleset use_prev: boolean; tag_ok: boolean do
  rule "AES works"
    aes_state = A_WORK & (!use_prev | (aes_decrypt & aes_prev_ok & aes_prev_seq < MAX_SEQ)) & (tag_ok | aes_decrypt)
  ==>
    if tag_ok then
      aes_prev := use_prev;
      if use_prev then
        aes_gen := aes_prev_gen;
        aes_seq := aes_prev_seq;
      end;
      assert !used[aes_dir][aes_gen][aes_seq] "nonce used twice";
      used[aes_dir][aes_gen][aes_seq] := true;
      undefine aes_prev_gen;
      undefine aes_prev_seq;
      undefine aes_prev_ok;
      aes_state := A_WRITE;
    else
      aes_state := A_IDLE;
      aes_busy[aes_dir] := false;
      undefine aes_dir;
      undefine aes_decrypt;
      undefine aes_seq;
      undefine aes_gen;
      undefine aes_prev_gen;
      undefine aes_prev_seq;
      undefine aes_prev_ok;
    end;
  end;
end;

-- The write-back goes to the group's address, whatever the group now holds
rule "AES writes the sequence number back"
  aes_state = A_WRITE
==>
  if aes_prev then
    prev[aes_dir].seq := aes_seq + 1;
  else
    cur[aes_dir].seq := aes_seq + 1;
    if prev_valid[aes_dir] & aes_decrypt then
      prev_valid[aes_dir] := false;
      undefine prev[aes_dir];
    end;
  end;
  aes_state := A_IDLE;
  aes_busy[aes_dir] := false;
  undefine aes_dir;
  undefine aes_decrypt;
  undefine aes_prev;
  undefine aes_seq;
  undefine aes_gen;
end;

-- SHA LANE

rule "SHA derives"
  sha_state = S_WORK
==>
  sha_state := S_WRITE;
end;

-- Key, IV and sequence number go in as one group
rule "SHA writes the key group"
  sha_state = S_WRITE
==>
  if sha_op = KEY_UPDATE then
    prev[sha_dir] := cur[sha_dir];
    prev_valid[sha_dir] := true;
    cur[sha_dir].gen := cur[sha_dir].gen + 1;
    cur[sha_dir].seq := 0;
    sha_busy[sha_dir] := false;
  else
    for d: dir_t do
      cur[d].gen := cur[d].gen + 1;
      cur[d].seq := 0;
      prev_valid[d] := false;
      undefine prev[d];
      sha_busy[d] := false;
    end;
  end;
  sha_state := S_IDLE;
  undefine sha_op;
  undefine sha_dir;
end;

-- Firmware may stay idle, so idle lanes are no deadlock
rule "lanes idle"
  aes_state = A_IDLE & sha_state = S_IDLE
==>
  aes_state := A_IDLE;
end;

startstate
begin
  for d: dir_t do
    cur[d].gen := 0;
    cur[d].seq := 0;
    undefine prev[d];
    prev_valid[d] := false;
    aes_busy[d] := false;
    sha_busy[d] := false;
    for g: gen_t do
      for s: seq_t do
        used[d][g][s] := false;
      end;
    end;
  end;
  aes_state := A_IDLE;
  undefine aes_dir;
  undefine aes_decrypt;
  undefine aes_prev;
  undefine aes_seq;
  undefine aes_gen;
  undefine aes_prev_ok;
  undefine aes_prev_seq;
  undefine aes_prev_gen;
  sha_state := S_IDLE;
  undefine sha_op;
  undefine sha_dir;
end;

-- CHECKS

invariant "sequence number follows its own key"
  forall d: dir_t do
    (aes_state = A_IDLE | aes_dir != d) ->
      forall s: seq_t do
        used[d][cur[d].gen][s] = (s < cur[d].seq)
      end
  end;

invariant "previous key is older"
  forall d: dir_t do
    prev_valid[d] -> prev[d].gen + 1 = cur[d].gen
  end;
