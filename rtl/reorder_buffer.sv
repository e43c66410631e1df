module reorder_buffer #(
  parameter NUM_BANKS = 8,
  parameter BANK_BITS = $clog2(NUM_BANKS)
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire [3:0]           stop_id,
  input  wire                 write_valid,
  input  wire [63:0]          write_data,
  input  wire [1:0]           pop_count,
  output wire [1:0]           head_count,
  output wire [63:0]          head0_data,
  output wire [63:0]          head1_data,
  output wire [BANK_BITS-1:0] head0_bank,
  output wire [BANK_BITS-1:0] head1_bank,
  output wire                 head0_hold2,
  output wire                 head1_hold2,
  output wire                 head0_alloc,
  output wire                 head1_alloc,
  output wire                 hold_request
);

  localparam ENTRY_BITS = 64 + BANK_BITS + 2;

  // head entry: alloc, hold2, bank, snoop
  function [ENTRY_BITS-1:0] head_entry;
    input [63:0] snoop;
    input [3:0]  stop;
    reg   [3:0]  opcode;
    reg          local_stop;
    begin
      opcode     = snoop[40:37];
      local_stop = snoop[44:41] == stop;
      head_entry = {local_stop && opcode <= 4'd2,
                    opcode <= 4'd2 || opcode == 4'd4,
                    snoop[BANK_BITS-1:0],
                    snoop};
    end
  endfunction

  reg [1:0] count;
  reg       read_pending;
  reg [6:0] macro_count;
  reg [5:0] write_pointer;
  reg [5:0] read_pointer;

  wire [63:0] read_data;

  // next state for no pop, one pop and two pops. The pop count arrives late, so it only
  // selects among the three at the end.
  wire        macro_empty = macro_count == 7'd0;
  wire [5:0]  remaining_by_pop;
  wire [2:0]  read_issue_by_pop;
  wire [2:0]  macro_write_by_pop;
  wire [5:0]  count_by_pop;
  wire [20:0] macro_count_by_pop;
  wire [17:0] write_pointer_by_pop;
  wire [17:0] read_pointer_by_pop;

  genvar p;
  generate
    for (p = 0; p < 3; p = p + 1) begin : pops
      localparam [1:0] POPS = p;

      // kept entries, then the landing read, then a write-through
      wire [1:0] remaining     = count - POPS;
      wire [1:0] after_landing = remaining + {1'b0, read_pending};
      wire       head_room     = after_landing != 2'd3;
      wire       read_issue    = !macro_empty && head_room;
      wire       through_open  = macro_empty && head_room;
      wire       macro_write   = write_valid && !through_open;

      assign remaining_by_pop[2*p +: 2]     = remaining;
      assign read_issue_by_pop[p]           = read_issue;
      assign macro_write_by_pop[p]          = macro_write;
      assign count_by_pop[2*p +: 2]         = (write_valid && through_open) ? after_landing + 2'd1 : after_landing;
      assign macro_count_by_pop[7*p +: 7]   = macro_count - {6'd0, read_issue} + {6'd0, macro_write};
      assign write_pointer_by_pop[6*p +: 6] = write_pointer + {5'd0, macro_write};
      assign read_pointer_by_pop[6*p +: 6]  = read_pointer + {5'd0, read_issue};
    end
  endgenerate

  wire pop_one = pop_count[0];
  wire pop_two = pop_count[1];

  wire read_issue  = pop_two ? read_issue_by_pop[2] : pop_one ? read_issue_by_pop[1] : read_issue_by_pop[0];
  wire macro_write = pop_two ? macro_write_by_pop[2] : pop_one ? macro_write_by_pop[1] : macro_write_by_pop[0];

  // entries held after this edge, not counting the arriving snoop
  wire [6:0] occupancy = macro_count + {5'd0, count} - {5'd0, pop_count} + {6'd0, read_pending};

  // entries held in this cycle. Every write was decided at the edge before (a snoop in
  // a receive register or the own injection), so it counts as held already.
  wire [6:0] held = macro_count + {5'd0, count} + {6'd0, read_pending} + {6'd0, write_valid};

  assign hold_request = held >= 7'd58;

  always @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      read_pending  <= 1'b0;
      macro_count   <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
    end else begin
      count         <= pop_two ? count_by_pop[5:4] : pop_one ? count_by_pop[3:2] : count_by_pop[1:0];
      read_pending  <= read_issue;
      macro_count   <= pop_two ? macro_count_by_pop[20:14] : pop_one ? macro_count_by_pop[13:7] : macro_count_by_pop[6:0];
      write_pointer <= pop_two ? write_pointer_by_pop[17:12] : pop_one ? write_pointer_by_pop[11:6] : write_pointer_by_pop[5:0];
      read_pointer  <= pop_two ? read_pointer_by_pop[17:12] : pop_one ? read_pointer_by_pop[11:6] : read_pointer_by_pop[5:0];
    end
  end

  srs_ram_2p64x64 fifo (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_pointer),
    .rdata (read_data),
    .wen   (macro_write),
    .waddr (write_pointer),
    .wdata (write_data)
  );

  wire [ENTRY_BITS-1:0] read_entry  = head_entry(read_data, stop_id);
  wire [ENTRY_BITS-1:0] write_entry = head_entry(write_data, stop_id);

  // head entries, slot 0 is the oldest. A slot is clocked whenever it holds an entry (a
  // pop may come) or a read or write may fill it, so that the late pop count stays out of
  // the clock gate.
  wire [ENTRY_BITS*3-1:0] slot_all;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : slot
      reg  [ENTRY_BITS-1:0] value;
      wire                  gated_clk;
      wire [ENTRY_BITS*3-1:0] next_by_pop;

      for (p = 0; p < 3; p = p + 1) begin : choice
        localparam SOURCE = g + p;
        localparam FROM   = (SOURCE < 3) ? SOURCE : 2;

        wire keep = SOURCE < count;
        wire land = read_pending && remaining_by_pop[2*p +: 2] == g;

        assign next_by_pop[ENTRY_BITS*p +: ENTRY_BITS] = keep ? slot_all[ENTRY_BITS*FROM +: ENTRY_BITS] : land ? read_entry : write_entry;
      end

      srs_clock_gate gate (
        .clk         (clk),
        .enable      (count > g || read_pending || write_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        value <= pop_two ? next_by_pop[ENTRY_BITS*2 +: ENTRY_BITS] : pop_one ? next_by_pop[ENTRY_BITS +: ENTRY_BITS] : next_by_pop[0 +: ENTRY_BITS];
      end

      assign slot_all[ENTRY_BITS*g +: ENTRY_BITS] = value;
    end
  endgenerate

  assign head_count  = count;
  assign head0_data  = slot_all[63:0];
  assign head0_bank  = slot_all[64 +: BANK_BITS];
  assign head0_hold2 = slot_all[64 + BANK_BITS];
  assign head0_alloc = slot_all[65 + BANK_BITS];
  assign head1_data  = slot_all[ENTRY_BITS +: 64];
  assign head1_bank  = slot_all[ENTRY_BITS + 64 +: BANK_BITS];
  assign head1_hold2 = slot_all[ENTRY_BITS + 64 + BANK_BITS];
  assign head1_alloc = slot_all[ENTRY_BITS + 65 + BANK_BITS];

  always @(posedge clk) begin
    if (rst_n) begin
      assert (pop_count <= count);
      assert (pop_count != 2'd3);
      assert (!(write_valid && occupancy == 7'd67));
      assert (!(macro_write && macro_count == 7'd64 && !read_issue));
    end
  end

endmodule
