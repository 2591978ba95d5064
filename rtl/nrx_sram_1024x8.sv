// Extrinsic bank macro with its pin registers
module nrx_sram_1024x8 (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       a_en,
  input  logic       a_we,
  input  logic [9:0] a_addr,
  input  logic [7:0] a_wdata,
  output logic [7:0] a_rdata,

  input  logic       b_en,
  input  logic [9:0] b_addr,
  output logic [7:0] b_rdata
);

  // Same pin registers as nrx_sram_512x32: every macro input comes from a
  // register and every read pin feeds only a register.
  logic       csb0_q;
  logic       web0_q;
  logic [9:0] addr0_q;
  logic [7:0] din0_q;
  logic       csb1_q;
  logic [9:0] addr1_q;
  logic [7:0] dout0;
  logic [7:0] dout1;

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
    addr0_q <= a_addr;
    din0_q  <= a_wdata;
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

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0_q),
    .web0   (web0_q),
    .wmask0 (1'b1),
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
