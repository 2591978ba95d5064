// HARQ scheduler of the two processes.
// A process is inactive after reset and after a passed attempt, accumulates
// from its new-block load and is held from the end of its repetition cycle
// until its attempt ends. Held processes get the decoder in the order their
// cycles ended, once the decoder is idle and the output holds no block.
module nrx_scheduler
  import nrx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  global_cfg_t  global_cfg,
  input  proc_cfg_t    proc_landing [2],
  output proc_cfg_t    proc_work [2],

  input  logic         nb_load,
  input  logic         nb_proc,
  input  logic         sf_done,
  input  logic         sf_done_proc,
  input  logic         sf_cycle_end,
  output logic [1:0]   proc_active,
  output logic [1:0]   proc_held,

  output logic         dec_owner_valid,
  output logic         dec_owner_proc,
  output logic         dec_start,
  output logic [11:0]  dec_k,
  output logic [8:0]   dec_f1,
  output logic [9:0]   dec_f2,
  output logic [3:0]   dec_max_iterations,
  output logic         dec_early_stop,
  input  logic         dec_done,
  input  logic         dec_crc_ok,
  input  logic [3:0]   dec_iterations,

  output logic         out_start,
  output logic [11:0]  out_k,
  input  logic         out_busy,

  output proc_status_t status [2],
  output logic         harq_valid,
  output logic         harq_proc,
  output logic         harq_crc_ok,
  output logic [3:0]   harq_iterations,
  output logic [1:0]   harq_busy
);

  logic [1:0] waiting;
  logic       older;
  logic       launch;
  logic       launch_proc;
  logic       finish;
  logic [1:0] cycle_end;
  logic [1:0] new_block;
  logic [3:0] iteration_limit;

  assign finish = dec_done && dec_owner_valid;

  for (genvar p = 0; p < 2; p++) begin : g_event
    assign waiting[p]   = proc_held[p] && !(dec_owner_valid && (dec_owner_proc == 1'(p)));
    assign cycle_end[p] = sf_done && sf_cycle_end && (sf_done_proc == 1'(p)) && proc_active[p];
    assign new_block[p] = nb_load && (nb_proc == 1'(p)) && !proc_held[p];
  end

  // The cycle after out_start is also closed, because out_busy rises only then
  assign launch      = (waiting != 2'b00) && !dec_owner_valid && !out_busy && !out_start;
  assign launch_proc = (waiting == 2'b11) ? older : waiting[1];

  always_comb begin
    iteration_limit = global_cfg.max_iterations;
    if (global_cfg.max_iterations == 4'd0) begin
      iteration_limit = 4'd1;
    end else if (global_cfg.max_iterations > 4'd8) begin
      iteration_limit = 4'd8;
    end
  end

  // Process states and working copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_active  <= '0;
      proc_held    <= '0;
      proc_work[0] <= PROC_RESET;
      proc_work[1] <= PROC_RESET;
      older        <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (new_block[p]) begin
          proc_active[p] <= 1'b1;
          proc_work[p]   <= proc_landing[p];
        end else if (cycle_end[p]) begin
          proc_active[p] <= 1'b0;
          proc_held[p]   <= 1'b1;
        end else if (finish && (dec_owner_proc == 1'(p))) begin
          proc_held[p]   <= 1'b0;
          proc_active[p] <= !dec_crc_ok;
        end
      end

      // Two cycles never end together, so one order bit is enough
      if (cycle_end[0]) begin
        older <= waiting[1];
      end else if (cycle_end[1]) begin
        older <= !waiting[0];
      end
    end
  end

  // Attempt launch and bank ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_owner_valid    <= 1'b0;
      dec_owner_proc     <= 1'b0;
      dec_start          <= 1'b0;
      dec_k              <= PROC_RESET.k;
      dec_f1             <= PROC_RESET.f1;
      dec_f2             <= PROC_RESET.f2;
      dec_max_iterations <= 4'd1;
      dec_early_stop     <= 1'b0;
    end else begin
      dec_start <= launch;
      if (launch) begin
        dec_owner_valid    <= 1'b1;
        dec_owner_proc     <= launch_proc;
        dec_k              <= proc_work[launch_proc].k;
        dec_f1             <= proc_work[launch_proc].f1;
        dec_f2             <= proc_work[launch_proc].f2;
        dec_max_iterations <= iteration_limit;
        dec_early_stop     <= global_cfg.early_stop;
      end else if (finish) begin
        dec_owner_valid <= 1'b0;
      end
    end
  end

  // The block keeps the attempt's K until the next launch, which waits for
  // the output to finish
  assign out_k = dec_k;

  // Status pulse at the end of an attempt, and the block on a pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      harq_valid      <= 1'b0;
      harq_proc       <= 1'b0;
      harq_crc_ok     <= 1'b0;
      harq_iterations <= '0;
      out_start       <= 1'b0;
    end else begin
      harq_valid <= finish;
      out_start  <= finish && dec_crc_ok;
      if (finish) begin
        harq_proc       <= dec_owner_proc;
        harq_crc_ok     <= dec_crc_ok;
        harq_iterations <= dec_iterations;
      end
    end
  end

  assign harq_busy = proc_held;

  // Status for the ring
  for (genvar p = 0; p < 2; p++) begin : g_status
    logic       done;
    logic       last_crc_ok;
    logic [3:0] last_iterations;
    logic [7:0] attempts;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        done            <= 1'b0;
        last_crc_ok     <= 1'b0;
        last_iterations <= '0;
        attempts        <= '0;
      end else begin
        if (new_block[p]) begin
          done <= 1'b0;
        end else if (finish && (dec_owner_proc == 1'(p)) && dec_crc_ok) begin
          done <= 1'b1;
        end

        if (finish && (dec_owner_proc == 1'(p))) begin
          last_crc_ok     <= dec_crc_ok;
          last_iterations <= dec_iterations;
          attempts        <= attempts + 8'd1;
        end
      end
    end

    assign status[p].held            = proc_held[p];
    assign status[p].last_crc_ok     = last_crc_ok;
    assign status[p].last_iterations = last_iterations;
    assign status[p].attempts        = attempts;
    assign status[p].done            = done;
  end

  // The front end never starts a new block on a held process
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(nb_load && proc_held[nb_proc]));

endmodule
