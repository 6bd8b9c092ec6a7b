// Reset synchronizer: asserts and releases on the second clock edge after
// the pin moves, and clears at once only on power-up

module pktbuf_reset_sync (
  input  logic clk,
  input  logic power_n,
  input  logic pin_n,
  output logic rst_n
);

  logic stage;

  always_ff @(posedge clk or negedge power_n)
    if (!power_n) {rst_n, stage} <= 2'b00;
    else          {rst_n, stage} <= {stage, pin_n};

endmodule
