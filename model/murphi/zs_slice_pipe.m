-- Slice pipeline of the depth-stencil unit, cycle by cycle, at two positions of one column

const
  POSITIONS: 2;
  QUAD_PLACES: 3;
  QUAD_CHOICES: 6;
  SETUP_POSITION: 0;
  QUADS_IN_FLIGHT: 4;
  FLUSHES_IN_FLIGHT: 1;
  STREAMS: false;

type
  bank_t: 0..1;
  pos_t: 0..POSITIONS-1;
  data_t: 0..1;

  -- Stored sample
  -- A cleared sample keeps no data, so reading it without substitution is an
  -- error of the model.
  flags_t: enum { FLAGS_CLEARED, FLAGS_LOADED, FLAGS_WRITTEN };
  sample_t: record
    flags: flags_t;
    data: data_t;
  end;

  -- Quad stages
  -- A quad is at the slice ports in cycle P. It is in the input register in
  -- P+1 (hazard compare), the address register in P+2 (SRAM read), the read
  -- register in P+3 (bank select and clear substitution), the data register
  -- in P+4 (test), the result register in P+5 (SRAM write) and the pass mask
  -- register in P+6. The held register keeps its result in P+7.
  source_t: enum { FROM_SRAM, FROM_RESULT, FROM_OUTPUT, FROM_HELD };
  quad_t: record
    valid: boolean;
    bank: bank_t;
    pos: pos_t;
    update: boolean;
    expected: data_t;
    source: source_t;
    raw: sample_t;
    operand: data_t;
    result: data_t;
  end;

  -- Flush request stages
  -- A request at the ports in cycle F reads the SRAM at the end of F+2, is
  -- substituted in F+3 and leaves in F+5.
  flush_t: record
    valid: boolean;
    bank: bank_t;
    pos: pos_t;
    expected: data_t;
    expected_written: boolean;
    raw: sample_t;
    value: data_t;
    written: boolean;
  end;

  -- Load transfers and tile commands
  -- One presented in cycle L writes at the end of L+2.
  setup_kind_t: enum { SETUP_LOAD, SETUP_CLEAR, SETUP_VALUE };
  setup_t: record
    valid: boolean;
    kind: setup_kind_t;
    bank: bank_t;
    pos: pos_t;
    data: data_t;
  end;

  -- Which traffic the top sends to a bank
  mode_t: enum { MODE_QUADS, MODE_SETUP };

  -- Choices of the top in one cycle
  setup_choice_t: enum { NO_SETUP, LOAD_ZERO, LOAD_ONE, CLEAR_FLAGS, VALUE_ZERO, VALUE_ONE };

var
  sram: array [bank_t] of array [pos_t] of sample_t;
  clear_value: array [bank_t] of data_t;
  mode: array [bank_t] of mode_t;

  input_stage: quad_t;
  address_stage: quad_t;
  read_stage: quad_t;
  data_stage: quad_t;
  result_stage: quad_t;
  output_stage: quad_t;
  held_stage: quad_t;

  flush_input: flush_t;
  flush_address: flush_t;
  flush_read: flush_t;
  flush_data: flush_t;
  flush_output: flush_t;

  setup_input: setup_t;
  setup_write: setup_t;

  reference: array [bank_t] of array [pos_t] of sample_t;
  reference_clear: array [bank_t] of data_t;


-- Sample and stage queries

function effective(sample: sample_t; value: data_t): data_t;
begin
  if sample.flags = FLAGS_CLEARED then
    return value;
  end;
  return sample.data;
end;

function same_place(a: quad_t; b: quad_t): boolean;
begin
  return a.valid & b.valid & a.bank = b.bank & a.pos = b.pos;
end;

function empty_quad(): quad_t;
var
  quad: quad_t;
begin
  undefine quad;
  quad.valid := false;
  return quad;
end;

function empty_flush(): flush_t;
var
  flush: flush_t;
begin
  undefine flush;
  flush.valid := false;
  return flush;
end;

function empty_setup(): setup_t;
var
  setup: setup_t;
begin
  undefine setup;
  setup.valid := false;
  return setup;
end;

