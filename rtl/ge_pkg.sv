// Medellin-GE shared definitions

package ge_pkg;

  // Microword fields
  localparam int UW_DST_LSB       = 0;
  localparam int UW_WR            = 6;
  localparam int UW_RA_LSB        = 7;
  localparam int UW_SA_LSB        = 13;
  localparam int UW_RB_LSB        = 15;
  localparam int UW_SB_LSB        = 21;
  localparam int UW_RC_LSB        = 23;
  localparam int UW_SC_LSB        = 29;
  localparam int UW_SLOT          = 31;
  localparam int UW_IN_BEAT_LSB   = 32;
  localparam int UW_IN_ELEM_LSB   = 34;
  localparam int UW_K_ROW_LSB     = 37;
  localparam int UW_K_ELEM_LSB    = 45;
  localparam int UW_K_INDEXED     = 47;
  localparam int UW_MASK_LSB      = 48;
  localparam int UW_SFU_LSB       = 51;
  localparam int UW_OUT_EN        = 53;
  localparam int UW_OUT_WORD_LSB  = 54;
  localparam int UW_OUT_PACK      = 57;
  localparam int UW_EMIT_EN       = 58;
  localparam int UW_EMIT_WORD_LSB = 59;
  localparam int UW_RETIRE        = 62;
  localparam int UW_NEGATE        = 63;

  // Operand sources
  localparam logic [1:0] SRC_REG      = 2'd0;
  localparam logic [1:0] SRC_INPUT    = 2'd1;
  localparam logic [1:0] SRC_CONST    = 2'd2;
  localparam logic [1:0] SRC_SPECIAL  = 2'd3;

  // Special-function operations
  localparam logic [1:0] SFU_NONE  = 2'd0;
  localparam logic [1:0] SFU_RSQRT = 2'd1;
  localparam logic [1:0] SFU_LOG2  = 2'd2;
  localparam logic [1:0] SFU_EXP2  = 2'd3;

  // Record words
  localparam int REC_COLOR = 4;
  localparam int REC_CLIP  = 5;

  // Emit target that loads the lane index register instead of a record word
  localparam logic [2:0] EMIT_INDEX = 3'd5;

  // FP32 constants
  localparam logic [31:0] FP_ONE         = 32'h3f80_0000;
  localparam logic [31:0] FP_QUIET_NAN   = 32'h7fc0_0000;

  // Batch quota per lane, by stride
  function automatic logic [6:0] lane_quota(input logic [2:0] stride);
    case (stride)
      3'd1:    lane_quota = 7'd64;
      3'd2:    lane_quota = 7'd32;
      3'd3:    lane_quota = 7'd20;
      default: lane_quota = 7'd16;
    endcase
  endfunction

endpackage
