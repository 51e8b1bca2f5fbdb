// Management side of an Ethernet PHY: clause 22 frames on MDC and MDIO, and the reset pin
//
// Registers: BMCR (0, bit 15 resets the registers and clears itself), BMSR (1, link
// status in bit 2 latches low until read), PHYID (2, 3), 4, 9 and 31 as plain read-write
// registers, and 1000BASE-T status (10, bit 11 partner offers 1000BASE-T full duplex).
// Others read 0 and ignore writes. The link input is the cable. The link comes up only
// when the advertisement in 4 and 9 shares a mode with the partner, which always offers
// 10 and 100 Mb/s and offers 1000BASE-T full duplex when partner_gigabit is set. With
// absent set the PHY is not fitted: it still checks the line but never answers. Every
// violation below counts in errors and is printed with its time.

`timescale 1ns / 1ps

module phy_mdio #(
  parameter logic [4:0]  ADDRESS        = 5'd1,
  parameter logic [31:0] PHY_ID         = 32'h0022_1620,
  parameter int          TIME_SCALE     = 1,       // divides the reset times
  parameter real         RESET_MIN      = 10.0e6,  // ns, phy_rst_n low
  parameter real         READY_TIME     = 5.0e6,   // ns, reset release to the first frame
  parameter real         MDC_PERIOD_MIN = 400.0,   // ns, 2.5 MHz
  parameter real         MDC_HIGH_MIN   = 160.0,   // ns
  parameter real         MDC_LOW_MIN    = 160.0,   // ns
  parameter real         SETUP_MIN      = 10.0,    // ns, MDIO before MDC rise
  parameter real         HOLD_MIN       = 10.0,    // ns, MDIO after MDC rise
  parameter real         OUTPUT_DELAY   = 100.0    // ns, MDC rise to MDIO driven, 0 to 300
) (
  input  wire mdc,
  input  wire mdio_in,     // the line as the PHY sees it
  output wire mdio_drive,  // 1 = the PHY pulls the line to mdio_value
  output wire mdio_value,
  input  wire rst_n,
  input  wire link         // from the testbench
);

  localparam logic [15:0] BMSR_ABILITY = 16'h7949;

  int errors     = 0;
  int frames     = 0;
  int reads      = 0;
  int writes     = 0;
  int bmsr_reads = 0;
  int restarts   = 0;   // writes of BMCR with the restart bit 9
  realtime reset_fell = 0.0, reset_rose = -1.0, first_frame = -1.0;

  // set by a testbench to plant a fault or tighten a limit
  bit      corrupt_read     = 0;   // bit 0 of every register read is inverted
  bit      ignore_link      = 0;   // the link bits read 0 whatever the link input
  bit      partner_gigabit  = 1;   // the link partner offers 1000BASE-T full duplex
  bit      ignore_ability   = 0;   // writes to register 4 are dropped
  bit      claim_gigabit    = 0;   // register 10 bit 11 reads 1 whatever the partner
  bit      absent           = 0;   // no PHY at any address, the line stays pulled up
  logic [31:0] id           = PHY_ID;  // registers 2 and 3
  realtime mdc_period_limit = MDC_PERIOD_MIN;
  realtime reset_limit      = RESET_MIN / TIME_SCALE;
  realtime ready_limit      = READY_TIME / TIME_SCALE;

  task automatic fail(input string message);
    errors++;
    $display("phy_mdio: ERROR at %0.0f ns: %s", $realtime, message);
  endtask

  // registers
  logic [15:0] bmcr, anar, gbcr, page;
  logic        link_latched;

  task automatic reset_registers();
    bmcr = 16'h1140;
    anar = 16'h01E1;
    gbcr = 16'h0300;
    page = 16'h0000;
    link_latched = 0;
  endtask

  initial reset_registers();

  wire gigabit = link && partner_gigabit && gbcr[9];
  wire up      = link && (gigabit || anar[8:5] != 4'd0);

  always @(negedge up) link_latched = 0;

  function automatic logic [15:0] read_register(input logic [4:0] register);
    case (register)
      5'd0:  return bmcr;
      5'd1:  return BMSR_ABILITY | {10'd0, up && !ignore_link, 2'd0,
                                    link_latched && !ignore_link, 2'd0};
      5'd2:  return id[31:16];
      5'd3:  return id[15:0];
      5'd4:  return anar;
      5'd9:  return gbcr;
      5'd10: return {4'd0, up && (partner_gigabit || claim_gigabit), 11'd0};
      5'd31: return page;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic write_register(input logic [4:0] register, input logic [15:0] value);
    case (register)
      5'd0:  if (value[15]) reset_registers();
             else begin
               bmcr = value & 16'hFDFF;
               if (value[9]) restarts++;
             end
      5'd4:  if (!ignore_ability) anar = value;
      5'd9:  gbcr = value;
      5'd31: page = value;
      default: ;
    endcase
  endtask

  // reset pin
  always @(negedge rst_n) reset_fell = $realtime;
  always @(posedge rst_n) begin
    if ($realtime - reset_fell < reset_limit)
      fail($sformatf("phy_rst_n low for %0.0f ns, minimum %0.0f ns",
                     $realtime - reset_fell, reset_limit));
    reset_rose = $realtime;
    reset_registers();
  end

  // MDC and MDIO timing
  realtime last_rise = -1.0, last_fall = -1.0, last_change = -1.0e9;
  logic    driving = 0, drive_value = 1;

  assign mdio_drive = driving;
  assign mdio_value = drive_value;

  always @(mdio_in) begin
    last_change = $realtime;
    if (!driving && last_rise >= 0 && $realtime - last_rise < HOLD_MIN && $realtime > last_rise)
      fail($sformatf("MDIO changed %0.3f ns after MDC rise, hold is %0.1f ns",
                     $realtime - last_rise, HOLD_MIN));
  end

  always @(negedge mdc) begin
    if (last_rise >= 0 && $realtime - last_rise < MDC_HIGH_MIN)
      fail($sformatf("MDC high for %0.3f ns", $realtime - last_rise));
    last_fall = $realtime;
  end

  // frame decoder
  typedef enum {PREAMBLE, START, OPCODE, PHY, REGISTER, TURN, DATA} field_t;
  field_t      field = PREAMBLE;
  realtime     preamble_start;
  int          ones = 0, count = 0;
  logic [1:0]  opcode;
  logic [4:0]  phy, register;
  logic [15:0] data;
  bit          read_frame, ours;

  always @(posedge mdc) begin
    logic sample;
    if (last_rise >= 0 && $realtime - last_rise < mdc_period_limit)
      fail($sformatf("MDC period %0.3f ns, minimum %0.1f ns", $realtime - last_rise, mdc_period_limit));
    if (last_fall >= 0 && $realtime - last_fall < MDC_LOW_MIN)
      fail($sformatf("MDC low for %0.3f ns", $realtime - last_fall));
    last_rise = $realtime;
    sample = mdio_in;
    if (!driving && $realtime - last_change < SETUP_MIN)
      fail($sformatf("MDIO changed %0.3f ns before MDC rise, setup is %0.1f ns",
                     $realtime - last_change, SETUP_MIN));
    if (!rst_n) begin
      field = PREAMBLE;
      ones  = 0;
    end else
      step(sample);
  end

  task automatic step(input logic sample);
    case (field)
      PREAMBLE:
        if (sample === 1'b1) begin
          if (ones == 0) preamble_start = $realtime;
          ones++;
        end
        else if (sample === 1'b0 && ones >= 32) begin
          field = START;
          frame_start();
        end else
          ones = 0;
      START: begin
        if (sample !== 1'b1) fail("start field is not 01");
        field = OPCODE;
        count = 0;
      end
      OPCODE: begin
        opcode = {opcode[0], sample};
        count++;
        if (count == 2) begin
          if (opcode != 2'b10 && opcode != 2'b01) fail($sformatf("opcode %b", opcode));
          read_frame = opcode == 2'b10;
          field = PHY;
          count = 0;
        end
      end
      PHY: begin
        phy = {phy[3:0], sample};
        count++;
        if (count == 5) begin
          ours  = phy == ADDRESS && !absent;
          field = REGISTER;
          count = 0;
        end
      end
      REGISTER: begin
        register = {register[3:0], sample};
        count++;
        if (count == 5) begin
          field = TURN;
          count = 0;
          if (read_frame && ours) begin
            data = read_register(register) ^ {15'd0, corrupt_read};
            if (register == 5'd1) begin
              bmsr_reads++;
              link_latched = up;
            end
          end
        end
      end
      TURN: begin
        // the PHY drives the second turnaround bit 0, then the data
        if (count == 0 && read_frame && ours) drive(1'b0);
        count++;
        if (count == 2) begin
          field = DATA;
          count = 0;
          if (read_frame && ours) drive(data[15]);
        end else if (!read_frame && sample !== 1'b1)
          fail("write turnaround is not 10");
      end
      DATA: begin
        if (read_frame) begin
          count++;
          if (count < 16 && ours) drive(data[15 - count]);
          if (count == 16) begin
            release_line();
            finish();
          end
        end else begin
          data = {data[14:0], sample};
          count++;
          if (count == 16) begin
            if (ours) write_register(register, data);
            finish();
          end
        end
      end
      default: field = PREAMBLE;
    endcase
  endtask

  task automatic frame_start();
    frames++;
    if (first_frame < 0) first_frame = $realtime;
    if (reset_rose >= 0 && preamble_start - reset_rose < ready_limit)
      fail($sformatf("frame %0.0f ns after reset release, the PHY needs %0.0f ns",
                     preamble_start - reset_rose, ready_limit));
  endtask

  task automatic finish();
    if (ours) begin
      if (read_frame) reads++;
      else writes++;
    end
    field = PREAMBLE;
    ones  = 0;
  endtask

  task automatic drive(input logic value);
    driving     <= #(OUTPUT_DELAY) 1'b1;
    drive_value <= #(OUTPUT_DELAY) value;
  endtask

  task automatic release_line();
    driving <= #(OUTPUT_DELAY) 1'b0;
  endtask

endmodule
