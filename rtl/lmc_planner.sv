// Feedrate planner: backward pass over the junction speeds and the per-tick forward pass.
module lmc_planner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  // CONFIGURATION
  input  logic        cfg_motion_en,
  input  logic [15:0] cfg_feed,
  input  logic [15:0] cfg_accel,
  input  logic [15:0] cfg_jerk,

  // POINT BUFFER
  input  logic        pt_written,
  input  logic [9:0]  pt_written_addr,
  output logic        ring_retire,
  output logic        seg_rd_en,
  output logic [9:0]  seg_rd_addr,
  input  logic        seg_rd_ready,
  input  logic        seg_rd_valid,
  input  logic [63:0] seg_rd_data,
  output logic        spd_rd_en,
  output logic [9:0]  spd_rd_addr,
  input  logic        spd_rd_valid,
  input  logic [31:0] spd_rd_data,
  output logic        spd_wr_en,
  output logic [9:0]  spd_wr_addr,
  output logic [31:0] spd_wr_data,

  // TRAJECTORY
  input  logic        setpoint_tick,
  output logic        traj_valid,
  output logic        traj_hold,
  output logic [9:0]  traj_segment,
  output logic [23:0] traj_s,
  output logic [23:0] traj_length,
  output logic [15:0] traj_speed
);

  // SEGMENT TRACKING
  logic [1:0]  points_seen;
  logic        started;
  logic        new_segment;
  logic [9:0]  newest_written;
  logic        plan_any;
  logic [9:0]  plan_newest;
  logic [9:0]  current;                 // segment executed by the forward pass
  logic        parked;

  assign started = !traj_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      points_seen <= 2'd0;
      new_segment <= 1'b0;
      newest_written <= 10'd0;
    end else if (pt_written && !bist_mode) begin
      if (points_seen != 2'd3) begin
        points_seen <= points_seen + 2'd1;
      end else begin
        new_segment <= 1'b1;
        newest_written <= pt_written_addr;
      end
    end
  end

  // PORT ARBITRATION
  // The forward pass owns both read ports whenever it asks, and the backward pass issues only in
  // cycles where the forward pass asks for neither. A backward write follows its issue by three
  // cycles, and each forward speed read follows an accepted forward segment read by three cycles,
  // so the two never meet on one address. The assertion below holds that.
  logic       fwd_seg_request;
  logic [9:0] fwd_seg_addr;
  logic       fwd_spd_request;
  logic [9:0] fwd_spd_addr;
  logic       fwd_seg_go;
  logic       fwd_spd_go;
  logic       bwd_request;
  logic       bwd_head;
  logic [9:0] bwd_issue_addr;
  logic       bwd_go;

  assign fwd_seg_go = fwd_seg_request && seg_rd_ready;
  assign fwd_spd_go = fwd_spd_request;
  assign bwd_go = bwd_request && !fwd_seg_request && !fwd_spd_request && seg_rd_ready;

  always_comb begin
    seg_rd_en = 1'b0;
    seg_rd_addr = bwd_issue_addr;
    spd_rd_en = 1'b0;
    spd_rd_addr = bwd_issue_addr;
    if (fwd_seg_request) begin
      seg_rd_en = 1'b1;
      seg_rd_addr = fwd_seg_addr;
    end else if (bwd_request) begin
      seg_rd_en = 1'b1;
      seg_rd_addr = bwd_issue_addr;
    end
    if (fwd_spd_go) begin
      spd_rd_en = 1'b1;
      spd_rd_addr = fwd_spd_addr;
    end else if (bwd_go && !bwd_head) begin
      spd_rd_en = 1'b1;
      spd_rd_addr = bwd_issue_addr;
    end
  end

  // BACKWARD PASS
  logic        bwd_active;
  logic [10:0] bwd_issue_distance;
  logic [10:0] boundary_distance;
  logic [9:0]  settled;                 // newest junction of the previous pass
  logic        settled_valid;
  logic        reached_settled;
  logic        issue_trusted;
  logic [1:0]  tag_valid;
  logic [1:0]  tag_head;
  logic [1:0]  tag_trusted;
  logic [10:0] tag_distance [2];
  logic [19:0] previous;
  logic [19:0] dv2_next;
  logic [23:0] length_next;
  logic        bwd_start;

  assign boundary_distance = {1'b0, plan_newest - current};
  assign issue_trusted = reached_settled || (settled_valid && bwd_issue_addr == settled);
  assign bwd_request = bwd_active && (bwd_head || bwd_issue_distance <= boundary_distance);
  assign bwd_head = bwd_active && (bwd_issue_distance == 11'd0);
  assign bwd_start = !bwd_active && new_segment && (!plan_any || newest_written != plan_newest)
                     && !bist_mode;

  // RECURRENCE
  // The early stop compares the stored word with previous + dv2_next without waiting for the
  // carry chain, so it is ready when the compare is and not after the select.
  logic [19:0] data_dv2;
  logic [19:0] data_vlim2;
  logic [31:0] stored;
  logic [19:0] candidate_v2;
  logic [21:0] excess;
  logic        below_limit;
  logic [19:0] new_v2;
  logic [20:0] carry_needed;
  logic [20:0] carry_formed;
  logic        stored_is_candidate;
  logic        stored_is_limit;
  logic [19:0] passing_v2;
  logic        passing_limits;
  logic        passing_below_candidate;
  logic        passing_below_vlim2;
  logic        use_passing;
  logic        stored_is_passing;
  logic        data_here;
  logic        data_is_head;
  logic        trusted;
  logic        unchanged;
  logic        behind;
  logic        at_boundary;
  logic        pass_end;

  assign data_dv2 = seg_rd_data[43:24];
  assign data_vlim2 = seg_rd_data[63:44];
  assign stored = spd_rd_data;
  assign data_here = tag_valid[1] && seg_rd_valid;
  assign data_is_head = tag_head[1];

  // one add, one compare, one select
  assign candidate_v2 = previous + dv2_next;
  assign excess = {2'b00, previous} + {2'b00, dv2_next} - {2'b00, data_vlim2};
  assign below_limit = excess[21];

  // One junction per tick: a junction is passed no faster than the length of the segment after
  // it per tick. The square comes from registers, so it runs beside the read of the next word.
  assign passing_limits = length_next[23:10] == 14'd0;
  assign passing_v2 = length_next[9:0] * length_next[9:0];
  assign passing_below_candidate = {1'b0, passing_v2} < {1'b0, previous} + {1'b0, dv2_next};
  assign passing_below_vlim2 = passing_v2 < data_vlim2;
  assign use_passing = passing_limits && passing_below_candidate && passing_below_vlim2;
  assign new_v2 = use_passing ? passing_v2 : below_limit ? candidate_v2 : data_vlim2;

  assign carry_needed = {1'b0, previous} ^ {1'b0, dv2_next} ^ stored[20:0];
  assign carry_formed = {(previous & dv2_next) | ((previous ^ dv2_next) & ~stored[19:0]), 1'b0};
  assign stored_is_candidate = carry_needed == carry_formed;
  assign stored_is_limit = stored[20:0] == {1'b0, data_vlim2};
  assign trusted = tag_trusted[1] && spd_rd_valid && stored[31:21] == 11'd0;
  assign stored_is_passing = stored[20:0] == {1'b0, passing_v2};
  assign unchanged = trusted && (use_passing ? stored_is_passing
                                 : below_limit ? stored_is_candidate : stored_is_limit);

  assign behind = tag_distance[1] > boundary_distance;
  assign at_boundary = tag_distance[1] == boundary_distance;
  assign pass_end = (data_here && !data_is_head && (behind || unchanged || at_boundary))
                    || (bwd_active && !bwd_head && bwd_issue_distance > boundary_distance
                        && tag_valid == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bwd_active <= 1'b0;
      bwd_issue_addr <= 10'd0;
      bwd_issue_distance <= 11'd0;
      settled <= 10'd0;
      settled_valid <= 1'b0;
      reached_settled <= 1'b0;
      plan_any <= 1'b0;
      plan_newest <= 10'd0;
      tag_valid <= 2'b00;
      tag_head <= 2'b00;
      tag_trusted <= 2'b00;
      tag_distance[0] <= 11'd0;
      tag_distance[1] <= 11'd0;
      previous <= 20'd0;
      dv2_next <= 20'd0;
      length_next <= 24'd0;
      spd_wr_en <= 1'b0;
      spd_wr_addr <= 10'd0;
      spd_wr_data <= 32'd0;
    end else begin
      spd_wr_en <= 1'b0;
      spd_wr_data <= bwd_start ? 32'd0 : {12'd0, new_v2};

      // pass start writes the newest junction to zero
      if (bwd_start) begin
        bwd_active <= 1'b1;
        bwd_issue_addr <= newest_written;
        bwd_issue_distance <= 11'd0;
        settled <= plan_newest;
        settled_valid <= plan_any;
        reached_settled <= 1'b0;
        plan_any <= 1'b1;
        plan_newest <= newest_written;
        previous <= 20'd0;
        spd_wr_en <= 1'b1;
        spd_wr_addr <= newest_written;
      end

      // issue
      tag_valid[0] <= bwd_go;
      tag_head[0] <= bwd_head;
      tag_trusted[0] <= issue_trusted;
      tag_distance[0] <= bwd_issue_distance;
      tag_valid[1] <= tag_valid[0];
      tag_head[1] <= tag_head[0];
      tag_trusted[1] <= tag_trusted[0];
      tag_distance[1] <= tag_distance[0];
      if (bwd_go) begin
        reached_settled <= issue_trusted;
        bwd_issue_addr <= bwd_issue_addr - 10'd1;
        bwd_issue_distance <= bwd_issue_distance + 11'd1;
      end

      // recurrence
      if (data_here) begin
        if (data_is_head) begin
          dv2_next <= data_dv2;
          length_next <= seg_rd_data[23:0];
        end else if (!behind && !unchanged) begin
          previous <= new_v2;
          dv2_next <= data_dv2;
          length_next <= seg_rd_data[23:0];
          spd_wr_en <= 1'b1;
          spd_wr_addr <= spd_wr_addr - 10'd1;
        end
      end
      if (pass_end) begin
        bwd_active <= 1'b0;
        tag_valid <= 2'b00;
      end
    end
  end

  // FORWARD PASS
  typedef enum logic [5:0] {
    F_IDLE,
    F_READ_SEGMENT,
    F_WAIT_SEGMENT,
    F_READ_SPEED,
    F_WAIT_SPEED,
    F_READ_NEXT,
    F_WAIT_NEXT,
    F_READ_AHEAD,
    F_WAIT_AHEAD,
    F_REMAIN,
    F_JUNCTION,
    F_TICKS,
    F_RAMP,
    F_ERROR,
    F_HALF,
    F_SLACK,
    F_UP,
    F_SLACK_UP,
    F_OFFSET,
    F_CHOOSE,
    F_TICKS_NEXT,
    F_RAMP_NEXT,
    F_SPEED_NEXT,
    F_PEAK,
    F_THIRD,
    F_THIRD_SUM,
    F_DISTANCE,
    F_REST,
    F_EXCESS,
    F_AHEAD_ROOT,
    F_AHEAD_GAP,
    F_AHEAD_TEST,
    F_MARGIN_SUM,
    F_MARGIN,
    F_STRONG,
    F_SPARE,
    F_DIVISOR,
    F_TIME,
    F_RATE,
    F_REACH_JERK,
    F_RAMP_TIME,
    F_TWICE,
    F_REACH_ACCEL,
    F_FITS,
    F_DOWN,
    F_FINAL_HOLD,
    F_FINAL_MARGIN,
    F_FLOOR,
    F_FINAL,
    F_REACH,
    F_CLAMP,
    F_LIMIT_SUM,
    F_LIMIT_COMPARE,
    F_LIMIT,
    F_PASS,
    F_MOVE,
    F_ADVANCE
  } forward_state_t;

  localparam logic [2:0] OP_ADD  = 3'd0;
  localparam logic [2:0] OP_SUB  = 3'd1;
  localparam logic [2:0] OP_MUL  = 3'd2;
  localparam logic [2:0] OP_DIV  = 3'd3;
  localparam logic [2:0] OP_SQRT = 3'd4;

  localparam logic [33:0] SPEED_MAX = {34{1'b1}};
  localparam logic [32:0] RAMP_MAX = {33{1'b1}};
  localparam logic [33:0] CREEP_SPEED = 34'd1 << 22;   // a quarter PU per tick
  localparam logic [7:0]  TWO_THIRDS = 8'hAA;

  forward_state_t state;
  logic [1:0]  read_wait;
  logic        arith_issued;

  // profile state
  logic [31:0] position;               // Q24.8, distance to the junction during a step
  logic [33:0] speed;                  // Q10.24
  logic [25:0] accel;                  // signed, LSB 2^-24
  logic [23:0] length;
  logic [19:0] v2_end;
  logic [23:0] next_length;
  logic        has_next;
  logic [19:0] v2_next;
  logic        relaxed;                // a positive ramp may end in the next segment

  // configuration sampled at the tick
  logic [15:0] accel_limit;
  logic [15:0] jerk;
  logic [15:0] feed;

  // step temporaries
  logic [23:0] junction_root;          // junction speed in PU/tick with 14 fraction bits
  logic        capped;                 // next segment length below the junction speed
  logic [29:0] ticks;                  // ramp time, later the braking half time, 4 fraction bits
  logic [32:0] ramp;                   // speed change of the ramp to zero acceleration
  logic        error_fits;
  logic        offset_fits;
  logic        offset_positive;
  logic [35:0] slack;
  logic [26:0] step_raw;               // accel + JERK, later accel - JERK
  logic        up_nonpositive;
  logic [25:0] up;
  logic        up_ok;
  logic        hold_ok;
  logic        holding;
  logic [25:0] choice;
  logic [33:0] next_speed;
  logic        peak_high;
  logic [35:0] peak_excess;            // peak speed, then its excess over the junction limit
  logic [31:0] distance;               // ramp distance, later the spare distance
  logic [32:0] rest;
  logic        final_negative;
  logic        land;
  logic        clamped;
  logic        passed;

  // ARITHMETIC UNIT
  logic        arith_start;
  logic [2:0]  arith_op;
  logic [5:0]  arith_iterations;
  logic [35:0] arith_high_in;
  logic [49:0] arith_low_in;
  logic [35:0] arith_operand_in;
  logic        arith_done;
  logic [35:0] arith_high;
  logic [49:0] arith_low;
  logic [24:0] arith_root;
  logic        arith_negative;

  lmc_planner_arith u_arith (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (arith_start),
    .op           (arith_op),
    .iterations   (arith_iterations),
    .load_high    (arith_high_in),
    .load_low     (arith_low_in),
    .load_operand (arith_operand_in),
    .done         (arith_done),
    .high         (arith_high),
    .low          (arith_low),
    .root         (arith_root),
    .negative     (arith_negative)
  );

  // derived values
  logic [23:0] length_safe;
  logic [9:0]  next_segment;
  logic        current_planned;
  logic        next_planned;
  logic        stop;
  logic        accel_off;
  logic [35:0] accel_wide;
  logic [23:0] size;                   // |accel|
  logic [35:0] choice_wide;
  logic [35:0] step_wide;
  logic [35:0] rest_wide;
  logic [25:0] accel_top;
  logic [25:0] accel_bottom;
  logic [33:0] junction_speed;
  logic [33:0] limit;
  logic [17:0] move;
  logic [15:0] exact_bound;
  logic        result_zero;
  logic        result_above_top;
  logic        result_below_bottom;
  logic        result_fits_bound;
  logic        result_fits_jerk;
  logic        rate_in_jerk_regime;
  logic [35:0] reach;

  assign length_safe = (length == 24'd0) ? 24'd1 : length;
  assign next_segment = current + 10'd1;
  assign current_planned = plan_any && ((plan_newest - current) != 10'h3FF);
  assign next_planned = plan_any && (current != plan_newest);
  assign stop = !has_next || v2_end == 20'd0;
  assign accel_off = jerk == 16'd0 || accel_limit == 16'd0;
  assign accel_wide = {{10{accel[25]}}, accel};
  assign size = accel[25] ? 24'(-accel) : accel[23:0];
  assign choice_wide = {{10{choice[25]}}, choice};
  assign step_wide = {{9{step_raw[26]}}, step_raw};
  assign rest_wide = {{3{rest[32]}}, rest};
  assign accel_top = {2'b00, accel_limit, 8'd0};
  assign accel_bottom = {~accel_top[25:8] + 18'd1, 8'd0};
  assign junction_speed = {junction_root, 10'd0};
  assign limit = stop ? CREEP_SPEED : capped ? {next_length[9:0], 24'd0} : junction_speed;
  assign move = next_speed[33:16];

  // small compares on the last sum, for the exact landing on the feed and the acceleration caps
  assign exact_bound = (accel_limit[15:8] == 8'd0 && {accel_limit[7:0], 8'd0} < jerk)
                       ? {accel_limit[7:0], 8'd0} : jerk;
  assign result_zero = arith_high == 36'd0;
  assign result_fits_bound = arith_high[35] ? (arith_high[35:16] == {20{1'b1}} && ~arith_high[15:0] < exact_bound)
                                            : (arith_high[35:16] == 20'd0 && arith_high[15:0] <= exact_bound);
  assign result_fits_jerk = arith_high[35] ? (arith_high[35:16] == {20{1'b1}} && ~arith_high[15:0] < jerk)
                                           : (arith_high[35:16] == 20'd0 && arith_high[15:0] <= jerk);
  assign result_above_top = !arith_high[26] && arith_high[25:0] > accel_top;
  assign result_below_bottom = arith_high[26] && ~arith_high[25:0] >= accel_top;

  // J x braking half time against ACCEL, both with 4 fraction bits
  assign rate_in_jerk_regime = arith_high[35:12] == 24'd0
                               && {arith_high[11:0], arith_low[31:16]} <= {accel_limit, 12'd0};

  // speed change that the allowed braking time reaches, saturated above any excess
  assign reach = (arith_high[35:15] != 21'd0) ? {1'b0, {35{1'b1}}} : {1'b0, arith_high[14:0], arith_low[31:12]};

  always_comb begin
    fwd_seg_request = 1'b0;
    fwd_seg_addr = current;
    fwd_spd_request = 1'b0;
    fwd_spd_addr = current;
    case (state)
      F_READ_SEGMENT: fwd_seg_request = 1'b1;
      F_READ_SPEED: fwd_spd_request = 1'b1;
      F_READ_NEXT: begin
        fwd_seg_request = 1'b1;
        fwd_seg_addr = next_segment;
      end
      F_READ_AHEAD: begin
        fwd_spd_request = 1'b1;
        fwd_spd_addr = next_segment;
      end
      default: ;
    endcase
  end

  // ARITHMETIC REQUESTS
  logic arith_state;

  always_comb begin
    arith_state = 1'b1;
    arith_op = OP_SUB;
    arith_iterations = 6'd1;
    arith_high_in = 36'd0;
    arith_operand_in = 36'd0;
    arith_low_in = arith_low;
    case (state)
      F_REMAIN: begin
        arith_high_in = {4'd0, length_safe, 8'd0};
        arith_operand_in = {4'd0, position};
      end
      F_JUNCTION: begin
        arith_op = OP_SQRT;
        arith_iterations = 6'd24;
        arith_high_in = {34'd0, v2_end[19:18]};
        arith_low_in = {v2_end, 30'd0};
      end

      // ramp of the present acceleration
      F_TICKS: begin
        // The 28-bit dividend sits one bit down, so the partial remainder starts at zero.
        arith_op = OP_DIV;
        arith_iterations = 6'd29;
        arith_low_in = {1'b0, size, 25'd0};
        arith_operand_in = {20'd0, jerk};
      end
      F_RAMP: begin
        arith_op = OP_MUL;
        arith_iterations = 6'd24;
        arith_low_in = {26'd0, size};
        arith_operand_in = {6'd0, ticks};
      end

      // feed tracker
      F_ERROR: begin
        arith_high_in = {2'd0, feed, 18'd0};
        arith_operand_in = {2'd0, speed};
      end
      F_HALF: begin
        arith_high_in = arith_high;
        arith_operand_in = {{11{accel[25]}}, accel[25:1]};
      end
      F_SLACK: begin
        arith_op = accel[25] ? OP_ADD : OP_SUB;
        arith_high_in = arith_high;
        arith_operand_in = {3'd0, ramp};
      end
      F_UP: begin
        arith_op = OP_ADD;
        arith_high_in = accel_wide;
        arith_operand_in = {20'd0, jerk};
      end
      F_SLACK_UP: begin
        arith_high_in = slack;
        if (!accel[25]) begin
          arith_operand_in = step_wide;
        end else if (up_nonpositive) begin
          arith_operand_in = {12'd0, size};
        end else begin
          arith_operand_in = {20'd0, jerk};
        end
      end
      F_OFFSET: begin
        arith_high_in = choice_wide;
        arith_operand_in = accel_wide;
      end

      // candidate after this tick
      F_TICKS_NEXT: begin
        if (!accel[25]) begin
          arith_op = OP_ADD;
          arith_high_in = {6'd0, ticks};
          arith_operand_in = 36'd16;
        end else if (up_nonpositive) begin
          arith_high_in = {6'd0, ticks};
          arith_operand_in = 36'd16;
        end else begin
          arith_high_in = 36'd16;
          arith_operand_in = {6'd0, ticks};
        end
      end
      F_RAMP_NEXT: begin
        arith_op = OP_ADD;
        arith_high_in = {3'd0, ramp};
        arith_operand_in = step_wide;
      end
      F_SPEED_NEXT, F_FINAL: begin
        arith_op = OP_ADD;
        arith_high_in = {2'd0, speed};
        arith_operand_in = choice_wide;
      end
      F_PEAK: begin
        arith_op = OP_ADD;
        arith_high_in = {2'd0, next_speed};
        arith_operand_in = {3'd0, ramp};
      end
      F_THIRD: begin
        arith_op = OP_MUL;
        arith_iterations = 6'd8;
        arith_low_in = {42'd0, TWO_THIRDS};
        arith_operand_in = {3'd0, ramp};
      end
      F_THIRD_SUM: begin
        arith_op = OP_ADD;
        arith_high_in = arith_high;
        arith_operand_in = {2'd0, next_speed};
      end
      F_DISTANCE: begin
        arith_op = OP_MUL;
        arith_iterations = 6'd29;
        arith_low_in = {21'd0, ticks[28:0]};
        arith_operand_in = arith_high;
      end
      F_REST: begin
        arith_high_in = {4'd0, position};
        arith_operand_in = {18'd0, next_speed[33:16]};
      end
      F_EXCESS: begin
        arith_high_in = peak_excess;
        arith_operand_in = {2'd0, limit};
      end

      // junction limit met after the ramp
      F_AHEAD_ROOT: begin
        arith_op = OP_SQRT;
        arith_iterations = 6'd24;
        arith_high_in = {34'd0, v2_next[19:18]};
        arith_low_in = {v2_next, 30'd0};
      end
      F_AHEAD_GAP: begin
        arith_high_in = {2'd0, arith_root[23:0], 10'd0};
        arith_operand_in = {2'd0, limit};
      end
      F_AHEAD_TEST: begin
        arith_high_in = arith_high;
        arith_operand_in = peak_excess;
      end
      F_MARGIN_SUM: begin
        arith_op = OP_ADD;
        arith_high_in = rest_wide;
        arith_operand_in = {4'd0, next_length, 8'd0};
      end
      F_MARGIN: begin
        arith_high_in = relaxed ? arith_high : rest_wide;
        arith_operand_in = {4'd0, distance};
      end
      F_STRONG: begin
        arith_high_in = peak_excess;
        arith_operand_in = {2'd0, ramp, 1'b0};
      end
      F_SPARE: begin
        arith_op = choice[25] ? OP_ADD : OP_SUB;
        arith_high_in = rest_wide;
        arith_operand_in = {4'd0, distance};
      end
      F_DIVISOR: begin
        arith_op = OP_ADD;
        arith_high_in = peak_excess;
        arith_operand_in = {1'b0, limit, 1'b0};
      end
      F_TIME: begin
        // The half time is below 2^30 because the divisor is at least 2^22, so the division
        // starts at dividend bit 29 with the bits above it as partial remainder.
        arith_op = OP_DIV;
        arith_iterations = 6'd30;
        arith_high_in = {13'd0, distance[31:9]};
        arith_low_in = {1'b0, distance[8:0], 40'd0};
        arith_operand_in = arith_high;
      end
      F_RATE: begin
        arith_op = OP_MUL;
        arith_iterations = 6'd16;
        arith_low_in = {34'd0, jerk};
        arith_operand_in = {6'd0, ticks};
      end
      F_REACH_JERK: begin
        arith_op = OP_MUL;
        arith_iterations = 6'd28;
        arith_low_in = {22'd0, arith_high[11:0], arith_low[31:16]};
        arith_operand_in = {6'd0, ticks};
      end
      F_RAMP_TIME: begin
        arith_op = OP_DIV;
        arith_iterations = 6'd29;
        arith_low_in = {1'b0, accel_limit, 33'd0};
        arith_operand_in = {20'd0, jerk};
      end
      F_TWICE: begin
        arith_high_in = {5'd0, ticks, 1'b0};
        arith_operand_in = {8'd0, arith_low[27:0]};
      end
      F_REACH_ACCEL: begin
        arith_op = OP_MUL;
        arith_iterations = 6'd24;
        arith_low_in = {26'd0, accel_limit, 8'd0};
        arith_operand_in = arith_high;
      end
      F_FITS: begin
        arith_high_in = reach;
        arith_operand_in = peak_excess;
      end

      // brake
      F_DOWN: begin
        arith_high_in = accel_wide;
        arith_operand_in = {20'd0, jerk};
      end
      F_FINAL_HOLD: begin
        arith_high_in = {2'd0, feed, 18'd0};
        arith_operand_in = slack;
      end
      F_FINAL_MARGIN: begin
        arith_high_in = arith_high;
        arith_operand_in = {19'd0, jerk, 1'b0};
      end
      F_FLOOR: begin
        arith_high_in = arith_high;
        if (!accel[25]) begin
          arith_operand_in = {20'd0, jerk};
        end else begin
          arith_op = OP_ADD;
          arith_operand_in = step_wide;
        end
      end

      // final clamp and advance
      F_REACH, F_PASS: begin
        arith_high_in = {18'd0, move};
        arith_operand_in = {4'd0, position};
      end
      F_CLAMP: begin
        arith_high_in = {2'd0, junction_speed};
        arith_operand_in = {2'd0, next_speed};
      end
      F_LIMIT_SUM: begin
        arith_op = OP_ADD;
        arith_high_in = {4'd0, position};
        arith_operand_in = {4'd0, next_length, 8'd0};
      end
      F_LIMIT_COMPARE: begin
        arith_high_in = {18'd0, move};
        arith_operand_in = peak_excess;
      end
      F_LIMIT: begin
        arith_high_in = peak_excess;
        arith_operand_in = 36'd1;
      end
      F_MOVE: begin
        arith_op = OP_ADD;
        arith_high_in = {4'd0, length_safe, 8'd0};
        arith_operand_in = arith_high;
      end
      default: arith_state = 1'b0;
    endcase
  end

  assign arith_start = arith_state && !arith_issued;

  // STEP SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= F_IDLE;
      read_wait <= 2'd0;
      arith_issued <= 1'b0;
      traj_hold <= 1'b1;
      parked <= 1'b1;
      current <= 10'd0;
      position <= 32'd0;
      speed <= 34'd0;
      accel <= 26'd0;
      length <= 24'd0;
      v2_end <= 20'd0;
      next_length <= 24'd0;
      has_next <= 1'b0;
      v2_next <= 20'd0;
      relaxed <= 1'b0;
      accel_limit <= 16'd0;
      jerk <= 16'd0;
      feed <= 16'd0;
      junction_root <= 24'd0;
      capped <= 1'b0;
      ticks <= 30'd0;
      ramp <= 33'd0;
      error_fits <= 1'b0;
      offset_fits <= 1'b0;
      offset_positive <= 1'b0;
      slack <= 36'd0;
      step_raw <= 27'd0;
      up_nonpositive <= 1'b0;
      up <= 26'd0;
      up_ok <= 1'b0;
      hold_ok <= 1'b0;
      holding <= 1'b0;
      choice <= 26'd0;
      next_speed <= 34'd0;
      peak_high <= 1'b0;
      peak_excess <= 36'd0;
      distance <= 32'd0;
      rest <= 33'd0;
      final_negative <= 1'b0;
      land <= 1'b0;
      clamped <= 1'b0;
      passed <= 1'b0;
      ring_retire <= 1'b0;
    end else begin
      ring_retire <= 1'b0;
      if (arith_start) begin
        arith_issued <= 1'b1;
      end
      if (arith_done) begin
        arith_issued <= 1'b0;
      end

      // first segment
      if (!started && pt_written && points_seen == 2'd3 && !bist_mode) begin
        traj_hold <= 1'b0;
        parked <= 1'b1;
        current <= pt_written_addr;
      end

      case (state)
        F_IDLE: begin
          if (setpoint_tick && started && !bist_mode) begin
            accel_limit <= cfg_accel;
            jerk <= cfg_jerk;
            feed <= cfg_motion_en ? cfg_feed : 16'd0;
            land <= 1'b0;
            clamped <= 1'b0;
            passed <= 1'b0;
            holding <= 1'b0;
            if (!parked) begin
              state <= F_READ_SEGMENT;
            end else if (current_planned) begin
              parked <= 1'b0;
              position <= 32'd0;
              speed <= 34'd0;
              accel <= 26'd0;
              state <= F_READ_SEGMENT;
            end
          end
        end

        // READS
        F_READ_SEGMENT: begin
          if (fwd_seg_go) begin
            state <= F_WAIT_SEGMENT;
            read_wait <= 2'd1;
          end
        end
        F_WAIT_SEGMENT: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            length <= seg_rd_data[23:0];
            state <= F_READ_SPEED;
          end
        end
        F_READ_SPEED: begin
          if (fwd_spd_go) begin
            state <= F_WAIT_SPEED;
            read_wait <= 2'd1;
          end
        end
        F_WAIT_SPEED: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            v2_end <= spd_rd_data[19:0];
            has_next <= next_planned;
            relaxed <= 1'b0;
            state <= next_planned ? F_READ_NEXT : F_REMAIN;
          end
        end
        F_READ_NEXT: begin
          if (fwd_seg_go) begin
            state <= F_WAIT_NEXT;
            read_wait <= 2'd1;
          end
        end
        F_WAIT_NEXT: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            next_length <= seg_rd_data[23:0];
            state <= F_READ_AHEAD;
          end
        end
        F_READ_AHEAD: begin
          if (fwd_spd_go) begin
            state <= F_WAIT_AHEAD;
            read_wait <= 2'd1;
          end
        end
        F_WAIT_AHEAD: begin
          read_wait <= read_wait - 2'd1;
          if (read_wait == 2'd0) begin
            v2_next <= spd_rd_data[19:0];
            relaxed <= v2_end != 20'd0 && spd_rd_data[19:0] >= v2_end;
            state <= F_REMAIN;
          end
        end

        // JUNCTION LIMIT
        F_REMAIN: begin
          if (arith_done) begin
            position <= arith_high[31:0];
            if (!stop) begin
              state <= F_JUNCTION;
            end else if (accel_off) begin
              choice <= 26'd0;
              state <= F_FINAL;
            end else begin
              state <= F_TICKS;
            end
          end
        end
        F_JUNCTION: begin
          if (arith_done) begin
            junction_root <= arith_root[23:0];
            capped <= next_length[23:10] == 14'd0 && {next_length[9:0], 14'd0} < arith_root[23:0];
            if (accel_off) begin
              choice <= 26'd0;
              state <= F_FINAL;
            end else begin
              state <= F_TICKS;
            end
          end
        end

        // RAMP OF THE PRESENT ACCELERATION
        F_TICKS: begin
          // the ramp time is rounded up, so the estimated final speed of a ramp is never far below
          // the true one
          if (arith_done) begin
            ticks <= {2'd0, arith_low[27:0]} + {29'd0, arith_high[35:1] != 35'd0};
            state <= F_RAMP;
          end
        end
        F_RAMP: begin
          if (arith_done) begin
            ramp <= (arith_high[35:14] != 22'd0) ? RAMP_MAX : {arith_high[13:0], arith_low[31:13]};
            state <= F_ERROR;
          end
        end

        // FEED TRACKER
        F_ERROR: begin
          if (arith_done) begin
            // the choice holds the feed error until the candidates are known
            choice <= arith_high[25:0];
            error_fits <= result_fits_bound;
            state <= F_HALF;
          end
        end
        F_HALF: begin
          if (arith_done) begin
            state <= F_SLACK;
          end
        end
        F_SLACK: begin
          if (arith_done) begin
            slack <= arith_high;
            hold_ok <= !arith_negative;
            state <= F_UP;
          end
        end
        F_UP: begin
          if (arith_done) begin
            step_raw <= arith_high[26:0];
            up <= result_above_top ? accel_top : arith_high[25:0];
            up_nonpositive <= arith_high[26] || result_zero;
            state <= F_SLACK_UP;
          end
        end
        F_SLACK_UP: begin
          if (arith_done) begin
            up_ok <= !arith_negative;
            offset_fits <= 1'b0;
            state <= error_fits ? F_OFFSET : F_CHOOSE;
          end
        end
        F_OFFSET: begin
          if (arith_done) begin
            offset_fits <= result_fits_jerk;
            offset_positive <= !arith_negative && !result_zero;
            state <= F_CHOOSE;
          end
        end
        F_CHOOSE: begin
          if (up_ok) begin
            choice <= up;
            state <= F_TICKS_NEXT;
          end else if (error_fits && offset_fits && (offset_positive || !hold_ok)) begin
            ticks <= 30'd0;
            ramp <= 33'd0;
            state <= F_SPEED_NEXT;
          end else if (hold_ok) begin
            choice <= accel;
            holding <= 1'b1;
            state <= F_SPEED_NEXT;
          end else begin
            state <= F_DOWN;
          end
        end

        // JUNCTION ENVELOPE
        F_TICKS_NEXT: begin
          if (arith_done) begin
            ticks <= arith_high[29:0];
            state <= F_RAMP_NEXT;
          end
        end
        F_RAMP_NEXT: begin
          if (arith_done) begin
            if (arith_negative) begin
              ramp <= 33'd0;
            end else if (arith_high[35:33] != 3'd0) begin
              ramp <= RAMP_MAX;
            end else begin
              ramp <= arith_high[32:0];
            end
            state <= F_SPEED_NEXT;
          end
        end
        F_SPEED_NEXT: begin
          if (arith_done) begin
            if (arith_negative) begin
              next_speed <= 34'd0;
            end else if (arith_high[34]) begin
              next_speed <= SPEED_MAX;
            end else begin
              next_speed <= arith_high[33:0];
            end
            state <= F_PEAK;
          end
        end
        F_PEAK: begin
          if (arith_done) begin
            peak_excess <= arith_high;
            peak_high <= arith_high[35:34] != 2'd0;
            state <= F_THIRD;
          end
        end
        F_THIRD: begin
          if (arith_done) begin
            state <= F_THIRD_SUM;
          end
        end
        F_THIRD_SUM: begin
          if (arith_done) begin
            state <= F_DISTANCE;
          end
        end
        F_DISTANCE: begin
          if (arith_done) begin
            distance <= (arith_high[35:23] != 13'd0) ? {32{1'b1}} : {arith_high[22:0], arith_low[31:23]};
            state <= F_REST;
          end
        end
        F_REST: begin
          if (arith_done) begin
            rest <= arith_high[32:0];
            state <= F_EXCESS;
          end
        end
        F_EXCESS: begin
          if (arith_done) begin
            peak_excess <= arith_high;
            if (arith_negative || result_zero) begin
              if (choice[25] || choice == 26'd0) begin
                state <= (holding && accel[25]) ? F_FINAL_HOLD : F_FINAL;
              end else if (relaxed) begin
                state <= F_MARGIN_SUM;
              end else begin
                state <= stop ? F_MARGIN : F_AHEAD_ROOT;
              end
            end else if (rest[32] || rest == 33'd0) begin
              state <= F_DOWN;
            end else begin
              state <= choice[25] ? F_STRONG : F_SPARE;
            end
          end
        end
        // a ramp whose peak stays within the next junction's planned speed may end beyond this one
        F_AHEAD_ROOT: begin
          if (arith_done) begin
            state <= F_AHEAD_GAP;
          end
        end
        F_AHEAD_GAP: begin
          if (arith_done) begin
            state <= F_AHEAD_TEST;
          end
        end
        F_AHEAD_TEST: begin
          if (arith_done) begin
            relaxed <= !arith_negative;
            state <= arith_negative ? F_MARGIN : F_MARGIN_SUM;
          end
        end
        F_MARGIN_SUM: begin
          if (arith_done) begin
            state <= F_MARGIN;
          end
        end
        F_MARGIN: begin
          if (arith_done) begin
            if (arith_negative) begin
              state <= F_DOWN;
            end else begin
              state <= (holding && accel[25]) ? F_FINAL_HOLD : F_FINAL;
            end
          end
        end
        F_STRONG: begin
          if (arith_done) begin
            if (arith_negative) begin
              state <= (holding && accel[25]) ? F_FINAL_HOLD : F_FINAL;
            end else begin
              state <= F_SPARE;
            end
          end
        end
        F_SPARE: begin
          if (arith_done) begin
            if (arith_negative || peak_high) begin
              state <= F_DOWN;
            end else begin
              distance <= (arith_high[35:32] != 4'd0) ? {32{1'b1}} : arith_high[31:0];
              state <= F_DIVISOR;
            end
          end
        end
        F_DIVISOR: begin
          if (arith_done) begin
            state <= F_TIME;
          end
        end
        F_TIME: begin
          if (arith_done) begin
            ticks <= arith_low[29:0];
            state <= F_RATE;
          end
        end
        F_RATE: begin
          if (arith_done) begin
            state <= rate_in_jerk_regime ? F_REACH_JERK : F_RAMP_TIME;
          end
        end
        F_REACH_JERK: begin
          if (arith_done) begin
            state <= F_FITS;
          end
        end
        F_RAMP_TIME: begin
          if (arith_done) begin
            state <= F_TWICE;
          end
        end
        F_TWICE: begin
          if (arith_done) begin
            state <= F_REACH_ACCEL;
          end
        end
        F_REACH_ACCEL: begin
          if (arith_done) begin
            state <= F_FITS;
          end
        end
        F_FITS: begin
          if (arith_done) begin
            if (arith_negative) begin
              state <= F_DOWN;
            end else begin
              state <= (holding && accel[25]) ? F_FINAL_HOLD : F_FINAL;
            end
          end
        end

        // BRAKE, unless a negative acceleration could ramp the final speed below zero
        F_DOWN: begin
          if (arith_done) begin
            step_raw <= arith_high[26:0];
            choice <= result_below_bottom ? accel_bottom : arith_high[25:0];
            holding <= 1'b0;
            state <= arith_high[26] ? F_FINAL_HOLD : F_FINAL;
          end
        end
        F_FINAL_HOLD: begin
          if (arith_done) begin
            state <= F_FINAL_MARGIN;
          end
        end
        F_FINAL_MARGIN: begin
          // The estimated final speed of a ramp is at most JERK / 8 + 1 above the true one, so a
          // margin of two JERK keeps the true one above zero.
          if (arith_done) begin
            final_negative <= arith_negative;
            if (holding) begin
              if (arith_negative) begin
                choice <= up;
              end
              state <= F_FINAL;
            end else begin
              state <= F_FLOOR;
            end
          end
        end
        F_FLOOR: begin
          if (arith_done) begin
            if (arith_negative) begin
              choice <= (accel[25] && final_negative) ? up : accel;
            end
            state <= F_FINAL;
          end
        end

        // FINAL CLAMP
        F_FINAL: begin
          if (arith_done) begin
            if (arith_negative) begin
              next_speed <= 34'd0;
            end else if (arith_high[34]) begin
              next_speed <= SPEED_MAX;
            end else begin
              next_speed <= arith_high[33:0];
            end
            state <= F_REACH;
          end
        end
        F_REACH: begin
          if (arith_done) begin
            if (arith_negative) begin
              state <= F_MOVE;
            end else if (stop) begin
              land <= 1'b1;
              passed <= 1'b1;
              next_speed <= {position[17:0], 16'd0};
              choice <= 26'd0;
              position <= 32'd0;
              state <= F_ADVANCE;
            end else begin
              state <= F_CLAMP;
            end
          end
        end
        F_CLAMP: begin
          if (arith_done) begin
            if (arith_negative) begin
              next_speed <= junction_speed;
              clamped <= 1'b1;
            end
            state <= F_LIMIT_SUM;
          end
        end
        F_LIMIT_SUM: begin
          if (arith_done) begin
            peak_excess <= arith_high;
            state <= F_LIMIT_COMPARE;
          end
        end
        F_LIMIT_COMPARE: begin
          if (arith_done) begin
            state <= arith_negative ? F_PASS : F_LIMIT;
          end
        end
        F_LIMIT: begin
          if (arith_done) begin
            next_speed <= {arith_high[17:0], 16'd0};
            clamped <= 1'b1;
            state <= F_PASS;
          end
        end

        // ADVANCE
        F_PASS: begin
          if (arith_done) begin
            if (arith_negative) begin
              state <= F_MOVE;
            end else begin
              position <= arith_high[31:0];
              passed <= 1'b1;
              state <= F_ADVANCE;
            end
          end
        end
        F_MOVE: begin
          if (arith_done) begin
            position <= arith_high[31:0];
            state <= F_ADVANCE;
          end
        end
        F_ADVANCE: begin
          speed <= land ? 34'd0 : next_speed;
          // the profile goes on from a cut speed
          accel <= (land || clamped) ? 26'd0 : choice;
          if (passed) begin
            current <= next_segment;
            ring_retire <= 1'b1;
            if (has_next) begin
              length <= next_length;
            end else begin
              parked <= 1'b1;
              length <= 24'd0;
            end
          end
          state <= F_IDLE;
        end

        default: state <= F_IDLE;
      endcase
    end
  end

  // TRAJECTORY OUTPUT
  // The state registers drive the trajectory directly. They hold the presented values from the
  // end of a step until the tick, and a parked planner keeps length, distance and speed at zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      traj_valid <= 1'b0;
    end else begin
      traj_valid <= setpoint_tick && !bist_mode;
    end
  end

  assign traj_segment = current;
  assign traj_s = position[31:8];
  assign traj_length = length;
  assign traj_speed = speed[33:18];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spd_rd_en && spd_wr_en && spd_rd_addr == spd_wr_addr));
      assert (!(setpoint_tick && state != F_IDLE));
      assert (!(arith_start && state == F_TIME) || arith_high_in[35:1] < arith_operand_in);
    end
  end

endmodule
