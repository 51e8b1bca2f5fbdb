// Register file on the eth_tx clock. It takes requests from the host port and from the
// flash loader in turn. Global and head registers are answered five clocks after the
// request from copies in this domain, so an access never waits on a head. Accesses to the
// control unit go out over the internal bus, and one that gets no answer within
// BUS_TIMEOUT clocks is ended with the no-answer status. Each bus request carries a tag
// that toggles from one request to the next and comes back with the answer, so an answer
// that arrives after its timeout is dropped. While the flash loader has a head's
// calibration still to write, host writes to that head's gains, offset table and commit
// are answered busy and dropped.
module ctrl_regs #(
  parameter int HEADS = 4
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              reg_req,
  input  logic                              reg_write,
  input  logic [15:0]                       reg_addr,
  input  logic [31:0]                       reg_wdata,
  output logic                              reg_ack,
  output logic [31:0]                       reg_rdata,
  output logic [1:0]                        reg_status,

  input  logic                              load_req,
  input  logic                              load_write,
  input  logic [15:0]                       load_addr,
  input  logic [31:0]                       load_wdata,
  output logic                              load_ack,
  output logic [1:0]                        load_status,
  input  logic [HEADS-1:0]                  calibration_loading,

  output logic                              bus_req,
  output logic                              bus_write,
  output logic [15:0]                       bus_addr,
  output logic [31:0]                       bus_wdata,
  output logic                              bus_tag,
  input  logic                              bus_ack,
  input  logic [31:0]                       bus_rdata,
  input  logic [1:0]                        bus_status,
  input  logic                              bus_ack_tag,

  output logic [47:0]                       dev_mac,
  output logic [31:0]                       dev_ip,
  output logic [47:0]                       host_mac,
  output logic [31:0]                       host_ip,
  output logic [15:0]                       host_port,
  output logic [3:0]                        head_enable,
  output logic [3:0]                        trig_run,
  output logic [3:0]                        trig_start,
  input  logic [31:0]                       rx_status,
  input  logic [31:0]                       rx_frames,
  input  logic [31:0]                       rx_errors,

  input  logic                              mem_clk,
  input  logic [HEADS-1:0]                  mem_rst_n,
  output itof_pkg::head_cfg_t [HEADS-1:0]   head_cfg,
  output logic [HEADS-1:0]                  ofs_we,
  output logic [HEADS-1:0][9:0]             ofs_addr,
  output logic [HEADS-1:0][11:0]            ofs_data,
  output logic [HEADS-1:0]                  ofs_commit,
  output logic [HEADS-1:0]                  head_restart,
  input  logic [HEADS-1:0][7:0]             head_status,
  input  logic [HEADS-1:0][10:0][31:0]      head_counters,
  output logic [HEADS-1:0][10:0]            head_counter_clear,
  input  logic [HEADS-1:0]                  row_sent,
  input  logic [HEADS-1:0]                  row_sent_invalid,
  input  logic [HEADS-1:0]                  frame_sent,
  input  logic [HEADS-1:0][10:0]            result_level,
  output logic [HEADS-1:0]                  link_trained
);

  localparam logic [31:0] ID      = 32'h4954_4F46;
  localparam logic [31:0] VERSION = 32'h0001_0000;

  localparam logic [47:0] DEV_MAC_RESET   = 48'h0200_0000_0001;
  localparam logic [31:0] DEV_IP_RESET    = 32'hC0A8_0A02;
  localparam logic [47:0] HOST_MAC_RESET  = 48'hFFFF_FFFF_FFFF;
  localparam logic [31:0] HOST_IP_RESET   = 32'hFFFF_FFFF;
  localparam logic [15:0] HOST_PORT_RESET = 16'h4954;

  localparam logic [1:0] DONE        = 2'd0;
  localparam logic [1:0] NO_REGISTER = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;
  localparam logic [1:0] NO_ANSWER   = 2'd3;

  localparam int BUS_TIMEOUT = 1024;

  // source choice
  // The loader's request is a pulse, so it is held here until served. When both wait,
  // the source not served last goes first, so neither can starve the other.
  logic load_pending, last_was_load, idle, take_host, take_load, from_load;
  logic load_write_q;
  logic [15:0] load_addr_q;
  logic [31:0] load_wdata_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_write_q <= 1'b0;
      load_addr_q  <= '0;
      load_wdata_q <= '0;
    end else begin
      if (load_req) begin
        load_pending <= 1'b1;
        load_write_q <= load_write;
        load_addr_q  <= load_addr;
        load_wdata_q <= load_wdata;
      end else if (take_load) begin
        load_pending <= 1'b0;
      end
    end

  // access sequence
  // capture: the request is copied into local flops, because the port sits far away.
  // start: the address is decoded into flags, every head reads its offset table at the
  // captured entry, and a request for the control unit goes out on the bus.
  // settle: the table output is registered, because the block RAM output is slow.
  // perform: the write takes effect and each block's answer is registered.
  // answer: the addressed block's answer goes out with its acknowledge.
  // An access to the control unit waits at settle for the bus answer or the timeout.
  logic capture, start, settle, perform, answer;
  logic [15:0] address;
  logic        write;
  logic [31:0] wdata;
  logic        external, waiting, bus_done;

  assign idle      = !start && !settle && !perform && !answer && !waiting && !bus_done
                     && !reg_ack && !load_ack;
  assign take_host = idle && reg_req && (!load_pending || last_was_load);
  assign take_load = idle && load_pending && !take_host;
  assign capture   = take_host || take_load;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      start         <= 1'b0;
      address       <= '0;
      write         <= 1'b0;
      wdata         <= '0;
      from_load     <= 1'b0;
      last_was_load <= 1'b0;
    end else begin
      start <= capture;
      if (capture) begin
        from_load     <= take_load;
        last_was_load <= take_load;
        address       <= take_load ? load_addr_q  : reg_addr;
        write         <= take_load ? load_write_q : reg_write;
        wdata         <= take_load ? load_wdata_q : reg_wdata;
      end
    end

  // control unit window: offsets 0x040 to 0x05F of each head block, and block 5
  logic [3:0] block;
  assign block    = address[15:12];
  assign external = (block >= 4'd1 && block <= 4'(HEADS) && address[11:5] == 7'h02)
                    || block == 4'd5;

  // The address stays put from start to the answer, so everything after start takes
  // a registered decode: the block, the global register and whether it may be written.
  logic                  external_hit;
  logic [HEADS-1:0]      head_hit;
  logic                  global_hit;
  logic [8:0]            global_target;
  logic [13:0]           global_read;

  always_ff @(posedge clk) begin
    external_hit <= external;
    for (int h = 0; h < HEADS; h++)
      head_hit[h] <= block == 4'(h + 1) && !external;
    global_hit <= block == 4'd0;
    case (address[11:0])
      12'h002: global_target <= 9'b0_0000_0001;
      12'h003: global_target <= 9'b0_0000_0010;
      12'h010: global_target <= 9'b0_0000_0100;
      12'h011: global_target <= 9'b0_0000_1000;
      12'h012: global_target <= 9'b0_0001_0000;
      12'h013: global_target <= 9'b0_0010_0000;
      12'h014: global_target <= 9'b0_0100_0000;
      12'h015: global_target <= 9'b0_1000_0000;
      12'h016: global_target <= 9'b1_0000_0000;
      default: global_target <= '0;
    endcase
    case (address[11:0])
      12'h000: global_read <= 14'b00_0000_0000_0001;
      12'h001: global_read <= 14'b00_0000_0000_0010;
      12'h002: global_read <= 14'b00_0000_0000_0100;
      12'h003: global_read <= 14'b00_0000_0000_1000;
      12'h010: global_read <= 14'b00_0000_0001_0000;
      12'h011: global_read <= 14'b00_0000_0010_0000;
      12'h012: global_read <= 14'b00_0000_0100_0000;
      12'h013: global_read <= 14'b00_0000_1000_0000;
      12'h014: global_read <= 14'b00_0001_0000_0000;
      12'h015: global_read <= 14'b00_0010_0000_0000;
      12'h016: global_read <= 14'b00_0100_0000_0000;
      12'h020: global_read <= 14'b00_1000_0000_0000;
      12'h021: global_read <= 14'b01_0000_0000_0000;
      12'h022: global_read <= 14'b10_0000_0000_0000;
      default: global_read <= '0;
    endcase
  end

  // internal bus
  logic [10:0] wait_count;
  logic [31:0] bus_rdata_q;
  logic [1:0]  bus_status_q;
  logic        bus_answered;

  assign bus_write = write;
  assign bus_addr  = address;
  assign bus_wdata = wdata;

  // An answer with the previous request's tag came after that request's timeout, so it
  // is dropped.
  assign bus_answered = bus_ack && bus_ack_tag == bus_tag;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_req      <= 1'b0;
      bus_tag      <= 1'b0;
      waiting      <= 1'b0;
      wait_count   <= '0;
      bus_done     <= 1'b0;
      bus_rdata_q  <= '0;
      bus_status_q <= DONE;
    end else begin
      bus_req    <= start && external;
      bus_done   <= 1'b0;
      wait_count <= waiting ? wait_count + 1'b1 : '0;
      if (start && external) begin
        bus_tag <= !bus_tag;
        waiting <= 1'b1;
      end

      // A start never meets waiting, so the answer flops take no address decode.
      if (waiting) begin
        if (bus_answered) begin
          waiting      <= 1'b0;
          bus_done     <= 1'b1;
          bus_rdata_q  <= bus_rdata;
          bus_status_q <= bus_status;
        end else if (wait_count == 11'(BUS_TIMEOUT - 1)) begin
          waiting      <= 1'b0;
          bus_done     <= 1'b1;
          bus_rdata_q  <= '0;
          bus_status_q <= NO_ANSWER;
        end
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      settle  <= 1'b0;
      perform <= 1'b0;
      answer  <= 1'b0;
    end else begin
      settle  <= start && !external;
      perform <= settle || bus_done;
      answer  <= perform;
    end

  // global registers
  logic [31:0] global_rdata;
  logic [1:0]  global_status;
  logic        global_write;

  // The receive port's copies come from the MAC, which sits apart, so they are
  // taken in here first.
  logic [31:0] rx_status_q, rx_frames_q, rx_errors_q;

  always_ff @(posedge clk) begin
    rx_status_q <= rx_status;
    rx_frames_q <= rx_frames;
    rx_errors_q <= rx_errors;
  end

  // ID, VERSION and the receive port registers are read-only
  always_comb begin
    global_rdata = ({32{global_read[0]}}  & ID)
                 | ({32{global_read[1]}}  & VERSION)
                 | ({32{global_read[2]}}  & {28'b0, head_enable})
                 | ({32{global_read[3]}}  & {28'b0, trig_run})
                 | ({32{global_read[4]}}  & {16'b0, dev_mac[47:32]})
                 | ({32{global_read[5]}}  & dev_mac[31:0])
                 | ({32{global_read[6]}}  & dev_ip)
                 | ({32{global_read[7]}}  & {16'b0, host_mac[47:32]})
                 | ({32{global_read[8]}}  & host_mac[31:0])
                 | ({32{global_read[9]}}  & host_ip)
                 | ({32{global_read[10]}} & {16'b0, host_port})
                 | ({32{global_read[11]}} & rx_status_q)
                 | ({32{global_read[12]}} & rx_frames_q)
                 | ({32{global_read[13]}} & rx_errors_q);
    global_status = (!(|global_read) || (write && (|global_read[1:0] || |global_read[13:11])))
                    ? NO_REGISTER : DONE;
  end

  // Only the nine read-write registers have a target, so a write elsewhere has none.
  assign global_write = perform && write && global_hit;

  // heads whose trigger bit rises in one write start in the same clock
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) trig_start <= '0;
    else        trig_start <= (global_write && global_target[1]) ? wdata[3:0] & ~trig_run : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_enable <= 4'hF;
      trig_run    <= 4'h0;
      dev_mac     <= DEV_MAC_RESET;
      dev_ip      <= DEV_IP_RESET;
      host_mac    <= HOST_MAC_RESET;
      host_ip     <= HOST_IP_RESET;
      host_port   <= HOST_PORT_RESET;
    end else if (global_write) begin
      if (global_target[0]) head_enable     <= wdata[3:0];
      if (global_target[1]) trig_run        <= wdata[3:0];
      if (global_target[2]) dev_mac[47:32]  <= wdata[15:0];
      if (global_target[3]) dev_mac[31:0]   <= wdata;
      if (global_target[4]) dev_ip          <= wdata;
      if (global_target[5]) host_mac[47:32] <= wdata[15:0];
      if (global_target[6]) host_mac[31:0]  <= wdata;
      if (global_target[7]) host_ip         <= wdata;
      if (global_target[8]) host_port       <= wdata[15:0];
    end

  // host writes held off by the calibration load
  // The decision is taken at start and kept to the answer, so a load that begins or ends
  // in mid-access cannot split it. A held write still reads the table at start, which
  // has no effect.
  logic calibration_write, held_now, held;

  assign calibration_write = write && !from_load &&
                             (address[11:0] == 12'h002 || address[11:0] == 12'h003 ||
                              (address[11:0] == 12'h000 && wdata[1]) ||
                              (address[11:0] >= 12'h400 && address[11:0] < 12'h680));

  always_comb begin
    held_now = 1'b0;
    for (int h = 0; h < HEADS; h++)
      if (block == 4'(h + 1) && calibration_loading[h])
        held_now = calibration_write;
  end

  // No offset that the load writes lies in the control unit window, so held_now is
  // never set for an external access.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     held <= 1'b0;
    else if (start) held <= held_now;

  // head blocks
  logic [HEADS-1:0][31:0] head_rdata;
  logic [HEADS-1:0][1:0]  head_status_answer;

  // Every head sees every start, from a copy of the start flop of its own, and only
  // the addressed head performs. The start then takes no address decode, so the table
  // address of each head is one gate from flops.
  for (genvar h = 0; h < HEADS; h++) begin : head
    logic start_copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) start_copy <= 1'b0;
      else        start_copy <= capture;

    ctrl_head block_registers (
      .clk, .rst_n,
      .host_start(start_copy),
      .host_perform(perform && head_hit[h] && !held),
      .host_write(write),
      .host_offset(address[11:0]),
      .host_wdata(wdata),
      .host_rdata(head_rdata[h]),
      .host_status(head_status_answer[h]),
      .mem_clk,
      .mem_rst_n(mem_rst_n[h]),
      .cfg(head_cfg[h]),
      .ofs_we(ofs_we[h]),
      .ofs_addr(ofs_addr[h]),
      .ofs_data(ofs_data[h]),
      .ofs_commit(ofs_commit[h]),
      .restart(head_restart[h]),
      .status(head_status[h]),
      .counters(head_counters[h]),
      .counter_clear(head_counter_clear[h]),
      .row_sent(row_sent[h]),
      .row_sent_invalid(row_sent_invalid[h]),
      .frame_sent(frame_sent[h]),
      .result_level(result_level[h]),
      .link_trained(link_trained[h])
    );
  end

  // answer
  // Each block's answer is registered at perform and the block is chosen a clock
  // later, so the decode of a head's registers and the choice among the blocks do
  // not share a clock.
  logic [3:0]             answer_block;
  logic                   answer_external, answer_held;
  logic [31:0]            global_rdata_q;
  logic [1:0]             global_status_q;
  logic [HEADS-1:0][31:0] head_rdata_q;
  logic [HEADS-1:0][1:0]  head_status_q;

  always_ff @(posedge clk)
    if (perform) begin
      answer_block    <= block;
      answer_external <= external_hit;
      answer_held     <= held;
      global_rdata_q  <= global_rdata;
      global_status_q <= global_status;
      head_rdata_q    <= head_rdata;
      head_status_q   <= head_status_answer;
    end

  logic [31:0] answer_rdata;
  logic [1:0]  answer_status;

  always_comb begin
    if (answer_external) begin
      answer_rdata  = bus_rdata_q;
      answer_status = bus_status_q;
    end else if (answer_held) begin
      answer_rdata  = '0;
      answer_status = BUSY;
    end else if (answer_block == 4'd0) begin
      answer_rdata  = global_rdata_q;
      answer_status = global_status_q;
    end else if (answer_block <= 4'(HEADS)) begin
      answer_rdata  = head_rdata_q[answer_block - 4'd1];
      answer_status = head_status_q[answer_block - 4'd1];
    end else begin
      answer_rdata  = '0;
      answer_status = NO_REGISTER;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_ack     <= 1'b0;
      reg_rdata   <= '0;
      reg_status  <= DONE;
      load_ack    <= 1'b0;
      load_status <= DONE;
    end else begin
      reg_ack  <= answer && !from_load;
      load_ack <= answer && from_load;
      if (answer) begin
        reg_rdata   <= answer_rdata;
        reg_status  <= answer_status;
        load_status <= answer_status;
      end
    end

endmodule
