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
  logic [1:0]                 popped;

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

  // Up to two candidates a cycle, banks 0 and 1 in one cycle and banks 2 and 3 in the next. A
  // taken candidate is replaced in the cycle between, so the pairs keep up with two a cycle.
  logic        phase;
  logic        room_one;
  logic        room_two;
  logic [1:0]  first_bank;
  logic [1:0]  second_bank;
  logic        take_first;
  logic        take_second;
  logic [3:0]  take;
  logic [1:0]  push_count;
  logic [9:0]  push_first;
  logic [9:0]  push_second;

  assign room_one = count < COUNT_BITS'(QUEUE_DEPTH);
  assign room_two = count < COUNT_BITS'(QUEUE_DEPTH - 1);
  assign first_bank = {phase, 1'b0};
  assign second_bank = {phase, 1'b1};
  assign take_first = candidate_valid[first_bank] && room_one;
  assign take_second = candidate_valid[second_bank] && (candidate_valid[first_bank] ? room_two : room_one);
  assign push_count = 2'(take_first) + 2'(take_second);
  assign push_first = take_first ? {first_bank, candidate_index[first_bank]} : {second_bank, candidate_index[second_bank]};
  assign push_second = {second_bank, candidate_index[second_bank]};

  always_comb begin
    take = 4'b0;
    take[first_bank] = take_first;
    take[second_bank] = take_second;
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

    // An entry leaves the map in the cycle after it loads into the empty candidate register,
    // decoded from that register. The register cannot load again before then, because a
    // candidate stays at least one cycle.
    logic load;
    logic loaded;

    assign first_free = find_first(free_map[bank]);
    assign load = !candidate_valid[bank] && first_free[8];

    always_ff @(posedge clk) begin
      if (reset) begin
        loaded <= 1'b0;
      end else begin
        loaded <= load;
      end
    end

    // Predecoded index lines
    always_comb begin
      set_here = free_valid && free_index[9:8] == 2'(bank);
      second_here = free_second_valid && free_second_index[9:8] == 2'(bank);
      for (int line = 0; line < 16; line++) begin
        clear_high[line] = loaded && candidate_index[bank][7:4] == 4'(line);
        clear_low[line] = candidate_index[bank][3:0] == 4'(line);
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
      phase <= 1'b0;
    end else begin
      count <= count - COUNT_BITS'(popped) + COUNT_BITS'(push_count);
      phase <= !phase;
    end
  end

  // Entries free for reservation, kept in a register for the issue stage: the queue's entries
  // less those reserved by ops in flight. The entries that the charge stage reserved and did not
  // take come back one cycle late, so the register never counts an entry that is not there. The
  // late reservation only selects among the three outcomes.
  logic [1:0]            returned;
  logic [COUNT_BITS-1:0] available_kept;
  logic [COUNT_BITS-1:0] available_less_two;
  logic [COUNT_BITS-1:0] available_less_three;
  logic                  reserve_two;
  logic                  reserve_three;

  assign available_kept = available + COUNT_BITS'(push_count) + COUNT_BITS'(returned);
  assign available_less_two = available + COUNT_BITS'(push_count) + COUNT_BITS'(returned) - COUNT_BITS'(2);
  assign available_less_three = available + COUNT_BITS'(push_count) + COUNT_BITS'(returned) - COUNT_BITS'(3);
  assign reserve_two = reserve_valid && reserve_count == 2'd2;
  assign reserve_three = reserve_valid && reserve_count == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      returned <= 2'd0;
      available <= '0;
    end else begin
      returned <= unreserve_count - pop_count;
      available <= (available_kept & {COUNT_BITS{!reserve_two && !reserve_three}})
                 | (available_less_two & {COUNT_BITS{reserve_two}})
                 | (available_less_three & {COUNT_BITS{reserve_three}});
    end
  end

  always_comb begin
    for (int entry = 0; entry < 3; entry++) begin
      head[entry] = queue[entry + int'(popped)];
    end
  end

endmodule
