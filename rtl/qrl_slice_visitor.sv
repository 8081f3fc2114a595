// Wheel visitor of one slice
// When a tick has begun the visitor reads and clears the next slot and walks its list, reading
// each QP's word from its state bank for the head and the link to the next QP. Each QP gets one
// of several contexts, which reads the head entry from the pool and issues release ops until
// the list is empty or the QP is reinserted, so visits of several QPs overlap. A context probes
// the QP through the pipeline instead when an op on it had not reached the SRAM at the read.
module qrl_slice_visitor
  import qrl_pkg::*;
#(
  parameter int CONTEXTS = 4,
  parameter int TAG_BITS = 2,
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
  output logic [CONTEXTS-1:0]         entry_stale,
  input  logic                        op_take,

  // Results from the write-back stage
  input  logic                        result_valid,
  input  logic [TAG_BITS-1:0]         result_tag,
  input  logic [1:0]                  result_code,
  input  logic [9:0]                  result_head,
  input  logic                        result_pending
);

  localparam logic [1:0] RESULT_RETRY = 2'd1;
  localparam logic [1:0] RESULT_CONTINUE = 2'd2;

  localparam logic [2:0] CONTEXT_FREE = 3'd0;
  localparam logic [2:0] CONTEXT_PROBE = 3'd1;
  localparam logic [2:0] CONTEXT_PROBE_WAIT = 3'd2;
  localparam logic [2:0] CONTEXT_READ = 3'd3;
  localparam logic [2:0] CONTEXT_READ_WAIT = 3'd4;
  localparam logic [2:0] CONTEXT_RELEASE = 3'd5;
  localparam logic [2:0] CONTEXT_RELEASE_WAIT = 3'd6;

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_SLOT = 2'd1;
  localparam logic [1:0] WALK_READ = 2'd2;
  localparam logic [1:0] WALK_DATA = 2'd3;

  logic [CONTEXTS-1:0][2:0]  state;
  logic [CONTEXTS-1:0][8:0]  qp;
  logic [CONTEXTS-1:0][9:0]  head;
  logic [CONTEXTS-1:0][63:0] entry;
  logic [CONTEXTS-1:0]       stale;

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

  logic              probe_found;
  logic [TAG_BITS-1:0]        probe_context;
  logic              release_found;
  logic [TAG_BITS-1:0]        release_context;
  logic              read_found;
  logic [TAG_BITS-1:0]        read_context;
  logic [TAG_BITS-1:0]        issue_context;
  logic [TAG_BITS-1:0]        read_wait_context;
  logic              read_wait_valid;

  always_comb begin
    probe_found = 1'b0;
    probe_context = '0;
    release_found = 1'b0;
    release_context = '0;
    read_found = 1'b0;
    read_context = '0;
    for (int index = CONTEXTS - 1; index >= 0; index--) begin
      if (state[index] == CONTEXT_PROBE) begin
        probe_found = 1'b1;
        probe_context = TAG_BITS'(index);
      end
      if (state[index] == CONTEXT_RELEASE) begin
        release_found = 1'b1;
        release_context = TAG_BITS'(index);
      end
      if (state[index] == CONTEXT_READ) begin
        read_found = 1'b1;
        read_context = TAG_BITS'(index);
      end
    end
  end

  // Releases go before probes, since they are further on.
  assign issue_context = release_found ? release_context : probe_context;
  assign op_valid = release_found || probe_found;
  assign op_release = release_found;
  assign op_qp = qp[issue_context];
  assign op_head = head[issue_context];
  assign op_entry = entry[issue_context];
  assign op_tag = issue_context;

  assign pool_read_valid = read_found;
  assign pool_read_index = head[read_context];

  // A pool write to the entry a context has read makes that read stale, and the release op
  // then comes back for a new probe and read.
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_context
    logic write_hit;

    assign write_hit = pool_write_valid && pool_write_index == head[index];
    assign entry_stale[index] = stale[index] || write_hit;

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
                state[index] <= CONTEXT_READ;
              end
            end
          end
          CONTEXT_PROBE: begin
            if (op_take && !release_found && probe_context == TAG_BITS'(index)) begin
              state[index] <= CONTEXT_PROBE_WAIT;
            end
          end
          CONTEXT_PROBE_WAIT: begin
            if (result_valid && result_tag == TAG_BITS'(index)) begin
              state[index] <= result_pending ? CONTEXT_READ : CONTEXT_FREE;
            end
          end
          CONTEXT_READ: begin
            if (pool_read_grant && read_context == TAG_BITS'(index)) begin
              state[index] <= CONTEXT_READ_WAIT;
            end
          end
          CONTEXT_READ_WAIT: begin
            state[index] <= CONTEXT_RELEASE;
          end
          CONTEXT_RELEASE: begin
            if (op_take && release_context == TAG_BITS'(index)) begin
              state[index] <= CONTEXT_RELEASE_WAIT;
            end
          end
          default: begin
            if (result_valid && result_tag == TAG_BITS'(index)) begin
              case (result_code)
                RESULT_RETRY: state[index] <= CONTEXT_PROBE;
                RESULT_CONTINUE: state[index] <= CONTEXT_READ;
                default: state[index] <= CONTEXT_FREE;
              endcase
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (emit && free_context == TAG_BITS'(index)) begin
        qp[index] <= walk_qp;
        head[index] <= walk_head;
      end
      if (result_valid && result_tag == TAG_BITS'(index)) begin
        if (state[index] == CONTEXT_PROBE_WAIT) begin
          head[index] <= result_head;
        end else if (result_code == RESULT_CONTINUE) begin
          head[index] <= entry[index][PE_NEXT_HI:PE_NEXT_LO];
        end
      end
      if (read_wait_valid && read_wait_context == TAG_BITS'(index)) begin
        entry[index] <= pool_read_data;
      end
    end

    always_ff @(posedge clk) begin
      if (pool_read_grant && read_context == TAG_BITS'(index)) begin
        stale[index] <= 1'b0;
      end else if (write_hit) begin
        stale[index] <= 1'b1;
      end
    end
  end

  // The pool data comes back in the cycle after the read
  always_ff @(posedge clk) begin
    if (reset) begin
      read_wait_valid <= 1'b0;
    end else begin
      read_wait_valid <= pool_read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (pool_read_grant) begin
      read_wait_context <= read_context;
    end
  end

endmodule
