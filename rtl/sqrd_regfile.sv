// Working columns of the two tones in flight and the last-column register.
module sqrd_regfile
  import sqrd_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // column load from the store
  input  logic                   load_valid,
  input  logic                   load_context,
  input  logic [1:0]             load_column,
  input  logic [COLUMN_BITS-1:0] load_data,

  // lane results, rows 2*half and 2*half+1
  input  logic                   write_valid,
  input  logic                   write_last,
  input  logic                   write_context,
  input  logic [1:0]             write_column,
  input  logic                   write_half,
  input  entry_t                 write_entry [LANES],

  // lane operands
  input  logic                   read_last,
  input  logic                   read_context,
  input  logic [1:0]             read_pivot,
  input  logic [1:0]             read_column,
  input  logic                   read_half,
  output entry_t                 pivot_entry [LANES],
  output entry_t                 column_entry [LANES],

  // write-back of a finished q column
  input  logic                   store_last,
  input  logic                   store_context,
  input  logic [1:0]             store_column,
  output logic [COLUMN_BITS-1:0] store_data
);

  entry_t working [2][COLUMNS][ROWS];
  entry_t last [ROWS];

  // REGISTER FILE
  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic   loading;
        logic   writing;
        logic   gated_clk;
        entry_t stored [LANES];

        assign loading = load_valid && load_context == context_index && load_column == column;
        assign writing = write_valid && !write_last && write_context == context_index
                         && write_column == column && write_half == half;

        sqrd_clock_gate u_gate (
          .clk       (clk),
          .enable    (loading || writing),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          for (int lane = 0; lane < LANES; lane++) begin
            if (loading) begin
              stored[lane] <= load_data[2*ENTRY_BITS*(2*half+lane) +: 2*ENTRY_BITS];
            end else begin
              stored[lane] <= write_entry[lane];
            end
          end
        end

        for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
          assign working[context_index][column][2*half+lane] = stored[lane];
        end
      end
    end
  end

  // LAST COLUMN
  for (genvar half = 0; half < 2; half++) begin : g_last
    logic   gated_clk;
    entry_t stored [LANES];

    sqrd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_last && write_half == half),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        stored[lane] <= write_entry[lane];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign last[2*half+lane] = stored[lane];
    end
  end

  // OPERANDS
  // Rows are picked by constant indexes, so the reads stay defined for the equivalence check.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_last) begin
        pivot_entry[lane] = read_half ? last[2+lane] : last[lane];
      end else if (read_half) begin
        pivot_entry[lane] = working[read_context][read_pivot][2+lane];
      end else begin
        pivot_entry[lane] = working[read_context][read_pivot][lane];
      end
      if (read_half) begin
        column_entry[lane] = working[read_context][read_column][2+lane];
      end else begin
        column_entry[lane] = working[read_context][read_column][lane];
      end
    end
  end

  // WRITE-BACK
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (store_last) begin
        store_data[2*ENTRY_BITS*row +: 2*ENTRY_BITS] = last[row];
      end else begin
        store_data[2*ENTRY_BITS*row +: 2*ENTRY_BITS] = working[store_context][store_column][row];
      end
    end
  end

endmodule
