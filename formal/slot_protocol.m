-- kvb slot protocol

const
  SLOTS: 2;
  BRANCHES: 2;
  SETS: 2;
  VTOKENS: 2;
  CREDITS: 1;
  FILLQ: 2;
  REQUESTS: 2;
  MAXBLOCKS: 2;
  RESETS: 1;
  MALFORMED: 1;

  -- a block is one K beat and then one beat per V token
  LASTBEAT: VTOKENS;
  JUNK: 2 * SLOTS;

type
  slot_t: 0..SLOTS-1;
  slot_ref_t: 0..SLOTS;
  branch_t: 0..BRANCHES-1;
  set_t: 0..SETS-1;
  token_t: 0..VTOKENS-1;
  vcount_t: 0..VTOKENS;
  beat_t: 0..LASTBEAT;
  request_t: 0..REQUESTS-1;
  request_count_t: 0..REQUESTS;
  block_count_t: 0..MAXBLOCKS;
  mask_code_t: 0..3;
  ord_t: 0..3;
  readers_t: 0..2;
  credit_t: 0..CREDITS;
  fillq_index_t: 0..FILLQ-1;
  fillq_count_t: 0..FILLQ;
  env_fill_index_t: 0..FILLQ+1;
  env_fill_count_t: 0..FILLQ+2;

  -- fill data is the block identity, slot * 2 + generation, or JUNK
  block_t: 0..JUNK-1;
  data_t: 0..JUNK;

  mask_t: array [branch_t] of boolean;
  slot_state_t: enum { FREE, KFILL, KDONE, FILLED };

  slot_entry_t: record
    state: slot_state_t;
    vcount: vcount_t;
    pending: mask_t;
    last: mask_t;
    qset: set_t;
    readers: readers_t;
    gen: boolean;
    block: block_t;
    request: request_t;
    ord: array [branch_t] of ord_t;
  end;

  pair_t: record
    full: boolean;
    read: boolean;
    slot: slot_t;
    branch: branch_t;
    qset: set_t;
    last: boolean;
    token: vcount_t;
    gen: boolean;
    block: block_t;
    request: request_t;
    ord: ord_t;
  end;

  query_entry_t: record
    valid: boolean;
    busy: boolean;
    request: request_t;
  end;

  fill_target_t: record
    slot: slot_t;
    discard: boolean;
    gen: boolean;
  end;

  result_t: record
    branch: branch_t;
    request: request_t;
  end;

  plan_t: record
    branches: mask_code_t;
    qset: set_t;
  end;

  offer_t: record
    valid: boolean;
    malformed: boolean;
    slot: slot_t;
    mask: mask_t;
    last: mask_t;
    resident: boolean;
    qset: set_t;
    block: block_t;
    request: request_t;
  end;

var
  -- slot table and bank contents
  slot: array [slot_t] of slot_entry_t;
  age: array [slot_t] of array [slot_t] of boolean;
  kdata: array [slot_t] of data_t;
  vdata: array [slot_t] of array [token_t] of data_t;

  -- fill targets in descriptor order
  fillq: array [fillq_index_t] of fill_target_t;
  fillq_count: fillq_count_t;
  kv_count: beat_t;
  kv_align: boolean;

  -- query entries
  query: array [set_t] of array [branch_t] of query_entry_t;
  q_count: 0..1;
  q_set: set_t;
  q_branch: branch_t;
  q_align: boolean;

  -- pairs and results
  score: pair_t;
  pv: pair_t;
  credits: credit_t;
  results: array [0..CREDITS-1] of result_t;
  result_count: 0..CREDITS;

  -- ordinals per branch
  accepted_ord: array [branch_t] of ord_t;
  granted_ord: array [branch_t] of ord_t;
  finished_ord: array [branch_t] of ord_t;

  -- requests
  plan: array [request_t] of plan_t;
  outstanding: array [request_t] of mask_t;
  resets_left: 0..RESETS;
  malformed_left: 0..MALFORMED;

  -- descriptor source
  d_request: request_count_t;
  d_closed: mask_t;
  d_blocks: block_count_t;
  offer: offer_t;
  env_resident_ok: array [slot_t] of boolean;
  env_gen: array [slot_t] of boolean;

  -- fill source
  env_fill: array [env_fill_index_t] of data_t;
  env_fill_count: env_fill_count_t;
  kv_pos: beat_t;
  kv_tail: boolean;

  -- query source
  q_request: request_count_t;
  q_next_branch: branch_t;
  q_pos: 0..1;
  q_tail: boolean;
  q_tail_request: request_t;

