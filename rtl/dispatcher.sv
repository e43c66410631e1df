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

  function [15:0] nonzero_of;
    input [31:0] counts;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        nonzero_of[k] = |counts[2*k +: 2];
      end
    end
  endfunction

  // first and second nonzero slot of an order entry
  function [31:0] leading_slots;
    input [15:0] nonzero;
    reg   [15:0] after_one;
    reg   [15:0] after_two;
    integer k;
    begin
      for (k = 0; k < 16; k = k + 1) begin
        after_one[k] = |(nonzero & ((16'd1 << k) - 16'd1));
      end
      for (k = 0; k < 16; k = k + 1) begin
        after_two[k] = |(nonzero & after_one & ((16'd1 << k) - 16'd1));
      end
      leading_slots[15:0]  = nonzero & ~after_one;
      leading_slots[31:16] = nonzero & after_one & ~after_two;
    end
  endfunction

  // slots (order positions) to stops, with the entry's start stop one-hot
  function [15:0] turn_of;
    input [15:0] slot;
    input [15:0] start;
    integer k;
    integer t;
    begin
      turn_of = 16'd0;
      for (t = 0; t < 16; t = t + 1) begin
        for (k = 0; k < 16; k = k + 1) begin
          turn_of[t] = turn_of[t] || (slot[k] && start[(t-k+16)%16]);
        end
      end
    end
  endfunction

  // successor tables: for each slot k and each later slot m, whether m is the next nonzero
  // slot after k (first table) or the one after that (second table)
  function [119:0] successors;
    input [15:0] nonzero;
    integer k;
    integer m;
    integer n;
    begin
      n = 0;
      for (k = 0; k < 15; k = k + 1) begin
        for (m = k + 1; m < 16; m = m + 1) begin
          successors[n] = nonzero[m] && !(|(nonzero & ((16'd1 << m) - (16'd2 << k))));
          n             = n + 1;
        end
      end
    end
  endfunction

  function [104:0] second_successors;
    input [15:0] nonzero;
    reg          seen;
    integer k;
    integer m;
    integer i;
    integer n;
    begin
      n = 0;
      for (k = 0; k < 14; k = k + 1) begin
        for (m = k + 2; m < 16; m = m + 1) begin
          seen = 1'b0;
          for (i = k + 1; i < m; i = i + 1) begin
            seen = seen || (nonzero[i] && !(|(nonzero & ((16'd1 << m) - (16'd2 << i)))) && !(|(nonzero & ((16'd1 << i) - (16'd2 << k)))));
          end
          second_successors[n] = nonzero[m] && seen;
          n                    = n + 1;
        end
      end
    end
  endfunction

  // slots that have a nonzero slot after them
  function [14:0] rows_with_one;
    input [15:0] nonzero;
    integer k;
    begin
      for (k = 0; k < 15; k = k + 1) begin
        rows_with_one[k] = |(nonzero & ~((16'd2 << k) - 16'd1));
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

  function [15:0] second_successor_of;
    input [15:0]  slot;
    input [104:0] table_bits;
    integer k;
    integer m;
    integer n;
    begin
      n = 0;
      second_successor_of = 16'd0;
      for (k = 0; k < 14; k = k + 1) begin
        for (m = k + 2; m < 16; m = m + 1) begin
          second_successor_of[m] = second_successor_of[m] || (slot[k] && table_bits[n]);
          n                      = n + 1;
        end
      end
    end
  endfunction

  // pick state: the current run of the loaded order entry and the run after it. The state
  // after each number of picks is registered, and the picks of the cycle before choose among
  // them at the start of the cycle, so that the picks load a few flops only.
  localparam STATE_BITS = 54;

  reg [STATE_BITS-1:0] state_none_q;
  reg [STATE_BITS-1:0] state_one_q;
  reg [STATE_BITS-1:0] state_two_q;
  reg                  loaded;
  reg                  load_next;

  // copies of the pick outcome share the load of the selects: copies 0 and 1 select the
  // stops of the candidates, copy 2 the rest of the state, copy 3 a second copy of the slot
  // for the second lookahead and copy 4 the bank and credit state
  reg [3:0] took_none;
  reg [4:0] took_one;
  reg [4:0] took_two;

  wire [STATE_BITS-1:0] none_select = {took_none[2], {17{took_none[0]}}, took_none[2], {16{took_none[1]}}, {19{took_none[2]}}};
  wire [STATE_BITS-1:0] one_select  = {took_one[2], {17{took_one[0]}}, took_one[2], {16{took_one[1]}}, {19{took_one[2]}}};
  wire [STATE_BITS-1:0] two_select  = {took_two[2], {17{took_two[0]}}, took_two[2], {16{took_two[1]}}, {19{took_two[2]}}};

  wire [STATE_BITS-1:0] state = (none_select & state_none_q) | (one_select & state_one_q) | (two_select & state_two_q);

  wire [15:0] second_slot_copy = ({16{took_none[3]}} & state_none_q[18:3]) | ({16{took_one[3]}} & state_one_q[18:3]) | ({16{took_two[3]}} & state_two_q[18:3]);

  wire        took_a       = took_one[4] || took_two[4];
  wire        was_loaded   = state[53];
  wire [15:0] first_stop   = state[52:37];
  wire [1:0]  first_left   = state[36:35];
  wire [15:0] second_stop  = state[34:19];
  wire [15:0] second_slot  = state[18:3];
  wire [1:0]  second_count = state[2:1];
  wire        second_valid = state[0];

  // tables of the loaded entry
  reg [119:0] successor_table;
  reg [104:0] second_table;
  reg [14:0]  successor_rows;
  reg [31:0]  entry_counts;
  reg [15:0]  entry_start;

  // bank and credit state, in parts that the picks of the cycle before complete
  reg [NUM_BANKS-1:0]   hold_first_q;
  reg [NUM_BANKS-1:0]   hold_b_q;
  reg [NUM_BANKS-1:0]   claim_first_q;
  reg [NUM_BANKS-1:0]   claim_b_q;
  reg [NUM_BANKS-1:0]   evict_taken_q;
  reg [NUM_BANKS-1:0]   evict_block_q;
  reg [NUM_BANKS-1:0]   room_q;
  reg [NUM_BANKS-1:0]   alloc_age2;
  reg [2:0]             evict_wait;
  reg [CREDIT_BITS-1:0] credits_kept_q;
  reg [CREDIT_BITS-1:0] credits_taken_q;
  reg                   open_kept_q;
  reg                   open_taken_q;

  wire [NUM_BANKS-1:0] took_first = {NUM_BANKS{took_a}} & hold_first_q;
  wire [NUM_BANKS-1:0] took_b     = {NUM_BANKS{took_two[4]}} & hold_b_q;

  wire [NUM_BANKS-1:0]   bank_busy       = took_first | took_b | evict_taken_q;
  wire [NUM_BANKS-1:0]   bank_open       = ~took_first & ~took_b & ~evict_block_q;
  wire [NUM_BANKS-1:0]   bank_alloc_open = bank_open & room_q;
  wire [NUM_BANKS-1:0]   alloc_age1      = ({NUM_BANKS{took_a}} & claim_first_q) | ({NUM_BANKS{took_two[4]}} & claim_b_q);
  wire [CREDIT_BITS-1:0] credits         = took_a ? credits_taken_q : credits_kept_q;
  wire                   credit_open     = took_a ? open_taken_q : open_kept_q;

  // head entries per stop, banks one-hot and zero when the entry cannot go with head 0
  reg [16*NUM_BANKS-1:0] way0;
  reg [16*NUM_BANKS-1:0] way1;

  always @* begin
    for (int i = 0; i < 16; i = i + 1) begin
      for (int j = 0; j < NUM_BANKS; j = j + 1) begin
        way0[NUM_BANKS*i+j] = |head_count_all[2*i +: 2] && head0_bank_all[BANK_BITS*i +: BANK_BITS] == j[BANK_BITS-1:0];
        way1[NUM_BANKS*i+j] = head_count_all[2*i+1] && head1_bank_all[BANK_BITS*i +: BANK_BITS] == j[BANK_BITS-1:0]
                           && head0_bank_all[BANK_BITS*i +: BANK_BITS] != j[BANK_BITS-1:0];
      end
    end
  end

  // candidates: A is head 0 of first_stop, B is head 1 of it (same) or head 0 of second_stop (other)
  reg [NUM_BANKS-1:0] bank_first;
  reg [NUM_BANKS-1:0] bank_same;
  reg [NUM_BANKS-1:0] bank_other;
  reg                 hold2_first;
  reg                 hold2_same;
  reg                 hold2_other;
  reg                 alloc_first;
  reg                 alloc_same;
  reg                 alloc_other;

  always @* begin
    bank_first  = {NUM_BANKS{1'b0}};
    bank_same   = {NUM_BANKS{1'b0}};
    bank_other  = {NUM_BANKS{1'b0}};
    hold2_first = 1'b0;
    hold2_same  = 1'b0;
    hold2_other = 1'b0;
    alloc_first = 1'b0;
    alloc_same  = 1'b0;
    alloc_other = 1'b0;
    for (int i = 0; i < 16; i = i + 1) begin
      bank_first  = bank_first | (first_stop[i] ? way0[NUM_BANKS*i +: NUM_BANKS] : {NUM_BANKS{1'b0}});
      bank_same   = bank_same | (first_stop[i] ? way1[NUM_BANKS*i +: NUM_BANKS] : {NUM_BANKS{1'b0}});
      bank_other  = bank_other | (second_stop[i] ? way0[NUM_BANKS*i +: NUM_BANKS] : {NUM_BANKS{1'b0}});
      hold2_first = hold2_first || (first_stop[i] && head0_hold2_all[i]);
      hold2_same  = hold2_same || (first_stop[i] && head1_hold2_all[i]);
      hold2_other = hold2_other || (second_stop[i] && head0_hold2_all[i]);
      alloc_first = alloc_first || (first_stop[i] && head0_alloc_all[i]);
      alloc_same  = alloc_same || (first_stop[i] && head1_alloc_all[i]);
      alloc_other = alloc_other || (second_stop[i] && head0_alloc_all[i]);
    end
  end

  // banks each candidate may take
  wire [NUM_BANKS-1:0] open_first = alloc_first ? bank_alloc_open : bank_open;
  wire [NUM_BANKS-1:0] open_same  = alloc_same ? bank_alloc_open : bank_open;
  wire [NUM_BANKS-1:0] open_other = alloc_other ? bank_alloc_open : bank_open;

  wire second_same = first_left[1];
  wire ready_first = |(bank_first & open_first);
  wire ready_same  = |(bank_same & open_same);
  wire ready_other = |(bank_other & open_other & ~bank_first);
  wire ready_b     = second_same ? ready_same : ready_other;

  // pick loop
  wire go_b   = second_pick_permit && ready_b;
  wire pick_a = loaded && credit_open && ready_first;
  wire pick_b = pick_a && go_b;

  // the ports take the same picks from a copy of loaded, so that the pop decode and the
  // dispatch register load that copy and not the loop
  reg port_loaded;

  wire port_pick_a = port_loaded && credit_open && ready_first;
  wire port_pick_b = port_pick_a && go_b;

  wire [NUM_BANKS-1:0] bank_b  = second_same ? bank_same : bank_other;
  wire                 hold2_b = second_same ? hold2_same : hold2_other;
  wire                 alloc_b = second_same ? alloc_same : alloc_other;

  // pops per stop
  always @* begin
    for (int i = 0; i < 16; i = i + 1) begin
      pop_count_all[2*i+1] = port_pick_b && second_same && first_stop[i];
      pop_count_all[2*i]   = port_pick_b ? !second_same && (first_stop[i] || second_stop[i]) : port_pick_a && first_stop[i];
    end
  end

  // lookahead within the loaded entry, the two runs after the second in parallel
  wire [15:0] third_slot   = successor_of(second_slot, successor_table);
  wire [15:0] fourth_slot  = second_successor_of(second_slot_copy, second_table);
  wire [1:0]  third_count  = count_at(third_slot, entry_counts);
  wire [1:0]  fourth_count = count_at(fourth_slot, entry_counts);
  wire        third_valid  = |(second_slot[14:0] & successor_rows);
  wire        fourth_valid = |fourth_slot;
  wire [15:0] third_stop   = turn_of(third_slot, entry_start);
  wire [15:0] fourth_stop  = turn_of(fourth_slot, entry_start);

  // entry load: the head entry when unloaded, the next entry when the loaded one ends
  wire [15:0] head_start  = 16'd1 << order_start;
  wire [31:0] head_slots  = leading_slots(nonzero_of(order_counts));
  wire [15:0] head_first  = turn_of(head_slots[15:0], head_start);
  wire [15:0] head_second = turn_of(head_slots[31:16], head_start);
  wire [1:0]  head_count1 = count_at(head_slots[15:0], order_counts);
  wire [1:0]  head_count2 = count_at(head_slots[31:16], order_counts);

  wire [15:0] next_start  = 16'd1 << order_next_start;
  wire [31:0] next_slots  = leading_slots(nonzero_of(order_next_counts));
  wire [15:0] next_first  = turn_of(next_slots[15:0], next_start);
  wire [15:0] next_second = turn_of(next_slots[31:16], next_start);
  wire [1:0]  next_count1 = count_at(next_slots[15:0], order_next_counts);
  wire [1:0]  next_count2 = count_at(next_slots[31:16], order_next_counts);

  // next-state options, from flops
  // state word: loaded, first_stop, first_left, second_stop, second_slot, second_count, second_valid
  wire [STATE_BITS-1:0] state_hold        = {was_loaded, first_stop, first_left, second_stop, second_slot, second_count, second_valid};
  wire [STATE_BITS-1:0] state_head        = {order_valid, head_first, head_count1, head_second, head_slots[31:16], head_count2, |head_slots[31:16]};
  wire [STATE_BITS-1:0] state_next_entry  = {order_next_valid, next_first, next_count1, next_second, next_slots[31:16], next_count2, |next_slots[31:16]};
  wire [STATE_BITS-1:0] state_less_one    = {1'b1, first_stop, first_left - 2'd1, second_stop, second_slot, second_count, second_valid};
  wire [STATE_BITS-1:0] state_less_two    = {1'b1, first_stop, 2'd1, second_stop, second_slot, second_count, second_valid};
  wire [STATE_BITS-1:0] state_advance     = {1'b1, second_stop, second_count, third_stop, third_slot, third_count, third_valid};
  wire [STATE_BITS-1:0] state_advance_cut = {1'b1, second_stop, second_count - 2'd1, third_stop, third_slot, third_count, third_valid};
  wire [STATE_BITS-1:0] state_advance_two = {1'b1, third_stop, third_count, fourth_stop, fourth_slot, fourth_count, fourth_valid};

  // state for each number of picks, chosen by one-hot terms from flops
  wire one_less   = second_same;
  wire one_ahead  = !second_same && second_valid;
  wire one_next   = !second_same && !second_valid;
  wire two_less   = first_left == 2'd3;
  wire two_ahead  = first_left == 2'd2 && second_valid;
  wire two_cut    = first_left == 2'd1 && second_count[1];
  wire two_skip   = first_left == 2'd1 && !second_count[1] && third_valid;
  wire two_next   = (first_left == 2'd2 && !second_valid) || (first_left == 2'd1 && !second_count[1] && !third_valid);

  // the loaded entry is used up
  assign order_pop = port_pick_b ? two_next : port_pick_a && one_next;

  wire entry_done = pick_b ? two_next : pick_a && one_next;

  wire [STATE_BITS-1:0] state_none = ({STATE_BITS{was_loaded}} & state_hold) | ({STATE_BITS{!was_loaded}} & state_head);
  wire [STATE_BITS-1:0] state_one  = ({STATE_BITS{one_less}} & state_less_one)
                                  | ({STATE_BITS{one_ahead}} & state_advance)
                                  | ({STATE_BITS{one_next}} & state_next_entry);
  wire [STATE_BITS-1:0] state_two  = ({STATE_BITS{two_less}} & state_less_two)
                                  | ({STATE_BITS{two_ahead}} & state_advance)
                                  | ({STATE_BITS{two_cut}} & state_advance_cut)
                                  | ({STATE_BITS{two_skip}} & state_advance_two)
                                  | ({STATE_BITS{two_next}} & state_next_entry);

  always @(posedge clk) begin
    if (!rst_n) begin
      took_none   <= 4'b1111;
      took_one    <= 5'b00000;
      took_two    <= 5'b00000;
      loaded      <= 1'b0;
      load_next   <= 1'b0;
      port_loaded <= 1'b0;
    end else begin
      took_none   <= {4{!pick_a}};
      took_one    <= {5{pick_a && !pick_b}};
      took_two    <= {5{pick_b}};
      loaded      <= pick_b ? state_two[53] : pick_a ? state_one[53] : state_none[53];
      load_next   <= pick_b ? state_two[53] : pick_a ? state_one[53] : state_none[53];
      port_loaded <= pick_b ? state_two[53] : pick_a ? state_one[53] : state_none[53];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      state_none_q[53] <= 1'b0;
    end else begin
      state_none_q[53] <= state_none[53];
    end
  end

  always @(posedge clk) begin
    state_none_q[52:0] <= state_none[52:0];
    state_one_q        <= state_one;
    state_two_q        <= state_two;
  end

  // a separate copy of the pick outcome selects the snoop data, to keep that load off the loop
  reg data_none;
  reg data_one;
  reg data_two;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_none <= 1'b1;
      data_one  <= 1'b0;
      data_two  <= 1'b0;
    end else begin
      data_none <= !port_pick_a;
      data_one  <= port_pick_a && !port_pick_b;
      data_two  <= port_pick_b;
    end
  end

  wire [15:0] data_first  = ({16{data_none}} & state_none_q[52:37]) | ({16{data_one}} & state_one_q[52:37]) | ({16{data_two}} & state_two_q[52:37]);
  wire [15:0] data_second = ({16{data_none}} & state_none_q[34:19]) | ({16{data_one}} & state_one_q[34:19]) | ({16{data_two}} & state_two_q[34:19]);
  wire        data_same   = (data_none && state_none_q[36]) || (data_one && state_one_q[36]) || (data_two && state_two_q[36]);

  // the entry tables follow every entry load
  wire table_clk;

  srs_clock_gate table_gate (
    .clk         (clk),
    .enable      (!loaded || entry_done),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  wire [31:0] source_counts  = load_next ? order_next_counts : order_counts;
  wire [15:0] source_nonzero = nonzero_of(source_counts);

  always @(posedge table_clk) begin
    successor_table <= successors(source_nonzero);
    second_table    <= second_successors(source_nonzero);
    entry_counts    <= source_counts;
    entry_start     <= load_next ? next_start : head_start;
    successor_rows  <= rows_with_one(source_nonzero);
  end

  // eviction issue on a bank that no candidate wants
  wire [BANK_BITS-1:0] evict_bank  = evict_data[BANK_BITS-1:0];
  wire [NUM_BANKS-1:0] evict_at    = {{(NUM_BANKS-1){1'b0}}, 1'b1} << evict_bank;

  // stops whose head entries are on the eviction's bank; both choices of B count, which keeps
  // the run length of A off this path
  reg [15:0] evict_here0;
  reg [15:0] evict_here1;

  always @* begin
    for (int i = 0; i < 16; i = i + 1) begin
      evict_here0[i] = |(way0[NUM_BANKS*i +: NUM_BANKS] & evict_at);
      evict_here1[i] = |(way1[NUM_BANKS*i +: NUM_BANKS] & evict_at);
    end
  end

  wire evict_wanted = loaded ? |(first_stop & (evict_here0 | evict_here1)) || |(second_stop & evict_here0) : order_valid;

  assign evict_issue = evict_valid && !(|(evict_at & bank_busy)) && (evict_urgent || !evict_wanted);

  // bank state. The eviction head's wait is counted here as well, so that its urgency can
  // be folded into the registered bank state one cycle ahead.
  wire evict_new_head = evict_issue || !evict_valid;

  reg [NUM_BANKS-1:0] room_next;

  always @* begin
    for (int j = 0; j < NUM_BANKS; j = j + 1) begin
      room_next[j] = victim_room_all[2*j+1] || (victim_room_all[2*j] && !alloc_age1[j] && !alloc_age2[j]);
    end
  end

  // credits are counted in dispatch pairs
  wire [CREDIT_BITS-1:0] credits_kept  = credits + {{(CREDIT_BITS-1){1'b0}}, credit_return};
  wire [CREDIT_BITS-1:0] credits_taken = credits_kept - {{(CREDIT_BITS-1){1'b0}}, 1'b1};

  always @(posedge clk) begin
    if (!rst_n) begin
      hold_first_q    <= {NUM_BANKS{1'b0}};
      hold_b_q        <= {NUM_BANKS{1'b0}};
      claim_first_q   <= {NUM_BANKS{1'b0}};
      claim_b_q       <= {NUM_BANKS{1'b0}};
      evict_taken_q   <= {NUM_BANKS{1'b0}};
      evict_block_q   <= {NUM_BANKS{1'b1}};
      room_q          <= {NUM_BANKS{1'b0}};
      alloc_age2      <= {NUM_BANKS{1'b0}};
      evict_wait      <= 3'd0;
      credits_kept_q  <= RESULT_ENTRIES[CREDIT_BITS-1:0];
      credits_taken_q <= RESULT_ENTRIES[CREDIT_BITS-1:0];
      open_kept_q     <= 1'b1;
      open_taken_q    <= 1'b1;
    end else begin
      hold_first_q    <= {NUM_BANKS{hold2_first}} & bank_first;
      hold_b_q        <= {NUM_BANKS{hold2_b}} & bank_b;
      claim_first_q   <= {NUM_BANKS{alloc_first}} & bank_first;
      claim_b_q       <= {NUM_BANKS{alloc_b}} & bank_b;
      evict_taken_q   <= {NUM_BANKS{evict_issue}} & evict_at;
      evict_block_q   <= {NUM_BANKS{evict_valid && (evict_issue || evict_wait == 3'd7)}} & evict_at;
      room_q          <= room_next;
      alloc_age2      <= alloc_age1;
      evict_wait      <= evict_new_head ? 3'd0 : evict_wait + {2'd0, evict_wait != 3'd7};
      credits_kept_q  <= credits_kept;
      credits_taken_q <= credits_taken;
      open_kept_q     <= credits_kept != {CREDIT_BITS{1'b0}};
      open_taken_q    <= credits_taken != {CREDIT_BITS{1'b0}};
    end
  end

  // dispatch register, E2
  always @(posedge clk) begin
    if (!rst_n) begin
      lane0_valid          <= 1'b0;
      lane1_valid          <= 1'b0;
      evict_dispatch_valid <= 1'b0;
    end else begin
      lane0_valid          <= port_pick_a;
      lane1_valid          <= port_pick_b;
      evict_dispatch_valid <= evict_issue;
    end
  end

  reg [63:0]          data_a;
  reg [63:0]          data_b;
  reg [BANK_BITS-1:0] data_bank_a;
  reg [BANK_BITS-1:0] data_bank_b;

  always @* begin
    data_a      = 64'd0;
    data_b      = 64'd0;
    data_bank_a = {BANK_BITS{1'b0}};
    data_bank_b = {BANK_BITS{1'b0}};
    for (int i = 0; i < 16; i = i + 1) begin
      data_a      = data_a | (data_first[i] ? head0_data_all[64*i +: 64] : 64'd0);
      data_b      = data_b | (data_same && data_first[i] ? head1_data_all[64*i +: 64] : 64'd0);
      data_b      = data_b | (!data_same && data_second[i] ? head0_data_all[64*i +: 64] : 64'd0);
      data_bank_a = data_bank_a | (data_first[i] ? head0_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
      data_bank_b = data_bank_b | (data_same && data_first[i] ? head1_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
      data_bank_b = data_bank_b | (!data_same && data_second[i] ? head0_bank_all[BANK_BITS*i +: BANK_BITS] : {BANK_BITS{1'b0}});
    end
  end

  wire lane0_clk;
  wire lane1_clk;
  wire evict_clk;

  srs_clock_gate lane0_gate (
    .clk         (clk),
    .enable      (port_pick_a),
    .test_enable (scan_en),
    .gated_clk   (lane0_clk)
  );

  srs_clock_gate lane1_gate (
    .clk         (clk),
    .enable      (port_pick_b),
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
    lane0_bank <= data_bank_a;
    lane0_data <= data_a;
  end

  always @(posedge lane1_clk) begin
    lane1_bank <= data_bank_b;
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
      assert (port_loaded == loaded);
      assert (was_loaded == loaded);
      assert (!(pick_a && init_active));
      assert (!(evict_valid && evict_urgent && bank_open[evict_bank]));
      assert (!(loaded && entry_counts != order_counts));
      assert (!(loaded && entry_start != head_start));
      assert (credit_open == (credits != {CREDIT_BITS{1'b0}}));
      assert (!(credit_return && credits == RESULT_ENTRIES[CREDIT_BITS-1:0]));
      for (int j = 0; j < 16; j = j + 1) begin
        assert (pop_count_all[2*j +: 2] <= head_count_all[2*j +: 2]);
      end
    end
  end

endmodule
