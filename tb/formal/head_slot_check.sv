module head_slot_check #(
  parameter SLOT = 2
) (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire [3:0]  stop_id,
  input wire        write_valid,
  input wire [63:0] write_data,
  input wire [1:0]  pop_count
);

  reorder_buffer dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .stop_id      (stop_id),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .pop_count    (pop_count),
    .head_count   (),
    .head0_data   (),
    .head1_data   (),
    .head0_bank   (),
    .head1_bank   (),
    .head0_hold2  (),
    .head1_hold2  (),
    .head0_alloc  (),
    .head1_alloc  (),
    .hold_request ()
  );

  // snoop, bank, hold2 and alloc with the default eight banks
  localparam ENTRY_BITS = 64 + 3 + 2;

  wire [ENTRY_BITS-1:0] value   = dut.slot[SLOT].value;
  wire                  arrival = dut.read_pending || write_valid;

  // a slot whose clock rises and keeps takes its own value (no pop), the next slot (one pop)
  // or slot 2 (two or three pops)
  wire [2:0] reads_slot;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : slot
      localparam NEXT = (g < 2) ? g + 1 : 2;

      wire [1:0] moved_from = pop_count == 2'd0 ? g : pop_count == 2'd1 ? NEXT : 2;

      assign reads_slot[g] = dut.slot[g].gate.gate.enable_latched && dut.slot[g].keep && moved_from == SLOT;
    end
  endgenerate

  reg clocked = 1'b0;

  // facts of the last edge
  reg                  occupancy_only;
  reg                  was_empty;
  reg                  arrived;
  reg                  kept;
  reg                  read_while_empty;
  reg [ENTRY_BITS-1:0] value_before;

  always @(posedge clk) begin
    clocked          <= 1'b1;
    occupancy_only   <= dut.slot[SLOT].gate.gate.enable_latched && !arrival;
    was_empty        <= dut.count <= SLOT;
    arrived          <= arrival;
    kept             <= dut.slot[SLOT].keep;
    read_while_empty <= |reads_slot && dut.count <= SLOT;
    value_before     <= value;
  end

  // core reset at the first edge, every input free after it
  always @* begin
    if (!clocked) begin
      assume (!rst_n);
    end
  end

  // an edge clocked without a landing read or a write keeps the value or leaves the slot empty
  always @* begin
    if (clocked && occupancy_only) begin
      assert (value == value_before || dut.count <= SLOT);
    end
  end

  // an empty slot is read by no slot, and it fills only from a landing read or a write
  always @* begin
    if (clocked) begin
      assert (!read_while_empty);
      assert (!(was_empty && dut.count > SLOT) || (arrived && !kept));
    end
  end

endmodule