-- helpers

function has_bit(code: mask_code_t; b: branch_t): boolean;
var
  value: mask_code_t;
begin
  value := code;
  for i: branch_t do
    if i < b then
      value := value / 2;
    endif;
  endfor;
  return value % 2 = 1;
end;

function block_of(s: slot_t; gen: boolean): block_t;
begin
  return s * 2 + (gen ? 1 : 0);
end;

-- oldest slot on which branch b is pending, SLOTS if none
function head(b: branch_t): slot_ref_t;
var
  found: slot_ref_t;
begin
  found := SLOTS;
  for s: slot_t do
    if slot[s].state != FREE & slot[s].pending[b] then
      if found = SLOTS then
        found := s;
      elsif age[s][found] then
        found := s;
      endif;
    endif;
  endfor;
  return found;
end;

function no_pending(s: slot_t): boolean;
begin
  return forall b: branch_t do !slot[s].pending[b] endforall;
end;

-- a pair of an older descriptor may still read slot s
function foreign_reader(s: slot_t; gen: boolean): boolean;
begin
  return (score.full & score.slot = s & score.gen != gen)
       | (pv.full & pv.slot = s & pv.gen != gen);
end;

-- a pair of request r may still read query entry (qs, b)
function query_reader(qs: set_t; b: branch_t; r: request_t): boolean;
begin
  return (score.full & !score.read & score.qset = qs & score.branch = b
          & score.request = r)
       | (exists s: slot_t do
            slot[s].state != FREE & slot[s].pending[b] & slot[s].qset = qs
            & slot[s].request = r
          endexists);
end;

-- branch whose query the source sends next
function query_source_branch(): branch_t;
var
  found: branch_t;
begin
  found := q_next_branch;
  if !has_bit(plan[q_request].branches, found) then
    for i: branch_t do
      if i > q_next_branch & has_bit(plan[q_request].branches, i)
         & found = q_next_branch then
        found := i;
      endif;
    endfor;
  endif;
  return found;
end;

-- a descriptor that fits the plan of the request being described
function legal_descriptor(s: slot_t; mask_code: mask_code_t;
                          last_code: mask_code_t; resident: boolean): boolean;
var
  branches: mask_code_t;
  closes: boolean;
begin
  if resident & !env_resident_ok[s] then
    return false;
  endif;
  branches := plan[d_request].branches;
  closes := true;
  for b: branch_t do
    if has_bit(mask_code, b) & (!has_bit(branches, b) | d_closed[b]) then
      return false;
    endif;
    if has_bit(last_code, b) & !has_bit(mask_code, b) then
      return false;
    endif;
    if has_bit(branches, b) & !d_closed[b] & !has_bit(last_code, b) then
      closes := false;
    endif;
  endfor;
  return closes | d_blocks < MAXBLOCKS - 1;
end;

function closes_request(last_code: mask_code_t): boolean;
begin
  return forall b: branch_t do
    has_bit(plan[d_request].branches, b) -> (d_closed[b] | has_bit(last_code, b))
  endforall;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].vcount;
  undefine slot[s].pending;
  undefine slot[s].last;
  undefine slot[s].qset;
  undefine slot[s].block;
  undefine slot[s].request;
  undefine slot[s].ord;
  slot[s].readers := 0;
  for t: slot_t do
    age[s][t] := false;
    age[t][s] := false;
  endfor;
end;

procedure clear_pair(var p: pair_t);
begin
  undefine p;
  p.full := false;
end;

-- the request field keeps the query last loaded
procedure release_query(qs: set_t; b: branch_t);
begin
  query[qs][b].valid := false;
  query[qs][b].busy := false;
end;

procedure clear_offer();
begin
  undefine offer;
  offer.valid := false;
end;

