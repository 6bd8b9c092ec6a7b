// Two-flop synchronizer for a level, held at 0 while its link is not live

module pktbuf_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic live,
  input  logic in,
  output logic out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {out, stage} <= 2'b00;
    else        {out, stage} <= live ? {stage, in} : 2'b00;

endmodule
