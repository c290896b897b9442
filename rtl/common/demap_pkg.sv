// Sizes shared by the top and the partition
package demap_pkg;

  // quantizer adaptation steps; the partition's default, used unchanged by the top
  localparam int STEP_COUNT = 19;

  // carrier geometry
  localparam int PRB_MAX          = 273;
  localparam int RE_PER_PRB       = 12;
  localparam int BEAMS            = 8;
  localparam int PRB_PER_GROUP    = 4;
  localparam int GROUP_MAX        = 69;
  localparam int PRB_PER_BLOCK    = 16;
  localparam int BLOCK_MAX        = 18;
  localparam int LAYERS           = 8;

  // weight table: five words a group, two slots
  localparam int WORDS_PER_GROUP  = 5;
  localparam int WORDS_PER_SLOT   = GROUP_MAX * WORDS_PER_GROUP;
  localparam int WEIGHT_WORDS     = 2 * WORDS_PER_SLOT;

  // thresholds
  localparam int THRESHOLDS       = 7;
  localparam int THRESHOLD_BITS   = 9;
  localparam int LLR_BITS         = 10;

  // flow control between the top and each partition
  localparam int WQ_DEPTH         = 16;
  localparam int EGRESS_CREDITS   = 4;
  localparam int BS_SLACK         = 8;

  // modulation codes
  localparam logic [1:0] MOD_QPSK   = 2'd0;
  localparam logic [1:0] MOD_QAM16  = 2'd1;
  localparam logic [1:0] MOD_QAM64  = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

endpackage
