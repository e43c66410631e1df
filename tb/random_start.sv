// random-start runs only: the RTL's assertions start at the first edge of the internal core reset,
// because before it the reset guard of each assertion is itself a random value
module random_start_assertions;

  initial begin
    $assertoff;
    wait (srs_stop_tb.dut.core_rst_sync === 1'b0);
    @(posedge srs_stop_tb.dut.core_clk);
    $asserton;
    $display("random start: assertions on at %0.3f ns", $realtime);
  end

endmodule

bind srs_stop_tb random_start_assertions random_start_assertions ();
