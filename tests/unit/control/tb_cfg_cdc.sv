// Unit testbench of the configuration and status crossings
`timescale 1ns/1ps
module tb_cfg_cdc;

  import nrx_pkg::*;

  realtime core_period;
  realtime ring_period;
  realtime reset_length;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_raw = 1'b0;
  logic ring_rst_raw = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    #($urandom_range(1000) * core_period / 1000.0);
    forever begin
      #(core_period / 2.0) core_clk = !core_clk;
    end
  end

  initial begin
    wait (clocks_on);
    #($urandom_range(1000) * ring_period / 1000.0);
    forever begin
      #(ring_period / 2.0) ring_clk = !ring_clk;
    end
  end

  nrx_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  nrx_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_raw),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  // Ring registers as the node holds them
  global_cfg_t  ring_global;
  proc_cfg_t    ring_proc [2];
  logic [2:0]   set_written;
  logic [2:0]   sync_pending;
  logic         ring_core_up;
  proc_status_t ring_status [2];

  logic [2:0]        write_request = '0;
  logic [PROC_W-1:0] write_value [3];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_global  <= GLOBAL_RESET;
      ring_proc[0] <= PROC_RESET;
      ring_proc[1] <= PROC_RESET;
      set_written  <= '0;
    end else begin
      set_written <= write_request;
      if (write_request[0]) begin
        ring_global <= write_value[0][GLOBAL_W-1:0];
      end
      if (write_request[1]) begin
        ring_proc[0] <= write_value[1];
      end
      if (write_request[2]) begin
        ring_proc[1] <= write_value[2];
      end
    end
  end

  // Core status as the scheduler drives it
  proc_status_t core_status [2];
  logic         status_request = 1'b0;
  logic [29:0]  status_value;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_status[0] <= '0;
      core_status[1] <= '0;
    end else if (status_request) begin
      {core_status[1], core_status[0]} <= status_value;
    end
  end

  global_cfg_t core_global;
  proc_cfg_t   core_proc [2];
  logic [2:0]  core_arrived;

  nrx_cfg_cdc dut (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_global       (ring_global),
    .ring_proc         (ring_proc),
    .ring_set_written  (set_written),
    .ring_sync_pending (sync_pending),
    .ring_core_up      (ring_core_up),
    .ring_status       (ring_status),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_global       (core_global),
    .core_proc         (core_proc),
    .core_cfg_arrived  (core_arrived),
    .core_status       (core_status)
  );

  int errors = 0;
  bit trace = 1'b0;
  int captures = 0;
  int checks = 0;

  task automatic fail(string text);
    $error("%0t: %s", $time, text);
    errors++;
  endtask

  function automatic logic [PROC_W-1:0] reset_value(int set);
    logic [PROC_W-1:0] v;
    v = '0;
    if (set == 0) begin
      v[GLOBAL_W-1:0] = GLOBAL_RESET;
    end else begin
      v = PROC_RESET;
    end
    return v;
  endfunction

  function automatic logic [PROC_W-1:0] ring_value(int set);
    logic [PROC_W-1:0] v;
    v = '0;
    if (set == 0) begin
      v[GLOBAL_W-1:0] = ring_global;
    end else begin
      v = ring_proc[set-1];
    end
    return v;
  endfunction

  function automatic logic [PROC_W-1:0] core_value(int set);
    logic [PROC_W-1:0] v;
    v = '0;
    if (set == 0) begin
      v[GLOBAL_W-1:0] = core_global;
    end else begin
      v = core_proc[set-1];
    end
    return v;
  endfunction

  // Every value each ring set has held, in order
  logic [PROC_W-1:0] history [$];
  int                history_set [$];
  int                landed_index [3];

  logic [29:0] status_history [$];
  int          status_index;

  function automatic void history_reset_ring();
    for (int set = 0; set < 3; set++) begin
      history.push_back(reset_value(set));
      history_set.push_back(set);
    end
  endfunction

  // Times of the last change of each set and of the status, and of each
  // reset, for the delivery check
  realtime set_changed [3];
  realtime status_changed_at;
  realtime core_reset_at;
  realtime ring_reset_at;

  always @(negedge core_rst_raw) begin
    core_reset_at = $realtime;
  end

  always @(negedge ring_rst_raw) begin
    ring_reset_at = $realtime;
  end

  // A set or status left alone long enough must have arrived, so that a
  // lost transfer is caught even when a later one would hide it
  realtime delivery_time;
  int      delivery_checks = 0;

  always @(posedge ring_clk) begin
    if (core_reset_seen && ring_reset_seen && core_rst_raw && ring_rst_raw) begin
      realtime now;
      now = $realtime;
      for (int set = 0; set < 3; set++) begin
        if (now - set_changed[set] > delivery_time && now - core_reset_at > delivery_time && ring_reset_at < set_changed[set]) begin
          delivery_checks++;
          if (core_value(set) !== ring_value(set)) begin
            fail($sformatf("set %0d has not arrived long after its last write", set));
          end
        end
      end
      if (now - status_changed_at > delivery_time && now - core_reset_at > delivery_time && ring_reset_at < status_changed_at) begin
        delivery_checks++;
        if ({ring_status[1], ring_status[0]} !== {core_status[1], core_status[0]}) begin
          fail("the status has not arrived long after its last change");
        end
      end
    end
  end

  // Nothing is judged before each reset has acted once
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(core_rst_n or ring_rst_n) begin
    if (core_rst_n === 1'b0) begin
      core_reset_seen = 1'b1;
    end
    if (ring_rst_n === 1'b0) begin
      ring_reset_seen = 1'b1;
    end
  end

  // The landing copy is the reset value before its first arrival, and
  // otherwise a value the ring set held, never older than the last one seen
  always @(posedge core_clk) begin
    if (core_reset_seen && core_rst_n === 1'b1) begin
      for (int set = 0; set < 3; set++) begin
        logic [PROC_W-1:0] v;
        int found;
        v = core_value(set);
        found = -1;
        if (core_arrived[set] !== 1'b1) begin
          if (v !== reset_value(set)) begin
            fail($sformatf("set %0d changed before it arrived", set));
          end
        end else begin
          for (int i = landed_index[set]; i < history.size(); i++) begin
            if (found < 0 && history_set[i] == set && history[i] === v) begin
              found = i;
            end
          end
          if (found < 0) begin
            fail($sformatf("set %0d holds %h, neither a value of the ring nor a later one", set, v));
          end else begin
            landed_index[set] = found;
          end
          checks++;
        end
      end
    end else begin
      for (int set = 0; set < 3; set++) begin
        landed_index[set] = 0;
      end
    end
  end

  // Outputs of both sides are known once each reset has acted
  int core_edges = 0;
  int ring_edges = 0;

  always @(negedge core_clk) begin
    core_edges++;
    if (core_reset_seen && core_edges > 4 && $isunknown({core_global, core_proc[0], core_proc[1], core_arrived})) begin
      fail("a core-side output is unknown");
    end
  end

  always @(negedge ring_clk) begin
    ring_edges++;
    if (ring_reset_seen && ring_edges > 4 && $isunknown({sync_pending, ring_core_up, ring_status[0], ring_status[1]})) begin
      fail("a ring-side output is unknown");
    end
  end

  always @(posedge core_clk) begin
    if (dut.cfg_capture !== 3'b000) begin
      captures++;
      if (trace) begin
        $display("%0t capture %b data %h", $time, dut.cfg_capture, dut.hold_cfg);
      end
    end
  end

  // Status seen by the ring: zero or a value the core held, in order
  always @(posedge ring_clk) begin
    if (ring_reset_seen && ring_rst_n === 1'b1) begin
      logic [29:0] v;
      int found;
      v = {ring_status[1], ring_status[0]};
      found = -1;
      if (v !== '0) begin
        for (int i = status_index; i < status_history.size(); i++) begin
          if (found < 0 && status_history[i] === v) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("ring status %h is not a later core status", v));
        end else begin
          status_index = found;
        end
      end
    end else begin
      status_index = 0;
    end
  end

  // Held status from the rise of each request to its capture in the ring.
  // The held copy is sampled on the falling core_clk edge, after it has
  // settled, because a change of it does not wake a process in the two-state
  // simulator.
  logic [29:0] held_status;
  logic [29:0] held_last;
  logic [29:0] held_at_request;
  bit          request_sampled = 1'b1;
  realtime     core_edge_at = 0.0;
  realtime     status_rose_at = 0.0;
  realtime     hold_changed_at = 0.0;
  realtime     status_captured_at = 0.0;
  int          status_captures = 0;

  assign held_status = {dut.hold_status[1], dut.hold_status[0]};

  always @(posedge core_clk) begin
    core_edge_at = $realtime;
  end

  always @(posedge dut.status_req) begin
    status_rose_at = $realtime;
    request_sampled = 1'b0;
  end

  always @(negedge core_clk) begin
    if (held_status !== held_last) begin
      hold_changed_at = core_edge_at;
      held_last = held_status;
    end
    if (!request_sampled) begin
      held_at_request = held_status;
      request_sampled = 1'b1;
    end
  end

  // A capture before the first falling edge after the request's rise sees
  // the held copy of that rising edge, with no core_clk edge between
  always @(posedge ring_clk) begin
    if (core_reset_seen && ring_reset_seen && dut.status_capture === 1'b1) begin
      realtime changed_at;
      changed_at = (held_status !== held_last) ? core_edge_at : hold_changed_at;
      status_captures++;
      status_captured_at = $realtime;
      if (request_sampled && held_status !== held_at_request) begin
        fail($sformatf("held status %h captured at %0.3f ns, %h when its request rose at %0.3f ns, changed at %0.3f ns (core reset at %0.3f ns)",
                       held_status, $realtime, held_at_request, status_rose_at, changed_at, core_reset_at));
      end
    end
  end

  // Ring status during a transfer cut by a core reset
  bit          status_watch = 1'b0;
  logic [29:0] watch_old;
  logic [29:0] watch_new;
  int          status_reads = 0;

  always @(negedge ring_clk) begin
    if (status_watch) begin
      logic [29:0] v;
      v = {ring_status[1], ring_status[0]};
      status_reads++;
      if (v !== watch_old && v !== watch_new && v !== '0) begin
        fail($sformatf("ring status %h is neither old %h, new %h nor 0", v, watch_old, watch_new));
      end
    end
  end

  // One write to a set from the ring's clock
  task automatic ring_write(int set);
    logic [PROC_W-1:0] v;
    v = {$urandom, $urandom};
    if (set == 0) begin
      v[PROC_W-1:GLOBAL_W] = '0;
    end
    @(negedge ring_clk);
    write_value[set] = v;
    write_request[set] = 1'b1;
    history.push_back(v);
    history_set.push_back(set);
    set_changed[set] = $realtime;
    if (trace) begin
      $display("%0t write set %0d value %h", $time, set, v);
    end
    @(negedge ring_clk);
    write_request[set] = 1'b0;
  endtask

  task automatic status_change();
    status_set(30'($urandom));
  endtask

  task automatic status_set(logic [29:0] v);
    @(negedge core_clk);
    status_value = v;
    status_request = 1'b1;
    status_history.push_back(v);
    status_changed_at = $realtime;
    @(negedge core_clk);
    status_request = 1'b0;
  endtask

  task automatic quiet();
    #(60 * ring_period + 60 * core_period);
  endtask

  // After quiet time the core holds exactly what the ring holds
  task automatic check_settled(string where);
    quiet();
    for (int set = 0; set < 3; set++) begin
      if (core_value(set) !== ring_value(set)) begin
        fail($sformatf("%s: set %0d is %h in the core, %h in the ring", where, set, core_value(set), ring_value(set)));
      end
    end
    if (core_arrived !== 3'b111 || sync_pending !== 3'b000 || ring_core_up !== 1'b1) begin
      fail($sformatf("%s: arrived %b, pending %b, core_up %b", where, core_arrived, sync_pending, ring_core_up));
    end
    if ({ring_status[1], ring_status[0]} !== {core_status[1], core_status[0]}) begin
      fail($sformatf("%s: ring status %h, core status %h", where, {ring_status[1], ring_status[0]}, {core_status[1], core_status[0]}));
    end
  endtask

  task automatic pulse_ring_reset();
    ring_rst_raw = 1'b0;
    #(reset_length);
    ring_rst_raw = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_raw = 1'b0;
    #(reset_length);
    core_rst_raw = 1'b1;
  endtask

  initial begin
    int seed;
    int core_ps;
    int ring_ps;
    realtime step;
    int steps;
    realtime minimum_reset;
    realtime status_step;
    int status_steps;
    int status_trials;
    int late_captures;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_ps=%d", core_ps)) begin
      core_ps = 9615;
    end
    if (!$value$plusargs("ring_ps=%d", ring_ps)) begin
      ring_ps = 40000;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    core_period  = core_ps / 1000.0;
    ring_period  = ring_ps / 1000.0;
    reset_length = 5.0 * ((core_period > ring_period) ? core_period : ring_period);
    delivery_time = 30.0 * (core_period + ring_period);
    for (int set = 0; set < 3; set++) begin
      set_changed[set] = 0.0;
    end
    status_changed_at = 0.0;
    core_reset_at = 0.0;
    ring_reset_at = 0.0;
    write_value[0] = '0;
    write_value[1] = '0;
    write_value[2] = '0;
    status_value = '0;
    for (int set = 0; set < 3; set++) begin
      landed_index[set] = 0;
    end
    status_index = 0;
    status_trials = 0;
    late_captures = 0;
    history_reset_ring();
    status_history.push_back('0);
    clocks_on = 1'b1;

    // Both resets released apart: the core receives the ring's reset values
    #($urandom_range(100, 300) * 1.0);
    ring_rst_raw = 1'b1;
    #($urandom_range(0, 400) * 1.0);
    core_rst_raw = 1'b1;
    check_settled("start");

    // Random writes and status changes, often during transfers
    repeat (300) begin
      if ($urandom_range(3) == 0) begin
        fork
          ring_write($urandom_range(2));
          status_change();
        join
      end else begin
        ring_write($urandom_range(2));
      end
      #($urandom_range(0, 12) * ring_period / 4.0);
      if ($urandom_range(1) == 0) begin
        status_change();
      end
    end
    check_settled("random writes");

    step = core_period;
    steps = int'(14.0 * ring_period / step);

    // A second write to a set, and a second status change, at each core
    // cycle of the first one's transfer: the later value always arrives
    for (int offset = 0; offset < steps; offset++) begin
      int set;
      set = $urandom_range(2);
      ring_write(set);
      #(offset * step + $urandom_range(999) * step / 1000.0);
      ring_write(set);
      check_settled($sformatf("second write at step %0d", offset));
      status_change();
      #(offset * step + $urandom_range(999) * step / 1000.0);
      status_change();
      check_settled($sformatf("second status change at step %0d", offset));
    end

    // Ring reset alone at each core cycle of a transfer
    for (int offset = 0; offset < steps; offset++) begin
      int set;
      logic [PROC_W-1:0] old_value;
      logic [PROC_W-1:0] new_value;
      int captures_after;
      logic [PROC_W-1:0] untouched [3];
      set = $urandom_range(2);
      old_value = ring_value(set);
      for (int s = 0; s < 3; s++) begin
        untouched[s] = core_value(s);
      end
      fork
        ring_write(set);
        status_change();
      join
      new_value = ring_value(set);
      #(offset * step + $urandom_range(999) * step / 1000.0);
      pulse_ring_reset();
      history_reset_ring();
      #(4 * ring_period);
      captures_after = captures;
      quiet();
      if (captures != captures_after) begin
        fail($sformatf("ring reset at step %0d: a set was sent after the reset", offset));
      end
      if (core_value(set) !== old_value && core_value(set) !== new_value) begin
        fail($sformatf("ring reset at step %0d: set %0d is neither old nor new", offset, set));
      end
      for (int s = 0; s < 3; s++) begin
        if (s != set && core_value(s) !== untouched[s]) begin
          fail($sformatf("ring reset at step %0d: set %0d changed", offset, s));
        end
      end
      if (core_arrived !== 3'b111 || ring_core_up !== 1'b1 || sync_pending !== 3'b000) begin
        fail($sformatf("ring reset at step %0d: arrived %b, core_up %b, pending %b", offset, core_arrived, ring_core_up, sync_pending));
      end
      // A write in the first ring cycle after the reset, then all sets
      for (int s = 0; s < 3; s++) begin
        ring_write(s);
      end
      status_change();
      check_settled($sformatf("after ring reset at step %0d", offset));
    end

    // Core reset alone at each core cycle of a transfer
    for (int offset = 0; offset < steps; offset++) begin
      int set;
      set = $urandom_range(2);
      fork
        ring_write(set);
        status_change();
      join
      #(offset * step + $urandom_range(999) * step / 1000.0);
      pulse_core_reset();
      status_history.push_back('0);
      @(negedge core_clk);
      @(negedge core_clk);
      if (core_arrived !== 3'b000) begin
        fail($sformatf("core reset at step %0d: arrived %b right after the reset", offset, core_arrived));
      end
      check_settled($sformatf("after core reset at step %0d", offset));
      if ($urandom_range(1) == 0) begin
        status_change();
        check_settled($sformatf("status after core reset at step %0d", offset));
      end
    end

    // Core reset alone during a status transfer, from the rise of the
    // request to past its capture in the ring, in steps of a quarter of the
    // faster clock's period. The reset is held for its minimum length of
    // 200 ns in every clock pairing.
    minimum_reset = 200.0;
    status_step = ((core_period < ring_period) ? core_period : ring_period) / 4.0;
    status_steps = int'((4.0 * ring_period + 2.0 * core_period) / status_step);
    for (int offset = 0; offset < status_steps; offset++) begin
      logic [29:0] old_status;
      logic [29:0] new_status;
      realtime reset_time;

      old_status = 30'($urandom);
      while (old_status == '0) begin
        old_status = 30'($urandom);
      end
      status_set(old_status);
      check_settled($sformatf("status before core reset at step %0d", offset));

      new_status = 30'($urandom);
      while (new_status == '0 || new_status == old_status) begin
        new_status = 30'($urandom);
      end
      watch_old = old_status;
      watch_new = new_status;
      status_watch = 1'b1;
      status_set(new_status);
      @(posedge dut.status_req);
      #(offset * status_step + $urandom_range(999) * status_step / 1000.0);
      reset_time = $realtime;
      core_rst_raw = 1'b0;
      #(minimum_reset);
      core_rst_raw = 1'b1;
      status_trials++;
      if (status_captured_at > reset_time) begin
        late_captures++;
      end
      status_history.push_back('0);
      check_settled($sformatf("status after core reset at step %0d", offset));
      status_watch = 1'b0;
    end

    // Core reset during the resend that follows a core reset
    for (int offset = 0; offset < steps; offset++) begin
      pulse_core_reset();
      status_history.push_back('0);
      #(offset * step + $urandom_range(999) * step / 1000.0);
      pulse_core_reset();
      status_history.push_back('0);
      check_settled($sformatf("after two core resets, step %0d", offset));
    end

    // Both resets, overlapping at random: the core gets the reset values
    repeat (20) begin
      ring_write($urandom_range(2));
      fork
        begin
          #($urandom_range(0, 200) * 1.0);
          pulse_core_reset();
        end
        begin
          #($urandom_range(0, 200) * 1.0);
          pulse_ring_reset();
        end
      join
      history_reset_ring();
      status_history.push_back('0);
      check_settled("after both resets");
      for (int set = 0; set < 3; set++) begin
        if (core_value(set) !== reset_value(set)) begin
          fail($sformatf("after both resets: set %0d is not the reset value", set));
        end
      end
    end

    $display("crossing: core %0.3f ns, ring %0.3f ns, %0d captures, %0d checks, %0d delivery checks, %0d errors",
             core_period, ring_period, captures, checks, delivery_checks, errors);
    $display("status under core reset: %0d trials, %0d captured after the reset fell, %0d status captures and %0d ring reads checked",
             status_trials, late_captures, status_captures, status_reads);
    if (errors == 0) begin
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
