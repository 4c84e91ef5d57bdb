// Reset synchronizers, FIFO flush handshake and reset pipeline to the partitions.
module sqrd_reset #(
  parameter int FLUSH_CYCLES = 9
) (
  input  logic       core_clk,
  input  logic       est_clk,
  input  logic       core_rst_n,
  input  logic       est_rst_n,

  output logic       write_flush,
  output logic       write_halt,

  output logic       core_reset,
  output logic       parser_resync,
  output logic       read_flush,
  output logic       read_halt,
  output logic [3:0] column_reset,
  output logic       detector_reset,
  output logic [7:0] engine_rst_n
);

  // SYNCHRONIZERS
  logic est_rst_n_sync;
  logic est_reset;
  logic core_rst_n_sync;
  logic est_rst_n_at_core;

  sqrd_sync #(.WIDTH(1), .STAGES(2)) u_est_rst_sync (
    .clk (est_clk),
    .d   (est_rst_n),
    .q   (est_rst_n_sync)
  );

  sqrd_sync #(.WIDTH(1), .STAGES(2)) u_core_rst_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  // The estimator reset crosses from its synchronizer flop, so the core side
  // sees every pulse that the estimator side saw.
  sqrd_sync #(.WIDTH(1), .STAGES(2)) u_est_rst_to_core (
    .clk (core_clk),
    .d   (est_rst_n_sync),
    .q   (est_rst_n_at_core)
  );

  // A second core reset synchronizer sits at the detector port in the east
  // strip, so det_valid falls without waiting for the reset pipeline.
  logic core_rst_n_at_port;

  sqrd_sync #(.WIDTH(1), .STAGES(2)) u_core_rst_port_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_at_port)
  );

  assign detector_reset = !core_rst_n_at_port;
  assign est_reset = !est_rst_n_sync;
  assign core_reset = !core_rst_n_sync;
  assign parser_resync = !est_rst_n_at_core;

  // FLUSH, CORE SIDE
  logic       flush_request;
  logic       flush_active;
  logic [3:0] flush_timer;
  logic       flush_done;

  assign flush_request = core_reset || parser_resync;
  assign flush_done = flush_timer == 4'(FLUSH_CYCLES);

  // The flush stays on for FLUSH_CYCLES + 1 cycles after it rises and after
  // the core reset ends, long enough for the write side to see it and for its
  // zeroed pointer to come back. Clearing the timer in the core reset also
  // gives it a known value at power-up.
  always_ff @(posedge core_clk) begin
    if (core_reset || !flush_active) begin
      flush_timer <= '0;
    end else if (!flush_done) begin
      flush_timer <= flush_timer + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush_request) begin
      flush_active <= 1'b1;
    end else if (flush_done) begin
      flush_active <= 1'b0;
    end
  end

  assign read_flush = flush_active;
  assign read_halt = flush_active || flush_request;

  // FLUSH, ESTIMATOR SIDE
  logic flush_at_est;
  logic core_rst_n_at_est;
  logic est_waiting;

  sqrd_sync #(.WIDTH(1), .STAGES(2)) u_flush_to_est (
    .clk (est_clk),
    .d   (flush_active),
    .q   (flush_at_est)
  );

  // The core reset pin is also synchronized straight into est_clk, so the
  // write side stops about three core cycles before the flush could stop it.
  sqrd_sync #(.WIDTH(1), .STAGES(2)) u_core_rst_to_est (
    .clk (est_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_at_est)
  );

  // After either reset the write side waits until it has seen the flush
  // that the reset starts on the core side, and never resumes on its own.
  always_ff @(posedge est_clk) begin
    if (est_reset || !core_rst_n_at_est) begin
      est_waiting <= 1'b1;
    end else if (flush_at_est) begin
      est_waiting <= 1'b0;
    end
  end

  assign write_flush = flush_at_est;
  assign write_halt = est_reset || !core_rst_n_at_est || est_waiting || flush_at_est;

  // RESET PIPELINE
  always_ff @(posedge core_clk) begin
    column_reset[0] <= core_reset;
    column_reset[1] <= column_reset[0];
    column_reset[2] <= column_reset[1];
    column_reset[3] <= column_reset[2];
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      engine_rst_n[k] <= !column_reset[k % 4];
    end
  end

endmodule
