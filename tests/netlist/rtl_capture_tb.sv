`timescale 1ns / 1ps

module rtl_capture_tb;

  localparam int GROUPS = 4;
  localparam int SAMPLING_EDGE = 8;            // scan_en high is taken here
  localparam int FIRST_SHIFT_EDGE = SAMPLING_EDGE + 3;

  // The RTL has no chains, so one round of shift is enough to reach the same capture sequence.
  localparam int LAST_LOAD_EDGE = FIRST_SHIFT_EDGE + GROUPS - 1;
  localparam int CAPTURE_EDGE = LAST_LOAD_EDGE + 2;

  // CORE
  // The pad cells are plain buffers whose inout pins Verilator cannot build, so the bench drives the
  // core ports, which carry the pad signals unchanged.
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        bist_en;
  logic        host_clk;
  logic        host_rst_n;
  logic        host_valid;
  logic [7:0]  host_data;
  logic [5:0]  adc_sdo;
  logic [5:0]  enc_sdo;
  logic        host_ready;
  logic        adc_sclk;
  logic        adc_cnv;
  logic        enc_sclk;
  logic        enc_cs_n;
  logic [17:0] pwm;
  logic        bist_done;
  logic        bist_fail;
  logic        fault_n;

  lmc_core u_core (.*);

  `include "rtl_capture.svh"

  always #5 clk = ~clk;

  // GROUP CLOCK PROBES
  wire [GROUPS-1:0] group_clk = u_core.u_clock_reset.group_clk;
  logic [GROUPS-1:0] pulsed = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_probe
    always @(posedge group_clk[g])
      pulsed[g] = 1'b1;
  end

  // SHIFT, DEPOSIT, CAPTURE
  int failures = 0;
  int edge_count = 0;

  initial begin
    string result_file;
    int file;
    logic [GROUPS-1:0] want;

    clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b0;
    bist_en = 1'b0;
    host_clk = 1'b0;
    host_rst_n = 1'b1;
    host_valid = 1'b0;
    host_data = '0;
    adc_sdo = '0;
    enc_sdo = '0;

    if (!$value$plusargs("result=%s", result_file)) begin
      $display("NETSIM FAIL capture: +result is needed");
      $finish;
    end

    repeat (6) @(posedge clk);
    #1.0;
    rst_n = 1'b1;

    while (edge_count < CAPTURE_EDGE) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);

      want = '0;
      if (edge_count >= FIRST_SHIFT_EDGE && edge_count <= LAST_LOAD_EDGE)
        want[(edge_count - FIRST_SHIFT_EDGE) % GROUPS] = 1'b1;
      else if (edge_count == CAPTURE_EDGE)
        want = '1;
      if (pulsed !== want) begin
        $display("CAPTURE FAIL RTL edge %0d: group clocks pulsed %b, expected %b", edge_count, pulsed, want);
        failures++;
      end
      pulsed = '0;

      if (edge_count == SAMPLING_EDGE - 4)
        scan_en = 1'b1;
      if (edge_count == LAST_LOAD_EDGE - 6)
        scan_en = 1'b0;

      // The netlist holds the loaded pattern from its last shift on, so the registers take it in the
      // dead cycle, where no group clock runs. Verilator masks an out-of-range index into a packed
      // array instead of dropping the write, so a pattern that loads an index register beyond its
      // range (slot_axis at 6 or 7 in a lane) makes the RTL differ from the netlist for that reason.
      if (edge_count == LAST_LOAD_EDGE)
        apply_capture_inputs();
      if (edge_count == LAST_LOAD_EDGE + 1) begin
        load_macro_outputs();
        deposit_registers();
      end
    end

    file = $fopen(result_file, "w");
    write_registers(file);
    $fclose(file);
    if (failures == 0)
      $display("capture: RTL captured at edge %0d, registers in %s", edge_count, result_file);
    else
      $display("NETSIM FAIL capture: %0d protocol failures in the RTL", failures);
    $finish;
  end

endmodule
