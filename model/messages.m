-- Match finder memory messages

const
  BUCKETS: 1;
  THRESHOLD: 2;
  WAIT_LIMIT: 4;
  SEEDED_BUG: false;

type
  bucket_t: 0..BUCKETS - 1;
  -- scrub targets, BUCKETS is the window row
  target_t: 0..BUCKETS;
  ecc_t: enum { Clean, Single, Double };
  content_t: enum { Newest, Stale, Invalid, Garbage };
  fix_t: enum { Correct, Invalidate, Recode };
  message_t: enum { Nothing, ReadRequest, Grant, ReadData, WriteBack, Done, Dropped,
                    Push, ScanRequest, ScanData, RebuildWrite, Truncate, Truncated };

  mailbox_t: record
    message: message_t;
    target: target_t;
    fix: fix_t;
    ecc: ecc_t;
    content: content_t;
  end;

var
  -- memory contents as the datapath sees them
  bucket: array [bucket_t] of record content: content_t; ecc: ecc_t; end;
  row: record content: content_t; ecc: ecc_t; end;
  in_dictionary: boolean;

  -- one slot per direction
  scrub_to_datapath: mailbox_t;
  datapath_to_scrub: mailbox_t;
  scrub_to_rebuild: mailbox_t;
  rebuild_to_datapath: mailbox_t;
  datapath_to_rebuild: mailbox_t;
  scrub_to_truncation: mailbox_t;
  truncation_to_scrub: mailbox_t;

  -- inserts are snooped, the rebuild engine sees a level per bucket
  insert_seen: array [bucket_t] of boolean;

  datapath: record
    scrub_refused: 0..THRESHOLD;
    rebuild_refused: 0..THRESHOLD;
    granted: boolean;
    written: boolean;
    target: target_t;
    inserted: array [bucket_t] of boolean;
  end;

  scrub: record
    state: enum { Idle, Requested, Granted, Decided, Writing, Truncating, Pushing };
    target: target_t;
    ecc: ecc_t;
    content: content_t;
    fix: fix_t;
    wait: 0..WAIT_LIMIT;
  end;

  rebuild: record
    state: enum { Quiet, Scanning, Storing };
    queued: array [bucket_t] of boolean;
    active: array [bucket_t] of boolean;
    stale: array [bucket_t] of boolean;
    outstanding: boolean;
    writing: bucket_t;
    reads: 0..2;
    wait: 0..WAIT_LIMIT;
  end;

procedure drain(var m: mailbox_t);
begin
  undefine m;
  m.message := Nothing;
end;

function empty(m: mailbox_t): boolean;
begin
  return m.message = Nothing;
end;

procedure send(var m: mailbox_t; message: message_t);
begin
  assert m.message = Nothing "message sent into a full slot";
  undefine m;
  m.message := message;
end;

function memories_clean(): boolean;
begin
  return row.ecc = Clean & forall b: bucket_t do bucket[b].ecc = Clean endforall;
end;

procedure finish_scrub();
begin
  undefine scrub;
  scrub.state := Idle;
  scrub.wait := 0;
end;

startstate
begin
  for b: bucket_t do
    bucket[b].content := Newest;
    bucket[b].ecc := Clean;
    insert_seen[b] := false;
  endfor;
  row.content := Newest;
  row.ecc := Clean;
  in_dictionary := true;
  drain(scrub_to_datapath); drain(datapath_to_scrub); drain(scrub_to_rebuild);
  drain(rebuild_to_datapath); drain(datapath_to_rebuild);
  drain(scrub_to_truncation); drain(truncation_to_scrub);
  undefine datapath;
  datapath.scrub_refused := 0;
  datapath.rebuild_refused := 0;
  datapath.granted := false;
  for b: bucket_t do datapath.inserted[b] := false; endfor;
  finish_scrub();
  undefine rebuild;
  rebuild.state := Quiet;
  for b: bucket_t do rebuild.queued[b] := false; rebuild.active[b] := false; endfor;
  rebuild.wait := 0;
