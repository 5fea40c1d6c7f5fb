// Self-checking top-level testbench of the scrub engine
`timescale 1ns / 1ps

module scrub_engine_tb;
  import scrub_model::*;
  import scrub_stimulus::*;

  localparam longint WATCHDOG_CYCLES = 600000;

  // ports
  logic clk_core;
  logic clk_csr;
  logic rst_core_n;
  logic rst_csr_n;
  logic [LANE_LIMIT-1:0] lane_valid;
  logic [LANE_LIMIT*512-1:0] lane_data;
  logic [LANE_LIMIT*40-1:0] lane_tag;
  wire [LANE_LIMIT-1:0] lane_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  logic rpt_ready;
  logic csr_req;
  logic csr_we;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  // The lane count is read from the ID register, so the ports are sized for the largest build
  scrub_engine dut (
    .clk_core(clk_core),
    .clk_csr(clk_csr),
    .rst_core_n(rst_core_n),
    .rst_csr_n(rst_csr_n),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .lane_tag(lane_tag),
    .lane_ready(lane_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  engine_model model;
  int lanes;
  string test_name;
  longint cycle;
  real period_ns;
  real csr_phase_ns;
  stimulus stim;

  function automatic void fail(string text);
    stim.fail(text, cycle);
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    bit [63:0] seed;
    clk_csr = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    csr_phase_ns = real'(mix64(seed ^ 64'h5EED) % 5000) / 1000.0;
    #(csr_phase_ns);
    forever #2.5 clk_csr = ~clk_csr;
  end

  // ------------------------------------------------------------------
  // lane sources

  int gap_left [LANE_LIMIT];
  bit wait_for_ready [LANE_LIMIT];
  longint transfers [LANE_LIMIT];
  longint last_transfer;
  bit ready_before [LANE_LIMIT];

  // cycles at which watched beats transferred, for tests that place closes against each other
  longint transfer_cycle [bit [39:0]];

`ifdef SCRUB_B0
  // The B0 source sees lane_ready one edge late, so it may still count a beat as sent at the third
  // edge of rst_core_n. The lane is in reset by then and the beat is lost with it.
  localparam int RESET_TRANSFER_EDGES = 3;
