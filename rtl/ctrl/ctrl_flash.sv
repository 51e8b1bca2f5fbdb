// Configuration flash port of the control unit. The host runs one flash operation at
// a time through FLASH_COMMAND, with a 256-byte page buffer in one block RAM. After
// the eth_tx reset and on request we read each head's calibration record into the
// upper part of the same RAM, check its magic and CRC-32 while it streams in, and
// write a good record to the head's registers through the master port of ctrl_regs.
module ctrl_flash #(
  parameter int TIME_SCALE = 1
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [6:0]  bus_offset,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic [1:0]  bus_status,

  output logic        load_req,
  output logic        load_write,
  output logic [15:0] load_addr,
  output logic [31:0] load_wdata,
  input  logic        load_ack,
  input  logic [1:0]  load_status,
  output logic [3:0]  calibration_loading,

  output logic        flash_sck,
  output logic        flash_cs_n,
  output logic [3:0]  flash_io_out,
  output logic [3:0]  flash_io_oe,
  // only io1 is read, the other pins are outputs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  flash_io_in
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [1:0] DONE        = 2'd0;
  localparam logic [1:0] NO_REGISTER = 2'd1;
  localparam logic [1:0] BUSY        = 2'd2;

  localparam logic [3:0] OP_READ_ID = 4'd1;
  localparam logic [3:0] OP_READ    = 4'd2;
  localparam logic [3:0] OP_PROGRAM = 4'd3;
  localparam logic [3:0] OP_ERASE   = 4'd4;
  localparam logic [3:0] OP_STATUS  = 4'd5;
  localparam logic [3:0] OP_LOAD    = 4'd6;

  localparam logic [7:0] READ_ID      = 8'h9F;
  localparam logic [7:0] READ         = 8'h03;
  localparam logic [7:0] WRITE_ENABLE = 8'h06;
  localparam logic [7:0] PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] SECTOR_ERASE = 8'h20;
  localparam logic [7:0] READ_STATUS  = 8'h05;

  localparam logic [23:0] DATA_REGION  = 24'h40_0000;
  localparam logic [31:0] RECORD_MAGIC = 32'h4341_4C31;
  localparam int          RECORD_BYTES = 1292;
  localparam int          CRC_BYTES    = 1288;
  localparam logic [8:0]  RECORD_WORD  = 9'd64;
  localparam int          WRITES       = 643;

  // Longest wait for write-in-progress to clear, 1 s, more than twice the longest
  // sector erase of a 128 Mbit part. A master port write still answered busy 1 ms after
  // it was first sent ends the load of that head.
  localparam int POLL_LIMIT = 125_000_000 / TIME_SCALE;
  localparam int BUSY_LIMIT = 125_000;

  typedef enum logic [3:0] {IDLE, ENABLE, MAIN, POLL, CHECK, FETCH, SETTLE, ISSUE, ANSWER, NEXT} state_t;

  state_t      state;
  logic [3:0]  op;
  logic [7:0]  count_minus_one;
  logic [23:0] address;
  logic [1:0]  head;
  logic        load_at_start;
  logic        busy, was_busy, blocked;

  logic        refused, timed_out;
  logic [7:0]  last_status;
  logic [3:0]  loaded, invalid, given_up;
  logic [23:0] flash_id;

  // A buffer read is taken in the clock of the request, so an access is refused if the
  // engine owned the RAM in either clock.
  assign busy    = (state != IDLE) || load_at_start;
  assign blocked = busy || was_busy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) was_busy <= 1'b1;
    else        was_busy <= busy;

  // A head leaves the load with its record written, found bad, or given up after the
  // busy limit, so one that has left it with neither of the first two was given up. The
  // flag is taken a clock late, away from the state machine.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) given_up <= '0;
    else        given_up <= ~calibration_loading & ~loaded & ~invalid;

  // pins
  // WP# and HOLD# are held high, and io1 is the flash output.
  logic mosi;

  assign flash_io_out = {2'b11, 1'b0, mosi};
  assign flash_io_oe  = 4'b1101;

  // frame engine
  logic        spi_start, spi_with_address, spi_poll, spi_stop;
  logic [7:0]  spi_command;
  logic [23:0] spi_address;
  logic [10:0] spi_data_bytes;
  logic [10:0] send_index;
  logic [7:0]  send_byte;
  logic        received, received_last, spi_done;
  logic [10:0] received_index;
  logic [7:0]  received_byte;

  ctrl_spi frames (
    .clk, .rst_n,
    .start(spi_start), .command(spi_command), .with_address(spi_with_address),
    .address(spi_address), .data_bytes(spi_data_bytes), .poll(spi_poll), .stop(spi_stop),
    .send_index, .send_byte, .received, .received_last, .received_index, .received_byte, .done(spi_done),
    .sck(flash_sck), .cs_n(flash_cs_n), .mosi, .miso(flash_io_in[1])
  );

  // page buffer and record store
  // Words 0 to 63 are FLASH_BUFFER, words 64 to 386 hold the record being loaded. The
  // RAM output is registered once more, because its clock-to-output delay is long.
  // A word read in the clock in which it is written is never used, so synthesis is told
  // that the RAM needs no bypass for that case. The check below holds it in simulation.
  (* no_rw_check *)
  logic [31:0] buffer_memory [512];
  logic [8:0]  buffer_read_address, buffer_write_address;
  logic [31:0] buffer_q, buffer_data, buffer_write_data;
  logic        buffer_write;

  always_ff @(posedge clk) begin
    if (buffer_write)
      buffer_memory[buffer_write_address] <= buffer_write_data;
    buffer_q    <= buffer_memory[buffer_read_address];
    buffer_data <= buffer_q;
  end

  // host access
  // The access is decided in the clock after the request and answered a clock later,
  // when a buffer word read at the request has passed both RAM output registers. The
  // bus holds still until the answer, so the offset and the op are decoded at the
  // request and the decision takes only flags.
  logic        host_pending;
  logic        answer_pending;
  logic        answer_from_buffer;
  logic        host_buffer;
  logic        host_buffer_write;
  logic        host_starts;
  logic [3:0]  host_op;
  logic [31:0] host_rdata;
  logic [1:0]  host_status;

  logic is_buffer, is_command, is_address, is_status, is_id;
  logic op_valid, op_load, op_changes;
  logic command_asked;

  assign host_buffer = bus_offset[6];
  assign host_op     = bus_wdata[3:0];

  always_ff @(posedge clk) begin
    is_buffer  <= host_buffer;
    is_command <= bus_offset == 7'h00;
    is_address <= bus_offset == 7'h01;
    is_status  <= bus_offset == 7'h02;
    is_id      <= bus_offset == 7'h03;
    op_valid   <= (host_op >= OP_READ_ID && host_op <= OP_LOAD)
                  && !((host_op == OP_READ || host_op == OP_PROGRAM) && bus_wdata[16]);
    op_load    <= host_op == OP_LOAD;
    op_changes <= host_op == OP_PROGRAM || host_op == OP_ERASE;
  end

  // a request for a valid op, for the start decision
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) command_asked <= 1'b0;
    else        command_asked <= bus_req && bus_offset == 7'h00 && (host_op >= OP_READ_ID && host_op <= OP_LOAD)
                                 && !((host_op == OP_READ || host_op == OP_PROGRAM) && bus_wdata[16]);

  always_comb begin
    host_rdata        = '0;
    host_status       = DONE;
    host_buffer_write = 1'b0;
    host_starts       = 1'b0;

    if (is_buffer) begin
      if (blocked)
        host_status = BUSY;
      else
        host_buffer_write = bus_write;
    end else if (is_command) begin
      if (blocked)
        host_status = BUSY;
      else if (bus_write && !op_valid)
        host_status = NO_REGISTER;
      else
        host_starts = bus_write;
    end else if (is_address) begin
      host_rdata = {8'b0, address};
      if (blocked)
        host_status = BUSY;
    end else if (is_status) begin
      host_rdata = {4'b0, given_up, invalid, loaded, last_status, 5'b0, timed_out, refused, busy};
      if (blocked && bus_write)
        host_status = BUSY;
    end else if (is_id) begin
      host_rdata = {8'b0, flash_id};
      if (bus_write)
        host_status = NO_REGISTER;
      else if (blocked)
        host_status = BUSY;
    end else begin
      host_status = NO_REGISTER;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_pending       <= 1'b0;
      answer_from_buffer <= 1'b0;
      bus_ack            <= 1'b0;
      bus_rdata          <= '0;
      bus_status         <= DONE;
    end else begin
      host_pending <= bus_req;
      bus_ack      <= 1'b0;
      if (host_pending) begin
        bus_rdata          <= host_rdata;
        bus_status         <= host_status;
        answer_from_buffer <= is_buffer && !bus_write && host_status == DONE;
      end

      // Read data of an access not done is cleared with the acknowledge, a clock after
      // the decision, which keeps the status off the read data path.
      if (answer_pending) begin
        bus_ack <= 1'b1;
        if (answer_from_buffer)
          bus_rdata <= buffer_data;
        else if (bus_status != DONE)
          bus_rdata <= '0;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) answer_pending <= 1'b0;
    else        answer_pending <= host_pending;

  // received bytes
  // A read lands in the buffer four bytes a word, first byte in bits 31:24. The
  // bytes of a last partial word that were not read are written as 0. What MISO
  // carries during a page program is dropped, so the program leaves the buffer as it
  // was.
  logic [31:0] assembly, assembly_next;
  logic [1:0]  lane;
  logic        store;
  logic [8:0]  store_address;
  logic [31:0] crc, crc_next;
  logic        magic_good, magic_next;
  logic        crc_good;
  logic        record_good;

  assign lane          = received_index[1:0];
  assign assembly_next = (lane == 2'd0) ? {received_byte, 24'b0}
                                        : assembly | ({24'b0, received_byte} << {~lane, 3'b000});
  assign crc_good      = ~crc == {assembly[7:0], assembly[15:8], assembly[23:16], assembly[31:24]};

  // Byte 3 completes the word, and bytes 0 to 2 are already in place above an empty
  // low byte, so the magic is compared without the merge.
  assign magic_next = assembly[31:8] == RECORD_MAGIC[31:8] && received_byte == RECORD_MAGIC[7:0];

  eth_crc32 record_crc (.crc_in(crc), .data(received_byte), .crc_out(crc_next));

  // receive mode
  // The state and the op stay put for the whole of a frame, so a decode taken a clock
  // earlier is exact whenever a byte comes in.
  logic take_status, take_id, take_load, take_program;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      take_status  <= 1'b0;
      take_id      <= 1'b0;
      take_load    <= 1'b0;
      take_program <= 1'b0;
    end else begin
      take_status  <= state == POLL || op == OP_STATUS;
      take_id      <= op == OP_READ_ID;
      take_load    <= op == OP_LOAD;
      take_program <= op == OP_PROGRAM;
    end

  // record check
  // CHECK follows the end of the frame, and the CRC and the last word stand still from
  // the last byte on, so the compare is registered.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) record_good <= 1'b0;
    else        record_good <= magic_good && crc_good;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      assembly      <= '0;
      store         <= 1'b0;
      store_address <= '0;
      crc           <= '1;
      magic_good    <= 1'b0;
      last_status   <= '0;
      flash_id      <= '0;
    end else begin
      store <= 1'b0;
      if (spi_start)
        crc <= '1;
      if (received) begin
        if (take_status)
          last_status <= received_byte;
        else if (take_id)
          flash_id <= {flash_id[15:0], received_byte};
        else if (!take_program) begin
          assembly      <= assembly_next;
          store         <= (lane == 2'd3) || received_last;
          store_address <= (take_load ? RECORD_WORD : 9'd0) + 9'(received_index[10:2]);
          if (take_load && received_index < 11'(CRC_BYTES))
            crc <= crc_next;
          if (received_index == 11'd3)
            magic_good <= magic_next;
        end
      end
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && received) begin
      if (take_status != (state == POLL || op == OP_STATUS) || take_id != (op == OP_READ_ID) ||
          take_load != (op == OP_LOAD) || take_program != (op == OP_PROGRAM))
        $error("ctrl_flash: receive mode %b%b%b%b out of step", take_status, take_id, take_load,
               take_program);
      if (!take_status && !take_id && !take_program && received_index == 11'd3 &&
          magic_next != (assembly_next == RECORD_MAGIC))
        $error("ctrl_flash: magic compare %b differs from the merged word", magic_next);
    end

  always_ff @(posedge clk)
    if (rst_n && state == CHECK && record_good != (magic_good && crc_good))
      $error("ctrl_flash: record_good %b out of step", record_good);
`endif

  // program data, one byte ahead of the wire
  // send_index stays put for a whole byte, so the RAM output has settled long before
  // the engine takes the byte.
  logic [10:0] write_index;
  logic [8:0]  record_word;

  always_comb begin
    send_byte = '0;
    if (op == OP_PROGRAM && state == MAIN)
      send_byte = buffer_data[{~send_index[1:0], 3'b000} +: 8];
  end

  // A store comes only while the engine runs and the host is refused, so the write port
  // is steered by store alone and the host decision drives only the enable.
  assign buffer_write         = store || (host_pending && host_buffer_write);
  assign buffer_write_address = store ? store_address : {3'b0, bus_offset[5:0]};
  assign buffer_write_data    = store ? assembly : bus_wdata;

  always_comb begin
    if (state == FETCH || state == SETTLE || state == ISSUE || state == ANSWER)
      buffer_read_address = record_word;
    else if (busy)
      buffer_read_address = 9'(send_index[10:2]);
    else
      buffer_read_address = {3'b0, bus_offset[5:0]};
  end

  // frame of each step
  always_comb begin
    spi_command      = READ;
    spi_with_address = 1'b1;
    spi_address      = address;
    spi_data_bytes   = 11'(count_minus_one) + 11'd1;
    spi_poll         = 1'b0;
    if (state == ENABLE) begin
      spi_command      = WRITE_ENABLE;
      spi_with_address = 1'b0;
      spi_data_bytes   = 11'd0;
    end else if (state == POLL) begin
      spi_command      = READ_STATUS;
      spi_with_address = 1'b0;
      spi_data_bytes   = 11'd0;
      spi_poll         = 1'b1;
    end else
      case (op)
        OP_READ_ID: begin
          spi_command      = READ_ID;
          spi_with_address = 1'b0;
          spi_data_bytes   = 11'd3;
        end
        OP_PROGRAM:
          spi_command = PAGE_PROGRAM;
        OP_ERASE: begin
          spi_command    = SECTOR_ERASE;
          spi_data_bytes = 11'd0;
        end
        OP_STATUS: begin
          spi_command      = READ_STATUS;
          spi_with_address = 1'b0;
          spi_data_bytes   = 11'd1;
        end
        OP_LOAD: begin
          spi_address    = DATA_REGION | {10'b0, head, 12'h000};
          spi_data_bytes = 11'(RECORD_BYTES);
        end
        default: ;
      endcase
  end

  // operations
  // One timer serves the status poll and the busy answers of the master port, which
  // never overlap.
  logic [26:0] timer;
  logic [15:0] head_base;
  logic [15:0] record_value;
  logic        starting;
  logic        load_starting;
  logic        poll_expired, busy_time_left;
  logic        index_first, index_second, index_last;

  assign head_base     = {1'b0, 3'(head) + 3'd1, 12'h000};
  assign record_value  = write_index[0] ? buffer_data[15:0] : buffer_data[31:16];
  assign spi_stop      = poll_expired;
  assign load_write    = 1'b1;
  // starting is read only in IDLE, where the engine's own part of blocked is load_at_start,
  // which starts a load anyway, so the state decode stays off the start decision.
  assign starting      = load_at_start || (command_asked && bus_write && !was_busy);
  assign load_starting = load_at_start || op_load;

  // timer limits
  // The poll enters POLL with the timer at 0 and counts one a clock until it stops, and a
  // write to the master port enters SETTLE with the timer at 0 and counts in ANSWER, so
  // each limit is kept as a flag that follows the count. The busy flag also follows a
  // wrap of the timer, as the compare did.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      poll_expired   <= 1'b0;
      busy_time_left <= 1'b1;
    end else begin
      poll_expired <= state == POLL && (poll_expired || timer == 27'(POLL_LIMIT - 1));
      if (state == FETCH)
        busy_time_left <= 1'b1;
      else if (state == ANSWER)
        busy_time_left <= (busy_time_left && timer != 27'(BUSY_LIMIT - 1)) || (&timer);
    end

  // record word positions
  // write_index moves only on the way into FETCH, two clocks ahead of ISSUE, so its
  // compares are registered. The read address is needed in FETCH itself and counts
  // beside write_index.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      index_first  <= 1'b1;
      index_second <= 1'b0;
      index_last   <= 1'b0;
    end else begin
      index_first  <= write_index == 11'd0;
      index_second <= write_index == 11'd1;
      index_last   <= write_index == 11'(WRITES - 1);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk) if (rst_n) begin
    if (state == POLL && poll_expired != (timer == 27'(POLL_LIMIT)))
      $error("ctrl_flash: poll_expired %b out of step with timer %0d", poll_expired, timer);
    if (state == ANSWER && busy_time_left != (timer < 27'(BUSY_LIMIT)))
      $error("ctrl_flash: busy_time_left %b out of step with timer %0d", busy_time_left, timer);
    if ((state == ISSUE || state == ANSWER) &&
        {index_first, index_second, index_last} !=
        {write_index == 11'd0, write_index == 11'd1, write_index == 11'(WRITES - 1)})
      $error("ctrl_flash: index flags %b%b%b out of step with write_index %0d",
             index_first, index_second, index_last, write_index);
    if (record_word != RECORD_WORD + 9'd1 + 9'(write_index[10:1]))
      $error("ctrl_flash: record_word %0d out of step with write_index %0d", record_word, write_index);
  end
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      op              <= '0;
      count_minus_one <= '0;
      address         <= '0;
      head            <= '0;
      load_at_start   <= 1'b1;
      refused         <= 1'b0;
      timed_out       <= 1'b0;
      loaded          <= '0;
      invalid         <= '0;
      spi_start       <= 1'b0;
      timer           <= '0;
      write_index     <= '0;
      record_word     <= RECORD_WORD + 9'd1;
      load_req        <= 1'b0;
      load_addr       <= '0;
      load_wdata      <= '0;
      calibration_loading <= '1;
    end else begin
      spi_start <= 1'b0;
      load_req  <= 1'b0;

      // host register writes
      if (host_pending && bus_write && !blocked) begin
        if (is_command && op_valid) begin
          op              <= host_op;
          count_minus_one <= bus_wdata[15:8];
        end
        if (is_address)
          address <= bus_wdata[23:0];
        if (is_status) begin
          if (bus_wdata[1]) refused   <= 1'b0;
          if (bus_wdata[2]) timed_out <= 1'b0;
        end
      end

      case (state)
        // program and erase are refused below the data region
        IDLE:
          if (starting) begin
            load_at_start <= 1'b0;
            // A load waits for any program or erase cut short by a reset to finish.
            if (load_starting) begin
              op        <= OP_LOAD;
              head      <= '0;
              loaded    <= '0;
              invalid   <= '0;
              calibration_loading <= '1;
              spi_start <= 1'b1;
              timer     <= '0;
              state     <= POLL;
            end else if (op_changes && address < DATA_REGION)
              refused <= 1'b1;
            else begin
              spi_start <= 1'b1;
              state     <= state_t'(op_changes ? ENABLE : MAIN);
            end
          end

        ENABLE:
          if (spi_done) begin
            spi_start <= 1'b1;
            state     <= MAIN;
          end

        MAIN:
          if (spi_done) begin
            if (op == OP_PROGRAM || op == OP_ERASE) begin
              spi_start <= 1'b1;
              timer     <= '0;
              state     <= POLL;
            end else
              state <= state_t'((op == OP_LOAD) ? CHECK : IDLE);
          end

        POLL: begin
          if (!spi_stop)
            timer <= timer + 27'd1;
          if (spi_done) begin
            if (last_status[0])
              timed_out <= 1'b1;
            spi_start <= (op == OP_LOAD);
            state     <= state_t'((op == OP_LOAD) ? MAIN : IDLE);
          end
        end

        CHECK:
          if (record_good) begin
            write_index <= '0;
            record_word <= RECORD_WORD + 9'd1;
            state       <= FETCH;
          end else begin
            invalid[head] <= 1'b1;
            state         <= NEXT;
          end

        FETCH: begin
          timer <= '0;
          state <= SETTLE;
        end

        SETTLE:
          state <= ISSUE;

        // GAIN_A, GAIN_B, the offset entries and the commit
        ISSUE: begin
          load_req <= 1'b1;
          if (index_first)
            load_addr <= head_base | 16'h002;
          else if (index_second)
            load_addr <= head_base | 16'h003;
          else if (index_last)
            load_addr <= head_base;
          else
            load_addr <= {head_base[15:12], 12'h3FE + 12'(write_index)};
          load_wdata <= index_last ? 32'h2 : {16'b0, record_value};
          state      <= ANSWER;
        end

        // a write answered busy is sent again
        ANSWER: begin
          timer <= timer + 27'd1;
          if (load_ack) begin
            if (load_status == BUSY)
              state <= state_t'(busy_time_left ? ISSUE : NEXT);
            else if (index_last) begin
              loaded[head] <= 1'b1;
              state        <= NEXT;
            end else begin
              write_index <= write_index + 11'd1;
              record_word <= record_word + 9'(write_index[0]);
              state       <= FETCH;
            end
          end
        end

        // A head leaves the load once its record is written or found bad, so host writes
        // to it are held off until the load can no longer overwrite them.
        default: begin
          calibration_loading[head] <= 1'b0;
          if (head == 2'd3)
            state <= IDLE;
          else begin
            head      <= head + 2'd1;
            spi_start <= 1'b1;
            state     <= MAIN;
          end
        end
      endcase
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (buffer_write && buffer_write_address == buffer_read_address
        && (state == FETCH || state == SETTLE || (state == MAIN && op == OP_PROGRAM)
            || (bus_req && !bus_write && host_buffer && !busy)))
      $error("ctrl_flash: buffer word %0d read and written in one clock", buffer_read_address);

  always_ff @(posedge clk)
    if (rst_n && state == IDLE && starting != (load_at_start || (host_pending && host_starts)))
      $error("ctrl_flash: starting %b differs from the host decision", starting);

  always_ff @(posedge clk)
    if (store && host_pending && host_buffer_write)
      $error("ctrl_flash: host buffer write in the clock of a store");
`endif

endmodule
