// RE input, estimator and equalizer, printing each job for the checker
`timescale 1ns/1ps
module tb_frontend;

  import nrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8 clk = !clk;

  // Case file: one line per RE, "first user word"
  int          re_count;
  logic [31:0] re_words [$];
  logic        re_firsts [$];
  logic [7:0]  re_users [$];
  int          gaps_mode;
  int          stall_mode;
  int          seed;
  string       case_path;
  int          cell_id;
  int          soft_shift;
  int          reset_at;
  int          pause_at;
  int          gap_limit;

  // Stream side
  logic [31:0] re_data;
  logic        re_first;
  logic [7:0]  re_user;
  logic        re_valid;
  logic        re_ready;

  logic        ram_en;
  logic [8:0]  ram_addr;
  logic [31:0] ram_data;
  logic        sf_avail;
  logic        sf_half;
  logic [7:0]  sf_user;
  logic [15:0] sf_gap;
  logic        sf_release;

  nrx_re_input u_re_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_data    (re_data),
    .re_first   (re_first),
    .re_user    (re_user),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .ram_en     (ram_en),
    .ram_addr   (ram_addr),
    .ram_data   (ram_data),
    .sf_avail   (sf_avail),
    .sf_half    (sf_half),
    .sf_user    (sf_user),
    .sf_gap     (sf_gap),
    .sf_release (sf_release)
  );

  logic        chest_re_en;
  logic [8:0]  chest_re_addr;
  logic        eq_re_en;
  logic [8:0]  eq_re_addr;
  logic [31:0] re_rd_data;

  nrx_sram_512x32 u_re_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (ram_en),
    .a_we    (1'b1),
    .a_mask  (4'hf),
    .a_addr  (ram_addr),
    .a_wdata (ram_data),
    .a_rdata (),
    .b_en    (chest_re_en || eq_re_en),
    .b_addr  (chest_re_en ? chest_re_addr : eq_re_addr),
    .b_rdata (re_rd_data)
  );

  global_cfg_t global_cfg;
  logic [1:0]  proc_active;
  logic        nb_load;
  logic        nb_proc;
  logic        job_start;
  logic        job_proc;
  logic        job_new_block;
  logic        job_restart;
  logic [3:0]  job_subframe;
  logic        job_frame_odd;
  logic [8:0]  job_cell_id;
  logic        job_done;
  logic        eq_start;
  logic        eq_half;
  logic [8:0]  eq_cell_id;
  logic [15:0] eq_h0_i;
  logic [15:0] eq_h0_q;
  logic [15:0] eq_h1_i;
  logic [15:0] eq_h1_q;
  logic [15:0] eq_phase;
  logic [15:0] eq_step;
  logic [4:0]  eq_shift;
  logic        eq_done;

  nrx_chest u_chest (
    .clk           (clk),
    .rst_n         (rst_n),
    .global_cfg    (global_cfg),
    .cfg_arrived   (3'b111),
    .sf_avail      (sf_avail),
    .sf_half       (sf_half),
    .sf_user       (sf_user),
    .sf_gap        (sf_gap),
    .sf_release    (sf_release),
    .proc_active   (proc_active),
    .proc_held     (proc_held),
    .nb_load       (nb_load),
    .nb_proc       (nb_proc),
    .re_en         (chest_re_en),
    .re_addr       (chest_re_addr),
    .re_data       (re_rd_data),
    .job_start     (job_start),
    .job_proc      (job_proc),
    .job_new_block (job_new_block),
    .job_restart   (job_restart),
    .job_subframe  (job_subframe),
    .job_frame_odd (job_frame_odd),
    .job_cell_id   (job_cell_id),
    .job_done      (job_done),
    .eq_start      (eq_start),
    .eq_half       (eq_half),
    .eq_cell_id    (eq_cell_id),
    .eq_h0_i       (eq_h0_i),
    .eq_h0_q       (eq_h0_q),
    .eq_h1_i       (eq_h1_i),
    .eq_h1_q       (eq_h1_q),
    .eq_phase      (eq_phase),
    .eq_step       (eq_step),
    .eq_shift      (eq_shift),
    .eq_done       (eq_done)
  );

  logic       soft_valid;
  logic       soft_ready;
  logic [5:0] soft_value;

  nrx_equalizer u_equalizer (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (eq_start),
    .half       (eq_half),
    .cell_id    (eq_cell_id),
    .h0_i       (eq_h0_i),
    .h0_q       (eq_h0_q),
    .h1_i       (eq_h1_i),
    .h1_q       (eq_h1_q),
    .phase      (eq_phase),
    .step       (eq_step),
    .shift      (eq_shift),
    .done       (eq_done),
    .re_en      (eq_re_en),
    .re_addr    (eq_re_addr),
    .re_data    (re_rd_data),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_value (soft_value)
  );

  // Scheduler stand-in: a process is active from its first new block, and
  // process 0 is held for a while after job hold_after
  int   jobs;
  int   hold_after;
  int   hold_cycles;
  int   ready_low;
  logic [1:0] proc_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_active <= 2'b00;
      proc_held   <= 2'b00;
      hold_cycles <= 0;
      ready_low   <= 0;
    end else begin
      if (nb_load) begin
        proc_active[nb_proc] <= 1'b1;
      end
      if (job_done && jobs + 1 == hold_after) begin
        proc_held[0] <= 1'b1;
        hold_cycles  <= 20000;
      end else if (hold_cycles > 0) begin
        hold_cycles <= hold_cycles - 1;
        if (hold_cycles == 1) begin
          proc_held[0] <= 1'b0;
        end
      end
      if (!re_ready && re_valid) begin
        ready_low <= ready_low + 1;
      end
    end
  end

  // A held process's subframe must never start
  always_ff @(posedge clk) begin
    if (job_start && proc_held[job_proc]) begin
      $error("job started for a held process");
    end
  end

  // Combiner stand-in: takes 304 values per job, then reports the job done
  int soft_taken;
  int job_cycles;
  int job_cycles_max;
  logic counting;

  always_ff @(posedge clk) begin
    soft_ready <= stall_mode != 0 ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_taken <= 0;
      job_done   <= 1'b0;
      jobs       <= 0;
      counting   <= 1'b0;
      job_cycles <= 0;
      job_cycles_max <= 0;
    end else begin
      job_done <= 1'b0;
      if (job_start) begin
        $display("START %0d %0d %0d %0d %0d", job_proc, job_new_block, job_restart, job_subframe, job_frame_odd);
        counting   <= 1'b1;
        job_cycles <= 0;
      end else if (counting) begin
        job_cycles <= job_cycles + 1;
      end
      if (eq_start) begin
        $display("ESTIMATE %0d", job_cycles);
        $display("JOB %0d %0d %0d %0d %0d %0d %0d", $signed(eq_h0_i), $signed(eq_h0_q), $signed(eq_h1_i),
                 $signed(eq_h1_q), eq_phase, eq_step, eq_shift);
      end
      if (soft_valid && soft_ready) begin
        $display("SOFT %0d", $signed(soft_value));
        if (soft_taken == SOFT_PER_SUBFRAME - 1) begin
          $display("JOBDONE");
          soft_taken <= 0;
          job_done   <= 1'b1;
          jobs       <= jobs + 1;
          counting   <= 1'b0;
          if (job_cycles > job_cycles_max) begin
            job_cycles_max <= job_cycles;
          end
        end else begin
          soft_taken <= soft_taken + 1;
        end
      end
    end
  end

  // Stream driver
  int next_re;

  initial begin
    int file;
    int code;
    int first;
    int user;
    int word;
    int subframes;
    int jobs_expected;
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("gaps=%d", gaps_mode)) gaps_mode = 0;
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cell=%d", cell_id)) cell_id = 0;
    if (!$value$plusargs("shift=%d", soft_shift)) soft_shift = 0;
    if (!$value$plusargs("hold_after=%d", hold_after)) hold_after = -1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("pause_at=%d", pause_at)) pause_at = -1;
    if (!$value$plusargs("gap_limit=%d", gap_limit)) gap_limit = 1016;
    void'($urandom(seed));
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    subframes = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%d %d %h\n", first, user, word);
      if (code == 3) begin
        re_firsts.push_back(first[0]);
        re_users.push_back(user[7:0]);
        re_words.push_back(word[31:0]);
        if (first != 0) subframes++;
      end
    end
    $fclose(file);
    re_count = re_words.size();
    if (!$value$plusargs("jobs=%d", jobs_expected)) jobs_expected = subframes;

    global_cfg = GLOBAL_RESET;
    global_cfg.cell_id    = 9'(cell_id);
    global_cfg.soft_shift = 4'(soft_shift);
    global_cfg.gap_limit  = 16'(gap_limit);

    re_valid = 1'b0;
    re_first = 1'b0;
    re_user  = 8'd0;
    re_data  = 32'd0;
    next_re  = 0;
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // The handshake is judged at the edge and new values are driven 1 ns after it
    while (next_re < re_count) begin
      @(posedge clk);
      if (re_valid && re_ready) begin
        next_re++;
      end
      #1;
      // A core reset of minimum length in mid-traffic; the stream goes on
      // offering REs during it and in the first cycle after it.
      if (next_re == reset_at) begin
        reset_at = -1;
        $display("RESET");
        rst_n = 1'b0;
        repeat (21) @(posedge clk);
        #1;
        rst_n = 1'b1;
      end
      // A pause in the stream, long against GAP_LIMIT
      if (next_re == pause_at) begin
        pause_at = -1;
        re_valid = 1'b0;
        repeat (12000) @(posedge clk);
        #1;
      end
      if (next_re < re_count && (gaps_mode == 0 || $urandom_range(0, 2) != 0)) begin
        re_valid = 1'b1;
        re_data  = re_words[next_re];
        re_first = re_firsts[next_re];
        re_user  = re_users[next_re];
      end else begin
        re_valid = 1'b0;
      end
    end
    re_valid = 1'b0;

    fork
      if (jobs_expected >= 0) begin
        wait (jobs == jobs_expected);
      end else begin
        // After a reset the count restarts: end once the buffer has drained
        int idle;
        idle = 0;
        while (idle < 200) begin
          @(posedge clk);
          idle = (!sf_avail && u_chest.state == 0) ? idle + 1 : 0;
        end
      end
      begin
        repeat (subframes * 6000 + 10000) @(posedge clk);
        $display("TIMEOUT after %0d jobs of %0d", jobs, jobs_expected);
        $fatal(1, "time-out");
      end
    join_any
    repeat (20) @(posedge clk);
    $display("FIGURE job_cycles_max %0d", job_cycles_max);
    $display("FIGURE ready_low_cycles %0d", ready_low);
    $display("DONE %0d", jobs);
    $finish;
  end

endmodule
