// Self-checking testbench of the packet buffer

module pktbuf_tb;

`ifdef MINI
  localparam int PORTS = 2, QUEUES = 2, BANKS = 2, CELLS = 32, MAX_WORDS = 8, COUNT_BITS = 12;
  localparam int QW = 1;
`elsif SMALL
  localparam int PORTS = 1, QUEUES = 2, BANKS = 2, CELLS = 16, MAX_WORDS = 4, COUNT_BITS = 8;
  localparam int QW = 1;
`elsif V2
  localparam int PORTS = 4, QUEUES = 4, BANKS = 12, CELLS = 256, MAX_WORDS = 64, COUNT_BITS = 32;
  localparam int QW = 2;
`else
  localparam int PORTS = 4, QUEUES = 3, BANKS = 12, CELLS = 256, MAX_WORDS = 64, COUNT_BITS = 32;
  localparam int QW = 2;
`endif
  localparam int PW = PORTS > 1 ? $clog2(PORTS) : 1;
  localparam int NQ = PORTS * QUEUES;
  localparam int QUANTUM = 64;
  localparam int RESERVE = MAX_WORDS / (BANKS - 1) + 1;

  // register map
  localparam int INFO = 'h000, FREE = 'h001, SCRATCH = 'h002, CONTROL = 'h003;
  localparam int PORT_BASE = 'h040, QUEUE_BASE = 'h100;

  // ports
  logic                clk_core = 0, clk_line = 0, clk_reg = 0;
  logic                rst_core_n = 0, rst_line_n = 0, rst_reg_n = 0;
  logic [PORTS-1:0]    rx_valid = '0, rx_ready, rx_last = '0;
  logic [PORTS*32-1:0] rx_data = '0;
  logic [PORTS*PW-1:0] rx_dest = '0;
  logic [PORTS*QW-1:0] rx_queue = '0;
  logic [PORTS-1:0]    tx_valid, tx_ready = '0, tx_last, tx_abort;
  logic [PORTS*32-1:0] tx_data;
  logic [PORTS*QW-1:0] tx_queue;
  logic                reg_valid = 0, reg_ready, reg_write = 0, reg_done;
  logic [9:0]          reg_addr = '0;
  logic [31:0]         reg_wdata = '0, reg_rdata;

`ifdef MINI
  pktbuf_mini dut (.*);
`elsif SMALL
  pktbuf_small dut (.*);
`elsif V2
  pktbuf_v2 dut (.*);
`else
  pktbuf dut (.*);
`endif

  // run settings
  string       test = "workload";
  int unsigned seed = 1;
  int          core_ps = 940, line_ps = 1000, reg_ps = 2000;
  int          errors = 0;
  bit          armed = 0;
  real         reg_setup_ns = 0.6;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL %0t: %s", $realtime, text);
  endfunction

  // own generator, so runs repeat on any simulator
  int unsigned state = 1;
  function automatic int unsigned random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(int span);
    return span <= 1 ? 0 : int'(random() % span);
  endfunction

  initial begin
    real period_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("core_ps=%d", core_ps))
      if ($value$plusargs("period_ns=%f", period_ns)) core_ps = $rtoi(period_ns * 1000.0 + 0.5);
    void'($value$plusargs("line_ps=%d", line_ps));
    void'($value$plusargs("reg_ps=%d", reg_ps));
    if (reg_setup_ns > 0.3 * reg_ps / 1000.0) reg_setup_ns = 0.3 * reg_ps / 1000.0;
    state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (state == 0) state = 1;
  end

  // clocks, each with its own phase
  initial begin
    #1;
    forever begin
      #(core_ps / 2000.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #1.37;
    forever begin
      #(line_ps / 2000.0) clk_line = ~clk_line;
    end
  end

  initial begin
    #1.71;
    forever begin
      #(reg_ps / 2000.0) clk_reg = ~clk_reg;
    end
  end

  // watchdog
  initial begin
    #400us;
    fail($sformatf("watchdog: test %s did not finish", test));
    $display("BENCH FAIL");
    $finish;
  end

  // Outputs as the registers outside see them. The SDC leaves the far side
  // 300 ps of each line period and 600 ps of the 2000 ps register period
  // (30% where the register clock is faster), so every handshake is decided
  // from the value that long before the edge. Between edges an output must
  // hold still unless its own domain's reset clears it.
  localparam real LINE_SETUP_NS = 0.3;

  typedef struct packed {
    logic [PORTS-1:0]    rx_ready, tx_valid, tx_last, tx_abort;
    logic [PORTS*QW-1:0] tx_queue;
    logic [PORTS*32-1:0] tx_data;
  } line_view_t;

  typedef struct packed {
    logic        ready, done;
    logic [31:0] rdata;
  } reg_view_t;

  line_view_t line_seen = '0, line_after = '0, line_before = '0;
  reg_view_t  reg_seen = '0, reg_after = '0, reg_before = '0;
  int         line_falls = 0, reg_falls = 0, line_mark = 0, reg_mark = 0;
  bit         line_held = 0, reg_held = 0;

  always @(negedge rst_line_n) line_falls++;
  always @(negedge rst_reg_n) reg_falls++;

  always @(posedge clk_line) begin
    #0.001;
    line_after = {rx_ready, tx_valid, tx_last, tx_abort, tx_queue, tx_data};
    line_held  = rst_line_n;
    line_mark  = line_falls;
    #(line_ps / 1000.0 - LINE_SETUP_NS - 0.001);
    line_seen = {rx_ready, tx_valid, tx_last, tx_abort, tx_queue, tx_data};
    #(LINE_SETUP_NS - 0.001);
    line_before = {rx_ready, tx_valid, tx_last, tx_abort, tx_queue, tx_data};
    if (armed && line_held && rst_line_n && line_falls == line_mark) begin
      string changed;
      changed = "";
      for (int p = 0; p < PORTS; p++) begin
        if (line_after.rx_ready[p] !== line_before.rx_ready[p])
          changed = {changed, $sformatf(" rx_ready[%0d]", p)};
        if (line_after.tx_valid[p] !== line_before.tx_valid[p])
          changed = {changed, $sformatf(" tx_valid[%0d]", p)};
        else if (line_after.tx_valid[p] &&
                 (line_after.tx_abort[p] !== line_before.tx_abort[p] ||
                  line_after.tx_last[p] !== line_before.tx_last[p] ||
                  line_after.tx_queue[p*QW +: QW] !== line_before.tx_queue[p*QW +: QW] ||
                  line_after.tx_data[p*32 +: 32] !== line_before.tx_data[p*32 +: 32]))
          changed = {changed, $sformatf(" tx word %0d", p)};
      end
      if (changed != "") fail({"changed between line edges:", changed});
    end
  end

  always @(posedge clk_reg) begin
    #0.001;
    reg_after = {reg_ready, reg_done, reg_rdata};
    reg_held  = rst_reg_n;
    reg_mark  = reg_falls;
    #(reg_ps / 1000.0 - reg_setup_ns - 0.001);
    reg_seen = {reg_ready, reg_done, reg_rdata};
    #(reg_setup_ns - 0.001);
    reg_before = {reg_ready, reg_done, reg_rdata};
    if (armed && reg_held && rst_reg_n && reg_falls == reg_mark && reg_after !== reg_before)
      fail($sformatf("register port outputs changed between register edges (ready %b to %b, done %b to %b)",
                     reg_after.ready, reg_before.ready, reg_after.done, reg_before.done));
  end

  // packet book
  typedef struct {
    int      source, serial, dest, queue, words;
    bit      oversize;
    int      position;
    int      epoch;
    bit      started, complete, cut, delivered;
    realtime complete_at, delivered_at;
  } packet_t;

  packet_t     book [int];
  int          stream_length [PORTS][PORTS][QUEUES];
  int          stream_delivered [PORTS][PORTS][QUEUES];
  // fixed rows, because rows of queues share storage in some simulators
  localparam int LOG = 4096;
  int          received [PORTS][LOG];
  int          received_count [PORTS];
  int          accepted_order [PORTS][LOG];
  int          accepted_count [PORTS];
  int          oversize_sent [PORTS];
  int          core_epoch = 0;
  realtime     reset_at = 0, release_at = 0;
  bit          resetting = 0;
  int          rx_cut_low [PORTS], rx_cut_high [PORTS];
  int          core_resets = 0, reg_resets = 0;
  int          delivered_packets = 0, delivered_words = 0, aborts = 0, lost_packets = 0;
  int          cut_packets = 0;
  bit          core_fall_pending = 0;
  realtime     first_core_edge_at = 0, line_stop_at = 0;
  int          line_edges_after = 1000, reg_edges_after = 1000;

  function automatic bit line_stopping();
    return core_fall_pending || line_edges_after <= 4;
  endfunction

  function automatic int packet_id(int source, int serial);
    return source * 65536 + serial;
  endfunction

  function automatic logic [31:0] word_of(int source, int serial, int words, int index);
    int unsigned mix;
    if (index == 0) return {4'(source), 12'(serial), 8'(words), 8'h5a};
    mix = (source + 1) * 32'h9e37_79b1 ^ (serial + 7) * 32'h85eb_ca77 ^ index * 32'hc2b2_ae3d;
    mix ^= mix >> 15;
    return mix * 32'h2c1b_3c6d;
  endfunction

  // traffic settings
  int send_quota [PORTS];
  int fixed_dest [PORTS];
  int fixed_queue [PORTS];
  int fixed_words [PORTS];
  int rx_stall = 20, tx_stall = 20;
  bit hold_tx = 0;
  int oversize_percent = 0;
  int length_cap = MAX_WORDS;