-- core state after rst_n; bank contents survive
procedure core_reset();
begin
  for s: slot_t do
    clear_slot(s);
    slot[s].gen := false;
  endfor;
  undefine fillq;
  fillq_count := 0;
  kv_count := 0;
  kv_align := true;
  for qs: set_t do
    for b: branch_t do
      release_query(qs, b);
      undefine query[qs][b].request;
    endfor;
  endfor;
  q_count := 0;
  undefine q_set;
  undefine q_branch;
  q_align := true;
  clear_pair(score);
  clear_pair(pv);
  credits := CREDITS;
  undefine results;
  result_count := 0;
  for b: branch_t do
    accepted_ord[b] := 0;
    granted_ord[b] := 0;
    finished_ord[b] := 0;
  endfor;
end;

procedure next_descriptor_request();
begin
  d_request := d_request + 1;
  for b: branch_t do
    d_closed[b] := false;
  endfor;
  d_blocks := 0;
end;

procedure push_env_fill(value: data_t);
begin
  env_fill[env_fill_count] := value;
  env_fill_count := env_fill_count + 1;
end;

procedure pop_env_fill();
begin
  for i: env_fill_index_t do
    if i + 1 < env_fill_count then
      env_fill[i] := env_fill[i + 1];
    endif;
  endfor;
  env_fill_count := env_fill_count - 1;
  undefine env_fill[env_fill_count];
end;

procedure pop_fillq();
begin
  for i: fillq_index_t do
    if i + 1 < fillq_count then
      fillq[i] := fillq[i + 1];
    endif;
  endfor;
  fillq_count := fillq_count - 1;
  undefine fillq[fillq_count];
end;

procedure write_fill(s: slot_t; gen: boolean; position: beat_t; value: data_t);
begin
  if foreign_reader(s, gen) then
    error "ownership: fill writes a slot that a pair may still read";
  endif;
  if position = 0 then
    if slot[s].state != KFILL then
      error "K beat for a slot that is not K filling";
    endif;
    kdata[s] := value;
    slot[s].state := KDONE;
  else
    if slot[s].state != KDONE then
      error "V beat for a slot that is not K complete";
    endif;
    vdata[s][position - 1] := value;
    slot[s].vcount := slot[s].vcount + 1;
    if position = LASTBEAT then
      slot[s].state := FILLED;
    endif;
  endif;
end;

procedure free_if_done(s: slot_t);
begin
  if no_pending(s) & slot[s].readers = 0 then
    if slot[s].state != FILLED then
      error "slot freed before its fill completed";
    endif;
    clear_slot(s);
  endif;
end;

procedure start_pv();
begin
  pv := score;
  pv.token := 0;
  clear_pair(score);
end;

-- start

startstate "power-up reset"
  core_reset();
  undefine kdata;
  undefine vdata;
  undefine plan;
  for r: request_t do
    for b: branch_t do
      outstanding[r][b] := false;
    endfor;
  endfor;
  resets_left := RESETS;
  malformed_left := MALFORMED;
  d_request := 0;
  for b: branch_t do
    d_closed[b] := false;
  endfor;
  d_blocks := 0;
  clear_offer();
  for s: slot_t do
    env_resident_ok[s] := false;
    env_gen[s] := false;
  endfor;
  undefine env_fill;
  env_fill_count := 0;
  kv_pos := 0;
  kv_tail := false;
  q_request := 0;
  q_next_branch := 0;
  q_pos := 0;
  q_tail := false;
  undefine q_tail_request;
endstartstate;

-- source: request plans

-- Every request uses both branches, and request 0 uses set 0 because the
-- two sets are symmetric.
ruleset code: 3..3; qs: set_t do
  rule "plan request"
    ((d_request < REQUESTS & isundefined(plan[d_request].branches))
     | (q_request < REQUESTS & isundefined(plan[q_request].branches)))
    & (qs = 0 | isundefined(plan[0].branches) = false)
  ==>
  var
    r: request_t;
  begin
    if d_request < REQUESTS & isundefined(plan[d_request].branches) then
      r := d_request;
    else
      r := q_request;
    endif;
    plan[r].branches := code;
    plan[r].qset := qs;
    for b: branch_t do
      outstanding[r][b] := has_bit(code, b);
    endfor;
  end;
