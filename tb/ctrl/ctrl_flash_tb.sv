// ctrl_flash against the SPI flash model, one scenario a run (+test=name, +fault=name)

`timescale 1ns / 1ps

module ctrl_flash_tb;

  localparam int  FLASH_SCALE = 100;
  localparam real CLOCK_NS    = 8.0;
  localparam real ERASE_NS    = 45.0e6 / FLASH_SCALE;

  localparam logic [6:0] FLASH_COMMAND = 7'h00;
  localparam logic [6:0] FLASH_ADDRESS = 7'h01;
  localparam logic [6:0] FLASH_STATUS  = 7'h02;
  localparam logic [6:0] FLASH_ID      = 7'h03;
  localparam logic [6:0] FLASH_BUFFER  = 7'h40;

  localparam logic [3:0] READ_ID = 4'd1, READ = 4'd2, PROGRAM = 4'd3, ERASE = 4'd4,
                         READ_STATUS = 4'd5, LOAD = 4'd6;

  localparam int RECORD_BYTES = 1292;
  localparam int ENTRIES      = 640;

  logic clk = 0, rst_n = 0;
  always #(CLOCK_NS / 2) clk = ~clk;

  logic        bus_req = 0, bus_write = 0;
  logic [6:0]  bus_offset = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic [1:0]  bus_status;

  logic        load_req, load_write, load_ack = 0;
  logic [15:0] load_addr;
  logic [31:0] load_wdata;
  logic [1:0]  load_status = '0;
  logic [3:0]  calibration_loading;

  logic        flash_sck, flash_cs_n;
  logic [3:0]  flash_io_out, flash_io_oe;
  wire  [3:0]  flash_io_in;

  ctrl_flash #(.TIME_SCALE(FLASH_SCALE)) dut (
    .clk, .rst_n,
    .bus_req, .bus_write, .bus_offset, .bus_wdata, .bus_ack, .bus_rdata, .bus_status,
    .load_req, .load_write, .load_addr, .load_wdata, .load_ack, .load_status,
    .calibration_loading,
    .flash_sck, .flash_cs_n, .flash_io_out, .flash_io_oe, .flash_io_in
  );

  // The flash clock leaves through USRMCLK, so the model takes it from that primitive.
  USRMCLK usrmclk (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  wire pin_sck  = usrmclk.CCLK;
  wire pin_di   = flash_io_oe[0] ? flash_io_out[0] : 1'bz;
  wire pin_wp   = flash_io_oe[2] ? flash_io_out[2] : 1'b1;
  wire pin_hold = flash_io_oe[3] ? flash_io_out[3] : 1'b1;
  wire pin_do;

  assign flash_io_in = {pin_hold, pin_wp, pin_do, pin_di};

  spi_flash #(.TIME_SCALE(FLASH_SCALE)) flash (
    .sck(pin_sck), .cs_n(flash_cs_n), .di(pin_di), .do_(pin_do), .wp_n(pin_wp), .hold_n(pin_hold)
  );

  // checks
  string test, fault;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.0f ns: %s", $realtime, message);
  endtask

  int contention = 0;
  always @(posedge clk) if (flash_io_oe[1] && !flash_cs_n) contention++;

  // every access is answered on the third clock after bus_req
  int since_request = -1;
  int answer_clocks = 3;
  always @(posedge clk) begin
    if (bus_ack && since_request != answer_clocks)
      fail($sformatf("answer %0d clocks after bus_req", since_request));
    if (bus_req) since_request = 1;
    else if (since_request > 0) since_request++;
    if (bus_ack) since_request = -1;
  end

  // register port of ctrl_regs as seen by the loader: answered after three clocks, or
  // after port_clocks with an OFFSET write answered busy until offset_cross clocks after
  // the one before it was answered done, as the register file does while that write
  // crosses to mem
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    logic        write;
  } access_t;

  access_t loads [$];
  access_t open_access;
  int      ack_wait = 0;
  logic [15:0] busy_address = 16'hFFFF;  // answered busy ...
  int          busy_answers = 0;         // ... this many times
  int          port_clocks  = 3;
  int          offset_cross = 0;
  longint      cycle = 0;
  longint      offset_done = -1000;

  always @(posedge clk) begin
    cycle++;
    load_ack <= 1'b0;
    if (ack_wait > 0) begin
      if (load_addr !== open_access.address || load_wdata !== open_access.data ||
          load_write !== open_access.write)
        fail("master port inputs changed before load_ack");
      ack_wait--;
      if (ack_wait == 0) begin
        load_ack    <= 1'b1;
        load_status <= 2'd0;
        if (open_access.address == busy_address && busy_answers > 0 && fault != "no_busy") begin
          load_status <= 2'd2;
          busy_answers--;
        end else if (open_access.address[11:10] == 2'b01) begin
          if (cycle - offset_done < offset_cross)
            load_status <= 2'd2;
          else
            offset_done = cycle;
        end
      end
    end
    if (load_req) begin
      if (ack_wait > 0) fail("load_req while a request is open");
      if (!calibration_loading[load_addr[13:12] - 2'd1] || fault == "drop_loading")
        fail($sformatf("load write to %h with calibration_loading %b", load_addr, calibration_loading));
      open_access = '{load_addr, load_wdata, load_write};
      loads.push_back(open_access);
      ack_wait = port_clocks;
    end
  end

  // bus access, answered within 64 clocks
  task automatic access(input bit write, input logic [6:0] offset, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic [1:0] status);
    int waited = 0;
    // The request changes 1 ns after the edge. Set with <= at the edge, the clock in which
    // the RTL and the answer check first see it followed Verilator's order of evaluation,
    // and -O0, -fno-gate and --coverage-line builds failed the read case.
    @(posedge clk);
    #1;
    bus_req    = 1'b1;
    bus_write  = write;
    bus_offset = offset;
    bus_wdata  = wdata;
    @(posedge clk);
    #1;
    bus_req = 1'b0;
    while (!bus_ack) begin
      @(posedge clk);
      if (++waited > 64) begin
        fail($sformatf("no answer to offset %h within 64 clocks", offset));
        break;
      end
    end
    rdata  = bus_rdata;
    status = bus_status;
  endtask

  // busy answers are repeated, as the host would
  task automatic write_register(input logic [6:0] offset, input logic [31:0] value);
    logic [31:0] rdata;
    logic [1:0]  status;
    int tries = 0;
    do begin
      access(1, offset, value, rdata, status);
      if (status == 2'd2) #(1000);
      tries++;
    end while (status == 2'd2 && tries < 20000);
    if (status != 2'd0)
      fail($sformatf("write of %h to offset %h answered %0d", value, offset, status));
  endtask

  task automatic read_register(input logic [6:0] offset, output logic [31:0] value);
    logic [1:0] status;
    int tries = 0;
    do begin
      access(0, offset, '0, value, status);
      if (status == 2'd2) #(1000);
      tries++;
    end while (status == 2'd2 && tries < 20000);
    if (status != 2'd0) fail($sformatf("read of offset %h answered %0d", offset, status));
  endtask

  task automatic wait_idle(input realtime limit = 5.0e6);
    logic [31:0] value;
    realtime start = $realtime;
    do begin
      #(2000);
      read_register(FLASH_STATUS, value);
    end while (value[0] && $realtime - start < limit);
    if (value[0]) fail("FLASH_STATUS stays busy");
  endtask

  task automatic command(input logic [3:0] op, input int bytes = 1);
    write_register(FLASH_COMMAND, {15'd0, 9'(bytes - 1), 4'd0, op});
  endtask

  // calibration records
  function automatic logic [31:0] crc32(input logic [7:0] data [], input int length);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] gain_a(input int head);  return 16'h3000 + 16'(head * 16'h111); endfunction
  function automatic logic [15:0] gain_b(input int head);  return 16'h5000 - 16'(head * 16'h0F0); endfunction
  function automatic logic [11:0] offset(input int head, input int entry);
    return 12'((entry * 37 + head * 1001 + 5) % 4096);
  endfunction

  // kind: 0 good, 1 bad CRC, 2 bad magic
  task automatic store_record(input int head, input int kind);
    logic [7:0] record [] = new[RECORD_BYTES];
    logic [31:0] crc;
    int unsigned base = 32'h40_0000 + 32'h1000 * head;
    {record[0], record[1], record[2], record[3]} = kind == 2 ? 32'h4341_4C30 : 32'h4341_4C31;
    {record[4], record[5]} = gain_a(head);
    {record[6], record[7]} = gain_b(head);
    for (int e = 0; e < ENTRIES; e++)
      {record[8 + 2 * e], record[9 + 2 * e]} = {4'hA, offset(head, e)};
    crc = crc32(record, 1288);
    if (kind == 1) crc ^= 32'h0000_0100;
    {record[1291], record[1290], record[1289], record[1288]} = crc;
    for (int i = 0; i < RECORD_BYTES; i++) flash.poke(base + i, record[i]);
  endtask

  // the writes of one head's record, in the order of the specification, with writes
  // answered busy sent again with the same address and data
  task automatic check_loads(input int head, input bit expected, input int stop_at = -1);
    logic [15:0] block = 16'h1000 * 16'(head + 1);
    access_t want [$];
    access_t got [$];
    want.push_back('{block + 16'h002, {16'd0, gain_a(head)}, 1'b1});
    want.push_back('{block + 16'h003, {16'd0, gain_b(head)}, 1'b1});
    for (int e = 0; e < ENTRIES; e++)
      want.push_back('{block + 16'h400 + 16'(e), {16'd0, 4'hA, offset(head, e)}, 1'b1});
    want.push_back('{block, 32'h2, 1'b1});
    if (stop_at >= 0) want = want[0:stop_at];
    foreach (loads[i])
      if (loads[i].address[15:12] == block[15:12])
        if (got.size() == 0 || loads[i].address != got[$].address || loads[i].data != got[$].data)
          got.push_back(loads[i]);
    if (!expected) begin
      if (got.size() != 0) fail($sformatf("head %0d has a bad record and got %0d writes", head, got.size()));
      return;
    end
    if (got.size() != want.size())
      fail($sformatf("head %0d got %0d writes, expected %0d", head, got.size(), want.size()));
    foreach (want[i]) begin
      if (i >= got.size()) break;
      if (got[i] != want[i]) begin
        fail($sformatf("head %0d write %0d is %h <= %h (write %b), expected %h <= %h", head, i,
                       got[i].address, got[i].data, got[i].write, want[i].address, want[i].data));
        break;
      end
    end
  endtask

  task automatic check_status_masks(input logic [3:0] loaded, input logic [3:0] invalid,
                                    input logic [3:0] given_up = 4'b0000);
    logic [31:0] value;
    if (calibration_loading != 4'b0000)
      fail($sformatf("calibration_loading %b after the load", calibration_loading));
    read_register(FLASH_STATUS, value);
    if (value[19:16] != loaded || value[23:20] != invalid || value[27:24] != given_up)
      fail($sformatf("FLASH_STATUS %h, expected loaded %b, invalid %b and given up %b", value,
                     loaded, invalid, given_up));
  endtask

  // scenarios
  task automatic startup_load();
    wait_idle();
    check_loads(0, 1);
    check_loads(1, 0);
    check_loads(2, 0);
    check_loads(3, 0);
    check_status_masks(4'b0001, 4'b1110);
    $display("start-up load: %0d accesses on the master port", loads.size());
  endtask

  task automatic reload();
    wait_idle();
    loads.delete();
    store_record(3, 0);
    store_record(0, 1);
    command(LOAD);
    if (calibration_loading != 4'b1111)
      fail($sformatf("calibration_loading %b once the load is answered", calibration_loading));
    wait_idle();
    check_loads(0, 0);
    check_loads(3, 1);
    check_status_masks(4'b1000, 4'b0111);
  endtask

  task automatic load_busy();
    int resends = 0;
    wait_idle();
    loads.delete();
    store_record(3, 0);
    busy_address = 16'h1003;
    busy_answers = 5;
    command(LOAD);
    wait_idle();
    foreach (loads[i]) if (loads[i].address == 16'h1003) resends++;
    if (resends != 6) fail($sformatf("GAIN_B of head 0 sent %0d times for 5 busy answers", resends));
    check_loads(0, 1);
    check_loads(3, 1);
    check_status_masks(4'b1001, 4'b0110);
  endtask

  // One write stays busy past 1 ms, so head 0 stops there, is reported given up, and head
  // 3 still loads. The next load clears the report.
  task automatic load_stuck();
    wait_idle();
    loads.delete();
    store_record(3, 0);
    busy_address = 16'h1405;
    busy_answers = 1_000_000;
    command(LOAD);
    wait_idle();
    check_loads(0, 1, 7);
    check_loads(3, 1);
    check_status_masks(4'b1000, 4'b0110, 4'b0001);
    busy_answers = 0;
    command(LOAD);
    wait_idle();
    check_status_masks(4'b1001, 4'b0110);
  endtask

  // Four good records and then four blank ones, timed from the op 6 answer until
  // calibration_loading has cleared. The master port answers as the register file does:
  // 5 clocks after the request, or 20 with +host_busy as if behind a host access every
  // time, and an OFFSET write busy until 16 clocks (0.13 us, a four-phase crossing) after
  // the one before it was answered done.
  task automatic load_time();
    realtime start;
    wait_idle();
    port_clocks  = $test$plusargs("host_busy") ? 20 : 5;
    offset_cross = 16;
    for (int h = 0; h < 4; h++) store_record(h, 0);
    loads.delete();
    command(LOAD);
    start = $realtime;
    wait (calibration_loading == 4'b0000);
    $display("LOAD_TIME good %0.1f us", ($realtime - start) / 1000.0);
    wait_idle();
    for (int h = 0; h < 4; h++) check_loads(h, 1);
    check_status_masks(4'b1111, 4'b0000);

    for (int h = 0; h < 4; h++)
      for (int i = 0; i < RECORD_BYTES; i++)
        flash.poke(32'h40_0000 + 32'h1000 * h + i, 8'hFF);
    loads.delete();
    command(LOAD);
    start = $realtime;
    wait (calibration_loading == 4'b0000);
    $display("LOAD_TIME blank %0.1f us", ($realtime - start) / 1000.0);
    wait_idle();
    for (int h = 0; h < 4; h++) check_loads(h, 0);
    check_status_masks(4'b0000, 4'b1111);
  endtask

  task automatic read_id();
    logic [31:0] value;
    wait_idle();
    command(READ_ID);
    wait_idle();
    read_register(FLASH_ID, value);
    if (value != 32'h00EF_4018) fail($sformatf("FLASH_ID %h", value));
  endtask

  task automatic read_bytes();
    logic [31:0] value;
    wait_idle();
    for (int i = 0; i < 256; i++) flash.poke(32'h40_4100 + i, 8'(i * 7 + 3));
    write_register(FLASH_ADDRESS, 32'h40_4100);
    read_register(FLASH_ADDRESS, value);
    if (value != 32'h40_4100) fail($sformatf("FLASH_ADDRESS reads %h", value));
    command(READ, 256);
    wait_idle();
    for (int w = 0; w < 64; w++) begin
      logic [31:0] expected = {8'(w * 28 + 3), 8'(w * 28 + 10), 8'(w * 28 + 17), 8'(w * 28 + 24)};
      read_register(FLASH_BUFFER + 7'(w), value);
      if (value != expected) begin
        fail($sformatf("FLASH_BUFFER word %0d %h, expected %h", w, value, expected));
        break;
      end
    end
    if (flash.read_commands < 1) fail("no read command seen");
    // six bytes fill words 0 and 1, the rest of word 1 is 0, and word 2 stays
    write_register(FLASH_ADDRESS, 32'h40_4180);
    command(READ, 6);
    wait_idle();
    read_register(FLASH_BUFFER + 7'd1, value);
    if (value != {8'(128 * 7 + 4 * 7 + 3), 8'(128 * 7 + 5 * 7 + 3), 16'd0})
      fail($sformatf("word 1 after a 6-byte read is %h", value));
    read_register(FLASH_BUFFER + 7'd2, value);
    if (value != {8'(8 * 7 + 3), 8'(9 * 7 + 3), 8'(10 * 7 + 3), 8'(11 * 7 + 3)})
      fail($sformatf("word 2 changed by a 6-byte read: %h", value));
  endtask

  task automatic program_page();
    wait_idle();
    for (int w = 0; w < 64; w++)
      write_register(FLASH_BUFFER + 7'(w), 32'h1020_3040 + 32'(w * 32'h0101_0101));
    write_register(FLASH_ADDRESS, 32'h40_4000);
    command(PROGRAM, 256);
    wait_idle();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] word = 32'h1020_3040 + 32'(i / 4 * 32'h0101_0101);
      logic [7:0] expected = word[31 - 8 * (i % 4) -: 8];
      if (flash.peek(32'h40_4000 + i) != expected) begin
        fail($sformatf("byte %0d of the page is %h, expected %h", i, flash.peek(32'h40_4000 + i), expected));
        break;
      end
    end
    if (flash.programs != 1) fail($sformatf("%0d page programs", flash.programs));
    if (flash.wip) fail("busy cleared while the flash is still programming");
  endtask

  // A program of n bytes (+bytes=n, 6 if not given) into an erased page. The flash must
  // then hold buffer bytes 0 to n - 1 and nothing more, FLASH_BUFFER must read as written,
  // and a read of the n bytes with op 2 must return them.
  function automatic logic [7:0] page_byte(input int i);
    return 8'(i * 29 + 8'h51);
  endfunction

  localparam logic [31:0] PAGE = 32'h40_4200;

  task automatic program_bytes();
    int          bytes = 6;
    int          last_word;
    logic [31:0] value;
    logic [31:0] written [64];
    void'($value$plusargs("bytes=%d", bytes));
    last_word = (bytes - 1) / 4;
    wait_idle();
    for (int w = 0; w < 64; w++) begin
      written[w] = {page_byte(4 * w), page_byte(4 * w + 1), page_byte(4 * w + 2), page_byte(4 * w + 3)};
      write_register(FLASH_BUFFER + 7'(w), written[w]);
    end
    write_register(FLASH_ADDRESS, PAGE);
    command(PROGRAM, bytes);
    wait_idle();
    read_register(FLASH_STATUS, value);
    if (value[2:1] != 2'b00) fail($sformatf("FLASH_STATUS %h after the program", value));
    if (flash.programs != 1) fail($sformatf("%0d page programs", flash.programs));

    for (int i = 0; i < 256; i++) begin
      logic [7:0] expected = i < bytes ? page_byte(i) : 8'hFF;
      if (flash.peek(PAGE + i) != expected) begin
        fail($sformatf("flash byte %0d after a program of %0d is %h, expected %h", i, bytes,
                       flash.peek(PAGE + i), expected));
        break;
      end
    end

    for (int w = 0; w < 64; w++) begin
      read_register(FLASH_BUFFER + 7'(w), value);
      if (value != written[w]) begin
        fail($sformatf("FLASH_BUFFER word %0d after a program of %0d reads %h, written %h", w, bytes,
                       value, written[w]));
        break;
      end
    end

    command(READ, bytes);
    wait_idle();
    for (int w = 0; w <= last_word; w++) begin
      logic [31:0] expected;
      for (int b = 0; b < 4; b++)
        expected[31 - 8 * b -: 8] = 4 * w + b < bytes ? page_byte(4 * w + b) : 8'h00;
      read_register(FLASH_BUFFER + 7'(w), value);
      if (value != expected)
        fail($sformatf("word %0d read back after a program of %0d is %h, expected %h", w, bytes,
                       value, expected));
    end
    if (last_word < 63) begin
      read_register(FLASH_BUFFER + 7'(last_word + 1), value);
      if (value != written[last_word + 1])
        fail($sformatf("word %0d changed by the read back: %h", last_word + 1, value));
    end
  endtask

  task automatic erase_sector();
    realtime start;
    wait_idle();
    for (int i = 0; i < 4096; i += 97) flash.poke(32'h40_5000 + i, 8'h00);
    flash.poke(32'h40_6000, 8'h12);
    write_register(FLASH_ADDRESS, 32'h40_5123);
    start = $realtime;
    command(ERASE);
    wait_idle(ERASE_NS * 10);
    if ($realtime - start < ERASE_NS) fail($sformatf("erase done after %0.0f ns", $realtime - start));
    for (int i = 0; i < 4096; i++)
      if (flash.peek(32'h40_5000 + i) != 8'hFF) begin
        fail($sformatf("byte %0d of the sector is %h after the erase", i, flash.peek(32'h40_5000 + i)));
        break;
      end
    if (flash.peek(32'h40_6000) != 8'h12) fail("erase reached the next sector");
    if (flash.erases != 1) fail($sformatf("%0d sector erases", flash.erases));
  endtask

  task automatic read_status();
    logic [31:0] value;
    wait_idle();
    command(READ_STATUS);
    wait_idle();
    read_register(FLASH_STATUS, value);
    if (value[15:8] != 8'h00) fail($sformatf("status register reads %h", value[15:8]));
    begin
      logic [31:0] rdata;
      logic [1:0]  status;
      access(1, FLASH_COMMAND, 32'h7, rdata, status);
      if (status != 2'd1) fail($sformatf("op 7 answered %0d", status));
      access(1, FLASH_ADDRESS, 32'h40_4000, rdata, status);
      access(1, FLASH_COMMAND, {15'd0, 9'd256, 4'd0, READ}, rdata, status);
      if (status != 2'd1) fail($sformatf("a read of 257 bytes answered %0d", status));
      access(1, FLASH_ID, 32'h0, rdata, status);
      if (status != 2'd1) fail($sformatf("a write of FLASH_ID answered %0d", status));
    end
  endtask

  task automatic refuse(input logic [23:0] address);
    logic [31:0] value;
    int commands;
    wait_idle();
    commands = flash.commands;
    write_register(FLASH_ADDRESS, {8'd0, address});
    command(PROGRAM, 16);
    wait_idle();
    read_register(FLASH_STATUS, value);
    if (!value[1]) fail($sformatf("program at %h not refused", address));
    write_register(FLASH_STATUS, 32'h2);
    read_register(FLASH_STATUS, value);
    if (value[1]) fail("refused bit not cleared by a write of 1");
    command(ERASE);
    wait_idle();
    read_register(FLASH_STATUS, value);
    if (!value[1]) fail($sformatf("erase at %h not refused", address));
    if (flash.commands != commands)
      fail($sformatf("%0d flash commands for refused operations", flash.commands - commands));
  endtask

  task automatic timeout();
    logic [31:0] value;
    wait_idle();
    write_register(FLASH_ADDRESS, 32'h40_7000);
    command(ERASE);
    wait_idle(2.0e9 / FLASH_SCALE);
    read_register(FLASH_STATUS, value);
    if (!value[2]) fail("no timeout with the write in progress bit stuck");
    write_register(FLASH_STATUS, 32'h4);
    read_register(FLASH_STATUS, value);
    if (value[2]) fail("timeout bit not cleared by a write of 1");
  endtask

  // Reads outside the map answer "no such register" with data 0, whatever the
  // registers beside them hold.
  task automatic no_register();
    logic [31:0] value;
    logic [1:0]  status;
    wait_idle();
    command(READ_ID);
    wait_idle();
    write_register(FLASH_ADDRESS, 32'h40_7654);
    write_register(FLASH_BUFFER, 32'hA5C3_0F96);
    for (int offset = 4; offset < 64; offset++) begin
      access(0, 7'(offset), '0, value, status);
      if (status != 2'd1 || value != 32'h0)
        fail($sformatf("read of offset %02h answered %0d with %h", offset, status, value));
    end
    access(0, FLASH_COMMAND, '0, value, status);
    if (status != 2'd0 || value != 32'h0)
      fail($sformatf("read of FLASH_COMMAND answered %0d with %h", status, value));
  endtask

  // While an erase runs, every read except one of FLASH_STATUS is answered busy.
  task automatic busy_reads();
    logic [6:0]  held [4] = '{FLASH_ADDRESS, FLASH_ID, FLASH_BUFFER, FLASH_COMMAND};
    logic [31:0] value;
    logic [1:0]  status;
    wait_idle();
    write_register(FLASH_ADDRESS, 32'h40_5000);
    command(ERASE);
    foreach (held[i]) begin
      access(0, held[i], '0, value, status);
      if (status != 2'd2)
        fail($sformatf("read of offset %h during an erase answered %0d", held[i], status));
      else if (value != '0)
        fail($sformatf("busy read of offset %h returned %h", held[i], value));
    end
    access(0, FLASH_STATUS, '0, value, status);
    if (status != 2'd0 || !value[0])
      fail($sformatf("read of FLASH_STATUS during an erase answered %0d with %h", status, value));
    wait_idle(ERASE_NS * 10);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "read_id";
    if (!$value$plusargs("fault=%s", fault)) fault = "";

    store_record(0, fault == "bad_crc" ? 1 : 0);
    store_record(1, 1);
    store_record(2, 2);

    case (fault)
      "latency":      answer_clocks++;
      "wrong_id":     flash.id = 24'hEF4017;
      "corrupt_read": flash.corrupt_read = 1;
      "drop_writes":  flash.drop_writes = 1;
      "slow_read":    flash.read_period_limit = 40.0;
      "stuck_busy":   flash.stuck_busy = 1;
      "bad_crc", "data_region", "no_busy", "no_stuck", "drop_loading", "": ;
      default:        fail($sformatf("unknown fault %s", fault));
    endcase
    if (test == "timeout" && fault != "no_stuck") flash.stuck_busy = 1;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    case (test)
      "startup_load": startup_load();
      "reload":       reload();
      "load_busy":    load_busy();
      "load_stuck":   load_stuck();
      "load_time":    load_time();
      "read_id":      read_id();
      "read":         read_bytes();
      "program":      program_page();
      "program_bytes": program_bytes();
      "erase":        erase_sector();
      "status":       read_status();
      "refuse":       begin
                        refuse(fault == "data_region" ? 24'h40_8000 : 24'h3F_FF00);
                        refuse(24'h00_0000);
                      end
      "timeout":      timeout();
      "no_register":  no_register();
      "busy_reads":   busy_reads();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    if (contention) fail($sformatf("io1 driven by the FPGA in %0d clocks with CS# low", contention));
    if (flash.errors) fail($sformatf("%0d flash model errors", flash.errors));
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

  initial begin
    #(50.0e6);
    $display("FAIL %s: time-out", test);
    $finish;
  end

endmodule