`ifdef V2
  bit dest_in_turn = 0;
`endif

  // packets given one by one, ahead of the random ones
  localparam int PLAN = 4;
  int plan_count [PORTS], plan_next [PORTS];
  int plan_dest [PORTS][PLAN], plan_queue [PORTS][PLAN], plan_words [PORTS][PLAN];

  // sender state
  bit send_have [PORTS];
  int send_id [PORTS];
  int send_index [PORTS];
  int send_serial [PORTS];

  // Every table starts empty, whatever the simulator fills it with.
  initial begin
    for (int p = 0; p < PORTS; p++) begin
      send_have[p]      = 0;
      send_id[p]        = 0;
      send_index[p]     = 0;
      send_serial[p]    = 0;
      send_quota[p]     = 0;
      fixed_dest[p]     = -1;
      fixed_queue[p]    = -1;
      fixed_words[p]    = -1;
      plan_count[p]     = 0;
      plan_next[p]      = 0;
      received_count[p] = 0;
      accepted_count[p] = 0;
      oversize_sent[p]  = 0;
      rx_cut_low[p]     = 0;
      rx_cut_high[p]    = 0;
      for (int d = 0; d < PORTS; d++)
        for (int q = 0; q < QUEUES; q++) begin
          stream_length[p][d][q]    = 0;
          stream_delivered[p][d][q] = 0;
        end
    end
  end

  function automatic void new_packet(int p);
    packet_t packet;
    int kind;
    packet          = '{default: 0};
    packet.source   = p;
    packet.serial   = send_serial[p]++;
    packet.dest     = fixed_dest[p] >= 0 ? fixed_dest[p] : pick(PORTS);
    packet.queue    = fixed_queue[p] >= 0 ? fixed_queue[p] : pick(QUEUES);
