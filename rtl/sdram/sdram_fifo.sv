// Show-ahead stream FIFO: one block RAM and a four-word output buffer.
//
// Words are read out of the RAM ahead of need into a small buffer of
// registers, and the buffer is what the reader sees. The RAM is read from
// registered state only, so the reader's pop, which often depends on the word
// at the head, never reaches the RAM's enables. A read takes two cycles, and
// a read is started only while the buffer has room for it beside the two that
// may be on the way, which still lets a word leave every cycle. The tag flags
// of the head word are flops of their own, loaded for the word that will be at
// the head after each edge, so the reader decides on them without the buffer
// select. A flush empties it in one clock.
module sdram_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [35:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [35:0] out_data,
  output logic        out_is_data,
  output logic        out_is_row_start,
  output logic        out_is_row_end,

  output logic [10:0] count,
  output logic        markers_present
);

  import itof_pkg::*;

  localparam int DEPTH = 512;

  logic [8:0]  write_pointer, read_pointer;
  logic [9:0]  stored;
  logic        has_room, has_data;
  logic        push, pop, issue;
  logic [1:0]  transit;
  logic [35:0] ram_data;
  logic [9:0]  markers;

  // output buffer, with the tag of each word decoded as it comes in
  logic [35:0] buffer [4];
  logic [3:0]  buffer_data, buffer_row_start, buffer_row_end;
  logic [1:0]  buffer_write, buffer_read;
  logic [2:0]  buffered;
  logic        head_data, head_row_start, head_row_end;

  // The room flag is registered from the fill one cycle back, so it can stay
  // low for a cycle after a place frees up.
  assign in_ready = rst_n && has_room && !flush;
  assign push     = in_valid && has_room && !flush;
  assign pop      = out_valid && out_ready;
  assign issue    = has_data && 3'(buffered) + 3'(transit[0]) + 3'(transit[1]) < 3'd4;

  sdram_ram storage (
    .clk,
    .write(push), .write_address(write_pointer), .write_data(in_data),
    .read(issue), .read_address(read_pointer), .load(1'b1), .read_data(ram_data)
  );

  // RAM side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      has_room      <= 1'b1;
      has_data      <= 1'b0;
      transit       <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      has_room      <= 1'b1;
      has_data      <= 1'b0;
      transit       <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (issue)
        read_pointer <= read_pointer + 1'b1;
      case ({push, issue})
        2'b10:   stored <= stored + 1'b1;
        2'b01:   stored <= stored - 1'b1;
        default: ;
      endcase
      has_room <= stored < 10'(DEPTH - 1);
      if (push)
        has_data <= 1'b1;
      else if (issue && stored == 1)
        has_data <= 1'b0;
      transit <= {transit[0], issue};
    end
  end

  // output buffer
  always_ff @(posedge clk)
    if (transit[1]) begin
      buffer[buffer_write]           <= ram_data;
      buffer_data[buffer_write]      <= ram_data[35:32] == TAG_DATA;
      buffer_row_start[buffer_write] <= ram_data[35:32] == TAG_ROW_START;
      buffer_row_end[buffer_write]   <= ram_data[35:32] == TAG_ROW_END;
    end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffered     <= '0;
    end else if (flush) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffered     <= '0;
    end else begin
      if (transit[1])
        buffer_write <= buffer_write + 1'b1;
      if (pop)
        buffer_read <= buffer_read + 1'b1;
      case ({transit[1], pop})
        2'b10:   buffered <= buffered + 1'b1;
        2'b01:   buffered <= buffered - 1'b1;
        default: ;
      endcase
    end
  end

  // head flags
  // The word at the head after an edge is the next one when a word leaves, else
  // the same one, and in either case the word landing in that edge when the
  // buffer holds no word ahead of it. A word that leaves while none follows
  // leaves flags that are not looked at until a word lands.
  logic       land_data, land_row_start, land_row_end;
  logic [1:0] after_pop;

  assign land_data      = ram_data[35:32] == TAG_DATA;
  assign land_row_start = ram_data[35:32] == TAG_ROW_START;
  assign land_row_end   = ram_data[35:32] == TAG_ROW_END;
  assign after_pop      = buffer_read + 1'b1;

  always_ff @(posedge clk)
    if (pop) begin
      head_data      <= buffered == 1 ? land_data : buffer_data[after_pop];
      head_row_start <= buffered == 1 ? land_row_start : buffer_row_start[after_pop];
      head_row_end   <= buffered == 1 ? land_row_end : buffer_row_end[after_pop];
    end else if (buffered == 0) begin
      head_data      <= land_data;
      head_row_start <= land_row_start;
      head_row_end   <= land_row_end;
    end

  assign out_valid        = buffered != 0;
  assign out_data         = buffer[buffer_read];
  assign out_is_data      = head_data;
  assign out_is_row_start = head_row_start;
  assign out_is_row_end   = head_row_end;

  // Occupancy, counted from registered handshakes to keep the pop off the
  // carry chains. The count can lag by a word either way for one cycle. The
  // marker flag is set with the count, from the count before the step.
  logic push_q, pop_q, push_marker_q, pop_marker_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q          <= 1'b0;
      pop_q           <= 1'b0;
      push_marker_q   <= 1'b0;
      pop_marker_q    <= 1'b0;
      count           <= '0;
      markers         <= '0;
      markers_present <= 1'b0;
    end else if (flush) begin
      push_q          <= 1'b0;
      pop_q           <= 1'b0;
      push_marker_q   <= 1'b0;
      pop_marker_q    <= 1'b0;
      count           <= '0;
      markers         <= '0;
      markers_present <= 1'b0;
    end else begin
      push_q          <= push;
      pop_q           <= pop;
      push_marker_q   <= push && in_data[35:32] != TAG_DATA;
      pop_marker_q    <= pop && !out_is_data;
      case ({push_q, pop_q})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: ;
      endcase
      case ({push_marker_q, pop_marker_q})
        2'b10: begin
          markers         <= markers + 1'b1;
          markers_present <= 1'b1;
        end
        2'b01: begin
          markers         <= markers - 1'b1;
          markers_present <= markers != 1;
        end
        default: markers_present <= markers != 0;
      endcase
    end
  end

`ifndef SYNTHESIS
  // The head flags and the marker flag are held against what they stand for.
  always_ff @(posedge clk)
    if (markers_present != (markers != 0)
        || buffered != 0 && {head_data, head_row_start, head_row_end}
           != {buffer_data[buffer_read], buffer_row_start[buffer_read], buffer_row_end[buffer_read]})
      $error("sdram_fifo: head or marker flag does not match the buffer");
`endif

endmodule
