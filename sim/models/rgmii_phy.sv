// RGMII PHY at 1 Gb/s, seen from the FPGA pins, with the host behind it

`timescale 1ns / 1ps

module rgmii_phy #(
  // RXC offset from 125 MHz in ppm, positive is faster
  parameter real RX_PPM = 0.0,
  parameter OUT_DIR = ".",
  // With EYE_WINDOW above 0, each half-byte is valid only from EYE_WINDOW before its RXC
  // edge to EYE_WINDOW after it and changes at a random time in between, and RXC is high
  // for RXC_DUTY of the period. At 0 the pins change a quarter period before each edge.
  parameter real EYE_WINDOW = 0.0,
  parameter real RXC_DUTY = 0.5
) (
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd
);

  // addresses of both ends, set by the testbench
  logic [47:0] host_mac  = 48'h02_00_00_00_00_10;
  logic [31:0] host_ip   = 32'hC0A8_0A01;
  logic [15:0] host_port = 16'hC001;
  logic [47:0] dev_mac   = 48'h02_00_00_00_00_01;
  logic [31:0] dev_ip    = 32'hC0A8_0A02;

  // Stream datagrams must go to these, which the testbench keeps in step
  // with the HOST_* registers. They are taken as each frame starts.
  logic [47:0] stream_mac  = 48'hFF_FF_FF_FF_FF_FF;
  logic [31:0] stream_ip   = 32'hFFFF_FFFF;
  logic [15:0] stream_port = 16'h4954;

  // results
  int errors               = 0;
  int frames_checked       = 0;
  int fcs_errors           = 0;
  int tx_er_frames         = 0;
  int damaged_frames       = 0;
  int stream_datagrams     = 0;
  int arp_replies          = 0;
  int reply_count          = 0;
  int head_datagrams [4]   = '{0, 0, 0, 0};

  // A bad frame seen while this is set counts as damaged instead of as an
  // error. The testbench sets it where one cut datagram is expected.
  bit damage_allowed = 0;

  logic [7:0]  status_by_seq [65536];
  logic [31:0] data_by_seq   [65536];
  logic [15:0] reply_seq    [256];
  logic [7:0]  reply_op     [256];
  logic [7:0]  reply_status [256];
  logic [15:0] reply_addr   [256];
  logic [31:0] reply_data   [256];
  realtime     reply_time   [256];

  // files
  integer head_file [4];
  integer log_file;

  initial begin
    for (int h = 0; h < 4; h++)
      head_file[h] = $fopen($sformatf("%s/received_head%0d.bin", OUT_DIR, h), "wb");
    log_file = $fopen($sformatf("%s/frames.log", OUT_DIR), "w");
  end

  task automatic close_files();
    for (int h = 0; h < 4; h++)
      $fclose(head_file[h]);
    $fclose(log_file);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("%t rgmii_phy: ERROR %s", $realtime, message);
    $fdisplay(log_file, "%0.1f error %s", $realtime, message);
  endtask

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    for (int i = 0; i < 8; i++)
      crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    return crc;
  endfunction

  // ------------------------------------------------------------------
  // Frames from the DUT

  logic [7:0]  rx_frame [2048];
  int          rx_length   = 0;
  bit          rx_active   = 0;
  bit          rx_error    = 0;
  int          idle_cycles = 1000;
  bit          seen_frame  = 0;
  realtime     frame_start = 0;
  logic [47:0] start_mac;
  logic [31:0] start_ip;
  logic [15:0] start_port;
  logic [3:0]  low_nibble;
  logic        tx_enable;

  // TXD is taken on both TXC edges. The FPGA already places TXC in the
  // middle of the data, so the PHY's own transmit clock delay is assumed off.
  always @(posedge txc) begin
    low_nibble = txd;
    tx_enable  = tx_ctl;
  end

  always @(negedge txc) begin
    if (tx_enable) begin
      if (!rx_active) begin
        if (seen_frame && idle_cycles < 12)
          fail($sformatf("inter-frame gap of %0d bytes", idle_cycles));
        rx_active   = 1;
        rx_length   = 0;
        rx_error    = 0;
        frame_start = $realtime;
        start_mac   = stream_mac;
        start_ip    = stream_ip;
        start_port  = stream_port;
      end
      if (rx_length < 2048)
        rx_frame[rx_length] = {txd, low_nibble};
      rx_length++;
      if (tx_enable ^ tx_ctl)
        rx_error = 1;
    end else begin
      if (rx_active) begin
        rx_active  = 0;
        seen_frame = 1;
        check_frame();
        idle_cycles = 0;
      end
      idle_cycles++;
    end
  end

  function automatic logic [15:0] get16(input int offset);
    return {rx_frame[offset], rx_frame[offset + 1]};
  endfunction

  function automatic logic [31:0] get32(input int offset);
    return {get16(offset), get16(offset + 2)};
  endfunction

  function automatic logic [47:0] get48(input int offset);
    return {get16(offset), get32(offset + 2)};
  endfunction

  function automatic logic [15:0] ones_sum(input int first, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum += get16(first + i);
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic bad_frame(input string message);
    if (damage_allowed) begin
      damaged_frames++;
      $fdisplay(log_file, "%0.1f damaged %s", frame_start, message);
    end else begin
      fail(message);
    end
  endtask

  task automatic check_frame();
    int          length;
    int          ip;
    int          udp;
    int          payload;
    int          total;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [15:0] source_port;

    frames_checked++;
    if (rx_error)
      tx_er_frames++;

    // preamble, SFD
    for (int i = 0; i < 7; i++)
      if (rx_frame[i] != 8'h55) begin
        bad_frame("preamble");
        return;
      end
    if (rx_frame[7] != 8'hD5) begin
      bad_frame("SFD");
      return;
    end
    length = rx_length - 8;
    if (length < 64 || length > 1522) begin
      bad_frame($sformatf("frame length %0d", length));
      return;
    end

    // FCS
    crc = '1;
    for (int i = 8; i < rx_length - 4; i++)
      crc = crc_byte(crc, rx_frame[i]);
    fcs = {rx_frame[rx_length-1], rx_frame[rx_length-2], rx_frame[rx_length-3], rx_frame[rx_length-4]};
    if (fcs != ~crc) begin
      fcs_errors++;
      bad_frame($sformatf("FCS %08x, expected %08x", fcs, ~crc));
      return;
    end
    if (rx_error) begin
      bad_frame("TX_ER during the frame");
      return;
    end

    // Ethernet
    if (get48(14) != dev_mac) begin
      fail("source MAC");
      return;
    end

    if (get16(20) == 16'h0806) begin
      if (get48(8) != host_mac || get16(22) != 16'h0001 || get16(24) != 16'h0800 ||
          rx_frame[26] != 8'd6 || rx_frame[27] != 8'd4 || get16(28) != 16'h0002 ||
          get48(30) != dev_mac || get32(36) != dev_ip ||
          get48(40) != host_mac || get32(46) != host_ip) begin
        fail("ARP reply fields");
        return;
      end
      arp_replies++;
      $fdisplay(log_file, "%0.1f arp", frame_start);
      return;
    end

    if (get16(20) != 16'h0800) begin
      fail($sformatf("ethertype %04x", get16(20)));
      return;
    end

    // IPv4
    ip = 22;
    total = get16(ip + 2);
    if (rx_frame[ip] != 8'h45 || get16(ip + 6) != 16'h4000 || rx_frame[ip + 8] != 8'd64 ||
        rx_frame[ip + 9] != 8'd17) begin
      fail("IPv4 header fields");
      return;
    end
    if (ones_sum(ip, 20, 0) != 16'hFFFF) begin
      fail("IPv4 header checksum");
      return;
    end
    if (total < 28 || 14 + total > length - 4) begin
      fail($sformatf("IPv4 total length %0d", total));
      return;
    end
    if (get32(ip + 12) != dev_ip) begin
      fail("source IP");
      return;
    end

    // UDP
    udp = ip + 20;
    payload = udp + 8;
    if (get16(udp + 4) != total - 20) begin
      fail($sformatf("UDP length %0d in an IPv4 total length of %0d", get16(udp + 4), total));
      return;
    end
    if (get16(udp + 6) != 0 &&
        ones_sum(udp, total - 20, 32'h11 + get16(udp + 4) + get16(ip + 12) + get16(ip + 14) +
                 get16(ip + 16) + get16(ip + 18)) != 16'hFFFF) begin
      fail("UDP checksum");
      return;
    end
    source_port = get16(udp);

    if (source_port == 16'h4954) begin
      logic [7:0] head;
      if (get48(8) != start_mac || get32(ip + 16) != start_ip || get16(udp + 2) != start_port) begin
        fail("stream destination");
        return;
      end
      if (total - 28 != 1292 || get16(payload) != 16'h4954 || rx_frame[payload + 2] != 8'd1 ||
          rx_frame[payload + 3] > 8'd3 || get16(payload + 8) != 16'd320) begin
        fail("stream payload header");
        return;
      end
      head = rx_frame[payload + 3];
      for (int i = 0; i < 1292; i++)
        $fwrite(head_file[head], "%c", rx_frame[payload + i]);
      $fflush(head_file[head]);
      stream_datagrams++;
      head_datagrams[head]++;
      $fdisplay(log_file, "%0.1f stream %0d %0d %0d %0d", frame_start, head,
                get16(payload + 4), get16(payload + 6), get16(payload + 10));
    end else if (source_port == 16'h4955) begin
      if (get48(8) != host_mac || get32(ip + 16) != host_ip || get16(udp + 2) != host_port) begin
        fail("reply destination");
        return;
      end
      if (total - 28 != 12 || get16(payload) != 16'h4952) begin
        fail("reply payload");
        return;
      end
      data_by_seq[get16(payload + 2)]   = get32(payload + 8);
      status_by_seq[get16(payload + 2)] = rx_frame[payload + 5];
      if (reply_count < 256) begin
        reply_seq[reply_count]    = get16(payload + 2);
        reply_op[reply_count]     = rx_frame[payload + 4];
        reply_status[reply_count] = rx_frame[payload + 5];
        reply_addr[reply_count]   = get16(payload + 6);
        reply_data[reply_count]   = get32(payload + 8);
        reply_time[reply_count]   = frame_start;
      end
      reply_count++;
      $fdisplay(log_file, "%0.1f reply %0d %02x %0d %04x %08x", frame_start, get16(payload + 2),
                rx_frame[payload + 4], rx_frame[payload + 5], get16(payload + 6), get32(payload + 8));
    end else begin
      fail($sformatf("UDP source port %04x", source_port));
    end
  endtask

  // ------------------------------------------------------------------
  // Frames to the DUT

  localparam real PERIOD = 8.0 / (1.0 + RX_PPM * 1.0e-6);

  logic [9:0] send_queue [65536];
  int         send_tag   [65536];
  int         frame_tag = 0;
  int         entries_queued = 0;
  int         entries_sent   = 0;

  // While set, RXC and the receive pins stay low as on a lost link, and the
  // queue waits. Whatever of a frame was sent before stays cut.
  bit         link_down = 0;
  logic [7:0] tx_frame [2048];
  int         tx_length = 0;
  bit         corrupt_next = 0;

  // Data change a quarter period before each RXC edge, so every edge sits in
  // the middle of its half-byte (RGMII-ID, with the clock delay inside the
  // PHY). Edges are placed on absolute times so rounding never accumulates.
  initial begin
    real    cycle_start;
    logic [9:0] entry;
    rxc    = 1'b0;
    rx_ctl = 1'b0;
    rxd    = 4'h0;
    cycle_start = 0.0;
    forever begin
      while (link_down) begin
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        rxd    = 4'h0;
        #(PERIOD);
        cycle_start = $realtime;
      end
      entry = 10'h000;
      if (entries_sent != entries_queued) begin
        entry = send_queue[entries_sent % 65536];
        // the last byte of a register request is logged with its sequence number
        if (send_tag[entries_sent % 65536] != 0)
          $fdisplay(log_file, "%0.1f request %0d", cycle_start + PERIOD, send_tag[entries_sent % 65536] - 1);
        entries_sent++;
      end
      if (EYE_WINDOW > 0.0) begin
        send_eye(cycle_start, entry);
      end else begin
        rx_ctl = entry[9];
        rxd    = entry[3:0];
        #(cycle_start + PERIOD * 0.25 - $realtime);
        rxc = 1'b1;
        #(cycle_start + PERIOD * 0.5 - $realtime);
        rx_ctl = entry[9] ^ entry[8];
        rxd    = entry[7:4];
        #(cycle_start + PERIOD * 0.75 - $realtime);
        rxc = 1'b0;
      end
      cycle_start = cycle_start + PERIOD;
      #(cycle_start - $realtime);
    end
  end

  // One cycle with the eye of EYE_WINDOW. RXC falls at the end of the cycle, so the first
  // half-byte changes after the fall before it.
  task automatic change_between(input real start, input real finish, input logic [4:0] pins);
    #(start + (finish - start) * ($urandom % 1000) / 1000.0 - $realtime);
    {rx_ctl, rxd} = pins;
  endtask

  task automatic send_eye(input real start, input logic [9:0] entry);
    real rise, fall;
    rise = start + PERIOD * (1.0 - RXC_DUTY);
    fall = start + PERIOD;
    change_between(start + EYE_WINDOW, rise - EYE_WINDOW, {entry[9], entry[3:0]});
    #(rise - $realtime);
    rxc = 1'b1;
    change_between(rise + EYE_WINDOW, fall - EYE_WINDOW, {entry[9] ^ entry[8], entry[7:4]});
    #(fall - $realtime);
    rxc = 1'b0;
  endtask

  task automatic queue_entry(input logic valid, input logic error, input logic [7:0] data, input int tag);
    send_queue[entries_queued % 65536] = {valid, error, data};
    send_tag[entries_queued % 65536]   = tag;
    entries_queued++;
  endtask

  // Sends tx_frame[0 .. tx_length-1] with padding, FCS and a 12-byte gap.
  task automatic send_frame(input bit bad_fcs);
    while (tx_length < 60)
      tx_frame[tx_length++] = 8'h00;
    send_unpadded(bad_fcs);
  endtask

  // The same without padding, so a runt can be sent
  task automatic send_unpadded(input bit bad_fcs);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < tx_length; i++)
      crc = crc_byte(crc, tx_frame[i]);
    crc = ~crc;
    if (bad_fcs || corrupt_next)
      crc[0] = ~crc[0];
    corrupt_next = 0;
    for (int i = 0; i < 7; i++)
      queue_entry(1, 0, 8'h55, 0);
    queue_entry(1, 0, 8'hD5, 0);
    for (int i = 0; i < tx_length; i++)
      queue_entry(1, 0, tx_frame[i], 0);
    for (int i = 0; i < 4; i++)
      queue_entry(1, 0, crc[8*i +: 8], (i == 3) ? frame_tag : 0);
    frame_tag = 0;
    for (int i = 0; i < 12; i++)
      queue_entry(0, 0, 8'h00, 0);
  endtask

  task automatic put(input int offset, input int bytes, input logic [63:0] value);
    for (int i = 0; i < bytes; i++)
      tx_frame[offset + i] = value[8*(bytes-1-i) +: 8];
  endtask

  function automatic logic [15:0] tx_sum16(input int first, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum += {tx_frame[first + i], tx_frame[first + i + 1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // Builds a register request in tx_frame. The UDP checksum is filled in
  // when udp_checksum is set, as a host stack would.
  task automatic build_request(input logic [15:0] seq, input logic [7:0] op, input logic [15:0] addr,
                               input logic [31:0] data, input bit udp_checksum);
    logic [15:0] sum;
    put(0, 6, dev_mac);
    put(6, 6, host_mac);
    put(12, 2, 16'h0800);
    put(14, 2, 16'h4500);
    put(16, 2, 16'd40);
    put(18, 2, 16'h1234);
    put(20, 2, 16'h4000);
    put(22, 2, 16'h4011);
    put(24, 2, 16'h0000);
    put(26, 4, host_ip);
    put(30, 4, dev_ip);
    put(24, 2, ~tx_sum16(14, 20, 0));
    put(34, 2, host_port);
    put(36, 2, 16'h4955);
    put(38, 2, 16'd20);
    put(40, 2, 16'h0000);
    put(42, 2, 16'h4952);
    put(44, 2, seq);
    put(46, 1, op);
    put(47, 1, 8'h00);
    put(48, 2, addr);
    put(50, 4, data);
    tx_length = 54;
    if (udp_checksum) begin
      sum = ~tx_sum16(34, 20, 32'h11 + 32'd20 + host_ip[31:16] + host_ip[15:0] + dev_ip[31:16] + dev_ip[15:0]);
      put(40, 2, (sum == 0) ? 16'hFFFF : sum);
    end
  endtask

  task automatic send_request(input logic [15:0] seq, input logic [7:0] op, input logic [15:0] addr,
                              input logic [31:0] data);
    build_request(seq, op, addr, data, seq[0]);
    frame_tag = int'(seq) + 1;
    send_frame(0);
  endtask

  task automatic send_read(input logic [15:0] seq, input logic [15:0] addr);
    send_request(seq, 8'd1, addr, 32'h0);
  endtask

  task automatic send_write(input logic [15:0] seq, input logic [15:0] addr, input logic [31:0] data);
    send_request(seq, 8'd2, addr, data);
  endtask

  task automatic send_arp_request(input logic [31:0] target_ip);
    put(0, 6, 48'hFF_FF_FF_FF_FF_FF);
    put(6, 6, host_mac);
    put(12, 2, 16'h0806);
    put(14, 2, 16'h0001);
    put(16, 2, 16'h0800);
    put(18, 1, 8'd6);
    put(19, 1, 8'd4);
    put(20, 2, 16'h0001);
    put(22, 6, host_mac);
    put(28, 4, host_ip);
    put(32, 6, 48'h0);
    put(38, 4, target_ip);
    tx_length = 42;
    send_frame(0);
  endtask

  task automatic wait_sent();
    while (entries_sent != entries_queued)
      @(posedge rxc);
  endtask

  // Waits for the reply with this sequence number, up to timeout_ns. A
  // timeout of zero only looks at the replies already received.
  task automatic wait_reply(input logic [15:0] seq, input real timeout_ns, output bit found, output int index);
    realtime limit;
    limit = $realtime + timeout_ns;
    found = 0;
    index = -1;
    do begin
      for (int i = 0; i < reply_count && i < 256; i++)
        if (reply_seq[i] == seq) begin
          found = 1;
          index = i;
        end
      if (!found && $realtime < limit)
        #100;
    end while (!found && $realtime < limit);
  endtask

  // ------------------------------------------------------------------
  // Script: one command a line, numbers in hex, # starts a comment.
  //   read <seq> <addr>
  //   write <seq> <addr> <data>
  //   arp <ip>
  //   badfcs               the next frame gets a wrong FCS
  //   wait <ns, decimal>
  //   idle                 wait until everything queued has been sent
  task automatic run_script(input string file_name);
    integer      file;
    integer      count;
    string       line;
    string       command;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    int          delay;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail({"cannot open script ", file_name});
      return;
    end
    while (!$feof(file)) begin
      line = "";
      count = $fgets(line, file);
      command = "";
      if (count > 0)
        count = $sscanf(line, "%s", command);
      if (count < 1 || command.len() == 0 || command[0] == "#")
        continue;
      if (command == "read") begin
        count = $sscanf(line, "%s %h %h", command, a, b);
        send_read(a[15:0], b[15:0]);
      end else if (command == "write") begin
        count = $sscanf(line, "%s %h %h %h", command, a, b, c);
        send_write(a[15:0], b[15:0], c);
      end else if (command == "arp") begin
        count = $sscanf(line, "%s %h", command, a);
        send_arp_request(a);
      end else if (command == "badfcs") begin
        corrupt_next = 1;
      end else if (command == "wait") begin
        count = $sscanf(line, "%s %d", command, delay);
        #(delay * 1.0);
      end else if (command == "idle") begin
        wait_sent();
      end else begin
        fail({"unknown script command ", command});
      end
    end
    $fclose(file);
  endtask

endmodule
