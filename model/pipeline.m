-- Match finder pipeline, cycle by cycle

const
  ROWS: 2;
  BUCKETS: 2;
  THRESHOLD: 2;
  MAX_WORDS: 2;
  REBUILD_FIRST: false;
  SEEDED_BUG: false;

type
  -- positions count words back from the head, ROWS + 1 stands for out of the window
  pos_t: 0..ROWS + 1;
  age_t: 1..ROWS + 1;
  distance_t: 0..ROWS;
  -- window rows are kept by the age of the word they hold, 1 is the newest
  row_t: 1..ROWS;
  bucket_t: 0..BUCKETS - 1;
  select_t: 0..BUCKETS;
  ecc_t: enum { Clean, Single, Double };
  kind_t: enum { Empty, Word, Bubble };
  fix_t: enum { Correct, Invalidate, Recode };
  port_t: enum { HashB, WindowA, WindowB };
  target_t: 0..BUCKETS;

  entry_t: record
    valid: boolean;
    pos: pos_t;
    ecc: ecc_t;
  end;

  window_row_t: record
    good: boolean;
    ecc: ecc_t;
  end;

  stage_t: record
    kind: kind_t;
    age: age_t;
    bucket: select_t;
    entry: entry_t;
    candidate: pos_t;
    reading: boolean;
    distance: distance_t;
    got_right: boolean;
    got_ecc: ecc_t;
  end;

var
  bucket: array [bucket_t] of entry_t;
  window: array [row_t] of window_row_t;
  start: 0..ROWS;
  newest: array [bucket_t] of pos_t;
  buffer: record
    full: boolean;
    age: age_t;
    bucket: select_t;
  end;
  arb: stage_t;
  rd: stage_t;
  chk: stage_t;
  ret: stage_t;
  sel: stage_t;
  srch: stage_t;
  cmp: stage_t;
  scrub: record
    state: enum { Idle, Reading, Decode, Back };
    target: target_t;
    row: row_t;
    entry: entry_t;
    got: pos_t;
    got_ecc: ecc_t;
    fix: fix_t;
    written: boolean;
  end;
  repair: record
    pending: boolean;
    row: row_t;
    fix: fix_t;
    written: boolean;
  end;
  rebuild: record
    queued: array [bucket_t] of boolean;
    active: array [bucket_t] of boolean;
    inserted: array [bucket_t] of boolean;
    scanning: boolean;
    reads: 0..ROWS;
  end;
  refused: array [port_t] of 0..THRESHOLD;
  force: boolean;

function older(p: pos_t): pos_t;
begin
  if p >= ROWS then return ROWS + 1; else return p + 1; endif;
end;

-- a row reference wraps round when IN rewrites the oldest row
function next_row(r: row_t): row_t;
begin
  if r = ROWS then return 1; else return r + 1; endif;
end;

function is_hash(t: target_t): boolean;
begin
  return t < BUCKETS;
end;

function rebuild_bucket(): bucket_t;
begin
  for b: bucket_t do
    if rebuild.active[b] then return b; endif;
  endfor;
  error "rebuild write with no active bucket";
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.kind := Empty;
end;

procedure age_stage(var s: stage_t);
begin
  if s.kind = Word then
    s.age := older(s.age);
    if !isundefined(s.entry.valid) then
      if s.entry.valid then s.entry.pos := older(s.entry.pos); endif;
    endif;
  endif;
end;

-- age every position by one word as IN writes the head row
procedure age_all();
begin
  for a := ROWS to 2 by -1 do
    window[a] := window[a - 1];
  endfor;
  window[1].good := true;
  window[1].ecc := Clean;
  if start < ROWS then start := start + 1; endif;
  for b: bucket_t do
    if bucket[b].valid then bucket[b].pos := older(bucket[b].pos); endif;
    newest[b] := older(newest[b]);
  endfor;
  if buffer.full then buffer.age := older(buffer.age); endif;
  age_stage(arb); age_stage(rd); age_stage(chk); age_stage(sel);
  age_stage(srch); age_stage(cmp);
  if ret.kind = Word then
    ret.age := older(ret.age);
    if ret.candidate != 0 then ret.candidate := older(ret.candidate); endif;
  endif;
  if scrub.state = Decode | scrub.state = Back then
    if is_hash(scrub.target) then
      if scrub.entry.valid then scrub.entry.pos := older(scrub.entry.pos); endif;
    else
      scrub.got := older(scrub.got);
    endif;
  endif;
  if scrub.state != Idle & !is_hash(scrub.target) then scrub.row := next_row(scrub.row); endif;
  if repair.pending then repair.row := next_row(repair.row); endif;
