// Gather chain that returns partition results to the detector stream in tone order.
module sqrd_gather (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic [3:0]   column_reset,
  input  logic         detector_reset,

  input  logic [7:0]   engine_valid,
  output logic [7:0]   engine_ready,
  input  logic [206:0] engine_data [8],

  output logic         det_valid,
  input  logic         det_ready,
  output logic [255:0] det_data,

  output logic [3:0]   column_busy
);

  logic         stage_valid [5];
  logic         stage_ready [5];
  logic [206:0] stage_data  [5];

  assign stage_valid[0] = 1'b0;
  assign stage_data[0] = '0;

  // The last stage is the detector port. It also takes the port's own reset
  // synchronizer, so it enters reset early and leaves with its column.
  logic [3:0] stage_reset;

  assign stage_reset[2:0] = column_reset[2:0];
  assign stage_reset[3] = column_reset[3] || detector_reset;

  for (genvar c = 0; c < 4; c++) begin : g_column
    sqrd_gather_stage #(.COLUMN(c), .WIDTH(207)) u_stage (
      .core_clk     (core_clk),
      .scan_en      (scan_en),
      .reset        (stage_reset[c]),
      .west_valid   (stage_valid[c]),
      .west_ready   (stage_ready[c]),
      .west_data    (stage_data[c]),
      .bottom_valid (engine_valid[c]),
      .bottom_ready (engine_ready[c]),
      .bottom_data  (engine_data[c]),
      .top_valid    (engine_valid[c+4]),
      .top_ready    (engine_ready[c+4]),
      .top_data     (engine_data[c+4]),
      .out_valid    (stage_valid[c+1]),
      .out_ready    (stage_ready[c+1]),
      .out_data     (stage_data[c+1]),
      .busy         (column_busy[c])
    );
  end

  // DETECTOR PORT
  // The last column's skid buffer drives the port directly.
  assign det_valid = stage_valid[4];
  assign stage_ready[4] = det_ready;
  assign det_data = {stage_data[4][206:200], 49'd0, stage_data[4][199:0]};

endmodule