end;

-- environment

ruleset b: bucket_t; e: ecc_t do
  rule "upset in hash bucket"
    e != Clean & memories_clean()
  ==>
  begin
    bucket[b].ecc := e;
  end;
endruleset;

ruleset e: ecc_t do
  rule "upset in window row"
    e != Clean & memories_clean()
  ==>
  begin
    row.ecc := e;
  end;
endruleset;

-- datapath

ruleset b: bucket_t do
  rule "insert"
    true
  ==>
  begin
    bucket[b].content := Newest;
    bucket[b].ecc := Clean;
    insert_seen[b] := true;
    datapath.inserted[b] := true;
    if rebuild.state != Quiet & rebuild.active[b] then rebuild.stale[b] := true; endif;
    if datapath.granted & datapath.target = b then datapath.written := true; endif;
  end;
endruleset;

rule "IN rewrites the window row"
  true
==>
begin
  row.content := Newest;
  row.ecc := Clean;
  in_dictionary := true;
  if datapath.granted & datapath.target = BUCKETS then datapath.written := true; endif;
end;

rule "compare reads the window row"
  in_dictionary & row.ecc != Double
==>
begin
  assert row.content != Garbage "garbage row compared";
end;

rule "datapath takes a scrubber message"
  !empty(scrub_to_datapath) & empty(datapath_to_scrub)
==>
var m: mailbox_t;
begin
  m := scrub_to_datapath;
  drain(scrub_to_datapath);
  switch m.message
  case ReadRequest:
    assert !datapath.granted "read request with one in flight";
    datapath.granted := true;
    datapath.written := false;
    datapath.target := m.target;
    datapath.scrub_refused := 0;
    send(datapath_to_scrub, Grant);
  case WriteBack:
    assert datapath.granted & datapath.target = m.target "write-back without a read";
    datapath.granted := false;
    datapath.scrub_refused := 0;
    if datapath.written & !SEEDED_BUG then
      send(datapath_to_scrub, Dropped);
    else
      if m.target < BUCKETS then
        if m.fix = Invalidate then
          bucket[m.target].content := Invalid;
        else
          bucket[m.target].content := m.content;
        endif;
        bucket[m.target].ecc := Clean;
      else
        if m.fix = Recode then row.content := Garbage; else row.content := m.content; endif;
        row.ecc := Clean;
      endif;
      send(datapath_to_scrub, Done);
    endif;
    undefine datapath.target;
    undefine datapath.written;
  else
    error "datapath got an unexpected scrubber message";
  endswitch;
end;

rule "datapath refuses the scrubber"
  !empty(scrub_to_datapath) & datapath.scrub_refused < THRESHOLD
==>
begin
  datapath.scrub_refused := datapath.scrub_refused + 1;
  assert scrub.wait < WAIT_LIMIT "scrubber not served";
  scrub.wait := scrub.wait + 1;
end;

rule "datapath sends read data"
  datapath.granted & empty(datapath_to_scrub) & scrub.state = Granted
  & isundefined(scrub.ecc)
==>
begin
  send(datapath_to_scrub, ReadData);
  if datapath.target < BUCKETS then
    datapath_to_scrub.ecc := bucket[datapath.target].ecc;
    datapath_to_scrub.content := bucket[datapath.target].content;
  else
    datapath_to_scrub.ecc := row.ecc;
    datapath_to_scrub.content := row.content;
  endif;
  -- a clean read needs no write-back, so the datapath stops tracking the row
  if datapath_to_scrub.ecc = Clean then
    datapath.granted := false;
    undefine datapath.target;
    undefine datapath.written;
  endif;
end;

rule "datapath takes a rebuild message"
  !empty(rebuild_to_datapath) & empty(datapath_to_rebuild)
