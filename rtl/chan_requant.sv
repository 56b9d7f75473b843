// =============================================================================
// chan_requant.sv          Subband gain, rounding and symmetric 8-bit saturation
// =============================================================================

module chan_requant
  import chan_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         restart,
  input  logic         scan_en,
  input  logic         sub_valid,
  input  logic [39:0]  sub_data,
  input  visit_tag_t   sub_tag,
  input  logic [511:0] gains,
  output logic         rq_valid,
  output logic [31:0]  rq_data,
  output visit_tag_t   rq_tag,
  output logic         saturated
);

  localparam logic [7:0] RESET_GAIN = 8'h40;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n || restart;
  end

  // ---------------------------------------------------------------------------
  // Active gains
  // ---------------------------------------------------------------------------
  // Loaded by the first level-4 result of a frame, which already uses them.
  logic         frame_start;
  logic         gain_clk;
  logic [511:0] active_gain_q;

  assign frame_start = sub_valid && sub_tag.window_first && (sub_tag.index[5:0] == 6'd0);

  chan_clock_gate u_gain_gate (
    .clk     (clk),
    .enable  (reset_q || frame_start),
    .scan_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (reset_q) begin
      active_gain_q <= {64{RESET_GAIN}};
    end else begin
      active_gain_q <= gains;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: input register
  // ---------------------------------------------------------------------------
  logic        valid1_q;
  logic [39:0] data1_q;
  visit_tag_t  tag1_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid1_q <= 1'b0;
      data1_q  <= '0;
      tag1_q   <= '0;
    end else begin
      valid1_q <= sub_valid;
      data1_q  <= sub_data;
      tag1_q   <= sub_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: gain select
  // ---------------------------------------------------------------------------
  // Gain index {stream, path}: lo is path {p3, 0}, hi is {p3, 1}.
  logic       valid2_q;
  logic [39:0] data2_q;
  visit_tag_t tag2_q;
  logic [7:0] gain_lo_q;
  logic [7:0] gain_hi_q;
  logic [4:0] gain_pair;

  assign gain_pair = {tag1_q.stream, tag1_q.path};

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid2_q  <= 1'b0;
      data2_q   <= '0;
      tag2_q    <= '0;
      gain_lo_q <= '0;
      gain_hi_q <= '0;
    end else begin
      valid2_q  <= valid1_q;
      data2_q   <= data1_q;
      tag2_q    <= tag1_q;
      gain_lo_q <= active_gain_q[16 * gain_pair +: 8];
      gain_hi_q <= active_gain_q[16 * gain_pair + 8 +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: partial products
  // ---------------------------------------------------------------------------
  // The 10 x 8 multiply is split over two cycles: one partial product for
  // every two gain bits here, their sum in the next stage.
  // Part order: lo I, lo Q, hi I, hi Q
  logic               valid3_q;
  visit_tag_t         tag3_q;
  logic signed [9:0]  part [4];
  logic [7:0]         gain [4];
  logic signed [11:0] partial_q [4][4];

  always_comb begin
    part[0] = data2_q[39:30];
    part[1] = data2_q[29:20];
    part[2] = data2_q[19:10];
    part[3] = data2_q[9:0];
    gain[0] = gain_lo_q;
    gain[1] = gain_lo_q;
    gain[2] = gain_hi_q;
    gain[3] = gain_hi_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      valid3_q <= 1'b0;
      tag3_q   <= '0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          partial_q[i][j] <= '0;
        end
      end
    end else begin
      valid3_q <= valid2_q;
      tag3_q   <= tag2_q;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          partial_q[i][j] <= 12'(part[i]) * 12'(signed'({1'b0, gain[i][2 * j +: 2]}));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: sum, rounding, saturation and output
  // ---------------------------------------------------------------------------
  logic signed [17:0] product [4];
  logic signed [9:0]  shifted [4];
  logic [7:0]         clamped [4];
  logic [3:0]         clipped;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      product[i] = 18'sd128;
      for (int j = 0; j < 4; j++) begin
        product[i] = product[i] + (18'(partial_q[i][j]) <<< (2 * j));
      end
      shifted[i] = product[i][17:8];
      if (shifted[i] > 10'sd127) begin
        clamped[i] = 8'h7f;
        clipped[i] = 1'b1;
      end else if (shifted[i] < -10'sd127) begin
        clamped[i] = 8'h81;
        clipped[i] = 1'b1;
      end else begin
        clamped[i] = shifted[i][7:0];
        clipped[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      rq_valid  <= 1'b0;
      rq_data   <= '0;
      rq_tag    <= '0;
      saturated <= 1'b0;
    end else begin
      rq_valid  <= valid3_q;
      rq_data   <= {clamped[0], clamped[1], clamped[2], clamped[3]};
      rq_tag    <= tag3_q;
      saturated <= valid3_q && (clipped != 4'd0);
    end
  end

endmodule
