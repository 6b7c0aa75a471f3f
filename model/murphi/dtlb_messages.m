-- ----------------------------------------------------------------------------
-- dtlb_messages.m   Translation and APB message-level model
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Parameters
-- ============================================================================

const
  PIPES              : 2;
  PAGES              : 2;
  ASIDS              : 2;
  L1_SIZE            : 2;
  L2_WAYS            : 2;
  MQ_SIZE            : 2;
  WALKS              : 2;

  LATE_CHANGE        : true;
  DOK_NOT_WRITABLE   : true;
  FAULT_ON_WRITE     : false;
  L2_FILL_BY_MATCH   : true;
  MERGE_HOLDS_NOTICE : true;
  DROP_UNMATCHED     : true;
  WALKER_DRAINS      : true;
  DONE_FOR_APB_OPS   : false;
  BUSY_UNTIL_REQ_LOW : true;
  APB_HOLD_NO_RESET  : true;
  CLK_PER_PCLK       : 3;

-- ============================================================================
-- Types
-- ============================================================================

type
  pipe_t   : scalarset(PIPES);
  page_t   : 0..PAGES-1;
  asid_t   : 0..ASIDS-1;
  l1_t     : 0..L1_SIZE-1;
  way_t    : 0..L2_WAYS-1;
  mq_t     : 0..MQ_SIZE-1;
  walks_t  : 0..WALKS;
  count_t  : 0..PIPES;
  kind_t   : 0..4;

  -- covered by the running op, or by a completed one
  mark_t   : enum { FRESH, CUR, PREV };

  xlat_t   : record
               page  : page_t;
               asid  : asid_t;
               dok   : boolean;
               mark  : mark_t;
             end;

  slot_t   : record
               valid : boolean;
               x     : xlat_t;
             end;

  ptt_t    : record
               valid : boolean;
               link  : l1_t;
               x     : xlat_t;
             end;

  ls_state_t  : enum { LS_IDLE, LS_PIPE, LS_NOTICE, LS_RETRY };
  result_t    : enum { R_PTT, R_L1, R_MERGE, R_ALLOC, R_REPLAY };

  ls_t     : record
               state    : ls_state_t;
               page     : page_t;
               store    : boolean;
               asid     : asid_t;
               result   : result_t;
               x        : xlat_t;
               link     : l1_t;
               entry    : mq_t;
               norefill : boolean;
             end;

  mq_state_t  : enum { MQ_FREE, MQ_ALLOC, MQ_LOOKUP, MQ_WALK, MQ_DONE };

  mq_entry_t  : record
                  state   : mq_state_t;
                  page    : page_t;
                  asid    : asid_t;
                  store   : boolean;
                  drop    : boolean;
                  pending : count_t;
                  answered : boolean;
                  fault   : boolean;
                end;

  walk_t   : record
               page  : page_t;
               asid  : asid_t;
               store : boolean;
               old   : boolean;
               mark  : array[page_t] of mark_t;
             end;

  op_t     : record
               kind  : kind_t;
               asid  : asid_t;
               page  : page_t;
             end;

  mt_state_t  : enum { MT_IDLE, MT_HOLD, MT_COMMIT, MT_DONE };
  src_state_t : enum { SRC_IDLE, SRC_REQ, SRC_WAIT };
  mode_t      : enum { MODE_XLAT, MODE_LATE, MODE_RESET, MODE_OPS,
                       MODE_APB_P, MODE_APB_R, MODE_APB };

  tag_t        : 0..1;
  hold_t       : 0..2;
  m_phase_t    : enum { M_IDLE, M_SETUP, M_ACCESS };
  s_state_t    : enum { S_IDLE, S_WAIT_ACK };
  c_state_t    : enum { C_IDLE, C_ACKED };

-- ============================================================================
-- State
-- ============================================================================

