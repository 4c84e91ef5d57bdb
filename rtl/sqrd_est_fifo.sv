// Flop-based asynchronous FIFO that carries estimate beats from est_clk into core_clk.
module sqrd_est_fifo #(
  parameter int WIDTH = 198,
  parameter int DEPTH = 8          // power of two, for the Gray pointers
) (
  input  logic             est_clk,
  input  logic             core_clk,
  input  logic             scan_en,

  input  logic             write_flush,
  input  logic             write_halt,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_flush,
  input  logic             read_halt,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             head_take
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDR_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(pointer_t value);
    pointer_t result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0] entry [DEPTH];
  pointer_t         read_pointer_gray;

  // WRITE SIDE
  pointer_t write_pointer;
  pointer_t write_pointer_next;
  pointer_t write_pointer_gray;
  pointer_t read_pointer_gray_at_est;
  pointer_t read_pointer_at_est;
  pointer_t write_count;
  logic     write;

  assign write = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 1'b1;
  assign read_pointer_at_est = gray_to_binary(read_pointer_gray_at_est);
  assign write_count = write_pointer - read_pointer_at_est;

  always_ff @(posedge est_clk) begin
    if (write_flush) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= binary_to_gray(write_pointer_next);
    end
  end

  // Ready is a flop, so it looks one write ahead.
  always_ff @(posedge est_clk) begin
    if (write_halt) begin
      write_ready <= 1'b0;
    end else if (write) begin
      write_ready <= write_count < POINTER_BITS'(DEPTH - 1);
    end else begin
      write_ready <= write_count < POINTER_BITS'(DEPTH);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    sqrd_data_reg #(.WIDTH(WIDTH)) u_entry (
      .clk     (est_clk),
      .scan_en (scan_en),
      .load    (write && write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(i)),
      .d       (write_data),
      .q       (entry[i])
    );
  end

  sqrd_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_read_pointer_sync (
    .clk (est_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_gray_at_est)
  );

  // READ SIDE
  pointer_t read_pointer;
  pointer_t read_pointer_next;
  pointer_t write_pointer_gray_at_core;
  logic     fifo_has_data;
  logic     head_load;

  sqrd_sync #(.WIDTH(POINTER_BITS), .STAGES(2)) u_write_pointer_sync (
    .clk (core_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_gray_at_core)
  );

  // An entry is read only once the synchronized write pointer shows it.
  assign fifo_has_data = write_pointer_gray_at_core != read_pointer_gray;
  assign head_load = !read_halt && fifo_has_data && (!head_valid || head_take);
  assign read_pointer_next = read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (read_flush) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (head_load) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= binary_to_gray(read_pointer_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_halt) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  sqrd_data_reg #(.WIDTH(WIDTH)) u_head (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (head_load),
    .d       (entry[read_pointer[ADDR_BITS-1:0]]),
    .q       (head_data)
  );

endmodule
