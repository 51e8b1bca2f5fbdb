`timescale 1ps / 1ps
// Self-checking testbench of the register file, one scenario a run (+test=NAME)
module ctrl_regs_tb;
  import itof_pkg::*;

  localparam int HEADS   = 4;
  localparam int ENTRIES = 2 * WIDTH;
  localparam int MEM     = MEM_COUNTERS;

  // register offsets of the mem counters, in the order of head_counters
  localparam int MEM_OFFSET [MEM] = '{'h010, 'h011, 'h014, 'h015, 'h016, 'h017, 'h018, 'h019,
                                     'h01A, 'h01B, 'h01D};
  localparam int ROWS_INVALID_OFFSET     = 'h012;
  localparam int FRAMES_OUT_OFFSET       = 'h013;
  localparam int RESULT_FIFO_HIGH_OFFSET = 'h01C;

  // A read of a mem counter returns its value at some moment no more than this many
  // mem clocks (2 us) before the read.
  localparam int SNAPSHOT_AGE = 267;
  localparam int BUS_TIMEOUT  = 1024;

  localparam logic [1:0] DONE        = 2'd0;
  localparam logic [1:0] NO_REGISTER = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;
  localparam logic [1:0] NO_ANSWER   = 2'd3;
  localparam logic [1:0] ABORTED     = 2'd3;

  localparam logic [31:0] COMMIT_MARK = 32'hFFFF_FFFF;

  // clocks
  logic clk     = 1'b0;
  logic mem_clk = 1'b0;

  always #4000 clk     = !clk;
  always #3750 mem_clk = !mem_clk;

  // device under test
  logic                        rst_n     = 1'b0;
  logic [HEADS-1:0]            mem_rst_n = '0;
  logic                        reg_req   = 1'b0;
  logic                        reg_write = 1'b0;
  logic [15:0]                 reg_addr  = '0;
  logic [31:0]                 reg_wdata = '0;
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic [1:0]                  reg_status;
  logic [47:0]                 dev_mac, host_mac;
  logic [31:0]                 dev_ip, host_ip;
  logic [15:0]                 host_port;
  logic [3:0]                  head_enable;
  head_cfg_t [HEADS-1:0]       head_cfg;
  logic [HEADS-1:0]            ofs_we, ofs_commit, head_restart;
  logic [HEADS-1:0][9:0]       ofs_addr;
  logic [HEADS-1:0][11:0]      ofs_data;
  logic [HEADS-1:0][7:0]        head_status = '0;
  logic [HEADS-1:0][10:0][31:0] head_counters;
  logic [HEADS-1:0][10:0]       head_counter_clear;
  logic [HEADS-1:0]             row_sent = '0, row_sent_invalid = '0, frame_sent = '0;
  logic [HEADS-1:0][10:0]       result_level = '0;
  logic [HEADS-1:0]             link_trained;
  logic [3:0]                   trig_run, trig_start;
  logic [31:0]                  rx_status = '0, rx_frames = '0, rx_errors = '0;

  // flash loader port
  logic        load_req = 1'b0, load_write = 1'b0;
  logic [15:0] load_addr = '0;
  logic [31:0] load_wdata = '0;
  logic        load_ack;
  logic [1:0]  load_status;
  logic [HEADS-1:0] calibration_loading = '0;

  // internal bus to the control unit
  logic        bus_req, bus_write, bus_tag;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack = 1'b0;
  logic [31:0] bus_rdata = '0;
  logic [1:0]  bus_status = '0;
  logic        bus_ack_tag = 1'b0;

  ctrl_regs #(.HEADS(HEADS)) dut (
    .clk, .rst_n,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .load_req, .load_write, .load_addr, .load_wdata, .load_ack, .load_status,
    .calibration_loading,
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_tag, .bus_ack, .bus_rdata, .bus_status,
    .bus_ack_tag,
    .dev_mac, .dev_ip, .host_mac, .host_ip, .host_port, .head_enable, .trig_run, .trig_start,
    .rx_status, .rx_frames, .rx_errors,
    .mem_clk, .mem_rst_n,
    .head_cfg, .ofs_we, .ofs_addr, .ofs_data, .ofs_commit, .head_restart,
    .head_status, .head_counters, .head_counter_clear,
    .row_sent, .row_sent_invalid, .frame_sent, .result_level, .link_trained
  );

  // checks
  int errors = 0;

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // Faults forced into the design under test (+fault=NAME), so that each kind of
  // check is seen to fail
  string fault = "";

  initial
    void'($value$plusargs("fault=%s", fault));

  // fixed-seed generator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction


  // counter owners
  // Each head has the real counter bank, fed with random events and FIFO levels. The
  // bench keeps its own copy of every counter, with the clear rule of the interface,
  // and a history of it for the age of the snapshots.
  int unsigned increment_rate [HEADS][MEM];
  bit          increment_on_clear [HEADS][MEM];
  int unsigned clear_events [HEADS][MEM];
  logic [31:0] counter_value [HEADS][MEM];
  int unsigned mem_cycle = 0;
  logic [31:0] counter_history [HEADS][MEM][1024];
  int unsigned clear_met_event [HEADS][MEM];
  int unsigned level_step = 0;

  head_events_t [HEADS-1:0]       events = '0;
  logic [HEADS-1:0][9:0]          rx_level = '0, write_level = '0;
  logic [HEADS-1:0][MEM-1:0]      increment_now;

  for (genvar h = 0; h < HEADS; h++) begin : bank
    head_counters counters (
      .clk(mem_clk), .rst_n(mem_rst_n[h]),
      .events(events[h]), .rx_level(rx_level[h]), .write_level(write_level[h]),
      .clear(head_counter_clear[h]), .counts(head_counters[h])
    );

    always_comb begin
      increment_now[h] = '0;
      increment_now[h][COUNT_FRAMES_IN]       = events[h].frame_in;
      increment_now[h][COUNT_CRC_ERRORS]      = events[h].crc_error;
      increment_now[h][COUNT_FRAMES_DROPPED]  = events[h].frame_dropped;
      increment_now[h][COUNT_FRAMES_NO_START] = events[h].frame_no_start;
      increment_now[h][COUNT_LINK_LOSSES]     = events[h].link_loss;
      increment_now[h][COUNT_RETRAINS]        = events[h].retrain;
      increment_now[h][COUNT_ROWS_MALFORMED]  = events[h].row_malformed;
      increment_now[h][COUNT_SDRAM_STALLS]    = events[h].sdram_stall;
      increment_now[h][COUNT_RESTARTS]        = events[h].restart_done;
    end
  end

  function automatic bit is_level(int k);
    return k == COUNT_RX_FIFO_HIGH || k == COUNT_WRITE_FIFO_HIGH;
  endfunction

  initial
    for (int h = 0; h < HEADS; h++)
      for (int k = 0; k < MEM; k++) begin
        increment_rate[h][k]     = 0;
        increment_on_clear[h][k] = 1'b0;
        clear_events[h][k]       = 0;
        clear_met_event[h][k]    = 0;
        counter_value[h][k]      = 0;
      end

  logic [31:0] counter_random_state = 32'h0BAD_F00D;

  function automatic logic [31:0] counter_random();
    counter_random_state ^= counter_random_state << 13;
    counter_random_state ^= counter_random_state >> 17;
    counter_random_state ^= counter_random_state << 5;
    return counter_random_state;
  endfunction

  // Events and levels change 1 ns after each mem edge. An event or a level step is
  // forced into the clock in which a clear arrives when increment_on_clear is set.
  always @(posedge mem_clk) begin
    #1000;
    for (int h = 0; h < HEADS; h++) begin
      logic [MEM-1:0] fire;
      fire = '0;
      for (int k = 0; k < MEM; k++)
        fire[k] = (increment_rate[h][k] != 0 && (counter_random() % 1000) < increment_rate[h][k])
                  || (increment_on_clear[h][k] && head_counter_clear[h][k]);
      events[h].frame_in       = fire[COUNT_FRAMES_IN];
      events[h].crc_error      = fire[COUNT_CRC_ERRORS];
      events[h].frame_dropped  = fire[COUNT_FRAMES_DROPPED];
      events[h].frame_no_start = fire[COUNT_FRAMES_NO_START];
      events[h].link_loss      = fire[COUNT_LINK_LOSSES];
      events[h].retrain        = fire[COUNT_RETRAINS];
      events[h].row_malformed  = fire[COUNT_ROWS_MALFORMED];
      events[h].sdram_stall    = fire[COUNT_SDRAM_STALLS];
      events[h].restart_done   = fire[COUNT_RESTARTS];
      if (fire[COUNT_RX_FIFO_HIGH])
        rx_level[h] = 10'(counter_random());
      if (fire[COUNT_WRITE_FIFO_HIGH])
        write_level[h] = 10'(counter_random());
    end
  end

  // reference counters, taken at each mem edge from the values the bank sees
  always @(posedge mem_clk) begin
    mem_cycle++;
    for (int h = 0; h < HEADS; h++)
      for (int k = 0; k < MEM; k++) begin
        logic [31:0] level;
        level = k == COUNT_RX_FIFO_HIGH ? 32'(rx_level[h]) : 32'(write_level[h]);
        if (!mem_rst_n[h])
          counter_value[h][k] = 0;
        else if (head_counter_clear[h][k]) begin
          counter_value[h][k] = is_level(k) ? level : 32'(increment_now[h][k]);
          clear_events[h][k]++;
          if (is_level(k) ? level != 0 : increment_now[h][k])
            clear_met_event[h][k]++;
        end else if (is_level(k))
          counter_value[h][k] = level > counter_value[h][k] ? level : counter_value[h][k];
        else if (increment_now[h][k])
          counter_value[h][k] = counter_value[h][k] + 1;
        counter_history[h][k][mem_cycle % 1024] = counter_value[h][k];
      end
  end

  // the bank follows the reference
  always @(negedge mem_clk)
    for (int h = 0; h < HEADS; h++)
      for (int k = 0; k < MEM; k++)
        if (mem_rst_n[h])
          check(head_counters[h][k] == counter_value[h][k],
                $sformatf("head %0d counter %0d is %0d in mem, %0d expected", h, k, head_counters[h][k],
                          counter_value[h][k]));

  // eth_tx counters of rows sent and of the result FIFO
  int unsigned row_rate [HEADS];
  bit          row_on_clear [HEADS];
  logic [31:0] rows_invalid_value [HEADS], frames_out_value [HEADS];
  logic [10:0] result_high_value [HEADS];
  bit          result_walk [HEADS];
  int unsigned local_clears_met [HEADS];

  initial
    for (int h = 0; h < HEADS; h++) begin
      row_rate[h]           = 0;
      row_on_clear[h]       = 1'b0;
      rows_invalid_value[h] = 0;
      frames_out_value[h]   = 0;
      result_high_value[h]  = 0;
      result_walk[h]        = 1'b0;
      local_clears_met[h]   = 0;
    end

  logic [31:0] row_random_state = 32'h5EED_0123;

  // the clock in which a host clear of an eth_tx counter is performed, and its offset
  logic [HEADS-1:0]      clears_local;
  logic [HEADS-1:0][3:0] clear_offset;

  for (genvar h = 0; h < HEADS; h++) begin : tap
    assign clears_local[h] = dut.head[h].block_registers.host_clears_local;
    assign clear_offset[h] = dut.head[h].block_registers.counter;
  end

  function automatic logic [31:0] row_random();
    row_random_state ^= row_random_state << 13;
    row_random_state ^= row_random_state >> 17;
    row_random_state ^= row_random_state << 5;
    return row_random_state;
  endfunction

  always @(posedge clk) begin
    #1000;
    for (int h = 0; h < HEADS; h++) begin
      bit clearing_here;
      clearing_here = row_on_clear[h] && clears_local[h];
      row_sent[h]         = (row_rate[h] != 0 && (row_random() % 1000) < row_rate[h]) || clearing_here;
      row_sent_invalid[h] = row_sent[h] && (clearing_here || row_random() % 2 != 0);
      frame_sent[h]       = row_sent[h] && (clearing_here || row_random() % 3 == 0);
      if (result_walk[h] || clearing_here)
        result_level[h] = 11'(row_random());
    end
  end

  always @(posedge clk)
    for (int h = 0; h < HEADS; h++) begin
      logic [3:0] offset;
      bit clear;
      clear  = clears_local[h];
      offset = clear_offset[h];
      if (!rst_n) begin
        rows_invalid_value[h] = 0;
        frames_out_value[h]   = 0;
        result_high_value[h]  = 0;
      end else begin
        if (clear && offset == 4'(ROWS_INVALID_OFFSET))
          rows_invalid_value[h] = 32'(row_sent[h] && row_sent_invalid[h]);
        else if (row_sent[h] && row_sent_invalid[h])
          rows_invalid_value[h]++;
        if (clear && offset == 4'(FRAMES_OUT_OFFSET))
          frames_out_value[h] = 32'(row_sent[h] && frame_sent[h]);
        else if (row_sent[h] && frame_sent[h])
          frames_out_value[h]++;
        if ((clear && offset == 4'(RESULT_FIFO_HIGH_OFFSET)) || result_level[h] > result_high_value[h])
          result_high_value[h] = result_level[h];
        if (clear && row_sent[h])
          local_clears_met[h]++;
      end
    end

  // Every acknowledge answers a request of its own port, which the scenarios check by
  // counting both.
  bit          load_outstanding = 1'b0;
  int unsigned reg_acks = 0, load_acks = 0;

  always @(posedge clk) begin
    #1000;
    if (reg_ack)
      reg_acks++;
    if (load_ack)
      load_acks++;
  end

  // control unit stand-in
  // It answers every access after bus_delay clocks, with the address in the read data
  // and the request's tag, except that it never answers an address of bus_silent, or
  // answers it only after bus_late clocks when that is not zero. An answer that lands
  // while the register file waits for a later request is counted as stale.
  int unsigned bus_delay   = 3;
  logic [15:0] bus_silent  = 16'hFFFF;
  int unsigned bus_late    = 0;
  int unsigned bus_requests = 0, bus_answers = 0, stale_answers = 0;

  initial forever begin
    @(posedge clk);
    #1000;
    if (bus_req && rst_n) begin
      automatic logic [15:0] address = bus_addr;
      automatic logic        write   = bus_write;
      automatic logic        tag     = bus_tag;
      automatic int unsigned wait_for = address == bus_silent ? bus_late : bus_delay;
      bus_requests++;
      if (address != bus_silent || bus_late != 0)
        fork
          begin
            repeat (wait_for) @(posedge clk);
            #1000;
            bus_ack     = 1'b1;
            bus_rdata   = write ? 32'd0 : {16'hCAFE, address};
            bus_status  = 2'd0;
            bus_ack_tag = tag;
            bus_answers++;
            if (dut.waiting && tag != bus_tag)
              stale_answers++;
            @(posedge clk);
            #1000;
            bus_ack     = 1'b0;
            bus_rdata   = '0;
            bus_ack_tag = 1'b0;
          end
        join_none
    end
  end

  // mem-side monitors
  int unsigned write_count [HEADS];
  int unsigned commit_count [HEADS];
  int unsigned restart_count [HEADS];
  int unsigned cfg_changes [HEADS];
  logic [31:0] command_log [HEADS][$];
  logic [11:0] staged_table [HEADS][ENTRIES];
  logic [11:0] committed_table [HEADS][ENTRIES];
  head_cfg_t   last_cfg [HEADS];

  initial
    for (int h = 0; h < HEADS; h++) begin
      write_count[h]   = 0;
      commit_count[h]  = 0;
      restart_count[h] = 0;
      cfg_changes[h]   = 0;
      last_cfg[h]      = HEAD_CFG_RESET;
      for (int e = 0; e < ENTRIES; e++) begin
        staged_table[h][e]    = 12'hBAD;
        committed_table[h][e] = 12'hBAD;
      end
    end

  always @(posedge mem_clk)
    for (int h = 0; h < HEADS; h++) begin
      if (mem_rst_n[h]) begin
        if (ofs_we[h]) begin
          write_count[h]++;
          staged_table[h][ofs_addr[h]] = ofs_data[h];
          command_log[h].push_back({6'b0, ofs_addr[h], 4'b0, ofs_data[h]});
          check(ofs_addr[h] < 10'(ENTRIES), $sformatf("head %0d writes entry %0d", h, ofs_addr[h]));
        end
        if (ofs_commit[h]) begin
          commit_count[h]++;
          committed_table[h] = staged_table[h];
          command_log[h].push_back(COMMIT_MARK);
        end
        if (head_restart[h])
          restart_count[h]++;
      end
      if (head_cfg[h] !== last_cfg[h])
        cfg_changes[h]++;
      last_cfg[h] = head_cfg[h];
    end

  // Pulses toward the mem side last one clock, and nothing leaves a head in reset.
  logic [HEADS-1:0]       last_we, last_commit, last_restart;
  logic [HEADS-1:0][10:0] last_clear;

  always @(posedge mem_clk) begin
    for (int h = 0; h < HEADS; h++) begin
      check(!(ofs_we[h] && last_we[h]), $sformatf("head %0d ofs_we longer than one clock", h));
      check(!(ofs_commit[h] && last_commit[h]), $sformatf("head %0d ofs_commit longer than one clock", h));
      check(!(head_restart[h] && last_restart[h]), $sformatf("head %0d restart longer than one clock", h));
      check((head_counter_clear[h] & last_clear[h]) == 0, $sformatf("head %0d clear longer than one clock", h));
      if (!mem_rst_n[h])
        check(!ofs_we[h] && !ofs_commit[h] && !head_restart[h] && head_counter_clear[h] == 0,
              $sformatf("head %0d drives a pulse in reset", h));
    end
    last_we      = ofs_we;
    last_commit  = ofs_commit;
    last_restart = head_restart;
    last_clear   = head_counter_clear;
  end

  // frame capture model
  int unsigned frame_period [HEADS] = '{97, 89, 101, 83};
  head_cfg_t   captured [HEADS][$];

  always @(posedge mem_clk)
    for (int h = 0; h < HEADS; h++)
      if (mem_rst_n[h] && mem_cycle % frame_period[h] == 0)
        captured[h].push_back(head_cfg[h]);

  // register bus
  int unsigned access_count = 0;
  int unsigned busy_count   = 0;

  // The host thread drives and samples 1 ns after a rising clk edge, so it always
  // sees the values that the edge has just registered.
  task automatic tick();
    @(posedge clk);
    #1000;
  endtask

  // An access cut by an eth_tx reset returns ABORTED.
  int last_cycles = 0;

  task automatic bus(input bit write, input logic [15:0] address, input logic [31:0] data,
                     output logic [31:0] rdata, output logic [1:0] status, input int limit = 20,
                     input bit exact = 1'b1, input bit gap = 1'b1);
    int cycles = 0;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    do begin
      tick();
      cycles++;
    end while (!reg_ack && rst_n && cycles < limit);
    reg_req = 1'b0;
    last_cycles = cycles;
    if (!rst_n) begin
      status = ABORTED;
      rdata  = '0;
    end else begin
      if (exact)
        check(cycles == 5, $sformatf("access to %h answered after %0d clocks", address, cycles));
      else
        check(reg_ack, $sformatf("access to %h not answered after %0d clocks", address, cycles));
      rdata  = reg_rdata;
      status = reg_status;
      access_count++;
      if (status == BUSY)
        busy_count++;
    end
    if (gap)
      tick();
  endtask

  function automatic logic [15:0] head_address(int h, int offset);
    return 16'(16'h1000 * (h + 1) + offset);
  endfunction

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [1:0] expected_status = DONE);
    logic [31:0] data;
    logic [1:0]  status;
    bus(1'b0, address, '0, data, status);
    check(status == expected_status, $sformatf("read %h status %0d, expected %0d", address, status, expected_status));
    if (expected_status == DONE)
      check(data == expected, $sformatf("read %h = %h, expected %h", address, data, expected));
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] value, logic [1:0] expected_status = DONE);
    logic [31:0] data;
    logic [1:0]  status;
    bus(1'b1, address, value, data, status);
    check(status == expected_status, $sformatf("write %h status %0d, expected %0d", address, status, expected_status));
  endtask

  task automatic write_retry(logic [15:0] address, logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  status;
    int tries = 0;
    do begin
      bus(1'b1, address, value, data, status);
      tries++;
    end while (status == BUSY && tries < 200);
    check(status == DONE, $sformatf("write %h not taken after %0d tries, status %0d", address, tries, status));
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    logic [1:0] status;
    bus(1'b0, address, '0, data, status);
    check(status == DONE, $sformatf("read %h status %0d", address, status));
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  task automatic wait_commits(int h, int unsigned count, int timeout = 20000);
    int waited = 0;
    while (commit_count[h] < count && waited < timeout) begin
      tick();
      waited++;
    end
    check(commit_count[h] >= count, $sformatf("head %0d has %0d commits, expected %0d", h, commit_count[h], count));
  endtask

  function automatic logic [31:0] setting_of(head_cfg_t cfg, int offset);
    case (offset)
      2:       return 32'(cfg.gain_a);
      3:       return 32'(cfg.gain_b);
      4:       return 32'(cfg.match_th);
      5:       return 32'(cfg.amp_min);
      6:       return 32'(cfg.blend_gain);
      default: return 32'(cfg.crt_tol);
    endcase
  endfunction

  function automatic head_cfg_t with_setting(head_cfg_t cfg, int offset, logic [31:0] value);
    case (offset)
      2:       cfg.gain_a     = value[15:0];
      3:       cfg.gain_b     = value[15:0];
      4:       cfg.match_th   = value[7:0];
      5:       cfg.amp_min    = value[11:0];
      6:       cfg.blend_gain = value[5:0];
      default: cfg.crt_tol    = value[15:0];
    endcase
    return cfg;
  endfunction

  // start-up
  // Both domains leave reset, and every head has taken its cleared table and its
  // default settings before a scenario begins.
  task automatic start_up();
    repeat (4) @(posedge mem_clk);
    mem_rst_n = '1;
    idle(3);
    rst_n = 1'b1;
    tick();
    for (int h = 0; h < HEADS; h++)
      wait_commits(h, 1);
    idle(50);
    for (int h = 0; h < HEADS; h++) begin
      check(write_count[h] == ENTRIES, $sformatf("head %0d start-up reload wrote %0d entries", h, write_count[h]));
      check(head_cfg[h] == HEAD_CFG_RESET, $sformatf("head %0d settings after start-up", h));
      for (int e = 0; e < ENTRIES; e++)
        check(committed_table[h][e] == 12'd0, $sformatf("head %0d entry %0d after start-up", h, e));
    end
  endtask

  // scenarios

  // RX_STATUS, RX_FRAMES and RX_ERRORS return the receive port's copies, each its own,
  // taken in a clock before the read, and are read-only.
  task automatic test_receive_port();
    logic [31:0] values [3][3] = '{'{32'hFFF4_0041, 32'h0000_1234, 32'h0000_0007},
                                  '{32'h0003_0043, 32'hFFFF_FFFF, 32'h8000_0000},
                                  '{32'h0000_0000, 32'h0000_0000, 32'h0000_0000}};
    logic [31:0] seen [3];
    if (fault == "stale_receive")
      force dut.rx_frames_q = '0;
    foreach (values[i]) begin
      rx_status = values[i][0];
      rx_frames = values[i][1];
      rx_errors = values[i][2];
      tick();
      read_expect(16'h0020, values[i][0]);
      read_expect(16'h0021, values[i][1]);
      read_expect(16'h0022, values[i][2]);
    end
    rx_status = 32'h0001_0011;
    rx_frames = 32'd5;
    rx_errors = 32'd6;
    tick();
    for (int r = 0; r < 3; r++) begin
      write_expect(16'h0020 + 16'(r), 32'hFFFF_FFFF, NO_REGISTER);
      read_value(16'h0020 + 16'(r), seen[r]);
    end
    check(seen[0] == 32'h0001_0011 && seen[1] == 32'd5 && seen[2] == 32'd6,
          $sformatf("receive port registers %h %h %h after writes", seen[0], seen[1], seen[2]));
    read_expect(16'h0023, '0, NO_REGISTER);
    read_expect(16'h001F, '0, NO_REGISTER);
  endtask

  task automatic test_reset_values();
    logic [31:0] saved [16];
    logic [15:0] unknown [] = '{16'h0004, 16'h000F, 16'h0017, 16'h0FFF, 16'h1008, 16'h100F,
                                16'h101E, 16'h101F, 16'h13FF, 16'h1680, 16'h1FFF, 16'h2800,
                                16'h6000, 16'h8001, 16'hFFFF};

    // global reset values
    read_expect(16'h0000, 32'h4954_4F46);
    read_expect(16'h0001, 32'h0001_0000);
    read_expect(16'h0002, 32'h0000_000F);
    read_expect(16'h0010, 32'h0000_0200);
    read_expect(16'h0011, 32'h0000_0001);
    read_expect(16'h0012, 32'hC0A8_0A02);
    read_expect(16'h0013, 32'h0000_FFFF);
    read_expect(16'h0014, 32'hFFFF_FFFF);
    read_expect(16'h0015, 32'hFFFF_FFFF);
    read_expect(16'h0016, 32'h0000_4954);
    check(dev_mac == 48'h0200_0000_0001 && dev_ip == 32'hC0A8_0A02 && host_mac == '1 &&
          host_ip == '1 && host_port == 16'h4954 && head_enable == 4'hF, "global outputs after reset");

    // head reset values
    for (int h = 0; h < HEADS; h++) begin
      read_expect(head_address(h, 'h000), 32'd0);
      read_expect(head_address(h, 'h002), 32'h4000);
      read_expect(head_address(h, 'h003), 32'h4000);
      read_expect(head_address(h, 'h004), 32'd6);
      read_expect(head_address(h, 'h005), 32'd32);
      read_expect(head_address(h, 'h006), 32'd32);
      read_expect(head_address(h, 'h007), 32'd8192);
      for (int offset = 'h010; offset <= 'h01D; offset++)
        read_expect(head_address(h, offset), 32'd0);
      for (int e = 0; e < ENTRIES; e += 71)
        read_expect(head_address(h, 'h400 + e), 32'd0);
      read_expect(head_address(h, 'h67F), 32'd0);
    end

    // status follows the head
    for (int h = 0; h < HEADS; h++)
      head_status[h] = 8'(8'h11 * (h + 1));
    idle(40);
    for (int h = 0; h < HEADS; h++)
      read_expect(head_address(h, 'h001), 32'(8'h11 * (h + 1)));
    check(link_trained == 4'b0100, $sformatf("link_trained %b with STATUS 11, 22, 33, 44", link_trained));

    // read-only registers
    write_expect(16'h0000, 32'h1234_5678, NO_REGISTER);
    write_expect(16'h0001, 32'h1234_5678, NO_REGISTER);
    read_expect(16'h0000, 32'h4954_4F46);
    read_expect(16'h0001, 32'h0001_0000);
    for (int h = 0; h < HEADS; h++) begin
      write_expect(head_address(h, 'h001), 32'hFF, NO_REGISTER);
      read_expect(head_address(h, 'h001), 32'(8'h11 * (h + 1)));
    end

    // read-write registers keep their own width
    write_expect(16'h0002, 32'hFFFF_FFF5);
    write_expect(16'h0010, 32'hFFFF_0A0B);
    write_expect(16'h0011, 32'h0C0D_0E0F);
    write_expect(16'h0012, 32'h0A00_0001);
    write_expect(16'h0013, 32'hFFFF_1A1B);
    write_expect(16'h0014, 32'h1C1D_1E1F);
    write_expect(16'h0015, 32'h0A00_00FE);
    write_expect(16'h0016, 32'hFFFF_ABCD);
    read_expect(16'h0002, 32'h5);
    read_expect(16'h0010, 32'h0A0B);
    read_expect(16'h0011, 32'h0C0D_0E0F);
    read_expect(16'h0012, 32'h0A00_0001);
    read_expect(16'h0013, 32'h1A1B);
    read_expect(16'h0014, 32'h1C1D_1E1F);
    read_expect(16'h0015, 32'h0A00_00FE);
    read_expect(16'h0016, 32'hABCD);
    check(dev_mac == 48'h0A0B_0C0D_0E0F && dev_ip == 32'h0A00_0001 && host_mac == 48'h1A1B_1C1D_1E1F &&
          host_ip == 32'h0A00_00FE && host_port == 16'hABCD && head_enable == 4'h5, "global outputs after writes");

    for (int h = 0; h < HEADS; h++) begin
      for (int offset = 2; offset <= 7; offset++)
        write_expect(head_address(h, offset), 32'hFFFF_FFFF);
      read_expect(head_address(h, 'h002), 32'hFFFF);
      read_expect(head_address(h, 'h003), 32'hFFFF);
      read_expect(head_address(h, 'h004), 32'hFF);
      read_expect(head_address(h, 'h005), 32'hFFF);
      read_expect(head_address(h, 'h006), 32'h3F);
      read_expect(head_address(h, 'h007), 32'hFFFF);
      write_expect(head_address(h, 'h400 + h), 32'hFFFF_FFFF);
      read_expect(head_address(h, 'h400 + h), 32'hFFF);
      write_expect(head_address(h, 'h000), 32'h0);
      read_expect(head_address(h, 'h000), 32'h0);
    end
    idle(60);
    for (int h = 0; h < HEADS; h++)
      check(head_cfg[h] == head_cfg_t'{16'hFFFF, 16'hFFFF, 8'hFF, 12'hFFF, 6'h3F, 16'hFFFF},
            $sformatf("head %0d settings on the mem side", h));

    // counters are cleared by a write
    increment_rate[1][2] = 500;
    idle(300);
    increment_rate[1][2] = 0;
    idle(300);
    read_value(head_address(1, MEM_OFFSET[2]), saved[0]);
    check(saved[0] > 50, "head 1 FRAMES_DROPPED counted");
    write_expect(head_address(1, MEM_OFFSET[2]), 32'h0);
    idle(300);
    read_expect(head_address(1, MEM_OFFSET[2]), 32'd0);
    check(clear_events[1][2] == 1, "one clear reached head 1 FRAMES_DROPPED");

    // unknown addresses
    for (int i = 0; i < 7; i++)
      read_value(16'h0010 + i[15:0], saved[i]);
    foreach (unknown[i]) begin
      read_expect(unknown[i], 32'd0, NO_REGISTER);
      write_expect(unknown[i], 32'hDEAD_BEEF, NO_REGISTER);
    end
    for (int i = 0; i < 7; i++)
      read_expect(16'h0010 + i[15:0], saved[i]);
  endtask

  task automatic test_offset_table();
    logic [11:0] expected [HEADS][ENTRIES];
    int unsigned writes_before [HEADS];

    for (int h = 0; h < HEADS; h++) begin
      expected[h] = committed_table[h];
      writes_before[h] = write_count[h];
      command_log[h].delete();
    end

    // writes to heads 1 and 3, including both ends of the table
    for (int i = 0; i < 120; i++) begin
      int h = (i % 2 != 0) ? 3 : 1;
      int e = (i < 2) ? 0 : (i < 4) ? ENTRIES - 1 : int'(next_random() % ENTRIES);
      logic [11:0] value = 12'(next_random());
      write_retry(head_address(h, 'h400 + e), 32'(value) | 32'hFFFF_0000);
      expected[h][e] = value;
    end

    // read back
    for (int h = 1; h < HEADS; h += 2)
      for (int e = 0; e < ENTRIES; e++)
        read_expect(head_address(h, 'h400 + e), 32'(expected[h][e]));

    // commit, and wait until the command is delivered
    for (int h = 1; h < HEADS; h += 2) begin
      logic [31:0] control;
      int polls = 0;
      write_retry(head_address(h, 'h000), 32'h2);
      do begin
        read_value(head_address(h, 'h000), control);
        polls++;
      end while (control[1] && polls < 50);
      check(!control[1], $sformatf("head %0d commit still pending", h));
    end
    idle(40);

    for (int h = 0; h < HEADS; h++) begin
      int unsigned writes = write_count[h] - writes_before[h];
      if (h == 1 || h == 3) begin
        check(writes == 60, $sformatf("head %0d mem side took %0d writes, expected 60", h, writes));
        check(command_log[h].size() == 61 && command_log[h][$] == COMMIT_MARK,
              $sformatf("head %0d commit after its writes", h));
        foreach (command_log[h][i])
          if (i < 60)
            check(command_log[h][i] != COMMIT_MARK, $sformatf("head %0d early commit", h));
        for (int e = 0; e < ENTRIES; e++)
          check(committed_table[h][e] == expected[h][e],
                $sformatf("head %0d entry %0d committed %h, expected %h", h, e, committed_table[h][e], expected[h][e]));
      end else begin
        check(writes == 0 && command_log[h].size() == 0, $sformatf("head %0d saw %0d stray writes", h, writes));
      end
    end

    // restart is a one-shot command that reads back as pending until delivered
    begin
      logic [31:0] control;
      int polls = 0;
      write_retry(head_address(3, 'h000), 32'h1);
      do begin
        read_value(head_address(3, 'h000), control);
        polls++;
      end while (control[0] && polls < 50);
      check(!control[0], "head 3 restart still pending");
      idle(20);
      for (int h = 0; h < HEADS; h++)
        check(restart_count[h] == ((h == 3) ? 1 : 0), $sformatf("head %0d took %0d restarts", h, restart_count[h]));
    end
  endtask

  int longest_crossing = 0;

  task automatic test_config_mid_frame();
    head_cfg_t host_cfg [HEADS];
    head_cfg_t history [HEADS][$];
    int unsigned changes_before [HEADS];

    for (int h = 0; h < HEADS; h++) begin
      host_cfg[h] = HEAD_CFG_RESET;
      history[h].push_back(HEAD_CFG_RESET);
      captured[h].delete();
    end

    for (int i = 0; i < 24; i++) begin
      int h      = int'(next_random() % HEADS);
      int offset = 2 + int'(next_random() % 6);
      logic [31:0] value = next_random();
      int waited = 0;

      if (setting_of(with_setting(host_cfg[h], offset, value), offset) == setting_of(host_cfg[h], offset))
        value ^= 32'h1;
      idle(int'(next_random() % 300));
      for (int g = 0; g < HEADS; g++)
        changes_before[g] = cfg_changes[g];
      write_expect(head_address(h, offset), value);
      host_cfg[h] = with_setting(host_cfg[h], offset, value);
      history[h].push_back(host_cfg[h]);

      // The settings word reaches mem within 25 mem clocks of the reply.
      while (head_cfg[h] != host_cfg[h] && waited < 40) begin
        @(posedge mem_clk);
        waited++;
      end
      check(head_cfg[h] == host_cfg[h] && waited <= 25,
            $sformatf("head %0d settings on the mem side after %0d clocks", h, waited));
      if (waited > longest_crossing)
        longest_crossing = waited;
      idle(40);
      for (int g = 0; g < HEADS; g++)
        check(cfg_changes[g] - changes_before[g] == ((g == h) ? 1 : 0),
              $sformatf("write %0d: head %0d settings changed %0d times", i, g, cfg_changes[g] - changes_before[g]));
      read_expect(head_address(h, offset), setting_of(host_cfg[h], offset));
    end

    // Back-to-back writes, the second meeting the crossing of the first. The two may
    // reach mem as one change or two.
    for (int i = 0; i < 8; i++) begin
      int h = i % HEADS;
      int waited = 0;
      int unsigned changes = cfg_changes[h];
      for (int j = 0; j < 2; j++) begin
        int offset = 2 + int'(next_random() % 6);
        logic [31:0] value = next_random();
        if (setting_of(with_setting(host_cfg[h], offset, value), offset) == setting_of(host_cfg[h], offset))
          value ^= 32'h1;
        write_expect(head_address(h, offset), value);
        host_cfg[h] = with_setting(host_cfg[h], offset, value);
        history[h].push_back(host_cfg[h]);
      end
      while (head_cfg[h] != host_cfg[h] && waited < 40) begin
        @(posedge mem_clk);
        waited++;
      end
      check(head_cfg[h] == host_cfg[h] && waited <= 25,
            $sformatf("head %0d settings on the mem side after %0d clocks", h, waited));
      if (waited > longest_crossing)
        longest_crossing = waited;
      idle(40);
      check(cfg_changes[h] - changes inside {1, 2}, $sformatf("head %0d settings changed %0d times for two writes",
                                                             h, cfg_changes[h] - changes));
      idle(int'(next_random() % 200));
    end

    // Each frame sees one whole settings word of the write history, never an older one
    // than the frame before it.
    for (int h = 0; h < HEADS; h++) begin
      int position = 0;
      check(captured[h].size() > 20, $sformatf("head %0d captured only %0d frames", h, captured[h].size()));
      foreach (captured[h][f]) begin
        while (position < history[h].size() && history[h][position] != captured[h][f])
          position++;
        check(position < history[h].size(), $sformatf("head %0d frame %0d saw a settings word never written", h, f));
      end
    end
  endtask

  task automatic test_counters();
    logic [31:0] value, previous;
    int unsigned age;

    // snapshots follow the counters within a bounded age
    increment_rate[0][0] = 30;
    increment_rate[0][1] = 300;
    increment_rate[0][3] = 900;
    idle(100);
    idle(300);
    for (int i = 0; i < 200; i++) begin
      int k = i % 4;
      int unsigned now;
      read_value(head_address(0, MEM_OFFSET[k]), value);
      now = mem_cycle;
      check(value <= counter_value[0][k], $sformatf("counter %0d read %0d ahead of %0d", k, value, counter_value[0][k]));
      check(value >= counter_history[0][k][(now - SNAPSHOT_AGE) % 1024],
            $sformatf("counter %0d read %0d older than %0d mem clocks", k, value, SNAPSHOT_AGE));
    end
    for (int k = 0; k < 4; k++)
      increment_rate[0][k] = 0;

    // a clear meets an increment
    increment_rate[2][0] = 1000;
    repeat (1000) @(posedge mem_clk);
    increment_rate[2][0] = 0;
    idle(300);
    read_value(head_address(2, 'h010), previous);
    check(previous == counter_value[2][0] && previous >= 990, $sformatf("head 2 FRAMES_IN reads %0d", previous));

    increment_on_clear[2][0] = 1'b1;
    write_expect(head_address(2, 'h010), 32'd0);
    for (int i = 0; i < 40; i++) begin
      read_value(head_address(2, 'h010), value);
      check(value <= 1, $sformatf("head 2 FRAMES_IN reads %0d after its clear", value));
    end
    increment_on_clear[2][0] = 1'b0;
    idle(300);
    read_expect(head_address(2, 'h010), 32'd1);
    check(counter_value[2][0] == 1, "the increment that met the clear counts after it");
    for (int h = 0; h < HEADS; h++)
      for (int k = 0; k < MEM; k++)
        check(clear_events[h][k] == ((h == 2 && k == 0) ? 1 : 0),
              $sformatf("head %0d counter %0d saw %0d clears", h, k, clear_events[h][k]));

    // a snapshot taken before the clear never brings the old count back
    if (fault == "stale_snapshot")
      force dut.head[3].block_registers.await_clear = '0;
    increment_rate[3][1] = 1000;
    repeat (500) @(posedge mem_clk);
    for (int i = 0; i < 40; i++) begin
      write_retry(head_address(3, 'h011), 32'd0);
      age = mem_cycle;
      repeat (12) begin
        read_value(head_address(3, 'h011), value);
        check(value <= mem_cycle - age + 2, $sformatf("head 3 CRC_ERRORS reads %0d, %0d clocks after its clear",
                                                      value, mem_cycle - age));
      end
      idle(int'(next_random() % 50));
    end
    increment_rate[3][1] = 0;
  endtask

  task automatic test_busy_offsets();
    logic [11:0] shadow [ENTRIES];
    logic [31:0] done_writes [$];
    int unsigned writes_before = write_count[0];
    logic [31:0] data;
    logic [1:0]  status;

    command_log[0].delete();
    shadow = committed_table[0];
    for (int i = 0; i < 200; i++) begin
      int e = int'(next_random() % 16);
      logic [11:0] value = 12'(next_random());
      bus(1'b1, head_address(0, 'h400 + e), 32'(value), data, status);
      check(status == DONE || status == BUSY, $sformatf("offset write status %0d", status));
      if (status == DONE) begin
        shadow[e] = value;
        done_writes.push_back({6'b0, 10'(e), 4'b0, value});
      end
    end
    idle(60);
    check(busy_count > 20, $sformatf("only %0d busy answers at full rate", busy_count));
    check(write_count[0] - writes_before == done_writes.size(),
          $sformatf("mem side took %0d writes for %0d accepted", write_count[0] - writes_before, done_writes.size()));
    check(command_log[0].size() == done_writes.size(), "command log size");
    foreach (done_writes[i])
      if (i < command_log[0].size())
        check(command_log[0][i] == done_writes[i], $sformatf("write %0d reached the mem side as %h", i, command_log[0][i]));
    for (int e = 0; e < 16; e++)
      read_expect(head_address(0, 'h400 + e), 32'(shadow[e]));
  endtask

  // Host traffic to heads other than the one under test, checked as it runs
  bit          traffic_on = 1'b0;
  int unsigned traffic_count = 0;
  head_cfg_t   traffic_cfg [HEADS];

  task automatic traffic(int skip_head);
    while (traffic_on) begin
      int h = int'(next_random() % HEADS);
      int offset = 2 + int'(next_random() % 6);
      if (h == skip_head)
        continue;
      if (next_random() % 2 != 0) begin
        logic [31:0] value = next_random();
        logic [31:0] data;
        logic [1:0]  status;
        bus(1'b1, head_address(h, offset), value, data, status);
        if (status == DONE)
          traffic_cfg[h] = with_setting(traffic_cfg[h], offset, value);
      end else begin
        logic [31:0] data;
        logic [1:0]  status;
        bus(1'b0, head_address(h, offset), '0, data, status);
        if (status == DONE)
          check(data == setting_of(traffic_cfg[h], offset), $sformatf("traffic read of head %0d offset %0d", h, offset));
      end
      traffic_count++;
    end
  endtask

  task automatic test_mem_reset();
    localparam int H = 2;
    logic [11:0] expected [ENTRIES];
    int unsigned writes_before [HEADS];
    int unsigned commits_before [HEADS];
    head_cfg_t   settings;
    logic [31:0] data;
    logic [1:0]  status;

    for (int h = 0; h < HEADS; h++)
      traffic_cfg[h] = HEAD_CFG_RESET;

    // head 2 with its own settings, table and counts
    settings = HEAD_CFG_RESET;
    for (int offset = 2; offset <= 7; offset++) begin
      logic [31:0] value = next_random();
      write_expect(head_address(H, offset), value);
      settings = with_setting(settings, offset, value);
    end
    expected = committed_table[H];
    for (int e = 0; e < ENTRIES; e += 37) begin
      expected[e] = 12'(e * 5 + 1);
      write_retry(head_address(H, 'h400 + e), 32'(expected[e]));
    end
    write_retry(head_address(H, 'h000), 32'h2);
    head_status[H] = 8'h07;
    increment_rate[H][0] = 400;
    idle(200);
    read_expect(head_address(H, 'h001), 32'h07);
    for (int h = 0; h < HEADS; h++) begin
      writes_before[h]  = write_count[h];
      commits_before[h] = commit_count[h];
    end

    // reset in mid-traffic
    traffic_on = 1'b1;
    fork
      traffic(H);
    join_none
    idle(137);
    @(posedge mem_clk);
    mem_rst_n[H] = 1'b0;
    if (fault == "no_resend")
      force dut.head[2].block_registers.settings_dirty = 1'b0;
    if (fault == "no_reload")
      force dut.head[2].block_registers.reload_pending = 1'b0;
    idle(10);
    traffic_on = 1'b0;
    idle(6);

    // accesses to the head in reset are answered from eth_tx
    read_expect(head_address(H, 'h001), 32'h0);
    read_expect(head_address(H, 'h010), 32'h0);
    read_expect(head_address(H, 'h002), setting_of(settings, 2));
    expected[5] = 12'h5A5;
    write_expect(head_address(H, 'h405), 32'h5A5);
    write_expect(head_address(H, 'h000), 32'h3);
    write_expect(head_address(H, 'h011), 32'h0);
    read_expect(head_address(H, 'h405), 32'h5A5);
    traffic_on = 1'b1;
    fork
      traffic(H);
    join_none
    repeat (200) @(posedge mem_clk);
    check(cfg_changes[H] > 0 && head_cfg[H] == HEAD_CFG_RESET, "head 2 settings held at reset values in reset");
    traffic_on = 1'b0;
    idle(6);

    // access in the first clock after the reset ends
    expected[6] = 12'h6B6;
    @(posedge mem_clk);
    mem_rst_n[H] = 1'b1;
    tick();
    bus(1'b1, head_address(H, 'h406), 32'h6B6, data, status);
    check(status == DONE, $sformatf("first write after the mem reset status %0d", status));

    // the head takes its settings and whole table again
    wait_commits(H, commits_before[H] + 1);
    idle(100);
    check(head_cfg[H] == settings, "head 2 settings sent again after its reset");
    check(restart_count[H] == 0, "no restart delivered from a write made in reset");
    for (int e = 0; e < ENTRIES; e++)
      check(committed_table[H][e] == expected[e],
            $sformatf("head 2 entry %0d after its reset %h, expected %h", e, committed_table[H][e], expected[e]));
    read_expect(head_address(H, 'h001), 32'h07);
    read_value(head_address(H, 'h010), data);
    check(data > 0 && data <= counter_value[H][0], $sformatf("head 2 FRAMES_IN after reset reads %0d", data));
    increment_rate[H][0] = 0;

    // the other heads saw nothing but their own traffic
    check(traffic_count > 20, $sformatf("only %0d traffic accesses", traffic_count));
    for (int h = 0; h < HEADS; h++)
      if (h != H) begin
        check(write_count[h] == writes_before[h] && commit_count[h] == commits_before[h],
              $sformatf("head %0d took table commands during the head 2 reset", h));
        check(head_cfg[h] == traffic_cfg[h], $sformatf("head %0d settings after the head 2 reset", h));
      end
  endtask

  task automatic test_eth_reset();
    int unsigned commits_before [HEADS];
    logic [31:0] data;
    logic [1:0]  status;

    // non-default state everywhere
    for (int h = 0; h < HEADS; h++) begin
      write_expect(head_address(h, 'h004), 32'(h + 10));
      write_retry(head_address(h, 'h400 + 9), 32'h999);
      write_retry(head_address(h, 'h000), 32'h2);
      increment_rate[h][3] = 200;
    end
    write_expect(16'h0012, 32'h0A0A_0A0A);
    idle(100);
    for (int h = 0; h < HEADS; h++)
      commits_before[h] = commit_count[h];

    // reset in mid-access
    fork
      begin
        bus(1'b0, head_address(1, 'h004), '0, data, status);
        check(status == ABORTED, $sformatf("access across the eth_tx reset status %0d", status));
      end
      begin
        tick();
        rst_n = 1'b0;
      end
    join
    idle(20);

    // access in the first clock after the reset ends
    rst_n = 1'b1;
    bus(1'b0, head_address(1, 'h004), '0, data, status);
    check(status == DONE && data == 32'd6, $sformatf("first read after the eth_tx reset %h status %0d", data, status));
    read_expect(head_address(1, 'h409), 32'h0, BUSY);
    read_expect(16'h0012, 32'hC0A8_0A02);

    // every head takes the defaults again, and the counters keep their counts
    for (int h = 0; h < HEADS; h++)
      wait_commits(h, commits_before[h] + 1);
    idle(100);
    for (int h = 0; h < HEADS; h++) begin
      check(head_cfg[h] == HEAD_CFG_RESET, $sformatf("head %0d settings after the eth_tx reset", h));
      for (int e = 0; e < ENTRIES; e++)
        check(committed_table[h][e] == 12'd0, $sformatf("head %0d entry %0d after the eth_tx reset", h, e));
      read_expect(head_address(h, 'h409), 32'h0);
      read_value(head_address(h, MEM_OFFSET[3]), data);
      check(data > 50 && data <= counter_value[h][3],
            $sformatf("head %0d FRAMES_NO_START after the eth_tx reset reads %0d", h, data));
      increment_rate[h][3] = 0;
    end
  endtask

  // Every counter of head 1 is cleared while it counts, with an event (or a level
  // step) in the clock of its clear. Reads after the reply never show a count from
  // clears_before the clear, and once the events stop every counter reads its exact value.
  task automatic test_counter_clears();
    localparam int H = 1;
    logic [31:0] value;

    for (int k = 0; k < MEM; k++) begin
      int unsigned clears_before = clear_events[H][k];
      int waited = 0;
      increment_rate[H][k]     = 300;
      increment_on_clear[H][k] = 1'b1;
      idle(300);
      write_retry(head_address(H, MEM_OFFSET[k]), 32'hFFFF_FFFF);
      while (clear_events[H][k] == clears_before && waited < 100) begin
        tick();
        waited++;
      end
      repeat (20) begin
        read_value(head_address(H, MEM_OFFSET[k]), value);
        check(value <= counter_value[H][k], $sformatf("head %0d counter %0d reads %0d after its clear, at most %0d",
                                                       H, k, value, counter_value[H][k]));
      end
      increment_rate[H][k]     = 0;
      increment_on_clear[H][k] = 1'b0;
      idle(300);
      read_expect(head_address(H, MEM_OFFSET[k]), counter_value[H][k]);
      check(clear_events[H][k] == clears_before + 1, $sformatf("head %0d counter %0d saw %0d clears", H, k,
                                                        clear_events[H][k] - clears_before));
      check(clear_met_event[H][k] == 1, $sformatf("head %0d counter %0d: no event met its clear", H, k));
    end

    // counters kept in eth_tx
    begin
      int offsets [3] = '{ROWS_INVALID_OFFSET, FRAMES_OUT_OFFSET, RESULT_FIFO_HIGH_OFFSET};
      foreach (offsets[i]) begin
        int unsigned met = local_clears_met[H];
        row_rate[H]     = 300;
        row_on_clear[H] = 1'b1;
        result_walk[H]  = 1'b1;
        idle(200);
        write_expect(head_address(H, offsets[i]), 32'd0);
        check(local_clears_met[H] == met + 1, $sformatf("head %0d offset %h: no row met its clear", H, offsets[i]));
        row_rate[H]     = 0;
        row_on_clear[H] = 1'b0;
        result_walk[H]  = 1'b0;
        idle(5);
        read_expect(head_address(H, ROWS_INVALID_OFFSET), rows_invalid_value[H]);
        read_expect(head_address(H, FRAMES_OUT_OFFSET), frames_out_value[H]);
        read_expect(head_address(H, RESULT_FIFO_HIGH_OFFSET), 32'(result_high_value[H]));
      end
      check(rows_invalid_value[H] < 60 && frames_out_value[H] < 60, "eth_tx counters were cleared");
    end
  endtask

  // Reads of every mem counter of head 0 while all of them count, with the age of
  // each value against the bench's history
  int longest_age = 0;

  task automatic test_snapshot_age();
    if (fault == "stuck_snapshot")
      force dut.head[0].block_registers.snapshot_index = 4'd0;
    for (int k = 0; k < MEM; k++)
      increment_rate[0][k] = 400;
    idle(400);
    for (int i = 0; i < 330; i++) begin
      int k = i % MEM;
      int unsigned now;
      int age;
      logic [31:0] value;
      read_value(head_address(0, MEM_OFFSET[k]), value);
      now = mem_cycle;
      age = -1;
      for (int a = 0; a < 1024 && age < 0; a++)
        if (counter_history[0][k][(now - a) % 1024] == value)
          age = a;
      check(value <= counter_value[0][k] || is_level(k),
            $sformatf("counter %0d read %0d ahead of %0d", k, value, counter_value[0][k]));
      check(age >= 0 && age <= SNAPSHOT_AGE, $sformatf("counter %0d read %0d, %0d mem clocks old", k, value, age));
      if (age > longest_age)
        longest_age = age;
    end
    for (int k = 0; k < MEM; k++)
      increment_rate[0][k] = 0;
  endtask

  // Accesses to the control unit: answered, never answered, answered late, and a late
  // answer meeting the next access
  task automatic test_bus_timeout();
    logic [31:0] data;
    logic [1:0]  status;
    int unsigned answers;

    bus(1'b0, 16'h5000, '0, data, status, 100, 1'b0);
    check(status == DONE && data == 32'hCAFE_5000, $sformatf("read 5000: %h status %0d", data, status));
    bus(1'b1, head_address(2, 'h048), 32'd125000, data, status, 100, 1'b0);
    check(status == DONE, $sformatf("write 3048 status %0d", status));
    check(bus_requests == 2 && bus_answers == 2, $sformatf("%0d bus requests, %0d answers", bus_requests, bus_answers));

    // never answered
    bus_silent = 16'h5080;
    bus(1'b0, 16'h5080, '0, data, status, BUS_TIMEOUT + 100, 1'b0);
    check(status == NO_ANSWER && data == 32'd0, $sformatf("silent read: %h status %0d", data, status));
    check(last_cycles >= BUS_TIMEOUT && last_cycles <= BUS_TIMEOUT + 8,
          $sformatf("silent read ended after %0d clocks", last_cycles));
    read_expect(16'h0000, 32'h4954_4F46);

    // answered after the timeout, while the port is idle
    bus_silent = 16'h5081;
    bus_late   = BUS_TIMEOUT + 60;
    answers    = bus_answers;
    bus(1'b0, 16'h5081, '0, data, status, BUS_TIMEOUT + 100, 1'b0);
    check(status == NO_ANSWER && data == 32'd0, $sformatf("late read: %h status %0d", data, status));
    idle(120);
    check(bus_answers == answers + 1, "the late answer came");
    bus(1'b0, 16'h5000, '0, data, status, 100, 1'b0);
    check(status == DONE && data == 32'hCAFE_5000, $sformatf("read 5000 after a late answer: %h status %0d", data, status));
    read_expect(16'h0012, 32'hC0A8_0A02);
    bus_silent = 16'hFFFF;
    bus_late   = 0;
  endtask

  // The late answer lands while the next access to the control unit waits for its own,
  // and must be dropped for its tag.
  task automatic test_late_answer_next();
    logic [31:0] data;
    logic [1:0]  status;
    if (fault == "tag_ignored")
      force dut.bus_answered = dut.bus_ack;
    bus_silent = 16'h5082;
    bus_late   = BUS_TIMEOUT + 6;
    bus_delay  = 20;
    bus(1'b0, 16'h5082, '0, data, status, BUS_TIMEOUT + 100, 1'b0);
    check(status == NO_ANSWER, $sformatf("late read status %0d", status));
    bus(1'b0, 16'h5000, '0, data, status, 100, 1'b0);
    check(status == DONE && data == 32'hCAFE_5000,
          $sformatf("read 5000 takes the late answer of 5082: %h status %0d", data, status));
    check(stale_answers == 1, $sformatf("%0d stale answers while 5000 waited, expected 1", stale_answers));
    bus_silent = 16'hFFFF;
    bus_late   = 0;
    bus_delay  = 3;
  endtask

  // The flash loader and the host both keep a request waiting: each makes its next
  // request in the clock after its acknowledge. Each is served in turn, and the
  // loader's writes land where it sent them.
  int unsigned host_done = 0, load_done = 0;
  bit          loading = 1'b0;
  int          longest_load = 0;

  task automatic load(input bit write, input logic [15:0] address, input logic [31:0] data,
                      output logic [1:0] status);
    int cycles = 0;
    load_write = write;
    load_addr  = address;
    load_wdata = data;
    load_req   = 1'b1;
    load_outstanding = 1'b1;
    tick();
    load_req = 1'b0;
    while (!load_ack && cycles < 2000) begin
      tick();
      cycles++;
    end
    check(load_ack, $sformatf("load access to %h not answered", address));
    if (cycles > longest_load)
      longest_load = cycles;
    status = load_status;
    load_outstanding = 1'b0;
  endtask

  task automatic test_loader();
    logic [31:0] expected [HEADS];
    if (fault == "host_first")
      force dut.last_was_load = 1'b0;
    loading = 1'b1;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          logic [1:0] status;
          int h = i % HEADS;
          expected[h] = 32'(16'(next_random()));
          load(1'b1, head_address(h, 'h002), expected[h], status);
          check(status == DONE, $sformatf("load write status %0d", status));
          load_done++;
        end
        loading = 1'b0;
      end
      begin
        while (loading) begin
          logic [31:0] data;
          logic [1:0]  status;
          bus(1'b0, 16'h0012, '0, data, status, 40, 1'b0, 1'b0);
          if (!loading)
            break;
          check(status == DONE && data == 32'hC0A8_0A02, $sformatf("host read during loads %h", data));
          host_done++;
        end
      end
    join
    check(load_done == 400, $sformatf("%0d load accesses", load_done));
    tick();
    check(host_done > 300, $sformatf("host served %0d times beside 400 load accesses", host_done));
    check(longest_load <= 16, $sformatf("a load access waited %0d clocks", longest_load));
    for (int h = 0; h < HEADS; h++)
      read_expect(head_address(h, 'h002), expected[h] & 32'hFFFF);
  endtask

  // Host writes of gains, offsets and the commit of a head whose calibration the flash
  // loader still has to write are answered busy and change nothing. Other registers,
  // other heads and the loader's own writes go through.
  task automatic test_load_hold();
    logic [1:0]  status;
    int unsigned commits;
    calibration_loading = 4'b0100;
    if (fault == "no_hold") force dut.held = 1'b0;
    commits = commit_count[2];
    write_expect(head_address(2, 'h002), 32'h4800, BUSY);
    write_expect(head_address(2, 'h003), 32'h4801, BUSY);
    write_expect(head_address(2, 'h407), 32'h123, BUSY);
    write_expect(head_address(2, 'h67F), 32'h456, BUSY);
    write_expect(head_address(2, 'h000), 32'h2, BUSY);
    read_expect(head_address(2, 'h002), 32'(HEAD_CFG_RESET.gain_a));
    read_expect(head_address(2, 'h407), 32'h0);
    write_expect(head_address(2, 'h004), 32'h21);
    read_expect(head_address(2, 'h004), 32'h21);
    write_expect(head_address(1, 'h002), 32'h4802);
    read_expect(head_address(1, 'h002), 32'h4802);
    idle(2000);
    check(commit_count[2] == commits, $sformatf("head 2 committed %0d times while loading",
                                                 commit_count[2] - commits));
    load(1'b1, head_address(2, 'h002), 32'h3333, status);
    check(status == DONE, $sformatf("loader write of GAIN_A answered %0d", status));
    load(1'b1, head_address(2, 'h407), 32'h0AB, status);
    check(status == DONE, $sformatf("loader write of OFFSET answered %0d", status));
    load_done += 2;
    idle(2);
    read_expect(head_address(2, 'h002), 32'h3333);
    read_expect(head_address(2, 'h407), 32'h0AB);
    calibration_loading = '0;
    write_expect(head_address(2, 'h002), 32'h4800);
    read_expect(head_address(2, 'h002), 32'h4800);
  endtask

  // run one scenario
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "reset_values";

    start_up();
    if (fault == "late_answer")
      force dut.reg_ack = 1'b0;
    case (name)
      "reset_values":    test_reset_values();
      "receive_port":    test_receive_port();
      "offset_table":    test_offset_table();
      "config_mid_frame": test_config_mid_frame();
      "counters":        test_counters();
      "busy_offsets":    test_busy_offsets();
      "mem_reset":       test_mem_reset();
      "eth_reset":       test_eth_reset();
      "counter_clears":  test_counter_clears();
      "snapshot_age":    test_snapshot_age();
      "bus_timeout":     test_bus_timeout();
      "late_answer_next": test_late_answer_next();
      "loader":          test_loader();
      "load_hold":       test_load_hold();
      default:           check(1'b0, {"unknown scenario ", name});
    endcase
    idle(20);
    check(reg_acks == access_count, $sformatf("%0d host acknowledges for %0d accesses", reg_acks, access_count));
    check(load_acks == load_done, $sformatf("%0d load acknowledges for %0d load accesses", load_acks, load_done));

    if (errors == 0 && name == "snapshot_age")
      $display("PASS %s (%0d accesses, oldest counter read %0d mem clocks)", name, access_count, longest_age);
    else if (errors == 0 && name == "loader")
      $display("PASS %s (%0d host and %0d load accesses, longest load wait %0d clocks)", name, host_done,
               load_done, longest_load);
    else if (errors == 0 && name == "config_mid_frame")
      $display("PASS %s (%0d accesses, %0d busy, settings crossing at most %0d mem clocks)",
               name, access_count, busy_count, longest_crossing);
    else if (errors == 0)
      $display("PASS %s (%0d accesses, %0d busy)", name, access_count, busy_count);
    else
      $display("FAIL %s (%0d errors)", name, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