==>
var m: mailbox_t;
begin
  m := rebuild_to_datapath;
  drain(rebuild_to_datapath);
  datapath.rebuild_refused := 0;
  switch m.message
  case ScanRequest:
    send(datapath_to_rebuild, ScanData);
  case RebuildWrite:
    if datapath.inserted[m.target] then
      send(datapath_to_rebuild, Dropped);
    else
      if rebuild.stale[m.target] then
        bucket[m.target].content := Stale;
      else
        bucket[m.target].content := Newest;
      endif;
      bucket[m.target].ecc := Clean;
      if datapath.granted & datapath.target = m.target then datapath.written := true; endif;
      send(datapath_to_rebuild, Done);
    endif;
  else
    error "datapath got an unexpected rebuild message";
  endswitch;
end;

rule "datapath refuses the rebuild engine"
  !empty(rebuild_to_datapath) & datapath.rebuild_refused < THRESHOLD
==>
begin
  datapath.rebuild_refused := datapath.rebuild_refused + 1;
  assert rebuild.wait < WAIT_LIMIT "rebuild engine not served";
  rebuild.wait := rebuild.wait + 1;
end;

-- scrubber

ruleset t: target_t do
  rule "scrubber starts a read"
    scrub.state = Idle & empty(scrub_to_datapath)
  ==>
  begin
    scrub.state := Requested;
    scrub.target := t;
    scrub.wait := 0;
    send(scrub_to_datapath, ReadRequest);
    scrub_to_datapath.target := t;
  end;
endruleset;

rule "scrubber takes a datapath message"
  !empty(datapath_to_scrub)
==>
var m: mailbox_t;
begin
  m := datapath_to_scrub;
  drain(datapath_to_scrub);
  if scrub.state = Requested & m.message = Grant then
    scrub.state := Granted;
    scrub.wait := 0;
  elsif scrub.state = Granted & m.message = ReadData then
    scrub.ecc := m.ecc;
    scrub.content := m.content;
    scrub.state := Decided;
  elsif scrub.state = Writing & (m.message = Done | m.message = Dropped) then
    if m.message = Done & scrub.fix = Invalidate then
      scrub.state := Pushing;
    else
      finish_scrub();
    endif;
  else
    error "scrubber got an unexpected datapath message";
  endif;
end;

rule "scrubber decides"
  scrub.state = Decided & empty(scrub_to_datapath) & empty(scrub_to_truncation)
==>
begin
  if scrub.ecc = Clean then
    finish_scrub();
    return;
  elsif scrub.ecc = Single then
    scrub.fix := Correct;
  elsif scrub.target < BUCKETS then
    scrub.fix := Invalidate;
  else
    scrub.fix := Recode;
  endif;
  if scrub.fix = Recode then
    scrub.state := Truncating;
    send(scrub_to_truncation, Truncate);
  else
    scrub.state := Writing;
    scrub.wait := 0;
    send(scrub_to_datapath, WriteBack);
    scrub_to_datapath.target := scrub.target;
    scrub_to_datapath.fix := scrub.fix;
    scrub_to_datapath.content := scrub.content;
  endif;
end;

rule "scrubber takes a truncation message"
  !empty(truncation_to_scrub) & empty(scrub_to_datapath)
==>
var m: mailbox_t;
begin
  m := truncation_to_scrub;
  drain(truncation_to_scrub);
  if scrub.state = Truncating & m.message = Truncated then
    scrub.state := Writing;
    scrub.wait := 0;
    send(scrub_to_datapath, WriteBack);
    scrub_to_datapath.target := scrub.target;
    scrub_to_datapath.fix := Recode;
  else
    error "scrubber got an unexpected truncation message";
  endif;
end;

rule "scrubber pushes a rebuild"
  scrub.state = Pushing & empty(scrub_to_rebuild)
==>
begin
  send(scrub_to_rebuild, Push);
  scrub_to_rebuild.target := scrub.target;
  finish_scrub();
end;

-- truncation logic

