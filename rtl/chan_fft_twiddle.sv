// =============================================================================
// chan_fft_twiddle.sv          Twiddle multiplier between FFT stage pairs
// =============================================================================

module chan_fft_twiddle #(
  parameter int STAGE     = 2,
  parameter int IN_WIDTH  = 10,
  parameter int OUT_WIDTH = 11
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 in_valid,
  input  logic                 in_start,
  input  logic [IN_WIDTH-1:0]  in_re,
  input  logic [IN_WIDTH-1:0]  in_im,
  output logic                 out_valid,
  output logic                 out_start,
  output logic [OUT_WIDTH-1:0] out_re,
  output logic [OUT_WIDTH-1:0] out_im
);

  // After stage 2 the twiddle depends on the whole frame position, after
  // stage 4 on its low four bits.
  localparam int COUNT_WIDTH   = (STAGE == 2) ? 6 : 4;
  localparam int PRODUCT_WIDTH = IN_WIDTH + 14;

  // ---------------------------------------------------------------------------
  // Position
  // ---------------------------------------------------------------------------
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] index;

  assign index = in_start ? '0 : count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else begin
      count_q <= index + 1'b1;
    end
  end

  // Operands, products, then the rounded sum in the output register
  logic                            product_valid_q;
  logic                            product_start_q;
  logic signed [PRODUCT_WIDTH-1:0] rounded_re;
  logic signed [PRODUCT_WIDTH-1:0] rounded_im;

  if (STAGE == 2) begin : g_general

    // -------------------------------------------------------------------------
    // Twiddle lookup
    // -------------------------------------------------------------------------
    // Twiddle w = W64 ^ (r * bitrev2(q)) at position {q, r}, rounded to 10
    // fraction bits, held as {re(w), im(w) - re(w), re(w) + im(w)}
    logic [35:0] weight;

    always_comb begin
      case (index)
        6'd0:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd1:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd2:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd3:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd4:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd5:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd6:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd7:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd8:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd9:  weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd10: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd11: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd12: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd13: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd14: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd15: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd16: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd17: weight = { 12'sd1004, -12'sd1204,   12'sd804};
        6'd18: weight = {  12'sd946, -12'sd1338,   12'sd554};
        6'd19: weight = {  12'sd851, -12'sd1420,   12'sd282};
        6'd20: weight = {  12'sd724, -12'sd1448,     12'sd0};
        6'd21: weight = {  12'sd569, -12'sd1420,  -12'sd282};
        6'd22: weight = {  12'sd392, -12'sd1338,  -12'sd554};
        6'd23: weight = {  12'sd200, -12'sd1204,  -12'sd804};
        6'd24: weight = {    12'sd0, -12'sd1024, -12'sd1024};
        6'd25: weight = { -12'sd200,  -12'sd804, -12'sd1204};
        6'd26: weight = { -12'sd392,  -12'sd554, -12'sd1338};
        6'd27: weight = { -12'sd569,  -12'sd282, -12'sd1420};
        6'd28: weight = { -12'sd724,     12'sd0, -12'sd1448};
        6'd29: weight = { -12'sd851,   12'sd282, -12'sd1420};
        6'd30: weight = { -12'sd946,   12'sd554, -12'sd1338};
        6'd31: weight = {-12'sd1004,   12'sd804, -12'sd1204};
        6'd32: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd33: weight = { 12'sd1019, -12'sd1119,   12'sd919};
        6'd34: weight = { 12'sd1004, -12'sd1204,   12'sd804};
        6'd35: weight = {  12'sd980, -12'sd1277,   12'sd683};
        6'd36: weight = {  12'sd946, -12'sd1338,   12'sd554};
        6'd37: weight = {  12'sd903, -12'sd1386,   12'sd420};
        6'd38: weight = {  12'sd851, -12'sd1420,   12'sd282};
        6'd39: weight = {  12'sd792, -12'sd1442,   12'sd142};
        6'd40: weight = {  12'sd724, -12'sd1448,     12'sd0};
        6'd41: weight = {  12'sd650, -12'sd1442,  -12'sd142};
        6'd42: weight = {  12'sd569, -12'sd1420,  -12'sd282};
        6'd43: weight = {  12'sd483, -12'sd1386,  -12'sd420};
        6'd44: weight = {  12'sd392, -12'sd1338,  -12'sd554};
        6'd45: weight = {  12'sd297, -12'sd1277,  -12'sd683};
        6'd46: weight = {  12'sd200, -12'sd1204,  -12'sd804};
        6'd47: weight = {  12'sd100, -12'sd1119,  -12'sd919};
        6'd48: weight = { 12'sd1024, -12'sd1024,  12'sd1024};
        6'd49: weight = {  12'sd980, -12'sd1277,   12'sd683};
        6'd50: weight = {  12'sd851, -12'sd1420,   12'sd282};
        6'd51: weight = {  12'sd650, -12'sd1442,  -12'sd142};
        6'd52: weight = {  12'sd392, -12'sd1338,  -12'sd554};
        6'd53: weight = {  12'sd100, -12'sd1119,  -12'sd919};
        6'd54: weight = { -12'sd200,  -12'sd804, -12'sd1204};
        6'd55: weight = { -12'sd483,  -12'sd420, -12'sd1386};
        6'd56: weight = { -12'sd724,     12'sd0, -12'sd1448};
        6'd57: weight = { -12'sd903,   12'sd420, -12'sd1386};
        6'd58: weight = {-12'sd1004,   12'sd804, -12'sd1204};
        6'd59: weight = {-12'sd1019,  12'sd1119,  -12'sd919};
        6'd60: weight = { -12'sd946,  12'sd1338,  -12'sd554};
        6'd61: weight = { -12'sd792,  12'sd1442,  -12'sd142};
        6'd62: weight = { -12'sd569,  12'sd1420,   12'sd282};
        6'd63: weight = { -12'sd297,  12'sd1277,   12'sd683};
      endcase
    end

    // -------------------------------------------------------------------------
    // Operands
    // -------------------------------------------------------------------------
    // Three products give the complex product:
    //   re = re(w)(x_re + x_im) - x_im(re(w) + im(w))
    //   im = re(w)(x_re + x_im) + x_re(im(w) - re(w))
    // Each weight is registered as six radix-4 Booth digits, {negative,
    // single, double} a digit.
    localparam int DIGITS = 6;

    function automatic logic [3*DIGITS-1:0] recode(input logic [11:0] value);
      logic [12:0]       bits;
      logic [DIGITS-1:0] negative;
      logic [DIGITS-1:0] single;
      logic [DIGITS-1:0] double;
      bits = {value, 1'b0};
      for (int k = 0; k < DIGITS; k++) begin
        negative[k] = bits[2*k+2];
        single[k]   = bits[2*k+1] ^ bits[2*k];
        double[k]   = (bits[2*k+2] && !bits[2*k+1] && !bits[2*k])
                      || (!bits[2*k+2] && bits[2*k+1] && bits[2*k]);
      end
      return {negative, single, double};
    endfunction

    logic                     operand_valid_q;
    logic                     operand_start_q;
    logic signed [IN_WIDTH:0] data_re_q;
    logic signed [IN_WIDTH:0] data_im_q;
    logic signed [IN_WIDTH:0] data_sum_q;
    logic [3*DIGITS-1:0]      digits_re_q;
    logic [3*DIGITS-1:0]      digits_difference_q;
    logic [3*DIGITS-1:0]      digits_sum_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        operand_valid_q     <= 1'b0;
        operand_start_q     <= 1'b0;
        data_re_q           <= '0;
        data_im_q           <= '0;
        data_sum_q          <= '0;
        digits_re_q         <= '0;
        digits_difference_q <= '0;
        digits_sum_q        <= '0;
      end else begin
        operand_valid_q     <= in_valid;
        operand_start_q     <= in_start;
        data_re_q           <= (IN_WIDTH+1)'($signed(in_re));
        data_im_q           <= (IN_WIDTH+1)'($signed(in_im));
        data_sum_q          <= (IN_WIDTH+1)'($signed(in_re)) + (IN_WIDTH+1)'($signed(in_im));
        digits_re_q         <= recode(weight[35:24]);
        digits_difference_q <= recode(weight[23:12]);
        digits_sum_q        <= recode(weight[11:0]);
      end
    end

    // -------------------------------------------------------------------------
    // Carry-save products
    // -------------------------------------------------------------------------
    // The six Booth rows and their negation bits are reduced by full-adder
    // rows to a sum and a carry word, which are registered. The carry-
    // propagate add waits for the output cycle, where it also combines the
    // products and rounds. Words wrap modulo 2^PRODUCT_WIDTH, which holds
    // every product and sum.
    function automatic logic [2*PRODUCT_WIDTH-1:0] compress(input logic [PRODUCT_WIDTH-1:0] first,
                                                            input logic [PRODUCT_WIDTH-1:0] second,
                                                            input logic [PRODUCT_WIDTH-1:0] third);
      logic [PRODUCT_WIDTH-1:0] sum;
      logic [PRODUCT_WIDTH-1:0] carry;
      sum   = first ^ second ^ third;
      carry = (first & second) | (first & third) | (second & third);
      return {sum, carry << 1};
    endfunction

    function automatic logic [2*PRODUCT_WIDTH-1:0] multiply(input logic signed [IN_WIDTH:0] data,
                                                            input logic [3*DIGITS-1:0]    digits);
      logic [PRODUCT_WIDTH-1:0] row [DIGITS+1];
      logic [PRODUCT_WIDTH-1:0] magnitude;
      logic [PRODUCT_WIDTH-1:0] level [8];
      logic [DIGITS-1:0]        negative;
      logic [DIGITS-1:0]        single;
      logic [DIGITS-1:0]        double;
      {negative, single, double} = digits;
      row[DIGITS] = '0;
      for (int k = 0; k < DIGITS; k++) begin
        magnitude = '0;
        if (single[k]) begin
          magnitude = PRODUCT_WIDTH'(data);
        end
        if (double[k]) begin
          magnitude = PRODUCT_WIDTH'(data) << 1;
        end
        row[k] = (negative[k] ? ~magnitude : magnitude) << (2 * k);
        row[DIGITS][2*k] = negative[k];
      end
      {level[0], level[1]} = compress(row[0], row[1], row[2]);
      {level[2], level[3]} = compress(row[3], row[4], row[5]);
      {level[4], level[5]} = compress(level[0], level[1], level[2]);
      {level[6], level[7]} = compress(level[3], level[4], level[5]);
      return compress(level[6], level[7], row[DIGITS]);
    endfunction

    logic [PRODUCT_WIDTH-1:0] common_sum_q;
    logic [PRODUCT_WIDTH-1:0] common_carry_q;
    logic [PRODUCT_WIDTH-1:0] real_part_sum_q;
    logic [PRODUCT_WIDTH-1:0] real_part_carry_q;
    logic [PRODUCT_WIDTH-1:0] imaginary_part_sum_q;
    logic [PRODUCT_WIDTH-1:0] imaginary_part_carry_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        product_valid_q        <= 1'b0;
        product_start_q        <= 1'b0;
        common_sum_q           <= '0;
        common_carry_q         <= '0;
        real_part_sum_q        <= '0;
        real_part_carry_q      <= '0;
        imaginary_part_sum_q   <= '0;
        imaginary_part_carry_q <= '0;
      end else begin
        product_valid_q                                <= operand_valid_q;
        product_start_q                                <= operand_start_q;
        {common_sum_q, common_carry_q}                 <= multiply(data_sum_q, digits_re_q);
        {real_part_sum_q, real_part_carry_q}           <= multiply(data_im_q, digits_sum_q);
        {imaginary_part_sum_q, imaginary_part_carry_q} <= multiply(data_re_q, digits_difference_q);
      end
    end

    // -------------------------------------------------------------------------
    // Sum and round
    // -------------------------------------------------------------------------
    assign rounded_re = $signed(common_sum_q + common_carry_q - real_part_sum_q - real_part_carry_q
                                + PRODUCT_WIDTH'(512)) >>> 10;
    assign rounded_im = $signed(common_sum_q + common_carry_q + imaginary_part_sum_q + imaginary_part_carry_q
                                + PRODUCT_WIDTH'(512)) >>> 10;

  end else begin : g_constant

    // -------------------------------------------------------------------------
    // Twiddle decomposition
    // -------------------------------------------------------------------------
    // At position {q, r} the twiddle is W16 ^ m with m = r * bitrev2(q). Each
    // whole quarter turn of m is an exact -j applied to the data, and the
    // rest picks one of four constant pairs (c, s) for w = c - js. Rotating
    // the data rather than the result keeps the round-half-up of the
    // definition exact.
    logic [3:0] angle;
    logic [1:0] quarter_turns;
    logic [1:0] step;

    assign angle         = index[1:0] * {index[2], index[3]};
    assign quarter_turns = angle[3:2];
    assign step          = angle[1:0];

    // -------------------------------------------------------------------------
    // Operands
    // -------------------------------------------------------------------------
    // (-j)^t swaps the parts for odd t, negates the real part for t = 2, 3
    // and the imaginary part for t = 1, 2.
    logic signed [IN_WIDTH:0] turned_re;
    logic signed [IN_WIDTH:0] turned_im;

    always_comb begin
      turned_re = quarter_turns[0] ? (IN_WIDTH+1)'($signed(in_im)) : (IN_WIDTH+1)'($signed(in_re));
      turned_im = quarter_turns[0] ? (IN_WIDTH+1)'($signed(in_re)) : (IN_WIDTH+1)'($signed(in_im));
      if (quarter_turns[1]) begin
        turned_re = -turned_re;
      end
      if (^quarter_turns) begin
        turned_im = -turned_im;
      end
    end

    logic                     operand_valid_q;
    logic                     operand_start_q;
    logic signed [IN_WIDTH:0] data_re_q;
    logic signed [IN_WIDTH:0] data_im_q;
    logic [1:0]               step_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        operand_valid_q <= 1'b0;
        operand_start_q <= 1'b0;
        data_re_q       <= '0;
        data_im_q       <= '0;
        step_q          <= '0;
      end else begin
        operand_valid_q <= in_valid;
        operand_start_q <= in_start;
        data_re_q       <= turned_re;
        data_im_q       <= turned_im;
        step_q          <= step;
      end
    end

    // -------------------------------------------------------------------------
    // Constant products
    // -------------------------------------------------------------------------
    // The only magnitudes are 1024, 946, 724 and 392, as shift-add sums:
    //   946 = 1024 - 64 - 16 + 2,  724 = 1024 - 256 - 64 + 16 + 4,
    //   392 = 512 - 128 + 8
    // Turned data of IN_WIDTH + 1 bits times c or s, and x_re c + x_im s,
    // fit IN_WIDTH + 11 bits because c + s is at most 1338.
    localparam int TERM_WIDTH = IN_WIDTH + 11;

    logic signed [TERM_WIDTH-1:0] real_wide;
    logic signed [TERM_WIDTH-1:0] imaginary_wide;
    logic signed [TERM_WIDTH-1:0] real_times_946;
    logic signed [TERM_WIDTH-1:0] real_times_724;
    logic signed [TERM_WIDTH-1:0] real_times_392;
    logic signed [TERM_WIDTH-1:0] imaginary_times_946;
    logic signed [TERM_WIDTH-1:0] imaginary_times_724;
    logic signed [TERM_WIDTH-1:0] imaginary_times_392;

    assign real_wide      = TERM_WIDTH'(data_re_q);
    assign imaginary_wide = TERM_WIDTH'(data_im_q);

    assign real_times_946      = (real_wide <<< 10) - (real_wide <<< 6) - (real_wide <<< 4) + (real_wide <<< 1);
    assign real_times_724      = (real_wide <<< 10) - (real_wide <<< 8) - (real_wide <<< 6) + (real_wide <<< 4)
                                 + (real_wide <<< 2);
    assign real_times_392      = (real_wide <<< 9) - (real_wide <<< 7) + (real_wide <<< 3);
    assign imaginary_times_946 = (imaginary_wide <<< 10) - (imaginary_wide <<< 6) - (imaginary_wide <<< 4)
                                 + (imaginary_wide <<< 1);
    assign imaginary_times_724 = (imaginary_wide <<< 10) - (imaginary_wide <<< 8) - (imaginary_wide <<< 6)
                                 + (imaginary_wide <<< 4) + (imaginary_wide <<< 2);
    assign imaginary_times_392 = (imaginary_wide <<< 9) - (imaginary_wide <<< 7) + (imaginary_wide <<< 3);

    // Cosine and sine products of both parts
    logic signed [TERM_WIDTH-1:0] real_cosine;
    logic signed [TERM_WIDTH-1:0] real_sine;
    logic signed [TERM_WIDTH-1:0] imaginary_cosine;
    logic signed [TERM_WIDTH-1:0] imaginary_sine;

    always_comb begin
      case (step_q)
        2'd0: begin
          real_cosine      = real_wide <<< 10;
          real_sine        = '0;
          imaginary_cosine = imaginary_wide <<< 10;
          imaginary_sine   = '0;
        end
        2'd1: begin
          real_cosine      = real_times_946;
          real_sine        = real_times_392;
          imaginary_cosine = imaginary_times_946;
          imaginary_sine   = imaginary_times_392;
        end
        2'd2: begin
          real_cosine      = real_times_724;
          real_sine        = real_times_724;
          imaginary_cosine = imaginary_times_724;
          imaginary_sine   = imaginary_times_724;
        end
        default: begin
          real_cosine      = real_times_392;
          real_sine        = real_times_946;
          imaginary_cosine = imaginary_times_392;
          imaginary_sine   = imaginary_times_946;
        end
      endcase
    end

    logic signed [TERM_WIDTH-1:0] real_cosine_q;
    logic signed [TERM_WIDTH-1:0] real_sine_q;
    logic signed [TERM_WIDTH-1:0] imaginary_cosine_q;
    logic signed [TERM_WIDTH-1:0] imaginary_sine_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        product_valid_q    <= 1'b0;
        product_start_q    <= 1'b0;
        real_cosine_q      <= '0;
        real_sine_q        <= '0;
        imaginary_cosine_q <= '0;
        imaginary_sine_q   <= '0;
      end else begin
        product_valid_q    <= operand_valid_q;
        product_start_q    <= operand_start_q;
        real_cosine_q      <= real_cosine;
        real_sine_q        <= real_sine;
        imaginary_cosine_q <= imaginary_cosine;
        imaginary_sine_q   <= imaginary_sine;
      end
    end

    // -------------------------------------------------------------------------
    // Sum and round
    // -------------------------------------------------------------------------
    // (x_re + j x_im)(c - js) = x_re c + x_im s + j(x_im c - x_re s)
    logic signed [TERM_WIDTH-1:0] sum_re;
    logic signed [TERM_WIDTH-1:0] sum_im;

    assign sum_re     = real_cosine_q + imaginary_sine_q + TERM_WIDTH'(512);
    assign sum_im     = imaginary_cosine_q - real_sine_q + TERM_WIDTH'(512);
    assign rounded_re = PRODUCT_WIDTH'(sum_re >>> 10);
    assign rounded_im = PRODUCT_WIDTH'(sum_im >>> 10);

  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // A twiddle's magnitude exceeds 1024 by less than 0.06%, so the product
  // keeps the input's magnitude and OUT_WIDTH holds it without saturation.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_re    <= '0;
      out_im    <= '0;
    end else begin
      out_valid <= product_valid_q;
      out_start <= product_start_q;
      out_re    <= rounded_re[OUT_WIDTH-1:0];
      out_im    <= rounded_im[OUT_WIDTH-1:0];
    end
  end

  assert property (@(posedge clk) disable iff (reset)
    !product_valid_q || rounded_re == PRODUCT_WIDTH'($signed(rounded_re[OUT_WIDTH-1:0])));
  assert property (@(posedge clk) disable iff (reset)
    !product_valid_q || rounded_im == PRODUCT_WIDTH'($signed(rounded_im[OUT_WIDTH-1:0])));

endmodule
