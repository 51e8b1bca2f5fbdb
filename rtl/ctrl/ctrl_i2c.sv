// I2C master of one head. The host queues commands of a start, one byte and a stop,
// and the engine runs them with open-drain drive, clock stretching, NACK and arbitration
// checks. Read bytes wait in a second queue. While the sensor is in reset both lines
// are released and both queues are held empty.
module ctrl_i2c (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fast,
  input  logic        sensor_reset,

  input  logic        command_push,
  input  logic [12:0] command,
  output logic [4:0]  command_level,
  input  logic        read_pop,
  output logic [7:0]  read_byte,
  output logic [4:0]  read_level,

  output logic        busy,
  output logic        nack_event,
  output logic        lost_event,
  output logic        abort_event,

  output logic        scl_oe,
  output logic        sda_oe,
  input  logic        scl_in,
  input  logic        sda_in
);

  // Bit timing in clocks of 8 ns. Low is the SCL low time and the bus free time, high
  // the SCL high time and every start and stop setup and hold. Standard mode gives
  // 5.2 + 4.8 us and fast mode 1.4 + 1.1 us, so the SCL period stays at or above 10 us
  // and 2.5 us before the rise time and the input filter add to it.
  localparam logic [9:0] LOW_STANDARD  = 10'd650;
  localparam logic [9:0] HIGH_STANDARD = 10'd600;
  localparam logic [9:0] LOW_FAST      = 10'd175;
  localparam logic [9:0] HIGH_FAST     = 10'd138;
  localparam logic [9:0] DATA_HOLD     = 10'd38;

  localparam int FILTER = 8;

  // command fields
  localparam int START = 8;
  localparam int STOP  = 9;
  localparam int READ  = 10;
  localparam int WRITE = 11;
  localparam int NACK  = 12;

  // input synchronisers and spike filters
  logic scl_sync, sda_sync;
  logic scl, sda;
  logic [2:0] scl_count, sda_count;

  sync_bit scl_synchroniser (.clk, .d(scl_in), .q(scl_sync));
  sync_bit sda_synchroniser (.clk, .d(sda_in), .q(sda_sync));

  // A level is taken once it has been seen on FILTER samples in a row, so spikes
  // shorter than 56 ns never pass and levels of 64 ns or longer always do.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scl       <= 1'b1;
      sda       <= 1'b1;
      scl_count <= '0;
      sda_count <= '0;
    end else begin
      if (scl_sync == scl)
        scl_count <= '0;
      else if (scl_count == 3'(FILTER - 1)) begin
        scl       <= scl_sync;
        scl_count <= '0;
      end else
        scl_count <= scl_count + 3'd1;

      if (sda_sync == sda)
        sda_count <= '0;
      else if (sda_count == 3'(FILTER - 1)) begin
        sda       <= sda_sync;
        sda_count <= '0;
      end else
        sda_count <= sda_count + 3'd1;
    end

  // command queue
  // The levels are kept as registers, so that no pointer difference sits in front of
  // the engine's decisions.
  logic [12:0] command_ram [16];
  logic [3:0]  command_write, command_read;
  logic [12:0] next_command;
  logic        command_accept, command_pop, flush_commands;
  logic [4:0]  level_kept, level_taken;

  // The level one up and one down are kept as signals of their own, so that synthesis
  // does not fold the choices below into one adder with the pop and the push on its
  // inputs. The pop comes late through the queue's RAM.
  (* keep *) logic [4:0] level_up, level_down;

  assign command_accept = command_push && !sensor_reset && !command_level[4];

  assign level_up    = command_level + 5'd1;
  assign level_down  = command_level - 5'd1;
  assign level_kept  = command_accept ? level_up : command_level;
  assign level_taken = command_accept ? command_level : level_down;

  always_ff @(posedge clk)
    if (command_accept)
      command_ram[command_write] <= command;

  assign next_command = command_ram[command_read];

  // A flush keeps a command pushed in the same clock.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_write <= '0;
      command_read  <= '0;
      command_level <= '0;
    end else begin
      if (command_accept)
        command_write <= command_write + 4'd1;
      if (sensor_reset || flush_commands) begin
        command_read  <= command_write;
        command_level <= 5'(command_accept);
      end else begin
        if (command_pop)
          command_read <= command_read + 4'd1;
        command_level <= command_pop ? level_taken : level_kept;
      end
    end

  // read queue
  logic [7:0] read_ram [16];
  logic [3:0] read_write, read_read;
  logic       read_push, read_taken;
  logic [7:0] shift;

  assign read_taken = read_pop && read_level != '0;

  // levels one up and one down, kept apart as for the command queue
  (* keep *) logic [4:0] read_up, read_down;

  assign read_up   = read_level + 5'd1;
  assign read_down = read_level - 5'd1;

  always_ff @(posedge clk)
    if (read_push)
      read_ram[read_write] <= shift;

  assign read_byte = read_ram[read_read];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_write <= '0;
      read_read  <= '0;
      read_level <= '0;
    end else if (sensor_reset) begin
      read_read  <= read_write;
      read_level <= '0;
    end else begin
      if (read_push)
        read_write <= read_write + 4'd1;
      if (read_taken)
        read_read <= read_read + 4'd1;
      if (read_push && !read_taken)
        read_level <= read_up;
      else if (read_taken && !read_push)
        read_level <= read_down;
    end

  // bit engine
  typedef enum logic [2:0] {
    IDLE,        // waiting for a command, SCL low if the bus is held
    DISPATCH,    // command taken, choosing its first step
    BUS_FREE,    // both lines high for the bus free time before a start
    START_HOLD,  // SDA low with SCL high, start hold time
    LOW_HOLD,    // SCL low, data hold time before SDA changes
    LOW_REST,    // SCL low, rest of the low time
    RISE,        // SCL released, waiting for it to read high (clock stretching)
    HIGH         // SCL high, then sample, start or stop
  } phase_t;

  typedef enum logic [1:0] {
    BIT,
    REPEATED_START,
    STOP_BUS
  } action_t;

  phase_t      phase;
  action_t     action;
  logic [12:8] current;
  logic [3:0]  bit_index;
  logic [9:0]  timer;
  logic        held;
  logic        has_byte;

  logic [9:0]  low_time, low_rest, high_time;

  assign low_time  = fast ? LOW_FAST  : LOW_STANDARD;
  assign low_rest  = fast ? LOW_FAST - DATA_HOLD : LOW_STANDARD - DATA_HOLD;
  assign high_time = fast ? HIGH_FAST : HIGH_STANDARD;

  assign has_byte = current[READ] || current[WRITE];

  // head of the command queue, registered
  // The pop and the engine take the head command from a register of the RAM output, so
  // that they do not wait on the RAM read. After every change of the head the register
  // is a clock behind, and no command is taken in that clock.
  logic [12:0] head_command;
  logic        head_valid;

  always_ff @(posedge clk)
    head_command <= next_command;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) head_valid <= 1'b0;
    else        head_valid <= !(command_pop || sensor_reset || flush_commands ||
                                (command_accept && command_level == '0));

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (head_valid && head_command != next_command)
      $error("ctrl_i2c: head command %h, queue holds %h", head_command, next_command);
`endif

  // A read waits in the queue until the read queue has room for its byte. No command
  // is taken while a flush or the byte of the last read is still on its way.
  assign command_pop = (phase == IDLE) && !sensor_reset && !flush_commands && !read_push &&
                       command_level != '0 && head_valid &&
                       !(head_command[READ] && !head_command[WRITE] && read_level[4]);

  // what the bit in progress drives on SDA, 1 = pull low
  logic drive_bit;

  always_comb begin
    drive_bit = 1'b0;
    case (action)
      BIT:
        if (bit_index == 4'd8)
          drive_bit = !current[WRITE] && !current[NACK];
        else
          drive_bit = current[WRITE] && !shift[7];
      STOP_BUS:
        drive_bit = 1'b1;
      default:
        drive_bit = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase          <= IDLE;
      action         <= BIT;
      current        <= '0;
      bit_index      <= '0;
      timer          <= '0;
      held           <= 1'b0;
      shift          <= '0;
      scl_oe         <= 1'b0;
      sda_oe         <= 1'b0;
      read_push      <= 1'b0;
      nack_event     <= 1'b0;
      lost_event     <= 1'b0;
      flush_commands <= 1'b0;
    end else begin
      read_push      <= 1'b0;
      nack_event     <= 1'b0;
      lost_event     <= 1'b0;
      flush_commands <= 1'b0;
      if (timer != '0)
        timer <= timer - 10'd1;

      if (sensor_reset) begin
        phase  <= IDLE;
        held   <= 1'b0;
        scl_oe <= 1'b0;
        sda_oe <= 1'b0;
      end else
        case (phase)
          IDLE:
            if (command_pop) begin
              current   <= head_command[12:8];
              shift     <= head_command[7:0];
              bit_index <= '0;
              phase     <= DISPATCH;
            end

          DISPATCH: begin
            timer <= DATA_HOLD;
            phase <= LOW_HOLD;
            // a byte on a free bus gets a start of its own
            if (current[START] || (has_byte && !held)) begin
              if (held)
                action <= REPEATED_START;
              else begin
                timer <= low_time;
                phase <= BUS_FREE;
              end
            end else if (has_byte)
              action <= BIT;
            else if (current[STOP] && held)
              action <= STOP_BUS;
            else
              phase <= IDLE;
          end

          BUS_FREE:
            if (!scl || !sda)
              timer <= low_time;
            else if (timer == '0) begin
              sda_oe <= 1'b1;
              timer  <= high_time;
              phase  <= START_HOLD;
            end

          START_HOLD:
            if (timer == '0) begin
              scl_oe    <= 1'b1;
              held      <= 1'b1;
              bit_index <= '0;
              timer     <= DATA_HOLD;
              if (has_byte) begin
                action <= BIT;
                phase  <= LOW_HOLD;
              end else if (current[STOP]) begin
                action <= STOP_BUS;
                phase  <= LOW_HOLD;
              end else
                phase <= IDLE;
            end

          LOW_HOLD:
            if (timer == '0) begin
              sda_oe <= drive_bit;
              timer  <= low_rest;
              phase  <= LOW_REST;
            end

          LOW_REST:
            if (timer == '0) begin
              scl_oe <= 1'b0;
              phase  <= RISE;
            end

          RISE:
            if (scl) begin
              timer <= high_time;
              phase <= HIGH;
            end

          HIGH:
            if (timer == '0)
              case (action)
                REPEATED_START:
                  if (!sda) begin
                    lost_event     <= 1'b1;
                    flush_commands <= 1'b1;
                    held           <= 1'b0;
                    sda_oe         <= 1'b0;
                    phase          <= IDLE;
                  end else begin
                    sda_oe <= 1'b1;
                    timer  <= high_time;
                    phase  <= START_HOLD;
                  end

                STOP_BUS: begin
                  sda_oe <= 1'b0;
                  held   <= 1'b0;
                  phase  <= IDLE;
                end

                default:
                  // we released SDA to send a 1 and read it low
                  if (bit_index != 4'd8 && current[WRITE] && shift[7] && !sda) begin
                    lost_event     <= 1'b1;
                    flush_commands <= 1'b1;
                    held           <= 1'b0;
                    sda_oe         <= 1'b0;
                    phase          <= IDLE;
                  end else begin
                    scl_oe <= 1'b1;
                    timer  <= DATA_HOLD;
                    phase  <= LOW_HOLD;
                    if (bit_index != 4'd8) begin
                      shift     <= {shift[6:0], sda};
                      bit_index <= bit_index + 4'd1;
                    end else begin
                      bit_index <= '0;
                      read_push <= current[READ] && !current[WRITE];
                      if (current[WRITE] && sda) begin
                        nack_event     <= 1'b1;
                        flush_commands <= 1'b1;
                        action         <= STOP_BUS;
                      end else if (current[STOP])
                        action <= STOP_BUS;
                      else
                        phase <= IDLE;
                    end
                  end
              endcase

          default:
            phase <= IDLE;
        endcase
    end

  assign busy = (phase != IDLE) || (command_level != '0);

  // Something is lost when the head goes into reset with work queued or on the bus,
  // or when a command is written while it is there.
  logic abort_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      abort_seen <= 1'b0;
    else
      abort_seen <= sensor_reset;

  assign abort_event = sensor_reset && (command_push || (!abort_seen &&
                       (busy || held || read_level != '0)));

endmodule
