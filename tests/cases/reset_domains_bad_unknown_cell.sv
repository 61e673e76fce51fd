// Kit latch that the reset domain check has no model for.
// expect: RESET FAIL cannot check: cells of unknown function: sg13g2_dlhq_1 (1)
module reset_domains_bad_unknown_cell (
  input  logic rst_n,
  input  logic test_mode,
  input  logic host_rst_n,
  input  logic clk,
  input  logic d,
  output logic q,
  output logic held
);

  sg13g2_dlhq_1 u_latch (.D(d), .GATE(clk), .Q(held));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      q <= 1'b0;
    else
      q <= d & host_rst_n & test_mode;
  end

endmodule
