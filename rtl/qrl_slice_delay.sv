// Wheel delay of a QP that waits for tokens
// The shortfall (need minus tokens) times the reciprocal of the profile's rate mantissa is
// formed in carry-save form in the first stage and summed with the rounding constant in the
// second. The third shifts by 12 plus the rate shift, which rounds the quotient up, and limits
// it. Inserts at a known tick (a hold entry) pass through with a delay of zero.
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

  // Carry-save step: three words to a sum word and a carry word with the same total
  typedef struct packed {
    logic [31:0] sum;
    logic [31:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    compress.sum = a ^ b ^ c;
    compress.carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
  endfunction

  // Product in carry-save form, with no carry chain in this stage. The words wrap at 32 bits,
  // like the sum of the next stage, which never reaches 2^32.
  logic        product_valid;
  logic        product_direct;
  logic [8:0]  product_qp;
  logic [11:0] product_base;
  logic [3:0]  product_shift;
  logic [12:0] product_reciprocal;
  logic [31:0] product_sum;
  logic [31:0] product_carry;
  logic [17:0] shortfall_less_one;
  carry_save_t product;

  // The margin is negative and -margin = ~margin + 1; the + 1 adds one reciprocal later.
  assign shortfall_less_one = ~request_margin;

  always_comb begin
    logic [12:0][31:0] rows;
    carry_save_t first_a;
    carry_save_t first_b;
    carry_save_t first_c;
    carry_save_t first_d;
    carry_save_t second_a;
    carry_save_t second_b;
    carry_save_t second_c;
    carry_save_t third_a;
    carry_save_t third_b;
    carry_save_t fourth;
    for (int row = 0; row < 13; row++) begin
      rows[row] = (32'(shortfall_less_one) << row) & {32{request_reciprocal[row]}};
    end
    first_a = compress(rows[0], rows[1], rows[2]);
    first_b = compress(rows[3], rows[4], rows[5]);
    first_c = compress(rows[6], rows[7], rows[8]);
    first_d = compress(rows[9], rows[10], rows[11]);
    second_a = compress(first_a.sum, first_a.carry, first_b.sum);
    second_b = compress(first_b.carry, first_c.sum, first_c.carry);
    second_c = compress(first_d.sum, first_d.carry, rows[12]);
    third_a = compress(second_a.sum, second_a.carry, second_b.sum);
    third_b = compress(second_b.carry, second_c.sum, second_c.carry);
    fourth = compress(third_a.sum, third_a.carry, third_b.sum);
    product = compress(fourth.sum, fourth.carry, third_b.carry);
  end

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
      product_sum <= product.sum;
      product_carry <= product.carry;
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
      sum <= product_sum + product_carry + 32'(product_reciprocal) + 32'(round_up);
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
