// =============================================================================
// chan_fft64.sv          Streaming 64-point FFT, radix-2^2 feedback
// =============================================================================

module chan_fft64
  import chan_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [5:0]  fft_shift,
  input  logic        in_valid,
  input  logic        in_start,
  input  logic [15:0] in_sample,
  input  logic [5:0]  in_chan,
  output logic        out_valid,
  output logic [11:0] out_re,
  output logic [11:0] out_im,
  output logic [11:0] out_chan,
  output logic        overflow,
  input  logic        clear_active,
  // The clear pass runs over 64 addresses and the delay has 32 words
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  clear_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  bist_bus_t   bist_bus,
  output logic        macro_fail
);

  logic        reset_q;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n || restart;
  end

  // ---------------------------------------------------------------------------
  // Stage chain
  // ---------------------------------------------------------------------------
  // Every stage takes the scaling word and channel of a frame with its start
  // marker, so a scaling write never splits a frame. The word widths follow
  // the largest value a frame of 8-bit samples can reach at each point
  // (stage 1 at most 256, stage 2 at most 512 and so on), so the 14-bit
  // saturation of the arithmetic can only act at the output.
  logic [7:0]  in_re;
  logic [7:0]  in_im;
  logic [11:0] in_meta;

  assign {in_re, in_im} = in_sample;
  assign in_meta = {fft_shift, in_chan};

  logic        stage1_valid;
  logic        stage1_start;
  logic [8:0]  stage1_re;
  logic [8:0]  stage1_im;
  logic [11:0] stage1_meta;
  logic [19:0] stage1_delay_in;
  logic [19:0] stage1_delay_out;

  logic        stage2_valid;
  logic        stage2_start;
  logic [9:0]  stage2_re;
  logic [9:0]  stage2_im;
  logic [11:0] stage2_meta;
  logic [21:0] stage2_delay_in;
  logic [21:0] stage2_delay_out;

  logic        twiddle2_valid;
  logic        twiddle2_start;
  logic [10:0] twiddle2_re;
  logic [10:0] twiddle2_im;

  logic        stage3_valid;
  logic        stage3_start;
  logic [11:0] stage3_re;
  logic [11:0] stage3_im;
  logic [11:0] stage3_meta;
  logic [25:0] stage3_delay_in;
  logic [25:0] stage3_delay_out;

  logic        stage4_valid;
  logic        stage4_start;
  logic [12:0] stage4_re;
  logic [12:0] stage4_im;
  logic [11:0] stage4_meta;
  logic [27:0] stage4_delay_in;
  logic [27:0] stage4_delay_out;

  logic        twiddle4_valid;
  logic        twiddle4_start;
  logic [12:0] twiddle4_re;
  logic [12:0] twiddle4_im;

  logic        stage5_valid;
  logic        stage5_start;
  logic [13:0] stage5_re;
  logic [13:0] stage5_im;
  logic [11:0] stage5_meta;
  logic [29:0] stage5_delay_in;
  logic [29:0] stage5_delay_out;

  logic        stage6_valid;
  logic        stage6_start;
  logic [14:0] stage6_re;
  logic [14:0] stage6_im;
  // Stage 6 uses the last bit of the scaling word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] stage6_meta;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] stage6_delay_in;
  logic [31:0] stage6_delay_out;

  chan_fft_butterfly #(
    .SPAN      (32),
    .STAGE     (1),
    .ROTATE    (1'b0),
    .IN_WIDTH  (8)
  ) u_stage1 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .in_meta   (in_meta),
    .delay_in  (stage1_delay_in),
    .delay_out (stage1_delay_out),
    .out_valid (stage1_valid),
    .out_start (stage1_start),
    .out_re    (stage1_re),
    .out_im    (stage1_im),
    .out_meta  (stage1_meta)
  );

  chan_fft_butterfly #(
    .SPAN      (16),
    .STAGE     (2),
    .ROTATE    (1'b1),
    .IN_WIDTH  (9)
  ) u_stage2 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (stage1_valid),
    .in_start  (stage1_start),
    .in_re     (stage1_re),
    .in_im     (stage1_im),
    .in_meta   (stage1_meta),
    .delay_in  (stage2_delay_in),
    .delay_out (stage2_delay_out),
    .out_valid (stage2_valid),
    .out_start (stage2_start),
    .out_re    (stage2_re),
    .out_im    (stage2_im),
    .out_meta  (stage2_meta)
  );

  chan_fft_delay #(
    .DEPTH    (16),
    .WIDTH    (22)
  ) u_delay2 (
    .clk      (clk),
    .reset    (reset_q),
    .data_in  (stage2_delay_in),
    .data_out (stage2_delay_out)
  );

  chan_fft_twiddle #(
    .STAGE     (2),
    .IN_WIDTH  (10),
    .OUT_WIDTH (11)
  ) u_twiddle2 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (stage2_valid),
    .in_start  (stage2_start),
    .in_re     (stage2_re),
    .in_im     (stage2_im),
    .out_valid (twiddle2_valid),
    .out_start (twiddle2_start),
    .out_re    (twiddle2_re),
    .out_im    (twiddle2_im)
  );

  chan_fft_butterfly #(
    .SPAN      (8),
    .STAGE     (3),
    .ROTATE    (1'b0),
    .IN_WIDTH  (11)
  ) u_stage3 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (twiddle2_valid),
    .in_start  (twiddle2_start),
    .in_re     (twiddle2_re),
    .in_im     (twiddle2_im),
    .in_meta   (stage2_meta),
    .delay_in  (stage3_delay_in),
    .delay_out (stage3_delay_out),
    .out_valid (stage3_valid),
    .out_start (stage3_start),
    .out_re    (stage3_re),
    .out_im    (stage3_im),
    .out_meta  (stage3_meta)
  );

  chan_fft_delay #(
    .DEPTH    (8),
    .WIDTH    (26)
  ) u_delay3 (
    .clk      (clk),
    .reset    (reset_q),
    .data_in  (stage3_delay_in),
    .data_out (stage3_delay_out)
  );

  chan_fft_butterfly #(
    .SPAN      (4),
    .STAGE     (4),
    .ROTATE    (1'b1),
    .IN_WIDTH  (12)
  ) u_stage4 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (stage3_valid),
    .in_start  (stage3_start),
    .in_re     (stage3_re),
    .in_im     (stage3_im),
    .in_meta   (stage3_meta),
    .delay_in  (stage4_delay_in),
    .delay_out (stage4_delay_out),
    .out_valid (stage4_valid),
    .out_start (stage4_start),
    .out_re    (stage4_re),
    .out_im    (stage4_im),
    .out_meta  (stage4_meta)
  );

  chan_fft_delay #(
    .DEPTH    (4),
    .WIDTH    (28)
  ) u_delay4 (
    .clk      (clk),
    .reset    (reset_q),
    .data_in  (stage4_delay_in),
    .data_out (stage4_delay_out)
  );

  chan_fft_twiddle #(
    .STAGE     (4),
    .IN_WIDTH  (13),
    .OUT_WIDTH (13)
  ) u_twiddle4 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (stage4_valid),
    .in_start  (stage4_start),
    .in_re     (stage4_re),
    .in_im     (stage4_im),
    .out_valid (twiddle4_valid),
    .out_start (twiddle4_start),
    .out_re    (twiddle4_re),
    .out_im    (twiddle4_im)
  );

  chan_fft_butterfly #(
    .SPAN      (2),
    .STAGE     (5),
    .ROTATE    (1'b0),
    .IN_WIDTH  (13)
  ) u_stage5 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (twiddle4_valid),
    .in_start  (twiddle4_start),
    .in_re     (twiddle4_re),
    .in_im     (twiddle4_im),
    .in_meta   (stage4_meta),
    .delay_in  (stage5_delay_in),
    .delay_out (stage5_delay_out),
    .out_valid (stage5_valid),
    .out_start (stage5_start),
    .out_re    (stage5_re),
    .out_im    (stage5_im),
    .out_meta  (stage5_meta)
  );

  chan_fft_delay #(
    .DEPTH    (2),
    .WIDTH    (30)
  ) u_delay5 (
    .clk      (clk),
    .reset    (reset_q),
    .data_in  (stage5_delay_in),
    .data_out (stage5_delay_out)
  );

  chan_fft_butterfly #(
    .SPAN      (1),
    .STAGE     (6),
    .ROTATE    (1'b1),
    .IN_WIDTH  (14)
  ) u_stage6 (
    .clk       (clk),
    .reset     (reset_q),
    .in_valid  (stage5_valid),
    .in_start  (stage5_start),
    .in_re     (stage5_re),
    .in_im     (stage5_im),
    .in_meta   (stage5_meta),
    .delay_in  (stage6_delay_in),
    .delay_out (stage6_delay_out),
    .out_valid (stage6_valid),
    .out_start (stage6_start),
    .out_re    (stage6_re),
    .out_im    (stage6_im),
    .out_meta  (stage6_meta)
  );

  chan_fft_delay #(
    .DEPTH    (1),
    .WIDTH    (32)
  ) u_delay6 (
    .clk      (clk),
    .reset    (reset_q),
    .data_in  (stage6_delay_in),
    .data_out (stage6_delay_out)
  );

  // ---------------------------------------------------------------------------
  // Stage 1 delay in the register file
  // ---------------------------------------------------------------------------
  // The macro pins are driven from flops and its read data is registered as
  // it arrives, so a word written for cycle t is read three addresses ahead
  // and reaches the butterfly 32 cycles after t.
  logic [4:0]  pointer_q;
  logic        write_enable_q;
  logic [4:0]  write_addr_q;
  logic [45:0] write_data_q;
  logic        read_enable_q;
  logic [4:0]  read_addr_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [19:0] read_data_q;
  logic [2:0]  primed_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      pointer_q     <= '0;
      read_enable_q <= 1'b0;
      read_addr_q   <= '0;
      primed_q      <= '0;
    end else begin
      pointer_q     <= pointer_q + 1'b1;
      read_enable_q <= 1'b1;
      read_addr_q   <= pointer_q + 5'd3;
      primed_q      <= {primed_q[1:0], 1'b1};
    end
  end

  // Clear pass: zeros into every word
  always_ff @(posedge clk) begin
    if (clear_active) begin
      write_enable_q <= 1'b1;
      write_addr_q   <= clear_addr[4:0];
      write_data_q   <= '0;
    end else if (reset_q) begin
      write_enable_q <= 1'b0;
      write_addr_q   <= '0;
      write_data_q   <= '0;
    end else begin
      write_enable_q <= 1'b1;
      write_addr_q   <= pointer_q;
      write_data_q   <= {26'd0, stage1_delay_in};
    end
  end

  chan_ram_1r1w_32x46 u_delay_ram (
    .clk      (clk),
    .ren      (read_enable_q),
    .raddr    (read_addr_q),
    .rdata    (read_data),
    .wen      (write_enable_q),
    .waddr    (write_addr_q),
    .wdata    (write_data_q),
    .bist_bus (bist_bus),
    .fail     (macro_fail)
  );

  // Read data register, without reset: nothing may sit between it and the macro
  always_ff @(posedge clk) begin
    read_data_q <= read_data[19:0];
  end

  // The first three reads after a restart return no stored word
  assign stage1_delay_out = {read_data_q[19:18] & {2{primed_q[2]}}, read_data_q[17:0]};

  // ---------------------------------------------------------------------------
  // Output in bit-reversed bin order
  // ---------------------------------------------------------------------------
  logic [5:0]  position_q;
  logic [5:0]  position;
  logic [5:0]  channel_q;
  logic [5:0]  channel;
  logic [5:0]  bin;
  logic [1:0]  output_clamp;
  logic [11:0] limited_re;
  logic [11:0] limited_im;

  assign position = stage6_start ? '0 : position_q;
  assign channel  = stage6_start ? stage6_meta[5:0] : channel_q;

  always_comb begin
    for (int b = 0; b < 6; b++) begin
      bin[b] = position[5-b];
    end
  end

  always_comb begin
    {output_clamp[0], limited_re} = saturate_bin(stage6_re);
    {output_clamp[1], limited_im} = saturate_bin(stage6_im);
  end

  function automatic logic [12:0] saturate_bin(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return {1'b1, 12'sd2047};
    end
    if (value < -15'sd2048) begin
      return {1'b1, -12'sd2048};
    end
    return {1'b0, value[11:0]};
  endfunction

  always_ff @(posedge clk) begin
    if (reset_q) begin
      position_q <= '0;
      channel_q  <= '0;
      out_valid  <= 1'b0;
      out_re     <= '0;
      out_im     <= '0;
      out_chan   <= '0;
      overflow   <= 1'b0;
    end else begin
      position_q <= position + 1'b1;
      channel_q  <= channel;
      out_valid  <= stage6_valid;
      out_re     <= limited_re;
      out_im     <= limited_im;
      out_chan   <= {channel, bin};
      overflow   <= stage6_valid && |output_clamp;
    end
  end

endmodule
