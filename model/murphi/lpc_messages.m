-- Messages among host, staging, read sequencer, write path and scheduler.

-- SIZES
const
  PAIR_COUNT : 2;
  WRITE_COUNT : 2;
  READ_COUNT : 2;
  SLOT_COUNT : 2;
  ENTRY_COUNT : 2;
  CWB_DEPTH : 4;                -- two writes of two plain halves
  SCHEDULER_DEPTH : 6;
  DATA_DEPTH : 3;
  DFI_RESET_COUNT : 1;
  MC_RESET_COUNT : 1;

-- PROTOCOL BUGS
-- Each one brings back a rejected rule. All are false for the specified
-- protocol, and the bug target of model.mk sets one.
  BUG_FORWARD_BIT : false;            -- one forward-pending bit a slot instead of a count
  BUG_CLOSE_AT_ACCEPT : false;        -- fetch closes when its second-half command is accepted
  BUG_OUTSTANDING_AT_ACCEPT : false;  -- outstanding bit set at acceptance, not at port load
  BUG_LOSE_WRITE_ACCEPTANCE : false;  -- rst_dfi_n drops write acceptances on their way to clk_mc

type
  pair_t : scalarset(PAIR_COUNT);
  half_t : 0..1;
  write_t : 0..WRITE_COUNT;     -- write 0 is the content of a pair before any write
  read_t : 1..READ_COUNT;
  read_count_t : 0..READ_COUNT;
  slot_t : 0..SLOT_COUNT-1;
  id_t : 0..ENTRY_COUNT-1;
  cwb_index_t : 0..CWB_DEPTH-1;
  cwb_count_t : 0..CWB_DEPTH;
  scheduler_index_t : 0..SCHEDULER_DEPTH-1;
  scheduler_count_t : 0..SCHEDULER_DEPTH;
  data_index_t : 0..DATA_DEPTH-1;
  data_count_t : 0..DATA_DEPTH;

  -- one 64-byte access as it is stored at the scheduler
  word_t : record
    pair : pair_t;
    write : write_t;
    half : half_t;
    compressed : boolean;
  end;

  slot_state_t : enum { SLOT_FREE, SLOT_STAGED, SLOT_RELEASED, SLOT_WRITTEN };

  slot_rec_t : record
    state : slot_state_t;
    pair : pair_t;
    write : write_t;
    compressible : boolean;
    filled : boolean;             -- all four flits are in
    forwardable : boolean;
    forwards : read_count_t;      -- pending forwards
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_ISSUE0, ENTRY_WAIT0, ENTRY_ISSUE1, ENTRY_WAIT1 };

  entry_rec_t : record
    state : entry_state_t;
    pair : pair_t;
    read : read_t;
    first : word_t;
    second_accepted : boolean;    -- used by BUG_CLOSE_AT_ACCEPT only
  end;

  read_state_t : enum { READ_IDLE, READ_FORWARD, READ_ENTRY, READ_DONE, READ_LOST };

  -- host view of a read, and the forward that serves it from staging
  read_rec_t : record
    state : read_state_t;
    pair : pair_t;
    expected : write_t;           -- undefined when the pair was torn by rst_mc_n
    slot : slot_t;
    slot_write : write_t;
  end;

  cwb_rec_t : record
    word : word_t;
    slot : slot_t;
    last : boolean;
  end;

  write_port_t : record
    valid : boolean;
    word : word_t;
    orphan : boolean;
  end;

  command_port_t : record
    valid : boolean;
    id : id_t;
    pair : pair_t;
    half : half_t;
    read : read_t;
    orphan : boolean;
  end;

  scheduler_op_t : record
    is_read : boolean;
    pair : pair_t;
    half : half_t;
    word : word_t;
    id : id_t;
    read : read_t;
  end;

  data_message_t : record
    id : id_t;
    half : half_t;
    word : word_t;
    read : read_t;
  end;

