-- Tile buffers of the depth-stencil unit at two positions, one in each of two slices

const
  PORTS: 4;
  QUAD_PORTS: 2;
  POSITIONS: 2;
  SKID_DEPTH: 2;
  HELD_MAX: 4;
  PIPE_DEPTH: 2;
  FLUSH_DEPTH: 1;
  QUEUE_DEPTH: 4;
  TILE_SEQS: 4;
  AGE_MAX: 3;
  QUADS_IN_FLIGHT: 3;
  EVERY_COMMAND: false;
  UPDATED_POSITION: 0;

type
  port_t: 0..PORTS-1;
  pos_t: 0..POSITIONS-1;
  pointer_t: 0..POSITIONS;
  tile_t: 0..TILE_SEQS-1;
  bank_t: 0..1;
  skid_count_t: 0..SKID_DEPTH;
  held_count_t: 0..HELD_MAX;
  pipe_count_t: 0..PIPE_DEPTH;
  flush_count_t: 0..FLUSH_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  age_t: 0..AGE_MAX;

  -- Sample values
  -- Clear and load values carry their tile, so a stale value never compares
  -- equal. Successive writes at a position alternate between two values, so a
  -- write that is lost or lands out of order is seen by the next reader.
  value_kind_t: enum { VALUE_RESET, VALUE_CLEAR, VALUE_LOAD, VALUE_WRITE };
  value_t: record
    kind: value_kind_t;
    tile: tile_t;
    parity: 0..1;
  end;
  flags_t: enum { FLAGS_UNKNOWN, FLAGS_CLEARED, FLAGS_LOADED, FLAGS_WRITTEN };
  sample_t: record
    flags: flags_t;
    data: value_t;
  end;
  expected_t: record
    value: value_t;
    written: boolean;
  end;

  -- Port skid buffers
  entry_t: record
    pos: pos_t;
    tile: tile_t;
    expected: value_t;
    older_at_pos: age_t;
    older_on_port: age_t;
  end;
  port_state_t: record
    tile: tile_t;
    count: skid_count_t;
    entry: array [0..SKID_DEPTH-1] of entry_t;
  end;

  -- Issue order of the held quads of one slice
  order_item_t: record
    port: port_t;
    tile: tile_t;
  end;
  slice_order_t: record
    count: held_count_t;
    item: array [0..HELD_MAX-1] of order_item_t;
  end;

  -- Quads between issue and write-back
  flight_t: record
    port: port_t;
    pos: pos_t;
    tile: tile_t;
    expected: value_t;
    older_at_pos: age_t;
    older_on_port: age_t;
  end;
  pipe_t: record
    count: pipe_count_t;
    item: array [0..PIPE_DEPTH-1] of flight_t;
  end;

  -- Banks
  bank_state_t: enum { BANK_READY, BANK_ACTIVE, BANK_DRAINING, BANK_PASS };
  command_t: record
    valid: boolean;
    flush: boolean;
    load: boolean;
    reset: boolean;
  end;
  bank_record_t: record
    state: bank_state_t;
    tile: tile_t;
    clear_value: value_t;
    command: command_t;
    sample: array [pos_t] of sample_t;
    reference: array [pos_t] of expected_t;
  end;

  -- Flush and setup pass
  engine_t: record
    busy: boolean;
    bank: bank_t;
    flush: boolean;
    load: boolean;
    reset: boolean;
    flush_pointer: pointer_t;
    setup_pointer: pointer_t;
    value_set: boolean;
  end;

  -- Flush requests in the slice, then beats waiting for flush_ready
  flush_item_t: record
    tile: tile_t;
    pos: pos_t;
    returned: boolean;
    raw: sample_t;
    value: value_t;
    written: boolean;
  end;
  flush_queue_t: record
    count: flush_count_t;
    item: array [0..FLUSH_DEPTH-1] of flush_item_t;
  end;

  -- Tile order of the flush and load streams, as port 0's markers give it
  stream_t: record
    count: queue_count_t;
    tile: array [0..QUEUE_DEPTH-1] of tile_t;
    pos: pos_t;
  end;

