// Self-checking testbench of the packet header parser

module hdrparse_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [5:0] INFO = 6'h00, CONTROL = 6'h01, SCRATCH = 6'h02, TABLE_CMD = 6'h03;
  localparam logic [5:0] TABLE_HI = 6'h04, TABLE_LO = 6'h05, RSS_KEY = 6'h10, PACKETS = 6'h20;
  localparam logic [5:0] TABLE_FULL = 6'h29;
  localparam logic [31:0] INFO_VALUE = 32'h0280_0502;
  localparam logic [31:0] SECRET_RESET = 32'h6D5A_6D5A;
  localparam int MAX_LENGTH = 16383;

  // layer kinds and recipe outcomes
  localparam int OTHER = 0, IPV4 = 1, IPV6 = 2;
  localparam int TCP = 6, UDP = 17;
  localparam int VALID = 0, BAD_SUM = 1, MALFORMED = 2, ANY = 3;

  // ports
  logic        clk = 0, rst_n = 0;
  logic        in_valid = 0, in_ready, in_last = 0;
  logic [63:0] in_data = '0;
  logic [2:0]  in_empty = '0;
  logic        out_valid, out_ready = 0;
  logic [95:0] out_data;
  logic        reg_valid = 0, reg_ready, reg_write = 0, reg_done;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;

  hdrparse dut (.*);

  // Stimulus is built inside the class and put on the ports by the module's own processes below,
  // because Verilator does not re-evaluate the design after a write made by a class method.
  typedef struct packed {
    logic        in_valid;
    logic [63:0] in_data;
    logic        in_last;
    logic [2:0]  in_empty;
    logic        out_ready;
    logic        reg_valid;
    logic        reg_write;
    logic [5:0]  reg_addr;
    logic [31:0] reg_wdata;
  } drive_t;
  drive_t drive = '0;
  logic   reset_level = 0;
  event   reset_change;

  // run settings
  string       test = "workload";
  string       plant = "";
  int unsigned seed = 0;
  real         period_ns = 6.4;
  int          errors = 0;
  int          cycle_count = 0;

  // own generator, so runs repeat on any simulator
  int unsigned state = 1;

  // frame store
  localparam int POOL = 1 << 21, FRAMES = 4096, FLOWS = 2048;
  logic [7:0] pool [POOL];
  int pool_top = 0;

  typedef struct packed {
    logic [31:0]  start;
    logic [31:0]  bytes;
    logic [319:0] key;
    logic [31:0]  tag;
    logic [95:0]  fixed;
    logic         malformed;
  } frame_t;
  frame_t frames [FRAMES];
  int     frame_count = 0;
  int     start_edge [FRAMES];
  int     start_release_edge [FRAMES];

  typedef struct packed {
    logic [1:0]   kind;
    logic [15:0]  ethertype;
    logic [1:0]   tags;
    logic [11:0]  vlan;
    logic [127:0] source;
    logic [127:0] destination;
    logic [7:0]   protocol;
    logic [15:0]  source_port;
    logic [15:0]  destination_port;
    logic         fragment;
  } flow_t;
  flow_t flows [FLOWS];
  int    flow_count = 0;

  localparam logic [15:0] OTHER_TYPES [8] = '{16'h0806, 16'h88CC, 16'h8847, 16'h88F7,
                                              16'h9100, 16'h0842, 16'h8000, 16'hFFFF};

  // model state
  logic [351:0] secret = {11{SECRET_RESET}};
  logic [63:0]  rows [256];
  logic [63:0]  counts [256];
  bit           count_known [256];
  bit           learn = 1;
  logic [31:0]  stats [9];
  logic [31:0]  stats_before [9];
  int           full_low = 0, full_high = 0, full_low_before = 0;
  logic         control_value = 1;
  logic [31:0]  scratch = '0, table_hi = '0, table_lo = '0;
  logic [9:0]   command = '0;
  bit           hi_known = 1, lo_known = 1;

  // Table and LEARN writes wait here until every packet that may have missed them has been compared.
  typedef struct packed {
    logic        control;
    logic [7:0]  row;
    logic [63:0] value;
    int          must_by;
  } change_t;
  change_t changes [$];

  // table reads waiting for the packets that may have come before them
  localparam int SLOTS = 32, CANDIDATES = 64;
  bit          slot_busy [SLOTS];
  bit          slot_counter [SLOTS];
  logic [7:0]  slot_row [SLOTS];
  int          slot_until [SLOTS];
  logic [1:0]  slot_have [SLOTS];
  logic [63:0] slot_seen [SLOTS];
  logic [64:0] slot_values [SLOTS][CANDIDATES];
  int          slot_count [SLOTS];
  int          last_slot = -1;

  // stream state
  bit          seen_in_ready = 0, seen_out_valid = 0, seen_reg_ready = 0;
  logic [95:0] seen_out_data = '0;
  int          word_index = 0;
  int          offer [$];
  int          started [$];
  int          start_seq = 0, taken_seq = 0;
  int          gap_percent = 0, stall_percent = 0;
  bit          hold_output = 0, line_rate = 0, line_started = 0, line_fault = 0;
  int          latency_low = 1 << 30, latency_high = 0;
  int          quiet = 0;
  bit          reset_fault = 0;

  // register port state
  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [15:0] id;
  } request_t;
  request_t    requests [$];
  request_t    current = '0;
  int          reg_phase = 0, accepted_at = 0, accept_release_edge = 0;
  bit          holding = 0;
  logic [31:0] held = '0;
  logic [31:0] read_low = '0;
  int          reg_serial = 0;
  byte         reg_status [65536];

  // frame building
  int          built_start = 0, built_l3 = 0, built_l4 = 0;
  logic [15:0] fragment_field = '0;

  int bad_sum_percent = 2;

  // lookup model
  typedef struct packed {
    logic [7:0] flow;
    logic       hit;
    logic       learned;
    logic       full;
  } outcome_t;

  // clock edges
  int release_edges = 0, reset_edges = 0;
  bit rst_at_edge = 0;

  // Procedures and tasks are static members of one class, so that Verilator compiles each once
  // instead of inlining it into the control process at every call. Nothing in the class returns a
  // value: Verilator 5.046 can lose a value returned by a class method to a variable set inside an
  // if, so every function with a result is a module function, which Verilator inlines.
  class Bench;

    static function void put_transport(flow_t flow, int data_offset, int payload);
      logic [15:0] source_port = flow.fragment ? 16'(random()) : flow.source_port;
      logic [15:0] destination_port = flow.fragment ? 16'(random()) : flow.destination_port;
      put16(source_port);
      put16(destination_port);
      if (flow.protocol == TCP) begin
        put32(random());
        put32(random());
        put8(8'(data_offset << 4));
        put8(8'(random()));
        put32(random());
        put16(16'(random()));
        put_random((data_offset - 5) * 4);
      end else begin
        put16(16'(8 + payload));
        put16(16'(random()));
      end
    endfunction

    static function void build(int id, int ihl, int data_offset, int payload, int pad_to);
      flow_t flow = flows[id];
      int transport = 0, header;
      built_start = pool_top;
      put_random(12);
      for (int t = 0; t < flow.tags; t++) begin
        put16(chance(50) ? 16'h8100 : 16'h88A8);
        put16({4'(random()), t == 0 ? flow.vlan : 12'(random())});
      end
      if (flow.kind != OTHER && (flow.protocol == TCP || flow.protocol == UDP)
          && !(flow.fragment && fragment_field[12:0] != 0))
        transport = flow.protocol == TCP ? (data_offset < 5 ? 5 : data_offset) * 4 : 8;
      case (flow.kind)
        IPV4: begin
          put16(16'h0800);
          built_l3 = pool_top - built_start;
          header = pool_top;
          put8(8'(8'h40 | ihl));
          put8(8'(random()));
          put16(16'(ihl * 4 + transport + payload));
          put16(16'(random()));
          put16(flow.fragment ? fragment_field : {1'b0, 1'(random()), 14'b0});
          put8(8'(1 + pick(255)));
          put8(flow.protocol);
          put16(16'h0000);
          put32(flow.source[31:0]);
          put32(flow.destination[31:0]);
          put_random((ihl - 5) * 4);
          set_checksum(header, ihl);
        end
        IPV6: begin
          put16(16'h86DD);
          built_l3 = pool_top - built_start;
          put32({4'd6, 8'(random()), 20'(random())});
          put16(16'(transport + payload));
          put8(flow.protocol);
          put8(8'(random()));
          for (int k = 3; k >= 0; k--) put32(flow.source[32 * k +: 32]);
          for (int k = 3; k >= 0; k--) put32(flow.destination[32 * k +: 32]);
        end
        default: begin
          put16(flow.ethertype);
          built_l3 = pool_top - built_start;
        end
      endcase
      built_l4 = pool_top - built_start;
      if (transport != 0) put_transport(flow, data_offset, payload);
      put_random(payload);
      while (pool_top - built_start < pad_to) put8(8'(random()));
    endfunction

    // parser model
    static function void parse(int f);
      int start = frames[f].start, length = frames[f].bytes;
      int offset = 14, tags = 0, l3 = OTHER, l4 = 0, l4_offset = 0, payload_offset = 0, ip_end = 0;
      int ethertype = 0, ihl = 0, total = 0, data_offset = 0, protocol = 0;
      int unsigned sum = 0;
      logic [11:0] vlan;
      logic [15:0] source_port, destination_port;
      logic [7:0] flags;
      logic [63:0] word [5];
      logic [319:0] key;
      logic [95:0] fixed;
      bit bad, checksum_error, fragment;
      vlan = '0;
      source_port = '0;
      destination_port = '0;
      flags = '0;
      fixed = '0;
      bad = 0;
      checksum_error = 0;
      fragment = 0;
      for (int k = 0; k < 5; k++) word[k] = '0;

      // ethernet and tags
      if (length < 14) bad = 1;
      else ethertype = half_at(start, 12);
      while (!bad && (ethertype == 'h8100 || ethertype == 'h88A8)) begin
        if (tags == 2 || offset + 4 > length) begin
          bad = 1;
        end else begin
          if (tags == 0) vlan = half_at(start, offset) & 16'h0FFF;
          ethertype = half_at(start, offset + 2);
          tags++;
          offset += 4;
        end
      end

      // network layer
      if (!bad && ethertype == 'h0800) begin
        l3 = IPV4;
        if (offset >= length) begin
          bad = 1;
        end else begin
          ihl = byte_at(start, offset) & 15;
          if (byte_at(start, offset) >> 4 != 4 || ihl < 5 || offset + ihl * 4 > length) bad = 1;
        end
        if (!bad) begin
          total = half_at(start, offset + 2);
          ip_end = offset + total;
          if (total < ihl * 4 || ip_end > length) bad = 1;
          for (int k = 0; k < ihl * 2; k++) sum += half_at(start, offset + 2 * k);
          while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
          checksum_error = sum != 32'hFFFF;
          fragment = byte_at(start, offset + 6) & 8'h20 || half_at(start, offset + 6) & 16'h1FFF;
          protocol = byte_at(start, offset + 9);
          word[1] = {32'b0, word32_at(start, offset + 12)};
          word[3] = {32'b0, word32_at(start, offset + 16)};
          l4_offset = offset + ihl * 4;
        end
      end else if (!bad && ethertype == 'h86DD) begin
        l3 = IPV6;
        if (offset + 40 > length || byte_at(start, offset) >> 4 != 6) begin
          bad = 1;
        end else begin
          ip_end = offset + 40 + half_at(start, offset + 4);
          if (ip_end > length) bad = 1;
          protocol = byte_at(start, offset + 6);
          for (int k = 0; k < 4; k++)
            word[k] = {word32_at(start, offset + 8 + 8 * k), word32_at(start, offset + 12 + 8 * k)};
          l4_offset = offset + 40;
        end
      end else if (!bad) begin
        word[0] = {16'(ethertype), 48'b0};
        l4_offset = offset;
      end

      // transport layer
      payload_offset = l4_offset;
      if (!bad && l3 != OTHER && !fragment) begin
        if (protocol == TCP) begin
          l4 = 1;
          if (l4_offset + 20 > ip_end) begin
            bad = 1;
          end else begin
            data_offset = byte_at(start, l4_offset + 12) >> 4;
            if (data_offset < 5 || l4_offset + data_offset * 4 > ip_end) bad = 1;
            payload_offset = l4_offset + data_offset * 4;
            flags = byte_at(start, l4_offset + 13);
          end
        end else if (protocol == UDP) begin
          l4 = 2;
          if (l4_offset + 8 > ip_end) bad = 1;
          payload_offset = l4_offset + 8;
        end else begin
          l4 = 3;
        end
        if (!bad && l4 != 3) begin
          source_port = half_at(start, l4_offset);
          destination_port = half_at(start, l4_offset + 2);
        end
      end

      // key and descriptor
      if (length > MAX_LENGTH) bad = 1;
      word[4] = {source_port, destination_port, 8'(protocol), vlan, 2'(l3), 10'b0};
      key = {word[0], word[1], word[2], word[3], word[4]};
      frames[f].key = key;
      frames[f].tag = crc32c(key, '1, 5);
      frames[f].malformed = bad;
      if (bad) begin
        fixed[48:47] = 2'(tags);
        fixed[45] = 1'b1;
        fixed[13:0] = 14'(length > MAX_LENGTH ? MAX_LENGTH : length);
      end else begin
        fixed[95:64] = toeplitz(key, secret);
        fixed[52:51] = 2'(l3);
        fixed[50:49] = 2'(l4);
        fixed[48:47] = 2'(tags);
        fixed[46] = l3 == IPV4 && checksum_error;
        fixed[44] = fragment;
        fixed[43:37] = 7'(offset);
        fixed[36:30] = 7'(l4_offset);
        fixed[29:22] = 8'(payload_offset);
        fixed[21:14] = flags;
        fixed[13:0] = 14'(length);
      end
      frames[f].fixed = fixed;
    endfunction

    static function void apply(change_t change);
      if (change.control) learn = change.value[0];
      else rows[change.row] = change.value;
    endfunction

    static function void settle();
      while (changes.size() != 0 && changes[0].must_by >= 0 && taken_seq >= changes[0].must_by)
        apply(changes.pop_front());
    endfunction

    static function void collect(int slot);
      if (slot_count[slot] >= CANDIDATES) begin
        fail("bench: too many packets during one table read");
        return;
      end
      slot_values[slot][slot_count[slot]] = row_value(slot);
      slot_count[slot]++;
    endfunction

    static function void settle_reads();
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s] && slot_until[s] >= 0 && taken_seq >= slot_until[s] && slot_have[s] == 2'b11) begin
          bit found = 0;
          string text = "";
          for (int k = 0; k < slot_count[s]; k++) begin
            logic [64:0] value = slot_values[s][k];
            if (planted("table")) value[0] ^= 1'b1;
            if (!value[64] || value[63:0] == slot_seen[s]) found = 1;
            if (k < 4) text = {text, $sformatf(" %h", value[63:0])};
          end
          if (!found)
            fail($sformatf("%s row %0d read %h, expected one of%s", slot_counter[s] ? "counter" : "flow table",
                           slot_row[s], slot_seen[s], text));
          slot_busy[s] = 0;
        end
    endfunction

    // descriptor comparison, with the table effects of its packet
    static function void take(logic [95:0] seen);
      int f = started.pop_front();
      int choice = -1, full_least = 1, full_most = 0;
      logic [95:0] expected = frames[f].fixed;
      outcome_t result, chosen = '0;
      settle();
      if (!frames[f].malformed) begin
        for (int k = 0; k <= changes.size(); k++) begin
          result = look_up(f, k);
          if (with_outcome(frames[f].fixed, result) == seen) begin
            if (choice < 0) begin
              choice = k;
              chosen = result;
            end
            if (result.full < full_least) full_least = result.full;
            if (result.full > full_most) full_most = result.full;
          end
        end
        if (choice < 0) begin
          choice = 0;
          chosen = look_up(f, 0);
          full_least = chosen.full;
          full_most = chosen.full;
        end
        expected = with_outcome(frames[f].fixed, chosen);
        repeat (choice) apply(changes.pop_front());
        full_low += full_least;
        full_high += full_most;
        if (chosen.learned) begin
          rows[chosen.flow] = {1'b1, 6'b0, expected[95:71], frames[f].tag};
          counts[chosen.flow] = {24'd1, 40'(expected[13:0])};
          count_known[chosen.flow] = 1;
        end
        if (chosen.hit)
          counts[chosen.flow] = {counts[chosen.flow][63:40] + 24'd1, counts[chosen.flow][39:0] + 40'(expected[13:0])};
      end
      if (planted("descriptor")) expected[0] ^= 1'b1;
      if (expected != seen) fail(describe(f, expected, seen));

      // statistics
      stats[0]++;
      if (expected[52:51] == 1) stats[1]++;
      if (expected[52:51] == 2) stats[2]++;
      if (expected[50:49] == 1) stats[3]++;
      if (expected[50:49] == 2) stats[4]++;
      if (expected[46]) stats[5]++;
      if (expected[45]) stats[6]++;
      if (expected[55]) stats[7]++;
      if (expected[54]) stats[8]++;

      // rate
      if (line_rate) begin
        int latency = cycle_count - start_edge[f];
        if (latency < latency_low) latency_low = latency;
        if (latency > latency_high) latency_high = latency;
      end

      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s] && (slot_until[s] < 0 || taken_seq < slot_until[s])) collect(s);
      taken_seq++;
      settle();
      settle_reads();
    endfunction

    // register model
    static function void accepted(request_t request);
      logic [7:0] row = request.data[7:0];
      int s;
      read_low = request.address >= PACKETS && request.address < TABLE_FULL
                 ? stats_before[request.address - PACKETS] : 32'(full_low_before);
      if (!request.write) return;
      case (request.address)
        CONTROL: begin
          control_value = request.data[0];
          changes.push_back('{control: 1'b1, row: 8'd0, value: 64'(request.data[0]), must_by: -1});
        end
        SCRATCH: scratch = request.data;
        TABLE_HI: begin
          table_hi = request.data;
          hi_known = 1;
        end
        TABLE_LO: begin
          table_lo = request.data;
          lo_known = 1;
        end
        TABLE_CMD: begin
          command = request.data[9:0];
          if (request.data[9] && request.data[8]) begin
            counts[row] = {table_hi, table_lo};
            count_known[row] = hi_known && lo_known;
          end else if (request.data[9]) begin
            if (!(hi_known && lo_known)) fail("bench: table write from unread data");
            changes.push_back('{control: 1'b0, row: row, value: {table_hi, table_lo}, must_by: -1});
          end else begin
            s = -1;
            for (int k = 0; k < SLOTS; k++) if (!slot_busy[k] && s < 0) s = k;
            if (s < 0) begin
              fail("bench: too many table reads waiting");
              s = 0;
            end
            slot_busy[s] = 1;
            slot_counter[s] = request.data[8];
            slot_row[s] = row;
            slot_until[s] = -1;
            slot_have[s] = 2'b00;
            slot_count[s] = 0;
            collect(s);
            last_slot = s;
            hi_known = 0;
            lo_known = 0;
          end
        end
        default:
          if (request.address >= RSS_KEY && request.address <= RSS_KEY + 10)
            secret[351 - 32 * (request.address - RSS_KEY) -: 32] = request.data;
      endcase
    endfunction

    static function void completed(request_t request, logic [31:0] data);
      logic [31:0] expected = '0;
      logic [31:0] high;
      bit exact = 1;
      if (request.write) begin
        foreach (changes[k]) if (changes[k].must_by < 0) changes[k].must_by = start_seq;
        if (request.address == TABLE_CMD && !request.data[9]) slot_until[last_slot] = start_seq;
        if ((data != 0) != planted("write_data"))
          fail($sformatf("write of %h to 0x%h returned read data %h", request.data, request.address, data));
        settle();
        settle_reads();
        return;
      end
      case (request.address)
        INFO: expected = INFO_VALUE;
        CONTROL: expected = {31'b0, control_value};
        SCRATCH: expected = scratch;
        TABLE_CMD: expected = {22'b0, command};
        TABLE_HI: begin
          if (!hi_known) begin
            slot_seen[last_slot][63:32] = data;
            slot_have[last_slot][1] = 1;
            exact = 0;
          end
          table_hi = data;
          hi_known = 1;
          expected = table_hi;
        end
        TABLE_LO: begin
          if (!lo_known) begin
            slot_seen[last_slot][31:0] = data;
            slot_have[last_slot][0] = 1;
            exact = 0;
          end
          table_lo = data;
          lo_known = 1;
          expected = table_lo;
        end
        default: begin
          if (request.address >= RSS_KEY && request.address <= RSS_KEY + 10) begin
            expected = secret[351 - 32 * (request.address - RSS_KEY) -: 32];
          end else if (request.address >= PACKETS && request.address <= TABLE_FULL) begin
            exact = 0;
            high = request.address == TABLE_FULL ? 32'(full_high + started.size()) : stats[request.address - PACKETS];
            if (planted("stats")) high = read_low - 1;
            if (data < read_low || data > high)
              fail($sformatf("register 0x%h read %0d, expected %0d to %0d", request.address, data, read_low, high));
          end
        end
      endcase
      if (planted("register") && request.address == SCRATCH) expected ^= 32'h1;
      if (exact && data != expected)
        fail($sformatf("register 0x%h read %h, expected %h", request.address, data, expected));
      settle_reads();
    endfunction

    static function void reset_model();
      for (int row = 0; row < 256; row++) begin
        rows[row] = '0;
        counts[row] = '0;
        count_known[row] = 0;
      end
      for (int k = 0; k < 9; k++) begin
        stats[k] = '0;
        stats_before[k] = '0;
      end
      for (int s = 0; s < SLOTS; s++) slot_busy[s] = 0;
      changes.delete();
      last_slot = -1;
      full_low = 0;
      full_high = 0;
      full_low_before = 0;
      learn = 1;
      control_value = 1;
      scratch = '0;
      command = '0;
      table_hi = '0;
      table_lo = '0;
      hi_known = 1;
      lo_known = 1;
      secret = {11{SECRET_RESET}};
      start_seq = 0;
      taken_seq = 0;
    endfunction

    // Everything in flight is lost in reset, so the stimulus and the model start over.
    static function void flush();
      offer.delete();
      started.delete();
      word_index = 0;
      if (reg_phase != 0) reg_status[current.id] = 2;
      foreach (requests[k]) reg_status[requests[k].id] = 2;
      requests.delete();
      reg_phase = 0;
      holding = 0;
      reset_model();
    endfunction

    // one clock cycle of stimulus and checks, at the falling edge
    static function void cycle();
      bit word_taken = in_valid && seen_in_ready && rst_at_edge;
      bit descriptor_taken = out_ready && seen_out_valid && rst_at_edge;
      bit request_taken = reg_valid && seen_reg_ready && rst_at_edge;
      bit judged = reset_edges >= 2;
      int f;
      cycle_count++;
      stats_before = stats;
      full_low_before = full_low;

      // frame input
      if (word_taken) begin
        f = offer[0];
        if (word_index == 0) begin
          started.push_back(f);
          start_seq++;
          start_edge[f] = cycle_count;
          start_release_edge[f] = release_edges;
          if (line_rate) line_started = 1;
        end
        word_index++;
        if (word_index == words_of(f)) begin
          void'(offer.pop_front());
          word_index = 0;
        end
      end

      // descriptors
      if (descriptor_taken) begin
        if (started.size() == 0) fail($sformatf("descriptor %h with no frame outstanding", seen_out_data));
        else take(seen_out_data);
      end

      // register port
      if (request_taken && reg_phase == 1) begin
        reg_phase = 2;
        accepted_at = cycle_count;
        accept_release_edge = release_edges;
        holding = 0;
        accepted(current);
      end
      if (rst_n && judged) begin
        if (reg_done) begin
          if (reg_phase == 2) begin
            completed(current, reg_rdata);
            reg_status[current.id] = 1;
            reg_phase = 0;
            holding = 1;
            held = reg_rdata;
          end else begin
            fail("reg_done with no access in flight");
          end
        end else if (reg_phase == 2 && (cycle_count - accepted_at >= 8 || planted("done"))) begin
          fail($sformatf("no reg_done within 8 cycles of the access to 0x%h", current.address));
          reg_status[current.id] = 2;
          reg_phase = 0;
        end
        if (reg_phase == 2 && reg_ready) fail("reg_ready high while an access is in flight");
        if (holding && (reg_rdata != held) != planted("rdata")) begin
          fail($sformatf("reg_rdata moved from %h to %h with no access", held, reg_rdata));
          holding = 0;
        end
      end

      // reset and sweep
      if (!rst_n) begin
        if (judged && (in_ready || reg_ready || out_valid || planted("reset")) && !reset_fault) begin
          fail($sformatf("in reset: in_ready %b, reg_ready %b, out_valid %b", in_ready, reg_ready, out_valid));
          reset_fault = 1;
        end
        flush();
      end else if (judged) begin
        reset_fault = 0;
        if (release_edges <= 258 && (in_ready || reg_ready))
          fail($sformatf("ready after edge %0d of the release, before the sweep can finish", release_edges));
        if (release_edges == 300 && (!(in_ready && reg_ready) || planted("ready")))
          fail($sformatf("in_ready %b, reg_ready %b after edge 300 of the release", in_ready, reg_ready));
      end

      // line rate
      if (line_rate && line_started && rst_n && offer.size() != 0 && (!in_ready || planted("linerate"))
          && !line_fault) begin
        fail("in_ready fell at line rate");
        line_fault = 1;
      end

      // progress
      if (word_taken || descriptor_taken || (offer.size() == 0 && started.size() == 0)) quiet = 0;
      else quiet++;
      if (quiet > 5000) begin
        fail($sformatf("no progress for 5000 cycles, %0d frames waiting and %0d in flight", offer.size(), started.size()));
        $display("BENCH FAIL");
        $finish;
      end

      // next inputs
      if (offer.size() != 0 && in_valid && !word_taken) begin
        // held until taken
      end else if (offer.size() != 0 && !chance(gap_percent)) begin
        f = offer[0];
        drive.in_valid = 1;
        drive.in_data = frame_word(f, word_index);
        drive.in_last = word_index == words_of(f) - 1;
        drive.in_empty = drive.in_last ? 3'(words_of(f) * 8 - frames[f].bytes) : 3'(random());
      end else begin
        drive.in_valid = 0;
        drive.in_data = {random(), random()};
        drive.in_last = 1'(random());
        drive.in_empty = 3'(random());
      end
      drive.out_ready = hold_output ? 1'b0 : !chance(stall_percent);
      if (reg_phase == 0 && requests.size() != 0 && rst_n) begin
        current = requests.pop_front();
        reg_phase = 1;
      end
      if (reg_phase == 1) begin
        drive.reg_valid = 1;
        drive.reg_write = current.write;
        drive.reg_addr = current.address;
        drive.reg_wdata = current.data;
      end else begin
        drive.reg_valid = 0;
        drive.reg_write = 1'(random());
        drive.reg_addr = 6'(random());
        drive.reg_wdata = random();
      end

      seen_in_ready = in_ready;
      seen_out_valid = out_valid;
      seen_out_data = out_data;
      seen_reg_ready = reg_ready;
    endfunction

    // control helpers
    static function void set_reset(bit level);
      reset_level = level;
      -> reset_change;
    endfunction

    // Set through a call: the lifetime pass of Verilator 5.046 dropped a plain store here, since
    // its only reader is cycle(), which runs from another process.
    static function void set_line_rate(bit on);
      line_rate = on;
    endfunction

    static task tick(int count = 1);
      repeat (count) @(negedge clk);
    endtask

    static task release_reset();
      @(posedge clk);
      #(period_ns * (0.1 + 0.3 * pick(1000) / 1000.0));
      set_reset(1);
    endtask

    static task assert_reset();
      @(negedge clk);
      #(period_ns * (chance(50) ? 0.1 + 0.3 * pick(1000) / 1000.0 : 0.6 + 0.3 * pick(1000) / 1000.0));
      set_reset(0);
    endtask

    static task wait_release(int edges);
      while (release_edges < edges || !rst_n) tick();
    endtask

    static task power_on();
      set_reset(0);
      tick(6);
      release_reset();
      wait_release(301);
    endtask

    static task finish_request(int id);
      int waited = 0;
      while (reg_status[id] == 0) begin
        tick();
        if (++waited == 5000) begin
          fail($sformatf("register access %0d not completed in 5000 cycles", id));
          $display("BENCH FAIL");
          $finish;
        end
      end
    endtask

    static task write_reg(logic [5:0] address, logic [31:0] data);
      finish_request(post(1, address, data));
    endtask

    static task read_reg(logic [5:0] address);
      finish_request(post(0, address, 32'h0));
    endtask

    static task table_read(bit counter, int row);
      while (changes.size() != 0) tick();
      write_reg(TABLE_CMD, {22'b0, 1'b0, counter, 8'(row)});
      read_reg(TABLE_HI);
      read_reg(TABLE_LO);
    endtask

    static task table_write(bit counter, int row, logic [63:0] value);
      write_reg(TABLE_HI, value[63:32]);
      write_reg(TABLE_LO, value[31:0]);
      write_reg(TABLE_CMD, {22'b0, 1'b1, counter, 8'(row)});
    endtask

    static task drain();
      int waited = 0;
      while (offer.size() != 0 || started.size() != 0) begin
        tick();
        if (++waited == 200000) begin
          fail("traffic did not drain");
          $display("BENCH FAIL");
          $finish;
        end
      end
      tick(2);
    endtask

    // background register traffic, every access checked by the model
    static task register_activity();
      int row;
      case (pick(6))
        0: read_reg(6'(PACKETS + pick(10)));
        1, 2: table_read(0, pick(256));
        3: begin
          row = known_counter_row();
          if (row >= 0) table_read(1, row);
        end
        4: begin
          write_reg(SCRATCH, random());
          read_reg(SCRATCH);
        end
        default: read_reg(6'(pick(64)));
      endcase
    endtask

    // end of run: statistics, every flow-table row, and the counters of learned flows
    static task closing();
      gap_percent = 0;
      stall_percent = 0;
      hold_output = 0;
      drain();
      for (int k = 0; k < 10; k++) read_reg(6'(PACKETS + k));
      for (int row = 0; row < 256; row++) table_read(0, row);
      for (int row = 0; row < 256; row++) if (rows[row][63] && count_known[row]) table_read(1, row);
      tick(4);
      for (int s = 0; s < SLOTS; s++) if (slot_busy[s]) fail($sformatf("table read of row %0d never settled", slot_row[s]));
      if (changes.size() != 0) fail("table writes never settled");
    endtask

    // model self-test against the specification's vectors
    static task self_test();
      logic [319:0] key = '0;
      logic [31:0] crc;
      key[319] = 1'b1;
      if (toeplitz(key, secret) != SECRET_RESET) fail("model: hash of key bit 0");
      key = '0;
      key[318] = 1'b1;
      if (toeplitz(key, secret) != {SECRET_RESET[30:0], SECRET_RESET[31]}) fail("model: hash of key bit 1");
      key = '0;
      if (~crc32c(key, '1, 4) != 32'h8A91_36AA) fail("model: CRC-32C of 32 zero bytes");
      key[319:64] = {64'h0706_0504_0302_0100, 64'h0F0E_0D0C_0B0A_0908, 64'h1716_1514_1312_1110, 64'h1F1E_1D1C_1B1A_1918};
      crc = crc32c(key, '1, 4);
      if (planted("crc_vector")) crc ^= 1;
      if (~crc != 32'h46DD_794E) fail("model: CRC-32C of bytes 0 to 31");
    endtask

    // runs
    static task run_traffic(int flow_total, int frame_total, int spacing);
      int first = flow_count, heavy;
      for (int k = 0; k < flow_total; k++) void'(random_flow());
      heavy = flow_total / 10;
      for (int k = 0; k < frame_total; k++) begin
        int id = first + (chance(50) ? pick(heavy) : pick(flow_total));
        send(packet(id, payload_size(), 0));
      end
      while (traffic()) begin
        tick(spacing / 2 + pick(spacing));
        register_activity();
      end
    endtask

    static task run_workload();
      gap_percent = 20;
      stall_percent = 20;
      run_traffic(300, 900, 200);
    endtask

    static task run_stalls();
      int first = flow_count;
      gap_percent = 65;
      stall_percent = 70;
      for (int k = 0; k < 120; k++) void'(random_flow());
      for (int k = 0; k < 350; k++) send(packet(first + pick(120), pick(200), 0));
      while (traffic()) begin
        tick(100 + pick(200));
        // every stage holds a packet while the table is read
        hold_output = 1;
        tick(60 + pick(60));
        table_read(0, pick(256));
        read_reg(PACKETS);
        if (known_counter_row() >= 0) table_read(1, known_counter_row());
        write_reg(SCRATCH, random());
        tick(pick(40));
        hold_output = 0;
      end
    endtask

    static task run_linerate();
      int first = flow_count, count = 0, f, id, row;
      gap_percent = 0;
      stall_percent = 0;
      for (int k = 0; k < 64; k++)
        case (pick(6))
          0: void'(new_flow(IPV4, TCP, pick(2), 0));
          1: void'(new_flow(IPV4, UDP, pick(3), 0));
          2: void'(new_flow(IPV4, 1, pick(3), 0));
          3: void'(new_flow(IPV6, 59, pick(2), 0));
          4: void'(new_flow(IPV6, TCP, pick(3), 0));
          default: void'(new_flow(OTHER, 0, pick(3), 0));
        endcase
      for (int k = 0; k < 400; k++) begin
        id = first + pick(64);
        f = short_frame(id);
        if (frames[f].bytes != 60) fail("bench: line-rate frame is not 60 bytes");
        send(f);
      end
      set_line_rate(1);
      while (traffic()) begin
        tick(20 + pick(40));
        row = known_counter_row();
        if (row < 0 || chance(50)) table_read(0, pick(256));
        else table_read(1, row);
      end
      set_line_rate(0);

      // A malformed frame skips the lookup and an uncounted one the counter update. Each of those
      // stages takes 1 to 6 cycles, so descriptor latency may spread by 10 cycles at full rate.
      if (latency_high - latency_low > 10 || planted("latency"))
        fail($sformatf("descriptor latency from %0d to %0d cycles at line rate", latency_low, latency_high));
      $display("line rate: %0d frames, descriptor latency %0d to %0d cycles", start_seq, latency_low, latency_high);
    endtask

    // A frame cut after every byte up to its whole length, and one pad byte past it. The loop
    // lives in its own method because Verilator 5.046's lifetime pass can drop an assignment
    // whose only reader is a loop that calls a method, once the variable is assigned again.
    static task send_truncations(int id, int ihl, int data_offset, int payload, bit sparse);
      int whole;
      build(id, ihl, data_offset, payload, 0);
      whole = pool_top - built_start;
      for (int bytes = 1; bytes <= whole + 1; bytes += sparse ? 1 + pick(2) : 1) begin
        build(id, ihl, data_offset, payload, 0);
        truncate(bytes);
        send(commit(bytes < whole ? MALFORMED : VALID, id));
      end
    endtask

    // malformed and edge-case frames, each checked against the model's own reading
    static task run_malformed();
      int id, ihl;
      gap_percent = 20;
      stall_percent = 20;
      bad_sum_percent = 0;

      // frames of 1 to 13 bytes, the shortest valid one, and every truncation of tagged IPv4 TCP
      // and IPv6 UDP frames
      send_truncations(new_flow(OTHER, 0, 0, 0), 5, 5, 0, 0);
      send_truncations(new_flow(IPV4, TCP, 2, 0), 6, 6, 8, 0);
      send_truncations(new_flow(IPV6, UDP, 2, 0), 5, 5, 8, 1);

      // third tag, and non-IP types after tags
      for (int k = 0; k < 4; k++) begin
        id = new_flow(OTHER, 0, 2, 0);
        build(id, 5, 5, 20, 60);
        poke16(20, chance(50) ? 16'h8100 : 16'h88A8);
        send(commit(MALFORMED, -1));
        send(packet(id, pick(30), 0));
      end

      // IPv4 header faults
      for (int version = 0; version < 16; version += 3) begin
        id = new_flow(IPV4, UDP, pick(3), 0);
        build(id, 5, 5, 10, 60);
        poke(built_l3, 8'(version << 4 | 5));
        reseal();
        send(commit(version == 4 ? VALID : MALFORMED, id));
      end
      for (ihl = 0; ihl < 5; ihl++) begin
        id = new_flow(IPV4, TCP, pick(3), 0);
        build(id, 5, 5, 10, 60);
        poke(built_l3, 8'(8'h40 | ihl));
        send(commit(MALFORMED, id));
      end

      // options up to IHL 15, with good and bad checksums
      for (ihl = 5; ihl <= 15; ihl++) begin
        id = new_flow(IPV4, chance(50) ? TCP : UDP, pick(3), 0);
        build(id, ihl, 5 + pick(3), pick(40), 60);
        send(commit(VALID, id));
        build(id, ihl, 5, pick(40), 60);
        spoil_checksum();
        send(commit(BAD_SUM, id));
      end

      // TCP data offsets 4 to 15
      for (int offset = 4; offset <= 15; offset++) begin
        id = new_flow(chance(50) ? IPV4 : IPV6, TCP, pick(3), 0);
        build(id, 5 + pick(3), offset, pick(20), 60);
        send(commit(offset < 5 ? MALFORMED : VALID, id));
      end

      // IPv4 total length below the header or beyond the frame
      id = new_flow(IPV4, UDP, pick(3), 0);
      build(id, 6, 5, 10, 60);
      poke16(built_l3 + 2, 16'd23);
      reseal();
      send(commit(MALFORMED, id));
      build(id, 5, 5, 10, 0);
      poke16(built_l3 + 2, half_at(built_start, built_l3 + 2) + 16'd1);
      reseal();
      send(commit(MALFORMED, id));
      build(id, 5, 5, 10, 0);
      send(commit(VALID, id));

      // transport header outside the IP packet but inside the frame
      id = new_flow(IPV4, TCP, pick(2), 0);
      build(id, 5, 5, 0, 80);
      poke16(built_l3 + 2, 16'd30);
      reseal();
      send(commit(MALFORMED, id));
      build(id, 5, 8, 0, 80);
      poke16(built_l3 + 2, 16'd48);
      reseal();
      send(commit(MALFORMED, id));
      id = new_flow(IPV4, UDP, pick(2), 0);
      build(id, 5, 5, 0, 80);
      poke16(built_l3 + 2, 16'd24);
      reseal();
      send(commit(MALFORMED, id));

      // padding after short IP packets
      for (int k = 0; k < 8; k++) begin
        id = new_flow(chance(50) ? IPV4 : IPV6, pick(3) == 0 ? 1 : chance(50) ? TCP : UDP, pick(3), 0);
        build(id, 5, 5, pick(8), 60 + pick(100));
        send(commit(VALID, id));
      end

      // IPv6 faults
      id = new_flow(IPV6, TCP, pick(3), 0);
      build(id, 5, 5, 10, 0);
      poke(built_l3, 8'h40 | pool[built_start + built_l3] & 8'h0F);
      send(commit(MALFORMED, id));
      build(id, 5, 5, 10, 0);
      poke16(built_l3 + 4, half_at(built_start, built_l3 + 4) + 16'd1);
      send(commit(MALFORMED, id));
      build(id, 5, 5, 0, 100);
      poke16(built_l3 + 4, 16'd12);
      send(commit(MALFORMED, id));
      id = new_flow(IPV6, UDP, pick(3), 0);
      build(id, 5, 5, 0, 100);
      poke16(built_l3 + 4, 16'd4);
      send(commit(MALFORMED, id));
      for (int k = 0; k < 8; k++) begin
        id = new_flow(IPV6, k < 4 ? 0 : k < 6 ? 43 : 59, pick(3), 0);
        build(id, 5, 5, pick(2) * pick(30), 0);
        send(commit(VALID, id));
      end

      // fragments, whose transport header is neither read nor checked
      for (int k = 0; k < 16; k++) begin
        id = new_flow(IPV4, chance(50) ? TCP : chance(50) ? UDP : 1, pick(3), 1);
        send(packet(id, pick(40), 0));
      end
      id = new_flow(IPV4, TCP, pick(3), 1);
      fragment_field = 16'h2000;
      build(id, 5, 5, 0, 60);
      poke16(built_l3 + 2, 16'd24);
      reseal();
      send(commit(VALID, id));
      build(id, 7, 5, 0, 60);
      poke(built_l4 + 12, 8'h10);
      send(commit(VALID, id));
      fragment_field = 16'h0000;

      // longest frames
      id = new_flow(OTHER, 0, 1, 0);
      build(id, 5, 5, MAX_LENGTH - 18, 0);
      send(commit(VALID, id));
      build(id, 5, 5, MAX_LENGTH - 17, 0);
      send(commit(MALFORMED, id));
      id = new_flow(IPV4, TCP, 0, 0);
      build(id, 5, 5, MAX_LENGTH - 54, 0);
      send(commit(VALID, id));
      build(id, 5, 5, 100, MAX_LENGTH + 2);
      send(commit(MALFORMED, id));
      build(id, 5, 5, 20000 - 54, 0);
      send(commit(MALFORMED, id));

      // ordinary traffic between the cases
      id = flow_count;
      for (int k = 0; k < 40; k++) void'(random_flow());
      for (int k = 0; k < 120; k++) send(packet(id + pick(40), pick(80), 0));
      while (traffic()) begin
        tick(100 + pick(200));
        register_activity();
      end
    endtask

    static task send_sequence(int ids [$]);
      foreach (ids[k]) send(packet(ids[k], 0, 1));
    endtask

    static task run_collide();
      int a, b, c, d, e, g, h, p, q, x, y, z;
      logic [31:0] hash;
      logic [63:0] entry_p, entry_q;
      logic [255:0] difference;
      gap_percent = 0;
      stall_percent = 0;

      // three flows on one bucket: both ways fill, the third is counted as full
      a = new_flow(IPV4, TCP, pick(2), 0);
      hash = flow_hash(a);
      b = fresh_in_bucket(hash[6:0]);
      c = fresh_in_bucket(hash[6:0]);
      send_sequence('{a, b, c, a, b, c, c, a, b});
      drain();

      // back-to-back packets of a new flow learn once and then hit
      d = fresh_in_bucket(empty_bucket());
      send_sequence('{d, d, d, d, d});

      // three new flows on one empty bucket, back to back
      hash[6:0] = 7'(empty_bucket());
      e = fresh_in_bucket(hash[6:0]);
      g = fresh_in_bucket(hash[6:0]);
      h = fresh_in_bucket(hash[6:0]);
      send_sequence('{e, g, h, e, g, h, h});
      drain();

      // same bucket and tag, different upper hash bits
      difference = colliding_difference();
      p = new_flow(IPV6, TCP, pick(3), 0);
      flows[flow_count] = flows[p];
      flows[flow_count].source ^= difference[255:128];
      flows[flow_count].destination ^= difference[127:0];
      q = flow_count++;
      entry_p = flow_entry(p);
      entry_q = flow_entry(q);
      hash = flow_hash(p) ^ flow_hash(q);
      if (entry_p[31:0] != entry_q[31:0] || hash[6:0] != 0 || entry_p[56:32] == entry_q[56:32])
        fail("bench: flows meant to share bucket and tag do not");
      send_sequence('{p, q, p, q, q, p});
      drain();

      // a secret of zeros gives every flow one hash, told apart by the tag
      for (int k = 0; k <= 10; k++) write_reg(6'(RSS_KEY + k), 32'h0);
      x = random_flow();
      y = random_flow();
      z = random_flow();
      send_sequence('{x, y, z, x, y, z, z, y});
      drain();
      for (int k = 0; k <= 10; k++) write_reg(6'(RSS_KEY + k), SECRET_RESET);
    endtask

    static task run_table();
      int first, second, row, id, bucket, c1, c2, y;
      logic [31:0] hash;
      gap_percent = 20;
      stall_percent = 20;
      first = flow_count;
      for (int k = 0; k < 40; k++) void'(random_flow());

      // reads in traffic
      for (int k = 0; k < 160; k++) send(packet(first + pick(40), pick(120), 0));
      while (traffic()) begin
        tick(10 + pick(30));
        if (chance(60)) begin
          table_read(0, busy_row());
        end else begin
          row = known_counter_row();
          if (row >= 0) table_read(1, row);
        end
      end

      // deletes in traffic
      for (int k = 0; k < 160; k++) send(packet(first + pick(40), pick(120), 0));
      while (traffic()) begin
        tick(10 + pick(40));
        row = busy_row();
        if (rows[row][63] && !row_pending(row)) table_write(0, row, 64'h0);
      end
      drain();

      // learning switched off and on in traffic
      second = flow_count;
      for (int k = 0; k < 30; k++) void'(random_flow());
      for (int k = 0; k < 160; k++) send(packet(chance(50) ? first + pick(40) : second + pick(30), pick(120), 0));
      tick(100);
      write_reg(CONTROL, 32'h0);
      tick(200 + pick(100));
      write_reg(CONTROL, 32'h1);
      drain();

      // a full bucket while learning is switched
      bucket = -1;
      for (int b = 0; b < 128 && bucket < 0; b++) if (rows[2 * b][63] && rows[2 * b + 1][63]) bucket = b;
      if (bucket < 0) begin
        bucket = empty_bucket();
        send(packet(fresh_in_bucket(bucket), 0, 1));
        send(packet(fresh_in_bucket(bucket), 0, 1));
        drain();
      end
      c1 = fresh_in_bucket(bucket);
      c2 = fresh_in_bucket(bucket);
      for (int k = 0; k < 40; k++) send(packet(chance(40) ? c1 : chance(40) ? c2 : first + pick(40), pick(40), 1));
      tick(40);
      write_reg(CONTROL, 32'h0);
      tick(30 + pick(20));
      write_reg(CONTROL, 32'h1);
      tick(30 + pick(20));
      write_reg(CONTROL, 32'h0);
      tick(20);
      write_reg(CONTROL, 32'h1);
      drain();

      // software insert, with a counter row about to wrap
      id = fresh_in_bucket(empty_bucket());
      hash = flow_hash(id);
      row = 2 * hash[6:0] + pick(2);
      table_write(1, row, {24'hFF_FFFF, 40'hFF_FFFF_FFF0});
      table_write(0, row, flow_entry(id));
      table_read(0, row);
      table_read(1, row);
      for (int k = 0; k < 3; k++) send(packet(id, pick(40), 1));
      drain();

      // counter rows cleared by software while other flows are in flight
      for (int k = 0; k < 120; k++) send(packet(first + pick(40), pick(120), 0));
      tick(50);
      for (int clears = 0; clears < 3; clears++) begin
        y = -1;
        for (int tries = 0; tries < 200 && y < 0; tries++) begin
          id = first + pick(40);
          row = row_of_flow(id);
          if (row >= 0 && count_known[row] && !bucket_busy(row / 2)) y = id;
        end
        if (y >= 0) begin
          table_write(1, row, 64'h0);
          table_read(1, row);
          for (int k = 0; k < 3; k++) send(packet(y, pick(40), 0));
        end
        tick(30);
      end
      drain();

      // the secret changed while idle
      for (int k = 0; k <= 10; k++) write_reg(6'(RSS_KEY + k), random());
      for (int k = 0; k < 120; k++) send(packet(first + pick(40), pick(100), 0));
      while (traffic()) begin
        tick(50 + pick(100));
        register_activity();
      end
    endtask

    static task read_all();
      for (int address = 0; address < 64; address++) read_reg(6'(address));
    endtask

    static task run_regs();
      logic [31:0] patterns [5];
      int id, f;
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, random()};

      // reset values, then every read-write register
      read_all();
      foreach (patterns[p]) begin
        write_reg(CONTROL, patterns[p]);
        write_reg(SCRATCH, patterns[p]);
        write_reg(TABLE_HI, patterns[p]);
        write_reg(TABLE_LO, ~patterns[p]);
        for (int k = 0; k <= 10; k++) write_reg(6'(RSS_KEY + k), patterns[p] ^ (32'h0101_0101 * k));
        read_all();
      end

      // table commands, which start an access when written
      write_reg(TABLE_HI, 32'h8123_4567);
      write_reg(TABLE_LO, random());
      write_reg(TABLE_CMD, 32'hFFFF_FFFF);
      read_reg(TABLE_CMD);
      write_reg(TABLE_CMD, 32'hFFFF_FDFF);
      read_all();
      write_reg(TABLE_CMD, 32'h0000_02AA);
      table_read(0, 8'hAA);
      table_write(0, 8'hAA, 64'h0);
      table_read(0, 8'hAA);
      write_reg(TABLE_CMD, 32'h0000_0155);
      read_reg(TABLE_HI);
      read_reg(TABLE_LO);
      read_reg(TABLE_CMD);

      // read-only and unmapped addresses ignore writes
      for (int address = 0; address < 64; address++)
        if (address == INFO || address >= TABLE_LO + 1 && address < RSS_KEY || address > RSS_KEY + 10)
          write_reg(6'(address), chance(50) ? 32'hFFFF_FFFF : random());
      read_all();

      // hash vectors of the specification
      write_reg(CONTROL, 32'h1);
      for (int k = 0; k <= 10; k++) write_reg(6'(RSS_KEY + k), SECRET_RESET);
      id = new_flow(OTHER, 0, 0, 0);
      flows[id].ethertype = 16'h8000;
      f = packet(id, 10, 1);
      if (frames[f].fixed[95:64] != SECRET_RESET) fail("model: hash of the first key bit");
      send(f);
      flows[id].ethertype = 16'h4000;
      f = packet(id, 10, 1);
      if (frames[f].fixed[95:64] != {SECRET_RESET[30:0], SECRET_RESET[31]}) fail("model: hash of the second key bit");
      send(f);
      drain();
      write_reg(RSS_KEY, 32'h8000_0001);
      write_reg(RSS_KEY + 1, 32'h1234_5678);
      write_reg(RSS_KEY + 10, 32'hFFFF_FFFF);
      flows[id].ethertype = 16'h8000;
      send(packet(id, 10, 1));
      flows[id].ethertype = 16'h0001;
      flows[id].vlan = 12'hFFF;
      flows[id].tags = 2'd1;
      send(packet(id, 10, 1));
      for (int k = 0; k < 20; k++) send(packet(random_flow(), pick(40), 0));
      drain();

      // statistics while traffic flows, with requests back to back
      gap_percent = 20;
      stall_percent = 20;
      bad_sum_percent = 10;
      for (int k = 0; k < 80; k++) begin
        id = random_flow();
        if (chance(15)) begin
          build(id, 5, 5, 10, 0);
          truncate(1 + pick(40));
          send(commit(ANY, id));
        end else begin
          send(packet(id, pick(60), 0));
        end
      end
      while (traffic()) begin
        int ids [$];
        tick(pick(30));
        for (int k = 0; k < 4; k++) ids.push_back(post(0, 6'(PACKETS + pick(10)), 32'h0));
        ids.push_back(post(1, SCRATCH, random()));
        ids.push_back(post(0, SCRATCH, 32'h0));
        foreach (ids[k]) finish_request(ids[k]);
      end
      drain();
      read_all();
    endtask

    static task check_first_cycle(int f, int request);
      int waited = 0;
      finish_request(request);
      if (reg_status[request] != 1 || accept_release_edge > 300)
        fail($sformatf("register access offered at the release taken after edge %0d", accept_release_edge));
      while (start_release_edge[f] < 0 && waited < 400) begin
        tick();
        waited++;
      end
      if (start_release_edge[f] < 0 || start_release_edge[f] > 300)
        fail($sformatf("frame offered at the release taken after edge %0d", start_release_edge[f]));
    endtask

    static task release_with_offers(int first);
      int f, request;
      release_reset();
      f = packet(first + pick(40), pick(60), 0);
      start_release_edge[f] = -1;
      send(f);
      request = post(0, CONTROL, 32'h0);
      check_first_cycle(f, request);
    endtask

    static task run_reset();
      int first = flow_count, id;
      gap_percent = 20;
      stall_percent = 30;
      for (int k = 0; k < 40; k++) void'(random_flow());

      // in mid-traffic
      for (int k = 0; k < 200; k++) send(packet(first + pick(40), pick(100), 0));
      tick(300 + pick(300));
      assert_reset();
      tick(1 + pick(4));
      release_with_offers(first);
      for (int k = 0; k < 60; k++) send(packet(first + pick(40), pick(100), 0));
      tick(200 + pick(100));

      // during a table access
      write_reg(TABLE_HI, 32'h8000_0000 | random() & 32'h01FF_FFFF);
      write_reg(TABLE_LO, random());
      id = post(1, TABLE_CMD, 32'h200 | pick(256));
      while (!(reg_phase == 2 && current.id == 16'(id)) && reg_status[id] == 0) tick();
      #(period_ns * 0.2);
      set_reset(0);
      tick(2);
      release_with_offers(first);

      // during the sweep
      wait_release(100 + pick(100));
      assert_reset();
      tick(2);
      release_with_offers(first);

      // with every stage full and the output stalled
      for (int k = 0; k < 80; k++) send(packet(first + pick(40), pick(40), 0));
      tick(100);
      hold_output = 1;
      tick(150);
      assert_reset();
      tick(3);
      hold_output = 0;
      release_with_offers(first);

      // traffic after the last release
      for (int k = 0; k < 120; k++) send(packet(first + pick(40), pick(100), 0));
      while (traffic()) begin
        tick(100 + pick(100));
        register_activity();
      end
    endtask

    static task run();
      @(negedge clk);
      self_test();
      power_on();
      case (test)
        "workload": run_workload();
        "stalls": run_stalls();
        "linerate": run_linerate();
        "malformed": run_malformed();
        "collide": run_collide();
        "table": run_table();
        "regs": run_regs();
        "reset": run_reset();
        default: fail($sformatf("unknown test %s", test));
      endcase
      closing();
      $display("%s: %0d frames, %0d descriptors since the last reset, %0d cycles", test, frame_count, taken_seq, cycle_count);
      $display("FIGURE cycles %0d", cycle_count);
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL: %0d errors", errors);
      $finish;
    endtask
  endclass

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle_count, text);
    if (errors == 20) begin
      $display("BENCH FAIL: too many errors, run stopped");
      $finish;
    end
  endfunction

  // A planted fault turns one check against a correct design, to show that the check can fail.
  function automatic bit planted(string name);
    return plant == name;
  endfunction
  function automatic int unsigned random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int span);
    return span <= 1 ? 0 : int'(random() % span);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic void put8(logic [7:0] value);
    if (pool_top >= POOL) begin
      fail("bench frame store is full");
      $finish;
    end
    pool[pool_top++] = value;
  endfunction

  function automatic void put16(logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endfunction

  function automatic void put32(logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endfunction

  function automatic void put_random(int count);
    for (int k = 0; k < count; k++) put8(8'(random()));
  endfunction

  function automatic logic [7:0] byte_at(int start, int offset);
    return pool[start + offset];
  endfunction

  function automatic logic [15:0] half_at(int start, int offset);
    return {pool[start + offset], pool[start + offset + 1]};
  endfunction

  function automatic logic [31:0] word32_at(int start, int offset);
    return {half_at(start, offset), half_at(start, offset + 2)};
  endfunction

  function automatic void set_checksum(int header, int ihl);
    int unsigned sum = 0;
    pool[header + 10] = 8'h00;
    pool[header + 11] = 8'h00;
    for (int k = 0; k < ihl * 2; k++) sum += {pool[header + 2 * k], pool[header + 2 * k + 1]};
    while (sum > 32'hFFFF) sum = (sum & 32'hFFFF) + (sum >> 16);
    {pool[header + 10], pool[header + 11]} = ~16'(sum);
  endfunction

  // recipe mutations
  function automatic void poke(int offset, logic [7:0] value);
    pool[built_start + offset] = value;
  endfunction

  function automatic void poke16(int offset, logic [15:0] value);
    poke(offset, value[15:8]);
    poke(offset + 1, value[7:0]);
  endfunction

  function automatic void truncate(int bytes);
    pool_top = built_start + bytes;
  endfunction

  // One bit flipped can never turn 0x0000 into 0xFFFF, so the sum is always wrong.
  function automatic void spoil_checksum();
    int position = built_start + built_l3 + 10 + pick(2);
    pool[position] = pool[position] ^ 8'(1 << pick(8));
  endfunction

  function automatic void reseal();
    set_checksum(built_start + built_l3, pool[built_start + built_l3] & 8'h0F);
  endfunction

  // flows
  function automatic int new_flow(int kind, int protocol, int tags, bit fragment);
    flow_t flow = '0;
    if (flow_count >= FLOWS) begin
      fail("bench flow table is full");
      $finish;
    end
    flow.kind = 2'(kind);
    flow.tags = 2'(tags);
    flow.vlan = tags != 0 ? 12'(random()) : 12'h000;
    flow.fragment = fragment;
    if (kind == OTHER) flow.ethertype = OTHER_TYPES[pick(8)];
    if (kind == IPV4) begin
      flow.source = 128'(random());
      flow.destination = 128'(random());
    end
    if (kind == IPV6) begin
      flow.source = {random(), random(), random(), random()};
      flow.destination = {random(), random(), random(), random()};
    end
    if (kind != OTHER) flow.protocol = 8'(protocol);
    if (kind != OTHER && !fragment && (protocol == TCP || protocol == UDP)) begin
      flow.source_port = 16'(random());
      flow.destination_port = 16'(random());
    end
    flows[flow_count] = flow;
    return flow_count++;
  endfunction

  function automatic int random_flow();
    int roll = pick(100);
    int tags = chance(60) ? 0 : chance(60) ? 1 : 2;
    if (roll < 33) return new_flow(IPV4, TCP, tags, 0);
    if (roll < 50) return new_flow(IPV4, UDP, tags, 0);
    if (roll < 55) return new_flow(IPV4, chance(50) ? 1 : 47, tags, 0);
    if (roll < 61) return new_flow(IPV4, chance(50) ? TCP : UDP, tags, 1);
    if (roll < 76) return new_flow(IPV6, TCP, tags, 0);
    if (roll < 87) return new_flow(IPV6, UDP, tags, 0);
    if (roll < 91) return new_flow(IPV6, chance(50) ? 58 : 59, tags, 0);
    return new_flow(OTHER, 0, tags, 0);
  endfunction

  // key as the flow record gives it, a cross-check of the parser model
  function automatic logic [319:0] flow_key(int id);
    flow_t flow = flows[id];
    logic [63:0] word [5];
    for (int k = 0; k < 5; k++) word[k] = '0;
    case (flow.kind)
      IPV4: begin
        word[1] = {32'b0, flow.source[31:0]};
        word[3] = {32'b0, flow.destination[31:0]};
      end
      IPV6: begin
        word[0] = flow.source[127:64];
        word[1] = flow.source[63:0];
        word[2] = flow.destination[127:64];
        word[3] = flow.destination[63:0];
      end
      default: word[0] = {flow.ethertype, 48'b0};
    endcase
    word[4] = {flow.source_port, flow.destination_port, flow.protocol, flow.vlan, flow.kind, 10'b0};
    return {word[0], word[1], word[2], word[3], word[4]};
  endfunction

  // Toeplitz hash and CRC-32C, bit by bit
  function automatic logic [31:0] toeplitz(logic [319:0] key, logic [351:0] window);
    logic [31:0] hash = '0;
    for (int i = 0; i < 320; i++)
      if (key[319 - i]) hash ^= window[351 - i -: 32];
    return hash;
  endfunction

  function automatic logic [31:0] crc32c(logic [319:0] key, logic [31:0] start, int words);
    logic [31:0] crc = start;
    for (int w = 0; w < words; w++)
      for (int b = 0; b < 64; b++)
        crc = (crc[0] ^ key[(4 - w) * 64 + b]) ? (crc >> 1) ^ 32'h82F6_3B78 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] flow_hash(int id);
    return toeplitz(flow_key(id), secret);
  endfunction

  function automatic logic [63:0] flow_entry(int id);
    logic [319:0] key = flow_key(id);
    logic [31:0] hash = toeplitz(key, secret);
    return {1'b1, 6'b0, hash[31:7], crc32c(key, '1, 5)};
  endfunction

  function automatic int commit(int outcome, int id);
    int f = frame_count;
    if (f >= FRAMES) begin
      fail("bench frame table is full");
      $finish;
    end
    frame_count++;
    frames[f].start = built_start;
    frames[f].bytes = pool_top - built_start;
    Bench::parse(f);
    if ((outcome == VALID || outcome == BAD_SUM)
        && (frames[f].malformed || frames[f].fixed[46] != (outcome == BAD_SUM)))
      fail($sformatf("model: frame %0d of flow %0d parsed as %h against recipe %0d", f, id, frames[f].fixed, outcome));
    if (outcome == MALFORMED && !frames[f].malformed)
      fail($sformatf("model: frame %0d should be malformed, parsed as %h", f, frames[f].fixed));
    if ((outcome == VALID || outcome == BAD_SUM) && id >= 0 && frames[f].key != flow_key(id))
      fail($sformatf("model: frame %0d key %h differs from its flow record %h", f, frames[f].key, flow_key(id)));
    return f;
  endfunction

  function automatic void send(int f);
    offer.push_back(f);
  endfunction

  function automatic int payload_size();
    int roll = pick(100);
    if (roll < 70) return pick(64);
    if (roll < 92) return 64 + pick(400);
    return 400 + pick(1100);
  endfunction

  function automatic int packet(int id, int payload, bit plain);
    int ihl = !plain && chance(12) ? 6 + pick(10) : 5;
    int data_offset = !plain && chance(12) ? 6 + pick(10) : 5;
    int outcome = VALID;
    case (pick(3))
      0: fragment_field = 16'h2000;
      1: fragment_field = 16'h2000 | 16'(1 + pick(8000));
      default: fragment_field = 16'(1 + pick(8000));
    endcase
    Bench::build(id, ihl, data_offset, payload, 60);
    if (flows[id].kind == IPV4 && !plain && chance(bad_sum_percent)) begin
      spoil_checksum();
      outcome = BAD_SUM;
    end
    return commit(outcome, id);
  endfunction

  function automatic int words_of(int f);
    return (frames[f].bytes + 7) / 8;
  endfunction

  function automatic logic [63:0] frame_word(int f, int index);
    logic [63:0] word = '0;
    for (int k = 0; k < 8; k++) begin
      int position = index * 8 + k;
      word = {word[55:0], position < frames[f].bytes ? pool[frames[f].start + position] : 8'(random())};
    end
    return word;
  endfunction

  function automatic outcome_t look_up(int f, int seen);
    outcome_t result = '0;
    logic [31:0] hash = frames[f].fixed[95:64];
    int bucket = hash[6:0];
    logic [63:0] way [2];
    logic [63:0] entry = {1'b1, 6'b0, hash[31:7], frames[f].tag};
    bit enabled = learn;
    way[0] = rows[2 * bucket];
    way[1] = rows[2 * bucket + 1];
    for (int k = 0; k < seen; k++)
      if (changes[k].control) enabled = changes[k].value[0];
      else if (changes[k].row[7:1] == 7'(bucket)) way[changes[k].row[0]] = changes[k].value;
    for (int w = 0; w < 2; w++)
      if (!result.hit && way[w][63] && way[w][56:0] == entry[56:0]) begin
        result.hit = 1;
        result.flow = 8'(2 * bucket + w);
      end
    for (int w = 0; w < 2; w++)
      if (!result.hit && !result.learned && enabled && !way[w][63]) begin
        result.learned = 1;
        result.flow = 8'(2 * bucket + w);
      end
    result.full = !result.hit && !result.learned && enabled;
    return result;
  endfunction

  function automatic logic [95:0] with_outcome(logic [95:0] fixed, outcome_t result);
    fixed[63:56] = result.flow;
    fixed[55] = result.hit;
    fixed[54] = result.learned;
    fixed[53] = result.hit || result.learned;
    return fixed;
  endfunction

  function automatic logic [64:0] row_value(int slot);
    logic [63:0] value;
    if (slot_counter[slot]) return {count_known[slot_row[slot]], counts[slot_row[slot]]};
    value = rows[slot_row[slot]];
    foreach (changes[k])
      if (!changes[k].control && changes[k].row == slot_row[slot]) value = changes[k].value;
    return {1'b1, value};
  endfunction

  function automatic string describe(int f, logic [95:0] expected, logic [95:0] seen);
    string text = $sformatf("frame %0d (%0d bytes): descriptor %h, expected %h, differing in",
                            f, frames[f].bytes, seen, expected);
    logic [95:0] differ = expected ^ seen;
    if (differ[95:64] != 0) text = {text, " hash"};
    if (differ[63:56] != 0) text = {text, " flow"};
    if (differ[55]) text = {text, " hit"};
    if (differ[54]) text = {text, " learned"};
    if (differ[53]) text = {text, " counted"};
    if (differ[52:51] != 0) text = {text, " l3"};
    if (differ[50:49] != 0) text = {text, " l4"};
    if (differ[48:47] != 0) text = {text, " tags"};
    if (differ[46]) text = {text, " csum_error"};
    if (differ[45]) text = {text, " malformed"};
    if (differ[44]) text = {text, " fragment"};
    if (differ[43:37] != 0) text = {text, " l3_offset"};
    if (differ[36:30] != 0) text = {text, " l4_offset"};
    if (differ[29:22] != 0) text = {text, " payload_offset"};
    if (differ[21:14] != 0) text = {text, " tcp_flags"};
    if (differ[13:0] != 0) text = {text, " length"};
    return text;
  endfunction

  function automatic int post(bit write, logic [5:0] address, logic [31:0] data);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.id = 16'(reg_serial++);
    reg_status[request.id] = 0;
    requests.push_back(request);
    return request.id;
  endfunction

  function automatic bit traffic();
    return offer.size() != 0 || started.size() != 0;
  endfunction

  function automatic int known_counter_row();
    for (int tries = 0; tries < 64; tries++) begin
      int row = pick(256);
      if (rows[row][63] && count_known[row]) return row;
    end
    return -1;
  endfunction

  // A row is written again only once its last write has settled. A packet that learns into the
  // row between two writes gives the same descriptor in either order, so the model could not tell
  // what the row holds.
  function automatic bit row_pending(int row);
    foreach (changes[k])
      if (!changes[k].control && changes[k].row == 8'(row)) return 1;
    return 0;
  endfunction

  function automatic bit bucket_busy(int bucket);
    foreach (offer[k])
      if (!frames[offer[k]].malformed && frames[offer[k]].fixed[70:64] == 7'(bucket)) return 1;
    foreach (started[k])
      if (!frames[started[k]].malformed && frames[started[k]].fixed[70:64] == 7'(bucket)) return 1;
    return 0;
  endfunction

  function automatic int row_of_flow(int id);
    logic [63:0] entry = flow_entry(id);
    for (int row = 0; row < 256; row++)
      if (rows[row][63] && rows[row][56:0] == entry[56:0]) return row;
    return -1;
  endfunction

  function automatic int fresh_in_bucket(int bucket);
    logic [31:0] hash;
    for (int tries = 0; tries < 20000; tries++) begin
      int id = new_flow(IPV4, chance(50) ? TCP : UDP, pick(2), 0);
      hash = flow_hash(id);
      if (hash[6:0] == 7'(bucket)) return id;
      flow_count--;
    end
    fail("bench: no flow found for a bucket");
    return 0;
  endfunction

  function automatic int empty_bucket();
    for (int tries = 0; tries < 1000; tries++) begin
      int bucket = pick(128);
      if (!rows[2 * bucket][63] && !rows[2 * bucket + 1][63]) return bucket;
    end
    return pick(128);
  endfunction

  function automatic int short_frame(int id);
    Bench::build(id, 5, 5, 0, 60);
    truncate(60);
    return commit(ANY, id);
  endfunction

  // key difference that leaves bucket and tag alone but changes the upper hash bits
  function automatic logic [255:0] colliding_difference();
    logic [38:0] basis [39];
    logic [255:0] combination [39];
    bit used [39];
    for (int k = 0; k < 39; k++) used[k] = 0;
    for (int i = 0; i < 256; i++) begin
      logic [319:0] key = '0;
      logic [31:0] hash;
      logic [38:0] vector;
      logic [255:0] mix = '0;
      bit placed = 0;
      key[64 + i] = 1'b1;
      mix[i] = 1'b1;
      hash = toeplitz(key, secret);
      vector = {hash[6:0], crc32c(key, '0, 5)};
      for (int p = 38; p >= 0; p--)
        if (!placed && vector[p]) begin
          if (!used[p]) begin
            basis[p] = vector;
            combination[p] = mix;
            used[p] = 1;
            placed = 1;
          end else begin
            vector ^= basis[p];
            mix ^= combination[p];
          end
        end
      if (!placed) begin
        hash = toeplitz({mix, 64'b0}, secret);
        if (hash[31:7] != 0) return mix;
      end
    end
    fail("bench: no colliding key difference found");
    return '0;
  endfunction

  function automatic int busy_row();
    if (started.size() != 0) begin
      int f = started[pick(started.size())];
      if (!frames[f].malformed) return 2 * frames[f].fixed[70:64] + pick(2);
    end
    return pick(256);
  endfunction

  // edge bookkeeping
  always @(posedge clk) begin
    rst_at_edge = rst_n;
    if (!rst_n) begin
      release_edges = 0;
      reset_edges++;
    end else begin
      release_edges++;
    end
  end

  always @(negedge clk) begin
    Bench::cycle();
    {in_valid, in_data, in_last, in_empty, out_ready, reg_valid, reg_write, reg_addr, reg_wdata} = drive;
  end

  always @(reset_change) rst_n = reset_level;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      for (int k = 0; k < test.len(); k++) seed = seed * 31 + test[k];
    state = seed ^ 32'h9E37_79B9;
    if (state == 0) state = 1;
    for (int row = 0; row < 256; row++) begin
      rows[row] = '0;
      counts[row] = '0;
      count_known[row] = 0;
    end
    for (int k = 0; k < 9; k++) begin
      stats[k] = '0;
      stats_before[k] = '0;
    end
    for (int s = 0; s < SLOTS; s++) slot_busy[s] = 0;
    fork
      forever #(period_ns / 2) clk = ~clk;
    join_none
    fork
      begin
        #(period_ns * 400000);
        fail($sformatf("watchdog: run %s did not finish", test));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  initial Bench::run();
endmodule
