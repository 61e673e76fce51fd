// Unit testbench of lmc_planner against the model vectors.
`timescale 1ns / 1ps

module planner_tb;

  localparam int MAX_COMMANDS = 16384;
  localparam int MAX_EXPECTED = 8192;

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
  int          same_address_meetings;

  always @(posedge clk) begin
    seg_stage_valid <= seg_rd_en && seg_rd_ready;
    seg_stage <= segment_mem[seg_rd_addr];
    seg_rd_valid <= seg_stage_valid;
    seg_rd_data <= seg_stage;
    spd_stage_valid <= spd_rd_en;
    if (spd_rd_en && spd_wr_en && spd_rd_addr == spd_wr_addr) begin
      spd_stage <= spd_wr_data;
      same_address_meetings <= same_address_meetings + 1;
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

  // VECTORS
  string       path;
  byte         kind [MAX_COMMANDS];
  longint      first [MAX_COMMANDS];
  longint      second [MAX_COMMANDS];
  longint      third [MAX_COMMANDS];
  int          commands;
  int          expect_hold [MAX_EXPECTED];
  int          expect_segment [MAX_EXPECTED];
  int          expect_s [MAX_EXPECTED];
  int          expect_length [MAX_EXPECTED];
  int          expect_speed [MAX_EXPECTED];
  int          expect_retired [MAX_EXPECTED];
  int          expected;
  int          speed_checks_addr [1024];
  int          speed_checks_value [1024];
  int          speed_checks;
  int          expect_writes;
  longint      end_cycle;

  task automatic load(input string file_name);
    int    handle;
    string line;
    int    index;
    int    hold;
    int    segment;
    int    s;
    int    length;
    int    speed;
    int    retired;
    longint a;
    longint b;
    longint c;
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("cannot open %s", file_name);
      $finish;
    end
    commands = 0;
    expected = 0;
    speed_checks = 0;
    expect_writes = -1;
    end_cycle = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      case (line[0])
        "E": begin
          void'($sscanf(line, "E %d %d %d %d %d %d %d", index, hold, segment, s, length, speed,
                        retired));
          expect_hold[index] = hold;
          expect_segment[index] = segment;
          expect_s[index] = s;
          expect_length[index] = length;
          expect_speed[index] = speed;
          expect_retired[index] = retired;
          expected = index + 1;
        end
        "S": begin
          void'($sscanf(line, "S %d %d", a, b));
          speed_checks_addr[speed_checks] = int'(a);
          speed_checks_value[speed_checks] = int'(b);
          speed_checks = speed_checks + 1;
        end
        "N": begin
          void'($sscanf(line, "N %d", a));
          expect_writes = int'(a);
        end
        "X": begin
          void'($sscanf(line, "X %d", a));
          end_cycle = a;
        end
        "W": begin
          void'($sscanf(line, "W %d %d %h", a, b, c));
          kind[commands] = "W";
          first[commands] = a;
          second[commands] = b;
          third[commands] = c;
          commands = commands + 1;
        end
        "C": begin
          void'($sscanf(line, "C %d %d %d", a, b, c));
          kind[commands] = "C";
          first[commands] = a;
          second[commands] = b;
          third[commands] = c;
          commands = commands + 1;
        end
        "T": begin
          void'($sscanf(line, "T %d", a));
          kind[commands] = "T";
          first[commands] = a;
          commands = commands + 1;
        end
        "I": begin
          void'($sscanf(line, "I %d %d", a, b));
          speed_mem[a] = b[31:0];
        end
        default: ;
      endcase
    end
    $fclose(handle);
  endtask

  // CHECKS
  int     passed;
  int     failed;
  int     ticks_seen;
  int     retired_count;
  int     speed_writes;
  logic   tick_last;
  longint cycle;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed = passed + 1;
    end else begin
      failed = failed + 1;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      if (ring_retire) begin
        retired_count <= retired_count + 1;
      end
      if (spd_wr_en) begin
        speed_writes <= speed_writes + 1;
      end
      if (traj_valid != tick_last) begin
        check(1'b0, "traj_valid is not the cycle after setpoint_tick");
      end
      if (traj_valid) begin
        if (ticks_seen < expected) begin
          check(traj_hold == expect_hold[ticks_seen][0]
                && traj_segment == expect_segment[ticks_seen][9:0]
                && traj_s == expect_s[ticks_seen][23:0]
                && traj_length == expect_length[ticks_seen][23:0]
                && traj_speed == expect_speed[ticks_seen][15:0]
                && retired_count == expect_retired[ticks_seen],
                $sformatf("tick %0d: got hold %0d seg %0d s %0d len %0d speed %0d retired %0d, expected %0d %0d %0d %0d %0d %0d",
                          ticks_seen, traj_hold, traj_segment, traj_s, traj_length, traj_speed,
                          retired_count, expect_hold[ticks_seen], expect_segment[ticks_seen],
                          expect_s[ticks_seen], expect_length[ticks_seen],
                          expect_speed[ticks_seen], expect_retired[ticks_seen]));
        end
        ticks_seen <= ticks_seen + 1;
        retired_count <= ring_retire ? 1 : 0;
      end
      tick_last <= setpoint_tick;
    end
  end

  // STEP LENGTH
  // The forward step must end long before the next tick. The bench reports its longest step.
  int step_cycles;
  int longest_step;

  always @(posedge clk) begin
    if (!rst_n || dut.state == 0) begin
      step_cycles <= 0;
    end else begin
      step_cycles <= step_cycles + 1;
      if (step_cycles + 1 > longest_step) begin
        longest_step <= step_cycles + 1;
      end
    end
  end

  // STIMULUS
  int next_command;

  initial begin
    passed = 0;
    failed = 0;
    ticks_seen = 0;
    retired_count = 0;
    speed_writes = 0;
    tick_last = 1'b0;
    same_address_meetings = 0;
    longest_step = 0;
    for (int i = 0; i < 1024; i++) begin
      segment_mem[i] = 64'd0;
      speed_mem[i] = 32'hDEAD_0000 | 32'(i);
    end
    if (!$value$plusargs("case=%s", path)) begin
      path = "tests/cases/motion/planner_basic.txt";
    end
    load(path);
    cfg_motion_en = 1'b0;
    cfg_feed = 16'd0;
    cfg_accel = 16'd0;
    cfg_jerk = 16'd0;
    pt_written = 1'b0;
    pt_written_addr = 10'd0;
    setpoint_tick = 1'b0;
    write_now = 1'b0;
    write_addr = 10'd0;
    write_word = 64'd0;
    next_command = 0;
    cycle = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    while (cycle < end_cycle + 20) begin
      @(posedge clk);
      #1;
      cycle = cycle + 1;
      pt_written = write_now;
      pt_written_addr = write_addr;
      write_now = 1'b0;
      setpoint_tick = 1'b0;
      while (next_command < commands && first[next_command] <= cycle) begin
        case (kind[next_command])
          "W": begin
            write_now = 1'b1;
            write_addr = second[next_command][9:0];
            write_word = third[next_command][63:0];
          end
          "C": begin
            case (second[next_command])
              0: cfg_motion_en = third[next_command][0];
              1: cfg_feed = third[next_command][15:0];
              2: cfg_accel = third[next_command][15:0];
              default: cfg_jerk = third[next_command][15:0];
            endcase
          end
          default: setpoint_tick = 1'b1;
        endcase
        next_command = next_command + 1;
      end
    end

    // final speed RAM and write count
    for (int i = 0; i < speed_checks; i++) begin
      check(speed_mem[speed_checks_addr[i]] == 32'(speed_checks_value[i]),
            $sformatf("speed_ram[%0d] = %0d, expected %0d", speed_checks_addr[i],
                      speed_mem[speed_checks_addr[i]], speed_checks_value[i]));
    end
    check(expect_writes < 0 || speed_writes == expect_writes,
          $sformatf("speed writes %0d, expected %0d", speed_writes, expect_writes));
    check(ticks_seen == expected, $sformatf("ticks %0d, expected %0d", ticks_seen, expected));
    check(same_address_meetings == 0, "speed_ram read and write of one address in one cycle");
    $display("longest forward step %0d cycles", longest_step);
    $display("%s: %0d passed, %0d failed", path, passed, failed);
    $finish;
  end

endmodule
