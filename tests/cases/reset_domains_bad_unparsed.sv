// Register with a misspelt reset, which Yosys cannot elaborate.
// expect: RESET FAIL cannot check: Yosys could not read reset_domains_bad_unparsed
module reset_domains_bad_unparsed (
  input  logic rst_n,
  input  logic test_mode,
  input  logic host_rst_n,
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!reset_n)
      q <= 1'b0;
    else
      q <= d & host_rst_n & test_mode;
  end

endmodule