var
  -- HOST
  writes_issued : write_t;
  reads_issued : read_count_t;
  newest_write : array [pair_t] of write_t;
  torn : array [pair_t] of boolean;
  reads : array [read_t] of read_rec_t;

  -- CLK_MC STATE
  slots : array [slot_t] of slot_rec_t;
  entries : array [id_t] of entry_rec_t;
  cwb : array [cwb_index_t] of cwb_rec_t;
  cwb_count : cwb_count_t;
  cwb_sent : cwb_count_t;

  -- CLK_DFI STATE
  write_port : write_port_t;
  command_port : command_port_t;
  outstanding : array [id_t] of boolean;
  write_notices : cwb_count_t;
  data : array [data_index_t] of data_message_t;
  data_count : data_count_t;

  -- SCHEDULER
  scheduler : array [scheduler_index_t] of scheduler_op_t;
  scheduler_count : scheduler_count_t;
  memory : array [pair_t] of array [half_t] of word_t;
  accepted_write : array [pair_t] of write_t;
  accepted_half : array [pair_t] of half_t;

  -- RESETS
  dfi_resets : 0..DFI_RESET_COUNT;
  mc_resets : 0..MC_RESET_COUNT;

-- HELPERS
function entry_open(i : id_t) : boolean;
begin
  if entries[i].state = ENTRY_FREE then
    return false;
  endif;
  if BUG_CLOSE_AT_ACCEPT & entries[i].state = ENTRY_WAIT1 & entries[i].second_accepted then
    return false;
  endif;
  return true;
end;

function pair_has_open_entry(p : pair_t) : boolean;
begin
  return exists i : id_t do entry_open(i) & entries[i].pair = p endexists;
end;

function slot_in_directory(s : slot_t) : boolean;
begin
  return slots[s].state != SLOT_FREE;
end;

function forward_hit(s : slot_t; p : pair_t) : boolean;
begin
  return slot_in_directory(s) & slots[s].pair = p & slots[s].forwardable;
end;

function pair_hits(p : pair_t) : boolean;
begin
  return exists s : slot_t do forward_hit(s, p) endexists;
end;

function older_staged(s : slot_t) : boolean;
begin
  return exists t : slot_t do
    t != s & slots[t].state = SLOT_STAGED & slots[t].write < slots[s].write
  endexists;
end;

function second_half_waiting() : boolean;
begin
  return exists i : id_t do entries[i].state = ENTRY_ISSUE1 endexists;
end;

-- a command of a cleared read must not share its id with a live entry
function owned(i : id_t; r : read_t) : boolean;
begin
  if reads[r].state = READ_LOST then
    return entries[i].state = ENTRY_FREE;
  endif;
  return entries[i].state != ENTRY_FREE & entries[i].read = r;
end;

-- the allocators take the lowest free slot and id
function free_slot_index() : slot_t;
begin
  for s : slot_t do
    if slots[s].state = SLOT_FREE then
      return s;
    endif;
  endfor;
  error "no free slot";
end;

function id_free(i : id_t) : boolean;
begin
  return entries[i].state = ENTRY_FREE & !outstanding[i];
end;

function free_id() : id_t;
begin
  for i : id_t do
    if id_free(i) then
      return i;
    endif;
  endfor;
  error "no free id";
end;

procedure free_slot(s : slot_t);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure free_entry(i : id_t);
begin
  undefine entries[i];
  entries[i].state := ENTRY_FREE;
end;

procedure check_read(r : read_t; low : word_t; high : word_t);
begin
  assert low.pair = reads[r].pair & high.pair = reads[r].pair "read returned data of another pair";
  assert low.half = 0 & (low.compressed | high.half = 1) "read returned a half in the wrong place";
  if !isundefined(reads[r].expected) then
    assert low.write = high.write "read returned halves of two writes";
    assert low.write = reads[r].expected "read did not return the newest write accepted before it";
  endif;
end;

procedure finish_read(r : read_t; low : word_t; high : word_t);
begin
  check_read(r, low, high);
  undefine reads[r];
  reads[r].state := READ_DONE;
end;

procedure add_scheduler_op(op : scheduler_op_t);
begin
  assert scheduler_count < SCHEDULER_DEPTH "scheduler list overflow";
  scheduler[scheduler_count] := op;
  scheduler_count := scheduler_count + 1;
end;

