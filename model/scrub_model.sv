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

  // The registers that a core reset leaves as they were
  function automatic bit kept_by_core_reset(bit [11:0] address);
    address[1:0] = 2'b00;
    return address == REG_MAP_ADDR || address == REG_MAP_WDATA_LO || address == REG_MAP_WDATA_HI;
  endfunction

  // Close queue entries at which lane_ready falls, and lane_ready as the lane's source sees it.
  // The B0 DMA engine decides on the ready of the cycle before, and the B0 lane qualifies beats
  // with that same ready, so a beat transfers at an edge where valid meets it.
`ifdef SCRUB_B0
  localparam int READY_THRESHOLD = 2;

  function automatic bit ready_seen(logic ready, logic ready_before);
    return ready_before === 1'b1;
  endfunction
`else
  localparam int READY_THRESHOLD = 3;

  function automatic bit ready_seen(logic ready, logic ready_before);
    return ready === 1'b1;
  endfunction
`endif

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

  // A report that an outcome still expects. A bank update's report names its slot and the update
  // that made it, so that the update can be taken back when another lane's update moves ahead of it.
  typedef struct {
    bit [63:0] word;
    longint made;
    int slot;
    longint serial;
  } expected_t;

  typedef struct {
    int count;
    bit [22:0] tag;
    sig_t p;
    sig_t q;
    longint touched;            // last update that counted
    longint touched_late;       // also counting collisions, which may or may not touch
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
    // last collision at this slot, for colliding updates of its tag that may join it
    bit collided_valid;
    bit [22:0] collided_tag;
    longint collided_time;
    int collided_count;
    bit [63:0] collided_report;
    bit [MAX_LANES-1:0] updated_since;
  } entry_t;

  // Order of updates across lanes and merges are free within this many cycles
  localparam longint ORDER_WINDOW = 64;

  function automatic longint max_time(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  // fingerprints of outcomes
  function automatic bit [63:0] scramble(bit [63:0] value);
    value = (value ^ (value >> 31)) * 64'h7FB5D329728EA185;
    value = (value ^ (value >> 27)) * 64'h81DADEF4BC2DD44D;
    return value ^ (value >> 33);
  endfunction

  function automatic void absorb(inout bit [63:0] print, input bit [63:0] value);
    print = scramble(print ^ value) + 64'h9E3779B97F4A7C15;
  endfunction

  // An update as its bank applied it, with the entry before it and what it changed elsewhere.
  // Records never change once made, so outcomes share them.
  class applied_update;
    update_t update;
    longint serial;
    entry_t prior;
    int retired_change;
    expected_t taken [$];
  endclass

  // Recent updates of one entry in the order of one outcome, and their reports that have left
  class slot_log;
    applied_update items [$];
    expected_t gone [$];

    function slot_log copy();
      slot_log other;
      other = new();
      other.items = items;
      other.gone = gone;
      return other;
    endfunction

    function bit holds(longint serial);
      foreach (items[i])
        if (items[i].serial == serial)
          return 1;
      return 0;
    endfunction
  endclass

  // One entry in one order of arrival: its state, its reports still expected, its recent updates
  // and the change to RETIRED since the outcome was last installed
  class slot_trace;
    int slot;
    entry_t state;
    expected_t pending [$];
    expected_t gone [$];
    applied_update history [$];
    int retired_change;
    expected_t step_taken [$];
    longint walk_lo;
    longint walk_hi;
    longint walk_since;

    function slot_trace copy();
      slot_trace other;
      other = new();
      other.slot = slot;
      other.state = state;
      other.pending = pending;
      other.gone = gone;
      other.history = history;
      other.retired_change = retired_change;
      other.step_taken = step_taken;
      other.walk_lo = walk_lo;
      other.walk_hi = walk_hi;
      other.walk_since = walk_since;
      return other;
    endfunction

    function void expect_report(bit [63:0] word, longint now, longint serial);
      expected_t item;
      item.word = word;
      item.made = now;
      item.slot = slot;
      item.serial = serial;
      pending.push_back(item);
    endfunction

    // A merge takes back the report of the update that it joins, which must not have left yet
    function bit take(bit [63:0] word);
      foreach (pending[i])
        if (pending[i].word == word) begin
          step_taken.push_back(pending[i]);
          pending.delete(i);
          return 1;
        end
      return 0;
    endfunction

    function void record_close(longint now, bit [63:0] word, bit reported, bit counted);
      state.closed_valid = 1;
      state.closed_tag = state.tag;
      state.closed_time = now;
      state.closed_count = state.count;
      state.closed_p = state.p;
      state.closed_q = state.q;
      state.closed_report = word;
      state.closed_reported = reported;
      state.closed_retired = counted;
    endfunction

    // Close an entry whose count reached ten or more
    function void close_full(longint now, longint serial);
      ident_t id;
      bit p_bad;
      bit q_bad;
      bit [63:0] word;
      int count;
      id = unhash(slot / WORDS, slot % WORDS, state.tag);
      p_bad = |state.p;
      q_bad = |state.q;
      count = state.count;
      if (count == 10) begin
        retired_change++;
        word = report_word(KIND_MISMATCH, p_bad, q_bad, 4'd10, id);
        if (p_bad || q_bad)
          expect_report(word, now, serial);
        record_close(now, word, p_bad || q_bad, 1);
      end else begin
        word = report_word(KIND_COUNT, p_bad, q_bad, count[3:0], id);
        expect_report(word, now, serial);
        record_close(now, word, 1, 0);
      end
      state.count = 0;
    endfunction

    function bit may_merge(update_t update);
      return state.count == 0 && state.closed_valid && state.closed_tag == hash_tag(update.id) &&
             update.time_closed - state.closed_time < ORDER_WINDOW;
    endfunction

    // The merged alternative: the update joins the entry that just closed
    function bit apply_merged(update_t update, longint serial);
      bit [63:0] word;
      int count;
      sig_t p;
      sig_t q;
      if (state.closed_reported && !take(state.closed_report))
        return 0;
      if (state.closed_retired)
        retired_change--;
      count = state.closed_count + 1;
      p = state.closed_p ^ update.p;
      q = state.closed_q ^ update.q;
      word = report_word(KIND_COUNT, |p, |q, count[3:0], update.id);
      expect_report(word, update.time_closed, serial);
      state.closed_count = count;
      state.closed_p = p;
      state.closed_q = q;
      state.closed_report = word;
      state.closed_reported = 1;
      state.closed_retired = 0;
      state.closed_time = max_time(state.closed_time, update.time_closed);
      return 1;
    endfunction

    // A colliding update may also have joined the collision before it. It can only have waited in
    // the bank's issue stage with it when no update of its own lane came between.
    function bit may_merge_collision(update_t update);
      return state.count != 0 && state.tag != hash_tag(update.id) && state.collided_valid &&
             state.collided_tag == hash_tag(update.id) && state.collided_count < 15 &&
             !state.updated_since[update.lane] &&
             update.time_closed - state.collided_time < ORDER_WINDOW;
    endfunction

    // The merged alternative: one collision report counts both
    function bit apply_merged_collision(update_t update, longint serial);
      bit [63:0] word;
      int count;
      if (!take(state.collided_report))
        return 0;
      count = state.collided_count + 1;
      word = report_word(KIND_COLLISION, 1'b0, 1'b0, count[3:0], update.id);
      expect_report(word, update.time_closed, serial);
      state.collided_count = count;
      state.collided_report = word;
      state.collided_time = max_time(state.collided_time, update.time_closed);
      state.touched_late = max_time(state.touched_late, update.time_closed);
      return 1;
    endfunction

    // Outcome of the update when it meets the entry as it is, with a message when the stimulus
    // leaves the model behind
    function string apply(update_t update, longint serial);
      bit [22:0] tag;
      tag = hash_tag(update.id);

      if (state.count != 0 && walk_hi > 0) begin
        longint age_lo;
        longint age_hi;
        age_lo = update.time_closed - max_time(state.touched_late, walk_since);
        age_hi = update.time_closed - max_time(state.touched, walk_since);
        if (age_hi >= walk_lo && age_lo <= walk_hi)
          return $sformatf("update to bank %0d word %0d meets the ageing walk's window", slot / WORDS,
                           slot % WORDS);
      end

      if (state.count == 0) begin
        state.updated_since[update.lane] = 1;
        state.count = 1;
        state.tag = tag;
        state.p = update.p;
        state.q = update.q;
        state.touched = max_time(state.touched, update.time_closed);
        state.touched_late = max_time(state.touched_late, update.time_closed);
        return "";
      end

      if (state.tag == tag) begin
        state.updated_since[update.lane] = 1;
        state.count++;
        state.p ^= update.p;
        state.q ^= update.q;
        state.touched = max_time(state.touched, update.time_closed);
        state.touched_late = max_time(state.touched_late, update.time_closed);
        if (state.count >= 10)
          close_full(update.time_closed, serial);
        return "";
      end

      state.touched_late = max_time(state.touched_late, update.time_closed);
      state.collided_valid = 1;
      state.collided_tag = tag;
      state.collided_time = update.time_closed;
      state.collided_count = 1;
      state.collided_report = report_word(KIND_COLLISION, 1'b0, 1'b0, 4'd1, update.id);
      state.updated_since = '0;
      expect_report(state.collided_report, update.time_closed, serial);
      return "";
    endfunction

    function void log(update_t update, longint serial, entry_t prior, int retired_before);
      applied_update record;
      record = new();
      record.update = update;
      record.serial = serial;
      record.prior = prior;
      record.retired_change = retired_change - retired_before;
      record.taken = step_taken;
      history.push_back(record);
    endfunction

    // The update met as it is, then the merges that the bank may make instead, each as its own trace
    function string step(update_t update, longint serial, ref slot_trace outcomes [$]);
      slot_trace merged [$];
      entry_t prior;
      int retired_before;
      string problem;
      prior = state;
      retired_before = retired_change;
      step_taken.delete();
      if (may_merge(update)) begin
        slot_trace other;
        other = copy();
        if (other.apply_merged(update, serial)) begin
          other.log(update, serial, prior, retired_before);
          merged.push_back(other);
        end
      end
      if (may_merge_collision(update)) begin
        slot_trace other;
        other = copy();
        if (other.apply_merged_collision(update, serial)) begin
          other.log(update, serial, prior, retired_before);
          merged.push_back(other);
        end
      end
      problem = apply(update, serial);
      log(update, serial, prior, retired_before);
      outcomes.push_back(this);
      foreach (merged[i])
        outcomes.push_back(merged[i]);
      return problem;
    endfunction

    // Moving the update ahead of a run of updates of its own tag changes nothing unless one of
    // them opened the entry or the run ends with it freed
    function bit order_matters(update_t update, int first);
      if (state.count == 0)
        return 1;
      for (int j = first; j < history.size(); j++)
        if (history[j].prior.count == 0 || hash_tag(history[j].update.id) != hash_tag(update.id))
          return 1;
      return 0;
    endfunction

    // Every outcome of the update, in close order and ahead of each trailing run of other lanes'
    // updates that closed less than ORDER_WINDOW cycles before it
    function string arrive(update_t update, longint serial, ref slot_trace outcomes [$], output int reordered);
      slot_trace first;
      string problem;
      reordered = 0;
      while (history.size() > 0 && update.time_closed - history[0].update.time_closed >= ORDER_WINDOW) begin
        for (int i = gone.size() - 1; i >= 0; i--)
          if (gone[i].serial == history[0].serial)
            gone.delete(i);
        void'(history.pop_front());
      end
      first = copy();
      problem = first.step(update, serial, outcomes);
      for (int k = history.size() - 1; k >= 0; k--) begin
        if (history[k].update.lane == update.lane ||
            update.time_closed - history[k].update.time_closed >= ORDER_WINDOW)
          break;
        if (hash_tag(history[k].update.id) != hash_tag(update.id))
          reordered++;
        if (order_matters(update, k))
          replay(update, serial, k, outcomes);
      end
      return problem;
    endfunction

    // The update placed ahead of history[first:$]: take back what those updates did, apply the
    // update and then them again, with the merges at every step. An outcome survives only if the
    // moved updates still make every report of theirs that has left the port.
    function void replay(update_t update, longint serial, int first, ref slot_trace outcomes [$]);
      slot_trace start;
      slot_trace current [$];
      slot_trace next [$];
      bit moved [longint];
      expected_t left [$];
      start = copy();
      for (int j = history.size() - 1; j >= first; j--) begin
        start.retired_change -= history[j].retired_change;
        foreach (history[j].taken[i])
          start.pending.push_back(history[j].taken[i]);
        moved[history[j].serial] = 1;
      end
      for (int i = start.pending.size() - 1; i >= 0; i--)
        if (moved.exists(start.pending[i].serial))
          start.pending.delete(i);
      for (int i = start.gone.size() - 1; i >= 0; i--)
        if (moved.exists(start.gone[i].serial)) begin
          left.push_back(start.gone[i]);
          start.gone.delete(i);
        end
      moved[serial] = 1;
      start.state = history[first].prior;
      start.history.delete();
      for (int j = 0; j < first; j++)
        start.history.push_back(history[j]);

      current.push_back(start);
      for (int j = first - 1; j < history.size(); j++) begin
        next.delete();
        foreach (current[i])
          if (j < first)
            void'(current[i].step(update, serial, next));
          else
            void'(current[i].step(history[j].update, history[j].serial, next));
        current = next;
      end

      foreach (current[i])
        if (current[i].match_gone(left, moved))
          outcomes.push_back(current[i]);
    endfunction

    function bit match_gone(expected_t left [$], bit moved [longint]);
      foreach (left[j]) begin
        bit found;
        found = 0;
        foreach (pending[i])
          if (!found && pending[i].word == left[j].word && moved.exists(pending[i].serial)) begin
            gone.push_back(pending[i]);
            pending.delete(i);
            found = 1;
          end
        if (!found)
          return 0;
      end
      return 1;
    endfunction

    // Outcomes with the same entry and reports are one, whatever the order that gave them
    function string key();
      string text;
      bit [63:0] words [$];
      text = $sformatf("%0d %h %h %h %0d %h %0d %h %h %h %0d %0d %0d %h %0d %h %h %0d",
                       state.count, state.tag, state.p, state.q, state.closed_valid, state.closed_tag,
                       state.closed_count, state.closed_p, state.closed_q, state.closed_report,
                       state.closed_reported, state.closed_retired, state.collided_valid,
                       state.collided_tag, state.collided_count, state.collided_report,
                       state.updated_since, retired_change);
      foreach (pending[i])
        words.push_back(pending[i].word);
      words.sort();
      foreach (words[i])
        text = {text, $sformatf(" %h", words[i])};
      words.delete();
      foreach (gone[i])
        words.push_back(gone[i].word);
      words.sort();
      text = {text, " /"};
      foreach (words[i])
        text = {text, $sformatf(" %h", words[i])};
      return text;
    endfunction
  endclass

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
    longint lookup_sent;        // latest cycle in which the lookup leaves for the map
  } context_t;

  // Lookup timing, counted from the edge at which the lookup's beat 0 transferred: sent to the map
  // after five cycles at the earliest, and its reply seen by a beat 0 four cycles after it was sent
  localparam longint LOOKUP_SEND = 5;
  localparam longint LOOKUP_RETURN = 4;

  // A beat 0 that transfers fewer than this many cycles before lane_ready falls for a clear is
  // discarded before it looks up
  localparam longint CLEAR_DISCARD = 3;

  // Outcomes of a beat 0 against the context's kept entry
  localparam int FIRST_KEPT = 0;
  localparam int FIRST_BUSY = 1;
  localparam int FIRST_LOOKUP = 2;
  localparam int FIRST_EITHER = 3;

  // Lane contexts, bank state and expected reports of one possible outcome
  // Lane contexts, bank state and expected reports of one possible outcome
  class bank_world;
    entry_t entry [BANKS][WORDS];
    bit open_slot [int];
    expected_t required [$];
    expected_t optional [$];
    longint unsigned retired;
    bit retired_known;
    context_t context_state [MAX_LANES][CONTEXTS];
    int drops [MAX_LANES][4];
    bit drop_seen;
    slot_log logs [int];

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
      foreach (context_state[l, c])
        context_state[l][c] = '{default: 0};
      foreach (drops[l, f])
        drops[l][f] = 0;
      drop_seen = 0;
      logs.delete();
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
      other.context_state = context_state;
      other.drops = drops;
      other.drop_seen = drop_seen;
      foreach (logs[slot])
        other.logs[slot] = logs[slot].copy();
      return other;
    endfunction

    // A RETIRED read, a clear, a flush or the walk fixes the order of every update before it
    function void seal();
      logs.delete();
    endfunction

    function void count_drop(int lane, int field);
      if (drops[lane][field] < 255)
        drops[lane][field]++;
      drop_seen = 1;
    endfunction

    function void expect_report(bit [63:0] word, longint now);
      expected_t item;
      item.word = word;
      item.made = now;
      item.slot = -1;
      item.serial = 0;
      required.push_back(item);
    endfunction

    function bit take(ref expected_t list [$], bit [63:0] word);
      foreach (list[i])
        if (list[i].word == word) begin
          if (list[i].slot >= 0 && logs.exists(list[i].slot) && logs[list[i].slot].holds(list[i].serial))
            logs[list[i].slot].gone.push_back(list[i]);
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
      logs.delete(bank * WORDS + address);
    endfunction

    // Worlds that reach the same state by different orders of arrival are kept once. The
    // fingerprint covers everything that can differ between worlds, reports as multisets.
    function bit [63:0] fingerprint();
      bit [63:0] print;
      bit [63:0] reports;
      bit used [int];
      print = 64'hCBF29CE484222325;
      absorb(print, retired);
      absorb(print, {retired_known, drop_seen});
      foreach (drops[l, f])
        absorb(print, drops[l][f]);
      foreach (context_state[l, c]) begin
        absorb(print, {context_state[l][c].open, 8'(context_state[l][c].expect_beat),
                       8'(context_state[l][c].drive), context_state[l][c].chunk, context_state[l][c].sector});
        absorb(print, context_state[l][c].signature[63:0]);
        absorb(print, context_state[l][c].signature[127:64]);
        absorb(print, {context_state[l][c].entry, context_state[l][c].kept_valid, 8'(context_state[l][c].kept_row),
                       8'(context_state[l][c].kept_drive), context_state[l][c].kept_entry});
        absorb(print, context_state[l][c].lookup_issued);
        absorb(print, context_state[l][c].lookup_sent);
      end
      reports = 0;
      foreach (required[i])
        reports += scramble(required[i].word);
      absorb(print, reports);
      reports = 0;
      foreach (optional[i])
        reports += scramble(optional[i].word ^ 64'h5A5A);
      absorb(print, reports);
      foreach (open_slot[slot])
        used[slot] = 1;
      foreach (logs[slot])
        used[slot] = 1;
      foreach (used[slot]) begin
        entry_t item;
        item = entry[slot / WORDS][slot % WORDS];
        absorb(print, slot);
        absorb(print, {8'(item.count), item.tag, item.closed_valid, item.closed_tag, 8'(item.closed_count)});
        absorb(print, item.p[63:0] ^ scramble(item.p[127:64]));
        absorb(print, item.q[63:0] ^ scramble(item.q[127:64]));
        absorb(print, item.closed_p[63:0] ^ scramble(item.closed_p[127:64]));
        absorb(print, item.closed_q[63:0] ^ scramble(item.closed_q[127:64]));
        absorb(print, item.closed_report);
        absorb(print, {item.closed_reported, item.closed_retired, item.collided_valid, item.collided_tag,
                       8'(item.collided_count), item.updated_since});
        absorb(print, item.collided_report);
      end
      return print;
    endfunction

    // Put one outcome of an entry into this world
    function void install(slot_trace trace);
      slot_log log;
      entry[trace.slot / WORDS][trace.slot % WORDS] = trace.state;
      if (trace.state.count != 0)
        open_slot[trace.slot] = 1;
      else
        open_slot.delete(trace.slot);
      foreach (trace.pending[i])
        required.push_back(trace.pending[i]);
      retired += longint'(trace.retired_change);
      if (trace.history.size() == 0) begin
        logs.delete(trace.slot);
        return;
      end
      log = new();
      log.items = trace.history;
      log.gone = trace.gone;
      logs[trace.slot] = log;
    endfunction

    // An update at its entry, in each order of arrival that the entry's recent updates allow. This
    // world takes the first outcome and each other distinct one goes into a copy.
    function string receive(update_t update, longint serial, longint walk_lo, longint walk_hi,
                            longint walk_since, ref bank_world forks [$], output int reordered);
      slot_trace trace;
      slot_trace outcomes [$];
      slot_trace distinct [$];
      bit seen [string];
      string problem;
      trace = new();
      trace.slot = hash_bank(update.id) * WORDS + hash_address(update.id);
      trace.state = entry[trace.slot / WORDS][trace.slot % WORDS];
      trace.retired_change = 0;
      trace.walk_lo = walk_lo;
      trace.walk_hi = walk_hi;
      trace.walk_since = walk_since;
      for (int i = required.size() - 1; i >= 0; i--)
        if (required[i].slot == trace.slot) begin
          trace.pending.push_front(required[i]);
          required.delete(i);
        end
      if (logs.exists(trace.slot)) begin
        trace.history = logs[trace.slot].items;
        trace.gone = logs[trace.slot].gone;
      end

      problem = trace.arrive(update, serial, outcomes, reordered);
      foreach (outcomes[i]) begin
        string text;
        text = outcomes[i].key();
        if (!seen.exists(text)) begin
          seen[text] = 1;
          distinct.push_back(outcomes[i]);
        end
      end

      for (int i = 1; i < distinct.size(); i++) begin
        bank_world other;
        other = copy();
        other.install(distinct[i]);
        forks.push_back(other);
      end
      install(distinct[0]);
      return problem;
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
      seal();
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
      seal();
      if (window > 0)
        retired_known = 0;
    endfunction

  endclass

  class engine_model;
    int lanes;
    bit [63:0] map [2][WORDS];
    // drops and drop_seen show the first outcome's counters, for register reads
    int drops [MAX_LANES][4];
    bit drops_known [MAX_LANES];
    bit drop_seen;
    bit drop_seen_known;
    bit [3:0] status_reports;
    bit both_mismatch;
    bit [3:0] last_report;
    bit [15:0] walk_interval;
    longint walk_since;
    bit [8:0] map_address;
    bit [31:0] map_low;
    bit [31:0] map_high;
    // the map address and write data hold no defined value from power-up until written
    bit map_address_known;
    bit map_low_known;
    bit map_high_known;
    bank_world worlds [$];
    string problems [$];
    longint closes;
    // updates that may have reached their bank ahead of another lane's update of another tag
    longint races;
    longint update_serial;
    // latest cycle from which each lane can send its next lookup
    longint lookup_free [MAX_LANES];

    function new(int lane_count);
      bank_world start;
      lanes = lane_count;
      closes = 0;
      races = 0;
      update_serial = 1;
      foreach (map[m, w])
        map[m][w] = '0;
      map_address_known = 0;
      map_low_known = 0;
      map_high_known = 0;
      start = new();
      worlds.delete();
      worlds.push_back(start);
      reset();
    endfunction

    // rst_core_n: everything but the map memories, the map address and the map write data
    function void reset();
      bank_world merged;
      foreach (drops_known[l])
        drops_known[l] = 1;
      drop_seen_known = 1;
      status_reports = 0;
      both_mismatch = 0;
      last_report = 0;
      walk_interval = 0;
      walk_since = 0;
      foreach (lookup_free[l])
        lookup_free[l] = 0;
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
      show_first();
    endfunction

    function void show_first();
      drops = worlds[0].drops;
      drop_seen = worlds[0].drop_seen;
    endfunction

    function void note(string text);
      problems.push_back(text);
    endfunction

    // Drives 48 to 63 fall in no group, so every lane drops them as foreign
    function bit serves(int lane, int drive);
      return drive < 48 && ((drive / 12) % lanes) == lane;
    endfunction

    function bit [15:0] map_entry(int drive, int row);
      return map[map_memory(drive)][map_word(drive, row)][16 * map_field(drive) +: 16];
    endfunction

    function void walk_bounds(output longint walk_lo, output longint walk_hi);
      if (walk_interval == 0) begin
        walk_lo = 0;
        walk_hi = 0;
      end else if (walk_interval == 1) begin
        // Two visits every three cycles, one every two at open entries
        walk_lo = 384 - 64;
        walk_hi = 1024 + 96;
      end else begin
        walk_lo = 256 * longint'(walk_interval) - 64;
        walk_hi = 512 * longint'(walk_interval) + 96;
      end
    endfunction

    // Cycles between two lookups that a lane sends
    function int lookup_spacing();
      return (lanes > 2) ? lanes : 2;
    endfunction

    // First cycle at which a beat 0 surely sees the reply. The lane may lose LANES - 1 cycles to
    // the other lanes at the memory, and one to each register access to the map, at most one in
    // 32 cycles.
    function longint reply_certain(context_t state);
      longint waiting;
      waiting = state.lookup_sent + LOOKUP_RETURN - state.lookup_issued;
      return state.lookup_sent + LOOKUP_RETURN + (lanes - 1) + (waiting + 31) / 32;
    endfunction

    // How beat 0 of a drive and row meets the context's kept entry. The kept entry belongs to one
    // drive and row, so at fewer than four lanes a drive change needs a lookup like a row change.
    function int first_beat(context_t state, int drive, int row, longint now);
      if (state.kept_valid && state.kept_row == row && state.kept_drive == drive)
        return FIRST_KEPT;
      if (!state.kept_valid || state.lookup_issued == 0 || now >= reply_certain(state))
        return FIRST_LOOKUP;
      if (now < state.lookup_issued + LOOKUP_SEND + LOOKUP_RETURN)
        return FIRST_BUSY;
      return FIRST_EITHER;
    endfunction

    function void open_sector(bank_world world, int lane, int slot, bit [39:0] tag, sig_t term,
                              bit lookup, longint now, longint sent);
      int drive;
      int row;
      drive = tag[39:34];
      row = tag[33:10] % 40;
      if (lookup) begin
        world.context_state[lane][slot].kept_valid = 1;
        world.context_state[lane][slot].kept_row = row;
        world.context_state[lane][slot].kept_drive = drive;
        world.context_state[lane][slot].kept_entry = map_entry(drive, row);
        world.context_state[lane][slot].lookup_issued = now;
        world.context_state[lane][slot].lookup_sent = sent;
      end
      world.context_state[lane][slot].open = 1;
      world.context_state[lane][slot].expect_beat = 1;
      world.context_state[lane][slot].drive = drive;
      world.context_state[lane][slot].chunk = tag[33:10];
      world.context_state[lane][slot].sector = tag[9:3];
      world.context_state[lane][slot].entry = world.context_state[lane][slot].kept_entry;
      world.context_state[lane][slot].signature = term;
    endfunction

    // A new lookup is sent after those the lane already has, and ahead of every waiting lookup of a
    // higher context that is still unsent when it becomes ready
    function void lookup_started(int lane, int slot, longint now, longint sent);
      lookup_free[lane] = sent + lookup_spacing();
      foreach (worlds[i])
        for (int c = slot + 1; c < CONTEXTS; c++)
          if (worlds[i].context_state[lane][c].lookup_issued > 0 &&
              worlds[i].context_state[lane][c].lookup_sent >= now + LOOKUP_SEND)
            worlds[i].context_state[lane][c].lookup_sent += lookup_spacing();
    endfunction

    // A beat that transferred on a lane, in every outcome
    function void beat(int lane, bit [39:0] tag, beat_t data, longint now);
      int beat_number;
      int slot;
      sig_t term;
      longint sent;
      bit started;
      bit closed;
      bit closing [$];
      bank_world forks [$];
      beat_number = tag[2:0];
      if (!serves(lane, tag[39:34])) begin
        foreach (worlds[i])
          worlds[i].count_drop(lane, DROP_FOREIGN);
        show_first();
        return;
      end
      slot = tag[39:34] % 12;
      term = fold_beat(data, beat_number);
      sent = max_time(lookup_free[lane], now + LOOKUP_SEND);

      // A beat 0 of another drive or row may meet the reply of the context's lookup on its way, and
      // then either outcome is kept
      foreach (worlds[i]) begin
        closing.push_back(0);
        if (beat_number == 0) begin
          int outcome;
          if (worlds[i].context_state[lane][slot].open) begin
            worlds[i].count_drop(lane, DROP_SEQUENCE);
            worlds[i].context_state[lane][slot].open = 0;
          end
          outcome = first_beat(worlds[i].context_state[lane][slot], tag[39:34], tag[33:10] % 40, now);
          if (outcome == FIRST_EITHER) begin
            bank_world other;
            other = worlds[i].copy();
            open_sector(other, lane, slot, tag, term, 1, now, sent);
            forks.push_back(other);
            outcome = FIRST_BUSY;
          end
          if (outcome == FIRST_BUSY)
            worlds[i].count_drop(lane, DROP_BUSY);
          else
            open_sector(worlds[i], lane, slot, tag, term, outcome == FIRST_LOOKUP, now, sent);
        end else if (worlds[i].context_state[lane][slot].open &&
                     worlds[i].context_state[lane][slot].expect_beat == beat_number) begin
          worlds[i].context_state[lane][slot].signature ^= term;
          worlds[i].context_state[lane][slot].expect_beat++;
          if (beat_number == 7) begin
            worlds[i].context_state[lane][slot].open = 0;
            closing[i] = 1;
          end
        end else begin
          worlds[i].count_drop(lane, DROP_SEQUENCE);
          worlds[i].context_state[lane][slot].open = 0;
        end
      end
      started = forks.size() > 0;
      foreach (worlds[i])
        started |= worlds[i].context_state[lane][slot].lookup_issued == now;
      if (started)
        lookup_started(lane, slot, now, sent);
      if (forks.size() > 0)
        $display("model: lane %0d context %0d beat 0 at cycle %0d may meet its lookup's reply", lane, slot, now);
      closed = 0;
      foreach (closing[i])
        closed |= closing[i];
      if (closed)
        close(lane, slot, now, closing);
      foreach (forks[i])
        worlds.push_back(forks[i]);
      if (worlds.size() > 64) begin
        note("more than 64 possible outcomes");
        worlds = worlds[0:63];
      end
      show_first();
    endfunction

    // The sector that beat 7 closed, in each outcome where it was open
    function void close(int lane, int slot, longint now, bit closing [$]);
      bank_world forks [$];
      longint walk_lo;
      longint walk_hi;
      bit walked;
      bit raced;
      update_t update;
      closes++;
      walked = 0;
      raced = 0;
      foreach (closing[i])
        if (closing[i] && worlds[i].context_state[lane][slot].entry[3:0] < 10) begin
          context_t state;
          string problem;
          int member;
          int reordered;
          state = worlds[i].context_state[lane][slot];
          member = state.entry[3:0];
          update.id.period = state.chunk / 40;
          update.id.stripe = state.entry[11:4];
          update.id.sector = state.sector;
          update.member = member;
          update.p = scale(state.signature, coefficient_p(member));
          update.q = scale(state.signature, coefficient_q(member));
          update.lane = lane;
          update.time_closed = now;
          if (!walked) begin
            tick(now);
            walk_bounds(walk_lo, walk_hi);
            walked = 1;
          end
          problem = worlds[i].receive(update, update_serial, walk_lo, walk_hi, walk_since, forks, reordered);
          raced |= reordered > 0;
          if (problem != "")
            note(problem);
        end
      update_serial++;
      foreach (forks[i])
        worlds.push_back(forks[i]);
      if (forks.size() > 0)
        merge_worlds();
      if (raced)
        races++;
      if (forks.size() > 0)
        $display("model: update to period %0d stripe %0d sector %0d from lane %0d at cycle %0d leaves %0d outcomes",
                 update.id.period, update.id.stripe, update.id.sector, lane, now, worlds.size());
    endfunction

    // Keep one world of each state, the first in order
    function void merge_worlds();
      bank_world kept [$];
      bit seen [bit [63:0]];
      foreach (worlds[i]) begin
        bit [63:0] print;
        print = worlds[i].fingerprint();
        if (!seen.exists(print)) begin
          seen[print] = 1;
          kept.push_back(worlds[i]);
        end
      end
      worlds = kept;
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

    // What a clear does to a context's kept entry. The clear invalidates the entries in its first
    // cycle, and a lookup outstanding then fills its context later. A beat 0 that transferred in the
    // last two cycles before lane_ready fell (or as it fell, in B0) is discarded before it looks up.
    function int clear_fate(context_t state, longint now);
      if (!state.kept_valid)
        return FIRST_LOOKUP;
      if (state.lookup_issued == 0 || now - state.lookup_issued < CLEAR_DISCARD)
        return FIRST_LOOKUP;
      if (now - 1 < state.lookup_issued + LOOKUP_SEND + LOOKUP_RETURN)
        return FIRST_KEPT;
      if (now - 1 < reply_certain(state))
        return FIRST_EITHER;
      return FIRST_LOOKUP;
    endfunction

    // Clear, at the edge where the lanes stopped. Traffic shortly before it leaves the counters open.
    function void clear(longint now, bit traffic_before, bit during_flush);
      longint window;
      bank_world forks [$];
      window = traffic_before ? 256 : 0;
      foreach (worlds[i]) begin
        bank_world variants [$];
        worlds[i].clear(now, window, during_flush);
        variants.push_back(worlds[i]);
        foreach (worlds[i].context_state[l, c]) begin
          int fate;
          fate = clear_fate(worlds[i].context_state[l][c], now);
          foreach (variants[v]) begin
            variants[v].context_state[l][c].open = 0;
            variants[v].context_state[l][c].lookup_issued = 0;
            variants[v].context_state[l][c].kept_valid = (fate == FIRST_KEPT);
          end
          // a reply that may have come on either side of the clear's first cycle
          if (fate == FIRST_EITHER) begin
            int count;
            count = variants.size();
            for (int v = 0; v < count; v++) begin
              bank_world other;
              other = variants[v].copy();
              other.context_state[l][c].kept_valid = 1;
              variants.push_back(other);
            end
          end
        end
        for (int v = 1; v < variants.size(); v++)
          forks.push_back(variants[v]);
      end
      foreach (forks[i])
        worlds.push_back(forks[i]);
      if (worlds.size() > 64) begin
        note("more than 64 possible outcomes");
        worlds = worlds[0:63];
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
      show_first();
      // a report that leaves during rst_core_n entered a queue whose registers are resetting
      if (counts) begin
        status_reports[word[63:62]] = 1;
        last_report = word[63:60];
`ifdef SCRUB_B0
        if (word[63:62] == KIND_MISMATCH && word[61] && word[60])
          both_mismatch = 1;
