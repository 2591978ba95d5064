// Channel estimator and subframe sequencer. It takes the oldest complete
// subframe of the RE buffer and waits, drops or processes it as its process
// allows, then hands a processed one to the equalizer and the combiner. From
// the 8 NRS of each port it measures the phase step, advances the
// accumulated phase by 14 steps per elapsed subframe, derotates the LS
// estimates, corrects the phase against the channel filter and updates the
// channel and noise filters. All the arithmetic runs in sequence on one
// multiplier and one CORDIC.
module nrx_chest (
  input  logic                 clk,
  input  logic                 rst_n,

  input  nrx_pkg::global_cfg_t global_cfg,
  input  logic [2:0]           cfg_arrived,

  input  logic                 sf_avail,
  input  logic                 sf_half,
  input  logic [7:0]           sf_user,
  input  logic [15:0]          sf_gap,
  output logic                 sf_release,

  input  logic [1:0]           proc_active,
  input  logic [1:0]           proc_held,
  output logic                 nb_load,
  output logic                 nb_proc,

  output logic                 re_en,
  output logic [8:0]           re_addr,
  input  logic [31:0]          re_data,

  output logic                 job_start,
  output logic                 job_proc,
  output logic                 job_new_block,
  output logic                 job_restart,
  output logic [3:0]           job_subframe,
  output logic                 job_frame_odd,
  output logic [8:0]           job_cell_id,
  input  logic                 job_done,

  output logic                 eq_start,
  output logic                 eq_half,
  output logic [8:0]           eq_cell_id,
  output logic [15:0]          eq_h0_i,
  output logic [15:0]          eq_h0_q,
  output logic [15:0]          eq_h1_i,
  output logic [15:0]          eq_h1_q,
  output logic [15:0]          eq_phase,
  output logic [15:0]          eq_step,
  output logic [4:0]           eq_shift,
  input  logic                 eq_done
);

  localparam logic [15:0] STEP_RECIPROCAL = 16'd9362;

  // Gold sequence bits c(218) to c(221): the parity of c_init under each
  // mask gives x2, and x1 is fixed.
  localparam logic [30:0] NRS_MASK [4] = '{31'h32566244, 31'h64acc488, 31'h4959891f, 31'h12b31231};
  localparam logic [3:0]  NRS_X1       = 4'b1000;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LOAD,
    S_SEQUENCE,
    S_READ,
    S_PRODUCTS,
    S_NORMALIZE,
    S_VECTOR,
    S_STEP,
    S_ROTATE,
    S_FILTER,
    S_OUTPUT,
    S_EQUALIZE,
    S_FINISH,
    S_SETTLE
  } state_t;

  state_t state;
  logic [4:0] op;

  function automatic logic signed [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sd32767;
    end else if (value < -25'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // Subframe decision
  logic       proc;
  logic       new_block;
  logic       accept;
  logic       drop;
  logic       ready_to_decide;

  assign proc            = sf_user[0];
  assign new_block       = sf_user[6];
  assign ready_to_decide = state == S_IDLE && sf_avail && cfg_arrived == 3'b111;
  assign accept          = ready_to_decide && !proc_held[proc] && (new_block || proc_active[proc]);
  assign drop            = ready_to_decide && !proc_held[proc] && !new_block && !proc_active[proc];

  // Gap since the arrival of the last processed subframe, in units of 1024
  // cycles: the arrival stamps of the dropped subframes, then its own
  logic [15:0] gap_units;
  logic [16:0] gap_sum;
  logic [15:0] gap_total;
  logic        gap_restart;

  assign gap_sum     = 17'(gap_units) + 17'(sf_gap);
  assign gap_total   = gap_sum[16] ? 16'hffff : gap_sum[15:0];
  assign gap_restart = gap_total > global_cfg.gap_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_units <= 16'd0;
    end else if (accept) begin
      gap_units <= 16'd0;
    end else if (drop) begin
      gap_units <= gap_total;
    end
  end

  // Estimator state kept across subframes
  logic               valid;
  logic [4:0]         last_subframe;
  logic [15:0]        phase;
  logic signed [23:0] slot_angle;
  logic signed [23:0] slot_mean;
  logic [4:0]         last_elapsed;
  logic [7:0]         count;
  logic signed [23:0] channel_i [2];
  logic signed [23:0] channel_q [2];
  logic [34:0]        noise;

  // Job parameters, latched at the decision
  logic        restart;
  logic        half;
  logic [8:0]  cell_id;
  logic [2:0]  cell_mod6;
  logic signed [3:0] soft_shift;
  logic [3:0]  subframe;
  logic [4:0]  absolute;
  logic [8:0]  elapsed14;
  logic [4:0]  divisor;
  logic [7:0]  count_new;
  logic        late_gains;
  logic        repeated;
  logic [3:0]  step_weight;
  logic [1:0]  weight;

  logic [4:0]  absolute_now;
  logic [5:0]  elapsed_diff;
  logic [4:0]  elapsed;
  logic [7:0]  count_next;
  logic [8:0]  count_plus;
  logic [3:0]  count_bits;

  assign absolute_now = sf_user[5] ? 5'd10 + 5'(sf_user[4:1]) : 5'(sf_user[4:1]);
  assign elapsed_diff = 6'(absolute_now) - 6'(last_subframe);
  assign elapsed      = elapsed_diff[5] || elapsed_diff == 6'd0 ? 5'(elapsed_diff + 6'd20) : elapsed_diff[4:0];

  always_comb begin
    count_next = (!valid || gap_restart) ? 8'd0
               : (count == 8'hff ? count : count + 8'd1);
    count_plus = 9'(count_next) + 9'd1;
    count_bits = 4'd0;
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      if (count_plus[bit_index]) begin
        count_bits = 4'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      restart     <= !valid || gap_restart;
      half        <= sf_half;
      cell_id     <= global_cfg.cell_id;
      cell_mod6   <= 3'(global_cfg.cell_id % 9'd6);
      soft_shift  <= global_cfg.soft_shift;
      subframe    <= sf_user[4:1];
      absolute    <= absolute_now;
      elapsed14   <= {elapsed, 4'd0} - {3'd0, elapsed, 1'b0};
      divisor     <= elapsed;
      count_new   <= count_next;
      late_gains  <= count_next >= 8'd63 && elapsed <= 5'd5;
      repeated    <= elapsed == last_elapsed;
      step_weight <= count_bits > 4'd8 ? 4'd8 : count_bits;
      weight      <= count_bits > 4'd3 ? 2'd3 : count_bits[1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_proc      <= 1'b0;
      job_new_block <= 1'b0;
      job_restart   <= 1'b0;
      job_subframe  <= 4'd0;
      job_frame_odd <= 1'b0;
      job_cell_id   <= 9'd0;
    end else if (accept) begin
      job_proc      <= proc;
      job_new_block <= new_block;
      job_restart   <= new_block || sf_user[7];
      job_subframe  <= sf_user[4:1];
      job_frame_odd <= sf_user[5];
      job_cell_id   <= global_cfg.cell_id;
    end
  end

  // Shared multiplier, four cycles from operands to product
  logic signed [15:0] mul_a;
  logic signed [15:0] mul_b;
  logic signed [31:0] product;

  nrx_fe_multiply u_multiply (
    .clk     (clk),
    .a       (mul_a),
    .b       (mul_b),
    .product (product)
  );

  // Shared CORDIC
  logic               cordic_start;
  logic               cordic_vector;
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic               cordic_done;
  logic signed [21:0] cordic_x_out;
  logic signed [21:0] cordic_y_out;
  logic [15:0]        cordic_angle_out;

  nrx_fe_cordic u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .vector    (cordic_vector),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .angle_in  (cordic_angle),
    .done      (cordic_done),
    .x_out     (cordic_x_out),
    .y_out     (cordic_y_out),
    .angle_out (cordic_angle_out)
  );

  // Working registers of one subframe
  logic [3:0]         nrs_code [4];
  logic signed [19:0] slot_i [2][2];
  logic signed [19:0] slot_q [2][2];
  logic [35:0]        noise_sum;
  logic signed [33:0] corr_i;
  logic signed [33:0] corr_q;
  logic signed [15:0] step;
  logic [15:0]        symbol_angle [4];
  logic signed [23:0] rotated_i [2];
  logic signed [23:0] rotated_q [2];
  logic               job_finished;

  // Operand selection
  logic [4:0] result_op;
  logic [3:0] symbol_of [4];

  assign result_op    = op - 5'd4;
  assign symbol_of[0] = 4'd5;
  assign symbol_of[1] = 4'd6;
  assign symbol_of[2] = 4'd12;
  assign symbol_of[3] = 4'd13;

  logic [0:0] corr_port;
  assign corr_port = op[2];

  // Correlation operands: the second slot's sums against the first slot's,
  // or in the correction pass the derotated sums against the channel filter
  logic               correction;
  logic               first_part;
  logic signed [23:0] corr_late;
  logic signed [23:0] corr_early;
  logic signed [15:0] corr_a;
  logic signed [15:0] corr_b;

  assign first_part = op[1:0] == 2'd1 || op[1:0] == 2'd2;

  always_comb begin
    if (correction) begin
      corr_late  = first_part ? rotated_q[corr_port] : rotated_i[corr_port];
      corr_early = op[0] ? channel_q[corr_port] : channel_i[corr_port];
      corr_a     = saturate16(25'(corr_late >>> 2));
      corr_b     = saturate16(25'(corr_early >>> 2));
    end else begin
      corr_late  = 24'(first_part ? slot_q[corr_port][1] : slot_i[corr_port][1]);
      corr_early = 24'(op[0] ? slot_q[corr_port][0] : slot_i[corr_port][0]);
      corr_a     = saturate16(25'(corr_late >>> 3));
      corr_b     = saturate16(25'(corr_early >>> 3));
    end
  end

  // RE reads of the NRS: port p of symbol q at subcarriers 6m + (v + cell_id % 6) % 6.
  // The rotations read each symbol's two NRS again instead of keeping sums.
  logic rotate_read;
  logic rotate_second;
  logic rotate_issued;
  logic [4:0] read_index;
  logic [1:0] read_symbol;
  logic       read_port;
  logic       read_m;
  logic [3:0] read_offset;
  logic [3:0] read_subcarrier;
  logic [7:0] read_base;

  assign read_symbol     = state == S_ROTATE ? op[1:0] : read_index[3:2];
  assign read_port       = state == S_ROTATE ? op[2] : read_index[1];
  assign read_m          = state == S_ROTATE ? rotate_second : read_index[0];
  assign read_offset     = 4'(cell_mod6) + ((read_port ^ read_symbol[0]) ? 4'd3 : 4'd0);
  assign read_subcarrier = (read_m ? 4'd6 : 4'd0) + (read_offset >= 4'd6 ? read_offset - 4'd6 : read_offset);

  always_comb begin
    case (read_symbol)
      2'd0:    read_base = 8'd60;
      2'd1:    read_base = 8'd72;
      2'd2:    read_base = 8'd144;
      default: read_base = 8'd156;
    endcase
  end

  assign rotate_read = state == S_ROTATE && !op[3] && !rotate_issued;
  assign re_en       = (state == S_READ && !read_index[4]) || rotate_read;
  assign re_addr     = {half, read_base + 8'(read_subcarrier)};

  // Read data returns three cycles after the address
  logic [2:0] data_valid;
  logic [3:0] data_tag [3];
  logic       ls_valid;
  logic [3:0] ls_tag;
  logic signed [17:0] ls_i;
  logic signed [17:0] ls_q;

  logic signed [15:0] re_i;
  logic signed [15:0] re_q;
  logic               sign0;
  logic               sign1;
  logic signed [17:0] term_ii;
  logic signed [17:0] term_qq;
  logic signed [17:0] term_qi;
  logic signed [17:0] term_iq;

  assign re_i    = re_data[31:16];
  assign re_q    = re_data[15:0];
  assign sign0   = nrs_code[data_tag[2][3:2]][{data_tag[2][0], 1'b0}];
  assign sign1   = nrs_code[data_tag[2][3:2]][{data_tag[2][0], 1'b1}];
  assign term_ii = sign0 ? -18'(re_i) : 18'(re_i);
  assign term_qq = sign1 ? -18'(re_q) : 18'(re_q);
  assign term_qi = sign0 ? -18'(re_q) : 18'(re_q);
  assign term_iq = sign1 ? -18'(re_i) : 18'(re_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 3'd0;
      ls_valid   <= 1'b0;
    end else begin
      data_valid <= {data_valid[1:0], re_en};
      ls_valid   <= data_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    data_tag[0] <= state == S_ROTATE ? {op[1:0], op[2], rotate_second} : read_index[3:0];
    data_tag[1] <= data_tag[0];
    data_tag[2] <= data_tag[1];
    ls_tag      <= data_tag[2];
    ls_i        <= term_ii + term_qq;
    ls_q        <= term_qi - term_iq;
  end

  // Subcarrier pairs: the difference of the two LS estimates of a symbol
  // measures the noise, squared on the multiplier while the reads go on.
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;
  logic signed [15:0] pair_diff_i;
  logic signed [15:0] pair_diff_q;
  logic signed [15:0] square_hold;
  logic               square_pending;
  logic [3:0]         square_issue;

  assign pair_diff_i = saturate16(25'((19'(first_i) - 19'(ls_i)) >>> 2));
  assign pair_diff_q = saturate16(25'((19'(first_q) - 19'(ls_q)) >>> 2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_pending <= 1'b0;
      square_issue   <= 4'd0;
    end else begin
      square_pending <= state == S_READ && ls_valid && ls_tag[0];
      square_issue   <= {square_issue[2:0], state == S_READ && ((ls_valid && ls_tag[0]) || square_pending)};
    end
  end

  always_ff @(posedge clk) begin
    if (ls_valid && !ls_tag[0]) begin
      first_i <= ls_i;
      first_q <= ls_q;
    end
    if (ls_valid && ls_tag[0]) begin
      square_hold <= pair_diff_q;
    end
  end

  // Multiplier operands
  always_comb begin
    mul_a = 16'sd0;
    mul_b = 16'sd0;
    case (state)
      S_SEQUENCE: begin
        // 7 * (ns + 1) + l + 1 with ns = 2 * subframe + slot
        mul_a = 16'(14 * subframe + 7 * op[1] + 5 + op[0] + 8);
        mul_b = 16'({cell_id, 1'b1});
      end
      S_READ: begin
        if (ls_valid && ls_tag[0]) begin
          mul_a = pair_diff_i;
          mul_b = pair_diff_i;
        end else begin
          mul_a = square_hold;
          mul_b = square_hold;
        end
      end
      S_PRODUCTS: begin
        mul_a = corr_a;
        mul_b = corr_b;
      end
      S_STEP: begin
        if (op == 5'd1) begin
          mul_a = slot_angle[23:8];
          mul_b = STEP_RECIPROCAL;
        end else if (op == 5'd6) begin
          mul_a = step;
          mul_b = 16'(elapsed14);
        end else begin
          mul_a = step;
          mul_b = 16'(symbol_of[2'(op - 5'd11)]);
        end
      end
      default: ;
    endcase
  end

  // Step correction g * e / d, rounded towards zero, by restoring division
  // of the magnitude, one quotient bit a cycle. It starts with the
  // correction pass and ends during its rotations, long before the slot
  // angle is next read in the following subframe.
  logic               divide_start;
  logic               divide_busy;
  logic [4:0]         divide_count;
  logic [20:0]        divide_value;
  logic [4:0]         divide_rest;
  logic               divide_negative;
  logic [16:0]        error_magnitude;
  logic [5:0]         divide_trial;
  logic [5:0]         divide_remainder;
  logic signed [23:0] step_correction;

  assign divide_start     = state == S_VECTOR && cordic_done && correction;
  assign error_magnitude  = cordic_angle_out[15] ? 17'(-{1'b1, cordic_angle_out}) : {1'b0, cordic_angle_out};
  assign divide_trial     = {divide_rest, divide_value[20]};
  assign divide_remainder = divide_trial - {1'b0, divisor};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy  <= 1'b0;
      divide_count <= 5'd0;
    end else if (divide_start) begin
      divide_busy  <= 1'b1;
      divide_count <= 5'd0;
    end else if (divide_busy) begin
      divide_count <= divide_count + 5'd1;
      if (divide_count == 5'd22) begin
        divide_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_start) begin
      divide_value    <= late_gains ? {error_magnitude, 4'd0} : 21'({error_magnitude, 5'd0});
      divide_rest     <= 5'd0;
      divide_negative <= cordic_angle_out[15];
    end else if (divide_busy && divide_count < 5'd21) begin
      if (!divide_remainder[5]) begin
        divide_rest  <= divide_remainder[4:0];
        divide_value <= {divide_value[19:0], 1'b1};
      end else begin
        divide_rest  <= divide_trial[4:0];
        divide_value <= {divide_value[19:0], 1'b0};
      end
    end
    if (divide_busy && divide_count == 5'd21) begin
      step_correction <= divide_negative ? -{3'd0, divide_value} : {3'd0, divide_value};
    end
  end

  // Branch choice. A step off by 65536 / (14 d) turns theta by whole turns
  // between subframes d apart, so the phase loop cannot see it. While d
  // repeats, the step moves by that much towards the slot angle mean, which
  // has no such ambiguity. STEP_ALIAS holds 2^23 / d rounded, in slot angle
  // units.
  localparam logic [23:0] STEP_ALIAS [32] = '{
    24'd0,       24'd8388608, 24'd4194304, 24'd2796203, 24'd2097152, 24'd1677722, 24'd1398101, 24'd1198373,
    24'd1048576, 24'd932068,  24'd838861,  24'd762601,  24'd699051,  24'd645278,  24'd599186,  24'd559241,
    24'd524288,  24'd493448,  24'd466034,  24'd441506,  24'd419430,  24'd0,       24'd0,       24'd0,
    24'd0,       24'd0,       24'd0,       24'd0,       24'd0,       24'd0,       24'd0,       24'd0
  };

  logic [23:0]        step_alias;
  logic signed [23:0] alias_half;
  logic signed [23:0] branch_offset;
  logic signed [23:0] mean_diff;

  assign step_alias    = STEP_ALIAS[divisor];
  assign alias_half    = signed'({1'b0, step_alias[23:1]});
  assign branch_offset = slot_angle - slot_mean;

  // Shift of the soft values from the filtered noise
  logic [5:0]        noise_bits;
  logic signed [7:0] shift_raw;

  always_comb begin
    noise_bits = 6'd0;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (noise[bit_index]) begin
        noise_bits = 6'(bit_index + 1);
      end
    end
    shift_raw = 8'(noise_bits) - 8'sd3 + 8'(soft_shift);
  end

  // Filter update, one of the two channel estimates' parts or the noise a cycle
  logic signed [35:0] filter_old;
  logic signed [35:0] filter_new;
  logic signed [36:0] filter_step;
  logic signed [35:0] filter_out;
  logic signed [23:0] angle_diff;

  always_comb begin
    case (op[2:0])
      3'd0: begin
        filter_old = 36'(channel_i[0]);
        filter_new = 36'(rotated_i[0]);
      end
      3'd1: begin
        filter_old = 36'(channel_q[0]);
        filter_new = 36'(rotated_q[0]);
      end
      3'd2: begin
        filter_old = 36'(channel_i[1]);
        filter_new = 36'(rotated_i[1]);
      end
      3'd3: begin
        filter_old = 36'(channel_q[1]);
        filter_new = 36'(rotated_q[1]);
      end
      default: begin
        filter_old = signed'({1'b0, noise});
        filter_new = signed'({1'b0, noise_sum[34:0]});
      end
    endcase
    filter_step = (37'(filter_new) - 37'(filter_old)) >>> weight;
    filter_out  = restart ? filter_new : 36'(37'(filter_old) + filter_step);
    angle_diff  = {cordic_angle_out, 8'd0} - slot_angle;
    mean_diff   = {cordic_angle_out, 8'd0} - slot_mean;
  end

  assign cordic_vector = state == S_NORMALIZE;
  assign cordic_x      = state == S_NORMALIZE ? corr_i[19:0] : 20'(first_i) + 20'(ls_i);
  assign cordic_y      = state == S_NORMALIZE ? corr_q[19:0] : 20'(first_q) + 20'(ls_q);
  assign cordic_angle  = -symbol_angle[op[1:0]];
  assign cordic_start  = (state == S_NORMALIZE && corr_i[33:18] == {16{corr_i[33]}} && corr_q[33:18] == {16{corr_q[33]}})
                      || (state == S_ROTATE && ls_valid && ls_tag[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      op            <= 5'd0;
      sf_release    <= 1'b0;
      nb_load       <= 1'b0;
      nb_proc       <= 1'b0;
      job_start     <= 1'b0;
      eq_start      <= 1'b0;
      rotate_second <= 1'b0;
      rotate_issued <= 1'b0;
      job_finished  <= 1'b0;
      correction    <= 1'b0;
      read_index    <= 5'd0;
      valid         <= 1'b0;
      last_subframe <= 5'd0;
      phase         <= 16'd0;
      slot_angle    <= 24'sd0;
      slot_mean     <= 24'sd0;
      last_elapsed  <= 5'd0;
      count         <= 8'd0;
      noise         <= 35'd0;
      noise_sum     <= 36'd0;
      corr_i        <= 34'sd0;
      corr_q        <= 34'sd0;
      step          <= 16'sd0;
      for (int port = 0; port < 2; port++) begin
        channel_i[port] <= 24'sd0;
        channel_q[port] <= 24'sd0;
        rotated_i[port] <= 24'sd0;
        rotated_q[port] <= 24'sd0;
        for (int slot = 0; slot < 2; slot++) begin
          slot_i[port][slot] <= 20'sd0;
          slot_q[port][slot] <= 20'sd0;
        end
      end
      for (int index = 0; index < 4; index++) begin
        nrs_code[index]     <= 4'd0;
        symbol_angle[index] <= 16'd0;
      end
    end else begin
      sf_release <= 1'b0;
      nb_load    <= 1'b0;
      job_start  <= 1'b0;
      eq_start   <= 1'b0;
      if (job_done) begin
        job_finished <= 1'b1;
      end
      if (divide_busy && divide_count == 5'd22) begin
        slot_angle <= slot_angle + step_correction;
      end

      case (state)
        S_IDLE: begin
          op <= 5'd0;
          if (accept) begin
            nb_load      <= new_block;
            nb_proc      <= proc;
            job_finished <= 1'b0;
            correction   <= 1'b0;
            state        <= S_LOAD;
          end else if (drop) begin
            sf_release <= 1'b1;
            state      <= S_SETTLE;
          end
        end

        // Two cycles for the working set to be copied before the combiner starts
        S_LOAD: begin
          op <= op + 5'd1;
          if (op == 5'd1) begin
            job_start <= 1'b1;
            op        <= 5'd0;
            state     <= S_SEQUENCE;
          end
        end

        S_SEQUENCE: begin
          op         <= op + 5'd1;
          read_index <= 5'd0;
          if (op >= 5'd4) begin
            nrs_code[result_op[1:0]] <= NRS_X1 ^ {^({product[20:0], cell_id, 1'b1} & NRS_MASK[3]),
                                                  ^({product[20:0], cell_id, 1'b1} & NRS_MASK[2]),
                                                  ^({product[20:0], cell_id, 1'b1} & NRS_MASK[1]),
                                                  ^({product[20:0], cell_id, 1'b1} & NRS_MASK[0])};
          end
          if (op == 5'd7) begin
            op <= 5'd0;
            for (int port = 0; port < 2; port++) begin
              for (int slot = 0; slot < 2; slot++) begin
                slot_i[port][slot] <= 20'sd0;
                slot_q[port][slot] <= 20'sd0;
              end
            end
            noise_sum <= 36'd0;
            state <= S_READ;
          end
        end

        S_READ: begin
          if (ls_valid) begin
            slot_i[ls_tag[1]][ls_tag[3]] <= slot_i[ls_tag[1]][ls_tag[3]] + 20'(ls_i);
            slot_q[ls_tag[1]][ls_tag[3]] <= slot_q[ls_tag[1]][ls_tag[3]] + 20'(ls_q);
          end
          if (square_issue[3]) begin
            noise_sum <= noise_sum + 36'(unsigned'(product));
          end
          if (!read_index[4]) begin
            read_index <= read_index + 5'd1;
          end
          if (read_index[4] && data_valid == 3'd0 && !ls_valid && !square_pending && square_issue == 4'd0) begin
            corr_i <= 34'sd0;
            corr_q <= 34'sd0;
            op     <= 5'd0;
            state  <= S_PRODUCTS;
          end
        end

        // Eight correlation products
        S_PRODUCTS: begin
          op <= op + 5'd1;
          if (op >= 5'd4) begin
            case (result_op[1:0])
              2'd0, 2'd1: corr_i <= corr_i + 34'(product);
              2'd2:       corr_q <= corr_q + 34'(product);
              default:    corr_q <= corr_q - 34'(product);
            endcase
          end
          if (op == 5'd11) begin
            state <= S_NORMALIZE;
          end
        end

        // Bring the correlation into the CORDIC's range
        S_NORMALIZE: begin
          if (cordic_start) begin
            state <= S_VECTOR;
          end else begin
            corr_i <= corr_i >>> 1;
            corr_q <= corr_q >>> 1;
          end
        end

        S_VECTOR: begin
          op <= 5'd0;
          if (cordic_done) begin
            if (correction) begin
              // Part of the phase error now, a share into the step through
              // the divider, then only the symbol angles and the rotations again
              if (late_gains) begin
                phase <= phase + {{2{cordic_angle_out[15]}}, cordic_angle_out[15:2]};
              end else begin
                phase <= phase + {cordic_angle_out[15], cordic_angle_out[15:1]};
              end
              op <= 5'd11;
            end else if (restart) begin
              slot_angle <= {cordic_angle_out, 8'd0};
              slot_mean  <= {cordic_angle_out, 8'd0};
            end else begin
              slot_angle <= slot_angle + (angle_diff >>> step_weight);
              slot_mean  <= slot_mean + (mean_diff >>> step_weight);
            end
            state <= S_STEP;
          end
        end

        // Branch choice, step, phase and the angle of each NRS symbol
        S_STEP: begin
          op <= op + 5'd1;
          if (op == 5'd0 && repeated && !restart) begin
            if (branch_offset > alias_half) begin
              slot_angle <= slot_angle - step_alias;
            end else if (branch_offset < -alias_half) begin
              slot_angle <= slot_angle + step_alias;
            end
          end
          if (op == 5'd5) begin
            step <= 16'((product + 32'sd32768) >>> 16);
          end
          if (op == 5'd10) begin
            phase <= restart ? 16'd0 : phase + product[15:0];
          end
          if (op >= 5'd15) begin
            symbol_angle[2'(op - 5'd15)] <= phase + product[15:0];
          end
          if (op == 5'd18) begin
            op <= 5'd0;
            for (int port = 0; port < 2; port++) begin
              rotated_i[port] <= 24'sd0;
              rotated_q[port] <= 24'sd0;
            end
            state <= S_ROTATE;
          end
        end

        // Derotate the eight symbol sums and add them per port
        S_ROTATE: begin
          if (rotate_read) begin
            rotate_second <= !rotate_second;
            if (rotate_second) begin
              rotate_issued <= 1'b1;
            end
          end
          if (cordic_done) begin
            rotated_i[op[2]] <= rotated_i[op[2]] + 24'(cordic_x_out);
            rotated_q[op[2]] <= rotated_q[op[2]] + 24'(cordic_y_out);
            rotate_issued    <= 1'b0;
            op               <= op + 5'd1;
          end
          if (op[3]) begin
            op <= 5'd0;
            if (restart || correction) begin
              state <= S_FILTER;
            end else begin
              correction <= 1'b1;
              corr_i     <= 34'sd0;
              corr_q     <= 34'sd0;
              state      <= S_PRODUCTS;
            end
          end
        end

        S_FILTER: begin
          op <= op + 5'd1;
          case (op[2:0])
            3'd0:    channel_i[0] <= filter_out[23:0];
            3'd1:    channel_q[0] <= filter_out[23:0];
            3'd2:    channel_i[1] <= filter_out[23:0];
            3'd3:    channel_q[1] <= filter_out[23:0];
            default: noise        <= filter_out[34:0];
          endcase
          if (op[2]) begin
            valid         <= 1'b1;
            last_subframe <= absolute;
            last_elapsed  <= restart ? 5'd0 : divisor;
            count         <= count_new;
            op            <= 5'd0;
            state         <= S_OUTPUT;
          end
        end

        S_OUTPUT: begin
          eq_start <= 1'b1;
          state    <= S_EQUALIZE;
        end

        S_EQUALIZE: begin
          if (eq_done) begin
            sf_release <= 1'b1;
            state      <= S_FINISH;
          end
        end

        S_FINISH: begin
          op <= 5'd0;
          if (job_finished || job_done) begin
            state <= S_SETTLE;
          end
        end

        // The RE buffer and the scheduler update from the last pulses
        default: begin
          op <= op + 5'd1;
          if (op == 5'd1) begin
            op    <= 5'd0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Equalizer parameters, stable from eq_start to the next subframe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eq_half    <= 1'b0;
      eq_cell_id <= 9'd0;
      eq_h0_i    <= 16'd0;
      eq_h0_q    <= 16'd0;
      eq_h1_i    <= 16'd0;
      eq_h1_q    <= 16'd0;
      eq_phase   <= 16'd0;
      eq_step    <= 16'd0;
      eq_shift   <= 5'd0;
    end else if (state == S_OUTPUT) begin
      eq_half    <= half;
      eq_cell_id <= cell_id;
      eq_h0_i    <= saturate16(25'(channel_i[0] >>> 3));
      eq_h0_q    <= saturate16(25'(channel_q[0] >>> 3));
      eq_h1_i    <= saturate16(25'(channel_i[1] >>> 3));
      eq_h1_q    <= saturate16(25'(channel_q[1] >>> 3));
      eq_phase   <= phase;
      eq_step    <= step;
      eq_shift   <= shift_raw < 0 ? 5'd0 : (shift_raw > 8'sd31 ? 5'd31 : shift_raw[4:0]);
    end
  end

endmodule
