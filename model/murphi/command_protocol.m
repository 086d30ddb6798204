const
  TILES: 4;
  ENDED_DEPTH: 2;
  REPLAY_DEPTH: 1;
  AW_DEPTH: 2;
  B_DEPTH: 2;
  AXI_WRITES: 2;

type
  addr_t: scalarset(2);
  slot_t: scalarset(2);
  tile_t: scalarset(TILES);
  ended_index_t: 0..ENDED_DEPTH - 1;
  ended_count_t: 0..ENDED_DEPTH;
  replay_index_t: 0..REPLAY_DEPTH - 1;
  replay_count_t: 0..REPLAY_DEPTH;

  write_kind_t: enum { W_INCOMPLETE, W_DATA, W_COMPLETE, W_ABORTED };
  desc_kind_t: enum { D_NONE, D_INCOMPLETE, D_COMPLETE, D_ABORTED };
  read_kind_t: enum { R_DESC, R_DATA };
  slot_state_t: enum { FREE, RECORDING, RESOLVING };
  expect_t: enum { E_NONE, E_TILE, E_UNKNOWN };
  phase_t: enum { P_QUEUED, P_DESC, P_DATA };
  gpu_state_t: enum { G_UP, G_HOLD, G_CLEAR, G_RISE, G_ABORT };
  fabric_state_t: enum { F_UP, F_DRAIN, F_STOP, F_HOLD, F_CLEAR, F_RISE };

  write_t: record
    addr: addr_t;
    kind: write_kind_t;
    tile: tile_t;
  end;

  -- descriptor or data word as stored and as read back
  word_t: record
    kind: desc_kind_t;
    tile: tile_t;
  end;

  record_t: record
    desc: word_t;
    data: word_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    tile: tile_t;
  end;

  -- tile that has ended and is not yet resolved (all B responses in)
  ended_t: record
    tile: tile_t;
    addr: addr_t;
    pushed: 0..3;
    aborted: boolean;
    abort_pushed: boolean;
    outstanding: 0..3;
  end;

  replay_t: record
    addr: addr_t;
    expect: expect_t;
    tile: tile_t;
    wait: ended_count_t;
    phase: phase_t;
    desc_tile: tile_t;
  end;

  expectation_t: record
    expect: expect_t;
    tile: tile_t;
  end;

  read_t: record
    addr: addr_t;
    kind: read_kind_t;
  end;

  write_fifo_t: record
    consistent: boolean;
    count: 0..AW_DEPTH;
    item: array [0..AW_DEPTH - 1] of write_t;
  end;

  b_fifo_t: record
    consistent: boolean;
    count: 0..B_DEPTH;
    item: array [0..B_DEPTH - 1] of write_t;
  end;

  ar_fifo_t: record
    consistent: boolean;
    full: boolean;
    item: read_t;
  end;

  r_fifo_t: record
    consistent: boolean;
    full: boolean;
    kind: read_kind_t;
    value: word_t;
  end;

  axi_writes_t: record
    count: 0..AXI_WRITES;
    item: array [0..AXI_WRITES - 1] of write_t;
  end;

  axi_read_t: record
    valid: boolean;
    item: read_t;
  end;

var
  -- resets and handshake; a reset is held until its handshake has completed
  gpu_rst: boolean;
  fabric_rst: boolean;
  gpu_hold: boolean;
  fabric_hold: boolean;
  quiet: boolean;
  powering: boolean;
  gpu_state: gpu_state_t;
  fabric_state: fabric_state_t;
  fabric_rst_at_gpu: boolean;
  gpu_rst_at_fabric: boolean;
  ack_dropped: boolean;
  link_req: boolean;
  link_ack: boolean;
  req_seen: boolean;
  ack_seen: boolean;
  stale_offer: boolean;
  stale_reset: boolean;
  offer_old: boolean;

  -- in order: the gpu side has left reset on link_ack and is still in UP,
  -- fabric_rst_n has fallen since the fabric side last moved with link_ack at
  -- 1, the gpu side has seen such a fall, and it had seen one when it left reset
  ack_taken: boolean;
  fabric_rst_fell: boolean;
  fall_seen: boolean;
  taken_after_seen_fall: boolean;

  -- gpu units
  slot: array [slot_t] of slot_entry_t;
  open_valid: boolean;
  open_slot: slot_t;
  open_addr: addr_t;
  ended: array [ended_index_t] of ended_t;
  ended_count: ended_count_t;
  replay: array [replay_index_t] of replay_t;
  replay_count: replay_count_t;
  latest: array [addr_t] of expectation_t;
  reads_out: boolean;

  -- crossings
  aw_fifo: write_fifo_t;
  b_fifo: b_fifo_t;
  ar_fifo: ar_fifo_t;
  r_fifo: r_fifo_t;

  -- AXI4 port and memory
  axi_writes: axi_writes_t;
  axi_read: axi_read_t;
  memory: array [addr_t] of record_t;

-- run inputs of the FIFO halves
function gpu_run(state: gpu_state_t): boolean;
begin
  return state = G_UP | state = G_HOLD;
end;

function fabric_run(state: fabric_state_t): boolean;
begin
  return state = F_UP | state = F_DRAIN | state = F_HOLD;
end;

