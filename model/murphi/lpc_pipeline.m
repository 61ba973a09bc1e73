-- Read sequencer and write release pipeline, one clk_mc edge per rule.

-- SIZES
const
  PAIR_COUNT : 2;
  WRITE_COUNT : 2;
  READ_COUNT : 2;
  SLOT_COUNT : 2;
  ENTRY_COUNT : 2;
  CWB_DEPTH : 4;
  SCHEDULER_DEPTH : 3;
  DFI_RESET_COUNT : 1;
  MC_RESET_COUNT : 1;
  DFI_CLEAR_CYCLES : 1;         -- clk_dfi cycles with the clk_dfi logic held in reset
  MC_CLEAR_CYCLES : 1;          -- clk_mc cycles with the clk_mc logic held in reset
  MAX_CLEAR_CYCLES : 2;

-- PROTOCOL BUGS
-- All false for the specified protocol. The bug target of model.mk sets one.
  BUG_FORWARD_BIT : false;            -- one forward-pending bit a slot instead of a count
  BUG_CLOSE_AT_ACCEPT : false;        -- fetch closes when its second-half command is accepted
  BUG_OUTSTANDING_AT_ACCEPT : false;  -- outstanding bit set at acceptance, not at port load
  BUG_NO_HIT_BYPASS : false;          -- slot freed in the cycle in which a read hits it
  BUG_VALID_IN_RESET : false;         -- port valids stay up until the port register is cleared
  BUG_EARLY_REISSUE : false;          -- reads reissued as soon as rst_dfi_n clears the port
  BUG_ALLOCATE_PAST_DATA : false;     -- id allocated while its data is still on its way in

type
  pair_t : scalarset(PAIR_COUNT);
  half_t : 0..1;
  write_t : 0..WRITE_COUNT;
  read_t : 1..READ_COUNT;
  read_count_t : 0..READ_COUNT;
  slot_t : 0..SLOT_COUNT-1;
  id_t : 0..ENTRY_COUNT-1;
  cwb_index_t : 0..CWB_DEPTH-1;
  cwb_count_t : 0..CWB_DEPTH;
  scheduler_index_t : 0..SCHEDULER_DEPTH-1;
  scheduler_count_t : 0..SCHEDULER_DEPTH;
  choice_t : 0..SCHEDULER_DEPTH;     -- 0 is no access, k is access k-1
  forward_choice_t : 0..READ_COUNT;  -- 0 is no forward
  clear_count_t : 0..MAX_CLEAR_CYCLES;

  -- reset sequence of one domain, counted in its own clock
  window_t : enum { RESET_IDLE, RESET_PRE, RESET_CLEAR, RESET_POST };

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
    filled : boolean;
    forwardable : boolean;
    forwards : read_count_t;
  end;

  entry_state_t : enum { ENTRY_FREE, ENTRY_ISSUE0, ENTRY_WAIT0, ENTRY_ISSUE1, ENTRY_WAIT1 };

  entry_rec_t : record
    state : entry_state_t;
    pair : pair_t;
    read : read_t;
    first : word_t;
    second_accepted : boolean;
  end;

  read_state_t : enum { READ_IDLE, READ_FORWARD, READ_ENTRY, READ_DONE, READ_LOST };

  read_rec_t : record
    state : read_state_t;
    pair : pair_t;
    expected : write_t;
    slot : slot_t;
    slot_write : write_t;
  end;

  request_t : record
    valid : boolean;
    write : boolean;
    pair : pair_t;
    compressible : boolean;
    number : 1..WRITE_COUNT + READ_COUNT;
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

  command_t : record
    valid : boolean;
    id : id_t;
    pair : pair_t;
    half : half_t;
    read : read_t;
    orphan : boolean;
  end;

  data_t : record
    valid : boolean;
    id : id_t;
    half : half_t;
    word : word_t;
    read : read_t;
  end;

  scheduler_op_t : record
    is_read : boolean;
    pair : pair_t;
    half : half_t;
    word : word_t;
    id : id_t;
    read : read_t;
  end;

