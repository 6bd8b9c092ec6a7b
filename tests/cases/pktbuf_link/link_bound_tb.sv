// Bring-up and stop times of pktbuf's crossings against the bounds in the
// specification (Resets of one domain), on pktbuf_small with random clock
// periods and reset widths. Zero-delay, so no synchronizer ever settles late.

module link_bound_tb;
  logic clk_core = 0, clk_line = 0, clk_reg = 0, rst_core_n = 0, rst_line_n = 0, rst_reg_n = 0;
  logic rx_valid = 0, rx_ready, rx_last = 0, rx_dest = 0, rx_queue = 0;
  logic [31:0] rx_data = 0;
  logic tx_valid, tx_ready = 1, tx_last, tx_abort, tx_queue;
  logic [31:0] tx_data;
  logic reg_valid = 0, reg_ready, reg_write = 0, reg_done;
  logic [9:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;

  pktbuf_small dut (.*);

  real tc, tl, tr;
  int unsigned seed;
  int errors = 0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    tc = 0.5 + ($urandom % 1500) / 1000.0;
    tl = 0.5 + ($urandom % 1500) / 1000.0;
    tr = 0.5 + ($urandom % 1500) / 1000.0;
  end

  initial begin #0.013; forever #(tc / 2) clk_core = ~clk_core; end
  initial begin #0.37;  forever #(tl / 2) clk_line = ~clk_line; end
  initial begin #0.71;  forever #(tr / 2) clk_reg  = ~clk_reg;  end

  wire line_up = dut.buffer.line_up && dut.buffer.core_up;
  wire reg_up  = dut.buffer.bridge_reg_up && dut.buffer.bridge_core_up;

  real worst_stop = 0, worst_line = 0, worst_reg = 0;

  // One reset of one domain, asserted at a random moment once both crossings are up
  task automatic pulse(int which, real width);
    real fell, released, took;
    wait (line_up && reg_up);
    #(($urandom % 1000) / 1000.0 * 3.0);
    fell = $realtime;
    case (which)
      0: rst_core_n = 0;
      1: rst_line_n = 0;
      default: rst_reg_n = 0;
    endcase
    if (which == 0) begin
      wait (!dut.buffer.line_up);
      took = $realtime - fell;
      if (took > tc + 4 * tl) begin
        errors++;
        $display("FAIL line side down %.3f ns after the core reset, bound %.3f", took, tc + 4 * tl);
      end
      if (took / (tc + 4 * tl) > worst_stop) worst_stop = took / (tc + 4 * tl);
    end
    #(width);
    released = $realtime;
    case (which)
      0: rst_core_n = 1;
      1: rst_line_n = 1;
      default: rst_reg_n = 1;
    endcase
    fork
      begin
        wait (line_up);
        took = $realtime - released;
        if (took > 9 * tc + 9 * tl) begin
          errors++;
          $display("FAIL line crossing up %.3f ns after the release, bound %.3f", took, 9 * tc + 9 * tl);
        end
        if (took / (9 * tc + 9 * tl) > worst_line) worst_line = took / (9 * tc + 9 * tl);
      end
      begin
        wait (reg_up);
        took = $realtime - released;
        if (took > 9 * tc + 9 * tr) begin
          errors++;
          $display("FAIL register crossing up %.3f ns after the release, bound %.3f", took, 9 * tc + 9 * tr);
        end
        if (took / (9 * tc + 9 * tr) > worst_reg) worst_reg = took / (9 * tc + 9 * tr);
      end
    join
  endtask

  initial begin
    #5;
    rst_core_n = 1;
    rst_line_n = 1;
    rst_reg_n  = 1;
    // widths from a few picoseconds to twelve nanoseconds
    for (int i = 0; i < 300; i++)
      pulse(i % 3, ($urandom % 4000) / 1000.0 * (i % 2 ? 0.05 : 3.0) + 0.01);
    $display("periods core %.3f line %.3f reg %.3f ns; worst share of bound: stop %.2f, line up %.2f, reg up %.2f",
             tc, tl, tr, worst_stop, worst_line, worst_reg);
    if (errors == 0) $display("LINK PASS");
    else $display("LINK FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("LINK FAIL: a crossing never came up");
    $finish;
  end
endmodule
