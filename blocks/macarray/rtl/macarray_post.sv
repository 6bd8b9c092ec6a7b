// Bias, rounding shift, ReLU and clip of one column, then its deskew delay.

module macarray_post #(
  parameter int SUM_BITS = 19,
  parameter int DESKEW   = 0
) (
  input  logic                       clk,
  input  logic signed [SUM_BITS-1:0] sum,
  input  logic signed [19:0]         bias,
  input  logic [3:0]                 shift,
  input  logic                       relu,
  output logic signed [7:0]          result,
  output logic                       saturated
);

  logic signed [23:0] acc;
  logic signed [23:0] half;
  logic signed [23:0] rounded;
  logic signed [23:0] rectified;
  logic               clipped;
  logic [7:0]         limited;
  logic [DESKEW:0][8:0] line;

  assign half      = (shift == 4'd0) ? '0 : 24'sd1 <<< (shift - 4'd1);
  assign rectified = (relu && rounded < 0) ? '0 : rounded;
  assign clipped   = rectified > 24'sd127 || rectified < -24'sd128;
  assign limited   = !clipped ? rectified[7:0] : rectified[23] ? 8'h80 : 8'h7F;

  always_ff @(posedge clk) begin
    acc     <= 24'(sum) + 24'(bias);
    rounded <= (acc + half) >>> shift;
    line[0] <= {clipped, limited};
    for (int k = 1; k <= DESKEW; k++)
      line[k] <= line[k-1];
  end

  assign {saturated, result} = line[DESKEW];

endmodule
