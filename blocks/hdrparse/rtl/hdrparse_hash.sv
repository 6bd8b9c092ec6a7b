// Hash unit.
// The key arrives whole from the parser and is shifted out one 64-bit word a
// cycle into the Toeplitz and CRC-32C steps, so the hash and tag are ready
// five cycles later. Meanwhile the first steps finish the header checks that
// need the frame length: the sums in step 0, the checks and descriptor fields
// in step 1 and the checksum verdict in step 2.

module hdrparse_hash (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [351:0] secret,

  input  logic         load,
  input  logic [319:0] key,
  input  logic [14:0]  length,
  input  logic [1:0]   tags,
  input  logic         extra_tag,
  input  logic         ipv4,
  input  logic         ipv6,
  input  logic [7:0]   version,
  input  logic [4:0]   l4_word,
  input  logic [15:0]  ip_length,
  input  logic         fragment,
  input  logic [7:0]   protocol,
  input  logic [15:0]  tcp,
  input  logic [20:0]  checksum_sum,
  input  logic [20:0]  checksum_carry,

  output logic         full,
  output logic         done,
  input  logic         take,
  output logic [31:0]  hash,
  output logic [31:0]  tag,
  output logic         malformed,
  output logic [63:0]  fields
);

  localparam logic [31:0] CRC_POLY = 32'h82F63B78;

  // CRC-32C of 64 data bits fed LSB first, as a matrix over {crc, data}
  function automatic logic [32*96-1:0] crc_matrix();
    logic [32*96-1:0] matrix = '0;
    for (int u = 0; u < 96; u++) begin
      logic [31:0] state = (u >= 64) ? 32'd1 << (u - 64) : 32'd0;
      for (int b = 0; b < 64; b++) begin
        logic feedback = state[0] ^ (u == b);
        state = state >> 1;
        if (feedback)
          state = state ^ CRC_POLY;
      end
      for (int n = 0; n < 32; n++)
        matrix[96 * n + u] = state[n];
    end
    return matrix;
  endfunction

  localparam logic [32*96-1:0] CRC_MATRIX = crc_matrix();

  // secret bits used by key word k
  function automatic logic [95:0] window_of(logic [351:0] bits, logic [2:0] k);
    logic [95:0] window = '0;
    for (int i = 0; i < 5; i++)
      if (k == 3'(i))
        window = bits[351 - 64 * i -: 96];
    return window;
  endfunction

  // held frame

  logic [319:0] key_q;
  logic [95:0]  window;
  logic [2:0]   step;
  logic [14:0]  length_q;
  logic [1:0]   tags_q;
  logic         extra_tag_q;
  logic         ipv4_q;
  logic         ipv6_q;
  logic [7:0]   version_q;
  logic [4:0]   l4_word_q;
  logic [15:0]  ip_length_q;
  logic         fragment_q;
  logic [7:0]   protocol_q;
  logic [15:0]  tcp_q;
  logic [20:0]  checksum_q;
  logic [20:0]  checksum_carry_q;
  logic [16:0]  ip_end;
  logic [7:0]   tcp_end;

  assign done = full && step == 3'd5;

  // Toeplitz and CRC steps

  logic [31:0] hash_d;
  logic [31:0] tag_d;

  always_comb
    for (int n = 0; n < 32; n++)
      hash_d[n] = hash[n] ^ (^(key_q[319:256] & window[n + 1 +: 64]));

  always_comb
    for (int n = 0; n < 32; n++)
      tag_d[n] = ^(CRC_MATRIX[96 * n +: 96] & {tag, key_q[319:256]});

  // header checks that need the length

  logic [6:0]  l3;
  logic [6:0]  l4;
  logic        tcp_frame;
  logic        udp_frame;
  logic        layer4;
  logic [7:0]  layer4_end;
  logic        oversize;
  logic [1:0]  complete_tags;
  logic        bad;
  logic [16:0] folded;
  logic        checksum_ok;
  logic [63:0] fields_d;

  assign l3          = 7'd14 + {3'd0, tags_q, 2'b00};
  assign l4          = {l4_word_q, 2'b10};
  assign tcp_frame   = protocol_q == 8'd6;
  assign udp_frame   = protocol_q == 8'd17;
  assign layer4      = (ipv4_q && !fragment_q || ipv6_q) && (tcp_frame || udp_frame);
  assign layer4_end  = tcp_frame ? tcp_end : {1'b0, l4} + 8'd8;
  assign oversize    = length_q > 15'd16383;
  assign folded      = {1'b0, checksum_q[15:0]} + {12'd0, checksum_q[20:16]};
  assign checksum_ok = folded == 17'h0FFFF || folded == 17'h1FFFE;

  always_comb begin
    complete_tags = '0;
    for (int k = 0; k < 3; k++)
      if (tags_q > 2'(k) && length_q >= 15'(18 + 4 * k))
        complete_tags = complete_tags + 2'd1;

    bad = length_q < 15'd14 || complete_tags != tags_q || extra_tag_q || oversize;
    if (ipv4_q)
      bad |= version_q[7:4] != 4'd4 || version_q[3:0] < 4'd5 || length_q < 15'(l4)
             || ip_end < 17'(l4) || ip_end > 17'(length_q);
    if (ipv6_q)
      bad |= version_q[7:4] != 4'd6 || length_q < 15'(l4) || ip_end > 17'(length_q);
    if (layer4)
      bad |= tcp_frame && tcp_q[15:12] < 4'd5 || 17'(layer4_end) > ip_end;

    fields_d = '0;
    fields_d[48:47] = complete_tags;
    fields_d[45]    = bad;
    fields_d[13:0]  = oversize ? 14'h3FFF : length_q[13:0];
    if (!bad) begin
      fields_d[52:51] = {ipv6_q, ipv4_q};
      fields_d[50:49] = !layer4 ? ((ipv6_q || ipv4_q && !fragment_q) ? 2'd3 : 2'd0)
                                : (tcp_frame ? 2'd1 : 2'd2);
      fields_d[44]    = ipv4_q && fragment_q;
      fields_d[43:37] = l3;
      fields_d[36:30] = (ipv4_q || ipv6_q) ? l4 : l3;
      fields_d[29:22] = layer4 ? layer4_end : ((ipv4_q || ipv6_q) ? {1'b0, l4} : {1'b0, l3});
      fields_d[21:14] = (layer4 && tcp_frame) ? tcp_q[7:0] : 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      full             <= 1'b0;
      step             <= '0;
      key_q            <= '0;
      window           <= '0;
      hash             <= '0;
      tag              <= '0;
      length_q         <= '0;
      tags_q           <= '0;
      extra_tag_q      <= 1'b0;
      ipv4_q           <= 1'b0;
      ipv6_q           <= 1'b0;
      version_q        <= '0;
      l4_word_q        <= '0;
      ip_length_q      <= '0;
      fragment_q       <= 1'b0;
      protocol_q       <= '0;
      tcp_q            <= '0;
      checksum_q       <= '0;
      checksum_carry_q <= '0;
      ip_end           <= '0;
      tcp_end          <= '0;
      malformed        <= 1'b0;
      fields           <= '0;
    end else if (load) begin
      full             <= 1'b1;
      step             <= '0;
      key_q            <= key;
      window           <= window_of(secret, 3'd0);
      hash             <= '0;
      tag              <= '1;
      length_q         <= length;
      tags_q           <= tags;
      extra_tag_q      <= extra_tag;
      ipv4_q           <= ipv4;
      ipv6_q           <= ipv6;
      version_q        <= version;
      l4_word_q        <= l4_word;
      ip_length_q      <= ip_length;
      fragment_q       <= fragment;
      protocol_q       <= protocol;
      tcp_q            <= tcp;
      checksum_q       <= checksum_sum;
      checksum_carry_q <= checksum_carry;
    end else if (full && !done) begin
      step   <= step + 3'd1;
      key_q  <= {key_q[255:0], 64'd0};
      window <= window_of(secret, step + 3'd1);
      hash   <= hash_d;
      tag    <= tag_d;
      case (step)
        3'd0: begin
          ip_end     <= 17'(l3) + (ipv6_q ? 17'd40 : 17'd0) + {1'b0, ip_length_q};
          tcp_end    <= {1'b0, l4} + {2'b00, tcp_q[15:12], 2'b00};
          checksum_q <= checksum_q + checksum_carry_q;
        end
        3'd1: begin
          malformed <= fields_d[45];
          fields    <= fields_d;
        end
        3'd2:
          fields[46] <= fields[52:51] == 2'd1 && !checksum_ok;
        default: ;
      endcase
    end else if (take) begin
      full <= 1'b0;
    end

endmodule
