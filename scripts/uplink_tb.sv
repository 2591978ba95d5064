// Uplink pass-through: ul_out_* repeats ul_in_* two core_clk cycles later,
// through both resets
`timescale 1ns/1ps
module uplink_tb;

  localparam real CORE_HALF = 4.8075;
  localparam int CYCLES = 300;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] ul_in_data = 'x;
  logic         ul_in_valid = 1'bx;
  logic [127:0] ul_out_data;
  logic         ul_out_valid;
  logic [128:0] sent [$];

  always #(CORE_HALF) core_clk = !core_clk;
  initial begin
    #3.1;
    forever #20.0 ring_clk = !ring_clk;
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
    .re_ready        (),
    .ring_rx_data    (8'd0),
    .ring_rx_valid   (1'b0),
    .ring_rx_last    (1'b0),
    .ring_tx_data    (),
    .ring_tx_valid   (),
    .ring_tx_last    (),
    .m_axis_tdata    (),
    .m_axis_tkeep    (),
    .m_axis_tlast    (),
    .m_axis_tuser    (),
    .m_axis_tvalid   (),
    .m_axis_tready   (1'b1),
    .harq_valid      (),
    .harq_proc       (),
    .harq_crc_ok     (),
    .harq_iterations (),
    .harq_busy       (),
    .ul_in_data      (ul_in_data),
    .ul_in_valid     (ul_in_valid),
    .ul_out_data     (ul_out_data),
    .ul_out_valid    (ul_out_valid),
    .scan_in         (16'd0),
    .scan_out        (),
    .scan_en         (1'b0),
    .test_mode       (1'b0)
  );

  // A walking one in the upper 96 bits, a scrambled count in the low word,
  // and valid low in every seventh cycle
  int cycle = 0;
  int checked = 0;
  int mismatches = 0;

  always @(posedge core_clk) begin
    sent.push_back({ul_in_valid, ul_in_data});
    #1.0;
    cycle++;
    ul_in_data = {96'd1 << (cycle % 96), 32'(cycle * 32'h9e37_79b9)};
    ul_in_valid = (cycle % 7) != 3;
  end

  // At each falling edge the output holds what was sent two rising edges ago
  always @(negedge core_clk) begin
    if (sent.size() > 2) void'(sent.pop_front());
    if (cycle > 2 && sent.size() == 2) begin
      checked++;
      if ({ul_out_valid, ul_out_data} !== sent[0]) begin
        mismatches++;
        if (mismatches <= 5)
          $error("UPLINK mismatch in cycle %0d: out %h, sent two cycles before %h",
                 cycle, {ul_out_valid, ul_out_data}, sent[0]);
      end
    end
  end

  // Both resets in mid-stream, each alone, at the minimum length
  initial begin
    #30.0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #1000.0 core_rst_n = 1'b0;
    #200.0 core_rst_n = 1'b1;
    #500.0 ring_rst_n = 1'b0;
    #200.0 ring_rst_n = 1'b1;
  end

  initial begin
    repeat (CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    $display("UPLINK checked %0d cycles, %0d mismatches", checked, mismatches);
    $finish;
  end

endmodule