function quad_of_bank_in_slice(b: bank_t): boolean;
begin
  return (input_stage.valid & input_stage.bank = b) |
         (address_stage.valid & address_stage.bank = b) |
         (read_stage.valid & read_stage.bank = b) |
         (data_stage.valid & data_stage.bank = b) |
         (result_stage.valid & result_stage.bank = b);
end;

function quads_in_flight(): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if input_stage.valid then
    count := count + 1;
  end;
  if address_stage.valid then
    count := count + 1;
  end;
  if read_stage.valid then
    count := count + 1;
  end;
  if data_stage.valid then
    count := count + 1;
  end;
  if result_stage.valid then
    count := count + 1;
  end;
  return count;
end;

function flushes_in_flight(): 0..5;
var
  count: 0..5;
begin
  count := 0;
  if flush_input.valid then
    count := count + 1;
  end;
  if flush_address.valid then
    count := count + 1;
  end;
  if flush_read.valid then
    count := count + 1;
  end;
  if flush_data.valid then
    count := count + 1;
  end;
  if flush_output.valid then
    count := count + 1;
  end;
  return count;
end;

-- Quads go to position 0 of either bank and to position 1 of bank 0, which
-- is enough to catch a hazard compare that misses the bank or the index.
-- Choices above QUAD_PLACES update the sample.
function place_bank(choice: 1..QUAD_CHOICES): bank_t;
begin
  return ((choice - 1) % QUAD_PLACES) = 2 ? 1 : 0;
end;

function place_pos(choice: 1..QUAD_CHOICES): pos_t;
begin
  return ((choice - 1) % QUAD_PLACES) = 1 ? 1 : 0;
end;

-- At most one bank is set up at a time
function setup_mode(): boolean;
begin
  return mode[0] = MODE_SETUP | mode[1] = MODE_SETUP;
end;

function bank_in_setup(): bank_t;
begin
  if mode[0] = MODE_SETUP then
    return 0;
  end;
  return 1;
end;

function flush_of_bank_in_slice(b: bank_t): boolean;
begin
  return (flush_input.valid & flush_input.bank = b) |
         (flush_address.valid & flush_address.bank = b) |
         (flush_read.valid & flush_read.bank = b) |
         (flush_data.valid & flush_data.bank = b);
end;


-- Reset
-- The top clears both banks before any quad, so the model starts from two
-- cleared banks with either clear value.

ruleset value0: data_t; value1: data_t do
  startstate "banks cleared"
  begin
    for b: bank_t do
      for p: pos_t do
        sram[b][p].flags := FLAGS_CLEARED;
        undefine sram[b][p].data;
      end;
    end;
    clear_value[0] := value0;
    clear_value[1] := value1;
    mode[0] := MODE_QUADS;
    mode[1] := STREAMS ? MODE_SETUP : MODE_QUADS;

    input_stage := empty_quad();
    address_stage := empty_quad();
    read_stage := empty_quad();
    data_stage := empty_quad();
    result_stage := empty_quad();
    output_stage := empty_quad();
    held_stage := empty_quad();

    flush_input := empty_flush();
    flush_address := empty_flush();
    flush_read := empty_flush();
    flush_data := empty_flush();
    flush_output := empty_flush();

    setup_input := empty_setup();
    setup_write := empty_setup();

    reference := sram;
    reference_clear := clear_value;
  end;
endruleset;


-- Bank hand-over by the top
-- A bank stops taking quads once none of its quads is in the slice, and
-- takes quads again at any time after its last load transfer or clear.

ruleset b: bank_t do
  rule "bank to setup"
    STREAMS & mode[b] = MODE_QUADS & !quad_of_bank_in_slice(b) & mode[1-b] = MODE_QUADS
  ==>
  begin
    mode[b] := MODE_SETUP;
  endrule;

  rule "bank to quads"
    mode[b] = MODE_SETUP
  ==>
  begin
    mode[b] := MODE_QUADS;
  endrule;
endruleset;


-- One clock edge
-- The parameters are what the top presents in the cycle that ends at this
-- edge: a quad (none, or bank, position and update), a flush request and a
-- load transfer or tile command. The last two go to the bank being set up.

