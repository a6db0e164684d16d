const
  ENTRIES : 4;
  STRIDE : ENTRIES;
  OFFSET : ENTRIES - 1;
  WRAP : 8 * STRIDE;
  HALF : WRAP / 2;
  FRAMES : 2;
  PLACES : 4;
  DEPTH : 3;

type
  side_t : enum { west, east };
  position_t : 0..WRAP - 1;
  distance_t : -HALF..HALF - 1;
  frame_t : 0..FRAMES - 1;
  sequence_t : 0..FRAMES;
  place_t : 0..PLACES - 1;
  pointer_t : 0..PLACES;
  index_t : 0..ENTRIES - 1;
  status_t : enum { absent, live, returning, returned };

  up_t : record
    valid : boolean;
    data : boolean;
    position : position_t;
  end;

  slice_t : record
    frame : sequence_t;
    walk : pointer_t;
    next : pointer_t;
    obligation : pointer_t;
    reported : position_t;
    beat : array [frame_t] of array [place_t] of status_t;
    up : up_t;
  end;

  -- position and stale are checker tags, the register file holds neither
  word_t : record
    waiting : boolean;
    side : side_t;
    position : position_t;
    stale : boolean;
  end;

var
  origin : position_t;
  size : array [frame_t] of pointer_t;
  slice : array [side_t] of slice_t;
  passed_at : array [side_t] of position_t;
  release_at : array [side_t] of position_t;
  walker : position_t;
  waiting : 0..ENTRIES;
  cleared : 0..ENTRIES;
  table : array [index_t] of word_t;

function other(side : side_t) : side_t;
begin
  if side = west then
    return east;
  end;
  return west;
end;

function plus(a : position_t; n : 0..WRAP) : position_t;
begin
  return (a + n) % WRAP;
end;

function minus(a : position_t; n : 0..WRAP) : position_t;
begin
  return (a + WRAP - n) % WRAP;
end;

-- signed difference a - b, as the 10-bit compare of the design
function distance(a : position_t; b : position_t) : distance_t;
begin
  return (a - b + WRAP + HALF) % WRAP - HALF;
end;

function start_of(frame : frame_t) : position_t;
begin
  return plus(origin, frame * STRIDE);
end;

function position_of(frame : frame_t; place : place_t) : position_t;
begin
  return plus(start_of(frame), place);
end;

function frame_of(q : position_t) : frame_t;
begin
  if distance(q, start_of(0)) < STRIDE then
    return 0;
  end;
  return 1;
end;

function place_of(q : position_t) : place_t;
begin
  return distance(q, start_of(frame_of(q)));
end;

function lower_release() : position_t;
begin
  if distance(release_at[west], release_at[east]) < 0 then
    return release_at[west];
  end;
  return release_at[east];
end;

function limit() : position_t;
begin
  return plus(walker, OFFSET);
end;

function unsent(side : side_t) : 0..PLACES;
var n : 0..PLACES;
begin
  n := 0;
  alias s : slice[side] do
    for p : place_t do
      if p >= s.next & p < s.walk then
        if s.beat[s.frame][p] = live then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- oldest examined beat not yet on the up bus, else the walk pointer
function first_unsent(side : side_t) : pointer_t;
begin
  alias s : slice[side] do
    for p : place_t do
      if p >= s.next & p < s.walk then
        if s.beat[s.frame][p] = live then
          return p;
        end;
      end;
    end;
    return s.walk;
  end;
end;

procedure empty_word(var word : word_t);
begin
  word.waiting := false;
  undefine word.side;
  undefine word.position;
  word.stale := false;
end;

-- both sides' occupancy decides which contributions a completion must carry
procedure complete(q : position_t; west_sent : boolean; east_sent : boolean);
var sent : boolean;
    f : frame_t;
    p : place_t;
begin
  f := frame_of(q);
  p := place_of(q);
  for side : side_t do
    if side = west then
      sent := west_sent;
    else
      sent := east_sent;
    end;
    alias b : slice[side].beat[f][p] do
      assert !isundefined(b) "completion before both sides have passed the position";
      if sent then
        assert b != absent "return to a side that sent no beat";
        assert b = live "position completes twice";
        b := returning;
      else
        assert b != live "completion misses a contribution";
        assert b = absent "position completes twice";
      end;
    end;
  end;
end;