var
  port: array [port_t] of port_state_t;
  slice_order: array [pos_t] of slice_order_t;
  pipe: pipe_t;
  bank: array [bank_t] of bank_record_t;
  engine: engine_t;
  reset_done: boolean;
  flush_queue: flush_queue_t;
  flush_stream: stream_t;
  load_stream: stream_t;
  flush_reference: array [pos_t] of expected_t;


-- Tile numbers
-- Tiles are renumbered after every pass so that the oldest tile still to pass
-- is tile 0, and the banks are swapped with them. This is a symmetry of the
-- unit and keeps the state space four times smaller.

function next_tile(tile: tile_t; step: 0..3): tile_t;
begin
  return (tile + step) % TILE_SEQS;
end;

function bank_of(tile: tile_t): bank_t;
begin
  return tile % 2;
end;

function passed_marker(port_tile: tile_t; tile: tile_t): boolean;
var
  distance: 0..3;
begin
  distance := (port_tile + TILE_SEQS - tile) % TILE_SEQS;
  return distance = 1 | distance = 2;
end;

-- Values

function clear_value_of(tile: tile_t): value_t;
var
  value: value_t;
begin
  value.kind := VALUE_CLEAR;
  value.tile := tile;
  undefine value.parity;
  return value;
end;

function load_value_of(tile: tile_t): value_t;
var
  value: value_t;
begin
  value.kind := VALUE_LOAD;
  value.tile := tile;
  undefine value.parity;
  return value;
end;

function write_after(previous: value_t): value_t;
var
  value: value_t;
begin
  value.kind := VALUE_WRITE;
  undefine value.tile;
  if previous.kind = VALUE_WRITE then
    value.parity := 1 - previous.parity;
  else
    value.parity := 0;
  end;
  return value;
end;

function reset_value(): value_t;
var
  value: value_t;
begin
  value.kind := VALUE_RESET;
  undefine value.tile;
  undefine value.parity;
  return value;
end;

function effective(sample: sample_t; clear_value: value_t): value_t;
begin
  if sample.flags = FLAGS_CLEARED then
    return clear_value;
  end;
  return sample.data;
end;

function same_value(a: value_t; b: value_t): boolean;
begin
  if a.kind != b.kind then
    return false;
  end;
  if a.kind = VALUE_CLEAR | a.kind = VALUE_LOAD then
    return a.tile = b.tile;
  end;
  if a.kind = VALUE_WRITE then
    return a.parity = b.parity;
  end;
  return true;
end;


-- Port ready
-- Ready is low after reset until both banks are cleared, while the skid
-- buffer is full, and while the bank of the port's current tile is not set up
-- for that tile. The last is the drop after a marker whose next bank is not
-- ready.

function bank_set_up(tile: tile_t): boolean;
begin
  return bank[bank_of(tile)].tile = tile &
         (bank[bank_of(tile)].state = BANK_READY | bank[bank_of(tile)].state = BANK_ACTIVE);
end;

function port_ready(k: port_t): boolean;
begin
  return reset_done & port[k].count < SKID_DEPTH & bank_set_up(port[k].tile);
end;


-- Held and in-flight beats

function beats_of_tile(tile: tile_t): boolean;
begin
  for k: port_t do
    for i: 0..SKID_DEPTH-1 do
      if i < port[k].count & port[k].entry[i].tile = tile then
        return true;
      end;
    end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe.count & pipe.item[i].tile = tile then
      return true;
    end;
  end;
  return false;
end;

function quads_at(tile: tile_t; pos: pos_t): age_t;
var
  found: age_t;
begin
  found := 0;
  for k: port_t do
    for i: 0..SKID_DEPTH-1 do
      if i < port[k].count &
         port[k].entry[i].tile = tile & port[k].entry[i].pos = pos then
        found := found + 1;
      end;
    end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe.count & pipe.item[i].tile = tile & pipe.item[i].pos = pos then
      found := found + 1;
    end;
  end;
  return found;
end;

function quads_of_port(k: port_t): age_t;
var
  found: age_t;
begin
  found := port[k].count;
  for i: 0..PIPE_DEPTH-1 do
    if i < pipe.count & pipe.item[i].port = k then
      found := found + 1;
    end;
  end;
  return found;
