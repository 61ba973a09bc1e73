`timescale 1ns/1ps

module lpc_tb;
  import lpc_tb_pkg::*;

  // PORTS
  logic clk_mc = 0;
  logic clk_scan = 0;
  logic div_sync = 0;
  logic rst_mc_n = 0;
  logic rst_dfi_n = 0;
  logic rst_cfg_n = 0;

  logic host_req_valid = 0;
  wire host_req_ready;
  logic host_req_write = 0;
  logic [30:0] host_req_addr = 0;
  logic [7:0] host_req_tag = 0;
  logic host_wdata_valid = 0;
  wire host_wdata_ready;
  logic [255:0] host_wdata = 0;
  wire host_rdata_valid;
  logic host_rdata_ready = 0;
  wire [255:0] host_rdata;
  wire [7:0] host_rdata_tag;

  wire sch_wr_valid;
  logic sch_wr_ready = 0;
  wire [31:0] sch_wr_addr;
  wire [511:0] sch_wr_data;
  wire [7:0] sch_wr_flag;
  wire sch_rd_cmd_valid;
  logic sch_rd_cmd_ready = 0;
  wire [31:0] sch_rd_cmd_addr;
  wire [5:0] sch_rd_cmd_id;
  logic sch_rd_valid = 0;
  logic [511:0] sch_rd_data = 0;
  logic [7:0] sch_rd_flag = 0;
  logic [5:0] sch_rd_id = 0;
  wire sch_dfi_phase;

  logic reg_req = 0;
  logic reg_write = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_cfg_phase;

  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  lpc dut (.*);

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.909;
  longint watchdog_cycles = 200000;
  int error_count = 0;
  bit running = 0;
  bit trace = 0;
  bit random_start = 0;                       // every register and macro word random at time 0
  event tick_done;

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random32() % 100 < percent;
  endfunction

  function automatic pair_t random_pair();
    pair_t value;
    for (int i = 0; i < 32; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  function automatic access_t random_access();
    access_t value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = random32();
    return value;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // START STATE
  // Every output comes from a register, so its bits before the first clock edge show the start
  // state. A random start sets about half of them, and a start of all ones nearly all.
  function automatic void check_start_state();
    logic [893:0] outputs = {host_req_ready, host_wdata_ready, host_rdata_valid, host_rdata, host_rdata_tag,
                             sch_wr_valid, sch_wr_addr, sch_wr_data, sch_wr_flag, sch_rd_cmd_valid, sch_rd_cmd_addr,
                             sch_rd_cmd_id, sch_dfi_phase, reg_ack, reg_rdata, reg_cfg_phase};
    int ones = $countones(outputs);
    note($sformatf("start state: %0d of %0d output bits at 1 before the first clock edge", ones, $bits(outputs)));
    if (random_start && ones < $bits(outputs) / 4)
      fail($sformatf("random start asked for, but only %0d of %0d output bits are 1 before the first clock edge",
                     ones, $bits(outputs)));
  endfunction

  // CYCLES AND DIVIDER MODEL
  // The block divides clk_dfi and clk_cfg from clk_mc, so the bench keeps its own copy of the
  // dividers from div_sync and checks it against sch_dfi_phase and reg_cfg_phase.
  longint cycle = 0;
  longint dfi_count = 0;
  longint cfg_count = 0;
  longint dfi_next = 0;
  longint cfg_next = 0;
  longint dfi_last_edge = 0;
  longint cfg_last_edge = 0;
  bit divider_known = 0;
  bit cfg_known = 0;
  bit at_dfi = 0;
  bit at_cfg = 0;
  int phase_errors_expected = 0;

  localparam int MC = 0;
  localparam int DFI = 1;
  localparam int CFG = 2;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  longint reset_assert[3] = '{0, 0, 0};
  longint reset_release[3] = '{NEVER, NEVER, NEVER};

  longint short_cfg_until = 0;

  function automatic bit dfi_in_reset();
    return dfi_count >= reset_assert[DFI] + 5 &&
           (reset_release[DFI] == NEVER || dfi_count <= reset_release[DFI] + 4);
  endfunction

  function automatic bit dfi_out_of_reset();
    return rst_dfi_n && reset_release[DFI] != NEVER && dfi_count > reset_release[DFI] + 5;
  endfunction

  function automatic void divider_step();
    longint start;
    bit dfi_in_phase;
    bit cfg_in_phase;
    at_dfi = divider_known && cycle == dfi_next;
    at_cfg = cfg_known && cycle == cfg_next;
    if (at_dfi) begin
      dfi_next += 2;
      dfi_count++;
      dfi_last_edge = cycle;
    end
    if (at_cfg) begin
      cfg_next += 4;
      cfg_count++;
      cfg_last_edge = cycle;
    end
    if (!div_sync)
      return;

    start = cycle;
    if (trace)
      $display("trace %0d div_sync, next clk_dfi edge %0d, next clk_cfg edge %0d", cycle, dfi_next, cfg_next);
    if (!divider_known) begin
      divider_known = 1;
      cfg_known = 1;
      dfi_next = start + 2;
      cfg_next = start + 2;
      reset_assert[DFI] = 0;
      reset_assert[CFG] = 0;
      return;
    end
    dfi_in_phase = dfi_next == start + 2;
    if (!dfi_in_phase)
      dfi_next = start + 2;
    cfg_in_phase = cfg_next == start + 2;
    if (dfi_in_reset()) begin
      // In reset the /4 divider is loaded directly, and its cycle around the pulse may be short.
      if (!cfg_in_phase)
        short_cfg_until = start + 8;
      cfg_next = start + 2;
    end else begin
      case (cfg_next - start)
        1: cfg_next = start + 2;
        3, 4: cfg_next = start + 6;
        default: ;
      endcase
    end
    if (!(dfi_in_phase && cfg_in_phase))
      div_sync_out_of_phase(start);
  endfunction

  // HOST DRIVER STATE
  typedef struct {
    bit write;
    logic [30:0] pair;
    logic [7:0] tag;
    int serial;
  } request_t;

  request_t request_queue[$];
  request_t request_current;
  logic [255:0] flit_queue[$];
  bit request_hold = 0;
  bit flit_hold = 0;
  int request_rate = 100;
  int flit_rate = 100;
  int next_serial = 0;
  int flit_serial_base = 0;
  longint flits_accepted = 0;
  int tag_busy[256];
  int next_tag = 0;

  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_PULSE_LOW, READY_PULSE_HIGH, READY_BURSTS} ready_mode_t;
  ready_mode_t rdata_mode = READY_ON;
  ready_mode_t wr_mode = READY_ON;
  ready_mode_t cmd_mode = READY_ON;
  int rdata_count = 0;
  int wr_count = 0;
  int cmd_count = 0;

  function automatic bit ready_next(ready_mode_t mode, ref int count);
    case (mode)
      READY_ON: return 1;
      READY_OFF: return 0;
      READY_RANDOM: return chance(50);
      READY_PULSE_LOW: begin
        if (count <= 0) begin
          count = random_range(1, 5);
          return 0;
        end
        count--;
        return 1;
      end
      READY_PULSE_HIGH: begin
        if (count <= 0) begin
          count = random_range(1, 5);
          return 1;
        end
        count--;
        return 0;
      end
      default: begin
        // Runs of 1 to 12 cycles, high on positive counts and low on negative ones.
        if (count == 0)
          count = chance(50) ? random_range(1, 12) : -random_range(1, 12);
        if (count > 0) begin
          count--;
          return 1;
        end
        count++;
        return 0;
      end
    endcase
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    logic [30:0] pair;
    pair_t data;
    longint t_request;
    longint t_flits;
    longint t_shown;
    bit orphan;
  } write_t;

  typedef struct {
    logic [30:0] pair;
    pair_t expected;
    longint t_accept;
  } read_t;

  write_t writes[int];
  int pending_writes[logic [30:0]][$];
  int orphan_writes[logic [30:0]][$];
  bit half1_due[logic [30:0]];
  bit unsettled[logic [30:0]];
  pair_t shadow[logic [30:0]];
  bit used_pairs[logic [30:0]];
  int pending_write_count = 0;
  int orphan_count = 0;
  int orphan_slack = 0;

  read_t reads[256][$];
  int outstanding_reads = 0;
  bit return_active = 0;
  int return_tag = 0;
  int return_index = 0;
  read_t return_read;
  longint ignore_returns_through = NEVER;

  longint writes_accepted = 0;
  longint reads_accepted = 0;
  longint pairs_sent = 0;
  longint reads_returned = 0;
  longint encoding_sent[7];
  longint forwarded_lost = 0;

  longint write_flit_times[$];
  longint write_done_times[$];
  longint write_lag[$];
  longint read_accept_times[$];
  longint read_done_times[$];
  longint read_lag[$];
  longint write_latency_max = -1;
  longint second_fetch_max = -1;
  bit measure_latency = 0;

  // SCHEDULER MODEL STATE
  typedef struct packed {
    access_t data;
    logic [7:0] flag;
  } stored_t;

  typedef struct {
    logic [5:0] id;
    access_t data;
    logic [7:0] flag;
    logic [31:0] address;
  } return_t;

  typedef enum int {ID_IDLE, ID_HALF0, ID_WAIT1, ID_HALF1, ID_FORGOT0, ID_FORGOT1} id_state_t;

  stored_t memory[logic [31:0]];
  return_t return_slots[longint];
  longint last_return_slot[logic [31:0]];
  id_state_t id_state[64];
  logic [31:0] id_address[64];
  bit id_after_mc_reset[64];
  longint id_return_dfi[64];
  bit id_reissued[64];
  int delay_min = 3;
  int delay_max = 22;
  int round_trip_limit = 22;
  int slow_returns = 0;
  int scheduler_outstanding = 0;
  int forgotten_commands = 0;
  longint fetches = 0;
  longint second_fetches = 0;
  longint wr_shown_cycle = 0;
  longint cmd_shown_dfi = 0;
  bit spurious_ok = 0;
  bit held_valid = 0;
  int rdata_budget = -1;                      // flits to take before ready drops, -1 for the pattern
  int wr_budget = -1;                         // accesses to take before ready drops, -1 for the pattern
  bit hold_return = 0;                        // never answer hold_address
  logic [31:0] hold_address = 0;
  int scheduler_lag = 0;                      // clk_dfi cycles that the scheduler's own reset lags
  longint scheduler_reset_due = -1;
  longint last_command_cycle = 0;
  bit dropped_pairs[logic [30:0]];            // pairs of reads dropped by rst_mc_n
  int late_orphans = 0;
  logic [31:0] last_command_address = 0;
  logic [31:0] held_address = 0;
  logic [5:0] held_id = 0;
  int spurious_rate = 0;
  bit spurious_driven = 0;
  int spurious_sent = 0;

  // REGISTER PORT STATE
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    int id;
  } reg_op_t;

  typedef enum int {REG_IDLE, REG_WAIT, REG_DROP} reg_state_t;

  reg_op_t reg_queue[$];
  reg_op_t reg_current;
  reg_state_t reg_state = REG_IDLE;
  logic [31:0] reg_results[int];
  int reg_next_id = 0;
  int reg_gap = 0;
  int reg_wait = 0;
  longint reg_request_cycle = 0;

  typedef struct {
    logic [31:0] control;
    logic [31:0] enables;
    longint start;
    longint definite;
  } setting_t;

  setting_t settings[$];
  logic [31:0] control_value = CONTROL_RESET;
  logic [31:0] enable_value = ENABLE_RESET;
  bit status_value = 0;
  longint status_sure_after = 0;

  typedef struct {
    longint early;
    longint late;
    bit certain;
  } event_t;

  // Sized to a power of two: Verilator 5.046 loses push_back on other sizes of an array of queues.
  event_t events[16][$];
  longint clear_start = 0;
  longint clear_end = 0;
  bit forward_exact = 0;
  longint reads_since_clear = 0;
  longint fetches_since_clear = 0;

  // SAMPLES OF THE PREVIOUS CYCLE
  logic p_req_ready = 0;
  logic p_wdata_ready = 0;
  logic p_rdata_valid = 0;
  logic [255:0] p_rdata = 0;
  logic [7:0] p_rdata_tag = 0;
  logic p_wr_valid = 0;
  logic [31:0] p_wr_addr = 0;
  logic [511:0] p_wr_data = 0;
  logic [7:0] p_wr_flag = 0;
  logic p_cmd_valid = 0;
  logic [31:0] p_cmd_addr = 0;
  logic [5:0] p_cmd_id = 0;
  logic p_dfi_phase = 0;
  logic p_ack = 0;
  logic [31:0] p_reg_rdata = 0;
  logic p_cfg_phase = 0;
  logic dfi_phase_cycle = 0;
  logic cfg_phase_cycle = 0;
  longint cfg_phase_change = -100;
  longint dfi_phase_change = -100;
  bit checks_on = 0;

  // PAIR DATA
  function automatic pair_t make_pair(int kind);
    int width;
    int bits;
    logic [63:0] mask;
    logic [63:0] base;
    logic [63:0] value;
    int low;
    int high;
    pair_t pair = '0;
    case (kind)
      0: return random_pair();
      1: return '0;
      2: begin
        base = {random32(), random32()};
        for (int i = 0; i < 16; i++)
          pair[64 * i +: 64] = base;
        return pair;
      end
      default: ;
    endcase
    width = word_bytes(kind);
    bits = delta_bits(kind);
    mask = word_mask(width);
    base = {random32(), random32()} & mask;
    low = -(1 << (bits - 1));
    high = (1 << (bits - 1)) - 1;
    for (int i = 0; i < 128 / width; i++) begin
      int delta = (i == 0) ? 0 : random_range(low, high);
      if (i > 0 && chance(10))
        delta = chance(50) ? low : high;
      value = (base + 64'(longint'(delta))) & mask;
      pair |= pair_t'(value) << (8 * width * i);
    end
    return pair;
  endfunction

  // Half of the pairs compress, spread over every encoding.
  function automatic int mixed_kind();
    int pick = random_range(0, 11);
    return pick < 6 ? 0 : pick - 5;
  endfunction

  function automatic logic [30:0] fresh_pair();
    logic [30:0] pair;
    do
      pair = random32() & 31'h7FFF_FFFF;
    while (used_pairs.exists(pair));
    used_pairs[pair] = 1;
    return pair;
  endfunction

  function automatic pair_t expected_pair(logic [30:0] pair);
    if (shadow.exists(pair))
      return shadow[pair];
    return '0;
  endfunction

  // Under random initialisation, Verilator 5.046 leaves a wide '0 inside ?: unset, so reads of the
  // memory go through this function.
  function automatic stored_t stored_at(logic [31:0] address);
    stored_t value;
    value = '0;
    if (memory.exists(address))
      value = memory[address];
    return value;
  endfunction

  function automatic pair_t memory_pair(logic [30:0] pair);
    stored_t half0 = stored_at({pair, 1'b0});
    stored_t half1 = stored_at({pair, 1'b1});
    int encoding = flag_id(half0.flag);
    if (encoding != 0)
      return unpack(half0.data, encoding);
    return {half1.data, half0.data};
  endfunction

  // HOST REQUESTS
  function automatic int free_tag();
    for (int i = 0; i < 256; i++) begin
      int tag = (next_tag + i) % 256;
      if (tag_busy[tag] == 0) begin
        next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void enqueue_write(logic [30:0] pair, pair_t data);
    int serial = next_serial++;
    writes[serial] = '{pair: pair, data: data, t_request: -1, t_flits: -1, t_shown: -1, orphan: 0};
    request_queue.push_back('{write: 1, pair: pair, tag: 0, serial: serial});
    for (int k = 0; k < 4; k++)
      flit_queue.push_back(data[256 * k +: 256]);
  endfunction

  function automatic bit enqueue_read(logic [30:0] pair, int tag = -1);
    if (tag < 0)
      tag = free_tag();
    if (tag < 0)
      return 0;
    tag_busy[tag]++;
    request_queue.push_back('{write: 0, pair: pair, tag: 8'(tag), serial: -1});
    return 1;
  endfunction

  function automatic void count_event(int counter, longint early, longint late, bit certain = 1);
    event_t item;
    item.early = early;
    item.late = late;
    item.certain = certain;
    events[counter].push_back(item);
  endfunction

  function automatic bit in_mc_reset_edge(longint at_edge);
    return at_edge > reset_assert[MC] && at_edge <= reset_assert[MC] + 4;
  endfunction

  function automatic void accept_request(request_t request, longint at_edge);
    bit certain = !in_mc_reset_edge(at_edge);
    if (request.write) begin
      writes_accepted++;
      count_event(WRITE_PAIRS, at_edge, at_edge, certain);
      if (!writes.exists(request.serial)) begin
        fail($sformatf("write request %0d has no record", request.serial));
        return;
      end
      writes[request.serial].t_request = at_edge;
      shadow[request.pair] = writes[request.serial].data;
      pending_writes[request.pair].push_back(request.serial);
      pending_write_count++;
      if (writes[request.serial].t_flits >= 0)
        write_flit_times.push_back(writes[request.serial].t_flits);
    end else begin
      reads_accepted++;
      reads_since_clear++;
      if (dropped_pairs.exists(request.pair))
        dropped_pairs.delete(request.pair);
      count_event(READ_PAIRS, at_edge, at_edge, certain);
      read_accept_times.push_back(at_edge);
      reads[request.tag].push_back('{pair: request.pair, expected: expected_pair(request.pair), t_accept: at_edge});
      outstanding_reads++;
    end
  endfunction

  function automatic void accept_flit(longint at_edge);
    int serial;
    flits_accepted++;
    if (flits_accepted % 4 != 0)
      return;
    serial = flit_serial_base + int'(flits_accepted / 4) - 1;
    if (!writes.exists(serial))
      return;
    writes[serial].t_flits = at_edge;
    if (writes[serial].t_request >= 0)
      write_flit_times.push_back(at_edge);
  endfunction

  // READS READY TOGETHER
  // The block takes ready reads round robin by id, upward from the id after the last one taken. So
  // every read that becomes ready after a waiting read W and is taken before it must lie nearer below
  // W's id, counted modulo the depth, than the read taken before it, and none can pass W twice. Ready
  // times are the order of the returned halves, one a clk_dfi edge. The list restarts at every
  // rst_mc_n and rst_dfi_n, after which replays go first.
  localparam int HALF1_PICK = 0;              // plain half 0 returned, half-1 command due
  localparam int RETURN_PICK = 1;             // last needed half returned, host return due

  typedef struct {
    int kind;
    int id;
    logic [30:0] pair;
    int distance;                             // ids below this read of the last read that passed it
    int passes;
  } ready_read_t;

  ready_read_t ready_reads[$];                // oldest first
  int passes_max[2] = '{0, 0};
  longint passes_total[2] = '{0, 0};
  int half1_last = -1;                        // id of the last half-1 command, -1 when unknown
  longint half1_exact = 0;

  function automatic void clear_ready();
    ready_reads.delete();
    half1_last = -1;
  endfunction

  // A read is listed for its return only while the host still waits for a read of its pair, which
  // leaves out reads that rst_mc_n dropped.
  function automatic void mark_ready(int kind, logic [5:0] id, logic [30:0] pair);
    bit awaited = kind == HALF1_PICK;
    for (int tag = 0; tag < 256 && !awaited; tag++)
      foreach (reads[tag][i])
        if (reads[tag][i].pair == pair)
          awaited = 1;
    if (awaited)
      ready_reads.push_back('{kind: kind, id: int'(id), pair: pair, distance: DEPTH, passes: 0});
  endfunction

  // A return frees its id before the host sees it, so a waiting read can share its id with a newer one
  // only after it has been taken.
  function automatic void take_ready(int taken);
    ready_read_t read = ready_reads[taken];
    string what = read.kind == HALF1_PICK ? "half-1 command" : "read return";
    for (int i = 0; i < taken; i++) begin
      int distance = (ready_reads[i].id - read.id + DEPTH) % DEPTH;
      if (ready_reads[i].kind != read.kind)
        continue;
      passes_total[read.kind]++;
      ready_reads[i].passes++;
      if (ready_reads[i].passes > passes_max[read.kind])
        passes_max[read.kind] = ready_reads[i].passes;
      if (distance == 0 || distance >= ready_reads[i].distance)
        fail($sformatf("%s of id %0d (pair %h) passes id %0d, ready earlier, from %0d ids below it after a pass from %0d below (pass %0d); ready reads must be taken round robin",
                       what, read.id, read.pair, ready_reads[i].id, distance, ready_reads[i].distance,
                       ready_reads[i].passes));
      ready_reads[i].distance = distance;
    end
    ready_reads.delete(taken);
  endfunction

  // The search for a half-1 command starts at the id after the last one. A read that was ready before
  // the taken one, so also when it was picked, must not lie between that start and the taken id. Only a
  // listed read's command is surely a pick of the search. Any other (a command issued again after
  // rst_dfi_n, one picked before a reset, or one of a dropped read) leaves the start unknown.
  function automatic void half1_taken(logic [5:0] id);
    int taken = -1;
    foreach (ready_reads[i])
      if (ready_reads[i].kind == HALF1_PICK && ready_reads[i].id == int'(id)) begin
        taken = i;
        break;
      end
    if (taken < 0) begin
      half1_last = -1;
      return;
    end
    if (half1_last >= 0) begin
      int start = (half1_last + 1) % DEPTH;
      int span = (int'(id) - start + DEPTH) % DEPTH;
      half1_exact++;
      for (int i = 0; i < taken; i++)
        if (ready_reads[i].kind == HALF1_PICK && (ready_reads[i].id - start + DEPTH) % DEPTH < span)
          fail($sformatf("half-1 command of id %0d after id %0d, where id %0d was ready earlier and comes first in the round robin",
                         id, half1_last, ready_reads[i].id));
    end
    half1_last = int'(id);
    take_ready(taken);
  endfunction

  // A return is matched to its read by the pair. Where another read of the pair is still out, the
  // match is unsure and the reads of that pair leave the list.
  function automatic void read_returned(logic [30:0] pair);
    int match = -1;
    int candidates = 0;
    int others = 0;
    foreach (ready_reads[i])
      if (ready_reads[i].kind == RETURN_PICK && ready_reads[i].pair == pair) begin
        match = i;
        candidates++;
      end
    if (candidates == 0)
      return;
    for (int tag = 0; tag < 256; tag++)
      foreach (reads[tag][i])
        if (reads[tag][i].pair == pair)
          others++;
    if (candidates == 1 && others == 0) begin
      take_ready(match);
      return;
    end
    for (int i = ready_reads.size() - 1; i >= 0; i--)
      if (ready_reads[i].kind == RETURN_PICK && ready_reads[i].pair == pair)
        ready_reads.delete(i);
  endfunction

  function automatic void return_flit(logic [7:0] tag, logic [255:0] data, longint at_edge);
    int found = -1;
    if (!return_active) begin
      for (int i = 0; i < reads[tag].size(); i++)
        if (reads[tag][i].expected[255:0] == data) begin
          found = i;
          break;
        end
      if (reads[tag].size() == 0) begin
        fail($sformatf("read return with tag %0d, which no outstanding read has", tag));
        return;
      end
      if (found < 0) begin
        fail($sformatf("read of pair %h tag %0d flit 0 is %h, expected %h", reads[tag][0].pair, tag, data,
                       reads[tag][0].expected[255:0]));
        found = 0;
      end
      return_read = reads[tag][found];
      reads[tag].delete(found);
      read_returned(return_read.pair);
      return_active = 1;
      return_tag = tag;
      return_index = 0;
    end else begin
      if (tag != return_tag)
        fail($sformatf("flit with tag %0d inside the return of tag %0d", tag, return_tag));
      if (data != return_read.expected[256 * return_index +: 256])
        fail($sformatf("read of pair %h tag %0d flit %0d is %h, expected %h", return_read.pair, return_tag,
                       return_index, data, return_read.expected[256 * return_index +: 256]));
    end
    return_index++;
    if (return_index == 4) begin
      return_active = 0;
      outstanding_reads--;
      reads_returned++;
      tag_busy[return_tag]--;
      read_done_times.push_back(at_edge);
      read_lag.push_back(at_edge - return_read.t_accept);
    end
  endfunction

  // HOST PORTS
  function automatic void host_tick();
    bit request_transfer = host_req_valid && p_req_ready;
    bit flit_transfer = host_wdata_valid && p_wdata_ready;
    bit return_transfer = p_rdata_valid && host_rdata_ready;

    // transfers at the edge just passed
    if (trace && request_transfer)
      $display("trace %0d request write %b pair %h tag %0d", cycle, request_current.write, request_current.pair,
               request_current.tag);
    if (trace && return_transfer)
      $display("trace %0d return tag %0d", cycle, p_rdata_tag);
    if (request_transfer)
      accept_request(request_current, cycle);
    if (flit_transfer)
      accept_flit(cycle);
    if (return_transfer && cycle > ignore_returns_through)
      return_flit(p_rdata_tag, p_rdata, cycle);
    if (return_transfer && rdata_budget > 0)
      rdata_budget--;

    // rule on valid and payload
    if (checks_on && p_rdata_valid && !return_transfer && !in_window(MC, cycle - 1, 1))
      if (!host_rdata_valid || host_rdata != p_rdata || host_rdata_tag != p_rdata_tag)
        fail("host_rdata_valid dropped or payload changed while host_rdata_ready was low");

    // request channel
    if (request_transfer)
      host_req_valid = 0;
    if (!host_req_valid && !request_hold && request_queue.size() != 0 && chance(request_rate)) begin
      request_current = request_queue.pop_front();
      host_req_valid = 1;
      host_req_write = request_current.write;
      host_req_addr = request_current.pair;
      host_req_tag = request_current.tag;
    end
    if (!host_req_valid) begin
      host_req_write = random32() & 1;
      host_req_addr = random32() & 31'h7FFF_FFFF;
      host_req_tag = random32() & 8'hFF;
    end

    // write flits
    if (flit_transfer)
      host_wdata_valid = 0;
    if (!host_wdata_valid && !flit_hold && flit_queue.size() != 0 && chance(flit_rate)) begin
      host_wdata = flit_queue.pop_front();
      host_wdata_valid = 1;
    end
    if (!host_wdata_valid)
      host_wdata = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};

    // read return credit
    host_rdata_ready = rdata_budget >= 0 ? rdata_budget > 0 : ready_next(rdata_mode, rdata_count);
  endfunction

  // SCHEDULER WRITES
  function automatic bit [7:0] allowed_encodings(pair_t data, longint t_ready, longint t_shown);
    bit [7:0] allowed = 0;
    longint later_definite = NEVER;
    for (int j = settings.size() - 1; j >= 0 && later_definite > t_ready; j--) begin
      if (settings[j].start <= t_shown)
        allowed[choose(data, settings[j].control, settings[j].enables)] = 1;
      if (settings[j].definite < later_definite)
        later_definite = settings[j].definite;
    end
    return allowed;
  endfunction

  function automatic void complete_write(int serial, int encoding, bit orphan);
    write_t record = writes[serial];
    longint t_ready = record.t_request > record.t_flits ? record.t_request : record.t_flits;
    if (orphan) begin
      orphan_writes[record.pair].pop_front();
      orphan_count--;
    end else begin
      pending_writes[record.pair].pop_front();
      pending_write_count--;
      write_done_times.push_back(cycle);
      write_lag.push_back(cycle - record.t_flits);
    end
    pairs_sent++;
    encoding_sent[encoding]++;
    count_event(encoding == 0 ? PLAIN_PAIRS : ENCODED_PAIRS + encoding, t_ready, record.t_shown, !orphan);
    writes.delete(serial);
  endfunction

  function automatic void write_access(logic [31:0] address, access_t data, logic [7:0] flag);
    logic [30:0] pair = address[31:1];
    bit half = address[0];
    bit orphan = 0;
    int serial;
    int encoding;
    bit [7:0] allowed;
    longint t_ready;
    write_t record;
    stored_t previous;

    previous = stored_at(address);
    memory[address] = '{data: data, flag: flag};
    if (pending_writes.exists(pair) && pending_writes[pair].size() != 0) begin
      serial = pending_writes[pair][0];
    end else if (orphan_writes.exists(pair) && orphan_writes[pair].size() != 0) begin
      serial = orphan_writes[pair][0];
      orphan = 1;
    end else begin
      fail($sformatf("write access to %h, flag %h, for a pair with no write outstanding", address, flag));
      return;
    end
    record = writes[serial];
    if (record.t_request < 0 || record.t_flits < 0)
      fail($sformatf("write access to %h before its request and four flits were taken", address));

    // second plain half
    if (half1_due.exists(pair) && half1_due[pair]) begin
      if (!half)
        fail($sformatf("pair %h: half 0 access where half 1 of a plain pair is due%s", pair,
                       previous.data == data && previous.flag == flag ? " (the half 0 taken before, sent again)" : ""));
      if (flag != 0)
        fail($sformatf("pair %h: plain half 1 with flag %h", pair, flag));
      if (data != record.data[1023:512])
        fail($sformatf("pair %h: plain half 1 data %h, expected %h", pair, data, record.data[1023:512]));
      half1_due[pair] = 0;
      complete_write(serial, 0, orphan);
      return;
    end

    // first or only access
    writes[serial].t_shown = wr_shown_cycle;
    record.t_shown = wr_shown_cycle;
    if (!orphan && measure_latency && record.t_request <= record.t_flits) begin
      longint latency = wr_shown_cycle - record.t_flits;
      if (latency > write_latency_max)
        write_latency_max = latency;
    end
    if (half)
      fail($sformatf("pair %h: half 1 access before its half 0", pair));
    if (flag[7:4] != 0)
      fail($sformatf("pair %h: flag %h has bits 7:4 set", pair, flag));
    encoding = int'(flag[3:0]);
    t_ready = record.t_request > record.t_flits ? record.t_request : record.t_flits;
    allowed = allowed_encodings(record.data, t_ready, wr_shown_cycle);
    if (encoding > 6) begin
      fail($sformatf("pair %h: undefined encoding %0d in the flag", pair, encoding));
      return;
    end
    if (!allowed[encoding])
      fail($sformatf("pair %h sent as %s, where the smallest enabled fitting encoding is %s (allowed set %b)",
                     pair, encoding_name(encoding), encoding_name(choose(record.data, control_value, enable_value)),
                     allowed));
    if (encoding == 0) begin
      if (data != record.data[511:0])
        fail($sformatf("pair %h: plain half 0 data %h, expected %h", pair, data, record.data[511:0]));
      half1_due[pair] = 1;
      return;
    end
    if (data != pack(record.data, encoding))
      fail($sformatf("pair %h: %s access %h, expected %h", pair, encoding_name(encoding), data,
                     pack(record.data, encoding)));
    if (unpack(data, encoding) != record.data)
      fail($sformatf("pair %h: %s access decodes to %h, written %h", pair, encoding_name(encoding),
                     unpack(data, encoding), record.data));
    complete_write(serial, encoding, orphan);
  endfunction

  // SCHEDULER READS
  function automatic void schedule_return(logic [31:0] address, logic [5:0] id, longint accept);
    stored_t stored = stored_at(address);
    longint earliest = accept + delay_min;
    longint latest = accept + delay_max;
    longint slot;
    bit placed = 0;
    if (hold_return && address == hold_address)
      return;
    if (last_return_slot.exists(address) && last_return_slot[address] >= earliest)
      earliest = last_return_slot[address] + 1;
    if (latest < earliest)
      latest = earliest;
    slot = earliest + random_range(0, int'(latest - earliest));
    for (longint s = slot; s <= latest && !placed; s++)
      if (!return_slots.exists(s)) begin
        slot = s;
        placed = 1;
      end
    for (longint s = slot; s >= earliest && !placed; s--)
      if (!return_slots.exists(s)) begin
        slot = s;
        placed = 1;
      end
    for (longint s = latest + 1; !placed; s++)
      if (!return_slots.exists(s)) begin
        slot = s;
        placed = 1;
      end
    if (slot - accept > round_trip_limit)
      slow_returns++;
    return_slots[slot] = '{id: id, data: stored.data, flag: stored.flag, address: address};
    last_return_slot[address] = slot;
  endfunction

  function automatic bit in_mc_reset_span();
    return reset_assert[MC] > 0 && cycle > reset_assert[MC] &&
           (reset_release[MC] == NEVER || cycle <= reset_release[MC] + 5);
  endfunction

  function automatic void read_command(logic [31:0] address, logic [5:0] id);
    bit half = address[0];
    bit reissue = 0;
    bit orphan_half1 = half && id_state[id] == ID_WAIT1 && id_after_mc_reset[id];
    if (id >= DEPTH)
      fail($sformatf("read command id %0d is not below ADDRESS_MATCH_DEPTH", id));
    case (id_state[id])
      ID_IDLE:
        if (half)
          fail($sformatf("half 1 command %h with id %0d, whose half 0 has not returned plain", address, id));
      ID_WAIT1:
        if (!half && !id_after_mc_reset[id])
          fail($sformatf("half 0 command %h with id %0d, whose half 1 is due", address, id));
        else if (half && address != {id_address[id][31:1], 1'b1})
          fail($sformatf("half 1 command %h with id %0d, which fetched %h", address, id, id_address[id]));
      ID_HALF0, ID_HALF1:
        fail($sformatf("command %h reuses id %0d while its data is outstanding", address, id));
      ID_FORGOT0, ID_FORGOT1: begin
        if (address != id_address[id])
          fail($sformatf("command %h with id %0d after rst_dfi_n, where %h must be issued again", address, id,
                         id_address[id]));
        reissue = 1;
        forgotten_commands--;
      end
      default: ;
    endcase
    id_state[id] = half ? ID_HALF1 : ID_HALF0;
    id_address[id] = address;
    last_command_cycle = cycle;
    last_command_address = address;
    // A command that the clk_dfi side held through rst_mc_n belongs to a dropped read.
    // A half-1 command for an id whose read rst_mc_n dropped is the dropped read's, sent from the skid.
    id_after_mc_reset[id] = in_mc_reset_span() || (held_valid && address == held_address && id == held_id) ||
                            orphan_half1;
    if (held_valid && address == held_address && id == held_id)
      held_valid = 0;
    else if (!id_after_mc_reset[id] && !half && dropped_pairs.exists(address[31:1])) begin
      id_after_mc_reset[id] = 1;
      late_orphans++;
    end
    id_reissued[id] = reissue;
    if (half && !reissue)
      half1_taken(id);
    scheduler_outstanding++;
    if (half) begin
      second_fetches++;
      count_event(SECOND_FETCHES, cycle, cycle);
    end else if (!reissue) begin
      fetches++;
      fetches_since_clear++;
    end
    schedule_return(address, id, dfi_count);
  endfunction

  function automatic void deliver_return(logic [5:0] id, logic [7:0] flag);
    if (id_state[id] != ID_HALF0 && id_state[id] != ID_HALF1) begin
      if (!spurious_ok)
        fail($sformatf("scheduler model returned id %0d, which has no command", id));
      return;
    end
    scheduler_outstanding--;
    if (rst_mc_n && rst_dfi_n && !id_after_mc_reset[id])
      mark_ready(id_state[id] == ID_HALF0 && flag_id(flag) == 0 ? HALF1_PICK : RETURN_PICK, id,
                 id_address[id][31:1]);
    if (id_state[id] == ID_HALF0 && flag_id(flag) == 0 && !id_after_mc_reset[id]) begin
      id_state[id] = ID_WAIT1;
      if (!id_reissued[id])
        id_return_dfi[id] = dfi_count;
      else
        id_return_dfi[id] = -1;
    end else begin
      id_state[id] = ID_IDLE;
    end
  endfunction

  // SCHEDULER PORTS
  function automatic void scheduler_tick();
    bit wr_transfer = p_wr_valid && sch_wr_ready;
    bit cmd_transfer = p_cmd_valid && sch_rd_cmd_ready;
    bit awake;

    // transfers at the clk_dfi edge just passed
    if (trace && wr_transfer)
      $display("trace %0d access %h flag %h", cycle, p_wr_addr, p_wr_flag);
    if (trace && cmd_transfer)
      $display("trace %0d command %h id %0d", cycle, p_cmd_addr, p_cmd_id);
    if (trace && sch_rd_valid)
      $display("trace %0d data id %0d flag %h", cycle, sch_rd_id, sch_rd_flag);
    if (wr_transfer)
      write_access(p_wr_addr, p_wr_data, p_wr_flag);
    if (wr_transfer && wr_budget > 0)
      wr_budget--;
    if (cmd_transfer)
      read_command(p_cmd_addr, p_cmd_id);
    if (sch_rd_valid && !spurious_ok && !spurious_driven)
      deliver_return(sch_rd_id, sch_rd_flag);
    if (return_slots.exists(dfi_count))
      return_slots.delete(dfi_count);

    // rule on valid and payload
    if (checks_on && !in_window(DFI, dfi_count - 1, 1)) begin
      if (p_wr_valid && !wr_transfer &&
          (!sch_wr_valid || sch_wr_addr != p_wr_addr || sch_wr_data != p_wr_data || sch_wr_flag != p_wr_flag))
        fail("sch_wr_valid dropped or payload changed while sch_wr_ready was low");
      if (p_cmd_valid && !cmd_transfer &&
          (!sch_rd_cmd_valid || sch_rd_cmd_addr != p_cmd_addr || sch_rd_cmd_id != p_cmd_id))
        fail("sch_rd_cmd_valid dropped or payload changed while sch_rd_cmd_ready was low");
    end

    if (trace && sch_rd_cmd_valid && (!p_cmd_valid || cmd_transfer))
      $display("trace %0d command shown %h id %0d", cycle, sch_rd_cmd_addr, sch_rd_cmd_id);

    // command that the port holds through a channel reset
    if (in_mc_reset_span() && sch_rd_cmd_valid) begin
      held_valid = 1;
      held_address = sch_rd_cmd_addr;
      held_id = sch_rd_cmd_id;
    end

    // new contents of the ports
    if (sch_wr_valid && (!p_wr_valid || wr_transfer))
      wr_shown_cycle = cycle;
    if (sch_rd_cmd_valid && (!p_cmd_valid || cmd_transfer)) begin
      cmd_shown_dfi = dfi_count;
      if (sch_rd_cmd_addr[0] && id_state[sch_rd_cmd_id] == ID_WAIT1 && id_return_dfi[sch_rd_cmd_id] >= 0) begin
        if (measure_latency && dfi_count - id_return_dfi[sch_rd_cmd_id] > second_fetch_max)
          second_fetch_max = dfi_count - id_return_dfi[sch_rd_cmd_id];
        id_return_dfi[sch_rd_cmd_id] = -1;
      end
    end

    // inputs for the next clk_dfi edge
    if (dfi_count == scheduler_reset_due)
      scheduler_reset();
    awake = rst_dfi_n || dfi_count < scheduler_reset_due;
    sch_wr_ready = awake && (wr_budget >= 0 ? wr_budget > 0 : ready_next(wr_mode, wr_count));
    sch_rd_cmd_ready = awake && ready_next(cmd_mode, cmd_count);
    if (!spurious_ok) begin
      int idle_id = chance(50) ? random_range(0, 7) : random_range(0, DEPTH - 1);
      spurious_driven = 0;
      if (rst_dfi_n && return_slots.exists(dfi_count + 1)) begin
        return_t item = return_slots[dfi_count + 1];
        sch_rd_valid = 1;
        sch_rd_id = item.id;
        sch_rd_data = item.data;
        sch_rd_flag = item.flag;
      end else if (rst_dfi_n && chance(spurious_rate) && id_state[idle_id] == ID_IDLE &&
                   !(sch_rd_cmd_valid && sch_rd_cmd_id == idle_id)) begin
        // Data for an id that has no command outstanding, which the block must drop.
        spurious_driven = 1;
        spurious_sent++;
        sch_rd_valid = 1;
        sch_rd_id = 6'(idle_id);
        sch_rd_flag = random32() & 8'h0F;
        sch_rd_data = random_access();
      end else begin
        sch_rd_valid = 0;
        sch_rd_id = random32() & 6'h3F;
        sch_rd_flag = random32() & 8'hFF;
        sch_rd_data = random_access();
      end
    end
  endfunction

  function automatic void scheduler_reset();
    held_valid = 0;
    sch_wr_ready = 0;
    sch_rd_cmd_ready = 0;
    sch_rd_valid = 0;
    return_slots.delete();
    last_return_slot.delete();
    for (int id = 0; id < 64; id++)
      if (id_state[id] == ID_HALF0 || id_state[id] == ID_HALF1) begin
        id_state[id] = id_state[id] == ID_HALF0 ? ID_FORGOT0 : ID_FORGOT1;
        scheduler_outstanding--;
        forgotten_commands++;
      end
  endfunction

  // REGISTER PORT
  function automatic void check_counter(int counter, logic [31:0] value, longint t_request, longint t_ack);
    longint lower = 0;
    longint upper = 0;
    for (int i = 0; i < events[counter].size(); i++) begin
      event_t item = events[counter][i];
      if (item.certain && item.early > clear_end && item.late + 12 <= t_request)
        lower++;
      if (item.late + 12 >= clear_start && item.early <= t_ack)
        upper++;
    end
    if (counter >= PLAIN_PAIRS)
      upper += pending_write_count + orphan_count + orphan_slack;
    if (counter == FORWARDED_READS) begin
      upper = reads_since_clear;
      if (forward_exact && quiet_now()) begin
        lower = reads_since_clear - fetches_since_clear;
        upper = lower;
      end
    end
    if (value < lower || value > upper)
      fail($sformatf("counter at %h reads %0d, expected %0d to %0d", REG_COUNTERS + 4 * counter, value, lower,
                     upper));
  endfunction

  function automatic void check_register(logic [15:0] address, logic [31:0] value, longint t_request, longint t_ack);
    logic [31:0] expected;
    if (address >= REG_COUNTERS && address <= REG_COUNTERS + 4 * (COUNTERS - 1) && address[1:0] == 0) begin
      check_counter((address - REG_COUNTERS) / 4, value, t_request, t_ack);
      return;
    end
    case (address)
      REG_CONTROL: expected = control_value & 32'h1;
      REG_ENABLE: expected = enable_value & ENABLE_MASK;
      REG_STATUS: begin
        if (t_request < status_sure_after) begin
          if (value[31:1] != 0)
            fail($sformatf("STATUS reads %h", value));
          return;
        end
        expected = 32'(status_value);
      end
      REG_ID: expected = ID_VALUE;
      default: expected = 0;
    endcase
    if (value != expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endfunction

  function automatic void add_setting(longint start, longint definite);
    settings.push_back('{control: control_value, enables: enable_value, start: start, definite: definite});
  endfunction

  function automatic void register_done(reg_op_t op, logic [31:0] value, longint t_request, longint t_ack);
    if (!op.write) begin
      check_register(op.address, value, t_request, t_ack);
      reg_results[op.id] = value;
      return;
    end
    if (value != 0)
      fail($sformatf("reg_rdata is %h in the ack of a write", value));
    reg_results[op.id] = 0;
    case (op.address)
      REG_CONTROL: begin
        control_value = op.data & 32'h1;
        add_setting(t_request, t_ack + 12);
        if (op.data[1]) begin
          bit quiet = quiet_now();
          clear_start = t_request;
          clear_end = t_ack + 4;
          reads_since_clear = 0;
          fetches_since_clear = 0;
          orphan_slack = 0;
          forward_exact = quiet;
        end
      end
      REG_ENABLE: begin
        enable_value = op.data & ENABLE_MASK;
        add_setting(t_request, t_ack + 12);
      end
      REG_STATUS:
        if (op.data[0]) begin
          status_value = 0;
          status_sure_after = t_ack + 1;
        end
      default: ;
    endcase
  endfunction

  // The fields are random while reg_req is low, half of the time a write or read of a mapped register,
  // which the block must ignore. The choice of a mapped address draws from its own generator, so that the
  // other random draws of every run stay as they were.
  logic [31:0] idle_state = 32'h2545_F491;

  function automatic logic [31:0] idle_random();
    idle_state ^= idle_state << 13;
    idle_state ^= idle_state >> 17;
    idle_state ^= idle_state << 5;
    return idle_state;
  endfunction

  function automatic void register_idle_fields();
    reg_write = random32() & 1;
    reg_addr = random32() & 16'hFFFF;
    reg_wdata = random32();
    if (idle_random() % 2 == 0)
      reg_addr = REG_CONTROL + 16'(4 * (idle_random() % (4 + COUNTERS)));
  endfunction

  function automatic void register_tick();
    bit ack = reg_ack;
    if (checks_on && !in_window(CFG, cfg_count, 0)) begin
      if (ack && reg_state == REG_IDLE)
        fail("reg_ack without a request");
      if (ack && reg_state == REG_DROP)
        fail("reg_ack high for more than one clk_cfg cycle");
    end
    case (reg_state)
      REG_IDLE: begin
        if (reg_gap > 0)
          reg_gap--;
        else if (reg_queue.size() != 0 && rst_cfg_n) begin
          reg_current = reg_queue.pop_front();
          reg_req = 1;
          reg_write = reg_current.write;
          reg_addr = reg_current.address;
          reg_wdata = reg_current.data;
          reg_state = REG_WAIT;
          reg_wait = 0;
          reg_request_cycle = cycle;
        end
        if (!reg_req)
          register_idle_fields();
      end
      REG_WAIT: begin
        if (ack) begin
          register_done(reg_current, reg_rdata, reg_request_cycle, cycle);
          reg_state = REG_DROP;
        end else if (++reg_wait > 64) begin
          fail($sformatf("no reg_ack within 64 clk_cfg cycles for register %h", reg_current.address));
          reg_results[reg_current.id] = 32'hDEAD_DEAD;
          reg_req = 0;
          reg_state = REG_IDLE;
        end
      end
      default: begin
        reg_req = 0;
        reg_state = REG_IDLE;
        reg_gap = random_range(0, 2);
        register_idle_fields();
      end
    endcase
  endfunction

  // PHASES, RESET WINDOWS AND STABILITY
  // Window 0 is the span of cycles in which readies and acks must be low (from E4 to E5' of the
  // interface), window 1 the span in which a reset may break the rule on valid and payload. Cycle
  // m is the one after clock edge m, and the reset changed after edge reset_assert.
  function automatic bit in_window(int domain, longint index, int kind);
    longint first = reset_assert[domain] + (kind == 0 ? 4 : 1);
    longint last = reset_release[domain] == NEVER ? NEVER : reset_release[domain] + 4;
    return index >= first && index <= last;
  endfunction

  function automatic void phase_check(int domain, longint index, logic value, logic previous, string name);
    longint assert_edge = reset_assert[domain];
    longint release_edge = reset_release[domain];
    bit zero_window = index >= assert_edge + 5 && (release_edge == NEVER || index <= release_edge + 4);
    bit free_window = index >= assert_edge + 1 && index <= assert_edge + 4;
    if (zero_window) begin
      if (value !== 0)
        fail($sformatf("%s is %b in reset, expected 0", name, value));
    end else if (!free_window && value === previous) begin
      fail($sformatf("%s did not toggle at its clock edge", name));
    end
  endfunction

  function automatic void monitor_tick();
    if (checks_on) begin
      // readies, acks and valids in reset
      if (in_window(MC, cycle, 0) && (host_req_ready || host_wdata_ready))
        fail($sformatf("host_req_ready %b host_wdata_ready %b in cycle %0d of rst_mc_n (asserted after cycle %0d, released after %0d)",
                       host_req_ready, host_wdata_ready, cycle, reset_assert[MC], reset_release[MC]));
      if (in_window(MC, cycle, 0) && cycle >= reset_assert[MC] + 6 && host_rdata_valid)
        fail($sformatf("host_rdata_valid high in cycle %0d of rst_mc_n (asserted after cycle %0d, released after %0d)",
                       cycle, reset_assert[MC], reset_release[MC]));
      if (at_dfi && in_window(DFI, dfi_count, 0) && (sch_wr_valid || sch_rd_cmd_valid))
        fail($sformatf("sch_wr_valid %b sch_rd_cmd_valid %b in clk_dfi cycle %0d of rst_dfi_n (asserted after %0d, released after %0d)",
                       sch_wr_valid, sch_rd_cmd_valid, dfi_count, reset_assert[DFI], reset_release[DFI]));
      if (at_cfg && in_window(CFG, cfg_count, 0) && reg_ack)
        fail($sformatf("reg_ack high in clk_cfg cycle %0d of rst_cfg_n (asserted after %0d, released after %0d)", cfg_count,
                       reset_assert[CFG], reset_release[CFG]));

      // clk_dfi and clk_cfg outputs change only at their own edges
      if (!at_dfi && (sch_wr_valid !== p_wr_valid || sch_wr_addr !== p_wr_addr || sch_wr_data !== p_wr_data ||
                      sch_wr_flag !== p_wr_flag || sch_rd_cmd_valid !== p_cmd_valid ||
                      sch_rd_cmd_addr !== p_cmd_addr || sch_rd_cmd_id !== p_cmd_id || sch_dfi_phase !== p_dfi_phase))
        fail("a clk_dfi output changed between clk_dfi edges of the divider model");
      if (!at_cfg && (reg_ack !== p_ack || reg_rdata !== p_reg_rdata || reg_cfg_phase !== p_cfg_phase))
        fail("a clk_cfg output changed between clk_cfg edges of the divider model");

      // phase outputs and the shortest clock cycles
      if (at_dfi) begin
        phase_check(DFI, dfi_count, sch_dfi_phase, dfi_phase_cycle, "sch_dfi_phase");
        dfi_phase_cycle = sch_dfi_phase;
      end
      if (at_cfg) begin
        phase_check(CFG, cfg_count, reg_cfg_phase, cfg_phase_cycle, "reg_cfg_phase");
        cfg_phase_cycle = reg_cfg_phase;
      end
    end
    if (reg_cfg_phase !== p_cfg_phase) begin
      if (checks_on && cycle - cfg_phase_change < 4 && cycle > short_cfg_until)
        fail($sformatf("clk_cfg cycle of %0d clk_mc periods", cycle - cfg_phase_change));
      cfg_phase_change = cycle;
    end
    if (sch_dfi_phase !== p_dfi_phase) begin
      if (checks_on && cycle - dfi_phase_change < 2)
        fail($sformatf("clk_dfi cycle of %0d clk_mc periods", cycle - dfi_phase_change));
      dfi_phase_change = cycle;
    end

    p_req_ready = host_req_ready;
    p_wdata_ready = host_wdata_ready;
    p_rdata_valid = host_rdata_valid;
    p_rdata = host_rdata;
    p_rdata_tag = host_rdata_tag;
    p_wr_valid = sch_wr_valid;
    p_wr_addr = sch_wr_addr;
    p_wr_data = sch_wr_data;
    p_wr_flag = sch_wr_flag;
    p_cmd_valid = sch_rd_cmd_valid;
    p_cmd_addr = sch_rd_cmd_addr;
    p_cmd_id = sch_rd_cmd_id;
    p_dfi_phase = sch_dfi_phase;
    p_ack = reg_ack;
    p_reg_rdata = reg_rdata;
    p_cfg_phase = reg_cfg_phase;
  endfunction

  // TICK
  // Every bench process acts at the falling edge of clk_mc, so each input is stable around the
  // rising edges of clk_mc and of the divided clocks. Transfers are resolved one tick later, from
  // the outputs seen before the edge and the inputs as the edge saw them.
  always @(negedge clk_mc) begin
    if (running) begin
      cycle++;
      divider_step();
      host_tick();
      if (at_dfi)
        scheduler_tick();
      if (at_cfg)
        register_tick();
      monitor_tick();
    end
    ->tick_done;
  end

  // DIV_SYNC ERRORS
  function automatic void div_sync_out_of_phase(longint start);
    if (dfi_out_of_reset()) begin
      status_value = 1;
      status_sure_after = start + 48;
    end else if (rst_dfi_n) begin
      status_sure_after = NEVER;
      note("out-of-phase div_sync close to the end of rst_dfi_n; STATUS left unchecked");
    end
  endfunction

  // QUIET
  function automatic bit quiet_now();
    return request_queue.size() == 0 && !host_req_valid && flit_queue.size() == 0 && !host_wdata_valid &&
           outstanding_reads == 0 && !return_active && pending_write_count == 0 && scheduler_outstanding == 0 &&
           forgotten_commands == 0 && return_slots.num() == 0 && !sch_wr_valid && !sch_rd_cmd_valid &&
           !host_rdata_valid;
  endfunction

  `include "lpc_tb_tests.svh"

endmodule