ruleset quad_choice: 0..QUAD_CHOICES; flush_valid: boolean; setup: setup_choice_t do
  rule "clock"
    (quad_choice = 0 |
     (mode[place_bank(quad_choice)] = MODE_QUADS & quads_in_flight() < QUADS_IN_FLIGHT)) &
    (!flush_valid | (setup_mode() & flushes_in_flight() < FLUSHES_IN_FLIGHT)) &
    (setup = NO_SETUP | (setup_mode() & !setup_input.valid & !setup_write.valid)) &
    ((setup != VALUE_ZERO & setup != VALUE_ONE) |
     (!quad_of_bank_in_slice(bank_in_setup()) & !flush_of_bank_in_slice(bank_in_setup()) &
      !flush_valid))
  ==>
  var
    quad_valid: boolean;
    quad_bank: bank_t;
    quad_pos: pos_t;
    quad_update: boolean;
    flush_bank: bank_t;
    flush_pos: pos_t;
    setup_bank: bank_t;
    setup_pos: pos_t;
    next_input: quad_t;
    next_address: quad_t;
    next_read: quad_t;
    next_data: quad_t;
    next_result: quad_t;
    next_output: quad_t;
    next_held: quad_t;
    next_flush_input: flush_t;
    next_flush_address: flush_t;
    next_flush_read: flush_t;
    next_flush_data: flush_t;
    next_flush_output: flush_t;
    next_setup_input: setup_t;
    next_setup_write: setup_t;
    operand: data_t;
  begin
    quad_valid := quad_choice != 0;
    if quad_valid then
      quad_bank := place_bank(quad_choice);
      quad_pos := place_pos(quad_choice);
      quad_update := quad_choice > QUAD_PLACES;
    end;
    if flush_valid then
      flush_bank := bank_in_setup();
      flush_pos := SETUP_POSITION;
    end;
    if setup != NO_SETUP then
      setup_bank := bank_in_setup();
      setup_pos := SETUP_POSITION;
    end;

    -- Flush data leaving in this cycle
    if flush_output.valid &
       (flush_output.value != flush_output.expected |
        flush_output.written != flush_output.expected_written) then
      error "flush returned other data than the position held at the request";
    end;

    -- Reference, in the order the interface gives: the flush request first,
    -- then a load or clear of the same cycle
    next_flush_input := empty_flush();
    if flush_valid then
      next_flush_input.valid := true;
      next_flush_input.bank := flush_bank;
      next_flush_input.pos := flush_pos;
      next_flush_input.expected := effective(reference[flush_bank][flush_pos], reference_clear[flush_bank]);
      next_flush_input.expected_written := reference[flush_bank][flush_pos].flags = FLAGS_WRITTEN;
    end;

    next_setup_input := empty_setup();
    if setup != NO_SETUP then
      next_setup_input.valid := true;
      next_setup_input.bank := setup_bank;
      switch setup
        case LOAD_ZERO, LOAD_ONE:
          next_setup_input.kind := SETUP_LOAD;
          next_setup_input.pos := setup_pos;
          next_setup_input.data := (setup = LOAD_ONE ? 1 : 0);
          reference[setup_bank][setup_pos].flags := FLAGS_LOADED;
          reference[setup_bank][setup_pos].data := next_setup_input.data;
        case CLEAR_FLAGS:
          next_setup_input.kind := SETUP_CLEAR;
          next_setup_input.pos := setup_pos;
          reference[setup_bank][setup_pos].flags := FLAGS_CLEARED;
          undefine reference[setup_bank][setup_pos].data;
        else
          next_setup_input.kind := SETUP_VALUE;
          next_setup_input.data := (setup = VALUE_ONE ? 1 : 0);
          reference_clear[setup_bank] := next_setup_input.data;
      end;
    end;

    next_input := empty_quad();
    if quad_valid then
      next_input.valid := true;
      next_input.bank := quad_bank;
      next_input.pos := quad_pos;
      next_input.update := quad_update;
      next_input.expected := effective(reference[quad_bank][quad_pos], reference_clear[quad_bank]);
      if quad_update then
        reference[quad_bank][quad_pos].flags := FLAGS_WRITTEN;
        reference[quad_bank][quad_pos].data := 1 - next_input.expected;
      end;
    end;

    -- Read ports
    -- A bank has one read port, used by a quad or by a flush request. The
    -- macro returns the data as it stood before the writes of this edge.
    if address_stage.valid & flush_address.valid & address_stage.bank = flush_address.bank then
      error "quad and flush request read one bank on one edge";
    end;

    next_read := address_stage;
    if address_stage.valid then
      next_read.raw := sram[address_stage.bank][address_stage.pos];
    end;

    next_flush_read := flush_address;
    if flush_address.valid then
      next_flush_read.raw := sram[flush_address.bank][flush_address.pos];
    end;

    -- Hazard compare
    -- The newest older quad at the same bank and position wins. The choice
    -- is registered with the quad.
    next_address := input_stage;
    if input_stage.valid then
      if same_place(input_stage, address_stage) then
        next_address.source := FROM_RESULT;
      elsif same_place(input_stage, read_stage) then
        next_address.source := FROM_OUTPUT;
      elsif same_place(input_stage, data_stage) then
        next_address.source := FROM_HELD;
      else
        next_address.source := FROM_SRAM;
      end;
    end;

    -- Bank select and clear substitution
    next_data := read_stage;
    if read_stage.valid then
      next_data.operand := effective(read_stage.raw, clear_value[read_stage.bank]);
      undefine next_data.raw;
    end;

    next_flush_data := flush_read;
    if flush_read.valid then
      next_flush_data.value := effective(flush_read.raw, clear_value[flush_read.bank]);
      next_flush_data.written := flush_read.raw.flags = FLAGS_WRITTEN;
      undefine next_flush_data.raw;
    end;

    -- Sample test and update, the forwarding loop
    next_result := data_stage;
    if data_stage.valid then
      switch data_stage.source
        case FROM_RESULT:
          operand := result_stage.result;
        case FROM_OUTPUT:
          operand := output_stage.result;
        case FROM_HELD:
          operand := held_stage.result;
        else
          operand := data_stage.operand;
      end;
      if operand != data_stage.expected then
        error "quad saw a value other than the result of the quads before it";
      end;
      if data_stage.update then
        next_result.result := 1 - operand;
      else
        next_result.result := operand;
      end;
      undefine next_result.source;
      undefine next_result.operand;
      undefine next_result.expected;
    end;

    -- Past the write only the result remains, as a forwarding source
    next_output := empty_quad();
    if result_stage.valid then
      next_output.valid := true;
      next_output.result := result_stage.result;
    end;
    next_held := empty_quad();
    if output_stage.valid then
      next_held.valid := true;
      next_held.result := output_stage.result;
    end;
    next_flush_output := flush_data;
    next_flush_address := flush_input;
    next_setup_write := setup_input;

    -- Write ports
    -- The result register drives the quad write. Load and clear writes
    -- land two edges after they are presented, never ahead of a flush read of
    -- the same cycle.
    if result_stage.valid & setup_write.valid & setup_write.kind != SETUP_VALUE &
       result_stage.bank = setup_write.bank then
      error "quad and setup write one bank on one edge";
    end;

    if result_stage.valid & result_stage.update then
      sram[result_stage.bank][result_stage.pos].flags := FLAGS_WRITTEN;
      sram[result_stage.bank][result_stage.pos].data := result_stage.result;
    end;

    if setup_write.valid then
      switch setup_write.kind
        case SETUP_LOAD:
          sram[setup_write.bank][setup_write.pos].flags := FLAGS_LOADED;
          sram[setup_write.bank][setup_write.pos].data := setup_write.data;
        case SETUP_CLEAR:
          sram[setup_write.bank][setup_write.pos].flags := FLAGS_CLEARED;
          undefine sram[setup_write.bank][setup_write.pos].data;
        else
          clear_value[setup_write.bank] := setup_write.data;
      end;
    end;

    -- Registers
    input_stage := next_input;
    address_stage := next_address;
    read_stage := next_read;
    data_stage := next_data;
    result_stage := next_result;
    output_stage := next_output;
    held_stage := next_held;
    flush_input := next_flush_input;
    flush_address := next_flush_address;
    flush_read := next_flush_read;
    flush_data := next_flush_data;
    flush_output := next_flush_output;
    setup_input := next_setup_input;
    setup_write := next_setup_write;
  endrule;
endruleset;
