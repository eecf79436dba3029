// Vertex engine formats
package vtx_pkg;

  // Sizes
  localparam int NUM_LANES = 8;
  localparam int NUM_SLOTS = 16;
  localparam int MAX_TRACKS = 128;
  localparam int NUM_TERMS = 9;
  localparam int NUM_COUNTERS = 8;

  // Widths
  localparam int TRACK_W = 96;
  localparam int RECORD_W = 64;
  localparam int TERM_W = 28;
  localparam int SUM_W = 36;
  localparam int CHI2_W = 18;
  localparam int VXY_W = 14;
  localparam int VZ_W = 18;
  localparam int VERTEX_WORD_W = 64;

  // Event timeline, in core cycles after the first track word
  localparam int EVENT_SPACING = 864;
  localparam int LAST_WORD_TIME = 863;
  localparam int FIT_START_TIME = 896;
  localparam int OUTPUT_TIME = 1728;

  // Fit schedule, in core cycles
  localparam int FIRST_READ_DELAY = 16;
  localparam int PASS_CYCLES = 16;
  localparam int STRIP_LOOP = 32;
  localparam int DECISION_DELAY = 28;
  localparam int SOLVER_LATENCY = 15;
  localparam int LANE_LATENCY = 9;

  // Configuration defaults
  localparam logic [17:0] CUT_DEFAULT = 18'd144;
  localparam logic [2:0] VTX_CAP_DEFAULT = 3'd4;
  localparam logic [3:0] FIT_CAP_DEFAULT = 4'd14;
  localparam logic [7:0] MIN_TRACKS_DEFAULT = 8'd2;
  localparam logic [9:0] FIT_BUDGET_DEFAULT = 10'd824;

  // Singular determinant limit, as a power of two
  localparam int DET_MIN_LOG2 = 26;

  // Configuration as the core uses it
  typedef struct packed {
    logic [17:0] cut;
    logic [2:0] vtx_cap;
    logic [3:0] fit_cap;
    logic [7:0] min_tracks;
    logic [9:0] fit_budget;
  } config_t;

  localparam config_t CONFIG_DEFAULT = {
    CUT_DEFAULT,
    VTX_CAP_DEFAULT,
    FIT_CAP_DEFAULT,
    MIN_TRACKS_DEFAULT,
    FIT_BUDGET_DEFAULT
  };

  // Lane record fields
  typedef struct packed {
    logic [1:0] res_z;
    logic [1:0] res_t;
    logic signed [13:0] dz;
    logic signed [7:0] dt;
    logic signed [9:0] nzy;
    logic signed [9:0] nzx;
    logic signed [8:0] nty;
    logic signed [8:0] ntx;
  } lane_record_t;

  // Vertex word fields
  typedef struct packed {
    logic unconverged;
    logic overflow;
    logic no_tlast;
    logic dropped;
    logic fit_cap;
    logic budget;
    logic singular;
    logic empty;
    logic [1:0] index;
    logic [7:0] ntrk;
    logic signed [17:0] z;
    logic signed [13:0] y;
    logic signed [13:0] x;
  } vertex_word_t;

endpackage