var
  mode       : mode_t;

  -- translation side
  cur_asid   : asid_t;
  ptt        : array[pipe_t] of array[page_t] of ptt_t;
  l1         : array[l1_t] of slot_t;
  l1_victim  : l1_t;
  l2         : array[way_t] of slot_t;
  l2_victim  : way_t;
  pfb        : slot_t;
  mq         : array[mq_t] of mq_entry_t;
  open       : array[0..WALKS-1] of mq_t;
  open_count : walks_t;
  walker     : array[0..WALKS-1] of walk_t;
  walk_count : walks_t;
  dirty      : array[page_t] of boolean;
  ls         : array[pipe_t] of ls_t;

  mt_state   : mt_state_t;
  mt_op      : op_t;
  mt_from_apb : boolean;
  op_active  : boolean;
  src_state  : src_state_t;
  src_op     : op_t;
  apb_op_req : boolean;

  -- APB, pclk side
  presetn_in : boolean;
  p_rst      : array[0..1] of boolean;
  m_phase    : m_phase_t;
  m_write    : boolean;
  m_tag      : tag_t;
  m_busy_seen : boolean;
  s_state    : s_state_t;
  s_seen_ack0 : boolean;
  req        : boolean;
  hold_tag   : hold_t;
  hold_write : boolean;
  ack_sync   : array[0..1] of boolean;
  busy_sync  : array[0..1] of boolean;

  -- APB, clk side
  rstn_in    : boolean;
  c_rst      : array[0..1] of boolean;
  req_sync   : array[0..1] of boolean;
  ack        : boolean;
  busy       : boolean;
  c_seen_req0 : boolean;
  c_state    : c_state_t;
  writes     : array[tag_t] of 0..2;
  clk_edges  : 0..CLK_PER_PCLK;

-- ============================================================================
-- Helpers
-- ============================================================================

function apb_mode() : boolean;
begin
  return mode = MODE_APB_P | mode = MODE_APB_R | mode = MODE_APB;
end;

function writable(p : page_t) : boolean;
begin
  return p = 0;
end;

function dok_of(p : page_t) : boolean;
begin
  if DOK_NOT_WRITABLE then
    return dirty[p] | !writable(p);
  end;
  return dirty[p];
end;

function mark_done(m : mark_t) : boolean;
begin
  return m = PREV | (m = CUR & !op_active);
end;

function covers(op : op_t; x : xlat_t) : boolean;
begin
  switch op.kind
  case 0: return true;
  case 1: return x.asid = op.asid;
  case 2: return x.page = op.page;
  case 3: return x.page = op.page & x.asid = op.asid;
  else    return false;
  end;
end;

function usable(x : xlat_t; store : boolean) : boolean;
begin
  return !LATE_CHANGE | !store | x.dok;
end;

procedure check_install(x : xlat_t);
begin
  assert !mark_done(x.mark) "fill installs a translation covered by a completed op";
end;

-- ============================================================================
-- Table updates
-- ============================================================================

procedure kill_l1(e : l1_t);
begin
  for p : pipe_t do
    for q : page_t do
      if ptt[p][q].valid & ptt[p][q].link = e then
        ptt[p][q].valid := false;
        undefine ptt[p][q].link;
        undefine ptt[p][q].x;
      end;
    end;
    if ls[p].state = LS_PIPE & (ls[p].result = R_L1 | ls[p].result = R_PTT)
       & ls[p].link = e then
      ls[p].norefill := true;
    end;
  end;
end;

procedure fill_l1(x : xlat_t);
var target : l1_t;
    found  : boolean;
begin
  check_install(x);
  found := false;
  for e : l1_t do
    if !found & l1[e].valid & l1[e].x.page = x.page & l1[e].x.asid = x.asid then
      target := e;
      found := true;
    end;
  end;
  for e : l1_t do
    if !found & !l1[e].valid then
      target := e;
      found := true;
    end;
  end;
  if !found then
    target := l1_victim;
  end;
  if l1[target].valid then
    kill_l1(target);
  end;
  l1[target].valid := true;
  l1[target].x := x;
  l1_victim := (target + 1) % L1_SIZE;
end;

procedure fill_l2(x : xlat_t; store : boolean);
var target : way_t;
    found  : boolean;
