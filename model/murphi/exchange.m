const
  ENTRIES : 4;
  MARGIN : 2;
  AHEAD_LIMIT : ENTRIES - MARGIN;
  IN_FLIGHT : MARGIN + 1;
  CELLS : 3;
  FRAMES : 2;
  NODES : CELLS * FRAMES;
  BEATS : 2 * NODES;
  PENDING : 3;
  DOWN_DEPTH : 2 * PENDING;
  FIFO : 2;
  WINDOW : 4;
  STEP : 2;
  MAX_GAP : WINDOW + 1;
  MAX_KEY : STEP * (CELLS - 1) + MAX_GAP;

type
  side_t : enum { west, east };
  entry_t : 0..ENTRIES - 1;
  seq_t : 0..NODES;
  beat_seq_t : 0..BEATS;
  cell_t : 0..CELLS - 1;
  sum_t : 0..15;
  gap_t : 1..MAX_GAP;
  key_t : -1..MAX_KEY;
  frame_t : 0..FRAMES;

  up_beat_t : record
    parity : boolean;
    cell : cell_t;
    number : 0..1;
    sum : sum_t;
  end;

  down_beat_t : record
    parity : boolean;
    cell : cell_t;
    number : 0..1;
    sum : sum_t;
  end;

  merge_entry_t : record
    held : boolean;
    owner : side_t;
    parity : boolean;
    cell : cell_t;
    number : 0..1;
    sum : sum_t;
  end;

  slice_t : record
    taken : seq_t;
    sent : beat_seq_t;
    returned : beat_seq_t;
    retired : seq_t;
    up : array [0..IN_FLIGHT - 1] of up_beat_t;
    up_count : 0..IN_FLIGHT;
    down : array [0..DOWN_DEPTH - 1] of down_beat_t;
    down_count : 0..DOWN_DEPTH;
    out : seq_t;
  end;

var
  gap : gap_t;
  reorder : boolean;
  slice : array [side_t] of slice_t;
  table : array [entry_t] of merge_entry_t;
  write_pointer : array [side_t] of entry_t;
  ahead : -ENTRIES..ENTRIES;
  frames_out : frame_t;
  last_key : key_t;

function other(side : side_t) : side_t;
begin
  if side = west then
    return east;
  end;
  return west;
end;

function frame_of(n : seq_t) : frame_t;
begin
  return n / CELLS;
end;

function cell_of(n : seq_t) : cell_t;
begin
  return n % CELLS;
end;

function key_of(side : side_t; n : seq_t) : key_t;
begin
  if side = east then
    return STEP * cell_of(n) + gap;
  end;
  return STEP * cell_of(n);
end;

function contribution(side : side_t; b : beat_seq_t) : sum_t;
begin
  if side = west then
    return cell_of(b / 2) + 1 + b % 2;
  end;
  return 5 + 2 * cell_of(b / 2) + frame_of(b / 2);
end;

function exchanged() : boolean;
begin
  return gap <= WINDOW;
end;

function side_ahead(side : side_t) : -ENTRIES..ENTRIES;
begin
  if side = west then
    return ahead;
  end;
  return -ahead;
end;

-- the next cell of the frame, or the frame end for the last cell
function retire_after(n : seq_t) : seq_t;
begin
  if cell_of(n) = CELLS - 1 then
    return n;
  end;
  return n + 1;
end;

-- down beats up to beat 0 of the next cell, or both beats of the last cell
function retire_returned(n : seq_t) : beat_seq_t;
begin
  if cell_of(n) = CELLS - 1 then
    return 2 * n + 2;
  end;
  return 2 * n + 3;
end;

function later(side : side_t; n : seq_t; frame : frame_t; key : key_t) : boolean;
begin
  return frame_of(n) > frame | (frame_of(n) = frame & key_of(side, n) > key);
end;

-- head record, marker or frame end of a side against a record key
function clear_below(side : side_t; frame : frame_t; key : key_t) : boolean;
var progress : seq_t;
begin
  alias s : slice[side] do
    if s.out < s.retired then
      return later(side, s.out, frame, key);
    end;
    if s.retired < s.taken then
      return later(side, s.retired, frame, key);
    end;
    if s.taken = 0 then
      return false;
    end;
    progress := s.taken - 1;
    if frame_of(s.taken) > frame_of(progress) then
      return frame_of(progress) >= frame;
    end;
    return frame_of(progress) > frame | (frame_of(progress) = frame & key_of(side, progress) >= key);
  end;
end;

procedure clear_slice(side : side_t);
begin
  alias s : slice[side] do
    s.taken := 0;
    s.sent := 0;
    s.returned := 0;
    s.retired := 0;
    s.out := 0;
    s.up_count := 0;
    s.down_count := 0;
    undefine s.up;
    undefine s.down;
  end;
end;

procedure start(g : gap_t; r : boolean);
begin
  gap := g;
  reorder := r;
  for side : side_t do
    clear_slice(side);
    write_pointer[side] := 0;
  end;
  for i : entry_t do
    table[i].held := false;
    undefine table[i].owner;
    undefine table[i].parity;
    undefine table[i].cell;
    undefine table[i].number;
    undefine table[i].sum;
  end;
  ahead := 0;
  frames_out := 0;
  last_key := -1;
end;

procedure push_down(side : side_t; beat : down_beat_t);
begin
  alias s : slice[side] do
    assert s.down_count < DOWN_DEPTH "down channel overflow";
    s.down[s.down_count] := beat;
    s.down_count := s.down_count + 1;
  end;
end;

-- configurations
startstate "exchange, gap 1"
  start(1, false);
