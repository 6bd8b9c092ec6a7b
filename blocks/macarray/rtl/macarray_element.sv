// One element of the array: a stationary weight, a passing activation and a partial sum.

module macarray_element #(
  parameter int SUM_BITS = 19
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       swap,
  input  logic signed [7:0]          shadow_weight,
  input  logic signed [7:0]          act_in,
  input  logic signed [SUM_BITS-1:0] sum_in,
  output logic signed [7:0]          act_out,
  output logic signed [SUM_BITS-1:0] sum_out
);

  logic signed [7:0]  weight;
  logic signed [15:0] product;

  assign product = act_in * weight;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)    weight <= '0;
    else if (swap) weight <= shadow_weight;

  always_ff @(posedge clk) begin
    act_out <= act_in;
    sum_out <= sum_in + SUM_BITS'(product);
  end

endmodule
