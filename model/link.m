const
  CHANNELS : 1;
  FRAMES : 2;
  LONG_FRAME : 2;
  SHORT_FRAME : 1;
  BROADCASTS : 1;
  MESSAGE_WORDS : 1;
  SEQ_MOD : 8;
  TABLE_SIZE : 4;
  RETRY_WORDS : 10;
  LINE_DEPTH : 2;
  SLOTS : 1;
  COUNT_MOD : 4;
  FAULTS : 1;
  RESETS : 1;
  TIMEOUT_ON : true;
  FCT_IDLE_ON : true;

  -- decisions under test; make model clears each in turn
  FIX_REPLAY_HOLD : true;
  FIX_RESTART : true;
  FIX_BROADCAST_ROOM : true;
  FIX_OPEN_BROADCAST : true;
  FIX_UNNUMBERED_NACK : true;
  FIX_RESTART_FLUSH : true;
  FIX_FREE_COUNT : true;
  FIX_WINDOW : true;
  FIX_ROOM_NACK : true;
  FIX_MOVING_WORD : true;

  DATA_FRAMES : CHANNELS * FRAMES;
  FRAME_COUNT : DATA_FRAMES + BROADCASTS;
  BROADCAST_WORDS : MESSAGE_WORDS + 2;
  HALF : SEQ_MOD / 2;

type
  end_t : 0..1;
  link_t : enum { INIT, READY, ACTIVE };
  kind_t : enum { SDF, DAT, EDF, SBF, MSG, EBF, ACK, NACK, FCT,
                  INIT_WORD, INIT_ACK_WORD, IDLE, ERROR_WORD };
  seq_t : 0..SEQ_MOD-1;
  frame_t : 0..FRAME_COUNT-1;
  channel_t : 0..CHANNELS-1;
  count_t : 0..COUNT_MOD-1;
  address_t : 0..RETRY_WORDS-1;
  words_t : 0..RETRY_WORDS;
  entry_t : 0..TABLE_SIZE-1;
  index_t : 0..1;
  status_t : enum { WAITING, OPEN, SENT, DELIVERED, DONE, DOUBT };

  -- frame is carried only as far as the SDF's channel and length and the
  -- CRC would tell it; stale marks a word that a flushing port drops
  word_t : record
    kind : kind_t;
    frame : frame_t;
    index : index_t;
    seq : seq_t;
    channel : channel_t;
    count : count_t;
    stale : boolean;
  end;

  stored_t : record
    word : word_t;
    owner : frame_t;
  end;

  line_t : record
    words : array [0..LINE_DEPTH-1] of word_t;
    length : 0..LINE_DEPTH;
  end;

var
  link : array [end_t] of link_t;
  line : array [end_t] of line_t;
  faults : 0..FAULTS;
  resets : 0..RESETS;

  -- transmitter of end 0
  granted : array [channel_t] of 0..FRAMES;
  broadcasts_started : 0..BROADCASTS;
  fct_last : array [channel_t] of count_t;
  frames_sent : array [channel_t] of count_t;
  data_open : boolean;
  data_frame : frame_t;
  data_words : 0..LONG_FRAME+1;
  data_start : address_t;
  bc_open : boolean;
  bc_frame : frame_t;
  bc_words : 0..BROADCAST_WORDS;
  bc_start : address_t;
  tx_next : seq_t;
  tx_oldest : seq_t;
  store : array [address_t] of stored_t;
  release_ptr : address_t;
  write_ptr : address_t;
  used : words_t;
  space : words_t;
  table : array [entry_t] of address_t;
  replay : boolean;
  read_ptr : address_t;
  replay_left : words_t;
  hold : boolean;

  -- receiver of end 1
  rx_expected : seq_t;
  rx_data_open : boolean;
  rx_data_frame : frame_t;
  rx_data_count : 0..LONG_FRAME;
  rx_data_good : boolean;
  rx_bc_open : boolean;
  rx_bc_frame : frame_t;
  rx_bc_count : 0..MESSAGE_WORDS;
  rx_bc_good : boolean;
  nack_sent : boolean;
  ack_pending : boolean;
  nack_pending : boolean;
  fct_count : array [channel_t] of count_t;
  fct_pending : array [channel_t] of boolean;
  occupied : array [channel_t] of 0..SLOTS;
  refused : boolean;

  -- ghost state for the properties
  status : array [frame_t] of status_t;
  assigned : array [seq_t] of frame_t;
  line_next : seq_t;
  replay_base : seq_t;
  bc_late : boolean;
  line_resume : seq_t;
  flushing : array [end_t] of boolean;
  old_words : array [end_t] of 0..LINE_DEPTH;

