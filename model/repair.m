-- Repair messages between the top and the slices

const
  -- deliberate faults, each breaks one property
  BUG_NO_PENDING: false;
  BUG_EXTEND_IDLE: false;
  BUG_NO_LAP_RESTART: false;
  BUG_NO_HOLDOFF: false;
  BUG_NO_REFOLD: false;
  BUG_ACK_BEFORE_FLIP: false;
  BUG_LAP_WAITS_FOR_ACCESS: false;

  DESTS: 2;
  LINKS: 2;
  SLICES: 2;
  GROUPS: 2;
  DEPTH: 3;
  CHANGES: 2;
  COMMITS: 1;

type
  dest_t: 0..DESTS-1;
  link_t: 0..LINKS-1;
  slice_t: 0..SLICES-1;
  index_t: 0..GROUPS-1;
  count_t: 0..DEPTH;
  position_t: 0..DEPTH-1;

  links_t: array [link_t] of boolean;
  members_t: array [dest_t] of boolean;

  pick_t: record
    link: link_t;
    reachable: boolean;
  end;

  picks_t: array [dest_t] of pick_t;

  kind_t: enum { PICK, SWEEP_START, SWEEP_EXTEND };

  message_t: record
    kind: kind_t;
    dest: dest_t;
    pick: pick_t;
    dirty: members_t;
  end;

  channel_t: record
    count: count_t;
    entry: array [position_t] of message_t;
  end;

  -- a link set with the member bitmap it was folded from
  entry_t: record
    links: links_t;
    members: members_t;
  end;

  slot_t: record
    valid: boolean;
    refold: boolean;
    data: entry_t;
  end;

  access_t: enum { ACCESS_IDLE, ACCESS_FOLD, ACCESS_SLOT };

  slice_state_t: record
    shadow: picks_t;
    sweep_vector: members_t;
    sweep_busy: boolean;
    position: index_t;
    remaining: 0..GROUPS;
    slot: array [index_t] of slot_t;
    version: array [index_t] of boolean;
    bank: array [index_t] of array [boolean] of entry_t;
    member: array [index_t] of members_t;
    access: access_t;
    access_index: index_t;
    acknowledged: array [index_t] of boolean;
  end;

var
  -- top
  link_up: links_t;
  mask: array [dest_t] of links_t;
  pick: picks_t;
  start: array [dest_t] of link_t;
  dirty: members_t;
  pass_busy: boolean;
  pass_dest: 0..DESTS;
  pass_pending: boolean;
  repair_busy: boolean;
  channel: array [slice_t] of channel_t;

  -- slices
  slice: array [slice_t] of slice_state_t;

  -- checker state
  changes: 0..CHANGES;
  commits: 0..COMMITS;

-- helpers
function any_member(m: members_t): boolean;
begin
  return exists d: dest_t do m[d] end;
end;

function survives(d: dest_t; l: link_t): boolean;
begin
  return mask[d][l] & link_up[l];
end;

function fold(m: members_t; shadow: picks_t): links_t;
var
  result: links_t;
begin
  for l: link_t do
    result[l] := exists d: dest_t do
      m[d] & shadow[d].reachable & shadow[d].link = l
    end;
  end;
  return result;
end;

function channels_empty(): boolean;
begin
  return forall s: slice_t do channel[s].count = 0 end;
end;

function room(n: count_t): boolean;
begin
  return forall s: slice_t do channel[s].count + n <= DEPTH end;
end;

function sweep_in_flight(): boolean;
begin
  return exists s: slice_t do
    slice[s].sweep_busy
    | exists p: position_t do
        p < channel[s].count & channel[s].entry[p].kind != PICK
      end
  end;
end;

procedure send(message: message_t);
begin
  for s: slice_t do
    channel[s].entry[channel[s].count] := message;
    channel[s].count := channel[s].count + 1;
  end;
end;

procedure trigger();
begin
  if pass_busy then
    if !BUG_NO_PENDING then
      pass_pending := true;
    end;
  else
    pass_busy := true;
    pass_dest := 0;
    repair_busy := true;
  end;
end;

-- the newest active set of a group matches its members and the current picks
function group_correct(s: slice_t; i: index_t): boolean;
var
  active: entry_t;
begin
  active := slice[s].bank[i][slice[s].version[i]];
  return active.links = fold(slice[s].member[i], pick)
         & active.members = slice[s].member[i];
end;

function picks_correct(): boolean;
begin
  return forall d: dest_t do
    pick[d].reachable = (exists l: link_t do survives(d, l) end)
    & (pick[d].reachable -> survives(d, pick[d].link))
  end;
