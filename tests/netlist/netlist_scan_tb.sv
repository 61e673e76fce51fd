`timescale 1ns / 1ps

module netlist_scan_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int SAMPLING_EDGE = 8;            // scan_en high is taken here
  localparam int FIRST_SHIFT_EDGE = SAMPLING_EDGE + 3;
  localparam int MAX_BITS = 8192;
  localparam int REPORT_LIMIT = 20;

  `include "chip_instance.svh"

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

  // STREAMS
  int lengths [CHAINS];
  int flush_bits;
  int total_bits;
  bit stream [CHAINS][MAX_BITS + 1];          // bit n is taken at shift n

  // RESULTS
  int failures = 0;
  int compared [CHAINS];
  int random_compared [CHAINS];
  int pulses [GROUPS];

  // The run stops at the report limit, so a bad netlist fails quickly.
  task automatic fail(input string message);
    $display("SCAN FAIL %s (at %0t)", message, $realtime);
    failures++;
    if (failures == REPORT_LIMIT) begin
      $display("NETSIM FAIL scan: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  // SHIFT
  int edge_count = 0;
  int seed = 1;

  initial begin
    int longest;
    int length;
    int shift;
    logic [GROUPS-1:0] want;
    logic expected [CHAINS];

    clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    bist_en = 1'b0;
    host_clk = 1'b0;
    host_rst_n = 1'b0;
    host_valid = 1'b0;
    host_data = '0;
    adc_sdo = '0;
    enc_sdo = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = lengths[chain] > longest ? lengths[chain] : longest;
      compared[chain] = 0;
      random_compared[chain] = 0;
      expected[chain] = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The flush fills every chain, and the random part fills it twice more.
    flush_bits = longest + 8;
    total_bits = flush_bits + 2 * longest;
    if (total_bits > MAX_BITS || longest < 2) begin
      $display("SCAN FAIL chain lengths out of range, longest %0d", longest);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 1; bit_index <= total_bits; bit_index++) begin
        if (bit_index <= flush_bits)
          stream[chain][bit_index] = ((bit_index - 1) % 4) >= 2;
        else
          stream[chain][bit_index] = 1'($urandom_range(0, 1));
      end
      host_data[chain] = stream[chain][1];
    end
    for (int group = 0; group < GROUPS; group++)
      pulses[group] = 0;

    // Reset with test_mode high, released 1 ns after a core edge so that the next one is edge 1.
    repeat (6) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    host_rst_n = 1'b1;

    while (1) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      if (edge_count == SAMPLING_EDGE - 4)
        scan_en = 1'b1;

      // Exactly one group pulses at each edge from the first shift edge, in the order 0 to 3.
      want = '0;
      if (edge_count >= FIRST_SHIFT_EDGE)
        want[(edge_count - FIRST_SHIFT_EDGE) % GROUPS] = 1'b1;
      if (pulsed !== want)
        fail($sformatf("edge %0d: group clocks pulsed %b, expected %b", edge_count, pulsed, want));
      for (int group = 0; group < GROUPS; group++)
        pulses[group] += pulsed[group];
      pulsed = '0;

      // Scan-in of the group that just shifted changes here, 35 ns ahead of its next edge.
      if (want != '0) begin
        for (int group = 0; group < GROUPS; group++) begin
          if (want[group]) begin
            shift = (edge_count - FIRST_SHIFT_EDGE - group) / GROUPS + 1;
            for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
              if (shift >= lengths[chain])
                expected[chain] = stream[chain][shift - lengths[chain] + 1];
              if (shift < total_bits)
                host_data[chain] = stream[chain][shift + 1];
            end
          end
        end
      end

      // Every scan-out is checked at every edge, so a change outside its own group fails too.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (pwm[chain] !== expected[chain])
          fail($sformatf("edge %0d: pwm[%0d] is %b, expected %b", edge_count, chain, pwm[chain], expected[chain]));
        if (want[chain / 2]) begin
          shift = (edge_count - FIRST_SHIFT_EDGE - chain / 2) / GROUPS + 1;
          if (shift >= lengths[chain]) begin
            compared[chain]++;
            if (shift - lengths[chain] + 1 > flush_bits)
              random_compared[chain]++;
          end
        end
      end

      // Functional inputs toggle throughout, because the scan enable must deselect them.
      host_valid = 1'($urandom_range(0, 1));
      adc_sdo = 6'($urandom_range(0, 63));
      enc_sdo = 6'($urandom_range(0, 63));

      if (edge_count == FIRST_SHIFT_EDGE + GROUPS * total_bits - 1)
        break;
    end

    // VERDICT
    for (int group = 0; group < GROUPS; group++)
      if (pulses[group] != total_bits)
        fail($sformatf("group %0d pulsed %0d times, expected %0d", group, pulses[group], total_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d group %0d length %0d: %0d bits compared at pwm[%0d], %0d of them random",
               chain, chain / 2, lengths[chain], compared[chain], chain, random_compared[chain]);
      if (random_compared[chain] < lengths[chain])
        fail($sformatf("chain %0d compared only %0d random bits", chain, random_compared[chain]));
    end
    $display("scan: %0d shifts per group, %0d core edges", total_bits, edge_count);
    if (failures == 0)
      $display("NETSIM PASS scan");
    else
      $display("NETSIM FAIL scan: %0d mismatches", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(10.0 * (FIRST_SHIFT_EDGE + GROUPS * (MAX_BITS + 16)));
    $display("NETSIM FAIL scan: watchdog");
    $finish;
  end

endmodule
