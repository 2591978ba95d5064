// Configuration and status crossings between ring_clk and core_clk.
// The ring sends one set at a time from a shared holding register, raising
// that set's own four-phase request, and the core lands the data in its copy
// of the set. Status goes the other way by a further handshake whenever it
// changes. The holding registers have no reset and load only while their
// handshake is idle, never while their own side is in reset; the held status
// also waits after a core reset until its acknowledge synchronizer holds the
// ring's real level. A request cut by a reset on either side thus still lands
// data that was stable throughout.
module nrx_cfg_cdc
  import nrx_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  global_cfg_t  ring_global,
  input  proc_cfg_t    ring_proc [2],
  input  logic [2:0]   ring_set_written,
  output logic [2:0]   ring_sync_pending,
  output logic         ring_core_up,
  output proc_status_t ring_status [2],

  input  logic         core_clk,
  input  logic         core_rst_n,
  output global_cfg_t  core_global,
  output proc_cfg_t    core_proc [2],
  output logic [2:0]   core_cfg_arrived,
  input  proc_status_t core_status [2]
);

  localparam logic [1:0] SET_GLOBAL = 2'd0;
  localparam logic [1:0] SET_PROC0  = 2'd1;
  localparam logic [1:0] SET_PROC1  = 2'd2;

  // Handshake wires of both directions, one request and acknowledge per set
  logic [2:0] cfg_req;
  logic [2:0] cfg_req_core;
  logic [2:0] cfg_ack;
  logic [2:0] cfg_ack_ring;
  logic status_req;
  logic status_req_ring;
  logic status_ack;
  logic status_ack_core;
  logic core_up;

  // Holding registers, deliberately without reset
  logic [PROC_W-1:0] hold_cfg;
  proc_status_t      hold_status [2];

  // Sets waiting on the ring side
  logic [2:0]        pending;
  logic [1:0]        settle;
  logic              cfg_idle;
  logic              cfg_load;
  logic [1:0]        next_set;
  logic [1:0]        last_sent;
  logic [PROC_W-1:0] next_cfg;
  logic              resend;

  nrx_sync #(
    .WIDTH (3)
  ) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_ring)
  );

  nrx_sync u_core_up_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_up),
    .q     (ring_core_up)
  );

  assign cfg_idle = (cfg_req == 3'b000) && (cfg_ack_ring == 3'b000);
  assign cfg_load = cfg_idle && (pending != 3'b000);

  // After a ring reset, core_up is read only once its synchronizer holds the
  // real level, so that a ring reset alone sends nothing. While the core is
  // not up and nothing is left to send, every set goes again. This also
  // covers a second core reset in the middle of a resend.
  assign resend = settle[1] && !ring_core_up && cfg_idle && (pending == 3'b000);

  // Round robin from the set after the last one sent, so that frequent
  // writes to one set cannot hold back the others
  always_comb begin
    case (last_sent)
      SET_GLOBAL: begin
        if (pending[1]) begin
          next_set = SET_PROC0;
        end else if (pending[2]) begin
          next_set = SET_PROC1;
        end else begin
          next_set = SET_GLOBAL;
        end
      end
      SET_PROC0: begin
        if (pending[2]) begin
          next_set = SET_PROC1;
        end else if (pending[0]) begin
          next_set = SET_GLOBAL;
        end else begin
          next_set = SET_PROC0;
        end
      end
      default: begin
        if (pending[0]) begin
          next_set = SET_GLOBAL;
        end else if (pending[1]) begin
          next_set = SET_PROC0;
        end else begin
          next_set = SET_PROC1;
        end
      end
    endcase
  end

  always_comb begin
    next_cfg = '0;
    case (next_set)
      SET_GLOBAL: begin
        next_cfg[GLOBAL_W-1:0] = ring_global;
      end
      SET_PROC0: begin
        next_cfg = ring_proc[0];
      end
      default: begin
        next_cfg = ring_proc[1];
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_load) begin
      hold_cfg <= next_cfg;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      settle    <= '0;
      pending   <= '0;
      cfg_req   <= '0;
      last_sent <= SET_PROC1;
    end else begin
      settle <= {settle[0], 1'b1};

      if (cfg_load) begin
        last_sent <= next_set;
      end

      if (resend) begin
        pending <= 3'b111;
      end else begin
        for (int set = 0; set < 3; set++) begin
          if (ring_set_written[set]) begin
            pending[set] <= 1'b1;
          end else if (cfg_load && (next_set == 2'(set))) begin
            pending[set] <= 1'b0;
          end
        end
      end

      for (int set = 0; set < 3; set++) begin
        if (cfg_load && (next_set == 2'(set))) begin
          cfg_req[set] <= 1'b1;
        end else if (cfg_ack_ring[set]) begin
          cfg_req[set] <= 1'b0;
        end
      end
    end
  end

  // A set counts as pending until the core has acknowledged it
  assign ring_sync_pending = pending | (cfg_req & ~cfg_ack_ring);

  // Status landing on the ring side
  logic status_capture;

  nrx_sync u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_req),
    .q     (status_req_ring)
  );

  assign status_capture = status_req_ring && !status_ack;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_ack     <= 1'b0;
      ring_status[0] <= '0;
      ring_status[1] <= '0;
    end else begin
      status_ack <= status_req_ring;
      if (status_capture) begin
        ring_status[0] <= hold_status[0];
        ring_status[1] <= hold_status[1];
      end
    end
  end

  // Configuration landing in the core
  logic [2:0] cfg_capture;
  logic [2:0] arrived_next;

  nrx_sync #(
    .WIDTH (3)
  ) u_cfg_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (cfg_req),
    .q     (cfg_req_core)
  );

  assign cfg_capture  = cfg_req_core & ~cfg_ack;
  assign arrived_next = core_cfg_arrived | cfg_capture;

  // core_up rises with the capture of the last missing set, together with
  // the acknowledge, so the ring sees it before the handshake returns to idle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack          <= '0;
      core_cfg_arrived <= '0;
      core_up          <= 1'b0;
      core_global      <= GLOBAL_RESET;
      core_proc[0]     <= PROC_RESET;
      core_proc[1]     <= PROC_RESET;
    end else begin
      cfg_ack          <= cfg_req_core;
      core_cfg_arrived <= arrived_next;
      core_up          <= &arrived_next;
      if (cfg_capture[0]) begin
        core_global <= hold_cfg[GLOBAL_W-1:0];
      end
      if (cfg_capture[1]) begin
        core_proc[0] <= hold_cfg;
      end
      if (cfg_capture[2]) begin
        core_proc[1] <= hold_cfg;
      end
    end
  end

  // Status sending from the core
  logic [1:0] status_settle;
  logic status_force;
  logic status_idle;
  logic status_changed;
  logic status_load;

  nrx_sync u_status_ack_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (status_ack),
    .q     (status_ack_core)
  );

  // The first transfer after a core reset is forced, so the ring drops the
  // status of the abandoned run even when the new status equals the held one.
  // A core reset cuts the request, but the ring may still take the held
  // status for it, so the load stays closed through the reset and until the
  // acknowledge synchronizer holds the ring's real level again.
  assign status_idle    = !status_req && !status_ack_core;
  assign status_changed = status_force || (core_status[0] != hold_status[0]) || (core_status[1] != hold_status[1]);
  assign status_load    = status_settle[1] && status_idle && status_changed;

  always_ff @(posedge core_clk) begin
    if (status_load) begin
      hold_status[0] <= core_status[0];
      hold_status[1] <= core_status[1];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_settle <= '0;
      status_force  <= 1'b1;
      status_req    <= 1'b0;
    end else begin
      status_settle <= {status_settle[0], 1'b1};
      if (status_load) begin
        status_force <= 1'b0;
        status_req   <= 1'b1;
      end else if (status_ack_core) begin
        status_req <= 1'b0;
      end
    end
  end

endmodule