`endif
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
      show_first();
      return 1;
    endfunction


    // Register write that the port acknowledged
    function void write(bit [11:0] address, bit [31:0] data, longint now);
      address[1:0] = 2'b00;
      case (address)
        REG_STATUS: begin
          status_reports &= ~data[3:0];
          if (data[4]) begin
            foreach (worlds[i])
              worlds[i].drop_seen = 0;
            drop_seen = 0;
            drop_seen_known = 1;
          end
`ifdef SCRUB_B0
          if (data[5])
            both_mismatch = 0;
`endif
        end
        REG_WALK_INTERVAL: begin
          walk_interval = data[15:0];
          walk_since = now;
        end
        REG_RETIRED:
          foreach (worlds[i]) begin
            worlds[i].retired = 0;
            worlds[i].retired_known = 1;
            worlds[i].seal();
          end
        REG_MAP_ADDR: begin
          map_address = data[8:0];
          map_address_known = 1;
        end
        REG_MAP_WDATA_LO: begin
          map_low = data;
          map_low_known = 1;
        end
        REG_MAP_WDATA_HI: begin
          map_high = data;
          map_high_known = 1;
          map[map_address[8]][map_address[7:0]] = {map_high, map_low};
          foreach (worlds[i])
            foreach (worlds[i].context_state[l, c])
              worlds[i].context_state[l][c].kept_valid = 0;
        end
        default:
          if (address >= REG_LANE_DROPS && address < REG_LANE_DROPS + 32) begin
            int lane;
            lane = (address - REG_LANE_DROPS) / 4;
            if (lane < lanes) begin
              foreach (worlds[i])
                for (int f = 0; f < 4; f++)
                  worlds[i].drops[lane][f] = 0;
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
`ifdef SCRUB_B0
          value = {26'd0, both_mismatch, drop_seen, status_reports};
`else
          value = {27'd0, drop_seen, status_reports};
`endif
        end
        REG_LAST_REPORT: value = {28'd0, last_report};
        REG_WALK_INTERVAL: value = {16'd0, walk_interval};
        REG_RETIRED: begin
          if (!worlds[0].retired_known)
            return 0;
          value = worlds[0].retired[31:0];
        end
        REG_MAP_ADDR: begin
          if (!map_address_known)
            return 0;
          value = {23'd0, map_address};
        end
        REG_MAP_WDATA_LO: begin
          if (!map_low_known)
            return 0;
          value = map_low;
        end
        REG_MAP_WDATA_HI: begin
          if (!map_high_known)
            return 0;
          value = map_high;
        end
        REG_MAP_RDATA_LO: begin
          if (!map_address_known)
            return 0;
          value = map[map_address[8]][map_address[7:0]][31:0];
        end
        REG_MAP_RDATA_HI: begin
          if (!map_address_known)
            return 0;
          value = map[map_address[8]][map_address[7:0]][63:32];
        end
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
      foreach (worlds[i])
        worlds[i].seal();
      show_first();
      return 1;
    endfunction

    // The drop counters and STATUS bit 4 may also differ between outcomes
    function bit check_read(bit [11:0] address, bit [31:0] value, output string text);
      bank_world agree [$];
      bit [31:0] expected;
      bit [31:0] first;
      text = "";
      first = 0;
      foreach (worlds[i]) begin
        bit known;
        drops = worlds[i].drops;
        drop_seen = worlds[i].drop_seen;
        known = expected_read(address, expected);
        if (i == 0)
          first = expected;
        if (!known || expected == value)
          agree.push_back(worlds[i]);
      end
      if (agree.size() == 0) begin
        show_first();
        text = $sformatf("register %03h reads %08h, expected %08h", address, value, first);
        return 0;
      end
      worlds = agree;
      show_first();
      return 1;
    endfunction
  endclass

endpackage
