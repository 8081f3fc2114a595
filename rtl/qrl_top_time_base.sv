// Prescaler and tick counter shared by the top and the slices
module qrl_top_time_base
  import qrl_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 write,
  input  logic [15:0]          write_prescaler,
  output logic [15:0]          prescaler,
  output logic [TICK_BITS-1:0] time_now,
  output logic                 time_tick
);

  logic [15:0] cycle_count;
  logic [15:0] cycle_next;

  assign cycle_next = cycle_count + 16'd1;

  // time_tick is high in the first cycle of each new value of time_now.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prescaler <= PRESCALER_DEFAULT;
      cycle_count <= '0;
      time_now <= '0;
      time_tick <= 1'b0;
    end else begin
      if (write) begin
        prescaler <= write_prescaler;
      end
      if (cycle_next >= prescaler) begin
        cycle_count <= '0;
        time_now <= time_now + 1'b1;
        time_tick <= 1'b1;
      end else begin
        cycle_count <= cycle_next;
        time_tick <= 1'b0;
      end
    end
  end

endmodule
