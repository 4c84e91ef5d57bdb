// One column of the gather chain, which merges its two partitions into the stream in tone order.
module sqrd_gather_stage #(
  parameter int COLUMN = 0,
  parameter int WIDTH = 207
) (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic             west_valid,
  output logic             west_ready,
  input  logic [WIDTH-1:0] west_data,
  input  logic             bottom_valid,
  output logic             bottom_ready,
  input  logic [WIDTH-1:0] bottom_data,
  input  logic             top_valid,
  output logic             top_ready,
  input  logic [WIDTH-1:0] top_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  // TURN
  // The turn walks the partitions of this column and every column west of
  // it, in tone order: 0 to COLUMN, then 4 to COLUMN + 4.
  logic [2:0] turn;
  logic [2:0] turn_next;
  logic       from_bottom;
  logic       from_top;
  logic       from_west;

  assign from_bottom = turn == 3'(COLUMN);
  assign from_top = turn == 3'(COLUMN + 4);
  assign from_west = !from_bottom && !from_top;

  always_comb begin
    if (from_bottom) begin
      turn_next = 3'd4;
    end else if (from_top) begin
      turn_next = 3'd0;
    end else begin
      turn_next = turn + 3'd1;
    end
  end

  // SOURCE SELECT
  logic             ready;
  logic             select_valid;
  logic [WIDTH-1:0] select_data;
  logic             take;
  logic             last_beat;

  assign select_valid = from_bottom ? bottom_valid : (from_top ? top_valid : west_valid);
  assign select_data = from_bottom ? bottom_data : (from_top ? top_data : west_data);
  assign take = select_valid && ready;
  assign last_beat = select_data[WIDTH-1:WIDTH-2] == 2'd2;
  assign bottom_ready = ready && from_bottom;
  assign top_ready = ready && from_top;
  assign west_ready = ready && from_west;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      turn <= '0;
    end else if (take && last_beat) begin
      turn <= turn_next;
    end
  end

  // SKID BUFFER
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_free;
  logic             main_load;
  logic             skid_load;

  assign main_free = !out_valid || out_ready;
  assign main_load = main_free && (skid_valid || take);
  assign skid_load = take && !main_free;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid || take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset || main_free) begin
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= main_free || !(skid_valid || take);
    end
  end

  sqrd_data_reg #(.WIDTH(WIDTH)) u_main (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (main_load),
    .d       (skid_valid ? skid_data : select_data),
    .q       (out_data)
  );

  sqrd_data_reg #(.WIDTH(WIDTH)) u_skid (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (skid_load),
    .d       (select_data),
    .q       (skid_data)
  );

  assign busy = out_valid || skid_valid;

endmodule
