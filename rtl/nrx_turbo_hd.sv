// Hard-decision buffer: word w bit b holds a(32w + b). Each engine's
// decisions of a window are gathered into one word, which is merged into the
// buffer by read-modify-write because a segment need not start on a word.
module nrx_turbo_hd #(
  parameter int ENGINES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        collect,
  input  logic        decision_valid,
  input  logic        slot_last,
  input  logic [6:0]  window,
  input  logic [ENGINES-1:0] decision,
  input  logic [6:0]  windows,
  input  logic [5:0]  last_length,
  input  logic [11:0] segment_base [ENGINES],

  input  logic [6:0]  read_address,
  output logic [31:0] read_data
);

  localparam int WORDS = 80;

  // Window words, bit i for step i of the window
  logic [31:0] gather [ENGINES];
  logic [31:0] held [ENGINES];
  logic [6:0]  held_window;

  always_ff @(posedge clk) begin
    if (collect) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        gather[engine] <= {gather[engine][30:0], decision_valid & decision[engine]};
        if (slot_last) begin
          held[engine] <= {gather[engine][30:0], decision_valid & decision[engine]};
        end
      end
      if (slot_last) begin
        held_window <= window;
      end
    end
  end

  // Merge sequence over each engine's word with the window's first bit and
  // the word after it. An operation takes three cycles, because its word,
  // data and mask are registered first and the buffer's read mux then starts
  // from a register.
  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int OPERATIONS  = 2 * ENGINES;

  typedef enum logic [1:0] {
    PREPARE,
    READ,
    WRITE
  } phase_t;

  logic                 merging;
  phase_t               phase;
  logic [ENGINE_BITS:0] operation;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merging   <= 1'b0;
      phase     <= PREPARE;
      operation <= '0;
    end else if (collect && slot_last) begin
      merging   <= 1'b1;
      phase     <= PREPARE;
      operation <= '0;
    end else if (merging) begin
      case (phase)
        PREPARE: begin
          phase <= READ;
        end
        READ: begin
          phase <= WRITE;
        end
        default: begin
          phase     <= PREPARE;
          operation <= operation + 1'b1;
          if (operation == (ENGINE_BITS + 1)'(OPERATIONS - 1)) begin
            merging <= 1'b0;
          end
        end
      endcase
    end
  end

  logic [ENGINE_BITS-1:0] engine_index;
  logic        upper;
  logic [11:0] base;
  logic [4:0]  shift;
  logic        last_window;
  logic [5:0]  length;
  logic [31:0] ones;
  logic [63:0] data_wide;
  logic [63:0] mask_wide;
  logic [6:0]  merge_address;
  logic [31:0] merge_data;
  logic [31:0] merge_mask;

  assign engine_index = operation[ENGINE_BITS:1];
  assign upper        = operation[0];
  assign base         = segment_base[engine_index];
  assign shift        = base[4:0];
  assign last_window  = (held_window == windows - 7'd1);
  assign length       = last_window ? last_length : 6'd32;
  assign ones         = (length == 6'd32) ? 32'hFFFF_FFFF : ((32'd1 << length) - 32'd1);
  assign data_wide    = {32'd0, held[engine_index]} << shift;

  // The block's last window also clears the rest of its word
  always_comb begin
    if (last_window && (engine_index == ENGINE_BITS'(ENGINES - 1))) begin
      mask_wide = {64{1'b1}} << shift;
    end else begin
      mask_wide = {32'd0, ones} << shift;
    end
  end

  always_ff @(posedge clk) begin
    if (merging && (phase == PREPARE)) begin
      merge_address <= base[11:5] + held_window + {6'd0, upper};
      merge_data    <= upper ? data_wide[63:32] : data_wide[31:0];
      merge_mask    <= upper ? mask_wide[63:32] : mask_wide[31:0];
    end
  end

  // Buffer
  logic [31:0] words [WORDS];
  logic [6:0]  address;

  assign address = (merging && (phase == READ)) ? merge_address : read_address;

  always_ff @(posedge clk) begin
    if (merging && (phase == WRITE) && (merge_address < 7'(WORDS))) begin
      words[merge_address] <= (read_data & ~merge_mask) | (merge_data & merge_mask);
    end
    read_data <= (address < 7'(WORDS)) ? words[address] : 32'd0;
  end

endmodule
