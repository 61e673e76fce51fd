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
    if (failures >= REPORT_LIMIT) begin
      $display("NETSIM FAIL scan: stopped after %0d failures", failures);
      $finish;
    end
  endtask

  function automatic string grouped(input int value);
    string text = "";
    while (value >= 1000) begin
      text = {$sformatf(",%03d", value % 1000), text};
      value = value / 1000;
    end
    return {$sformatf("%0d", value), text};
  endfunction

  // SCAN ENABLE AT EVERY FLOP
  // The shift constraints cut the paths into the D pins of scan flops from bist_mode and from the
  // data inputs, because every scan flop takes SCD during shift. Each scan flop's SCE is therefore
  // sampled at every rising edge of its own CLK pin between the first and the last shift edge.
  logic sampling = 1'b0;
  logic sampled_edge = 1'b0;
  realtime first_edge_time = 0.0;
  int shift_edges_sampled = 0;
  int enable_low_samples = 0;

  `include "scan_enables.svh"

  task automatic scan_enable_low(input int index, input logic value);
    int edge_number;
    enable_low_samples++;
    if (enable_low_samples == 1) begin
      edge_number = $rtoi(($realtime - first_edge_time) / 10.0 + 0.5) + 1;
      $display("NETSIM FAIL scan: SCE of %s is %b at edge %0d, shift %0d of group %0d", scan_flop_name[index], value,
               edge_number, (edge_number - FIRST_SHIFT_EDGE - scan_flop_group[index]) / GROUPS + 1,
               scan_flop_group[index]);
      failures++;
    end
  endtask

  // SHIFT
  // With +host_rst_n=0 the host link reset stays asserted, which test mode must ignore.
  int edge_count = 0;
  int seed = 1;
  int host_reset_level = 1;

  initial begin
    int longest;
    int length;
    int shift;
    int scan_flop_total;
    int enable_faults;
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
    void'($value$plusargs("host_rst_n=%d", host_reset_level));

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
    host_rst_n = 1'(host_reset_level);

    while (1) begin
      @(posedge clk);
      edge_count++;
      if (edge_count == 1)
        first_edge_time = $realtime;
      @(negedge clk);
      if (edge_count == SAMPLING_EDGE - 4)
        scan_en = 1'b1;
      if (edge_count == FIRST_SHIFT_EDGE - 1)
        sampling = 1'b1;

      // Every probe of the last rising edge has run by this falling edge.
      if (sampled_edge)
        shift_edges_sampled++;
      sampled_edge = 1'b0;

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
    sampling = 1'b0;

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
    $display("scan: %0d shifts per group, %0d core edges, host_rst_n %0d", total_bits, edge_count, host_rst_n);

    // A probe list that misses flops, or a flop that was not sampled on each of its group's
    // shift edges, fails here, so the SCE result can never rest on fewer samples.
    scan_flop_total = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      scan_flop_total += lengths[chain];
    enable_faults = enable_low_samples;
    if (SCAN_FLOPS == 0 || SCAN_FLOPS != scan_flop_total) begin
      fail($sformatf("SCE probes on %0d scan flops, the chains hold %0d", SCAN_FLOPS, scan_flop_total));
      enable_faults++;
    end
    for (int index = 0; index < SCAN_FLOPS; index++) begin
      if (enable_samples[index] != total_bits) begin
        fail($sformatf("SCE of %s sampled at %0d shift edges, expected %0d", scan_flop_name[index],
                       enable_samples[index], total_bits));
        enable_faults++;
        break;
      end
    end
    if (shift_edges_sampled == 0 || shift_edges_sampled != GROUPS * total_bits) begin
      fail($sformatf("SCE sampled on %0d shift edges, expected %0d", shift_edges_sampled, GROUPS * total_bits));
      enable_faults++;
    end
    if (enable_low_samples != 0)
      $display("NETSIM FAIL scan: SCE not high in %0d samples", enable_low_samples);
    else if (enable_faults == 0)
      $display("NETSIM PASS scan: SCE high at %s scan flops on every one of %s shift edges", grouped(SCAN_FLOPS),
               grouped(shift_edges_sampled));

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
