// Host script of a top-level case, run after the case's register writes, one request at a
// time like a host that waits for each reply. One command a line:
//   write ADDR DATA            expect done, repeat while busy
//   expect ADDR DATA STATUS    write and expect that reply status
//   read ADDR MASK VALUE [ST]  expect status ST (done if left out) and (data & MASK) == VALUE
//   poll ADDR MASK VALUE US    read until (data & MASK) == VALUE, at most US microseconds
//   pollby ADDR MASK VALUE US  read every 100 us until (data & MASK) == VALUE, which must be
//                              seen by US microseconds of simulated time
//   within ADDR LOW HIGH       expect done and LOW <= data <= HIGH
//   links                      wait until every head link has sent its last record
//   wait US                    let time pass
//   resend US                  send a request again after US microseconds without a reply (1000 at start)
//   answer US                  from here on a request not answered within US microseconds of its
//                              last byte is an error, unless eth_rx was reset meanwhile, and is sent
//                              again then
//   fault HEAD LEVEL           drive the head's illum_fault_n pin
//   faultwait HEAD LEVEL US    wait until the testbench drives that pin to LEVEL, at most US microseconds
//   link LEVEL                 the PHY's copper link up (1) or down (0)
//   onlimit HEAD CLOCKS        the illumination driver's on-time limit a frame (decimal)
//   sensor HEAD REG VALUE      the head's sensor model holds VALUE in register REG
//   i2cfast HEAD LEVEL         the head's sensor model checks fast-mode (1) or standard timing
//   ontime HEAD MIN MAX        the last whole frame's illumination on-time, in clocks (decimal)
//   note TEXT                  copy the line to the log
// Numbers are hexadecimal except US, HEAD and LEVEL. '#' starts a comment line. A line
// with a field missing fails.

int unsigned host_commands = 0;
int unsigned host_errors   = 0;
bit          host_done     = 0;
logic [15:0] host_seq      = 16'hA000;
real         host_resend   = 1000000.0;
real         host_answer   = 0.0;
realtime     eth_rx_reset_edge = -1.0;

always @(dut.eth_rx_rst_n)
  eth_rx_reset_edge = $realtime;

