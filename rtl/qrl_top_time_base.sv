// Prescaler and tick counter shared by the top and the slices
module qrl_top_time_base
  import qrl_pkg::*;
#(
  parameter int COPY_COUNT = 5
) (
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  write,
  input  logic [15:0]                           write_prescaler,
  output logic [15:0]                           prescaler,
  output logic                                  tick_next,
  output logic [COPY_COUNT-1:0][TICK_BITS-1:0]  time_now,
  output logic [COPY_COUNT-1:0]                 time_tick
);

  logic [15:0]          cycle_count;
  logic [15:0]          cycle_next;
  logic [15:0]          cycle_after;
  logic [15:0]          prescaler_next;
  logic [TICK_BITS-1:0] now_next;

  assign cycle_next = cycle_count + 16'd1;
  assign cycle_after = cycle_count + 16'd2;
  assign prescaler_next = write ? write_prescaler : prescaler;
  assign now_next = time_now[COPY_COUNT-1] + 1'b1;

  // tick_next is high in the cycle before each tick, so the tenant stage can
  // refill a cycle ahead from a register. It is found from the count and the
  // prescaler of the next cycle, and a prescaler of at least 16 never ticks in
  // two cycles running.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescaler <= PRESCALER_DEFAULT;
      cycle_count <= '0;
      tick_next <= 1'b0;
    end else begin
      prescaler <= prescaler_next;
      cycle_count <= tick_next ? '0 : cycle_next;
      tick_next <= !tick_next && cycle_after >= prescaler_next;
    end
  end

  // One copy of now and the tick for each group of loads, loaded together.
  // They are kept apart in synthesis so that placement can put each beside
  // its loads, because a single register drives a net across the die. Each
  // copy is a variable of its own, since synthesis merges equal bits of one
  // register. time_tick is high in the first cycle of each new value of
  // time_now.
  for (genvar copy = 0; copy < COPY_COUNT; copy++) begin : g_copy
    logic [TICK_BITS-1:0] now;
    logic                 tick;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        now <= '0;
        tick <= 1'b0;
      end else begin
        if (tick_next) begin
          now <= now_next;
        end
        tick <= tick_next;
      end
    end

    assign time_now[copy] = now;
    assign time_tick[copy] = tick;
  end

endmodule
