// Static two-tone schedule: a new tone every 32 cycles, lanes busy in every cycle.
module sqrd_scheduler
  import sqrd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // tone admission
  input  logic               pending_valid [2],
  input  logic [RECORDS-1:0] record_busy,
  output logic               start_valid,
  output logic               start_context,
  output logic               start_bank,
  output logic [1:0]         start_record,
  output logic [6:0]         start_slot,

  // tag of the tone, from its first column load
  input  logic               tag_valid,
  input  logic [3:0]         tag_value,

  // lane issue
  output lane_op_e           lane_op,
  output logic               lane_context,
  output logic [1:0]         lane_step,
  output logic [1:0]         lane_slot,
  output logic               lane_half,
  output logic [1:0]         lane_record,

  // selector issue
  output logic               select_valid,
  output logic               select_context,
  output logic [1:0]         select_step,
  output logic [1:0]         select_record,

  // store port
  output logic               port_valid,
  output logic               port_write,
  output logic               port_bank,
  output logic [7:0]         port_address,
  output logic               port_context,
  output logic [1:0]         port_word,
  output logic [3:0]         port_tag,

  // finished tone
  output logic               done_valid,
  output logic [1:0]         done_record,

  // recursion check
  input  logic               norm_update_valid,
  input  logic               norm_update_context,
  input  logic               select_done_valid,
  input  logic               select_done_context
);

  // TONE HISTORY (age 0, 1 and 2 periods)
  logic       tone_valid [3];
  logic       tone_context [3];
  logic [6:0] tone_slot [3];
  logic [1:0] tone_record [3];
  logic [3:0] tone_tag [3];

  logic [4:0] phase;
  logic       context_toggle;
  logic [6:0] next_slot;
  logic [1:0] next_record;
  logic       admit;
  logic [3:0] record_taken;    // record 3 does not exist and reads as taken

  assign record_taken = {1'b1, record_busy};
  assign admit = pending_valid[next_slot[0]] && !record_taken[next_record];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      context_toggle <= 1'b0;
      next_slot <= '0;
      next_record <= '0;
      for (int age = 0; age < 3; age++) begin
        tone_valid[age] <= 1'b0;
      end
    end else begin
      phase <= phase + 5'd1;
      if (phase == 5'd31) begin
        context_toggle <= !context_toggle;
        tone_valid[0] <= admit;
        tone_valid[1] <= tone_valid[0];
        tone_valid[2] <= tone_valid[1];
        if (admit) begin
          next_slot <= next_slot + 7'd1;
          next_record <= next_record == 2'd2 ? 2'd0 : next_record + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 5'd31) begin
      tone_context[0] <= !context_toggle;
      tone_slot[0] <= next_slot;
      tone_record[0] <= next_record;
      for (int age = 1; age < 3; age++) begin
        tone_context[age] <= tone_context[age-1];
        tone_slot[age] <= tone_slot[age-1];
        tone_record[age] <= tone_record[age-1];
        tone_tag[age] <= tone_tag[age-1];
      end
    end else if (tag_valid) begin
      tone_tag[0] <= tag_value;
    end
  end

  // TONES BY AGE
  // Age 3 reads as an idle tone, so a table read is defined for every age code.
  typedef struct packed {
    logic       valid;
    logic       context_index;
    logic [6:0] slot;
    logic [1:0] record;
    logic [3:0] tag;
  } tone_t;

  tone_t tone_at [4];

  always_comb begin
    for (int age = 0; age < 3; age++) begin
      tone_at[age] = '{valid: tone_valid[age], context_index: tone_context[age], slot: tone_slot[age],
                       record: tone_record[age], tag: tone_tag[age]};
    end
    tone_at[3] = '0;
  end

  assign start_valid = phase == 5'd0 && tone_valid[0];
  assign start_context = tone_context[0];
  assign start_bank = tone_slot[0][0];
  assign start_record = tone_record[0];
  assign start_slot = tone_slot[0];

  // CYCLE TABLE
  typedef struct packed {
    logic [1:0] age;
    lane_op_e   op;
    logic [1:0] step;
    logic [1:0] slot;
    logic       half;
  } lane_entry_t;

  typedef struct packed {
    logic       used;
    logic [1:0] age;
    logic [1:0] step;
  } select_entry_t;

  typedef struct packed {
    logic       used;
    logic       write;
    logic [1:0] age;
    logic [1:0] word;
  } port_entry_t;

  lane_entry_t   lane_entry;
  select_entry_t select_entry;
  port_entry_t   port_entry;
  logic [1:0]    lane_age;
  logic [1:0]    select_age;
  logic [1:0]    port_age;

  always_comb begin
    case (phase)
      5'd0:  lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd1, slot: 2'd1, half: 1'b1};
      5'd1:  lane_entry = '{age: 2'd2, op: OP_NORMALIZE, step: 2'd3, slot: 2'd0, half: 1'b0};
      5'd2:  lane_entry = '{age: 2'd2, op: OP_NORMALIZE, step: 2'd3, slot: 2'd0, half: 1'b1};
      5'd3:  lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd1, slot: 2'd0, half: 1'b0};
      5'd4:  lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd1, slot: 2'd0, half: 1'b1};
      5'd5:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd0, half: 1'b0};
      5'd6:  lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd0, half: 1'b1};
      5'd7:  lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd0, half: 1'b0};
      5'd8:  lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd0, half: 1'b1};
      5'd9:  lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd1, half: 1'b0};
      5'd10: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd1, slot: 2'd1, half: 1'b1};
      5'd11: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd1, half: 1'b0};
      5'd12: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd1, half: 1'b1};
      5'd13: lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd2, slot: 2'd0, half: 1'b0};
      5'd14: lane_entry = '{age: 2'd1, op: OP_INNER, step: 2'd2, slot: 2'd0, half: 1'b1};
      5'd15: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd2, half: 1'b0};
      5'd16: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd0, slot: 2'd2, half: 1'b1};
      5'd17: lane_entry = '{age: 2'd0, op: OP_NORMALIZE, step: 2'd0, slot: 2'd0, half: 1'b0};
      5'd18: lane_entry = '{age: 2'd0, op: OP_NORMALIZE, step: 2'd0, slot: 2'd0, half: 1'b1};
      5'd19: lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd2, slot: 2'd0, half: 1'b0};
      5'd20: lane_entry = '{age: 2'd1, op: OP_NORMALIZE, step: 2'd2, slot: 2'd0, half: 1'b1};
      5'd21: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd0, half: 1'b0};
      5'd22: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd0, half: 1'b1};
      5'd23: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd1, half: 1'b0};
      5'd24: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd1, half: 1'b1};
      5'd25: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd2, half: 1'b0};
      5'd26: lane_entry = '{age: 2'd0, op: OP_UPDATE, step: 2'd0, slot: 2'd2, half: 1'b1};
      5'd27: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd2, slot: 2'd0, half: 1'b0};
      5'd28: lane_entry = '{age: 2'd1, op: OP_UPDATE, step: 2'd2, slot: 2'd0, half: 1'b1};
      5'd29: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd1, slot: 2'd0, half: 1'b0};
      5'd30: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd1, slot: 2'd0, half: 1'b1};
      default: lane_entry = '{age: 2'd0, op: OP_INNER, step: 2'd1, slot: 2'd1, half: 1'b0};  // phase 31
    endcase
  end

  assign lane_age = lane_entry.age;
  assign lane_op = tone_at[lane_age].valid ? lane_entry.op : OP_IDLE;
  assign lane_step = lane_entry.step;
  assign lane_slot = lane_entry.slot;
  assign lane_half = lane_entry.half;

  always_comb begin
    case (phase)
      5'd3:  select_entry = '{used: 1'b1, age: 2'd0, step: 2'd0};
      5'd11: select_entry = '{used: 1'b1, age: 2'd1, step: 2'd2};
      5'd25: select_entry = '{used: 1'b1, age: 2'd1, step: 2'd3};
      5'd26: select_entry = '{used: 1'b1, age: 2'd0, step: 2'd1};
      default: select_entry = '{used: 1'b0, age: 2'd0, step: 2'd0};
    endcase
  end

  assign select_age = select_entry.age;
  assign select_step = select_entry.step;
  assign select_valid = select_entry.used && tone_at[select_age].valid;

  always_comb begin
    case (phase)
      5'd0:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd0};
      5'd1:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd1};
      5'd2:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd2};
      5'd3:  port_entry = '{used: 1'b1, write: 1'b0, age: 2'd0, word: 2'd3};
      5'd6:  port_entry = '{used: 1'b1, write: 1'b1, age: 2'd2, word: 2'd3};
      5'd8:  port_entry = '{used: 1'b1, write: 1'b1, age: 2'd1, word: 2'd1};
      5'd22: port_entry = '{used: 1'b1, write: 1'b1, age: 2'd0, word: 2'd0};
      5'd24: port_entry = '{used: 1'b1, write: 1'b1, age: 2'd1, word: 2'd2};
      default: port_entry = '{used: 1'b0, write: 1'b0, age: 2'd0, word: 2'd0};
    endcase
  end

  assign port_age = port_entry.age;
  assign port_write = port_entry.write;
  assign port_word = port_entry.word;
  assign port_valid = port_entry.used && tone_at[port_age].valid;

  assign lane_context = tone_at[lane_age].context_index;
  assign lane_record = tone_at[lane_age].record;
  assign select_context = tone_at[select_age].context_index;
  assign select_record = tone_at[select_age].record;
  assign port_context = tone_at[port_age].context_index;
  assign port_bank = tone_at[port_age].slot[0];
  assign port_address = {tone_at[port_age].slot[6:1], port_word};
  assign port_tag = tone_at[port_age].tag;

  assign done_valid = phase == 5'd7 && tone_valid[2];
  assign done_record = tone_record[2];

  // RECURSION BOUND
  // Cycles since the first unanswered norm update of each context, for the assertion only.
  // The check is armed by the first reset, because the state before it is random in simulation.
  logic [4:0] recursion_wait [2];
  logic       recursion_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recursion_armed <= 1'b1;
    end
  end

  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_recursion
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        recursion_wait[context_index] <= '0;
      end else if (select_done_valid && select_done_context == context_index) begin
        recursion_wait[context_index] <= '0;
      end else if (recursion_wait[context_index] != '0) begin
        recursion_wait[context_index] <= recursion_wait[context_index] + 5'(recursion_wait[context_index] != 5'd31);
      end else if (norm_update_valid && norm_update_context == context_index) begin
        recursion_wait[context_index] <= 5'd1;
      end
    end

    recursion_bound : assert property (@(posedge clk) disable iff (!rst_n || !recursion_armed)
      recursion_wait[context_index] <= 5'd16);
  end

endmodule