end;

function quiescent(): boolean;
begin
  return !pass_busy & !pass_pending & !any_member(dirty) & channels_empty()
         & forall s: slice_t do
             !slice[s].sweep_busy & slice[s].access = ACCESS_IDLE
             & forall i: index_t do !slice[s].slot[i].valid end
           end;
end;

-- start converged with every link up
startstate
var
  members: members_t;
begin
  for l: link_t do
    link_up[l] := true;
  end;
  for d: dest_t do
    for l: link_t do
      mask[d][l] := true;
    end;
    pick[d].link := (2 * d) % LINKS;
    pick[d].reachable := true;
    start[d] := (pick[d].link + 1) % LINKS;
    dirty[d] := false;
  end;
  pass_busy := false;
  undefine pass_dest;
  pass_pending := false;
  repair_busy := false;
  for s: slice_t do
    channel[s].count := 0;
    undefine channel[s].entry;
  end;

  -- vary the member bitmaps across groups
  for s: slice_t do
    slice[s].shadow := pick;
    for d: dest_t do
      slice[s].sweep_vector[d] := false;
    end;
    slice[s].sweep_busy := false;
    slice[s].position := 0;
    slice[s].remaining := 0;
    for i: index_t do
      for d: dest_t do
        members[d] := (s * GROUPS + i + d) % 3 != 0;
      end;
      slice[s].member[i] := members;
      slice[s].slot[i].valid := false;
      undefine slice[s].slot[i].refold;
      undefine slice[s].slot[i].data;
      slice[s].version[i] := false;
      slice[s].bank[i][false].links := fold(members, pick);
      slice[s].bank[i][false].members := members;
      undefine slice[s].bank[i][true];
      slice[s].acknowledged[i] := false;
    end;
    slice[s].access := ACCESS_IDLE;
    undefine slice[s].access_index;
  end;
  changes := 0;
  commits := 0;
end;

-- toggle one link_up bit
ruleset l: link_t do
rule "link changes"
  changes < CHANGES ==>
begin
  changes := changes + 1;
  link_up[l] := !link_up[l];
  trigger();
end;
end;

-- toggle one mask bit, live at the epoch flip
ruleset d: dest_t; l: link_t do
rule "reachability changes"
  changes < CHANGES ==>
begin
  changes := changes + 1;
  mask[d][l] := !mask[d][l];
  trigger();
end;
end;

-- recompute one destination
rule "pass step"
  pass_busy & pass_dest < DESTS & room(1) ==>
var
  d: dest_t;
  next: pick_t;
  found: boolean;
  candidate: link_t;
  message: message_t;
begin
  d := pass_dest;
  next := pick[d];
  if !(pick[d].reachable & survives(d, pick[d].link)) then
    found := false;
    for k: link_t do
      candidate := (start[d] + k) % LINKS;
      if !found & survives(d, candidate) then
        found := true;
        next.link := candidate;
        start[d] := (candidate + 1) % LINKS;
      end;
    end;
    next.reachable := found;
  end;
  if next != pick[d] then
    pick[d] := next;
    dirty[d] := true;
    message.kind := PICK;
    message.dest := d;
    message.pick := next;
    undefine message.dirty;
    send(message);
  end;
  pass_dest := pass_dest + 1;
end;

-- end a pass, send the dirty vector
rule "pass end"
  pass_busy & pass_dest = DESTS & room(1) ==>
var
  message: message_t;
begin
  if any_member(dirty) then
    if sweep_in_flight() then
      message.kind := SWEEP_EXTEND;
    else
      message.kind := SWEEP_START;
    end;
    undefine message.dest;
    undefine message.pick;
    message.dirty := dirty;
    send(message);
    for d: dest_t do
      dirty[d] := false;
    end;
  end;
  if pass_pending then
    pass_pending := false;
    pass_dest := 0;
  else
    pass_busy := false;
    undefine pass_dest;
  end;
end;

-- The top ignores sweep_busy for a fixed time after a sweep message, so a
-- message still on its way counts as a running sweep.
rule "repair done"
  repair_busy & !pass_busy & !any_member(dirty)
  & (BUG_NO_HOLDOFF | channels_empty())
  & forall s: slice_t do !slice[s].sweep_busy end ==>
begin
  assert picks_correct() "repair done with a stale pick";
  for s: slice_t do
    for i: index_t do
      assert (slice[s].access != ACCESS_IDLE & slice[s].access_index = i)
             | group_correct(s, i)
             "repair done with a stale link set";
    end;
  end;
  repair_busy := false;
end;

