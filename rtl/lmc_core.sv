// Lydney-MC core: clocking, host link, motion, servo lanes, point buffer and memory self-test.
module lmc_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_en,
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_valid,
  input  logic [7:0]  host_data,
  output logic        host_ready,
  output logic        adc_sclk,
  output logic        adc_cnv,
  input  logic [5:0]  adc_sdo,
  output logic        enc_sclk,
  output logic        enc_cs_n,
  input  logic [5:0]  enc_sdo,
  output logic [17:0] pwm,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        fault_n
);

  import lmc_pkg::*;

  // SHIFT GROUPS
  // Each register block hangs below one group clock. Rebalancing the scan groups changes only these
  // numbers. They are balanced for one lane, and other lane counts need new ones.
  localparam int CAPTURE_GROUP = 0;
  localparam int LANE_INPUT_GROUP = 0;           // lane input registers and held setpoints
  localparam int LANE_GROUP = 1;                 // lane sequencer, multiplier and write-back
  localparam int PWM_GROUP = 1;
  localparam int INTERPOLATOR_GROUP = 2;
  localparam int POINT_BUFFER_GROUP = 2;
  localparam int MBIST_GROUP = 2;
  localparam int POINT_STORE_GROUP = 3;          // interpolator copy of the four points
  localparam int DIVIDER_GROUP = 3;              // interpolator divider
  localparam int HOST_GROUP = 3;
  localparam int DECODER_GROUP = 3;
  localparam int CONFIG_GROUP = 1;
  localparam int PLANNER_GROUP = 3;

  // The servo configuration words make the fine adjustment. They are numbered 8 * axis + word,
  // the first ones go to group 3, the next to group 2 and then group 1, and the rest stay on group 0.
  localparam int CONFIG_WORDS_GROUP3 = 1;
  localparam int CONFIG_WORDS_GROUP2 = 4;
  localparam int CONFIG_WORDS_GROUP1 = 1;

  function automatic int config_word_group(input int number);
    if (number < CONFIG_WORDS_GROUP3) begin
      return 3;
    end
    if (number < CONFIG_WORDS_GROUP3 + CONFIG_WORDS_GROUP2) begin
      return 2;
    end
    if (number < CONFIG_WORDS_GROUP3 + CONFIG_WORDS_GROUP2 + CONFIG_WORDS_GROUP1) begin
      return 1;
    end
    return 0;
  endfunction

  // CLOCKS AND RESETS
  logic [3:0] group_clk;
  logic       host_clk_int;
  logic       core_rst_n;
  logic       host_rst_n_int;
  logic       scan_en_int;
  logic       bist_mode;

  // HOST LINK AND DECODER
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_ready;
  logic       link_flush;
  logic       link_flush_discard;

  // POINT WRITES AND CONFIGURATION
  logic         pt_wr_valid;
  logic         pt_wr_ready;
  logic [255:0] pt_wr_point;
  logic [63:0]  pt_wr_segment;
  logic         pt_written;
  logic [9:0]   pt_written_addr;
  logic         cfg_wr_valid;
  logic [7:0]   cfg_wr_addr;
  logic [31:0]  cfg_wr_data;
  logic         cfg_motion_en;
  logic         cfg_servo_en;
  logic [7:0]   cfg_setpoint_deadline;
  logic [11:0]  cfg_adc_lead;
  logic [15:0]  cfg_feed;
  logic [15:0]  cfg_accel;
  logic [15:0]  cfg_jerk;
  logic         fault_active;

  // STATUS EVENTS
  logic evt_setpoint_overrun;
  logic evt_compare_missed;
  logic evt_packet_cut;
  logic evt_bad_header;
  logic evt_seq_gap;

  // RING AND MEMORY PORTS
  logic [9:0]   ring_wr_ptr;
  logic [9:0]   ring_head;
  logic [10:0]  ring_count;
  logic         ring_retire;
  logic         pt_rd_en;
  logic [9:0]   pt_rd_addr;
  logic         pt_rd_valid;
  logic [255:0] pt_rd_data;
  logic         seg_rd_en;
  logic [9:0]   seg_rd_addr;
  logic         seg_rd_ready;
  logic         seg_rd_valid;
  logic [63:0]  seg_rd_data;
  logic         spd_rd_en;
  logic [9:0]   spd_rd_addr;
  logic         spd_rd_valid;
  logic [31:0]  spd_rd_data;
  logic         spd_wr_en;
  logic [9:0]   spd_wr_addr;
  logic [31:0]  spd_wr_data;

  // MEMORY SELF-TEST BUS
  logic         bist_macro_en;
  logic         bist_read_en;
  logic         bist_write_en;
  logic [9:0]   bist_addr;
  logic         bist_write_data;
  logic [351:0] bist_read_data;

  // TRAJECTORY AND SETPOINTS
  logic              traj_valid;
  logic [9:0]        traj_segment;
  logic [23:0]       traj_s;
  logic [23:0]       traj_length;
  logic [15:0]       traj_speed;
  logic              traj_hold;
  logic              setpoint_tick;
  logic              setpoint_valid;
  logic [AXES*32-1:0] setpoint_pos;
  logic [AXES*24-1:0] setpoint_vel;

  // CAPTURE, LANES AND PWM
  logic [11:0]        carrier_phase;
  logic               adc_valid;
  logic [AXES*32-1:0] adc_current;
  logic               enc_valid;
  logic [AXES*24-1:0] enc_position;
  logic [LANES-1:0]   lane_cmp_valid;
  logic [2:0]         lane_cmp_axis [LANES];
  logic [3*COMPARE_W-1:0] lane_cmp_value [LANES];
  logic               cmp_valid;
  logic [2:0]         cmp_axis;
  logic [3*COMPARE_W-1:0] cmp_value;

  // CLOCK AND RESET
  lmc_clock_reset u_clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .bist_en        (bist_en),
    .host_clk       (host_clk),
    .group_clk      (group_clk),
    .host_clk_int   (host_clk_int),
    .core_rst_n     (core_rst_n),
    .host_rst_n_int (host_rst_n_int),
    .scan_en_int    (scan_en_int),
    .bist_mode      (bist_mode)
  );

  // HOST SIDE
  lmc_host_link u_host_link (
    .clk                (group_clk[HOST_GROUP]),
    .rst_n              (core_rst_n),
    .host_clk           (host_clk_int),
    .host_rst_n_int     (host_rst_n_int),
    .host_rst_n         (host_rst_n),
    .test_mode          (test_mode),
    .scan_en_int        (scan_en_int),
    .bist_mode          (bist_mode),
    .host_valid         (host_valid),
    .host_data          (host_data),
    .host_ready         (host_ready),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_ready         (byte_ready),
    .link_flush         (link_flush),
    .link_flush_discard (link_flush_discard)
  );

  lmc_packet_decoder u_packet_decoder (
    .clk                (group_clk[DECODER_GROUP]),
    .rst_n              (core_rst_n),
    .scan_en_int        (scan_en_int),
    .byte_valid         (byte_valid),
    .byte_data          (byte_data),
    .byte_ready         (byte_ready),
    .link_flush         (link_flush),
    .link_flush_discard (link_flush_discard),
    .pt_wr_valid        (pt_wr_valid),
    .pt_wr_ready        (pt_wr_ready),
    .pt_wr_point        (pt_wr_point),
    .pt_wr_segment      (pt_wr_segment),
    .cfg_wr_valid       (cfg_wr_valid),
    .cfg_wr_addr        (cfg_wr_addr),
    .cfg_wr_data        (cfg_wr_data),
    .evt_packet_cut     (evt_packet_cut),
    .evt_bad_header     (evt_bad_header),
    .evt_seq_gap        (evt_seq_gap)
  );

  lmc_config u_config (
    .clk                   (group_clk[CONFIG_GROUP]),
    .rst_n                 (core_rst_n),
    .bist_mode             (bist_mode),
    .cfg_wr_valid          (cfg_wr_valid),
    .cfg_wr_addr           (cfg_wr_addr),
    .cfg_wr_data           (cfg_wr_data),
    .evt_setpoint_overrun  (evt_setpoint_overrun),
    .evt_compare_missed    (evt_compare_missed),
    .evt_packet_cut        (evt_packet_cut),
    .evt_bad_header        (evt_bad_header),
    .evt_seq_gap           (evt_seq_gap),
    .cfg_motion_en         (cfg_motion_en),
    .cfg_servo_en          (cfg_servo_en),
    .cfg_setpoint_deadline (cfg_setpoint_deadline),
    .cfg_adc_lead          (cfg_adc_lead),
    .cfg_feed              (cfg_feed),
    .cfg_accel             (cfg_accel),
    .cfg_jerk              (cfg_jerk),
    .fault_active          (fault_active),
    .fault_n               (fault_n)
  );

  // POINT RING AND MEMORIES
  lmc_point_buffer u_point_buffer (
    .clk             (group_clk[POINT_BUFFER_GROUP]),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_int),
    .bist_mode       (bist_mode),
    .pt_wr_valid     (pt_wr_valid),
    .pt_wr_ready     (pt_wr_ready),
    .pt_wr_point     (pt_wr_point),
    .pt_wr_segment   (pt_wr_segment),
    .pt_written      (pt_written),
    .pt_written_addr (pt_written_addr),
    .ring_wr_ptr     (ring_wr_ptr),
    .ring_head       (ring_head),
    .ring_count      (ring_count),
    .ring_retire     (ring_retire),
    .pt_rd_en        (pt_rd_en),
    .pt_rd_addr      (pt_rd_addr),
    .pt_rd_valid     (pt_rd_valid),
    .pt_rd_data      (pt_rd_data),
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
    .bist_en         (bist_macro_en),
    .bist_read_en    (bist_read_en),
    .bist_write_en   (bist_write_en),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data)
  );

  lmc_mbist u_mbist (
    .clk             (group_clk[MBIST_GROUP]),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .bist_en         (bist_macro_en),
    .bist_read_en    (bist_read_en),
    .bist_write_en   (bist_write_en),
    .bist_addr       (bist_addr),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // MOTION
  lmc_planner u_planner (
    .clk             (group_clk[PLANNER_GROUP]),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .cfg_motion_en   (cfg_motion_en),
    .cfg_feed        (cfg_feed),
    .cfg_accel       (cfg_accel),
    .cfg_jerk        (cfg_jerk),
    .setpoint_tick   (setpoint_tick),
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
    .traj_valid      (traj_valid),
    .traj_segment    (traj_segment),
    .traj_s          (traj_s),
    .traj_length     (traj_length),
    .traj_speed      (traj_speed),
    .traj_hold       (traj_hold)
  );

  lmc_interpolator u_interpolator (
    .clk                   (group_clk[INTERPOLATOR_GROUP]),
    .point_clk             (group_clk[POINT_STORE_GROUP]),
    .divider_clk           (group_clk[DIVIDER_GROUP]),
    .rst_n                 (core_rst_n),
    .bist_mode             (bist_mode),
    .cfg_setpoint_deadline (cfg_setpoint_deadline),
    .setpoint_tick         (setpoint_tick),
    .traj_valid            (traj_valid),
    .traj_segment          (traj_segment),
    .traj_s                (traj_s),
    .traj_length           (traj_length),
    .traj_speed            (traj_speed),
    .traj_hold             (traj_hold),
    .pt_rd_en              (pt_rd_en),
    .pt_rd_addr            (pt_rd_addr),
    .pt_rd_valid           (pt_rd_valid),
    .pt_rd_data            (pt_rd_data),
    .setpoint_valid        (setpoint_valid),
    .setpoint_pos          (setpoint_pos),
    .setpoint_vel          (setpoint_vel),
    .evt_setpoint_overrun  (evt_setpoint_overrun)
  );

  // SERVO
  lmc_capture u_capture (
    .clk           (group_clk[CAPTURE_GROUP]),
    .rst_n         (core_rst_n),
    .bist_mode     (bist_mode),
    .cfg_adc_lead  (cfg_adc_lead),
    .carrier_phase (carrier_phase),
    .adc_sclk      (adc_sclk),
    .adc_cnv       (adc_cnv),
    .adc_sdo       (adc_sdo),
    .enc_sclk      (enc_sclk),
    .enc_cs_n      (enc_cs_n),
    .enc_sdo       (enc_sdo),
    .adc_valid     (adc_valid),
    .adc_current   (adc_current),
    .enc_valid     (enc_valid),
    .enc_position  (enc_position)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [AXES_PER_LANE*8-1:0] config_word_clk;

    for (genvar word = 0; word < AXES_PER_LANE * 8; word++) begin : g_config_word
      assign config_word_clk[word] = group_clk[config_word_group(lane * AXES_PER_LANE * 8 + word)];
    end

    lmc_servo_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk             (group_clk[LANE_GROUP]),
      .input_clk       (group_clk[LANE_INPUT_GROUP]),
      .config_word_clk (config_word_clk),
      .rst_n           (core_rst_n),
      .scan_en_int     (scan_en_int),
      .bist_mode       (bist_mode),
      .fault_active    (fault_active),
      .cfg_servo_en    (cfg_servo_en),
      .cfg_wr_valid    (cfg_wr_valid),
      .cfg_wr_addr     (cfg_wr_addr),
      .cfg_wr_data     (cfg_wr_data),
      .adc_valid       (adc_valid),
      .adc_current     (adc_current),
      .enc_valid       (enc_valid),
      .enc_position    (enc_position),
      .setpoint_valid  (setpoint_valid),
      .setpoint_pos    (setpoint_pos),
      .setpoint_vel    (setpoint_vel),
      .cmp_valid       (lane_cmp_valid[lane]),
      .cmp_axis        (lane_cmp_axis[lane]),
      .cmp_value       (lane_cmp_value[lane])
    );
  end

  // COMPARE BUS
  // Lanes drive zero outside their own write cycles and never write in the same cycle, so the bus is an OR.
  always_comb begin
    cmp_valid = 1'b0;
    cmp_axis = '0;
    cmp_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      cmp_valid = cmp_valid | lane_cmp_valid[lane];
      cmp_axis = cmp_axis | lane_cmp_axis[lane];
      cmp_value = cmp_value | lane_cmp_value[lane];
    end
  end

  lmc_pwm u_pwm (
    .clk                (group_clk[PWM_GROUP]),
    .rst_n              (core_rst_n),
    .scan_group_clk     (group_clk),
    .bist_mode          (bist_mode),
    .fault_active       (fault_active),
    .cfg_servo_en       (cfg_servo_en),
    .adc_valid          (adc_valid),
    .cmp_valid          (cmp_valid),
    .cmp_axis           (cmp_axis),
    .cmp_value          (cmp_value),
    .carrier_phase      (carrier_phase),
    .setpoint_tick      (setpoint_tick),
    .evt_compare_missed (evt_compare_missed),
    .pwm                (pwm)
  );

endmodule
