const
  CHANNELS : 2;
  LONG_FRAME : 2;
  SHORT_FRAME : 1;
  BROADCASTS : 2;
  BROADCAST_WORDS : 4;
  SEQ_MOD : 8;
  FIRST_SEQ : 6;
  TABLE_SIZE : 4;
  RETRY_WORDS : 10;
  QUEUE_DEPTH : 2;
  REPLAY_BOUND : 7;
  BROADCAST_RESERVE : 4;

  -- decisions under test; make model clears each in turn
  FIX_REPLAY_HOLD : true;
  FIX_RETRY_SPACE : true;
  FIX_OPEN_BROADCAST : true;
  FIX_UNNUMBERED_NACK : true;
  FIX_WINDOW : true;

  FRAME_COUNT : CHANNELS + BROADCASTS;

type
  seq_t : 0..SEQ_MOD-1;
  frame_t : 0..FRAME_COUNT-1;
  channel_t : 0..CHANNELS-1;
  address_t : 0..RETRY_WORDS-1;
  words_t : 0..RETRY_WORDS;
  entry_t : 0..TABLE_SIZE-1;
  kind_t : enum { SDF, DAT, EDF, SBF, MSG, EBF };
  event_t : enum { NONE, ACK, NACK, TIMEOUT };
  status_t : enum { WAITING, QUEUED, OPEN, SENT, ACKED };
  age_t : 0..REPLAY_BOUND+1;

  word_t : record
    kind : kind_t;
    frame : frame_t;
    index : 0..BROADCAST_WORDS-1;
    seq : seq_t;
    owner : frame_t;
  end;

  -- a replayed word between the SRAM and the output; age counts cycles
  -- since the NACK that started its replay reached the receive input, and
  -- old marks a word read before a later NACK or time-out restarted the replay
  stage_t : record
    valid : boolean;
    word : word_t;
    first : boolean;
    age : age_t;
    old : boolean;
  end;

  event_reg_t : record
    kind : event_t;
    seq : seq_t;
    age : age_t;
  end;

var
  -- receive side: input register and decode register
  input : event_reg_t;
  decode : event_reg_t;
  far_expected : seq_t;

  -- grant loop
  waiting : array [channel_t] of boolean;
  credit : array [channel_t] of 0..1;
  queue : array [0..QUEUE_DEPTH-1] of frame_t;
  queue_length : 0..QUEUE_DEPTH;
  space : words_t;
  release_reg : words_t;

  -- frame assembly
  data_open : boolean;
  data_frame : frame_t;
  data_words : 0..LONG_FRAME+1;
  data_start : address_t;
  broadcasts_started : 0..BROADCASTS;
  bc_open : boolean;
  bc_frame : frame_t;
  bc_words : 0..BROADCAST_WORDS;
  bc_start : address_t;
  tx_next : seq_t;
  tx_oldest : seq_t;

  -- retry SRAM, its write register and the frame-start table
  sram : array [address_t] of word_t;
  write_valid : boolean;
  write_address : address_t;
  write_word : word_t;
  write_ptr : address_t;
  release_ptr : address_t;
  used : words_t;
  table : array [entry_t] of address_t;

  -- replay: lookup register (SRAM read address), SRAM output, capture
  replay : boolean;
  read_ptr : address_t;
  read_first : boolean;
  read_age : age_t;
  sram_out : stage_t;
  capture : stage_t;
  first_left : boolean;

  -- ghost state for the properties
  status : array [frame_t] of status_t;
  assigned : array [seq_t] of frame_t;
  line_next : seq_t;
  replay_base : seq_t;
  bc_late : boolean;
  line_resume : seq_t;

-- helpers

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

function frame_length(f : frame_t) : 1..LONG_FRAME;
begin
  if f = 0 then
    return LONG_FRAME;
  else
    return SHORT_FRAME;
  end;
end;

function age_inc(a : age_t) : age_t;
begin
  if a < REPLAY_BOUND + 1 then
    return a + 1;
  else
    return a;
  end;