begin
  check_install(x);
  found := false;
  for w : way_t do
    if !found & l2[w].valid & l2[w].x.page = x.page & l2[w].x.asid = x.asid
       & (L2_FILL_BY_MATCH | usable(l2[w].x, store)) then
      target := w;
      found := true;
    end;
  end;
  for w : way_t do
    if !found & !l2[w].valid then
      target := w;
      found := true;
    end;
  end;
  if !found then
    target := l2_victim;
  end;
  l2[target].valid := true;
  l2[target].x := x;
  l2_victim := (target + 1) % L2_WAYS;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.x;
end;

procedure reset_translation();
begin
  cur_asid := 0;
  for p : pipe_t do
    for q : page_t do
      ptt[p][q].valid := false;
      undefine ptt[p][q].link;
      undefine ptt[p][q].x;
    end;
    ls[p].state := LS_IDLE;
    undefine ls[p].page;
    undefine ls[p].store;
    undefine ls[p].asid;
    undefine ls[p].result;
    undefine ls[p].x;
    undefine ls[p].link;
    undefine ls[p].entry;
    undefine ls[p].norefill;
  end;
  for e : l1_t do clear_slot(l1[e]); end;
  for w : way_t do clear_slot(l2[w]); end;
  clear_slot(pfb);
  l1_victim := 0;
  l2_victim := 0;
  for e : mq_t do
    mq[e].state := MQ_FREE;
    undefine mq[e].page;
    undefine mq[e].asid;
    undefine mq[e].store;
    undefine mq[e].drop;
    undefine mq[e].pending;
    undefine mq[e].answered;
    undefine mq[e].fault;
  end;
  for i : 0..WALKS-1 do undefine open[i]; end;
  open_count := 0;
  mt_state := MT_IDLE;
  undefine mt_op;
  undefine mt_from_apb;
  op_active := false;
  src_state := SRC_IDLE;
  undefine src_op;
  apb_op_req := false;
end;

procedure free_entry(e : mq_t);
begin
  mq[e].state := MQ_FREE;
  undefine mq[e].page;
  undefine mq[e].asid;
  undefine mq[e].store;
  undefine mq[e].drop;
  undefine mq[e].pending;
  undefine mq[e].answered;
  undefine mq[e].fault;
end;

procedure ls_idle(p : pipe_t);
begin
  ls[p].state := LS_IDLE;
  undefine ls[p].page;
  undefine ls[p].store;
  undefine ls[p].asid;
  undefine ls[p].result;
  undefine ls[p].x;
  undefine ls[p].link;
  undefine ls[p].entry;
  undefine ls[p].norefill;
end;

procedure ls_wait(p : pipe_t; s : ls_state_t);
begin
  -- only the late-change run needs a replay to repeat the same access
  if s = LS_RETRY & mode != MODE_LATE then
    ls[p].state := LS_IDLE;
    undefine ls[p].page;
    undefine ls[p].store;
  else
    ls[p].state := s;
  end;
  undefine ls[p].asid;
  undefine ls[p].result;
  undefine ls[p].x;
  undefine ls[p].link;
  undefine ls[p].entry;
  undefine ls[p].norefill;
end;

-- ============================================================================
-- Start states
-- ============================================================================

ruleset m : mode_t do
startstate "translation"
  if m = MODE_APB_P | m = MODE_APB_R | m = MODE_APB then mode := MODE_OPS; else mode := m; end;
  reset_translation();
  for q : page_t do dirty[q] := false; end;
  for i : 0..WALKS-1 do undefine walker[i]; end;
  walk_count := 0;
  presetn_in := true;
  rstn_in := true;
end;
end;

ruleset resets : 0..2 do
startstate "apb"
  switch resets
  case 0: mode := MODE_APB_P;
  case 1: mode := MODE_APB_R;
  else    mode := MODE_APB;
  end;
  reset_translation();
  for q : page_t do dirty[q] := false; end;
  for i : 0..WALKS-1 do undefine walker[i]; end;
  walk_count := 0;

  presetn_in := true;
  p_rst[0] := false;
  p_rst[1] := false;
  m_phase := M_IDLE;
  m_write := false;
  m_tag := 0;
  m_busy_seen := false;
  s_state := S_IDLE;
  s_seen_ack0 := true;
  req := false;
  hold_tag := 2;
  hold_write := false;
  ack_sync[0] := false;
  ack_sync[1] := false;
  busy_sync[0] := false;
  busy_sync[1] := false;

  rstn_in := true;
  c_rst[0] := false;
  c_rst[1] := false;
  req_sync[0] := false;
  req_sync[1] := false;
  ack := false;
  busy := false;
  c_seen_req0 := true;
  c_state := C_IDLE;
  writes[0] := 0;
  writes[1] := 0;
  clk_edges := 0;
