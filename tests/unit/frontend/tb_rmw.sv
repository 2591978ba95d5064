// Read-modify-write alone on a few words, against a reference in order
`timescale 1ns/1ps
module tb_rmw;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.8 clk = !clk;

  logic        clear;
  logic [8:0]  clear_addr;
  logic        in_valid;
  logic [1:0]  in_bank;
  logic [8:0]  in_word;
  logic [1:0]  in_lane;
  logic [7:0]  in_value;
  logic        busy;
  logic [3:0]  rd_en;
  logic [8:0]  rd_addr [4];
  logic [31:0] rd_data [4];
  logic [3:0]  wr_en;
  logic [3:0]  wr_mask [4];
  logic [8:0]  wr_addr [4];
  logic [31:0] wr_data [4];

  nrx_fe_rmw u_rmw (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .clear_addr (clear_addr),
    .in_valid   (in_valid),
    .in_bank    (in_bank),
    .in_word    (in_word),
    .in_lane    (in_lane),
    .in_value   (in_value),
    .busy       (busy),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .wr_en      (wr_en),
    .wr_mask    (wr_mask),
    .wr_addr    (wr_addr),
    .wr_data    (wr_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nrx_sram_512x32 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .a_en    (wr_en[bank]),
      .a_we    (1'b1),
      .a_mask  (wr_mask[bank]),
      .a_addr  (wr_addr[bank]),
      .a_wdata (wr_data[bank]),
      .a_rdata (),
      .b_en    (rd_en[bank]),
      .b_addr  (rd_addr[bank]),
      .b_rdata (rd_data[bank])
    );
  end

  // Reference: each value adds to the latest sum of its lane, saturating
  int reference [4][4][4];
  int errors;
  int corrupt;
  int seed;
  int distance_lane [4];
  int history_bank [4];
  int history_word [4];
  int history_lane [4];

  function automatic int saturate(input int value);
    if (value > 127) return 127;
    if (value < -127) return -127;
    return value;
  endfunction

  task automatic compare(input string when);
    for (int bank = 0; bank < 2; bank++) begin
      for (int word = 0; word < 4; word++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] stored;
          logic [7:0]  byte_value;
          case (bank)
            0: stored = g_bank[0].u_bank.u_macro.mem[word];
            default: stored = g_bank[1].u_bank.u_macro.mem[word];
          endcase
          byte_value = stored[8 * lane +: 8];
          if ($isunknown(byte_value) || $signed(byte_value) != reference[bank][word][lane]) begin
            if (errors < 5) begin
              $display("%s: bank %0d word %0d lane %0d holds %h, expected %0d", when, bank, word, lane,
                       byte_value, reference[bank][word][lane]);
            end
            errors++;
          end
        end
      end
    end
  endtask

  initial begin
    int value;
    int gap_percent;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("corrupt=%d", corrupt)) corrupt = 0;
    void'($urandom(seed));
    errors     = 0;
    clear      = 1'b0;
    clear_addr = 9'd0;
    in_valid   = 1'b0;
    in_bank    = 2'd0;
    in_word    = 9'd0;
    in_lane    = 2'd0;
    in_value   = 8'd0;
    for (int n = 0; n < 4; n++) begin
      history_bank[n] = -1;
      distance_lane[n] = 0;
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Clear the whole of every bank
    clear = 1'b1;
    for (int word = 0; word < 512; word++) begin
      clear_addr = 9'(word);
      @(posedge clk);
      #1;
    end
    clear = 1'b0;
    foreach (reference[bank, word, lane]) reference[bank][word][lane] = 0;
    repeat (4) @(posedge clk);
    #1;

    for (int burst = 0; burst < 60; burst++) begin
      gap_percent = burst % 3 == 0 ? 0 : 30;
      for (int n = 0; n < 200; n++) begin
        in_valid = $urandom_range(0, 99) >= gap_percent;
        in_bank  = 2'($urandom_range(0, 1));
        in_word  = 9'($urandom_range(0, 3));
        in_lane  = 2'($urandom_range(0, 3));
        value    = $urandom_range(0, 62) - 31;
        in_value = 8'(value);
        if (in_valid) begin
          reference[in_bank][in_word][in_lane] = saturate(reference[in_bank][in_word][in_lane] + value);
        end
        // Distances, counted in cycles, of same-lane hits
        for (int d = 1; d < 4; d++) begin
          if (in_valid && history_bank[d - 1] == int'(in_bank) && history_word[d - 1] == int'(in_word)
              && history_lane[d - 1] == int'(in_lane)) begin
            distance_lane[d]++;
          end
        end
        for (int d = 3; d > 0; d--) begin
          history_bank[d] = history_bank[d - 1];
          history_word[d] = history_word[d - 1];
          history_lane[d] = history_lane[d - 1];
        end
        history_bank[0] = in_valid ? int'(in_bank) : -1;
        history_word[0] = int'(in_word);
        history_lane[0] = int'(in_lane);
        @(posedge clk);
        #1;
      end
      in_valid = 1'b0;
      history_bank[0] = -1;
      repeat (8) @(posedge clk);
      #1;
      if (corrupt != 0 && burst == 30) begin
        reference[1][2][3] = saturate(reference[1][2][3] + 1);
      end
      compare($sformatf("burst %0d", burst));
    end
    $display("same-lane hits at distance 1, 2, 3: %0d %0d %0d", distance_lane[1], distance_lane[2], distance_lane[3]);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d", errors);
    end
    $finish;
  end

endmodule
