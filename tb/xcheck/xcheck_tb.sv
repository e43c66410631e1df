`timescale 1ns/1ps

module xcheck_tb;
  localparam realtime CORE_PERIOD = 0.847ns;
  localparam realtime CFG_PERIOD = 5ns;
  localparam logic [3:0] STOP = 4'd5;
  localparam logic [3:0] CW_SOURCE = STOP - 4'd1;
  localparam logic [3:0] CCW_SOURCE = STOP + 4'd1;
  localparam int RESET_CYCLES = 30;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 800;
  localparam int DRAIN_CYCLES = 200;
  localparam int STALL_START = 300;
  localparam int STALL_CYCLES = 80;
  localparam int SHOWN = 10;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  logic        core_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [71:0] ring_cw_slot_in = '0;
  logic [71:0] ring_ccw_slot_in = '0;
  logic [31:0] ring_cw_notify_in = '0;
  logic [31:0] ring_ccw_notify_in = '0;
  logic [3:0]  snoop_ready = '0;
  logic        inject_valid = 1'b0;
  logic [63:0] inject_data = '0;
  logic        evict_valid = 1'b0;
  logic [39:0] evict_data = '0;
  logic        decision_ready = 1'b0;
  logic [7:0]  reg_ring_in = '0;
  logic        reg_ring_in_valid = 1'b0;

  wire [71:0] ring_cw_slot_out;
  wire [71:0] ring_ccw_slot_out;
  wire [31:0] ring_cw_notify_out;
  wire [31:0] ring_ccw_notify_out;
  wire [3:0]  snoop_valid;
  wire [63:0] snoop_data [4];
  wire        inject_ready;
  wire        evict_ready;
  wire        decision_valid;
  wire [15:0] decision_data;
  wire [7:0]  reg_ring_out;
  wire        reg_ring_out_valid;
  wire [15:0] scan_out;

  srs_stop dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .stop_id(STOP),
    .ring_cw_slot_in(ring_cw_slot_in),
    .ring_cw_slot_out(ring_cw_slot_out),
    .ring_ccw_slot_in(ring_ccw_slot_in),
    .ring_ccw_slot_out(ring_ccw_slot_out),
    .ring_cw_notify_in(ring_cw_notify_in),
    .ring_cw_notify_out(ring_cw_notify_out),
    .ring_ccw_notify_in(ring_ccw_notify_in),
    .ring_ccw_notify_out(ring_ccw_notify_out),
    .cluster_snoop0_valid(snoop_valid[0]),
    .cluster_snoop0_ready(snoop_ready[0]),
    .cluster_snoop0_data(snoop_data[0]),
    .cluster_snoop1_valid(snoop_valid[1]),
    .cluster_snoop1_ready(snoop_ready[1]),
    .cluster_snoop1_data(snoop_data[1]),
    .cluster_snoop2_valid(snoop_valid[2]),
    .cluster_snoop2_ready(snoop_ready[2]),
    .cluster_snoop2_data(snoop_data[2]),
    .cluster_snoop3_valid(snoop_valid[3]),
    .cluster_snoop3_ready(snoop_ready[3]),
    .cluster_snoop3_data(snoop_data[3]),
    .cluster_inject_valid(inject_valid),
    .cluster_inject_ready(inject_ready),
    .cluster_inject_data(inject_data),
    .cluster_evict_valid(evict_valid),
    .cluster_evict_ready(evict_ready),
    .cluster_evict_data(evict_data),
    .cluster_decision_valid(decision_valid),
    .cluster_decision_ready(decision_ready),
    .cluster_decision_data(decision_data),
    .reg_ring_in(reg_ring_in),
    .reg_ring_in_valid(reg_ring_in_valid),
    .reg_ring_out(reg_ring_out),
    .reg_ring_out_valid(reg_ring_out_valid),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .scan_en(1'b0)
  );

  // checked outputs
  localparam int SIGNALS = 16;

  string signal_name [SIGNALS] = '{
    "cluster_snoop0_valid", "cluster_snoop1_valid", "cluster_snoop2_valid", "cluster_snoop3_valid",
    "cluster_decision_valid", "cluster_inject_ready", "cluster_evict_ready",
    "cluster_decision_data[7] (lane 0 valid)", "cluster_decision_data[15] (lane 1 valid)",
    "ring_cw_slot_out[71] (valid)", "ring_ccw_slot_out[71] (valid)",
    "ring_cw_slot_out[70:69] (hold, reserve)", "ring_ccw_slot_out[70:69] (hold, reserve)",
    "ring_cw_notify_out", "ring_ccw_notify_out", "reg_ring_out_valid"
  };
  int unknown_cycles [SIGNALS];
  realtime first_unknown [SIGNALS];
  int shown = 0;
  int core_checked = 0;
  int cfg_checked = 0;

  function automatic string phase_name(int cycle);
    if (cycle < IDLE_CYCLES) return "idle";
    if (cycle < IDLE_CYCLES + TRAFFIC_CYCLES) return "traffic";
    return "drain";
  endfunction

  function automatic void note_unknown(int signal, int cycle, string value);
    if (unknown_cycles[signal] == 0) first_unknown[signal] = $realtime;
    unknown_cycles[signal]++;
    if (shown < SHOWN) begin
      shown++;
      $display("unknown at %t, cycle %0d out of reset (%s): %s = %s", $realtime, cycle, phase_name(cycle),
               signal_name[signal], value);
    end
  endfunction

  task automatic check_core(int cycle);
    for (int port = 0; port < 4; port++)
      if ($isunknown(snoop_valid[port])) note_unknown(port, cycle, $sformatf("%b", snoop_valid[port]));
    if ($isunknown(decision_valid)) note_unknown(4, cycle, $sformatf("%b", decision_valid));
    if ($isunknown(inject_ready)) note_unknown(5, cycle, $sformatf("%b", inject_ready));
    if ($isunknown(evict_ready)) note_unknown(6, cycle, $sformatf("%b", evict_ready));
    // the lane fields mean something only while a decision is offered
    if (decision_valid === 1'b1) begin
      if ($isunknown(decision_data[7])) note_unknown(7, cycle, $sformatf("%b", decision_data[7]));
      if ($isunknown(decision_data[15])) note_unknown(8, cycle, $sformatf("%b", decision_data[15]));
    end
    if ($isunknown(ring_cw_slot_out[71])) note_unknown(9, cycle, $sformatf("%b", ring_cw_slot_out[71]));
    if ($isunknown(ring_ccw_slot_out[71])) note_unknown(10, cycle, $sformatf("%b", ring_ccw_slot_out[71]));
    if ($isunknown(ring_cw_slot_out[70:69])) note_unknown(11, cycle, $sformatf("%b", ring_cw_slot_out[70:69]));
    if ($isunknown(ring_ccw_slot_out[70:69])) note_unknown(12, cycle, $sformatf("%b", ring_ccw_slot_out[70:69]));
    if ($isunknown(ring_cw_notify_out)) note_unknown(13, cycle, $sformatf("%h", ring_cw_notify_out));
    if ($isunknown(ring_ccw_notify_out)) note_unknown(14, cycle, $sformatf("%h", ring_ccw_notify_out));
    core_checked++;
  endtask

  // traffic
  logic [36:0] lines [8];
  int seed = 11;

  function automatic logic [63:0] snoop(logic [3:0] stop, int parity_fault);
    logic [63:0] value;
    value[36:0] = lines[$urandom_range(7)];
    value[40:37] = 4'($urandom_range(5));
    value[44:41] = stop;
    value[46:45] = 2'($urandom_range(3));
    value[62:47] = 16'($urandom);
    value[63] = ^value[62:0];
    if (parity_fault != 0) value[63] = ~value[63];
    return value;
  endfunction

  // a stand-in stop upstream on each direction injects now and then. Its slot reaches the
  // stop in the cycle after the injection and its count for the window arrives, merged
  // into the notification vector, through the whole of the next window. It obeys the hold
  // and reserve seen at each close, which here are the stop's own bits.
  int cw_count [int];
  int ccw_count [int];
  logic [71:0] cw_next = '0;
  logic [71:0] ccw_next = '0;
  logic hold_seen = 1'b0;
  logic reserve_seen = 1'b0;
  logic next_hold = 1'b0;
  logic next_reserve = 1'b0;

  function automatic logic may_inject(int window_cycle, int count);
    if (hold_seen) return 1'b0;
    if (reserve_seen && window_cycle != 0) return 1'b0;
    return count < 3;
  endfunction

  int remote_sent = 0;
  int injects_taken = 0;
  int evicts_taken = 0;
  int decisions_taken = 0;
  int forwards_taken = 0;
  int inject_pending = 0;
  int evict_pending = 0;
  int decision_pending = 0;
  logic [3:0] snoop_pending = '0;
  int release_cycles = -1;
  logic traffic_on = 1'b0;

  // core domain: count, check, then drive at the falling edge
  always @(negedge core_clk) begin
    automatic int cycle;
    automatic int window;
    automatic int window_cycle;

    if (core_rst_n) release_cycles++;
    // release_cycles 2 is the cycle between edges t0+1 and t0+2, cycle 0 of window 0
    cycle = release_cycles - 2;
    window = cycle >= 0 ? cycle / 8 : -1;
    window_cycle = cycle >= 0 ? cycle % 8 : -1;

    // handshakes seen at the rising edge just passed
    if (inject_pending != 0) injects_taken++;
    if (evict_pending != 0) evicts_taken++;
    if (decision_pending != 0) decisions_taken++;
    for (int port = 0; port < 4; port++) if (snoop_pending[port]) forwards_taken++;

    if (cycle >= 0) check_core(cycle);

    traffic_on = cycle >= IDLE_CYCLES && cycle < IDLE_CYCLES + TRAFFIC_CYCLES;

    // hold and reserve of the closing window, as the stop sends them in its cycle 7
    if (window_cycle == 7) begin
      next_hold = ring_cw_slot_out[70] === 1'b1;
      next_reserve = ring_cw_slot_out[69] === 1'b1;
    end
    if (window_cycle == 0) begin
      hold_seen = next_hold;
      reserve_seen = next_reserve;
    end

    // ring inputs
    ring_cw_slot_in = cw_next;
    ring_ccw_slot_in = ccw_next;
    cw_next = '0;
    ccw_next = '0;
    ring_cw_notify_in = '0;
    ring_ccw_notify_in = '0;
    if (window >= 1) begin
      if (cw_count.exists(window - 1)) ring_cw_notify_in[2 * CW_SOURCE +: 2] = 2'(cw_count[window - 1]);
      if (ccw_count.exists(window - 1)) ring_ccw_notify_in[2 * CCW_SOURCE +: 2] = 2'(ccw_count[window - 1]);
    end
    if (traffic_on && cycle < IDLE_CYCLES + TRAFFIC_CYCLES - 8) begin
      if (!cw_count.exists(window)) cw_count[window] = 0;
      if (!ccw_count.exists(window)) ccw_count[window] = 0;
      if ($urandom_range(5) == 0 && may_inject(window_cycle, cw_count[window])) begin
        cw_next = {1'b1, 2'b00, CW_SOURCE, 1'b0, snoop(CW_SOURCE, $urandom_range(15) == 0)};
        cw_count[window]++;
        remote_sent++;
      end
      if ($urandom_range(5) == 0 && may_inject(window_cycle, ccw_count[window])) begin
        ccw_next = {1'b1, 2'b00, CCW_SOURCE, 1'b0, snoop(CCW_SOURCE, $urandom_range(15) == 0)};
        ccw_count[window]++;
        remote_sent++;
      end
    end

    // cluster requests hold valid and data until taken
    if (inject_pending != 0 || !inject_valid) begin
      inject_valid = traffic_on && $urandom_range(3) == 0;
      inject_data = snoop(STOP, $urandom_range(31) == 0);
    end
    if (evict_pending != 0 || !evict_valid) begin
      evict_valid = traffic_on && $urandom_range(9) == 0;
      evict_data = {1'b0, 2'($urandom_range(3)), lines[$urandom_range(7)]};
    end

    // the cores and the response network take most offers, and stall for a while
    if (cycle < 0) begin
      snoop_ready = '0;
      decision_ready = 1'b0;
    end else if (!traffic_on) begin
      snoop_ready = '1;
      decision_ready = 1'b1;
    end else if (cycle >= IDLE_CYCLES + STALL_START && cycle < IDLE_CYCLES + STALL_START + STALL_CYCLES) begin
      snoop_ready = 4'b0001;
      decision_ready = 1'b0;
    end else begin
      snoop_ready = 4'($urandom_range(15)) | 4'($urandom_range(15));
      decision_ready = $urandom_range(3) != 0;
    end

    // ready does not change before the next rising edge, so the handshake is known now
    inject_pending = inject_valid && inject_ready === 1'b1;
    evict_pending = evict_valid && evict_ready === 1'b1;
    decision_pending = decision_ready && decision_valid === 1'b1;
    for (int port = 0; port < 4; port++) snoop_pending[port] = snoop_ready[port] && snoop_valid[port] === 1'b1;
  end

  // register ring: packets to this stop and to others while the core sees traffic
  logic [7:0] packets [8][3] = '{
    '{8'h40 | 8'(STOP), 8'h01, 8'h02},
    '{8'h00 | 8'(STOP), 8'h02, 8'h00},
    '{8'h40 | 8'(STOP), 8'h03, 8'h01},
    '{8'h00 | 8'(STOP), 8'h04, 8'h00},
    '{8'h09, 8'h01, 8'h00},
    '{8'h80 | 8'(STOP), 8'h05, 8'h17},
    '{8'h00 | 8'(STOP), 8'h0c, 8'h00},
    '{8'h00 | 8'(STOP), 8'h00, 8'h00}
  };
  int cfg_release_cycles = -1;
  int flit = 0;
  int packet = 0;
  int gap = 0;
  int responses = 0;

  always @(negedge cfg_clk) begin
    automatic int cycle;

    if (cfg_rst_n) cfg_release_cycles++;
    cycle = cfg_release_cycles - 2;
    if (cycle >= 0) begin
      if ($isunknown(reg_ring_out_valid))
        note_unknown(15, cycle, $sformatf("%b", reg_ring_out_valid));
      else if (reg_ring_out_valid && reg_ring_out[7]) responses++;
      cfg_checked++;
    end

    reg_ring_in_valid = 1'b0;
    reg_ring_in = '0;
    if (cycle >= 0 && (traffic_on || flit != 0)) begin
      if (gap > 0) begin
        gap--;
      end else begin
        reg_ring_in_valid = 1'b1;
        reg_ring_in = packets[packet][flit];
        flit++;
        if (flit == 3) begin
          flit = 0;
          packet = (packet + 1) % 8;
          gap = 1 + $urandom_range(3);
        end
      end
    end
  end

  // reset sequence, then idle, traffic and drain
  initial begin
    $timeformat(-9, 3, " ns", 10);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int line = 0; line < 8; line++) lines[line] = {5'($urandom), 32'($urandom)};
    for (int signal = 0; signal < SIGNALS; signal++) unknown_cycles[signal] = 0;

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

    wait (release_cycles == 2 + IDLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES);
    @(posedge core_clk);
    report();
    $finish;
  end

  task automatic report();
    automatic int failures = 0;

    $display("checked %0d core cycles and %0d cfg cycles after the reset sequence", core_checked, cfg_checked);
    $display("traffic: %0d injects, %0d evictions, %0d remote slots, %0d decisions, %0d forwards, %0d register responses",
             injects_taken, evicts_taken, remote_sent, decisions_taken, forwards_taken, responses);
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown_cycles[signal] != 0) begin
        $display("unknown: %s in %0d cycles from %t", signal_name[signal], unknown_cycles[signal],
                 first_unknown[signal]);
        failures++;
      end
    end
    // a run without traffic at the ports proves nothing, so it fails too
    if (injects_taken == 0 || decisions_taken == 0 || forwards_taken == 0 || responses == 0) begin
      $display("no traffic reached some ports");
      failures++;
    end
    if (failures != 0) begin
      $display("XCHECK FAIL %0d findings", failures);
      $error("unknown control outputs");
    end else begin
      $display("XCHECK PASS %0d signals known in every checked cycle", SIGNALS);
    end
  endtask
endmodule
