const
  WRITES : 3;
  COMMITS : 2;
  RESETS : 2;
  RING_RESETS : 1;
  -- fewest clk edges in a ring_clk cycle, 10 or 11 in the design. with 2 a
  -- ring_rst_n of one ring_clk cycle lets a stale toggle through the 1.1 handshake
  RATIO : 3;

type
  -- 0 is the reset values, k the values of the k-th write taken
  id_t : 0..WRITES;
  toggle_t : enum { none, by_write, by_reload };

  main_t : record
    rst_n : boolean;
    request_meta : boolean;
    request_main : boolean;
    running_meta : boolean;
    ring_running : boolean;
    settled : 0..2;
    acknowledge : boolean;
    reload_wanted : boolean;
    reload_request : boolean;
    shadow : id_t;
    held : boolean;
  end;

  ring_t : record
    ring_rst_n : boolean;
    settled : 0..2;
    request : boolean;
    acknowledge_meta : boolean;
    acknowledge_ring : boolean;
    reload_meta : boolean;
    reload_ring : boolean;
    registers : id_t;
    offered : boolean;
    writes : id_t;
  end;

var
  main : main_t;
  ring : ring_t;

  -- checker state
  unloaded : boolean;
  kept : boolean;
  last_toggle : toggle_t;
  reset_in_reload : boolean;
  resets_left : 0..RESETS;
  ring_resets_left : 0..RING_RESETS;
  commits_left : 0..COMMITS;
  -- clk edges since the last ring_clk edge
  gap : 0..RATIO;
  reset_edges : 0..3;
  -- clk edges in ring reset since the request was cleared
  cleared_edges : 0..3;

-- clk domain
function follow() : boolean;
begin
  return !main.ring_running;
end;

function load() : boolean;
begin
  return main.rst_n & main.settled = 2 & main.ring_running & main.request_main != main.acknowledge;
end;

function reloaded() : boolean;
begin
  return !main.reload_wanted | follow();
end;

function next_acknowledge() : boolean;
begin
  if follow() | load() then
    return main.request_main;
  end;
  return main.acknowledge;
end;

function next_reload_request() : boolean;
begin
  return main.rst_n & main.settled = 2 & main.reload_wanted & !load();
end;

-- ring_clk domain
function pending() : boolean;
begin
  return ring.request != ring.acknowledge_ring;
end;

function write_take(arrives : boolean) : boolean;
begin
  return ring.ring_rst_n & ring.settled = 2 & !pending() & (ring.offered | arrives);
end;

function reload_answer() : boolean;
begin
  return ring.ring_rst_n & ring.reload_ring & !pending();
end;

function next_request(arrives : boolean) : boolean;
begin
  if !ring.ring_rst_n then
    return false;
  end;
  return ring.request != (write_take(arrives) | reload_answer());
end;

function next_registers(arrives : boolean) : id_t;
begin
  if !ring.ring_rst_n then
    return 0;
  end;
  if write_take(arrives) then
    return ring.writes + 1;
  end;
  return ring.registers;
end;

-- no write, reload or marked beat in flight and both domains out of reset
function quiet() : boolean;
begin
  return main.rst_n & ring.ring_rst_n & main.settled = 2 & ring.settled = 2
    & main.running_meta & main.ring_running & !main.held
    & !main.reload_wanted & !main.reload_request & !ring.reload_meta & !ring.reload_ring & !ring.offered
    & main.request_meta = ring.request & main.request_main = ring.request
    & main.acknowledge = ring.request
    & ring.acknowledge_meta = ring.request & ring.acknowledge_ring = ring.request;
end;

