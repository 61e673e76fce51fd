// Rational cubic B-spline interpolator for the six axes, one setpoint set per tick.
module lmc_interpolator (
  input  logic         clk,
  input  logic         point_clk,             // stored control points
  input  logic         divider_clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic [7:0]   cfg_setpoint_deadline,
  input  logic         setpoint_tick,

  // TRAJECTORY
  input  logic         traj_valid,
  input  logic [9:0]   traj_segment,
  input  logic [23:0]  traj_s,
  input  logic [23:0]  traj_length,
  input  logic [15:0]  traj_speed,
  input  logic         traj_hold,

  // POINT BUFFER
  output logic         pt_rd_en,
  output logic [9:0]   pt_rd_addr,
  input  logic         pt_rd_valid,
  input  logic [255:0] pt_rd_data,

  // SETPOINTS
  output logic         setpoint_valid,
  output logic [191:0] setpoint_pos,
  output logic [143:0] setpoint_vel,
  output logic         evt_setpoint_overrun
);

  localparam int AXES = 6;
  localparam logic [6:0] LAST_STEP = 7'd109;       // setpoint_valid in step 110
  localparam logic [24:0] ONE = 25'h100_0000;

  // operand A sources
  localparam logic [3:0] A_U        = 4'd0;
  localparam logic [3:0] A_T        = 4'd1;
  localparam logic [3:0] A_U2       = 4'd2;
  localparam logic [3:0] A_T2       = 4'd3;
  localparam logic [3:0] A_U3       = 4'd4;
  localparam logic [3:0] A_T3       = 4'd5;
  localparam logic [3:0] A_WEIGHT   = 4'd6;
  localparam logic [3:0] A_POINT    = 4'd7;
  localparam logic [3:0] A_OFFSET   = 4'd8;
  localparam logic [3:0] A_AXIS     = 4'd9;
  localparam logic [3:0] A_RATIO    = 4'd10;

  // operand B sources
  localparam logic [3:0] B_U        = 4'd0;
  localparam logic [3:0] B_T        = 4'd1;
  localparam logic [3:0] B_CONSTANT = 4'd2;
  localparam logic [3:0] B_BASIS    = 4'd3;
  localparam logic [3:0] B_SLOPE    = 4'd4;
  localparam logic [3:0] B_WBASIS   = 4'd5;
  localparam logic [3:0] B_WSLOPE   = 4'd6;
  localparam logic [3:0] B_RECIP    = 4'd7;
  localparam logic [3:0] B_SCALE    = 4'd8;

  // result destinations
  localparam logic [3:0] D_U2       = 4'd0;
  localparam logic [3:0] D_T2       = 4'd1;
  localparam logic [3:0] D_U3       = 4'd2;
  localparam logic [3:0] D_T3       = 4'd3;
  localparam logic [3:0] D_B1       = 4'd4;
  localparam logic [3:0] D_B2       = 4'd5;
  localparam logic [3:0] D_SLOPE    = 4'd6;
  localparam logic [3:0] D_WBASIS   = 4'd7;
  localparam logic [3:0] D_WSLOPE   = 4'd8;
  localparam logic [3:0] D_SCALE    = 4'd9;
  localparam logic [3:0] D_AXIS     = 4'd10;
  localparam logic [3:0] D_POS      = 4'd11;
  localparam logic [3:0] D_FINAL    = 4'd12;
  localparam logic [3:0] D_BSHIFT   = 4'd13;       // weighted basis shift from the chain sum

  // result shifts
  localparam logic [3:0] M_0        = 4'd0;
  localparam logic [3:0] M_24       = 4'd1;
  localparam logic [3:0] M_27       = 4'd2;
  localparam logic [3:0] M_30       = 4'd3;
  localparam logic [3:0] M_31       = 4'd4;
  localparam logic [3:0] M_WEIGHT   = 4'd5;        // 32 minus the weight sum shift
  localparam logic [3:0] M_VELOCITY = 4'd6;        // 43 minus the length shift, 24-bit result
  localparam logic [3:0] M_BASIS    = 4'd7;        // weighted basis shift
  localparam logic [3:0] M_SLOPE    = 4'd8;        // slope_amount

  // SEQUENCER
  logic       busy;
  logic [6:0] step;
  logic       start;
  logic       hold_start;

  assign start = traj_valid & ~busy & ~bist_mode & ~traj_hold;
  assign hold_start = traj_valid & ~busy & ~bist_mode & traj_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 7'd1;
    end else if (busy) begin
      busy <= step != LAST_STEP;
      step <= step + 7'd1;
    end
  end

  // TRAJECTORY REGISTERS
  logic        s_zero;
  logic [23:0] length;
  logic [15:0] speed;
  logic        length_zero;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_zero <= 1'b0;
      length <= '0;
      speed <= '0;
    end else if (start) begin
      s_zero <= traj_s == '0;
      length <= traj_length;
      speed <= traj_speed;
    end
  end

  assign length_zero = length == '0;

  // LENGTH NORMALIZATION
  logic [4:0]  length_shift;
  logic [23:0] length_normalized;
  logic [4:0]  length_zeros;

  always_comb begin
    length_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (length[bit_index]) begin
        length_zeros = 5'(23 - bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_shift <= '0;
      length_normalized <= '0;
    end else if (busy && step == 7'd1) begin
      length_shift <= length_zeros;
      length_normalized <= length << length_zeros;
    end
  end

  // POINT READS
  // Point k is not read at s = 0. Its basis value and slope are zero there, so the
  // stale registers of slot 3 never reach a result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_rd_en <= 1'b0;
      pt_rd_addr <= '0;
    end else if (start) begin
      pt_rd_en <= 1'b1;
      pt_rd_addr <= traj_segment - 10'd3;
    end else if (busy && step <= 7'd4) begin
      pt_rd_en <= step < 7'd3 || (step == 7'd3 && !s_zero);
      pt_rd_addr <= pt_rd_addr + 10'd1;
    end
  end

  logic [3:0][AXES-1:0][31:0] coordinate;
  logic [3:0][31:0]           weight;         // the weight, then from step 12 its operand
  logic [1:0]                 read_slot;
  logic                       read_capture;
  logic                       scale_write;
  logic [31:0]                weight_shifted;
  logic [31:0]                weight_operand;

  assign read_slot = 2'(step - 7'd3);
  assign read_capture = busy && pt_rd_valid && step >= 7'd3 && step <= 7'd6;

  always_ff @(posedge point_clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate <= '0;
      weight <= '0;
    end else if (read_capture) begin
      coordinate[read_slot] <= pt_rd_data[191:0];
      weight[read_slot] <= pt_rd_data[223:192];
    end else if (scale_write) begin
      weight[step[1:0]] <= weight_operand;
    end
  end

  // WEIGHT SCALE
  // One left shift for all four weights sets bit 31 of the largest. The stale weight of
  // slot 3 is left out at s = 0. Steps 8 to 11 replace each weight by its scaled value
  // over two, with the dropped bit ORed into bit 0 so that no nonzero weight becomes zero.
  logic [31:0] weight_any;
  logic [4:0]  weight_scale_zeros;
  logic [4:0]  weight_scale;

  assign scale_write = busy && step[6:2] == 5'd2;
  assign weight_shifted = weight[step[1:0]] << weight_scale;
  assign weight_operand = {1'b0, weight_shifted[31:2], weight_shifted[1] | weight_shifted[0]};

  assign weight_any = weight[0] | weight[1] | weight[2] | (s_zero ? 32'd0 : weight[3]);

  always_comb begin
    weight_scale_zeros = 5'd31;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (weight_any[bit_index]) begin
        weight_scale_zeros = 5'(31 - bit_index);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_scale <= '0;
    end else if (busy && step == 7'd7) begin
      weight_scale <= weight_scale_zeros;
    end
  end

  // DIVIDER
  logic        divider_load;
  logic        divider_step;
  logic [31:0] divider_remainder;
  logic [31:0] divider_divisor;
  logic [31:0] quotient_next;
  logic [31:0] weight_sum;
  logic [4:0]  weight_zeros;
  logic [4:0]  weight_shift;
  logic [31:0] weight_normalized;

  always_comb begin
    weight_zeros = 5'd31;
    for (int bit_index = 1; bit_index < 32; bit_index++) begin
      if (weight_sum[bit_index]) begin
        weight_zeros = 5'(31 - bit_index);
      end
    end
  end

  // The second and third loads and every step are decoded a cycle ahead to keep
  // the step counter out of the divider's operand multiplexers.
  logic       load_speed;
  logic       load_weight;
  logic [6:0] divider_next;

  assign divider_next = start ? 7'd1 : step + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_speed <= 1'b0;
      load_weight <= 1'b0;
      divider_step <= 1'b0;
    end else begin
      load_speed <= busy && divider_next == 7'd13;
      load_weight <= busy && divider_next == 7'd45;
      divider_step <= (start || busy)
                   && ((divider_next >= 7'd1 && divider_next <= 7'd12)
                    || (divider_next >= 7'd14 && divider_next <= 7'd29)
                    || (divider_next >= 7'd46 && divider_next <= 7'd61));
    end
  end

  always_comb begin
    divider_load = start || load_speed || load_weight;
    divider_remainder = {8'd0, traj_s};
    divider_divisor = {8'd0, traj_length};
    if (load_speed) begin
      divider_remainder = {10'd0, speed, 6'd0};
      divider_divisor = {8'd0, length_normalized};
    end
    if (load_weight) begin
      divider_remainder = 32'h4000_0000;
      divider_divisor = weight_normalized;
    end
  end

  lmc_interpolator_divider u_divider (
    .clk            (divider_clk),
    .rst_n          (rst_n),
    .load           (divider_load),
    .remainder_init (divider_remainder),
    .divisor_init   (divider_divisor),
    .step           (divider_step),
    .quotient_next  (quotient_next)
  );

  // WEIGHT SUM
  logic [3:0][30:0] weighted_basis;
  logic [31:0]      weight_partial_sum;
  logic [31:0]      weight_partial_carry;
  logic [31:0]      weight_total;

  always_comb begin
    logic [31:0] first_sum;
    logic [31:0] first_carry;
    first_sum = 32'(weighted_basis[0]) ^ 32'(weighted_basis[1]) ^ 32'(weighted_basis[2]);
    first_carry = ((32'(weighted_basis[0]) & 32'(weighted_basis[1]))
                 | (32'(weighted_basis[0]) & 32'(weighted_basis[2]))
                 | (32'(weighted_basis[1]) & 32'(weighted_basis[2]))) << 1;
    weight_partial_sum = first_sum ^ first_carry ^ 32'(weighted_basis[3]);
    weight_partial_carry = ((first_sum & first_carry)
                          | (first_sum & 32'(weighted_basis[3]))
                          | (first_carry & 32'(weighted_basis[3]))) << 1;
  end

  lmc_interpolator_adder #(
    .WIDTH (32)
  ) u_weight_sum (
    .a         (weight_partial_sum),
    .b         (weight_partial_carry),
    .carry_in  (1'b0),
    .sum       (weight_total),
    .carry_out ()
  );

  // DIVIDER RESULTS
  logic [23:0] u;
  logic [24:0] t;
  logic [30:0] speed_ratio;
  logic [30:0] reciprocal;
  logic [4:0]  basis_shift;
  logic [5:0]  slope_amount;             // slope chain shift, 5 minus the weight sum shift plus basis_shift

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u <= '0;
      t <= '0;
      speed_ratio <= '0;
      reciprocal <= '0;
      weight_sum <= '0;
      weight_shift <= '0;
      weight_normalized <= '0;
      slope_amount <= '0;
    end else if (busy) begin
      if (step == 7'd12) begin
        u <= length_zero ? 24'd0 : quotient_next[23:0];
      end
      if (step == 7'd13) begin
        t <= ONE - {1'b0, u};
      end
      if (step == 7'd29) begin
        speed_ratio <= length_zero ? 31'd0 : quotient_next[30:0];
      end
      if (step == 7'd43) begin
        weight_sum <= weight_total;
      end
      if (step == 7'd44) begin
        weight_shift <= weight_zeros;
        weight_normalized <= weight_sum << weight_zeros;
      end
      if (step == 7'd45) begin
        slope_amount <= 6'd5 + {1'b0, basis_shift} - {1'b0, weight_shift};
      end
      if (step == 7'd61) begin
        reciprocal <= quotient_next[31] ? 31'h7FFF_FFFF : quotient_next[30:0];
      end
    end
  end

  // OPERATION SCHEDULE
  // The operation of each step is decoded one cycle ahead and registered, so the
  // operand multiplexers see only register outputs.
  typedef struct packed {
    logic              issue;
    logic [3:0]        source_a;
    logic [3:0]        source_b;
    logic signed [4:0] constant;
    logic [1:0]        index;
    logic [2:0]        axis;
    logic              chain_start;
    logic              chain_end;
    logic [26:0]       bias;
    logic [3:0]        destination;
    logic [3:0]        mode;
  } operation_t;

  operation_t plan;
  operation_t operation;
  logic [6:0] next_step;
  logic [4:0] offset;

  assign next_step = step + 7'd1;

  always_comb begin
    plan.issue = 1'b0;
    plan.source_a = A_U;
    plan.source_b = B_U;
    plan.constant = 5'sd0;
    plan.index = 2'd0;
    plan.axis = 3'd0;
    plan.chain_start = 1'b1;
    plan.chain_end = 1'b1;
    plan.bias = '0;
    plan.destination = D_U2;
    plan.mode = M_0;
    offset = '0;

    // BASIS AND SLOPES
    case (next_step)
      7'd13: begin
        plan.issue = 1'b1;
        plan.mode = M_24;
      end
      7'd14: begin
        plan.issue = 1'b1;
        plan.source_a = A_T;
        plan.source_b = B_T;
        plan.destination = D_T2;
        plan.mode = M_24;
      end
      7'd17: begin
        plan.issue = 1'b1;
        plan.source_a = A_U2;
        plan.destination = D_U3;
        plan.mode = M_24;
      end
      7'd18: begin
        plan.issue = 1'b1;
        plan.source_a = A_T2;
        plan.source_b = B_T;
        plan.destination = D_T3;
        plan.mode = M_24;
      end
      7'd19: begin
        plan.issue = 1'b1;
        plan.source_b = B_CONSTANT;
        plan.constant = -5'sd12;
        plan.chain_end = 1'b0;
      end
      7'd20: begin
        plan.issue = 1'b1;
        plan.source_a = A_U2;
        plan.source_b = B_CONSTANT;
        plan.constant = 5'sd9;
        plan.chain_start = 1'b0;
        plan.destination = D_SLOPE;
        plan.index = 2'd1;
      end
      7'd21: begin
        plan.issue = 1'b1;
        plan.source_a = A_U2;
        plan.source_b = B_CONSTANT;
        plan.constant = 5'sd3;
        plan.destination = D_SLOPE;
        plan.index = 2'd3;
      end
      7'd22: begin
        plan.issue = 1'b1;
        plan.source_b = B_CONSTANT;
        plan.constant = 5'sd12;
        plan.chain_end = 1'b0;
      end
      7'd23: begin
        plan.issue = 1'b1;
        plan.source_a = A_U2;
        plan.source_b = B_CONSTANT;
        plan.constant = -5'sd12;
        plan.chain_start = 1'b0;
        plan.chain_end = 1'b0;
      end
      7'd24: begin
        plan.issue = 1'b1;
        plan.source_a = A_T2;
        plan.source_b = B_CONSTANT;
        plan.constant = 5'sd3;
        plan.chain_start = 1'b0;
        plan.destination = D_SLOPE;
        plan.index = 2'd2;
      end
      7'd25: begin
        plan.issue = 1'b1;
        plan.source_a = A_T2;
        plan.source_b = B_CONSTANT;
        plan.constant = -5'sd3;
        plan.destination = D_SLOPE;
        plan.index = 2'd0;
      end
      7'd26: begin
        plan.issue = 1'b1;
        plan.source_a = A_U2;
        plan.source_b = B_CONSTANT;
        plan.constant = -5'sd6;
        plan.bias = 27'(ONE) << 2;
        plan.chain_end = 1'b0;
      end
      7'd27: begin
        plan.issue = 1'b1;
        plan.source_a = A_U3;
        plan.source_b = B_CONSTANT;
        plan.constant = 5'sd3;
        plan.chain_start = 1'b0;
        plan.destination = D_B1;
      end
      7'd28: begin
        plan.issue = 1'b1;
        plan.source_a = A_T3;
        plan.source_b = B_CONSTANT;
        plan.constant = -5'sd1;
        plan.bias = 27'(ONE) << 1;
        plan.chain_end = 1'b0;
      end
      7'd29: begin
        plan.issue = 1'b1;
        plan.source_a = A_U2;
        plan.source_b = B_CONSTANT;
        plan.constant = 5'sd6;
        plan.chain_start = 1'b0;
        plan.chain_end = 1'b0;
      end
      7'd30: begin
        plan.issue = 1'b1;
        plan.source_a = A_U3;
        plan.source_b = B_CONSTANT;
        plan.constant = -5'sd4;
        plan.chain_start = 1'b0;
        plan.destination = D_B2;
      end

      // WEIGHTED BASIS
      // The exact sum of the four weighted basis products sets the shift of each.
      7'd31, 7'd32, 7'd33, 7'd34: begin
        plan.issue = 1'b1;
        plan.source_a = A_WEIGHT;
        plan.source_b = B_BASIS;
        plan.destination = D_BSHIFT;
        plan.chain_start = next_step == 7'd31;
        plan.chain_end = next_step == 7'd34;
        case (next_step)
          7'd31: plan.index = 2'd0;
          7'd32: plan.index = 2'd3;
          7'd33: plan.index = 2'd1;
          default: plan.index = 2'd2;
        endcase
      end
      7'd36, 7'd37, 7'd38, 7'd39: begin
        plan.issue = 1'b1;
        plan.source_a = A_WEIGHT;
        plan.source_b = B_BASIS;
        plan.destination = D_WBASIS;
        plan.mode = M_BASIS;
        plan.index = 2'(next_step - 7'd36);
      end
      7'd35, 7'd40, 7'd41, 7'd42: begin
        plan.issue = 1'b1;
        plan.source_a = A_WEIGHT;
        plan.source_b = B_SLOPE;
        plan.destination = D_WSLOPE;
        plan.mode = M_27;
        case (next_step)
          7'd35: plan.index = 2'd0;
          7'd40: plan.index = 2'd1;
          7'd41: plan.index = 2'd2;
          default: plan.index = 2'd3;
        endcase
      end

      // SCALE AND POSITIONS
      7'd67: begin
        plan.issue = 1'b1;
        plan.source_a = A_RATIO;
        plan.source_b = B_RECIP;
        plan.destination = D_SCALE;
        plan.mode = M_31;
      end
      7'd68, 7'd69, 7'd70, 7'd71, 7'd72, 7'd73: begin
        plan.issue = 1'b1;
        plan.source_a = A_AXIS;
        plan.source_b = B_RECIP;
        plan.destination = D_POS;
        plan.mode = M_30;
        plan.axis = 3'(next_step - 7'd68);
      end
      7'd106: begin
        plan.issue = 1'b1;
        plan.source_a = A_AXIS;
        plan.source_b = B_SCALE;
        plan.destination = D_FINAL;
        plan.mode = M_VELOCITY;
        plan.axis = 3'd5;
      end
      default: ;
    endcase

    // NUMERATOR CHAINS
    if (next_step >= 7'd43 && next_step <= 7'd66) begin
      offset = 5'(next_step - 7'd43);
      plan.issue = 1'b1;
      plan.source_a = A_POINT;
      plan.source_b = B_WBASIS;
      plan.index = offset[1:0];
      plan.axis = offset[4:2];
      plan.chain_start = offset[1:0] == 2'd0;
      plan.chain_end = offset[1:0] == 2'd3;
      plan.destination = D_AXIS;
      plan.mode = M_WEIGHT;
    end

    // SLOPE CHAINS AND VELOCITIES
    // Axis a's chain of four is followed by the velocity product of axis a - 1.
    if (next_step >= 7'd74 && next_step <= 7'd77) begin
      offset = 5'(next_step - 7'd74);
      plan.issue = 1'b1;
      plan.source_a = A_OFFSET;
      plan.source_b = B_WSLOPE;
      plan.index = offset[1:0];
      plan.chain_start = offset[1:0] == 2'd0;
      plan.chain_end = offset[1:0] == 2'd3;
      plan.destination = D_AXIS;
      plan.mode = M_SLOPE;
    end
    for (int chain = 1; chain < AXES; chain++) begin
      if (next_step >= 7'(73 + 5 * chain) && next_step <= 7'(76 + 5 * chain)) begin
        offset = 5'(next_step - 7'(73 + 5 * chain));
        plan.issue = 1'b1;
        plan.source_a = A_OFFSET;
        plan.source_b = B_WSLOPE;
        plan.index = offset[1:0];
        plan.axis = 3'(chain);
        plan.chain_start = offset[1:0] == 2'd0;
        plan.chain_end = offset[1:0] == 2'd3;
        plan.destination = D_AXIS;
        plan.mode = M_SLOPE;
      end
      if (next_step == 7'(77 + 5 * chain)) begin
        plan.issue = 1'b1;
        plan.source_a = A_AXIS;
        plan.source_b = B_SCALE;
        plan.axis = 3'(chain - 1);
        plan.destination = D_AXIS;
        plan.mode = M_VELOCITY;
      end
    end

    if (!busy) begin
      plan.issue = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operation <= '0;
    end else begin
      operation <= plan;
    end
  end


  // OPERAND SELECT
  logic [3:0][27:0]           slope;
  logic [26:0]                basis_one;
  logic [26:0]                basis_two;
  logic [24:0]                u2;
  logic [24:0]                t2;
  logic [24:0]                u3;
  logic [24:0]                t3;
  logic [3:0][31:0]           weighted_slope;
  logic [30:0]                scale;
  logic [AXES-1:0][31:0]      axis_value;     // numerator, then slope, then velocity
  logic [AXES-1:0][31:0]      position;
  logic [31:0]                point_value;
  logic [31:0]                point_position;
  logic [32:0]                point_offset;
  logic [31:0]                point_offset_saturated;
  logic [31:0]                basis_value;
  logic [31:0]                operand_a;
  logic [31:0]                operand_b;

  // The coordinate and position are selected a cycle ahead from the plan, so the
  // offset adder starts from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_value <= '0;
      point_position <= '0;
    end else begin
      point_value <= coordinate[plan.index][plan.axis];
      point_position <= position[plan.axis];
    end
  end

  lmc_interpolator_adder #(
    .WIDTH (33)
  ) u_offset (
    .a         ({point_value[31], point_value}),
    .b         (~{point_position[31], point_position}),
    .carry_in  (1'b1),
    .sum       (point_offset),
    .carry_out ()
  );

  always_comb begin
    point_offset_saturated = point_offset[31:0];
    if (point_offset[32] != point_offset[31]) begin
      point_offset_saturated = point_offset[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    end
  end

  always_comb begin
    case (operation.index)
      2'd0: basis_value = 32'(t3);
      2'd1: basis_value = 32'(basis_one);
      2'd2: basis_value = 32'(basis_two);
      default: basis_value = 32'(u3);
    endcase
  end

  always_comb begin
    case (operation.source_a)
      A_U:      operand_a = 32'(u);
      A_T:      operand_a = 32'(t);
      A_U2:     operand_a = 32'(u2);
      A_T2:     operand_a = 32'(t2);
      A_U3:     operand_a = 32'(u3);
      A_T3:     operand_a = 32'(t3);
      A_WEIGHT: operand_a = weight[operation.index];
      A_POINT:  operand_a = point_value;
      A_OFFSET: operand_a = point_offset_saturated;
      A_AXIS:   operand_a = axis_value[operation.axis];
      default:  operand_a = 32'(speed_ratio);
    endcase
  end

  always_comb begin
    case (operation.source_b)
      B_U:        operand_b = 32'(u);
      B_T:        operand_b = 32'(t);
      B_CONSTANT: operand_b = 32'(operation.constant);
      B_BASIS:    operand_b = basis_value;
      B_SLOPE:    operand_b = 32'(signed'(slope[operation.index]));
      B_WBASIS:   operand_b = 32'(weighted_basis[operation.index]);
      B_WSLOPE:   operand_b = weighted_slope[operation.index];
      B_RECIP:    operand_b = 32'(reciprocal);
      default:    operand_b = 32'(scale);
    endcase
  end

  // ISSUE REGISTERS
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic        issue_start;
  logic [26:0] issue_bias;

  typedef struct packed {
    logic       write;
    logic [3:0] destination;
    logic [3:0] mode;
    logic [1:0] index;
    logic [2:0] axis;
  } result_tag_t;

  result_tag_t issue_tag;
  result_tag_t product_tag;

  // The sum stage gets its shift and write enables already decoded.
  logic [5:0]       product_amount;
  logic [5:0]       sum_amount;
  logic             sum_narrow;            // 24-bit velocity result
  logic [13:0]      sum_write;             // one per destination
  logic [3:0]       sum_index;
  logic [AXES-1:0]  sum_axis;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
      multiplier <= '0;
      issue_start <= 1'b0;
      issue_bias <= '0;
      issue_tag <= '0;
      product_tag <= '0;
      sum_amount <= '0;
      sum_narrow <= 1'b0;
      sum_write <= '0;
      sum_index <= '0;
      sum_axis <= '0;
    end else begin
      if (operation.issue) begin
        multiplicand <= operand_a;
        multiplier <= operand_b;
        issue_start <= operation.chain_start;
        issue_bias <= operation.bias;
      end
      issue_tag.write <= operation.issue & operation.chain_end;
      issue_tag.destination <= operation.destination;
      issue_tag.mode <= operation.mode;
      issue_tag.index <= operation.index;
      issue_tag.axis <= operation.axis;
      product_tag <= issue_tag;
      sum_amount <= product_amount;
      sum_narrow <= product_tag.mode == M_VELOCITY;
      sum_write <= product_tag.write ? 14'(1) << product_tag.destination : '0;
      sum_index <= 4'(1) << product_tag.index;
      sum_axis <= AXES'(1) << product_tag.axis;
    end
  end

  // MULTIPLY-ACCUMULATE
  logic [63:0] mac_sum;

  lmc_interpolator_mac u_mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .multiplicand (multiplicand),
    .multiplier   (multiplier),
    .chain_start  (issue_start),
    .bias         (issue_bias),
    .sum          (mac_sum)
  );

  // SHIFT AND SATURATE
  logic [63:0] shifted;
  logic [31:0] result;

  always_comb begin
    case (product_tag.mode)
      M_24:       product_amount = 6'd24;
      M_27:       product_amount = 6'd27;
      M_30:       product_amount = 6'd30;
      M_31:       product_amount = 6'd31;
      M_WEIGHT:   product_amount = 6'd32 - {1'b0, weight_shift};
      M_VELOCITY: product_amount = 6'd43 - {1'b0, length_shift};
      M_BASIS:    product_amount = {1'b0, basis_shift};
      M_SLOPE:    product_amount = slope_amount;
      default:    product_amount = 6'd0;
    endcase
  end

  assign shifted = 64'($signed(mac_sum) >>> sum_amount);

  always_comb begin
    if (sum_narrow) begin
      result = {{8{shifted[23]}}, shifted[23:0]};
      if (shifted[63:23] != {41{shifted[63]}}) begin
        result = shifted[63] ? 32'hFF80_0000 : 32'h007F_FFFF;
      end
    end else begin
      result = shifted[31:0];
      if (shifted[63:31] != {33{shifted[63]}}) begin
        result = shifted[63] ? 32'h8000_0000 : 32'h7FFF_FFFF;
      end
    end
  end

  // WEIGHTED BASIS SHIFT
  // The chain sum is below 2^58, and its bits above 30 give the shift that leaves 31 bits.
  logic [4:0] basis_length;

  always_comb begin
    basis_length = 5'd0;
    for (int bit_index = 31; bit_index < 58; bit_index++) begin
      if (mac_sum[bit_index]) begin
        basis_length = 5'(bit_index - 30);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      basis_shift <= '0;
    end else if (sum_write[D_BSHIFT]) begin
      basis_shift <= basis_length;
    end
  end

  // RESULT WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u2 <= '0;
      t2 <= '0;
      u3 <= '0;
      t3 <= '0;
      basis_one <= '0;
      basis_two <= '0;
      slope <= '0;
      weighted_basis <= '0;
      weighted_slope <= '0;
      scale <= '0;
      axis_value <= '0;
      position <= '0;
    end else begin
      if (sum_write[D_U2]) begin
        u2 <= result[24:0];
      end
      if (sum_write[D_T2]) begin
        t2 <= result[24:0];
      end
      if (sum_write[D_U3]) begin
        u3 <= result[24:0];
      end
      if (sum_write[D_T3]) begin
        t3 <= result[24:0];
      end
      if (sum_write[D_B1]) begin
        basis_one <= result[26:0];
      end
      if (sum_write[D_B2]) begin
        basis_two <= result[26:0];
      end
      if (sum_write[D_SCALE]) begin
        scale <= result[30:0];
      end
      for (int i = 0; i < 4; i++) begin
        if (sum_write[D_SLOPE] && sum_index[i]) begin
          slope[i] <= result[27:0];
        end
        if (sum_write[D_WBASIS] && sum_index[i]) begin
          weighted_basis[i] <= result[30:0];
        end
        if (sum_write[D_WSLOPE] && sum_index[i]) begin
          weighted_slope[i] <= result;
        end
      end
      for (int a = 0; a < AXES; a++) begin
        if (sum_write[D_AXIS] && sum_axis[a]) begin
          axis_value[a] <= result;
        end
        if (sum_write[D_POS] && sum_axis[a]) begin
          position[a] <= result;
        end
      end
    end
  end

  // SETPOINT OUTPUTS
  logic final_write;

  assign final_write = sum_write[D_FINAL];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setpoint_valid <= 1'b0;
      setpoint_pos <= '0;
      setpoint_vel <= '0;
    end else begin
      setpoint_valid <= final_write || hold_start;
      if (final_write) begin
        setpoint_pos <= position;
        for (int a = 0; a < AXES - 1; a++) begin
          setpoint_vel[24*a +: 24] <= axis_value[a][23:0];
        end
        setpoint_vel[24*(AXES-1) +: 24] <= result[23:0];
      end
    end
  end

  // DEADLINE
  logic       deadline_armed;
  logic [7:0] deadline_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deadline_armed <= 1'b0;
      deadline_count <= '0;
      evt_setpoint_overrun <= 1'b0;
    end else if (bist_mode) begin
      deadline_armed <= 1'b0;
      evt_setpoint_overrun <= 1'b0;
    end else if (setpoint_tick) begin
      deadline_armed <= cfg_setpoint_deadline != 8'd0;
      deadline_count <= cfg_setpoint_deadline;
      evt_setpoint_overrun <= cfg_setpoint_deadline == 8'd0;
    end else if (deadline_armed) begin
      evt_setpoint_overrun <= !setpoint_valid && deadline_count == 8'd1;
      deadline_armed <= !setpoint_valid && deadline_count != 8'd1;
      deadline_count <= deadline_count - 8'd1;
    end else begin
      evt_setpoint_overrun <= 1'b0;
    end
  end

  // A new trajectory must not arrive while one is computed.
  assert property (@(posedge clk) disable iff (!rst_n) !(traj_valid && busy));

endmodule