end;

function quads_held(): age_t;
var
  found: age_t;
begin
  found := pipe.count;
  for k: port_t do
    found := found + port[k].count;
  end;
  return found;
end;

function flush_in_slice(b: bank_t): boolean;
begin
  for i: 0..FLUSH_DEPTH-1 do
    if i < flush_queue.count & !flush_queue.item[i].returned &
       bank_of(flush_queue.item[i].tile) = b then
      return true;
    end;
  end;
  return false;
end;

function flush_outstanding(): boolean;
begin
  for i: 0..FLUSH_DEPTH-1 do
    if i < flush_queue.count & !flush_queue.item[i].returned then
      return true;
    end;
  end;
  return false;
end;

-- Queues

-- Ports 2 and 3 carry markers alone and are interchangeable, so they are
-- kept in tile order.
procedure sort_marker_ports();
var
  tile: tile_t;
begin
  if port[2].tile > port[3].tile then
    tile := port[2].tile;
    port[2].tile := port[3].tile;
    port[3].tile := tile;
  end;
end;

procedure pop_skid(k: port_t);
begin
  for i: 0..SKID_DEPTH-2 do
    port[k].entry[i] := port[k].entry[i+1];
  end;
  port[k].count := port[k].count - 1;
  undefine port[k].entry[SKID_DEPTH-1];
end;

-- Quads of a slice are kept in issue order: by tile, then by acceptance. Quads
-- accepted at one edge go in port order, which is one of the interleavings.
procedure insert_in_order(s: pos_t; k: port_t; tile: tile_t);
var
  place: held_count_t;
begin
  place := slice_order[s].count;
  for i: 0..HELD_MAX-1 do
    if i < slice_order[s].count & place = slice_order[s].count &
       slice_order[s].item[i].tile > tile then
      place := i;
    end;
  end;
  for i := HELD_MAX-1 to 1 by -1 do
    if i > place & i <= slice_order[s].count then
      slice_order[s].item[i] := slice_order[s].item[i-1];
    end;
  end;
  slice_order[s].item[place].port := k;
  slice_order[s].item[place].tile := tile;
  slice_order[s].count := slice_order[s].count + 1;
end;

procedure remove_first_of_slice(s: pos_t);
begin
  for i: 0..HELD_MAX-2 do
    slice_order[s].item[i] := slice_order[s].item[i+1];
  end;
  slice_order[s].count := slice_order[s].count - 1;
  undefine slice_order[s].item[HELD_MAX-1];
end;

procedure append_stream(var stream: stream_t; tile: tile_t);
begin
  if stream.count = QUEUE_DEPTH then
    error "stream order queue overflow";
  end;
  stream.tile[stream.count] := tile;
  stream.count := stream.count + 1;
end;

procedure advance_stream(var stream: stream_t);
begin
  if stream.pos = POSITIONS-1 then
    for i: 0..QUEUE_DEPTH-2 do
      if i + 1 < stream.count then
        stream.tile[i] := stream.tile[i+1];
      end;
    end;
    stream.count := stream.count - 1;
    undefine stream.tile[stream.count];
    stream.pos := 0;
  else
    stream.pos := stream.pos + 1;
  end;
end;

-- The clear value is read only for a cleared sample or a flush request still
-- in the slice, so it is dropped from the state when there are none.
procedure forget_idle_clear_value(b: bank_t);
begin
  if !flush_in_slice(b) &
     forall p: pos_t do bank[b].sample[p].flags != FLAGS_CLEARED end then
    undefine bank[b].clear_value;
  end;
end;


-- Renumbering after a pass

procedure shift_tile(var tile: tile_t);
begin
  if !isundefined(tile) then
    tile := (tile + TILE_SEQS - 1) % TILE_SEQS;
  end;
end;

procedure shift_value(var value: value_t);
begin
  if !isundefined(value.kind) & (value.kind = VALUE_CLEAR | value.kind = VALUE_LOAD) then
    shift_tile(value.tile);
  end;
end;

procedure renumber_tiles();
var
  held: bank_record_t;
