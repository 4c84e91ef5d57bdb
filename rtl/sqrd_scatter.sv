// Scatter bus that sends tone t to partition t mod 8 along the spine.
module sqrd_scatter (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [3:0]   column_reset,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [196:0] in_data,

  output logic [7:0]   engine_valid,
  input  logic [7:0]   engine_ready,
  output logic [196:0] column_data [4],

  output logic [3:0]   column_busy
);

  // PARTITION POINTER
  logic [2:0] partition;
  logic       take;

  assign take = in_valid && in_ready;

  // Beat 1 closes a tone, so the pointer moves after it.
  always_ff @(posedge core_clk) begin
    if (column_reset[0]) begin
      partition <= '0;
    end else if (take && !in_data[192]) begin
      partition <= partition + 3'd1;
    end
  end

  // COLUMN STAGES
  logic         stage_valid [5];
  logic         stage_ready [5];
  logic [199:0] stage_data  [5];

  assign stage_valid[0] = in_valid;
  assign in_ready = stage_ready[0];
  assign stage_data[0] = {partition, in_data};
  assign stage_ready[4] = 1'b0;

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [199:0] main_data;

    sqrd_scatter_stage #(.COLUMN(c), .WIDTH(200)) u_stage (
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .reset        (column_reset[c]),
      .in_valid     (stage_valid[c]),
      .in_ready     (stage_ready[c]),
      .in_data      (stage_data[c]),
      .bottom_valid (engine_valid[c]),
      .bottom_ready (engine_ready[c]),
      .top_valid    (engine_valid[c+4]),
      .top_ready    (engine_ready[c+4]),
      .east_valid   (stage_valid[c+1]),
      .east_ready   (stage_ready[c+1]),
      .out_data     (main_data),
      .busy         (column_busy[c])
    );

    assign stage_data[c+1] = main_data;
    assign column_data[c] = main_data[196:0];
  end

endmodule
