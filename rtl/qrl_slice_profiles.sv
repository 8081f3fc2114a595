// Rate profiles of one slice
module qrl_slice_profiles
  import qrl_pkg::*;
#(
  parameter int PROFILE_COUNT = 8
) (
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   write_valid,
  input  logic [4:0]                             write_index,
  input  logic [RATE_BITS-1:0]                   write_rate,
  input  logic [BURST_BITS-1:0]                  write_burst,
  output logic [PROFILE_COUNT-1:0][RATE_BITS-1:0]  rate,
  output logic [PROFILE_COUNT-1:0][BURST_BITS-1:0] burst,
  output logic [PROFILE_COUNT-1:0][4:0]            mantissa,
  output logic [PROFILE_COUNT-1:0][3:0]            shift
);

  localparam logic [8:0] DEFAULT_MANTISSA = rate_mantissa(RATE_DEFAULT);

  logic [8:0] write_mantissa;

  assign write_mantissa = rate_mantissa(write_rate);

  for (genvar index = 0; index < PROFILE_COUNT; index++) begin : g_profile
    always_ff @(posedge clk) begin
      if (reset) begin
        rate[index] <= RATE_DEFAULT;
        burst[index] <= BURST_DEFAULT;
        mantissa[index] <= DEFAULT_MANTISSA[4:0];
        shift[index] <= DEFAULT_MANTISSA[8:5];
      end else if (write_valid && write_index == 5'(index)) begin
        rate[index] <= write_rate;
        burst[index] <= write_burst;
        mantissa[index] <= write_mantissa[4:0];
        shift[index] <= write_mantissa[8:5];
      end
    end
  end

endmodule
