// Reference model of the shaper, driven by the events accepted at the ports
package esh_model_pkg;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int     BANKS             = `ESH_BANKS;
`else
  localparam int     BANKS             = 2;
`endif
  localparam int     BANK_PLACES       = 2;
  localparam int     TUNNEL_IDS        = 4096;
  localparam int     LEGAL_TUNNELS     = 4094;
  localparam int     PROFILES          = 64;
  localparam int     GRANT_TABLE_DEPTH = 32;
  localparam longint KEY_MODULUS       = 64'd1 << 18;
  localparam longint CHARGE_LIMIT      = (64'd1 << 15) - 1;
  localparam int     STORED_LENGTH_MAX = 16383;
  localparam longint LAG_LIMIT         = 64'd1 << 15;

  // Ticks that an accepted event may wait before the block applies it
  localparam longint APPLY_SLACK_TICKS = 16;

  // Error of the model's root key when it judges the timer hold
  localparam longint HOLD_MARGIN_TICKS = 64;

  // Ticks between a toggle at the pin and the time register
  localparam longint SYNC_SLACK_TICKS  = 2;

  // Counter numbers, as in the register map
  localparam int COUNT_ZERO_LENGTH  = 0;
  localparam int COUNT_WRONG_PARITY = 1;
  localparam int COUNT_BAD_ID       = 2;
  localparam int COUNT_DUPLICATE    = 3;
  localparam int COUNT_UNMATCHED    = 4;
  localparam int COUNT_GRANTS       = 5;
  localparam int COUNTERS           = 6;

  typedef enum int {
    TUNNEL_IDLE,      // out of the heap since reset
    TUNNEL_EMPTY,     // length 0, in the heap until its removal at the root
    TUNNEL_READY,     // backlogged, in the heap, no grant outstanding
    TUNNEL_GRANTED    // grant outstanding, feedback not yet accepted
  } tunnel_state_e;

  typedef struct {
    longint key;
    int     id;
    int     serial;
  } heap_entry_t;

  typedef struct {
    int     id;
    longint key_lo;
    longint key_hi;
  } grant_entry_t;

  typedef struct {
    bit          valid;
    logic [27:0] word;
  } held_event_t;

  function automatic longint later(longint a, longint b);
    return (a >= b) ? a : b;
  endfunction

  function automatic longint charge(longint length, longint cost);
    longint product;
    product = (length * cost + 4095) >>> 12;
    return (product > CHARGE_LIMIT) ? CHARGE_LIMIT : product;
  endfunction

  function automatic int stored_length(int length);
    return (length > STORED_LENGTH_MAX) ? STORED_LENGTH_MAX : length;
  endfunction

  // Two banks split the tunnels by ID parity, and one bank takes them all
  function automatic int bank_of(int id);
    return (BANKS == 1) ? 0 : id & 1;
  endfunction

  // Binary min-heap of candidate keys with lazy deletion
  class candidate_heap;
    heap_entry_t entries[$];

    function void clear();
      entries.delete();
    endfunction

    function void push(longint key, int id, int serial);
      heap_entry_t entry;
      int child;
      int parent;
      entry.key = key;
      entry.id = id;
      entry.serial = serial;
      entries.push_back(entry);
      child = entries.size() - 1;
      while (child > 0) begin
        parent = (child - 1) / 2;
        if (entries[parent].key <= entries[child].key) break;
        swap(parent, child);
        child = parent;
      end
    endfunction

    function heap_entry_t pop();
      heap_entry_t top;
      int node;
      int smallest;
      int last;
      top = entries[0];
      last = entries.size() - 1;
      entries[0] = entries[last];
      void'(entries.pop_back());
      node = 0;
      forever begin
        smallest = node;
        if (2 * node + 1 < entries.size() && entries[2 * node + 1].key < entries[smallest].key)
          smallest = 2 * node + 1;
        if (2 * node + 2 < entries.size() && entries[2 * node + 2].key < entries[smallest].key)
          smallest = 2 * node + 2;
        if (smallest == node) break;
        swap(node, smallest);
        node = smallest;
      end
      return top;
    endfunction

    function void swap(int a, int b);
      heap_entry_t held;
      held = entries[a];
      entries[a] = entries[b];
      entries[b] = held;
    endfunction

    function int size();
      return entries.size();
    endfunction
  endclass

  // Time inside the block lags the tick pin by the synchronizer, and an event
  // is applied some ticks after its port accepts it. Every value derived from
  // time is therefore kept as an interval [lo, hi] of whole ticks.
  class esh_model;

    // Tunnel state
    tunnel_state_e state[TUNNEL_IDS];
    int            length[TUNNEL_IDS];
    int            profile_of[TUNNEL_IDS];
    longint        next_lo[TUNNEL_IDS];
    longint        next_hi[TUNNEL_IDS];
    longint        key_lo[TUNNEL_IDS];
    longint        key_hi[TUNNEL_IDS];
    longint        since_cycle[TUNNEL_IDS];
    longint        since_ready[TUNNEL_IDS];
    int            serial[TUNNEL_IDS];
    longint        grants[TUNNEL_IDS];
    longint        last_charge[TUNNEL_IDS];

    // Per bank. The arrays keep two places at one bank too, because Verilator,
    // which sign-off uses, loses pushes to an array that holds a single queue.
    logic [27:0]   profile_word[BANK_PLACES][PROFILES];
    grant_entry_t  grant_table[BANK_PLACES][$];
    held_event_t   held[BANK_PLACES];
    longint        counter[BANK_PLACES][COUNTERS];
    longint        frontier[BANK_PLACES];
    candidate_heap by_key_hi[BANK_PLACES];

    // Time
    longint        toggles;
    longint        dropped_sure;
    longint        dropped_estimate;
    longint        dropped_high;
    longint        cycle;
    longint        ready_cycles;
    longint        ready_at_toggle[65536];

    // Grant history for the ordering window
    longint        grant_seen_cycle[$];

    // Ordering tolerance
    longint        order_margin_ticks;
    longint        order_latency_cycles;

    string         last_error;

    function new();
      for (int bank = 0; bank < BANK_PLACES; bank++) begin
        by_key_hi[bank] = new();
      end
      order_margin_ticks = 2;
      order_latency_cycles = 48;
      cycle = 0;
      reset_core();
    endfunction

    // Core reset clears every state, table, counter, profile and the time
    function void reset_core();
      for (int id = 0; id < TUNNEL_IDS; id++) begin
        state[id] = TUNNEL_IDLE;
        length[id] = 0;
        profile_of[id] = 0;
        next_lo[id] = 0;
        next_hi[id] = 0;
        key_lo[id] = 0;
        key_hi[id] = 0;
        since_cycle[id] = 0;
        since_ready[id] = 0;
        serial[id] = 0;
        grants[id] = 0;
        last_charge[id] = 0;
      end
      for (int bank = 0; bank < BANK_PLACES; bank++) begin
        for (int p = 0; p < PROFILES; p++)
          profile_word[bank][p] = '0;
        grant_table[bank].delete();
        held[bank].valid = 0;
        held[bank].word = '0;
        for (int k = 0; k < COUNTERS; k++)
          counter[bank][k] = 0;
        frontier[bank] = 0;
        by_key_hi[bank].clear();
      end
      toggles = 0;
      dropped_sure = 0;
      dropped_estimate = 0;
      dropped_high = 0;
      ready_cycles = 0;
      for (int k = 0; k < 65536; k++)
        ready_at_toggle[k] = 0;
      grant_seen_cycle.delete();
      last_error = "";
    endfunction

    // Time bounds
    function longint now_hi();
      return toggles - dropped_sure;
    endfunction

    function longint now_lo();
      return toggles - SYNC_SLACK_TICKS - dropped_high;
    endfunction

    function longint now_estimate();
      return toggles - dropped_estimate;
    endfunction

    function void clock(bit grant_ready);
      cycle++;
      if (grant_ready)
        ready_cycles++;
    endfunction

    // One toggle of the tick pin. The hold is judged on the upper key bound
    // only, because lower bounds are derived from the time and would feed back.
    function void tick();
      bit held_estimate;
      bit held_possible;
      toggles++;
      ready_at_toggle[toggles % 65536] = ready_cycles;
      held_estimate = 0;
      held_possible = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        longint high_key;
        longint lag_estimate;
        longint lag_high;
        if (!min_key(bank, high_key))
          continue;
        lag_estimate = now_estimate() - high_key;
        lag_high = now_hi() - high_key;
        if (lag_estimate >= LAG_LIMIT)
          held_estimate = 1;
        if (lag_high >= LAG_LIMIT - HOLD_MARGIN_TICKS)
          held_possible = 1;
      end
      if (held_estimate)
        dropped_estimate++;
      if (held_possible || held_estimate)
        dropped_high++;
    endfunction

    // The block's dropped-tick count, read while the timer runs
    function void set_dropped(longint value);
      dropped_sure = value;
      dropped_estimate = value;
      dropped_high = value;
    endfunction

    function bit timer_may_hold();
      return dropped_high != dropped_sure;
    endfunction

    // Smallest upper key bound of a backlogged tunnel in a bank
    function bit min_key(int bank, output longint key);
      candidate_heap heap;
      heap = by_key_hi[bank];
      while (heap.size() > 0) begin
        heap_entry_t top;
        top = heap.entries[0];
        if (entry_live(top)) begin
          key = top.key;
          return 1;
        end
        void'(heap.pop());
      end
      key = 0;
      return 0;
    endfunction

    function bit entry_live(heap_entry_t entry);
      return state[entry.id] == TUNNEL_READY && serial[entry.id] == entry.serial;
    endfunction

    function void mark_ready(int id);
      int bank;
      bank = bank_of(id);
      state[id] = TUNNEL_READY;
      since_cycle[id] = cycle;
      since_ready[id] = ready_cycles;
      serial[id]++;
      by_key_hi[bank].push(key_hi[id], id, serial[id]);
    endfunction

    function void leave_ready(int id, tunnel_state_e new_state);
      state[id] = new_state;
      serial[id]++;
    endfunction

    function longint cost_of(int id);
      return longint'(profile_word[bank_of(id)][profile_of[id]][27:12]);
    endfunction

    function longint burst_of(int id);
      return longint'(profile_word[bank_of(id)][profile_of[id]][11:0]);
    endfunction

    // Configuration writes
    function void write_profile_word(int bank, int number, logic [27:0] word);
      profile_word[bank][number] = word;
    endfunction

    function void write_tunnel_profile(int id, int number);
      profile_of[id] = number;
    endfunction

    function void clear_counter(int bank, int number);
      counter[bank][number] = 0;
    endfunction

    // Backlog event accepted on bl<bank>
    function void backlog(int bank, logic [27:0] word);
      int event_length;
      int id;
      event_length = int'(word[27:12]);
      id = int'(word[11:0]);
      if (event_length == 0) begin
        counter[bank][COUNT_ZERO_LENGTH]++;
        return;
      end
      if (BANKS > 1 && id % 2 != bank) begin
        counter[bank][COUNT_WRONG_PARITY]++;
        return;
      end
      if (id >= LEGAL_TUNNELS) begin
        counter[bank][COUNT_BAD_ID]++;
        return;
      end
      if (held[bank].valid) begin
        last_error = $sformatf("bl%0d accepted tunnel %0d while tunnel %0d was still held",
                               bank, id, held[bank].word[11:0]);
        return;
      end
      if (state[id] == TUNNEL_GRANTED) begin
        held[bank].valid = 1;
        held[bank].word = word;
        return;
      end
      apply_backlog(id, event_length);
    endfunction

    function void apply_backlog(int id, int event_length);
      int bank;
      longint base_lo;
      longint base_hi;
      longint step;
      bank = bank_of(id);
      if (state[id] == TUNNEL_READY) begin
        counter[bank][COUNT_DUPLICATE]++;
        return;
      end
      base_lo = later(next_lo[id], now_lo() - burst_of(id));
      base_hi = later(next_hi[id], now_hi() + APPLY_SLACK_TICKS - burst_of(id));
      step = charge(event_length, cost_of(id));
      last_charge[id] = step;

      // An empty tunnel may still sit in the heap with the key of its last grant
      if (state[id] != TUNNEL_EMPTY)
        key_lo[id] = base_lo;
      key_hi[id] = base_hi;
      next_lo[id] = base_lo + step;
      next_hi[id] = base_hi + step;
      length[id] = stored_length(event_length);
      mark_ready(id);
    endfunction

    // Feedback accepted on fb<bank>
    function void feedback(int bank, logic [27:0] word);
      int event_length;
      int id;
      grant_entry_t entry;
      longint base_lo;
      longint base_hi;
      longint step;
      event_length = int'(word[27:12]);
      id = int'(word[11:0]);
      if (grant_table[bank].size() == 0 || grant_table[bank][0].id != id) begin
        counter[bank][COUNT_UNMATCHED]++;
        return;
      end
      entry = grant_table[bank].pop_front();
      base_lo = later(entry.key_lo, now_lo() - burst_of(id));
      base_hi = later(entry.key_hi, now_hi() + APPLY_SLACK_TICKS - burst_of(id));
      if (event_length > 0) begin
        step = charge(event_length, cost_of(id));
        last_charge[id] = step;
        next_lo[id] = base_lo + step;
        next_hi[id] = base_hi + step;
        key_lo[id] = entry.key_lo;
        key_hi[id] = base_hi;
        length[id] = stored_length(event_length);
        mark_ready(id);
      end else begin
        next_lo[id] = base_lo;
        next_hi[id] = base_hi;
        key_lo[id] = entry.key_lo;
        key_hi[id] = entry.key_hi;
        length[id] = 0;
        leave_ready(id, TUNNEL_EMPTY);
      end

      // The held backlog event of this bank goes in after its feedback
      if (held[bank].valid && int'(held[bank].word[11:0]) == id) begin
        held[bank].valid = 0;
        apply_backlog(id, int'(held[bank].word[27:12]));
      end
    endfunction

    // Grant accepted on the grant port, with 0 returned and last_error set when it is illegal
    function bit grant(int id);
      int bank;
      longint start_floor;
      grant_entry_t entry;
      bank = bank_of(id);
      grant_seen_cycle.push_back(cycle);
      if (grant_seen_cycle.size() > 8)
        void'(grant_seen_cycle.pop_front());
      if (id >= LEGAL_TUNNELS) begin
        last_error = $sformatf("grant of illegal tunnel %0d", id);
        return 0;
      end
      if (state[id] != TUNNEL_READY) begin
        last_error = $sformatf("grant of tunnel %0d in state %s (length %0d)", id, state[id].name(), length[id]);
        return 0;
      end
      if (key_lo[id] > now_hi()) begin
        last_error = $sformatf("grant of tunnel %0d before its key: key %0d..%0d, time at most %0d",
                               id, key_lo[id], key_hi[id], now_hi());
        return 0;
      end
      if (grant_table[bank].size() >= GRANT_TABLE_DEPTH) begin
        last_error = $sformatf("grant of tunnel %0d with %0d grants outstanding in bank %0d",
                               id, grant_table[bank].size(), bank);
        return 0;
      end

      entry.id = id;
      entry.key_lo = next_lo[id];
      entry.key_hi = next_hi[id];
      grant_table[bank].push_back(entry);
      leave_ready(id, TUNNEL_GRANTED);
      grants[id]++;
      counter[bank][COUNT_GRANTS]++;
      frontier[bank] = later(frontier[bank], key_lo[id]);

      // At most four grants wait between start and port, so this one started after the fifth last was seen
      start_floor = (grant_seen_cycle.size() >= 6) ? grant_seen_cycle[grant_seen_cycle.size() - 6] : 0;
      return check_order(bank, id, start_floor);
    endfunction

    // A tunnel with a clearly earlier key that was already waiting in the heap must not be passed over
    function bit check_order(int bank, int id, longint start_floor);
      heap_entry_t looked[$];
      bit passed;
      passed = 1;
      while (by_key_hi[bank].size() > 0 && looked.size() < 16) begin
        heap_entry_t top;
        top = by_key_hi[bank].pop();
        if (!entry_live(top)) continue;
        looked.push_back(top);
        if (top.key + order_margin_ticks >= key_lo[id]) break;
        if (since_cycle[top.id] + order_latency_cycles < start_floor) begin
          last_error = $sformatf("bank %0d granted tunnel %0d (key %0d) ahead of tunnel %0d (key %0d), waiting since cycle %0d",
                                 bank, id, key_lo[id], top.id, top.key, since_cycle[top.id]);
          passed = 0;
          break;
        end
      end
      foreach (looked[k])
        by_key_hi[bank].push(looked[k].key, looked[k].id, looked[k].serial);
      return passed;
    endfunction

    // Longest wait, in cycles with the grant port ready, of an eligible backlogged tunnel
    function longint longest_wait(output int worst_id);
      longint worst;
      worst = 0;
      worst_id = -1;
      for (int id = 0; id < LEGAL_TUNNELS; id++) begin
        longint start;
        longint eligible_toggle;
        if (state[id] != TUNNEL_READY) continue;
        eligible_toggle = key_hi[id] + SYNC_SLACK_TICKS + dropped_high;
        if (eligible_toggle > toggles) continue;
        start = since_ready[id];
        if (toggles - eligible_toggle < 65536 && ready_at_toggle[eligible_toggle % 65536] > start)
          start = ready_at_toggle[eligible_toggle % 65536];
        if (ready_cycles - start > worst) begin
          worst = ready_cycles - start;
          worst_id = id;
        end
      end
      return worst;
    endfunction

    // Readback checks
    function bit next_matches(int id, logic [17:0] value);
      longint offset;
      offset = (longint'(value) - next_lo[id]) % KEY_MODULUS;
      if (offset < 0)
        offset += KEY_MODULUS;
      return offset <= next_hi[id] - next_lo[id];
    endfunction

    function bit status_matches(int id, logic [31:0] value);
      bit in_heap;
      logic [5:0] number;
      logic [13:0] field;
      in_heap = value[20];
      number = value[19:14];
      field = value[13:0];
      if (int'(number) != profile_of[id])
        return 0;
      case (state[id])
        TUNNEL_READY:
          return in_heap && int'(field) == length[id];
        TUNNEL_IDLE:
          return !in_heap && epoch_matches(id, field);
        TUNNEL_EMPTY:
          return in_heap ? (field == 0) : epoch_matches(id, field);
        default:
          return 1;
      endcase
    endfunction

    function bit epoch_matches(int id, logic [13:0] field);
      for (longint value = next_lo[id]; value <= next_hi[id]; value++)
        if (((value >>> 18) & 16'h3fff) == longint'(field))
          return 1;
      return 0;
    endfunction

    function bit backlogged(int id);
      return state[id] == TUNNEL_READY;
    endfunction

    function int outstanding(int bank);
      return grant_table[bank].size();
    endfunction

  endclass

endpackage
