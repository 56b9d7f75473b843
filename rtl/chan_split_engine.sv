// =============================================================================
// chan_split_engine.sv          Half-band split datapath and branch state
// =============================================================================

module chan_split_engine
  import chan_pkg::*;
  import chan_sched_pkg::*;
#(
  parameter  int ENGINE = 0,
  localparam int MACROS = (ENGINE == 0) ? A_MACROS : B_MACROS
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              restart,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              issue,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]        issue_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [39:0]       issue_data,
  input  visit_tag_t        issue_tag,
  output logic              result,
  output logic [39:0]       result_data,
  output visit_tag_t        result_tag,
  output logic              saturated,
  input  logic              clear_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]        clear_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  bist_bus_t         bist_bus,
  output logic [MACROS-1:0] macro_fail
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int WIDTH     = (ENGINE == 0) ? A_WIDTH : B_WIDTH;
  localparam int ADDR_BITS = (ENGINE == 0) ? 5 : 6;
  localparam int RAM_BITS  = MACROS * WIDTH;
  localparam int ODD       = ODD_SAMPLES;
  localparam int EVEN      = EVEN_SAMPLES;
  localparam int FRAC      = COEF_FRAC;

  // Issue to result register, fixed by the stages below
  localparam int PIPELINE_LATENCY = 8;

  function automatic int bits_for(longint value);
    int bits;
    bits = 1;
    while ((longint'(1) << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic longint magnitude(int value);
    return (value < 0) ? -longint'(value) : longint'(value);
  endfunction

  function automatic longint coef_magnitude_sum();
    longint sum;
    sum = 0;
    for (int q = 0; q < NUM_COEFS; q++) begin
      sum += magnitude(int'(signed'(COEF[q])));
    end
    return sum;
  endfunction

  function automatic int coef_digits();
    int digits;
    digits = 1;
    for (int q = 0; q < NUM_COEFS; q++) begin
      if (bits_for(magnitude(int'(signed'(COEF[q])))) + 1 > digits) begin
        digits = bits_for(magnitude(int'(signed'(COEF[q])))) + 1;
      end
    end
    return digits;
  endfunction

  // Canonical signed digit of a coefficient at one bit position: -1, 0 or +1
  function automatic int csd_digit(int value, int position);
    int rest;
    int digit;
    rest  = value;
    digit = 0;
    for (int k = 0; k <= position; k++) begin
      if ((rest & 1) != 0) begin
        digit = ((rest & 3) == 1) ? 1 : -1;
      end else begin
        digit = 0;
      end
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  // Differences span 11 bits, so a product is at most |H| * 1023.
  localparam longint MAGNITUDE_SUM = coef_magnitude_sum();
  localparam int     DIGITS        = coef_digits();
  localparam int     SUM_BITS      = bits_for(MAGNITUDE_SUM * 1023) + 1;
  localparam int     VALUE_BITS    = bits_for(longint'(512) * (longint'(1) << (FRAC - 1))
                                              + MAGNITUDE_SUM * 1023) + 1;
  localparam int     SCALED_BITS   = VALUE_BITS - FRAC;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n || restart;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: issue
  // ---------------------------------------------------------------------------
  logic                 valid1_q;
  logic [ADDR_BITS-1:0] addr1_q;
  logic [39:0]          pair1_q;
  visit_tag_t           tag1_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid1_q <= 1'b0;
      addr1_q  <= '0;
      pair1_q  <= '0;
      tag1_q   <= '0;
    end else begin
      valid1_q <= issue;
      addr1_q  <= issue_addr[ADDR_BITS-1:0];
      pair1_q  <= issue_data;
      tag1_q   <= issue_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: state read data
  // ---------------------------------------------------------------------------
  logic                 valid2_q;
  logic [ADDR_BITS-1:0] addr2_q;
  logic [39:0]          pair2_q;
  visit_tag_t           tag2_q;
  logic [RAM_BITS-1:0]  read_data;
  logic [RAM_BITS-1:0]  read_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid2_q <= 1'b0;
      addr2_q  <= '0;
      pair2_q  <= '0;
      tag2_q   <= '0;
    end else begin
      valid2_q <= valid1_q;
      addr2_q  <= addr1_q;
      pair2_q  <= pair1_q;
      tag2_q   <= tag1_q;
    end
  end

  // Macro read data goes straight into this register, with no reset gate, to
  // keep the access path free of logic. Its bits are used only behind valid2_q.
  always_ff @(posedge clk) begin
    read_data_q <= read_data;
  end

  // ---------------------------------------------------------------------------
  // State layout
  // ---------------------------------------------------------------------------
  // odd[0] and even[0] are the new samples u[2m+1] and u[2m]; odd[i] is
  // u[2m+1-2i] and even[i] is u[2m-2i] from the stored state.
  logic [19:0]           odd  [ODD + 1];
  logic [19:0]           even [EVEN + 1];
  logic [STATE_BITS-1:0] next_state;
  logic [RAM_BITS-1:0]   write_data;

  always_comb begin
    odd[0]  = pair2_q[19:0];
    even[0] = pair2_q[39:20];
    for (int i = 1; i <= ODD; i++) begin
      odd[i] = read_data_q[20 * (i - 1) +: 20];
    end
    for (int i = 1; i <= EVEN; i++) begin
      even[i] = read_data_q[20 * (ODD + i - 1) +: 20];
    end
    for (int i = 0; i < ODD; i++) begin
      next_state[20 * i +: 20] = odd[i];
    end
    for (int i = 0; i < EVEN; i++) begin
      next_state[20 * (ODD + i) +: 20] = even[i];
    end
  end

  // ---------------------------------------------------------------------------
  // State macros
  // ---------------------------------------------------------------------------
  // The clear pass writes zero over every word while the pipeline is held.
  logic                 write_enable;
  logic [ADDR_BITS-1:0] write_addr;

  assign write_enable = clear_active || valid2_q;
  assign write_addr   = clear_active ? clear_addr[ADDR_BITS-1:0] : addr2_q;
  assign write_data   = clear_active ? '0 : RAM_BITS'(next_state);

  // The wrapper type follows the engine, which takes a generate scope, so each
  // macro is found at g_state[i].g_ram.u_ram.u_macro.
  for (genvar i = 0; i < MACROS; i++) begin : g_state
    if (ENGINE == 0) begin : g_ram
      chan_ram_1r1w_32x46 u_ram (
        .clk      (clk),
        .ren      (issue),
        .raddr    (issue_addr[ADDR_BITS-1:0]),
        .rdata    (read_data[WIDTH * i +: WIDTH]),
        .wen      (write_enable),
        .waddr    (write_addr),
        .wdata    (write_data[WIDTH * i +: WIDTH]),
        .bist_bus (bist_bus),
        .fail     (macro_fail[i])
      );
    end else begin : g_ram
      chan_ram_1r1w_64x64 u_ram (
        .clk      (clk),
        .ren      (issue),
        .raddr    (issue_addr[ADDR_BITS-1:0]),
        .rdata    (read_data[WIDTH * i +: WIDTH]),
        .wen      (write_enable),
        .waddr    (write_addr),
        .wdata    (write_data[WIDTH * i +: WIDTH]),
        .bist_bus (bist_bus),
        .fail     (macro_fail[i])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: pre-subtraction
  // ---------------------------------------------------------------------------
  // Difference q pairs u[n0-d] and u[n0+d] with d = 2q+1 around the centre
  // sample u[n0] = even[EVEN], which is kept plus one for the rounding.
  logic               valid3_q;
  visit_tag_t         tag3_q;
  logic signed [10:0] difference_re_q [NUM_COEFS];
  logic signed [10:0] difference_im_q [NUM_COEFS];
  logic signed [10:0] centre3_re_q;
  logic signed [10:0] centre3_im_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid3_q     <= 1'b0;
      tag3_q       <= '0;
      centre3_re_q <= '0;
      centre3_im_q <= '0;
      for (int q = 0; q < NUM_COEFS; q++) begin
        difference_re_q[q] <= '0;
        difference_im_q[q] <= '0;
      end
    end else begin
      valid3_q     <= valid2_q;
      tag3_q       <= tag2_q;
      centre3_re_q <= 11'(signed'(even[EVEN][19:10])) + 11'sd1;
      centre3_im_q <= 11'(signed'(even[EVEN][9:0])) + 11'sd1;
      for (int q = 0; q < NUM_COEFS; q++) begin
        difference_re_q[q] <= 11'(signed'(odd[EVEN + 1 + q][19:10])) - 11'(signed'(odd[EVEN - q][19:10]));
        difference_im_q[q] <= 11'(signed'(odd[EVEN + 1 + q][9:0])) - 11'(signed'(odd[EVEN - q][9:0]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: coefficient products by shift and add
  // ---------------------------------------------------------------------------
  // Sums wrap modulo 2^SUM_BITS, which is exact because every final value fits.
  logic                       valid4_q;
  visit_tag_t                 tag4_q;
  logic signed [SUM_BITS-1:0] product_re [NUM_COEFS];
  logic signed [SUM_BITS-1:0] product_im [NUM_COEFS];
  logic signed [SUM_BITS-1:0] product_re_q [NUM_COEFS];
  logic signed [SUM_BITS-1:0] product_im_q [NUM_COEFS];
  logic signed [10:0]         centre4_re_q;
  logic signed [10:0]         centre4_im_q;

  always_comb begin
    for (int q = 0; q < NUM_COEFS; q++) begin
      product_re[q] = '0;
      product_im[q] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        if (csd_digit(int'(signed'(COEF[q])), k) > 0) begin
          product_re[q] = product_re[q] + (SUM_BITS'(difference_re_q[q]) <<< k);
          product_im[q] = product_im[q] + (SUM_BITS'(difference_im_q[q]) <<< k);
        end else if (csd_digit(int'(signed'(COEF[q])), k) < 0) begin
          product_re[q] = product_re[q] - (SUM_BITS'(difference_re_q[q]) <<< k);
          product_im[q] = product_im[q] - (SUM_BITS'(difference_im_q[q]) <<< k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid4_q     <= 1'b0;
      tag4_q       <= '0;
      centre4_re_q <= '0;
      centre4_im_q <= '0;
      for (int q = 0; q < NUM_COEFS; q++) begin
        product_re_q[q] <= '0;
        product_im_q[q] <= '0;
      end
    end else begin
      valid4_q     <= valid3_q;
      tag4_q       <= tag3_q;
      centre4_re_q <= centre3_re_q;
      centre4_im_q <= centre3_im_q;
      for (int q = 0; q < NUM_COEFS; q++) begin
        product_re_q[q] <= product_re[q];
        product_im_q[q] <= product_im[q];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: adder tree
  // ---------------------------------------------------------------------------
  logic                       valid5_q;
  visit_tag_t                 tag5_q;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic signed [SUM_BITS-1:0] sum_re_q;
  logic signed [SUM_BITS-1:0] sum_im_q;
  logic signed [10:0]         centre5_re_q;
  logic signed [10:0]         centre5_im_q;

  always_comb begin
    sum_re = '0;
    sum_im = '0;
    for (int q = 0; q < NUM_COEFS; q++) begin
      sum_re = sum_re + product_re_q[q];
      sum_im = sum_im + product_im_q[q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid5_q     <= 1'b0;
      tag5_q       <= '0;
      sum_re_q     <= '0;
      sum_im_q     <= '0;
      centre5_re_q <= '0;
      centre5_im_q <= '0;
    end else begin
      valid5_q     <= valid4_q;
      tag5_q       <= tag4_q;
      sum_re_q     <= sum_re;
      sum_im_q     <= sum_im;
      centre5_re_q <= centre4_re_q;
      centre5_im_q <= centre4_im_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 6: lo and hi with rounding
  // ---------------------------------------------------------------------------
  // The centre term carries the rounding constant: B + 2^(F-1) is
  // (u[n0] + 1) * 2^(F-1). A = jD, hi = B + A, lo = B - A.
  logic                          valid6_q;
  visit_tag_t                    tag6_q;
  logic signed [VALUE_BITS-1:0]  centre_re;
  logic signed [VALUE_BITS-1:0]  centre_im;
  logic signed [VALUE_BITS-1:0]  value [4];
  logic signed [SCALED_BITS-1:0] scaled_q [4];

  assign centre_re = VALUE_BITS'(centre5_re_q) <<< (FRAC - 1);
  assign centre_im = VALUE_BITS'(centre5_im_q) <<< (FRAC - 1);

  // value order: lo re, lo im, hi re, hi im
  assign value[0] = centre_re + VALUE_BITS'(sum_im_q);
  assign value[1] = centre_im - VALUE_BITS'(sum_re_q);
  assign value[2] = centre_re - VALUE_BITS'(sum_im_q);
  assign value[3] = centre_im + VALUE_BITS'(sum_re_q);

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid6_q <= 1'b0;
      tag6_q   <= '0;
      for (int i = 0; i < 4; i++) begin
        scaled_q[i] <= '0;
      end
    end else begin
      valid6_q <= valid5_q;
      tag6_q   <= tag5_q;
      for (int i = 0; i < 4; i++) begin
        scaled_q[i] <= value[i][VALUE_BITS-1:FRAC];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 7: saturation and result
  // ---------------------------------------------------------------------------
  logic [9:0] clamped [4];
  logic [3:0] clipped;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (scaled_q[i] > SCALED_BITS'(511)) begin
        clamped[i] = 10'sd511;
        clipped[i] = 1'b1;
      end else if (scaled_q[i] < -SCALED_BITS'(512)) begin
        clamped[i] = -10'sd512;
        clipped[i] = 1'b1;
      end else begin
        clamped[i] = scaled_q[i][9:0];
        clipped[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      result      <= 1'b0;
      result_tag  <= '0;
      result_data <= '0;
      saturated   <= 1'b0;
    end else begin
      result      <= valid6_q;
      result_tag  <= tag6_q;
      result_data <= {clamped[0], clamped[1], clamped[2], clamped[3]};
      saturated   <= valid6_q && (clipped != 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    assert (SPLIT_LATENCY == PIPELINE_LATENCY);
  end

endmodule
