// Top level of the sorted QR preprocessor, with eight partitions on a spine.
module sqrd_top (
  input  logic         core_clk,
  input  logic         est_clk,
  input  logic         core_rst_n,
  input  logic         est_rst_n,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic [255:0] est_data,

  output logic         det_valid,
  input  logic         det_ready,
  output logic [255:0] det_data,

  output logic         sts_orphan_beat,
  output logic         sts_bad_packet,
  output logic         sts_block_error,
  output logic         sts_resync,
  output logic         sts_norm_clamp,
  output logic         sts_rsqrt_sat,
  output logic         sts_norm_tie,
  output logic         sts_busy,

  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // RESETS
  logic       write_flush;
  logic       write_halt;
  logic       core_reset;
  logic       parser_resync;
  logic       read_flush;
  logic       read_halt;
  logic [3:0] column_reset;
  logic       detector_reset;
  logic [7:0] engine_rst_n;

  sqrd_reset u_reset (
    .core_clk       (core_clk),
    .est_clk        (est_clk),
    .core_rst_n     (core_rst_n),
    .est_rst_n      (est_rst_n),
    .write_flush    (write_flush),
    .write_halt     (write_halt),
    .core_reset     (core_reset),
    .parser_resync  (parser_resync),
    .read_flush     (read_flush),
    .read_halt      (read_halt),
    .column_reset   (column_reset),
    .detector_reset (detector_reset),
    .engine_rst_n   (engine_rst_n)
  );

  // STREAM CROSSING
  logic         head_valid;
  logic [197:0] head_data;
  logic         head_take;

  sqrd_est_fifo #(.WIDTH(198), .DEPTH(8)) u_est_fifo (
    .est_clk     (est_clk),
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .write_flush (write_flush),
    .write_halt  (write_halt),
    .write_valid (est_valid),
    .write_ready (est_ready),
    .write_data  ({est_data[255:250], est_data[191:0]}),
    .read_flush  (read_flush),
    .read_halt   (read_halt),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take)
  );

  // PARSER
  logic         parsed_valid;
  logic         parsed_ready;
  logic [196:0] parsed_data;
  logic         parser_orphan_beat;
  logic         parser_bad_packet;
  logic         parser_block_error;
  logic         parser_resync_state;
  logic         parser_busy;

  sqrd_parser u_parser (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .resync_request (parser_resync),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_take      (head_take),
    .out_valid      (parsed_valid),
    .out_ready      (parsed_ready),
    .out_data       (parsed_data),
    .orphan_beat    (parser_orphan_beat),
    .bad_packet     (parser_bad_packet),
    .block_error    (parser_block_error),
    .resync         (parser_resync_state),
    .busy           (parser_busy)
  );

  // SCATTER
  logic [7:0]   engine_in_valid;
  logic [7:0]   engine_in_ready;
  logic [196:0] column_in_data [4];
  logic [3:0]   scatter_busy;

  sqrd_scatter u_scatter (
    .core_clk     (core_clk),
    .scan_en      (scan_en),
    .column_reset (column_reset),
    .in_valid     (parsed_valid),
    .in_ready     (parsed_ready),
    .in_data      (parsed_data),
    .engine_valid (engine_in_valid),
    .engine_ready (engine_in_ready),
    .column_data  (column_in_data),
    .column_busy  (scatter_busy)
  );

  // PARTITIONS
  logic [7:0]   engine_out_valid;
  logic [7:0]   engine_out_ready;
  logic [206:0] engine_out_data [8];
  logic [7:0]   engine_norm_clamp;
  logic [7:0]   engine_rsqrt_sat;
  logic [7:0]   engine_norm_tie;
  logic [7:0]   engine_busy;
  logic [3:0]   engine_scan [9];

  assign engine_scan[0] = scan_in[3:0];

  sqrd_engine u_engine0 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[0]),
    .in_valid       (engine_in_valid[0]),
    .in_ready       (engine_in_ready[0]),
    .in_data        (column_in_data[0]),
    .out_valid      (engine_out_valid[0]),
    .out_ready      (engine_out_ready[0]),
    .out_data       (engine_out_data[0]),
    .sts_norm_clamp (engine_norm_clamp[0]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[0]),
    .sts_norm_tie   (engine_norm_tie[0]),
    .sts_busy       (engine_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[0]),
    .scan_out       (engine_scan[1])
  );

  sqrd_engine u_engine1 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[1]),
    .in_valid       (engine_in_valid[1]),
    .in_ready       (engine_in_ready[1]),
    .in_data        (column_in_data[1]),
    .out_valid      (engine_out_valid[1]),
    .out_ready      (engine_out_ready[1]),
    .out_data       (engine_out_data[1]),
    .sts_norm_clamp (engine_norm_clamp[1]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[1]),
    .sts_norm_tie   (engine_norm_tie[1]),
    .sts_busy       (engine_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[1]),
    .scan_out       (engine_scan[2])
  );

  sqrd_engine u_engine2 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[2]),
    .in_valid       (engine_in_valid[2]),
    .in_ready       (engine_in_ready[2]),
    .in_data        (column_in_data[2]),
    .out_valid      (engine_out_valid[2]),
    .out_ready      (engine_out_ready[2]),
    .out_data       (engine_out_data[2]),
    .sts_norm_clamp (engine_norm_clamp[2]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[2]),
    .sts_norm_tie   (engine_norm_tie[2]),
    .sts_busy       (engine_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[2]),
    .scan_out       (engine_scan[3])
  );

  sqrd_engine u_engine3 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[3]),
    .in_valid       (engine_in_valid[3]),
    .in_ready       (engine_in_ready[3]),
    .in_data        (column_in_data[3]),
    .out_valid      (engine_out_valid[3]),
    .out_ready      (engine_out_ready[3]),
    .out_data       (engine_out_data[3]),
    .sts_norm_clamp (engine_norm_clamp[3]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[3]),
    .sts_norm_tie   (engine_norm_tie[3]),
    .sts_busy       (engine_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[3]),
    .scan_out       (engine_scan[4])
  );

  sqrd_engine u_engine4 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[4]),
    .in_valid       (engine_in_valid[4]),
    .in_ready       (engine_in_ready[4]),
    .in_data        (column_in_data[0]),
    .out_valid      (engine_out_valid[4]),
    .out_ready      (engine_out_ready[4]),
    .out_data       (engine_out_data[4]),
    .sts_norm_clamp (engine_norm_clamp[4]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[4]),
    .sts_norm_tie   (engine_norm_tie[4]),
    .sts_busy       (engine_busy[4]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[4]),
    .scan_out       (engine_scan[5])
  );

  sqrd_engine u_engine5 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[5]),
    .in_valid       (engine_in_valid[5]),
    .in_ready       (engine_in_ready[5]),
    .in_data        (column_in_data[1]),
    .out_valid      (engine_out_valid[5]),
    .out_ready      (engine_out_ready[5]),
    .out_data       (engine_out_data[5]),
    .sts_norm_clamp (engine_norm_clamp[5]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[5]),
    .sts_norm_tie   (engine_norm_tie[5]),
    .sts_busy       (engine_busy[5]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[5]),
    .scan_out       (engine_scan[6])
  );

  sqrd_engine u_engine6 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[6]),
    .in_valid       (engine_in_valid[6]),
    .in_ready       (engine_in_ready[6]),
    .in_data        (column_in_data[2]),
    .out_valid      (engine_out_valid[6]),
    .out_ready      (engine_out_ready[6]),
    .out_data       (engine_out_data[6]),
    .sts_norm_clamp (engine_norm_clamp[6]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[6]),
    .sts_norm_tie   (engine_norm_tie[6]),
    .sts_busy       (engine_busy[6]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[6]),
    .scan_out       (engine_scan[7])
  );

  sqrd_engine u_engine7 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[7]),
    .in_valid       (engine_in_valid[7]),
    .in_ready       (engine_in_ready[7]),
    .in_data        (column_in_data[3]),
    .out_valid      (engine_out_valid[7]),
    .out_ready      (engine_out_ready[7]),
    .out_data       (engine_out_data[7]),
    .sts_norm_clamp (engine_norm_clamp[7]),
    .sts_rsqrt_sat  (engine_rsqrt_sat[7]),
    .sts_norm_tie   (engine_norm_tie[7]),
    .sts_busy       (engine_busy[7]),
    .scan_en        (scan_en),
    .scan_in        (engine_scan[7]),
    .scan_out       (engine_scan[8])
  );

  // GATHER
  logic [3:0] gather_busy;

  sqrd_gather u_gather (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .column_reset   (column_reset),
    .detector_reset (detector_reset),
    .engine_valid   (engine_out_valid),
    .engine_ready   (engine_out_ready),
    .engine_data    (engine_out_data),
    .det_valid      (det_valid),
    .det_ready      (det_ready),
    .det_data       (det_data),
    .column_busy    (gather_busy)
  );

  // STATUS
  sqrd_status u_status (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .column_reset       (column_reset),
    .parser_orphan_beat (parser_orphan_beat),
    .parser_bad_packet  (parser_bad_packet),
    .parser_block_error (parser_block_error),
    .parser_resync      (parser_resync_state),
    .parser_busy        (parser_busy),
    .scatter_busy       (scatter_busy),
    .gather_busy        (gather_busy),
    .engine_norm_clamp  (engine_norm_clamp),
    .engine_rsqrt_sat   (engine_rsqrt_sat),
    .engine_norm_tie    (engine_norm_tie),
    .engine_busy        (engine_busy),
    .sts_orphan_beat    (sts_orphan_beat),
    .sts_bad_packet     (sts_bad_packet),
    .sts_block_error    (sts_block_error),
    .sts_resync         (sts_resync),
    .sts_norm_clamp     (sts_norm_clamp),
    .sts_rsqrt_sat      (sts_rsqrt_sat),
    .sts_norm_tie       (sts_norm_tie),
    .sts_busy           (sts_busy)
  );

  // SCAN
  // Chains 4 and 5 are stitched through the top's own flops after placement.
  assign scan_out[3:0] = engine_scan[8];
  assign scan_out[5:4] = 2'b00;

endmodule