task automatic host_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [7:0] status, output logic [31:0] result);
  logic [15:0] seq;
  realtime     deadline;
  seq = host_seq;
  host_seq++;
  phy.status_by_seq[seq] = 8'hFF;
  deadline = $realtime + 1000000.0;
  do begin
    realtime resend_at, started;
    started = $realtime;
    if (write) phy.send_write(seq, address, data);
    else       phy.send_read(seq, address);
    phy.wait_sent();
    resend_at = $realtime + host_resend;
    while (phy.status_by_seq[seq] == 8'hFF && $realtime < resend_at && $realtime < deadline)
      #100.0;
    // the interface lets a request in flight at an eth_rx reset go unanswered
    if (phy.status_by_seq[seq] == 8'hFF && host_answer > 0.0 && eth_rx_reset_edge < started
        && dut.eth_rx_rst_n === 1'b1) begin
      host_errors++;
      $display("tb_top: ERROR host request %04x to %04x not answered within %0.1f us, sent again",
               seq, address, host_answer / 1000.0);
    end
  end while (phy.status_by_seq[seq] == 8'hFF && $realtime < deadline);
  status = phy.status_by_seq[seq];
  result = phy.data_by_seq[seq];
endtask

task automatic host_fail(input string line, input string message);
  host_errors++;
  $display("tb_top: ERROR host script at %0.1f us: %s (%s)", $realtime / 1000.0, message, line);
endtask

task automatic host_run(input string path);
  int          file;
  string       line, verb;
  logic [31:0] a, b, c;
  int          d;
  logic [31:0] want_status;
  logic [7:0]  status;
  logic [31:0] result;
  realtime     deadline;

  file = $fopen(path, "r");
  if (file == 0) begin
    host_done = 1;
    return;
  end
  while (!$feof(file)) begin
    line = "";
    if ($fgets(line, file) == 0) break;
    if (line.len() < 2 || line.substr(0, 0) == "#") continue;
    verb = "";
    void'($sscanf(line, "%s", verb));
    host_commands++;
    case (verb)
      "write": begin
        if ($sscanf(line, "%s %h %h", verb, a, b) != 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        for (int tries = 0; tries < 200; tries++) begin
          host_request(1, 16'(a), b, status, result);
          if (status != 8'd2) break;
        end
        if (status != 8'd0) host_fail(line, $sformatf("status %0d", status));
      end
      "expect": begin
        if ($sscanf(line, "%s %h %h %h", verb, a, b, c) != 4) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        host_request(1, 16'(a), b, status, result);
        if (status != 8'(c)) host_fail(line, $sformatf("status %0d", status));
      end
      "read": begin
        if ($sscanf(line, "%s %h %h %h", verb, a, b, c) != 4) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        if ($sscanf(line, "%s %h %h %h %h", verb, a, b, c, want_status) != 5)
          want_status = 0;
        host_request(0, 16'(a), 32'h0, status, result);
        if (status != 8'(want_status) || (result & b) != c)
          host_fail(line, $sformatf("status %0d data %08x", status, result));
      end
      "poll": begin
        if ($sscanf(line, "%s %h %h %h %d", verb, a, b, c, d) != 5) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        deadline = $realtime + d * 1000.0;
        do begin
          host_request(0, 16'(a), 32'h0, status, result);
          if (status == 8'd0 && (result & b) == c) break;
          #2000.0;
        end while ($realtime < deadline);
        if (status != 8'd0 || (result & b) != c)
          host_fail(line, $sformatf("timeout, status %0d data %08x", status, result));
      end
      "pollby": begin
        if ($sscanf(line, "%s %h %h %h %d", verb, a, b, c, d) != 5) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        deadline = d * 1000.0;
        forever begin
          host_request(0, 16'(a), 32'h0, status, result);
          if ((status == 8'd0 && (result & b) == c) || $realtime > deadline) break;
          #100000.0;
        end
        if (status != 8'd0 || (result & b) != c || $realtime > deadline)
          host_fail(line, $sformatf("not by %0d us, status %0d data %08x", d, status, result));
        else
          $display("tb_top: host %04x reads %08x at %0.1f us", 16'(a), result, $realtime / 1000.0);
      end
      "within": begin
        if ($sscanf(line, "%s %h %h %h", verb, a, b, c) != 4) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        host_request(0, 16'(a), 32'h0, status, result);
        if (status != 8'd0 || result < b || result > c)
          host_fail(line, $sformatf("status %0d data %08x", status, result));
      end
      "links":
        wait (link_ended == 4'hF);
      "wait": begin
        if ($sscanf(line, "%s %d", verb, d) != 2) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        #(d * 1000.0);
      end
      "fault": begin
        if ($sscanf(line, "%s %d %d", verb, d, a) != 3 || d < 0 || d > 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        fault_assert[d] = !a[0];
      end
      "resend": begin
        if ($sscanf(line, "%s %d", verb, d) != 2 || d < 1) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        host_resend = d * 1000.0;
      end
      "answer": begin
        if ($sscanf(line, "%s %d", verb, d) != 2 || d < 1) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        host_answer = d * 1000.0;
        host_resend = d * 1000.0;
      end
      "faultwait": begin
        if ($sscanf(line, "%s %d %d %d", verb, d, a, b) != 4 || d < 0 || d > 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        deadline = $realtime + b * 1000.0;
        while (fault_assert[d] != !a[0] && $realtime < deadline)
          #100.0;
        if (fault_assert[d] != !a[0])
          host_fail(line, "timeout");
      end
      "link": begin
        if ($sscanf(line, "%s %d", verb, d) != 2) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        phy_link       = d[0];
        phy.link_down  = !d[0];
      end
      "onlimit": begin
        if ($sscanf(line, "%s %d %d", verb, d, a) != 3 || d < 0 || d > 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        case (d)
          0: head_board[0].illumination.on_limit = longint'(a);
          1: head_board[1].illumination.on_limit = longint'(a);
          2: head_board[2].illumination.on_limit = longint'(a);
          default: head_board[3].illumination.on_limit = longint'(a);
        endcase
      end
      "sensor": begin
        logic [7:0] held;
        if ($sscanf(line, "%s %d %h %h", verb, d, a, b) != 4 || d < 0 || d > 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        case (d)
          0: held = head_board[0].sensor.register_value(int'(a[15:0]));
          1: held = head_board[1].sensor.register_value(int'(a[15:0]));
          2: held = head_board[2].sensor.register_value(int'(a[15:0]));
          default: held = head_board[3].sensor.register_value(int'(a[15:0]));
        endcase
        if (held != b[7:0])
          host_fail(line, $sformatf("sensor holds %02x", held));
      end
      "i2cfast": begin
        if ($sscanf(line, "%s %d %d", verb, d, a) != 3 || d < 0 || d > 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        case (d)
          0: head_board[0].sensor.fast_mode = a[0];
          1: head_board[1].sensor.fast_mode = a[0];
          2: head_board[2].sensor.fast_mode = a[0];
          default: head_board[3].sensor.fast_mode = a[0];
        endcase
      end
      "ontime": begin
        longint last;
        int     low, high;
        if ($sscanf(line, "%s %d %d %d", verb, d, low, high) != 4 || d < 0 || d > 3) begin
          host_fail(line, "cannot read the line");
          continue;
        end
        case (d)
          0: last = head_board[0].illumination.last_frame;
          1: last = head_board[1].illumination.last_frame;
          2: last = head_board[2].illumination.last_frame;
          default: last = head_board[3].illumination.last_frame;
        endcase
        if (last < longint'(low) || last > longint'(high))
          host_fail(line, $sformatf("on-time %0d clocks", last));
      end
      "note":
        $display("tb_top: host %s", line.substr(5, line.len() - 2));
      default:
        host_fail(line, "unknown command");
    endcase
  end
  $fclose(file);
  host_done = 1;
endtask
