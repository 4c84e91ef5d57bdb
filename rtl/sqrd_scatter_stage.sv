// One column of the scatter bus, with a skid buffer so that its ready is a flop.
module sqrd_scatter_stage #(
  parameter int COLUMN = 0,
  parameter int WIDTH = 200
) (
  input  logic             core_clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             bottom_valid,
  input  logic             bottom_ready,
  output logic             top_valid,
  input  logic             top_ready,
  output logic             east_valid,
  input  logic             east_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  // The partition index rides in the top three bits of a beat.
  function automatic logic [2:0] destination(logic [2:0] partition);
    logic [2:0] result;
    result[0] = partition == 3'(COLUMN);
    result[1] = partition == 3'(COLUMN + 4);
    result[2] = !result[0] && !result[1];
    return result;
  endfunction

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             drain;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic [WIDTH-1:0] main_next;
  logic [2:0]       main_destination;

  assign main_valid = bottom_valid || top_valid || east_valid;
  assign take = in_valid && in_ready;
  assign drain = (bottom_valid && bottom_ready) || (top_valid && top_ready) || (east_valid && east_ready);
  assign main_free = !main_valid || drain;
  assign main_load = main_free && (skid_valid || take);
  assign skid_load = take && !main_free;
  assign main_next = skid_valid ? skid_data : in_data;
  assign main_destination = destination(main_next[WIDTH-1:WIDTH-3]);

  always_ff @(posedge core_clk) begin
    if (reset) begin
      bottom_valid <= 1'b0;
      top_valid <= 1'b0;
      east_valid <= 1'b0;
    end else if (main_load) begin
      bottom_valid <= main_destination[0];
      top_valid <= main_destination[1];
      east_valid <= main_destination[2];
    end else if (drain) begin
      bottom_valid <= 1'b0;
      top_valid <= 1'b0;
      east_valid <= 1'b0;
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
      in_ready <= 1'b0;
    end else begin
      in_ready <= main_free || !(skid_valid || take);
    end
  end

  sqrd_data_reg #(.WIDTH(WIDTH)) u_main (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (main_load),
    .d       (main_next),
    .q       (out_data)
  );

  sqrd_data_reg #(.WIDTH(WIDTH)) u_skid (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (skid_load),
    .d       (in_data),
    .q       (skid_data)
  );

  assign busy = main_valid || skid_valid;

endmodule