end;
end;

-- ============================================================================
-- Load/store unit: lookup, S1 to S3
-- ============================================================================

ruleset p : pipe_t; page : page_t; store : boolean do
  rule "lookup"
    (mode = MODE_XLAT | mode = MODE_LATE | mode = MODE_RESET)
    & (store -> mode = MODE_LATE)
    & (mode = MODE_XLAT -> page = 0)

    & (ls[p].state = LS_IDLE
       | (ls[p].state = LS_RETRY & ls[p].page = page & ls[p].store = store))
    & (LATE_CHANGE | !store)
  ==>
  var found : boolean;
  begin
    ls[p].state := LS_PIPE;
    ls[p].page := page;
    ls[p].store := store;
    ls[p].asid := cur_asid;
    ls[p].norefill := false;

    -- PTT
    found := false;
    if ptt[p][page].valid & usable(ptt[p][page].x, store) then
      found := true;
      ls[p].result := R_PTT;
      ls[p].x := ptt[p][page].x;
      ls[p].link := ptt[p][page].link;
      l1_victim := (ptt[p][page].link + 1) % L1_SIZE;
    end;

    -- L1
    for e : l1_t do
      if !found & l1[e].valid & l1[e].x.page = page & l1[e].x.asid = cur_asid
         & usable(l1[e].x, store) then
        found := true;
        ls[p].result := R_L1;
        ls[p].x := l1[e].x;
        ls[p].link := e;
        l1_victim := (e + 1) % L1_SIZE;
      end;
    end;

    -- miss queue: merge, allocate or replay
    for e : mq_t do
      if !found & mq[e].state != MQ_FREE & mq[e].page = page & mq[e].asid = cur_asid then
        found := true;
        ls[p].result := R_MERGE;
        ls[p].entry := e;
        mq[e].pending := mq[e].pending + 1;
      end;
    end;

    for e : mq_t do
      if !found & mq[e].state = MQ_FREE then
        found := true;
        ls[p].result := R_ALLOC;
        ls[p].entry := e;
        mq[e].state := MQ_ALLOC;
        mq[e].page := page;
        mq[e].asid := cur_asid;
        mq[e].store := false;
        mq[e].drop := false;
        mq[e].pending := 1;
        mq[e].answered := false;
        mq[e].fault := false;
      end;
    end;

    if !found then
      ls[p].result := R_REPLAY;
    end;
  end;
end;

-- ============================================================================
-- Load/store unit: answer in S4
-- ============================================================================

ruleset p : pipe_t do
  rule "answer"
    !apb_mode() & ls[p].state = LS_PIPE
  ==>
  var e : mq_t;
  begin
    switch ls[p].result
    case R_PTT, R_L1:
      assert ls[p].x.page = ls[p].page "hit returns another page";
      assert ls[p].x.asid = ls[p].asid "hit returns another ASID";
      assert ls[p].x.mark != PREV "hit returns a translation invalidated before the request";
      assert !LATE_CHANGE | !ls[p].store | ls[p].x.dok "store hits a clean page";
      if ls[p].result = R_L1 & !ls[p].norefill then
        check_install(ls[p].x);
        ptt[p][ls[p].page].valid := true;
        ptt[p][ls[p].page].link := ls[p].link;
        ptt[p][ls[p].page].x := ls[p].x;
      end;
      ls_idle(p);

    case R_MERGE, R_ALLOC:
      e := ls[p].entry;
      assert mq[e].state != MQ_FREE & mq[e].pending > 0 "merged entry noticed before the miss answer";
      mq[e].pending := mq[e].pending - 1;
      mq[e].answered := true;
      mq[e].store := mq[e].store | ls[p].store;
      if mq[e].state = MQ_ALLOC then
        mq[e].state := MQ_LOOKUP;
      end;
      ls_wait(p, LS_NOTICE);

    case R_REPLAY:
      ls_wait(p, LS_RETRY);
    end;
  end;