var
  -- CLOCKS AND RESETS
  dfi_phase : boolean;               -- true when the next clk_mc edge is also a clk_dfi edge
  mc_window : window_t;
  dfi_window : window_t;
  mc_clear_left : clear_count_t;
  dfi_clear_left : clear_count_t;
  mc_resets : 0..MC_RESET_COUNT;
  dfi_resets : 0..DFI_RESET_COUNT;
  stopped : boolean;                 -- host and resets stopped, see DEADLOCK
  drain_parity : boolean;

  -- HOST
  writes_issued : write_t;
  reads_issued : read_count_t;
  newest_write : array [pair_t] of write_t;
  torn : array [pair_t] of boolean;
  reads : array [read_t] of read_rec_t;

  -- CLK_MC REGISTERS
  host_offer : record valid : boolean; kind : 1..3; pair : pair_t; end;
  request : request_t;               -- host request register
  slots : array [slot_t] of slot_rec_t;
  entries : array [id_t] of entry_rec_t;
  decode : data_t;                   -- entry state read and flag decode
  command_stage : command_t;         -- arbitration output, skid for the port
  cwb : array [cwb_index_t] of cwb_rec_t;
  cwb_count : cwb_count_t;
  cwb_sent : cwb_count_t;

  -- CLK_DFI REGISTERS
  write_port : write_port_t;
  command_port : command_t;
  data_port : data_t;
  outstanding : array [id_t] of boolean;
  write_accepted : boolean;          -- acceptance pulse toward clk_mc

  -- SCHEDULER
  scheduler : array [scheduler_index_t] of scheduler_op_t;
  scheduler_count : scheduler_count_t;
  memory : array [pair_t] of array [half_t] of word_t;
  accepted_write : array [pair_t] of write_t;
  accepted_half : array [pair_t] of half_t;

-- HELPERS
function entry_open(e : entry_rec_t) : boolean;
begin
  if e.state = ENTRY_FREE then
    return false;
  endif;
  if BUG_CLOSE_AT_ACCEPT & e.state = ENTRY_WAIT1 & e.second_accepted then
    return false;
  endif;
  return true;
end;

function forward_hit(s : slot_rec_t; p : pair_t) : boolean;
begin
  return s.state != SLOT_FREE & s.pair = p & s.forwardable;
end;

function owned(i : id_t; r : read_t) : boolean;
begin
  if reads[r].state = READ_LOST then
    return entries[i].state = ENTRY_FREE;
  endif;
  return entries[i].state != ENTRY_FREE & entries[i].read = r;
end;

procedure check_read(r : read_t; low : word_t; high : word_t);
begin
  assert low.pair = reads[r].pair & high.pair = reads[r].pair "read returned data of another pair";
  assert low.half = 0 & (low.compressed | high.half = 1) "read returned a half in the wrong place";
  if !isundefined(reads[r].expected) then
    assert low.write = high.write "read returned halves of two writes";
    assert low.write = reads[r].expected "read did not return the newest write accepted before it";
  endif;
  undefine reads[r];
  reads[r].state := READ_DONE;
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

procedure add_scheduler_op(op : scheduler_op_t);
begin
  assert scheduler_count < SCHEDULER_DEPTH "scheduler list overflow";
  scheduler[scheduler_count] := op;
  scheduler_count := scheduler_count + 1;
end;

function performable(k : scheduler_index_t) : boolean;
begin
  return k < scheduler_count &
    !(exists j : scheduler_index_t do
        j < k & scheduler[j].pair = scheduler[k].pair & scheduler[j].half = scheduler[k].half
      endexists);
end;

procedure cwb_push(w : word_t; s : slot_t; last : boolean);
begin
  assert cwb_count < CWB_DEPTH "write buffer overflow";
  cwb[cwb_count].word := w;
  cwb[cwb_count].slot := s;
  cwb[cwb_count].last := last;
  cwb_count := cwb_count + 1;
end;

