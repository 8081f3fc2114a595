// Four-state reset check: after the minimum reset from an unknown state, no control output is X or Z

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int RESET_EDGES = 8;
  localparam int INIT_CYCLES = 400;
  localparam int DESCRIPTORS = 32;
  localparam int DRAIN_CYCLES = 200;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic desc_in_valid = 1'b0;
  logic [63:0] desc_in_data = '0;
  wire desc_in_ready;
  wire desc_out_valid;
  wire [63:0] desc_out_data;
  logic desc_out_ready = 1'b1;
  logic pass_in_valid = 1'b0;
  logic [575:0] pass_in_data = '0;
  wire pass_out_valid;
  wire [575:0] pass_out_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  qrl_top dut (.*);

  always #0.56 clk = ~clk;

  // Slice ports: nets of the flattened design when Yosys elaborated the RTL, pins of the instances in a netlist
`ifdef ELABORATED
  wire [7:0] slice_controls = {
    dut.\u_slice0.arr_ready , dut.\u_slice0.rel_valid , dut.\u_slice1.arr_ready , dut.\u_slice1.rel_valid ,
    dut.\u_slice2.arr_ready , dut.\u_slice2.rel_valid , dut.\u_slice3.arr_ready , dut.\u_slice3.rel_valid
  };
`else
  wire [7:0] slice_controls = {
    dut.u_slice0.arr_ready, dut.u_slice0.rel_valid, dut.u_slice1.arr_ready, dut.u_slice1.rel_valid,
    dut.u_slice2.arr_ready, dut.u_slice2.rel_valid, dut.u_slice3.arr_ready, dut.u_slice3.rel_valid
  };
`endif
  wire [15:0] controls = {desc_in_ready, desc_out_valid, pass_out_valid, slice_controls, 5'b0};
  string names [11] = '{"desc_in_ready", "desc_out_valid", "pass_out_valid",
                        "u_slice0.arr_ready", "u_slice0.rel_valid", "u_slice1.arr_ready", "u_slice1.rel_valid",
                        "u_slice2.arr_ready", "u_slice2.rel_valid", "u_slice3.arr_ready", "u_slice3.rel_valid"};

  logic checking = 1'b0;
  int cycle = 0;
  int unknown = 0;
  int sent = 0;
  int received = 0;

  // Every cycle after release, just before the edge
  always @(posedge clk) begin
    if (checking) begin
      cycle++;
      for (int index = 0; index < 11; index++) begin
        if (controls[15 - index] !== 1'b0 && controls[15 - index] !== 1'b1) begin
          if (unknown < 20) begin
            $display("fail: %s is %b in cycle %0d after reset", names[index], controls[15 - index], cycle);
          end
          unknown++;
        end
      end
      if (desc_out_valid === 1'b1 && desc_out_ready) received++;
    end
  end

  initial begin
    // Unknown start: a few edges with rst_n high and every register X
    repeat (3) @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // Init, then descriptors on different QPs and tenants, 64 bytes each
    repeat (INIT_CYCLES) @(negedge clk);
    while (sent < DESCRIPTORS) begin
      desc_in_valid = 1'b1;
      desc_in_data = {1'b0, 11'(sent * 5), 8'(sent), 14'd64, 30'(sent)};
      @(posedge clk);
      if (desc_in_ready === 1'b1) sent++;
      @(negedge clk);
    end
    desc_in_valid = 1'b0;
    desc_in_data = '0;
    repeat (DRAIN_CYCLES) @(negedge clk);

    if (received == 0) begin
      $display("fail: none of %0d descriptors came out", sent);
      unknown++;
    end
    $display("reset: %0d cycles checked, %0d descriptors in, %0d out", cycle, sent, received);
    if (unknown) $display("RESET X CHECK FAIL: %0d unknown control outputs", unknown);
    else $display("RESET X CHECK PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #((INIT_CYCLES + 20 * DESCRIPTORS + DRAIN_CYCLES + 100) * 1.12);
    $display("RESET X CHECK FAIL: time-out");
    $finish;
  end

endmodule
