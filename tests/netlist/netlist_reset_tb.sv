`timescale 1ns / 1ps

module netlist_reset_tb;

  localparam real RESET_NS = 40.0;             // shortest reset the chip must accept
  localparam int  LINK_RESET_EDGE = 3000;
  localparam int  CHIP_RESET_EDGE = 5000;
  localparam int  LAST_EDGE = 6000;
  localparam int  REPORT_LIMIT = 20;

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

  // OUTPUTS
  // Every output pad of the chip, with its reset value.
  localparam int OUTPUTS = 26;

  wire [OUTPUTS-1:0] outputs = {pwm, adc_sclk, adc_cnv, enc_sclk, enc_cs_n, fault_n, host_ready, bist_done, bist_fail};
  wire [OUTPUTS-1:0] reset_values = {18'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0};

  function automatic string output_name(input int index);
    string names [8] = '{"bist_fail", "bist_done", "host_ready", "fault_n", "enc_cs_n", "enc_sclk", "adc_cnv", "adc_sclk"};

    if (index < 8)
      return names[index];
    return $sformatf("pwm[%0d]", index - 8);
  endfunction

  // RESULTS
  int failures = 0;
  int samples = 0;
  int toggles [OUTPUTS];
  logic [OUTPUTS-1:0] previous;
  bit checking = 0;
  bit servo_enabled = 0;

  // The run stops at the report limit, so a bad netlist fails quickly.
  task automatic fail(input string message);
    $display("RESET FAIL %s (at %0t)", message, $realtime);
    failures++;
    if (failures == REPORT_LIMIT) begin
      $display("NETSIM FAIL reset: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  task automatic check_known(input string when);
    samples++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (outputs[index] !== 1'b0 && outputs[index] !== 1'b1)
        fail($sformatf("%s is %b %s", output_name(index), outputs[index], when));
      else if (outputs[index] !== previous[index])
        toggles[index]++;
    end
    previous = outputs;
  endtask

  task automatic check_reset_values(input string when);
    for (int index = 0; index < OUTPUTS; index++)
      if (outputs[index] !== reset_values[index])
        fail($sformatf("%s is %b at the end of %s, reset value %b", output_name(index), outputs[index], when,
                       reset_values[index]));
  endtask

  // Outputs are sampled between the edges of both clocks.
  int edge_count = 0;

  always @(negedge clk)
    if (checking)
      check_known($sformatf("after core edge %0d", edge_count));

  always @(negedge host_clk)
    if (checking)
      check_known($sformatf("at a host_clk fall after core edge %0d", edge_count));

  // HOST
  task automatic send_byte(input logic [7:0] value);
    @(negedge host_clk);
    host_valid = 1'b1;
    host_data = value;
    do
      @(posedge host_clk);
    while (host_ready !== 1'b1);
    @(negedge host_clk);
    host_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    string changes;

    rst_n = 1'b0;
    host_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    bist_en = 1'b0;
    host_valid = 1'b0;
    host_data = '0;
    adc_sdo = '0;
    enc_sdo = '0;
    for (int index = 0; index < OUTPUTS; index++)
      toggles[index] = 0;

    // Power-up reset from the unknown start state, at its shortest length.
    #(RESET_NS);
    check_reset_values("the power-up reset");
    previous = outputs;
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    checking = 1;

    // CONTROL is written with SERVO_EN, and the servo then runs on noise from the serial lines.
    fork
      forever begin
        @(posedge clk);
        edge_count++;
      end
      forever begin
        @(negedge clk);
        adc_sdo = 6'($urandom_range(0, 63));
        enc_sdo = 6'($urandom_range(0, 63));
      end
      begin
        wait (host_ready === 1'b1);
        send_byte(8'h43);
        send_byte(8'h00);
        send_byte(8'h02);
        send_byte(8'h00);
        send_byte(8'h00);
        send_byte(8'h00);
        servo_enabled = 1;
      end
      begin
        wait (edge_count == LINK_RESET_EDGE);
        host_rst_n = 1'b0;
        #(RESET_NS);
        host_rst_n = 1'b1;
      end
      begin
        wait (edge_count == CHIP_RESET_EDGE);
        #1.0;
        rst_n = 1'b0;
        #(RESET_NS);
        check_reset_values("the reset in mid-run");
        rst_n = 1'b1;
      end
    join_none

    wait (edge_count == LAST_EDGE);
    @(negedge clk);
    if (!servo_enabled)
      fail("the CONTROL write was never taken");
    changes = "";
    for (int index = OUTPUTS - 1; index >= 0; index--)
      changes = {changes, $sformatf(" %s %0d", output_name(index), toggles[index])};
    $display("reset: changes after the power-up reset:%s", changes);
    $display("reset: %0d samples of %0d outputs after the power-up reset", samples, OUTPUTS);
    if (failures == 0 && samples > LAST_EDGE)
      $display("NETSIM PASS reset");
    else
      $display("NETSIM FAIL reset: %0d unknown or wrong outputs", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * (LAST_EDGE + 100));
    $display("NETSIM FAIL reset: watchdog");
    $finish;
  end

endmodule
