// eth_top with the RGMII PHY model, four head queues and a register file

`timescale 1ns / 1ps

module tb_eth #(
  parameter real RX_PPM = 100.0,
  // planted faults, 0 for none: 1 one TXD bit flipped inside a stream frame,
  // 2 res_ready raised during an eth_tx reset, 3 reg_addr changed before its
  // acknowledge, 4 TX_CTL unknown for a cycle, 5 the interlock between
  // register accesses and stream headers removed, 6 the queued row end flag
  // ignored by the MAC, 7 head_idle raised while the held head is on the wire,
  // 8 rows sent while the link is down, 9 receive copies kept through an
  // eth_rx reset
  parameter int FAULT = 0,
  // eth_rx from the PLL 4 model of itof_clocks, reset while it is unlocked
  parameter bit RX_PLL = 0,
  // with RX_PLL, a PHY whose pins are valid only 1.2 ns either side of each RXC edge at
  // 45% duty, eth_rx 2.0 ns of clock tree after PLL 4 and the eye search stepping PLL 4
  parameter bit RX_EYE = 0
);

  localparam int MAX_WORDS  = 16384;
  localparam int ROW_WORDS  = 322;
  localparam int QUEUE_SIZE = 1024;

  // transmitter states and kinds, as numbered in eth_tx
  localparam logic [2:0] TX_PREP = 3'd2;
  localparam logic [2:0] TX_BODY = 3'd5;
  localparam logic [2:0] TX_GAP  = 3'd7;
  localparam logic [1:0] STREAM  = 2'd0;

  // clocks
  logic tx_clk   = 1'b0;
  logic tx_clk90 = 1'b0;
  logic tx_rst_n;
  logic rx_clk;
  logic rx_rst_n;
  logic rx_phase_step, rx_phase_earlier, rx_aligned;
  logic rxc;
  logic rx_reset_n;

  // driven at time zero, so the reset edge reaches the DUT's flops
  initial begin
    tx_rst_n   = 1'b0;
    rx_reset_n = 1'b0;
  end

  // receive clock and reset
  logic rx_locked;

  if (RX_PLL) begin : receive_pll
    logic clk25 = 1'b0;
    logic unused_mem, unused_mem_ext, unused_proc, unused_tx, unused_tx90;
    logic unused_mem_locked, unused_proc_locked, unused_tx_locked;
    logic lock_reset_n;
    logic pll_clk;

    always #20 clk25 = ~clk25;

    itof_clocks clocks (
      .clk25, .rgmii_rxc(rxc),
      .eth_rx_phase_step(RX_EYE ? rx_phase_step : 1'b0), .eth_rx_phase_earlier(rx_phase_earlier),
      .mem_clk(unused_mem), .mem_ext_clk(unused_mem_ext), .proc_clk(unused_proc),
      .eth_tx_clk(unused_tx), .eth_tx_clk90(unused_tx90), .eth_rx_clk(pll_clk),
      .mem_locked(unused_mem_locked), .proc_locked(unused_proc_locked),
      .eth_tx_locked(unused_tx_locked), .eth_rx_locked(rx_locked)
    );

    if (RX_EYE) begin : clock_tree
      always @(pll_clk)
        rx_clk <= #(2.0) pll_clk;
    end else begin : no_tree
      assign rx_clk = pll_clk;
    end

    reset_sync reset_eth_rx (.clk(rx_clk), .arst_n(rx_locked), .rst_n(lock_reset_n));

    assign rx_rst_n = lock_reset_n && rx_reset_n;
  end else begin : receive_direct
    assign rx_clk    = rxc;
    assign rx_locked = 1'b1;
    assign rx_rst_n  = rx_reset_n;
  end

  always #4 tx_clk = ~tx_clk;

  initial begin
    #2;
    forever #4 tx_clk90 = ~tx_clk90;
  end

  // DUT
  logic             rgmii_txc;
  logic             rgmii_tx_ctl;
  logic [3:0]       rgmii_txd;
  logic             rgmii_rx_ctl;
  logic [3:0]       rgmii_rxd;
  logic [3:0]       res_valid;
  logic [3:0]       res_ready;
  logic [3:0][35:0] res_data;
  logic [3:0]       res_row_ready;
  logic [3:0]       res_end_flag;
  logic             reg_req;
  logic             reg_write;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic [1:0]       reg_status;
  logic [47:0]      dev_mac;
  logic [31:0]      dev_ip;
  logic [47:0]      host_mac;
  logic [31:0]      host_ip;
  logic [15:0]      host_port;
  logic [31:0]      stat_tx_frames;
  logic [31:0]      stat_rx_frames;
  logic [31:0]      stat_rx_errors;
  logic [31:0]      stat_rx_status;
  logic [3:0]       head_hold   = '0;
  logic [3:0]       head_idle;
  logic [3:0]       row_sent;
  logic [3:0]       row_sent_invalid;
  logic [3:0]       frame_sent;
  logic             phy_link_up = 1'b1;

  // rows are numbered 0 to 7 in each frame of this testbench
  eth_top #(.ROWS(8)) dut (.*);

  // PHY, with an optional bit flip on the way in
  logic [3:0] phy_txd;
  logic       corrupt_now = 1'b0;

  assign phy_txd = rgmii_txd ^ {3'b000, corrupt_now};

  rgmii_phy #(.RX_PPM(RX_PPM), .EYE_WINDOW(RX_EYE ? 1.2 : 0.0), .RXC_DUTY(RX_EYE ? 0.45 : 0.5)) phy (
    .txc    (rgmii_txc),
    .tx_ctl (rgmii_tx_ctl),
    .txd    (phy_txd),
    .rxc    (rxc),
    .rx_ctl (rgmii_rx_ctl),
    .rxd    (rgmii_rxd)
  );

  integer log_file;
  int     failures = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%t tb_eth: FAIL %s", $realtime, message);
      $fdisplay(log_file, "%0.1f fail %s", $realtime, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Register file on the eth_tx side, reset with eth_tx like the registers
  // it stands in for. Scratch registers live at 0x0100 to 0x010F.

  logic [31:0] head_enable;
  logic [15:0] dev_mac_hi;
  logic [31:0] dev_mac_lo;
  logic [31:0] dev_ip_reg;
  logic [15:0] host_mac_hi;
  logic [31:0] host_mac_lo;
  logic [31:0] host_ip_reg;
  logic [15:0] host_port_reg;
  logic [31:0] scratch [16];
  logic [2:0]  ack_delay;
  logic [15:0] lfsr = 16'hACE1;
  int          bus_accesses = 0;
  bit          ack_in_prep  = 0;

  assign dev_mac   = {dev_mac_hi, dev_mac_lo};
  assign dev_ip    = dev_ip_reg;
  assign host_mac  = {host_mac_hi, host_mac_lo};
  assign host_ip   = host_ip_reg;
  assign host_port = host_port_reg;

  always @* begin
    phy.stream_mac  = host_mac;
    phy.stream_ip   = host_ip;
    phy.stream_port = host_port;
  end

  always @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      head_enable   <= 32'hF;
      dev_mac_hi    <= 16'h0200;
      dev_mac_lo    <= 32'h0000_0001;
      dev_ip_reg    <= 32'hC0A8_0A02;
      host_mac_hi   <= 16'hFFFF;
      host_mac_lo   <= 32'hFFFF_FFFF;
      host_ip_reg   <= 32'hFFFF_FFFF;
      host_port_reg <= 16'h4954;
      for (int i = 0; i < 16; i++)
        scratch[i] <= 32'h0;
      ack_delay  <= 3'd0;
      reg_ack    <= 1'b0;
      reg_rdata  <= 32'h0;
      reg_status <= 2'd0;
    end else begin
      reg_ack <= 1'b0;
      lfsr    <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};

      // acknowledge one to four cycles after the request
      if (reg_req && !reg_ack) begin
        if (ack_delay == 3'd0) begin
          ack_delay <= 3'd1 + 3'(lfsr[1:0]);
        end else if (ack_delay != 3'd1) begin
          ack_delay <= ack_delay - 3'd1;
        end else if (ack_in_prep && dut.core.transmitter.state != TX_PREP) begin
          ack_delay <= 3'd1;
        end else begin
          ack_delay  <= 3'd0;
          reg_ack    <= 1'b1;
          reg_status <= 2'd0;
          reg_rdata  <= 32'h0;
          casez ({reg_write, reg_addr})
            {1'b0, 16'h0000}: reg_rdata <= 32'h4954_4F46;
            {1'b0, 16'h0001}: reg_rdata <= 32'h0001_0000;
            {1'b?, 16'h0002}: if (reg_write) head_enable <= reg_wdata; else reg_rdata <= head_enable;
            {1'b?, 16'h0010}: if (reg_write) dev_mac_hi <= reg_wdata[15:0]; else reg_rdata <= {16'h0, dev_mac_hi};
            {1'b?, 16'h0011}: if (reg_write) dev_mac_lo <= reg_wdata; else reg_rdata <= dev_mac_lo;
            {1'b?, 16'h0012}: if (reg_write) dev_ip_reg <= reg_wdata; else reg_rdata <= dev_ip_reg;
            {1'b?, 16'h0013}: if (reg_write) host_mac_hi <= reg_wdata[15:0]; else reg_rdata <= {16'h0, host_mac_hi};
            {1'b?, 16'h0014}: if (reg_write) host_mac_lo <= reg_wdata; else reg_rdata <= host_mac_lo;
            {1'b?, 16'h0015}: if (reg_write) host_ip_reg <= reg_wdata; else reg_rdata <= host_ip_reg;
            {1'b?, 16'h0016}: if (reg_write) host_port_reg <= reg_wdata[15:0]; else reg_rdata <= {16'h0, host_port_reg};
            {1'b?, 16'h01??}: begin
              if (reg_addr[7:4] != 4'h0)
                reg_status <= 2'd1;
              else if (reg_write)
                scratch[reg_addr[3:0]] <= reg_wdata;
              else
                reg_rdata <= scratch[reg_addr[3:0]];
            end
            {1'b?, 16'h00FF}: reg_status <= 2'd2;
            default: reg_status <= 2'd1;
          endcase
          bus_accesses++;
          $fdisplay(log_file, "%0.1f bus %04x %0d %08x", $realtime, reg_addr, reg_write, reg_wdata);
        end
      end
    end

  // no unknown control output once eth_tx is out of reset
  always @(posedge tx_clk)
    if (tx_rst_n && rx_rst_n !== 1'bx)
      check((^{rgmii_tx_ctl, rgmii_txd, res_ready, reg_req, reg_write}) !== 1'bx,
            $sformatf("unknown control output: tx_ctl %b txd %b res_ready %b reg_req %b reg_write %b",
                      rgmii_tx_ctl, rgmii_txd, res_ready, reg_req, reg_write));

  // rows the MAC reports as sent
  always @(posedge tx_clk)
    for (int h = 0; h < 4; h++)
      if (row_sent[h])
        $fdisplay(log_file, "%0.1f sent %0d %0d %0d", $realtime, h, row_sent_invalid[h], frame_sent[h]);

  // Nothing may start on the wire while the link is down. A datagram that
  // started before may finish, so the check starts with the next IDLE.
  bit quiet_required = 0;

  always @(posedge tx_clk) begin
    if (phy_link_up)
      quiet_required <= 0;
    else if (dut.core.transmitter.state == 3'd0)
      quiet_required <= 1;
    if (quiet_required && tx_rst_n)
      check(rgmii_tx_ctl !== 1'b1, "frame started while the link is down");
  end

  // A held head's queue is never read once the MAC reports it idle
  always @(posedge tx_clk)
    for (int h = 0; h < 4; h++)
      if (head_idle[h] && tx_rst_n)
        check(!res_ready[h], $sformatf("queue of held head %0d read after head_idle", h));

  // bus rules
  logic        req_seen = 1'b0;
  logic        write_seen;
  logic [15:0] addr_seen;
  logic [31:0] wdata_seen;

  always @(posedge tx_clk) begin
    if (!tx_rst_n)
      check(!reg_req, "reg_req during eth_tx reset");
    if (req_seen && !reg_ack)
      check(reg_req && reg_write == write_seen && reg_addr == addr_seen && reg_wdata == wdata_seen,
            "register request changed before its acknowledge");
    req_seen   <= reg_req && !reg_ack;
    write_seen <= reg_write;
    addr_seen  <= reg_addr;
    wdata_seen <= reg_wdata;
  end

  // ------------------------------------------------------------------
  // Head queues: the eth_tx side of each result FIFO. The producer side is
  // the schedule below, and every word is read from rows_head<h>.hex. Beside
  // the words, a queue offers the flag of the first row end not yet taken,
  // as the head's flag queue does.

  logic [35:0] words [4*MAX_WORDS];
  bit          end_flag_from [4*MAX_WORDS];
  int          total_words [4];
  int          fed         [4];
  int          popped      [4];
  int          ends_fed    [4];
  int          ends_popped [4];
  int          feed_period [4];
  int          feed_timer  [4];
  int          stall_at    [4];
  bit          stalled     [4];
  bit          producing   = 0;

  initial begin
    string name;
    int    rows;
    for (int h = 0; h < 4; h++) begin
      name = $sformatf("rows%0d", h);
      rows = 0;
      if (!$value$plusargs({name, "=%d"}, rows))
        rows = 0;
      total_words[h] = rows * ROW_WORDS;
      if (rows > 0)
        $readmemh($sformatf("rows_head%0d.hex", h), words, h * MAX_WORDS, h * MAX_WORDS + total_words[h] - 1);
      // flag of the next row end at or after each word
      for (int i = total_words[h] - 1; i >= 0; i--)
        if (words[h * MAX_WORDS + i][35:32] == 4'h2)
          end_flag_from[h * MAX_WORDS + i] = words[h * MAX_WORDS + i][0];
        else if (i + 1 < total_words[h])
          end_flag_from[h * MAX_WORDS + i] = end_flag_from[h * MAX_WORDS + i + 1];
        else
          end_flag_from[h * MAX_WORDS + i] = 1'b0;
      fed[h]         = 0;
      popped[h]      = 0;
      ends_fed[h]    = 0;
      ends_popped[h] = 0;
      feed_timer[h]  = 0;
      stall_at[h]    = -1;
      stalled[h]     = 0;
    end
    feed_period = '{1, 8, 1, 2};
    // head 3 stops 150 words into its second row until released
    stall_at[3] = ROW_WORDS + 150;
  end

  // Queue state changes with nonblocking assignments only, so the DUT sees
  // this edge's values whatever the order of processes.
  bit flush_request [4] = '{0, 0, 0, 0};

  always @(posedge tx_clk) begin
    for (int h = 0; h < 4; h++) begin : queue
      int next_fed;
      int next_popped;
      int next_ends_fed;
      int next_ends_popped;
      next_fed         = fed[h];
      next_popped      = popped[h];
      next_ends_fed    = ends_fed[h];
      next_ends_popped = ends_popped[h];

      // consumer
      if (!tx_rst_n)
        check(res_ready[h] == 1'b0, $sformatf("res_ready[%0d] during eth_tx reset", h));
      if (res_valid[h] && res_ready[h]) begin
        if (words[h * MAX_WORDS + popped[h]][35:32] == 4'h2) begin
          next_ends_popped++;
          $fdisplay(log_file, "%0.1f pop %0d %0d", $realtime, h, popped[h]);
          if (dut.core.transmitter.mute)
            $fdisplay(log_file, "%0.1f drop %0d %0d", $realtime, h, popped[h]);
        end
        next_popped++;
      end

      // A reset of either side of a result FIFO clears it, so everything
      // the queue holds is lost when eth_tx is reset or the head restarts.
      if (flush_request[h]) begin
        flush_request[h] = 0;
        if (fed[h] > next_popped)
          $fdisplay(log_file, "%0.1f flush %0d %0d %0d", $realtime, h, next_popped, fed[h]);
        next_popped      = fed[h];
        next_ends_popped = ends_fed[h];
      end

      // producer
      if (producing && fed[h] < total_words[h] && fed[h] - popped[h] < QUEUE_SIZE &&
          !(stalled[h] && fed[h] == stall_at[h])) begin
        feed_timer[h] = feed_timer[h] + 1;
        if (feed_timer[h] >= feed_period[h]) begin
          feed_timer[h] = 0;
          if (words[h * MAX_WORDS + fed[h]][35:32] == 4'h2)
            next_ends_fed++;
          next_fed++;
        end
      end

      fed[h]         <= next_fed;
      popped[h]      <= next_popped;
      ends_fed[h]    <= next_ends_fed;
      ends_popped[h] <= next_ends_popped;

      // FIFO outputs for the next cycle, unknown while empty
      res_valid[h]     <= next_fed > next_popped;
      res_data[h]      <= (next_fed > next_popped) ? words[h * MAX_WORDS + next_popped] : 36'hx;
      res_row_ready[h] <= next_ends_fed > next_ends_popped;
      res_end_flag[h]  <= next_ends_fed > next_ends_popped && end_flag_from[h * MAX_WORDS + next_popped];
    end
  end

  initial begin
    res_valid     = '0;
    res_row_ready = '0;
    res_end_flag  = '0;
    res_data      = 'x;
  end

  task automatic flush_queue(input int h);
    flush_request[h] = 1;
    @(posedge tx_clk);
    #1;
  endtask

  // ------------------------------------------------------------------
  // helpers

  int sequence_number = 1;

  task automatic register_access(input logic [7:0] op, input logic [15:0] addr, input logic [31:0] data,
                                 input logic [7:0] status_expected, input logic [31:0] data_expected,
                                 input bit check_data);
    bit found;
    int index;
    logic [15:0] seq;
    seq = 16'(sequence_number);
    sequence_number++;
    if (op == 8'd1)
      phy.send_read(seq, addr);
    else
      phy.send_write(seq, addr, data);
    phy.wait_reply(seq, 60000.0, found, index);
    check(found, $sformatf("no reply to request %0d (address %04x)", seq, addr));
    if (found) begin
      check(phy.reply_op[index] == (op | 8'h80), $sformatf("reply %0d op %02x", seq, phy.reply_op[index]));
      check(phy.reply_status[index] == status_expected,
            $sformatf("reply %0d status %0d, expected %0d", seq, phy.reply_status[index], status_expected));
      check(phy.reply_addr[index] == addr, $sformatf("reply %0d address", seq));
      if (check_data)
        check(phy.reply_data[index] == data_expected,
              $sformatf("reply %0d data %08x, expected %08x", seq, phy.reply_data[index], data_expected));
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] data);
    register_access(8'd2, addr, data, 8'd0, data, 1);
  endtask

  task automatic read_register(input logic [15:0] addr, input logic [31:0] expected);
    register_access(8'd1, addr, 32'h0, 8'd0, expected, 1);
  endtask

  task automatic configure_host();
    write_register(16'h0013, {16'h0, phy.host_mac[47:32]});
    write_register(16'h0014, phy.host_mac[31:0]);
    write_register(16'h0015, phy.host_ip);
    write_register(16'h0016, {16'h0, phy.host_port});
  endtask

  task automatic wait_tx_cycles(input int cycles);
    repeat (cycles) @(posedge tx_clk);
  endtask

  task automatic wait_rx_cycles(input int cycles);
    repeat (cycles) @(posedge rx_clk);
  endtask

  task automatic wait_stream_body(input int head, input int bytes);
    wait (dut.core.transmitter.state == TX_BODY && dut.core.transmitter.kind == STREAM &&
          (head < 0 || dut.core.transmitter.head == 2'(head)) && dut.core.transmitter.count > 11'(bytes));
  endtask

  // ------------------------------------------------------------------
  // scenarios

  // Requests that must not be answered: a wrong FCS, a runt, an oversize
  // frame, another UDP port and another IP address. Then twenty reads back
  // to back while four heads have rows queued, and ARP for us and others.
  task automatic receive_errors();
    int errors_start;
    int frames_start;
    int arp_start;
    bit found;
    int index;

    $fdisplay(log_file, "%0.1f phase receive", $realtime);
    producing = 1;
    wait (res_row_ready == 4'b1111);
    $fdisplay(log_file, "%0.1f queued four", $realtime);
    errors_start = stat_rx_errors;
    frames_start = stat_rx_frames;

    phy.build_request(16'd700, 8'd2, 16'h0107, 32'hBAD0_0700, 0);
    phy.send_frame(1);

    phy.build_request(16'd701, 8'd2, 16'h0107, 32'hBAD0_0701, 0);
    phy.tx_length = 40;
    phy.send_unpadded(0);

    phy.build_request(16'd702, 8'd2, 16'h0107, 32'hBAD0_0702, 0);
    for (int i = 54; i < 1530; i++)
      phy.tx_frame[i] = 8'(i);
    phy.tx_length = 1530;
    phy.send_unpadded(0);

    phy.build_request(16'd703, 8'd2, 16'h0107, 32'hBAD0_0703, 0);
    phy.put(36, 2, 16'h4956);
    phy.send_frame(0);

    phy.build_request(16'd704, 8'd2, 16'h0107, 32'hBAD0_0704, 0);
    phy.put(30, 4, 32'hC0A8_0A03);
    phy.put(24, 2, 16'h0000);
    phy.put(24, 2, ~phy.tx_sum16(14, 20, 0));
    phy.send_frame(0);
    phy.wait_sent();
    wait_tx_cycles(200);
    check(stat_rx_errors == errors_start + 3,
          $sformatf("stat_rx_errors rose by %0d for a bad FCS, a runt and an oversize frame, expected 3",
                    stat_rx_errors - errors_start));
    check(stat_rx_frames == frames_start + 2,
          $sformatf("stat_rx_frames rose by %0d for another port and another address, expected 2",
                    stat_rx_frames - frames_start));
    for (int seq = 700; seq <= 704; seq++) begin
      phy.wait_reply(16'(seq), 0.0, found, index);
      check(!found, $sformatf("reply to request %0d, which must be dropped", seq));
    end
    read_register(16'h0107, 32'h0);

    // twenty reads at line rate, more than the sixteen a host may have outstanding
    wait (res_row_ready == 4'b1111);
    $fdisplay(log_file, "%0.1f burst", $realtime);
    for (int i = 0; i < 20; i++)
      phy.send_read(16'(800 + i), 16'h0100 + 16'(i % 16));
    for (int i = 0; i < 20; i++) begin
      phy.wait_reply(16'(800 + i), 100000.0, found, index);
      check(found, $sformatf("no reply to burst read %0d", 800 + i));
      if (found && i > 0)
        check(phy.reply_seq[index - 1] == 16'(800 + i - 1), $sformatf("burst reply %0d out of order", 800 + i));
    end

    arp_start = phy.arp_replies;
    phy.send_arp_request(32'hC0A8_0A02);
    phy.send_arp_request(32'hC0A8_0A07);
    phy.wait_sent();
    wait_tx_cycles(3000);
    check(phy.arp_replies == arp_start + 1, "one ARP reply, for our address only");

    wait (fed[0] == total_words[0] && popped[0] == fed[0] && popped[1] == fed[1] &&
          popped[2] == fed[2] && popped[3] == fed[3]);
    wait_tx_cycles(3000);
  endtask

  // The PHY loses the link in the middle of a request, so RXC stops and PLL 4
  // loses lock. The MDIO poll reports the link down a little later, rows are
  // dropped while it is down, and the stream resumes once it is back.
  task automatic link_loss();
    bit found;
    int index;

    $fdisplay(log_file, "%0.1f phase link", $realtime);
    producing = 1;
    wait_tx_cycles(3000);
    phy.send_write(16'd960, 16'h0108, 32'h0960_0960);
    wait (rgmii_rx_ctl === 1'b1);
    wait_rx_cycles(30);
    phy.link_down = 1;
    $fdisplay(log_file, "%0.1f linkdown", $realtime);
    wait_tx_cycles(250);
    check(rx_rst_n === 1'b0, "eth_rx held in reset while PLL 4 is unlocked");
    phy_link_up = 1'b0;
    $fdisplay(log_file, "%0.1f polldown", $realtime);
    wait_tx_cycles(6000);
    check(popped[0] > 0 && res_ready !== 4'bxxxx, "queues drained while the link is down");
    phy.link_down = 0;
    $fdisplay(log_file, "%0.1f linkup", $realtime);
    wait (rx_rst_n === 1'b1);
    wait_tx_cycles(100);
    phy_link_up = 1'b1;
    $fdisplay(log_file, "%0.1f pollup", $realtime);
    read_register(16'h0108, 32'h0);
    phy.wait_reply(16'd960, 0.0, found, index);
    check(!found, "no reply to the write cut by the link loss");
    wait (fed[0] == total_words[0] && fed[1] == total_words[1] && fed[3] == total_words[3] &&
          popped[0] == fed[0] && popped[1] == fed[1] && popped[3] == fed[3]);
    wait_tx_cycles(3000);
  endtask

  // Receive counters and eye search state on the eth_tx side. The search runs on
  // reads until it has aligned, then each copy must equal its eth_rx original, read
  // 0 through an eth_rx reset, and after it show the phase taken up again.
  task automatic status_word(input logic [31:0] expected, input string when);
    check(stat_rx_status == expected,
          $sformatf("stat_rx_status %08x %s, expected %08x", stat_rx_status, when, expected));
  endtask

  function automatic logic [31:0] search_word();
    return {{7{dut.core.receive_align.goal[8]}}, dut.core.receive_align.goal, 9'b0,
            3'(dut.core.receive_align.state), 2'b0, dut.core.receive_align.resumed,
            dut.core.receive_align.aligned};
  endfunction

  task automatic receive_status();
    int unsigned seq;
    int          searching;
    int          frames_start;
    int          errors_start;
    bit          found;
    int          index;

    $fdisplay(log_file, "%0.1f phase status", $realtime);
    searching = 0;
    seq       = 1000;
    while (!rx_aligned && seq < 1400) begin
      phy.send_read(16'(seq), 16'h0000);
      phy.wait_sent();
      wait_tx_cycles(600);
      if (!rx_aligned) begin
        searching++;
        status_word(search_word(), "while the search runs");
      end
      seq++;
    end
    check(rx_aligned === 1'b1, "the eye search did not align");
    check(searching > 10, $sformatf("only %0d reads taken during the search", searching));
    wait_tx_cycles(100);
    status_word(search_word(), "once aligned");
    check(stat_rx_status[0] && !stat_rx_status[1] && stat_rx_status[6:4] == 3'd4,
          $sformatf("stat_rx_status %08x once aligned, expected aligned and not resumed", stat_rx_status));
    check(stat_rx_frames == dut.core.rx_frames && stat_rx_errors == dut.core.rx_errors,
          $sformatf("receive counters %0d and %0d, eth_rx has %0d and %0d", stat_rx_frames,
                    stat_rx_errors, dut.core.rx_frames, dut.core.rx_errors));

    // one good request and one with a bad FCS
    frames_start = stat_rx_frames;
    errors_start = stat_rx_errors;
    read_register(16'h0001, 32'h0001_0000);
    phy.build_request(16'd1500, 8'd1, 16'h0000, 32'h0, 0);
    phy.send_frame(1);
    phy.wait_sent();
    wait_tx_cycles(100);
    check(stat_rx_frames == frames_start + 1 && stat_rx_errors == errors_start + 1,
          $sformatf("receive counters rose by %0d and %0d, expected 1 and 1",
                    stat_rx_frames - frames_start, stat_rx_errors - errors_start));

    // eth_rx reset while aligned
    @(posedge rx_clk);
    rx_reset_n <= 1'b0;
    wait_tx_cycles(10);
    status_word(32'h0, "in the eth_rx reset");
    check(stat_rx_frames == 0 && stat_rx_errors == 0, "receive counters not 0 in the eth_rx reset");
    wait_rx_cycles(20);
    @(posedge rx_clk);
    rx_reset_n <= 1'b1;
    read_register(16'h0000, 32'h4954_4F46);
    wait_tx_cycles(100);
    check(stat_rx_status[1:0] == 2'b11 && stat_rx_status[31:16] == 16'h0,
          $sformatf("stat_rx_status %08x after the eth_rx reset, expected the phase taken up", stat_rx_status));
    check(stat_rx_frames == 1 && stat_rx_errors == 0,
          $sformatf("receive counters %0d and %0d after the eth_rx reset, expected 1 and 0",
                    stat_rx_frames, stat_rx_errors));
    $fdisplay(log_file, "%0.1f status searched %0d phase %0d", $realtime, searching,
              $signed(stat_rx_status[31:16]));
    phy.wait_reply(16'd1500, 0.0, found, index);
    check(!found, "reply to the request with a bad FCS");
  endtask

  // A restart holds head 1 while its row is on the wire. The row must end
  // whole, head_idle must follow, and no row of head 1 may start until the
  // hold is released after its queue has been cleared.
  task automatic hold_head();
    int started;

    $fdisplay(log_file, "%0.1f phase hold", $realtime);
    producing = 1;
    wait_stream_body(1, 400);
    head_hold[1] = 1'b1;
    $fdisplay(log_file, "%0.1f hold 1", $realtime);
    @(posedge tx_clk);
    #1 check(!head_idle[1], "head_idle before the datagram on the wire has ended");
    for (int i = 0; i < 4000 && !head_idle[1]; i++)
      @(posedge tx_clk);
    check(head_idle[1], "head 1 not idle 4000 cycles after it was held");
    check(dut.core.transmitter.state == TX_GAP || dut.core.transmitter.head != 2'd1,
          "head_idle while head 1 is still on the wire");
    started = phy.head_datagrams[1];
    wait_tx_cycles(3000);
    check(phy.head_datagrams[1] == started + 1, "the datagram of head 1 on the wire when held is sent whole");
    wait_tx_cycles(6000);
    check(phy.head_datagrams[1] == started + 1, "a row of head 1 started while it was held");
    flush_queue(1);
    head_hold[1] = 1'b0;
    $fdisplay(log_file, "%0.1f release 1", $realtime);
    wait (fed[0] == total_words[0] && fed[1] == total_words[1] && fed[3] == total_words[3] &&
          popped[0] == fed[0] && popped[1] == fed[1] && popped[3] == fed[3]);
    wait_tx_cycles(3000);
  endtask

  // Requests at link-up, with RX_EYE
  // The eye search starts when eth_rx leaves reset, from the phase PLL 4 has then. The
  // offset of eth_rx after RXC at the pins gives h, the failing phases from there to the
  // eye walking earlier, as in rgmii_align_tb: the cells take the first half-byte at the
  // offset and the second half a period later, and both must fall inside their eyes.
  localparam real EYE_WINDOW = 1.2;
  localparam real RXC_DUTY   = 0.45;
  localparam real PHASE_STEP = 8.0 / 48;

  real rxc_rise = 0.0, sample_offset = 0.0;

  always @(posedge rxc) rxc_rise = $realtime;

  always @(posedge rx_clk) begin
    sample_offset = $realtime - rxc_rise;
    if (sample_offset > 4.0)
      sample_offset = sample_offset - 8.0;
  end

  function automatic int failing_phases(input real start);
    real shift, low, high;
    shift = RXC_DUTY * 8.0 - 4.0;
    low   = shift - EYE_WINDOW > -EYE_WINDOW ? shift - EYE_WINDOW : -EYE_WINDOW;
    high  = shift + EYE_WINDOW < EYE_WINDOW ? shift + EYE_WINDOW : EYE_WINDOW;
    if (start > high)
      return int'($floor((start - high) / PHASE_STEP)) + 1;
    if (start >= low)
      return 0;
    return int'($floor((start + 8.0 - high) / PHASE_STEP)) + 1;
  endfunction

  always @(posedge rx_rst_n)
    if (RX_EYE)
      $fdisplay(log_file, "%0.1f linkup start %0.3f h %0d", $realtime, sample_offset,
                failing_phases(sample_offset));

  // The host repeats every request that has no reply after 30 us, each time with a new
  // sequence number, and gives up after 60 attempts. Sixteen requests to the scratch
  // registers go out back to back, writes of base + i or reads that must return it.
  int          next_seq = 16'h2000;
  logic [15:0] attempts [$];

  task automatic host_burst(input logic [7:0] op, input logic [31:0] base, output int first_seq);
    logic [15:0] seq [16];
    int          tries [16];
    bit          done [16];
    int          left;
    first_seq = next_seq;
    for (int i = 0; i < 16; i++) begin
      seq[i]   = 16'(next_seq++);
      tries[i] = 1;
      done[i]  = 0;
      phy.status_by_seq[seq[i]] = 8'hFF;
      attempts.push_back(seq[i]);
      phy.send_request(seq[i], op, 16'h0100 + 16'(i), op == 8'd2 ? base + 32'(i) : 32'h0);
    end
    left = 16;
    while (left > 0) begin
      phy.wait_sent();
      #30000;
      for (int i = 0; i < 16; i++) begin
        if (done[i])
          continue;
        if (phy.status_by_seq[seq[i]] != 8'hFF) begin
          done[i] = 1;
          left--;
          check(phy.status_by_seq[seq[i]] == 8'd0,
                $sformatf("request %0d answered with status %0d", seq[i], phy.status_by_seq[seq[i]]));
          if (op == 8'd1)
            check(phy.data_by_seq[seq[i]] == base + 32'(i),
                  $sformatf("read of %04x returned %08x, %08x written", 16'h0100 + 16'(i),
                            phy.data_by_seq[seq[i]], base + 32'(i)));
        end else if (tries[i] == 60) begin
          check(0, $sformatf("request to %04x unanswered after 60 attempts", 16'h0100 + 16'(i)));
          done[i] = 1;
          left--;
        end else begin
          tries[i]++;
          seq[i] = 16'(next_seq++);
          phy.status_by_seq[seq[i]] = 8'hFF;
          attempts.push_back(seq[i]);
          phy.send_request(seq[i], op, 16'h0100 + 16'(i), op == 8'd2 ? base + 32'(i) : 32'h0);
        end
      end
    end
  endtask

  // Each round brings eth_rx out of reset, at power-up and then after the PHY has lost the
  // link, so PLL 4 loses lock. The host writes sixteen registers and reads them back at
  // once, without first waiting for a read to be answered, and reads ID until the search
  // has settled. Once the port is aligned, a burst of sixteen reads measures the reply
  // time. Attempts that never got a reply are counted after each round, and every request
  // the port performed must be answered.
  task automatic link_up();
    int first_seq, lost, first_attempt;
    $fdisplay(log_file, "%0.1f phase linkup", $realtime);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        phy.link_down = 1;
        wait (rx_rst_n === 1'b0);
        wait_tx_cycles(500);
        phy.link_down = 0;
        wait (rx_rst_n === 1'b1);
      end
      first_attempt = attempts.size();
      host_burst(8'd2, 32'h5000_0000 * (round + 1), first_seq);
      host_burst(8'd1, 32'h5000_0000 * (round + 1), first_seq);
      // a search that needs more frames gets them from reads of ID every 10 us
      for (int polls = 0; rx_aligned !== 1'b1 && polls < 200; polls++) begin
        attempts.push_back(16'(next_seq));
        phy.status_by_seq[next_seq] = 8'hFF;
        phy.send_read(16'(next_seq++), 16'h0000);
        phy.wait_sent();
        #10000;
      end
      wait_tx_cycles(3000);
      lost = 0;
      for (int i = first_attempt; i < attempts.size(); i++)
        if (phy.status_by_seq[attempts[i]] == 8'hFF)
          lost++;
      check(rx_aligned === 1'b1, "the eye search has not settled after the burst");
      host_burst(8'd1, 32'h5000_0000 * (round + 1), first_seq);
      $fdisplay(log_file, "%0.1f burst %0d lost %0d attempts %0d aligned_reads %0d %0d", $realtime, round, lost,
                attempts.size() - first_attempt, first_seq, next_seq - 1);
    end
    wait_tx_cycles(3000);
    check(bus_accesses == phy.reply_count,
          $sformatf("%0d requests performed and %0d answered", bus_accesses, phy.reply_count));
  endtask

  // Rows whose row end is flagged but whose row start is not leave whole
  // and flagged invalid, with no TX_ER.
  task automatic end_flag();
    $fdisplay(log_file, "%0.1f phase endflag", $realtime);
    producing = 1;
    wait (fed[0] == total_words[0] && popped[0] == fed[0] && fed[1] == total_words[1] && popped[1] == fed[1]);
    wait_tx_cycles(3000);
  endtask

  // ------------------------------------------------------------------
  // sequence

  string scenario;
  string script_name;
  bit    taken;
  int    marked_before;
  int    errors_before;
  int    frames_before;
  int    arp_before;

  initial begin
    log_file = $fopen("tb.log", "w");

    // power-up
    wait_tx_cycles(20);
    @(posedge tx_clk) tx_rst_n <= 1'b1;
    wait (rx_locked === 1'b1);
    @(posedge rx_clk) rx_reset_n <= 1'b1;
    wait (rx_rst_n === 1'b1);
    wait_tx_cycles(40);

    if ($value$plusargs("scenario=%s", scenario) && scenario == "linkup") begin
      link_up();
      finish_run();
    end

    // setup
    $fdisplay(log_file, "%0.1f phase setup", $realtime);
    arp_before = phy.arp_replies;
    phy.send_arp_request(32'hC0A8_0A02);
    phy.wait_sent();
    wait_tx_cycles(200);
    check(phy.arp_replies == arp_before + 1, "ARP reply to our address");
    phy.send_arp_request(32'hC0A8_0A63);
    phy.wait_sent();
    wait_tx_cycles(200);
    check(phy.arp_replies == arp_before + 1, "no ARP reply for another address");

    configure_host();
    read_register(16'h0000, 32'h4954_4F46);
    read_register(16'h0001, 32'h0001_0000);
    read_register(16'h0015, phy.host_ip);
    register_access(8'd1, 16'h0500, 32'h0, 8'd1, 32'h0, 0);
    register_access(8'd1, 16'h00FF, 32'h0, 8'd2, 32'h0, 0);
    write_register(16'h0100, 32'hDEAD_BEEF);
    read_register(16'h0100, 32'hDEAD_BEEF);

    // requests from a script file, if one is given
    if ($value$plusargs("script=%s", script_name)) begin
      $fdisplay(log_file, "%0.1f phase script", $realtime);
      phy.run_script(script_name);
      phy.wait_sent();
      wait_tx_cycles(300);
    end

    // the scenarios of their own runs end here
    if ($value$plusargs("scenario=%s", scenario)) begin
      if (FAULT == 6)
        force dut.core.transmitter.sample_end_flag = 1'b0;
      if (FAULT == 7)
        force dut.core.transmitter.stream_busy = 1'b0;
      if (FAULT == 8)
        force dut.core.transmitter.mute = 1'b0;
      if (FAULT == 9)
        force dut.core.snapshot_current = 1'b1;
      if (scenario == "receive")
        receive_errors();
      else if (scenario == "link")
        link_loss();
      else if (scenario == "hold")
        hold_head();
      else if (scenario == "endflag")
        end_flag();
      else if (scenario == "status")
        receive_status();
      else
        check(0, {"unknown scenario ", scenario});
      finish_run();
    end

    // planted faults end the run early
    if (FAULT == 1) begin
      $fdisplay(log_file, "%0.1f phase fault 1", $realtime);
      producing = 1;
      wait_stream_body(-1, 100);
      @(posedge tx_clk);
      corrupt_now = 1'b1;
      @(posedge tx_clk);
      corrupt_now = 1'b0;
      wait (phy.stream_datagrams >= 2);
      finish_run();
    end else if (FAULT == 2) begin
      $fdisplay(log_file, "%0.1f phase fault 2", $realtime);
      @(posedge tx_clk);
      tx_rst_n <= 1'b0;
      wait_tx_cycles(3);
      force res_ready = 4'b0001;
      wait_tx_cycles(2);
      release res_ready;
      tx_rst_n <= 1'b1;
      wait_tx_cycles(10);
      finish_run();
    end else if (FAULT == 3) begin
      $fdisplay(log_file, "%0.1f phase fault 3", $realtime);
      fork
        read_register(16'h0000, 32'h4954_4F46);
        begin
          @(posedge reg_req);
          @(posedge tx_clk);
          #1 force reg_addr = reg_addr ^ 16'h0001;
          @(posedge tx_clk);
          #1 release reg_addr;
        end
      join
      finish_run();
    end else if (FAULT == 4) begin
      $fdisplay(log_file, "%0.1f phase fault 4", $realtime);
      @(posedge tx_clk);
      #1 force rgmii_tx_ctl = 1'bx;
      @(posedge tx_clk);
      #1 release rgmii_tx_ctl;
      wait_tx_cycles(10);
      finish_run();
    end else if (FAULT == 5) begin
      $fdisplay(log_file, "%0.1f phase fault 5", $realtime);
      force dut.core.register_port.bus_hold = 1'b0;
      force dut.core.transmitter.bus_busy   = 1'b0;
      ack_in_prep = 1;
      producing   = 1;
      write_register(16'h0016, 32'hC005);
      wait_tx_cycles(3000);
      finish_run();
    end

    // streaming with register traffic and a stalled head
    $fdisplay(log_file, "%0.1f phase stream", $realtime);
    stalled[3] = 1;
    producing  = 1;
    for (int i = 0; i < 4; i++) begin
      wait_tx_cycles(1500 + 211 * i);
      write_register(16'h0101 + 16'(i), 32'h1000_0000 + 32'(i));
      read_register(16'h0101 + 16'(i), 32'h1000_0000 + 32'(i));
      // the stream moves to another port and back while rows are sent
      write_register(16'h0016, 32'(phy.host_port) + 32'(i % 2 == 0));
    end
    // sixteen reads back to back, the most a host may have outstanding
    for (int i = 0; i < 16; i++)
      phy.send_read(16'(500 + i), 16'h0101 + 16'(i % 4));
    for (int i = 0; i < 16; i++) begin
      bit found;
      int index;
      phy.wait_reply(16'(500 + i), 60000.0, found, index);
      check(found, $sformatf("no reply to burst read %0d", 500 + i));
    end
    wait (phy.head_datagrams[0] >= 3 && phy.head_datagrams[1] >= 3);
    check(phy.head_datagrams[3] == 1, "head 3 holds its half row back");
    check(phy.head_datagrams[2] == 0, "idle head 2 sends nothing");
    stalled[3] = 0;

    // bad frames: a write with a wrong FCS, a malformed request and a
    // request for another address
    $fdisplay(log_file, "%0.1f phase errors", $realtime);
    wait_tx_cycles(100);
    errors_before = stat_rx_errors;
    frames_before = stat_rx_frames;
    phy.build_request(16'd900, 8'd2, 16'h0105, 32'hBAD0_0FC5, 0);
    phy.send_frame(1);
    phy.build_request(16'd901, 8'd2, 16'h0105, 32'hBAD0_0001, 0);
    phy.tx_frame[42] = 8'h00;
    phy.send_frame(0);
    phy.build_request(16'd902, 8'd2, 16'h0105, 32'hBAD0_0002, 0);
    phy.tx_frame[33] = 8'h99;
    phy.tx_frame[24] = 8'h00;
    phy.tx_frame[25] = 8'h00;
    phy.put(24, 2, ~phy.tx_sum16(14, 20, 0));
    phy.send_frame(0);
    phy.wait_sent();
    wait_tx_cycles(100);
    check(stat_rx_errors == errors_before + 2,
          $sformatf("stat_rx_errors %0d, expected %0d", stat_rx_errors, errors_before + 2));
    check(stat_rx_frames == frames_before + 1,
          $sformatf("stat_rx_frames %0d, expected %0d", stat_rx_frames, frames_before + 1));
    read_register(16'h0105, 32'h0);

    // head 1 is restarted while its row is on the wire, so that datagram
    // goes out with TX_ER over its FCS
    $fdisplay(log_file, "%0.1f phase restart", $realtime);
    wait_stream_body(1, 400);
    phy.damage_allowed = 1;
    marked_before = phy.tx_er_frames;
    flush_queue(1);
    $fdisplay(log_file, "%0.1f restart 1", $realtime);
    wait (dut.core.transmitter.state == TX_GAP);
    wait_tx_cycles(20);
    phy.damage_allowed = 0;
    check(phy.tx_er_frames == marked_before + 1, "the datagram of the restarted head ends with TX_ER");

    // eth_tx reset in the middle of a stream frame
    $fdisplay(log_file, "%0.1f phase tx_reset", $realtime);
    wait_stream_body(-1, 300);
    phy.damage_allowed = 1;
    marked_before = phy.tx_er_frames;
    @(posedge tx_clk);
    #1 tx_rst_n = 1'b0;
    $fdisplay(log_file, "%0.1f txreset", $realtime);
    for (int h = 0; h < 4; h++)
      flush_queue(h);
    wait_tx_cycles(40);
    check(stat_tx_frames == 0, "stat_tx_frames cleared by the eth_tx reset");
    check(phy.tx_er_frames == marked_before + 1, "the datagram cut by the eth_tx reset ends with TX_ER");
    // a whole row waits for the first cycle after the reset
    wait (ends_fed[0] > ends_popped[0]);
    @(posedge tx_clk);
    tx_rst_n <= 1'b1;
    @(posedge tx_clk);
    check(res_valid[0] && res_row_ready[0], "head 0 row offered in the first cycle after reset");
    // picked in the first cycle, sampled in the next and taken in the one after
    taken = 0;
    for (int i = 0; i < 3; i++) begin
      #1 taken |= res_ready[0];
      @(posedge tx_clk);
    end
    check(taken, "head 0 row taken within three cycles of the eth_tx reset");
    wait_tx_cycles(3000);
    phy.damage_allowed = 0;
    read_register(16'h0100, 32'h0);
    read_register(16'h0015, 32'hFFFF_FFFF);
    configure_host();

    // eth_rx reset in the middle of a request, and a request that starts in
    // the first cycle after it
    $fdisplay(log_file, "%0.1f phase rx_reset", $realtime);
    phy.wait_sent();
    phy.send_write(16'd950, 16'h0106, 32'h5555_0106);
    wait (dut.rgmii_rx_ctl === 1'b1);
    wait_rx_cycles(30);
    rx_reset_n <= 1'b0;
    $fdisplay(log_file, "%0.1f rxreset", $realtime);
    wait_rx_cycles(20);
    phy.wait_sent();
    wait_rx_cycles(5);
    @(posedge rx_clk);
    rx_reset_n <= 1'b1;
    fork
      read_register(16'h0106, 32'h0);
      begin
        @(posedge rx_clk);
        check(rgmii_rx_ctl === 1'b1, "request starts in the first cycle after the eth_rx reset");
      end
    join
    check(stat_rx_frames == 1 && stat_rx_errors == 0,
          $sformatf("receive counters after the eth_rx reset: %0d frames, %0d errors", stat_rx_frames, stat_rx_errors));
    begin
      bit found;
      int index;
      phy.wait_reply(16'd950, 0.0, found, index);
      check(!found, "no reply to the write cut by the eth_rx reset");
    end

    // drain
    $fdisplay(log_file, "%0.1f phase drain", $realtime);
    wait (fed[0] == total_words[0] && fed[1] == total_words[1] && fed[3] == total_words[3] &&
          popped[0] == fed[0] && popped[1] == fed[1] && popped[3] == fed[3]);
    wait_tx_cycles(3000);
    read_register(16'h0002, 32'hF);

    finish_run();
  end

  task automatic finish_run();
    $fdisplay(log_file, "%0.1f end phy_errors=%0d fcs_errors=%0d damaged=%0d streams=%0d replies=%0d arp=%0d failures=%0d tx_frames=%0d rx_frames=%0d rx_errors=%0d",
              $realtime, phy.errors, phy.fcs_errors, phy.damaged_frames, phy.stream_datagrams,
              phy.reply_count, phy.arp_replies, failures, stat_tx_frames, stat_rx_frames, stat_rx_errors);
    $display("tb_eth: phy errors %0d, fcs errors %0d, damaged %0d, streams %0d, replies %0d, failures %0d",
             phy.errors, phy.fcs_errors, phy.damaged_frames, phy.stream_datagrams, phy.reply_count, failures);
    phy.close_files();
    $fclose(log_file);
    $finish;
  endtask

  // watchdog
  initial begin
    #5ms;
    $display("tb_eth: FAIL time-out");
    $fdisplay(log_file, "%0.1f fail time-out", $realtime);
    phy.close_files();
    $fclose(log_file);
    $finish;
  end

endmodule
