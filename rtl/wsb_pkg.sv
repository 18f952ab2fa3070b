package wsb_pkg;

  // sizing
  parameter int LANES = 8;

  // cluster shape
  parameter int PARTITIONS = 8;
  parameter int COLUMNS = 4;
  parameter int CHILDREN = 2 * PARTITIONS;
  parameter int TOP_SCAN_CHAINS = 19;

  // segment store
  parameter int WORD_BITS = 256;
  parameter int WORD_BYTES = WORD_BITS / 8;
  parameter int STORE_WORDS = 256;
  parameter int GRANULES = 64;
  parameter int GRANULE_WORDS = 4;
  parameter int CHILD_GRANULE_CAP = 32;
  parameter int SEGMENT_SLOTS = 4;

  // PE row port
  parameter int ROW_BYTES = 16;
  parameter int ROW_ADDR_BITS = 10;
  parameter int PE_CREDITS = 8;

  // descriptor fields on gbuf_desc_data
  parameter int DESC_FORMAT = 0;
  parameter int DESC_FP8 = 1;
  parameter int DESC_ROWS_LSB = 2;
  parameter int DESC_ROWS_BITS = 9;
  parameter int DESC_BEATS_LSB = 11;
  parameter int DESC_BEATS_BITS = 8;
  parameter int DESC_BASE_LSB = 19;
  parameter int DESC_MASK_LSB = 29;
  parameter int DESC_TAG_LSB = 45;
  parameter int DESC_RESERVED_LSB = 53;
  parameter int MAX_ROWS = 256;
  parameter int MAX_BEATS = 128;

  // header beat fields on spine_data
  parameter int HDR_CHILD = 0;
  parameter int HDR_FORMAT = 1;
  parameter int HDR_FP8 = 2;
  parameter int HDR_ROWS_LSB = 3;
  parameter int HDR_BEATS_LSB = 12;
  parameter int HDR_BASE_LSB = 20;
  parameter int HDR_TAG_LSB = 30;

  // error kinds, as recorded in ERROR_INFO.KIND
  typedef enum logic [2:0] {
    ERR_NONE = 3'd0,
    ERR_DESCRIPTOR = 3'd1,
    ERR_SHORT = 3'd2,
    ERR_LONG = 3'd3,
    ERR_UNDERRUN = 3'd4,
    ERR_OVERRUN = 3'd5
  } error_kind_t;

  // register offsets
  parameter logic [11:0] REG_CTRL = 12'h000;
  parameter logic [11:0] REG_STATUS = 12'h004;
  parameter logic [11:0] REG_ERROR_INFO = 12'h008;
  parameter logic [11:0] REG_TILES_ACCEPTED = 12'h00C;
  parameter logic [11:0] REG_TILES_DONE = 12'h010;
  parameter logic [11:0] REG_ERROR_COUNT = 12'h014;
  parameter logic [11:0] REG_ID = 12'h018;

endpackage