begin
  for k: port_t do
    shift_tile(port[k].tile);
    for i: 0..SKID_DEPTH-1 do
      shift_tile(port[k].entry[i].tile);
      shift_value(port[k].entry[i].expected);
    end;
  end;
  for s: pos_t do
    for i: 0..HELD_MAX-1 do
      shift_tile(slice_order[s].item[i].tile);
    end;
  end;
  for i: 0..PIPE_DEPTH-1 do
    shift_tile(pipe.item[i].tile);
    shift_value(pipe.item[i].expected);
  end;

  for b: bank_t do
    shift_tile(bank[b].tile);
    shift_value(bank[b].clear_value);
    for p: pos_t do
      shift_value(bank[b].sample[p].data);
      shift_value(bank[b].reference[p].value);
    end;
  end;
  held := bank[0];
  bank[0] := bank[1];
  bank[1] := held;

  for i: 0..FLUSH_DEPTH-1 do
    shift_tile(flush_queue.item[i].tile);
    shift_value(flush_queue.item[i].raw.data);
    shift_value(flush_queue.item[i].value);
  end;
  for p: pos_t do
    shift_value(flush_reference[p].value);
  end;
  for i: 0..QUEUE_DEPTH-1 do
    shift_tile(flush_stream.tile[i]);
    shift_tile(load_stream.tile[i]);
  end;
end;


-- Reset
-- Tiles 0 and 1 are cleared to the reset value by the same pass as a later
-- clear, before any port is ready. The flag memories come up unknown. The two
-- reset passes are the model's tiles 0 and 1, so the ports start at tile 2.

startstate "reset"
begin
  for k: port_t do
    port[k].tile := 2;
    port[k].count := 0;
    undefine port[k].entry;
  end;

  for s: pos_t do
    slice_order[s].count := 0;
    undefine slice_order[s].item;
  end;

  pipe.count := 0;
  undefine pipe.item;

  for b: bank_t do
    bank[b].state := BANK_DRAINING;
    bank[b].tile := b;
    undefine bank[b].clear_value;
    bank[b].command.valid := true;
    bank[b].command.flush := false;
    bank[b].command.load := false;
    bank[b].command.reset := true;
    for p: pos_t do
      bank[b].sample[p].flags := FLAGS_UNKNOWN;
      undefine bank[b].sample[p].data;
      undefine bank[b].reference[p];
    end;
  end;

  engine.busy := false;
  undefine engine.bank;
  undefine engine.flush;
  undefine engine.load;
  undefine engine.reset;
  undefine engine.flush_pointer;
  undefine engine.setup_pointer;
  undefine engine.value_set;
  reset_done := false;

  flush_queue.count := 0;
  undefine flush_queue.item;
  flush_stream.count := 0;
  flush_stream.pos := 0;
  undefine flush_stream.tile;
  load_stream.count := 0;
  load_stream.pos := 0;
  undefine load_stream.tile;
  undefine flush_reference;
end;


-- Quad and marker acceptance
-- Quads come on ports 0 and 1, and ports 2 and 3 carry markers alone. Quads
-- at position 1 cover no sample, so they take part in the issue order but
-- leave the data alone.

ruleset k: 0..QUAD_PORTS-1; s: pos_t do
  rule "accept quad"
    port_ready(k) & quads_held() < QUADS_IN_FLIGHT
  ==>
  var
    tile: tile_t;
  begin
    tile := port[k].tile;
    if bank[bank_of(tile)].state = BANK_READY then
      bank[bank_of(tile)].state := BANK_ACTIVE;
    end;

    -- The reference follows acceptance order, which is the order the
    -- interface gives for quads at one position.
    alias entry: port[k].entry[port[k].count] do
      entry.pos := s;
      entry.tile := tile;
      entry.expected := bank[bank_of(tile)].reference[s].value;
      entry.older_at_pos := quads_at(tile, s);
      entry.older_on_port := quads_of_port(k);
    end;
    if s = UPDATED_POSITION then
      alias reference: bank[bank_of(tile)].reference[s] do
        reference.value := write_after(reference.value);
        reference.written := true;
      end;
    end;
    port[k].count := port[k].count + 1;

    insert_in_order(s, k, tile);
  endrule;
