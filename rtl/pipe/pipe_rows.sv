// Row assembly of the pixel pipeline.
// The stream from SDRAM is parsed into frame settings and 64-pixel chunks. Each chunk
// lands in one of two banks, its packed subframe words unpacked to pairs of samples and
// its model words kept as they come, so the next chunk is written while this one is read.
// The reader takes a full bank in turn and hands it back with release. Each bank keeps the
// row number and chunk index of its row start, and each row's end flag is kept by row number,
// so the schedule takes its place in the frame from the stream and never from its own count.
module pipe_rows
  import itof_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [35:0]      in_data,

  output logic             chunk_ready,
  output logic             chunk_row_valid,
  output logic             chunk_frame_first,
  output logic [7:0]       chunk_row,
  output logic [2:0]       chunk_index_out,
  input  logic [7:0]       sample_addr,     // {subframe, pixel pair}
  output logic [47:0]      sample_data,     // {odd pixel, even pixel}, one clock after the address
  input  logic [7:0]       model_addr,      // {pixel, word}
  output logic [31:0]      model_data,
  input  logic             release_chunk,

  input  logic [7:0]       end_row,
  output logic             end_invalid,     // the row end of end_row was flagged invalid
  output logic             frame_ended,     // a frame end has come since the last clear
  input  logic             frame_end_clear,

  output logic [15:0]      frame,
  output logic             model_clear,
  output head_cfg_t        settings
);

  typedef enum logic [2:0] {
    WAIT_FRAME, SETTINGS, WAIT_ROW, CHUNK, WAIT_ROW_END
  } state_t;

  state_t      state;
  logic [3:0]  tag;
  logic [31:0] data;
  logic        accept;

  logic [1:0]  settings_index;
  logic [63:0] settings_low;
  logic        frame_first;
  logic        row_valid;
  logic [7:0]  row_number;
  logic [2:0]  chunk_index;

  logic        write_bank, read_bank;
  logic [1:0]  bank_full;
  logic [1:0]  bank_row_valid, bank_frame_first;
  logic [1:0][7:0] bank_row;
  logic [1:0][2:0] bank_chunk;

  // chunk word counters
  logic        in_model;
  logic [1:0]  phase;
  logic [3:0]  group;
  logic [2:0]  subframe;
  logic [7:0]  model_index;
  logic [31:0] held_word;

  assign tag  = in_data[35:32];
  assign data = in_data[31:0];

  assign in_ready = rst_n && !(state == CHUNK && bank_full[write_bank]);
  assign accept   = in_valid && in_ready;

  // parser
  always_ff @(posedge clk)
    if (!rst_n) begin
      state          <= WAIT_FRAME;
      settings_index <= '0;
      frame_first    <= 1'b0;
      row_valid      <= 1'b0;
      chunk_index    <= '0;
      write_bank     <= 1'b0;
      in_model       <= 1'b0;
      phase          <= '0;
      group          <= '0;
      subframe       <= '0;
      model_index    <= '0;
    end else if (accept) begin
      if (tag == TAG_FRAME_START) begin
        // A frame start anywhere restarts the parser and drops a part-filled bank.
        in_model       <= 1'b0;
        phase          <= '0;
        group          <= '0;
        subframe       <= '0;
        model_index    <= '0;
        frame          <= data[31:16];
        model_clear    <= data[0];
        frame_first    <= 1'b1;
        settings_index <= '0;
        state          <= SETTINGS;
      end else begin
        case (state)
          SETTINGS:
            if (tag == TAG_CONFIG) begin
              case (settings_index)
                2'd0:    settings_low[31:0]  <= data;
                2'd1:    settings_low[63:32] <= data;
                default: begin
                  settings <= head_cfg_t'({data[9:0], settings_low});
                  state    <= WAIT_ROW;
                end
              endcase
              settings_index <= settings_index + 1'b1;
            end

          WAIT_ROW:
            if (tag == TAG_ROW_START) begin
              row_valid   <= !data[0];
              row_number  <= data[12:5];
              chunk_index <= '0;
              state       <= CHUNK;
            end else if (tag == TAG_FRAME_END) begin
              state <= WAIT_FRAME;
            end

          CHUNK:
            if (tag == TAG_DATA) begin
              if (!in_model) begin
                phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
                if (phase == 2'd2) begin
                  group <= group + 1'b1;
                  if (group == 4'd15) begin
                    subframe <= subframe + 1'b1;
                    if (subframe == 3'd7) in_model <= 1'b1;
                  end
                end
              end else begin
                model_index <= model_index + 1'b1;
                if (model_index == 8'd255) begin
                  in_model    <= 1'b0;
                  write_bank  <= !write_bank;
                  frame_first <= 1'b0;
                  chunk_index <= chunk_index + 1'b1;
                  if (chunk_index == 3'd4) state <= WAIT_ROW_END;
                end
              end
            end

          WAIT_ROW_END:
            if (tag == TAG_ROW_END) state <= WAIT_ROW;

          default: ;
        endcase
      end
    end

  // bank handshake
  always_ff @(posedge clk)
    if (!rst_n) begin
      bank_full <= '0;
      read_bank <= 1'b0;
    end else begin
      if (accept && state == CHUNK && tag == TAG_DATA && in_model && model_index == 8'd255) begin
        bank_full[write_bank]        <= 1'b1;
        bank_row_valid[write_bank]   <= row_valid;
        bank_frame_first[write_bank] <= frame_first;
        bank_row[write_bank]         <= row_number;
        bank_chunk[write_bank]       <= chunk_index;
      end
      if (release_chunk) begin
        bank_full[read_bank] <= 1'b0;
        read_bank            <= !read_bank;
      end
    end

  assign chunk_ready       = bank_full[read_bank];
  assign chunk_row_valid   = bank_row_valid[read_bank];
  assign chunk_frame_first = bank_frame_first[read_bank];
  assign chunk_row         = bank_row[read_bank];
  assign chunk_index_out   = bank_chunk[read_bank];

  // row end flags and the frame end
  // Stage 2 of row r runs only once row r + 2 is being issued, so the end of row r has
  // always been read by then, and the flag of the frame's last row is there before the
  // flush, which waits for the frame end.
  logic row_end_flag [256];

  initial
    for (int i = 0; i < 256; i++)
      row_end_flag[i] = 1'b0;

  always_ff @(posedge clk)
    if (accept && state == WAIT_ROW_END && tag == TAG_ROW_END)
      row_end_flag[row_number] <= data[0];

  assign end_invalid = row_end_flag[end_row];

  always_ff @(posedge clk)
    if (!rst_n)
      frame_ended <= 1'b0;
    else if (accept && state == WAIT_ROW && tag == TAG_FRAME_END)
      frame_ended <= 1'b1;
    else if (frame_end_clear)
      frame_ended <= 1'b0;

  // unpacking, four samples from three words
  logic        sample_write;
  logic [8:0]  sample_write_addr;
  logic [47:0] sample_write_data;

  always_ff @(posedge clk)
    if (accept && state == CHUNK && tag == TAG_DATA && !in_model) held_word <= data;

  always_comb begin
    sample_write      = accept && state == CHUNK && tag == TAG_DATA && !in_model && phase != 2'd0;
    sample_write_addr = {write_bank, subframe, group, phase == 2'd2};
    if (phase == 2'd1)
      sample_write_data = {data[15:0], held_word[31:24], held_word[23:0]};
    else
      sample_write_data = {data[31:8], data[7:0], held_word[31:16]};
  end

  // chunk banks
  logic [47:0] sample_memory [512];
  logic [31:0] model_memory  [512];

  always_ff @(posedge clk) begin
    if (sample_write) sample_memory[sample_write_addr] <= sample_write_data;
    sample_data <= sample_memory[{read_bank, sample_addr}];
  end

  always_ff @(posedge clk) begin
    if (accept && state == CHUNK && tag == TAG_DATA && in_model)
      model_memory[{write_bank, model_index}] <= data;
    model_data <= model_memory[{read_bank, model_addr}];
  end

endmodule
