// One max-log-MAP engine of the turbo decoder. It takes one trellis step a
// cycle of its segment, with the windows of each half-iteration arriving back
// to front, so the acquisition runs on the incoming values while two register
// chains, each reversing its shift direction every period, replay a window
// forward to the alpha recursion one period later and backward to the beta
// recursion two periods later. Alpha of every even step is kept relative to
// state 0 in a third such chain that steps once per step pair, the odd steps
// are recomputed from it, and the extrinsic sums run in a pipeline outside the
// recursions. Chains in place of a tapped delay line and an addressed store
// keep every wire of the window storage between neighbouring registers.
module nrx_map_engine (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              enable,

  input  logic              start,
  input  logic              half,
  input  logic [6:0]        windows,
  input  logic [5:0]        last_length,
  input  logic [7:0][11:0]  alpha_init,
  input  logic [7:0][11:0]  beta_end_init,

  input  logic [7:0]        systematic,
  input  logic [7:0]        apriori,
  input  logic [7:0]        parity,

  output logic [7:0]        extrinsic,
  output logic              hard,
  output logic              zero,

  output logic [7:0][11:0]  alpha_end,
  output logic [7:0][11:0]  beta_start
);

  typedef logic [7:0][11:0] metrics_t;

  typedef struct packed {
    logic [8:0] gain;
    logic [7:0] parity;
    logic [9:0] sum;
    logic [9:0] difference;
  } branch_t;

  // Trellis arithmetic

  function automatic logic [11:0] widen9(input logic [8:0] value);
    return {{3{value[8]}}, value};
  endfunction

  function automatic logic [11:0] widen10(input logic [9:0] value);
    return {{2{value[9]}}, value};
  endfunction

  function automatic logic [11:0] widen8(input logic [7:0] value);
    return {{4{value[7]}}, value};
  endfunction

  function automatic branch_t make_branch(input logic [8:0] gain, input logic [7:0] parity_value);
    branch_t branch;
    branch.gain       = gain;
    branch.parity     = parity_value;
    branch.sum        = {gain[8], gain} + {{2{parity_value[7]}}, parity_value};
    branch.difference = {gain[8], gain} - {{2{parity_value[7]}}, parity_value};
    return branch;
  endfunction

  // Metric of a transition with systematic bit u and parity bit z
  function automatic logic [11:0] gamma(input logic u, input logic z, input branch_t branch);
    logic [11:0] value;
    case ({u, z})
      2'b00:   value = widen10(branch.sum);
      2'b01:   value = widen9(branch.gain);
      2'b10:   value = widen8(branch.parity);
      default: value = 12'd0;
    endcase
    return value;
  endfunction

  // gamma(u, z) - gamma(!u, !z), the offset between the two candidates of a state
  function automatic logic [11:0] gamma_offset(input logic u, input logic z, input branch_t branch);
    logic [11:0] value;
    case ({u, z})
      2'b00:   value = widen10(branch.sum);
      2'b01:   value = widen10(branch.difference);
      2'b10:   value = -widen10(branch.difference);
      default: value = -widen10(branch.sum);
    endcase
    return value;
  endfunction

  // The decision is the sign of the wrapped candidate difference, taken as
  // the state difference plus the branch offset so that it runs beside the
  // candidate adders.
  function automatic metrics_t forward_step(input metrics_t alpha, input branch_t branch);
    metrics_t result;
    for (int target = 0; target < 8; target++) begin
      logic        feedback;
      logic        u0;
      logic        z0;
      logic [2:0]  first;
      logic [2:0]  second;
      logic [11:0] decision;
      feedback = target[2];
      first    = {target[1], target[0], 1'b0};
      second   = {target[1], target[0], 1'b1};
      u0       = feedback ^ target[0];
      z0       = feedback ^ target[1];
      decision = alpha[first] - alpha[second] + gamma_offset(u0, z0, branch);
      if (decision[11]) begin
        result[target] = alpha[second] + gamma(!u0, !z0, branch);
      end else begin
        result[target] = alpha[first] + gamma(u0, z0, branch);
      end
    end
    return result;
  endfunction

  function automatic metrics_t backward_step(input metrics_t beta, input branch_t branch);
    metrics_t result;
    for (int source = 0; source < 8; source++) begin
      logic        feedback;
      logic        z0;
      logic [2:0]  first;
      logic [2:0]  second;
      logic [11:0] decision;
      feedback = source[1] ^ source[0];
      z0       = source[2] ^ source[1];
      first    = {feedback, source[2], source[1]};
      second   = {!feedback, source[2], source[1]};
      decision = beta[first] - beta[second] + gamma_offset(1'b0, z0, branch);
      if (decision[11]) begin
        result[source] = beta[second] + gamma(1'b1, !z0, branch);
      end else begin
        result[source] = beta[first] + gamma(1'b0, z0, branch);
      end
    end
    return result;
  endfunction

  // Largest minus smallest metric, each taken relative to state 0
  function automatic logic [12:0] spread(input metrics_t metrics);
    logic signed [12:0] highest;
    logic signed [12:0] lowest;
    logic signed [12:0] relative;
    logic        [11:0] difference;
    highest = 13'sd0;
    lowest  = 13'sd0;
    for (int state = 1; state < 8; state++) begin
      difference = metrics[state] - metrics[0];
      relative   = {difference[11], difference};
      if (relative > highest) begin
        highest = relative;
      end
      if (relative < lowest) begin
        lowest = relative;
      end
    end
    return highest - lowest;
  endfunction

  // Clock gate
  logic engine_clk;

  nrx_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gclk      (engine_clk)
  );

  // Half-iteration settings
  logic       start_q;
  logic       half_q;
  logic [6:0] windows_q;
  logic [5:0] last_length_q;
  metrics_t   segment_end;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  always_ff @(posedge engine_clk) begin
    if (start_q) begin
      half_q        <= half;
      windows_q     <= windows;
      last_length_q <= last_length;
      segment_end   <= beta_end_init;
    end
  end

  // Period and slot counters
  logic       running;
  logic [6:0] period;
  logic [4:0] slot;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      period  <= 7'd0;
      slot    <= 5'd0;
    end else if (start_q) begin
      running <= 1'b1;
      period  <= 7'd0;
      slot    <= 5'd0;
    end else if (running) begin
      slot <= slot + 5'd1;
      if (slot == 5'd31) begin
        period <= period + 7'd1;
        if (period == windows_q + 7'd1) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Shift direction of the window chains, turned at the end of every
  // period. A start leaves it alone, so that a run cut short by a new start
  // still drains its last steps from the chains in the right order.
  logic chain_down;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_down <= 1'b0;
    end else if (running && (slot == 5'd31)) begin
      chain_down <= !chain_down;
    end
  end

  // Slot flags, found a cycle ahead of the branch registers. The acquisition
  // works on window p in period p, the alpha recursion on window p-1 and the
  // beta recursion on window p-2.
  logic [5:0] slot_plus;
  logic [5:0] length_here;
  logic [5:0] length_back;
  logic [5:0] length_back2;

  assign slot_plus    = {1'b0, slot};
  assign length_here  = (period == windows_q - 7'd1) ? last_length_q : 6'd32;
  assign length_back  = (period == windows_q) ? last_length_q : 6'd32;
  assign length_back2 = (period == windows_q + 7'd1) ? last_length_q : 6'd32;

  logic       acquire_valid;
  logic       acquire_end;
  logic       acquire_seed;
  logic [2:0] alpha_load_d;
  logic [2:0] alpha_valid_d;
  logic [2:0] alpha_last_d;
  logic [2:0] beta_valid_d;
  logic [2:0] beta_load_d;
  logic [2:0] beta_edge_d;
  logic [2:0] beta_capture_d;
  logic [2:0] slot_odd_d;
  logic [2:0] chain_down_d;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquire_valid  <= 1'b0;
      acquire_end    <= 1'b0;
      acquire_seed   <= 1'b0;
      alpha_load_d   <= 3'b000;
      alpha_valid_d  <= 3'b000;
      alpha_last_d   <= 3'b000;
      beta_valid_d   <= 3'b000;
      beta_load_d    <= 3'b000;
      beta_capture_d <= 3'b000;
    end else begin
      acquire_valid  <= running && (period < windows_q) && (slot_plus + length_here >= 6'd32);
      acquire_end    <= running && (period < windows_q) && (slot == 5'd31);
      acquire_seed   <= (period + 7'd2 == windows_q);
      alpha_load_d   <= {alpha_load_d[1:0], running && (period == 7'd0)};
      alpha_valid_d  <= {alpha_valid_d[1:0], running && (period >= 7'd1) && (period <= windows_q)
                                             && (slot_plus < length_back)};
      alpha_last_d   <= {alpha_last_d[1:0], running && (period == windows_q)
                                            && (slot_plus == last_length_q - 6'd1)};
      beta_valid_d   <= {beta_valid_d[1:0], running && (period >= 7'd2) && (period <= windows_q + 7'd1)
                                            && (slot_plus + length_back2 >= 6'd32)};
      beta_load_d    <= {beta_load_d[1:0], running && (slot == 5'd31) && (period >= 7'd1)
                                           && (period <= windows_q)};
      beta_capture_d <= {beta_capture_d[1:0], running && (period == 7'd2) && (slot == 5'd31)};
    end
  end

  always_ff @(posedge engine_clk) begin
    beta_edge_d  <= {beta_edge_d[1:0], period == windows_q};
    slot_odd_d   <= {slot_odd_d[1:0], slot[0]};
    chain_down_d <= {chain_down_d[1:0], chain_down};
  end

  // Input registers and the acquisition's branch values
  logic [7:0] systematic_q;
  logic [7:0] apriori_q;
  logic [7:0] parity_q;
  branch_t    acquire_branch;

  always_ff @(posedge engine_clk) begin
    systematic_q   <= systematic;
    apriori_q      <= apriori;
    parity_q       <= parity;
    acquire_branch <= make_branch({systematic_q[7], systematic_q} + {apriori_q[7], apriori_q}, parity_q);
  end

  // Window chains of gain and parity. Each shifts up and down in turn,
  // one period each way, so the window that enters at one end in a period
  // leaves at the other end in reverse order in the next. The alpha chain
  // takes the values as they arrive and gives the previous window forward,
  // and the beta chain reverses that once more, a period later.
  localparam int DEPTH = 32;

  logic [16:0] alpha_line [DEPTH];
  logic [16:0] beta_line [DEPTH];
  logic [16:0] alpha_tap;
  logic [16:0] alpha_tap_q;
  logic [16:0] beta_tap;
  branch_t     alpha_branch;
  branch_t     beta_branch;

  always_ff @(posedge engine_clk) begin
    if (chain_down_d[0]) begin
      alpha_line[DEPTH - 1] <= {acquire_branch.gain, acquire_branch.parity};
      for (int stage = 0; stage < DEPTH - 1; stage++) begin
        alpha_line[stage] <= alpha_line[stage + 1];
      end
    end else begin
      alpha_line[0] <= {acquire_branch.gain, acquire_branch.parity};
      for (int stage = 1; stage < DEPTH; stage++) begin
        alpha_line[stage] <= alpha_line[stage - 1];
      end
    end
  end

  assign alpha_tap = chain_down_d[0] ? alpha_line[0] : alpha_line[DEPTH - 1];

  always_ff @(posedge engine_clk) begin
    if (chain_down_d[1]) begin
      beta_line[DEPTH - 1] <= alpha_tap_q;
      for (int stage = 0; stage < DEPTH - 1; stage++) begin
        beta_line[stage] <= beta_line[stage + 1];
      end
    end else begin
      beta_line[0] <= alpha_tap_q;
      for (int stage = 1; stage < DEPTH; stage++) begin
        beta_line[stage] <= beta_line[stage - 1];
      end
    end
  end

  assign beta_tap = chain_down_d[1] ? beta_line[0] : beta_line[DEPTH - 1];

  always_ff @(posedge engine_clk) begin
    alpha_tap_q  <= alpha_tap;
    alpha_branch <= make_branch(alpha_tap_q[16:8], alpha_tap_q[7:0]);
    beta_branch  <= make_branch(beta_tap[16:8], beta_tap[7:0]);
  end

  // Acquisition, started unknown at the end of each window. Over the last
  // window it starts from the segment-end beta instead, since a last window
  // of a few steps would otherwise hand the window before it a guess.
  metrics_t acquire;
  metrics_t acquire_next;
  metrics_t acquired;

  assign acquire_next = backward_step(acquire, acquire_branch);

  always_ff @(posedge engine_clk) begin
    if (start_q) begin
      acquire <= '0;
    end else if (acquire_end) begin
      acquire <= acquire_seed ? segment_end : '0;
    end else if (acquire_valid) begin
      acquire <= acquire_next;
    end
    if (acquire_end) begin
      acquired <= acquire_next;
    end
  end

  // Alpha recursion. An even step's values wait a cycle and go into the
  // store at the odd slot after it.
  metrics_t           alpha;
  metrics_t           alpha_next;
  logic [6:0][11:0]   alpha_relative;
  logic [6:0][11:0]   alpha_even;
  metrics_t           alpha_end_q [2];

  assign alpha_next = forward_step(alpha, alpha_branch);

  for (genvar state = 1; state < 8; state++) begin : g_alpha_relative
    assign alpha_relative[state - 1] = alpha[state] - alpha[0];
  end

  always_ff @(posedge engine_clk) begin
    if (alpha_load_d[2]) begin
      alpha <= alpha_init;
    end else if (alpha_valid_d[2]) begin
      alpha <= alpha_next;
    end
    if (alpha_valid_d[2] && !slot_odd_d[2]) begin
      alpha_even <= alpha_relative;
    end
    if (alpha_last_d[2]) begin
      alpha_end_q[half_q] <= alpha_next;
    end
  end

  assign alpha_end = alpha_end_q[half];

  // Alpha store, a chain that steps at every odd slot, up and down in turn
  // by period. The entry at its far end is read at both slots of
  // a pair and leaves at the edge that ends the second, so the beta recursion
  // always sees the mirrored pair of the previous window.
  localparam int ENTRIES = 16;

  logic [6:0][11:0] alpha_store [ENTRIES];
  logic [6:0][11:0] alpha_read;

  always_ff @(posedge engine_clk) begin
    if (slot_odd_d[2]) begin
      if (chain_down_d[2]) begin
        alpha_store[ENTRIES - 1] <= alpha_even;
        for (int entry = 0; entry < ENTRIES - 1; entry++) begin
          alpha_store[entry] <= alpha_store[entry + 1];
        end
      end else begin
        alpha_store[0] <= alpha_even;
        for (int entry = 1; entry < ENTRIES; entry++) begin
          alpha_store[entry] <= alpha_store[entry - 1];
        end
      end
    end
  end

  assign alpha_read = chain_down_d[2] ? alpha_store[0] : alpha_store[ENTRIES - 1];

  // Beta recursion
  metrics_t beta;
  metrics_t beta_next;
  metrics_t beta_start_q [2];

  assign beta_next = backward_step(beta, beta_branch);

  always_ff @(posedge engine_clk) begin
    if (beta_load_d[2]) begin
      beta <= beta_edge_d[2] ? segment_end : acquired;
    end else if (beta_valid_d[2]) begin
      beta <= beta_next;
    end
    if (beta_capture_d[2]) begin
      beta_start_q[half_q] <= beta_next;
    end
  end

  assign beta_start = beta_start_q[half];

  // Extrinsic pipeline: relative metrics
  logic [6:0][11:0] alpha_x1;
  logic [6:0][11:0] beta_x1;
  logic [8:0]       gain_x [1:7];
  logic [7:0]       parity_x1;
  logic             recompute_x1;

  always_ff @(posedge engine_clk) begin
    alpha_x1     <= alpha_read;
    recompute_x1 <= !slot_odd_d[2];
    gain_x[1]    <= beta_branch.gain;
    parity_x1    <= beta_branch.parity;
    for (int state = 1; state < 8; state++) begin
      beta_x1[state - 1] <= beta[state] - beta[0];
    end
    for (int stage = 2; stage <= 7; stage++) begin
      gain_x[stage] <= gain_x[stage - 1];
    end
  end

  // An odd step takes one forward step from the stored step before it, whose
  // branch is by now in the beta branch register. The metrics are then
  // relative to that step's state 0 rather than their own, which moves both
  // maxima alike and leaves the extrinsic value unchanged.
  metrics_t         alpha_stored;
  metrics_t         alpha_x2;
  logic [6:0][11:0] beta_x2;
  logic [7:0]       parity_x2;

  assign alpha_stored = {alpha_x1, 12'd0};

  always_ff @(posedge engine_clk) begin
    alpha_x2  <= recompute_x1 ? forward_step(alpha_stored, beta_branch) : alpha_stored;
    beta_x2   <= beta_x1;
    parity_x2 <= parity_x1;
  end

  // Transition sums, 13 bits
  function automatic logic [12:0] relative13(input logic [6:0][11:0] metrics, input logic [2:0] state);
    logic [12:0] value;
    if (state == 3'd0) begin
      value = 13'd0;
    end else begin
      value = {metrics[state - 1][11], metrics[state - 1]};
    end
    return value;
  endfunction

  logic [1:0][7:0][12:0] sums_x2;

  always_ff @(posedge engine_clk) begin
    for (int source = 0; source < 8; source++) begin
      logic       feedback;
      logic       z0;
      logic [2:0] next0;
      logic [2:0] next1;
      feedback = source[1] ^ source[0];
      z0       = source[2] ^ source[1];
      next0    = {feedback, source[2], source[1]};
      next1    = {!feedback, source[2], source[1]};
      sums_x2[0][source] <= {alpha_x2[source][11], alpha_x2[source]} + relative13(beta_x2, next0)
                            + (z0 ? 13'd0 : {{5{parity_x2[7]}}, parity_x2});
      sums_x2[1][source] <= {alpha_x2[source][11], alpha_x2[source]} + relative13(beta_x2, next1)
                            + (z0 ? {{5{parity_x2[7]}}, parity_x2} : 13'd0);
    end
  end

  // Maximum of each input's eight sums, one level a stage
  function automatic logic [12:0] larger13(input logic [12:0] first, input logic [12:0] second);
    return ($signed(first) >= $signed(second)) ? first : second;
  endfunction

  logic [1:0][3:0][12:0] max_x3;
  logic [1:0][1:0][12:0] max_x4;
  logic [1:0][12:0]      max_x5;

  always_ff @(posedge engine_clk) begin
    for (int u = 0; u < 2; u++) begin
      for (int pair = 0; pair < 4; pair++) begin
        max_x3[u][pair] <= larger13(sums_x2[u][2 * pair], sums_x2[u][2 * pair + 1]);
      end
      for (int pair = 0; pair < 2; pair++) begin
        max_x4[u][pair] <= larger13(max_x3[u][2 * pair], max_x3[u][2 * pair + 1]);
      end
      max_x5[u] <= larger13(max_x4[u][0], max_x4[u][1]);
    end
  end

  // Extrinsic value, write-back scaling and decision
  logic [13:0] extrinsic_x6;
  logic [13:0] llr;
  logic [13:0] scaled;

  always_ff @(posedge engine_clk) begin
    extrinsic_x6 <= {max_x5[0][12], max_x5[0]} - {max_x5[1][12], max_x5[1]};
  end

  assign llr    = extrinsic_x6 + {{5{gain_x[7][8]}}, gain_x[7]};
  assign scaled = extrinsic_x6 - {{2{extrinsic_x6[13]}}, extrinsic_x6[13:2]};

  always_ff @(posedge engine_clk) begin
    if ($signed(scaled) > 14'sd127) begin
      extrinsic <= 8'sd127;
    end else if ($signed(scaled) < -14'sd127) begin
      extrinsic <= -8'sd127;
    end else begin
      extrinsic <= scaled[7:0];
    end
    hard <= llr[13];
    zero <= (llr == 14'd0);
  end

  // Wrapped comparisons are exact while every metric set spans less than
  // half the range minus one branch, so the next step's candidates are
  // always less than half the range apart (design review DR1).
  localparam logic [12:0] SPREAD_LIMIT = 13'd1666;

  a_alpha_spread: assert property (@(posedge engine_clk) disable iff (rst_n !== 1'b1)
    !alpha_valid_d[2] || (spread(alpha) <= SPREAD_LIMIT));

  a_beta_spread: assert property (@(posedge engine_clk) disable iff (rst_n !== 1'b1)
    !beta_valid_d[2] || (spread(beta) <= SPREAD_LIMIT));

  a_acquire_spread: assert property (@(posedge engine_clk) disable iff (rst_n !== 1'b1)
    !acquire_valid || (spread(acquire) <= SPREAD_LIMIT));

endmodule
