module cluster_out #(
  parameter NUM_BANKS      = 8,
  parameter RESULT_ENTRIES = 8
) (
  input  wire                                        clk,
  input  wire                                        rst_n,
  input  wire                                        scan_en,
  input  wire [3:0]                                  stop_id,
  input  wire                                        lane0_valid,
  input  wire [$clog2(NUM_BANKS)-1:0]                lane0_bank,
  input  wire [63:0]                                 lane0_data,
  input  wire                                        lane1_valid,
  input  wire [$clog2(NUM_BANKS)-1:0]                lane1_bank,
  input  wire [63:0]                                 lane1_data,
  input  wire [4*NUM_BANKS-1:0]                      bank_forward_all,
  input  wire [NUM_BANKS-1:0]                        bank_owned_all,
  input  wire [NUM_BANKS-1:0]                        bank_shared_all,
  input  wire [NUM_BANKS-1:0]                        bank_parity_error_all,
  input  wire [4*NUM_BANKS-1:0]                      bank_bi_mask_all,
  input  wire [(29-$clog2(NUM_BANKS))*NUM_BANKS-1:0] bank_bi_tag_all,
  output wire [3:0]                                  snoop_valid,
  output wire [255:0]                                snoop_data,
  input  wire [3:0]                                  snoop_ready,
  output reg                                         decision_valid,
  output reg  [15:0]                                 decision_data,
  input  wire                                        decision_ready,
  output wire                                        credit_return,
  output reg  [1:0]                                  event_decisions,
  output reg  [1:0]                                  event_forwards,
  output reg  [1:0]                                  event_parity
);

  localparam BANK_BITS    = $clog2(NUM_BANKS);
  localparam TAG_BITS     = 29 - BANK_BITS;
  localparam LOW_BITS     = 8 + BANK_BITS;
  localparam POINTER_BITS = $clog2(RESULT_ENTRIES);


  // lane stages E3 and E4
  reg                 valid0_e3;
  reg                 valid1_e3;
  reg                 valid0_e4;
  reg                 valid1_e4;
  reg [BANK_BITS-1:0] bank0_e3;
  reg [BANK_BITS-1:0] bank1_e3;
  reg [BANK_BITS-1:0] bank0_e4;
  reg [BANK_BITS-1:0] bank1_e4;
  reg                 low_parity0_e3;
  reg                 low_parity1_e3;
  reg                 low_parity0_e4;
  reg                 low_parity1_e4;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid0_e3 <= 1'b0;
      valid1_e3 <= 1'b0;
      valid0_e4 <= 1'b0;
      valid1_e4 <= 1'b0;
    end else begin
      valid0_e3 <= lane0_valid;
      valid1_e3 <= lane1_valid;
      valid0_e4 <= valid0_e3;
      valid1_e4 <= valid1_e3;
    end
  end

  always @(posedge clk) begin
    bank0_e3       <= lane0_bank;
    bank1_e3       <= lane1_bank;
    bank0_e4       <= bank0_e3;
    bank1_e4       <= bank1_e3;
    low_parity0_e3 <= ^lane0_data[LOW_BITS-1:0];
    low_parity1_e3 <= ^lane1_data[LOW_BITS-1:0];
    low_parity0_e4 <= low_parity0_e3;
    low_parity1_e4 <= low_parity1_e3;
  end

  // bank results in lane order
  wire [3:0]          forward0      = bank_forward_all[4*bank0_e4 +: 4];
  wire [3:0]          forward1      = bank_forward_all[4*bank1_e4 +: 4];
  wire                parity_error0 = bank_parity_error_all[bank0_e4];
  wire                parity_error1 = bank_parity_error_all[bank1_e4];
  wire [3:0]          bi_mask0      = bank_bi_mask_all[4*bank0_e4 +: 4];
  wire [3:0]          bi_mask1      = bank_bi_mask_all[4*bank1_e4 +: 4];
  wire [TAG_BITS-1:0] bi_tag0       = bank_bi_tag_all[TAG_BITS*bank0_e4 +: TAG_BITS];
  wire [TAG_BITS-1:0] bi_tag1       = bank_bi_tag_all[TAG_BITS*bank1_e4 +: TAG_BITS];

  wire [7:0] field0 = {valid0_e4, parity_error0, forward0, bank_owned_all[bank0_e4], bank_shared_all[bank0_e4]};
  wire [7:0] field1 = {1'b1, parity_error1, forward1, bank_owned_all[bank1_e4], bank_shared_all[bank1_e4]};

  // a back-invalidation carries the victim tag over the set and bank of its snoop
  wire bi_parity0 = ^bi_tag0 ^ low_parity0_e4 ^ ^stop_id;
  wire bi_parity1 = ^bi_tag1 ^ low_parity1_e4 ^ ^stop_id;

  // items per core in delivery order: lane 0 snoop, its back-invalidation, lane 1, its back-invalidation
  reg [15:0] items_new;

  always @* begin
    for (int i = 0; i < 4; i = i + 1) begin
      items_new[4*i]   = forward0[i];
      items_new[4*i+1] = bi_mask0[i];
      items_new[4*i+2] = valid1_e4 && forward1[i];
      items_new[4*i+3] = valid1_e4 && bi_mask1[i];
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      event_decisions <= 2'd0;
      event_forwards  <= 2'd0;
      event_parity    <= 2'd0;
    end else begin
      event_decisions <= {1'b0, valid0_e4} + {1'b0, valid1_e4};
      event_forwards  <= {1'b0, valid0_e4 && |forward0} + {1'b0, valid1_e4 && |forward1};
      event_parity    <= {1'b0, valid0_e4 && parity_error0} + {1'b0, valid1_e4 && parity_error1};
    end
  end

  // result buffering, one entry per dispatch pair
  reg [POINTER_BITS-1:0] alloc_pointer;
  reg [POINTER_BITS-1:0] fill_pointer;
  reg [POINTER_BITS-1:0] free_pointer;
  reg [POINTER_BITS-1:0] decision_pointer;

  wire [RESULT_ENTRIES-1:0]      entry_filled;
  wire [RESULT_ENTRIES-1:0]      entry_pending;
  wire [16*RESULT_ENTRIES-1:0]   entry_items;
  wire [64*RESULT_ENTRIES-1:0]   entry_snoop0;
  wire [64*RESULT_ENTRIES-1:0]   entry_snoop1;
  wire [16*RESULT_ENTRIES-1:0]   entry_fields;
  wire [TAG_BITS*RESULT_ENTRIES-1:0] entry_tag0;
  wire [TAG_BITS*RESULT_ENTRIES-1:0] entry_tag1;
  wire [RESULT_ENTRIES-1:0]      entry_parity0;
  wire [RESULT_ENTRIES-1:0]      entry_parity1;

  wire [4*RESULT_ENTRIES-1:0] item_taken;

  wire decision_load = entry_filled[decision_pointer] && entry_pending[decision_pointer]
                    && (!decision_valid || decision_ready);

  assign credit_return = entry_filled[free_pointer] && !entry_pending[free_pointer]
                      && entry_items[16*free_pointer +: 16] == 16'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer    <= {POINTER_BITS{1'b0}};
      fill_pointer     <= {POINTER_BITS{1'b0}};
      free_pointer     <= {POINTER_BITS{1'b0}};
      decision_pointer <= {POINTER_BITS{1'b0}};
    end else begin
      alloc_pointer    <= alloc_pointer + {{(POINTER_BITS-1){1'b0}}, lane0_valid};
      fill_pointer     <= fill_pointer + {{(POINTER_BITS-1){1'b0}}, valid0_e4};
      free_pointer     <= free_pointer + {{(POINTER_BITS-1){1'b0}}, credit_return};
      decision_pointer <= decision_pointer + {{(POINTER_BITS-1){1'b0}}, decision_load};
    end
  end

  genvar e;
  generate
    for (e = 0; e < RESULT_ENTRIES; e = e + 1) begin : entry
      wire allocate_here = lane0_valid && alloc_pointer == e;
      wire fill_here     = valid0_e4 && fill_pointer == e;
      wire free_here     = credit_return && free_pointer == e;
      wire decided_here  = decision_load && decision_pointer == e;

      reg        filled;
      reg        pending;
      reg [15:0] items;

      always @(posedge clk) begin
        if (!rst_n) begin
          filled  <= 1'b0;
          pending <= 1'b0;
          items   <= 16'd0;
        end else begin
          if (fill_here) begin
            filled  <= 1'b1;
            pending <= 1'b1;
            items   <= items_new;
          end else begin
            if (free_here) begin
              filled <= 1'b0;
            end
            if (decided_here) begin
              pending <= 1'b0;
            end
            for (int i = 0; i < 4; i = i + 1) begin
              if (item_taken[4*e+i]) begin
                items[4*i +: 4] <= items[4*i +: 4] & (items[4*i +: 4] - 4'd1);
              end
            end
          end
        end
      end

      reg [63:0]         snoop0;
      reg [63:0]         snoop1;
      reg [15:0]         fields;
      reg [TAG_BITS-1:0] tag0;
      reg [TAG_BITS-1:0] tag1;
      reg                parity0;
      reg                parity1;
      wire               snoop_clk;
      wire               result_clk;

      srs_clock_gate snoop_gate (
        .clk         (clk),
        .enable      (allocate_here),
        .test_enable (scan_en),
        .gated_clk   (snoop_clk)
      );

      always @(posedge snoop_clk) begin
        snoop0 <= lane0_data;
        snoop1 <= lane1_data;
      end

      srs_clock_gate result_gate (
        .clk         (clk),
        .enable      (fill_here),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
      );

      always @(posedge result_clk) begin
        fields  <= {valid1_e4 ? field1 : 8'd0, field0};
        tag0    <= bi_tag0;
        tag1    <= bi_tag1;
        parity0 <= bi_parity0;
        parity1 <= bi_parity1;
      end

      assign entry_filled[e]                    = filled;
      assign entry_pending[e]                   = pending;
      assign entry_items[16*e +: 16]            = items;
      assign entry_snoop0[64*e +: 64]           = snoop0;
      assign entry_snoop1[64*e +: 64]           = snoop1;
      assign entry_fields[16*e +: 16]           = fields;
      assign entry_tag0[TAG_BITS*e +: TAG_BITS] = tag0;
      assign entry_tag1[TAG_BITS*e +: TAG_BITS] = tag1;
      assign entry_parity0[e]                   = parity0;
      assign entry_parity1[e]                   = parity1;
    end
  endgenerate

  // decision port
  wire decision_clk;

  srs_clock_gate decision_gate (
    .clk         (clk),
    .enable      (decision_load),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always @(posedge decision_clk) begin
    decision_data <= entry_fields[16*decision_pointer +: 16];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
    end else if (decision_load) begin
      decision_valid <= 1'b1;
    end else if (decision_ready) begin
      decision_valid <= 1'b0;
    end
  end

  // forward ports: each core reads the entry at its pointer and, when that entry has
  // nothing more for it, moves the pointer to the next entry that has. The move is computed
  // off the data path, so that the port register selects its data from flops.
  wire [RESULT_ENTRIES-1:0] fill_at = {{(RESULT_ENTRIES-1){1'b0}}, 1'b1} << fill_pointer;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : core
      reg [RESULT_ENTRIES-1:0] read_at;
      reg [RESULT_ENTRIES-1:0] waiting;
      reg [RESULT_ENTRIES-1:0] beyond;
      reg [RESULT_ENTRIES-1:0] jump;
      reg                      later_seen;
      reg                      early_seen;
      reg [3:0]                item_bits;
      reg                      filled_here;

      always @* begin
        item_bits   = 4'd0;
        filled_here = 1'b0;
        for (int i = 0; i < RESULT_ENTRIES; i = i + 1) begin
          waiting[i]  = |entry_items[16*i+4*n +: 4];
          item_bits   = item_bits | (read_at[i] ? entry_items[16*i+4*n +: 4] : 4'd0);
          filled_here = filled_here || (read_at[i] && entry_filled[i]);
        end
        beyond[0] = 1'b0;
        for (int i = 1; i < RESULT_ENTRIES; i = i + 1) begin
          beyond[i] = beyond[i-1] || read_at[i-1];
        end
        later_seen = 1'b0;
        early_seen = 1'b0;
        for (int i = 0; i < RESULT_ENTRIES; i = i + 1) begin
          jump[i]    = waiting[i] && beyond[i] && !later_seen;
          later_seen = later_seen || (waiting[i] && beyond[i]);
        end
        for (int i = 0; i < RESULT_ENTRIES; i = i + 1) begin
          jump[i]    = jump[i] || (waiting[i] && !beyond[i] && !read_at[i] && !later_seen && !early_seen);
          early_seen = early_seen || (waiting[i] && !beyond[i] && !read_at[i]);
        end
      end

      reg        port_valid;
      reg [63:0] port_data;

      wire take      = |item_bits && (!port_valid || snoop_ready[n]);
      wire last_item = (item_bits & (item_bits - 4'd1)) == 4'd0;
      wire move      = filled_here && (item_bits == 4'd0 || (take && last_item));

      always @(posedge clk) begin
        if (!rst_n) begin
          read_at <= {{(RESULT_ENTRIES-1){1'b0}}, 1'b1};
        end else if (move) begin
          read_at <= later_seen || early_seen ? jump : fill_at;
        end
      end

      for (e = 0; e < RESULT_ENTRIES; e = e + 1) begin : taken
        assign item_taken[4*e+n] = take && read_at[e];
      end

      // lane and kind of the lowest waiting item
      wire lane        = !item_bits[0] && !item_bits[1];
      wire invalidates = !item_bits[0] && (item_bits[1] || !item_bits[2]);

      reg [63:0]         snoop;
      reg [TAG_BITS-1:0] tag;
      reg                parity;

      always @* begin
        snoop  = 64'd0;
        tag    = {TAG_BITS{1'b0}};
        parity = 1'b0;
        for (int i = 0; i < RESULT_ENTRIES; i = i + 1) begin
          snoop  = snoop | (read_at[i] && !lane ? entry_snoop0[64*i +: 64] : 64'd0);
          snoop  = snoop | (read_at[i] && lane ? entry_snoop1[64*i +: 64] : 64'd0);
          tag    = tag | (read_at[i] && !lane ? entry_tag0[TAG_BITS*i +: TAG_BITS] : {TAG_BITS{1'b0}});
          tag    = tag | (read_at[i] && lane ? entry_tag1[TAG_BITS*i +: TAG_BITS] : {TAG_BITS{1'b0}});
          parity = parity || (read_at[i] && (lane ? entry_parity1[i] : entry_parity0[i]));
        end
      end

      wire [63:0] back_invalidate = {parity, 16'd0, 2'd0, stop_id, 4'd15, tag, snoop[LOW_BITS-1:0]};
      wire [63:0] delivered       = invalidates ? back_invalidate : snoop;

      wire port_clk;

      srs_clock_gate port_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
      );

      always @(posedge port_clk) begin
        port_data <= delivered;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          port_valid <= 1'b0;
        end else if (take) begin
          port_valid <= 1'b1;
        end else if (snoop_ready[n]) begin
          port_valid <= 1'b0;
        end
      end

      assign snoop_valid[n]         = port_valid;
      assign snoop_data[64*n +: 64] = port_data;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(lane0_valid && entry_filled[alloc_pointer]));
      assert (!(lane1_valid && !lane0_valid));
      assert (!(valid0_e4 && entry_filled[fill_pointer]));
    end
  end

endmodule
