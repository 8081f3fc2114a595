// Timer wheel of one slice
// The wheel keeps 256 slots of QP lists in a single-port SRAM, chained through the link fields
// of the QP words. Queued inserts go to the head of a slot 1 to 255 slots after the one the
// visitor serves, and a register holding the last slot written saves the read for runs into one
// slot. Link fields go into the state banks whenever a bank's write port is free.
module qrl_slice_wheel
  import qrl_pkg::*;
#(
  parameter int INSERT_DEPTH = 8,
  parameter int LINK_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        init_active,
  input  logic [7:0]  init_slot,
  input  logic [11:0] now,
  input  logic [19:0] now_wraps,

  // Inserts
  input  logic        insert_valid,
  input  logic [8:0]  insert_qp,
  input  logic [11:0] insert_base,
  input  logic [11:0] insert_delay,
  output logic [3:0]  insert_count,
  output logic        insert_taken,

  // Link writes into the state banks
  output logic        link_valid,
  output logic [8:0]  link_qp,
  output logic [8:0]  link_value,
  input  logic        link_take,
  output logic        link_urgent,
  output logic [LINK_DEPTH-1:0]      queued_link,
  output logic [LINK_DEPTH-1:0][8:0] queued_qp,

  // Visitor
  output logic        visit_behind,
  input  logic        slot_request,
  output logic        slot_grant,
  output logic        slot_ready,
  output logic [31:0] slot_content
);

  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_INSERT_READ = 2'd1;
  localparam logic [1:0] PORT_VISIT_READ = 2'd2;

  localparam int INSERT_POINTER_BITS = $clog2(INSERT_DEPTH);
  localparam int LINK_POINTER_BITS = $clog2(LINK_DEPTH);

  // Insert queue. Each entry keeps its distance from the visited slot, which falls by one
  // whenever the visitor takes a slot, and the low bits of its target slot.
  logic [11:0]                    visit_tick_q;
  logic [19:0]                    visit_wraps;
  logic                           visit_far;
  logic                           visit_grant;
  logic [8:0]                     queue_qp [INSERT_DEPTH];
  logic signed [13:0]             queue_offset [INSERT_DEPTH];
  logic [7:0]                     queue_target [INSERT_DEPTH];
  logic [INSERT_POINTER_BITS-1:0] queue_read;
  logic [INSERT_POINTER_BITS-1:0] queue_write;
  logic [3:0]                     queue_count;
  logic                           queue_pop;

  // The new entry's distance is formed for both outcomes of this cycle's grant. A base is at most
  // a tick behind the visited slot. With the visitor less than 1,024 ticks behind now it is at
  // most 3,071 ahead, so only the top quarter of the difference is negative. Farther behind, the
  // distance is at least 1,022, which stands in for it and places the insert 255 slots ahead.
  logic [11:0]        base_ahead;
  logic signed [13:0] base_distance;
  logic signed [13:0] insert_offset;
  logic signed [13:0] insert_offset_granted;

  assign base_ahead = insert_base - visit_tick_q;
  assign base_distance = visit_far ? 14'sd1022 : {{2{&base_ahead[11:10]}}, base_ahead};
  assign insert_offset = base_distance + 14'(insert_delay);
  assign insert_offset_granted = base_distance + 14'(insert_delay) + 14'h3fff;

  always_ff @(posedge clk) begin
    for (int index = 0; index < INSERT_DEPTH; index++) begin
      if (visit_grant) begin
        queue_offset[index] <= queue_offset[index] - 14'sd1;
      end
    end
    if (insert_valid) begin
      queue_qp[queue_write] <= insert_qp;
      queue_offset[queue_write] <= (insert_offset & {14{!visit_grant}}) | (insert_offset_granted & {14{visit_grant}});
      queue_target[queue_write] <= insert_base[7:0] + insert_delay[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (insert_valid) begin
        queue_write <= queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count + 4'(insert_valid) - 4'(queue_pop);
    end
  end

  assign insert_count = queue_count;
  assign insert_taken = queue_pop;

  // Link queue
  logic [8:0]                   link_queue_qp [LINK_DEPTH];
  logic [8:0]                   link_queue_value [LINK_DEPTH];
  logic [LINK_POINTER_BITS-1:0] link_read;
  logic [LINK_POINTER_BITS-1:0] link_write;
  logic [2:0]                   link_count;
  logic                         link_push;
  logic [8:0]                   link_push_qp;
  logic [8:0]                   link_push_value;

  always_ff @(posedge clk) begin
    if (link_push) begin
      link_queue_qp[link_write] <= link_push_qp;
      link_queue_value[link_write] <= link_push_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_read <= '0;
      link_write <= '0;
      link_count <= '0;
    end else begin
      if (link_push) begin
        link_write <= link_write + 1'b1;
      end
      if (link_take) begin
        link_read <= link_read + 1'b1;
      end
      link_count <= link_count + 3'(link_push) - 3'(link_take);
    end
  end

  assign link_valid = link_count != 3'd0;

  // A link write that has waited this long asks the pipeline for a free write slot
  logic [4:0] link_age;

  always_ff @(posedge clk) begin
    if (reset || !link_valid || link_take) begin
      link_age <= 5'd0;
    end else if (!link_urgent) begin
      link_age <= link_age + 5'd1;
    end
  end

  assign link_urgent = link_age == 5'd16;

  // Queued link writes, for the visitor's link reads. The distance from the read pointer is
  // formed at the pointer's width, so that it wraps with the ring.
  always_comb begin
    for (int index = 0; index < LINK_DEPTH; index++) begin
      logic [LINK_POINTER_BITS-1:0] distance;
      distance = LINK_POINTER_BITS'(index) - link_read;
      queued_link[index] = 3'(distance) < link_count;
      queued_qp[index] = link_queue_qp[index];
    end
  end
  assign link_qp = link_queue_qp[link_read];
  assign link_value = link_queue_value[link_read];

  // Port state
  logic [1:0]  port_state;
  logic        pending_valid;
  logic [8:0]  pending_qp;
  logic [7:0]  pending_slot;
  logic [7:0]  visit_slot;
  logic        last_valid;
  logic [7:0]  last_slot;
  logic [31:0] last_content;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;

  logic        insert_write;
  logic        insert_old_valid;
  logic [8:0]  insert_old_head;
  logic [8:0]  insert_old_tail;
  logic [31:0] insert_new;
  logic        visit_hit;
  logic [7:0]  next_visit_slot;
  logic        pending_free;
  logic [7:0]  queue_slot;

  assign next_visit_slot = visit_tick_q[7:0] + 8'd1;

  // Slot of the insert at the queue head, placed 1 to 255 slots after the visited one
  always_comb begin
    if (queue_offset[queue_read] < 14'sd1) begin
      queue_slot = visit_tick_q[7:0] + 8'd1;
    end else if (queue_offset[queue_read] > 14'sd255) begin
      queue_slot = visit_tick_q[7:0] + 8'd255;
    end else begin
      queue_slot = queue_target[queue_read];
    end
  end

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = pending_slot;
    ram_write_data = 32'd0;
    insert_write = 1'b0;
    insert_old_valid = last_content[WS_VALID];
    insert_old_head = last_content[WS_HEAD_HI:WS_HEAD_LO];
    insert_old_tail = last_content[WS_TAIL_HI:WS_TAIL_LO];
    visit_grant = 1'b0;
    visit_hit = 1'b0;
    if (init_active) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = init_slot;
    end else begin
      case (port_state)
        PORT_INSERT_READ: begin
          insert_write = 1'b1;
          insert_old_valid = ram_read_data[WS_VALID];
          insert_old_head = ram_read_data[WS_HEAD_HI:WS_HEAD_LO];
          insert_old_tail = ram_read_data[WS_TAIL_HI:WS_TAIL_LO];
        end
        PORT_VISIT_READ: begin
          ram_enable = 1'b1;
          ram_write = 1'b1;
          ram_address = visit_slot;
        end
        default: begin
          if (pending_valid) begin
            if (last_valid && last_slot == pending_slot) begin
              insert_write = 1'b1;
            end else begin
              ram_enable = 1'b1;
              ram_address = pending_slot;
            end
          end else if (slot_request) begin
            visit_grant = 1'b1;
            visit_hit = last_valid && last_slot == next_visit_slot;
            ram_enable = 1'b1;
            ram_write = visit_hit;
            ram_address = next_visit_slot;
          end
        end
      endcase
      if (insert_write) begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        ram_address = pending_slot;
        ram_write_data = insert_new;
      end
    end
  end

  assign insert_new = {1'b1, 13'd0, pending_qp, insert_old_valid ? insert_old_tail : pending_qp};
  assign link_push = insert_write && insert_old_valid;
  assign link_push_qp = pending_qp;
  assign link_push_value = insert_old_head;

  // The visitor goes first once it asks, so inserts load only while it does not.
  assign pending_free = !pending_valid || insert_write;
  assign queue_pop = !init_active && queue_count != 4'd0 && pending_free && !slot_request && !visit_grant
                  && link_count <= 3'(LINK_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_state <= PORT_IDLE;
      pending_valid <= 1'b0;
      last_valid <= 1'b0;
      slot_ready <= 1'b0;
    end else begin
      slot_ready <= 1'b0;
      if (init_active) begin
        port_state <= PORT_IDLE;
        pending_valid <= 1'b0;
        last_valid <= 1'b0;
      end else begin
        case (port_state)
          PORT_INSERT_READ: begin
            port_state <= PORT_IDLE;
          end
          PORT_VISIT_READ: begin
            port_state <= PORT_IDLE;
            last_valid <= 1'b1;
            slot_ready <= 1'b1;
          end
          default: begin
            if (pending_valid && !insert_write) begin
              port_state <= PORT_INSERT_READ;
            end else if (visit_grant) begin
              if (visit_hit) begin
                slot_ready <= 1'b1;
              end else begin
                port_state <= PORT_VISIT_READ;
              end
            end
          end
        endcase
        if (insert_write) begin
          last_valid <= 1'b1;
        end
        if (queue_pop) begin
          pending_valid <= 1'b1;
        end else if (insert_write) begin
          pending_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      pending_qp <= queue_qp[queue_read];
      pending_slot <= queue_slot;
    end
    if (insert_write) begin
      last_slot <= pending_slot;
      last_content <= insert_new;
    end
    if (visit_grant) begin
      visit_slot <= next_visit_slot;
      if (visit_hit) begin
        last_content <= 32'd0;
        slot_content <= last_content;
      end
    end
    if (port_state == PORT_VISIT_READ && !init_active) begin
      last_slot <= visit_slot;
      last_content <= 32'd0;
      slot_content <= ram_read_data;
    end
  end

  // Slot being visited, with the wraps of its tick, so the visitor's lag is exact at any length.
  // It never passes now. The far test takes the lag modulo 4,096, which can only miss a far
  // visitor, and an insert is then placed early.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] visit_lag;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      {visit_wraps, visit_tick_q} <= {now_wraps, now};
    end else if (visit_grant) begin
      {visit_wraps, visit_tick_q} <= {visit_wraps, visit_tick_q} + 32'd1;
    end
  end

  assign visit_lag = now - visit_tick_q;
  assign visit_behind = {now_wraps, now} != {visit_wraps, visit_tick_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      visit_far <= 1'b0;
    end else begin
      visit_far <= visit_lag[11:10] != 2'd0;
    end
  end

  assign slot_grant = visit_grant;

  qrl_ram_256x32 u_wheel_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .addr       (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

endmodule
