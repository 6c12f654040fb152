-- DPB message model

const
  BLOCKS: 2;
  WRITES: 2;
  BUMPS: 1;
  QUEUE: 2;
  MISSES: 2;
  WINDOW: 2;
  DEPTH: 2;
  LINKS: 2;
  READS: 2;

type
  block_t: 0..BLOCKS-1;
  version_t: 0..WRITES;
  count_t: 0..WRITES;
  gen_t: 0..BUMPS;
  miss_t: 0..MISSES-1;
  entry_t: 0..WINDOW-1;
  fifo_t: 0..DEPTH-1;

  p_state_t: enum { P_RESTART, P_RELEASE, P_RUN };
  m_state_t: enum { M_WAIT, M_RUN, M_DRAIN, M_ACK };
  miss_state_t: enum { MISS_FREE, MISS_NEW, MISS_SENT };
  kind_t: enum { FREE, FILL, WRITE };
  bus_t: enum { IDLE, AW_SENT, W_SENT, B_READY };

  request_t: record
    block: block_t;
    gen: gen_t;
    ready: boolean;
    miss: miss_t;
    data_gen: gen_t;
  end;

  miss_entry_t: record
    state: miss_state_t;
    block: block_t;
    gen: gen_t;
    seq: count_t;
    floor: version_t;
  end;

  line_t: record
    valid: boolean;
    gen: gen_t;
  end;

  fill_t: record
    block: block_t;
    seq: count_t;
    gen: gen_t;
  end;

  beat_t: record
    block: block_t;
    gen: gen_t;
    version: version_t;
  end;

  tile_t: record
    block: block_t;
    version: version_t;
    tile: count_t;
  end;

  slot_t: record
    kind: kind_t;
    block: block_t;
    gen: gen_t;
    tile: count_t;
    issued: boolean;
    age: entry_t;
  end;

  bus_entry_t: record
    state: bus_t;
    block: block_t;
    version: version_t;
  end;

var
  -- restart handshake
  p_state: p_state_t;
  p_mclk_lost: boolean;
  m_state: m_state_t;
  p_req_seen: boolean;
  m_ack_seen: boolean;

  -- pclk side
  queue: array [0..QUEUE-1] of request_t;
  queue_count: 0..QUEUE;
  miss: array [miss_t] of miss_entry_t;
  sent: array [0..MISSES-1] of miss_t;
  sent_count: 0..MISSES;
  line: array [block_t] of line_t;
  gen: gen_t;
  tile_seq: count_t;
  pack: tile_t;
  pack_valid: boolean;

  -- crossings
  fill_link: array [0..LINKS-1] of fill_t;
  fill_count: 0..LINKS;
  beat_link: beat_t;
  beat_valid: boolean;

  -- wb_fifo
  ram: array [fifo_t] of tile_t;
  write_ptr: count_t;
  free_copy: count_t;
  write_copy: count_t;
  issue_ptr: count_t;
  free_ptr: count_t;
  replay_end: count_t;
  done: array [fifo_t] of boolean;

  -- burst_sched window
  window: array [entry_t] of slot_t;
  window_count: 0..WINDOW;

  -- AXI and memory
  ar: array [0..READS-1] of beat_t;
  ar_count: 0..READS;
  r: array [0..READS-1] of beat_t;
  r_count: 0..READS;
  bus: array [entry_t] of bus_entry_t;
  w_order: array [0..WINDOW-1] of entry_t;
  w_count: 0..WINDOW;
  memory: array [block_t] of version_t;

  -- checker state
  writes: count_t;
  bumps: gen_t;
  committed: array [block_t] of version_t;
  calm: boolean;


-- Queue helpers

procedure pop_request();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[QUEUE-1];
  queue_count := queue_count - 1;
end;

procedure pop_fill();
begin
  for i: 0..LINKS-2 do
    if i + 1 < fill_count then
      fill_link[i] := fill_link[i+1];
    else
      undefine fill_link[i];
    endif;
  endfor;
  undefine fill_link[LINKS-1];
  fill_count := fill_count - 1;
end;

procedure pop_sent();
begin
  for i: 0..MISSES-2 do
    if i + 1 < sent_count then
      sent[i] := sent[i+1];
    else
      undefine sent[i];
    endif;
  endfor;
  undefine sent[MISSES-1];
  sent_count := sent_count - 1;
end;

procedure pop_ar();
begin
  for i: 0..READS-2 do
    if i + 1 < ar_count then
      ar[i] := ar[i+1];
    else
      undefine ar[i];
    endif;
  endfor;
  undefine ar[READS-1];
  ar_count := ar_count - 1;
