-- DPB cache pipeline model

const
  WAYS: 2;
  LINES: 3;
  BUMPS: 1;
  QUEUE: 2;
  MISSES: 2;

type
  way_t: 0..WAYS-1;
  addr_t: 0..LINES-1;
  gen_t: 0..BUMPS;
  miss_t: 0..MISSES-1;
  pin_t: 0..QUEUE+1;
  input_t: 0..LINES;

  wait_t: enum { ON_MISS, ON_WAY, ON_BUFFER };
  miss_state_t: enum { MISS_FREE, MISS_FILLING, MISS_HELD };

  tag_t: record
    addr: addr_t;
    gen: gen_t;
  end;

  way_entry_t: record
    valid: boolean;
    tag: tag_t;
    data: tag_t;
    pins: pin_t;
  end;

  request_t: record
    tag: tag_t;
    wait: wait_t;
    miss: miss_t;
    way: way_t;
    data: tag_t;
  end;

  miss_entry_t: record
    state: miss_state_t;
    tag: tag_t;
    order: 0..MISSES-1;
  end;

  stage_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  gen: gen_t;
  bumps: 0..BUMPS;
  way: array [way_t] of way_entry_t;
  accept: stage_t;
  compare: stage_t;
  queue: array [0..QUEUE-1] of request_t;
  queue_count: 0..QUEUE;
  miss: array [miss_t] of miss_entry_t;
  miss_count: 0..MISSES;
  read_valid: boolean;
  read_way: way_t;
  read_tag: tag_t;
  calm: boolean;


-- Helpers

function waiters(m: miss_t): boolean;
begin
  return exists i: 0..QUEUE-1 do
    i < queue_count & queue[i].wait = ON_MISS & queue[i].miss = m
  endexists;
end;

function oldest_fill(): miss_t;
var best: miss_t;
begin
  best := 0;
  for m: miss_t do
    if miss[m].state = MISS_FILLING & miss[m].order = 0 then
      best := m;
    endif;
  endfor;
  return best;
end;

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

procedure free_miss(m: miss_t);
begin
  for k: miss_t do
    if miss[k].state = MISS_FILLING & miss[k].order > miss[m].order then
      miss[k].order := miss[k].order - 1;
    endif;
  endfor;
  undefine miss[m];
  miss[m].state := MISS_FREE;
end;


startstate
begin
  gen := 0;
  bumps := 0;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
    way[w].pins := 0;
  endfor;
  undefine accept;
  accept.valid := false;
  undefine compare;
  compare.valid := false;
  undefine queue;
  queue_count := 0;
  for m: miss_t do
    undefine miss[m];
    miss[m].state := MISS_FREE;
  endfor;
  miss_count := 0;
  read_valid := false;
  undefine read_way;
  undefine read_tag;
  calm := false;
end;


-- One pclk cycle
--
-- Every stage reads the state as it was at the clock edge, except for the
-- forwarded fill install below. The inputs are
-- a new request (LINES means none), a slot update or new destination slot,
-- and the oldest fill returning.

