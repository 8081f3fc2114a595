// Dispatch to the slices and to the answer queue.
// The hold of a held descriptor is finished here, a multiply by the reciprocal
// and a constant shift over two cycles, while the descriptor waits one extra
// cycle in the charge register. Every slice and the answer queue has a
// two-entry buffer, so the charge stage only sees registered ready signals.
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

  // Hold products, split at bit 7 of the reciprocal; adding 2^22 - 1 before
  // the shift rounds the quotient up
  logic [32:0] product_low;
  logic [31:0] product_high;

  always_ff @(posedge clk) begin
    if (in_held) begin
      product_low <= 33'(in_debt) * 33'(in_recip[6:0]) + 33'h3fffff;
      product_high <= 32'(in_debt) * 32'(in_recip[12:7]);
    end
  end

  // Release tick, with the tick added inside the same sum and a hold above
  // 2,047 ticks caught beside it
  logic [TICK_BITS-1:0] release_open;
  logic                 hold_over;
  logic [TICK_BITS-1:0] release_tick;

  assign release_open = 12'((34'({product_high, 7'd0}) + 34'(product_low) + {in_now, 22'd0}) >> 22);
  assign hold_over = {product_high, 7'd0} + 39'(product_low) >= 39'h2_0000_0000;
  assign release_tick = hold_over ? in_now + 12'(HOLD_MAX) : release_open;

  // Ready of the buffers in the next cycle, for the registered freeze of the charge stage
  for (genvar slice = 0; slice < 4; slice++) begin : g_ready
    assign target_ready_next[slice] = arr_valid[slice] && arr_ready[slice]
                                      || target_ready[slice] && !(in_valid && in_target == 3'(slice) && arr_valid[slice]);
  end

  assign target_ready_next[4] = answer_valid && answer_ready || target_ready[4] && !(answer_push && answer_valid);

  // Slices
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    qrl_top_skid #(
      .WIDTH (77)
    ) u_buffer (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (in_valid && in_target == 3'(slice)),
      .in_data   ({in_held, in_held ? release_tick : 12'd0, in_word}),
      .in_ready  (target_ready[slice]),
      .out_valid (arr_valid[slice]),
      .out_data  ({arr_held[slice], arr_release[slice], arr_data[slice]}),
      .out_ready (arr_ready[slice])
    );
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
