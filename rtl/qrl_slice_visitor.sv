// Wheel visitor of one slice
// When a tick has begun the visitor reads and clears the next slot and walks its list, reading
// each QP's word from its state bank for the head and the link to the next QP. Each QP gets one
// of several contexts, which reads the head entry from the pool and issues release ops until
// the list is empty or the QP is reinserted, so visits of several QPs overlap. A context probes
// the QP through the pipeline instead when an op on it had not reached the SRAM at the read.
module qrl_slice_visitor
  import qrl_pkg::*;
#(
  parameter int CONTEXTS = 8,
  parameter int TAG_BITS = 3,
  parameter int AHEAD = 4,
  parameter int QUEUE_DEPTH = 4,
  parameter int LINK_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        init_done,
  input  logic [11:0]                 now,

  // Wheel
  input  logic [11:0]                 visit_tick,
  output logic                        slot_request,
  input  logic                        slot_grant,
  input  logic                        slot_ready,
  input  logic [31:0]                 slot_content,

  // Word reads from the state banks
  output logic                        word_read_valid,
  output logic [8:0]                  word_read_qp,
  input  logic                        word_read_grant,
  input  logic [28:0]                 word_read_data,
  input  logic [3:0]                  stage_state,
  input  logic [3:0][8:0]             stage_qp,
  input  logic [LINK_DEPTH-1:0]       queued_link,
  input  logic [LINK_DEPTH-1:0][8:0]  queued_qp,

  // Pool read
  output logic                        pool_read_valid,
  output logic [9:0]                  pool_read_index,
  input  logic                        pool_read_grant,
  input  logic [63:0]                 pool_read_data,
  input  logic                        pool_write_valid,
  input  logic [9:0]                  pool_write_index,

  // Ops into the QP pipeline
  output logic                        op_valid,
  output logic                        op_release,
  output logic [8:0]                  op_qp,
  output logic [9:0]                  op_head,
  output logic [63:0]                 op_entry,
  output logic [TAG_BITS-1:0]         op_tag,
  output logic                        op_stale,
  input  logic                        op_take,

  // Results from the write-back stage
  input  logic                        result_valid,
  input  logic [TAG_BITS-1:0]         result_tag,
  input  logic [1:0]                  result_code,
  input  logic [9:0]                  result_head,
  input  logic [9:0]                  result_tail,
  input  logic                        result_pending
);

  localparam logic [1:0] RESULT_RETRY = 2'd1;
  localparam logic [1:0] RESULT_CONTINUE = 2'd2;

  localparam logic [1:0] CONTEXT_FREE = 2'd0;
  localparam logic [1:0] CONTEXT_PROBE = 2'd1;
  localparam logic [1:0] CONTEXT_PROBE_WAIT = 2'd2;
  localparam logic [1:0] CONTEXT_ACTIVE = 2'd3;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_SLOT = 2'd1;
  localparam logic [1:0] WALK_READ = 2'd2;
  localparam logic [1:0] WALK_DATA = 2'd3;

  logic [CONTEXTS-1:0][1:0]  state;
  logic [CONTEXTS-1:0][8:0]  qp;
  logic [CONTEXTS-1:0][9:0]  next_pointer;
  logic [CONTEXTS-1:0][9:0]  tail;

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------

  logic [1:0]  walk_state;
  logic [8:0]  walk_qp;
  logic [8:0]  walk_tail;
  logic [11:0] lag;
  logic        due;
  logic        free_found;
  logic [TAG_BITS-1:0]  free_context;
  logic        emit;
  logic        link_hazard;
  logic        state_hazard;
  logic        walk_probe;
  logic [9:0]  walk_head;
  logic [9:0]  walk_tail_entry;
  logic [8:0]  walk_link;

  // A slot is due once now has reached its tick
  assign lag = now - visit_tick;
  assign due = init_done && lag != 12'd0 && !lag[11];

  always_comb begin
    free_found = 1'b0;
    free_context = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (state[index] == CONTEXT_FREE) begin
        free_found = 1'b1;
        free_context = TAG_BITS'(index);
      end
    end
  end

  // A queued link write for the QP makes the SRAM's link stale, so the read waits for it. An op
  // on the QP between read and write-back may hold a newer head, so the context probes instead.
  always_comb begin
    link_hazard = 1'b0;
    state_hazard = 1'b0;
    for (int index = 0; index < LINK_DEPTH; index++) begin
      if (queued_link[index] && queued_qp[index] == walk_qp) begin
        link_hazard = 1'b1;
      end
    end
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_state[stage] && stage_qp[stage] == walk_qp) begin
        state_hazard = 1'b1;
      end
    end
  end

  // A context is free when the read goes out, and stays free until the data is back, because
  // only the walker takes contexts.
  assign word_read_valid = walk_state == WALK_READ && free_found && !link_hazard;
  assign word_read_qp = walk_qp;
  assign emit = walk_state == WALK_DATA;
  assign slot_request = walk_state == WALK_IDLE && due;

  assign walk_head = word_read_data[QW_HEAD_HI:QW_HEAD_LO];
  assign walk_tail_entry = word_read_data[QW_TAIL_HI:QW_TAIL_LO];
  assign walk_link = word_read_data[QW_LINK_HI:QW_LINK_LO];

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          if (slot_grant) begin
            walk_state <= WALK_SLOT;
          end
        end
        WALK_SLOT: begin
          if (slot_ready) begin
            walk_state <= slot_content[WS_VALID] ? WALK_READ : WALK_IDLE;
          end
        end
        WALK_READ: begin
          if (word_read_grant) begin
            walk_state <= WALK_DATA;
          end
        end
        default: begin
          walk_state <= (walk_qp == walk_tail) ? WALK_IDLE : WALK_READ;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_SLOT) begin
      walk_qp <= slot_content[WS_HEAD_HI:WS_HEAD_LO];
      walk_tail <= slot_content[WS_TAIL_HI:WS_TAIL_LO];
    end else if (walk_state == WALK_DATA) begin
      walk_qp <= walk_link;
    end
    if (word_read_grant) begin
      walk_probe <= state_hazard;
    end
  end

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------

  // Reads ahead along a list: each entry's next field names the entry to read after it. A
  // context never reads the tail it knows. Past it, a release could act on a list that emptied
  // and was refilled meanwhile, and put the QP on the wheel a second time.
  logic [CONTEXTS-1:0]       ended;
  logic [CONTEXTS-1:0]       retry;
  logic [CONTEXTS-1:0]       reading;
  logic [CONTEXTS-1:0][2:0]  outstanding;

  // Release queue, in the order of the reads
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][8:0]          queue_qp;
  logic [QUEUE_DEPTH-1:0][9:0]          queue_pointer;
  logic [QUEUE_DEPTH-1:0][63:0]         queue_entry;
  logic [QUEUE_DEPTH-1:0]               queue_stale;
  logic [2:0]                           queue_count;

  logic                read_found;
  logic [TAG_BITS-1:0] read_context;
  logic                probe_found;
  logic [TAG_BITS-1:0] probe_context;
  logic                data_valid;
  logic [TAG_BITS-1:0] data_context;
  logic [9:0]          data_pointer;
  logic                push;
  logic                pop;
  logic [TAG_BITS-1:0] rotate;

  // A context reads when it has no read under way, is under its limit and the queue has room.
  always_comb begin
    logic [TAG_BITS-1:0] index;
    read_found = 1'b0;
    read_context = '0;
    probe_found = 1'b0;
    probe_context = '0;
    for (int step = CONTEXTS - 1; step >= 0; step--) begin
      index = rotate + TAG_BITS'(step);
      if (state[index] == CONTEXT_ACTIVE && !ended[index] && !reading[index] && outstanding[index] < 3'(AHEAD)
          && next_pointer[index] != tail[index]) begin
        read_found = 1'b1;
        read_context = index;
      end
      if (state[index] == CONTEXT_PROBE) begin
        probe_found = 1'b1;
        probe_context = index;
      end
    end
    if (3'(queue_count) + 3'(data_valid) >= 3'(QUEUE_DEPTH)) begin
      read_found = 1'b0;
    end
  end

  assign pool_read_valid = read_found;
  assign pool_read_index = next_pointer[read_context];

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate <= '0;
    end else if (pool_read_grant) begin
      rotate <= rotate + 1'b1;
    end
  end

  // The pool data comes back in the cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= pool_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pool_read_grant) begin
      data_context <= read_context;
      data_pointer <= pool_read_index;
    end
  end

  // Ops: releases from the queue first, then probes
  assign push = data_valid;
  assign pop = op_take && queue_count != 3'd0;

  assign op_valid = queue_count != 3'd0 || probe_found;
  assign op_release = queue_count != 3'd0;
  assign op_qp = (queue_count != 3'd0) ? queue_qp[0] : qp[probe_context];
  assign op_head = queue_pointer[0];
  assign op_entry = queue_entry[0];
  assign op_tag = (queue_count != 3'd0) ? queue_tag[0] : probe_context;
  assign op_stale = queue_stale[0] || (pool_write_valid && pool_write_index == queue_pointer[0]);

  // A pool write to an entry in the queue makes its read stale; the release then does nothing.
  always_ff @(posedge clk) begin
    logic [2:0] remaining;
    remaining = queue_count - 3'(pop);
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      int source;
      source = index + int'(pop);
      if (source < QUEUE_DEPTH) begin
        queue_tag[index] <= queue_tag[source];
        queue_qp[index] <= queue_qp[source];
        queue_pointer[index] <= queue_pointer[source];
        queue_entry[index] <= queue_entry[source];
        queue_stale[index] <= queue_stale[source]
                           || (pool_write_valid && pool_write_index == queue_pointer[source]);
      end
      if (push && 3'(index) == remaining) begin
        queue_tag[index] <= data_context;
        queue_qp[index] <= qp[data_context];
        queue_pointer[index] <= data_pointer;
        queue_entry[index] <= pool_read_data;
        queue_stale[index] <= pool_write_valid && pool_write_index == data_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic       result_here;
    logic       granted;
    logic       returned;
    logic [2:0] outstanding_next;
    logic       ended_next;

    assign result_here = result_valid && result_tag == TAG_BITS'(index);
    assign granted = pool_read_grant && read_context == TAG_BITS'(index);
    assign returned = result_here && state[index] == CONTEXT_ACTIVE;
    assign outstanding_next = outstanding[index] + 3'(granted) - 3'(returned);
    assign ended_next = ended[index] || (returned && result_code != RESULT_CONTINUE);

    always_ff @(posedge clk) begin
      if (reset) begin
        state[index] <= CONTEXT_FREE;
      end else begin
        case (state[index])
          CONTEXT_FREE: begin
            if (emit && free_context == TAG_BITS'(index)) begin
              if (walk_probe) begin
                state[index] <= CONTEXT_PROBE;
              end else if (walk_head != walk_tail_entry) begin
                state[index] <= CONTEXT_ACTIVE;
              end
            end
          end
          CONTEXT_PROBE: begin
            if (op_take && queue_count == 3'd0 && probe_context == TAG_BITS'(index)) begin
              state[index] <= CONTEXT_PROBE_WAIT;
            end
          end
          CONTEXT_PROBE_WAIT: begin
            if (result_here) begin
              state[index] <= result_pending ? CONTEXT_ACTIVE : CONTEXT_FREE;
            end
          end
          default: begin
            // Once ended, the context waits for its last release and probes again after a
            // release that found its read stale. Having released up to the tail it knew, it
            // probes again for the list's new tail.
            if (ended_next && outstanding_next == 3'd0 && !reading[index] && !granted) begin
              state[index] <= (retry[index] || (returned && result_code == RESULT_RETRY && !ended[index]))
                            ? CONTEXT_PROBE : CONTEXT_FREE;
            end else if (!ended_next && outstanding_next == 3'd0 && !reading[index] && !granted
                         && next_pointer[index] == tail[index]) begin
              state[index] <= CONTEXT_PROBE;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (reset || state[index] != CONTEXT_ACTIVE) begin
        ended[index] <= 1'b0;
        retry[index] <= 1'b0;
        outstanding[index] <= 3'd0;
        reading[index] <= 1'b0;
      end else begin
        ended[index] <= ended_next;
        if (returned && result_code == RESULT_RETRY && !ended[index]) begin
          retry[index] <= 1'b1;
        end
        outstanding[index] <= outstanding_next;
        if (granted) begin
          reading[index] <= 1'b1;
        end else if (data_valid && data_context == TAG_BITS'(index)) begin
          reading[index] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (emit && free_context == TAG_BITS'(index)) begin
        qp[index] <= walk_qp;
        next_pointer[index] <= walk_head;
        tail[index] <= walk_tail_entry;
      end
      if (result_here && state[index] == CONTEXT_PROBE_WAIT) begin
        next_pointer[index] <= result_head;
        tail[index] <= result_tail;
      end
      if (data_valid && data_context == TAG_BITS'(index)) begin
        next_pointer[index] <= pool_read_data[PE_NEXT_HI:PE_NEXT_LO];
      end
    end
  end

endmodule
