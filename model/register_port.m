-- Register port handshake across cfg_clk and core_clk

const
  -- deliberate faults, each breaks one property
  BUG_SHORT_CFG_RESET: false;
  BUG_RESET_RDATA: false;
  BUG_SHORT_FLAG: false;
  BUG_REPLAY: false;
  BUG_NO_ABORT: false;
  BUG_NO_FLUSH: false;
  BUG_RESET_ADDRESS: false;
  BUG_UNSYNCED_FLAG: false;

  TAGS: 3;
  RESETS: 2;
  FLAG_EDGES: 3;

type
  tag_t: 0..TAGS-1;
  data_t: 0..TAGS+1;
  reset_count_t: 0..RESETS;
  user_t: enum { USER_IDLE, USER_WAIT, USER_DONE };
  front_t: enum { FRONT_RESET, FRONT_FLUSH, FRONT_IDLE, FRONT_ISSUE, FRONT_DONE };
  core_t: enum { CORE_RESET, CORE_CLEAR, CORE_WAIT_LOW, CORE_IDLE, CORE_BUSY, CORE_ACK };

const
  ALL_ONES: TAGS;
  CLEARED: TAGS+1;

var
  -- bus master on cfg_clk
  user: user_t;
  user_tag: tag_t;
  next_tag: tag_t;
  reg_req: boolean;

  -- cfg_clk front end
  front: front_t;
  flush: 0..2;
  front_req: boolean;
  front_tag: tag_t;
  reg_ack: boolean;
  reg_rdata: data_t;
  ack_sync: array [1..2] of boolean;
  flag_sync: array [1..2] of boolean;

  -- core_clk side
  core: core_t;
  req_sync: array [1..2] of boolean;
  core_tag: tag_t;
  core_ack: boolean;
  core_rdata: data_t;
  core_flag: boolean;

  -- checker state
  flag_edges: 0..FLAG_EDGES;
  settle_edges: 0..2;
  issued: array [tag_t] of boolean;
  executed: array [tag_t] of boolean;
  core_resets: reset_count_t;
  cfg_resets: reset_count_t;

-- data returned by the core for an access
function data_of(t: tag_t): data_t;
begin
  return t;
end;

-- in-reset flag as one front-end register sees it
-- With BUG_UNSYNCED_FLAG each register also reads core_flag itself and can
-- miss a change made just before the edge. flag_sync[1] holds the value that
-- core_flag had at the previous edge.
function flag_seen(missed: boolean): boolean;
begin
  if !BUG_UNSYNCED_FLAG then
    return flag_sync[2];
  elsif missed then
    return flag_sync[1] | flag_sync[2];
  else
    return core_flag | flag_sync[2];
  end;
end;

-- reset the cfg domain
procedure reset_front();
begin
  front := FRONT_RESET;
  flush := 0;
  front_req := false;
  if BUG_RESET_ADDRESS then
    undefine front_tag;
  end;
  reg_ack := false;

  -- Clear reg_rdata and keep it between accesses when the front end reads
  -- the raw flag, because reg_ack can then rise without loading it.
  if BUG_UNSYNCED_FLAG then
    reg_rdata := CLEARED;
  else
    undefine reg_rdata;
  end;

  ack_sync[1] := false;
  ack_sync[2] := false;
  flag_sync[1] := false;
  flag_sync[2] := false;

  -- the master is in the same domain and drops its access
  user := USER_IDLE;
  reg_req := false;
  undefine user_tag;
end;

-- reset the core domain
procedure reset_core();
begin
  core := CORE_RESET;
  req_sync[1] := false;
  req_sync[2] := false;
  undefine core_tag;
  core_ack := false;
  core_flag := true;
  flag_edges := 0;
  settle_edges := 0;
  if BUG_RESET_RDATA then
    core_rdata := CLEARED;
  end;
end;

startstate
begin
  reset_front();
  reset_core();
  undefine front_tag;
  undefine core_rdata;
  next_tag := 0;
  for t: tag_t do
    issued[t] := false;
    executed[t] := false;
  end;
  core_resets := 0;
  cfg_resets := 0;
end;

-- assert a reset at any time
rule "core_rst_n falls"
  core_resets < RESETS ==>
begin
  core_resets := core_resets + 1;
  reset_core();
end;

rule "cfg_rst_n falls"
  cfg_resets < RESETS & front != FRONT_RESET ==>
begin
  cfg_resets := cfg_resets + 1;
  reset_front();
end;

-- The core clear (about 260 core cycles) spans many cfg_clk edges, so the
-- front end sees the flag and the request synchronizer settles before it ends.
rule "core_rst_n rises"
  core = CORE_RESET ==>
begin
  core := CORE_CLEAR;
  if BUG_SHORT_FLAG then
    core_flag := false;
  end;
end;

rule "core clear ends"
  core = CORE_CLEAR & (BUG_SHORT_FLAG | settle_edges = 2) ==>
begin
  core_flag := false;
  core := CORE_WAIT_LOW;
end;

-- The cfg reset lasts longer than the core access bound, so the core has
-- ended any access it captured and has seen the request low.
rule "cfg_rst_n rises"
  front = FRONT_RESET
  & !req_sync[1] & !req_sync[2]
  & (BUG_SHORT_CFG_RESET | (core != CORE_BUSY & core != CORE_ACK)) ==>
begin
  front := FRONT_FLUSH;