-- a side whose reset has ended recently, as far as the other side can tell
function fabric_released(): boolean;
begin
  return !fabric_rst & fabric_hold & fabric_state != F_RISE;
end;

function gpu_released(): boolean;
begin
  return !gpu_rst & gpu_hold & gpu_state != G_RISE;
end;

-- both resets seen on one side force it to HOLD from any state
function gpu_restart(): boolean;
begin
  return gpu_rst & fabric_rst_at_gpu;
end;

function fabric_restart(): boolean;
begin
  return fabric_rst & gpu_rst_at_fabric;
end;

function gpu_active(): boolean;
begin
  return gpu_state = G_UP & !gpu_hold;
end;

function gpu_recording(): boolean;
begin
  return (gpu_state = G_UP | gpu_state = G_ABORT) & !gpu_hold;
end;

function manager_active(): boolean;
begin
  return (fabric_state = F_UP | fabric_state = F_DRAIN) & !fabric_hold;
end;

-- a half that clears while the other half samples leaves the pointers out of
-- step until both halves have been clear at the same time
procedure fifo_runs(old_gpu: boolean; old_fabric: boolean; new_gpu: boolean; new_fabric: boolean);
var
  split: boolean;
begin
  split := (old_gpu & !new_gpu & new_fabric) | (old_fabric & !new_fabric & new_gpu);
  if split then
    aw_fifo.consistent := false;
    b_fifo.consistent := false;
    ar_fifo.consistent := false;
    r_fifo.consistent := false;
  end;
  if !new_gpu & !new_fabric then
    aw_fifo.consistent := true;
    aw_fifo.count := 0;
    undefine aw_fifo.item;
    b_fifo.consistent := true;
    b_fifo.count := 0;
    undefine b_fifo.item;
    ar_fifo.consistent := true;
    ar_fifo.full := false;
    undefine ar_fifo.item;
    r_fifo.consistent := true;
    r_fifo.full := false;
    undefine r_fifo.kind;
    undefine r_fifo.value;
  end;
end;

-- a taken ack is forgotten once the fabric side is in UP with its hold
-- released, since only a new fall can stop the link then, and a fall while no
-- ack is raised, seen or taken, since any ack taken later is raised after it;
-- both keep the state count down
procedure tidy_ack_flags();
begin
  if fabric_state = F_UP & !fabric_hold then
    ack_taken := false;
    taken_after_seen_fall := false;
  end;
  if !link_ack & !ack_seen & !ack_taken then
    fabric_rst_fell := false;
    fall_seen := false;
  end;
end;

procedure set_gpu_state(next: gpu_state_t);
begin
  fifo_runs(gpu_run(gpu_state), fabric_run(fabric_state), gpu_run(next), fabric_run(fabric_state));
  if next != G_UP then
    ack_taken := false;
    taken_after_seen_fall := false;
  end;
  if next != G_RISE then
    stale_offer := false;
    stale_reset := false;
  end;
  gpu_state := next;
  tidy_ack_flags();
end;

procedure set_fabric_state(next: fabric_state_t);
begin
  fifo_runs(gpu_run(gpu_state), fabric_run(fabric_state), gpu_run(gpu_state), fabric_run(next));
  if link_ack then
    fabric_rst_fell := false;
    fall_seen := false;
  end;
  if next != F_RISE & next != F_HOLD then
    offer_old := false;
  end;
  fabric_state := next;
  tidy_ack_flags();
end;

function tile_used(t: tile_t): boolean;
begin
  for s: slot_t do
    if slot[s].state != FREE & slot[s].tile = t then return true; end;
  end;
  for i: ended_index_t do
    if i < ended_count & ended[i].tile = t then return true; end;
  end;
  for i: replay_index_t do
    if i < replay_count then
      if replay[i].expect = E_TILE & replay[i].tile = t then return true; end;
      if replay[i].phase = P_DATA & replay[i].desc_tile = t then return true; end;
    end;
  end;
  for a: addr_t do
    if latest[a].expect = E_TILE & latest[a].tile = t then return true; end;
    if memory[a].desc.kind != D_NONE & memory[a].desc.tile = t then return true; end;
    if memory[a].data.kind != D_NONE & memory[a].data.tile = t then return true; end;
  end;
  for i: 0..AW_DEPTH - 1 do
    if i < aw_fifo.count & aw_fifo.item[i].tile = t then return true; end;
  end;
  for i: 0..B_DEPTH - 1 do
    if i < b_fifo.count & b_fifo.item[i].tile = t then return true; end;
  end;
  for i: 0..AXI_WRITES - 1 do
    if i < axi_writes.count & axi_writes.item[i].tile = t then return true; end;
  end;
  if r_fifo.full & r_fifo.value.kind != D_NONE & r_fifo.value.tile = t then return true; end;
  return false;
end;

-- a record is being written from its first write until its last B response
function being_written(a: addr_t): boolean;
begin
  for i: ended_index_t do
    if i < ended_count & ended[i].addr = a & (ended[i].pushed > 0 | ended[i].aborted) then
      return true;
    end;
  end;
  for i: 0..AW_DEPTH - 1 do
    if i < aw_fifo.count & aw_fifo.item[i].addr = a then return true; end;
  end;
  for i: 0..AXI_WRITES - 1 do
    if i < axi_writes.count & axi_writes.item[i].addr = a then return true; end;
  end;
  return false;
