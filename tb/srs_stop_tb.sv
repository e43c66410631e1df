module srs_stop_tb;
  import srs_stop_tb_pkg::*;

  // clocks and straps
  real period_ns;
  real core_high;
  real core_low;
  real cfg_high;
  real cfg_low;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic [3:0] stop_id;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // ring
  logic [71:0] ring_cw_slot_in;
  logic [71:0] ring_ccw_slot_in;
  logic [31:0] ring_cw_notify_in;
  logic [31:0] ring_ccw_notify_in;
  wire [71:0] ring_cw_slot_out;
  wire [71:0] ring_ccw_slot_out;
  wire [31:0] ring_cw_notify_out;
  wire [31:0] ring_ccw_notify_out;

  // cluster ports
  wire cluster_snoop0_valid;
  wire cluster_snoop1_valid;
  wire cluster_snoop2_valid;
  wire cluster_snoop3_valid;
  logic cluster_snoop0_ready;
  logic cluster_snoop1_ready;
  logic cluster_snoop2_ready;
  logic cluster_snoop3_ready;
  wire [63:0] cluster_snoop0_data;
  wire [63:0] cluster_snoop1_data;
  wire [63:0] cluster_snoop2_data;
  wire [63:0] cluster_snoop3_data;
  logic cluster_inject_valid;
  wire cluster_inject_ready;
  logic [63:0] cluster_inject_data;
  logic cluster_evict_valid;
  wire cluster_evict_ready;
  logic [39:0] cluster_evict_data;
  wire cluster_decision_valid;
  logic cluster_decision_ready;
  wire [15:0] cluster_decision_data;

  // register ring
  logic [7:0] reg_ring_in;
  logic reg_ring_in_valid;
  wire [7:0] reg_ring_out;
  wire reg_ring_out_valid;

  srs_stop dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .stop_id(stop_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_cw_slot_in(ring_cw_slot_in),
    .ring_cw_slot_out(ring_cw_slot_out),
    .ring_ccw_slot_in(ring_ccw_slot_in),
    .ring_ccw_slot_out(ring_ccw_slot_out),
    .ring_cw_notify_in(ring_cw_notify_in),
    .ring_cw_notify_out(ring_cw_notify_out),
    .ring_ccw_notify_in(ring_ccw_notify_in),
    .ring_ccw_notify_out(ring_ccw_notify_out),
    .cluster_snoop0_valid(cluster_snoop0_valid),
    .cluster_snoop0_ready(cluster_snoop0_ready),
    .cluster_snoop0_data(cluster_snoop0_data),
    .cluster_snoop1_valid(cluster_snoop1_valid),
    .cluster_snoop1_ready(cluster_snoop1_ready),
    .cluster_snoop1_data(cluster_snoop1_data),
    .cluster_snoop2_valid(cluster_snoop2_valid),
    .cluster_snoop2_ready(cluster_snoop2_ready),
    .cluster_snoop2_data(cluster_snoop2_data),
    .cluster_snoop3_valid(cluster_snoop3_valid),
    .cluster_snoop3_ready(cluster_snoop3_ready),
    .cluster_snoop3_data(cluster_snoop3_data),
    .cluster_inject_valid(cluster_inject_valid),
    .cluster_inject_ready(cluster_inject_ready),
    .cluster_inject_data(cluster_inject_data),
    .cluster_evict_valid(cluster_evict_valid),
    .cluster_evict_ready(cluster_evict_ready),
    .cluster_evict_data(cluster_evict_data),
    .cluster_decision_valid(cluster_decision_valid),
    .cluster_decision_ready(cluster_decision_ready),
    .cluster_decision_data(cluster_decision_data),
    .reg_ring_in(reg_ring_in),
    .reg_ring_in_valid(reg_ring_in_valid),
    .reg_ring_out(reg_ring_out),
    .reg_ring_out_valid(reg_ring_out_valid)
  );

  // run control and failures
  string test_name;
  int seed;
  int errors;
  int shown;
  string first_failure;
  tb_random random;
  filter_model model;
  int S;
  bit finished;
  bit trace;

  int now;
  int cfg_now;

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_failure = message;
    if (errors <= shown)
      $display("ERROR core cycle %0d cfg cycle %0d: %s", now, cfg_now, message);
  endfunction

  // core domain state
  int now_window;
  int now_k;
  bit now_running;
  logic [3:0] core_history;
  int window_zero;
  bit core_port;
  int init_seen;
  int evict_init_seen;
  bit model_init;

  // model of the ring registers, index = stop
  logic [71:0] cw_slot[STOPS];
  logic [71:0] ccw_slot[STOPS];
  logic [31:0] cw_note[STOPS];
  logic [31:0] ccw_note[STOPS];
  logic [71:0] cw_slot_next[STOPS];
  logic [71:0] ccw_slot_next[STOPS];
  logic [31:0] cw_note_next[STOPS];
  logic [31:0] ccw_note_next[STOPS];

  // per-stop injection state (the own entries of the stop under test mirror what it did)
  int stop_queue[STOPS][$];
  int stop_count[STOPS];
  int stop_own[STOPS];
  bit stop_reserve[STOPS];
  bit stop_own_hold[STOPS];
  bit stop_own_reserve[STOPS];
  bit stop_hold_knob[STOPS];
  bit stop_held[STOPS];
  bit stop_first_only[STOPS];
  int stop_head_since[STOPS];
  int injected[STOPS][$];
  int longest_wait;
  int longest_stop;
  int longest_at;

  // snoop records
  typedef struct {
    logic [63:0] data;
    int src;
    int window;
    int inject_cycle;
    int accept_cycle;
    int entry;
    int close_cycle;
    int position;
    int victims;
    bit counted;
  } snoop_t;
  snoop_t snoops[int];
  int next_uid;
  logic [15:0] next_txid;

  // stop under test: inject port and queue mirror
  int inject_feed[$];
  int dut_queue[$];
  bit inject_accepted;
  bit dut_may;
  bit dut_must;
  bit dut_reserve;
  bit dut_own_hold;
  bit dut_own_reserve;
  bit close_in_hold;
  bit close_in_reserve;
  bit own_hold_seen;
  bit own_hold_allowed;
  logic [71:0] last_cw_in;
  logic [71:0] last_ccw_in;
  logic [31:0] last_cw_note_in;
  logic [31:0] last_ccw_note_in;
  int last_k;
  int last_window;
  bit last_running;

  // evictions
  typedef struct {
    logic [36:0] line;
    int core;
    bit mark;
    int accepted;
  } eviction_t;
  eviction_t evict_feed[$];
  eviction_t evict_pending[$];
  int evict_accept_times[$];
  typedef struct {
    logic [36:0] line;
    int core;
    int due;
    int since;
  } ack_t;
  ack_t ack_wait[$];
  int ack_min;
  int ack_max;
  bit ack_blocked[CORES];
  int source_count = STOPS;
  int bank_count = BANKS;
  int victim_count = VICTIMS;
  int set_feed[2048];
  int set_quiet_from[2048];
  int set_outstanding[2048];
  int line_feed[logic [36:0]];
  int line_quiet_from[logic [36:0]];
  int line_outstanding[logic [36:0]];
  bit case_place[2048];

  // scoreboard
  int order_queue[$];
  typedef struct {
    logic [7:0] field;
    int uid;
  } decision_t;
  decision_t decision_expected[$];
  logic [7:0] decision_seen[$];
  int decision_seen_transfer[$];
  int decision_seen_lane[$];
  int decision_seen_time[$];
  bit decision_seen_on_time[$];
  bit decision_clean;

  // pair rules: the transfer before, occupancy of every source's reorder buffer, recent eviction reports
  int pair_transfer;
  int pair_time;
  bit pair_on_time;
  logic [BANKS-1:0] pair_hold2;
  int before_time;
  bit before_on_time;
  logic [BANKS-1:0] before_hold2;
  int source_live[STOPS];
  bit source_deep[STOPS];
  int evict_bank_time[BANKS];
  int pairs_formed;
  int alone_explained;
  int alone_unjudged;
  logic [63:0] forward_expected[CORES][$];
  logic [63:0] forward_seen[CORES][$];
  // transfer cycle of every forward while forward_times_on is set
  bit forward_times_on;
  int forward_time[CORES][logic [63:0]];
  int transfers;
  logic [7:0] seen_field[int];
  int seen_transfer[int];
  int seen_lane[int];
  int seen_time[int];
  bit seen_on_time[int];
  int seen_entry[int];
  logic [7:0] predicted_field[int];
  int last_lane_uid;
  int last_lane_transfer;
  longint expect_snoops;
  longint expect_forwards;
  longint expect_parity;
  longint expect_hold_windows;
  bit counting;
  int measure_start;
  int measure_end;
  longint measured;
  int latency_close;
  int latency_max;
  int latency_samples;
  bit decision_valid_before;

  // SINGLE_PICK as the bench knows it: no pair is judged while it may act, and lane 1 must stay
  // empty from single_pick_strict_from while single_pick_strict is set
  localparam int SINGLE_PICK_SETTLE = 40;
  bit single_pick_on;
  int single_pick_off_at;
  bit single_pick_strict;
  int single_pick_strict_from;
  int single_pick_skipped;
  int single_pick_checked;

  // port drive and policies
  bit drive_inject_valid;
  logic [63:0] drive_inject_data;
  bit drive_evict_valid;
  logic [39:0] drive_evict_data;
  bit drive_snoop_ready[CORES];
  bit drive_decision_ready;
  int core_ready_percent[CORES];
  int core_ready_low_until[CORES];
  int core_ready_low_from[CORES];
  int decision_ready_percent;
  bit previous_snoop_valid[CORES];
  bit previous_snoop_ready[CORES];
  logic [63:0] previous_snoop_data[CORES];
  bit previous_decision_valid;
  bit previous_decision_ready;
  logic [15:0] previous_decision_data;

  // traffic generation
  localparam int MODE_OFF = 0;
  localparam int MODE_SPREAD = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SCHEDULE = 3;
  localparam int MODE_TRICKLE = 4;
  int gen_mode;
  int gen_rate;
  int gen_hit;
  int gen_owned;
  int gen_write_hit;
  int gen_local;
  int gen_corrupt;
  int gen_odd;
  int gen_queue_limit;
  int gen_pool_sets;
  int gen_pool_tags;
  bit gen_sequential;
  bit gen_hold2_only;
  bit gen_read_once;
  int gen_local_core;
  int gen_bank;
  logic [36:0] gen_next_line;
  int evict_rate;
  int schedule[STOPS][$];
  int pattern_cores[2];
  logic [36:0] owned_lines[BANKS][CORES][$];
  logic [36:0] pool_base;
  logic [36:0] known_lines[BANKS][$];

  // cfg domain state
  logic [3:0] cfg_history;
  bit cfg_port;
  typedef struct {
    logic [7:0] header;
    logic [7:0] address;
    logic [7:0] data;
    int id;
    bit after_reset;
  } packet_t;
  packet_t packet_queue[$];
  packet_t sending;
  int send_index;
  typedef struct {
    int cycle;
    logic [7:0] data;
    bit capture;
    bit last;
    int id;
  } flit_t;
  flit_t flit_expected[$];
  logic [7:0] answer[int];
  bit answered[int];
  bit lost[int];
  int next_packet;
  bit drive_ring_valid;
  logic [7:0] drive_ring_data;

  function automatic bit last_cw(int stop, logic [3:0] source);
    return mod16(stop - int'(source)) == 8;
  endfunction

  function automatic bit last_ccw(int stop, logic [3:0] source);
    return mod16(int'(source) - stop) == 7;
  endfunction

  function automatic string describe(logic [63:0] snoop);
    return $sformatf("%h(op %0d core %0d stop %0d line %h)", snoop, snoop[40:37], snoop[46:45], snoop[44:41], snoop[36:0]);
  endfunction

  function automatic logic [63:0] back_invalidate(logic [36:0] line);
    return make_snoop(16'h0, 2'd0, S[3:0], BACK_INVALIDATE, line, 1'b0);
  endfunction

  function automatic bit is_back_invalidate(logic [63:0] snoop);
    return snoop[40:37] == BACK_INVALIDATE && snoop[62:47] == 0 && snoop[44:41] == S[3:0] && snoop[46:45] == 0;
  endfunction

  // generation blocks keep every eviction order that the specification leaves free away from the checks
  function automatic bit place_blocked(logic [36:0] line);
    int place;
    place = place_of(line);
    if (set_feed[place] > 0 || now < set_quiet_from[place] || case_place[place])
      return 1'b1;
    if (line_feed.exists(line) && line_feed[line] > 0)
      return 1'b1;
    if (line_quiet_from.exists(line) && now < line_quiet_from[line])
      return 1'b1;
    return 1'b0;
  endfunction

  function automatic int new_snoop(int src, logic [63:0] data);
    snoop_t record;
    int place;
    record.data = data;
    record.src = src;
    record.window = -1;
    record.inject_cycle = -1;
    record.accept_cycle = -1;
    record.entry = -1;
    record.close_cycle = -1;
    record.position = -1;
    record.victims = -1;
    record.counted = 1;
    snoops[next_uid] = record;
    place = place_of(data[36:0]);
    set_outstanding[place]++;
    if (line_outstanding.exists(data[36:0]))
      line_outstanding[data[36:0]]++;
    else
      line_outstanding[data[36:0]] = 1;
    next_uid++;
    return next_uid - 1;
  endfunction

  function automatic void release_counts(int uid);
    logic [36:0] line;
    if (!snoops[uid].counted)
      return;
    snoops[uid].counted = 0;
    line = snoops[uid].data[36:0];
    set_outstanding[place_of(line)]--;
    line_outstanding[line]--;
    if (line_outstanding[line] == 0)
      line_outstanding.delete(line);
  endfunction

  function automatic void retire_snoop(int uid);
    release_counts(uid);
    snoops.delete(uid);
  endfunction

  function automatic void remember_line(logic [36:0] line);
    int b;
    b = bank_of(line);
    known_lines[b].push_back(line);
    if (known_lines[b].size() > 300)
      void'(known_lines[b].pop_front());
  endfunction

  function automatic logic [36:0] random_line(int bank);
    logic [36:0] line;
    logic [63:0] bits;
    int tries;
    tries = 0;
    do begin
      bits = random.next();
      if (gen_pool_sets > 0 && tries < 20) begin
        line = pool_base + 37'(random.below(gen_pool_tags)) * 37'd2048 + 37'(random.below(gen_pool_sets)) * 37'd8;
        line[2:0] = bank[2:0];
      end else
        line = {bits[40:15], bits[7:0], bank[2:0]};
      tries++;
    end while (place_blocked(line) && tries < 60);
    return line;
  endfunction

  function automatic bit pick_known(int bank, int kind, output logic [36:0] line);
    int count;
    count = known_lines[bank].size();
    for (int tries = 0; tries < 6 && count > 0; tries++) begin
      line = known_lines[bank][random.below(count)];
      if (place_blocked(line))
        continue;
      if (kind == 0 && model.holders(line) != 0)
        return 1'b1;
      if (kind == 1 && model.owned(line))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [3:0] remote_opcode();
    int pick;
    pick = random.below(16);
    if (gen_odd > 0 && random.chance(gen_odd, 64))
      return random.chance(1, 3) ? BACK_INVALIDATE : 4'(5 + random.below(10));
    if (gen_hold2_only)
      return pick < 8 ? READ_SHARED : pick < 12 ? READ_UNIQUE : pick < 14 ? UPGRADE : WRITE_UNIQUE;
    return pick < 8 ? READ_SHARED : pick < 11 ? READ_UNIQUE : pick < 12 ? UPGRADE : pick < 14 ? READ_ONCE : WRITE_UNIQUE;
  endfunction

  function automatic logic [3:0] local_opcode();
    int pick;
    pick = random.below(16);
    if (gen_hold2_only)
      return pick < 8 ? READ_SHARED : pick < 14 ? READ_UNIQUE : UPGRADE;
    return pick < 8 ? READ_SHARED : pick < 12 ? READ_UNIQUE : pick < 14 ? UPGRADE : pick < 15 ? READ_ONCE : WRITE_UNIQUE;
  endfunction

  // a read of a line that one core owns alone, forwarded to that core only
  function automatic logic [63:0] pattern_snoop(int src, int bank, int owner);
    logic [36:0] line;
    line = owned_lines[bank][owner][random.below(owned_lines[bank][owner].size())];
    next_txid = next_txid + 16'd1;
    if (src == S)
      return make_snoop(next_txid, 2'(owner + 1), S[3:0], READ_ONCE, line, 1'b0);
    // a READ_SHARED would take the ownership away in revision B
    if (REVISION_B_ON)
      return make_snoop(next_txid, 2'(random.below(CORES)), 4'(src), READ_ONCE, line, 1'b0);
    return make_snoop(next_txid, 2'(random.below(CORES)), 4'(src), random.chance(1, 2) ? READ_SHARED : READ_ONCE, line, 1'b0);
  endfunction

  // one generated snoop for a stop, bank chosen by the caller (-1: any); order place for sequential lines
  function automatic logic [63:0] generate_snoop(int src, int bank, int window = -1, int position = 0);
    logic [36:0] line;
    logic [3:0] opcode;
    logic [1:0] core;
    logic [3:0] requester;
    bit corrupt;
    int b;
    b = gen_bank >= 0 ? gen_bank : bank >= 0 ? bank : random.below(BANKS);
    core = 2'(src == S && gen_local_core >= 0 ? gen_local_core : random.below(CORES));
    requester = 4'(src);
    if (pattern_cores[0] >= 0 && window >= 0)
      return pattern_snoop(src, b, pattern_cores[position % 2]);
    if (src == S) begin
      opcode = local_opcode();
      if (gen_owned > 0 && random.chance(1, 2))
        opcode = READ_UNIQUE;
      if (!(random.chance(gen_hit, 64) && pick_known(b, 0, line)))
        line = random_line(b);
      if (gen_odd > 0 && random.chance(gen_odd, 64))
        requester = 4'(mod16(S + 1 + random.below(15)));
    end else begin
      opcode = remote_opcode();
      if (gen_owned > 0 && random.chance(gen_owned, 64) && pick_known(b, 1, line)) begin
        opcode = random.chance(1, 2) ? READ_SHARED : READ_ONCE;
        // the run needs owned lines, which a READ_SHARED takes away in revision B
        if (REVISION_B_ON && random.chance(3, 4))
          opcode = READ_ONCE;
      end
      else if (gen_write_hit > 0 && random.chance(gen_write_hit, 64) && pick_known(b, 0, line))
        opcode = random.chance(1, 2) ? READ_UNIQUE : WRITE_UNIQUE;
      else if (!(random.chance(gen_hit, 64) && pick_known(b, 0, line)))
        line = random_line(b);
      if (gen_read_once)
        opcode = READ_ONCE;
      if (gen_odd > 0 && random.chance(gen_odd, 128))
        requester = S[3:0];
    end
    if (gen_sequential && window >= 0) begin
      line = gen_next_line + 37'(16 * window + position);
      if (place_blocked(line))
        line = random_line(bank_of(line));
    end
    corrupt = gen_corrupt > 0 && random.chance(gen_corrupt, 64);
    next_txid = next_txid + 16'd1;
    if (next_txid == 0)
      next_txid = 16'd1;
    return make_snoop(next_txid, core, requester, opcode, line, corrupt);
  endfunction

  function automatic int push_stop(int src, logic [63:0] data);
    int uid;
    uid = new_snoop(src, data);
    if (src == S) begin
      inject_feed.push_back(uid);
    end else begin
      if (stop_queue[src].size() == 0)
        stop_head_since[src] = now + 1;
      stop_queue[src].push_back(uid);
    end
    return uid;
  endfunction

  function automatic int waiting(int src);
    return src == S ? inject_feed.size() + dut_queue.size() : stop_queue[src].size();
  endfunction

  // traffic for the window after the current one, called in the last cycle of a window
  function automatic void generate_window();
    int count[STOPS];
    int start;
    int stop;
    if (gen_mode == MODE_OFF || !model_init || !core_port)
      return;
    start = mod16(now_window + 2);
    if (gen_mode == MODE_SPREAD) begin
      for (int i = 0; i < STOPS; i++) begin
        stop = mod16(start + i);
        if (stop != S && waiting(stop) == 0) begin
          void'(push_stop(stop, generate_snoop(stop, i % BANKS, now_window + 1, i)));
        end
      end
      return;
    end
    for (int j = 0; j < STOPS; j++) begin
      count[j] = 0;
      if (j == S)
        continue;
      if (gen_mode == MODE_RANDOM) begin
        if (waiting(j) < gen_queue_limit && random.chance(gen_rate, 64)) begin
          count[j] = 1;
          if (random.chance(gen_rate, 256))
            count[j] = 1 + random.below(3);
        end
      end
      for (int x = 0; x < count[j]; x++)
        void'(push_stop(j, generate_snoop(j, -1)));
    end
  endfunction

  // the local snoop of the stop under test is presented one window ahead
  function automatic void generate_local();
    int start;
    if (gen_mode == MODE_OFF || !model_init || !core_port)
      return;
    if (gen_mode == MODE_SPREAD) begin
      start = mod16(now_window + 2);
      if (waiting(S) == 0) begin
        void'(push_stop(S, generate_snoop(S, mod16(S - start) % BANKS, now_window + 1, mod16(S - start))));
      end
    end else if (gen_mode == MODE_RANDOM) begin
      if (waiting(S) < gen_queue_limit && random.chance(gen_local, 64)) begin
        void'(push_stop(S, generate_snoop(S, -1)));
        if (random.chance(gen_local, 256))
          void'(push_stop(S, generate_snoop(S, -1)));
      end
    end
  endfunction

  // snoops arriving in random cycles, the stop under test always has one waiting
  function automatic void generate_trickle();
    if (gen_mode != MODE_TRICKLE || !model_init || !core_port)
      return;
    for (int j = 0; j < STOPS; j++)
      if (j != S && waiting(j) < gen_queue_limit && random.chance(gen_rate, 1024))
        void'(push_stop(j, generate_snoop(j, -1)));
    if (waiting(S) < 2)
      void'(push_stop(S, generate_snoop(S, -1)));
  endfunction

  // fixed schedule: stop j injects in the cycles schedule[j] (ascending) of every window
  function automatic void generate_schedule();
    int start;
    int position;
    int offset;
    int target_window;
    if (gen_mode != MODE_SCHEDULE || !model_init || !core_port)
      return;
    for (int j = 0; j < STOPS; j++) begin
      offset = j == S ? 1 : 0;
      for (int x = 0; x < schedule[j].size(); x++) begin
        if ((schedule[j][x] + 15 - offset) % 8 != now_k)
          continue;
        target_window = now_window + ((now_k + 1 + offset > 7) ? 1 : 0);
        start = mod16(target_window + 1);
        position = x;
        for (int i = 0; i < STOPS; i++) begin
          if (mod16(start + i) == j)
            break;
          position += schedule[mod16(start + i)].size();
        end
        void'(push_stop(j, generate_snoop(j, position % BANKS, target_window, position)));
      end
    end
  endfunction

  function automatic void generate_evictions();
    int core;
    int b;
    logic [36:0] line;
    logic [3:0] holders;
    if (evict_rate == 0 || !model_init || !core_port || gen_mode == MODE_OFF)
      return;
    if (!random.chance(evict_rate, 64))
      return;
    core = random.below(CORES);
    b = random.below(BANKS);
    for (int tries = 0; tries < 6 && known_lines[b].size() > 0; tries++) begin
      line = known_lines[b][random.below(known_lines[b].size())];
      holders = model.holders(line);
      if (holders[core] && set_outstanding[place_of(line)] == 0 && !place_blocked(line)) begin
        push_eviction(line, core, 1'b0);
        return;
      end
    end
  endfunction

  function automatic void push_eviction(logic [36:0] line, int core, bit mark);
    eviction_t item;
    item.line = line;
    item.core = core;
    item.mark = mark;
    item.accepted = -1;
    evict_feed.push_back(item);
    if (mark) begin
      if (line_feed.exists(line))
        line_feed[line]++;
      else
        line_feed[line] = 1;
    end else
      set_feed[place_of(line)]++;
  endfunction

  function automatic void schedule_acks();
    for (int i = 0; i < ack_wait.size(); i++)
      if (!ack_blocked[ack_wait[i].core] && now >= ack_wait[i].due
          && (!line_outstanding.exists(ack_wait[i].line) || now - ack_wait[i].since > 2000)) begin
        push_eviction(ack_wait[i].line, ack_wait[i].core, 1'b1);
        line_feed[ack_wait[i].line]--;
        ack_wait.delete(i);
        i--;
      end
  endfunction

  // reference model: pending evictions against the next snoop in order
  function automatic void apply_eviction(int index);
    model.evict(evict_pending[index].core, evict_pending[index].line, evict_pending[index].mark);
  endfunction

  // the next snoop in global order against the model; an eviction that may land on either side of it
  // is resolved by the decision seen (observed < 0: not seen yet, the snoop then waits)
  function automatic bit process_next(int at, int observed);
    int uid;
    snoop_t record;
    lookup_t result;
    lookup_t other;
    bank_view_t saved;
    bank_view_t first_view;
    bank_view_t second_view;
    int low;
    int high;
    int forced;
    int ambiguous;
    int count;
    bit eviction_first;
    logic [36:0] line;
    logic [63:0] data;

    uid = order_queue[0];
    record = snoops[uid];
    data = record.data;
    line = data[36:0];
    low = record.close_cycle + 1;
    high = at - 3;
    snoops[uid].victims = victims_live(bank_of(line));

    while (evict_pending.size() > 0 && evict_pending[0].accepted + 48 < low) begin
      apply_eviction(0);
      void'(evict_pending.pop_front());
    end

    // same-line rule of the inject queue
    forced = -1;
    if (record.src == S)
      foreach (evict_pending[i])
        if (evict_pending[i].core == int'(data[46:45]) && evict_pending[i].line == line && evict_pending[i].accepted < record.inject_cycle)
          forced = i;
    for (int i = 0; i <= forced; i++) begin
      apply_eviction(0);
      void'(evict_pending.pop_front());
    end

    ambiguous = -1;
    count = 0;
    if (!(^data))
      foreach (evict_pending[i])
        if (evict_pending[i].accepted <= high && place_of(evict_pending[i].line) == place_of(line)) begin
          ambiguous = i;
          count++;
        end
    if (count > 1)
      fail($sformatf("bench traffic: %0d evictions race snoop %s", count, describe(data)));

    eviction_first = 0;
    if (ambiguous >= 0) begin
      saved = model.view(bank_of(line), set_of(line));
      apply_eviction(ambiguous);
      other = model.lookup(data);
      first_view = model.view(bank_of(line), set_of(line));
      model.restore(bank_of(line), set_of(line), saved);
      result = model.lookup(data);
      apply_eviction(ambiguous);
      second_view = model.view(bank_of(line), set_of(line));
      model.restore(bank_of(line), set_of(line), saved);
      if (other != result || !same_view(first_view, second_view)) begin
        if (observed < 0)
          return 0;
        if (trace)
          $display("TB %0d eviction of %h races %s: decision %h or %h, seen %h", now, evict_pending[ambiguous].line,
                   describe(data), other.field, result.field, 8'(observed));
        if (other.field == 8'(observed) && result.field != 8'(observed))
          eviction_first = 1;
        else if (other.field == 8'(observed))
          fail($sformatf("bench traffic: eviction of %h races snoop %s with one decision", evict_pending[ambiguous].line, describe(data)));
      end
    end
    if (eviction_first)
      for (int i = 0; i <= ambiguous; i++) begin
        apply_eviction(0);
        void'(evict_pending.pop_front());
      end
    void'(order_queue.pop_front());
    result = model.lookup(data);
    if (model.fault != "") begin
      fail({"reference model: ", model.fault});
      model.fault = "";
    end

    decision_expected.push_back('{field: result.field, uid: uid});
    if (case_place[place_of(line)])
      predicted_field[uid] = result.field;
    for (int q = 0; q < CORES; q++) begin
      if (result.mask[q])
        forward_expected[q].push_back(data);
      if (result.victim && result.victim_presence[q])
        forward_expected[q].push_back(back_invalidate(result.victim_line));
    end
    if (counting) begin
      expect_snoops++;
      if (result.mask != 0)
        expect_forwards++;
      if (result.parity_error)
        expect_parity++;
    end
    if (!result.parity_error && data[44:41] == S[3:0] && data[40:37] <= UPGRADE)
      remember_line(line);
    release_counts(uid);
    return 1;
  endfunction

  function automatic int victims_live(int bank);
    int live;
    live = 0;
    for (int v = 0; v < VICTIMS; v++)
      if (model.victim_presence[bank][v] != 0)
        live++;
    return live;
  endfunction

  function automatic bit holds_bank(logic [63:0] data);
    return data[40:37] <= UPGRADE || data[40:37] == WRITE_UNIQUE;
  endfunction

  function automatic void clear_pair_rules();
    pair_transfer = -1;
    pair_time = -10;
    pair_on_time = 0;
    pair_hold2 = '0;
    before_time = -10;
    before_on_time = 0;
    before_hold2 = '0;
    for (int j = 0; j < STOPS; j++) begin
      source_live[j] = 0;
      source_deep[j] = 0;
    end
    for (int b = 0; b < BANKS; b++)
      evict_bank_time[b] = -1000;
  endfunction

  // a snoop of some source entered the ring; four or more in a buffer may have sent one into its macro
  function automatic void source_entered(int uid);
    int src;
    src = snoops[uid].src;
    source_live[src]++;
    if (source_live[src] >= 4)
      source_deep[src] = 1;
  endfunction

  // a lane on a bank that the pick before left busy is an error, and so is a single pick whose
  // successor no rule held back; the second is judged only where the bench knows every input
  function automatic void pair_rules(int uid, int lane, int transfer, int seen_at, bit on_time, bit paired);
    logic [63:0] data;
    logic [63:0] other;
    int bank;
    int other_bank;
    int next;
    int src;
    int live;
    bit allocates;
    data = snoops[uid].data;
    bank = bank_of(data[36:0]);
    if (transfer != pair_transfer) begin
      before_time = pair_time;
      before_on_time = pair_on_time;
      before_hold2 = pair_hold2;
      pair_transfer = transfer;
      pair_time = seen_at;
      pair_on_time = on_time;
      pair_hold2 = '0;
    end
    if (on_time && before_on_time && before_time == seen_at - 1 && before_hold2[bank])
      fail($sformatf("lane %0d took snoop %s on bank %0d, busy after the hold2 lookup of the pick before", lane, describe(data), bank));
    if (holds_bank(data))
      pair_hold2[bank] = 1'b1;
    src = snoops[uid].src;
    source_live[src]--;
    if (source_live[src] <= 0) begin
      source_live[src] = 0;
      source_deep[src] = 0;
    end
    if (lane == 1)
      return;
    if (paired) begin
      pairs_formed++;
      return;
    end

    next = decision_expected.size() > 0 ? decision_expected[0].uid : order_queue.size() > 0 ? order_queue[0] : -1;
    if (next < 0 || snoops[next].entry != snoops[uid].entry) begin
      alone_explained++;
      return;
    end
    other = snoops[next].data;
    other_bank = bank_of(other[36:0]);
    if (other_bank == bank) begin
      alone_explained++;
      return;
    end
    if (single_pick_on || seen_at < single_pick_off_at) begin
      single_pick_skipped++;
      return;
    end
    if (!on_time) begin
      alone_unjudged++;
      return;
    end

    // a transfer two or more cycles before this one was picked two or more cycles before
    allocates = other[44:41] == S[3:0] && other[40:37] <= UPGRADE;
    live = snoops[next].victims >= 0 ? snoops[next].victims : victims_live(other_bank);
    if ((before_hold2[other_bank] && before_time >= seen_at - 1) || (allocates && live > 2)) begin
      alone_explained++;
      return;
    end
    if (source_deep[snoops[next].src] || evict_bank_time[other_bank] >= seen_at - 120) begin
      alone_unjudged++;
      return;
    end
    fail($sformatf("snoop %s went alone although %s could go with it on bank %0d (allocates %b, %0d live victim entries)",
                   describe(data), describe(other), other_bank, allocates, live));
  endfunction

  function automatic void check_scoreboard();
    decision_t expected;
    logic [7:0] field;
    logic [63:0] item;
    bit waiting_decision;
    while (decision_seen.size() > 0) begin
      while (decision_expected.size() == 0 && order_queue.size() > 0)
        void'(process_next(now, int'(decision_seen[0])));
      if (decision_expected.size() == 0) begin
        fail($sformatf("decision %h with no snoop in order", decision_seen[0]));
        void'(decision_seen.pop_front());
        void'(decision_seen_transfer.pop_front());
        void'(decision_seen_lane.pop_front());
        void'(decision_seen_time.pop_front());
        void'(decision_seen_on_time.pop_front());
        continue;
      end
      expected = decision_expected.pop_front();
      field = decision_seen.pop_front();
      seen_field[expected.uid] = field;
      seen_transfer[expected.uid] = decision_seen_transfer[0];
      seen_lane[expected.uid] = decision_seen_lane[0];
      seen_time[expected.uid] = decision_seen_time[0];
      seen_on_time[expected.uid] = decision_seen_on_time[0];
      seen_entry[expected.uid] = snoops[expected.uid].entry;
      if (field != expected.field)
        fail($sformatf("decision field %h, expected %h for snoop %s from stop %0d", field, expected.field,
                       describe(snoops[expected.uid].data), snoops[expected.uid].src));
      if (decision_seen_lane[0] == 1) begin
        if (last_lane_transfer != decision_seen_transfer[0])
          fail("lane 1 without lane 0 in one transfer");
        else if (snoops[last_lane_uid].entry != snoops[expected.uid].entry)
          fail($sformatf("one dispatch pair spans order entries %0d and %0d", snoops[last_lane_uid].entry, snoops[expected.uid].entry));
        else if (bank_of(snoops[last_lane_uid].data[36:0]) == bank_of(snoops[expected.uid].data[36:0]))
          fail($sformatf("one dispatch pair uses bank %0d twice", bank_of(snoops[expected.uid].data[36:0])));
      end
      pair_rules(expected.uid, decision_seen_lane[0], decision_seen_transfer[0], decision_seen_time[0], decision_seen_on_time[0],
                 decision_seen_lane.size() > 1 && decision_seen_lane[1] == 1 && decision_seen_transfer[1] == decision_seen_transfer[0]);
      if (last_lane_uid >= 0 && snoops.exists(last_lane_uid))
        retire_snoop(last_lane_uid);
      last_lane_uid = expected.uid;
      last_lane_transfer = decision_seen_transfer[0];
      void'(decision_seen_transfer.pop_front());
      void'(decision_seen_lane.pop_front());
      void'(decision_seen_time.pop_front());
      void'(decision_seen_on_time.pop_front());
    end
    for (int q = 0; q < CORES; q++) begin
      waiting_decision = 0;
      while (forward_seen[q].size() > 0 && !waiting_decision) begin
        while (forward_expected[q].size() == 0 && order_queue.size() > 0 && !waiting_decision)
          waiting_decision = !process_next(now, -1);
        if (waiting_decision)
          break;
        item = forward_seen[q].pop_front();
        if (forward_expected[q].size() == 0)
          fail($sformatf("core %0d got snoop %s that no snoop in order forwards", q, describe(item)));
        else if (forward_expected[q][0] != item)
          fail($sformatf("core %0d got %s, expected %s", q, describe(item), describe(forward_expected[q][0])));
        else
          void'(forward_expected[q].pop_front());
      end
    end
  endfunction

  function automatic bit drained();
    if (order_queue.size() > 0 || decision_expected.size() > 0)
      return 1'b0;
    for (int q = 0; q < CORES; q++)
      if (forward_expected[q].size() > 0)
        return 1'b0;
    for (int j = 0; j < STOPS; j++)
      if (stop_queue[j].size() > 0 || injected[j].size() > 0)
        return 1'b0;
    return inject_feed.size() == 0 && dut_queue.size() == 0 && evict_feed.size() == 0 && ack_wait.size() == 0;
  endfunction

  // every model register and scoreboard returns to its reset state
  function automatic void flush_core();
    for (int j = 0; j < STOPS; j++) begin
      while (stop_queue[j].size() > 0)
        retire_snoop(stop_queue[j].pop_front());
      while (injected[j].size() > 0)
        retire_snoop(injected[j].pop_front());
      stop_count[j] = 0;
      stop_own[j] = 0;
      stop_reserve[j] = 0;
      stop_own_hold[j] = 0;
      stop_own_reserve[j] = 0;
      stop_held[j] = 0;
      stop_first_only[j] = 0;
    end
    while (dut_queue.size() > 0)
      retire_snoop(dut_queue.pop_front());
    while (order_queue.size() > 0)
      retire_snoop(order_queue.pop_front());
    while (decision_expected.size() > 0)
      retire_snoop(decision_expected.pop_front().uid);
    if (last_lane_uid >= 0 && snoops.exists(last_lane_uid))
      retire_snoop(last_lane_uid);
    last_lane_uid = -1;
    decision_seen.delete();
    decision_seen_transfer.delete();
    decision_seen_lane.delete();
    decision_seen_time.delete();
    decision_seen_on_time.delete();
    clear_pair_rules();
    for (int q = 0; q < CORES; q++) begin
      forward_expected[q].delete();
      forward_seen[q].delete();
    end
    evict_pending.delete();
    evict_accept_times.delete();
    ack_wait.delete();
    line_feed.delete();
    line_quiet_from.delete();
    for (int p = 0; p < 2048; p++) begin
      set_quiet_from[p] = 0;
      set_feed[p] = 0;
    end
    evict_feed.delete();
    while (inject_feed.size() > 0)
      retire_snoop(inject_feed.pop_front());
    for (int b = 0; b < BANKS; b++)
      known_lines[b].delete();
    model.clear();
    expect_snoops = 0;
    expect_forwards = 0;
    expect_parity = 0;
    expect_hold_windows = 0;
    dut_may = 0;
    dut_must = 0;
    dut_reserve = 0;
    dut_own_hold = 0;
    dut_own_reserve = 0;
    close_in_hold = 0;
    close_in_reserve = 0;
    init_seen = -1;
    evict_init_seen = -1;
    model_init = 0;
  endfunction

  // stop under test: ring outputs against the rules
  function automatic void check_ring_outputs();
    logic [71:0] out_cw;
    logic [71:0] out_ccw;
    bit injected_now;
    bit expect_valid;
    int window;
    logic [31:0] own_vector;
    out_cw = ring_cw_slot_out;
    out_ccw = ring_ccw_slot_out;
    window = last_window;
    injected_now = out_cw[71] && out_cw[68:65] == S[3:0];
    if (injected_now || (out_ccw[71] && out_ccw[68:65] == S[3:0])) begin
      if (!(out_cw[71] && out_ccw[71] && out_cw[68:65] == S[3:0] && out_ccw[68:65] == S[3:0] && out_cw[64:0] == out_ccw[64:0]))
        fail($sformatf("injected slot differs between directions: cw %h ccw %h", out_cw, out_ccw));
      if (dut_queue.size() == 0)
        fail($sformatf("slot %h injected with an empty inject queue", out_cw));
      else begin
        if (!dut_may)
          fail($sformatf("injection in window %0d cycle %0d that the rules forbid (held %b first-only %b count %0d)", window, last_k,
                         stop_held[S], stop_first_only[S], stop_count[S]));
        if (out_cw[63:0] != snoops[dut_queue[0]].data || out_cw[64])
          fail($sformatf("injected %h, inject queue head is %s", out_cw[64:0], describe(snoops[dut_queue[0]].data)));
        snoops[dut_queue[0]].window = window;
        snoops[dut_queue[0]].inject_cycle = now - 1;
        source_entered(dut_queue[0]);
        injected[S].push_back(dut_queue.pop_front());
        stop_count[S]++;
        if (stop_count[S] > 3)
          fail("more than three injections in one window");
        if (now - 1 - stop_head_since[S] > longest_wait) begin
          longest_wait = now - 1 - stop_head_since[S];
          longest_stop = S;
          longest_at = now - 1;
        end
        if (dut_queue.size() > 0)
          stop_head_since[S] = now;
      end
    end else begin
      if (dut_must)
        fail($sformatf("no injection in window %0d cycle %0d although the head %s could go (held %b first-only %b count %0d, accepted in cycle %0d)",
                       window, last_k, describe(snoops[dut_queue[0]].data), stop_held[S], stop_first_only[S], stop_count[S],
                       snoops[dut_queue[0]].accept_cycle));
      expect_valid = last_cw_in[71] && !last_cw(S, last_cw_in[68:65]);
      if (out_cw[71] != expect_valid || (expect_valid && out_cw[68:0] != last_cw_in[68:0]))
        fail($sformatf("clockwise slot out %h, in was %h", out_cw, last_cw_in));
      expect_valid = last_ccw_in[71] && !last_ccw(S, last_ccw_in[68:65]);
      if (out_ccw[71] != expect_valid || (expect_valid && out_ccw[68:0] != last_ccw_in[68:0]))
        fail($sformatf("counter-clockwise slot out %h, in was %h", out_ccw, last_ccw_in));
    end

    // header merge and notification: the close loads the own values of the next window alone
    if (last_k == 7) begin
      if (out_cw[70] != out_ccw[70] || out_cw[69] != out_ccw[69])
        fail("window-start headers differ between directions");
      if (out_cw[70] && !own_hold_allowed)
        fail($sformatf("hold raised by the stop under test for window %0d", window + 1));
      if (trace)
        $display("TB %0d own hold %b reserve %b for window %0d, reserve expected %b", now, out_cw[70], out_cw[69], window + 1,
                 dut_reserve);
      if (out_cw[69] != dut_reserve)
        fail($sformatf("own reserve %b placed for window %0d, expected %b from cycle 0 of window %0d", out_cw[69], window + 1,
                       dut_reserve, window));
      own_vector = 32'(stop_count[S]) << (2 * S);
      if (ring_cw_notify_out != own_vector || ring_ccw_notify_out != own_vector)
        fail($sformatf("window-start notification %h %h, expected %h", ring_cw_notify_out, ring_ccw_notify_out, own_vector));
    end else begin
      if (out_cw[70] != (last_cw_in[70] | dut_own_hold) || out_ccw[70] != (last_ccw_in[70] | dut_own_hold))
        fail($sformatf("hold bits out %b %b after in %b %b in window %0d cycle %0d, own hold %b", out_cw[70], out_ccw[70],
                       last_cw_in[70], last_ccw_in[70], window, last_k, dut_own_hold));
      if (out_cw[69] != (last_cw_in[69] | dut_own_reserve) || out_ccw[69] != (last_ccw_in[69] | dut_own_reserve))
        fail($sformatf("reserve bits out %b %b after in %b %b in window %0d cycle %0d, own reserve %b", out_cw[69], out_ccw[69],
                       last_cw_in[69], last_ccw_in[69], window, last_k, dut_own_reserve));
      own_vector = 32'(stop_own[S]) << (2 * S);
      if (ring_cw_notify_out != (last_cw_note_in | own_vector) || ring_ccw_notify_out != (last_ccw_note_in | own_vector))
        fail($sformatf("notification out %h %h, in %h %h, own %h", ring_cw_notify_out, ring_ccw_notify_out,
                       last_cw_note_in, last_ccw_note_in, own_vector));
    end
  endfunction

  // same-line rule: 2 = surely held back, 1 = possibly held back
  function automatic int same_line_block();
    logic [63:0] head;
    int block;
    block = 0;
    if (dut_queue.size() == 0)
      return 0;
    head = snoops[dut_queue[0]].data;
    foreach (evict_pending[i])
      if (evict_pending[i].line == head[36:0] && evict_pending[i].core == int'(head[46:45])) begin
        if (now == evict_pending[i].accepted + 1)
          block = 2;
        else if (now > evict_pending[i].accepted && now <= evict_pending[i].accepted + 48 && block == 0)
          block = 1;
      end
    return block;
  endfunction

  function automatic void stop_under_test_rules();
    bit allowed;
    bit free;
    int block;
    allowed = !stop_held[S] && (!stop_first_only[S] || now_k == 0) && stop_count[S] < 3;
    free = (!cw_slot[mod16(S - 1)][71] || last_cw(S, cw_slot[mod16(S - 1)][68:65]))
        && (!ccw_slot[mod16(S + 1)][71] || last_ccw(S, ccw_slot[mod16(S + 1)][68:65]));
    block = same_line_block();
    if (now_k == 0) begin
      dut_reserve = dut_queue.size() > 0 && allowed && !free;
      if (dut_reserve && block != 0)
        fail("bench traffic: reserve decision depends on the same-line rule");
    end
    if (trace && (now_k == 0 || dut_queue.size() > 0))
      $display("TB %0d k%0d queue %0d head-accepted %0d held %b first-only %b count %0d in %h %h block %0d reserve %b",
               now, now_k, dut_queue.size(), dut_queue.size() > 0 ? snoops[dut_queue[0]].accept_cycle : -1, stop_held[S],
               stop_first_only[S], stop_count[S], cw_slot[mod16(S - 1)][71:65], ccw_slot[mod16(S + 1)][71:65], block, dut_reserve);
    dut_may = dut_queue.size() > 0 && allowed && free && block != 2;
    dut_must = dut_may && block == 0;
  endfunction

  // model stops: one cycle of injection, forwarding and window merge
  function automatic void step_model_stops(logic [31:0] vector);
    logic [71:0] in_cw;
    logic [71:0] in_ccw;
    logic [31:0] note_cw;
    logic [31:0] note_ccw;
    bit free;
    bit allowed;
    bit has;
    bit inject;
    bit hold;
    bit reserve;
    bit hold_seen;
    bit reserve_seen;
    bit spare;
    int uid;
    int after;
    logic [31:0] own_vector;

    // every stop merges the same own values, so hold_seen and reserve_seen agree around the ring
    hold_seen = dut_own_hold;
    reserve_seen = dut_own_reserve;
    for (int j = 0; j < STOPS; j++)
      if (j != S) begin
        hold_seen |= stop_own_hold[j];
        reserve_seen |= stop_own_reserve[j];
      end

    for (int j = 0; j < STOPS; j++) begin
      if (j == S)
        continue;
      in_cw = cw_slot[mod16(j - 1)];
      in_ccw = ccw_slot[mod16(j + 1)];
      note_cw = cw_note[mod16(j - 1)];
      note_ccw = ccw_note[mod16(j + 1)];
      free = (!in_cw[71] || last_cw(j, in_cw[68:65])) && (!in_ccw[71] || last_ccw(j, in_ccw[68:65]));
      allowed = !stop_held[j] && (!stop_first_only[j] || now_k == 0) && stop_count[j] < 3;
      has = stop_queue[j].size() > 0 && model_init;
      if (now_k == 0)
        stop_reserve[j] = has && allowed && !free;
      inject = has && allowed && free;

      // at the close the outgoing headers take the own values of the next window alone
      hold = now_k == 7 ? stop_hold_knob[j] : stop_own_hold[j];
      reserve = now_k == 7 ? stop_reserve[j] : stop_own_reserve[j];
      if (inject) begin
        uid = stop_queue[j].pop_front();
        snoops[uid].window = now_window;
        snoops[uid].inject_cycle = now;
        source_entered(uid);
        injected[j].push_back(uid);
        if (now - stop_head_since[j] > longest_wait) begin
          longest_wait = now - stop_head_since[j];
          longest_stop = j;
          longest_at = now;
        end
        stop_head_since[j] = now + 1;
        spare = gen_odd > 0 && random.chance(1, 4);
        cw_slot_next[j] = {1'b1, now_k == 7 ? hold : in_cw[70] | hold, now_k == 7 ? reserve : in_cw[69] | reserve,
                           4'(j), spare, snoops[uid].data};
        ccw_slot_next[j] = {1'b1, now_k == 7 ? hold : in_ccw[70] | hold, now_k == 7 ? reserve : in_ccw[69] | reserve,
                            4'(j), spare, snoops[uid].data};
      end else begin
        cw_slot_next[j] = {in_cw[71] && !last_cw(j, in_cw[68:65]), now_k == 7 ? hold : in_cw[70] | hold,
                           now_k == 7 ? reserve : in_cw[69] | reserve, in_cw[68:0]};
        ccw_slot_next[j] = {in_ccw[71] && !last_ccw(j, in_ccw[68:65]), now_k == 7 ? hold : in_ccw[70] | hold,
                            now_k == 7 ? reserve : in_ccw[69] | reserve, in_ccw[68:0]};
      end
      after = stop_count[j] + (inject ? 1 : 0);
      own_vector = 32'(stop_own[j]) << (2 * j);
      if (now_k == 7) begin
        cw_note_next[j] = 32'(after) << (2 * j);
        ccw_note_next[j] = 32'(after) << (2 * j);
        if ((note_cw | note_ccw | own_vector) != vector)
          fail($sformatf("stop %0d merged notification %h, expected %h", j, note_cw | note_ccw | own_vector, vector));
        stop_held[j] = in_cw[70] | in_ccw[70] | stop_own_hold[j];
        stop_first_only[j] = in_cw[69] | in_ccw[69] | stop_own_reserve[j];
        if (stop_held[j] != hold_seen || stop_first_only[j] != reserve_seen)
          fail($sformatf("stop %0d merged hold %b reserve %b at the close of window %0d, expected %b %b", j, stop_held[j],
                         stop_first_only[j], now_window, hold_seen, reserve_seen));
        stop_own_hold[j] = hold;
        stop_own_reserve[j] = reserve;
        stop_own[j] = after;
        stop_count[j] = 0;
      end else begin
        cw_note_next[j] = note_cw | own_vector;
        ccw_note_next[j] = note_ccw | own_vector;
        stop_count[j] = after;
      end
    end
  endfunction

  // window close: the global order of the snoops injected in the window before
  function automatic logic [31:0] close_window();
    logic [31:0] vector;
    int start;
    int count;
    int stop;
    int position;
    vector = '0;
    for (int j = 0; j < STOPS; j++) begin
      count = 0;
      for (int i = 0; i < injected[j].size(); i++)
        if (snoops[injected[j][i]].window == now_window - 1)
          count++;
      vector[2 * j +: 2] = 2'(count);
    end
    start = mod16(now_window);
    position = 0;
    for (int i = 0; i < STOPS; i++) begin
      stop = mod16(start + i);
      while (injected[stop].size() > 0 && snoops[injected[stop][0]].window == now_window - 1) begin
        snoops[injected[stop][0]].entry = now_window;
        snoops[injected[stop][0]].close_cycle = now;
        snoops[injected[stop][0]].position = position;
        position++;
        order_queue.push_back(injected[stop].pop_front());
      end
    end
    if (trace)
      $display("TB %0d close window %0d vector %h order %0d held %b%b", now, now_window, vector, order_queue.size(), stop_held[S], stop_first_only[S]);
    if (vector != 0 && latency_close == -2)
      latency_close = now;
    return vector;
  endfunction

  // port transfers at the edge that ends this cycle
  function automatic void check_ports(bit in_reset);
    bit valid[CORES];
    logic [63:0] data[CORES];
    int evictions_in_flight;
    valid[0] = cluster_snoop0_valid;
    valid[1] = cluster_snoop1_valid;
    valid[2] = cluster_snoop2_valid;
    valid[3] = cluster_snoop3_valid;
    data[0] = cluster_snoop0_data;
    data[1] = cluster_snoop1_data;
    data[2] = cluster_snoop2_data;
    data[3] = cluster_snoop3_data;

    if (in_reset) begin
      if (cluster_inject_ready || cluster_evict_ready || cluster_decision_valid || valid[0] || valid[1] || valid[2] || valid[3])
        fail($sformatf("port active in the internal core reset: ready inject %b evict %b, valid decision %b snoop %b%b%b%b",
                       cluster_inject_ready, cluster_evict_ready, cluster_decision_valid, valid[3], valid[2], valid[1], valid[0]));
      for (int q = 0; q < CORES; q++)
        previous_snoop_valid[q] = 0;
      previous_decision_valid = 0;
      decision_clean = 0;
      return;
    end

    // output stability
    for (int q = 0; q < CORES; q++) begin
      if (previous_snoop_valid[q] && !previous_snoop_ready[q] && (!valid[q] || data[q] != previous_snoop_data[q]))
        fail($sformatf("core %0d snoop changed before its transfer", q));
      previous_snoop_valid[q] = valid[q];
      previous_snoop_ready[q] = drive_snoop_ready[q];
      previous_snoop_data[q] = data[q];
      if (valid[q] && drive_snoop_ready[q]) begin
        forward_seen[q].push_back(data[q]);
        if (forward_times_on)
          forward_time[q][data[q]] = now;
        if (is_back_invalidate(data[q])) begin
          ack_wait.push_back('{line: data[q][36:0], core: q, due: now + ack_min + random.below(ack_max - ack_min + 1), since: now});
          if (line_feed.exists(data[q][36:0]))
            line_feed[data[q][36:0]]++;
          else
            line_feed[data[q][36:0]] = 1;
        end
      end
    end
    if (previous_decision_valid && !previous_decision_ready && (!cluster_decision_valid || cluster_decision_data != previous_decision_data))
      fail("decision changed before its transfer");
    previous_decision_valid = cluster_decision_valid;
    previous_decision_ready = drive_decision_ready;
    previous_decision_data = cluster_decision_data;
    if (cluster_decision_valid && !decision_valid_before && latency_close >= 0) begin
      if (now - latency_close - 1 > latency_max)
        latency_max = now - latency_close - 1;
      latency_samples++;
      latency_close = -1;
    end
    decision_valid_before = cluster_decision_valid;
    if (cluster_decision_valid && drive_decision_ready) begin
      transfers++;
      if (!cluster_decision_data[7])
        fail($sformatf("decision transfer %h without lane 0", cluster_decision_data));
      if (single_pick_strict && now >= single_pick_strict_from) begin
        single_pick_checked++;
        if (cluster_decision_data[15])
          fail($sformatf("decision transfer %h carries two snoops while SINGLE_PICK is set", cluster_decision_data));
      end
      for (int lane = 0; lane < 2; lane++)
        if (cluster_decision_data[8 * lane + 7]) begin
          decision_seen.push_back(cluster_decision_data[8 * lane +: 8]);
          decision_seen_transfer.push_back(transfers);
          decision_seen_lane.push_back(lane);
          decision_seen_time.push_back(now);
          decision_seen_on_time.push_back(decision_clean);
          if (now >= measure_start && now < measure_end)
            measured++;
        end
    end

    // a decision port that was empty and has had ready high since holds no backlog, so its
    // transfers follow their picks at the pipeline's fixed latency
    if (!cluster_decision_valid)
      decision_clean = 1;
    else if (!drive_decision_ready)
      decision_clean = 0;

    // inject port
    if (init_seen < 0 && cluster_inject_ready) begin
      init_seen = now;
      if (now - window_zero < 256)
        fail($sformatf("inject ready %0d cycles after reset, before initialization", now - window_zero));
    end
    if (init_seen < 0 && now - window_zero > 300)
      fail("inject ready never rose after reset");
    inject_accepted = drive_inject_valid && cluster_inject_ready;

    // eviction port
    if (evict_init_seen < 0 && cluster_evict_ready) begin
      evict_init_seen = now;
      if (now - window_zero < 256)
        fail($sformatf("evict ready %0d cycles after reset, before initialization", now - window_zero));
    end
    while (evict_accept_times.size() > 0 && evict_accept_times[0] < now - 48)
      void'(evict_accept_times.pop_front());
    if (evict_init_seen >= 0 && !cluster_evict_ready && evict_accept_times.size() < 4)
      fail($sformatf("evict ready low with %0d reports in the last 48 cycles", evict_accept_times.size()));
    if (drive_evict_valid && cluster_evict_ready) begin
      evict_feed[0].accepted = now;
      evict_bank_time[bank_of(evict_feed[0].line)] = now;
      evict_pending.push_back(evict_feed[0]);
      evict_accept_times.push_back(now);
      if (evict_feed[0].mark) begin
        line_feed[evict_feed[0].line]--;
        line_quiet_from[evict_feed[0].line] = now + 60;
      end else begin
        set_feed[place_of(evict_feed[0].line)]--;
        set_quiet_from[place_of(evict_feed[0].line)] = now + 60;
      end
      void'(evict_feed.pop_front());
    end
  endfunction

  function automatic void plan_drives();
    drive_inject_valid = inject_feed.size() > 0;
    drive_inject_data = drive_inject_valid ? snoops[inject_feed[0]].data : 64'h0;
    drive_evict_valid = evict_feed.size() > 0;
    drive_evict_data = drive_evict_valid ? {evict_feed[0].mark, 2'(evict_feed[0].core), evict_feed[0].line} : 40'h0;
    for (int q = 0; q < CORES; q++)
      drive_snoop_ready[q] = !(now + 1 >= core_ready_low_from[q] && now + 1 < core_ready_low_until[q])
                          && random.chance(core_ready_percent[q], 100);
    drive_decision_ready = random.chance(decision_ready_percent, 100);
  endfunction

  function automatic void core_sample();
    bit was_running;
    logic [31:0] vector;
    core_history = {core_history[2:0], core_port};
    was_running = last_running;
    now_running = core_history[2];

    if (now < 4) begin
      last_running = 0;
      return;
    end

    if (now_running && !was_running) begin
      window_zero = now;
      init_seen = -1;
      evict_init_seen = -1;
      model_init = 0;
    end
    // the ports follow the internal reset, the second flop behind core_rst_n; in the two cycles before it
    // takes effect the stop runs on, and what it accepts then is flushed with the reset below
    check_ports(!core_history[2]);

    if (!core_history[3]) begin
      if (ring_cw_slot_out[71:69] != 0 || ring_ccw_slot_out[71:69] != 0 || ring_cw_notify_out != 0 || ring_ccw_notify_out != 0)
        fail($sformatf("ring outputs not empty in core reset: %h %h %h %h", ring_cw_slot_out[71:69], ring_ccw_slot_out[71:69],
                       ring_cw_notify_out, ring_ccw_notify_out));
    end

    if (!now_running) begin
      if (was_running)
        flush_core();
      for (int j = 0; j < STOPS; j++) begin
        cw_slot[j] = '0;
        ccw_slot[j] = '0;
        cw_note[j] = '0;
        ccw_note[j] = '0;
      end
      last_running = 0;
      plan_drives();
      return;
    end

    now_window = (now - window_zero) / 8;
    now_k = (now - window_zero) % 8;
    if (!model_init && init_seen >= 0 && now_k == 7)
      model_init = 1;

    cw_slot[S] = ring_cw_slot_out;
    ccw_slot[S] = ring_ccw_slot_out;
    cw_note[S] = ring_cw_notify_out;
    ccw_note[S] = ring_ccw_notify_out;

    if (was_running) begin
      check_ring_outputs();
      if (last_k == 7) begin
        stop_held[S] = close_in_hold | dut_own_hold;
        stop_first_only[S] = close_in_reserve | dut_own_reserve;
        if (stop_held[S] && counting)
          expect_hold_windows++;
        dut_own_hold = ring_cw_slot_out[70];
        dut_own_reserve = dut_reserve;
        if (dut_own_hold)
          own_hold_seen = 1;
        stop_own[S] = stop_count[S];
        stop_count[S] = 0;
      end
    end
    if (init_seen >= 0 && cluster_inject_ready != (dut_queue.size() < 4))
      fail($sformatf("inject ready %b with %0d queued", cluster_inject_ready, dut_queue.size()));
    stop_under_test_rules();

    vector = '0;
    if (now_k == 7)
      vector = close_window();
    step_model_stops(vector);
    if (now_k == 7) begin
      close_in_hold = ring_cw_slot_in[70] | ring_ccw_slot_in[70];
      close_in_reserve = ring_cw_slot_in[69] | ring_ccw_slot_in[69];
      generate_window();
    end
    if (now_k == 1)
      generate_local();
    generate_schedule();
    if (now_k == 3)
      generate_evictions();
    generate_trickle();
    schedule_acks();
    check_scoreboard();
    if (inject_accepted) begin
      if (dut_queue.size() == 0)
        stop_head_since[S] = now + 1;
      snoops[inject_feed[0]].accept_cycle = now;
      dut_queue.push_back(inject_feed.pop_front());
      inject_accepted = 0;
    end

    for (int j = 0; j < STOPS; j++)
      if (j != S) begin
        cw_slot[j] = cw_slot_next[j];
        ccw_slot[j] = ccw_slot_next[j];
        cw_note[j] = cw_note_next[j];
        ccw_note[j] = ccw_note_next[j];
      end
    last_cw_in = ring_cw_slot_in;
    last_ccw_in = ring_ccw_slot_in;
    last_cw_note_in = ring_cw_notify_in;
    last_ccw_note_in = ring_ccw_notify_in;
    last_k = now_k;
    last_window = now_window;
    last_running = 1;
    plan_drives();
  endfunction

  function automatic void core_drive();
    core_rst_n = core_port;
    ring_cw_slot_in = cw_slot[mod16(S - 1)];
    ring_ccw_slot_in = ccw_slot[mod16(S + 1)];
    ring_cw_notify_in = cw_note[mod16(S - 1)];
    ring_ccw_notify_in = ccw_note[mod16(S + 1)];
    cluster_inject_valid = drive_inject_valid;
    cluster_inject_data = drive_inject_data;
    cluster_evict_valid = drive_evict_valid;
    cluster_evict_data = drive_evict_data;
    cluster_snoop0_ready = drive_snoop_ready[0];
    cluster_snoop1_ready = drive_snoop_ready[1];
    cluster_snoop2_ready = drive_snoop_ready[2];
    cluster_snoop3_ready = drive_snoop_ready[3];
    cluster_decision_ready = drive_decision_ready;
  endfunction

  // register ring master
  function automatic bit cfg_in_reset();
    return !cfg_history[2];
  endfunction

  function automatic bit writes_control(packet_t packet);
    return REVISION_B_ON && packet.header[7:6] == 2'b01 && packet.header[3:0] == S[3:0] && packet.address == 8'h01;
  endfunction

  function automatic void cfg_sample();
    flit_t flit;
    logic [7:0] data;
    bit request;
    bit in_reset;
    bit next_in_reset;
    cfg_history = {cfg_history[2:0], cfg_port};
    if (cfg_now < 4)
      return;
    in_reset = cfg_in_reset();

    // the cfg reset clears SINGLE_PICK, which then passes the synchronizer
    if (in_reset && REVISION_B_ON) begin
      single_pick_on = 0;
      single_pick_strict = 0;
      single_pick_off_at = now + SINGLE_PICK_SETTLE;
    end

    // output of this cycle
    if (in_reset && reg_ring_out_valid)
      fail("register ring output valid in the internal cfg reset");
    if (flit_expected.size() > 0 && flit_expected[0].cycle == cfg_now) begin
      flit = flit_expected.pop_front();
      if (in_reset)
        lost[flit.id] = 1;
      else if (!reg_ring_out_valid) begin
        fail($sformatf("register ring flit missing, expected %h", flit.data));
        lost[flit.id] = 1;
      end else if (flit.capture) begin
        answer[flit.id] = reg_ring_out;
        answered[flit.id] = !lost[flit.id];
      end else begin
        if (reg_ring_out != flit.data)
          fail($sformatf("register ring flit %h, expected %h", reg_ring_out, flit.data));
        if (flit.last) begin
          answer[flit.id] = reg_ring_out;
          answered[flit.id] = !lost[flit.id];
        end
      end
    end else if (reg_ring_out_valid && !in_reset)
      fail($sformatf("register ring flit %h that no packet explains", reg_ring_out));

    // the flit driven in this cycle
    if (drive_ring_valid) begin
      request = !sending.header[7] && sending.header[3:0] == S[3:0];
      if (in_reset)
        lost[sending.id] = 1;
      else begin
        data = drive_ring_data;
        if (request && send_index == 0)
          data[7] = 1'b1;
        flit.cycle = cfg_now + 1;
        flit.data = data;
        flit.capture = request && send_index == 2;
        flit.last = send_index == 2;
        flit.id = sending.id;
        flit_expected.push_back(flit);
      end
    end

    // the flit of the next cycle
    next_in_reset = !cfg_history[1];
    if (drive_ring_valid && send_index < 2) begin
      send_index++;
      drive_ring_data = send_index == 1 ? sending.address : sending.data;
    end else if (packet_queue.size() > 0 && (!packet_queue[0].after_reset || (in_reset && !next_in_reset))) begin
      sending = packet_queue.pop_front();
      if (writes_control(sending) && sending.data[0])
        single_pick_on = 1;
      send_index = 0;
      drive_ring_valid = 1;
      drive_ring_data = sending.header;
    end else
      drive_ring_valid = 0;
  endfunction

  task automatic reg_packet(logic [7:0] header, logic [7:0] address, logic [7:0] data, bit after_reset,
                            output logic [7:0] value, output bit ok);
    packet_t packet;
    int id;
    int waited;
    bit control;
    id = next_packet;
    next_packet++;
    packet.header = header;
    packet.address = address;
    packet.data = data;
    packet.id = id;
    packet.after_reset = after_reset;
    answered[id] = 0;
    lost[id] = 0;
    control = writes_control(packet);
    packet_queue.push_back(packet);
    waited = 0;
    while (!answered[id] && !lost[id] && waited < 80) begin
      @(posedge cfg_clk);
      waited++;
    end
    ok = answered[id] && !lost[id];
    if (control && !data[0] && ok) begin
      single_pick_on = 0;
      single_pick_off_at = now + SINGLE_PICK_SETTLE;
    end
    value = ok ? answer[id] : 8'h00;
    answer.delete(id);
    answered.delete(id);
    lost.delete(id);
  endtask

  task automatic reg_access(int target, bit write, logic [7:0] address, logic [7:0] data, output logic [7:0] value, output bit ok);
    reg_packet({1'b0, write, 2'b00, 4'(target)}, address, data, 1'b0, value, ok);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [7:0] value);
    bit ok;
    reg_access(S, 1'b0, address, 8'h00, value, ok);
    if (!ok)
      fail($sformatf("register read of %h got no answer", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [7:0] expected, logic [7:0] mask = 8'hFF);
    logic [7:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // CONTROL reads back COUNT_ENABLE, and SINGLE_PICK in revision B only
  function automatic logic [7:0] control_value(logic [7:0] data);
    return data & (REVISION_B_ON ? 8'h03 : 8'h02);
  endfunction

  task automatic reg_write(logic [7:0] address, logic [7:0] data, logic [7:0] expected);
    logic [7:0] value;
    bit ok;
    reg_access(S, 1'b1, address, data, value, ok);
    if (!ok)
      fail($sformatf("register write of %h got no answer", address));
    else if (value != expected)
      fail($sformatf("register write %h <= %h answered %h, expected %h", address, data, value, expected));
  endtask

  task automatic snapshot();
    logic [7:0] value;
    int polls;
    reg_write(8'h03, 8'hA5, 8'h00);
    polls = 0;
    do begin
      reg_read(8'h02, value);
      polls++;
    end while (value[0] && polls < 40);
    if (value[0])
      fail("snapshot still busy after 40 polls");
  endtask

  task automatic read_counter(logic [7:0] address, int bytes, output longint value);
    logic [7:0] part;
    value = 0;
    for (int i = 0; i < bytes; i++) begin
      reg_read(address + 8'(i), part);
      value = value | (longint'(part) << (8 * i));
    end
  endtask

  task automatic check_counters();
    longint value;
    snapshot();
    read_counter(8'h04, 4, value);
    if (value != (expect_snoops & 64'hFFFF_FFFF))
      fail($sformatf("SNOOPS snapshot %0d, expected %0d", value, expect_snoops));
    read_counter(8'h08, 4, value);
    if (value != (expect_forwards & 64'hFFFF_FFFF))
      fail($sformatf("FORWARDS snapshot %0d, expected %0d", value, expect_forwards));
    read_counter(8'h0C, 2, value);
    if (value != (expect_parity > 65535 ? 65535 : expect_parity))
      fail($sformatf("PARITY_ERRORS snapshot %0d, expected %0d", value, expect_parity));
    read_counter(8'h0E, 2, value);
    if (value != (expect_hold_windows > 65535 ? 65535 : expect_hold_windows))
      fail($sformatf("HOLD_WINDOWS snapshot %0d, expected %0d", value, expect_hold_windows));
  endtask

  // test helpers
  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic to_cycle(int k);
    do
      @(posedge core_clk);
    while (!(now_running && now_k == k));
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (!model_init && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!model_init)
      fail("initialization did not finish");
  endtask

  task automatic drain(int limit = 3000);
    int waited;
    gen_mode = MODE_OFF;
    evict_rate = 0;
    waited = 0;
    while (!drained() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!drained())
      fail($sformatf("traffic did not drain: %0d in order, %0d decisions, %0d/%0d/%0d/%0d forwards, %0d feed, %0d evictions, %0d acks",
                     order_queue.size(), decision_expected.size(), forward_expected[0].size(), forward_expected[1].size(),
                     forward_expected[2].size(), forward_expected[3].size(), inject_feed.size() + dut_queue.size(),
                     evict_feed.size(), ack_wait.size()));
    cycles(60);
    while (evict_pending.size() > 0) begin
      apply_eviction(0);
      void'(evict_pending.pop_front());
    end
  endtask

  task automatic reset_core(int length);
    core_port = 0;
    cycles(length);
    core_port = 1;
  endtask

  function automatic void traffic_defaults();
    gen_mode = MODE_OFF;
    gen_rate = 16;
    gen_hit = 4;
    gen_owned = 0;
    gen_write_hit = 0;
    gen_local = 16;
    gen_corrupt = 0;
    gen_odd = 0;
    gen_queue_limit = 2;
    gen_pool_sets = 0;
    gen_pool_tags = 0;
    gen_sequential = 0;
    gen_hold2_only = 0;
    gen_read_once = 0;
    gen_local_core = -1;
    gen_bank = -1;
    evict_rate = 0;
    ack_min = 2;
    ack_max = 12;
    for (int q = 0; q < CORES; q++) begin
      ack_blocked[q] = 0;
      core_ready_percent[q] = 100;
      core_ready_low_from[q] = 0;
      core_ready_low_until[q] = 0;
    end
    decision_ready_percent = 100;
    own_hold_allowed = 0;
    for (int j = 0; j < STOPS; j++) begin
      stop_hold_knob[j] = 0;
      schedule[j].delete();
    end
    pattern_cores[0] = -1;
    pattern_cores[1] = -1;
  endfunction

  // a snoop placed into a stop's queue now (model stops) or onto the inject port
  function automatic logic [63:0] snoop_for(int src, logic [3:0] opcode, int core, logic [36:0] line);
    next_txid = next_txid + 16'd1;
    return make_snoop(next_txid, 2'(core), 4'(src), opcode, line, 1'b0);
  endfunction

  function automatic int other_stop(int offset);
    return mod16(S + offset);
  endfunction

  function automatic void measure(int from, int length);
    measure_start = from;
    measure_end = from + length;
    measured = 0;
  endfunction

  function automatic int rate_per_kcycle();
    return int'((measured * 1000) / (measure_end - measure_start));
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.847;
    core_high = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low = period_ns - core_high;
    cfg_high = 2.5;
    cfg_low = 2.5;
    core_clk = 0;
    forever begin
      #(core_low) core_clk = 1;
      #(core_high) core_clk = 0;
    end
  end

  initial begin
    cfg_clk = 0;
    #0.3;
    forever begin
      #(cfg_low) cfg_clk = 1;
      #(cfg_high) cfg_clk = 0;
    end
  end

  initial begin : core_engine
    @(negedge core_clk);
    forever begin
      core_drive();
      #(core_low * 0.6);
      core_sample();
      now++;
      @(negedge core_clk);
    end
  end

  initial begin : cfg_engine
    @(negedge cfg_clk);
    forever begin
      cfg_rst_n = cfg_port;
      reg_ring_in_valid = drive_ring_valid;
      reg_ring_in = drive_ring_data;
      #(cfg_low * 0.6);
      cfg_sample();
      cfg_now++;
      @(negedge cfg_clk);
    end
  end

  always @(posedge core_clk)
    if (core_rst_n && stop_id !== 4'(S))
      fail("stop_id changed while core reset is released");

  // run
  int limit;

  initial begin
    limit = 60000;
    now = 0;
    cfg_now = 0;
    errors = 0;
    shown = 20;
    void'($value$plusargs("show=%d", shown));
    first_failure = "";
    finished = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed);
    // the seed also picks the strap, so that runs cover several ring positions
    S = (7 * seed + 5) % 16;
    void'($value$plusargs("stop=%d", S));
    model = new(4'(S));
    stop_id = 4'(S);
    scan_en = 0;
    scan_in = '0;
    core_port = 0;
    cfg_port = 0;
    core_rst_n = 0;
    cfg_rst_n = 0;
    core_history = '0;
    cfg_history = '0;
    ring_cw_slot_in = '0;
    ring_ccw_slot_in = '0;
    ring_cw_notify_in = '0;
    ring_ccw_notify_in = '0;
    cluster_inject_valid = 0;
    cluster_inject_data = '0;
    cluster_evict_valid = 0;
    cluster_evict_data = '0;
    cluster_snoop0_ready = 0;
    cluster_snoop1_ready = 0;
    cluster_snoop2_ready = 0;
    cluster_snoop3_ready = 0;
    cluster_decision_ready = 0;
    reg_ring_in = '0;
    reg_ring_in_valid = 0;
    for (int j = 0; j < STOPS; j++) begin
      cw_slot[j] = '0;
      ccw_slot[j] = '0;
      cw_note[j] = '0;
      ccw_note[j] = '0;
      cw_slot_next[j] = '0;
      ccw_slot_next[j] = '0;
      cw_note_next[j] = '0;
      ccw_note_next[j] = '0;
      stop_count[j] = 0;
      stop_own[j] = 0;
      stop_reserve[j] = 0;
      stop_own_hold[j] = 0;
      stop_own_reserve[j] = 0;
      stop_hold_knob[j] = 0;
      stop_held[j] = 0;
      stop_first_only[j] = 0;
      stop_head_since[j] = 0;
    end
    for (int p = 0; p < 2048; p++) begin
      set_feed[p] = 0;
      set_quiet_from[p] = 0;
      set_outstanding[p] = 0;
    end
    for (int q = 0; q < CORES; q++) begin
      drive_snoop_ready[q] = 0;
      previous_snoop_valid[q] = 0;
      previous_snoop_ready[q] = 0;
      previous_snoop_data[q] = '0;
    end
    now_window = 0;
    now_k = 0;
    now_running = 0;
    window_zero = 0;
    init_seen = -1;
    evict_init_seen = -1;
    model_init = 0;
    longest_wait = 0;
    next_uid = 0;
    next_txid = 16'h0100;
    dut_may = 0;
    dut_must = 0;
    dut_reserve = 0;
    dut_own_hold = 0;
    dut_own_reserve = 0;
    close_in_hold = 0;
    close_in_reserve = 0;
    own_hold_seen = 0;
    last_cw_in = '0;
    last_ccw_in = '0;
    last_cw_note_in = '0;
    last_ccw_note_in = '0;
    last_k = 0;
    last_window = 0;
    last_running = 0;
    transfers = 0;
    decision_clean = 0;
    clear_pair_rules();
    pairs_formed = 0;
    alone_explained = 0;
    alone_unjudged = 0;
    last_lane_uid = -1;
    last_lane_transfer = -1;
    expect_snoops = 0;
    expect_forwards = 0;
    expect_parity = 0;
    expect_hold_windows = 0;
    counting = 1;
    measure_start = 0;
    measure_end = 0;
    measured = 0;
    latency_close = -1;
    latency_max = 0;
    latency_samples = 0;
    decision_valid_before = 0;
    single_pick_on = 0;
    single_pick_off_at = 0;
    single_pick_strict = 0;
    single_pick_strict_from = 0;
    single_pick_skipped = 0;
    single_pick_checked = 0;
    drive_inject_valid = 0;
    inject_accepted = 0;
    drive_inject_data = '0;
    drive_evict_valid = 0;
    drive_evict_data = '0;
    drive_decision_ready = 0;
    previous_decision_valid = 0;
    previous_decision_ready = 0;
    previous_decision_data = '0;
    gen_next_line = 37'h0_1234_5000;
    pool_base = 37'h0_0AB0_0000;
    send_index = 0;
    next_packet = 0;
    drive_ring_valid = 0;
    drive_ring_data = '0;
    traffic_defaults();

    limit = 60000;
    void'($value$plusargs("limit=%d", limit));
    run_test();
    finish_run();
  end

  initial begin : watchdog
    #1;
    while (now < limit)
      @(posedge core_clk);
    fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, limit));
    finish_run();
  end

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("dispatch pairs %0d, single picks with a rule that may hold the second %0d, single picks not judged %0d", pairs_formed,
             alone_explained, alone_unjudged);
    if (REVISION_B_ON)
      $display("single picks while SINGLE_PICK may act %0d, transfers checked for one snoop %0d", single_pick_skipped,
               single_pick_checked);
    if (errors > 0) begin
      $display("BENCH FAIL %s", first_failure);
      $error("%0d checks failed, first: %s", errors, first_failure);
    end else
      $display("BENCH PASS");
    $finish;
  endfunction

  // common start: both domains out of reset, filter initialized
  task automatic start_up();
    cycles(6);
    cfg_port = 1;
    cycles(2);
    core_port = 1;
    wait_init();
  endtask

  // directed traffic helpers
  // the background traffic reacts to decision timing, so it is kept off the sets of the placed snoops for the
  // rest of the run, and a directed expectation never depends on the latency of the pipeline
  function automatic int put(int src, logic [3:0] opcode, int core, logic [36:0] line, bit corrupt = 0);
    case_place[place_of(line)] = 1'b1;
    next_txid = next_txid + 16'd1;
    return push_stop(src, make_snoop(next_txid, 2'(core), 4'(src), opcode, line, corrupt));
  endfunction

  function automatic logic [36:0] line_in(int bank, int set, int tag);
    return {26'(tag), 8'(set), 3'(bank)};
  endfunction

  // stops in the order of the window after the current one, for pushes made in its last cycle
  function automatic int ranked(int rank);
    return mod16(now_window + 2 + rank);
  endfunction

  function automatic int dut_rank();
    return mod16(S - now_window - 2);
  endfunction

  task automatic next_slot();
    do
      to_cycle(7);
    while (dut_rank() > 11);
  endtask

  // a model that disagrees with the case means other traffic reached the case, a bench fault
  task automatic expect_field(int uid, logic [7:0] expected, string what);
    if (predicted_field.exists(uid) && predicted_field[uid] != expected)
      fail($sformatf("bench traffic: %s: model predicts %h, expected %h", what, predicted_field[uid], expected));
    if (!seen_field.exists(uid))
      fail($sformatf("%s: no decision seen", what));
    else if (seen_field[uid] != expected)
      fail($sformatf("%s: decision %h, expected %h", what, seen_field[uid], expected));
  endtask

  task automatic settle();
    drain();
    cycles(80);
  endtask

  task automatic measure_latency(int src, logic [63:0] data);
    settle();
    to_cycle(2);
    latency_close = -2;
    void'(push_stop(src, data));
    cycles(48);
  endtask

  task automatic report_rate(string name, int low);
    int rate;
    rate = rate_per_kcycle();
    $display("FIGURE %s %0d", name, rate);
    if (low > 0 && rate < low)
      fail($sformatf("%s %0d below %0d", name, rate, low));
  endtask

  task automatic test_workload();
    start_up();
    gen_mode = MODE_SPREAD;
    gen_hit = 4;
    evict_rate = 8;
    cycles(240);
    measure(now, 2400);
    cycles(2410);
    report_rate("snoops_per_kcycle", 0);
    drain();
    check_counters();
  endtask

  task automatic test_directed();
    int uid[10];
    int r;
    logic [36:0] line;
    logic [36:0] lines[9];
    start_up();

    // window-close latency, idle pipeline
    measure_latency(other_stop(3), snoop_for(other_stop(3), READ_SHARED, 1, line_in(1, 9, 77)));
    measure_latency(other_stop(9), snoop_for(other_stop(9), READ_ONCE, 0, line_in(4, 9, 78)));
    measure_latency(S, snoop_for(S, READ_UNIQUE, 2, line_in(7, 9, 79)));
    measure_latency(other_stop(12), snoop_for(other_stop(12), WRITE_UNIQUE, 3, line_in(0, 9, 80)));
    $display("FIGURE decision_latency_cycles %0d", latency_max);
    if (latency_samples != 4)
      fail($sformatf("%0d of 4 latency samples seen", latency_samples));
    if (latency_max > 8)
      fail($sformatf("decision latency %0d cycles over 8", latency_max));

    // same-line pairs: consecutive snoops in order on one line
    settle();
    next_slot();
    r = dut_rank();
    line = line_in(2, 10, 'h111);
    uid[0] = put(S, READ_SHARED, 0, line);
    uid[1] = put(ranked(r + 1), READ_UNIQUE, 2, line);
    uid[2] = put(ranked(r + 2), READ_SHARED, 1, line);
    settle();
    expect_field(uid[0], 8'h80, "local read then remote write, first");
    expect_field(uid[1], 8'h84, "local read then remote write, second");
    expect_field(uid[2], 8'h80, "remote read after the invalidation");

    next_slot();
    r = dut_rank();
    line = line_in(3, 11, 'h222);
    uid[0] = put(S, READ_SHARED, 1, line);
    uid[1] = put(S, READ_SHARED, 2, line);
    uid[2] = put(S, READ_UNIQUE, 3, line);
    uid[3] = put(ranked(r + 1), READ_SHARED, 0, line);
    uid[4] = put(ranked(r + 1), READ_ONCE, 0, line);
    settle();
    expect_field(uid[1], 8'h81, "second local read shares");
    expect_field(uid[2], 8'h98, "local write forwards to both readers");
    expect_field(uid[3], 8'hA3, "remote read finds the new owner");
    expect_field(uid[4], REVISION_B_ON ? 8'h81 : 8'hA3, "remote read once after the remote read");

    next_slot();
    r = dut_rank();
    lines[0] = line_in(4, 12, 'h331);
    lines[1] = line_in(4, 12, 'h332);
    uid[0] = put(S, READ_SHARED, 0, lines[0]);
    uid[1] = put(S, READ_SHARED, 0, lines[1]);
    uid[2] = put(S, UPGRADE, 1, lines[0]);
    uid[3] = put(ranked(r + 1), READ_UNIQUE, 0, lines[1]);
    uid[4] = put(ranked(r + 1), READ_ONCE, 0, lines[0]);
    settle();
    expect_field(uid[2], 8'h84, "upgrade forwards to the other reader");
    expect_field(uid[3], 8'h84, "second line of the set kept");
    expect_field(uid[4], 8'h8B, "owner after the upgrade");

    next_slot();
    r = dut_rank();
    line = line_in(5, 13, 'h441);
    uid[0] = put(S, READ_ONCE, 0, line);
    uid[1] = put(S, UPGRADE, 0, line);
    uid[2] = put(ranked(r + 1), WRITE_UNIQUE, 2, line);
    uid[3] = put(ranked(r + 2), READ_UNIQUE, 2, line);
    settle();
    expect_field(uid[0], 8'h80, "local read once allocates nothing");
    expect_field(uid[2], 8'h86, "remote write unique hits the owner");
    expect_field(uid[3], 8'h80, "line gone after write unique");

    // a full set: the victim is still found by the next snoop
    for (int w = 0; w < 8; w++)
      lines[w] = line_in(5, 77, 'h500 + w);
    lines[8] = line_in(5, 77, 'h508);
    for (int group = 0; group < 3; group++) begin
      next_slot();
      for (int w = 3 * group; w < 3 * group + 3 && w < 8; w++)
        void'(put(S, w == 0 || w == 5 ? READ_UNIQUE : READ_SHARED, (w + 1) % 4, lines[w]));
    end
    settle();
    next_slot();
    r = dut_rank();
    uid[0] = put(S, READ_SHARED, 0, lines[8]);
    uid[1] = put(ranked(r + 1), READ_UNIQUE, 3, lines[0]);
    uid[2] = put(ranked(r + 2), READ_SHARED, 3, lines[0]);
    settle();
    expect_field(uid[0], 8'h80, "allocation into a full set");
    expect_field(uid[1], 8'h8A, "remote write finds the victim's owner");
    expect_field(uid[2], 8'h8A, "remote read finds the victim's owner");
    cycles(100);
    next_slot();
    uid[3] = put(ranked(dut_rank() + 1), READ_UNIQUE, 3, lines[0]);
    settle();
    expect_field(uid[3], 8'h80, "victim entry freed by the acknowledgment");

    // late back-invalidation acknowledgment: the new entry survives it
    for (int w = 0; w < 8; w++)
      lines[w] = line_in(3, 50, 'h600 + w);
    lines[8] = line_in(3, 50, 'h608);
    for (int group = 0; group < 3; group++) begin
      next_slot();
      for (int w = 3 * group; w < 3 * group + 3 && w < 8; w++)
        void'(put(S, READ_SHARED, w == 0 ? 0 : 1 + w % 3, lines[w]));
    end
    settle();
    ack_min = 150;
    ack_max = 150;
    next_slot();
    uid[0] = put(S, READ_SHARED, 1, lines[8]);
    uid[1] = put(S, UPGRADE, 0, lines[0]);
    cycles(100);
    settle();
    ack_min = 2;
    ack_max = 12;
    expect_field(uid[0], 8'h80, "allocation that victimizes the line of core 0");
    expect_field(uid[1], 8'h80, "upgrade of core 0 while its line is a victim");
    next_slot();
    uid[2] = put(ranked(dut_rank() + 1), READ_SHARED, 2, lines[0]);
    settle();
    expect_field(uid[2], 8'h87, "new entry kept after the late acknowledgment");

    // eviction and re-request of one line by one core, bank kept busy
    line = line_in(6, 20, 'h777);
    next_slot();
    void'(put(S, READ_SHARED, 2, line));
    settle();
    for (int j = 1; j <= 4; j++)
      schedule[mod16(S + 4 * j - 2)] = {0};
    gen_mode = MODE_SCHEDULE;
    gen_bank = 6;
    gen_hold2_only = 1;
    cycles(120);
    for (int e = 0; e < 3; e++)
      push_eviction(line_in(6, 30 + e, 'h780 + e), e, 1'b0);
    push_eviction(line, 2, 1'b0);
    while (evict_feed.size() > 0)
      @(posedge core_clk);
    uid[0] = put(S, READ_SHARED, 2, line);
    cycles(200);
    gen_bank = -1;
    gen_hold2_only = 0;
    for (int j = 0; j < STOPS; j++)
      schedule[j].delete();
    settle();
    next_slot();
    uid[1] = put(ranked(dut_rank() + 1), READ_UNIQUE, 1, line);
    settle();
    expect_field(uid[0], 8'h80, "re-request after the eviction");
    expect_field(uid[1], 8'h90, "re-requested line still held by core 2");

    // an eviction racing another core's snoop of the same line: either order is allowed
    line = line_in(1, 40, 'hA11);
    next_slot();
    void'(put(S, READ_SHARED, 1, line));
    settle();
    next_slot();
    push_eviction(line, 1, 1'b0);
    uid[0] = put(ranked(dut_rank() + 1), READ_UNIQUE, 0, line);
    settle();
    if (seen_field.exists(uid[0]) && seen_field[uid[0]] != 8'h80 && seen_field[uid[0]] != 8'h88)
      fail($sformatf("remote write racing an eviction: decision %h", seen_field[uid[0]]));

    // victim buffer full: the fifth allocation in one bank waits for an acknowledgment
    for (int set = 0; set < 5; set++)
      for (int group = 0; group < 3; group++) begin
        next_slot();
        for (int w = 3 * group; w < 3 * group + 3 && w < 8; w++)
          void'(put(S, READ_SHARED, 3, line_in(7, 100 + set, 'h900 + w)));
      end
    settle();
    core_ready_low_from[3] = now + 1;
    core_ready_low_until[3] = now + 500;
    for (int set = 0; set < 5; set++) begin
      if (set % 3 == 0)
        next_slot();
      uid[set] = put(S, READ_SHARED, 0, line_in(7, 100 + set, 'h9F0));
    end
    cycles(300);
    if (seen_field.exists(uid[4]))
      fail("fifth allocation went ahead with a full victim buffer");
    settle();
    for (int set = 0; set < 5; set++)
      expect_field(uid[set], 8'h80, "allocation with a victim");
    case_owner(2, 161);
    case_owner_ways();
    case_patterns();
    case_deep_buffer(5);
    case_deep_buffer(11);
    check_counters();
  endtask

  // victim buffers of every bank, reorder buffers of every source

  task automatic test_victims();
    start_up();
    source_count = STOPS;
    for (int b = 0; b < bank_count; b++)
      case_owner(b, 162);
    for (int b = 0; b < bank_count; b++)
      case_victims(b);
    case_patterns();
    for (int j = 1; j < source_count; j++)
      case_deep_buffer(j);
    check_counters();
  endtask

  // local snoops collected for the stop under test, three per window
  logic [63:0] batch[$];
  int victim_serial[CORES];
  logic [36:0] probe_lines[$];

  function automatic void add_local(logic [3:0] opcode, int core, logic [36:0] line);
    case_place[place_of(line)] = 1'b1;
    next_txid = next_txid + 16'd1;
    batch.push_back(make_snoop(next_txid, 2'(core), S[3:0], opcode, line, 1'b0));
  endfunction

  task automatic send_locals();
    while (batch.size() > 0) begin
      next_slot();
      for (int i = 0; i < 3 && batch.size() > 0; i++)
        void'(push_stop(S, batch.pop_front()));
    end
  endtask

  // a remote snoop with random requester fields, so that forwarded data differs in every field
  function automatic int put_remote(int src, logic [3:0] opcode, logic [36:0] line, bit corrupt = 0);
    logic [63:0] data;
    case_place[place_of(line)] = 1'b1;
    data = random.next();
    data = make_snoop(data[15:0], data[17:16], 4'(src), opcode, line, corrupt);
    return push_stop(src, data);
  endfunction

  function automatic bit quiet_but_acks();
    if (order_queue.size() > 0 || decision_expected.size() > 0 || inject_feed.size() > 0 || dut_queue.size() > 0 || evict_feed.size() > 0)
      return 1'b0;
    for (int q = 0; q < CORES; q++)
      if (forward_expected[q].size() > 0)
        return 1'b0;
    for (int j = 0; j < STOPS; j++)
      if (stop_queue[j].size() > 0 || injected[j].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // settle with acknowledgments held back by ack_blocked
  task automatic quiet(int limit = 3000);
    int waited;
    waited = 0;
    while (!quiet_but_acks() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet_but_acks())
      fail($sformatf("traffic did not settle: %0d in order, %0d decisions, %0d/%0d/%0d/%0d forwards", order_queue.size(),
                     decision_expected.size(), forward_expected[0].size(), forward_expected[1].size(),
                     forward_expected[2].size(), forward_expected[3].size()));
    cycles(80);
  endtask

  // let the acknowledgments of some cores go, then hold them again
  task automatic release_acks(logic [3:0] cores);
    for (int q = 0; q < CORES; q++)
      if (cores[q])
        ack_blocked[q] = 0;
    cycles(40);
    while (evict_feed.size() > 0)
      @(posedge core_clk);
    cycles(100);
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 1;
  endtask

  // every victim line seen so far, probed by remote snoops that change nothing in this filter
  task automatic probe_victims();
    bit known;
    for (int v = 0; v < victim_count; v++)
      for (int b = 0; b < bank_count; b++)
        if (model.victim_presence[b][v] != 0) begin
          known = 0;
          foreach (probe_lines[i])
            if (probe_lines[i] == model.victim_line[b][v])
              known = 1;
          if (!known)
            probe_lines.push_back(model.victim_line[b][v]);
        end
    for (int i = 0; i < probe_lines.size(); i++)
      if (model.way_of(probe_lines[i]) < 0) begin
        void'(put_remote(other_stop(1 + i % 15), i % 3 == 2 ? WRITE_UNIQUE : READ_UNIQUE, probe_lines[i]));
        if (model.victim_of(probe_lines[i]) >= 0)
          void'(put_remote(other_stop(15 - i % 15), READ_ONCE, probe_lines[i]));
      end
    quiet();
  endtask

  function automatic logic [36:0] victim_held(int b, int core);
    for (int v = 0; v < victim_count; v++)
      if (model.victim_presence[b][v] == 4'(1 << core))
        return model.victim_line[b][v];
    fail($sformatf("bench traffic: no victim of core %0d in bank %0d", core, b));
    return '0;
  endfunction

  // one allocation into a full set of bank 0 whose lines core holds alone, so the victim is the core's
  task automatic victim_alloc(int b, int core, int count);
    int s;
    s = 171 + core;
    for (int i = 0; i < count; i++) begin
      add_local(READ_SHARED, core, line_in(b, s, 'hE00 + 16 * core + victim_serial[core]));
      victim_serial[core]++;
    end
  endtask


  // owner bit kept, moved and cleared by the updates of one way
  task automatic case_owner(int bank, int set);
    int uid[12];
    logic [36:0] line;
    logic [36:0] other;
    line = line_in(bank, set, 'hD01);
    other = line_in(bank, set, 'hD02);
    next_slot();
    uid[0] = put(S, READ_UNIQUE, 0, line);
    uid[1] = put(S, READ_SHARED, 1, line);
    settle();
    next_slot();
    uid[2] = put(ranked(dut_rank() + 1), READ_SHARED, 3, line);
    settle();
    next_slot();
    uid[3] = put(S, READ_UNIQUE, 2, line);
    settle();
    next_slot();
    uid[4] = put(ranked(dut_rank() + 1), READ_ONCE, 0, line);
    uid[5] = put(ranked(dut_rank() + 2), READ_SHARED, 1, line);
    settle();
    next_slot();
    uid[6] = put(S, READ_SHARED, 3, line);
    settle();
    push_eviction(line, 2, 1'b0);
    settle();
    next_slot();
    uid[7] = put(ranked(dut_rank() + 3), READ_SHARED, 0, line);
    settle();
    next_slot();
    uid[8] = put(ranked(dut_rank() + 1), WRITE_UNIQUE, 1, line);
    settle();
    next_slot();
    uid[9] = put(S, READ_SHARED, 1, other);
    uid[10] = put(ranked(dut_rank() + 1), READ_SHARED, 2, other);
    settle();
    // in revision B each READ_SHARED that hits the owner clears it (uid 1 and 5)
    expect_field(uid[0], 8'h80, "local read unique allocates the owner");
    expect_field(uid[1], 8'h87, "local read of an owned line");
    expect_field(uid[2], REVISION_B_ON ? 8'h81 : 8'h8F, "remote read of a line read by two cores");
    expect_field(uid[3], REVISION_B_ON ? 8'h8C : 8'h8E, "local read unique on a line another core holds");
    expect_field(uid[4], 8'h93, "remote read once finds the new owner");
    expect_field(uid[5], 8'h93, "remote read finds the new owner");
    expect_field(uid[6], REVISION_B_ON ? 8'h81 : 8'h93, "local read of the new owner's line");
    expect_field(uid[7], REVISION_B_ON ? 8'h81 : 8'hA3, "remote read after the owner's eviction");
    expect_field(uid[8], REVISION_B_ON ? 8'hA0 : 8'hA2, "remote write unique on the line");
    expect_field(uid[9], 8'h80, "allocation into the invalidated way");
    expect_field(uid[10], 8'h81, "no owner left in the reused way");
  endtask

  // order entries with every distance between the stops that have snoops
  logic [36:0] pool_lines[$];

  function automatic void put_pattern(int rank, int count);
    logic [36:0] line;
    int src;
    src = ranked(rank);
    for (int i = 0; i < count; i++) begin
      line = pool_lines[random.below(pool_lines.size())];
      if (src == S)
        void'(put(S, READ_ONCE, random.below(CORES), line));
      else
        void'(put_remote(src, random.chance(1, 2) ? READ_SHARED : READ_ONCE, line));
    end
  endfunction

  task automatic case_patterns();
    pool_lines.delete();
    for (int b = 0; b < BANKS; b++) begin
      add_local(READ_UNIQUE, b % 4, line_in(b, 190, 'hF00 + b));
      add_local(READ_SHARED, b % 4, line_in(b, 191, 'hF10 + b));
      add_local(READ_SHARED, (b + 1) % 4, line_in(b, 191, 'hF10 + b));
      pool_lines.push_back(line_in(b, 190, 'hF00 + b));
      pool_lines.push_back(line_in(b, 191, 'hF10 + b));
      pool_lines.push_back(line_in(b, 192, 'hF20 + b));
    end
    send_locals();
    settle();
    for (int a = 0; a < STOPS; a++) begin
      to_cycle(7);
      put_pattern(a, 1 + a % 3);
    end
    for (int a = 0; a < STOPS; a++)
      for (int d = 1; a + d < STOPS; d++) begin
        to_cycle(7);
        put_pattern(a, 1 + random.below(2));
        put_pattern(a + d, 1 + random.below(2));
      end
    for (int a = 0; a < STOPS; a += 3)
      for (int d = 1; d < STOPS; d++) begin
        to_cycle(7);
        put_pattern(a, 3);
        put_pattern((a + d) % STOPS, 1);
      end
    for (int n = 0; n < 40; n++) begin
      to_cycle(7);
      for (int a = 0; a < STOPS; a++)
        if (random.chance(1, 4))
          put_pattern(a, 1 + random.below(3));
    end
    settle();
  endtask

  // one source far ahead of the dispatcher, its reorder buffer deep in the macro, forwarded data compared in full
  task automatic case_deep_buffer(int offset);
    own_hold_allowed = 1;
    decision_ready_percent = 0;
    for (int i = 0; i < 40; i++)
      void'(put_remote(other_stop(offset), random.chance(1, 2) ? READ_SHARED : READ_ONCE, pool_lines[random.below(pool_lines.size())]));
    cycles(300);
    decision_ready_percent = 100;
    settle();
    core_ready_low_from[offset % 4] = now + 1;
    core_ready_low_until[offset % 4] = now + 300;
    for (int i = 0; i < 40; i++)
      void'(put_remote(other_stop(offset), i % 4 == 0 ? READ_ONCE : READ_SHARED, pool_lines[3 * (i % 8)]));
    cycles(320);
    settle();
    own_hold_allowed = 0;
  endtask

  // victim buffer entries taken and freed in changing orders, acknowledgments held per core
  task automatic case_victims(int vb);
    logic [36:0] line;
    logic [36:0] lines[2];
    int uid[4];
    // sets 171..174: every line of set 171 + c held by core c alone
    for (int c = 0; c < CORES; c++)
      for (int w = 0; w < WAYS; w++)
        add_local(READ_SHARED, c, line_in(vb, 171 + c, 'hE80 + 8 * c + w));
    // set 170: lines held by two or three cores, some owned
    for (int w = 0; w < WAYS; w++)
      add_local(w % 3 == 0 ? READ_UNIQUE : READ_SHARED, w % 3, line_in(vb, 170, 'hC00 + w));
    for (int w = 0; w < WAYS; w++) begin
      add_local(READ_SHARED, (w + 1) % 3, line_in(vb, 170, 'hC00 + w));
      if (w % 2 == 0)
        add_local(READ_SHARED, (w + 2) % 3, line_in(vb, 170, 'hC00 + w));
    end
    send_locals();
    settle();

    // four victims with several holders, acknowledged core by core
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 1;
    for (int i = 0; i < 4; i++) begin
      add_local(READ_SHARED, 3, line_in(vb, 170, 'hC10 + i));
    end
    send_locals();
    quiet();
    probe_victims();
    release_acks(4'b0001);
    probe_victims();
    release_acks(4'b0100);
    probe_victims();
    release_acks(4'b0010);
    probe_victims();
    probe_lines.delete();

    // entries filled in one order and freed in others
    victim_alloc(vb, 0, 1);
    victim_alloc(vb, 1, 1);
    victim_alloc(vb, 2, 1);
    victim_alloc(vb, 3, 1);
    send_locals();
    quiet();
    probe_victims();
    release_acks(4'b0010);
    victim_alloc(vb, 1, 1);
    send_locals();
    quiet();
    probe_victims();
    release_acks(4'b0100);
    victim_alloc(vb, 2, 1);
    send_locals();
    quiet();
    probe_victims();
    release_acks(4'b1001);
    victim_alloc(vb, 3, 1);
    victim_alloc(vb, 0, 1);
    send_locals();
    quiet();
    probe_victims();
    release_acks(4'b0110);
    victim_alloc(vb, 2, 1);
    victim_alloc(vb, 1, 1);
    send_locals();
    quiet();
    probe_victims();
    release_acks(4'b0001);
    victim_alloc(vb, 0, 1);
    send_locals();
    quiet();
    probe_victims();

    // one free entry: the second of two allocations in a row waits for an acknowledgment
    release_acks(4'b1000);
    next_slot();
    for (int i = 0; i < 2; i++) begin
      line = line_in(vb, 171 + i, 'hE00 + 16 * i + victim_serial[i]);
      victim_serial[i]++;
      uid[i] = put(S, READ_SHARED, i, line);
    end
    cycles(300);
    if (!seen_field.exists(uid[0]))
      fail("allocation held back with a free victim entry");
    if (seen_field.exists(uid[1]))
      fail("second allocation went ahead with a full victim buffer");
    release_acks(4'b0100);
    quiet();
    probe_victims();

    // two free entries: two allocations in a row go, the third waits
    release_acks(4'b0001);
    next_slot();
    for (int i = 0; i < 3; i++) begin
      line = line_in(vb, 173 + i % 2, 'hE00 + 16 * (2 + i % 2) + victim_serial[2 + i % 2]);
      victim_serial[2 + i % 2]++;
      uid[i] = put(S, READ_SHARED, 2 + i % 2, line);
    end
    cycles(300);
    if (!seen_field.exists(uid[0]) || !seen_field.exists(uid[1]))
      fail("allocations held back with two free victim entries");
    if (seen_field.exists(uid[2]))
      fail("third allocation went ahead with a full victim buffer");
    release_acks(4'b0010);
    quiet();
    probe_victims();

    // one dispatch pair sending forwards and back-invalidations of both lanes to one core, its ready toggling
    release_acks(4'b1111);
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 0;
    for (int q = 1; q < CORES; q++)
      for (int w = 0; w < WAYS; w++)
        add_local(READ_SHARED, q, line_in((vb + 1) % BANKS, 180 + q, 'hB80 + 8 * q + w));
    send_locals();
    settle();
    for (int q = 1; q < CORES; q++) begin
      for (int c = 0; c < CORES; c++)
        ack_blocked[c] = 1;
      victim_alloc(vb, q, 1);
      add_local(READ_SHARED, q, line_in((vb + 1) % BANKS, 180 + q, 'hBE0 + q));
      send_locals();
      quiet();
      lines[0] = victim_held(vb, q);
      lines[1] = victim_held((vb + 1) % BANKS, q);
      core_ready_percent[q] = 50;
      core_ready_percent[(q + 1) % 4] = 70;
      next_slot();
      uid[0] = put(S, READ_UNIQUE, (q + 1) % 4, lines[0]);
      uid[1] = put(S, READ_UNIQUE, (q + 1) % 4, lines[1]);
      quiet();
      core_ready_percent[q] = 100;
      core_ready_percent[(q + 1) % 4] = 100;
      probe_victims();
      release_acks(4'(1 << q));
    end
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 0;
    settle();
    probe_victims();
  endtask

  task automatic test_filter();
    start_up();
    gen_mode = MODE_RANDOM;
    gen_rate = 20;
    gen_local = 48;
    gen_queue_limit = 3;
    gen_hit = 24;
    gen_write_hit = 4;
    gen_pool_sets = 3;
    gen_pool_tags = 20;
    gen_odd = 4;
    evict_rate = 40;
    ack_min = 1;
    ack_max = 80;
    for (int q = 0; q < CORES; q++)
      core_ready_percent[q] = 85;
    decision_ready_percent = 75;
    cycles(5000);
    for (int q = 0; q < CORES; q++)
      core_ready_percent[q] = 100;
    decision_ready_percent = 100;
    drain();
    check_counters();
  endtask

  task automatic test_reset_core();
    logic [7:0] value;
    longint snoop_count;
    longint forward_count;
    int start;
    int polls;
    start_up();
    gen_mode = MODE_RANDOM;
    gen_rate = 32;
    gen_local = 32;
    gen_hit = 16;
    gen_queue_limit = 3;
    evict_rate = 16;
    for (int q = 0; q < CORES; q++)
      core_ready_percent[q] = 90;
    decision_ready_percent = 90;
    cycles(1200 + random.below(8));

    // core reset alone: register ring keeps answering, snapshot waits for the core side
    core_port = 0;
    start = now;
    cycles(30);
    reg_expect(8'h00, 8'(S));
    reg_expect(8'h02, 8'h00, 8'h02);
    reg_write(8'h03, 8'h01, 8'h00);
    reg_expect(8'h02, 8'h01, 8'h01);
    while (now < start + 200)
      @(posedge core_clk);
    reg_expect(8'h02, 8'h01, 8'h01);

    // an access in the first cycle after the reset ends
    void'(push_stop(S, generate_snoop(S, -1)));
    push_eviction(line_in(1, 1, 'h123), 1, 1'b0);
    core_port = 1;
    polls = 0;
    do begin
      reg_read(8'h02, value);
      polls++;
    end while (value[0] && polls < 40);
    if (value[0])
      fail("snapshot started in core reset never completed");
    read_counter(8'h04, 4, snoop_count);
    read_counter(8'h08, 4, forward_count);
    if (snoop_count != 0 || forward_count != 0)
      fail($sformatf("snapshot after core reset reads %0d snoops %0d forwards", snoop_count, forward_count));
    wait_init();
    reg_expect(8'h02, 8'h02);
    cycles(1500);
    drain();
    check_counters();
  endtask

  bit background_run;
  bit background_busy;

  initial begin : background_registers
    logic [7:0] value;
    bit ok;
    int count;
    count = 0;
    background_busy = 0;
    background_run = 0;
    forever begin
      @(posedge cfg_clk);
      background_busy = background_run;
      if (!background_run)
        continue;
      case (count % 3)
        0: begin
          reg_access(S, 1'b0, 8'h00, 8'h00, value, ok);
          if (ok && value != 8'(S))
            fail($sformatf("STOP_ID reads %h in traffic", value));
        end
        1: begin
          reg_access(mod16(S + 4), 1'b1, 8'h01, 8'(count), value, ok);
          if (ok && value != 8'(count))
            fail("packet for another stop changed");
        end
        default: begin
          reg_access(S, 1'b0, 8'h02, 8'h00, value, ok);
          if (ok && value != 8'h02)
            fail($sformatf("STATUS reads %h in traffic", value));
        end
      endcase
      count++;
      background_busy = 0;
    end
  end

  task automatic test_registers();
    logic [7:0] value;
    bit ok;
    reg_expect(8'h00, 8'(S));
    reg_write(8'h00, 8'hFF, 8'(S));
    reg_expect(8'h01, 8'h02);
    reg_write(8'h01, 8'hFF, control_value(8'hFF));
    reg_write(8'h01, 8'h01, control_value(8'h01));
    reg_expect(8'h01, control_value(8'h01));
    reg_write(8'h01, 8'h02, 8'h02);
    reg_expect(8'h02, 8'h02);
    reg_write(8'h02, 8'hFF, 8'h02);
    reg_expect(8'h03, 8'h00);
    for (int a = 4; a < 16; a++)
      reg_expect(8'(a), 8'h00);
    reg_write(8'h05, 8'h77, 8'h00);
    reg_expect(8'h10, 8'h00);
    reg_expect(8'h80, 8'h00);
    reg_expect(8'hFF, 8'h00);
    reg_write(8'h40, 8'h5A, 8'h00);
    for (int t = 1; t < 16; t += 5) begin
      reg_access(mod16(S + t), t % 2, 8'(t), 8'(16 * t + 3), value, ok);
      if (!ok || value != 8'(16 * t + 3))
        fail($sformatf("packet for stop %0d not passed", mod16(S + t)));
    end
    reg_packet({1'b1, 1'b0, 2'b00, 4'(S)}, 8'h00, 8'h3C, 1'b0, value, ok);
    if (!ok || value != 8'h3C)
      fail("response packet for this stop not passed");

    // counters hold while COUNT_ENABLE is clear
    reg_write(8'h01, 8'h00, 8'h00);
    cycles(30);
    counting = 0;
    gen_mode = MODE_RANDOM;
    gen_rate = 24;
    gen_local = 24;
    gen_hit = 16;
    gen_corrupt = 4;
    cycles(500);
    drain();
    check_counters();
    reg_write(8'h01, 8'h03, control_value(8'h03));
    cycles(30);
    counting = 1;
    gen_mode = MODE_RANDOM;
    own_hold_allowed = 0;
    stop_hold_knob[other_stop(6)] = 1;
    cycles(16);
    stop_hold_knob[other_stop(6)] = 0;
    cycles(500);
    gen_corrupt = 0;
    drain();
    check_counters();
  endtask

  task automatic test_reset_cfg();
    logic [7:0] value;
    bit ok;
    start_up();
    test_registers();

    // cfg reset alone in mid-traffic
    reg_write(8'h01, 8'h00, 8'h00);
    counting = 0;
    gen_mode = MODE_RANDOM;
    gen_rate = 32;
    gen_local = 32;
    evict_rate = 16;
    background_run = 1;
    cycles(400);
    repeat (random.below(5) + 1)
      @(posedge cfg_clk);
    cfg_port = 0;
    repeat (12)
      @(posedge cfg_clk);
    background_run = 0;
    while (background_busy)
      @(posedge cfg_clk);
    cfg_port = 1;
    reg_packet({1'b0, 1'b0, 2'b00, 4'(S)}, 8'h01, 8'h00, 1'b1, value, ok);
    if (!ok)
      fail("packet in the first cycle after cfg reset got no answer");
    else if (value != 8'h02)
      fail($sformatf("CONTROL reads %h after cfg reset", value));
    reg_expect(8'h04, 8'h00);
    reg_expect(8'h08, 8'h00);
    reg_expect(8'h02, 8'h02);
    cycles(600);
    drain();
  endtask

  task automatic test_starve();
    int bound;
    start_up();
    gen_mode = MODE_TRICKLE;
    gen_rate = 100;
    gen_queue_limit = 3;
    gen_read_once = 1;
    gen_hit = 4;
    cycles(40);
    longest_wait = 0;
    cycles(3000);
    // a head that first waits in cycle 1 of window n-1 is next allowed in cycle 0 of window n (no hold in this
    // phase); failing there sets its own reserve for window n+1, which every stop sees at the close of n+1, so
    // window n+2 injects in cycle 0 only and the ring is free in cycle 0 of n+3: 7 + 3 * 8 = 31 cycles
    bound = 31;
    $display("FIGURE longest_inject_wait_cycles %0d", longest_wait);
    if (longest_wait > bound)
      fail($sformatf("stop %0d waited %0d cycles for its slot until cycle %0d, over %0d", longest_stop, longest_wait, longest_at, bound));

    // hold from other stops
    for (int w = 0; w < 120; w++) begin
      to_cycle(0);
      for (int j = 0; j < STOPS; j++)
        stop_hold_knob[j] = j != S && random.chance(1, 40);
    end
    for (int j = 0; j < STOPS; j++)
      stop_hold_knob[j] = 0;
    drain();
    check_counters();
  endtask

  task automatic test_stall();
    start_up();
    own_hold_allowed = 1;
    gen_mode = MODE_RANDOM;
    gen_rate = 0;
    gen_local = 64;
    gen_owned = 1;
    gen_local_core = 1;
    gen_queue_limit = 3;
    cycles(600);
    gen_local_core = -1;
    gen_mode = MODE_SPREAD;
    gen_queue_limit = 2;
    gen_owned = 32;
    gen_hit = 4;
    cycles(300);
    core_ready_low_from[1] = now + 1;
    core_ready_low_until[1] = now + 501;
    cycles(500);
    if (!own_hold_seen)
      fail("hold never raised while core 1 was stalled");
    cycles(600);
    drain(5000);
    check_counters();
  endtask

  task automatic test_bursts();
    int base[8];
    int cycles_of[8][3];
    start_up();
    // schedule at the full rate with runs of three from one source
    schedule[S] = {0, 1, 2};
    schedule[mod16(S + 8)] = {0, 1, 2};
    schedule[mod16(S - 4)] = {0, 2, 7};
    schedule[mod16(S + 4)] = {0, 2, 7};
    schedule[mod16(S - 5)] = {2};
    schedule[mod16(S + 5)] = {2};
    schedule[mod16(S + 3)] = {2};
    schedule[mod16(S - 3)] = {2};
    gen_mode = MODE_SCHEDULE;
    gen_sequential = 1;
    gen_hold2_only = 1;
    cycles(200);
    measure(now, 2000);
    cycles(2010);
    report_rate("burst_per_kcycle", 1980);

    // sequential lines in global order, every lookup updating
    for (int j = 0; j < STOPS; j++)
      schedule[j].delete();
    gen_mode = MODE_SPREAD;
    cycles(200);
    measure(now, 1600);
    cycles(1610);
    report_rate("sequential_per_kcycle", 1980);
    drain();
    check_counters();
  endtask

  task automatic test_forward_heavy();
    start_up();
    gen_mode = MODE_RANDOM;
    gen_rate = 0;
    gen_local = 64;
    gen_owned = 1;
    gen_queue_limit = 3;
    cycles(700);
    gen_mode = MODE_SPREAD;
    gen_queue_limit = 2;
    gen_owned = 40;
    gen_write_hit = 2;
    gen_hit = 4;
    evict_rate = 4;
    cycles(200);
    measure(now, 2000);
    cycles(2010);
    report_rate("forward_heavy_per_kcycle", 0);
    drain();
    case_forward_pairs();
    check_counters();
  endtask

  // every way of every bank: a line read by two local cores is not owned, so a remote read forwards nothing
  task automatic case_owner_ways();
    int uid[WAYS];
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++)
        add_local(READ_SHARED, 0, line_in(b, 150, 'h700 + w));
      for (int w = 0; w < WAYS; w++)
        add_local(READ_SHARED, 1 + w % 3, line_in(b, 150, 'h700 + w));
      send_locals();
      settle();
      to_cycle(7);
      for (int w = 0; w < WAYS; w++)
        uid[w] = put_remote(other_stop(1 + w), w % 2 == 0 ? READ_SHARED : READ_ONCE, line_in(b, 150, 'h700 + w));
      settle();
      for (int w = 0; w < WAYS; w++)
        expect_field(uid[w], 8'h81, $sformatf("remote read of a line two local cores hold in bank %0d", b));
    end
  endtask

  // every dispatch pair forwards once to each of two cores, so each of their ports takes one snoop a
  // cycle and the decisions keep the full rate
  task automatic case_forward_pairs();
    int rate;
    for (int b = 0; b < BANKS; b++)
      for (int c = 0; c < CORES; c++) begin
        owned_lines[b][c].delete();
        for (int i = 0; i < 2; i++) begin
          add_local(READ_UNIQUE, c, line_in(b, 120 + 2 * c + i, 'h680 + 16 * c + i));
          owned_lines[b][c].push_back(line_in(b, 120 + 2 * c + i, 'h680 + 16 * c + i));
        end
      end
    send_locals();
    settle();
    for (int phase = 0; phase < 2; phase++) begin
      pattern_cores[0] = 2 * phase;
      pattern_cores[1] = 2 * phase + 1;
      gen_mode = MODE_SPREAD;
      cycles(200);
      measure(now, 1200);
      cycles(1210);
      rate = rate_per_kcycle();
      if (rate < 1980)
        fail($sformatf("%0d decisions per kcycle with one forward a pair to each of cores %0d and %0d, below 1980", rate,
                       pattern_cores[0], pattern_cores[1]));
      drain();
    end
    pattern_cores[0] = -1;
    pattern_cores[1] = -1;
  endtask

  // pair rules against a full victim buffer in bank vb. Four allocations into set 140, whose lines
  // core 0 holds alone, victimize four of them while core 0's acknowledgments are held back.
  int fill_serial;

  task automatic fill_victims(int vb);
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 1;
    for (int i = 0; i < 4; i++) begin
      add_local(READ_SHARED, 0, line_in(vb, 140, 'h400 + fill_serial));
      fill_serial++;
    end
    send_locals();
    quiet();
    if (victims_live(vb) != 4)
      fail($sformatf("bench traffic: %0d live victim entries in bank %0d, expected 4", victims_live(vb), vb));
  endtask

  function automatic int put_as(int src, logic [3:0] requester, logic [3:0] opcode, int core, logic [36:0] line);
    case_place[place_of(line)] = 1'b1;
    next_txid = next_txid + 16'd1;
    return push_stop(src, make_snoop(next_txid, 2'(core), requester, opcode, line, 1'b0));
  endfunction

  task automatic expect_pair(int first, int second, bit together, string what);
    if (!seen_transfer.exists(first) || !seen_transfer.exists(second))
      fail($sformatf("%s: no decision seen", what));
    else if ((seen_transfer[first] == seen_transfer[second]) != together)
      fail($sformatf("%s: decisions in transfers %0d and %0d", what, seen_transfer[first], seen_transfer[second]));
  endtask

  // a candidate pair on banks yb and vb from the sources first and second, placed in one window; B
  // allocates when its requester field is this stop
  task automatic put_candidates(int first, int second, bit allocate, int yb, int vb, int serial, output int uid[2]);
    logic [36:0] line_a;
    logic [36:0] line_b;
    line_a = line_in(yb, 141 + serial % 8, 'h500 + serial);
    line_b = line_in(vb, 150 + serial % 8, 'h500 + serial);
    if (first == S || second == S)
      next_slot();
    else
      to_cycle(7);
    uid[0] = first == S ? put(S, READ_ONCE, 1, line_a) : put_remote(first, READ_ONCE, line_a);
    uid[1] = put_as(second, allocate ? S[3:0] : 4'(second), second == S && !allocate ? READ_ONCE : READ_SHARED, 2, line_b);
  endtask

  task automatic test_pairs();
    int vb;
    int yb;
    int uid[2];
    int serial;
    int first;
    logic [63:0] held;
    start_up();
    vb = 6;
    yb = 3;
    fill_serial = 0;
    for (int w = 0; w < WAYS; w++) begin
      add_local(READ_SHARED, 0, line_in(vb, 140, 'h400 + fill_serial));
      fill_serial++;
    end
    send_locals();
    settle();

    // a second candidate that does not allocate goes with the first, whatever the victim room
    fill_victims(vb);
    serial = 0;
    for (int j = 0; j < STOPS; j++) begin
      put_candidates(j, j, 1'b0, yb, vb, serial, uid);
      serial++;
      quiet();
      expect_pair(uid[0], uid[1], 1'b1, $sformatf("two snoops of stop %0d, the second on a bank without victim room", j));
    end
    for (int k = 0; k < STOPS - 1; k++) begin
      to_cycle(7);
      if (ranked(k) == S || ranked(k + 1) == S)
        continue;
      first = ranked(k);
      uid[0] = put_remote(first, READ_ONCE, line_in(yb, 141 + serial % 8, 'h500 + serial));
      uid[1] = put_remote(ranked(k + 1), READ_SHARED, line_in(vb, 150 + serial % 8, 'h500 + serial));
      serial++;
      quiet();
      expect_pair(uid[0], uid[1], 1'b1, $sformatf("snoops of stops %0d and %0d, the second on a bank without victim room",
                                                  first, mod16(first + 1)));
    end
    release_acks(4'b0001);
    quiet();

    // an allocating second candidate waits for a free victim entry, and the first goes alone
    for (int j = 0; j < STOPS + 3; j++) begin
      fill_victims(vb);
      if (j < STOPS)
        put_candidates(j, j, 1'b1, yb, vb, serial, uid);
      else begin
        do begin
          to_cycle(7);
          first = ranked(5 * (j - STOPS));
        end while (first == S || ranked(5 * (j - STOPS) + 1) == S);
        uid[0] = put_remote(first, READ_ONCE, line_in(yb, 141 + serial % 8, 'h500 + serial));
        uid[1] = put_as(ranked(5 * (j - STOPS) + 1), S[3:0], READ_SHARED, 2, line_in(vb, 150 + serial % 8, 'h500 + serial));
      end
      serial++;
      held = snoops[uid[1]].data;
      first = snoops[uid[1]].src;
      cycles(150);
      if (!seen_field.exists(uid[0]))
        fail($sformatf("the snoop before %s was held back with it", describe(held)));
      if (seen_field.exists(uid[1]))
        fail($sformatf("allocating snoop %s of stop %0d went ahead with no free victim entry in bank %0d", describe(held), first, vb));
      release_acks(4'b0001);
      quiet();
      expect_field(uid[1], 8'h80, "allocation after the victim entries were freed");
    end
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 0;
    settle();
    check_counters();
  endtask

  task automatic test_parity();
    int uid[4];
    logic [36:0] line;
    start_up();
    gen_mode = MODE_RANDOM;
    gen_rate = 24;
    gen_local = 32;
    gen_corrupt = 6;
    gen_odd = 6;
    gen_hit = 16;
    gen_queue_limit = 3;
    evict_rate = 8;
    for (int q = 0; q < CORES; q++)
      core_ready_percent[q] = 90;
    cycles(2500);
    gen_corrupt = 0;
    gen_odd = 0;
    settle();

    // a corrupted allocation leaves no entry
    line = line_in(2, 200, 'hBAD);
    next_slot();
    uid[0] = put(S, READ_UNIQUE, 1, line, 1'b1);
    uid[1] = put(ranked(dut_rank() + 1), READ_UNIQUE, 2, line);
    uid[2] = put(ranked(dut_rank() + 2), READ_SHARED, 2, line, 1'b1);
    settle();
    expect_field(uid[0], 8'hC0, "corrupted local snoop");
    expect_field(uid[1], 8'h80, "no entry from a corrupted snoop");
    expect_field(uid[2], 8'hC0, "corrupted remote snoop");
    check_counters();
  endtask

  // revision B: owner bits cleared by READ_SHARED, and the SINGLE_PICK bit

  function automatic bit needs_revision_b();
    if (!REVISION_B_ON)
      fail({"test ", test_name, " needs the REVISION_B define"});
    return REVISION_B_ON;
  endfunction

  // fields of a remote read and a remote write of a line that no victim entry holds
  function automatic logic [7:0] read_field(logic [3:0] presence, bit owned);
    if (owned && presence != 0)
      return {2'b10, presence, 2'b11};
    return {7'b1000000, presence != 0};
  endfunction

  function automatic logic [7:0] write_field(logic [3:0] presence, bit owned);
    return {2'b10, presence, owned && presence != 0, 1'b0};
  endfunction

  // remote snoops collected for one order entry
  typedef struct {
    logic [3:0] opcode;
    logic [36:0] line;
    bit corrupt;
  } step_t;
  step_t steps[$];
  int placed[$];

  function automatic void step(logic [3:0] opcode, logic [36:0] line, bit corrupt = 0);
    step_t item;
    item.opcode = opcode;
    item.line = line;
    item.corrupt = corrupt;
    steps.push_back(item);
  endfunction

  // the steps as consecutive snoops of one order entry, one stop each; with local_core >= 0 the
  // first is a local snoop of that core
  task automatic place_steps(int local_core = -1);
    int rank;
    int first;
    placed.delete();
    first = 0;
    if (local_core >= 0) begin
      next_slot();
      rank = dut_rank();
      placed.push_back(put(S, steps[0].opcode, local_core, steps[0].line, steps[0].corrupt));
      rank++;
      first = 1;
    end else begin
      to_cycle(7);
      rank = 0;
    end
    for (int i = first; i < steps.size(); i++) begin
      if (ranked(rank) == S)
        rank++;
      if (rank >= STOPS)
        fail("bench traffic: more steps than stops after the first");
      placed.push_back(put_remote(ranked(rank), steps[i].opcode, steps[i].line, steps[i].corrupt));
      rank++;
    end
    steps.delete();
  endtask

  // the decision of uid in lane, distance cycles after the decision of base
  task automatic expect_place(int uid, int base, int lane, int distance, string what);
    if (!seen_lane.exists(uid) || !seen_lane.exists(base))
      fail($sformatf("%s: no decision seen", what));
    else if (seen_entry[uid] != seen_entry[base] || !seen_on_time[uid] || !seen_on_time[base])
      fail($sformatf("bench traffic: %s: not in one order entry on an idle decision port", what));
    else if (seen_lane[uid] != lane || seen_time[uid] - seen_time[base] != distance)
      fail($sformatf("%s: lane %0d %0d cycles after the first, expected lane %0d %0d cycles after", what, seen_lane[uid],
                     seen_time[uid] - seen_time[base], lane, distance));
  endtask

  // lines whose holders are known, probed by remote reads and then by remote writes (at most 7)
  logic [36:0] held_line[$];
  logic [3:0] held_presence[$];
  bit held_owned[$];

  function automatic void expect_holders(logic [36:0] line, logic [3:0] presence, bit owned);
    held_line.push_back(line);
    held_presence.push_back(presence);
    held_owned.push_back(owned);
  endfunction

  task automatic probe_holders(string what);
    int uid[$];
    int count;
    count = held_line.size();
    for (int i = 0; i < count; i++)
      step(READ_ONCE, held_line[i]);
    for (int i = 0; i < count; i++)
      step(WRITE_UNIQUE, held_line[i]);
    place_steps();
    uid = placed;
    quiet();
    for (int i = 0; i < count; i++) begin
      expect_field(uid[i], read_field(held_presence[i], held_owned[i]), $sformatf("%s: read of %h", what, held_line[i]));
      expect_field(uid[count + i], write_field(held_presence[i], held_owned[i]), $sformatf("%s: write of %h", what,
                   held_line[i]));
    end
    held_line.delete();
    held_presence.delete();
    held_owned.delete();
  endtask

  // the held acknowledgment of core for line, offered now
  function automatic void send_ack(logic [36:0] line, int core);
    for (int i = 0; i < ack_wait.size(); i++)
      if (ack_wait[i].line == line && ack_wait[i].core == core) begin
        push_eviction(line, core, 1'b1);
        line_feed[line]--;
        ack_wait.delete(i);
        return;
      end
    fail($sformatf("bench traffic: no acknowledgment of core %0d held for %h", core, line));
  endfunction

  // local and remote reads of owned, unowned and absent lines
  task automatic case_clear_owner();
    logic [36:0] line[6];
    int uid[6];
    int r;
    for (int i = 0; i < 6; i++)
      line[i] = line_in(i, 30, 'hA00 + i);
    add_local(READ_UNIQUE, 2, line[0]);
    add_local(READ_UNIQUE, 1, line[1]);
    add_local(READ_UNIQUE, 0, line[2]);
    add_local(READ_SHARED, 0, line[3]);
    add_local(READ_SHARED, 1, line[3]);
    add_local(READ_SHARED, 3, line[4]);
    send_locals();
    settle();

    next_slot();
    r = dut_rank();
    uid[0] = put(S, READ_SHARED, 3, line[1]);
    uid[1] = put(S, READ_SHARED, 0, line[2]);
    uid[2] = put(ranked(r + 1), READ_SHARED, 0, line[0]);
    uid[3] = put(ranked(r + 2), READ_SHARED, 2, line[3]);
    uid[4] = put(ranked(r + 3), READ_SHARED, 1, line[4]);
    uid[5] = put(ranked(r + 4), READ_SHARED, 1, line[5]);
    settle();
    expect_field(uid[0], 8'h8B, "local read of a line another core owns");
    expect_field(uid[1], 8'h80, "local read by the owner");
    expect_field(uid[2], 8'h93, "remote read of an owned line");
    expect_field(uid[3], 8'h81, "remote read of a line two cores share");
    expect_field(uid[4], 8'h81, "remote read of a line one core holds unowned");
    expect_field(uid[5], 8'h80, "remote read of a line no core holds");
    expect_holders(line[0], 4'b0100, 0);
    expect_holders(line[1], 4'b1010, 0);
    expect_holders(line[2], 4'b0001, 0);
    expect_holders(line[3], 4'b0011, 0);
    expect_holders(line[4], 4'b1000, 0);
    expect_holders(line[5], 4'b0000, 0);
    probe_holders("lines after READ_SHARED");
  endtask

  // the row write of a READ_SHARED leaves the other ways of its set as they were
  task automatic case_clear_owner_row();
    logic [36:0] line[WAYS];
    logic [3:0] presence[WAYS];
    bit owned[WAYS];
    int uid[3];
    for (int w = 0; w < WAYS; w++) begin
      line[w] = line_in(6, 31, 'hA10 + w);
      if (w % 2 == 0) begin
        add_local(READ_UNIQUE, w / 2, line[w]);
        presence[w] = 4'(1 << (w / 2));
        owned[w] = 1;
      end else begin
        add_local(READ_SHARED, w % 4, line[w]);
        add_local(READ_SHARED, (w + 1) % 4, line[w]);
        presence[w] = 4'(1 << (w % 4)) | 4'(1 << ((w + 1) % 4));
        owned[w] = 0;
      end
    end
    send_locals();
    settle();

    step(READ_SHARED, line[2]);
    step(READ_SHARED, line[3]);
    step(READ_SHARED, line[6]);
    place_steps();
    for (int i = 0; i < 3; i++)
      uid[i] = placed[i];
    settle();
    expect_field(uid[0], read_field(presence[2], 1), "read of an owned way");
    expect_field(uid[1], read_field(presence[3], 0), "read of a shared way");
    expect_field(uid[2], read_field(presence[6], 1), "read of a second owned way");
    owned[2] = 0;
    owned[6] = 0;
    for (int half = 0; half < 2; half++) begin
      for (int w = 4 * half; w < 4 * half + 4; w++)
        expect_holders(line[w], presence[w], owned[w]);
      probe_holders("ways of a set after READ_SHARED");
    end
  endtask

  // every way of every bank: an unmarked report that leaves a holder of an unowned line, sent by one of
  // its two sharers or by a core without it, makes no owner
  task automatic case_report_ways();
    logic [36:0] line[BANKS][WAYS];
    logic [3:0] presence[BANKS][WAYS];
    int first;
    int second;
    int reporter;
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++) begin
        line[b][w] = line_in(b, 120, 'hC60 + w);
        first = (b + w) % CORES;
        second = (first + 1 + w % 3) % CORES;
        add_local(READ_SHARED, first, line[b][w]);
        add_local(READ_SHARED, second, line[b][w]);
        presence[b][w] = 4'(1 << first) | 4'(1 << second);
      end
    send_locals();
    settle();

    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < WAYS; w++) begin
        if (model.way_of(line[b][w]) != w)
          fail($sformatf("bench traffic: line %h not in way %0d of bank %0d", line[b][w], w, b));
        reporter = (b + w) % CORES;
        while (w % 2 == 1 && presence[b][w][reporter])
          reporter = (reporter + 1) % CORES;
        push_eviction(line[b][w], reporter, 1'b0);
        presence[b][w][reporter] = 1'b0;
      end
    settle();

    for (int b = 0; b < BANKS; b++)
      for (int half = 0; half < 2; half++) begin
        for (int w = 4 * half; w < 4 * half + 4; w++)
          expect_holders(line[b][w], presence[b][w], 0);
        probe_holders($sformatf("unowned ways of bank %0d after an unmarked report", b));
      end
  endtask

  // READ_SHARED in lane 1 of a pair whose lane 0 carries another request on another bank
  task automatic case_lane_one(int v);
    logic [3:0] opcode[2];
    bit corrupt[2];
    logic [36:0] line[2];
    int owner[2];
    int local_core;
    int uid[2];
    logic [3:0] presence;
    bit owned;
    for (int lane = 0; lane < 2; lane++) begin
      line[lane] = line_in((v + 3 * lane) % BANKS, 40 + v, 'hB00 + 16 * lane + v);
      owner[lane] = (v + lane) % CORES;
      corrupt[lane] = 0;
      add_local(READ_UNIQUE, owner[lane], line[lane]);
    end
    send_locals();
    settle();

    local_core = -1;
    opcode[1] = READ_SHARED;
    case (v)
      0, 10: opcode[0] = READ_ONCE;
      1: opcode[0] = 4'd9;
      2: opcode[0] = BACK_INVALIDATE;
      3, 11: opcode[0] = READ_UNIQUE;
      4, 15: opcode[0] = WRITE_UNIQUE;
      5: opcode[0] = UPGRADE;
      6: begin
        opcode[0] = READ_SHARED;
        corrupt[0] = 1;
      end
      7: opcode[0] = READ_SHARED;
      8: begin
        opcode[0] = READ_SHARED;
        corrupt[1] = 1;
      end
      9: begin
        opcode[0] = READ_SHARED;
        opcode[1] = READ_ONCE;
      end
      12: begin
        opcode[0] = READ_UNIQUE;
        local_core = (owner[0] + 2) % CORES;
      end
      13: begin
        opcode[0] = READ_SHARED;
        local_core = (owner[0] + 2) % CORES;
      end
      default: begin
        opcode[0] = READ_SHARED;
        opcode[1] = 4'd9;
      end
    endcase
    step(opcode[0], line[0], corrupt[0]);
    step(opcode[1], line[1], corrupt[1]);
    place_steps(local_core);
    uid[0] = placed[0];
    uid[1] = placed[1];
    settle();
    expect_place(uid[1], uid[0], 1, 0, $sformatf("lane case %0d", v));

    for (int lane = 0; lane < 2; lane++) begin
      presence = 4'(1 << owner[lane]);
      owned = 1;
      if (!corrupt[lane] && is_write(opcode[lane])) begin
        presence = lane == 0 && local_core >= 0 ? 4'(1 << local_core) : 4'b0;
        owned = lane == 0 && local_core >= 0;
      end else if (!corrupt[lane] && opcode[lane] == READ_SHARED) begin
        owned = 0;
        if (lane == 0 && local_core >= 0)
          presence[local_core] = 1'b1;
      end
      expect_holders(line[lane], presence, owned);
    end
    probe_holders($sformatf("lane case %0d", v));
  endtask

  // one bank taken by lane 1 and then by lane 0 of a later pick: two picks later after a READ_SHARED,
  // which holds the bank, and in the next pick after a READ_ONCE
  task automatic case_same_bank(int v);
    logic [36:0] line[4];
    logic [3:0] opcode[4];
    int bank[4];
    int uid[4];
    int gap;
    bank[0] = v % BANKS;
    bank[1] = (v + 2) % BANKS;
    bank[2] = bank[1];
    bank[3] = (v + 5) % BANKS;
    for (int i = 0; i < 4; i++) begin
      line[i] = line_in(bank[i], 64 + v, 'hB40 + 16 * i + v);
      add_local(READ_UNIQUE, i, line[i]);
    end
    send_locals();
    settle();

    if (v < 4) begin
      gap = 2;
      opcode[0] = READ_ONCE;
      opcode[1] = READ_SHARED;
      opcode[2] = v == 1 || v == 3 ? READ_SHARED : READ_ONCE;
      opcode[3] = v == 0 || v == 3 ? READ_SHARED : READ_ONCE;
    end else begin
      gap = 1;
      opcode[0] = (v - 4) % 2 == 1 ? READ_SHARED : READ_ONCE;
      opcode[1] = READ_ONCE;
      opcode[2] = (v - 4) / 2 % 2 == 1 ? READ_SHARED : READ_ONCE;
      opcode[3] = (v - 4) / 4 == 1 ? READ_SHARED : READ_ONCE;
    end
    for (int i = 0; i < 4; i++)
      step(opcode[i], line[i]);
    place_steps();
    for (int i = 0; i < 4; i++)
      uid[i] = placed[i];
    settle();
    expect_place(uid[1], uid[0], 1, 0, $sformatf("bank case %0d, lane 1 first", v));
    expect_place(uid[2], uid[0], 0, gap, $sformatf("bank case %0d, lane 0 on the same bank", v));
    expect_place(uid[3], uid[0], 1, gap, $sformatf("bank case %0d, lane 1 of the later pick", v));
    for (int i = 0; i < 4; i++)
      expect_holders(line[i], 4'(1 << i), opcode[i] != READ_SHARED);
    probe_holders($sformatf("bank case %0d", v));
  endtask

  // a READ_SHARED alone in lane 0, held apart from its successor by a hold2 lookup of the pick
  // before, then a request of another kind on an owned line in lane 0 of the next pick
  task automatic case_after_alone(int v);
    logic [36:0] line[5];
    logic [3:0] opcode[5];
    int bank[5];
    int uid[5];
    bank[0] = v % BANKS;
    bank[1] = (v + 1) % BANKS;
    bank[2] = (v + 3) % BANKS;
    bank[3] = bank[1];
    bank[4] = (v + 5) % BANKS;
    for (int i = 0; i < 5; i++)
      line[i] = line_in(bank[i], 80 + v, 'hB80 + 16 * i + v);
    for (int i = 2; i < 5; i++)
      add_local(READ_UNIQUE, i - 1, line[i]);
    send_locals();
    settle();

    opcode[0] = READ_ONCE;
    opcode[1] = READ_UNIQUE;
    opcode[2] = READ_SHARED;
    case (v % 4)
      1: opcode[3] = 4'd9;
      2: opcode[3] = BACK_INVALIDATE;
      default: opcode[3] = READ_ONCE;
    endcase
    opcode[4] = v < 4 ? READ_ONCE : READ_SHARED;
    for (int i = 0; i < 5; i++)
      step(opcode[i], line[i]);
    place_steps();
    for (int i = 0; i < 5; i++)
      uid[i] = placed[i];
    settle();
    expect_place(uid[1], uid[0], 1, 0, $sformatf("alone case %0d, hold2 lookup", v));
    expect_place(uid[2], uid[0], 0, 1, $sformatf("alone case %0d, READ_SHARED alone", v));
    expect_place(uid[3], uid[0], 0, 2, $sformatf("alone case %0d, next lane 0", v));
    expect_place(uid[4], uid[0], 1, 2, $sformatf("alone case %0d, next lane 1", v));
    expect_holders(line[0], 4'b0000, 0);
    expect_holders(line[1], 4'b0000, 0);
    expect_holders(line[2], 4'b0010, 0);
    expect_holders(line[3], 4'b0100, 1);
    expect_holders(line[4], 4'b1000, opcode[4] != READ_SHARED);
    probe_holders($sformatf("alone case %0d", v));
  endtask

  // an owner held only in a victim entry keeps its owner bit until its marked acknowledgment
  task automatic case_victim_owner(int vb);
    logic [36:0] line[WAYS + 1];
    logic [36:0] victim;
    int uid[8];
    for (int w = 0; w <= WAYS; w++)
      line[w] = line_in(vb, 100 + vb, 'hC00 + w);
    for (int w = 0; w < WAYS; w++)
      add_local(READ_UNIQUE, 1, line[w]);
    send_locals();
    settle();

    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 1;
    next_slot();
    uid[0] = put(S, READ_SHARED, 2, line[WAYS]);
    quiet();
    expect_field(uid[0], 8'h80, "allocation that moves an owned line into the victim buffer");
    victim = victim_held(vb, 1);
    step(READ_SHARED, victim);
    step(READ_SHARED, victim);
    step(READ_ONCE, victim);
    place_steps();
    for (int i = 0; i < 3; i++)
      uid[1 + i] = placed[i];
    quiet();
    for (int i = 1; i < 4; i++)
      expect_field(uid[i], 8'h8A, "read of a line owned in a victim entry only");

    // a new entry for the line beside its victim entry
    next_slot();
    uid[4] = put(S, READ_SHARED, 2, victim);
    quiet();
    expect_field(uid[4], 8'h8A, "local read that allocates the line of a victim entry");
    step(READ_SHARED, victim);
    step(READ_SHARED, victim);
    place_steps();
    uid[5] = placed[0];
    uid[6] = placed[1];
    quiet();
    expect_field(uid[5], 8'h9B, "read of the line in a victim entry and a set entry");
    expect_field(uid[6], 8'h9B, "second read of the line in a victim entry and a set entry");
    release_acks(4'b0010);
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 0;
    settle();
    step(READ_SHARED, victim);
    place_steps();
    uid[7] = placed[0];
    settle();
    expect_field(uid[7], 8'h81, "read after the owner's acknowledgment");
  endtask

  // eight consecutive picks that each forward one snoop to core, from lane 0 or lane 1. With every
  // ready high a pair's credit returns at the transfer of its decision, so the core must take each
  // snoop in the cycle of that transfer.
  task automatic case_forward_pace(int core, int lane);
    logic [36:0] line[15];
    int owner[15];
    logic [63:0] data[15];
    int uid[15];
    for (int i = 0; i < 15; i++) begin
      line[i] = line_in(i % BANKS, 160 + 2 * core + lane, 'hD00 + 16 * core + i);
      owner[i] = i % 2 == lane || i == 14 ? core : (core + 1 + (i / 2) % 3) % CORES;
      add_local(READ_UNIQUE, owner[i], line[i]);
    end
    send_locals();
    settle();

    for (int i = 0; i < 15; i++)
      step(READ_ONCE, line[i]);
    for (int q = 0; q < CORES; q++)
      forward_time[q].delete();
    forward_times_on = 1;
    place_steps();
    for (int i = 0; i < 15; i++) begin
      uid[i] = placed[i];
      data[i] = snoops[uid[i]].data;
    end
    settle();
    forward_times_on = 0;
    for (int i = 0; i < 15; i++) begin
      expect_place(uid[i], uid[0], i % 2, i / 2, $sformatf("pace case %0d.%0d, snoop %0d", core, lane, i));
      expect_field(uid[i], read_field(4'(1 << owner[i]), 1), $sformatf("pace case %0d.%0d, read of %h", core, lane, line[i]));
      if (!forward_time[owner[i]].exists(data[i]))
        fail($sformatf("pace case %0d.%0d: core %0d never took %s", core, lane, owner[i], describe(data[i])));
      else if (seen_time.exists(uid[i]) && forward_time[owner[i]][data[i]] != seen_time[uid[i]])
        fail($sformatf("pace case %0d.%0d: core %0d took %s in cycle %0d, its decision went in cycle %0d", core, lane,
                       owner[i], describe(data[i]), forward_time[owner[i]][data[i]], seen_time[uid[i]]));
    end
  endtask

  task automatic test_revb_owner();
    start_up();
    for (int c = 0; c < CORES; c++)
      for (int lane = 0; lane < 2; lane++)
        case_forward_pace(c, lane);
    case_clear_owner();
    case_clear_owner_row();
    case_report_ways();
    for (int v = 0; v < 16; v++)
      case_lane_one(v);
    for (int v = 0; v < 12; v++)
      case_same_bank(v);
    for (int v = 0; v < 8; v++)
      case_after_alone(v);
    case_victim_owner(2);
    case_victim_owner(5);
    check_counters();
  endtask

  // eviction reports issued while lane 0 carries READ_SHARED lookups to other banks. The issue
  // cycle is not visible, so each kind of report is offered at 32 offsets from the placement.
  task automatic test_revb_evict();
    logic [36:0] read_line[BANKS];
    logic [36:0] once_line[BANKS];
    logic [36:0] shared_line;
    logic [36:0] owned_line;
    logic [36:0] victim;
    logic [36:0] last_line;
    logic [36:0] kept_line;
    int other[BANKS - 1];
    int count;
    int kind;
    int offset;
    int e;
    int set;
    int uid[8];
    start_up();
    for (int b = 0; b < BANKS; b++) begin
      read_line[b] = line_in(b, 250, 'hC40 + b);
      once_line[b] = line_in(b, 251, 'hC50 + b);
      add_local(READ_UNIQUE, (b + 1) % CORES, once_line[b]);
    end
    send_locals();
    settle();

    for (int round = 0; round < 160; round++) begin
      kind = round / 32;
      offset = round % 32;
      e = (offset + kind) % BANKS;
      count = 0;
      for (int b = 0; b < BANKS; b++)
        if (b != e) begin
          other[count] = b;
          count++;
        end

      // the lines read in lane 0 owned again, and the report's set
      for (int j = 0; j < 4; j++)
        add_local(READ_UNIQUE, (round + j) % CORES, read_line[other[2 * j]]);
      if (kind < 4) begin
        set = 20 + round / 8;
        shared_line = line_in(e, set, 'hD00 + round);
        owned_line = line_in(e, set, 'hD80 + round);
        for (int q = 0; q < 3; q++)
          add_local(READ_SHARED, q, shared_line);
        add_local(READ_UNIQUE, 3, owned_line);
        send_locals();
        settle();
      end else begin
        // a full set of lines core 2 owns, and an allocation that victimizes one of them
        set = 60 + round / 8;
        for (int w = 0; w < WAYS; w++)
          add_local(READ_UNIQUE, 2, line_in(e, set, 'hE00 + 16 * round + w));
        last_line = line_in(e, set, 'hE00 + 16 * round + WAYS);
        add_local(READ_SHARED, 1, last_line);
        ack_blocked[2] = 1;
        send_locals();
        quiet();
        victim = victim_held(e, 2);
        kept_line = line_in(e, set, 'hE00 + 16 * round);
        if (kept_line == victim)
          kept_line = line_in(e, set, 'hE00 + 16 * round + 1);
      end

      // READ_SHARED in lane 0 of four consecutive picks, READ_ONCE of owned lines in lane 1
      for (int j = 0; j < 4; j++) begin
        step(READ_SHARED, read_line[other[2 * j]]);
        step(READ_ONCE, once_line[other[(2 * j + 1) % (BANKS - 1)]]);
      end
      place_steps();
      for (int i = 0; i < 8; i++)
        uid[i] = placed[i];
      cycles(offset);
      case (kind)
        0: push_eviction(shared_line, 1, 1'b0);
        1: push_eviction(owned_line, 0, 1'b0);
        2: push_eviction(owned_line, 3, 1'b1);
        3: push_eviction(owned_line, 3, 1'b0);
        default: send_ack(victim, 2);
      endcase
      quiet();
      for (int i = 1; i < 8; i++)
        expect_place(uid[i], uid[0], i % 2, i / 2, $sformatf("round %0d, read %0d", round, i));

      if (kind < 4) begin
        expect_holders(owned_line, kind == 3 ? 4'b0000 : 4'b1000, kind != 3);
        expect_holders(shared_line, kind == 0 ? 4'b0101 : 4'b0111, 0);
      end else begin
        expect_holders(victim, 4'b0000, 0);
        expect_holders(kept_line, 4'b0100, 1);
        expect_holders(last_line, 4'b0010, 0);
      end
      probe_holders($sformatf("round %0d, report kind %0d at offset %0d", round, kind, offset));
    end
    for (int q = 0; q < CORES; q++)
      ack_blocked[q] = 0;
    settle();
    check_counters();
  endtask

  task automatic set_single_pick(bit on);
    if (!on)
      single_pick_strict = 0;
    reg_write(8'h01, {7'b0000001, on}, {7'b0000001, on});
    if (on) begin
      single_pick_strict = 1;
      single_pick_strict_from = now + SINGLE_PICK_SETTLE;
    end
  endtask

  task automatic measure_rate(string name, int low, int high, bit figure);
    int rate;
    measure(now, 1000);
    cycles(1010);
    rate = rate_per_kcycle();
    if (figure)
      $display("FIGURE %s %0d", name, rate);
    if (rate < low || rate > high)
      fail($sformatf("%s %0d outside %0d to %0d", name, rate, low, high));
  endtask

  // saturated traffic: SINGLE_PICK set and cleared at random phases
  task automatic test_revb_single();
    start_up();
    own_hold_allowed = 1;
    gen_mode = MODE_SPREAD;
    gen_hit = 4;
    evict_rate = 4;
    cycles(300);
    for (int round = 0; round < 3; round++) begin
      cycles(random.below(64));
      set_single_pick(1);
      cycles(SINGLE_PICK_SETTLE + 200);
      measure_rate("single_pick_per_kcycle", 980, 1000, round == 0);
      reg_expect(8'h01, 8'h03);
      cycles(random.below(64));
      set_single_pick(0);
      cycles(SINGLE_PICK_SETTLE + 100);
      measure_rate("after_single_pick_per_kcycle", 1900, 2000, round == 0);
      reg_expect(8'h01, 8'h02);
    end

    // random traffic and ready, the bit toggled in mid-traffic
    gen_mode = MODE_RANDOM;
    gen_rate = 40;
    gen_local = 32;
    gen_hit = 16;
    gen_queue_limit = 3;
    evict_rate = 16;
    for (int q = 0; q < CORES; q++)
      core_ready_percent[q] = 90;
    decision_ready_percent = 90;
    for (int round = 0; round < 8; round++) begin
      set_single_pick(1);
      cycles(100 + random.below(300));
      set_single_pick(0);
      cycles(50 + random.below(200));
    end
    for (int q = 0; q < CORES; q++)
      core_ready_percent[q] = 100;
    decision_ready_percent = 100;
    drain(5000);
    if (single_pick_checked == 0)
      fail("no decision transfer checked while SINGLE_PICK was set");
    check_counters();
  endtask

  // SINGLE_PICK through a cfg reset alone and through a core reset alone, with an access in the
  // first cycle after each
  task automatic test_revb_resets();
    logic [7:0] value;
    bit ok;
    start_up();
    own_hold_allowed = 1;
    gen_mode = MODE_SPREAD;
    gen_hit = 4;
    evict_rate = 4;
    cycles(200);
    set_single_pick(1);
    cycles(SINGLE_PICK_SETTLE + 200);
    measure_rate("single_pick_per_kcycle", 980, 1000, 1'b0);

    // a cfg reset clears the bit, and the core side pairs again
    repeat (random.below(5) + 1)
      @(posedge cfg_clk);
    cfg_port = 0;
    repeat (8)
      @(posedge cfg_clk);
    cfg_port = 1;
    reg_packet({4'b0000, 4'(S)}, 8'h01, 8'h00, 1'b1, value, ok);
    if (!ok)
      fail("packet in the first cycle after cfg reset got no answer");
    else if (value != 8'h02)
      fail($sformatf("CONTROL reads %h after a cfg reset with SINGLE_PICK set", value));
    cycles(SINGLE_PICK_SETTLE + 60);
    measure_rate("after_cfg_reset_per_kcycle", 1900, 2000, 1'b1);

    // a write in the first cycle after a second cfg reset sets the bit again
    cfg_port = 0;
    repeat (6)
      @(posedge cfg_clk);
    cfg_port = 1;
    reg_packet({4'b0100, 4'(S)}, 8'h01, 8'h03, 1'b1, value, ok);
    if (!ok)
      fail("write in the first cycle after cfg reset got no answer");
    else if (value != 8'h03)
      fail($sformatf("write of 03 to CONTROL in the first cycle after cfg reset answered %h", value));
    single_pick_strict = 1;
    single_pick_strict_from = now + SINGLE_PICK_SETTLE;
    cycles(SINGLE_PICK_SETTLE + 100);
    measure_rate("single_pick_per_kcycle", 980, 1000, 1'b0);

    // a core reset keeps the bit: every transfer after it is single, and requests are presented in
    // the first cycle after the reset
    core_port = 0;
    cycles(30);
    reg_expect(8'h01, 8'h03);
    void'(push_stop(S, generate_snoop(S, -1)));
    push_eviction(line_in(1, 1, 'h123), 1, 1'b0);
    core_port = 1;
    wait_init();
    reg_expect(8'h01, 8'h03);
    cycles(400);
    measure_rate("single_pick_per_kcycle", 980, 1000, 1'b0);
    set_single_pick(0);
    cycles(SINGLE_PICK_SETTLE + 100);
    measure_rate("after_single_pick_per_kcycle", 1900, 2000, 1'b0);
    drain(5000);
    if (single_pick_checked == 0)
      fail("no decision transfer checked while SINGLE_PICK was set");
    check_counters();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "filter": test_filter();
      "reset_core": test_reset_core();
      "reset_cfg": test_reset_cfg();
      "starve": test_starve();
      "stall": test_stall();
      "bursts": test_bursts();
      "forward_heavy": test_forward_heavy();
      "parity": test_parity();
      "victims": test_victims();
      "pairs": test_pairs();
      "revb_owner": if (needs_revision_b()) test_revb_owner();
      "revb_evict": if (needs_revision_b()) test_revb_evict();
      "revb_single": if (needs_revision_b()) test_revb_single();
      "revb_resets": if (needs_revision_b()) test_revb_resets();
      default: fail({"unknown test ", test_name});
    endcase
    cycles(20);
  endtask


endmodule