endruleset;

-- source: descriptors

ruleset s: slot_t; mask_code: 1..3; last_code: 0..3; resident: boolean do
  rule "offer descriptor"
    !offer.valid & d_request < REQUESTS & !isundefined(plan[d_request].branches)
    & legal_descriptor(s, mask_code, last_code, resident)
  ==>
  var
    closes: boolean;
  begin
    closes := closes_request(last_code);
    offer.valid := true;
    offer.malformed := false;
    offer.slot := s;
    offer.resident := resident;
    offer.qset := plan[d_request].qset;
    offer.request := d_request;
    for b: branch_t do
      offer.mask[b] := has_bit(mask_code, b);
      offer.last[b] := has_bit(last_code, b);
      if offer.last[b] then
        d_closed[b] := true;
      endif;
    endfor;

    if !resident then
      env_gen[s] := !env_gen[s];
      env_resident_ok[s] := true;
      push_env_fill(block_of(s, env_gen[s]));
    endif;
    offer.block := block_of(s, env_gen[s]);

    d_blocks := d_blocks + 1;
    if closes then
      next_descriptor_request();
    endif;
  end;
endruleset;

ruleset s: slot_t do
  rule "offer malformed descriptor"
    !offer.valid & malformed_left > 0
  ==>
  begin
    malformed_left := malformed_left - 1;
    offer.valid := true;
    offer.malformed := true;
    offer.slot := s;
    offer.resident := false;
    push_env_fill(JUNK);
  end;
endruleset;

-- core: descriptor acceptance

rule "accept malformed descriptor"
  offer.valid & offer.malformed & fillq_count < FILLQ
==>
begin
  fillq[fillq_count].discard := true;
  fillq_count := fillq_count + 1;
  clear_offer();
end;

rule "accept descriptor"
  offer.valid & !offer.malformed & slot[offer.slot].state = FREE
  & (offer.resident | fillq_count < FILLQ)
==>
var
  s: slot_t;
begin
  s := offer.slot;
  for t: slot_t do
    age[t][s] := t != s & slot[t].state != FREE;
    age[s][t] := false;
  endfor;
  slot[s].pending := offer.mask;
  slot[s].last := offer.last;
  slot[s].qset := offer.qset;
  slot[s].readers := 0;
  slot[s].gen := !slot[s].gen;
  slot[s].block := offer.block;
  slot[s].request := offer.request;
  for b: branch_t do
    if offer.mask[b] then
      slot[s].ord[b] := accepted_ord[b];
      accepted_ord[b] := (accepted_ord[b] + 1) % 4;
    endif;
  endfor;

  if offer.resident then
    slot[s].state := FILLED;
    slot[s].vcount := VTOKENS;
  else
    slot[s].state := KFILL;
    slot[s].vcount := 0;
    fillq[fillq_count].slot := s;
    fillq[fillq_count].discard := false;
    fillq[fillq_count].gen := slot[s].gen;
    fillq_count := fillq_count + 1;
  endif;
  clear_offer();
end;

-- fill stream

rule "fill beat"
  env_fill_count > 0
  & ((kv_align & (kv_pos != 0 | kv_tail)) | fillq_count > 0)
==>
var
  value: data_t;
  flag: boolean;
  position: beat_t;
begin
  value := env_fill[0];
  flag := kv_pos = 0 & !kv_tail;

  -- advance the source
  if kv_pos = LASTBEAT then
    kv_pos := 0;
    pop_env_fill();
    kv_tail := false;
  else
    kv_pos := kv_pos + 1;
  endif;

  -- drop beats until the first-beat flag
  if !kv_align | flag then
    kv_align := false;
    position := kv_count;
    if kv_count = LASTBEAT then
      kv_count := 0;
    else
      kv_count := kv_count + 1;
    endif;
    if !fillq[0].discard then
      write_fill(fillq[0].slot, fillq[0].gen, position, value);
    endif;
    if position = LASTBEAT then
      pop_fillq();
    endif;
  endif;
end;

-- query stream

procedure receive_query_beat(flag: boolean; request: request_t;
                             qs: set_t; b: branch_t);