`ifdef V2
    // The drr run spreads each sender over the ports in turn. In other runs a
    // sender's first packets visit every queue of every port once, so that
    // even a short run carries traffic through each port's fourth queue.
    if (dest_in_turn) packet.dest = packet.serial % PORTS;
    else if (fixed_dest[p] < 0 && fixed_queue[p] < 0 && packet.serial < NQ) begin
      packet.dest  = (packet.serial / QUEUES + p) % PORTS;
      packet.queue = packet.serial % QUEUES;
    end
`endif
    kind = pick(100);
    if (kind < oversize_percent) begin
      packet.words    = MAX_WORDS + 1 + pick(8);
      packet.oversize = 1;
    end else if (kind < 55) packet.words = 1 + pick(MAX_WORDS < 8 ? MAX_WORDS : 8);
    else if (kind < 85)     packet.words = 1 + pick(MAX_WORDS / 2);
    else                    packet.words = MAX_WORDS - pick(4);
    if (!packet.oversize && packet.words > length_cap) packet.words = length_cap;
    if (fixed_words[p] > 0) packet.words = fixed_words[p];
    if (plan_next[p] < plan_count[p]) begin
      packet.dest  = plan_dest[p][plan_next[p]];
      packet.queue = plan_queue[p][plan_next[p]];
      packet.words = plan_words[p][plan_next[p]];
      plan_next[p]++;
    end
    packet.oversize = packet.words > MAX_WORDS;
    packet.position = -1;
    send_id[p]    = packet_id(p, packet.serial);
    book[send_id[p]] = packet;
    send_index[p] = 0;
    send_have[p]  = 1;
    send_quota[p]--;
  endfunction

  // A packet that the line reset cuts is given up by its sender.
  function automatic void abandon(int p);
    if (send_have[p] && send_index[p] > 0) begin
      book[send_id[p]].cut = 1;
      send_have[p] = 0;
    end
  endfunction

  // A word taken by the buffer
  function automatic void take_word(int p);
    packet_t packet;
    int id;
    id = send_id[p];
    packet = book[id];
    packet.started = 1;
    // A packet begun while a core reset is on its way is lost with it.
    if (armed && (!rst_core_n || line_stopping()) && send_index[p] == 0 && !packet.cut) begin
      packet.cut = 1;
      rx_cut_high[p]++;
    end
    if (send_index[p] == packet.words - 1) begin
      send_have[p] = 0;
      if (!packet.cut) begin
        packet.complete    = 1;
        packet.complete_at = $realtime;
        packet.epoch       = core_epoch;
        if (packet.oversize) oversize_sent[p]++;
        else begin
          packet.position = stream_length[p][packet.dest][packet.queue];
          stream_length[p][packet.dest][packet.queue] = packet.position + 1;
          accepted_order[p][accepted_count[p]++] = id;
        end
      end
    end else begin
      send_index[p] = send_index[p] + 1;
    end
    book[id] = packet;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [31:0]   sink_words [$];
    logic [QW-1:0] sink_queue;

    // sender
    always @(posedge clk_line) begin
      if (!rst_line_n) abandon(p);

      if (rst_line_n && rx_valid[p] && line_seen.rx_ready[p] && send_have[p]) take_word(p);

      if (!send_have[p] && send_quota[p] > 0) new_packet(p);

      // Destination and queue count only with the first word, so the other
      // words carry another port and queue.
      if (send_have[p]) begin
        packet_t packet;
        packet = book[send_id[p]];
        if (!(rx_valid[p] && !line_seen.rx_ready[p]))
          rx_valid[p] <= pick(100) >= rx_stall || !rst_line_n;
        rx_data[p*32 +: 32]  <= word_of(p, packet.serial, packet.words, send_index[p]);
        rx_last[p]           <= send_index[p] == packet.words - 1;
        rx_dest[p*PW +: PW]  <= PW'(send_index[p] == 0 ? packet.dest : (packet.dest + 1) % PORTS);
        rx_queue[p*QW +: QW] <= QW'(send_index[p] == 0 ? packet.queue : (packet.queue + 1) % QUEUES);
      end else begin
        rx_valid[p] <= 1'b0;
      end
    end

    // sink
    always @(posedge clk_line) begin
      if (!rst_line_n) begin
        if (armed && tx_valid[p]) fail($sformatf("tx %0d valid in line reset", p));
        sink_words.delete();
      end else if (line_seen.tx_valid[p] && tx_ready[p]) begin
        if (line_seen.tx_abort[p]) begin
          if (!line_seen.tx_last[p]) fail($sformatf("tx %0d abort without last", p));
          if (sink_words.size() == 0) fail($sformatf("tx %0d abort outside a packet", p));
          aborts++;
          sink_words.delete();
        end else begin
          if (sink_words.size() == 0) sink_queue = line_seen.tx_queue[p*QW +: QW];
          else if (line_seen.tx_queue[p*QW +: QW] != sink_queue)
            fail($sformatf("tx %0d queue changed in a packet", p));
          sink_words.push_back(line_seen.tx_data[p*32 +: 32]);
          if (line_seen.tx_last[p]) begin
            check_packet(p, int'(sink_queue), sink_words);
            sink_words.delete();
          end
        end
      end
      tx_ready[p] <= !hold_tx && pick(100) >= tx_stall;
    end
  end

  task automatic check_packet(int port, int queue, logic [31:0] words [$]);
    logic [31:0] head;
    int id;
    packet_t packet;
    head = words[0];
    id   = packet_id(int'(head[31:28]), int'(head[27:16]));
    if (head[7:0] != 8'h5a || !book.exists(id)) begin
      fail($sformatf("tx %0d unknown packet %h, %0d words", port, head, words.size()));
      return;
    end
    packet = book[id];
    if (!packet.complete || packet.oversize || packet.delivered)
      fail($sformatf("tx %0d packet %0d.%0d not expected (complete %0d oversize %0d delivered %0d)",
                     port, packet.source, packet.serial, packet.complete, packet.oversize,
                     packet.delivered));
    if (packet.dest != port || packet.queue != queue)
      fail($sformatf("packet %0d.%0d left on %0d.%0d, sent to %0d.%0d", packet.source,
                     packet.serial, port, queue, packet.dest, packet.queue));
    if (words.size() != packet.words)
      fail($sformatf("packet %0d.%0d has %0d words, sent %0d", packet.source, packet.serial,
                     words.size(), packet.words));
    else
      foreach (words[i])
        if (words[i] !== word_of(packet.source, packet.serial, packet.words, i)) begin
          fail($sformatf("packet %0d.%0d word %0d is %h", packet.source, packet.serial, i, words[i]));
          break;
        end
    if (packet.position < stream_delivered[packet.source][port][queue])
      fail($sformatf("packet %0d.%0d out of order", packet.source, packet.serial));
    stream_delivered[packet.source][port][queue] = packet.position + 1;
    book[id].delivered    = 1;
    book[id].delivered_at = $realtime;
    received[port][received_count[port]++] = id;
    delivered_packets++;
    delivered_words += words.size();
  endtask

  // ports held while in reset
  // A core reset stops the line and register ports at the latest on the
  // fourth edge of their own clock after the first core edge that sees it,
  // and words taken until then belong to the packets that the reset cuts.
  // The core side of a crossing leaves STOP only once the core reset has been
  // released for two core edges, and no port may be ready before that.
  int core_edges_line = 0, core_edges_reg = 0;

  always @(negedge rst_core_n) core_fall_pending = 1;

  always @(posedge clk_core) begin
    if (core_fall_pending) begin
      core_fall_pending  = 0;
      first_core_edge_at = $realtime;
      line_edges_after   = 0;
      reg_edges_after    = 0;
    end
    if (!rst_core_n) core_edges_line = 0;
    else if (core_edges_line < 100) core_edges_line++;
    if (!rst_core_n) core_edges_reg = 0;
    else if (core_edges_reg < 100) core_edges_reg++;
  end

  always @(posedge clk_line) begin
    if (!core_fall_pending && $realtime > first_core_edge_at && line_edges_after < 1000) begin
      line_edges_after++;
      if (line_edges_after == 4) line_stop_at = $realtime;
      if (line_edges_after == 5)
        for (int p = 0; p < PORTS; p++) rx_cut_low[p] = int'(send_have[p] && send_index[p] > 0);
    end
    if (armed) begin
      if (!rst_line_n && rx_ready != '0) fail("rx ready during line reset");
      if (!line_stopping() && !rst_core_n) begin
        if (line_seen.rx_ready != '0) fail("rx ready during core reset");
        if ((line_seen.tx_valid & ~line_seen.tx_abort) != '0) fail("tx word during core reset");
      end else if (!line_stopping() && core_edges_line < 2 &&
                   (line_seen.rx_ready != '0 || (line_seen.tx_valid & ~line_seen.tx_abort) != '0))
        fail("line port ready before the core side is clear");
    end
  end

  always @(posedge clk_reg) begin
    if (!core_fall_pending && $realtime > first_core_edge_at && reg_edges_after < 1000)
      reg_edges_after++;
    if (armed) begin
      if (!rst_reg_n && reg_ready) fail("reg ready during register reset");
      if (!(core_fall_pending || reg_edges_after <= 4)) begin
        if (!rst_core_n && reg_seen.ready) fail("reg ready during core reset");
        else if (core_edges_reg < 2 && reg_seen.ready)
          fail("register port ready before the core side is clear");
      end
    end
  end

  // register access
  // The port is driven from a clocked block, since a task that waits on the
  // clock may wake up after the design's flops have moved.
  typedef enum {REG_IDLE, REG_OFFER, REG_WAIT} reg_state_t;

  reg_state_t  reg_state = REG_IDLE;
  bit          reg_start = 0, reg_finished = 0, reg_ok = 0;
  bit          reg_next_write = 0;
  int          reg_next_address = 0;
  logic [31:0] reg_next_data = '0, reg_value = '0;
  int          reg_cycles = 0, reg_core_mark = 0, reg_reg_mark = 0;

  always @(posedge clk_reg) begin
    if (reg_state != REG_IDLE &&
        (core_resets != reg_core_mark || reg_resets != reg_reg_mark)) begin
      reg_valid    <= 1'b0;
      reg_ok       = 0;
      reg_finished = 1;
      reg_state    = REG_IDLE;
    end

    case (reg_state)
      REG_IDLE:
        if (reg_start) begin
          reg_start  = 0;
          reg_cycles = 0;
          reg_valid  <= 1'b1;
          reg_write  <= reg_next_write;
          reg_addr   <= 10'(reg_next_address);
          reg_wdata  <= reg_next_data;
          reg_state  = REG_OFFER;
        end
      REG_OFFER:
        if (reg_valid && reg_seen.ready) begin
          reg_valid  <= 1'b0;
          reg_cycles = 0;
          reg_state  = REG_WAIT;
        end else if (++reg_cycles > 2000) begin
          fail($sformatf("register %h never accepted", reg_addr));
          reg_valid    <= 1'b0;
          reg_ok       = 0;
          reg_finished = 1;
          reg_state    = REG_IDLE;
        end
      REG_WAIT:
        if (reg_seen.done) begin
          reg_value    = reg_seen.rdata;
          reg_ok       = 1;
          reg_finished = 1;
          reg_state    = REG_IDLE;
        end else if (++reg_cycles > 2000) begin
          fail($sformatf("register %h never done", reg_addr));
          reg_ok       = 0;
          reg_finished = 1;
          reg_state    = REG_IDLE;
        end
    endcase
  end

  // With now set, the request is put on the port at once rather than at the
  // next clock edge, for an access in the first cycle after a reset.
  task automatic reg_begin(input bit write, input int address, input logic [31:0] data,
                           input bit now = 0);
    reg_core_mark    = core_resets;
    reg_reg_mark     = reg_resets;
    reg_finished     = 0;
    reg_next_write   = write;
    reg_next_address = address;
    reg_next_data    = data;
    if (now) begin
      reg_valid  = 1'b1;
      reg_write  = write;
      reg_addr   = 10'(address);
      reg_wdata  = data;
      reg_cycles = 0;
      reg_state  = REG_OFFER;
    end else begin
      reg_start = 1;
    end
  endtask

  task automatic reg_end(output logic [31:0] value, output bit done);
    wait (reg_finished);
    value = reg_value;
    done  = reg_ok;
  endtask

  task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                            output logic [31:0] value, output bit done, input bit now = 0);
    reg_begin(write, address, data, now);
    reg_end(value, done);
  endtask

  task automatic reg_write_checked(int address, logic [31:0] data);
    logic [31:0] value;
    bit done;
    reg_access(1, address, data, value, done);
    if (!done) fail($sformatf("write of register %h lost", address));
  endtask

  task automatic reg_read_checked(int address, output logic [31:0] value);
    bit done;
    reg_access(0, address, '0, value, done);
    if (!done) fail($sformatf("read of register %h lost", address));
  endtask

  task automatic expect_reg(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read_checked(address, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  function automatic logic [31:0] counter(longint value);
    return 32'(value % (64'd1 << COUNT_BITS));
  endfunction

  // resets
  task automatic reset_all();
    rst_core_n = 0;
    rst_line_n = 0;
    rst_reg_n  = 0;
    repeat (4) @(posedge clk_reg);
    #0.13 rst_line_n = 1;
    #0.29 rst_core_n = 1;
    #0.41 rst_reg_n  = 1;
    repeat (8) @(posedge clk_reg);
    armed = 1;
  endtask

  // Each reset is held for at least five cycles of the slowest clock, as the
  // specification asks, so that every other port has stopped before it ends.
  task automatic hold_reset(realtime since);
    int slowest = core_ps > line_ps ? core_ps : line_ps;
    realtime least;
    if (reg_ps > slowest) slowest = reg_ps;
    least = 5 * slowest / 1000.0;
    if ($realtime - since < least) #(least - ($realtime - since));
  endtask

  // A packet that a receive port is inside when the core reset falls is
  // lost, and so is every packet begun before the port stops. The port counts
  // in RX_CUT the one it is inside once stopped (found on the fifth line
  // edge), and may count those it finished in between.
  task automatic core_reset_assert();
    for (int p = 0; p < PORTS; p++) begin
      rx_cut_low[p]  = 0;
      rx_cut_high[p] = 0;
      if (send_have[p] && send_index[p] > 0) begin
        book[send_id[p]].cut = 1;
        rx_cut_high[p] = 1;
      end
    end
    core_resets++;
    core_epoch++;
    reset_at   = $realtime;
    rst_core_n = 0;
  endtask

  // One domain's reset, asserted between clock edges in mid-traffic. An
  // access is started in the first cycle after it ends.
  task automatic pulse_reset(string domain, int cycles);
    logic [31:0] value;
    bit done;

    // Line and core resets are aimed at a moment when every sender is inside
    // a packet, so that each port's cut path is taken.
    for (int tries = 0; tries < 400; tries++) begin
      bit busy = 1;
      @(posedge clk_line);
      for (int p = 0; p < PORTS; p++)
        if (!(send_have[p] && send_index[p] > 0)) busy = 0;
      if (busy || domain == "reg") break;
    end
    #(line_ps * 0.00031);
    reset_at  = $realtime;
    resetting = 1;
    case (domain)
      "line": begin
        rst_line_n = 0;
        repeat (cycles) @(posedge clk_line);
        hold_reset(reset_at);
        #(line_ps * 0.00027) rst_line_n = 1;
      end
      "core": begin
        // Transmit is held back so that an abort word must wait for ready.
        hold_tx = 1;
        core_reset_assert();
        repeat (cycles) @(posedge clk_core);
        hold_reset(reset_at);
        #(core_ps * 0.00023) rst_core_n = 1;
        fork
          begin
            repeat (4) @(posedge clk_line);
            hold_tx = 0;
          end
        join_none
      end
      default: begin
        reg_resets++;
        rst_reg_n = 0;
        repeat (cycles) @(posedge clk_reg);
        hold_reset(reset_at);
        #(reg_ps * 0.00019) rst_reg_n = 1;
      end
    endcase
    release_at = $realtime;
    if (domain != "line") begin
      reg_access(0, SCRATCH, '0, value, done, 1);
      if (!done) fail($sformatf("first access after %s reset lost", domain));
      else if (value !== (domain == "core" ? 32'd0 : 32'h5ca7_c4ed))
        fail($sformatf("scratch reads %h after %s reset", value, domain));
    end
  endtask

  // traffic control
  task automatic start_traffic(int packets);
    for (int p = 0; p < PORTS; p++) send_quota[p] = packets;
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    forever begin
      @(posedge clk_line);
      if (tx_valid != '0 || rx_valid != '0) quiet = 0;
      else quiet++;
      if (quiet > 400) break;
    end
  endtask

  // final accounting against the counters
  task automatic check_counters(string kind);
    logic [31:0] value;
    longint in_packets [NQ], in_words [NQ], out_packets [NQ], out_words [NQ];
    longint stored [PORTS];
    int lost_tail [PORTS];
    logic [31:0] rx_packets [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      reg_read_checked(PORT_BASE + 4 * p, rx_packets[p]);
      stored[p] = 0;
      lost_tail[p] = 0;
    end

    // Packets whole on the line but not yet stored when a line reset hit
    // are the last ones each port sent before the reset.
    if (kind == "line")
      for (int p = 0; p < PORTS; p++) begin
        int lost;
        int last;
        lost = accepted_count[p] - int'(rx_packets[p]);
        if (lost < 0) fail($sformatf("port %0d stored more packets than it took", p));
        last = accepted_count[p] - 1;
        while (last >= 0 && book[accepted_order[p][last]].complete_at > reset_at) last--;
        for (int k = last; k >= 0 && lost > 0; k--, lost--) begin
          packet_t packet;
          packet = book[accepted_order[p][k]];
          if (packet.delivered || packet.complete_at > reset_at)
            fail($sformatf("packet %0d.%0d counted lost by port %0d", packet.source,
                           packet.serial, p));
          book[accepted_order[p][k]].complete = 0;
          lost_tail[p]++;
        end
      end

    for (int i = 0; i < NQ; i++) begin
      in_packets[i] = 0;
      in_words[i]   = 0;
      out_packets[i] = 0;
      out_words[i]  = 0;
    end

    foreach (book[id]) begin
      packet_t packet;
      int i;
      packet = book[id];
      i = packet.dest * QUEUES + packet.queue;
      if (packet.complete && packet.epoch != core_epoch && packet.delivered &&
          packet.delivered_at > line_stop_at)
        fail($sformatf("packet %0d.%0d left after the core reset", packet.source, packet.serial));
      if (!packet.complete || packet.oversize || packet.epoch != core_epoch) continue;
      stored[packet.source]++;
      in_packets[i]++;
      in_words[i] += packet.words;
      if (packet.delivered) begin
        out_packets[i]++;
        out_words[i] += packet.words;
      end else if (kind == "core" && packet.complete_at < reset_at) begin
        continue;
      end else if (kind != "line" || packet.complete_at > reset_at || packet.delivered_at != 0) begin
        fail($sformatf("packet %0d.%0d to %0d.%0d never left", packet.source, packet.serial,
                       packet.dest, packet.queue));
      end
    end

    // Packets handed to an egress FIFO when a line reset hit are lost; each
    // queue loses a run of them just after what it had delivered by then.
    if (kind == "line") begin
      foreach (book[id]) begin
        packet_t packet;
        int i;
        packet = book[id];
        i = packet.dest * QUEUES + packet.queue;
        if (!packet.complete || packet.oversize || packet.delivered) continue;
        if (packet.complete_at > reset_at) continue;
        foreach (book[other]) begin
          packet_t later;
          later = book[other];
          if (later.source == packet.source && later.dest == packet.dest &&
              later.queue == packet.queue && later.delivered && later.complete &&
              (later.position > packet.position) == (later.delivered_at < reset_at))
            fail($sformatf("lost packet %0d.%0d is not next to the reset in its stream",
                           packet.source, packet.serial));
        end
        out_packets[i]++;
        out_words[i] += packet.words;
      end
    end

    for (int i = 0; i < NQ; i++) begin
      expect_reg(QUEUE_BASE + 8 * i + 1, counter(in_packets[i]), $sformatf("queue %0d in packets", i));
      expect_reg(QUEUE_BASE + 8 * i + 2, counter(in_words[i]), $sformatf("queue %0d in words", i));
      expect_reg(QUEUE_BASE + 8 * i + 3, counter(out_packets[i]), $sformatf("queue %0d out packets", i));
      expect_reg(QUEUE_BASE + 8 * i + 4, counter(out_words[i]), $sformatf("queue %0d out words", i));
      expect_reg(QUEUE_BASE + 8 * i + 5, 0, $sformatf("queue %0d depth", i));
    end

    for (int p = 0; p < PORTS; p++) begin
      if (rx_packets[p] !== counter(stored[p]))
        fail($sformatf("port %0d rx packets %0d, expected %0d", p, rx_packets[p], stored[p]));
      expect_reg(PORT_BASE + 4 * p + 2, counter(oversize_sent[p]), $sformatf("port %0d oversize", p));
      if (kind == "line") begin
        reg_read_checked(PORT_BASE + 4 * p + 1, value);
        if (value > 1) fail($sformatf("port %0d rx cut %0d", p, value));
        reg_read_checked(PORT_BASE + 4 * p + 3, value);
        if (value > 1) fail($sformatf("port %0d tx cut %0d", p, value));
      end else begin
        reg_read_checked(PORT_BASE + 4 * p + 1, value);
        if (value < rx_cut_low[p] || value > rx_cut_high[p])
          fail($sformatf("port %0d rx cut reads %0d, expected %0d to %0d", p, value,
                         rx_cut_low[p], rx_cut_high[p]));
        expect_reg(PORT_BASE + 4 * p + 3, 0, $sformatf("port %0d tx cut", p));
      end
    end

    expect_reg(FREE, CELLS, "free cells");
  endtask

  // deficit round robin, played from a known start
  task automatic check_schedule(int port, int quantum [QUEUES]);
    int pending [QUEUES][LOG];
    int first [QUEUES], count [QUEUES];
    int expected [$];
    int deficit [QUEUES];
    int turn = 0, left = 0;
    bit fresh = 1;

    foreach (book[id]) begin
      packet_t packet;
      packet = book[id];
      if (packet.dest == port && packet.complete && !packet.oversize) left++;
    end
    for (int q = 0; q < QUEUES; q++) begin
      deficit[q] = 0;
      first[q]   = 0;
      count[q]   = 0;
      for (int k = 0; k < send_serial[q]; k++) begin
        packet_t packet;
        packet = book[packet_id(q, k)];
        if (packet.dest == port && packet.complete) pending[q][count[q]++] = packet_id(q, k);
      end
    end

    for (int step = 0; expected.size() < left; step++) begin
      if (step > 1000000) begin
        fail("schedule model stuck");
        break;
      end
      if (first[turn] == count[turn]) begin
        deficit[turn] = 0;
        turn  = turn == QUEUES - 1 ? 0 : turn + 1;
        fresh = 1;
      end else if (fresh) begin
        deficit[turn] += quantum[turn];
        fresh = 0;
      end else if (book[pending[turn][first[turn]]].words <= deficit[turn]) begin
        deficit[turn] -= book[pending[turn][first[turn]]].words;
        expected.push_back(pending[turn][first[turn]++]);
      end else begin
        turn  = turn == QUEUES - 1 ? 0 : turn + 1;
        fresh = 1;
      end
    end

    if (received_count[port] != expected.size())
      fail($sformatf("port %0d sent %0d packets, expected %0d", port, received_count[port],
                     expected.size()));
    foreach (expected[k])
      if (k < received_count[port] && received[port][k] != expected[k]) begin
        fail($sformatf("port %0d packet %0d is %0d.%0d, schedule gives %0d.%0d", port, k,
                       book[received[port][k]].source, book[received[port][k]].serial,
                       book[expected[k]].source, book[expected[k]].serial));
        break;
      end
  endtask

  // The buffer is filled with one-word packets held in a stopped queue until
  // only RESERVE cells are free. The longest packet must still be stored and
  // sent, since its reservation covers it.
  task automatic check_last_reserve();
    localparam int BOUND = 20000;
    int big, target, waited;
    logic [31:0] value, depth, in_packets;

    rx_stall = 0;
    tx_stall = 0;
    reg_write_checked(QUEUE_BASE, 0);
    for (int p = 0; p < PORTS; p++) begin
      send_quota[p]  = 0;
      fixed_dest[p]  = -1;
      fixed_queue[p] = -1;
      fixed_words[p] = -1;
    end
    length_cap = MAX_WORDS;

    // fill
    fixed_dest[0]  = 0;
    fixed_queue[0] = 0;
    fixed_words[0] = 1;
    send_quota[0]  = CELLS - RESERVE;
    wait (send_quota[0] == 0 && !send_have[0]);
    for (int k = 0; k < 20; k++) begin
      reg_read_checked(FREE, value);
      if (value == RESERVE) break;
    end
    if (value != RESERVE)
      fail($sformatf("%0d cells free after %0d one-word packets, expected %0d", value,
                     CELLS - RESERVE, RESERVE));
    expect_reg(QUEUE_BASE + 5, CELLS - RESERVE, "stopped queue depth");

    // the longest packet into the last reserve
    fixed_dest[0]  = PORTS - 1;
    fixed_queue[0] = QUEUES - 1;
    fixed_words[0] = MAX_WORDS;
    target = (PORTS - 1) * QUEUES + QUEUES - 1;
    big = packet_id(0, send_serial[0]);
    send_quota[0] = 1;
    for (waited = 0; waited < BOUND && !(book.exists(big) && book[big].delivered); waited++)
      @(posedge clk_line);
    if (waited == BOUND) begin
      reg_read_checked(FREE, value);
      reg_read_checked(QUEUE_BASE + 8 * target + 5, depth);
      reg_read_checked(QUEUE_BASE + 8 * target + 1, in_packets);
      fail($sformatf("%0d-word packet into the last %0d cells not sent in %0d line cycles (FREE %0d, DEPTH %0d, IN_PACKETS %0d of queue %0d)",
                     MAX_WORDS, RESERVE, BOUND, value, depth, in_packets, target));
    end

    // drain
    reg_write_checked(QUEUE_BASE, QUANTUM);
    fixed_dest[0]  = -1;
    fixed_queue[0] = -1;
    fixed_words[0] = -1;
    wait_quiet();
    rx_stall = 20;
    tx_stall = 20;
  endtask

  // Core reset a few picoseconds before the line edge that takes word
  // `index` of packet A on receive port 0, with B and C right behind it.
  int edge_cases = 0, edge_failures = 0;

  task automatic reset_at_word(int index, int offset_ps);
    int a, b, c, errors_before;
    logic [31:0] value;
    string name;

    name = $sformatf("core reset %0d ps before the edge of word %0d of A", offset_ps, index + 1);
    rx_stall = 0;
    tx_stall = 0;
    wait_quiet();
    errors_before = errors;

    a = packet_id(0, send_serial[0]);
    b = a + 1;
    c = a + 2;
    plan_dest[0][0] = 0;         plan_queue[0][0] = 0;          plan_words[0][0] = 4;
    plan_dest[0][1] = PORTS - 1; plan_queue[0][1] = QUEUES - 1; plan_words[0][1] = 4;
    plan_dest[0][2] = 0;         plan_queue[0][2] = QUEUES - 1; plan_words[0][2] = 4;
    plan_count[0] = 3;
    plan_next[0]  = 0;
    send_quota[0] = 3;

    // The reset falls offset_ps before the edge that takes the word.
    forever begin
      #0.001;
      if (send_have[0] && send_id[0] == a && send_index[0] == index && rx_valid[0] && rx_ready[0])
        break;
      @(posedge clk_line);
    end
    #(line_ps / 1000.0 - 0.001 - offset_ps / 1000.0);
    core_reset_assert();
    repeat (8) @(posedge clk_core);
    hold_reset(reset_at);
    #(core_ps * 0.00023) rst_core_n = 1;
    wait_quiet();
    plan_count[0] = 0;
    plan_next[0]  = 0;

    // outcome
    if (!book[a].cut) fail($sformatf("%s: A was whole before the reset", name));
    if (book[a].delivered) fail($sformatf("%s: A left", name));
    if (!book[b].cut && !book[b].delivered) fail($sformatf("%s: B never left", name));
    if (!book[c].cut && !book[c].delivered) fail($sformatf("%s: C never left", name));
    reg_read_checked(PORT_BASE + 1, value);
    if (value < rx_cut_low[0] || value > rx_cut_high[0])
      fail($sformatf("%s: RX_CUT reads %0d, expected %0d to %0d", name, value, rx_cut_low[0],
                     rx_cut_high[0]));
    reg_read_checked(PORT_BASE, value);
    if (value != int'(book[b].delivered) + int'(book[c].delivered))
      fail($sformatf("%s: RX_PACKETS reads %0d with %0d of B and C sent", name, value,
                     int'(book[b].delivered) + int'(book[c].delivered)));
    expect_reg(FREE, CELLS, $sformatf("%s: free cells", name));
    edge_cases++;
    if (errors != errors_before) edge_failures++;
    rx_stall = 20;
    tx_stall = 20;
  endtask

  // Register reset while a write crosses to the core. The reset falls from
  // 10 to 400 ps before each of the first five core edges after the register
  // port takes the write, and the writable registers are read back: the write
  // must be done whole or not at all.
  realtime core_edge_at = 0;

  always @(posedge clk_core) core_edge_at = $realtime;

  task automatic check_torn_writes();
    int target, neighbour, trials, writes_done;
    int early_ps [8] = '{10, 40, 80, 120, 160, 190, 260, 400};
    logic [31:0] all_ports, old_control, old_target, old_neighbour, value;
    bit done;

    target        = NQ > 7 ? 7 : NQ - 1;
    neighbour     = target >= 2 ? target - 2 : target - 1;
    all_ports     = (1 << PORTS) - 1;
    old_control   = all_ports & 32'ha;
    old_target    = 50;
    old_neighbour = 37;
    reg_write_checked(QUEUE_BASE + 8 * target, old_target);
    reg_write_checked(QUEUE_BASE + 8 * neighbour, old_neighbour);
    reg_write_checked(CONTROL, old_control);

    trials      = 0;
    writes_done = 0;
    for (int edge_count = 1; edge_count <= 5; edge_count++)
      for (int step = 0; step < 8; step++)
        for (int kind = 0; kind < 2; kind++) begin
          bit control;
          int address;
          string at;
          logic [31:0] data, before_reset;
          realtime wait_ns, fell;

          control = kind == 1;
          address = control ? CONTROL : QUEUE_BASE + 8 * target;
          data    = control ? all_ports : 64;
          before_reset = control ? old_control : old_target;

          at = $sformatf("%0d ps before core edge %0d", early_ps[step], edge_count);

          reg_begin(1, address, data);
          wait (reg_state == REG_WAIT || reg_finished);
          if (edge_count > 1) begin
            repeat (edge_count - 1) @(posedge clk_core);
            wait_ns = (core_ps - early_ps[step]) / 1000.0;
          end else begin
            wait_ns = core_edge_at + (core_ps - early_ps[step]) / 1000.0 - $realtime;
          end
          if (wait_ns > 0) #(wait_ns);
          reg_resets++;
          fell = $realtime;
          rst_reg_n = 0;
          repeat (3) @(posedge clk_reg);
          hold_reset(fell);
          #(reg_ps * 0.00019) rst_reg_n = 1;
          reg_end(value, done);

          reg_read_checked(address, value);
          if (value !== before_reset && value !== data)
            fail($sformatf("register reset %s after the write of 'h%0h to 'h%0h was taken: it reads 'h%0h, neither 'h%0h nor 'h%0h",
                           at, data, address, value, before_reset, data));
          else if (done && value !== data)
            fail($sformatf("write of 'h%0h to 'h%0h done but reads 'h%0h", data, address, value));
          if (value === data) writes_done++;
          if (value !== before_reset) reg_write_checked(address, before_reset);
          expect_reg(QUEUE_BASE + 8 * neighbour, old_neighbour,
                     $sformatf("quantum %0d after a register reset %s", neighbour, at));
          if (control)
            expect_reg(QUEUE_BASE + 8 * target, old_target,
                       $sformatf("quantum %0d after a register reset %s", target, at));
          else
            expect_reg(CONTROL, old_control, $sformatf("control after a register reset %s", at));
          trials++;
        end

    // The sweep must have crossed the edge at which the core takes the write.
    if (writes_done == 0 || writes_done == trials)
      fail($sformatf("register reset sweep: %0d of %0d writes done", writes_done, trials));

    // every writable register
    for (int i = 0; i < NQ; i++)
      expect_reg(QUEUE_BASE + 8 * i, i == target ? old_target : i == neighbour ? old_neighbour : QUANTUM,
                 $sformatf("quantum %0d after the sweep", i));
    expect_reg(CONTROL, old_control, "control after the sweep");
    expect_reg(SCRATCH, 32'h5ca7_c4ed, "scratch after the sweep");
    reg_write_checked(QUEUE_BASE + 8 * target, QUANTUM);
    reg_write_checked(QUEUE_BASE + 8 * neighbour, QUANTUM);
    reg_write_checked(CONTROL, all_ports);
    $display("register reset sweep: %0d of %0d writes done", writes_done, trials);
  endtask

  // runs
  initial begin
    logic [31:0] value;
    int packets;

    packets = PORTS == 2 ? 60 : 40;

    reset_all();
    expect_reg(INFO, {8'(PORTS), 8'(QUEUES), 8'(BANKS), 8'(MAX_WORDS)}, "info");
    reg_write_checked(SCRATCH, 32'h5ca7_c4ed);

    case (test)
      "workload", "clocks": begin
        start_traffic(packets);
        wait_quiet();
        check_counters("");
      end

      "stalls": begin
        rx_stall = 65;
        tx_stall = 70;
        start_traffic(packets / 2);
        wait_quiet();
        check_counters("");
      end

      "stats": begin
        int quantum;
        oversize_percent = 10;
        expect_reg(SCRATCH, 32'h5ca7_c4ed, "scratch");
        expect_reg(CONTROL, (1 << PORTS) - 1, "control");
        for (int i = 0; i < NQ; i++) expect_reg(QUEUE_BASE + 8 * i, QUANTUM, "quantum");
        quantum = 1 + pick(4000);
        reg_write_checked(QUEUE_BASE + 8 * (NQ - 1), quantum);
        expect_reg(QUEUE_BASE + 8 * (NQ - 1), quantum, "quantum written");
        expect_reg('h3ff, 0, "unmapped register");
        expect_reg(QUEUE_BASE + 6, 0, "unmapped queue register");
`ifdef V2
        reg_write_checked(QUEUE_BASE + 8 * NQ, 1);
        expect_reg(QUEUE_BASE + 8 * NQ, 0, "register past the last queue");
        expect_reg(QUEUE_BASE, QUANTUM, "quantum after a write past the last queue");
`endif
        start_traffic(packets);
        wait_quiet();
        check_counters("");
      end

`ifdef V2
      // Each sender fills its own queue number on every port in turn, and
      // every queue gets its own small quantum, so that each port's schedule
      // wraps from the fourth queue many times with deficits carried over.
      "drr": begin
        int quantum [PORTS][QUEUES];
        int per_queue;
        per_queue = 10;
        reg_write_checked(CONTROL, 0);
        for (int d = 0; d < PORTS; d++)
          for (int q = 0; q < QUEUES; q++) begin
            quantum[d][q] = 2 * (q + 1) + pick(4);
            reg_write_checked(QUEUE_BASE + 8 * (d * QUEUES + q), quantum[d][q]);
          end
        dest_in_turn = 1;
        for (int p = 0; p < PORTS; p++) begin
          fixed_queue[p] = p;
          send_quota[p]  = per_queue * PORTS;
        end
        length_cap = 3;
        do begin
          repeat (50) @(posedge clk_reg);
          value = 0;
          for (int i = 0; i < NQ; i++) begin
            logic [31:0] depth;
            reg_read_checked(QUEUE_BASE + 8 * i + 5, depth);
            value += depth;
          end
        end while (value < NQ * per_queue);
        reg_write_checked(CONTROL, (1 << PORTS) - 1);
        wait_quiet();
        for (int d = 0; d < PORTS; d++) check_schedule(d, quantum[d]);
        check_counters("");
      end
`else
      "drr": begin
        int quantum [QUEUES];
        int per_queue;
        per_queue = PORTS == 2 ? 4 : 14;
        reg_write_checked(CONTROL, 0);
        for (int q = 0; q < QUEUES; q++) begin
          quantum[q] = (q + 1) * MAX_WORDS / 3 + pick(5) + 1;
          reg_write_checked(QUEUE_BASE + 8 * q, quantum[q]);
        end
        for (int p = 0; p < PORTS; p++) begin
          fixed_dest[p]  = 0;
          fixed_queue[p] = p < QUEUES ? p : 0;
          send_quota[p]  = p < QUEUES ? per_queue : 0;
        end
        length_cap = CELLS / (QUEUES * per_queue) < MAX_WORDS ? 3 : MAX_WORDS;
        do begin
          repeat (50) @(posedge clk_reg);
          value = 0;
          for (int q = 0; q < QUEUES; q++) begin
            logic [31:0] depth;
            reg_read_checked(QUEUE_BASE + 8 * q + 5, depth);
            value += depth;
          end
        end while (value < QUEUES * per_queue);
        reg_write_checked(CONTROL, (1 << PORTS) - 1);
        wait_quiet();
        check_schedule(0, quantum);
        check_counters("");
      end
`endif

      "backpressure": begin
        int held = 0, longest = 0;
        logic [31:0] stored, depth;
        // One queue takes short packets from every port until the buffer is full.
        for (int p = 0; p < PORTS; p++) begin
          fixed_dest[p]  = PORTS / 2;
          fixed_queue[p] = QUEUES - 1;
        end
        length_cap = MAX_WORDS < 8 ? 2 : 4;
        reg_write_checked(CONTROL, 0);
        start_traffic(PORTS == 2 ? packets : 2 * packets);
        repeat (3000) begin
          @(posedge clk_line);
          if (rx_valid != '0 && (rx_valid & line_seen.rx_ready) == '0) held++;
          else held = 0;
          if (held > longest) longest = held;
        end
        if (longest < 500) fail($sformatf("receive never held back (longest %0d)", longest));
        reg_read_checked(FREE, value);
        if (value > (PORTS + 1) * RESERVE)
          fail($sformatf("%0d cells free with every port held back", value));
        stored = 0;
        for (int p = 0; p < PORTS; p++) begin
          reg_read_checked(PORT_BASE + 4 * p, value);
          stored += value;
        end
        reg_read_checked(QUEUE_BASE + 8 * ((PORTS / 2) * QUEUES + QUEUES - 1) + 5, depth);
        if (depth !== stored) fail($sformatf("depth %0d with %0d packets stored", depth, stored));
        reg_write_checked(CONTROL, (1 << PORTS) - 1);
        wait_quiet();
        check_last_reserve();
        check_counters("");
      end

      "reset_line", "reset_core", "reset_reg": begin
        string domain;
        domain = test.substr(6, test.len() - 1);
        start_traffic(packets);
        repeat (packets * 6) @(posedge clk_line);
        fork
          pulse_reset(domain, 6 + pick(10));
          begin
            // register traffic that the reset may cut
            while (!resetting) begin
              bit done;
              reg_access(0, SCRATCH, '0, value, done);
              if (done && value !== 32'h5ca7_c4ed && core_epoch == 0)
                fail($sformatf("scratch reads %h", value));
            end
          end
        join
        if (domain == "core") reg_write_checked(SCRATCH, 32'h5ca7_c4ed);
        wait_quiet();
        check_counters(domain);

        // A core reset with nothing in flight must close no packet.
        if (domain == "core") begin
          int aborts_before;
          aborts_before = aborts;
          resetting = 0;
          pulse_reset("core", 6);
          wait_quiet();
          if (aborts != aborts_before) fail("abort after an idle core reset");
          check_counters("core");

          // core reset just before the edge of A's last word, then of its first
          for (int offset = 20; offset <= 280; offset += 65) begin
            reset_at_word(3, offset);
            reset_at_word(0, offset);
          end
          check_counters("core");
          $display("core resets at a line edge: %0d of %0d cases failed", edge_failures, edge_cases);
        end

        if (domain == "reg") check_torn_writes();
      end

      default: fail($sformatf("no test %s", test));
    endcase

`ifdef V2
    // every queue of every port carried traffic
    if (test != "backpressure") begin
      bit carried [NQ];
      for (int i = 0; i < NQ; i++) carried[i] = 0;
      foreach (book[id])
        if (book[id].delivered) carried[book[id].dest * QUEUES + book[id].queue] = 1;
      for (int i = 0; i < NQ; i++)
        if (!carried[i]) fail($sformatf("no packet left port %0d from queue %0d", i / QUEUES, i % QUEUES));
    end

`endif
    repeat (20) @(posedge clk_line);
    foreach (book[id]) begin
      if (book[id].complete && !book[id].oversize && !book[id].delivered) lost_packets++;
      if (book[id].cut) cut_packets++;
    end
    $display("%s: %0d packets (%0d words) delivered, %0d lost, %0d cut, %0d aborted, %0d core cycles",
             test, delivered_packets, delivered_words, lost_packets, cut_packets, aborts,
             int'($realtime * 1000.0 / core_ps));
    $display("FIGURE cycles %0d", int'($realtime * 1000.0 / core_ps));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
