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
  input  logic [4:0]           target_ready,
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
  logic [7:0] sweep_tenant;
  logic [8:0] sweep_age;
  logic       issue_sweep;

  // A round of 256 refills starts every 512 ticks and takes priority over
  // the intake from its 256th tick, so no word waits more than 800 ticks.
  assign sweep_urgent = sweep_pending && sweep_age[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
      sweep_tenant <= '0;
      sweep_age <= '0;
    end else begin
      if (time_tick) begin
        sweep_age <= sweep_age + 9'd1;
      end
      if (time_tick && &sweep_age) begin
        sweep_pending <= 1'b1;
        sweep_tenant <= '0;
      end else if (issue_sweep) begin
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

  assign head_pop = init_done && !freeze && head_valid && !sweep_urgent;
  assign issue_sweep = init_done && !freeze && sweep_pending && (sweep_urgent || !head_valid);
  assign issue_valid = head_pop || issue_sweep;
  assign issue_class = issue_sweep ? CLASS_SWEEP : head_class;
  assign issue_tenant = issue_sweep ? sweep_tenant : head_tenant;
  assign issue_read = issue_valid && issue_class <= CLASS_TOKENS;

  // Tenant words
  logic [63:0] bank_read_data [2];
  logic        store_valid;
  logic [7:0]  store_tenant;
  logic [63:0] store_word;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    qrl_rf_128x64 u_words (
      .clk        (clk),
      .read_en    (issue_read && issue_tenant[0] == 1'(bank)),
      .read_addr  (issue_tenant[7:1]),
      .read_data  (bank_read_data[bank]),
      .write_en   (init_busy || (store_valid && store_tenant[0] == 1'(bank))),
      .write_addr (init_busy ? init_address : store_tenant[7:1]),
      .write_data (init_busy ? INIT_WORD : store_word),
      .write_mask ({64{1'b1}})
    );
  end

  // Read stage
  logic        read_valid;
  logic [2:0]  read_class;
  logic [7:0]  read_tenant;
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
  logic [63:0] written_word;
  logic [63:0] stored;
  logic [11:0] elapsed_full;
  logic [10:0] elapsed;
  logic [25:0] amount;

  always_comb begin
    stored = bank_read_data[read_tenant[0]];
    if (read_match_written) begin
      stored = written_word;
    end
    if (read_match_store) begin
      stored = store_word;
    end
  end

  // Refill amount; the charge stage adds it and applies the limit at the burst
  assign elapsed_full = time_now - stored[TW_LAST_HI:TW_LAST_LO];
  assign elapsed = elapsed_full[11] ? 11'h7ff : elapsed_full[10:0];
  assign amount = elapsed * stored[TW_RATE_HI:TW_RATE_LO];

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
  logic [25:0]        refill_amount;
  logic [14:0]        refill_rate;
  logic [9:0]         refill_burst;
  logic               refill_follows;
  logic               refill_refused;
  logic signed [27:0] refill_ticked;
  logic signed [27:0] refill_ceiling;

  // While frozen the stage keeps its own word refilled to the tick.
  assign refill_ticked = 28'(refill_tokens) + 28'(refill_amount) + 28'(refill_rate);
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
      refill_amount <= amount;
      refill_rate <= stored[TW_RATE_HI:TW_RATE_LO];
      refill_burst <= stored[TW_BURST_HI:TW_BURST_LO];
      refill_follows <= refill_valid && refill_class <= CLASS_TOKENS && read_class <= CLASS_TOKENS
                        && refill_tenant == read_tenant;
      refill_refused <= write_refused;
    end else if (time_tick) begin
      refill_tokens <= refill_ticked > refill_ceiling ? 27'(refill_ceiling) : 27'(refill_ticked);
      refill_amount <= '0;
    end
  end

  // Charge stage registers
  logic        charge_valid;
  logic        charge_waiting;
  logic [2:0]  charge_target;
  logic        charge_time;
  logic [63:0] charge_word;
  logic        charge_held;
  logic [25:0] charge_debt;
  logic [12:0] charge_recip;
  logic [11:0] charge_now;

  assign freeze = charge_waiting || (charge_valid && !target_ready[charge_target]);

  // Charge operands
  logic               from_store;
  logic [2:0]         op_class;
  logic [63:0]        op_word;
  logic signed [26:0] op_tokens;
  logic [25:0]        op_amount;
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
    op_amount = refill_amount;
    op_rate = refill_rate;
    op_burst = refill_burst;
    if (from_store) begin
      op_tokens = store_word[TW_TOKENS_HI:TW_TOKENS_LO];
      op_amount = '0;
      op_rate = store_word[TW_RATE_HI:TW_RATE_LO];
      op_burst = store_word[TW_BURST_HI:TW_BURST_LO];
    end
  end

  // Refill by the tick, limit at the burst, cover, charge and floor. Every sum
  // is formed from the operands directly and the limit only selects among
  // them, so the stage closes behind a single carry chain.
  logic signed [28:0] tokens_in;
  logic signed [28:0] amount_in;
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
  assign amount_in = 29'(op_amount);
  assign tick_rate = time_tick ? 29'(op_rate) : 29'd0;
  assign ceiling = 29'({op_burst, 7'd0});
  assign length_scaled = op_class == CLASS_DESC ? 29'({op_word[DESC_LENGTH_HI:DESC_LENGTH_LO], 3'd0}) : 29'd0;
  assign rate_scaled = 29'({op_rate, 11'd0});
  assign rate_in = 29'(op_rate);

  assign ticked = 27'(tokens_in + amount_in + tick_rate);
  assign saturation = tokens_in + amount_in + tick_rate - ceiling;
  assign charged_open = tokens_in + amount_in + tick_rate - length_scaled;
  assign floor_open = tokens_in + amount_in + tick_rate - length_scaled + rate_scaled - rate_in;
  assign charged_full = 27'(ceiling - length_scaled);
  assign floor_full = ceiling - length_scaled + rate_scaled - rate_in;

  // A bucket at its limit covers any length, because the need is capped there too.
  assign saturated = saturation >= 0;
  assign limited = saturated ? 27'(ceiling) : ticked;
  assign charged = saturated ? charged_full : 27'(charged_open);
  assign above_floor = saturated ? floor_full >= 0 : floor_open >= 0;
  assign covered = saturated || charged_open >= 0;
  assign debt = 26'(length_scaled - tokens_in - amount_in - tick_rate);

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
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      charge_valid <= 1'b0;
      charge_waiting <= 1'b0;
      store_valid <= 1'b0;
    end else if (!freeze) begin
      charge_valid <= refill_valid && refill_class != CLASS_SWEEP
                      && !(refill_class == CLASS_DESC && !above_floor);
      charge_waiting <= refill_valid && refill_class == CLASS_DESC && !above_floor;
      store_valid <= refill_valid && refill_class <= CLASS_TOKENS;
    end else if (charge_waiting) begin
      charge_valid <= above_floor;
      charge_waiting <= !above_floor;
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      written_word <= store_word;
      store_tenant <= refill_tenant;
      charge_target <= op_target;
      charge_time <= op_class == CLASS_TIME;
      charge_word <= answer_word;
    end
    if (!freeze || charge_waiting) begin
      charge_held <= op_class == CLASS_DESC && !covered;
      charge_debt <= debt_scaled;
      charge_recip <= recip(mantissa[4:0]);
      charge_now <= time_now;
    end
    store_word <= {new_tokens, time_now, new_rate, new_burst};
  end

  assign out_valid = charge_valid;
  assign out_target = charge_target;
  assign out_time = charge_time;
  assign out_word = charge_word;
  assign out_held = charge_held;
  assign out_debt = charge_debt;
  assign out_recip = charge_recip;
  assign out_now = charge_now;

endmodule
