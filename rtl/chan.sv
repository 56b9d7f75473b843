// =============================================================================
// chan.sv          Channelizer slice top level
// =============================================================================

module chan
  import chan_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [19:0] smp_data,
  input  logic [1:0]  smp_tag,
  input  logic        smp_valid,
  output logic [11:0] bin_re,
  output logic [11:0] bin_im,
  output logic [11:0] bin_chan,
  output logic        bin_valid,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset_n;
  logic ring_reset_n;

  chan_reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (core_reset_n)
  );

  chan_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_in_n    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_out_n   (ring_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Control and BIST
  // ---------------------------------------------------------------------------
  bist_bus_t             bist_bus;
  logic [NUM_MACROS-1:0] macro_fail;
  logic                  bist_start;
  logic                  bist_abort;
  logic                  bist_running;
  logic                  bist_done;
  logic                  bist_aborted;
  logic                  restart;
  logic                  clear_active;
  logic [5:0]            clear_addr;
  logic                  accept;
  logic                  core_ready;

  chan_mbist u_mbist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .bist_start   (bist_start),
    .bist_abort   (bist_abort),
    .bist_bus     (bist_bus),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_aborted (bist_aborted),
    .restart      (restart),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .accept       (accept),
    .core_ready   (core_ready)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  logic       ring_req;
  logic       ring_write;
  logic [7:0] ring_addr;
  logic [7:0] ring_wdata;
  logic       core_ack;
  logic [7:0] core_rdata;
  logic       core_error;

  chan_ring_slave u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .req            (ring_req),
    .write          (ring_write),
    .addr           (ring_addr),
    .wdata          (ring_wdata),
    .ack_async      (core_ack),
    .rdata          (core_rdata),
    .error          (core_error),
    .ready_async    (core_ready)
  );

  logic [2:0]   status_set;
  logic [511:0] gains;
  logic [5:0]   fft_shift;
  logic         tag_error;
  logic         split_sat_a;
  logic         split_sat_b;
  logic         requant_sat;
  logic         fft_overflow;

  assign status_set = {fft_overflow, split_sat_a | split_sat_b | requant_sat, tag_error};

  chan_regs u_regs (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .core_ready   (core_ready),
    .req_async    (ring_req),
    .write        (ring_write),
    .addr         (ring_addr),
    .wdata        (ring_wdata),
    .ack          (core_ack),
    .rdata        (core_rdata),
    .error        (core_error),
    .status_set   (status_set),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_aborted (bist_aborted),
    .macro_fail   (macro_fail),
    .bist_start   (bist_start),
    .bist_abort   (bist_abort),
    .gains        (gains),
    .fft_shift    (fft_shift)
  );

  // ---------------------------------------------------------------------------
  // Input and schedule
  // ---------------------------------------------------------------------------
  logic        in_tick;
  logic [19:0] in_sample;

  chan_input u_input (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .restart    (restart),
    .accept     (accept),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .smp_valid  (smp_valid),
    .tick       (in_tick),
    .sample     (in_sample),
    .tag_error  (tag_error)
  );

  logic        a_issue;
  logic [5:0]  a_issue_addr;
  logic [39:0] a_issue_data;
  visit_tag_t  a_issue_tag;
  logic        a_result;
  logic [39:0] a_result_data;
  visit_tag_t  a_result_tag;
  logic        b_issue;
  logic [5:0]  b_issue_addr;
  logic [39:0] b_issue_data;
  visit_tag_t  b_issue_tag;
  logic        b_result;
  logic [39:0] b_result_data;
  visit_tag_t  b_result_tag;
  logic        sub_valid;
  logic [39:0] sub_data;
  visit_tag_t  sub_tag;

  chan_split_sched u_sched (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .restart       (restart),
    .scan_en       (scan_en),
    .tick          (in_tick),
    .sample        (in_sample),
    .a_issue       (a_issue),
    .a_issue_addr  (a_issue_addr),
    .a_issue_data  (a_issue_data),
    .a_issue_tag   (a_issue_tag),
    .a_result      (a_result),
    .a_result_data (a_result_data),
    .a_result_tag  (a_result_tag),
    .b_issue       (b_issue),
    .b_issue_addr  (b_issue_addr),
    .b_issue_data  (b_issue_data),
    .b_issue_tag   (b_issue_tag),
    .b_result      (b_result),
    .b_result_data (b_result_data),
    .b_result_tag  (b_result_tag),
    .sub_valid     (sub_valid),
    .sub_data      (sub_data),
    .sub_tag       (sub_tag)
  );

  // ---------------------------------------------------------------------------
  // Split engines
  // ---------------------------------------------------------------------------
  chan_split_engine #(
    .ENGINE       (0)
  ) u_engine_a (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .issue        (a_issue),
    .issue_addr   (a_issue_addr),
    .issue_data   (a_issue_data),
    .issue_tag    (a_issue_tag),
    .result       (a_result),
    .result_data  (a_result_data),
    .result_tag   (a_result_tag),
    .saturated    (split_sat_a),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .bist_bus     (bist_bus),
    .macro_fail   (macro_fail[FAIL_BASE_A +: A_MACROS])
  );

  chan_split_engine #(
    .ENGINE       (1)
  ) u_engine_b (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .scan_en      (scan_en),
    .issue        (b_issue),
    .issue_addr   (b_issue_addr),
    .issue_data   (b_issue_data),
    .issue_tag    (b_issue_tag),
    .result       (b_result),
    .result_data  (b_result_data),
    .result_tag   (b_result_tag),
    .saturated    (split_sat_b),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .bist_bus     (bist_bus),
    .macro_fail   (macro_fail[FAIL_BASE_B +: B_MACROS])
  );

  // ---------------------------------------------------------------------------
  // Requantizer, corner turn, FFT, output
  // ---------------------------------------------------------------------------
  logic        rq_valid;
  logic [31:0] rq_data;
  visit_tag_t  rq_tag;

  chan_requant u_requant (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .restart    (restart),
    .scan_en    (scan_en),
    .sub_valid  (sub_valid),
    .sub_data   (sub_data),
    .sub_tag    (sub_tag),
    .gains      (gains),
    .rq_valid   (rq_valid),
    .rq_data    (rq_data),
    .rq_tag     (rq_tag),
    .saturated  (requant_sat)
  );

  logic        ct_valid;
  logic        ct_start;
  logic [15:0] ct_sample;
  logic [5:0]  ct_chan;

  chan_corner u_corner (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .restart    (restart),
    .rq_valid   (rq_valid),
    .rq_data    (rq_data),
    .rq_tag     (rq_tag),
    .ct_valid   (ct_valid),
    .ct_start   (ct_start),
    .ct_sample  (ct_sample),
    .ct_chan    (ct_chan),
    .bist_bus   (bist_bus),
    .macro_fail (macro_fail[FAIL_BASE_CORNER +: CORNER_MACROS])
  );

  logic        fft_valid;
  logic [11:0] fft_re;
  logic [11:0] fft_im;
  logic [11:0] fft_chan;

  chan_fft64 u_fft (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .restart      (restart),
    .fft_shift    (fft_shift),
    .in_valid     (ct_valid),
    .in_start     (ct_start),
    .in_sample    (ct_sample),
    .in_chan      (ct_chan),
    .out_valid    (fft_valid),
    .out_re       (fft_re),
    .out_im       (fft_im),
    .out_chan     (fft_chan),
    .overflow     (fft_overflow),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .bist_bus     (bist_bus),
    .macro_fail   (macro_fail[FAIL_FFT])
  );

  chan_output u_output (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .restart    (restart),
    .fft_valid  (fft_valid),
    .fft_re     (fft_re),
    .fft_im     (fft_im),
    .fft_chan   (fft_chan),
    .bin_re     (bin_re),
    .bin_im     (bin_im),
    .bin_chan   (bin_chan),
    .bin_valid  (bin_valid)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched in the layout flow; the ports stay unconnected here.
  assign scan_out = '0;

endmodule
