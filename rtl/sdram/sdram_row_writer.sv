// Write port for one tagged row stream: subframe rows (MODEL = 0) or model
// write-back rows (MODEL = 1).
//
// The writer walks its FIFO one row at a time. A row start is decoded and, for
// subframe rows, accepted or dropped by the frame bookkeeping. Payload words
// are written in transfers of up to 64 words, which are requested once the
// FIFO holds them all or holds the marker that ends a short row. A row that
// comes short is padded with masked words, a long one is cut, and either is
// reported as bad at its row end. A drop forgets the open row without a row
// end, once any transfer granted to it has taken its words.
module sdram_row_writer #(
  parameter bit MODEL = 1'b0,
  parameter int ROWS  = 240
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        head_valid,
  input  logic [35:0] head_data,
  input  logic        head_data_word,
  input  logic        head_row_start,
  input  logic        head_row_end,
  output logic        head_pop,
  input  logic [10:0] fifo_count,
  input  logic        markers_present,

  output logic        row_query,
  output logic [15:0] row_frame,
  output logic [2:0]  row_sub,
  output logic [7:0]  row_index,
  input  logic        row_answer,
  input  logic        row_accept,
  input  logic        row_buffer,

  output logic        row_end,
  output logic        row_good,
  input  logic        row_end_ack,

  output logic        req_valid,
  input  logic        req_grant,
  output logic [1:0]  req_bank,
  output logic [11:0] req_row,
  output logic [8:0]  req_col,
  output logic [3:0]  req_bursts,

  input  logic        take,
  output logic        take_mask,

  input  logic        drop,
  output logic        idle
);

  import itof_pkg::*;

  localparam int ROW_WORDS = MODEL ? 1280 : 240;

  function automatic logic [6:0] transfer_size(logic [10:0] words);
    return words[10:6] != 0 ? 7'd64 : 7'(words);
  endfunction

  // a > b as the borrow of b - a, which keeps the compare on the carry chain
  function automatic logic above(logic [10:0] a, logic [10:0] b);
    return 1'(({1'b0, b} - {1'b0, a}) >> 11);
  endfunction

  typedef enum logic [2:0] {HEAD, QUERY, REQUEST, TAKE, FINISH} state_t;
  state_t state;

  logic        head_is_data;
  logic        in_row, row_bad, crc_error, row_full;
  logic        enough, want_stable;
  logic [1:0]  settle;
  logic        buffer;
  logic [10:0] remaining;
  logic [6:0]  want;
  logic [10:0] want_more;
  logic [6:0]  takes_left;
  logic        take_last;
  logic [1:0]  bank;
  logic [8:0]  col;
  logic        drop_pending, dropping;

  assign head_is_data = head_valid && head_data_word;

  // A marker or an empty FIFO under a take is written masked and left in place.
  assign take_mask = !head_is_data;

  always_comb begin
    head_pop = 1'b0;
    if (state == TAKE)
      head_pop = take && head_is_data;
    else if (state == HEAD && enable && head_valid)
      head_pop = head_row_start ? !in_row : head_data_word ? !in_row || row_full : 1'b1;
  end

  assign row_query  = state == QUERY && !MODEL;
  assign row_end    = state == FINISH;
  assign row_good   = !row_bad && !crc_error && row_full;
  assign req_valid  = state == REQUEST;
  assign req_bank   = bank;
  assign req_row    = MODEL ? {4'b0100, row_index} : {2'b00, buffer, row_sub[2], row_index};
  assign req_col    = col;
  assign req_bursts = want[6:3];

  // The transfer size follows the words left a cycle later, and the fill
  // comparison another cycle later, so no request is made until both have
  // settled. The FIFO count runs up to a word ahead and the comparison a
  // cycle behind, so two spare words are asked for. The size plus one is a
  // register of its own to keep the adder out of the comparison.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      want      <= '0;
      want_more <= 11'd1;
      enough    <= 1'b0;
      settle    <= '0;
    end else begin
      want      <= transfer_size(remaining);
      want_more <= remaining[10:6] != 0 ? 11'd65 : remaining + 11'd1;
      enough    <= above(fifo_count, want_more);
      if (state == QUERY || (state == TAKE && take && take_last))
        settle <= 2'd3;
      else if (settle != 0)
        settle <= settle - 1'b1;
    end

  assign want_stable = settle == 0;

  // Transfer walk. A drop never comes in TAKE, and a row start loads these
  // again, so they change whether or not a drop is taken in the same clock,
  // and the drop stays out of their enables.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer    <= 1'b0;
      remaining <= '0;
      row_full  <= 1'b0;
      bank      <= '0;
      col       <= '0;
    end else if (state == QUERY) begin
      buffer    <= row_buffer;
      remaining <= 11'(ROW_WORDS);
      row_full  <= 1'b0;
      bank      <= MODEL ? 2'd0 : row_sub[1:0];
      col       <= '0;
    end else if (state == TAKE && take && take_last) begin
      remaining <= remaining - 11'(want);
      row_full  <= remaining == 11'(want);
      if (MODEL && col == 9'd256) begin
        col  <= '0;
        bank <= bank + 1'b1;
      end else begin
        col <= col + 9'(want);
      end
    end

  // The take count loads all through REQUEST, so the grant reaches only the state.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      takes_left <= '0;
      take_last  <= 1'b0;
    end else if (state == REQUEST) begin
      takes_left <= want;
      take_last  <= want == 1;
    end else if (state == TAKE && take) begin
      takes_left <= takes_left - 1'b1;
      take_last  <= takes_left == 2;
    end

  assign idle     = state == HEAD && !in_row && !head_valid && fifo_count == 0;
  assign dropping = (drop || drop_pending) && state != TAKE && !(state == REQUEST && req_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= HEAD;
      in_row     <= 1'b0;
      row_bad    <= 1'b0;
      crc_error  <= 1'b0;
      row_frame  <= '0;
      row_sub    <= '0;
      row_index  <= '0;
      drop_pending <= 1'b0;
    end else if (dropping) begin
      drop_pending <= 1'b0;
      in_row       <= 1'b0;
      state        <= HEAD;
    end else begin
      if (drop)
        drop_pending <= 1'b1;
      case (state)
        HEAD:
          if (enable && head_valid) begin
            if (head_row_start) begin
              if (in_row) begin
                // row end missing, close the open row first
                crc_error <= 1'b0;
                row_bad   <= 1'b1;
                state     <= FINISH;
              end else begin
                row_frame <= head_data[31:16];
                row_sub   <= head_data[15:13];
                row_index <= head_data[12:5];
                state     <= QUERY;
              end
            end else if (head_row_end) begin
              if (in_row) begin
                crc_error <= head_data[0];
                state     <= FINISH;
              end
            end else if (head_data_word) begin
              if (in_row) begin
                if (row_full)
                  row_bad <= 1'b1;
                else if (want_stable && (enough || markers_present))
                  state <= REQUEST;
              end
            end else if (in_row) begin
              row_bad <= 1'b1;
            end
          end

        QUERY:
          if (MODEL || row_answer) begin
            in_row    <= MODEL ? row_index < 8'(ROWS) : row_accept;
            row_bad   <= 1'b0;
            crc_error <= 1'b0;
            state     <= HEAD;
          end

        REQUEST:
          if (req_grant)
            state <= TAKE;

        TAKE:
          if (take) begin
            if (!head_is_data)
              row_bad <= 1'b1;
            if (take_last)
              state <= HEAD;
          end

        default:
          if (row_end_ack) begin
            in_row <= 1'b0;
            state  <= HEAD;
          end
      endcase
    end
  end

`ifndef SYNTHESIS
  // The take and size flags are held against the counts they stand for, from
  // the first reset on.
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_ff @(posedge clk)
    if (reset_seen && (state == TAKE && take_last != (takes_left == 1) || want_more != 11'(want) + 11'd1))
      $error("sdram_row_writer: take or size flag does not match its count");
`endif

endmodule
