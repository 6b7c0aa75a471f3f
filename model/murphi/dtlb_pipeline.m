-- ----------------------------------------------------------------------------
-- dtlb_pipeline.m   Cycle model of the lookup and L2 slot pipelines
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Parameters
-- ============================================================================

const
  PIPES              : 1;
  PAGES              : 2;
  ASIDS              : 2;
  PTT_SIZE           : 2;
  L1_SIZE            : 2;
  L2_WAYS            : 2;
  MQ_SIZE            : 1;

  LATE_CHANGE        : false;
  CHECK_PROGRESS     : true;
  FORCED_MISS        : true;
  NO_REFILL          : true;
  KILL_LINKS         : true;
  NOTICE_WAITS_S3    : true;
  DATA_AT_T3         : true;
  L2_FILL_BY_MATCH   : true;
  IN_FLIGHT          : 2;
  LINE_DROP_COMMIT   : true;

-- ============================================================================
-- Types
-- ============================================================================

type
  pipe_t   : 0..PIPES-1;
  page_t   : 0..PAGES-1;
  asid_t   : 0..ASIDS-1;
  idx_t    : 0..PTT_SIZE-1;
  l1_t     : 0..L1_SIZE-1;
  way_t    : 0..L2_WAYS-1;
  mq_t     : 0..MQ_SIZE-1;
  kind_t   : 0..4;
  input_t  : 0..4;
  op_sel_t : 0..3;

  mark_t   : enum { FRESH, CUR, PREV };

  xlat_t   : record
               page  : page_t;
               asid  : asid_t;
               dok   : boolean;
               mark  : mark_t;
             end;

  word_t   : record
               pred  : page_t;
               x     : xlat_t;
             end;

  l1_entry_t : record
               valid : boolean;
               x     : xlat_t;
             end;

  -- one record serves every stage, undefined fields are idle
  stage_t  : record
               valid    : boolean;
               idx      : idx_t;
               page     : page_t;
               store    : boolean;
               asid     : asid_t;
               norefill : boolean;
               forced   : boolean;
               word     : word_t;
               hit      : boolean;
               link     : l1_t;
               x        : xlat_t;
               refill   : boolean;
               miss     : boolean;
               merge    : boolean;
               entry    : mq_t;
             end;

  mq_state_t : enum { MQ_FREE, MQ_LOOKUP, MQ_SLOT, MQ_WANT_WALK, MQ_WALK, MQ_LINE, MQ_DONE };

  mq_entry_t : record
               state    : mq_state_t;
               page     : page_t;
               asid     : asid_t;
               store    : boolean;
               drop     : boolean;
               started  : boolean;
               answered : boolean;
             end;

  slot_kind_t : enum { SL_LOOKUP, SL_FILL, SL_STEP };

  slot_t   : record
               valid : boolean;
               kind  : slot_kind_t;
               entry : mq_t;
               way   : way_t;
               hit   : boolean;
               tag   : xlat_t;
               data  : xlat_t;
             end;

  walk_t   : record
               valid : boolean;
               entry : mq_t;
               page  : page_t;
               asid  : asid_t;
               store : boolean;
               old   : boolean;
               mark  : mark_t;
             end;

  op_t     : record
               kind  : kind_t;
               asid  : asid_t;
               page  : page_t;
             end;

  mt_state_t : enum { MT_IDLE, MT_STEP, MT_DRAIN, MT_COMMIT, MT_DONE };

-- ============================================================================
-- State
-- ============================================================================