end;

procedure truncate(p: pos_t);
begin
  if p <= start then start := p - 1; endif;
end;

procedure request_repair(r: row_t; f: fix_t; w: boolean);
begin
  -- a repair for another row is dropped, the scrubber finds that error on its next pass
  if repair.pending then
    if repair.row = r then
      if f = Recode then repair.fix := Recode; endif;
      repair.written := repair.written | w;
    endif;
  else
    repair.pending := true;
    repair.row := r;
    repair.fix := f;
    repair.written := w;
  endif;
end;

procedure next_scrub();
begin
  undefine scrub.entry; undefine scrub.got; undefine scrub.got_ecc;
  undefine scrub.fix; undefine scrub.written; undefine scrub.row;
  scrub.state := Idle;
  scrub.target := (scrub.target + 1) % (BUCKETS + 1);
end;

-- read a window row after this edge's port B write
procedure capture_row(r: row_t; in_wrote: boolean; var got: pos_t; var got_ecc: ecc_t);
begin
  if in_wrote then
    got := 0;
    got_ecc := Clean;
  elsif window[r].ecc = Double then
    got := ROWS + 1;
    got_ecc := Double;
  else
    if window[r].good then got := r; else got := ROWS + 1; endif;
    got_ecc := window[r].ecc;
  endif;
end;

function words_in_flight(): 0..8;
var n: 0..8;
begin
  n := 0;
  if buffer.full then n := n + 1; endif;
  if arb.kind = Word then n := n + 1; endif;
  if rd.kind = Word then n := n + 1; endif;
  if chk.kind = Word then n := n + 1; endif;
  if ret.kind = Word then n := n + 1; endif;
  if sel.kind = Word then n := n + 1; endif;
  if srch.kind = Word then n := n + 1; endif;
  if cmp.kind = Word then n := n + 1; endif;
  return n;
end;

function memories_clean(): boolean;
begin
  for b: bucket_t do if bucket[b].ecc != Clean then return false; endif; endfor;
  for r: row_t do if window[r].ecc != Clean then return false; endif; endfor;
  return !repair.pending & scrub.state != Decode & scrub.state != Back;
end;

startstate
begin
  for b: bucket_t do
    undefine bucket[b];
    bucket[b].valid := false;
    bucket[b].ecc := Clean;
    newest[b] := ROWS + 1;
  endfor;
  for r: row_t do
    window[r].good := true;
    window[r].ecc := Clean;
  endfor;
  start := 0;
  undefine buffer;
  buffer.full := false;
  clear_stage(arb); clear_stage(rd); clear_stage(chk); clear_stage(ret);
  clear_stage(sel); clear_stage(srch); clear_stage(cmp);
  undefine scrub;
  scrub.state := Idle;
  scrub.target := 0;
  undefine repair;
  repair.pending := false;
  undefine rebuild;
  for b: bucket_t do
    rebuild.queued[b] := false;
    rebuild.active[b] := false;
  endfor;
  rebuild.scanning := false;
  for p: port_t do refused[p] := 0; endfor;
  force := false;
end;

-- upsets arrive one at a time between edges

-- bucket 1 behaves as bucket 0 does, so upsets go to bucket 0 only
ruleset e: ecc_t do
  rule "upset in hash bucket"
    e != Clean & memories_clean()
  ==>
  begin
    bucket[0].ecc := e;
  end;
endruleset;

ruleset r: row_t; e: ecc_t do
  rule "upset in window row"
    e != Clean & memories_clean()
  ==>
  begin
    window[r].ecc := e;
  end;
endruleset;

-- one clock edge