endruleset;

-- Only port 0's marker carries the flush flag of tile N and the setup of N+2
ruleset k: port_t; flush: boolean; load: boolean do
  rule "accept marker"
    port_ready(k) & (k = 0 | (!flush & !load)) &
    (k != 0 | EVERY_COMMAND | (flush & load))
  ==>
  var
    tile: tile_t;
  begin
    tile := port[k].tile;
    if bank[bank_of(tile)].state = BANK_READY then
      bank[bank_of(tile)].state := BANK_ACTIVE;
    end;

    port[k].tile := next_tile(tile, 1);
    sort_marker_ports();

    if k = 0 then
      alias command: bank[bank_of(tile)].command do
        if command.valid then
          error "marker command while the bank still holds one";
        end;
        command.valid := true;
        command.flush := flush;
        command.load := load;
        command.reset := false;
      end;
      if flush then
        append_stream(flush_stream, tile);
      end;
      if load then
        append_stream(load_stream, next_tile(tile, 2));
      end;
    end;
  endrule;
endruleset;


-- Issue to the slices and write-back

ruleset k: 0..QUAD_PORTS-1 do
  rule "issue quad"
    port[k].count > 0 &
    slice_order[port[k].entry[0].pos].item[0].port = k &
    pipe.count < PIPE_DEPTH
  ==>
  var
    head: entry_t;
  begin
    head := port[k].entry[0];
    if !(bank[bank_of(head.tile)].tile = head.tile &
         (bank[bank_of(head.tile)].state = BANK_ACTIVE |
          bank[bank_of(head.tile)].state = BANK_DRAINING)) then
      error "quad issued to a bank that is not set up for its tile";
    end;

    alias slot: pipe.item[pipe.count] do
      slot.port := k;
      slot.pos := head.pos;
      slot.tile := head.tile;
      slot.expected := head.expected;
      slot.older_at_pos := head.older_at_pos;
      slot.older_on_port := head.older_on_port;
    end;
    pipe.count := pipe.count + 1;

    remove_first_of_slice(head.pos);
    pop_skid(k);
  endrule;
endruleset;

-- Slice latency is fixed, so quads write back and pass masks leave in issue
-- order.
rule "write back"
  pipe.count > 0
==>
var
  done: flight_t;
  b: bank_t;
begin
  done := pipe.item[0];
  b := bank_of(done.tile);

  if !(bank[b].tile = done.tile &
       (bank[b].state = BANK_ACTIVE | bank[b].state = BANK_DRAINING)) then
    error "quad writes a bank that it does not own";
  end;
  if done.older_at_pos != 0 then
    error "quad takes effect ahead of an older quad at its position";
  end;
  if done.older_on_port != 0 then
    error "pass mask leaves ahead of an older quad of its port";
  end;

  if bank[b].sample[done.pos].flags = FLAGS_UNKNOWN then
    error "quad reads undefined flags";
  end;
  if !same_value(effective(bank[b].sample[done.pos], bank[b].clear_value), done.expected) then
    error "quad sees a value other than the last write, load or clear";
  end;

  if done.pos = UPDATED_POSITION then
    bank[b].sample[done.pos].flags := FLAGS_WRITTEN;
    bank[b].sample[done.pos].data := write_after(done.expected);
    forget_idle_clear_value(b);
  end;

  for j: port_t do
    for i: 0..SKID_DEPTH-1 do
      if i < port[j].count then
        if port[j].entry[i].tile = done.tile & port[j].entry[i].pos = done.pos then
          port[j].entry[i].older_at_pos := port[j].entry[i].older_at_pos - 1;
        end;
        if j = done.port then
          port[j].entry[i].older_on_port := port[j].entry[i].older_on_port - 1;
        end;
      end;
    end;
  end;
  for i: 1..PIPE_DEPTH-1 do
    if i < pipe.count then
      if pipe.item[i].tile = done.tile & pipe.item[i].pos = done.pos then
        pipe.item[i].older_at_pos := pipe.item[i].older_at_pos - 1;
      end;
      if pipe.item[i].port = done.port then
        pipe.item[i].older_on_port := pipe.item[i].older_on_port - 1;
      end;
    end;
  end;

  for i: 0..PIPE_DEPTH-2 do
    pipe.item[i] := pipe.item[i+1];
  end;
  pipe.count := pipe.count - 1;
  undefine pipe.item[PIPE_DEPTH-1];