end;

-- one core_clk edge
ruleset finish: boolean do
rule "core_clk edge"
  core != CORE_RESET & (finish -> core = CORE_BUSY) ==>
var
  request: boolean;
begin
  request := req_sync[2];
  if core = CORE_CLEAR & flag_edges = FLAG_EDGES & settle_edges < 2 then
    settle_edges := settle_edges + 1;
  end;
  req_sync[2] := req_sync[1];
  req_sync[1] := front_req;

  switch core
  case CORE_WAIT_LOW:
    if !request then
      core := CORE_IDLE;
    end;

  case CORE_IDLE:
    if request then
      assert !isundefined(front_tag) "core captured an access that was never issued";
      assert issued[front_tag] "core captured an access that had already ended";
      assert !executed[front_tag] "core replayed an access";
      executed[front_tag] := true;
      core_tag := front_tag;
      core := CORE_BUSY;
    end;

  case CORE_BUSY:
    if finish then
      core_ack := true;
      core_rdata := data_of(core_tag);
      core := CORE_ACK;
    end;

  case CORE_ACK:
    if !request then
      core_ack := false;
      undefine core_rdata;
      undefine core_tag;
      core := CORE_IDLE;
    end;

  else
  end;
end;
end;

-- count cfg_clk edges that the front end spends in reset
rule "cfg_clk edge in reset"
  front = FRONT_RESET & core_flag & flag_edges < FLAG_EDGES ==>
begin
  flag_edges := flag_edges + 1;
end;

-- one cfg_clk edge, front end and master together
ruleset start: boolean; missed_state: boolean; missed_req: boolean;
        missed_tag: boolean; missed_ack: boolean; missed_rdata: boolean do
rule "cfg_clk edge"
  front != FRONT_RESET & (start -> (user = USER_IDLE & !reg_ack))
  & ((missed_state | missed_req | missed_tag | missed_ack | missed_rdata)
     -> (BUG_UNSYNCED_FLAG & core_flag != flag_sync[1])) ==>
var
  acknowledged: boolean;
  in_reset: boolean;
  state_flag: boolean;
  request_flag: boolean;
  tag_flag: boolean;
  ack_flag: boolean;
  rdata_flag: boolean;
  requested: boolean;
  completed: boolean;
begin
  acknowledged := ack_sync[2];
  in_reset := flag_sync[2];
  state_flag := flag_seen(missed_state);
  request_flag := flag_seen(missed_req);
  tag_flag := flag_seen(missed_tag);
  ack_flag := flag_seen(missed_ack);
  rdata_flag := flag_seen(missed_rdata);
  requested := reg_req;
  completed := reg_ack;
  ack_sync[2] := ack_sync[1];
  ack_sync[1] := core_ack;
  flag_sync[2] := flag_sync[1];
  flag_sync[1] := core_flag;
  if core_flag & flag_edges < FLAG_EDGES then
    flag_edges := flag_edges + 1;
  end;

  -- front end
  switch front
  case FRONT_FLUSH:
    if flush < 2 & !BUG_NO_FLUSH then
      flush := flush + 1;
    elsif !acknowledged then
      front := FRONT_IDLE;
    end;

  case FRONT_IDLE:
    if requested & !acknowledged then
      if !request_flag then
        front_req := true;
      end;
      if !tag_flag then
        front_tag := user_tag;
      end;
      if !state_flag then
        front := FRONT_ISSUE;
      end;
    end;

  case FRONT_ISSUE:
    if BUG_UNSYNCED_FLAG then
      -- each register ends the access on its own view of the flag
      if request_flag | acknowledged then
        front_req := false;
      end;
      if ack_flag | acknowledged then
        reg_ack := true;
      end;
      if rdata_flag then
        reg_rdata := ALL_ONES;
      elsif acknowledged then
        reg_rdata := core_rdata;
      end;
      if state_flag | acknowledged then
        front := FRONT_DONE;
      end;
    elsif in_reset & !BUG_NO_ABORT then
      front_req := false;
      if BUG_REPLAY then
        front := FRONT_IDLE;
      else
        reg_ack := true;
        reg_rdata := ALL_ONES;
        front := FRONT_DONE;
      end;
    elsif acknowledged then
      front_req := false;
      reg_ack := true;
      reg_rdata := core_rdata;
      front := FRONT_DONE;
    end;

  case FRONT_DONE:
    if !requested then
      reg_ack := false;
      if !BUG_UNSYNCED_FLAG then
        undefine reg_rdata;
      end;
      front := FRONT_IDLE;
    end;

  else
  end;

  -- master
  switch user
  case USER_IDLE:
    if start then
      user_tag := next_tag;
      next_tag := (next_tag + 1) % TAGS;
      issued[user_tag] := true;
      executed[user_tag] := false;
      reg_req := true;
      user := USER_WAIT;
    end;

  case USER_WAIT:
    if completed then
      assert reg_rdata = ALL_ONES
             | (reg_rdata = data_of(user_tag) & executed[user_tag])
             "access completed with the data of another access";
      issued[user_tag] := false;
      undefine user_tag;
      reg_req := false;
      user := USER_DONE;
    end;

  case USER_DONE:
    if !completed then
      user := USER_IDLE;
    end;
  end;
end;
end;

-- every access ends once the resets have stopped
liveness "access ends"
  user != USER_WAIT;
