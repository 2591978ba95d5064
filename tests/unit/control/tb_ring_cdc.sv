// Ring node and crossings together, driven by register frames
`timescale 1ns/1ps
module tb_ring_cdc;

  import nrx_pkg::*;

  localparam logic [6:0] NODE = 7'h21;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_raw = 1'b0;
  logic ring_rst_raw = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    #($urandom_range(9615) / 1000.0);
    forever begin
      #4.8075 core_clk = !core_clk;
    end
  end

  always #20 ring_clk = !ring_clk;

  nrx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  nrx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  logic [7:0]   rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_last = 1'b0;
  logic [7:0]   tx_data;
  logic         tx_valid;
  logic         tx_last;
  global_cfg_t  ring_global;
  proc_cfg_t    ring_proc [2];
  logic [2:0]   set_written;
  logic [2:0]   sync_pending;
  logic         ring_core_up;
  proc_status_t ring_status [2];
  global_cfg_t  core_global;
  proc_cfg_t    core_proc [2];
  logic [2:0]   core_arrived;
  proc_status_t core_status [2];

  nrx_ring_node #(
    .NODE_ADDRESS (NODE),
    .ENGINES      (4)
  ) u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .ring_rx_data  (rx_data),
    .ring_rx_valid (rx_valid),
    .ring_rx_last  (rx_last),
    .ring_tx_data  (tx_data),
    .ring_tx_valid (tx_valid),
    .ring_tx_last  (tx_last),
    .global_cfg    (ring_global),
    .proc_cfg      (ring_proc),
    .set_written   (set_written),
    .sync_pending  (sync_pending),
    .core_up       (ring_core_up),
    .status        (ring_status)
  );

  nrx_cfg_cdc u_cfg_cdc (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_global       (ring_global),
    .ring_proc         (ring_proc),
    .ring_set_written  (set_written),
    .ring_sync_pending (sync_pending),
    .ring_core_up      (ring_core_up),
    .ring_status       (ring_status),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_global       (core_global),
    .core_proc         (core_proc),
    .core_cfg_arrived  (core_arrived),
    .core_status       (core_status)
  );

  int errors = 0;
  int frames = 0;

  task automatic fail(string text);
    $error("%0t: %s", $time, text);
    errors++;
  endtask

  // Bytes leaving the node, collected for the frame in flight
  logic [7:0] returned [$];

  always @(posedge ring_clk) begin
    if (tx_valid === 1'b1) begin
      returned.push_back(tx_data);
    end
  end

  task automatic put_byte(logic [7:0] data, logic last);
    @(negedge ring_clk);
    rx_valid <= 1'b1;
    rx_data  <= data;
    rx_last  <= last;
  endtask

  task automatic frame(logic write, logic [6:0] address, logic [31:0] data, output logic [31:0] result);
    returned.delete();
    put_byte({1'b0, NODE}, 1'b0);
    put_byte({write, address}, 1'b0);
    put_byte(data[7:0], 1'b0);
    put_byte(data[15:8], 1'b0);
    put_byte(data[23:16], 1'b0);
    put_byte(data[31:24], 1'b1);
    @(negedge ring_clk);
    rx_valid <= 1'b0;
    rx_last  <= 1'b0;
    @(negedge ring_clk);
    if (returned.size() != 6 || returned[0] !== {1'b1, NODE}) begin
      fail($sformatf("frame came back with %0d bytes", returned.size()));
      result = 'x;
    end else begin
      result = {returned[5], returned[4], returned[3], returned[2]};
    end
    frames++;
  endtask

  task automatic write_reg(logic [6:0] address, logic [31:0] data);
    logic [31:0] unused;
    frame(1'b1, address, data, unused);
  endtask

  task automatic read_reg(logic [6:0] address, output logic [31:0] value);
    frame(1'b0, address, 32'd0, value);
  endtask

  task automatic expect_reg(logic [6:0] address, logic [31:0] expected, string where);
    logic [31:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
    end
  endtask

  // Polls SYNC until it reads the expected value, as a host would
  task automatic wait_sync(logic [31:0] expected, string where);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      read_reg(7'h12, value);
      polls++;
    end while (value !== expected && polls < 20);
    if (value !== expected) begin
      fail($sformatf("%s: SYNC stays %h, expected %h", where, value, expected));
    end
  endtask

  function automatic logic [31:0] status_word(proc_status_t s);
    logic [31:0] w;
    w       = '0;
    w[0]    = s.held;
    w[1]    = s.last_crc_ok;
    w[7:4]  = s.last_iterations;
    w[15:8] = s.attempts;
    w[16]   = s.done;
    return w;
  endfunction

  // Core status as the scheduler drives it: zero in reset
  logic        status_request = 1'b0;
  logic [29:0] status_value = '0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_status[0] <= '0;
      core_status[1] <= '0;
    end else if (status_request) begin
      {core_status[1], core_status[0]} <= status_value;
    end
  end

  task automatic set_status(logic [29:0] v);
    @(negedge core_clk);
    status_value   = v;
    status_request = 1'b1;
    @(negedge core_clk);
    status_request = 1'b0;
  endtask

  task automatic check_core(global_cfg_t g, proc_cfg_t p0, proc_cfg_t p1, string where);
    if (core_global !== g || core_proc[0] !== p0 || core_proc[1] !== p1 || core_arrived !== 3'b111) begin
      fail($sformatf("%s: core copies differ from the ring's", where));
    end
  endtask

  initial begin
    logic [31:0] value;
    global_cfg_t g;
    proc_cfg_t   p0;
    proc_cfg_t   p1;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    #300;
    ring_rst_raw = 1'b1;
    #($urandom_range(0, 200) * 1.0);
    core_rst_raw = 1'b1;

    // Reset values reach the core, then SYNC shows only core_up
    repeat (3) @(negedge ring_clk);
    wait_sync(32'h8, "start");
    check_core(GLOBAL_RESET, PROC_RESET, PROC_RESET, "start");
    expect_reg(7'h01, 32'h0008_1000, "start");
    expect_reg(7'h10, 32'h0, "start");

    // A write is pending right after it lands, and arrives later
    repeat (30) begin
      g = global_cfg_t'({$urandom, $urandom});
      p0 = proc_cfg_t'({$urandom, $urandom});
      p1 = proc_cfg_t'({$urandom, $urandom});
      write_reg(7'h08, {20'd0, p0.k});
      read_reg(7'h12, value);
      if (value[1] !== 1'b1) begin
        fail("set 0 not pending right after its write");
      end
      write_reg(7'h09, {6'd0, p0.f2, 7'd0, p0.f1});
      write_reg(7'h0A, {21'd0, p0.m_rep, 4'd0, p0.n_sf});
      write_reg(7'h0B, {16'd0, p0.rnti});
      write_reg(7'h0C, {20'd0, p1.k});
      write_reg(7'h0D, {6'd0, p1.f2, 7'd0, p1.f1});
      write_reg(7'h0E, {21'd0, p1.m_rep, 4'd0, p1.n_sf});
      write_reg(7'h0F, {16'd0, p1.rnti});
      write_reg(7'h01, {4'd0, g.soft_shift, 4'd0, g.max_iterations, 3'd0, g.early_stop, 3'd0, g.cell_id});
      write_reg(7'h02, {16'd0, g.gap_limit});
      wait_sync(32'h8, "writes");
      check_core(g, p0, p1, "writes");
      set_status(30'($urandom));
      repeat (4) @(negedge ring_clk);
      expect_reg(7'h10, status_word(core_status[0]), "status");
      expect_reg(7'h11, status_word(core_status[1]), "status");
    end

    // Core reset alone: core_up falls, all sets arrive again, status reads 0
    repeat (10) begin
      set_status(30'($urandom) | 30'd1);
      repeat (4) @(negedge ring_clk);
      @(negedge ring_clk);
      #($urandom_range(0, 40) * 1.0);
      core_rst_raw = 1'b0;
      #200;
      core_rst_raw = 1'b1;
      read_reg(7'h12, value);
      if (value[3] !== 1'b0) begin
        fail("core_up still set after a core reset");
      end
      wait_sync(32'h8, "core reset");
      check_core(g, p0, p1, "core reset");
      expect_reg(7'h10, 32'h0, "core reset");
      expect_reg(7'h11, 32'h0, "core reset");
    end

    // Ring reset alone: the core keeps its sets, the ring reads reset values
    // from its first frame on, and STATUS reads 0 until the status changes
    repeat (10) begin
      set_status(30'($urandom) | 30'd1);
      repeat (4) @(negedge ring_clk);
      #($urandom_range(0, 40) * 1.0);
      ring_rst_raw = 1'b0;
      #200;
      ring_rst_raw = 1'b1;
      repeat (2) @(negedge ring_clk);
      expect_reg(7'h08, 32'h0000_0028, "ring reset");
      expect_reg(7'h10, 32'h0, "ring reset");
      wait_sync(32'h8, "ring reset");
      check_core(g, p0, p1, "ring reset");
      set_status(30'($urandom));
      repeat (4) @(negedge ring_clk);
      expect_reg(7'h10, status_word(core_status[0]), "status after ring reset");
      // The host writes its sets again
      write_reg(7'h08, {20'd0, p0.k});
      write_reg(7'h0C, {20'd0, p1.k});
      write_reg(7'h01, {4'd0, g.soft_shift, 4'd0, g.max_iterations, 3'd0, g.early_stop, 3'd0, g.cell_id});
      write_reg(7'h02, {16'd0, g.gap_limit});
      write_reg(7'h09, {6'd0, p0.f2, 7'd0, p0.f1});
      write_reg(7'h0A, {21'd0, p0.m_rep, 4'd0, p0.n_sf});
      write_reg(7'h0B, {16'd0, p0.rnti});
      write_reg(7'h0D, {6'd0, p1.f2, 7'd0, p1.f1});
      write_reg(7'h0E, {21'd0, p1.m_rep, 4'd0, p1.n_sf});
      write_reg(7'h0F, {16'd0, p1.rnti});
      wait_sync(32'h8, "rewrite");
      check_core(g, p0, p1, "rewrite");
    end

    // Both resets: the core receives the reset values
    ring_rst_raw = 1'b0;
    core_rst_raw = 1'b0;
    #250;
    core_rst_raw = 1'b1;
    #($urandom_range(0, 100) * 1.0);
    ring_rst_raw = 1'b1;
    repeat (2) @(negedge ring_clk);
    wait_sync(32'h8, "both resets");
    check_core(GLOBAL_RESET, PROC_RESET, PROC_RESET, "both resets");

    $display("ring and crossing: %0d frames, %0d errors", frames, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("TEST FAIL");
    $finish;
  end

endmodule