end;

-- resolve holds the first write of ended tile i while a replay of its address
-- that was accepted before the tile ended is queued or still reading its record
function interlocked(i: ended_index_t): boolean;
begin
  for r: replay_index_t do
    if r < replay_count & replay[r].addr = ended[i].addr & replay[r].wait <= i then
      return true;
    end;
  end;
  return false;
end;

function ended_resolved(i: ended_index_t): boolean;
begin
  if ended[i].aborted then
    return ended[i].abort_pushed & ended[i].outstanding = 0;
  end;
  return ended[i].pushed = 3 & ended[i].outstanding = 0;
end;

function needs_push(i: ended_index_t): boolean;
begin
  if ended[i].aborted then
    return !ended[i].abort_pushed;
  end;
  return ended[i].pushed < 3;
end;

procedure release_slot(t: tile_t);
begin
  for s: slot_t do
    if slot[s].state = RESOLVING & slot[s].tile = t then
      slot[s].state := FREE;
      undefine slot[s].tile;
    end;
  end;
end;

procedure pop_replay();
begin
  for i: replay_index_t do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  undefine replay[replay_count - 1];
  replay_count := replay_count - 1;
end;

procedure retire_resolved();
begin
  while ended_count > 0 & ended_resolved(0) do
    for i: ended_index_t do
      if i + 1 < ended_count then
        ended[i] := ended[i + 1];
      end;
    end;
    undefine ended[ended_count - 1];
    ended_count := ended_count - 1;
    for r: replay_index_t do
      if r < replay_count & replay[r].wait > 0 then
        replay[r].wait := replay[r].wait - 1;
      end;
    end;
  end;
end;

-- same-ID writes take effect in order
procedure write_memory(w: write_t);
begin
  alias m: memory[w.addr] do
    switch w.kind
      case W_INCOMPLETE:
        m.desc.kind := D_INCOMPLETE;
        m.desc.tile := w.tile;
      case W_DATA:
        m.data.kind := D_COMPLETE;
        m.data.tile := w.tile;
      case W_COMPLETE:
        assert m.data.kind = D_COMPLETE & m.data.tile = w.tile "final descriptor ahead of its data";
        m.desc.kind := D_COMPLETE;
        m.desc.tile := w.tile;
      case W_ABORTED:
        m.desc.kind := D_ABORTED;
        m.desc.tile := w.tile;
    end;
  end;
end;

-- a synchronous reset of the gpu units; the link halves follow the handshake
procedure reset_gpu_units();
begin
  for s: slot_t do
    slot[s].state := FREE;
    undefine slot[s].tile;
  end;
  open_valid := false;
  undefine open_slot;
  undefine open_addr;
  ended_count := 0;
  undefine ended;
  replay_count := 0;
  undefine replay;
  for a: addr_t do
    latest[a].expect := E_UNKNOWN;
    undefine latest[a].tile;
  end;
  reads_out := false;
end;

-- link_run falls: resolve and replay in progress abort, credits and fence clear
procedure abort_link_users();
begin
  for i: ended_index_t do
    if i < ended_count & (ended[i].pushed > 0 | ended[i].aborted) then
      ended[i].aborted := true;
      ended[i].abort_pushed := false;
      ended[i].outstanding := 0;
      release_slot(ended[i].tile);
    end;
  end;
  if replay_count > 0 & replay[0].phase != P_QUEUED then
    pop_replay();
  end;
  reads_out := false;
end;

-- a level changed by a reset is held until the other side has sampled it in
-- its state machine, which the level hold counters guarantee in the RTL
function fabric_reacted(): boolean;
begin
  return req_seen = link_req
    & !(fabric_state = F_UP & !req_seen)
    & !(fabric_state = F_HOLD & !req_seen)
    & !(fabric_state = F_RISE & req_seen)
    & !(fabric_state = F_STOP & req_seen & !fabric_rst);
end;

-- RISE takes no offer while it sees a fabric reset, and a stale offer only
-- once its req has crossed and the fabric's answer to it has crossed back,
-- which the RTL waits 15 cycles for; the RTL counts them again from the last
-- cycle in which it sees a fabric reset, at least 10 ns after the fall, which
-- outlasts the 7-cycle hold in UP and the crossing of the drop at 7:4, so an
-- offer that stood while the reset was seen also waits for the fabric side to
-- leave UP or RISE with its hold set
function gpu_takes_offer(): boolean;
begin
  return gpu_state = G_RISE & ack_seen & !fabric_rst_at_gpu
    & (!stale_offer | (req_seen & ack_seen = link_ack
      & !(stale_reset & fabric_hold & (fabric_state = F_UP | fabric_state = F_RISE))));
end;

-- an offer that stands in RISE while a fabric reset is seen may be taken
-- back for that reset
procedure mark_stale_offer();
begin
  if gpu_state = G_RISE & ack_seen & fabric_rst_at_gpu then
    stale_offer := true;
    stale_reset := true;
  end;
end;

function gpu_reacted(): boolean;
begin
  return ack_seen = link_ack
    & !(gpu_state = G_UP & !ack_seen)
    & !(gpu_state = G_HOLD & ack_dropped)
    & !gpu_takes_offer()
    & !(gpu_state = G_ABORT & ack_seen);