end;

procedure pop_r();
begin
  for i: 0..READS-2 do
    if i + 1 < r_count then
      r[i] := r[i+1];
    else
      undefine r[i];
    endif;
  endfor;
  undefine r[READS-1];
  r_count := r_count - 1;
end;

procedure pop_w();
begin
  for i: 0..WINDOW-2 do
    if i + 1 < w_count then
      w_order[i] := w_order[i+1];
    else
      undefine w_order[i];
    endif;
  endfor;
  undefine w_order[WINDOW-1];
  w_count := w_count - 1;
end;

procedure free_miss(m: miss_t);
begin
  undefine miss[m];
  miss[m].state := MISS_FREE;
end;

procedure free_slot(e: entry_t);
begin
  for f: entry_t do
    if window[f].kind != FREE & window[f].age > window[e].age then
      window[f].age := window[f].age - 1;
    endif;
  endfor;
  undefine window[e];
  window[e].kind := FREE;
  window_count := window_count - 1;
end;

procedure clear_bus(e: entry_t);
begin
  undefine bus[e];
  bus[e].state := IDLE;
end;

function older_write(e: entry_t): boolean;
begin
  return exists f: entry_t do
    window[f].kind = WRITE & window[f].block = window[e].block & window[f].age < window[e].age
  endexists;
end;

function older_fill_waiting(e: entry_t): boolean;
begin
  return exists f: entry_t do
    window[f].kind = FILL & !window[f].issued & window[f].age < window[e].age
  endexists;
end;

function oldest_issued_fill(): entry_t;
var best: entry_t;
begin
  best := 0;
  for e: entry_t do
    if window[e].kind = FILL & window[e].issued then
      if window[best].kind != FILL | !window[best].issued | window[e].age < window[best].age then
        best := e;
      endif;
    endif;
  endfor;
  return best;
end;

function fill_waits_r(): boolean;
begin
  return exists e: entry_t do window[e].kind = FILL & window[e].issued endexists;
end;

function write_in_window(): boolean;
begin
  return exists e: entry_t do window[e].kind = WRITE endexists;
end;


-- Surviving copies of a block after a reset

procedure recount();
var v: version_t;
begin
  for b: block_t do
    v := memory[b];
    for e: entry_t do
      if (bus[e].state = W_SENT | bus[e].state = B_READY) & bus[e].block = b & bus[e].version > v then
        v := bus[e].version;
      endif;
      if window[e].kind = WRITE & window[e].block = b & ram[window[e].tile % DEPTH].version > v then
        v := ram[window[e].tile % DEPTH].version;
      endif;
    endfor;
    for t: count_t do
      if t >= issue_ptr & t < replay_end & ram[t % DEPTH].block = b & ram[t % DEPTH].version > v then
        v := ram[t % DEPTH].version;
      endif;
    endfor;
    if p_state = P_RUN | p_mclk_lost then
      for t: count_t do
        if t >= free_copy & t < write_ptr & ram[t % DEPTH].block = b & ram[t % DEPTH].version > v then
          v := ram[t % DEPTH].version;
        endif;
      endfor;
      if pack_valid & pack.block = b & pack.version > v then
        v := pack.version;
      endif;
    endif;
    committed[b] := v;
  endfor;
end;


-- Drain after a pixel side reset

procedure start_drain();
begin
  m_state := M_DRAIN;
  undefine fill_link;
  fill_count := 0;
  for e: entry_t do
    if window[e].kind = FILL & !window[e].issued then
      free_slot(e);
    elsif window[e].kind = WRITE & !window[e].issued & window[e].tile >= replay_end then
      free_slot(e);
    endif;
  endfor;
end;


-- Pixel side reset

procedure reset_pclk();
begin
  p_state := P_RESTART;
  p_mclk_lost := false;
  m_ack_seen := false;
  undefine queue;
  queue_count := 0;
  for m: miss_t do
    free_miss(m);
  endfor;
  undefine sent;
  sent_count := 0;
  for b: block_t do
    line[b].valid := false;
    undefine line[b].gen;
  endfor;
  tile_seq := 0;
  undefine pack;
  pack_valid := false;
  undefine fill_link;
  fill_count := 0;
  undefine beat_link;
  beat_valid := false;
  write_ptr := 0;
  free_copy := 0;

  -- Stop mclk before the pointers jump. It sees the raw pclk reset through
  -- a reset synchronizer that asserts at once and counts as p_req, so an
  -- mclk still in ACK from the previous restart does not leave it.
  p_req_seen := true;
  if m_state = M_RUN then
    start_drain();
  endif;
  recount();
end;


