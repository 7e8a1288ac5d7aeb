// Shared sizes and bus types
package bloedite_pkg;

  // Sizes from the specification
  localparam int N_CHANNELS = 32;
  localparam int SAMPLE_W = 10;
  localparam int SLOTS = 12;
  localparam int FIFO_DEPTH = 32;
  localparam int BUFFER_WORDS = 512;
  localparam int HIGH_WATER = 480;
  localparam int LOW_WATER = 384;
  localparam int HB_MIN_CYCLES = 768;
  localparam int MAX_PENDING = 3;
  localparam int DESC_DEPTH = 4;

  // Bus fields are sized for the largest accepted lane count
  localparam int MAX_LANES = 5;

  // Codeword FIFO entry, codeword left-aligned in data
  typedef struct packed {
    logic        pad;
    logic        trunc;
    logic [4:0]  len;
    logic [23:0] data;
  } codeword_t;

  // Heartbeat broadcast, eastbound
  typedef struct packed {
    logic                 tag;
    logic                 merged;
    logic [15:0]          hb_number;
    logic [MAX_LANES-1:0] active;
    logic [MAX_LANES-1:0] enable;
  } beat_t;

  // Register bus request, eastbound
  typedef struct packed {
    logic        valid;
    logic        write;
    logic [7:0]  addr;
    logic [15:0] wdata;
    logic [15:0] rdata;
  } regbus_t;

  // Register bus return, westbound
  typedef struct packed {
    logic        valid;
    logic [15:0] rdata;
  } regreturn_t;

  // Segment descriptor, one slot per lane, eastbound
  typedef struct packed {
    logic       push;
    logic       empty;
    logic       trunc;
    logic [9:0] end_ptr;
  } descriptor_t;

  // Buffer read request and frame completion, westbound
  typedef struct packed {
    logic       valid;
    logic [2:0] lane;
    logic       frame_done;
  } request_t;

  // Buffer read data, eastbound
  typedef struct packed {
    logic        valid;
    logic [63:0] data;
  } readout_t;

endpackage