ruleset arrive: boolean; lane0: select_t; lane1: select_t; hold: boolean;
        outcome: boolean; scrub_go: boolean; scrub_row: row_t do
  rule "cycle"
    (arrive | (lane0 = BUCKETS & lane1 = BUCKETS))
    & (!arrive | words_in_flight() < MAX_WORDS)
    & (!hold | words_in_flight() > 0)
    & (!outcome | (!hold & cmp.kind = Word & cmp.reading))
    & (!scrub_go | scrub.state = Idle)
    & (scrub_row = 1 | (scrub_go & scrub.target = BUCKETS))
  ==>
  var
    forced: boolean;
    advance: boolean;
    accept: boolean;
    pass: boolean;
    lookup: boolean;
    insert: boolean;
    search: boolean;
    search_distance: distance_t;
    source: 0..ROWS * 2 + 2;
    scrub_was: 0..3;
    scrub_hash_b: boolean;
    scrub_window_a: boolean;
    scrub_window_b: boolean;
    repair_window_b: boolean;
    rebuild_hash_b: boolean;
    rebuild_window_a: boolean;
    users: 0..3;
    write_hash: boolean;
    write_bucket: bucket_t;
    write_entry: entry_t;
    write_window: boolean;
    write_row: row_t;
    b: bucket_t;
    r: row_t;
    got: pos_t;
    written: boolean;
    next_arb: stage_t;
    next_rd: stage_t;
    next_srch: stage_t;
  begin
    undefine write_bucket; undefine write_entry; undefine write_row;
    undefine source; undefine search_distance; undefine b; undefine r; undefine got;
    forced := force;
    force := false;
    advance := !hold;

    -- note the scrubber state at the start of the cycle
    if scrub.state = Idle then scrub_was := 0;
    elsif scrub.state = Reading then scrub_was := 1;
    elsif scrub.state = Decode then scrub_was := 2;
    else scrub_was := 3; endif;

    -- datapath users
    accept := arrive & !forced & (advance | !buffer.full);
    pass := advance & !forced & buffer.full;
    lookup := advance & arb.kind = Word & arb.bucket != BUCKETS;
    insert := advance & chk.kind = Word & chk.bucket != BUCKETS;

    -- choose the read of the word leaving SELECT
    search := false;
    if advance & sel.kind = Word then
      if cmp.kind = Word & cmp.reading & outcome
         & cmp.age + cmp.distance <= start & cmp.got_ecc != Double then
        search := true;
        search_distance := cmp.distance;
      elsif sel.candidate != 0 then
        search := true;
        search_distance := sel.candidate;
      endif;
    endif;

    -- grant hash port B
    scrub_hash_b := false;
    rebuild_hash_b := false;
    if !insert then
      if (scrub.state = Reading | scrub.state = Back) & is_hash(scrub.target) then
        scrub_hash_b := true;
      elsif rebuild.scanning & rebuild.reads = 0 then
        rebuild_hash_b := true;
      endif;
    endif;

    -- grant window port A when the selector yields
    scrub_window_a := false;
    rebuild_window_a := false;
    if !search then
      if REBUILD_FIRST & sel.kind != Bubble & rebuild.scanning & rebuild.reads > 0 then
        rebuild_window_a := true;
      elsif scrub.state = Reading & !is_hash(scrub.target) then
        scrub_window_a := true;
      elsif rebuild.scanning & rebuild.reads > 0 then
        rebuild_window_a := true;
      endif;
    endif;

    -- grant window port B, IN first
    scrub_window_b := false;
    repair_window_b := false;
    if !accept then
      if scrub.state = Back & !is_hash(scrub.target) then
        scrub_window_b := true;
      elsif repair.pending then
        repair_window_b := true;
      endif;
    endif;

    -- check one user per port
    users := 0;
    if insert then users := users + 1; endif;
    if scrub_hash_b then users := users + 1; endif;
    if rebuild_hash_b then users := users + 1; endif;
    assert users <= 1 "two users on hash port B";
    users := 0;
    if search then users := users + 1; endif;
    if scrub_window_a then users := users + 1; endif;
    if rebuild_window_a then users := users + 1; endif;
    assert users <= 1 "two users on window port A";
    users := 0;
    if accept then users := users + 1; endif;
    if scrub_window_b then users := users + 1; endif;
    if repair_window_b then users := users + 1; endif;
    assert users <= 1 "two users on window port B";

    -- count refusals per port and force a slot at the threshold, rebuild requests count too
    if ((scrub.state = Reading | scrub.state = Back) & is_hash(scrub.target) & !scrub_hash_b)
       | (rebuild.scanning & rebuild.reads = 0 & !rebuild_hash_b) then
      refused[HashB] := refused[HashB] + 1;
    else
      refused[HashB] := 0;
    endif;
    if (scrub.state = Reading & !is_hash(scrub.target) & !scrub_window_a)
       | (rebuild.scanning & rebuild.reads > 0 & !rebuild_window_a) then
      refused[WindowA] := refused[WindowA] + 1;
    else
      refused[WindowA] := 0;
    endif;
    if ((scrub.state = Back & !is_hash(scrub.target)) | repair.pending)
       & !scrub_window_b & !repair_window_b then
      refused[WindowB] := refused[WindowB] + 1;
    else
      refused[WindowB] := 0;
    endif;
    if refused[HashB] = THRESHOLD | refused[WindowA] = THRESHOLD | refused[WindowB] = THRESHOLD then
      force := true;
      for p: port_t do refused[p] := 0; endfor;
    endif;

    -- the scrubber takes every port it has pending as the bubble reaches it
    if advance & chk.kind = Bubble & (scrub.state = Reading | scrub.state = Back)
       & is_hash(scrub.target) then
      assert scrub_hash_b "scrubber missed the bubble on hash port B";
    endif;
    if advance & sel.kind = Bubble & scrub.state = Reading & !is_hash(scrub.target) then
      assert scrub_window_a "scrubber missed the bubble on window port A";
    endif;
    if forced & scrub.state = Back & !is_hash(scrub.target) then
      assert scrub_window_b "scrubber missed the bubble on window port B";
    endif;
    if forced & !(scrub.state = Back & !is_hash(scrub.target)) & repair.pending then
      assert repair_window_b "repair missed the bubble on window port B";
    endif;

    -- hash port B
    write_hash := false;
    if insert then
      b := chk.bucket;
      if bucket[b].ecc != Double & chk.entry.ecc != Double then
        assert chk.entry.valid = bucket[b].valid "lookup missed a write";
        if chk.entry.valid then
          assert chk.entry.pos = bucket[b].pos "lookup missed a write";
        endif;
      endif;
      write_hash := true;
      write_bucket := b;
      write_entry.valid := true;
      write_entry.pos := chk.age;
      write_entry.ecc := Clean;
      newest[b] := chk.age;
      if rebuild.active[b] then rebuild.inserted[b] := true; endif;
    elsif scrub_hash_b & scrub.state = Reading then
      scrub.entry := bucket[scrub.target];
      scrub.state := Decode;
      scrub.written := false;
    elsif scrub_hash_b then
      b := scrub.target;
      if scrub.fix = Correct & !scrub.written then
        write_hash := true;
        write_bucket := b;
        write_entry := scrub.entry;
        write_entry.ecc := Clean;
      elsif scrub.fix = Invalidate & !scrub.written then
        write_hash := true;
        write_bucket := b;
        write_entry.valid := false;
        write_entry.ecc := Clean;
        rebuild.queued[b] := true;
      endif;
      next_scrub();
    elsif rebuild_hash_b then
      b := rebuild_bucket();
      if !rebuild.inserted[b] then
        write_hash := true;
        write_bucket := b;
        write_entry.valid := newest[b] <= start;
        if write_entry.valid then write_entry.pos := newest[b]; endif;
        write_entry.ecc := Clean;
      endif;
      rebuild.active[b] := false;
    endif;

    -- apply the hash write, lookups in flight snoop it
    if write_hash then
      bucket[write_bucket] := write_entry;
      if (scrub.state = Decode | scrub.state = Back) & scrub.target = write_bucket then
        scrub.written := true;
      endif;
      if !SEEDED_BUG & rd.kind = Word & rd.bucket = write_bucket then
        rd.entry := write_entry;
      endif;
      if !insert & chk.kind = Word & chk.bucket = write_bucket then
        chk.entry := write_entry;
      endif;
    endif;

    -- window port B
    write_window := false;
    if accept then
      write_window := true;
      write_row := ROWS;
    elsif scrub_window_b then
      r := scrub.row;
      if !scrub.written then
        write_window := true;
        write_row := r;
        window[r].ecc := Clean;
        if scrub.fix = Recode then window[r].good := false; endif;
      endif;
      next_scrub();
    elsif repair_window_b then
      r := repair.row;
      if !repair.written then
        write_window := true;
        write_row := r;
        window[r].ecc := Clean;
        if repair.fix = Recode then window[r].good := false; endif;
      endif;
      undefine repair;
      repair.pending := false;
    endif;
    if write_window then
      if (scrub.state = Decode | scrub.state = Back) & !is_hash(scrub.target)
         & scrub.row = write_row then
        scrub.written := true;
      endif;
      if repair.pending & repair.row = write_row then repair.written := true; endif;
    endif;

    -- window port A, the same-row rule follows from writing before reading
    clear_stage(next_srch);
    if search then
      source := sel.age + search_distance;
      next_srch.kind := Word;
      next_srch.age := sel.age;
      next_srch.reading := true;
      next_srch.distance := search_distance;
      if source > ROWS then
        next_srch.got_right := false;
        next_srch.got_ecc := Clean;
      else
        capture_row(source, accept & source = ROWS, got, next_srch.got_ecc);
        next_srch.got_right := got = source;
      endif;
    elsif advance & sel.kind = Word then
      next_srch.kind := Word;
      next_srch.age := sel.age;
      next_srch.reading := false;
    elsif advance & sel.kind = Bubble then
      next_srch.kind := Bubble;
    endif;
    if scrub_window_a then
      capture_row(scrub.row, accept & scrub.row = ROWS, scrub.got, scrub.got_ecc);
      scrub.state := Decode;
      scrub.written := false;
    endif;
    if rebuild_window_a then
      rebuild.reads := rebuild.reads - 1;
    endif;

    -- hash port A, the same-row rule follows from writing before reading
    clear_stage(next_rd);
    if lookup then
      next_rd.kind := Word;
      next_rd.age := arb.age;
      next_rd.bucket := arb.bucket;
      next_rd.entry := bucket[arb.bucket];
    elsif advance & arb.kind = Word then
      next_rd.kind := Word;
      next_rd.age := arb.age;
      next_rd.bucket := BUCKETS;
    elsif advance & arb.kind = Bubble then
      next_rd.kind := Bubble;
    endif;

    -- decode the scrub read
    if scrub_was = 2 then
      if is_hash(scrub.target) then
        if scrub.entry.ecc = Clean then
          next_scrub();
        elsif scrub.entry.ecc = Single then
          scrub.state := Back;
          scrub.fix := Correct;
        else
          scrub.state := Back;
          scrub.fix := Invalidate;
        endif;
      else
        if scrub.got_ecc = Clean then
          next_scrub();
        elsif scrub.got_ecc = Single then
          scrub.state := Back;
          scrub.fix := Correct;
        else
          scrub.state := Back;
          scrub.fix := Recode;
          if !scrub.written then truncate(scrub.row); endif;
        endif;
      endif;
    endif;
    if scrub_was = 0 & scrub_go then
      scrub.state := Reading;
          if !is_hash(scrub.target) then scrub.row := scrub_row; endif;
    endif;

    -- COMPARE
    if advance & cmp.kind = Word & cmp.reading then
      source := cmp.age + cmp.distance;
      if source <= start then
        written := accept & source = ROWS;
        if cmp.got_ecc = Double then
          request_repair(source, Recode, written);
          truncate(source);
        else
          assert cmp.got_right "wrong row compared";
          if cmp.got_ecc = Single then request_repair(source, Correct, written); endif;
        endif;
      endif;
    endif;

    -- shift the pipeline
    if advance then
      cmp := srch;
      srch := next_srch;
      sel := ret;
      if ret.kind = Word then
        sel.candidate := 0;
        if ret.candidate != 0 & ret.candidate <= start & ret.candidate > ret.age then
          sel.candidate := ret.candidate - ret.age;
        endif;
      endif;
      clear_stage(ret);
      if chk.kind = Word then
        ret.kind := Word;
        ret.age := chk.age;
        ret.candidate := 0;
        if chk.bucket != BUCKETS then
          if chk.entry.valid & chk.entry.ecc != Double then
            ret.candidate := chk.entry.pos;
          endif;
        endif;
      elsif chk.kind = Bubble then
        ret.kind := Bubble;
      endif;
      chk := rd;
      rd := next_rd;
      clear_stage(next_arb);
      if pass then
        next_arb.kind := Word;
        next_arb.age := buffer.age;
        next_arb.bucket := buffer.bucket;
        undefine buffer;
        buffer.full := false;
      elsif forced then
        next_arb.kind := Bubble;
      endif;
      arb := next_arb;
    endif;

    -- rebuild engine
    if rebuild.scanning & rebuild.reads = 0 then
      rebuild.scanning := false;
      for i: bucket_t do
        if rebuild.active[i] then rebuild.scanning := true; endif;
      endfor;
      if !rebuild.scanning then
        undefine rebuild.inserted;
        undefine rebuild.reads;
      endif;
    endif;
    if !rebuild.scanning & (rebuild.queued[0] | rebuild.queued[1]) then
      rebuild.scanning := true;
      rebuild.reads := ROWS;
      for i: bucket_t do
        rebuild.active[i] := rebuild.queued[i];
        rebuild.queued[i] := false;
        rebuild.inserted[i] := false;
      endfor;
    endif;

    -- IN writes the head row, the lowest lane wins the bank
    if accept then
      age_all();
      buffer.full := true;
      buffer.age := 1;
      if lane0 != BUCKETS then buffer.bucket := lane0; else buffer.bucket := lane1; endif;
    endif;
  end;
endruleset;

invariant "bucket older than newest insert"
  forall b: bucket_t do
    (bucket[b].valid & bucket[b].ecc != Double & newest[b] <= ROWS)
      -> bucket[b].pos <= newest[b]
  endforall;

invariant "newest insert lost"
  forall b: bucket_t do
    (!bucket[b].valid & newest[b] <= start)
      -> (rebuild.queued[b] | rebuild.active[b])
  endforall;

invariant "wrong data in the dictionary"
  forall r: row_t do
    r <= start -> (window[r].good | window[r].ecc = Double)
  endforall;

