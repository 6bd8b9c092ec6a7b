// Stop and bring-up times of pktbuf_small's crossings against the bounds of Resets of one domain

module link_bound_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE = 0, LINE = 1, REG = 2;

  // Each clock's edges, the samples before them, the stimulus after them and
  // the reset pins keep their own slots of a 16 ps grid. No two of them ever
  // share a time step, so no edge count depends on the simulator's ordering.
  localparam int GRID = 16, PIN_SLOT = 12;

  logic [2:0] clocks = '0;
  wire clk_core = clocks[CORE];
  wire clk_line = clocks[LINE];
  wire clk_reg  = clocks[REG];
  logic rst_core_n = 0, rst_line_n = 0, rst_reg_n = 0;
  logic rx_valid = 1, rx_ready, rx_last = 0, rx_dest = 0, rx_queue = 0;
  logic [31:0] rx_data = 0;
  logic tx_valid, tx_ready = 1, tx_last, tx_abort, tx_queue;
  logic [31:0] tx_data;
  logic reg_valid = 1, reg_ready, reg_write = 0, reg_done;
  logic [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;

  pktbuf_small dut (.*);

  // clock periods
  int unsigned seed;
  longint period [3];
  longint first_rise [3];
  longint slowest, min_width;
  bit clocks_set = 0;

  function automatic real ns(longint ps);
    return ps / 1000.0;
  endfunction

  function automatic longint draw(longint low, longint high);
    return 32 * (low / 32 + $urandom % (high / 32 - low / 32 + 1));
  endfunction

  initial begin
    longint fast, slow;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    foreach (period[k]) period[k] = draw(512, 1984);

    // Every fourth seed makes one clock of a crossing more than four times
    // slower than the other, which no draw from the range above can do.
    if (seed % 4 == 0) begin
      fast = draw(512, 608);
      slow = 4 * fast + 32 * (1 + $urandom % (fast / 32));
      case ((seed / 4) % 4)
        0: begin period[LINE] = slow; period[CORE] = fast; end
        1: begin period[CORE] = slow; period[LINE] = fast; end
        2: begin period[REG]  = slow; period[CORE] = fast; end
        default: begin period[CORE] = slow; period[REG] = fast; end
      endcase
    end

    foreach (first_rise[k]) first_rise[k] = GRID * (1 + $urandom % (period[k] / GRID)) + 4 * k;
    slowest = period[CORE];
    if (period[LINE] > slowest) slowest = period[LINE];
    if (period[REG] > slowest) slowest = period[REG];
    min_width = 9 * slowest;
    $display("periods core %.3f line %.3f reg %.3f ns, first rising edges %.3f %.3f %.3f ns, minimum reset %.3f ns",
             ns(period[CORE]), ns(period[LINE]), ns(period[REG]),
             ns(first_rise[CORE]), ns(first_rise[LINE]), ns(first_rise[REG]), ns(min_width));
    clocks_set = 1;
  end

  // rising edges of clock k: how many up to t, and the time of the m-th after t
  function automatic longint edges_by(int k, longint t);
    return t < first_rise[k] ? 0 : (t - first_rise[k]) / period[k] + 1;
  endfunction

  function automatic longint edge_after(int k, longint t, int m);
    return first_rise[k] + (edges_by(k, t) + m - 1) * period[k];
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_clock
    initial begin
      wait (clocks_set);
      #(first_rise[k] - 1);
      forever begin
        sample(k);
        #1 clocks[k] = 1;
        #1 drive(k);
        #(period[k] / 2 - 1) clocks[k] = 0;
        #(period[k] / 2 - 1);
      end
    end
  end

  // failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12) $display("FAIL %s", message);
  endfunction

  // Last edge at which each port took a transfer and each side of a crossing was up
  localparam int LINE_SIDE = 0, CORE_LINE = 1, REG_SIDE = 2, CORE_REG = 3;
  longint took_rx = -1, took_tx = -1, took_word = -1, took_reg = -1;
  longint up_at [4] = '{default: -1};
  bit rx_took, reg_took;
  bit steady_line = 0, steady_reg = 0;
  int aborts_down = 0;

  function automatic void side_seen(int side, bit up, bit steady, longint at, string name);
    if (up) up_at[side] = at;
    else if (steady) fail($sformatf("%s down at the edge at %.3f ns with no reset", name, ns(at)));
  endfunction

  function automatic void sample(int k);
    longint at = $time + 1;
    bit up;
    case (k)
      CORE: begin
        side_seen(CORE_LINE, dut.buffer.core_up, steady_line, at, "core side of the line crossing");
        side_seen(CORE_REG, dut.buffer.bridge_core_up, steady_reg, at, "core side of the register crossing");
      end
      LINE: begin
        up = dut.buffer.line_up;
        side_seen(LINE_SIDE, up, steady_line, at, "line side");
        rx_took = rx_valid && rx_ready;
        if (rx_took) took_rx = at;
        if (tx_valid && tx_ready) took_tx = at;
        if (tx_valid && tx_ready && !tx_abort) took_word = at;
        if (!up && rx_ready)
          fail($sformatf("rx_ready high at the line edge at %.3f ns with the line side down", ns(at)));
        if (!up && tx_valid && !tx_abort)
          fail($sformatf("tx_valid high without tx_abort at the line edge at %.3f ns with the line side down", ns(at)));
        if (!up && tx_valid && tx_ready && tx_abort) aborts_down++;
      end
      default: begin
        up = dut.buffer.bridge_reg_up;
        side_seen(REG_SIDE, up, steady_reg, at, "register side");
        reg_took = reg_valid && reg_ready;
        if (reg_took) took_reg = at;
        if (!up && (reg_ready || reg_done))
          fail($sformatf("reg_ready or reg_done high at the register edge at %.3f ns with the register side down",
                         ns(at)));
      end
    endcase
  endfunction

  // Every port offers a transfer on every edge, so the last one taken marks the stop
  int words_left = 0;
  int unsigned word = 0;

  function automatic void drive(int k);
    if (k == LINE && rx_took) begin
      if (words_left == 0) begin
        words_left = 1 + $urandom % 5;
        rx_queue = $urandom % 2;
      end
      rx_data = word++;
      rx_last = words_left == 1;
      words_left--;
    end
    if (k == REG && reg_took) reg_addr = $urandom % 2;
  endfunction

  // Worst share of each bound, as (time to the event) / (time to the bound)
  localparam int PORT_LINE_OWN = 0, PORT_REG_OWN = 1, PORT_LINE_CORE = 2, PORT_REG_CORE = 3;
  localparam int SIDE_LINE_OWN = 4, SIDE_REG_OWN = 5, SIDE_LINE_CORE = 6, SIDE_REG_CORE = 7;
  localparam int SIDE_CORE_LINE = 8, SIDE_CORE_REG = 9;
  localparam int UP_LINE_CORE = 10, UP_LINE_LINE = 11, UP_LINE_POWER = 12;
  localparam int UP_REG_CORE = 13, UP_REG_REG = 14, UP_REG_POWER = 15;
  real worst [16] = '{default: 0.0};
  int pulses [4] = '{default: 0};

  string pin_name [3] = '{"rst_core_n", "rst_line_n", "rst_reg_n"};
  string clock_name [3] = '{"core", "line", "register"};

  function automatic void set_pin(int which, logic value);
    case (which)
      CORE: rst_core_n = value;
      LINE: rst_line_n = value;
      default: rst_reg_n = value;
    endcase
  endfunction

  task automatic to_pin_slot(longint delay);
    longint t = $time + delay;
    t += (PIN_SLOT - t % GRID + GRID) % GRID;
    #(t - $time);
  endtask

  // Half the moves of a single reset model a pin synchronizer that settles a
  // cycle late. The pin then moves in the slot just after an edge of its own
  // clock, and the bounds are counted from the slot just before that edge.
  function automatic longint slot_before_edge(int which, longint t);
    longint next = edge_after(which, t, 1);
    return next - (next - PIN_SLOT) % GRID;
  endfunction

  // The last edge of clock k with an event after the fall must not pass the bound
  longint fall_pin;

  function automatic void stop_row(int row, string what, int which, longint fall, int k, longint last,
                                   longint bound, string rule);
    real share;
    if (last > bound)
      fail($sformatf("%s fell at %.3f ns (pin at %.3f ns): %s at %.3f ns, %s edge %0d after the fall, later than %s at %.3f ns",
                     pin_name[which], ns(fall), ns(fall_pin), what, ns(last), clock_name[k],
                     edges_by(k, last) - edges_by(k, fall), rule, ns(bound)));
    if (last <= fall) return;
    share = real'(last - fall) / real'(bound - fall);
    if (share > worst[row]) worst[row] = share;
  endfunction

  function automatic void check_stops(int which, longint fall);
    longint core_fifth, bound;
    case (which)
      CORE: begin
        core_fifth = edge_after(CORE, fall, 5);
        bound = edge_after(LINE, core_fifth, 4);
        stop_row(PORT_LINE_CORE, "last word taken on a line port", CORE, fall, LINE,
                 took_rx > took_word ? took_rx : took_word, bound, "line edge 4 after core edge 5");
        stop_row(SIDE_LINE_CORE, "line side last up", CORE, fall, LINE, up_at[LINE_SIDE], bound,
                 "line edge 4 after core edge 5");
        bound = edge_after(REG, core_fifth, 4);
        stop_row(PORT_REG_CORE, "last request taken on the register port", CORE, fall, REG, took_reg, bound,
                 "register edge 4 after core edge 5");
        stop_row(SIDE_REG_CORE, "register side last up", CORE, fall, REG, up_at[REG_SIDE], bound,
                 "register edge 4 after core edge 5");
      end
      LINE: begin
        bound = edge_after(LINE, fall, 3);
        stop_row(PORT_LINE_OWN, "last transfer on a line port", LINE, fall, LINE,
                 took_rx > took_tx ? took_rx : took_tx, bound, "line edge 3");
        stop_row(SIDE_LINE_OWN, "line side last up", LINE, fall, LINE, up_at[LINE_SIDE], bound, "line edge 3");
        bound = edge_after(CORE, edge_after(LINE, fall, 4), 4);
        stop_row(SIDE_CORE_LINE, "core side of the line crossing last up", LINE, fall, CORE, up_at[CORE_LINE],
                 bound, "core edge 4 after line edge 4");
      end
      default: begin
        bound = edge_after(REG, fall, 3);
        stop_row(PORT_REG_OWN, "last request taken on the register port", REG, fall, REG, took_reg, bound,
                 "register edge 3");
        stop_row(SIDE_REG_OWN, "register side last up", REG, fall, REG, up_at[REG_SIDE], bound,
                 "register edge 3");
        bound = edge_after(CORE, edge_after(REG, fall, 4), 4);
        stop_row(SIDE_CORE_REG, "core side of the register crossing last up", REG, fall, CORE, up_at[CORE_REG],
                 bound, "core edge 4 after register edge 4");
      end
    endcase
  endfunction

  // Both sides out of RUN, as every reset of the minimum width leaves them
  function automatic void check_down(int crossing, string pins);
    if (crossing == LINE && (dut.buffer.line_up || dut.buffer.core_up))
      fail($sformatf("line crossing up on a side at %.3f ns, just before the release of %s", ns($time), pins));
    if (crossing == REG && (dut.buffer.bridge_reg_up || dut.buffer.bridge_core_up))
      fail($sformatf("register crossing up on a side at %.3f ns, just before the release of %s", ns($time), pins));
  endfunction

  function automatic longint up_bound(int crossing, int which);
    if (which == CORE) return 8 * period[CORE] + 5 * period[crossing];
    return 5 * period[CORE] + 8 * period[crossing];
  endfunction

  function automatic void up_row(int row, string what, longint from, longint up, longint bound);
    real share = real'(up - from) / real'(bound);
    if (up - from > bound)
      fail($sformatf("%s: up on both sides %.3f ns after the release at %.3f ns, bound %.3f ns",
                     what, ns(up - from), ns(from), ns(bound)));
    if (share > worst[row]) worst[row] = share;
  endfunction

  // watchdog on every bring-up
  longint waiting_since = -1;
  string waiting_for;

  initial forever begin
    #100000;
    if (waiting_since >= 0 && $time - waiting_since > 2000000) begin
      fail($sformatf("%s released at %.3f ns: 2 us later line side %b, core side %b, register side %b, core side %b",
                     waiting_for, ns(waiting_since), dut.buffer.line_up, dut.buffer.core_up,
                     dut.buffer.bridge_reg_up, dut.buffer.bridge_core_up));
      $display("LINK FAIL: a crossing never came up");
      $finish;
    end
  end

  task automatic wait_up(int crossing, output longint up);
    if (crossing == LINE) wait (dut.buffer.line_up && dut.buffer.core_up);
    else wait (dut.buffer.bridge_reg_up && dut.buffer.bridge_core_up);
    up = $time;
  endtask

  // One reset alone, at a random moment with both crossings up
  task automatic single(int which);
    longint fall, released, width, rise, up_line, up_reg;
    to_pin_slot($urandom % (4 * slowest));
    fall = $time;
    fall_pin = $time;
    if ($urandom % 2) begin
      fall = slot_before_edge(which, $time);
      fall_pin = fall + GRID;
      #(fall_pin - $time);
    end
    aborts_down = 0;
    if (which != REG) steady_line = 0;
    if (which != LINE) steady_reg = 0;
    set_pin(which, 0);

    width = min_width;
    if ($urandom % 3 != 0) width += GRID * ($urandom % (min_width / GRID + 1));
    released = $time + width;
    rise = released;
    if ($urandom % 2) begin
      released = slot_before_edge(which, released);
      rise = released + GRID;
    end
    #(rise - 1 - $time);
    check_stops(which, fall);
    if (which != REG) check_down(LINE, pin_name[which]);
    if (which != LINE) check_down(REG, pin_name[which]);

    #1;
    set_pin(which, 1);
    waiting_since = released;
    waiting_for = pin_name[which];
    fork
      if (which != REG) wait_up(LINE, up_line);
      if (which != LINE) wait_up(REG, up_reg);
    join
    waiting_since = -1;

    case (which)
      CORE: begin
        up_row(UP_LINE_CORE, "line crossing after rst_core_n", released, up_line, up_bound(LINE, CORE));
        up_row(UP_REG_CORE, "register crossing after rst_core_n", released, up_reg, up_bound(REG, CORE));
      end
      LINE: up_row(UP_LINE_LINE, "line crossing after rst_line_n", released, up_line, up_bound(LINE, LINE));
      default: up_row(UP_REG_REG, "register crossing after rst_reg_n", released, up_reg, up_bound(REG, REG));
    endcase
    if (aborts_down > 1)
      fail($sformatf("%0d abort words taken with the line side down after %s fell at %.3f ns",
                     aborts_down, pin_name[which], ns(fall)));
    steady_line = 1;
    steady_reg = 1;
    pulses[which]++;
  endtask

  function automatic void shuffle(ref int order [3]);
    int j, swap;
    for (int i = 2; i > 0; i--) begin
      j = $urandom % (i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endfunction

  // All three pins low together, then released in random order
  task automatic power_up(bit at_start);
    int order [3] = '{CORE, LINE, REG};
    longint released [3];
    longint up_line, up_reg, last;
    aborts_down = 0;
    if (!at_start) begin
      shuffle(order);
      to_pin_slot($urandom % (4 * slowest));
      steady_line = 0;
      steady_reg = 0;
      for (int i = 0; i < 3; i++) begin
        set_pin(order[i], 0);
        if (i < 2) to_pin_slot(GRID + $urandom % (2 * slowest));
      end
    end

    to_pin_slot(min_width + (at_start ? first_rise[CORE] + first_rise[LINE] + first_rise[REG] : 0)
                + ($urandom % 2) * GRID * ($urandom % (min_width / GRID + 1)));
    check_down(LINE, "every pin");
    check_down(REG, "every pin");

    shuffle(order);
    waiting_since = $time;
    waiting_for = "power-up";
    fork
      wait_up(LINE, up_line);
      wait_up(REG, up_reg);
      for (int i = 0; i < 3; i++) begin
        set_pin(order[i], 1);
        released[order[i]] = $time;
        if (i < 2) to_pin_slot(GRID + $urandom % (3 * slowest));
      end
    join
    waiting_since = -1;

    last = released[order[2]];
    up_row(UP_LINE_POWER, $sformatf("line crossing at power-up, %s released last", pin_name[order[2]]), last,
           up_line, up_bound(LINE, released[CORE] > released[LINE] ? CORE : LINE));
    up_row(UP_REG_POWER, $sformatf("register crossing at power-up, %s released last", pin_name[order[2]]), last,
           up_reg, up_bound(REG, released[CORE] > released[REG] ? CORE : REG));
    if (aborts_down > 1) fail($sformatf("%0d abort words taken with the line side down at power-up", aborts_down));
    steady_line = 1;
    steady_reg = 1;
    pulses[3]++;
  endtask

  initial begin
    wait (clocks_set);
    power_up(1);
    for (int i = 0; i < 320; i++)
      if (i % 16 == 15) power_up(0);
      else single($urandom % 3);

    $display("stop share, last transfer: line ports %.2f after rst_line_n, %.2f after rst_core_n; register port %.2f after rst_reg_n, %.2f after rst_core_n",
             worst[PORT_LINE_OWN], worst[PORT_LINE_CORE], worst[PORT_REG_OWN], worst[PORT_REG_CORE]);
    $display("stop share, side up: line %.2f after rst_line_n, %.2f after rst_core_n; register %.2f after rst_reg_n, %.2f after rst_core_n; core %.2f after rst_line_n, %.2f after rst_reg_n",
             worst[SIDE_LINE_OWN], worst[SIDE_LINE_CORE], worst[SIDE_REG_OWN], worst[SIDE_REG_CORE],
             worst[SIDE_CORE_LINE], worst[SIDE_CORE_REG]);
    $display("bring-up share: line crossing %.2f after rst_core_n, %.2f after rst_line_n, %.2f at power-up; register crossing %.2f after rst_core_n, %.2f after rst_reg_n, %.2f at power-up",
             worst[UP_LINE_CORE], worst[UP_LINE_LINE], worst[UP_LINE_POWER],
             worst[UP_REG_CORE], worst[UP_REG_REG], worst[UP_REG_POWER]);
    $display("resets: %0d core, %0d line, %0d register, %0d power-up",
             pulses[CORE], pulses[LINE], pulses[REG], pulses[3]);
    if (errors == 0) $display("LINK PASS");
    else $display("LINK FAIL: %0d errors", errors);
    $finish;
  end
endmodule
