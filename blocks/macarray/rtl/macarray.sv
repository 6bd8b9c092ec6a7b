// Weight-stationary int8 matrix engine with two weight banks.
// An input vector enters the array skewed by row, meets the active weight tile
// as it moves right, and leaves the bottom of each column as a sum that the
// column's post stage biases, shifts and clips. The array never stalls, so
// in_ready is held low whenever the output FIFO could not take every vector in
// flight, and while a SWAP waits for the earlier vectors to clear the array.

module macarray #(
  parameter int ROWS = 6,
  parameter int COLS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_done
);

  localparam int WEIGHTS    = ROWS * COLS;
  localparam int TILE_WORDS = WEIGHTS / 2;
  localparam int WORD_BITS  = $clog2(TILE_WORDS);
  localparam int SUM_BITS   = 17 + $clog2(ROWS);
  localparam int WEIGHT_END = ROWS + COLS - 2;
  localparam int LAST_STAGE = ROWS + COLS + 2;

  // A vector holds its credit for the ROWS + COLS + 5 cycles from acceptance to
  // the output handshake, so this depth keeps a full-rate stream going.
  localparam int FIFO_DEPTH = ROWS + COLS + 5;
  localparam int PTR_BITS   = $clog2(FIFO_DEPTH);
  localparam int FILL_BITS  = $clog2(FIFO_DEPTH + 1);
  localparam int CREDITS    = FIFO_DEPTH + 1;
  localparam int COUNT_BITS = $clog2(CREDITS + 1);
  localparam int SAT_BITS   = $clog2(COLS + 1);
  localparam int ENTRY_BITS = 1 + SAT_BITS + 8 * COLS;

  localparam logic [5:0] ADDR_INFO      = 6'h00;
  localparam logic [5:0] ADDR_CONTROL   = 6'h01;
  localparam logic [5:0] ADDR_BANK_ADDR = 6'h02;
  localparam logic [5:0] ADDR_BANK_DATA = 6'h03;
  localparam logic [5:0] ADDR_LOAD      = 6'h04;
  localparam logic [5:0] ADDR_SWAP      = 6'h05;
  localparam logic [5:0] ADDR_STATUS    = 6'h06;
  localparam logic [5:0] ADDR_SCRATCH   = 6'h07;
  localparam logic [5:0] ADDR_BIAS      = 6'h08;
  localparam logic [5:0] ADDR_VECTORS   = 6'h10;
  localparam logic [5:0] ADDR_SATURATED = 6'h11;
  localparam logic [5:0] ADDR_CLEAR     = 6'h12;

  // reset synchronizer

  logic [1:0] reset_sync;
  logic       reset_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_sync <= 2'b00;
    else        reset_sync <= {reset_sync[0], 1'b1};

  assign reset_n = reset_sync[1];

  // register state

  logic                  request;
  logic                  request_write;
  logic [5:0]            request_addr;
  logic [31:0]           request_data;
  logic                  finish;
  logic                  reg_accept;
  logic [3:0]            shift;
  logic                  relu;
  logic [9:0]            bank_word;
  logic                  bank_select;
  logic [31:0]           scratch;
  logic [COLS-1:0][19:0] bias;
  logic [31:0]           vectors;
  logic [31:0]           saturated;

  // input register

  logic                 in_accept;
  logic [ROWS-1:0][7:0] in_vector;
  logic [LAST_STAGE:0]  stage_valid;
  logic [LAST_STAGE:0]  stage_last;

  assign in_accept = in_valid && in_ready;

  always_ff @(posedge clk)
    if (in_accept)
      in_vector <= in_data[8*ROWS-1:0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      stage_valid <= '0;
      stage_last  <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE-1:0], in_accept};
      stage_last  <= {stage_last[LAST_STAGE-1:0], in_accept && in_last};
    end

  // element array

  logic                         swap_now;
  logic [WEIGHTS-1:0][7:0]      shadow;
  logic [ROWS-1:0][COLS:0][7:0] act;
  logic [ROWS:0][COLS-1:0][SUM_BITS-1:0] sum;

  assign sum[0] = '0;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r == 0) begin : g_first
      assign act[0][0] = in_vector[0];
    end else begin : g_skew
      logic [r-1:0][7:0] skew;

      always_ff @(posedge clk) begin
        skew[0] <= in_vector[r];
        for (int k = 1; k < r; k++)
          skew[k] <= skew[k-1];
      end

      assign act[r][0] = skew[r-1];
    end

    for (genvar c = 0; c < COLS; c++) begin : g_col
      macarray_element #(
        .SUM_BITS (SUM_BITS)
      ) u_element (
        .clk           (clk),
        .rst_n         (reset_n),
        .swap          (swap_now),
        .shadow_weight (shadow[r * COLS + c]),
        .act_in        (act[r][c]),
        .sum_in        (sum[r][c]),
        .act_out       (act[r][c + 1]),
        .sum_out       (sum[r + 1][c])
      );
    end
  end

  // post stages and deskew

  logic [COLS-1:0][7:0] result;
  logic [COLS-1:0]      result_saturated;
  logic [SAT_BITS-1:0]  saturated_count;

  for (genvar c = 0; c < COLS; c++) begin : g_post
    macarray_post #(
      .SUM_BITS (SUM_BITS),
      .DESKEW   (COLS - 1 - c)
    ) u_post (
      .clk       (clk),
      .sum       (sum[ROWS][c]),
      .bias      (bias[c]),
      .shift     (shift),
      .relu      (relu),
      .result    (result[c]),
      .saturated (result_saturated[c])
    );
  end

  always_comb begin
    saturated_count = '0;
    for (int c = 0; c < COLS; c++)
      saturated_count += SAT_BITS'(result_saturated[c]);
  end

  // output FIFO and register

  logic [ENTRY_BITS-1:0] fifo [FIFO_DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [FILL_BITS-1:0]  fifo_fill;
  logic                  push;
  logic                  pull;
  logic                  out_take;
  logic [SAT_BITS-1:0]   out_saturated;
  logic [8*COLS-1:0]     out_result;

  assign out_take = out_valid && out_ready;
  assign push     = stage_valid[LAST_STAGE];
  assign pull     = fifo_fill != '0 && (!out_valid || out_ready);

  always_ff @(posedge clk)
    if (push)
      fifo[write_ptr] <= {stage_last[LAST_STAGE], saturated_count, result};

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      write_ptr     <= '0;
      read_ptr      <= '0;
      fifo_fill     <= '0;
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
      out_saturated <= '0;
      out_result    <= '0;
    end else begin
      fifo_fill <= fifo_fill + FILL_BITS'(push) - FILL_BITS'(pull);
      if (push)
        write_ptr <= (write_ptr == PTR_BITS'(FIFO_DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      if (pull) begin
        read_ptr  <= (read_ptr == PTR_BITS'(FIFO_DEPTH - 1)) ? '0 : read_ptr + 1'b1;
        out_valid <= 1'b1;
        {out_last, out_saturated, out_result} <= fifo[read_ptr];
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end

  assign out_data = 64'(out_result);

  // credits

  logic [COUNT_BITS-1:0] in_flight;
  logic [COUNT_BITS-1:0] in_flight_next;
  logic                  swap_request;
  logic                  swap_hold;

  assign in_flight_next = in_flight + COUNT_BITS'(in_accept) - COUNT_BITS'(out_take);
  assign swap_hold      = (reg_accept && reg_write && reg_addr == ADDR_SWAP)
                          || (swap_request && !swap_now);

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      in_flight <= '0;
      in_ready  <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      in_ready  <= !swap_hold && in_flight_next < COUNT_BITS'(CREDITS);
    end

  // weight load sequencer

  logic                 loading;
  logic                 load_issue;
  logic                 load_bank;
  logic [9:0]           load_addr;
  logic [WORD_BITS-1:0] load_word;
  logic [2:0]           fill_valid;
  logic [2:0][WORD_BITS-1:0] fill_word;
  logic                 load_start;
  logic                 tile_fits;
  logic [15:0]          tile_end;
  logic [1:0][15:0]     bank_dout, bank_data;
  logic [15:0]          fill_data;

  assign loading   = load_issue || fill_valid != 3'b000;
  assign tile_end  = (16'(request_data[7:0]) + 16'd1) * 16'(TILE_WORDS);
  assign tile_fits = tile_end <= 16'd1024;
  assign fill_data = bank_data[load_bank];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      load_issue <= 1'b0;
      load_bank  <= 1'b0;
      load_addr  <= '0;
      load_word  <= '0;
      fill_valid <= '0;
      fill_word  <= '0;
      shadow     <= '0;
    end else begin
      if (load_start && tile_fits) begin
        load_issue <= 1'b1;
        load_bank  <= request_data[16];
        load_addr  <= 10'(request_data[7:0] * TILE_WORDS);
        load_word  <= '0;
      end else if (load_issue) begin
        load_addr <= load_addr + 10'd1;
        load_word <= load_word + 1'b1;
        if (load_word == WORD_BITS'(TILE_WORDS - 1))
          load_issue <= 1'b0;
      end

      // the read data is registered three cycles after the request is formed
      fill_valid <= {fill_valid[1:0], load_issue};
      fill_word  <= {fill_word[1:0], load_word};
      if (fill_valid[2]) begin
        shadow[2 * fill_word[2]]     <= fill_data[7:0];
        shadow[2 * fill_word[2] + 1] <= fill_data[15:8];
      end
    end

  // read data register
  // The macros' clock-to-output takes most of the period at the slow corner, so their data goes straight into
  // flops and every use of it starts from there.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) bank_data <= '0;
    else          bank_data <= bank_dout;

  // weight banks, controls registered

  logic       data_access;
  logic       data_issue;
  logic [1:0] data_phase;
  logic [1:0] bank_enable, bank_enable_d;
  logic       bank_write, bank_write_d;
  logic [9:0] bank_addr, bank_addr_d;
  logic [15:0] bank_din, bank_din_d;

  assign data_access = request && request_addr == ADDR_BANK_DATA;
  assign data_issue  = data_access && data_phase == 2'd0 && !loading;

  always_comb begin
    bank_enable_d = '0;
    bank_write_d  = 1'b0;
    bank_addr_d   = bank_addr;
    bank_din_d    = bank_din;
    if (load_issue) begin
      bank_enable_d[load_bank] = 1'b1;
      bank_addr_d              = load_addr;
    end else if (data_issue) begin
      bank_enable_d[bank_select] = 1'b1;
      bank_write_d               = request_write;
      bank_addr_d                = bank_word;
      bank_din_d                 = request_data[15:0];
    end
  end

  // A reset may cancel a bank access in flight but must never move it, so
  // the address and data registers have no reset. Their inputs hold while
  // the block is in reset.
  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable <= bank_enable_d;
      bank_write  <= bank_write_d;
    end

  always_ff @(posedge clk) begin
    bank_addr <= bank_addr_d;
    bank_din  <= bank_din_d;
  end

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_bank0 (
    .A_CLK       (clk),
    .A_MEN       (bank_enable[0]),
    .A_WEN       (bank_write),
    .A_REN       (bank_enable[0] && !bank_write),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[0]),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  RM_IHPSG13_1P_1024x16_c2_bm_bist u_bank1 (
    .A_CLK       (clk),
    .A_MEN       (bank_enable[1]),
    .A_WEN       (bank_write),
    .A_REN       (bank_enable[1] && !bank_write),
    .A_ADDR      (bank_addr),
    .A_DIN       (bank_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bank_dout[1]),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // register port

  logic        load_request;
  logic [31:0] read_data;

  assign reg_accept   = reg_valid && reg_ready;
  assign load_request = request && request_write && request_addr == ADDR_LOAD;
  assign swap_request = request && request_write && request_addr == ADDR_SWAP;
  assign load_start   = load_request && !loading;
  // the last element reads a vector's weights at stage WEIGHT_END
  assign swap_now     = swap_request && !loading && stage_valid[WEIGHT_END:0] == '0;

  always_comb
    if (data_access)       finish = data_phase == 2'd3;
    else if (load_request) finish = load_start;
    else if (swap_request) finish = swap_now;
    else                   finish = request;

  always_comb begin
    read_data = '0;
    case (request_addr)
      ADDR_INFO:      read_data = {8'h4D, 8'h01, 8'(ROWS), 8'(COLS)};
      ADDR_CONTROL:   read_data = {27'd0, relu, shift};
      ADDR_BANK_ADDR: read_data = {15'd0, bank_select, 6'd0, bank_word};
      ADDR_BANK_DATA: read_data = {16'd0, bank_data[bank_select]};
      ADDR_STATUS:    read_data = {29'd0, in_flight != '0, swap_request, loading};
      ADDR_SCRATCH:   read_data = scratch;
      ADDR_VECTORS:   read_data = vectors;
      ADDR_SATURATED: read_data = saturated;
      default:
        for (int c = 0; c < COLS; c++)
          if (request_addr == ADDR_BIAS + 6'(c))
            read_data = 32'(signed'(bias[c]));
    endcase
  end

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      reg_ready     <= 1'b0;
      reg_done      <= 1'b0;
      reg_rdata     <= '0;
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_data  <= '0;
      data_phase    <= '0;
      shift         <= '0;
      relu          <= 1'b0;
      bank_word     <= '0;
      bank_select   <= 1'b0;
      scratch       <= '0;
      bias          <= '0;
    end else begin
      reg_done  <= finish;
      reg_ready <= !(reg_accept || request && !finish);

      if (reg_accept) begin
        request       <= 1'b1;
        request_write <= reg_write;
        request_addr  <= reg_addr;
        request_data  <= reg_wdata;
      end else if (finish) begin
        request <= 1'b0;
      end

      // bank word: issued, then the macro cycle, the read data, and its register
      if (data_issue)
        data_phase <= 2'd1;
      else if (data_phase == 2'd1 || data_phase == 2'd2)
        data_phase <= data_phase + 2'd1;
      else if (finish)
        data_phase <= 2'd0;

      if (finish) begin
        reg_rdata <= request_write ? 32'd0 : read_data;
        if (data_access)
          bank_word <= bank_word + 10'd1;
        if (request_write)
          case (request_addr)
            ADDR_CONTROL: begin
              shift <= request_data[3:0];
              relu  <= request_data[4];
            end
            ADDR_BANK_ADDR: begin
              bank_word   <= request_data[9:0];
              bank_select <= request_data[16];
            end
            ADDR_SCRATCH: scratch <= request_data;
            default:
              for (int c = 0; c < COLS; c++)
                if (request_addr == ADDR_BIAS + 6'(c))
                  bias[c] <= request_data[19:0];
          endcase
      end
    end

  // result counters

  logic clear;

  assign clear = finish && request_write && request_addr == ADDR_CLEAR && request_data[0];

  always_ff @(posedge clk or negedge reset_n)
    if (!reset_n) begin
      vectors   <= '0;
      saturated <= '0;
    end else if (clear) begin
      vectors   <= 32'(out_take);
      saturated <= out_take ? 32'(out_saturated) : 32'd0;
    end else if (out_take) begin
      vectors   <= vectors + 32'd1;
      saturated <= saturated + 32'(out_saturated);
    end

endmodule
