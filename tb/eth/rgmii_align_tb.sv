// Receive eye search of eth_rx_align against a PHY at a given RXC duty and a clock tree delay it does not know

`timescale 1ns / 1ps

module rgmii_align_tb #(
  // RXC high time over the period
  parameter real DUTY = 0.50,
  // eth_rx from the PLL 4 output to the receive cells and eth_rx
  parameter real CLOCK_DELAY = 1.5,
  // frames before and after the search is checked
  parameter int SEARCH_FRAMES = 150,
  parameter int CHECK_FRAMES = 40,
  // planted faults, 0 for none: 1 PHASESTEP never reaches the PLL,
  // 2 the search takes the late edge alone as its target
  parameter int FAULT = 0
);

  localparam real PERIOD = 8.0;
  // TsetupT and TholdT of RGMII v2.0 with the PHY's clock delay on
  localparam real WINDOW = 1.2;
  localparam int PAYLOAD = 60;

  // clocks
  logic clk25 = 1'b0;
  always #20 clk25 = ~clk25;

  logic       rxc    = 1'b0;
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd    = 4'h0;

  logic pll_clk;
  logic rx_clk = 1'b0;
  logic locked;
  logic rst_n;
  logic phase_step;
  logic phase_earlier;
  logic aligned;
  logic unused_mem, unused_mem_ext, unused_proc, unused_tx, unused_tx90;
  logic unused_mem_locked, unused_proc_locked, unused_tx_locked;

  itof_clocks clocks (
    .clk25, .rgmii_rxc(rxc),
    .eth_rx_phase_step(FAULT == 1 ? 1'b0 : phase_step), .eth_rx_phase_earlier(phase_earlier),
    .mem_clk(unused_mem), .mem_ext_clk(unused_mem_ext), .proc_clk(unused_proc),
    .eth_tx_clk(unused_tx), .eth_tx_clk90(unused_tx90), .eth_rx_clk(pll_clk),
    .mem_locked(unused_mem_locked), .proc_locked(unused_proc_locked),
    .eth_tx_locked(unused_tx_locked), .eth_rx_locked(locked)
  );

  // clock tree, a transport delay
  always @(pll_clk)
    rx_clk <= #(CLOCK_DELAY) pll_clk;

  reset_sync reset (.clk(rx_clk), .arst_n(locked), .rst_n(rst_n));

  // receive cells and MAC
  logic [3:0]  data_rise;
  logic [3:0]  data_fall;
  logic        ctl_rise;
  logic        ctl_fall;
  logic [31:0] frames;
  logic [31:0] errors;

  IDDRX1F ctl_cell (.D(rx_ctl), .SCLK(rx_clk), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));
  for (genvar i = 0; i < 4; i++) begin : data_cells
    IDDRX1F capture (.D(rxd[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(data_rise[i]), .Q1(data_fall[i]));
  end

  eth_rx receiver (
    .clk(rx_clk), .rst_n,
    .ctl_rise, .ctl_fall, .data_rise, .data_fall,
    .config_valid(1'b0), .config_mac(48'h0), .config_ip(32'h0),
    .queue_valid(), .queue_ready(1'b0), .queue_data(), .queue_level(8'h00),
    .frames, .errors
  );

  eth_rx_align align (
    .clk(rx_clk), .rst_n,
    .ctl(ctl_rise), .frames_lsb(frames[0]), .errors_lsb(errors[0]),
    .phase_step, .phase_earlier, .aligned
  );

  if (FAULT == 2) begin : fault_target
    always @(posedge rx_clk)
      if (align.state == align.EARLY && align.judged && !align.passed)
        force align.target = align.late_edge;
  end

  // PHY
  logic [9:0] wire_queue [$];
  int         queued = 0;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  task automatic queue_frame();
    logic [7:0]  payload [PAYLOAD];
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < PAYLOAD; i++) begin
      payload[i] = 8'($urandom);
      crc = crc_byte(crc, payload[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 7; i++)
      wire_queue.push_back({2'b10, 8'h55});
    wire_queue.push_back({2'b10, 8'hD5});
    for (int i = 0; i < PAYLOAD; i++)
      wire_queue.push_back({2'b10, payload[i]});
    for (int i = 0; i < 4; i++)
      wire_queue.push_back({2'b10, crc[8*i +: 8]});
    for (int i = 0; i < 12; i++)
      wire_queue.push_back({2'b00, 8'h00});
    queued = wire_queue.size();
  endtask

  // Each half-byte is valid from WINDOW before its own RXC edge to WINDOW
  // after it. In between, the pins change to the next half-byte at a random
  // time, so a pin that keeps its value stays steady, as on a real PHY. The
  // edges are placed on absolute times so that rounding never accumulates.
  real edge_time = 20.0;

  task automatic change_between(input real start, input real finish, input logic [4:0] pins);
    real at;
    at = start + (finish - start) * ($urandom % 1000) / 1000.0;
    #(at - $realtime);
    {rx_ctl, rxd} = pins;
  endtask

  initial forever begin
    logic [9:0] entry;
    real        fall;
    entry = 10'h000;
    if (wire_queue.size() != 0) begin
      entry  = wire_queue.pop_front();
      queued = wire_queue.size();
    end
    fall = edge_time + DUTY * PERIOD;
    change_between(edge_time - PERIOD + DUTY * PERIOD + WINDOW, edge_time - WINDOW, {entry[9], entry[3:0]});
    #(edge_time - $realtime);
    rxc = 1'b1;
    change_between(edge_time + WINDOW, fall - WINDOW, {entry[9] ^ entry[8], entry[7:4]});
    #(fall - $realtime);
    rxc = 1'b0;
    edge_time = edge_time + PERIOD;
  end

  // where eth_rx samples against RXC at the pins
  real rxc_rise = 0.0;
  real offset = 0.0;

  always @(posedge rxc)
    rxc_rise = $realtime;

  always @(posedge rx_clk) begin
    offset = $realtime - rxc_rise;
    if (offset > PERIOD / 2)
      offset = offset - PERIOD;
  end

  // run
  integer log_file;
  int     frames_before;
  int     errors_before;
  real    shift;
  real    low;
  real    high;

  initial begin
    log_file = $fopen("align.log", "w");
    wait (rst_n === 1'b1);
    for (int i = 0; i < SEARCH_FRAMES; i++)
      queue_frame();
    wait (queued == 0);
    repeat (200) @(posedge rx_clk);

    frames_before = frames;
    errors_before = errors;
    for (int i = 0; i < CHECK_FRAMES; i++)
      queue_frame();
    wait (queued == 0);
    repeat (200) @(posedge rx_clk);

    // The cells sample the rising half at the offset and the falling half
    // half a PLL period later. Both must fall inside their windows.
    shift = DUTY * PERIOD - PERIOD / 2;
    low   = shift - WINDOW > -WINDOW ? shift - WINDOW : -WINDOW;
    high  = shift + WINDOW < WINDOW ? shift + WINDOW : WINDOW;
    $fdisplay(log_file, "end aligned=%0d offset=%0.3f low=%0.3f high=%0.3f good=%0d bad=%0d position=%0d",
              aligned, offset, low, high, frames - frames_before, errors - errors_before, align.position);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("rgmii_align_tb: time-out");
    $fatal(1);
  end

endmodule
