// Four-state check that no control output is unknown once its reset has acted
`timescale 1ns / 1ps

module four_state_tb;

  localparam int LANE_LIMIT = 4;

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

  int lanes;
  int errors;
  string order;
  bit stitched;
  int core_edges;
  int csr_edges;
  bit core_done;
  bit csr_done;
  bit core_reset_seen;
  bit csr_reset_seen;
  longint cycle;
  int reports;

  initial begin
    clk_core = 1'b0;
    forever #0.357 clk_core = ~clk_core;
  end

  initial begin
    clk_csr = 1'b0;
    #1.234;
    forever #2.5 clk_csr = ~clk_csr;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // Edges since each reset asserted: lane_ready is checked from the fifth core edge, rpt_valid from the
  // sixth and csr_ack from the third clk_csr edge. The report register sits behind the shared clock
  // gate, which opens one edge after the reset reaches its enable register, so the reset acts on it at
  // the fifth edge (interface document, Resets), and the sample at that edge still sees the old value.
  always @(negedge rst_core_n) begin
    core_reset_seen = 1;
    core_edges = 0;
    core_done = 0;
  end

  always @(negedge rst_csr_n) begin
    csr_reset_seen = 1;
    csr_edges = 0;
    csr_done = 0;
  end

  always @(posedge clk_core) begin
    cycle++;
    core_edges++;
    if (core_edges >= 5 && core_reset_seen)
      core_done = 1;
    if (core_done) begin
      for (int l = 0; l < ((lanes > 0) ? lanes : 2); l++)
        if ($isunknown(lane_ready[l]))
          fail($sformatf("lane_ready[%0d] is unknown", l));
      if (core_edges >= 6 && $isunknown(rpt_valid))
        fail("rpt_valid is unknown");
      if (rpt_valid === 1'b1 && $isunknown(rpt_data))
        fail($sformatf("rpt_data is %h while rpt_valid is high", rpt_data));
      if (rpt_valid === 1'b1 && rpt_ready)
        reports++;
    end
    if (!stitched && $isunknown(scan_out))
      fail($sformatf("scan_out is %b", scan_out));
  end

  always @(posedge clk_csr) begin
    csr_edges++;
    if (csr_edges >= 3 && csr_reset_seen)
      csr_done = 1;
    if (csr_done) begin
      if ($isunknown(csr_ack))
        fail("csr_ack is unknown");
      if (csr_ack === 1'b1 && $isunknown(csr_rdata))
        fail($sformatf("csr_rdata is %h while csr_ack is high", csr_rdata));
    end
  end

  task automatic pulse_core();
    rst_core_n = 1'b0;
    #(4 * 0.714);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_csr();
    rst_csr_n = 1'b0;
    #(2 * 5.0 + 0.1);
    rst_csr_n = 1'b1;
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("FOUR STATE PASS (%s)", order);
    else
      $display("FOUR STATE FAIL (%s): %0d errors", order, errors);
    $finish;
  endtask

  task automatic access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(posedge clk_csr);
    csr_req <= 1'b1;
    csr_we <= write;
    csr_addr <= address;
    csr_wdata <= data;
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (csr_ack !== 1'b1 && waited < 1000);
    if (waited >= 1000) begin
      fail($sformatf("no csr_ack for %03h", address));
      finish_run();
    end
    read_data = csr_rdata;
    csr_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_csr);
      waited++;
    end while (csr_ack !== 1'b0 && waited < 1000);
  endtask

  initial begin
    bit [31:0] value;
    bit [63:0] entry_word;
    int waited;

    lanes = 0;
    errors = 0;
    cycle = 0;
    reports = 0;
    core_edges = 0;
    csr_edges = 0;
    core_done = 0;
    csr_done = 0;
    core_reset_seen = 0;
    csr_reset_seen = 0;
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
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    if (!$value$plusargs("order=%s", order))
      order = "both";

    // In a netlist each scan_out is the last flop of its chain, which may be a datapath register
    // without reset, so it is only known in the RTL, where it is tied low.
    stitched = $test$plusargs("stitched");
    if (stitched)
      $display("scan_out is not checked: the scan chains are stitched");

    // every register starts unknown, then each reset in the order asked for
    #20.3;
    case (order)
      "core": begin
        pulse_core();
        #100;
        pulse_csr();
      end
      "csr": begin
        pulse_csr();
        #100;
        pulse_core();
      end
      default:
        fork
          pulse_core();
          pulse_csr();
        join
    endcase

    // lanes come up after initialization
    waited = 0;
    while (lane_ready[0] !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 2000) begin
      fail("lane_ready did not rise after initialization");
      finish_run();
    end
    access(1'b0, 12'h000, 0, value);
    if ($isunknown(value) || value[31:8] !== 24'h5C0B00)
      fail($sformatf("ID reads %h", value));
    else
      lanes = value[7:0];

    // one map word, one sector on lane 0, then a flush reports the open entry
    entry_word = {16'h000F, 16'h000F, 16'h000F, {12'd5, 4'd0}};
    access(1'b1, 12'h040, 32'd0, value);
    access(1'b1, 12'h044, entry_word[31:0], value);
    access(1'b1, 12'h048, entry_word[63:32], value);
    @(posedge clk_core);
    for (int beat = 0; beat < 8; beat++) begin
      lane_valid[0] <= 1'b1;
      lane_tag[39:0] <= {6'd0, 24'd0, 7'd3, 3'(beat)};
      lane_data[511:0] <= {16{32'hA5C3_0000 + beat}};
      do
        @(posedge clk_core);
      while (lane_ready[0] !== 1'b1 || lane_valid[0] !== 1'b1);
    end
    lane_valid[0] <= 1'b0;
    repeat (100) @(posedge clk_core);
    access(1'b1, 12'h004, 32'h2, value);
    repeat (2000) @(posedge clk_core);
    if (reports != 1)
      fail($sformatf("%0d reports after the flush, expected 1", reports));
    access(1'b0, 12'h008, 0, value);
    if ($isunknown(value))
      fail($sformatf("STATUS reads %h", value));

    finish_run();
  end

endmodule
