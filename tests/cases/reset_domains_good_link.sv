// Host link whose pad reset clears only its synchronizer and the ready register, which the check must pass.
module reset_domains_good_link (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       host_clk,
  input  logic       host_rst_n,
  input  logic       host_valid,
  input  logic [3:0] host_data,
  output logic [3:0] pointer,
  output logic [3:0] entry,
  output logic       host_ready,
  output logic       seen_core
);

  // PADS AND CLOCK
  logic host_rst_n_core;
  logic host_clk_int;

  sg13g2_IOPadIn pad_host_rst_n (.pad(host_rst_n), .p2c(host_rst_n_core));
  sg13g2_mux2_2 u_host_clock_mux (.A0(host_clk), .A1(clk), .S(test_mode), .X(host_clk_int));

  // RESETS
  logic host_release;
  logic host_rst_n_int;
  logic link_release;
  logic link_rst_n;
  logic link_active;

  lmc_sync u_host_reset (
    .clk   (host_clk_int),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (host_release)
  );

  assign host_rst_n_int = test_mode ? rst_n : host_release;

  lmc_sync u_link_reset (
    .clk   (host_clk_int),
    .rst_n (host_rst_n_int & (host_rst_n_core | test_mode)),
    .d     (1'b1),
    .q     (link_release)
  );

  assign link_rst_n = test_mode ? host_rst_n_int : link_release;

  lmc_sync u_link_sync (
    .clk   (host_clk_int),
    .rst_n (host_rst_n_int),
    .d     (link_release),
    .q     (link_active)
  );

  // READY AND PAD REGISTERS
  // accept_q is the one register that samples the asynchronous fall of host_ready.
  logic       accept_q;
  logic [3:0] data_q;

  always_ff @(posedge host_clk_int or negedge link_rst_n) begin
    if (!link_rst_n)
      host_ready <= 1'b0;
    else
      host_ready <= link_active && !accept_q;
  end

  always_ff @(posedge host_clk_int or negedge host_rst_n_int) begin
    if (!host_rst_n_int) begin
      accept_q <= 1'b0;
      data_q <= 4'h0;
    end else begin
      accept_q <= host_valid & host_ready;
      data_q <= host_data;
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

  // CORE SIDE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      seen_core <= 1'b0;
    else
      seen_core <= host_ready;
  end

endmodule