end;

function replaying() : boolean;
begin
  return decode.kind = NACK | decode.kind = TIMEOUT | replay
         | sram_out.valid | capture.valid;
end;

-- a new broadcast may not start while this holds
function held() : boolean;
begin
  if FIX_REPLAY_HOLD then
    return replaying();
  else
    return decode.kind = NACK | decode.kind = TIMEOUT | (replaying() & !first_left);
  end;
end;

function free_space() : words_t;
begin
  if FIX_RETRY_SPACE then
    return space;
  else
    return RETRY_WORDS - used;
  end;
end;

function open_frames() : 0..QUEUE_DEPTH+2;
var n : 0..QUEUE_DEPTH+2;
begin
  n := queue_length;
  if data_open then
    n := n + 1;
  end;
  if bc_open then
    n := n + 1;
  end;
  return n;
end;

function window_ok() : boolean;
begin
  return !FIX_WINDOW | outstanding() + open_frames() + 1 <= TABLE_SIZE;
end;

function grant_ok(c : channel_t) : boolean;
begin
  return waiting[c] & credit[c] > 0 & queue_length < QUEUE_DEPTH & !replaying()
         & free_space() >= frame_length(c) + 2 + BROADCAST_RESERVE & window_ok();
end;

function any_grant() : boolean;
begin
  return exists c : channel_t do grant_ok(c) end;
end;

function broadcast_ok() : boolean;
begin
  return !bc_open & broadcasts_started < BROADCASTS & !held()
         & free_space() >= BROADCAST_WORDS & window_ok();
end;

function unreleased(a : address_t) : boolean;
begin
  return (a + RETRY_WORDS - release_ptr) % RETRY_WORDS < used;
end;

function to_replay(a : address_t) : boolean;
begin
  return replay & (a + RETRY_WORDS - read_ptr) % RETRY_WORDS
                  < (write_ptr + RETRY_WORDS - read_ptr) % RETRY_WORDS;
end;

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

-- A broadcast that starts during a replay must not end ahead of a replayed
-- frame with a lower number, whether still in the SRAM or already read.
procedure check_late_end_word(s : seq_t);
begin
  for a : address_t do
    if to_replay(a) & !isundefined(sram[a].kind) then
      if sram[a].kind = EDF | sram[a].kind = EBF then
        assert sram[a].seq = s "end words leave out of sequence order";
      end;
    end;
  end;
  if sram_out.valid & !sram_out.old
     & (sram_out.word.kind = EDF | sram_out.word.kind = EBF) then
    assert sram_out.word.seq = s "end words leave out of sequence order";
  end;
  if capture.valid & !capture.old
     & (capture.word.kind = EDF | capture.word.kind = EBF) then
    assert capture.word.seq = s "end words leave out of sequence order";
  end;
end;

-- Released words stay readable while the replay still has to send them,
-- since nothing new is written before the replay ends.
procedure drop_released();
begin
  for a : address_t do
    if !unreleased(a) & !to_replay(a) & !(write_valid & write_address = a) then
      undefine sram[a];
    end;
  end;
end;

procedure release_to(new_oldest : seq_t);
var target : address_t;
    all : boolean;
    n : words_t;
    f : frame_t;
begin
  while tx_oldest != new_oldest do
    f := assigned[tx_oldest];
    assert status[f] = SENT "acknowledgement of a frame that has not ended";
    status[f] := ACKED;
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
      if write_valid & write_address = release_ptr then
        assert status[write_word.owner] = ACKED "release of an unacknowledged word";
      else
        assert status[sram[release_ptr].owner] = ACKED
          "release of an unacknowledged word";
      end;
      release_ptr := (release_ptr + 1) % RETRY_WORDS;
    end;
  end;
  used := used - n;
  release_reg := release_reg + n;
end;

procedure mark_old();
begin
  if sram_out.valid then
    sram_out.old := true;
  end;
  if capture.valid then
    capture.old := true;
  end;
end;

