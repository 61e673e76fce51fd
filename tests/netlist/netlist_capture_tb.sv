`timescale 1ns / 1ps

module netlist_capture_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int SAMPLING_EDGE = 8;            // scan_en high is taken here
  localparam int FIRST_SHIFT_EDGE = SAMPLING_EDGE + 3;
  localparam int MAX_BITS = 8192;
  localparam int REPORT_LIMIT = 20;

  `include "chip_instance.svh"
  `include "netlist_capture.svh"

  always #5 clk = ~clk;

  // GROUP CLOCK PROBES
  wire [GROUPS-1:0] group_clk;
  logic [GROUPS-1:0] pulsed = '0;

  assign group_clk[0] = dut.\u_core.u_clock_reset.g_group[0].u_group_gate.u_cell .GCLK;
  assign group_clk[1] = dut.\u_core.u_clock_reset.g_group[1].u_group_gate.u_cell .GCLK;
  assign group_clk[2] = dut.\u_core.u_clock_reset.g_group[2].u_group_gate.u_cell .GCLK;
  assign group_clk[3] = dut.\u_core.u_clock_reset.g_group[3].u_group_gate.u_cell .GCLK;

  for (genvar g = 0; g < GROUPS; g++) begin : g_probe
    always @(posedge group_clk[g])
      pulsed[g] = 1'b1;
  end

  // PATTERN
  int lengths [CHAINS];
  int shifts;
  bit load [CHAINS * MAX_BITS];                // bit at chain * MAX_BITS + position, position 1 at scan-in
  logic captured [CHAINS][MAX_BITS + 1];

  // RESULTS
  int failures = 0;
  int observed [CHAINS];

  task automatic fail(input string message);
    $display("CAPTURE FAIL %s (at %0t)", message, $realtime);
    failures++;
    if (failures == REPORT_LIMIT) begin
      $display("NETSIM FAIL capture: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // Shift s puts the bit for position shifts - s + 1 on the scan-in, or a pad bit for a shorter chain.
  function automatic bit scan_in_bit(input int chain, input int shift);
    int position = shifts - shift + 1;

    return position <= lengths[chain] ? load[chain * MAX_BITS + position] : 1'b0;
  endfunction

  // LOAD, CAPTURE, UNLOAD
  // With +host_rst_n=0 the host link reset stays asserted, which test mode must ignore.
  int edge_count = 0;
  int host_reset_level = 1;

  initial begin
    string load_file;
    string result_file;
    int file;
    int length;
    int shift;
    int last_load_edge;
    int capture_edge;
    int first_unload_edge;
    int last_edge;
    logic [GROUPS-1:0] want;

    clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    bist_en = 1'b0;
    host_clk = 1'b0;
    void'($value$plusargs("host_rst_n=%d", host_reset_level));
    host_rst_n = 1'(host_reset_level);
    host_valid = 1'b0;
    host_data = '0;
    adc_sdo = '0;
    enc_sdo = '0;

    if (!$value$plusargs("load=%s", load_file) || !$value$plusargs("result=%s", result_file)) begin
      $display("NETSIM FAIL capture: +load and +result are needed");
      $finish;
    end
    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("NETSIM FAIL capture: no +length%0d given", chain);
        $finish;
      end
      lengths[chain] = length;
      shifts = length > shifts ? length : shifts;
      observed[chain] = 0;
    end
    if (shifts < 2 || shifts >= MAX_BITS) begin
      $display("NETSIM FAIL capture: chain lengths out of range, longest %0d", shifts);
      $finish;
    end
    $readmemb(load_file, load);

    // Shift ends when scan_en low is taken at the sampling edge two edges before the last load shift.
    last_load_edge = FIRST_SHIFT_EDGE + GROUPS * (shifts - 1) + GROUPS - 1;
    capture_edge = last_load_edge + 2;
    first_unload_edge = capture_edge + 7;
    last_edge = first_unload_edge + GROUPS * (shifts - 1) - 1;

    for (int chain = 0; chain < CHAINS; chain++)
      host_data[chain] = scan_in_bit(chain, 1);

    // Reset with test_mode high, released 1 ns after a core edge so that the next one is edge 1.
    repeat (6) @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    while (edge_count < last_edge) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);

      // Exactly one group pulses at each shift edge, every group at the capture edge, and none between.
      want = '0;
      if (edge_count >= FIRST_SHIFT_EDGE && edge_count <= last_load_edge)
        want[(edge_count - FIRST_SHIFT_EDGE) % GROUPS] = 1'b1;
      else if (edge_count == capture_edge)
        want = '1;
      else if (edge_count >= first_unload_edge)
        want[(edge_count - first_unload_edge) % GROUPS] = 1'b1;
      if (pulsed !== want)
        fail($sformatf("edge %0d: group clocks pulsed %b, expected %b", edge_count, pulsed, want));
      pulsed = '0;

      if (edge_count == SAMPLING_EDGE - 4)
        scan_en = 1'b1;
      if (edge_count == last_load_edge - 6)
        scan_en = 1'b0;

      // Load: the scan-in of the group that just shifted changes here, 35 ns ahead of its next edge.
      if (edge_count >= FIRST_SHIFT_EDGE && edge_count < last_load_edge) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (want[group]) begin
            shift = (edge_count - FIRST_SHIFT_EDGE - group) / GROUPS + 1;
            for (int chain = 2 * group; chain < 2 * group + 2; chain++)
              if (shift < shifts)
                host_data[chain] = scan_in_bit(chain, shift + 1);
          end
        end
      end

      // Capture: the inputs settle ahead of the dead edge, and the macro read data ahead of capture.
      if (edge_count == last_load_edge)
        apply_capture_inputs();
      if (edge_count == last_load_edge + 1)
        load_macro_outputs();

      // Unload: pwm[k] shows the last flop after capture, and the one n places back after n shifts.
      if (edge_count == capture_edge) begin
        file = $fopen(result_file, "w");
        write_unscanned(file);
        scan_en = 1'b1;
        host_data = '0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          captured[chain][lengths[chain]] = pwm[chain];
          observed[chain]++;
        end
      end
      if (edge_count >= first_unload_edge) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (want[group]) begin
            shift = (edge_count - first_unload_edge - group) / GROUPS + 1;
            for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
              if (shift < lengths[chain]) begin
                captured[chain][lengths[chain] - shift] = pwm[chain];
                observed[chain]++;
              end
            end
          end
        end
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (observed[chain] != lengths[chain])
        fail($sformatf("chain %0d: %0d of %0d bits shifted out", chain, observed[chain], lengths[chain]));
      for (int position = 1; position <= lengths[chain]; position++)
        $fdisplay(file, "%0d %0d %b", chain, position, captured[chain][position]);
    end
    $fclose(file);
    $display("capture: %0d load shifts per group, capture at edge %0d, %0d core edges, host_rst_n %0d", shifts,
             capture_edge, edge_count, host_rst_n);
    if (failures == 0)
      $display("capture: shifted out to %s", result_file);
    else
      $display("NETSIM FAIL capture: %0d protocol failures", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * (2 * GROUPS * (MAX_BITS + 16)));
    $display("NETSIM FAIL capture: watchdog");
    $finish;
  end

endmodule
