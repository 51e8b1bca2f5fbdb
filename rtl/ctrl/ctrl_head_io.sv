// Control pins of one head: power and reset sequencing, the frame trigger, the
// illumination interlock and the sensor's I2C master, with their registers at offsets
// 0x040 to 0x05F of the head block. The illumination enable is a registered enable
// ANDed with the raw fault pin, so a fault turns it off without a clock. An enable pulse
// starts only with room for MIN_PULSE clocks and then runs at least that long unless a
// fault, a power-down, a reset or the end of the window cuts it. The fault latch has no
// reset and is set at configuration, so no reset can open the interlock.
module ctrl_head_io #(
  parameter int TIME_SCALE = 1
) (
  input  logic        clk,
  // counters take the reset at the clock edge, pins and state flops at once
  // verilator lint_off SYNCASYNCNET
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [4:0]  bus_offset,
  // registers take only the low bits of a write
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] bus_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic [1:0]  bus_status,

  input  logic        power_request,
  input  logic        trig_run,
  input  logic        trig_start,
  input  logic        link_trained,
  output logic        head_ready,

  output logic        pwr_en,
  output logic        sensor_rst_n,
  output logic        trig,
  output logic        illum_en,
  // the fault pin also sets the fault cut without a clock
  // verilator lint_off SYNCASYNCNET
  input  logic        illum_fault_n,
  // verilator lint_on SYNCASYNCNET

  output logic        scl_oe,
  output logic        sda_oe,
  input  logic        scl_in,
  input  logic        sda_in
);

  // power sequencing delays, 8 ns clocks
  localparam int OFF_TIME    = 1_250_000 / TIME_SCALE;  // 10 ms
  localparam int SETTLE_TIME = 1_250_000 / TIME_SCALE;  // 10 ms
  localparam int RESET_TIME  = 125_000 / TIME_SCALE;    // 1 ms
  localparam int BOOT_TIME   = 625_000 / TIME_SCALE;    // 5 ms
  localparam int DOWN_TIME   = 125_000 / TIME_SCALE;    // 1 ms

  localparam logic [23:0] PERIOD_MIN    = 24'(125_000 / TIME_SCALE);    // 1 ms
  localparam logic [23:0] ILLUM_CEILING = 24'(1_250_000 / TIME_SCALE);  // 10 ms

  // shortest enable pulse, 80 ns
  localparam int MIN_PULSE = 10;

  localparam logic [23:0] PERIOD_RESET = 24'd2_777_778;
  localparam logic [15:0] WIDTH_RESET  = 16'd1_250;

  localparam logic [1:0] DONE        = 2'd0;
  localparam logic [1:0] NO_REGISTER = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;

  typedef enum logic [2:0] {
    OFF           = 3'd0,
    SETTLING      = 3'd1,
    IN_RESET      = 3'd2,
    BOOTING       = 3'd3,
    READY         = 3'd4,
    POWERING_DOWN = 3'd5
  } power_t;

  // register file
  logic [23:0] trig_period, trig_phase, illum_limit;
  logic [15:0] trig_width;
  logic [31:0] trig_count, illum_faults;
  logic        i2c_fast;
  logic        i2c_nack, i2c_lost, i2c_aborted;

  // access decode
  // The decode is registered in the clock of the request, and every write, pop and read
  // acts in the clock after it. The offset and data stay put until the answer.
  logic do_read;
  logic hit_power, hit_sensor_reset, hit_period, hit_phase, hit_width, hit_trig_count;
  logic hit_limit, hit_illum_status, hit_illum_clear, hit_faults;
  logic hit_i2c_control, hit_i2c_command, hit_i2c_read, hit_i2c_status;
  logic read_only, known;
  logic write_ok;

  always_ff @(posedge clk) begin
    {hit_power, hit_sensor_reset, hit_period, hit_phase, hit_width, hit_trig_count} <= '0;
    {hit_limit, hit_illum_status, hit_illum_clear, hit_faults} <= '0;
    {hit_i2c_control, hit_i2c_command, hit_i2c_read, hit_i2c_status} <= '0;
    case (bus_offset)
      5'h00:   hit_power        <= 1'b1;
      5'h01:   hit_sensor_reset <= 1'b1;
      5'h08:   hit_period       <= 1'b1;
      5'h09:   hit_phase        <= 1'b1;
      5'h0A:   hit_width        <= 1'b1;
      5'h0B:   hit_trig_count   <= 1'b1;
      5'h10:   hit_limit        <= 1'b1;
      5'h11:   hit_illum_status <= 1'b1;
      5'h12:   hit_illum_clear  <= 1'b1;
      5'h13:   hit_faults       <= 1'b1;
      5'h18:   hit_i2c_control  <= 1'b1;
      5'h19:   hit_i2c_command  <= 1'b1;
      5'h1A:   hit_i2c_read     <= 1'b1;
      5'h1B:   hit_i2c_status   <= 1'b1;
      default: ;
    endcase
  end

  // known and read-only offsets
  logic offset_known, offset_read_only;

  always_comb
    case (bus_offset)
      5'h00, 5'h11, 5'h1A:
        {offset_known, offset_read_only} = 2'b11;
      5'h01, 5'h08, 5'h09, 5'h0A, 5'h0B, 5'h10, 5'h12, 5'h13, 5'h18, 5'h19, 5'h1B:
        {offset_known, offset_read_only} = 2'b10;
      default:
        {offset_known, offset_read_only} = 2'b00;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      do_read   <= 1'b0;
      write_ok  <= 1'b0;
      known     <= 1'b0;
      read_only <= 1'b0;
    end else begin
      do_read   <= bus_req && !bus_write;
      write_ok  <= bus_req && bus_write && offset_known && !offset_read_only;
      known     <= offset_known;
      read_only <= offset_read_only;
    end

  // power and reset sequencing
  power_t      power_state;
  logic [20:0] power_timer;
  logic        timer_zero;  // power_timer is 0
  logic        sensor_reset_request;

  // reset_asked is write_ok && hit_sensor_reset && bus_wdata[0], taken in the clock of the
  // request, so that the sequencer's loads see one flop and the state.
  logic reset_asked;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_asked <= 1'b0;
    else        reset_asked <= bus_req && bus_write && bus_offset == 5'h01 && bus_wdata[0];

  assign sensor_reset_request = reset_asked && head_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      power_state  <= OFF;
      power_timer  <= 21'(OFF_TIME - 1);
      timer_zero   <= 21'(OFF_TIME - 1) == '0;
      pwr_en       <= 1'b0;
      sensor_rst_n <= 1'b0;
    end else begin
      if (!timer_zero) begin
        power_timer <= power_timer - 21'd1;
        timer_zero  <= power_timer == 21'd1;
      end

      case (power_state)
        OFF:
          if (power_request && timer_zero) begin
            power_state <= SETTLING;
            power_timer <= 21'(SETTLE_TIME - 1);
            timer_zero  <= 21'(SETTLE_TIME - 1) == '0;
            pwr_en      <= 1'b1;
          end

        SETTLING, IN_RESET, BOOTING, READY:
          if (!power_request) begin
            power_state  <= POWERING_DOWN;
            power_timer  <= 21'(DOWN_TIME - 1);
            timer_zero   <= 21'(DOWN_TIME - 1) == '0;
            sensor_rst_n <= 1'b0;
          end else if (sensor_reset_request) begin
            power_state  <= IN_RESET;
            power_timer  <= 21'(RESET_TIME - 1);
            timer_zero   <= 21'(RESET_TIME - 1) == '0;
            sensor_rst_n <= 1'b0;
          end else if (timer_zero)
            case (power_state)
              SETTLING: begin
                power_state <= IN_RESET;
                power_timer <= 21'(RESET_TIME - 1);
                timer_zero  <= 21'(RESET_TIME - 1) == '0;
              end
              IN_RESET: begin
                power_state  <= BOOTING;
                power_timer  <= 21'(BOOT_TIME - 1);
                timer_zero   <= 21'(BOOT_TIME - 1) == '0;
                sensor_rst_n <= 1'b1;
              end
              BOOTING:
                power_state <= READY;
              default:
                ;
            endcase

        POWERING_DOWN:
          if (timer_zero) begin
            power_state <= OFF;
            power_timer <= 21'(OFF_TIME - 1);
            timer_zero  <= 21'(OFF_TIME - 1) == '0;
            pwr_en      <= 1'b0;
          end

        default: begin
          power_state  <= POWERING_DOWN;
          power_timer  <= 21'(DOWN_TIME - 1);
          timer_zero   <= 21'(DOWN_TIME - 1) == '0;
          sensor_rst_n <= 1'b0;
        end
      endcase
    end

  // states of the next clock, so that trig and the enable leave with the state
  logic booted_next, ready_next;

  // A sensor reset is asked only in state 4, so its request is folded in there and the
  // state compare of sensor_reset_request stays off these paths. State 4 is read from
  // head_ready, its own flop below.
  assign booted_next = power_request &&
                       (head_ready ? !reset_asked :
                        power_state == BOOTING || (power_state == IN_RESET && timer_zero));
  assign ready_next  = power_request &&
                       (head_ready ? !reset_asked : power_state == BOOTING && timer_zero);

  // head_ready leaves on a flop, because mem synchronises it. Taken from ready_next, it
  // equals power_state == READY in every clock.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) head_ready <= 1'b0;
    else        head_ready <= ready_next;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && head_ready != (power_state == READY))
      $error("ctrl_head_io: head_ready %b in power state %0d", head_ready, power_state);
