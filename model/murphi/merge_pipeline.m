const
  ENTRIES : 4;
  GROUP : 2;
  GROUPS : ENTRIES / GROUP;
  MARGIN : 1;
  OFFSET : ENTRIES - MARGIN;
  LAST : 7;
  ROUND_TRIP : 8;
  BANK_CLEAR : 2 * ENTRIES;

type
  side_t : enum { west, east };
  position_t : 0..LAST;
  report_t : -1..LAST;
  walker_t : 0..LAST + 1;
  limit_t : 0..LAST + 1 + OFFSET;
  index_t : 0..ENTRIES - 1;
  group_t : 0..GROUPS - 1;
  age_t : 0..ROUND_TRIP;
  status_t : enum { none, sent };
  kind_t : enum { idle, data, release };
  down_kind_t : enum { quiet, result, bound };

  -- position and stale are checker tags, the register file holds neither
  word_t : record
    waiting : boolean;
    side : side_t;
    position : position_t;
    stale : boolean;
  end;

  beat_t : record
    valid : boolean;
    data : boolean;
    position : position_t;
    age : age_t;
  end;

  stage_t : record
    kind : kind_t;
    side : side_t;
    position : position_t;
    completes : boolean;
    age : age_t;
    writes : boolean;
    word : word_t;
    to_west : boolean;
    to_east : boolean;
  end;

  down_t : record
    kind : down_kind_t;
    position : position_t;
    timed : boolean;
    age : age_t;
    value : limit_t;
  end;

var
  cycle : 0..BANK_CLEAR;
  odd : boolean;

  -- slices
  next : array [side_t] of 0..LAST + 1;
  limit_register : array [side_t] of limit_t;
  status : array [side_t] of array [position_t] of status_t;
  output : array [side_t] of beat_t;

  -- merge table
  input : beat_t;
  input_side : side_t;
  read : stage_t;
  add : stage_t;
  read_data : word_t;
  write : stage_t;
  quotient : stage_t;
  down : array [side_t] of array [0..2] of down_t;
  passed_at : array [side_t] of report_t;
  release_at : array [side_t] of report_t;
  boundary_early : report_t;
  boundary : report_t;
  walker : walker_t;
  waiting : 0..ENTRIES;
  groups : array [group_t] of boolean;
  regfile : array [index_t] of word_t;

function other(side : side_t) : side_t;
begin
  if side = west then
    return east;
  end;
  return west;
end;

function group_of(position : walker_t) : group_t;
begin
  return (position / GROUP) % GROUPS;
end;

function limit() : limit_t;
begin
  return walker + OFFSET;
end;

-- an entry that a pairing beat or a release has read but not yet written empty
function consumed(i : index_t) : boolean;
begin
  return (read.kind != idle & read.position % ENTRIES = i)
    | (add.kind != idle & add.position % ENTRIES = i)
    | (write.writes & write.position % ENTRIES = i);
end;

procedure empty_word(var word : word_t);
begin
  word.waiting := false;
  undefine word.side;
  undefine word.position;
  word.stale := false;
end;

procedure clear_beat(var beat : beat_t);
begin
  beat.valid := false;
  undefine beat.data;
  undefine beat.position;
  undefine beat.age;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.kind := idle;
  undefine stage.side;
  undefine stage.position;
  undefine stage.completes;
  undefine stage.age;
  stage.writes := false;
  undefine stage.word;
  stage.to_west := false;
  stage.to_east := false;
end;

procedure clear_down(var d : down_t);
begin
  d.kind := quiet;
  undefine d.position;
  undefine d.timed;
  undefine d.age;
  undefine d.value;
end;

procedure older(var stage : stage_t);
begin
  if !isundefined(stage.age) then
    stage.age := stage.age + 1;
  end;
end;

