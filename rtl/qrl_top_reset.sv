// Reset register tree of the top level
module qrl_top_reset #(
  parameter int UNIT_COUNT = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  spine_reset_n,
  output logic [UNIT_COUNT-1:0] unit_reset_n
);

  logic pin_reset_n;

  // Pin register and two tree levels
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
    spine_reset_n <= pin_reset_n;
  end

  // One leaf per unit, kept apart so that placement can put each beside its
  // loads. Synthesis merges registers with equal inputs, so each leaf is a
  // variable of its own with the attribute on its process.
  for (genvar unit = 0; unit < UNIT_COUNT; unit++) begin : g_leaf
    logic leaf_reset_n;

    (* keep *)
    always_ff @(posedge clk) begin
      leaf_reset_n <= spine_reset_n;
    end

    assign unit_reset_n[unit] = leaf_reset_n;
  end

endmodule
