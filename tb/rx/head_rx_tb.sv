// head_rx fed by the head link model, with a stalling reader and a log of link events
`timescale 1ns/1ps
module head_rx_tb;

  // Every parameter can be replaced at run time by a plusarg of the same name in
  // lower case (+max_us=, +ready_percent=, +head_drift_ppm= and the other head_
  // arguments of the link model), so one Verilator build runs every case.
  parameter        LINK_FILE     = "head0.link";
  parameter        OUT_FILE      = "received.txt";
  parameter        EVENTS_FILE   = "events.txt";
  parameter real   DRIFT_PPM     = 0.0;
  parameter real   LANE0_SKEW_PS = 0.0;
  parameter real   LANE1_SKEW_PS = 0.0;
  parameter real   JITTER_PS     = 0.0;
  parameter int    SEED          = 1;
  parameter int    READY_PERCENT = 70;
  parameter int    MAX_US        = 2000;
  parameter real   ENABLE_OFF_US = 0.0;
  parameter real   ENABLE_ON_US  = 0.0;

  string out_name     = OUT_FILE;
  string events_name  = EVENTS_FILE;
  real   drift_ppm    = DRIFT_PPM;
  int    ready_percent = READY_PERCENT;
  real   max_us       = real'(MAX_US);
  real   enable_off_us = ENABLE_OFF_US;
  real   enable_on_us = ENABLE_ON_US;
  real   ui_ns;
  real   packet_ns;

  // mem clock, 133.33 MHz
  logic mem_clk = 1'b0;
  logic mem_rst_n = 1'b0;

  always #3.75 mem_clk = ~mem_clk;

  // head
  logic       head_clk;
  logic [1:0] head_lane;
  logic       link_ended;
  int         link_packets;

  head_link #(
    .FILE(LINK_FILE), .DRIFT_PPM(DRIFT_PPM), .LANE0_SKEW_PS(LANE0_SKEW_PS),
    .LANE1_SKEW_PS(LANE1_SKEW_PS), .SEED(SEED), .JITTER_PS(JITTER_PS), .PLUSARGS("head_")
  ) link (.clk(head_clk), .lane(head_lane), .ended(link_ended), .packets(link_packets));

  // DUT
  logic        rx_enable = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [35:0] out_data;
  logic        rx_clk_mon;
  logic        aligned;
  logic        crc_error;
  logic        row_malformed;
  logic        retrain;
  logic [9:0]  rx_level;
  logic        overflow;
  logic        link_up;
  logic        link_lost;

  head_rx dut (
    .clk_pad(head_clk), .lane_pad(head_lane),
    .mem_clk, .mem_rst_n, .rx_enable,
    .out_valid, .out_ready, .out_data,
    .rx_clk_mon, .aligned, .crc_error, .row_malformed, .retrain, .rx_level, .overflow,
    .link_up, .link_lost);

  // logs
  int out_file;
  int events_file;
  int errors = 0;

  function automatic string stamp();
    return $sformatf("%0.3f", $realtime);
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, what);
  endtask

  // The head link model counts a packet at the clock edge in the middle of its
  // last bit.
  initial begin
    void'($value$plusargs("out_file=%s", out_name));
    void'($value$plusargs("events_file=%s", events_name));
    void'($value$plusargs("head_drift_ppm=%f", drift_ppm));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("max_us=%f", max_us));
    void'($value$plusargs("enable_off_us=%f", enable_off_us));
    void'($value$plusargs("enable_on_us=%f", enable_on_us));
    ui_ns       = 1.0e3 / 600.0 / (1.0 + drift_ppm * 1.0e-6);
    packet_ns   = (itof_pkg::PACKET_BYTES / 2 * 8 - 0.5) * ui_ns;
    out_file    = $fopen(out_name, "w");
    events_file = $fopen(events_name, "w");
    if (out_file == 0 || events_file == 0) begin
      $display("ERROR: cannot write %s or %s", out_name, events_name);
      $finish;
    end
  end

  // reset, enable and an optional enable gap
  initial begin
    #100;
    mem_rst_n = 1'b1;
    #100;
    rx_enable = 1'b1;
    if (enable_off_us > 0.0) begin
      #(enable_off_us * 1000.0 - 200.0);
      rx_enable = 1'b0;
      $fdisplay(events_file, "D %s", stamp());
      #((enable_on_us - enable_off_us) * 1000.0);
      rx_enable = 1'b1;
      $fdisplay(events_file, "O %s", stamp());
    end
  end

  // link events
  always @(link_packets)
    if (link_packets > 0)
      $fdisplay(events_file, "P %0d %0.3f", link_packets - 1, $realtime - packet_ns);

  always @(dut.core.train.trained)
    $fdisplay(events_file, "%s %s", dut.core.train.trained ? "T" : "N", stamp());

  always @(negedge dut.eclk_stop)
    $fdisplay(events_file, "R %s", stamp());

  real garbage_from = -1.0;

  always @(link.in_garbage)
    if (link.in_garbage)
      garbage_from = $realtime;
    else if (garbage_from >= 0.0)
      $fdisplay(events_file, "X %0.3f %s", garbage_from, stamp());

  // clock watch
  // A phase of the head clock more than 0.25 ns off its nominal length, or no
  // edge for longer than a bit and a half, marks the clock bad. Bad marks less
  // than 500 ns apart make one episode, logged with its first and last mark.
  real last_edge  = 0.0;
  real bad_first  = -1.0;
  real bad_last   = -1.0;
  int  episodes   = 0;

  task automatic mark_bad();
    if (bad_first < 0.0)
      bad_first = $realtime;
    bad_last = $realtime;
  endtask

  task automatic close_episode();
    $fdisplay(events_file, "B %0.3f %0.3f", bad_first, bad_last);
    episodes++;
    bad_first = -1.0;
  endtask

  always @(head_clk) begin
    if (last_edge > 0.0 && ($realtime - last_edge < ui_ns - 0.25 || $realtime - last_edge > ui_ns + 0.25))
      mark_bad();
    last_edge = $realtime;
  end

  initial forever begin
    #4;
    if ($realtime - last_edge > 1.5 * ui_ns)
      mark_bad();
    if (bad_first >= 0.0 && $realtime - bad_last > 500.0)
      close_episode();
  end

  // stream out and mem-side checks
  int  words = 0;
  int  crc_pulses = 0;
  int  malformed_pulses = 0;
  int  retrain_pulses = 0;
  int  level_max = 0;
  int  losses = 0;
  int  ups = 0;
  int  aligned_at = -1;
  int  aligned_falls = 0;
  bit  aligned_before = 1'b0;
  bit  overflow_seen = 1'b0;
  bit  up_before = 1'b0;
  int  random_state = SEED;

  always @(posedge mem_clk) begin
    if (mem_rst_n) begin
      if ((^{out_valid, aligned, crc_error, row_malformed, retrain, rx_level, overflow, link_up, link_lost}) === 1'bx)
        fail("unknown value on a mem-side control output");
      if (rx_level > 10'd512)
        fail("sample FIFO level above its 512 words");
      if (int'(rx_level) > level_max)
        level_max = int'(rx_level);
      if (row_malformed) begin
        $fdisplay(events_file, "M %s", stamp());
        malformed_pulses++;
      end
      if (retrain) begin
        $fdisplay(events_file, "Y %s", stamp());
        retrain_pulses++;
      end
      if (out_valid === 1'b1 && (^out_data) === 1'bx)
        fail("unknown data with out_valid");
      if (out_valid && out_ready) begin
        $fdisplay(out_file, "W %09h", out_data);
        words++;
      end
      if (crc_error) begin
        $fdisplay(out_file, "C");
        $fdisplay(events_file, "C %s", stamp());
        crc_pulses++;
      end
      if (dut.core.packet_good)
        $fdisplay(events_file, "G %s", stamp());
      if (overflow)
        overflow_seen = 1'b1;
      if (aligned && aligned_at < 0)
        aligned_at = int'($realtime / 1000.0);
      if (aligned_before && !aligned)
        aligned_falls++;
      aligned_before = aligned;

      // a lost head delivers nothing and never holds the mem side
      if (out_valid && !link_up)
        fail("sample FIFO delivers while the link is down");
      if (aligned && !up_before)
        fail("aligned while the link is down");
      if (link_lost !== (up_before && !link_up))
        fail("link_lost is not the one cycle in which link_up falls");
      if (link_up && !up_before) begin
        $fdisplay(events_file, "U %s", stamp());
        ups++;
      end
      if (link_lost) begin
        $fdisplay(events_file, "L %s", stamp());
        losses++;
      end
      up_before = link_up;
    end
    out_ready <= ($unsigned($random(random_state)) % 100) < ready_percent;
  end

  // The hold buffer RAM has no bypass, so a fetch must never read the word
  // being written in the same clock.
  always @(posedge dut.core.sclk)
    if (dut.core.framer.fetch_ok && dut.core.framer.hold_we
        && dut.core.framer.hold_read[8:0] == dut.core.framer.hold_write[8:0])
      fail("hold buffer read and written at one address");

  // The divider and gearboxes must leave reset while the edge clock is stopped,
  // so no edge clock edge may come within 30 ns of that release.
  real eclk_edge = -1.0e9;
  real released  = -1.0e9;

  always @(dut.eclk) begin
    eclk_edge = $realtime;
    if ($realtime - released < 30.0)
      fail("edge clock running as the clock network leaves reset");
  end

  always @(negedge dut.clock_reset) begin
    released = $realtime;
    if ($realtime - eclk_edge < 30.0)
      fail("edge clock running as the clock network leaves reset");
  end

  // eye and boundary chosen by training, for the log and the eye check
  int eye_min [2] = '{999, 999};
  int eye_max [2] = '{0, 0};
  int trainings = 0;

  always @(posedge dut.core.train.trained) begin
    trainings++;
    if (int'(dut.core.train.best_length0) < eye_min[0]) eye_min[0] = int'(dut.core.train.best_length0);
    if (int'(dut.core.train.best_length1) < eye_min[1]) eye_min[1] = int'(dut.core.train.best_length1);
    if (int'(dut.core.train.best_length0) > eye_max[0]) eye_max[0] = int'(dut.core.train.best_length0);
    if (int'(dut.core.train.best_length1) > eye_max[1]) eye_max[1] = int'(dut.core.train.best_length1);
    $display("trained at %0.1f us: lane 0 eye %0d taps from %0d, boundary %0d; lane 1 eye %0d taps from %0d, boundary %0d",
             $realtime / 1000.0,
             dut.core.train.best_length0, dut.core.train.best_start0, dut.core.train.boundary0,
             dut.core.train.best_length1, dut.core.train.best_start1, dut.core.train.boundary1);
  end

  always @(dut.core.framer.delay0 or dut.core.framer.delay1)
    $display("lane delays %0d and %0d bytes at %0.1f us",
             dut.core.framer.delay0, dut.core.framer.delay1, $realtime / 1000.0);

  always @(posedge mem_clk)
    if (link_lost)
      $display("link lost at %0.1f us", $realtime / 1000.0);

  always @(posedge link_up)
    $display("link up at %0.1f us", $realtime / 1000.0);

  // After the last packet, run until the FIFO has been empty for 10 us.
  initial begin
    int quiet;
    wait (link_ended);
    #10000;
    quiet = 0;
    while (quiet < 1333) begin
      @(posedge mem_clk);
      quiet = out_valid ? 0 : quiet + 1;
    end
    finish_run(0);
  end

  initial begin
    #1;
    #(max_us * 1000.0);
    finish_run(1);
  end

  task automatic finish_run(bit timeout);
    if (bad_first >= 0.0)
      close_episode();
    $fdisplay(events_file, "E %s", stamp());
    $fclose(out_file);
    $fclose(events_file);
    if (timeout)
      fail("run did not reach the end of the stimulus");
    $display("head_rx_tb words=%0d crc_pulses=%0d malformed_pulses=%0d retrain_pulses=%0d link_packets=%0d losses=%0d ups=%0d episodes=%0d aligned_at_us=%0d aligned_falls=%0d overflow=%0d level_max=%0d trainings=%0d eye0_min=%0d eye0_max=%0d eye1_min=%0d eye1_max=%0d timeout=%0d errors=%0d",
             words, crc_pulses, malformed_pulses, retrain_pulses, link_packets, losses, ups, episodes, aligned_at, aligned_falls,
             overflow_seen, level_max, trainings, eye_min[0], eye_max[0], eye_min[1], eye_max[1], timeout, errors);
    $finish;
  endtask

endmodule
