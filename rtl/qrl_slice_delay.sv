// Wheel delay of a QP that waits for tokens
// The shortfall (need minus tokens) is multiplied by the reciprocal of the profile's rate
// mantissa in the first stage and shifted by 12 plus the rate shift, rounding up, in the
// second. Inserts at a known tick (a hold entry) pass through with a delay of zero.
module qrl_slice_delay
  import qrl_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        request_valid,
  input  logic        request_direct,
  input  logic [8:0]  request_qp,
  input  logic [11:0] request_base,
  input  logic [18:0] request_margin,
  input  logic [4:0]  request_mantissa,
  input  logic [3:0]  request_shift,

  output logic        insert_valid,
  output logic [8:0]  insert_qp,
  output logic [11:0] insert_base,
  output logic [11:0] insert_delay,
  output logic [1:0]  busy_count
);

  // Multiply stage
  logic        product_valid;
  logic        product_direct;
  logic [8:0]  product_qp;
  logic [11:0] product_base;
  logic [3:0]  product_shift;
  logic [30:0] product;
  logic [17:0] shortfall;

  assign shortfall = 18'(-request_margin);

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      product_direct <= request_direct;
      product_qp <= request_qp;
      product_base <= request_base;
      product_shift <= request_shift;
      product <= 31'(shortfall) * 31'(recip(request_mantissa));
    end
  end

  // Shift and round up
  logic [4:0]  total_shift;
  logic [30:0] quotient;
  logic [30:0] remainder_mask;
  logic [30:0] rounded;
  logic [11:0] delay;

  always_comb begin
    total_shift = 5'd12 + 5'(product_shift);
    quotient = product >> total_shift;
    remainder_mask = ~(31'h7fffffff << total_shift);
    rounded = quotient + 31'(|(product & remainder_mask));
    if (product_direct) begin
      delay = 12'd0;
    end else if (rounded == 31'd0) begin
      delay = 12'd1;
    end else if (rounded > 31'd4095) begin
      delay = 12'd4095;
    end else begin
      delay = rounded[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      insert_qp <= product_qp;
      insert_base <= product_base;
      insert_delay <= delay;
    end
  end

  assign busy_count = 2'(product_valid) + 2'(insert_valid);

endmodule
