// Holds R and the order of finished tones, reads Q back and sends three beats a tone.
module sqrd_egress
  import sqrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,

  // record life
  input  logic                 start_valid,
  input  logic [1:0]           start_record,
  input  logic [6:0]           start_slot,
  input  logic                 done_valid,
  input  logic [1:0]           done_record,
  output logic [RECORDS-1:0]   record_busy,

  // results of the selector, reciprocal and norm updater
  input  logic                 select_valid,
  input  logic [1:0]           select_record,
  input  logic [1:0]           select_step,
  input  logic [1:0]           select_pivot,
  input  logic [1:0]           select_others [3],
  input  logic                 select_tie,
  input  logic                 rsqrt_valid,
  input  logic [1:0]           rsqrt_record,
  input  logic                 rsqrt_saturated,
  input  logic                 r_valid,
  input  logic                 r_diagonal,
  input  logic [1:0]           r_record,
  input  logic [1:0]           r_step,
  input  logic [1:0]           r_slot,
  input  coefficient_t         r_value,
  input  logic                 clamp_valid,
  input  logic [1:0]           clamp_record,

  // store reads
  output logic                 store_request,
  output logic                 store_bank,
  output logic [7:0]           store_address,
  input  logic                 store_grant,
  input  logic [WORD_BITS-1:0] store_data [2],

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [206:0]         out_data
);

  // RECORDS
  logic signed [R_BITS-1:0] diagonal [RECORDS][COLUMNS];
  coefficient_t             upper [RECORDS][3][3];
  logic [1:0]               order [RECORDS][COLUMNS];
  logic [1:0]               others [RECORDS][3][3];
  logic [2:0]               flags [RECORDS];       // clamp, saturated, tie
  logic [6:0]               slot [RECORDS];
  logic [RECORDS-1:0]       done;

  for (genvar record = 0; record < RECORDS; record++) begin : g_record
    logic                     starting;
    logic                     selecting;
    logic                     saturating;
    logic                     scaling;
    logic                     clamping;
    logic                     gated_clk;
    logic signed [R_BITS-1:0] held_diagonal [COLUMNS];
    coefficient_t             held_upper [3][3];
    logic [1:0]               held_order [COLUMNS];
    logic [1:0]               held_others [3][3];
    logic [2:0]               held_flags;
    logic [6:0]               held_slot;

    assign starting = start_valid && start_record == record;
    assign selecting = select_valid && select_record == record;
    assign saturating = rsqrt_valid && rsqrt_record == record;
    assign scaling = r_valid && r_record == record;
    assign clamping = clamp_valid && clamp_record == record;

    sqrd_clock_gate u_gate (
      .clk       (clk),
      .enable    (starting || selecting || saturating || scaling || clamping),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (starting) begin
        held_slot <= start_slot;
        held_flags <= '0;
      end else begin
        if (selecting && select_tie) begin
          held_flags[0] <= 1'b1;
        end
        if (saturating && rsqrt_saturated) begin
          held_flags[1] <= 1'b1;
        end
        if (clamping) begin
          held_flags[2] <= 1'b1;
        end
      end
      if (selecting) begin
        held_order[select_step] <= select_pivot;
        if (select_step != 2'd3) begin
          held_others[select_step] <= select_others;
        end
      end
      if (scaling && r_diagonal) begin
        held_diagonal[r_step] <= r_value.re;
      end
      if (scaling && !r_diagonal && r_step != 2'd3 && r_slot != 2'd3) begin
        held_upper[r_step][r_slot] <= r_value;
      end
    end

    assign diagonal[record] = held_diagonal;
    assign upper[record] = held_upper;
    assign order[record] = held_order;
    assign others[record] = held_others;
    assign flags[record] = held_flags;
    assign slot[record] = held_slot;
  end

  // The busy and done bits stay on the free-running clock because the record's gate is off when egress frees it.
  logic [1:0] current;
  logic       release_record;
  logic       forming_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_busy <= '0;
      done <= '0;
    end else begin
      for (int record = 0; record < RECORDS; record++) begin
        if (start_valid && start_record == record[1:0]) begin
          record_busy[record] <= 1'b1;
        end else if (release_record && current == record[1:0]) begin
          record_busy[record] <= 1'b0;
        end
        if (done_valid && done_record == record[1:0]) begin
          done[record] <= 1'b1;
        end else if (release_record && current == record[1:0]) begin
          done[record] <= 1'b0;
        end
      end
    end
  end

  // CURRENT RECORD
  // Record 3 does not exist. Its reads take record 2, which keeps every read defined.
  logic signed [R_BITS-1:0] current_diagonal [COLUMNS];
  coefficient_t             current_upper [3][3];
  logic [1:0]               current_order [COLUMNS];
  logic [1:0]               current_others [3][3];
  logic [2:0]               current_flags;
  logic [6:0]               current_slot;
  logic                     current_done;

  always_comb begin
    if (current[1]) begin
      current_diagonal = diagonal[2];
      current_upper = upper[2];
      current_order = order[2];
      current_others = others[2];
      current_flags = flags[2];
      current_slot = slot[2];
      current_done = done[2];
    end else begin
      current_diagonal = diagonal[current[0]];
      current_upper = upper[current[0]];
      current_order = order[current[0]];
      current_others = others[current[0]];
      current_flags = flags[current[0]];
      current_slot = slot[current[0]];
      current_done = done[current[0]];
    end
  end

  // OUTPUT REGISTER AND QUEUE
  // out_valid and out_data are flops. Two queue entries behind them make room for a whole tone,
  // so a record is freed without waiting for the detector stream.
  localparam int DEPTH = 3;

  logic [206:0] queue [2];
  logic [1:0]   count;         // beats held, output register included
  logic [1:0]   count_next;
  logic         push;
  logic         read_push;
  logic [206:0] push_data;
  logic         pop;
  logic         take;
  logic         push_if_taken;
  logic         push_if_held;

  assign pop = out_valid && out_ready;
  assign take = !out_valid || out_ready;
  assign count_next = rst_n ? count + 2'(push) - 2'(pop) : 2'd0;

  always_ff @(posedge clk) begin
    count <= count_next;
    out_valid <= port_rst_n && count_next != 2'd0;
  end

  // Every register gets its next value for both outcomes of out_ready, which then drives only
  // the last select. A beat that leaves always makes room for beat 2.
  assign push_if_taken = read_push || forming_r;
  assign push_if_held = read_push || (forming_r && count != 2'(DEPTH));

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= count[1] ? queue[0] : push_data;
      queue[0] <= count == 2'd2 && push_if_taken ? push_data : queue[1];
      queue[1] <= push_data;
    end else begin
      if (count == 2'd1 && push_if_held) begin
        queue[0] <= push_data;
      end
      if (count == 2'd2 && push_if_held) begin
        queue[1] <= push_data;
      end
    end
  end

  // READ SEQUENCE
  logic [1:0]              word;
  logic                    reading;
  logic                    read_arrives;
  logic [1:0]              arriving_word;
  logic                    arriving_bank;
  logic                    beat_two;
  logic [COLUMN_BITS-1:0]  held_word;
  logic [3:0]              header_tag;   // block end, block start, scale
  logic [WORD_BITS-1:0]    arriving;
  logic                    buffer_room;
  logic                    room_next;

  assign buffer_room = count != 2'(DEPTH) || pop;
  assign room_next = 3'(count) + 3'(push) < 3'(DEPTH);
  assign reading = current_done && !beat_two;
  assign store_request = reading && (!word[0] || room_next);
  assign store_bank = current_slot[0];
  assign store_address = {current_slot[6:1], word};
  assign arriving = store_data[arriving_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= '0;
      current <= '0;
      beat_two <= 1'b0;
      read_arrives <= 1'b0;
    end else begin
      read_arrives <= store_request && store_grant;
      if (store_request && store_grant) begin
        word <= word + 2'd1;
        if (word == 2'd3) begin
          beat_two <= 1'b1;
        end
      end
      if (release_record) begin
        beat_two <= 1'b0;
        current <= current == 2'd2 ? 2'd0 : current + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_request && store_grant) begin
      arriving_word <= word;
      arriving_bank <= store_bank;
    end
    if (read_arrives && !arriving_word[0]) begin
      held_word <= arriving[COLUMN_BITS-1:0];
    end
    if (read_arrives && arriving_word == 2'd0) begin
      header_tag <= arriving[COLUMN_BITS+3 +: 4];
    end
  end

  // BEAT ASSEMBLY
  function automatic logic [OUT_BITS-1:0] round_q(input logic [ENTRY_BITS-1:0] value);
    logic signed [ENTRY_BITS:0] rounded;
    rounded = ($signed({value[ENTRY_BITS-1], value}) + 15'sd2) >>> 2;
    if (rounded > 15'sd2047) begin
      return 12'h7ff;
    end
    return rounded[OUT_BITS-1:0];
  endfunction

  function automatic logic [95:0] q_column(input logic [COLUMN_BITS-1:0] column);
    logic [95:0] packed_column;
    for (int row = 0; row < ROWS; row++) begin
      packed_column[24*row +: 12] = round_q(column[28*row +: 14]);
      packed_column[24*row+12 +: 12] = round_q(column[28*row+14 +: 14]);
    end
    return packed_column;
  endfunction

  function automatic logic [OUT_BITS-1:0] round_r(input logic signed [R_BITS-1:0] value,
                                                  input logic [1:0] scale);
    logic signed [R_BITS+1:0] rounded;
    rounded = (18'(value) + (18'sd2 <<< scale)) >>> (3'(scale) + 3'd2);
    if (rounded > 18'sd2047) begin
      return 12'h7ff;
    end
    if (rounded < -18'sd2048) begin
      return 12'h800;
    end
    return rounded[OUT_BITS-1:0];
  endfunction

  logic [1:0]   scale;
  logic [199:0] r_payload;
  coefficient_t entry;
  logic [7:0]   offset;
  logic [6:0]   header;
  logic [1:0]   beat_number;

  assign scale = header_tag[1:0];

  always_comb begin
    r_payload = '0;
    for (int step = 0; step < COLUMNS; step++) begin
      r_payload[12*step +: 12] = round_r(current_diagonal[step], scale);
      r_payload[192 + 2*step +: 2] = current_order[step];
    end
    for (int row = 0; row < 3; row++) begin
      for (int column = row + 1; column < COLUMNS; column++) begin
        entry = current_upper[row][0];
        for (int position = 1; position < 3 - row; position++) begin
          if (current_others[row][position] == current_order[column]) begin
            entry = current_upper[row][position];
          end
        end
        offset = 8'(48 + 24 * (row == 0 ? column - 1 : row == 1 ? column + 1 : 5));
        r_payload[offset +: 12] = round_r(entry.re, scale);
        r_payload[offset + 12 +: 12] = round_r(entry.im, scale);
      end
    end
  end

  // The beat is chosen by state alone, so out_ready stays off the beat data.
  assign forming_r = beat_two && !read_arrives;
  assign release_record = forming_r && buffer_room;
  assign read_push = read_arrives && arriving_word[0];
  assign push = read_push || release_record;
  assign beat_number = forming_r ? 2'd2 : {1'b0, arriving_word[1]};
  assign header = {beat_number, header_tag[2], header_tag[3], current_flags};

  always_comb begin
    if (forming_r) begin
      push_data = {header, r_payload};
    end else begin
      push_data = {header, 8'd0, q_column(arriving[COLUMN_BITS-1:0]), q_column(held_word)};
    end
  end

endmodule
