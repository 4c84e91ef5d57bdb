// Formats, widths and shared helpers of the decomposition partition.
package sqrd_pkg;

  // ARCHITECTURE
  localparam int LANES = 2;
  localparam int COLUMNS = 4;
  localparam int ROWS = 4;
  localparam int RECORDS = 3;

  // NUMBER FORMATS
  localparam int IN_BITS = 12;       // estimate entry
  localparam int ENTRY_BITS = 14;    // working column entry, integer
  localparam int NORM_BITS = 26;     // running norm, integer
  localparam int PRODUCT_BITS = 27;  // inner product
  localparam int R_BITS = 16;        // R entry, 2 fraction bits
  localparam int OUT_BITS = 12;      // detector entry
  localparam int MANTISSA_BITS = 16; // reciprocal mantissa, 15 fraction bits
  localparam int EXPONENT_BITS = 4;

  // STORE WORD
  localparam int COLUMN_BITS = 2 * ENTRY_BITS * ROWS;
  localparam int TAG_BITS = 16;
  localparam int WORD_BITS = COLUMN_BITS + TAG_BITS;

  // LANE OPERATIONS
  typedef enum logic [1:0] {
    OP_IDLE      = 2'd0,
    OP_INNER     = 2'd1,
    OP_NORMALIZE = 2'd2,
    OP_UPDATE    = 2'd3
  } lane_op_e;

  typedef struct packed {
    logic signed [ENTRY_BITS-1:0] im;
    logic signed [ENTRY_BITS-1:0] re;
  } entry_t;

  typedef struct packed {
    logic signed [R_BITS-1:0] im;
    logic signed [R_BITS-1:0] re;
  } coefficient_t;

  // Reciprocal square root table point, round(2^17 / sqrt(x)) with x = numerator / 2^(6 - octave).
  function automatic logic [17:0] rsqrt_point(input int numerator, input int octave);
    logic [43:0] square;
    logic [19:0] root;
    logic [19:0] trial;
    square = (44'd1 << (42 - octave)) / 44'(numerator);
    root = '0;
    for (int bit_index = 18; bit_index >= 0; bit_index--) begin
      trial = root | (20'd1 << bit_index);
      if ({24'd0, trial} * {24'd0, trial} <= square) begin
        root = trial;
      end
    end
    return 18'((root + 20'd1) >> 1);
  endfunction

  // Interpolation base and slope of segment index (octave in bit 5).
  function automatic logic [MANTISSA_BITS-1:0] rsqrt_base(input int index);
    logic [17:0] start;
    logic [17:0] middle;
    logic [17:0] finish;
    logic [19:0] bow;
    start = rsqrt_point(64 + 2 * (index % 32), index / 32);
    middle = rsqrt_point(65 + 2 * (index % 32), index / 32);
    finish = rsqrt_point(66 + 2 * (index % 32), index / 32);
    bow = ({2'b0, start} + {2'b0, finish} - {1'b0, middle, 1'b0}) >> 2;
    return MANTISSA_BITS'(({2'b0, start} - bow + 20'd2) >> 2);
  endfunction

  function automatic logic [9:0] rsqrt_slope(input int index);
    logic [17:0] start;
    logic [17:0] finish;
    start = rsqrt_point(64 + 2 * (index % 32), index / 32);
    finish = rsqrt_point(66 + 2 * (index % 32), index / 32);
    return 10'((start - finish + 18'd2) >> 2);
  endfunction

endpackage
