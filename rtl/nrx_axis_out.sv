// Decoded block output on AXI4-Stream.
// Word w of the hard-decision buffer holds bits a(32w) to a(32w+31), which is
// word w of the stream once each byte is bit-reversed, so the block leaves one
// buffer word per beat. Reads run one cycle ahead of the output register, with
// a skid register that takes the read in flight when the sink stalls.
module nrx_axis_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [11:0] k,
  output logic        busy,

  output logic [6:0]  hd_rd_addr,
  input  logic [31:0] hd_rd_data,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [0:0]  m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  // Block size
  logic [11:0] block_bits;
  logic [6:0]  last_word;
  logic [3:0]  last_keep;

  assign block_bits = k - 12'd24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_word <= '0;
      last_keep <= 4'hf;
    end else if (start && !busy) begin
      last_word <= 7'((block_bits - 12'd1) >> 5);
      case (block_bits[4:3])
        2'd1: begin
          last_keep <= 4'b0001;
        end
        2'd2: begin
          last_keep <= 4'b0011;
        end
        2'd3: begin
          last_keep <= 4'b0111;
        end
        default: begin
          last_keep <= 4'b1111;
        end
      endcase
    end
  end

  // Buffer reads
  logic       reading;
  logic       read_fire;
  logic       read_last;
  logic       read_first;
  logic       data_valid;
  logic       data_last;
  logic       data_first;
  logic       skid_valid;
  logic       skid_last;
  logic       skid_first;
  logic [31:0] skid_data;
  logic       pop;
  logic [1:0] fill;

  // A read is allowed when its word will find room among those held or on the way
  assign pop       = m_axis_tvalid && m_axis_tready;
  assign fill      = 2'(m_axis_tvalid) + 2'(skid_valid) + 2'(data_valid);
  assign read_fire = reading && ((fill <= 2'd1) || ((fill == 2'd2) && m_axis_tready));
  assign read_last  = (hd_rd_addr == last_word);
  assign read_first = (hd_rd_addr == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      reading    <= 1'b0;
      hd_rd_addr <= '0;
      data_valid <= 1'b0;
      data_last  <= 1'b0;
      data_first <= 1'b0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
      end else if (pop && m_axis_tlast) begin
        busy <= 1'b0;
      end

      if (start && !busy) begin
        reading    <= 1'b1;
        hd_rd_addr <= '0;
      end else if (read_fire) begin
        reading    <= !read_last;
        hd_rd_addr <= hd_rd_addr + 7'd1;
      end

      data_valid <= read_fire;
      data_last  <= read_last;
      data_first <= read_first;
    end
  end

  // Bit a(8i) is the most significant bit of byte i
  logic [31:0] data_bytes;

  for (genvar byte_lane = 0; byte_lane < 4; byte_lane++) begin : g_lane
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign data_bytes[8*byte_lane + 7 - bit_index] = hd_rd_data[8*byte_lane + bit_index];
    end
  end

  // Output and skid registers
  logic        load_output;
  logic [31:0] next_data;
  logic        next_last;
  logic        next_first;
  logic [3:0]  next_keep;

  assign load_output = !m_axis_tvalid || m_axis_tready;
  assign next_data   = skid_valid ? skid_data : data_bytes;
  assign next_last   = skid_valid ? skid_last : data_last;
  assign next_first  = skid_valid ? skid_first : data_first;
  assign next_keep   = next_last ? last_keep : 4'hf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tkeep  <= '0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= '0;
      skid_valid    <= 1'b0;
      skid_data     <= '0;
      skid_last     <= 1'b0;
      skid_first    <= 1'b0;
    end else begin
      if (load_output) begin
        m_axis_tvalid <= skid_valid || data_valid;
        if (skid_valid || data_valid) begin
          // Bytes past the block carry CRC bits and are cleared
          for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
            m_axis_tdata[8*byte_lane +: 8] <= next_keep[byte_lane] ? next_data[8*byte_lane +: 8] : 8'd0;
          end
          m_axis_tkeep    <= next_keep;
          m_axis_tlast    <= next_last;
          m_axis_tuser[0] <= next_first;
        end
        skid_valid <= 1'b0;
      end else if (data_valid) begin
        skid_valid <= 1'b1;
        skid_data  <= data_bytes;
        skid_last  <= data_last;
        skid_first <= data_first;
      end
    end
  end

  // The read rule never lets a word arrive while the skid register is full
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(skid_valid && data_valid));

endmodule
