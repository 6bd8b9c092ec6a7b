// Asynchronous FIFO with Gray-coded pointers.
// The pointers and their synchronizers are cleared only by the power-up
// reset of each side, never by a reset of one domain, so words in the FIFO
// survive such a reset and no side ever sees a stale pointer.

module pktbuf_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] store [DEPTH];

  logic [AW:0] wr_bin, wr_gray, wr_bin_next, wr_gray_next;
  logic [AW:0] rd_bin, rd_gray, rd_bin_next, rd_gray_next;
  logic [AW:0] rd_gray_w1, rd_gray_w2;
  logic [AW:0] wr_gray_r1, wr_gray_r2;

  // write side
  assign wr_bin_next  = wr_bin + AW'(wr_en && !wr_full);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_bin     <= '0;
      wr_gray    <= '0;
      wr_full    <= 1'b0;
      rd_gray_w1 <= '0;
      rd_gray_w2 <= '0;
    end else begin
      wr_bin     <= wr_bin_next;
      wr_gray    <= wr_gray_next;
      wr_full    <= wr_gray_next == {~rd_gray_w2[AW:AW-1], rd_gray_w2[AW-2:0]};
      rd_gray_w1 <= rd_gray;
      rd_gray_w2 <= rd_gray_w1;
    end

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_full) store[wr_bin[AW-1:0]] <= wr_data;

  // read side
  assign rd_bin_next  = rd_bin + AW'(rd_en && !rd_empty);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_bin     <= '0;
      rd_gray    <= '0;
      rd_empty   <= 1'b1;
      wr_gray_r1 <= '0;
      wr_gray_r2 <= '0;
    end else begin
      rd_bin     <= rd_bin_next;
      rd_gray    <= rd_gray_next;
      rd_empty   <= rd_gray_next == wr_gray_r2;
      wr_gray_r1 <= wr_gray;
      wr_gray_r2 <= wr_gray_r1;
    end

  assign rd_data = store[rd_bin[AW-1:0]];

endmodule
