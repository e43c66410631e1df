module ring_lane #(
  parameter CLOCKWISE = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  stop_id,
  input  wire [71:0] slot_in,
  output wire [71:0] slot_out,
  input  wire [31:0] notify_in,
  output wire [31:0] notify_out,
  input  wire        window_close,
  input  wire [31:0] own_notify,
  input  wire [31:0] own_notify_more,
  input  wire        own_hold,
  input  wire        own_reserve,
  input  wire        insert,
  input  wire [63:0] insert_data,
  output wire        receive_valid,
  output wire [3:0]  receive_source,
  output wire [63:0] receive_data,
  output wire        slot_free
);

  reg [71:0] slot;
  reg [31:0] notify;

  // last receiver: 8 stops downstream clockwise, 7 counter-clockwise
  reg [3:0] last_source;

  always @(posedge clk) begin
    last_source <= CLOCKWISE ? stop_id + 4'd8 : stop_id + 4'd7;
  end

  wire last = slot_in[68:65] == last_source;

  assign receive_valid  = slot_in[71];
  assign receive_source = slot_in[68:65];
  assign receive_data   = slot_in[63:0];
  assign slot_free      = !slot_in[71] || last;

  // header bits restart from the own value at a window close
  wire hold_next    = (slot_in[70] && !window_close) || own_hold;
  wire reserve_next = (slot_in[69] && !window_close) || own_reserve;

  wire [71:0] forward_slot = {slot_in[71] && !last, hold_next, reserve_next, slot_in[68:0]};
  wire [71:0] insert_slot  = {1'b1, hold_next, reserve_next, stop_id, 1'b0, insert_data};

  // both notification values are ready before the insert decision
  wire [31:0] notify_merged = notify_in & {32{!window_close}};
  wire [31:0] notify_kept   = notify_merged | own_notify;
  wire [31:0] notify_added  = notify_merged | own_notify_more;

  // hop registers, the insert decision is their last select
  always @(posedge clk) begin
    if (!rst_n) begin
      slot   <= 72'd0;
      notify <= 32'd0;
    end else begin
      slot   <= insert ? insert_slot : forward_slot;
      notify <= insert ? notify_added : notify_kept;
    end
  end

  assign slot_out   = slot;
  assign notify_out = notify;

endmodule
