// Receive MAC for the register port. Bytes from the RGMII input cells are
// checked for preamble, FCS and length, and the IPv4, UDP and ARP headers are
// checked at fixed offsets as they pass. A register request or an ARP request
// for this device is queued towards eth_tx as a five-word record, and every
// frame ends in exactly one of the two counters.

module eth_rx #(
  parameter int QUEUE_DEPTH_LOG2 = 7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ctl_rise,
  input  logic        ctl_fall,
  input  logic [3:0]  data_rise,
  input  logic [3:0]  data_fall,

  input  logic        config_valid,
  input  logic [47:0] config_mac,
  input  logic [31:0] config_ip,

  output logic        queue_valid,
  input  logic        queue_ready,
  output logic [35:0] queue_data,
  input  logic [QUEUE_DEPTH_LOG2:0] queue_level,

  output logic [31:0] frames,
  output logic [31:0] errors
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;
  localparam int RECORD_WORDS = 5;

  // Input register. The byte values that the header checks look for are
  // decoded here, one cycle ahead, so each check is a single flag update.
  localparam int VALUES = 15;
  localparam logic [VALUES*8-1:0] VALUE_LIST = {
    8'h00, 8'h01, 8'h02, 8'h04, 8'h06, 8'h08, 8'h11, 8'h14,
    8'h28, 8'h40, 8'h45, 8'h49, 8'h52, 8'h55, 8'hD5};

  logic              in_valid;
  logic              in_error;
  logic [7:0]        in_byte;
  logic [VALUES-1:0] in_is;
  logic [7:0]        next_byte;

  assign next_byte = {data_fall, data_rise};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_error <= 1'b0;
      in_byte  <= 8'h00;
      in_is    <= '0;
    end else begin
      in_valid <= ctl_rise;
      in_error <= ctl_rise ^ ctl_fall;
      in_byte  <= next_byte;
      for (int i = 0; i < VALUES; i++)
        in_is[i] <= (next_byte == VALUE_LIST[8*i +: 8]);
    end

  // decoded values, named by their hex value
  logic is_00, is_01, is_02, is_04, is_06, is_08, is_11, is_14;
  logic is_28, is_40, is_45, is_49, is_52, is_55, is_d5;

  assign {is_00, is_01, is_02, is_04, is_06, is_08, is_11, is_14,
          is_28, is_40, is_45, is_49, is_52, is_55, is_d5} = in_is;

  // framing
  typedef enum logic [1:0] {HUNT, FRAME, DISCARD} frame_state_t;
  frame_state_t state;

  logic        frame_end;
  logic        take;
  logic [10:0] index;
  logic [5:0]  position;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        error_seen;

  assign take      = (state == FRAME) && in_valid;
  assign frame_end = (state == FRAME) && !in_valid;

  eth_crc32 rx_crc (.crc_in(crc), .data(in_byte), .crc_out(crc_next));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= HUNT;
      index      <= '0;
      position   <= '0;
      crc        <= '1;
      error_seen <= 1'b0;
    end else begin
      case (state)
        HUNT:
          if (in_valid) begin
            if (is_d5) begin
              state      <= FRAME;
              index      <= '0;
              position   <= '0;
              crc        <= '1;
              error_seen <= in_error;
            end else if (!is_55) begin
              state <= DISCARD;
            end
          end
        FRAME:
          if (in_valid) begin
            if (index != 11'h7FF)
              index <= index + 11'd1;
            // header offset, saturating, keeps the field decode to six bits
            if (position != 6'd63)
              position <= position + 6'd1;
            crc <= crc_next;
            if (in_error)
              error_seen <= 1'b1;
          end else begin
            state <= HUNT;
          end
        default:
          if (!in_valid)
            state <= HUNT;
      endcase
    end

  // header checks and captures by byte offset
  logic        type_high;
  logic        is_ip;
  logic        is_arp;
  logic        ip_version_ok;
  logic        ip_length_ok;
  logic        ip_fragment_ok;
  logic        ip_udp;
  logic        udp_port_ok;
  logic        udp_length_ok;
  logic        udp_checksum_zero;
  logic        request_ok;
  logic        arp_fixed_ok;
  logic        arp_request;
  logic [1:0]  request_op;
  logic [47:0] dst_mac;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [31:0] target_ip;
  logic [15:0] peer_port;
  logic [15:0] request_seq;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [7:0]  last_byte;
  logic [16:0] ip_sum;
  logic [16:0] udp_sum;

  logic [15:0] word;
  assign word = {last_byte, in_byte};

  // capture windows
  // Each window flag says that the byte of the next take falls in its field. The flags
  // are worked out from the offset one byte ahead, so every capture enable is the take and
  // one flop. The offset saturates at 63, where no window lies.
  logic at_dst_mac, at_peer_mac, at_peer_ip, at_target_ip, at_peer_port;
  logic at_seq, at_addr, at_data, at_ip_sum, at_udp_sum;

  function automatic logic next_in(input logic [5:0] offset, input int first, input int last);
    return offset >= 6'(first - 1) && offset <= 6'(last - 1);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {at_dst_mac, at_peer_mac, at_peer_ip, at_target_ip, at_peer_port} <= '0;
      {at_seq, at_addr, at_data, at_ip_sum, at_udp_sum} <= '0;
    end else if (state == HUNT) begin
      {at_dst_mac, at_peer_mac, at_peer_ip, at_target_ip, at_peer_port} <= 5'b10000;
      {at_seq, at_addr, at_data, at_ip_sum, at_udp_sum} <= '0;
    end else if (take) begin
      at_dst_mac   <= position <= 6'd4;
      at_peer_mac  <= next_in(position, 6, 11) || (is_arp && next_in(position, 22, 27));
      at_peer_ip   <= (is_ip && next_in(position, 26, 29)) || (is_arp && next_in(position, 28, 31));
      at_target_ip <= (is_ip && next_in(position, 30, 33)) || (is_arp && next_in(position, 38, 41));
      at_peer_port <= next_in(position, 34, 35);
      at_seq       <= next_in(position, 44, 45);
      at_addr      <= next_in(position, 48, 49);
      at_data      <= next_in(position, 50, 53);
      at_ip_sum    <= !position[0] && next_in(position, 15, 33);
      at_udp_sum   <= !position[0] && next_in(position, 27, 53);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      type_high         <= 1'b0;
      is_ip             <= 1'b0;
      is_arp            <= 1'b0;
      ip_version_ok     <= 1'b0;
      ip_length_ok      <= 1'b0;
      ip_fragment_ok    <= 1'b0;
      ip_udp            <= 1'b0;
      udp_port_ok       <= 1'b0;
      udp_length_ok     <= 1'b0;
      udp_checksum_zero <= 1'b0;
      request_ok        <= 1'b0;
      arp_fixed_ok      <= 1'b0;
      arp_request       <= 1'b0;
      request_op        <= '0;
      dst_mac           <= '0;
      peer_mac          <= '0;
      peer_ip           <= '0;
      target_ip         <= '0;
      peer_port         <= '0;
      request_seq       <= '0;
      request_addr      <= '0;
      request_data      <= '0;
      last_byte         <= '0;
      ip_sum            <= '0;
      udp_sum           <= '0;
    end else if (state == HUNT) begin
      is_ip             <= 1'b0;
      is_arp            <= 1'b0;
      ip_length_ok      <= 1'b1;
      ip_fragment_ok    <= 1'b1;
      udp_port_ok       <= 1'b1;
      udp_length_ok     <= 1'b1;
      udp_checksum_zero <= 1'b1;
      request_ok        <= 1'b1;
      arp_fixed_ok      <= 1'b1;
      ip_sum            <= '0;
      // pseudo-header protocol and the one UDP length we accept
      udp_sum           <= 17'h0_0025;
    end else if (take) begin
      last_byte <= in_byte;

      if (at_dst_mac)
        dst_mac <= {dst_mac[39:0], in_byte};
      if (at_peer_mac)
        peer_mac <= {peer_mac[39:0], in_byte};
      if (at_peer_ip)
        peer_ip <= {peer_ip[23:0], in_byte};
      if (at_target_ip)
        target_ip <= {target_ip[23:0], in_byte};
      if (at_peer_port)
        peer_port <= {peer_port[7:0], in_byte};
      if (at_seq)
        request_seq <= {request_seq[7:0], in_byte};
      if (at_addr)
        request_addr <= {request_addr[7:0], in_byte};
      if (at_data)
        request_data <= {request_data[23:0], in_byte};

      case (position)
        6'd12: type_high <= is_08;
        6'd13: begin
          is_ip  <= type_high && is_00;
          is_arp <= type_high && is_06;
        end
        6'd14: begin
          ip_version_ok <= is_45;
          arp_fixed_ok  <= arp_fixed_ok && is_00;
        end
        6'd15: arp_fixed_ok <= arp_fixed_ok && is_01;
        6'd16: begin
          ip_length_ok <= ip_length_ok && is_00;
          arp_fixed_ok <= arp_fixed_ok && is_08;
        end
        6'd17: begin
          ip_length_ok <= ip_length_ok && is_28;
          arp_fixed_ok <= arp_fixed_ok && is_00;
        end
        6'd18: arp_fixed_ok <= arp_fixed_ok && is_06;
        6'd19: arp_fixed_ok <= arp_fixed_ok && is_04;
        6'd20: begin
          // DF may be either value, MF and the offset must be zero
          ip_fragment_ok <= ip_fragment_ok && (is_00 || is_40);
          arp_fixed_ok   <= arp_fixed_ok && is_00;
        end
        6'd21: begin
          ip_fragment_ok <= ip_fragment_ok && is_00;
          arp_request    <= is_01;
        end
        6'd23: ip_udp <= is_11;
        6'd36: udp_port_ok <= udp_port_ok && is_49;
        6'd37: udp_port_ok <= udp_port_ok && is_55;
        6'd38: udp_length_ok <= udp_length_ok && is_00;
        6'd39: udp_length_ok <= udp_length_ok && is_14;
        6'd40: udp_checksum_zero <= udp_checksum_zero && is_00;
        6'd41: udp_checksum_zero <= udp_checksum_zero && is_00;
        6'd42: request_ok <= request_ok && is_49;
        6'd43: request_ok <= request_ok && is_52;
        6'd46: begin
          request_ok <= request_ok && (is_01 || is_02);
          request_op <= in_byte[1:0];
        end
        6'd47: request_ok <= request_ok && is_00;
        default: ;
      endcase

      // The end-around carry is added one word late, which keeps each sum
      // to a single carry chain. The final carry is folded into the compare.
      if (at_ip_sum)
        ip_sum <= {1'b0, ip_sum[15:0]} + {1'b0, word} + {16'h0000, ip_sum[16]};
      if (at_udp_sum)
        udp_sum <= {1'b0, udp_sum[15:0]} + {1'b0, word} + {16'h0000, udp_sum[16]};
    end

  // address and checksum compares
  // Addresses and checksums are complete by byte 54, long before the earliest frame end
  // that can pass, so they are compared in parts a clock ahead of the frame end stage.
  // A new device address thus counts a clock after it has crossed, which only adds a
  // clock to the crossing's delay.
  logic [2:0] mac_match;
  logic [2:0] mac_broadcast;
  logic [1:0] ip_match;
  logic       ip_checksum_ok;
  logic       udp_checksum_ok;

  function automatic logic ones_sum_is_zero(input logic [16:0] sum);
    return (!sum[16] && sum[15:0] == 16'hFFFF) || (sum[16] && sum[15:0] == 16'hFFFE);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mac_match       <= '0;
      mac_broadcast   <= '0;
      ip_match        <= '0;
      ip_checksum_ok  <= 1'b0;
      udp_checksum_ok <= 1'b0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        mac_match[i]     <= dst_mac[16*i +: 16] == config_mac[16*i +: 16];
        mac_broadcast[i] <= &dst_mac[16*i +: 16];
      end
      for (int i = 0; i < 2; i++)
        ip_match[i] <= target_ip[16*i +: 16] == config_ip[16*i +: 16];
      ip_checksum_ok  <= ones_sum_is_zero(ip_sum);
      udp_checksum_ok <= udp_checksum_zero || ones_sum_is_zero(udp_sum);
    end

  // frame end, first stage
  // The header verdict is taken here, so that the frame end needs only the frame check
  // and the queue room. A frame wants a record when it is a register request to our port
  // or an ARP request for us, and is bad when its headers fail for one of the two.
  logic end_valid;
  logic end_frame_ok;
  logic end_wants;
  logic end_bad;
  logic mac_ok;
  logic ip_ours;
  logic for_register_port;
  logic register_ok;
  logic for_arp;

  assign mac_ok            = config_valid && (&mac_match || &mac_broadcast);
  assign ip_ours           = config_valid && &ip_match;
  assign for_register_port = mac_ok && is_ip && ip_udp && ip_ours;
  assign register_ok       = ip_version_ok && ip_fragment_ok && ip_checksum_ok &&
                             (!udp_port_ok || (ip_length_ok && udp_length_ok &&
                                               udp_checksum_ok && request_ok));
  assign for_arp           = mac_ok && is_arp && arp_request && ip_ours;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      end_valid    <= 1'b0;
      end_frame_ok <= 1'b0;
      end_wants    <= 1'b0;
      end_bad      <= 1'b0;
    end else begin
      end_valid    <= frame_end;
      end_frame_ok <= !error_seen && crc == CRC_RESIDUE &&
                      index >= 11'(MIN_FRAME) && index <= 11'(MAX_FRAME);
      end_wants    <= for_register_port ? register_ok && udp_port_ok : for_arp && arp_fixed_ok;
      end_bad      <= for_register_port ? !register_ok : for_arp && !arp_fixed_ok;
    end

  // frame end, classify
  logic frame_error;
  logic accept;
  logic queue_room;
  logic pushing;

  // A record is pushed only while the top eighth of the queue is free (16
  // words), a test on the top bits of the level that adds no comparator to
  // the queue's own subtraction. A stale level is harmless, because only
  // this side adds words.
  logic queue_room_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      queue_room_seen <= 1'b0;
    else
      queue_room_seen <= queue_ready && queue_level[QUEUE_DEPTH_LOG2 -: 4] < 4'd7;

  assign queue_room = queue_room_seen && !pushing;

  assign accept      = end_frame_ok && end_wants && queue_room;
  assign frame_error = !end_frame_ok || end_bad || (end_wants && !queue_room);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frames <= '0;
      errors <= '0;
    end else if (end_valid) begin
      if (frame_error)
        errors <= errors + 32'd1;
      else
        frames <= frames + 32'd1;
    end

  // record push
  logic [RECORD_WORDS*36-1:0] record;
  logic [2:0]                 push_count;
  logic [3:0]                 record_kind;

  assign record_kind = is_arp ? 4'd3 : {2'b00, request_op};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pushing    <= 1'b0;
      push_count <= '0;
      record     <= '0;
    end else if (end_valid && accept) begin
      pushing    <= 1'b1;
      push_count <= '0;
      record     <= {record_kind, peer_mac[47:16],
                     4'h0, peer_mac[15:0], peer_port,
                     4'h0, peer_ip,
                     4'h0, request_seq, request_addr,
                     4'h0, request_data};
    end else if (pushing) begin
      // A port that closes mid-record was flushed from the far side, so the
      // rest of the record is dropped with it.
      if (!queue_ready) begin
        pushing <= 1'b0;
      end else begin
        record     <= {record[(RECORD_WORDS-1)*36-1:0], 36'h0};
        push_count <= push_count + 3'd1;
        if (push_count == 3'(RECORD_WORDS - 1))
          pushing <= 1'b0;
      end
    end

  assign queue_valid = pushing;
  assign queue_data  = record[RECORD_WORDS*36-1 -: 36];

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && take &&
        ({at_dst_mac, at_peer_mac, at_peer_ip, at_target_ip, at_peer_port,
          at_seq, at_addr, at_data, at_ip_sum, at_udp_sum} !=
         {position <= 6'd5,
          (position >= 6'd6 && position <= 6'd11) || (is_arp && position >= 6'd22 && position <= 6'd27),
          (is_ip && position >= 6'd26 && position <= 6'd29) || (is_arp && position >= 6'd28 && position <= 6'd31),
          (is_ip && position >= 6'd30 && position <= 6'd33) || (is_arp && position >= 6'd38 && position <= 6'd41),
          position == 6'd34 || position == 6'd35,
          position == 6'd44 || position == 6'd45,
          position == 6'd48 || position == 6'd49,
          position >= 6'd50 && position <= 6'd53,
          position[0] && position >= 6'd15 && position <= 6'd33,
          position[0] && position >= 6'd27 && position <= 6'd53}))
      $error("eth_rx: capture windows out of step at offset %0d", position);

  // the frame verdict from whole-word compares in the frame end stage
  logic direct_mac_ok, direct_ip_ours, direct_ip_sum_ok, direct_udp_sum_ok;
  logic direct_register, direct_register_ok, direct_arp, direct_accept, direct_error;

  always_ff @(posedge clk) begin
    direct_mac_ok     <= config_valid && (dst_mac == config_mac || dst_mac == '1);
    direct_ip_ours    <= config_valid && target_ip == config_ip;
    direct_ip_sum_ok  <= ones_sum_is_zero(ip_sum);
    direct_udp_sum_ok <= udp_checksum_zero || ones_sum_is_zero(udp_sum);
  end

  always_comb begin
    direct_register    = direct_mac_ok && is_ip && ip_udp && direct_ip_ours;
    direct_register_ok = ip_version_ok && ip_fragment_ok && direct_ip_sum_ok &&
                         (!udp_port_ok || (ip_length_ok && udp_length_ok &&
                                           direct_udp_sum_ok && request_ok));
    direct_arp         = direct_mac_ok && is_arp && arp_request && direct_ip_ours;
    direct_accept      = 1'b0;
    direct_error       = 1'b0;
    if (!end_frame_ok)
      direct_error = 1'b1;
    else if (direct_register) begin
      if (!direct_register_ok)
        direct_error = 1'b1;
      else if (udp_port_ok) begin
        direct_accept = queue_room;
        direct_error  = !queue_room;
      end
    end else if (direct_arp) begin
      direct_accept = arp_fixed_ok && queue_room;
      direct_error  = !direct_accept;
    end
  end

  always_ff @(posedge clk)
    if (rst_n && end_valid && (accept != direct_accept || frame_error != direct_error))
      $error("eth_rx: frame verdict accept %b error %b, whole-word compares give %b %b",
             accept, frame_error, direct_accept, direct_error);
`endif

endmodule
