-- read completions at message level
-- blocks stand for the 64-byte blocks of the window, byte count and
-- lower address are counted in blocks

const
  TAGS: 2;
  STREAMS: 2;
  BLOCKS: 2;
  LINK_DEPTH: 2;
  TIMEOUT_ENABLED: true;
  RESET_CLEARS_LINK: true;

type
  tag_t: scalarset(TAGS);
  stream_t: scalarset(STREAMS);
  block_t: 0..BLOCKS-1;
  count_t: 0..BLOCKS;
  size_t: 1..BLOCKS;
  state_t: enum { FREE, OPEN, ENDED, RETIRED };
  status_t: enum { SC, URCA, BAD };

  completion_t: record
    status: status_t;
    byte_count: size_t;
    lower_address: block_t;
    blocks: size_t;
    current: boolean;
  end;

  tag_entry_t: record
    state: state_t;
    stream: stream_t;
    start: block_t;
    length: size_t;
    remaining: count_t;
    next: block_t;
    started: boolean;
    failed: boolean;
    retire: boolean;
  end;

  list_t: record
    count: 0..TAGS;
    slot: array [0..TAGS-1] of tag_t;
  end;

  owner_t: record
    live: boolean;
    ahead: 0..TAGS-1;
    bad: boolean;
    timed_out: boolean;
    fresh: array [block_t] of boolean;
  end;

  completer_t: record
    live: boolean;
    left: count_t;
    next: block_t;
  end;

  link_t: record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH-1] of completion_t;
  end;

var
  tags: array [tag_t] of tag_entry_t;
  lists: array [stream_t] of list_t;
  owner: array [tag_t] of owner_t;
  completer: array [tag_t] of completer_t;
  link: array [tag_t] of link_t;
  resets: boolean;

-- helpers

procedure clear_tag(t: tag_t; state: state_t);
begin
  undefine tags[t];
  tags[t].state := state;
end;

procedure end_read(t: tag_t; failed: boolean; retire: boolean);
begin
  tags[t].state := ENDED;
  tags[t].failed := failed;
  tags[t].retire := retire;
  undefine tags[t].remaining;
  undefine tags[t].next;
  undefine tags[t].started;
end;

procedure push(t: tag_t; status: status_t; byte_count: size_t; lower_address: block_t; blocks: size_t);
begin
  link[t].slot[link[t].count].status := status;
  link[t].slot[link[t].count].byte_count := byte_count;
  link[t].slot[link[t].count].lower_address := lower_address;
  link[t].slot[link[t].count].blocks := blocks;
  link[t].slot[link[t].count].current := true;
  link[t].count := link[t].count + 1;
end;

procedure pop(t: tag_t);
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < link[t].count then
      link[t].slot[i] := link[t].slot[i + 1];
    end;
  end;
  link[t].count := link[t].count - 1;
  undefine link[t].slot[link[t].count];
end;

procedure advance(t: tag_t; blocks: size_t);
begin
  completer[t].left := completer[t].left - blocks;
  if completer[t].left = 0 then
    undefine completer[t];
    completer[t].live := false;
  else
    completer[t].next := completer[t].next + blocks;
  end;
end;

procedure stop_completer(t: tag_t);
begin
  undefine completer[t];
  completer[t].live := false;
end;

