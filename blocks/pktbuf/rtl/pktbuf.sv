// Shared-memory packet buffer.
// Packets from PORTS receive ports cross from the line clock into the core
// clock, are stored in cells of a buffer made of BANKS SRAM macros, and leave
// on the port and queue they name. Each output port serves its QUEUES queues
// by deficit round robin. Counters and settings sit behind a register port on
// a third clock.

module pktbuf #(
  parameter int PORTS      = 4,
  parameter int QUEUES     = 3,
  parameter int BANKS      = 12,
  parameter int CELLS      = 256,
  parameter int MAX_WORDS  = 64,
  parameter int QUANTUM    = 64,
  parameter int FIFO_DEPTH = 8,
  parameter int COUNTER_WIDTH = 32,
  localparam int PW = PORTS > 1 ? $clog2(PORTS) : 1,
  localparam int QW = QUEUES > 1 ? $clog2(QUEUES) : 1
) (
  input  logic                 clk_core,
  input  logic                 clk_line,
  input  logic                 clk_reg,
  input  logic                 rst_core_n,
  input  logic                 rst_line_n,
  input  logic                 rst_reg_n,

  input  logic [PORTS-1:0]     rx_valid,
  output logic [PORTS-1:0]     rx_ready,
  input  logic [PORTS*32-1:0]  rx_data,
  input  logic [PORTS-1:0]     rx_last,
  input  logic [PORTS*PW-1:0]  rx_dest,
  input  logic [PORTS*QW-1:0]  rx_queue,

  output logic [PORTS-1:0]     tx_valid,
  input  logic [PORTS-1:0]     tx_ready,
  output logic [PORTS*32-1:0]  tx_data,
  output logic [PORTS-1:0]     tx_last,
  output logic [PORTS-1:0]     tx_abort,
  output logic [PORTS*QW-1:0]  tx_queue,

  input  logic                 reg_valid,
  output logic                 reg_ready,
  input  logic                 reg_write,
  input  logic [9:0]           reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_done,
  output logic [31:0]          reg_rdata
);

  localparam int IW = 32 + 3 + PW + QW;
  localparam int OW = 32 + 3 + QW;
  localparam int NQ = PORTS * QUEUES;

  // resets
  // All three pins low at once is power-up, the only time that flops are
  // cleared without a clock. Each domain's own reset is asserted and released
  // by two flops on its own clock, so nothing that it leaves alone (FIFO
  // pointers, link state, held registers) sees an enable move between edges.
  logic power_n, core_power_n, line_power_n, reg_power_n;
  logic core_rst_n, line_rst_n, reg_rst_n;
  logic line_up, core_up;
  logic bridge_reg_up, bridge_reg_live;
  logic bridge_core_up, bridge_core_live, bridge_core_clear;

  assign power_n = rst_core_n | rst_line_n | rst_reg_n;

  pktbuf_reset_sync core_power (.clk(clk_core), .power_n, .pin_n(power_n), .rst_n(core_power_n));
  pktbuf_reset_sync line_power (.clk(clk_line), .power_n, .pin_n(power_n), .rst_n(line_power_n));
  pktbuf_reset_sync reg_power (.clk(clk_reg), .power_n, .pin_n(power_n), .rst_n(reg_power_n));

  pktbuf_reset_sync core_reset (.clk(clk_core), .power_n, .pin_n(rst_core_n), .rst_n(core_rst_n));
  pktbuf_reset_sync line_reset (.clk(clk_line), .power_n, .pin_n(rst_line_n), .rst_n(line_rst_n));
  pktbuf_reset_sync reg_reset (.clk(clk_reg), .power_n, .pin_n(rst_reg_n), .rst_n(reg_rst_n));

  // Registered copies of the core reset, one for each port's ingress and
  // egress, each queue's counters, the port counters and the rest, so that
  // each can be placed by its group. They are kept, since synthesis would
  // otherwise merge them back into one flop.
  localparam int COPIES = 2 * PORTS + NQ + 2;

  logic [COPIES-1:0] core_copy_n;
  logic [PORTS-1:0]  ingress_rst_n, egress_rst_n;
  logic [NQ-1:0]     queue_count_rst_n;
  logic              port_count_rst_n, control_rst_n;

  for (genvar c = 0; c < COPIES; c++) begin : g_core_reset
    (* keep *)
    always_ff @(posedge clk_core or negedge core_power_n)
      if (!core_power_n) core_copy_n[c] <= 1'b0;
      else               core_copy_n[c] <= core_rst_n;
  end

  assign {control_rst_n, port_count_rst_n, queue_count_rst_n, egress_rst_n, ingress_rst_n} = core_copy_n;

  pktbuf_link_reset line_link (
    .clk_a(clk_line), .power_a_n(line_power_n), .reset_a_n(line_rst_n),
    .clk_b(clk_core), .power_b_n(core_power_n), .reset_b_n(control_rst_n),
    .up_a(line_up), .live_a(), .clear_a(),
    .up_b(core_up), .live_b(), .clear_b()
  );

  pktbuf_link_reset reg_link (
    .clk_a(clk_reg), .power_a_n(reg_power_n), .reset_a_n(reg_rst_n),
    .clk_b(clk_core), .power_b_n(core_power_n), .reset_b_n(control_rst_n),
    .up_a(bridge_reg_up), .live_a(bridge_reg_live), .clear_a(),
    .up_b(bridge_core_up), .live_b(bridge_core_live), .clear_b(bridge_core_clear)
  );

  // line side and port FIFOs
  logic [PORTS-1:0]    in_wr, in_full, in_rd, in_empty;
  logic [PORTS*IW-1:0] in_wdata, in_rdata;
  logic [PORTS-1:0]    out_wr, out_full, out_rd, out_empty;
  logic [PORTS*OW-1:0] out_wdata, out_rdata;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    pktbuf_rx #(.PW(PW), .QW(QW), .EW(IW)) rx (
      .clk(clk_line), .rst_n(line_rst_n), .up(line_up),
      .rx_valid(rx_valid[p]), .rx_ready(rx_ready[p]), .rx_data(rx_data[p*32 +: 32]),
      .rx_last(rx_last[p]), .rx_dest(rx_dest[p*PW +: PW]), .rx_queue(rx_queue[p*QW +: QW]),
      .fifo_wr(in_wr[p]), .fifo_data(in_wdata[p*IW +: IW]), .fifo_full(in_full[p])
    );

    pktbuf_async_fifo #(.WIDTH(IW), .DEPTH(FIFO_DEPTH)) in_fifo (
      .wr_clk(clk_line), .wr_rst_n(line_power_n), .wr_en(in_wr[p]),
      .wr_data(in_wdata[p*IW +: IW]), .wr_full(in_full[p]),
      .rd_clk(clk_core), .rd_rst_n(core_power_n), .rd_en(in_rd[p]),
      .rd_data(in_rdata[p*IW +: IW]), .rd_empty(in_empty[p])
    );

    pktbuf_async_fifo #(.WIDTH(OW), .DEPTH(FIFO_DEPTH)) out_fifo (
      .wr_clk(clk_core), .wr_rst_n(core_power_n), .wr_en(out_wr[p]),
      .wr_data(out_wdata[p*OW +: OW]), .wr_full(out_full[p]),
      .rd_clk(clk_line), .rd_rst_n(line_power_n), .rd_en(out_rd[p]),
      .rd_data(out_rdata[p*OW +: OW]), .rd_empty(out_empty[p])
    );

    pktbuf_tx #(.QW(QW), .EW(OW)) tx (
      .clk(clk_line), .rst_n(line_rst_n), .up(line_up),
      .tx_valid(tx_valid[p]), .tx_ready(tx_ready[p]), .tx_data(tx_data[p*32 +: 32]),
      .tx_last(tx_last[p]), .tx_abort(tx_abort[p]), .tx_queue(tx_queue[p*QW +: QW]),
      .fifo_rd(out_rd[p]), .fifo_data(out_rdata[p*OW +: OW]), .fifo_empty(out_empty[p])
    );
  end

  // register crossing
  logic        access, access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata, access_rdata;

  pktbuf_reg_bridge bridge (
    .clk_reg, .reg_rst_n, .reg_up(bridge_reg_up), .reg_live(bridge_reg_live),
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_done, .reg_rdata,
    .clk_core, .core_rst_n(control_rst_n), .core_up(bridge_core_up), .core_live(bridge_core_live),
    .core_clear(bridge_core_clear),
    .access, .access_write, .access_addr, .access_wdata, .access_rdata
  );

  // buffer control
  logic [BANKS-1:0]    mem_ce;
  logic                mem_we;
  logic [7:0]          mem_addr;
  logic [BANKS*32-1:0] mem_wdata, mem_rdata;

  pktbuf_core #(
    .PORTS(PORTS), .QUEUES(QUEUES), .BANKS(BANKS), .CELLS(CELLS),
    .MAX_WORDS(MAX_WORDS), .QUANTUM(QUANTUM), .COUNTER_WIDTH(COUNTER_WIDTH), .PW(PW), .QW(QW), .IW(IW), .OW(OW)
  ) core (
    .clk(clk_core), .up(core_up),
    .rst_n(control_rst_n), .ingress_rst_n, .egress_rst_n, .queue_count_rst_n, .port_count_rst_n,
    .in_rd, .in_data(in_rdata), .in_empty,
    .out_wr, .out_data(out_wdata), .out_full,
    .mem_ce, .mem_we, .mem_addr, .mem_wdata, .mem_rdata,
    .reg_access(access), .reg_write(access_write), .reg_addr(access_addr),
    .reg_wdata(access_wdata), .reg_rdata(access_rdata)
  );

  // buffer banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fakeram7_256x32 ram (
      .clk(clk_core), .ce_in(mem_ce[b]), .we_in(mem_we), .addr_in(mem_addr),
      .wd_in(mem_wdata[b*32 +: 32]), .rd_out(mem_rdata[b*32 +: 32])
    );
  end

endmodule