end;

-- the gpu side may leave CLEAR for RISE
function gpu_may_rise(): boolean;
begin
  return !gpu_restart() & gpu_state = G_CLEAR & !gpu_rst & !gpu_rst_at_fabric & ack_dropped
    & fabric_reacted();
end;

function link_idle(): boolean;
begin
  return gpu_state = G_UP & fabric_state = F_UP & !gpu_hold & !fabric_hold
    & !open_valid & ended_count = 0 & replay_count = 0
    & aw_fifo.count = 0 & b_fifo.count = 0 & !ar_fifo.full & !r_fifo.full
    & axi_writes.count = 0 & !axi_read.valid;
end;

-- the fabric waits a round trip in HOLD: the gpu side has then seen ack 0,
-- stopped its halves, and its req level has come back
function fabric_gpu_stopped(): boolean;
begin
  return fabric_state = F_HOLD & gpu_reacted() & req_seen = link_req;
end;

-- The offer grows old in the 15 cycles that the fabric side waits: the gpu
-- side has seen it and made the moves that follow at once, and any change of
-- req has crossed. A gpu side whose reset ends late in those cycles may still
-- enter RISE after it.
function fabric_offer_ages(): boolean;
begin
  return fabric_state = F_RISE & !fabric_rst & !offer_old & link_ack & ack_seen & req_seen = link_req
    & gpu_reacted() & !(gpu_restart() & (gpu_state != G_HOLD | ack_dropped));
end;

-- an offer left unanswered while it grew old is taken back
function fabric_offer_unanswered(): boolean;
begin
  return fabric_state = F_RISE & !fabric_rst & !req_seen & fabric_hold & offer_old;
end;

-- an ack of 0 taken in HOLD or CLEAR a round trip after req fell is fresh,
-- so the next ack of 1 answers a new request
function gpu_sees_drop(): boolean;
begin
  return (gpu_state = G_HOLD | gpu_state = G_CLEAR) & !ack_dropped & !gpu_restart()
    & !ack_seen & link_ack = ack_seen & fabric_reacted();
end;

-- true while a handshake rule or a level crossing is enabled; it follows the
-- guards of the rules below
function handshake_moves(): boolean;
begin
  return req_seen != link_req
    | ack_seen != link_ack
    | fabric_rst_at_gpu != fabric_rst
    | gpu_rst_at_fabric != gpu_rst
    | (gpu_restart() & (gpu_state != G_HOLD | ack_dropped))
    | (!gpu_restart() & (
        (gpu_state = G_UP & !ack_seen)
      | (gpu_state = G_UP & ack_seen & gpu_hold & fabric_reacted())
      | (gpu_state = G_HOLD & (ack_dropped | gpu_sees_drop()))
      | (gpu_state = G_CLEAR & gpu_sees_drop())
      | gpu_may_rise()
      | gpu_takes_offer()
      | (gpu_state = G_RISE & stale_offer & !ack_seen)
      | (gpu_state = G_ABORT & !ack_seen & gpu_rst)
      | (gpu_state = G_ABORT & ack_seen)))
    | (fabric_restart() & fabric_state != F_HOLD)
    | (!fabric_restart() & (
        (fabric_state = F_UP & !req_seen)
      | (fabric_state = F_UP & req_seen & fabric_hold & gpu_reacted())
      | (fabric_state = F_DRAIN & (fabric_hold | (aw_fifo.count = 0 & axi_writes.count = 0 & !axi_read.valid)))
      | (fabric_state = F_STOP & req_seen & !fabric_rst)
      | fabric_gpu_stopped()
      | (fabric_state = F_CLEAR & !fabric_rst & !fabric_rst_at_gpu & gpu_reacted())
      | (fabric_state = F_RISE & (fabric_rst | req_seen))
      | fabric_offer_ages()
      | fabric_offer_unanswered()));
end;

-- power-up starts from every pair of states and seen levels with both resets
-- asserted; a FIFO whose halves are not both held clear starts with its
-- pointers out of step
ruleset g: gpu_state_t; f: fabric_state_t; seen_req: boolean; seen_ack: boolean do
  startstate "power-up"
  begin
    gpu_rst := true;
    fabric_rst := true;
    gpu_hold := true;
    fabric_hold := true;
    quiet := false;
    powering := true;
    gpu_state := g;
    fabric_state := f;
    fabric_rst_at_gpu := true;
    gpu_rst_at_fabric := true;
    ack_dropped := seen_ack & (g = G_HOLD | g = G_CLEAR);
    link_req := g = G_UP | g = G_RISE;
    link_ack := f = F_UP | f = F_DRAIN | f = F_RISE;
    req_seen := seen_req;
    ack_seen := seen_ack;
    stale_offer := false;
    stale_reset := false;
    offer_old := false;
    ack_taken := false;
    taken_after_seen_fall := false;
    fabric_rst_fell := true;
    fall_seen := true;
    tidy_ack_flags();
    reset_gpu_units();
    for a: addr_t do
      latest[a].expect := E_NONE;
    end;
    aw_fifo.count := 0;
    undefine aw_fifo.item;
    b_fifo.count := 0;
    undefine b_fifo.item;
    ar_fifo.full := false;
    undefine ar_fifo.item;
    r_fifo.full := false;
    undefine r_fifo.kind;
    undefine r_fifo.value;
    aw_fifo.consistent := !gpu_run(g) & !fabric_run(f);
    b_fifo.consistent := !gpu_run(g) & !fabric_run(f);
    ar_fifo.consistent := !gpu_run(g) & !fabric_run(f);
    r_fifo.consistent := !gpu_run(g) & !fabric_run(f);
    axi_writes.count := 0;
    undefine axi_writes.item;
    axi_read.valid := false;
    undefine axi_read.item;
    for a: addr_t do
      memory[a].desc.kind := D_NONE;
      undefine memory[a].desc.tile;
      memory[a].data.kind := D_NONE;
      undefine memory[a].data.tile;
    end;
  end;