procedure remove_scheduler_op(k : scheduler_index_t);
begin
  for j : scheduler_index_t do
    if j >= k & j + 1 < scheduler_count then
      scheduler[j] := scheduler[j + 1];
    endif;
  endfor;
  scheduler_count := scheduler_count - 1;
  undefine scheduler[scheduler_count];
end;

procedure remove_data(k : data_index_t);
begin
  for j : data_index_t do
    if j >= k & j + 1 < data_count then
      data[j] := data[j + 1];
    endif;
  endfor;
  data_count := data_count - 1;
  undefine data[data_count];
end;

procedure cwb_push(w : word_t; s : slot_t; last : boolean);
begin
  assert cwb_count < CWB_DEPTH "write buffer overflow";
  cwb[cwb_count].word := w;
  cwb[cwb_count].slot := s;
  cwb[cwb_count].last := last;
  cwb_count := cwb_count + 1;
end;

-- START
startstate "power-on"
begin
  writes_issued := 0;
  reads_issued := 0;
  for p : pair_t do
    newest_write[p] := 0;
    torn[p] := false;
    accepted_write[p] := 0;
    accepted_half[p] := 1;
    for h : half_t do
      memory[p][h].pair := p;
      memory[p][h].write := 0;
      memory[p][h].half := h;
      memory[p][h].compressed := false;
    endfor;
  endfor;
  for r : read_t do
    undefine reads[r];
    reads[r].state := READ_IDLE;
  endfor;
  for s : slot_t do
    free_slot(s);
  endfor;
  for i : id_t do
    free_entry(i);
    outstanding[i] := false;
  endfor;
  undefine cwb;
  cwb_count := 0;
  cwb_sent := 0;
  undefine write_port;
  write_port.valid := false;
  undefine command_port;
  command_port.valid := false;
  write_notices := 0;
  undefine data;
  data_count := 0;
  undefine scheduler;
  scheduler_count := 0;
  dfi_resets := 0;
  mc_resets := 0;
end;

-- HOST REQUESTS
ruleset p : pair_t; compressible : boolean do
  rule "host write accepted into staging"
    writes_issued < WRITE_COUNT & exists t : slot_t do slots[t].state = SLOT_FREE endexists
  ==>
  var w : write_t;
  var s : slot_t;
  begin
    s := free_slot_index();
    writes_issued := writes_issued + 1;
    w := writes_issued;
    for t : slot_t do
      if forward_hit(t, p) then
        slots[t].forwardable := false;
      endif;
    endfor;
    slots[s].state := SLOT_STAGED;
    slots[s].pair := p;
    slots[s].write := w;
    slots[s].compressible := compressible;
    slots[s].filled := false;
    slots[s].forwardable := true;
    slots[s].forwards := 0;
    newest_write[p] := w;
    torn[p] := false;
  endrule;
endruleset;

ruleset p : pair_t; s : slot_t do
  rule "host read hits staging"
    reads_issued < READ_COUNT & forward_hit(s, p)
  ==>
  var r : read_t;
  begin
    reads_issued := reads_issued + 1;
    r := reads_issued;
    reads[r].state := READ_FORWARD;
    reads[r].pair := p;
    if !torn[p] then
      reads[r].expected := newest_write[p];
    endif;
    reads[r].slot := s;
    reads[r].slot_write := slots[s].write;
    if BUG_FORWARD_BIT then
      slots[s].forwards := 1;
    else
      slots[s].forwards := slots[s].forwards + 1;
    endif;
  endrule;
endruleset;

ruleset p : pair_t do
  rule "host read takes an address-match entry"
    reads_issued < READ_COUNT & !pair_hits(p) & exists j : id_t do id_free(j) endexists
  ==>
  var r : read_t;
  var i : id_t;
  begin
    i := free_id();
    reads_issued := reads_issued + 1;
    r := reads_issued;
    reads[r].state := READ_ENTRY;
    reads[r].pair := p;
    if !torn[p] then
      reads[r].expected := newest_write[p];
    endif;
    entries[i].state := ENTRY_ISSUE0;
    entries[i].pair := p;
    entries[i].read := r;
    entries[i].second_accepted := false;
  endrule;
endruleset;

