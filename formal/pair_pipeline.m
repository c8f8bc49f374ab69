-- kvb pair pipeline

const
  BRANCHES: 2;
  PAIRS: 4;
  VTOKENS: 2;

  -- cycles, shortened from the design
  WINDOW: 4;         -- P x V window and grant spacing, 2 cycles a token
  SCORE: 4;          -- scores, one partial every 2 cycles
  DUAL: 2;           -- scores at dual issue, one partial a cycle
  SOFTMAX: 1;        -- last partial to block max
  ACCWORDS: 2;       -- accumulator words written by the end unit, one a cycle
  ENDDELAY: 1;       -- cycles from the holding register to the first write
  RESCALE: 2;        -- window cycle at which the rescale reads word 0
  KQUIET: 3;         -- no K word at ld_in for this many cycles before dual issue
  KHOLD: 3;          -- K beats held for this many cycles after dual issue

type
  branch_t: 0..BRANCHES-1;
  pair_id_t: 0..PAIRS-1;
  pair_count_t: 0..PAIRS;
  token_count_t: 0..VTOKENS;
  window_t: 0..WINDOW;
  score_count_t: 0..SCORE;
  word_t: 0..ACCWORDS-1;
  word_count_t: 0..ACCWORDS;
  gap_t: 0..WINDOW;
  quiet_t: 0..KQUIET;
  hold_t: 0..KHOLD;

  pair_t: record
    id: pair_id_t;
    branch: branch_t;
    first: boolean;
    last: boolean;
    dual: boolean;
    vready: token_count_t;
    previous: pair_id_t;    -- earlier pair of the same request and branch
  end;

  stage_t: record
    full: boolean;
    pair: pair_t;
    count: score_count_t;
  end;

  pv_stage_t: record
    full: boolean;
    pair: pair_t;
    cycle: window_t;
    token: token_count_t;
  end;

  end_stage_t: record
    full: boolean;
    pair: pair_t;
    word: word_count_t;
    delay: 0..ENDDELAY;
  end;

var
  phase: boolean;              -- true on write cycles of the KV banks

  -- pipeline
  score: stage_t;
  softmax: stage_t;
  waiting: stage_t;
  pv: pv_stage_t;
  holding: end_stage_t;
  grant_gap: gap_t;
  pv_gap: gap_t;

  -- running state of each branch, kept as the id of its writer
  m_state: array [branch_t] of pair_id_t;
  l_state: array [branch_t] of pair_id_t;
  acc: array [branch_t] of array [word_t] of pair_id_t;

  -- requests per branch
  open: array [branch_t] of boolean;
  last_pair: array [branch_t] of pair_id_t;
  next_pair: pair_count_t;
  results: pair_count_t;

  -- K fill at this slice
  k_quiet: quiet_t;
  k_hold: hold_t;
  k_buffer: 0..2;
  k_gap: 0..2;

-- helpers

function pv_busy(): boolean;
begin
  return score.full | softmax.full | waiting.full | pv.full;
end;

-- pairs granted that have not started their P x V window
function before_pv(): 0..3;
begin
  return (score.full ? 1 : 0) + (softmax.full ? 1 : 0) + (waiting.full ? 1 : 0);
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.full := false;
end;

-- Each rule is one clock cycle. The ruleset picks the inputs of the cycle:
-- whether the arbiter grants (and to which branch, at a last block or not,
-- with how many V tokens of the block already written), whether the next V
-- token of the oldest block is written, and whether a K word of another
-- block reaches this slice.

