// Shared add, multiply, divide and square root unit of the forward pass.
module lmc_planner_arith (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  op,
  input  logic [5:0]  iterations,
  input  logic [35:0] load_high,
  input  logic [49:0] load_low,
  input  logic [35:0] load_operand,
  output logic        done,
  output logic [35:0] high,
  output logic [49:0] low,
  output logic [24:0] root,
  output logic        negative
);

  localparam logic [2:0] OP_ADD  = 3'd0;
  localparam logic [2:0] OP_SUB  = 3'd1;
  localparam logic [2:0] OP_MUL  = 3'd2;
  localparam logic [2:0] OP_DIV  = 3'd3;
  localparam logic [2:0] OP_SQRT = 3'd4;

  logic [35:0] operand;
  logic [5:0]  count;
  logic        busy;
  logic        second_half;
  logic        add_mode;                // add or subtract, one step
  logic        mul_mode;
  logic        div_mode;
  logic        sqrt_mode;
  logic        subtract;
  logic [24:0] low_sum;

  // ADDER
  // An iteration takes two cycles, the lower 24 bits in the first and the upper 12 bits with
  // the select in the second, because a 36-bit adder and its select mapped for area do not fit
  // one cycle. Both adder inputs come straight from registers. The operand is stored inverted for
  // a subtraction, and for the square root as the inverse of 4 * root + 1. For the divide and
  // the square root, high holds the partial remainder already shifted by the next dividend or
  // radicand bits, and the caller loads it that way.
  logic [12:0] high_sum;
  logic [35:0] sum;
  logic        fits;
  logic        take;

  assign high_sum = {1'b0, high[35:24]} + {1'b0, operand[35:24]} + {12'd0, low_sum[24]};
  assign sum = {high_sum[11:0], low_sum[23:0]};
  assign fits = high_sum[12];
  assign take = add_mode || (mul_mode && low[0]) || ((div_mode || sqrt_mode) && fits);

  // NEXT ITERATION
  logic [35:0] kept;
  logic [35:0] high_step;
  logic [49:0] low_step;
  logic [35:0] operand_step;

  assign kept = take ? sum : high;

  always_comb begin
    high_step = kept;
    low_step = low;
    operand_step = operand;
    if (mul_mode) begin
      high_step = {1'b0, kept[35:1]};
      low_step = {18'd0, kept[0], low[31:1]};
    end
    if (div_mode) begin
      high_step = {kept[34:0], low[48]};
      low_step = {low[48:0], fits};
    end
    if (sqrt_mode) begin
      high_step = {kept[33:0], low[47:46]};
      low_step = {low[47:0], 2'b00};
      operand_step = {operand[34:2], !fits, 2'b10};
    end
  end

  // ITERATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 6'd0;
      busy <= 1'b0;
      second_half <= 1'b0;
      done <= 1'b0;
      add_mode <= 1'b0;
      mul_mode <= 1'b0;
      div_mode <= 1'b0;
      sqrt_mode <= 1'b0;
      subtract <= 1'b0;
      low_sum <= 25'd0;
      high <= 36'd0;
      low <= 50'd0;
      operand <= 36'd0;
      negative <= 1'b0;
    end else begin
      done <= 1'b0;
      low_sum <= {1'b0, high[23:0]} + {1'b0, operand[23:0]} + {24'd0, subtract};
      if (busy && !second_half) begin
        second_half <= 1'b1;
      end else if (busy) begin
        second_half <= 1'b0;
        high <= high_step;
        low <= low_step;
        operand <= operand_step;
        if (add_mode) begin
          negative <= sum[35];
        end
        count <= count - 6'd1;
        if (count == 6'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end else if (start) begin
        count <= iterations;
        busy <= 1'b1;
        add_mode <= op == OP_ADD || op == OP_SUB;
        mul_mode <= op == OP_MUL;
        div_mode <= op == OP_DIV;
        sqrt_mode <= op == OP_SQRT;
        subtract <= op != OP_ADD && op != OP_MUL;
        high <= load_high;
        low <= load_low;
        if (op == OP_SQRT) begin
          operand <= ~36'd1;
        end else if (op == OP_ADD || op == OP_MUL) begin
          operand <= load_operand;
        end else begin
          operand <= ~load_operand;
        end
      end
    end
  end

  assign root = ~operand[26:2];

endmodule
