// Wheel visitor of one slice
// When a tick has begun the visitor reads and clears the next slot, then walks the slot's list
// one QP at a time. A probe op through the QP pipeline returns the QP's head, tail and link; each
// head entry is then read from the pool and issued as a release op, until the list is empty or
// the QP has been reinserted. A pool write to the entry read for the next release marks that read
// stale, and the release then comes back for a new probe and read.
module qrl_slice_visitor
  import qrl_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        init_done,
  input  logic [11:0] now,

  // Wheel
  input  logic [11:0] visit_tick,
  output logic        slot_request,
  input  logic        slot_grant,
  input  logic        slot_ready,
  input  logic [31:0] slot_content,

  // Pool read
  output logic        pool_read_valid,
  output logic [9:0]  pool_read_index,
  input  logic        pool_read_grant,
  input  logic [63:0] pool_read_data,
  input  logic        pool_write_valid,
  input  logic [9:0]  pool_write_index,

  // Ops into the QP pipeline
  output logic        op_valid,
  output logic        op_release,
  output logic [8:0]  op_qp,
  output logic [9:0]  op_head,
  output logic [63:0] op_entry,
  output logic        op_stale,
  input  logic        op_take,

  // Results from the write-back stage
  input  logic        result_valid,
  input  logic [1:0]  result_code,
  input  logic [9:0]  result_head,
  input  logic [8:0]  result_link,
  input  logic        result_pending
);

  localparam logic [1:0] RESULT_RETRY = 2'd1;
  localparam logic [1:0] RESULT_CONTINUE = 2'd2;

  typedef enum logic [3:0] {
    VISIT_IDLE,
    VISIT_SLOT,
    VISIT_PROBE,
    VISIT_PROBE_WAIT,
    VISIT_READ,
    VISIT_READ_WAIT,
    VISIT_RELEASE,
    VISIT_RELEASE_WAIT,
    VISIT_NEXT
  } visit_state_t;

  visit_state_t state;
  logic [8:0]   current_qp;
  logic [8:0]   next_qp;
  logic [8:0]   slot_tail;
  logic [9:0]   head;
  logic [63:0]  entry;
  logic         stale;
  logic         due;
  logic [11:0]  lag;
  logic         write_hit;

  // A slot is due once now has reached its tick
  assign lag = now - visit_tick;
  assign due = init_done && lag != 12'd0 && !lag[11];

  assign write_hit = pool_write_valid && pool_write_index == head;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= VISIT_IDLE;
    end else begin
      case (state)
        VISIT_IDLE: begin
          if (slot_grant) begin
            state <= VISIT_SLOT;
          end
        end
        VISIT_SLOT: begin
          if (slot_ready) begin
            state <= slot_content[WS_VALID] ? VISIT_PROBE : VISIT_IDLE;
          end
        end
        VISIT_PROBE: begin
          if (op_take) begin
            state <= VISIT_PROBE_WAIT;
          end
        end
        VISIT_PROBE_WAIT: begin
          if (result_valid) begin
            state <= result_pending ? VISIT_READ : VISIT_NEXT;
          end
        end
        VISIT_READ: begin
          if (pool_read_grant) begin
            state <= VISIT_READ_WAIT;
          end
        end
        VISIT_READ_WAIT: begin
          state <= VISIT_RELEASE;
        end
        VISIT_RELEASE: begin
          if (op_take) begin
            state <= VISIT_RELEASE_WAIT;
          end
        end
        VISIT_RELEASE_WAIT: begin
          if (result_valid) begin
            case (result_code)
              RESULT_RETRY: state <= VISIT_PROBE;
              RESULT_CONTINUE: state <= VISIT_READ;
              default: state <= VISIT_NEXT;
            endcase
          end
        end
        default: begin
          state <= (current_qp == slot_tail) ? VISIT_IDLE : VISIT_PROBE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      VISIT_SLOT: begin
        current_qp <= slot_content[WS_HEAD_HI:WS_HEAD_LO];
        slot_tail <= slot_content[WS_TAIL_HI:WS_TAIL_LO];
      end
      VISIT_PROBE_WAIT: begin
        head <= result_head;
        next_qp <= result_link;
      end
      VISIT_READ_WAIT: begin
        entry <= pool_read_data;
      end
      VISIT_RELEASE_WAIT: begin
        if (result_valid && result_code == RESULT_CONTINUE) begin
          head <= entry[PE_NEXT_HI:PE_NEXT_LO];
        end
      end
      VISIT_NEXT: begin
        current_qp <= next_qp;
      end
      default: begin
      end
    endcase
  end

  // Stale pre-read
  always_ff @(posedge clk) begin
    if (state == VISIT_READ) begin
      stale <= 1'b0;
    end else if (write_hit) begin
      stale <= 1'b1;
    end
  end

  assign slot_request = state == VISIT_IDLE && due;
  assign pool_read_valid = state == VISIT_READ;
  assign pool_read_index = head;
  assign op_valid = state == VISIT_PROBE || state == VISIT_RELEASE;
  assign op_release = state == VISIT_RELEASE;
  assign op_qp = current_qp;
  assign op_head = head;
  assign op_entry = entry;
  assign op_stale = stale || write_hit;

endmodule