begin
  -- drop beats until the first-beat flag
  if q_align & !flag then
    q_align := true;
  elsif q_count = 0 then
    q_align := false;
    if query[qs][b].busy then
      error "query for a busy entry was accepted";
    endif;
    if !isundefined(query[qs][b].request) then
      if query_reader(qs, b, query[qs][b].request) then
        error "ownership: query load overwrites an entry that a pair may still read";
      endif;
    endif;
    q_set := qs;
    q_branch := b;
    query[qs][b].busy := true;
    query[qs][b].valid := false;
    undefine query[qs][b].request;
    q_count := 1;
  else
    if !query[q_set][q_branch].busy | query[q_set][q_branch].valid then
      error "last query beat for an entry that is not loading";
    endif;
    query[q_set][q_branch].request := request;
    query[q_set][q_branch].valid := true;
    q_count := 0;
    undefine q_set;
    undefine q_branch;
  endif;
end;

procedure next_query_branch(b: branch_t);
var
  found: boolean;
begin
  q_pos := 0;
  found := false;
  for i: branch_t do
    if !found & i > b & has_bit(plan[q_request].branches, i) then
      q_next_branch := i;
      found := true;
    endif;
  endfor;
  if !found then
    q_request := q_request + 1;
    q_next_branch := 0;
  endif;
end;

-- Send a whole query in one step once no reset can cut it. Only a reset
-- can observe a query between its beats.
rule "query beat"
  q_tail
  | (q_request < REQUESTS & !isundefined(plan[q_request].branches)
     & (q_pos = 1
        | !query[plan[q_request].qset][query_source_branch()].busy))
==>
var
  request: request_t;
  qs: set_t;
  b: branch_t;
begin
  if q_tail then
    receive_query_beat(false, q_tail_request, 0, 0);
    q_tail := false;
    undefine q_tail_request;
  else
    request := q_request;
    qs := plan[q_request].qset;
    b := query_source_branch();
    if q_pos = 0 then
      receive_query_beat(true, request, qs, b);
      q_pos := 1;
      if resets_left = 0 then
        receive_query_beat(false, request, qs, b);
        next_query_branch(b);
      endif;
    else
      receive_query_beat(false, request, qs, b);
      next_query_branch(b);
    endif;
  endif;
end;

-- arbiter, any order between branches

ruleset b: branch_t do
  rule "grant"
    !score.full & head(b) != SLOTS
    & (slot[head(b)].state = KDONE | slot[head(b)].state = FILLED)
    & query[slot[head(b)].qset][b].valid
    & (!slot[head(b)].last[b] | credits > 0)
  ==>
  var
    s: slot_t;
  begin
    s := head(b);
    if slot[s].ord[b] != granted_ord[b] then
      error "order: pair granted out of descriptor order";
    endif;
    granted_ord[b] := (granted_ord[b] + 1) % 4;
    score.full := true;
    score.read := false;
    score.slot := s;
    score.branch := b;
    score.qset := slot[s].qset;
    score.last := slot[s].last[b];
    score.gen := slot[s].gen;
    score.block := slot[s].block;
    score.request := slot[s].request;
    score.ord := slot[s].ord[b];
    slot[s].pending[b] := false;
    slot[s].readers := slot[s].readers + 1;
    if score.last then
      credits := credits - 1;
      query[score.qset][b].valid := false;
    endif;
  end;
endruleset;

-- scores read K and the query

rule "score"
  score.full & !score.read
==>
var
  s: slot_t;
begin
  s := score.slot;
  if slot[s].state != KDONE & slot[s].state != FILLED then
    error "scores on a slot that is not K complete";
  endif;
  if isundefined(kdata[s]) then
    error "data: K read before its write";
  elsif kdata[s] != score.block then
    error "data: pair read K of another block";
  endif;
  if isundefined(query[score.qset][score.branch].request) then
    error "data: query read before it was loaded";
  elsif query[score.qset][score.branch].request != score.request then
    error "data: pair read the query of another request";
  endif;
  score.read := true;
  if score.last then
    release_query(score.qset, score.branch);
  endif;
  if !pv.full then
    start_pv();
  endif;
end;

rule "start P x V"
  score.full & score.read & !pv.full
==>
begin
  start_pv();
