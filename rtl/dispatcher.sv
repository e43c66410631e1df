module dispatcher #(
  parameter NUM_BANKS      = 8,
  parameter RESULT_ENTRIES = 8
) (
  input  wire                              clk,
  input  wire                              rst_n,
  input  wire                              scan_en,
  input  wire [31:0]                       head_count_all,
  input  wire [1023:0]                     head0_data_all,
  input  wire [1023:0]                     head1_data_all,
  input  wire [16*$clog2(NUM_BANKS)-1:0]   head0_bank_all,
  input  wire [16*$clog2(NUM_BANKS)-1:0]   head1_bank_all,
  input  wire [15:0]                       head0_hold2_all,
  input  wire [15:0]                       head1_hold2_all,
  input  wire [15:0]                       head0_alloc_all,
  input  wire [15:0]                       head1_alloc_all,
  output reg  [31:0]                       pop_count_all,
  input  wire                              order_valid,
  input  wire [31:0]                       order_counts,
  input  wire [3:0]                        order_start,
  input  wire                              order_next_valid,
  input  wire [31:0]                       order_next_counts,
  input  wire [3:0]                        order_next_start,
  output wire                              order_pop,
  input  wire                              evict_valid,
  input  wire [39:0]                       evict_data,
  input  wire                              evict_urgent,
  output wire                              evict_issue,
  input  wire                              second_pick_permit,
  input  wire [2*NUM_BANKS-1:0]            victim_room_all,
  input  wire                              credit_return,
  output reg                               lane0_valid,
  output reg  [$clog2(NUM_BANKS)-1:0]      lane0_bank,
  output reg  [63:0]                       lane0_data,
  output reg                               lane1_valid,
  output reg  [$clog2(NUM_BANKS)-1:0]      lane1_bank,
  output reg  [63:0]                       lane1_data,
  output reg                               evict_dispatch_valid,
  output reg  [39:0]                       evict_dispatch_data,
  output reg                               init_active,
  output reg  [7:0]                        init_row,
  output reg                               init_done
);

  localparam BANK_BITS   = $clog2(NUM_BANKS);
  localparam CREDIT_BITS = $clog2(RESULT_ENTRIES + 1);

  // rotated slot (order position of a stop) to absolute stop
  function [15:0] stop_of;
    input [15:0] slot;
    input [3:0]  start;
    reg   [15:0] turned;
    begin
      turned  = start[0] ? {slot[14:0], slot[15]} : slot;
      turned  = start[1] ? {turned[13:0], turned[15:14]} : turned;
      turned  = start[2] ? {turned[11:0], turned[15:12]} : turned;
      stop_of = start[3] ? {turned[7:0], turned[15:8]} : turned;
    end
  endfunction

  function [1:0] count_at;
    input [15:0] slot;
    input [31:0] counts;
    integer k;
    begin
      count_at = 2'd0;
      for (k = 0; k < 16; k = k + 1) begin
        count_at = count_at | (slot[k] ? counts[2*k +: 2] : 2'd0);
      end
    end
  endfunction

  // first and second nonzero slot of an order entry
  function [31:0] leading_slots;
    input [31:0] counts;
    reg   [15:0] nonzero;
    reg   [15:0] at_least_one;
    reg   [15:0] at_least_two;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        nonzero[k] = |counts[2*k +: 2];
      end
      at_least_one[0] = 1'b0;
      at_least_two[0] = 1'b0;
      for (k = 1; k < 16; k = k + 1) begin
        at_least_one[k] = at_least_one[k-1] || nonzero[k-1];
        at_least_two[k] = at_least_two[k-1] || (at_least_one[k-1] && nonzero[k-1]);
      end
      leading_slots[15:0]  = nonzero & ~at_least_one;
      leading_slots[31:16] = nonzero & at_least_one & ~at_least_two;
    end
  endfunction

  function [15:0] third_slot_of;
    input [31:0] counts;
    reg   [15:0] nonzero;
    reg   [15:0] at_least_one;
    reg   [15:0] at_least_two;
    reg   [15:0] at_least_three;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        nonzero[k] = |counts[2*k +: 2];
      end
      at_least_one[0]   = 1'b0;
      at_least_two[0]   = 1'b0;
      at_least_three[0] = 1'b0;
      for (k = 1; k < 16; k = k + 1) begin
        at_least_one[k]   = at_least_one[k-1] || nonzero[k-1];
        at_least_two[k]   = at_least_two[k-1] || (at_least_one[k-1] && nonzero[k-1]);
        at_least_three[k] = at_least_three[k-1] || (at_least_two[k-1] && nonzero[k-1]);
      end
      third_slot_of = nonzero & at_least_two & ~at_least_three;
    end
  endfunction

  // successor table, the next nonzero slot after each slot
  function [119:0] successors;
    input [31:0] counts;
    reg   [15:0] nonzero;
    reg          seen;
    integer k;
    integer m;
    integer n;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        nonzero[k] = |counts[2*k +: 2];
      end
      n = 0;
      successors = 120'd0;
      for (k = 0; k < 15; k = k + 1) begin
        seen = 1'b0;
        for (m = k + 1; m < 16; m = m + 1) begin
          successors[n] = nonzero[m] && !seen;
          seen          = seen || nonzero[m];
          n             = n + 1;
        end
      end
    end
  endfunction

  function [15:0] successor_of;
    input [15:0]  slot;
    input [119:0] table_bits;
    integer k;
    integer m;
    integer n;
    begin
      n = 0;
      successor_of = 16'd0;
      for (k = 0; k < 15; k = k + 1) begin
        for (m = k + 1; m < 16; m = m + 1) begin
          successor_of[m] = successor_of[m] || (slot[k] && table_bits[n]);
          n               = n + 1;
        end
      end
    end
  endfunction

  // pick state: the current run of the order entry and the run after it
  localparam STATE_BITS = 52;

  reg         loaded;
  reg [15:0]  first_stop;
  reg [1:0]   first_left;
  reg [15:0]  second_stop;
  reg [15:0]  second_slot;
  reg         second_valid;
  reg [119:0] successor_table;
  reg [3:0]   entry_start;

  reg [NUM_BANKS-1:0]   bank_busy;
  reg [NUM_BANKS-1:0]   bank_open;
  reg [NUM_BANKS-1:0]   bank_alloc_open;
  reg [NUM_BANKS-1:0]   alloc_age1;
  reg [NUM_BANKS-1:0]   alloc_age2;
  reg [2:0]             evict_wait;
  reg [CREDIT_BITS-1:0] credits;

  // head buffer status per stop
  wire [15:0] present0;
  wire [15:0] present1;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : stop_status
      assign present0[g] = |head_count_all[2*g +: 2];
      assign present1[g] = head_count_all[2*g+1];
    end
  endgenerate

  // bank state for the pick, registered at the edge before
  wire [BANK_BITS-1:0] evict_bank = evict_data[BANK_BITS-1:0];

  wire all_open = &bank_alloc_open;

  reg [15:0] ready0;
  reg [15:0] ready1;
  reg [BANK_BITS-1:0] bank0;
  reg [BANK_BITS-1:0] bank1;

  always @* begin
    for (int i = 0; i < 16; i = i + 1) begin
      bank0     = head0_bank_all[BANK_BITS*i +: BANK_BITS];
      bank1     = head1_bank_all[BANK_BITS*i +: BANK_BITS];
      ready0[i] = present0[i] && (head0_alloc_all[i] ? bank_alloc_open[bank0] : bank_open[bank0]);
      ready1[i] = present1[i] && bank1 != bank0 && (head1_alloc_all[i] ? bank_alloc_open[bank1] : bank_open[bank1]);
    end
  end

  // loaded candidates: A is head 0 of first_stop, B is head 1 of it or head 0 of second_stop
  reg [BANK_BITS-1:0] bank_first;
  reg [BANK_BITS-1:0] bank_same;
  reg [BANK_BITS-1:0] bank_other;
  reg                 hold2_first;
  reg                 hold2_same;
  reg                 hold2_other;
  reg                 alloc_first;
  reg                 alloc_same;
  reg                 alloc_other;

  always @* begin
    bank_first  = {BANK_BITS{1'b0}};
    bank_same   = {BANK_BITS{1'b0}};
    bank_other  = {BANK_BITS{1'b0}};
    hold2_first = 1'b0;
    hold2_same  = 1'b0;
    hold2_other = 1'b0;
    alloc_first = 1'b0;
    alloc_same  = 1'b0;
    alloc_other = 1'b0;
    for (int i = 0; i < 16; i = i + 1) begin
      bank_first  = bank_first | (first_stop[i] ? head0_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
      bank_same   = bank_same | (first_stop[i] ? head1_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
      bank_other  = bank_other | (second_stop[i] ? head0_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
      hold2_first = hold2_first || (first_stop[i] && head0_hold2_all[i]);
      hold2_same  = hold2_same || (first_stop[i] && head1_hold2_all[i]);
      hold2_other = hold2_other || (second_stop[i] && head0_hold2_all[i]);
      alloc_first = alloc_first || (first_stop[i] && head0_alloc_all[i]);
      alloc_same  = alloc_same || (first_stop[i] && head1_alloc_all[i]);
      alloc_other = alloc_other || (second_stop[i] && head0_alloc_all[i]);
    end
  end

  wire second_same = first_left[1];
  wire ready_first = |(first_stop & ready0);
  wire ready_same  = |(first_stop & ready1);
  wire ready_other = second_valid && |(second_stop & ready0) && bank_other != bank_first;

  // fresh entry: the first run straight from the order queue head. A snoop counted in an
  // entry is in its reorder buffer by the close, and a head refill lands in the cycle after
  // the pop that makes room, so with no pick in the cycle before every run's first snoop
  // is at its head. The fresh pick relies on that and on every bank being open, which keeps
  // the rotated stop out of the loop.
  wire [31:0] fresh_slots  = leading_slots(order_counts);
  wire [15:0] fresh_slot3  = third_slot_of(order_counts);
  wire [15:0] fresh_first  = stop_of(fresh_slots[15:0], order_start);
  wire [15:0] fresh_second = stop_of(fresh_slots[31:16], order_start);
  wire [15:0] fresh_third  = stop_of(fresh_slot3, order_start);
  wire [1:0]  fresh_count1 = count_at(fresh_slots[15:0], order_counts);
  wire [1:0]  fresh_count2 = count_at(fresh_slots[31:16], order_counts);
  wire        fresh_ready  = order_valid && all_open && !lane0_valid;

  // pick loop
  wire credit_open = credits != {CREDIT_BITS{1'b0}};
  wire ready_a     = loaded ? ready_first : fresh_ready;
  wire ready_b     = second_same ? ready_same : ready_other;

  wire pick_a = credit_open && ready_a;
  wire pick_b = credit_open && ready_first && second_pick_permit && loaded && ready_b;

  // stop of candidate A
  wire [15:0] stop_a = loaded ? first_stop : fresh_first;

  reg [BANK_BITS-1:0] fresh_bank;

  always @* begin
    fresh_bank = {BANK_BITS{1'b0}};
    for (int i = 0; i < 16; i = i + 1) begin
      fresh_bank = fresh_bank | (fresh_first[i] ? head0_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
    end
  end

  // a fresh pick marks every bank busy and allocating for the next cycles, to keep the
  // bank of the rotated stop off the loop
  wire fresh_pick = pick_a && !loaded;

  wire [BANK_BITS-1:0] bank_b  = second_same ? bank_same : bank_other;
  wire                 hold2_b = second_same ? hold2_same : hold2_other;
  wire                 alloc_b = second_same ? alloc_same : alloc_other;

  always @* begin
    for (int i = 0; i < 16; i = i + 1) begin
      pop_count_all[2*i+1] = pick_b && second_same && first_stop[i];
      pop_count_all[2*i]   = (pick_a && stop_a[i] && !(pick_b && second_same)) || (pick_b && !second_same && second_stop[i]);
    end
  end

  // lookahead within the loaded entry
  wire [15:0] third_slot   = successor_of(second_slot, successor_table);
  wire [15:0] fourth_slot  = successor_of(third_slot, successor_table);
  wire [1:0]  second_count = count_at(second_slot, order_counts);
  wire [1:0]  third_count  = count_at(third_slot, order_counts);
  wire        third_valid  = |third_slot;
  wire        fourth_valid = |fourth_slot;
  wire [15:0] third_stop   = stop_of(third_slot, entry_start);
  wire [15:0] fourth_stop  = stop_of(fourth_slot, entry_start);

  // entry load: the next entry when loaded, else the head entry
  wire [31:0] source_counts = loaded ? order_next_counts : order_counts;
  wire [31:0] next_slots    = leading_slots(order_next_counts);
  wire [15:0] next_first    = stop_of(next_slots[15:0], order_next_start);
  wire [15:0] next_second   = stop_of(next_slots[31:16], order_next_start);
  wire [1:0]  next_count1   = count_at(next_slots[15:0], order_next_counts);

  // entry end after one or two picks
  wire fresh_second_valid = |fresh_slots[31:16];
  wire done_one = loaded ? !second_same && !second_valid : !fresh_count1[1] && !fresh_second_valid;
  wire done_two = (first_left == 2'd2 && !second_valid) || (first_left == 2'd1 && second_count == 2'd1 && !third_valid);

  assign order_pop = pick_b ? done_two : pick_a && done_one;

  // next-state options, from flops
  // state word: loaded, first_stop, first_left, second_stop, second_slot, second_valid
  wire [STATE_BITS-1:0] state_hold        = {loaded, first_stop, first_left, second_stop, second_slot, second_valid};
  wire [STATE_BITS-1:0] state_next_entry  = {1'b1, next_first, next_count1, next_second, next_slots[31:16], |next_slots[31:16]};
  wire [STATE_BITS-1:0] state_fresh       = {1'b1, fresh_first, fresh_count1, fresh_second, fresh_slots[31:16], fresh_second_valid};
  wire [STATE_BITS-1:0] state_fresh_less  = {1'b1, fresh_first, fresh_count1 - 2'd1, fresh_second, fresh_slots[31:16], fresh_second_valid};
  wire [STATE_BITS-1:0] state_fresh_skip  = {1'b1, fresh_second, fresh_count2, fresh_third, fresh_slot3, |fresh_slot3};
  wire [STATE_BITS-1:0] state_less_one    = {1'b1, first_stop, first_left - 2'd1, second_stop, second_slot, second_valid};
  wire [STATE_BITS-1:0] state_less_two    = {1'b1, first_stop, 2'd1, second_stop, second_slot, second_valid};
  wire [STATE_BITS-1:0] state_advance     = {1'b1, second_stop, second_count, third_stop, third_slot, third_valid};
  wire [STATE_BITS-1:0] state_advance_cut = {1'b1, second_stop, second_count - 2'd1, third_stop, third_slot, third_valid};
  wire [STATE_BITS-1:0] state_advance_two = {1'b1, third_stop, third_count, fourth_stop, fourth_slot, fourth_valid};

  // next-state choice, with the picks in the last gates
  wire none_picked = !pick_a;
  wire one_picked  = pick_a && !pick_b;
  wire two_picked  = pick_b;

  wire take_hold        = none_picked && loaded;
  wire take_fresh       = none_picked && !loaded && order_valid;
  wire take_fresh_less  = one_picked && !loaded && fresh_count1[1];
  wire take_fresh_skip  = one_picked && !loaded && !fresh_count1[1] && fresh_second_valid;
  wire take_less_one    = one_picked && loaded && second_same;
  wire take_less_two    = two_picked && first_left == 2'd3;
  wire take_advance     = (one_picked && loaded && !second_same && second_valid)
                       || (two_picked && first_left == 2'd2 && second_valid);
  wire take_advance_cut = two_picked && first_left == 2'd1 && second_count[1];
  wire take_advance_two = two_picked && first_left == 2'd1 && !second_count[1] && third_valid;
  wire take_next_entry  = order_next_valid && ((one_picked && loaded && !second_same && !second_valid)
                                            || (two_picked && first_left == 2'd2 && !second_valid)
                                            || (two_picked && first_left == 2'd1 && !second_count[1] && !third_valid));

  // with no choice taken the state word is zero, which leaves the dispatcher unloaded
  wire [STATE_BITS-1:0] state_next = ({STATE_BITS{take_hold}} & state_hold)
                                  | ({STATE_BITS{take_fresh}} & state_fresh)
                                  | ({STATE_BITS{take_fresh_less}} & state_fresh_less)
                                  | ({STATE_BITS{take_fresh_skip}} & state_fresh_skip)
                                  | ({STATE_BITS{take_less_one}} & state_less_one)
                                  | ({STATE_BITS{take_less_two}} & state_less_two)
                                  | ({STATE_BITS{take_advance}} & state_advance)
                                  | ({STATE_BITS{take_advance_cut}} & state_advance_cut)
                                  | ({STATE_BITS{take_advance_two}} & state_advance_two)
                                  | ({STATE_BITS{take_next_entry}} & state_next_entry);

  always @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= state_next[STATE_BITS-1];
    end
  end

  always @(posedge clk) begin
    first_stop   <= state_next[50:35];
    first_left   <= state_next[34:33];
    second_stop  <= state_next[32:17];
    second_slot  <= state_next[16:1];
    second_valid <= state_next[0];
  end

  // separate copies select the snoop data, to keep that load off the loop
  reg [15:0] data_first;
  reg [15:0] data_second;
  reg        data_same;

  always @(posedge clk) begin
    data_first  <= state_next[50:35];
    data_second <= state_next[32:17];
    data_same   <= state_next[34];
  end

  // the successor table follows every entry load
  wire table_clk;

  srs_clock_gate table_gate (
    .clk         (clk),
    .enable      (!loaded || order_pop),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // a local copy of the entry's start serves the lookahead, to unload the queue's flops
  wire [3:0] source_start = loaded ? order_next_start : order_start;

  always @(posedge table_clk) begin
    successor_table <= successors(source_counts);
    entry_start     <= source_start;
  end

  // eviction issue on a bank that no candidate wants
  wire b_exists    = second_same || second_valid;
  wire bank_wanted = loaded ? evict_bank == bank_first || (b_exists && evict_bank == bank_b) : order_valid;

  assign evict_issue = evict_valid && !bank_busy[evict_bank] && (evict_urgent || !bank_wanted);

  // bank and credit state. The eviction head's wait is counted here as well, so that its
  // urgency can be folded into the registered bank state one cycle ahead.
  reg [NUM_BANKS-1:0] busy_next;
  reg [NUM_BANKS-1:0] alloc_next;
  reg [NUM_BANKS-1:0] urgent_next;
  reg [NUM_BANKS-1:0] room_next;

  wire evict_new_head = evict_issue || !evict_valid;

  always @* begin
    for (int j = 0; j < NUM_BANKS; j = j + 1) begin
      busy_next[j]   = fresh_pick
                    || (pick_a && hold2_first && bank_first == j[BANK_BITS-1:0])
                    || (pick_b && hold2_b && bank_b == j[BANK_BITS-1:0])
                    || (evict_issue && evict_bank == j[BANK_BITS-1:0]);
      alloc_next[j]  = fresh_pick
                    || (pick_a && alloc_first && bank_first == j[BANK_BITS-1:0])
                    || (pick_b && alloc_b && bank_b == j[BANK_BITS-1:0]);
      urgent_next[j] = !evict_new_head && evict_wait == 3'd7 && evict_bank == j[BANK_BITS-1:0];
      room_next[j]   = victim_room_all[2*j+1] || (victim_room_all[2*j] && !alloc_age1[j] && !alloc_age2[j]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      bank_busy       <= {NUM_BANKS{1'b0}};
      bank_open       <= {NUM_BANKS{1'b0}};
      bank_alloc_open <= {NUM_BANKS{1'b0}};
      alloc_age1      <= {NUM_BANKS{1'b0}};
      alloc_age2      <= {NUM_BANKS{1'b0}};
      evict_wait      <= 3'd0;
      credits         <= RESULT_ENTRIES[CREDIT_BITS-1:0];
    end else begin
      bank_busy       <= busy_next;
      bank_open       <= ~(busy_next | urgent_next);
      bank_alloc_open <= ~(busy_next | urgent_next) & room_next;
      alloc_age1      <= alloc_next;
      alloc_age2      <= alloc_age1;
      evict_wait      <= evict_new_head ? 3'd0 : evict_wait + {2'd0, evict_wait != 3'd7};
      credits         <= credits - {{(CREDIT_BITS-1){1'b0}}, pick_a} + {{(CREDIT_BITS-1){1'b0}}, credit_return};
    end
  end

  // dispatch register, E2
  always @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid          <= 1'b0;
      lane1_valid          <= 1'b0;
      evict_dispatch_valid <= 1'b0;
    end else begin
      lane0_valid          <= pick_a;
      lane1_valid          <= pick_b;
      evict_dispatch_valid <= evict_issue;
    end
  end

  wire [15:0] data_a_stop = loaded ? data_first : fresh_first;

  reg [63:0] data_a;
  reg [63:0] data_b;

  always @* begin
    data_a = 64'd0;
    data_b = 64'd0;
    for (int i = 0; i < 16; i = i + 1) begin
      data_a = data_a | (data_a_stop[i] ? head0_data_all[64*i +: 64] : 64'd0);
      data_b = data_b | (data_same && data_first[i] ? head1_data_all[64*i +: 64] : 64'd0);
      data_b = data_b | (!data_same && data_second[i] ? head0_data_all[64*i +: 64] : 64'd0);
    end
  end

  wire lane0_clk;
  wire lane1_clk;
  wire evict_clk;

  srs_clock_gate lane0_gate (
    .clk         (clk),
    .enable      (pick_a),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  srs_clock_gate lane1_gate (
    .clk         (clk),
    .enable      (pick_b),
    .test_enable (scan_en),
    .gated_clk   (lane1_clk)
  );

  srs_clock_gate evict_gate (
    .clk         (clk),
    .enable      (evict_issue),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always @(posedge lane0_clk) begin
    lane0_bank <= loaded ? bank_first : fresh_bank;
    lane0_data <= data_a;
  end

  always @(posedge lane1_clk) begin
    lane1_bank <= bank_b;
    lane1_data <= data_b;
  end

  always @(posedge evict_clk) begin
    evict_dispatch_data <= evict_data;
  end

  // bank initialization after core reset
  always @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_row    <= 8'd0;
      init_done   <= 1'b0;
    end else begin
      init_row <= init_row + {7'd0, init_active};
      if (init_active && init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(loaded && !order_valid));
      assert (!(pick_a && init_active));
      assert (!(fresh_pick && !(|(fresh_first & present0))));
      assert (!(evict_valid && evict_urgent && bank_open[evict_bank]));
      assert (!(loaded && entry_start != order_start));
      assert (!(credit_return && credits == RESULT_ENTRIES[CREDIT_BITS-1:0]));
      for (int j = 0; j < 16; j = j + 1) begin
        assert (pop_count_all[2*j +: 2] <= head_count_all[2*j +: 2]);
      end
    end
  end

endmodule
