// =============================================================================
// chan_ring_slave.sv          Register ring slave and request side
// =============================================================================

module chan_ring_slave (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic       req,
  output logic       write,
  output logic [7:0] addr,
  output logic [7:0] wdata,
  input  logic       ack_async,
  input  logic [7:0] rdata,
  input  logic       error,
  input  logic       ready_async
);

  // Packet layout. The pad bytes cover a whole handshake queued behind one
  // still returning to zero: its answer arrives by byte 11 at the latest.
  localparam int PAD_BYTES     = 12;
  localparam int DATA_BYTE     = 4 + PAD_BYTES;
  localparam int STATUS_BYTE   = 5 + PAD_BYTES;
  localparam int LAST_POSITION = STATUS_BYTE + 1;
  localparam int POSITION_BITS = $clog2(LAST_POSITION + 1);

  localparam logic [7:0] HOP_SELF      = 8'h00;
  localparam logic [7:0] HOP_SERVED    = 8'h80;
  localparam logic [7:0] HOP_BROADCAST = 8'hFF;
  localparam logic [7:0] CMD_READ      = 8'h01;
  localparam logic [7:0] CMD_WRITE     = 8'h02;
  localparam logic [7:0] ADDR_BIST     = 8'h04;
  localparam logic [7:0] BIST_START    = 8'h01;

  localparam logic [7:0] STATUS_OK        = 8'h01;
  localparam logic [7:0] STATUS_NOT_READY = 8'h02;
  localparam logic [7:0] STATUS_BUSY      = 8'h03;
  localparam logic [7:0] STATUS_ERROR     = 8'h04;

  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // ---------------------------------------------------------------------------
  // Input register and packet position
  // ---------------------------------------------------------------------------
  logic                     in_valid_q;
  logic [7:0]               in_data_q;
  logic                     enabled_q;
  logic [POSITION_BITS-1:0] position_q;
  logic                     byte_valid;

  // in_valid_q resets high, so that only an idle cycle seen after the reset
  // enables the slave and the tail of a packet cut by the reset is dropped.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid_q <= 1'b1;
      in_data_q  <= '0;
      enabled_q  <= 1'b0;
      position_q <= '0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_data_q  <= ring_in_data;
      enabled_q  <= enabled_q | ~in_valid_q;
      if (!in_valid_q) begin
        position_q <= '0;
      end else if (position_q != POSITION_BITS'(LAST_POSITION)) begin
        position_q <= position_q + 1'b1;
      end
    end
  end

  assign byte_valid = in_valid_q & enabled_q;

  // ---------------------------------------------------------------------------
  // Packet header
  // ---------------------------------------------------------------------------
  logic       target_q;
  logic       broadcast_q;
  logic [7:0] command_q;
  logic [7:0] address_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      target_q    <= 1'b0;
      broadcast_q <= 1'b0;
      command_q   <= '0;
      address_q   <= '0;
    end else if (byte_valid) begin
      if (position_q == POSITION_BITS'(0)) begin
        target_q    <= in_data_q == HOP_SELF;
        broadcast_q <= in_data_q == HOP_BROADCAST;
      end
      if (position_q == POSITION_BITS'(1)) begin
        command_q <= in_data_q;
      end
      if (position_q == POSITION_BITS'(2)) begin
        address_q <= in_data_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  logic ack_sync;
  logic ready_sync;

  chan_sync u_ack_sync (
    .clk   (clk),
    .rst_n (~reset_q),
    .d     (ack_async),
    .q     (ack_sync)
  );

  chan_sync u_ready_sync (
    .clk   (clk),
    .rst_n (~reset_q),
    .d     (ready_async),
    .q     (ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Command decode at byte 3
  // ---------------------------------------------------------------------------
  logic       job_pending_q;
  logic       job_write_q;
  logic [7:0] job_addr_q;
  logic [7:0] job_data_q;
  logic       watch_q;
  logic       broadcast_pending_q;
  logic       req_q;
  logic       serving_job_q;
  logic       reply_q;
  logic       raise;
  logic       raise_job;
  logic       ack_seen;

  logic decode;
  logic command_ok;
  logic take;
  logic start_broadcast;
  logic deadline;

  assign decode          = byte_valid && position_q == POSITION_BITS'(3);
  assign command_ok      = command_q == CMD_READ || command_q == CMD_WRITE;
  assign take            = decode && target_q && command_ok && ready_sync && !job_pending_q;
  assign start_broadcast = decode && broadcast_q && command_q == CMD_WRITE
                           && address_q == ADDR_BIST && in_data_q[0];

  // The answer is fixed after the last pad byte
  assign deadline = byte_valid && target_q && position_q == POSITION_BITS'(DATA_BYTE - 1);

  // ---------------------------------------------------------------------------
  // Pending work
  // ---------------------------------------------------------------------------
  // A broadcast start is raised only between packets, so that it never
  // delays the access of a packet that has already arrived. After a ring
  // reset the acknowledge synchronizer reads low for two cycles, which is
  // safe because no request can rise before an idle cycle and four bytes.
  assign raise     = !req_q && !ack_sync && ready_sync
                     && (job_pending_q || (broadcast_pending_q && !in_valid_q));
  assign raise_job = raise && job_pending_q;
  assign ack_seen  = req_q && ack_sync;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      job_pending_q <= 1'b0;
      job_write_q   <= 1'b0;
      job_addr_q    <= '0;
      job_data_q    <= '0;
    end else if (take) begin
      job_pending_q <= 1'b1;
      job_write_q   <= command_q == CMD_WRITE;
      job_addr_q    <= address_q;
      job_data_q    <= in_data_q;
    end else if (raise_job || !ready_sync || (deadline && watch_q)) begin
      job_pending_q <= 1'b0;
    end
  end

  // A held broadcast start is retried after a core reset until acknowledged
  always_ff @(posedge clk) begin
    if (reset_q) begin
      broadcast_pending_q <= 1'b0;
    end else if (start_broadcast) begin
      broadcast_pending_q <= 1'b1;
    end else if (ack_seen && !serving_job_q) begin
      broadcast_pending_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------
  logic       write_q;
  logic [7:0] addr_q;
  logic [7:0] wdata_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_q         <= 1'b0;
      serving_job_q <= 1'b0;
      reply_q       <= 1'b0;
    end else if (raise) begin
      req_q         <= 1'b1;
      serving_job_q <= job_pending_q;
      reply_q       <= job_pending_q && watch_q;
    end else if (ack_seen || !ready_sync) begin
      req_q <= 1'b0;
    end
  end

  // The request's address and data have no reset. A ring reset drops the
  // request, but the core can still see it high through its synchronizer and
  // takes them then, so they must hold the request's values.
  always_ff @(posedge clk) begin
    if (raise) begin
      write_q <= job_pending_q ? job_write_q : 1'b1;
      addr_q  <= job_pending_q ? job_addr_q : ADDR_BIST;
      wdata_q <= job_pending_q ? job_data_q : BIST_START;
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------
  logic [7:0] status_q;
  logic [7:0] read_data_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      watch_q <= 1'b0;
    end else if (take) begin
      watch_q <= 1'b1;
    end else if (deadline || !in_valid_q) begin
      watch_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      status_q    <= '0;
      read_data_q <= '0;
    end else if (decode && target_q) begin
      if (!command_ok) begin
        status_q <= STATUS_ERROR;
      end else if (!ready_sync) begin
        status_q <= STATUS_NOT_READY;
      end else begin
        status_q <= STATUS_BUSY;
      end
    end else if (watch_q) begin
      if (ack_seen && reply_q) begin
        status_q    <= error ? STATUS_ERROR : STATUS_OK;
        read_data_q <= rdata;
      end else if (!ready_sync && (job_pending_q || (req_q && reply_q))) begin
        status_q <= STATUS_NOT_READY;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  logic [7:0] out_data;
  logic       fill_read;
  logic       out_valid_q;
  logic [7:0] out_data_q;

  assign fill_read = status_q == STATUS_OK && command_q == CMD_READ;

  always_comb begin
    out_data = in_data_q;
    if (position_q == POSITION_BITS'(0)) begin
      if (in_data_q == HOP_SELF) begin
        out_data = HOP_SERVED;
      end else if (!in_data_q[7]) begin
        out_data = in_data_q - 8'd1;
      end
    end else if (target_q && fill_read && position_q == POSITION_BITS'(DATA_BYTE)) begin
      out_data = read_data_q;
    end else if (target_q && position_q == POSITION_BITS'(STATUS_BYTE)) begin
      out_data = status_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= byte_valid;
      out_data_q  <= out_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;
  assign req            = req_q;
  assign write          = write_q;
  assign addr           = addr_q;
  assign wdata          = wdata_q;

endmodule