end;

startstate "exchange and reorder, gap 1"
  start(1, true);
end;

startstate "exchange and reorder, gap 3"
  start(3, true);
end;

startstate "reorder only, gap beyond the window"
  start(MAX_GAP, true);
end;

ruleset side : side_t do

  -- lane takes the next node
  rule "take node"
    slice[side].taken < NODES & slice[side].taken - slice[side].retired < PENDING
  ==>
  begin
    slice[side].taken := slice[side].taken + 1;
  end;

  -- plane beat onto the up bus
  rule "send beat"
    exchanged() & slice[side].sent / 2 < slice[side].taken
    & slice[side].up_count < IN_FLIGHT & side_ahead(side) < AHEAD_LIMIT
  ==>
  var beat : up_beat_t;
  begin
    alias s : slice[side] do
      beat.parity := frame_of(s.sent / 2) % 2 = 1;
      beat.cell := cell_of(s.sent / 2);
      beat.number := s.sent % 2;
      beat.sum := contribution(side, s.sent);
      s.up[s.up_count] := beat;
      s.up_count := s.up_count + 1;
      s.sent := s.sent + 1;
    end;
  end;

  -- merge table takes the oldest beat in flight
  rule "merge beat"
    slice[side].up_count > 0
  ==>
  var beat : up_beat_t;
      index : entry_t;
      down : down_beat_t;
  begin
    alias s : slice[side] do
      beat := s.up[0];
      for i := 0 to IN_FLIGHT - 2 do
        s.up[i] := s.up[i + 1];
      end;
      s.up_count := s.up_count - 1;
      undefine s.up[s.up_count];
    end;

    index := write_pointer[side];
    write_pointer[side] := (index + 1) % ENTRIES;

    alias e : table[index] do
      if side_ahead(side) < 0 then
        assert e.held & e.owner = other(side) "second beat finds no first beat";
        assert e.parity = beat.parity & e.cell = beat.cell & e.number = beat.number "second beat pairs with another beat";
        down.parity := beat.parity;
        down.cell := beat.cell;
        down.number := beat.number;
        down.sum := e.sum + beat.sum;
        push_down(west, down);
        push_down(east, down);
        e.held := false;
        undefine e.owner;
        undefine e.parity;
        undefine e.cell;
        undefine e.number;
        undefine e.sum;
      else
        assert !e.held "entry overwritten while holding an unmatched beat";
        e.held := true;
        e.owner := side;
        e.parity := beat.parity;
        e.cell := beat.cell;
        e.number := beat.number;
        e.sum := beat.sum;
      end;
    end;

    if side = west then
      ahead := ahead + 1;
    else
      ahead := ahead - 1;
    end;
  end;

  -- slice input register takes a down beat
  rule "return beat"
    slice[side].down_count > 0
  ==>
  var down : down_beat_t;
      b : beat_seq_t;
  begin
    alias s : slice[side] do
      down := s.down[0];
      for i := 0 to DOWN_DEPTH - 2 do
        s.down[i] := s.down[i + 1];
      end;
      s.down_count := s.down_count - 1;
      undefine s.down[s.down_count];

      assert s.returned < s.sent "down beat with no beat outstanding";
      b := s.returned;
      assert down.parity = (frame_of(b / 2) % 2 = 1) & down.cell = cell_of(b / 2) & down.number = b % 2 "down beat out of beat order";
      assert down.sum = contribution(west, b) + contribution(east, b) "returned sum misses a contribution";
      s.returned := s.returned + 1;
    end;
  end;

  -- pending head retires
  rule "retire node"
    slice[side].retired < slice[side].taken
    & slice[side].taken > retire_after(slice[side].retired)
    & (!exchanged() | slice[side].returned >= retire_returned(slice[side].retired))
    & (!reorder | slice[side].retired - slice[side].out < FIFO)
  ==>
  begin
    slice[side].retired := slice[side].retired + 1;
    if !reorder then
      slice[side].out := slice[side].retired;
    end;
  end;

  -- reorder passes the smaller head
  rule "pass record"
    reorder & slice[side].out < slice[side].retired
    & frame_of(slice[side].out) = frames_out
    & clear_below(other(side), frame_of(slice[side].out), key_of(side, slice[side].out))
  ==>
  var key : key_t;
  begin
    key := key_of(side, slice[side].out);
    assert key > last_key "record out of key order";
    last_key := key;
    slice[side].out := slice[side].out + 1;
  end;

end;

rule "frame end beat"
  reorder & frames_out < FRAMES
  & slice[west].out >= (frames_out + 1) * CELLS
  & slice[east].out >= (frames_out + 1) * CELLS
==>
begin
  frames_out := frames_out + 1;
  last_key := -1;
end;

rule "frames done"
  slice[west].retired = NODES & slice[east].retired = NODES
  & (!reorder | frames_out = FRAMES)
==>
begin
end;

invariant "pending store within capacity"
  forall side : side_t do
    slice[side].taken - slice[side].retired <= PENDING
  end;

invariant "reorder fifo within capacity"
  forall side : side_t do
    slice[side].retired - slice[side].out <= FIFO
  end;

liveness "both frames end"
  slice[west].retired = NODES & slice[east].retired = NODES
  & (!reorder | frames_out = FRAMES);

cover "a side held by credit"
  exchanged() & (ahead = AHEAD_LIMIT | ahead = -AHEAD_LIMIT);

cover "entry reused"
  exchanged() & slice[west].sent > ENTRIES & slice[east].sent > ENTRIES;

cover "reorder fifo full"
  reorder & slice[west].retired - slice[west].out = FIFO;