procedure reset(start : position_t; first : pointer_t; second : pointer_t);
begin
  origin := start;
  size[0] := first;
  size[1] := second;
  for side : side_t do
    alias s : slice[side] do
      s.frame := 0;
      s.walk := 0;
      s.next := 0;
      s.obligation := 0;
      s.reported := minus(start, 1);
      undefine s.beat;
      s.up.valid := false;
      undefine s.up.data;
      undefine s.up.position;
    end;
    passed_at[side] := minus(start, 1);
    release_at[side] := minus(start, 1);
  end;
  walker := start;
  waiting := 0;
  cleared := ENTRIES;
  for i : index_t do
    empty_word(table[i]);
  end;
end;

startstate "two frames of four places"
  reset(0, PLACES, PLACES);
end;

startstate "a frame of two places, running positions wrap after it"
  reset(WRAP - STRIDE, 2, PLACES);
end;

-- rst_n in mid-exchange: every entry holds a stale beat of either side or nothing
ruleset e0 : 0..2; e1 : 0..2; e2 : 0..2; e3 : 0..2 do
  startstate "rst_n with stale entries"
    reset(0, PLACES, PLACES);
    for i : index_t do
      if (i = 0 & e0 > 0) | (i = 1 & e1 > 0) | (i = 2 & e2 > 0) | (i = 3 & e3 > 0) then
        table[i].waiting := true;
        table[i].stale := true;
        if (i = 0 & e0 = 1) | (i = 1 & e1 = 1) | (i = 2 & e2 = 1) | (i = 3 & e3 = 1) then
          table[i].side := west;
        else
          table[i].side := east;
        end;
      end;
    end;
    cleared := 0;
  end;
end;

rule "clear entry"
  cleared < ENTRIES
==>
begin
  empty_word(table[cleared]);
  cleared := cleared + 1;
end;

ruleset side : side_t do

  -- the walk takes a cell only when both its places lie below the limit
  ruleset occupancy : 0..3 do
    rule "walk cell"
      cleared = ENTRIES & slice[side].frame < FRAMES
      & slice[side].walk < size[slice[side].frame]
      & distance(position_of(slice[side].frame, slice[side].walk + 1), limit()) < 0
      & unsent(side) < DEPTH - 1
    ==>
    begin
      alias s : slice[side] do
        alias b : s.beat[s.frame] do
          if occupancy % 2 = 1 then
            b[s.walk] := live;
          else
            b[s.walk] := absent;
          end;
          if occupancy / 2 = 1 then
            b[s.walk + 1] := live;
          else
            b[s.walk + 1] := absent;
          end;
        end;
        s.walk := s.walk + 2;
      end;
    end;
  end;

  rule "send data beat"
    cleared = ENTRIES & slice[side].frame < FRAMES & !slice[side].up.valid
    & first_unsent(side) < slice[side].walk
  ==>
  var p : place_t;
      q : position_t;
  begin
    alias s : slice[side] do
      p := first_unsent(side);
      q := position_of(s.frame, p);
      assert distance(q, limit()) < 0 "data beat at or above the limit";
      s.up.valid := true;
      s.up.data := true;
      s.up.position := q;
      s.next := p + 1;
      s.reported := q;
    end;
  end;

  -- a beat in its send read or send buffer counts as unsent
  rule "send progress beat"
    cleared = ENTRIES & slice[side].frame < FRAMES & !slice[side].up.valid
    & distance(minus(plus(start_of(slice[side].frame), first_unsent(side)), 1), slice[side].reported) > 0
  ==>
  var q : position_t;
  begin
    alias s : slice[side] do
      q := minus(plus(start_of(s.frame), first_unsent(side)), 1);
      s.up.valid := true;
      s.up.data := false;
      s.up.position := q;
      s.reported := q;
    end;
  end;

  rule "obligation advances"
    cleared = ENTRIES & slice[side].frame < FRAMES
    & slice[side].obligation < size[slice[side].frame]
    & slice[side].obligation < slice[side].walk
    & (slice[side].beat[slice[side].frame][slice[side].obligation] = absent
       | slice[side].beat[slice[side].frame][slice[side].obligation] = returned)
  ==>
  begin
    alias s : slice[side] do
      s.beat[s.frame][s.obligation] := absent;
      s.obligation := s.obligation + 1;
    end;
  end;

  rule "sequence ends frame"
    cleared = ENTRIES & slice[side].frame < FRAMES
    & slice[side].walk = size[slice[side].frame]
    & slice[side].obligation = size[slice[side].frame]
    & slice[side].reported = position_of(slice[side].frame, size[slice[side].frame] - 1)
  ==>
  var f : frame_t;
  begin
    alias s : slice[side] do
      f := s.frame;
      s.frame := s.frame + 1;
      s.walk := 0;
      s.next := 0;
      s.obligation := 0;
      if slice[other(side)].frame > f then
        undefine slice[west].beat[f];
        undefine slice[east].beat[f];
      end;
    end;
  end;

  -- returns come back in any order
  ruleset f : frame_t; p : place_t do
    rule "return arrives"
      !isundefined(slice[side].beat[f][p]) & slice[side].beat[f][p] = returning
    ==>
    begin
      alias s : slice[side] do
        assert s.frame = f "return outside the frame of the sequence";
        s.beat[f][p] := returned;
      end;
    end;
  end;

  rule "table takes beat"
    slice[side].up.valid
  ==>
  var q : position_t;
      o : side_t;
  begin
    q := slice[side].up.position;
    o := other(side);
    assert distance(q, passed_at[side]) > 0 "beats out of position order";

    if !slice[side].up.data then
      passed_at[side] := q;
      release_at[side] := q;
    elsif distance(passed_at[o], q) >= 0 then
      alias e : table[q % ENTRIES] do
        if e.waiting & e.side = o then
          assert !e.stale "stale entry pairs";
          assert e.position = q "entry holds another position";
          complete(q, true, true);
          waiting := waiting - 1;
        else
          assert !e.waiting | e.stale "entry holds a beat of the sender";
          complete(q, side = west, side = east);
        end;
        empty_word(e);
      end;
      passed_at[side] := q;
      release_at[side] := minus(q, 1);
    else
      alias e : table[q % ENTRIES] do
        assert !e.waiting | e.stale "entry overwritten while waiting";
        e.stale := false;
        e.waiting := true;
        e.side := side;
        e.position := q;
      end;
      waiting := waiting + 1;
      passed_at[side] := q;
      release_at[side] := q;
    end;

    slice[side].up.valid := false;
    undefine slice[side].up.data;
    undefine slice[side].up.position;
  end;

