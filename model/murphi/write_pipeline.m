-- ----------------------------------------------------------------------------
-- write_pipeline.m
-- ADC FIFO write pipeline, one clk_adc edge per rule
-- ----------------------------------------------------------------------------

-- clk_adc may stop, and its domain reset may assert between edges or exactly at
-- an edge, where every register that samples it may see either level. clk_dsp
-- never stops and drains the FIFO. Pointers cross as Gray codes, so a
-- synchronized pointer is always an earlier or the current value.

const
  ENTRIES : 2;
  POINTERS: 4;
  SAMPLES : 5;
  JUNK    : 5;
  -- 0 as designed, 1 enable cleared by the domain reset, 2 data registers
  -- cleared by the domain reset, 3 capture gated by a synchronized valid,
  -- 4 write pointer cleared only on a clk_adc edge
  VARIANT : 0;

type
  pointer_t: 0..POINTERS-1;
  value_t  : 0..JUNK;
  slot_t   : 0..ENTRIES-1;
  board_t  : 0..ENTRIES+1;

var
  -- sources and clock
  clock_on     : boolean;
  clock_valid  : boolean;
  soft_reset   : boolean;
  next_value   : value_t;

  -- clk_adc domain
  reset_stage  : array [0..1] of boolean;
  run_copy     : array [0..1] of boolean;
  capture_valid: boolean;
  capture_data : value_t;
  write_ptr    : pointer_t;
  clear_pending: boolean;
  read_sync    : array [0..1] of pointer_t;

  -- memory
  memory       : array [slot_t] of value_t;

  -- clk_dsp domain
  quiesce      : boolean;
  read_ptr     : pointer_t;
  write_sync   : array [0..1] of pointer_t;

  -- scoreboard of accepted samples, oldest first
  board        : array [0..ENTRIES] of value_t;
  board_n      : board_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function used(write_at: pointer_t; read_at: pointer_t): pointer_t;
begin
  return (write_at + POINTERS - read_at) % POINTERS;
end;

function reset_cause(): boolean;
begin
  return !clock_valid | soft_reset;
end;

procedure board_push(v: value_t);
begin
  assert board_n <= ENTRIES "accepted sample lost before its write";
  board[board_n] := v;
  board_n := board_n + 1;
end;

procedure board_drop_newest();
begin
  board_n := board_n - 1;
  undefine board[board_n];
end;

procedure board_pop();
begin
  for i: 0..ENTRIES-1 do
    if i + 1 < board_n then
      board[i] := board[i+1];
    else
      undefine board[i];
    endif;
  end;
  undefine board[ENTRIES];
  board_n := board_n - 1;
end;

procedure assert_reset();
begin
  reset_stage[0] := false;
  reset_stage[1] := false;
  if VARIANT = 1 & capture_valid then
    capture_valid := false;
  endif;
  if VARIANT = 2 then
    capture_data := 0;
  endif;
end;

procedure chip_reset();
begin
  reset_stage[0] := false;
  reset_stage[1] := false;
  run_copy[0]    := false;
  run_copy[1]    := false;
  if board_n > 0 & capture_valid then
    board_drop_newest();
  endif;
  capture_valid  := false;
  if VARIANT = 4 & !clock_on then
    clear_pending := true;
  else
    write_ptr := 0;
  endif;
  read_sync[0]   := 0;
  read_sync[1]   := 0;
  read_ptr       := 0;
  write_sync[0]  := 0;
  write_sync[1]  := 0;
  quiesce        := false;
  soft_reset     := false;
  undefine memory;
  undefine board;
  board_n        := 0;
end;

startstate "power up"
  clock_on      := false;
  clock_valid   := false;
  soft_reset    := false;
  next_value    := 0;
  clear_pending := false;
  write_ptr     := 0;
  undefine capture_data;
  capture_valid := false;
  board_n       := 0;
  chip_reset();
end;

-- ============================================================================
-- Asynchronous events
-- ============================================================================

rule "rst_n pulse"
  true
==>
  chip_reset();