-- STAGING
-- Flits arrive in request order, so only the oldest incomplete slot fills.
-- The row content of a slot is the pair and write that it holds.
ruleset s : slot_t do
  rule "write flits arrive"
    slots[s].state != SLOT_FREE & !slots[s].filled &
    !(exists t : slot_t do
        slots[t].state != SLOT_FREE & !slots[t].filled & slots[t].write < slots[s].write
      endexists)
  ==>
  begin
    slots[s].filled := true;
  endrule;
endruleset;

-- A forward waits for its flits and may then stall in the return queue for
-- any time, so it reads the slot in one step at some later point.
ruleset r : read_t do
  rule "forward reads the pair from staging"
    reads[r].state = READ_FORWARD &
    (slots[reads[r].slot].state = SLOT_FREE |
     slots[reads[r].slot].write != reads[r].slot_write |
     slots[reads[r].slot].filled)
  ==>
  var s : slot_t;
  var low : word_t;
  var high : word_t;
  begin
    s := reads[r].slot;
    assert slots[s].state != SLOT_FREE & slots[s].write = reads[r].slot_write
      "forward reads a slot that was freed or reused";
    if BUG_FORWARD_BIT then
      slots[s].forwards := 0;
    else
      assert slots[s].forwards > 0 "forward count underflow";
      slots[s].forwards := slots[s].forwards - 1;
    endif;
    low.pair := slots[s].pair;
    low.write := slots[s].write;
    low.half := 0;
    low.compressed := false;
    high := low;
    high.half := 1;
    check_read(r, low, high);
    undefine reads[r];
    reads[r].state := READ_DONE;
    if slots[s].state = SLOT_WRITTEN & slots[s].forwards = 0 then
      free_slot(s);
    endif;
  endrule;
endruleset;

-- Writes are released in acceptance order, each once no open entry holds its
-- pair.
ruleset s : slot_t do
  rule "write released toward the compressor"
    slots[s].state = SLOT_STAGED & slots[s].filled &
    !pair_has_open_entry(slots[s].pair) & !older_staged(s)
  ==>
  var w : word_t;
  begin
    w.pair := slots[s].pair;
    w.write := slots[s].write;
    w.half := 0;
    if slots[s].compressible then
      w.compressed := true;
      cwb_push(w, s, true);
    else
      w.compressed := false;
      cwb_push(w, s, false);
      w.half := 1;
      cwb_push(w, s, true);
    endif;
    slots[s].state := SLOT_RELEASED;
  endrule;
endruleset;

-- WRITE PORT
rule "write access loaded into the port register"
  !write_port.valid & cwb_sent < cwb_count
==>
begin
  write_port.valid := true;
  write_port.word := cwb[cwb_sent].word;
  write_port.orphan := false;
  cwb_sent := cwb_sent + 1;
endrule;

rule "scheduler accepts write access"
  write_port.valid & scheduler_count < SCHEDULER_DEPTH
==>
var op : scheduler_op_t;
begin
  assert write_port.word.write >= accepted_write[write_port.word.pair]
    "writes to one pair reached the scheduler out of acceptance order";
  assert write_port.word.write > accepted_write[write_port.word.pair] |
         write_port.word.half > accepted_half[write_port.word.pair]
    "an access reached the scheduler twice";
  accepted_write[write_port.word.pair] := write_port.word.write;
  accepted_half[write_port.word.pair] := write_port.word.half;
  undefine op;
  op.is_read := false;
  op.pair := write_port.word.pair;
  op.half := write_port.word.half;
  op.word := write_port.word;
  add_scheduler_op(op);
  if !write_port.orphan then
    write_notices := write_notices + 1;
  endif;
  undefine write_port;
  write_port.valid := false;
endrule;

rule "write acceptance reaches staging"
  write_notices > 0
==>
var s : slot_t;
var last : boolean;
begin
  assert cwb_sent > 0 & cwb_count > 0 "write acceptance without a sent access";
  s := cwb[0].slot;
  last := cwb[0].last;
  for j : cwb_index_t do
    if j + 1 < cwb_count then
      cwb[j] := cwb[j + 1];
    endif;
  endfor;
  cwb_count := cwb_count - 1;
  undefine cwb[cwb_count];
  cwb_sent := cwb_sent - 1;
  write_notices := write_notices - 1;
  if last then
    assert slots[s].state = SLOT_RELEASED "last access of a slot that was not released";
    slots[s].state := SLOT_WRITTEN;
    if slots[s].forwards = 0 then
      free_slot(s);
    endif;
  endif;
