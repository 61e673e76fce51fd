  // PINS
  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        bist_en;
  logic        host_clk;
  logic        host_rst_n;
  logic        host_valid;
  logic [7:0]  host_data;
  logic [5:0]  adc_sdo;
  logic [5:0]  enc_sdo;
  wire         host_ready;
  wire         adc_sclk;
  wire         adc_cnv;
  wire         enc_sclk;
  wire         enc_cs_n;
  wire  [17:0] pwm;
  wire         bist_done;
  wire         bist_fail;
  wire         fault_n;

  lydney_mc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .bist_en    (bist_en),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .host_valid (host_valid),
    .host_data  (host_data),
    .host_ready (host_ready),
    .adc_sclk   (adc_sclk),
    .adc_cnv    (adc_cnv),
    .adc_sdo    (adc_sdo),
    .enc_sclk   (enc_sclk),
    .enc_cs_n   (enc_cs_n),
    .enc_sdo    (enc_sdo),
    .pwm        (pwm),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .fault_n    (fault_n)
  );