end;

-- ============================================================================
-- Miss queue: L2 and PFB lookup slot
-- ============================================================================

ruleset e : mq_t do
  rule "l2 lookup"
    !apb_mode() & mq[e].state = MQ_LOOKUP & mt_state = MT_IDLE
  ==>
  var hit    : boolean;
      hit_x  : xlat_t;
      pfb_hit : boolean;
  begin
    hit := false;
    for w : way_t do
      if !hit & l2[w].valid & l2[w].x.page = mq[e].page & l2[w].x.asid = mq[e].asid
         & usable(l2[w].x, mq[e].store) then
        hit := true;
        hit_x := l2[w].x;
      end;
    end;
    pfb_hit := pfb.valid & pfb.x.page = mq[e].page & pfb.x.asid = mq[e].asid
               & usable(pfb.x, mq[e].store);

    if hit then
      fill_l1(hit_x);
      if pfb_hit then clear_slot(pfb); end;
      mq[e].state := MQ_DONE;
    elsif pfb_hit then
      fill_l1(pfb.x);
      fill_l2(pfb.x, mq[e].store);
      mq[e].state := MQ_DONE;
    elsif open_count < WALKS & walk_count < WALKS
          & (!WALKER_DRAINS | forall i : 0..WALKS-1 do i < walk_count -> !walker[i].old end) then
      walker[walk_count].page := mq[e].page;
      walker[walk_count].asid := mq[e].asid;
      walker[walk_count].store := mq[e].store;
      walker[walk_count].old := false;
      for q : page_t do walker[walk_count].mark[q] := FRESH; end;
      walk_count := walk_count + 1;
      open[open_count] := e;
      open_count := open_count + 1;
      mq[e].state := MQ_WALK;
    end;
  end;
end;

-- ============================================================================
-- Walker response, in request order
-- ============================================================================

ruleset admit : boolean do
  rule "walk response"
    !apb_mode() & walk_count > 0
  ==>
  var w      : walk_t;
      e      : mq_t;
      x      : xlat_t;
      fault  : boolean;
  begin
    w := walker[0];
    for i : 0..WALKS-2 do walker[i] := walker[i+1]; end;
    undefine walker[WALKS-1];
    walk_count := walk_count - 1;

    if w.store & writable(w.page) then
      dirty[w.page] := true;
    end;
    fault := FAULT_ON_WRITE & w.store & !writable(w.page);

    if open_count > 0 & (!DROP_UNMATCHED
                         | (mq[open[0]].page = w.page & mq[open[0]].asid = w.asid)) then
      e := open[0];
      for i : 0..WALKS-2 do
        if i + 1 < open_count then open[i] := open[i+1]; else undefine open[i]; end;
      end;
      undefine open[WALKS-1];
      open_count := open_count - 1;

      mq[e].fault := fault;
      if mt_state = MT_IDLE & !mq[e].drop & !fault then
        assert !w.old "line of a walk made before rst_n is installed";
        x.page := w.page;
        x.asid := w.asid;
        x.dok := dok_of(w.page);
        x.mark := w.mark[w.page];
        fill_l2(x, w.store);
        fill_l1(x);
        if admit then
          x.page := (w.page + 1) % PAGES;
          x.dok := dok_of(x.page);
          x.mark := w.mark[x.page];
          check_install(x);
          pfb.valid := true;
          pfb.x := x;
        end;
      end;
      mq[e].state := MQ_DONE;
    end;
  end;
end;

-- ============================================================================
-- Fill notice
-- ============================================================================

ruleset e : mq_t do
  rule "fill notice"
    !apb_mode() & mq[e].state = MQ_DONE & (!MERGE_HOLDS_NOTICE | mq[e].pending = 0)
  ==>
  begin
    assert mq[e].answered "fill notice with no miss answer";
    assert !mq[e].fault "fault notice for a valid leaf";
    for p : pipe_t do
      if ls[p].state = LS_NOTICE & ls[p].page = mq[e].page then
        ls_wait(p, LS_RETRY);
      end;
    end;
    free_entry(e);
  end;