ruleset input: input_t; update: boolean; fill: boolean do
  rule "cycle"
    !(update & (calm | bumps = BUMPS))
    & !(fill & !exists m: miss_t do miss[m].state = MISS_FILLING endexists)
  ==>
  var
    stall: boolean;
    hit: boolean;
    hit_way: way_t;
    merge: boolean;
    target: miss_t;
    victim: way_t;
    placed: boolean;
    filled: miss_t;
    reading: boolean;
  begin
    -- Read the head row from the data macro
    if read_valid then
      assert way[read_way].data.addr = read_tag.addr & way[read_way].data.gen = read_tag.gen
        "response row read from another line";
      way[read_way].pins := way[read_way].pins - 1;
      read_valid := false;
      undefine read_way;
      undefine read_tag;
    endif;

    -- Start the head read
    reading := false;
    if queue_count > 0 then
      if queue[0].wait = ON_WAY then
        read_valid := true;
        read_way := queue[0].way;
        read_tag := queue[0].tag;
        reading := true;
        pop_request();
      elsif queue[0].wait = ON_BUFFER then
        assert queue[0].data.addr = queue[0].tag.addr & queue[0].data.gen = queue[0].tag.gen
          "response row served from another fill";
        target := queue[0].miss;
        pop_request();
        if !exists i: 0..QUEUE-1 do
             i < queue_count & queue[i].wait = ON_BUFFER & queue[i].miss = target
           endexists then
          free_miss(target);
          miss_count := miss_count - 1;
        endif;
      endif;
    endif;

    -- Install the oldest fill in an idle macro cycle
    placed := false;
    if fill & !reading then
      filled := oldest_fill();
      if miss[filled].tag.gen = gen then
        for w: way_t do
          if !placed & way[w].pins = 0 & !way[w].valid then
            placed := true;
            victim := w;
          endif;
        endfor;
        for w: way_t do
          if !placed & way[w].pins = 0 then
            placed := true;
            victim := w;
          endif;
        endfor;
      endif;
      if placed then
        way[victim].valid := true;
        way[victim].tag := miss[filled].tag;
        way[victim].data := miss[filled].tag;
      endif;
      for i: 0..QUEUE-1 do
        if i < queue_count then
          if queue[i].wait = ON_MISS & queue[i].miss = filled then
            if placed then
              queue[i].wait := ON_WAY;
              queue[i].way := victim;
              way[victim].pins := way[victim].pins + 1;
              undefine queue[i].miss;
            else
              queue[i].wait := ON_BUFFER;
              queue[i].data := miss[filled].tag;
            endif;
          endif;
        endif;
      endfor;
      if placed | !waiters(filled) then
        if !exists i: 0..QUEUE-1 do
             i < queue_count & queue[i].wait = ON_BUFFER & queue[i].miss = filled
           endexists then
          free_miss(filled);
          miss_count := miss_count - 1;
        else
          miss[filled].state := MISS_HELD;
        endif;
      else
        miss[filled].state := MISS_HELD;
      endif;
    endif;

    -- Compare tags and allocate misses
    -- The install of this cycle is forwarded to the compare. Without it a
    -- request merges into the miss entry that is freed in the same cycle and
    -- is later served the next line that reuses the entry.
    stall := false;
    if compare.valid then
      hit := false;
      for w: way_t do
        if way[w].valid & way[w].tag.addr = compare.tag.addr & way[w].tag.gen = compare.tag.gen then
          hit := true;
          hit_way := w;
        endif;
      endfor;
      merge := false;
      if !hit then
        for m: miss_t do
          if miss[m].state = MISS_FILLING
             & miss[m].tag.addr = compare.tag.addr & miss[m].tag.gen = compare.tag.gen then
            merge := true;
            target := m;
          endif;
        endfor;
      endif;
      if queue_count = QUEUE | (!hit & !merge & miss_count = MISSES) then
        stall := true;
      else
        queue[queue_count].tag := compare.tag;
        if hit then
          queue[queue_count].wait := ON_WAY;
          queue[queue_count].way := hit_way;
          way[hit_way].pins := way[hit_way].pins + 1;
        else
          if !merge then
            for m: miss_t do
              if !merge & miss[m].state = MISS_FREE then
                merge := true;
                target := m;
                miss[m].state := MISS_FILLING;
                miss[m].tag := compare.tag;
                miss[m].order := 0;
                for k: miss_t do
                  if k != m & miss[k].state = MISS_FILLING then
                    miss[m].order := miss[m].order + 1;
                  endif;
                endfor;
              endif;
            endfor;
            miss_count := miss_count + 1;
          endif;
          queue[queue_count].wait := ON_MISS;
          queue[queue_count].miss := target;
        endif;
        queue_count := queue_count + 1;
      endif;
    endif;

    -- Advance the request registers
    if !stall then
      compare := accept;
      if input < LINES then
        accept.valid := true;
        accept.tag.addr := input;
        accept.tag.gen := gen;
      else
        undefine accept;
        accept.valid := false;
      endif;
    endif;

    -- Invalidate the slot and bump its generation
    if update then
      bumps := bumps + 1;
      gen := gen + 1;
      for w: way_t do
        way[w].valid := false;
      endfor;
    endif;
  end;
endruleset;

rule "settle"
  !calm
==>
begin
  calm := true;
end;


-- Properties

invariant "pins match readers"
  forall w: way_t do
    way[w].pins = (read_valid & read_way = w ? 1 : 0)
      + (queue_count > 0 & queue[0].wait = ON_WAY & queue[0].way = w ? 1 : 0)
      + (queue_count > 1 & queue[1].wait = ON_WAY & queue[1].way = w ? 1 : 0)
  endforall;

liveness "accepted requests complete"
  !calm | (queue_count = 0 & !compare.valid & !accept.valid & !read_valid);
