// Combiner. For each subframe it descrambles the 304 soft values, walks the
// circular buffer of rate matching from the position where the subframe's
// codeword part starts (skipping every NULL), maps each position to its
// bank, word and lane, and adds the value there by a read-modify-write. A
// new block first clears the process's four banks. Each process keeps its
// place in the codeword and in the scrambling sequence in registers whose
// clock runs only while that process's subframe is combined.
module nrx_combiner (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  nrx_pkg::proc_cfg_t proc_cfg [2],

  input  logic               job_start,
  input  logic               job_proc,
  input  logic               job_new_block,
  input  logic               job_restart,
  input  logic [3:0]         job_subframe,
  input  logic               job_frame_odd,
  input  logic [8:0]         job_cell_id,
  output logic               job_done,

  input  logic               soft_valid,
  output logic               soft_ready,
  input  logic [5:0]         soft_value,

  output logic               sf_done,
  output logic               sf_done_proc,
  output logic               sf_cycle_end,

  output logic               bank_proc,
  output logic [3:0]         rd_en,
  output logic [8:0]         rd_addr [4],
  input  logic [31:0]        rd_data [4],
  output logic [3:0]         wr_en,
  output logic [3:0]         wr_mask [4],
  output logic [8:0]         wr_addr [4],
  output logic [31:0]        wr_data [4]
);

  import nrx_pkg::*;

  localparam logic [8:0] TAIL_WORD = 9'd480;

  typedef enum logic [2:0] {
    S_IDLE,
    S_CONFIG,
    S_PREPARE,
    S_RUN,
    S_DRAIN,
    S_UPDATE
  } state_t;

  state_t state;

  // The sub-block interleaver's column permutation is the 5-bit bit reversal
  function automatic logic [4:0] column_permutation(input logic [4:0] column);
    return {column[0], column[1], column[2], column[3], column[4]};
  endfunction

  // Job and its process's set
  logic        proc;
  logic        new_block;
  logic        restart;
  logic [29:0] scramble_init;
  logic [11:0] k;
  logic [3:0]  n_sf;
  logic [2:0]  m_rep;
  logic [6:0]  rows;
  logic [4:0]  null_count;
  logic [9:0]  quarter;
  logic [8:0]  stream_words;
  proc_cfg_t   cfg;

  assign cfg = proc_cfg[job_proc];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc <= 1'b0;
    end else if (job_start && state == S_IDLE) begin
      proc <= job_proc;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start && state == S_IDLE) begin
      new_block     <= job_new_block;
      restart       <= job_restart || job_new_block;
      scramble_init <= {proc_cfg[job_proc].rnti, job_frame_odd, job_subframe, job_cell_id};
      k             <= cfg.k;
      n_sf          <= cfg.n_sf;
      m_rep         <= cfg.m_rep;
    end
    if (state == S_CONFIG) begin
      rows         <= 7'((13'(k) + 13'd35) >> 5);
      quarter      <= k[11:2];
      stream_words <= 9'(((11'(k[11:2]) + 11'd127) >> 7) << 5);
    end
    if (state == S_PREPARE) begin
      null_count <= 5'((12'(rows) << 5) - (k + 12'd4));
    end
  end

  assign bank_proc = proc;

  // Per-process registers on gated clocks
  logic       gated_clk [2];
  logic [2:0] rep [2];
  logic [3:0] codeword_index [2];
  logic       start_part [2];
  logic [4:0] start_column [2];
  logic [6:0] start_row [2];
  logic       start_toggle [2];
  logic [30:0] group_x1 [2];
  logic [30:0] group_x2 [2];

  // Live scrambler and position generator
  logic [30:0] x1;
  logic [30:0] x2;
  logic [7:0]  init_steps;
  logic        part;
  logic [4:0]  column;
  logic [4:0]  permuted;
  logic [6:0]  row;
  logic        toggle;
  logic [8:0]  clear_count;
  logic        clearing;
  logic [8:0]  taken;
  logic        cycle_end;
  logic        group_end;
  logic        codeword_end;

  assign group_end    = 4'(rep[proc]) + 4'd1 >= 4'(m_rep);
  assign codeword_end = codeword_index[proc] + 4'd1 >= n_sf;
  assign cycle_end    = group_end && codeword_end;

  for (genvar owner = 0; owner < 2; owner++) begin : g_process
    logic        enable;
    logic [2:0]  rep_q;
    logic [3:0]  index_q;
    logic [2:0]  group_rep_q;
    logic        part_q;
    logic [4:0]  column_q;
    logic [6:0]  row_q;
    logic        toggle_q;
    logic [30:0] x1_q;
    logic [30:0] x2_q;

    assign enable = state != S_IDLE && proc == owner;

    nrx_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .test_mode (test_mode),
      .gclk      (gated_clk[owner])
    );

    always_ff @(posedge gated_clk[owner] or negedge rst_n) begin
      if (!rst_n) begin
        rep_q       <= 3'd0;
        index_q     <= 4'd0;
        group_rep_q <= 3'd0;
        part_q      <= 1'b0;
        column_q    <= 5'd2;
        row_q       <= 7'd0;
        toggle_q    <= 1'b0;
      end else if (enable) begin
        if (state == S_PREPARE && new_block) begin
          rep_q    <= 3'd0;
          index_q  <= 4'd0;
          part_q   <= 1'b0;
          column_q <= 5'd2;
          row_q    <= 7'd0;
          toggle_q <= 1'b0;
        end
        if (state == S_PREPARE && restart) begin
          group_rep_q <= 3'd0;
        end
        if (state == S_UPDATE) begin
          group_rep_q <= 4'(group_rep_q) + 4'd1 >= 4'(m_rep) ? 3'd0 : group_rep_q + 3'd1;
          if (group_end) begin
            rep_q <= 3'd0;
            if (codeword_end) begin
              index_q  <= 4'd0;
              part_q   <= 1'b0;
              column_q <= 5'd2;
              row_q    <= 7'd0;
              toggle_q <= 1'b0;
            end else begin
              index_q  <= index_q + 4'd1;
              part_q   <= part;
              column_q <= column;
              row_q    <= row;
              toggle_q <= toggle;
            end
          end else begin
            rep_q <= rep_q + 3'd1;
          end
        end
      end
    end

    // The sequence state has no reset: a process is used only after its
    // new block, which restarts the sequence.
    always_ff @(posedge gated_clk[owner]) begin
      if (enable) begin
        if (state == S_PREPARE && restart && init_steps == 8'd200) begin
          x1_q <= x1;
          x2_q <= x2;
        end
        if (state == S_UPDATE && 4'(group_rep_q) + 4'd1 >= 4'(m_rep)) begin
          x1_q <= x1;
          x2_q <= x2;
        end
      end
    end

    assign rep[owner]            = rep_q;
    assign codeword_index[owner] = index_q;
    assign start_part[owner]     = part_q;
    assign start_column[owner]   = column_q;
    assign start_row[owner]      = row_q;
    assign start_toggle[owner]   = toggle_q;
    assign group_x1[owner]       = x1_q;
    assign group_x2[owner]       = x2_q;
  end

  // Scrambler: eight steps a cycle to pass the first 1600, then one per value
  logic [30:0] x1_step8;
  logic [30:0] x2_step8;
  logic        consume;
  logic        sequence_bit;

  always_comb begin
    x1_step8 = x1 >> 8;
    x2_step8 = x2 >> 8;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      x1_step8[23 + bit_index] = x1[3 + bit_index] ^ x1[bit_index];
      x2_step8[23 + bit_index] = x2[3 + bit_index] ^ x2[2 + bit_index] ^ x2[1 + bit_index] ^ x2[bit_index];
    end
  end

  assign sequence_bit = x1[0] ^ x2[0];

  always_ff @(posedge clk) begin
    if (state == S_CONFIG) begin
      x1         <= 31'd1;
      x2         <= {1'b0, scramble_init};
      init_steps <= 8'd0;
    end else if (state == S_PREPARE) begin
      if (!restart) begin
        x1         <= group_x1[proc];
        x2         <= group_x2[proc];
        init_steps <= 8'd200;
      end else if (init_steps != 8'd200) begin
        x1         <= x1_step8;
        x2         <= x2_step8;
        init_steps <= init_steps + 8'd1;
      end
    end else if (consume) begin
      x1 <= {x1[3] ^ x1[0], x1[30:1]};
      x2 <= {x2[3] ^ x2[2] ^ x2[1] ^ x2[0], x2[30:1]};
    end
  end

  // Position generator over the circular buffer
  logic       last_row;
  logic       position_null;
  logic       wrap_second;
  logic [5:0] first_row_index;
  logic       advance;

  assign last_row        = row == rows - 7'd1;
  assign wrap_second     = part && toggle && last_row && permuted == 5'd31;
  assign first_row_index = 6'(permuted) + 6'(part && toggle);
  assign position_null   = (row == 7'd0 && first_row_index < 6'(null_count)) || (wrap_second && null_count != 5'd0);
  assign consume         = state == S_RUN && soft_valid && soft_ready;
  assign advance         = state == S_RUN && taken != 9'(SOFT_PER_SUBFRAME) && (position_null || consume);
  assign soft_ready      = state == S_RUN && taken != 9'(SOFT_PER_SUBFRAME) && !position_null;

  logic       part_next;
  logic [4:0] column_next;
  logic [6:0] row_next;
  logic       toggle_next;

  always_comb begin
    part_next   = part;
    column_next = column;
    row_next    = row;
    toggle_next = toggle;
    if (part && !toggle) begin
      toggle_next = 1'b1;
    end else begin
      toggle_next = 1'b0;
      if (last_row) begin
        row_next = 7'd0;
        if (column == 5'd31) begin
          column_next = 5'd0;
          part_next   = !part;
        end else begin
          column_next = column + 5'd1;
        end
      end else begin
        row_next = row + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_PREPARE) begin
      part     <= new_block ? 1'b0 : start_part[proc];
      column   <= new_block ? 5'd2 : start_column[proc];
      row      <= new_block ? 7'd0 : start_row[proc];
      toggle   <= new_block ? 1'b0 : start_toggle[proc];
      permuted <= column_permutation(new_block ? 5'd2 : start_column[proc]);
    end else if (advance) begin
      part     <= part_next;
      column   <= column_next;
      row      <= row_next;
      toggle   <= toggle_next;
      permuted <= column_permutation(column_next);
    end
  end

  // Stream index, then bank, word and lane
  logic               p1_valid;
  logic [1:0]         p1_stream;
  logic [11:0]        p1_y;
  logic [7:0]         p1_value;
  logic               p2_valid;
  logic [1:0]         p2_stream;
  logic [11:0]        p2_index;
  logic [7:0]         p2_value;
  logic               p3_valid;
  logic [1:0]         p3_stream;
  logic               p3_tail;
  logic [1:0]         p3_bank;
  logic [9:0]         p3_offset;
  logic [7:0]         p3_value;
  logic               p4_valid;
  logic [1:0]         p4_bank;
  logic [8:0]         p4_word;
  logic [1:0]         p4_lane;
  logic [7:0]         p4_value;
  logic signed [7:0]  soft_wide;

  assign soft_wide = {{2{soft_value[5]}}, soft_value};

  logic signed [12:0] minus_one;
  logic signed [12:0] minus_two;
  logic signed [12:0] minus_three;
  logic signed [12:0] minus_k;

  assign minus_one   = 13'(p2_index) - 13'(quarter);
  assign minus_two   = 13'(p2_index) - 13'({quarter, 1'b0});
  assign minus_three = 13'(p2_index) - 13'(11'(quarter) + 11'({quarter, 1'b0}));
  assign minus_k     = 13'(p2_index) - 13'(k);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
    end else begin
      p1_valid <= consume;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p4_valid <= p3_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_stream <= part ? (toggle ? 2'd2 : 2'd1) : 2'd0;
    p1_y      <= wrap_second ? 12'd0 : {row, permuted} + 12'(part && toggle);
    p1_value  <= sequence_bit ? -soft_wide : soft_wide;

    p2_stream <= p1_stream;
    p2_index  <= p1_y - 12'(null_count);
    p2_value  <= p1_value;

    p3_stream <= p2_stream;
    p3_value  <= p2_value;
    p3_tail   <= !minus_k[12];
    if (!minus_k[12]) begin
      p3_bank   <= 2'd3;
      p3_offset <= 10'(minus_k);
    end else if (minus_one[12]) begin
      p3_bank   <= 2'd0;
      p3_offset <= p2_index[9:0];
    end else if (minus_two[12]) begin
      p3_bank   <= 2'd1;
      p3_offset <= 10'(minus_one);
    end else if (minus_three[12]) begin
      p3_bank   <= 2'd2;
      p3_offset <= 10'(minus_two);
    end else begin
      p3_bank   <= 2'd3;
      p3_offset <= 10'(minus_three);
    end

    p4_bank  <= p3_bank;
    p4_value <= p3_value;
    if (p3_tail) begin
      p4_word <= TAIL_WORD + {5'd0, p3_stream, p3_offset[1:0]};
      p4_lane <= 2'd0;
    end else begin
      p4_word <= (p3_stream == 2'd0 ? 9'd0 : (p3_stream == 2'd1 ? stream_words : {stream_words[7:0], 1'b0}))
               + {1'b0, p3_offset[9:7], p3_offset[4:0]};
      p4_lane <= p3_offset[6:5];
    end
  end

  // Read-modify-write and bank clearing
  logic rmw_busy;

  nrx_fe_rmw u_rmw (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clearing),
    .clear_addr (clear_count),
    .in_valid   (p4_valid),
    .in_bank    (p4_bank),
    .in_word    (p4_word),
    .in_lane    (p4_lane),
    .in_value   (p4_value),
    .busy       (rmw_busy),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_mask    (wr_mask),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  // Job sequence
  logic drained;

  assign drained = !p1_valid && !p2_valid && !p3_valid && !p4_valid && !rmw_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      clearing     <= 1'b0;
      clear_count  <= 9'd0;
      taken        <= 9'd0;
      job_done     <= 1'b0;
      sf_done      <= 1'b0;
      sf_done_proc <= 1'b0;
      sf_cycle_end <= 1'b0;
    end else begin
      job_done <= 1'b0;
      sf_done  <= 1'b0;
      case (state)
        S_IDLE: begin
          if (job_start) begin
            state <= S_CONFIG;
          end
        end

        S_CONFIG: begin
          clearing    <= new_block;
          clear_count <= 9'd0;
          taken       <= 9'd0;
          state       <= S_PREPARE;
        end

        S_PREPARE: begin
          if (clearing) begin
            clear_count <= clear_count + 9'd1;
            if (clear_count == 9'd511) begin
              clearing <= 1'b0;
            end
          end
          if (!clearing && (!restart || init_steps == 8'd200)) begin
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (consume) begin
            taken <= taken + 9'd1;
          end
          if (taken == 9'(SOFT_PER_SUBFRAME)) begin
            state <= S_DRAIN;
          end
        end

        S_DRAIN: begin
          if (drained) begin
            state <= S_UPDATE;
          end
        end

        default: begin
          job_done     <= 1'b1;
          sf_done      <= 1'b1;
          sf_done_proc <= proc;
          sf_cycle_end <= cycle_end;
          state        <= S_IDLE;
        end
      endcase
    end
  end

endmodule
