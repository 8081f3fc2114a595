// Dispatch to the slices and to the answer queue.
// The hold of a held descriptor is finished here, a scaled multiply by the
// reciprocal and a constant shift over two cycles, while the descriptor waits
// one extra cycle in the charge register. Every slice and the answer queue has a
// two-entry buffer, so the charge stage only sees registered ready signals. A held
// word that waits in the charge register or a slice's buffer drops its hold once
// its release tick is reached, so no slice is sent a tick that has aged.
// Time base requests are answered here and their writes applied as the answer
// is queued.
module qrl_top_dispatch
  import qrl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [TICK_BITS-1:0] time_now,
  input  logic [15:0]          prescaler,
  output logic                 time_write,
  output logic [15:0]          time_write_prescaler,
  input  logic                 in_valid,
  input  logic [2:0]           in_target,
  input  logic                 in_time,
  input  logic [63:0]          in_word,
  input  logic                 in_held,
  input  logic [25:0]          in_debt,
  input  logic [3:0]           in_scale,
  input  logic [12:0]          in_recip,
  input  logic [TICK_BITS-1:0] in_now,
  output logic [4:0]           target_ready_next,
  output logic [3:0]           arr_valid,
  output logic [3:0][63:0]     arr_data,
  output logic [3:0]           arr_held,
  output logic [3:0][11:0]     arr_release,
  input  logic [3:0]           arr_ready,
  output logic                 answer_valid,
  output logic [63:0]          answer_data,
  input  logic                 answer_ready
);

  logic [4:0] target_ready;
  logic       answer_push;

  // Hold product: (debt << scale) x reciprocal, left in carry-save form by a
  // tree of six levels and finished in the next cycle with the rounding and the
  // tick. The tenant stage sends the debt less one, and the last row adds the
  // reciprocal back at the same scale.
  typedef logic [38:0] product_t;

  typedef struct packed {
    product_t sum;
    product_t carry;
  } saved_t;

  function automatic saved_t compress(input product_t first, input product_t second, input product_t third);
    compress.sum = first ^ second ^ third;
    compress.carry = (first & second | first & third | second & third) << 1;
  endfunction

  // Carry-select sum in segments of ten bits, so no carry ripples through more than one
  function automatic product_t add_select(input product_t first, input product_t second);
    logic [10:0] low;
    logic [10:0] second_zero;
    logic [10:0] second_one;
    logic [10:0] third_zero;
    logic [10:0] third_one;
    logic [8:0]  high_zero;
    logic [8:0]  high_one;
    logic        second_carry;
    logic        third_carry;
    low = {1'b0, first[9:0]} + {1'b0, second[9:0]};
    second_zero = {1'b0, first[19:10]} + {1'b0, second[19:10]};
    second_one = {1'b0, first[19:10]} + {1'b0, second[19:10]} + 11'd1;
    third_zero = {1'b0, first[29:20]} + {1'b0, second[29:20]};
    third_one = {1'b0, first[29:20]} + {1'b0, second[29:20]} + 11'd1;
    high_zero = first[38:30] + second[38:30];
    high_one = first[38:30] + second[38:30] + 9'd1;
    second_carry = low[10] ? second_one[10] : second_zero[10];
    third_carry = second_carry ? third_one[10] : third_zero[10];
    add_select = {third_carry ? high_one : high_zero, second_carry ? third_one[9:0] : third_zero[9:0],
                  low[10] ? second_one[9:0] : second_zero[9:0], low[9:0]};
  endfunction

  function automatic saved_t hold_rows(input logic [25:0] debt_less_one, input logic [3:0] scale,
                                       input logic [12:0] reciprocal);
    logic [25:0] scaled;
    product_t    row [14];
    saved_t      level_1 [4];
    saved_t      level_2 [3];
    saved_t      level_3 [2];
    saved_t      level_4;
    saved_t      level_5;
    scaled = debt_less_one << scale;
    for (int bit_index = 0; bit_index < 13; bit_index++) begin
      row[bit_index] = reciprocal[bit_index] ? product_t'(scaled) << bit_index : '0;
    end
    row[13] = product_t'(reciprocal) << scale;
    for (int group = 0; group < 4; group++) begin
      level_1[group] = compress(row[3 * group], row[3 * group + 1], row[3 * group + 2]);
    end
    level_2[0] = compress(level_1[0].sum, level_1[0].carry, level_1[1].sum);
    level_2[1] = compress(level_1[1].carry, level_1[2].sum, level_1[2].carry);
    level_2[2] = compress(level_1[3].sum, level_1[3].carry, row[12]);
    level_3[0] = compress(level_2[0].sum, level_2[0].carry, level_2[1].sum);
    level_3[1] = compress(level_2[1].carry, level_2[2].sum, level_2[2].carry);
    level_4 = compress(level_3[0].sum, level_3[0].carry, level_3[1].sum);
    level_5 = compress(level_3[1].carry, row[13], level_4.sum);
    hold_rows = compress(level_4.carry, level_5.sum, level_5.carry);
  endfunction

  saved_t product;

  always_ff @(posedge clk) begin
    if (in_held) begin
      product <= hold_rows(in_debt, in_scale, in_recip);
    end
  end

  // Release tick: adding 2^22 - 1 before the shift rounds the hold up, and the
  // tick goes into a second sum beside it, which catches a hold above 2,047 ticks
  saved_t               rounding;
  saved_t               ticking;
  product_t             rounded;
  product_t             released;
  logic                 hold_over;
  logic [TICK_BITS-1:0] release_tick;

  assign rounding = compress(product.sum, product.carry, product_t'(22'h3fffff));
  assign ticking = compress(rounding.sum, rounding.carry, product_t'({in_now, 22'd0}));
  assign rounded = add_select(rounding.sum, rounding.carry);
  assign released = add_select(ticking.sum, ticking.carry);
  assign hold_over = rounded[38:33] != 6'd0;
  assign release_tick = hold_over ? in_now + 12'(HOLD_MAX) : released[33:22];

  // Ready of the buffers in the next cycle, for the registered freeze of the charge stage
  for (genvar slice = 0; slice < 4; slice++) begin : g_ready
    assign target_ready_next[slice] = arr_valid[slice] && arr_ready[slice]
                                      || target_ready[slice] && !(in_valid && in_target == 3'(slice) && arr_valid[slice]);
  end

  assign target_ready_next[4] = answer_valid && answer_ready || target_ready[4] && !(answer_push && answer_valid);

  // Hold of a word that waits in the charge register. Its tick is kept in a
  // register of its own, which keeps the compare off the sum above. The tick
  // lies at least one tick after the charge, and now moves at most once in 16
  // cycles, so a word checked in every cycle that it waits meets its tick
  // exactly.
  logic                 stay;
  logic                 stay_reached;
  logic [TICK_BITS-1:0] stay_release;
  logic                 stay_due;
  logic                 held;

  assign stay_due = stay && (stay_reached || stay_release == time_now);
  assign held = in_held && !stay_due;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stay <= 1'b0;
      stay_reached <= 1'b0;
    end else begin
      stay <= in_valid && !target_ready[in_target];
      stay_reached <= in_valid && !target_ready[in_target] && stay_due;
    end
  end

  always_ff @(posedge clk) begin
    stay_release <= release_tick;
  end

  // Slices, each behind a two-entry buffer whose output and ready come from
  // registers, as in qrl_top_skid, and whose words drop their hold in the same way
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic                 push;
    logic                 pop;
    logic                 spare_valid;
    logic                 spare_held;
    logic [TICK_BITS-1:0] spare_release;
    logic [63:0]          spare_word;
    logic                 out_due;
    logic                 spare_due;

    assign target_ready[slice] = !spare_valid && reset_n;
    assign push = in_valid && in_target == 3'(slice) && !spare_valid;
    assign pop = arr_valid[slice] && arr_ready[slice];
    assign out_due = arr_release[slice] == time_now;
    assign spare_due = spare_release == time_now;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        arr_valid[slice] <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        if (pop || !arr_valid[slice]) begin
          arr_valid[slice] <= spare_valid || push;
        end
        if (push && arr_valid[slice] && !pop) begin
          spare_valid <= 1'b1;
        end else if (pop) begin
          spare_valid <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop || !arr_valid[slice]) begin
        arr_held[slice] <= spare_valid ? spare_held && !spare_due : held;
        arr_release[slice] <= spare_valid ? spare_release : (held ? release_tick : 12'd0);
        arr_data[slice] <= spare_valid ? spare_word : in_word;
      end else if (out_due) begin
        arr_held[slice] <= 1'b0;
      end
      if (push && arr_valid[slice] && !pop) begin
        spare_held <= held;
        spare_release <= held ? release_tick : 12'd0;
        spare_word <= in_word;
      end else if (spare_due) begin
        spare_held <= 1'b0;
      end
    end
  end

  // Answers, with the time base read filled in
  logic [63:0] answer_word;

  always_comb begin
    answer_word = in_word;
    if (in_time && in_word[CFG_OPCODE_HI:CFG_OPCODE_LO] == OPCODE_READ) begin
      answer_word[CFG_DATA_HI:CFG_DATA_LO] = {4'd0, time_now, prescaler};
    end
  end

  assign answer_push = in_valid && in_target == 3'd4;

  qrl_top_skid #(
    .WIDTH (64)
  ) u_answer_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .in_valid  (answer_push),
    .in_data   (answer_word),
    .in_ready  (target_ready[4]),
    .out_valid (answer_valid),
    .out_data  (answer_data),
    .out_ready (answer_ready)
  );

  assign time_write = answer_push && target_ready[4] && in_time
                      && in_word[CFG_OPCODE_HI:CFG_OPCODE_LO] == OPCODE_WRITE;
  assign time_write_prescaler = in_word[CFG_DATA_LO+15:CFG_DATA_LO];

endmodule
