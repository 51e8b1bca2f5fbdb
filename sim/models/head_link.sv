// Camera head link model that plays a .link stimulus file onto the clock and lanes
`timescale 1ns/1ps
module head_link #(
  parameter        FILE          = "head0.link",
  parameter real   DRIFT_PPM     = 0.0,
  parameter real   LANE0_SKEW_PS = 0.0,
  parameter real   LANE1_SKEW_PS = 0.0,
  parameter int    SEED          = 1,
  parameter real   JITTER_PS     = 0.0,
  // A prefix for plusargs that override the parameters at run time
  // (+<prefix>file=, drift_ppm=, lane0_skew_ps=, lane1_skew_ps=, seed=,
  // jitter_ps=), so one Verilator build serves every case. Empty turns them off.
  parameter string PLUSARGS      = ""
) (
  output logic       clk,
  output logic [1:0] lane,
  output logic       ended,
  output int         packets
);

  // The clock runs at 300 MHz * (1 + DRIFT_PPM / 1e6) and its edges sit in
  // the middle of the bits. Lane i changes SKEW_i from the start of its bit,
  // and a skew of up to half a bit either way keeps every lane change
  // between the clock edges around it. Each bit is played from just after
  // the clock edge of the bit before with plain delays, which every
  // simulator orders the same way.
  string file        = FILE;
  real   drift_ppm   = DRIFT_PPM;
  real   lane0_skew  = LANE0_SKEW_PS;
  real   lane1_skew  = LANE1_SKEW_PS;
  real   jitter_ps   = JITTER_PS;
  int    seed        = SEED;
  real   ui_ns;
  real   half_ns;
  real   limit;

  int random_state;

  function automatic real jitter_ns();
    if (jitter_ps == 0.0)
      return 0.0;
    return (real'($unsigned($random(random_state)) % 2001) - 1000.0) / 1000.0 * jitter_ps * 1.0e-3;
  endfunction

  function automatic real uniform_ns(real low, real high);
    return low + (high - low) * real'($unsigned($random(random_state)) % 10001) / 10000.0;
  endfunction

  function automatic real clamp(real skew);
    return skew > limit ? limit : skew < -limit ? -limit : skew;
  endfunction

  // A skew of more than half a bit late is played as whole bits of delay
  // and the rest.
  int  whole0;
  int  whole1;
  real rest0;
  real rest1;

  task automatic setup();
    if (PLUSARGS != "") begin
      void'($value$plusargs({PLUSARGS, "file=%s"}, file));
      void'($value$plusargs({PLUSARGS, "drift_ppm=%f"}, drift_ppm));
      void'($value$plusargs({PLUSARGS, "lane0_skew_ps=%f"}, lane0_skew));
      void'($value$plusargs({PLUSARGS, "lane1_skew_ps=%f"}, lane1_skew));
      void'($value$plusargs({PLUSARGS, "jitter_ps=%f"}, jitter_ps));
      void'($value$plusargs({PLUSARGS, "seed=%d"}, seed));
    end
    ui_ns   = 1.0e3 / 600.0 / (1.0 + drift_ppm * 1.0e-6);
    half_ns = ui_ns / 2.0;
    limit   = half_ns - 0.002;
    whole0  = lane0_skew * 1.0e-3 > half_ns ? int'(lane0_skew * 1.0e-3 / ui_ns) : 0;
    whole1  = lane1_skew * 1.0e-3 > half_ns ? int'(lane1_skew * 1.0e-3 / ui_ns) : 0;
    rest0   = lane0_skew * 1.0e-3 - whole0 * ui_ns;
    rest1   = lane1_skew * 1.0e-3 - whole1 * ui_ns;
  endtask

  logic [63:0] past0 = '0;
  logic [63:0] past1 = '0;

  // The process sleeps only up to the changes it plays. A lane assignment that keeps the
  // lane's level is dropped, and its delay is carried to the next change, so the link
  // wakes the simulator for real edges only. Each step is rounded to the 1 ps time
  // precision on its own, exactly as a delay control rounds it, so every edge keeps the
  // time it had with a delay for each step.
  longint pending_ps = 0;

  function automatic void step(real delay_ns);
    pending_ps += longint'(delay_ns * 1.0e3);
  endfunction

  task automatic wake();
    #(real'(pending_ps) * 1.0e-3);
    pending_ps = 0;
  endtask

  // one bit on each lane, then the clock edge in its middle
  task automatic send_bit(logic next0, logic next1, logic edge_level);
    real  skew0, skew1;
    logic bit0, bit1;
    bit0  = whole0 == 0 ? next0 : past0[whole0 - 1];
    bit1  = whole1 == 0 ? next1 : past1[whole1 - 1];
    past0 = {past0[62:0], next0};
    past1 = {past1[62:0], next1};
    skew0 = clamp(rest0 + jitter_ns());
    skew1 = clamp(rest1 + jitter_ns());
    // Skews less than the 1 ps time precision apart change both lanes in one
    // assignment. Verilator 5.046 does not wake an event control for a change
    // made after a zero delay until the process next resumes, which moved that
    // lane's edges late by a second tap delay in DELAYF. This branch keeps a
    // delay for every step, as the receiver tests plant that fault in it.
    if (skew0 - skew1 < 0.001 && skew1 - skew0 < 0.001) begin
      #(half_ns + skew0) lane = {bit1, bit0};
      #(half_ns - skew0) clk = edge_level;
    end else if (skew0 < skew1) begin
      step(half_ns + skew0);
      if (lane[0] !== bit0) begin
        wake();
        lane[0] = bit0;
      end
      step(skew1 - skew0);
      if (lane[1] !== bit1) begin
        wake();
        lane[1] = bit1;
      end
      step(half_ns - skew1);
      wake();
      clk = edge_level;
    end else begin
      step(half_ns + skew1);
      if (lane[1] !== bit1) begin
        wake();
        lane[1] = bit1;
      end
      step(skew0 - skew1);
      if (lane[0] !== bit0) begin
        wake();
        lane[0] = bit0;
      end
      step(half_ns - skew0);
      wake();
      clk = edge_level;
    end
  endtask

  // One byte on each lane, bit 7 first. Bit 7 is the bit whose middle has a
  // rising clock edge.
  task automatic send_pair(logic [7:0] byte0, logic [7:0] byte1);
    for (int i = 7; i >= 0; i--)
      send_bit(byte0[i], byte1[i], i % 2 == 1);
  endtask

  task automatic idle(int pairs);
    repeat (pairs)
      send_pair(itof_pkg::LINK_TRAIN, itof_pkg::LINK_TRAIN);
  endtask

  // random bytes on both lanes with the clock running
  bit in_garbage = 1'b0;

  task automatic garbage(real duration_ns);
    in_garbage = 1'b1;
    repeat (int'(duration_ns / (8.0 * ui_ns)))
      send_pair(8'($unsigned($random(random_state))), 8'($unsigned($random(random_state))));
    in_garbage = 1'b0;
  endtask

  task automatic unplug(real duration_ns);
    #(half_ns);
    clk  = 1'b0;
    lane = 2'b00;
    #(duration_ns);
  endtask

  // runt pulses on the clock, the lanes change at random with each pulse
  task automatic chatter(real duration_ns);
    real stop;
    #(half_ns);
    stop = $realtime + duration_ns;
    while ($realtime < stop) begin
      clk  = 1'b1;
      lane = 2'($unsigned($random(random_state)));
      #(uniform_ns(0.2, 3.0));
      clk  = 1'b0;
      #(uniform_ns(0.2, 20.0));
    end
  endtask

  function automatic int read_byte(int handle);
    int value;
    value = $fgetc(handle);
    if (value < 0) begin
      $display("ERROR: head_link %s ends inside a record", file);
      $finish;
    end
    return value;
  endfunction

  initial begin
    int handle;
    int header;
    int argument;
    logic [7:0] packet [itof_pkg::PACKET_BYTES];
    logic [7:0] first_byte;

    setup();
    random_state = seed;
    clk     = 1'b0;
    lane    = 2'b00;
    ended   = 1'b0;
    packets = 0;

    handle = $fopen(file, "rb");
    if (handle == 0) begin
      $display("ERROR: head_link cannot open %s", file);
      $finish;
    end

    forever begin
      int first;
      first = $fgetc(handle);
      if (first < 0) begin
        $display("ERROR: head_link %s has no end record", file);
        $finish;
      end
      header = first | read_byte(handle) << 8 | read_byte(handle) << 16 | read_byte(handle) << 24;
      argument = header & 32'h0FFF_FFFF;

      case (header >>> 28 & 15)
        0: begin
          for (int i = 0; i < itof_pkg::PACKET_BYTES; i++)
            packet[i] = 8'(read_byte(handle));
          idle(argument);
          for (int i = 0; i < itof_pkg::PACKET_BYTES; i += 2)
            send_pair(packet[i], packet[i + 1]);
          packets++;
        end
        1: unplug(argument);
        2: chatter(argument);
        3: idle(argument);
        4: garbage(argument);

        // bytes of any even count, played as pairs without counting a packet
        5: for (int i = 0; i < argument; i += 2) begin
          first_byte = 8'(read_byte(handle));
          send_pair(first_byte, 8'(read_byte(handle)));
        end

        15: break;
        default: begin
          $display("ERROR: head_link %s has a record of type %0d", file, header >>> 28 & 15);
          $finish;
        end
      endcase
    end

    $fclose(handle);
    ended = 1'b1;
    forever
      idle(1);
  end

endmodule
