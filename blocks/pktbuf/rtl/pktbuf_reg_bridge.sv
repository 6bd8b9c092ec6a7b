// Register access crossing from the register clock to the core clock.
// A four-phase handshake: the address and data are held while the request is
// high, and the read data is held by the core while the acknowledge is high.
// The held registers have no reset, so a reset of either side can stop an
// access but never change the one the core takes.

module pktbuf_reg_bridge (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        reg_up,
  input  logic        reg_live,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_up,
  input  logic        core_live,
  input  logic        core_clear,

  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {IDLE, WAIT, CLOSE} state_t;

  state_t state;
  logic   request, request_seen;
  logic   acknowledge, acknowledge_seen;
  logic   done;

  // register side
  // While the core side is down the request stays up and done waits, so an
  // access accepted before a core reset is carried out once the crossing is
  // up again and then shows its done.
  assign reg_ready = reg_up && state == IDLE;
  assign reg_done  = reg_up && done;

  pktbuf_sync sync_acknowledge (
    .clk(clk_reg), .rst_n(reg_rst_n), .live(reg_live), .in(acknowledge), .out(acknowledge_seen)
  );

  always_ff @(posedge clk_reg)
    if (reg_valid && reg_ready) begin
      access_write <= reg_write;
      access_addr  <= reg_addr;
      access_wdata <= reg_wdata;
    end

  always_ff @(posedge clk_reg or negedge reg_rst_n)
    if (!reg_rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      done      <= 1'b0;
      reg_rdata <= '0;
    end else if (reg_up) begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (reg_valid && reg_ready) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        WAIT:
          if (acknowledge_seen) begin
            reg_rdata <= access_rdata;
            done      <= 1'b1;
            request   <= 1'b0;
            state     <= CLOSE;
          end
        default:
          if (!acknowledge_seen) state <= IDLE;
      endcase
    end

  // core side
  pktbuf_sync sync_request (
    .clk(clk_core), .rst_n(core_rst_n), .live(core_live), .in(request), .out(request_seen)
  );

  assign access = core_up && request_seen && !acknowledge;

  always_ff @(posedge clk_core or negedge core_rst_n)
    if (!core_rst_n)        acknowledge <= 1'b0;
    else if (core_clear)    acknowledge <= 1'b0;
    else if (access)        acknowledge <= 1'b1;
    else if (!request_seen) acknowledge <= 1'b0;

endmodule