-- Memory side reset

procedure reset_mclk();
begin
  m_state := M_WAIT;
  p_req_seen := false;
  for e: entry_t do
    undefine window[e];
    window[e].kind := FREE;
    clear_bus(e);
  endfor;
  window_count := 0;
  undefine ar;
  ar_count := 0;
  undefine r;
  r_count := 0;
  undefine w_order;
  w_count := 0;
  undefine fill_link;
  fill_count := 0;
  undefine beat_link;
  beat_valid := false;
  for i: fifo_t do
    done[i] := false;
  endfor;
  issue_ptr := 0;
  free_ptr := 0;
  write_copy := 0;
  replay_end := 0;
  -- Hold pclk in RESTART from any state and clear its m_ack synchronizer.
  -- A short mclk reset seen only in RELEASE would otherwise let pclk run
  -- against an mclk that waits for p_req.
  if p_state = P_RUN then
    p_mclk_lost := true;
  endif;
  p_state := P_RESTART;
  m_ack_seen := false;

  -- Send every fill again that is not installed yet
  for m: miss_t do
    if miss[m].state = MISS_SENT then
      miss[m].state := MISS_NEW;
    endif;
  endfor;
  undefine sent;
  sent_count := 0;
  recount();
end;


startstate
begin
  p_state := P_RESTART;
  p_mclk_lost := false;
  m_state := M_WAIT;
  p_req_seen := false;
  m_ack_seen := false;
  undefine queue;
  queue_count := 0;
  for m: miss_t do
    free_miss(m);
  endfor;
  undefine sent;
  sent_count := 0;
  for b: block_t do
    line[b].valid := false;
    undefine line[b].gen;
    memory[b] := 0;
    committed[b] := 0;
  endfor;
  gen := 0;
  tile_seq := 0;
  undefine pack;
  pack_valid := false;
  undefine fill_link;
  fill_count := 0;
  undefine beat_link;
  beat_valid := false;
  undefine ram;
  write_ptr := 0;
  free_copy := 0;
  write_copy := 0;
  issue_ptr := 0;
  free_ptr := 0;
  replay_end := 0;
  for e: entry_t do
    undefine window[e];
    window[e].kind := FREE;
    clear_bus(e);
  endfor;
  for i: fifo_t do
    done[i] := false;
  endfor;
  window_count := 0;
  undefine ar;
  ar_count := 0;
  undefine r;
  r_count := 0;
  undefine w_order;
  w_count := 0;
  writes := 0;
  bumps := 0;
  calm := false;
end;


-- Faults and slot updates

rule "pclk reset"
  !calm
==>
begin
  reset_pclk();
end;

rule "mclk reset"
  !calm
==>
begin
  reset_mclk();
end;

rule "slot update"
  !calm & p_state = P_RUN & bumps < BUMPS
==>
begin
  bumps := bumps + 1;
  gen := gen + 1;
  for b: block_t do
    line[b].valid := false;
    undefine line[b].gen;
  endfor;
end;

-- Stop faults and new work, to check that accepted work completes
rule "settle"
  !calm
==>
begin
  calm := true;
end;


-- Restart handshake, pclk

rule "pclk sees ack"
  p_state = P_RESTART & m_ack_seen
==>
begin
  p_state := P_RELEASE;
end;

rule "pclk runs"
  p_state = P_RELEASE & !m_ack_seen
==>
begin
  p_state := P_RUN;
  p_mclk_lost := false;
end;

rule "sync m_ack"
  m_ack_seen != (m_state = M_ACK)
==>
begin
  m_ack_seen := (m_state = M_ACK);
end;


-- Restart handshake, mclk

rule "sync p_req"
  p_req_seen != (p_state = P_RESTART)
==>
begin
  p_req_seen := (p_state = P_RESTART);
end;

rule "mclk drains"
  m_state = M_RUN & p_req_seen
==>
begin
  start_drain();
end;

rule "mclk drained"
  m_state = M_DRAIN & !fill_waits_r() & !write_in_window() & issue_ptr >= replay_end
==>
begin
  m_state := M_ACK;
end;

rule "mclk acks"
  m_state = M_WAIT & p_req_seen
==>
begin
  m_state := M_ACK;
end;

-- Load the wb_fifo pointers on leaving ACK, not on entering it. A pclk reset
-- during ACK moves the pclk pointers after an early load.
rule "mclk runs"
  m_state = M_ACK & !p_req_seen
