// Self-checking testbench of the SDRAM channel of one head
`timescale 1ns / 1ps

module tb_sdram #(
  parameter int ROWS         = 6,
  parameter bit BROKEN       = 1'b0,
  parameter int READ_EXTRA   = 1,
  parameter bit READ_FALLING = 1'b1
);

  import itof_pkg::*;

  localparam int LINE_FULL    = 860;   // 6.45 us line packet, lines back to back
  localparam int LINE_NOMINAL = 1543;  // 22.2 ms frame spread over 1920 lines
  localparam int LAG_ROWS     = 2;

  // Board and I/O cell delays in ps, one figure for each path at one corner.
  // Each is a transport delay, so every edge arrives on its own. The corner
  // "lumped" has no board; the SDRAM model then takes access and hold times
  // that include the clock and read data paths, as in the top-level bench,
  // which simulates about twice as fast.
  int      phase_ps = -1, clock_ps = -1, command_ps = -1, enable_ps = -1, data_in_ps = -1;
  int      setup_ps = -1, hold_ps = -1, access_ps = -1, output_hold_ps = -1;
  string   corner = "";
  realtime mem_ext_lag, clock_delay, command_delay, enable_delay, data_in_delay;
  realtime capture_setup, capture_hold;
  bit      delays_given, lumped;

  initial begin
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("clock_ps=%d", clock_ps));
    void'($value$plusargs("command_ps=%d", command_ps));
    void'($value$plusargs("enable_ps=%d", enable_ps));
    void'($value$plusargs("data_in_ps=%d", data_in_ps));
    void'($value$plusargs("setup_ps=%d", setup_ps));
    void'($value$plusargs("hold_ps=%d", hold_ps));
    void'($value$plusargs("access_ps=%d", access_ps));
    void'($value$plusargs("output_hold_ps=%d", output_hold_ps));
    lumped = corner == "lumped";
    if (lumped)
      delays_given = phase_ps >= 0 && access_ps >= 0 && output_hold_ps >= 0;
    else
      delays_given = corner != "" && phase_ps >= 0 && clock_ps >= 0 && command_ps >= 0 && enable_ps >= 0
                     && data_in_ps >= 0 && setup_ps >= 0 && hold_ps >= 0 && data_in_ps > hold_ps
                     && command_ps < 7500 && enable_ps < 7500;
    if (lumped || !delays_given)
      {clock_ps, command_ps, enable_ps, data_in_ps, setup_ps, hold_ps} = '0;
    if (!delays_given)
      phase_ps = 0;
    mem_ext_lag   = (phase_ps % 7500) / 1000.0;
    clock_delay   = clock_ps / 1000.0;
    command_delay = command_ps / 1000.0;
    enable_delay  = enable_ps / 1000.0;
    data_in_delay = data_in_ps / 1000.0;
    capture_setup = setup_ps / 1000.0;
    capture_hold  = hold_ps / 1000.0;
  end

  // Clocks, mem_ext lagging mem by the PLL phase. The SDRAM clock input is
  // mem_ext a clock path later, made here rather than by delaying sd_clk edge
  // by edge, which is slow. A count of edges checks that sd_clk follows mem_ext.
  logic clk = 1'b0, clk_ext = 1'b0, board_clk = 1'b0;
  always #3.75 clk = !clk;
  initial begin
    #0;
    #(mem_ext_lag);
    forever #3.75 clk_ext = !clk_ext;
  end
  initial begin
    #0;
    if (!lumped) begin
      #(mem_ext_lag + clock_delay);
      forever #3.75 board_clk = !board_clk;
    end
  end

  longint clk_ext_edges = 0, sd_clk_edges = 0;
  always @(posedge clk_ext) clk_ext_edges++;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // device under test
  logic        rst_n = 1'b0;
  logic        wr_valid = 1'b0, wr_ready;
  logic [35:0] wr_data = '0;
  head_cfg_t   frame_cfg = HEAD_CFG_RESET;
  logic        frame_cfg_valid = 1'b0;
  logic [15:0] frame_cfg_frame = '0;
  logic        model_clear_req = 1'b0;
  logic        rd_valid, rd_ready = 1'b0;
  logic [35:0] rd_data;
  logic        wb_valid = 1'b0, wb_ready;
  logic [35:0] wb_data = '0;
  wire         sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  wire  [1:0]  sd_ba;
  wire  [11:0] sd_a;
  wire  [31:0] sd_dq;
  wire  [3:0]  sd_dqm;
  logic [15:0] stat_wr_fifo_high;
  logic [31:0] stat_busy_cycles, stat_data_cycles;
  logic [15:0] frames_dropped;
  logic        no_start_event;
  int          frames_no_start = 0;
  always @(posedge clk) if (no_start_event === 1'b1) frames_no_start++;
  logic        close_request = 1'b0;
  logic        flush_loop, flush_loop_q = 1'b0;
  always @(posedge clk) flush_loop_q <= flush_loop;
  logic        engine_active;
  logic [3:0]  banks_open;

  // subframe row held by the writer
  logic        writer_in_row;
  logic [15:0] writer_frame;
  logic [2:0]  writer_sub;
  logic [7:0]  writer_row;
  logic [10:0] writer_remaining;
  logic [1:0]  buffers_in_use;

  logic [31:0] fpga_dq_value, fpga_dq_drive;

  if (!BROKEN) begin : normal
    sdram_head #(.ROWS(ROWS), .READ_EXTRA(READ_EXTRA), .READ_FALLING(READ_FALLING)) dut (
      .clk, .clk_ext, .rst_n,
      .wr_valid, .wr_ready, .wr_data,
      .frame_cfg, .frame_cfg_valid, .frame_cfg_frame, .model_clear_req,
      .close_frame(close_request),
      .flush_request(flush_loop), .flush_done(flush_loop_q), .abandon(1'b0), .abandoning(),
      .write_idle(), .write_stall(), .write_level(), .frame_opened(), .frame_dropped(),
      .frame_no_start(no_start_event), .row_out_of_range(),
      .rd_valid, .rd_ready, .rd_data,
      .wb_valid, .wb_ready, .wb_data,
      .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm,
      .stat_wr_fifo_high, .stat_busy_cycles, .stat_data_cycles
    );

    assign frames_dropped = dut.frames_dropped;
    assign engine_active  = dut.core.engine.current_valid;
    assign banks_open     = dut.core.engine.bank_open;

    assign writer_in_row    = dut.core.subframe_writer.in_row;
    assign writer_frame     = dut.core.subframe_writer.row_frame;
    assign writer_sub       = dut.core.subframe_writer.row_sub;
    assign writer_row       = dut.core.subframe_writer.row_index;
    assign writer_remaining = dut.core.subframe_writer.remaining;
    assign buffers_in_use   = dut.core.frames.in_use;

    for (genvar i = 0; i < 32; i++) begin : tap
      assign fpga_dq_value[i] = dut.io.data[i].out_q;
      assign fpga_dq_drive[i] = !dut.io.data[i].tristate_q;
    end

    // Hold the read FIFO's room flag low while the reader fills it, to show
    // the overflow check catching it. It waits for a word going in, so the
    // burst behind it meets the forced flag.
    initial
      if ($test$plusargs("mutate=overflow")) begin
        wait (frames_out >= 1 && rd_valid && dut.core.read_push_q);
        force dut.core.read_fifo.has_room = 1'b0;
        repeat (2000) @(posedge clk);
        release dut.core.read_fifo.has_room;
      end

  end else begin : broken
    // The head with its write recovery one cycle short, to show the model
    // catching it. A short tRCD would not show, because a read or write never
    // follows its activate by less than four cycles.
    logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_oe;
    logic [1:0]  pin_ba;
    logic [11:0] pin_a;
    logic [3:0]  pin_dqm;
    logic [31:0] pin_dq_out, pin_dq_in;

    sdram_core #(.ROWS(ROWS), .T_WR(1), .READ_EXTRA(READ_EXTRA)) core (
      .clk, .rst_n,
      .wr_valid, .wr_ready, .wr_data,
      .frame_cfg, .frame_cfg_valid, .frame_cfg_frame, .model_clear_req, .close_frame(1'b0),
      .flush_request(flush_loop), .flush_done(flush_loop_q), .abandon(1'b0), .abandoning(),
      .write_idle(), .write_stall(), .write_level(), .frame_opened(), .frame_dropped(),
      .frame_no_start(no_start_event), .row_out_of_range(),
      .rd_valid, .rd_ready, .rd_data,
      .wb_valid, .wb_ready, .wb_data,
      .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm,
      .pin_dq_out, .pin_dq_oe, .pin_dq_in,
      .stat_wr_fifo_high, .stat_busy_cycles, .stat_data_cycles,
      .stat_frames_dropped(frames_dropped)
    );

    assign engine_active = core.engine.current_valid;
    assign banks_open    = core.engine.bank_open;

    assign writer_in_row    = core.subframe_writer.in_row;
    assign writer_frame     = core.subframe_writer.row_frame;
    assign writer_sub       = core.subframe_writer.row_sub;
    assign writer_row       = core.subframe_writer.row_index;
    assign writer_remaining = core.subframe_writer.remaining;
    assign buffers_in_use   = core.frames.in_use;

    sdram_io #(.READ_FALLING(READ_FALLING)) io (
      .clk, .clk_ext, .rst_n,
      .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a, .pin_dqm,
      .pin_dq_out, .pin_dq_oe, .pin_dq_in,
      .sd_clk, .sd_cke, .sd_cs_n, .sd_ras_n, .sd_cas_n, .sd_we_n, .sd_ba, .sd_a, .sd_dq, .sd_dqm
    );

    for (genvar i = 0; i < 32; i++) begin : tap
      assign fpga_dq_value[i] = io.data[i].out_q;
      assign fpga_dq_drive[i] = !io.data[i].tristate_q;
    end
  end

  // ------------------------------------------------------------------
  // board between the FPGA pins and the SDRAM pins

  // The I/O registers take the reset on the clock edge, and the SDRAM sees
  // that edge with the command pins.
  logic reset_at_pins = 1'b1;
  always @(posedge clk) reset_at_pins <= !rst_n;

  wire  [23:0] command_pins = {reset_at_pins, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm};
  logic [23:0] board_command;
  logic        board_reset, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [11:0] board_a;
  logic [3:0]  board_dqm;
  logic [31:0] board_dq_value = '0, board_dq_drive = '0;
  wire  [31:0] board_dq;

  wire         sdram_clk = lumped ? sd_clk : board_clk;
  wire  [31:0] drive_at_sdram = lumped ? fpga_dq_drive : board_dq_drive;

  assign {board_reset, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n, board_ba, board_a,
          board_dqm} = lumped ? command_pins : board_command;

  for (genvar i = 0; i < 32; i++) begin : board_lane
    assign board_dq[i] = !drive_at_sdram[i] ? 1'bz : lumped ? fpga_dq_value[i] : board_dq_value[i];
  end

  // The FPGA pins change only on the rising edge of clk and every one of these
  // delays is shorter than a period, so each path is a copy of the pins taken
  // once a cycle, its delay after the edge. Any change between edges is counted.
  realtime last_clk_edge = 0.0;
  int      changes_off_edge = 0;

  always @(posedge clk) last_clk_edge = $realtime;

  always @(command_pins or fpga_dq_value or fpga_dq_drive)
    if ($realtime != last_clk_edge)
      changes_off_edge++;

  initial begin
    board_command = command_pins;
    #0;
    while (!lumped) begin
      @(posedge clk);
      if (command_delay <= enable_delay) begin
        #(command_delay);
        board_command  = command_pins;
        board_dq_value = fpga_dq_value;
        #(enable_delay - command_delay);
        board_dq_drive = fpga_dq_drive;
      end else begin
        #(enable_delay);
        board_dq_drive = fpga_dq_drive;
        #(command_delay - enable_delay);
        board_command  = command_pins;
        board_dq_value = fpga_dq_value;
      end
    end
  end

  always @(posedge sd_clk) sd_clk_edges++;

  sdram_model memory (
    .clk(sdram_clk), .cke(board_cke), .cs_n(board_cs_n), .ras_n(board_ras_n), .cas_n(board_cas_n),
    .we_n(board_we_n), .ba(board_ba), .a(board_a), .dqm(board_dqm), .dq(board_dq),
    .ctrl_in_reset(board_reset)
  );

  // Read data reach the FPGA pins after the trace and the input buffer. The
  // input cell needs them stable from its setup time before its edge to its
  // hold time after it, so each change turns the pin to a wrong value from
  // the hold time before it arrives to the setup time after.
  logic [31:0] return_value = '0, return_drive = '0;
  logic [31:0] sdram_drive, sdram_drive_seen = '0;

  for (genvar i = 0; i < 32; i++) begin : sdram_lane
    assign sdram_drive[i] = memory.bus_enable[i / 8];
  end

  for (genvar i = 0; i < 32; i++) begin : return_lane
    assign sd_dq[i] = lumped ? (sdram_drive[i] ? memory.bus_data[i] : 1'bz)
                             : (return_drive[i] ? return_value[i] : 1'bz);
  end

  task automatic return_later(logic [31:0] before_drive, logic [31:0] value, logic [31:0] drive);
    #(data_in_delay - capture_hold);
    return_value = ~value;
    return_drive = before_drive | drive;
    #(capture_hold + capture_setup);
    return_value = value;
    return_drive = drive;
  endtask

  initial forever begin
    @(memory.bus_data or sdram_drive);
    if (!lumped) begin
      automatic logic [31:0] drive_before = sdram_drive_seen;
      automatic logic [31:0] value = memory.bus_data;
      automatic logic [31:0] drive = sdram_drive;
      fork return_later(drive_before, value, drive); join_none
    end
    sdram_drive_seen = sdram_drive;
  end

  // The FPGA's write data must reach the SDRAM pins only after the SDRAM has
  // let go of them, and the other way round, as in the interface budget.
  int contention = 0;

  always @(drive_at_sdram or sdram_drive)
    if ((drive_at_sdram & sdram_drive) != 0) begin
      if (contention == 0)
        $display("%t tb_sdram: FAIL DQ driven from both sides at the SDRAM pins", $realtime);
      contention++;
    end

  // ------------------------------------------------------------------
  // bookkeeping

  int failures = 0;
  int checked_words = 0;
  string mutation = "";

  function automatic void fail(string message);
    if (failures < 30)
      $display("%t tb_sdram: FAIL %s", $realtime, message);
    failures++;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    return x ^ (x >> 16);
  endfunction

  function automatic logic [31:0] subframe_word(int frame, int sub, int row, int index);
    return mix({frame[15:0], sub[2:0], row[7:0], 5'd0} ^ (index * 32'h9e3779b9));
  endfunction

  function automatic logic [31:0] model_word(int frame, int row, int index);
    return mix({frame[15:0], 8'hA5, row[7:0]} ^ (index * 32'h85ebca6b) ^ 32'h5bd1e995);
  endfunction

  function automatic head_cfg_t settings_for(int frame);
    head_cfg_t s;
    s.gain_a     = 16'(16'h4000 + frame * 3);
    s.gain_b     = 16'(16'h3F00 + frame * 5);
    s.match_th   = 8'(frame + 6);
    s.amp_min    = 12'(frame * 7 + 32);
    s.blend_gain = 6'(frame + 1);
    s.crt_tol    = 16'(frame * 11 + 8192);
    return s;
  endfunction

  // expected SDRAM contents, written when the head takes the word
  logic [31:0] subframe_shadow [int];
  logic [31:0] model_shadow [int];

  function automatic int subframe_key(int buffer, int sub, int row, int index);
    return ((buffer * 8 + sub) * 256 + row) * 256 + index;
  endfunction

  // rows that must come out flagged invalid, by frame * 256 + row
  bit invalid_rows [int];

  typedef struct {
    int  frame;
    bit  cleared;
  } expected_frame_t;
  expected_frame_t expected_frames [$];

  // ------------------------------------------------------------------
  // subframe source

  typedef struct {
    logic [35:0] data;
    longint      due;
    int          key;       // shadow entry, or -1
    int          settings;  // frame whose settings go out with this word, or -1
  } source_word_t;
  source_word_t source_queue [$];

  longint source_time = 0;
  longint input_stalls = 0;
  longint source_words = 0;
  bit     ports_open = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      ports_open <= 1'b0;
    else if (wr_ready)
      ports_open <= 1'b1;

  // cycle in which the head took the first row start of each frame
  longint first_row_taken [int];

  always @(posedge clk) begin
    if (rst_n && wr_valid && !wr_ready && ports_open)
      input_stalls++;
    if (wr_valid && wr_ready) begin
      if (!rst_n)
        fail("subframe word taken in reset");
      if (wr_data[35:32] == TAG_ROW_START && !first_row_taken.exists(int'(wr_data[31:16])))
        first_row_taken[int'(wr_data[31:16])] = cycle;
      if (source_queue.size() > 0) begin
        if (source_queue[0].key >= 0)
          subframe_shadow[source_queue[0].key] = source_queue[0].data[31:0];
        source_queue.pop_front();
      end
      source_words++;
    end
    frame_cfg_valid <= 1'b0;
    if (source_queue.size() > 0 && source_queue[0].due <= cycle) begin
      if (source_queue[0].settings >= 0) begin
        frame_cfg_valid <= 1'b1;
        frame_cfg_frame <= 16'(source_queue[0].settings);
        frame_cfg       <= settings_for(source_queue[0].settings);
        source_queue[0].settings = -1;
      end
      wr_valid <= 1'b1;
      wr_data  <= source_queue[0].data;
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // Queue one frame and move source_time past its last line. A frame that the
  // head is expected to drop leaves the shadow alone. The loop bounds are
  // variables, because Verilator unrolls constant short loops into every call
  // and the short bench then takes minutes to compile.
  int subframes = 8, frame_rows = ROWS;

  task automatic queue_frame(int frame, int line, int sub_gap, bit dropped,
                             int missing[$], int crc_bad[$], bit cleared);
    longint t;
    bit settings_sent;
    t = source_time;
    settings_sent = 0;
    if (!dropped)
      expected_frames.push_back('{frame: frame, cleared: cleared});
    for (int sub = 0; sub < subframes; sub++) begin
      for (int row = 0; row < frame_rows; row++) begin
        int code;
        bit bad, absent;
        source_word_t w;
        code = sub * 256 + row;
        bad = 0;
        absent = 0;
        foreach (crc_bad[i])
          if (crc_bad[i] == code)
            bad = 1;
        foreach (missing[i])
          if (missing[i] == code)
            absent = 1;
        if ((absent || bad) && !dropped)
          invalid_rows[frame * 256 + row] = 1;
        if (!absent) begin
          w.data     = {TAG_ROW_START, 16'(frame), 3'(sub), 8'(row), 5'd0};
          w.due      = t;
          w.key      = -1;
          w.settings = settings_sent ? -1 : frame;
          settings_sent = 1;
          source_queue.push_back(w);
          for (int i = 0; i < 240; i++) begin
            w.data     = {TAG_DATA, subframe_word(frame, sub, row, i)};
            w.due      = t + longint'((i + 1) * (line - 20) / 242);
            w.key      = dropped ? -1 : subframe_key(frame % 2, sub, row, i);
            w.settings = -1;
            source_queue.push_back(w);
          end
          w.data     = {TAG_ROW_END, 31'd0, bad};
          w.due      = t + line - 20;
          w.key      = -1;
          w.settings = -1;
          source_queue.push_back(w);
        end
        t += line;
      end
      t += sub_gap;
    end
    source_time = t;
  endtask

  // Position in the source queue of a row start, or -1.
  function automatic int find_row(int frame, int sub, int row);
    for (int i = 0; i < source_queue.size(); i++)
      if (source_queue[i].data == {TAG_ROW_START, 16'(frame), 3'(sub), 8'(row), 5'd0})
        return i;
    return -1;
  endfunction

  // The words of a row that a close cuts are written while the reader may
  // already read them, so they are left out of the data check, as are the
  // words that the buffer held before.
  task automatic forget_row(int frame, int sub, int row);
    int start;
    start = find_row(frame, sub, row);
    if (start < 0) begin
      fail($sformatf("row (%0d, %0d, %0d) not in the source queue", frame, sub, row));
      return;
    end
    for (int i = 1; i <= 241; i++)
      source_queue[start + i].key = -1;
    for (int i = 0; i < 240; i++)
      subframe_shadow.delete(subframe_key(frame % 2, sub, row, i));
  endtask

  // The head stops after a number of words of a row: for a while, or for good
  // when cycles is negative.
  task automatic stall_source(int frame, int sub, int row, int words, longint cycles);
    int start;
    start = find_row(frame, sub, row);
    if (start < 0) begin
      fail($sformatf("row (%0d, %0d, %0d) not in the source queue", frame, sub, row));
      return;
    end
    if (cycles < 0) begin
      while (source_queue.size() > start + 1 + words)
        void'(source_queue.pop_back());
    end else begin
      for (int i = start + 1 + words; i < source_queue.size(); i++)
        source_queue[i].due += cycles;
      source_time += cycles;
    end
  endtask

  // ------------------------------------------------------------------
  // pipeline stand-in: reads the stream, checks it and writes back models

  typedef enum {SINK_FAST, SINK_NOMINAL, SINK_STOPPED, SINK_JITTER} sink_mode_t;
  sink_mode_t sink_mode = SINK_FAST;
  sink_mode_t wb_mode = SINK_FAST;
  bit         wb_hold = 1'b0;
  real        sink_credit = 0.0, wb_credit = 0.0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  typedef struct {
    logic [35:0] data;
    int          key;
  } wb_word_t;
  wb_word_t wb_queue [$];
  int       wb_pending_rows [$];   // frame * 256 + row

  // stream parser state
  typedef enum {EXPECT_FRAME, EXPECT_SETTINGS, EXPECT_ROW, IN_ROW, EXPECT_ROW_END} parse_t;
  parse_t parse = EXPECT_FRAME;
  int     parse_frame, parse_row, parse_word, parse_settings;
  bit     parse_invalid;
  int     frames_out = 0, rows_out = 0, invalid_out = 0;
  longint first_frame_start = -1;
  int     last_frame_done = -1;
  longint frame_done_cycle [int];

  function automatic void queue_write_back(int frame, int row);
    wb_word_t w;
    w.data = {TAG_ROW_START, 16'(frame), 3'd7, 8'(row), 5'd0};
    w.key  = -1;
    wb_queue.push_back(w);
    for (int i = 0; i < 1280; i++) begin
      w.data = {TAG_DATA, model_word(frame, row, i)};
      w.key  = row * 2048 + i;
      wb_queue.push_back(w);
    end
    w.data = {TAG_ROW_END, 32'd0};
    w.key  = -1;
    wb_queue.push_back(w);
  endfunction

  function automatic void release_write_backs(int up_to_frame, int up_to_row, bit all_rows);
    while (wb_pending_rows.size() > 0) begin
      int code;
      code = wb_pending_rows[0];
      if (!all_rows && !(code / 256 == up_to_frame && code % 256 + LAG_ROWS <= up_to_row))
        break;
      queue_write_back(code / 256, code % 256);
      void'(wb_pending_rows.pop_front());
    end
  endfunction

  function automatic void check_word(logic [35:0] word);
    logic [31:0] expected;
    bit known;
    int chunk, offset, key;
    case (parse)
      EXPECT_FRAME: begin
        if (word[35:32] != TAG_FRAME_START) begin
          fail($sformatf("expected frame start, got %h", word));
          return;
        end
        if (expected_frames.size() == 0) begin
          fail($sformatf("frame %0d not expected", word[31:16]));
          parse_frame = int'(word[31:16]);
        end else begin
          expected_frame_t e;
          e = expected_frames.pop_front();
          parse_frame = e.frame;
          if (word[31:16] != 16'(e.frame))
            fail($sformatf("frame %0d out, %0d expected", word[31:16], e.frame));
          if (word[0] != e.cleared)
            fail($sformatf("frame %0d model cleared %0d, %0d expected", e.frame, word[0], e.cleared));
        end
        if (first_frame_start < 0)
          first_frame_start = cycle;
        parse_settings = 0;
        parse = EXPECT_SETTINGS;
      end

      EXPECT_SETTINGS: begin
        logic [95:0] settings;
        settings = 96'(settings_for(parse_frame));
        if (mutation == "settings" && parse_frame == 2)
          settings[0] = !settings[0];
        if (word[35:32] != TAG_CONFIG)
          fail($sformatf("frame %0d settings word %0d has tag %h", parse_frame, parse_settings, word[35:32]));
        else if (word[31:0] != settings[32 * parse_settings +: 32])
          fail($sformatf("frame %0d settings word %0d is %h, %h expected", parse_frame, parse_settings,
                         word[31:0], settings[32 * parse_settings +: 32]));
        parse_settings++;
        if (parse_settings == 3) begin
          parse_row = 0;
          parse = EXPECT_ROW;
        end
      end

      EXPECT_ROW: begin
        if (word[35:32] == TAG_FRAME_END && parse_row == ROWS) begin
          if (word[31:16] != 16'(parse_frame))
            fail($sformatf("frame end of %0d in frame %0d", word[31:16], parse_frame));
          frames_out++;
          last_frame_done = parse_frame;
          frame_done_cycle[parse_frame] = cycle;
          release_write_backs(0, 0, 1);
          parse = EXPECT_FRAME;
          return;
        end
        if (word[35:32] != TAG_ROW_START) begin
          fail($sformatf("frame %0d row %0d: expected row start, got %h", parse_frame, parse_row, word));
          return;
        end
        parse_invalid = invalid_rows.exists(parse_frame * 256 + parse_row);
        if (mutation == "flag" && parse_frame == 1 && parse_row == 0)
          parse_invalid = !parse_invalid;
        if (word[31:16] != 16'(parse_frame) || word[15:13] != 3'd7 || word[12:5] != 8'(parse_row)
            || word[4:1] != 0)
          fail($sformatf("row start %h, frame %0d row %0d expected", word, parse_frame, parse_row));
        if (word[0] != parse_invalid)
          fail($sformatf("frame %0d row %0d invalid %0d, %0d expected", parse_frame, parse_row, word[0],
                         parse_invalid));
        if (word[0])
          invalid_out++;
        wb_pending_rows.push_back(parse_frame * 256 + parse_row);
        release_write_backs(parse_frame, parse_row, 0);
        parse_word = 0;
        parse = IN_ROW;
      end

      IN_ROW: begin
        if (word[35:32] != TAG_DATA) begin
          fail($sformatf("frame %0d row %0d word %0d has tag %h", parse_frame, parse_row, parse_word,
                         word[35:32]));
          parse = word[35:32] == TAG_ROW_END ? EXPECT_ROW : IN_ROW;
          return;
        end
        chunk  = parse_word / 640;
        offset = parse_word % 640;
        if (offset < 384) begin
          key = subframe_key(parse_frame % 2, offset / 48, parse_row, chunk * 48 + offset % 48);
          known = subframe_shadow.exists(key);
          expected = known ? subframe_shadow[key] : 32'h0;
        end else begin
          key = parse_row * 2048 + chunk * 256 + offset - 384;
          known = model_shadow.exists(key);
          expected = known ? model_shadow[key] : 32'h0;
        end
        if (known) begin
          checked_words++;
          if (word[31:0] != expected)
            fail($sformatf("frame %0d row %0d word %0d is %h, %h expected", parse_frame, parse_row,
                           parse_word, word[31:0], expected));
        end
        parse_word++;
        if (parse_word == 3200)
          parse = EXPECT_ROW_END;
      end

      default: begin
        if (word[35:32] != TAG_ROW_END || word[31:0] != {31'd0, parse_invalid})
          fail($sformatf("frame %0d row %0d: row end %h", parse_frame, parse_row, word));
        rows_out++;
        parse_row++;
        parse = EXPECT_ROW;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      if (!rst_n)
        fail("read word given in reset");
      check_word(rd_data);
    end

    // read side pace
    case (sink_mode)
      SINK_FAST:    rd_ready <= 1'b1;
      SINK_STOPPED: rd_ready <= 1'b0;
      SINK_JITTER:  rd_ready <= next_random() % 4 != 0;
      default: begin
        // ten words a pixel, one pixel every 20 clocks at 90 MHz
        if (!(rd_valid && rd_ready) && sink_credit < 4.0)
          sink_credit += 0.3375;
        else if (rd_valid && rd_ready)
          sink_credit += 0.3375 - 1.0;
        rd_ready <= sink_credit >= 1.0;
      end
    endcase

    // write-back
    if (wb_valid && wb_ready) begin
      if (!rst_n)
        fail("write-back word taken in reset");
      if (wb_queue[0].key >= 0)
        model_shadow[wb_queue[0].key] = wb_queue[0].data[31:0];
      void'(wb_queue.pop_front());
      wb_credit -= 1.0;
    end
    if (wb_mode == SINK_NOMINAL) begin
      if (wb_credit < 4.0)
        wb_credit += 0.135;
    end else begin
      wb_credit = 1.0;
    end
    if (wb_queue.size() > 0 && wb_credit >= 1.0 && !wb_hold) begin
      wb_valid <= 1'b1;
      wb_data  <= wb_queue[0].data;
    end else begin
      wb_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // pins and ports in reset

  // The engine closes its banks before it takes the reset, which the I/O registers
  // then take on the next edge. That takes at most CLOSE_EDGES edges of the reset.
  localparam int CLOSE_EDGES = 24;

  int reset_edges = 0, close_edges = -1, longest_close = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      if (close_edges < 0 && sd_cs_n === 1'b1) begin
        close_edges = reset_edges;
        if (close_edges > longest_close)
          longest_close = close_edges;
      end
      if (reset_edges > CLOSE_EDGES && (sd_cs_n !== 1'b1 || sd_cke !== 1'b1))
        fail($sformatf("command pins cs_n %b cke %b in reset", sd_cs_n, sd_cke));
      if (wr_ready || wb_ready || rd_valid)
        fail("a port is ready in reset");
    end else begin
      reset_edges = 0;
      close_edges = -1;
    end
  end

  // read FIFO never overflows
  if (!BROKEN) begin : overflow
    always @(posedge clk)
      if (normal.dut.core.read_push_q && !normal.dut.core.read_fifo.in_ready)
        fail("read FIFO overflow");
  end

  // ------------------------------------------------------------------
  // scenarios

  task automatic wait_cycles(longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint t);
    while (cycle < t) @(posedge clk);
  endtask

  // let the last write-backs reach the memory
  task automatic drain();
    longint start, quiet;
    logic [31:0] busy_seen;
    start = cycle;
    quiet = 0;
    busy_seen = stat_busy_cycles;
    while (quiet < 64 && cycle - start < 200000) begin
      @(posedge clk);
      quiet = wb_queue.size() == 0 && stat_busy_cycles == busy_seen ? quiet + 1 : 0;
      busy_seen = stat_busy_cycles;
    end
  endtask

  task automatic wait_frames_out(int count, longint limit);
    longint start;
    start = cycle;
    while (frames_out < count && cycle - start < limit) @(posedge clk);
    if (frames_out < count)
      fail($sformatf("%0d frames out after %0d cycles, %0d expected", frames_out, limit, count));
  endtask

  // The pipeline side is cleared with the mem domain, and the memory
  // contents are no longer known.
  task automatic assert_reset(int length);
    rst_n = 1'b0;
    source_queue.delete();
    wb_queue.delete();
    wb_pending_rows.delete();
    expected_frames.delete();
    subframe_shadow.delete();
    model_shadow.delete();
    parse = EXPECT_FRAME;
    repeat (length) @(posedge clk);
  endtask

  task automatic release_reset();
    #1 rst_n = 1'b1;
    model_clear_req = 1'b1;
    @(posedge clk);
    model_clear_req = 1'b0;
  endtask

  task automatic report_window(string name, longint cycles, longint busy, longint data);
    $display("EFFICIENCY %s cycles %0d busy %0d data %0d efficiency %0.2f utilisation %0.2f",
             name, cycles, busy, data, 100.0 * data / (busy > 0 ? busy : 1), 100.0 * data / cycles);
  endtask

  longint window_start, busy_start, data_start;

  task automatic open_window();
    window_start = cycle;
    busy_start   = stat_busy_cycles;
    data_start   = stat_data_cycles;
  endtask

  task automatic close_window(string name);
    report_window(name, cycle - window_start, longint'(stat_busy_cycles) - busy_start,
                  longint'(stat_data_cycles) - data_start);
  endtask

  int none[$];

  task automatic scenario_functional();
    int missing[$], crc_bad[$];
    longint t;

    // back-to-back lines, fast pipeline, bad rows of every kind
    sink_mode = SINK_FAST;
    wb_mode   = SINK_FAST;
    source_time = cycle + 100;
    queue_frame(0, LINE_FULL, 0, 0, none, none, 1);
    missing = '{3 * 256 + 2};
    queue_frame(1, LINE_FULL, 0, 0, missing, none, 0);
    crc_bad = '{5 * 256 + 4};
    queue_frame(2, LINE_FULL, 0, 0, none, crc_bad, 0);
    missing = '{0 * 256 + 0, 7 * 256 + 1};
    queue_frame(3, LINE_FULL, 0, 0, missing, none, 0);
    open_window();
    wait_frames_out(4, 4 * 8 * ROWS * LINE_FULL + 400000);
    close_window("functional_full_rate");
    $display("INPUT_STALLS %0d", input_stalls);

    // nominal spacing with gaps between subframes, jittery pipeline
    sink_mode = SINK_JITTER;
    source_time = cycle + 100;
    for (int f = 4; f < 8; f++)
      queue_frame(f, LINE_NOMINAL, 20000, 0, none, none, 0);
    wait_frames_out(8, 4 * (8 * ROWS * LINE_NOMINAL + 8 * 20000) + 400000);

    // a stopped pipeline holds both buffers, so frames 10 and 11 are dropped
    sink_mode = SINK_STOPPED;
    source_time = cycle + 100;
    queue_frame(8, LINE_FULL, 0, 0, none, none, 0);
    queue_frame(9, LINE_FULL, 0, 0, none, none, 0);
    queue_frame(10, LINE_FULL, 0, mutation != "order", none, none, 0);
    queue_frame(11, LINE_FULL, 0, 1, none, none, 0);
    wait_until(source_time + 2000);
    sink_mode = SINK_FAST;
    wait_frames_out(10, 400000);
    // frame 12 lacks its last row of subframe 7 and is closed by frame 13
    source_time = cycle + 100;
    missing = '{7 * 256 + ROWS - 1};
    queue_frame(12, LINE_FULL, 0, 0, missing, none, 0);
    queue_frame(13, LINE_FULL, 0, 0, none, none, 0);
    wait_frames_out(12, 2 * 8 * ROWS * LINE_FULL + 400000);
    $display("FRAMES_DROPPED %0d", frames_dropped);
    if (frames_dropped != 2)
      fail($sformatf("%0d frames dropped, 2 expected", frames_dropped));

    // the last row of subframe 7 never comes, so the frame waits for the close input
    source_time = cycle + 100;
    missing = '{7 * 256 + ROWS - 1};
    queue_frame(14, LINE_FULL, 0, 0, missing, none, 0);
    wait_until(source_time + 20000);
    if (frames_out != 12)
      fail("frame 14 finished without being closed");
    @(posedge clk);
    close_request <= 1'b1;
    @(posedge clk);
    close_request <= 1'b0;
    wait_frames_out(13, 100000);

    // reset in the middle of traffic: frame 15 is read while 16 comes in
    sink_mode = SINK_NOMINAL;
    source_time = cycle + 100;
    queue_frame(15, LINE_FULL, 0, 0, none, none, 0);
    queue_frame(16, LINE_FULL, 0, 0, none, none, 0);
    wait_until(source_time - 4 * ROWS * LINE_FULL);
    t = cycle;
    while (!(wr_valid && engine_active && rd_valid) && cycle - t < 200000) @(posedge clk);
    #2.1;
    assert_reset(40);

    // Every port is offered a word from the first cycle after reset. The
    // write-back row is out of range, so it is taken and dropped.
    sink_mode = SINK_FAST;
    source_time = cycle;
    queue_frame(17, LINE_FULL, 0, 0, none, none, 1);
    queue_frame(18, LINE_FULL, 0, 0, none, none, 0);
    queue_write_back(17, ROWS);
    for (int i = 0; i < wb_queue.size(); i++)
      wb_queue[i].key = -1;
    release_reset();
    wait_frames_out(frames_out + 2, 2 * 8 * ROWS * LINE_FULL + 400000);
  endtask

  // Lines come back to back. At the nominal pipeline rate frames start every
  // 22.2 ms, so frame 1 arrives while frame 0 is still processed. A fast
  // pipeline clears a frame sooner, so there the frames follow each other
  // without a gap to keep both sides busy.
  task automatic scenario_efficiency(bit saturated);
    longint frame_start [3];
    longint period;
    period = saturated ? 8 * ROWS * LINE_FULL : 2960000;
    sink_mode = saturated ? SINK_FAST : SINK_NOMINAL;
    wb_mode   = saturated ? SINK_FAST : SINK_NOMINAL;
    for (int f = 0; f < 3; f++) begin
      frame_start[f] = cycle + 100 + f * period;
      source_time = frame_start[f];
      queue_frame(f, LINE_FULL, 0, 0, none, none, f == 0);
    end

    wait_until(frame_start[1]);
    open_window();
    while (frames_out < 1 && cycle < frame_start[1] + period) @(posedge clk);
    close_window(saturated ? "saturated" : "nominal");
    wait_frames_out(3, 3 * period);
    $display("INPUT_STALLS %0d", input_stalls);
    for (int f = 0; f < 3; f++)
      if (frame_done_cycle.exists(f))
        $display("LATENCY frame %0d last row out %0.3f ms after its last subframe", f,
                 (frame_done_cycle[f] - frame_start[f] - 8 * ROWS * LINE_FULL) * 7.5e-6);
  endtask

  // ------------------------------------------------------------------
  // frames closed early

  // A closed frame leaves at the pace at which its rows are read, at most
  // 8600 cycles a row with a fast pipeline and lines back to back (derived
  // in the SDRAM README).
  localparam int ROW_READ_CYCLES = 8600;
  localparam int CLOSE_CYCLES    = 4000;
  localparam longint WAIT_LIMIT  = 2 * 8 * ROWS * LINE_FULL + 400000;

  task automatic next_source_time();
    if (source_time < cycle + 100)
      source_time = cycle + 100;
  endtask

  task automatic pulse_close();
    @(posedge clk);
    close_request <= 1'b1;
    @(posedge clk);
    close_request <= 1'b0;
  endtask

  task automatic wait_first_row(int frame);
    longint start;
    start = cycle;
    while (!first_row_taken.exists(frame) && cycle - start < WAIT_LIMIT) @(posedge clk);
    if (!first_row_taken.exists(frame))
      fail($sformatf("no row of frame %0d taken", frame));
  endtask

  // the writer holds a row and has written at least some words of it
  task automatic wait_writer(int frame, int sub, int row, int words);
    longint start;
    start = cycle;
    while (!(writer_in_row && writer_frame == 16'(frame) && writer_sub == 3'(sub) && writer_row == 8'(row)
             && writer_remaining <= 11'(240 - words)) && cycle - start < WAIT_LIMIT)
      @(posedge clk);
    if (cycle - start >= WAIT_LIMIT)
      fail($sformatf("writer never wrote %0d words of row (%0d, %0d, %0d)", words, frame, sub, row));
  endtask

  task automatic wait_buffers_free();
    longint start;
    start = cycle;
    while (buffers_in_use != 0 && cycle - start < WAIT_LIMIT) @(posedge clk);
    if (buffers_in_use != 0)
      fail($sformatf("buffers %b still in use", buffers_in_use));
  endtask

  // The frame end must leave within the time to read the given rows.
  task automatic check_close_delay(int frame, longint start, int rows);
    longint bound, delay;
    bound = longint'(rows) * ROW_READ_CYCLES + CLOSE_CYCLES;
    while (!frame_done_cycle.exists(frame) && cycle - start <= bound) @(posedge clk);
    delay = frame_done_cycle.exists(frame) ? frame_done_cycle[frame] - start : -1;
    $display("CLOSE_DELAY frame %0d rows %0d cycles %0d bound %0d", frame, rows, delay, bound);
    if (delay < 0)
      fail($sformatf("frame %0d not out %0d cycles after it was closed", frame, bound));
  endtask

  // Frame 0 loses its last two rows of subframe 7 and frame 1 all of its
  // subframe 0, so frame 1 never opens. Its first row closes frame 0.
  task automatic scenario_lost_start();
    int missing[$];
    sink_mode = SINK_FAST;
    source_time = cycle + 100;
    missing = '{7 * 256 + ROWS - 2, 7 * 256 + ROWS - 1};
    queue_frame(0, LINE_FULL, 0, 0, missing, none, 1);
    missing.delete();
    for (int row = 0; row < frame_rows; row++)
      missing.push_back(row);
    queue_frame(1, LINE_FULL, 0, 1, missing, none, 0);
    wait_first_row(1);
    check_close_delay(0, first_row_taken[1], ROWS);

    wait_buffers_free();
    next_source_time();
    queue_frame(2, LINE_FULL, 0, 0, none, none, 0);
    queue_frame(3, LINE_FULL, 0, 0, none, none, 0);
    wait_frames_out(3, source_time - cycle + WAIT_LIMIT);
    $display("FRAMES_DROPPED %0d", frames_dropped);
    if (frames_no_start != 1)
      fail($sformatf("%0d frames without a start counted, 1 expected", frames_no_start));
  endtask

  // A stopped pipeline keeps frame 0 in buffer 0, so frame 2 is dropped. Its
  // first row still closes frame 1, which lacks its last row.
  task automatic scenario_held_buffer();
    int missing[$];
    sink_mode = SINK_STOPPED;
    source_time = cycle + 100;
    queue_frame(0, LINE_FULL, 0, 0, none, none, 1);
    missing = '{7 * 256 + ROWS - 1};
    queue_frame(1, LINE_FULL, 0, 0, missing, none, 0);
    queue_frame(2, LINE_FULL, 0, 1, none, none, 0);
    wait_first_row(2);
    sink_mode = SINK_FAST;
    check_close_delay(1, first_row_taken[2], 2 * ROWS);

    wait_buffers_free();
    next_source_time();
    queue_frame(3, LINE_FULL, 0, 0, none, none, 0);
    queue_frame(4, LINE_FULL, 0, 0, none, none, 0);
    wait_frames_out(4, source_time - cycle + WAIT_LIMIT);
    $display("FRAMES_DROPPED %0d", frames_dropped);
    if (frames_dropped != 1)
      fail($sformatf("%0d frames dropped, 1 expected", frames_dropped));
  endtask

  // close_frame while the writer holds row (7, ROWS / 2) of frame 0, whose
  // later rows of subframe 7 never come. The row goes on at once (stall 0),
  // after a stall (stall > 0) or, for a lost head, only after frame 0 has
  // been checked (stall < 0), ended by a failed row end as the calibration
  // unit does. The row is dropped, so rows ROWS / 2 and later are invalid.
  // Frame 2 lacks the same row, so a mask bit left by its mark would show
  // there as a valid row.
  task automatic scenario_close_in_row(longint stall);
    int missing[$];
    int cut;
    longint closed_at;
    cut = ROWS / 2;
    sink_mode = SINK_FAST;
    source_time = cycle + 100;
    for (int row = cut + 1; row < frame_rows; row++)
      missing.push_back(7 * 256 + row);
    queue_frame(0, LINE_FULL, 0, 0, missing, none, 1);
    invalid_rows[cut] = 1;
    forget_row(0, 7, cut);
    if (stall != 0)
      stall_source(0, 7, cut, 100, stall);
    wait_writer(0, 7, cut, 64);
    pulse_close();
    closed_at = cycle;
    check_close_delay(0, closed_at, ROWS);
    wait_buffers_free();

    if (stall < 0) begin
      source_word_t w;
      next_source_time();
      w.due      = source_time;
      w.key      = -1;
      w.settings = -1;
      w.data     = {TAG_DATA, 32'd0};
      for (int i = 100; i < 240; i++)
        source_queue.push_back(w);
      w.data = {TAG_ROW_END, 31'd0, 1'b1};
      source_queue.push_back(w);
      source_time += LINE_FULL;
    end
    next_source_time();
    queue_frame(1, LINE_FULL, 0, 0, none, none, 0);
    missing = '{7 * 256 + cut};
    queue_frame(2, LINE_FULL, 0, 0, missing, none, 0);
    wait_frames_out(3, source_time - cycle + WAIT_LIMIT);
  endtask

  // ------------------------------------------------------------------
  // mem reset alone

  // Three resets of the mem domain in mid-traffic, each with rows open: one shorter
  // than the close, one of 40 clocks and one longer than tRAS max. Every reset must
  // be followed by a whole power-up sequence, and the two frames sent after each
  // must come out.
  int resets_done = 0;

  task automatic scenario_mem_reset();
    longint lengths [3] = '{3, 40, 14000};
    longint t;
    sink_mode = SINK_NOMINAL;
    wb_mode   = SINK_NOMINAL;
    for (int i = 0; i < 3; i++) begin
      source_time = cycle + 100;
      queue_frame(2 * i, LINE_FULL, 0, 0, none, none, 1);
      queue_frame(2 * i + 1, LINE_FULL, 0, 0, none, none, 0);
      wait_until(source_time - 4 * ROWS * LINE_FULL);
      t = cycle;
      while (!(wr_valid && engine_active && banks_open != 0) && cycle - t < 200000) @(posedge clk);
      if (banks_open == 0)
        fail("no row open at the reset");
      #2.1;
      $display("MEM_RESET %0d cycles with banks %b open", lengths[i], banks_open);
      assert_reset(lengths[i]);
      resets_done++;
      source_time = cycle;
      release_reset();
    end
    source_time = cycle;
    queue_frame(6, LINE_FULL, 0, 0, none, none, 1);
    queue_frame(7, LINE_FULL, 0, 0, none, none, 0);
    wait_frames_out(frames_out + 2, 2 * 8 * ROWS * LINE_FULL + 400000);
  endtask

  // ------------------------------------------------------------------
  // refresh on the worst bank conflict

  // Lines come back to back while the pipeline reads. Each refresh is made due at the
  // moment a subframe write waits behind a read of another row of its own bank with
  // a second transfer queued, so the write waits for the read, the queued transfer,
  // the refresh, the turnaround and a row change. The refresh is moved at most 500
  // clocks earlier than its own time, so refreshes stay about as frequent.
  int refreshes_moved = 0;
  bit conflict_aim = 1'b0;

  if (!BROKEN) begin : conflict
    always @(posedge clk)
      if (conflict_aim && rst_n && normal.dut.core.engine.ready && normal.dut.core.engine.refresh_timer < 12'd500
          && !normal.dut.core.engine.refresh_due && normal.dut.core.subframe_req
          && normal.dut.core.engine.current_valid && !normal.dut.core.engine.current.write
          && normal.dut.core.engine.upcoming_valid
          && normal.dut.core.engine.current.bank == normal.dut.core.subframe_bank
          && normal.dut.core.engine.current.row != normal.dut.core.subframe_row) begin
        force normal.dut.core.engine.refresh_timer = 12'd0;
        force normal.dut.core.engine.refresh_tick = 1'b1;
        #1 release normal.dut.core.engine.refresh_timer;
        release normal.dut.core.engine.refresh_tick;
        refreshes_moved++;
      end
  end

  task automatic scenario_refresh_conflict();
    longint frame_start [3];
    longint period;
    period = 8 * ROWS * LINE_FULL;
    sink_mode = SINK_FAST;
    wb_mode   = SINK_FAST;
    for (int f = 0; f < 3; f++) begin
      frame_start[f] = cycle + 100 + f * period;
      source_time = frame_start[f];
      queue_frame(f, LINE_FULL, 0, 0, none, none, f == 0);
    end
    conflict_aim = 1'b1;
    wait_until(frame_start[1]);
    open_window();
    while (frames_out < 2 && cycle < frame_start[2] + period) @(posedge clk);
    close_window("refresh_conflict");
    wait_frames_out(3, 3 * period);
    conflict_aim = 1'b0;
    $display("INPUT_STALLS %0d", input_stalls);
    $display("REFRESH_MOVED %0d", refreshes_moved);
  endtask

  // ------------------------------------------------------------------
  // write-back limit of a frame that starts a new model

  // Such a frame asks for the downstream clear once every row read before it has been
  // written back, or after 0.98 ms. Here the pipeline keeps the write-back of frame 1 for
  // good, as one that hangs would, and frame 2 is marked to start a new model. Both are
  // written while the pipeline waits, so the reader reaches frame 2 as soon as frame 1
  // has left, and the clear must come 0.98 ms after frame 1's frame end. The clear
  // drops the write-back held, as the pipeline's flush does.
  longint flush_rises [$];
  logic   flush_before = 1'b0;

  always @(posedge clk) begin
    if (flush_loop && !flush_before) begin
      flush_rises.push_back(cycle);
      if (wb_hold) begin
        wb_queue.delete();
        wb_pending_rows.delete();
        wb_hold = 1'b0;
      end
    end
    flush_before <= flush_loop;
  end

  task automatic scenario_write_back_limit();
    longint start;
    int     flushes;
    sink_mode = SINK_FAST;
    wb_mode   = SINK_FAST;
    source_time = cycle + 100;
    queue_frame(0, LINE_FULL, 0, 0, none, none, 1);
    wait_frames_out(1, WAIT_LIMIT);
    drain();

    wb_hold   = 1'b1;
    sink_mode = SINK_STOPPED;
    next_source_time();
    queue_frame(1, LINE_FULL, 0, 0, none, none, 0);
    wait_writer(1, 0, 1, 1);
    @(negedge clk) model_clear_req = 1'b1;
    @(negedge clk) model_clear_req = 1'b0;
    queue_frame(2, LINE_FULL, 0, 0, none, none, 1);
    start = cycle;
    while (source_queue.size() != 0 && cycle - start < WAIT_LIMIT) @(posedge clk);
    wait_cycles(2000);

    flushes   = flush_rises.size();
    sink_mode = SINK_FAST;
    wait_frames_out(2, WAIT_LIMIT);
    start = cycle;
    while (flush_rises.size() == flushes && cycle - start < 400000) @(posedge clk);
    if (flush_rises.size() == flushes)
      fail("no downstream clear for frame 2");
    else
      $display("WRITE_BACK_WAIT cycles %0d", flush_rises[flushes] - frame_done_cycle[1]);
    wait_frames_out(3, WAIT_LIMIT);
    next_source_time();
    queue_frame(3, LINE_FULL, 0, 0, none, none, 0);
    wait_frames_out(4, WAIT_LIMIT);
  endtask

  task automatic scenario_one_frame();
    source_time = cycle + 100;
    queue_frame(0, LINE_FULL, 0, 0, none, none, 1);
    wait_frames_out(1, 8 * ROWS * LINE_FULL + 200000);
  endtask

  // address map, read straight from the memory model
  task automatic check_address_map();
    int checked;
    checked = 0;
    foreach (subframe_shadow[key]) begin
      int buffer, sub, row, index;
      logic [31:0] actual;
      index  = key % 256;
      row    = (key / 256) % 256;
      sub    = (key / 65536) % 8;
      buffer = key / 524288;
      actual = memory.peek(2'(sub % 4), 12'(256 * (2 * buffer + sub / 4) + row), 9'(index));
      if (actual !== subframe_shadow[key] && checked < 1000000)
        fail($sformatf("buffer %0d subframe %0d row %0d word %0d in SDRAM is %h, %h expected", buffer,
                       sub, row, index, actual, subframe_shadow[key]));
      checked++;
    end
    foreach (model_shadow[key]) begin
      int row, index, pixel;
      logic [31:0] actual;
      row   = key / 2048;
      index = key % 2048;
      pixel = index / 4;
      actual = memory.peek(2'(pixel / 80), 12'(1024 + row), 9'(4 * (pixel % 80) + index % 4));
      if (actual !== model_shadow[key])
        fail($sformatf("model row %0d word %0d in SDRAM is %h, %h expected", row, index, actual,
                       model_shadow[key]));
      checked++;
    end
    $display("ADDRESS_MAP words %0d", checked);
  endtask

  task automatic finish();
    drain();
    if (sd_clk_edges < clk_ext_edges - 1 || sd_clk_edges > clk_ext_edges)
      fail($sformatf("sd_clk rose %0d times, mem_ext %0d times", sd_clk_edges, clk_ext_edges));
    if (changes_off_edge != 0)
      fail($sformatf("FPGA pins changed %0d times between clock edges", changes_off_edge));
    if (contention != 0)
      fail($sformatf("DQ driven from both sides %0d times at the SDRAM pins", contention));
    if (mutation == "map")
      memory.poke(2'd1, 12'd512 + 12'd2, 9'd5, 32'h0BAD_0BAD);
    check_address_map();
    if (expected_frames.size() != 0)
      fail($sformatf("%0d expected frames never came out", expected_frames.size()));
    if (mutation != "pins" && memory.errors != 0)
      fail($sformatf("%0d SDRAM model errors", memory.errors));
    memory.report();
    $display("RESETS %0d longest close %0d edges", resets_done, longest_close);
    $display("FRAMES_OUT %0d ROWS_OUT %0d INVALID_ROWS %0d WORDS_CHECKED %0d", frames_out, rows_out,
             invalid_out, checked_words);
    $display("WR_FIFO_HIGH %0d", stat_wr_fifo_high);
    $display("FRAMES_NO_START %0d", frames_no_start);
    $display("CYCLES %0d", cycle);
    $display("RESULT %s failures %0d", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  endtask

  initial begin
    string scenario;
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "functional";
    void'($value$plusargs("mutate=%s", mutation));
    $display("tb_sdram: scenario %s, %0d rows, mutation '%s'", scenario, ROWS, mutation);
    $display("CAPTURE read_extra %0d falling %0d phase_ps %0d", READ_EXTRA, READ_FALLING, phase_ps);
    $display("BOARD corner %s clock_ps %0d command_ps %0d enable_ps %0d data_in_ps %0d setup_ps %0d hold_ps %0d",
             corner == "" ? "none" : corner, clock_ps, command_ps, enable_ps, data_in_ps, setup_ps, hold_ps);
    if (lumped)
      $display("OUTPUT_TIMING access_ps %0d output_hold_ps %0d", access_ps, output_hold_ps);
    if (!delays_given)
      fail("board delays missing, the run needs +corner and every +..._ps figure");

    if (lumped)
      memory.set_output_timing(access_ps / 1000.0, output_hold_ps / 1000.0);
    repeat (10) @(posedge clk);
    release_reset();
    while (!ports_open) @(posedge clk);
    $display("tb_sdram: ports open at cycle %0d", cycle);

    if (mutation == "pins")
      fork
        begin
          @(negedge rst_n);
          @(posedge clk);
          @(posedge clk);
          force sd_cs_n = 1'b0;
          force sd_ras_n = 1'b0;
          @(posedge rst_n);
          release sd_cs_n;
          release sd_ras_n;
        end
      join_none

    if (mutation == "ports")
      fork
        begin
          @(negedge rst_n);
          @(posedge clk);
          force wr_ready = 1'b1;
          @(posedge clk);
          release wr_ready;
        end
      join_none

    if (mutation == "data")
      fork
        begin
          // corrupt one stored word of frame 1 after it is written
          wait (frames_out >= 1);
          memory.poke(2'd2, 12'd256 * 2 + 12'd1, 9'd7, 32'hBAD0_BAD0);
        end
      join_none

    case (scenario)
      "efficiency":   scenario_efficiency(0);
      "saturated":    scenario_efficiency(1);
      "one_frame":    scenario_one_frame();
      "lost_start":   scenario_lost_start();
      "held_buffer":  scenario_held_buffer();
      "close_in_row": scenario_close_in_row(0);
      "stall_in_row": scenario_close_in_row(longint'(ROWS) * ROW_READ_CYCLES + CLOSE_CYCLES + 20000);
      "head_lost":    scenario_close_in_row(-1);
      "mem_reset":    scenario_mem_reset();
      "refresh_conflict": scenario_refresh_conflict();
      "write_back_limit": scenario_write_back_limit();
      default:        scenario_functional();
    endcase

    finish();
  end

  // every scenario ends well inside this limit
  initial begin
    wait_cycles(20000000);
    fail("scenario did not finish");
    finish();
  end

endmodule
