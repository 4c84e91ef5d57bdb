// Takes estimate beats, writes tagged column words and computes the starting norms.
module sqrd_ingress
  import sqrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [196:0]         in_data,

  // store writes
  output logic                 store_request,
  output logic                 store_bank,
  output logic [7:0]           store_address,
  output logic [WORD_BITS-1:0] store_data,
  input  logic                 store_grant,

  // tones waiting to start, one per bank
  output logic                 pending_valid [2],
  output logic [NORM_BITS-1:0] pending_norm [2][COLUMNS],
  input  logic                 pending_take,
  input  logic                 pending_bank,

  output logic                 holding
);

  // INPUT REGISTER
  // Every beat passes this register so that in_ready can be a flop. Ready is low for one cycle after
  // each beat taken, which still gives a beat every second cycle.
  logic         input_valid;
  logic [196:0] input_beat;
  logic         accept;
  logic         input_next;

  // BEAT REGISTER
  logic         beat_valid;
  logic [191:0] beat_columns;
  logic         beat_first;
  logic [3:0]   beat_tag;      // scale, block end, block start
  logic [6:0]   slot;
  logic         column_half;
  logic         waiting;
  logic         writing;
  logic         beat_done;
  logic         beat_free;

  assign accept = in_valid && in_ready;
  assign input_next = rst_n && (accept || (input_valid && !beat_free));

  always_ff @(posedge clk) begin
    input_valid <= input_next;
    in_ready <= port_rst_n && !input_next;
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      input_beat <= in_data;
    end
  end

  // A first beat waits until the tone before it in the same bank has started, because its norms
  // go to that bank's waiting register.
  assign waiting = beat_first && pending_valid[slot[0]];
  assign writing = beat_valid && store_grant;
  assign beat_done = writing && column_half;
  assign beat_free = !beat_valid || beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      column_half <= 1'b0;
      slot <= '0;
    end else begin
      if (beat_free) begin
        beat_valid <= input_valid;
      end
      if (writing) begin
        column_half <= !column_half;
      end
      if (beat_done && !beat_first) begin
        slot <= slot + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_free && input_valid) begin
      beat_columns <= input_beat[191:0];
      beat_first <= input_beat[192];
      beat_tag <= input_beat[196:193];
    end
  end

  assign holding = input_valid || beat_valid;

  // STORE WRITES
  logic [1:0]          column_index;
  logic [95:0]         column_data;
  logic [TAG_BITS-1:0] tag;

  assign column_index = {!beat_first, column_half};
  assign column_data = beat_columns[96*column_half +: 96];
  assign tag = {9'd0, beat_tag[1], beat_tag[0], beat_tag[3:2], 1'b0, column_index};

  assign store_request = beat_valid && !waiting;
  assign store_bank = slot[0];
  assign store_address = {slot[6:1], column_index};

  always_comb begin
    store_data = '0;
    for (int row = 0; row < ROWS; row++) begin
      store_data[2*ENTRY_BITS*row +: ENTRY_BITS] =
        ENTRY_BITS'($signed(column_data[2*IN_BITS*row +: IN_BITS]));
      store_data[2*ENTRY_BITS*row+ENTRY_BITS +: ENTRY_BITS] =
        ENTRY_BITS'($signed(column_data[2*IN_BITS*row+IN_BITS +: IN_BITS]));
    end
    store_data[COLUMN_BITS +: TAG_BITS] = tag;
  end

  // STARTING NORMS
  logic [22:0]          square [2*ROWS];
  logic                 square_valid;
  logic                 square_bank;
  logic [1:0]           square_column;
  logic                 square_last;
  logic [NORM_BITS-1:0] norm_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= writing;
    end
  end

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2 * ROWS; part++) begin
      square[part] <= 23'($signed(column_data[IN_BITS*part +: IN_BITS]) * $signed(column_data[IN_BITS*part +: IN_BITS]));
    end
    square_bank <= slot[0];
    square_column <= column_index;
    square_last <= beat_done && !beat_first;
  end

  always_comb begin
    norm_sum = '0;
    for (int part = 0; part < 2 * ROWS; part++) begin
      norm_sum = norm_sum + NORM_BITS'(square[part]);
    end
  end

  // PENDING TONES
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (!rst_n) begin
        pending_valid[bank] <= 1'b0;
      end else if (square_valid && square_last && square_bank == bank[0]) begin
        pending_valid[bank] <= 1'b1;
      end else if (pending_take && pending_bank == bank[0]) begin
        pending_valid[bank] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      pending_norm[square_bank][square_column] <= norm_sum;
    end
  end

endmodule