-- The lookup register takes the replay start one edge after decode and
-- drives the SRAM read address; words already read still go out.
procedure start_replay(s : seq_t; nack : boolean; age : age_t);
var start : address_t;
    empty : boolean;
    offset : words_t;
begin
  empty := false;
  if s = tx_next & FIX_UNNUMBERED_NACK then
    if data_open then
      start := data_start;
    elsif bc_open then
      start := bc_start;
    else
      start := write_ptr;
      empty := true;
    end;
  else
    assert !isundefined(table[s % TABLE_SIZE]) "replay start is not defined";
    start := table[s % TABLE_SIZE];
  end;
  offset := (start + RETRY_WORDS - release_ptr) % RETRY_WORDS;
  assert empty | offset < used "replay starts outside the unacknowledged words";

  mark_old();
  first_left := false;
  if empty then
    replay := false;
    undefine read_ptr;
    read_first := false;
    undefine read_age;
    line_next := tx_next;
    undefine replay_base;
  else
    replay := true;
    read_ptr := start;
    read_first := nack;
    if nack then
      read_age := age;
    else
      undefine read_age;
    end;
    if bc_open then
      line_resume := s;
    else
      undefine line_next;
      replay_base := s;
    end;
  end;
end;

procedure clear_stage(var x : stage_t);
begin
  undefine x;
  x.valid := false;
end;

-- start

startstate
begin
  input.kind := NONE;
  undefine input.seq;
  undefine input.age;
  decode.kind := NONE;
  undefine decode.seq;
  undefine decode.age;
  far_expected := FIRST_SEQ;
  for c : channel_t do
    waiting[c] := true;
    credit[c] := 1;
  end;
  undefine queue;
  queue_length := 0;
  space := RETRY_WORDS;
  release_reg := 0;
  data_open := false;
  undefine data_frame;
  undefine data_words;
  undefine data_start;
  broadcasts_started := 0;
  bc_open := false;
  undefine bc_frame;
  undefine bc_words;
  undefine bc_start;
  undefine bc_late;
  tx_next := FIRST_SEQ;
  tx_oldest := FIRST_SEQ;
  undefine sram;
  write_valid := false;
  undefine write_address;
  undefine write_word;
  write_ptr := 0;
  release_ptr := 0;
  used := 0;
  undefine table;
  replay := false;
  undefine read_ptr;
  read_first := false;
  undefine read_age;
  clear_stage(sram_out);
  clear_stage(capture);
  first_left := false;
  for f : frame_t do
    status[f] := WAITING;
  end;
  undefine assigned;
  line_next := FIRST_SEQ;
  undefine replay_base;
  undefine line_resume;
end;

-- One firing is one clock edge. The parameters are the inputs of the cycle:
-- the word decoded at the receive input, the top offering a broadcast at
-- this word boundary, a control word taking the output, and the channel
-- that the scheduler picks.
ruleset event : event_t; value : seq_t; offer : boolean; control : boolean;
        pick : channel_t do
rule "clock"
  ((event = NONE & value = 0)
   | (event = ACK & seq_sub(seq_inc(value), far_expected) <= seq_sub(tx_next, far_expected))
   | (event = NACK & seq_sub(value, far_expected) <= seq_sub(tx_next, far_expected))
   | (event = TIMEOUT & value = 0 & outstanding() > 0 & !replaying()
      & input.kind = NONE & decode.kind = NONE))
  & (!offer | (broadcast_ok() & !bc_open))
  & (!control | (capture.valid & first_left & !offer))
  & (pick = 0 | grant_ok(pick))
  & (!any_grant() | grant_ok(pick))
==>
var w : word_t;
    new_word : boolean;
    take : boolean;
    start : address_t;
    f : frame_t;
    grant_amount : words_t;
    bc_amount : words_t;
    old_release : words_t;
    granting : boolean;
