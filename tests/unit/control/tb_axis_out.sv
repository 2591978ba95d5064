// Unit testbench of the AXI4-Stream block output
`timescale 1ns/1ps
module tb_axis_out;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = !clk;

  logic        start = 1'b0;
  logic [11:0] k = 12'd40;
  logic        busy;
  logic [6:0]  hd_rd_addr;
  logic [31:0] hd_rd_data;
  logic [31:0] tdata;
  logic [3:0]  tkeep;
  logic        tlast;
  logic [0:0]  tuser;
  logic        tvalid;
  logic        tready = 1'b0;

  nrx_axis_out dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .k             (k),
    .busy          (busy),
    .hd_rd_addr    (hd_rd_addr),
    .hd_rd_data    (hd_rd_data),
    .m_axis_tdata  (tdata),
    .m_axis_tkeep  (tkeep),
    .m_axis_tlast  (tlast),
    .m_axis_tuser  (tuser),
    .m_axis_tvalid (tvalid),
    .m_axis_tready (tready)
  );

  // Hard-decision buffer: read data one cycle after the address
  logic [31:0] buffer [128];

  always @(posedge clk) begin
    hd_rd_data <= buffer[hd_rd_addr];
  end

  int errors = 0;
  int packets = 0;
  int words = 0;
  int stalls = 0;

  task automatic fail(string text);
    $error("%0t: %s", $time, text);
    errors++;
  endtask

  // Expected word w of a block of k bits: bytes bit-reversed, bytes past
  // the block cleared
  function automatic logic [31:0] expected_word(int w, int block_k, output logic [3:0] keep, output logic last);
    int bytes;
    int last_word;
    logic [31:0] v;
    bytes = (block_k - 24) / 8;
    last_word = (bytes + 3) / 4 - 1;
    last = (w == last_word);
    keep = 4'hf;
    if (last && (bytes % 4) != 0) begin
      keep = 4'((1 << (bytes % 4)) - 1);
    end
    for (int i = 0; i < 32; i++) begin
      v[(i / 8) * 8 + 7 - (i % 8)] = buffer[w][i];
    end
    for (int b = 0; b < 4; b++) begin
      if (!keep[b]) begin
        v[8*b +: 8] = 8'd0;
      end
    end
    return v;
  endfunction

  // Sink: random ready, checks every word and the AXI rules
  int  ready_percent = 100;
  int  sink_k = 40;
  int  sink_word = 0;
  bit  sink_open = 1'b0;
  int  packet_done = 0;
  int  first_valid_cycle = -1;
  int  cycle = 0;
  int  full_rate_packets = 0;
  logic        held_valid = 1'b0;
  logic [37:0] held_beat;

  always @(negedge clk) begin
    tready <= ($urandom_range(99) < ready_percent);
  end

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      held_valid <= 1'b0;
      sink_open  <= 1'b0;
    end else begin
      if ($isunknown({tvalid, busy}) || (tvalid && $isunknown({tdata, tkeep, tlast, tuser}))) begin
        fail("unknown output");
      end
      if (held_valid && (!tvalid || {tdata, tkeep, tlast, tuser} !== held_beat)) begin
        fail("valid dropped or data changed while stalled");
      end
      held_valid <= tvalid && !tready;
      held_beat  <= {tdata, tkeep, tlast, tuser};
      if (tvalid && !tready) begin
        stalls++;
      end
      if (tvalid && tready) begin
        logic [31:0] v;
        logic [3:0]  keep;
        logic        last;
        if (tuser[0]) begin
          if (sink_open) begin
            fail("first word inside a block");
          end
          sink_open = 1'b1;
          sink_word = 0;
          first_valid_cycle = cycle;
        end else if (!sink_open) begin
          fail("word outside a block");
        end
        v = expected_word(sink_word, sink_k, keep, last);
        if (tdata !== v || tkeep !== keep || tlast !== last) begin
          fail($sformatf("word %0d of K = %0d: %h %b %b, expected %h %b %b", sink_word, sink_k, tdata, tkeep, tlast, v, keep, last));
        end
        words++;
        sink_word++;
        if (last) begin
          sink_open = 1'b0;
          packet_done++;
          if (ready_percent == 100 && cycle - first_valid_cycle != sink_word - 1) begin
            fail($sformatf("K = %0d took %0d cycles for %0d words at full ready", sink_k, cycle - first_valid_cycle + 1, sink_word));
          end
          if (ready_percent == 100) begin
            full_rate_packets++;
          end
        end
      end
    end
  end

  // busy from the cycle after start until the cycle after the last word
  logic busy_model = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_model <= 1'b0;
    end else if (start) begin
      busy_model <= 1'b1;
    end else if (tvalid && tready && tlast) begin
      busy_model <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (rst_n && busy !== busy_model) begin
      fail($sformatf("busy %b, expected %b", busy, busy_model));
    end
    if (cycle > 1 && $isunknown({tvalid, tdata, tkeep, tlast, tuser, busy, hd_rd_addr})) begin
      fail("an output is unknown");
    end
    if (!rst_n && (tvalid !== 1'b0 || busy !== 1'b0)) begin
      fail("valid or busy during reset");
    end
  end

  task automatic send_block(int block_k);
    for (int w = 0; w < 128; w++) begin
      buffer[w] = $urandom;
    end
    sink_k = block_k;
    @(negedge clk);
    k <= 12'(block_k);
    start <= 1'b1;
    @(negedge clk);
    start <= 1'b0;
    k <= 12'($urandom);
    repeat ($urandom_range(0, 3)) @(negedge clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (busy === 1'b1 && guard < 100000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      fail("block never finished");
    end
  endtask

  int sizes [4] = '{40, 48, 56, 2560};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int w = 0; w < 128; w++) begin
      buffer[w] = '0;
    end

    repeat (3) @(negedge clk);
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Full rate: one word a cycle while ready stays high
    ready_percent = 100;
    for (int i = 0; i < 4; i++) begin
      send_block(sizes[i]);
      wait_idle();
    end

    // Random stalls at several ready rates, and other block sizes
    foreach (sizes[i]) begin
      for (int rate = 10; rate <= 90; rate += 20) begin
        ready_percent = rate;
        repeat (3) begin
          send_block(sizes[i]);
          wait_idle();
        end
      end
    end
    repeat (60) begin
      int block_k;
      block_k = 8 * $urandom_range(5, 320);
      ready_percent = $urandom_range(20, 100);
      send_block(block_k);
      wait_idle();
    end

    // Core reset in mid-block: the next block starts with tuser
    repeat (40) begin
      int blocks_before;
      ready_percent = $urandom_range(30, 100);
      send_block(2560);
      repeat ($urandom_range(1, 120)) @(negedge clk);
      #1;
      rst_n = 1'b0;
      repeat (21) @(negedge clk);
      @(posedge clk);
      #1;
      rst_n = 1'b1;
      blocks_before = packet_done;
      send_block(sizes[$urandom_range(3)]);
      wait_idle();
      if (packet_done != blocks_before + 1) begin
        fail("no complete block after the reset");
      end
    end

    $display("output: %0d blocks, %0d words, %0d stalled cycles, %0d blocks at full ready, %0d errors",
             packet_done, words, stalls, full_rate_packets, errors);
    if (errors == 0 && full_rate_packets >= 4) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