rule "truncation takes a scrubber message"
  !empty(scrub_to_truncation) & empty(truncation_to_scrub)
==>
var m: mailbox_t;
begin
  m := scrub_to_truncation;
  drain(scrub_to_truncation);
  if m.message = Truncate then
    in_dictionary := false;
    send(truncation_to_scrub, Truncated);
  else
    error "truncation got an unexpected message";
  endif;
end;

-- rebuild engine

rule "rebuild takes a push"
  !empty(scrub_to_rebuild)
==>
var m: mailbox_t;
begin
  m := scrub_to_rebuild;
  drain(scrub_to_rebuild);
  if m.message = Push then
    rebuild.queued[m.target] := true;
  else
    error "rebuild got an unexpected scrubber message";
  endif;
end;

rule "rebuild starts a scan"
  rebuild.state = Quiet & exists b: bucket_t do rebuild.queued[b] endexists
==>
begin
  rebuild.state := Scanning;
  for b: bucket_t do
    rebuild.active[b] := rebuild.queued[b];
    rebuild.queued[b] := false;
    rebuild.stale[b] := false;
    insert_seen[b] := false;
    datapath.inserted[b] := false;
  endfor;
  rebuild.outstanding := false;
  rebuild.reads := 2;
  rebuild.wait := 0;
end;

rule "rebuild asks for a scan read"
  rebuild.state = Scanning & !rebuild.outstanding & rebuild.reads > 0
  & empty(rebuild_to_datapath)
==>
begin
  send(rebuild_to_datapath, ScanRequest);
  rebuild.outstanding := true;
  rebuild.wait := 0;
end;

ruleset b: bucket_t do
  rule "rebuild writes a bucket"
    rebuild.state = Storing & rebuild.active[b] & !rebuild.outstanding
    & empty(rebuild_to_datapath)
  ==>
  begin
    if insert_seen[b] then
      rebuild.active[b] := false;
    else
      send(rebuild_to_datapath, RebuildWrite);
      rebuild_to_datapath.target := b;
      rebuild.writing := b;
      rebuild.outstanding := true;
      rebuild.wait := 0;
    endif;
  end;
endruleset;

rule "rebuild takes a datapath message"
  !empty(datapath_to_rebuild)
==>
var m: mailbox_t;
begin
  m := datapath_to_rebuild;
  drain(datapath_to_rebuild);
  if rebuild.state = Scanning & rebuild.outstanding & m.message = ScanData then
    rebuild.outstanding := false;
    rebuild.reads := rebuild.reads - 1;
    if rebuild.reads = 0 then rebuild.state := Storing; endif;
  elsif rebuild.state = Storing & rebuild.outstanding & (m.message = Done | m.message = Dropped) then
    rebuild.outstanding := false;
    rebuild.active[rebuild.writing] := false;
    undefine rebuild.writing;
  else
    error "rebuild got an unexpected datapath message";
  endif;
end;

rule "rebuild finishes"
  rebuild.state = Storing & !rebuild.outstanding
  & forall b: bucket_t do !rebuild.active[b] endforall
==>
begin
  rebuild.state := Quiet;
  undefine rebuild.stale; undefine rebuild.outstanding;
  undefine rebuild.writing;
  undefine rebuild.reads;
  rebuild.wait := 0;
end;

invariant "stale entry in a bucket"
  forall b: bucket_t do bucket[b].content != Stale endforall;

invariant "newest insert lost"
  forall b: bucket_t do
    bucket[b].content = Invalid
      -> (rebuild.queued[b] | rebuild.active[b]
          | (scrub.state = Writing & scrub.fix = Invalidate & scrub.target = b)
          | (scrub.state = Pushing & scrub.target = b)
          | (scrub_to_rebuild.message = Push & scrub_to_rebuild.target = b))
  endforall;

liveness "queued rebuild ends"
  rebuild.state = Quiet & forall b: bucket_t do !rebuild.queued[b] endforall;
