// Clock gates of idle engines and of an idle process's combiner registers
`timescale 1ns/1ps

package nrx_gate_check_pkg;
  int engine_gates;
  int combiner_gates [2];
  bit counts_reported;
endpackage

// Bound into every gated clock cell of the design. It judges from the ports
// when the cell's unit is idle, so it needs no internal name but its own.
module nrx_gate_check (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  input logic GCLK
);

  import nrx_gate_check_pkg::*;

  // An attempt ends at most a few cycles before harq_busy falls and before its
  // block is offered, and the engines' gate closes two cycles after the end
  localparam int ENGINE_SETTLE = 8;

  // The combiner finishes a repetition cycle before its process is held
  localparam int HELD_SETTLE = 8;

  // With no process held, every subframe in the RE buffer is combined within
  // two subframe jobs of about 2,900 cycles
  localparam int STREAM_SETTLE = 10000;

  localparam int MAX_REPORTS = 5;

  typedef enum int {
    ROLE_UNKNOWN,
    ROLE_ENGINE,
    ROLE_COMBINER
  } role_t;

  role_t role;
  int process;
  string path;

  int busy_quiet;
  int output_held;
  int process_held;
  int stream_quiet;
  bit idle;
  bit judged;

  longint unsigned judged_idle;
  longint unsigned seen_open;
  int reports;

  initial begin
    path = $sformatf("%m");
    role = ROLE_UNKNOWN;
    process = 0;
    for (int index = 0; index + 9 <= path.len(); index++) begin
      if (path.substr(index, index + 8) == "g_engine[") begin
        role = ROLE_ENGINE;
      end
    end
    for (int index = 0; index + 12 <= path.len(); index++) begin
      if (path.substr(index, index + 9) == "g_process[" && path[index + 11] == "]") begin
        role = ROLE_COMBINER;
        process = path[index + 10] == "1" ? 1 : 0;
      end
    end
    if (role == ROLE_ENGINE) begin
      engine_gates++;
    end else if (role == ROLE_COMBINER) begin
      combiner_gates[process]++;
    end
    busy_quiet = 0;
    output_held = 0;
    process_held = 0;
    stream_quiet = 0;
    idle = 1'b0;
    judged = 1'b0;
    judged_idle = 0;
    seen_open = 0;
    reports = 0;
  end

  // Idleness from the ports, updated between edges
  always @(negedge CLK) begin
    if (nrx_tb.core_rst_n !== 1'b1) begin
      busy_quiet = 0;
      output_held = 0;
      process_held = 0;
      stream_quiet = 0;
    end else begin
      busy_quiet = nrx_tb.harq_busy === 2'b00 ? busy_quiet + 1 : 0;
      output_held = nrx_tb.m_axis_tvalid === 1'b1 ? output_held + 1 : 0;
      process_held = nrx_tb.harq_busy[process] === 1'b1 ? process_held + 1 : 0;
      stream_quiet = (nrx_tb.harq_busy === 2'b00 && !(nrx_tb.re_valid === 1'b1 && nrx_tb.re_ready === 1'b1))
                     ? stream_quiet + 1 : 0;
    end
    judged = nrx_tb.checking && nrx_tb.core_rst_n === 1'b1 && nrx_tb.test_mode === 1'b0
             && nrx_tb.scan_en === 1'b0;
    if (role == ROLE_ENGINE) begin
      idle = busy_quiet >= ENGINE_SETTLE || output_held >= ENGINE_SETTLE;
    end else begin
      idle = process_held >= HELD_SETTLE || stream_quiet >= STREAM_SETTLE;
    end
  end

  function automatic string unit_name();
    return role == ROLE_ENGINE ? "engine" : $sformatf("process %0d combiner", process);
  endfunction

  task automatic report(input string message);
    reports++;
    if (reports <= MAX_REPORTS) begin
      nrx_tb.fail($sformatf("%s: %s (%s)", unit_name(), message, path));
    end
  endtask

  always @(posedge CLK) begin
    if (GATE === 1'b1) begin
      seen_open++;
    end
    if (judged && idle) begin
      judged_idle++;
      if (GATE !== 1'b0) begin
        report("clock gate enable high while idle");
      end
    end
  end

  always @(posedge GCLK) begin
    if (judged && idle) begin
      report("gated clock pulses while idle in functional mode");
    end
  end

  // Printed only on a failure, since a passing run must end on BENCH PASS
  final begin
    if (role == ROLE_UNKNOWN) begin
      $display("BENCH FAIL clock gate %s belongs to no engine and no process's combiner", path);
    end else if (judged_idle == 0 || seen_open == 0) begin
      $display("BENCH FAIL %s clock gate was never judged: %0d idle cycles, %0d cycles open (%s)", unit_name(),
               judged_idle, seen_open, path);
    end
    if (!counts_reported) begin
      counts_reported = 1'b1;
      if (engine_gates != nrx_tb.engines || combiner_gates[0] != 1 || combiner_gates[1] != 1) begin
        $display("BENCH FAIL clock gates found: %0d of engines (%0d engines), %0d and %0d of the combiner",
                 engine_gates, nrx_tb.engines, combiner_gates[0], combiner_gates[1]);
      end
    end
  end

endmodule

// The RTL instantiates only this size, and the simulator refuses a bind to a
// cell that the design does not hold
bind sky130_fd_sc_hd__sdlclkp_4 nrx_gate_check u_gate_check (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));