end;

-- resets

-- a side takes its own reset at once and the other side sees it later; a
-- side that has not moved since the fall stands for one whose request flop
-- has not sampled it yet, and its units may as well have moved before it

-- a reset that starts just after the other side's reset has ended still sees
-- that reset for a few cycles
ruleset stale: boolean do
  rule "gpu_rst_n falls"
    !gpu_rst & !quiet & (stale -> fabric_released())
  ==>
  begin
    gpu_rst := true;
    if stale then
      fabric_rst_at_gpu := true;
    end;
    gpu_hold := true;
    reset_gpu_units();
  end;
end;

-- the subordinate is reset with the fabric; writes in flight may or may not
-- have taken effect, in order
ruleset landed: 0..AXI_WRITES; stale: boolean do
  rule "fabric_rst_n falls"
    !fabric_rst & !quiet & landed <= axi_writes.count & (stale -> gpu_released())
  ==>
  begin
    fabric_rst := true;
    if stale then
      gpu_rst_at_fabric := true;
    end;
    fabric_hold := true;
    fabric_rst_fell := true;
    if fabric_rst_at_gpu then
      fall_seen := true;
    end;
    tidy_ack_flags();
    for i: 0..AXI_WRITES - 1 do
      if i < landed then
        write_memory(axi_writes.item[i]);
      end;
    end;
    axi_writes.count := 0;
    undefine axi_writes.item;
    axi_read.valid := false;
    undefine axi_read.item;
  end;
end;

-- an input is low until the other side has seen it and a fabric side in
-- RISE has acted on it (one edge); the gpu side also sees a link_ack raised
-- before the fall ahead of the release, which takes two flops more
rule "gpu_rst_n rises"
  gpu_rst & !powering & gpu_rst_at_fabric
==>
begin
  gpu_rst := false;
  if !fabric_rst then
    fabric_rst_at_gpu := false;
    gpu_rst_at_fabric := false;
  end;
end;

rule "fabric_rst_n rises"
  fabric_rst & !powering & fabric_rst_at_gpu & fabric_state != F_RISE & !(link_ack & !ack_seen)
==>
begin
  fabric_rst := false;
  if !gpu_rst then
    gpu_rst_at_fabric := false;
    fabric_rst_at_gpu := false;
  end;
end;

-- both resets are held from power-up until the handshake has settled, which
-- stands for the minimum power-up reset length
rule "power-up resets held long enough"
  powering & !handshake_moves()
==>
begin
  -- four-state simulation needs one state, whatever the start
  assert gpu_state = G_HOLD & fabric_state = F_HOLD & !link_req & !link_ack & !ack_dropped
    "power-up reset left a state that depends on the start";
  powering := false;
end;

-- from any state the environment may stop resetting and sending commands;
-- what is in progress must then finish, so a stuck state is a deadlock
rule "stream and resets stop"
  !quiet & !powering
==>
begin
  quiet := true;
end;

rule "finished"
  quiet & link_idle()
==>
begin
end;

-- level synchronizers

rule "link_req crosses"
  req_seen != link_req
==>
begin
  req_seen := link_req;
end;

rule "link_ack crosses"
  ack_seen != link_ack
==>
begin
  ack_seen := link_ack;
  mark_stale_offer();
  tidy_ack_flags();
end;

-- each side sees the other's reset through a reset synchronizer and two
-- flops, so it sees the fall and the release a few cycles late, the release
-- always before the other side leaves CLEAR after that reset; the late
-- release matters only to a side in reset, so it is kept only there

rule "fabric reset reaches the gpu side"
  fabric_rst_at_gpu != fabric_rst
==>
begin
  fabric_rst_at_gpu := fabric_rst;
  if fabric_rst & fabric_rst_fell then
    fall_seen := true;
  end;
  mark_stale_offer();
end;

rule "gpu reset reaches the fabric side"
  gpu_rst_at_fabric != gpu_rst
==>
begin
  gpu_rst_at_fabric := gpu_rst;
end;

-- gpu side of the handshake

rule "gpu: both resets, hold"
  gpu_restart() & (gpu_state != G_HOLD | ack_dropped)
==>
begin
  link_req := false;
  ack_dropped := false;
  set_gpu_state(G_HOLD);
end;

rule "gpu: fabric seen stopped"
  gpu_state = G_CLEAR & gpu_sees_drop()
==>
begin
  ack_dropped := true;
end;

rule "gpu: fabric stopped the link"
  !gpu_restart() & gpu_state = G_UP & !ack_seen
