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

  // next head fill: kept entries, then the landing read, then a write-through
  wire [1:0] remaining     = count - pop_count;
  wire [1:0] after_landing = remaining + {1'b0, read_pending};
  wire       head_room     = after_landing != 2'd3;
  wire       macro_empty   = macro_count == 7'd0;
  wire       read_issue    = !macro_empty && head_room;
  wire       through_open  = macro_empty && head_room;
  wire       macro_write   = write_valid && !through_open;

  // entries held after this edge, not counting the arriving snoop
  wire [6:0] occupancy = {5'd0, after_landing} + macro_count;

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
      count         <= (write_valid && through_open) ? after_landing + 2'd1 : after_landing;
      read_pending  <= read_issue;
      macro_count   <= macro_count - {6'd0, read_issue} + {6'd0, macro_write};
      write_pointer <= write_pointer + {5'd0, macro_write};
      read_pointer  <= read_pointer + {5'd0, read_issue};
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

  // head entries, slot 0 is the oldest
  wire [ENTRY_BITS*3-1:0] slot_all;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : slot
      localparam NEXT = (g < 2) ? g + 1 : 2;

      reg  [ENTRY_BITS-1:0] value;
      wire                  gated_clk;
      wire [2:0]            source = g + pop_count;
      wire                  keep   = source < {1'b0, count};
      wire [ENTRY_BITS-1:0] moved  = pop_count == 2'd0 ? value
                                   : pop_count == 2'd1 ? slot_all[ENTRY_BITS*NEXT +: ENTRY_BITS]
                                   : slot_all[ENTRY_BITS*2 +: ENTRY_BITS];
      wire                  land   = read_pending && remaining == g;
      wire                  empty  = count <= g;

      srs_clock_gate gate (
        .clk         (clk),
        .enable      (!empty || read_pending || write_valid),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (keep) begin
          value <= moved;
        end else if (land) begin
          value <= read_entry;
        end else begin
          value <= write_entry;
        end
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
      assert (!(write_valid && occupancy == 7'd67));
      assert (!(macro_write && macro_count == 7'd64 && !read_issue));
    end
  end

endmodule
