// Event counters and FIFO high-water marks of one head, in mem.
// A clear loads the counter with the increment of its own clock, so an event that meets
// the clear is counted after it. A high-water mark clears to the level of that clock.
module head_counters (
  input  logic                    clk,
  input  logic                    rst_n,
  input  itof_pkg::head_events_t  events,
  input  logic [9:0]              rx_level,
  input  logic [9:0]              write_level,
  input  logic [10:0]             clear,
  output logic [10:0][31:0]       counts
);
  import itof_pkg::*;

  logic [MEM_COUNTERS-1:0] increment;

  always_comb begin
    increment = '0;
    increment[COUNT_FRAMES_IN]       = events.frame_in;
    increment[COUNT_CRC_ERRORS]      = events.crc_error;
    increment[COUNT_FRAMES_DROPPED]  = events.frame_dropped;
    increment[COUNT_FRAMES_NO_START] = events.frame_no_start;
    increment[COUNT_LINK_LOSSES]     = events.link_loss;
    increment[COUNT_RETRAINS]        = events.retrain;
    increment[COUNT_ROWS_MALFORMED]  = events.row_malformed;
    increment[COUNT_SDRAM_STALLS]    = events.sdram_stall;
    increment[COUNT_RESTARTS]        = events.restart_done;
  end

  // event counters and high-water marks
  // Every flop here takes the reset at the clock edge, so that the reset and a clear
  // share the flops' own reset input and need no LUT a bit. The mem reset lasts at
  // least three clock edges, so it still reaches every flop before it ends.
  logic        count_low  [MEM_COUNTERS];
  logic [30:0] count_high [MEM_COUNTERS];
  logic [9:0]  rx_high, write_high;

  always_ff @(posedge clk) begin
    for (int k = 0; k < MEM_COUNTERS; k++) begin
      if (!rst_n)
        count_low[k] <= 1'b0;
      else
        count_low[k] <= clear[k] ? increment[k] : count_low[k] ^ increment[k];

      if (!rst_n || clear[k])
        count_high[k] <= '0;
      else if (increment[k])
        count_high[k] <= count_high[k] + 31'(count_low[k]);
    end

    if (!rst_n)
      rx_high <= '0;
    else if (clear[COUNT_RX_FIFO_HIGH] || rx_level > rx_high)
      rx_high <= rx_level;

    if (!rst_n)
      write_high <= '0;
    else if (clear[COUNT_WRITE_FIFO_HIGH] || write_level > write_high)
      write_high <= write_level;
  end

  always_comb begin
    for (int k = 0; k < MEM_COUNTERS; k++)
      counts[k] = {count_high[k], count_low[k]};
    counts[COUNT_RX_FIFO_HIGH]    = 32'(rx_high);
    counts[COUNT_WRITE_FIFO_HIGH] = 32'(write_high);
  end

endmodule
