-- Slice pipeline, one rule firing per core_clk cycle

const
  -- deliberate faults, each breaks one property
  BUG_NO_BYPASS: false;
  BUG_EARLY_TARGET: false;
  BUG_ONE_FLIP: false;
  BUG_REFOLD_EARLY: false;
  BUG_BYPASS_PENDING: false;
  BUG_LAP_WAITS_FOR_ACCESS: false;

  DESTS: 2;
  LINKS: 2;
  GROUPS: 4;
  PICKS: 1;
  SWEEPS: 2;
  COMMITS: 1;

type
  dest_t: 0..DESTS-1;
  link_t: 0..LINKS-1;
  index_t: 0..GROUPS-1;
  parity_t: 0..1;
  row_t: 0..GROUPS/2-1;

  links_t: array [link_t] of boolean;
  members_t: array [dest_t] of boolean;
  shadow_t: array [dest_t] of link_t;

  -- lookup after its version read
  lookup_t: record
    valid: boolean;
    index: index_t;
    bank: boolean;
    expected: links_t;
  end;

  -- member row read for a fold
  fold_t: record
    valid: boolean;
    refold: boolean;
    index: index_t;
    members: members_t;
    target: boolean;
  end;

  slot_t: record
    valid: boolean;
    refold: boolean;
    row: row_t;
    data: links_t;
    target: boolean;
  end;

  -- lookup input of one cycle, GROUPS means none
  request_t: 0..GROUPS;

  -- update input of one cycle
  update_t: enum { UPDATE_NONE, UPDATE_PICK, UPDATE_SWEEP };

  -- member commit from the register port
  access_t: enum { ACCESS_IDLE, ACCESS_REFOLD, ACCESS_FLIP };

var
  -- tables
  version: array [index_t] of boolean;
  bank: array [boolean] of array [index_t] of links_t;
  member: array [index_t] of members_t;
  shadow: shadow_t;

  -- lookup pipeline
  request: request_t;
  lookup: lookup_t;

  -- sweep and refold
  sweep_vector: members_t;
  sweep_busy: boolean;
  position: index_t;
  remaining: 0..GROUPS;
  access: access_t;
  access_index: index_t;
  fold: fold_t;
  slot: array [parity_t] of slot_t;

  -- checker state
  reference: array [index_t] of links_t;
  latest: array [index_t] of links_t;
  picks: 0..PICKS;
  sweeps: 0..SWEEPS;
  commits: 0..COMMITS;

function parity(i: index_t): parity_t;
begin
  return i % 2;
end;

function row(i: index_t): row_t;
begin
  return i / 2;
end;

function group(k: parity_t; r: row_t): index_t;
begin
  return 2 * r + k;
end;

function fold_links(m: members_t; s: shadow_t): links_t;
var
  result: links_t;
begin
  for l: link_t do
    result[l] := exists d: dest_t do m[d] & s[d] = l end;
  end;
  return result;
end;

function in_flight(i: index_t): boolean;
begin
  return (access != ACCESS_IDLE & access_index = i)
         | (fold.valid & fold.index = i)
         | (slot[parity(i)].valid & slot[parity(i)].row = row(i));
end;

startstate
begin
  for d: dest_t do
    shadow[d] := d % LINKS;
    sweep_vector[d] := false;
  end;
  for i: index_t do
    for d: dest_t do
      member[i][d] := (i + d) % 3 != 0;
    end;
    version[i] := false;
    bank[false][i] := fold_links(member[i], shadow);
    undefine bank[true][i];
    reference[i] := bank[false][i];
    latest[i] := bank[false][i];
  end;
  request := GROUPS;
  lookup.valid := false;
  undefine lookup.index;
  undefine lookup.bank;
  undefine lookup.expected;
  sweep_busy := false;
  position := 0;
  remaining := 0;
  access := ACCESS_IDLE;
  undefine access_index;
  fold.valid := false;
  undefine fold.refold;
  undefine fold.index;
  undefine fold.members;
  undefine fold.target;
  for k: parity_t do
    slot[k].valid := false;
    undefine slot[k].refold;
    undefine slot[k].row;
    undefine slot[k].data;
    undefine slot[k].target;
  end;
  picks := 0;
  sweeps := 0;
  commits := 0;