==>
begin
  m_state := M_RUN;
  for i: fifo_t do
    if !exists t: count_t do t >= free_copy & t < write_ptr & t % DEPTH = i endexists then
      undefine ram[i];
    endif;
  endfor;
  issue_ptr := free_copy;
  free_ptr := free_copy;
  write_copy := write_ptr;
  replay_end := write_ptr;
  for i: fifo_t do
    done[i] := false;
  endfor;
end;


-- Reference requests

ruleset b: block_t do
  rule "accept request"
    !calm & p_state = P_RUN & queue_count < QUEUE
  ==>
  var
    m: miss_t;
    found: boolean;
  begin
    alias q: queue[queue_count] do
      q.block := b;
      q.gen := gen;
      if line[b].valid & line[b].gen = gen then
        q.ready := true;
        q.data_gen := line[b].gen;
        queue_count := queue_count + 1;
      else
        found := false;
        for k: miss_t do
          if !found & miss[k].state != MISS_FREE & miss[k].block = b & miss[k].gen = gen then
            found := true;
            m := k;
          endif;
        endfor;
        if !found then
          for k: miss_t do
            if !found & miss[k].state = MISS_FREE then
              found := true;
              m := k;
              miss[k].state := MISS_NEW;
              miss[k].block := b;
              miss[k].gen := gen;
              miss[k].seq := tile_seq;
              miss[k].floor := committed[b];
            endif;
          endfor;
        endif;
        if found then
          q.ready := false;
          q.miss := m;
          queue_count := queue_count + 1;
        else
          undefine q;
        endif;
      endif;
    endalias;
  end;
endruleset;

rule "send response"
  p_state = P_RUN & queue_count > 0 & queue[0].ready
==>
begin
  assert queue[0].data_gen = queue[0].gen "response from another slot generation";
  pop_request();
end;


-- Fill requests to mclk

ruleset m: miss_t do
  rule "issue fill"
    p_state = P_RUN & miss[m].state = MISS_NEW & fill_count < LINKS & sent_count < MISSES
  ==>
  begin
    miss[m].state := MISS_SENT;
    fill_link[fill_count].block := miss[m].block;
    fill_link[fill_count].seq := miss[m].seq;
    fill_link[fill_count].gen := miss[m].gen;
    fill_count := fill_count + 1;
    sent[sent_count] := m;
    sent_count := sent_count + 1;
  end;
endruleset;


-- Fill data at pclk

rule "take fill line"
  p_state = P_RUN & beat_valid
==>
var
  m: miss_t;
begin
  if sent_count = 0 then
    error "fill line with no fill outstanding";
  endif;
  m := sent[0];
  assert miss[m].block = beat_link.block & miss[m].gen = beat_link.gen "fill line for another miss";
  assert beat_link.version >= miss[m].floor "fill older than an accepted tile";
  for i: 0..QUEUE-1 do
    if i < queue_count then
      if !queue[i].ready & queue[i].miss = m then
        queue[i].ready := true;
        queue[i].data_gen := beat_link.gen;
        undefine queue[i].miss;
      endif;
    endif;
  endfor;
  if beat_link.gen = gen then
    line[beat_link.block].valid := true;
    line[beat_link.block].gen := beat_link.gen;
  endif;
  free_miss(m);
  pop_sent();
  undefine beat_link;
  beat_valid := false;
end;


-- Reconstructed tiles

ruleset b: block_t do
  rule "accept tile"
    !calm & p_state = P_RUN & !pack_valid & writes < WRITES
  ==>
  begin
    writes := writes + 1;
    pack.block := b;
    pack.version := writes;
    pack.tile := tile_seq;
    pack_valid := true;
    tile_seq := tile_seq + 1;
    committed[b] := writes;
  end;
endruleset;

rule "push tile"
  p_state = P_RUN & pack_valid & write_ptr - free_copy < DEPTH
==>
begin
  ram[write_ptr % DEPTH] := pack;
  write_ptr := write_ptr + 1;
  undefine pack;
  pack_valid := false;
end;

rule "sync free pointer"
  free_copy != free_ptr & !p_mclk_lost & p_state = P_RUN
==>
begin
  for t: count_t do
    if t >= free_copy & t < free_ptr then
      undefine ram[t % DEPTH];
    endif;
  endfor;
  free_copy := free_ptr;
end;

rule "sync write pointer"
  write_copy != write_ptr & m_state = M_RUN
==>
begin
  if write_ptr < issue_ptr then
    error "write pointer moved behind the issue pointer";
  endif;
  write_copy := write_ptr;
end;


-- Window admission

-- Rewrites after an mclk reset go on through a pclk reset. Some of them
-- had their B before, and dropping a newer one after an older one has been
-- written again would leave memory older than an acknowledged write.
rule "admit tile"
  window_count < WINDOW
  & (m_state = M_RUN & issue_ptr < write_copy | m_state = M_DRAIN & issue_ptr < replay_end)
