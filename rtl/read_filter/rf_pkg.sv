// Read filter constants and types
package rf_pkg;

  // sizes
  localparam int CHANNELS    = 2048;
  localparam int TARGETS     = 16;
  localparam int LEVELS      = 384;
  localparam int MAX_EVENTS  = 512;
  localparam int CHUNK       = 64;
  localparam int COST_BITS   = 12;
  localparam int INF         = 4095;

  // history events loaded ahead of a chunk
  function automatic int history(input int band_width);
    return ((band_width + 3) / 4) * 4;
  endfunction

  // 128-bit beats in one band state
  function automatic int state_beats(input int band_width);
    return (2 * band_width * COST_BITS + 64 + 127) / 128;
  endfunction

  // event kinds from the segmenter
  typedef enum logic [1:0] {
    EV_START   = 2'd0,
    EV_EVENT   = 2'd1,
    EV_END     = 2'd2,
    EV_TIMEOUT = 2'd3
  } event_kind_t;

  // job outcome status
  typedef enum logic [1:0] {
    JOB_PAUSED  = 2'd0,
    JOB_PASSED  = 2'd1,
    JOB_STOPPED = 2'd2
  } job_status_t;

  // decision field of a record
  typedef enum logic [1:0] {
    DEC_UNDECIDED = 2'd0,
    DEC_KEEP      = 2'd1,
    DEC_EJECT     = 2'd2,
    DEC_EPOCH     = 2'd3
  } decision_t;

  // reason field of a record
  typedef enum logic [3:0] {
    REASON_PASS     = 4'd0,
    REASON_STOP     = 4'd1,
    REASON_LIMIT    = 4'd2,
    REASON_END      = 4'd3,
    REASON_TIMEOUT  = 4'd4,
    REASON_OVERRUN  = 4'd5,
    REASON_DISABLED = 4'd6,
    REASON_LOST     = 4'd7,
    REASON_LATE     = 4'd8
  } reason_t;

  // memory map, byte addresses
  localparam logic [23:0] STATE_BASE = 24'h000000;
  localparam logic [23:0] EVENT_BASE = 24'h800000;

endpackage
