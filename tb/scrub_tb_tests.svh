// Test sequences, one per +test name

  // Rows of the layout into the map memories through the register port
  task automatic write_map(int first_row, int last_row);
    for (int row = first_row; row <= last_row; row++)
      for (int memory = 0; memory < 2; memory++)
        for (int group = 0; group < 6; group++) begin
          bit [63:0] value;
          int word;
          value = stim.map_word_of(row, memory, group);
          word = row * 6 + group;
          csr_write(REG_MAP_ADDR, {23'd0, 1'(memory), 8'(word)});
          csr_write(REG_MAP_WDATA_LO, value[31:0]);
          csr_write(REG_MAP_WDATA_HI, value[63:32]);
        end
  endtask

  // The same, or placed in the memories directly, which keeps runs short
  task automatic load_map(bit through_port, int first_row, int last_row);
    bit [31:0] low;
    bit [31:0] high;
    bit seen;
    if (through_port) begin
      write_map(first_row, last_row);
      return;
    end
    for (int row = first_row; row <= last_row; row++)
      for (int memory = 0; memory < 2; memory++)
        for (int group = 0; group < 6; group++) begin
          int word;
          word = row * 6 + group;
          memory_preload::map_image[memory][word] = stim.map_word_of(row, memory, group);
          memory_preload::map_write[memory][word] = 1;
          model.map[memory][word] = memory_preload::map_image[memory][word];
        end

    // the preload reaches a memory at its next clock edge
    memory_preload::map_generation++;
    wait_cycles(4);
    seen = 1;
    for (int memory = 0; memory < 2; memory++) begin
      int word;
      word = last_row * 6 + 5;
      csr_write(REG_MAP_ADDR, {23'd0, 1'(memory), 8'(word)});
      csr_read(REG_MAP_RDATA_LO, low);
      csr_read(REG_MAP_RDATA_HI, high);
      if ({high, low} !== model.map[memory][word])
        seen = 0;
    end
    if (!seen) begin
      $display("note: map preload not seen, loading through the register port");
      write_map(first_row, last_row);
    end
  endtask

  task automatic setup_workload_map(bit through_port);
    stim.work_row = stim.random_below(40);
    stim.work_period = 1 + stim.random_below(400000);
    stim.work_first = 8 * stim.random_below(24);
    stim.layout_spares();
    stim.work_stripes = stim.workload_layout(stim.work_row, stim.work_first);
    load_map(through_port, stim.work_row, stim.work_row);
  endtask

  // ------------------------------------------------------------------
  // sustained workload

  task automatic test_workload();
    int sectors;
    longint start;
    longint window_from;
    longint window_to;
    longint count_from [LANE_LIMIT];
    longint count_to [LANE_LIMIT];
    real from_ns;
    real to_ns;
    real idle_from_ns;
    real idle_to_ns;
    real lowest;

    power_on();
    setup_workload_map(1);
    sectors = 56;
    stim.add_workload_sectors(0, sectors, 0);
    stim.emit(0, 0);
    @(posedge clk_core);
    start = cycle;

    // steady window after the first lookups, ending before the last sectors
    while (cycle < start + 2 * 96)
      @(posedge clk_core);
    window_from = cycle;
    from_ns = $realtime;
    for (int l = 0; l < LANE_LIMIT; l++)
      count_from[l] = transfers[l];
    while (cycle < start + (sectors - 2) * 96)
      @(posedge clk_core);
    window_to = cycle;
    to_ns = $realtime;
    for (int l = 0; l < LANE_LIMIT; l++)
      count_to[l] = transfers[l];

    drain(20000);

    // idle: clock running, lanes and register port quiet
    idle_from_ns = $realtime;
    wait_cycles(4000);
    idle_to_ns = $realtime;

    lowest = 1.0e9;
    for (int l = 0; l < lanes; l++) begin
      real rate;
      rate = 64.0 * real'(count_to[l] - count_from[l]) / (real'(window_to - window_from) * period_ns);
      $display("lane %0d: %0d beats in %0d cycles, %0.2f GB/s", l, count_to[l] - count_from[l],
               window_to - window_from, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE lane_gbps %0.2f", lowest);
    $display("FIGURE full_from_ns %0.1f", from_ns);
    $display("FIGURE full_to_ns %0.1f", to_ns);
    $display("FIGURE idle_from_ns %0.1f", idle_from_ns);
    $display("FIGURE idle_to_ns %0.1f", idle_to_ns);
    if (lowest < 89.5)
      fail($sformatf("lane throughput %0.2f GB/s is below 89.5", lowest));
    if (model.closes != longint'(sectors) * 12 * lanes)
      fail($sformatf("%0d sectors closed, expected %0d", model.closes, sectors * 12 * lanes));
    check_registers();

    // first beats after the idle window
    stim.add_workload_sectors(sectors, 1, 100);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

`ifdef SCRUB_B0
    status_both_quiet();
`endif
  endtask
  // ------------------------------------------------------------------
  // registers and the map through the register port

  task automatic test_registers();
    bit [11:0] unlisted [8] = '{12'h018, 12'h01C, 12'h054, 12'h058, 12'h07C, 12'h100, 12'h800, 12'hFFC};
    int edge_words [8] = '{0, 1, 5, 6, 234, 239, 240, 255};
    bit [31:0] value;
    int words [$];

    power_on();
    check_registers();

    // unlisted addresses and read-only registers
    foreach (unlisted[i]) begin
      csr_write(unlisted[i], 32'hFFFF_FFFF);
      csr_check(unlisted[i]);
    end
    csr_write(REG_ID, 32'h0);
    csr_write(REG_LAST_REPORT, 32'hF);
    csr_write(REG_MAP_RDATA_LO, 32'hFFFF_FFFF);
    csr_write(REG_MAP_RDATA_HI, 32'hFFFF_FFFF);
    for (int l = lanes; l < 8; l++)
      csr_write(REG_LANE_DROPS + 12'(4 * l), 32'hFFFF_FFFF);
    check_registers();

    // widths, and byte address bits [1:0]
    csr_write(REG_WALK_INTERVAL, 32'hABCD_1234);
    csr_check(REG_WALK_INTERVAL);
    csr_write(REG_WALK_INTERVAL | 12'h003, 32'h0000_0005);
    csr_check(REG_WALK_INTERVAL);
    csr_write(REG_WALK_INTERVAL, 0);
    csr_write(REG_MAP_ADDR, 32'hFFFF_FFFF);
    // A write elsewhere leaves WALK_INTERVAL as it was, read right after it
    csr_check(REG_WALK_INTERVAL);
    csr_check(REG_MAP_ADDR);
    csr_write(REG_MAP_WDATA_LO | 12'h001, 32'h1234_5678);
    csr_write(REG_MAP_WDATA_HI | 12'h002, 32'h9ABC_DEF0);
    csr_check(REG_MAP_WDATA_LO);
    csr_check(REG_MAP_WDATA_HI);
    csr_check(REG_MAP_ADDR);

    // map words through the port, then each read back from the memory
    for (int memory = 0; memory < 2; memory++)
      foreach (edge_words[i])
        words.push_back(256 * memory + edge_words[i]);
    repeat (24)
      words.push_back(stim.random_below(512));
    foreach (words[i]) begin
      csr_write(REG_MAP_ADDR, words[i]);
      csr_write(REG_MAP_WDATA_LO, stim.random64());
      csr_write(REG_MAP_WDATA_HI, stim.random64());
    end
    // staged data alone must not reach the memory
    csr_write(REG_MAP_ADDR, words[0]);
    csr_write(REG_MAP_WDATA_LO, 32'h0BAD_0BAD);
    for (int i = words.size() - 1; i >= 0; i--) begin
      csr_write(REG_MAP_ADDR, words[i]);
      csr_check(REG_MAP_RDATA_HI);
      csr_check(REG_MAP_RDATA_LO);
    end

    // a pass with the port-loaded map: one stripe-sector in each state of the data
    setup_workload_map(1);
    stim.add_workload_sectors(0, 1, 0);
    stim.add_workload_sectors(1, 1, 100);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // sticky bits clear only where written with 1, counters on any write
    csr_write(REG_STATUS, 32'hFFFF_FFE2);
    csr_check(REG_STATUS);
    csr_write(REG_STATUS, 32'h0000_0001);
    csr_check(REG_STATUS);
    csr_write(REG_RETIRED, 32'h1234_5678);
    csr_check(REG_RETIRED);
    // a foreign drive, then a beat with no open sector
    stim.push_beat(0, stim.make_tag(stim.foreign_drive(0), 40 * stim.work_period + stim.work_row, 0, 0),
                   stim.random_beat(stim.random64()), 0);
    stim.push_beat(0, stim.make_tag(0, 40 * stim.work_period + stim.work_row, 9, 5),
                   stim.random_beat(stim.random64()), 0);
    wait_lanes(1000);
    wait_cycles(50);
    check_registers();
    csr_write(REG_LANE_DROPS, 32'h0000_0001);
    check_registers();

    // a drop counter stops at 255
    repeat (260)
      stim.push_beat(0, stim.make_tag(stim.foreign_drive(0), 40 * stim.work_period + stim.work_row, 0, 0),
                     stim.random_beat(stim.random64()), 0);
    wait_lanes(2000);
    wait_cycles(50);
    check_registers();

    // each register access is performed once
    write_once_under_traffic();

    // the first cycle after each reset
    pulse_csr_reset(2);
    csr_check(REG_ID);
    csr_check(REG_RETIRED);
    stim.add_workload_sectors(3, 1, 100);
    pulse_core_reset(4);
    fork
      stim.emit(0, 0);
      begin
        csr_read(REG_COMMAND, value);
        if (value !== 32'h1)
          fail($sformatf("COMMAND reads %08h right after rst_core_n, expected initialization", value));
      end
    join
    drain(20000);
    check_registers();
    csr_check(REG_MAP_WDATA_LO);
    csr_check(REG_MAP_WDATA_HI);

`ifdef SCRUB_B0
    status_both_same_cycle();
`endif
  endtask

  // A register access is performed once. Lane 0's drop counters are cleared while foreign beats
  // transfer there one a cycle. The core performs the write at least two clk_csr cycles before
  // csr_ack rises, since its acknowledge crosses back through two flops on clk_csr (interface
  // document, Register port), so ``foreign`` counts every beat that transferred from two clk_csr
  // cycles before the cycle in which csr_ack was seen high. It counts no beat that transferred more
  // than 16 cycles before csr_req rose. A write performed again while the request is still high
  // clears beats of that last window.
  task automatic write_once_under_traffic();
    localparam int BEATS = 200;
    bit [39:0] tags [BEATS];
    longint when [BEATS];
    bit [31:0] value;
    int late;
    int must_count;
    int may_count;
    int counted_from;
    longint write_request;
    longint write_ack;

    csr_write(REG_LANE_DROPS, 0);
    for (int i = 0; i < BEATS; i++) begin
      tags[i] = stim.make_tag(stim.foreign_drive(0), 40 * (stim.work_period + 1 + i) + stim.work_row, 0, 0);
      transfer_cycle[tags[i]] = -1;
      stim.push_beat(0, tags[i], stim.random_beat(stim.random64()), 0);
    end
    wait_cycles(30);
    csr_write(REG_LANE_DROPS, 0);
    write_request = request_cycle;
    write_ack = ack_cycle;
    wait_lanes(2000);
    wait_cycles(50);
    late = int'(10.0 / period_ns);
    must_count = 0;
    may_count = 0;
    foreach (tags[i]) begin
      when[i] = transfer_cycle[tags[i]];
      transfer_cycle.delete(tags[i]);
      if (when[i] < 0)
        fail($sformatf("foreign beat %0d did not transfer", i));
      if (when[i] >= write_ack - late)
        must_count++;
      if (when[i] >= write_request - 16)
        may_count++;
    end
    csr_read(REG_LANE_DROPS, value);
    counted_from = -99;
    for (int k = -20; k < 80 && counted_from == -99; k++) begin
      int n;
      n = 0;
      foreach (when[i])
        if (when[i] >= write_request + k)
          n++;
      if (n == value[15:8])
        counted_from = k;
    end
    $display("write once: LANE_DROPS cleared with csr_req at cycle %0d and csr_ack seen at %0d; foreign reads %0d (beats from csr_req + %0d), %0d to %0d allowed",
             write_request, write_ack, value[15:8], counted_from, must_count, may_count);
    if (must_count < 60 || may_count > 250)
      fail($sformatf("write once: %0d and %0d beats, outside the check's reach", must_count, may_count));
    else if (value[15:8] < must_count || value[15:8] > may_count || value[31:16] != 0 || value[7:0] != 0)
      fail($sformatf("LANE_DROPS reads %08h after a clear during foreign beats: foreign must lie in %0d to %0d",
                     value, must_count, may_count));
    // the model counted from csr_ack on, so both start again from a quiet lane
    csr_write(REG_LANE_DROPS, 0);
  endtask

  // ------------------------------------------------------------------
  // the drop table and the bank outcomes

  task automatic test_errors();
    int period;
    int chunk;
    int row;
    int member;
    int stripe;
    int sector;

    power_on();
    stim.random_layout(6);
    load_map(0, 0, 39);
    period = 1 + stim.random_below(400000);

    // each rule of the drop table, on every lane at once
    for (int l = 0; l < lanes; l++) begin
      int drive;
      drive = stim.drive_of(l, 1);
      row = stim.random_below(40);
      chunk = 40 * period + row;

      // foreign drive
      stim.push_beat(l, stim.make_tag(stim.foreign_drive(l), chunk, 3, 0), stim.random_beat(stim.random64()), 100);

      // in order, then beats out of order
      member = stim.prepare_member(period, drive, row, 10);
      stim.push_sector(l, drive, chunk, 10, member, '{0, 1, 2, 3, 4, 5, 6, 7}, 100);
      member = stim.prepare_member(period, drive, row, 11);
      stim.push_sector(l, drive, chunk, 11, member, '{0, 1, 3, 4, 5, 6, 7}, 100);

      // missing beat 0
      member = stim.prepare_member(period, drive, row, 12);
      stim.push_sector(l, drive, chunk, 12, member, '{1, 2, 3, 4, 5, 6, 7}, 100);

      // beat 0 while open, then the new sector completes
      member = stim.prepare_member(period, drive, row, 13);
      stim.push_sector(l, drive, chunk, 13, member, '{0, 1, 2}, 100);
      stim.push_sector(l, drive, chunk, 13, member, '{0, 1, 2, 3, 4, 5, 6, 7}, 0);

      // a beat twice
      member = stim.prepare_member(period, drive, row, 14);
      stim.push_sector(l, drive, chunk, 14, member, '{0, 1, 1, 2, 3, 4, 5, 6, 7}, 100);

      // beat 0 of another row while the lookup is outstanding
      begin
        int other_row;
        other_row = (row + 1 + stim.random_below(39)) % 40;
        member = stim.prepare_member(period, drive, other_row, 15);
        stim.push_sector(l, drive, 40 * period + other_row, 15, member, '{0}, 100);
        member = stim.prepare_member(period, drive, row, 16);
        stim.push_sector(l, drive, chunk, 16, member, '{0}, 0);
        stim.push_sector(l, drive, chunk, 16, member, '{1, 2, 3, 4, 5, 6, 7}, 0);
        stim.push_sector(l, drive, chunk, 16, member, '{0, 1, 2, 3, 4, 5, 6, 7}, 100);
      end

      // same row in the next period keeps the entry
      member = stim.prepare_member(period + 1, drive, row, 17);
      stim.push_sector(l, drive, chunk + 40, 17, member, '{0, 1, 2, 3, 4, 5, 6, 7}, 100);
    end
    wait_lanes(10000);
    wait_cycles(200);
    check_registers();

    // retire silently, or with each kind of damage
    for (int k = 0; k < 4; k++) begin
      do begin
        stripe = stim.random_below(186);
        sector = stim.random_below(128);
      end while (!stim.claim(period, stripe, sector));
      stim.add_stripe_sector(period, stripe, sector, stim.all_members(), (k == 0) ? -1 : (k == 1) ? 8 : (k == 2) ? 9 :
                        stim.random_below(8), stim.new_salt());
    end
    stim.sort_jobs();
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // collision, then completion
    stripe = stim.random_below(186);
    sector = stim.random_below(128);
    stim.make_stripe_data(period, stripe, sector, stim.new_salt());
    stim.add_members(period, stripe, sector, 10'h01F);
    stim.emit(0, 0);
    drain(20000);
    stim.make_stripe_data(period + 1, stripe, sector, stim.new_salt());
    stim.add_members(period + 1, stripe, sector, 10'h001);
    stim.emit(0, 0);
    drain(20000);
    stim.make_stripe_data(period, stripe, sector, stim.new_salt());
    stim.corrupt_member(stim.random_below(10));
    stim.add_members(period, stripe, sector, 10'h3E0);
    stim.emit(0, 0);
    drain(20000);
    stim.make_stripe_data(period + 1, stripe, sector, stim.new_salt());
    stim.add_members(period + 1, stripe, sector, 10'h3FE);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // a duplicate member far apart: ten updates retire, the last member opens a new entry
    stripe = stim.random_below(186);
    sector = stim.random_below(128);
    stim.make_stripe_data(period, stripe, sector, stim.new_salt());
    stim.add_members(period, stripe, sector, 10'h1FF);
    stim.emit(0, 0);
    drain(20000);
    stim.add_members(period, stripe, sector, 10'h008);
    stim.emit(0, 0);
    drain(20000);
    stim.add_members(period, stripe, sector, 10'h200);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // Eleven updates: the tenth and a repeated member close in one cycle on two lanes, so the bank
    // may merge them into a count error. The repeated member's sector is zero, so either order of
    // a retirement and a new entry gives the same reports.
    for (int attempt = 0; attempt < 2; attempt++) begin
      int repeated;
      do begin
        stripe = stim.random_below(186);
        sector = stim.random_below(128);
        repeated = stim.random_below(8);
      end while (stim.lane_of(stim.member_drive[stripe][repeated]) == stim.lane_of(stim.member_drive[stripe][9]) ||
                 !stim.claim(period, stripe, sector));
      stim.make_stripe_data(period, stripe, sector, stim.new_salt());
      stim.zero_member(repeated);
      stim.add_members(period, stripe, sector, 10'h1FF);
      stim.emit(0, 0);
      drain(20000);
      stim.add_members(period, stripe, sector, 10'h200 | 10'(1 << repeated));
      stim.emit(0, 0);
      drain(20000);
    end
    flush_all();
    check_registers();

    flush_all();
    check_registers();

`ifdef SCRUB_B0
    status_both_kinds(period + 5);
`endif
  endtask

  // ------------------------------------------------------------------
  // map layouts: lookups, spare chunks, period boundaries and a reloaded map

  // Closes that wait at the head of the close queue for their lookup, in every place of the queue.
  // In each round a lane opens sectors in seven contexts on new rows, one beat 0 a cycle, so seven
  // lookups queue lowest context first; the highest context then sends its beats 1 to 7 at once and
  // closes before its lookup returns (see Lookup timing in the interface document), and the other six
  // close after theirs. Seven closes a round move the waiting close back one place in the ring of
  // eight, so eight rounds put one in each place.
  task automatic waiting_closes(int period);
    int context_order [7] = '{0, 2, 4, 6, 8, 10, 11};
    int last_row [LANE_LIMIT][12];
    for (int l = 0; l < LANE_LIMIT; l++)
      for (int c = 0; c < 12; c++)
        last_row[l][c] = -1;
    for (int round = 0; round < 8; round++) begin
      for (int l = 0; l < lanes; l++) begin
        bit [511:0] held [7][8];
        int drives [7];
        int chunks [7];
        int sectors [7];
        int row;
        int member;
        for (int i = 0; i < 7; i++) begin
          drives[i] = stim.drive_of(l, context_order[i]);
          do begin
            row = stim.random_below(40);
            sectors[i] = stim.random_below(128);
          end while (row == last_row[l][context_order[i]] ||
                     (stim.layout[row][drives[i]][3:0] < 10 &&
                      !stim.claim(period, stim.layout[row][drives[i]][11:4], sectors[i])));
          last_row[l][context_order[i]] = row;
          chunks[i] = 40 * period + row;
          member = stim.prepare_member(period, drives[i], row, sectors[i]);
          for (int b = 0; b < 8; b++)
            held[i][b] = stim.member_data[member][b];
          stim.push_beat(l, stim.make_tag(drives[i], chunks[i], sectors[i], 0), held[i][0], 0);
        end
        for (int b = 1; b < 8; b++)
          stim.push_beat(l, stim.make_tag(drives[6], chunks[6], sectors[6], b), held[6][b], 0);
        for (int b = 1; b < 8; b++)
          for (int i = 0; i < 6; i++)
            stim.push_beat(l, stim.make_tag(drives[i], chunks[i], sectors[i], b), held[i][b], 0);
      end
      wait_lanes(5000);
      wait_cycles(60);
    end
    wait_cycles(200);
    check_registers();
  endtask

  task automatic test_layout();
    int period;
    int chunk;
    int row;
    int member;
    int stripe;
    int sector;

    power_on();
    stim.random_layout(6);
    load_map(0, 0, 39);
    period = 1 + stim.random_below(400000);

    // 24 lookups on one memory in six cycles, then beats 1 to 7 of the last-opened drive
    for (int l = 0; l < lanes; l++) begin
      int context_order [6] = '{0, 2, 4, 6, 8, 10};
      bit [511:0] held [6][8];
      int drives [6];
      int chunks [6];
      int sectors [6];
      for (int i = 0; i < 6; i++) begin
        drives[i] = stim.drive_of(l, context_order[i]);
        do begin
          row = stim.random_below(40);
          sectors[i] = stim.random_below(128);
        end while (stim.layout[row][drives[i]][3:0] < 10 &&
                   !stim.claim(period, stim.layout[row][drives[i]][11:4], sectors[i]));
        chunks[i] = 40 * period + row;
        member = stim.prepare_member(period, drives[i], row, sectors[i]);
        for (int b = 0; b < 8; b++)
          held[i][b] = stim.member_data[member][b];
        stim.push_beat(l, stim.make_tag(drives[i], chunks[i], sectors[i], 0), held[i][0], 0);
      end
      for (int b = 1; b < 8; b++)
        stim.push_beat(l, stim.make_tag(drives[5], chunks[5], sectors[5], b), held[5][b], 0);
      for (int b = 1; b < 8; b++)
        for (int i = 0; i < 5; i++)
          stim.push_beat(l, stim.make_tag(drives[i], chunks[i], sectors[i], b), held[i][b], 0);
    end
    wait_lanes(5000);
    wait_cycles(200);
    check_registers();
    waiting_closes(period + 5);

    // spare and reserved member codes: folded, then dropped without a count
    for (int l = 0; l < lanes; l++) begin
      int found;
      found = 0;
      for (int r = 0; r < 40 && found < 3; r++)
        for (int c = 0; c < 12 && found < 3; c++)
          if (stim.layout[r][stim.drive_of(l, c)][3:0] >= 10) begin
            for (int b = 0; b < 8; b++)
              stim.member_data[0][b] = stim.random_beat(stim.random64());
            stim.push_sector(l, stim.drive_of(l, c), 40 * period + r, found, 0, '{0, 1, 2, 3, 4, 5, 6, 7}, 100);
            found++;
          end
    end
    wait_lanes(10000);
    wait_cycles(200);
    // stripes across a period boundary, in drive order over rows 38, 39, 0 and 1
    for (int k = 0; k < 6; k++) begin
      int rows [6] = '{38, 39, 0, 1, 39, 0};
      int row;
      row = rows[k];
      stripe = stim.stripe_on_row(row, stim.random_below(186));
      void'(stim.claim(period + ((row < 2) ? 1 : 0) + ((k >= 4) ? 2 : 0), stripe, k));
      stim.add_stripe_sector(period + ((row < 2) ? 1 : 0) + ((k >= 4) ? 2 : 0), stripe, k, stim.all_members(),
                        (k % 2 == 0) ? stim.random_below(10) : -1, stim.new_salt());
    end
    stim.sort_jobs();
    stim.emit(0, 0);
    drain(40000);
    check_registers();

    // a pass that ends with open entries, then a flush
    for (int k = 0; k < 12; k++) begin
      do begin
        stripe = stim.random_below(186);
        sector = stim.random_below(128);
      end while (!stim.claim(period + 3, stripe, sector));
      stim.add_stripe_sector(period + 3, stripe, sector, 10'(stim.random64()) & 10'h1FF, -1, stim.new_salt());
    end
    stim.sort_jobs();
    stim.emit(0, 0);
    drain(40000);
    flush_all();
    check_registers();

    // a map reloaded while the lanes are idle, then a clear, and the same chunk again
    setup_workload_map(1);
    stim.add_stripe_sector(stim.work_period, stim.work_first, 2, 10'h01F, -1, stim.new_salt());
    stim.emit(0, 0);
    wait_lanes(5000);
    wait_cycles(100);
    stim.work_first = (stim.work_first + 8 * (1 + stim.random_below(20))) % 192;
    stim.layout_spares();
    stim.work_stripes = stim.workload_layout(stim.work_row, stim.work_first);
    load_map(1, stim.work_row, stim.work_row);
    command(2'b01);
    wait_command(400);
    stim.add_workload_sectors(2, 1, 0);
    stim.emit(0, 0);
    drain(20000);
    flush_all();
    check_registers();

    // a map write alone drops the entries that the contexts keep: the row turns spare, so the
    // next sectors of every drive are folded and dropped
    stim.layout_spares();
    load_map(1, stim.work_row, stim.work_row);
    for (int l = 0; l < lanes; l++)
      for (int c = 0; c < 12; c++) begin
        for (int b = 0; b < 8; b++)
          stim.member_data[0][b] = stim.random_beat(stim.random64());
        stim.push_sector(l, stim.drive_of(l, c), 40 * stim.work_period + stim.work_row, 3, 0,
                         '{0, 1, 2, 3, 4, 5, 6, 7}, 0);
      end
    wait_lanes(5000);
    wait_cycles(200);
    check_registers();
    flush_all();
    check_registers();
  endtask

  // ------------------------------------------------------------------
  // clear, flush and the ageing walk

  // A clk_csr edge well away from every clk_core edge. A write started at such an edge crosses at
  // the same core edge, counted from it, in every trial.
  task automatic wait_csr_phase();
    real phase;
    do begin
      @(posedge clk_csr);
      phase = $realtime - period_ns / 2.0;
      phase = phase - period_ns * $floor(phase / period_ns);
    end while (phase < 0.2 * period_ns || phase > 0.5 * period_ns);
  endtask

  task automatic test_maintenance();
    power_on();
    setup_workload_map(0);

    // flush in mid-pass: what was accepted is carried to the banks, then every entry reported
    stim.add_workload_sectors(0, 12, 20);
    stim.emit(0, 0);
    wait_cycles(500 + stim.random_below(96));
    command(2'b10);
    wait_command(400);
    drain(40000);
    flush_all();
    check_registers();

    // clear in mid-pass, then a second pass over the same stripe-sectors
    stim.add_workload_sectors(0, 12, 0);
    stim.emit(0, 0);
    wait_cycles(500 + stim.random_below(96));
    command(2'b01);
    wait_command(400);
    wait_lanes(40000);
    flush_all();
    resynchronize();
    check_registers();
    stim.add_workload_sectors(0, 12, 0);
    stim.emit(0, 0);
    drain(40000);
    check_registers();

    // COMMAND reads each sequence while it runs; a clear cuts a flush short
    stim.add_workload_sectors(20, 6, 0);
    for (int l = 0; l < LANE_LIMIT; l++)
      for (int c = 0; c < 12; c++)
        for (int i = stim.jobs[16 * l + c].size() - 1; i >= 0; i--)
          if (stim.random_below(2) == 0)
            stim.jobs[16 * l + c].delete(i);
    stim.emit(0, 0);
    wait_lanes(40000);
    wait_cycles(100);
    begin
      bit [31:0] value;
      command(2'b10);
      csr_read(REG_COMMAND, value);
      if (value !== 32'h2)
        fail($sformatf("COMMAND reads %08h during a flush", value));
      command(2'b01);
      csr_read(REG_COMMAND, value);
      if (value[0] !== 1'b1)
        fail($sformatf("COMMAND reads %08h during a clear", value));
    end
    wait_command(400);
    drain(40000);

    // a flush during a clear is ignored
    command(2'b01);
    flush_ignored = 1;
    command(2'b10);
    flush_ignored = 0;
    wait_command(400);
    stim.add_workload_sectors(30, 4, 0);
    for (int l = 0; l < LANE_LIMIT; l++)
      for (int c = 0; c < 12; c++)
        for (int i = stim.jobs[16 * l + c].size() - 1; i >= 0; i--)
          if (stim.random_below(3) == 0)
            stim.jobs[16 * l + c].delete(i);
    stim.emit(0, 0);
    drain(40000);
    wait_cycles(1000);
    resynchronize();
    check_registers();
    flush_all();
    check_registers();

    // the first beats after a long idle time
    wait_cycles(2000);
    stim.add_workload_sectors(40, 1, 100);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // the walk frees a stranded entry, and not one that keeps being updated
    csr_write(REG_WALK_INTERVAL, 4);
    stim.add_stripe_sector(stim.work_period, stim.work_first, 100, 10'h1FF, -1, stim.new_salt());
    stim.emit(0, 0);
    wait_lanes(2000);
    stim.make_stripe_data(stim.work_period, stim.work_first + 1, 101, stim.new_salt());
    for (int m = 0; m < 10; m++) begin
      stim.add_members(stim.work_period, stim.work_first + 1, 101, 10'(1 << m));
      stim.emit(0, 0);
      wait_lanes(2000);
      wait_cycles(300);
    end
    wait_cycles(2600);
    drain(20000);
    csr_write(REG_WALK_INTERVAL, 0);
    check_registers();

    walk_spacing(2);
    flush_spacing();
    arrays_idle(16);
    flush_with_walk();
    lookup_across_clear(stim.work_period + 7);
  endtask

  // A flush ends with the walk on at any interval. The walk steps every bank in the same cycle and a
  // flush waits for eight quiet cycles in a row, so an interval below ten is the hazard. At two state
  // words every three cycles a flush reads its 256 words in 384 cycles, well inside the limit. At the
  // last interval nine members of 16 stripe-sectors are open, which the flush must report before the
  // walk can.
  task automatic flush_with_walk();
    localparam int LIMIT = 1000;
    for (int interval = 1; interval <= 10; interval++) begin
      longint start;
      longint length;
      csr_write(REG_WALK_INTERVAL, interval);
      if (interval == 10) begin
        add_stranded_pairs();
        stim.emit(0, 0);
        wait_lanes(4000);
      end
      wait_cycles(stim.random_below(2 * interval + 8));
      command(2'b10);
      start = ack_cycle;
      while (!all_ready_high() && cycle < start + LIMIT)
        @(posedge clk_core);
      length = cycle - start;
      $display("flush with the walk every %0d cycles: lane_ready back %0d cycles after csr_ack", interval, length);
      if (!all_ready_high()) begin
        fail($sformatf("a flush with the walk every %0d cycles did not end within %0d cycles", interval, LIMIT));
        // the flush ends once the walk stops, which keeps the rest of the run
        csr_write(REG_WALK_INTERVAL, 0);
      end
      wait_command(400);
      drain(20000);
    end
    csr_write(REG_WALK_INTERVAL, 0);
    check_registers();
  endtask

  // A lookup still outstanding when a clear begins fills its context (interface document, Clear and
  // initialization). On one drive, beat 0 of row R starts a lookup in cycle s and lane_ready falls for
  // a clear in cycle s + k. After the clear, beat 0 of R and in the next cycle beat 0 of row R2 follow.
  // With the map quiet the reply is seen from s + 9, so for k of 10 and more it came before the clear,
  // which invalidated it: R looks up again and R2 is dropped as busy. For k of 3 to 9 the reply fills
  // the context during the clear, R needs no lookup and R2 opens. A beat 0 of R in the last two
  // cycles before the fall (or in the cycle of the fall, in B0) is discarded before it looks up.
  task automatic lookup_across_clear(int period);
    localparam int LAST_GAP = 14;
    int rows [3];
    int drive;
    longint reach;
    longint gap;
    bit busy;
    string outcome [int];
    string text;

    drive = stim.drive_of(0, stim.random_below(12));
    for (int i = 0; i < 3; i++) begin
      rows[i] = (stim.work_row + 1 + i) % 40;
      load_map(0, rows[i], rows[i]);
    end

    // the beat of R offered at once gives the largest k, and each cycle of lead takes about one off
    clear_trial(drive, rows, period, 0, reach, busy);
    if (reach <= LAST_GAP)
      fail($sformatf("a clear written with beat 0 of R offered at once fell only %0d cycles after it", reach));
    for (longint lead = (reach > LAST_GAP) ? reach - LAST_GAP : 0; lead <= reach + 2; lead++) begin
      clear_trial(drive, rows, period, int'(lead), gap, busy);
      if (gap >= 0)
        outcome[gap] = {outcome.exists(gap) ? outcome[gap] : "", busy ? "b" : "o"};
    end
    text = "";
    foreach (outcome[k])
      text = {text, $sformatf(" %0d:%s", k, outcome[k])};
    $display("clear: beat 0 of R k cycles before lane_ready fell, then R2 after the clear:%s (k:outcome, b busy, o opened)", text);
`ifdef SCRUB_B0
    for (int k = 0; k <= LAST_GAP; k++)
`else
    for (int k = 1; k <= LAST_GAP; k++)
`endif
      if (!outcome.exists(k))
        fail($sformatf("no clear trial with beat 0 of R %0d cycles before lane_ready fell", k));
    resynchronize();
    check_registers();
  endtask

  // One trial: beat 0 of R0 first, so the context keeps R0's entry with nothing outstanding; then the
  // clear, with beat 0 of R offered lead cycles after the write starts
  task automatic clear_trial(int drive, int rows [3], int period, int lead, output longint gap, output bit busy);
    bit [39:0] tag;
    bit [31:0] value;
    stim.push_beat(0, stim.make_tag(drive, 40 * period + rows[0], 0, 0), stim.random_beat(stim.random64()), 0);
    wait_lanes(1000);
    wait_cycles(30);
    tag = stim.make_tag(drive, 40 * period + rows[1], 1, 0);
    transfer_cycle[tag] = -1;
    wait_csr_phase();
    fork
      command(2'b01);
      begin
        wait_cycles(lead);
        stim.push_beat(0, tag, stim.random_beat(stim.random64()), 0);
      end
    join
    wait_command(400);
    wait_lanes(1000);
    gap = (transfer_cycle[tag] < 0 || transfer_cycle[tag] > command_stop_cycle) ? -1 :
          command_stop_cycle - transfer_cycle[tag];
    transfer_cycle.delete(tag);

    csr_write(REG_LANE_DROPS, 0);
    stim.push_beat(0, stim.make_tag(drive, 40 * period + rows[1], 2, 0), stim.random_beat(stim.random64()), 0);
    stim.push_beat(0, stim.make_tag(drive, 40 * period + rows[2], 2, 0), stim.random_beat(stim.random64()), 0);
    wait_lanes(1000);
    wait_cycles(40);
    csr_read(REG_LANE_DROPS, value);
    busy = value[23:16] != 0;
    if (gap >= CLEAR_DISCARD && gap <= LOOKUP_SEND + LOOKUP_RETURN && busy)
      fail($sformatf("a lookup started %0d cycles before lane_ready fell for a clear did not fill its context", gap));
    if (gap >= 0 && (gap < CLEAR_DISCARD || gap > LOOKUP_SEND + LOOKUP_RETURN) && !busy)
      fail($sformatf("the entry of a lookup started %0d cycles before lane_ready fell for a clear outlived the clear", gap));
    lookup_drops(0, value);
  endtask

  // The walk visits one word every N cycles. Two stranded entries of each bank, 64 words apart
  // (sectors 48 + j and 112 + j of one stripe, in bank stripe ^ j), are reported at visits 64 N
  // apart, modulo a whole walk, so every bank's timer and step are checked.
  task automatic walk_spacing(int interval);
    longint seen [8][2];
    longint gap;
    longint walk_cycles;

    csr_write(REG_WALK_INTERVAL, interval);
    add_stranded_pairs();
    stim.emit(0, 0);
    watch_stranded_pairs(1200 * interval, seen);
    walk_cycles = 256 * interval;
    for (int j = 0; j < 8; j++) begin
      if (seen[j][0] < 0 || seen[j][1] < 0) begin
        fail($sformatf("the walk did not report both stranded entries of bank %0d", (stim.work_first ^ j) & 7));
        continue;
      end
      gap = (seen[j][1] > seen[j][0]) ? seen[j][1] - seen[j][0] : seen[j][0] - seen[j][1];
      gap = gap % walk_cycles;
      $display("walk: bank %0d reported stranded entries 64 words apart %0d cycles apart (modulo %0d)",
               (stim.work_first ^ j) & 7, gap, walk_cycles);
      if (!(gap >= 64 * interval - 4 && gap <= 64 * interval + 4) &&
          !(gap >= 192 * interval - 4 && gap <= 192 * interval + 4))
        fail($sformatf("walk steps of bank %0d are not %0d cycles apart: entries 64 words apart reported %0d cycles apart",
                       (stim.work_first ^ j) & 7, interval, gap));
    end
    drain(20000);
    csr_write(REG_WALK_INTERVAL, 0);
    check_registers();
  endtask

  // Nine members of sectors 48 + j and 112 + j of the work stripe, for j = 0 to 7: two stranded
  // entries 64 words apart in each bank
  function automatic void add_stranded_pairs();
    for (int j = 0; j < 8; j++) begin
      stim.add_stripe_sector(stim.work_period, stim.work_first, 48 + j, 10'h1FF, -1, stim.new_salt());
      stim.add_stripe_sector(stim.work_period, stim.work_first, 112 + j, 10'h1FF, -1, stim.new_salt());
    end
  endfunction

  // Cycles, counted from the call, at which the incomplete reports of the stranded pairs leave
  task automatic watch_stranded_pairs(longint limit, output longint seen [8][2]);
    longint waited;
    int found;
    for (int j = 0; j < 8; j++)
      seen[j] = '{-1, -1};
    waited = 0;
    found = 0;
    while (found < 16 && waited < limit) begin
      @(posedge clk_core);
      waited++;
      if (rpt_valid === 1'b1 && rpt_ready && rpt_data[63:62] == KIND_INCOMPLETE &&
          rpt_data[33:15] == 19'(stim.work_period) && rpt_data[14:7] == 8'(stim.work_first))
        for (int j = 0; j < 8; j++)
          for (int k = 0; k < 2; k++)
            if (rpt_data[6:0] == 7'(48 + 64 * k + j) && seen[j][k] < 0) begin
              seen[j][k] = waited;
              found++;
            end
    end
  endtask

  // A flush step, like a walk step, starts only while the report slot, the read stage and the write
  // stage hold at most one operation that may report (specification, Bank), so with no report
  // waiting a bank reads two state words every three cycles, and freeing an open entry takes its
  // port for one more cycle. Two stranded entries 64 words apart in each bank are therefore reported
  // 97 cycles apart by a flush: 64 steps at two a cycle pair, and one write.
  task automatic flush_spacing();
    longint seen [8][2];
    longint gap;

    add_stranded_pairs();
    stim.emit(0, 0);
    wait_lanes(4000);
    wait_cycles(64);
    fork
      command(2'b10);
      watch_stranded_pairs(4000, seen);
    join
    for (int j = 0; j < 8; j++) begin
      if (seen[j][0] < 0 || seen[j][1] < 0) begin
        fail($sformatf("the flush did not report both stranded entries of bank %0d", (stim.work_first ^ j) & 7));
        continue;
      end
      // The stripe drawn decides which of the pair lies first in the bank
      gap = seen[j][1] > seen[j][0] ? seen[j][1] - seen[j][0] : seen[j][0] - seen[j][1];
      $display("flush: bank %0d reported stranded entries 64 words apart %0d cycles apart",
               (stim.work_first ^ j) & 7, gap);
      if (gap < 93 || gap > 101)
        fail($sformatf("flush steps of bank %0d: entries 64 words apart reported %0d cycles apart, expected 97",
                       (stim.work_first ^ j) & 7, gap));
    end
    wait_command(400);
    drain(20000);
    check_registers();
  endtask

  // Arrays idle between scrub passes (Requirements, targets). With the lanes and the register port
  // quiet and the walk off, no macro has its chip enable high at a clock edge. With the walk on,
  // each visit to a free entry enables its bank's state memory for one edge and no other macro.
  task automatic arrays_idle(int interval);
    longint enables_start [3];
    longint state_edges;
    longint window;

    wait_cycles(100);
    enables_start = memory_preload::enables;
    wait_cycles(2000);
    for (int k = 0; k < 3; k++)
      if (memory_preload::enables[k] != enables_start[k])
        fail($sformatf("idle engine: %0s macros enabled at %0d clock edges in 2000 cycles",
                       k == 0 ? "map" : (k == 1 ? "signature" : "state"), memory_preload::enables[k] - enables_start[k]));

    csr_write(REG_WALK_INTERVAL, interval);
    wait_cycles(2 * interval);
    window = 64 * interval;
    enables_start = memory_preload::enables;
    wait_cycles(int'(window));
    state_edges = memory_preload::enables[memory_preload::ENABLES_STATE] - enables_start[memory_preload::ENABLES_STATE];
    $display("idle engine with the walk every %0d cycles: state memories enabled at %0d edges in %0d cycles",
             interval, state_edges, window);
    if (memory_preload::enables[memory_preload::ENABLES_MAP] != enables_start[memory_preload::ENABLES_MAP] ||
        memory_preload::enables[memory_preload::ENABLES_SIGNATURE] != enables_start[memory_preload::ENABLES_SIGNATURE])
      fail("idle engine with the walk on: a map or signature memory was enabled");
    if (state_edges < 8 * (window / interval) - 8 || state_edges > 8 * (window / interval) + 8)
      fail($sformatf("idle engine with the walk on: state memories enabled at %0d edges, expected %0d (one a visit)",
                     state_edges, 8 * (window / interval)));
    csr_write(REG_WALK_INTERVAL, 0);
    check_registers();
  endtask

  // ------------------------------------------------------------------
  // report back-pressure and the close queue at its limit

  // The k-th sector of a stripe whose entry sits in the given bank
  function automatic int sector_in_bank(int stripe, int bank, int k);
    return 8 * k + ((bank ^ stripe) & 7);
  endfunction

  // One sector of a drive of the workload row, for an entry in the given bank
  function automatic void add_bank_member(int drive, int bank, int k);
    bit [15:0] entry;
    int sector;
    entry = stim.layout[stim.work_row][drive];
    sector = sector_in_bank(entry[11:4], bank, k);
    stim.make_stripe_data(stim.work_period, entry[11:4], sector, stim.new_salt());
    stim.add_job(drive, 40 * stim.work_period + stim.work_row, sector, entry[3:0]);
  endfunction

  function automatic bit member_drive_of_lane(int lane, int c);
    return stim.layout[stim.work_row][12 * lane + c][3:0] < 10;
  endfunction

  // With rpt_ready low, mismatches in one bank fill the report path until that bank stops
  task automatic block_bank(int bank);
    ready_hold = 1;
    for (int k = 0; k < 12; k++) begin
      int stripe;
      stripe = stim.work_first + k % stim.work_stripes;
      stim.add_stripe_sector(stim.work_period, stripe, sector_in_bank(stripe, bank, k), stim.all_members(),
                             stim.random_below(10), stim.new_salt());
    end
    stim.emit(0, 0);
    wait_lanes(20000);
    wait_cycles(500);
  endtask

  // Spaced closes for the stopped bank, one per lane at a time. Returns how many each lane took
  // before lane_ready fell, which is the update path's room plus the ready threshold.
  task automatic fill_update_path(int bank, int limit [LANE_LIMIT], output int taken [LANE_LIMIT]);
    bit stopped [LANE_LIMIT];
    int next [LANE_LIMIT];
    for (int l = 0; l < LANE_LIMIT; l++) begin
      taken[l] = 0;
      stopped[l] = (l >= lanes);
      next[l] = 0;
    end
    for (int step = 0; step < 48; step++) begin
      bit any;
      any = 0;
      for (int l = 0; l < lanes; l++)
        if (!stopped[l] && taken[l] < limit[l]) begin
          while (!member_drive_of_lane(l, next[l] % 12))
            next[l]++;
          add_bank_member(12 * l + next[l] % 12, bank, 12 + (next[l] / 12) % 2);
          next[l]++;
          taken[l]++;
          any = 1;
        end
      if (!any)
        break;
      stim.emit(0, 0);
      wait_lanes(200);
      wait_cycles(40);
      for (int l = 0; l < lanes; l++)
        if (lane_ready[l] !== 1'b1)
          stopped[l] = 1;
    end
  endtask

  // Finding: the close queue must hold the closes still in flight when lane_ready falls. With the
  // update path full and the close queue empty, ten back-to-back closes take it to exactly eight.
  task automatic test_queue_boundary();
    int bank;
    int no_limit [LANE_LIMIT];
    int taken [LANE_LIMIT];
    int room [LANE_LIMIT];
    int low [LANE_LIMIT];

    bank = stim.random_below(8);
    for (int l = 0; l < LANE_LIMIT; l++)
      no_limit[l] = 1000;

    // measure the room once
    block_bank(bank);
    fill_update_path(bank, no_limit, taken);
    for (int l = 0; l < lanes; l++) begin
      if (lane_ready[l] === 1'b1)
        fail($sformatf("lane %0d never stopped while its updates waited for a stopped bank", l));
      room[l] = taken[l] - READY_THRESHOLD;
      $display("lane %0d: the update path holds %0d closes behind a stopped bank", l, room[l]);
    end
    ready_hold = 0;
    drain(100000);
    flush_all();
    check_registers();

    // again, filled to the room, then a burst of aligned closes
    block_bank(bank);
    fill_update_path(bank, room, taken);
    for (int l = 0; l < lanes; l++) begin
      if (lane_ready[l] !== 1'b1)
        fail($sformatf("lane %0d stopped before its update path was full", l));
      low[l] = 0;
      for (int c = 0; c < 12; c++)
        if (member_drive_of_lane(l, c))
          add_bank_member(12 * l + c, bank, 14);
    end
    stim.emit(0, 0);
    repeat (200) begin
      @(posedge clk_core);
      for (int l = 0; l < lanes; l++)
        if (lane_ready[l] !== 1'b1)
          low[l]++;
    end
    for (int l = 0; l < lanes; l++)
      if (low[l] < 100)
        fail($sformatf("lane %0d was ready for %0d of 200 cycles behind a full update path", l, 200 - low[l]));
    ready_hold = 0;
    drain(100000);
    flush_all();
    check_registers();

    queue_threshold(bank);
  endtask

  function automatic int spare_context(int lane);
    for (int c = 0; c < 12; c++)
      if (!member_drive_of_lane(lane, c))
        return c;
    return -1;
  endfunction

  // The room of the update path hides the threshold, since a lane with threshold 2 and one more
  // place there stops after as many closes. Spare sectors show it: they leave the close queue
  // without room, unless a close waits at its head. Behind a stopped bank, closes and spare
  // sectors in turn are held from the first close that finds no room, so the third held entry,
  // on which lane_ready falls, is a close. In B0 it falls on the second, a spare sector.
  task automatic queue_threshold(int bank);
    bit stopped [LANE_LIMIT];
    bit last_spare [LANE_LIMIT];
    int spare [LANE_LIMIT];
    int closes [LANE_LIMIT];
    int chunk;

    chunk = 40 * stim.work_period + stim.work_row;
    for (int l = 0; l < LANE_LIMIT; l++) begin
      stopped[l] = (l >= lanes);
      closes[l] = 0;
      spare[l] = (l < lanes) ? spare_context(l) : 0;
      if (spare[l] < 0)
        fail($sformatf("lane %0d has no spare drive on the workload row", l));
    end
    block_bank(bank);
    for (int step = 0; step < 100; step++) begin
      bit any;
      any = 0;
      for (int l = 0; l < lanes; l++)
        if (!stopped[l]) begin
          last_spare[l] = step % 2;
          if (last_spare[l])
            stim.add_spare(12 * l + spare[l], chunk, step % 128);
          else begin
            int members [$];
            for (int c = 0; c < 12; c++)
              if (member_drive_of_lane(l, c))
                members.push_back(c);
            add_bank_member(12 * l + members[closes[l] % members.size()], bank,
                            12 + (closes[l] / members.size()) % 4);
            closes[l]++;
          end
          any = 1;
        end
      if (!any)
        break;
      stim.emit(0, 0);
      wait_lanes(200);
      wait_cycles(40);
      for (int l = 0; l < lanes; l++)
        if (!stopped[l] && lane_ready[l] !== 1'b1) begin
          stopped[l] = 1;
`ifdef SCRUB_B0
          // with threshold two the second held entry, a spare sector, drops lane_ready
          if (!last_spare[l])
            fail($sformatf("lane %0d kept lane_ready with two entries held, a close and a spare sector", l));
`else
          if (last_spare[l])
            fail($sformatf("lane %0d dropped lane_ready with two entries held, a close and a spare sector", l));
`endif
        end
    end
    for (int l = 0; l < lanes; l++)
      if (!stopped[l])
        fail($sformatf("lane %0d never stopped behind a stopped bank", l));
    ready_hold = 0;
    drain(100000);
    flush_all();
    check_registers();
  endtask

  // Each bank takes the lanes round-robin. Collisions from every lane pile up behind one
  // open entry while rpt_ready is low, and once it rises their reports must alternate between the
  // lanes, since one bank's reports leave in the order in which it took the updates.
  task automatic bank_rotation();
    int stripe;
    int sector;
    int period;
    int member [LANE_LIMIT];
    int order [$];
    int left [LANE_LIMIT];
    int run;
    longint waited;

    stripe = stim.work_first;
    sector = stim.random_below(16);
    period = stim.work_period + 1 + stim.random_below(1000);
    for (int l = 0; l < lanes; l++) begin
      member[l] = -1;
      for (int m = 9; m >= 0; m--)
        if (stim.lane_of(stim.member_drive[stripe][m]) == l)
          member[l] = m;
    end

    // the entry, opened long before the collisions
    stim.make_stripe_data(period, stripe, sector, stim.new_salt());
    stim.add_members(period, stripe, sector, 10'(1 << member[0]));
    stim.emit(0, 0);
    wait_lanes(2000);
    wait_cycles(200);

    // twelve collisions from each lane, in later periods
    ready_hold = 1;
    for (int k = 0; k < 12; k++)
      for (int l = 0; l < lanes; l++) begin
        stim.make_stripe_data(period + 1 + 100 * l + k, stripe, sector, stim.new_salt());
        stim.add_members(period + 1 + 100 * l + k, stripe, sector, 10'(1 << member[l]));
      end
    stim.emit(0, 0);
    wait_lanes(5000);
    wait_cycles(300);
    ready_hold = 0;

    waited = 0;
    while (order.size() < 12 * lanes && waited < 5000) begin
      @(posedge clk_core);
      waited++;
      if (rpt_valid === 1'b1 && rpt_ready && rpt_data[63:62] == KIND_COLLISION &&
          rpt_data[14:0] == {8'(stripe), 7'(sector)})
        order.push_back((int'(rpt_data[33:15]) - period - 1) / 100);
    end
    if (order.size() < 12 * lanes)
      fail($sformatf("%0d of %0d collision reports left the port", order.size(), 12 * lanes));
    for (int l = 0; l < LANE_LIMIT; l++)
      left[l] = (l < lanes) ? 12 : 0;
    run = 0;
    foreach (order[i]) begin
      bit others;
      run = (i > 0 && order[i] == order[i-1]) ? run + 1 : 1;
      others = 0;
      for (int l = 0; l < lanes; l++)
        if (l != order[i] && left[l] > 0)
          others = 1;
      if (run > 2 && others) begin
        fail($sformatf("bank took %0d updates in a row from lane %0d while another lane waited", run, order[i]));
        break;
      end
      left[order[i]]--;
    end
    drain(20000);
    flush_all();
    check_registers();
  endtask

  task automatic test_queue();
    int low_cycles;
    longint start;

    power_on();
    setup_workload_map(0);
    for (int l = 0; l < lanes; l++)
      wait_for_ready[l] = (l % 2 == 1);
    ready_hold = 1;
    stim.add_workload_sectors(0, 24, 100);
    stim.emit(0, 0);

    // the banks stop behind a full report queue, and the lanes with them
    low_cycles = 0;
    start = cycle;
    while (cycle < start + 3000) begin
      @(posedge clk_core);
      if (!all_ready_high())
        low_cycles++;
    end
    if (low_cycles < 1000)
      fail($sformatf("lane_ready was low for only %0d of 3000 cycles with rpt_ready low", low_cycles));
    if (reports != 0)
      fail("a report transferred while rpt_ready was low");

    // release the reports slowly
    ready_hold = 0;
    ready_percent = 30;
    drain(100000);
    ready_percent = 100;
    check_registers();

    test_queue_boundary();
    bank_rotation();

    // aligned closes with bursts of back-pressure
    for (int l = 0; l < lanes; l++)
      wait_for_ready[l] = 0;
    stim.add_workload_sectors(24, 16, 50);
    stim.emit(0, 0);
    fork
      begin
        while (!lanes_idle()) begin
          ready_hold = 1;
          wait_cycles(50 + stim.random_below(300));
          ready_hold = 0;
          wait_cycles(20 + stim.random_below(100));
        end
        ready_hold = 0;
      end
    join
    drain(100000);
    check_registers();
  endtask

  // ------------------------------------------------------------------
  // rst_core_n

  task automatic test_resets();
    bit [31:0] value;

    power_on();

    // a reset in the initialization that follows a reset
    for (int k = 0; k < 3; k++) begin
      pulse_core_reset(4);
      wait_cycles(20 + 100 * k + stim.random_below(40));
      pulse_core_reset(4);
      wait_ready(2000);
    end
    setup_workload_map(0);

    // a report on offer is withdrawn by the reset
    ready_hold = 1;
    stim.add_workload_sectors(0, 2, 100);
    stim.emit(0, 0);
    wait_lanes(20000);
    wait_cycles(200);
    #(stim.random_below(700) / 1000.0);
    pulse_core_reset(4);
    ready_hold = 0;
    wait_ready(2000);
    drain(20000);
    check_registers();

    // rst_core_n in each cycle around the beats of a sector
    for (int k = -2; k < 18; k++) begin
      stim.add_short_streams(2 + 2 * (k + 2));
      stim.emit(0, 0);
      @(posedge clk_core);
      if (k > 0)
        wait_cycles(k);
      #(stim.random_below(700) / 1000.0);
      pulse_core_reset(4);
      wait_ready(2000);
      wait_lanes(20000);
      flush_all();
      check_registers();
    end

    // a reset in mid-pass, then a new pass over the same stripe-sectors
    stim.add_workload_sectors(60, 8, 0);
    stim.emit(0, 0);
    wait_cycles(300 + stim.random_below(200));
    fork
      begin
        #(stim.random_below(700) / 1000.0);
        pulse_core_reset(4 + stim.random_below(3));
      end
      begin
        csr_read(REG_RETIRED, value);
      end
    join
    abort_lanes();
    wait_ready(2000);
    wait_lanes(2000);
    wait_cycles(10);
    stim.add_workload_sectors(60, 8, 0);
    stim.emit(0, 0);
    drain(40000);
    check_registers();
    flush_all();
    check_registers();

    // an access and a beat in the first cycle after the reset ends
    stim.add_workload_sectors(70, 1, 100);
    pulse_core_reset(4);
    fork
      stim.emit(0, 0);
      begin
        csr_read(REG_COMMAND, value);
        if (value !== 32'h1)
          fail($sformatf("COMMAND reads %08h right after rst_core_n, expected initialization", value));
      end
    join
    drain(20000);
    check_registers();

`ifdef SCRUB_B0
    status_both_core_reset();
`endif
  endtask

  // ------------------------------------------------------------------
  // resets against register transfers

  // A write cut by rst_csr_n may or may not have taken effect
  task automatic write_cut_by_csr_reset(bit [31:0] data, int delay_cycles, bit with_core);
    bit [31:0] previous;
    bit [31:0] after;
    bit [31:0] unused;
    bit done;
    previous = model.map_low;
    fork
      csr_access(1'b1, REG_MAP_WDATA_LO, data, unused, done);
      begin
        #(0.01 + delay_cycles * period_ns);
        fork
          pulse_csr_reset(2);
          if (with_core)
            pulse_core_reset(4);
        join
      end
    join
    csr_read(REG_MAP_WDATA_LO, after);
    if (!with_core && !done) begin
      if (after === data)
        model.write(REG_MAP_WDATA_LO, data, cycle);
      else if (after !== previous)
        fail($sformatf("MAP_WDATA_LO reads %08h after a cut write of %08h over %08h", after, data, previous));
    end else if (with_core && !done) begin
      if (after !== previous && after !== data)
        fail($sformatf("MAP_WDATA_LO reads %08h after resets cut a write of %08h over %08h", after, data, previous));
      if (after === data)
        model.write(REG_MAP_WDATA_LO, data, cycle);
    end else if (after !== model.map_low)
      fail($sformatf("MAP_WDATA_LO reads %08h, expected %08h", after, model.map_low));
  endtask

  // rst_core_n alone during a write: done before the reset, or performed after it
  task automatic write_across_core_reset(bit [31:0] data, int delay_cycles);
    bit [31:0] after;
    bit [31:0] unused;
    bit done;
    fork
      csr_access(1'b1, REG_MAP_WDATA_LO, data, unused, done);
      begin
        #(0.01 + delay_cycles * period_ns);
        pulse_core_reset(4);
      end
    join
    if (!done)
      fail("rst_core_n alone abandoned a register write");
    csr_read(REG_MAP_WDATA_LO, after);
    if (after !== model.map_low)
      fail($sformatf("MAP_WDATA_LO reads %08h after rst_core_n during a write of %08h, expected %08h",
                     after, data, model.map_low));
  endtask

  task automatic test_csr_resets();
    power_on();
    setup_workload_map(0);
    csr_write(REG_MAP_WDATA_LO, 32'(stim.random64()));

    // rst_csr_n in each core cycle of a write, with the lanes busy
    stim.add_workload_sectors(0, 40, 10);
    stim.emit(0, 0);
    for (int k = 0; k < 48; k++) begin
      @(posedge clk_csr);
      write_cut_by_csr_reset(32'hC0DE_0000 + k, k, 0);
    end
    drain(40000);
    check_registers();

    // rst_core_n in each core cycle of a write
    for (int k = 0; k < 48; k++) begin
      @(posedge clk_csr);
      write_across_core_reset(32'hACE0_0000 + k, k);
      wait_ready(2000);
    end
    check_registers();

    // both resets at their minimum length
    for (int k = 0; k < 48; k += 1) begin
      @(posedge clk_csr);
      write_cut_by_csr_reset(32'hB07B_0000 + k, k, 1);
      wait_ready(2000);
    end
    check_registers();
    stim.add_workload_sectors(50, 2, 50);
    stim.emit(0, 0);
    drain(20000);
    check_registers();
    map_write_across_core_reset();

`ifdef SCRUB_B0
    status_both_csr_reset();
`endif
  endtask

  // A map word read back through the register port
  task automatic read_map_word(bit [8:0] address, output bit [63:0] value);
    csr_write(REG_MAP_ADDR, {23'd0, address});
    csr_read(REG_MAP_RDATA_LO, value[31:0]);
    csr_read(REG_MAP_RDATA_HI, value[63:32]);
  endtask

  task automatic expect_map_word(bit [8:0] address, bit [63:0] expected, string when);
    bit [63:0] value;
    read_map_word(address, value);
    if (value !== expected)
      fail($sformatf("map word %0d:%0d reads %016h %s, expected %016h", address[8], address[7:0], value, when,
                     expected));
  endtask

  // A core reset during a map write sequence lands the write in the word that it was aimed at. The map
  // address and write data keep their values through the reset, and a MAP_WDATA_HI write that the reset
  // met is performed after it (interface document, Resets). In three rounds of four rst_core_n falls
  // during the MAP_WDATA_HI access, one core cycle later each time, so the first 48 cycles of the
  // access are covered. In the fourth it comes between the MAP_WDATA_LO and MAP_WDATA_HI writes. Word
  // 0:0 and the rest of the map must not change.
  task automatic map_write_across_core_reset();
    localparam int ROUNDS = 64;
    bit [63:0] origin;
    bit [31:0] unused;
    bit done;
    int work_words [int];
    int delay;
    int before_ack;

    // the whole map in known words, the workload row kept for later passes
    for (int memory = 0; memory < 2; memory++)
      for (int group = 0; group < 6; group++)
        work_words[256 * memory + 6 * stim.work_row + group] = 1;
    for (int memory = 0; memory < 2; memory++)
      for (int word = 0; word < 256; word++)
        if (!work_words.exists(256 * memory + word)) begin
          memory_preload::map_image[memory][word] = stim.random64();
          memory_preload::map_write[memory][word] = 1;
          model.map[memory][word] = memory_preload::map_image[memory][word];
        end
    memory_preload::map_generation++;
    wait_cycles(4);
    origin = model.map[0][0];

    delay = 0;
    before_ack = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      bit [8:0] address;
      bit [63:0] value;
      bit during;
      do
        address = {1'b1, 8'(1 + stim.random_below(255))};
      while (work_words.exists(address));
      value = stim.random64();
      during = (round % 4 != 3);
      csr_write(REG_MAP_ADDR, {23'd0, address});
      csr_write(REG_MAP_WDATA_LO, value[31:0]);
      if (during) begin
        @(posedge clk_csr);
        fork
          csr_access(1'b1, REG_MAP_WDATA_HI, value[63:32], unused, done);
          begin
            #(0.01 + delay * period_ns);
            if (csr_ack !== 1'b1)
              before_ack++;
            pulse_core_reset(4);
          end
        join
        delay++;
        if (!done)
          fail("rst_core_n alone abandoned a MAP_WDATA_HI write");
      end else begin
        wait_cycles(stim.random_below(20));
        pulse_core_reset(4);
        wait_ready(2000);
        csr_write(REG_MAP_WDATA_HI, value[63:32]);
      end
      wait_ready(2000);
      csr_check(REG_MAP_ADDR);
      csr_check(REG_MAP_WDATA_LO);
      csr_check(REG_MAP_WDATA_HI);
      expect_map_word(address, value, $sformatf("after rst_core_n %s its MAP_WDATA_HI write", during ? "during" : "before"));
      expect_map_word(0, origin, $sformatf("after rst_core_n met a write of word %0d:%0d", address[8], address[7:0]));
    end
    $display("map: rst_core_n fell before csr_ack of the MAP_WDATA_HI write in %0d of %0d rounds", before_ack, delay);
    if (before_ack < delay * 3 / 4)
      fail($sformatf("rst_core_n fell before csr_ack in only %0d of %0d rounds", before_ack, delay));

    // every other word as it was
    for (int memory = 0; memory < 2; memory++)
      for (int word = 0; word < 256; word++) begin
        csr_write(REG_MAP_ADDR, 256 * memory + word);
        csr_check(REG_MAP_RDATA_LO);
        csr_check(REG_MAP_RDATA_HI);
      end
    check_registers();
  endtask

  // ------------------------------------------------------------------
  // resets from a random state and in random traffic

  task automatic test_random_start();
    // minimum lengths straight from the power-up state
    #(1.0 + stim.random_below(5000) / 1000.0);
    fork
      pulse_core_reset(4);
      pulse_csr_reset(2);
    join
    power_on_after_reset();
    setup_workload_map(0);
    for (int round = 0; round < 10; round++) begin
      int choice;
      stim.add_workload_sectors(4 * round, 4, 30);
      stim.emit(stim.random_below(2) ? 0 : 10, 3);
      wait_cycles(stim.random_below(400));
      #(stim.random_below(5000) / 1000.0);
      choice = stim.random_below(3);
      case (choice)
        0: pulse_core_reset(4);
        1: pulse_csr_reset(2);
        default:
          fork
            pulse_core_reset(4);
            begin
              #(stim.random_below(3000) / 1000.0);
              pulse_csr_reset(2);
            end
          join
      endcase
      if (choice != 1)
        abort_lanes();
      wait_ready(2000);
      drain(40000);
      flush_all();
      check_registers();
    end
  endtask

  task automatic power_on_after_reset();
    bit [31:0] id;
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

  // ------------------------------------------------------------------
  // random traffic

  task automatic test_random();
    int period;
    int intruders;
    power_on();
    intruders = 0;
    stim.random_layout(4);
    load_map(0, 0, 39);
    for (int round = 0; round < 6; round++) begin
      period = 1 + stim.random_below(400000);
      for (int l = 0; l < lanes; l++)
        wait_for_ready[l] = stim.random_below(2);
      ready_percent = 40 + stim.random_below(61);
      for (int k = 0; k < 24; k++) begin
        int stripe;
        int sector;
        bit [9:0] members;
        do begin
          stripe = stim.random_below(188);
          sector = stim.random_below(128);
        end while (!stim.claim(period, stripe, sector));
        members = (stim.random_below(3) == 0) ? 10'(stim.random64()) : stim.all_members();
        stim.add_stripe_sector(period, stripe, sector, members,
                          (stim.random_below(3) == 0) ? stim.random_below(10) : -1, stim.new_salt());
        if (k % 6 == 0 && members != 0) begin
          int member;
          do
            member = stim.random_below(10);
          while (!members[member]);
          stim.intrude(period, stripe, sector, member);
          intruders++;
        end
      end
      stim.sort_jobs();
      stim.emit(stim.random_below(40), 1 + stim.random_below(6));
      drain(60000);
      if (round % 2 == 1) begin
        flush_all();
        stim.batch_slot.delete();
      end
      check_registers();
    end
    ready_percent = 100;
    flush_all();
    check_registers();
    $display("random: %0d single updates of another tag sent at entries of their batch, %0d updates that may have met their bank ahead of another lane's",
             intruders, model.races);
  endtask

  // ------------------------------------------------------------------
  // requests that meet on one resource

  localparam int COLLISION_ROW = 5;
  localparam int COLLISION_STRIPE = 40;
  localparam int FOREIGN_ROW = 10;
  localparam int LOOKUP_FIRST_ROW = 20;
  localparam int LOOKUP_STRIPE = 128;
  localparam int RACE_ROW = 30;
  localparam int RACE_STRIPE = 96;
  localparam int RACE_REACH = 64;

  // Lookup targets: the highest context that the lane's own group gives, on lane 0 and lane 1, one
  // on each map memory
  function automatic int lookup_target(int lane);
    return (lane == 0) ? 11 : 22;
  endfunction

  // Stripes of the four lookup rows differ in bits [2:0] alone, so no two of their entries collide.
  // The two race stripes have members 0 to 4 on lane 0 and 5 to 9 on lane 1.
  function automatic void contention_layout();
    stim.layout_spares();
    for (int m = 0; m < 10; m++)
      stim.layout_place(COLLISION_ROW, m, COLLISION_STRIPE, m);
    for (int s = 0; s < 2; s++)
      for (int m = 0; m < 5; m++) begin
        stim.layout_place(RACE_ROW, 5 * s + m, RACE_STRIPE + s, m);
        stim.layout_place(RACE_ROW, 12 + 5 * s + m, RACE_STRIPE + s, 5 + m);
      end
    stim.work_row = FOREIGN_ROW;
    stim.work_first = 64;
    stim.work_stripes = stim.workload_layout(FOREIGN_ROW, stim.work_first);
    for (int r = 0; r < 4; r++)
      for (int l = 0; l < 2; l++)
        stim.layout_place(LOOKUP_FIRST_ROW + r, lookup_target(l), LOOKUP_STRIPE + 4 * l + r, 3);
  endfunction

  // Beats of drives 48 to 63 between the beats of served sectors, on every lane, so they also come
  // in the same cycles as served beats of the other lanes
  task automatic foreign_beside_served(int period);
    int sent [LANE_LIMIT];
    stim.work_period = period;
    stim.add_workload_sectors(0, 3, 50);
    stim.emit(0, 0);
    for (int l = 0; l < lanes; l++) begin
      sent[l] = 0;
      for (int i = stim.lane_out[l].size(); i >= 0; i--)
        if (stim.random_below(3) == 0) begin
          scrub_stimulus::lane_beat_t item;
          item.gap = 0;
          item.tag = stim.make_tag(48 + stim.random_below(16), stim.random_below(1 << 24), stim.random_below(128),
                                   stim.random_below(8));
          item.data = stim.random_beat(stim.random64());
          stim.lane_out[l].insert(i, item);
          sent[l]++;
        end
      $display("foreign: lane %0d: %0d beats of drives 48 to 63 among %0d", l, sent[l], stim.lane_out[l].size());
    end
    drain(20000);
    check_registers();
  endtask

  // Members of the collision stripe-sector in one period, on their own contexts of lane 0. Beats go
  // context by context, so the sectors close in consecutive cycles.
  task automatic collision_members(int period, int sector, bit [63:0] salt, bit [9:0] members);
    stim.make_stripe_data(period, COLLISION_STRIPE, sector, salt);
    stim.add_members(period, COLLISION_STRIPE, sector, members);
  endtask

  // An entry open for period p takes updates of periods p+1 to p+3, which hash to the same entry
  // with other tags. The colliding runs reach the bank back to back, once behind an update whose
  // write is pending and once on their own, and may merge into fewer collision reports. Then the
  // tenth member retires the entry with the next tag's updates right behind it.
  task automatic collisions_merged(int period);
    int sector;
    bit [63:0] salt;
    sector = stim.random_below(128);
    salt = stim.new_salt();

    collision_members(period, sector, salt, 10'h3C0);
    stim.emit(0, 0);
    drain(20000);

    // one update of the open tag, its write pending while three colliding updates arrive
    collision_members(period, sector, salt, 10'h002);
    collision_members(period + 1, sector, stim.new_salt(), 10'h01C);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // four colliding updates alone
    collision_members(period + 2, sector, stim.new_salt(), 10'h00F);
    stim.emit(0, 0);
    drain(20000);
    check_registers();

    // the tenth member, then two updates of another tag open the entry it frees
    collision_members(period, sector, salt, 10'h01D);
    stim.emit(0, 0);
    drain(20000);
    collision_members(period, sector, salt, 10'h020);
    collision_members(period + 3, sector, stim.new_salt(), 10'h0C0);
    stim.emit(0, 0);
    drain(20000);
    check_registers();
    flush_all();
    check_registers();
  endtask

  // Drop counters of a lane, checked against the outcomes that the model keeps, then cleared
  task automatic lookup_drops(int lane, output bit [31:0] value);
    string text;
    csr_read(REG_LANE_DROPS + 12'(4 * lane), value);
    if (!model.check_read(REG_LANE_DROPS + 12'(4 * lane), value, text))
      fail(text);
    csr_write(REG_LANE_DROPS + 12'(4 * lane), 0);
  endtask

  // Beat 0 of another row against the lookup of the context's previous beat 0, at each offset in
  // cycles. The quiet pass has no other lookup. The loaded pass starts lookups in the lower
  // contexts of the lane before and after the target's, which all go first, so its reply comes
  // late. Rows alternate between trials, so every first beat 0 makes a new lookup.
  task automatic lookup_offsets(int period, bit loaded, int first_offset, int last_offset, int first_sector);
    string outcome [LANE_LIMIT];
    for (int l = 0; l < 2; l++)
      outcome[l] = "";
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      int first_row;
      int second_row;
      int sector;
      first_row = LOOKUP_FIRST_ROW + 2 * (offset % 2);
      second_row = first_row + 1;
      sector = first_sector + offset - first_offset;
      for (int l = 0; l < 2; l++) begin
        int drive;
        int context_count;
        int position;
        drive = lookup_target(l);
        context_count = drive % 12;
        if (loaded)
          for (int c = context_count / 2; c < context_count; c++)
            stim.push_beat(l, stim.make_tag(12 * l + c, 40 * period + first_row, sector, 0),
                           stim.random_beat(stim.random64()), 0);
        stim.push_beat(l, stim.make_tag(drive, 40 * period + first_row, sector, 0), stim.random_beat(stim.random64()), 0);
        position = 0;
        if (loaded)
          for (int c = 0; c < context_count / 2; c++) begin
            stim.push_beat(l, stim.make_tag(12 * l + c, 40 * period + first_row, sector, 0),
                           stim.random_beat(stim.random64()), 0);
            position++;
          end
        else
          for (int b = 1; b < 8 && b < offset; b++) begin
            stim.push_beat(l, stim.make_tag(drive, 40 * period + first_row, sector, b), stim.random_beat(stim.random64()), 0);
            position++;
          end
        stim.push_beat(l, stim.make_tag(drive, 40 * period + second_row, sector, 0), stim.random_beat(stim.random64()),
                       offset - position - 1);
        for (int b = 1; b < 8; b++)
          stim.push_beat(l, stim.make_tag(drive, 40 * period + second_row, sector, b), stim.random_beat(stim.random64()), 0);
      end
      wait_lanes(2000);
      wait_cycles(60);
      for (int l = 0; l < 2; l++) begin
        bit [31:0] value;
        lookup_drops(l, value);
        outcome[l] = {outcome[l], (value[23:16] != 0) ? "b" : "o"};
      end
    end
    for (int l = 0; l < 2; l++)
      $display("lookup: lane %0d %s pass, offsets %0d to %0d: %s (b busy, o opened)", l, loaded ? "loaded" : "quiet",
               first_offset, last_offset, outcome[l]);
    drain(20000);
    check_registers();
  endtask

  // Trial t of a race batch has its own entry: the 128 sectors of the first race stripe, then
  // sector 0 of the second, whose bank bits differ
  function automatic int race_stripe(int trial);
    return RACE_STRIPE + trial / 128;
  endfunction

  function automatic int race_member(int lane);
    return (lane == 0) ? 4 : 9;
  endfunction

  function automatic bit [39:0] race_tag(int lane, int period, int trial, int beat);
    return stim.make_tag(stim.member_drive[race_stripe(trial)][race_member(lane)], 40 * period + RACE_ROW,
                         trial % 128, beat);
  endfunction

  // One member of a trial's stripe-sector, its first beat after a gap
  task automatic race_member_beats(int lane, int period, int trial, int gap);
    for (int b = 0; b < 8; b++)
      stim.push_beat(lane, race_tag(lane, period, trial, b), stim.member_data[race_member(lane)][b],
                     (b == 0) ? gap : 0);
  endtask

  // The reference lane's member in period p and the other lane's member in period p+1 meet at the
  // trial's entry with different tags. The other's last beat transfers offset cycles after the
  // reference's, measured at the port.
  task automatic race_pair(int period, int trial, int reference, int offset, bit [63:0] salt,
                           output longint measured);
    bit [39:0] first_tag;
    bit [39:0] second_tag;
    first_tag = race_tag(reference, period, trial, 7);
    second_tag = race_tag(1 - reference, period + 1, trial, 7);
    transfer_cycle[first_tag] = -1;
    transfer_cycle[second_tag] = -1;
    stim.make_stripe_data(period, race_stripe(trial), trial % 128, salt);
    race_member_beats(reference, period, trial, (offset < 0) ? -offset : 0);
    stim.make_stripe_data(period + 1, race_stripe(trial), trial % 128, stim.new_salt());
    race_member_beats(1 - reference, period + 1, trial, (offset > 0) ? offset : 0);
    wait_lanes(2000);
    measured = transfer_cycle[second_tag] - transfer_cycle[first_tag];
    transfer_cycle.delete(first_tag);
    transfer_cycle.delete(second_tag);
  endtask

  // An update of another tag from the other lane at every offset around the update that opens an
  // entry (tenth = 0) or around the entry's tenth member (tenth = 1). Each trial has its own entry,
  // and reports and RETIRED are checked after each one. The outcome is r where the reference update
  // met the entry first and o where the other tag did.
  task automatic race_offsets(int period, bit tenth, int reference);
    bit [63:0] salts [$];
    string outcome;
    int hit;

    // every race context looks its row up before the trials
    for (int s = 0; s < 2; s++)
      stim.add_stripe_sector(period - 1, RACE_STRIPE + s, 1, stim.all_members(), -1, stim.new_salt());
    for (int t = 0; t < 2 * RACE_REACH + 1; t++) begin
      salts.push_back(stim.new_salt());
      if (tenth) begin
        stim.make_stripe_data(period, race_stripe(t), t % 128, salts[t]);
        stim.add_members(period, race_stripe(t), t % 128, stim.all_members() & ~(10'(1) << race_member(reference)));
      end
    end
    stim.emit(0, 0);
    drain(60000);
    check_registers();

    outcome = "";
    hit = 0;
    keep_reports = 1;
    for (int t = 0; t < 2 * RACE_REACH + 1; t++) begin
      longint measured;
      int collided;
      int offset;
      offset = t - RACE_REACH;
      reports_seen.delete();
      race_pair(period, t, reference, offset, salts[t], measured);
      if (measured != offset)
        fail($sformatf("race trial meant for offset %0d transferred at offset %0d", offset, measured));
      else
        hit++;
      drain(20000);
      csr_check(REG_RETIRED);
      collided = -1;
      foreach (reports_seen[i])
        if (reports_seen[i][63:62] == KIND_COLLISION &&
            reports_seen[i][14:0] == {8'(race_stripe(t)), 7'(t % 128)}) begin
          if (collided >= 0)
            fail($sformatf("two collision reports in the race trial at offset %0d", offset));
          collided = int'(reports_seen[i][33:15]) - period;
        end
      // Around the opening one of the two collides. Around the tenth member only the other tag
      // can collide, and it opens a new entry when it comes second.
      if (tenth ? collided < 0 : collided == 1)
        outcome = {outcome, "r"};
      else if (tenth ? collided == 1 : collided == 0)
        outcome = {outcome, "o"};
      else begin
        outcome = {outcome, "?"};
        fail($sformatf("race trial at offset %0d gave no outcome that an order explains", offset));
      end
    end
    keep_reports = 0;
    $display("race: %s, reference on lane %0d, other tag on lane %0d, offsets %0d to %0d (%0d hit): %s (r reference first, o other first)",
             tenth ? "tenth member" : "opening", reference, 1 - reference, -RACE_REACH, RACE_REACH, hit, outcome);
    flush_all();
    check_registers();
  endtask

  task automatic test_contention();
    int period;
    power_on();
    contention_layout();
    load_map(0, 0, 39);
    period = 1 + stim.random_below(400000);
    foreign_beside_served(period);
    collisions_merged(period + 10);
    lookup_offsets(period + 20, 0, 1, 64, 0);
    lookup_offsets(period + 20, 1, 7, 48, 64);
    flush_all();
    check_registers();
    for (int k = 0; k < 4; k++)
      race_offsets(period + 40 + 4 * k, k / 2, k % 2);
    flush_all();
    check_registers();
  endtask

`ifdef SCRUB_B0
  // ------------------------------------------------------------------
  // B0: STATUS bit 5, set by a mismatch with both P and Q flags

  task automatic expect_both(bit expected, string when);
    bit [31:0] value;
    csr_read(REG_STATUS, value);
    if (value[5] !== expected)
      fail($sformatf("STATUS reads %08h %s, bit 5 should be %0d", value, when, expected));
  endtask

  // One stripe-sector of the workload row with a damaged data member, so both sums are not zero
  task automatic pass_both_mismatch(int sector);
    stim.add_stripe_sector(stim.work_period, stim.work_first, sector, stim.all_members(), stim.random_below(8),
                           stim.new_salt());
    stim.emit(0, 0);
    drain(20000);
  endtask

  // Nine members of a damaged stripe-sector of the workload row, which leave its entry open
  task automatic nine_members(int sector);
    stim.make_stripe_data(stim.work_period, stim.work_first, sector, stim.new_salt());
    stim.corrupt_member(stim.random_below(8));
    stim.add_members(stim.work_period, stim.work_first, sector, 10'h1FF);
    stim.emit(0, 0);
    wait_lanes(2000);
    wait_cycles(100);
  endtask

  // Review case S3: a pass sets the bit, and firmware clears it once the lanes and banks are idle
  task automatic status_both_quiet();
    csr_write(REG_STATUS, 32'h20);
    expect_both(0, "after a write of 1 to bit 5");
    pass_both_mismatch(100);
    expect_both(1, "after a retirement with P and Q mismatched");
    wait_cycles(2000);
    csr_write(REG_STATUS, 32'h20);
    expect_both(0, "after a write of 1 to bit 5 with the lanes quiet");
    check_registers();
  endtask

  // Damage in P alone, then in Q alone, leaves bit 5 clear; damage in a data member sets it
  task automatic status_both_kinds(int period);
    int damaged [3] = '{8, 9, 0};
    int stripe;
    int sector;
    csr_write(REG_STATUS, 32'h3F);
    for (int k = 0; k < 3; k++) begin
      do begin
        stripe = stim.random_below(186);
        sector = stim.random_below(128);
      end while (!stim.claim(period, stripe, sector));
      stim.add_stripe_sector(period, stripe, sector, stim.all_members(),
                             (k == 2) ? stim.random_below(8) : damaged[k], stim.new_salt());
      stim.emit(0, 0);
      drain(20000);
      expect_both(k == 2, (k == 0) ? "after a mismatch in P alone" : (k == 1) ? "after a mismatch in Q alone" :
                  "after a mismatch in P and Q");
      check_registers();
    end
    csr_write(REG_STATUS, 32'h3F);
    status_both_count_error(period + 1);
    flush_all();
    expect_both(0, "after count errors and incomplete reports");
    check_registers();
  endtask

  // The tenth member and a repeated data member close back to back on one lane, the tenth first.
  // The bank either merges them into a count error with both flags, or retires the ten silently
  // and opens a new entry that the flush reports as incomplete. Neither may set bit 5.
  task automatic status_both_count_error(int period);
    bit [31:0] retired_before;
    bit [31:0] retired_after;
    int stripe;
    int sector;
    int repeated;
    for (int attempt = 0; attempt < 2; attempt++) begin
      do begin
        stripe = stim.random_below(186);
        sector = stim.random_below(128);
        repeated = stim.random_below(8);
      end while (stim.lane_of(stim.member_drive[stripe][repeated]) != stim.lane_of(stim.member_drive[stripe][9]) ||
                 stim.member_drive[stripe][repeated] % 12 <= stim.member_drive[stripe][9] % 12 ||
                 !stim.claim(period, stripe, sector));
      stim.make_stripe_data(period, stripe, sector, stim.new_salt());
      stim.add_members(period, stripe, sector, 10'h1FF);
      stim.emit(0, 0);
      drain(20000);
      csr_read(REG_RETIRED, retired_before);
      stim.add_members(period, stripe, sector, 10'h200 | 10'(1 << repeated));
      stim.emit(0, 0);
      drain(20000);
      csr_read(REG_RETIRED, retired_after);
      if (retired_after == retired_before)
        $display("status: the tenth member and a repeated one merged into a count error");
      else
        $display("status: the tenth member retired and a repeated one opened a new entry");
      expect_both(0, "after a count error or a silent retirement");
    end
  endtask

  // A write of 1 to bits 0 and 5 against the report that sets both. The cycle of the set cannot be
  // seen at the ports, so the last member starts one core cycle later in each trial. Bit 0 follows
  // the same rule as bit 5, so both must end alike in every trial, and the trial in which they first
  // survive the write is the one where write and set meet.
  task automatic status_both_same_cycle();
    localparam int TRIALS = 32;
    localparam int FIRST_DELAY = 44;
    bit [31:0] value;
    bit survived [$];
    int first_survivor;

    pass_both_mismatch(79);
    csr_write(REG_STATUS, 32'h21);
    for (int trial = 0; trial < TRIALS; trial++) begin
      nine_members(80 + trial);
      wait_csr_phase();
      fork
        begin
          repeat (10) @(posedge clk_csr);
          csr_write(REG_STATUS, 32'h21);
        end
        begin
          wait_cycles(FIRST_DELAY + trial);
          stim.add_members(stim.work_period, stim.work_first, 80 + trial, 10'h200);
          stim.emit(0, 0);
        end
      join
      drain(20000);
      csr_read(REG_STATUS, value);
      if (value[5] !== value[0])
        fail($sformatf("STATUS reads %08h after a write met the set %0d cycles into the trial", value,
                       FIRST_DELAY + trial));
      survived.push_back(value[0]);
      csr_write(REG_STATUS, 32'h21);
    end

    first_survivor = -1;
    foreach (survived[i])
      if (survived[i] && first_survivor < 0)
        first_survivor = i;
    if (first_survivor <= 0)
      fail("the write never came after the set");
    else begin
      $display("status: the set first survived the write with the last member %0d cycles in",
               FIRST_DELAY + first_survivor);
      for (int i = first_survivor; i < TRIALS; i++)
        if (!survived[i])
          fail($sformatf("the write cleared a set that came %0d cycles after the first to survive",
                         i - first_survivor));
    end
    check_registers();
  endtask

  // Each trial starts from a core reset, so the last member waits for the same lookups
  task automatic last_member_after_reset(int sector, output longint latency);
    pulse_core_reset(4);
    wait_ready(2000);
    nine_members(sector);
    stim.add_members(stim.work_period, stim.work_first, sector, 10'h200);
    stim.emit(0, 0);
    latency = 0;
    while (rpt_valid !== 1'b1 && latency < 2000) begin
      @(posedge clk_core);
      latency++;
    end
    drain(20000);
  endtask

  // rst_core_n alone with the bit set, then in each cycle around the report that sets it
  task automatic status_both_core_reset();
    longint latency;
    longint reports_before;
    int left;
    int lost;

    pass_both_mismatch(100);
    expect_both(1, "after a retirement with P and Q mismatched");
    #(stim.random_below(700) / 1000.0);
    pulse_core_reset(4);
    wait_ready(2000);
    expect_both(0, "after rst_core_n alone");
    check_registers();

    last_member_after_reset(101, latency);
    $display("status: the last member's report is offered %0d cycles after its first beat", latency);
    expect_both(1, "after a retirement with P and Q mismatched");
    left = 0;
    lost = 0;
    for (int k = -14; k <= 2; k++) begin
      pulse_core_reset(4);
      wait_ready(2000);
      nine_members(102);
      reports_before = reports;
      fork
        begin
          stim.add_members(stim.work_period, stim.work_first, 102, 10'h200);
          stim.emit(0, 0);
        end
        begin
          wait_cycles(latency + k);
          #(0.4 * period_ns);
          pulse_core_reset(4);
        end
      join
      wait_ready(2000);
      drain(20000);
      if (reports != reports_before)
        left++;
      else
        lost++;
      expect_both(0, $sformatf("after rst_core_n %0d cycles into the last member", latency + k));
      check_registers();
    end
    $display("status: the report left before rst_core_n in %0d of %0d trials", left, left + lost);
    if (left == 0 || lost == 0)
      fail("rst_core_n did not sweep over the report");
  endtask

  // rst_csr_n alone leaves the bit as it was
  task automatic status_both_csr_reset();
    pass_both_mismatch(100);
    expect_both(1, "after a retirement with P and Q mismatched");
    pulse_csr_reset(2);
    expect_both(1, "after rst_csr_n alone");
    check_registers();
    csr_write(REG_STATUS, 32'h20);
    expect_both(0, "after a write of 1 to bit 5");
    check_registers();
  endtask
`endif

  task automatic run_test();
    for (int m = 0; m < 2; m++)
      for (int w = 0; w < 256; w++)
        memory_preload::map_write[m][w] = 0;
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "errors": test_errors();
      "layout": test_layout();
      "maintenance": test_maintenance();
      "queue": test_queue();
      "resets": test_resets();
      "csr_resets": test_csr_resets();
      "random_start": test_random_start();
      "random": test_random();
      "contention": test_contention();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
