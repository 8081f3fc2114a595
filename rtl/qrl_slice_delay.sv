// Wheel delay of a QP that waits for tokens
// The shortfall (need minus tokens) times the reciprocal of the profile's rate mantissa is
// formed as two partial products in the first stage and summed with the rounding constant in
// the second. The third shifts by 12 plus the rate shift, which rounds the quotient up, and
// limits it. Inserts at a known tick (a hold entry) pass through with a delay of zero.
module qrl_slice_delay (
  input  logic        clk,
  input  logic        reset,

  input  logic        request_valid,
  input  logic        request_direct,
  input  logic [8:0]  request_qp,
  input  logic [11:0] request_base,
  input  logic [17:0] request_margin,
  input  logic [12:0] request_reciprocal,
  input  logic [3:0]  request_shift,

  output logic        insert_valid,
  output logic [8:0]  insert_qp,
  output logic [11:0] insert_base,
  output logic [11:0] insert_delay,
  output logic [1:0]  busy_count
);

  // Partial products
  logic        product_valid;
  logic        product_direct;
  logic [8:0]  product_qp;
  logic [11:0] product_base;
  logic [3:0]  product_shift;
  logic [12:0] product_reciprocal;
  logic [24:0] product_high;
  logic [23:0] product_low;
  logic [17:0] shortfall_less_one;

  // The margin is negative and -margin = ~margin + 1; the + 1 adds one reciprocal later.
  assign shortfall_less_one = ~request_margin;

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
      product_reciprocal <= request_reciprocal;
      product_high <= 25'(shortfall_less_one) * 25'(request_reciprocal[12:6]);
      product_low <= 24'(shortfall_less_one) * 24'(request_reciprocal[5:0]);
    end
  end

  // Sum with the rounding constant
  logic        sum_valid;
  logic        sum_direct;
  logic [8:0]  sum_qp;
  logic [11:0] sum_base;
  logic [4:0]  sum_shift;
  logic [31:0] sum;
  logic [4:0]  total_shift;
  logic [30:0] round_up;

  assign total_shift = 5'd12 + 5'(product_shift);
  assign round_up = ~(31'h7fffffff << total_shift);

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_direct <= product_direct;
      sum_qp <= product_qp;
      sum_base <= product_base;
      sum_shift <= total_shift;
      sum <= {1'b0, product_high, 6'd0} + 32'(product_low) + 32'(product_reciprocal) + 32'(round_up);
    end
  end

  // Shift and limit
  logic [31:0] quotient;
  logic [11:0] delay;

  always_comb begin
    quotient = sum >> sum_shift;
    if (sum_direct) begin
      delay = 12'd0;
    end else if (quotient == 32'd0) begin
      delay = 12'd1;
    end else if (quotient > 32'd4095) begin
      delay = 12'd4095;
    end else begin
      delay = quotient[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      insert_qp <= sum_qp;
      insert_base <= sum_base;
      insert_delay <= delay;
    end
  end

  assign busy_count = 2'(product_valid) + 2'(sum_valid) + 2'(insert_valid);

endmodule