endrule;

-- READ SEQUENCER
-- Second-half commands win arbitration over first-half commands.
ruleset i : id_t do
  rule "read command loaded into the port register"
    !command_port.valid &
    (entries[i].state = ENTRY_ISSUE1 | (entries[i].state = ENTRY_ISSUE0 & !second_half_waiting()))
  ==>
  begin
    assert !outstanding[i] "command loaded for an id that is still outstanding";
    command_port.valid := true;
    command_port.id := i;
    command_port.pair := entries[i].pair;
    command_port.read := entries[i].read;
    command_port.orphan := false;
    if entries[i].state = ENTRY_ISSUE0 then
      command_port.half := 0;
      entries[i].state := ENTRY_WAIT0;
    else
      command_port.half := 1;
      entries[i].state := ENTRY_WAIT1;
    endif;
    if !BUG_OUTSTANDING_AT_ACCEPT then
      outstanding[i] := true;
    endif;
  endrule;
endruleset;

rule "scheduler accepts read command"
  command_port.valid & scheduler_count < SCHEDULER_DEPTH
==>
var op : scheduler_op_t;
begin
  undefine op;
  op.is_read := true;
  op.pair := command_port.pair;
  op.half := command_port.half;
  op.id := command_port.id;
  op.read := command_port.read;
  add_scheduler_op(op);
  if BUG_OUTSTANDING_AT_ACCEPT then
    outstanding[command_port.id] := true;
  endif;
  if BUG_CLOSE_AT_ACCEPT & !command_port.orphan & command_port.half = 1 then
    entries[command_port.id].second_accepted := true;
  endif;
  undefine command_port;
  command_port.valid := false;
endrule;

-- SCHEDULER
-- Accesses to one address are done in acceptance order, others in any order.
ruleset k : scheduler_index_t do
  rule "scheduler performs an access"
    k < scheduler_count &
    !(exists j : scheduler_index_t do
        j < k & scheduler[j].pair = scheduler[k].pair & scheduler[j].half = scheduler[k].half
      endexists)
  ==>
  var op : scheduler_op_t;
  begin
    op := scheduler[k];
    if op.is_read then
      assert data_count < DATA_DEPTH "read data overflow";
      data[data_count].id := op.id;
      data[data_count].half := op.half;
      data[data_count].word := memory[op.pair][op.half];
      data[data_count].read := op.read;
      data_count := data_count + 1;
    else
      memory[op.pair][op.half] := op.word;
    endif;
    remove_scheduler_op(k);
  endrule;
endruleset;

-- READ DATA
ruleset k : data_index_t do
  rule "read data reaches the sequencer"
    k < data_count
  ==>
  var m : data_message_t;
  var i : id_t;
  var r : read_t;
  begin
    m := data[k];
    remove_data(k);
    i := m.id;
    assert outstanding[i] "read data for an id that is not outstanding";
    outstanding[i] := false;
    if entries[i].state = ENTRY_FREE then
      -- data of a read that rst_mc_n cleared is dropped
      assert reads[m.read].state = READ_LOST "read data dropped for a live read";
    else
      assert (entries[i].state = ENTRY_WAIT0 & m.half = 0) | (entries[i].state = ENTRY_WAIT1 & m.half = 1)
        "read data that the entry does not expect";
      assert entries[i].read = m.read "one id shared by two reads";
      r := entries[i].read;
      if entries[i].state = ENTRY_WAIT0 then
        if m.word.compressed then
          free_entry(i);
          finish_read(r, m.word, m.word);
        else
          entries[i].first := m.word;
          entries[i].state := ENTRY_ISSUE1;
        endif;
      else
        finish_read(r, entries[i].first, m.word);
        free_entry(i);
      endif;
    endif;
  endrule;
endruleset;

-- RESETS
-- rst_dfi_n resets the scheduler as well. It forgets the reads that it
-- accepted and keeps the writes.
rule "rst_dfi_n alone"
  dfi_resets < DFI_RESET_COUNT