==>
var
  e: entry_t;
begin
  for k: entry_t do
    if window[k].kind = FREE then
      e := k;
    endif;
  endfor;
  window[e].kind := WRITE;
  window[e].block := ram[issue_ptr % DEPTH].block;
  window[e].tile := issue_ptr;
  window[e].issued := false;
  window[e].age := window_count;
  window_count := window_count + 1;
  issue_ptr := issue_ptr + 1;
end;

rule "admit fill"
  m_state = M_RUN & fill_count > 0 & window_count < WINDOW
  & fill_link[0].seq <= issue_ptr
==>
var
  e: entry_t;
begin
  for k: entry_t do
    if window[k].kind = FREE then
      e := k;
    endif;
  endfor;
  window[e].kind := FILL;
  window[e].block := fill_link[0].block;
  window[e].gen := fill_link[0].gen;
  window[e].issued := false;
  window[e].age := window_count;
  window_count := window_count + 1;
  pop_fill();
end;


-- AXI issue

-- Fills leave in fill_req order because fill_beat carries no tag
ruleset e: entry_t do
  rule "issue AR"
    m_state = M_RUN & window[e].kind = FILL & !window[e].issued
    & !older_write(e) & !older_fill_waiting(e) & ar_count < READS
  ==>
  begin
    window[e].issued := true;
    ar[ar_count].block := window[e].block;
    ar[ar_count].gen := window[e].gen;
    ar_count := ar_count + 1;
  end;

  rule "issue AW"
    (m_state = M_RUN | m_state = M_DRAIN) & window[e].kind = WRITE & !window[e].issued & !older_write(e)
    & bus[e].state = IDLE
  ==>
  begin
    window[e].issued := true;
    bus[e].state := AW_SENT;
    bus[e].block := window[e].block;
    w_order[w_count] := e;
    w_count := w_count + 1;
  end;
endruleset;

rule "send W"
  (m_state = M_RUN | m_state = M_DRAIN) & w_count > 0
==>
var
  e: entry_t;
begin
  e := w_order[0];
  assert window[e].kind = WRITE "W data without a write in the window";
  assert ram[window[e].tile % DEPTH].tile = window[e].tile "W data read from another tile";
  bus[e].version := ram[window[e].tile % DEPTH].version;
  bus[e].state := W_SENT;
  pop_w();
end;


-- Memory

rule "memory reads"
  ar_count > 0 & r_count < READS
==>
begin
  r[r_count].block := ar[0].block;
  r[r_count].gen := ar[0].gen;
  r[r_count].version := memory[ar[0].block];
  r_count := r_count + 1;
  pop_ar();
end;

ruleset e: entry_t do
  rule "memory writes"
    bus[e].state = W_SENT
  ==>
  begin
    memory[bus[e].block] := bus[e].version;
    bus[e].state := B_READY;
  end;
endruleset;


-- Responses at mclk

rule "take R"
  (m_state = M_RUN | m_state = M_DRAIN) & r_count > 0 & (!beat_valid | m_state = M_DRAIN)
==>
var
  e: entry_t;
begin
  if !fill_waits_r() then
    error "R with no fill issued";
  endif;
  e := oldest_issued_fill();
  assert window[e].block = r[0].block "R for another fill";
  if m_state = M_RUN then
    beat_link := r[0];
    beat_valid := true;
  endif;
  free_slot(e);
  pop_r();
end;

ruleset e: entry_t do
  rule "take B"
    (m_state = M_RUN | m_state = M_DRAIN) & bus[e].state = B_READY
  ==>
  begin
    if window[e].kind != WRITE | !window[e].issued then
      error "B with no write issued on its ID";
    endif;
    done[window[e].tile % DEPTH] := true;
    free_slot(e);
    clear_bus(e);
  end;
endruleset;

rule "free FIFO entry"
  m_state = M_RUN & free_ptr < issue_ptr & done[free_ptr % DEPTH]
==>
begin
  done[free_ptr % DEPTH] := false;
  free_ptr := free_ptr + 1;
end;


-- Properties

invariant "last write wins"
  !(p_state = P_RUN & !pack_valid & free_copy = write_ptr & window_count = 0)
  | forall b: block_t do memory[b] = committed[b] endforall;

-- Stop once all accepted work is done. A calm state without an enabled
-- rule is a deadlock, and the rules left in calm states only make progress.
rule "finished"
  calm & queue_count = 0 & !pack_valid & free_copy = write_ptr & p_state = P_RUN
==>
begin
end;
