// Receive port, core side.
// Words from the ingress FIFO are packed into cells of DW words, and each cell
// is written with its link word in one cycle. A packet reserves cells for the
// longest packet before its first word is taken, so it can always finish. A
// packet that runs past MAX_WORDS, or that a cut mark ends, is dropped and its
// cells are freed one at a time. Words outside a packet up to the next first
// word are the rest of a packet that a reset cut, and are thrown away.

module pktbuf_ingress #(
  parameter int DW        = 11,
  parameter int CW        = 8,
  parameter int PW        = 2,
  parameter int QW        = 2,
  parameter int LW        = 7,
  parameter int MAX_WORDS = 64,
  parameter int RESERVE   = 6,
  parameter int RW        = 3,
  parameter int EW        = 32 + 3 + PW + QW
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  up,

  output logic                  fifo_rd,
  input  logic [EW-1:0]         fifo_data,
  input  logic                  fifo_empty,

  // reservation
  output logic                  reserve_req,
  input  logic                  reserve_grant,
  output logic [RW-1:0]         reserved,

  // buffer operation
  output logic                  op_req,
  output logic [1:0]            op_kind,
  input  logic                  op_grant,
  input  logic [CW-1:0]         spare,
  output logic [CW-1:0]         slot,
  output logic [CW-1:0]         free_cell,
  output logic                  cell_last,
  output logic [DW*32-1:0]      cell_data,
  output logic [CW-1:0]         first_cell,
  output logic [PW-1:0]         packet_dest,
  output logic [QW-1:0]         packet_queue,
  output logic [LW-1:0]         packet_words,

  output logic                  count_cut,
  output logic                  count_oversize
);

  localparam logic [1:0] ALLOCATE = 2'd0, WRITE = 2'd1, LINK = 2'd2, FREE = 2'd3;
  localparam int FW = $clog2(DW + 1);

  logic [31:0]     word;
  logic            word_cut, word_first, word_last;
  logic [PW-1:0]   word_dest;
  logic [QW-1:0]   word_queue;

  assign {word_cut, word_first, word_last, word_queue, word_dest, word} = fifo_data;

  logic            in_packet, dropping, freeing, linking, stray;
  logic            full, slot_valid;
  logic [FW-1:0]   fill;
  logic [31:0]     assembly [DW];
  logic [CW-1:0]   cells [RESERVE];
  logic [RW-1:0]   cell_count, free_index;

  logic            opening, take, start, overflow, store, consume;

  // word intake
  assign opening     = word_first && !word_cut;
  assign reserve_req = up && !fifo_empty && !in_packet && !freeing && opening;
  assign start       = reserve_req && reserve_grant;
  assign take        = up && !fifo_empty && !freeing && !full && !linking &&
                       (in_packet || !opening || reserve_grant);
  assign fifo_rd     = take;
  assign overflow    = take && in_packet && !dropping && !word_cut && packet_words == LW'(MAX_WORDS);
  assign store       = take && in_packet && !dropping && !word_cut && !overflow;

  // A cut mark in a packet ends it, and a run of stray words counts once
  assign count_cut      = take && (in_packet ? word_cut && !dropping : !opening && !word_cut && !stray);
  assign count_oversize = overflow;

  // buffer operation
  always_comb begin
    op_req  = 1'b0;
    op_kind = ALLOCATE;
    if (linking) begin
      op_req  = 1'b1;
      op_kind = LINK;
    end else if (freeing) begin
      op_req  = free_index != cell_count;
      op_kind = FREE;
    end else if (up && in_packet && !dropping && !freeing) begin
      op_req  = !slot_valid || full;
      op_kind = slot_valid ? WRITE : ALLOCATE;
    end
  end

  assign consume    = op_grant && (op_kind == ALLOCATE || (op_kind == WRITE && !cell_last));
  assign first_cell = cells[0];

  for (genvar b = 0; b < DW; b++) begin : g_word
    assign cell_data[b*32 +: 32] = assembly[b];
  end

  assign free_cell = cells[free_index];

  always_ff @(posedge clk) begin
    if (start) assembly[0] <= word;
    else if (store) assembly[fill] <= word;
    if (consume) cells[cell_count] <= spare;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_packet    <= 1'b0;
      dropping     <= 1'b0;
      freeing      <= 1'b0;
      linking      <= 1'b0;
      stray        <= 1'b0;
      full         <= 1'b0;
      cell_last    <= 1'b0;
      slot_valid   <= 1'b0;
      slot         <= '0;
      fill         <= '0;
      cell_count   <= '0;
      free_index   <= '0;
      reserved     <= '0;
      packet_dest  <= '0;
      packet_queue <= '0;
      packet_words <= '0;
    end else if (freeing) begin
      if (op_grant) free_index <= free_index + RW'(1);
      else if (!op_req) begin
        freeing    <= 1'b0;
        in_packet  <= 1'b0;
        dropping   <= 1'b0;
        full       <= 1'b0;
        slot_valid <= 1'b0;
        fill       <= '0;
        cell_count <= '0;
        free_index <= '0;
        reserved   <= '0;
      end
    end else begin
      if (take && !in_packet) stray <= !opening && (stray || !word_cut);

      if (start) begin
        in_packet    <= 1'b1;
        reserved     <= RW'(RESERVE);
        packet_dest  <= word_dest;
        packet_queue <= word_queue;
        packet_words <= LW'(1);
        fill         <= FW'(1);
        cell_last    <= word_last;
        full         <= word_last || DW == 1;
      end else if (take && in_packet) begin
        if (overflow || dropping || word_cut) begin
          dropping <= 1'b1;
          if (word_last || word_cut) freeing <= 1'b1;
        end else begin
          packet_words <= packet_words + LW'(1);
          fill         <= fill + FW'(1);
          cell_last    <= word_last;
          full         <= word_last || fill == FW'(DW - 1);
        end
      end

      if (consume) begin
        cell_count <= cell_count + RW'(1);
        reserved   <= reserved - RW'(1);
        slot       <= spare;
        slot_valid <= 1'b1;
      end

      if (op_grant && op_kind == WRITE) begin
        full <= 1'b0;
        fill <= '0;
        if (cell_last) begin
          slot_valid <= 1'b0;
          linking    <= 1'b1;
        end
      end

      if (op_grant && op_kind == LINK) begin
        linking    <= 1'b0;
        in_packet  <= 1'b0;
        cell_count <= '0;
        reserved   <= '0;
      end
    end

endmodule