-- the sides that sent a data beat at q must be exactly the ones in the result
procedure check_result(q : position_t; to_west : boolean; to_east : boolean);
var sends : boolean;
begin
  for side : side_t do
    if side = west then
      sends := to_west;
    else
      sends := to_east;
    end;
    if sends then
      assert status[side][q] = sent "result for a side that sent no beat";
    else
      assert status[side][q] = none "result misses a contribution";
    end;
  end;
end;

procedure reset(stale : 0..3);
begin
  odd := false;
  for side : side_t do
    next[side] := 0;
    limit_register[side] := OFFSET;
    for q : position_t do
      status[side][q] := none;
    end;
    clear_beat(output[side]);
    for i : 0..2 do
      clear_down(down[side][i]);
    end;
    passed_at[side] := -1;
    release_at[side] := -1;
  end;
  clear_beat(input);
  undefine input_side;
  clear_stage(read);
  clear_stage(add);
  empty_word(read_data);
  clear_stage(write);
  clear_stage(quotient);
  boundary_early := -1;
  boundary := -1;
  walker := 0;
  waiting := 0;
  for g : group_t do
    groups[g] := false;
  end;
  for i : index_t do
    empty_word(regfile[i]);
    if stale > 0 then
      regfile[i].waiting := true;
      regfile[i].stale := true;
      if stale = 1 | (stale = 3 & i % 2 = 0) then
        regfile[i].side := west;
      else
        regfile[i].side := east;
      end;
    end;
  end;
  if stale > 0 then
    cycle := 0;
  else
    cycle := BANK_CLEAR;
  end;
end;

startstate "after the clear"
  reset(0);
end;

-- rst_n leaves the register file as it was: all west, all east or mixed
ruleset stale : 1..3 do
  startstate "rst_n with stale entries"
    reset(stale);
  end;
end;

