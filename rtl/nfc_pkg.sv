// Shared sizes and codes
package nfc_pkg;

  // Chip enables per channel, one timing-parameter set each
  localparam int NUM_CE = 8;

  localparam int NUM_CHANNELS = 4;
  localparam int CHANNEL_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_CHANNELS * CHANNEL_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Descriptor opcodes
  localparam logic [2:0] OP_RESET = 3'd0;
  localparam logic [2:0] OP_READ_ID = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_PROGRAM = 3'd3;
  localparam logic [2:0] OP_ERASE = 3'd4;
  localparam logic [2:0] OP_STATUS = 3'd5;
  localparam logic [2:0] OP_TRAIN = 3'd6;

  // Completion result codes
  localparam logic [3:0] RESULT_OK = 4'd0;
  localparam logic [3:0] RESULT_TIMEOUT = 4'd1;
  localparam logic [3:0] RESULT_BAD_CE = 4'd2;
  localparam logic [3:0] RESULT_BAD_OP = 4'd3;
  localparam logic [3:0] RESULT_FAIL = 4'd4;
  localparam logic [3:0] RESULT_TRAIN_FAIL = 4'd5;

  // Bus modes of a timing set
  localparam logic [1:0] MODE_SDR = 2'd0;
  localparam logic [1:0] MODE_NVDDR = 2'd1;
  localparam logic [1:0] MODE_TOGGLE = 2'd2;

  localparam logic [31:0] BLOCK_ID = 32'h4E46_4302;

endpackage
