// Unit testbench of lmc_interpolator setpoints against the exact rational B-spline.
`timescale 1ns / 1ps

module interpolator_accuracy_tb;

  localparam int MAX_CASES = 4096;
  localparam int CASE_CYCLES = 150;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   deadline = 128;                     // setpoint deadline of the specification
  bit   late_fault;                         // a deadline of 100 cycles, which a set must miss
  int   late_seen;

  always #5 clk = ~clk;

  // DUT PORTS
  logic         setpoint_tick;
  logic         traj_valid;
  logic [9:0]   traj_segment;
  logic [23:0]  traj_s;
  logic [23:0]  traj_length;
  logic [15:0]  traj_speed;
  logic         pt_rd_en;
  logic [9:0]   pt_rd_addr;
  logic         pt_rd_valid;
  logic [255:0] pt_rd_data;
  logic         setpoint_valid;
  logic [191:0] setpoint_pos;
  logic [143:0] setpoint_vel;
  logic         evt_setpoint_overrun;

  lmc_interpolator dut (
    .clk                   (clk),
    .point_clk             (clk),
    .divider_clk           (clk),
    .rst_n                 (rst_n),
    .bist_mode             (1'b0),
    .cfg_setpoint_deadline (8'(deadline)),
    .setpoint_tick         (setpoint_tick),
    .traj_valid            (traj_valid),
    .traj_segment          (traj_segment),
    .traj_s                (traj_s),
    .traj_length           (traj_length),
    .traj_speed            (traj_speed),
    .traj_hold             (1'b0),
    .pt_rd_en              (pt_rd_en),
    .pt_rd_addr            (pt_rd_addr),
    .pt_rd_valid           (pt_rd_valid),
    .pt_rd_data            (pt_rd_data),
    .setpoint_valid        (setpoint_valid),
    .setpoint_pos          (setpoint_pos),
    .setpoint_vel          (setpoint_vel),
    .evt_setpoint_overrun  (evt_setpoint_overrun)
  );

  // POINT MEMORY
  logic [255:0] point_mem [1024];
  logic         read_pending;
  logic [9:0]   read_pending_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_pending_addr <= '0;
      pt_rd_valid <= 1'b0;
      pt_rd_data <= '0;
    end else begin
      read_pending <= pt_rd_en;
      read_pending_addr <= pt_rd_addr;
      pt_rd_valid <= read_pending;
      if (read_pending) begin
        pt_rd_data <= point_mem[read_pending_addr];
      end
    end
  end

  // CASE FILE
  // An A line is followed by one X line per axis: exact position, exact velocity and their
  // bounds, all times 256, where a velocity bound of -1 is not held.
  int     cases;
  int     groups;
  string  group_name [16];
  int     case_group [MAX_CASES];
  int     case_segment [MAX_CASES];
  int     case_s [MAX_CASES];
  int     case_length [MAX_CASES];
  int     case_speed [MAX_CASES];
  longint case_pos [MAX_CASES][6];
  longint case_vel [MAX_CASES][6];
  longint case_pos_bound [MAX_CASES][6];
  longint case_vel_bound [MAX_CASES][6];
  string  path;

  task automatic load(input string file_name);
    int           handle;
    int           number;
    int           fields;
    string        line;
    int           address;
    int           group;
    string        name;
    logic [255:0] point;
    int           axis;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    cases = 0;
    groups = 0;
    number = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      number = number + 1;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      case (line[0])
        "G": begin
          fields = $sscanf(line, "G %d %s", group, name) - 1;
          if (group != groups || group >= 16) begin
            fields = 0;
          end else begin
            group_name[group] = name;
            groups = groups + 1;
          end
        end
        "P": begin
          fields = $sscanf(line, "P %d %h", address, point) - 1;
          point_mem[address] = point;
        end
        "A": begin
          fields = $sscanf(line, "A %d %d %d %d %d", case_group[cases], case_segment[cases],
                           case_s[cases], case_length[cases], case_speed[cases]) - 4;
          if (case_group[cases] >= groups || (cases > 0 && axis != 6)) begin
            fields = 0;
          end
          cases = cases + 1;
          axis = 0;
        end
        "X": begin
          fields = $sscanf(line, "X %d %d %d %d", case_pos[cases - 1][axis],
                           case_vel[cases - 1][axis], case_pos_bound[cases - 1][axis],
                           case_vel_bound[cases - 1][axis]) - 3;
          if (cases == 0 || axis >= 6) begin
            fields = 0;
          end
          axis = axis + 1;
        end
        default: fields = 0;
      endcase
      if (fields != 1 || cases > MAX_CASES) begin
        $fatal(1, "%s:%0d: cannot parse '%s'", file_name, number, line);
      end
    end
    $fclose(handle);
    if (cases == 0 || axis != 6) begin
      $fatal(1, "%s: no case, or a case without six axes", file_name);
    end
  endtask

  // CHECKS
  int     passed;
  int     failed;
  longint worst_position [16];
  longint worst_velocity [16];
  int     group_failed [16];
  int     group_cases [16];

  task automatic check(input bit ok, input int group, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      group_failed[group] = group_failed[group] + 1;
      if (group_failed[group] <= 4) begin
        $display("FAIL %s", what);
      end
    end
  endtask

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // CASE RUN
  task automatic run_case(input int number);
    int     latency;
    bit     overrun;
    longint error;
    int     group;
    group = case_group[number];
    group_cases[group] = group_cases[group] + 1;
    setpoint_tick = 1'b1;
    @(posedge clk);
    #1;
    setpoint_tick = 1'b0;
    traj_valid = 1'b1;
    traj_segment = 10'(case_segment[number]);
    traj_s = 24'(case_s[number]);
    traj_length = 24'(case_length[number]);
    traj_speed = 16'(case_speed[number]);
    latency = 0;
    overrun = 1'b0;
    for (int cycle = 1; cycle < CASE_CYCLES; cycle++) begin
      @(posedge clk);
      #1;
      traj_valid = 1'b0;
      overrun = overrun || evt_setpoint_overrun;
      if (setpoint_valid && latency == 0) begin
        latency = cycle;
        for (int axis = 0; axis < 6; axis++) begin
          error = magnitude(longint'(signed'(setpoint_pos[32*axis +: 32])) * 256
                            - case_pos[number][axis]);
          worst_position[group] = error > worst_position[group] ? error : worst_position[group];
          check(error <= case_pos_bound[number][axis], group,
                $sformatf("segment %0d s %0d of %0d axis %0d: position %0d, exact %0.2f",
                          case_segment[number], case_s[number], case_length[number], axis,
                          signed'(setpoint_pos[32*axis +: 32]), case_pos[number][axis] / 256.0));
          if (case_vel_bound[number][axis] >= 0) begin
            error = magnitude(longint'(signed'(setpoint_vel[24*axis +: 24])) * 256
                              - case_vel[number][axis]);
            worst_velocity[group] = error > worst_velocity[group] ? error : worst_velocity[group];
            check(error <= case_vel_bound[number][axis], group,
                  $sformatf("segment %0d s %0d of %0d axis %0d: velocity %0d, exact %0.2f",
                            case_segment[number], case_s[number], case_length[number], axis,
                            signed'(setpoint_vel[24*axis +: 24]),
                            case_vel[number][axis] / 256.0));
          end
        end
      end
    end
    if (!(latency > 0 && latency <= deadline && !overrun)) begin
      late_seen = late_seen + 1;
    end
    check(late_fault || (latency > 0 && latency <= deadline && !overrun), group,
          $sformatf("segment %0d s %0d: setpoint valid %0d cycles after the tick, overrun %0d",
                    case_segment[number], case_s[number], latency, overrun));
  endtask

  // STIMULUS
  initial begin
    passed = 0;
    failed = 0;
    for (int i = 0; i < 16; i++) begin
      worst_position[i] = 0;
      worst_velocity[i] = 0;
      group_failed[i] = 0;
      group_cases[i] = 0;
    end
    for (int i = 0; i < 1024; i++) begin
      point_mem[i] = '0;
    end
    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/motion/interpolator_accuracy.txt";
    end
    load(path);
    late_fault = $test$plusargs("fault=late");
    late_seen = 0;
    if (late_fault) begin
      deadline = 100;
      cases = 20;
    end
    setpoint_tick = 1'b0;
    traj_valid = 1'b0;
    traj_segment = '0;
    traj_s = '0;
    traj_length = '0;
    traj_speed = '0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;

    for (int number = 0; number < cases; number++) begin
      run_case(number);
    end

    for (int i = 0; i < groups; i++) begin
      $display("%s: %0d setpoints, %0d checks failed, worst position error %0.2f LSB, worst velocity error %0.2f LSB",
               group_name[i], group_cases[i], group_failed[i], worst_position[i] / 256.0,
               worst_velocity[i] / 256.0);
    end
    if (!late_fault) begin
      $display("%s: %0d passed, %0d failed", path, passed, failed);
    end else if (late_seen == cases) begin
      $display("fault late: every set missed a deadline of 100 cycles: 1 passed, 0 failed");
    end else begin
      $display("fault late: %0d of %0d sets missed a deadline of 100 cycles: 0 passed, 1 failed",
               late_seen, cases);
    end
    $finish;
  end

endmodule
