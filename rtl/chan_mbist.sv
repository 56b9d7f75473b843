// =============================================================================
// chan_mbist.sv          March C- controller and clean-start sequencer
// =============================================================================

module chan_mbist
  import chan_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_start,
  input  logic                  bist_abort,
  output bist_bus_t             bist_bus,
  output logic                  bist_running,
  output logic                  bist_done,
  output logic                  bist_aborted,
  output logic                  restart,
  output logic                  clear_active,
  output logic [5:0]            clear_addr,
  output logic                  accept,
  output logic                  core_ready
);

  localparam int SETTLE_CYCLES = 16;
  localparam int CLEAR_CYCLES  = 64;
  localparam int DRAIN_CYCLES  = 4;

  localparam logic [2:0] SETTLE = 3'd0;
  localparam logic [2:0] CLEAR  = 3'd1;
  localparam logic [2:0] RUN    = 3'd2;
  localparam logic [2:0] MARCH  = 3'd3;
  localparam logic [2:0] DRAIN  = 3'd4;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------------------
  // Elements 0 to 5: w0; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); r0
  logic [2:0] state_q;
  logic [7:0] count_q;
  logic [2:0] element_q;
  logic       second_q;
  logic       solid_q;

  logic pair;
  logic op_write;
  logic op_value;
  logic down;
  logic addr_done;
  logic element_done;

  assign pair         = (element_q != 3'd0) && (element_q != 3'd5);
  assign op_write     = (element_q == 3'd0) || second_q;
  assign op_value     = second_q ? (element_q == 3'd1 || element_q == 3'd3)
                                 : (element_q == 3'd2 || element_q == 3'd4);
  assign down         = (element_q == 3'd3) || (element_q == 3'd4);
  assign addr_done    = ~pair | second_q;
  assign element_done = addr_done && (count_q == 8'hFF);

  // ---------------------------------------------------------------------------
  // Start and abort
  // ---------------------------------------------------------------------------
  logic bist_select_q;
  logic running_q;
  logic launch;
  logic abort_now;

  assign launch    = (state_q == RUN) && bist_start;
  assign abort_now = bist_abort && bist_select_q;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic hold_q;
  logic clear_fail_q;
  logic restart_q;
  logic core_ready_q;
  logic done_q;
  logic aborted_q;
  logic abort_seen_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      state_q       <= SETTLE;
      count_q       <= '0;
      element_q     <= '0;
      second_q      <= 1'b0;
      solid_q       <= 1'b0;
      bist_select_q <= 1'b0;
      hold_q        <= 1'b1;
      clear_fail_q  <= 1'b1;
      restart_q     <= 1'b1;
      core_ready_q  <= 1'b0;
      running_q     <= 1'b0;
      done_q        <= 1'b0;
      aborted_q     <= 1'b0;
      abort_seen_q  <= 1'b0;
    end else if (abort_now) begin
      state_q       <= SETTLE;
      count_q       <= '0;
      bist_select_q <= 1'b0;
      hold_q        <= 1'b1;
      clear_fail_q  <= 1'b0;
      abort_seen_q  <= 1'b1;
    end else begin
      clear_fail_q <= 1'b0;
      case (state_q)

        // Every macro enable held low after a select change
        SETTLE: begin
          if (count_q == 8'(SETTLE_CYCLES - 1)) begin
            count_q <= '0;
            hold_q  <= 1'b0;
            state_q <= bist_select_q ? MARCH : CLEAR;
          end else begin
            count_q <= count_q + 8'd1;
          end
        end

        // Zero every state and delay word
        CLEAR: begin
          if (count_q == 8'(CLEAR_CYCLES - 1)) begin
            count_q      <= '0;
            state_q      <= RUN;
            restart_q    <= 1'b0;
            core_ready_q <= 1'b1;
            running_q    <= 1'b0;
            done_q       <= running_q;
            aborted_q    <= running_q & abort_seen_q;
          end else begin
            count_q <= count_q + 8'd1;
          end
        end

        RUN: begin
          if (launch) begin
            state_q       <= SETTLE;
            count_q       <= '0;
            element_q     <= '0;
            second_q      <= 1'b0;
            solid_q       <= 1'b0;
            bist_select_q <= 1'b1;
            hold_q        <= 1'b1;
            clear_fail_q  <= 1'b1;
            restart_q     <= 1'b1;
            running_q     <= 1'b1;
            done_q        <= 1'b0;
            aborted_q     <= 1'b0;
            abort_seen_q  <= 1'b0;
          end
        end

        // Checkerboard background first, then solid
        MARCH: begin
          second_q <= pair & ~second_q;
          if (addr_done) begin
            count_q <= count_q + 8'd1;
          end
          if (element_done) begin
            if (element_q != 3'd5) begin
              element_q <= element_q + 3'd1;
            end else if (!solid_q) begin
              element_q <= '0;
              solid_q   <= 1'b1;
            end else begin
              state_q <= DRAIN;
            end
          end
        end

        // DRAIN, where the last reads pass the collar pipeline before the
        // select changes. Unused state codes take this arm too.
        default: begin
          if (count_q == 8'(DRAIN_CYCLES - 1)) begin
            count_q       <= '0;
            bist_select_q <= 1'b0;
            hold_q        <= 1'b1;
            state_q       <= SETTLE;
          end else begin
            count_q <= count_q + 8'd1;
          end
        end

      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // March bus
  // ---------------------------------------------------------------------------
  logic       write_q;
  logic       read_q;
  logic       value_q;
  logic       checkerboard_q;
  logic [7:0] addr_q;
  logic       marching;

  assign marching = (state_q == MARCH) && !abort_now;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_q        <= 1'b0;
      read_q         <= 1'b0;
      value_q        <= 1'b0;
      checkerboard_q <= 1'b0;
      addr_q         <= '0;
    end else begin
      write_q        <= marching & op_write;
      read_q         <= marching & ~op_write;
      value_q        <= op_value;
      checkerboard_q <= ~solid_q;
      addr_q         <= down ? ~count_q : count_q;
    end
  end

  assign bist_bus.select       = bist_select_q;
  assign bist_bus.hold         = hold_q;
  assign bist_bus.clear_fail   = clear_fail_q;
  assign bist_bus.write        = write_q;
  assign bist_bus.read         = read_q;
  assign bist_bus.value        = value_q;
  assign bist_bus.checkerboard = checkerboard_q;
  assign bist_bus.addr         = addr_q;

  // ---------------------------------------------------------------------------
  // Status and clean start
  // ---------------------------------------------------------------------------
  assign bist_running = running_q;
  assign bist_done    = done_q;
  assign bist_aborted = aborted_q;
  assign restart      = restart_q;
  assign accept       = ~restart_q;
  assign core_ready   = core_ready_q;
  assign clear_active = (state_q == CLEAR);
  assign clear_addr   = count_q[5:0];

endmodule
