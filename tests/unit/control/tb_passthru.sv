// Unit testbench of the uplink pass-through
`timescale 1ns/1ps
module tb_passthru;

  logic         clk = 1'b0;
  logic [127:0] in_data;
  logic         in_valid;
  logic [127:0] out_data;
  logic         out_valid;

  always #4.8075 clk = !clk;

  nrx_passthru dut (
    .clk       (clk),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .out_data  (out_data),
    .out_valid (out_valid)
  );

  logic [128:0] sent [$];
  int errors = 0;
  int cycles = 0;

  // Inputs change after each rising edge
  always @(posedge clk) begin
    sent.push_back({in_valid, in_data});
    #1;
    in_valid = 1'($urandom);
    in_data  = {$urandom, $urandom, $urandom, $urandom};
  end

  // Two edges later the outputs repeat the inputs, and are never unknown
  always @(negedge clk) begin
    cycles++;
    if (sent.size() > 2) begin
      void'(sent.pop_front());
    end
    if (sent.size() == 2) begin
      if ({out_valid, out_data} !== sent[0]) begin
        $error("output %h, expected %h", {out_valid, out_data}, sent[0]);
        errors++;
      end
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    in_valid = 1'b0;
    in_data  = '0;
    repeat (2000) @(negedge clk);
    $display("pass-through: %0d cycles, %0d errors", cycles, errors);
    if (errors == 0 && cycles > 1900) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
