`timescale 1ns / 1ps

module netlist_bist_tb;

  localparam int DONE_EDGE = 10250;            // with the release well ahead of edge 1
  localparam int SHUTDOWN_EDGE = 5;            // first edge after the core reset release
  localparam int HOLD_EDGES = 200;
  localparam int REPORT_LIMIT = 20;

  `include "chip_instance.svh"

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    host_clk = 1'b0;
    #3.0;
    forever #10 host_clk = ~host_clk;
  end

  // RESULTS
  int failures = 0;

  // The run stops at the report limit, so a bad netlist fails quickly.
  task automatic fail(input string message);
    $display("BIST FAIL %s (at %0t)", message, $realtime);
    failures++;
    if (failures == REPORT_LIMIT) begin
      $display("NETSIM FAIL bist: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // BIST FROM RESET
  int edge_count = 0;
  int done_edge = 0;
  int fail_edge = 0;
  int bytes_taken = 0;

  initial begin
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b1;
    host_rst_n = 1'b1;
    host_valid = 1'b0;
    host_data = '0;
    adc_sdo = '0;
    enc_sdo = '0;

    repeat (8) @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    while (edge_count < DONE_EDGE + HOLD_EDGES) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);

      // The chip is shut down and the link closed for the whole March. fault_n keeps its reset
      // value of 1 until the core reset has passed its synchronizer and hold stages.
      if (fault_n !== (edge_count < SHUTDOWN_EDGE))
        fail($sformatf("edge %0d: fault_n is %b during BIST", edge_count, fault_n));
      if (pwm !== '0)
        fail($sformatf("edge %0d: pwm is %b during BIST", edge_count, pwm));
      if (host_ready !== 1'b0)
        fail($sformatf("edge %0d: host_ready is %b during BIST", edge_count, host_ready));
      if (adc_cnv !== 1'b0 || adc_sclk !== 1'b0 || enc_cs_n !== 1'b1 || enc_sclk !== 1'b0)
        fail($sformatf("edge %0d: a serial frame started during BIST", edge_count));

      if (bist_fail !== 1'b0 && fail_edge == 0) begin
        fail($sformatf("edge %0d: bist_fail is %b", edge_count, bist_fail));
        fail_edge = edge_count;
      end
      if (bist_done === 1'b1 && done_edge == 0)
        done_edge = edge_count;
      if (done_edge == 0 && bist_done !== 1'b0)
        fail($sformatf("edge %0d: bist_done is %b", edge_count, bist_done));
      if (done_edge != 0 && bist_done !== 1'b1)
        fail($sformatf("edge %0d: bist_done fell after edge %0d", edge_count, done_edge));
    end

    if (bytes_taken != 0)
      fail($sformatf("%0d host bytes met host_ready during BIST", bytes_taken));
    if (done_edge != DONE_EDGE)
      fail($sformatf("bist_done rose at core edge %0d after the release, expected %0d", done_edge, DONE_EDGE));

    // Only rst_n clears the result.
    bist_en = 1'b0;
    rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("bist_done %b and bist_fail %b after rst_n", bist_done, bist_fail));

    $display("bist: bist_done rose at core edge %0d, bist_fail first seen at edge %0d (0 for never), %0d host bytes taken",
             done_edge, fail_edge, bytes_taken);
    if (failures == 0)
      $display("NETSIM PASS bist");
    else
      $display("NETSIM FAIL bist: %0d failures", failures);
    $finish;
  end

  // HOST
  // A host that offers a point header throughout must never be served.
  always @(posedge host_clk)
    if (host_valid && host_ready !== 1'b0)
      bytes_taken++;

  always @(negedge host_clk) begin
    host_valid = rst_n && edge_count > 0 && edge_count < DONE_EDGE;
    host_data = 8'h50;
  end

  // WATCHDOG
  initial begin
    #(10.0 * (DONE_EDGE + HOLD_EDGES + 100));
    $display("NETSIM FAIL bist: watchdog");
    $finish;
  end

endmodule