`endif

  // trigger settings that apply at the next period start
  // A write reaches these copies two clocks after its request, so the first period start
  // to take it is the one in the clock of the reply. The floor of the period is kept as
  // a flag and applied where the period counter loads.
  logic        settings_written;
  logic [23:0] period_copy, phase_copy;
  logic [15:0] width_copy;
  logic        period_short, phase_zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settings_written <= '0;
      period_copy      <= PERIOD_RESET;
      period_short     <= 1'b0;
      phase_copy       <= '0;
      phase_zero       <= 1'b1;
      width_copy       <= WIDTH_RESET;
    end else begin
      settings_written <= write_ok && (hit_period || hit_phase || hit_width);
      if (settings_written) begin
        period_copy    <= trig_period;
        period_short   <= trig_period < PERIOD_MIN;
        phase_copy     <= trig_phase;
        phase_zero     <= trig_phase == '0;
        width_copy     <= {trig_width[15:1], trig_width[0] || trig_width == '0};
      end
    end

  // frame trigger
  // Both counters count down from the period start, from P and from the phase, and
  // their matches are registered. period_done is high in the last clock of a period and
  // phase_hit in the clock in which the phase has passed. A phase beyond the period never
  // hits, and its pulse starts in the last clock of the period instead, so it acts as the
  // period less one. Such a pulse meets the next period start and opens no window.
  logic [23:0] period_left, phase_left;
  logic [15:0] pulse_width, pulse_left;
  logic        running, period_done, phase_hit, pulse_sent, period_start, pulse_start;

  assign period_start = trig_start || (running && trig_run && period_done);
  assign pulse_start  = running && trig_run && !pulse_sent && (phase_hit || period_done);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      running     <= 1'b0;
      pulse_sent  <= 1'b0;
      period_done <= 1'b0;
      phase_hit   <= 1'b0;
      period_left <= PERIOD_RESET;
      phase_left  <= '0;
      pulse_width <= WIDTH_RESET;
      pulse_left  <= '0;
      trig        <= 1'b0;
    end else begin
      if (period_start) begin
        running     <= 1'b1;
        pulse_sent  <= 1'b0;
        period_done <= 1'b0;
        phase_hit   <= phase_zero;
        period_left <= period_short ? PERIOD_MIN : period_copy;
        phase_left  <= phase_copy;
        pulse_width <= width_copy;
      end else if (running) begin
        if (period_done)
          running <= 1'b0;
        if (pulse_start)
          pulse_sent <= 1'b1;
        period_done <= period_left == 24'd2;
        phase_hit   <= phase_left == 24'd1;
        period_left <= period_left - 24'd1;
        phase_left  <= phase_left - 24'd1;
      end

      // A pulse runs its full width even past a stop or a restart.
      if (pulse_start)
        pulse_left <= pulse_width;
      else if (pulse_left != '0)
        pulse_left <= pulse_left - 16'd1;
      // trig is held low outside states 3 and 4, so an unpowered head is never driven
      trig <= (pulse_start || pulse_left[15:1] != '0) && booted_next;
    end

  // illumination fault
  // The latch has no reset and starts set, so the host opens the interlock with
  // ILLUM_CLEAR once the head is up. An eth_tx reset never clears it.
  logic fault_high, illum_clear_request;

  // verilator lint_off PROCASSINIT
  logic fault_latched = 1'b1;
  // verilator lint_on PROCASSINIT

  sync_bit fault_synchroniser (.clk, .d(illum_fault_n), .q(fault_high));

  assign illum_clear_request = write_ok && hit_illum_clear && bus_wdata[0];

  always_ff @(posedge clk)
    if (!fault_high)
      fault_latched <= 1'b1;
    else if (illum_clear_request)
      fault_latched <= 1'b0;

  logic fault_new;
  assign fault_new = !fault_high && !fault_latched;

  // fault cut
  // The raw pin sets the cut at once, and the cut keeps illum_en off until the enable flop
  // has fallen, so a fault shorter than a clock leaves no runt pulse behind it. The cut
  // has its own synchroniser, which also sees a fault too short for the one above.
  // The cut is released only while the enable is off, so a metastable release cannot
  // reach the pin.
  logic enable, fault_cut_seen;

  // verilator lint_off PROCASSINIT
  logic fault_cut = 1'b1;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or negedge illum_fault_n)
    if (!illum_fault_n)
      fault_cut <= 1'b1;
    else if (fault_cut_seen && !enable)
      fault_cut <= 1'b0;

  sync_bit cut_synchroniser (.clk, .d(fault_cut), .q(fault_cut_seen));

  // illumination window and on-time
  // The window opens with the trigger pulse and closes at the next period start, where
  // the on-time starts again from 0. A pulse that starts in the clock of a period start
  // belongs to the period that ends there, so it opens no window. The on-time counts the
  // clocks of the enable. Both follow the trigger one clock late, which keeps the period
  // compare off the on-time counter's carry chain.
  logic [23:0] limit, on_time;
  logic        period_started, pulse_started;
  logic        window, window_next, enable_next, limit_reached;

  // A written limit is clamped in the clock of the request and loaded beside
  // ILLUM_LIMIT, so that it acts two clocks after the request.
  logic [23:0] written_limit;
  logic        limit_zero;   // limit is 0
  logic        limit_short;  // limit is below MIN_PULSE
  logic        limit_zero_next;

  // Zero and short are also decoded from the written value, for the write and for
  // ILLUM_LIMIT after it, so that no 24-bit compare sits in front of limit_zero.
  logic written_zero, written_short, illum_zero, illum_short;

  assign limit_zero_next = write_ok && hit_limit ? written_zero : illum_zero;

  always_ff @(posedge clk) begin
    written_limit <= bus_wdata[23:0] < ILLUM_CEILING ? bus_wdata[23:0] : ILLUM_CEILING;
    written_zero  <= bus_wdata[23:0] == '0;
    written_short <= bus_wdata[23:0] < 24'(MIN_PULSE);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      illum_zero  <= 1'b1;
      illum_short <= 1'b1;
    end else if (write_ok && hit_limit) begin
      illum_zero  <= written_zero;
      illum_short <= written_short;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      limit          <= '0;
      limit_zero     <= 1'b1;
      limit_short    <= 1'b1;
      period_started <= 1'b0;
      pulse_started  <= 1'b0;
    end else begin
      if (write_ok && hit_limit) begin
        limit       <= written_limit;
        limit_short <= written_short;
      end else begin
        limit       <= illum_limit < ILLUM_CEILING ? illum_limit : ILLUM_CEILING;
        limit_short <= illum_short;
      end
      limit_zero     <= limit_zero_next;
      period_started <= period_start;
      pulse_started  <= pulse_start;
    end

  assign window_next = (pulse_started || window) && !period_started;

  // The on-time grows by at most one a clock, so whether it has reached the limit is
  // worked out a clock ahead for both values of the enable and chosen by the enable, which
  // keeps the 24-bit compare off the enable's path. A write of ILLUM_LIMIT takes effect a
  // clock later.
  logic reached_on, reached_off;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reached_on  <= 1'b1;
      reached_off <= 1'b1;
    end else if (period_started) begin
      reached_on  <= limit <= 24'd1;
      reached_off <= limit_zero;
    end else begin
      reached_on  <= !(on_time + 24'd1 < limit);
      reached_off <= !(on_time < limit);
    end

  assign limit_reached = enable ? reached_on : reached_off;

  // on-time budget
  // The budget gains 9 in every clock with the enable off and loses 11 in every clock with
  // it on, up to 11 times the ceiling. The enable needs 11 in hand, so a stretch lasts at
  // most the ceiling and the duty over a long run at most 9/20, whatever the period and
  // TRIG_RUN do. It starts empty and is full 12.2 ms after a reset, long before a head
  // is ready.
  localparam logic [23:0] BUDGET_FULL = 24'(11 * (1_250_000 / TIME_SCALE));
  localparam logic [23:0] BUDGET_GAIN = 24'd9;
  localparam logic [23:0] BUDGET_COST = 24'd11;

  logic [23:0] budget;
  logic        ok_spent, ok_gained;
  logic        dry;

  // enable pulse
  // window_ok and fault_ok are the window and fault terms of the next clock, worked out a
  // clock ahead to keep the enable shallow. room says that on-time, budget and window all
  // have MIN_PULSE clocks left for a pulse that starts. No pulse starts in the clock of
  // trig_start, whose period start closes the window a clock later. A young pulse is held
  // against everything but power, window and fault.
  logic window_ok, fault_ok, room, young;

  assign enable_next = ready_next && window_ok && fault_ok &&
                       (young || (link_trained && trig_run && !trig_start &&
                                  (enable ? ok_spent &&
                                            (period_started ? !limit_zero : !reached_on)
                                          : room)));

  // Once the budget has run dry the enable stays off until the next period start. The
  // emitter then never sees the enable toggle at the edge of the budget, and the light
  // of a frame is never split. Waiting for a full budget instead would restart the light
  // late in the window and leave the next window short again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        dry <= 1'b0;
    else if (period_start)             dry <= 1'b0;
    else if (enable && !ok_spent)      dry <= 1'b1;

  // The ok flags say that the budget covers one more clock of the enable. The budget and
  // its flags are held for both values of the enable, spent and gained, and a copy of the
  // enable flop picks one, so that enable_next drives none of their flops and the enable
  // does not wait on a 24-bit compare. Where the enable is known to be on, ok_spent is
  // read directly.
  logic [23:0] budget_spent, budget_gained;
  (* keep *) logic budget_enable;

  assign budget      = budget_enable ? budget_spent : budget_gained;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      budget_enable <= 1'b0;
      budget_spent  <= '0;
      budget_gained <= '0;
      ok_spent      <= 1'b0;
      ok_gained     <= 1'b0;
    end else begin
      budget_enable <= enable_next;
      budget_spent  <= budget - BUDGET_COST;
      budget_gained <= budget > BUDGET_FULL - BUDGET_GAIN ? BUDGET_FULL : budget + BUDGET_GAIN;
      ok_spent      <= budget >= 2 * BUDGET_COST;
      ok_gained     <= budget >= BUDGET_COST - BUDGET_GAIN;
    end

  // terms of the next clock
  // The fault cut reaches fault_ok a clock after its synchroniser, which costs nothing
  // because the cut already holds the pin off.
  // room_time is the on-time plus MIN_PULSE for an enable that stays off, registered so
  // that room takes a single compare. It is wrong by one after a clock with the enable on,
  // so room is refused then, and a pulse never starts in the clock after another ends.
  // The budget gains 9 with the enable off, so 10 clocks of 11 need 101 now. A dry flag
  // that is about to be set has a budget below that. One that clears at a period start
  // delays nothing, because no pulse starts in the clock after a period start.
  logic [23:0] room_time;
  logic        period_far;  // period start, or more than MIN_PULSE + 1 clocks left
  logic        counting, room_other;

  // The budget compare of room is taken for both values of the enable, as above.
  localparam logic [23:0] ROOM_BUDGET = 24'(MIN_PULSE) * BUDGET_COST - BUDGET_GAIN;

  logic room_spent, room_gained, budget_room;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      room_spent  <= 1'b0;
      room_gained <= 1'b0;
    end else begin
      room_spent  <= budget >= ROOM_BUDGET + BUDGET_COST;
      room_gained <= budget >= ROOM_BUDGET - BUDGET_GAIN;
    end

  assign budget_room = budget_enable ? room_spent : room_gained;
  assign counting    = !period_start && !period_started;
  assign room_other  = budget_room && (period_start || period_far) && !dry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_ok  <= 1'b0;
      fault_ok   <= 1'b0;
      room       <= 1'b0;
      room_time  <= 24'(MIN_PULSE);
      period_far <= 1'b0;
    end else begin
      window_ok  <= (pulse_start || window_next) && !period_start && running && !period_done;
      fault_ok   <= !fault_cut_seen && fault_high && (!fault_latched || illum_clear_request);
      room       <= room_other && (counting ? !enable && room_time <= limit : !limit_short);
      room_time  <= (period_started ? '0 : on_time) + 24'(MIN_PULSE);
      period_far <= period_start || period_left > 24'(MIN_PULSE + 1);
    end

  // pulse age
  // minimum_left counts the clocks of the minimum still owed after the present one.
  logic [3:0] minimum_left;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window       <= 1'b0;
      enable       <= 1'b0;
      young        <= 1'b0;
      minimum_left <= '0;
    end else begin
      window       <= window_next;
      enable       <= enable_next;
      young        <= enable_next && (!enable || minimum_left != '0);
      minimum_left <= enable ? minimum_left - 4'(minimum_left != '0) : 4'(MIN_PULSE - 2);
    end

  // The counters here take the reset and their clear at the clock edge, so that both use
  // the flops' own reset input. The lowest bit takes the event of the clearing clock.
  always_ff @(posedge clk) begin
    if (!rst_n)
      on_time[0] <= 1'b0;
    else
      on_time[0] <= period_started ? enable_next : on_time[0] ^ enable_next;

    if (!rst_n || period_started)
      on_time[23:1] <= '0;
    else if (enable_next)
      on_time[23:1] <= on_time[23:1] + 23'(on_time[0]);
  end

  assign illum_en = enable && illum_fault_n && !fault_cut;

  // sensor I2C
  logic       i2c_push, i2c_pop, i2c_busy, nack_event, lost_event, abort_event;
  logic [4:0] command_level, read_level;
  logic [7:0] read_byte;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      i2c_push <= 1'b0;
      i2c_pop  <= 1'b0;
    end else begin
      i2c_push <= bus_req && bus_write && bus_offset == 5'h19;
      i2c_pop  <= bus_req && !bus_write && bus_offset == 5'h1A;
    end

  ctrl_i2c i2c (
    .clk, .rst_n,
    .fast(i2c_fast), .sensor_reset(!sensor_rst_n),
    .command_push(i2c_push), .command(bus_wdata[12:0]), .command_level,
    .read_pop(i2c_pop), .read_byte, .read_level,
    .busy(i2c_busy), .nack_event, .lost_event, .abort_event,
    .scl_oe, .sda_oe, .scl_in, .sda_in
  );

  // register writes, counters and sticky bits
  // An event in the clock of a clear is counted or kept after the clear.
  logic clear_trig_count, clear_faults, clear_status;

  assign clear_trig_count = write_ok && hit_trig_count;
  assign clear_faults     = write_ok && hit_faults;
  assign clear_status     = write_ok && hit_i2c_status;

  always_ff @(posedge clk) begin
    if (!rst_n)
      trig_count[0] <= 1'b0;
    else
      trig_count[0] <= clear_trig_count ? pulse_started : trig_count[0] ^ pulse_started;

    if (!rst_n || clear_trig_count)
      trig_count[31:1] <= '0;
    else if (pulse_started)
      trig_count[31:1] <= trig_count[31:1] + 31'(trig_count[0]);

    if (!rst_n)
      illum_faults[0] <= 1'b0;
    else
      illum_faults[0] <= clear_faults ? fault_new : illum_faults[0] ^ fault_new;

    if (!rst_n || clear_faults)
      illum_faults[31:1] <= '0;
    else if (fault_new)
      illum_faults[31:1] <= illum_faults[31:1] + 31'(illum_faults[0]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trig_period  <= PERIOD_RESET;
      trig_phase   <= '0;
      trig_width   <= WIDTH_RESET;
      illum_limit  <= '0;
      i2c_fast     <= 1'b0;
      i2c_nack     <= 1'b0;
      i2c_lost     <= 1'b0;
      i2c_aborted  <= 1'b0;
    end else begin
      if (write_ok && hit_period)      trig_period <= bus_wdata[23:0];
      if (write_ok && hit_phase)       trig_phase  <= bus_wdata[23:0];
      if (write_ok && hit_width)       trig_width  <= bus_wdata[15:0];
      if (write_ok && hit_limit)       illum_limit <= bus_wdata[23:0];
      if (write_ok && hit_i2c_control) i2c_fast    <= bus_wdata[0];


      i2c_nack    <= nack_event  || (i2c_nack    && !(clear_status && bus_wdata[1]));
      i2c_lost    <= lost_event  || (i2c_lost    && !(clear_status && bus_wdata[2]));
      i2c_aborted <= abort_event || (i2c_aborted && !(clear_status && bus_wdata[3]));
    end

  // answer, three clocks after the request, from the state of the clock after it
  logic [31:0] read_data;
  logic [1:0]  answer_status;

  always_comb begin
    read_data = '0;
    if (hit_power)        read_data |= {26'd0, sensor_rst_n, pwr_en, 1'b0, power_state};
    if (hit_period)       read_data |= {8'd0, trig_period};
    if (hit_phase)        read_data |= {8'd0, trig_phase};
    if (hit_width)        read_data |= {16'd0, trig_width};
    if (hit_trig_count)   read_data |= trig_count;
    if (hit_limit)        read_data |= {8'd0, illum_limit};
    if (hit_illum_status) read_data |= {25'd0, running, link_trained, head_ready, limit_reached,
                                        !fault_high, fault_latched, enable && fault_high};
    if (hit_faults)       read_data |= illum_faults;
    if (hit_i2c_control)  read_data |= {31'd0, i2c_fast};
    // the read queue's RAM has no reset, so its byte is shown only with bit 8
    if (hit_i2c_read)     read_data |= {23'd0, read_level != 5'd0,
                                        read_level != 5'd0 ? read_byte : 8'd0};
    if (hit_i2c_status)   read_data |= {11'd0, read_level, 3'd0, command_level,
                                        4'd0, i2c_aborted, i2c_lost, i2c_nack, i2c_busy};

    if (!known || (bus_write && read_only))
      answer_status = NO_REGISTER;
    else if (bus_write && hit_sensor_reset && bus_wdata[0] && power_state != READY)
      answer_status = BUSY;
    else if (bus_write && hit_i2c_command && command_level == 5'd16 && sensor_rst_n)
      answer_status = BUSY;
    else
      answer_status = DONE;
  end

  logic [1:0] answer_wait;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      answer_wait <= '0;
      bus_ack     <= 1'b0;
      bus_rdata   <= '0;
      bus_status  <= DONE;
    end else begin
      answer_wait <= {answer_wait[0], bus_req};
      bus_ack     <= answer_wait[1];
      if (answer_wait[0]) begin
        bus_rdata  <= do_read ? read_data : '0;
        bus_status <= answer_status;
      end
    end

`ifndef SYNTHESIS
  logic [23:0] limit_before;

  always_ff @(posedge clk)
    limit_before <= limit;

  // the budget as one register, loaded through enable_next
  logic [23:0] budget_direct;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      budget_direct <= '0;
    else if (enable_next)
      budget_direct <= budget_direct - BUDGET_COST;
    else
      budget_direct <= budget_direct > BUDGET_FULL - BUDGET_GAIN ? BUDGET_FULL
                                                                 : budget_direct + BUDGET_GAIN;

  always_ff @(posedge clk) if (rst_n) begin
    if (reset_asked != (write_ok && hit_sensor_reset && bus_wdata[0]))
      $error("ctrl_head_io: reset_asked %b out of step with the decode", reset_asked);
    if (timer_zero != (power_timer == '0) || limit_zero != (limit == '0) ||
        limit_short != (limit < 24'(MIN_PULSE)))
      $error("ctrl_head_io: timer_zero %b, limit_zero %b or limit_short %b out of step",
             timer_zero, limit_zero, limit_short);
    if (dry && enable)
      $error("ctrl_head_io: enable on with the budget dry");
    if (window_ok != (running && window_next) || (fault_ok && fault_latched))
      $error("ctrl_head_io: window_ok %b or fault_ok %b wrong", window_ok, fault_ok);
    if (room && !enable && !period_started && on_time + 24'(MIN_PULSE) > limit_before)
      $error("ctrl_head_io: room with %0d clocks of on-time left", limit_before - on_time);
    if (ready_next != (power_request && !sensor_reset_request &&
                       (power_state == READY || (power_state == BOOTING && timer_zero))) ||
        booted_next != (power_request && !sensor_reset_request &&
                        (power_state == BOOTING || power_state == READY ||
                         (power_state == IN_RESET && timer_zero))))
      $error("ctrl_head_io: ready_next %b or booted_next %b wrong", ready_next, booted_next);
    if (illum_zero != (illum_limit == '0) || illum_short != (illum_limit < 24'(MIN_PULSE)) ||
        (write_ok && hit_limit && (written_zero != (written_limit == '0) ||
                                   written_short != (written_limit < 24'(MIN_PULSE)))))
      $error("ctrl_head_io: limit flags out of step");
    if (budget != budget_direct || budget_enable != enable ||
        (budget_enable ? ok_spent : ok_gained) != (budget >= BUDGET_COST) ||
        budget_room != (budget >= ROOM_BUDGET))
      $error("ctrl_head_io: budget %0d, expected %0d, or its flags out of step", budget, budget_direct);
  end
`endif

endmodule