-- commit a member change from the register port, one access at a time
ruleset s: slice_t; i: index_t; d: dest_t do
rule "member commit"
  commits < COMMITS
  & forall t: slice_t do slice[t].access = ACCESS_IDLE end ==>
begin
  commits := commits + 1;
  slice[s].member[i][d] := !slice[s].member[i][d];
  slice[s].acknowledged[i] := false;
  slice[s].access_index := i;
  if BUG_NO_REFOLD then
    slice[s].acknowledged[i] := true;
    undefine slice[s].access_index;
  else
    slice[s].access := ACCESS_FOLD;
  end;
end;
end;

ruleset s: slice_t do

-- take one message off the update channel
rule "update arrives"
  channel[s].count > 0 ==>
var
  message: message_t;
begin
  message := channel[s].entry[0];
  for p: position_t do
    if p + 1 < channel[s].count then
      channel[s].entry[p] := channel[s].entry[p + 1];
    end;
  end;
  channel[s].count := channel[s].count - 1;
  undefine channel[s].entry[channel[s].count];

  alias x: slice[s] do
    if message.kind = PICK then
      x.shadow[message.dest] := message.pick;
    else
      for d: dest_t do
        x.sweep_vector[d] := x.sweep_vector[d] | message.dirty[d];
      end;
      if !(BUG_EXTEND_IDLE & message.kind = SWEEP_EXTEND & !x.sweep_busy) then
        if !(BUG_NO_LAP_RESTART & x.sweep_busy) then
          x.remaining := GROUPS;
        end;
        x.sweep_busy := true;
      end;
    end;
  end;
end;

-- visit one group of the lap
rule "sweep visits"
  slice[s].remaining > 0
  & !slice[s].slot[slice[s].position].valid ==>
var
  i: index_t;
  m: members_t;
begin
  alias x: slice[s] do
    i := x.position;
    m := x.member[i];
    if exists d: dest_t do m[d] & x.sweep_vector[d] end then
      x.slot[i].valid := true;
      x.slot[i].refold := false;
      x.slot[i].data.links := fold(m, x.shadow);
      x.slot[i].data.members := m;
    end;
    x.position := (x.position + 1) % GROUPS;
    x.remaining := x.remaining - 1;
  end;
end;

-- refold a committed group
rule "refold"
  slice[s].access = ACCESS_FOLD
  & !slice[s].slot[slice[s].access_index].valid
  & !(BUG_LAP_WAITS_FOR_ACCESS & slice[s].sweep_busy) ==>
var
  i: index_t;
begin
  alias x: slice[s] do
    i := x.access_index;
    x.slot[i].valid := true;
    x.slot[i].refold := true;
    x.slot[i].data.links := fold(x.member[i], x.shadow);
    x.slot[i].data.members := x.member[i];
    x.access := ACCESS_SLOT;
    if BUG_ACK_BEFORE_FLIP then
      x.acknowledged[i] := true;
    end;
  end;
end;

-- end the lap once its folds are written and flipped
rule "sweep ends"
  slice[s].sweep_busy & slice[s].remaining = 0
  & forall i: index_t do !slice[s].slot[i].valid | slice[s].slot[i].refold end
  & !(BUG_LAP_WAITS_FOR_ACCESS & slice[s].access != ACCESS_IDLE) ==>
begin
  alias x: slice[s] do
    x.sweep_busy := false;
    for d: dest_t do
      x.sweep_vector[d] := false;
    end;
  end;
end;

end;

-- write a pending set to the inactive bank and flip
ruleset s: slice_t; i: index_t do
rule "write and flip"
  slice[s].slot[i].valid ==>
var
  target: boolean;
begin
  alias x: slice[s] do
    target := !x.version[i];
    x.bank[i][target] := x.slot[i].data;
    x.version[i] := target;
    if x.slot[i].refold then
      x.access := ACCESS_IDLE;
      undefine x.access_index;
      x.acknowledged[i] := true;
    end;
    x.slot[i].valid := false;
    undefine x.slot[i].refold;
    undefine x.slot[i].data;
  end;
end;

-- look up a group after its commit is acknowledged
rule "lookup"
  slice[s].acknowledged[i] ==>
begin
  alias x: slice[s] do
    assert x.bank[i][x.version[i]].members = x.member[i]
           "lookup after the acknowledge returns the old member set";
  end;
end;
end;

invariant "idle engine holds the newest sets"
  quiescent() ->
    (picks_correct() & forall s: slice_t do forall i: index_t do group_correct(s, i) end end);

liveness "engine goes idle"
  quiescent();
