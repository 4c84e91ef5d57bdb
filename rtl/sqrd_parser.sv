// Packet parser that frames estimate beats into tones and holds the configuration.
module sqrd_parser (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_reset,
  input  logic         resync_request,

  input  logic         head_valid,
  input  logic [197:0] head_data,
  output logic         head_take,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [196:0] out_data,

  output logic         orphan_beat,
  output logic         bad_packet,
  output logic         block_error,
  output logic         resync,
  output logic         busy
);

  // BEAT FIELDS
  logic [3:0]   head_type;
  logic         head_first;
  logic         head_block_start;
  logic [191:0] head_payload;
  logic         is_estimate;
  logic         is_config;
  logic         is_beat0;
  logic         is_beat1;
  logic [2:0]   config_scale;
  logic [9:0]   config_tones;
  logic         config_legal;

  assign head_type = head_data[197:194];
  assign head_first = head_data[193];
  assign head_block_start = head_data[192];
  assign head_payload = head_data[191:0];
  assign is_estimate = head_type == 4'd1;
  assign is_config = head_type == 4'd2;
  assign is_beat0 = is_estimate && head_first;
  assign is_beat1 = is_estimate && !head_first;
  assign config_scale = head_payload[18:16];
  assign config_tones = head_payload[9:0];
  assign config_legal = !config_scale[2] && config_tones != 10'd0 && (!config_tones[9] || config_tones[8:0] == 9'd0);

  // STATE
  logic         hold_beat0;        // hold has beat 0 of an incomplete tone
  logic         hold_beat1;        // hold has beat 1 of a tone whose beat 0 went out
  logic         hold_block_start;
  logic [191:0] hold_payload;
  logic         block_open;
  logic [8:0]   block_remaining;   // tones still to come in the open block
  logic [1:0]   active_scale;
  logic [9:0]   active_tones;
  logic         pending_valid;
  logic [1:0]   pending_scale;
  logic [9:0]   pending_tones;
  logic [1:0]   tone_scale;
  logic         tone_block_start;
  logic         tone_block_end;

  // HANDSHAKE
  logic out_free;
  logic stall;
  logic emit_beat1;
  logic complete_tone;
  logic take_beat0;
  logic take_config;
  logic out_load;
  logic hold_load;

  assign out_free = !out_valid || out_ready;
  assign stall = !out_free && (hold_beat1 || (hold_beat0 && is_beat1));
  assign head_take = head_valid && !stall;
  assign emit_beat1 = hold_beat1 && out_free;
  assign complete_tone = head_take && is_beat1 && hold_beat0;
  assign take_beat0 = head_take && is_beat0 && (!resync || head_block_start);
  assign take_config = head_take && is_config && config_legal;
  assign out_load = emit_beat1 || complete_tone;
  assign hold_load = take_beat0 || complete_tone;

  // BLOCK FRAMING
  logic       block_full;
  logic       starts_block;
  logic [9:0] new_tones;
  logic [1:0] new_scale;
  logic [1:0] next_tone_scale;
  logic       next_tone_block_end;

  assign block_full = block_remaining == 9'd0;
  assign starts_block = hold_block_start || !block_open || block_full;
  assign new_tones = pending_valid ? pending_tones : active_tones;
  assign new_scale = pending_valid ? pending_scale : active_scale;
  assign next_tone_scale = starts_block ? new_scale : active_scale;
  assign next_tone_block_end = starts_block ? new_tones == 10'd1 : block_remaining == 9'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_scale <= 2'd2;
      active_tones <= 10'd512;
      pending_valid <= 1'b0;
    end else if (take_config) begin
      pending_valid <= 1'b1;
    end else if (complete_tone && starts_block) begin
      active_scale <= new_scale;
      active_tones <= new_tones;
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_config) begin
      pending_scale <= config_scale[1:0];
      pending_tones <= config_tones;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || resync_request) begin
      block_open <= 1'b0;
      block_remaining <= '0;
    end else if (complete_tone) begin
      block_open <= 1'b1;
      if (starts_block) begin
        block_remaining <= 9'(new_tones - 10'd1);
      end else begin
        block_remaining <= block_remaining - 9'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete_tone) begin
      tone_scale <= next_tone_scale;
      tone_block_start <= starts_block;
      tone_block_end <= next_tone_block_end;
    end
  end

  // HOLD
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      hold_beat0 <= 1'b0;
      hold_beat1 <= 1'b0;
    end else begin
      if (resync_request || complete_tone) begin
        hold_beat0 <= 1'b0;
      end else if (take_beat0) begin
        hold_beat0 <= 1'b1;
      end
      if (complete_tone) begin
        hold_beat1 <= 1'b1;
      end else if (emit_beat1) begin
        hold_beat1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_beat0) begin
      hold_block_start <= head_block_start;
    end
  end

  sqrd_data_reg #(.WIDTH(192)) u_hold (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (hold_load),
    .d       (head_payload),
    .q       (hold_payload)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset || resync_request) begin
      resync <= 1'b1;
    end else if (take_beat0) begin
      resync <= 1'b0;
    end
  end

  // OUTPUT
  logic [196:0] out_next;

  assign out_next[191:0] = hold_payload;
  assign out_next[192] = complete_tone;
  assign out_next[193] = complete_tone ? starts_block : tone_block_start;
  assign out_next[194] = complete_tone ? next_tone_block_end : tone_block_end;
  assign out_next[196:195] = complete_tone ? next_tone_scale : tone_scale;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  sqrd_data_reg #(.WIDTH(197)) u_out (
    .clk     (core_clk),
    .scan_en (scan_en),
    .load    (out_load),
    .d       (out_next),
    .q       (out_data)
  );

  // EVENTS
  assign orphan_beat = head_take && is_estimate && !resync && ((is_beat0 && hold_beat0) || (is_beat1 && !hold_beat0));
  assign bad_packet = head_take && !is_estimate && !take_config;
  assign block_error = complete_tone && (block_open ? (hold_block_start != block_full) : !hold_block_start);
  assign busy = hold_beat0 || hold_beat1 || out_valid;

endmodule