==>
begin
  abort_link_users();
  link_req := false;
  set_gpu_state(G_ABORT);
end;

rule "gpu: own reset, ask the fabric to drain"
  !gpu_restart() & gpu_state = G_UP & ack_seen & gpu_hold & fabric_reacted()
==>
begin
  link_req := false;
  set_gpu_state(G_HOLD);
end;

rule "gpu: fabric drained and cleared"
  !gpu_restart() & gpu_state = G_HOLD & (ack_dropped | gpu_sees_drop())
==>
begin
  ack_dropped := true;
  set_gpu_state(G_CLEAR);
end;

rule "gpu: halves clear, request the link"
  gpu_may_rise()
==>
begin
  ack_dropped := false;
  stale_offer := ack_seen;
  link_req := true;
  set_gpu_state(G_RISE);
  mark_stale_offer();
end;

rule "gpu: stale offer taken back"
  !gpu_restart() & gpu_state = G_RISE & stale_offer & !ack_seen
==>
begin
  stale_offer := false;
  stale_reset := false;
end;

rule "gpu: link up"
  !gpu_restart() & gpu_takes_offer()
==>
begin
  if !gpu_rst then
    gpu_hold := false;
    ack_taken := true;
    taken_after_seen_fall := fall_seen;
  end;
  set_gpu_state(G_UP);
end;

-- needed when both resets start together with the fabric already stopped,
-- which is the power-up state of two-valued simulation
rule "gpu: own reset while the fabric is stopped"
  !gpu_restart() & gpu_state = G_ABORT & !ack_seen & gpu_rst
==>
begin
  set_gpu_state(G_CLEAR);
end;

rule "gpu: fabric cleared after its reset"
  !gpu_restart() & gpu_state = G_ABORT & ack_seen
==>
begin
  link_req := true;
  set_gpu_state(G_UP);
end;

-- fabric side of the handshake

rule "fabric: both resets, hold"
  fabric_restart() & fabric_state != F_HOLD
==>
begin
  link_ack := false;
  offer_old := false;
  set_fabric_state(F_HOLD);
end;

rule "fabric: gpu asks for a drain"
  !fabric_restart() & fabric_state = F_UP & !req_seen
==>
begin
  set_fabric_state(F_DRAIN);
end;

rule "fabric: own reset, stop the gpu side"
  !fabric_restart() & fabric_state = F_UP & req_seen & fabric_hold & gpu_reacted()
==>
begin
  link_ack := false;
  set_fabric_state(F_HOLD);
end;

rule "fabric: drained"
  !fabric_restart() & fabric_state = F_DRAIN & (fabric_hold | (aw_fifo.count = 0 & axi_writes.count = 0 & !axi_read.valid))
==>
begin
  assert fabric_hold | aw_fifo.consistent "drain read a FIFO whose halves are out of step";
  link_ack := false;
  set_fabric_state(F_STOP);
end;

rule "fabric: gpu requests the link"
  !fabric_restart() & fabric_state = F_STOP & req_seen & !fabric_rst
==>
begin
  fabric_hold := false;
  link_ack := true;
  set_fabric_state(F_UP);
end;

rule "fabric: gpu side stopped"
  !fabric_restart() & fabric_gpu_stopped()
==>
begin
  set_fabric_state(F_CLEAR);
end;

rule "fabric: halves clear, offer the link"
  !fabric_restart() & (fabric_state = F_CLEAR & !fabric_rst & !fabric_rst_at_gpu & gpu_reacted())
==>
begin
  link_ack := true;
  offer_old := false;
  set_fabric_state(F_RISE);
end;

rule "fabric: offer grows old"
  !fabric_restart() & fabric_offer_ages()
==>
begin
  offer_old := true;
end;

rule "fabric: own reset before the gpu answered"
  !fabric_restart() & fabric_offer_unanswered()
==>
begin
  link_ack := false;
  set_fabric_state(F_HOLD);
end;

-- a new reset request takes the offer back ahead of req, so that a gpu side
-- in RISE never leaves reset on it
rule "fabric: own reset, take the offer back"
  !fabric_restart() & fabric_state = F_RISE & fabric_rst
==>
begin
  link_ack := false;
  offer_old := false;
  set_fabric_state(F_HOLD);
end;

rule "fabric: link up"
  !fabric_restart() & fabric_state = F_RISE & !fabric_rst & req_seen
==>
begin
  fabric_hold := false;
  offer_old := false;
  set_fabric_state(F_UP);
end;

-- rasterizer stream

ruleset a: addr_t; s: slot_t; t: tile_t do
  rule "TILE_BEGIN"
    gpu_recording() & !quiet & !open_valid & slot[s].state = FREE & !tile_used(t)
  ==>
  begin
    slot[s].state := RECORDING;
    slot[s].tile := t;
    open_valid := true;
    open_slot := s;
    open_addr := a;
  end;
end;

rule "TILE_END"
  gpu_recording() & open_valid & ended_count < ENDED_DEPTH
