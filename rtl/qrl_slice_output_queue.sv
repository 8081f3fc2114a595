// Output queue of one slice
// Words from the charge stage go straight into the rel register when the queue behind it is
// empty, which gives the fast path its fixed latency. Otherwise they wait in a small FIFO in
// arrival order. The occupancy counts the rel register, so the issue stage can keep room for
// every op in flight.
module qrl_slice_output_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  input  logic        rel_ready,
  output logic        rel_valid,
  output logic [63:0] rel_data,
  output logic [3:0]  occupancy,
  output logic        leaving
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [63:0]             storage [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [3:0]              count;
  logic                    load;
  logic                    pop;
  logic                    store;

  // Rel register
  assign load = !rel_valid || rel_ready;
  assign pop = load && count != 0;
  assign store = push_valid && !(load && count == 0);

  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else if (load) begin
      rel_valid <= count != 0 || push_valid;
    end
  end

  // The data registers load without looking at push_valid, which comes late from the charge
  // stage; rel_valid and the pointers alone depend on it.
  always_ff @(posedge clk) begin
    if (load) begin
      rel_data <= (count != 0) ? storage[read_pointer] : push_data;
    end
  end

  // FIFO behind it
  always_ff @(posedge clk) begin
    if (count != 4'(DEPTH)) begin
      storage[write_pointer] <= push_data;
    end
  end

  // Every count is formed ahead of the late push, which only selects through and-or terms, so
  // synthesis keeps the adders ahead of it.
  logic [3:0]              count_less;
  logic [3:0]              count_more;
  logic [POINTER_BITS-1:0] write_next;
  logic [3:0]              occupancy_less;
  logic [3:0]              occupancy_more;

  assign count_less = count - 4'd1;
  assign count_more = count + 4'd1;
  assign write_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      write_pointer <= (write_next & {POINTER_BITS{store}}) | (write_pointer & {POINTER_BITS{!store}});
      count <= (count_more & {4{store && !pop}}) | (count_less & {4{pop && !store}}) | (count & {4{store == pop}});
    end
  end

  // Words held, the rel register included, in a register of its own
  assign leaving = rel_valid && rel_ready;
  assign occupancy_less = occupancy - 4'd1;
  assign occupancy_more = occupancy + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 4'd0;
    end else begin
      occupancy <= (occupancy_more & {4{push_valid && !leaving}})
                 | (occupancy_less & {4{leaving && !push_valid}})
                 | (occupancy & {4{push_valid == leaving}});
    end
  end

endmodule
