// Simulation model of the kit's 1024x8 dual-port macro, without its access
// messages. Pins are sampled at the rising edge, and the array is read and
// written at the falling edge, as in the kit's model. Read data changes at
// the falling edge rather than 3 ns after it, which no register beside the
// macro can tell apart. A read that meets a write to the same word at the
// same edge returns the inverse of the old word, so that a design relying on
// it fails in two-state simulation too. A port that is not read returns X.
`timescale 1ns/1ps
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [0:0]  wmask0,
  input  [9:0]  addr0,
  input  [7:0] din0,
  output reg [7:0] dout0,
  input         clk1,
  input         csb1,
  input  [9:0]  addr1,
  output reg [7:0] dout1
);

  reg [7:0] mem [0:1023];
  reg        csb0_reg;
  reg        web0_reg;
  reg [0:0]  wmask0_reg;
  reg [9:0]  addr0_reg;
  reg [7:0] din0_reg;
  reg        csb1_reg;
  reg [9:0]  addr1_reg;
  reg        collide;

  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    collide   <= !csb0 && !web0 && !csb1 && (addr0 == addr1);
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg] <= din0_reg;
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end else begin
      dout0 <= 8'bx;
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= (collide ? ~mem[addr1_reg] : mem[addr1_reg]);
    end else begin
      dout1 <= 8'bx;
    end
  end

endmodule