-- power-up, acknowledge and ring reset synchronizer unknown
ruleset acknowledge : boolean; running : boolean do
  startstate "both resets asserted"
    main.rst_n := false;
    main.request_meta := false;
    main.request_main := false;
    main.running_meta := running;
    main.ring_running := running;
    main.settled := 0;
    main.acknowledge := acknowledge;
    main.reload_wanted := true;
    main.reload_request := false;
    main.shadow := 0;
    main.held := false;

    ring.ring_rst_n := false;
    ring.settled := 0;
    ring.request := false;
    ring.acknowledge_meta := false;
    ring.acknowledge_ring := false;
    ring.reload_meta := false;
    ring.reload_ring := false;
    ring.registers := 0;
    ring.offered := false;
    ring.writes := 0;

    unloaded := false;
    kept := false;
    last_toggle := none;
    reset_in_reload := false;
    resets_left := RESETS;
    ring_resets_left := RING_RESETS;
    commits_left := COMMITS;
    gap := RATIO;
    reset_edges := 0;
    cleared_edges := 0;
  end;
end;

-- the lane input's ready is a register that rst_n clears, so the first beat after the
-- release is taken at the second edge
function clk_events(beat : boolean; reset : boolean) : boolean;
begin
  return (!beat | (main.rst_n & main.settled > 0 & !main.held & commits_left > 0))
    & (!reset | !main.rst_n | resets_left > 0);
end;

function ring_events(arrives : boolean; ring_reset : boolean) : boolean;
begin
  return (!arrives | (ring.ring_rst_n & !ring.offered & ring.writes < WRITES))
    & (!ring_reset | !ring.ring_rst_n | ring_resets_left > 0);
end;

-- a step is a clk edge, a ring_clk edge or both at once. with both, the first
-- flop of each synchronizer whose input changes in that step takes the old or
-- the new value (late_ parameters), each on its own
procedure edges(clk_edge : boolean; ring_edge : boolean;
                beat : boolean; reset : boolean; arrives : boolean; ring_reset : boolean;
                late_acknowledge : boolean; late_reload : boolean; late_request : boolean;
                late_running : boolean; late_registers : boolean);
var m : main_t;
    r : ring_t;
    acknowledge_in : boolean;
    reload_in : boolean;
    request_in : boolean;
    running_in : boolean;
    registers_in : id_t;
    loaded : boolean;
    switched : boolean;
    took : boolean;
    answered : boolean;
    ring_cleared : boolean;
