// Transmit MAC. At each frame boundary a pending register or ARP reply goes
// first, otherwise the next head in round-robin order whose queue holds a whole
// row sends that row as one UDP datagram. Rows of one head therefore leave in
// queue order, and a reply waits at most for the datagram already on the wire.
// A row goes out flagged invalid when its row start or its row end says so. The
// head's queue offers the flag of its next row end beside the words, and every
// word of an invalid row is sent with its invalid flag set and corrected clear.
// The 54 header bytes are built in one shift register, with the IPv4 checksum
// filled in before the preamble and the UDP checksum left at zero, which IPv4
// allows and which lets the row go out as it is read. While the PHY reports
// the link down, every datagram runs through the same states with TX_EN held
// low, so rows are consumed at line rate and dropped.

module eth_tx #(
  parameter int ROWS = itof_pkg::HEIGHT
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  output logic [3:0]       res_ready,
  input  logic [3:0][35:0] res_data,
  input  logic [3:0]       res_row_ready,
  input  logic [3:0]       res_end_flag,

  input  logic [3:0]       head_hold,
  output logic [3:0]       head_idle,
  output logic [3:0]       row_sent,
  output logic [3:0]       row_sent_invalid,
  output logic [3:0]       frame_sent,
  input  logic             link_up,

  input  logic             reply_pending,
  input  logic             reply_arp,
  input  logic [47:0]      reply_mac,
  input  logic [31:0]      reply_ip,
  input  logic [15:0]      reply_port,
  input  logic [15:0]      reply_seq,
  input  logic [7:0]       reply_op,
  input  logic [7:0]       reply_status,
  input  logic [15:0]      reply_addr,
  input  logic [31:0]      reply_data,
  output logic             reply_taken,
  input  logic             bus_busy,
  output logic             header_setup,

  input  logic [47:0]      dev_mac,
  input  logic [31:0]      dev_ip,
  input  logic [47:0]      host_mac,
  input  logic [31:0]      host_ip,
  input  logic [15:0]      host_port,

  output logic [7:0]       tx_byte,
  output logic             tx_enable,
  output logic             tx_error,
  output logic [31:0]      frames
);

  import itof_pkg::*;

  localparam int HEADER_BYTES = 54;
  localparam int HEADER_BITS  = HEADER_BYTES * 8;
  localparam int ROW_BYTES    = WIDTH * 4;
  localparam int PAD_BYTES    = 6;
  localparam int GAP_BYTES    = 12;

  // IPv4 header words other than the addresses: version and length, total
  // length, DF, TTL and protocol
  localparam logic [16:0] STREAM_IP_BASE = 17'h0_CA39;
  localparam logic [16:0] REPLY_IP_BASE  = 17'h0_C539;

  typedef enum logic [2:0] {IDLE, SEEK, PREP, PREAMBLE, HEADER, BODY, FCS, GAP} tx_state_t;
  typedef enum logic [1:0] {STREAM, REPLY, ARP} kind_t;

  tx_state_t              state;
  kind_t                  kind;
  logic [10:0]            count;
  logic [1:0]             head;
  logic [1:0]             last_head;
  logic [HEADER_BITS-1:0] header;
  logic [16:0]            checksum;
  logic                   poison;
  logic                   mute;

  // Selected head queue. Its output is registered in one cycle (sample) and
  // acted on in the next (take), so res_ready depends only on registers and
  // stays out of the result FIFO's read address path. One word every two
  // cycles is twice the rate a row needs. Only we read the queue, so a
  // sampled word is still there in the take cycle, unless a flush removed
  // it. The row is then short, and the datagram goes out with TX_ER.
  logic        sample_phase;
  logic        sample_valid;
  logic        sample_row_ready;
  logic        sample_end_flag;
  logic [31:0] sample_word;
  logic        sample_data;
  logic        sample_start;
  logic        sample_end;
  logic        take_phase;
  logic        head_pop;
  logic [35:0] head_word;

  assign head_word  = res_data[head];
  assign take_phase = sample_phase && sample_valid;

  // round robin among heads with a whole row waiting
  function automatic logic [1:0] next_head(input logic [3:0] ready, input logic [1:0] last);
    logic [1:0] pick;
    logic       found;
    pick  = last;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      if (!found && ready[2'(last + 2'(i))]) begin
        pick  = 2'(last + 2'(i));
        found = 1'b1;
      end
    end
    return pick;
  endfunction

  logic [3:0] eligible;

  assign eligible = res_row_ready & ~head_hold;

  // header images
  function automatic logic [HEADER_BITS-1:0] stream_header(
    input logic [1:0] head_index, input logic [15:0] frame, input logic [7:0] row, input logic row_invalid);
    return {host_mac, dev_mac, 16'h0800,
            8'h45, 8'h00, 16'(20 + 8 + 12 + ROW_BYTES), 16'h0000, 16'h4000, 8'd64, 8'd17, 16'h0000,
            dev_ip, host_ip,
            16'h4954, host_port, 16'(8 + 12 + ROW_BYTES), 16'h0000,
            16'h4954, 8'd1, 6'd0, head_index, frame, 8'h00, row,
            16'(WIDTH), 15'd0, row_invalid};
  endfunction

  function automatic logic [HEADER_BITS-1:0] reply_header();
    return {reply_mac, dev_mac, 16'h0800,
            8'h45, 8'h00, 16'd40, 16'h0000, 16'h4000, 8'd64, 8'd17, 16'h0000,
            dev_ip, reply_ip,
            16'h4955, reply_port, 16'd20, 16'h0000,
            16'h4952, reply_seq, reply_op, reply_status, reply_addr, reply_data};
  endfunction

  function automatic logic [HEADER_BITS-1:0] arp_header();
    return {reply_mac, dev_mac, 16'h0806,
            16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
            dev_mac, dev_ip, reply_mac, reply_ip, 96'h0};
  endfunction

  // address words of the IPv4 header, bytes 26 to 33, picked in PREP cycles 1
  // to 4 and added in cycles 2 to 5
  logic [1:0]  address_index;
  logic [15:0] address_word;

  assign address_index = 2'(count[1:0] - 2'd1);

  always_ff @(posedge clk)
    address_word <= header[HEADER_BITS - 1 - 8*26 - 16*address_index -: 16];

  // Header register. It is loaded in the first PREP cycle and the checksum
  // goes in at the first preamble cycle, both from registered flags, which
  // keeps the enable of its 432 flops to one gate.
  logic        header_load;
  logic        header_insert;
  logic [24:0] row_fields;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      header <= '0;
    else if (header_load)
      case (kind)
        STREAM:  header <= stream_header(head, row_fields[24:9], row_fields[8:1], row_fields[0]);
        REPLY:   header <= reply_header();
        default: header <= arp_header();
      endcase
    else if (header_insert)
      header[HEADER_BITS - 1 - 8*24 -: 16] <= ~checksum[15:0];
    else if (state == HEADER)
      header <= {header[HEADER_BITS-9:0], 8'h00};

  // Stream word buffer. A row that runs short or loses its framing is still
  // sent at full length, with TX_ER over the FCS, so the host drops it.
  logic        body_stream;
  logic        word_advance;
  logic [31:0] word_now;
  logic        word_now_valid;
  logic [31:0] word_next;
  logic        word_next_valid;
  logic        word_next_free;
  logic [8:0]  words_loaded;
  logic        words_done;
  logic        row_end_seen;
  logic        load_stopped;
  logic        load_data;
  logic        load_end;
  logic        bad_tag;
  logic        end_flag_lost;

  assign body_stream    = (state == BODY) && (kind == STREAM);
  assign word_advance   = body_stream ? (count[1:0] == 2'd3) : !word_now_valid;
  assign word_next_free = !word_next_valid || word_advance;

  always_comb begin
    load_data = 1'b0;
    load_end  = 1'b0;
    bad_tag   = 1'b0;
    if (kind == STREAM && !load_stopped && take_phase &&
        (state == PREP || state == PREAMBLE || state == HEADER || state == BODY)) begin
      if (!words_done) begin
        if (!sample_data)
          bad_tag = 1'b1;
        else
          load_data = word_next_free;
      end else if (!row_end_seen) begin
        if (!sample_end)
          bad_tag = 1'b1;
        else
          load_end = 1'b1;
      end
    end
  end

  // The header took the row end's flag from the queue. A flagged row end
  // under a header that is not means the flag was lost on the way, and the
  // datagram goes out with TX_ER rather than as a valid row.
  assign end_flag_lost = load_end && sample_word[0] && !row_fields[0];

  // control
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      kind             <= STREAM;
      count            <= '0;
      head             <= '0;
      last_head        <= 2'd3;
      checksum         <= '0;
      header_load      <= 1'b0;
      header_insert    <= 1'b0;
      row_fields       <= '0;
      poison           <= 1'b0;
      mute             <= 1'b0;
      row_sent         <= '0;
      row_sent_invalid <= '0;
      frame_sent       <= '0;
      word_now         <= '0;
      word_now_valid   <= 1'b0;
      word_next        <= '0;
      word_next_valid  <= 1'b0;
      words_loaded     <= '0;
      words_done       <= 1'b0;
      row_end_seen     <= 1'b0;
      load_stopped     <= 1'b0;
      sample_phase     <= 1'b0;
      sample_valid     <= 1'b0;
      sample_row_ready <= 1'b0;
      sample_end_flag  <= 1'b0;
      sample_word      <= '0;
      sample_data      <= 1'b0;
      sample_start     <= 1'b0;
      sample_end       <= 1'b0;
      frames           <= '0;
    end else begin
      // head queue sample
      sample_phase <= !sample_phase && state != IDLE;
      if (!sample_phase) begin
        sample_valid     <= res_valid[head];
        sample_row_ready <= res_row_ready[head];
        sample_end_flag  <= res_end_flag[head];
        sample_word      <= head_word[31:0];
        sample_data      <= head_word[35:32] == TAG_DATA;
        sample_start     <= head_word[35:32] == TAG_ROW_START;
        sample_end       <= head_word[35:32] == TAG_ROW_END;
      end

      // word buffer
      if (word_advance) begin
        word_now       <= word_next;
        word_now_valid <= word_next_valid;
      end
      if (load_data) begin
        word_next       <= row_fields[0] ? {sample_word[31:3], 2'b10, sample_word[0]} : sample_word;
        word_next_valid <= 1'b1;
        words_loaded    <= words_loaded + 9'd1;
        if (words_loaded == 9'(WIDTH - 1))
          words_done <= 1'b1;
      end else if (word_advance) begin
        word_next_valid <= 1'b0;
      end
      if (load_end)
        row_end_seen <= 1'b1;
      if (bad_tag) begin
        load_stopped <= 1'b1;
        poison       <= 1'b1;
      end
      if (end_flag_lost)
        poison <= 1'b1;
      if (body_stream && !word_now_valid)
        poison <= 1'b1;

      header_load      <= 1'b0;
      header_insert    <= 1'b0;
      row_sent         <= '0;
      row_sent_invalid <= '0;
      frame_sent       <= '0;

      case (state)
        IDLE: begin
          count           <= '0;
          poison          <= 1'b0;
          word_now_valid  <= 1'b0;
          word_next_valid <= 1'b0;
          words_loaded    <= '0;
          words_done      <= 1'b0;
          row_end_seen    <= 1'b0;
          load_stopped    <= 1'b0;
          mute            <= !link_up;
          if (reply_pending) begin
            if (reply_arp)
              kind <= ARP;
            else
              kind <= REPLY;
            checksum    <= REPLY_IP_BASE;
            header_load <= 1'b1;
            state       <= PREP;
          end else if (|eligible && !bus_busy) begin
            head  <= next_head(eligible, last_head);
            state <= SEEK;
          end
        end

        // skip to the row start, give up if the row is gone
        SEEK:
          if (head_hold[head]) begin
            state <= IDLE;
          end else if (sample_phase) begin
            if (!take_phase || !sample_row_ready) begin
              state <= IDLE;
            end else if (sample_start) begin
              kind        <= STREAM;
              row_fields  <= {sample_word[31:16], sample_word[12:5], sample_word[0] || sample_end_flag};
              checksum    <= STREAM_IP_BASE;
              last_head   <= head;
              header_load <= 1'b1;
              state       <= PREP;
            end
          end

        // PREP loads the header, adds the four address words, folds twice
        // and inserts the checksum in the first preamble cycle. It never
        // counts past 7, so the low three bits pick the step.
        PREP: begin
          count <= count + 11'd1;
          case (count[2:0])
            3'd2, 3'd3, 3'd4, 3'd5:
              checksum <= {1'b0, checksum[15:0]} + {1'b0, address_word} + {16'h0000, checksum[16]};
            3'd6:
              checksum <= {1'b0, checksum[15:0]} + {16'h0000, checksum[16]};
            3'd7: begin
              checksum      <= {1'b0, checksum[15:0]} + {16'h0000, checksum[16]};
              header_insert <= (kind != ARP);
              count         <= '0;
              state         <= PREAMBLE;
            end
            default: ;
          endcase
        end

        PREAMBLE: begin
          count <= count + 11'd1;
          if (count == 11'd7) begin
            count <= '0;
            state <= HEADER;
          end
        end

        HEADER: begin
          count  <= count + 11'd1;
          if (count == 11'(HEADER_BYTES - 1)) begin
            count <= '0;
            state <= BODY;
          end
        end

        BODY: begin
          count <= count + 11'd1;
          if (count == ((kind == STREAM) ? 11'(ROW_BYTES - 1) : 11'(PAD_BYTES - 1))) begin
            count <= '0;
            state <= FCS;
          end
        end

        FCS: begin
          count <= count + 11'd1;
          if (kind == STREAM && !row_end_seen)
            poison <= 1'b1;
          if (count == 11'd3) begin
            count <= '0;
            state <= GAP;
            if (!mute)
              frames <= frames + 32'd1;
            if (kind == STREAM && !mute && !poison && row_end_seen) begin
              row_sent[head]         <= 1'b1;
              row_sent_invalid[head] <= row_fields[0];
              frame_sent[head]       <= row_fields[8:1] == 8'(ROWS - 1);
            end
          end
        end

        default: begin
          count <= count + 11'd1;
          if (count == 11'(GAP_BYTES - 1))
            state <= IDLE;
        end
      endcase
    end

  assign reply_taken = header_load && kind != STREAM;

  assign head_pop    = (state == SEEK && !head_hold[head] && take_phase && sample_row_ready) ||
                       load_data || load_end;

  // Registered pop. The queue is read only in a take cycle, so every term of
  // head_pop is worked out in the sample cycle before it, from the values the
  // registers take at the edge between them. Only head_hold, an input, is
  // applied in the take cycle itself. res_ready then comes from flops through
  // one gate, which keeps the MAC's state logic off the result stages' enables.
  // The check below holds it equal to head_pop in simulation.
  logic       stream_next;
  logic       body_next;
  logic       now_valid_next;
  logic       next_valid_next;
  logic       advance_next;
  logic       loading_next;
  logic       data_next;
  logic       end_next;
  logic       seek_next;
  logic [3:0] stream_pop;
  logic [3:0] seek_pop;

  always_comb begin
    stream_next     = state == PREP || state == PREAMBLE || state == HEADER ||
                      (state == BODY && count != 11'(ROW_BYTES - 1));
    body_next       = (state == BODY && count != 11'(ROW_BYTES - 1)) ||
                      (state == HEADER && count == 11'(HEADER_BYTES - 1));
    now_valid_next  = word_advance ? word_next_valid : word_now_valid;
    next_valid_next = word_next_valid && !word_advance;
    advance_next    = body_next ? (state == BODY && count[1:0] == 2'd2) : !now_valid_next;
    loading_next    = !sample_phase && kind == STREAM && !load_stopped && stream_next;
    data_next       = loading_next && !words_done && (!next_valid_next || advance_next);
    end_next        = loading_next && words_done && !row_end_seen;
    seek_next       = !sample_phase && state == SEEK;
  end

  // Each head's flops take that head's own queue outputs, not the selected ones.
  for (genvar h = 0; h < 4; h++) begin : pop
    logic [3:0] tag;

    assign tag = res_data[h][35:32];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        stream_pop[h] <= 1'b0;
        seek_pop[h]   <= 1'b0;
      end else begin
        stream_pop[h] <= head == 2'(h) && res_valid[h] &&
                         ((data_next && tag == TAG_DATA) || (end_next && tag == TAG_ROW_END));
        seek_pop[h]   <= head == 2'(h) && seek_next && !head_hold[h] && res_valid[h] && res_row_ready[h];
      end
  end

  assign res_ready = stream_pop | (seek_pop & ~head_hold);

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && res_ready != (head_pop ? 4'(1) << head : 4'd0))
      $fatal(1, "eth_tx: registered pop %b, expected %b", res_ready, head_pop ? 4'(1) << head : 4'd0);
`endif

  // A head is idle for a restart once it is held and nothing of it is in
  // flight. Only SEEK and the stream states up to the FCS read its queue.
  logic stream_busy;

  assign stream_busy = state == SEEK ||
                       (kind == STREAM && (state == PREP || state == PREAMBLE || state == HEADER ||
                                           state == BODY || state == FCS));

  always_comb
    for (int h = 0; h < 4; h++)
      head_idle[h] = head_hold[h] && !(stream_busy && head == 2'(h));

  // Register accesses wait from the header load until the first preamble byte
  // is at the pins, so a HOST_* write applies exactly from the next datagram
  // that starts after it.
  assign header_setup = (state == SEEK) || (state == PREP) || (state == PREAMBLE && count < 11'd4);

  // byte stage
  logic [7:0] stage_byte;
  logic       stage_enable;
  logic       stage_crc_start;
  logic       stage_crc;
  logic       stage_fcs;
  logic       stage_error;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_byte      <= 8'h00;
      stage_enable    <= 1'b0;
      stage_crc_start <= 1'b0;
      stage_crc       <= 1'b0;
      stage_fcs       <= 1'b0;
      stage_error     <= 1'b0;
    end else begin
      stage_byte      <= 8'h00;
      stage_enable    <= 1'b0;
      stage_crc_start <= 1'b0;
      stage_crc       <= 1'b0;
      stage_fcs       <= 1'b0;
      stage_error     <= 1'b0;
      case (state)
        PREAMBLE: begin
          stage_byte      <= (count == 11'd7) ? 8'hD5 : 8'h55;
          stage_enable    <= !mute;
          stage_crc_start <= 1'b1;
        end
        HEADER: begin
          stage_byte   <= header[HEADER_BITS-1 -: 8];
          stage_enable <= !mute;
          stage_crc    <= 1'b1;
        end
        BODY: begin
          if (kind == STREAM && word_now_valid)
            stage_byte <= word_now[31 - 8*count[1:0] -: 8];
          stage_enable <= !mute;
          stage_crc    <= 1'b1;
        end
        FCS: begin
          stage_enable <= !mute;
          stage_fcs    <= 1'b1;
          stage_error  <= !mute && (poison || (kind == STREAM && !row_end_seen));
        end
        default: ;
      endcase
    end

  // CRC and output register
  logic [31:0] crc;
  logic [31:0] crc_next;

  eth_crc32 tx_crc (.crc_in(crc), .data(stage_byte), .crc_out(crc_next));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc       <= '1;
      tx_byte   <= 8'h00;
      tx_enable <= 1'b0;
      tx_error  <= 1'b0;
    end else begin
      tx_enable <= stage_enable;
      tx_error  <= stage_error;
      if (stage_fcs) begin
        tx_byte <= ~crc[7:0];
        crc     <= {8'hFF, crc[31:8]};
      end else begin
        tx_byte <= stage_byte;
        if (stage_crc_start)
          crc <= '1;
        else if (stage_crc)
          crc <= crc_next;
      end
    end

endmodule
