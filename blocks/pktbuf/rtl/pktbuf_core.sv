// Shared buffer control.
// Each cell is one row of every bank, with its link word in the last bank. A
// queue is one chain of cells, where the link of a packet's last cell names
// the next packet's first cell and length. Each cycle one cell operation is
// granted round robin, and free cells are kept in a bitmap.

module pktbuf_core #(
  parameter int PORTS         = 4,
  parameter int QUEUES        = 4,
  parameter int BANKS         = 12,
  parameter int CELLS         = 256,
  parameter int MAX_WORDS     = 64,
  parameter int QUANTUM       = 64,
  parameter int COUNTER_WIDTH = 32,
  parameter int PW            = 2,
  parameter int QW            = 2,
  parameter int IW            = 32 + 3 + PW + QW,
  parameter int OW            = 32 + 3 + QW
) (
  input  logic                  clk,
  input  logic                  up,

  // registered copies of the core reset, one a group
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      ingress_rst_n,
  input  logic [PORTS-1:0]      egress_rst_n,
  input  logic [PORTS*QUEUES-1:0] queue_count_rst_n,
  input  logic                  port_count_rst_n,

  // ingress FIFOs, read side
  output logic [PORTS-1:0]      in_rd,
  input  logic [PORTS*IW-1:0]   in_data,
  input  logic [PORTS-1:0]      in_empty,

  // egress FIFOs, write side
  output logic [PORTS-1:0]      out_wr,
  output logic [PORTS*OW-1:0]   out_data,
  input  logic [PORTS-1:0]      out_full,

  // buffer banks
  output logic [BANKS-1:0]      mem_ce,
  output logic                  mem_we,
  output logic [7:0]            mem_addr,
  output logic [BANKS*32-1:0]   mem_wdata,
  input  logic [BANKS*32-1:0]   mem_rdata,

  // register access
  input  logic                  reg_access,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata
);

  localparam int DW      = BANKS - 1;
  localparam int CW      = $clog2(CELLS);
  localparam int LW      = $clog2(MAX_WORDS + 1);
  localparam int KW      = 12;
  localparam int NQ      = PORTS * QUEUES;
  localparam int NQW     = $clog2(NQ);
  localparam int RESERVE = MAX_WORDS / DW + 1;
  localparam int RW      = $clog2(RESERVE + 1);
  localparam int AW      = $clog2(2 * PORTS);

  localparam logic [1:0] ALLOCATE = 2'd0, WRITE = 2'd1, LINK = 2'd2, FREE = 2'd3;

  // per-port signals
  logic [PORTS-1:0]          reserve_req, reserve_grant;
  logic [RW-1:0]             reserved [PORTS];
  logic [PORTS-1:0]          op_req, cell_last;
  logic [1:0]                op_kind [PORTS];
  logic [CW-1:0]             slot [PORTS];
  logic [DW*32-1:0]          cell_data [PORTS];
  logic [CW-1:0]             first_cell [PORTS];
  logic [PW-1:0]             packet_dest [PORTS];
  logic [QW-1:0]             packet_queue [PORTS];
  logic [LW-1:0]             packet_words [PORTS];
  logic [CW-1:0]             free_cell [PORTS];
  logic [PORTS-1:0]          rx_cut_event, rx_oversize_event;

  logic [PORTS-1:0]          read_req, read_first, read_last;
  logic [QW-1:0]             read_queue [PORTS];
  logic [CW-1:0]             read_cell [PORTS];
  logic [PORTS-1:0]          read_capture;

  // queue state
  logic [CW-1:0]             head [NQ];
  logic [CW-1:0]             tail [NQ];
  logic [CW:0]               depth [NQ];
  logic [NQ-1:0]             head_valid;
  logic [LW-1:0]             head_words [NQ];
  logic [KW-1:0]             quantum [NQ];
  logic [PORTS-1:0]          enable;

  // buffer arbitration
  logic [CELLS-1:0]          free_map;
  logic [CW-1:0]             spare, spare_next;
  logic                      spare_valid, spare_next_valid;
  logic [CW:0]               free_count;
  logic [2*PORTS-1:0]        requests;
  logic [PORTS-1:0]          needs_spare;
  logic [AW-1:0]             turn, winner;
  logic                      granted, ingress_op, reading;
  logic [PW-1:0]             winner_port;
  logic [1:0]                kind;

  // The write of a packet's last cell takes no cell, so it needs no spare
  for (genvar p = 0; p < PORTS; p++) begin : g_need
    assign needs_spare[p] = op_kind[p] == ALLOCATE || (op_kind[p] == WRITE && !cell_last[p]);
  end

  assign requests = {read_req, op_req & (~needs_spare | {PORTS{spare_valid}})};

  always_comb begin
    int r;
    granted = 1'b0;
    winner  = '0;
    for (int k = 0; k < 2 * PORTS; k++) begin
      r = int'(turn) + k;
      if (r >= 2 * PORTS) r -= 2 * PORTS;
      if (!granted && requests[r]) begin
        granted = 1'b1;
        winner  = AW'(r);
      end
    end
  end

  assign ingress_op  = granted && int'(winner) < PORTS;
  assign reading     = granted && int'(winner) >= PORTS;
  assign winner_port = ingress_op ? PW'(winner) : PW'(int'(winner) - PORTS);
  assign kind        = op_kind[winner_port];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       turn <= '0;
    else if (granted) turn <= int'(winner) == 2 * PORTS - 1 ? '0 : winner + AW'(1);

  // cell operations
  logic                      writing, linking, consuming;
  logic [NQW-1:0]            link_index, read_index;
  logic [CW-1:0]             read_address;

  assign writing    = ingress_op && kind == WRITE;
  assign linking    = ingress_op && kind == LINK;
  assign link_index = NQW'(int'(packet_dest[winner_port]) * QUEUES + int'(packet_queue[winner_port]));
  assign read_index = NQW'(int'(winner_port) * QUEUES + int'(read_queue[winner_port]));

  assign read_address = read_first[winner_port] ? head[read_index] : read_cell[winner_port];

  // The banks see each operation one cycle after its grant, from registers.
  // Cell data is taken straight from the port's assembly registers, which
  // hold still for that cycle because a port refills word 0 at the earliest
  // on the same edge that the banks sample.
  logic [PW-1:0]             data_port;
  logic [31:0]               link_out;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mem_ce    <= '0;
      mem_we    <= 1'b0;
      mem_addr  <= '0;
      link_out  <= '0;
      data_port <= '0;
    end else begin
      mem_ce    <= '0;
      mem_we    <= writing || linking;
      data_port <= winner_port;
      link_out  <= 32'(spare);
      if (writing) begin
        mem_ce   <= '1;
        mem_addr <= 8'(slot[winner_port]);
      end else if (linking) begin
        mem_ce[BANKS-1] <= depth[link_index] != '0;
        mem_addr        <= 8'(tail[link_index]);
        link_out        <= {16'(packet_words[winner_port]), 16'(first_cell[winner_port])};
      end else if (reading) begin
        mem_ce   <= '1;
        mem_addr <= 8'(read_address);
      end
    end

  assign mem_wdata = {link_out, cell_data[data_port]};

  // read return, two cycles after the grant
  logic [PORTS-1:0]          read_issue;
  logic                      issue_last, capture_last;
  logic [NQW-1:0]            issue_index, capture_index;
  logic [31:0]               link_word;

  assign link_word = mem_rdata[DW*32 +: 32];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_issue    <= '0;
      issue_last    <= 1'b0;
      issue_index   <= '0;
      read_capture  <= '0;
      capture_last  <= 1'b0;
      capture_index <= '0;
    end else begin
      read_issue    <= PORTS'(reading) << winner_port;
      issue_last    <= reading && read_last[winner_port];
      issue_index   <= read_index;
      read_capture  <= read_issue;
      capture_last  <= issue_last;
      capture_index <= issue_index;
    end

  // free list
  logic                      releasing, release_pending;
  logic [CW-1:0]             released, release_cell;
  logic [CW-1:0]             first_free;
  logic                      any_free, refill;

  assign consuming = ingress_op && (kind == ALLOCATE || (kind == WRITE && !cell_last[winner_port]));

  assign releasing = reading || (ingress_op && kind == FREE);
  assign released  = reading ? read_address : free_cell[winner_port];

  pktbuf_first_set #(.WIDTH(CELLS)) search (.bits(free_map), .found(any_free), .index(first_free));

  // Two spare cells are kept, and the search refills them from registers
  // alone, so it does not wait on this cycle's grant. A released cell goes
  // back to the map one cycle later for the same reason.
  assign refill = !spare_next_valid && any_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_map         <= '1;
      spare            <= '0;
      spare_valid      <= 1'b0;
      spare_next       <= '0;
      spare_next_valid <= 1'b0;
      release_pending  <= 1'b0;
      release_cell     <= '0;
      free_count       <= (CW+1)'(CELLS);
    end else begin
      release_pending <= releasing;
      release_cell    <= released;
      if (release_pending) free_map[release_cell] <= 1'b1;
      if (refill) free_map[first_free] <= 1'b0;
      free_count <= free_count + (CW+1)'(release_pending) - (CW+1)'(consuming);

      if (consuming) begin
        spare            <= spare_next;
        spare_valid      <= spare_next_valid;
        spare_next_valid <= 1'b0;
      end
      if (refill) begin
        if (!spare_valid || (consuming && !spare_next_valid)) begin
          spare       <= first_free;
          spare_valid <= 1'b1;
        end else begin
          spare_next       <= first_free;
          spare_next_valid <= 1'b1;
        end
      end
    end

  // reservations
  logic [CW+1:0]             available;
  logic [PW-1:0]             reserve_turn;

  always_comb begin
    available = {1'b0, free_count};
    for (int p = 0; p < PORTS; p++) available = available - (CW+2)'(reserved[p]);
  end

  always_comb begin
    int r;
    reserve_grant = '0;
    for (int k = 0; k < PORTS; k++) begin
      r = int'(reserve_turn) + k;
      if (r >= PORTS) r -= PORTS;
      if (reserve_grant == '0 && reserve_req[r] && !available[CW+1] &&
          available >= (CW+2)'(RESERVE))
        reserve_grant[r] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reserve_turn <= '0;
    else if (reserve_grant != '0)
      reserve_turn <= reserve_turn == PW'(PORTS - 1) ? '0 : reserve_turn + PW'(1);

  // queues
  logic                      dequeuing;

  assign dequeuing = reading && read_first[winner_port];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid <= '0;
      for (int i = 0; i < NQ; i++) begin
        head[i]       <= '0;
        tail[i]       <= '0;
        depth[i]      <= '0;
        head_words[i] <= '0;
      end
    end else begin
      for (int i = 0; i < NQ; i++) begin
        logic in_hit, out_hit, return_hit;
        in_hit     = linking && link_index == NQW'(i);
        out_hit    = dequeuing && read_index == NQW'(i);
        return_hit = capture_last && capture_index == NQW'(i);

        if (out_hit) head_valid[i] <= 1'b0;

        if (return_hit && depth[i] != '0 && !head_valid[i]) begin
          head[i]       <= CW'(link_word[15:0]);
          head_words[i] <= LW'(link_word[31:16]);
          head_valid[i] <= 1'b1;
        end

        if (in_hit) begin
          tail[i] <= slot[winner_port];
          if (depth[i] == '0) begin
            head[i]       <= first_cell[winner_port];
            head_words[i] <= packet_words[winner_port];
            head_valid[i] <= 1'b1;
          end
        end

        depth[i] <= depth[i] + (CW+1)'(in_hit) - (CW+1)'(out_hit);
      end
    end

  // ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [QUEUES-1:0]    ready;
    logic [QUEUES*LW-1:0] port_head_words;
    logic [QUEUES*KW-1:0] port_quantum;

    for (genvar q = 0; q < QUEUES; q++) begin : g_queue
      assign ready[q]                    = head_valid[p*QUEUES+q];
      assign port_head_words[q*LW +: LW] = head_words[p*QUEUES+q];
      assign port_quantum[q*KW +: KW]    = quantum[p*QUEUES+q];
    end

    pktbuf_ingress #(
      .DW(DW), .CW(CW), .PW(PW), .QW(QW), .LW(LW),
      .MAX_WORDS(MAX_WORDS), .RESERVE(RESERVE), .RW(RW), .EW(IW)
    ) ingress (
      .clk, .rst_n(ingress_rst_n[p]), .up,
      .fifo_rd(in_rd[p]), .fifo_data(in_data[p*IW +: IW]), .fifo_empty(in_empty[p]),
      .reserve_req(reserve_req[p]), .reserve_grant(reserve_grant[p]), .reserved(reserved[p]),
      .op_req(op_req[p]), .op_kind(op_kind[p]),
      .op_grant(ingress_op && winner_port == PW'(p)), .spare,
      .slot(slot[p]), .free_cell(free_cell[p]), .cell_last(cell_last[p]), .cell_data(cell_data[p]), .first_cell(first_cell[p]),
      .packet_dest(packet_dest[p]), .packet_queue(packet_queue[p]), .packet_words(packet_words[p]),
      .count_cut(rx_cut_event[p]), .count_oversize(rx_oversize_event[p])
    );

    pktbuf_egress #(
      .DW(DW), .QUEUES(QUEUES), .CW(CW), .QW(QW), .LW(LW), .KW(KW), .EW(OW)
    ) egress (
      .clk, .rst_n(egress_rst_n[p]), .up, .enable(enable[p]),
      .ready, .head_words(port_head_words), .quantum(port_quantum),
      .read_req(read_req[p]), .read_first(read_first[p]), .read_last(read_last[p]),
      .read_queue(read_queue[p]), .read_cell(read_cell[p]),
      .read_grant(reading && winner_port == PW'(p)),
      .read_capture(read_capture[p]), .read_data(mem_rdata[DW*32-1:0]),
      .read_next(CW'(link_word[15:0])),
      .fifo_wr(out_wr[p]), .fifo_data(out_data[p*OW +: OW]), .fifo_full(out_full[p])
    );
  end

  // statistics
  localparam int SW = COUNTER_WIDTH;

  logic [SW-1:0] queue_in_packets [NQ];
  logic [SW-1:0] queue_in_words   [NQ];
  logic [SW-1:0] queue_out_packets [NQ];
  logic [SW-1:0] queue_out_words   [NQ];
  logic [SW-1:0] rx_packets      [PORTS];
  logic [SW-1:0] rx_cut          [PORTS];
  logic [SW-1:0] rx_oversize     [PORTS];
  logic [31:0]   scratch;

  // Counters are updated one cycle after the event, from registers.
  logic           count_in, count_out;
  logic [NQW-1:0] count_in_index, count_out_index;
  logic [LW-1:0]  count_in_words, count_out_words;
  logic [PW-1:0]  count_in_port;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_in        <= 1'b0;
      count_out       <= 1'b0;
      count_in_index  <= '0;
      count_out_index <= '0;
      count_in_words  <= '0;
      count_out_words <= '0;
      count_in_port   <= '0;
    end else begin
      count_in        <= linking;
      count_out       <= dequeuing;
      count_in_index  <= link_index;
      count_out_index <= read_index;
      count_in_words  <= packet_words[winner_port];
      count_out_words <= head_words[read_index];
      count_in_port   <= winner_port;
    end

  for (genvar i = 0; i < NQ; i++) begin : g_queue_count
    logic [SW-1:0] in_packets, in_words, out_packets, out_words;

    always_ff @(posedge clk or negedge queue_count_rst_n[i])
      if (!queue_count_rst_n[i]) begin
        in_packets  <= '0;
        in_words    <= '0;
        out_packets <= '0;
        out_words   <= '0;
      end else begin
        if (count_in && count_in_index == NQW'(i)) begin
          in_packets <= in_packets + SW'(1);
          in_words   <= in_words + SW'(count_in_words);
        end
        if (count_out && count_out_index == NQW'(i)) begin
          out_packets <= out_packets + SW'(1);
          out_words   <= out_words + SW'(count_out_words);
        end
      end

    assign queue_in_packets[i]  = in_packets;
    assign queue_in_words[i]    = in_words;
    assign queue_out_packets[i] = out_packets;
    assign queue_out_words[i]   = out_words;
  end

  always_ff @(posedge clk or negedge port_count_rst_n)
    if (!port_count_rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        rx_packets[p]  <= '0;
        rx_cut[p]      <= '0;
        rx_oversize[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (count_in && count_in_port == PW'(p)) rx_packets[p] <= rx_packets[p] + SW'(1);
        if (rx_cut_event[p])      rx_cut[p]      <= rx_cut[p] + SW'(1);
        if (rx_oversize_event[p]) rx_oversize[p] <= rx_oversize[p] + SW'(1);
      end
    end

  // registers
  logic [31:0] read_value;
  logic [NQW-1:0] reg_queue;
  logic [PW-1:0]  reg_port;

  assign reg_queue = NQW'(reg_addr[7:3]);
  assign reg_port  = PW'(reg_addr[5:2]);

  always_comb begin
    read_value = '0;
    if (reg_addr[9:8] == 2'b01 && int'(reg_addr[7:3]) < NQ)
      case (reg_addr[2:0])
        3'd0: read_value = 32'(quantum[reg_queue]);
        3'd1: read_value = 32'(queue_in_packets[reg_queue]);
        3'd2: read_value = 32'(queue_in_words[reg_queue]);
        3'd3: read_value = 32'(queue_out_packets[reg_queue]);
        3'd4: read_value = 32'(queue_out_words[reg_queue]);
        3'd5: read_value = 32'(depth[reg_queue]);
        default: ;
      endcase
    else if (reg_addr[9:6] == 4'b0001 && int'(reg_addr[5:2]) < PORTS)
      case (reg_addr[1:0])
        2'd0: read_value = 32'(rx_packets[reg_port]);
        2'd1: read_value = 32'(rx_cut[reg_port]);
        2'd2: read_value = 32'(rx_oversize[reg_port]);
        default: ;
      endcase
    else if (reg_addr == 10'h000)
      read_value = {8'(PORTS), 8'(QUEUES), 8'(BANKS), 8'(MAX_WORDS)};
    else if (reg_addr == 10'h001)
      read_value = 32'(free_count);
    else if (reg_addr == 10'h002)
      read_value = scratch;
    else if (reg_addr == 10'h003)
      read_value = 32'(enable);
  end

  // Read data is held behind the acknowledge and needs no reset
  always_ff @(posedge clk)
    if (reg_access) reg_rdata <= read_value;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch   <= '0;
      enable    <= '1;
      for (int i = 0; i < NQ; i++) quantum[i] <= KW'(QUANTUM);
    end else if (reg_access) begin
      if (reg_write) begin
        if (reg_addr == 10'h002) scratch <= reg_wdata;
        if (reg_addr == 10'h003) enable  <= reg_wdata[PORTS-1:0];
        if (reg_addr[9:8] == 2'b01 && int'(reg_addr[7:3]) < NQ && reg_addr[2:0] == 3'd0)
          quantum[reg_queue] <= reg_wdata[KW-1:0];
      end
    end

endmodule
