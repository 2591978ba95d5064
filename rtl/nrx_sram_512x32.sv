// Soft bank and RE buffer macro with its pin registers
module nrx_sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_en,
  input  logic        a_we,
  input  logic [3:0]  a_mask,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  // The macro samples its pins at the rising edge and presents read data
  // after the falling edge. Every pin is driven from a register here and
  // every read pin feeds only a register, so the macro's 0.04 ns input
  // slew limit and its half-cycle read are met beside the macro.
  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;
  logic [31:0] dout0;
  logic [31:0] dout1;

  // Port 0 pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0_q <= 1'b1;
      web0_q <= 1'b1;
    end else begin
      csb0_q <= !a_en;
      web0_q <= !(a_en && a_we);
    end
  end

  always_ff @(posedge clk) begin
    wmask0_q <= a_mask;
    addr0_q  <= a_addr;
    din0_q   <= a_wdata;
  end

  // Port 1 pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb1_q <= 1'b1;
    end else begin
      csb1_q <= !b_en;
    end
  end

  always_ff @(posedge clk) begin
    addr1_q <= b_addr;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (wmask0_q),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1_q),
    .addr1  (addr1_q),
    .dout1  (dout1)
  );

  // Read registers
  always_ff @(posedge clk) begin
    a_rdata <= dout0;
    b_rdata <= dout1;
  end

endmodule
