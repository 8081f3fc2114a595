// Background sweep of the QP words of one slice
// The sweep refills one QP word a tick on average, so no word's last tick falls 1,024 ticks
// behind. It uses bank ports that the pipeline leaves free, multiplies by shift and add, and
// writes back tokens and last only, or nothing if a pipeline op on the QP overlapped it. It
// forces a free cycle only when 256 words are owed.
module qrl_slice_sweep
  import qrl_pkg::*;
#(
  parameter int PROFILE_COUNT = 8
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    init_done,
  input  logic [11:0]                             now,
  input  logic                                    tick,

  input  logic [PROFILE_COUNT-1:0][RATE_BITS-1:0]  profile_rate,
  input  logic [PROFILE_COUNT-1:0][BURST_BITS-1:0] profile_burst,

  // State bank ports
  input  logic [3:0]                              bank_write_busy,
  output logic                                    read_request,
  input  logic                                    read_grant,
  output logic [1:0]                              read_bank,
  output logic [6:0]                              read_address,
  input  logic [3:0][63:0]                        bank_read_data,
  output logic                                    write_valid,
  output logic [63:QW_LAST_LO]                    write_data,

  // Pipeline ops that overlap the word
  input  logic                                    issue_valid,
  input  logic                                    issue_state,
  input  logic [8:0]                              issue_qp,
  input  logic                                    issue_config,
  input  logic [3:0]                              stage_state,
  input  logic [3:0][8:0]                         stage_qp,
  input  logic                                    config_in_flight,
  output logic                                    block_issue
);

  localparam logic [2:0] SWEEP_IDLE = 3'd0;
  localparam logic [2:0] SWEEP_READ = 3'd1;
  localparam logic [2:0] SWEEP_LOAD = 3'd2;
  localparam logic [2:0] SWEEP_MULTIPLY = 3'd3;
  localparam logic [2:0] SWEEP_WRITE = 3'd4;
  localparam logic [2:0] SWEEP_PROFILE = 3'd5;
  localparam logic [2:0] SWEEP_SUM = 3'd6;

  logic [2:0]  state;
  logic [8:0]  qp;
  logic [8:0]  owed;
  logic        conflict;
  logic [3:0]  step;
  logic [17:0] tokens;
  logic [11:0] last;
  logic [10:0] elapsed;
  logic [25:0] addend;
  logic [26:0] product;
  logic [16:0] cap;
  logic [4:0]  profile;
  logic        urgent;
  logic        issue_hit;
  logic        stage_hit;
  logic        done;

  assign urgent = owed >= 9'd256;
  assign issue_hit = (issue_valid && issue_state && issue_qp == qp) || (issue_valid && issue_config);

  always_comb begin
    stage_hit = config_in_flight;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_state[stage] && stage_qp[stage] == qp) begin
        stage_hit = 1'b1;
      end
    end
  end

  assign read_bank = qp[1:0];
  assign read_address = qp[8:2];
  assign read_request = state == SWEEP_READ;
  assign write_valid = state == SWEEP_WRITE && !conflict && !bank_write_busy[qp[1:0]];
  assign done = state == SWEEP_WRITE && (conflict || !bank_write_busy[qp[1:0]]);
  assign block_issue = urgent && (state == SWEEP_READ || state == SWEEP_WRITE);

  // Sum of two words in four parts, the upper three formed for both carries, so no carry chain
  // is longer than a part. Synthesis rebuilds a wide adder into a single chain but keeps this.
  function automatic logic [27:0] add_split(input logic [27:0] a, input logic [27:0] b);
    logic       carry;
    logic [7:0] plain;
    logic [7:0] carried;
    carry = 1'b0;
    for (int part = 0; part < 4; part++) begin
      plain = 8'(a[part*7 +: 7]) + 8'(b[part*7 +: 7]);
      carried = 8'((9'({a[part*7 +: 7], 1'b1}) + 9'({b[part*7 +: 7], 1'b1})) >> 1);
      add_split[part*7 +: 7] = (plain[6:0] & {7{!carry}}) | (carried[6:0] & {7{carry}});
      carry = (plain[7] && !carry) || (carried[7] && carry);
    end
  endfunction

  // Refilled word. The cap test is the sign of the sum less cap + 1, one carry-save step ahead
  // of its own adder.
  logic [17:0] refill;
  logic [17:0] refilled;

  always_comb begin
    logic [27:0] base;
    logic [27:0] limit;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [27:0] majority;
    logic [27:0] sum;
    logic [27:0] over;
    /* verilator lint_on UNUSEDSIGNAL */
    base = 28'(signed'(tokens));
    limit = ~28'(cap);
    majority = (base & 28'(product)) | (base & limit) | (28'(product) & limit);
    sum = add_split(base, 28'(product));
    over = add_split(base ^ 28'(product) ^ limit, {majority[26:0], 1'b0});
    refill = over[27] ? sum[17:0] : 18'(cap);
  end

  assign write_data = {refilled, last};

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SWEEP_IDLE;
      qp <= 9'd0;
      owed <= 9'd0;
    end else begin
      if (init_done && tick && !done && owed != 9'h1ff) begin
        owed <= owed + 9'd1;
      end else if (done && !(init_done && tick)) begin
        owed <= owed - 9'd1;
      end
      case (state)
        SWEEP_IDLE: begin
          if (init_done && owed != 9'd0) begin
            state <= SWEEP_READ;
          end
        end
        SWEEP_READ: begin
          if (read_grant) begin
            state <= SWEEP_LOAD;
          end
        end
        SWEEP_LOAD: begin
          state <= SWEEP_PROFILE;
        end
        SWEEP_PROFILE: begin
          state <= SWEEP_MULTIPLY;
        end
        SWEEP_MULTIPLY: begin
          if (step == 4'd10) begin
            state <= SWEEP_SUM;
          end
        end
        SWEEP_SUM: begin
          state <= SWEEP_WRITE;
        end
        default: begin
          // With more words owed, the next read follows at once.
          if (done) begin
            state <= (owed > 9'd1) ? SWEEP_READ : SWEEP_IDLE;
            qp <= qp + 9'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      SWEEP_READ: begin
        conflict <= stage_hit || issue_hit;
      end
      SWEEP_LOAD: begin
        logic [63:QW_PROFILE_LO] word;
        logic [11:0] age;
        word = bank_read_data[qp[1:0]][63:QW_PROFILE_LO];
        age = now - word[QW_LAST_HI:QW_LAST_LO];
        tokens <= word[QW_TOKENS_HI:QW_TOKENS_LO];
        last <= now;
        elapsed <= age[11] ? 11'h7ff : age[10:0];
        profile <= word[QW_PROFILE_HI:QW_PROFILE_LO];
        conflict <= conflict || issue_hit;
      end
      // The look-up makes the first step of the multiply, which needs no add.
      SWEEP_PROFILE: begin
        logic [RATE_BITS-1:0] rate;
        rate = profile_rate[0];
        cap <= {profile_burst[0], 7'd0};
        for (int index = 1; index < PROFILE_COUNT; index++) begin
          if (profile == 5'(index)) begin
            rate = profile_rate[index];
            cap <= {profile_burst[index], 7'd0};
          end
        end
        product <= elapsed[0] ? 27'(rate) : 27'd0;
        addend <= 26'(rate) << 1;
        elapsed <= elapsed >> 1;
        step <= 4'd1;
        conflict <= conflict || issue_hit;
      end
      SWEEP_MULTIPLY: begin
        if (elapsed[0]) begin
          product <= product + 27'(addend);
        end
        elapsed <= elapsed >> 1;
        addend <= addend << 1;
        step <= step + 4'd1;
        conflict <= conflict || issue_hit;
      end
      SWEEP_SUM: begin
        refilled <= refill;
        conflict <= conflict || issue_hit;
      end
      SWEEP_WRITE: begin
        conflict <= conflict || issue_hit;
      end
      default: begin
      end
    endcase
  end

endmodule
