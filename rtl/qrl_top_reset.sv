// Reset register tree of the top level
module qrl_top_reset #(
  parameter int UNIT_COUNT = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic [UNIT_COUNT-1:0] unit_reset_n
);

  logic pin_reset_n;
  logic spine_reset_n;

  // Pin register and two tree levels
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
    spine_reset_n <= pin_reset_n;
  end

  // One leaf per unit, kept apart so that placement can put each beside its
  // loads. The attribute goes on the process, because synthesis merges
  // registers with equal inputs and only a kept register is spared.
  logic [UNIT_COUNT-1:0] leaf_reset_n;

  (* keep *)
  always_ff @(posedge clk) begin
    leaf_reset_n <= {UNIT_COUNT{spine_reset_n}};
  end

  assign unit_reset_n = leaf_reset_n;

endmodule
