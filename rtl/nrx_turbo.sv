// The turbo decoder runs ENGINES max-log-MAP engines in lockstep, each on its
// own segment, and alternates natural and interleaved half-iterations until
// the CRC of the hard decisions passes or the iteration limit is reached.
// Since every engine is at the same step of its segment, one index sequence
// serves them all. For the QPP of an even K, Pi(t + jW) is Pi(t) moved by a
// whole number of quarters, so all engines use the same bank offset and
// engine j's bank is the first one rotated by a constant of the attempt.
module nrx_turbo #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic [11:0] k,
  input  logic [8:0]  f1,
  input  logic [9:0]  f2,
  input  logic [3:0]  max_iterations,
  input  logic        early_stop,
  output logic        done,
  output logic        crc_ok,
  output logic [3:0]  iterations,

  output logic [3:0]  sys_en,
  output logic [8:0]  sys_addr [4],
  input  logic [31:0] sys_data [4],
  output logic [3:0]  par_en,
  output logic [8:0]  par_addr [4],
  input  logic [31:0] par_data [4],

  output logic [3:0]  ex_wr_en,
  output logic [9:0]  ex_wr_addr [4],
  output logic [7:0]  ex_wr_data [4],
  output logic [3:0]  ex_rd_en,
  output logic [9:0]  ex_rd_addr [4],
  input  logic [7:0]  ex_rd_data [4],

  input  logic [6:0]  hd_rd_addr,
  output logic [31:0] hd_rd_data
);

  localparam int ENGINE_SHIFT = (ENGINES == 4) ? 2 : (ENGINES == 2) ? 1 : 0;
  localparam int BANK_STEP    = 4 / ENGINES;
  localparam int INDEX_BITS   = (ENGINES > 1) ? ENGINE_SHIFT : 1;

  // Half-iteration timing, in cycles from the start of the read sequence.
  // Reads reach the engines' branch registers 9 cycles after the start, and
  // an extrinsic value leaves the centre register 81 cycles after its read
  // request, so the write sequence starts 81 cycles after the read one.
  localparam int ENGINE_START = 6;
  localparam int WRITE_START  = 81;
  localparam int CRC_START    = 32;
  localparam int PRIME_CYCLES = 36;

  typedef logic [7:0][11:0] metrics_t;

  localparam metrics_t KNOWN = {{7{12'hC00}}, 12'h000};

  // Attempt state
  typedef enum logic [2:0] {
    IDLE,
    SETUP_SIZES,
    SETUP_STEPS,
    PRIME,
    RUN
  } state_t;

  state_t      state;
  logic [11:0] block_size;
  logic [8:0]  f1_q;
  logic [9:0]  f2_q;
  logic [3:0]  iteration_limit;
  logic        early_stop_q;
  logic [3:0]  iteration;
  logic        half;
  logic [11:0] half_cycle;
  logic [5:0]  prime_cycle;
  logic        busy;

  // Sizes of the attempt
  logic [9:0]  quarter;
  logic [11:0] half_size;
  logic [11:0] three_quarters;
  logic [11:0] segment;
  logic [6:0]  windows;
  logic [5:0]  last_length;
  logic [11:0] half_length;
  logic [12:0] doubled_f2;
  logic [12:0] first_sum;
  logic [11:0] step_delta;
  logic [11:0] first_step;
  logic [3:0]  stream_words;
  logic [6:0]  block_words;
  logic [11:0] segment_base [ENGINES];
  logic        reverse;

  assign quarter    = block_size[11:2];
  assign half_size  = {1'b0, block_size[11:1]};
  assign segment    = block_size >> ENGINE_SHIFT;
  assign doubled_f2 = {2'b00, f2_q, 1'b0};
  assign first_sum  = {4'd0, f1_q} + {3'd0, f2_q};

  always_ff @(posedge clk) begin
    case (state)
      SETUP_SIZES: begin
        three_quarters <= half_size + {2'b00, quarter};
        windows        <= 7'((segment + 12'd31) >> 5);
        step_delta     <= (doubled_f2 >= {1'b0, block_size}) ? 12'(doubled_f2 - {1'b0, block_size})
                                                              : doubled_f2[11:0];
        first_step     <= (first_sum >= {1'b0, block_size}) ? 12'(first_sum - {1'b0, block_size})
                                                             : first_sum[11:0];
        stream_words   <= 4'(({2'b00, quarter} + 12'd127) >> 7);
        block_words    <= 7'((block_size + 12'd31) >> 5);
        reverse        <= (ENGINES == 4) && f1_q[1];
      end
      SETUP_STEPS: begin
        last_length <= 6'(segment - {windows - 7'd1, 5'd0});
        half_length <= {windows, 5'd0} + 12'(WRITE_START);
      end
      default: begin
      end
    endcase
  end

  // First index of each segment. Only 3W needs an adder, so only it is held.
  logic [11:0] three_segments;

  always_ff @(posedge clk) begin
    if (state == SETUP_STEPS) begin
      three_segments <= segment + {segment[10:0], 1'b0};
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_segment_base
    if (engine == 3) begin : g_three
      assign segment_base[engine] = three_segments;
    end else begin : g_shift
      assign segment_base[engine] = 12'(engine) * segment;
    end
  end

  // Rotation of the banks between engines. At P = 4 the natural order moves
  // a quarter of K per engine and the QPP moves f1 quarters, which is -1
  // modulo 4 when f1 is 3 modulo 4.
  function automatic logic [1:0] engine_bank(input logic [1:0] first_bank, input int engine,
                                             input logic backwards);
    logic [1:0] step;
    step = 2'(engine * BANK_STEP);
    return backwards ? first_bank - step : first_bank + step;
  endfunction

  function automatic logic [3:0] banks_used(input logic [1:0] first_bank, input logic backwards);
    logic [3:0] used;
    used = 4'd0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      used[engine_bank(first_bank, engine, backwards)] = 1'b1;
    end
    return used;
  endfunction

  // Engine that a bank serves, for the write crossbar
  function automatic logic [1:0] bank_engine(input logic [1:0] first_bank, input int bank,
                                             input logic backwards);
    logic [1:0] offset;
    offset = backwards ? first_bank - 2'(bank) : 2'(bank) - first_bank;
    return 2'(offset >> (2 - ENGINE_SHIFT));
  endfunction

  // Attempt control
  logic        half_go;
  logic        engine_go;
  logic        write_go;
  logic        crc_go;
  logic        prime_go;
  logic        stop;
  logic        crc_done;
  logic        crc_zero;
  logic        zero_seen;
  logic        pass;
  logic        last_half;
  logic        half_is_qpp;
  logic        first_pass;

  assign pass      = crc_zero && !zero_seen;
  assign last_half = (half_cycle == half_length - 12'd1);
  assign stop      = crc_done && ((early_stop_q && pass) || (iteration >= iteration_limit));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      busy         <= 1'b0;
      done         <= 1'b0;
      crc_ok       <= 1'b0;
      iterations   <= 4'd0;
      iteration    <= 4'd0;
      half         <= 1'b0;
      half_cycle   <= 12'd0;
      prime_cycle  <= 6'd0;
      half_go      <= 1'b0;
      engine_go    <= 1'b0;
      write_go     <= 1'b0;
      crc_go       <= 1'b0;
      prime_go     <= 1'b0;
      block_size   <= 12'd0;
      f1_q         <= 9'd0;
      f2_q         <= 10'd0;
      early_stop_q <= 1'b0;
      iteration_limit <= 4'd1;
    end else begin
      done      <= 1'b0;
      half_go   <= 1'b0;
      engine_go <= 1'b0;
      write_go  <= 1'b0;
      crc_go    <= 1'b0;
      prime_go  <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state        <= SETUP_SIZES;
            busy         <= 1'b1;
            block_size   <= k;
            f1_q         <= f1;
            f2_q         <= f2;
            early_stop_q <= early_stop;
            if (max_iterations == 4'd0) begin
              iteration_limit <= 4'd1;
            end else if (max_iterations > 4'd8) begin
              iteration_limit <= 4'd8;
            end else begin
              iteration_limit <= max_iterations;
            end
          end
        end
        SETUP_SIZES: begin
          state <= SETUP_STEPS;
        end
        SETUP_STEPS: begin
          state       <= PRIME;
          prime_go    <= 1'b1;
          prime_cycle <= 6'd0;
        end
        PRIME: begin
          prime_cycle <= prime_cycle + 6'd1;
          if (prime_cycle == 6'(PRIME_CYCLES - 1)) begin
            state      <= RUN;
            iteration  <= 4'd1;
            half       <= 1'b0;
            half_cycle <= 12'd0;
            half_go    <= 1'b1;
          end
        end
        RUN: begin
          half_cycle <= half_cycle + 12'd1;
          if (half_cycle == 12'(ENGINE_START - 1)) begin
            engine_go <= 1'b1;
          end
          if (half_cycle == 12'(WRITE_START - 1)) begin
            write_go <= 1'b1;
          end
          if (half && (half_cycle == 12'(CRC_START - 1))) begin
            crc_go <= 1'b1;
          end
          if (stop) begin
            state      <= IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            crc_ok     <= pass;
            iterations <= iteration;
          end else if (last_half) begin
            half_cycle <= 12'd0;
            half_go    <= 1'b1;
            half       <= !half;
            if (half) begin
              iteration <= iteration + 4'd1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Flags of the running half-iteration. half_go starts the read sequence of
  // the half that the control has just switched to.
  logic apriori_zero;

  assign half_is_qpp  = half;
  assign first_pass   = (iteration == 4'd1);
  assign apriori_zero = first_pass && !half;

  // Index sequences: systematic and extrinsic reads, parity reads, writes
  logic        sys_valid;
  logic [11:0] sys_value;
  logic        par_valid;
  logic [11:0] par_value;
  logic        wr_active;
  logic        wr_valid;
  logic        wr_slot_last;
  logic [6:0]  wr_window;
  logic [11:0] wr_value;
  logic        abort;

  assign abort = !busy;

  nrx_turbo_qpp u_sys_sequence (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_size  (block_size),
    .first_step  (first_step),
    .step_delta  (step_delta),
    .natural     (!half_is_qpp),
    .segment     (segment),
    .windows     (windows),
    .last_length (last_length),
    .prime       (prime_go),
    .start       (half_go),
    .clear       (abort),
    .active      (),
    .valid       (sys_valid),
    .slot_last   (),
    .window      (),
    .value       (sys_value)
  );

  nrx_turbo_qpp u_parity_sequence (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_size  (block_size),
    .first_step  (12'd1),
    .step_delta  (12'd0),
    .natural     (1'b1),
    .segment     (segment),
    .windows     (windows),
    .last_length (last_length),
    .prime       (1'b0),
    .start       (half_go),
    .clear       (abort),
    .active      (),
    .valid       (par_valid),
    .slot_last   (),
    .window      (),
    .value       (par_value)
  );

  nrx_turbo_qpp u_write_sequence (
    .clk         (clk),
    .rst_n       (rst_n),
    .block_size  (block_size),
    .first_step  (first_step),
    .step_delta  (step_delta),
    .natural     (!half_is_qpp),
    .segment     (segment),
    .windows     (windows),
    .last_length (last_length),
    .prime       (prime_go),
    .start       (write_go),
    .clear       (abort),
    .active      (wr_active),
    .valid       (wr_valid),
    .slot_last   (wr_slot_last),
    .window      (wr_window),
    .value       (wr_value)
  );

  // Bank and offset of an index, from the three differences side by side
  typedef struct packed {
    logic       valid;
    logic [1:0] bank;
    logic [9:0] offset;
  } place_t;

  function automatic place_t place_of(input logic [11:0] value, input logic valid);
    logic [12:0] above_one;
    logic [12:0] above_two;
    logic [12:0] above_three;
    place_t      place;
    above_one   = {1'b0, value} - {3'b000, quarter};
    above_two   = {1'b0, value} - {1'b0, half_size};
    above_three = {1'b0, value} - {1'b0, three_quarters};
    place.valid = valid;
    if (!above_three[12]) begin
      place.bank   = 2'd3;
      place.offset = above_three[9:0];
    end else if (!above_two[12]) begin
      place.bank   = 2'd2;
      place.offset = above_two[9:0];
    end else if (!above_one[12]) begin
      place.bank   = 2'd1;
      place.offset = above_one[9:0];
    end else begin
      place.bank   = 2'd0;
      place.offset = value[9:0];
    end
    return place;
  endfunction

  // Soft-buffer word of offset o within its stream
  function automatic logic [8:0] stream_word(input logic [3:0] stream_base, input logic [9:0] offset);
    return {stream_base + {1'b0, offset[9:7]}, offset[4:0]};
  endfunction

  place_t     sys_place;
  place_t     par_place;
  place_t     wr_place;
  logic [3:0] parity_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_place <= '0;
      par_place <= '0;
      wr_place  <= '0;
    end else begin
      sys_place <= place_of(sys_value, sys_valid && busy);
      par_place <= place_of(par_value, par_valid && busy);
      wr_place  <= place_of(wr_value, wr_valid && busy);
    end
  end

  assign parity_base = half ? {stream_words[2:0], 1'b0} : stream_words;

  // Tail reads during priming, from bank 3 at word 480 + 4s + (k - K)
  logic       tail_read;
  logic [2:0] tail_pair;
  logic [8:0] tail_sys_word;
  logic [8:0] tail_par_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_read <= 1'b0;
    end else begin
      tail_read <= (state == PRIME) && (prime_cycle < 6'd6);
    end
  end

  always_ff @(posedge clk) begin
    tail_pair <= prime_cycle[2:0];
  end

  // x and z of each tail step, t = 2, 1, 0 of the first half and then of the second
  always_comb begin
    case (tail_pair)
      3'd0:    tail_sys_word = 9'd485;
      3'd1:    tail_sys_word = 9'd488;
      3'd2:    tail_sys_word = 9'd480;
      3'd3:    tail_sys_word = 9'd487;
      3'd4:    tail_sys_word = 9'd490;
      default: tail_sys_word = 9'd482;
    endcase
  end

  always_comb begin
    case (tail_pair)
      3'd0:    tail_par_word = 9'd489;
      3'd1:    tail_par_word = 9'd481;
      3'd2:    tail_par_word = 9'd484;
      3'd3:    tail_par_word = 9'd491;
      3'd4:    tail_par_word = 9'd483;
      default: tail_par_word = 9'd486;
    endcase
  end

  // Read requests, registered at the centre
  logic [1:0] sys_bank_q;
  logic [1:0] sys_lane_q;
  logic [1:0] par_bank_q;
  logic [1:0] par_lane_q;
  logic       tail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_en   <= 4'd0;
      par_en   <= 4'd0;
      ex_rd_en <= 4'd0;
      tail_q   <= 1'b0;
    end else begin
      tail_q   <= tail_read;
      sys_en   <= tail_read ? 4'b1000
                            : (sys_place.valid ? banks_used(sys_place.bank, reverse && half) : 4'd0);
      par_en   <= tail_read ? 4'b1000 : (par_place.valid ? banks_used(par_place.bank, 1'b0) : 4'd0);
      ex_rd_en <= (sys_place.valid && !apriori_zero) ? banks_used(sys_place.bank, reverse && half)
                                                     : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    sys_bank_q <= sys_place.bank;
    sys_lane_q <= tail_read ? 2'd0 : sys_place.offset[6:5];
    par_bank_q <= par_place.bank;
    par_lane_q <= tail_read ? 2'd0 : par_place.offset[6:5];
    for (int bank = 0; bank < 4; bank++) begin
      sys_addr[bank]   <= tail_read ? tail_sys_word : stream_word(4'd0, sys_place.offset);
      par_addr[bank]   <= tail_read ? tail_par_word : stream_word(parity_base, par_place.offset);
      ex_rd_addr[bank] <= sys_place.offset;
    end
  end

  // Request details wait 3 cycles for the banks and 1 at the centre
  logic [1:0] sys_lane_d [3];
  logic [1:0] par_lane_d [3];
  logic [1:0] sys_bank_d [4];
  logic [1:0] par_bank_d [4];
  logic [3:0] tail_d;
  logic [3:0] apriori_zero_d;

  always_ff @(posedge clk) begin
    sys_lane_d[0]  <= sys_lane_q;
    par_lane_d[0]  <= par_lane_q;
    sys_bank_d[0]  <= sys_bank_q;
    par_bank_d[0]  <= par_bank_q;
    for (int stage = 1; stage < 3; stage++) begin
      sys_lane_d[stage] <= sys_lane_d[stage - 1];
      par_lane_d[stage] <= par_lane_d[stage - 1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      sys_bank_d[stage] <= sys_bank_d[stage - 1];
      par_bank_d[stage] <= par_bank_d[stage - 1];
    end
    tail_d         <= {tail_d[2:0], tail_q};
    apriori_zero_d <= {apriori_zero_d[2:0], apriori_zero};
  end

  // Centre registers of the read data, one byte per bank
  logic [7:0] sys_byte [4];
  logic [7:0] par_byte [4];
  logic [7:0] ex_byte [4];

  function automatic logic [7:0] lane_byte(input logic [31:0] word, input logic [1:0] lane);
    return word[8 * lane +: 8];
  endfunction

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      sys_byte[bank] <= lane_byte(sys_data[bank], sys_lane_d[2]);
      par_byte[bank] <= lane_byte(par_data[bank], par_lane_d[2]);
      ex_byte[bank]  <= apriori_zero_d[2] ? 8'd0 : ex_rd_data[bank];
    end
  end

  // Tail beta of each half, found from the tail reads as they arrive
  metrics_t tail_beta;
  metrics_t tail_beta_half [2];
  logic [2:0] tail_count;

  function automatic metrics_t tail_step(input metrics_t beta, input logic [7:0] x,
                                         input logic [7:0] z);
    metrics_t result;
    for (int source = 0; source < 8; source++) begin
      logic        u;
      logic        parity_bit;
      logic [11:0] gamma;
      u          = source[1] ^ source[0];
      parity_bit = source[2] ^ source[0];
      gamma      = 12'd0;
      if (!u) begin
        gamma = gamma + {{4{x[7]}}, x};
      end
      if (!parity_bit) begin
        gamma = gamma + {{4{z[7]}}, z};
      end
      result[source] = beta[source >> 1] + gamma;
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (state == SETUP_STEPS) begin
      tail_beta  <= KNOWN;
      tail_count <= 3'd0;
    end else if (tail_d[3]) begin
      tail_count <= tail_count + 3'd1;
      if (tail_count == 3'd2) begin
        tail_beta_half[0] <= tail_step(tail_beta, sys_byte[3], par_byte[3]);
        tail_beta         <= KNOWN;
      end else if (tail_count == 3'd5) begin
        tail_beta_half[1] <= tail_step(tail_beta, sys_byte[3], par_byte[3]);
      end else begin
        tail_beta <= tail_step(tail_beta, sys_byte[3], par_byte[3]);
      end
    end
  end

  // Engines
  logic [7:0]      engine_extrinsic [ENGINES];
  logic [ENGINES-1:0] engine_hard;
  logic [ENGINES-1:0] engine_zero;
  metrics_t        engine_alpha_end [ENGINES];
  metrics_t        engine_beta_start [ENGINES];
  logic            engines_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engines_enable <= 1'b0;
    end else begin
      engines_enable <= busy || start;
    end
  end

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    metrics_t   alpha_init;
    metrics_t   beta_end_init;
    logic [1:0] read_bank;
    logic [1:0] parity_bank;

    if (engine == 0) begin : g_first
      assign alpha_init = KNOWN;
    end else begin : g_inner_start
      assign alpha_init = first_pass ? '0 : engine_alpha_end[engine - 1];
    end

    if (engine == ENGINES - 1) begin : g_last
      assign beta_end_init = tail_beta_half[half];
    end else begin : g_inner_end
      assign beta_end_init = first_pass ? '0 : engine_beta_start[engine + 1];
    end

    assign read_bank   = engine_bank(sys_bank_d[3], engine, reverse && half);
    assign parity_bank = engine_bank(par_bank_d[3], engine, 1'b0);

    nrx_map_engine u_engine (
      .clk           (clk),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .enable        (engines_enable),
      .start         (engine_go),
      .half          (half),
      .windows       (windows),
      .last_length   (last_length),
      .alpha_init    (alpha_init),
      .beta_end_init (beta_end_init),
      .systematic    (sys_byte[read_bank]),
      .apriori       (ex_byte[read_bank]),
      .parity        (par_byte[parity_bank]),
      .extrinsic     (engine_extrinsic[engine]),
      .hard          (engine_hard[engine]),
      .zero          (engine_zero[engine]),
      .alpha_end     (engine_alpha_end[engine]),
      .beta_start    (engine_beta_start[engine])
    );
  end

  // Write requests, where engine outputs and write indices meet at the centre
  logic [7:0]         extrinsic_q [ENGINES];
  logic [ENGINES-1:0] hard_q;
  logic [ENGINES-1:0] zero_q;
  logic               wr_valid_q;
  logic               wr_active_q;
  logic               wr_slot_last_q;
  logic [6:0]         wr_window_q;
  logic [1:0]         wr_bank_q;
  logic [9:0]         wr_offset_q;
  logic               wr_active_d;
  logic               wr_slot_last_d;
  logic [6:0]         wr_window_d;

  always_ff @(posedge clk) begin
    wr_active_d    <= wr_active;
    wr_slot_last_d <= wr_slot_last;
    wr_window_d    <= wr_window;
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      extrinsic_q[engine] <= engine_extrinsic[engine];
    end
    hard_q      <= engine_hard;
    zero_q      <= engine_zero;
    wr_bank_q   <= wr_place.bank;
    wr_offset_q <= wr_place.offset;
    wr_window_q <= wr_window_d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid_q     <= 1'b0;
      wr_active_q    <= 1'b0;
      wr_slot_last_q <= 1'b0;
    end else begin
      wr_valid_q     <= wr_place.valid;
      wr_active_q    <= wr_active_d && busy;
      wr_slot_last_q <= wr_slot_last_d && busy;
    end
  end

  logic [3:0] wr_banks;

  // The last writes of a half-iteration come after the control has moved on
  logic wr_half;

  always_ff @(posedge clk) begin
    if (write_go) begin
      wr_half <= half;
    end
  end

  assign wr_banks = wr_valid_q ? banks_used(wr_bank_q, reverse && wr_half) : 4'd0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    logic [INDEX_BITS-1:0] source;

    assign source = INDEX_BITS'(bank_engine(wr_bank_q, bank, reverse && wr_half));

    assign ex_wr_en[bank]   = wr_banks[bank];
    assign ex_wr_addr[bank] = wr_offset_q;
    assign ex_wr_data[bank] = extrinsic_q[source];
  end

  // Hard decisions of the first half and the zero-LLR flag
  logic        collect;
  logic [6:0]  hd_address;
  logic [6:0]  crc_address;
  logic [31:0] hd_data;

  assign collect = wr_active_q && !wr_half;

  always_ff @(posedge clk) begin
    if (half_go && !half) begin
      zero_seen <= 1'b0;
    end else if (collect && wr_valid_q && (zero_q != '0)) begin
      zero_seen <= 1'b1;
    end
  end

  assign hd_address = busy ? crc_address : hd_rd_addr;

  nrx_turbo_hd #(
    .ENGINES (ENGINES)
  ) u_decisions (
    .clk            (clk),
    .rst_n          (rst_n),
    .collect        (collect),
    .decision_valid (wr_valid_q),
    .slot_last      (wr_slot_last_q),
    .window         (wr_window_q),
    .decision       (hard_q),
    .windows        (windows),
    .last_length    (last_length),
    .segment_base   (segment_base),
    .read_address   (hd_address),
    .read_data      (hd_data)
  );

  assign hd_rd_data = hd_data;

  nrx_turbo_crc u_crc (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (crc_go),
    .words        (block_words),
    .tail_bytes   (block_size[4:3]),
    .read_address (crc_address),
    .read_data    (hd_data),
    .done         (crc_done),
    .zero         (crc_zero)
  );

endmodule
