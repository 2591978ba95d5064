// Unit testbench of nrx_turbo with its soft and extrinsic banks
`timescale 1ns/1ps
module turbo_tb;

  parameter int ENGINES = 4;

  localparam int MAX_CHECKS = 16 * 2560;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Decoder ports
  logic        start;
  logic [11:0] k;
  logic [8:0]  f1;
  logic [9:0]  f2;
  logic [3:0]  max_iterations;
  logic        early_stop;
  logic        done;
  logic        crc_ok;
  logic [3:0]  iterations;
  logic [3:0]  sys_en;
  logic [8:0]  sys_addr [4];
  logic [31:0] sys_data [4];
  logic [3:0]  par_en;
  logic [8:0]  par_addr [4];
  logic [31:0] par_data [4];
  logic [3:0]  ex_wr_en;
  logic [9:0]  ex_wr_addr [4];
  logic [7:0]  ex_wr_data [4];
  logic [3:0]  ex_rd_en;
  logic [9:0]  ex_rd_addr [4];
  logic [7:0]  ex_rd_data [4];
  logic [6:0]  hd_rd_addr;
  logic [31:0] hd_rd_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nrx_sram_512x32 u_soft (
      .clk     (clk),
      .rst_n   (rst_n),
      .a_en    (par_en[bank]),
      .a_we    (1'b0),
      .a_mask  (4'h0),
      .a_addr  (par_addr[bank]),
      .a_wdata (32'd0),
      .a_rdata (par_data[bank]),
      .b_en    (sys_en[bank]),
      .b_addr  (sys_addr[bank]),
      .b_rdata (sys_data[bank])
    );

    nrx_sram_1024x8 u_extr (
      .clk     (clk),
      .rst_n   (rst_n),
      .a_en    (ex_wr_en[bank]),
      .a_we    (1'b1),
      .a_addr  (ex_wr_addr[bank]),
      .a_wdata (ex_wr_data[bank]),
      .a_rdata (),
      .b_en    (ex_rd_en[bank]),
      .b_addr  (ex_rd_addr[bank]),
      .b_rdata (ex_rd_data[bank])
    );
  end

  nrx_turbo #(
    .ENGINES (ENGINES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .start          (start),
    .k              (k),
    .f1             (f1),
    .f2             (f2),
    .max_iterations (max_iterations),
    .early_stop     (early_stop),
    .done           (done),
    .crc_ok         (crc_ok),
    .iterations     (iterations),
    .sys_en         (sys_en),
    .sys_addr       (sys_addr),
    .sys_data       (sys_data),
    .par_en         (par_en),
    .par_addr       (par_addr),
    .par_data       (par_data),
    .ex_wr_en       (ex_wr_en),
    .ex_wr_addr     (ex_wr_addr),
    .ex_wr_data     (ex_wr_data),
    .ex_rd_en       (ex_rd_en),
    .ex_rd_addr     (ex_rd_addr),
    .ex_rd_data     (ex_rd_data),
    .hd_rd_addr     (hd_rd_addr),
    .hd_rd_data     (hd_rd_data)
  );

  // Case files
  string       case_dir;
  logic [31:0] settings [8];
  logic [31:0] expected_hd [80];
  logic [7:0]  expected_ex [MAX_CHECKS];
  int          errors;
  int          halves_seen;
  int          halves_checked;
  int          attempt_cycles;

  task automatic load_case();
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case=DIR");
    end
    $readmemh({case_dir, "/settings.hex"}, settings);
    $readmemh({case_dir, "/hd.hex"}, expected_hd);
    $readmemh({case_dir, "/extrinsic.hex"}, expected_ex);
    $readmemh({case_dir, "/soft0.hex"}, g_bank[0].u_soft.u_macro.mem);
    $readmemh({case_dir, "/soft1.hex"}, g_bank[1].u_soft.u_macro.mem);
    $readmemh({case_dir, "/soft2.hex"}, g_bank[2].u_soft.u_macro.mem);
    $readmemh({case_dir, "/soft3.hex"}, g_bank[3].u_soft.u_macro.mem);
  endtask

  function automatic logic [7:0] stored(input int index);
    int quarter;
    int bank;
    int offset;
    logic [7:0] value;
    quarter = settings[0] / 4;
    bank    = index / quarter;
    offset  = index % quarter;
    case (bank)
      0:       value = g_bank[0].u_extr.u_macro.mem[offset];
      1:       value = g_bank[1].u_extr.u_macro.mem[offset];
      2:       value = g_bank[2].u_extr.u_macro.mem[offset];
      default: value = g_bank[3].u_extr.u_macro.mem[offset];
    endcase
    return value;
  endfunction

  // The store after each half-iteration, read once its last write has landed
  task automatic check_store(input int half_index);
    int misses;
    int size;
    size   = settings[0];
    misses = 0;
    for (int index = 0; index < size; index++) begin
      if (stored(index) !== expected_ex[half_index * size + index]) begin
        if (misses < 5) begin
          $display("MISS half %0d E(%0d) = %02x, expected %02x", half_index, index,
                   stored(index), expected_ex[half_index * size + index]);
        end
        misses++;
      end
    end
    if (misses != 0) begin
      $display("MISS half %0d: %0d of %0d extrinsic values differ", half_index, misses, size);
      errors++;
    end
    halves_checked++;
  endtask

  logic checking;

  // Attempt length from the cycle that samples start to the one that samples done
  int cycle;
  int start_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (start) begin
      start_cycle <= cycle;
    end
    if (done) begin
      attempt_cycles <= cycle - start_cycle;
    end
  end

  always @(posedge clk) begin
    if (checking && dut.half_go) begin
      if (halves_seen > 0 && halves_seen <= settings[7]) begin
        automatic int half_index = halves_seen - 1;
        fork
          begin
            repeat (6) @(posedge clk);
            check_store(half_index);
          end
        join_none
      end
      halves_seen++;
    end
  end

  task automatic run_attempt(input int attempt);
    int cycles;
    int words;
    halves_seen    = 0;
    halves_checked = 0;
    checking       = 1'b1;
    @(posedge clk);
    start          <= 1'b1;
    k              <= settings[0][11:0];
    f1             <= settings[1][8:0];
    f2             <= settings[2][9:0];
    max_iterations <= settings[3][3:0];
    early_stop     <= settings[4][0];
    @(posedge clk);
    start <= 1'b0;
    cycles = 0;
    while (done !== 1'b1) begin
      @(posedge clk);
      cycles++;
      if (cycles > 200000) begin
        $fatal(1, "no done after %0d cycles", cycles);
      end
    end
    if (crc_ok !== settings[5][0] || iterations !== settings[6][3:0]) begin
      $display("MISS attempt %0d: crc_ok %0b iterations %0d, expected %0b and %0d", attempt,
               crc_ok, iterations, settings[5][0], settings[6]);
      errors++;
    end
    repeat (8) @(posedge clk);
    checking = 1'b0;
    if (halves_checked != settings[7]) begin
      $display("MISS attempt %0d: %0d halves checked, expected %0d", attempt, halves_checked,
               settings[7]);
      errors++;
    end

    // Hard decisions through the output port
    words = (settings[0] + 31) / 32;
    for (int word = 0; word < words; word++) begin
      hd_rd_addr <= 7'(word);
      @(posedge clk);
      #1;
      if (hd_rd_data !== expected_hd[word]) begin
        $display("MISS attempt %0d: hard-decision word %0d = %08x, expected %08x", attempt, word,
                 hd_rd_data, expected_hd[word]);
        errors++;
      end
    end
  endtask

  initial begin
    start          = 1'b0;
    k              = 12'd0;
    f1             = 9'd0;
    f2             = 10'd0;
    max_iterations = 4'd0;
    early_stop     = 1'b0;
    hd_rd_addr     = 7'd0;
    errors         = 0;
    checking       = 1'b0;
    cycle          = 0;
    start_cycle    = 0;
    load_case();
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Twice, so the second attempt starts from the first one's store
    run_attempt(1);
    $display("FIGURE attempt_cycles %0d", attempt_cycles);
    $display("FIGURE engines %0d", ENGINES);
    run_attempt(2);

    $display("K=%0d P=%0d crc_ok=%0b iterations=%0d cycles=%0d halves=%0d", settings[0], ENGINES,
             crc_ok, iterations, attempt_cycles, halves_checked);
    if (errors == 0) begin
      $display("TEST PASS %s", case_dir);
    end else begin
      $display("TEST FAIL %s (%0d misses)", case_dir, errors);
    end
    $finish;
  end

endmodule
