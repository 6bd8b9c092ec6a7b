// Self-checking testbench of the packet buffer

module pktbuf_tb;

`ifdef MINI
  localparam int PORTS = 2, QUEUES = 2, BANKS = 2, CELLS = 32, MAX_WORDS = 8, COUNT_BITS = 12;
  localparam int QW = 1, FIFO_DEPTH = 4;
`elsif SMALL
  localparam int PORTS = 1, QUEUES = 2, BANKS = 2, CELLS = 16, MAX_WORDS = 4, COUNT_BITS = 8;
  localparam int QW = 1, FIFO_DEPTH = 4;
`elsif V2
  localparam int PORTS = 4, QUEUES = 4, BANKS = 12, CELLS = 256, MAX_WORDS = 64, COUNT_BITS = 32;
  localparam int QW = 2, FIFO_DEPTH = 8;
`else
  localparam int PORTS = 4, QUEUES = 3, BANKS = 12, CELLS = 256, MAX_WORDS = 64, COUNT_BITS = 32;
  localparam int QW = 2, FIFO_DEPTH = 8;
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

  // Reset timing, as the specification gives it. A port may still take a
  // transfer on the first OWN_STOP edges of its clock after its own pin
  // falls. After rst_core_n falls the line and register ports stop by their
  // PEER_STOP-th edge after the CORE_STOP-th core edge. Every reset is held
  // for MIN_RESET cycles of the slowest clock. A crossing is up again at the
  // latest UP_BOUND cycles of each of its clocks after a release.
  localparam int OWN_STOP = 3, CORE_STOP = 5, PEER_STOP = 4, MIN_RESET = 9, UP_BOUND = 8;

  // Outputs as the registers outside see them. The SDC leaves the far side
  // 300 ps of each line period and 600 ps of the 2000 ps register period
  // (30% where the register clock is faster), so every handshake is decided
  // from the value that long before the edge. Between edges an output must
  // hold still, also through a reset of its own domain, which is asserted on
  // an edge of its clock. Only the power-up reset, before the bench is armed,
  // clears outputs at once.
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

  always @(posedge clk_line) begin
    #0.001;
    line_after = {rx_ready, tx_valid, tx_last, tx_abort, tx_queue, tx_data};
    #(line_ps / 1000.0 - LINE_SETUP_NS - 0.001);
    line_seen = {rx_ready, tx_valid, tx_last, tx_abort, tx_queue, tx_data};
    #(LINE_SETUP_NS - 0.001);
    line_before = {rx_ready, tx_valid, tx_last, tx_abort, tx_queue, tx_data};
    if (armed) begin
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
      if (changed != "")
        fail({"changed between line edges", rst_line_n ? ":" : " in a line reset:", changed});
    end
  end

  always @(posedge clk_reg) begin
    #0.001;
    reg_after = {reg_ready, reg_done, reg_rdata};
    #(reg_ps / 1000.0 - reg_setup_ns - 0.001);
    reg_seen = {reg_ready, reg_done, reg_rdata};
    #(reg_setup_ns - 0.001);
    reg_before = {reg_ready, reg_done, reg_rdata};
    if (armed && reg_after !== reg_before)
      fail($sformatf("register port outputs changed between register edges%s (ready %b to %b, done %b to %b)",
                     rst_reg_n ? "" : " in a register reset", reg_after.ready, reg_before.ready,
                     reg_after.done, reg_before.done));
  end

  // Edges of the line and register clocks since their own reset pin fell,
  // counted just after each edge, so that a block at an edge reads the
  // edges before it.
  int line_low_edges = 0, reg_low_edges = 0;

  always @(posedge clk_line) #0.002 line_low_edges = rst_line_n ? 0 : line_low_edges + 1;
  always @(posedge clk_reg) #0.002 reg_low_edges = rst_reg_n ? 0 : reg_low_edges + 1;

  function automatic int line_reset_edge();
    return rst_line_n ? 0 : line_low_edges + 1;
  endfunction

  function automatic int reg_reset_edge();
    return rst_reg_n ? 0 : reg_low_edges + 1;
  endfunction

  // packet book
  typedef struct {
    int      source, serial, dest, queue, words;
    bit      oversize;
    int      position, index;
    bit      started, complete, cut, delivered, aborted;
    bit      sink_cut, may_be_lost;
    int      words_after_fall;
    realtime first_at, complete_at, finished_at;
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
  int          rx_cut_expected [PORTS];
  int          takes [PORTS];
  int          sink_count [PORTS], sink_after [PORTS];
  int          port_aborts [PORTS], aborts_at_reset [PORTS];
  realtime     reset_at = 0, release_at = 0, core_fall_at = 0, core_first_at = 0;
  bit          resetting = 0;
  int          core_resets = 0, reg_resets = 0;
  int          delivered_packets = 0, delivered_words = 0, aborts = 0, lost_packets = 0;
  int          cut_packets = 0;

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

  // packet named by a first word, or -1
  function automatic int head_id(logic [31:0] head);
    int id;
    id = packet_id(int'(head[31:28]), int'(head[27:16]));
    if (head[7:0] != 8'h5a || !book.exists(id)) return -1;
    return id;
  endfunction

  // traffic settings
  int send_quota [PORTS];
  int fixed_dest [PORTS];
  int fixed_queue [PORTS];
  int fixed_words [PORTS];
  int rx_stall = 20, tx_stall = 20;
  bit hold_tx = 0, offer_held = 0;
  int tx_pass [PORTS];
  int oversize_percent = 0;
  int length_cap = MAX_WORDS;
`ifdef V2
  bit dest_in_turn = 0;
`endif

  // packets given one by one, ahead of the random ones
  localparam int PLAN = 8;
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
      send_have[p]       = 0;
      send_id[p]         = 0;
      send_index[p]      = 0;
      send_serial[p]     = 0;
      send_quota[p]      = 0;
      fixed_dest[p]      = -1;
      fixed_queue[p]     = -1;
      fixed_words[p]     = -1;
      plan_count[p]      = 0;
      plan_next[p]       = 0;
      received_count[p]  = 0;
      accepted_count[p]  = 0;
      oversize_sent[p]   = 0;
      rx_cut_expected[p] = 0;
      takes[p]           = 0;
      tx_pass[p]         = 0;
      sink_count[p]      = 0;
      sink_after[p]      = 0;
      port_aborts[p]     = 0;
      aborts_at_reset[p] = 0;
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
    packet.index    = -1;
    send_id[p]    = packet_id(p, packet.serial);
    book[send_id[p]] = packet;
    send_index[p] = 0;
    send_have[p]  = 1;
    send_quota[p]--;
  endfunction

  // A sender is reset with its port and gives up the packet it is inside.
  // The port then writes a cut mark, so the core counts the packet in RX_CUT,
  // or in RX_OVERSIZE alone once it has seen the word past MAX_WORDS.
  function automatic void abandon(int p);
    if (send_have[p] && send_index[p] > 0) begin
      book[send_id[p]].cut = 1;
      if (book[send_id[p]].oversize && send_index[p] > MAX_WORDS) oversize_sent[p]++;
      else rx_cut_expected[p]++;
      send_have[p] = 0;
    end
  endfunction

  // A word taken by the buffer
  function automatic void take_word(int p);
    packet_t packet;
    int id;
    id = send_id[p];
    packet = book[id];
    takes[p]++;
    if (send_index[p] == 0) begin
      packet.started  = 1;
      packet.first_at = $realtime;
    end
    if (send_index[p] == packet.words - 1) begin
      send_have[p] = 0;
      packet.complete    = 1;
      packet.complete_at = $realtime;
      if (packet.oversize) oversize_sent[p]++;
      else begin
        packet.position = stream_length[p][packet.dest][packet.queue];
        stream_length[p][packet.dest][packet.queue] = packet.position + 1;
        packet.index = accepted_count[p];
        accepted_order[p][accepted_count[p]++] = id;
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
      int reset_edge;
      reset_edge = line_reset_edge();

      if (rx_valid[p] && line_seen.rx_ready[p] && send_have[p]) take_word(p);

      // The source is reset with the port, once the port can take no more.
      if (reset_edge >= OWN_STOP) abandon(p);

      if (!send_have[p] && send_quota[p] > 0) new_packet(p);

      // Destination and queue count only with the first word, so the other
      // words carry another port and queue.
      if (send_have[p]) begin
        packet_t packet;
        packet = book[send_id[p]];
        if (!(rx_valid[p] && !line_seen.rx_ready[p]))
          rx_valid[p] <= pick(100) >= rx_stall || !rst_line_n || offer_held;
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
      int reset_edge;
      reset_edge = line_reset_edge();

      if (armed && reset_edge > OWN_STOP && (tx_valid[p] || line_seen.tx_valid[p]))
        fail($sformatf("tx %0d valid in line reset", p));

      if (line_seen.tx_valid[p] && tx_ready[p]) begin
        if (hold_tx && tx_pass[p] > 0) tx_pass[p]--;
        if (line_seen.tx_abort[p]) begin
          if (!line_seen.tx_last[p]) fail($sformatf("tx %0d abort without last", p));
          if (line_seen.tx_data[p*32 +: 32] != 0 || line_seen.tx_queue[p*QW +: QW] != 0)
            fail($sformatf("tx %0d abort word carries data %h, queue %0d", p,
                           line_seen.tx_data[p*32 +: 32], line_seen.tx_queue[p*QW +: QW]));
          if (sink_words.size() == 0) fail($sformatf("tx %0d abort outside a packet", p));
          else check_aborted(p, int'(sink_queue), sink_words, sink_after[p]);
          aborts++;
          port_aborts[p]++;
          sink_words.delete();
        end else begin
          if (sink_words.size() == 0) begin
            sink_queue    = line_seen.tx_queue[p*QW +: QW];
            sink_after[p] = 0;
          end else if (line_seen.tx_queue[p*QW +: QW] != sink_queue)
            fail($sformatf("tx %0d queue changed in a packet", p));
          sink_words.push_back(line_seen.tx_data[p*32 +: 32]);
          if ($realtime > core_fall_at) sink_after[p]++;
          if (line_seen.tx_last[p]) begin
            check_packet(p, int'(sink_queue), sink_words, sink_after[p]);
            sink_words.delete();
          end
        end
      end else if (reset_edge > 0 && line_seen.tx_valid[p] && !line_seen.tx_abort[p] &&
                   sink_words.size() == 0) begin
        // A first word on offer as the port's own reset falls may be lost.
        int id;
        id = head_id(line_seen.tx_data[p*32 +: 32]);
        if (id >= 0) book[id].may_be_lost = 1;
      end

      // The sink is reset with the port, and the packet it is inside is lost.
      if (reset_edge >= OWN_STOP) begin
        if (sink_words.size() > 0) begin
          int id;
          id = head_id(sink_words[0]);
          if (id >= 0) book[id].sink_cut = 1;
        end
        sink_words.delete();
      end
      sink_count[p] = sink_words.size();

      tx_ready[p] <= hold_tx ? tx_pass[p] > 0 : pick(100) >= tx_stall;
    end
  end

  task automatic check_packet(int port, int queue, logic [31:0] words [$], int after_fall);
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
    if (!packet.complete || packet.oversize || packet.delivered || packet.aborted)
      fail($sformatf("tx %0d packet %0d.%0d not expected (complete %0d oversize %0d delivered %0d aborted %0d)",
                     port, packet.source, packet.serial, packet.complete, packet.oversize,
                     packet.delivered, packet.aborted));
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
    book[id].delivered        = 1;
    book[id].finished_at      = $realtime;
    book[id].words_after_fall = after_fall;
    received[port][received_count[port]++] = id;
    delivered_packets++;
    delivered_words += words.size();
  endtask

  // The words before an abort word must be the start of one packet that a
  // source sent to this port and queue.
  task automatic check_aborted(int port, int queue, logic [31:0] words [$], int after_fall);
    int id;
    packet_t packet;
    id = head_id(words[0]);
    if (id < 0) begin
      fail($sformatf("tx %0d aborted an unknown packet %h, %0d words", port, words[0], words.size()));
      return;
    end
    packet = book[id];
    if (!packet.complete || packet.oversize || packet.delivered || packet.aborted)
      fail($sformatf("tx %0d aborted packet %0d.%0d not expected (complete %0d oversize %0d delivered %0d aborted %0d)",
                     port, packet.source, packet.serial, packet.complete, packet.oversize,
                     packet.delivered, packet.aborted));
    if (packet.dest != port || packet.queue != queue)
      fail($sformatf("aborted packet %0d.%0d left on %0d.%0d, sent to %0d.%0d", packet.source,
                     packet.serial, port, queue, packet.dest, packet.queue));
    if (words.size() >= packet.words)
      fail($sformatf("packet %0d.%0d aborted after %0d of its %0d words", packet.source,
                     packet.serial, words.size(), packet.words));
    foreach (words[i])
      if (i < packet.words && words[i] !== word_of(packet.source, packet.serial, packet.words, i)) begin
        fail($sformatf("aborted packet %0d.%0d word %0d is %h", packet.source, packet.serial, i, words[i]));
        break;
      end
    book[id].aborted          = 1;
    book[id].finished_at      = $realtime;
    book[id].words_after_fall = after_fall;
  endtask

  // Stop monitors. The line and register ports stop for their own reset by
  // the OWN_STOP-th edge of their clock. After rst_core_n falls they may go
  // on until the PEER_STOP-th edge of their clock after the CORE_STOP-th core
  // edge, and they stay stopped until the core has been out of reset for two
  // core edges.
  bit      core_stop_pending = 0;
  int      core_stop_edges = 0;
  realtime core_down_at = 0;
  int      line_edges_after = 1000, reg_edges_after = 1000;
  int      core_edges_line = 0, core_edges_reg = 0;

  function automatic bit line_stopping();
    return core_stop_pending || line_edges_after <= PEER_STOP;
  endfunction

  always @(posedge clk_core) begin
    if (core_stop_pending) core_stop_edges++;
    if (core_stop_pending && core_stop_edges == 1) core_first_at = $realtime;
    if (core_stop_pending && core_stop_edges >= CORE_STOP) begin
      core_stop_pending = 0;
      core_down_at      = $realtime;
      line_edges_after  = 0;
      reg_edges_after   = 0;
    end
    if (!rst_core_n) core_edges_line = 0;
    else if (core_edges_line < 100) core_edges_line++;
    if (!rst_core_n) core_edges_reg = 0;
    else if (core_edges_reg < 100) core_edges_reg++;
  end

  always @(posedge clk_line) begin
    if (!core_stop_pending && $realtime > core_down_at && line_edges_after < 1000)
      line_edges_after++;
    if (armed) begin
      if (line_reset_edge() > OWN_STOP && (rx_ready != '0 || line_seen.rx_ready != '0))
        fail("rx ready during line reset");
      if (!line_stopping() && !rst_core_n) begin
        if (line_seen.rx_ready != '0) fail("rx ready during core reset");
        if ((line_seen.tx_valid & ~line_seen.tx_abort) != '0) fail("tx word during core reset");
      end else if (!line_stopping() && core_edges_line < 2 &&
                   (line_seen.rx_ready != '0 || (line_seen.tx_valid & ~line_seen.tx_abort) != '0))
        fail("line port ready before the core side is clear");
    end
  end

  always @(posedge clk_reg) begin
    if (!core_stop_pending && $realtime > core_down_at && reg_edges_after < 1000)
      reg_edges_after++;
    if (armed) begin
      if (reg_reset_edge() > OWN_STOP && (reg_ready || reg_seen.ready))
        fail("reg ready during register reset");
      if (!(core_stop_pending || reg_edges_after <= PEER_STOP)) begin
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

  // With reg_keep set, an access is followed through a core reset, which
  // must carry it out, instead of being given up.
  bit          reg_keep = 0;

  always @(posedge clk_reg) begin
    if (reg_state != REG_IDLE && !reg_keep &&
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

  // Each reset is held for at least MIN_RESET cycles of the slowest clock, so
  // that every other port has stopped before it ends.
  task automatic hold_reset(realtime since);
    int slowest = core_ps > line_ps ? core_ps : line_ps;
    realtime least;
    if (reg_ps > slowest) slowest = reg_ps;
    least = MIN_RESET * slowest / 1000.0;
    if ($realtime - since < least) #(least - ($realtime - since));
  endtask

  task automatic core_reset_assert();
    core_resets++;
    core_fall_at = $realtime;
    reset_at     = $realtime;
    core_stop_pending = 1;
    core_stop_edges   = 0;
    for (int p = 0; p < PORTS; p++) begin
      aborts_at_reset[p] = port_aborts[p];
      sink_after[p]      = 0;
    end
    rst_core_n = 0;
  endtask

  // Every receive port that holds a request from the first cycle after a
  // reset ends must have it taken. With the FIFOs empty that is within the
  // bring-up bound and two line edges, one for a cut mark and one for the
  // take. In mid-traffic the core may hold the ingress FIFO full while it
  // waits for cells, so the bound there is only a long one.
  task automatic check_held_offers(string domain, bit tight);
    bit waiting [PORTS];
    int taken_before [PORTS];
    realtime limit;
    if (tight) limit = $realtime + (UP_BOUND * (core_ps + line_ps) + 2 * line_ps) / 1000.0;
    else       limit = $realtime + 1000 * line_ps / 1000.0;
    for (int p = 0; p < PORTS; p++) begin
      waiting[p] = send_have[p] && rx_valid[p];
      taken_before[p] = takes[p];
    end
    forever begin
      bit any = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (takes[p] != taken_before[p]) waiting[p] = 0;
        any |= waiting[p];
      end
      if (!any || $realtime > limit) break;
      @(posedge clk_line);
      #0.002;
    end
    for (int p = 0; p < PORTS; p++)
      if (waiting[p])
        fail($sformatf("rx %0d: request held from the end of the %s reset not taken within %0.1f ns",
                       p, domain, limit - release_at));
  endtask

  // One domain's reset, asserted between clock edges. In the first cycle
  // after it ends a register access is offered, and every receive port still
  // holds the request it held through the reset. With offers 2, every sender
  // begins two packets once its port has stopped, and the held first words
  // must be taken within the bring-up bound.
  task automatic reset_pulse(string domain, int cycles, int offers = 1);
    logic [31:0] value;
    bit done;

    reset_at  = $realtime;
    resetting = 1;
    case (domain)
      "line": begin
        rst_line_n = 0;
        if (offers == 2) begin
          repeat (OWN_STOP + 1) @(posedge clk_line);
          start_traffic(2);
        end
        repeat (cycles) @(posedge clk_line);
        hold_reset(reset_at);
        #(line_ps * 0.00027) rst_line_n = 1;
      end
      "core": begin
        // Transmit is held back so that an abort word must wait for ready.
        hold_tx    = 1;
        offer_held = 1;
        core_reset_assert();
        if (offers == 2)
          fork
            begin
              wait (!core_stop_pending && line_edges_after > PEER_STOP);
              start_traffic(2);
            end
          join_none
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

    fork
      if (offers > 0 && domain != "reg") check_held_offers(domain, offers == 2);
      begin
        reg_access(0, SCRATCH, '0, value, done, 1);
        if (!done) fail($sformatf("first access after %s reset lost", domain));
        else if (value !== (domain == "core" ? 32'd0 : 32'h5ca7_c4ed))
          fail($sformatf("scratch reads %h after %s reset", value, domain));
      end
    join
    offer_held = 0;
  endtask

  // Line and core resets in mid-traffic are aimed at a moment when every
  // sender is inside a packet, so that each port's cut path is taken.
  task automatic pulse_reset(string domain, int cycles);
    for (int tries = 0; tries < 400; tries++) begin
      bit busy = 1;
      @(posedge clk_line);
      for (int p = 0; p < PORTS; p++)
        if (!(send_have[p] && send_index[p] > 0)) busy = 0;
      if (busy || domain == "reg") break;
    end
    #(line_ps * 0.00031);
    reset_pulse(domain, cycles);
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

  task automatic wait_sent(int p);
    wait (send_quota[p] == 0 && !send_have[p]);
  endtask

  // final accounting against the counters
  //
  // After a core reset each port's packets are split where the core stood.
  // Those it had begun to take before its reset were stored before it, and
  // are sent or lost. Those after it are stored after the reset, so they
  // must be sent, and they are exactly the last RX_PACKETS the port took.
  // The core takes a word at the earliest on its fourth edge after the word
  // enters the FIFO, so every packet begun from the first core edge after
  // the fall is among them. The packet just before them is the only one
  // whose rest the core can throw away.
  task automatic check_counters(string kind);
    logic [31:0] value;
    longint in_packets [NQ], in_words [NQ], out_packets [NQ], out_words [NQ];
    longint stored [PORTS];
    int since [PORTS], old_words [PORTS];
    logic [31:0] rx_packets [PORTS], rx_cut [PORTS];

    for (int p = 0; p < PORTS; p++) begin
      reg_read_checked(PORT_BASE + 4 * p, rx_packets[p]);
      reg_read_checked(PORT_BASE + 4 * p + 1, rx_cut[p]);
      stored[p]    = 0;
      old_words[p] = 0;
      since[p]     = 0;
      if (kind == "core") begin
        since[p] = accepted_count[p] - int'(rx_packets[p]);
        if (since[p] < 0) begin
          fail($sformatf("port %0d stored %0d packets since the core reset, but took %0d in all", p,
                         rx_packets[p], accepted_count[p]));
          since[p] = 0;
        end
      end
    end

    for (int i = 0; i < NQ; i++) begin
      in_packets[i]  = 0;
      in_words[i]    = 0;
      out_packets[i] = 0;
      out_words[i]   = 0;
    end

    foreach (book[id]) begin
      packet_t packet;
      int i;
      packet = book[id];
      i = packet.dest * QUEUES + packet.queue;
      if (!packet.complete || packet.oversize) continue;
      if (packet.index < since[packet.source]) begin
        if (packet.first_at >= core_first_at)
          fail($sformatf("packet %0d.%0d was begun after the core reset fell but is not among the %0d port %0d stored since",
                         packet.source, packet.serial, rx_packets[packet.source], packet.source));
        if (packet.finished_at > core_fall_at) old_words[packet.dest] += packet.words_after_fall;
        continue;
      end
      stored[packet.source]++;
      in_packets[i]++;
      in_words[i] += packet.words;
      if (packet.sink_cut && packet.delivered)
        fail($sformatf("packet %0d.%0d, cut at its sink by the line reset, left again", packet.source,
                       packet.serial));
      if (packet.delivered || (kind == "line" && (packet.sink_cut || packet.may_be_lost))) begin
        out_packets[i]++;
        out_words[i] += packet.words;
      end else begin
        fail($sformatf("packet %0d.%0d to %0d.%0d never left%s", packet.source, packet.serial,
                       packet.dest, packet.queue, packet.aborted ? " whole" : ""));
      end
    end

    // A transmit port sends after a core reset only what its egress FIFO
    // held, and what the core wrote before its reset took hold.
    if (kind == "core")
      for (int p = 0; p < PORTS; p++) begin
        if (old_words[p] > FIFO_DEPTH + 4)
          fail($sformatf("tx %0d sent %0d words of packets stored before the core reset, after it fell",
                         p, old_words[p]));
        if (port_aborts[p] - aborts_at_reset[p] > 2)
          fail($sformatf("tx %0d sent %0d abort words after the core reset", p,
                         port_aborts[p] - aborts_at_reset[p]));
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
      if (kind == "core") begin
        if (rx_cut[p] > 1) fail($sformatf("port %0d rx cut %0d after one core reset", p, rx_cut[p]));
        if (since[p] > 0) begin
          packet_t last;
          last = book[accepted_order[p][since[p] - 1]];
          if (rx_cut[p] == 1 && last.delivered)
            fail($sformatf("port %0d rx cut 1, but packet %0d.%0d, the last stored before the core reset, left",
                           p, last.source, last.serial));
          if (rx_cut[p] == 0 && !last.delivered && last.complete_at > core_fall_at)
            fail($sformatf("port %0d rx cut 0, but packet %0d.%0d was lost with its last word taken after the core reset fell",
                           p, last.source, last.serial));
        end else if (rx_cut[p] != 0) begin
          fail($sformatf("port %0d rx cut %0d with no packet lost", p, rx_cut[p]));
        end
      end else if (rx_cut[p] !== counter(rx_cut_expected[p])) begin
        fail($sformatf("port %0d rx cut %0d, expected %0d", p, rx_cut[p], rx_cut_expected[p]));
      end
      expect_reg(PORT_BASE + 4 * p + 3, 0, $sformatf("port %0d tx cut", p));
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
  // B and C must leave whole. A is lost only if the core had taken its
  // first word before its reset, and then its rest is counted once in
  // RX_CUT. No partial or merged packet may leave.
  int edge_cases = 0, edge_failures = 0, edge_lost = 0;

  task automatic reset_at_word(int index, int offset_ps);
    int a, b, c, errors_before, aborts_before, sent;
    logic [31:0] value;
    string name;

    name = $sformatf("core reset %0d ps before the edge of word %0d of A", offset_ps, index + 1);
    rx_stall = 0;
    tx_stall = 0;
    wait_quiet();
    errors_before = errors;
    aborts_before = aborts;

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
    hold_reset(core_fall_at);
    #(core_ps * 0.00023) rst_core_n = 1;
    wait_quiet();
    plan_count[0] = 0;
    plan_next[0]  = 0;

    // the aim
    if (index == 0 && !(book[a].first_at > core_fall_at))
      fail($sformatf("%s: A's first word was taken before the reset", name));
    if (index > 0 && !(book[a].first_at < core_fall_at && book[a].complete_at > core_fall_at))
      fail($sformatf("%s: A was not inside the port as the reset fell", name));

    // outcome
    if (!book[b].delivered) fail($sformatf("%s: B never left", name));
    if (!book[c].delivered) fail($sformatf("%s: C never left", name));
    if (aborts != aborts_before) fail($sformatf("%s: %0d abort words", name, aborts - aborts_before));
    reg_read_checked(PORT_BASE + 1, value);
    if (value != (book[a].delivered ? 0 : 1))
      fail($sformatf("%s: RX_CUT reads %0d with A %s", name, value, book[a].delivered ? "sent" : "lost"));
    sent = int'(book[a].delivered) + int'(book[b].delivered) + int'(book[c].delivered);
    reg_read_checked(PORT_BASE, value);
    if (value != sent)
      fail($sformatf("%s: RX_PACKETS reads %0d with %0d of A, B and C sent", name, value, sent));
    expect_reg(FREE, CELLS, $sformatf("%s: free cells", name));
    edge_cases++;
    if (!book[a].delivered) edge_lost++;
    if (errors != errors_before) edge_failures++;
    rx_stall = 20;
    tx_stall = 20;
  endtask

  // The sink of transmit port `port` takes one word and then holds ready low,
  // and the core gets time to write one more word into the egress FIFO.
  task automatic pass_one_word(int port);
    tx_pass[port] = 1;
    wait (tx_pass[port] == 0);
    repeat (50) @(posedge clk_core);
  endtask

  // Core reset with a packet partly sent on a transmit port. P, then one-word
  // packets, then the longest packet Z go to one queue while the sink is
  // held, so that the egress FIFO fills with P, the short packets and Z's
  // first word. The sink then takes P's first word, which lets one more word
  // of Z in. After the reset, one abort word closes P, the short packets
  // leave whole, and Z's two words are closed by a second abort word at the
  // core's cut mark.
  task automatic reset_in_egress();
    int target, first, count, aborts_before;
    int p_id, z_id;

    target = PORTS - 1;
    count  = FIFO_DEPTH / 2 + 1;
    rx_stall = 0;
    tx_stall = 0;
    hold_tx  = 1;
    tx_pass[target] = 0;

    first = send_serial[0];
    for (int k = 0; k < count; k++) begin
      plan_dest[0][k]  = target;
      plan_queue[0][k] = 0;
      plan_words[0][k] = k == 0 ? FIFO_DEPTH / 2 : k == count - 1 ? MAX_WORDS : 1;
    end
    plan_count[0] = count;
    plan_next[0]  = 0;
    send_quota[0] = count;
    wait_sent(0);
    repeat (200) @(posedge clk_core);
    pass_one_word(target);
    p_id = packet_id(0, first);
    z_id = packet_id(0, first + count - 1);
    if (sink_count[target] != 1 || !line_seen.tx_valid[target])
      fail($sformatf("egress case: tx %0d holds %0d words of P, offered %0d", target,
                     sink_count[target], line_seen.tx_valid[target]));

    aborts_before = aborts;
    #(line_ps * 0.00031);
    reset_pulse("core", 8);
    wait_quiet();
    plan_count[0] = 0;
    plan_next[0]  = 0;

    if (book[p_id].delivered || !book[p_id].aborted)
      fail("egress case: P was not closed by an abort word");
    for (int k = 1; k < count - 1; k++)
      if (!book[p_id + k].delivered)
        fail($sformatf("egress case: packet %0d behind P, whole in the egress FIFO, never left", k));
    if (book[z_id].delivered || !book[z_id].aborted)
      fail("egress case: Z, partly in the egress FIFO, was not closed by an abort word");
    if (aborts != aborts_before + 2)
      fail($sformatf("egress case: %0d abort words, expected 2", aborts - aborts_before));
    rx_stall = 20;
    tx_stall = 20;
  endtask

  // Line reset with whole packets in an ingress FIFO and a packet being
  // handed to a transmit port.
  //
  // Transmit side: H0, W and H1 go to the last queue of the last port while
  // its sink is held. The egress FIFO fills with H0, W and H1's first words,
  // and the core stops inside H1. The sink takes H0's first word.
  //
  // Receive side: queue 0 of port 0 is stopped and filled with one-word
  // packets until RESERVE - 1 cells are free, so the core cannot begin
  // another packet. Port 0 then sends W1, W2 and the longest packet X, and
  // is held inside X once its ingress FIFO is full, with W1 and W2 whole in
  // the FIFO. V follows X.
  //
  // After the reset H0 is lost without a count, W and H1 leave whole, W1,
  // W2 and V are stored and sent, and X is cut and counted in RX_CUT.
  task automatic reset_in_fifos();
    int target, first, fill, held, x_id, v_id;
    logic [31:0] free, stored, value;

    target = PORTS - 1;
    rx_stall = 0;
    tx_stall = 0;
    hold_tx  = 1;
    tx_pass[target] = 0;

    // transmit side
    first = send_serial[0];
    plan_dest[0][0] = target; plan_queue[0][0] = QUEUES - 1; plan_words[0][0] = FIFO_DEPTH / 2;
    plan_dest[0][1] = target; plan_queue[0][1] = QUEUES - 1; plan_words[0][1] = 1;
    plan_dest[0][2] = target; plan_queue[0][2] = QUEUES - 1; plan_words[0][2] = MAX_WORDS;
    plan_count[0] = 3;
    plan_next[0]  = 0;
    send_quota[0] = 3;
    wait_sent(0);
    repeat (200) @(posedge clk_core);
    pass_one_word(target);
    if (sink_count[target] != 1 || !line_seen.tx_valid[target])
      fail($sformatf("fifo case: tx %0d holds %0d words of H0, offered %0d", target,
                     sink_count[target], line_seen.tx_valid[target]));

    // buffer filled
    reg_write_checked(QUEUE_BASE, 0);
    reg_read_checked(FREE, free);
    reg_read_checked(PORT_BASE, stored);
    fill = int'(free) - RESERVE + 1;
    fixed_dest[0]  = 0;
    fixed_queue[0] = 0;
    fixed_words[0] = 1;
    send_quota[0]  = fill;
    wait_sent(0);
    fixed_dest[0]  = -1;
    fixed_queue[0] = -1;
    fixed_words[0] = -1;
    for (int k = 0; k < 100; k++) begin
      reg_read_checked(PORT_BASE, value);
      if (value == stored + fill) break;
    end
    expect_reg(FREE, RESERVE - 1, "fifo case: free cells after the fill");
    expect_reg(PORT_BASE, stored + fill, "fifo case: packets stored by the fill");

    // receive side
    x_id = packet_id(0, send_serial[0] + 2);
    v_id = x_id + 1;
    plan_dest[0][0] = 0;      plan_queue[0][0] = QUEUES - 1; plan_words[0][0] = 1;
    plan_dest[0][1] = target; plan_queue[0][1] = QUEUES - 1; plan_words[0][1] = 1;
    plan_dest[0][2] = 0;      plan_queue[0][2] = QUEUES - 1; plan_words[0][2] = MAX_WORDS;
    plan_dest[0][3] = 0;      plan_queue[0][3] = QUEUES - 1; plan_words[0][3] = 2;
    plan_count[0] = 4;
    plan_next[0]  = 0;
    send_quota[0] = 4;
    held = 0;
    for (int k = 0; k < 2000 && held < 20; k++) begin
      @(posedge clk_line);
      #0.002;
      if (send_have[0] && send_id[0] == x_id && send_index[0] > 0 && rx_valid[0] &&
          !line_seen.rx_ready[0]) held++;
      else held = 0;
    end
    if (held < 20) fail("fifo case: port 0 never held inside X");
    expect_reg(PORT_BASE, stored + fill, "fifo case: packets stored before the line reset");

    #(line_ps * 0.00031);
    reset_pulse("line", 8, 0);
    hold_tx = 0;
    reg_write_checked(QUEUE_BASE, QUANTUM);
    wait_quiet();
    plan_count[0] = 0;
    plan_next[0]  = 0;

    if (book[packet_id(0, first)].delivered || !book[packet_id(0, first)].sink_cut)
      fail("fifo case: H0, partly taken by its sink, was not lost");
    if (!book[packet_id(0, first + 1)].delivered)
      fail("fifo case: W, whole in the egress FIFO, never left");
    if (!book[packet_id(0, first + 2)].delivered)
      fail("fifo case: H1, being handed over by the core, never left");
    if (!book[x_id - 2].delivered) fail("fifo case: W1, whole in the ingress FIFO, never left");
    if (!book[x_id - 1].delivered) fail("fifo case: W2, whole in the ingress FIFO, never left");
    if (book[x_id].delivered || !book[x_id].cut) fail("fifo case: X was not cut");
    if (!book[v_id].delivered) fail("fifo case: V, after the reset, never left");
    rx_stall = 20;
    tx_stall = 20;
  endtask

  // Register reset while a write crosses to the core. The reset falls from
  // 10 to 400 ps before the register edge at which the port takes the write,
  // and before each of the first five core edges after that, and the
  // writable registers are read back: the write must be done whole or not at
  // all.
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
    for (int edge_count = 0; edge_count <= 5; edge_count++)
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

          at = edge_count == 0 ? $sformatf("%0d ps before the register edge that takes it", early_ps[step]) :
                                 $sformatf("%0d ps before core edge %0d", early_ps[step], edge_count);

          if (edge_count == 0) begin
            wait (reg_state == REG_IDLE && reg_seen.ready);
            @(posedge clk_reg);
            #0.01;
            reg_begin(1, address, data, 1);
            wait_ns = (reg_ps - early_ps[step]) / 1000.0 - 0.01;
          end else begin
            reg_begin(1, address, data);
            wait (reg_state == REG_WAIT || reg_finished);
          end
          if (edge_count > 1) begin
            repeat (edge_count - 1) @(posedge clk_core);
            wait_ns = (core_ps - early_ps[step]) / 1000.0;
          end else if (edge_count == 1) begin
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

    // A register reset reaches the crossing only on its second register edge,
    // so the core may have taken every write in the sweep. None taken fails.
    if (writes_done == 0)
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

  // Core reset around register accesses. W, a write to the quantum of queue
  // a, is offered just after a register edge. As soon as W is done a second
  // access follows (a write to the quantum of queue b, or a read of either
  // quantum or of SCRATCH), then reads of all three, and the three are read
  // again once the reset is over. rst_core_n falls at an offset from W's
  // edge, swept from before the register port stops to after the second
  // access is done. The port's trace is checked against a model of the three
  // registers in which the reset comes between the accesses done by the stop
  // and the rest. Every access taken after the fall, or not done by the stop,
  // must get its one reg_done after rst_core_n rises.
  //
  // A reg_done at the register edge just after the fall cannot be held back,
  // since nothing has seen the reset yet. So an access taken before the fall
  // and done by the stop was done before the reset, which undoes its write.
  typedef struct {
    realtime     at, previous;
    bit          valid, write, ready, done;
    logic [9:0]  address;
    logic [31:0] wdata, rdata;
  } reg_edge_t;

  bit        reg_trace_on = 0;
  reg_edge_t reg_trace [$];
  realtime   reg_edge_last = 0;

  always @(posedge clk_reg) begin
    if (reg_trace_on) begin
      reg_edge_t entry;
      entry.at       = $realtime;
      entry.previous = reg_edge_last;
      entry.valid    = reg_valid;
      entry.write    = reg_write;
      entry.address  = reg_addr;
      entry.wdata    = reg_wdata;
      entry.ready    = reg_seen.ready;
      entry.done     = reg_seen.done;
      entry.rdata    = reg_seen.rdata;
      reg_trace.push_back(entry);
    end
    reg_edge_last = $realtime;
  end

  localparam int ACCESSES = 8;
  int around_trials = 0, around_in_flight = 0, around_read_in_flight = 0, around_held = 0;
  int around_taken_writes = 0, around_taken_reads = 0, around_done_before = 0, around_done_early = 0;

  task automatic access_around_reset(int offset_ps, int kind, int serial, bit reset,
                                     output realtime span);
    int          queue_a, queue_b, edges, delay_ps, taken_count, done_count;
    bit          plan_write [ACCESSES];
    int          plan_address [ACCESSES];
    logic [31:0] plan_data [ACCESSES], rdata [ACCESSES];
    realtime     offered [ACCESSES], taken [ACCESSES], done [ACCESSES];
    realtime     base, fall, stop, released;
    logic [31:0] model_a, model_b, model_scratch, expected;
    bit          cleared, stopped_ok;
    string       name, kinds [4];

    queue_a = QUEUE_BASE + 8 * (NQ - 1);
    queue_b = QUEUE_BASE;
    kinds   = '{"a write to queue b", "a read of queue a", "a read of queue b", "a read of SCRATCH"};
    name    = $sformatf("core reset %0d ps from W's edge, then %s", offset_ps, kinds[kind]);

    // plan
    for (int k = 0; k < ACCESSES; k++) begin
      plan_write[k] = 0;
      plan_data[k]  = '0;
      offered[k]    = 0;
      taken[k]      = 0;
      done[k]       = 0;
      rdata[k]      = '0;
    end
    plan_write[0]   = 1;
    plan_address[0] = queue_a;
    plan_data[0]    = 2000 + serial;
    case (kind)
      0: begin
        plan_write[1]   = 1;
        plan_address[1] = queue_b;
        plan_data[1]    = 500 + serial;
      end
      1:       plan_address[1] = queue_a;
      2:       plan_address[1] = queue_b;
      default: plan_address[1] = SCRATCH;
    endcase
    for (int k = 2; k < ACCESSES; k++)
      plan_address[k] = k % 3 == 2 ? queue_a : k % 3 == 0 ? queue_b : SCRATCH;

    // values from before the reset
    reg_write_checked(queue_a, 1000 + serial);
    reg_write_checked(queue_b, 3000 + serial);
    reg_write_checked(SCRATCH, 32'hc0de_0000 + serial);

    // A negative offset puts the fall that far before the edge of W's offer.
    edges    = offset_ps < 0 ? (reg_ps - 1 - offset_ps) / reg_ps : 0;
    delay_ps = offset_ps + edges * reg_ps;
    wait (reg_state == REG_IDLE && reg_seen.ready);
    @(posedge clk_reg);
    base     = $realtime;
    fall     = 0;
    stop     = 0;
    released = 0;
    reg_trace.delete();
    reg_trace_on = 1;
    reg_keep     = 1;

    fork
      if (reset) begin
        #(delay_ps / 1000.0);
        fall = $realtime;
        core_reset_assert();
        repeat (CORE_STOP) @(posedge clk_core);
        repeat (PEER_STOP) @(posedge clk_reg);
        stop = $realtime;
        hold_reset(fall);
        #(core_ps * 0.00023) rst_core_n = 1;
        released = $realtime;
      end
      begin
        logic [31:0] value;
        bit          ok;
        repeat (edges) @(posedge clk_reg);
        #0.01;
        for (int k = 0; k < 5; k++) reg_access(plan_write[k], plan_address[k], plan_data[k], value, ok, k == 0);
      end
    join
    for (int k = 5; k < ACCESSES; k++) begin
      logic [31:0] value;
      bit          ok;
      reg_access(plan_write[k], plan_address[k], plan_data[k], value, ok);
    end
    repeat (4) @(posedge clk_reg);
    reg_trace_on = 0;
    reg_keep     = 0;

    // accesses and their reg_done, from the trace
    taken_count = 0;
    done_count  = 0;
    stopped_ok  = 1;
    foreach (reg_trace[i]) begin
      reg_edge_t entry;
      entry = reg_trace[i];
      if (reset && stopped_ok && entry.at > stop && entry.at <= released && (entry.ready || entry.done)) begin
        fail($sformatf("%s: reg_%s high at %0.3f ns, with the port stopped since %0.3f ns and rst_core_n low until %0.3f ns",
                       name, entry.ready ? "ready" : "done", entry.at, stop, released));
        stopped_ok = 0;
      end
      if (entry.done) begin
        if (done_count == taken_count) begin
          fail($sformatf("%s: reg_done at %0.3f ns with no access in flight", name, entry.at));
        end else begin
          done[done_count]  = entry.previous;
          rdata[done_count] = entry.rdata;
          done_count++;
        end
      end
      if (entry.valid && taken_count < ACCESSES && offered[taken_count] == 0)
        offered[taken_count] = entry.at;
      if (entry.valid && entry.ready) begin
        if (taken_count == ACCESSES) begin
          fail($sformatf("%s: port took a request at %0.3f ns after all %0d", name, entry.at, ACCESSES));
        end else begin
          if (entry.write !== plan_write[taken_count] || entry.address !== 10'(plan_address[taken_count]) ||
              (entry.write && entry.wdata !== plan_data[taken_count]))
            fail($sformatf("%s: access %0d taken as write %b of 'h%h to 'h%h", name, taken_count,
                           entry.write, entry.wdata, entry.address));
          taken[taken_count] = entry.at;
          taken_count++;
        end
      end
    end
    if (taken_count != ACCESSES || done_count != ACCESSES)
      fail($sformatf("%s: %0d accesses taken and %0d done of %0d", name, taken_count, done_count, ACCESSES));

    // Accesses done before the reset see the old values. The reset then
    // clears the registers, and every later access sees what follows.
    model_a       = 1000 + serial;
    model_b       = 3000 + serial;
    model_scratch = 32'hc0de_0000 + serial;
    cleared       = 0;
    for (int k = 0; k < done_count; k++) begin
      string access;
      bit    after;
      access = $sformatf("%s %0d of 'h%h (taken at %0.3f ns)", plan_write[k] ? "write" : "read", k,
                         plan_address[k], taken[k]);
      after  = reset && (taken[k] > fall || done[k] > stop);
      if (after && !cleared) begin
        model_a       = QUANTUM;
        model_b       = QUANTUM;
        model_scratch = 0;
        cleared       = 1;
      end
      if (after && done[k] <= released)
        fail($sformatf("%s: %s got reg_done at %0.3f ns, before rst_core_n rose at %0.3f ns (fall %0.3f ns, stop %0.3f ns)",
                       name, access, done[k], released, fall, stop));
      if (after && offered[k] <= released && taken[k] > released + UP_BOUND * (core_ps + reg_ps) / 1000.0)
        fail($sformatf("%s: %s, held from %0.3f ns, taken %0.3f ns after rst_core_n rose",
                       name, access, offered[k], taken[k] - released));

      expected = plan_address[k] == queue_a ? model_a : plan_address[k] == queue_b ? model_b : model_scratch;
      if (rdata[k] !== expected)
        fail($sformatf("%s: %s returned 'h%h with reg_done at %0.3f ns, expected 'h%h (reset fell at %0.3f ns)",
                       name, access, rdata[k], done[k], expected, fall));
      if (plan_write[k]) begin
        if (plan_address[k] == queue_a) model_a = plan_data[k];
        else                            model_b = plan_data[k];
      end
    end

    if (reset) begin
      around_trials++;
      if (taken[0] < fall && done[0] > stop) around_in_flight++;
      if (taken[0] < fall && done[0] > fall && done[0] <= stop) around_done_early++;
      if (done[1] < fall) around_done_before++;
      for (int k = 0; k < taken_count; k++) begin
        if (!plan_write[k] && taken[k] < fall && done[k] > stop) around_read_in_flight++;
        if (taken[k] > fall && taken[k] <= stop) begin
          if (plan_write[k]) around_taken_writes++;
          else               around_taken_reads++;
        end
        if (offered[k] <= released && taken[k] > released) around_held++;
      end
    end
    span = done[1] - base;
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
              if (done && value !== 32'h5ca7_c4ed && core_resets == 0)
                fail($sformatf("scratch reads %h", value));
            end
          end
        join
        if (domain == "core") reg_write_checked(SCRATCH, 32'h5ca7_c4ed);
        wait_quiet();
        check_counters(domain);

        // A reset with nothing in flight, which must close no packet, and
        // requests offered while it lasts
        if (domain != "reg") begin
          int aborts_before;
          aborts_before = aborts;
          resetting = 0;
          @(posedge clk_line);
          #(line_ps * 0.00031);
          reset_pulse(domain, 6, 2);
          wait_quiet();
          if (aborts != aborts_before) fail($sformatf("abort after an idle %s reset", domain));
          check_counters(domain);
        end

        if (domain == "core") begin
          // core reset just before the edge of A's last word, then of its first
          for (int offset = 20; offset <= 280; offset += 65) begin
            reset_at_word(3, offset);
            reset_at_word(0, offset);
          end
          check_counters("core");
          $display("core resets at a line edge: %0d of %0d cases failed, A lost in %0d", edge_failures,
                   edge_cases, edge_lost);
        end

        if (domain == "reg") check_torn_writes();
      end

      "reset_core_access": begin
        realtime span;
        int first, last, step, serial;

        // span of W and the second access, without a reset
        access_around_reset(0, 0, 0, 0, span);

        // Offsets 2 ps short of a multiple of 5 ps keep the fall off every
        // clock edge at the bench's periods. A lost reg_done costs 2000
        // register cycles, so a failing sweep stops early rather than run
        // into the watchdog.
        first = -(CORE_STOP * core_ps + (PEER_STOP + 1) * reg_ps) - 2;
        last  = int'(span * 1000.0) + 2 * reg_ps;
        step  = 5 * ((7 * reg_ps / 100 + 2) / 5);
        if (step < (last - first) / 400) step = 5 * ((last - first) / 2000 + 1);
        if (step % 10 == 0) step += 5;
        serial = 1;
        for (int offset = first, kind = 0; offset <= last && errors < 50; offset += step, kind = (kind + 1) % 4) begin
          access_around_reset(offset, kind, serial, 1, span);
          serial = serial % 500 + 1;
        end

        // finer over the core cycles in which the core takes W
        first = reg_ps - core_ps - 2;
        last  = reg_ps + 3 * core_ps;
        step  = 5 * (core_ps / 200) + 5;
        if (step % 10 == 0) step += 5;
        for (int offset = first, kind = 0; offset <= last && errors < 50; offset += step, kind = (kind + 1) % 4) begin
          access_around_reset(offset, kind, serial, 1, span);
          serial = serial % 500 + 1;
        end

        $display("core resets around register accesses: %0d trials, W in flight and done after the reset in %0d (done by the stop in %0d), a read likewise in %0d, %0d writes and %0d reads taken after the fall, %0d requests held through the reset, both done before the fall in %0d",
                 around_trials, around_in_flight, around_done_early, around_read_in_flight,
                 around_taken_writes, around_taken_reads, around_held, around_done_before);
        if (around_in_flight == 0) fail("no core reset fell with W in flight and left it to be done after the reset");
        if (around_read_in_flight == 0) fail("no core reset fell with a read in flight and left it to be done after the reset");
        if (around_taken_writes + around_taken_reads == 0)
          fail("no access was taken between the fall of rst_core_n and the stop of the register port");
        if (around_held == 0) fail("no request was held through a core reset");

        start_traffic(packets / 2);
        wait_quiet();
        check_counters("core");
      end

      "reset_core_egress": begin
        reset_in_egress();
        start_traffic(8);
        wait_quiet();
        check_counters("core");
      end

      "reset_line_fifos": begin
        reset_in_fifos();
        start_traffic(8);
        wait_quiet();
        check_counters("line");
      end

      default: fail($sformatf("no test %s", test));
    endcase

`ifdef V2
    // every queue of every port carried traffic
    if (test != "backpressure" && test != "reset_core_egress" && test != "reset_line_fifos") begin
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
