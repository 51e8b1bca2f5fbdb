// Testbench of pixel_pipe, which reads the stream from a file and logs both output streams
`timescale 1ns / 1ps
module pipe_tb;

  parameter int ROWS = 8;

  localparam int MAX_WORDS = 1 << 19;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid, in_ready, wb_valid, wb_ready, res_valid, res_ready, rebuilding, idle;
  logic [35:0] in_data, wb_data, res_data;

  always #5.555 clk = !clk;

  pixel_pipe #(.ROWS(ROWS)) dut (
    .clk, .rst_n, .in_valid, .in_ready, .in_data,
    .wb_valid, .wb_ready, .wb_data, .res_valid, .res_ready, .res_data, .rebuilding, .idle
  );

  // settings
  logic [35:0] stream [MAX_WORDS];
  int     words, result_words, writeback_words, in_gap, res_stall, wb_stall, timeout, drain;
  int     reset_cycles, reset_at, reset_hold, resume_word;
  string  path;
  integer result_file, writeback_file, status_file;

  initial begin
    if (!$value$plusargs("stream=%s", path)) $fatal(1, "pipe_tb: no +stream=<file>");
    result_file = $fopen(path, "r");
    if (result_file == 0) $fatal(1, "pipe_tb: cannot open %s", path);
    $fclose(result_file);
    $readmemh(path, stream);
    if (!$value$plusargs("words=%d", words)) $fatal(1, "pipe_tb: no +words=<count>");
    if (!$value$plusargs("result_words=%d", result_words)) result_words = 0;
    if (!$value$plusargs("writeback_words=%d", writeback_words)) writeback_words = 0;
    if (!$value$plusargs("in_gap=%d", in_gap)) in_gap = 0;
    if (!$value$plusargs("res_stall=%d", res_stall)) res_stall = 0;
    if (!$value$plusargs("wb_stall=%d", wb_stall)) wb_stall = 0;
    if (!$value$plusargs("timeout=%d", timeout)) timeout = 2000000;
    if (!$value$plusargs("drain=%d", drain)) drain = 3000;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 5;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("reset_hold=%d", reset_hold)) reset_hold = 3;
    if (!$value$plusargs("resume_word=%d", resume_word)) resume_word = 0;
    if (!$value$plusargs("results=%s", path)) path = "results.log";
    result_file = $fopen(path, "w");
    if (!$value$plusargs("writeback=%s", path)) path = "writeback.log";
    writeback_file = $fopen(path, "w");
    if (!$value$plusargs("status=%s", path)) path = "status.log";
    status_file = $fopen(path, "w");
  end

  // xorshift, so that stalls repeat on every simulator
  logic [31:0] random_state;

  function automatic logic [31:0] xorshift(logic [31:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 17);
    return s ^ (s << 5);
  endfunction

  function automatic bit chance(logic [31:0] s, int percent);
    return int'(s % 100) < percent;
  endfunction

  // stimulus
  int   cycle, index, results, writebacks, done_cycle, last_input_cycle, unknowns, open_in_reset;
  logic offer;

  assign in_valid = offer && index < words;
  assign in_data  = index < words ? stream[index] : 36'd0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    cycle = 0;
    index = 0;
    results = 0;
    writebacks = 0;
    done_cycle = 0;
    last_input_cycle = 0;
    unknowns = 0;
    open_in_reset = 0;
    offer = 1'b0;
    res_ready = 1'b0;
    wb_ready = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    random_state <= xorshift(random_state);
    if (cycle == reset_cycles || cycle == reset_at + reset_hold) rst_n <= 1'b1;

    // reset in mid-traffic
    if (cycle == reset_at) begin
      rst_n <= 1'b0;
      index <= resume_word;
    end else if (in_valid && in_ready) begin
      index <= index + 1;
      last_input_cycle <= cycle;
    end
    if (!(in_valid && !in_ready)) offer <= !chance(random_state, in_gap);
    res_ready <= !chance({random_state[15:0], random_state[31:16]}, res_stall);
    wb_ready  <= !chance({random_state[7:0], random_state[31:8]}, wb_stall);

    if (res_valid && res_ready) begin
      $fdisplay(result_file, "%0d %09h", cycle, res_data);
      results <= results + 1;
    end
    if (wb_valid && wb_ready) begin
      $fdisplay(writeback_file, "%0d %09h", cycle, wb_data);
      writebacks <= writebacks + 1;
    end

    // words are counted from the last reset on
    if (cycle == reset_at) begin
      results    <= 0;
      writebacks <= 0;
    end
  end

  // Control outputs must be known from the first clock after reset. The reduction XOR
  // stands in for $isunknown, which Icarus 13 gets wrong on a concatenation.
  logic rebuilding_seen;
  initial rebuilding_seen = 1'bx;

  always @(posedge clk)
    if (!rst_n) begin
      if (in_ready !== 1'b0 || res_valid !== 1'b0 || wb_valid !== 1'b0) begin
        $display("pipe_tb: port open during reset at cycle %0d", cycle);
        open_in_reset <= open_in_reset + 1;
      end
    end else begin
      if ((^{in_ready, res_valid, wb_valid, rebuilding}) === 1'bx
          || (res_valid && (^res_data) === 1'bx) || (wb_valid && (^wb_data) === 1'bx)) begin
        if (unknowns < 10)
          $display("pipe_tb: unknown output at cycle %0d: in_ready %b res_valid %b wb_valid %b rebuilding %b",
                   cycle, in_ready, res_valid, wb_valid, rebuilding);
        unknowns <= unknowns + 1;
      end
      if (rebuilding !== rebuilding_seen) begin
        $fdisplay(status_file, "%0d rebuilding %b", cycle, rebuilding);
        rebuilding_seen <= rebuilding;
      end
    end

  // Broken outputs are simulated on request, to show that the checks above catch them.
  initial
    if ($test$plusargs("force_unknown")) begin
      wait (cycle == 100);
      force rebuilding = 1'bx;
    end

  initial
    if ($test$plusargs("force_open_in_reset")) begin
      wait (cycle == reset_at + 1);
      force in_ready = 1'b1;
      wait (cycle == reset_at + reset_hold);
      release in_ready;
    end

  // end of run
  always @(posedge clk) begin
    if (done_cycle == 0 && index == words && results >= result_words && writebacks >= writeback_words
        && cycle > reset_at + reset_hold)
      done_cycle <= cycle;
    if ((done_cycle != 0 && cycle >= done_cycle + drain) || cycle >= timeout) begin
      $fdisplay(status_file, "%0d summary complete=%0d words=%0d results=%0d writebacks=%0d last_input=%0d done=%0d unknowns=%0d open_in_reset=%0d",
                cycle, done_cycle != 0, index, results, writebacks, last_input_cycle, done_cycle,
                unknowns, open_in_reset);
      $fclose(result_file);
      $fclose(writeback_file);
      $fclose(status_file);
      $finish;
    end
  end

endmodule
