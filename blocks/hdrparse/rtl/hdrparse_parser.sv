// Frame intake and header parser.
// Each word is looked at twice. In the cycle it is taken we find the VLAN
// tags and the EtherType, and in the next cycle, with the layer 3 and layer 4
// offsets already in registers, we take the header fields and checksum lanes
// that end in it. The second look of a frame's last word leaves the whole
// frame in registers, and the hash unit loads them in the following cycle,
// while the next frame's first word has its second look.

module hdrparse_parser #(
  parameter int MAX_TAGS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         in_last,
  input  logic [2:0]   in_empty,

  // hand-over to the hash unit, valid for the one cycle of out_valid
  input  logic         out_free,
  output logic         out_valid,
  output logic [319:0] out_key,
  output logic [14:0]  out_length,
  output logic [1:0]   out_tags,
  output logic         out_extra_tag,
  output logic         out_ipv4,
  output logic         out_ipv6,
  output logic [7:0]   out_version,
  output logic [4:0]   out_l4_word,
  output logic [15:0]  out_ip_length,
  output logic         out_fragment,
  output logic [7:0]   out_protocol,
  output logic [15:0]  out_tcp,
  output logic [20:0]  out_checksum_sum,
  output logic [20:0]  out_checksum_carry
);

  localparam logic [15:0] ETH_IPV4 = 16'h0800;
  localparam logic [15:0] ETH_IPV6 = 16'h86DD;

  function automatic logic is_vlan(logic [15:0] ethertype);
    return ethertype == 16'h8100 || ethertype == 16'h88A8;
  endfunction

  // the bytes of the window up to frame byte `last`, right-aligned; the
  // window holds the previous word in bytes 0 to 7 and this word in 8 to 15
  function automatic logic [63:0] bytes_to(logic [127:0] window, logic [2:0] last);
    return 64'(window >> (8 * (7 - last)));
  endfunction

  // carry-save adder: a + b + c = sum + carry
  function automatic logic [41:0] add3(logic [20:0] a, logic [20:0] b, logic [20:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // skid register

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [2:0]  skid_empty;

  logic        head_valid;
  logic [63:0] head;
  logic        head_last;
  logic [2:0]  head_empty;
  logic        take;

  assign head_valid = skid_valid || (in_valid && in_ready);
  assign head       = skid_valid ? skid_data  : in_data;
  assign head_last  = skid_valid ? skid_last  : in_last;
  assign head_empty = skid_valid ? skid_empty : in_empty;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_last  <= 1'b0;
      skid_empty <= '0;
      in_ready   <= 1'b0;
    end else begin
      if (!skid_valid && in_valid && in_ready && !take) begin
        skid_valid <= 1'b1;
        skid_data  <= in_data;
        skid_last  <= in_last;
        skid_empty <= in_empty;
      end else if (skid_valid && take) begin
        skid_valid <= 1'b0;
      end
      in_ready <= enable && !(skid_valid ? !take : (in_valid && in_ready && !take));
    end

  // first look: tags and EtherType

  logic [11:0] head_index;
  logic        head_near;
  logic [1:0]  tags;
  logic        ethertype_found;
  logic        extra_tag;
  logic [15:0] ethertype;
  logic        ipv4;
  logic        ipv6;
  logic [11:0] vlan_id;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_index      <= '0;
      head_near       <= 1'b1;
      tags            <= '0;
      ethertype_found <= 1'b0;
      extra_tag       <= 1'b0;
      ethertype       <= '0;
      ipv4            <= 1'b0;
      ipv6            <= 1'b0;
      vlan_id         <= '0;
    end else if (take) begin
      automatic logic        start      = head_near && head_index[3:0] == 4'd0;
      automatic logic [1:0]  next_tags  = start ? 2'd0  : tags;
      automatic logic        next_found = start ? 1'b0  : ethertype_found;
      automatic logic        next_extra = start ? 1'b0  : extra_tag;
      automatic logic [15:0] next_type  = start ? 16'd0 : ethertype;
      automatic logic        next_ipv4  = start ? 1'b0  : ipv4;
      automatic logic        next_ipv6  = start ? 1'b0  : ipv6;
      automatic logic [11:0] next_vlan  = start ? 12'd0 : vlan_id;

      // EtherType k sits at bytes 12 + 4k and 13 + 4k
      for (int k = 0; k <= MAX_TAGS; k++) begin
        automatic logic [15:0] field = head[63 - 8 * ((12 + 4 * k) % 8) -: 16];
        if (head_near && head_index[3:0] == 4'((12 + 4 * k) / 8) && !next_found && next_tags == 2'(k)) begin
          next_type = field;
          next_ipv4 = field == ETH_IPV4;
          next_ipv6 = field == ETH_IPV6;
          if (!is_vlan(field)) begin
            next_found = 1'b1;
          end else if (k == MAX_TAGS) begin
            next_found = 1'b1;
            next_extra = 1'b1;
          end else begin
            next_tags = next_tags + 2'd1;
            if (k == 0)
              next_vlan = head[11:0];
          end
        end
      end

      tags            <= next_tags;
      ethertype_found <= next_found;
      extra_tag       <= next_extra;
      ethertype       <= next_type;
      ipv4            <= next_ipv4;
      ipv6            <= next_ipv6;
      vlan_id         <= next_vlan;
      head_index      <= head_last ? 12'd0 : head_index + {11'd0, !head_index[11]};
      head_near       <= head_last || head_index < 12'd15;
    end

  // second look: fields and checksum

  logic        cur_valid;
  logic [63:0] cur;
  logic [63:0] prev;
  logic        cur_last;
  logic [2:0]  cur_empty;
  logic [11:0] cur_index;
  logic        cur_near;
  logic        advance;

  assign advance = cur_valid && (!cur_last || out_free && !out_valid);
  assign take    = head_valid && (!cur_valid || advance);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur       <= '0;
      prev      <= '0;
      cur_last  <= 1'b0;
      cur_empty <= '0;
      cur_index <= '0;
      cur_near  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        cur       <= head;
        cur_last  <= head_last;
        cur_empty <= head_empty;
        cur_index <= head_index;
        cur_near  <= head_near;
      end
      if (advance)
        prev <= cur;
      if (take)
        cur_valid <= 1'b1;
      else if (advance)
        cur_valid <= 1'b0;
      out_valid <= advance && cur_last;
    end

  logic [127:0] window;
  logic [6:0]   l3;
  logic [6:0]   l4;
  logic         first;

  assign window = {prev, cur};
  assign l3     = 7'd14 + {3'd0, tags, 2'b00};
  assign first  = cur_near && cur_index[3:0] == 4'd0;

  logic [7:0]   version;
  logic         version_seen;
  logic [4:0]   l4_word;
  logic [15:0]  ip_length;
  logic         fragment;
  logic [7:0]   protocol;
  logic         layer4;
  logic         tcp_frame;
  logic [31:0]  ports;
  logic [15:0]  tcp;
  logic [63:0]  address [4];
  logic [20:0]  checksum_sum;
  logic [20:0]  checksum_carry;

  logic [7:0]   version_d;
  logic         version_seen_d;
  logic [4:0]   l4_word_d;
  logic [15:0]  ip_length_d;
  logic         fragment_d;
  logic [7:0]   protocol_d;
  logic [31:0]  ports_d;
  logic [15:0]  tcp_d;
  logic [63:0]  address_d [4];
  logic [20:0]  checksum_sum_d;
  logic [20:0]  checksum_carry_d;

  assign l4 = {l4_word, 2'b10};

  function automatic logic ends_here(logic near, logic [11:0] index, logic [6:0] last);
    return near && index[3:0] == last[6:3];
  endfunction

  always_comb begin
    automatic logic [6:0]  last;
    automatic logic [63:0] field;
    automatic logic [20:0] lane [4];
    automatic logic [41:0] partial [3];

    version_d      = first ? '0 : version;
    version_seen_d = first ? '0 : version_seen;
    l4_word_d      = first ? '0 : l4_word;
    ip_length_d    = first ? '0 : ip_length;
    fragment_d     = first ? '0 : fragment;
    protocol_d     = first ? '0 : protocol;
    ports_d        = first ? '0 : ports;
    tcp_d          = first ? '0 : tcp;
    for (int i = 0; i < 4; i++)
      address_d[i] = first ? '0 : address[i];

    // version and IHL at l3
    last  = l3;
    field = bytes_to(window, last[2:0]);
    if ((ipv4 || ipv6) && ends_here(cur_near, cur_index, last)) begin
      version_d      = field[7:0];
      version_seen_d = 1'b1;
      l4_word_d      = ipv4 ? 5'((l3 + {1'b0, field[3:0], 2'b00}) >> 2) : 5'((l3 + 7'd40) >> 2);
    end

    // IPv4 total length, flags and fragment offset, protocol
    last  = l3 + 7'd3;
    field = bytes_to(window, last[2:0]);
    if (ipv4 && ends_here(cur_near, cur_index, last))
      ip_length_d = field[15:0];

    last  = l3 + 7'd7;
    field = bytes_to(window, last[2:0]);
    if (ipv4 && ends_here(cur_near, cur_index, last))
      fragment_d = field[13] || field[12:0] != 0;

    last  = l3 + 7'd9;
    field = bytes_to(window, last[2:0]);
    if (ipv4 && ends_here(cur_near, cur_index, last))
      protocol_d = field[7:0];

    // IPv6 payload length and next header
    last  = l3 + 7'd5;
    field = bytes_to(window, last[2:0]);
    if (ipv6 && ends_here(cur_near, cur_index, last))
      ip_length_d = field[15:0];

    last  = l3 + 7'd6;
    field = bytes_to(window, last[2:0]);
    if (ipv6 && ends_here(cur_near, cur_index, last))
      protocol_d = field[7:0];

    // IPv4 addresses go to the low half of key words 1 and 3
    last  = l3 + 7'd15;
    field = bytes_to(window, last[2:0]);
    if (ipv4 && ends_here(cur_near, cur_index, last))
      address_d[1] = {32'd0, field[31:0]};

    last  = l3 + 7'd19;
    field = bytes_to(window, last[2:0]);
    if (ipv4 && ends_here(cur_near, cur_index, last))
      address_d[3] = {32'd0, field[31:0]};

    // IPv6 addresses fill key words 0 to 3
    for (int i = 0; i < 4; i++) begin
      last  = l3 + 7'(15 + 8 * i);
      field = bytes_to(window, last[2:0]);
      if (ipv6 && ends_here(cur_near, cur_index, last))
        address_d[i] = field;
    end

    // ports and TCP offset and flags, once the protocol is known
    last  = l4 + 7'd3;
    field = bytes_to(window, last[2:0]);
    if (layer4 && !fragment && version_seen && ends_here(cur_near, cur_index, last))
      ports_d = field[31:0];

    last  = l4 + 7'd13;
    field = bytes_to(window, last[2:0]);
    if (tcp_frame && !fragment && version_seen && ends_here(cur_near, cur_index, last))
      tcp_d = field[15:0];

    // IPv4 header checksum, kept as a sum and a carry word so that no carry
    // ripples here; the hash unit adds the two
    for (int j = 0; j < 4; j++) begin
      automatic logic [6:0] offset = {cur_index[3:0], 3'(2 * j)};
      lane[j] = (ipv4 && cur_near && offset >= l3 && (!version_seen || offset < l4))
                ? 21'(cur[63 - 16 * j -: 16]) : 21'd0;
    end
    partial[0] = add3(lane[0], lane[1], lane[2]);
    partial[1] = add3(lane[3], first ? 21'd0 : checksum_sum, first ? 21'd0 : checksum_carry);
    partial[2] = add3(partial[0][41:21], partial[0][20:0], partial[1][41:21]);
    {checksum_sum_d, checksum_carry_d} = add3(partial[2][41:21], partial[2][20:0], partial[1][20:0]);
  end

  // the frame as the second look leaves it, for the hand-over

  logic [1:0]  frame_tags;
  logic        frame_extra_tag;
  logic        frame_ipv4;
  logic        frame_ipv6;
  logic [15:0] frame_ethertype;
  logic [11:0] frame_vlan_id;
  logic [14:0] frame_length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      version         <= '0;
      version_seen    <= 1'b0;
      l4_word         <= '0;
      ip_length       <= '0;
      fragment        <= 1'b0;
      protocol        <= '0;
      layer4          <= 1'b0;
      tcp_frame       <= 1'b0;
      ports           <= '0;
      tcp             <= '0;
      address         <= '{default: '0};
      checksum_sum    <= '0;
      checksum_carry  <= '0;
      frame_tags      <= '0;
      frame_extra_tag <= 1'b0;
      frame_ipv4      <= 1'b0;
      frame_ipv6      <= 1'b0;
      frame_ethertype <= '0;
      frame_vlan_id   <= '0;
      frame_length    <= '0;
    end else if (advance) begin
      version         <= version_d;
      version_seen    <= version_seen_d;
      l4_word         <= l4_word_d;
      ip_length       <= ip_length_d;
      fragment        <= fragment_d;
      protocol        <= protocol_d;
      layer4          <= protocol_d == 8'd6 || protocol_d == 8'd17;
      tcp_frame       <= protocol_d == 8'd6;
      ports           <= ports_d;
      tcp             <= tcp_d;
      address         <= address_d;
      checksum_sum    <= checksum_sum_d;
      checksum_carry  <= checksum_carry_d;
      frame_tags      <= tags;
      frame_extra_tag <= extra_tag;
      frame_ipv4      <= ipv4;
      frame_ipv6      <= ipv6;
      frame_ethertype <= ethertype;
      frame_vlan_id   <= vlan_id;
      frame_length    <= {cur_index, 3'b000} + 15'd8 - 15'(cur_empty);
    end

  assign out_key = {
    frame_ipv6 ? address[0] : frame_ipv4 ? 64'd0 : {frame_ethertype, 48'd0},
    address[1],
    address[2],
    address[3],
    ports, protocol, frame_vlan_id, frame_ipv6, frame_ipv4, 10'd0
  };

  assign out_length         = frame_length;
  assign out_tags           = frame_tags;
  assign out_extra_tag      = frame_extra_tag;
  assign out_ipv4           = frame_ipv4;
  assign out_ipv6           = frame_ipv6;
  assign out_version        = version;
  assign out_l4_word        = l4_word;
  assign out_ip_length      = ip_length;
  assign out_fragment       = fragment;
  assign out_protocol       = protocol;
  assign out_tcp            = tcp;
  assign out_checksum_sum   = checksum_sum;
  assign out_checksum_carry = checksum_carry;

endmodule