procedure clear_data(var d : data_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_command(var c : command_t);
begin
  undefine c;
  c.valid := false;
end;

-- CLK_MC RESET
-- Everything of clk_mc is cleared. The clk_dfi port registers keep their
-- contents, which become orphans whose acceptance is not reported.
procedure clear_mc();
begin
  if request.valid & request.write then
    torn[request.pair] := true;
  endif;
  undefine request;
  request.valid := false;
  for s : slot_t do
    if slots[s].state = SLOT_STAGED | slots[s].state = SLOT_RELEASED then
      torn[slots[s].pair] := true;
    endif;
    free_slot(s);
  endfor;
  for i : id_t do
    free_entry(i);
  endfor;
  for r : read_t do
    if reads[r].state = READ_FORWARD | reads[r].state = READ_ENTRY then
      undefine reads[r];
      reads[r].state := READ_LOST;
    endif;
  endfor;
  clear_data(decode);
  clear_command(command_stage);
  undefine cwb;
  cwb_count := 0;
  cwb_sent := 0;
  if write_port.valid then
    write_port.orphan := true;
  endif;
  if command_port.valid then
    command_port.orphan := true;
  endif;
end;

procedure clear_dfi();
begin
  undefine write_port;
  write_port.valid := false;
  clear_command(command_port);
  clear_data(data_port);
  for i : id_t do
    outstanding[i] := false;
  endfor;
  write_accepted := false;
end;

procedure advance_window(var window : window_t; var left : clear_count_t; length : clear_count_t);
begin
  switch window
  case RESET_PRE:
    window := RESET_CLEAR;
    left := length;
  case RESET_CLEAR:
    left := left - 1;
    if left = 0 then
      window := RESET_POST;
    endif;
  case RESET_POST:
    window := RESET_IDLE;
  else
  endswitch;
end;

-- HOST REQUEST PORT
-- The host holds a request on the port until it is taken. host_req_ready is
-- registered, so a request enters only an empty register, and it is low
-- through the whole reset sequence of clk_mc.
procedure host_request(host : 1..3; host_pair : pair_t);
begin
  request.valid := true;
  request.pair := host_pair;
  if host < 3 then
    writes_issued := writes_issued + 1;
    request.write := true;
    request.compressible := host = 2;
    request.number := writes_issued;
    newest_write[host_pair] := writes_issued;
    torn[host_pair] := false;
  else
    reads_issued := reads_issued + 1;
    request.write := false;
    request.number := WRITE_COUNT + reads_issued;
    reads[reads_issued].pair := host_pair;
    if !torn[host_pair] then
      reads[reads_issued].expected := newest_write[host_pair];
    endif;
  endif;
end;

-- ONE CLK_MC EDGE
-- Decisions read the registers as they were before the edge (the old_
-- copies), as the flops of the design do.
procedure clock_edge(
  forward_done : forward_choice_t;
  write_ready : boolean;
  command_ready : boolean;
  perform : choice_t;
  assert_mc : boolean;
  assert_dfi : boolean);
var
  old_slots : array [slot_t] of slot_rec_t;
  old_entries : array [id_t] of entry_rec_t;
  old_request : request_t;
  old_decode : data_t;
  old_data_port : data_t;
  old_command_stage : command_t;
  old_outstanding : array [id_t] of boolean;
  old_write_accepted : boolean;
  dfi_edge : boolean;
  mc_open : boolean;
  dfi_open : boolean;
  mc_clear : boolean;
  dfi_clear : boolean;
  write_taken : boolean;
  command_taken : boolean;
  stage_taken : boolean;
  hit : array [slot_t] of read_count_t;
  done : array [slot_t] of read_count_t;
  op : scheduler_op_t;
  w : word_t;
  high : word_t;
  s : slot_t;
  r : read_t;
  picked : boolean;
  found : boolean;
begin
  old_slots := slots;
  old_entries := entries;
  old_request := request;
  old_decode := decode;
  old_data_port := data_port;
  old_command_stage := command_stage;
  old_outstanding := outstanding;
  old_write_accepted := write_accepted;
  dfi_edge := dfi_phase;
  mc_open := mc_window = RESET_IDLE;
  dfi_open := dfi_window = RESET_IDLE;
  mc_clear := mc_window = RESET_CLEAR;
  dfi_clear := dfi_window = RESET_CLEAR;
  stage_taken := false;
  for t : slot_t do
    hit[t] := 0;
    done[t] := 0;
  endfor;

  ---------------------------------------------------------------- CLK_DFI EDGE
  if dfi_edge then

    -- scheduler port handshakes
    write_taken := write_port.valid & write_ready & (dfi_open | BUG_VALID_IN_RESET) &
                   scheduler_count < SCHEDULER_DEPTH;
    command_taken := command_port.valid & command_ready & (dfi_open | BUG_VALID_IN_RESET) &
                     scheduler_count + (write_taken ? 1 : 0) < SCHEDULER_DEPTH;

    -- scheduler performs one access, returning read data on this edge
    if perform > 0 then
      op := scheduler[perform - 1];
      remove_scheduler_op(perform - 1);
      if op.is_read then
        if !dfi_clear & old_outstanding[op.id] then
          data_port.valid := true;
          data_port.id := op.id;
          data_port.half := op.half;
          data_port.word := memory[op.pair][op.half];
          data_port.read := op.read;
          outstanding[op.id] := false;
        else
          -- data for an id that is not outstanding is dropped
          clear_data(data_port);
        endif;
      else
        memory[op.pair][op.half] := op.word;
        clear_data(data_port);
      endif;
    else
      clear_data(data_port);
    endif;

    if write_taken then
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
    endif;
    -- an acceptance in a clk_mc clear cycle belongs to the cleared state
    write_accepted := write_taken & !write_port.orphan & !mc_clear;

    if command_taken then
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
      if BUG_CLOSE_AT_ACCEPT & !command_port.orphan & !mc_clear & command_port.half = 1 then
        entries[command_port.id].second_accepted := true;
      endif;
    endif;

    -- port registers load on acceptance or when empty, and clk_mc holds its
    -- valids low while either domain is in reset
    if !write_port.valid | write_taken then
      if cwb_sent < cwb_count & mc_open & dfi_open then
        write_port.valid := true;
        write_port.word := cwb[cwb_sent].word;
        write_port.orphan := false;
        cwb_sent := cwb_sent + 1;
      else
        undefine write_port;
        write_port.valid := false;
      endif;
    endif;

    if !command_port.valid | command_taken then
      if old_command_stage.valid & mc_open & dfi_open then
        command_port := old_command_stage;
        command_port.orphan := false;
        stage_taken := true;
        if !BUG_OUTSTANDING_AT_ACCEPT then
          assert !outstanding[old_command_stage.id] "command loaded for an id that is still outstanding";
          outstanding[old_command_stage.id] := true;
        endif;
      else
        clear_command(command_port);
      endif;
    endif;

    -- the scheduler forgets the reads it accepted when its reset reaches it,
    -- taken here as our clear cycles
    if dfi_clear then
      for k : scheduler_index_t do
        while k < scheduler_count & scheduler[k].is_read do
          remove_scheduler_op(k);
        endwhile;
      endfor;
    endif;

    if dfi_clear then
      clear_dfi();
    endif;

    -- reset sequence of clk_dfi
    advance_window(dfi_window, dfi_clear_left, DFI_CLEAR_CYCLES);
    if assert_dfi then
      dfi_resets := dfi_resets + 1;
      dfi_window := RESET_PRE;
    endif;
  endif;

  ---------------------------------------------------------------- CLK_MC EDGE
  if mc_clear then
    clear_mc();
  else

    -- write acceptance, taken on the clk_mc edge between clk_dfi edges
    if !dfi_edge & old_write_accepted then
      assert cwb_sent > 0 & cwb_count > 0 "write acceptance without a sent access";
      s := cwb[0].slot;
      if cwb[0].last then
        assert slots[s].state = SLOT_RELEASED "last access of a slot that was not released";
        slots[s].state := SLOT_WRITTEN;
      endif;
      for j : cwb_index_t do
        if j + 1 < cwb_count then
          cwb[j] := cwb[j + 1];
        endif;
      endfor;
      cwb_count := cwb_count - 1;
      undefine cwb[cwb_count];
      cwb_sent := cwb_sent - 1;
    endif;

    -- read data into the entry state
    if old_decode.valid then
      r := old_decode.read;
      alias e : entries[old_decode.id] do
        if old_entries[old_decode.id].state = ENTRY_FREE then
          assert reads[r].state = READ_LOST "read data dropped for a live read";
        else
          assert (old_entries[old_decode.id].state = ENTRY_WAIT0 & old_decode.half = 0) |
                 (old_entries[old_decode.id].state = ENTRY_WAIT1 & old_decode.half = 1)
            "read data that the entry does not expect";
          assert old_entries[old_decode.id].read = r "one id shared by two reads";
          if old_decode.half = 0 & !old_decode.word.compressed then
            e.first := old_decode.word;
            e.state := ENTRY_ISSUE1;
          elsif old_decode.half = 0 then
            check_read(r, old_decode.word, old_decode.word);
            free_entry(old_decode.id);
          else
            check_read(r, old_entries[old_decode.id].first, old_decode.word);
            free_entry(old_decode.id);
          endif;
        endif;
      endalias;
    endif;
    if !dfi_edge then
      decode := data_port;
    else
      clear_data(decode);
    endif;

    -- rst_dfi_n seen from clk_mc: the command skid is dropped, and once the
    -- clear is over every entry still waiting is reissued and every access
    -- not accepted is sent again
    if dfi_clear then
      clear_command(command_stage);
      cwb_sent := 0;
    endif;
    if (BUG_EARLY_REISSUE & dfi_clear) | (!BUG_EARLY_REISSUE & dfi_window = RESET_POST) then
      for i : id_t do
        if old_decode.valid & old_decode.id = i then
          -- the data being decoded wins over the reissue
        elsif entries[i].state = ENTRY_WAIT0 then
          entries[i].state := ENTRY_ISSUE0;
          entries[i].second_accepted := false;
        elsif entries[i].state = ENTRY_WAIT1 then
          entries[i].state := ENTRY_ISSUE1;
          entries[i].second_accepted := false;
        endif;
      endfor;
    endif;

    -- command arbitration, second halves first
    if !dfi_clear then
      if stage_taken | !old_command_stage.valid then
        picked := false;
        if mc_open & dfi_open then
          for half : half_t do
            for i : id_t do
              if !picked &
                 ((half = 0 & old_entries[i].state = ENTRY_ISSUE1) |
                  (half = 1 & old_entries[i].state = ENTRY_ISSUE0)) &
                 entries[i].state = old_entries[i].state then
                picked := true;
                command_stage.valid := true;
                command_stage.id := i;
                command_stage.pair := old_entries[i].pair;
                command_stage.half := 1 - half;
                command_stage.read := old_entries[i].read;
                command_stage.orphan := false;
                if half = 0 then
                  entries[i].state := ENTRY_WAIT1;
                else
                  entries[i].state := ENTRY_WAIT0;
                endif;
              endif;
            endfor;
          endfor;
        endif;
        if !picked then
          clear_command(command_stage);
        endif;
      endif;
    endif;

    -- directory lookup and allocation of the request register
    if old_request.valid then
      if old_request.write then
        found := false;
        for t : slot_t do
          if !found & old_slots[t].state = SLOT_FREE then
            found := true;
            s := t;
          endif;
        endfor;
        if found then
          for t : slot_t do
            if forward_hit(old_slots[t], old_request.pair) then
              slots[t].forwardable := false;
            endif;
          endfor;
          slots[s].state := SLOT_STAGED;
          slots[s].pair := old_request.pair;
          slots[s].write := old_request.number;
          slots[s].compressible := old_request.compressible;
          slots[s].filled := false;
          slots[s].forwardable := true;
          slots[s].forwards := 0;
          undefine request;
          request.valid := false;
        endif;
      else
        r := old_request.number - WRITE_COUNT;
        found := false;
        for t : slot_t do
          if forward_hit(old_slots[t], old_request.pair) then
            found := true;
            hit[t] := 1;
            reads[r].state := READ_FORWARD;
            reads[r].slot := t;
            reads[r].slot_write := old_slots[t].write;
          endif;
        endfor;
        if !found then
          for i : id_t do
            if !found & old_entries[i].state = ENTRY_FREE & !old_outstanding[i] &
               (BUG_ALLOCATE_PAST_DATA |
                (!(old_data_port.valid & old_data_port.id = i) & !(old_decode.valid & old_decode.id = i))) then
              found := true;
              entries[i].state := ENTRY_ISSUE0;
              entries[i].pair := old_request.pair;
              entries[i].read := r;
              entries[i].second_accepted := false;
              reads[r].state := READ_ENTRY;
            endif;
          endfor;
        endif;
        if found then
          undefine request;
          request.valid := false;
        endif;
      endif;
    endif;

    -- forward from staging, the return queue taking one pair at most
    if forward_done > 0 then
      r := forward_done;
      s := reads[r].slot;
      assert old_slots[s].state != SLOT_FREE & old_slots[s].write = reads[r].slot_write
        "forward reads a slot that was freed or reused";
      w.pair := old_slots[s].pair;
      w.write := old_slots[s].write;
      w.half := 0;
      w.compressed := false;
      high := w;
      high.half := 1;
      done[s] := 1;
      check_read(r, w, high);
    endif;

    for t : slot_t do
      if old_slots[t].state != SLOT_FREE then
        if BUG_FORWARD_BIT then
          if hit[t] > 0 then
            slots[t].forwards := 1;
          elsif done[t] > 0 then
            slots[t].forwards := 0;
          endif;
        else
          slots[t].forwards := old_slots[t].forwards + hit[t] - done[t];
        endif;
        if !old_slots[t].filled then
          slots[t].filled := true;
        endif;
        if old_slots[t].state = SLOT_WRITTEN & old_slots[t].forwards = 0 &
           (BUG_NO_HIT_BYPASS | hit[t] = 0) then
          free_slot(t);
        endif;
      endif;
    endfor;

    -- write release in acceptance order, the head waiting until no open
    -- entry holds its pair
    picked := false;
    for t : slot_t do
      if old_slots[t].state = SLOT_STAGED &
         !(exists u : slot_t do
             old_slots[u].state = SLOT_STAGED & old_slots[u].write < old_slots[t].write
           endexists) &
         old_slots[t].filled &
         !(exists i : id_t do entry_open(old_entries[i]) & old_entries[i].pair = old_slots[t].pair endexists) then
        picked := true;
        s := t;
      endif;
    endfor;
    if picked then
      slots[s].state := SLOT_RELEASED;
      w.pair := old_slots[s].pair;
      w.write := old_slots[s].write;
      w.half := 0;
      if old_slots[s].compressible then
        w.compressed := true;
        cwb_push(w, s, true);
      else
        w.compressed := false;
        cwb_push(w, s, false);
        w.half := 1;
        cwb_push(w, s, true);
      endif;
    endif;

  endif;

  if host_offer.valid & !old_request.valid & mc_open then
    host_request(host_offer.kind, host_offer.pair);
    undefine host_offer;
    host_offer.valid := false;
  endif;

  -- reset sequence of clk_mc
  advance_window(mc_window, mc_clear_left, MC_CLEAR_CYCLES);
  if assert_mc then
    mc_resets := mc_resets + 1;
    mc_window := RESET_PRE;
  endif;

  dfi_phase := !dfi_phase;
end;

-- START
startstate "power-on"
begin
  dfi_phase := true;
  mc_window := RESET_IDLE;
  dfi_window := RESET_IDLE;
  mc_clear_left := 0;
  dfi_clear_left := 0;
  mc_resets := 0;
  dfi_resets := 0;
  stopped := false;
  drain_parity := false;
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
  undefine host_offer;
  host_offer.valid := false;
  undefine request;
  request.valid := false;
  for s : slot_t do
    free_slot(s);
  endfor;
  for i : id_t do
    free_entry(i);
    outstanding[i] := false;
  endfor;
  clear_data(decode);
  clear_command(command_stage);
  undefine cwb;
  cwb_count := 0;
  cwb_sent := 0;
  undefine write_port;
  write_port.valid := false;
  clear_command(command_port);
  clear_data(data_port);
  write_accepted := false;
  undefine scheduler;
  scheduler_count := 0;
end;

function forward_ready(r : read_t) : boolean;
begin
  return reads[r].state = READ_FORWARD & mc_window != RESET_CLEAR &
    (slots[reads[r].slot].state = SLOT_FREE |
     slots[reads[r].slot].write != reads[r].slot_write |
     slots[reads[r].slot].filled);
end;

function drained() : boolean;
begin
  return !host_offer.valid & !request.valid &
    (forall r : read_t do reads[r].state != READ_FORWARD & reads[r].state != READ_ENTRY endforall) &
    (forall s : slot_t do slots[s].state = SLOT_FREE endforall) &
    (forall i : id_t do entries[i].state = ENTRY_FREE & !outstanding[i] endforall) &
    cwb_count = 0 & scheduler_count = 0 & !write_port.valid & !command_port.valid &
    !data_port.valid & !decode.valid & !command_stage.valid &
    mc_window = RESET_IDLE & dfi_window = RESET_IDLE;
end;

-- EDGES
-- The host may put a request on the port between any two edges. Forwards to
-- the return queue are taken on the clk_mc edges between clk_dfi edges,
-- scheduler events on clk_dfi edges.
ruleset kind : 1..3; host_pair : pair_t do
  rule "host puts a request on the port"
    !stopped & !host_offer.valid &
    (kind < 3 -> writes_issued < WRITE_COUNT) & (kind = 3 -> reads_issued < READ_COUNT)
  ==>
  begin
    host_offer.valid := true;
    host_offer.kind := kind;
    host_offer.pair := host_pair;
  endrule;
endruleset;

ruleset forward_done : forward_choice_t; assert_mc : boolean do
  rule "clk_mc edge"
    !stopped & !dfi_phase &
    (forward_done > 0 -> forward_ready(forward_done)) &
    (assert_mc -> (mc_resets < MC_RESET_COUNT & mc_window = RESET_IDLE))
  ==>
  begin
    clock_edge(forward_done, false, false, 0, assert_mc, false);
  endrule;
endruleset;

ruleset write_ready : boolean; command_ready : boolean; perform : choice_t;
        assert_mc : boolean; assert_dfi : boolean do
  rule "clk_mc and clk_dfi edge"
    !stopped & dfi_phase &
    (write_ready -> write_port.valid) &
    (command_ready -> command_port.valid) &
    (perform > 0 -> performable(perform - 1)) &
    (assert_mc -> (mc_resets < MC_RESET_COUNT & mc_window = RESET_IDLE)) &
    (assert_dfi -> (dfi_resets < DFI_RESET_COUNT & dfi_window = RESET_IDLE))
  ==>
  begin
    clock_edge(0, write_ready, command_ready, perform, assert_mc, assert_dfi);
  endrule;
endruleset;

-- DEADLOCK
-- At any clk_dfi edge the host and the resets may stop for good while the
-- scheduler and the return queue take everything at once. The block must then
-- drain. One rule is a whole clk_dfi cycle, so a block that stops moving is a
-- state that leads only to itself, which the checker reports as a deadlock.
rule "host stops, scheduler and return queue cooperate"
  !stopped & dfi_phase
==>
begin
  stopped := true;
end;

rule "one cooperative clk_dfi cycle"
  stopped & !drained()
==>
var forward_done : forward_choice_t;
begin
  clock_edge(0, write_port.valid, command_port.valid, (scheduler_count > 0 ? 1 : 0), false, false);
  forward_done := 0;
  for r : read_t do
    if forward_done = 0 & forward_ready(r) then
      forward_done := r;
    endif;
  endfor;
  clock_edge(forward_done, false, false, 0, false, false);
endrule;

rule "drained block"
  stopped & drained()
==>
begin
  drain_parity := !drain_parity;
endrule;

-- OWNERSHIP
invariant "one forwardable slot a pair"
  forall p : pair_t do
    forall s : slot_t do
      forall t : slot_t do
        (s != t & forward_hit(slots[s], p)) -> !forward_hit(slots[t], p)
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
      (slots[s].state = SLOT_STAGED & entry_open(entries[i]) & entries[i].pair = slots[s].pair &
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
  (command_stage.valid -> owned(command_stage.id, command_stage.read)) &
  (command_port.valid -> owned(command_port.id, command_port.read)) &
  (forall k : scheduler_index_t do
     (k < scheduler_count & scheduler[k].is_read) -> owned(scheduler[k].id, scheduler[k].read)
   endforall) &
  (data_port.valid -> owned(data_port.id, data_port.read)) &
  (decode.valid -> owned(decode.id, decode.read));
