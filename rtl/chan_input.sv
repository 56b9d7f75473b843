// =============================================================================
// chan_input.sv          Input register and stream rotation
// =============================================================================

module chan_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        accept,
  input  logic [19:0] smp_data,
  input  logic [1:0]  smp_tag,
  input  logic        smp_valid,
  output logic        tick,
  output logic [19:0] sample,
  output logic        tag_error
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  // These take the pins with no reset gate in front, to keep the input budget.
  // Nothing reads them unless accept is high, which is never the case in reset.
  logic [19:0] smp_data_q;
  logic [1:0]  smp_tag_q;
  logic        smp_valid_q;

  always_ff @(posedge clk) begin
    smp_data_q  <= smp_data;
    smp_tag_q   <= smp_tag;
    smp_valid_q <= smp_valid;
  end

  // ---------------------------------------------------------------------------
  // Rotation
  // ---------------------------------------------------------------------------
  logic       reset_q;
  logic       running_q;
  logic [1:0] expected_q;
  logic       offered;
  logic       match;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n || restart;
  end

  assign offered = smp_valid_q && accept;
  assign match   = offered && (smp_tag_q == expected_q);

  // Before the first tag 0 the expected stream stays 0 and other tags are
  // dropped without an error.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      running_q  <= 1'b0;
      expected_q <= 2'd0;
    end else if (match) begin
      running_q  <= 1'b1;
      expected_q <= expected_q + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tick and status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset_q) begin
      tick      <= 1'b0;
      tag_error <= 1'b0;
    end else begin
      tick      <= match;
      tag_error <= offered && running_q && !match;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      sample <= '0;
    end else if (match) begin
      sample <= smp_data_q;
    end
  end

endmodule
