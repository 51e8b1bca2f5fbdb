// Head restart of one head, with its steps in mem, proc and eth_tx.
// The receive side acts at once: the receiver is held until the link monitor reports the
// head lost, the row cut in the calibration unit is ended with a failed row end, and the
// open frame is closed once the SDRAM writer has taken everything before it. A receive
// domain that went into reset without the monitor gets the same steps, uncounted.
// Frames closed so far are processed and sent as usual. The downstream clear runs when
// the SDRAM reader asks for it, before the first frame that starts a new model: the
// pipeline is cleared once it has drained, the write-back FIFO is flushed, the MAC is
// held off the head while it finishes the datagram on the wire, and the result FIFO and
// its stages are flushed. Every step waits for the acknowledgement of the one before,
// and nothing of another head is touched.
module head_restart #(
  parameter int WIDTH       = itof_pkg::WIDTH,
  parameter int PROC_LIMIT  = 1 << 16,   // proc clocks a pipeline gets to drain (0.73 ms)
  parameter int WB_DEPTH    = 512,
  parameter int RES_DEPTH   = 1024
) (
  // mem
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        restart,          // CONTROL bit 0, one clock
  input  logic        rx_dropped,       // the receive domain went into reset alone, one clock
  input  logic        link_lost,        // the monitor declared the head lost, one clock
  input  logic        link_up,
  input  logic        rx_quiet,         // nothing between the receive FIFO and calibration
  input  logic        cal_quiet,        // nothing in calibration's output or its stage
  input  logic        write_idle,       // the SDRAM writer holds no row and its FIFO is empty
  output logic        rx_hold,          // receiver disabled
  output logic        inject,           // offer a failed row end to calibration
  input  logic        inject_taken,
  output logic        close_frame,      // one clock
  output logic        model_clear_req,  // one clock, with close_frame
  output logic        restart_done,     // one clock, a CONTROL restart has closed its frame
  input  logic        flush_request,    // from the SDRAM reader
  output logic        flush_done,
  input  logic        proc_in_reset,    // the pipeline's reset, synchronised here
  output logic        abandon,          // one clock
  output logic        write_back_clear, // hold the mem side of the write-back in reset

  // proc
  input  logic        proc_clk,
  input  logic        proc_rst_n,
  input  logic        pipe_idle,
  input  logic        to_pipe_empty,
  input  logic [9:0]  write_back_level, // write side of the write-back FIFO
  input  logic [10:0] results_level,    // write side of the result FIFO
  output logic        pipe_clear,
  output logic        write_back_flush,
  output logic        results_flush,

  // eth_tx
  input  logic        eth_clk,
  input  logic        eth_rst_n,
  input  logic [10:0] queued,           // result FIFO level and staged words
  input  logic        mac_idle,
  output logic        mac_hold,
  output logic        stage_clear
);

  // crossings
  logic proc_request, proc_ack, eth_request, eth_ack;
  logic proc_request_seen, proc_ack_seen, eth_request_seen, eth_ack_seen, proc_reset_seen;
  logic proc_reset_at_eth;

  sync_bit proc_request_sync (.clk(proc_clk), .d(proc_request), .q(proc_request_seen));
  sync_bit proc_ack_sync     (.clk(mem_clk),  .d(proc_ack),     .q(proc_ack_seen));
  sync_bit eth_request_sync  (.clk(eth_clk),  .d(eth_request),  .q(eth_request_seen));
  sync_bit eth_ack_sync      (.clk(proc_clk), .d(eth_ack),      .q(eth_ack_seen));
  sync_bit proc_reset_sync   (.clk(mem_clk),  .d(proc_in_reset), .q(proc_reset_seen));
  sync_bit proc_reset_eth    (.clk(eth_clk),  .d(proc_in_reset), .q(proc_reset_at_eth));

  // receive side, mem
  typedef enum logic [2:0] {R_IDLE, R_LOSE, R_QUIET, R_INJECT, R_SETTLE, R_CLOSE} receive_t;

  receive_t   receive;
  logic       by_register, again;
  logic [3:0] settle;

  assign rx_hold = receive == R_LOSE;
  assign inject  = receive == R_INJECT;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      receive         <= R_IDLE;
      by_register     <= 1'b0;
      again           <= 1'b0;
      settle          <= '0;
      close_frame     <= 1'b0;
      model_clear_req <= 1'b0;
      restart_done    <= 1'b0;
    end else begin
      close_frame     <= 1'b0;
      model_clear_req <= 1'b0;
      restart_done    <= 1'b0;
      if (restart && receive != R_IDLE)
        again <= 1'b1;

      case (receive)
        R_IDLE:
          if (restart || again) begin
            by_register <= 1'b1;
            again       <= 1'b0;
            receive     <= R_LOSE;
          end else if (rx_dropped) begin
            by_register <= 1'b0;
            receive     <= R_LOSE;
          end else if (link_lost) begin
            by_register <= 1'b0;
            receive     <= R_QUIET;
          end

        R_LOSE:
          if (!link_up)
            receive <= R_QUIET;

        R_QUIET:
          if (rx_quiet)
            receive <= R_INJECT;

        R_INJECT:
          if (inject_taken) begin
            settle  <= '0;
            receive <= R_SETTLE;
          end

        // Calibration takes up to 320 clocks to pad the cut row, and its pipeline a few
        // more. The writer and its FIFO are looked at only once calibration is empty, and
        // must stay idle for eight clocks, since the FIFO's count lags by two.
        R_SETTLE:
          if (!(rx_quiet && cal_quiet && write_idle))
            settle <= '0;
          else if (settle == 4'd8)
            receive <= R_CLOSE;
          else
            settle <= settle + 1'b1;

        default: begin
          close_frame     <= 1'b1;
          model_clear_req <= 1'b1;
          restart_done    <= by_register;
          receive         <= R_IDLE;
        end
      endcase
    end

  // downstream clear, mem side
  typedef enum logic [1:0] {D_IDLE, D_WAIT, D_DONE} downstream_t;

  downstream_t downstream;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      downstream   <= D_IDLE;
      proc_request <= 1'b0;
      flush_done   <= 1'b0;
    end else
      case (downstream)
        D_IDLE:
          if (flush_request && !proc_ack_seen) begin
            proc_request <= 1'b1;
            downstream   <= D_WAIT;
          end
        D_WAIT:
          if (proc_ack_seen) begin
            proc_request <= 1'b0;
            flush_done   <= 1'b1;
            downstream   <= D_DONE;
          end
        default:
          if (!flush_request) begin
            flush_done <= 1'b0;
            downstream <= D_IDLE;
          end
      endcase

  // Abandon after a proc reset. The write-back FIFO closes its mem port as it sees the
  // same reset, within a clock of us, so we wait four clocks before the mem side drops
  // its part of the write-back. That side stays cleared until the reset is over.
  logic [2:0] reset_age;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) begin
      reset_age        <= '0;
      abandon          <= 1'b0;
      write_back_clear <= 1'b1;
    end else begin
      abandon <= proc_reset_seen && reset_age == 3'd3;
      if (!proc_reset_seen)
        reset_age <= '0;
      else if (reset_age != 3'd7)
        reset_age <= reset_age + 1'b1;
      write_back_clear <= proc_reset_seen;
    end

  // proc
  typedef enum logic [3:0] {
    P_IDLE, P_DRAIN, P_CLEAR, P_WB_CLOSED, P_WB_OPEN, P_HOLD, P_RES_CLOSED, P_RES_OPEN,
    P_RELEASE, P_ACK
  } proc_step_t;

  proc_step_t  proc_step;
  logic [16:0] proc_wait;
  logic        closed_seen;

  always_ff @(posedge proc_clk or negedge proc_rst_n)
    if (!proc_rst_n) begin
      proc_step        <= P_IDLE;
      proc_wait        <= '0;
      closed_seen      <= 1'b0;
      proc_ack         <= 1'b0;
      eth_request      <= 1'b0;
      pipe_clear       <= 1'b0;
      write_back_flush <= 1'b0;
      results_flush    <= 1'b0;
    end else begin
      write_back_flush <= 1'b0;
      results_flush    <= 1'b0;

      // A FIFO's write level reads full while its clear handshake runs.
      if (write_back_flush || results_flush)
        closed_seen <= 1'b0;
      else if ((proc_step == P_CLEAR || proc_step == P_WB_CLOSED) && write_back_level == 10'(WB_DEPTH))
        closed_seen <= 1'b1;
      else if (proc_step == P_RES_CLOSED && results_level == 11'(RES_DEPTH))
        closed_seen <= 1'b1;

      case (proc_step)
        P_IDLE:
          if (proc_request_seen) begin
            proc_wait <= '0;
            proc_step <= P_DRAIN;
          end

        // A pipeline that never drains is cleared anyway after PROC_LIMIT clocks.
        P_DRAIN: begin
          proc_wait <= proc_wait + 1'b1;
          if ((pipe_idle && to_pipe_empty) || proc_wait == 17'(PROC_LIMIT)) begin
            proc_wait        <= '0;
            pipe_clear       <= 1'b1;
            write_back_flush <= 1'b1;
            proc_step        <= P_CLEAR;
          end
        end

        P_CLEAR: begin
          proc_wait <= proc_wait + 1'b1;
          if (proc_wait == 17'd3) begin
            pipe_clear <= 1'b0;
            proc_step  <= P_WB_CLOSED;
          end
        end

        P_WB_CLOSED:
          if (closed_seen)
            proc_step <= P_WB_OPEN;

        P_WB_OPEN:
          if (write_back_level != 10'(WB_DEPTH)) begin
            eth_request <= 1'b1;
            proc_step   <= P_HOLD;
          end

        P_HOLD:
          if (eth_ack_seen) begin
            results_flush <= 1'b1;
            proc_step     <= P_RES_CLOSED;
          end

        P_RES_CLOSED:
          if (closed_seen)
            proc_step <= P_RES_OPEN;

        P_RES_OPEN:
          if (results_level != 11'(RES_DEPTH)) begin
            eth_request <= 1'b0;
            proc_step   <= P_RELEASE;
          end

        P_RELEASE:
          if (!eth_ack_seen) begin
            proc_ack  <= 1'b1;
            proc_step <= P_ACK;
          end

        default:
          if (!proc_request_seen) begin
            proc_ack  <= 1'b0;
            proc_step <= P_IDLE;
          end
      endcase
    end

  // eth_tx
  // The MAC is held only once no whole row is left, so every row the pipeline finished is
  // sent, and what the flush drops is at most a partial row. A proc reset clears the
  // result FIFO through its bridge, and the stages here are cleared with it, so the
  // partial row they hold never joins the next one.
  typedef enum logic [1:0] {E_IDLE, E_WAIT, E_HOLD, E_ACKED} eth_step_t;

  eth_step_t eth_step;
  logic      stage_clear_step;

  assign stage_clear = stage_clear_step || proc_reset_at_eth;

  always_ff @(posedge eth_clk or negedge eth_rst_n)
    if (!eth_rst_n) begin
      eth_step    <= E_IDLE;
      mac_hold         <= 1'b0;
      stage_clear_step <= 1'b0;
      eth_ack          <= 1'b0;
    end else
      case (eth_step)
        E_IDLE:
          if (eth_request_seen)
            eth_step <= E_WAIT;
        E_WAIT:
          if (queued < 11'(WIDTH + 2)) begin
            mac_hold <= 1'b1;
            eth_step <= E_HOLD;
          end
        E_HOLD:
          if (mac_idle) begin
            stage_clear_step <= 1'b1;
            eth_ack          <= 1'b1;
            eth_step    <= E_ACKED;
          end
        default:
          if (!eth_request_seen) begin
            stage_clear_step <= 1'b0;
            mac_hold         <= 1'b0;
            eth_ack          <= 1'b0;
            eth_step    <= E_IDLE;
          end
      endcase

endmodule
