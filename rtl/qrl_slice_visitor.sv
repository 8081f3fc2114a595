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
  parameter int AHEAD = 7,
  parameter int QUEUE_DEPTH = 4,
  parameter int LINK_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        init_done,

  // Wheel
  input  logic                        visit_behind,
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
  input  logic [3:0]                  pool_write_banks,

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
  logic [CONTEXTS-1:0]       open_list;

  // ---------------------------------------------------------------------------
  // Walker
  // ---------------------------------------------------------------------------

  logic [1:0]  walk_state;
  logic [8:0]  walk_qp;
  logic [8:0]  walk_tail;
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

  // A slot is due once now has reached its tick. The test is a cycle old, which is safe because
  // the walker leaves its idle state for at least a cycle after every grant.
  always_ff @(posedge clk) begin
    if (reset) begin
      due <= 1'b0;
    end else begin
      due <= init_done && visit_behind;
    end
  end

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
  logic [CONTEXTS-1:0]       ended_soon;

  // Release queue, in the order of the reads
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][8:0]          queue_qp;
  logic [QUEUE_DEPTH-1:0][9:0]          queue_pointer;
  logic [QUEUE_DEPTH-1:0][63:0]         queue_entry;
  logic [QUEUE_DEPTH-1:0]               queue_stale;
  logic [2:0]                           queue_count;

  logic                read_found;
  logic [TAG_BITS-1:0] read_context;
  logic                probe_offer;
  logic [TAG_BITS-1:0] probe_context;
  logic                data_valid;
  logic [TAG_BITS-1:0] data_context;
  logic [9:0]          data_pointer;
  logic                push;
  logic                pop;
  logic [TAG_BITS-1:0] rotate;
  logic                chain_allowed;
  logic                chain_read;
  logic [9:0]          chain_next;
  logic [9:0]          data_tail;
  logic                pick_found;
  logic [TAG_BITS-1:0] pick_context;

  // A context reads when it has no read under way, is under its limit and the queue has room,
  // and its entry is in a pool bank that no append writes in this cycle. The search starts at
  // the rotating pointer.
  logic [CONTEXTS-1:0] eligible;
  logic [CONTEXTS-1:0] eligible_after;
  logic [CONTEXTS-1:0] read_pick;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      eligible[index] = state[index] == CONTEXT_ACTIVE && !ended[index] && !reading[index]
                     && outstanding[index] < 3'(AHEAD) && open_list[index]
                     && !pool_write_banks[next_pointer[index][9:8]];
      eligible_after[index] = eligible[index] && TAG_BITS'(index) >= rotate;
    end
  end

  always_comb begin
    logic [CONTEXTS-1:0] search;
    search = (eligible_after != '0) ? eligible_after : eligible;
    read_pick = search & (~search + 1'b1);
    pick_context = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      if (read_pick[index]) begin
        pick_context = TAG_BITS'(index);
      end
    end
    pick_found = eligible != '0 && 3'(queue_count) + 3'(data_valid) < 3'(QUEUE_DEPTH);
  end

  // Chained read: the context whose data is back reads the entry that the data names, ahead of
  // the rotating pick. Everything but the compare and the bank test comes from flops, because
  // the pool's output, this logic and the pool's address form one path.
  assign chain_next = pool_read_data[PE_NEXT_HI:PE_NEXT_LO];
  assign chain_allowed = data_valid && state[data_context] == CONTEXT_ACTIVE && !ended_soon[data_context]
                      && outstanding[data_context] < 3'(AHEAD)
                      && 3'(queue_count) + 3'(data_valid) < 3'(QUEUE_DEPTH);
  assign chain_read = chain_allowed && chain_next != data_tail && !pool_write_banks[chain_next[9:8]];
  assign data_tail = tail[data_context];

  always_comb begin
    logic [9:0] picked;
    picked = '0;
    for (int index = 0; index < CONTEXTS; index++) begin
      picked = picked | (next_pointer[index] & {10{read_pick[index]}});
    end
    pool_read_index = chain_read ? chain_next : picked;
    read_context = chain_read ? data_context : pick_context;
    read_found = chain_read || pick_found;
  end

  // Probes are picked a cycle ahead in turn, so the op port comes from flip-flops. The picked
  // context keeps its place until its probe issues, and the pick then moves on to the next
  // probing context, so no context waits for more than one probe of each other context. A
  // context that entered the probe state in this cycle waits for the next pick.
  logic [CONTEXTS-1:0] probing;
  logic [CONTEXTS-1:0] probing_other;
  logic [TAG_BITS-1:0] probe_other;
  logic [TAG_BITS-1:0] probe_next;
  logic                probe_found_next;
  logic                probe_take;

  always_comb begin
    for (int index = 0; index < CONTEXTS; index++) begin
      probing[index] = state[index] == CONTEXT_PROBE;
      probing_other[index] = probing[index] && probe_context != TAG_BITS'(index);
    end
    probe_other = probe_context;
    for (int step = CONTEXTS - 1; step >= 1; step--) begin
      logic [TAG_BITS-1:0] index;
      index = probe_context + TAG_BITS'(step);
      if (probing[index]) begin
        probe_other = index;
      end
    end
    probe_next = (probing[probe_context] && !probe_take) ? probe_context : probe_other;
    probe_found_next = probing_other != '0 || (probing[probe_context] && !probe_take);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_context <= '0;
    end else begin
      probe_context <= probe_next;
    end
  end

  assign pool_read_valid = read_found;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate <= '0;
    end else if (pool_read_grant && !chain_read) begin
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

  // Ops: a waiting probe and the queue head take turns, and a probe on offer stays on offer
  // until it issues. Under load the other contexts keep the queue filled, so a probe must not
  // wait for it to empty. The queue is a ring, so the op port takes nothing from the grant but
  // the read pointer.
  localparam int QUEUE_POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_POINTER_BITS-1:0] queue_read;
  logic [QUEUE_POINTER_BITS-1:0] queue_write;
  logic                          release_last;
  logic                          probe_offer_next;

  assign push = data_valid;
  assign pop = op_take && op_release;
  assign probe_take = op_take && probe_offer;

  assign op_valid = op_release || probe_offer;
  assign op_release = queue_count != 3'd0 && !probe_offer;

  // The QP on offer is kept in a flop of its own, because the pipeline matches it against the
  // ops ahead before its arbitration. It is formed from the next cycle's queue head or probe.
  logic [2:0]                    queue_next;
  logic [QUEUE_POINTER_BITS-1:0] queue_read_next;

  assign queue_next = queue_count + 3'(push) - 3'(pop);
  assign queue_read_next = queue_read + QUEUE_POINTER_BITS'(pop);
  assign probe_offer_next = probe_found_next
                         && (queue_next == 3'd0 || (op_take ? op_release : release_last || probe_offer));

  always_ff @(posedge clk) begin
    if (reset) begin
      probe_offer <= 1'b0;
      release_last <= 1'b0;
    end else begin
      probe_offer <= probe_offer_next;
      if (op_take) begin
        release_last <= op_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_offer_next) begin
      op_qp <= qp[probe_next];
    end else if (queue_read_next == queue_write && push) begin
      op_qp <= qp[data_context];
    end else begin
      op_qp <= queue_qp[queue_read_next];
    end
  end
  assign op_head = queue_pointer[queue_read];
  assign op_entry = queue_entry[queue_read];
  assign op_tag = probe_offer ? probe_context : queue_tag[queue_read];
  assign op_stale = queue_stale[queue_read]
                 || (pool_write_valid && pool_write_index == queue_pointer[queue_read]);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_tag[queue_write] <= data_context;
      queue_qp[queue_write] <= qp[data_context];
      queue_pointer[queue_write] <= data_pointer;
      queue_entry[queue_write] <= pool_read_data;
    end
  end

  // A pool write to an entry in the queue makes its read stale; the release then does nothing.
  always_ff @(posedge clk) begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      if (push && queue_write == QUEUE_POINTER_BITS'(index)) begin
        queue_stale[index] <= pool_write_valid && pool_write_index == data_pointer;
      end else if (pool_write_valid && pool_write_index == queue_pointer[index]) begin
        queue_stale[index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 3'd0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      queue_count <= queue_count + 3'(push) - 3'(pop);
      if (pop) begin
        queue_read <= queue_read + 1'b1;
      end
      if (push) begin
        queue_write <= queue_write + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic       result_here;
    logic       granted;
    logic       returned;
    logic [2:0] outstanding_next;
    logic       ended_next;

    assign result_here = result_valid && result_tag == TAG_BITS'(index);
    assign granted = pool_read_grant && (chain_read ? data_context == TAG_BITS'(index) : read_pick[index]);
    assign returned = result_here && state[index] == CONTEXT_ACTIVE;
    assign outstanding_next = outstanding[index] + 3'(granted) - 3'(returned);
    assign ended_next = ended[index] || (returned && result_code != RESULT_CONTINUE);
    assign ended_soon[index] = ended_next;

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
            if (probe_take && probe_context == TAG_BITS'(index)) begin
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
                         && !open_list[index]) begin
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

    // Whether the next read is still short of the tail is kept in a flop beside the pointers.
    logic [9:0] pointer_next;
    logic [9:0] tail_next;

    always_comb begin
      pointer_next = next_pointer[index];
      tail_next = tail[index];
      if (emit && free_context == TAG_BITS'(index)) begin
        pointer_next = walk_head;
        tail_next = walk_tail_entry;
      end
      if (result_here && state[index] == CONTEXT_PROBE_WAIT) begin
        pointer_next = result_head;
        tail_next = result_tail;
      end
      if (returned && result_code == RESULT_CONTINUE) begin
        tail_next = result_tail;
      end
      if (data_valid && data_context == TAG_BITS'(index)) begin
        pointer_next = pool_read_data[PE_NEXT_HI:PE_NEXT_LO];
      end
    end

    always_ff @(posedge clk) begin
      next_pointer[index] <= pointer_next;
      tail[index] <= tail_next;
      open_list[index] <= pointer_next != tail_next;
      if (emit && free_context == TAG_BITS'(index)) begin
        qp[index] <= walk_qp;
      end
    end
  end

endmodule