begin
  -- what each domain samples from the other
  acknowledge_in := main.acknowledge;
  if late_acknowledge then
    acknowledge_in := next_acknowledge();
  end;
  reload_in := main.reload_request;
  if late_reload then
    reload_in := next_reload_request();
  end;
  request_in := ring.request;
  if late_request then
    request_in := next_request(arrives);
  end;
  running_in := ring.ring_rst_n;
  if late_running then
    running_in := !ring.ring_rst_n;
  end;
  registers_in := ring.registers;
  if late_registers then
    registers_in := next_registers(arrives);
  end;

  loaded := clk_edge & load();
  switched := clk_edge & main.rst_n & (main.held | beat) & reloaded();
  took := ring_edge & write_take(arrives);
  answered := ring_edge & reload_answer();
  ring_cleared := ring_edge & !ring.ring_rst_n;

  -- checks on the values before the edges
  if switched then
    assert unloaded | kept | main.shadow = ring.registers | (!ring.ring_rst_n & main.shadow = 0)
      "marked beat switches to a shadow copy that differs from the ring registers";
  end;
  if loaded then
    assert registers_in >= main.shadow | kept | (!ring.ring_rst_n & registers_in = 0)
      "shadow copy goes back to an older write";
    assert main.reload_wanted | last_toggle != by_reload | registers_in = main.shadow | kept
      | (!ring.ring_rst_n & registers_in = 0) "second answer loads other values";
    assert !ring.ring_rst_n | last_toggle != none | cleared_edges < 3
      "load with no write or answer since the ring reset";
  end;
  if took then
    assert !unloaded "write taken over a write that has not loaded";
  end;
  if answered then
    assert main.rst_n | reset_edges < 3 "ring side answers late in rst_n";
  end;
  assert !(loaded & took) "load samples the ring registers while a write changes them";

  -- hazard covers
  if took then
    cover "write taken after the release before the reload request is set"
      main.rst_n & main.reload_wanted & !main.reload_request & !ring.reload_meta & !ring.reload_ring;
    cover "write taken as the reload request is set"
      main.reload_request & !ring.reload_meta & !ring.reload_ring;
    cover "write taken as the reload request reaches the first flop"
      ring.reload_meta & !ring.reload_ring;
    cover "write and reload answer merge into one toggle" answered & main.reload_wanted;
    cover "write merges with the second answer" answered & !main.reload_wanted;
    cover "first write after an acknowledged reload answer" last_toggle = by_reload;
    cover "second write waits for the acknowledge of the first" ring.offered & last_toggle = by_write;
    cover "write taken while rst_n is asserted" !main.rst_n;
  end;
  if answered then
    cover "second answer after the reload has loaded" !main.reload_wanted & main.rst_n;
  end;
  if reset & main.rst_n then
    cover "rst_n asserted while a marked beat is held" main.held;
    cover "rst_n asserted again at the first edge after its release" main.settled = 0;
    cover "rst_n asserted before the reload request is set"
      main.settled = 2 & main.reload_wanted & !main.reload_request;
    cover "rst_n asserted while the reload request crosses to the ring side"
      main.reload_wanted & (main.reload_request | ring.reload_meta | ring.reload_ring)
      & ring.request = main.acknowledge;
    cover "rst_n asserted while the reload answer is in flight"
      main.reload_wanted & ring.request != main.acknowledge;
    cover "rst_n asserted after the reload has loaded, before the ring side has its acknowledge"
      !main.reload_wanted & last_toggle = by_reload & ring.acknowledge_ring != main.acknowledge;
  end;
  if ring_reset & ring.ring_rst_n then
    cover "ring_rst_n asserted while a marked beat is held" main.held & main.rst_n;
  end;
  if ring_reset & !ring.ring_rst_n then
    cover "ring_rst_n asserted during the reload and released while rst_n is asserted"
      reset_in_reload & !main.rst_n;
  end;
  if clk_edge & beat then
    cover "marked beat reaches the slice before its reload has loaded" !reloaded();
    cover "marked beat arrives while the reload answer is in flight"
      main.reload_wanted & ring.request != main.acknowledge;
    cover "marked beat taken at the first edge that the registered ready allows" main.settled = 1;
  end;
  if switched then
    cover "held marked beat switches to the reloaded values" main.held & main.shadow > 0;
    cover "held marked beat released by a ring held in reset" main.held & main.reload_wanted & follow();
    cover "marked beat passes while the ring is held in reset" main.reload_wanted & follow();
  end;
  if loaded then
    cover "write pending at the release loads as the reload"
      main.reload_wanted & !main.reload_request & !ring.reload_meta & !ring.reload_ring;
    cover "load takes a ring register that a ring reset is clearing" !ring.ring_rst_n & registers_in > 0;
    cover "load for a second answer" !main.reload_wanted & last_toggle = by_reload;
  end;

  -- clk edge
  m := main;
  if clk_edge then
    -- rst_n leaves the acknowledge alone
    if follow() | load() then
      m.acknowledge := main.request_main;
    end;
    -- rst_n leaves the ring reset synchronizer alone
    m.running_meta := running_in;
    m.ring_running := main.running_meta;
    if !main.rst_n then
      m.request_meta := false;
      m.request_main := false;
      m.settled := 0;
      m.reload_wanted := true;
      m.reload_request := false;
      m.shadow := 0;
      m.held := false;
    else
      m.request_meta := request_in;
      m.request_main := main.request_meta;
      if main.settled < 2 then
        m.settled := main.settled + 1;
      end;
      m.reload_request := next_reload_request();
      if loaded then
        m.shadow := registers_in;
        m.reload_wanted := false;
      end;

      -- lane input, a marked beat is taken and held at its head
      if switched then
        m.held := false;
      elsif beat then
        m.held := true;
      end;
    end;

    if beat then
      commits_left := commits_left - 1;
    end;
    if reset then
      if main.rst_n then
        resets_left := resets_left - 1;
      end;
      m.rst_n := !main.rst_n;
    end;
    if !ring_edge & gap < RATIO then
      gap := gap + 1;
    end;
  end;

  -- ring_clk edge
  r := ring;
  if ring_edge then
    if !ring.ring_rst_n then
      r.settled := 0;
      r.request := false;
      r.acknowledge_meta := false;
      r.acknowledge_ring := false;
      r.reload_meta := false;
      r.reload_ring := false;
      r.registers := 0;
      r.offered := false;
    else
      if arrives then
        r.offered := true;
      end;
      if took | answered then
        r.request := !ring.request;
      end;
      if took then
        r.writes := ring.writes + 1;
        r.registers := ring.writes + 1;
        r.offered := false;
      end;
      if ring.settled < 2 then
        r.settled := ring.settled + 1;
      end;
      r.acknowledge_meta := acknowledge_in;
      r.acknowledge_ring := ring.acknowledge_meta;
      r.reload_meta := reload_in;
      r.reload_ring := ring.reload_meta;
    end;

    if ring_reset then
      if ring.ring_rst_n then
        ring_resets_left := ring_resets_left - 1;
        reset_in_reload := main.reload_wanted & ring.request != main.acknowledge;
      else
        undefine reset_in_reload;
      end;
      r.ring_rst_n := !ring.ring_rst_n;
    end;
    gap := 0;
  end;

  -- checker state
  if ring_cleared then
    unloaded := false;
    last_toggle := none;
  elsif took then
    unloaded := true;
    last_toggle := by_write;
  elsif answered then
    last_toggle := by_reload;
  end;
  if loaded & !took & !ring_cleared then
    unloaded := false;
  end;
  if ring_cleared then
    kept := m.shadow > 0;
  elsif m.shadow != main.shadow then
    kept := false;
  end;

  if ring_edge & ring_reset & ring.ring_rst_n then
    cleared_edges := 0;
  elsif clk_edge & !ring.ring_rst_n & !ring.request & cleared_edges < 3 then
    cleared_edges := cleared_edges + 1;
  end;

  if ring_edge & !main.rst_n & reset_edges < 3 then
    reset_edges := reset_edges + 1;
  end;
  main := m;
  ring := r;
  if main.rst_n then
    reset_edges := 0;
  end;
