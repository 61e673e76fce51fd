// Unit testbench of the lmc_planner forward pass profile against the jerk and junction rules.
`timescale 1ns / 1ps

module planner_profile_tb;

  localparam int MAX_SEGMENTS = 1000;
  localparam int TICK_PERIOD = 1000;
  localparam int WRITE_GAP = 150;          // longer than any backward pass of these paths
  localparam int LEAD_POINTS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT PORTS
  logic        cfg_motion_en;
  logic [15:0] cfg_feed;
  logic [15:0] cfg_accel;
  logic [15:0] cfg_jerk;
  logic        pt_written;
  logic [9:0]  pt_written_addr;
  logic        ring_retire;
  logic        seg_rd_en;
  logic [9:0]  seg_rd_addr;
  logic        seg_rd_ready;
  logic        seg_rd_valid;
  logic [63:0] seg_rd_data;
  logic        spd_rd_en;
  logic [9:0]  spd_rd_addr;
  logic        spd_rd_valid;
  logic [31:0] spd_rd_data;
  logic        spd_wr_en;
  logic [9:0]  spd_wr_addr;
  logic [31:0] spd_wr_data;
  logic        setpoint_tick;
  logic        traj_valid;
  logic        traj_hold;
  logic [9:0]  traj_segment;
  logic [23:0] traj_s;
  logic [23:0] traj_length;
  logic [15:0] traj_speed;

  lmc_planner dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_mode       (1'b0),
    .cfg_motion_en   (cfg_motion_en),
    .cfg_feed        (cfg_feed),
    .cfg_accel       (cfg_accel),
    .cfg_jerk        (cfg_jerk),
    .pt_written      (pt_written),
    .pt_written_addr (pt_written_addr),
    .ring_retire     (ring_retire),
    .seg_rd_en       (seg_rd_en),
    .seg_rd_addr     (seg_rd_addr),
    .seg_rd_ready    (seg_rd_ready),
    .seg_rd_valid    (seg_rd_valid),
    .seg_rd_data     (seg_rd_data),
    .spd_rd_en       (spd_rd_en),
    .spd_rd_addr     (spd_rd_addr),
    .spd_rd_valid    (spd_rd_valid),
    .spd_rd_data     (spd_rd_data),
    .spd_wr_en       (spd_wr_en),
    .spd_wr_addr     (spd_wr_addr),
    .spd_wr_data     (spd_wr_data),
    .setpoint_tick   (setpoint_tick),
    .traj_valid      (traj_valid),
    .traj_hold       (traj_hold),
    .traj_segment    (traj_segment),
    .traj_s          (traj_s),
    .traj_length     (traj_length),
    .traj_speed      (traj_speed)
  );

  // MEMORY MODELS
  logic [63:0] segment_mem [1024];
  logic [31:0] speed_mem [1024];
  logic [63:0] seg_stage;
  logic        seg_stage_valid;
  logic [31:0] spd_stage;
  logic        spd_stage_valid;
  logic        write_now;
  logic [9:0]  write_addr;
  logic [63:0] write_word;

  always @(posedge clk) begin
    seg_stage_valid <= seg_rd_en && seg_rd_ready;
    seg_stage <= segment_mem[seg_rd_addr];
    seg_rd_valid <= seg_stage_valid;
    seg_rd_data <= seg_stage;
    spd_stage_valid <= spd_rd_en;
    if (spd_rd_en && spd_wr_en && spd_rd_addr == spd_wr_addr) begin
      spd_stage <= spd_wr_data;
    end else if (fault == "junction_speed") begin
      spd_stage <= speed_mem[spd_rd_addr] << 2;
    end else begin
      spd_stage <= speed_mem[spd_rd_addr];
    end
    spd_rd_valid <= spd_stage_valid;
    spd_rd_data <= spd_stage;
    if (spd_wr_en) begin
      speed_mem[spd_wr_addr] <= spd_wr_data;
    end
    if (write_now) begin
      segment_mem[write_addr] <= write_word;
    end
  end

  assign seg_rd_ready = !write_now;

  // PATH FILE
  string  path;
  string  fault;
  int     feed;
  int     accel_register;
  int     jerk_register;
  int     run_ticks;
  bit     must_finish;
  int     segments;
  int     segment_length [MAX_SEGMENTS];
  int     segment_dv2 [MAX_SEGMENTS];
  int     segment_vlim2 [MAX_SEGMENTS];

  task automatic load(input string file_name);
    int    handle;
    int    number;
    string line;
    string keyword;
    string ending;
    int    first;
    int    second;
    int    third;
    int    fields;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", file_name);
    end
    feed = -1;
    accel_register = -1;
    jerk_register = -1;
    run_ticks = -1;
    segments = 0;
    number = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      number = number + 1;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      keyword = "";
      void'($sscanf(line, "%s", keyword));
      case (keyword)
        "feed": fields = $sscanf(line, "feed %d", feed);
        "accel": fields = $sscanf(line, "accel %d", accel_register);
        "jerk": fields = $sscanf(line, "jerk %d", jerk_register);
        "run": begin
          fields = $sscanf(line, "run %d %s", run_ticks, ending) - 1;
          if (ending != "finish" && ending != "open") begin
            fields = 0;
          end
          must_finish = ending == "finish";
        end
        "segment": begin
          fields = $sscanf(line, "segment %d %d %d", first, second, third) - 2;
          if (segments < MAX_SEGMENTS) begin
            segment_length[segments] = first;
            segment_dv2[segments] = second;
            segment_vlim2[segments] = third;
          end
          segments = segments + 1;
        end
        default: fields = 0;
      endcase
      if (fields != 1) begin
        $fatal(1, "%s:%0d: cannot parse '%s'", file_name, number, line);
      end
    end
    $fclose(handle);
    if (feed < 0 || accel_register < 0 || jerk_register < 0 || run_ticks < 0 || segments == 0
        || segments > MAX_SEGMENTS) begin
      $fatal(1, "%s: feed, accel, jerk, run and 1 to %0d segments are needed", file_name,
             MAX_SEGMENTS);
    end
  endtask

  // CHECKS
  int passed;
  int failed;
  int tick;
  int count_jerk;
  int count_accel;
  int count_junction;
  int count_double;
  int count_stop;
  int count_stall;
  int count_finish;
  int longest_stall;
  bit fault_seen;

  task automatic check(input bit ok, inout int count, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      count = count + 1;
      if (count <= 3) begin
        $display("%s tick %0d: %s", fault == "" ? "FAIL" : "seen", tick, what);
      end
    end
  endtask

  // TICK RUN
  // The step results are read just before the next tick, while the forward pass is idle. The
  // speed is the internal Q10.24 register, because traj_speed (2^-6 PU per tick) is too coarse
  // for a jerk of 2^-24 PU per tick^3.
  task automatic write_segment(input int address, input logic [63:0] word);
    write_now = 1'b1;
    write_addr = 10'(address);
    write_word = word;
    @(posedge clk);
    #1;
    write_now = 1'b0;
    pt_written = 1'b1;
    pt_written_addr = 10'(address);
    @(posedge clk);
    #1;
    pt_written = 1'b0;
    repeat (WRITE_GAP) @(posedge clk);
    #1;
  endtask

  initial begin
    longint      speed;
    longint      speed_before;
    longint      accel;
    longint      accel_before;
    longint      accel_limit;
    longint      change;
    logic [71:0] speed_square;
    logic [71:0] planned_square;
    int          segment_before;
    bit          parked_before;
    bit          parked;
    int          advanced;
    bit          landed;
    int          stall;
    int          end_segment;
    int          finished_at;
    bit          injected;
    int          injected_at;

    passed = 0;
    failed = 0;
    count_jerk = 0;
    count_accel = 0;
    count_junction = 0;
    count_double = 0;
    count_stop = 0;
    count_stall = 0;
    count_finish = 0;
    longest_stall = 0;
    for (int i = 0; i < 1024; i++) begin
      segment_mem[i] = 64'd0;
      speed_mem[i] = 32'd0;
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "";
    end
    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/motion/profile_junction_clamp.txt";
    end
    load(path);
    if (fault == "unfinished") begin
      run_ticks = 50;
      must_finish = 1'b1;
    end
    cfg_motion_en = 1'b1;
    cfg_feed = 16'(feed);
    cfg_accel = 16'(accel_register);
    cfg_jerk = 16'(jerk_register);
    pt_written = 1'b0;
    pt_written_addr = 10'd0;
    setpoint_tick = 1'b0;
    write_now = 1'b0;
    write_addr = 10'd0;
    write_word = 64'd0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;

    // path into the ring before the first tick
    for (int i = 0; i < LEAD_POINTS; i++) begin
      write_segment(i, 64'd1);
    end
    for (int i = 0; i < segments; i++) begin
      write_segment(LEAD_POINTS + i, {20'(segment_vlim2[i]), 20'(segment_dv2[i]),
                                      24'(segment_length[i])});
    end
    end_segment = (LEAD_POINTS + segments) % 1024;

    // ticks
    speed_before = 0;
    accel_before = 0;
    accel_limit = longint'(accel_register) << 8;
    stall = 0;
    finished_at = -1;
    injected = 1'b0;
    injected_at = -1;
    for (tick = 0; tick < run_ticks && (injected_at < 0 || tick < injected_at + 20); tick++) begin
      segment_before = int'(traj_segment);
      parked_before = traj_length == 24'd0;
      setpoint_tick = 1'b1;
      @(posedge clk);
      #1;
      setpoint_tick = 1'b0;
      repeat (TICK_PERIOD - 1) @(posedge clk);
      #1;

      // A fault is put into the step result once, from tick 20 on, to show that its check fires.
      if (fault != "" && tick >= 20 && !injected && traj_length != 24'd0 && dut.speed != 0) begin
        injected = 1'b1;
        if (traj_segment != 10'(segment_before)) begin
          case (fault)
            "two_junctions": dut.position = {traj_length + 24'd1, 8'd0};
            "stop_on_free_junction": dut.speed = 0;
            default: injected = 1'b0;
          endcase
        end else if (speed_mem[traj_segment] != 0) begin
          case (fault)
            "stall": dut.speed = 0;
            "acceleration": dut.speed = dut.speed + (34'(accel_register) << 9);
            "jerk": dut.speed = dut.speed + 34'(jerk_register) * 2;
            default: injected = 1'b0;
          endcase
        end else begin
          injected = 1'b0;
        end
      end

      if (injected && injected_at < 0) begin
        injected_at = tick;
      end

      parked = traj_length == 24'd0;
      if (parked_before && parked) begin
        if (segment_before == end_segment) begin
          finished_at = tick;
          break;
        end
        continue;
      end
      if (parked_before) begin
        speed_before = 0;
        accel_before = 0;
      end
      speed = longint'(dut.speed);
      advanced = (int'(traj_segment) - segment_before + 1024) % 1024;
      landed = advanced == 1 && speed == 0;

      // one junction per tick
      check(advanced <= 1 && (parked || traj_s < traj_length), count_double,
            $sformatf("segment %0d to %0d, %0d of %0d PU", segment_before, traj_segment, traj_s,
                      traj_length));

      // junction speed
      if (advanced == 1) begin
        speed_square = 72'(speed) * 72'(speed);
        planned_square = 72'(speed_mem[segment_before]) << 48;
        check(!landed || speed_mem[segment_before] == 0 || segment_before == (end_segment + 1023) % 1024,
              count_stop, $sformatf("stop on junction %0d with planned v2 %0d", segment_before,
                                    speed_mem[segment_before]));
        check(landed || speed_square <= planned_square, count_junction,
              $sformatf("junction %0d passed at %0d (2^-24 PU/tick), planned v2 %0d",
                        segment_before, speed, speed_mem[segment_before]));
      end

      // acceleration and jerk, except on the tick that lands on a stop junction
      if (landed && speed_mem[segment_before] == 0) begin
        speed_before = 0;
        accel_before = 0;
      end else begin
        accel = speed - speed_before;
        change = accel - accel_before;
        check(accel <= accel_limit && -accel <= accel_limit, count_accel,
              $sformatf("acceleration %0d above ACCEL x 256 = %0d", accel, accel_limit));
        check(change <= longint'(jerk_register) && -change <= longint'(jerk_register), count_jerk,
              $sformatf("acceleration %0d to %0d, change above JERK = %0d", accel_before, accel,
                        jerk_register));
        speed_before = speed;
        accel_before = accel;
      end

      // no stop ahead of a junction that can be passed
      if (!parked && !landed && speed == 0 && speed_mem[traj_segment] != 0) begin
        stall = stall + 1;
        longest_stall = stall > longest_stall ? stall : longest_stall;
        check(1'b0, count_stall, $sformatf("speed 0 in segment %0d, %0d PU in, junction v2 %0d",
                                           traj_segment, traj_s, speed_mem[traj_segment]));
      end else begin
        stall = 0;
      end
    end

    if (must_finish && (fault == "" || fault == "unfinished")) begin
      check(finished_at >= 0, count_finish, $sformatf("path not finished, segment %0d of %0d",
                                                traj_segment, end_segment));
    end
    $display("%s: jerk %0d, acceleration %0d, junction speed %0d, two junctions %0d, stop on a free junction %0d, stall %0d ticks (longest %0d)",
             path, count_jerk, count_accel, count_junction, count_double, count_stop,
             count_stall, longest_stall);
    if (fault == "") begin
      $display("%s: %0d passed, %0d failed", path, passed, failed);
    end else begin
      case (fault)
        "junction_speed": fault_seen = count_junction != 0;
        "two_junctions": fault_seen = count_double != 0;
        "stop_on_free_junction": fault_seen = count_stop != 0;
        "stall": fault_seen = count_stall != 0;
        "acceleration": fault_seen = count_accel != 0;
        "jerk": fault_seen = count_jerk != 0;
        "unfinished": fault_seen = count_finish != 0;
        default: $fatal(1, "unknown fault %s", fault);
      endcase
      if (fault_seen) begin
        $display("fault %s reported: 1 passed, 0 failed", fault);
      end else begin
        $display("fault %s not reported: 0 passed, 1 failed", fault);
      end
    end
    $finish;
  end

endmodule
