// Pending-pool allocator of one slice
// A map of 1,024 flops marks the free entries, and each bank's lowest free entry moves into a
// candidate register. Up to two candidates a cycle move into a short queue of free entries, from
// which arrivals reserve what they may need when they issue. The charge stage then finds its
// entries at the queue head and never waits.
module qrl_slice_allocator #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic            clk,
  input  logic            reset,

  // Reservations at issue
  input  logic            reserve_valid,
  input  logic [1:0]      reserve_count,
  output logic [4:0]      available,

  // Entries taken by the charge stage
  input  logic [1:0]      pop_count,
  input  logic [1:0]      unreserve_count,
  output logic [2:0][9:0] head,

  // Entries returned by releases
  input  logic            free_valid,
  input  logic [9:0]      free_index,
  input  logic            free_second_valid,
  input  logic [9:0]      free_second_index
);

  localparam int COUNT_BITS = 5;

  logic [3:0][255:0]          free_map;
  logic [3:0]                 candidate_valid;
  logic [3:0][7:0]            candidate_index;
  logic [QUEUE_DEPTH-1:0][9:0] queue;
  logic [COUNT_BITS-1:0]      count;
  logic [COUNT_BITS-1:0]      reserved;
  logic [1:0]                 popped;
  logic [1:0]                 rotate;

  // Lowest set bit of a bank, as valid and index
  function automatic logic [8:0] find_first(input logic [255:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] group_low;
    logic [3:0]       group;
    for (int group_index = 0; group_index < 16; group_index++) begin
      group_any[group_index] = |bits[group_index*16 +: 16];
      group_low[group_index] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (bits[group_index*16 + bit_index]) begin
          group_low[group_index] = 4'(bit_index);
        end
      end
    end
    group = 4'd0;
    for (int group_index = 15; group_index >= 0; group_index--) begin
      if (group_any[group_index]) begin
        group = 4'(group_index);
      end
    end
    find_first = {|group_any, group, group_low[group]};
  endfunction

  // Choice of up to two candidates
  logic        room_one;
  logic        room_two;
  logic [3:0]  take;
  logic [1:0]  push_count;
  logic [9:0]  push_first;
  logic [9:0]  push_second;

  assign room_one = count < COUNT_BITS'(QUEUE_DEPTH);
  assign room_two = count < COUNT_BITS'(QUEUE_DEPTH - 1);

  always_comb begin
    logic [1:0] bank;
    take = 4'b0;
    push_count = 2'd0;
    push_first = 10'd0;
    push_second = 10'd0;
    for (int step = 0; step < 4; step++) begin
      bank = rotate + 2'(step);
      if (candidate_valid[bank] && (push_count == 2'd0 ? room_one : push_count == 2'd1 && room_two)) begin
        take[bank] = 1'b1;
        if (push_count == 2'd0) begin
          push_first = {bank, candidate_index[bank]};
        end else begin
          push_second = {bank, candidate_index[bank]};
        end
        push_count = push_count + 2'd1;
      end
    end
  end

  // Free map and candidates
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [255:0] clear_hit;
    logic [255:0] set_hit;
    logic [15:0]  clear_high;
    logic [15:0]  clear_low;
    logic [15:0]  set_high;
    logic [15:0]  set_low;
    logic [15:0]  second_high;
    logic [15:0]  second_low;
    logic         set_here;
    logic         second_here;
    logic [8:0]   first_free;

    // An entry leaves the map when it loads into the empty candidate register, so the map does
    // not wait for the choice.
    logic load;

    assign first_free = find_first(free_map[bank]);
    assign load = !candidate_valid[bank] && first_free[8];

    // Predecoded index lines
    always_comb begin
      set_here = free_valid && free_index[9:8] == 2'(bank);
      second_here = free_second_valid && free_second_index[9:8] == 2'(bank);
      for (int line = 0; line < 16; line++) begin
        clear_high[line] = load && first_free[7:4] == 4'(line);
        clear_low[line] = first_free[3:0] == 4'(line);
        set_high[line] = set_here && free_index[7:4] == 4'(line);
        set_low[line] = free_index[3:0] == 4'(line);
        second_high[line] = second_here && free_second_index[7:4] == 4'(line);
        second_low[line] = free_second_index[3:0] == 4'(line);
      end
      for (int entry = 0; entry < 256; entry++) begin
        clear_hit[entry] = clear_high[entry / 16] && clear_low[entry % 16];
        set_hit[entry] = (set_high[entry / 16] && set_low[entry % 16])
                      || (second_high[entry / 16] && second_low[entry % 16]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        free_map[bank] <= '1;
      end else begin
        free_map[bank] <= (free_map[bank] & ~clear_hit) | set_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        candidate_valid[bank] <= 1'b0;
      end else begin
        candidate_valid[bank] <= candidate_valid[bank] ? !take[bank] : first_free[8];
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        candidate_index[bank] <= first_free[7:0];
      end
    end
  end

  // Free-entry queue. The entries taken in the charge stage leave the queue one cycle later,
  // which keeps the charge stage's decision off the queue's shift; until then the head is seen
  // past them.
  always_ff @(posedge clk) begin
    if (reset) begin
      popped <= 2'd0;
    end else begin
      popped <= pop_count;
    end
  end

  always_ff @(posedge clk) begin
    logic [QUEUE_DEPTH-1:0][9:0] shifted;
    logic [COUNT_BITS-1:0]       remaining;
    remaining = count - COUNT_BITS'(popped);
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      shifted[entry] = queue[entry];
      if (entry + int'(popped) < QUEUE_DEPTH) begin
        shifted[entry] = queue[entry + int'(popped)];
      end
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (push_count != 2'd0 && COUNT_BITS'(entry) == remaining) begin
        shifted[entry] = push_first;
      end
      if (push_count == 2'd2 && COUNT_BITS'(entry) == remaining + 1'b1) begin
        shifted[entry] = push_second;
      end
    end
    queue <= shifted;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
      reserved <= '0;
      rotate <= 2'd0;
    end else begin
      count <= count - COUNT_BITS'(popped) + COUNT_BITS'(push_count);
      reserved <= reserved + (reserve_valid ? COUNT_BITS'(reserve_count) : '0) - COUNT_BITS'(unreserve_count);
      if (push_count != 2'd0) begin
        rotate <= rotate + 2'd1;
      end
    end
  end

  // Entries free for reservation, kept in a register for the issue stage. The entries that the
  // charge stage reserved and did not take come back one cycle late, so the register is never
  // above count - popped - reserved.
  logic [1:0] returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 2'd0;
      available <= '0;
    end else begin
      returned <= unreserve_count - pop_count;
      available <= available + COUNT_BITS'(push_count) + COUNT_BITS'(returned)
                 - (reserve_valid ? COUNT_BITS'(reserve_count) : '0);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      head[entry] = queue[entry + int'(popped)];
    end
  end

endmodule
