// Read-modify-write of soft values into four byte-masked banks. A value
// reads its word in the cycle it arrives, adds itself to its lane three
// cycles later when the read data is back, and writes that lane in the same
// cycle. Up to three earlier values can still be in flight for the same
// word, so the read data is patched from them before the add (see below).
module nrx_fe_rmw (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic [8:0]  clear_addr,

  input  logic        in_valid,
  input  logic [1:0]  in_bank,
  input  logic [8:0]  in_word,
  input  logic [1:0]  in_lane,
  input  logic [7:0]  in_value,
  output logic        busy,

  output logic [3:0]  rd_en,
  output logic [8:0]  rd_addr [4],
  input  logic [31:0] rd_data [4],
  output logic [3:0]  wr_en,
  output logic [3:0]  wr_mask [4],
  output logic [8:0]  wr_addr [4],
  output logic [31:0] wr_data [4]
);

  // Stages: 0 is the read address, 3 the add and write
  logic       stage_valid [1:3];
  logic [1:0] stage_bank [1:3];
  logic [8:0] stage_word [1:3];
  logic [1:0] stage_lane [1:3];
  logic [7:0] stage_value [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 3; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[1]  <= in_bank;
    stage_word[1]  <= in_word;
    stage_lane[1]  <= in_lane;
    stage_value[1] <= in_value;
    for (int stage = 2; stage <= 3; stage++) begin
      stage_bank[stage]  <= stage_bank[stage - 1];
      stage_word[stage]  <= stage_word[stage - 1];
      stage_lane[stage]  <= stage_lane[stage - 1];
      stage_value[stage] <= stage_value[stage - 1];
    end
  end

  // Values that passed the add stage one, two and three cycles ago, each
  // with its whole word as it stood after its own write.
  logic        done_valid [1:3];
  logic [1:0]  done_bank [1:3];
  logic [8:0]  done_word [1:3];
  logic [1:0]  done_lane [1:3];
  logic [7:0]  done_sum [1:3];
  logic [31:0] done_image [1:3];

  // A value at distance 1 or 2 read its word before the earlier write
  // landed, so it takes the earlier lane from the pending sum. At distance
  // 3 its read met the earlier write on the same edge, which leaves the
  // read data unusable, so it takes the whole word from the earlier image.
  // Hits are found one stage ahead to keep the add stage short.
  logic        hit_word [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int distance = 1; distance <= 3; distance++) begin
        hit_word[distance] <= 1'b0;
      end
    end else begin
      hit_word[1] <= stage_valid[2] && stage_valid[3] && stage_bank[3] == stage_bank[2] && stage_word[3] == stage_word[2];
      hit_word[2] <= stage_valid[2] && done_valid[1] && done_bank[1] == stage_bank[2] && done_word[1] == stage_word[2];
      hit_word[3] <= stage_valid[2] && done_valid[2] && done_bank[2] == stage_bank[2] && done_word[2] == stage_word[2];
    end
  end

  // Word as the add stage sees it
  logic [31:0] word_image;
  logic [7:0]  lane_old;
  logic [8:0]  lane_sum;
  logic [7:0]  lane_new;
  logic [31:0] word_new;

  always_comb begin
    word_image = hit_word[3] ? done_image[3] : rd_data[stage_bank[3]];
    if (hit_word[2]) begin
      word_image[8 * done_lane[2] +: 8] = done_sum[2];
    end
    if (hit_word[1]) begin
      word_image[8 * done_lane[1] +: 8] = done_sum[1];
    end
    lane_old = word_image[8 * stage_lane[3] +: 8];
    lane_sum = {lane_old[7], lane_old} + {stage_value[3][7], stage_value[3]};
    if (signed'(lane_sum) > 9'sd127) begin
      lane_new = 8'd127;
    end else if (signed'(lane_sum) < -9'sd127) begin
      lane_new = 8'h81;
    end else begin
      lane_new = lane_sum[7:0];
    end
    word_new = word_image;
    word_new[8 * stage_lane[3] +: 8] = lane_new;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int distance = 1; distance <= 3; distance++) begin
        done_valid[distance] <= 1'b0;
      end
    end else begin
      done_valid[1] <= stage_valid[3];
      done_valid[2] <= done_valid[1];
      done_valid[3] <= done_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    done_bank[1]  <= stage_bank[3];
    done_word[1]  <= stage_word[3];
    done_lane[1]  <= stage_lane[3];
    done_sum[1]   <= lane_new;
    done_image[1] <= word_new;
    for (int distance = 2; distance <= 3; distance++) begin
      done_bank[distance]  <= done_bank[distance - 1];
      done_word[distance]  <= done_word[distance - 1];
      done_lane[distance]  <= done_lane[distance - 1];
      done_sum[distance]   <= done_sum[distance - 1];
      done_image[distance] <= done_image[distance - 1];
    end
  end

  // Bank ports
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      rd_en[bank]   = in_valid && in_bank == 2'(bank);
      rd_addr[bank] = in_word;
      if (clear) begin
        wr_en[bank]   = 1'b1;
        wr_mask[bank] = 4'hf;
        wr_addr[bank] = clear_addr;
        wr_data[bank] = 32'd0;
      end else begin
        wr_en[bank]   = stage_valid[3] && stage_bank[3] == 2'(bank);
        wr_mask[bank] = 4'b0001 << stage_lane[3];
        wr_addr[bank] = stage_word[3];
        wr_data[bank] = {4{lane_new}};
      end
    end
  end

  assign busy = stage_valid[1] || stage_valid[2] || stage_valid[3] || done_valid[1] || done_valid[2];

  // A write and a read of the same word presented together meet inside the
  // macro; the read's value must then come from the pending image.
  logic [3:0] collision;

  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assign collision[bank] = wr_en[bank] && !clear && rd_en[bank] && wr_addr[bank] == rd_addr[bank];
  end

  property collision_forwarded;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      $past(collision != 4'd0, 3) |-> hit_word[3];
  endproperty
  assert property (collision_forwarded);

  // hit_word[3] compares with the value written at the same edge as its read
  property distance_three;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (stage_valid[3] && hit_word[3]) |-> (done_valid[3] && done_bank[3] == stage_bank[3] && done_word[3] == stage_word[3]);
  endproperty
  assert property (distance_three);

endmodule
