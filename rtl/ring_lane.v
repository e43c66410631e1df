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

  assign slot_free = !slot_in[71] || last;

  // receive register, the reorder buffers are written from it one edge later
  reg        received_valid;
  reg [3:0]  received_source;
  reg [63:0] received_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      received_valid <= 1'b0;
    end else begin
      received_valid <= slot_in[71];
    end
  end

  always @(posedge clk) begin
    received_source <= slot_in[68:65];
    received_data   <= slot_in[63:0];
  end

  assign receive_valid  = received_valid;
  assign receive_source = received_source;
  assign receive_data   = received_data;

  // header bits restart from the own value at a window close
  wire hold_next    = (slot_in[70] && !window_close) || own_hold;
  wire reserve_next = (slot_in[69] && !window_close) || own_reserve;

  wire [71:0] forward_slot = {slot_in[71] && !last, hold_next, reserve_next, slot_in[68:0]};
  wire [71:0] insert_slot  = {1'b1, hold_next, reserve_next, stop_id, 1'b0, insert_data};

  // both notification values are ready before the insert decision
  wire [31:0] notify_merged = notify_in & {32{!window_close}};
  wire [31:0] notify_kept   = notify_merged | own_notify;
  wire [31:0] notify_added  = notify_merged | own_notify_more;

  // the reset clears both choices, so that the insert decision is the last select
  wire [71:0] insert_slot_live  = insert_slot & {72{rst_n}};
  wire [71:0] forward_slot_live = forward_slot & {72{rst_n}};
  wire [31:0] notify_added_live = notify_added & {32{rst_n}};
  wire [31:0] notify_kept_live  = notify_kept & {32{rst_n}};

  // hop registers
  always @(posedge clk) begin
    slot   <= insert ? insert_slot_live : forward_slot_live;
    notify <= insert ? notify_added_live : notify_kept_live;
  end

  assign slot_out   = slot;
  assign notify_out = notify;

endmodule
