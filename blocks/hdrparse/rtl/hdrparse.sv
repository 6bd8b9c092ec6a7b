// Packet header parser with flow learning and flow counters.
// Frames pass through four stages that each hold one packet: the parser,
// the hash unit, the flow-table lookup and the counter update, and then wait
// in the descriptor register. The lookup reads one way of the bucket a cycle
// and may write a learned flow, and the counter stage reads, adds and writes
// back the flow's row. Table accesses from the register port take a macro
// whenever no lookup or counter update is using it.

module hdrparse #(
  parameter int BUCKETS       = 128,
  parameter int WAYS          = 2,
  parameter int MAX_TAGS      = 2,
  parameter int COUNTER_WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic [2:0]  in_empty,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [95:0] out_data,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata
);

  localparam int ROWS        = 256;
  localparam int BUCKET_BITS = $clog2(BUCKETS);
  localparam int WAY_BITS    = (WAYS > 1) ? $clog2(WAYS) : 1;
  localparam int HASH_BITS   = 32 - BUCKET_BITS;
  localparam int STATS       = 10;
  localparam int STEP_BITS   = WAY_BITS + 2;
  localparam logic [STEP_BITS-1:0] LAST_READ = STEP_BITS'(WAYS);
  localparam logic [STEP_BITS-1:0] DECIDE    = STEP_BITS'(WAYS + 1);

  localparam logic [5:0] ADDR_INFO       = 6'h00;
  localparam logic [5:0] ADDR_CONTROL    = 6'h01;
  localparam logic [5:0] ADDR_SCRATCH    = 6'h02;
  localparam logic [5:0] ADDR_TABLE_CMD  = 6'h03;
  localparam logic [5:0] ADDR_TABLE_HI   = 6'h04;
  localparam logic [5:0] ADDR_TABLE_LO   = 6'h05;
  localparam logic [5:0] ADDR_RSS_KEY    = 6'h10;
  localparam logic [5:0] ADDR_STATS      = 6'h20;
  localparam logic [31:0] RSS_RESET      = 32'h6D5A6D5A;

  // reset synchronizer

  logic [1:0] reset_sync;
  logic       reset_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_sync <= 2'b00;
    else        reset_sync <= {reset_sync[0], 1'b1};

  assign reset_n = reset_sync[1];

  // flow-table sweep after every reset

  logic       sweeping;
  logic [7:0] sweep_row;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'(ROWS - 1))
        sweeping <= 1'b0;
    end

  // registers

  logic                     learn;
  logic [31:0]              scratch;
  logic [9:0]               table_cmd;
  logic [63:0]              table_row;
  logic [31:0]              rss_key [11];
  logic [351:0]             secret;
  logic [COUNTER_WIDTH-1:0] stats [STATS];

  always_comb
    for (int k = 0; k < 11; k++)
      secret[351 - 32 * k -: 32] = rss_key[k];

  // parser and hash unit

  logic         hash_full;
  logic         hash_done;
  logic         hash_take;
  logic         parse_valid;
  logic [319:0] parse_key;
  logic [14:0]  parse_length;
  logic [1:0]   parse_tags;
  logic         parse_extra_tag;
  logic         parse_ipv4;
  logic         parse_ipv6;
  logic [7:0]   parse_version;
  logic [4:0]   parse_l4_word;
  logic [15:0]  parse_ip_length;
  logic         parse_fragment;
  logic [7:0]   parse_protocol;
  logic [15:0]  parse_tcp;
  logic [20:0]  parse_checksum_sum;
  logic [20:0]  parse_checksum_carry;

  hdrparse_parser #(
    .MAX_TAGS (MAX_TAGS)
  ) u_parser (
    .clk                (clk),
    .rst_n              (reset_n),
    .enable             (!sweeping),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .in_last            (in_last),
    .in_empty           (in_empty),
    .out_free           (!hash_full),
    .out_valid          (parse_valid),
    .out_key            (parse_key),
    .out_length         (parse_length),
    .out_tags           (parse_tags),
    .out_extra_tag      (parse_extra_tag),
    .out_ipv4           (parse_ipv4),
    .out_ipv6           (parse_ipv6),
    .out_version        (parse_version),
    .out_l4_word        (parse_l4_word),
    .out_ip_length      (parse_ip_length),
    .out_fragment       (parse_fragment),
    .out_protocol       (parse_protocol),
    .out_tcp            (parse_tcp),
    .out_checksum_sum   (parse_checksum_sum),
    .out_checksum_carry (parse_checksum_carry)
  );

  logic [31:0] hash;
  logic [31:0] tag;
  logic        hash_malformed;
  logic [63:0] hash_fields;

  hdrparse_hash u_hash (
    .clk            (clk),
    .rst_n          (reset_n),
    .secret         (secret),
    .load           (parse_valid),
    .key            (parse_key),
    .length         (parse_length),
    .tags           (parse_tags),
    .extra_tag      (parse_extra_tag),
    .ipv4           (parse_ipv4),
    .ipv6           (parse_ipv6),
    .version        (parse_version),
    .l4_word        (parse_l4_word),
    .ip_length      (parse_ip_length),
    .fragment       (parse_fragment),
    .protocol       (parse_protocol),
    .tcp            (parse_tcp),
    .checksum_sum   (parse_checksum_sum),
    .checksum_carry (parse_checksum_carry),
    .full           (hash_full),
    .done           (hash_done),
    .take           (hash_take),
    .hash           (hash),
    .tag            (tag),
    .malformed      (hash_malformed),
    .fields         (hash_fields)
  );

  // macros

  logic        flow_enable, flow_write;
  logic [7:0]  flow_addr;
  logic [63:0] flow_din, flow_dout;
  logic        count_enable, count_write;
  logic [7:0]  count_addr;
  logic [63:0] count_din, count_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_flow_ram (
    .A_CLK       (clk),
    .A_MEN       (flow_enable),
    .A_WEN       (flow_write),
    .A_REN       (flow_enable && !flow_write),
    .A_ADDR      (flow_addr),
    .A_DIN       (flow_din),
    .A_DLY       (1'b1),
    .A_DOUT      (flow_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_count_ram (
    .A_CLK       (clk),
    .A_MEN       (count_enable),
    .A_WEN       (count_write),
    .A_REN       (count_enable && !count_write),
    .A_ADDR      (count_addr),
    .A_DIN       (count_din),
    .A_DLY       (1'b1),
    .A_DOUT      (count_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // register request and table access

  logic        request;
  logic        request_write;
  logic [5:0]  request_addr;
  logic [31:0] request_data;
  logic        request_table;
  logic [14:0] request_writes;
  logic [1:0]  table_phase;
  logic        table_access;
  logic        table_count;
  logic        flow_wait;
  logic        count_wait;
  logic        flow_grant;
  logic        count_grant;

  assign table_access = request && request_table;
  assign table_count  = request_data[8];
  assign flow_wait    = table_access && table_phase == 2'd0 && !table_count;
  assign count_wait   = table_access && table_phase == 2'd0 && table_count;

  // lookup stage

  logic                 lookup_full;
  logic                 lookup_done;
  logic [STEP_BITS-1:0] lookup_step;
  logic [31:0]          lookup_hash;
  logic [31:0]          lookup_tag;
  logic [95:0]          lookup_desc;
  logic                 lookup_hit;
  logic                 lookup_learned;
  logic                 lookup_table_full;
  logic [WAY_BITS-1:0]  lookup_hit_way;
  logic [WAY_BITS-1:0]  lookup_vacant_way;
  logic [7:0]           lookup_flow;
  logic [WAYS-1:0]      lookup_match;
  logic [WAYS-1:0]      lookup_valid;
  logic                 lookup_start;
  logic                 lookup_take;

  logic [BUCKET_BITS-1:0] bucket;
  logic                   row_match;
  logic [WAYS-1:0]        match_all;
  logic [WAYS-1:0]        valid_all;
  logic                   hit;
  logic                   vacant;
  logic [WAY_BITS-1:0]    hit_way;
  logic [WAY_BITS-1:0]    vacant_way;

  assign hash_take    = hash_done && !lookup_full;
  assign bucket       = lookup_hash[BUCKET_BITS-1:0];
  assign lookup_start = lookup_full && !lookup_done && lookup_step == 0 && !flow_wait;
  assign flow_grant   = flow_wait && lookup_step == 0;

  assign row_match = flow_dout[63] && flow_dout[32 +: HASH_BITS] == lookup_hash[31:BUCKET_BITS]
                     && flow_dout[31:0] == lookup_tag;

  // the last way's comparison arrives late, so it only sets hit; the way
  // number of a hit in the last way needs no comparison
  always_comb begin
    match_all = lookup_match;
    valid_all = lookup_valid;
    match_all[WAYS-1] = row_match;
    valid_all[WAYS-1] = flow_dout[63];
    hit        = |match_all;
    vacant     = 1'b0;
    hit_way    = WAY_BITS'(WAYS - 1);
    vacant_way = '0;
    for (int w = WAYS - 2; w >= 0; w--)
      if (lookup_match[w])
        hit_way = WAY_BITS'(w);
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (!valid_all[w]) begin
        vacant     = 1'b1;
        vacant_way = WAY_BITS'(w);
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      lookup_full       <= 1'b0;
      lookup_done       <= 1'b0;
      lookup_step       <= '0;
      lookup_hash       <= '0;
      lookup_tag        <= '0;
      lookup_desc       <= '0;
      lookup_hit        <= 1'b0;
      lookup_learned    <= 1'b0;
      lookup_table_full <= 1'b0;
      lookup_hit_way    <= '0;
      lookup_vacant_way <= '0;
      lookup_match      <= '0;
      lookup_valid      <= '0;
    end else if (hash_take) begin
      lookup_full       <= 1'b1;
      lookup_done       <= hash_malformed;
      lookup_step       <= '0;
      lookup_hash       <= hash;
      lookup_tag        <= tag;
      lookup_desc       <= {hash_malformed ? 32'd0 : hash, hash_fields};
      lookup_hit        <= 1'b0;
      lookup_learned    <= 1'b0;
      lookup_table_full <= 1'b0;
    end else begin
      if (lookup_take)
        lookup_full <= 1'b0;
      if (lookup_start)
        lookup_step <= 1;
      else if (lookup_step != 0) begin
        lookup_step <= (lookup_step == DECIDE) ? '0 : lookup_step + 1'b1;
        if (lookup_step >= 2 && lookup_step <= LAST_READ) begin
          lookup_match[lookup_step - 2] <= row_match;
          lookup_valid[lookup_step - 2] <= flow_dout[63];
        end
        if (lookup_step == DECIDE) begin
          lookup_done       <= 1'b1;
          lookup_hit        <= hit;
          lookup_learned    <= !hit && learn && vacant;
          lookup_table_full <= !hit && learn && !vacant;
          lookup_hit_way    <= hit_way;
          lookup_vacant_way <= vacant_way;
        end
      end
    end

  // counter stage

  logic        count_full;
  logic        count_done;
  logic [2:0]  count_step;
  logic        count_carry;
  logic        count_packet_carry;
  logic [20:0] count_low;
  logic [95:0] count_desc;
  logic        count_table_full;
  logic [63:0] count_row;
  logic        count_start;
  logic        out_load;

  assign lookup_take = lookup_full && lookup_done && !count_full;
  assign lookup_flow = lookup_hit     ? 8'({bucket, lookup_hit_way})
                     : lookup_learned ? 8'({bucket, lookup_vacant_way}) : 8'd0;
  assign count_start = count_full && !count_done && count_step == 0 && !count_wait;
  assign count_grant = count_wait && count_step == 0;
  assign count_low   = {1'b0, count_row[19:0]} + {7'd0, count_desc[13:0]};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      count_full         <= 1'b0;
      count_done         <= 1'b0;
      count_step         <= '0;
      count_desc         <= '0;
      count_table_full   <= 1'b0;
      count_row          <= '0;
      count_carry        <= 1'b0;
      count_packet_carry <= 1'b0;
    end else if (lookup_take) begin
      count_full         <= 1'b1;
      count_done         <= !(lookup_hit || lookup_learned);
      count_step         <= '0;
      count_desc         <= {lookup_desc[95:64], lookup_flow, lookup_hit, lookup_learned,
                             lookup_hit || lookup_learned, lookup_desc[52:0]};
      count_table_full   <= lookup_table_full;
    end else begin
      if (out_load)
        count_full <= 1'b0;
      // read, wait, take the row, add the low halves, add the high halves and write
      if (count_start) begin
        count_done <= count_desc[54];
        count_step <= count_desc[54] ? 3'd0 : 3'd1;
      end else if (count_step != 0) begin
        count_step <= (count_step == 3'd4) ? 3'd0 : count_step + 3'd1;
        if (count_step == 3'd2)
          count_row <= count_dout;
        if (count_step == 3'd3) begin
          count_carry        <= count_low[20];
          count_packet_carry <= &count_row[51:40];
        end
        if (count_step == 3'd4)
          count_done <= 1'b1;
      end
    end

  // macro controls, registered

  logic        flow_enable_d, flow_write_d;
  logic [7:0]  flow_addr_d;
  logic [63:0] flow_din_d;
  logic        count_enable_d, count_write_d;
  logic [7:0]  count_addr_d;
  logic [63:0] count_din_d;
  logic [7:0]  lookup_row;

  always_comb begin
    flow_enable_d = 1'b0;
    flow_write_d  = 1'b0;
    flow_addr_d   = flow_addr;
    flow_din_d    = flow_din;
    lookup_row    = 8'({bucket, WAY_BITS'(lookup_step)});
    if (sweeping) begin
      flow_enable_d = 1'b1;
      flow_write_d  = 1'b1;
      flow_addr_d   = sweep_row;
      flow_din_d    = '0;
    end else if (lookup_start) begin
      flow_enable_d = 1'b1;
      flow_addr_d   = 8'({bucket, WAY_BITS'(0)});
    end else if (lookup_step != 0 && lookup_step < LAST_READ) begin
      flow_enable_d = 1'b1;
      flow_addr_d   = lookup_row;
    end else if (lookup_step == DECIDE) begin
      // only the enables wait for the comparison, which arrives late in the cycle
      flow_enable_d = !hit && learn && vacant;
      flow_write_d  = !hit && learn && vacant;
      flow_addr_d   = 8'({bucket, vacant_way});
      flow_din_d    = 64'({1'b1, {(31 - HASH_BITS){1'b0}}, lookup_hash[31:BUCKET_BITS], lookup_tag});
    end else if (flow_grant) begin
      flow_enable_d = 1'b1;
      flow_write_d  = request_data[9];
      flow_addr_d   = request_data[7:0];
      flow_din_d    = table_row;
    end
  end

  always_comb begin
    count_enable_d = 1'b0;
    count_write_d  = 1'b0;
    count_addr_d   = count_addr;
    count_din_d    = count_din;
    if (count_start) begin
      count_enable_d = 1'b1;
      count_write_d  = count_desc[54];
      count_addr_d   = count_desc[63:56];
      count_din_d    = {24'd1, 26'd0, count_desc[13:0]};
    end else if (count_step == 3'd3) begin
      count_din_d[19:0]  = count_low[19:0];
      count_din_d[51:40] = count_row[51:40] + 12'd1;
    end else if (count_step == 3'd4) begin
      count_enable_d     = 1'b1;
      count_write_d      = 1'b1;
      count_din_d[39:20] = count_row[39:20] + {19'd0, count_carry};
      count_din_d[63:52] = count_row[63:52] + {11'd0, count_packet_carry};
    end else if (count_grant) begin
      count_enable_d = 1'b1;
      count_write_d  = request_data[9];
      count_addr_d   = request_data[7:0];
      count_din_d    = table_row;
    end
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      flow_enable  <= 1'b0;
      flow_write   <= 1'b0;
      flow_addr    <= '0;
      flow_din     <= '0;
      count_enable <= 1'b0;
      count_write  <= 1'b0;
      count_addr   <= '0;
      count_din    <= '0;
    end else begin
      flow_enable  <= flow_enable_d;
      flow_write   <= flow_write_d;
      flow_addr    <= flow_addr_d;
      flow_din     <= flow_din_d;
      count_enable <= count_enable_d;
      count_write  <= count_write_d;
      count_addr   <= count_addr_d;
      count_din    <= count_din_d;
    end

  // descriptor output and statistics

  logic out_table_full;
  logic sent;

  assign out_load = count_full && count_done && (!out_valid || out_ready);
  assign sent     = out_valid && out_ready;

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      out_valid      <= 1'b0;
      out_data       <= '0;
      out_table_full <= 1'b0;
    end else if (out_load) begin
      out_valid      <= 1'b1;
      out_data       <= count_desc;
      out_table_full <= count_table_full;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end

  logic [STATS-1:0] counted;
  logic [STATS-1:0] bump;

  assign counted = {
    out_table_full,
    out_data[54],
    out_data[55],
    out_data[45],
    out_data[46],
    out_data[50:49] == 2'd2,
    out_data[50:49] == 2'd1,
    out_data[52:51] == 2'd2,
    out_data[52:51] == 2'd1,
    1'b1
  };

  // counted a cycle after the descriptor is taken, to keep out_ready off the adders
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bump  <= '0;
      stats <= '{default: '0};
    end else begin
      bump <= sent ? counted : '0;
      for (int i = 0; i < STATS; i++)
        if (bump[i])
          stats[i] <= stats[i] + 1'b1;
    end

  // register port

  logic        accept;
  logic        finish;
  logic [31:0] read_data;

  assign accept = reg_valid && reg_ready;
  assign finish = request && (!table_access || table_phase == 2'd2);

  always_comb begin
    read_data = '0;
    case (request_addr)
      ADDR_INFO:      read_data = {8'(WAYS), 8'(BUCKETS), 8'd5, 8'(MAX_TAGS)};
      ADDR_CONTROL:   read_data = {31'd0, learn};
      ADDR_SCRATCH:   read_data = scratch;
      ADDR_TABLE_CMD: read_data = {22'd0, table_cmd};
      ADDR_TABLE_HI:  read_data = table_row[63:32];
      ADDR_TABLE_LO:  read_data = table_row[31:0];
      default: begin
        for (int k = 0; k < 11; k++)
          if (request_addr == ADDR_RSS_KEY + 6'(k))
            read_data = rss_key[k];
        for (int i = 0; i < STATS; i++)
          if (request_addr == ADDR_STATS + 6'(i))
            read_data = 32'(stats[i]);
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ready      <= 1'b0;
      reg_done       <= 1'b0;
      reg_rdata      <= '0;
      request        <= 1'b0;
      request_write  <= 1'b0;
      request_addr   <= '0;
      request_data   <= '0;
      request_table  <= 1'b0;
      request_writes <= '0;
      table_phase    <= '0;
      learn          <= 1'b1;
      scratch        <= '0;
      table_cmd      <= '0;
      table_row      <= '0;
      rss_key        <= '{default: RSS_RESET};
    end else begin
      reg_done  <= finish;
      reg_ready <= !sweeping && !(accept || request && !finish);

      if (accept) begin
        request        <= 1'b1;
        request_write  <= reg_write;
        request_addr   <= reg_addr;
        request_data   <= reg_wdata;
        request_table  <= reg_write && reg_addr == ADDR_TABLE_CMD;
        request_writes <= '0;
        if (reg_write)
          case (reg_addr)
            ADDR_CONTROL:  request_writes[0] <= 1'b1;
            ADDR_SCRATCH:  request_writes[1] <= 1'b1;
            ADDR_TABLE_HI: request_writes[2] <= 1'b1;
            ADDR_TABLE_LO: request_writes[3] <= 1'b1;
            default:
              for (int k = 0; k < 11; k++)
                if (reg_addr == ADDR_RSS_KEY + 6'(k))
                  request_writes[4 + k] <= 1'b1;
          endcase
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish)
        reg_rdata <= request_write ? 32'd0 : read_data;

      if (request && !table_access) begin
        if (request_writes[0]) learn            <= request_data[0];
        if (request_writes[1]) scratch          <= request_data;
        if (request_writes[2]) table_row[63:32] <= request_data;
        if (request_writes[3]) table_row[31:0]  <= request_data;
        for (int k = 0; k < 11; k++)
          if (request_writes[4 + k])
            rss_key[k] <= request_data;
      end
      if (table_access && table_phase == 2'd0)
        table_cmd <= request_data[9:0];

      // table access: issued, then the macro cycle, then the read data
      if (flow_grant || count_grant)
        table_phase <= 2'd1;
      else if (table_phase == 2'd1)
        table_phase <= 2'd2;
      else if (table_phase == 2'd2) begin
        table_phase <= 2'd0;
        if (!request_data[9])
          table_row <= table_count ? count_dout : flow_dout;
      end
    end

endmodule
