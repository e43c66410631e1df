`timescale 1ns/1ps

module scan_tb;
  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10ns;
  localparam int MARGIN = 16;

  logic shift_clock = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // both domains shift at the same 10 ns clock, resets held, every input other than scan idle
  srs_stop dut (
    .core_clk(shift_clock),
    .cfg_clk(shift_clock),
    .core_rst_n(1'b0),
    .cfg_rst_n(1'b0),
    .stop_id(4'd5),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_cw_slot_in(72'd0),
    .ring_ccw_slot_in(72'd0),
    .ring_cw_notify_in(32'd0),
    .ring_ccw_notify_in(32'd0),
    .ring_cw_slot_out(),
    .ring_ccw_slot_out(),
    .ring_cw_notify_out(),
    .ring_ccw_notify_out(),
    .cluster_snoop0_valid(),
    .cluster_snoop0_ready(1'b0),
    .cluster_snoop0_data(),
    .cluster_snoop1_valid(),
    .cluster_snoop1_ready(1'b0),
    .cluster_snoop1_data(),
    .cluster_snoop2_valid(),
    .cluster_snoop2_ready(1'b0),
    .cluster_snoop2_data(),
    .cluster_snoop3_valid(),
    .cluster_snoop3_ready(1'b0),
    .cluster_snoop3_data(),
    .cluster_inject_valid(1'b0),
    .cluster_inject_ready(),
    .cluster_inject_data(64'd0),
    .cluster_evict_valid(1'b0),
    .cluster_evict_ready(),
    .cluster_evict_data(40'd0),
    .cluster_decision_valid(),
    .cluster_decision_ready(1'b0),
    .cluster_decision_data(),
    .reg_ring_in(8'd0),
    .reg_ring_in_valid(1'b0),
    .reg_ring_out(),
    .reg_ring_out_valid()
  );

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int cycles;
  int failures;

  // chain length and polarity come from the netlist trace, one pair of plusargs a chain
  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN FAIL chain %0d has no traced length", chain);
        $fatal(1);
      end
      if (!$value$plusargs($sformatf("chain%0d_invert=%%d", chain), value)) begin
        $display("SCAN FAIL chain %0d has no traced polarity", chain);
        $fatal(1);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end

    // every chain takes its own pseudo-random stream from a 32-bit xorshift
    cycles = 2 * longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0100_0193);
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end

    // inputs change on the falling edge, so zero-delay cells see them well before the rising edge.
    // Bit n enters at rising edge n and leaves the last flop of a chain of length L after edge
    // n + L - 1.
    @(negedge shift_clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int sent = cycle - length[chain] + 1;
        logic expected;
        if (sent < 0) continue;
        expected = pattern[chain][sent] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3)
            $display("mismatch chain %0d shift %0d: scan_out %b, expected %b (bit %0d)",
                     chain, cycle + 1, scan_out[chain], expected, sent);
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %4d bits checked, %0d mismatches", chain, length[chain],
               invert[chain] ? "inverting" : "non-inverting", checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < length[chain] + MARGIN) failures++;
    end
    if (failures != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end
    $finish;
  end
endmodule
