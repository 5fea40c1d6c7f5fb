// Scan shift of a random pattern through all sixteen chains of the netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic clk_core;
  logic clk_csr;
  logic rst_core_n;
  logic rst_csr_n;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  scrub_engine dut (
    .clk_core(clk_core),
    .clk_csr(clk_csr),
    .rst_core_n(rst_core_n),
    .rst_csr_n(rst_csr_n),
    .lane_valid('0),
    .lane_data('0),
    .lane_tag('0),
    .lane_ready(),
    .rpt_valid(),
    .rpt_data(),
    .rpt_ready(1'b0),
    .csr_req(1'b0),
    .csr_we(1'b0),
    .csr_addr('0),
    .csr_wdata('0),
    .csr_ack(),
    .csr_rdata(),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  bit pattern [CHAINS][$];
  int longest;
  int bits;

  // Expected lengths and inversions
  initial begin
    string file_name;
    int handle;
    int chain;
    int chain_length;
    int inversion;
    int found;

    if (!$value$plusargs("chains=%s", file_name))
      $fatal(1, "scan shift: no +chains=FILE");
    handle = $fopen(file_name, "r");
    if (handle == 0)
      $fatal(1, "scan shift: cannot read %s", file_name);
    foreach (length[c])
      length[c] = -1;
    found = 0;
    while ($fscanf(handle, "%d %d %d\n", chain, chain_length, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || length[chain] >= 0)
        $fatal(1, "scan shift: bad or repeated chain %0d in %s", chain, file_name);
      length[chain] = chain_length;
      inverted[chain] = inversion[0];
      found++;
    end
    if (!$feof(handle) || found != CHAINS)
      $fatal(1, "scan shift: %s gives %0d of %0d chains", file_name, found, CHAINS);
    $fclose(handle);
  end

  // Shift
  initial begin
    int cycle;

    clk_core = 1'b0;
    clk_csr = 1'b0;
    // Resets stay released because a scan flop in shift takes only its scan input
    rst_core_n = 1'b1;
    rst_csr_n = 1'b1;
    scan_in = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    #1;

    longest = 0;
    foreach (length[c])
      if (length[c] > longest)
        longest = length[c];
    bits = 2 * longest + 64;
    foreach (pattern[c])
      repeat (bits)
        pattern[c].push_back($urandom_range(1));

    // Test mode and shift enable change with both clocks stopped, 10 ns or more before the first edge
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #(2 * PERIOD);

    // Both clocks run in phase at the shift rate, and scan_out is read and scan_in set while they are low
    for (cycle = 0; cycle < bits + longest; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        automatic int sent = cycle - length[c];
        if (sent >= 0 && sent < bits) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][sent] ^ inverted[c])) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: bit %0d out at cycle %0d is %b, expected %b", c, sent, cycle, scan_out[c],
                pattern[c][sent] ^ inverted[c]);
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = (cycle < bits) ? pattern[c][cycle] : 1'b0;
      #(PERIOD / 4);
      clk_core = 1'b1;
      clk_csr = 1'b1;
      #(PERIOD / 2);
      clk_core = 1'b0;
      clk_csr = 1'b0;
      #(PERIOD / 4);
    end

    scan_en = 1'b0;
    scan_mode = 1'b0;
    report();
  end

  task automatic report();
    int failed = 0;
    foreach (length[c]) begin
      bit pass = length[c] > 0 && checked[c] == bits && errors[c] == 0;
      $display("chain %2d  length %5d  %s  %5d bits  %5d errors  %s", c, length[c],
        inverted[c] ? "inverted" : "true    ", checked[c], errors[c], pass ? "pass" : "FAIL");
      if (!pass)
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, bits);
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1, "scan shift failed");
  endtask

endmodule
