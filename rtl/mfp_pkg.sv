package mfp_pkg;

  // sizes
  localparam int LANE_FIFO_DEPTH = 22;
  localparam int TX_QUEUE_LIMIT = 10;
  localparam int TRACKER_ENTRIES = 512;
  localparam int LOCAL_RESULTS_DEPTH = 4;

  // response status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAR_ERROR = 2'd1;
  localparam logic [1:0] STATUS_NO_MAP = 2'd2;
  localparam logic [1:0] STATUS_CONFIG_ERROR = 2'd3;

  // request opcodes
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'd2;
  localparam logic [3:0] OP_CONFIG_READ = 4'd3;
  localparam logic [3:0] OP_SWAP = 4'd4;

  // tracker entry types, as in the S3 register
  localparam logic [1:0] KIND_FAR_READ = 2'd0;
  localparam logic [1:0] KIND_FAR_WRITE = 2'd1;
  localparam logic [1:0] KIND_LOCAL_DATA = 2'd2;
  localparam logic [1:0] KIND_LOCAL = 2'd3;

  // configuration targets, req_addr[9:8]
  localparam logic [1:0] TARGET_SHADOW = 2'd0;
  localparam logic [1:0] TARGET_FAILED_BANK = 2'd1;
  localparam logic [1:0] TARGET_ACTIVE = 2'd2;

  // remap entry fields
  localparam int MAP_VALID = 33;
  localparam int MAP_FAILED = 32;
  localparam int MAP_PRIMARY_MSB = 31;
  localparam int MAP_PRIMARY_LSB = 16;
  localparam int MAP_SPARE_MSB = 15;
  localparam int MAP_SPARE_LSB = 0;

  // failed-bank register fields
  localparam int FAILED_BANKS = 16;
  localparam int FAILED_VALID = 16;

endpackage
