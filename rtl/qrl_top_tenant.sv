// Tenant token buckets.
// Each word from the intake is decoded and goes through three stages: the read
// of its tenant word, the refill to the tick of the charge, and the charge,
// which writes the word back and hands the word on to dispatch. The refill
// stage leaves the refilled tokens as two words that sum to them, and a
// follower on the same tenant takes the charge result in their place, so the
// charge stage adds once, tests signs and selects. A charge that would fall
// below the floor freezes the whole stage and is repeated at each tick, by a
// copy of the charge arithmetic that works from the stored word, until the
// charge fits.
module qrl_top_tenant
  import qrl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [TICK_BITS-1:0] time_now,
  input  logic                 time_tick,
  input  logic                 tick_next,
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
  output logic [3:0]           out_scale,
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

  // Bucket sums, wide enough for tokens plus a refill plus the floor
  localparam int SUM_BITS = 29;

  typedef logic [SUM_BITS-1:0] sum_t;

  typedef struct packed {
    sum_t sum;
    sum_t carry;
  } saved_t;

  // 3:2 compressor over whole words
  function automatic saved_t compress(input sum_t first, input sum_t second, input sum_t third);
    compress.sum = first ^ second ^ third;
    compress.carry = (first & second | first & third | second & third) << 1;
  endfunction

  // Carry-select sum in segments of seven and eight bits, so no carry ripples
  // through more than one
  function automatic sum_t add_select(input sum_t first, input sum_t second, input logic carry_in);
    logic [7:0] low;
    logic [7:0] second_zero;
    logic [7:0] second_one;
    logic [7:0] third_zero;
    logic [7:0] third_one;
    logic [7:0] high_zero;
    logic [7:0] high_one;
    logic       second_carry;
    logic       third_carry;
    low = {1'b0, first[6:0]} + {1'b0, second[6:0]} + 8'(carry_in);
    second_zero = {1'b0, first[13:7]} + {1'b0, second[13:7]};
    second_one = {1'b0, first[13:7]} + {1'b0, second[13:7]} + 8'd1;
    third_zero = {1'b0, first[20:14]} + {1'b0, second[20:14]};
    third_one = {1'b0, first[20:14]} + {1'b0, second[20:14]} + 8'd1;
    high_zero = first[28:21] + second[28:21];
    high_one = first[28:21] + second[28:21] + 8'd1;
    second_carry = low[7] ? second_one[7] : second_zero[7];
    third_carry = second_carry ? third_one[7] : third_zero[7];
    add_select = {third_carry ? high_one : high_zero, second_carry ? third_one[6:0] : third_zero[6:0],
                  low[7] ? second_one[6:0] : second_zero[6:0], low[6:0]};
  endfunction

  // The carry-in adds one, for a third word given as a one's complement
  function automatic sum_t add_three(input sum_t first, input sum_t second, input sum_t third, input logic carry_in);
    saved_t saved;
    saved = compress(first, second, third);
    add_three = add_select(saved.sum, saved.carry, carry_in);
  endfunction

  // Ticks from last to now, in two segments of six bits
  function automatic logic [TICK_BITS-1:0] tick_difference(input logic [TICK_BITS-1:0] now, input logic [TICK_BITS-1:0] last);
    logic [6:0] low;
    logic [5:0] high_zero;
    logic [5:0] high_one;
    low = {1'b0, now[5:0]} + {1'b0, ~last[5:0]} + 7'd1;
    high_zero = now[11:6] + ~last[11:6];
    high_one = now[11:6] + ~last[11:6] + 6'd1;
    tick_difference = {low[6] ? high_one : high_zero, low[5:0]};
  endfunction

  function automatic sum_t widen(input logic signed [TENANT_TOKEN_BITS-1:0] tokens);
    widen = {{(SUM_BITS - TENANT_TOKEN_BITS){tokens[TENANT_TOKEN_BITS-1]}}, tokens};
  endfunction

  // Tokens plus elapsed x rate plus a gain, left in carry-save form by a tree
  // of five levels
  function automatic saved_t refill_rows(input logic signed [TENANT_TOKEN_BITS-1:0] tokens, input logic [10:0] elapsed,
                                         input logic [RATE_BITS-1:0] rate, input sum_t gain);
    sum_t   row [13];
    saved_t level_1 [4];
    saved_t level_2 [3];
    saved_t level_3 [2];
    saved_t level_4;
    for (int bit_index = 0; bit_index < 11; bit_index++) begin
      row[bit_index] = elapsed[bit_index] ? sum_t'(rate) << bit_index : '0;
    end
    row[11] = widen(tokens);
    row[12] = gain;
    for (int group = 0; group < 4; group++) begin
      level_1[group] = compress(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    level_2[0] = compress(level_1[0].sum, level_1[0].carry, level_1[1].sum);
    level_2[1] = compress(level_1[1].carry, level_1[2].sum, level_1[2].carry);
    level_2[2] = compress(level_1[3].sum, level_1[3].carry, row[12]);
    level_3[0] = compress(level_2[0].sum, level_2[0].carry, level_2[1].sum);
    level_3[1] = compress(level_2[1].carry, level_2[2].sum, level_2[2].carry);
    level_4 = compress(level_3[0].sum, level_3[0].carry, level_3[1].sum);
    refill_rows = compress(level_4.sum, level_4.carry, level_3[1].carry);
  endfunction

  logic       freeze;
  logic       freeze_next;
  logic       issue_freeze;
  logic       write_freeze;
  logic       side_read;
  logic       read_valid;
  logic [2:0] read_class;
  logic [7:0] read_tenant;
  logic       read_follows;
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
  // round within 384 ticks even at the shortest prescaler, and the intake
  // loses at most one cycle in sixteen. A turn that falls in a frozen cycle
  // waits for the next free one, so short freezes cannot skip every turn.
  // While the stage is frozen the round goes on beside it.
  assign sweep_urgent = sweep_pending && sweep_age[8:7] != 2'd0;
  assign sweep_turn = sweep_urgent && sweep_pace == 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_pending <= 1'b0;
      sweep_tenant <= '0;
      sweep_age <= '0;
      sweep_pace <= '0;
    end else begin
      if (!sweep_turn || issue_sweep) begin
        sweep_pace <= sweep_pace + 4'd1;
      end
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

  // Issue, first as if the stage were not frozen
  logic       head_pop_open;
  logic       issue_sweep_open;
  logic       side_read_open;
  logic       issue_valid;
  logic [2:0] issue_class;
  logic [7:0] issue_tenant;
  logic       issue_read;

  assign head_pop_open = init_done && head_valid && !sweep_turn;
  assign issue_sweep_open = init_done && sweep_pending && (sweep_turn || !head_valid);
  assign head_pop = head_pop_open && !issue_freeze;
  assign issue_sweep = issue_sweep_open && !issue_freeze;
  assign issue_valid = head_pop || issue_sweep;
  assign issue_class = issue_sweep ? CLASS_SWEEP : head_class;
  assign issue_tenant = issue_sweep ? sweep_tenant : head_tenant;
  assign issue_read = issue_valid && issue_class <= CLASS_TOKENS;

  // A follower on the tenant just issued takes its word from the charge stage,
  // so its read slot goes to the sweep beside the pipeline.
  logic issue_follows;
  logic head_follows;

  assign issue_follows = read_valid && read_class <= CLASS_TOKENS && read_tenant == issue_tenant;
  assign head_follows = read_valid && read_class <= CLASS_TOKENS && read_tenant == head_tenant;

  // The read port is steered from the head word before its full decode: any
  // descriptor or tenant request reads. A refused request then reads for
  // nothing and at worst takes a slot from the sweep.
  logic head_reads;
  logic sweep_address;

  assign head_reads = !head_data[DESC_KIND] || head_target == TARGET_TENANT;
  assign sweep_address = issue_sweep_open || side_read_open;

  // Source of the read stage's word: a bank or the written register. During
  // a freeze a word from a bank is parked in the written register, so the
  // banks are free for the sweep.
  logic read_banked;
  logic read_written;
  logic park;
  logic side_read_frozen;
  logic side_take;

  assign park = freeze && read_banked;

  // Tenant words
  logic [63:0] bank_read_data [2];
  logic        store_valid;
  logic [7:0]  store_tenant;
  logic [63:0] store_word;
  logic        store_write;
  logic        side_write;
  logic [7:0]  side_tenant;
  logic [63:0] side_word;
  logic [1:0]  bank_write;
  logic [6:0]  bank_write_address;
  logic [63:0] bank_write_word;

  // Each bank has its own copy of the freeze for its read enable, kept apart
  // in synthesis, so the enable is not behind the issue logic's loads.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic read_freeze;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        read_freeze <= 1'b0;
      end else begin
        read_freeze <= freeze_next;
      end
    end

    qrl_rf_128x64 u_words (
      .clk        (clk),
      .read_en    (read_freeze ? side_read_frozen && sweep_tenant[0] == 1'(bank)
                               : (sweep_address ? sweep_tenant[0] == 1'(bank)
                                                : head_pop_open && head_reads && head_tenant[0] == 1'(bank))),
      .read_addr  (sweep_address || read_freeze ? sweep_tenant[7:1] : head_tenant[7:1]),
      .read_data  (bank_read_data[bank]),
      .write_en   (bank_write[bank]),
      .write_addr (bank_write_address),
      .write_data (bank_write_word),
      .write_mask ({64{1'b1}})
    );
  end

  // Read stage, with the scaled length and its negation found at issue
  logic [63:0]      read_word;
  logic             issue_match_store;
  logic             issue_match_written;
  sum_t             read_length_inverted;
  logic [16:0]      issue_length;

  // The length counts only in the charge of a descriptor, so it is taken from
  // every word without waiting for the decode.
  assign issue_length = {head_data[DESC_LENGTH_HI:DESC_LENGTH_LO], 3'd0};

  assign issue_match_store = refill_valid && refill_class <= CLASS_TOKENS && refill_tenant == issue_tenant;
  assign issue_match_written = store_valid && store_tenant == issue_tenant;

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
      read_follows <= issue_follows && issue_class <= CLASS_TOKENS;
      read_length_inverted <= ~sum_t'(issue_length);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_banked <= 1'b0;
      read_written <= 1'b0;
    end else if (!freeze) begin
      read_banked <= issue_read && !issue_match_store && !issue_match_written;
      read_written <= issue_match_written && !issue_match_store;
    end else if (park) begin
      read_banked <= 1'b0;
      read_written <= 1'b1;
    end
  end

  // Words written at this edge and the last one are not in the read data yet.
  // The matches are found at issue against the words that will be in those
  // registers, and they stay right while the stage is frozen. Each source has
  // its own select, so the word is one level of gates behind the banks.
  logic        written_valid;
  logic [7:0]  written_tenant;
  logic [63:0] written_word;
  logic [63:0] stored;

  localparam int FIELD_LOW [4] = '{TW_TOKENS_LO, TW_LAST_LO, TW_RATE_LO, TW_BURST_LO};

  // Each field has its own copy of the selects, kept apart in synthesis
  // because a single one would drive 64 gates. A copy must be a variable of
  // its own, since synthesis merges equal bits of one register.
  for (genvar field = 0; field < 4; field++) begin : g_stored
    localparam int LOW = FIELD_LOW[field];
    localparam int HIGH = field == 0 ? 63 : FIELD_LOW[field - 1] - 1;

    logic       match_store;
    logic       match_written;
    logic [1:0] from_bank;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!freeze) begin
        match_store <= issue_match_store;
        match_written <= issue_match_written && !issue_match_store;
        from_bank[0] <= !issue_match_store && !issue_match_written && !issue_tenant[0];
        from_bank[1] <= !issue_match_store && !issue_match_written && issue_tenant[0];
      end else if (park) begin
        match_written <= 1'b1;
        from_bank <= 2'b00;
      end
    end

    assign stored[HIGH:LOW] = {(HIGH - LOW + 1){from_bank[0]}} & bank_read_data[0][HIGH:LOW]
                              | {(HIGH - LOW + 1){from_bank[1]}} & bank_read_data[1][HIGH:LOW]
                              | {(HIGH - LOW + 1){match_written}} & written_word[HIGH:LOW]
                              | {(HIGH - LOW + 1){match_store}} & store_word[HIGH:LOW];
  end

  // Setting a follower sees: that of the word in the charge stage after its write
  logic [63:0]     refill_word;
  logic            refill_refused;
  logic [14:0]     refill_rate;
  logic [9:0]      refill_burst;
  logic            write_applied;
  logic [14:0]     rate_after;
  logic [9:0]      burst_after;
  logic [14:0]     read_rate;
  logic [9:0]      read_burst;

  assign write_applied = refill_class == CLASS_WRITE && !refill_refused;
  assign rate_after = write_applied ? refill_word[CFG_DATA_LO+14:CFG_DATA_LO] : refill_rate;
  assign burst_after = write_applied ? refill_word[CFG_DATA_LO+24:CFG_DATA_LO+15] : refill_burst;
  assign read_rate = read_follows ? rate_after : stored[TW_RATE_HI:TW_RATE_LO];
  assign read_burst = read_follows ? burst_after : stored[TW_BURST_HI:TW_BURST_LO];

  // Refill to the tick of the next cycle, in which the word is charged: one
  // rate more if that cycle starts a tick. A follower's tokens come from the
  // charge stage instead, and its register keeps only that rate. The sweep
  // keeps every word within 1,100 ticks of now, so the difference needs no
  // clamp.
  logic [11:0] elapsed_full;
  logic [10:0] elapsed;
  sum_t        gain;
  sum_t        follower_gain;
  saved_t      refilled;

  assign elapsed_full = tick_difference(time_now, stored[TW_LAST_HI:TW_LAST_LO]);
  assign elapsed = elapsed_full[10:0];
  assign gain = tick_next ? sum_t'(stored[TW_RATE_HI:TW_RATE_LO]) : '0;
  assign follower_gain = tick_next ? sum_t'(rate_after) : '0;
  assign refilled = refill_rows(stored[TW_TOKENS_HI:TW_TOKENS_LO], elapsed, stored[TW_RATE_HI:TW_RATE_LO], gain);

  // The floor after the charge is 2047 x rate - length, as (rate << 11) +
  // ~rate + ~length + 2. It is left in carry-save form, and the charge stage
  // finds the bounds of a full bucket from it beside the charge.
  saved_t read_floor;

  assign read_floor = compress(sum_t'({read_rate, 11'd2}), ~sum_t'(read_rate), read_length_inverted);

  // Setting rules of a tenant write
  logic [14:0] write_rate;
  logic [9:0]  write_burst;
  logic [26:0] write_reach;
  logic        write_refused;

  assign write_rate = read_word[CFG_DATA_LO+14:CFG_DATA_LO];
  assign write_burst = read_word[CFG_DATA_LO+24:CFG_DATA_LO+15];
  assign write_reach = {10'd0, write_burst, 7'd0} + {1'b0, write_rate, 11'd0} - {12'd0, write_rate};
  assign write_refused = write_rate == 15'd0 || write_burst == 10'd0 || write_reach < 27'd131064;

  // Refill stage. While frozen it keeps its word refilled to the tick of the
  // next cycle.
  logic                         refill_follows;
  sum_t                         refill_sum;
  sum_t                         refill_carry;
  sum_t                         refill_length_inverted;
  sum_t                         refill_ceiling_inverted;
  saved_t                       refill_floor;
  saved_t                       ticked;
  sum_t                         ticked_sum;
  sum_t                         ticked_over;

  assign ticked = compress(refill_sum, refill_carry, sum_t'(refill_rate));
  assign ticked_sum = add_select(ticked.sum, ticked.carry, 1'b0);
  assign ticked_over = add_three(ticked.sum, ticked.carry, refill_ceiling_inverted, 1'b1);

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
      refill_follows <= read_follows;
      refill_carry <= read_follows ? follower_gain : refilled.carry;
      refill_rate <= read_rate;
      refill_burst <= read_burst;
      refill_length_inverted <= read_length_inverted;
      refill_ceiling_inverted <= ~sum_t'({read_burst, 7'd0});
      refill_floor <= read_floor;
      refill_refused <= write_refused;
    end else if (refill_follows) begin
      refill_carry <= tick_next ? sum_t'(refill_rate) : '0;
    end else if (tick_next) begin
      refill_carry <= '0;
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
  logic [3:0]  charge_scale;
  logic [12:0] charge_recip;
  logic [11:0] charge_now;

  // Charge: one sum for the refilled tokens and one for each bound. A full
  // bucket covers any length, because the need is capped there too. Each side
  // of the saturation select is ready before the sign that picks it.
  sum_t                         stored_tokens;
  sum_t                         total;
  sum_t                         saturation;
  sum_t                         charged_open;
  sum_t                         floor_open;
  logic                         charging;
  logic                         saturated;
  logic signed [26:0]           limited;
  logic [TENANT_TOKEN_BITS-1:0] full_tokens;
  logic [TENANT_TOKEN_BITS-1:0] open_tokens;
  logic                         above_floor;
  logic                         covered;

  assign stored_tokens = widen(store_word[TW_TOKENS_HI:TW_TOKENS_LO]);

  // Bounds from the stage registers alone
  sum_t                         ceiling;
  saved_t                       floor_base;
  saved_t                       full_reach;
  sum_t                         floor_bound;
  sum_t                         full_floor_open;
  sum_t                         full_charged_open;
  logic                         full_floor;
  logic [TENANT_TOKEN_BITS-1:0] full_charged;

  assign ceiling = sum_t'({refill_burst, 7'd0});
  assign floor_base = compress(refill_carry, refill_floor.sum, refill_floor.carry);
  assign floor_bound = add_select(refill_floor.sum, refill_floor.carry, 1'b0);
  assign full_reach = compress(ceiling, refill_floor.sum, refill_floor.carry);
  assign full_floor_open = add_select(full_reach.sum, full_reach.carry, 1'b0);
  assign full_charged_open = add_select(ceiling, refill_length_inverted, 1'b1);
  assign full_floor = !full_floor_open[SUM_BITS-1];
  assign full_charged = full_charged_open[TENANT_TOKEN_BITS-1:0];

  assign total = add_select(refill_sum, refill_carry, 1'b0);
  assign saturation = add_three(refill_sum, refill_carry, refill_ceiling_inverted, 1'b1);
  assign charged_open = add_three(refill_sum, refill_carry, refill_length_inverted, 1'b1);
  assign floor_open = add_three(refill_sum, floor_base.sum, floor_base.carry, 1'b0);

  assign charging = refill_class == CLASS_DESC;
  assign saturated = !saturation[SUM_BITS-1];
  assign limited = saturated ? 27'(ceiling) : total[26:0];
  assign full_tokens = charging && full_floor ? full_charged : 27'(ceiling);
  assign open_tokens = charging && !floor_open[SUM_BITS-1] ? charged_open[26:0] : total[26:0];
  assign above_floor = saturated ? full_floor : !floor_open[SUM_BITS-1];
  assign covered = saturated || !charged_open[SUM_BITS-1];

  // Hold operands. The debt less one is ~charged, which needs no sum of its
  // own. Dispatch adds the one back and scales the debt by 2^(10 - s), so it
  // can shift the product by a constant.
  logic [8:0] mantissa;
  logic [3:0] scale;

  assign mantissa = rate_mantissa(refill_rate);
  assign scale = 4'd10 - mantissa[8:5];

  // The frozen stage repeats its charge from the stored word: the waiting
  // descriptor's, or a plain refill while dispatch holds the word. The rate
  // of a tick is set one cycle ahead, like the refill stage's.
  sum_t                         replay_gain;
  sum_t                         replay_length_inverted;
  sum_t                         replay_floor;
  logic [TENANT_TOKEN_BITS-1:0] replay_full_charged;
  logic                         replay_full_floor;
  logic [3:0]                   replay_scale;
  logic [16:0]                  replay_ceiling;
  sum_t                         replay_total;
  sum_t                         replay_saturation;
  sum_t                         replay_charged_open;
  sum_t                         replay_floor_open;
  logic                         replay_saturated;
  logic signed [26:0]           replay_limited;
  logic [TENANT_TOKEN_BITS-1:0] replay_full_tokens;
  logic [TENANT_TOKEN_BITS-1:0] replay_open_tokens;
  logic                         replay_above_floor;
  logic                         replay_covered;

  assign replay_ceiling = {store_word[TW_BURST_HI:TW_BURST_LO], 7'd0};
  assign replay_total = add_select(stored_tokens, replay_gain, 1'b0);
  assign replay_saturation = add_three(stored_tokens, replay_gain, ~sum_t'(replay_ceiling), 1'b1);
  assign replay_charged_open = add_three(stored_tokens, replay_gain, replay_length_inverted, 1'b1);
  assign replay_floor_open = add_three(stored_tokens, replay_gain, replay_floor, 1'b0);

  assign replay_saturated = !replay_saturation[SUM_BITS-1];
  assign replay_limited = replay_saturated ? 27'(replay_ceiling) : replay_total[26:0];
  assign replay_full_tokens = charge_waiting && replay_full_floor ? replay_full_charged : 27'(replay_ceiling);
  assign replay_open_tokens = charge_waiting && !replay_floor_open[SUM_BITS-1] ? replay_charged_open[26:0]
                              : replay_total[26:0];
  assign replay_above_floor = replay_saturated ? replay_full_floor : !replay_floor_open[SUM_BITS-1];
  assign replay_covered = replay_saturated || !replay_charged_open[SUM_BITS-1];

  always_ff @(posedge clk) begin
    if (!freeze) begin
      replay_length_inverted <= refill_length_inverted;
      replay_floor <= floor_bound;
      replay_full_charged <= full_charged;
      replay_full_floor <= full_floor;
      replay_scale <= scale;
    end
    replay_gain <= tick_next ? (freeze ? sum_t'(store_word[TW_RATE_HI:TW_RATE_LO]) : sum_t'(rate_after)) : '0;
  end

  // Results of the charge or its repeat
  logic [TENANT_TOKEN_BITS-1:0] new_tokens;
  logic                         held_next;
  logic                         fits_next;
  logic [25:0]                  debt_less_one;
  logic [3:0]                   debt_scale;

  always_comb begin
    if (freeze) begin
      new_tokens = replay_saturated ? replay_full_tokens : replay_open_tokens;
      held_next = charge_waiting && !replay_covered;
      fits_next = replay_above_floor;
      debt_less_one = ~replay_charged_open[25:0];
      debt_scale = replay_scale;
    end else begin
      new_tokens = saturated ? full_tokens : open_tokens;
      held_next = charging && !covered;
      fits_next = above_floor;
      debt_less_one = ~charged_open[25:0];
      debt_scale = scale;
    end
  end

  // The refill stage's tokens are also the charge operand. A follower loads
  // the charge result in their place, so the charge starts from a register
  // rather than from a select with a large fanout.
  logic take_result;
  sum_t refill_other;

  assign take_result = freeze ? refill_follows : read_follows;

  always_comb begin
    refill_other = refill_sum;
    if (!freeze) begin
      refill_other = refilled.sum;
    end else if (tick_next) begin
      refill_other = ticked_over[SUM_BITS-1] ? ticked_sum : sum_t'({refill_burst, 7'd0});
    end
  end

  always_ff @(posedge clk) begin
    refill_sum <= take_result ? widen(new_tokens) : refill_other;
  end

  // Outgoing word, with the answer of a tenant request
  logic [63:0] answer_word;

  always_comb begin
    answer_word = refill_word;
    case (refill_class)
      CLASS_READ: begin
        answer_word[CFG_DATA_HI:CFG_DATA_LO] = {7'd0, refill_burst, refill_rate};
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
        answer_word = refill_word;
      end
    endcase
  end

  // Dispatch target
  logic [2:0] refill_target;

  always_comb begin
    refill_target = TARGET_ANSWER;
    if (refill_class == CLASS_DESC) begin
      refill_target = {1'b0, refill_word[DESC_QP_LO+1:DESC_QP_LO]};
    end
    if (refill_class == CLASS_SLICE) begin
      refill_target = {1'b0, refill_word[CFG_INDEX_LO+1:CFG_INDEX_LO]};
    end
  end

  // Charge stage state
  logic       charge_load;
  logic       valid_next;
  logic       waiting_next;
  logic [2:0] target_next;

  assign charge_load = !freeze || charge_waiting;

  always_comb begin
    valid_next = charge_valid;
    waiting_next = charge_waiting;
    target_next = charge_target;
    if (!freeze) begin
      valid_next = refill_valid && refill_class != CLASS_SWEEP && !(refill_class == CLASS_DESC && !fits_next);
      waiting_next = refill_valid && refill_class == CLASS_DESC && !fits_next;
      target_next = refill_target;
    end else if (charge_waiting) begin
      valid_next = fits_next;
      waiting_next = !fits_next;
    end
  end

  // A word whose follower is charged in this cycle is written by the follower.
  assign store_write = store_valid && !(!write_freeze && refill_valid && refill_follows);

  // The freeze is registered from the next state of the stage and of the
  // dispatch buffers, because it fans out to every register of the stage. A
  // held descriptor stays one extra cycle while dispatch multiplies its hold.
  // The issue logic and the bank write port have copies of their own, kept
  // apart in synthesis, so they are not behind the buffer tree of the stage
  // enables.
  assign freeze_next = waiting_next || (valid_next && (charge_load && held_next || !target_ready_next[target_next]));

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      freeze <= 1'b0;
      issue_freeze <= 1'b0;
      write_freeze <= 1'b0;
    end else begin
      freeze <= freeze_next;
      issue_freeze <= freeze_next;
      write_freeze <= freeze_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      charge_valid <= 1'b0;
      charge_waiting <= 1'b0;
      charge_fresh <= 1'b0;
      store_valid <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      charge_valid <= valid_next;
      charge_waiting <= waiting_next;
      charge_fresh <= charge_load && held_next;
      if (!freeze) begin
        store_valid <= refill_valid && refill_class <= CLASS_TOKENS;
        written_valid <= store_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!freeze) begin
      written_tenant <= store_tenant;
      store_tenant <= refill_tenant;
      charge_target <= refill_target;
      charge_time <= refill_class == CLASS_TIME;
      charge_word <= answer_word;
      charge_recip <= recip(mantissa[4:0]);
      store_word[TW_RATE_HI:TW_RATE_LO] <= rate_after;
      store_word[TW_BURST_HI:TW_BURST_LO] <= burst_after;
    end
    if (charge_load) begin
      charge_held <= held_next;
      charge_debt <= debt_less_one;
      charge_scale <= debt_scale;
      charge_now <= time_now;
    end
    store_word[TW_TOKENS_HI:TW_TOKENS_LO] <= new_tokens;
    store_word[TW_LAST_HI:TW_LAST_LO] <= time_now;
  end

  // Sweep beside the pipeline. One refill at a time reads in a free read
  // slot and writes in a slot that the pipeline leaves free, because a run on
  // one tenant writes back only its last result. The refill is dropped if the
  // pipeline holds the same tenant at any time in between, since that word is
  // then newer than the one read and is refilled by the pipeline anyway.
  //
  // A frozen stage leaves both banks to the sweep once the read stage's word
  // is parked, and the refill of the read stage's own tenant goes to the
  // parked copy instead of its bank. The written register is ignored in the
  // conflict while frozen, because its word is in its bank by then.
  logic [2:0]         side_stage;
  logic               side_live;
  logic               side_parked;
  logic               parked_turn;
  logic               parked_write;
  logic               side_conflict;
  logic               side_conflict_staged;
  logic [11:0]        side_elapsed_full;
  logic [63:0]        side_stored;
  logic [10:0]        side_elapsed;
  logic signed [26:0] side_tokens;
  saved_t             side_refilled;
  logic [14:0]        side_rate;
  logic [9:0]         side_burst;
  logic [11:0]        side_last;
  sum_t               side_sum;
  sum_t               side_over;
  logic [16:0]        side_ceiling;
  logic [7:0]         side_check;
  logic [63:0]        side_result;

  assign side_read_open = init_done && sweep_pending && side_stage == 3'd0 && !issue_sweep_open
                          && !(head_pop_open && head_reads && !head_follows);
  assign side_read_frozen = init_done && sweep_pending && side_stage == 3'd0 && !read_banked;
  assign side_read = issue_freeze ? side_read_frozen : side_read_open;
  assign side_check = side_stage == 3'd0 ? sweep_tenant : side_tenant;
  assign parked_turn = side_stage == 3'd0 ? issue_freeze && read_written : side_parked;
  assign side_conflict_staged = (read_valid && read_class <= CLASS_TOKENS && read_tenant == side_check && !parked_turn)
                                || (refill_valid && refill_class <= CLASS_TOKENS && refill_tenant == side_check)
                                || (store_valid && store_tenant == side_check)
                                || (written_valid && written_tenant == side_check && !issue_freeze)
                                || (side_stage != 3'd0 && side_parked && !issue_freeze);
  assign side_conflict = (issue_read && issue_tenant == side_check) || side_conflict_staged;

  assign side_stored = side_parked ? written_word : bank_read_data[side_tenant[0]];
  assign side_elapsed_full = tick_difference(time_now, side_stored[TW_LAST_HI:TW_LAST_LO]);
  assign side_sum = add_select(side_refilled.sum, side_refilled.carry, 1'b0);
  assign side_over = add_three(side_refilled.sum, side_refilled.carry, ~sum_t'(side_ceiling), 1'b1);
  assign side_ceiling = {side_burst, 7'd0};
  assign side_write = side_stage == 3'd4 && side_live && !init_busy && !side_parked && (side_take || !store_write);
  assign parked_write = side_stage == 3'd4 && side_live && side_parked && issue_freeze;
  assign side_result = {side_over[SUM_BITS-1] ? side_sum[26:0] : 27'(side_ceiling), side_last, side_rate, side_burst};

  logic [2:0] side_stage_next;
  logic       side_live_next;

  always_comb begin
    side_stage_next = side_stage;
    side_live_next = side_live && !side_conflict;
    case (side_stage)
      3'd0: begin
        side_live_next = side_live;
        if (side_read) begin
          side_stage_next = 3'd1;
          side_live_next = !side_conflict;
        end
      end
      3'd4: begin
        if (side_write || parked_write || !side_live || side_conflict) begin
          side_stage_next = 3'd0;
        end
      end
      default: begin
        side_stage_next = side_stage + 3'd1;
      end
    endcase
    if (!reset_n) begin
      side_stage_next = 3'd0;
      side_live_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    side_stage <= side_stage_next;
    side_live <= side_live_next;
  end

  always_ff @(posedge clk) begin
    if (side_read) begin
      side_tenant <= sweep_tenant;
      side_parked <= issue_freeze && read_valid && read_class <= CLASS_TOKENS && read_written
                     && read_tenant == sweep_tenant;
    end
    if (side_stage == 3'd1) begin
      side_tokens <= side_stored[TW_TOKENS_HI:TW_TOKENS_LO];
      side_elapsed <= side_elapsed_full[10:0];
      side_rate <= side_stored[TW_RATE_HI:TW_RATE_LO];
      side_burst <= side_stored[TW_BURST_HI:TW_BURST_LO];
      side_last <= time_now;
    end
    if (side_stage == 3'd2) begin
      side_refilled <= refill_rows(side_tokens, side_elapsed, side_rate, '0);
    end
    if (side_stage == 3'd3) begin
      side_word <= side_result;
    end
  end

  // Written register, or the read stage's word parked there
  always_ff @(posedge clk) begin
    if (!freeze) begin
      written_word <= store_word;
    end else if (park) begin
      written_word <= stored;
    end else if (parked_write) begin
      written_word <= side_word;
    end
  end

  // Bank write port, loaded a cycle ahead from the next state of the stage and
  // the sweep, so that only the enables wait for the next freeze. A stored
  // word with a follower behind it in a frozen stage is not written while the
  // sweep is in its last two stages, because the follower rewrites it and
  // nothing reads during a freeze. The data and address select then follows
  // from registers alone. The sweep writes only from its last stage, which
  // holds its tenant.
  logic        init_busy_next;
  logic [6:0]  init_address_next;
  logic        store_valid_next;
  logic [7:0]  store_tenant_next;
  logic [63:0] store_word_next;
  logic        follows_next;
  logic        store_write_next;
  logic        store_select_next;
  logic        store_enable_next;
  logic [63:0] side_word_next;
  logic        side_ready_next;
  logic        side_write_next;
  logic        side_due;
  logic        side_take_next;
  logic        side_ready_frozen;
  logic        frozen_before;
  logic        store_wrote;

  assign init_busy_next = !reset_n || init_busy && init_address != 7'd127;
  assign init_address_next = !reset_n ? '0 : init_address + 7'(init_busy);

  assign store_valid_next = reset_n && (write_freeze ? store_valid : refill_valid && refill_class <= CLASS_TOKENS);
  assign store_tenant_next = write_freeze ? store_tenant : refill_tenant;
  assign follows_next = reset_n && (write_freeze ? refill_valid && refill_follows : read_valid && read_follows);

  always_comb begin
    store_word_next = store_word;
    store_word_next[TW_TOKENS_HI:TW_TOKENS_LO] = new_tokens;
    store_word_next[TW_LAST_HI:TW_LAST_LO] = time_now;
    if (!write_freeze) begin
      store_word_next[TW_RATE_HI:TW_RATE_LO] = rate_after;
      store_word_next[TW_BURST_HI:TW_BURST_LO] = burst_after;
    end
  end

  assign side_word_next = side_stage == 3'd3 ? side_result : side_word;
  assign side_ready_next = side_stage_next == 3'd4 && side_live_next && !init_busy_next && !side_parked;
  assign side_due = side_stage == 3'd3 || side_stage == 3'd4;

  // In a freeze the sweep takes the write slot of a stored word that its
  // follower rewrites, or that the last slot wrote and no tick has changed
  // since. The skipped word is then in its bank whether or not the freeze
  // ends. A frozen cycle issues nothing, so the take is found from the stage
  // registers alone, which keeps the head word's decode off the select.
  assign side_ready_frozen = side_live && !side_conflict_staged && !init_busy_next && !side_parked
                             && (side_stage == 3'd3 || side_stage == 3'd4 && !side_write && !parked_write);
  assign side_take_next = side_ready_frozen && write_freeze
                          && (follows_next || frozen_before && !time_tick && store_wrote);

  assign store_write_next = store_valid_next && !(!freeze_next && follows_next) && !side_take_next;
  assign side_write_next = side_ready_next && !store_write_next;
  assign store_select_next = store_valid_next && !(follows_next && side_due) && !side_take_next;
  assign store_enable_next = store_write_next && store_select_next;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] <= init_busy_next || store_enable_next && store_tenant_next[0] == 1'(bank)
                          || side_write_next && side_tenant[0] == 1'(bank);
    end
    bank_write_address <= init_busy_next ? init_address_next
                          : (store_select_next ? store_tenant_next[7:1] : side_tenant[7:1]);
    bank_write_word <= init_busy_next ? INIT_WORD : (store_select_next ? store_word_next : side_word_next);
    side_take <= side_take_next;
    frozen_before <= freeze;
    store_wrote <= store_enable_next;
  end

  assign out_valid = charge_valid && !(charge_held && charge_fresh);
  assign out_target = charge_target;
  assign out_time = charge_time;
  assign out_word = charge_word;
  assign out_held = charge_held;
  assign out_debt = charge_debt;
  assign out_scale = charge_scale;
  assign out_recip = charge_recip;
  assign out_now = charge_now;

endmodule