function live_in_stream(s: stream_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if owner[t].live then
      if tags[t].stream = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- scoreboard check of one completion, every state names the completions it takes
procedure receive(t: tag_t; c: completion_t);
var last: block_t;
begin
  switch tags[t].state
  case FREE, ENDED, RETIRED:
    -- unexpected, dropped and counted, no tag changes
  case OPEN:
    if c.status = URCA then
      end_read(t, true, false);
    elsif c.status = BAD then
      end_read(t, true, true);
    elsif c.lower_address != tags[t].next
        | c.byte_count != tags[t].remaining
        | c.blocks > tags[t].remaining then
      end_read(t, true, true);
    elsif !c.current then
      error "completion of another read accepted";
    else
      last := c.lower_address + c.blocks - 1;
      for b: block_t do
        if b >= c.lower_address & b <= last then
          owner[t].fresh[b] := true;
        end;
      end;
      tags[t].started := true;
      tags[t].remaining := tags[t].remaining - c.blocks;
      if tags[t].remaining = 0 then
        end_read(t, false, false);
      else
        tags[t].next := last + 1;
      end;
    end;
  else
    error "completion in a tag state without a rule";
  end;
end;

-- the hub takes a released read, which must be the oldest of its stream
procedure hub_take(h: tag_t);
begin
  if !owner[h].live then
    error "hub got a read that nobody issued";
  elsif owner[h].ahead != 0 then
    error "read released ahead of an older read of its stream";
  elsif tags[h].failed then
    if !(owner[h].bad | owner[h].timed_out) then
      error "read failed without cause";
    end;
  else
    if owner[h].bad then
      error "read released without error after a lost or bad completion";
    end;
    for b: block_t do
      if b >= tags[h].start & b < tags[h].start + tags[h].length then
        if !owner[h].fresh[b] then
          error "released block not written by this read";
        end;
      end;
    end;
  end;
end;

-- the half of the state space without engine reset checks that every
-- read can drain on its own

ruleset with_resets: boolean do
startstate
begin
  resets := with_resets;
  for t: tag_t do
    clear_tag(t, FREE);
    undefine owner[t];
    owner[t].live := false;
    stop_completer(t);
    undefine link[t];
    link[t].count := 0;
  end;
  for s: stream_t do
    undefine lists[s];
    lists[s].count := 0;
  end;
end;
end;

-- requester

ruleset t: tag_t; s: stream_t; start: block_t; length: size_t do
  rule "request"
    tags[t].state = FREE & start + length <= BLOCKS
  ==>
  begin
    if owner[t].live then
      error "tag handed to a second read";
    end;
    tags[t].state := OPEN;
    tags[t].stream := s;
    tags[t].start := start;
    tags[t].length := length;
    tags[t].remaining := length;
    tags[t].next := start;
    tags[t].started := false;
    undefine tags[t].failed;
    undefine tags[t].retire;
    owner[t].ahead := live_in_stream(s);
    owner[t].live := true;
    owner[t].bad := false;
    owner[t].timed_out := false;
    for b: block_t do
      owner[t].fresh[b] := false;
    end;
    for i: 0..LINK_DEPTH-1 do
      if i < link[t].count then
        link[t].slot[i].current := false;
      end;
    end;
    if completer[t].live then
      error "completer got a request for a tag it still serves";
    end;
    completer[t].live := true;
    completer[t].left := length;
    completer[t].next := start;
    lists[s].slot[lists[s].count] := t;
    lists[s].count := lists[s].count + 1;
  end;
end;

-- completer and link

ruleset t: tag_t; blocks: size_t do
  rule "send completion"
    completer[t].live & blocks <= completer[t].left & link[t].count < LINK_DEPTH
  ==>
  begin
    push(t, SC, completer[t].left, completer[t].next, blocks);
    advance(t, blocks);
  end;
end;

ruleset t: tag_t do
  rule "send error status"
    completer[t].live & link[t].count < LINK_DEPTH
  ==>
  begin
    push(t, URCA, completer[t].left, completer[t].next, 1);
    owner[t].bad := true;
    stop_completer(t);
  end;
end;

ruleset t: tag_t; kind: 0..2 do
  rule "send malformed"
    completer[t].live & link[t].count < LINK_DEPTH
  ==>
  var byte_count: size_t;
  var lower_address: block_t;
  var status: status_t;
  begin
    byte_count := completer[t].left;
    lower_address := completer[t].next;
    status := SC;
    if kind = 0 then
      lower_address := BLOCKS - 1 - lower_address;
    elsif kind = 1 then
      byte_count := BLOCKS + 1 - byte_count;
    else
      status := BAD;
    end;
    push(t, status, byte_count, lower_address, 1);
    owner[t].bad := true;
    advance(t, 1);
  end;
end;

ruleset t: tag_t do
  rule "link drops completion"
    link[t].count > 0
  ==>
  begin
    if link[t].slot[0].current then
      owner[t].bad := true;
    end;
    pop(t);
  end;

  rule "deliver completion"
    link[t].count > 0
  ==>
  var c: completion_t;
  begin
    c := link[t].slot[0];
    pop(t);
    receive(t, c);
  end;

  rule "timeout"
    TIMEOUT_ENABLED & tags[t].state = OPEN
  ==>
  begin
    owner[t].timed_out := true;
    end_read(t, true, true);
  end;
end;

ruleset t: tag_t; status: status_t; byte_count: size_t; lower_address: block_t do
  rule "stray completion"
    tags[t].state != OPEN
  ==>
  var c: completion_t;
  begin
    c.status := status;
    c.byte_count := byte_count;
    c.lower_address := lower_address;
    c.blocks := 1;
    c.current := false;
    receive(t, c);
  end;
end;

-- release in issue order

ruleset s: stream_t do
  rule "release"
    lists[s].count > 0
  ==>
  var h: tag_t;
  begin
    h := lists[s].slot[0];
    if tags[h].state = ENDED then
      hub_take(h);
      if !tags[h].retire & (completer[h].live | link[h].count > 0) then
        error "tag returned to the pool with completions still to come";
      end;
      for i: 0..TAGS-2 do
        if i + 1 < lists[s].count then
          lists[s].slot[i] := lists[s].slot[i + 1];
        end;
      end;
      lists[s].count := lists[s].count - 1;
      undefine lists[s].slot[lists[s].count];
      for t: tag_t do
        if owner[t].live & t != h then
          if tags[t].stream = s then
            owner[t].ahead := owner[t].ahead - 1;
          end;
        end;
      end;
      undefine owner[h];
      owner[h].live := false;
      if tags[h].retire then
        clear_tag(h, RETIRED);
      else
        clear_tag(h, FREE);
      end;
    end;
  end;
end;

-- engine reset, with the transaction layer reset

rule "engine reset"
  resets
==>
begin
  for t: tag_t do
    clear_tag(t, FREE);
    undefine owner[t];
    owner[t].live := false;
    if RESET_CLEARS_LINK then
      stop_completer(t);
      undefine link[t];
      link[t].count := 0;
    else
      stop_completer(t);
      for i: 0..LINK_DEPTH-1 do
        if i < link[t].count then
          link[t].slot[i].current := false;
        end;
      end;
    end;
  end;
  for s: stream_t do
    undefine lists[s];
    lists[s].count := 0;
  end;
end;

-- properties

invariant "one owner per tag"
  forall t: tag_t do
    owner[t].live = (tags[t].state = OPEN | tags[t].state = ENDED)
  end;

invariant "every live read listed once in its stream"
  forall t: tag_t do
    forall s: stream_t do
      (exists i: 0..TAGS-1 do i < lists[s].count & lists[s].slot[i] = t end)
      = (owner[t].live & (owner[t].live -> tags[t].stream = s))
    end
  end;

invariant "list order is issue order"
  forall s: stream_t do
    forall i: 0..TAGS-1 do
      i < lists[s].count -> owner[lists[s].slot[i]].ahead = i
    end
  end;

liveness "every read can drain"
  forall t: tag_t do
    !owner[t].live
  end;