==>
var k : scheduler_count_t;
begin
  dfi_resets := dfi_resets + 1;
  undefine write_port;
  write_port.valid := false;
  undefine command_port;
  command_port.valid := false;
  for i : id_t do
    outstanding[i] := false;
  endfor;
  if BUG_LOSE_WRITE_ACCEPTANCE then
    write_notices := 0;
  endif;
  undefine data;
  data_count := 0;

  k := 0;
  while k < scheduler_count do
    if scheduler[k].is_read then
      remove_scheduler_op(k);
    else
      k := k + 1;
    endif;
  endwhile;

  -- clk_mc reissues open reads and resends unaccepted accesses
  for i : id_t do
    if entries[i].state = ENTRY_WAIT0 then
      entries[i].state := ENTRY_ISSUE0;
    elsif entries[i].state = ENTRY_WAIT1 then
      entries[i].state := ENTRY_ISSUE1;
    endif;
    if entries[i].state != ENTRY_FREE then
      entries[i].second_accepted := false;
    endif;
  endfor;
  cwb_sent := write_notices;
endrule;

-- rst_mc_n is a channel reset. A pair whose write had not reached the
-- scheduler completely is torn until it is written again.
rule "rst_mc_n alone"
  mc_resets < MC_RESET_COUNT
==>
begin
  mc_resets := mc_resets + 1;
  for s : slot_t do
    if slots[s].state = SLOT_STAGED | slots[s].state = SLOT_RELEASED then
      torn[slots[s].pair] := true;
    endif;
    free_slot(s);
  endfor;
  for r : read_t do
    if reads[r].state = READ_FORWARD | reads[r].state = READ_ENTRY then
      undefine reads[r];
      reads[r].state := READ_LOST;
    endif;
  endfor;
  for i : id_t do
    free_entry(i);
  endfor;
  undefine cwb;
  cwb_count := 0;
  cwb_sent := 0;
  write_notices := 0;
  if write_port.valid then
    write_port.orphan := true;
  endif;
  if command_port.valid then
    command_port.orphan := true;
  endif;
endrule;

-- OWNERSHIP
invariant "one forwardable slot a pair"
  forall p : pair_t do
    forall s : slot_t do
      forall t : slot_t do
        (s != t & forward_hit(s, p)) -> !forward_hit(t, p)
      endforall
    endforall
  endforall;

invariant "a slot with a pending forward is neither freed nor reused"
  forall r : read_t do
    reads[r].state = READ_FORWARD ->
      (slots[reads[r].slot].state != SLOT_FREE & slots[reads[r].slot].write = reads[r].slot_write)
  endforall;

invariant "no entry opens for a pair behind a staged write of that pair"
  forall s : slot_t do
    forall i : id_t do
      (slots[s].state = SLOT_STAGED & entry_open(i) & entries[i].pair = slots[s].pair &
       !isundefined(reads[entries[i].read].expected)) ->
        reads[entries[i].read].expected < slots[s].write
    endforall
  endforall;

invariant "an entry belongs to exactly one live read"
  forall i : id_t do
    entries[i].state != ENTRY_FREE ->
      (reads[entries[i].read].state = READ_ENTRY &
       forall j : id_t do (j != i & entries[j].state != ENTRY_FREE) -> entries[j].read != entries[i].read endforall)
  endforall;

invariant "every read command in flight belongs to the entry holding its id"
  (command_port.valid -> owned(command_port.id, command_port.read)) &
  (forall k : scheduler_index_t do
     (k < scheduler_count & scheduler[k].is_read) -> owned(scheduler[k].id, scheduler[k].read)
   endforall) &
  (forall k : data_index_t do
     k < data_count -> owned(data[k].id, data[k].read)
   endforall);

-- DEADLOCK
liveness "every request completes and the block drains"
  writes_issued = WRITE_COUNT & reads_issued = READ_COUNT &
  (forall r : read_t do reads[r].state = READ_DONE | reads[r].state = READ_LOST endforall) &
  (forall s : slot_t do slots[s].state = SLOT_FREE endforall) &
  cwb_count = 0 & scheduler_count = 0 & data_count = 0 &
  !write_port.valid & !command_port.valid;
