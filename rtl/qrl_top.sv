// Irshad-QRL top level: intake, tenant buckets, dispatch, merge and the four slices
module qrl_top
  import qrl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_in_valid,
  input  logic [63:0]  desc_in_data,
  output logic         desc_in_ready,
  output logic         desc_out_valid,
  output logic [63:0]  desc_out_data,
  input  logic         desc_out_ready,
  input  logic         pass_in_valid,
  input  logic [575:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [575:0] pass_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Reset tree leaves
  localparam int RESET_INTAKE = 0;
  localparam int RESET_TENANT = 1;
  localparam int RESET_DISPATCH = 2;
  localparam int RESET_MERGE = 3;
  localparam int RESET_EGRESS = 4;
  localparam int RESET_TIME = 5;
  localparam int RESET_SLICE = 6;

  logic       spine_reset_n;
  logic [9:0] unit_reset_n;

  qrl_top_reset #(
    .UNIT_COUNT (10)
  ) u_reset (
    .clk          (clk),
    .rst_n         (rst_n),
    .spine_reset_n (spine_reset_n),
    .unit_reset_n  (unit_reset_n)
  );

  // Time base, one copy of now and the tick for each slice and one for the spine
  localparam int TIME_SPINE = 4;

  logic [4:0][TICK_BITS-1:0] time_now;
  logic [4:0]                time_tick;
  logic                      tick_next;
  logic [15:0]               prescaler;
  logic                      time_write;
  logic [15:0]               time_write_prescaler;

  qrl_top_time_base #(
    .COPY_COUNT (5)
  ) u_time_base (
    .clk             (clk),
    .reset_n         (unit_reset_n[RESET_TIME]),
    .write           (time_write),
    .write_prescaler (time_write_prescaler),
    .prescaler       (prescaler),
    .tick_next       (tick_next),
    .time_now        (time_now),
    .time_tick       (time_tick)
  );

  // Ingress and intake FIFO
  logic        units_done;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_pop;

  qrl_top_intake u_intake (
    .clk           (clk),
    .reset_n       (unit_reset_n[RESET_INTAKE]),
    .reset_early_n (spine_reset_n),
    .units_done    (units_done),
    .desc_in_valid (desc_in_valid),
    .desc_in_data  (desc_in_data),
    .desc_in_ready (desc_in_ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop)
  );

  // Tenant stage
  logic                 tenant_init_done;
  logic [4:0]           target_ready_next;
  logic                 charge_valid;
  logic [2:0]           charge_target;
  logic                 charge_time;
  logic [63:0]          charge_word;
  logic                 charge_held;
  logic [25:0]          charge_debt;
  logic [3:0]           charge_scale;
  logic [12:0]          charge_recip;
  logic [TICK_BITS-1:0] charge_now;

  qrl_top_tenant u_tenant (
    .clk          (clk),
    .reset_n      (unit_reset_n[RESET_TENANT]),
    .time_now     (time_now[TIME_SPINE]),
    .time_tick    (time_tick[TIME_SPINE]),
    .tick_next    (tick_next),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .init_done    (tenant_init_done),
    .target_ready_next (target_ready_next),
    .out_valid    (charge_valid),
    .out_target   (charge_target),
    .out_time     (charge_time),
    .out_word     (charge_word),
    .out_held     (charge_held),
    .out_debt     (charge_debt),
    .out_scale    (charge_scale),
    .out_recip    (charge_recip),
    .out_now      (charge_now)
  );

  // Dispatch
  logic [3:0]       arr_valid;
  logic [3:0][63:0] arr_data;
  logic [3:0]       arr_held;
  logic [3:0][11:0] arr_release;
  logic [3:0]       arr_ready;
  logic             answer_valid;
  logic [63:0]      answer_data;
  logic             answer_ready;

  qrl_top_dispatch u_dispatch (
    .clk                  (clk),
    .reset_n              (unit_reset_n[RESET_DISPATCH]),
    .time_now             (time_now[TIME_SPINE]),
    .prescaler            (prescaler),
    .time_write           (time_write),
    .time_write_prescaler (time_write_prescaler),
    .in_valid             (charge_valid),
    .in_target            (charge_target),
    .in_time              (charge_time),
    .in_word              (charge_word),
    .in_held              (charge_held),
    .in_debt              (charge_debt),
    .in_scale             (charge_scale),
    .in_recip             (charge_recip),
    .in_now               (charge_now),
    .target_ready_next    (target_ready_next),
    .arr_valid            (arr_valid),
    .arr_data             (arr_data),
    .arr_held             (arr_held),
    .arr_release          (arr_release),
    .arr_ready            (arr_ready),
    .answer_valid         (answer_valid),
    .answer_data          (answer_data),
    .answer_ready         (answer_ready)
  );

  // Slices
  logic [3:0]       rel_valid;
  logic [3:0][63:0] rel_data;
  logic [3:0]       rel_ready;

  qrl_slice u_slice0 (
    .clk         (clk),
    .rst_n       (unit_reset_n[RESET_SLICE]),
    .arr_valid   (arr_valid[0]),
    .arr_data    (arr_data[0]),
    .arr_held    (arr_held[0]),
    .arr_release (arr_release[0]),
    .arr_ready   (arr_ready[0]),
    .rel_valid   (rel_valid[0]),
    .rel_data    (rel_data[0]),
    .rel_ready   (rel_ready[0]),
    .time_now    (time_now[0]),
    .time_tick   (time_tick[0]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  qrl_slice u_slice1 (
    .clk         (clk),
    .rst_n       (unit_reset_n[RESET_SLICE+1]),
    .arr_valid   (arr_valid[1]),
    .arr_data    (arr_data[1]),
    .arr_held    (arr_held[1]),
    .arr_release (arr_release[1]),
    .arr_ready   (arr_ready[1]),
    .rel_valid   (rel_valid[1]),
    .rel_data    (rel_data[1]),
    .rel_ready   (rel_ready[1]),
    .time_now    (time_now[1]),
    .time_tick   (time_tick[1]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  qrl_slice u_slice2 (
    .clk         (clk),
    .rst_n       (unit_reset_n[RESET_SLICE+2]),
    .arr_valid   (arr_valid[2]),
    .arr_data    (arr_data[2]),
    .arr_held    (arr_held[2]),
    .arr_release (arr_release[2]),
    .arr_ready   (arr_ready[2]),
    .rel_valid   (rel_valid[2]),
    .rel_data    (rel_data[2]),
    .rel_ready   (rel_ready[2]),
    .time_now    (time_now[2]),
    .time_tick   (time_tick[2]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  qrl_slice u_slice3 (
    .clk         (clk),
    .rst_n       (unit_reset_n[RESET_SLICE+3]),
    .arr_valid   (arr_valid[3]),
    .arr_data    (arr_data[3]),
    .arr_held    (arr_held[3]),
    .arr_release (arr_release[3]),
    .arr_ready   (arr_ready[3]),
    .rel_valid   (rel_valid[3]),
    .rel_data    (rel_data[3]),
    .rel_ready   (rel_ready[3]),
    .time_now    (time_now[3]),
    .time_tick   (time_tick[3]),
    .scan_en     (scan_en),
    .scan_in     (2'b00),
    .scan_out    ()
  );

  // Init done once the tenant words are loaded and every slice has been ready
  logic [3:0] slice_seen_ready;

  always_ff @(posedge clk) begin
    if (!unit_reset_n[RESET_INTAKE]) begin
      slice_seen_ready <= '0;
      units_done <= 1'b0;
    end else begin
      slice_seen_ready <= slice_seen_ready | arr_ready;
      units_done <= tenant_init_done && &slice_seen_ready;
    end
  end

  // Merge
  logic        merge_valid;
  logic [63:0] merge_data;
  logic        egress_ready;

  qrl_top_merge u_merge (
    .clk          (clk),
    .reset_n      (unit_reset_n[RESET_MERGE]),
    .rel_valid    (rel_valid),
    .rel_data     (rel_data),
    .rel_ready    (rel_ready),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .answer_ready (answer_ready),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .egress_ready (egress_ready)
  );

  // Egress
  qrl_top_skid #(
    .WIDTH (64)
  ) u_egress (
    .clk       (clk),
    .reset_n   (unit_reset_n[RESET_EGRESS]),
    .in_valid  (merge_valid),
    .in_data   (merge_data),
    .in_ready  (egress_ready),
    .out_valid (desc_out_valid),
    .out_data  (desc_out_data),
    .out_ready (desc_out_ready)
  );

  // Passing bus; the stations take rst_n directly, so the bus runs again two
  // cycles after the pin rises instead of waiting for the reset tree.
  logic         pass_mid_valid;
  logic [575:0] pass_mid_data;

  qrl_top_pass_station u_pass_west (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_mid_valid),
    .out_data  (pass_mid_data)
  );

  qrl_top_pass_station u_pass_east (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pass_mid_valid),
    .in_data   (pass_mid_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