end;

-- ============================================================================
-- Maintenance engine
-- ============================================================================

procedure accept_op(op : op_t; from_apb : boolean);
var m : mark_t;
begin
  op_active := true;
  m := CUR;
  mt_op := op;
  mt_from_apb := from_apb;

  -- ghost: the page tables changed before the op, so every copy it covers is stale
  for p : pipe_t do
    for q : page_t do
      if ptt[p][q].valid & covers(op, ptt[p][q].x) then ptt[p][q].x.mark := m; end;
    end;
    if ls[p].state = LS_PIPE & (ls[p].result = R_PTT | ls[p].result = R_L1)
       & covers(op, ls[p].x) then
      ls[p].x.mark := m;
    end;
  end;
  for e : l1_t do
    if l1[e].valid & covers(op, l1[e].x) then l1[e].x.mark := m; end;
  end;
  for w : way_t do
    if l2[w].valid & covers(op, l2[w].x) then l2[w].x.mark := m; end;
  end;
  if pfb.valid & covers(op, pfb.x) then pfb.x.mark := m; end;
  for i : 0..WALKS-1 do
    if i < walk_count then
      for q : page_t do
        if op.kind = 0 | (op.kind = 1 & walker[i].asid = op.asid)
           | (op.kind = 2 & q = op.page)
           | (op.kind = 3 & q = op.page & walker[i].asid = op.asid) then
          walker[i].mark[q] := m;
        end;
      end;
    end;
  end;

  if op.kind = 4 then
    cur_asid := op.asid;
    for p : pipe_t do
      for q : page_t do
        ptt[p][q].valid := false;
        undefine ptt[p][q].link;
        undefine ptt[p][q].x;
      end;
      if ls[p].state = LS_PIPE then ls[p].norefill := true; end;
    end;
    mt_state := MT_DONE;
  else
    mt_state := MT_HOLD;
  end;
end;

-- A lookup lasts three cycles and an op at least four, so no lookup sees two ops.
function lookups_settled() : boolean;
begin
  return forall p : pipe_t do
    (ls[p].state = LS_PIPE & (ls[p].result = R_PTT | ls[p].result = R_L1))
      -> ls[p].x.mark != CUR
  end;
end;

ruleset kind : kind_t; asid : asid_t; page : page_t do
  rule "port op"
    mode = MODE_OPS & src_state = SRC_IDLE
    & (kind = 0 -> (asid = 0 & page = 0))
    & ((kind = 1 | kind = 4) -> page = 0)
    & (kind = 2 -> asid = 0)
  ==>
  begin
    src_state := SRC_REQ;
    src_op.kind := kind;
    src_op.asid := asid;
    src_op.page := page;
  end;

  -- with lookups running, the port op is accepted as it is issued
  rule "port op accepted"
    mode = MODE_XLAT & src_state = SRC_IDLE & mt_state = MT_IDLE & lookups_settled()
    & page = 0 & (kind != 4 -> asid = 0)
  ==>
  var op : op_t;
  begin
    op.kind := kind;
    op.asid := asid;
    op.page := page;
    accept_op(op, false);
    src_state := SRC_WAIT;
  end;

end;

rule "apb op"
  mode = MODE_OPS & !apb_op_req
==>
begin
  apb_op_req := true;
end;

rule "accept port op"
  !apb_mode() & mt_state = MT_IDLE & src_state = SRC_REQ & lookups_settled()
==>
begin
  accept_op(src_op, false);
  src_state := SRC_WAIT;
end;

rule "accept apb op"
  !apb_mode() & mt_state = MT_IDLE & apb_op_req & src_state != SRC_REQ
  & lookups_settled()
==>
var op : op_t;
begin
  op.kind := 0;
  op.asid := 0;
  op.page := 0;
  accept_op(op, true);
  apb_op_req := false;
end;

rule "l2 steps"
  !apb_mode() & mt_state = MT_HOLD
==>
begin
  for w : way_t do
    if l2[w].valid & covers(mt_op, l2[w].x) then clear_slot(l2[w]); end;
  end;
  mt_state := MT_COMMIT;
