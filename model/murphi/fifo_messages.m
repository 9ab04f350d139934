-- ----------------------------------------------------------------------------
-- fifo_messages.m
-- Restart handshake of one two-clock FIFO
-- ----------------------------------------------------------------------------

-- The write side runs on clk_dsp and never stops. The read side runs on a
-- stoppable clock and takes its domain reset at any time. Each direction of the
-- crossing is a queue of snapshots of the sender's outputs: the receiver sees
-- them in order, may skip intermediate ones, and a change that the sender makes
-- while the queue is full replaces the newest queued snapshot.

const
  ENTRIES : 4;
  POINTERS: 8;
  SAMPLES : 8;
  DEPTH   : 2;
  -- 0 as designed, 1 level acknowledgement, 2 toggle request on every restart
  VARIANT : 0;

type
  pointer_t    : 0..POINTERS-1;
  sample_t     : 0..SAMPLES-1;
  slot_t       : 0..ENTRIES-1;
  count_t      : 0..DEPTH;
  write_state_t: enum {W_STOP, W_RUN};
  read_state_t : enum {R_RESET, R_UP, R_WAIT, R_LOAD, R_ARMED};

  to_writer_t: record
    arm    : boolean;
    request: boolean;
    pointer: pointer_t;
  end;

  to_reader_t: record
    grant  : boolean;
    pointer: pointer_t;
  end;

var
  -- write side
  write_state : write_state_t;
  write_ptr   : pointer_t;
  grant       : boolean;
  quiesce     : boolean;
  next_sample : sample_t;
  resume_at   : sample_t;
  writer_view : to_writer_t;

  -- memory
  memory      : array [slot_t] of sample_t;

  -- read side
  read_state  : read_state_t;
  read_ptr    : pointer_t;
  arm         : boolean;
  request     : boolean;
  reader_view : to_reader_t;
  first_read  : boolean;
  last_sample : sample_t;
  late_read   : boolean;

  -- crossings
  to_writer   : array [0..DEPTH-1] of to_writer_t;
  to_writer_n : count_t;
  to_reader   : array [0..DEPTH-1] of to_reader_t;
  to_reader_n : count_t;

-- ============================================================================
-- Functions and procedures
-- ============================================================================

function used(write_at: pointer_t; read_at: pointer_t): pointer_t;
begin
  return (write_at + POINTERS - read_at) % POINTERS;
end;

procedure send_to_writer();
var snapshot: to_writer_t;
begin
  snapshot.arm     := arm;
  snapshot.request := request;
  snapshot.pointer := read_ptr;
  if to_writer_n = DEPTH then
    to_writer[DEPTH-1] := snapshot;
  else
    to_writer[to_writer_n] := snapshot;
    to_writer_n := to_writer_n + 1;
  endif;
end;

procedure send_to_reader();
var snapshot: to_reader_t;
begin
  snapshot.grant   := grant;
  snapshot.pointer := write_ptr;
  if to_reader_n = DEPTH then
    to_reader[DEPTH-1] := snapshot;
  else
    to_reader[to_reader_n] := snapshot;
    to_reader_n := to_reader_n + 1;
  endif;
end;

procedure drop_entries(from: pointer_t; upto: pointer_t);
var at: pointer_t;
begin
  at := from;
  while at != upto do
    undefine memory[at % ENTRIES];
    at := (at + 1) % POINTERS;
  end;
end;

procedure chip_reset();
begin
  write_state := W_STOP;
  write_ptr   := 0;
  grant       := VARIANT = 1;
  quiesce     := false;
  next_sample := 0;
  undefine resume_at;
  writer_view.arm     := false;
  writer_view.request := false;
  writer_view.pointer := 0;
  undefine memory;
  read_state  := R_RESET;
  read_ptr    := 0;
  arm         := false;
  request     := false;
  reader_view.grant   := VARIANT = 1;
  reader_view.pointer := 0;
  first_read  := false;
  undefine last_sample;
  late_read   := false;
  undefine to_writer;
  to_writer_n := 0;
  undefine to_reader;
  to_reader_n := 0;
end;

startstate "chip reset"
  chip_reset();
end;

rule "rst_n"
  true
==>
  chip_reset();
end;

-- ============================================================================
-- Crossings
-- ============================================================================

rule "synchronize to writer"
  to_writer_n > 0
==>
  writer_view := to_writer[0];
  for i: 0..DEPTH-2 do
    if i + 1 < to_writer_n then
      to_writer[i] := to_writer[i+1];
    else
      undefine to_writer[i];
    endif;
  end;
  undefine to_writer[DEPTH-1];
  to_writer_n := to_writer_n - 1;
end;

rule "synchronize to reader"
  to_reader_n > 0
