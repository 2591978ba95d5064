// Four-state reset check of nrx: no control output may be unknown after reset
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CORE_HALF = 4.8075;
  localparam real RING_HALF = 20.0;
  localparam real RESET_LENGTH = 200.0;
  localparam int QUIET_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic [127:0] ul_in_data = 'x;
  logic         ul_in_valid = 1'bx;

  logic         re_ready;
  logic [7:0]   ring_tx_data;
  logic         ring_tx_valid;
  logic         ring_tx_last;
  logic [31:0]  m_axis_tdata;
  logic [3:0]   m_axis_tkeep;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         harq_valid;
  logic         harq_proc;
  logic         harq_crc_ok;
  logic [3:0]   harq_iterations;
  logic [1:0]   harq_busy;
  logic [127:0] ul_out_data;
  logic         ul_out_valid;
  logic [15:0]  scan_out;

  // The ring clock starts at an odd phase, since the clocks are asynchronous
  always #(CORE_HALF) core_clk = !core_clk;
  initial begin
    #3.1;
    forever #(RING_HALF) ring_clk = !ring_clk;
  end

  nrx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .re_data         (32'd0),
    .re_first        (1'b0),
    .re_user         (8'd0),
    .re_valid        (1'b0),
    .re_ready        (re_ready),
    .ring_rx_data    (8'd0),
    .ring_rx_valid   (1'b0),
    .ring_rx_last    (1'b0),
    .ring_tx_data    (ring_tx_data),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_last    (ring_tx_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .harq_valid      (harq_valid),
    .harq_proc       (harq_proc),
    .harq_crc_ok     (harq_crc_ok),
    .harq_iterations (harq_iterations),
    .harq_busy       (harq_busy),
    .ul_in_data      (ul_in_data),
    .ul_in_valid     (ul_in_valid),
    .ul_out_data     (ul_out_data),
    .ul_out_valid    (ul_out_valid),
    .scan_in         (16'd0),
    .scan_out        (scan_out),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // Control outputs and the first time each was seen unknown
  localparam int SIGNALS = 13;
  string names [SIGNALS] = '{"re_ready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tkeep",
                             "harq_valid", "harq_proc", "harq_crc_ok", "harq_iterations", "harq_busy",
                             "ring_tx_valid", "ring_tx_last", "ul_out_valid"};
  logic [SIGNALS-1:0] unknown;
  realtime first_bad [SIGNALS];
  int samples [SIGNALS];
  bit watch_core = 0;
  bit watch_ring = 0;
  bit watch_uplink = 0;

  assign unknown = {$isunknown(ul_out_valid), $isunknown(ring_tx_last), $isunknown(ring_tx_valid),
                    $isunknown(harq_busy), $isunknown(harq_iterations), $isunknown(harq_crc_ok),
                    $isunknown(harq_proc), $isunknown(harq_valid), $isunknown(m_axis_tkeep),
                    $isunknown(m_axis_tuser), $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid),
                    $isunknown(re_ready)};

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      first_bad[i] = -1.0;
      samples[i] = 0;
    end
  end

  // Outputs are sampled half a period after each edge of their own clock
  task automatic sample(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      samples[i]++;
      if (unknown[i] && first_bad[i] < 0.0) first_bad[i] = $realtime;
    end
  endtask

  always @(negedge core_clk) begin
    if (watch_core) sample(0, 9);
    if (watch_uplink) sample(12, 12);
  end

  always @(negedge ring_clk) begin
    if (watch_ring) sample(10, 11);
  end

  task automatic pulse_core();
    @(posedge core_clk);
    #1.3 core_rst_n = 1'b0;
    #(RESET_LENGTH) core_rst_n = 1'b1;
    $display("RESET core_rst_n released at %0.3f ns", $realtime);
  endtask

  task automatic pulse_ring();
    @(posedge ring_clk);
    #7.7 ring_rst_n = 1'b0;
    #(RESET_LENGTH) ring_rst_n = 1'b1;
    $display("RESET ring_rst_n released at %0.3f ns", $realtime);
  endtask

  // The uplink inputs are driven once, inside the first reset, and the
  // output is watched from the second core edge after that on
  initial begin
    #90.0;
    @(posedge core_clk);
    #1.0;
    ul_in_valid = 1'b0;
    ul_in_data = '0;
    $display("DRIVE ul_in_valid at %0.3f ns", $realtime);
    repeat (2) @(posedge core_clk);
    #1.0 watch_uplink = 1;
  end

  string scenario;

  // The design's assertions are disabled by their reset, which is itself
  // unknown until the first pulse, so they stay off until every domain has
  // been reset once
  initial begin
    $assertoff(0, dut);
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "both";
    $display("SCENARIO %s", scenario);
    #30.0;

    case (scenario)
      // Both resets together from the unknown start
      "both": begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("RESET both released at %0.3f ns", $realtime);
        watch_core = 1;
        watch_ring = 1;
        $asserton(0, dut);
      end

      // One domain is reset and running before the other gets its own reset
      "core_after_ring": begin
        core_rst_n = 1'b1;
        pulse_ring();
        repeat (20) @(posedge ring_clk);
        pulse_core();
        watch_core = 1;
        watch_ring = 1;
        $asserton(0, dut);
      end
      "ring_after_core": begin
        ring_rst_n = 1'b1;
        pulse_core();
        repeat (80) @(posedge core_clk);
        pulse_ring();
        watch_core = 1;
        watch_ring = 1;
        $asserton(0, dut);
      end

      // One reset alone in a running design, watched throughout
      "core_alone", "ring_alone": begin
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #(RESET_LENGTH);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        watch_core = 1;
        watch_ring = 1;
        $asserton(0, dut);
        repeat (200) @(posedge core_clk);
        if (scenario == "core_alone") pulse_core();
        else pulse_ring();
      end

      default: $fatal(1, "unknown scenario %s", scenario);
    endcase

    repeat (QUIET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    for (int i = 0; i < SIGNALS; i++) begin
      if (samples[i] == 0) $error("SIGNAL %s never sampled", names[i]);
      else if (first_bad[i] >= 0.0) $error("SIGNAL %s unknown at %0.3f ns", names[i], first_bad[i]);
      else $display("SIGNAL %s known in %0d samples", names[i], samples[i]);
    end
    $display("DONE %s at %0.3f ns", scenario, $realtime);
    $finish;
  end

endmodule
