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
  output logic [3:0]  occupancy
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

  always_ff @(posedge clk) begin
    if (load) begin
      if (count != 0) begin
        rel_data <= storage[read_pointer];
      end else if (push_valid) begin
        rel_data <= push_data;
      end
    end
  end

  // FIFO behind it
  always_ff @(posedge clk) begin
    if (store) begin
      storage[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      count <= count + 4'(store) - 4'(pop);
    end
  end

  assign occupancy = count + 4'(rel_valid);

endmodule
