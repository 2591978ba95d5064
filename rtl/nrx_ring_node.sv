// Register ring node of nrx.
// Every byte is sent on one ring_clk cycle after it arrives. A frame for this
// node with a clear done flag leaves with the flag set. A read replaces the
// data bytes with the register value taken at byte 1, and a write lands when
// byte 5 arrives with ring_rx_last.
module nrx_ring_node
  import nrx_pkg::*;
#(
  parameter logic [6:0] NODE_ADDRESS = 7'h21,
  parameter int         ENGINES      = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [7:0]   ring_rx_data,
  input  logic         ring_rx_valid,
  input  logic         ring_rx_last,
  output logic [7:0]   ring_tx_data,
  output logic         ring_tx_valid,
  output logic         ring_tx_last,

  output global_cfg_t  global_cfg,
  output proc_cfg_t    proc_cfg [2],
  output logic [2:0]   set_written,
  input  logic [2:0]   sync_pending,
  input  logic         core_up,
  input  proc_status_t status [2]
);

  // Register addresses
  localparam logic [6:0] ADDR_ID      = 7'h00;
  localparam logic [6:0] ADDR_GLOBAL  = 7'h01;
  localparam logic [6:0] ADDR_GAP     = 7'h02;
  localparam logic [6:0] ADDR_SCRATCH = 7'h03;
  localparam logic [6:0] ADDR_K0      = 7'h08;
  localparam logic [6:0] ADDR_QPP0    = 7'h09;
  localparam logic [6:0] ADDR_RATE0   = 7'h0A;
  localparam logic [6:0] ADDR_RNTI0   = 7'h0B;
  localparam logic [6:0] ADDR_K1      = 7'h0C;
  localparam logic [6:0] ADDR_QPP1    = 7'h0D;
  localparam logic [6:0] ADDR_RATE1   = 7'h0E;
  localparam logic [6:0] ADDR_RNTI1   = 7'h0F;
  localparam logic [6:0] ADDR_STATUS0 = 7'h10;
  localparam logic [6:0] ADDR_STATUS1 = 7'h11;
  localparam logic [6:0] ADDR_SYNC    = 7'h12;

  localparam logic [7:0]  ENGINE_COUNT = 8'(ENGINES);
  localparam logic [31:0] ID_VALUE     = {24'h4E5258, ENGINE_COUNT};

  // Frame position 0 to 5, or 6 past byte 5 of a long frame
  localparam logic [2:0] BYTE_PAST = 3'd6;

  logic [2:0]  byte_index;
  logic        selected;
  logic        is_write;
  logic [6:0]  reg_address;
  logic [23:0] write_low;
  logic [31:0] read_word;
  logic [31:0] read_value;
  logic [7:0]  tx_next;
  logic        execute_write;
  logic        address_match;

  logic [31:0] scratch;

  assign address_match = (ring_rx_data[6:0] == NODE_ADDRESS) && !ring_rx_data[7];
  assign execute_write = ring_rx_valid && ring_rx_last && (byte_index == 3'd5) && selected && is_write;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (ring_rx_data[6:0])
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_GLOBAL: begin
        read_value[8:0]   = global_cfg.cell_id;
        read_value[12]    = global_cfg.early_stop;
        read_value[19:16] = global_cfg.max_iterations;
        read_value[27:24] = global_cfg.soft_shift;
      end
      ADDR_GAP: begin
        read_value[15:0] = global_cfg.gap_limit;
      end
      ADDR_SCRATCH: begin
        read_value = scratch;
      end
      ADDR_K0: begin
        read_value[11:0] = proc_cfg[0].k;
      end
      ADDR_QPP0: begin
        read_value[8:0]   = proc_cfg[0].f1;
        read_value[25:16] = proc_cfg[0].f2;
      end
      ADDR_RATE0: begin
        read_value[3:0]  = proc_cfg[0].n_sf;
        read_value[10:8] = proc_cfg[0].m_rep;
      end
      ADDR_RNTI0: begin
        read_value[15:0] = proc_cfg[0].rnti;
      end
      ADDR_K1: begin
        read_value[11:0] = proc_cfg[1].k;
      end
      ADDR_QPP1: begin
        read_value[8:0]   = proc_cfg[1].f1;
        read_value[25:16] = proc_cfg[1].f2;
      end
      ADDR_RATE1: begin
        read_value[3:0]  = proc_cfg[1].n_sf;
        read_value[10:8] = proc_cfg[1].m_rep;
      end
      ADDR_RNTI1: begin
        read_value[15:0] = proc_cfg[1].rnti;
      end
      ADDR_STATUS0: begin
        read_value[0]    = status[0].held;
        read_value[1]    = status[0].last_crc_ok;
        read_value[7:4]  = status[0].last_iterations;
        read_value[15:8] = status[0].attempts;
        read_value[16]   = status[0].done;
      end
      ADDR_STATUS1: begin
        read_value[0]    = status[1].held;
        read_value[1]    = status[1].last_crc_ok;
        read_value[7:4]  = status[1].last_iterations;
        read_value[15:8] = status[1].attempts;
        read_value[16]   = status[1].done;
      end
      ADDR_SYNC: begin
        read_value[2:0] = sync_pending;
        read_value[3]   = core_up;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Byte sent on
  always_comb begin
    tx_next = ring_rx_data;
    case (byte_index)
      3'd0: begin
        if (address_match) begin
          tx_next[7] = 1'b1;
        end
      end
      3'd2: begin
        if (selected && !is_write) begin
          tx_next = read_word[7:0];
        end
      end
      3'd3: begin
        if (selected && !is_write) begin
          tx_next = read_word[15:8];
        end
      end
      3'd4: begin
        if (selected && !is_write) begin
          tx_next = read_word[23:16];
        end
      end
      3'd5: begin
        if (selected && !is_write) begin
          tx_next = read_word[31:24];
        end
      end
      default: begin
        tx_next = ring_rx_data;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_tx_data  <= '0;
      ring_tx_valid <= 1'b0;
      ring_tx_last  <= 1'b0;
    end else begin
      ring_tx_data  <= tx_next;
      ring_tx_valid <= ring_rx_valid;
      ring_tx_last  <= ring_rx_last;
    end
  end

  // Frame tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index  <= '0;
      selected    <= 1'b0;
      is_write    <= 1'b0;
      reg_address <= '0;
      write_low   <= '0;
      read_word   <= '0;
    end else if (ring_rx_valid) begin
      if (ring_rx_last) begin
        byte_index <= '0;
      end else if (byte_index != BYTE_PAST) begin
        byte_index <= byte_index + 3'd1;
      end

      case (byte_index)
        3'd0: begin
          selected <= address_match;
        end
        3'd1: begin
          is_write    <= ring_rx_data[7];
          reg_address <= ring_rx_data[6:0];
          read_word   <= read_value;
        end
        3'd2: begin
          write_low[7:0] <= ring_rx_data;
        end
        3'd3: begin
          write_low[15:8] <= ring_rx_data;
        end
        3'd4: begin
          write_low[23:16] <= ring_rx_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Register writes
  logic [31:0] write_word;

  assign write_word = {ring_rx_data, write_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      global_cfg  <= GLOBAL_RESET;
      proc_cfg[0] <= PROC_RESET;
      proc_cfg[1] <= PROC_RESET;
      scratch     <= '0;
      set_written <= '0;
    end else begin
      set_written <= '0;
      if (execute_write) begin
        case (reg_address)
          ADDR_GLOBAL: begin
            global_cfg.cell_id        <= write_word[8:0];
            global_cfg.early_stop     <= write_word[12];
            global_cfg.max_iterations <= write_word[19:16];
            global_cfg.soft_shift     <= write_word[27:24];
            set_written[0]            <= 1'b1;
          end
          ADDR_GAP: begin
            global_cfg.gap_limit <= write_word[15:0];
            set_written[0]       <= 1'b1;
          end
          ADDR_SCRATCH: begin
            scratch <= write_word;
          end
          ADDR_K0: begin
            proc_cfg[0].k  <= write_word[11:0];
            set_written[1] <= 1'b1;
          end
          ADDR_QPP0: begin
            proc_cfg[0].f1 <= write_word[8:0];
            proc_cfg[0].f2 <= write_word[25:16];
            set_written[1] <= 1'b1;
          end
          ADDR_RATE0: begin
            proc_cfg[0].n_sf  <= write_word[3:0];
            proc_cfg[0].m_rep <= write_word[10:8];
            set_written[1]    <= 1'b1;
          end
          ADDR_RNTI0: begin
            proc_cfg[0].rnti <= write_word[15:0];
            set_written[1]   <= 1'b1;
          end
          ADDR_K1: begin
            proc_cfg[1].k  <= write_word[11:0];
            set_written[2] <= 1'b1;
          end
          ADDR_QPP1: begin
            proc_cfg[1].f1 <= write_word[8:0];
            proc_cfg[1].f2 <= write_word[25:16];
            set_written[2] <= 1'b1;
          end
          ADDR_RATE1: begin
            proc_cfg[1].n_sf  <= write_word[3:0];
            proc_cfg[1].m_rep <= write_word[10:8];
            set_written[2]    <= 1'b1;
          end
          ADDR_RNTI1: begin
            proc_cfg[1].rnti <= write_word[15:0];
            set_written[2]   <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
