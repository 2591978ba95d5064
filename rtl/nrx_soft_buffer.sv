// Soft buffer: four banks for each HARQ owner. The decoder owns both
// ports of its owner's banks during an attempt; the combiner reads on
// port 1 and writes on port 0 of the banks of the owner it accumulates.
module nrx_soft_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cb_proc,
  input  logic [3:0]  cb_rd_en,
  input  logic [8:0]  cb_rd_addr [4],
  output logic [31:0] cb_rd_data [4],
  input  logic [3:0]  cb_wr_en,
  input  logic [3:0]  cb_wr_mask [4],
  input  logic [8:0]  cb_wr_addr [4],
  input  logic [31:0] cb_wr_data [4],

  input  logic        dec_valid,
  input  logic        dec_proc,
  input  logic [3:0]  dec_sys_en,
  input  logic [8:0]  dec_sys_addr [4],
  output logic [31:0] dec_sys_data [4],
  input  logic [3:0]  dec_par_en,
  input  logic [8:0]  dec_par_addr [4],
  output logic [31:0] dec_par_data [4]
);

  logic [31:0] port0_data [2][4];
  logic [31:0] port1_data [2][4];

  // Read data belongs to the owner at the time of the address; ownership
  // changes only between a subframe and an attempt, with no read in flight.
  logic cb_proc_q [3];
  logic dec_proc_q [3];

  always_ff @(posedge clk) begin
    cb_proc_q[0]  <= cb_proc;
    cb_proc_q[1]  <= cb_proc_q[0];
    cb_proc_q[2]  <= cb_proc_q[1];
    dec_proc_q[0] <= dec_proc;
    dec_proc_q[1] <= dec_proc_q[0];
    dec_proc_q[2] <= dec_proc_q[1];
  end

  for (genvar owner = 0; owner < 2; owner++) begin : g_process
    logic decoder_owns;
    logic combiner_owns;

    assign decoder_owns  = dec_valid && dec_proc == owner;
    assign combiner_owns = !decoder_owns && cb_proc == owner;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      nrx_sram_512x32 u_soft (
        .clk     (clk),
        .rst_n   (rst_n),
        .a_en    (decoder_owns ? dec_par_en[bank] : combiner_owns && cb_wr_en[bank]),
        .a_we    (!decoder_owns),
        .a_mask  (cb_wr_mask[bank]),
        .a_addr  (decoder_owns ? dec_par_addr[bank] : cb_wr_addr[bank]),
        .a_wdata (cb_wr_data[bank]),
        .a_rdata (port0_data[owner][bank]),
        .b_en    (decoder_owns ? dec_sys_en[bank] : combiner_owns && cb_rd_en[bank]),
        .b_addr  (decoder_owns ? dec_sys_addr[bank] : cb_rd_addr[bank]),
        .b_rdata (port1_data[owner][bank])
      );
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cb_rd_data[bank]   = port1_data[cb_proc_q[2]][bank];
      dec_sys_data[bank] = port1_data[dec_proc_q[2]][bank];
      dec_par_data[bank] = port0_data[dec_proc_q[2]][bank];
    end
  end

  // The scheduler never lets the combiner and the decoder share a owner
  property separate_owners;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (dec_valid && (cb_rd_en != 4'd0 || cb_wr_en != 4'd0)) |-> cb_proc != dec_proc;
  endproperty
  assert property (separate_owners);

endmodule
