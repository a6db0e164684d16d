const
  ENTRIES : 4;
  MARGIN : 2;
  AHEAD_LIMIT : ENTRIES - MARGIN;
  BEATS : 6;
  ROUND_TRIP : 8;

type
  side_t : enum { west, east };
  entry_t : 0..ENTRIES - 1;
  index_t : 0..BEATS - 1;
  count_t : 0..BEATS;
  sum_t : 0..31;
  age_t : 0..ROUND_TRIP;

  stage_t : record
    valid : boolean;
    side : side_t;
    index : index_t;
    sum : sum_t;
    first : boolean;
    address : entry_t;
    age : age_t;
  end;

  -- held, owner and index are the checker's tags, not register file bits
  word_t : record
    held : boolean;
    owner : side_t;
    index : index_t;
    sum : sum_t;
  end;

var
  odd : boolean;
  next : array [side_t] of count_t;
  output : array [side_t] of stage_t;
  count : array [side_t] of count_t;
  credit : array [side_t] of boolean;
  input : stage_t;
  read : stage_t;
  add : stage_t;
  read_data : word_t;
  write : stage_t;
  quotient : stage_t;
  return_register : stage_t;
  route : stage_t;
  arrive : stage_t;
  returned : count_t;
  regfile : array [entry_t] of word_t;

function other(side : side_t) : side_t;
begin
  if side = west then
    return east;
  end;
  return west;
end;

function contribution(side : side_t; index : index_t) : sum_t;
begin
  if side = west then
    return index + 1;
  end;
  return 2 * index + 3;
end;

procedure clear_stage(var stage : stage_t);
begin
  stage.valid := false;
  undefine stage.side;
  undefine stage.index;
  undefine stage.sum;
  undefine stage.first;
  undefine stage.address;
  undefine stage.age;
end;

procedure clear_word(var word : word_t);
begin
  word.held := false;
  undefine word.owner;
  undefine word.index;
  undefine word.sum;
end;

procedure advance(var stage : stage_t);
begin
  if stage.valid then
    stage.age := stage.age + 1;
  end;
end;

startstate
  odd := false;
  for side : side_t do
    next[side] := 0;
    clear_stage(output[side]);
    count[side] := 0;
    credit[side] := true;
  end;
  clear_stage(input);
  clear_stage(read);
  clear_stage(add);
  clear_word(read_data);
  clear_stage(write);
  clear_stage(quotient);
  clear_stage(return_register);
  clear_stage(route);
  clear_stage(arrive);
  returned := 0;
  for i : entry_t do
    clear_word(regfile[i]);
  end;
end;

-- one clk cycle; send chooses whether the side whose slot comes next loads a beat
ruleset send : boolean do
  rule "cycle"
    !send | (odd & next[west] < BEATS & credit[west]) | (!odd & next[east] < BEATS & credit[east])
  ==>
  var sender : side_t;
      next_output : array [side_t] of stage_t;
      next_input : stage_t;
      next_read : stage_t;
      next_add : stage_t;
      next_read_data : word_t;
      next_write : stage_t;
      next_quotient : stage_t;
      next_return : stage_t;
      next_route : stage_t;
      next_arrive : stage_t;
      next_count : array [side_t] of count_t;
      next_credit : array [side_t] of boolean;
      word : word_t;
      forward : boolean;
  begin
    -- slice input register
    if arrive.valid then
      assert arrive.index = returned "down beat out of beat order";
      assert arrive.sum = contribution(west, arrive.index) + contribution(east, arrive.index) "returned sum misses a contribution";
      assert arrive.age = ROUND_TRIP "round trip differs from the stage table";
      returned := returned + 1;
    end;

    -- route, return register, vertex stages
    next_arrive := route;
    advance(next_arrive);
    next_route := return_register;
    advance(next_route);
    next_return := quotient;
    advance(next_return);
    if write.valid & !write.first then
      next_quotient := write;
      advance(next_quotient);
    else
      clear_stage(next_quotient);
    end;

    -- forward from the write register, add
    clear_stage(next_write);
    forward := false;
    if add.valid then
      next_write := add;
      advance(next_write);
      if !add.first then
        forward := write.valid & write.first & write.address = add.address;
        if forward then
          word.held := true;
          word.owner := write.side;
          word.index := write.index;
          word.sum := write.sum;
        else
          word := read_data;
        end;
        assert word.held & word.owner = other(add.side) & word.index = add.index "second beat reads a stale word";
        next_write.sum := word.sum + add.sum;
      end;
    end;

    -- register file read, old word on a write to the same address
    if read.valid then
      next_read_data := regfile[read.address];
    else
      clear_word(next_read_data);
    end;

    -- register file write for a first beat
    if write.valid & write.first then
      assert !regfile[write.address].held "entry overwritten while holding an unmatched beat";
      regfile[write.address].held := true;
      regfile[write.address].owner := write.side;
      regfile[write.address].index := write.index;
      regfile[write.address].sum := write.sum;
    end;
    if add.valid & !add.first then
      clear_word(regfile[add.address]);
    end;

    -- first or second beat decided at the read
    next_count := count;
    if read.valid then
      assert count[read.side] = read.index "table count differs from beat order";
      next_add := read;
      advance(next_add);
      next_add.first := count[other(read.side)] <= read.index;
      next_count[read.side] := count[read.side] + 1;
    else
      clear_stage(next_add);
    end;

    -- merge input register
    assert !(output[west].valid & output[east].valid) "two beats in one cycle";
    if input.valid then
      next_read := input;
      advance(next_read);
      next_read.address := input.index % ENTRIES;
    else
      clear_stage(next_read);
    end;
    if output[west].valid then
      next_input := output[west];
      advance(next_input);
    elsif output[east].valid then
      next_input := output[east];
      advance(next_input);
    else
      clear_stage(next_input);
    end;

    -- slice output registers, west on even cycles and east on odd
    for side : side_t do
      clear_stage(next_output[side]);
    end;
    if send then
      if odd then
        sender := west;
      else
        sender := east;
      end;
      next_output[sender].valid := true;
      next_output[sender].side := sender;
      next_output[sender].index := next[sender];
      next_output[sender].sum := contribution(sender, next[sender]);
      next_output[sender].age := 0;
      next[sender] := next[sender] + 1;
    end;

    -- credit register
    for side : side_t do
      next_credit[side] := count[side] < count[other(side)] + AHEAD_LIMIT;
    end;

    output := next_output;
    input := next_input;
    read := next_read;
    add := next_add;
    read_data := next_read_data;
    write := next_write;
    quotient := next_quotient;
    return_register := next_return;
    route := next_route;
    arrive := next_arrive;
    count := next_count;
    credit := next_credit;
    odd := !odd;
  end;
end;

invariant "beats on their own slot"
  (!output[west].valid | !odd) & (!output[east].valid | odd);

liveness "every beat returned"
  returned = BEATS;

cover "second beat forwarded from the write register"
  add.valid & !add.first & write.valid & write.first & write.address = add.address;

cover "second beat reads the register file"
  add.valid & !add.first & !(write.valid & write.first & write.address = add.address);

cover "entry reused"
  regfile[0].held & regfile[0].index = ENTRIES;

cover "side held by credit"
  !credit[west] & next[west] < BEATS;