end;

ruleset beat : boolean; reset : boolean do
  rule "clk edge"
    clk_events(beat, reset)
  ==>
  begin
    edges(true, false, beat, reset, false, false, false, false, false, false, false);
  end;
end;

ruleset arrives : boolean; ring_reset : boolean do
  rule "ring_clk edge"
    gap >= RATIO & ring_events(arrives, ring_reset)
  ==>
  begin
    edges(false, true, false, false, arrives, ring_reset, false, false, false, false, false);
  end;
end;

ruleset beat : boolean; reset : boolean; arrives : boolean; ring_reset : boolean;
        late_acknowledge : boolean; late_reload : boolean; late_request : boolean;
        late_running : boolean; late_registers : boolean do
  rule "both edges"
    gap + 1 >= RATIO
    & (!late_running | ring_reset)
    & clk_events(beat, reset) & ring_events(arrives, ring_reset)
    & (!late_acknowledge | next_acknowledge() != main.acknowledge)
    & (!late_reload | next_reload_request() != main.reload_request)
    & (!late_request | next_request(arrives) != ring.request)
    & (!late_registers | (load() & next_registers(arrives) != ring.registers))
  ==>
  begin
    edges(true, true, beat, reset, arrives, ring_reset,
          late_acknowledge, late_reload, late_request, late_running, late_registers);
  end;
end;

invariant "shadow copy holds the reset values while a reload is wanted"
  !main.reload_wanted | main.shadow = 0;

invariant "shadow copy ahead of the ring registers"
  main.shadow <= ring.registers | kept;

invariant "shadow copy differs from the ring registers with nothing pending"
  !quiet() | main.shadow = ring.registers | kept;

liveness "every write and reload loads"
  quiet();
