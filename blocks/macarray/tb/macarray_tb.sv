// Self-checking testbench of the int8 weight-stationary matrix engine

module macarray_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [5:0] INFO = 6'h00, CONTROL = 6'h01, BANK_ADDR = 6'h02, BANK_DATA = 6'h03;
  localparam logic [5:0] LOAD = 6'h04, SWAP = 6'h05, STATUS = 6'h06, SCRATCH = 6'h07;
  localparam logic [5:0] BIAS = 6'h08, VECTORS = 6'h10, SATURATED = 6'h11, CLEAR = 6'h12;
  localparam logic [15:0] INFO_ID = 16'h4D01;

  localparam int SIDE = 8, WEIGHTS = 64, BANK_WORDS = 1024;
  localparam int DONE_LIMIT = 64, LATENCY_LIMIT = 64, HISTORY = 1024;

  // Word 1000 (tile 55 at 6 by 6) has six address bits set. An address that a reset clears part way
  // through the write would move it to a word made of some of those bits, such as 992, 960 or 0
  // (tiles 55, 53 and 0).
  localparam logic [9:0] TORN_WORD = 10'd1000;

  // read checks
  localparam int EXACT = 0, INFO_FIRST = 1, STATUS_READ = 2, COUNTER_READ = 3;

  // ports
  logic        clk = 0, rst_n = 0;
  logic        in_valid = 0, in_ready, in_last = 0;
  logic [63:0] in_data = '0;
  logic        out_valid, out_ready = 0, out_last;
  logic [63:0] out_data;
  logic        reg_valid = 0, reg_ready, reg_write = 0, reg_done;
  logic [5:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;

  macarray dut (.*);

  // Stimulus is built inside the class and put on the ports by the module's own processes below,
  // because Verilator does not re-evaluate the design after a write made by a class method.
  typedef struct packed {
    logic        in_valid;
    logic [63:0] in_data;
    logic        in_last;
    logic        out_ready;
    logic        reg_valid;
    logic        reg_write;
    logic [5:0]  reg_addr;
    logic [31:0] reg_wdata;
  } drive_t;
  drive_t drive = '0;
  logic   reset_level = 0;
  event   reset_change;
  int     reset_changes = 0;

  // run settings
  string       test = "workload";
  int unsigned seed = 0;
  real         period_ns = 7.0;
  int          errors = 0;
  int          cycle_count = 0;

  // own generator, so runs repeat on any simulator
  int unsigned state = 1;

  // sizes read from INFO
  int rows = 0, cols = 0, tile_words = 0, tile_count = 0;

  // whole tiles that the 8-bit tile field can name
  int tile_numbers = 0;

  // model state
  logic [15:0] bank [2][BANK_WORDS];
  bit          bank_known [2][BANK_WORDS];
  logic [7:0]  shadow [WEIGHTS];
  logic [7:0]  active [WEIGHTS];
  logic [19:0] bias [SIDE];
  logic [3:0]  shift = '0;
  logic        relu = 0;
  logic [31:0] scratch = '0;
  logic [9:0]  word_address = '0;
  logic        bank_select = 0;
  logic [31:0] vectors = '0, saturated = '0;

  // A CLEAR during traffic may or may not count the vectors taken while it is in flight, or in
  // the cycle before, for a counter that lags the port by one.
  bit          clear_open = 0;
  logic [31:0] unsure_vectors = '0, unsure_saturated = '0;
  int          taken_recent = 0, taken_now = 0;
  logic [31:0] saturated_recent = '0, saturated_now = '0;
  int          swaps = 0, loads = 0;

  // last LOAD, for the load-in-progress bit and the wait allowance
  bit load_copies = 0, load_settled = 1;
  int load_accepted = 0, load_done = 0, load_busy_until = -1;

  // model state per cycle, for reads of moving values
  logic [31:0] history_vectors [HISTORY];
  logic [31:0] history_saturated [HISTORY];
  int          history_flight [HISTORY];
  int          history_from = 0;

  // vector streams
  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } offer_t;
  offer_t offer [$];

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [7:0]  saturated;
    int          accepted;
    int          empty_at;
    int          serial;
  } expected_t;
  expected_t expected [$];

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  saturated;
  } result_t;

  // stream state
  bit          seen_in_ready = 0, seen_out_valid = 0, seen_out_last = 0, seen_reg_ready = 0;
  logic [63:0] seen_out_data = '0;
  int          gap_percent = 0, stall_percent = 0;
  bit          hold_output = 0;
  int          last_stall = 0, last_empty = 0;
  int          accepted_total = 0, taken_total = 0, latency_high = 0, timed_total = 0;
  int          quiet = 0;
  bit          reset_fault = 0, phantom_fault = 0, combinational_fault = 0;

  // register port state
  typedef struct packed {
    logic        write;
    logic [5:0]  address;
    logic [31:0] data;
    logic [15:0] id;
  } request_t;
  request_t    requests [$];
  request_t    current = '0;
  int          reg_phase = 0, accepted_at = 0;
  int          done_limit = DONE_LIMIT, swap_extra = 0;
  int          read_kind = EXACT;
  logic [31:0] read_expect = '0, read_mask = '1;
  bit          holding = 0;
  logic [31:0] held = '0;
  int          reg_serial = 0;
  byte         reg_status [65536];

  // tile being built for a bank
  logic [7:0] tile [WEIGHTS];

  // clock edges
  int release_edges = 0, reset_edges = 0;
  bit rst_at_edge = 0;
  real edge_ns = 0, accepted_edge_ns = 0;

  // bank words read back, and the contents kept across a reset
  logic [10:0] read_word = '0;
  logic [10:0] changed_words [$];
  logic [15:0] kept [2][BANK_WORDS];
  bit          kept_known [2][BANK_WORDS];

  // Procedures and tasks are static members of one class, so that Verilator compiles each once
  // instead of inlining it into the control process at every call. Nothing in the class returns a
  // value: Verilator 5.046 can lose a value returned by a class method to a variable set inside an
  // if, so every function with a result is a module function.
  class Bench;

    // vector model
    static function void accept_vector(offer_t item);
      result_t result = compute(item.data);
      expected_t entry;
      entry.data = result.data;
      entry.last = item.last;
      entry.saturated = result.saturated;
      entry.accepted = cycle_count;
      entry.empty_at = last_empty;
      entry.serial = accepted_total;
      expected.push_back(entry);
      accepted_total++;
    endfunction

    static function void take(logic [63:0] data, logic last);
      expected_t entry = expected.pop_front();
      int latency = cycle_count - entry.accepted;
      if (data != entry.data || last != entry.last)
        fail($sformatf("vector %0d: out_data %h out_last %b, expected %h %b (shift %0d, relu %b)",
                       entry.serial, data, last, entry.data, entry.last, shift, relu));
      vectors++;
      saturated += 32'(entry.saturated);
      taken_total++;
      taken_now = 1;
      saturated_now = 32'(entry.saturated);
      if (clear_open) begin
        unsure_vectors++;
        unsure_saturated += 32'(entry.saturated);
      end

      // Latency is bounded only while out_ready has stayed high since the array was last empty.
      if (last_stall < entry.empty_at) begin
        timed_total++;
        if (latency > latency_high) latency_high = latency;
        if (latency >= LATENCY_LIMIT)
          fail($sformatf("vector %0d took %0d cycles with out_ready high", entry.serial, latency));
      end
    endfunction

    // register model
    static function void step_address();
      word_address = word_address + 10'd1;
    endfunction

    static function void start_load(logic which, logic [7:0] number);
      int start = int'(number) * tile_words;
      loads++;
      load_accepted = cycle_count;
      load_done = -1;
      if (int'(number) >= tile_count) begin
        load_copies = 0;
        load_settled = 1;
        return;
      end
      for (int i = 0; i < rows * cols; i++) begin
        if (!bank_known[which][start + i / 2])
          fail($sformatf("bench: LOAD of bank %0d word %0d, which was never written", which, start + i / 2));
        shadow[i] = i % 2 ? bank[which][start + i / 2][15:8] : bank[which][start + i / 2][7:0];
      end
      load_copies = 1;
      load_settled = 0;
    endfunction

    static function void accepted(request_t request);
      bit waits = request.address == BANK_DATA || request.write && (request.address == LOAD || request.address == SWAP);
      int column = int'(request.address) - int'(BIAS);
      read_kind = EXACT;
      read_mask = '1;
      read_expect = register_value(request.address);
      done_limit = DONE_LIMIT;
      if (waits && cycle_count <= load_busy_until) done_limit += tile_words + 16;
      swap_extra = 0;
      if (!request.write) begin
        case (request.address)
          INFO: if (rows == 0) read_kind = INFO_FIRST;
          BANK_DATA: begin
            if (!bank_known[bank_select][word_address]) read_mask = 32'hFFFF_0000;
            read_word = {bank_select, word_address};
            step_address();
          end
          STATUS: read_kind = STATUS_READ;
          VECTORS, SATURATED: read_kind = COUNTER_READ;
          default: ;
        endcase
        return;
      end
      case (request.address)
        CONTROL: begin
          if (busy()) fail("bench: CONTROL written with vectors in flight");
          shift = request.data[3:0];
          relu = request.data[4];
        end
        BANK_ADDR: begin
          word_address = request.data[9:0];
          bank_select = request.data[16];
        end
        BANK_DATA: begin
          bank[bank_select][word_address] = request.data[15:0];
          bank_known[bank_select][word_address] = 1;
          step_address();
        end
        LOAD: start_load(request.data[16], request.data[7:0]);
        SWAP: begin
          active = shadow;
          swaps++;
          done_limit += LATENCY_LIMIT;
        end
        SCRATCH: scratch = request.data;
        CLEAR:
          if (request.data[0]) begin
            vectors = 32'(taken_recent + taken_now);
            saturated = saturated_recent + saturated_now;
            unsure_vectors = vectors;
            unsure_saturated = saturated;
            clear_open = 1;
          end
        default:
          if (column >= 0 && column < cols) begin
            if (busy()) fail("bench: BIAS written with vectors in flight");
            bias[column] = request.data[19:0];
          end
      endcase
    endfunction

    static function void check_status(logic [31:0] data);
      int from = accepted_at - 3;
      int fewest, most;
      if (from < history_from) from = history_from;
      fewest = flight_least(from, cycle_count);
      most = flight_most(from, cycle_count);
      if (data[31:3] != 0 || data[1])
        fail($sformatf("STATUS read %h: swap pending or an undefined bit set", data));
      if (fewest > 0 && !data[2]) fail($sformatf("STATUS read %h with %0d vectors in flight", data, fewest));
      if (most == 0 && data[2]) fail($sformatf("STATUS read %h with no vector in flight", data));

      // The copy starts by the LOAD's reg_done and reads one word a cycle, so it is in progress at
      // least until TILE_WORDS - 1 cycles after the LOAD was accepted.
      if (load_copies && !load_settled && load_done >= 0) begin
        if (accepted_at >= load_done + 1 && cycle_count <= load_accepted + tile_words - 1 && !data[0])
          fail($sformatf("STATUS read %h %0d cycles after a LOAD was accepted", data, accepted_at - load_accepted));
        if (accepted_at > load_done + tile_words + 19 && data[0])
          fail($sformatf("STATUS read %h %0d cycles after the LOAD's reg_done", data, accepted_at - load_done));
      end else if (data[0]) begin
        fail($sformatf("STATUS read %h with no tile being copied", data));
      end
    endfunction

    static function void check_counter(logic [5:0] address, logic [31:0] data);
      int from = accepted_at - 3;
      logic [31:0] low, high, unsure;
      if (from < history_from) from = history_from;
      low = address == VECTORS ? history_vectors[from % HISTORY] : history_saturated[from % HISTORY];
      high = address == VECTORS ? vectors : saturated;
      unsure = address == VECTORS ? unsure_vectors : unsure_saturated;
      low = low > unsure ? low - unsure : '0;
      if (data < low || data > high)
        fail($sformatf("%s read %0d, expected %0d to %0d", address == VECTORS ? "VECTORS" : "SATURATED",
                       data, low, high));
    endfunction

    static function void size_from(logic [31:0] data);
      if (data[31:16] != INFO_ID || data[15:8] < 2 || data[15:8] > 8 || data[7:0] < 2 || data[7:0] > 8
          || (data[15:8] * data[7:0]) % 2 != 0) begin
        fail($sformatf("INFO read %h", data));
        $display("BENCH FAIL");
        $finish;
      end
      rows = int'(data[15:8]);
      cols = int'(data[7:0]);
      tile_words = rows * cols / 2;
      tile_count = BANK_WORDS / tile_words;
      tile_numbers = tile_count < 256 ? tile_count : 256;
    endfunction

    static function void completed(request_t request, logic [31:0] data);
      if (request.write) begin
        holding = 0;
        if (request.address == LOAD) begin
          load_done = cycle_count;
          if (load_copies) load_busy_until = cycle_count + tile_words + 16;
        end
        if (request.address == SWAP) load_settled = 1;
        if (request.address == CLEAR && request.data[0]) begin
          clear_open = 0;
          restart_history();
        end
        return;
      end
      holding = 1;
      held = data;
      case (read_kind)
        INFO_FIRST: size_from(data);
        STATUS_READ: check_status(data);
        COUNTER_READ: check_counter(request.address, data);
        default:
          if ((data & read_mask) != (read_expect & read_mask)) begin
            if (request.address == BANK_DATA) begin
              fail($sformatf("bank %0d word %0d read %h, expected %h", read_word[10], read_word[9:0],
                             data & read_mask, read_expect & read_mask));
              changed_words.push_back(read_word);
            end else begin
              fail($sformatf("register 0x%h read %h, expected %h", request.address, data & read_mask,
                             read_expect & read_mask));
            end
          end
      endcase
    endfunction

    static function void restart_history();
      history_from = cycle_count;
      for (int k = 0; k < HISTORY; k++) begin
        history_vectors[k] = vectors;
        history_saturated[k] = saturated;
        history_flight[k] = expected.size();
      end
    endfunction

    static function void reset_model();
      for (int i = 0; i < WEIGHTS; i++) begin
        shadow[i] = '0;
        active[i] = '0;
      end
      for (int c = 0; c < SIDE; c++) bias[c] = '0;
      for (int b = 0; b < 2; b++)
        for (int w = 0; w < BANK_WORDS; w++) begin
          bank[b][w] = '0;
          bank_known[b][w] = 0;
        end
      shift = '0;
      relu = 0;
      scratch = '0;
      word_address = '0;
      bank_select = 0;
      vectors = '0;
      saturated = '0;
      clear_open = 0;
      unsure_vectors = '0;
      unsure_saturated = '0;
      load_copies = 0;
      load_settled = 1;
      load_busy_until = -1;
      restart_history();
    endfunction

    // Everything in flight is lost in reset, so the stimulus and the model start over. The banks
    // are not reset, and a write cut by the reset may or may not have landed, so they are taken
    // as unknown until written again.
    static function void flush();
      offer.delete();
      expected.delete();
      if (reg_phase != 0) reg_status[current.id] = 2;
      foreach (requests[k]) reg_status[requests[k].id] = 2;
      requests.delete();
      reg_phase = 0;
      holding = 0;
      last_empty = cycle_count;
      reset_model();
    endfunction

    // one clock cycle of stimulus and checks, at the falling edge
    static function void cycle();
      bit vector_taken = in_valid && seen_in_ready && rst_at_edge;
      bit result_taken = out_ready && seen_out_valid && rst_at_edge;
      bit request_taken = reg_valid && seen_reg_ready && rst_at_edge;
      bit held_vector, swap_next;
      bit judged = reset_edges >= 2;
      cycle_count++;
      taken_recent = taken_now;
      saturated_recent = saturated_now;
      taken_now = 0;
      saturated_now = '0;
      if (!out_ready) last_stall = cycle_count;

      // vectors in and out
      if (vector_taken) begin
        if (offer.size() == 0) fail("bench: vector taken with none offered");
        else accept_vector(offer.pop_front());
      end
      if (result_taken) begin
        if (expected.size() == 0) fail($sformatf("result %h taken with no vector outstanding", seen_out_data));
        else take(seen_out_data, seen_out_last);
      end
      if (rst_n && rst_at_edge && judged) begin
        if (seen_out_valid && !out_ready && (!out_valid || out_data != seen_out_data || out_last != seen_out_last))
          fail($sformatf("result %h %b changed to %b %h %b before it was taken", seen_out_data, seen_out_last,
                         out_valid, out_data, out_last));
        if (out_valid && expected.size() == 0 && !phantom_fault) begin
          fail($sformatf("out_valid with no vector outstanding, out_data %h", out_data));
          phantom_fault = 1;
        end
      end

      // register port
      if (request_taken && reg_phase == 1) begin
        reg_phase = 2;
        accepted_at = cycle_count;
        accepted_edge_ns = edge_ns;
        holding = 0;
        accepted(current);
      end
      if (reg_phase == 2 && current.write && current.address == SWAP && !out_ready) swap_extra++;
      if (rst_n && judged) begin
        if (reg_done) begin
          if (reg_phase == 2) begin
            if (cycle_count - accepted_at + 1 > done_limit + swap_extra)
              fail($sformatf("reg_done of the access to 0x%h came %0d cycles after acceptance", current.address,
                             cycle_count - accepted_at + 1));
            completed(current, reg_rdata);
            reg_status[current.id] = 1;
            reg_phase = 0;
          end else begin
            fail("reg_done with no access in flight");
          end
        end else if (reg_phase == 2 && cycle_count - accepted_at + 1 >= done_limit + swap_extra) begin
          fail($sformatf("no reg_done within %0d cycles of the %s of 0x%h", done_limit + swap_extra,
                         current.write ? "write" : "read", current.address));
          reg_status[current.id] = 2;
          reg_phase = 0;
        end
        if (reg_phase == 2 && reg_ready) fail("reg_ready high while an access is in flight");
        if (holding && reg_rdata != held) begin
          fail($sformatf("reg_rdata moved from %h to %h with no access", held, reg_rdata));
          holding = 0;
        end
      end

      // reset
      if (!rst_n) begin
        if (judged && (in_ready || reg_ready || out_valid || reg_done) && !reset_fault) begin
          fail($sformatf("in reset: in_ready %b, reg_ready %b, out_valid %b, reg_done %b", in_ready, reg_ready,
                         out_valid, reg_done));
          reset_fault = 1;
        end
        flush();
      end else if (judged) begin
        reset_fault = 0;
        if (release_edges <= 1 && (in_ready || reg_ready || out_valid))
          fail($sformatf("in_ready %b, reg_ready %b, out_valid %b at edge %0d of the release, inside the reset synchronizer",
                         in_ready, reg_ready, out_valid, release_edges));
      end

      // model state of this cycle
      history_vectors[cycle_count % HISTORY] = vectors;
      history_saturated[cycle_count % HISTORY] = saturated;
      history_flight[cycle_count % HISTORY] = expected.size();
      if (expected.size() == 0) begin
        last_empty = cycle_count;
        phantom_fault = 0;
      end

      // progress
      if (vector_taken || result_taken || !busy()) quiet = 0;
      else quiet++;
      if (quiet > 4000) begin
        fail($sformatf("no progress for 4000 cycles, %0d vectors waiting and %0d in flight", offer.size(),
                       expected.size()));
        $display("BENCH FAIL");
        $finish;
      end

      // next register request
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

      // Nothing is offered in the cycle that a SWAP is taken, where old or new weights would both be
      // a reading of the order rule.
      swap_next = reg_phase == 1 && current.write && current.address == SWAP && reg_ready;
      held_vector = in_valid && !vector_taken;
      if (offer.size() != 0 && !swap_next && (held_vector || !chance(gap_percent))) begin
        drive.in_valid = 1;
        drive.in_data = offer[0].data;
        drive.in_last = offer[0].last;
      end else begin
        drive.in_valid = 0;
        drive.in_data = {random(), random()};
        drive.in_last = 1'(random());
      end
      drive.out_ready = hold_output ? 1'b0 : !chance(stall_percent);

      seen_in_ready = in_ready;
      seen_out_valid = out_valid;
      seen_out_data = out_data;
      seen_out_last = out_last;
      seen_reg_ready = reg_ready;
    endfunction

    // control helpers, set through calls: the lifetime pass of Verilator 5.046 can drop a plain
    // store whose only reader is cycle(), which runs from another process
    static function void set_reset(bit level);
      reset_level = level;
      -> reset_change;
    endfunction

    static function void set_stream(int gap, int stall);
      gap_percent = gap;
      stall_percent = stall;
    endfunction

    static function void set_hold(bit on);
      hold_output = on;
    endfunction

    static function void keep_banks();
      kept = bank;
      kept_known = bank_known;
      changed_words.delete();
    endfunction

    // The banks are not cleared by reset, so the model takes back what it had before, with the word
    // whose write the reset cut left open until it is read.
    static function void restore_banks(logic which, logic [9:0] word);
      bank = kept;
      bank_known = kept_known;
      bank_known[which][word] = 0;
    endfunction

    static function void set_word(logic which, logic [9:0] word, logic [15:0] value);
      bank[which][word] = value;
      bank_known[which][word] = 1;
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

    static task read_all();
      for (int address = 0; address < 64; address++) read_reg(6'(address));
    endtask

    static task drain();
      int waited = 0;
      while (busy()) begin
        tick();
        if (++waited == 100000) begin
          fail("traffic did not drain");
          $display("BENCH FAIL");
          $finish;
        end
      end
      tick(2);
    endtask

    // wait until every offered vector has been taken in
    static task wait_taken();
      while (offer.size() != 0) tick();
    endtask

    static task wait_accepted(int total);
      while (accepted_total < total && offer.size() != 0) tick();
    endtask

    // banks and weights
    static task write_tile(int which, int number);
      int id = 0;
      id = post(1, BANK_ADDR, {random() & 32'hFFFE_FC00 | 32'(which) << 16 | 32'(number * tile_words)});
      for (int k = 0; k < tile_words; k++)
        id = post(1, BANK_DATA, {16'(random()), tile[2 * k + 1], tile[2 * k]});
      finish_request(id);
    endtask

    static task load(int which, int number);
      write_reg(LOAD, random() & 32'hFFFE_FF00 | 32'(which) << 16 | 32'(number));
    endtask

    static task swap();
      write_reg(SWAP, random());
    endtask

    // a tile put in a bank, copied and made active
    static task use_tile(int which, int number);
      write_tile(which, number);
      load(which, number);
      swap();
    endtask

    static task set_control(int amount, bit rectify);
      drain();
      write_reg(CONTROL, random() & 32'hFFFF_FFE0 | 32'(rectify) << 4 | 32'(amount));
    endtask

    static task set_bias(int column, int value);
      drain();
      write_reg(6'(BIAS + column), random() & 32'hFFF0_0000 | 32'(value) & 32'h000F_FFFF);
    endtask

    static task random_biases(int span);
      for (int c = 0; c < cols; c++) set_bias(c, pick(2 * span + 1) - span);
    endtask

    static task stream(int count, int kind);
      for (int k = 0; k < count; k++) send(vector(kind), k == count - 1);
    endtask

    static task clear_counters();
      drain();
      write_reg(CLEAR, random() | 32'h1);
      read_reg(VECTORS);
      read_reg(SATURATED);
    endtask

    static task power_on();
      set_reset(0);
      tick(6);
      release_reset();
      read_reg(INFO);
      $display("macarray %0d x %0d, %0d words a tile, %0d tiles a bank", rows, cols, tile_words, tile_count);
    endtask

    static task closing();
      set_stream(0, 0);
      set_hold(0);
      drain();
      read_reg(STATUS);
      read_reg(VECTORS);
      read_reg(SATURATED);
      read_reg(CONTROL);
      tick(20);
    endtask

    // model self-test against hand-worked values
    static task self_test();
      int values [6][3] = '{'{5, 1, 3}, '{-5, 1, -2}, '{-3, 2, -1}, '{-2, 2, 0}, '{383, 1, 192}, '{-1, 0, -1}};
      foreach (values[k]) if (round(values[k][0], values[k][1]) != values[k][2])
        fail($sformatf("model: %0d >> %0d rounds to %0d", values[k][0], values[k][1], round(values[k][0], values[k][1])));
    endtask

    // runs
    static task run_workload();
      int banks [8], numbers [8];
      int batch_size = 750;
      int total = 0, id;
      int amount = rows >= 4 ? 7 : 6;
      numbers = '{0, 0, 1, 1, tile_numbers - 1, tile_numbers - 1, tile_numbers / 2, tile_numbers / 3};
      for (int k = 0; k < 8; k++) begin
        banks[k] = k % 2;
        fill_random();
        write_tile(banks[k], numbers[k]);
      end
      random_biases(4096);
      set_control(amount, 0);
      load(banks[0], numbers[0]);
      swap();

      // Each batch runs at full rate while the next tile is copied, and the SWAP between batches
      // is taken with the next batch already offered.
      stream(batch_size, 0);
      total = batch_size;
      for (int batch = 0; batch < 8; batch++) begin
        set_stream(0, batch % 2 ? 8 : 0);
        wait_accepted(accepted_total + 150 + pick(100));
        if (batch < 7) load(banks[batch + 1], numbers[batch + 1]);
        read_reg(STATUS);
        read_reg(VECTORS);
        read_reg(SATURATED);
        wait_taken();
        if (batch == 3) begin
          set_control(amount, 1);
          random_biases(8192);
        end
        if (batch < 7) begin
          id = post(1, SWAP, random());
          stream(batch_size, 0);
          total += batch_size;
          finish_request(id);
        end
      end
      drain();
      if (accepted_total != total) fail($sformatf("bench: %0d vectors sent, %0d accepted", total, accepted_total));
    endtask

    static task run_stalls();
      set_stream(40, 45);
      fill_random();
      write_tile(0, 2);
      fill_random();
      write_tile(1, 5 % tile_numbers);
      fill_random();
      write_tile(1, 0);
      random_biases(2048);
      set_control(rows >= 4 ? 7 : 6, 0);
      load(0, 2);
      swap();
      for (int part = 0; part < 6; part++) begin
        set_stream(pick(70), 20 + pick(60));
        for (int k = 0; k < 220; k++) send(vector(pick(4) == 0 ? 1 : 0), chance(10));
        tick(40 + pick(80));

        // a long stall fills the output and closes the input
        set_hold(1);
        tick(120 + pick(200));
        read_reg(STATUS);
        read_reg(VECTORS);
        case (part % 3)
          0: begin
            load(1, 5 % tile_numbers);
            swap_while_held();
          end
          1: swap_while_held();
          default: begin
            load(1, 0);
            tick(10);
            set_hold(0);
            swap();
          end
        endcase
        set_hold(0);
        tick(60 + pick(100));
        read_reg(SATURATED);
        if (part == 2) begin
          drain();
          read_reg(STATUS);
          set_control(rows >= 4 ? 6 : 5, 1);
          random_biases(512);
        end
      end
      drain();

      // single vectors with the output ready at random
      set_stream(90, 50);
      for (int k = 0; k < 60; k++) begin
        send(vector(0), 1);
        tick(pick(12));
      end
      drain();
    endtask

    // A SWAP posted while the output is held waits for the vectors ahead of it, so the hold is
    // released from here and not by the access.
    static task swap_while_held();
      int id = post(1, SWAP, random());
      tick(20 + pick(40));
      if (reg_status[id] == 1) read_reg(STATUS);
      set_hold(0);
      finish_request(id);
    endtask

    static task check_bank_words(int which, int start, int count);
      int id = post(1, BANK_ADDR, {15'(random()), 1'(which), 6'(random()), 10'(start)});
      for (int k = 0; k < count; k++) id = post(0, BANK_DATA, 32'h0);
      id = post(0, BANK_ADDR, 32'h0);
      finish_request(id);
    endtask

    static task run_banks();
      int last_tile = tile_numbers - 1;
      int id;
      set_stream(0, 0);

      // address register and its mask
      write_reg(BANK_ADDR, 32'hFFFF_FFFF);
      read_reg(BANK_ADDR);
      write_reg(BANK_ADDR, 32'h0000_0000);
      read_reg(BANK_ADDR);
      write_reg(BANK_ADDR, 32'hFFFE_FC00 | 32'h155);
      read_reg(BANK_ADDR);

      // every address bit, both banks
      for (int which = 0; which < 2; which++)
        for (int b = 0; b < 10; b++) begin
          write_reg(BANK_ADDR, 32'(which) << 16 | 32'(1 << b));
          write_reg(BANK_DATA, random());
          write_reg(BANK_ADDR, 32'(which) << 16 | 32'(~(1 << b) & 10'h3FF));
          write_reg(BANK_DATA, random());
        end
      for (int which = 0; which < 2; which++)
        for (int b = 0; b < 10; b++) begin
          check_bank_words(which, 1 << b, 1);
          check_bank_words(which, ~(1 << b) & 10'h3FF, 1);
        end

      // a run of words and the wrap from 1023 to 0, with the bank bit kept
      for (int which = 0; which < 2; which++) begin
        id = post(1, BANK_ADDR, 32'(which) << 16 | 32'd1020);
        for (int k = 0; k < 8; k++) id = post(1, BANK_DATA, random());
        id = post(0, BANK_ADDR, 32'h0);
        finish_request(id);
        id = post(1, BANK_ADDR, 32'(which) << 16 | 32'd100);
        for (int k = 0; k < 40; k++) id = post(1, BANK_DATA, random());
        finish_request(id);
      end
      check_bank_words(0, 1020, 8);
      check_bank_words(1, 1020, 8);
      check_bank_words(0, 100, 40);
      check_bank_words(1, 100, 40);

      // tiles, the last one of each bank among them
      fill_random();
      write_tile(0, 0);
      fill_random();
      write_tile(1, 0);
      fill_random();
      write_tile(1, last_tile);
      fill_random();
      write_tile(0, last_tile);
      for (int b = 0; b < 8; b++)
        if ((1 << b) < tile_numbers) begin
          fill_random();
          write_tile(b % 2, 1 << b);
        end
      check_bank_words(1, last_tile * tile_words, tile_words);
      random_biases(1024);
      set_control(rows >= 4 ? 7 : 6, 0);

      // LOAD while vectors stream, then a SWAP in the middle of the stream
      load(0, 0);
      swap();
      stream(300, 0);
      wait_accepted(accepted_total + 40);
      load(1, 0);
      read_reg(STATUS);
      wait_accepted(accepted_total + 60);
      swap();
      read_reg(STATUS);
      wait_accepted(accepted_total + 40);
      load(1, last_tile);
      swap();
      load(0, last_tile);
      read_reg(BANK_DATA);
      swap();
      drain();

      // every bit of the tile number
      for (int b = 0; b < 8; b++)
        if ((1 << b) < tile_numbers) begin
          load(b % 2, 1 << b);
          swap();
          stream(6, 0);
        end
      drain();

      // a tile number past the end loads nothing, so the SWAP after it keeps the weights
      load(1, 0);
      swap();
      stream(20, 0);
      if (tile_count <= 255) begin
        load(0, tile_count);
        read_reg(STATUS);
        swap();
        stream(20, 0);
        load(1, 255);
        swap();
        stream(20, 0);
      end
      drain();

      // a second SWAP with no LOAD between leaves the weights as they are
      load(0, last_tile);
      swap();
      stream(20, 0);
      swap();
      stream(20, 0);
      swap();
      drain();

      // a word of the tile being copied is written at once, and the copy keeps the old word
      fill_random();
      write_tile(1, 3 % tile_numbers);
      load(1, 3 % tile_numbers);
      write_reg(BANK_ADDR, 32'h0001_0000 | 32'((3 % tile_numbers) * tile_words + tile_words - 1));
      write_reg(BANK_DATA, random());
      swap();
      stream(20, 0);
      load(1, 3 % tile_numbers);
      swap();
      stream(20, 0);
      drain();

      // accesses that wait for a copy in progress
      load(0, 0);
      load(1, last_tile);
      swap();
      stream(10, 0);
      load(0, last_tile);
      write_reg(BANK_ADDR, 32'h0000_0000);
      read_reg(BANK_DATA);
      load(1, 0);
      write_reg(BANK_DATA, random());
      read_reg(BANK_ADDR);
      load(0, 1);
      read_reg(STATUS);
      read_reg(SCRATCH);
      write_reg(SCRATCH, random());
      read_reg(STATUS);
      swap();
      stream(10, 0);

      // reads of the write-only commands change nothing
      load(0, 0);
      read_reg(SWAP);
      read_reg(LOAD);
      stream(10, 0);
      drain();
      swap();
      read_reg(LOAD);
      read_reg(CLEAR);
      stream(10, 0);
      drain();
      check_bank_words(0, 0, tile_words);
    endtask

    static task saturate_group(int amount, bit rectify, int kind, int count);
      set_control(amount, rectify);
      stream(count, kind);
      drain();
      read_reg(VECTORS);
      read_reg(SATURATED);
    endtask

    static task run_saturate();
      int half, edge_values [4];
      set_stream(10, 10);

      // extreme weights against extreme activations, every bias at its limit
      for (int pattern = 0; pattern < 4; pattern++) begin
        fill_value(pattern % 2 ? 8'h80 : 8'h7F);
        if (pattern == 3) fill_random_extreme();
        use_tile(pattern % 2, pattern);
        for (int c = 0; c < cols; c++) set_bias(c, pattern < 2 ? (c % 2 ? -524288 : 524287) : 0);
        saturate_group(0, 0, 2, 12);
        saturate_group(0, 1, 2, 12);
        saturate_group(8, 0, 2, 12);
        saturate_group(12, 1, 2, 12);
        saturate_group(15, 0, 2, 12);
        saturate_group(15, 1, 3, 12);
      end
      clear_counters();

      // the clip edges at every shift, from the bias alone
      fill_value(8'h00);
      use_tile(0, 7 % tile_numbers);
      for (int amount = 0; amount < 16; amount++) begin
        half = amount > 0 ? 1 << (amount - 1) : 0;
        edge_values = '{(128 << amount) - half - 1, (128 << amount) - half, -(128 << amount) - half,
                        -(128 << amount) - half - 1};
        for (int k = 0; k < 4; k++)
          if (edge_values[k] > 524287 || edge_values[k] < -524288) edge_values[k] = chance(50) ? 524287 : -524288;
        for (int group = 0; group < 4; group += cols) begin
          for (int c = 0; c < cols; c++) set_bias(c, edge_values[(group + c) % 4]);
          saturate_group(amount, amount % 3 == 2, 0, 2);
        end
        if (amount == 9) clear_counters();
      end

      // a CLEAR without bit 0 leaves the counters
      drain();
      write_reg(CLEAR, random() & 32'hFFFF_FFFE);
      read_reg(VECTORS);
      read_reg(SATURATED);

      // a single extreme weight and one random one, so activations land almost alone on their columns
      for (int k = 0; k < 4; k++) begin
        fill_value(8'h00);
        tile[pick(rows * cols)] = pick(2) ? 8'h80 : 8'h7F;
        tile[pick(rows * cols)] = 8'(random());
        use_tile(1, k);
        random_biases(300);
        saturate_group(0, k % 2, 2, 8);
        saturate_group(1, 0, 0, 8);
      end

      // random tiles and biases over the whole range at every shift
      for (int k = 0; k < 16; k++) begin
        fill_random();
        use_tile(k % 2, k % tile_numbers);
        random_biases(k < 8 ? 524287 : 20000);
        saturate_group(k, chance(50), pick(4), 24);
      end
      clear_counters();
      fill_random();
      use_tile(0, 0);
      random_biases(100000);
      saturate_group(3, 1, 0, 30);
    endtask

    static task run_regs();
      logic [31:0] patterns [6];
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, random(), 32'h0008_0000};
      set_stream(0, 0);

      // reset values
      read_all();
      read_reg(INFO);

      // every address with each pattern, the tile of each LOAD written first
      foreach (patterns[p]) begin
        prepare_tile(patterns[p]);
        for (int address = 0; address < 64; address++) write_reg(6'(address), patterns[p]);
        read_all();
      end

      // bias signs
      for (int c = 0; c < cols; c++) begin
        write_reg(6'(BIAS + c), 32'h0008_0000);
        read_reg(6'(BIAS + c));
        write_reg(6'(BIAS + c), 32'hFFF7_FFFF);
        read_reg(6'(BIAS + c));
        write_reg(6'(BIAS + c), 32'hABC1_2345 ^ 32'(c));
        read_reg(6'(BIAS + c));
      end

      // each column gets its own bias, through zero weights
      fill_value(8'h00);
      use_tile(1, 1);
      for (int c = 0; c < cols; c++) set_bias(c, 17 * c - 60);
      set_control(0, 0);
      stream(4, 0);
      drain();
      set_control(1, 0);
      stream(4, 0);
      drain();

      // each register field alone, every read posted right behind its write
      for (int b = 0; b < 32; b++) begin
        int id;
        id = post(1, CONTROL, 32'(1) << b);
        id = post(0, CONTROL, 32'h0);
        id = post(1, BANK_ADDR, 32'(1) << b);
        id = post(0, BANK_ADDR, 32'h0);
        id = post(1, SCRATCH, 32'(1) << b);
        id = post(0, SCRATCH, 32'h0);
        id = post(1, SCRATCH, ~(32'(1) << b));
        id = post(0, SCRATCH, 32'h0);
        id = post(1, 6'(BIAS + b % cols), 32'(1) << b);
        id = post(0, 6'(BIAS + b % cols), 32'h0);
        id = post(1, BANK_DATA, random());
        id = post(0, BANK_ADDR, 32'h0);
        finish_request(id);
      end
      for (int b = 0; b < 32; b++) begin
        write_reg(CONTROL, ~(32'(1) << b));
        read_reg(CONTROL);
      end

      // read-only and unmapped addresses ignore writes, then the counters move and clear
      fill_random();
      use_tile(0, 2);
      random_biases(1000);
      set_control(rows >= 4 ? 5 : 4, 0);
      stream(40, 1);
      drain();
      for (int address = 0; address < 64; address++)
        if (address == INFO || address == STATUS || address == VECTORS || address == SATURATED
            || address > CLEAR || address >= BIAS + cols && address < VECTORS)
          write_reg(6'(address), chance(50) ? 32'hFFFF_FFFF : random());
      read_all();
      stream(40, 1);
      drain();
      read_all();
      write_reg(CLEAR, 32'h0000_0002);
      read_all();
      write_reg(CLEAR, 32'h0000_0001);
      read_all();

      // requests back to back while vectors stream, with clears among them
      set_stream(20, 20);
      stream(200, 0);
      while (offer.size() != 0) begin
        int ids [$];
        for (int k = 0; k < 3; k++) ids.push_back(post(0, pick(2) ? VECTORS : SATURATED, 32'h0));
        ids.push_back(post(0, STATUS, 32'h0));
        ids.push_back(post(1, SCRATCH, random()));
        ids.push_back(post(0, SCRATCH, 32'h0));
        ids.push_back(post(0, 6'(pick(64)), 32'h0));
        if (chance(30)) ids.push_back(post(1, CLEAR, random()));
        foreach (ids[k]) finish_request(ids[k]);
      end
      drain();
      read_all();
      set_stream(0, 3);
      stream(300, 3);
      while (offer.size() != 0) begin
        write_reg(CLEAR, random() | 32'h1);
        read_reg(chance(50) ? VECTORS : SATURATED);
        tick(pick(8));
      end
      clear_counters();
      stream(20, 2);
      drain();
      read_all();
    endtask

    // words of the tile that a LOAD pattern names are written before it
    static task prepare_tile(logic [31:0] pattern);
      logic [9:0] keep_address = word_address;
      logic keep_bank = bank_select;
      if (int'(pattern[7:0]) < tile_count) begin
        fill_random();
        write_tile(pattern[16], pattern[7:0]);
        write_reg(BANK_ADDR, {15'b0, keep_bank, 6'b0, keep_address});
      end
    endtask

    static task check_reset_values();
      read_all();
      read_reg(INFO);
      stream(12, 2);
      drain();
      swap();
      stream(12, 2);
      drain();
      read_reg(VECTORS);
    endtask

    static task release_with_offers();
      int id;
      release_reset();
      send(vector(0), 1);
      id = post(0, CONTROL, 32'h0);
      finish_request(id);
      if (reg_status[id] != 1) fail("register access offered at the release was lost");
      drain();
    endtask

    static task prepare_traffic();
      fill_random();
      use_tile(1, 1);
      fill_random();
      write_tile(0, 4 % tile_numbers);
      load(0, 4 % tile_numbers);
      random_biases(3000);
      set_control(rows >= 4 ? 7 : 6, 1);
      write_reg(SCRATCH, random());
      write_reg(BANK_ADDR, random());
    endtask

    static task run_reset();
      int id;
      set_stream(20, 30);

      // in mid-stream
      prepare_traffic();
      stream(300, 0);
      tick(150 + pick(150));
      assert_reset();
      tick(1 + pick(4));
      release_with_offers();
      check_reset_values();

      // during a copy
      prepare_traffic();
      stream(100, 0);
      fill_random();
      write_tile(1, 2);
      id = post(1, LOAD, 32'h0001_0002);
      while (reg_status[id] == 0) tick();
      tick(pick(tile_words / 2 + 1));
      assert_reset();
      tick(2);
      release_with_offers();
      check_reset_values();

      // while a SWAP waits, with the output held
      prepare_traffic();
      stream(200, 0);
      tick(60);
      set_hold(1);
      tick(80);
      id = post(1, SWAP, random());
      tick(3 + pick(10));
      assert_reset();
      tick(3);
      set_hold(0);
      release_with_offers();
      check_reset_values();

      // in the middle of a bank access
      write_reg(BANK_ADDR, 32'h0001_0010);
      id = post(1, BANK_DATA, random());
      while (!(reg_phase == 2 && current.id == 16'(id)) && reg_status[id] == 0) tick();
      #(period_ns * 0.2);
      set_reset(0);
      tick(2);
      release_with_offers();
      check_reset_values();

      // with every stage full and the output stalled
      prepare_traffic();
      stream(200, 0);
      tick(40);
      set_hold(1);
      tick(150);
      assert_reset();
      tick(3);
      set_hold(0);
      release_with_offers();
      check_reset_values();

      // everything again from the reset values
      set_stream(10, 15);
      fill_random();
      use_tile(0, 0);
      fill_random();
      write_tile(1, 6 % tile_numbers);
      random_biases(4000);
      set_control(rows >= 4 ? 7 : 6, 0);
      stream(200, 0);
      wait_accepted(accepted_total + 50);
      load(1, 6 % tile_numbers);
      swap();
      drain();
      read_all();
    endtask

    // A BANK_DATA write to TORN_WORD of bank 0, with rst_n falling at offset ns from the edge at which
    // the registered write reaches the bank (the second edge after acceptance). The word written may
    // keep its old value or take the new one, and every other word of the bank must stay as it was.
    static task reset_in_write(real offset);
      logic [15:0] old_value, new_value, found;
      string outcome, words;
      int id;
      keep_banks();
      old_value = bank[0][TORN_WORD];
      new_value = 16'(random());
      if (new_value == old_value) new_value = ~old_value;
      write_reg(BANK_ADDR, random() & 32'hFFFE_FC00 | 32'(TORN_WORD));
      id = post(1, BANK_DATA, {16'(random()), new_value});

      // Looked at a little after the falling edge, when the cycle's checks have run, so that the
      // acceptance is seen half a period after its edge.
      while (!(reg_phase == 2 && current.id == 16'(id))) begin
        tick();
        #(period_ns * 0.05);
      end
      #(accepted_edge_ns + 2 * period_ns + offset - $realtime);
      set_reset(0);
      tick(2);
      release_with_offers();

      // the word written
      restore_banks(0, TORN_WORD);
      write_reg(BANK_ADDR, 32'(TORN_WORD));
      read_reg(BANK_DATA);
      found = held[15:0];
      outcome = found == old_value ? "old" : found == new_value ? "new" : "neither";
      if (found != old_value && found != new_value)
        fail($sformatf("reset at %.2f ns: word %0d read %h, written %h over %h", offset, TORN_WORD, found,
                       new_value, old_value));
      set_word(0, TORN_WORD, found);

      // every word of the bank
      for (int start = 0; start < BANK_WORDS; start += 256) check_bank_words(0, start, 256);
      words = "";
      foreach (changed_words[k]) words = {words, $sformatf(" %0d", changed_words[k][9:0])};
      $display("reset at %.2f ns from the write's edge: word %0d %s, other words changed:%s", offset, TORN_WORD,
               outcome, changed_words.size() == 0 ? " none" : words);

      // a moved write is put right, so that the next offset starts clean
      foreach (changed_words[k]) begin
        write_reg(BANK_ADDR, {15'b0, changed_words[k][10], 6'b0, changed_words[k][9:0]});
        write_reg(BANK_DATA, {16'(random()), kept[changed_words[k][10]][changed_words[k][9:0]]});
      end
    endtask

    static task run_bank_reset();
      int id;
      int tiles [3];
      set_stream(0, 0);

      // every word of bank 0 and three tiles of bank 1
      write_reg(BANK_ADDR, random() & 32'hFFFE_FC00);
      for (int word = 0; word < BANK_WORDS; word++) begin
        id = post(1, BANK_DATA, random());
        if (word % 256 == 255) finish_request(id);
      end
      tiles = '{0, 960 / tile_words, int'(TORN_WORD) / tile_words};
      foreach (tiles[k]) begin
        fill_random();
        write_tile(1, tiles[k]);
      end

      // 0.1 ns steps across the macros' setup and hold window, half a step off the edge itself so that
      // a zero-delay simulation has no race to settle, then the other edges of the access
      for (int step = -10; step <= 10; step++) reset_in_write(0.1 * step - 0.05);
      reset_in_write(-period_ns - 0.05);
      reset_in_write(period_ns - 0.05);
      reset_in_write(2 * period_ns - 0.05);

      // what a LOAD copies from those tiles
      for (int which = 0; which < 2; which++)
        foreach (tiles[k]) begin
          load(which, tiles[k]);
          swap();
          stream(12, 0);
          drain();
        end
    endtask

    static task run();
      @(negedge clk);
      self_test();
      power_on();
      case (test)
        "workload": run_workload();
        "stalls": run_stalls();
        "banks": run_banks();
        "saturate": run_saturate();
        "regs": run_regs();
        "reset": run_reset();
        "bank_reset": run_bank_reset();
        default: fail($sformatf("unknown test %s", test));
      endcase
      closing();
      $display("%s: %0d vectors in, %0d out since the last reset, %0d loads, %0d swaps, latency up to %0d cycles over %0d timed",
               test, accepted_total, taken_total, loads, swaps, latency_high, timed_total);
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

  function automatic int signed8(logic [7:0] value);
    return {{24{value[7]}}, value};
  endfunction

  function automatic int signed20(logic [19:0] value);
    return {{12{value[19]}}, value};
  endfunction

  function automatic int round(int sum, int amount);
    return (sum + (amount > 0 ? 1 << (amount - 1) : 0)) >>> amount;
  endfunction

  // reference arithmetic with the active weights
  function automatic result_t compute(logic [63:0] x);
    result_t result = '0;
    for (int c = 0; c < cols; c++) begin
      int sum = signed20(bias[c]);
      int value;
      for (int r = 0; r < rows; r++) sum += signed8(x[8 * r +: 8]) * signed8(active[r * cols + c]);
      value = round(sum, int'(shift));
      if (relu && value < 0) value = 0;
      if (value > 127) begin
        value = 127;
        result.saturated++;
      end else if (value < -128) begin
        value = -128;
        result.saturated++;
      end
      result.data[8 * c +: 8] = 8'(value);
    end
    return result;
  endfunction

  function automatic logic [31:0] register_value(logic [5:0] address);
    int column = int'(address) - int'(BIAS);
    case (address)
      INFO: return {INFO_ID, 8'(rows), 8'(cols)};
      CONTROL: return {27'b0, relu, shift};
      BANK_ADDR: return {15'b0, bank_select, 6'b0, word_address};
      BANK_DATA: return {16'b0, bank[bank_select][word_address]};
      SCRATCH: return scratch;
      VECTORS: return vectors;
      SATURATED: return saturated;
      default: if (column >= 0 && column < cols) return {{12{bias[column][19]}}, bias[column]};
    endcase
    return '0;
  endfunction

  function automatic int flight_least(int from, int to);
    int least = 1 << 30;
    for (int k = from; k <= to; k++) if (history_flight[k % HISTORY] < least) least = history_flight[k % HISTORY];
    return least;
  endfunction

  function automatic int flight_most(int from, int to);
    int most = 0;
    for (int k = from; k <= to; k++) if (history_flight[k % HISTORY] > most) most = history_flight[k % HISTORY];
    return most;
  endfunction

  function automatic bit busy();
    return offer.size() != 0 || expected.size() != 0;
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

  function automatic void send(logic [63:0] data, logic last);
    offer_t item;
    item.data = data;
    item.last = last;
    offer.push_back(item);
  endfunction

  // activations: 0 uniform, 1 small, 2 at the extremes, 3 mixed
  function automatic logic [63:0] vector(int kind);
    logic [63:0] data = {random(), random()};
    for (int r = 0; r < SIDE; r++)
      case (kind)
        1: data[8 * r +: 8] = 8'(pick(9) - 4);
        2: data[8 * r +: 8] = pick(2) ? 8'h80 : 8'h7F;
        3: data[8 * r +: 8] = pick(3) == 0 ? 8'h80 : pick(2) ? 8'h7F : 8'(random());
        default: ;
      endcase
    return data;
  endfunction

  function automatic void fill_random();
    for (int i = 0; i < WEIGHTS; i++) tile[i] = 8'(random());
  endfunction

  function automatic void fill_value(logic [7:0] value);
    for (int i = 0; i < WEIGHTS; i++) tile[i] = value;
  endfunction

  function automatic void fill_random_extreme();
    for (int i = 0; i < WEIGHTS; i++) tile[i] = pick(2) ? 8'h80 : 8'h7F;
  endfunction

  // edge bookkeeping
  always @(posedge clk) begin
    edge_ns = $realtime;
    rst_at_edge = rst_n;
    if (!rst_n) begin
      release_edges = 0;
      reset_edges++;
    end else begin
      release_edges++;
    end
  end

  // The outputs are sampled again late in the cycle: with every port registered, nothing may move
  // between the falling edge, where the inputs change, and the next rising edge.
  logic [100:0] outputs_before;
  int           changes_before;
  always @(negedge clk) begin
    outputs_before = {in_ready, out_valid, out_data, out_last, reg_ready, reg_rdata, reg_done};
    changes_before = reset_changes;
    Bench::cycle();
    {in_valid, in_data, in_last, out_ready, reg_valid, reg_write, reg_addr, reg_wdata} = drive;
    #(period_ns * 0.4);
    if (rst_n && changes_before == reset_changes && reset_edges >= 2 && !combinational_fault
        && outputs_before != {in_ready, out_valid, out_data, out_last, reg_ready, reg_rdata, reg_done}) begin
      fail("an output moved between the clock edges after the inputs changed");
      combinational_fault = 1;
    end
  end

  always @(reset_change) begin
    rst_n = reset_level;
    reset_changes++;
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      for (int k = 0; k < test.len(); k++) seed = seed * 31 + test[k];
    state = seed ^ 32'h9E37_79B9;
    if (state == 0) state = 1;
    Bench::reset_model();
    for (int k = 0; k < 65536; k++) reg_status[k] = 0;
    for (int i = 0; i < WEIGHTS; i++) tile[i] = '0;
    fork
      forever #(period_ns / 2) clk = ~clk;
    join_none
    fork
      begin
        #(period_ns * 300000);
        fail($sformatf("watchdog: run %s did not finish", test));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  initial Bench::run();
endmodule