end;

ruleset
  next_request: request_t;
  update: update_t;
  update_dest: dest_t;
  commit: boolean;
  commit_index: index_t;
  commit_dest: dest_t
do
rule "core_clk cycle"
  (update = UPDATE_PICK -> picks < PICKS)
  & (update = UPDATE_SWEEP -> sweeps < SWEEPS)
  & (update = UPDATE_NONE -> update_dest = 0)
  & (commit -> (commits < COMMITS & access = ACCESS_IDLE))
  & (!commit -> (commit_index = 0 & commit_dest = 0)) ==>
var
  read_data: links_t;
  target: array [parity_t] of boolean;
  fires: array [parity_t] of boolean;
  flipped: array [parity_t] of boolean;
  written: array [parity_t] of index_t;
  bypass: boolean;
  next_lookup: lookup_t;
  fold_moves: boolean;
  fold_free: boolean;
  candidate: index_t;
  candidate_refold: boolean;
  issue: boolean;
  refold_ready: boolean;
  work: boolean;
  lap_ends: boolean;
  next_fold: fold_t;
  next_slot: array [parity_t] of slot_t;
  i: index_t;
  k: parity_t;
begin
  work := access != ACCESS_IDLE | sweep_busy;

  -- read the SRAM for the lookup, which wins its SRAM
  if lookup.valid then
    read_data := bank[lookup.bank][lookup.index];
    assert read_data = lookup.expected
           "lookup returned a set other than the latest flip before its version read";
  else
    undefine read_data;
  end;

  -- resolve each pending write and check its SRAM against the lookup
  for p: parity_t do
    next_slot[p] := slot[p];
    flipped[p] := false;
    if slot[p].valid then
      written[p] := group(p, slot[p].row);
      if BUG_EARLY_TARGET then
        target[p] := slot[p].target;
      else
        target[p] := !version[written[p]];
      end;
      fires[p] := !(lookup.valid & parity(lookup.index) = p & lookup.bank = target[p]);
      flipped[p] := fires[p] & !(BUG_ONE_FLIP & p = 1 & fires[0]);
    else
      undefine written[p];
      undefine target[p];
      fires[p] := false;
    end;
  end;

  -- read the version with the same-cycle flip bypassed
  if request != GROUPS then
    i := request;
    if BUG_BYPASS_PENDING then
      bypass := exists p: parity_t do slot[p].valid & written[p] = i end;
    else
      bypass := exists p: parity_t do flipped[p] & written[p] = i end;
    end;
    next_lookup.valid := true;
    next_lookup.index := i;
    next_lookup.bank := version[i];
    if bypass & !BUG_NO_BYPASS then
      next_lookup.bank := !version[i];
    end;
  else
    next_lookup.valid := false;
    undefine next_lookup.index;
    undefine next_lookup.bank;
    undefine next_lookup.expected;
  end;

  -- skip, fold into the slot of its parity, or stall
  fold_moves := false;
  if fold.valid then
    k := parity(fold.index);
    if !fold.refold & !(exists d: dest_t do fold.members[d] & sweep_vector[d] end) then
      fold_moves := true;
    elsif !slot[k].valid then
      fold_moves := true;
      if fold.refold then
        assert fold.members = member[fold.index]
               "refold read the member row before its commit wrote it";
      end;
      next_slot[k].valid := true;
      next_slot[k].refold := fold.refold;
      next_slot[k].row := row(fold.index);
      next_slot[k].data := fold_links(fold.members, shadow);
      if BUG_EARLY_TARGET then
        next_slot[k].target := fold.target;
      else
        undefine next_slot[k].target;
      end;
      latest[fold.index] := next_slot[k].data;
    end;
  end;
  fold_free := !fold.valid | fold_moves;

  -- issue a member read, the refold first
  issue := false;
  refold_ready := (access = ACCESS_REFOLD & !(BUG_LAP_WAITS_FOR_ACCESS & sweep_busy))
                  | (BUG_REFOLD_EARLY & commit);
  if refold_ready then
    if access = ACCESS_REFOLD then
      candidate := access_index;
    else
      candidate := commit_index;
    end;
    candidate_refold := true;
    issue := fold_free;
  elsif remaining > 0 then
    candidate := position;
    candidate_refold := false;
    issue := fold_free;
  else
    undefine candidate;
    undefine candidate_refold;
  end;
  -- A commit's member write takes the SRAM for its cycle, so the refold
  -- reads the row no earlier than the next cycle.
  if issue & commit & parity(commit_index) = parity(candidate)
     & !(BUG_REFOLD_EARLY & candidate_refold) then
    issue := false;
  end;
  if issue then
    next_fold.valid := true;
    next_fold.refold := candidate_refold;
    next_fold.index := candidate;
    next_fold.members := member[candidate];
    if BUG_EARLY_TARGET then
      next_fold.target := !version[candidate];
    else
      undefine next_fold.target;
    end;
  elsif fold_moves then
    next_fold.valid := false;
    undefine next_fold.refold;
    undefine next_fold.index;
    undefine next_fold.members;
    undefine next_fold.target;
  else
    next_fold := fold;
  end;

  -- write and flip at the edge, both halves together
  for p: parity_t do
    if fires[p] then
      i := written[p];
      bank[target[p]][i] := slot[p].data;
      if flipped[p] then
        version[i] := !version[i];
      end;
      reference[i] := slot[p].data;
      if slot[p].refold then
        assert bank[version[i]][i] = slot[p].data
               "member write acknowledged before its set is active";
        access := ACCESS_IDLE;
        undefine access_index;
      end;
      next_slot[p].valid := false;
      undefine next_slot[p].refold;
      undefine next_slot[p].row;
      undefine next_slot[p].data;
      undefine next_slot[p].target;
    end;
  end;
  slot := next_slot;

  -- expect the latest flip up to this edge
  if next_lookup.valid then
    next_lookup.expected := reference[next_lookup.index];
  end;
  lookup := next_lookup;
  request := next_request;

  -- advance the sequencer
  if issue then
    if candidate_refold then
      access := ACCESS_FLIP;
      access_index := candidate;
    else
      position := (position + 1) % GROUPS;
      remaining := remaining - 1;
    end;
  end;
  fold := next_fold;

  -- end the lap once its folds are written and flipped
  lap_ends := sweep_busy & remaining = 0
              & !(BUG_LAP_WAITS_FOR_ACCESS & access != ACCESS_IDLE)
              & !(fold.valid & !fold.refold)
              & forall p: parity_t do !slot[p].valid | slot[p].refold end;
  if lap_ends then
    sweep_busy := false;
    for d: dest_t do
      sweep_vector[d] := false;
    end;
  end;

  -- Pending work moves every cycle unless a lookup or a commit takes its
  -- SRAM. The starvation guard bounds the lookups.
  assert !work | issue | fold_moves | fires[0] | fires[1] | lap_ends | commit
         | exists p: parity_t do slot[p].valid & !fires[p] end
         "pipeline stalled with work pending";

  -- take the update message
  switch update
  case UPDATE_PICK:
    picks := picks + 1;
    shadow[update_dest] := (shadow[update_dest] + 1) % LINKS;
  case UPDATE_SWEEP:
    sweeps := sweeps + 1;
    sweep_vector[update_dest] := true;
    remaining := GROUPS;
    sweep_busy := true;
  else
  end;

  -- write the member row and queue its refold
  if commit then
    commits := commits + 1;
    member[commit_index][commit_dest] := !member[commit_index][commit_dest];
    if !(issue & candidate_refold) then
      access := ACCESS_REFOLD;
      access_index := commit_index;
    end;
  end;
end;
end;

invariant "newest fold is active"
  forall i: index_t do
    in_flight(i) | bank[version[i]][i] = latest[i]
  end;