end;


-- Bank lifecycle

ruleset b: bank_t do
  rule "tile ended on every port"
    bank[b].state = BANK_ACTIVE &
    forall k: port_t do passed_marker(port[k].tile, bank[b].tile) end
  ==>
  begin
    bank[b].state := BANK_DRAINING;
  endrule;

  -- One pass at a time, in tile order
  rule "start pass"
    bank[b].state = BANK_DRAINING & !beats_of_tile(bank[b].tile) &
    !engine.busy & bank[b].tile = 0 & !flush_outstanding()
  ==>
  begin
    if !bank[b].command.valid then
      error "pass without a marker command";
    end;

    engine.busy := true;
    engine.bank := b;
    engine.flush := bank[b].command.flush;
    engine.load := bank[b].command.load;
    engine.reset := bank[b].command.reset;
    engine.setup_pointer := 0;
    engine.value_set := false;
    if engine.flush then
      engine.flush_pointer := 0;
      for p: pos_t do
        flush_reference[p] := bank[b].reference[p];
      end;
    else
      engine.flush_pointer := POSITIONS;
    end;

    bank[b].state := BANK_PASS;
    bank[b].command.valid := false;
    undefine bank[b].command.flush;
    undefine bank[b].command.load;
    undefine bank[b].command.reset;
  endrule;
endruleset;

rule "flush request"
  engine.busy & engine.flush_pointer < POSITIONS & flush_queue.count < FLUSH_DEPTH
==>
var
  b: bank_t;
  p: pos_t;
begin
  b := engine.bank;
  p := engine.flush_pointer;
  if bank[b].sample[p].flags = FLAGS_UNKNOWN then
    error "flush reads undefined flags";
  end;

  -- The slice returns the data as it stood at the request, even when a load
  -- or clear of the same position follows on the same or a later edge.
  alias item: flush_queue.item[flush_queue.count] do
    item.tile := bank[b].tile;
    item.pos := p;
    item.returned := false;
    item.raw := bank[b].sample[p];
  end;
  flush_queue.count := flush_queue.count + 1;
  engine.flush_pointer := engine.flush_pointer + 1;
end;

-- Clear substitution takes the bank's clear value when the data leaves the
-- slice, not at the request.
rule "flush data returns"
  exists i: 0..FLUSH_DEPTH-1 do i < flush_queue.count & !flush_queue.item[i].returned end
==>
var
  first: 0..FLUSH_DEPTH-1;
  found: boolean;
begin
  found := false;
  first := 0;
  for i: 0..FLUSH_DEPTH-1 do
    if !found & i < flush_queue.count & !flush_queue.item[i].returned then
      first := i;
      found := true;
    end;
  end;

  alias item: flush_queue.item[first] do
    item.value := effective(item.raw, bank[bank_of(item.tile)].clear_value);
    item.written := item.raw.flags = FLAGS_WRITTEN;
    item.returned := true;
    undefine item.raw;
    if !same_value(item.value, flush_reference[item.pos].value) |
       item.written != flush_reference[item.pos].written then
      error "flushed sample differs from the last write of its tile";
    end;
    forget_idle_clear_value(bank_of(item.tile));
  end;

  if !flush_outstanding() & (!engine.busy | engine.flush_pointer = POSITIONS) then
    undefine flush_reference;
  end;
end;

rule "flush beat taken"
  flush_queue.count > 0 & flush_queue.item[0].returned
==>
begin
  if flush_stream.count = 0 then
    error "flush beat of a tile that was not marked for flush";
  end;
  if flush_queue.item[0].tile != flush_stream.tile[0] |
     flush_queue.item[0].pos != flush_stream.pos then
    error "flush beat out of tile or position order";
  end;
  advance_stream(flush_stream);

  for i: 0..FLUSH_DEPTH-1 do
    if i + 1 < FLUSH_DEPTH then
      flush_queue.item[i] := flush_queue.item[i+1];
    end;
  end;
  flush_queue.count := flush_queue.count - 1;
  undefine flush_queue.item[FLUSH_DEPTH-1];
