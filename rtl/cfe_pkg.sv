package cfe_pkg;

  parameter int COOC_LEVELS = 6;
  parameter int LEVEL_BITS = (COOC_LEVELS > 8) ? 4 : 3;
  parameter int COOC_BINS = COOC_LEVELS * (COOC_LEVELS + 1) / 2;

  parameter int CHANNELS = 4;
  parameter int PIXEL_BITS = 12;
  parameter int TILE_BEATS = 512;
  parameter int RECORD_BEATS = 13;

  // snapshot of the committed configuration
  typedef struct packed {
    logic [7:0]                  seq;
    logic                        restart;
    logic [2:0]                  bg_shift;
    logic [CHANNELS-1:0][7:0]    k;
    logic [CHANNELS-1:0][11:0]   init_mean;
    logic [CHANNELS-1:0][11:0]   init_dev;
    logic [CHANNELS-1:0][11:0]   spot_thr;
    logic [CHANNELS-1:0][11:0]   quant_offset;
    logic [CHANNELS-1:0][3:0]    quant_shift;
  } cfg_t;

  // copy kept with a landed tile for its pass
  typedef struct packed {
    logic [15:0]                 tag;
    logic [7:0]                  seq;
    logic [CHANNELS-1:0][11:0]   spot_thr;
    logic [CHANNELS-1:0][11:0]   quant_offset;
    logic [CHANNELS-1:0][3:0]    quant_shift;
  } tile_cfg_t;

  // pixel-side status for the registers
  typedef struct packed {
    logic                        snap_valid;
    logic [7:0]                  snap_seq;
    logic [15:0]                 tiles;
    logic [15:0]                 records;
    logic [15:0]                 drops;
  } status_t;

  // channel result of stage P4
  typedef struct packed {
    logic                        valid;
    logic                        first;
    logic                        last;
    logic [4:0]                  row;
    logic [4:0]                  col;
    logic [11:0]                 pixel;
    logic                        dmask;
    logic                        spot;
  } pixel_t;

  typedef struct packed {
    logic [11:0]                 peak;
    logic [9:0]                  spots;
    logic [21:0]                 intensity;
    logic [10:0]                 area;
    logic [33:0]                 sum_squares;
  } accum_result_t;

  typedef struct packed {
    logic [10:0]                 pairs;
    logic [17:0]                 contrast;
    logic [22:0]                 energy;
    logic [18:0]                 homogeneity;
  } texture_t;

endpackage
