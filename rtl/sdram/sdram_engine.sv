// SDR SDRAM command engine for one channel.
//
// The engine takes transfers of one to eight BL8 bursts inside one row of one
// bank and leaves rows open until it must close them. It holds two transfers,
// issues the bursts of the current one back to back and uses the command slots
// between them to precharge and activate the bank of the next, so a change of
// bank costs no data cycles. A command is chosen on every other cycle and
// applied on the cycle after, which keeps the choice and the state update in
// separate clock cycles. A reset of mem reaches the engine only once it has
// precharged every bank, and the power-up sequence runs after every reset.
//
// Timing parameters are in cycles of the 133.33 MHz clock (7.5 ns), from
// assumed figures of an IS42S32800-class part at CL3:
//
// | Figure        | Assumed   | Cycles            |
// |---------------|-----------|-------------------|
// | tRCD          | 20 ns     | T_RCD = 3         |
// | tRP           | 20 ns     | T_RP = 3          |
// | tRAS min      | 42 ns     | T_RAS = 6         |
// | tRC           | 63 ns     | T_RC = 9          |
// | tRFC          | 70 ns     | T_RFC = 10        |
// | tRRD          | 14 ns     | T_RRD = 2         |
// | tWR           | 2 clocks  | T_WR = 2          |
// | tMRD          | 2 clocks  | T_MRD = 2         |
// | tREFI         | 15.625 us | 2083, we use 2000 |
// | power-up wait | 100 us    | 13334             |
module sdram_engine #(
  parameter int T_RCD            = 3,
  parameter int T_RP             = 3,
  parameter int T_RAS            = 6,
  parameter int T_RC             = 9,
  parameter int T_RFC            = 10,
  parameter int T_RRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_MRD            = 2,
  parameter int CAS              = 3,
  parameter int T_TURN           = 1,
  parameter int READ_EXTRA       = 0,
  parameter int REFRESH_INTERVAL = 2000,
  parameter int POWER_UP         = 13334,
  parameter int INIT_REFRESHES   = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        ready,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [1:0]  req_bank,
  input  logic [11:0] req_row,
  input  logic [8:0]  req_col,
  input  logic [3:0]  req_bursts,
  input  logic        req_source,

  output logic        take,
  output logic        take_source,
  input  logic [31:0] take_data,
  input  logic        take_mask,

  output logic        read_valid,
  output logic [31:0] read_data,

  output logic        busy,
  output logic        data_cycle,

  output logic        pin_cke,
  output logic        pin_cs_n,
  output logic        pin_ras_n,
  output logic        pin_cas_n,
  output logic        pin_we_n,
  output logic [1:0]  pin_ba,
  output logic [11:0] pin_a,
  output logic [3:0]  pin_dqm,
  output logic [31:0] pin_dq_out,
  output logic        pin_dq_oe,
  input  logic [31:0] pin_dq_in
);

  localparam int BL = 8;
  localparam int READ_DELAY = CAS + 3 + READ_EXTRA;

  // burst length 8, sequential, CAS latency, programmed write bursts
  localparam logic [11:0] MODE_WORD = {5'b00000, 3'(CAS), 1'b0, 3'b011};

  // A counter loaded when a command is applied reaches zero two cycles later
  // than one loaded when it is chosen, so each spacing is loaded less two.
  function automatic logic [3:0] spacing(int cycles);
    return cycles > 2 ? 4'(cycles - 2) : 4'd0;
  endfunction

  typedef enum logic [2:0] {
    CMD_NOP, CMD_ACTIVE, CMD_READ, CMD_WRITE, CMD_PRECHARGE, CMD_PRECHARGE_ALL,
    CMD_REFRESH, CMD_MODE
  } command_t;

  typedef struct packed {
    logic        write;
    logic [1:0]  bank;
    logic [11:0] row;
    logic [8:0]  col;
    logic [3:0]  bursts;
    logic        source;
  } transfer_t;

  // bank state
  logic [3:0]  bank_open;
  logic [11:0] bank_row [4];
  logic [3:0]  rcd_count [4];
  logic [3:0]  precharge_count [4];
  logic [3:0]  active_count [4];
  logic [3:0]  rrd_count;
  logic [3:0]  read_gap, write_gap;

  // The choice reads flags that are registered with the counters rather than
  // decoded from them, and per bank flags that already include the open bit.
  logic [3:0] precharge_done, active_done;
  logic [3:0] can_access, can_precharge, can_activate;
  logic       rrd_done, read_ready, write_ready;

  // transfer slots
  transfer_t current, upcoming;
  logic current_valid, upcoming_valid;
  logic current_known, current_open, current_hit;
  logic upcoming_known, upcoming_open, upcoming_hit;

  // initialisation
  typedef enum logic [2:0] {
    INIT_START, INIT_WAIT, INIT_REFRESH, INIT_MODE, INIT_SETTLE, INIT_DONE
  } init_state_t;
  init_state_t init_state;
  logic [14:0] init_count;
  logic        init_idle;
  logic [3:0]  init_refreshes;
  logic        running;

  // refresh
  typedef enum logic [1:0] {REFRESH_IDLE, REFRESH_CLOSE, REFRESH_ISSUE} refresh_state_t;
  refresh_state_t refresh_state;
  logic [11:0] refresh_timer;
  logic        refresh_due;

  // choice, made when phase is set
  logic        phase;
  command_t    choice;
  logic        choice_upcoming;

  // applied command
  command_t    command;
  logic [1:0]  command_bank;
  logic [11:0] command_row;
  logic [8:0]  command_col;
  logic        command_source;

  logic current_done, load_current, load_upcoming, any_open;

  // reset after closing
  // A mem reset can start with a row open, and the power-up wait that follows it
  // would keep that row open past tRAS max. The engine therefore runs on with the
  // domain in reset, issues no command but one precharge all, and takes the reset
  // once that command has reached the pins. These flops are set by configuration
  // alone. With the clock stopped nothing is issued until it runs again.
  // Stop is a flop of its own rather than the request ORed with a closing flag,
  // with the same timing, because the request ready and the grants of the
  // ports are decoded from it.
  // verilator lint_off PROCASSINIT
  logic [1:0] reset_request = 2'b11;
  logic       stop          = 1'b1;
  logic       engine_rst_n  = 1'b0;
  // verilator lint_on PROCASSINIT
  logic       closed, close_issued;
  logic [1:0] close_shift;

  always_ff @(posedge clk) begin
    reset_request <= {reset_request[0], !rst_n};
    stop          <= reset_request[0] || (engine_rst_n && stop);
    if (!engine_rst_n)
      engine_rst_n <= !reset_request[1];
    else if (stop && closed)
      engine_rst_n <= 1'b0;
  end

  assign closed = !running || close_shift[1];

  assign ready     = running && !stop;
  assign req_ready = ready && !upcoming_valid;
  assign any_open  = |bank_open;

  // choose
  always_comb begin
    choice          = CMD_NOP;
    choice_upcoming = 1'b0;

    if (!phase) begin
      choice = CMD_NOP;
    end else if (running && stop) begin
      if (!close_issued && &precharge_done && &active_done)
        choice = CMD_PRECHARGE_ALL;
    end else if (!running) begin
      if (init_idle)
        case (init_state)
          INIT_WAIT:    choice = CMD_PRECHARGE_ALL;
          INIT_REFRESH: choice = CMD_REFRESH;
          INIT_MODE:    choice = CMD_MODE;
          default:      choice = CMD_NOP;
        endcase
    end else if (refresh_state == REFRESH_CLOSE) begin
      if (&precharge_done && any_open)
        choice = CMD_PRECHARGE_ALL;
    end else if (refresh_state == REFRESH_ISSUE) begin
      if (&active_done)
        choice = CMD_REFRESH;
    end else begin
      // current transfer
      if (current_valid && current_known) begin
        if (current_hit) begin
          if (can_access[current.bank] && (current.write ? write_ready : read_ready))
            choice = current.write ? CMD_WRITE : CMD_READ;
        end else if (current_open) begin
          if (can_precharge[current.bank])
            choice = CMD_PRECHARGE;
        end else if (can_activate[current.bank] && rrd_done) begin
          choice = CMD_ACTIVE;
        end
      end

      // next transfer, in a free slot and only on another bank
      if (choice == CMD_NOP && upcoming_valid && upcoming_known && !upcoming_hit && !refresh_due
          && (!current_valid || upcoming.bank != current.bank)) begin
        choice_upcoming = 1'b1;
        if (upcoming_open) begin
          if (can_precharge[upcoming.bank])
            choice = CMD_PRECHARGE;
        end else if (can_activate[upcoming.bank] && rrd_done) begin
          choice = CMD_ACTIVE;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      phase          <= 1'b0;
      command        <= CMD_NOP;
      command_bank   <= '0;
      command_row    <= '0;
      command_col    <= '0;
      command_source <= 1'b0;
    end else begin
      phase          <= !phase;
      command        <= choice;
      command_bank   <= choice_upcoming ? upcoming.bank : current.bank;
      command_row    <= choice_upcoming ? upcoming.row : current.row;
      command_col    <= current.col;
      command_source <= current.source;
    end
  end

  assign current_done  = (command == CMD_READ || command == CMD_WRITE) && current.bursts == 1;
  assign load_current  = (!current_valid || current_done) && upcoming_valid && !refresh_due;
  assign load_upcoming = req_valid && req_ready;

  // initialisation sequence, each wait a cycle longer than its figure
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      running        <= 1'b0;
      init_state     <= INIT_START;
      init_count     <= '0;
      init_idle      <= 1'b0;
      init_refreshes <= 4'(INIT_REFRESHES);
    end else if (!running) begin
      if (init_state == INIT_START) begin
        init_state <= INIT_WAIT;
        init_count <= 15'(POWER_UP);
      end else if (!init_idle) begin
        init_count <= init_count - 1'b1;
        init_idle  <= init_count == 1;
      end else if (phase) begin
        init_idle <= 1'b0;
        case (init_state)
          INIT_WAIT: begin
            init_state <= INIT_REFRESH;
            init_count <= 15'(T_RP);
          end
          INIT_REFRESH: begin
            init_count     <= 15'(T_RFC);
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 1)
              init_state <= INIT_MODE;
          end
          INIT_MODE: begin
            init_state <= INIT_SETTLE;
            init_count <= 15'(T_MRD);
          end
          default: begin
            init_state <= INIT_DONE;
            running    <= 1'b1;
          end
        endcase
      end
    end
  end

  // The precharge all reaches the pins three edges after it is applied
  // (code_q, code_q2, the I/O register), so the reset waits for those.
  always_ff @(posedge clk or negedge engine_rst_n)
    if (!engine_rst_n) begin
      close_issued <= 1'b0;
      close_shift  <= '0;
    end else begin
      if (stop && command == CMD_PRECHARGE_ALL)
        close_issued <= 1'b1;
      close_shift <= {close_shift[0], close_issued};
    end

  // refresh scheduling
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      refresh_timer <= 12'(REFRESH_INTERVAL - 1);
      refresh_due   <= 1'b0;
      refresh_state <= REFRESH_IDLE;
    end else if (running) begin
      if (refresh_timer == 0) begin
        refresh_timer <= 12'(REFRESH_INTERVAL - 1);
        refresh_due   <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
      end

      case (refresh_state)
        REFRESH_IDLE:
          if (refresh_due && !current_valid)
            refresh_state <= REFRESH_CLOSE;
        REFRESH_CLOSE:
          if (!any_open && command != CMD_PRECHARGE_ALL)
            refresh_state <= REFRESH_ISSUE;
        default:
          if (command == CMD_REFRESH) begin
            refresh_state <= REFRESH_IDLE;
            refresh_due   <= 1'b0;
          end
      endcase
    end
  end

  // transfer slots
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      current_valid  <= 1'b0;
      upcoming_valid <= 1'b0;
      current        <= '0;
      upcoming       <= '0;
    end else begin
      if (load_current) begin
        current       <= upcoming;
        current_valid <= 1'b1;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end else if (command == CMD_READ || command == CMD_WRITE) begin
        current.col    <= current.col + 9'(BL);
        current.bursts <= current.bursts - 1'b1;
      end

      if (load_upcoming) begin
        upcoming       <= '{write: req_write, bank: req_bank, row: req_row, col: req_col,
                            bursts: req_bursts, source: req_source};
        upcoming_valid <= 1'b1;
      end else if (load_current) begin
        upcoming_valid <= 1'b0;
      end
    end
  end

  // Slot flags lag the bank state by up to three cycles, so each choice also
  // checks the open bit of its bank. A stale row match cannot outlive a
  // precharge and an activate, which take longer than that.
  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      current_known  <= 1'b0;
      current_open   <= 1'b0;
      current_hit    <= 1'b0;
      upcoming_known <= 1'b0;
      upcoming_open  <= 1'b0;
      upcoming_hit   <= 1'b0;
    end else begin
      if (load_current) begin
        current_known <= upcoming_known;
        current_open  <= upcoming_open;
        current_hit   <= upcoming_hit;
      end else begin
        current_known <= 1'b1;
        current_open  <= bank_open[current.bank];
        current_hit   <= bank_open[current.bank] && bank_row[current.bank] == current.row;
      end

      if (load_upcoming) begin
        upcoming_known <= 1'b0;
      end else begin
        upcoming_known <= 1'b1;
        upcoming_open  <= bank_open[upcoming.bank];
        upcoming_hit   <= bank_open[upcoming.bank] && bank_row[upcoming.bank] == upcoming.row;
      end
    end
  end

  // bank timers
  logic [3:0] bank_open_next;
  logic [3:0] rcd_next [4];
  logic [3:0] precharge_next [4];
  logic [3:0] active_next [4];

  always_comb begin
    bank_open_next = bank_open;
    for (int b = 0; b < 4; b++) begin
      rcd_next[b]       = rcd_count[b] != 0 ? rcd_count[b] - 1'b1 : '0;
      precharge_next[b] = precharge_count[b] != 0 ? precharge_count[b] - 1'b1 : '0;
      active_next[b]    = active_count[b] != 0 ? active_count[b] - 1'b1 : '0;
    end

    case (command)
      CMD_ACTIVE: begin
        bank_open_next[command_bank] = 1'b1;
        rcd_next[command_bank]       = spacing(T_RCD);
        precharge_next[command_bank] = spacing(T_RAS);
        active_next[command_bank]    = spacing(T_RC);
      end
      CMD_PRECHARGE: begin
        bank_open_next[command_bank] = 1'b0;
        if (active_count[command_bank] <= spacing(T_RP))
          active_next[command_bank] = spacing(T_RP);
      end
      CMD_PRECHARGE_ALL: begin
        bank_open_next = '0;
        for (int b = 0; b < 4; b++)
          if (bank_open[b] && active_count[b] <= spacing(T_RP))
            active_next[b] = spacing(T_RP);
      end
      CMD_REFRESH:
        for (int b = 0; b < 4; b++)
          active_next[b] = spacing(T_RFC);
      CMD_READ:
        if (precharge_count[command_bank] <= spacing(BL))
          precharge_next[command_bank] = spacing(BL);
      CMD_WRITE:
        if (precharge_count[command_bank] <= spacing(BL - 1 + T_WR))
          precharge_next[command_bank] = spacing(BL - 1 + T_WR);
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      bank_open      <= '0;
      rrd_count      <= '0;
      read_gap       <= '0;
      write_gap      <= '0;
      rrd_done       <= 1'b1;
      read_ready     <= 1'b1;
      write_ready    <= 1'b1;
      precharge_done <= '1;
      active_done    <= '1;
      can_access     <= '0;
      can_precharge  <= '0;
      can_activate   <= '1;
      for (int b = 0; b < 4; b++) begin
        bank_row[b]        <= '0;
        rcd_count[b]       <= '0;
        precharge_count[b] <= '0;
        active_count[b]    <= '0;
      end
    end else begin
      rrd_count   <= rrd_count != 0 ? rrd_count - 1'b1 : '0;
      read_gap    <= read_gap != 0 ? read_gap - 1'b1 : '0;
      write_gap   <= write_gap != 0 ? write_gap - 1'b1 : '0;
      rrd_done    <= rrd_count <= 1;
      read_ready  <= read_gap <= 1;
      write_ready <= write_gap <= 1;
      case (command)
        CMD_ACTIVE: begin
          bank_row[command_bank] <= command_row;
          rrd_count              <= spacing(T_RRD);
          rrd_done               <= spacing(T_RRD) == 0;
        end
        CMD_READ: begin
          read_gap    <= spacing(BL);
          write_gap   <= spacing(CAS + BL + T_TURN);
          read_ready  <= spacing(BL) == 0;
          write_ready <= spacing(CAS + BL + T_TURN) == 0;
        end
        CMD_WRITE: begin
          read_gap    <= spacing(BL);
          write_gap   <= spacing(BL);
          read_ready  <= spacing(BL) == 0;
          write_ready <= spacing(BL) == 0;
        end
        default: ;
      endcase

      bank_open <= bank_open_next;
      for (int b = 0; b < 4; b++) begin
        rcd_count[b]       <= rcd_next[b];
        precharge_count[b] <= precharge_next[b];
        active_count[b]    <= active_next[b];
        precharge_done[b]  <= precharge_next[b] == 0;
        active_done[b]     <= active_next[b] == 0;
        can_access[b]      <= bank_open_next[b] && rcd_next[b] == 0;
        can_precharge[b]   <= bank_open_next[b] && precharge_next[b] == 0;
        can_activate[b]    <= !bank_open_next[b] && active_next[b] == 0;
      end
    end
  end

  // command and address registers
  // The command flops start as deselect, as configuration sets them, so the I/O
  // cells see no command before the engine's first reset.
  // verilator lint_off PROCASSINIT
  logic [3:0]  code_q = 4'b1111, code_q2 = 4'b1111;
  // verilator lint_on PROCASSINIT
  logic [1:0]  bank_q, bank_q2;
  logic [11:0] address_q, address_q2;

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      code_q     <= 4'b1111;
      code_q2    <= 4'b1111;
      bank_q     <= '0;
      bank_q2    <= '0;
      address_q  <= '0;
      address_q2 <= '0;
    end else begin
      case (command)
        CMD_ACTIVE:        code_q <= 4'b0011;
        CMD_READ:          code_q <= 4'b0101;
        CMD_WRITE:         code_q <= 4'b0100;
        CMD_PRECHARGE,
        CMD_PRECHARGE_ALL: code_q <= 4'b0010;
        CMD_REFRESH:       code_q <= 4'b0001;
        CMD_MODE:          code_q <= 4'b0000;
        default:           code_q <= 4'b0111;
      endcase

      case (command)
        CMD_ACTIVE:        address_q <= command_row;
        CMD_READ,
        CMD_WRITE:         address_q <= {3'b000, command_col};
        CMD_PRECHARGE_ALL: address_q <= 12'h400;
        CMD_MODE:          address_q <= MODE_WORD;
        default:           address_q <= 12'h000;
      endcase

      bank_q     <= command == CMD_MODE ? 2'b00 : command_bank;
      code_q2    <= code_q;
      bank_q2    <= bank_q;
      address_q2 <= address_q;
    end
  end

  assign pin_cke   = 1'b1;
  assign pin_cs_n  = code_q2[3];
  assign pin_ras_n = code_q2[2];
  assign pin_cas_n = code_q2[1];
  assign pin_we_n  = code_q2[0];
  assign pin_ba    = bank_q2;
  assign pin_a     = address_q2;

  // write data, taken two cycles ahead of the pins like the command
  logic [2:0] take_count;
  logic       writing;

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      writing     <= 1'b0;
      take        <= 1'b0;
      take_count  <= '0;
      take_source <= 1'b0;
      pin_dq_out  <= '0;
      pin_dq_oe   <= 1'b0;
      pin_dqm     <= '1;
    end else begin
      if (command == CMD_WRITE) begin
        writing     <= 1'b1;
        take        <= !stop;
        take_count  <= 3'(BL - 1);
        take_source <= command_source;
      end else if (writing) begin
        writing    <= take_count != 0;
        take       <= take_count != 0 && !stop;
        take_count <= take_count - 1'b1;
      end
      pin_dq_out <= take_data;
      pin_dq_oe  <= writing;
      pin_dqm    <= {4{writing && take_mask}};
    end
  end

  // Read data return. The command reaches the pads three edges after it is
  // applied (code_q, code_q2, the I/O register). The I/O cells sample each
  // word CAS + READ_EXTRA cycles after that edge, half a cycle later when they
  // sample on the falling edge, and hand it over registered on the next rising
  // edge. READ_DELAY counts the same edges.
  logic [READ_DELAY-1:0] read_shift;
  logic [3:0]            read_count;

  // Bursts that finish while the engine closes after a reset are no longer
  // wanted by the ports, which may already have left their own reset, so take
  // and read_valid drop a clock after stop rises. The ports stay in reset for
  // at least three clocks, which covers that clock.
  assign read_data = pin_dq_in;

  always_ff @(posedge clk or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      read_shift <= '0;
      read_count <= '0;
      read_valid <= 1'b0;
    end else begin
      read_shift <= {read_shift[READ_DELAY-2:0], command == CMD_READ};
      if (read_shift[READ_DELAY-1]) begin
        read_count <= 4'(BL);
        read_valid <= !stop;
      end else if (read_count != 0) begin
        read_count <= read_count - 1'b1;
        read_valid <= read_count != 1 && !stop;
      end else begin
        read_valid <= 1'b0;
      end
    end
  end

  // status
  assign data_cycle = writing || read_count != 0;
  assign busy = running && (current_valid || upcoming_valid || req_valid || refresh_due
                          || writing || read_count != 0 || read_shift != 0);

endmodule