end;

-- Position p is set up only once the flush has asked for it
rule "load beat taken"
  engine.busy & engine.load & engine.setup_pointer < engine.flush_pointer &
  load_stream.count > 0
==>
var
  b: bank_t;
begin
  b := engine.bank;
  if load_stream.tile[0] != next_tile(bank[b].tile, 2) |
     load_stream.pos != engine.setup_pointer then
    error "load beat for another tile or position";
  end;
  bank[b].sample[engine.setup_pointer].flags := FLAGS_LOADED;
  bank[b].sample[engine.setup_pointer].data := load_value_of(load_stream.tile[0]);
  advance_stream(load_stream);
  engine.setup_pointer := engine.setup_pointer + 1;
  forget_idle_clear_value(b);
end;

rule "clear position"
  engine.busy & !engine.load & engine.setup_pointer < engine.flush_pointer
==>
begin
  bank[engine.bank].sample[engine.setup_pointer].flags := FLAGS_CLEARED;
  undefine bank[engine.bank].sample[engine.setup_pointer].data;
  engine.setup_pointer := engine.setup_pointer + 1;
end;

-- The new clear value waits until no flush request of the bank is in the
-- slice, because those still substitute the old one.
rule "set clear value"
  engine.busy & !engine.load & !engine.value_set &
  engine.setup_pointer = POSITIONS & !flush_in_slice(engine.bank)
==>
var
  b: bank_t;
begin
  b := engine.bank;
  if engine.reset then
    bank[b].clear_value := reset_value();
  else
    bank[b].clear_value := clear_value_of(next_tile(bank[b].tile, 2));
  end;
  engine.value_set := true;
end;

rule "bank ready"
  engine.busy & engine.setup_pointer = POSITIONS & engine.flush_pointer = POSITIONS &
  (engine.load | engine.value_set)
==>
var
  b: bank_t;
  tile: tile_t;
begin
  b := engine.bank;
  tile := next_tile(bank[b].tile, 2);
  for p: pos_t do
    if engine.load then
      bank[b].reference[p].value := load_value_of(tile);
    else
      bank[b].reference[p].value := bank[b].clear_value;
    end;
    bank[b].reference[p].written := false;
  end;

  bank[b].tile := tile;
  bank[b].state := BANK_READY;
  if engine.reset & !bank[1-b].command.valid then
    reset_done := true;
  end;

  engine.busy := false;
  undefine engine.bank;
  undefine engine.flush;
  undefine engine.load;
  undefine engine.reset;
  undefine engine.flush_pointer;
  undefine engine.setup_pointer;
  undefine engine.value_set;
  if !flush_outstanding() then
    undefine flush_reference;
  end;
  forget_idle_clear_value(b);

  renumber_tiles();
end;


-- Ownership
-- A deadlock shows as a state in which no rule can fire. The ports can always
-- send markers, so a unit that cannot recover ends in such a state.

invariant "held and in-flight quads own their bank"
  forall k: port_t do forall i: 0..SKID_DEPTH-1 do
    i >= port[k].count |
    (bank[bank_of(port[k].entry[i].tile)].tile = port[k].entry[i].tile &
     (bank[bank_of(port[k].entry[i].tile)].state = BANK_ACTIVE |
      bank[bank_of(port[k].entry[i].tile)].state = BANK_DRAINING))
  end end &
  forall i: 0..PIPE_DEPTH-1 do
    i >= pipe.count |
    (bank[bank_of(pipe.item[i].tile)].tile = pipe.item[i].tile &
     (bank[bank_of(pipe.item[i].tile)].state = BANK_ACTIVE |
      bank[bank_of(pipe.item[i].tile)].state = BANK_DRAINING))
  end;

invariant "held quads span at most two tiles"
  forall k: port_t do forall i: 0..SKID_DEPTH-1 do
    i >= port[k].count | port[k].entry[i].tile <= 1
  end end;
