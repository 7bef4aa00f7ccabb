// Shared sizes, register map, packet codes and record layout of the histogram engine.
package hist_pkg;

  // SIZES
  localparam int GATES       = 24;             // gates per channel, set from the first synthesis
  localparam int GATE_BITS   = 5;
  localparam int CHANNELS    = 4;
  localparam int BINS        = 64;             // bins per gate
  localparam int TS_BITS     = 16;             // timestamp, LSB is 1/64 of the core period
  localparam int COUNT_BITS  = 11;             // shot count, saturates at 2047
  localparam int TOTAL_BITS  = 22;             // sum of 64 bins of 16 bits
  localparam int SHOT_BITS   = 16;             // top shot number
  localparam int TRACK_BITS  = 10;             // {sector, channel, gate}
  localparam int RECORD_BITS = 128;

  // SHOT TIMING
  localparam int SHOT_INTERVAL_MIN = 1024;     // shorter strobes are ignored by the top
  localparam int ARM_FIRST_CYCLE   = 6;        // earliest shot cycle in which fe_win_en can be high
  localparam int GATE_WRITE_LEAD   = 4;        // a gate write in cycle w arms this shot if w + 4 <= first - WIN_LEAD
  localparam int CLEAR_CYCLES      = 512;      // macro clear after reset or disable

  // DWELL
  localparam int DWELL_EXP_MIN = 2;            // 4 shots
  localparam int DWELL_EXP_MAX = 6;            // 64 shots

  // CHANNEL REGISTERS (cfg_addr)
  localparam logic [7:0] CH_CTRL      = 8'h00;
  localparam logic [7:0] CH_BIN_SHIFT = 8'h01;
  localparam logic [7:0] CH_FE_LAG    = 8'h02;
  localparam logic [7:0] CH_WIN_LEAD  = 8'h03;
  localparam logic [7:0] CH_SEARCH_LO = 8'h04;
  localparam logic [7:0] CH_SEARCH_HI = 8'h05;
  localparam logic [7:0] CH_STATUS    = 8'h06;
  localparam logic [7:0] CH_EVENTS_LO = 8'h07;
  localparam logic [7:0] CH_EVENTS_HI = 8'h08;
  localparam logic [7:0] CH_UNMATCHED = 8'h09;

  // channel STATUS bits
  localparam int CH_ST_ENABLED      = 0;
  localparam int CH_ST_BUSY         = 1;
  localparam int CH_ST_REFUSED      = 2;
  localparam int CH_ST_GATE_REFUSED = 3;

  // cfg write answer bits (cfg_rdata after a write)
  localparam int CFG_ANS_REFUSED     = 0;
  localparam int CFG_ANS_BAD_ADDRESS = 1;

  // TOP REGISTERS (host address, 12 bits)
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_ALPHA      = 12'h001;
  localparam logic [11:0] REG_BETA       = 12'h002;
  localparam logic [11:0] REG_INNOV_LO   = 12'h003;
  localparam logic [11:0] REG_INNOV_HI   = 12'h004;
  localparam logic [11:0] REG_DETECT     = 12'h005;
  localparam logic [11:0] REG_MISS_LIMIT = 12'h006;
  localparam logic [11:0] REG_STATUS     = 12'h007;
  localparam logic [11:0] REG_SECTOR     = 12'h008;
  localparam logic [11:0] REG_SHOT       = 12'h009;
  localparam logic [11:0] REG_REPORTS    = 12'h00A;
  localparam logic [11:0] REG_SKIPPED    = 12'h00B;
  localparam logic [15:0] ID_VALUE       = 16'h5748;

  // top STATUS bits
  localparam int ST_CLEAR_BUSY    = 0;
  localparam int ST_TRACK_REFUSED = 1;
  localparam int ST_SHOT_SKIPPED  = 2;
  localparam int ST_BAD_PACKET    = 3;

  // PACKET TYPES (header bits 15:12)
  localparam logic [3:0] PKT_REG_WRITE   = 4'h1;
  localparam logic [3:0] PKT_REG_READ    = 4'h2;
  localparam logic [3:0] PKT_TRACK_WRITE = 4'h3;
  localparam logic [3:0] PKT_TRACK_READ  = 4'h4;
  localparam logic [3:0] PKT_REG_ACK     = 4'h8;
  localparam logic [3:0] PKT_REG_DATA    = 4'h9;
  localparam logic [3:0] PKT_TRACK_ACK   = 4'hA;
  localparam logic [3:0] PKT_TRACK_DATA  = 4'hB;
  localparam logic [3:0] PKT_REPORT      = 4'hC;
  localparam logic [3:0] PKT_ERROR       = 4'hF;

  // RESPONSE STATUS (header bits 11:8)
  localparam logic [3:0] STATUS_OK          = 4'h0;
  localparam logic [3:0] STATUS_REFUSED     = 4'h1;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'h2;
  localparam logic [3:0] STATUS_BAD_LENGTH  = 4'h3;
  localparam logic [3:0] STATUS_BAD_TYPE    = 4'h4;

  // REPORT FLAGS (header bits 11:8)
  localparam int FLAG_HIT     = 0;
  localparam int FLAG_DROPPED = 1;
  localparam int FLAG_SECTOR  = 2;

  // TRACK RECORD FIELDS (bit positions)
  localparam int REC_VALID      = 0;
  localparam int REC_EXP_LO     = 1;             // [3:1] dwell exponent
  localparam int REC_MISSES_LO  = 4;             // [7:4] consecutive misses
  localparam int REC_TLAST_LO   = 8;             // [23:8] shot number of the last dwell centre
  localparam int REC_RANGE_LO   = 24;            // [47:24] range, unsigned 16.8 LSBs
  localparam int REC_RATE_LO    = 48;            // [67:48] rate, signed 7.12 LSBs per shot
  localparam int REC_START_LO   = 68;            // [83:68] gate start of the dwell in flight
  localparam int REC_PEAK_LO    = 84;            // [99:84] last peak count
  localparam int REC_FLOOR_LO   = 100;           // [115:100] last noise floor
  localparam int REC_HITS_LO    = 116;           // [127:116] hits, saturating

  // CORE REQUESTS FROM THE PACKET DECODER
  typedef enum logic [2:0] {
    REQ_REG_WRITE   = 3'd0,
    REQ_REG_READ    = 3'd1,
    REQ_TRACK_WRITE = 3'd2,
    REQ_TRACK_READ  = 3'd3,
    REQ_ERROR       = 3'd4
  } request_kind_t;

  typedef struct packed {
    request_kind_t          kind;
    logic [3:0]             status;      // for REQ_ERROR: BAD_LENGTH or BAD_TYPE
    logic [11:0]            address;     // register address or track index
    logic [15:0]            data;
    logic [RECORD_BITS-1:0] record;
  } request_t;

  // RESPONSES TO THE PACKET ENCODER
  typedef struct packed {
    request_kind_t          kind;        // kind of the request answered
    logic [3:0]             status;
    logic [11:0]            address;
    logic [15:0]            data;
    logic [RECORD_BITS-1:0] record;
  } response_t;

  // TRACK REPORTS TO THE PACKET ENCODER
  typedef struct packed {
    logic [3:0]            flags;
    logic [TRACK_BITS-1:0] track;
    logic [TS_BITS-1:0]    gate_start;
    logic [5:0]            peak_bin;
    logic [2:0]            exponent;     // dwell just reported
    logic [2:0]            exponent_next;
    logic [15:0]           peak_count;
    logic [15:0]           peak_left;
    logic [15:0]           peak_right;
    logic [15:0]           peak_floor;
    logic [TOTAL_BITS-1:0] peak_total;
    logic [15:0]           range;        // updated range, whole LSBs
    logic [15:0]           rate;         // updated rate, signed 7.8 LSBs per shot
    logic [SHOT_BITS-1:0]  shot;         // shot number at the close
  } report_t;

endpackage
