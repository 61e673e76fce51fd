// Ready register cleared by host_rst_n and sampled by two registers outside its reset.
// expect: RESET FAIL function: host_ready -> accept_q on host_clk, reset from rst_n
// expect: RESET FAIL function: host_ready -> count_q on host_clk, reset from rst_n
module reset_domains_bad_two_receivers (
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic host_rst_n,
  input  logic host_valid,
  output logic host_ready,
  output logic accept_q,
  output logic count_q
);

  logic ready_rst_n;

  assign ready_rst_n = test_mode ? rst_n : rst_n & host_rst_n;

  always_ff @(posedge host_clk or negedge ready_rst_n) begin
    if (!ready_rst_n)
      host_ready <= 1'b0;
    else
      host_ready <= !accept_q;
  end

  // The second receiver can take the clear at an edge where accept_q does not.
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      count_q <= 1'b0;
    end else begin
      accept_q <= host_valid & host_ready;
      count_q <= count_q ^ (host_valid & host_ready);
    end
  end

endmodule
