module window_order (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [3:0]  stop_id,
  input  wire [31:0] cw_notify_in,
  input  wire [31:0] ccw_notify_in,
  input  wire        cw_hold_in,
  input  wire        ccw_hold_in,
  input  wire        cw_reserve_in,
  input  wire        ccw_reserve_in,
  input  wire        inject_candidate,
  input  wire        inject_fired,
  input  wire [15:0] hold_request,
  input  wire        order_pop,
  output wire        inject_permit,
  output wire        window_close,
  output wire [31:0] own_notify,
  output wire [31:0] own_notify_more,
  output wire        own_hold,
  output wire        own_reserve,
  output wire        order_valid,
  output wire [31:0] order_counts,
  output wire [3:0]  order_start,
  output wire        order_next_valid,
  output wire [31:0] order_next_counts,
  output wire [3:0]  order_next_start,
  output reg         event_hold_window
);

  integer i;

  // window timing
  reg [2:0]  cycle;
  reg [3:0]  window_number;
  reg [15:0] start_select;

  assign window_close = cycle == 3'd7;
  wire   window_start = cycle == 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle         <= 3'd0;
      window_number <= 4'd0;
      start_select  <= 16'd1;
    end else begin
      cycle <= cycle + 3'd1;
      if (window_close) begin
        window_number <= window_number + 4'd1;
        start_select  <= {start_select[14:0], start_select[15]};
      end
    end
  end

  // injection permission and own values, which are constant through a window
  reg [1:0] injected;
  reg [1:0] own_count;
  reg       own_hold_window;
  reg       own_reserve_window;
  reg       reserve_try;
  reg       reserve_pending;
  reg       hold_mode;
  reg       reserve_mode;

  // an injection reaches these counters one edge late, through the registered copy
  wire [1:0] injected_now  = window_start ? 2'd0 : injected + {1'b0, inject_fired};
  wire [1:0] injected_more = injected_now + 2'd1;
  wire [1:0] own_count_now = own_count + {1'b0, window_start && inject_fired};

  assign inject_permit = !hold_mode && (!reserve_mode || window_start) && injected_now != 2'd3;

  // a cycle-0 attempt that found an outgoing slot taken
  wire reserve_set = reserve_try && !inject_fired;

  reg [15:0] order_used;

  // the close register is empty in cycle 7, so the used bits count every earlier close
  wire hold_condition = |hold_request || order_used[12];

  // own vectors, count at the field of this stop
  reg [31:0] own_vector;
  reg [31:0] own_vector_same;
  reg [31:0] own_vector_more;

  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      own_vector[2*i +: 2]      = (stop_id == i[3:0]) ? own_count_now : 2'd0;
      own_vector_same[2*i +: 2] = (stop_id == i[3:0]) ? injected_now : 2'd0;
      own_vector_more[2*i +: 2] = (stop_id == i[3:0]) ? injected_more : 2'd0;
    end
  end

  // the close loads the values of the next window, with and without an injection at this edge
  assign own_notify      = window_close ? own_vector_same : own_vector;
  assign own_notify_more = window_close ? own_vector_more : own_vector;
  assign own_hold        = window_close ? hold_condition : own_hold_window;
  assign own_reserve     = window_close ? reserve_pending : own_reserve_window;

  // close
  wire [31:0] merged       = cw_notify_in | ccw_notify_in | own_vector;
  wire        hold_seen    = cw_hold_in || ccw_hold_in || own_hold_window;
  wire        reserve_seen = cw_reserve_in || ccw_reserve_in || own_reserve_window;

  always @(posedge clk) begin
    if (!rst_n) begin
      injected           <= 2'd0;
      own_count          <= 2'd0;
      own_hold_window    <= 1'b0;
      own_reserve_window <= 1'b0;
      reserve_try        <= 1'b0;
      reserve_pending    <= 1'b0;
      hold_mode          <= 1'b0;
      reserve_mode       <= 1'b0;
      event_hold_window  <= 1'b0;
    end else begin
      event_hold_window <= window_close && hold_seen;
      injected          <= injected_now;
      reserve_try       <= window_start && inject_candidate && inject_permit;
      if (window_close) begin
        own_count          <= injected_now;
        own_hold_window    <= hold_condition;
        own_reserve_window <= reserve_pending;
        reserve_pending    <= 1'b0;
        hold_mode          <= hold_seen;
        reserve_mode       <= reserve_seen;
      end else begin
        own_count       <= own_count_now;
        reserve_pending <= reserve_pending || reserve_set;
      end
    end
  end

  // close register. The vector is rotated and appended in the cycle after the close,
  // which keeps the ring inputs off the queue.
  reg        close_taken;
  reg [31:0] close_vector;
  wire       close_clk;

  srs_clock_gate close_gate (
    .clk         (clk),
    .enable      (window_close),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always @(posedge close_clk) begin
    close_vector <= merged;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      close_taken <= 1'b0;
    end else begin
      close_taken <= window_close;
    end
  end

  // in the cycle after the close the counters already name the next window
  wire [3:0]  close_start  = window_number - 4'd1;
  wire [15:0] close_select = {start_select[0], start_select[15:1]};

  // rotation by the start stop, one-hot select
  wire [63:0] close_twice = {close_vector, close_vector};
  reg  [31:0] rotated;

  always @* begin
    rotated = 32'd0;
    for (i = 0; i < 16; i = i + 1) begin
      rotated = rotated | (close_twice[2*i +: 32] & {32{close_select[i]}});
    end
  end

  wire [35:0] order_new   = {close_start, rotated};
  wire        order_write = close_taken && |close_vector;

  // order queue, a ring of entries with registered copies of the head and the next entry.
  // Every append loads the entry at the write point. An entry loaded with an empty vector
  // stays unused (on a full queue it is the head, which is read from its copy).
  reg [15:0] write_point;
  reg [15:0] refill_point;
  reg        order_wrote;

  wire [15:0] order_shifted = order_pop ? {1'b0, order_used[15:1]} : order_used;
  wire [15:0] first_free    = ~order_shifted & {order_shifted[14:0], 1'b1};
  wire [15:0] write_here    = {16{order_write}} & first_free;

  always @(posedge clk) begin
    if (!rst_n) begin
      order_used   <= 16'd0;
      write_point  <= 16'd1;
      refill_point <= 16'd4;
      order_wrote  <= 1'b0;
    end else begin
      order_used  <= order_shifted | write_here;
      order_wrote <= order_write;
      // the write point moves at the edge after the append, long before the next one
      if (order_wrote) begin
        write_point <= {write_point[14:0], write_point[15]};
      end
      if (order_pop) begin
        refill_point <= {refill_point[14:0], refill_point[15]};
      end
    end
  end

  wire [36*16-1:0] entry_all;

  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : entry
      reg  [35:0] value;
      wire        gated_clk;

      srs_clock_gate gate (
        .clk         (clk),
        .enable      (close_taken && write_point[g]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= order_new;
      end

      assign entry_all[36*g +: 36] = value;
    end
  endgenerate

  // the entry that becomes the next one after a pop, two behind the head
  reg [35:0] refill_value;

  always @* begin
    refill_value = 36'd0;
    for (i = 0; i < 16; i = i + 1) begin
      refill_value = refill_value | (entry_all[36*i +: 36] & {36{refill_point[i]}});
    end
  end

  // head and next entry
  reg  [35:0] head_value;
  reg  [35:0] next_value;
  wire        head_clk;
  wire        next_clk;

  srs_clock_gate head_gate (
    .clk         (clk),
    .enable      (order_pop || (close_taken && !order_used[0])),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  srs_clock_gate next_gate (
    .clk         (clk),
    .enable      (order_pop || (close_taken && !order_used[1])),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always @(posedge head_clk) begin
    head_value <= order_used[1] ? next_value : order_new;
  end

  always @(posedge next_clk) begin
    next_value <= order_used[2] ? refill_value : order_new;
  end

  assign order_valid       = order_used[0];
  assign order_counts      = head_value[31:0];
  assign order_start       = head_value[35:32];
  assign order_next_valid  = order_used[1];
  assign order_next_counts = next_value[31:0];
  assign order_next_start  = next_value[35:32];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(order_write && &order_shifted));
      assert (!(order_pop && !order_used[0]));
    end
  end

endmodule
