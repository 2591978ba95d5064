// Scan shift through every chain of a stitched nrx netlist
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam int EXTRA_BITS = 64;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Both clocks shift at 25 MHz, at unrelated phases
  always #20.0 core_clk = !core_clk;
  initial begin
    #7.3;
    forever #20.0 ring_clk = !ring_clk;
  end

  nrx dut (
    .core_clk        (core_clk),
    .core_rst_n      (1'b1),
    .ring_clk        (ring_clk),
    .ring_rst_n      (1'b1),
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
    .m_axis_tready   (1'b0),
    .harq_valid      (),
    .harq_proc       (),
    .harq_crc_ok     (),
    .harq_iterations (),
    .harq_busy       (),
    .ul_in_data      (128'd0),
    .ul_in_valid     (1'b0),
    .ul_out_data     (),
    .ul_out_valid    (),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (1'b1),
    .test_mode       (1'b1)
  );

  // Per chain: the bits shifted in, the shifts so far, the length found and
  // the bits compared after it
  bit sent [CHAINS][$];
  int shifts [CHAINS];
  int length [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int limit;

  initial begin
    if (!$value$plusargs("cycles=%d", limit)) limit = 4000;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'(chain) * 32'h0101_0101) ^ 32'h8000_0001;
      length[chain] = -1;
    end
  end

  // Next pattern bit of a chain, from a 32-bit Galois LFSR
  task automatic next_bit(input int chain);
    lfsr[chain] = lfsr[chain][0] ? (lfsr[chain] >> 1) ^ 32'h8020_0003 : lfsr[chain] >> 1;
    scan_in[chain] = lfsr[chain][0];
  endtask

  // Output after the rising edge: bit n - L once n shifts have reached the
  // chain length L, unknown before that
  task automatic observe(input int chain);
    logic out;
    out = scan_out[chain];
    if (length[chain] < 0) begin
      if (!$isunknown(out)) length[chain] = shifts[chain];
    end
    if (length[chain] >= 0) begin
      checked[chain]++;
      if (out !== sent[chain][shifts[chain] - length[chain]]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3)
          $error("CHAIN %0d mismatch after %0d shifts: out %b, shifted in %b", chain, shifts[chain], out,
                 sent[chain][shifts[chain] - length[chain]]);
      end
    end
  endtask

  task automatic shift(input int first, input int last);
    for (int chain = first; chain <= last; chain++) begin
      sent[chain].push_back(scan_in[chain]);
      shifts[chain]++;
    end
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) next_bit(chain);
  end

  always @(posedge core_clk) begin
    shift(0, RING_CHAIN - 1);
    #15.0;
    for (int chain = 0; chain < RING_CHAIN; chain++) observe(chain);
    for (int chain = 0; chain < RING_CHAIN; chain++) next_bit(chain);
  end

  always @(posedge ring_clk) begin
    shift(RING_CHAIN, RING_CHAIN);
    #15.0;
    observe(RING_CHAIN);
    next_bit(RING_CHAIN);
  end

  // Ends once every chain has shown its length and as many bits again, or at
  // the cycle limit
  function automatic bit complete();
    for (int chain = 0; chain < CHAINS; chain++)
      if (length[chain] < 0 || checked[chain] < length[chain] + EXTRA_BITS) return 0;
    return 1;
  endfunction

  initial begin
    int cycle = 0;
    while (cycle < limit && !complete()) begin
      @(negedge core_clk);
      cycle++;
    end
    repeat (2) @(negedge ring_clk);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) $error("CHAIN %0d never known after %0d shifts", chain, shifts[chain]);
      $display("CHAIN %0d length %0d checked %0d mismatches %0d", chain, length[chain], checked[chain],
               mismatches[chain]);
    end
    $display("SCAN done after %0d core cycles", cycle);
    $finish;
  end

endmodule
