// QP read-modify-write pipeline of one slice
// Ops from the arrival port and the visitor issue one a cycle, read their QP word, refill it at
// the tick of their charge stage and are decided in the charge stage. Only the charge stage
// loops: a follower one op behind on the same QP takes the tokens of the op ahead as it enters
// the charge stage, and the rest of its state from the write-back register. A follower two
// behind takes its state in the refill stage, and older results are merged when the word is read.
module qrl_slice_pipeline
  import qrl_pkg::*;
#(
  parameter int PROFILE_COUNT = 8,
  parameter int TAG_BITS = 3,
  parameter int OUTPUT_CAPACITY = 5,
  parameter int INSERT_CAPACITY = 8
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    init_done,
  input  logic [11:0]                             now_read,
  input  logic [11:0]                             now_refill,
  input  logic [11:0]                             now,
  input  logic [19:0]                             now_wraps,
  input  logic [1:0]                              slice_id,

  // Arrival port
  input  logic                                    arrival_valid,
  input  logic [63:0]                             arrival_data,
  input  logic [8:0]                              arrival_qp,
  input  logic                                    arrival_held,
  input  logic [11:0]                             arrival_release,
  output logic                                    arrival_take,

  // Visitor ops
  input  logic                                    visitor_valid,
  input  logic                                    visitor_release,
  input  logic [8:0]                              visitor_qp,
  input  logic [9:0]                              visitor_head,
  input  logic [63:0]                             visitor_entry,
  input  logic [TAG_BITS-1:0]                     visitor_tag,
  input  logic                                    visitor_stale,
  output logic                                    visitor_take,

  // Issue limits
  input  logic                                    hold_issue,
  input  logic [3:0]                              output_occupancy,
  input  logic                                    output_leaving,
  input  logic [3:0]                              insert_count,
  input  logic                                    insert_taken,
  input  logic [1:0]                              delay_count,
  input  logic [4:0]                              pool_available,
  output logic                                    pool_reserve_valid,
  output logic [1:0]                              pool_reserve_count,

  // Profiles
  input  logic [PROFILE_COUNT-1:0][RATE_BITS-1:0]  profile_rate,
  input  logic [PROFILE_COUNT-1:0][BURST_BITS-1:0] profile_burst,
  input  logic [PROFILE_COUNT-1:0][4:0]            profile_mantissa,
  input  logic [PROFILE_COUNT-1:0][3:0]            profile_shift,
  output logic                                    profile_write_valid,
  output logic [4:0]                              profile_write_index,
  output logic [RATE_BITS-1:0]                    profile_write_rate,
  output logic [BURST_BITS-1:0]                   profile_write_burst,

  // State banks
  output logic [3:0]                              bank_read_valid,
  output logic [3:0]                              bank_read_claim,
  output logic [6:0]                              bank_read_address,
  input  logic [3:0][63:0]                        bank_read_data,
  output logic                                    bank_write_valid,
  output logic [1:0]                              bank_write_bank,
  output logic [3:0]                              bank_write_next,
  output logic [6:0]                              bank_write_address,
  output logic [63:9]                             bank_write_data,

  // Pending pool
  input  logic [2:0][9:0]                         free_head,
  output logic [1:0]                              free_pop_count,
  output logic [1:0]                              free_unreserve_count,
  output logic                                    free_valid,
  output logic [9:0]                              free_index,
  output logic                                    free_second_valid,
  output logic [9:0]                              free_second_index,
  output logic                                    pool_write_valid,
  output logic [9:0]                              pool_write_index,
  output logic [63:0]                             pool_write_data,
  output logic [3:0]                              pool_write_banks,

  // Wheel inserts
  output logic                                    insert_valid,
  output logic                                    insert_direct,
  output logic [8:0]                              insert_qp,
  output logic [11:0]                             insert_base,
  output logic [17:0]                             insert_margin,
  output logic [12:0]                             insert_reciprocal,
  output logic [3:0]                              insert_shift,

  // Output queue
  output logic                                    output_valid,
  output logic [63:0]                             output_data,

  // Visitor results
  output logic                                    result_valid,
  output logic [TAG_BITS-1:0]                     result_tag,
  output logic [1:0]                              result_code,
  output logic [9:0]                              result_head,
  output logic [9:0]                              result_tail,
  output logic                                    result_pending,

  // Sweep
  output logic                                    issue_valid,
  output logic                                    issue_state,
  output logic [8:0]                              issue_qp,
  output logic                                    issue_config,
  output logic [3:0]                              stage_state,
  output logic [3:0][8:0]                         stage_qp,
  output logic                                    config_in_flight
);

  localparam logic [2:0] OP_ARRIVAL = 3'd0;
  localparam logic [2:0] OP_CONFIG = 3'd1;
  localparam logic [2:0] OP_PROBE = 3'd2;
  localparam logic [2:0] OP_RELEASE = 3'd3;

  localparam logic [2:0] CONFIG_REFUSED = 3'd0;
  localparam logic [2:0] CONFIG_QP_READ = 3'd1;
  localparam logic [2:0] CONFIG_QP_WRITE = 3'd2;
  localparam logic [2:0] CONFIG_QP_TOKENS = 3'd3;
  localparam logic [2:0] CONFIG_PROFILE_READ = 3'd4;
  localparam logic [2:0] CONFIG_PROFILE_WRITE = 3'd5;

  localparam logic [1:0] RESULT_PROBE = 2'd0;
  localparam logic [1:0] RESULT_RETRY = 2'd1;
  localparam logic [1:0] RESULT_CONTINUE = 2'd2;
  localparam logic [1:0] RESULT_DONE = 2'd3;

  // Ops wait this long behind arrivals before they take the slot
  localparam logic [3:0] AGE_LIMIT = 4'd15;

  // Sum of two words in three parts, the upper two formed for both carries and selected through
  // and-or terms, so no carry chain is longer than a part. Synthesis rebuilds a wide adder into
  // a single chain but keeps this shape.
  function automatic logic [20:0] add_split(input logic [20:0] a, input logic [20:0] b);
    logic [7:0] low;
    logic [7:0] middle;
    logic [7:0] middle_carried;
    logic [6:0] high;
    logic [6:0] high_carried;
    logic       carry_middle;
    logic       carry_high;
    low = 8'(a[6:0]) + 8'(b[6:0]);
    middle = 8'(a[13:7]) + 8'(b[13:7]);
    middle_carried = 8'((9'({a[13:7], 1'b1}) + 9'({b[13:7], 1'b1})) >> 1);
    high = a[20:14] + b[20:14];
    high_carried = 7'((8'({a[20:14], 1'b1}) + 8'({b[20:14], 1'b1})) >> 1);
    carry_middle = low[7];
    carry_high = (middle[7] && !carry_middle) || (middle_carried[7] && carry_middle);
    add_split = {(high & {7{!carry_high}}) | (high_carried & {7{carry_high}}),
                 (middle[6:0] & {7{!carry_middle}}) | (middle_carried[6:0] & {7{carry_middle}}),
                 low[6:0]};
  endfunction

  // Carry-save step: three words to a sum word and a carry word with the same total
  typedef struct packed {
    logic [20:0] sum;
    logic [20:0] carry;
  } carry_save_t;

  function automatic carry_save_t compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    compress.sum = a ^ b ^ c;
    compress.carry = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b0};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------

  // Read stage
  logic        read_valid;
  logic [2:0]  read_type;
  logic        read_state;
  logic [8:0]  read_qp;
  logic [63:0] read_payload;
  logic        read_held;
  logic [11:0] read_release;
  logic        read_merged;
  logic [51:0] read_append;
  logic [1:0]  read_reserved;
  logic [2:0]  read_config;
  logic [9:0]  read_head_pointer;
  logic [TAG_BITS-1:0] read_tag;
  logic        read_stale;
  logic [3:0]  read_bank;
  logic [1:0]  read_bank_index;
  logic        read_from_refill;
  logic        read_from_charge;
  logic        read_merge_write;
  logic        read_merge_late;

  // Refill stage
  logic        refill_valid;
  logic [2:0]  refill_type;
  logic        refill_state;
  logic [8:0]  refill_qp;
  logic [63:0] refill_payload;
  logic        refill_held;
  logic [11:0] refill_release;
  logic        refill_merged;
  logic [51:0] refill_append;
  logic [1:0]  refill_reserved;
  logic [2:0]  refill_config;
  logic [9:0]  refill_head_pointer;
  logic [TAG_BITS-1:0] refill_tag;
  logic        refill_stale;
  logic [17:0] refill_tokens;
  logic [10:0] refill_elapsed;
  logic        refill_from_write;
  logic [4:0]  refill_profile;
  logic [9:0]  refill_head;
  logic [9:0]  refill_tail;
  logic [RATE_BITS-1:0]  refill_rate;
  logic [BURST_BITS-1:0] refill_burst;
  logic [4:0]  refill_mantissa;
  logic [3:0]  refill_shift;
  logic        refill_length_below;

  // Charge stage
  logic        charge_valid;
  logic [2:0]  charge_type;
  logic        charge_state;
  logic [8:0]  charge_qp;
  logic [63:0] charge_payload;
  logic        charge_held;
  logic [11:0] charge_release;
  logic        charge_release_wrap;
  logic        charge_hold_reached;
  logic        charge_merged;
  logic [51:0] charge_append;
  logic [1:0]  charge_reserved;
  logic [2:0]  charge_config;
  logic [9:0]  charge_head_pointer;
  logic [TAG_BITS-1:0] charge_tag;
  logic        charge_stale;
  logic [17:0] next_tokens;
  logic [17:0] next_tokens_later;
  logic [4:0]  next_profile;
  logic [9:0]  next_head;
  logic [9:0]  next_tail;
  logic        charging;
  logic        follow_cover_kept;
  logic        follow_cover_charged;
  logic        follow_cover_kept_later;
  logic        follow_cover_charged_later;
  logic [4:0]  charge_profile;
  logic [9:0]  charge_head;
  logic [9:0]  charge_tail;
  logic [RATE_BITS-1:0]  charge_rate;
  logic [BURST_BITS-1:0] charge_burst;
  logic [4:0]  charge_mantissa;
  logic [3:0]  charge_shift;
  logic [16:0] charge_need;
  logic        charge_follows;
  logic [17:0] charge_handed_tokens;
  logic        charge_handed_cover;
  logic [17:0] charge_sum;
  logic        charge_over;
  logic        charge_cover_sum;
  logic        charge_cover_cap;
  logic        charge_pending;
  logic        charge_head_match;
  logic [19:0] charge_add_kept;
  logic [19:0] charge_add_charged;
  logic [19:0] charge_over_kept;
  logic [19:0] charge_over_charged;
  logic [19:0] charge_minus_cost;

  // Write-back stage
  logic        write_valid;
  logic [8:0]  write_qp;
  logic [17:0] write_tokens;
  logic        write_pool_valid;
  logic [9:0]  write_pool_index;
  logic [11:0] write_last;
  logic [4:0]  write_profile;
  logic [9:0]  write_head;
  logic [9:0]  write_tail;

  // Copy of the write-back stage one cycle later
  logic [63:9] late_word;

  logic [63:9] write_word;

  assign write_word = {write_tokens, write_last, write_profile, write_head, write_tail};

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  logic [2:0]  arrival_config;
  logic        arrival_is_config;
  logic        arrival_state;
  logic [4:0]  arrival_profile;

  // Configuration decode
  always_comb begin
    logic [2:0]  opcode;
    logic [2:0]  target;
    logic [10:2] index;
    logic [31:0] data;
    opcode = arrival_data[CFG_OPCODE_HI:CFG_OPCODE_LO];
    target = arrival_data[CFG_TARGET_HI:CFG_TARGET_LO];
    index = arrival_data[CFG_INDEX_HI:CFG_INDEX_LO+2];
    data = arrival_data[CFG_DATA_HI:CFG_DATA_LO];
    arrival_config = CONFIG_REFUSED;
    arrival_profile = index[6:2];
    if (target == TARGET_QP) begin
      if (opcode == OPCODE_READ && data == 32'd0) begin
        arrival_config = CONFIG_QP_READ;
      end else if (opcode == OPCODE_WRITE && data[31:5] == 27'd0 && 32'(data[4:0]) < PROFILE_COUNT) begin
        arrival_config = CONFIG_QP_WRITE;
      end else if (opcode == OPCODE_TOKENS && data == 32'd0) begin
        arrival_config = CONFIG_QP_TOKENS;
      end
    end else if (target == TARGET_PROFILE && index[10:7] == 4'd0 && 32'(index[6:2]) < PROFILE_COUNT) begin
      if (opcode == OPCODE_READ && data == 32'd0) begin
        arrival_config = CONFIG_PROFILE_READ;
      end else if (opcode == OPCODE_WRITE && data[31:25] == 7'd0 && data[14:0] != 15'd0 && data[24:15] != 10'd0) begin
        arrival_config = CONFIG_PROFILE_WRITE;
      end
    end
  end

  assign arrival_is_config = arrival_data[DESC_KIND];
  assign arrival_state = !arrival_is_config
                      || arrival_config == CONFIG_QP_READ
                      || arrival_config == CONFIG_QP_WRITE
                      || arrival_config == CONFIG_QP_TOKENS;

  // A configuration answer leaves after every earlier descriptor of the slice. Descriptors on
  // the pending lists carry an epoch bit in their pool entry, and the epochs are counted. An
  // answer that finds descriptors of its epoch on the lists waits in its own register and the
  // epoch changes; the answer leaves once its epoch has drained. One answer waits at a time.

  logic              epoch;
  logic [1:0][10:0]  epoch_count;
  logic [1:0]        epoch_empty;
  logic              answer_waiting;
  logic [63:0]       answer_word;
  logic [3:0]        answer_age;
  logic              answer_ready;
  logic              answer_push;
  logic              answer_hold;
  logic              answer_block;

  // Room behind the issue stage
  logic        output_room;
  logic        insert_room;

  function automatic logic may_output(input logic valid, input logic [2:0] op_type);
    may_output = valid && (op_type == OP_ARRIVAL || op_type == OP_CONFIG || op_type == OP_RELEASE);
  endfunction

  function automatic logic may_insert(input logic valid, input logic [2:0] op_type);
    may_insert = valid && (op_type == OP_ARRIVAL || op_type == OP_RELEASE);
  endfunction

  // Arbitration
  logic [1:0]  drain;
  logic        second_slot;
  logic [3:0]  age;
  logic        issue_block;
  logic        arrival_ready;
  logic        visitor_ready;
  logic        low_first;
  logic [1:0]  arrival_need;
  logic        merge_ready;
  logic        merge_take;

  assign issue_block = !init_done || hold_issue || drain != 2'd0 || answer_block;
  assign arrival_need = arrival_held ? 2'd3 : 2'd2;
  assign arrival_ready = arrival_valid && !second_slot && output_room
                      && (arrival_is_config ? !answer_waiting
                                            : insert_room && pool_available >= 5'(arrival_need));
  assign visitor_ready = visitor_valid && (!visitor_release || (output_room && insert_room));
  assign low_first = age >= AGE_LIMIT;

  // An arrival and the release at the queue head on the same QP issue together. The arrival's
  // room terms cover those of the release.
  assign merge_ready = arrival_ready && !arrival_is_config && visitor_valid && visitor_release
                    && arrival_qp == visitor_qp;
  assign merge_take = !issue_block && merge_ready;

  always_comb begin
    arrival_take = 1'b0;
    visitor_take = 1'b0;
    if (!issue_block) begin
      if (merge_ready) begin
        arrival_take = 1'b1;
        visitor_take = 1'b1;
      end else if (arrival_ready && !(visitor_ready && low_first)) begin
        arrival_take = 1'b1;
      end else if (visitor_ready) begin
        visitor_take = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age <= 4'd0;
      drain <= 2'd0;
      second_slot <= 1'b0;
    end else begin
      // The age runs while the visitor offers an op, ready or not. A release that waits for
      // output room would otherwise lose its age at every drop of the room and never get in.
      if (!visitor_valid || visitor_take) begin
        age <= 4'd0;
      end else if (age != 4'hf) begin
        age <= age + 4'd1;
      end
      if (arrival_take && arrival_is_config) begin
        drain <= 2'd3;
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
      end
      second_slot <= arrival_take && !arrival_is_config && arrival_held;
    end
  end

  // Both rooms are counted for the next cycle and kept in flip-flops, so the arbitration starts
  // from registers. An op is counted from its issue until its output is in the output queue or
  // its insert in the wheel's queue. The op in the charge stage counts as an output until its
  // decision is known one cycle later. The counts leave out this cycle's issue and departure,
  // which only select among three thresholds.
  logic       output_issue;
  logic       insert_issue;
  logic       answer_next;
  logic [4:0] output_claims;
  logic [4:0] insert_claims;

  function automatic logic room_after(input logic [4:0] claims, input logic [4:0] capacity,
                                      input logic added, input logic removed);
    room_after = (claims < capacity - 5'd1 && added && !removed)
              || (claims < capacity + 5'd1 && removed && !added)
              || (claims < capacity && added == removed);
  endfunction

  assign output_issue = arrival_take || (visitor_take && visitor_release);
  assign insert_issue = (arrival_take && !arrival_is_config) || (visitor_take && visitor_release);
  assign answer_next = answer_hold || (answer_waiting && !answer_push);

  assign output_claims = 5'(output_occupancy)
                       + 5'(answer_push || (may_output(charge_valid, charge_type) && !answer_hold))
                       + 5'(may_output(read_valid, read_type))
                       + 5'(may_output(refill_valid, refill_type))
                       + 5'(answer_next);
  assign insert_claims = 5'(insert_count) + 5'(delay_count) + 5'(insert_valid)
                       + 5'(may_insert(read_valid, read_type))
                       + 5'(may_insert(refill_valid, refill_type))
                       + 5'(may_insert(charge_valid, charge_type));

  always_ff @(posedge clk) begin
    if (reset) begin
      output_room <= 1'b1;
      insert_room <= 1'b1;
    end else begin
      output_room <= room_after(output_claims, 5'(OUTPUT_CAPACITY), output_issue, output_leaving);
      insert_room <= room_after(insert_claims, 5'(INSERT_CAPACITY), insert_issue, insert_taken);
    end
  end

  // Issued op
  logic        issue_any;
  logic [2:0]  issue_type;
  logic [63:0] issue_payload;

  assign issue_any = arrival_take || visitor_take;

  always_comb begin
    if (arrival_take && !merge_take) begin
      issue_type = arrival_is_config ? OP_CONFIG : OP_ARRIVAL;
      issue_qp = arrival_qp;
      issue_payload = arrival_data;
      issue_state = arrival_state;
    end else begin
      issue_type = visitor_release ? OP_RELEASE : OP_PROBE;
      issue_qp = visitor_qp;
      issue_payload = visitor_entry;
      issue_state = 1'b1;
    end
  end

  // A word that an op ahead will hand over through the bypass is not read, and the visitor and
  // the sweep can use that bank's read port. Both candidates are matched against the ops ahead
  // before the arbitration, so the grant only selects the bank's read port.
  logic [3:0]  arrival_ahead;
  logic [3:0]  visitor_ahead;
  logic [3:0]  issue_ahead;
  logic        arrival_reads;
  logic        visitor_reads;

  assign arrival_ahead = {write_valid && write_qp == arrival_qp,
                          charge_valid && charge_state && charge_qp == arrival_qp,
                          refill_valid && refill_state && refill_qp == arrival_qp,
                          read_valid && read_state && read_qp == arrival_qp};
  assign visitor_ahead = {write_valid && write_qp == visitor_qp,
                          charge_valid && charge_state && charge_qp == visitor_qp,
                          refill_valid && refill_state && refill_qp == visitor_qp,
                          read_valid && read_state && read_qp == visitor_qp};
  assign arrival_reads = arrival_state && arrival_ahead == 4'd0;
  assign visitor_reads = visitor_ahead == 4'd0;
  assign issue_ahead = arrival_take ? arrival_ahead : visitor_ahead;

  // A claim is made by a candidate that is ready, before the grant. The visitor's walk reads a
  // bank only when no candidate claims it, so its grant does not wait for the arbitration.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read_valid[bank] = (arrival_take && arrival_reads && arrival_qp[1:0] == 2'(bank))
                           || (visitor_take && visitor_reads && visitor_qp[1:0] == 2'(bank));
      bank_read_claim[bank] = (arrival_ready && arrival_reads && arrival_qp[1:0] == 2'(bank))
                           || (visitor_ready && visitor_reads && visitor_qp[1:0] == 2'(bank));
    end
  end

  assign bank_read_address = arrival_take ? arrival_qp[8:2] : visitor_qp[8:2];

  assign pool_reserve_valid = arrival_take && !arrival_is_config;
  assign pool_reserve_count = arrival_need;

  assign issue_valid = issue_any;
  assign issue_config = arrival_take && arrival_is_config;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_any) begin
      read_type <= issue_type;
      read_state <= issue_state;
      read_qp <= issue_qp;
      read_payload <= issue_payload;
      read_held <= arrival_take && !arrival_is_config && arrival_held;
      read_release <= arrival_release;
      read_merged <= merge_take;
      read_append <= arrival_data[51:0];
      read_reserved <= (arrival_take && !arrival_is_config) ? arrival_need : 2'd0;
      read_config <= arrival_config;
      read_head_pointer <= (arrival_take && arrival_is_config) ? {5'd0, arrival_profile} : visitor_head;
      read_tag <= visitor_tag;
      read_stale <= visitor_stale;
      read_bank <= 4'b0001 << issue_qp[1:0];
      read_bank_index <= issue_qp[1:0];
      read_from_refill <= issue_ahead[0];
      read_from_charge <= issue_ahead[1];
      read_merge_write <= issue_ahead[2];
      read_merge_late <= issue_ahead[3];
    end
  end

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------

  logic [63:9]           read_word;
  logic [RATE_BITS-1:0]  read_rate;
  logic [BURST_BITS-1:0] read_burst;
  logic [4:0]            read_mantissa;
  logic [3:0]            read_shift;
  logic [11:0]           read_age;
  logic                  read_profile_op;
  logic                  read_from_write;

  assign read_profile_op = read_type == OP_CONFIG
                        && (read_config == CONFIG_PROFILE_READ || read_config == CONFIG_PROFILE_WRITE);

  // Merge of write-backs the SRAM has not returned yet. The matches against the ops ahead were
  // made at issue, so every select here comes straight from a flop. The age is formed for each
  // source before the select.
  logic [11:0] read_age_bank;
  logic [11:0] read_age_write;
  logic [11:0] read_age_late;

  always_comb begin
    read_word = '0;
    read_age_bank = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_word = read_word | (bank_read_data[bank][63:9] & {55{read_bank[bank]}});
      read_age_bank = read_age_bank
                    | ((now_read - bank_read_data[bank][QW_LAST_HI:QW_LAST_LO]) & {12{read_bank[bank]}});
    end
    if (read_merge_write) begin
      read_word = write_word;
    end else if (read_merge_late) begin
      read_word = late_word;
    end
  end

  assign read_age_write = now_read - write_last;
  assign read_age_late = now_read - late_word[QW_LAST_HI:QW_LAST_LO];
  assign read_age = read_merge_write ? read_age_write : read_merge_late ? read_age_late : read_age_bank;

  // The profile field is selected on its own, by a binary copy of the bank, because the wide
  // one-hot select of the word is heavily loaded and the profile look-up follows.
  logic [4:0] read_profile;

  always_comb begin
    if (read_merge_write) begin
      read_profile = write_profile;
    end else if (read_merge_late) begin
      read_profile = late_word[QW_PROFILE_HI:QW_PROFILE_LO];
    end else begin
      read_profile = bank_read_data[read_bank_index][QW_PROFILE_HI:QW_PROFILE_LO];
    end
  end

  // Profile of the op. An op one or two behind an op on the same QP gets the profile from it,
  // because its own word is only complete in a later stage. The length in 16-byte blocks is held
  // against every burst while the SRAM is read, and the profile then selects the result.
  logic [9:0]  read_length_blocks;
  logic        read_length_below;

  assign read_length_blocks = read_payload[DESC_LENGTH_HI:DESC_LENGTH_LO+4];

  always_comb begin
    logic [4:0] select;
    select = read_profile_op ? read_head_pointer[4:0] : read_profile;
    read_rate = '0;
    read_burst = '0;
    read_mantissa = '0;
    read_shift = '0;
    read_length_below = 1'b0;
    for (int index = 0; index < PROFILE_COUNT; index++) begin
      read_rate = read_rate | (profile_rate[index] & {RATE_BITS{select == 5'(index)}});
      read_burst = read_burst | (profile_burst[index] & {BURST_BITS{select == 5'(index)}});
      read_mantissa = read_mantissa | (profile_mantissa[index] & {5{select == 5'(index)}});
      read_shift = read_shift | (profile_shift[index] & {4{select == 5'(index)}});
      read_length_below = read_length_below || (read_length_blocks < profile_burst[index] && select == 5'(index));
    end
    if (read_state) begin
      if (read_from_refill) begin
        read_rate = refill_rate;
        read_burst = refill_burst;
        read_mantissa = refill_mantissa;
        read_shift = refill_shift;
        read_length_below = read_length_blocks < refill_burst;
      end else if (read_from_charge) begin
        read_rate = charge_rate;
        read_burst = charge_burst;
        read_mantissa = charge_mantissa;
        read_shift = charge_shift;
        read_length_below = read_length_blocks < charge_burst;
      end
    end
  end

  // The op now in the charge stage is in the write-back register when this op refills. Its
  // last is this cycle's tick, so the span from it is one tick or none.
  assign read_from_write = read_from_charge;


  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
    end else begin
      refill_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      refill_type <= read_type;
      refill_state <= read_state;
      refill_qp <= read_qp;
      refill_payload <= read_payload;
      refill_held <= read_held;
      refill_release <= read_release;
      refill_merged <= read_merged;
      refill_append <= read_append;
      refill_reserved <= read_reserved;
      refill_config <= read_config;
      refill_head_pointer <= read_head_pointer;
      refill_tag <= read_tag;
      refill_stale <= read_stale || (pool_write_valid && pool_write_index == read_head_pointer);
      refill_tokens <= read_word[QW_TOKENS_HI:QW_TOKENS_LO];
      refill_from_write <= read_from_write;
      if (read_from_write) begin
        refill_elapsed <= 11'(now_read != now);
      end else begin
        refill_elapsed <= read_age[11] ? 11'h7ff : read_age[10:0];
      end
      refill_profile <= read_word[QW_PROFILE_HI:QW_PROFILE_LO];
      refill_head <= read_word[QW_HEAD_HI:QW_HEAD_LO];
      refill_tail <= read_word[QW_TAIL_HI:QW_TAIL_LO];
      refill_rate <= read_rate;
      refill_burst <= read_burst;
      refill_mantissa <= read_mantissa;
      refill_shift <= read_shift;
      refill_length_below <= read_length_below;
    end
  end

  // ---------------------------------------------------------------------------
  // Refill stage
  // ---------------------------------------------------------------------------

  logic [17:0] refill_base;
  logic [17:0] refill_sum;
  logic        refill_over;
  logic [16:0] refill_cap;
  logic [13:0] refill_length;
  logic        refill_cover_sum;
  logic        refill_cover_cap;
  logic [16:0] refill_need;

  // Tokens that cover the length, min(length, burst x 16) x 8
  assign refill_need = refill_length_below ? {refill_length, 3'd0} : {refill_burst, 7'd0};

  // An op two behind its QP's last write-back refills from that result.
  assign refill_base = refill_from_write ? write_tokens : refill_tokens;
  assign refill_cap = {refill_burst, 7'd0};

  // The refill needs the product of elapsed and rate exactly only below 2^18, since from there
  // on the tokens reach any cap. A product with a pair of set bits whose positions add to 18 or
  // more is that large. Any other is below 2^19, so its low 21 bits, summed in carry-save form
  // with the base, the cap and the need, give the cap test, the cover test and the sum.
  logic refill_large;

  always_comb begin
    refill_large = 1'b0;
    for (int elapsed_bit = 4; elapsed_bit < 11; elapsed_bit++) begin
      for (int rate_bit = 18 - elapsed_bit; rate_bit < RATE_BITS; rate_bit++) begin
        refill_large = refill_large || (refill_elapsed[elapsed_bit] && refill_rate[rate_bit]);
      end
    end
  end

  always_comb begin
    logic [10:0][20:0] rows;
    carry_save_t first_a;
    carry_save_t first_b;
    carry_save_t first_c;
    carry_save_t second_a;
    carry_save_t second_b;
    carry_save_t third_a;
    carry_save_t third_b;
    carry_save_t fourth;
    carry_save_t product;
    carry_save_t based;
    carry_save_t over;
    carry_save_t short;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] over_total;
    logic [20:0] short_total;
    logic [20:0] sum_total;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int row = 0; row < 11; row++) begin
      rows[row] = (21'(refill_rate) << row) & {21{refill_elapsed[row]}};
    end
    first_a = compress(rows[0], rows[1], rows[2]);
    first_b = compress(rows[3], rows[4], rows[5]);
    first_c = compress(rows[6], rows[7], rows[8]);
    second_a = compress(first_a.sum, first_a.carry, first_b.sum);
    second_b = compress(first_b.carry, first_c.sum, first_c.carry);
    third_a = compress(second_a.sum, second_a.carry, second_b.sum);
    third_b = compress(second_b.carry, rows[9], rows[10]);
    fourth = compress(third_a.sum, third_a.carry, third_b.sum);
    product = compress(fourth.sum, fourth.carry, third_b.carry);
    based = compress(product.sum, product.carry, 21'(signed'(refill_base)));
    over = compress(based.sum, based.carry, ~21'(refill_cap));
    short = compress(based.sum, based.carry, ~21'(refill_need));
    short.carry[0] = 1'b1;
    over_total = add_split(over.sum, over.carry);
    short_total = add_split(short.sum, short.carry);
    sum_total = add_split(based.sum, based.carry);
    refill_over = refill_large || !over_total[20];
    refill_cover_sum = refill_large || !short_total[20];
    refill_sum = sum_total[17:0];
  end

  assign refill_cover_cap = refill_cap >= refill_need;
  assign refill_length = refill_payload[DESC_LENGTH_HI:DESC_LENGTH_LO];

  // Release ticks, judged here at the tick of the charge stage, which is now_refill. An arrival
  // whose tick has been reached is no longer held. A hold entry carries a 32-bit tick, so it is
  // judged correctly however long it has waited.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] arrival_lapse;
  logic [31:0] entry_lapse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] now_wraps_up;
  logic [19:0] charge_wraps;

  assign now_wraps_up = now_wraps + 20'd1;
  assign charge_wraps = now[11] && !now_refill[11] ? now_wraps_up : now_wraps;
  assign arrival_lapse = now_refill - refill_release;
  assign entry_lapse = {charge_wraps, now_refill} - refill_payload[31:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= refill_valid;
    end
  end

  // The op in the charge stage writes back in the next cycle, so the charge stage's bypass select
  // is known now and loads into a flop.
  logic refill_meets_charge;

  assign refill_meets_charge = refill_qp == charge_qp;

  always_ff @(posedge clk) begin
    if (refill_valid) begin
      charge_type <= refill_type;
      charge_state <= refill_state;
      charge_qp <= refill_qp;
      charge_payload <= refill_payload;
      charge_held <= refill_held && arrival_lapse[11];
      charge_release <= refill_release;
      charge_release_wrap <= refill_release < now_refill;
      charge_hold_reached <= !entry_lapse[31];
      charge_merged <= refill_merged;
      charge_append <= refill_append;
      charge_reserved <= refill_reserved;
      charge_config <= refill_config;
      charge_head_pointer <= refill_head_pointer;
      charge_tag <= refill_tag;
      charge_stale <= refill_stale || (pool_write_valid && pool_write_index == refill_head_pointer);
      // The op ahead on the same QP is deciding in the charge stage now and hands its result over,
      // one rate later if the tick moves on in between.
      charge_follows <= charge_valid && charge_state && refill_meets_charge;
      if (now_refill != now) begin
        charge_handed_tokens <= next_tokens_later;
        charge_handed_cover <= charging ? follow_cover_charged_later : follow_cover_kept_later;
      end else begin
        charge_handed_tokens <= next_tokens;
        charge_handed_cover <= charging ? follow_cover_charged : follow_cover_kept;
      end
      charge_sum <= refill_sum;
      charge_over <= refill_over;
      charge_cover_sum <= refill_cover_sum;
      charge_cover_cap <= refill_cover_cap;
      if (charge_valid && charge_state && refill_meets_charge) begin
        charge_profile <= next_profile;
        charge_head <= next_head;
        charge_tail <= next_tail;
        charge_pending <= next_head != next_tail;
        charge_head_match <= next_head == refill_head_pointer;
      end else begin
        charge_profile <= refill_from_write ? write_profile : refill_profile;
        charge_head <= refill_from_write ? write_head : refill_head;
        charge_tail <= refill_from_write ? write_tail : refill_tail;
        charge_pending <= refill_from_write ? write_head != write_tail : refill_head != refill_tail;
        charge_head_match <= (refill_from_write ? write_head : refill_head) == refill_head_pointer;
      end
      charge_rate <= refill_rate;
      charge_burst <= refill_burst;
      charge_mantissa <= refill_mantissa;
      charge_shift <= refill_shift;
      charge_need <= refill_need;
      charge_add_kept <= 20'(refill_rate);
      charge_add_charged <= 20'(refill_rate) - 20'({refill_length, 3'd0});
      charge_over_kept <= 20'(refill_rate) + ~20'({refill_burst, 7'd0});
      charge_over_charged <= 20'(refill_rate) - 20'({refill_length, 3'd0}) + ~20'({refill_burst, 7'd0});
      charge_minus_cost <= -20'({refill_length, 3'd0});
    end
  end

  // ---------------------------------------------------------------------------
  // Charge stage
  // ---------------------------------------------------------------------------

  logic [16:0] charge_cap;
  logic [17:0] tokens_in;
  logic [17:0] tokens_later;
  logic [17:0] charged_later;
  logic [4:0]  profile_in;
  logic [9:0]  head_in;
  logic [9:0]  tail_in;
  logic        pending;
  logic [17:0] margin;
  logic        covered;
  logic [17:0] charged;

  // The only loop: the op one ahead on the same QP hands its result to this op as it enters the
  // charge stage, so tokens, cover test and list state all come from flops here. Its own refill
  // has its cap applied here, which keeps the select off the refill's carry chains. The sums
  // that feed the next hand-over are formed for both sources, own and handed over, and the
  // source selects after them.
  logic             head_match;
  logic [1:0][17:0] source_tokens;
  logic [1:0][17:0] source_charged;
  logic [1:0][17:0] source_later;
  logic [1:0][17:0] source_charged_later;
  logic [1:0]       source_kept_over;
  logic [1:0]       source_charged_over;
  logic [1:0]       source_cover_kept;
  logic [1:0]       source_cover_charged;
  logic [1:0]       source_later_kept;
  logic [1:0]       source_later_charged;
  logic             kept_over;
  logic             charged_over;
  logic             follow_cap;
  logic             follow_later_kept;
  logic             follow_later_charged;

  assign charge_cap = {charge_burst, 7'd0};
  assign source_tokens[0] = charge_over ? 18'(charge_cap) : charge_sum;
  assign source_tokens[1] = charge_handed_tokens;
  assign tokens_in = source_tokens[charge_follows];
  assign margin = tokens_in - 18'(charge_need);

  // For each source: the charge, the tokens one rate later with and without this op's charge
  // (the refill stage left the rate less the cost, and the same less cap + 1, so each is one
  // add and a sign), and the cover tests of the op behind on the same QP, now in the refill
  // stage, against each result this op can leave. Each cover test adds the follower's need as
  // its complement plus one, the one in the free low bit of the carry word.
  always_comb begin
    for (int source = 0; source < 2; source++) begin
      logic [20:0] tokens;
      carry_save_t kept;
      carry_save_t charged_now;
      carry_save_t kept_next;
      carry_save_t charged_next;
      /* verilator lint_off UNUSEDSIGNAL */
      logic [20:0] charged_total;
      logic [20:0] kept_sum;
      logic [20:0] kept_cap;
      logic [20:0] charged_sum;
      logic [20:0] charged_cap;
      logic [20:0] kept_total;
      logic [20:0] charged_now_total;
      logic [20:0] kept_next_total;
      logic [20:0] charged_next_total;
      /* verilator lint_on UNUSEDSIGNAL */
      tokens = 21'(signed'(source_tokens[source]));
      charged_total = add_split(tokens, 21'(signed'(charge_minus_cost)));
      kept_sum = add_split(tokens, 21'(signed'(charge_add_kept)));
      kept_cap = add_split(tokens, 21'(signed'(charge_over_kept)));
      charged_sum = add_split(tokens, 21'(signed'(charge_add_charged)));
      charged_cap = add_split(tokens, 21'(signed'(charge_over_charged)));
      source_charged[source] = charged_total[17:0];
      source_kept_over[source] = !kept_cap[20];
      source_charged_over[source] = !charged_cap[20];
      source_later[source] = source_kept_over[source] ? 18'(charge_cap) : kept_sum[17:0];
      source_charged_later[source] = source_charged_over[source] ? 18'(charge_cap) : charged_sum[17:0];
      kept = compress(tokens, ~21'(refill_need), 21'd0);
      charged_now = compress(tokens, 21'(signed'(charge_minus_cost)), ~21'(refill_need));
      kept_next = compress(tokens, 21'(signed'(charge_add_kept)), ~21'(refill_need));
      charged_next = compress(tokens, 21'(signed'(charge_add_charged)), ~21'(refill_need));
      kept.carry[0] = 1'b1;
      charged_now.carry[0] = 1'b1;
      kept_next.carry[0] = 1'b1;
      charged_next.carry[0] = 1'b1;
      kept_total = add_split(kept.sum, kept.carry);
      charged_now_total = add_split(charged_now.sum, charged_now.carry);
      kept_next_total = add_split(kept_next.sum, kept_next.carry);
      charged_next_total = add_split(charged_next.sum, charged_next.carry);
      source_cover_kept[source] = !kept_total[20];
      source_cover_charged[source] = !charged_now_total[20];
      source_later_kept[source] = !kept_next_total[20];
      source_later_charged[source] = !charged_next_total[20];
    end
  end

  // Source select, in and-or terms so that synthesis keeps the adders ahead of it
  assign charged = (source_charged[1] & {18{charge_follows}}) | (source_charged[0] & {18{!charge_follows}});
  assign tokens_later = (source_later[1] & {18{charge_follows}}) | (source_later[0] & {18{!charge_follows}});
  assign charged_later = (source_charged_later[1] & {18{charge_follows}})
                       | (source_charged_later[0] & {18{!charge_follows}});
  assign kept_over = source_kept_over[charge_follows];
  assign charged_over = source_charged_over[charge_follows];
  assign follow_cover_kept = source_cover_kept[charge_follows];
  assign follow_cover_charged = source_cover_charged[charge_follows];
  assign follow_later_kept = source_later_kept[charge_follows];
  assign follow_later_charged = source_later_charged[charge_follows];
  assign follow_cap = charge_cap >= refill_need;
  assign follow_cover_kept_later = kept_over ? follow_cap : follow_later_kept;
  assign follow_cover_charged_later = charged_over ? follow_cap : follow_later_charged;

  assign profile_in = charge_profile;
  assign head_in = charge_head;
  assign tail_in = charge_tail;
  assign pending = charge_pending;
  assign head_match = charge_head_match;
  assign covered = charge_follows ? charge_handed_cover : charge_over ? charge_cover_cap : charge_cover_sum;

  // Decision
  logic        next_state_write;
  logic [1:0]  next_result;
  logic        next_pool_valid;
  logic [9:0]  next_pool_index;
  logic [63:0] next_pool_data;
  logic        next_second_valid;
  logic [9:0]  next_second_index;
  logic [63:0] next_second_data;
  logic        next_free_valid;
  logic [9:0]  next_free_index;
  logic        next_free_second_valid;
  logic [9:0]  next_free_second_index;
  logic        next_insert_valid;
  logic        next_insert_direct;
  logic [11:0] next_insert_base;
  logic [1:0]  pop_count;
  logic        charge_output_valid;
  logic [63:0] charge_output;

  logic [51:0] hold_bits;
  logic        entry_hold;
  logic [9:0]  entry_next;
  logic        hold_reached;
  logic        release_match;

  // A held arrival's tick lies 1 to 2,047 ticks ahead, in the next wrap of now when it is below now.
  assign hold_bits = {20'd0, charge_release_wrap ? now_wraps_up : now_wraps, charge_release};
  assign entry_hold = charge_payload[PE_HOLD];
  assign entry_next = charge_payload[PE_NEXT_HI:PE_NEXT_LO];
  assign hold_reached = charge_hold_reached;

  // A release whose entry was written after the visitor read it does nothing, and neither does
  // one that the visitor read past the end of the list or past a reinsert.
  assign release_match = pending && head_match && !charge_stale
                      && !(write_pool_valid && write_pool_index == charge_head_pointer);

  always_comb begin
    next_state_write = charge_state;
    next_tokens = tokens_in;
    next_tokens_later = tokens_later;
    charging = 1'b0;
    next_profile = profile_in;
    next_head = head_in;
    next_tail = tail_in;
    next_result = RESULT_DONE;
    next_pool_valid = 1'b0;
    next_pool_index = free_head[0];
    next_pool_data = '0;
    next_second_valid = 1'b0;
    next_second_index = free_head[0];
    next_second_data = '0;
    next_free_valid = 1'b0;
    next_free_index = charge_head_pointer;
    next_free_second_valid = 1'b0;
    next_free_second_index = tail_in;
    next_insert_valid = 1'b0;
    next_insert_direct = 1'b0;
    next_insert_base = now;
    pop_count = 2'd0;
    charge_output_valid = 1'b0;
    charge_output = {1'b0, charge_payload[62:0]};
    if (charge_valid) begin
      case (charge_type)
        OP_ARRIVAL: begin
          if (!charge_held) begin
            if (!pending && covered) begin
              next_tokens = charged;
              next_tokens_later = charged_later;
              charging = 1'b1;
              charge_output_valid = 1'b1;
            end else if (!pending) begin
              next_pool_valid = 1'b1;
              next_pool_index = free_head[0];
              next_pool_data = {1'b0, epoch, free_head[1], charge_payload[51:0]};
              next_head = free_head[0];
              next_tail = free_head[1];
              pop_count = 2'd2;
              next_insert_valid = 1'b1;
            end else begin
              next_pool_valid = 1'b1;
              next_pool_index = tail_in;
              next_pool_data = {1'b0, epoch, free_head[0], charge_payload[51:0]};
              next_tail = free_head[0];
              pop_count = 2'd1;
            end
          end else begin
            if (!pending) begin
              next_pool_valid = 1'b1;
              next_pool_index = free_head[0];
              next_pool_data = {2'b10, free_head[1], hold_bits};
              next_second_valid = 1'b1;
              next_second_index = free_head[1];
              next_second_data = {1'b0, epoch, free_head[2], charge_payload[51:0]};
              next_head = free_head[0];
              next_tail = free_head[2];
              pop_count = 2'd3;
              next_insert_valid = 1'b1;
              next_insert_direct = 1'b1;
              next_insert_base = charge_release;
            end else begin
              next_pool_valid = 1'b1;
              next_pool_index = tail_in;
              next_pool_data = {2'b10, free_head[0], hold_bits};
              next_second_valid = 1'b1;
              next_second_index = free_head[0];
              next_second_data = {1'b0, epoch, free_head[1], charge_payload[51:0]};
              next_tail = free_head[1];
              pop_count = 2'd2;
            end
          end
        end
        OP_RELEASE: begin
          if (!release_match) begin
            next_result = RESULT_RETRY;
          end else if (entry_hold && !hold_reached) begin
            next_insert_valid = 1'b1;
            next_insert_direct = 1'b1;
            next_insert_base = charge_payload[11:0];
          end else if (entry_hold || covered) begin
            if (!entry_hold) begin
              next_tokens = charged;
              next_tokens_later = charged_later;
              charging = 1'b1;
              charge_output_valid = 1'b1;
              charge_output = {1'b0, charge_qp, slice_id, charge_payload[51:0]};
            end
            next_free_valid = 1'b1;
            next_head = entry_next;
            if (entry_next == tail_in && !charge_merged) begin
              next_free_second_valid = 1'b1;
            end else begin
              next_result = RESULT_CONTINUE;
            end
          end else begin
            next_insert_valid = 1'b1;
          end

          // Append part of a merged op, on the list that the release part leaves. When the
          // release took off the last entry, the arrival fills the reserved tail, which stays.
          if (charge_merged && pending) begin
            next_pool_valid = 1'b1;
            next_pool_index = tail_in;
            if (!charge_held) begin
              next_pool_data = {1'b0, epoch, free_head[0], charge_append};
              next_tail = free_head[0];
              pop_count = 2'd1;
            end else begin
              next_pool_data = {2'b10, free_head[0], hold_bits};
              next_second_valid = 1'b1;
              next_second_index = free_head[0];
              next_second_data = {1'b0, epoch, free_head[1], charge_append};
              next_tail = free_head[1];
              pop_count = 2'd2;
            end
          end

          // Not expected while a visit releases only its own list. The arrival starts a new
          // list, and the QP goes on the wheel one tick ahead, or at its release tick when held,
          // so it never lands in the slot being visited.
          if (charge_merged && !pending) begin
            next_pool_valid = 1'b1;
            next_pool_index = free_head[0];
            next_head = free_head[0];
            next_insert_valid = 1'b1;
            next_insert_direct = 1'b1;
            next_result = RESULT_DONE;
            if (!charge_held) begin
              next_pool_data = {1'b0, epoch, free_head[1], charge_append};
              next_tail = free_head[1];
              pop_count = 2'd2;
              next_insert_base = now + 12'd1;
            end else begin
              next_pool_data = {2'b10, free_head[1], hold_bits};
              next_second_valid = 1'b1;
              next_second_index = free_head[1];
              next_second_data = {1'b0, epoch, free_head[2], charge_append};
              next_tail = free_head[2];
              pop_count = 2'd3;
              next_insert_base = charge_release;
            end
          end
        end
        OP_PROBE: begin
          next_result = RESULT_PROBE;
        end
        OP_CONFIG: begin
          charge_output_valid = 1'b1;
          charge_output = {1'b1, charge_payload[62:0]};
          case (charge_config)
            CONFIG_QP_READ: begin
              charge_output[CFG_DATA_HI:CFG_DATA_LO] = {26'd0, pending, profile_in};
            end
            CONFIG_QP_WRITE: begin
              next_profile = charge_payload[CFG_DATA_LO+4:CFG_DATA_LO];
            end
            CONFIG_QP_TOKENS: begin
              charge_output[CFG_DATA_HI:CFG_DATA_LO] = 32'(signed'(tokens_in));
            end
            CONFIG_PROFILE_READ: begin
              charge_output[CFG_DATA_HI:CFG_DATA_LO] = {7'd0, charge_burst, charge_rate};
            end
            CONFIG_PROFILE_WRITE: begin
            end
            default: begin
              charge_output[CFG_OPCODE_HI:CFG_OPCODE_LO] = OPCODE_REFUSED;
            end
          endcase
        end
        default: begin
        end
      endcase
    end
  end

  // Epochs of the pending descriptors
  logic appended;
  logic released;

  assign appended = charge_valid && (charge_type == OP_ARRIVAL || charge_type == OP_RELEASE) && next_pool_valid;
  assign released = charge_valid && charge_type == OP_RELEASE && release_match && !entry_hold && covered;
  assign answer_hold = charge_valid && charge_type == OP_CONFIG && !epoch_empty[epoch];

  // Both neighbours of each count are formed ahead of the late decision, which only selects
  // through and-or terms. Whether a count is zero is kept in a flop of its own.
  logic [1:0][10:0] epoch_up;
  logic [1:0][10:0] epoch_down;
  logic [1:0][10:0] epoch_next;
  logic [1:0]       epoch_added;
  logic [1:0]       epoch_removed;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      epoch_up[index] = epoch_count[index] + 11'd1;
      epoch_down[index] = epoch_count[index] - 11'd1;
      epoch_added[index] = appended && epoch == 1'(index);
      epoch_removed[index] = released && charge_payload[62] == 1'(index);
      epoch_next[index] = (epoch_up[index] & {11{epoch_added[index] && !epoch_removed[index]}})
                        | (epoch_down[index] & {11{epoch_removed[index] && !epoch_added[index]}})
                        | (epoch_count[index] & {11{epoch_added[index] == epoch_removed[index]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      epoch_count <= '0;
      epoch_empty <= '1;
    end else begin
      epoch_count <= epoch_next;
      for (int index = 0; index < 2; index++) begin
        epoch_empty[index] <= (epoch_removed[index] && !epoch_added[index] && epoch_count[index] == 11'd1)
                            || (epoch_added[index] == epoch_removed[index] && epoch_empty[index]);
      end
      if (answer_hold) begin
        epoch <= !epoch;
      end
    end
  end

  // The waiting answer goes into the output queue in a cycle in which the charge stage has
  // nothing that could be output, and asks for such a cycle when it has waited long.
  assign answer_ready = answer_waiting && epoch_empty[!epoch];
  assign answer_push = answer_ready && !may_output(charge_valid, charge_type);
  assign answer_block = answer_ready && answer_age == 4'hf;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_waiting <= 1'b0;
      answer_age <= 4'd0;
    end else begin
      if (answer_hold) begin
        answer_waiting <= 1'b1;
      end else if (answer_push) begin
        answer_waiting <= 1'b0;
      end
      if (!answer_ready || answer_push) begin
        answer_age <= 4'd0;
      end else if (answer_age != 4'hf) begin
        answer_age <= answer_age + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (answer_hold) begin
      answer_word <= charge_output;
    end
  end

  assign output_valid = answer_push || (charge_output_valid && !answer_hold);
  assign output_data = answer_push ? answer_word : charge_output;

  // Profile writes apply at the charge stage
  assign profile_write_valid = charge_valid && charge_type == OP_CONFIG && charge_config == CONFIG_PROFILE_WRITE;
  assign profile_write_index = charge_head_pointer[4:0];
  assign profile_write_rate = charge_payload[CFG_DATA_LO+14:CFG_DATA_LO];
  assign profile_write_burst = charge_payload[CFG_DATA_LO+24:CFG_DATA_LO+15];

  assign free_pop_count = charge_valid ? pop_count : 2'd0;
  assign free_unreserve_count = charge_valid ? charge_reserved : 2'd0;

  // ---------------------------------------------------------------------------
  // Write-back stage
  // ---------------------------------------------------------------------------

  logic        write_result;
  logic [TAG_BITS-1:0] write_tag;
  logic [1:0]  write_result_code;
  logic        write_pending;
  logic [63:0] write_pool_data;
  logic        write_second_valid;
  logic [9:0]  write_second_index;
  logic [63:0] write_second_data;
  logic        write_free_valid;
  logic [9:0]  write_free_index;
  logic        write_free_second_valid;
  logic [9:0]  write_free_second_index;
  logic        superseded;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_result <= 1'b0;
      write_pool_valid <= 1'b0;
      write_second_valid <= 1'b0;
      write_free_valid <= 1'b0;
      write_free_second_valid <= 1'b0;
      insert_valid <= 1'b0;
    end else begin
      write_valid <= charge_valid && next_state_write;
      write_result <= charge_valid && (charge_type == OP_PROBE || charge_type == OP_RELEASE);
      write_pool_valid <= (charge_valid && next_pool_valid) || write_second_valid;
      write_second_valid <= charge_valid && next_second_valid;
      write_free_valid <= charge_valid && next_free_valid;
      write_free_second_valid <= charge_valid && next_free_second_valid;
      insert_valid <= charge_valid && next_insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (charge_valid) begin
      write_qp <= charge_qp;
      write_tokens <= next_tokens;
      write_last <= now;
      write_profile <= next_profile;
      write_head <= next_head;
      write_tail <= next_tail;
      write_result_code <= next_result;
      superseded <= refill_valid && refill_state && refill_meets_charge;
      write_tag <= charge_tag;
      write_pending <= pending;
      write_second_index <= next_second_index;
      write_second_data <= next_second_data;
      write_free_index <= next_free_index;
      write_free_second_index <= next_free_second_index;
      insert_direct <= next_insert_direct;
      insert_qp <= charge_qp;
      insert_base <= next_insert_base;
      insert_margin <= margin;
      insert_reciprocal <= recip(charge_mantissa);
      insert_shift <= charge_shift;
    end
  end

  // A held arrival writes its hold entry first and its descriptor entry one cycle later, in the
  // slot that the held arrival kept free behind it. Both go through one register.
  always_ff @(posedge clk) begin
    if (charge_valid && next_pool_valid) begin
      write_pool_index <= next_pool_index;
      write_pool_data <= next_pool_data;
    end else begin
      write_pool_index <= write_second_index;
      write_pool_data <= write_second_data;
    end
  end

  // Of a run of ops on one QP only the last writes its word back. The op behind is in the refill
  // stage when the write-back register loads, so the test is made then and the bank's write
  // port is steered from a flop.

  assign bank_write_valid = write_valid && !superseded;
  assign bank_write_bank = write_qp[1:0];

  // Banks written back in the next cycle, for the link writes and the write masks
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write_next[bank] = charge_valid && charge_state && !(refill_valid && refill_state && refill_meets_charge)
                           && charge_qp[1:0] == 2'(bank);
    end
  end
  assign bank_write_address = write_qp[8:2];
  assign bank_write_data = write_word;

  always_ff @(posedge clk) begin
    if (write_valid) begin
      late_word <= write_word;
    end
  end

  assign pool_write_valid = write_pool_valid;

  // Pool banks written in this cycle, one-hot from a flop, for the visitor's reads
  always_ff @(posedge clk) begin
    if (reset) begin
      pool_write_banks <= 4'd0;
    end else if (charge_valid && next_pool_valid) begin
      pool_write_banks <= 4'b0001 << next_pool_index[9:8];
    end else if (write_second_valid) begin
      pool_write_banks <= 4'b0001 << write_second_index[9:8];
    end else begin
      pool_write_banks <= 4'd0;
    end
  end

  assign pool_write_index = write_pool_index;
  assign pool_write_data = write_pool_data;

  assign free_valid = write_free_valid;
  assign free_index = write_free_index;
  assign free_second_valid = write_free_second_valid;
  assign free_second_index = write_free_second_index;

  assign result_valid = write_result;
  assign result_tag = write_tag;
  assign result_code = write_result_code;
  assign result_head = write_head;
  assign result_tail = write_tail;
  assign result_pending = write_pending;

  // Sweep view of the ops in flight
  assign stage_state = {write_valid, charge_valid && charge_state,
                        refill_valid && refill_state, read_valid && read_state};
  assign stage_qp = {write_qp, charge_qp, refill_qp, read_qp};
  assign config_in_flight = (read_valid && read_type == OP_CONFIG)
                         || (refill_valid && refill_type == OP_CONFIG)
                         || (charge_valid && charge_type == OP_CONFIG);

endmodule