begin
  -- output selection from the registered state
  undefine w;
  new_word := false;
  take := false;
  bc_amount := 0;
  granting := grant_ok(pick);
  if bc_open then
    if used < RETRY_WORDS | FIX_RETRY_SPACE then
      w.frame := bc_frame;
      if bc_words < BROADCAST_WORDS - 1 then
        w.kind := MSG;
        w.index := bc_words - 1;
      else
        w.kind := EBF;
        w.seq := tx_next;
      end;
      new_word := true;
    end;
  elsif offer then
    w.kind := SBF;
    w.frame := CHANNELS + broadcasts_started;
    new_word := true;
    if FIX_RETRY_SPACE then
      bc_amount := BROADCAST_WORDS;
    end;
  elsif control then
  elsif capture.valid then
    take := true;
  elsif data_open & !replaying() then
    if used < RETRY_WORDS | FIX_RETRY_SPACE then
      w.frame := data_frame;
      if data_words <= frame_length(data_frame) then
        w.kind := DAT;
        w.index := data_words - 1;
      else
        w.kind := EDF;
        w.seq := tx_next;
      end;
      new_word := true;
    end;
  elsif queue_length > 0 & !replaying() then
    w.kind := SDF;
    w.frame := queue[0];
    new_word := true;
  end;

  -- replayed word at the output
  if take then
    if capture.first then
      assert age_inc(capture.age) <= REPLAY_BOUND
        "first replayed word leaves more than 7 cycles after the NACK";
      if !capture.old then
        first_left := true;
      end;
    end;
    if !capture.old & (capture.word.kind = EDF | capture.word.kind = EBF) then
      check_end_word(capture.word.seq, true);
    end;
  end;

  -- SRAM edge: the read uses the address registered in the last cycle
  if capture.valid & !take then
    if capture.first then
      capture.age := age_inc(capture.age);
    end;
    if sram_out.valid & sram_out.first then
      sram_out.age := age_inc(sram_out.age);
    end;
    if read_first then
      read_age := age_inc(read_age);
    end;
  else
    if sram_out.valid then
      capture := sram_out;
      if sram_out.first then
        capture.age := age_inc(sram_out.age);
      end;
    else
      clear_stage(capture);
    end;
    if replay & read_ptr != write_ptr then
      assert !(write_valid & write_address = read_ptr)
        "replay reads an SRAM word in the edge that writes it";
      assert !isundefined(sram[read_ptr].kind)
        "replay reads a word that was released and overwritten";
      sram_out.valid := true;
      sram_out.word := sram[read_ptr];
      sram_out.first := read_first;
      sram_out.old := false;
      if read_first then
        sram_out.age := age_inc(read_age);
      else
        undefine sram_out.age;
      end;
      read_first := false;
      undefine read_age;
      read_ptr := (read_ptr + 1) % RETRY_WORDS;
    else
      clear_stage(sram_out);
      if read_first then
        read_age := age_inc(read_age);
      end;
    end;
  end;
  if write_valid then
    sram[write_address] := write_word;
  end;
  write_valid := false;
  undefine write_address;
  undefine write_word;

  -- decode stage: release and replay start
  old_release := release_reg;
  release_reg := 0;
  switch decode.kind
  case ACK:
    if seq_inc(decode.seq) != tx_oldest then
      assert seq_sub(seq_inc(decode.seq), tx_oldest) <= outstanding()
        "ACK outside the window";
      release_to(seq_inc(decode.seq));
    end;
  case NACK:
    assert seq_sub(decode.seq, tx_oldest) <= outstanding() "NACK outside the window";
    release_to(decode.seq);
    start_replay(decode.seq, true, age_inc(decode.age));
  case TIMEOUT:
    start_replay(tx_oldest, false, 0);
  else
  end;

  -- new frame word: output register and SRAM write register
  if new_word then
    assert used < RETRY_WORDS "retry SRAM overwrites an unreleased word";
    switch w.kind
    case SDF:
      f := w.frame;
      for i : 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_length then
          queue[i] := queue[i + 1];
        else
          undefine queue[i];
        end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_length := queue_length - 1;
      data_open := true;
      data_frame := f;
      data_words := 1;
      data_start := write_ptr;
      status[f] := OPEN;
      w.owner := f;
    case DAT:
      data_words := data_words + 1;
      w.owner := data_frame;
    case EDF:
      w.owner := data_frame;
    case SBF:
      f := w.frame;
      broadcasts_started := broadcasts_started + 1;
      bc_open := true;
      bc_frame := f;
      bc_words := 1;
      bc_start := write_ptr;
      bc_late := replaying();
      status[f] := OPEN;
      if data_open then
        w.owner := data_frame;
      else
        w.owner := f;
      end;
    case MSG:
      bc_words := bc_words + 1;
      if data_open then
        w.owner := data_frame;
      else
        w.owner := bc_frame;
      end;
    case EBF:
      if data_open then
        w.owner := data_frame;
      else
        w.owner := bc_frame;
      end;
    end;

    if w.kind = EDF | w.kind = EBF then
      assert outstanding() < TABLE_SIZE
        "frame-start table overwrites an unacknowledged frame";
      if data_open then
        table[tx_next % TABLE_SIZE] := data_start;
      else
        table[tx_next % TABLE_SIZE] := bc_start;
      end;
      assigned[tx_next] := w.frame;
      status[w.frame] := SENT;
      if w.kind = EBF & bc_late then
        check_late_end_word(tx_next);
      else
        check_end_word(tx_next, false);
      end;
      tx_next := seq_inc(tx_next);
      if w.kind = EDF then
        data_open := false;
        undefine data_frame;
        undefine data_words;
        undefine data_start;
      else
        bc_open := false;
        undefine bc_frame;
        undefine bc_words;
        undefine bc_start;
        undefine bc_late;
        if !isundefined(line_resume) then
          undefine line_next;
          replay_base := line_resume;
          undefine line_resume;
        end;
      end;
    end;

    write_valid := true;
    write_address := write_ptr;
    write_word := w;
    write_ptr := (write_ptr + 1) % RETRY_WORDS;
    used := used + 1;
  end;

  -- the replay ends at the write pointer unless a broadcast still writes
  if replay & read_ptr = write_ptr & !bc_open then
    replay := false;
    undefine read_ptr;
    read_first := false;
    undefine read_age;
  end;
  if !replay & !sram_out.valid & !capture.valid & decode.kind != NACK
     & decode.kind != TIMEOUT then
    if first_left | !isundefined(replay_base) then
      assert isundefined(line_next) | line_next = tx_next
        "replay ends before the last numbered frame";
      line_next := tx_next;
      undefine replay_base;
    end;
    first_left := false;
  end;

  -- grant loop: credit and retry space of the grant count from the next cycle
  grant_amount := 0;
  if granting then
    queue[queue_length] := pick;
    queue_length := queue_length + 1;
    waiting[pick] := false;
    credit[pick] := credit[pick] - 1;
    status[pick] := QUEUED;
    if FIX_RETRY_SPACE then
      grant_amount := frame_length(pick) + 2;
    end;
  end;
  if FIX_RETRY_SPACE then
    space := space - grant_amount - bc_amount + old_release;
  end;

  -- receive pipeline
  if event = TIMEOUT then
    decode.kind := TIMEOUT;
    undefine decode.seq;
    undefine decode.age;
  else
    decode := input;
    if decode.kind = NACK then
      decode.age := age_inc(input.age);
    end;
  end;
  input.kind := event;
  if event = ACK | event = NACK then
    input.seq := value;
    if event = ACK then
      far_expected := seq_inc(value);
    else
      far_expected := value;
    end;
  else
    undefine input.seq;
  end;
  if event = NACK then
    input.age := 1;
  else
    undefine input.age;
  end;
  if event = TIMEOUT then
    input.kind := NONE;
  end;

  drop_released();
end;
end;

-- properties

invariant "retry space never promises more than is free"
  !FIX_RETRY_SPACE | space + used + release_reg <= RETRY_WORDS;

liveness "every frame is sent and acknowledged"
  forall f : frame_t do status[f] = ACKED end;
