// Hardened slice of Irshad-QRL: QP buckets, pending lists and timer wheel for 512 QPs
// Every port meets a flip-flop. Arrivals wait in a head register, with one spare behind it, for
// the QP pipeline; fast-path descriptors, released descriptors and configuration answers leave
// through the output queue in the order of their state updates. After reset the slice loads
// every QP word and clears every wheel slot before it raises arr_ready.
module qrl_slice
  import qrl_pkg::*;
#(
  parameter int PROFILE_COUNT = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arr_valid,
  input  logic [63:0] arr_data,
  input  logic        arr_held,
  input  logic [11:0] arr_release,
  output logic        arr_ready,

  output logic        rel_valid,
  output logic [63:0] rel_data,
  input  logic        rel_ready,

  input  logic [11:0] time_now,
  input  logic        time_tick,

  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // The stream needs five places, the rel register and four behind it, for one word a cycle with
  // three ops in flight. A sixth is kept for an answer that waits on earlier descriptors, because
  // its place would otherwise cost the stream a cycle in five for as long as it waits.
  localparam int OUTPUT_DEPTH = 5;
  localparam int INSERT_DEPTH = 8;
  localparam int LINK_DEPTH = 4;
  localparam int CONTEXTS = 8;
  localparam int TAG_BITS = 3;

  // Full bucket of the default profile, last 0, empty list
  localparam logic [63:0] QP_INIT_WORD = {18'(int'(BURST_DEFAULT) * 128), 46'd0};

  // ---------------------------------------------------------------------------
  // Reset registers
  // ---------------------------------------------------------------------------

  logic reset_first_n;
  logic reset_second_n;
  logic reset;

  always_ff @(posedge clk) begin
    reset_first_n <= rst_n;
    reset_second_n <= reset_first_n;
  end

  assign reset = !reset_second_n;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------

  // The tick of the charge stage is now. The port register holds it two cycles ahead, for the
  // read stage of the same op, and the next register one cycle ahead, for its refill stage.
  logic [11:0] now_read;
  logic [11:0] now_refill;
  logic [11:0] now;
  logic        tick;

  always_ff @(posedge clk) begin
    if (reset) begin
      now_read <= 12'd0;
      now_refill <= 12'd0;
      now <= 12'd0;
      tick <= 1'b0;
    end else begin
      now_read <= time_now;
      now_refill <= now_read;
      now <= now_refill;
      tick <= time_tick;
    end
  end

  // Wraps of now, the upper part of the 32-bit tick that hold entries and the visitor count in.
  // now only ever steps by one, so its top bit falls exactly when it wraps.
  logic [19:0] now_wraps;

  always_ff @(posedge clk) begin
    if (reset) begin
      now_wraps <= 20'd0;
    end else if (now[11] && !now_refill[11]) begin
      now_wraps <= now_wraps + 20'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Initialization
  // ---------------------------------------------------------------------------

  logic [7:0] init_count;
  logic       init_done;
  logic       init_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= 8'd0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 8'd1;
      init_done <= init_count == 8'd255;
    end
  end

  assign init_active = !init_done;

  // ---------------------------------------------------------------------------
  // Arrival port registers
  // ---------------------------------------------------------------------------

  // The oldest word waits in the head register and a second one in the spare, so the pipeline
  // sees its arrival straight from flops. The QP of each word is extracted as it loads.
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_held;
  logic [11:0] head_release;
  logic [8:0]  head_qp;
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        spare_held;
  logic [11:0] spare_release;
  logic [8:0]  spare_qp;
  logic [8:0]  incoming_qp;
  logic        incoming;
  logic        head_free;
  logic        arrival_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] head_lapse;
  logic [11:0] spare_lapse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_reached;
  logic        spare_reached;

  assign incoming = arr_ready && arr_valid;
  assign head_free = !head_valid || arrival_take;
  assign incoming_qp = arr_data[DESC_KIND] ? arr_data[CFG_INDEX_HI:CFG_INDEX_LO+2] : arr_data[DESC_QP_HI:DESC_QP_LO+2];

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      arr_ready <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= spare_valid || incoming;
        spare_valid <= spare_valid && incoming;
      end else begin
        spare_valid <= spare_valid || incoming;
      end
      // Assumes a word arrives whenever arr_ready is high, so no input reaches this flop. It
      // falls as the reset enters the first register, so no word is taken at the edge at which
      // the reset clears the head register.
      arr_ready <= reset_first_n && init_done
                   && 2'(head_valid) + 2'(spare_valid) + 2'(arr_ready) - 2'(arrival_take) <= 2'd1;
    end
  end

  // A waiting word drops its hold once now has reached its release tick, so a tick that has been
  // reached never ages here. The port may bring a tick up to 2,046 ticks old.
  assign head_lapse = now_read - head_release;
  assign spare_lapse = now_read - spare_release;
  assign head_reached = !head_lapse[11];
  assign spare_reached = !spare_lapse[11];

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= spare_valid ? spare_data : arr_data;
      head_held <= spare_valid ? spare_held && !spare_reached : arr_held;
      head_release <= spare_valid ? spare_release : arr_release;
      head_qp <= spare_valid ? spare_qp : incoming_qp;
    end else if (head_reached) begin
      head_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free ? spare_valid : !spare_valid) begin
      spare_data <= arr_data;
      spare_held <= arr_held;
      spare_release <= arr_release;
      spare_qp <= incoming_qp;
    end else if (spare_reached) begin
      spare_held <= 1'b0;
    end
  end

  // Slice number, for released descriptors
  logic [1:0] slice_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_id <= 2'd0;
    end else if (arrival_take && !head_data[DESC_KIND]) begin
      slice_id <= head_data[DESC_QP_LO+1:DESC_QP_LO];
    end
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  logic [PROFILE_COUNT-1:0][RATE_BITS-1:0]  profile_rate;
  logic [PROFILE_COUNT-1:0][BURST_BITS-1:0] profile_burst;
  logic [PROFILE_COUNT-1:0][4:0]            profile_mantissa;
  logic [PROFILE_COUNT-1:0][3:0]            profile_shift;
  logic                                     profile_write_valid;
  logic [4:0]                               profile_write_index;
  logic [RATE_BITS-1:0]                     profile_write_rate;
  logic [BURST_BITS-1:0]                    profile_write_burst;

  logic [3:0]      bank_read_valid;
  logic [3:0]      bank_read_claim;
  logic [6:0]      bank_read_address;
  logic [3:0][63:0] bank_read_data;
  logic            bank_write_valid;
  logic [1:0]      bank_write_bank;
  logic [3:0]      bank_write_next;
  logic [6:0]      bank_write_address;
  logic [63:9]     bank_write_data;

  logic [4:0]      pool_available;
  logic            pool_reserve_valid;
  logic [1:0]      pool_reserve_count;
  logic [2:0][9:0] free_head;
  logic [1:0]      free_pop_count;
  logic [1:0]      free_unreserve_count;
  logic            free_valid;
  logic [9:0]      free_index;
  logic            free_second_valid;
  logic [9:0]      free_second_index;
  logic            pool_write_valid;
  logic [9:0]      pool_write_index;
  logic [63:0]     pool_write_data;
  logic [3:0]      pool_write_banks;

  logic            request_valid;
  logic            request_direct;
  logic [8:0]      request_qp;
  logic [11:0]     request_base;
  logic [17:0]     request_margin;
  logic [12:0]     request_reciprocal;
  logic [3:0]      request_shift;
  logic            insert_valid;
  logic [8:0]      insert_qp;
  logic [11:0]     insert_base;
  logic [11:0]     insert_delay;
  logic [1:0]      delay_count;
  logic [3:0]      insert_count;
  logic            insert_taken;

  logic            link_valid;
  logic [8:0]      link_qp;
  logic [8:0]      link_value;
  logic            link_take;
  logic            link_write_valid;
  logic [8:0]      link_write_qp;
  logic [8:0]      link_write_value;

  logic            visitor_valid;
  logic            visitor_release;
  logic [8:0]      visitor_qp;
  logic [9:0]      visitor_head;
  logic [63:0]     visitor_entry;
  logic [TAG_BITS-1:0] visitor_tag;
  logic            visitor_stale;
  logic            visitor_take;
  logic            result_valid;
  logic [TAG_BITS-1:0] result_tag;
  logic [1:0]      result_code;
  logic [9:0]      result_head;
  logic [9:0]      result_tail;
  logic            result_pending;

  logic            word_read_valid;
  logic [8:0]      word_read_qp;
  logic            word_read_grant;
  logic [28:0]     word_read_data;
  logic [1:0]      word_read_bank;
  logic [LINK_DEPTH-1:0]      queued_link;
  logic [LINK_DEPTH-1:0][8:0] queued_qp;
  logic            link_urgent;
  logic            hold_issue;

  logic            visit_behind;
  logic            slot_request;
  logic            slot_grant;
  logic            slot_ready;
  logic [31:0]     slot_content;

  logic            pool_read_valid;
  logic [9:0]      pool_read_index;
  logic            pool_read_grant;
  logic [63:0]     pool_read_data;

  logic            output_valid;
  logic [63:0]     output_data;
  logic [3:0]      output_occupancy;
  logic            output_leaving;

  logic            issue_valid;
  logic            issue_state;
  logic [8:0]      issue_qp;
  logic            issue_config;
  logic [3:0]      stage_state;
  logic [3:0][8:0] stage_qp;
  logic            config_in_flight;
  logic            sweep_block;
  logic [3:0]      bank_write_busy;
  logic            sweep_read_request;
  logic            sweep_read_grant;
  logic [1:0]      sweep_bank;
  logic [6:0]      sweep_address;
  logic            sweep_write_valid;
  logic [63:34]    sweep_write_data;

  qrl_slice_profiles #(
    .PROFILE_COUNT (PROFILE_COUNT)
  ) u_profiles (
    .clk         (clk),
    .reset       (reset),
    .write_valid (profile_write_valid),
    .write_index (profile_write_index),
    .write_rate  (profile_write_rate),
    .write_burst (profile_write_burst),
    .rate        (profile_rate),
    .burst       (profile_burst),
    .mantissa    (profile_mantissa),
    .shift       (profile_shift)
  );

  qrl_slice_pipeline #(
    .PROFILE_COUNT   (PROFILE_COUNT),
    .TAG_BITS        (TAG_BITS),
    .OUTPUT_CAPACITY (OUTPUT_DEPTH + 1),
    .INSERT_CAPACITY (INSERT_DEPTH)
  ) u_pipeline (
    .clk                  (clk),
    .reset                (reset),
    .init_done            (init_done),
    .now_read             (now_read),
    .now_refill           (now_refill),
    .now                  (now),
    .now_wraps            (now_wraps),
    .slice_id             (slice_id),
    .arrival_valid        (head_valid),
    .arrival_data         (head_data),
    .arrival_qp           (head_qp),
    .arrival_held         (head_held),
    .arrival_release      (head_release),
    .arrival_take         (arrival_take),
    .visitor_valid        (visitor_valid),
    .visitor_release      (visitor_release),
    .visitor_qp           (visitor_qp),
    .visitor_head         (visitor_head),
    .visitor_entry        (visitor_entry),
    .visitor_tag          (visitor_tag),
    .visitor_stale        (visitor_stale),
    .visitor_take         (visitor_take),
    .hold_issue           (hold_issue),
    .output_occupancy     (output_occupancy),
    .output_leaving       (output_leaving),
    .insert_count         (insert_count),
    .insert_taken         (insert_taken),
    .delay_count          (delay_count),
    .pool_available       (pool_available),
    .pool_reserve_valid   (pool_reserve_valid),
    .pool_reserve_count   (pool_reserve_count),
    .profile_rate         (profile_rate),
    .profile_burst        (profile_burst),
    .profile_mantissa     (profile_mantissa),
    .profile_shift        (profile_shift),
    .profile_write_valid  (profile_write_valid),
    .profile_write_index  (profile_write_index),
    .profile_write_rate   (profile_write_rate),
    .profile_write_burst  (profile_write_burst),
    .bank_read_valid      (bank_read_valid),
    .bank_read_claim      (bank_read_claim),
    .bank_read_address    (bank_read_address),
    .bank_read_data       (bank_read_data),
    .bank_write_valid     (bank_write_valid),
    .bank_write_bank      (bank_write_bank),
    .bank_write_next      (bank_write_next),
    .bank_write_address   (bank_write_address),
    .bank_write_data      (bank_write_data),
    .free_head            (free_head),
    .free_pop_count       (free_pop_count),
    .free_unreserve_count (free_unreserve_count),
    .free_valid           (free_valid),
    .free_index           (free_index),
    .free_second_valid    (free_second_valid),
    .free_second_index    (free_second_index),
    .pool_write_valid     (pool_write_valid),
    .pool_write_index     (pool_write_index),
    .pool_write_data      (pool_write_data),
    .pool_write_banks     (pool_write_banks),
    .insert_valid         (request_valid),
    .insert_direct        (request_direct),
    .insert_qp            (request_qp),
    .insert_base          (request_base),
    .insert_margin        (request_margin),
    .insert_reciprocal    (request_reciprocal),
    .insert_shift         (request_shift),
    .output_valid         (output_valid),
    .output_data          (output_data),
    .result_valid         (result_valid),
    .result_tag           (result_tag),
    .result_code          (result_code),
    .result_head          (result_head),
    .result_tail          (result_tail),
    .result_pending       (result_pending),
    .issue_valid          (issue_valid),
    .issue_state          (issue_state),
    .issue_qp             (issue_qp),
    .issue_config         (issue_config),
    .stage_state          (stage_state),
    .stage_qp             (stage_qp),
    .config_in_flight     (config_in_flight)
  );

  qrl_slice_allocator u_allocator (
    .clk               (clk),
    .reset             (reset),
    .reserve_valid     (pool_reserve_valid),
    .reserve_count     (pool_reserve_count),
    .available         (pool_available),
    .pop_count         (free_pop_count),
    .unreserve_count   (free_unreserve_count),
    .head              (free_head),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .free_second_valid (free_second_valid),
    .free_second_index (free_second_index)
  );

  qrl_slice_delay u_delay (
    .clk              (clk),
    .reset            (reset),
    .request_valid    (request_valid),
    .request_direct   (request_direct),
    .request_qp       (request_qp),
    .request_base     (request_base),
    .request_margin   (request_margin),
    .request_reciprocal (request_reciprocal),
    .request_shift    (request_shift),
    .insert_valid     (insert_valid),
    .insert_qp        (insert_qp),
    .insert_base      (insert_base),
    .insert_delay     (insert_delay),
    .busy_count       (delay_count)
  );

  qrl_slice_wheel #(
    .INSERT_DEPTH (INSERT_DEPTH),
    .LINK_DEPTH   (LINK_DEPTH)
  ) u_wheel (
    .clk          (clk),
    .reset        (reset),
    .init_active  (init_active),
    .init_slot    (init_count),
    .now          (now),
    .now_wraps    (now_wraps),
    .insert_valid (insert_valid),
    .insert_qp    (insert_qp),
    .insert_base  (insert_base),
    .insert_delay (insert_delay),
    .insert_count (insert_count),
    .insert_taken (insert_taken),
    .link_valid   (link_valid),
    .link_qp      (link_qp),
    .link_value   (link_value),
    .link_take    (link_take),
    .link_urgent  (link_urgent),
    .queued_link  (queued_link),
    .queued_qp    (queued_qp),
    .visit_behind (visit_behind),
    .slot_request (slot_request),
    .slot_grant   (slot_grant),
    .slot_ready   (slot_ready),
    .slot_content (slot_content)
  );

  qrl_slice_visitor #(
    .CONTEXTS   (CONTEXTS),
    .TAG_BITS   (TAG_BITS),
    .LINK_DEPTH (LINK_DEPTH + 1)
  ) u_visitor (
    .clk              (clk),
    .reset            (reset),
    .init_done        (init_done),
    .visit_behind     (visit_behind),
    .slot_request     (slot_request),
    .slot_grant       (slot_grant),
    .slot_ready       (slot_ready),
    .slot_content     (slot_content),
    .word_read_valid  (word_read_valid),
    .word_read_qp     (word_read_qp),
    .word_read_grant  (word_read_grant),
    .word_read_data   (word_read_data),
    .stage_state      (stage_state),
    .stage_qp         (stage_qp),
    .queued_link      ({link_write_valid, queued_link}),
    .queued_qp        ({link_write_qp, queued_qp}),
    .pool_read_valid  (pool_read_valid),
    .pool_read_index  (pool_read_index),
    .pool_read_grant  (pool_read_grant),
    .pool_read_data   (pool_read_data),
    .pool_write_valid (pool_write_valid),
    .pool_write_index (pool_write_index),
    .pool_write_banks (pool_write_banks),
    .op_valid         (visitor_valid),
    .op_release       (visitor_release),
    .op_qp            (visitor_qp),
    .op_head          (visitor_head),
    .op_entry         (visitor_entry),
    .op_tag           (visitor_tag),
    .op_stale         (visitor_stale),
    .op_take          (visitor_take),
    .result_valid     (result_valid),
    .result_tag       (result_tag),
    .result_code      (result_code),
    .result_head      (result_head),
    .result_tail      (result_tail),
    .result_pending   (result_pending)
  );

  qrl_slice_sweep #(
    .PROFILE_COUNT (PROFILE_COUNT)
  ) u_sweep (
    .clk              (clk),
    .reset            (reset),
    .init_done        (init_done),
    .now              (now),
    .tick             (tick),
    .profile_rate     (profile_rate),
    .profile_burst    (profile_burst),
    .bank_write_busy  (bank_write_busy),
    .read_request     (sweep_read_request),
    .read_grant       (sweep_read_grant),
    .read_bank        (sweep_bank),
    .read_address     (sweep_address),
    .bank_read_data   (bank_read_data),
    .write_valid      (sweep_write_valid),
    .write_data       (sweep_write_data),
    .issue_valid      (issue_valid),
    .issue_state      (issue_state),
    .issue_qp         (issue_qp),
    .issue_config     (issue_config),
    .stage_state      (stage_state),
    .stage_qp         (stage_qp),
    .config_in_flight (config_in_flight),
    .block_issue      (sweep_block)
  );

  qrl_slice_output_queue #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk        (clk),
    .reset      (reset),
    .push_valid (output_valid),
    .push_data  (output_data),
    .rel_ready  (rel_ready),
    .rel_valid  (rel_valid),
    .rel_data   (rel_data),
    .occupancy  (output_occupancy),
    .leaving    (output_leaving)
  );

  // ---------------------------------------------------------------------------
  // State banks
  // ---------------------------------------------------------------------------

  // Read ports: the pipeline first, then the visitor's walk, then the sweep. The walk yields to
  // a claim of the pipeline even when the claim is not granted. Write ports: the pipeline's
  // write-back first, then link writes, then the sweep.
  assign word_read_grant = word_read_valid && !bank_read_claim[word_read_qp[1:0]];
  assign sweep_read_grant = sweep_read_request && !bank_read_valid[sweep_bank]
                         && !(word_read_grant && word_read_qp[1:0] == sweep_bank);
  assign link_take = link_valid && !init_active && !bank_write_next[link_qp[1:0]];
  assign hold_issue = sweep_block || link_urgent;

  always_ff @(posedge clk) begin
    if (word_read_grant) begin
      word_read_bank <= word_read_qp[1:0];
    end
  end

  assign word_read_data = bank_read_data[word_read_bank][28:0];

  // Link writes are granted a cycle ahead, for a cycle in which the pipeline does not write that
  // bank, and wait in a register. The masks of the next cycle's writes then load into flops,
  // because each mask net reaches a whole row of macro pins.
  logic       init_next;
  logic [3:0] link_next;
  logic [3:0] mask_tokens;
  logic [3:0] mask_list;
  logic [3:0] mask_link;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_write_valid <= 1'b0;
    end else begin
      link_write_valid <= link_take;
    end
  end

  always_ff @(posedge clk) begin
    if (link_take) begin
      link_write_qp <= link_qp;
      link_write_value <= link_value;
    end
  end

  assign init_next = !init_done && init_count != 8'd255;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      link_next[bank] = link_take && link_qp[1:0] == 2'(bank);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_tokens <= '1;
      mask_list <= '1;
      mask_link <= '1;
    end else begin
      mask_tokens <= ~link_next;
      mask_list <= {4{init_next}} | bank_write_next;
      mask_link <= {4{init_next}} | link_next;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_state_bank
    logic        pipeline_read;
    logic        pipeline_write;
    logic        link_write;
    logic        sweep_write;
    logic        read_enable;
    logic [6:0]  read_address;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    logic        walk_request;
    logic        sweep_request;

    // The port is enabled by any request, and the late pipeline grant only steers the address.
    assign pipeline_read = bank_read_valid[bank];
    assign walk_request = word_read_grant && word_read_qp[1:0] == 2'(bank);
    assign sweep_request = sweep_read_request && sweep_bank == 2'(bank);
    assign pipeline_write = bank_write_valid && bank_write_bank == 2'(bank);
    assign link_write = link_write_valid && link_write_qp[1:0] == 2'(bank);
    assign sweep_write = sweep_write_valid && sweep_bank == 2'(bank);
    assign bank_write_busy[bank] = pipeline_write || link_write;

    always_comb begin
      read_address = sweep_address;
      if (pipeline_read) begin
        read_address = bank_read_address;
      end else if (walk_request) begin
        read_address = word_read_qp[8:2];
      end
    end

    assign read_enable = pipeline_read || walk_request || sweep_request;

    // Each writer owns fixed fields. Tokens and last are written by every writer but the link
    // writes, the list fields by the pipeline and init, and the link by link writes and init.
    assign write_enable = init_active ? !init_count[7] : pipeline_write || link_write || sweep_write;

    always_comb begin
      write_address = sweep_address;
      if (init_active) begin
        write_address = init_count[6:0];
      end else if (pipeline_write) begin
        write_address = bank_write_address;
      end else if (link_write) begin
        write_address = link_write_qp[8:2];
      end
    end

    always_comb begin
      write_data[63:34] = sweep_write_data;
      if (init_active) begin
        write_data[63:34] = QP_INIT_WORD[63:34];
      end else if (pipeline_write) begin
        write_data[63:34] = bank_write_data[63:34];
      end
    end

    assign write_data[33:9] = bank_write_data[33:9] & {25{!init_active}};
    assign write_data[8:0] = link_write_value & {9{!init_active}};
    assign write_mask[63:34] = {30{mask_tokens[bank]}};
    assign write_mask[33:9] = {25{mask_list[bank]}};
    assign write_mask[8:0] = {9{mask_link[bank]}};

    qrl_rf_128x64 u_state (
      .clk        (clk),
      .read_en    (read_enable),
      .read_addr  (read_address),
      .read_data  (bank_read_data[bank]),
      .write_en   (write_enable),
      .write_addr (write_address),
      .write_data (write_data),
      .write_mask (write_mask)
    );
  end

  // ---------------------------------------------------------------------------
  // Pending pool
  // ---------------------------------------------------------------------------

  logic [3:0][63:0] pool_bank_data;
  logic [1:0]       pool_read_bank;

  // Appends write without waiting; the visitor reads only from a bank that is not written.
  assign pool_read_grant = pool_read_valid;

  always_ff @(posedge clk) begin
    if (pool_read_grant) begin
      pool_read_bank <= pool_read_index[9:8];
    end
  end

  assign pool_read_data = pool_bank_data[pool_read_bank];

  for (genvar bank = 0; bank < 4; bank++) begin : g_pool_bank
    logic write_here;
    logic read_here;

    assign write_here = pool_write_valid && pool_write_index[9:8] == 2'(bank);
    assign read_here = pool_read_grant && pool_read_index[9:8] == 2'(bank);

    qrl_ram_256x64 u_pool (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .addr       (write_here ? pool_write_index[7:0] : pool_read_index[7:0]),
      .write_data (pool_write_data),
      .read_data  (pool_bank_data[bank])
    );
  end

  assign scan_out = 2'b00;

endmodule
