// Merge of the four slices' releases, round robin, and the top's answers, first.
// The answers go first because their buffer is short and a full one stops the
// tenant stage, while the slices have output queues behind their inputs.
module qrl_top_merge (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       rel_valid,
  input  logic [3:0][63:0] rel_data,
  output logic [3:0]       rel_ready,
  input  logic             answer_valid,
  input  logic [63:0]      answer_data,
  output logic             answer_ready,
  output logic             merge_valid,
  output logic [63:0]      merge_data,
  input  logic             egress_ready
);

  logic [4:0]       head_valid;
  logic [4:0][63:0] head_data;
  logic [4:0]       head_pop;

  // Input registers
  for (genvar slice = 0; slice < 4; slice++) begin : g_input
    qrl_top_skid #(
      .WIDTH (64)
    ) u_input (
      .clk       (clk),
      .reset_n   (reset_n),
      .in_valid  (rel_valid[slice]),
      .in_data   (rel_data[slice]),
      .in_ready  (rel_ready[slice]),
      .out_valid (head_valid[slice]),
      .out_data  (head_data[slice]),
      .out_ready (head_pop[slice])
    );
  end

  assign head_valid[4] = answer_valid;
  assign head_data[4] = answer_data;
  assign answer_ready = head_pop[4];

  // Round robin, starting after the last input served
  logic [2:0] last_grant;
  logic [4:0] after_last;
  logic [4:0] grant;
  logic [2:0] grant_index;
  logic       merge_load;

  always_comb begin
    for (int input_index = 0; input_index < 5; input_index++) begin
      after_last[input_index] = 3'(input_index) > last_grant;
    end
  end

  always_comb begin
    grant = '0;
    grant_index = last_grant;
    for (int input_index = 4; input_index >= 0; input_index--) begin
      if (head_valid[input_index]) begin
        grant = 5'd1 << input_index;
        grant_index = 3'(input_index);
      end
    end
    for (int input_index = 4; input_index >= 0; input_index--) begin
      if (head_valid[input_index] && after_last[input_index]) begin
        grant = 5'd1 << input_index;
        grant_index = 3'(input_index);
      end
    end
    if (head_valid[4]) begin
      grant = 5'b10000;
      grant_index = 3'd4;
    end
  end

  // Merge register
  assign merge_load = !merge_valid || egress_ready;
  assign head_pop = merge_load ? grant : 5'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_valid <= 1'b0;
      last_grant <= 3'd4;
    end else if (merge_load) begin
      merge_valid <= |head_valid;
      if (|head_valid) begin
        last_grant <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_data <= head_data[grant_index];
    end
  end

endmodule
