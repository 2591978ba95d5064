// Shared types and sizes of nrx
package nrx_pkg;

  localparam int RE_PER_SUBFRAME   = 168;
  localparam int SOFT_PER_SUBFRAME = 304;
  localparam int K_MAX             = 2560;
  localparam int WINDOW            = 32;

  // Global set, written from GLOBAL and GAP_LIMIT
  typedef struct packed {
    logic [15:0] gap_limit;
    logic [3:0]  soft_shift;
    logic [3:0]  max_iterations;
    logic        early_stop;
    logic [8:0]  cell_id;
  } global_cfg_t;

  // Per-process set, written from K, QPP, RATE and RNTI
  typedef struct packed {
    logic [15:0] rnti;
    logic [2:0]  m_rep;
    logic [3:0]  n_sf;
    logic [9:0]  f2;
    logic [8:0]  f1;
    logic [11:0] k;
  } proc_cfg_t;

  // Per-process status, read back from STATUS0 and STATUS1
  typedef struct packed {
    logic       done;
    logic [7:0] attempts;
    logic [3:0] last_iterations;
    logic       last_crc_ok;
    logic       held;
  } proc_status_t;

  localparam int GLOBAL_W = $bits(global_cfg_t);
  localparam int PROC_W   = $bits(proc_cfg_t);
  localparam int STATUS_W = $bits(proc_status_t);

  localparam global_cfg_t GLOBAL_RESET = '{
    gap_limit:      16'd1016,
    soft_shift:     4'd0,
    max_iterations: 4'd8,
    early_stop:     1'b1,
    cell_id:        9'd0
  };

  localparam proc_cfg_t PROC_RESET = '{
    rnti:  16'd0,
    m_rep: 3'd1,
    n_sf:  4'd1,
    f2:    10'd10,
    f1:    9'd3,
    k:     12'd40
  };

endpackage