end;

-- V interlock, then the end of the pair

rule "read V"
  pv.full
  & (slot[pv.slot].state = KDONE | slot[pv.slot].state = FILLED)
  & slot[pv.slot].vcount > pv.token
==>
var
  s: slot_t;
  b: branch_t;
begin
  s := pv.slot;
  b := pv.branch;
  for t: token_t do
    if t >= pv.token & t < slot[s].vcount then
      if isundefined(vdata[s][t]) then
        error "data: V read before its write";
      elsif vdata[s][t] != pv.block then
        error "data: pair read V of another block";
      endif;
    endif;
  endfor;
  pv.token := slot[s].vcount;

  if pv.token = VTOKENS then
    if pv.ord != finished_ord[b] then
      error "order: pair finished out of order";
    endif;
    finished_ord[b] := (finished_ord[b] + 1) % 4;
    slot[s].readers := slot[s].readers - 1;
    if pv.last then
      if result_count = CREDITS then
        error "result queue overflow";
      endif;
      results[result_count].branch := b;
      results[result_count].request := pv.request;
      result_count := result_count + 1;
    endif;
    free_if_done(s);
    clear_pair(pv);
  endif;
end;

-- egress, under any out_tready pattern

rule "send result"
  result_count > 0
==>
var
  r: request_t;
  b: branch_t;
begin
  r := results[0].request;
  b := results[0].branch;
  if !outstanding[r][b] then
    error "order: result for a branch that owes none";
  endif;
  for earlier: request_t do
    if earlier < r & outstanding[earlier][b] then
      error "order: results of a branch out of request order";
    endif;
  endfor;
  outstanding[r][b] := false;
  for i: 0..CREDITS-1 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    endif;
  endfor;
  result_count := result_count - 1;
  undefine results[result_count];
  credits := credits + 1;
end;

-- core reset at any point

rule "core reset"
  resets_left > 0
==>
var
  next_request: request_count_t;
  touched: request_count_t;
begin
  resets_left := resets_left - 1;
  core_reset();

  -- abandon every request that either stream has started
  next_request := d_request;
  if d_request < REQUESTS & (d_blocks > 0 | offer.valid) then
    next_request := d_request + 1;
  endif;
  touched := q_request;
  if q_request < REQUESTS & (q_pos > 0 | q_next_branch > 0) then
    touched := q_request + 1;
  endif;
  if touched > next_request then
    next_request := touched;
  endif;
  for r: request_t do
    if r < next_request then
      for b: branch_t do
        outstanding[r][b] := false;
      endfor;
    endif;
  endfor;

  -- restart the descriptor source; no slot is resident after a reset
  clear_offer();
  d_request := next_request;
  for b: branch_t do
    d_closed[b] := false;
  endfor;
  d_blocks := 0;
  for s: slot_t do
    env_resident_ok[s] := false;
  endfor;

  -- a cut fill block ends on the stream and nothing queued follows
  if kv_pos > 0 then
    for i: env_fill_index_t do
      if i > 0 then
        undefine env_fill[i];
      endif;
    endfor;
    env_fill_count := 1;
    kv_tail := true;
  else
    undefine env_fill;
    env_fill_count := 0;
  endif;

  -- a cut query ends on the stream
  if q_pos > 0 then
    q_tail := true;
    q_tail_request := q_request;
  endif;
  q_request := next_request;
  q_next_branch := 0;
  q_pos := 0;
end;

-- every request that was sent in full has its results

rule "done"
  d_request = REQUESTS & q_request = REQUESTS & !offer.valid & !q_tail
  & env_fill_count = 0 & fillq_count = 0 & result_count = 0
  & !score.full & !pv.full
  & (forall s: slot_t do slot[s].state = FREE endforall)
  & (forall r: request_t do
       forall b: branch_t do !outstanding[r][b] endforall
     endforall)
==>
begin
end;

invariant "credits match held results"
  credits + result_count
    + (score.full & score.last ? 1 : 0)
    + (pv.full & pv.last ? 1 : 0) = CREDITS;

invariant "a free slot has no readers"
  forall s: slot_t do
    slot[s].state = FREE -> slot[s].readers = 0
  endforall;
