// Transmit port, line side.
// Words come from the port's egress FIFO. A packet left half sent by the
// crossing going down or by a cut mark is closed with one extra word that
// carries tx_last and tx_abort. Outside a packet, words up to the next first
// word (the rest of a cut packet) and cut marks are dropped unseen.

module pktbuf_tx #(
  parameter int QW = 2,
  parameter int EW = 32 + 3 + QW
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          up,

  output logic          tx_valid,
  input  logic          tx_ready,
  output logic [31:0]   tx_data,
  output logic          tx_last,
  output logic          tx_abort,
  output logic [QW-1:0] tx_queue,

  output logic          fifo_rd,
  input  logic [EW-1:0] fifo_data,
  input  logic          fifo_empty
);

  logic          word_cut, word_first, word_last;
  logic [QW-1:0] word_queue;
  logic [31:0]   word;

  assign {word_cut, word_first, word_last, word_queue, word} = fifo_data;

  logic in_packet;
  logic abort_pending;
  logic head, drop, word_valid;

  assign head       = up && !fifo_empty && !abort_pending;
  assign drop       = head && (word_cut || (!in_packet && !word_first));
  assign word_valid = head && !word_cut && (in_packet || word_first);

  assign tx_valid = word_valid || abort_pending;
  assign tx_abort = abort_pending;
  assign tx_data  = abort_pending ? 32'd0 : word;
  assign tx_last  = abort_pending || word_last;
  assign tx_queue = abort_pending ? '0 : word_queue;

  assign fifo_rd = drop || (word_valid && tx_ready);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet     <= 1'b0;
      abort_pending <= 1'b0;
    end else if (abort_pending) begin
      if (tx_ready) begin
        abort_pending <= 1'b0;
        in_packet     <= 1'b0;
      end
    end else if (!up || drop) begin
      abort_pending <= in_packet && (!up || word_cut);
    end else if (fifo_rd) begin
      in_packet <= !word_last;
    end

endmodule
