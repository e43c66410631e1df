module reg_ring (
  input  wire       cfg_clk,
  input  wire       cfg_rst_n,
  input  wire       core_clk,
  input  wire       core_rst_n,
  input  wire       scan_en,
  input  wire [3:0] stop_id,
  input  wire [7:0] reg_ring_in,
  input  wire       reg_ring_in_valid,
  output reg  [7:0] reg_ring_out,
  output reg        reg_ring_out_valid,
  input  wire       init_done,
  input  wire [1:0] event_decisions,
  input  wire [1:0] event_forwards,
  input  wire [1:0] event_parity,
  input  wire       event_hold_window
);

  // packet tracking, a valid flit after an idle cycle or a reset is a header
  reg  [1:0] flit_index;
  reg        packet_match;
  reg        packet_write;
  reg  [7:0] address;

  wire header    = flit_index == 2'd0;
  wire data_flit = flit_index == 2'd2;
  wire match     = header ? !reg_ring_in[7] && reg_ring_in[3:0] == stop_id : packet_match;
  wire accept    = reg_ring_in_valid && cfg_rst_n;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n || !reg_ring_in_valid || data_flit) begin
      flit_index <= 2'd0;
    end else begin
      flit_index <= flit_index + 2'd1;
    end
  end

  // the flit before a data flit is its address
  always @(posedge cfg_clk) begin
    if (header) begin
      packet_match <= match;
      packet_write <= reg_ring_in[6];
    end
    address <= reg_ring_in;
  end

  // registers
  reg         count_enable;
  reg         snapshot_busy;
  reg         snapshot_request;
  wire        snapshot_acknowledge;
  wire        filter_ready;
  reg  [31:0] snoops_shadow;
  reg  [31:0] forwards_shadow;
  reg  [15:0] parity_shadow;
  reg  [15:0] hold_shadow;
  wire        core_count_enable;
  wire        core_request;
  reg         core_acknowledge;
  reg  [31:0] snoops_copy;
  reg  [31:0] forwards_copy;
  reg  [15:0] parity_copy;
  reg  [15:0] hold_copy;

  wire register_write = accept && data_flit && packet_match && packet_write;
  wire control_write  = register_write && address == 8'h01;
  wire snapshot_write = register_write && address == 8'h03;
  wire snapshot_load  = snapshot_request && snapshot_acknowledge;

  reg [7:0] read_value;

  always @* begin
    case (address)
      8'h00: read_value = {4'd0, stop_id};
      8'h01: read_value = {6'd0, control_write ? reg_ring_in[1] : count_enable, 1'b0};
      8'h02: read_value = {6'd0, filter_ready, snapshot_busy};
      8'h04: read_value = snoops_shadow[7:0];
      8'h05: read_value = snoops_shadow[15:8];
      8'h06: read_value = snoops_shadow[23:16];
      8'h07: read_value = snoops_shadow[31:24];
      8'h08: read_value = forwards_shadow[7:0];
      8'h09: read_value = forwards_shadow[15:8];
      8'h0a: read_value = forwards_shadow[23:16];
      8'h0b: read_value = forwards_shadow[31:24];
      8'h0c: read_value = parity_shadow[7:0];
      8'h0d: read_value = parity_shadow[15:8];
      8'h0e: read_value = hold_shadow[7:0];
      8'h0f: read_value = hold_shadow[15:8];
      default: read_value = 8'd0;
    endcase
  end

  // forwarding, answered in place for this stop
  always @(posedge cfg_clk) begin
    if (header && match) begin
      reg_ring_out <= reg_ring_in | 8'h80;
    end else if (data_flit && packet_match) begin
      reg_ring_out <= read_value;
    end else begin
      reg_ring_out <= reg_ring_in;
    end
  end

  always @(posedge cfg_clk) begin
    reg_ring_out_valid <= accept;
  end

  // control and snapshot handshake
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      count_enable     <= 1'b1;
      snapshot_busy    <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (control_write) begin
        count_enable <= reg_ring_in[1];
      end
      snapshot_busy <= snapshot_busy ? !snapshot_load : snapshot_write;
      if (snapshot_request) begin
        snapshot_request <= !snapshot_acknowledge;
      end else begin
        snapshot_request <= snapshot_busy && !snapshot_acknowledge;
      end
    end
  end

  srs_sync2 acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (core_acknowledge),
    .q     (snapshot_acknowledge)
  );

  srs_sync2 init_sync (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (init_done),
    .q     (filter_ready)
  );

  // shadow registers
  wire shadow_clk;

  srs_clock_gate shadow_gate (
    .clk         (cfg_clk),
    .enable      (snapshot_load || !cfg_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (!cfg_rst_n) begin
      snoops_shadow   <= 32'd0;
      forwards_shadow <= 32'd0;
      parity_shadow   <= 16'd0;
      hold_shadow     <= 16'd0;
    end else begin
      snoops_shadow   <= snoops_copy;
      forwards_shadow <= forwards_copy;
      parity_shadow   <= parity_copy;
      hold_shadow     <= hold_copy;
    end
  end

  // core side
  srs_sync2 count_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (count_enable),
    .q     (core_count_enable)
  );

  srs_sync2 request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_request),
    .q     (core_request)
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_acknowledge <= 1'b0;
    end else begin
      core_acknowledge <= core_request;
    end
  end

  // event counters
  reg [31:0] snoops_count;
  reg [31:0] forwards_count;
  reg [15:0] parity_count;
  reg [15:0] hold_count;

  wire [16:0] parity_sum = {1'b0, parity_count} + {15'd0, event_parity};
  wire [16:0] hold_sum   = {1'b0, hold_count} + {16'd0, event_hold_window};

  wire snoops_clk;
  wire forwards_clk;
  wire parity_clk;
  wire hold_clk;

  srs_clock_gate snoops_gate (
    .clk         (core_clk),
    .enable      ((core_count_enable && event_decisions != 2'd0) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snoops_clk)
  );

  srs_clock_gate forwards_gate (
    .clk         (core_clk),
    .enable      ((core_count_enable && event_forwards != 2'd0) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (forwards_clk)
  );

  srs_clock_gate parity_gate (
    .clk         (core_clk),
    .enable      ((core_count_enable && event_parity != 2'd0) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  srs_clock_gate hold_gate (
    .clk         (core_clk),
    .enable      ((core_count_enable && event_hold_window) || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge snoops_clk) begin
    if (!core_rst_n) begin
      snoops_count <= 32'd0;
    end else begin
      snoops_count <= snoops_count + {30'd0, event_decisions};
    end
  end

  always @(posedge forwards_clk) begin
    if (!core_rst_n) begin
      forwards_count <= 32'd0;
    end else begin
      forwards_count <= forwards_count + {30'd0, event_forwards};
    end
  end

  always @(posedge parity_clk) begin
    if (!core_rst_n) begin
      parity_count <= 16'd0;
    end else begin
      parity_count <= parity_sum[16] ? 16'hffff : parity_sum[15:0];
    end
  end

  always @(posedge hold_clk) begin
    if (!core_rst_n) begin
      hold_count <= 16'd0;
    end else begin
      hold_count <= hold_sum[16] ? 16'hffff : hold_sum[15:0];
    end
  end

  // copy held stable while the request is high
  wire copy_clk;

  srs_clock_gate copy_gate (
    .clk         (core_clk),
    .enable      (core_request && !core_acknowledge),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always @(posedge copy_clk) begin
    snoops_copy   <= snoops_count;
    forwards_copy <= forwards_count;
    parity_copy   <= parity_count;
    hold_copy     <= hold_count;
  end

endmodule