var
  cur_asid   : asid_t;
  ptt_valid  : array[pipe_t] of array[idx_t] of boolean;
  ptt_link   : array[pipe_t] of array[idx_t] of l1_t;
  ptt_word   : array[pipe_t] of array[idx_t] of word_t;
  s0, s1, s2, s3, s4 : array[pipe_t] of stage_t;

  l1         : array[l1_t] of l1_entry_t;
  l1_victim  : l1_t;

  l2_tag     : array[way_t] of l1_entry_t;
  l2_data    : array[way_t] of l1_entry_t;
  l2_victim  : way_t;
  t2, t3, t4 : slot_t;

  mq         : array[mq_t] of mq_entry_t;
  walk       : walk_t;
  open_valid : boolean;
  open_entry : mq_t;
  line_valid : boolean;
  line_entry : mq_t;
  line_x     : xlat_t;
  dirty      : array[page_t] of boolean;
  waiting    : array[page_t] of boolean;

  mt_state   : mt_state_t;
  mt_op      : op_t;
  op_active  : boolean;
  killed     : array[l1_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function writable(p : page_t) : boolean;
begin
  return p = 0;
end;

function dok_of(p : page_t) : boolean;
begin
  return dirty[p] | !writable(p);
end;

function usable(x : xlat_t; store : boolean) : boolean;
begin
  return !LATE_CHANGE | !store | x.dok;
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

function mark_done(m : mark_t) : boolean;
begin
  return m = PREV | (m = CUR & !op_active);
end;

procedure check_install(x : xlat_t);
begin
  assert !mark_done(x.mark) "fill installs a translation covered by a completed op";
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.idx;
  undefine s.page;
  undefine s.store;
  undefine s.asid;
  undefine s.norefill;
  undefine s.forced;
  undefine s.word;
  undefine s.hit;
  undefine s.link;
  undefine s.x;
  undefine s.refill;
  undefine s.miss;
  undefine s.merge;
  undefine s.entry;
end;

procedure clear_slot(var s : slot_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.entry;
  undefine s.way;
  undefine s.hit;
  undefine s.tag;
  undefine s.data;
end;

-- With the forced miss, a word whose valid bit is 0 is never used, so it is
-- dropped to keep the state space small.
procedure clear_ptt(p : pipe_t; i : idx_t);
begin
  ptt_valid[p][i] := false;
  undefine ptt_link[p][i];
  if FORCED_MISS then undefine ptt_word[p][i]; end;
end;

procedure free_entry(e : mq_t);
begin
  mq[e].state := MQ_FREE;
  undefine mq[e].page;
  undefine mq[e].asid;
  undefine mq[e].store;
  undefine mq[e].drop;
  undefine mq[e].started;
  undefine mq[e].answered;
end;

procedure clear_walk();
begin
  walk.valid := false;
  undefine walk.entry;
  undefine walk.page;
  undefine walk.asid;
  undefine walk.store;
  undefine walk.old;
  undefine walk.mark;
end;

procedure clear_line();
begin
  line_valid := false;
  undefine line_entry;
  undefine line_x;
end;

procedure reset_block();
begin
  cur_asid := 0;
  for p : pipe_t do
    for i : idx_t do
      ptt_valid[p][i] := false;
      undefine ptt_link[p][i];
      undefine ptt_word[p][i];
    end;
    clear_stage(s0[p]);
    clear_stage(s1[p]);
    clear_stage(s2[p]);
    clear_stage(s3[p]);
    clear_stage(s4[p]);
  end;
  for e : l1_t do
    l1[e].valid := false;
    undefine l1[e].x;
  end;
  l1_victim := 0;
  for w : way_t do
    l2_tag[w].valid := false;
    undefine l2_tag[w].x;
    l2_data[w].valid := false;
    undefine l2_data[w].x;
  end;
  l2_victim := 0;
  clear_slot(t2);
  clear_slot(t3);
  clear_slot(t4);
  for e : mq_t do free_entry(e); end;
  open_valid := false;
  undefine open_entry;
  clear_line();
  for q : page_t do waiting[q] := false; end;
  mt_state := MT_IDLE;
  undefine mt_op;
  op_active := false;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
  reset_block();
  clear_walk();
  for q : page_t do dirty[q] := false; end;
  for l : l1_t do killed[l] := false; end;
end;

-- ============================================================================
-- L1 fill port and kills
-- ============================================================================

procedure kill_entry(e : l1_t);
begin
  killed[e] := true;
  if KILL_LINKS then
    for p : pipe_t do
      for i : idx_t do
        if ptt_valid[p][i] & ptt_link[p][i] = e then
          clear_ptt(p, i);
        end;
      end;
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
  if !found then target := l1_victim; end;
  if l1[target].valid then kill_entry(target); end;
  l1[target].valid := true;
  l1[target].x := x;
  l1_victim := (target + 1) % L1_SIZE;
end;

function fill_way(x : xlat_t; store : boolean) : way_t;
begin
  for w : way_t do
    if l2_tag[w].valid & l2_tag[w].x.page = x.page & l2_tag[w].x.asid = x.asid
       & (L2_FILL_BY_MATCH | usable(l2_tag[w].x, store)) then
      return w;
    end;
  end;
  for w : way_t do
    if !l2_tag[w].valid then return w; end;
  end;
  return l2_victim;
end;

-- ============================================================================
-- Invariants on the tables
-- ============================================================================

invariant "one L1 entry per page and ASID"
  forall a : l1_t do forall b : l1_t do
    (a != b & l1[a].valid & l1[b].valid)
      -> !(l1[a].x.page = l1[b].x.page & l1[a].x.asid = l1[b].x.asid)
  end end;

invariant "one L2 entry per page and ASID"
  forall a : way_t do forall b : way_t do
    (a != b & l2_tag[a].valid & l2_tag[b].valid)
      -> !(l2_tag[a].x.page = l2_tag[b].x.page & l2_tag[a].x.asid = l2_tag[b].x.asid)
  end end;

invariant "one miss entry per page and ASID"
  forall a : mq_t do forall b : mq_t do
    (a != b & mq[a].state != MQ_FREE & mq[b].state != MQ_FREE)
      -> !(mq[a].page = mq[b].page & mq[a].asid = mq[b].asid)
  end end;

invariant "PTT entry links to an equal L1 entry"
  forall p : pipe_t do forall i : idx_t do
    ptt_valid[p][i]
      -> (l1[ptt_link[p][i]].valid & l1[ptt_link[p][i]].x = ptt_word[p][i].x)
  end end;

invariant "PTT entry belongs to the current ASID"
  forall p : pipe_t do forall i : idx_t do
    ptt_valid[p][i] -> ptt_word[p][i].x.asid = cur_asid
  end end;

-- ============================================================================
-- Lookups in flight
-- ============================================================================

function in_flight() : 0..5*PIPES;
var n : 0..5*PIPES;
begin
  n := 0;
  for p : pipe_t do
    if s0[p].valid then n := n + 1; end;
    if s1[p].valid then n := n + 1; end;
    if s2[p].valid then n := n + 1; end;
    if s3[p].valid then n := n + 1; end;
  end;
  return n;
end;

-- ============================================================================
-- One clk cycle
-- ============================================================================

ruleset in0 : input_t; in1 : input_t; rsp : boolean; op_sel : op_sel_t; rst : boolean do
  rule "cycle"
    (LATE_CHANGE | (in0 <= 2 & in1 <= 2))
    & (PIPES = 1 -> in1 = 0)
    & (in_flight() + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) <= IN_FLIGHT)
    & (op_sel != 0 -> mt_state = MT_IDLE)
    & (op_sel = 3 -> cur_asid = 0)
    & (LATE_CHANGE -> op_sel != 2)
    & (rsp -> walk.valid & !line_valid)
    & (rst -> (op_sel = 0 & !rsp))
  ==>
  var hit_x    : xlat_t;
      found    : boolean;
      accept   : boolean;
      free     : 0..MQ_SIZE;
      op       : op_t;
      word     : array[pipe_t] of word_t;
      wr_idx   : array[pipe_t] of idx_t;
      wr_valid : array[pipe_t] of boolean;
      grant    : boolean;
      w        : way_t;
      s4_alloc : array[pipe_t] of boolean;
      notice   : array[mq_t] of boolean;
      done_before : array[mq_t] of boolean;
      data_busy : boolean;
      reserved : array[mq_t] of boolean;
      wx       : xlat_t;
      in       : input_t;
      e        : mq_t;
  begin
    if rst then
      -- rst_n alone: the walker keeps its walk, whose answer must be dropped
      reset_block();
      if walk.valid then walk.old := true; end;
    else
      for m : mq_t do
        done_before[m] := mq[m].state = MQ_DONE;
        reserved[m] := false;
      end;
      data_busy := false;

      -- ====================================================================
      -- Maintenance: done, commit, acceptance
      -- ====================================================================

      if mt_state = MT_DONE then
        op_active := false;
        for p : pipe_t do
          for i : idx_t do
            assert !(ptt_valid[p][i] & ptt_word[p][i].x.mark = CUR)
              "PTT holds a covered translation at inv_done";
          end;
        end;
        for l : l1_t do
          assert !(l1[l].valid & l1[l].x.mark = CUR) "L1 holds a covered translation at inv_done";
        end;
        for v : way_t do
          assert !(l2_tag[v].valid & l2_tag[v].x.mark = CUR) "L2 holds a covered translation at inv_done";
        end;
        if walk.valid & walk.mark = CUR then walk.mark := PREV; end;
        mt_state := MT_IDLE;
        undefine mt_op;
      end;

      if mt_state = MT_COMMIT then
        for l : l1_t do
          if l1[l].valid & covers(mt_op, l1[l].x) then
            kill_entry(l);
            l1[l].valid := false;
            undefine l1[l].x;
          end;
        end;
        if NO_REFILL then
          for p : pipe_t do
            if s1[p].valid then s1[p].norefill := true; end;
            if s2[p].valid then s2[p].norefill := true; end;
            if s3[p].valid then s3[p].norefill := true; end;
            if s4[p].valid then s4[p].norefill := true; end;
          end;
        end;
        for m : mq_t do
          if mq[m].state != MQ_FREE & mq[m].started then mq[m].drop := true; end;
        end;

        -- a line that arrived before acceptance waits for a fill slot, and must go too
        if LINE_DROP_COMMIT & line_valid then
          mq[line_entry].state := MQ_DONE;
          clear_line();
        end;
        mt_state := MT_DONE;
      end;

      if mt_state = MT_DRAIN
         & !(t2.valid & t2.kind != SL_STEP) & !(t3.valid & t3.kind != SL_STEP)
         & !(t4.valid & t4.kind != SL_STEP) then
        mt_state := MT_COMMIT;
      end;

      if op_sel != 0 then
        switch op_sel
        case 1: op.kind := 0; op.asid := 0; op.page := 0;
        case 2: op.kind := 3; op.asid := 0; op.page := 0;
        else    op.kind := 4; op.asid := 1; op.page := 0;
        end;
        mt_op := op;
        op_active := true;

        -- ghost: every copy the op covers is stale from now on
        for p : pipe_t do
          for i : idx_t do
            if !isundefined(ptt_word[p][i].pred) & covers(op, ptt_word[p][i].x) then
              ptt_word[p][i].x.mark := CUR;
            end;
          end;
          if s2[p].valid & !isundefined(s2[p].word.pred) & covers(op, s2[p].word.x) then
            s2[p].word.x.mark := CUR;
          end;
          if s3[p].valid & s3[p].hit & covers(op, s3[p].x) then s3[p].x.mark := CUR; end;
          if s4[p].valid & s4[p].refill & covers(op, s4[p].x) then s4[p].x.mark := CUR; end;
        end;
        for l : l1_t do
          if l1[l].valid & covers(op, l1[l].x) then l1[l].x.mark := CUR; end;
        end;
        for v : way_t do
          if l2_tag[v].valid & covers(op, l2_tag[v].x) then l2_tag[v].x.mark := CUR; end;
          if l2_data[v].valid & covers(op, l2_data[v].x) then l2_data[v].x.mark := CUR; end;
        end;
        if t2.valid & t2.kind != SL_STEP & (t2.kind = SL_FILL | t2.hit) & covers(op, t2.tag) then
          t2.tag.mark := CUR;
        end;
        if t3.valid & t3.kind != SL_STEP & (t3.kind = SL_FILL | t3.hit) & covers(op, t3.tag) then
          t3.tag.mark := CUR;
        end;
        if t4.valid & covers(op, t4.data) then
          t4.data.mark := CUR;
          t4.tag.mark := CUR;
        end;
        if line_valid & covers(op, line_x) then line_x.mark := CUR; end;
        if walk.valid then
          wx.page := walk.page;
          wx.asid := walk.asid;
          wx.dok := false;
          wx.mark := walk.mark;
          if covers(op, wx) then walk.mark := CUR; end;
        end;
      end;

      -- ====================================================================
      -- L2 slot pipeline, T4 to T2
      -- ====================================================================

      if t4.valid then
        assert t4.data.page = t4.tag.page & t4.data.asid = t4.tag.asid
          "L2 lookup returns a data word of another tag";
        fill_l1(t4.data);
        mq[t4.entry].state := MQ_DONE;
        clear_slot(t4);
      end;

      if t3.valid then
        if t3.kind = SL_LOOKUP then
          if t3.hit then
            assert !data_busy "L2 data macro used by two slots in one cycle";
            data_busy := true;
            t4 := t3;
            t4.data := l2_data[t3.way].x;
            assert l2_data[t3.way].valid "L2 data word read before its write";
          else
            mq[t3.entry].state := MQ_WANT_WALK;
          end;
        elsif t3.kind = SL_FILL & DATA_AT_T3 then
          assert !data_busy "L2 data macro used by two slots in one cycle";
          data_busy := true;
          l2_data[t3.way].valid := true;
          l2_data[t3.way].x := t3.tag;
          fill_l1(t3.tag);
          mq[t3.entry].state := MQ_DONE;
        end;
        clear_slot(t3);
      end;

      if t2.valid then
        if t2.kind = SL_FILL & !DATA_AT_T3 then
          assert !data_busy "L2 data macro used by two slots in one cycle";
          data_busy := true;
          l2_data[t2.way].valid := true;
          l2_data[t2.way].x := t2.tag;
          fill_l1(t2.tag);
          mq[t2.entry].state := MQ_DONE;
        end;
        if t2.kind = SL_STEP | (t2.kind = SL_FILL & !DATA_AT_T3) then
          clear_slot(t2);
        else
          t3 := t2;
          clear_slot(t2);
        end;
      end;

      -- ====================================================================
      -- L2 slot pipeline, T1 and the arbiter
      -- ====================================================================

      grant := false;
      if mt_state = MT_STEP then
        grant := true;
        for v : way_t do
          if l2_tag[v].valid & covers(mt_op, l2_tag[v].x) then
            l2_tag[v].valid := false;
            undefine l2_tag[v].x;
            l2_data[v].valid := false;
            undefine l2_data[v].x;
          end;
        end;
        t2.valid := true;
        t2.kind := SL_STEP;
        mt_state := MT_DRAIN;
      end;

      if !grant & line_valid & !op_active then
        grant := true;
        w := fill_way(line_x, mq[line_entry].store);
        check_install(line_x);
        l2_tag[w].valid := true;
        l2_tag[w].x := line_x;
        l2_victim := (w + 1) % L2_WAYS;
        t2.valid := true;
        t2.kind := SL_FILL;
        t2.entry := line_entry;
        t2.way := w;
        t2.tag := line_x;
        clear_line();
      end;

      for m : mq_t do
        if !grant & !op_active & mq[m].state = MQ_LOOKUP then
          grant := true;
          mq[m].state := MQ_SLOT;
          mq[m].started := true;
          t2.valid := true;
          t2.kind := SL_LOOKUP;
          t2.entry := m;
          t2.hit := false;
          for v : way_t do
            if !t2.hit & l2_tag[v].valid & l2_tag[v].x.page = mq[m].page
               & l2_tag[v].x.asid = mq[m].asid & usable(l2_tag[v].x, mq[m].store) then
              t2.hit := true;
              t2.way := v;
              t2.tag := l2_tag[v].x;
            end;
          end;
        end;
      end;

      -- ====================================================================
      -- Walker port
      -- ====================================================================

      if rsp then
        if open_valid & !walk.old & walk.entry = open_entry then
          e := open_entry;
          open_valid := false;
          undefine open_entry;
          if walk.store & writable(walk.page) then dirty[walk.page] := true; end;
          if op_active | mq[e].drop then
            mq[e].state := MQ_DONE;
          else
            line_valid := true;
            line_entry := e;
            line_x.page := walk.page;
            line_x.asid := walk.asid;
            line_x.dok := dok_of(walk.page);
            line_x.mark := walk.mark;
            mq[e].state := MQ_LINE;
          end;
        end;
        clear_walk();
      end;

      for m : mq_t do
        if !walk.valid & !open_valid & mq[m].state = MQ_WANT_WALK then
          walk.valid := true;
          walk.entry := m;
          walk.page := mq[m].page;
          walk.asid := mq[m].asid;
          walk.store := mq[m].store;
          walk.old := false;
          walk.mark := FRESH;
          open_valid := true;
          open_entry := m;
          mq[m].state := MQ_WALK;
        end;
      end;

      -- ====================================================================
      -- Lookup pipeline, S4
      -- ====================================================================

      for p : pipe_t do
        wr_valid[p] := false;
        s4_alloc[p] := false;
        if s4[p].valid then
          if s4[p].refill & !s4[p].norefill & !killed[s4[p].link] then
            check_install(s4[p].x);
            wr_valid[p] := true;
            wr_idx[p] := s4[p].idx;
          end;
          if s4[p].miss then
            e := s4[p].entry;
            if s4[p].merge then
              assert mq[e].state != MQ_FREE & mq[e].page = s4[p].page & mq[e].asid = s4[p].asid
                "miss merges into an entry already noticed";
              mq[e].store := mq[e].store | s4[p].store;
            else
              assert mq[e].state = MQ_FREE "miss allocates a busy entry";
              mq[e].state := MQ_LOOKUP;
              mq[e].page := s4[p].page;
              mq[e].asid := s4[p].asid;
              mq[e].store := s4[p].store;
              mq[e].drop := false;
              mq[e].started := false;
              s4_alloc[p] := true;
            end;
            mq[e].answered := true;
            waiting[s4[p].page] := true;
          end;
        end;
      end;

      -- ====================================================================
      -- Lookup pipeline, S3
      -- ====================================================================

      for p : pipe_t do
        if s3[p].valid then
          found := s3[p].hit;
          if found then
            hit_x := s3[p].x;
            l1_victim := (s3[p].link + 1) % L1_SIZE;
          else
            for l : l1_t do
              if !found & l1[l].valid & l1[l].x.page = s3[p].page & l1[l].x.asid = s3[p].asid
                 & usable(l1[l].x, s3[p].store) then
                found := true;
                hit_x := l1[l].x;
                s3[p].link := l;
                s3[p].refill := true;
                l1_victim := (l + 1) % L1_SIZE;
              end;
            end;
          end;

          if found then
            assert hit_x.page = s3[p].page "hit returns another page";
            assert hit_x.asid = s3[p].asid "hit returns another ASID";
            assert hit_x.mark != PREV "hit returns a translation invalidated before the request";
            assert !LATE_CHANGE | !s3[p].store | hit_x.dok "store hits a clean page";
            s3[p].x := hit_x;
            if s3[p].refill & killed[s3[p].link] then s3[p].norefill := true; end;
            s3[p].miss := false;
          else
            s3[p].refill := false;
            s3[p].miss := true;
            s3[p].merge := false;
            for m : mq_t do
              if !s3[p].merge & mq[m].state != MQ_FREE & mq[m].page = s3[p].page
                 & mq[m].asid = s3[p].asid then
                s3[p].merge := true;
                s3[p].entry := m;
              end;
            end;
            for o : pipe_t do
              if o < p & !s3[p].merge & s3[o].valid & s3[o].miss & s3[o].page = s3[p].page
                 & s3[o].asid = s3[p].asid then
                s3[p].merge := true;
                s3[p].entry := s3[o].entry;
              end;
            end;
            free := 0;
            for m : mq_t do
              if mq[m].state = MQ_FREE & !reserved[m] then free := free + 1; end;
            end;
            accept := s3[p].merge | free > 0;
            if !s3[p].merge & free > 0 then
              for m : mq_t do
                if mq[m].state = MQ_FREE & !reserved[m] & isundefined(s3[p].entry) then
                  s3[p].entry := m;
                end;
              end;
              reserved[s3[p].entry] := true;
            end;
            if !accept then
              -- replay: the lookup answers and is dropped here
              s3[p].miss := false;
            end;
          end;
        end;
      end;

      -- ====================================================================
      -- Fill notice
      -- ====================================================================

      for m : mq_t do
        notice[m] := done_before[m] & mq[m].state = MQ_DONE;
        for p : pipe_t do
          if s4[p].valid & s4[p].miss & s4[p].entry = m then notice[m] := false; end;
          if NOTICE_WAITS_S3 & s3[p].valid & s3[p].miss & s3[p].merge & s3[p].entry = m then
            notice[m] := false;
          end;
        end;
        if notice[m] then
          assert mq[m].answered "fill notice with no miss answer";
          waiting[mq[m].page] := false;
          free_entry(m);
        end;
      end;

      -- ====================================================================
      -- Lookup pipeline, S2 and S1
      -- ====================================================================

      for p : pipe_t do
        if s2[p].valid then
          s2[p].hit := false;
          if ptt_valid[p][s2[p].idx] & !s2[p].forced then
            assert !isundefined(s2[p].word.pred) "PTT read returns a word older than its valid bit";
            s2[p].hit := s2[p].word.pred = s2[p].page & usable(s2[p].word.x, s2[p].store);
          end;
          if s2[p].hit then
            s2[p].x := s2[p].word.x;
            s2[p].link := ptt_link[p][s2[p].idx];
          end;
          s2[p].refill := false;
        end;

        if s1[p].valid then
          s1[p].asid := cur_asid;
          s1[p].forced := FORCED_MISS & wr_valid[p] & wr_idx[p] = s1[p].idx;
          -- the macro returns the old word when S4 writes the same index at this edge
          s1[p].word := ptt_word[p][s1[p].idx];
        end;
      end;

      -- ====================================================================
      -- Context switch, PTT writes, stage shift
      -- ====================================================================

      for p : pipe_t do
        if wr_valid[p] then
          ptt_valid[p][wr_idx[p]] := true;
          ptt_link[p][wr_idx[p]] := s4[p].link;
          ptt_word[p][wr_idx[p]].pred := s4[p].page;
          ptt_word[p][wr_idx[p]].x := s4[p].x;
        end;
      end;

      if op_sel != 0 & op.kind = 4 then
        cur_asid := op.asid;
        for p : pipe_t do
          for i : idx_t do
            clear_ptt(p, i);
          end;
          if NO_REFILL then
            if s1[p].valid then s1[p].norefill := true; end;
            if s2[p].valid then s2[p].norefill := true; end;
            if s3[p].valid then s3[p].norefill := true; end;
            if s4[p].valid then s4[p].norefill := true; end;
          end;
        end;
        mt_state := MT_DONE;
      elsif op_sel != 0 then
        mt_state := MT_STEP;
      end;

      for p : pipe_t do
        s4[p] := s3[p];
        if s4[p].valid & !s4[p].miss then
          undefine s4[p].merge;
          undefine s4[p].entry;
        end;
        if s4[p].valid & !s4[p].refill then
          undefine s4[p].link;
          undefine s4[p].x;
          undefine s4[p].idx;
        end;
        if s4[p].valid then
          undefine s4[p].word;
          undefine s4[p].forced;
          undefine s4[p].hit;
        end;
        s3[p] := s2[p];
        if s3[p].valid then
          undefine s3[p].word;
          undefine s3[p].forced;
        end;
        s2[p] := s1[p];
        s1[p] := s0[p];
        clear_stage(s0[p]);
        if p = 0 then in := in0; else in := in1; end;
        if in != 0 then
          s0[p].valid := true;
          s0[p].page := (in - 1) % PAGES;
          s0[p].idx := s0[p].page % PTT_SIZE;
          s0[p].store := in > 2;
          s0[p].norefill := false;
        end;
      end;
      for l : l1_t do killed[l] := false; end;
    end;
  end;
end;

-- ============================================================================
-- Progress
-- ============================================================================

liveness "every miss answered with a notice"
  !CHECK_PROGRESS
  | (forall q : page_t do !waiting[q] end)
  & (forall m : mq_t do mq[m].state = MQ_FREE end)
  & !walk.valid & mt_state = MT_IDLE;
