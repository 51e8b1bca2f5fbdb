`timescale 1ns / 1ps
// Testbench of the per-head control block, two heads side by side, one scenario a run
// (+test=NAME). +fault=NAME plants one bad input so that a check can be seen to fail.
module ctrl_head_io_tb;

  localparam int TIME_SCALE = 100;
  localparam int HEADS      = 2;

  // power delays and limits divided by TIME_SCALE, in eth_tx clocks
  localparam int OFF_TIME   = 1_250_000 / TIME_SCALE;
  localparam int SETTLE     = 1_250_000 / TIME_SCALE;
  localparam int IN_RESET   = 125_000 / TIME_SCALE;
  localparam int BOOT       = 625_000 / TIME_SCALE;
  localparam int DOWN       = 125_000 / TIME_SCALE;
  localparam int MIN_PERIOD = 125_000 / TIME_SCALE;
  localparam int CEILING    = 1_250_000 / TIME_SCALE;

  // register offsets
  localparam logic [4:0] POWER_STATE  = 5'h00;
  localparam logic [4:0] SENSOR_RESET = 5'h01;
  localparam logic [4:0] TRIG_PERIOD  = 5'h08;
  localparam logic [4:0] TRIG_PHASE   = 5'h09;
  localparam logic [4:0] TRIG_WIDTH   = 5'h0A;
  localparam logic [4:0] TRIG_COUNT   = 5'h0B;
  localparam logic [4:0] ILLUM_LIMIT  = 5'h10;
  localparam logic [4:0] ILLUM_STATUS = 5'h11;
  localparam logic [4:0] ILLUM_CLEAR  = 5'h12;
  localparam logic [4:0] ILLUM_FAULTS = 5'h13;
  localparam logic [4:0] I2C_CONTROL  = 5'h18;
  localparam logic [4:0] I2C_COMMAND  = 5'h19;
  localparam logic [4:0] I2C_READ     = 5'h1A;
  localparam logic [4:0] I2C_STATUS   = 5'h1B;

  localparam logic [1:0] DONE        = 2'd0;
  localparam logic [1:0] NO_REGISTER = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;

  localparam logic [12:0] START = 13'h100;
  localparam logic [12:0] STOP  = 13'h200;
  localparam logic [12:0] READ  = 13'h400;
  localparam logic [12:0] WRITE = 13'h800;
  localparam logic [12:0] NACK  = 13'h1000;

  localparam logic [6:0] SENSOR = 7'h36;

  // clock and cycle count
  logic    clk   = 1'b0;
  logic    rst_n = 1'b0;
  longint  cycle = 0;

  always #4 clk = !clk;
  always @(posedge clk) cycle <= cycle + 1;

  // two heads
  logic              bus_req      [HEADS];
  logic              bus_write    [HEADS];
  logic [4:0]        bus_offset   [HEADS];
  logic [31:0]       bus_wdata    [HEADS];
  logic              bus_ack      [HEADS];
  logic [31:0]       bus_rdata    [HEADS];
  logic [1:0]        bus_status   [HEADS];
  logic              power_request[HEADS];
  logic              trig_run     [HEADS];
  logic              trig_start   [HEADS];
  logic              link_trained [HEADS];
  logic              head_ready   [HEADS];
  logic              pwr_en       [HEADS];
  logic              sensor_rst_n [HEADS];
  logic              trig         [HEADS];
  logic              illum_en     [HEADS];
  logic              illum_fault_n[HEADS];
  logic              scl_oe       [HEADS];
  logic              sda_oe       [HEADS];
  wire               scl          [HEADS];
  wire               sda          [HEADS];
  logic              fault_pin    [HEADS] = '{1'b0, 1'b0};
  logic              stuck_on     [HEADS] = '{1'b0, 1'b0};

  for (genvar h = 0; h < HEADS; h++) begin : head
    ctrl_head_io #(.TIME_SCALE(TIME_SCALE)) dut (
      .clk, .rst_n,
      .bus_req(bus_req[h]), .bus_write(bus_write[h]), .bus_offset(bus_offset[h]),
      .bus_wdata(bus_wdata[h]), .bus_ack(bus_ack[h]), .bus_rdata(bus_rdata[h]),
      .bus_status(bus_status[h]),
      .power_request(power_request[h]), .trig_run(trig_run[h]), .trig_start(trig_start[h]),
      .link_trained(link_trained[h]), .head_ready(head_ready[h]),
      .pwr_en(pwr_en[h]), .sensor_rst_n(sensor_rst_n[h]), .trig(trig[h]),
      .illum_en(illum_en[h]), .illum_fault_n(illum_fault_n[h]),
      .scl_oe(scl_oe[h]), .sda_oe(sda_oe[h]), .scl_in(scl[h]), .sda_in(sda[h])
    );

    illum_driver driver (.enable(illum_en[h]), .trig(trig[h]), .assert_fault(fault_pin[h]),
                         .stuck_on(stuck_on[h]), .fault_n(illum_fault_n[h]));
  end

  // I2C of head 0: the sensor and the pull-ups, with a testbench pull on SCL.
  // Head 1 has no sensor, only the pull-ups and a testbench pull on SDA.
  logic sensor_scl_low, sensor_sda_low;
  logic hold_scl = 1'b0;
  logic hold_sda = 1'b0;

  i2c_sensor #(.ADDRESS(SENSOR)) sensor (
    .reset_n(sensor_rst_n[0]), .scl(scl[0]), .sda(sda[0]), .scl_low(sensor_scl_low), .sda_low(sensor_sda_low)
  );

  assign scl[0] = !(scl_oe[0] || sensor_scl_low || hold_scl);
  assign sda[0] = !(sda_oe[0] || sensor_sda_low);
  assign scl[1] = !scl_oe[1];
  assign sda[1] = !(sda_oe[1] || hold_sda);

  // starts and stops on head 1's bus
  int starts1 = 0, stops1 = 0;
  always @(negedge sda[1]) if (scl[1]) starts1++;
  always @(posedge sda[1]) if (scl[1]) stops1++;

  // checks
  string test, fault;
  int    errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("CHECK FAILED at %0t: %s", $realtime, message);
    end
  endfunction

  // Every access must be answered on the third clock after bus_req.
  longint last_request;

  task automatic access(int h, bit write, logic [4:0] offset, logic [31:0] data,
                        output logic [31:0] rdata, output logic [1:0] status);
    longint requested;
    @(negedge clk);
    bus_req[h]    = 1'b1;
    bus_write[h]  = write;
    bus_offset[h] = offset;
    bus_wdata[h]  = data;
    requested     = cycle;
    last_request  = cycle;
    @(negedge clk);
    bus_req[h] = 1'b0;
    while (!bus_ack[h]) begin
      @(negedge clk);
      if (cycle - requested > 64) begin
        check(0, $sformatf("head %0d offset %h never answered", h, offset));
        break;
      end
    end
    check(cycle - requested == 3,
          $sformatf("head %0d offset %h answered after %0d clocks", h, offset, cycle - requested));
    rdata  = bus_rdata[h];
    status = bus_status[h];
  endtask

  logic [31:0] rdata;
  logic [1:0]  status;

  task automatic write_register(int h, logic [4:0] offset, logic [31:0] data);
    access(h, 1'b1, offset, data, rdata, status);
    check(status == DONE, $sformatf("head %0d write of %h answered %0d", h, offset, status));
  endtask

  task automatic read_register(int h, logic [4:0] offset, output logic [31:0] value);
    access(h, 1'b0, offset, 32'h0, value, status);
    check(status == DONE, $sformatf("head %0d read of %h answered %0d", h, offset, status));
  endtask

  task automatic clocks(longint n);
    repeat (n) @(posedge clk);
  endtask

  // after the pin samplers of the falling edge
  task automatic settle();
    @(negedge clk);
    #1;
  endtask

  // start-up: reset, clear the latches set at configuration, power both heads
  task automatic start_up(bit power = 1'b1);
    for (int h = 0; h < HEADS; h++) begin
      bus_req[h]       = 1'b0;
      bus_write[h]     = 1'b0;
      bus_offset[h]    = '0;
      bus_wdata[h]     = '0;
      power_request[h] = power;
      trig_run[h]      = 1'b0;
      trig_start[h]    = 1'b0;
      link_trained[h]  = 1'b1;
    end
    clocks(10);
    @(negedge clk);
    rst_n = 1'b1;
    for (int h = 0; h < HEADS; h++)
      write_register(h, ILLUM_CLEAR, 1);
  endtask

  task automatic wait_ready();
    for (int h = 0; h < HEADS; h++)
      if (power_request[h])
        wait (head_ready[h]);
    @(negedge clk);
  endtask

  // TRIG_RUN bits that rise in one write: trig_start in the same clock
  longint start_cycle;

  task automatic run_triggers(bit head0, bit head1);
    @(negedge clk);
    start_cycle   = cycle;
    trig_start[0] = head0 && !trig_run[0];
    trig_start[1] = head1 && !trig_run[1];
    trig_run[0]   = head0;
    trig_run[1]   = head1;
    @(negedge clk);
    trig_start[0] = 1'b0;
    trig_start[1] = 1'b0;
  endtask

  // pin edges, as the cycle in which the new level is first seen at a falling edge
  longint pwr_rise [HEADS], pwr_fall [HEADS], rst_rise [HEADS], rst_fall [HEADS];
  longint ready_rise [HEADS], trig_rise [HEADS], trig_fall [HEADS];
  longint illum_rise [HEADS], illum_fall [HEADS];
  int     trig_rises [HEADS], illum_rises [HEADS];
  logic   [4:0] pins_seen [HEADS];

  initial
    for (int h = 0; h < HEADS; h++) begin
      trig_rises[h]  = 0;
      illum_rises[h] = 0;
      pins_seen[h]   = '0;
    end

  always @(negedge clk)
    for (int h = 0; h < HEADS; h++) begin
      logic [4:0] pins;
      pins = {illum_en[h], trig[h], head_ready[h], sensor_rst_n[h], pwr_en[h]};
      if (pins[0] && !pins_seen[h][0]) pwr_rise[h]   = cycle;
      if (!pins[0] && pins_seen[h][0]) pwr_fall[h]   = cycle;
      if (pins[1] && !pins_seen[h][1]) rst_rise[h]   = cycle;
      if (!pins[1] && pins_seen[h][1]) rst_fall[h]   = cycle;
      if (pins[2] && !pins_seen[h][2]) ready_rise[h] = cycle;
      if (pins[3] && !pins_seen[h][3]) begin
        trig_rise[h] = cycle;
        trig_rises[h]++;
      end
      if (!pins[3] && pins_seen[h][3]) trig_fall[h]  = cycle;
      if (pins[4] && !pins_seen[h][4]) begin
        illum_rise[h] = cycle;
        illum_rises[h]++;
      end
      if (!pins[4] && pins_seen[h][4]) illum_fall[h] = cycle;
      pins_seen[h] = pins;
    end

  // trig against the power state of its head (rst_n is high only in states 3 and 4),
  // and illum_en stretches and on-time
  int     trig_unpowered [HEADS];
  int     trig_powered   [HEADS];
  longint on_clocks      [HEADS];
  longint stretch        [HEADS];
  longint longest        [HEADS];

  initial
    for (int h = 0; h < HEADS; h++) begin
      trig_unpowered[h] = 0;
      trig_powered[h]   = 0;
      on_clocks[h]      = 0;
      stretch[h]        = 0;
      longest[h]        = 0;
    end

  always @(negedge clk)
    for (int h = 0; h < HEADS; h++) begin
      if (trig[h] && pwr_en[h] && sensor_rst_n[h])
        trig_powered[h]++;
      else if (trig[h])
        trig_unpowered[h]++;
      if (illum_en[h]) begin
        on_clocks[h]++;
        stretch[h]++;
        if (stretch[h] > longest[h])
          longest[h] = stretch[h];
      end else
        stretch[h] = 0;
    end

  // light of head 0 frame by frame, from one trig rise to the next: clocks lit, stretches
  // and the first rise counted from the trig rise
  longint frame_lit [$];
  longint frame_first [$];
  int     frame_stretches [$];
  longint lit_now = 0, first_now = -1, frame_start = 0;
  int     stretches_now = 0;
  logic   trig_before = 1'b0, lit_before = 1'b0;

  always @(negedge clk) begin
    if (trig[0] && !trig_before) begin
      frame_lit.push_back(lit_now);
      frame_stretches.push_back(stretches_now);
      frame_first.push_back(first_now);
      lit_now       = 0;
      stretches_now = 0;
      first_now     = -1;
      frame_start   = cycle;
    end
    if (illum_en[0]) begin
      if (!lit_before) begin
        stretches_now++;
        if (first_now < 0)
          first_now = cycle - frame_start;
      end
      lit_now++;
    end
    trig_before = trig[0];
    lit_before  = illum_en[0];
  end

  // frames of head 0 that end at the next n trig rises, from index first on
  task automatic next_frames(int n, output int first);
    int rises;
    first = frame_lit.size();
    rises = trig_rises[0];
    wait (trig_rises[0] == rises + n); settle();
  endtask

  // Duty of illum_en with ILLUM_LIMIT at its top value. After the first stretch, which
  // may take the whole ceiling, the on-time over the next 100 ms (scaled) must stay at
  // 45% plus a twentieth of the budget held at its start, because 11 on and 9 off
  // balance, and no stretch may pass the ceiling.
  localparam longint DUTY_WINDOW = 10 * CEILING;

  task automatic duty_case(longint period, bit toggle);
    longint on_start, run_start, budget_start;
    start_up();
    wait_ready();
    write_register(0, TRIG_PERIOD, period);
    write_register(0, TRIG_WIDTH, 10);
    write_register(0, ILLUM_LIMIT, 32'hFF_FFFF);
    run_triggers(1'b1, 1'b0);
    run_start = cycle;
    for (int window = 0; window < 2; window++) begin
      if (window == 1) begin
        on_start     = on_clocks[0];
        budget_start = longint'(head[0].dut.budget);
      end
      for (int step = 0; step < 10; step++) begin
        if (toggle) begin
          @(negedge clk);
          trig_run[0] = 1'b0;
          @(negedge clk);
          run_triggers(1'b1, 1'b0);
          clocks(CEILING - 3);
        end else
          clocks(CEILING);
      end
    end
    if (fault == "duty") on_start -= DUTY_WINDOW / 10;
    $display("on %0d of %0d clocks in the second window from a budget of %0d, %0d in all, longest stretch %0d",
             on_clocks[0] - on_start, DUTY_WINDOW, budget_start, on_clocks[0], longest[0]);
    check(on_clocks[0] - on_start <= DUTY_WINDOW * 45 / 100 + budget_start / 20 + 2,
          $sformatf("duty %0d of %0d clocks over 100 ms from a budget of %0d", on_clocks[0] - on_start,
                    DUTY_WINDOW, budget_start));
    check(on_clocks[0] <= (cycle - run_start) * 45 / 100 + CEILING * 55 / 100 + 2,
          $sformatf("%0d clocks on in %0d", on_clocks[0], cycle - run_start));
    check(longest[0] <= CEILING, $sformatf("stretch of %0d clocks, ceiling %0d", longest[0], CEILING));
    check(on_clocks[0] - on_start >= DUTY_WINDOW * 40 / 100,
          $sformatf("only %0d clocks on over 100 ms", on_clocks[0] - on_start));
  endtask

  // planted faults on the pins that the checks watch
  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
  end

  // I2C helpers
  task automatic i2c_push(int h, logic [12:0] command);
    do
      access(h, 1'b1, I2C_COMMAND, 32'(command), rdata, status);
    while (status == BUSY);
    check(status == DONE, $sformatf("I2C_COMMAND answered %0d", status));
  endtask

  task automatic i2c_wait(int h, output logic [31:0] value);
    do begin
      clocks(200);
      read_register(h, I2C_STATUS, value);
    end while (value[0]);
  endtask

  task automatic i2c_write(int h, logic [6:0] device, logic [15:0] register_address,
                           byte unsigned data[]);
    i2c_push(h, START | WRITE | 13'({device, 1'b0}));
    i2c_push(h, WRITE | 13'(register_address[15:8]));
    i2c_push(h, WRITE | 13'(register_address[7:0]));
    foreach (data[i])
      i2c_push(h, WRITE | 13'(data[i]) | (i == data.size() - 1 ? STOP : 13'h0));
  endtask

  task automatic i2c_read(int h, logic [6:0] device, logic [15:0] register_address, int n);
    i2c_push(h, START | WRITE | 13'({device, 1'b0}));
    i2c_push(h, WRITE | 13'(register_address[15:8]));
    i2c_push(h, WRITE | 13'(register_address[7:0]));
    i2c_push(h, START | WRITE | 13'({device, 1'b1}));
    for (int i = 0; i < n; i++)
      i2c_push(h, READ | (i == n - 1 ? NACK | STOP : 13'h0));
  endtask

  task automatic i2c_pop(int h, int n, logic [15:0] register_address, string what);
    logic [31:0] value;
    for (int i = 0; i < n; i++) begin
      read_register(h, I2C_READ, value);
      check(value[8] && value[7:0] == sensor.register_value(register_address + i),
            $sformatf("%s: byte %0d reads %h, expected %h", what, i, value[8:0],
                      {1'b1, sensor.register_value(register_address + i)}));
    end
    read_register(h, I2C_READ, value);
    check(value == 32'h0, $sformatf("%s: I2C_READ with the queue empty reads %h", what, value));
  endtask

  // one write of 4 bytes and a repeated-start read of them back
  task automatic i2c_round_trip(bit fast, string what);
    byte unsigned data[] = '{8'h11, 8'h22, 8'h33, 8'h44};
    logic [31:0]  value;
    int           errors_before = sensor.timing_errors;
    sensor.fast_mode = fast;
    write_register(0, I2C_CONTROL, 32'(fast));
    if (fault == "i2c_mode")
      write_register(0, I2C_CONTROL, 32'(!fast));
    i2c_write(0, SENSOR, 16'h3012, data);
    i2c_wait(0, value);
    check(value[3:1] == 0, $sformatf("%s: write status %h", what, value));
    foreach (data[i])
      check(sensor.register_value(16'h3012 + i) == data[i],
            $sformatf("%s: sensor register %h holds %h", what, 16'h3012 + i,
                      sensor.register_value(16'h3012 + i)));
    if (fault == "i2c_data")
      sensor.registers[16'h3013] = 8'h99;
    i2c_read(0, SENSOR, 16'h3011, 6);
    i2c_wait(0, value);
    check(value[3:1] == 0, $sformatf("%s: read status %h", what, value));
    if (fault == "i2c_data")
      sensor.registers[16'h3013] = 8'h22;
    i2c_pop(0, 6, 16'h3011, what);
    check(sensor.timing_errors == errors_before,
          $sformatf("%s: %0d timing violations at the sensor", what,
                    sensor.timing_errors - errors_before));
  endtask

  // NACK against a clear of I2C_STATUS bit 1 on head 1
  // Taken at the falling edge, where each flag shows the rising edge it acts on: the ninth
  // SCL rise of a byte, the NACK and the host's write of 1 to bit 1.
  longint scl_rises = 0, ninth_rise = -1, nack_clock = -1, clear_clock = -1;
  logic   scl_before = 1'b1;

  always @(negedge clk) begin
    if (scl[1] && !scl_before) begin
      scl_rises++;
      if (scl_rises == 9) ninth_rise = cycle;
    end
    scl_before = scl[1];
    if (head[1].dut.nack_event) nack_clock = cycle;
    if (head[1].dut.clear_status && head[1].dut.bus_wdata[1]) clear_clock = cycle;
  end

  task automatic address_nack_start();
    scl_rises   = 0;
    ninth_rise  = -1;
    nack_clock  = -1;
    clear_clock = -1;
    i2c_push(1, START | WRITE | 13'({SENSOR, 1'b0}));
    wait (ninth_rise >= 0);
  endtask

  // scenarios
  initial begin
    logic [31:0] value;
    longint      mark;
    if (!$value$plusargs("test=%s", test))
      test = "power";

    case (test)

      // power-up order and delays, power-down, enable during power-down, sensor reset
      "power": begin
        start_up();
        mark = cycle;
        read_register(0, POWER_STATE, value);
        check(value[2:0] == 0 && !value[4] && !value[5], $sformatf("POWER_STATE after reset %h", value));
        wait (pwr_en[0]); settle();
        if (fault == "power_order") force sensor_rst_n[0] = 1'b1;
        @(negedge clk);
        check(pwr_en[1], "the two heads power up together");
        check(sensor_rst_n[0] == 1'b0, "rst_n low while the supply settles");
        read_register(0, POWER_STATE, value);
        check(value[2:0] == 1 && value[4] && !value[5], $sformatf("POWER_STATE settling %h", value));
        wait (sensor_rst_n[0]); settle();
        if (fault == "power_order") release sensor_rst_n[0];
        check(rst_rise[0] - pwr_rise[0] == SETTLE + IN_RESET,
              $sformatf("rst_n rose %0d clocks after pwr_en, expected %0d",
                        rst_rise[0] - pwr_rise[0], SETTLE + IN_RESET));
        @(negedge clk);
        read_register(0, POWER_STATE, value);
        check(value[2:0] == 3 && value[4] && value[5], $sformatf("POWER_STATE booting %h", value));
        check(!head_ready[0], "not ready while booting");
        wait (head_ready[0]); settle();
        check(ready_rise[0] - rst_rise[0] == BOOT,
              $sformatf("ready %0d clocks after rst_n, expected %0d", ready_rise[0] - rst_rise[0], BOOT));
        check(pwr_rise[0] - mark >= OFF_TIME - 8 && pwr_rise[0] - mark <= OFF_TIME + 8,
              $sformatf("pwr_en rose %0d clocks after the reset, expected about %0d",
                        pwr_rise[0] - mark, OFF_TIME));
        @(negedge clk);
        read_register(0, POWER_STATE, value);
        check(value[2:0] == 4, $sformatf("POWER_STATE ready %h", value));

        // sensor reset: only in state 4
        write_register(0, SENSOR_RESET, 1);
        mark = cycle;
        check(!head_ready[0], "a sensor reset ends ready");
        access(0, 1'b1, SENSOR_RESET, 1, rdata, status);
        check(status == BUSY, $sformatf("SENSOR_RESET outside state 4 answered %0d", status));
        wait (sensor_rst_n[0]); settle();
        check(rst_rise[0] - rst_fall[0] == IN_RESET,
              $sformatf("sensor reset pulse %0d clocks, expected %0d", rst_rise[0] - rst_fall[0], IN_RESET));
        wait (head_ready[0]); settle();
        check(ready_rise[0] - rst_rise[0] == BOOT, "boot after a sensor reset");
        check(pwr_en[0], "supply stays on through a sensor reset");

        // power-down: rst_n first, the supply 1 ms later, and the off time
        @(negedge clk);
        power_request[0] = 1'b0;
        mark = cycle;
        @(negedge clk);
        check(!sensor_rst_n[0] && !head_ready[0], "rst_n and ready fall at the next edge");
        read_register(0, POWER_STATE, value);
        check(value[2:0] == 5, $sformatf("POWER_STATE powering down %h", value));
        clocks(10);
        power_request[0] = 1'b1;
        wait (!pwr_en[0]); settle();
        check(pwr_fall[0] - rst_fall[0] == DOWN,
              $sformatf("supply off %0d clocks after rst_n, expected %0d", pwr_fall[0] - rst_fall[0], DOWN));
        wait (pwr_en[0]); settle();
        check(pwr_rise[0] - pwr_fall[0] == OFF_TIME,
              $sformatf("off for %0d clocks, expected %0d", pwr_rise[0] - pwr_fall[0], OFF_TIME));
        check(head_ready[1], "head 1 untouched");
        wait (head_ready[0]); settle();

        // an offset without a register, and writes of read-only registers
        access(0, 1'b0, 5'h05, 0, rdata, status);
        check(status == NO_REGISTER, "offset 0x045 is no register");
        access(0, 1'b1, POWER_STATE, 0, rdata, status);
        check(status == NO_REGISTER, "write of POWER_STATE");
        access(0, 1'b1, ILLUM_STATUS, 0, rdata, status);
        check(status == NO_REGISTER, "write of ILLUM_STATUS");
        read_register(0, SENSOR_RESET, value);
        check(value == 0, "SENSOR_RESET reads 0");
      end

      // a power-down in the middle of a transfer releases the lines and empties the queues
      "power_abort": begin
        start_up();
        wait_ready();
        write_register(0, I2C_CONTROL, 1);
        sensor.fast_mode = 1'b1;
        sensor.stretch   = 30_000;
        i2c_read(0, SENSOR, 16'h0100, 4);
        wait (sensor.bytes_read == 1); settle();
        read_register(0, I2C_STATUS, value);
        check(value[0] && value[12:8] != 0, $sformatf("I2C busy with commands queued %h", value));
        @(negedge clk);
        power_request[0] = 1'b0;
        @(negedge clk);
        @(negedge clk);
        if (fault == "abort_release") force scl_oe[0] = 1'b1;
        check(!scl_oe[0] && !sda_oe[0], "lines released at once when rst_n falls");
        read_register(0, I2C_STATUS, value);
        check(value[3] && !value[0] && value[12:8] == 0 && value[20:16] == 0,
              $sformatf("I2C_STATUS after the abort %h", value));
        if (fault == "abort_release") release scl_oe[0];
        read_register(0, I2C_READ, value);
        check(!value[8], "read queue emptied by the abort");
        i2c_push(0, START | WRITE | 13'({SENSOR, 1'b0}));
        read_register(0, I2C_STATUS, value);
        check(value[12:8] == 0, "a command written during the abort is dropped");
        sensor.stretch = 0;
        power_request[0] = 1'b1;
        wait (head_ready[0]); settle();
        write_register(0, I2C_STATUS, 32'hE);
        read_register(0, I2C_STATUS, value);
        check(value[3:1] == 0, $sformatf("status bits cleared %h", value));
        i2c_round_trip(1'b1, "after the abort");
      end

      // period, phase and width, two heads in step, a change at a period start, stop
      "trigger": begin
        start_up();
        wait_ready();
        for (int h = 0; h < HEADS; h++) begin
          write_register(h, TRIG_PERIOD, 2000);
          write_register(h, TRIG_PHASE, 100);
          write_register(h, TRIG_WIDTH, 40);
        end
        run_triggers(1'b1, 1'b1);
        mark = start_cycle;
        if (fault == "trigger_phase") mark--;
        wait (trig_rises[0] == 1); settle();
        check(trig_rise[0] - mark == 100 + 2,
              $sformatf("first pulse %0d clocks after trig_start, expected 102", trig_rise[0] - mark));
        wait (trig_rises[1] == 1); settle();
        check(trig_rise[1] == trig_rise[0], "both heads trigger in the same clock");
        wait (!trig[0]); settle();
        check(trig_fall[0] - trig_rise[0] == 40, $sformatf("width %0d", trig_fall[0] - trig_rise[0]));
        mark = trig_rise[0];
        wait (trig_rises[0] == 2); settle();
        check(trig_rise[0] - mark == 2000, $sformatf("period %0d", trig_rise[0] - mark));

        // new values written in mid-period apply from the next period start
        clocks(500);
        write_register(0, TRIG_PERIOD, 3000);
        write_register(0, TRIG_PHASE, 10);
        write_register(0, TRIG_WIDTH, 7);
        mark = trig_rise[0];
        wait (trig_rises[0] == 3); settle();
        check(trig_rise[0] - mark == 2000 - 100 + 10,
              $sformatf("first pulse with the new phase after %0d clocks", trig_rise[0] - mark));
        wait (!trig[0]); settle();
        check(trig_fall[0] - trig_rise[0] == 7, "new width");
        mark = trig_rise[0];
        wait (trig_rises[0] == 4); settle();
        check(trig_rise[0] - mark == 3000, $sformatf("new period %0d", trig_rise[0] - mark));
        check(trig_rises[1] == 4 || trig_rises[1] == 3, "head 1 keeps its own period");
        read_register(0, TRIG_COUNT, value);
        check(value == 4, $sformatf("TRIG_COUNT %0d", value));
        write_register(0, TRIG_COUNT, 0);
        read_register(0, TRIG_COUNT, value);
        check(value == 0, "TRIG_COUNT cleared");

        // limits: short period, zero width, phase past the period
        write_register(0, TRIG_PERIOD, 5);
        write_register(0, TRIG_WIDTH, 0);
        write_register(0, TRIG_PHASE, 5000);
        read_register(0, TRIG_PERIOD, value);
        check(value == 5, "TRIG_PERIOD reads back as written");
        wait (trig_rises[0] == 6); settle();
        mark = trig_rise[0];
        wait (!trig[0]); settle();
        check(trig_fall[0] - trig_rise[0] == 1, "width 0 acts as 1");
        wait (trig_rises[0] == 7); settle();
        check(trig_rise[0] - mark == MIN_PERIOD,
              $sformatf("period below the shortest %0d", trig_rise[0] - mark));

        // stop: the period runs out with no further pulse
        read_register(0, ILLUM_STATUS, value);
        check(value[6], "trigger running");
        run_triggers(1'b0, 1'b1);
        clocks(3 * MIN_PERIOD);
        check(trig_rises[0] == 7, "no pulse after the stop");
        read_register(0, ILLUM_STATUS, value);
        check(!value[6], "trigger stopped");
      end

      // every enable condition, the limit, the ceiling and a limit lowered in mid-exposure
      "illum": begin
        start_up();
        wait_ready();
        head[0].driver.on_limit = 500;
        if (fault == "illum_limit") head[0].driver.on_limit = 499;
        for (int h = 0; h < HEADS; h++) begin
          write_register(h, TRIG_PERIOD, 20_000);
          write_register(h, TRIG_PHASE, 50);
          write_register(h, TRIG_WIDTH, 10);
          write_register(h, ILLUM_LIMIT, 500);
        end
        run_triggers(1'b1, 1'b1);
        wait (trig_rises[0] == 1); settle();
        @(negedge clk);
        @(negedge clk);
        @(negedge clk);
        check(illum_en[0] && illum_rise[0] - trig_rise[0] == 1,
              $sformatf("illum_en %0d clocks after trig", illum_rise[0] - trig_rise[0]));
        wait (!illum_en[0]); settle();
        check(illum_fall[0] - illum_rise[0] == 500,
              $sformatf("on for %0d clocks, limit 500", illum_fall[0] - illum_rise[0]));
        read_register(0, ILLUM_STATUS, value);
        check(value[3] && value[4] && value[5] && value[6] && !value[0],
              $sformatf("ILLUM_STATUS after the limit %h", value));

        // each condition dropped in the middle of an exposure
        for (int condition = 0; condition < 4; condition++) begin
          if (condition == 2)
            continue;
          mark = trig_rises[0];
          wait (trig_rises[0] == mark + 1); settle();
          clocks(100);
          check(illum_en[0], $sformatf("exposure %0d on", condition));
          @(negedge clk);
          case (condition)
            0: link_trained[0] = 1'b0;
            1: fault_pin[0] = 1'b1;
            2: power_request[0] = 1'b0;
            default: trig_run[0] = 1'b0;
          endcase
          @(negedge clk);
          check(!illum_en[0], $sformatf("condition %0d drops illum_en at once", condition));
          case (condition)
            0: link_trained[0] = 1'b1;
            1: begin
              fault_pin[0] = 1'b0;
              clocks(5);
              write_register(0, ILLUM_CLEAR, 1);
            end
            2: begin
              power_request[0] = 1'b1;
              wait (head_ready[0]); settle();
            end
            default: ;
          endcase
          // A condition that returns within the window lets the enable on again, up to
          // the limit, which the driver checks.
          if (condition < 2) begin
            clocks(20);
            check(illum_en[0], $sformatf("condition %0d: on again once it returns", condition));
          end
        end

        // ceiling: a limit above it acts as the ceiling, in a period long enough for the
        // on-time budget to refill
        write_register(1, TRIG_PERIOD, 30_000);
        mark = trig_rises[1];
        wait (trig_rises[1] == mark + 1); settle();
        head[1].driver.on_limit = CEILING;
        write_register(1, ILLUM_LIMIT, 24'hFF_FFFF);
        mark = trig_rises[1];
        wait (trig_rises[1] == mark + 2); settle();
        check(head[1].driver.last_frame == CEILING,
              $sformatf("on-time with the ceiling %0d, expected %0d", head[1].driver.last_frame, CEILING));

        // lowering the limit ends the exposure at once
        wait (trig_rises[1] == mark + 3); settle();
        clocks(1000);
        write_register(1, ILLUM_LIMIT, 100);
        @(negedge clk);
        check(!illum_en[1], "a lowered limit ends the exposure at once");
        write_register(1, ILLUM_LIMIT, 0);
        wait (trig_rises[1] == mark + 4); settle();
        clocks(20);
        check(!illum_en[1], "limit 0 keeps the emitter off");
        check(head[0].driver.limit_errors == 0 && head[1].driver.limit_errors == 0,
              $sformatf("on-time over the limit in %0d and %0d frames",
                        head[0].driver.limit_errors, head[1].driver.limit_errors));
      end

      // A pulse starts only with room for 10 clocks. The on-time left is raised to 9, 10
      // and 11 clocks, and then the window left is stepped down a clock a period.
      "illum_room": begin
        int     limit, rises;
        int     late [$];
        longint next_rise;
        start_up();
        wait_ready();
        write_register(0, TRIG_PERIOD, 20_000);
        write_register(0, TRIG_PHASE, 50);
        write_register(0, TRIG_WIDTH, 10);
        limit = 200;
        write_register(0, ILLUM_LIMIT, limit);
        run_triggers(1'b1, 1'b0);
        wait (trig_rises[0] == 1); settle();
        wait (illum_rises[0] == 1); settle();
        wait (!illum_en[0]); settle();
        check(illum_fall[0] - illum_rise[0] == limit,
              $sformatf("first pulse %0d clocks, limit %0d", illum_fall[0] - illum_rise[0], limit));

        // on-time left
        for (int left = 9; left <= 11; left++) begin
          mark   = illum_rises[0];
          limit += left;
          write_register(0, ILLUM_LIMIT, limit);
          if (fault == "illum_room" && left == 9) begin
            @(negedge clk);
            force illum_en[0] = 1'b1;
            @(negedge clk);
            release illum_en[0];
          end
          clocks(40);
          if (left < 10)
            check(illum_rises[0] == mark,
                  $sformatf("illum_en rose with %0d clocks of on-time left", left));
          else
            check(illum_rises[0] == mark + 1 && illum_fall[0] - illum_rise[0] == left,
                  $sformatf("%0d clocks of on-time left gave %0d pulses, the last %0d clocks",
                            left, illum_rises[0] - mark, illum_fall[0] - illum_rise[0]));
          if (left < 10)
            limit -= left;
        end
        head[0].driver.on_limit = limit;
        check(head[0].driver.pulse_errors == 0,
              $sformatf("%0d short pulses", head[0].driver.pulse_errors));

        // window left: the limit is raised once the first pulse has ended, one clock later
        // in each period, so that each late pulse is a clock shorter than the one before
        // until no pulse fits
        limit = 100;
        write_register(0, ILLUM_LIMIT, limit);
        mark = trig_rises[0];
        wait (trig_rises[0] == mark + 1); settle();
        for (int offset = 16; offset >= 10; offset--) begin
          next_rise = trig_rise[0] + 20_000;
          rises     = trig_rises[0];
          head[0].driver.on_limit = 5_000;
          while (cycle < next_rise - 52 - offset)
            @(negedge clk);
          mark = illum_rises[0];
          write_register(0, ILLUM_LIMIT, 5_000);
          while (cycle < next_rise - 40)
            @(negedge clk);
          write_register(0, ILLUM_LIMIT, limit);
          late.push_back(illum_rises[0] == mark ? 0 : int'(illum_fall[0] - illum_rise[0]));
          check(illum_rises[0] - mark <= 1, "more than one late pulse");
          wait (trig_rises[0] == rises + 1); settle();
        end
        foreach (late[i])
          $display("late pulse, offset %0d: %0d clocks", 16 - i, late[i]);
        for (int i = 1; i < late.size(); i++)
          check(late[i] == (late[i - 1] > 10 ? late[i - 1] - 1 : 0),
                $sformatf("late pulse of %0d clocks after one of %0d", late[i], late[i - 1]));
        check(late[0] > 10 && late[$] == 0, "no late pulse of more than 10 clocks, or none cut off");
        check(head[0].driver.limit_errors == 0,
              $sformatf("on-time over the limit in %0d frames", head[0].driver.limit_errors));
      end

      // A power-down in mid-exposure must drop the enable with head_ready, at the next
      // clock edge.
      "illum_power": begin
        start_up();
        wait_ready(); settle();
        write_register(0, TRIG_PERIOD, 20_000);
        write_register(0, ILLUM_LIMIT, 500);
        run_triggers(1'b1, 1'b0);
        wait (illum_en[0]); settle();
        clocks(100);
        @(negedge clk);
        mark = cycle;
        power_request[0] = 1'b0;
        wait (!illum_en[0]); settle();
        check(rst_fall[0] == mark + 1 && illum_fall[0] == mark + 1,
              $sformatf("power-down: rst_n fell %0d and illum_en %0d clocks later",
                        rst_fall[0] - mark, illum_fall[0] - mark));
      end

      // fault: off within the bound, latched, counted, cleared only by the host
      "fault": begin
        start_up();
        wait_ready();
        write_register(0, TRIG_PERIOD, 10_000);
        write_register(0, TRIG_WIDTH, 10);
        write_register(0, ILLUM_LIMIT, 5_000);
        run_triggers(1'b1, 1'b0);
        wait (illum_en[0]); settle();
        clocks(100);
        if (fault == "illum_fault") stuck_on[0] = 1'b1;
        fault_pin[0] = 1'b1;
        #2;
        check(!illum_en[0] || fault == "illum_fault", "illum_en follows the fault pin at once");
        clocks(5);
        if (fault == "illum_fault") stuck_on[0] = 1'b0;
        read_register(0, ILLUM_STATUS, value);
        check(value[1] && value[2] && !value[0], $sformatf("ILLUM_STATUS with the fault %h", value));
        read_register(0, ILLUM_FAULTS, value);
        check(value == 1, $sformatf("ILLUM_FAULTS %0d", value));
        write_register(0, ILLUM_CLEAR, 1);
        read_register(0, ILLUM_STATUS, value);
        check(value[1], "no clear while the pin is low");
        fault_pin[0] = 1'b0;
        clocks(5);
        read_register(0, ILLUM_STATUS, value);
        check(value[1] && !value[2], "latch stays set after the pin returns");
        mark = trig_rises[0];
        wait (trig_rises[0] == mark + 1); settle();
        clocks(50);
        check(!illum_en[0], "no illumination until the host clears the latch");
        write_register(0, ILLUM_CLEAR, 1);
        read_register(0, ILLUM_STATUS, value);
        check(!value[1], "latch cleared");
        wait (trig_rises[0] == mark + 2); settle();
        clocks(2);
        check(illum_en[0], "illumination back after the clear");

        // a second fault while latched is not counted again
        fault_pin[0] = 1'b1;
        clocks(5);
        fault_pin[0] = 1'b0;
        clocks(5);
        fault_pin[0] = 1'b1;
        clocks(5);
        fault_pin[0] = 1'b0;
        read_register(0, ILLUM_FAULTS, value);
        check(value == 2, $sformatf("ILLUM_FAULTS after two faults %0d", value));
        write_register(0, ILLUM_FAULTS, 0);
        read_register(0, ILLUM_FAULTS, value);
        check(value == 0, "ILLUM_FAULTS cleared");
        check(head[0].driver.fault_errors == 0,
              $sformatf("%0d times on with the fault asserted", head[0].driver.fault_errors));
      end

      // an eth_tx reset with the fault asserted during it and in the first clock after
      "eth_reset": begin
        start_up();
        wait_ready();
        write_register(0, TRIG_PERIOD, 10_000);
        write_register(0, ILLUM_LIMIT, 5_000);
        run_triggers(1'b1, 1'b0);
        wait (illum_en[0]); settle();
        clocks(10);
        @(negedge clk);
        rst_n = 1'b0;
        #1;
        check(!illum_en[0] && !trig[0] && !pwr_en[0] && !sensor_rst_n[0],
              "reset turns the pins off at once");
        fault_pin[0] = 1'b1;
        clocks(20);
        if (fault == "reset_latch") stuck_on[0] = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        trig_run[0] = 1'b0;
        @(negedge clk);
        fault_pin[0] = 1'b0;
        if (fault == "reset_latch") fault_pin[0] = 1'b1;
        clocks(2);
        if (fault == "reset_latch") begin
          fault_pin[0] = 1'b0;
          stuck_on[0] = 1'b0;
        end
        read_register(0, ILLUM_STATUS, value);
        check(value[1], $sformatf("latch kept through the reset %h", value));
        read_register(0, ILLUM_FAULTS, value);
        check(value == 0, "a fault during the reset is not counted");
        write_register(0, TRIG_PERIOD, 10_000);
        write_register(0, ILLUM_LIMIT, 5_000);
        wait (head_ready[0]); settle();
        run_triggers(1'b1, 1'b0);
        clocks(25_000);
        check(trig_rises[0] >= 3 && !illum_en[0], "no illumination before the host clears the latch");
        write_register(0, ILLUM_CLEAR, 1);
        mark = trig_rises[0];
        wait (trig_rises[0] == mark + 1); settle();
        clocks(2);
        check(illum_en[0], "illumination after the clear");
        check(head[0].driver.fault_errors == 0,
              $sformatf("%0d times on with the fault asserted", head[0].driver.fault_errors));
      end

      // write and repeated-start read at 100 kHz, at 400 kHz, and with clock stretching
      "i2c": begin
        start_up();
        wait_ready();
        i2c_round_trip(1'b0, "standard mode");
        i2c_round_trip(1'b1, "fast mode");
        sensor.stretch = 20_000;
        mark = cycle;
        i2c_round_trip(1'b1, "fast mode, stretched");
        check(cycle - mark > 15 * 20_000 / 8, "stretching slowed the transfer");
        sensor.stretch = 0;
        check(sensor.starts >= 6 && sensor.stops >= 6, "starts and stops on the wire");
        i2c_push(1, START | WRITE | 13'({SENSOR, 1'b0}));
        i2c_wait(1, value);
        check(value[1], "head 1 has no sensor and reads a NACK");
      end

      // I2C_READ with its queue empty: after the reset, after a transfer's bytes have been
      // taken, once 17 bytes have taken the 16 places round, and after an eth_tx reset,
      // which empties the queue but leaves its RAM as it was
      "i2c_read_empty": begin
        start_up();
        for (int h = 0; h < HEADS; h++) begin
          read_register(h, I2C_READ, value);
          check(value == 32'h0, $sformatf("head %0d: I2C_READ after the reset reads %h", h, value));
        end
        wait_ready();
        sensor.fast_mode = 1'b1;
        write_register(0, I2C_CONTROL, 1);
        i2c_read(0, SENSOR, 16'h0100, 8);
        i2c_wait(0, value);
        i2c_pop(0, 8, 16'h0100, "8 bytes");
        i2c_read(0, SENSOR, 16'h0108, 9);
        i2c_wait(0, value);
        i2c_pop(0, 9, 16'h0108, "9 more bytes");
        @(negedge clk);
        rst_n = 1'b0;
        clocks(20);
        @(negedge clk);
        rst_n = 1'b1;
        read_register(0, I2C_READ, value);
        check(value == 32'h0, $sformatf("I2C_READ after an eth_tx reset reads %h", value));
      end

      // NACK of the address and of a data byte
      "i2c_nack": begin
        start_up();
        wait_ready();
        write_register(0, I2C_CONTROL, 1);
        sensor.fast_mode = 1'b1;
        mark = sensor.stops;
        i2c_read(0, SENSOR + 7'd1, 16'h0000, 2);
        i2c_wait(0, value);
        check(value[1] && value[12:8] == 0, $sformatf("address NACK: I2C_STATUS %h", value));
        check(sensor.stops == mark + 1, "a stop after the NACK");
        check(!scl_oe[0] && !sda_oe[0], "lines released after the NACK");
        read_register(0, I2C_READ, value);
        check(!value[8], "nothing read after the NACK");
        write_register(0, I2C_STATUS, 2);
        sensor.nack_after_bytes = 1;
        if (fault == "i2c_nack") sensor.nack_after_bytes = -1;
        i2c_write(0, SENSOR, 16'h0200, '{8'h01, 8'h02, 8'h03});
        i2c_wait(0, value);
        check(value[1], $sformatf("data NACK: I2C_STATUS %h", value));
        check(sensor.register_value(16'h0200) == 8'h01 && sensor.bytes_written >= 1,
              "byte before the NACK written");
        sensor.nack_after_bytes = -1;
        write_register(0, I2C_STATUS, 2);
        i2c_round_trip(1'b1, "after the NACKs");
      end

      // A write of 2 to I2C_STATUS in each clock from three before to three after the one
      // in which a NACK sets bit 1. Head 1 has no sensor, so its address byte is never
      // acknowledged. A first NACK gives the clocks from the ninth SCL rise to the NACK
      // and from a request to its write. A hardware set must win over a clear in the same
      // clock, so bit 1 reads 1 after a write up to the NACK's clock and 0 after a later one.
      "i2c_nack_clear": begin
        longint to_nack, to_clear, request_at;
        int     met;
        start_up();
        wait_ready();
        write_register(1, I2C_CONTROL, 1);
        address_nack_start();
        wait (nack_clock >= 0);
        to_nack = nack_clock - ninth_rise;
        i2c_wait(1, value);
        write_register(1, I2C_STATUS, 2);
        to_clear = clear_clock - last_request;
        read_register(1, I2C_STATUS, value);
        check(!value[1], $sformatf("bit 1 not cleared by a write of 2: I2C_STATUS %h", value));
        met = 0;
        for (int offset = -3; offset <= 3; offset++) begin
          address_nack_start();
          request_at = ninth_rise + to_nack + offset - to_clear;
          while (cycle < request_at - 1) @(negedge clk);
          write_register(1, I2C_STATUS, 2);
          i2c_wait(1, value);
          if (clear_clock == nack_clock) met++;
          if (fault == "i2c_nack_clear" && clear_clock == nack_clock) value[1] = 1'b0;
          check(value[1] == (clear_clock <= nack_clock),
                $sformatf("clear %0d clocks after the NACK: I2C_STATUS %h", clear_clock - nack_clock, value));
          write_register(1, I2C_STATUS, 2);
        end
        check(met == 1, $sformatf("%0d writes met the NACK in its clock, 1 expected", met));
      end

      // arbitration lost: lines released, queue flushed
      "i2c_arbitration": begin
        start_up();
        wait_ready();
        write_register(0, I2C_CONTROL, 1);
        sensor.fast_mode = 1'b1;
        sensor.steal_next_one = (fault != "i2c_arbitration");
        i2c_write(0, SENSOR, 16'h0300, '{8'hFF, 8'hFF});
        i2c_wait(0, value);
        check(value[2] && value[12:8] == 0, $sformatf("arbitration lost: I2C_STATUS %h", value));
        check(sensor.steals == 1, "SDA was pulled low once");
        check(!scl_oe[0] && !sda_oe[0], "lines released after the loss");
        clocks(1_000);
        write_register(0, I2C_STATUS, 4);
        i2c_round_trip(1'b1, "after the loss");
      end

      // commands without a byte, on head 1: a start alone holds the bus, a stop alone
      // frees it, a stop on a free bus and an empty command do nothing, a start and a stop
      // make both, and SDA read low before a repeated start loses arbitration
      "i2c_commands": begin
        int starts, stops;
        start_up();
        wait_ready();
        write_register(1, I2C_CONTROL, 1);
        starts = starts1;
        stops  = stops1;
        i2c_push(1, START);
        i2c_wait(1, value);
        check(starts1 == starts + 1 && stops1 == stops && scl_oe[1] && value[3:0] == 0,
              $sformatf("start alone: %0d starts, %0d stops, I2C_STATUS %h", starts1 - starts, stops1 - stops, value));
        i2c_push(1, STOP);
        i2c_wait(1, value);
        check(stops1 == stops + 1 && !scl_oe[1] && !sda_oe[1],
              $sformatf("stop alone: %0d stops, lines %b%b", stops1 - stops, scl_oe[1], sda_oe[1]));
        i2c_push(1, STOP);
        i2c_push(1, 13'h0);
        i2c_wait(1, value);
        check(starts1 == starts + 1 && stops1 == stops + 1 && !scl_oe[1] && !sda_oe[1],
              $sformatf("stop on a free bus: %0d starts, %0d stops", starts1 - starts, stops1 - stops));
        i2c_push(1, START | STOP);
        i2c_wait(1, value);
        check(starts1 == starts + 2 && stops1 == stops + 2 && !scl_oe[1] && !sda_oe[1] && value[3:0] == 0,
              $sformatf("start and stop: %0d starts, %0d stops, I2C_STATUS %h", starts1 - starts, stops1 - stops, value));
        i2c_push(1, START);
        i2c_wait(1, value);
        if (fault != "i2c_commands") hold_sda = 1'b1;
        i2c_push(1, START);
        i2c_push(1, WRITE | 13'h5A);
        i2c_wait(1, value);
        check(value[2] && value[12:8] == 0 && !scl_oe[1] && !sda_oe[1],
              $sformatf("SDA low at a repeated start: I2C_STATUS %h, lines %b%b", value, scl_oe[1], sda_oe[1]));
        hold_sda = 1'b0;
        clocks(1_000);
        write_register(1, I2C_STATUS, 4);
        read_register(1, I2C_STATUS, value);
        check(value[3:0] == 0, $sformatf("I2C_STATUS %h after the clear", value));
      end

      // queue full answers busy
      "i2c_queue": begin
        int accepted;
        start_up();
        wait_ready();
        write_register(0, I2C_CONTROL, 1);
        sensor.fast_mode = 1'b1;
        hold_scl = 1'b1;
        accepted = 0;
        for (int i = 0; i < 24; i++) begin
          read_register(0, I2C_STATUS, value);
          access(0, 1'b1, I2C_COMMAND, 32'(WRITE | 13'(i)), rdata, status);
          if (fault == "i2c_queue" && status == BUSY) status = DONE;
          if (value[12:8] < 16)
            check(status == DONE, $sformatf("command %0d busy at level %0d", i, value[12:8]));
          else
            check(status == BUSY, $sformatf("command %0d accepted at level %0d", i, value[12:8]));
          if (status == DONE)
            accepted++;
        end
        read_register(0, I2C_STATUS, value);
        check(value[12:8] == 16 && value[0], $sformatf("queue full %h", value));
        check(accepted >= 16 && accepted <= 17, $sformatf("%0d commands accepted", accepted));
        hold_scl = 1'b0;
        i2c_push(0, STOP);
        i2c_wait(0, value);
        check(value[12:8] == 0, "queue drained");
      end

      // TRIG_PHASE at the end of the period and past it. From P - 1 on, the pulse starts
      // in the last clock of the period, which is also the next period start, so it opens
      // no window and the head gets no light. A phase 100 clocks short of P leaves 99.
      "phase_end": begin
        int period, first;
        int phases [5];
        period = 2_000;
        phases = '{period - 100, period - 1, period, period + 1, 24'hFF_FFFF};
        start_up();
        wait_ready();
        write_register(0, TRIG_PERIOD, period);
        write_register(0, TRIG_WIDTH, 10);
        write_register(0, ILLUM_LIMIT, 500);
        foreach (phases[i]) begin
          longint expected_lit, expected_first;
          expected_lit   = phases[i] < period - 1 ? period - phases[i] - 1 : 0;
          expected_first = expected_lit > 0 ? 1 : -1;
          write_register(0, TRIG_PHASE, phases[i]);
          run_triggers(1'b1, 1'b0);
          mark = start_cycle;
          wait (trig_rises[0] > 0 && trig_rise[0] > mark); settle();
          check(trig_rise[0] - mark == (phases[i] < period ? phases[i] : period - 1) + 2,
                $sformatf("TRIG_PHASE %0d: first pulse %0d clocks after trig_start", phases[i],
                          trig_rise[0] - mark));
          if (fault == "phase_end" && phases[i] == period + 1) begin
            clocks(period / 2);
            @(negedge clk);
            force illum_en[0] = 1'b1;
            clocks(12);
            @(negedge clk);
            release illum_en[0];
          end
          mark = trig_rise[0];
          next_frames(3, first);
          check(trig_rise[0] - mark == 3 * period,
                $sformatf("TRIG_PHASE %0d: three periods in %0d clocks", phases[i], trig_rise[0] - mark));
          for (int k = first; k < first + 3; k++)
            check(frame_lit[k] == expected_lit && frame_first[k] == expected_first &&
                  frame_stretches[k] == (expected_lit > 0),
                  $sformatf("TRIG_PHASE %0d: %0d clocks of light in %0d stretches from %0d clocks after trig, expected %0d",
                            phases[i], frame_lit[k], frame_stretches[k], frame_first[k], expected_lit));
          run_triggers(1'b0, 1'b0);
          clocks(2 * period);
        end
        read_register(0, TRIG_PHASE, value);
        check(value == 32'hFF_FFFF, $sformatf("TRIG_PHASE reads %h", value));
      end

      // Light that starts late in its window, here because the link is trained in
      // mid-window, leaves the budget short for the next frame. That frame is lit from
      // the clock after trig until the budget runs dry, and stays dark for the rest of its
      // window. Every later frame gets exactly the limit in one stretch. The settings are
      // those of the top-level reset runs (a 40% duty) at this TIME_SCALE.
      "illum_late": begin
        int     period, limit, first;
        longint late_offset;
        period = 25_000;
        limit  = 10_000;
        start_up();
        wait_ready();
        link_trained[0] = 1'b0;
        write_register(0, TRIG_PERIOD, period);
        write_register(0, TRIG_WIDTH, 1_250);
        write_register(0, ILLUM_LIMIT, limit);
        head[0].driver.on_limit = limit;
        run_triggers(1'b1, 1'b0);
        wait (trig_rises[0] == 2); settle();
        clocks(14_000);
        @(negedge clk);
        link_trained[0] = 1'b1;
        late_offset = cycle - frame_start;
        next_frames(5, first);
        for (int k = first; k < first + 5; k++)
          $display("frame %0d from the late one: %0d clocks in %0d stretches", k - first, frame_lit[k],
                   frame_stretches[k]);
        check(frame_lit[first] == limit && frame_stretches[first] == 1 &&
              frame_first[first] >= late_offset && frame_first[first] < late_offset + 4,
              $sformatf("late frame: %0d clocks in %0d stretches", frame_lit[first], frame_stretches[first]));
        check(frame_lit[first + 1] > 0 && frame_lit[first + 1] < limit - 5_000 &&
              frame_stretches[first + 1] == 1 && frame_first[first + 1] == 1,
              $sformatf("frame after the late one: %0d clocks in %0d stretches from %0d clocks after trig",
                        frame_lit[first + 1], frame_stretches[first + 1], frame_first[first + 1]));
        if (fault == "illum_late") begin
          @(negedge clk);
          link_trained[0] = 1'b0;
          clocks(3_000);
          link_trained[0] = 1'b1;
          next_frames(1, first);
          first -= 4;
        end
        for (int k = first + 2; k < first + 5; k++)
          check(frame_lit[k] == limit && frame_stretches[k] == 1 && frame_first[k] == 1,
                $sformatf("frame %0d after the late one: %0d clocks in %0d stretches from %0d clocks after trig",
                          k - first, frame_lit[k], frame_stretches[k], frame_first[k]));
        check(head[0].driver.last_frame == limit,
              $sformatf("the driver measured %0d clocks, expected %0d", head[0].driver.last_frame, limit));
        check(head[0].driver.limit_errors == 0,
              $sformatf("on-time over the limit in %0d frames", head[0].driver.limit_errors));
      end

      // duty with a zero period, a legal short period, and TRIG_RUN set again every 10 ms
      "duty_zero_period":  duty_case(0, 1'b0);
      "duty_short_period": duty_case(20_000, 1'b0);
      "duty_toggle":       duty_case(27_778, 1'b1);

      // trig stays low outside states 3 and 4 with TRIG_RUN set
      "trig_power": begin
        start_up();
        for (int h = 0; h < HEADS; h++) begin
          write_register(h, TRIG_PERIOD, 0);
          write_register(h, TRIG_WIDTH, 600);
        end
        run_triggers(1'b1, 1'b1);
        wait_ready();
        clocks(3 * MIN_PERIOD);
        write_register(0, SENSOR_RESET, 1);
        wait (head_ready[0]); settle();
        clocks(3 * MIN_PERIOD);
        @(negedge clk);
        power_request[0] = 1'b0;
        clocks(DOWN + OFF_TIME / 2);
        power_request[0] = 1'b1;
        wait (head_ready[0]); settle();
        clocks(3 * MIN_PERIOD);
        if (fault == "trig_power") trig_unpowered[1] = 1;
        for (int h = 0; h < HEADS; h++) begin
          check(trig_unpowered[h] == 0,
                $sformatf("head %0d: trig high in %0d clocks outside states 3 and 4", h,
                          trig_unpowered[h]));
          check(trig_powered[h] > 600 * 10,
                $sformatf("head %0d: trig high in only %0d clocks in states 3 and 4", h,
                          trig_powered[h]));
        end
      end

      default: check(0, $sformatf("no scenario %s", test));
    endcase

    check(sensor.timing_errors == 0, $sformatf("%0d I2C timing violations", sensor.timing_errors));
    check(head[0].driver.fault_errors == 0 && head[1].driver.fault_errors == 0,
          $sformatf("on with the fault asserted %0d and %0d times",
                    head[0].driver.fault_errors, head[1].driver.fault_errors));
    if ($test$plusargs("pulse_check"))
      check(head[0].driver.pulse_errors == 0 && head[1].driver.pulse_errors == 0,
            $sformatf("%0d and %0d enable pulses shorter than the driver takes",
                      head[0].driver.pulse_errors, head[1].driver.pulse_errors));

    if (errors == 0)
      $display("PASS %s", test);
    else
      $display("FAIL %s, %0d errors", test, errors);
    $finish;
  end

  initial begin
    #60ms;
    $display("FAIL %s, time-out", test);
    $finish;
  end

endmodule
