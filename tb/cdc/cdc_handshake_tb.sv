// cdc_handshake and reset_sync under drifting clocks and resets of each side
`timescale 1ns/1ps
module cdc_handshake_tb;

  parameter int SEED   = 1;
  parameter int RUN_US = 500;
  parameter int TAKE   = 0;

  localparam int WIDTH = 32;

  // clocks
  logic src_clk = 1'b0;
  logic dst_clk = 1'b0;
  real  src_period = 8.0;
  real  dst_period = 7.5;
  real  src_target = 8.0;
  real  dst_target = 7.5;

  always #(src_period / 2.0) src_clk = ~src_clk;
  always #(dst_period / 2.0) dst_clk = ~dst_clk;

  always @(posedge src_clk)
    src_period = src_period + (src_target - src_period) * 0.002;
  always @(posedge dst_clk)
    dst_period = dst_period + (dst_target - dst_period) * 0.002;

  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));
    forever begin
      #(2000.0 + $urandom_range(4000));
      src_target = 3.0 + $urandom_range(900) / 100.0;
      dst_target = 3.0 + $urandom_range(900) / 100.0;
    end
  end

  // resets
  logic src_arst_n = 1'b0;
  logic dst_arst_n = 1'b0;
  logic src_rst_n;
  logic dst_rst_n;

  reset_sync src_reset (.clk(src_clk), .arst_n(src_arst_n), .rst_n(src_rst_n));
  reset_sync dst_reset (.clk(dst_clk), .arst_n(dst_arst_n), .rst_n(dst_rst_n));

  // DUT
  logic             src_valid = 1'b0;
  logic             src_ready;
  logic             src_taken;
  logic [WIDTH-1:0] src_data = '0;
  logic             dst_valid;
  logic [WIDTH-1:0] dst_data;

  cdc_handshake #(.WIDTH(WIDTH), .TAKE(TAKE)) dut (.*);

  int errors = 0;
  int sent = 0;
  int received = 0;
  int deliveries = 0;
  int taken_reports = 0;
  int src_resets = 0;
  int dst_resets = 0;
  int first_cycle_sends = 0;
  bit traffic_on = 1'b1;

  task automatic fail(string what);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $realtime, what);
  endtask

  // source
  int  dst_reset_age = 0;
  bit  src_was_ready = 1'b0;

  always @(posedge src_clk) begin
    if (src_ready && !src_rst_n)
      fail("source ready in source reset");
    if (src_ready && dst_reset_age >= 3)
      fail("source ready while the destination is in reset");
    if (src_valid && src_ready) begin
      if (!src_was_ready)
        first_cycle_sends++;
      sent++;
    end
    src_was_ready = src_ready;
    if (src_taken) begin
      if (received <= taken_reports)
        fail("word reported taken before its user had it");
      taken_reports++;
    end
    dst_reset_age = dst_rst_n ? 0 : dst_reset_age + 1;

    if (!src_valid || src_ready) begin
      src_valid <= traffic_on && $urandom_range(99) < 80;
      src_data  <= 32'(sent) ^ 32'hA5A5_0000;
    end
  end

  // destination
  logic [WIDTH-1:0] last_data = '0;
  bit               last_valid = 1'b0;
  bit               last_rst_n = 1'b0;

  always @(posedge dst_clk) begin
    if (dst_valid && last_valid)
      fail("dst_valid longer than one cycle");
    if (!dst_valid && dst_rst_n && last_rst_n && dst_data !== last_data)
      fail("dst_data changed without dst_valid");
    last_rst_n = dst_rst_n;
    last_valid = dst_valid;
    last_data  = dst_data;
  end

  // With TAKE 0 a pulse cut short by a destination reset still counts, because the
  // logic that would have taken it is being reset with it.
  task automatic receive_word;
    if (dst_data !== (32'(received) ^ 32'hA5A5_0000))
      fail($sformatf("word %h received, expected %h", dst_data, 32'(received) ^ 32'hA5A5_0000));
    received++;
  endtask

  always @(posedge dst_valid) begin
    #0.01;
    deliveries++;
    if (TAKE == 0)
      receive_word();
  end

  // Otherwise the user acts on the word TAKE clocks after dst_valid, through flops that
  // the destination reset clears at once.
  logic [7:0] user_stages = '0;
  logic [8:0] user_line;

  assign user_line = {user_stages, dst_valid};

  always @(posedge dst_clk or negedge dst_rst_n)
    if (!dst_rst_n) user_stages <= '0;
    else            user_stages <= user_stages << 1 | 8'(dst_valid);

  always @(posedge dst_clk)
    if (TAKE > 0 && dst_rst_n && user_line[TAKE > 0 ? TAKE - 1 : 0])
      receive_word();

  // reset_sync release count
  task automatic check_reset_release;
    int edges;
    edges = 0;
    @(negedge src_clk);
    src_arst_n = 1'b0;
    #0.1;
    if (src_rst_n !== 1'b0)
      fail("reset_sync output not asserted at once");
    @(negedge src_clk);
    src_arst_n = 1'b1;
    while (src_rst_n !== 1'b1) begin
      @(posedge src_clk);
      edges++;
      #0.1;
    end
    if (edges != 3)
      fail($sformatf("reset_sync released after %0d edges", edges));
  endtask

  initial begin
    #100;
    src_arst_n = 1'b1;
    dst_arst_n = 1'b1;

    while ($realtime < RUN_US * 1000.0) begin
      #(200.0 + $urandom_range(3000));
      case ($urandom_range(3))
        0: begin src_resets++; src_arst_n = 1'b0; #(5.0 + $urandom_range(300)); src_arst_n = 1'b1; end
        1: begin dst_resets++; dst_arst_n = 1'b0; #(5.0 + $urandom_range(300)); dst_arst_n = 1'b1; end
        2: begin src_resets++; check_reset_release(); end
        default: ;
      endcase
    end
    traffic_on = 1'b0;
    #3000;

    // Every accepted word arrives once, even across resets.
    if (received != sent)
      fail($sformatf("%0d words sent, %0d received", sent, received));
    if (received < 1000)
      fail($sformatf("too little traffic, %0d words", received));
    if (first_cycle_sends < 10)
      fail($sformatf("too few sends in the first ready cycle, %0d", first_cycle_sends));
    if (taken_reports != sent)
      fail($sformatf("%0d words sent, %0d reported taken", sent, taken_reports));

    $display("cdc_handshake_tb seed=%0d take=%0d sent=%0d received=%0d retaken=%0d src_resets=%0d dst_resets=%0d first_cycle_sends=%0d errors=%0d",
             SEED, TAKE, sent, received, deliveries - received, src_resets, dst_resets, first_cycle_sends, errors);
    if (errors == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL");
    $finish;
  end

endmodule