-- one clk cycle; the side whose slot comes next may load a beat at step positions past its last report
ruleset choice : 0..5 do
  rule "cycle"
    choice = 0
    | cycle = BANK_CLEAR
      & (choice <= 2 & next[odd ? west : east] + choice - 1 <= LAST
         & next[odd ? west : east] + choice - 1 < limit_register[odd ? west : east]
         | choice > 2 & next[odd ? west : east] + choice - 3 <= LAST
           & next[odd ? west : east] + choice - 3 < limit_register[odd ? west : east])
  ==>
  var sender : side_t;
      q : position_t;
      word : word_t;
      step : 0..2;
      g : group_t;
      pairs : boolean;
      next_output : array [side_t] of beat_t;
      next_input : beat_t;
      next_input_side : side_t;
      next_read : stage_t;
      next_add : stage_t;
      next_read_data : word_t;
      next_write : stage_t;
      next_quotient : stage_t;
      next_down : array [side_t] of array [0..2] of down_t;
      next_passed : array [side_t] of report_t;
      next_release : array [side_t] of report_t;
      next_walker : walker_t;
      next_waiting : 0..ENTRIES;
      next_groups : array [group_t] of boolean;
  begin
    -- slice input registers
    for side : side_t do
      alias d : down[side][2] do
        if d.kind = result then
          assert status[side][d.position] = sent "result for a beat not outstanding";
          if d.timed then
            assert d.age = ROUND_TRIP "round trip differs from the stage table";
          end;
          status[side][d.position] := none;
        elsif d.kind = bound then
          assert d.value >= limit_register[side] "limit falls";
          limit_register[side] := d.value;
        end;
      end;
    end;

    -- route and return register
    for side : side_t do
      next_down[side][2] := down[side][1];
      next_down[side][1] := down[side][0];
      if next_down[side][2].kind = result & next_down[side][2].timed then
        next_down[side][2].age := next_down[side][2].age + 1;
      end;
      if next_down[side][1].kind = result & next_down[side][1].timed then
        next_down[side][1].age := next_down[side][1].age + 1;
      end;
      clear_down(next_down[side][0]);
      if (side = west & quotient.to_west) | (side = east & quotient.to_east) then
        next_down[side][0].kind := result;
        next_down[side][0].position := quotient.position;
        next_down[side][0].timed := quotient.kind = data;
        if quotient.kind = data then
          next_down[side][0].age := quotient.age + 1;
        end;
      else
        next_down[side][0].kind := bound;
        next_down[side][0].value := limit();
      end;
    end;

    -- vertex stage 2
    next_quotient := write;
    older(next_quotient);
    next_quotient.writes := false;
    undefine next_quotient.word;
    if !write.to_west & !write.to_east then
      clear_stage(next_quotient);
    end;

    -- register file read sees the old word on a write to the same address
    if read.kind != idle then
      next_read_data := regfile[read.position % ENTRIES];
    else
      empty_word(next_read_data);
    end;

    -- register file write
    if write.writes then
      alias e : regfile[write.position % ENTRIES] do
        if write.word.waiting then
          assert !e.waiting | e.stale "entry overwritten while waiting";
        end;
        e := write.word;
      end;
    end;
    if cycle < ENTRIES then
      assert !write.writes "two writes in one cycle";
      empty_word(regfile[cycle]);
    end;

    -- forward from the write register, pair or release
    next_waiting := waiting;
    next_write := add;
    older(next_write);
    if add.kind != idle then
      if write.writes & write.position % ENTRIES = add.position % ENTRIES then
        word := write.word;
      else
        word := read_data;
      end;
      alias w : next_write do
        if add.kind = data & !add.completes then
          w.writes := true;
          w.word.waiting := true;
          w.word.side := add.side;
          w.word.position := add.position;
          w.word.stale := false;
        elsif add.kind = data then
          pairs := word.waiting & word.side = other(add.side);
          if pairs then
            assert !word.stale "stale entry pairs";
            assert word.position = add.position "entry holds another position";
            next_waiting := next_waiting - 1;
          else
            assert !word.waiting | word.stale "entry holds a beat of the sender";
          end;
          w.writes := true;
          empty_word(w.word);
          w.to_west := add.side = west | pairs;
          w.to_east := add.side = east | pairs;
          check_result(add.position, w.to_west, w.to_east);
        elsif word.waiting then
          assert !word.stale "stale entry released";
          assert word.position = add.position "entry holds another position";
          next_waiting := next_waiting - 1;
          w.writes := true;
          empty_word(w.word);
          w.to_west := word.side = west;
          w.to_east := word.side = east;
          check_result(add.position, w.to_west, w.to_east);
        else
          clear_stage(next_write);
        end;
      end;
    end;

    -- read stage
    next_add := read;
    older(next_add);
    if read.kind = release then
      for side : side_t do
        assert !(input.valid & input.data & input_side = side & input.position % ENTRIES = read.position % ENTRIES)
          "walker reads an entry whose write is in flight";
      end;
      assert !(add.kind = data & add.position % ENTRIES = read.position % ENTRIES)
        "walker reads an entry whose write is in flight";
      assert !(write.writes & write.position % ENTRIES = read.position % ENTRIES)
        "walker reads an entry whose write is in flight";
    end;

    -- merge input register
    next_passed := passed_at;
    next_release := release_at;
    next_groups := groups;
    next_walker := walker;
    clear_stage(next_read);

    -- release walker, only in cycles with no data beat in the input register
    if waiting = 0 then
      if boundary + 1 > walker then
        next_walker := boundary + 1;
      end;
      for i : group_t do
        next_groups[i] := false;
      end;
    elsif walker <= boundary then
      g := group_of(walker);
      if !groups[g] then
        if walker - walker % GROUP + GROUP <= boundary + 1 then
          next_walker := walker - walker % GROUP + GROUP;
        else
          next_walker := boundary + 1;
        end;
      elsif !(input.valid & input.data) then
        next_read.kind := release;
        next_read.position := walker;
        next_walker := walker + 1;
        if next_walker % GROUP = 0 then
          next_groups[g] := false;
        end;
      end;
    end;

    if input.valid then
      q := input.position;
      alias s : input_side do
        assert q > passed_at[s] "beats out of position order";
        next_passed[s] := q;
        if !input.data then
          next_release[s] := q;
        elsif passed_at[other(s)] >= q then
          next_release[s] := q - 1;
        else
          next_release[s] := q;
          next_waiting := next_waiting + 1;
          -- a set in the cycle of a jump or a group exit must win over the clear
          next_groups[group_of(q)] := true;
        end;
        if input.data then
          next_read.kind := data;
          next_read.side := s;
          next_read.position := q;
          next_read.completes := passed_at[other(s)] >= q;
          next_read.age := input.age + 1;
          next_read.writes := false;
          next_read.to_west := false;
          next_read.to_east := false;
        end;
      end;
    end;

    -- delayed release boundary
    boundary := boundary_early;
    if release_at[west] < release_at[east] then
      boundary_early := release_at[west];
    else
      boundary_early := release_at[east];
    end;

    -- up buses, west slot on even cycles
    clear_beat(next_input);
    undefine next_input_side;
    for side : side_t do
      if output[side].valid then
        assert !next_input.valid "two beats in one cycle";
        next_input := output[side];
        next_input.age := output[side].age + 1;
        next_input_side := side;
      end;
      clear_beat(next_output[side]);
    end;
    if choice > 0 then
      if odd then
        sender := west;
      else
        sender := east;
      end;
      if choice <= 2 then
        step := choice - 1;
      else
        step := choice - 3;
      end;
      q := next[sender] + step;
      next_output[sender].valid := true;
      next_output[sender].data := choice <= 2;
      next_output[sender].position := q;
      next_output[sender].age := 0;
      if choice <= 2 then
        status[sender][q] := sent;
      end;
      next[sender] := q + 1;
    end;

    if cycle < BANK_CLEAR then
      cycle := cycle + 1;
    end;
    output := next_output;
    input := next_input;
    if next_input.valid then
      input_side := next_input_side;
    else
      undefine input_side;
    end;
    read := next_read;
    add := next_add;
    read_data := next_read_data;
    write := next_write;
    quotient := next_quotient;
    down := next_down;
    passed_at := next_passed;
    release_at := next_release;
    walker := next_walker;
    waiting := next_waiting;
    groups := next_groups;
    odd := !odd;
  end;