ruleset grant: 0..BRANCHES; last: boolean; vready: token_count_t;
        v_write: boolean; k_word: boolean do
  rule "cycle"
    (grant = BRANCHES -> (!last & vready = 0))
  ==>
  var
    p: pair_t;
    dual_read: boolean;
    k_read: boolean;
    k_write: boolean;
    strobe: boolean;
    b: branch_t;
    moved: boolean;
    starved: boolean;
    m_used: pair_id_t;
  begin
    k_read := false;
    strobe := false;
    moved := false;
    starved := (waiting.full & waiting.pair.vready < VTOKENS)
             | (pv.full & pv.pair.vready < VTOKENS);

    -- P x V window, stalled while its next V token is unwritten
    if pv.full then
      b := pv.pair.branch;
      if pv.cycle % 2 = 0 & pv.cycle < WINDOW & pv.token >= pv.pair.vready then
        -- stall
      elsif pv.cycle < WINDOW then
        moved := true;
        if pv.cycle % 2 = 0 then
          strobe := true;
          pv.token := pv.token + 1;

          -- probabilities use the max that travels with the pair
          m_used := pv.pair.id;
          if m_used != pv.pair.id then
            error "probability formed with the max of another pair";
          endif;
        endif;
        if !pv.pair.first & pv.cycle >= RESCALE & pv.cycle < RESCALE + ACCWORDS then
          if isundefined(acc[b][pv.cycle - RESCALE]) then
            error "rescale read an accumulator word that the earlier pair had not written";
          elsif acc[b][pv.cycle - RESCALE] != pv.pair.previous then
            error "rescale read an accumulator word that the earlier pair had not written";
          endif;
        endif;
        pv.cycle := pv.cycle + 1;
      else
        -- window end: sums to the holding register, l updated
        moved := true;
        if holding.full then
          error "holding register still busy at the end of the next window";
        endif;
        if !pv.pair.first then
          if isundefined(l_state[b]) then
            error "l read before the earlier pair wrote it";
          elsif l_state[b] != pv.pair.previous then
            error "l read from another pair than the earlier one of its request";
          endif;
        endif;
        l_state[b] := pv.pair.id;
        holding.full := true;
        holding.pair := pv.pair;
        holding.word := 0;
        holding.delay := ENDDELAY;
        undefine pv;
        pv.full := false;
      endif;
    endif;

    -- End unit writes the accumulators or forms the result. It comes after
    -- the window so that a read in the cycle of a write sees the old word.
    if holding.full & holding.delay > 0 then
      moved := true;
      holding.delay := holding.delay - 1;
    elsif holding.full then
      moved := true;
      b := holding.pair.branch;
      if holding.pair.last then
        holding.word := ACCWORDS;
      else
        acc[b][holding.word] := holding.pair.id;
        holding.word := holding.word + 1;
      endif;
      if holding.word = ACCWORDS then
        if holding.pair.last then
          results := results + 1;
        endif;
        undefine holding;
        holding.full := false;
      endif;
    endif;

    -- start the next window at once when allowed
    if !pv.full & waiting.full & pv_gap = WINDOW then
      moved := true;
      pv.full := true;
      pv.pair := waiting.pair;
      pv.cycle := 0;
      pv.token := 0;
      pv_gap := 0;
      clear_stage(waiting);
    endif;

    -- block max and the new running max
    if softmax.full & !waiting.full then
      moved := true;
      if softmax.count = 0 then
        b := softmax.pair.branch;
        if !softmax.pair.first then
          if isundefined(m_state[b]) then
            error "m read before the earlier pair wrote it";
          elsif m_state[b] != softmax.pair.previous then
            error "m read from another pair than the earlier one of its request";
          endif;
        endif;
        m_state[b] := softmax.pair.id;
        waiting := softmax;
        clear_stage(softmax);
      else
        softmax.count := softmax.count - 1;
      endif;
    endif;

    -- scores read one K word every 2 cycles, or every cycle at dual issue
    if score.full then
      if score.pair.dual then
        k_read := true;
        if strobe then
          error "P x V strobe while dual issue uses its multipliers";
        endif;
      elsif !phase then
        k_read := true;
      endif;
      moved := true;
      score.count := score.count - 1;
      if score.count = 0 then
        if softmax.full then
          error "softmax busy when scores end";
        endif;
        softmax := score;
        softmax.count := SOFTMAX;
        clear_stage(score);
      endif;
    endif;

    -- K fill writes from its two-entry buffer on write cycles
    k_write := phase & k_buffer > 0;
    if k_write & k_read then
      error "K bank written during a dual-issue read";
    endif;
    if k_write then
      k_buffer := k_buffer - 1;
    endif;
    if k_word & k_hold = 0 & k_gap = 2 then
      if k_buffer = 2 then
        error "K write buffer overflow";
      endif;
      k_buffer := k_buffer + 1;
      k_gap := 0;
      k_quiet := 0;
    else
      if k_gap < 2 then
        k_gap := k_gap + 1;
      endif;
      if k_quiet < KQUIET then
        k_quiet := k_quiet + 1;
      endif;
    endif;
    if k_hold > 0 then
      k_hold := k_hold - 1;
    endif;

    -- V token of the oldest block that is still filling
    if v_write then
      if waiting.full & waiting.pair.vready < VTOKENS then
        waiting.pair.vready := waiting.pair.vready + 1;
      elsif pv.full & pv.pair.vready < VTOKENS then
        pv.pair.vready := pv.pair.vready + 1;
      endif;
    endif;

    -- Grant, with dual issue when P x V is idle and the K port is quiet.
    -- Grant only while at most one pair waits for its window, because a V
    -- stall otherwise backs the pairs up into the softmax.
    if grant < BRANCHES & !score.full & grant_gap = WINDOW & next_pair < PAIRS
       & before_pv() <= 1 then
      b := grant;
      p.id := next_pair;
      p.branch := b;
      p.first := !open[b];
      p.last := last;
      p.vready := vready;
      if open[b] then
        p.previous := last_pair[b];
      else
        undefine p.previous;
      endif;
      p.dual := !pv_busy() & !holding.full & k_quiet = KQUIET;
      if p.dual then
        k_hold := KHOLD;
      endif;
      score.full := true;
      score.pair := p;
      if p.dual then
        score.count := DUAL;
      else
        score.count := SCORE;
      endif;
      moved := true;
      grant_gap := 0;
      next_pair := next_pair + 1;
      open[b] := !last;
      last_pair[b] := p.id;
    elsif grant_gap < WINDOW then
      grant_gap := grant_gap + 1;
    endif;

    if pv_gap < WINDOW then
      moved := true;
      pv_gap := pv_gap + 1;
    endif;
    phase := !phase;

    -- A pipeline that holds a pair and does not move, although every V
    -- token it waits for is written, is deadlocked.
    if !moved & !starved & (pv_busy() | holding.full) then
      error "deadlock: the pipeline stopped with every V token written";
    endif;
  end;
endruleset;

startstate "reset"
  phase := false;
  clear_stage(score);
  clear_stage(softmax);
  clear_stage(waiting);
  undefine pv;
  pv.full := false;
  undefine holding;
  holding.full := false;
  grant_gap := WINDOW;
  pv_gap := WINDOW;
  undefine m_state;
  undefine l_state;
  undefine acc;
  for b: branch_t do
    open[b] := false;
  endfor;
  undefine last_pair;
  next_pair := 0;
  results := 0;
  k_quiet := KQUIET;
  k_hold := 0;
  k_buffer := 0;
  k_gap := 2;
endstartstate;
