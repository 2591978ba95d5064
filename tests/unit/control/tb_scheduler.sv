// Unit testbench of the HARQ scheduler
`timescale 1ns/1ps
module tb_scheduler;

  import nrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8075 clk = !clk;

  global_cfg_t  global_cfg;
  proc_cfg_t    proc_landing [2];
  proc_cfg_t    proc_work [2];
  logic         nb_load = 1'b0;
  logic         nb_proc = 1'b0;
  logic         sf_done = 1'b0;
  logic         sf_done_proc = 1'b0;
  logic         sf_cycle_end = 1'b0;
  logic [1:0]   proc_active;
  logic [1:0]   proc_held;
  logic         dec_owner_valid;
  logic         dec_owner_proc;
  logic         dec_start;
  logic [11:0]  dec_k;
  logic [8:0]   dec_f1;
  logic [9:0]   dec_f2;
  logic [3:0]   dec_max_iterations;
  logic         dec_early_stop;
  logic         dec_done = 1'b0;
  logic         dec_crc_ok = 1'b0;
  logic [3:0]   dec_iterations = '0;
  logic         out_start;
  logic [11:0]  out_k;
  logic         out_busy = 1'b0;
  proc_status_t status [2];
  logic         harq_valid;
  logic         harq_proc;
  logic         harq_crc_ok;
  logic [3:0]   harq_iterations;
  logic [1:0]   harq_busy;

  nrx_scheduler dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .global_cfg         (global_cfg),
    .proc_landing       (proc_landing),
    .proc_work          (proc_work),
    .nb_load            (nb_load),
    .nb_proc            (nb_proc),
    .sf_done            (sf_done),
    .sf_done_proc       (sf_done_proc),
    .sf_cycle_end       (sf_cycle_end),
    .proc_active        (proc_active),
    .proc_held          (proc_held),
    .dec_owner_valid    (dec_owner_valid),
    .dec_owner_proc     (dec_owner_proc),
    .dec_start          (dec_start),
    .dec_k              (dec_k),
    .dec_f1             (dec_f1),
    .dec_f2             (dec_f2),
    .dec_max_iterations (dec_max_iterations),
    .dec_early_stop     (dec_early_stop),
    .dec_done           (dec_done),
    .dec_crc_ok         (dec_crc_ok),
    .dec_iterations     (dec_iterations),
    .out_start          (out_start),
    .out_k              (out_k),
    .out_busy           (out_busy),
    .status             (status),
    .harq_valid         (harq_valid),
    .harq_proc          (harq_proc),
    .harq_crc_ok        (harq_crc_ok),
    .harq_iterations    (harq_iterations),
    .harq_busy          (harq_busy)
  );

  int errors = 0;
  bit trace = 1'b0;
  int attempts_seen = 0;
  int passes_seen = 0;
  int both_waiting = 0;
  int output_blocked = 0;

  task automatic fail(string text);
    $error("%0t: %s", $time, text);
    errors++;
  endtask

  // Reference state, updated at each edge from the same inputs
  logic [1:0] m_active;
  logic [1:0] m_held;
  logic [1:0] m_done;
  logic [7:0] m_attempts [2];
  logic [1:0] m_last_crc;
  logic [3:0] m_last_iterations [2];
  proc_cfg_t  m_work [2];
  logic       m_decoding;
  logic       m_owner;
  logic       m_start;
  proc_cfg_t  m_attempt_cfg;
  logic [3:0] m_limit;
  logic       m_early;
  logic       m_harq_valid;
  logic       m_harq_proc;
  logic       m_harq_crc;
  logic [3:0] m_harq_iterations;
  logic       m_out_start;
  int         m_queue [$];

  function automatic logic [3:0] clamp(logic [3:0] v);
    if (v == 4'd0) begin
      return 4'd1;
    end
    if (v > 4'd8) begin
      return 4'd8;
    end
    return v;
  endfunction

  function automatic void model_reset();
    m_active = '0;
    m_held = '0;
    m_done = '0;
    m_attempts[0] = '0;
    m_attempts[1] = '0;
    m_last_crc = '0;
    m_last_iterations[0] = '0;
    m_last_iterations[1] = '0;
    m_work[0] = PROC_RESET;
    m_work[1] = PROC_RESET;
    m_decoding = 1'b0;
    m_owner = 1'b0;
    m_start = 1'b0;
    m_harq_valid = 1'b0;
    m_out_start = 1'b0;
    m_queue.delete();
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      logic launch;
      logic finish;
      int   next;
      logic cycle_end;
      logic new_block;
      finish = dec_done && m_decoding;
      cycle_end = sf_done && sf_cycle_end && m_active[sf_done_proc];
      new_block = nb_load && !m_held[nb_proc];
      if (trace && (nb_load || sf_done || dec_done)) begin
        $display("%0t nb %b/%b sf %b/%b end %b done %b active %b held %b", $time, nb_load, nb_proc, sf_done, sf_done_proc, sf_cycle_end, dec_done, m_active, m_held);
      end
      launch = (m_queue.size() > 0) && !m_decoding && !out_busy && !m_out_start;
      if (m_queue.size() > 1) begin
        both_waiting++;
      end
      if ((m_queue.size() > 0) && !m_decoding && (out_busy || m_out_start)) begin
        output_blocked++;
      end

      m_harq_valid = finish;
      m_out_start  = finish && dec_crc_ok;
      m_start      = launch;
      if (finish) begin
        m_harq_proc       = m_owner;
        m_harq_crc        = dec_crc_ok;
        m_harq_iterations = dec_iterations;
        m_held[m_owner]   = 1'b0;
        m_active[m_owner] = !dec_crc_ok;
        m_done[m_owner]   = dec_crc_ok;
        m_last_crc[m_owner] = dec_crc_ok;
        m_last_iterations[m_owner] = dec_iterations;
        m_attempts[m_owner] = m_attempts[m_owner] + 8'd1;
        m_decoding = 1'b0;
      end
      if (launch) begin
        next = m_queue.pop_front();
        m_owner = 1'(next);
        m_decoding = 1'b1;
        m_attempt_cfg = m_work[next];
        m_limit = clamp(global_cfg.max_iterations);
        m_early = global_cfg.early_stop;
      end
      if (new_block) begin
        m_active[nb_proc] = 1'b1;
        m_done[nb_proc]   = 1'b0;
        m_work[nb_proc]   = proc_landing[nb_proc];
      end
      if (cycle_end) begin
        m_active[sf_done_proc] = 1'b0;
        m_held[sf_done_proc]   = 1'b1;
        m_queue.push_back(int'(sf_done_proc));
      end
    end
  end

  // Outputs against the reference, and never unknown once out of reset
  int negedges = 0;

  always @(negedge clk) begin
    negedges++;
    if (negedges > 1 && $isunknown({proc_active, proc_held, dec_owner_valid, dec_owner_proc, dec_start, dec_k, dec_f1, dec_f2,
                                    dec_max_iterations, dec_early_stop, out_start, out_k, harq_valid, harq_proc, harq_crc_ok,
                                    harq_iterations, harq_busy, status[0], status[1], proc_work[0], proc_work[1]})) begin
      fail("an output is unknown");
    end
    if (rst_n) begin
      if (proc_active !== m_active || proc_held !== m_held || harq_busy !== m_held) begin
        fail($sformatf("active %b held %b busy %b, expected %b %b", proc_active, proc_held, harq_busy, m_active, m_held));
      end
      if (proc_work[0] !== m_work[0] || proc_work[1] !== m_work[1]) begin
        fail("working copy differs");
      end
      if (dec_start !== m_start || dec_owner_valid !== m_decoding) begin
        fail($sformatf("start %b owner_valid %b, expected %b %b", dec_start, dec_owner_valid, m_start, m_decoding));
      end
      if (m_decoding && dec_owner_proc !== m_owner) begin
        fail($sformatf("owner %b, expected %b", dec_owner_proc, m_owner));
      end
      if (m_decoding && (dec_k !== m_attempt_cfg.k || dec_f1 !== m_attempt_cfg.f1 || dec_f2 !== m_attempt_cfg.f2 ||
                         dec_max_iterations !== m_limit || dec_early_stop !== m_early)) begin
        fail("attempt parameters differ");
      end
      if (harq_valid !== m_harq_valid || out_start !== m_out_start) begin
        fail($sformatf("harq_valid %b out_start %b, expected %b %b", harq_valid, out_start, m_harq_valid, m_out_start));
      end
      if (m_harq_valid && (harq_proc !== m_harq_proc || harq_crc_ok !== m_harq_crc || harq_iterations !== m_harq_iterations)) begin
        fail("status pulse fields differ");
      end
      if (m_out_start && out_k !== m_attempt_cfg.k) begin
        fail("out_k differs from the attempt's K");
      end
      for (int p = 0; p < 2; p++) begin
        if (status[p].held !== m_held[p] || status[p].done !== m_done[p] || status[p].attempts !== m_attempts[p] ||
            status[p].last_crc_ok !== m_last_crc[p] || status[p].last_iterations !== m_last_iterations[p]) begin
          fail($sformatf("status of process %0d differs", p));
        end
      end
      if (harq_valid === 1'b1) begin
        attempts_seen++;
        if (harq_crc_ok === 1'b1) begin
          passes_seen++;
        end
      end
    end
  end

  // Decoder: done after a random time
  initial begin
    forever begin
      @(negedge clk);
      if (dec_start === 1'b1) begin
        int latency;
        latency = $urandom_range(2, 60);
        repeat (latency) @(negedge clk);
        if (rst_n && dec_owner_valid) begin
          dec_done       <= 1'b1;
          dec_crc_ok     <= ($urandom_range(2) == 0);
          dec_iterations <= 4'($urandom_range(1, 8));
          @(negedge clk);
          dec_done <= 1'b0;
        end
      end
    end
  end

  // Output: busy from the cycle after out_start for a random time, as a
  // register that out_start sets. Inputs change only at falling edges.
  initial begin
    forever begin
      @(negedge clk);
      if (out_start === 1'b1) begin
        @(negedge clk);
        out_busy <= 1'b1;
        repeat ($urandom_range(1, 120)) @(negedge clk);
        out_busy <= 1'b0;
      end
      if (!rst_n) begin
        out_busy <= 1'b0;
      end
    end
  end

  // Front end: new blocks, subframes and cycle ends at random
  int block_rate = 10;
  int end_rate = 30;

  initial begin
    forever begin
      @(negedge clk);
      nb_load      <= 1'b0;
      sf_done      <= 1'b0;
      sf_cycle_end <= 1'b0;
      if (rst_n && $urandom_range(99) < 20) begin
        logic p;
        p = 1'($urandom);
        if ($urandom_range(99) < block_rate) begin
          if (!m_held[p]) begin
            nb_load <= 1'b1;
            nb_proc <= p;
          end
        end else begin
          sf_done      <= 1'b1;
          sf_done_proc <= p;
          sf_cycle_end <= ($urandom_range(99) < end_rate);
        end
      end
      if ($urandom_range(99) < 3) begin
        global_cfg <= global_cfg_t'({$urandom, $urandom});
      end
      if ($urandom_range(99) < 5) begin
        proc_landing[$urandom_range(1)] <= proc_cfg_t'({$urandom, $urandom});
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    global_cfg      = GLOBAL_RESET;
    proc_landing[0] = PROC_RESET;
    proc_landing[1] = PROC_RESET;
    model_reset();

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    repeat (20000) @(negedge clk);

    // Mostly cycle ends, so both processes wait together
    block_rate = 3;
    end_rate = 80;
    repeat (20000) @(negedge clk);

    // Core reset in mid-sequence, then traffic again
    repeat (20) begin
      block_rate = 10;
      end_rate = 30;
      repeat ($urandom_range(50, 2000)) @(negedge clk);
      #1;
      rst_n = 1'b0;
      repeat (21) @(negedge clk);
      @(posedge clk);
      #1;
      rst_n = 1'b1;
    end
    repeat (5000) @(negedge clk);

    $display("scheduler: %0d attempts, %0d passes, %0d cycles with both waiting, %0d held back by the output, %0d errors",
             attempts_seen, passes_seen, both_waiting, output_blocked, errors);
    if (errors == 0 && attempts_seen > 100 && passes_seen > 30 && both_waiting > 100 && output_blocked > 100) begin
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
