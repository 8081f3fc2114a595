// Reference model of the buckets, the configuration state and the answers
package qrl_model_pkg;

  localparam int QP_COUNT = 2048;
  localparam int TENANT_COUNT = 256;
  localparam int SLICE_COUNT = 4;
  localparam int PROFILE_COUNT = 8;
  localparam int PROFILE_SPACE = 32;
  localparam int LENGTH_MAX = 16383;
  localparam int HOLD_MAX = 2047;
  localparam int RATE_DEFAULT = 32767;
  localparam int BURST_DEFAULT = 1023;
  localparam int PRESCALER_DEFAULT = 64;

  typedef enum int {
    CHECK_EXACT,
    CHECK_TENANT_TOKENS,
    CHECK_QP_TOKENS,
    CHECK_TIME,
    CHECK_QP_SETTING
  } answer_check_t;

  typedef struct {
    logic [63:0] word;
    logic [63:0] mask;
    answer_check_t check;
    bit refused;
    int slice;
    int qp;
    int tenant;
    longint tokens_low;
    longint tokens_high;
  } answer_t;

  // Field access
  function automatic logic [63:0] make_descriptor(int qp, int tenant, int length, int handle);
    return {1'b0, 11'(qp), 8'(tenant), 14'(length), 30'(handle)};
  endfunction

  function automatic logic [63:0] make_config(int opcode, int target, int index, logic [31:0] data, int tag);
    return {1'b1, 3'(opcode), 3'(target), 11'(index), data, 14'(tag)};
  endfunction

  function automatic int word_qp(logic [63:0] word);
    return int'(word[62:52]);
  endfunction

  function automatic int word_tenant(logic [63:0] word);
    return int'(word[51:44]);
  endfunction

  function automatic int word_length(logic [63:0] word);
    return int'(word[43:30]);
  endfunction

  function automatic int word_handle(logic [63:0] word);
    return int'(word[29:0]);
  endfunction

  function automatic int word_tag(logic [63:0] word);
    return int'(word[13:0]);
  endfunction

  function automatic logic [31:0] word_data(logic [63:0] word);
    return word[45:14];
  endfunction

  function automatic logic [31:0] bucket_data(int rate, int burst);
    return {7'd0, 10'(burst), 15'(rate)};
  endfunction

  // Bucket arithmetic, tokens and rate in 1/8 byte, burst in 16 bytes
  function automatic longint refill(longint tokens, longint elapsed, longint rate, longint burst);
    longint sum;
    sum = tokens + elapsed * rate;
    if (sum > burst * 128) begin
      sum = burst * 128;
    end
    return sum;
  endfunction

  function automatic longint cover_need(longint length, longint burst);
    return (length < burst * 16 ? length : burst * 16) * 8;
  endfunction

  function automatic bit covers(longint tokens, longint length, longint burst);
    return tokens >= cover_need(length, burst);
  endfunction

  function automatic int leading_one(int rate);
    int position;
    position = 0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (rate[bit_index]) begin
        position = bit_index;
      end
    end
    return position;
  endfunction

  function automatic int rate_shift(int rate);
    int top;
    top = leading_one(rate);
    return top >= 4 ? top - 4 : 0;
  endfunction

  function automatic int rate_reciprocal(int rate);
    int mantissa;
    mantissa = rate >> rate_shift(rate);
    return (4096 + mantissa - 1) / mantissa;
  endfunction

  // Ticks until a shortfall is repaid, rounded up as the hardware does
  function automatic longint ticks_for(longint shortfall, int rate);
    longint product;
    longint divisor;
    if (shortfall <= 0) begin
      return 0;
    end
    product = shortfall * rate_reciprocal(rate);
    divisor = longint'(1) << (12 + rate_shift(rate));
    return (product + divisor - 1) / divisor;
  endfunction

  function automatic int hold_ticks(longint debt, int rate);
    longint hold;
    hold = ticks_for(debt, rate);
    return int'(hold > HOLD_MAX ? HOLD_MAX : hold);
  endfunction

  function automatic longint exact_ticks(longint shortfall, int rate);
    if (shortfall <= 0) begin
      return 0;
    end
    return (shortfall + rate - 1) / rate;
  endfunction

  function automatic bit tenant_setting_allowed(int rate, int burst);
    return rate != 0 && burst != 0 && longint'(burst) * 128 + 2047 * longint'(rate) >= 131064;
  endfunction

  function automatic longint sign_extend(logic [31:0] data, int width);
    longint value;
    value = longint'(data & ((longint'(1) << width) - 1));
    if (data[width-1]) begin
      value -= longint'(1) << width;
    end
    return value;
  endfunction

  function automatic bit sign_extension_clean(logic [31:0] data, int width);
    for (int bit_index = width; bit_index < 32; bit_index++) begin
      if (data[bit_index] != data[width-1]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Settings in acceptance order. A write that lowers a tenant's rate can leave its debt below the new floor, so the
  // lowest floor of any setting since reset bounds its tokens.
  class qrl_model;
    int prescaler;
    int tenant_rate[TENANT_COUNT];
    int tenant_burst[TENANT_COUNT];
    longint tenant_floor[TENANT_COUNT];
    int qp_profile[QP_COUNT];
    int profile_rate[SLICE_COUNT][PROFILE_SPACE];
    int profile_burst[SLICE_COUNT][PROFILE_SPACE];

    function new();
      reset();
    endfunction

    function void reset();
      prescaler = PRESCALER_DEFAULT;
      foreach (tenant_rate[tenant]) begin
        tenant_rate[tenant] = RATE_DEFAULT;
        tenant_burst[tenant] = BURST_DEFAULT;
        tenant_floor[tenant] = -2047 * longint'(RATE_DEFAULT);
      end
      foreach (qp_profile[qp]) begin
        qp_profile[qp] = 0;
      end
      for (int slice = 0; slice < SLICE_COUNT; slice++) begin
        for (int profile = 0; profile < PROFILE_SPACE; profile++) begin
          profile_rate[slice][profile] = RATE_DEFAULT;
          profile_burst[slice][profile] = BURST_DEFAULT;
        end
      end
    endfunction

    function int qp_rate(int qp);
      return profile_rate[qp % SLICE_COUNT][qp_profile[qp]];
    endfunction

    function int qp_burst(int qp);
      return profile_burst[qp % SLICE_COUNT][qp_profile[qp]];
    endfunction

    // Expected answer to a request, applied to the settings when it is a valid write
    function answer_t answer(logic [63:0] request);
      answer_t result;
      int opcode;
      int target;
      int index;
      logic [31:0] data;
      int rate;
      int burst;
      bit refuse;

      opcode = int'(request[62:60]);
      target = int'(request[59:57]);
      index = int'(request[56:46]);
      data = request[45:14];
      rate = int'(data[14:0]);
      burst = int'(data[24:15]);
      refuse = 0;

      result.word = request;
      result.mask = '1;
      result.check = CHECK_EXACT;
      result.slice = -1;
      result.qp = -1;
      result.tenant = -1;
      result.tokens_low = 0;
      result.tokens_high = 0;

      case (target)
        0: begin
          if (index != 0) refuse = 1;
          case (opcode)
            0: begin
              if (data != 0) refuse = 1;
              if (!refuse) begin
                result.word[45:14] = {4'd0, 12'd0, 16'(prescaler)};
                result.mask[45:30] = '0;
                result.check = CHECK_TIME;
              end
            end
            1: begin
              if (data[31:16] != 0 || data[15:0] < 16) refuse = 1;
              if (!refuse) prescaler = int'(data[15:0]);
            end
            default: refuse = 1;
          endcase
        end
        1: begin
          if (index > 255) refuse = 1;
          case (opcode)
            0: begin
              if (data != 0) refuse = 1;
              if (!refuse) result.word[45:14] = bucket_data(tenant_rate[index], tenant_burst[index]);
            end
            1: begin
              if (data[31:25] != 0 || !tenant_setting_allowed(rate, burst)) refuse = 1;
              if (!refuse) begin
                tenant_rate[index] = rate;
                tenant_burst[index] = burst;
                if (-2047 * longint'(rate) < tenant_floor[index]) begin
                  tenant_floor[index] = -2047 * longint'(rate);
                end
              end
            end
            2: begin
              if (data != 0) refuse = 1;
              if (!refuse) begin
                result.mask[45:14] = '0;
                result.check = CHECK_TENANT_TOKENS;
                result.tenant = index;
                result.tokens_low = tenant_floor[index];
                result.tokens_high = longint'(tenant_burst[index]) * 128;
              end
            end
            default: refuse = 1;
          endcase
        end
        2: begin
          result.slice = index % SLICE_COUNT;
          result.qp = index;
          case (opcode)
            0: begin
              if (data != 0) refuse = 1;
              if (!refuse) begin
                result.word[45:14] = 32'(qp_profile[index]);
                result.mask[19] = 1'b0;
                result.check = CHECK_QP_SETTING;
              end
            end
            1: begin
              if (data[31:5] != 0 || data[4:0] >= PROFILE_COUNT) refuse = 1;
              if (!refuse) qp_profile[index] = int'(data[4:0]);
            end
            2: begin
              if (data != 0) refuse = 1;
              if (!refuse) begin
                result.mask[45:14] = '0;
                result.check = CHECK_QP_TOKENS;
                result.tokens_high = longint'(qp_burst(index)) * 128;
                result.tokens_low = -(longint'(LENGTH_MAX) - 16) * 8;
              end
            end
            default: refuse = 1;
          endcase
        end
        3: begin
          result.slice = index % SLICE_COUNT;
          if (index[10:7] != 0 || (index >> 2) >= PROFILE_COUNT) refuse = 1;
          case (opcode)
            0: begin
              if (data != 0) refuse = 1;
              if (!refuse) result.word[45:14] = bucket_data(profile_rate[index % 4][index >> 2], profile_burst[index % 4][index >> 2]);
            end
            1: begin
              if (data[31:25] != 0 || rate == 0 || burst == 0) refuse = 1;
              if (!refuse) begin
                profile_rate[index % 4][index >> 2] = rate;
                profile_burst[index % 4][index >> 2] = burst;
              end
            end
            default: refuse = 1;
          endcase
        end
        default: refuse = 1;
      endcase

      if (refuse) begin
        result.word = request;
        result.word[62:60] = 3'd7;
        result.mask = '1;
        result.check = CHECK_EXACT;
      end
      result.refused = refuse;
      return result;
    endfunction
  endclass

endpackage