`else
  localparam int RESET_TRANSFER_EDGES = 2;
`endif

  // report sink
  int ready_percent;
  bit verbose;
  bit ready_hold;
  longint reports;
  bit [63:0] reports_seen [$];
  bit keep_reports;

  // reset tracking
  int core_reset_edges;
  int core_assert_edges;
  int core_release_edges;
  bit core_initializing;
  longint core_reset_count;
  bit core_reset_acted;
  longint csr_reset_count;
  bit saw_prev_report;
  bit prev_rpt_valid;
  bit prev_rpt_ready;
  bit [63:0] prev_rpt_data;

  // register port monitor
  bit prev_req;
  bit prev_ack;
  bit [31:0] prev_rdata;
  bit prev_core_reset_pin;
  bit prev_csr_reset;
  int csr_reset_edges;
  realtime core_reset_time;

  // commands waiting for the lanes to stop
  bit clear_waiting;
  bit flush_waiting;
  bit flush_running;
  bit flush_ignored;
  longint command_stop_cycle;

  initial begin
    lane_valid = '0;
    lane_data = '0;
    lane_tag = '0;
    rpt_ready = 1'b1;
    csr_req = 1'b0;
    csr_we = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    if ($test$plusargs("test=random_start")) begin
      rst_core_n = 1'b1;
      rst_csr_n = 1'b1;
    end else begin
      rst_core_n = 1'b0;
      rst_csr_n = 1'b0;
    end
    cycle = 0;
    lanes = 0;
    model = null;
    last_transfer = 0;
    ready_percent = 100;
    ready_hold = 0;
    verbose = $test$plusargs("verbose");
    reports = 0;
    keep_reports = 0;
    core_reset_edges = 0;
    core_assert_edges = 0;
    core_release_edges = 0;
    core_initializing = 1;
    core_reset_count = 0;
    core_reset_acted = 0;
    csr_reset_count = 0;
    saw_prev_report = 0;
    prev_rpt_valid = 0;
    prev_rpt_ready = 0;
    prev_rpt_data = 0;
    clear_waiting = 0;
    flush_waiting = 0;
    flush_running = 0;
    flush_ignored = 0;
    command_stop_cycle = 0;
    for (int l = 0; l < LANE_LIMIT; l++) begin
      gap_left[l] = 0;
      wait_for_ready[l] = 0;
      transfers[l] = 0;
      ready_before[l] = 0;
    end
  end

  function automatic bit lanes_idle();
    for (int l = 0; l < LANE_LIMIT; l++)
      if (stim.lane_out[l].size() != 0 || lane_valid[l])
        return 0;
    return 1;
  endfunction

  function automatic bit all_ready_low();
    for (int l = 0; l < lanes; l++)
      if (lane_ready[l] !== 1'b0)
        return 0;
    return 1;
  endfunction

  function automatic bit all_ready_high();
    for (int l = 0; l < lanes; l++)
      if (lane_ready[l] !== 1'b1)
        return 0;
    return 1;
  endfunction

  always @(posedge clk_core) begin
    bit [LANE_LIMIT-1:0] next_valid;
    next_valid = lane_valid;

    // reset and initialization rules
    core_assert_edges++;
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_initializing = 1;
      if (core_reset_edges >= 3 && lanes > 0)
        for (int l = 0; l < lanes; l++)
          if (lane_ready[l] !== 1'b0)
            fail($sformatf("lane_ready[%0d] is %b at edge %0d of rst_core_n", l, lane_ready[l],
                           core_reset_edges));
      // The sample at an edge sees the value before it: the reset acts on the report register at the
      // fifth edge, behind the shared gate, so the first sample that must see it low is the sixth.
      if (core_reset_edges >= 6 && rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is %b at edge %0d of rst_core_n", rpt_valid, core_reset_edges));
    end else if (core_initializing) begin
      core_release_edges++;
      if (lanes > 0 && all_ready_high()) begin
        if (core_release_edges < 256)
          fail($sformatf("lane_ready rose %0d cycles after rst_core_n ended, before initialization",
                         core_release_edges));
        core_initializing = 0;
      end else if (rpt_valid !== 1'b0 && core_reset_count > 0)
        fail("rpt_valid rose during initialization");
    end
    if (rst_core_n && core_reset_edges > 0)
      core_reset_acted = 1;
    if (rst_core_n)
      core_reset_edges = 0;

    // lane transfers
    for (int l = 0; l < LANE_LIMIT; l++) begin
      if (lane_valid[l] && ready_seen(lane_ready[l], ready_before[l])) begin
        if (l >= lanes)
          fail($sformatf("lane %0d is not built but took a beat", l));
        else if (!rst_core_n && core_reset_edges > RESET_TRANSFER_EDGES)
          fail($sformatf("lane %0d took a beat at edge %0d of rst_core_n", l, core_reset_edges));
        else if (rst_core_n && model != null)
          model.beat(l, lane_tag[40 * l +: 40], lane_data[512 * l +: 512], cycle);
        if (transfer_cycle.exists(lane_tag[40 * l +: 40]))
          transfer_cycle[lane_tag[40 * l +: 40]] = cycle;
        transfers[l]++;
        last_transfer = cycle;
        next_valid[l] = 1'b0;
        void'(stim.lane_out[l].pop_front());
      end
      if (!next_valid[l] && stim.lane_out[l].size() != 0) begin
        if (stim.lane_out[l][0].gap > 0) begin
          gap_left[l] = stim.lane_out[l][0].gap;
          stim.lane_out[l][0].gap = 0;
        end
        if (gap_left[l] > 0)
          gap_left[l]--;
        else if (!wait_for_ready[l] || ready_seen(lane_ready[l], ready_before[l])) begin
          next_valid[l] = 1'b1;
          lane_tag[40 * l +: 40] <= stim.lane_out[l][0].tag;
          lane_data[512 * l +: 512] <= stim.lane_out[l][0].data;
        end
      end
      ready_before[l] = (lane_ready[l] === 1'b1);
    end
    lane_valid <= next_valid;

    // commands take effect at the edge where every lane has stopped
    if ((clear_waiting || flush_waiting) && lanes > 0 && all_ready_low() && model != null) begin
      if (clear_waiting) begin
        model.clear(cycle, cycle - last_transfer < 32, flush_running);
        flush_running = 0;
      end else if (!flush_ignored) begin
        model.flush(cycle);
        flush_running = 1;
      end
      command_stop_cycle = cycle;
      clear_waiting = 0;
      flush_waiting = 0;
    end

    // report port
    // A transfer counts only after the first core reset has ended: before that the report register
    // holds whatever state the simulation started from.
    if (rpt_valid === 1'b1 && rpt_ready && core_reset_acted) begin
      string text;
      reports++;
      if (keep_reports)
        reports_seen.push_back(rpt_data);
      if (verbose)
        $display("report at cycle %0d: %s", cycle, report_text(rpt_data));
      if (model == null) begin
        if (core_reset_count > 0 && core_assert_edges >= 5)
          fail($sformatf("report %016h before the model started", rpt_data));
      end else if (!model.report(rpt_data, rst_core_n, cycle, text))
        fail(text);
    end
    if (rst_core_n && core_reset_edges == 0 && saw_prev_report && prev_rpt_valid && !prev_rpt_ready) begin
      if (rpt_valid !== 1'b1)
        fail("rpt_valid fell before the report transferred");
      else if (rpt_data !== prev_rpt_data)
        fail($sformatf("rpt_data changed from %016h to %016h while waiting", prev_rpt_data, rpt_data));
    end
    saw_prev_report = rst_core_n;
    prev_rpt_valid = (rpt_valid === 1'b1);
    prev_rpt_ready = rpt_ready;
    prev_rpt_data = rpt_data;
    if (ready_hold)
      rpt_ready <= 1'b0;
    else if (ready_percent >= 100)
      rpt_ready <= 1'b1;
    else
      rpt_ready <= (stim.random_below(100) < ready_percent);

    if (model != null && rst_core_n)
      model.tick(cycle);
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    cycle = cycle + 1;
  end

  always @(negedge rst_core_n) begin
    core_reset_count++;
    core_reset_time = $realtime;
    core_assert_edges = 0;
    if (model != null)
      model.reset();
  end

  always @(negedge rst_csr_n)
    csr_reset_count++;

  // ------------------------------------------------------------------
  // register port master and its protocol rules

  initial begin
    prev_req = 0;
    prev_ack = 0;
    prev_rdata = 0;
    prev_core_reset_pin = 1;
    prev_csr_reset = 0;
    csr_reset_edges = 0;
    core_reset_time = -1;
  end

  // csr_ack must be low once the reset has seen two clk_csr edges, and may not rise while
  // rst_core_n was low at the edge that raised it
  always @(posedge clk_csr) begin
    if (csr_reset_edges >= 2 && csr_ack !== 1'b0 && csr_reset_count > 0)
      fail($sformatf("csr_ack is %b after %0d clk_csr edges of rst_csr_n", csr_ack, csr_reset_edges));
    if (!rst_csr_n)
      csr_reset_edges++;
    else
      csr_reset_edges = 0;
    if (!rst_csr_n) begin
    end else if (csr_reset_count > 0 && !prev_csr_reset) begin
      if (csr_ack !== 1'b0 && csr_ack !== 1'b1)
        fail("csr_ack is unknown");
      if (csr_ack === 1'b1 && !prev_ack && !prev_req)
        fail("csr_ack rose without a request");
      if (csr_ack === 1'b1 && !prev_ack && !prev_core_reset_pin)
        fail("csr_ack rose at a clk_csr edge during rst_core_n");
      if (csr_ack !== 1'b1 && prev_ack && prev_req)
        fail("csr_ack fell while csr_req was high");
      if (csr_ack === 1'b1 && prev_ack && csr_rdata !== prev_rdata)
        fail("csr_rdata changed while csr_ack was high");
    end
    prev_req = csr_req;
    prev_ack = (csr_ack === 1'b1) && rst_csr_n;
    prev_rdata = csr_rdata;
    prev_core_reset_pin = rst_core_n;
    prev_csr_reset = !rst_csr_n;
  end

  // One process performs every access, so the callers stay small
  bit request_pending;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit [31:0] response_data;
  bit response_done;
  // core cycles at which the last access raised csr_req and saw csr_ack high
  longint request_cycle;
  longint ack_cycle;

  initial begin
    request_pending = 0;
    request_cycle = 0;
    ack_cycle = 0;
    forever begin
      wait (request_pending);
      perform_access();
      request_pending = 0;
    end
  end

  // The access is abandoned when rst_csr_n asserts during it
  task automatic perform_access();
    longint resets_before;
    int waited;
    response_done = 0;
    response_data = 0;
    waited = 0;
    while ((csr_ack !== 1'b0 || !rst_csr_n) && waited < 4000) begin
      @(posedge clk_csr);
      waited++;
    end
    resets_before = csr_reset_count;
    request_cycle = cycle;
    csr_req <= 1'b1;
    csr_we <= request_write;
    csr_addr <= request_address;
    csr_wdata <= request_data;
    waited = 0;
    forever begin
      @(posedge clk_csr);
      waited++;
      if (csr_reset_count != resets_before) begin
        csr_req <= 1'b0;
        return;
      end
      if (csr_ack === 1'b1)
        break;
      if (waited > 4000) begin
        fail($sformatf("no csr_ack for address %03h", request_address));
        csr_req <= 1'b0;
        return;
      end
    end
    response_data = csr_rdata;
    ack_cycle = cycle;
    // csr_ack rose at the previous edge, so a core reset since then came after the write and left
    // only the map address and write data as written
    if (request_write && model != null &&
        (core_reset_time <= $realtime - 4.999 || kept_by_core_reset(request_address)))
      model.write(request_address, request_data, cycle);
    csr_req <= 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_csr);
      waited++;
      if (csr_ack !== 1'b1 || csr_reset_count != resets_before)
        break;
      if (waited > 4000) begin
        fail($sformatf("csr_ack stayed high after the request for %03h", request_address));
        break;
      end
    end
    response_done = 1;
  endtask

  task automatic csr_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit done);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1;
    wait (!request_pending);
    read_data = response_data;
    done = response_done;
  endtask

  task automatic csr_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit done;
    csr_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("write to %03h was abandoned", address));
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data);
    bit done;
    csr_access(1'b0, address, 0, data, done);
    if (!done)
      fail($sformatf("read of %03h was abandoned", address));
  endtask

  // Read a register and compare it with the model
  task automatic csr_check(bit [11:0] address);
    bit [31:0] value;
    string text;
    csr_read(address, value);
`ifdef SCRUB_B0
    if ((address & 12'hFE0) == REG_LANE_DROPS && value[31:24] !== 8'd0)
      fail($sformatf("lane %0d counted %0d overflows", (address - REG_LANE_DROPS) / 4, value[31:24]));
`endif
    if ((address & 12'hFFC) == REG_RETIRED) begin
      if (!model.check_retired(value, text))
        fail(text);
    end else if (!model.check_read(address, value, text))
      fail(text);
  endtask

  task automatic check_registers();
    bit [31:0] value;
    csr_check(REG_ID);
    csr_check(REG_COMMAND);
    csr_check(REG_STATUS);
    csr_check(REG_LAST_REPORT);
    csr_check(REG_WALK_INTERVAL);
    csr_check(REG_RETIRED);
    for (int l = 0; l < 8; l++)
      csr_check(REG_LANE_DROPS + 12'(4 * l));
    csr_check(REG_MAP_ADDR);
  endtask

  // ------------------------------------------------------------------
  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!all_ready_high()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lane_ready did not rise within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_lanes(int limit);
    int waited;
    waited = 0;
    while (!lanes_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("lanes still busy after %0d cycles (lane_ready %b)", limit, lane_ready));
        return;
      end
    end
  endtask

  // Wait until every expected report has left and the engine has been quiet for a while
  task automatic drain(int limit);
    int waited;
    longint seen;
    int quiet;
    wait_lanes(limit);
    waited = 0;
    quiet = 0;
    seen = reports;
    while (quiet < 200) begin
      @(posedge clk_core);
      waited++;
      if (reports != seen || model.pending_reports() != 0)
        quiet = 0;
      else
        quiet++;
      seen = reports;
      if (waited > limit) begin
        fail($sformatf("%0d expected reports did not arrive:%s", model.pending_reports(),
                       model.pending_text(8)));
        return;
      end
    end
    if (!model.settle())
      fail($sformatf("expected reports missing:%s", model.pending_text(8)));
  endtask

  // ------------------------------------------------------------------
  // resets

  task automatic power_on();
    bit [31:0] id;
    rst_core_n = 1'b0;
    rst_csr_n = 1'b0;
    repeat (3) @(posedge clk_csr);
    #(stim.random_below(700) / 1000.0);
    avoid_clock_edges();
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    csr_read(REG_ID, id);
    if (id[31:8] !== 24'h5C0B00 || id[7:0] < 2 || id[7:0] > LANE_LIMIT) begin
      fail($sformatf("ID reads %08h", id));
      finish_run();
    end
    lanes = id[7:0];
    stim.lanes = lanes;
    model = new(lanes);
    wait_ready(2000);
  endtask

  // A reset edge in the same time step as a clock edge would race it, so it moves by 3 ps
  function automatic bit near_edge(real origin, real half_period);
    real offset;
    offset = $realtime - origin;
    offset = offset - half_period * $floor(offset / half_period);
    return offset < 0.002 || offset > half_period - 0.002;
  endfunction

  task automatic avoid_clock_edges();
    while (near_edge(0.0, period_ns / 2.0) || near_edge(csr_phase_ns, 2.5))
      #0.003;
  endtask

  // Assert rst_core_n for a number of core cycles, starting now
  task automatic pulse_core_reset(int length);
    avoid_clock_edges();
    rst_core_n = 1'b0;
    #(length * period_ns);
    avoid_clock_edges();
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_csr_reset(int length);
    avoid_clock_edges();
    rst_csr_n = 1'b0;
    #(length * 5.0);
    avoid_clock_edges();
    rst_csr_n = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // commands

  task automatic command(bit [1:0] bits);
    if (bits[0])
      clear_waiting = 1;
    else if (bits[1])
      flush_waiting = 1;
    csr_write(REG_COMMAND, {30'd0, bits});
  endtask

  task automatic wait_command(int limit);
    bit [31:0] value;
    int tries;
    tries = 0;
    do begin
      csr_read(REG_COMMAND, value);
      tries++;
      if (tries > limit) begin
        fail($sformatf("COMMAND still reads %08h", value));
        return;
      end
    end while (value != 0);
    if (clear_waiting || flush_waiting)
      fail("the lanes never stopped for a command");
    clear_waiting = 0;
    flush_waiting = 0;
    flush_running = 0;
    wait_ready(4000);
  endtask

  // Drop what the sources have not offered yet. A beat on offer must still transfer.
  function automatic void abort_lanes();
    for (int l = 0; l < LANE_LIMIT; l++)
      while (stim.lane_out[l].size() > (lane_valid[l] ? 1 : 0))
        void'(stim.lane_out[l].pop_back());
  endfunction

  task automatic flush_all();
    wait_lanes(200000);
    wait_cycles(64);
    command(2'b10);
    wait_command(400);
    drain(200000);
  endtask

  // Forget what a clear in mid-traffic left open
  task automatic resynchronize();
    csr_write(REG_RETIRED, 0);
    for (int l = 0; l < lanes; l++)
      csr_write(REG_LANE_DROPS + 12'(4 * l), 0);
    csr_write(REG_STATUS, 32'h1F);
  endtask

  `include "scrub_tb_tests.svh"

  // ------------------------------------------------------------------
  // end of run

  task automatic finish_run();
    if (model != null)
      foreach (model.problems[i])
        fail({"stimulus outside the model's reach: ", model.problems[i]});
    if (model != null)
      $display("%0d beats, %0d sectors closed, %0d reports, %0d core resets, %0d register resets, %0d outcomes",
               transfers[0] + transfers[1] + transfers[2] + transfers[3], model.closes, reports,
               core_reset_count, csr_reset_count, model.worlds.size());
    $display("FIGURE cycles %0d", cycle);
    if (stim.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", stim.errors, stim.first_error);
    $finish;
  endtask

  initial begin
    bit [63:0] seed;
    bit [63:0] mixed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    mixed = mix64(seed);
    for (int i = 0; i < test_name.len(); i++)
      mixed = mix64(mixed ^ test_name[i]);
    stim = new(mixed);
    $display("test %s seed %0d period %0.3f ns csr phase %0.3f ns", test_name, seed, period_ns,
             csr_phase_ns);
    run_test();
    finish_run();
  end

endmodule