end;

rule "walker jumps"
  cleared = ENTRIES & waiting = 0 & walker != plus(lower_release(), 1)
==>
begin
  assert distance(plus(lower_release(), 1), walker) > 0 "walker falls";
  walker := plus(lower_release(), 1);
end;

rule "walker reads"
  cleared = ENTRIES & waiting > 0 & distance(walker, lower_release()) <= 0
==>
begin
  alias e : table[walker % ENTRIES] do
    if e.waiting then
      assert !e.stale "stale entry released";
      assert e.position = walker "entry holds another position";
      complete(walker, e.side = west, e.side = east);
      waiting := waiting - 1;
      empty_word(e);
    end;
  end;
  walker := plus(walker, 1);
end;

rule "frames done"
  slice[west].frame = FRAMES & slice[east].frame = FRAMES
  & !slice[west].up.valid & !slice[east].up.valid
==>
begin
end;

invariant "waiting entries lie between the walker and the limit"
  forall i : index_t do
    !table[i].waiting | table[i].stale
    | (distance(table[i].position, walker) >= 0 & distance(table[i].position, limit()) < 0)
  end;

invariant "obligation passes only returned beats"
  forall side : side_t do
    slice[side].frame = FRAMES
    | forall p : place_t do
        p >= slice[side].obligation
        | slice[side].beat[slice[side].frame][p] = absent
        | slice[side].beat[slice[side].frame][p] = returned
      end
  end;

liveness "every frame ends"
  slice[west].frame = FRAMES & slice[east].frame = FRAMES
  & !slice[west].up.valid & !slice[east].up.valid;

cover "side held by its limit"
  exists side : side_t do
    slice[side].frame < FRAMES
    & slice[side].walk < size[slice[side].frame]
    & distance(position_of(slice[side].frame, slice[side].walk + 1), limit()) >= 0
  end;

cover "next frame waits in an entry of the last one"
  exists i : index_t do
    table[i].waiting & !table[i].stale & frame_of(table[i].position) = 1
    & (slice[west].frame = 0 | slice[east].frame = 0)
  end;

cover "walker releases a beat"
  waiting > 0 & distance(walker, lower_release()) <= 0 & table[walker % ENTRIES].waiting;

cover "returns out of position order"
  exists side : side_t do
    slice[side].frame < FRAMES
    & exists p : place_t do
        p > 0 & !isundefined(slice[side].beat[slice[side].frame][p])
        & slice[side].beat[slice[side].frame][p] = returned
        & slice[side].beat[slice[side].frame][p - 1] = returning
      end
  end;
