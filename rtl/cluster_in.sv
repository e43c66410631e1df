module cluster_in (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        init_done,
  input  wire        cluster_inject_valid,
  output reg         cluster_inject_ready,
  input  wire [63:0] cluster_inject_data,
  input  wire        cluster_evict_valid,
  output reg         cluster_evict_ready,
  input  wire [39:0] cluster_evict_data,
  output wire        inject_candidate,
  output wire [63:0] inject_data,
  input  wire        inject_fire,
  input  wire        inject_fired,
  output wire [63:0] injected_data,
  output wire        evict_valid,
  output wire [39:0] evict_data,
  output wire        evict_urgent,
  input  wire        evict_issue
);

  // inject queue, a ring of four entries so that a pop moves only the read pointer.
  // The pop follows the registered copy of the injection: the entry stays counted until
  // the own reorder buffer takes it one edge later. Ready uses the injection itself.
  reg  [1:0] inject_read;
  reg  [1:0] inject_write;
  reg  [2:0] inject_count;
  wire       inject_push = cluster_inject_valid && cluster_inject_ready;

  wire [1:0] inject_head = inject_read + {1'b0, inject_fired};
  wire [2:0] inject_held = inject_count - {2'd0, inject_fired};
  wire [2:0] inject_base = inject_held + {2'd0, inject_push};
  wire [4*64-1:0] inject_all;

  // eviction queue, entry 0 is the head
  reg  [3:0] evict_used;
  wire       evict_push = cluster_evict_valid && cluster_evict_ready;

  wire [3:0] evict_shifted = evict_issue ? {1'b0, evict_used[3:1]} : evict_used;
  wire [3:0] evict_here    = {4{evict_push}} & ~evict_shifted & {evict_shifted[2:0], 1'b1};
  wire [3:0] evict_next    = evict_shifted | evict_here;

  wire [40*5-1:0] evict_all;

  assign evict_all[40*4 +: 40] = cluster_evict_data;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : entry
      reg  [63:0] inject_value;
      reg  [39:0] evict_value;
      wire        inject_clk;
      wire        evict_clk;

      srs_clock_gate inject_gate (
        .clk         (clk),
        .enable      (inject_push && inject_write == g),
        .test_enable (scan_en),
        .gated_clk   (inject_clk)
      );

      always @(posedge inject_clk) begin
        inject_value <= cluster_inject_data;
      end

      // the gate opens on any push or for an entry that can shift, and the issue selects the
      // data, so that the dispatcher's late issue decision never reaches a gate enable
      srs_clock_gate evict_gate (
        .clk         (clk),
        .enable      (evict_push || (g < 3 && evict_used[(g+1)%4])),
        .test_enable (scan_en),
        .gated_clk   (evict_clk)
      );

      always @(posedge evict_clk) begin
        if (evict_here[g]) begin
          evict_value <= cluster_evict_data;
        end else if (evict_issue) begin
          evict_value <= evict_all[40*(g+1) +: 40];
        end
      end

      assign inject_all[64*g +: 64] = inject_value;
      assign evict_all[40*g +: 40]  = evict_value;
    end
  endgenerate

  // same-line check of every queued inject against every queued eviction, so that the
  // head only selects a result and the candidate is ready early in the cycle
  integer i;
  integer j;
  reg [3:0] inject_blocked;

  always @* begin
    for (j = 0; j < 4; j = j + 1) begin
      inject_blocked[j] = 1'b0;
      for (i = 0; i < 4; i = i + 1) begin
        inject_blocked[j] = inject_blocked[j] || (evict_used[i] && evict_all[40*i+37 +: 2] == inject_all[64*j+45 +: 2] && evict_all[40*i +: 37] == inject_all[64*j +: 37]);
      end
    end
  end

  // registered copies of the next cycle's head, without and with an injection at this
  // edge, so that the hop registers select between flops and the injection decision
  // comes last. A push into the slot that becomes the head bypasses the queue.
  wire [1:0]  head_after    = inject_head + 2'd1;
  wire        push_to_head  = inject_push && inject_write == inject_head;
  wire        push_to_after = inject_push && inject_write == head_after;
  reg  [63:0] head_stay;
  reg  [63:0] head_move;
  wire        copy_clk;

  srs_clock_gate copy_gate (
    .clk         (clk),
    .enable      (inject_count != 3'd0 || cluster_inject_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    head_stay <= push_to_head ? cluster_inject_data : inject_all[64*inject_head +: 64];
    head_move <= push_to_after ? cluster_inject_data : inject_all[64*head_after +: 64];
  end

  assign inject_data      = inject_fired ? head_move : head_stay;
  assign injected_data    = inject_all[64*inject_read +: 64];
  assign inject_candidate = inject_held != 3'd0 && !inject_blocked[inject_head];

  // eviction head wait, counted from the edge it became the head
  reg  [3:0] evict_wait;
  wire       evict_new_head = evict_issue || !evict_used[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      inject_read          <= 2'd0;
      inject_write         <= 2'd0;
      inject_count         <= 3'd0;
      evict_used           <= 4'd0;
      cluster_inject_ready <= 1'b0;
      cluster_evict_ready  <= 1'b0;
      evict_wait           <= 4'd0;
    end else begin
      inject_read          <= inject_head;
      inject_write         <= inject_push ? inject_write + 2'd1 : inject_write;
      inject_count         <= inject_base;
      evict_used           <= evict_next;
      cluster_inject_ready <= inject_fire ? init_done : init_done && inject_base != 3'd4;
      cluster_evict_ready  <= init_done && !evict_next[3];
      if (evict_new_head) begin
        evict_wait <= 4'd0;
      end else if (!evict_wait[3]) begin
        evict_wait <= evict_wait + 4'd1;
      end
    end
  end

  assign evict_valid  = evict_used[0];
  assign evict_data   = evict_all[39:0];
  assign evict_urgent = evict_wait[3];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(inject_fire && !inject_candidate));
      assert (!(evict_issue && !evict_used[0]));
    end
  end

endmodule
