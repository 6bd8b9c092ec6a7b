// Receive port, line side.
// Words go straight into the port's ingress FIFO, the first of each packet
// marked. While the crossing is down the port holds and then goes on with the
// same packet. After its own reset it first writes a cut mark, which ends in
// the core whatever packet the reset cut.

module pktbuf_rx #(
  parameter int PW = 2,
  parameter int QW = 2,
  parameter int EW = 32 + 3 + PW + QW
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          up,

  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic [31:0]   rx_data,
  input  logic          rx_last,
  input  logic [PW-1:0] rx_dest,
  input  logic [QW-1:0] rx_queue,

  output logic          fifo_wr,
  output logic [EW-1:0] fifo_data,
  input  logic          fifo_full
);

  logic in_packet;
  logic mark_pending;
  logic accept, mark;

  assign rx_ready = up && !fifo_full && !mark_pending;
  assign accept   = rx_valid && rx_ready;
  assign mark     = mark_pending && up && !fifo_full;

  assign fifo_wr   = accept || mark;
  assign fifo_data = mark_pending ? {1'b1, (EW-1)'(0)}
                                  : {1'b0, !in_packet, rx_last, rx_queue, rx_dest, rx_data};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet    <= 1'b0;
      mark_pending <= 1'b1;
    end else if (mark) begin
      mark_pending <= 1'b0;
    end else if (accept) begin
      in_packet <= !rx_last;
    end

endmodule
