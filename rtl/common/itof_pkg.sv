// Shared sizes, formats and register reset values
package itof_pkg;

  // image
  localparam int WIDTH     = 320;
  localparam int HEIGHT    = 240;
  localparam int SUBFRAMES = 8;
  localparam int HEADS     = 4;

  // head link
  localparam logic [7:0] LINK_TRAIN  = 8'hF0;
  localparam logic [7:0] LINK_START0 = 8'h1B;
  localparam logic [7:0] LINK_START1 = 8'hE4;
  localparam int PACKET_BYTES = 968;

  // pixel arithmetic
  localparam int DEPTH_RANGE  = 60000;
  localparam int R1_UNITS     = 12000;
  localparam int R2_UNITS     = 15000;
  localparam int CORDIC_ITER  = 15;
  localparam int INV_GAIN     = 39797;
  localparam int DEPTH_TO_T2  = 71583;
  localparam int SLOT_CLOCKS  = 20;
  localparam int DELAY_PIXELS = 2 * WIDTH + 2;

  // model word
  localparam int MODE_BITS  = 25;
  localparam int MODEL_BITS = 128;

  // internal stream tags
  localparam logic [3:0] TAG_DATA      = 4'h0;
  localparam logic [3:0] TAG_ROW_START = 4'h1;
  localparam logic [3:0] TAG_ROW_END   = 4'h2;
  localparam logic [3:0] TAG_FRAME_END   = 4'h3;
  localparam logic [3:0] TAG_FRAME_START = 4'h4;
  localparam logic [3:0] TAG_CONFIG      = 4'h5;

  // register reset values
  localparam logic [15:0] GAIN_A_RESET     = 16'h4000;
  localparam logic [15:0] GAIN_B_RESET     = 16'h4000;
  localparam logic [7:0]  MATCH_TH_RESET   = 8'd6;
  localparam logic [11:0] AMP_MIN_RESET    = 12'd32;
  localparam logic [5:0]  BLEND_GAIN_RESET = 6'd32;
  localparam logic [15:0] CRT_TOL_RESET    = 16'd8192;

  // per-frame head settings, captured at subframe 0
  typedef struct packed {
    logic [15:0] gain_a;
    logic [15:0] gain_b;
    logic [7:0]  match_th;
    logic [11:0] amp_min;
    logic [5:0]  blend_gain;
    logic [15:0] crt_tol;
  } head_cfg_t;

  localparam head_cfg_t HEAD_CFG_RESET = {
    GAIN_A_RESET, GAIN_B_RESET, MATCH_TH_RESET, AMP_MIN_RESET, BLEND_GAIN_RESET, CRT_TOL_RESET
  };

  // per-head events, one-clock pulses in mem
  typedef struct packed {
    logic frame_in;
    logic crc_error;
    logic frame_dropped;
    logic frame_no_start;
    logic link_loss;
    logic retrain;
    logic row_malformed;
    logic sdram_stall;
    logic restart_done;
  } head_events_t;

  // counters kept in mem by head_counters, in the order of its clear and counts ports
  localparam int MEM_COUNTERS = 11;

  localparam int COUNT_FRAMES_IN       = 0;
  localparam int COUNT_CRC_ERRORS      = 1;
  localparam int COUNT_FRAMES_DROPPED  = 2;
  localparam int COUNT_FRAMES_NO_START = 3;
  localparam int COUNT_LINK_LOSSES     = 4;
  localparam int COUNT_RETRAINS        = 5;
  localparam int COUNT_ROWS_MALFORMED  = 6;
  localparam int COUNT_SDRAM_STALLS    = 7;
  localparam int COUNT_RX_FIFO_HIGH    = 8;
  localparam int COUNT_WRITE_FIFO_HIGH = 9;
  localparam int COUNT_RESTARTS        = 10;

endpackage
