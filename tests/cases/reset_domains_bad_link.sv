// Host link with the reset crossings that the reset domain check must reject.
// expect: RESET FAIL function: accept_q -> pointer[0..3] on host_clk, reset from rst_n
// expect: RESET FAIL function: accept_q -> u_entry_gate.GATE on host_clk, clock gate latch, no reset
// expect: RESET FAIL function: data_q[0..3] -> entry[0..3] on host_clk, reset from rst_n
// expect: RESET FAIL test mode: link_stage1 reset depends on host_rst_n
// expect: RESET FAIL test mode: link_stage2 reset depends on host_rst_n
module reset_domains_bad_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic       host_valid,
  input  logic [3:0] host_data,
  output logic [3:0] pointer,
  output logic [3:0] entry,
  output logic       ready,
  output logic       seen_core,
  output logic       probe,
  output logic       direct,
  output logic       link_active
);

  // PADS AND CLOCK
  logic host_rst_n_core;
  logic host_clk_int;

  sg13g2_IOPadIn pad_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_core));
  sg13g2_mux2_2 u_host_clock_mux (.A0(host_clk), .A1(clk), .S(test_mode), .X(host_clk_int));

  // CHIP RESET OF THE HOST DOMAIN
  logic [1:0] host_hold;
  logic       host_rst_n_int;

  always_ff @(posedge host_clk_int or negedge rst_n) begin
    if (!rst_n)
      host_hold <= 2'b00;
    else
      host_hold <= {host_hold[0], 1'b1};
  end

  assign host_rst_n_int = test_mode ? rst_n : host_hold[1];

  // LINK RESET
  // No test mode bypass, so host_rst_n reaches both stages in test mode.
  logic link_clear_n;
  logic link_stage1;
  logic link_stage2;
  logic link_rst_n;

  assign link_clear_n = host_rst_n_core & host_rst_n_int;

  always_ff @(posedge host_clk_int or negedge link_clear_n) begin
    if (!link_clear_n) begin
      link_stage1 <= 1'b0;
      link_stage2 <= 1'b0;
    end else begin
      link_stage1 <= 1'b1;
      link_stage2 <= link_stage1;
    end
  end

  assign link_rst_n = test_mode ? host_rst_n_int : link_stage2;

  // PAD REGISTERS
  logic       accept_q;
  logic [3:0] data_q;

  always_ff @(posedge host_clk_int or negedge link_rst_n) begin
    if (!link_rst_n) begin
      accept_q <= 1'b0;
      data_q <= 4'h0;
      ready <= 1'b0;
    end else begin
      accept_q <= host_valid & ready;
      data_q <= host_data;
      ready <= !accept_q;
    end
  end

  // POINTER AND ENTRY
  logic entry_clk;

  always_ff @(posedge host_clk_int or negedge host_rst_n_int) begin
    if (!host_rst_n_int)
      pointer <= 4'h0;
    else if (accept_q)
      pointer <= pointer + 4'h1;
  end

  sg13g2_slgcp_1 u_entry_gate (.CLK(host_clk_int), .GATE(accept_q), .SCE(1'b0), .GCLK(entry_clk));

  always_ff @(posedge entry_clk or negedge host_rst_n_int) begin
    if (!host_rst_n_int)
      entry <= 4'h0;
    else
      entry <= data_q;
  end

  // PATHS THAT MUST PASS
  // The core register is on another clock, the probe is fed only in test mode, and the link
  // reset is taken through a synchronizer.
  lmc_sync u_link_sync (
    .clk   (host_clk_int),
    .rst_n (host_rst_n_int),
    .d     (link_stage2),
    .q     (link_active)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seen_core <= 1'b0;
    else
      seen_core <= accept_q;
  end

  always_ff @(posedge host_clk_int or negedge host_rst_n_int) begin
    if (!host_rst_n_int)
      probe <= 1'b0;
    else
      probe <= accept_q & test_mode;
  end

  logic direct_rst_n;

  assign direct_rst_n = test_mode ? rst_n : host_rst_n_core;

  always_ff @(posedge host_clk_int or negedge direct_rst_n) begin
    if (!direct_rst_n)
      direct <= 1'b0;
    else
      direct <= host_valid;
  end

endmodule
