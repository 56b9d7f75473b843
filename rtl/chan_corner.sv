// =============================================================================
// chan_corner.sv          Ping-pong corner turn ahead of the FFT
// =============================================================================

module chan_corner
  import chan_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     restart,
  input  logic                     rq_valid,
  input  logic [31:0]              rq_data,
  // The window marker is not needed: words are counted per half
  /* verilator lint_off UNUSEDSIGNAL */
  input  visit_tag_t               rq_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     ct_valid,
  output logic                     ct_start,
  output logic [15:0]              ct_sample,
  output logic [5:0]               ct_chan,
  input  bist_bus_t                bist_bus,
  output logic [CORNER_MACROS-1:0] macro_fail
);

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n || restart;
  end

  // ---------------------------------------------------------------------------
  // Word gather
  // ---------------------------------------------------------------------------
  // The two level-4 children of one level-3 parent arrive one after the
  // other, the even path first, and fill lanes 0 and 1, then 2 and 3.
  logic        result_even;
  logic        result_odd;
  logic        result_half;
  logic [31:0] even_data_q;

  assign result_even = rq_valid && !rq_tag.path[0];
  assign result_odd  = rq_valid && rq_tag.path[0];
  assign result_half = rq_tag.index[6];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      even_data_q <= '0;
    end else if (result_even) begin
      even_data_q <= rq_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write port and fill count
  // ---------------------------------------------------------------------------
  logic        write_valid_q;
  logic [2:0]  write_bank_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [9:0]  fill_count_q [2];
  logic [1:0]  full_q;
  logic [1:0]  emptied;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_valid_q <= 1'b0;
      write_bank_q  <= '0;
      write_addr_q  <= '0;
      write_data_q  <= '0;
    end else begin
      write_valid_q <= result_odd;
      if (result_odd) begin
        write_bank_q <= {result_half, rq_tag.stream};
        write_addr_q <= {rq_tag.path[2:1], rq_tag.index[5:0]};
        write_data_q <= {rq_data[15:0], rq_data[31:16], even_data_q[15:0], even_data_q[31:16]};
      end
    end
  end

  // A half is full once its 1024th word is written and empty after its last read
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic word_done;
    logic filled;

    assign word_done = result_odd && result_half == 1'(h);
    assign filled    = word_done && fill_count_q[h] == 10'd1023;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        fill_count_q[h] <= '0;
        full_q[h]       <= 1'b0;
      end else begin
        if (word_done) begin
          fill_count_q[h] <= fill_count_q[h] + 1'b1;
        end
        if (filled) begin
          full_q[h] <= 1'b1;
        end else if (emptied[h]) begin
          full_q[h] <= 1'b0;
        end
      end
    end

    // A frame landing in a half that is still full or being read is lost
    assert property (@(posedge clk) disable iff (reset_q) !(word_done && full_q[h]));
  end

  // ---------------------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------------------
  // Halves are read alternately, one word a cycle, in the order stream, path,
  // time. A full half starts in the cycle after the previous read ends, so
  // continuous input never lets the reader fall behind.
  logic        read_active_q;
  logic        read_half_q;
  logic        next_half_q;
  logic [11:0] read_count_q;
  logic        read_last;
  logic        read_begin;

  assign read_last  = read_active_q && read_count_q == 12'd4095;
  assign read_begin = (!read_active_q || read_last) && full_q[next_half_q];

  always_comb begin
    emptied              = '0;
    emptied[read_half_q] = read_last;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_active_q <= 1'b0;
      read_half_q   <= 1'b0;
      next_half_q   <= 1'b0;
      read_count_q  <= '0;
    end else begin
      read_count_q <= read_count_q + 12'(read_active_q);
      if (read_begin) begin
        read_active_q <= 1'b1;
        read_half_q   <= next_half_q;
        next_half_q   <= !next_half_q;
      end else if (read_last) begin
        read_active_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [1:0]  read_stream;
  logic [3:0]  read_path;
  logic [5:0]  read_time;
  logic [7:0]  read_addr;
  logic [63:0] bank_data   [8];
  logic [63:0] bank_data_q [8];

  assign {read_stream, read_path, read_time} = read_count_q;
  assign read_addr = {read_path[3:2], read_time};

  for (genvar b = 0; b < CORNER_MACROS; b++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read  = read_active_q && {read_half_q, read_stream} == 3'(b);
    assign bank_write = write_valid_q && write_bank_q == 3'(b);

    chan_ram_sp_256x64 u_ram (
      .clk      (clk),
      .ce       (bank_read || bank_write),
      .we       (bank_write),
      .addr     (bank_write ? write_addr_q : read_addr),
      .wdata    (write_data_q),
      .rdata    (bank_data[b]),
      .bist_bus (bist_bus),
      .fail     (macro_fail[b])
    );

    // Read data register, without reset: nothing may sit between it and the macro
    always_ff @(posedge clk) begin
      bank_data_q[b] <= bank_data[b];
    end

    // The halves keep the reader and the writer in different banks
    assert property (@(posedge clk) disable iff (reset_q) !(bank_read && bank_write));
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // Stage 1 is the cycle the bank sees the address, stage 2 the cycle its
  // data is registered, stage 3 the lane select.
  logic       access_valid_q;
  logic       access_start_q;
  logic       access_half_q;
  logic [5:0] access_chan_q;
  logic       arrive_valid_q;
  logic       arrive_start_q;
  logic       arrive_half_q;
  logic [5:0] arrive_chan_q;
  logic [63:0] selected_word;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      access_valid_q <= 1'b0;
      access_start_q <= 1'b0;
      access_half_q  <= 1'b0;
      access_chan_q  <= '0;
      arrive_valid_q <= 1'b0;
      arrive_start_q <= 1'b0;
      arrive_half_q  <= 1'b0;
      arrive_chan_q  <= '0;
    end else begin
      access_valid_q <= read_active_q;
      access_start_q <= read_active_q && read_time == '0;
      access_half_q  <= read_half_q;
      access_chan_q  <= {read_stream, read_path};
      arrive_valid_q <= access_valid_q;
      arrive_start_q <= access_start_q;
      arrive_half_q  <= access_half_q;
      arrive_chan_q  <= access_chan_q;
    end
  end

  assign selected_word = bank_data_q[{arrive_half_q, arrive_chan_q[5:4]}];

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ct_valid  <= 1'b0;
      ct_start  <= 1'b0;
      ct_sample <= '0;
      ct_chan   <= '0;
    end else begin
      ct_valid  <= arrive_valid_q;
      ct_start  <= arrive_start_q;
      ct_sample <= selected_word[16*arrive_chan_q[1:0] +: 16];
      ct_chan   <= arrive_chan_q;
    end
  end

endmodule
