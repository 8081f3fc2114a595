// Two-entry buffer whose output and ready both come from registers
module qrl_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             pop;

  // Not ready in reset, so a word offered at the edge that clears the buffer stays with its sender
  assign in_ready = !spare_valid && reset_n;
  assign push = in_valid && !spare_valid;
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop || !out_valid) begin
        out_valid <= spare_valid || push;
      end
      if (push && out_valid && !pop) begin
        spare_valid <= 1'b1;
      end else if (pop) begin
        spare_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !out_valid) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (push && out_valid && !pop) begin
      spare_data <= in_data;
    end
  end

endmodule
