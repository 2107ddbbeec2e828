// Shared sizes and the layout of the decoded PPS vector
package apure_pkg;

  localparam int NUM_ENGINES = 4;

  // PPS vector: the fields a slice engine uses, lsb and width of each
  localparam int CFG_BITS_PER_PIXEL_LSB = 0;
  localparam int CFG_BITS_PER_PIXEL_WIDTH = 10;
  localparam int CFG_BLOCK_PRED_ENABLE_LSB = 10;
  localparam int CFG_BLOCK_PRED_ENABLE_WIDTH = 1;
  localparam int CFG_SLICE_HEIGHT_LSB = 11;
  localparam int CFG_SLICE_HEIGHT_WIDTH = 16;
  localparam int CFG_CHUNK_SIZE_LSB = 27;
  localparam int CFG_CHUNK_SIZE_WIDTH = 16;
  localparam int CFG_INITIAL_XMIT_DELAY_LSB = 43;
  localparam int CFG_INITIAL_XMIT_DELAY_WIDTH = 10;
  localparam int CFG_INITIAL_DEC_DELAY_LSB = 53;
  localparam int CFG_INITIAL_DEC_DELAY_WIDTH = 16;
  localparam int CFG_FLATNESS_MIN_QP_LSB = 69;
  localparam int CFG_FLATNESS_MIN_QP_WIDTH = 5;
  localparam int CFG_FLATNESS_MAX_QP_LSB = 74;
  localparam int CFG_FLATNESS_MAX_QP_WIDTH = 5;
  localparam int CFG_RC_QUANT_INCR_LIMIT0_LSB = 79;
  localparam int CFG_RC_QUANT_INCR_LIMIT0_WIDTH = 5;
  localparam int CFG_RC_QUANT_INCR_LIMIT1_LSB = 84;
  localparam int CFG_RC_QUANT_INCR_LIMIT1_WIDTH = 5;
  localparam int CFG_RC_TGT_OFFSET_HI_LSB = 89;
  localparam int CFG_RC_TGT_OFFSET_HI_WIDTH = 4;
  localparam int CFG_RC_TGT_OFFSET_LO_LSB = 93;
  localparam int CFG_RC_TGT_OFFSET_LO_WIDTH = 4;
  localparam int CFG_RC_BUF_THRESH_LSB = 97;
  localparam int CFG_RC_BUF_THRESH_COUNT = 14;
  localparam int CFG_RC_BUF_THRESH_WIDTH = 8;
  localparam int CFG_RC_RANGE_LSB = 209;
  localparam int CFG_RC_RANGE_COUNT = 15;
  localparam int CFG_RC_RANGE_WIDTH = 16;

  // rate control terms worked out once from the PPS (two's complement)
  localparam int CFG_MODEL_INITIAL_LSB = 449;
  localparam int CFG_MODEL_INITIAL_WIDTH = 30;
  localparam int CFG_MODEL_STEP_FIRST_LSB = 479;
  localparam int CFG_MODEL_STEP_FIRST_WIDTH = 30;
  localparam int CFG_MODEL_STEP_OTHER_LSB = 509;
  localparam int CFG_MODEL_STEP_OTHER_WIDTH = 30;
  localparam int CFG_TARGET_BASE_FIRST_LSB = 539;
  localparam int CFG_TARGET_BASE_FIRST_WIDTH = 8;
  localparam int CFG_TARGET_BASE_OTHER_LSB = 547;
  localparam int CFG_TARGET_BASE_OTHER_WIDTH = 8;
  localparam int CFG_INITIAL_RANGE_LSB = 555;
  localparam int CFG_INITIAL_RANGE_WIDTH = 4;

  localparam int PPS_CFG_BITS = 559;

  // pps_decode output latency from a stable pps_bytes
  localparam int PPS_DECODE_CYCLES = 48;

endpackage
