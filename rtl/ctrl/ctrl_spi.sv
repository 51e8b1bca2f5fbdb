// SPI flash frame engine, mode 0, one bit wide, SCK at clk / 4.
// A frame is chip select low, a command byte, an optional 3-byte address and data
// bytes in or out. Both sides change data on the falling SCK edge and sample on the
// rising one. We sample MISO on the clock edge that launches the next falling edge,
// a whole SCK period after the edge that launched the bit, because the clock path
// through USRMCLK and back across the die takes most of a period. A polling frame
// keeps reading the status register until write-in-progress clears or stop is set.
// The address and poll inputs must stay put from start until done.
module ctrl_spi (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [7:0]  command,
  input  logic        with_address,
  input  logic [23:0] address,
  input  logic [10:0] data_bytes,
  input  logic        poll,
  input  logic        stop,

  output logic [10:0] send_index,
  input  logic [7:0]  send_byte,
  output logic        received,
  output logic        received_last,
  output logic [10:0] received_index,
  output logic [7:0]  received_byte,
  output logic        done,

  output logic        sck,
  output logic        cs_n,
  output logic        mosi,
  input  logic        miso
);

  localparam int DESELECT_CLOCKS = 16;

  typedef enum logic [1:0] {IDLE, SHIFT, DESELECT} state_t;

  state_t      state;
  logic [1:0]  phase;
  logic [13:0] bit_number;
  logic [13:0] total_bits;
  logic [2:0]  header_bytes;
  logic [7:0]  tx_byte;
  logic [6:0]  rx_shift;
  logic        miso_q;
  logic        ending;
  logic [3:0]  deselect_count;

  logic [10:0] byte_index;
  logic [7:0]  next_byte, rx_value;
  logic        byte_complete, data_complete;

  assign byte_index = bit_number[13:3];

  // send_index runs from -3 through the address bytes of a frame that has them
  always_comb
    if (!(&send_index[10:2]))
      next_byte = send_byte;
    else
      case (send_index[1:0])
        2'd1:    next_byte = address[23:16];
        2'd2:    next_byte = address[15:8];
        default: next_byte = address[7:0];
      endcase

  // the bit sampled in phase 1 belongs to the previous bit period
  assign rx_value      = {rx_shift, miso_q};
  assign byte_complete = (bit_number[2:0] == 3'd0) && (bit_number != 14'd0);
  assign data_complete = byte_complete && (byte_index > 11'(header_bytes));

  always_ff @(posedge clk)
    miso_q <= miso;

  // The bit count moves only in phase 3 and at the start, so its compares are taken a
  // clock ahead, in phase 0, and phase 1 reads them from flops.
  logic data_byte_in, last_bit;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      data_byte_in <= 1'b0;
      last_bit     <= 1'b0;
    end else begin
      data_byte_in <= data_complete;
      last_bit     <= bit_number == total_bits;
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && state == SHIFT && phase == 2'd1 &&
        (data_byte_in != data_complete || last_bit != (bit_number == total_bits)))
      $error("ctrl_spi: data_byte_in %b or last_bit %b out of step", data_byte_in, last_bit);
`endif

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= IDLE;
      phase          <= '0;
      bit_number     <= '0;
      header_bytes   <= 3'd1;
      total_bits     <= '0;
      send_index     <= '0;
      tx_byte        <= '0;
      rx_shift       <= '0;
      ending         <= 1'b0;
      deselect_count <= '0;
      received       <= 1'b0;
      received_last  <= 1'b0;
      received_index <= '0;
      received_byte  <= '0;
      done           <= 1'b0;
      sck            <= 1'b0;
      cs_n           <= 1'b1;
      mosi           <= 1'b0;
    end else begin
      received <= 1'b0;
      done     <= 1'b0;

      case (state)
        IDLE:
          if (start) begin
            state        <= SHIFT;
            phase        <= '0;
            bit_number   <= '0;
            header_bytes <= with_address ? 3'd4 : 3'd1;
            send_index   <= with_address ? 11'h7FD : 11'd0;
            total_bits   <= {11'(with_address ? 4 : 1) + data_bytes, 3'b000};
            tx_byte      <= command;
            ending       <= 1'b0;
            cs_n         <= 1'b0;
          end

        SHIFT: begin
          phase <= phase + 2'd1;
          case (phase)
            // falling edge, next bit out
            2'd0: begin
              sck  <= 1'b0;
              mosi <= tx_byte[3'd7 - bit_number[2:0]];
            end

            // previous bit in
            // Both flags are low on bit 0, where a frame has nothing to take or end.
            2'd1: begin
              if (bit_number != 14'd0)
                rx_shift <= rx_value[6:0];
              if (data_byte_in) begin
                received       <= 1'b1;
                received_last  <= last_bit;
                received_index <= send_index - 11'd2;
                received_byte  <= rx_value;
              end
              if (poll)
                ending <= data_byte_in && (!rx_value[0] || stop);
              else
                ending <= last_bit;
            end

            // rising edge, or the end of the frame
            2'd2:
              if (ending) begin
                cs_n           <= 1'b1;
                state          <= DESELECT;
                deselect_count <= '0;
              end else begin
                sck <= 1'b1;
              end

            // A polling frame reads status bytes for as long as it runs, so it stays
            // on byte 2 and never reaches the end of the counter.
            default: begin
              if (poll && bit_number == 14'd23)
                bit_number <= 14'd16;
              else
                bit_number <= bit_number + 14'd1;
              if (bit_number[2:0] == 3'd7) begin
                tx_byte <= poll ? 8'h00 : next_byte;
                if (!poll)
                  send_index <= send_index + 11'd1;
              end
            end
          endcase
        end

        // chip select high time
        default: begin
          deselect_count <= deselect_count + 4'd1;
          if (deselect_count == 4'(DESELECT_CLOCKS - 1)) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
      endcase
    end

endmodule
