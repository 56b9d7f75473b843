// =============================================================================
// chan_regs.sv          Register map and core side of the handshake
// =============================================================================

module chan_regs
  import chan_pkg::*;
  import chan_sched_pkg::TAPS;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  core_ready,
  input  logic                  req_async,
  input  logic                  write,
  input  logic [7:0]            addr,
  input  logic [7:0]            wdata,
  output logic                  ack,
  output logic [7:0]            rdata,
  output logic                  error,
  input  logic [2:0]            status_set,
  input  logic                  bist_running,
  input  logic                  bist_done,
  input  logic                  bist_aborted,
  input  logic [NUM_MACROS-1:0] macro_fail,
  output logic                  bist_start,
  output logic                  bist_abort,
  output logic [511:0]          gains,
  output logic [5:0]            fft_shift
);

  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_TAPS        = 8'h01;
  localparam logic [7:0] ADDR_FFT_SHIFT   = 8'h02;
  localparam logic [7:0] ADDR_STATUS      = 8'h03;
  localparam logic [7:0] ADDR_BIST_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_BIST_STATUS = 8'h05;
  localparam logic [7:0] ADDR_BIST_FAIL0  = 8'h08;
  localparam logic [7:0] ADDR_BIST_FAIL1  = 8'h09;
  localparam logic [7:0] ADDR_BIST_FAIL2  = 8'h0A;

  localparam logic [7:0] ID_VALUE   = 8'hC4;
  localparam logic [7:0] GAIN_RESET = 8'h40;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  logic       req_sync;
  logic [1:0] settle_q;
  logic       armed_q;
  logic       ack_q;
  logic       access;

  chan_sync u_req_sync (
    .clk   (clk),
    .rst_n (~reset_q),
    .d     (req_async),
    .q     (req_sync)
  );

  // The synchronizer shows its reset value for two cycles, which must not
  // count as the request seen low: a request still high from before the
  // reset would otherwise run a second time.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      settle_q <= '0;
      armed_q  <= 1'b0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
      armed_q  <= armed_q | (settle_q[1] & ~req_sync);
    end
  end

  // No access runs while the core is not ready, so that an access the ring
  // side answers with not ready has never been executed.
  assign access = armed_q & core_ready & req_sync & ~ack_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [5:0]  fft_shift_q;
  logic [2:0]  status_q;
  logic [23:0] fail_bits;
  logic        is_gain;
  logic [7:0]  read_value;
  logic        mapped;
  logic        writable;
  logic        bad;
  logic        store;

  assign fail_bits = 24'(macro_fail);
  assign is_gain   = addr[7:6] == 2'b01;

  always_comb begin
    read_value = 8'h00;
    mapped     = 1'b1;
    writable   = 1'b0;
    unique case (addr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_TAPS:        read_value = 8'(TAPS);
      ADDR_FFT_SHIFT: begin
        read_value = {2'b00, fft_shift_q};
        writable   = 1'b1;
      end
      ADDR_STATUS: begin
        read_value = {5'b00000, status_q};
        writable   = 1'b1;
      end
      ADDR_BIST_CTRL:   writable   = 1'b1;
      ADDR_BIST_STATUS: read_value = {4'b0000, bist_aborted, |macro_fail, bist_running, bist_done};
      ADDR_BIST_FAIL0:  read_value = fail_bits[7:0];
      ADDR_BIST_FAIL1:  read_value = fail_bits[15:8];
      ADDR_BIST_FAIL2:  read_value = fail_bits[23:16];
      default: begin
        read_value = gains[8*addr[5:0] +: 8];
        mapped     = is_gain;
        writable   = is_gain;
      end
    endcase
  end

  assign bad   = ~mapped | (write & ~writable);
  assign store = access & write & ~bad;

  // Read data and error have no reset. A core reset drops the acknowledge,
  // but the ring side can still see it high through its synchronizer and
  // takes the data then, so the data must hold the access's result.
  logic [7:0] rdata_q;
  logic       error_q;

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_value;
      error_q <= bad;
    end
  end

  // ---------------------------------------------------------------------------
  // Control and status registers
  // ---------------------------------------------------------------------------
  logic [2:0] status_clear;
  logic       bist_start_q;
  logic       bist_abort_q;

  // A status event in the cycle of its clear wins
  assign status_clear = (store && addr == ADDR_STATUS) ? wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fft_shift_q  <= '0;
      status_q     <= '0;
      bist_start_q <= 1'b0;
      bist_abort_q <= 1'b0;
    end else begin
      if (store && addr == ADDR_FFT_SHIFT) begin
        fft_shift_q <= wdata[5:0];
      end
      status_q     <= (status_q & ~status_clear) | status_set;
      bist_start_q <= store && addr == ADDR_BIST_CTRL && wdata[0];
      bist_abort_q <= store && addr == ADDR_BIST_CTRL && wdata[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Gains
  // ---------------------------------------------------------------------------
  // Each gain has its own clock gate, open during reset and on its write
  for (genvar g = 0; g < 64; g++) begin : g_gain
    logic       load;
    logic       gain_clk;
    logic [7:0] gain_q;

    assign load = reset_q | (store & is_gain & (addr[5:0] == 6'(g)));

    chan_clock_gate u_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (reset_q) begin
        gain_q <= GAIN_RESET;
      end else begin
        gain_q <= wdata;
      end
    end

    assign gains[8*g +: 8] = gain_q;
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign ack        = ack_q;
  assign rdata      = rdata_q;
  assign error      = error_q;
  assign bist_start = bist_start_q;
  assign bist_abort = bist_abort_q;
  assign fft_shift  = fft_shift_q;

endmodule
