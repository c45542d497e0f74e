-- ingress, scoreboard, bank array and release, one rule firing per clock
-- blocks stand for 64-byte blocks, block b of tag t is held in bank
-- (b + t) mod BLOCKS as the bank rotation by tag

const
  TAGS: 2;
  STREAMS: 2;
  BLOCKS: 2;
  BUFFER_DEPTH: 1;
  QUEUE_DEPTH: 2;
  FORWARD_STATE: true;
  BUSY_LOOKAHEAD: true;
  FULL_LOOKAHEAD: true;
  TIMEOUT_SKIPS_RECEIVING: true;
  OTHER_WRITES: true;

type
  tag_t: 0..TAGS-1;
  any_tag_t: 0..TAGS;
  stream_t: scalarset(STREAMS);
  block_t: 0..BLOCKS-1;
  bank_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  size_t: 1..BLOCKS;
  sb_state_t: enum { IDLE, OPEN, ENDED };
  status_t: enum { SC, URCA, BAD };

  meta_t: record
    start: block_t;
    length: size_t;
    stream: stream_t;
  end;

  sb_entry_t: record
    state: sb_state_t;
    remaining: count_t;
    next: block_t;
    started: boolean;
  end;

  beat_t: record
    valid: boolean;
    tag: any_tag_t;
    header: boolean;
    status: status_t;
    byte_count: size_t;
    lower_address: block_t;
    blocks: size_t;
    block: block_t;
    current: boolean;
    entry: sb_entry_t;
    meta: meta_t;
  end;

  write_t: record
    valid: boolean;
    write: boolean;
    tag: any_tag_t;
    block: block_t;
    current: boolean;
    finish: boolean;
    failed: boolean;
    retire: boolean;
  end;

  buffer_entry_t: record
    tag: any_tag_t;
    current: boolean;
  end;

  buffer_t: record
    count: 0..BUFFER_DEPTH;
    entry: array [0..BUFFER_DEPTH-1] of buffer_entry_t;
  end;

  ending_t: record
    valid: boolean;
    tag: tag_t;
    failed: boolean;
    retire: boolean;
  end;

  list_entry_t: record
    tag: tag_t;
    complete: boolean;
    failed: boolean;
    retire: boolean;
    meta_valid: boolean;
    start: block_t;
    length: size_t;
  end;

  list_t: record
    count: 0..TAGS;
    beat: 0..BLOCKS-1;
    entry: array [0..TAGS-1] of list_entry_t;
  end;

  read_beat_t: record
    valid: boolean;
    tag: tag_t;
    read: boolean;
    block: block_t;
  end;

  queue_entry_t: record
    tag: tag_t;
    meta: meta_t;
    current: boolean;
  end;

  meta_copy_t: record
    ram: array [tag_t] of meta_t;
    count: 0..QUEUE_DEPTH;
    queue: array [0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

  alloc_t: record
    valid: boolean;
    tag: tag_t;
    meta: meta_t;
  end;

  request_t: record
    valid: boolean;
    meta: meta_t;
  end;

  forward_t: record
    valid: boolean;
    tag: tag_t;
    entry: sb_entry_t;
  end;

  hold_t: record
    valid: boolean;
    tag: any_tag_t;
    accept: boolean;
    finish: boolean;
  end;

  link_t: record
    busy: boolean;
    tag: tag_t;
    block: block_t;
    current: boolean;
  end;

  completer_t: record
    live: boolean;
    left: count_t;
    next: block_t;
  end;

  owner_t: record
    live: boolean;
    stream: stream_t;
    ahead: 0..TAGS-1;
    bad: boolean;
    timed_out: boolean;
  end;

var
  -- tag port and allocator
  request: request_t;
  pool: array [tag_t] of boolean;
  alloc: alloc_t;
  meta_full: boolean;
  meta_ing: meta_copy_t;
  meta_rel: meta_copy_t;

  -- ingress and scoreboard
  stage1: beat_t;
  stage2: beat_t;
  stage4: write_t;
  scoreboard: array [tag_t] of sb_entry_t;
  hold: hold_t;

  -- bank array
  buffer: array [bank_t] of buffer_t;
  pending: array [tag_t] of ending_t;
  slot_done: ending_t;
  bank_busy: array [bank_t] of boolean;

  -- stream lists and release
  lists: array [stream_t] of list_t;
  rel_read: alloc_t;
  read_stage: read_beat_t;
  free: ending_t;
  pause_in: boolean;
  pause: boolean;
  pause_ack: boolean;

  -- environment and ghost state
  link: link_t;
  completer: array [tag_t] of completer_t;
  owner: array [tag_t] of owner_t;
  fresh: array [bank_t] of array [tag_t] of boolean;
  draining: boolean;

-- helpers

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_ending(var e: ending_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_alloc(var a: alloc_t);
begin
  undefine a;
  a.valid := false;
end;

procedure stop_completer(t: tag_t);
begin
  undefine completer[t];
  completer[t].live := false;
end;

procedure advance(t: tag_t; blocks: size_t);
begin
  completer[t].left := completer[t].left - blocks;
  if completer[t].left = 0 then
    stop_completer(t);
  else
    completer[t].next := completer[t].next + blocks;
  end;
end;

procedure header_beat(t: tag_t; status: status_t; byte_count: size_t; lower_address: block_t; blocks: size_t);
begin
  undefine stage1;
  stage1.valid := true;
  stage1.tag := t;
  stage1.header := true;
  stage1.status := status;
  stage1.byte_count := byte_count;
  stage1.lower_address := lower_address;
  stage1.blocks := blocks;
  stage1.block := lower_address;
  stage1.current := true;
end;

function bank_of(t: tag_t; b: block_t): bank_t;
begin
  return (b + t) % BLOCKS;
end;

-- a queued write hides the word in the macro, the youngest one wins
function meta_lookup(var copy: meta_copy_t; t: tag_t): meta_t;
var m: meta_t;
var current: boolean;
begin
  m := copy.ram[t];
  current := !isundefined(copy.ram[t].start);
  for i: 0..QUEUE_DEPTH-1 do
    if i < copy.count then
      if copy.queue[i].tag = t then
        m := copy.queue[i].meta;
        current := copy.queue[i].current;
      end;
    end;
  end;
  assert current "metadata read returns a word of another read";
  return m;
end;

procedure meta_cycle(var copy: meta_copy_t; was_read: boolean);
begin
  if !was_read & copy.count > 0 then
    if copy.queue[0].current then
      copy.ram[copy.queue[0].tag] := copy.queue[0].meta;
    else
      undefine copy.ram[copy.queue[0].tag];
    end;
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < copy.count then
        copy.queue[i] := copy.queue[i + 1];
      end;
    end;
    copy.count := copy.count - 1;
    undefine copy.queue[copy.count];
  end;
  if alloc.valid then
    assert copy.count < QUEUE_DEPTH "metadata write queue overflow";
    copy.queue[copy.count].tag := alloc.tag;
    copy.queue[copy.count].meta := alloc.meta;
    copy.queue[copy.count].current := true;
    copy.count := copy.count + 1;
  end;
end;

procedure meta_stale(var copy: meta_copy_t; t: tag_t);
begin
  undefine copy.ram[t];
  for i: 0..QUEUE_DEPTH-1 do
    if i < copy.count then
      if copy.queue[i].tag = t then
        copy.queue[i].current := false;
      end;
    end;
  end;
end;

function buffer_holds(t: tag_t): boolean;
begin
  for b: block_t do
    for i: 0..BUFFER_DEPTH-1 do
      if i < buffer[b].count then
        if buffer[b].entry[i].tag = t then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function eligible(s: stream_t): boolean;
var h: list_entry_t;
begin
  if pause | lists[s].count = 0 then
    return false;
  end;
  h := lists[s].entry[0];
  if !h.complete | !h.meta_valid then
    return false;
  end;
  if h.failed then
    return true;
  end;
  return !bank_busy[bank_of(h.tag, h.start + lists[s].beat)];
end;

function pick_ok(p: stream_t): boolean;
begin
  return eligible(p) | !exists s: stream_t do eligible(s) end;
end;

-- a tag whose age reached the limit ends in a cycle with stage 2 idle
function timeout_ok(t: any_tag_t): boolean;
begin
  if t = TAGS then
    return true;
  end;
  if stage2.valid | scoreboard[t].state != OPEN then
    return false;
  end;
  if TIMEOUT_SKIPS_RECEIVING & hold.valid then
    return hold.tag != t;
  end;
  return true;
end;

function retired(t: tag_t): boolean;
begin
  if pool[t] | owner[t].live then
    return false;
  end;
  if free.valid then
    if free.tag = t then
      return free.retire;
    end;
  end;
  return true;
end;

function work_left(): boolean;
begin
  if pause_in | exists t: tag_t do owner[t].live end then
    return true;
  end;
  return request.valid & exists t: tag_t do !retired(t) end;
end;

function live_in_stream(s: stream_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if owner[t].live then
      if owner[t].stream = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- a tag handed out again makes everything of its old read stale
procedure make_stale(t: tag_t);
begin
  if stage1.valid then
    if stage1.tag = t then stage1.current := false; end;
  end;
  if stage2.valid then
    if stage2.tag = t then stage2.current := false; end;
  end;
  if stage4.valid & stage4.write then
    if stage4.tag = t then stage4.current := false; end;
  end;
  for b: block_t do
    for i: 0..BUFFER_DEPTH-1 do
      if i < buffer[b].count then
        if buffer[b].entry[i].tag = t then
          buffer[b].entry[i].current := false;
        end;
      end;
    end;
    fresh[b][t] := false;
  end;
  if link.busy then
    if link.tag = t then link.current := false; end;
  end;
  meta_stale(meta_ing, t);
  meta_stale(meta_rel, t);
end;

procedure engine_reset();
begin
  undefine request.meta;
  request.valid := false;
  for t: tag_t do
    pool[t] := true;
    undefine scoreboard[t];
    scoreboard[t].state := IDLE;
    clear_ending(pending[t]);
    stop_completer(t);
    undefine owner[t];
    owner[t].live := false;
  end;
  clear_alloc(alloc);
  meta_full := false;
  undefine meta_ing.queue;
  meta_ing.count := 0;
  undefine meta_rel.queue;
  meta_rel.count := 0;
  clear_beat(stage1);
  clear_beat(stage2);
  clear_write(stage4);
  undefine hold;
  hold.valid := false;
  for b: block_t do
    undefine buffer[b];
    buffer[b].count := 0;
    bank_busy[b] := false;
  end;
  clear_ending(slot_done);
  for s: stream_t do
    undefine lists[s];
    lists[s].count := 0;
    lists[s].beat := 0;
  end;
  clear_alloc(rel_read);
  undefine read_stage;
  read_stage.valid := false;
  clear_ending(free);
  pause := false;
  pause_ack := false;
  undefine link;
  link.busy := false;
end;

startstate
begin
  draining := false;
  pause_in := false;
  undefine meta_ing.ram;
  undefine meta_rel.ram;
  undefine fresh;
  engine_reset();
end;

-- deadlock check: once draining, no new work enters, and a state with work
-- left in which no rule changes anything is reported by the checker

rule "start draining"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & !work_left()
==>
begin
  draining := false;
end;

-- requester and rate-switch controller

-- reads cut to the whole window at offset 0 to finish within five minutes
ruleset s: stream_t do
  rule "raise request"
    !request.valid & !draining
  ==>
  begin
    request.valid := true;
    request.meta.start := 0;
    request.meta.length := BLOCKS;
    request.meta.stream := s;
  end;
end;

rule "raise pause"
  !pause_in & !draining
==>
begin
  pause_in := true;
end;

rule "drop pause"
  pause_in & pause_ack
==>
begin
  pause_in := false;
end;

-- completer and link, at most one beat a cycle

rule "data beat"
  link.busy & !stage1.valid & !pause_ack
==>
begin
  undefine stage1;
  stage1.valid := true;
  stage1.tag := link.tag;
  stage1.header := false;
  stage1.block := link.block;
  stage1.current := link.current;
  undefine link;
  link.busy := false;
end;

ruleset t: tag_t; blocks: size_t do
  rule "send completion"
    completer[t].live & blocks <= completer[t].left & !link.busy & !stage1.valid & !pause_ack
  ==>
  begin
    header_beat(t, SC, completer[t].left, completer[t].next, blocks);
    if blocks > 1 then
      link.busy := true;
      link.tag := t;
      link.block := completer[t].next + 1;
      link.current := true;
    end;
    advance(t, blocks);
  end;
end;

ruleset t: tag_t do
  rule "send error status"
    completer[t].live & !link.busy & !stage1.valid & !pause_ack & !draining
  ==>
  begin
    header_beat(t, URCA, completer[t].left, completer[t].next, 1);
    owner[t].bad := true;
    stop_completer(t);
  end;
end;

ruleset b: block_t do
  rule "beat of another tag"
    OTHER_WRITES & !link.busy & !stage1.valid & !pause_ack & !draining
  ==>
  begin
    undefine stage1;
    stage1.valid := true;
    stage1.tag := TAGS;
    stage1.header := false;
    stage1.block := b;
    stage1.current := true;
  end;
end;

rule "engine reset"
  !draining
==>
begin
  engine_reset();
end;

-- one clock edge

ruleset p: stream_t; timeout: any_tag_t do
  rule "clock"
    pick_ok(p) & timeout_ok(timeout)
  ==>
  var w: write_t;
  var s3: write_t;
  var s1: beat_t;
  var s2: beat_t;
  var forward: forward_t;
  var entry: sb_entry_t;
  var expect: block_t;
  var ok: boolean;
  var done_next: ending_t;
  var issue: read_beat_t;
  var free_next: ending_t;
  var alloc_next: alloc_t;
  var rel_read_next: alloc_t;
  var ing_read: boolean;
  var h: list_entry_t;
  var t: tag_t;
  var found: boolean;
  var last: boolean;
  var m: meta_t;
  begin
    w := stage4;

    -- bank array: release reads win, displaced writes wait in the buffer
    for b: block_t do
      if read_stage.valid & read_stage.read & read_stage.block = b then
        t := read_stage.tag;
        assert fresh[b][t] "release read finds a granule that is not this read's";
        for i: 0..BUFFER_DEPTH-1 do
          if i < buffer[b].count then
            assert buffer[b].entry[i].tag != t "release read while its granule is buffered";
          end;
        end;
        if w.valid & w.write & w.block = b then
          assert w.tag != t "release read while its granule is being written";
          assert buffer[b].count < BUFFER_DEPTH "write lost: buffer full under a release read";
          buffer[b].entry[buffer[b].count].tag := w.tag;
          buffer[b].entry[buffer[b].count].current := w.current;
          buffer[b].count := buffer[b].count + 1;
        end;
      elsif buffer[b].count > 0 then
        if buffer[b].entry[0].tag < TAGS then
          if owner[buffer[b].entry[0].tag].live then
            fresh[b][buffer[b].entry[0].tag] := buffer[b].entry[0].current;
          end;
        end;
        for i: 0..BUFFER_DEPTH-1 do
          if i + 1 < buffer[b].count then
            buffer[b].entry[i] := buffer[b].entry[i + 1];
          end;
        end;
        buffer[b].count := buffer[b].count - 1;
        undefine buffer[b].entry[buffer[b].count];
        if w.valid & w.write & w.block = b then
          buffer[b].entry[buffer[b].count].tag := w.tag;
          buffer[b].entry[buffer[b].count].current := w.current;
          buffer[b].count := buffer[b].count + 1;
        end;
      elsif w.valid & w.write & w.block = b then
        if w.tag < TAGS then
          if owner[w.tag].live then
            fresh[b][w.tag] := w.current;
          end;
        end;
      end;
    end;
    if read_stage.valid & read_stage.read then
      if !owner[read_stage.tag].live then
        for b: block_t do
          undefine fresh[b][read_stage.tag];
        end;
      end;
    end;

    -- bank array: read ends become slot done once the buffers let go
    if w.valid & w.finish then
      assert !pending[w.tag].valid "second end for one read";
      pending[w.tag].valid := true;
      pending[w.tag].tag := w.tag;
      pending[w.tag].failed := w.failed;
      pending[w.tag].retire := w.retire;
    end;
    clear_ending(done_next);
    for u: tag_t do
      if !done_next.valid & pending[u].valid & !buffer_holds(u) then
        done_next := pending[u];
        clear_ending(pending[u]);
      end;
    end;

    -- tag return
    if free.valid then
      assert !pool[free.tag] "tag returned twice";
      pool[free.tag] := !free.retire;
      undefine meta_ing.ram[free.tag];
      undefine meta_rel.ram[free.tag];
    end;

    -- arbiter: one beat of one stream head
    undefine issue;
    issue.valid := false;
    clear_ending(free_next);
    if eligible(p) then
      h := lists[p].entry[0];
      t := h.tag;
      issue.valid := true;
      issue.tag := t;
      issue.read := !h.failed;
      if !h.failed then
        issue.block := bank_of(t, h.start + lists[p].beat);
      end;
      if lists[p].beat = 0 then
        assert owner[t].ahead = 0 "read released ahead of an older read of its stream";
        if h.failed then
          assert owner[t].bad | owner[t].timed_out "read failed without cause";
        else
          assert !owner[t].bad "read released without error after a lost or bad completion";
        end;
      end;
      last := h.failed | lists[p].beat + 1 = h.length;
      if last then
        free_next.valid := true;
        free_next.tag := t;
        free_next.retire := h.retire;
        for i: 0..TAGS-2 do
          if i + 1 < lists[p].count then
            lists[p].entry[i] := lists[p].entry[i + 1];
          end;
        end;
        lists[p].count := lists[p].count - 1;
        undefine lists[p].entry[lists[p].count];
        lists[p].beat := 0;
        for u: tag_t do
          if owner[u].live & u != t then
            if owner[u].stream = p then
              owner[u].ahead := owner[u].ahead - 1;
            end;
          end;
        end;
        undefine owner[t];
        owner[t].live := false;
      else
        lists[p].beat := lists[p].beat + 1;
      end;
    end;

    -- stream lists: slot done
    if slot_done.valid then
      found := false;
      for s: stream_t do
        for i: 0..TAGS-1 do
          if i < lists[s].count then
            if lists[s].entry[i].tag = slot_done.tag then
              assert !lists[s].entry[i].complete "slot done twice";
              lists[s].entry[i].complete := true;
              lists[s].entry[i].failed := slot_done.failed;
              lists[s].entry[i].retire := slot_done.retire;
              found := true;
            end;
          end;
        end;
      end;
      assert found "slot done for a tag in no list";
    end;

    -- stream lists: metadata from the release copy
    if rel_read.valid then
      found := false;
      for s: stream_t do
        for i: 0..TAGS-1 do
          if i < lists[s].count then
            if lists[s].entry[i].tag = rel_read.tag then
              h := lists[s].entry[i];
              h.meta_valid := true;
              m := meta_lookup(meta_rel, rel_read.tag);
              h.start := m.start;
              h.length := m.length;
              lists[s].entry[i] := h;
              found := true;
            end;
          end;
        end;
      end;
      assert found "metadata read for a tag in no list";
    end;

    -- stream lists and scoreboard: new read
    clear_alloc(rel_read_next);
    if alloc.valid then
      t := alloc.tag;
      undefine h;
      h.tag := t;
      h.complete := false;
      h.meta_valid := false;
      lists[alloc.meta.stream].entry[lists[alloc.meta.stream].count] := h;
      lists[alloc.meta.stream].count := lists[alloc.meta.stream].count + 1;
      rel_read_next.valid := true;
      rel_read_next.tag := t;
      completer[t].live := true;
      completer[t].left := alloc.meta.length;
      completer[t].next := alloc.meta.start;
    end;

    -- tag port
    clear_alloc(alloc_next);
    if request.valid & !pause & !meta_full & exists u: tag_t do pool[u] end then
      found := false;
      for u: tag_t do
        if !found & pool[u] then
          t := u;
          found := true;
        end;
      end;
      assert !owner[t].live "tag handed to a second read";
      pool[t] := false;
      alloc_next.valid := true;
      alloc_next.tag := t;
      alloc_next.meta := request.meta;
      make_stale(t);
      owner[t].live := true;
      owner[t].stream := request.meta.stream;
      owner[t].ahead := live_in_stream(request.meta.stream) - 1;
      owner[t].bad := false;
      owner[t].timed_out := false;
      undefine request.meta;
      request.valid := false;
    end;

    -- ingress stage 1: scoreboard and metadata read, before this edge's write
    ing_read := false;
    s1 := stage1;
    if s1.valid then
      if s1.tag < TAGS & s1.header then
        t := s1.tag;
        s1.entry := scoreboard[t];
        if scoreboard[t].state = OPEN & !scoreboard[t].started then
          ing_read := true;
          s1.meta := meta_lookup(meta_ing, t);
        end;
      end;
    end;

    -- ingress stage 2: check, subtract, scoreboard write
    clear_write(s3);
    s2 := stage2;
    undefine forward;
    forward.valid := false;
    if s2.valid & s2.tag < TAGS & s2.header then
      t := s2.tag;
      entry := s2.entry;
      undefine hold;
      hold.valid := false;
      if entry.state = OPEN then
        assert scoreboard[t].state = OPEN "completion checked against a read that already ended";
        ok := false;
        if s2.status = SC then
          expect := entry.started ? entry.next : s2.meta.start;
          ok := s2.lower_address = expect & s2.byte_count = entry.remaining
                & s2.blocks <= entry.remaining;
        end;
        s3.valid := true;
        s3.tag := t;
        if ok then
          assert s2.current "completion of another read accepted";
          s3.write := true;
          s3.block := bank_of(t, s2.block);
          s3.current := s2.current;
          entry.started := true;
          entry.remaining := entry.remaining - s2.blocks;
          if entry.remaining = 0 then
            undefine entry;
            entry.state := ENDED;
          else
            entry.next := s2.lower_address + s2.blocks;
          end;
          s3.finish := entry.state = ENDED & s2.blocks = 1;
          if s2.blocks > 1 then
            hold.valid := true;
            hold.tag := t;
            hold.accept := true;
            hold.finish := entry.state = ENDED;
          end;
          if s3.finish then
            s3.failed := false;
            s3.retire := false;
          end;
        else
          undefine entry;
          entry.state := ENDED;
          s3.write := false;
          s3.finish := true;
          s3.failed := true;
          s3.retire := s2.status != URCA;
          if s2.blocks > 1 then
            hold.valid := true;
            hold.tag := t;
            hold.accept := false;
            hold.finish := false;
          end;
        end;
        scoreboard[t] := entry;
        forward.valid := true;
        forward.tag := t;
        forward.entry := entry;
      elsif s2.blocks > 1 then
        hold.valid := true;
        hold.tag := t;
        hold.accept := false;
        hold.finish := false;
      end;
    elsif s2.valid & s2.tag < TAGS then
      ok := false;
      if hold.valid then
        ok := hold.tag = s2.tag;
      end;
      assert ok "data beat without its header";
      if hold.accept | hold.finish then
        s3.valid := true;
        s3.tag := s2.tag;
        s3.write := hold.accept;
        s3.finish := hold.finish;
        if hold.accept then
          assert s2.current "data beat of another read accepted";
          s3.block := bank_of(s2.tag, s2.block);
          s3.current := s2.current;
        end;
        if hold.finish then
          s3.failed := false;
          s3.retire := false;
        end;
      end;
      undefine hold;
      hold.valid := false;
    elsif s2.valid then
      s3.valid := true;
      s3.write := true;
      s3.tag := TAGS;
      s3.block := s2.block;
      s3.current := true;
      s3.finish := false;
    else
      -- idle stage 2 carries one timeout
      if timeout < TAGS then
        t := timeout;
        owner[t].timed_out := true;
        undefine entry;
        entry.state := ENDED;
        scoreboard[t] := entry;
        forward.valid := true;
        forward.tag := t;
        forward.entry := entry;
        s3.valid := true;
        s3.write := false;
        s3.tag := t;
        s3.finish := true;
        s3.failed := true;
        s3.retire := true;
      end;
    end;

    -- stage 2 write forwarded to the beat that read the array in stage 1
    if s1.valid & s1.header & forward.valid then
      if s1.tag = forward.tag then
        if FORWARD_STATE then
          s1.entry := forward.entry;
        elsif forward.entry.state = OPEN & s1.entry.state = OPEN then
          s1.entry.remaining := forward.entry.remaining;
          s1.entry.next := forward.entry.next;
        end;
      end;
    end;

    stage2 := s1;
    clear_beat(stage1);
    stage4 := s3;

    -- metadata store, one port per copy
    meta_cycle(meta_ing, ing_read);
    meta_cycle(meta_rel, rel_read.valid);
    if alloc.valid then
      undefine entry;
      entry.state := OPEN;
      entry.remaining := alloc.meta.length;
      entry.next := alloc.meta.start;
      entry.started := false;
      scoreboard[alloc.tag] := entry;
    end;
    meta_full := false;
    if FULL_LOOKAHEAD then
      meta_full := meta_ing.count + (alloc_next.valid ? 1 : 0) >= QUEUE_DEPTH
                 | meta_rel.count + (alloc_next.valid ? 1 : 0) >= QUEUE_DEPTH;
    else
      meta_full := meta_ing.count >= QUEUE_DEPTH | meta_rel.count >= QUEUE_DEPTH;
    end;

    -- bank array: banks the arbiter must avoid next cycle
    for b: block_t do
      if BUSY_LOOKAHEAD then
        bank_busy[b] := buffer[b].count
          + ((s3.valid & s3.write & s3.block = b) ? 1 : 0) >= BUFFER_DEPTH;
      else
        bank_busy[b] := buffer[b].count = BUFFER_DEPTH;
      end;
    end;

    -- registers
    slot_done := done_next;
    read_stage := issue;
    if !issue.valid then
      undefine read_stage;
      read_stage.valid := false;
    end;
    free := free_next;
    alloc := alloc_next;
    rel_read := rel_read_next;
    pause_ack := pause & !read_stage.valid;
    pause := pause_in;
  end;
end;

-- properties

invariant "one owner per tag"
  forall t: tag_t do
    owner[t].live -> !pool[t]
  end;

invariant "every live read listed or being listed"
  forall t: tag_t do
    owner[t].live =
      ((exists s: stream_t do exists i: 0..TAGS-1 do
          i < lists[s].count & lists[s].entry[i].tag = t end end)
       | (alloc.valid & alloc.tag = t))
  end;

invariant "pause acknowledged with nothing pending"
  pause_ack -> !read_stage.valid
;
