// Unit testbench of the register ring node
`timescale 1ns/1ps
module tb_ring_node;

  import nrx_pkg::*;

  localparam logic [6:0] NODE = 7'h21;
  localparam int ENGINES = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_last = 1'b0;
  logic [7:0]   tx_data;
  logic         tx_valid;
  logic         tx_last;
  global_cfg_t  global_cfg;
  proc_cfg_t    proc_cfg [2];
  logic [2:0]   set_written;
  logic [2:0]   sync_pending = '0;
  logic         core_up = 1'b0;
  proc_status_t status [2];

  always #20 clk = !clk;

  nrx_ring_node #(
    .NODE_ADDRESS (NODE),
    .ENGINES      (ENGINES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_rx_data  (rx_data),
    .ring_rx_valid (rx_valid),
    .ring_rx_last  (rx_last),
    .ring_tx_data  (tx_data),
    .ring_tx_valid (tx_valid),
    .ring_tx_last  (tx_last),
    .global_cfg    (global_cfg),
    .proc_cfg      (proc_cfg),
    .set_written   (set_written),
    .sync_pending  (sync_pending),
    .core_up       (core_up),
    .status        (status)
  );

  int errors = 0;
  bit trace = 0;
  int checked_bytes = 0;

  // Register model: value and writable bits of each address
  logic [31:0] model [128];
  logic [31:0] writable [128];
  int          set_of [128];
  int          expected_writes [3];
  int          seen_writes [3];

  function automatic void model_reset();
    for (int a = 0; a < 128; a++) begin
      model[a]    = '0;
      writable[a] = '0;
      set_of[a]   = -1;
    end
    model[8'h00] = {24'h4E5258, 8'(ENGINES)};
    model[8'h01] = 32'h0008_1000;
    model[8'h02] = 32'h0000_03F8;
    model[8'h03] = 32'h0;
    writable[8'h01] = 32'h0F0F_11FF;
    writable[8'h02] = 32'h0000_FFFF;
    writable[8'h03] = 32'hFFFF_FFFF;
    set_of[8'h01] = 0;
    set_of[8'h02] = 0;
    for (int p = 0; p < 2; p++) begin
      model[8'h08 + 4*p] = 32'h0000_0028;
      model[8'h09 + 4*p] = 32'h000A_0003;
      model[8'h0A + 4*p] = 32'h0000_0101;
      model[8'h0B + 4*p] = 32'h0;
      writable[8'h08 + 4*p] = 32'h0000_0FFF;
      writable[8'h09 + 4*p] = 32'h03FF_01FF;
      writable[8'h0A + 4*p] = 32'h0000_070F;
      writable[8'h0B + 4*p] = 32'h0000_FFFF;
      for (int r = 0; r < 4; r++) begin
        set_of[8'h08 + 4*p + r] = p + 1;
      end
    end
  endfunction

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

  function automatic logic [31:0] read_model(logic [6:0] a);
    if (a == 7'h10) begin
      return status_word(status[0]);
    end
    if (a == 7'h11) begin
      return status_word(status[1]);
    end
    if (a == 7'h12) begin
      return {28'd0, core_up, sync_pending};
    end
    return model[a];
  endfunction

  // Expected bytes on the ring output, in order
  logic [8:0] expect_queue [$];

  // Latency check: the output repeats the input one cycle later
  logic rx_valid_q = 1'b0;
  logic rx_last_q = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid_q <= 1'b0;
      rx_last_q  <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid;
      rx_last_q  <= rx_last;
    end
  end

  int negedges = 0;

  always @(negedge clk) begin
    negedges++;
    if (negedges > 1 && $isunknown({tx_data, tx_valid, tx_last, global_cfg, proc_cfg[0], proc_cfg[1], set_written})) begin
      $error("an output is unknown");
      errors++;
    end
    if (tx_valid !== rx_valid_q || tx_last !== rx_last_q) begin
      $error("valid or last not one cycle behind the input: tx_valid %b tx_last %b", tx_valid, tx_last);
      errors++;
    end
    if (tx_valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        $error("unexpected byte %h", tx_data);
        errors++;
      end else begin
        logic [8:0] e;
        e = expect_queue.pop_front();
        if ({tx_last, tx_data} !== e) begin
          $error("byte %h last %b, expected %h last %b", tx_data, tx_last, e[7:0], e[8]);
          errors++;
        end
        checked_bytes++;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (set_written[s] === 1'b1) begin
        seen_writes[s]++;
      end
    end
  end

  // Configuration outputs against the model
  task automatic check_outputs();
    logic [31:0] w;
    w = '0;
    w[8:0]   = global_cfg.cell_id;
    w[12]    = global_cfg.early_stop;
    w[19:16] = global_cfg.max_iterations;
    w[27:24] = global_cfg.soft_shift;
    if (w !== model[1] || {16'd0, global_cfg.gap_limit} !== model[2]) begin
      $error("global set %h %h differs from the registers %h %h", w, global_cfg.gap_limit, model[1], model[2]);
      errors++;
    end
    for (int p = 0; p < 2; p++) begin
      if ({20'd0, proc_cfg[p].k} !== model[8 + 4*p] ||
          {6'd0, proc_cfg[p].f2, 7'd0, proc_cfg[p].f1} !== model[9 + 4*p] ||
          {21'd0, proc_cfg[p].m_rep, 4'd0, proc_cfg[p].n_sf} !== model[10 + 4*p] ||
          {16'd0, proc_cfg[p].rnti} !== model[11 + 4*p]) begin
        $error("process set %0d differs from the registers", p);
        errors++;
      end
    end
    for (int s = 0; s < 3; s++) begin
      if (seen_writes[s] != expected_writes[s]) begin
        $error("set %0d: %0d write pulses, expected %0d", s, seen_writes[s], expected_writes[s]);
        errors++;
      end
    end
  endtask

  // Sends one byte, with a random idle gap before it
  task automatic put_byte(logic [7:0] data, logic last, int gap_percent);
    while ($urandom_range(99) < gap_percent) begin
      @(negedge clk);
      rx_valid <= 1'b0;
      rx_data  <= 8'($urandom);
      rx_last  <= 1'($urandom);
    end
    @(negedge clk);
    rx_valid <= 1'b1;
    rx_data  <= data;
    rx_last  <= last;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rx_valid <= 1'b0;
      rx_last  <= 1'b0;
    end
  endtask

  // Sends a frame of any length and queues what the node must send on
  task automatic frame(logic [7:0] bytes [$], int gap_percent);
    logic        mine;
    logic        write;
    logic [6:0]  address;
    logic [31:0] read_word;
    logic [31:0] data;
    logic [7:0]  out;
    mine    = 1'b0;
    write   = 1'b0;
    address = '0;
    read_word = '0;
    data = '0;
    for (int i = 0; i < bytes.size(); i++) begin
      logic last;
      last = (i == bytes.size() - 1);
      out  = bytes[i];
      if (i == 0) begin
        mine = (bytes[0][6:0] == NODE) && !bytes[0][7];
        if (mine) begin
          out[7] = 1'b1;
        end
      end else if (i == 1) begin
        write   = bytes[1][7];
        address = bytes[1][6:0];
        read_word = read_model(address);
      end else if (i <= 5) begin
        data[8*(i-2) +: 8] = bytes[i];
        if (mine && !write) begin
          out = read_word[8*(i-2) +: 8];
        end
      end
      expect_queue.push_back({last, out});
      if (trace) begin
        $display("%0t frame byte %0d of %0d: %h expect %h", $time, i, bytes.size(), bytes[i], out);
      end
      put_byte(bytes[i], last, gap_percent);
    end
    if (mine && write && bytes.size() == 6) begin
      model[address] = (model[address] & ~writable[address]) | (data & writable[address]);
      if (set_of[address] >= 0) begin
        expected_writes[set_of[address]]++;
      end
    end
    idle(1);
  endtask

  function automatic void six(ref logic [7:0] bytes [$], input logic [7:0] b0, b1, b2, b3, b4, b5);
    bytes.delete();
    bytes.push_back(b0);
    bytes.push_back(b1);
    bytes.push_back(b2);
    bytes.push_back(b3);
    bytes.push_back(b4);
    bytes.push_back(b5);
  endfunction

  task automatic write_reg(logic [6:0] node, logic [6:0] address, logic [31:0] data, int gap_percent);
    logic [7:0] bytes [$];
    six(bytes, {1'b0, node}, {1'b1, address}, data[7:0], data[15:8], data[23:16], data[31:24]);
    frame(bytes, gap_percent);
  endtask

  task automatic read_reg(logic [6:0] node, logic [6:0] address, int gap_percent);
    logic [7:0] bytes [$];
    six(bytes, {1'b0, node}, {1'b0, address}, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
    frame(bytes, gap_percent);
  endtask

  task automatic settle();
    idle(3);
    if (expect_queue.size() != 0) begin
      $error("%0d bytes never came out", expect_queue.size());
      errors++;
      expect_queue.delete();
    end
    check_outputs();
  endtask

  task automatic random_status();
    for (int p = 0; p < 2; p++) begin
      status[p].held            = 1'($urandom);
      status[p].last_crc_ok     = 1'($urandom);
      status[p].last_iterations = 4'($urandom);
      status[p].attempts        = 8'($urandom);
      status[p].done            = 1'($urandom);
    end
    sync_pending = 3'($urandom);
    core_up      = 1'($urandom);
  endtask

  initial begin
    int seed;
    logic [7:0] bytes [$];

    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    model_reset();
    for (int s = 0; s < 3; s++) begin
      expected_writes[s] = 0;
      seen_writes[s]     = 0;
    end
    status[0] = '0;
    status[1] = '0;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    // Reset values of every address
    for (int a = 0; a < 128; a++) begin
      read_reg(NODE, 7'(a), 0);
    end
    settle();

    // Every address written with ones, zeros and random data, then read back
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 0; a < 128; a++) begin
        logic [31:0] value;
        value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : $urandom;
        write_reg(NODE, 7'(a), value, 20);
        read_reg(NODE, 7'(a), 20);
      end
      settle();
    end

    // Status and synchronization inputs
    repeat (20) begin
      random_status();
      read_reg(NODE, 7'h10, 10);
      read_reg(NODE, 7'h11, 10);
      read_reg(NODE, 7'h12, 10);
    end
    settle();

    // Frames for other nodes and frames already done pass unchanged
    repeat (200) begin
      logic [6:0] node;
      node = 7'($urandom);
      if (node == NODE) begin
        node = node + 7'd1;
      end
      write_reg(node, 7'($urandom_range(15)), $urandom, 30);
      six(bytes, {1'b1, NODE}, {1'b1, 7'($urandom_range(15))}, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
      frame(bytes, 30);
      six(bytes, {1'b1, NODE}, {1'b0, 7'($urandom_range(18))}, 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom));
      frame(bytes, 30);
    end
    settle();

    // Frames of every wrong length from 1 to 9 bytes, reads and writes
    repeat (40) begin
      for (int length = 1; length <= 9; length++) begin
        if (length != 6) begin
          bytes.delete();
          bytes.push_back({1'b0, NODE});
          for (int i = 1; i < length; i++) begin
            bytes.push_back(8'($urandom));
          end
          if (length > 1) begin
            bytes[1] = {1'($urandom), 3'd0, 4'($urandom_range(15))};
          end
          frame(bytes, 25);
        end
      end
      read_reg(NODE, 7'($urandom_range(15)), 25);
    end
    settle();

    // Random mix of everything
    repeat (2000) begin
      int kind;
      kind = $urandom_range(9);
      if (kind < 4) begin
        write_reg(NODE, 7'($urandom_range(19)), $urandom, 40);
      end else if (kind < 7) begin
        read_reg(NODE, 7'($urandom_range(19)), 40);
      end else if (kind < 8) begin
        random_status();
        read_reg(NODE, 7'h10 + 7'($urandom_range(2)), 40);
      end else begin
        bytes.delete();
        for (int i = 0; i < $urandom_range(1, 8); i++) begin
          bytes.push_back(8'($urandom));
        end
        bytes[0] = {1'($urandom), ($urandom_range(1) == 0) ? NODE : 7'($urandom)};
        frame(bytes, 40);
      end
    end
    settle();

    // Ring reset in the middle of a frame: bytes are dropped, registers
    // return to reset values, and the next byte starts a frame
    for (int cut = 0; cut < 6; cut++) begin
      write_reg(NODE, 7'h03, $urandom, 0);
      write_reg(NODE, 7'h08, $urandom, 0);
      settle();
      six(bytes, {1'b0, NODE}, 8'h83, 8'h11, 8'h22, 8'h33, 8'h44);
      for (int i = 0; i <= cut; i++) begin
        if (i < cut) begin
          expect_queue.push_back({1'b0, (i == 0) ? (bytes[0] | 8'h80) : bytes[i]});
        end
        put_byte(bytes[i], 1'b0, 0);
      end
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      expect_queue.delete();
      idle(5);
      if (tx_valid !== 1'b0) begin
        $error("bytes forwarded during reset");
        errors++;
      end
      // Released just after an edge, as the reset synchronizer does
      @(posedge clk);
      #5;
      rst_n = 1'b1;
      model_reset();
      for (int s = 0; s < 3; s++) begin
        expected_writes[s] = 0;
        seen_writes[s]     = 0;
      end
      // An access in the first cycle after the reset
      read_reg(NODE, 7'h03, 0);
      read_reg(NODE, 7'h08, 0);
      write_reg(NODE, 7'h03, 32'hA5A5_0000 + cut, 0);
      read_reg(NODE, 7'h03, 0);
      settle();
    end

    $display("ring node: %0d bytes checked, %0d errors", checked_bytes, errors);
    if (errors == 0) begin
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
