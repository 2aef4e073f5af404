package tcl_pkg;

  // array size
  localparam int COLUMNS = 4;
  localparam int TILES = 8;
  localparam int TILE_TRACKS = 16;
  localparam int MAX_RECORDS = 128;
  localparam int MAX_GROUPS = MAX_RECORDS / COLUMNS;
  localparam int LANES = 8;
  localparam int TRACK_LANES = 4;

  // record fields
  localparam int RECORD_BITS = 48;
  localparam int TIME_BITS = 16;
  localparam int ANGLE_BITS = 12;
  localparam int CLASS_BITS = 4;
  localparam int CLASSES = 16;
  localparam int WINDOW_BITS = 12;
  localparam int WEIGHT_BITS = 5;
  localparam int PRODUCT_BITS = WEIGHT_BITS + TIME_BITS;
  localparam int SUM_WEIGHT_BITS = 12;
  localparam int SUM_TIME_BITS = 28;
  localparam int CLUSTER_INDEX_BITS = 7;
  localparam int GROUP_BITS = 5;

  // lane packets
  localparam logic [3:0] TYPE_SECTOR = 4'h1;
  localparam logic [3:0] TYPE_CONFIG = 4'h2;
  localparam int CONFIG_WORDS = 7;
  localparam int LANE_WORDS = 24;

  // schedule
  localparam int PASS_DISTANCE = 32;
  localparam int TILE_SUM_LATENCY = 4;
  localparam int TILE_LOAD_LATENCY = 4;
  localparam int TILE_RESULT_LATENCY = 4;

endpackage