-- arithmetic

function seq_sub(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function seq_inc(a : seq_t) : seq_t;
begin
  return (a + 1) % SEQ_MOD;
end;

function outstanding() : seq_t;
begin
  return seq_sub(tx_next, tx_oldest);
end;

function is_broadcast(f : frame_t) : boolean;
begin
  return f >= DATA_FRAMES;
end;

function frame_channel(f : frame_t) : channel_t;
begin
  return f / FRAMES;
end;

function frame_length(f : frame_t) : 1..LONG_FRAME;
begin
  if f % 2 = 0 then
    return LONG_FRAME;
  else
    return SHORT_FRAME;
  end;
end;

function credit(c : channel_t) : count_t;
begin
  return (fct_last[c] + COUNT_MOD - frames_sent[c]) % COUNT_MOD;
end;

function was_delivered(f : frame_t) : boolean;
begin
  return status[f] = DELIVERED | status[f] = DONE;
end;

-- words and lines

function control(k : kind_t) : word_t;
var w : word_t;
begin
  undefine w;
  w.kind := k;
  return w;
end;

function frame_word(k : kind_t; f : frame_t) : word_t;
var w : word_t;
begin
  undefine w;
  w.kind := k;
  w.frame := f;
  return w;
end;

function line_free(e : end_t) : boolean;
begin
  return line[e].length < LINE_DEPTH;
end;

procedure push(e : end_t; w : word_t);
begin
  line[e].words[line[e].length] := w;
  if flushing[e] then
    line[e].words[line[e].length].stale := true;
  end;
  line[e].length := line[e].length + 1;
end;

procedure pop(e : end_t);
begin
  for i : 0..LINE_DEPTH-1 do
    if i < LINE_DEPTH - 1 then
      line[e].words[i] := line[e].words[i + 1];
    end;
  end;
  undefine line[e].words[LINE_DEPTH - 1];
  line[e].length := line[e].length - 1;
  if old_words[e] > 0 then
    old_words[e] := old_words[e] - 1;
  end;
end;

-- The flush lasts until the far end has had the first INIT sent after the
-- reset (or it was lost), which stands for a flush time of one round trip.
procedure start_flush(e : end_t);
begin
  if FIX_RESTART_FLUSH then
    for i : 0..LINE_DEPTH-1 do
      if i < line[e].length then
        line[e].words[i].stale := true;
      end;
    end;
    old_words[1 - e] := line[1 - e].length;
    flushing[e] := true;
  end;
end;

procedure end_flush(e : end_t);
begin
  if flushing[1 - e] & old_words[e] = 0 & line[e].words[0].kind = INIT_WORD then
    flushing[1 - e] := false;
  end;
end;

-- line order

-- A replay may open with broadcasts numbered below the frame that the NACK
-- names, where they sit inside that frame's data frame.
procedure check_end_word(s : seq_t; replayed : boolean);
begin
  if isundefined(line_next) then
    assert replayed "end words leave out of sequence order";
    assert seq_sub(replay_base, s) < TABLE_SIZE
      "replay starts after the frame that it must resend";
  else
    assert s = line_next "end words leave out of sequence order";
  end;
  line_next := seq_inc(s);
end;

-- transmitter

function window_ok() : boolean;
var open : 0..2;
begin
  if !FIX_WINDOW then
    return true;
  end;
  open := 0;
  if data_open then
    open := open + 1;
  end;
  if bc_open then
    open := open + 1;
  end;
  return outstanding() + open + 1 <= TABLE_SIZE;
end;

function unreleased(a : address_t) : boolean;
begin
  return (a + RETRY_WORDS - release_ptr) % RETRY_WORDS < used;
end;

function to_replay(a : address_t) : boolean;
begin
  return replay & (a + RETRY_WORDS - read_ptr) % RETRY_WORDS < replay_left;
end;

procedure check_agreement();
begin
  if link[1] = ACTIVE then
    assert seq_sub(rx_expected, tx_oldest) <= outstanding()
      "ends disagree on the sequence number";
  end;
end;

procedure store_word(w : word_t; owner : frame_t);
begin
  assert used < RETRY_WORDS "retry store overflow";
  assert isundefined(store[write_ptr].owner)
    "retry store overwrites an unreleased word or one still to be replayed";
  store[write_ptr].word := w;
  store[write_ptr].owner := owner;
  write_ptr := (write_ptr + 1) % RETRY_WORDS;
  used := used + 1;
  if replay then
    replay_left := replay_left + 1;
  end;
end;

-- A broadcast that starts during a replay must not end ahead of a replayed
-- frame with a lower number.
procedure check_late_end_word(s : seq_t);
begin
  for a : address_t do
    if to_replay(a) & !isundefined(store[a].word.kind) then
      if store[a].word.kind = EDF | store[a].word.kind = EBF then
        assert store[a].word.seq = s "end words leave out of sequence order";
      end;
    end;
  end;
end;

procedure end_frame(f : frame_t; start : address_t; s : seq_t; late : boolean);
begin
  assert outstanding() < TABLE_SIZE
    "frame-start table overwrites an unacknowledged frame";
  table[tx_next % TABLE_SIZE] := start;
  assigned[tx_next] := f;
  status[f] := SENT;
  tx_next := seq_inc(tx_next);
  if late then
    check_late_end_word(s);
  else
    check_end_word(s, false);
  end;
end;

-- Released words are kept while the replay still has to send them: nothing
-- is written during a replay, so the SRAM still holds them.
procedure release_to(new_oldest : seq_t);
var target : address_t;
    all : boolean;
    n : words_t;
    f : frame_t;
begin
  while tx_oldest != new_oldest do
    f := assigned[tx_oldest];
    assert status[f] = DELIVERED "frame acknowledged before it was delivered";
    status[f] := DONE;
    undefine assigned[tx_oldest];
    tx_oldest := seq_inc(tx_oldest);
  end;

  all := false;
  if tx_oldest = tx_next then
    if data_open then
      target := data_start;
    elsif bc_open & FIX_OPEN_BROADCAST then
      target := bc_start;
    else
      target := write_ptr;
      all := true;
    end;
  else
    target := table[tx_oldest % TABLE_SIZE];
  end;

  if all then
    n := used;
  else
    n := (target + RETRY_WORDS - release_ptr) % RETRY_WORDS;
  end;
  assert n <= used "release beyond the write pointer";

  for i : 1..RETRY_WORDS do
    if i <= n then
      assert status[store[release_ptr].owner] = DONE
        "release of an unacknowledged word";
      if !to_replay(release_ptr) then
        undefine store[release_ptr];
      end;
      release_ptr := (release_ptr + 1) % RETRY_WORDS;
    end;
  end;
  used := used - n;
  space := space + n;
end;

procedure drop_released();
begin
  for a : address_t do
    if !unreleased(a) & !to_replay(a) then
      undefine store[a];
    end;
  end;
end;

procedure start_replay(s : seq_t);
var start : address_t;
    offset : words_t;
begin
  if s = tx_next & FIX_UNNUMBERED_NACK then
    if data_open then
      start := data_start;
    elsif bc_open then
      start := bc_start;
    else
      start := write_ptr;
    end;
  else
    assert !isundefined(table[s % TABLE_SIZE]) "replay start is not defined";
    start := table[s % TABLE_SIZE];
  end;
  offset := (start + RETRY_WORDS - release_ptr) % RETRY_WORDS;
  assert offset < used | (offset = 0 & used = 0)
    "replay starts outside the unacknowledged words";

  if start = release_ptr & used = RETRY_WORDS then
    replay_left := RETRY_WORDS;
  else
    replay_left := (write_ptr + RETRY_WORDS - start) % RETRY_WORDS;
  end;
  if replay_left = 0 then
    replay := false;
    undefine read_ptr;
    hold := false;
  else
    replay := true;
    read_ptr := start;
    hold := true;
  end;
  drop_released();

  if !replay then
    line_next := tx_next;
    undefine replay_base;
  elsif bc_open then
    line_resume := s;
  else
    undefine line_next;
    replay_base := s;
  end;
end;

procedure receive_ack(s : seq_t);
var d : seq_t;
begin
  d := seq_sub(seq_inc(s), tx_oldest);
  if d != 0 then
    assert d <= outstanding() "ACK outside the window";
    release_to(seq_inc(s));
  end;
end;

procedure receive_nack(s : seq_t);
begin
  assert seq_sub(s, tx_oldest) <= outstanding() "NACK outside the window";
  release_to(s);
  start_replay(s);
end;

procedure clear_transmitter();
begin
  for f : frame_t do
    if status[f] = OPEN | status[f] = SENT then
      status[f] := DOUBT;
    elsif status[f] = DELIVERED then
      status[f] := DONE;
    end;
  end;
  data_open := false;
  undefine data_frame;
  undefine data_words;
  undefine data_start;
  bc_open := false;
  undefine bc_frame;
  undefine bc_words;
  undefine bc_start;
  undefine bc_late;
  tx_next := 0;
  tx_oldest := 0;
  undefine store;
  release_ptr := 0;
  write_ptr := 0;
  used := 0;
  space := RETRY_WORDS;
  undefine table;
  replay := false;
  undefine read_ptr;
  replay_left := 0;
  hold := false;
  undefine assigned;
  line_next := 0;
  undefine replay_base;
  undefine line_resume;
  for c : channel_t do
    fct_last[c] := 0;
    frames_sent[c] := 0;
  end;
end;

-- receiver

procedure close_rx_data();
begin
  rx_data_open := false;
  undefine rx_data_frame;
  undefine rx_data_count;
  undefine rx_data_good;
end;

procedure close_rx_bc();
begin
  rx_bc_open := false;
  undefine rx_bc_frame;
  undefine rx_bc_count;
  undefine rx_bc_good;
end;

procedure rx_error();
begin
  close_rx_data();
  close_rx_bc();
  if !nack_sent then
    nack_pending := true;
    nack_sent := true;
  end;
end;

procedure clear_receiver();
begin
  rx_expected := 0;
  close_rx_data();
  close_rx_bc();
  nack_sent := false;
  ack_pending := false;
  nack_pending := false;
  refused := false;
  for c : channel_t do
    if FIX_FREE_COUNT then
      fct_count[c] := SLOTS - occupied[c];
    else
      fct_count[c] := SLOTS;
    end;
    fct_pending[c] := true;
  end;
end;

procedure deliver(f : frame_t; s : seq_t);
begin
  assert status[f] = SENT | status[f] = DOUBT "frame delivered twice";
  if status[f] = SENT then
    assert !isundefined(assigned[s]) & assigned[s] = f
      "frame accepted under another frame's sequence number";
  end;

  for g : frame_t do
    if is_broadcast(g) = is_broadcast(f)
       & (is_broadcast(f) | frame_channel(g) = frame_channel(f)) then
      if g < f then
        assert was_delivered(g) | status[g] = DOUBT "frame overtaken";
      elsif g > f then
        assert !was_delivered(g) "frame delivered out of order";
      end;
    end;
  end;

  if status[f] = SENT then
    status[f] := DELIVERED;
  else
    status[f] := DONE;
  end;
  rx_expected := seq_inc(rx_expected);
  ack_pending := true;
  nack_sent := false;
  refused := false;
end;

procedure sequence_check(f : frame_t; s : seq_t; room : boolean);
var behind : seq_t;
    c : channel_t;
begin
  behind := seq_sub(rx_expected, s);
  if s = rx_expected then
    if !is_broadcast(f) then
      c := frame_channel(f);
      assert occupied[c] < SLOTS "receive slot over-full";
      occupied[c] := occupied[c] + 1;
      deliver(f, s);
    elsif room then
      deliver(f, s);
    elsif FIX_BROADCAST_ROOM then
      if !nack_sent then
        nack_pending := true;
        nack_sent := true;
      elsif FIX_ROOM_NACK then
        refused := true;
      end;
    else
      rx_expected := seq_inc(rx_expected);
      ack_pending := true;
      nack_sent := false;
      refused := false;
    end;
  elsif behind >= 1 & behind <= HALF then
    ack_pending := true;
  elsif !nack_sent then
    nack_pending := true;
    nack_sent := true;
  end;
end;

-- An SDF or SBF that shows a lost delimiter is counted as an error and
-- then opens its own frame.
procedure receive_at_far(w : word_t; room : boolean);
var f : frame_t;
begin
  switch w.kind
  case SDF:
    -- The design refuses a frame here while its channel's slots are full, and
    -- the model does not. This holds that case to copies of accepted frames.
    if status[w.frame] = OPEN | status[w.frame] = SENT then
      assert occupied[frame_channel(w.frame)] < SLOTS "receive slot over-full";
    end;
    if rx_bc_open | (rx_data_open & !nack_sent) then
      rx_error();
    end;
    rx_data_open := true;
    rx_data_frame := w.frame;
    rx_data_count := 0;
    rx_data_good := true;

  case DAT, MSG:
    if rx_bc_open then
      if rx_bc_count = MESSAGE_WORDS then
        rx_error();
      else
        rx_bc_good := rx_bc_good & w.kind = MSG & w.frame = rx_bc_frame
                      & w.index = rx_bc_count;
        rx_bc_count := rx_bc_count + 1;
      end;
    elsif rx_data_open then
      if rx_data_count = frame_length(rx_data_frame) then
        rx_error();
      else
        rx_data_good := rx_data_good & w.kind = DAT & w.frame = rx_data_frame
                        & w.index = rx_data_count;
        rx_data_count := rx_data_count + 1;
      end;
    else
      rx_error();
    end;

  case EDF:
    if rx_bc_open | !rx_data_open then
      rx_error();
    elsif rx_data_count != frame_length(rx_data_frame) | !rx_data_good
          | w.frame != rx_data_frame then
      rx_error();
    else
      f := rx_data_frame;
      close_rx_data();
      sequence_check(f, w.seq, room);
    end;

  case SBF:
    if rx_bc_open then
      rx_error();
    end;
    rx_bc_open := true;
    rx_bc_frame := w.frame;
    rx_bc_count := 0;
    rx_bc_good := true;

  case EBF:
    if !rx_bc_open then
      rx_error();
    elsif rx_bc_count != MESSAGE_WORDS | !rx_bc_good | w.frame != rx_bc_frame then
      rx_error();
    else
      f := rx_bc_frame;
      close_rx_bc();
      sequence_check(f, w.seq, room);
    end;

  case ERROR_WORD:
    if rx_data_open | rx_bc_open then
      rx_error();
    end;

  case IDLE, INIT_ACK_WORD:

  case INIT_WORD:
    clear_receiver();
    link[1] := READY;

  else
    error "word that the far end does not expect";
  end;
end;

procedure receive_at_near(w : word_t);
begin
  switch w.kind
  case ACK:
    receive_ack(w.seq);
  case NACK:
    receive_nack(w.seq);
  case FCT:
    fct_last[w.channel] := w.count;
  case IDLE, ERROR_WORD, INIT_ACK_WORD:
  case INIT_WORD:
    clear_transmitter();
    link[0] := READY;
  else
    error "word that the near end does not expect";
  end;
end;

procedure clear_all();
begin
  undefine line;
  for e : end_t do
    line[e].length := 0;
    flushing[e] := false;
    old_words[e] := 0;
  end;
  faults := 0;
  resets := 0;
  for c : channel_t do
    granted[c] := 0;
    occupied[c] := 0;
  end;
  broadcasts_started := 0;
  for f : frame_t do
    status[f] := WAITING;
  end;
  clear_transmitter();
  clear_receiver();
end;

-- start

startstate "power-up"
begin
  clear_all();
  for e : end_t do
    if FIX_RESTART then
      link[e] := INIT;
    else
      link[e] := ACTIVE;
    end;
  end;
end;

startstate "running link"
begin
  clear_all();
  for e : end_t do
    link[e] := ACTIVE;
  end;
  tx_next := SEQ_MOD - 2;
  tx_oldest := SEQ_MOD - 2;
  rx_expected := SEQ_MOD - 2;
  line_next := SEQ_MOD - 2;
  for c : channel_t do
    fct_last[c] := SLOTS;
    fct_pending[c] := false;
  end;
end;

-- link restart and line faults

ruleset e : end_t do
  rule "send INIT"
    FIX_RESTART & link[e] = INIT & line_free(1 - e)
  ==>
  begin
    push(1 - e, control(INIT_WORD));
  end;

  rule "send INIT_ACK"
    FIX_RESTART & link[e] = READY & line_free(1 - e)
  ==>
  begin
    push(1 - e, control(INIT_ACK_WORD));
  end;

  -- The top's broadcast store is shared with the other ports and can fill or
  -- free at any time, so its room is chosen afresh at every word.
  ruleset room : boolean do
    rule "receive word"
      line[e].length > 0 & (e = 1 | room)
    ==>
    var w : word_t;
    begin
      end_flush(e);
      w := line[e].words[0];
      pop(e);
      if !isundefined(w.stale) then
        assert link[e] = INIT "stale word reaches a port that has left INIT";
        return;
      end;

      switch link[e]
      case INIT:
        if w.kind = INIT_WORD | w.kind = INIT_ACK_WORD then
          link[e] := READY;
        end;
      case READY:
        if w.kind != INIT_WORD & w.kind != ERROR_WORD then
          link[e] := ACTIVE;
          if w.kind != INIT_ACK_WORD & FIX_MOVING_WORD then
            if e = 0 then
              receive_at_near(w);
            else
              receive_at_far(w, room);
            end;
          end;
        end;
      case ACTIVE:
        if e = 0 then
          receive_at_near(w);
        else
          receive_at_far(w, room);
        end;
      end;
    end;
  end;

  rule "lose word"
    faults < FAULTS & line[e].length > 0
  ==>
  begin
    end_flush(e);
    pop(e);
    faults := faults + 1;
  end;

  rule "corrupt word"
    faults < FAULTS & line[e].length > 0 & line[e].words[0].kind != ERROR_WORD
  ==>
  begin
    end_flush(e);
    line[e].words[0] := control(ERROR_WORD);
    faults := faults + 1;
  end;
end;

rule "reset near end"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_transmitter();
  if FIX_RESTART then
    link[0] := INIT;
    start_flush(0);
  end;
end;

rule "reset far end"
  resets < RESETS
==>
begin
  resets := resets + 1;
  clear_receiver();
  if FIX_RESTART then
    link[1] := INIT;
    start_flush(1);
  end;
end;

-- near end sends

ruleset c : channel_t do
  rule "grant data frame"
    link[0] = ACTIVE & line_free(1) & !data_open & !bc_open & !replay
    & granted[c] < FRAMES & credit(c) > 0 & window_ok()
    & space >= frame_length(c * FRAMES + granted[c]) + 2 + BROADCAST_WORDS
  ==>
  var f : frame_t;
  begin
    f := c * FRAMES + granted[c];
    granted[c] := granted[c] + 1;
    frames_sent[c] := (frames_sent[c] + 1) % COUNT_MOD;
    space := space - (frame_length(f) + 2);
    check_agreement();
    data_open := true;
    data_frame := f;
    data_words := 1;
    data_start := write_ptr;
    status[f] := OPEN;
    store_word(frame_word(SDF, f), f);
    push(1, frame_word(SDF, f));
  end;
end;

rule "send data word"
  link[0] = ACTIVE & line_free(1) & data_open & !bc_open & !replay
==>
var w : word_t;
begin
  if data_words <= frame_length(data_frame) then
    w := frame_word(DAT, data_frame);
    w.index := data_words - 1;
    data_words := data_words + 1;
    store_word(w, data_frame);
  else
    w := frame_word(EDF, data_frame);
    w.seq := tx_next;
    store_word(w, data_frame);
    end_frame(data_frame, data_start, w.seq, false);
    data_open := false;
    undefine data_frame;
    undefine data_words;
    undefine data_start;
  end;
  push(1, w);
end;

rule "start broadcast"
  link[0] = ACTIVE & line_free(1) & !bc_open & broadcasts_started < BROADCASTS
  & !hold & space >= BROADCAST_WORDS & window_ok()
==>
var f : frame_t;
begin
  f := DATA_FRAMES + broadcasts_started;
  broadcasts_started := broadcasts_started + 1;
  space := space - BROADCAST_WORDS;
  check_agreement();
  bc_open := true;
  bc_frame := f;
  bc_words := 1;
  bc_start := write_ptr;
  bc_late := replay;
  status[f] := OPEN;
  if data_open then
    store_word(frame_word(SBF, f), data_frame);
  else
    store_word(frame_word(SBF, f), f);
  end;
  push(1, frame_word(SBF, f));
end;

-- a broadcast inside an open data frame is owned by that frame in the store
rule "send broadcast word"
  link[0] = ACTIVE & line_free(1) & bc_open
==>
var w : word_t;
    owner : frame_t;
begin
  if data_open then
    owner := data_frame;
  else
    owner := bc_frame;
  end;
  if bc_words <= MESSAGE_WORDS then
    w := frame_word(MSG, bc_frame);
    w.index := bc_words - 1;
    bc_words := bc_words + 1;
    store_word(w, owner);
  else
    w := frame_word(EBF, bc_frame);
    w.seq := tx_next;
    store_word(w, owner);
    if data_open then
      end_frame(bc_frame, data_start, w.seq, bc_late);
    else
      end_frame(bc_frame, bc_start, w.seq, bc_late);
    end;
    if !isundefined(line_resume) then
      undefine line_next;
      replay_base := line_resume;
      undefine line_resume;
    end;
    bc_open := false;
    undefine bc_frame;
    undefine bc_words;
    undefine bc_start;
    undefine bc_late;
  end;
  push(1, w);
end;

rule "send replayed word"
  link[0] = ACTIVE & line_free(1) & replay & !bc_open
==>
var w : word_t;
begin
  assert !isundefined(store[read_ptr].owner) "replay reads an overwritten word";
  w := store[read_ptr].word;
  if w.kind = EDF | w.kind = EBF then
    check_end_word(w.seq, true);
  end;
  push(1, w);
  if !unreleased(read_ptr) then
    undefine store[read_ptr];
  end;
  read_ptr := (read_ptr + 1) % RETRY_WORDS;
  replay_left := replay_left - 1;
  if !FIX_REPLAY_HOLD then
    hold := false;
  end;
  if replay_left = 0 then
    replay := false;
    undefine read_ptr;
    hold := false;
    undefine replay_base;
    assert isundefined(line_next) | line_next = tx_next
      "replay ends before the last numbered frame";
    line_next := tx_next;
  end;
end;

-- idle words matter only to a far end in READY
rule "send idle"
  link[0] = ACTIVE & line[1].length = 0 & link[1] = READY
==>
begin
  push(1, control(IDLE));
end;

-- the time-out interval is longer than a round trip and a whole replay
rule "time out"
  TIMEOUT_ON & link[0] = ACTIVE & outstanding() > 0 & line[0].length = 0 & !replay
==>
begin
  start_replay(tx_oldest);
end;

-- far end sends

rule "send NACK"
  link[1] = ACTIVE & line_free(0) & nack_pending
==>
var w : word_t;
begin
  w := control(NACK);
  w.seq := rx_expected;
  push(0, w);
  nack_pending := false;
  ack_pending := false;
  for c : channel_t do
    fct_pending[c] := true;
  end;
end;

rule "send ACK"
  link[1] = ACTIVE & line_free(0) & ack_pending & !nack_pending
==>
var w : word_t;
begin
  w := control(ACK);
  w.seq := seq_sub(rx_expected, 1);
  push(0, w);
  ack_pending := false;
end;

-- an idle-interval resend is modelled only where it changes the credit
ruleset c : channel_t do
  rule "send FCT"
    link[1] = ACTIVE & line_free(0)
    & (fct_pending[c] | (FCT_IDLE_ON & line[0].length = 0 & fct_last[c] != fct_count[c]))
  ==>
  var w : word_t;
  begin
    w := control(FCT);
    w.channel := c;
    w.count := fct_count[c];
    push(0, w);
    fct_pending[c] := false;
  end;

  rule "top reads receive slot"
    occupied[c] > 0
  ==>
  begin
    occupied[c] := occupied[c] - 1;
    fct_count[c] := (fct_count[c] + 1) % COUNT_MOD;
    fct_pending[c] := true;
  end;
end;

-- The room can return at any time. The design decides this NACK one cycle
-- after it sees the room, and a frame accepted in that cycle raises the NACK's
-- number; here a NACK takes the expected number when it is sent, which covers it.
rule "broadcast room returns"
  link[1] = ACTIVE & refused
==>
begin
  refused := false;
  nack_pending := true;
  nack_sent := true;
end;

-- properties

invariant "retry space never promises more than is free"
  space + used <= RETRY_WORDS;

liveness "every frame ends delivered, or lost at a restart"
  forall f : frame_t do status[f] = DONE | status[f] = DOUBT end;