==>
begin
  alias e: ended[ended_count] do
    e.tile := slot[open_slot].tile;
    e.addr := open_addr;
    e.pushed := 0;
    e.aborted := false;
    e.abort_pushed := false;
    e.outstanding := 0;
  end;
  ended_count := ended_count + 1;
  slot[open_slot].state := RESOLVING;
  latest[open_addr].expect := E_TILE;
  latest[open_addr].tile := slot[open_slot].tile;
  open_valid := false;
  undefine open_slot;
  undefine open_addr;
end;

ruleset a: addr_t do
  rule "REPLAY"
    gpu_recording() & !quiet & replay_count < REPLAY_DEPTH
  ==>
  begin
    alias r: replay[replay_count] do
      r.addr := a;
      r.expect := latest[a].expect;
      if latest[a].expect = E_TILE then
        r.tile := latest[a].tile;
      end;
      r.wait := ended_count;
      r.phase := P_QUEUED;
    end;
    replay_count := replay_count + 1;
  end;
end;

-- resolve

ruleset i: ended_index_t do
  rule "resolve: push a write"
    gpu_active() & i < ended_count & needs_push(i) & aw_fifo.count < AW_DEPTH
    & !(exists j: ended_index_t do j < i & needs_push(j) end)
    & !(!ended[i].aborted & ended[i].pushed = 0 & interlocked(i))
  ==>
  begin
    assert aw_fifo.consistent "resolve pushed into an AW FIFO whose halves are out of step";
    alias e: ended[i]; w: aw_fifo.item[aw_fifo.count] do
      w.addr := e.addr;
      w.tile := e.tile;
      if e.aborted then
        w.kind := W_ABORTED;
        e.abort_pushed := true;
      else
        switch e.pushed
          case 0: w.kind := W_INCOMPLETE;
          case 1: w.kind := W_DATA;
          else w.kind := W_COMPLETE;
        end;
        e.pushed := e.pushed + 1;
        if e.pushed = 3 then
          release_slot(e.tile);
        end;
      end;
      e.outstanding := e.outstanding + 1;
    end;
    aw_fifo.count := aw_fifo.count + 1;
  end;
end;

rule "resolve: B response"
  gpu_active() & b_fifo.count > 0
==>
var
  found: boolean;
begin
  assert b_fifo.consistent "resolve popped a B FIFO whose halves are out of step";
  found := false;
  for i: ended_index_t do
    if !found & i < ended_count & ended[i].outstanding > 0 then
      found := true;
      alias e: ended[i]; b: b_fifo.item[0] do
        assert b.tile = e.tile & b.addr = e.addr "B response of another tile";
        if e.aborted then
          assert b.kind = W_ABORTED "B response out of order";
        else
          switch e.pushed - e.outstanding
            case 0: assert b.kind = W_INCOMPLETE "B response out of order";
            case 1: assert b.kind = W_DATA "B response out of order";
            else assert b.kind = W_COMPLETE "B response out of order";
          end;
        end;
        e.outstanding := e.outstanding - 1;
      end;
    end;
  end;
  if !found then
    error "B response with no write outstanding";
  end;
  for i: 0..B_DEPTH - 1 do
    if i + 1 < b_fifo.count then
      b_fifo.item[i] := b_fifo.item[i + 1];
    end;
  end;
  undefine b_fifo.item[b_fifo.count - 1];
  b_fifo.count := b_fifo.count - 1;
  retire_resolved();
end;

-- replay

rule "replay: read the descriptor"
  gpu_active() & replay_count > 0 & replay[0].phase = P_QUEUED & replay[0].wait = 0
  & !reads_out & !ar_fifo.full
==>
begin
  assert ar_fifo.consistent "replay pushed into an AR FIFO whose halves are out of step";
  ar_fifo.full := true;
  ar_fifo.item.addr := replay[0].addr;
  ar_fifo.item.kind := R_DESC;
  reads_out := true;
  replay[0].phase := P_DESC;
end;

rule "replay: R data"
  gpu_active() & r_fifo.full
==>
begin
  assert r_fifo.consistent "replay popped an R FIFO whose halves are out of step";
  if !reads_out | replay_count = 0 | replay[0].phase = P_QUEUED then
    error "R beat with no read outstanding";
  end;
  alias r: replay[0]; v: r_fifo.value do
    if r.phase = P_DESC then
      assert r_fifo.kind = R_DESC "R beat of the wrong read";
      switch r.expect
        case E_NONE:
          assert v.kind = D_NONE "replay found a record where none was written";
        case E_TILE:
          assert (v.kind = D_COMPLETE | v.kind = D_ABORTED) & v.tile = r.tile
            "replay returned a record other than the one stream order gives";
        else
      end;
      if v.kind = D_COMPLETE then
        r.phase := P_DATA;
        r.desc_tile := v.tile;
        assert !ar_fifo.full "AR FIFO holds a read nobody issued";
        ar_fifo.full := true;
        ar_fifo.item.addr := r.addr;
        ar_fifo.item.kind := R_DATA;
        reads_out := true;
      else
        reads_out := false;
        pop_replay();
      end;
    else
      assert r_fifo.kind = R_DATA "R beat of the wrong read";
      assert v.kind = D_COMPLETE & v.tile = r.desc_tile "mixed record under a complete descriptor";
      reads_out := false;
      pop_replay();
    end;
  end;
  r_fifo.full := false;
  undefine r_fifo.kind;
  undefine r_fifo.value;
end;

-- AXI4 manager