end;

rule "commit"
  !apb_mode() & mt_state = MT_COMMIT
==>
begin
  for e : l1_t do
    if l1[e].valid & covers(mt_op, l1[e].x) then
      kill_l1(e);
      clear_slot(l1[e]);
    end;
  end;
  for p : pipe_t do
    if ls[p].state = LS_PIPE then ls[p].norefill := true; end;
  end;
  if pfb.valid & covers(mt_op, pfb.x) then clear_slot(pfb); end;
  for e : mq_t do
    if mq[e].state = MQ_WALK then mq[e].drop := true; end;
  end;
  mt_state := MT_DONE;
end;

rule "inv done"
  !apb_mode() & mt_state = MT_DONE
==>
var m : mark_t;
begin
  m := CUR;
  for p : pipe_t do
    for q : page_t do
      assert !(ptt[p][q].valid & ptt[p][q].x.mark = m) "PTT holds a covered translation at inv_done";
    end;
  end;
  for e : l1_t do
    assert !(l1[e].valid & l1[e].x.mark = m) "L1 holds a covered translation at inv_done";
  end;
  for w : way_t do
    assert !(l2[w].valid & l2[w].x.mark = m) "L2 holds a covered translation at inv_done";
  end;
  assert !(pfb.valid & pfb.x.mark = m) "PFB holds a covered translation at inv_done";

  if !mt_from_apb | DONE_FOR_APB_OPS then
    assert src_state = SRC_WAIT "inv_done with no port op accepted";
    src_state := SRC_IDLE;
    undefine src_op;
  end;
  op_active := false;
  mt_state := MT_IDLE;

  -- in-flight lookups keep CUR, since they were presented before inv_done
  for i : 0..WALKS-1 do
    if i < walk_count then
      for q : page_t do
        if walker[i].mark[q] = CUR then walker[i].mark[q] := PREV; end;
      end;
    end;
  end;
  undefine mt_op;
  undefine mt_from_apb;
end;

-- ============================================================================
-- rst_n alone, translation side
-- ============================================================================

rule "rst_n"
  mode = MODE_RESET
==>
begin
  reset_translation();
  for i : 0..WALKS-1 do
    if i < walk_count then walker[i].old := true; end;
  end;
end;

-- ============================================================================
-- APB: resets and master
-- ============================================================================

rule "presetn toggle"
  mode = MODE_APB_P | mode = MODE_APB
==>
begin
  presetn_in := !presetn_in;
end;

rule "rst_n toggle"
  mode = MODE_APB_R | mode = MODE_APB
==>
begin
  rstn_in := !rstn_in;
end;

ruleset write : boolean do
  rule "apb setup"
    apb_mode() & m_phase = M_IDLE & !p_rst[1] & presetn_in
  ==>
  begin
    m_phase := M_SETUP;
    m_write := write;
    m_tag := 1 - m_tag;
    m_busy_seen := busy | busy_sync[0] | busy_sync[1] | c_rst[0] | c_rst[1];
    writes[m_tag] := 0;
  end;
end;

-- ============================================================================
-- APB: pclk edge
-- ============================================================================

rule "pclk"
  apb_mode() & clk_edges = CLK_PER_PCLK
==>
var next_req  : boolean;
    next_hold : hold_t;
