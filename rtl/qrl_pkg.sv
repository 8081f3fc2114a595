// Field positions, defaults and bucket arithmetic shared by the top and the slice
package qrl_pkg;

  // Descriptor
  localparam int DESC_KIND = 63;
  localparam int DESC_QP_HI = 62;
  localparam int DESC_QP_LO = 52;
  localparam int DESC_TENANT_HI = 51;
  localparam int DESC_TENANT_LO = 44;
  localparam int DESC_LENGTH_HI = 43;
  localparam int DESC_LENGTH_LO = 30;

  // Configuration word
  localparam int CFG_OPCODE_HI = 62;
  localparam int CFG_OPCODE_LO = 60;
  localparam int CFG_TARGET_HI = 59;
  localparam int CFG_TARGET_LO = 57;
  localparam int CFG_INDEX_HI = 56;
  localparam int CFG_INDEX_LO = 46;
  localparam int CFG_DATA_HI = 45;
  localparam int CFG_DATA_LO = 14;
  localparam int CFG_TAG_HI = 13;
  localparam int CFG_TAG_LO = 0;

  localparam logic [2:0] OPCODE_READ = 3'd0;
  localparam logic [2:0] OPCODE_WRITE = 3'd1;
  localparam logic [2:0] OPCODE_TOKENS = 3'd2;
  localparam logic [2:0] OPCODE_REFUSED = 3'd7;

  localparam logic [2:0] TARGET_TIME = 3'd0;
  localparam logic [2:0] TARGET_TENANT = 3'd1;
  localparam logic [2:0] TARGET_QP = 3'd2;
  localparam logic [2:0] TARGET_PROFILE = 3'd3;

  // Bucket fields: tokens and rate in 1/8 byte, burst in 16 bytes
  localparam int RATE_BITS = 15;
  localparam int BURST_BITS = 10;
  localparam int TICK_BITS = 12;
  localparam int LENGTH_BITS = 14;
  localparam int TENANT_TOKEN_BITS = 27;
  localparam int QP_TOKEN_BITS = 18;

  localparam logic [RATE_BITS-1:0] RATE_DEFAULT = 15'h7fff;
  localparam logic [BURST_BITS-1:0] BURST_DEFAULT = 10'h3ff;
  localparam logic [15:0] PRESCALER_DEFAULT = 16'd64;
  localparam logic [15:0] PRESCALER_MIN = 16'd16;
  localparam int LENGTH_MAX = 16383;
  localparam int HOLD_MAX = 2047;
  localparam int DELAY_MAX = 255;

  // Tenant word
  localparam int TW_TOKENS_HI = 63;
  localparam int TW_TOKENS_LO = 37;
  localparam int TW_LAST_HI = 36;
  localparam int TW_LAST_LO = 25;
  localparam int TW_RATE_HI = 24;
  localparam int TW_RATE_LO = 10;
  localparam int TW_BURST_HI = 9;
  localparam int TW_BURST_LO = 0;

  // QP word
  localparam int QW_TOKENS_HI = 63;
  localparam int QW_TOKENS_LO = 46;
  localparam int QW_LAST_HI = 45;
  localparam int QW_LAST_LO = 34;
  localparam int QW_PROFILE_HI = 33;
  localparam int QW_PROFILE_LO = 29;
  localparam int QW_HEAD_HI = 28;
  localparam int QW_HEAD_LO = 19;
  localparam int QW_TAIL_HI = 18;
  localparam int QW_TAIL_LO = 9;
  localparam int QW_LINK_HI = 8;
  localparam int QW_LINK_LO = 0;

  // Pool entry
  localparam int PE_HOLD = 63;
  localparam int PE_NEXT_HI = 61;
  localparam int PE_NEXT_LO = 52;

  // Wheel slot
  localparam int WS_VALID = 31;
  localparam int WS_HEAD_HI = 17;
  localparam int WS_HEAD_LO = 9;
  localparam int WS_TAIL_HI = 8;
  localparam int WS_TAIL_LO = 0;

  // Reciprocal table, ceil(4096 / m)
  function automatic logic [12:0] recip(input logic [4:0] m);
    case (m)
      5'd1: recip = 13'd4096;
      5'd2: recip = 13'd2048;
      5'd3: recip = 13'd1366;
      5'd4: recip = 13'd1024;
      5'd5: recip = 13'd820;
      5'd6: recip = 13'd683;
      5'd7: recip = 13'd586;
      5'd8: recip = 13'd512;
      5'd9: recip = 13'd456;
      5'd10: recip = 13'd410;
      5'd11: recip = 13'd373;
      5'd12: recip = 13'd342;
      5'd13: recip = 13'd316;
      5'd14: recip = 13'd293;
      5'd15: recip = 13'd274;
      5'd16: recip = 13'd256;
      5'd17: recip = 13'd241;
      5'd18: recip = 13'd228;
      5'd19: recip = 13'd216;
      5'd20: recip = 13'd205;
      5'd21: recip = 13'd196;
      5'd22: recip = 13'd187;
      5'd23: recip = 13'd179;
      5'd24: recip = 13'd171;
      5'd25: recip = 13'd164;
      5'd26: recip = 13'd158;
      5'd27: recip = 13'd152;
      5'd28: recip = 13'd147;
      5'd29: recip = 13'd142;
      5'd30: recip = 13'd137;
      5'd31: recip = 13'd133;
      default: recip = 13'd0;
    endcase
  endfunction

  // Five-bit mantissa of a rate; the shift goes in bits 8:5
  function automatic logic [8:0] rate_mantissa(input logic [RATE_BITS-1:0] rate);
    logic [3:0] shift;
    shift = 4'd0;
    for (int bit_index = 5; bit_index < RATE_BITS; bit_index++) begin
      if (rate[bit_index]) begin
        shift = 4'(bit_index - 4);
      end
    end
    rate_mantissa = {shift, 5'(rate >> shift)};
  endfunction

endpackage
