package dorado_pkg;

  // sizing
  localparam int LANES = 2;
  localparam int ELEMENTS = 16;
  localparam int ROWS = 8;
  localparam int BINS = 16;
  localparam int AZ_BEAMS = 32;
  localparam int EL_BEAMS = 16;
  localparam int ZONES = 8;
  localparam int AZ_SLOTS = (AZ_BEAMS + LANES - 1) / LANES;
  localparam int EL_SLOTS = (EL_BEAMS + LANES - 1) / LANES;
  localparam int FIFO_DEPTH = 8;
  localparam int LANE_LATENCY = 5;

  // number formats
  localparam int SAMPLE_BITS = 12;
  localparam int PHASE_BITS = 16;
  localparam int TRIG_BITS = 14;
  localparam int AZ_PRODUCT_BITS = 26;
  localparam int AZ_ACC_BITS = 30;
  localparam int EL_PRODUCT_BITS = 30;
  localparam int EL_ACC_BITS = 33;
  localparam int BEAM_BITS = 16;

  typedef struct packed {
    logic [15:0] base;
    logic [15:0] beam;
    logic [15:0] bin;
    logic [15:0] cross_term;
  } steer_t;

  typedef struct packed {
    logic [15:0] base;
    logic [15:0] bin;
  } near_t;

  // one pass's share of a snapshot configuration
  typedef struct packed {
    steer_t     steer;
    near_t      near;
    logic [4:0] shift;
  } pass_cfg_t;

  // committed register set, as seen by the core domain
  typedef struct packed {
    logic [1:0]         seq;
    logic [15:0]        zone_len_m1;
    logic [2:0]         zone_last;
    logic [3:0]         az_shift;
    logic [4:0]         out_shift;
    steer_t             az_steer;
    steer_t             el_steer;
    near_t [ZONES-1:0]  az_near;
    near_t [ZONES-1:0]  el_near;
  } commit_set_t;

  // core status, as seen by the register domain
  typedef struct packed {
    logic [1:0] seq;
    logic       tag_error;
    logic       busy;
    logic [2:0] zone;
  } core_status_t;

  // memory self-test result, as seen by the register domain
  typedef struct packed {
    logic       busy;
    logic       done;
    logic       check;
    logic [7:0] bank_fail;
  } memtest_status_t;

endpackage
