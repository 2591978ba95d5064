// Combiner and soft buffer, printing every position and the final banks
`timescale 1ns/1ps
module tb_combiner;

  import nrx_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8 clk = !clk;

  proc_cfg_t   proc_cfg [2];
  logic        job_start;
  logic        job_proc;
  logic        job_new_block;
  logic        job_restart;
  logic [3:0]  job_subframe;
  logic        job_frame_odd;
  logic [8:0]  job_cell_id;
  logic        job_done;
  logic        soft_valid;
  logic        soft_ready;
  logic [5:0]  soft_value;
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

  logic        dec_valid;
  logic        dec_proc;
  logic [3:0]  dec_sys_en;
  logic [8:0]  dec_sys_addr [4];
  logic [31:0] dec_sys_data [4];
  logic [3:0]  dec_par_en;
  logic [8:0]  dec_par_addr [4];
  logic [31:0] dec_par_data [4];

  nrx_combiner u_combiner (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .proc_cfg      (proc_cfg),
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
    .dec_valid    (dec_valid),
    .dec_proc     (dec_proc),
    .dec_sys_en   (dec_sys_en),
    .dec_sys_addr (dec_sys_addr),
    .dec_sys_data (dec_sys_data),
    .dec_par_en   (dec_par_en),
    .dec_par_addr (dec_par_addr),
    .dec_par_data (dec_par_data)
  );

  // Values entering the read-modify-write
  int rmw_count;

  always_ff @(posedge clk) begin
    if (u_combiner.p4_valid) begin
      $display("POS %0d %0d %0d %0d", u_combiner.p4_bank, u_combiner.p4_word, u_combiner.p4_lane,
               $signed(u_combiner.p4_value));
    end
    if (sf_done) begin
      $display("SFDONE %0d %0d", sf_done_proc, sf_cycle_end);
    end
  end

  // Hit counts by distance, same word, for the report
  int hits [4];
  int lane_hits [4];
  logic [8:0] seen_word [4];
  logic [1:0] seen_bank [4];
  logic [1:0] seen_lane [4];
  logic       seen_valid [4];

  always_ff @(posedge clk) begin
    seen_valid[0] <= u_combiner.p4_valid;
    seen_word[0]  <= u_combiner.p4_word;
    seen_bank[0]  <= u_combiner.p4_bank;
    seen_lane[0]  <= u_combiner.p4_lane;
    for (int n = 1; n < 4; n++) begin
      seen_valid[n] <= seen_valid[n - 1];
      seen_word[n]  <= seen_word[n - 1];
      seen_bank[n]  <= seen_bank[n - 1];
      seen_lane[n]  <= seen_lane[n - 1];
    end
    if (u_combiner.p4_valid) begin
      for (int n = 1; n < 4; n++) begin
        if (seen_valid[n - 1] && seen_word[n - 1] == u_combiner.p4_word && seen_bank[n - 1] == u_combiner.p4_bank) begin
          hits[n]++;
          if (seen_lane[n - 1] == u_combiner.p4_lane) begin
            lane_hits[n]++;
          end
        end
      end
    end
  end

  // Case file: a header "K n_sf m_rep rnti" for each process, then jobs of
  // "proc new_block restart subframe frame_odd cell_id" and 304 values.
  int stall_mode;
  int seed;
  string case_path;
  int file;
  int code;
  int values [304];

  task automatic read_set(input int owner);
    int k;
    int n_sf;
    int m_rep;
    int rnti;
    code = $fscanf(file, "%d %d %d %d\n", k, n_sf, m_rep, rnti);
    proc_cfg[owner]       = PROC_RESET;
    proc_cfg[owner].k     = 12'(k);
    proc_cfg[owner].n_sf  = 4'(n_sf);
    proc_cfg[owner].m_rep = 3'(m_rep);
    proc_cfg[owner].rnti  = 16'(rnti);
  endtask

  initial begin
    int jobs;
    int proc_field;
    int new_block;
    int restart;
    int subframe;
    int frame_odd;
    int cell_number;
    int sent;
    if (!$value$plusargs("case=%s", case_path)) begin
      $fatal(1, "no +case given");
    end
    if (!$value$plusargs("stall=%d", stall_mode)) stall_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    file = $fopen(case_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_path);
    end
    read_set(0);
    read_set(1);

    job_start  = 1'b0;
    soft_valid = 1'b0;
    soft_value = 6'd0;
    dec_valid  = 1'b0;
    dec_proc   = 1'b0;
    dec_sys_en = 4'd0;
    dec_par_en = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      dec_sys_addr[bank] = 9'd0;
      dec_par_addr[bank] = 9'd0;
    end
    repeat (5) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    jobs = 0;
    while (!$feof(file)) begin
      code = $fscanf(file, "%d %d %d %d %d %d\n", proc_field, new_block, restart, subframe, frame_odd, cell_number);
      if (code != 6) begin
        break;
      end
      for (int n = 0; n < 304; n++) begin
        code = $fscanf(file, "%d\n", values[n]);
      end
      #1;
      job_start     = 1'b1;
      job_proc      = proc_field[0];
      job_new_block = new_block[0];
      job_restart   = restart[0];
      job_subframe  = 4'(subframe);
      job_frame_odd = frame_odd[0];
      job_cell_id   = 9'(cell_number);
      @(posedge clk);
      #1;
      job_start = 1'b0;

      // Values are offered back to back unless stalls are asked for
      sent = 0;
      while (sent < 304) begin
        soft_valid = stall_mode == 0 || $urandom_range(0, 3) != 0;
        soft_value = 6'(values[sent]);
        @(posedge clk);
        if (soft_valid && soft_ready) begin
          sent++;
        end
        #1;
      end
      soft_valid = 1'b0;
      while (!job_done) begin
        @(posedge clk);
        #1;
      end
      jobs++;
    end
    $fclose(file);

    // Read every bank back through the decoder ports
    repeat (5) @(posedge clk);
    #1;
    dec_valid = 1'b1;
    for (int owner = 0; owner < 2; owner++) begin
      dec_proc = owner[0];
      for (int word = 0; word < 512 + 3; word++) begin
        dec_sys_en = word < 512 ? 4'hf : 4'h0;
        dec_par_en = word < 512 ? 4'hf : 4'h0;
        for (int bank = 0; bank < 4; bank++) begin
          dec_sys_addr[bank] = 9'(word);
          dec_par_addr[bank] = 9'(511 - (word % 512));
        end
        @(posedge clk);
        if (word >= 3) begin
          for (int bank = 0; bank < 4; bank++) begin
            $display("BANK %0d %0d %0d %h %h", owner, bank, word - 3, dec_sys_data[bank], dec_par_data[bank]);
          end
        end
        #1;
      end
      // Keep the owner until the last reads of this process are back
      dec_sys_en = 4'h0;
      dec_par_en = 4'h0;
      repeat (4) @(posedge clk);
      #1;
    end
    $display("HITS %0d %0d %0d LANE %0d %0d %0d", hits[1], hits[2], hits[3], lane_hits[1], lane_hits[2], lane_hits[3]);
    $display("DONE %0d", jobs);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "time-out");
  end

endmodule