end;

rule "clk_adc stops or starts"
  true
==>
  clock_on := !clock_on;
end;

rule "valid_clk_adc falls"
  clock_valid
==>
  clock_valid := false;
  assert_reset();
end;

rule "valid_clk_adc rises"
  !clock_valid
==>
  clock_valid := true;
end;

rule "soft reset bit toggles"
  true
==>
  soft_reset := !soft_reset;
  if soft_reset then
    assert_reset();
  endif;
end;

rule "dsp soft reset toggles quiesce"
  true
==>
  quiesce := !quiesce;
end;

-- ============================================================================
-- clk_adc edge
-- ============================================================================

-- The edge may coincide with the fall of valid_clk_adc (edge_assert). Then the
-- capture register and, in variant 1, the memory enable and the pointer step
-- each see the old or the new reset level on their own.
ruleset port_valid: boolean; edge_assert: boolean; sees_old: boolean; step_sees_old: boolean do
rule "clk_adc edge"
  clock_on & (!edge_assert | clock_valid) & (edge_assert | (sees_old & step_sees_old))
==>
var
  run_level : boolean;
  do_write  : boolean;
  do_step   : boolean;
  port_value: value_t;
  full      : boolean;
begin
  -- the valid flag falls at this edge, after the port data was launched
  if clock_valid then
    port_value := next_value;
  else
    port_value := JUNK;
  endif;
  if edge_assert then
    clock_valid := false;
  endif;

  -- pending write
  full := used(write_ptr, read_sync[1]) >= ENTRIES;
  do_write := capture_valid & !full;
  do_step  := do_write;
  if VARIANT = 1 & edge_assert & capture_valid & !full then
    do_write := sees_old;
    do_step  := step_sees_old;
  endif;
  if clear_pending then
    write_ptr := 0;
    clear_pending := false;
    do_write := false;
    do_step  := false;
  endif;
  if capture_valid & full & board_n > 0 then
    board_drop_newest();
  endif;
  if do_write then
    memory[write_ptr % ENTRIES] := capture_data;
  endif;
  if do_step then
    write_ptr := (write_ptr + 1) % POINTERS;
  endif;

  -- capture
  if VARIANT = 3 then
    run_level := run_copy[1];
  elsif edge_assert then
    run_level := reset_stage[1] & sees_old;
  else
    run_level := reset_stage[1];
  endif;
  capture_valid := port_valid & run_level;
  capture_data  := port_value;
  if capture_valid then
    assert port_value != JUNK "sample captured while the clock was not valid";
    board_push(port_value);
    next_value := (next_value + 1) % SAMPLES;
  endif;

  -- synchronizers
  if reset_cause() then
    reset_stage[0] := false;
    reset_stage[1] := false;
  else
    reset_stage[1] := reset_stage[0];
    reset_stage[0] := true;
  endif;
  if VARIANT = 3 then
    run_copy[1] := run_copy[0];
    run_copy[0] := clock_valid & !soft_reset;
  endif;
  read_sync[1] := read_sync[0];
  read_sync[0] := read_ptr;

  if edge_assert then
    assert_reset();
  endif;
end;
end;

-- ============================================================================
-- clk_dsp edge
-- ============================================================================

rule "clk_dsp edge"
  true
==>
var
  word: value_t;
begin
  if !quiesce & read_ptr != write_sync[1] then
    assert !isundefined(memory[read_ptr % ENTRIES]) "read of an entry that was never written";
    word := memory[read_ptr % ENTRIES];
    assert board_n > 0 "read of a sample that was never accepted";
    assert word = board[0] "sample lost, repeated or corrupted";
    board_pop();
    undefine memory[read_ptr % ENTRIES];
    read_ptr := (read_ptr + 1) % POINTERS;
  endif;
  write_sync[1] := write_sync[0];
  write_sync[0] := write_ptr;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointers at most one FIFO apart"
  used(write_ptr, read_ptr) <= ENTRIES;

liveness "every accepted sample can reach the read side"
  board_n = 0;
