// Tenant token buckets.
// Each word from the intake is decoded and goes through three stages: the read
// of its tenant word, the refill to the current tick, and the charge, which
// writes the word back and hands the word on to dispatch. The charge stage takes
// a follower on the same tenant from its own output register, and the refill
// stage takes the two words written last from registers, because the register
// file has not returned them yet. A charge that would fall below the floor stays
// in the charge stage, and the whole stage freezes, until a later tick lifts it.
module qrl_top_tenant
  import qrl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [TICK_BITS-1:0] time_now,
  input  logic                 time_tick,
  input  logic                 head_valid,
  input  logic [63:0]          head_data,
  output logic                 head_pop,
  output logic                 init_done,
  input  logic [4:0]           target_ready_next,
  output logic                 out_valid,
  output logic [2:0]           out_target,
  output logic                 out_time,
  output logic [63:0]          out_word,
  output logic                 out_held,
  output logic [25:0]          out_debt,
  output logic [12:0]          out_recip,
  output logic [TICK_BITS-1:0] out_now
);

  // Operation classes; the first five use the tenant word
  localparam logic [2:0] CLASS_DESC = 3'd0;
  localparam logic [2:0] CLASS_SWEEP = 3'd1;
  localparam logic [2:0] CLASS_READ = 3'd2;
  localparam logic [2:0] CLASS_WRITE = 3'd3;
  localparam logic [2:0] CLASS_TOKENS = 3'd4;
  localparam logic [2:0] CLASS_SLICE = 3'd5;
  localparam logic [2:0] CLASS_TIME = 3'd6;
  localparam logic [2:0] CLASS_REFUSED = 3'd7;

  localparam logic [2:0] TARGET_ANSWER = 3'd4;

  localparam logic [TENANT_TOKEN_BITS-1:0] TOKENS_FULL = TENANT_TOKEN_BITS'({BURST_DEFAULT, 7'd0});
  localparam logic [63:0] INIT_WORD = {TOKENS_FULL, 12'd0, RATE_DEFAULT, BURST_DEFAULT};

  logic       freeze;
  logic       side_read;
  logic       read_valid;
  logic [2:0] read_class;
  logic [7:0] read_tenant;
  logic       refill_valid;
  logic [2:0] refill_class;
  logic [7:0] refill_tenant;

  // Init
  logic       init_busy;
  logic [6:0] init_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 7'd1;
      init_busy <= init_address != 7'd127;
    end
  end

  assign init_done = !init_busy;

  // Background sweep
  logic       sweep_pending;
  logic       sweep_urgent;
  logic [3:0] sweep_pace;
  logic       sweep_turn;
  logic [7:0] sweep_tenant;
  logic [8:0] sweep_age;
  logic       issue_sweep;

  // A round of 256 refills starts every 512 ticks. From its 128th tick it
  // takes one issue slot in sixteen ahead of the intake, which finishes the
  // round within 384 ticks even at the shortest prescaler, so no word waits
  // more than 900 ticks and the intake loses at most one cycle in sixteen.
  assign sweep_urgent = sweep_pending && sweep_age[8:7] != 2'd0;
  assign sweep_turn = sweep_urgent && sweep_pace == 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
      sweep_tenant <= '0;
      sweep_age <= '0;
      sweep_pace <= '0;
    end else begin
      sweep_pace <= sweep_pace + 4'd1;
      if (time_tick) begin
        sweep_age <= sweep_age + 9'd1;
      end
      if (time_tick && &sweep_age) begin
        sweep_pending <= 1'b1;
        sweep_tenant <= '0;
      end else if (issue_sweep || side_read) begin
        sweep_tenant <= sweep_tenant + 8'd1;
        sweep_pending <= sweep_tenant != 8'd255;
      end
    end
  end

  // Decode
  logic [2:0]  head_opcode;
  logic [2:0]  head_target;
  logic [10:0] head_index;
  logic [31:0] head_field;
  logic [2:0]  head_class;
  logic [7:0]  head_tenant;

  assign head_opcode = head_data[CFG_OPCODE_HI:CFG_OPCODE_LO];
  assign head_target = head_data[CFG_TARGET_HI:CFG_TARGET_LO];
  assign head_index = head_data[CFG_INDEX_HI:CFG_INDEX_LO];
  assign head_field = head_data[CFG_DATA_HI:CFG_DATA_LO];

  always_comb begin
    head_class = CLASS_REFUSED;
    head_tenant = head_index[7:0];
    if (!head_data[DESC_KIND]) begin
      head_class = CLASS_DESC;
      head_tenant = head_data[DESC_TENANT_HI:DESC_TENANT_LO];
    end else begin
      case (head_target)
        TARGET_TIME: begin
          if (head_index == 11'd0 && head_opcode == OPCODE_READ && head_field == 32'd0) begin
            head_class = CLASS_TIME;
          end
          if (head_index == 11'd0 && head_opcode == OPCODE_WRITE && head_field[31:16] == 16'd0
              && head_field[15:0] >= PRESCALER_MIN) begin
            head_class = CLASS_TIME;
          end
        end
        TARGET_TENANT: begin
          if (head_index[10:8] == 3'd0 && head_opcode == OPCODE_READ && head_field == 32'd0) begin
            head_class = CLASS_READ;
          end
          if (head_index[10:8] == 3'd0 && head_opcode == OPCODE_WRITE && head_field[31:25] == 7'd0) begin
            head_class = CLASS_WRITE;
          end
          if (head_index[10:8] == 3'd0 && head_opcode == OPCODE_TOKENS && head_field == 32'd0) begin
            head_class = CLASS_TOKENS;
          end
        end
        TARGET_QP: begin
          if (head_opcode == OPCODE_READ || head_opcode == OPCODE_WRITE || head_opcode == OPCODE_TOKENS) begin
            head_class = CLASS_SLICE;
          end
        end
        TARGET_PROFILE: begin
          if (head_opcode == OPCODE_READ || head_opcode == OPCODE_WRITE) begin
            head_class = CLASS_SLICE;
          end
        end
        default: begin
          head_class = CLASS_REFUSED;
        end
      endcase
    end
  end

  // Issue
  logic       issue_valid;
  logic [2:0] issue_class;
  logic [7:0] issue_tenant;
  logic       issue_read;

  assign head_pop = init_done && !freeze && head_valid && !sweep_turn;
  assign issue_sweep = init_done && !freeze && sweep_pending && (sweep_turn || !head_valid);
  assign issue_valid = head_pop || issue_sweep;
  assign issue_class = issue_sweep ? CLASS_SWEEP : head_class;
  assign issue_tenant = issue_sweep ? sweep_tenant : head_tenant;
  assign issue_read = issue_valid && issue_class <= CLASS_TOKENS;

  // A follower on the tenant just issued takes its word from the charge stage,
  // so its read slot goes to the sweep beside the pipeline.
  logic issue_follows;
  logic read_slot_free;

  assign issue_follows = read_valid && read_class <= CLASS_TOKENS && read_tenant == issue_tenant;
  assign read_slot_free = !issue_read || issue_follows;

  // Tenant words
  logic [63:0] bank_read_data [2];
  logic        store_valid;
  logic [7:0]  store_tenant;
  logic [63:0] store_word;
  logic        store_write;
  logic        side_write;
  logic [7:0]  side_tenant;
  logic [63:0] side_word;
  logic        bank_write;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_word;

  assign bank_write = init_busy || store_write || side_write;
  assign bank_write_address = init_busy ? init_address : (store_write ? store_tenant[7:1] : side_tenant[7:1]);
  assign bank_write_word = init_busy ? INIT_WORD : (store_write ? store_word : side_word);

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    qrl_rf_128x64 u_words (
      .clk        (clk),
      .read_en    (side_read ? sweep_tenant[0] == 1'(bank) : issue_read && issue_tenant[0] == 1'(bank)),
      .read_addr  (side_read ? sweep_tenant[7:1] : issue_tenant[7:1]),
      .read_data  (bank_read_data[bank]),
      .write_en   (bank_write && (init_busy || (store_write ? store_tenant[0] : side_tenant[0]) == 1'(bank))),
      .write_addr (bank_write_address),
      .write_data (bank_write_word),
      .write_mask ({64{1'b1}})
    );
  end

  // Read stage
  logic [63:0] read_word;
  logic        read_match_store;
  logic        read_match_written;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (!freeze) begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      read_class <= issue_class;
      read_tenant <= issue_tenant;
      read_word <= head_data;
      read_match_store <= refill_valid && refill_class <= CLASS_TOKENS && refill_tenant == issue_tenant;
      read_match_written <= store_valid && store_tenant == issue_tenant;
    end
  end

  // Words written at this edge and the last one are not in the read data yet.
  // The matches are found at issue against the words that will be in those
  // registers, and they stay right while the stage is frozen.
  logic        written_valid;
  logic [7:0]  written_tenant;
  logic [63:0] written_word;
  logic [63:0] stored;
  logic [11:0] elapsed_full;
  logic [10:0] elapsed;
  logic [20:0] amount_low;
  logic [19:0] amount_high;

  always_comb begin
    stored = bank_read_data[read_tenant[0]];
    if (read_match_written) begin
      stored = written_word;
    end
    if (read_match_store) begin
      stored = store_word;
    end
  end

  // Refill amount in two partial products, which the charge stage adds with the
  // tokens and limits at the burst
  assign elapsed_full = time_now - stored[TW_LAST_HI:TW_LAST_LO];
  assign elapsed = elapsed_full[11] ? 11'h7ff : elapsed_full[10:0];
  assign amount_low = elapsed[5:0] * stored[TW_RATE_HI:TW_RATE_LO];
  assign amount_high = elapsed[10:6] * stored[TW_RATE_HI:TW_RATE_LO];

  // Setting rules of a tenant write
  logic [14:0] write_rate;
  logic [9:0]  write_burst;
  logic [26:0] write_reach;
  logic        write_refused;

  assign write_rate = read_word[CFG_DATA_LO+14:CFG_DATA_LO];
  assign write_burst = read_word[CFG_DATA_LO+24:CFG_DATA_LO+15];
  assign write_reach = {10'd0, write_burst, 7'd0} + {1'b0, write_rate, 11'd0} - {12'd0, write_rate};
  assign write_refused = write_rate == 15'd0 || write_burst == 10'd0 || write_reach < 27'd131064;

  // Refill stage
  logic [63:0]        refill_word;
  logic signed [26:0] refill_tokens;
  logic [20:0]        refill_low;
  logic [19:0]        refill_high;
  logic [14:0]        refill_rate;
  logic [9:0]         refill_burst;
  logic               refill_follows;
  logic               refill_refused;
  logic signed [27:0] refill_ticked;
  logic signed [27:0] refill_ceiling;

  // While frozen the stage keeps its own word refilled to the tick.
  assign refill_ticked = 28'(refill_tokens) + 28'(refill_low) + 28'({refill_high, 6'd0}) + 28'(refill_rate);
  assign refill_ceiling = 28'({refill_burst, 7'd0});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_valid <= 1'b0;
    end else if (!freeze) begin
      refill_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      refill_class <= read_class;
      refill_tenant <= read_tenant;
      refill_word <= read_word;
      refill_tokens <= stored[TW_TOKENS_HI:TW_TOKENS_LO];
      refill_low <= amount_low;
      refill_high <= amount_high;
      refill_rate <= stored[TW_RATE_HI:TW_RATE_LO];
      refill_burst <= stored[TW_BURST_HI:TW_BURST_LO];
      refill_follows <= refill_valid && refill_class <= CLASS_TOKENS && read_class <= CLASS_TOKENS
                        && refill_tenant == read_tenant;
      refill_refused <= write_refused;
    end else if (time_tick) begin
      refill_tokens <= refill_ticked > refill_ceiling ? 27'(refill_ceiling) : 27'(refill_ticked);
      refill_low <= '0;
      refill_high <= '0;
    end
  end

  // Charge stage registers
  logic        charge_valid;
  logic        charge_waiting;
  logic [2:0]  charge_target;
  logic        charge_time;
  logic [63:0] charge_word;
  logic        charge_held;
  logic        charge_fresh;
  logic [25:0] charge_debt;
  logic [12:0] charge_recip;
  logic [11:0] charge_now;


  // Charge operands
  logic               from_store;
  logic [2:0]         op_class;
  logic [63:0]        op_word;
  logic signed [26:0] op_tokens;
  logic [20:0]        op_low;
  logic [19:0]        op_high;
  logic [14:0]        op_rate;
  logic [9:0]         op_burst;

  // A frozen stage charges the waiting descriptor again, or only refills the
  // stored word when dispatch holds it.
  assign from_store = freeze || refill_follows;

  always_comb begin
    op_class = refill_class;
    op_word = refill_word;
    if (freeze) begin
      op_class = charge_waiting ? CLASS_DESC : CLASS_SWEEP;
      op_word = charge_word;
    end
    op_tokens = refill_tokens;
    op_low = refill_low;
    op_high = refill_high;
    op_rate = refill_rate;
    op_burst = refill_burst;
    if (from_store) begin
      op_tokens = store_word[TW_TOKENS_HI:TW_TOKENS_LO];
      op_low = '0;
      op_high = '0;
      op_rate = store_word[TW_RATE_HI:TW_RATE_LO];
      op_burst = store_word[TW_BURST_HI:TW_BURST_LO];
    end
  end

  // Refill by the tick, limit at the burst, cover, charge and floor. Every sum
  // is formed from the operands directly and the limit only selects among
  // them, so the stage closes behind a single carry chain.
  logic signed [28:0] tokens_in;
  logic signed [28:0] low_in;
  logic signed [28:0] high_in;
  logic signed [28:0] tick_rate;
  logic signed [28:0] ceiling;
  logic signed [28:0] length_scaled;
  logic signed [28:0] rate_scaled;
  logic signed [28:0] rate_in;
  logic signed [26:0] ticked;
  logic signed [28:0] saturation;
  logic signed [28:0] charged_open;
  logic signed [28:0] floor_open;
  logic signed [26:0] charged_full;
  logic signed [28:0] floor_full;
  logic               saturated;
  logic signed [26:0] limited;
  logic signed [26:0] charged;
  logic               above_floor;
  logic               covered;
  logic [25:0]        debt;

  assign tokens_in = 29'(op_tokens);
  assign low_in = 29'(op_low);
  assign high_in = 29'({op_high, 6'd0});
  assign tick_rate = time_tick ? 29'(op_rate) : 29'd0;
  assign ceiling = 29'({op_burst, 7'd0});
  assign length_scaled = op_class == CLASS_DESC ? 29'({op_word[DESC_LENGTH_HI:DESC_LENGTH_LO], 3'd0}) : 29'd0;
  assign rate_scaled = 29'({op_rate, 11'd0});
  assign rate_in = 29'(op_rate);

  assign ticked = 27'(tokens_in + low_in + high_in + tick_rate);
  assign saturation = tokens_in + low_in + high_in + tick_rate - ceiling;
  assign charged_open = tokens_in + low_in + high_in + tick_rate - length_scaled;
  assign floor_open = tokens_in + low_in + high_in + tick_rate - length_scaled + rate_scaled - rate_in;
  assign charged_full = 27'(ceiling - length_scaled);
  assign floor_full = ceiling - length_scaled + rate_scaled - rate_in;

  // A bucket at its limit covers any length, because the need is capped there too.
  assign saturated = saturation >= 0;
  assign limited = saturated ? 27'(ceiling) : ticked;
  assign charged = saturated ? charged_full : 27'(charged_open);
  assign above_floor = saturated ? floor_full >= 0 : floor_open >= 0;
  assign covered = saturated || charged_open >= 0;
  assign debt = 26'(length_scaled - tokens_in - low_in - high_in - tick_rate);

  // Hold operands: the debt is scaled by 2^(10 - s) so dispatch shifts by a constant
  logic [8:0]  mantissa;
  logic [25:0] debt_scaled;

  assign mantissa = rate_mantissa(op_rate);
  assign debt_scaled = debt << (4'd10 - mantissa[8:5]);

  // New tenant word
  logic                         write_applied;
  logic [TENANT_TOKEN_BITS-1:0] new_tokens;
  logic [14:0]                  new_rate;
  logic [9:0]                   new_burst;

  assign write_applied = op_class == CLASS_WRITE && !refill_refused;
  assign new_tokens = op_class == CLASS_DESC && above_floor ? charged : limited;
  assign new_rate = write_applied ? op_word[CFG_DATA_LO+14:CFG_DATA_LO] : op_rate;
  assign new_burst = write_applied ? op_word[CFG_DATA_LO+24:CFG_DATA_LO+15] : op_burst;

  // Outgoing word, with the answer of a tenant request
  logic [63:0] answer_word;

  always_comb begin
    answer_word = op_word;
    case (op_class)
      CLASS_READ: begin
        answer_word[CFG_DATA_HI:CFG_DATA_LO] = {7'd0, op_burst, op_rate};
      end
      CLASS_TOKENS: begin
        answer_word[CFG_DATA_HI:CFG_DATA_LO] = 32'(limited);
      end
      CLASS_WRITE: begin
        if (refill_refused) begin
          answer_word[CFG_OPCODE_HI:CFG_OPCODE_LO] = OPCODE_REFUSED;
        end
      end
      CLASS_REFUSED: begin
        answer_word[CFG_OPCODE_HI:CFG_OPCODE_LO] = OPCODE_REFUSED;
      end
      default: begin
        answer_word = op_word;
      end
    endcase
  end

  // Dispatch target
  logic [2:0] op_target;

  always_comb begin
    op_target = TARGET_ANSWER;
    if (op_class == CLASS_DESC) begin
      op_target = {1'b0, op_word[DESC_QP_LO+1:DESC_QP_LO]};
    end
    if (op_class == CLASS_SLICE) begin
      op_target = {1'b0, op_word[CFG_INDEX_LO+1:CFG_INDEX_LO]};
    end
  end

  // Charge stage state
  logic       charge_load;
  logic       valid_next;
  logic       waiting_next;
  logic       held_next;
  logic [2:0] target_next;

  assign charge_load = !freeze || charge_waiting;
  assign held_next = op_class == CLASS_DESC && !covered;

  always_comb begin
    valid_next = charge_valid;
    waiting_next = charge_waiting;
    target_next = charge_target;
    if (!freeze) begin
      valid_next = refill_valid && refill_class != CLASS_SWEEP && !(refill_class == CLASS_DESC && !above_floor);
      waiting_next = refill_valid && refill_class == CLASS_DESC && !above_floor;
      target_next = op_target;
    end else if (charge_waiting) begin
      valid_next = above_floor;
      waiting_next = !above_floor;
    end
  end

  // A word whose follower is charged in this cycle is written by the follower.
  assign store_write = store_valid && !(!freeze && refill_valid && refill_follows);

  // The freeze is registered from the next state of the stage and of the
  // dispatch buffers, because it fans out to every register of the stage. A
  // held descriptor stays one extra cycle while dispatch multiplies its hold.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      charge_valid <= 1'b0;
      charge_waiting <= 1'b0;
      charge_fresh <= 1'b0;
      store_valid <= 1'b0;
      written_valid <= 1'b0;
      freeze <= 1'b0;
    end else begin
      charge_valid <= valid_next;
      charge_waiting <= waiting_next;
      charge_fresh <= charge_load && held_next;
      freeze <= waiting_next || (valid_next && (charge_load && held_next || !target_ready_next[target_next]));
      if (!freeze) begin
        store_valid <= refill_valid && refill_class <= CLASS_TOKENS;
        written_valid <= store_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      written_word <= store_word;
      written_tenant <= store_tenant;
      store_tenant <= refill_tenant;
      charge_target <= op_target;
      charge_time <= op_class == CLASS_TIME;
      charge_word <= answer_word;
    end
    if (charge_load) begin
      charge_held <= held_next;
      charge_debt <= debt_scaled;
      charge_recip <= recip(mantissa[4:0]);
      charge_now <= time_now;
    end
    store_word <= {new_tokens, time_now, new_rate, new_burst};
  end

  // Sweep beside the pipeline. One refill at a time reads in a free read
  // slot and writes in a slot that the pipeline leaves free, because a run on
  // one tenant writes back only its last result. The refill is dropped if the
  // pipeline holds the same tenant at any time in between, since that word is
  // then newer than the one read and is refilled by the pipeline anyway.
  logic [2:0]         side_stage;
  logic               side_live;
  logic               side_conflict;
  logic [11:0]        side_elapsed_full;
  logic [63:0]        side_stored;
  logic [10:0]        side_elapsed;
  logic signed [26:0] side_tokens;
  logic [25:0]        side_amount;
  logic [14:0]        side_rate;
  logic [9:0]         side_burst;
  logic [11:0]        side_last;
  logic signed [27:0] side_sum;
  logic signed [27:0] side_ceiling;
  logic [7:0]         side_check;

  assign side_read = init_done && !freeze && sweep_pending && side_stage == 3'd0 && read_slot_free && !issue_sweep;
  assign side_check = side_stage == 3'd0 ? sweep_tenant : side_tenant;
  assign side_conflict = (issue_read && issue_tenant == side_check)
                         || (read_valid && read_class <= CLASS_TOKENS && read_tenant == side_check)
                         || (refill_valid && refill_class <= CLASS_TOKENS && refill_tenant == side_check)
                         || (store_valid && store_tenant == side_check)
                         || (written_valid && written_tenant == side_check);

  assign side_stored = bank_read_data[side_tenant[0]];
  assign side_elapsed_full = time_now - side_stored[TW_LAST_HI:TW_LAST_LO];
  assign side_sum = 28'(side_tokens) + 28'(side_amount);
  assign side_ceiling = 28'({side_burst, 7'd0});
  assign side_write = side_stage == 3'd4 && side_live && !init_busy && !store_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      side_stage <= 3'd0;
      side_live <= 1'b0;
    end else begin
      case (side_stage)
        3'd0: begin
          if (side_read) begin
            side_stage <= 3'd1;
            side_live <= !side_conflict;
          end
        end
        3'd4: begin
          if (side_write || !side_live || side_conflict) begin
            side_stage <= 3'd0;
          end
          side_live <= side_live && !side_conflict;
        end
        default: begin
          side_stage <= side_stage + 3'd1;
          side_live <= side_live && !side_conflict;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (side_read) begin
      side_tenant <= sweep_tenant;
    end
    if (side_stage == 3'd1) begin
      side_tokens <= side_stored[TW_TOKENS_HI:TW_TOKENS_LO];
      side_elapsed <= side_elapsed_full[11] ? 11'h7ff : side_elapsed_full[10:0];
      side_rate <= side_stored[TW_RATE_HI:TW_RATE_LO];
      side_burst <= side_stored[TW_BURST_HI:TW_BURST_LO];
      side_last <= time_now;
    end
    if (side_stage == 3'd2) begin
      side_amount <= side_elapsed * side_rate;
    end
    if (side_stage == 3'd3) begin
      side_word <= {side_sum > side_ceiling ? 27'(side_ceiling) : 27'(side_sum), side_last, side_rate, side_burst};
    end
  end

  assign out_valid = charge_valid && !(charge_held && charge_fresh);
  assign out_target = charge_target;
  assign out_time = charge_time;
  assign out_word = charge_word;
  assign out_held = charge_held;
  assign out_debt = charge_debt;
  assign out_recip = charge_recip;
  assign out_now = charge_now;

endmodule
