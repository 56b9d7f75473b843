// =============================================================================
// chan_tb_ring_master.sv          Ring master and next-slave monitor
// =============================================================================

module chan_tb_ring_master
  import chan_tb_pkg::*;
(
  input  logic       ring_clk,
  output logic [7:0] ring_in_data,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out_data,
  input  logic       ring_out_valid
);

  localparam logic [7:0] ST_OK       = 8'h01;
  localparam logic [7:0] ST_NOTREADY = 8'h02;

  int errors;
  int cycle;
  bit quiet;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("BENCH FAIL ring @%0t: %s", $realtime, text);
  endfunction

  initial begin
    errors        = 0;
    cycle         = 0;
    quiet         = 1;
    ring_in_data  = 8'h00;
    ring_in_valid = 1'b0;
  end

  always @(posedge ring_clk) cycle <= cycle + 1;

  // ===========================================================================
  // Output runs and the next slave
  // ===========================================================================
  run_t run_queue [$];
  run_t current;
  bit   in_run;

  // The next slave executes a run that reaches byte 3 with hop 0.
  int         next_commands;
  logic [7:0] next_last_cmd;
  logic [7:0] next_last_addr;
  logic [7:0] next_last_data;

  initial begin
    in_run        = 0;
    next_commands = 0;
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1 && !quiet)
      fail("ring_out_valid is unknown");
    if (ring_out_valid === 1'b1) begin
      if (!in_run) begin
        in_run         = 1;
        current.start  = cycle;
        current.length = 0;
      end
      if (current.length < 64) current.data[current.length] = ring_out_data;
      current.length++;
      if (current.length == 4 && current.data[0] == 8'h00) begin
        next_commands++;
        next_last_cmd  = current.data[1];
        next_last_addr = current.data[2];
        next_last_data = current.data[3];
      end
    end else if (in_run) begin
      in_run = 0;
      run_queue.push_back(current);
    end
  end

  // ===========================================================================
  // Sender
  // ===========================================================================
  // Requests are sent in order, one idle cycle apart. Bytes change on the
  // falling edge, so the slave takes byte 0 at the rising edge whose monitor
  // index is the recorded start. A job may carry the answer it expects, which
  // the answer process checks (status FF and mask 00 check nothing).
  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  command;
    logic [7:0]  address;
    logic [7:0]  wdata;
    logic [7:0]  pad_seed;
    logic [7:0]  expect_status;
    logic [7:0]  expect_data;
    logic [7:0]  mask;
    logic [15:0] line;
    logic [7:0]  length;
    logic        check;
    logic        raw;
  } job_t;

  typedef struct {
    job_t    job;
    int      id;
    int      start;
    realtime start_time;
  } flight_t;

  job_t       pending [$];
  logic [7:0] raw_bytes [$];
  flight_t    in_flight [$];
  int         issued;
  int         sent;
  int         completed;

  logic [7:0] result_status [int];
  logic [7:0] result_rdata  [int];
  realtime    result_time   [int];
  int         result_start  [int];

  initial begin
    issued    = 0;
    sent      = 0;
    completed = 0;
  end

  function automatic logic [7:0] packet_byte(input job_t job, input int i);
    case (i)
      0:       return job.hop;
      1:       return job.command;
      2:       return job.address;
      3:       return job.wdata;
      RDATA:   return (job.pad_seed == 0) ? 8'h00 : job.pad_seed ^ 8'h5A;
      STAT:    return 8'h00;
      default: return (job.pad_seed == 0) ? 8'h00 : job.pad_seed + 8'(i * 37);
    endcase
  endfunction

  initial begin : sender
    job_t    job;
    flight_t flight;
    forever begin
      wait (pending.size() > 0);
      job = pending.pop_front();
      @(negedge ring_clk);
      flight.job        = job;
      flight.id         = sent;
      flight.start      = cycle;
      flight.start_time = $realtime + RING_PERIOD / 2.0;
      for (int i = 0; i < job.length; i++) begin
        ring_in_data  = job.raw ? raw_bytes.pop_front() : packet_byte(job, i);
        ring_in_valid = 1'b1;
        @(negedge ring_clk);
      end
      ring_in_data  = 8'h00;
      ring_in_valid = 1'b0;
      sent++;
      in_flight.push_back(flight);
    end
  end

  // ===========================================================================
  // Answers
  // ===========================================================================
  function automatic logic [7:0] forwarded_hop(input logic [7:0] hop);
    if (hop == 8'h00) return 8'h80;
    if (hop <= 8'h7F) return hop - 8'd1;
    return hop;
  endfunction

  // A packet must come back two edges after it went in, with the same length,
  // the hop rewritten and the pad bytes unchanged. A packet that the slave
  // does not execute also keeps its read-data and status bytes.
  function automatic void check_run(input job_t job, input run_t run);
    string what;
    what = $sformatf("line %0d: hop %02h cmd %02h addr %02h", job.line, job.hop, job.command, job.address);
    if (run.length != LENGTH)
      fail($sformatf("%s forwarded with %0d bytes", what, run.length));
    if (run.data[0] !== forwarded_hop(job.hop))
      fail($sformatf("%s: hop forwarded as %02h, expected %02h", what, run.data[0], forwarded_hop(job.hop)));
    for (int i = 1; i < RDATA; i++)
      if (run.data[i] !== packet_byte(job, i))
        fail($sformatf("%s: byte %0d forwarded as %02h, expected %02h", what, i, run.data[i], packet_byte(job, i)));
    if (job.hop != 8'h00) begin
      if (run.data[RDATA] !== packet_byte(job, RDATA) || run.data[STAT] !== 8'h00)
        fail($sformatf("%s: packet not for this slave changed its answer bytes to %02h %02h",
                       what, run.data[RDATA], run.data[STAT]));
    end else if (job.command == 8'h02 && run.data[RDATA] !== packet_byte(job, RDATA)) begin
      fail($sformatf("%s: write changed the read-data byte to %02h", what, run.data[RDATA]));
    end
    if (job.expect_status != 8'hFF && run.data[STAT] !== job.expect_status)
      fail($sformatf("%s: status %02h, expected %02h", what, run.data[STAT], job.expect_status));
    else if (job.mask != 8'h00 && (run.data[RDATA] & job.mask) !== (job.expect_data & job.mask))
      fail($sformatf("%s: read %02h, expected %02h (mask %02h)", what, run.data[RDATA], job.expect_data, job.mask));
  endfunction

  initial begin : answers
    flight_t flight;
    run_t    run;
    bit      found;
    int      limit;
    forever begin
      wait (in_flight.size() > 0);
      flight = in_flight.pop_front();
      result_status[flight.id] = 8'hEE;
      result_rdata[flight.id]  = 8'hEE;
      result_time[flight.id]   = flight.start_time;
      result_start[flight.id]  = flight.start;
      if (flight.job.check) begin
        found = 0;
        limit = flight.start + LENGTH + 8;
        while (!found && cycle <= limit) begin
          @(negedge ring_clk);
          while (run_queue.size() > 0 && !found) begin
            run = run_queue.pop_front();
            if (run.start == flight.start + 2) found = 1;
            else if (!quiet)
              fail($sformatf("unexpected output run of %0d bytes at cycle %0d (hop %02h), expected one at %0d",
                             run.length, run.start, run.data[0], flight.start + 2));
          end
        end
        if (found) begin
          check_run(flight.job, run);
          result_status[flight.id] = run.data[STAT];
          result_rdata[flight.id]  = run.data[RDATA];
        end else begin
          fail($sformatf("line %0d: packet (hop %02h cmd %02h addr %02h) taken at cycle %0d not forwarded two cycles later",
                         flight.job.line, flight.job.hop, flight.job.command, flight.job.address, flight.start));
        end
      end
      completed++;
    end
  end

  // ===========================================================================
  // Calls
  // ===========================================================================
  function automatic int post(input logic [7:0] hop, input logic [7:0] command,
                              input logic [7:0] address, input logic [7:0] wdata,
                              input logic [7:0] expect_status, input logic [7:0] expect_data,
                              input logic [7:0] mask, input int line);
    job_t job;
    job               = '0;
    job.hop           = hop;
    job.command       = command;
    job.address       = address;
    job.wdata         = wdata;
    job.expect_status = expect_status;
    job.expect_data   = expect_data;
    job.mask          = mask;
    job.line          = 16'(line);
    job.length        = 8'(LENGTH);
    job.check         = 1'b1;
    pending.push_back(job);
    issued++;
    return issued - 1;
  endfunction

  // Same, with a pad pattern in place of the zero pad bytes
  function automatic int post_padded(input logic [7:0] hop, input logic [7:0] command,
                                     input logic [7:0] address, input logic [7:0] wdata,
                                     input logic [7:0] pad_seed, input int line);
    job_t job;
    job          = '0;
    job.hop      = hop;
    job.command  = command;
    job.address  = address;
    job.wdata    = wdata;
    job.pad_seed = pad_seed;
    job.expect_status = 8'hFF;
    job.line     = 16'(line);
    job.length   = 8'(LENGTH);
    job.check    = 1'b1;
    pending.push_back(job);
    issued++;
    return issued - 1;
  endfunction

  // A run of raw bytes, not checked; the caller reads run_queue itself.
  function automatic int post_raw(input logic [7:0] bytes [LENGTH], input int length, input int line);
    job_t job;
    job        = '0;
    job.line   = 16'(line);
    job.length = 8'(length);
    job.raw    = 1'b1;
    for (int i = 0; i < length; i++) raw_bytes.push_back(bytes[i]);
    pending.push_back(job);
    issued++;
    return issued - 1;
  endfunction

  // Edge and time at which the slave took byte 0 of the last finished request
  realtime last_start_time;
  int      last_start;

  task automatic result(input int id, output logic [7:0] status, output logic [7:0] rdata);
    wait (completed > id);
    status          = result_status[id];
    rdata           = result_rdata[id];
    last_start_time = result_time[id];
    last_start      = result_start[id];
  endtask

  task automatic sync();
    wait (completed == issued);
  endtask

  task automatic access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                        input logic [7:0] wdata, output logic [7:0] status, output logic [7:0] rdata);
    result(post(hop, command, address, wdata, 8'hFF, 8'h00, 8'h00, 0), status, rdata);
  endtask

  // Reads ID until the core answers OK: not ready before, never busy.
  task automatic wait_ready(input int max_packets, output int packets, output bit ready);
    logic [7:0] status;
    logic [7:0] rdata;
    packets = 0;
    ready   = 0;
    while (!ready && packets < max_packets) begin
      access(8'h00, 8'h01, 8'h00, 8'h00, status, rdata);
      packets++;
      if (status === ST_OK) begin
        ready = 1;
        if (rdata !== 8'hC4) fail($sformatf("ID read %02h after ready", rdata));
      end else if (status !== ST_NOTREADY) begin
        fail($sformatf("access %0d while waiting for ready answered %02h", packets, status));
      end
    end
    if (!ready) fail($sformatf("core not ready after %0d packets", packets));
  endtask

endmodule
