// Transmit port, core side.
// A deficit round robin over the port's queues picks the next packet, whose
// cells are then read one at a time along their links and fed word by word
// into the egress FIFO, the first word marked. While the crossing is down we
// hold and then go on with the same packet. After a core reset the first
// thing written is a cut mark, which closes whatever packet the reset cut.

module pktbuf_egress #(
  parameter int DW     = 11,
  parameter int QUEUES = 4,
  parameter int CW     = 8,
  parameter int QW     = 2,
  parameter int LW     = 7,
  parameter int KW     = 12,
  parameter int EW     = 32 + 3 + QW
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 up,
  input  logic                 enable,

  // queue state
  input  logic [QUEUES-1:0]    ready,
  input  logic [QUEUES*LW-1:0] head_words,
  input  logic [QUEUES*KW-1:0] quantum,

  // buffer read
  output logic                 read_req,
  output logic                 read_first,
  output logic                 read_last,
  output logic [QW-1:0]        read_queue,
  output logic [CW-1:0]        read_cell,
  input  logic                 read_grant,
  input  logic                 read_capture,
  input  logic [DW*32-1:0]     read_data,
  input  logic [CW-1:0]        read_next,

  output logic                 fifo_wr,
  output logic [EW-1:0]        fifo_data,
  input  logic                 fifo_full
);

  typedef enum logic [2:0] {SCHEDULE, REQUEST, FETCH, LOAD, DRAIN} state_t;

  localparam int FW = $clog2(DW + 1);

  state_t          state;
  logic [QW-1:0]   turn;
  logic            fresh;
  logic [KW:0]     deficit [QUEUES];
  logic [QW-1:0]   queue;
  logic [CW-1:0]   next;
  logic [LW-1:0]   remaining;
  logic [FW-1:0]   index;
  logic            opening;
  logic            mark_pending;
  logic [31:0]     buffer [DW];

  logic [LW-1:0]   turn_words;
  logic [KW-1:0]   turn_quantum;
  logic            eligible, advance, final_word, last_cell, room;

  assign turn_words   = head_words[turn*LW +: LW];
  assign turn_quantum = quantum[turn*KW +: KW];
  assign eligible     = ready[turn] && !fresh && (KW+1)'(turn_words) <= deficit[turn];

  assign last_cell  = remaining <= LW'(DW);
  assign read_req   = state == REQUEST || state == FETCH;
  assign read_first = state == REQUEST;
  assign read_last  = last_cell;
  assign read_queue = queue;
  assign read_cell  = next;

  assign final_word = last_cell ? LW'(index) == remaining - LW'(1) : index == FW'(DW - 1);
  assign room       = up && !fifo_full;
  assign advance    = state == DRAIN && room && !mark_pending;
  assign fifo_wr    = room && (mark_pending || state == DRAIN);
  assign fifo_data  = mark_pending ? {1'b1, (EW-1)'(0)}
                                   : {1'b0, opening, last_cell && final_word, queue, buffer[index]};

  function automatic logic [QW-1:0] following(logic [QW-1:0] q);
    following = q == QW'(QUEUES - 1) ? '0 : q + QW'(1);
  endfunction

  always_ff @(posedge clk)
    if (read_capture)
      for (int b = 0; b < DW; b++) buffer[b] <= read_data[b*32 +: 32];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= SCHEDULE;
      turn         <= '0;
      fresh        <= 1'b1;
      for (int q = 0; q < QUEUES; q++) deficit[q] <= '0;
      queue        <= '0;
      next         <= '0;
      remaining    <= '0;
      index        <= '0;
      opening      <= 1'b0;
      mark_pending <= 1'b1;
    end else begin
      if (room) mark_pending <= 1'b0;
      if (advance) opening <= 1'b0;

      case (state)
        SCHEDULE:
          if (up && enable) begin
            if (!ready[turn]) begin
              deficit[turn] <= '0;
              if (ready != '0) begin
                turn  <= following(turn);
                fresh <= 1'b1;
              end
            end else if (fresh) begin
              deficit[turn] <= deficit[turn] + (KW+1)'(turn_quantum);
              fresh         <= 1'b0;
            end else if (!eligible) begin
              turn  <= following(turn);
              fresh <= 1'b1;
            end else begin
              deficit[turn] <= deficit[turn] - (KW+1)'(turn_words);
              queue         <= turn;
              remaining     <= turn_words;
              opening       <= 1'b1;
              state         <= REQUEST;
            end
          end

        REQUEST:
          if (read_grant) state <= LOAD;

        FETCH:
          if (read_grant) state <= LOAD;

        LOAD:
          if (read_capture) begin
            next  <= read_next;
            index <= '0;
            state <= DRAIN;
          end

        DRAIN:
          if (advance) begin
            index <= index + FW'(1);
            if (final_word) begin
              remaining <= remaining - LW'(DW);
              state     <= last_cell ? SCHEDULE : FETCH;
            end
          end
      endcase
    end

endmodule
