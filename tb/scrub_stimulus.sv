// Map layouts, sector data and lane streams of the testbench
package scrub_stimulus;
  import scrub_model::*;

  localparam int LANE_LIMIT = 4;

  typedef struct packed {
    bit [31:0] gap;
    bit [39:0] tag;
    bit [511:0] data;
  } lane_beat_t;

  typedef struct packed {
    bit [5:0] drive;
    bit [23:0] chunk;
    bit [6:0] sector;
    int first_beat;
  } sector_job_t;

  function automatic bit [63:0] mix64(bit [63:0] value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  class stimulus;
    int lanes;
    bit [63:0] random_state;
    lane_beat_t lane_out [LANE_LIMIT][$];
    bit [63:0] salt_counter;

    // Entries taken by a stripe-sector of the batch, with its tag. Two whole stripe-sectors of
    // other tags at one entry would give more orders of arrival than the model keeps apart, so a
    // second tag comes only as a single update (intrude).
    bit [22:0] batch_slot [int];

    // one row of the workload layout
    int work_row;
    int work_period;
    int work_first;
    int work_stripes;

    int errors;
    string first_error;

    function void fail(string text, longint cycle);
      errors++;
      if (errors == 1)
        first_error = text;
      if (errors <= 20)
        $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, text);
    endfunction

    function new(bit [63:0] seed);
      errors = 0;
      first_error = "";
      random_state = seed;
      lanes = 0;
      salt_counter = 0;
      q_table_ready = 0;
    endfunction

    // own generator, so runs repeat on every simulator
    function bit [63:0] random64();
      random_state += 64'h9E3779B97F4A7C15;
      return mix64(random_state);
    endfunction

    function int random_below(int limit);
      return int'(random64() % limit);
    endfunction

    // layout of one period: the map entry of each chunk row and drive
    bit [15:0] layout [40][48];
    int member_drive [256][10];
    int member_row [256][10];

    // multiply by g^m for the Q member
    bit [7:0] q_table [8][256];
    bit q_table_ready;

    function void layout_spares();
      for (int r = 0; r < 40; r++)
        for (int d = 0; d < 48; d++)
          layout[r][d] = 16'h000F;
    endfunction

    // Stripe bits [11:8] are ignored by the engine, so they carry noise
    function void layout_place(int row, int drive, int stripe, int member);
      layout[row][drive] = {4'(random_below(16)), 8'(stripe), 4'(member)};
      if (member < 10) begin
        member_drive[stripe][member] = drive;
        member_row[stripe][member] = row;
      end
    endfunction

    // Drives of one row taken lane by lane, so every stripe spreads over all lanes
    function int workload_layout(int row, int first_stripe);
      int order [$];
      int stripes;
      for (int c = 0; c < 12; c++)
        for (int l = 0; l < lanes; l++)
          order.push_back(12 * l + c);
      stripes = order.size() / 10;
      for (int i = 0; i < order.size(); i++)
        if (i < 10 * stripes)
          layout_place(row, order[i], first_stripe + i / 10, i % 10);
        else
          layout_place(row, order[i], 0, 15);
      return stripes;
    endfunction

    // 192 stripes over the 1,920 chunks of a period, the last few made spare or reserved
    function void random_layout(int unused_stripes);
      int position [1920];
      for (int i = 0; i < 1920; i++)
        position[i] = i;
      for (int i = 1919; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = position[i];
        position[i] = position[j];
        position[j] = swap;
      end
      layout_spares();
      for (int i = 0; i < 1920; i++) begin
        int stripe;
        stripe = i / 10;
        if (stripe >= 192 - unused_stripes)
          layout_place(position[i] / 48, position[i] % 48, stripe, 10 + random_below(6));
        else
          layout_place(position[i] / 48, position[i] % 48, stripe, i % 10);
      end
    endfunction

    function bit [63:0] map_word_of(int row, int memory, int group);
      bit [63:0] value;
      for (int f = 0; f < 4; f++)
        value[16 * f +: 16] = layout[row][8 * group + 2 * f + memory];
      return value;
    endfunction

    // ------------------------------------------------------------------
    // sector data

    bit [511:0] member_data [10][8];

    function bit [511:0] random_beat(bit [63:0] seed);
      bit [511:0] value;
      for (int i = 0; i < 8; i++)
        value[64 * i +: 64] = mix64(seed + 64'(i) * 64'hA24BAED4963EE407);
      return value;
    endfunction

    function void prepare_tables();
      if (q_table_ready)
        return;
      for (int m = 0; m < 8; m++)
        for (int x = 0; x < 256; x++)
          q_table[m][x] = gf_mul(8'(x), gf_pow2(m));
      q_table_ready = 1;
    endfunction

    // Eight data members and their P and Q, byte by byte
    function void make_stripe_data(int period, int stripe, int sector, bit [63:0] salt);
      bit [63:0] seed;
      prepare_tables();
      seed = mix64({salt[31:0], 32'(period)} ^ mix64({16'(stripe), 16'(sector), 32'h51DE}));
      for (int b = 0; b < 8; b++) begin
        bit [511:0] p;
        bit [511:0] q;
        p = '0;
        q = '0;
        for (int m = 0; m < 8; m++) begin
          member_data[m][b] = random_beat(seed ^ mix64(64'(8 * m + b)));
          p ^= member_data[m][b];
          for (int j = 0; j < 64; j++)
            q[8 * j +: 8] ^= q_table[m][member_data[m][b][8 * j +: 8]];
        end
        member_data[8][b] = p;
        member_data[9][b] = q;
      end
    endfunction

    // A data member of zeros, with P and Q made again
    function void zero_member(int member);
      for (int b = 0; b < 8; b++) begin
        member_data[member][b] = '0;
        member_data[8][b] = '0;
        member_data[9][b] = '0;
        for (int m = 0; m < 8; m++) begin
          member_data[8][b] ^= member_data[m][b];
          for (int j = 0; j < 64; j++)
            member_data[9][b][8 * j +: 8] ^= q_table[m][member_data[m][b][8 * j +: 8]];
        end
      end
    endfunction

    function void corrupt_member(int member);
      int beat;
      int index;
      beat = random_below(8);
      index = random_below(64);
      member_data[member][beat][8 * index +: 8] ^= 8'(1 + random_below(255));
    endfunction

    // ------------------------------------------------------------------
    // sector jobs per lane and context, then beats in round-robin order

    // Queues of context c of lane l sit at 16 l + c, because arrays of queues of other sizes
    // lost entries in one simulator
    sector_job_t jobs [LANE_LIMIT * 16][$];
    bit [511:0] job_beats [$];

    function int lane_of(int drive);
      return (drive / 12) % lanes;
    endfunction

    function void push_job(sector_job_t job);
      int lane;
      int slot;
      lane = lane_of(job.drive);
      slot = job.drive % 12;
      jobs[16 * lane + slot].push_back(job);
    endfunction

    function void add_job(int drive, int chunk, int sector, int member);
      sector_job_t job;
      job.drive = 6'(drive);
      job.chunk = 24'(chunk);
      job.sector = 7'(sector);
      job.first_beat = job_beats.size();
      for (int b = 0; b < 8; b++)
        job_beats.push_back(member_data[member][b]);
      push_job(job);
    endfunction

    function void add_spare(int drive, int chunk, int sector);
      sector_job_t job;
      job.drive = 6'(drive);
      job.chunk = 24'(chunk);
      job.sector = 7'(sector);
      job.first_beat = job_beats.size();
      for (int b = 0; b < 8; b++)
        job_beats.push_back(random_beat(random64()));
      push_job(job);
    endfunction

    // Members of one stripe-sector, with data made beforehand
    function void add_members(int period, int stripe, int sector, bit [9:0] members);
      for (int m = 0; m < 10; m++)
        if (members[m])
          add_job(member_drive[stripe][m], 40 * period + member_row[stripe][m], sector, m);
    endfunction

    // corrupt is -1 for correct data, else the member to damage
    function void add_stripe_sector(int period, int stripe, int sector, bit [9:0] members,
                                              int corrupt, bit [63:0] salt);
      make_stripe_data(period, stripe, sector, salt);
      if (corrupt >= 0)
        corrupt_member(corrupt);
      add_members(period, stripe, sector, members);
    endfunction

    function bit [39:0] make_tag(int drive, int chunk, int sector, int beat);
      return {6'(drive), 24'(chunk), 7'(sector), 3'(beat)};
    endfunction

    function void push_beat(int lane, bit [39:0] tag, bit [511:0] data, int gap);
      lane_beat_t item;
      item.gap = 32'(gap);
      item.tag = tag;
      item.data = data;
      lane_out[lane].push_back(item);
    endfunction

    // Beats of every context in turn, so the contexts' beat 7s arrive back to back. A context that
    // changes row waits long enough for its previous lookup to return.
    function void emit_lane(int lane, int gap_percent, int max_gap);
      int position;
      int last_lookup [12];
      int last_row [12];
      bit busy;
      position = 0;
      for (int c = 0; c < 12; c++) begin
        last_lookup[c] = -1000;
        last_row[c] = -1;
      end
      busy = 1;
      while (busy) begin
        busy = 0;
        for (int b = 0; b < 8; b++)
          for (int c = 0; c < 12; c++)
            if (jobs[16 * lane + c].size() != 0) begin
              sector_job_t job;
              int gap;
              job = jobs[16 * lane + c][0];
              gap = (gap_percent > 0 && random_below(100) < gap_percent) ? 1 + random_below(max_gap) : 0;
              if (b == 0 && 64 * int'(job.chunk % 40) + job.drive != last_row[c]) begin
                if (position + gap - last_lookup[c] < 80)
                  gap = last_lookup[c] + 80 - position;
                last_lookup[c] = position + gap;
                last_row[c] = 64 * int'(job.chunk % 40) + job.drive;
              end
              push_beat(lane, make_tag(job.drive, job.chunk, job.sector, b), job_beats[job.first_beat + b], gap);
              position += 1 + gap;
            end
        for (int c = 0; c < 12; c++)
          if (jobs[16 * lane + c].size() != 0) begin
            void'(jobs[16 * lane + c].pop_front());
            busy = 1;
          end
      end
    endfunction

    function void emit(int gap_percent, int max_gap);
      for (int l = 0; l < lanes; l++)
        emit_lane(l, gap_percent, max_gap);
      job_beats.delete();
    endfunction

    // Contexts keep their jobs in drive order
    function void sort_jobs();
      for (int l = 0; l < LANE_LIMIT; l++)
        for (int c = 0; c < 12; c++)
          jobs[16 * l + c].sort() with ({item.drive, item.chunk, item.sector});
    endfunction

    function bit claim(int period, int stripe, int sector);
      ident_t id;
      int slot;
      id.period = 19'(period);
      id.stripe = 8'(stripe);
      id.sector = 7'(sector);
      slot = 256 * hash_bank(id) + hash_address(id);
      if (batch_slot.exists(slot) && batch_slot[slot] != hash_tag(id))
        return 0;
      batch_slot[slot] = hash_tag(id);
      return 1;
    endfunction

    // One member of a claimed stripe-sector sent again in the next period, which hashes to the same
    // entry with another tag. It shares its context with that member and closes after it, so it
    // meets the entry near the member's own update.
    function void intrude(int period, int stripe, int sector, int member);
      make_stripe_data(period + 1, stripe, sector, new_salt());
      add_job(member_drive[stripe][member], 40 * (period + 1) + member_row[stripe][member], sector, member);
    endfunction

    function bit [63:0] new_salt();
      salt_counter++;
      return mix64(salt_counter ^ random64());
    endfunction

    function bit [9:0] all_members();
      return 10'h3FF;
    endfunction

    // Every drive of every lane streams count sectors of the workload row
    function void add_workload_sectors(int first_sector, int count, int corrupt_percent);
      int chunk;
      chunk = 40 * work_period + work_row;
      for (int s = first_sector; s < first_sector + count; s++) begin
        for (int j = 0; j < work_stripes; j++) begin
          int corrupt;
          corrupt = (random_below(100) < corrupt_percent) ? random_below(10) : -1;
          add_stripe_sector(work_period, work_first + j, s, all_members(), corrupt, new_salt());
        end
        for (int l = 0; l < lanes; l++)
          for (int c = 0; c < 12; c++)
            if (layout[work_row][12 * l + c][3:0] == 4'hF)
              add_spare(12 * l + c, chunk, s);
      end
    endfunction

    // a drive that lane l serves, with context c
    function int drive_of(int lane, int c);
      return 12 * lane + c;
    endfunction

    function int foreign_drive(int lane);
      return 12 * ((lane + 1) % lanes) + random_below(12);
    endfunction

    // beats of member data, in a given order
    function void push_sector(int lane, int drive, int chunk, int sector, int member, int order [$],
                              int gap);
      foreach (order[i])
        push_beat(lane, make_tag(drive, chunk, sector, order[i]), member_data[member][order[i]],
                  (i == 0) ? gap : 0);
    endfunction

    // stripe and member of a drive on a row, made ready in member_data
    function int prepare_member(int period, int drive, int row, int sector);
      int stripe;
      int member;
      stripe = layout[row][drive][11:4];
      member = layout[row][drive][3:0];
      if (member < 10)
        make_stripe_data(period, stripe, sector, new_salt());
      else
        for (int b = 0; b < 8; b++)
          member_data[0][b] = random_beat(random64());
      return (member < 10) ? member : 0;
    endfunction

    // a stripe with members on both sides of a period boundary
    function int stripe_on_row(int row, int skip);
      for (int s = 0; s < 186; s++) begin
        int found;
        found = 0;
        for (int m = 0; m < 10; m++)
          if (member_row[(s + skip) % 186][m] == row)
            found = 1;
        if (found)
          return (s + skip) % 186;
      end
      return 0;
    endfunction

    // one lane stream of two sectors back to back on one context per lane
    function void add_short_streams(int first_sector);
      for (int s = first_sector; s < first_sector + 2; s++)
        for (int j = 0; j < work_stripes; j++)
          add_stripe_sector(work_period, work_first + j, s, all_members(),
                            random_below(2) ? -1 : random_below(10), new_salt());
      for (int l = 0; l < LANE_LIMIT; l++)
        for (int c = 1; c < 12; c++)
          jobs[16 * l + c].delete();
    endfunction
  endclass

endpackage