end;

invariant "beats on their own slot"
  (!output[west].valid | !odd) & (!output[east].valid | odd);

invariant "waiting entries lie between the walker and the limit"
  forall i : index_t do
    !regfile[i].waiting | regfile[i].stale | consumed(i)
    | (regfile[i].position >= walker & regfile[i].position < limit())
  end;

invariant "group of every waiting entry marked"
  forall i : index_t do
    !regfile[i].waiting | regfile[i].stale | consumed(i) | groups[group_of(regfile[i].position)]
  end;

liveness "every beat returned"
  next[west] = LAST + 1 & next[east] = LAST + 1
  & forall side : side_t do
      forall q : position_t do
        status[side][q] != sent
      end
    end;

cover "partner forwarded from the write register"
  add.kind = data & add.completes & write.writes & write.word.waiting
  & write.position % ENTRIES = add.position % ENTRIES;

cover "partner read from the register file"
  add.kind = data & add.completes & read_data.waiting & !read_data.stale;

cover "walker releases a beat"
  add.kind = release & read_data.waiting;

cover "two returns to one side in flight, released and completing"
  exists side : side_t do
    down[side][0].kind = result & down[side][1].kind = result
    & down[side][0].timed != down[side][1].timed
  end;

cover "entry reused"
  exists i : index_t do
    regfile[i].waiting & !regfile[i].stale & regfile[i].position >= ENTRIES
  end;

cover "side held by its limit"
  next[west] < LAST & next[west] + 1 >= limit_register[west];
