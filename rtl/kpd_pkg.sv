// Sizes, tags and settings shared by the keypoint engine.
package kpd_pkg;

  // SIZING
  localparam int DOT_WIDTH = 32;
  localparam int GROUPS = (DOT_WIDTH == 32) ? 1 : 3;
  localparam int LANES = DOT_WIDTH / GROUPS;
  localparam int INPUT_CHANNELS = 128;
  localparam int OUTPUT_CHANNELS = 129;
  localparam int HEAT_CHANNELS = 65;
  localparam int DESC_CHANNELS = 64;
  localparam int CELL_CYCLES = OUTPUT_CHANNELS * INPUT_CHANNELS / DOT_WIDTH;

  // FRAME LIMITS AND DEFAULTS
  localparam int MAX_WIDTH = 80;
  localparam int MAX_HEIGHT = 60;
  localparam int MIN_SIZE = 2;
  localparam logic [6:0] DEFAULT_WIDTH = 7'd80;
  localparam logic [5:0] DEFAULT_HEIGHT = 6'd60;
  localparam logic [7:0] DEFAULT_THRESHOLD = 8'd4;
  localparam int BAND_POINTS = 8;

  // MEMORY MAP
  localparam int WEIGHT_WORDS = 172;            // per macro, 43 channels of 4 words
  localparam int SCALE_BASE = 172;              // scale set s, word j at SCALE_BASE + 11 s + j
  localparam int SCALE_WORDS = 11;
  localparam int SCALE_SETS = 3;

  // PACKET TYPES
  localparam logic [7:0] TYPE_SIZE = 8'h01;
  localparam logic [7:0] TYPE_THRESHOLD = 8'h02;
  localparam logic [7:0] TYPE_SCALES = 8'h03;
  localparam logic [7:0] TYPE_WEIGHTS = 8'h04;
  localparam int SCALE_BEATS = 33;
  localparam int WEIGHT_BEATS = 1032;

  // TRAILER FLAGS
  localparam int FLAG_CUT_BY_FRAME = 0;
  localparam int FLAG_CELL_LENGTH = 1;
  localparam int FLAG_WEIGHTS_IN_FRAME = 2;
  localparam int FLAG_CONFIG_ERROR = 3;
  localparam int FLAG_WEIGHTS_VALID = 4;
  localparam int FLAG_RESET = 5;

  // RECORD TYPES
  localparam logic [7:0] RECORD_POINT = 8'h01;
  localparam logic [7:0] RECORD_TRAILER = 8'h02;

  typedef struct packed {
    logic       frame;      // frame parity, selects the frame table entry
    logic [5:0] row;
    logic [6:0] col;
    logic [3:0] slot_row;   // running row count modulo 12
  } cell_tag_t;

  typedef struct packed {
    logic        live;      // started at the ingress, trailer not yet sent
    logic [6:0]  width;
    logic [5:0]  height;
    logic [7:0]  threshold;
    logic [1:0]  scale_set;
    logic        scale_default;
    logic [15:0] frame_number;
    logic        closed;    // no further cell of this frame will come
    logic        has_cells;
    logic [5:0]  end_row;   // last complete cell, valid once closed and has_cells
    logic [6:0]  end_col;
    logic [4:0]  flags;     // trailer flags 0 to 4, final once closed
  } frame_entry_t;

  typedef struct packed {
    logic [7:0] score;
    logic [8:0] y;
    logic [9:0] x;
  } point_t;

  typedef struct packed {
    point_t [BAND_POINTS-1:0] points;   // best first
    logic [3:0] count;
    logic       frame;
    logic [5:0] row;
    logic [3:0] slot_row;
    logic       frame_end;              // last entry of its frame, possibly with no points
  } band_t;

  typedef struct packed {
    logic         trailer;
    logic         frame;
    point_t       point;
    logic [511:0] descriptor;           // channel k in bits 8k+7:8k
  } record_t;

endpackage
