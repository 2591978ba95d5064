// Top-level testbench of nrx, driven by the scripts of tests/cases
`timescale 1ns/1ps

module nrx_tb;

  localparam logic [6:0] NODE_ADDRESS = 7'h21;
  localparam int RE_COUNT = 168;
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam logic [31:0] STIM_MAGIC = 32'h4E52_5853;
  localparam logic [31:0] EXPECT_MAGIC = 32'h4E52_5845;
  localparam int MAX_ERRORS = 20;
  localparam int RING_RESET_CYCLES = 5;
  localparam int RING_SYNC_CYCLES = 2;
  localparam int RING_DROP_LIMIT = RING_SYNC_CYCLES + 1;

  // Script operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_SUBFRAME = 8'h04;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_WAIT_DONE = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_RESET_IN_WRITE = 8'h09;
  localparam logic [7:0] OP_TREADY = 8'h0A;
  localparam logic [7:0] OP_STALL = 8'h0B;
  localparam logic [7:0] OP_WAIT_BUSY = 8'h0E;
  localparam logic [7:0] OP_RESET_AT_WORD = 8'h0F;
  localparam logic [7:0] OP_RANDOM = 8'h10;
  localparam logic [7:0] OP_FIGURE = 8'h13;
  localparam logic [7:0] OP_RING_TEST = 8'h14;
  localparam logic [7:0] OP_RE_GAPS = 8'h15;
  localparam logic [7:0] OP_RING_TRAFFIC = 8'h16;
  localparam logic [7:0] OP_READ_POLL = 8'h17;
  localparam logic [7:0] OP_END = 8'hFF;

  // Expectation entries
  localparam logic [7:0] EXP_STATUS = 8'h10;
  localparam logic [7:0] EXP_BLOCK = 8'h20;
  localparam logic [7:0] EXP_BLOCK_CUT = 8'h21;
  localparam logic [7:0] EXP_END = 8'hFF;

  // Reset kinds
  localparam logic [1:0] RESET_CORE = 2'd1;
  localparam logic [1:0] RESET_RING = 2'd2;
  localparam logic [1:0] RESET_BOTH = 2'd3;

  // Clocks and resets
  real period_ns;
  real ring_offset_ns;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  longint unsigned core_cycle;
  longint unsigned ring_cycle;

  // Ports of the design
  logic [31:0] re_data;
  logic re_first;
  logic [7:0] re_user;
  logic re_valid;
  logic re_ready;
  logic [7:0] ring_rx_data;
  logic ring_rx_valid;
  logic ring_rx_last;
  logic [7:0] ring_tx_data;
  logic ring_tx_valid;
  logic ring_tx_last;
  logic [31:0] m_axis_tdata;
  logic [3:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [0:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic harq_valid;
  logic harq_proc;
  logic harq_crc_ok;
  logic [3:0] harq_iterations;
  logic [1:0] harq_busy;
  logic [127:0] ul_in_data;
  logic ul_in_valid;
  logic [127:0] ul_out_data;
  logic ul_out_valid;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;

  nrx dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .re_data         (re_data),
    .re_first        (re_first),
    .re_user         (re_user),
    .re_valid        (re_valid),
    .re_ready        (re_ready),
    .ring_rx_data    (ring_rx_data),
    .ring_rx_valid   (ring_rx_valid),
    .ring_rx_last    (ring_rx_last),
    .ring_tx_data    (ring_tx_data),
    .ring_tx_valid   (ring_tx_valid),
    .ring_tx_last    (ring_tx_last),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .harq_valid      (harq_valid),
    .harq_proc       (harq_proc),
    .harq_crc_ok     (harq_crc_ok),
    .harq_iterations (harq_iterations),
    .harq_busy       (harq_busy),
    .ul_in_data      (ul_in_data),
    .ul_in_valid     (ul_in_valid),
    .ul_out_data     (ul_out_data),
    .ul_out_valid    (ul_out_valid),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Run state
  string test_name;
  int unsigned seed;
  int errors;
  bit checking;
  bit ring_checking;
  longint unsigned watchdog_cycles;
  int engines;

  logic [31:0] stim [STIM_DEPTH];
  logic [31:0] expect_mem [EXPECT_DEPTH];
  int stim_words;
  int expect_words;

  logic [31:0] rng_main;
  logic [31:0] rng_re;
  logic [31:0] rng_ring;
  logic [31:0] rng_axis;
  logic [31:0] rng_ul;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int random_below(inout logic [31:0] state, input int limit);
    logic [31:0] value;
    value = next_random(state);
    if (limit <= 1) begin
      return 0;
    end
    return int'(value % limit);
  endfunction

  bit finished;

  task automatic fail(input string message);
    if (finished) begin
      return;
    end
    errors++;
    $display("BENCH FAIL %0.1f ns, core_clk cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors");
      finish_run();
    end
  endtask

  // Clocks
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 9.615;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    ring_offset_ns = 3.3 + 2.0 * real'((seed * 7) % 17) + 0.173 * real'(seed % 5);
    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(ring_offset_ns);
        forever begin
          #20.0;
          ring_clk = ~ring_clk;
        end
      end
    join_none
  end

  initial core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  initial ring_cycle = 0;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Inputs change a little after the rising edge, so that no design flop can see them at that edge
  localparam real DRIVE_NS = 1.0;

  task automatic core_edge();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic ring_edge();
    @(posedge ring_clk);
    #(DRIVE_NS);
  endtask

  int reset_core_cycles;

  // Uplink pass-through: a counting pattern, checked two cycles later
  logic [127:0] ul_history_data [3];
  logic ul_history_valid [3];
  logic [31:0] ul_count;

  initial begin
    ul_in_data = '0;
    ul_in_valid = 1'b0;
    ul_count = 0;
  end

  always @(posedge core_clk) begin
    logic [31:0] draw;
    #(DRIVE_NS);
    draw = next_random(rng_ul);
    ul_count <= ul_count + 1;
    ul_in_data <= {ul_count ^ 32'hA5A5_0000, ~ul_count, ul_count * 32'd2654435761, ul_count};
    ul_in_valid <= (draw[3:0] != 4'd0);
  end

  always @(negedge core_clk) begin
    ul_history_data[2] <= ul_history_data[1];
    ul_history_data[1] <= ul_history_data[0];
    ul_history_data[0] <= ul_in_data;
    ul_history_valid[2] <= ul_history_valid[1];
    ul_history_valid[1] <= ul_history_valid[0];
    ul_history_valid[0] <= ul_in_valid;
    if (core_cycle > 4) begin
      if (ul_out_valid !== ul_history_valid[1] || ul_out_data !== ul_history_data[1]) begin
        fail($sformatf("ul_out %0h/%0b is not ul_in of two cycles before %0h/%0b", ul_out_data, ul_out_valid,
                       ul_history_data[1], ul_history_valid[1]));
      end
    end
  end

  // Reset tasks
  longint unsigned ring_release_cycle;
  int core_resets;
  int ring_resets;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_release_cycle = 0;
    core_resets = 0;
    ring_resets = 0;
  end

  task automatic core_reset(input int cycles);
    core_edge();
    core_rst_n <= 1'b0;
    core_resets++;
    repeat (cycles) core_edge();
    core_rst_n <= 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    ring_edge();
    ring_rst_n <= 1'b0;
    ring_resets++;
    repeat (cycles) ring_edge();
    ring_edge_release = 1'b1;
    ring_rst_n <= 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // Both resets start and end in the same instant, timed by core_clk
  task automatic both_reset(input int cycles);
    longint unsigned ring_start;
    core_edge();
    core_rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    core_resets++;
    ring_resets++;
    ring_start = ring_cycle;
    repeat (cycles) core_edge();
    while (ring_cycle - ring_start < RING_RESET_CYCLES) core_edge();
    ring_edge_release = 1'b0;
    core_rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    ring_release_cycle = ring_cycle;
  endtask

  // A length of 0 is the minimum length
  task automatic apply_reset(input logic [1:0] kind, input int cycles);
    int length;
    length = cycles > reset_core_cycles ? cycles : reset_core_cycles;
    if (kind == RESET_CORE) begin
      core_reset(length);
    end else if (kind == RESET_RING) begin
      ring_reset(RING_RESET_CYCLES);
    end else begin
      both_reset(length);
    end
  endtask

  // Expectation queues
  int status_queue [$];
  int block_queue [$];
  int statuses_seen;
  int statuses_listed;
  int passes_seen;
  int blocks_started;
  int blocks_done;
  int blocks_listed;
  int words_seen;

  // m_axis back-pressure
  localparam logic [1:0] TREADY_ALWAYS = 2'd0;
  localparam logic [1:0] TREADY_RANDOM = 2'd1;
  localparam logic [1:0] TREADY_LOW = 2'd2;
  logic [1:0] tready_mode;
  int tready_low_permille;
  longint unsigned stall_end_cycle;

  initial begin
    tready_mode = TREADY_ALWAYS;
    tready_low_permille = 0;
    stall_end_cycle = 0;
    m_axis_tready = 1'b0;
  end

  always @(posedge core_clk) begin
    logic ready;
    #(DRIVE_NS);
    ready = 1'b1;
    if (tready_mode == TREADY_RANDOM) begin
      ready = (random_below(rng_axis, 1000) >= tready_low_permille);
    end else if (tready_mode == TREADY_LOW) begin
      ready = 1'b0;
    end
    if (core_cycle < stall_end_cycle) begin
      ready = 1'b0;
    end
    m_axis_tready <= ready;
  end

  // Output checker: protocol rules and every word against the expectation
  logic [31:0] held_tdata;
  logic [3:0] held_tkeep;
  logic held_tlast;
  logic held_tuser;
  logic held_pending;
  int block_index;
  int block_words;
  int word_position;
  bit block_open;

  initial begin
    held_pending = 1'b0;
    block_open = 1'b0;
    word_position = 0;
  end

  always @(negedge core_rst_n) begin
    // A core reset ends the transfer, and blocks that passed but were not delivered are lost
    if (block_open) begin
      if (expect_mem[block_index][31:24] != EXP_BLOCK_CUT) begin
        fail($sformatf("block %0d cut by a core reset at word %0d was expected complete", blocks_started,
                       word_position));
      end
      block_open = 1'b0;
      blocks_done++;
    end
    while (passes_seen > blocks_done) begin
      if (block_queue.size() == 0 || expect_mem[block_queue[0]][31:24] != EXP_BLOCK_CUT) begin
        fail($sformatf("block %0d lost by a core reset before its first word was expected complete",
                       blocks_started + 1));
      end
      if (block_queue.size() != 0) begin
        void'(block_queue.pop_front());
      end
      blocks_started++;
      blocks_done++;
    end
    held_pending = 1'b0;
  end

  always @(negedge core_clk) begin
    if (checking && core_rst_n) begin
      if (held_pending) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before the word was taken");
        end else if (m_axis_tdata !== held_tdata || m_axis_tkeep !== held_tkeep || m_axis_tlast !== held_tlast
                     || m_axis_tuser[0] !== held_tuser) begin
          fail("m_axis word changed while tvalid was high and tready low");
        end
      end
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser})) begin
          fail("m_axis word is unknown while tvalid is high");
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        take_word();
        held_pending = 1'b0;
      end else if (m_axis_tvalid === 1'b1) begin
        held_pending = 1'b1;
        held_tdata = m_axis_tdata;
        held_tkeep = m_axis_tkeep;
        held_tlast = m_axis_tlast;
        held_tuser = m_axis_tuser[0];
      end else begin
        held_pending = 1'b0;
      end
    end else if (!core_rst_n) begin
      held_pending = 1'b0;
    end
  end

  task automatic take_word();
    logic [31:0] header;
    logic [3:0] last_keep;
    logic [31:0] expected;
    words_seen++;
    if (m_axis_tuser[0]) begin
      if (block_open) begin
        fail($sformatf("m_axis_tuser starts a block while block %0d is at word %0d", blocks_started,
                       word_position));
        block_open = 1'b0;
        blocks_done++;
      end
      if (block_queue.size() == 0) begin
        fail("m_axis block that no expectation lists");
        return;
      end
      if (passes_seen <= blocks_started) begin
        fail($sformatf("block %0d offered before its passing status", blocks_started));
      end
      block_index = block_queue.pop_front();
      header = expect_mem[block_index];
      block_words = int'(header[15:0]);
      block_open = 1'b1;
      word_position = 0;
      blocks_started++;
    end else if (!block_open) begin
      fail("m_axis word outside a block (tuser low after tlast or after reset)");
      return;
    end
    header = expect_mem[block_index];
    last_keep = header[19:16];
    expected = expect_mem[block_index + 1 + word_position];
    if (word_position == block_words - 1) begin
      if (m_axis_tlast !== 1'b1 || m_axis_tkeep !== last_keep) begin
        fail($sformatf("block %0d last word %0d: tlast %0b tkeep %0h, expected 1 and %0h", blocks_started,
                       word_position, m_axis_tlast, m_axis_tkeep, last_keep));
      end
    end else if (m_axis_tlast !== 1'b0 || m_axis_tkeep !== 4'hF) begin
      fail($sformatf("block %0d word %0d of %0d: tlast %0b tkeep %0h", blocks_started, word_position, block_words,
                     m_axis_tlast, m_axis_tkeep));
    end
    if (!same_bytes(m_axis_tdata, expected, word_position == block_words - 1 ? last_keep : 4'hF)) begin
      fail($sformatf("block %0d word %0d: tdata %08h, expected %08h", blocks_started, word_position, m_axis_tdata,
                     expected));
    end
    word_position++;
    if (m_axis_tlast === 1'b1 || word_position >= block_words) begin
      if (word_position != block_words) begin
        fail($sformatf("block %0d ended after %0d words, expected %0d", blocks_started, word_position, block_words));
      end
      block_open = 1'b0;
      blocks_done++;
    end
  endtask

  function automatic bit same_bytes(input logic [31:0] seen, input logic [31:0] expected, input logic [3:0] keep);
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[lane] && seen[8*lane +: 8] !== expected[8*lane +: 8]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Status and busy checker
  int busy_rises [2];
  int busy_expected [2];
  logic [1:0] busy_before;
  logic harq_valid_before;
  logic harq_proc_before;
  int figure_proc;
  bit figure_armed;
  bit figure_running;
  bit figure_clear;
  longint unsigned figure_start;

  initial begin
    busy_before = 2'b00;
    harq_valid_before = 1'b0;
    harq_proc_before = 1'b0;
    figure_armed = 1'b0;
    figure_running = 1'b0;
    for (int p = 0; p < 2; p++) begin
      busy_rises[p] = 0;
      busy_expected[p] = 0;
    end
  end

  // The status fields read 0 from a core reset to the next pulse
  logic [5:0] status_held;

  initial status_held = 6'h0;

  always @(negedge core_rst_n) begin
    for (int p = 0; p < 2; p++) begin
      busy_expected[p] = busy_rises[p];
    end
    figure_running = 1'b0;
    status_held = 6'h0;
  end

  // Release 1 ns after an edge goes through two synchronizer stages, and re_ready rises at the third edge after it.
  // Both checks also run in the start-up and random phases, which judge nothing else.
  int core_since_release;
  int subframes_whole;
  int subframe_position;

  initial begin
    core_since_release = 1000;
    subframes_whole = 0;
    subframe_position = 0;
  end

  always @(posedge core_rst_n) core_since_release = 0;

  always @(negedge core_rst_n) begin
    subframes_whole = 0;
    subframe_position = 0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n && core_since_release < 3 && re_ready !== 1'b0) begin
      fail($sformatf("re_ready high %0d cycles after core_rst_n rose", core_since_release));
    end
    if (core_rst_n && core_since_release == 3 && re_ready !== 1'b1) begin
      fail("re_ready not high 3 cycles after core_rst_n rose");
    end

    // Two whole subframes fit in the RE buffer after a reset, so every RE until then is taken
    if (core_rst_n && core_since_release >= 3 && subframes_whole < 2 && re_valid === 1'b1 && re_ready !== 1'b1) begin
      fail($sformatf("re_ready low with an RE offered at RE %0d after %0d whole subframes since the core reset",
                     subframe_position, subframes_whole));
    end
    if (core_rst_n && re_valid === 1'b1 && re_ready === 1'b1) begin
      if (re_first === 1'b1) begin
        subframe_position = 1;
      end else if (subframe_position > 0) begin
        subframe_position++;
      end
      if (subframe_position == RE_COUNT) begin
        subframes_whole++;
        subframe_position = 0;
      end
    end

    if (core_since_release < 1000) begin
      core_since_release++;
    end
  end

  // Every output is known from the second cycle after a core reset, valid or not
  always @(negedge core_clk) begin
    if (checking && core_rst_n && core_since_release >= 2
        && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser, harq_proc, harq_crc_ok, harq_iterations,
                       scan_out})) begin
      fail($sformatf("unknown output after reset: m_axis %h/%h/%b/%b harq %b/%b/%h scan_out %h", m_axis_tdata,
                     m_axis_tkeep, m_axis_tlast, m_axis_tuser, harq_proc, harq_crc_ok, harq_iterations, scan_out));
    end
  end

  always @(negedge core_clk) begin
    if (checking && !core_rst_n) begin
      if (re_ready !== 1'b0 || m_axis_tvalid !== 1'b0 || harq_valid !== 1'b0 || harq_busy !== 2'b00) begin
        fail($sformatf("during core reset re_ready %b m_axis_tvalid %b harq_valid %b harq_busy %b", re_ready,
                       m_axis_tvalid, harq_valid, harq_busy));
      end
    end
    if (checking && core_rst_n) begin
      if ($isunknown({re_ready, m_axis_tvalid, harq_valid, harq_busy})) begin
        fail($sformatf("unknown control output: re_ready %b m_axis_tvalid %b harq_valid %b harq_busy %b", re_ready,
                       m_axis_tvalid, harq_valid, harq_busy));
      end
      if (harq_valid === 1'b1) begin
        check_status();
        status_held = {harq_proc, harq_crc_ok, harq_iterations};
      end else if ({harq_proc, harq_crc_ok, harq_iterations} !== status_held) begin
        fail($sformatf("harq_proc %b harq_crc_ok %b harq_iterations %0d changed between pulses, last pulse %b %b %0d",
                       harq_proc, harq_crc_ok, harq_iterations, status_held[5], status_held[4], status_held[3:0]));
        status_held = {harq_proc, harq_crc_ok, harq_iterations};
      end
      for (int p = 0; p < 2; p++) begin
        if (harq_busy[p] === 1'b1 && busy_before[p] !== 1'b1) begin
          busy_rises[p]++;
          if (busy_rises[p] > busy_expected[p]) begin
            fail($sformatf("harq_busy[%0d] rose with no repetition cycle ended", p));
          end
          if (figure_armed && figure_proc == p) begin
            figure_armed = 1'b0;
            figure_running = 1'b1;
            figure_start = core_cycle;
            figure_clear = harq_busy[1 - p] !== 1'b1 && m_axis_tvalid !== 1'b1;
          end
        end
        if (harq_busy[p] === 1'b0 && busy_before[p] === 1'b1) begin
          if (!(harq_valid === 1'b1 && harq_proc == p) && !(harq_valid_before === 1'b1 && harq_proc_before == p)) begin
            fail($sformatf("harq_busy[%0d] fell without a status of process %0d", p, p));
          end
        end
      end
      busy_before = harq_busy;
      harq_valid_before = harq_valid;
      harq_proc_before = harq_proc;
    end else begin
      busy_before = 2'b00;
      harq_valid_before = 1'b0;
    end
  end

  task automatic check_status();
    logic [31:0] entry;
    int expected_proc;
    int expected_crc;
    int expected_iterations;
    int alternative;
    if ($isunknown({harq_proc, harq_crc_ok, harq_iterations})) begin
      fail("harq status fields unknown with harq_valid");
      return;
    end
    if (harq_busy[harq_proc] !== 1'b1 && !(busy_before[harq_proc] === 1'b1)) begin
      fail($sformatf("harq_valid for process %0d that is not held", harq_proc));
    end
    if (passes_seen > blocks_done) begin
      fail($sformatf("harq_valid while block %0d is not yet delivered", blocks_done + 1));
    end
    statuses_seen++;
    if (status_queue.size() == 0) begin
      fail($sformatf("status (proc %0d crc_ok %0d iterations %0d) that no expectation lists", harq_proc, harq_crc_ok,
                     harq_iterations));
      return;
    end
    entry = expect_mem[status_queue.pop_front()];
    expected_proc = int'(entry[16]);
    expected_crc = int'(entry[8]);
    expected_iterations = int'(entry[3:0]);
    alternative = int'(entry[23:20]);
    if (harq_proc != expected_proc || harq_crc_ok != expected_crc
        || (harq_iterations != expected_iterations && (alternative == 0 || harq_iterations != alternative))) begin
      fail($sformatf("status %0d: proc %0d crc_ok %0d iterations %0d, expected proc %0d crc_ok %0d iterations %0d%s",
                     statuses_seen, harq_proc, harq_crc_ok, harq_iterations, expected_proc, expected_crc,
                     expected_iterations, alternative != 0 ? $sformatf(" or %0d", alternative) : ""));
    end else begin
      $display("status %0d: proc %0d crc_ok %0d iterations %0d at cycle %0d%s", statuses_seen, harq_proc, harq_crc_ok,
               harq_iterations, core_cycle, harq_iterations != expected_iterations ? " (the alternative)" : "");
    end
    if (harq_crc_ok) begin
      passes_seen++;
    end
    if (figure_running && figure_proc == harq_proc) begin
      figure_running = 1'b0;
      // The figure counts from the end of the repetition cycle, so it is
      // the attempt's own time only if the decoder and the output were free.
      if (!figure_clear) begin
        fail("attempt_cycles measured on an attempt that waited for the other process or the output");
      end
      $display("NOTE attempt_cycles taken with the decoder idle and the output empty: %0d", figure_clear);
      $display("FIGURE attempt_cycles %0d", core_cycle - figure_start);
    end
  endtask

  // Ring host and node model
  logic [31:0] ring_registers [128];
  logic [31:0] ring_masks [128];
  logic [31:0] ring_resets_value [128];
  bit ring_writable [128];
  bit ring_dynamic [128];

  function automatic void ring_model_reset();
    for (int address = 0; address < 128; address++) begin
      ring_registers[address] = ring_resets_value[address];
    end
  endfunction

  initial begin
    for (int address = 0; address < 128; address++) begin
      ring_masks[address] = 32'h0;
      ring_resets_value[address] = 32'h0;
      ring_writable[address] = 1'b0;
      ring_dynamic[address] = 1'b0;
    end
    ring_masks[8'h01] = 32'h0F0F_11FF;
    ring_resets_value[8'h01] = 32'h0008_1000;
    ring_masks[8'h02] = 32'h0000_FFFF;
    ring_resets_value[8'h02] = 32'h0000_03F8;
    ring_masks[8'h03] = 32'hFFFF_FFFF;
    for (int set = 0; set < 2; set++) begin
      ring_masks[8'h08 + 4 * set] = 32'h0000_0FFF;
      ring_resets_value[8'h08 + 4 * set] = 32'h0000_0028;
      ring_masks[8'h09 + 4 * set] = 32'h03FF_01FF;
      ring_resets_value[8'h09 + 4 * set] = 32'h000A_0003;
      ring_masks[8'h0A + 4 * set] = 32'h0000_070F;
      ring_resets_value[8'h0A + 4 * set] = 32'h0000_0101;
      ring_masks[8'h0B + 4 * set] = 32'h0000_FFFF;
    end
    for (int address = 1; address < 16; address++) begin
      ring_writable[address] = (ring_masks[address] != 32'h0);
    end
    ring_dynamic[8'h00] = 1'b1;
    ring_dynamic[8'h10] = 1'b1;
    ring_dynamic[8'h11] = 1'b1;
    ring_dynamic[8'h12] = 1'b1;
    ring_model_reset();
  end

  // Ring monitor: one byte in, the same byte (or the node's answer) out one ring_clk cycle later
  logic [7:0] rx_seen_data;
  logic rx_seen_valid;
  logic rx_seen_last;
  int frame_position;
  bit frame_mine;
  bit frame_write;
  logic [6:0] frame_register;
  logic [31:0] frame_data;
  logic [31:0] frame_answer;
  bit frame_answer_known;
  logic [31:0] read_value;
  int reads_done;
  int frames_seen;
  bit node_accepting;
  int drop_window;

  initial begin
    rx_seen_valid = 1'b0;
    frame_position = 0;
    reads_done = 0;
    frames_seen = 0;
    node_accepting = 1'b1;
    drop_window = 0;
  end

  always @(negedge ring_rst_n) begin
    ring_model_reset();
    frame_position = 0;
    node_accepting = 1'b0;
  end

  int ring_since_release;
  bit ring_release_aligned;
  bit ring_edge_release;

  initial begin
    ring_since_release = 1000;
    ring_release_aligned = 1'b0;
    ring_edge_release = 1'b0;
  end

  always @(posedge ring_rst_n) begin
    drop_window = RING_DROP_LIMIT;
    frame_position = 0;
    ring_since_release = 0;
    ring_release_aligned = ring_edge_release;
  end

  always @(negedge ring_clk) begin
    logic [7:0] expected_byte;
    bit compare_data;
    bit accepted;
    if (!ring_rst_n) begin
      if (ring_checking && ring_tx_valid !== 1'b0) begin
        fail("ring_tx_valid high during ring reset");
      end
    end else begin
      if (ring_checking && $isunknown({ring_tx_valid, ring_tx_data, ring_tx_last})) begin
        fail($sformatf("ring_tx unknown after ring reset: %b %h %b", ring_tx_valid, ring_tx_data, ring_tx_last));
      end

      // Bytes of the two cycles after a release on a ring_clk edge are dropped, and the first one forwarded
      // starts a frame; a release by both resets together lies between ring_clk edges and is judged leniently
      if (ring_checking && ring_release_aligned && (ring_since_release == 1 || ring_since_release == 2)
          && rx_seen_valid && ring_tx_valid === 1'b1) begin
        fail($sformatf("ring byte forwarded from the cycle %0d after ring_rst_n rose", ring_since_release - 1));
      end
      if (ring_since_release < 1000) begin
        ring_since_release++;
      end
      accepted = rx_seen_valid;
      if (!node_accepting) begin
        if (rx_seen_valid && ring_tx_valid === 1'b1) begin
          node_accepting = 1'b1;
        end else if (rx_seen_valid) begin
          accepted = 1'b0;
          if (drop_window == 0 && ring_checking) begin
            fail("ring node drops a byte sent two ring_clk cycles after its reset ended");
          end
        end else if (ring_tx_valid === 1'b1 && ring_checking) begin
          fail("ring_tx_valid after ring reset with no byte received");
        end
        if (drop_window == 0) begin
          node_accepting = 1'b1;
        end else begin
          drop_window--;
        end
      end
      if (accepted && ring_checking) begin
        ring_node_model(rx_seen_data, rx_seen_last, expected_byte, compare_data);
        if (ring_tx_valid !== 1'b1) begin
          fail($sformatf("ring byte %02h (frame byte %0d) was not forwarded one ring_clk cycle later", rx_seen_data,
                         frame_position));
        end else begin
          if (ring_tx_last !== rx_seen_last) begin
            fail("ring_tx_last differs from ring_rx_last of the byte");
          end
          if (compare_data && ring_tx_data !== expected_byte) begin
            fail($sformatf("ring byte out %02h, expected %02h (frame byte %0d)", ring_tx_data, expected_byte,
                           frame_position));
          end
          ring_node_capture(ring_tx_data, rx_seen_last);
        end
      end else if (ring_tx_valid === 1'b1 && node_accepting && ring_checking) begin
        fail("ring_tx_valid with no byte received one cycle before");
      end
    end
    if ($test$plusargs("trace_ring")) begin
      $display("ring %0d: rst %b rx %b %02h %b tx %b %02h %b accepting %b window %0d pos %0d", ring_cycle, ring_rst_n,
               ring_rx_valid, ring_rx_data, ring_rx_last, ring_tx_valid, ring_tx_data, ring_tx_last, node_accepting,
               drop_window, frame_position);
    end
    rx_seen_data = ring_rx_data;
    rx_seen_valid = (ring_rx_valid === 1'b1) && ring_rst_n;
    rx_seen_last = ring_rx_last;
  end

  // Expected output byte of the node for one received byte
  task automatic ring_node_model(input logic [7:0] data, input logic last, output logic [7:0] expected,
                                 output bit compare_data);
    expected = data;
    compare_data = 1'b1;
    if (frame_position == 0) begin
      frame_mine = (data[6:0] == NODE_ADDRESS) && !data[7];
      if (frame_mine) begin
        expected = data | 8'h80;
      end
    end else if (frame_position == 1) begin
      frame_register = data[6:0];
      frame_write = data[7];
      frame_answer = ring_registers[data[6:0]];
      frame_answer_known = !ring_dynamic[data[6:0]];
      if (data[6:0] == 7'h00 && engines != 0) begin
        frame_answer = {24'h4E5258, 8'(engines)};
        frame_answer_known = 1'b1;
      end
    end else if (frame_position <= 5) begin
      frame_data[8*(frame_position-2) +: 8] = data;
      if (frame_mine && !frame_write) begin
        expected = frame_answer[8*(frame_position-2) +: 8];
        compare_data = frame_answer_known;
      end
    end
    // A frame of the wrong length is answered on the fly like any other, since the node forwards each byte
    // before it sees the frame's end, but only byte 5 with ring_rx_last executes a write
    if (frame_position == 5 && last && frame_mine && frame_write) begin
      if (ring_writable[frame_register]) begin
        ring_registers[frame_register] = frame_data & ring_masks[frame_register];
      end
    end
  endtask

  task automatic ring_node_capture(input logic [7:0] data, input logic last);
    if (frame_position >= 2 && frame_position <= 5) begin
      read_value[8*(frame_position-2) +: 8] = data;
    end
    if (last) begin
      if (frame_mine && !frame_write && frame_position == 5) begin
        reads_done++;
      end
      frames_seen++;
      frame_position = 0;
    end else begin
      frame_position++;
    end
  endtask

  // Ring sender
  initial begin
    ring_rx_data = 8'h00;
    ring_rx_valid = 1'b0;
    ring_rx_last = 1'b0;
  end

  int ring_gap_percent;
  bit ring_lock;

  bit ring_sending;
  bit ring_traffic;

  // The script's ring accesses wait for a background frame to end
  task automatic ring_claim();
    ring_lock = 1'b1;
    while (ring_sending || !ring_rst_n) ring_edge();
    while (ring_cycle + 1 < ring_release_cycle + RING_SYNC_CYCLES) ring_edge();
  endtask

  task automatic ring_release();
    ring_lock = 1'b0;
  endtask

  initial begin
    ring_lock = 1'b0;
    ring_sending = 1'b0;
    ring_traffic = 1'b0;
    forever begin
      ring_edge();
      if (ring_traffic && !ring_lock) begin
        ring_other_frame(1 + random_below(rng_ring, 8));
        ring_idle(random_below(rng_ring, 4));
      end
    end
  end

  task automatic ring_idle(input int cycles);
    repeat (cycles) begin
      ring_edge();
      ring_rx_valid <= 1'b0;
      ring_rx_data <= 8'(next_random(rng_ring));
      ring_rx_last <= next_random(rng_ring) & 1;
    end
  endtask

  task automatic ring_send(input logic [7:0] bytes [], input int length, output bit aborted);
    aborted = 1'b0;
    ring_sending = 1'b1;
    for (int index = 0; index < length; index++) begin
      while (index > 0 && random_below(rng_ring, 100) < ring_gap_percent) begin
        ring_idle(1);
      end
      ring_edge();
      if (!ring_rst_n) begin
        aborted = 1'b1;
        ring_rx_valid <= 1'b0;
        ring_sending = 1'b0;
        return;
      end
      ring_rx_valid <= 1'b1;
      ring_rx_data <= bytes[index];
      ring_rx_last <= (index == length - 1);
    end
    ring_edge();
    ring_rx_valid <= 1'b0;
    ring_rx_last <= 1'b0;
    ring_sending = 1'b0;
  endtask

  task automatic ring_wait_frames(input int target);
    int guard;
    guard = 0;
    while (frames_seen < target && guard < 20) begin
      ring_edge();
      guard++;
    end
  endtask

  task automatic ring_write(input logic [6:0] address, input logic [31:0] value);
    logic [7:0] bytes [];
    bit aborted;
    int target;
    bytes = new[6];
    bytes[0] = {1'b0, NODE_ADDRESS};
    bytes[1] = {1'b1, address};
    for (int index = 0; index < 4; index++) begin
      bytes[2 + index] = value[8*index +: 8];
    end
    ring_claim();
    target = frames_seen + 1;
    ring_send(bytes, 6, aborted);
    if (!aborted) begin
      ring_wait_frames(target);
    end
    ring_release();
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [7:0] bytes [];
    bit aborted;
    int target;
    int guard;
    bytes = new[6];
    bytes[0] = {1'b0, NODE_ADDRESS};
    bytes[1] = {1'b0, address};
    for (int index = 2; index < 6; index++) begin
      bytes[index] = 8'(next_random(rng_ring));
    end
    ring_claim();
    target = reads_done + 1;
    ring_send(bytes, 6, aborted);
    guard = 0;
    while (reads_done < target && guard < 20 && !aborted) begin
      ring_edge();
      guard++;
    end
    ring_release();
    if (reads_done < target) begin
      fail($sformatf("no answer to a ring read of register %02h", address));
      value = 32'hx;
    end else begin
      value = read_value;
    end
  endtask

  // Frames for another node, made of bytes that never look like this node's header
  task automatic ring_other_frame(input int length);
    logic [7:0] bytes [];
    bit aborted;
    bytes = new[length];
    for (int index = 0; index < length; index++) begin
      bytes[index] = 8'(next_random(rng_ring));
      if (bytes[index][6:0] == NODE_ADDRESS) begin
        bytes[index] = bytes[index] ^ 8'h01;
      end
    end
    ring_send(bytes, length, aborted);
  endtask

  task automatic ring_poll(input logic [6:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input int tries, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < tries; attempt++) begin
      ring_read(address, value);
      if ((value & mask) === (expected & mask)) begin
        return;
      end
      ring_idle(8);
    end
    fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value, expected,
                   mask));
  endtask

  task automatic ring_sync();
    ring_poll(7'h12, 32'h8, 32'hF, 400, "configuration transfer");
  endtask

  // RE driver
  int re_queue [$];
  int re_gap_percent;
  int subframes_sent;

  initial begin
    re_valid = 1'b0;
    re_first = 1'b0;
    re_user = 8'h00;
    re_data = 32'h0;
    re_gap_percent = 0;
    subframes_sent = 0;
  end

  task automatic re_idle_cycle();
    core_edge();
    re_valid <= 1'b0;
    re_data <= next_random(rng_re);
    re_first <= next_random(rng_re) & 1;
    re_user <= 8'(next_random(rng_re));
  endtask

  task automatic re_offer(input logic [31:0] data, input logic first, input logic [7:0] user);
    bit taken;
    while (random_below(rng_re, 100) < re_gap_percent) begin
      re_idle_cycle();
    end
    core_edge();
    re_valid <= 1'b1;
    re_data <= data;
    re_first <= first;
    re_user <= first ? user : 8'(next_random(rng_re));
    taken = 1'b0;
    while (!taken) begin
      @(negedge core_clk);
      taken = (re_ready === 1'b1) && core_rst_n;
      if (!taken) begin
        core_edge();
      end
    end
  endtask

  // The RE is offered in the cycle the reset starts, through the reset and from the first cycle after it
  task automatic re_offer_across_reset(input logic [31:0] data, input logic first, input logic [7:0] user,
                                       input bit both);
    bit taken;
    longint unsigned ring_start;
    core_edge();
    re_valid <= 1'b1;
    re_data <= data;
    re_first <= first;
    re_user <= first ? user : 8'(next_random(rng_re));
    core_rst_n <= 1'b0;
    core_resets++;
    if (both) begin
      ring_rst_n <= 1'b0;
        ring_resets++;
    end
    ring_start = ring_cycle;
    repeat (reset_core_cycles) core_edge();
    while (both && ring_cycle - ring_start < RING_RESET_CYCLES) core_edge();
    core_rst_n <= 1'b1;
    if (both) begin
      ring_edge_release = 1'b0;
      ring_rst_n <= 1'b1;
        ring_release_cycle = ring_cycle;
    end
    taken = 1'b0;
    while (!taken) begin
      @(negedge core_clk);
      taken = (re_ready === 1'b1) && core_rst_n;
      if (!taken) begin
        core_edge();
      end
    end
  endtask

  // One subframe from the script: [7:0] re_user, [8] a repetition cycle ends, [9] played in the background,
  // [10] core reset before RE [23:16] (both resets with [13]), [11] only REs below [23:16] are sent,
  // [12] [23:16] extra REs follow without re_first
  task automatic play_subframe(input int index);
    logic [31:0] op;
    logic [7:0] user;
    int limit;
    op = stim[index];
    user = op[7:0];
    limit = op[11] ? int'(op[23:16]) : RE_COUNT;
    for (int re = 0; re < limit; re++) begin
      if (op[10] && re == int'(op[23:16])) begin
        re_offer_across_reset(stim[index + 1 + re], re == 0, user, op[13]);
      end else begin
        re_offer(stim[index + 1 + re], re == 0, user);
      end
    end
    if (op[12]) begin
      for (int extra = 0; extra < int'(op[23:16]); extra++) begin
        re_offer(next_random(rng_re), 1'b0, 8'h00);
      end
    end
    if (op[8]) begin
      busy_expected[user[0]]++;
    end
    subframes_sent++;
  endtask

  // Each subframe ends in the cycle its last RE is taken, so queued subframes follow back to back
  bit re_random;

  initial begin
    re_random = 1'b0;
    forever begin
      if (re_queue.size() > 0) begin
        play_subframe(re_queue[0]);
        void'(re_queue.pop_front());
      end else if (re_random) begin
        core_edge();
      end else begin
        re_idle_cycle();
      end
    end
  end

  task automatic wait_re_idle();
    while (re_queue.size() > 0) core_edge();
  endtask

  // Random inputs on every port, both clocks running, nothing judged
  task automatic random_inputs(input int cycles);
    bit core_done;
    bit ring_done;
    checking = 1'b0;
    ring_checking = 1'b0;
    core_done = 1'b0;
    ring_done = 1'b0;
    re_random = 1'b1;
    fork
      begin
        repeat (cycles) begin
          core_edge();
          re_valid <= next_random(rng_re) & 1;
          re_data <= next_random(rng_re);
          re_first <= (next_random(rng_re) % 37) == 0;
          re_user <= 8'(next_random(rng_re));
        end
        core_edge();
        re_valid <= 1'b0;
        core_done = 1'b1;
      end
      begin
        repeat ((cycles + 3) / 4) begin
          ring_edge();
          ring_rx_valid <= next_random(rng_ring) & 1;
          ring_rx_data <= 8'(next_random(rng_ring));
          ring_rx_last <= (next_random(rng_ring) % 5) == 0;
        end
        ring_edge();
        ring_rx_valid <= 1'b0;
        ring_done = 1'b1;
      end
    join_none
    while (!core_done || !ring_done) core_edge();
    re_random = 1'b0;
  endtask

  // Start-up: a power-on reset, random inputs for a random time, then both resets at their minimum length
  task automatic start_up();
    both_reset(reset_core_cycles);
    tready_mode = TREADY_RANDOM;
    tready_low_permille = 300;
    random_inputs(50 + random_below(rng_main, 400));
    both_reset(reset_core_cycles);
    tready_mode = TREADY_ALWAYS;
    repeat (2) core_edge();
    checking = 1'b1;
    ring_checking = 1'b1;
  endtask

  task automatic read_engines();
    logic [31:0] id;
    ring_read(7'h00, id);
    if (id[31:8] !== 24'h4E5258) begin
      fail($sformatf("ID reads %08h", id));
    end
    engines = int'(id[7:0]);
    if (engines != 1 && engines != 2 && engines != 4) begin
      fail($sformatf("ID gives %0d engines, accepted are 1, 2 and 4", engines));
    end
    $display("FIGURE engines %0d", engines);
  endtask

  // Script loading
  task automatic load_case(input string name);
    string stim_path;
    string expect_path;
    for (int index = 0; index < 4; index++) begin
      stim[index] = 32'h0;
      expect_mem[index] = 32'h0;
    end
    stim_path = {"tests/cases/", name, ".stim.hex"};
    expect_path = {"tests/cases/", name, ".expect.hex"};
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);
    if (stim[0] !== STIM_MAGIC || expect_mem[0] !== EXPECT_MAGIC) begin
      fail($sformatf("case %s is missing or not a script (%s, %s)", name, stim_path, expect_path));
      finish_run();
    end
    stim_words = int'(stim[1]);
    expect_words = int'(expect_mem[1]);
    status_queue.delete();
    block_queue.delete();
    for (int index = 2; index < expect_words;) begin
      case (expect_mem[index][31:24])
        EXP_STATUS: begin
          status_queue.push_back(index);
          index++;
        end
        EXP_BLOCK, EXP_BLOCK_CUT: begin
          block_queue.push_back(index);
          index += 1 + int'(expect_mem[index][15:0]);
        end
        EXP_END: begin
          break;
        end
        default: begin
          fail($sformatf("case %s: unreadable expectation %08h at word %0d", name, expect_mem[index], index));
          finish_run();
        end
      endcase
    end
    statuses_listed = status_queue.size();
    blocks_listed = block_queue.size();
    $display("case %s: %0d script words, %0d statuses and %0d blocks expected", name, stim_words, statuses_listed,
             blocks_listed);
  endtask

  task automatic wait_done(input int statuses, input int timeout);
    longint unsigned limit;
    limit = core_cycle + longint'(timeout);
    while ((statuses_seen < statuses || block_open || blocks_done < expected_blocks_before(statuses)
            || busy_rises[0] < busy_expected[0] || busy_rises[1] < busy_expected[1]) && core_cycle < limit) begin
      core_edge();
    end
    if (core_cycle >= limit) begin
      fail($sformatf("time-out: %0d of %0d statuses, %0d blocks done, busy rises %0d/%0d and %0d/%0d", statuses_seen,
                     statuses, blocks_done, busy_rises[0], busy_expected[0], busy_rises[1], busy_expected[1]));
    end
  endtask

  // Blocks listed before the given status count, that is the passes among the first statuses
  function automatic int expected_blocks_before(input int statuses);
    int count;
    int seen;
    count = 0;
    seen = 0;
    for (int index = 2; index < expect_words && seen < statuses;) begin
      case (expect_mem[index][31:24])
        EXP_STATUS: begin
          seen++;
          if (expect_mem[index][8]) begin
            count++;
          end
          index++;
        end
        EXP_BLOCK, EXP_BLOCK_CUT: begin
          index += 1 + int'(expect_mem[index][15:0]);
        end
        default: begin
          break;
        end
      endcase
    end
    return count;
  endfunction

  // Script player
  task automatic play_script();
    int pc;
    logic [31:0] op;
    logic [31:0] value;
    pc = 3;
    while (pc < stim_words) begin
      op = stim[pc];
      case (op[31:24])
        OP_WRITE: begin
          ring_write(op[22:16], stim[pc + 1]);
          pc += 2;
        end
        OP_READ: begin
          ring_read(op[22:16], value);
          if ((value & stim[pc + 2]) !== (stim[pc + 1] & stim[pc + 2])) begin
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", op[22:16], value, stim[pc + 1],
                           stim[pc + 2]));
          end
          pc += 3;
        end
        OP_READ_POLL: begin
          ring_poll(op[22:16], stim[pc + 1], stim[pc + 2], 200, "register poll");
          pc += 3;
        end
        OP_SYNC: begin
          ring_sync();
          pc += 1;
        end
        OP_SUBFRAME: begin
          re_queue.push_back(pc);
          if (!op[9]) begin
            wait_re_idle();
          end
          pc += 1 + (op[11] ? int'(op[23:16]) : RE_COUNT);
        end
        OP_IDLE: begin
          wait_re_idle();
          repeat (int'(stim[pc + 1])) core_edge();
          pc += 2;
        end
        OP_WAIT_DONE: begin
          wait_re_idle();
          wait_done(int'(op[15:0]), int'(stim[pc + 1]));
          pc += 2;
        end
        OP_RESET: begin
          apply_reset(op[1:0], int'(op[23:8]));
          pc += 1;
        end
        OP_RESET_IN_WRITE: begin
          reset_in_write(op[22:16], op[15:8], op[1:0], stim[pc + 1]);
          pc += 2;
        end
        OP_TREADY: begin
          tready_mode = op[1:0];
          tready_low_permille = int'(op[23:8]);
          pc += 1;
        end
        OP_STALL: begin
          stall(op[1:0], op[2], stim[pc + 1], stim[pc + 2]);
          pc += 3;
        end
        OP_WAIT_BUSY: begin
          wait_busy(op[0], int'(op[23:8]));
          pc += 1;
        end
        OP_RESET_AT_WORD: begin
          reset_at_word(int'(op[15:0]));
          pc += 1;
        end
        OP_RANDOM: begin
          wait_re_idle();
          random_inputs(int'(op[23:0]));
          both_reset(reset_core_cycles);
          repeat (2) core_edge();
          checking = 1'b1;
          ring_checking = 1'b1;
          pc += 1;
        end
        OP_FIGURE: begin
          figure_proc = int'(op[0]);
          figure_armed = 1'b1;
          pc += 1;
        end
        OP_RING_TEST: begin
          ring_register_test();
          pc += 1;
        end
        OP_RE_GAPS: begin
          re_gap_percent = int'(op[7:0]);
          ring_gap_percent = int'(op[15:8]);
          pc += 1;
        end
        OP_RING_TRAFFIC: begin
          ring_traffic = op[0];
          pc += 1;
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("unreadable script word %08h at %0d", op, pc));
          finish_run();
        end
      endcase
    end
  endtask

  // A write to a configuration register with a reset a given number of core_clk cycles after its last byte
  task automatic reset_in_write(input logic [6:0] address, input logic [7:0] offset, input logic [1:0] kind,
                                input logic [31:0] value);
    logic [7:0] bytes [];
    bit aborted;
    bytes = new[6];
    bytes[0] = {1'b0, NODE_ADDRESS};
    bytes[1] = {1'b1, address};
    for (int index = 0; index < 4; index++) begin
      bytes[2 + index] = value[8*index +: 8];
    end
    ring_claim();
    ring_send(bytes, 6, aborted);
    repeat (int'(offset)) core_edge();
    apply_reset(kind, reset_core_cycles);
    ring_release();
  endtask

  // Hold m_axis_tready low for a time; at its end the busy bits must have been high, and re_ready low with an RE
  // offered if asked, for a while
  task automatic stall(input logic [1:0] busy_mask, input bit ready_low, input logic [31:0] cycles,
                       input logic [31:0] quiet);
    longint unsigned ready_low_since;
    longint unsigned busy_since;
    stall_end_cycle = core_cycle + longint'(cycles);
    ready_low_since = core_cycle;
    busy_since = core_cycle;
    while (core_cycle + 1 < stall_end_cycle) begin
      @(negedge core_clk);
      if (re_ready !== 1'b0 || re_valid !== 1'b1) begin
        ready_low_since = core_cycle;
      end
      if ((harq_busy & busy_mask) !== busy_mask) begin
        busy_since = core_cycle;
      end
      core_edge();
    end
    if (ready_low && core_cycle - ready_low_since < longint'(quiet)) begin
      fail($sformatf("re_ready low with an RE offered only for the last %0d cycles of the stall, expected %0d",
                     core_cycle - ready_low_since, quiet));
    end
    if (core_cycle - busy_since < longint'(quiet)) begin
      fail($sformatf("harq_busy %b held only for the last %0d cycles of the stall", busy_mask, core_cycle - busy_since));
    end
  endtask

  task automatic wait_busy(input logic proc, input int delay);
    longint unsigned limit;
    limit = core_cycle + 400000;
    while (harq_busy[proc] !== 1'b1 && core_cycle < limit) core_edge();
    if (harq_busy[proc] !== 1'b1) begin
      fail($sformatf("harq_busy[%0d] never rose", proc));
    end
    repeat (delay) core_edge();
  endtask

  // Core reset while word w of the next block is offered, with tready low
  task automatic reset_at_word(input int word);
    longint unsigned limit;
    logic [1:0] mode;
    bit reached;
    mode = tready_mode;
    limit = core_cycle + 400000;
    tready_mode = word == 0 ? TREADY_LOW : TREADY_ALWAYS;
    reached = 1'b0;
    while (!reached && core_cycle < limit) begin
      // Judged after the output checker of the same edge has counted its word
      @(negedge core_clk);
      #(DRIVE_NS);
      if (word == 0) begin
        reached = (m_axis_tvalid === 1'b1);
      end else if (block_open && word_position == word) begin
        tready_mode = TREADY_LOW;
        reached = 1'b1;
      end
    end
    if (!reached) begin
      fail($sformatf("block never reached word %0d", word));
    end
    repeat (3) core_edge();
    if (m_axis_tvalid !== 1'b1) begin
      fail("m_axis_tvalid low while a block waits");
    end
    core_reset(reset_core_cycles);
    tready_mode = mode;
  endtask

  // Every register: reset values, read-only fields, unmapped addresses, other nodes' frames, wrong lengths
  task automatic ring_register_test();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [7:0] bytes [];
    bit aborted;
    for (int address = 0; address < 128; address++) begin
      ring_read(7'(address), value);
      if (!ring_dynamic[address] && value !== ring_resets_value[address]) begin
        fail($sformatf("register %02h resets to %08h, expected %08h", address, value, ring_resets_value[address]));
      end
    end
    ring_poll(7'h10, 32'h0, 32'hFFFF_FFFF, 2, "STATUS0 after reset");
    ring_poll(7'h11, 32'h0, 32'hFFFF_FFFF, 2, "STATUS1 after reset");
    for (int round = 0; round < 3; round++) begin
      for (int address = 0; address < 128; address++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : (round == 1 ? 32'h0 : next_random(rng_ring));
        ring_write(7'(address), pattern);
        ring_read(7'(address), value);
        if (!ring_dynamic[address] && value !== ring_registers[address]) begin
          fail($sformatf("register %02h reads %08h after writing %08h, expected %08h", address, value, pattern,
                         ring_registers[address]));
        end
      end
    end
    ring_poll(7'h10, 32'h0, 32'hFFFF_FFFF, 2, "STATUS0 after writes");
    ring_poll(7'h11, 32'h0, 32'hFFFF_FFFF, 2, "STATUS1 after writes");

    // Frames for other nodes, a frame already done, frames of the wrong length
    ring_claim();
    for (int round = 0; round < 20; round++) begin
      ring_other_frame(1 + random_below(rng_ring, 9));
    end
    bytes = new[8];
    bytes[0] = {1'b1, NODE_ADDRESS};
    bytes[1] = {1'b1, 7'h03};
    for (int index = 2; index < 8; index++) begin
      bytes[index] = 8'h5A;
    end
    ring_send(bytes, 6, aborted);
    bytes[1] = {1'b0, 7'h03};
    ring_send(bytes, 6, aborted);
    bytes[1] = {1'b1, 7'h03};
    for (int length = 1; length <= 8; length++) begin
      if (length == 6) begin
        continue;
      end
      bytes[0] = {1'b0, NODE_ADDRESS};
      ring_send(bytes, length, aborted);
      ring_idle(random_below(rng_ring, 3));
    end
    ring_release();
    ring_read(7'h03, value);
    if (value !== ring_registers[7'h03]) begin
      fail($sformatf("SCRATCH %08h after frames of the wrong length, expected %08h", value, ring_registers[7'h03]));
    end

    // Reset values back, so the core holds the sets of a fresh start
    for (int address = 1; address < 16; address++) begin
      if (ring_writable[address]) begin
        ring_write(7'(address), ring_resets_value[address]);
      end
    end
    ring_sync();
  endtask

  // Watchdog
  initial begin
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 3_000_000;
    end
    wait (core_cycle >= watchdog_cycles);
    fail($sformatf("watchdog: %0d core_clk cycles", watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    if (finished) begin
      forever core_edge();
    end
    finished = 1'b1;
    if (status_queue.size() != 0) begin
      errors++;
      $display("BENCH FAIL %0d expected statuses never came", status_queue.size());
    end
    if (block_queue.size() != 0) begin
      errors++;
      $display("BENCH FAIL %0d expected blocks never came", block_queue.size());
    end
    $display("run %s seed %0d: %0d core_clk cycles, %0d statuses, %0d blocks, %0d words, %0d subframes, %0d core and %0d ring resets",
             test_name, seed, core_cycle, statuses_seen, blocks_done, words_seen, subframes_sent, core_resets,
             ring_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
    forever core_edge();
  endtask

  // Main sequence
  initial begin
    errors = 0;
    finished = 1'b0;
    checking = 1'b0;
    ring_checking = 1'b0;
    engines = 0;
    ring_gap_percent = 20;
    scan_in = 16'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    statuses_seen = 0;
    passes_seen = 0;
    blocks_started = 0;
    blocks_done = 0;
    words_seen = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    #1;
    reset_core_cycles = int'($ceil(200.0 / period_ns));
    rng_main = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    rng_re = next_random(rng_main);
    rng_ring = next_random(rng_main);
    rng_axis = next_random(rng_main);
    rng_ul = next_random(rng_main);
    $display("run %s seed %0d: core_clk %0.3f ns, ring_clk 40 ns from %0.3f ns", test_name, seed, period_ns,
             ring_offset_ns);
    load_case(test_name);
    start_up();
    read_engines();
    if (int'(stim[2]) != engines) begin
      fail($sformatf("case %s was written for %0d engines, the design has %0d: run tests/gen_cases.py --engines %0d",
                     test_name, stim[2], engines, engines));
      finish_run();
    end
    play_script();
    wait_re_idle();
    wait_done(statuses_listed, 2_000_000);
    repeat (200) core_edge();
    finish_run();
  end

endmodule
