// Packet buffer after the netlist drop: four queues a port

module pktbuf_v2 #(
  localparam int PORTS = 4,
  localparam int PW    = 2,
  localparam int QW    = 2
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

  pktbuf #(.PORTS(PORTS), .QUEUES(4)) buffer (.*);

endmodule
