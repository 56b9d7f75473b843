// =============================================================================
// chan_fft_butterfly.sv          Radix-2 feedback butterfly of the FFT
// =============================================================================

module chan_fft_butterfly #(
  parameter int SPAN     = 32,
  parameter int STAGE    = 1,
  parameter bit ROTATE   = 1'b0,
  parameter int IN_WIDTH = 8,
  localparam int OUT_WIDTH  = IN_WIDTH + 1,
  localparam int WORD_WIDTH = 2 * OUT_WIDTH + 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic [IN_WIDTH-1:0]   in_re,
  input  logic [IN_WIDTH-1:0]   in_im,
  input  logic [11:0]           in_meta,
  output logic [WORD_WIDTH-1:0] delay_in,
  input  logic [WORD_WIDTH-1:0] delay_out,
  output logic                  out_valid,
  output logic                  out_start,
  output logic [OUT_WIDTH-1:0]  out_re,
  output logic [OUT_WIDTH-1:0]  out_im,
  output logic [11:0]           out_meta
);

  localparam int SPAN_BIT    = $clog2(SPAN);
  localparam int COUNT_WIDTH = SPAN_BIT + (ROTATE ? 2 : 1);
  localparam int SUM_WIDTH   = OUT_WIDTH + 1;

  // ---------------------------------------------------------------------------
  // Position in the frame
  // ---------------------------------------------------------------------------
  // count_q holds the index of the next sample; a start marker overrides it,
  // so a frame can enter in any cycle while the previous one drains.
  logic [COUNT_WIDTH-1:0] count_q;
  logic [COUNT_WIDTH-1:0] index;
  logic [11:0]            meta_q;
  logic                   combine;
  logic                   rotate;
  logic                   halve;

  assign index   = in_start ? '0 : count_q;
  assign combine = index[SPAN_BIT];
  assign rotate  = ROTATE && index[COUNT_WIDTH-1] && combine;
  assign halve   = meta_q[6+STAGE-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
      meta_q  <= '0;
    end else begin
      count_q <= index + 1'b1;
      if (in_start) begin
        meta_q <= in_meta;
      end
    end
  end

  assign out_meta = meta_q;

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------
  // Each stage widens by one bit, so no sum can leave its range and the
  // 14-bit saturation of the arithmetic never acts before the output.
  logic                        held_valid;
  logic                        held_start;
  logic signed [OUT_WIDTH-1:0] held_re;
  logic signed [OUT_WIDTH-1:0] held_im;
  logic signed [OUT_WIDTH-1:0] operand_re;
  logic signed [OUT_WIDTH-1:0] operand_im;

  assign {held_valid, held_start, held_re, held_im} = delay_out;

  // Multiply by -j
  always_comb begin
    operand_re = OUT_WIDTH'($signed(in_re));
    operand_im = OUT_WIDTH'($signed(in_im));
    if (rotate) begin
      operand_re = OUT_WIDTH'($signed(in_im));
      operand_im = -OUT_WIDTH'($signed(in_re));
    end
  end

  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] difference_re;
  logic signed [SUM_WIDTH-1:0] difference_im;

  assign sum_re        = SUM_WIDTH'(held_re) + SUM_WIDTH'(operand_re) + SUM_WIDTH'(halve);
  assign sum_im        = SUM_WIDTH'(held_im) + SUM_WIDTH'(operand_im) + SUM_WIDTH'(halve);
  assign difference_re = SUM_WIDTH'(held_re) - SUM_WIDTH'(operand_re) + SUM_WIDTH'(halve);
  assign difference_im = SUM_WIDTH'(held_im) - SUM_WIDTH'(operand_im) + SUM_WIDTH'(halve);

  logic [OUT_WIDTH-1:0] result_sum_re;
  logic [OUT_WIDTH-1:0] result_sum_im;
  logic [OUT_WIDTH-1:0] result_difference_re;
  logic [OUT_WIDTH-1:0] result_difference_im;

  assign result_sum_re        = halve ? sum_re[OUT_WIDTH:1]        : sum_re[OUT_WIDTH-1:0];
  assign result_sum_im        = halve ? sum_im[OUT_WIDTH:1]        : sum_im[OUT_WIDTH-1:0];
  assign result_difference_re = halve ? difference_re[OUT_WIDTH:1] : difference_re[OUT_WIDTH-1:0];
  assign result_difference_im = halve ? difference_im[OUT_WIDTH:1] : difference_im[OUT_WIDTH-1:0];

  // ---------------------------------------------------------------------------
  // Feedback delay and output
  // ---------------------------------------------------------------------------
  // The first half of every block fills the delay and drains the previous
  // block's differences; the second half combines.
  always_comb begin
    if (combine) begin
      delay_in = {in_valid, 1'b0, result_difference_re, result_difference_im};
    end else begin
      delay_in = {in_valid, in_start, OUT_WIDTH'($signed(in_re)), OUT_WIDTH'($signed(in_im))};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
      out_re    <= '0;
      out_im    <= '0;
    end else if (combine) begin
      out_valid <= in_valid;
      out_start <= held_start;
      out_re    <= result_sum_re;
      out_im    <= result_sum_im;
    end else begin
      out_valid <= held_valid;
      out_start <= 1'b0;
      out_re    <= held_re;
      out_im    <= held_im;
    end
  end

endmodule
