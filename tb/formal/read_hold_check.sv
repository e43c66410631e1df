module read_hold_check #(
  parameter LAG = 1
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

  // a slot loads the read data when its gated clock rises, it does not keep and the read lands
  wire [2:0] takes_read;

  genvar g;
  generate
    for (g = 0; g < 3; g = g + 1) begin : slot
      assign takes_read[g] = dut.slot[g].gate.gate.enable_latched && !dut.slot[g].keep && dut.slot[g].land;
    end
  endgenerate

  // edges seen, saturating
  reg [1:0] edges = 2'd0;

  // read enable of the macro at the last edges, newest in bit 0
  reg [2:0] read_history;
  reg [2:0] loaded;

  always @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    read_history <= {read_history[1:0], dut.fifo.macro.ren_in};
    loaded       <= takes_read;
  end

  // core reset at the first edge, every input free after it
  always @* begin
    if (edges == 2'd0) begin
      assume (!rst_n);
    end
  end

  // a load at the first edge takes the read data as found at power-up, so the check starts
  // with the first load that has LAG edges before it
  always @* begin
    if (edges > LAG) begin
      assert (!(|loaded) || read_history[LAG]);
    end
  end

endmodule
