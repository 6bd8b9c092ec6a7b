// Link state of one clock crossing.
// Each side steps through STOP, CLEAR, RUN and HALT on its own clock and may
// only step when it sees the other side in the same phase or one ahead, so
// the two sides are never more than one phase apart. A side is up only in
// RUN and while its own domain is out of reset. A reset of one domain
// reaches the other side only as the phase it sees, through a synchronizer
// on its own clock. The phases are cleared only by each side's power-up
// reset.

module pktbuf_link_reset (
  input  logic clk_a,
  input  logic power_a_n,
  input  logic reset_a_n,
  input  logic clk_b,
  input  logic power_b_n,
  input  logic reset_b_n,
  output logic up_a,
  output logic live_a,
  output logic clear_a,
  output logic up_b,
  output logic live_b,
  output logic clear_b
);

  logic [1:0] phase_a, phase_b;

  pktbuf_link_side side_a (
    .clk(clk_a), .power_rst_n(power_a_n), .rst_n(reset_a_n), .peer(phase_b),
    .phase(phase_a), .up(up_a), .live(live_a), .clear(clear_a)
  );

  pktbuf_link_side side_b (
    .clk(clk_b), .power_rst_n(power_b_n), .rst_n(reset_b_n), .peer(phase_a),
    .phase(phase_b), .up(up_b), .live(live_b), .clear(clear_b)
  );

endmodule

module pktbuf_link_side (
  input  logic       clk,
  input  logic       power_rst_n,
  input  logic       rst_n,
  input  logic [1:0] peer,
  output logic [1:0] phase,
  output logic       up,
  output logic       live,
  output logic       clear
);

  // Gray-coded, so the other side's synchronizer sees one bit move per step
  localparam logic [1:0] STOP = 2'b00, CLEAR = 2'b01, RUN = 2'b11, HALT = 2'b10;

  logic [1:0] stage, seen, next;

  always_ff @(posedge clk or negedge power_rst_n)
    if (!power_rst_n) {seen, stage} <= '0;
    else              {seen, stage} <= {stage, peer};

  always_comb begin
    next = phase;
    case (phase)
      STOP:  if (rst_n && (seen == STOP || seen == CLEAR)) next = CLEAR;
      CLEAR: if (rst_n && (seen == CLEAR || seen == RUN)) next = RUN;
      RUN:   if ((!rst_n || seen == HALT) && (seen == RUN || seen == HALT)) next = HALT;
      HALT:  if (seen == HALT || seen == STOP) next = STOP;
    endcase
  end

  always_ff @(posedge clk or negedge power_rst_n)
    if (!power_rst_n) phase <= STOP;
    else              phase <= next;

  assign live  = phase == RUN;
  assign up    = live && rst_n;
  assign clear = next == CLEAR;

endmodule
