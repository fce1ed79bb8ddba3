package msd_pkg;

  // switch size
  localparam int IMS = 8;
  localparam int MMS = 8;
  localparam int OMS = 8;
  localparam int LINKS = 16;

  // descriptor fields
  localparam int DESC_W = 48;
  localparam int PTR_W = 20;
  localparam int FANOUT_LSB = 20;
  localparam int CLASS_LSB = 28;
  localparam int CLASS_W = 8;
  localparam int TAG_LSB = 36;
  localparam int LINK_W = 20;
  localparam int SEQ_W = 15;

  // queue word
  localparam int WORD_W = 64;
  localparam int WORD_VALID = 63;
  localparam int WORD_HEAD_LSB = 43;
  localparam int WORD_TAIL_LSB = 23;
  localparam int WORD_SEQ_LSB = 8;

  // queue operations
  localparam logic [1:0] OP_DISPATCH = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // counters
  localparam int OCC_W = 10;
  localparam int LEVEL_W = 4;
  localparam int CREDIT_W = 6;
  localparam int CREDIT_POOL = 32;
  localparam int CAPACITY_DEFAULT = 256;
  localparam int LEVEL_SHIFT_DEFAULT = 4;

  // reserves, derived in the specification
  localparam int SPACE_RESERVE = 20;
  localparam int CREDIT_RESERVE = 18;
  localparam int RELEASE_MIN = 1;
  localparam int COPY_FLOOR = 1;
  localparam int MARK_WINDOW = 6;

  // residue engine
  localparam int RES_ENTRIES = 64;
  localparam int RES_QUEUE = 16;
  localparam int RES_DATA_W = 32;
  localparam int RES_SPAN_LIMIT = 60;
  localparam int RES_QUEUE_LIMIT = 1;

  // counter reads over apb
  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_OCCUPANCY = 2'd1;
  localparam logic [1:0] READ_CREDIT = 2'd2;
  localparam logic [1:0] READ_RESIDUE = 2'd3;

  // scan
  localparam int CHAINS = 17;

endpackage