rule "manager: issue a write burst"
  manager_active() & aw_fifo.count > 0 & axi_writes.count < AXI_WRITES
==>
begin
  assert aw_fifo.consistent "manager popped an AW FIFO whose halves are out of step";
  axi_writes.item[axi_writes.count] := aw_fifo.item[0];
  axi_writes.count := axi_writes.count + 1;
  for i: 0..AW_DEPTH - 1 do
    if i + 1 < aw_fifo.count then
      aw_fifo.item[i] := aw_fifo.item[i + 1];
    end;
  end;
  undefine aw_fifo.item[aw_fifo.count - 1];
  aw_fifo.count := aw_fifo.count - 1;
end;

rule "manager: issue a read"
  manager_active() & fabric_state = F_UP & ar_fifo.full & !axi_read.valid
==>
begin
  assert ar_fifo.consistent "manager popped an AR FIFO whose halves are out of step";
  axi_read.valid := true;
  axi_read.item := ar_fifo.item;
  ar_fifo.full := false;
  undefine ar_fifo.item;
end;

-- a write takes effect at its B response; a read that returns before then
-- sees the old contents, which covers every order of reads against writes
rule "manager: B response"
  manager_active() & axi_writes.count > 0
  & (fabric_state = F_DRAIN | b_fifo.count < B_DEPTH)
==>
begin
  write_memory(axi_writes.item[0]);
  if fabric_state = F_UP then
    assert b_fifo.consistent "manager pushed into a B FIFO whose halves are out of step";
    b_fifo.item[b_fifo.count] := axi_writes.item[0];
    b_fifo.count := b_fifo.count + 1;
  end;
  for i: 0..AXI_WRITES - 1 do
    if i + 1 < axi_writes.count then
      axi_writes.item[i] := axi_writes.item[i + 1];
    end;
  end;
  undefine axi_writes.item[axi_writes.count - 1];
  axi_writes.count := axi_writes.count - 1;
end;

rule "manager: R beat"
  manager_active() & axi_read.valid & (fabric_state = F_DRAIN | !r_fifo.full)
==>
begin
  assert !being_written(axi_read.item.addr) "replay read a record that is being written";
  if fabric_state = F_UP then
    assert r_fifo.consistent "manager pushed into an R FIFO whose halves are out of step";
    r_fifo.full := true;
    r_fifo.kind := axi_read.item.kind;
    if axi_read.item.kind = R_DESC then
      r_fifo.value := memory[axi_read.item.addr].desc;
    else
      r_fifo.value := memory[axi_read.item.addr].data;
    end;
  end;
  axi_read.valid := false;
  undefine axi_read.item;
end;

-- properties

cover "a replay returns a complete record"
  r_fifo.full & r_fifo.kind = R_DATA;

cover "a fabric reset lands in the middle of a record"
  fabric_rst & exists i: ended_index_t do i < ended_count & ended[i].pushed > 0 end;

cover "an aborted record is marked"
  exists a: addr_t do memory[a].desc.kind = D_ABORTED end;

cover "a gpu reset leaves writes to drain"
  fabric_state = F_DRAIN & aw_fifo.count > 0;

cover "an unanswered offer is taken back"
  fabric_state = F_HOLD & offer_old;

cover "both resets cross"
  gpu_state = G_HOLD & fabric_state = F_HOLD;

cover "a fabric reset falls while both sides rise"
  fabric_rst & !gpu_rst & gpu_state = G_RISE & fabric_state = F_RISE;

cover "both resets fall unseen"
  gpu_rst & fabric_rst & !fabric_rst_at_gpu & !gpu_rst_at_fabric;

cover "a taken ack falls on a fabric reset"
  ack_taken & !link_ack;

cover "a stale offer waits out a fabric reset"
  gpu_state = G_RISE & stale_reset & ack_seen & !fabric_rst_at_gpu & fabric_hold & fabric_state = F_UP;

cover "resolve waits for an earlier replay of its address"
  gpu_active() & ended_count > 0 & ended[0].pushed = 0 & interlocked(0) & replay[0].phase = P_DATA;

-- a fabric reset stops the link within 20 gpu cycles of its fall only if the
-- fabric side drops link_ack with no other move at link_ack 1 first, since a
-- move such as RISE to UP starts a new 7-cycle level hold
invariant "an ack that the gpu side has taken falls only on a fabric reset it had not seen"
  ack_taken & !link_ack -> fabric_rst_fell & !taken_after_seen_fall;

invariant "one tile records at a time"
  forall s: slot_t do
    (slot[s].state = RECORDING) = (open_valid & open_slot = s)
  end;

invariant "a slot is never recorded and resolved at once"
  forall s: slot_t do
    slot[s].state = RESOLVING ->
      exists i: ended_index_t do
        i < ended_count & ended[i].tile = slot[s].tile & !ended[i].aborted & ended[i].pushed < 3
      end
  end;

invariant "the gpu side runs only on a consistent link"
  gpu_active() -> (aw_fifo.consistent & b_fifo.consistent & ar_fifo.consistent & r_fifo.consistent);

invariant "the manager runs only on a consistent link"
  manager_active() -> (aw_fifo.consistent & b_fifo.consistent & ar_fifo.consistent & r_fifo.consistent);