begin
  next_req := req;
  next_hold := hold_tag;

  if p_rst[1] then
    -- presetn also resets the bus master, which abandons its access
    next_req := false;
    s_state := S_IDLE;
    s_seen_ack0 := false;
    if !APB_HOLD_NO_RESET then next_hold := 2; end;
    m_phase := M_IDLE;
  else
    switch m_phase
    case M_SETUP:
      m_phase := M_ACCESS;
    case M_ACCESS:
      if s_state = S_IDLE then
        if busy_sync[1] then
          assert m_busy_seen "pslverr with the clk side out of reset";
          m_phase := M_IDLE;
        elsif s_seen_ack0 & !ack_sync[1] then
          next_hold := m_tag;
          hold_write := m_write;
          next_req := true;
          s_state := S_WAIT_ACK;
        end;
      elsif ack_sync[1] then
        assert !m_write | writes[m_tag] = 1 "write completes without taking effect once";
        next_req := false;
        s_state := S_IDLE;
        m_phase := M_IDLE;
      elsif BUSY_UNTIL_REQ_LOW & busy_sync[1] then
        assert m_busy_seen "pslverr with the clk side out of reset";
        next_req := false;
        s_state := S_IDLE;
        m_phase := M_IDLE;
      end;
    else
    end;
    if !ack_sync[1] then s_seen_ack0 := true; end;
  end;

  req := next_req;
  hold_tag := next_hold;
  ack_sync[1] := ack_sync[0];
  ack_sync[0] := ack;
  busy_sync[1] := busy_sync[0];
  busy_sync[0] := busy;
  if busy_sync[0] & m_phase != M_IDLE then m_busy_seen := true; end;
  p_rst[1] := p_rst[0];
  p_rst[0] := !presetn_in;
  clk_edges := 0;
end;

-- ============================================================================
-- APB: clk edge
-- ============================================================================

ruleset serve : boolean do
  rule "clk"
    apb_mode()
  ==>
  begin
    if c_rst[1] then
      ack := false;
      busy := true;
      c_seen_req0 := false;
      c_state := C_IDLE;
    else
      if !c_seen_req0 then
        if !req_sync[1] then c_seen_req0 := true; end;
      elsif c_state = C_IDLE & req_sync[1] then
        -- a MAINT write waits for the engine, so serving may be delayed
        if serve then
          assert hold_tag != 2 "clk side takes held data that presetn cleared";
          if hold_write then
            assert writes[hold_tag] < 2 "one APB write takes effect twice";
            writes[hold_tag] := writes[hold_tag] + 1;
          end;
          ack := true;
          c_state := C_ACKED;
        end;
      elsif c_state = C_ACKED & !req_sync[1] then
        ack := false;
        c_state := C_IDLE;
      end;
      if BUSY_UNTIL_REQ_LOW then
        busy := !c_seen_req0;
      else
        busy := false;
      end;
    end;
    if busy & m_phase != M_IDLE then m_busy_seen := true; end;

    req_sync[1] := req_sync[0];
    req_sync[0] := req;
    c_rst[1] := c_rst[0];
    c_rst[0] := !rstn_in;
    if clk_edges < CLK_PER_PCLK then clk_edges := clk_edges + 1; end;
    if c_rst[0] & m_phase != M_IDLE then m_busy_seen := true; end;
  end;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "one L1 entry per page and ASID"
  forall a : l1_t do forall b : l1_t do
    (a != b & l1[a].valid & l1[b].valid)
      -> !(l1[a].x.page = l1[b].x.page & l1[a].x.asid = l1[b].x.asid)
  end end;

invariant "one L2 entry per page and ASID"
  forall a : way_t do forall b : way_t do
    (a != b & l2[a].valid & l2[b].valid)
      -> !(l2[a].x.page = l2[b].x.page & l2[a].x.asid = l2[b].x.asid)
  end end;

invariant "one open walk per page and ASID"
  forall a : mq_t do forall b : mq_t do
    (a != b & mq[a].state != MQ_FREE & mq[b].state != MQ_FREE)
      -> !(mq[a].page = mq[b].page & mq[a].asid = mq[b].asid)
  end end;

invariant "PTT entry links to an equal L1 entry"
  forall p : pipe_t do forall q : page_t do
    ptt[p][q].valid
      -> (l1[ptt[p][q].link].valid & l1[ptt[p][q].link].x = ptt[p][q].x)
  end end;

invariant "PTT entry belongs to the current ASID"
  forall p : pipe_t do forall q : page_t do
    ptt[p][q].valid -> ptt[p][q].x.asid = cur_asid
  end end;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every request answered and every access ended"
  (!apb_mode()
   & (forall p : pipe_t do ls[p].state = LS_IDLE end)
   & (forall e : mq_t do mq[e].state = MQ_FREE end)
   & walk_count = 0 & mt_state = MT_IDLE & src_state = SRC_IDLE & !apb_op_req)
  | (apb_mode() & m_phase = M_IDLE);
