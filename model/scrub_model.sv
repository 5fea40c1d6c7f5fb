// Transaction-level reference model of the scrub engine
package scrub_model;

  typedef bit [127:0] sig_t;
  typedef bit [511:0] beat_t;

  typedef struct packed {
    bit [18:0] period;
    bit [7:0]  stripe;
    bit [6:0]  sector;
  } ident_t;

  localparam int MAX_LANES = 4;
  localparam int CONTEXTS = 12;
  localparam int BANKS = 8;
  localparam int WORDS = 256;

  // report kinds
  localparam bit [1:0] KIND_MISMATCH = 2'd0;
  localparam bit [1:0] KIND_COLLISION = 2'd1;
  localparam bit [1:0] KIND_COUNT = 2'd2;
  localparam bit [1:0] KIND_INCOMPLETE = 2'd3;

  // drop counter fields of LANE_DROPS, from bit 0 up
  localparam int DROP_SEQUENCE = 0;
  localparam int DROP_FOREIGN = 1;
  localparam int DROP_BUSY = 2;
  localparam int DROP_OVERFLOW = 3;

  // register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_COMMAND = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_LAST_REPORT = 12'h00C;
  localparam bit [11:0] REG_WALK_INTERVAL = 12'h010;
  localparam bit [11:0] REG_RETIRED = 12'h014;
  localparam bit [11:0] REG_LANE_DROPS = 12'h020;
  localparam bit [11:0] REG_MAP_ADDR = 12'h040;
  localparam bit [11:0] REG_MAP_WDATA_LO = 12'h044;
  localparam bit [11:0] REG_MAP_WDATA_HI = 12'h048;
  localparam bit [11:0] REG_MAP_RDATA_LO = 12'h04C;
  localparam bit [11:0] REG_MAP_RDATA_HI = 12'h050;

  // GF(2^8), polynomial 0x11D
  function automatic bit [7:0] gf_mul(bit [7:0] a, bit [7:0] b);
    bit [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  function automatic bit [7:0] gf_pow2(int exponent);
    bit [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++)
      value = gf_mul(value, 8'h02);
    return value;
  endfunction

  // Contribution of beat b of a sector to its signature
  function automatic sig_t fold_beat(beat_t data, int beat);
    sig_t term;
    bit [7:0] weight [4];
    term = '0;
    for (int group = 0; group < 4; group++)
      weight[group] = gf_pow2(4 * beat + group);
    for (int j = 0; j < 64; j++)
      term[8 * (j % 16) +: 8] ^= gf_mul(weight[j / 16], data[8 * j +: 8]);
    return term;
  endfunction

  function automatic sig_t scale(sig_t value, bit [7:0] factor);
    sig_t result;
    for (int k = 0; k < 16; k++)
      result[8 * k +: 8] = gf_mul(value[8 * k +: 8], factor);
    return result;
  endfunction

  // member coefficients
  function automatic bit [7:0] coefficient_p(int member);
    return (member <= 8) ? 8'h01 : 8'h00;
  endfunction

  function automatic bit [7:0] coefficient_q(int member);
    if (member < 8)
      return gf_pow2(member);
    return (member == 9) ? 8'h01 : 8'h00;
  endfunction

  // entry hash and its inverse
  function automatic bit [2:0] hash_bank(ident_t id);
    return id.stripe[2:0] ^ id.sector[2:0];
  endfunction

  function automatic bit [7:0] hash_address(ident_t id);
    return {id.stripe[7:3] ^ {1'b0, id.sector[6:3]}, id.sector[2:0]};
  endfunction

  function automatic bit [22:0] hash_tag(ident_t id);
    return {id.period, id.sector[6:3]};
  endfunction

  function automatic ident_t unhash(bit [2:0] bank, bit [7:0] address, bit [22:0] tag);
    ident_t id;
    id.period = tag[22:4];
    id.sector = {tag[3:0], address[2:0]};
    id.stripe = {address[7:3] ^ {1'b0, tag[3:0]}, bank ^ address[2:0]};
    return id;
  endfunction

  function automatic bit [63:0] report_word(bit [1:0] kind, bit p, bit q, bit [3:0] count, ident_t id);
    return {kind, p, q, count, 22'd0, id.period, id.stripe, id.sector};
  endfunction

  function automatic string report_text(bit [63:0] word);
    string kinds [4] = '{"mismatch", "collision", "count error", "incomplete"};
    return $sformatf("%s p=%0d q=%0d count=%0d period=%0d stripe=%0d sector=%0d (%016h)",
                     kinds[word[63:62]], word[61], word[60], word[59:56], word[33:15],
                     word[14:7], word[6:0], word);
  endfunction

  // Map layout: entry of a drive and chunk row
  function automatic int map_memory(int drive);
    return drive % 2;
  endfunction

  function automatic int map_word(int drive, int row);
    return row * 6 + drive / 8;
  endfunction

  function automatic int map_field(int drive);
    return (drive / 2) % 4;
  endfunction

  // One update on its way to a bank
  typedef struct {
    ident_t id;
    int member;
    sig_t p;
    sig_t q;
    int lane;
    longint time_closed;
  } update_t;

  typedef struct {
    bit [63:0] word;
    longint made;
  } expected_t;

  typedef struct {
    int count;
    bit [22:0] tag;
    sig_t p;
    sig_t q;
    longint touched;            // last update that counted
    longint touched_late;       // also counting collisions, which may or may not touch
    longint opened;
    int opened_lane;
    // last close of this slot, for updates that may merge into it
    bit closed_valid;
    bit [22:0] closed_tag;
    longint closed_time;
    int closed_count;
    sig_t closed_p;
    sig_t closed_q;
    bit [63:0] closed_report;
    bit closed_reported;
    bit closed_retired;
  } entry_t;

  // Order of updates across lanes and merges are free within this many cycles
  localparam longint ORDER_WINDOW = 64;

  // Bank state and expected reports of one possible outcome
  class bank_world;
    entry_t entry [BANKS][WORDS];
    bit open_slot [int];
    expected_t required [$];
    expected_t optional [$];
    longint unsigned retired;
    bit retired_known;

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < WORDS; a++)
          entry[b][a] = '{default: 0};
      open_slot.delete();
      required.delete();
      optional.delete();
      retired = 0;
      retired_known = 1;
    endfunction

    function bank_world copy();
      bank_world other;
      other = new();
      other.entry = entry;
      other.open_slot = open_slot;
      other.required = required;
      other.optional = optional;
      other.retired = retired;
      other.retired_known = retired_known;
      return other;
    endfunction

    function void expect_report(bit [63:0] word, longint now);
      expected_t item;
      item.word = word;
      item.made = now;
      required.push_back(item);
    endfunction

    function bit take(ref expected_t list [$], bit [63:0] word);
      foreach (list[i])
        if (list[i].word == word) begin
          list.delete(i);
          return 1;
        end
      return 0;
    endfunction

    // An incomplete report may also come from the walk before the model has to expect it
    function bit consume(bit [63:0] word, longint now, longint walk_lo, longint walk_since);
      ident_t id;
      int bank;
      int address;
      if (take(required, word))
        return 1;
      if (take(optional, word))
        return 1;
      if (word[63:62] != KIND_INCOMPLETE || walk_lo == 0)
        return 0;
      id.period = word[33:15];
      id.stripe = word[14:7];
      id.sector = word[6:0];
      bank = hash_bank(id);
      address = hash_address(id);
      if (entry[bank][address].count == 0 || entry[bank][address].count != word[59:56] ||
          entry[bank][address].tag != hash_tag(id) ||
          now - max_time(entry[bank][address].touched, walk_since) < walk_lo)
        return 0;
      entry[bank][address].closed_valid = 0;
      free_slot(bank, address);
      return 1;
    endfunction

    function void free_slot(int bank, int address);
      entry[bank][address].count = 0;
      open_slot.delete(bank * WORDS + address);
    endfunction

    function void record_close(int bank, int address, longint now, bit [63:0] word, bit reported,
                               bit counted);
      entry[bank][address].closed_valid = 1;
      entry[bank][address].closed_tag = entry[bank][address].tag;
      entry[bank][address].closed_time = now;
      entry[bank][address].closed_count = entry[bank][address].count;
      entry[bank][address].closed_p = entry[bank][address].p;
      entry[bank][address].closed_q = entry[bank][address].q;
      entry[bank][address].closed_report = word;
      entry[bank][address].closed_reported = reported;
      entry[bank][address].closed_retired = counted;
    endfunction

    // Close an entry whose count reached ten or more
    function void close_full(int bank, int address, longint now);
      ident_t id;
      bit p_bad;
      bit q_bad;
      bit [63:0] word;
      int count;
      id = unhash(bank[2:0], address[7:0], entry[bank][address].tag);
      p_bad = |entry[bank][address].p;
      q_bad = |entry[bank][address].q;
      count = entry[bank][address].count;
      if (count == 10) begin
        retired++;
        word = report_word(KIND_MISMATCH, p_bad, q_bad, 4'd10, id);
        if (p_bad || q_bad)
          expect_report(word, now);
        record_close(bank, address, now, word, p_bad || q_bad, 1);
      end else begin
        word = report_word(KIND_COUNT, p_bad, q_bad, count[3:0], id);
        expect_report(word, now);
        record_close(bank, address, now, word, 1, 0);
      end
      free_slot(bank, address);
    endfunction

    // Returns 0, or 1 when the outcome also has a merged alternative that the caller forks
    function bit may_merge(update_t update, int bank, int address);
      return entry[bank][address].count == 0 && entry[bank][address].closed_valid &&
             entry[bank][address].closed_tag == hash_tag(update.id) &&
             update.time_closed - entry[bank][address].closed_time < ORDER_WINDOW;
    endfunction

    // The merged alternative: the update joins the entry that just closed
    function bit apply_merged(update_t update, int bank, int address);
      bit [63:0] word;
      ident_t id;
      int count;
      sig_t p;
      sig_t q;
      if (entry[bank][address].closed_reported && !take(required, entry[bank][address].closed_report))
        return 0;
      if (entry[bank][address].closed_retired)
        retired--;
      count = entry[bank][address].closed_count + 1;
      p = entry[bank][address].closed_p ^ update.p;
      q = entry[bank][address].closed_q ^ update.q;
      id = update.id;
      word = report_word(KIND_COUNT, |p, |q, count[3:0], id);
      expect_report(word, update.time_closed);
      entry[bank][address].closed_count = count;
      entry[bank][address].closed_p = p;
      entry[bank][address].closed_q = q;
      entry[bank][address].closed_report = word;
      entry[bank][address].closed_reported = 1;
      entry[bank][address].closed_retired = 0;
      entry[bank][address].closed_time = update.time_closed;
      return 1;
    endfunction

    // Sequential outcome of one update, with a message when the stimulus leaves it open
    function string apply(update_t update, longint walk_lo, longint walk_hi, longint walk_since);
      int bank;
      int address;
      bit [22:0] tag;
      bank = hash_bank(update.id);
      address = hash_address(update.id);
      tag = hash_tag(update.id);

      if (entry[bank][address].count != 0 && walk_hi > 0) begin
        longint age_lo;
        longint age_hi;
        age_lo = update.time_closed - max_time(entry[bank][address].touched_late, walk_since);
        age_hi = update.time_closed - max_time(entry[bank][address].touched, walk_since);
        if (age_hi >= walk_lo && age_lo <= walk_hi)
          return $sformatf("update to bank %0d word %0d meets the ageing walk's window", bank, address);
      end

      if (entry[bank][address].count == 0) begin
        if (entry[bank][address].closed_valid && entry[bank][address].closed_tag != tag &&
            update.time_closed - entry[bank][address].closed_time < ORDER_WINDOW)
          return $sformatf("update to bank %0d word %0d races the close of another tag", bank, address);
        entry[bank][address].count = 1;
        entry[bank][address].tag = tag;
        entry[bank][address].p = update.p;
        entry[bank][address].q = update.q;
        entry[bank][address].touched = update.time_closed;
        entry[bank][address].touched_late = update.time_closed;
        entry[bank][address].opened = update.time_closed;
        entry[bank][address].opened_lane = update.lane;
        open_slot[bank * WORDS + address] = 1;
        return "";
      end

      if (entry[bank][address].tag == tag) begin
        entry[bank][address].count++;
        entry[bank][address].p ^= update.p;
        entry[bank][address].q ^= update.q;
        entry[bank][address].touched = update.time_closed;
        entry[bank][address].touched_late = update.time_closed;
        if (entry[bank][address].count >= 10)
          close_full(bank, address, update.time_closed);
        return "";
      end

      if (entry[bank][address].opened_lane != update.lane &&
          update.time_closed - entry[bank][address].opened < ORDER_WINDOW)
        return $sformatf("colliding updates to bank %0d word %0d race each other", bank, address);
      expect_report(report_word(KIND_COLLISION, 1'b0, 1'b0, 4'd1, update.id), update.time_closed);
      entry[bank][address].touched_late = update.time_closed;
      return "";
    endfunction

    // Entries that the walk must have reported by now
    function string walk(longint now, longint walk_lo, longint walk_hi, longint walk_since);
      int slots [$];
      foreach (open_slot[slot])
        slots.push_back(slot);
      foreach (slots[i]) begin
        int bank;
        int address;
        bank = slots[i] / WORDS;
        address = slots[i] % WORDS;
        if (now - max_time(entry[bank][address].touched_late, walk_since) > walk_hi) begin
          ident_t id;
          id = unhash(bank[2:0], address[7:0], entry[bank][address].tag);
          expect_report(report_word(KIND_INCOMPLETE, 1'b0, 1'b0, entry[bank][address].count[3:0], id), now);
          entry[bank][address].closed_valid = 0;
          free_slot(bank, address);
        end
      end
      return "";
    endfunction

    function void flush(longint now);
      int slots [$];
      foreach (open_slot[slot])
        slots.push_back(slot);
      foreach (slots[i]) begin
        int bank;
        int address;
        ident_t id;
        bank = slots[i] / WORDS;
        address = slots[i] % WORDS;
        id = unhash(bank[2:0], address[7:0], entry[bank][address].tag);
        expect_report(report_word(KIND_INCOMPLETE, 1'b0, 1'b0, entry[bank][address].count[3:0], id), now);
        entry[bank][address].closed_valid = 0;
        free_slot(bank, address);
      end
    endfunction

    // A clear frees every entry, and what reached the banks shortly before it is uncertain
    function void clear(longint now, longint window, bit cut_flush);
      for (int i = required.size() - 1; i >= 0; i--)
        if (now - required[i].made < window || (cut_flush && required[i].word[63:62] == KIND_INCOMPLETE)) begin
          optional.push_back(required[i]);
          required.delete(i);
        end
      for (int b = 0; b < BANKS; b++)
        for (int a = 0; a < WORDS; a++)
          entry[b][a] = '{default: 0};
      open_slot.delete();
      if (window > 0)
        retired_known = 0;
    endfunction

  endclass

  function automatic longint max_time(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // Context of one drive slot in a lane
  typedef struct {
    bit open;
    int expect_beat;
    int drive;
    bit [23:0] chunk;
    bit [6:0] sector;
    sig_t signature;
    bit [15:0] entry;
    bit kept_valid;
    int kept_row;
    int kept_drive;
    bit [15:0] kept_entry;
    longint lookup_issued;
  } context_t;

  // A lookup is surely outstanding this many cycles after its beat, and surely back after the second
  localparam longint LOOKUP_MIN = 3;
  localparam longint LOOKUP_MAX = 64;

  class engine_model;
    int lanes;
    bit [63:0] map [2][WORDS];
    context_t context_state [MAX_LANES][CONTEXTS];
    int drops [MAX_LANES][4];
    bit drops_known [MAX_LANES];
    bit drop_seen;
    bit drop_seen_known;
    bit [3:0] status_reports;
    bit [3:0] last_report;
    bit [15:0] walk_interval;
    longint walk_since;
    bit [8:0] map_address;
    bit [31:0] map_low;
    bit [31:0] map_high;
    bank_world worlds [$];
    string problems [$];
    longint closes;

    function new(int lane_count);
      bank_world start;
      lanes = lane_count;
      closes = 0;
      foreach (map[m, w])
        map[m][w] = '0;
      start = new();
      worlds.delete();
      worlds.push_back(start);
      reset();
    endfunction

    // rst_core_n: everything but the map memories
    function void reset();
      bank_world merged;
      foreach (context_state[l, c])
        context_state[l][c] = '{default: 0};
      foreach (drops[l, f])
        drops[l][f] = 0;
      foreach (drops_known[l])
        drops_known[l] = 1;
      drop_seen = 0;
      drop_seen_known = 1;
      status_reports = 0;
      last_report = 0;
      walk_interval = 0;
      walk_since = 0;
      map_address = 0;
      map_low = 0;
      map_high = 0;
      // reports not yet out may still leave before the report unit resets
      merged = new();
      foreach (worlds[i]) begin
        foreach (worlds[i].required[j])
          merged.optional.push_back(worlds[i].required[j]);
        foreach (worlds[i].optional[j])
          merged.optional.push_back(worlds[i].optional[j]);
      end
      worlds.delete();
      worlds.push_back(merged);
    endfunction

    function void note(string text);
      problems.push_back(text);
    endfunction

    function bit serves(int lane, int drive);
      return drive < 48 && ((drive / 12) % lanes) == lane;
    endfunction

    function void count_drop(int lane, int field);
      if (drops[lane][field] < 255)
        drops[lane][field]++;
      drop_seen = 1;
    endfunction

    function bit [15:0] map_entry(int drive, int row);
      return map[map_memory(drive)][map_word(drive, row)][16 * map_field(drive) +: 16];
    endfunction

    function void walk_bounds(output longint walk_lo, output longint walk_hi);
      if (walk_interval == 0) begin
        walk_lo = 0;
        walk_hi = 0;
      end else begin
        walk_lo = 256 * longint'(walk_interval) - 64;
        walk_hi = 512 * longint'(walk_interval) + 96;
      end
    endfunction

    // A beat that transferred on a lane
    function void beat(int lane, bit [39:0] tag, beat_t data, longint now);
      int drive;
      bit [23:0] chunk;
      int beat_number;
      bit [6:0] sector;
      int slot;
      int row;
      drive = tag[39:34];
      chunk = tag[33:10];
      beat_number = tag[2:0];
      sector = tag[9:3];
      if (drive >= 48)
        note($sformatf("lane %0d: drive %0d has no defined lane", lane, drive));
      if (!serves(lane, drive)) begin
        count_drop(lane, DROP_FOREIGN);
        return;
      end
      slot = drive % 12;
      row = chunk % 40;

      if (beat_number == 0) begin
        bit outstanding;
        bit same;
        if (context_state[lane][slot].open) begin
          count_drop(lane, DROP_SEQUENCE);
          context_state[lane][slot].open = 0;
        end
        // The kept entry belongs to one drive and row. At fewer than four lanes two drives share
        // a context, and a drive change needs a lookup like a row change.
        same = context_state[lane][slot].kept_valid && context_state[lane][slot].kept_row == row &&
               context_state[lane][slot].kept_drive == drive;
        outstanding = 0;
        if (context_state[lane][slot].kept_valid && context_state[lane][slot].lookup_issued > 0) begin
          longint since;
          since = now - context_state[lane][slot].lookup_issued;
          if (since < LOOKUP_MIN)
            outstanding = 1;
          else if (since < LOOKUP_MAX && !same)
            note($sformatf("lane %0d context %0d: beat 0 of row %0d %0d cycles after a lookup",
                           lane, slot, row, since));
        end
        if (outstanding && !same) begin
          count_drop(lane, DROP_BUSY);
          return;
        end
        if (!same) begin
          context_state[lane][slot].kept_valid = 1;
          context_state[lane][slot].kept_row = row;
          context_state[lane][slot].kept_drive = drive;
          context_state[lane][slot].kept_entry = map_entry(drive, row);
          context_state[lane][slot].lookup_issued = now;
        end
        context_state[lane][slot].open = 1;
        context_state[lane][slot].expect_beat = 1;
        context_state[lane][slot].drive = drive;
        context_state[lane][slot].chunk = chunk;
        context_state[lane][slot].sector = sector;
        context_state[lane][slot].entry = context_state[lane][slot].kept_entry;
        context_state[lane][slot].signature = fold_beat(data, 0);
        return;
      end

      if (context_state[lane][slot].open && context_state[lane][slot].expect_beat == beat_number) begin
        context_state[lane][slot].signature ^= fold_beat(data, beat_number);
        context_state[lane][slot].expect_beat++;
        if (beat_number == 7) begin
          context_state[lane][slot].open = 0;
          close(lane, slot, now);
        end
        return;
      end
      count_drop(lane, DROP_SEQUENCE);
      context_state[lane][slot].open = 0;
    endfunction

    function void close(int lane, int slot, longint now);
      update_t update;
      int member;
      bank_world forks [$];
      longint walk_lo;
      longint walk_hi;
      closes++;
      member = context_state[lane][slot].entry[3:0];
      if (member >= 10)
        return;
      update.id.period = context_state[lane][slot].chunk / 40;
      update.id.stripe = context_state[lane][slot].entry[11:4];
      update.id.sector = context_state[lane][slot].sector;
      update.member = member;
      update.p = scale(context_state[lane][slot].signature, coefficient_p(member));
      update.q = scale(context_state[lane][slot].signature, coefficient_q(member));
      update.lane = lane;
      update.time_closed = now;
      tick(now);
      walk_bounds(walk_lo, walk_hi);
      foreach (worlds[i]) begin
        string problem;
        int bank;
        int address;
        bank = hash_bank(update.id);
        address = hash_address(update.id);
        if (worlds[i].may_merge(update, bank, address)) begin
          bank_world other;
          other = worlds[i].copy();
          if (other.apply_merged(update, bank, address))
            forks.push_back(other);
        end
        problem = worlds[i].apply(update, walk_lo, walk_hi, walk_since);
        if (problem != "")
          note(problem);
      end
      foreach (forks[i])
        worlds.push_back(forks[i]);
      if (forks.size() > 0)
        $display("model: update to period %0d stripe %0d sector %0d may merge into a count error",
                 update.id.period, update.id.stripe, update.id.sector);
      if (worlds.size() > 64)
        note("more than 64 possible outcomes");
    endfunction

    // Entries that the walk must have reported by now, in every outcome
    function void tick(longint now);
      longint walk_lo;
      longint walk_hi;
      if (walk_interval == 0)
        return;
      walk_bounds(walk_lo, walk_hi);
      foreach (worlds[i])
        void'(worlds[i].walk(now, walk_lo, walk_hi, walk_since));
    endfunction

    // Flush, at the edge where the lanes stopped
    function void flush(longint now);
      foreach (worlds[i])
        worlds[i].flush(now);
    endfunction

    // Clear, at the edge where the lanes stopped. Traffic shortly before it leaves the counters open.
    function void clear(longint now, bit traffic_before, bit during_flush);
      longint window;
      window = traffic_before ? 256 : 0;
      foreach (worlds[i])
        worlds[i].clear(now, window, during_flush);
      foreach (context_state[l, c]) begin
        context_state[l][c].open = 0;
        context_state[l][c].kept_valid = 0;
        context_state[l][c].lookup_issued = 0;
      end
      if (traffic_before) begin
        foreach (drops_known[l])
          drops_known[l] = 0;
        drop_seen_known = 0;
      end
    endfunction

    // A report that left the port
    function bit report(bit [63:0] word, bit counts, longint now, output string text);
      bank_world alive [$];
      longint walk_lo;
      longint walk_hi;
      walk_bounds(walk_lo, walk_hi);
      foreach (worlds[i])
        if (worlds[i].consume(word, now, walk_lo, walk_since))
          alive.push_back(worlds[i]);
      if (alive.size() == 0) begin
        text = $sformatf("unexpected report %s", report_text(word));
        return 0;
      end
      worlds = alive;
      // a report that leaves during rst_core_n entered a queue whose registers are resetting
      if (counts) begin
        status_reports[word[63:62]] = 1;
        last_report = word[63:60];
      end
      text = "";
      return 1;
    endfunction

    function int pending_reports();
      int least;
      least = 1 << 30;
      foreach (worlds[i])
        if (worlds[i].required.size() < least)
          least = worlds[i].required.size();
      return least;
    endfunction

    function string pending_text(int limit);
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (worlds[0].required[j])
        if (shown < limit) begin
          text = {text, "\n    ", report_text(worlds[0].required[j].word)};
          shown++;
        end
      return text;
    endfunction

    // Keep the outcomes whose reports have all come out
    function bit settle();
      bank_world done [$];
      foreach (worlds[i])
        if (worlds[i].required.size() == 0)
          done.push_back(worlds[i]);
      if (done.size() == 0)
        return 0;
      worlds = done;
      return 1;
    endfunction


    // Register write that the port acknowledged
    function void write(bit [11:0] address, bit [31:0] data, longint now);
      address[1:0] = 2'b00;
      case (address)
        REG_STATUS: begin
          status_reports &= ~data[3:0];
          if (data[4]) begin
            drop_seen = 0;
            drop_seen_known = 1;
          end
        end
        REG_WALK_INTERVAL: begin
          walk_interval = data[15:0];
          walk_since = now;
        end
        REG_RETIRED:
          foreach (worlds[i]) begin
            worlds[i].retired = 0;
            worlds[i].retired_known = 1;
          end
        REG_MAP_ADDR: map_address = data[8:0];
        REG_MAP_WDATA_LO: map_low = data;
        REG_MAP_WDATA_HI: begin
          map_high = data;
          map[map_address[8]][map_address[7:0]] = {map_high, map_low};
          foreach (context_state[l, c])
            context_state[l][c].kept_valid = 0;
        end
        default:
          if (address >= REG_LANE_DROPS && address < REG_LANE_DROPS + 32) begin
            int lane;
            lane = (address - REG_LANE_DROPS) / 4;
            if (lane < lanes) begin
              for (int f = 0; f < 4; f++)
                drops[lane][f] = 0;
              drops_known[lane] = 1;
            end
          end
      endcase
    endfunction

    // Expected read data, or 0 returned when the model cannot tell
    function bit expected_read(bit [11:0] address, output bit [31:0] value);
      address[1:0] = 2'b00;
      value = 0;
      case (address)
        REG_ID: value = 32'h5C0B0000 + lanes;
        REG_COMMAND: value = 0;
        REG_STATUS: begin
          if (!drop_seen_known)
            return 0;
          value = {27'd0, drop_seen, status_reports};
        end
        REG_LAST_REPORT: value = {28'd0, last_report};
        REG_WALK_INTERVAL: value = {16'd0, walk_interval};
        REG_RETIRED: begin
          if (!worlds[0].retired_known)
            return 0;
          value = worlds[0].retired[31:0];
        end
        REG_MAP_ADDR: value = {23'd0, map_address};
        REG_MAP_WDATA_LO: value = map_low;
        REG_MAP_WDATA_HI: value = map_high;
        REG_MAP_RDATA_LO: value = map[map_address[8]][map_address[7:0]][31:0];
        REG_MAP_RDATA_HI: value = map[map_address[8]][map_address[7:0]][63:32];
        default:
          if (address >= REG_LANE_DROPS && address < REG_LANE_DROPS + 32) begin
            int lane;
            lane = (address - REG_LANE_DROPS) / 4;
            if (lane < lanes) begin
              if (!drops_known[lane])
                return 0;
              value = {drops[lane][DROP_OVERFLOW][7:0], drops[lane][DROP_BUSY][7:0],
                       drops[lane][DROP_FOREIGN][7:0], drops[lane][DROP_SEQUENCE][7:0]};
            end
          end
      endcase
      return 1;
    endfunction

    // RETIRED may differ between outcomes, so keep those that agree with the read
    function bit check_retired(bit [31:0] value, output string text);
      bank_world agree [$];
      text = "";
      foreach (worlds[i])
        if (!worlds[i].retired_known || worlds[i].retired[31:0] == value)
          agree.push_back(worlds[i]);
      if (agree.size() == 0) begin
        text = $sformatf("RETIRED reads %0d, expected %0d", value, worlds[0].retired);
        return 0;
      end
      worlds = agree;
      return 1;
    endfunction
  endclass

endpackage
