// Denovo-NRX: NB-IoT NPDSCH receiver. REs pass through the RE buffer, the
// channel estimator, the equalizer and the combiner into the soft buffer of
// one of two HARQ processes; the scheduler launches turbo decode attempts
// and the decoded blocks leave on m_axis. Configuration and status cross
// from and to the register ring by handshakes.
module nrx #(
  parameter int ENGINES = 4,
  parameter logic [6:0] NODE_ADDRESS = 7'h21
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [31:0]  re_data,
  input  logic         re_first,
  input  logic [7:0]   re_user,
  input  logic         re_valid,
  output logic         re_ready,

  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_valid,
  input  logic         ring_rx_last,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_valid,
  output logic         ring_tx_last,

  output logic [31:0]  m_axis_tdata,
  output logic [3:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic         harq_valid,
  output logic         harq_proc,
  output logic         harq_crc_ok,
  output logic [3:0]   harq_iterations,
  output logic [1:0]   harq_busy,

  input  logic [127:0] ul_in_data,
  input  logic         ul_in_valid,
  output logic [127:0] ul_out_data,
  output logic         ul_out_valid,

  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  import nrx_pkg::*;

  // Scan chains are stitched in the layout; the RTL ties the outputs
  assign scan_out = 16'd0;

  // Resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  nrx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  nrx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Register ring and crossings
  global_cfg_t  ring_global;
  proc_cfg_t    ring_proc [2];
  logic [2:0]   ring_set_written;
  logic [2:0]   ring_sync_pending;
  logic         ring_core_up;
  proc_status_t ring_status [2];

  global_cfg_t  core_global;
  proc_cfg_t    core_proc [2];
  logic [2:0]   core_cfg_arrived;
  proc_status_t core_status [2];

  nrx_ring_node #(
    .NODE_ADDRESS (NODE_ADDRESS),
    .ENGINES      (ENGINES)
  ) u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_rst_sync_n),
    .ring_rx_data  (ring_rx_data),
    .ring_rx_valid (ring_rx_valid),
    .ring_rx_last  (ring_rx_last),
    .ring_tx_data  (ring_tx_data),
    .ring_tx_valid (ring_tx_valid),
    .ring_tx_last  (ring_tx_last),
    .global_cfg    (ring_global),
    .proc_cfg      (ring_proc),
    .set_written   (ring_set_written),
    .sync_pending  (ring_sync_pending),
    .core_up       (ring_core_up),
    .status        (ring_status)
  );

  nrx_cfg_cdc u_cfg_cdc (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .ring_global       (ring_global),
    .ring_proc         (ring_proc),
    .ring_set_written  (ring_set_written),
    .ring_sync_pending (ring_sync_pending),
    .ring_core_up      (ring_core_up),
    .ring_status       (ring_status),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .core_global       (core_global),
    .core_proc         (core_proc),
    .core_cfg_arrived  (core_cfg_arrived),
    .core_status       (core_status)
  );

  // RE input and RE buffer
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
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .re_data     (re_data),
    .re_first    (re_first),
    .re_user     (re_user),
    .re_valid    (re_valid),
    .re_ready    (re_ready),
    .ram_en      (re_wr_en),
    .ram_addr    (re_wr_addr),
    .ram_data    (re_wr_data),
    .sf_avail    (sf_avail),
    .sf_half     (sf_half),
    .sf_user     (sf_user),
    .sf_gap      (sf_gap),
    .sf_release  (sf_release)
  );

  // Estimator and equalizer read in separate phases of a subframe
  nrx_sram_512x32 u_re_ram (
    .clk     (core_clk),
    .rst_n   (core_rst_sync_n),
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

  // Channel estimator, which also sequences the subframes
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
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .global_cfg    (core_global),
    .cfg_arrived   (core_cfg_arrived),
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

  // Equalizer
  logic        soft_valid;
  logic        soft_ready;
  logic [5:0]  soft_value;

  nrx_equalizer u_equalizer (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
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

  // Combiner and soft buffer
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
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_mode     (test_mode),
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
  logic [3:0]  dec_sys_en;
  logic [8:0]  dec_sys_addr [4];
  logic [31:0] dec_sys_data [4];
  logic [3:0]  dec_par_en;
  logic [8:0]  dec_par_addr [4];
  logic [31:0] dec_par_data [4];

  nrx_soft_buffer u_soft_buffer (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .cb_proc     (cb_proc),
    .cb_rd_en    (cb_rd_en),
    .cb_rd_addr  (cb_rd_addr),
    .cb_rd_data  (cb_rd_data),
    .cb_wr_en    (cb_wr_en),
    .cb_wr_mask  (cb_wr_mask),
    .cb_wr_addr  (cb_wr_addr),
    .cb_wr_data  (cb_wr_data),
    .dec_valid   (dec_owner_valid),
    .dec_proc    (dec_owner_proc),
    .dec_sys_en  (dec_sys_en),
    .dec_sys_addr(dec_sys_addr),
    .dec_sys_data(dec_sys_data),
    .dec_par_en  (dec_par_en),
    .dec_par_addr(dec_par_addr),
    .dec_par_data(dec_par_data)
  );

  // Scheduler
  logic        dec_start;
  logic [11:0] dec_k;
  logic [8:0]  dec_f1;
  logic [9:0]  dec_f2;
  logic [3:0]  dec_max_iterations;
  logic        dec_early_stop;
  logic        dec_done;
  logic        dec_crc_ok;
  logic [3:0]  dec_iterations;
  logic        out_start;
  logic [11:0] out_k;
  logic        out_busy;

  nrx_scheduler u_scheduler (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .global_cfg         (core_global),
    .proc_landing       (core_proc),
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
    .status             (core_status),
    .harq_valid         (harq_valid),
    .harq_proc          (harq_proc),
    .harq_crc_ok        (harq_crc_ok),
    .harq_iterations    (harq_iterations),
    .harq_busy          (harq_busy)
  );

  // Turbo decoder and extrinsic banks
  logic [3:0]  ex_wr_en;
  logic [9:0]  ex_wr_addr [4];
  logic [7:0]  ex_wr_data [4];
  logic [3:0]  ex_rd_en;
  logic [9:0]  ex_rd_addr [4];
  logic [7:0]  ex_rd_data [4];
  logic [6:0]  hd_rd_addr;
  logic [31:0] hd_rd_data;

  nrx_turbo #(
    .ENGINES (ENGINES)
  ) u_turbo (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .start          (dec_start),
    .k              (dec_k),
    .f1             (dec_f1),
    .f2             (dec_f2),
    .max_iterations (dec_max_iterations),
    .early_stop     (dec_early_stop),
    .done           (dec_done),
    .crc_ok         (dec_crc_ok),
    .iterations     (dec_iterations),
    .sys_en         (dec_sys_en),
    .sys_addr       (dec_sys_addr),
    .sys_data       (dec_sys_data),
    .par_en         (dec_par_en),
    .par_addr       (dec_par_addr),
    .par_data       (dec_par_data),
    .ex_wr_en       (ex_wr_en),
    .ex_wr_addr     (ex_wr_addr),
    .ex_wr_data     (ex_wr_data),
    .ex_rd_en       (ex_rd_en),
    .ex_rd_addr     (ex_rd_addr),
    .ex_rd_data     (ex_rd_data),
    .hd_rd_addr     (hd_rd_addr),
    .hd_rd_data     (hd_rd_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_extr
    nrx_sram_1024x8 u_extr (
      .clk     (core_clk),
      .rst_n   (core_rst_sync_n),
      .a_en    (ex_wr_en[bank]),
      .a_we    (1'b1),
      .a_addr  (ex_wr_addr[bank]),
      .a_wdata (ex_wr_data[bank]),
      .a_rdata (),
      .b_en    (ex_rd_en[bank]),
      .b_addr  (ex_rd_addr[bank]),
      .b_rdata (ex_rd_data[bank])
    );
  end

  // Decoded block output
  nrx_axis_out u_axis_out (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .start         (out_start),
    .k             (out_k),
    .busy          (out_busy),
    .hd_rd_addr    (hd_rd_addr),
    .hd_rd_data    (hd_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Uplink pass-through
  nrx_passthru u_passthru (
    .clk       (core_clk),
    .in_data   (ul_in_data),
    .in_valid  (ul_in_valid),
    .out_data  (ul_out_data),
    .out_valid (ul_out_valid)
  );

endmodule
