// Front-end chain from the RE stream to the soft banks, with the scheduler
`timescale 1ns/1ps
module tb_chain;

  import nrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8 clk = !clk;

  logic [31:0] re_words [$];
  logic        re_firsts [$];
  logic [7:0]  re_users [$];
  string       case_path;

  global_cfg_t global_cfg;
  proc_cfg_t   proc_landing [2];

  logic [31:0] re_data;
  logic        re_first;
  logic [7:0]  re_user;
  logic        re_valid;
  logic        re_ready;

  logic        re_wr_en;
  logic [8:0]  re_wr_addr;
  logic [31:0] re_wr_data;
  logic        sf_avail;
  logic        sf_half;
  logic [7:0]  sf_user;
  logic [15:0] sf_gap;
  logic        sf_release;
  logic        chest_re_en;
  logic [8:0]  chest_re_addr;
  logic        eq_re_en;
  logic [8:0]  eq_re_addr;
  logic [31:0] re_rd_data;

  nrx_re_input u_re_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .re_data    (re_data),
    .re_first   (re_first),
    .re_user    (re_user),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .ram_en     (re_wr_en),
    .ram_addr   (re_wr_addr),
    .ram_data   (re_wr_data),
    .sf_avail   (sf_avail),
    .sf_half    (sf_half),
    .sf_user    (sf_user),
    .sf_gap     (sf_gap),
    .sf_release (sf_release)
  );

  nrx_sram_512x32 u_re_ram (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (re_wr_en),
    .a_we    (1'b1),
    .a_mask  (4'hf),
    .a_addr  (re_wr_addr),
    .a_wdata (re_wr_data),
    .a_rdata (),
    .b_en    (chest_re_en || eq_re_en),
    .b_addr  (chest_re_en ? chest_re_addr : eq_re_addr),
    .b_rdata (re_rd_data)
  );

  logic [1:0]  proc_active;
  logic [1:0]  proc_held;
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

  proc_cfg_t   proc_work [2];
  logic        sf_done;
  logic        sf_done_proc;
  logic        sf_cycle_end;
  logic        cb_proc;
  logic [3:0]  cb_rd_en;
  logic [8:0]  cb_rd_addr [4];
  logic [31:0] cb_rd_data [4];
  logic [3:0]  cb_wr_en;
  logic [3:0]  cb_wr_mask [4];
  logic [8:0]  cb_wr_addr [4];
  logic [31:0] cb_wr_data [4];

  nrx_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .proc_cfg      (proc_work),
    .job_start     (job_start),
    .job_proc      (job_proc),
    .job_new_block (job_new_block),
    .job_restart   (job_restart),
    .job_subframe  (job_subframe),
    .job_frame_odd (job_frame_odd),
    .job_cell_id   (job_cell_id),
    .job_done      (job_done),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_value    (soft_value),
    .sf_done       (sf_done),
    .sf_done_proc  (sf_done_proc),
    .sf_cycle_end  (sf_cycle_end),
    .bank_proc     (cb_proc),
    .rd_en         (cb_rd_en),
    .rd_addr       (cb_rd_addr),
    .rd_data       (cb_rd_data),
    .wr_en         (cb_wr_en),
    .wr_mask       (cb_wr_mask),
    .wr_addr       (cb_wr_addr),
    .wr_data       (cb_wr_data)
  );

  logic        dec_owner_valid;
  logic        dec_owner_proc;
  logic        dump;
  logic        dump_proc;
  logic [3:0]  dec_sys_en;
  logic [8:0]  dec_sys_addr [4];
  logic [31:0] dec_sys_data [4];
  logic [3:0]  dec_par_en;
  logic [8:0]  dec_par_addr [4];
  logic [31:0] dec_par_data [4];

  nrx_soft_buffer u_soft_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .cb_proc      (cb_proc),
    .cb_rd_en     (cb_rd_en),
    .cb_rd_addr   (cb_rd_addr),
    .cb_rd_data   (cb_rd_data),
    .cb_wr_en     (cb_wr_en),
    .cb_wr_mask   (cb_wr_mask),
    .cb_wr_addr   (cb_wr_addr),
    .cb_wr_data   (cb_wr_data),
    .dec_valid    (dump || dec_owner_valid),
    .dec_proc     (dump ? dump_proc : dec_owner_proc),
    .dec_sys_en   (dec_sys_en),
    .dec_sys_addr (dec_sys_addr),
    .dec_sys_data (dec_sys_data),
    .dec_par_en   (dec_par_en),
    .dec_par_addr (dec_par_addr),
    .dec_par_data (dec_par_data)
  );

  // Scheduler, with a decoder that fails each attempt after 600 cycles
  logic        dec_start;
  logic        dec_done;
  int          attempt_cycles;
  int          attempts;
  proc_status_t status [2];

  nrx_scheduler u_scheduler (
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
    .dec_k              (),
    .dec_f1             (),
    .dec_f2             (),
    .dec_max_iterations (),
    .dec_early_stop     (),
    .dec_done           (dec_done),
    .dec_crc_ok         (1'b0),
    .dec_iterations     (4'd8),
    .out_start          (),
    .out_k              (),
    .out_busy           (1'b0),
    .status             (status),
    .harq_valid         (),
    .harq_proc          (),
    .harq_crc_ok        (),
    .harq_iterations    (),
    .harq_busy          ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attempt_cycles <= 0;
      attempts       <= 0;
      dec_done       <= 1'b0;
    end else begin
      dec_done <= 1'b0;
      if (dec_start) begin
        attempt_cycles <= 600;
        attempts       <= attempts + 1;
      end else if (attempt_cycles > 0) begin
        attempt_cycles <= attempt_cycles - 1;
        if (attempt_cycles == 1) begin
          dec_done <= 1'b1;
        end
      end
    end
  end

  // Subframe time from job start to combined
  int job_cycles;
  int job_cycles_max;
  int combined;
  logic timing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_cycles     <= 0;
      job_cycles_max <= 0;
      combined       <= 0;
      timing         <= 1'b0;
    end else begin
      if (job_start) begin
        timing     <= 1'b1;
        job_cycles <= 0;
      end else if (timing) begin
        job_cycles <= job_cycles + 1;
      end
      if (job_done) begin
        timing   <= 1'b0;
        combined <= combined + 1;
        if (job_cycles > job_cycles_max) begin
          job_cycles_max <= job_cycles;
        end
      end
      if (sf_done) begin
        $display("SFDONE %0d %0d", sf_done_proc, sf_cycle_end);
      end
    end
  end

  initial begin
    int file;
    int code;
    int first;
    int user;
    int word;
    int next_re;
    int subframes;
    int k;
    int n_sf;
    int m_rep;
    int rnti;
    int cell_number;
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    code = $fscanf(file, "%d %d %d %d %d\n", cell_number, k, n_sf, m_rep, rnti);
    global_cfg         = GLOBAL_RESET;
    global_cfg.cell_id = 9'(cell_number);
    proc_landing[0]       = PROC_RESET;
    proc_landing[0].k     = 12'(k);
    proc_landing[0].n_sf  = 4'(n_sf);
    proc_landing[0].m_rep = 3'(m_rep);
    proc_landing[0].rnti  = 16'(rnti);
    proc_landing[1]       = PROC_RESET;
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

    dump      = 1'b0;
    dump_proc = 1'b0;
    re_valid  = 1'b0;
    re_first  = 1'b0;
    re_user   = 8'd0;
    re_data   = 32'd0;
    dec_sys_en = 4'd0;
    dec_par_en = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      dec_sys_addr[bank] = 9'd0;
      dec_par_addr[bank] = 9'd0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // REs back to back
    next_re = 0;
    while (next_re < re_words.size()) begin
      @(posedge clk);
      if (re_valid && re_ready) begin
        next_re++;
      end
      #1;
      re_valid = next_re < re_words.size();
      if (re_valid) begin
        re_data  = re_words[next_re];
        re_first = re_firsts[next_re];
        re_user  = re_users[next_re];
      end
    end
    re_valid = 1'b0;

    fork
      wait (combined == subframes && proc_held == 2'b00 && attempt_cycles == 0);
      begin
        repeat (subframes * 8000 + 20000) @(posedge clk);
        $fatal(1, "time-out after %0d of %0d subframes", combined, subframes);
      end
    join_any
    repeat (10) @(posedge clk);
    #1;

    dump = 1'b1;
    for (int word_index = 0; word_index < 512 + 3; word_index++) begin
      dec_sys_en = word_index < 512 ? 4'hf : 4'h0;
      for (int bank = 0; bank < 4; bank++) begin
        dec_sys_addr[bank] = 9'(word_index);
      end
      @(posedge clk);
      if (word_index >= 3) begin
        for (int bank = 0; bank < 4; bank++) begin
          $display("BANK 0 %0d %0d %h", bank, word_index - 3, dec_sys_data[bank]);
        end
      end
      #1;
    end
    $display("FIGURE subframe_cycles_max %0d", job_cycles_max);
    $display("FIGURE attempts %0d", attempts);
    $display("DONE %0d", combined);
    $finish;
  end

endmodule