==>
  reader_view := to_reader[0];
  for i: 0..DEPTH-2 do
    if i + 1 < to_reader_n then
      to_reader[i] := to_reader[i+1];
    else
      undefine to_reader[i];
    endif;
  end;
  undefine to_reader[DEPTH-1];
  to_reader_n := to_reader_n - 1;
end;

-- ============================================================================
-- Write side
-- ============================================================================

rule "dsp soft reset toggles quiesce"
  true
==>
  quiesce := !quiesce;
end;

rule "write"
  write_state = W_RUN & !quiesce & used(write_ptr, writer_view.pointer) < ENTRIES
==>
  assert used(write_ptr, read_ptr) < ENTRIES "write into an entry the reader owns";
  memory[write_ptr % ENTRIES] := next_sample;
  write_ptr := (write_ptr + 1) % POINTERS;
  next_sample := (next_sample + 1) % SAMPLES;
  send_to_reader();
end;

rule "discard while the reader is stopped"
  write_state = W_STOP & !quiesce
==>
  next_sample := (next_sample + 1) % SAMPLES;
end;

rule "stop"
  write_state = W_RUN & !writer_view.arm
==>
  write_state := W_STOP;
  if VARIANT = 1 then
    grant := true;
    send_to_reader();
  endif;
end;

rule "resume"
  write_state = W_STOP & writer_view.arm
==>
  write_state := W_RUN;
  resume_at := next_sample;
  if VARIANT = 1 then
    grant := false;
    send_to_reader();
  endif;
end;

rule "grant"
  VARIANT != 1 & write_state = W_STOP & !writer_view.arm & writer_view.request != grant
==>
  grant := writer_view.request;
  send_to_reader();
end;

-- ============================================================================
-- Read side
-- ============================================================================

-- The read side's run flag is one registered stage behind the domain reset, so
-- the first edge after the reset asserts may still read one word. The word is
-- dropped, because the output registers are already in reset.
rule "domain reset asserts"
  read_state != R_RESET
==>
  late_read := read_state = R_ARMED;
  read_state := R_RESET;
  if arm then
    arm := false;
    send_to_writer();
  endif;
  first_read := false;
  undefine last_sample;
end;

rule "domain reset releases"
  read_state = R_RESET
==>
  late_read := false;
  read_state := R_UP;
end;

rule "read on the edge that samples the reset"
  read_state = R_RESET & late_read & reader_view.pointer != read_ptr
==>
  assert used(write_ptr, read_ptr) <= ENTRIES "read pointer outside the written entries";
  assert read_ptr != write_ptr "read of an entry not yet written";
  assert !isundefined(memory[read_ptr % ENTRIES]) "read of an entry that holds no sample";
  undefine memory[read_ptr % ENTRIES];
  late_read := false;
  read_ptr := (read_ptr + 1) % POINTERS;
  send_to_writer();
end;

rule "request"
  read_state = R_UP
==>
  if VARIANT = 2 | (VARIANT = 0 & request = reader_view.grant) then
    request := !request;
    send_to_writer();
  endif;
  read_state := R_WAIT;
end;

rule "load"
  read_state = R_WAIT & ((VARIANT = 1 & reader_view.grant) | (VARIANT != 1 & reader_view.grant = request))
==>
  drop_entries(read_ptr, reader_view.pointer);
  read_ptr := reader_view.pointer;
  read_state := R_LOAD;
  send_to_writer();
end;

rule "arm"
  read_state = R_LOAD
==>
  arm := true;
  read_state := R_ARMED;
  first_read := true;
  send_to_writer();
end;

rule "read"
  read_state = R_ARMED & reader_view.pointer != read_ptr
==>
  assert used(write_ptr, read_ptr) <= ENTRIES "read pointer outside the written entries";
  assert read_ptr != write_ptr "read of an entry not yet written";
  assert !isundefined(memory[read_ptr % ENTRIES]) "read of an entry that holds no sample";
  if first_read then
    assert write_state = W_RUN & memory[read_ptr % ENTRIES] = resume_at "first sample after restart is stale or late";
  else
    assert memory[read_ptr % ENTRIES] = (last_sample + 1) % SAMPLES "sample lost or repeated";
  endif;
  last_sample := memory[read_ptr % ENTRIES];
  undefine memory[read_ptr % ENTRIES];
  first_read := false;
  read_ptr := (read_ptr + 1) % POINTERS;
  send_to_writer();
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "pointers at most one FIFO apart"
  used(write_ptr, read_ptr) <= ENTRIES;

invariant "write side never runs on a stale read pointer"
  write_state = W_RUN & read_state = R_ARMED & to_writer_n = 0
  -> writer_view.pointer = read_ptr;

liveness "read side can re-arm and the write side can follow"
  read_state = R_ARMED & write_state = W_RUN;
