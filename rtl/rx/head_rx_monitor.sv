// Link monitor of one head, in mem. It counts edges of the measuring divider (SCLK / 16,
// 9.375 MHz) over fixed windows, counts line packets that fail in a row, and counts the
// windows in which the lanes stay untrained. When any of them is out of range it stops
// the edge clock, holds the divider, gearboxes and receive domain in reset and declares
// the head lost. A lost head's clock network alone is released for two windows in every
// 16, and once the clock has counted in range for 8 windows in a row the receive domain
// is released to retrain.
//
// A window of 4,096 mem clocks (30.72 us) holds 288 edges, so the range of 284 to 292
// passes every clock within 1.0% after the +-1 of quantisation and fails every clock
// more than 1.8% off. The untrained limit of 80 windows (2.46 ms) is longer than a
// subframe burst at the full line rate, during which training cannot progress.
module head_rx_monitor (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic clock_monitor,
  input  logic packet_bad,
  input  logic packet_good,
  input  logic trained,

  output logic eclk_stop,
  output logic clock_reset,
  output logic rx_arst_n,
  output logic link_up,
  output logic link_lost
);

  localparam int WINDOW_LOG2    = 12;
  localparam int COUNT_LOW      = 284;
  localparam int COUNT_HIGH     = 292;
  localparam int PROBE_PERIOD   = 16;
  localparam int PROBE_WINDOWS  = 2;
  localparam int RETURN_WINDOWS = 8;
  localparam int CRC_LIMIT      = 16;
  localparam int TRAIN_LIMIT    = 80;
  localparam int START_DELAY    = 8;

  localparam logic [3:0] PROBE_DUE = 4'(PROBE_PERIOD - PROBE_WINDOWS - 1);

  // edges per window
  logic [WINDOW_LOG2-1:0] window;
  logic                   window_last;
  logic                   monitor_seen;
  logic                   monitor_last;
  logic                   rise;
  logic [8:0]             edges;
  logic [8:0]             total;
  logic                   total_ready;
  logic                   window_done;
  logic                   window_good;

  sync_bit monitor_sync (.clk, .d(clock_monitor), .q(monitor_seen));

  assign rise = monitor_seen && !monitor_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window       <= '0;
      window_last  <= 1'b0;
      monitor_last <= 1'b0;
      edges        <= '0;
      total        <= '0;
      total_ready  <= 1'b0;
      window_done  <= 1'b0;
      window_good  <= 1'b0;
    end else begin
      monitor_last <= monitor_seen;
      window       <= window + 1'b1;
      window_last  <= window == WINDOW_LOG2'((1 << WINDOW_LOG2) - 2);
      total_ready  <= window_last;
      window_done  <= total_ready;
      if (window_last) begin
        total <= edges + 9'(rise && edges != '1);
        edges <= '0;
      end else if (rise && edges != '1) begin
        edges <= edges + 1'b1;
      end
      if (total_ready)
        window_good <= total >= 9'(COUNT_LOW) && total <= 9'(COUNT_HIGH);
    end
  end

  // Failed packets in a row, counted only while the link is up. Each count's
  // limit flag is set with the step that reaches the limit, so the loss
  // decision reads a flop.
  logic [4:0] crc_count;
  logic       crc_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_count <= '0;
      crc_full  <= 1'b0;
    end else if (!link_up || packet_good) begin
      crc_count <= '0;
      crc_full  <= 1'b0;
    end else if (packet_bad) begin
      crc_count <= crc_count + 1'b1;
      crc_full  <= crc_count == 5'(CRC_LIMIT - 1);
    end
  end

  // windows in a row with the lanes untrained, counted only while the link is up
  logic [6:0] untrained;
  logic       untrained_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      untrained      <= '0;
      untrained_full <= 1'b0;
    end else if (!link_up || trained) begin
      untrained      <= '0;
      untrained_full <= 1'b0;
    end else if (window_done) begin
      untrained      <= untrained + 1'b1;
      untrained_full <= untrained == 7'(TRAIN_LIMIT - 1);
    end
  end

  // lost, probe, return and up
  typedef enum logic [1:0] {
    M_LOST, M_PROBE, M_RETURN, M_UP
  } state_t;

  state_t     state;
  logic [3:0] windows;
  logic [3:0] start_count;
  logic       settling;
  logic       failed;

  // The first window of a probe is left to the clock network to start. It is
  // marked by settling, which is set and cleared with the state and the
  // window count.
  assign failed = (window_done && !window_good && !settling) || crc_full || untrained_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= M_LOST;
      windows     <= PROBE_DUE;
      settling    <= 1'b0;
      start_count <= '0;
      eclk_stop   <= 1'b1;
      clock_reset <= 1'b1;
      rx_arst_n   <= 1'b0;
      link_up     <= 1'b0;
      link_lost   <= 1'b0;
    end else begin
      link_lost <= 1'b0;

      // The divider and gearboxes leave reset while the edge clock is still
      // stopped, so they start in step with it.
      if (start_count != 4'(START_DELAY))
        start_count <= start_count + 1'b1;
      if (state == M_PROBE && start_count == 4'(START_DELAY - 1))
        eclk_stop <= 1'b0;

      if (!enable || (state != M_LOST && failed)) begin
        state       <= M_LOST;
        windows     <= enable ? '0 : PROBE_DUE;
        eclk_stop   <= 1'b1;
        clock_reset <= 1'b1;
        rx_arst_n   <= 1'b0;
        link_up     <= 1'b0;
        link_lost   <= link_up;
        settling    <= 1'b0;
      end else if (window_done) begin
        case (state)

          // clock network stopped until the next probe
          M_LOST: begin
            windows <= windows + 1'b1;
            if (windows == PROBE_DUE) begin
              windows     <= '0;
              settling    <= 1'b1;
              start_count <= '0;
              clock_reset <= 1'b0;
              state       <= M_PROBE;
            end
          end

          // one window to settle, then one counted
          M_PROBE: begin
            windows  <= windows + 1'b1;
            settling <= 1'b0;
            if (windows == 4'(PROBE_WINDOWS - 1)) begin
              windows <= 4'd1;
              state   <= M_RETURN;
            end
          end

          // clock in range, receive domain still in reset
          M_RETURN: begin
            windows <= windows + 1'b1;
            if (windows == 4'(RETURN_WINDOWS - 1)) begin
              rx_arst_n <= 1'b1;
              link_up   <= 1'b1;
              state     <= M_UP;
            end
          end

          default: ;

        endcase
      end
    end
  end

`ifndef SYNTHESIS
  // The limit and settling flags are held against what they stand for.
  always_ff @(posedge clk)
    if (crc_full != (crc_count == 5'(CRC_LIMIT)) || untrained_full != (untrained == 7'(TRAIN_LIMIT))
        || settling != (state == M_PROBE && windows == '0))
      $error("head_rx_monitor: flag does not match its count");
`endif

endmodule
