// Shared sizes and the layout of the decoded PPS vector
package apure_pkg;

  localparam int NUM_ENGINES = 4;

  // PPS vector: the fields a slice engine uses, lsb and width of each
  localparam int CFG_BITS_PER_PIXEL_LSB = 0;
  localparam int CFG_BITS_PER_PIXEL_WIDTH = 10;
  localparam int CFG_BLOCK_PRED_ENABLE_LSB = 10;
  localparam int CFG_SLICE_HEIGHT_LSB = 11;
  localparam int CFG_SLICE_HEIGHT_WIDTH = 16;
  localparam int CFG_CHUNK_SIZE_LSB = 27;
  localparam int CFG_CHUNK_SIZE_WIDTH = 16;
  localparam int CFG_INITIAL_XMIT_DELAY_LSB = 43;
  localparam int CFG_INITIAL_XMIT_DELAY_WIDTH = 10;
  localparam int CFG_INITIAL_DEC_DELAY_LSB = 53;
  localparam int CFG_INITIAL_DEC_DELAY_WIDTH = 16;
  localparam int CFG_FIRST_LINE_BPG_OFFSET_LSB = 69;
  localparam int CFG_FIRST_LINE_BPG_OFFSET_WIDTH = 5;
  localparam int CFG_NFL_BPG_OFFSET_LSB = 74;
  localparam int CFG_NFL_BPG_OFFSET_WIDTH = 16;
  localparam int CFG_SLICE_BPG_OFFSET_LSB = 90;
  localparam int CFG_SLICE_BPG_OFFSET_WIDTH = 16;
  localparam int CFG_INITIAL_OFFSET_LSB = 106;
  localparam int CFG_INITIAL_OFFSET_WIDTH = 16;
  localparam int CFG_FLATNESS_MIN_QP_LSB = 122;
  localparam int CFG_FLATNESS_MAX_QP_LSB = 127;
  localparam int CFG_FLATNESS_QP_WIDTH = 5;
  localparam int CFG_RC_QUANT_INCR_LIMIT0_LSB = 132;
  localparam int CFG_RC_QUANT_INCR_LIMIT1_LSB = 137;
  localparam int CFG_RC_QUANT_INCR_LIMIT_WIDTH = 5;
  localparam int CFG_RC_TGT_OFFSET_HI_LSB = 142;
  localparam int CFG_RC_TGT_OFFSET_LO_LSB = 146;
  localparam int CFG_RC_TGT_OFFSET_WIDTH = 4;
  localparam int CFG_RC_BUF_THRESH_LSB = 150;
  localparam int CFG_RC_BUF_THRESH_COUNT = 14;
  localparam int CFG_RC_BUF_THRESH_WIDTH = 8;
  localparam int CFG_RC_RANGE_LSB = 262;
  localparam int CFG_RC_RANGE_COUNT = 15;
  localparam int CFG_RC_RANGE_WIDTH = 16;

  localparam int PPS_CFG_BITS = 502;

  // pps_decode output latency from a stable pps_bytes
  localparam int PPS_DECODE_CYCLES = 48;

endpackage
