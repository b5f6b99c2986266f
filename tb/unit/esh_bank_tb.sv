// Unit testbench of one heap bank, with a queue manager model
`timescale 1ns/1ps

module esh_bank_tb;
  import esh_pkg::*;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  localparam int INDEX_BITS = esh_pkg::index_bits(BANKS);
  localparam int TUNNELS_PER_BANK = esh_pkg::TUNNELS / BANKS;
  localparam int WATCHDOG_CYCLES = 600000;

  // Clock and cycle count
  logic clk = 1'b0;
  real  period_ns = 0.87;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = !clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  // DUT signals
  logic        rst;
  logic        frame;
  logic [31:0] time32;
  logic        bl_valid;
  logic [27:0] bl_data;
  logic        bl_ready;
  logic        fb_valid;
  logic [27:0] fb_data;
  logic        fb_ready;
  logic        cand_valid;
  logic [17:0] cand_key;
  logic        grant_allow;
  logic        grant_push;
  logic [11:0] grant_id;
  logic        root_lags;
  logic        init_done;
  logic        cfg_req_valid;
  logic        cfg_req_write;
  logic [1:0]  cfg_req_target;
  logic [INDEX_BITS-1:0] cfg_req_index;
  logic [31:0] cfg_req_wdata;
  logic        cfg_req_ready;
  logic        cfg_resp_valid;
  logic [31:0] cfg_resp_rdata;
  logic        cnt_zero_length;
  logic        cnt_wrong_parity;
  logic        cnt_bad_id;
  logic        cnt_duplicate;
  logic        cnt_unmatched;
  logic        cnt_grants;

  esh_bank #(
    .BANK        (0),
    .LEVELS      (esh_pkg::heap_levels(BANKS)),
    .FLOP_LEVELS (esh_pkg::flop_levels(BANKS)),
    .INDEX_BITS  (INDEX_BITS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .time32           (time32),
    .frame            (frame),
    .bl_valid         (bl_valid),
    .bl_data          (bl_data),
    .bl_ready         (bl_ready),
    .fb_valid         (fb_valid),
    .fb_data          (fb_data),
    .fb_ready         (fb_ready),
    .cand_valid       (cand_valid),
    .cand_key         (cand_key),
    .grant_allow      (grant_allow),
    .grant_push       (grant_push),
    .grant_id         (grant_id),
    .root_lags        (root_lags),
    .init_done        (init_done),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_target   (cfg_req_target),
    .cfg_req_index    (cfg_req_index),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_resp_valid   (cfg_resp_valid),
    .cfg_resp_rdata   (cfg_resp_rdata),
    .cnt_zero_length  (cnt_zero_length),
    .cnt_wrong_parity (cnt_wrong_parity),
    .cnt_bad_id       (cnt_bad_id),
    .cnt_duplicate    (cnt_duplicate),
    .cnt_unmatched    (cnt_unmatched),
    .cnt_grants       (cnt_grants)
  );

  // Frames alternate between the banks, bank 0 on even cycles
  always @(posedge clk) begin
    frame <= !frame;
  end

  // ---------------------------------------------------------------------
  // Model state

  int errors = 0;
  bit debug = 0;

  logic [31:0] model_next [TUNNELS_PER_BANK];
  int          model_length [TUNNELS_PER_BANK];
  int          model_profile [TUNNELS_PER_BANK];
  bit          model_outstanding [TUNNELS_PER_BANK];
  logic [31:0] model_key_given [TUNNELS_PER_BANK];
  logic [31:0] model_heap_key [TUNNELS_PER_BANK];
  bit          model_deferred [TUNNELS_PER_BANK];
  int          model_deferred_length [TUNNELS_PER_BANK];
  bit          touched [TUNNELS_PER_BANK];
  localparam int PACKET_SLOTS = 64;
  int          packet_length [TUNNELS_PER_BANK][PACKET_SLOTS];
  int          packet_head [TUNNELS_PER_BANK];
  int          packet_count [TUNNELS_PER_BANK];
  int          grant_order [$];
  int          profile_cost [64];
  int          profile_burst [64];

  typedef struct {
    int     tunnel;
    longint due;
  } feedback_t;

  feedback_t   feedback_queue [$];
  logic [27:0] backlog_queue [$];
  logic [27:0] extra_feedback [$];

  int fb_latency_min = 6;
  int fb_latency_max = 6;

  // Feedback held back until the grant table is full, then sent as one
  // burst. With fb_stream the next feedback is offered in the cycle of a
  // transfer, so the port sees back-to-back events.
  localparam longint WITHHELD = 64'h7fff_ffff_ffff_ffff;
  bit     fb_withhold = 0;
  bit     fb_stream = 0;
  int     bursts;
  int     full_bursts;

  // Where time32 moves during a test, the bank takes it some cycles after
  // the model, so a tunnel's next may lie up to next_slack ticks later.
  int next_slack = 0;

  // Grant keys are checked only where no key falls behind time32 - burst,
  // since the model does not know whether a granted root was removed
  // before its feedback, and the two cases then insert different keys.
  bit check_grant_keys = 0;
  int grant_keys_checked;

  int expected_zero_length;
  int expected_wrong_parity;
  int expected_bad_id;
  int expected_duplicate;
  int expected_unmatched;
  int expected_grants;
  int seen_zero_length;
  int seen_wrong_parity;
  int seen_bad_id;
  int seen_duplicate;
  int seen_unmatched;
  int seen_grants;
  int packets_added;
  longint last_backlog_transfer;
  int max_backlog_gap;
  longint first_backlog_transfer;
  longint first_candidate;

  function automatic void fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  function automatic logic [31:0] later32(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31] ? b : a;
  endfunction

  function automatic int charge(int length, int cost);
    longint product;
    longint rounded;
    product = longint'(length) * longint'(cost);
    rounded = (product + 4095) / 4096;
    return (rounded > 32767) ? 32767 : int'(rounded);
  endfunction

  // Bank 0 takes the even IDs of two banks, or every ID of one
  function automatic logic [11:0] tunnel_id(int tunnel);
    return 12'(tunnel * BANKS);
  endfunction

  function automatic int id_tunnel(logic [11:0] id);
    return int'(id) / BANKS;
  endfunction

  function automatic bit id_in_bank(logic [11:0] id);
    return BANKS == 1 || id[0] == 1'b0;
  endfunction

  function automatic int stored(int length);
    return (length > 16383) ? 16383 : length;
  endfunction

  function automatic void reset_model();
    for (int t = 0; t < TUNNELS_PER_BANK; t++) begin
      model_next[t] = '0;
      model_length[t] = 0;
      model_profile[t] = 0;
      model_outstanding[t] = 0;
      model_heap_key[t] = '0;
      model_deferred[t] = 0;
      touched[t] = 0;
      packet_head[t] = 0;
      packet_count[t] = 0;
    end
    for (int p = 0; p < 64; p++) begin
      profile_cost[p] = 0;
      profile_burst[p] = 0;
    end
    grant_order.delete();
    feedback_queue.delete();
    backlog_queue.delete();
    extra_feedback.delete();
    expected_zero_length = 0;
    expected_wrong_parity = 0;
    expected_bad_id = 0;
    expected_duplicate = 0;
    expected_unmatched = 0;
    expected_grants = 0;
    grant_keys_checked = 0;
    check_grant_keys = 0;
    packets_added = 0;
    max_backlog_gap = 0;
    last_backlog_transfer = -1;
    first_backlog_transfer = -1;
    first_candidate = -1;
  endfunction

  // Backlog event taken by the bank, or applied after its held feedback
  function automatic void apply_backlog(int tunnel, int length);
    int profile;
    profile = model_profile[tunnel];
    if (model_length[tunnel] != 0) begin
      expected_duplicate++;
    end else begin
      model_heap_key[tunnel] = later32(model_next[tunnel], time32 - 32'(profile_burst[profile]));
      model_next[tunnel] = later32(model_next[tunnel], time32 - 32'(profile_burst[profile]))
                           + 32'(charge(length, profile_cost[profile]));
      model_length[tunnel] = stored(length);
    end
  endfunction

  function automatic void backlog_transfer(logic [27:0] word);
    int id;
    int tunnel;
    int length;
    id = int'(word[11:0]);
    tunnel = id_tunnel(word[11:0]);
    length = int'(word[27:12]);
    if (length == 0) begin
      expected_zero_length++;
    end else if (!id_in_bank(word[11:0])) begin
      expected_wrong_parity++;
    end else if (id >= 4094) begin
      expected_bad_id++;
    end else if (model_outstanding[tunnel]) begin
      model_deferred[tunnel] = 1;
      model_deferred_length[tunnel] = length;
    end else begin
      apply_backlog(tunnel, length);
    end
  endfunction

  function automatic void feedback_transfer(logic [27:0] word);
    int id;
    int tunnel;
    int length;
    int profile;
    logic [31:0] base;
    id = int'(word[11:0]);
    length = int'(word[27:12]);
    tunnel = id_tunnel(word[11:0]);
    if (!id_in_bank(word[11:0]) || id >= 4094 || grant_order.size() == 0 || grant_order[0] != tunnel) begin
      expected_unmatched++;
      return;
    end
    void'(grant_order.pop_front());
    profile = model_profile[tunnel];
    base = later32(model_key_given[tunnel], time32 - 32'(profile_burst[profile]));
    model_heap_key[tunnel] = base;
    model_next[tunnel] = base + 32'(charge(length, profile_cost[profile]));
    model_length[tunnel] = stored(length);
    model_outstanding[tunnel] = 0;
    if (model_deferred[tunnel]) begin
      model_deferred[tunnel] = 0;
      apply_backlog(tunnel, model_deferred_length[tunnel]);
    end
  endfunction

  // Queue manager: a packet that makes the queue not empty sends a backlog event
  function automatic void add_packet(int tunnel, int length);
    touched[tunnel] = 1;
    packets_added++;
    if (packet_count[tunnel] == 0) begin
      backlog_queue.push_back({16'(length), tunnel_id(tunnel)});
    end
    if (packet_count[tunnel] == PACKET_SLOTS) begin
      fail("packet model overflow");
    end
    packet_length[tunnel][(packet_head[tunnel] + packet_count[tunnel]) % PACKET_SLOTS] = length;
    packet_count[tunnel]++;
  endfunction

  // ---------------------------------------------------------------------
  // Port drivers and monitors, one process so that model updates keep order

  always @(posedge clk) begin
    if (rst) begin
      bl_valid <= 1'b0;
      fb_valid <= 1'b0;
    end else begin
      // Grants
      if (grant_push) begin
        int tunnel;
        tunnel = id_tunnel(grant_id);
        seen_grants++;
        if (!id_in_bank(grant_id)) begin
          fail($sformatf("grant of odd ID %0d", grant_id));
        end else if (model_outstanding[tunnel]) begin
          fail($sformatf("tunnel %0d granted with a grant outstanding", tunnel));
        end else if (model_length[tunnel] == 0) begin
          fail($sformatf("tunnel %0d granted while empty", tunnel));
        end else if (key_earlier(time32[17:0], cand_key)) begin
          fail($sformatf("tunnel %0d granted before its key %0d at %0d", tunnel, cand_key, time32[17:0]));
        end else if (packet_count[tunnel] == 0) begin
          fail($sformatf("tunnel %0d granted with no packet queued", tunnel));
        end else if (check_grant_keys && cand_key != model_heap_key[tunnel][17:0]) begin
          fail($sformatf("tunnel %0d granted at key %0d, expected %0d", tunnel, cand_key,
                         model_heap_key[tunnel][17:0]));
        end else begin
          grant_keys_checked += int'(check_grant_keys);
          packet_head[tunnel] = (packet_head[tunnel] + 1) % PACKET_SLOTS;
          packet_count[tunnel]--;
          model_outstanding[tunnel] = 1;
          model_key_given[tunnel] = model_next[tunnel];
          model_heap_key[tunnel] = model_next[tunnel];
          grant_order.push_back(tunnel);
          feedback_queue.push_back('{tunnel: tunnel,
                                     due: fb_withhold ? WITHHELD
                                                      : cycle + $urandom_range(fb_latency_max, fb_latency_min)});
        end
      end

      // Burst of withheld feedback once the grant table is full. A full
      // burst is one in which every feedback reports a next packet.
      if (fb_withhold && feedback_queue.size() == GRANT_TABLE_DEPTH && feedback_queue[0].due == WITHHELD) begin
        bit full;
        full = 1;
        foreach (feedback_queue[i]) begin
          feedback_queue[i].due = cycle;
          if (packet_count[feedback_queue[i].tunnel] == 0) begin
            full = 0;
          end
        end
        bursts++;
        full_bursts += int'(full);
      end

      // Feedback port
      if (fb_valid && fb_ready) begin
        feedback_transfer(fb_data);
        fb_valid <= 1'b0;
      end
      if (!fb_valid || (fb_ready && fb_stream)) begin
        if (extra_feedback.size() != 0) begin
          fb_valid <= 1'b1;
          fb_data <= extra_feedback.pop_front();
        end else if (feedback_queue.size() != 0 && feedback_queue[0].due <= cycle) begin
          int tunnel;
          int length;
          tunnel = feedback_queue[0].tunnel;
          void'(feedback_queue.pop_front());
          length = (packet_count[tunnel] != 0) ? packet_length[tunnel][packet_head[tunnel]] : 0;
          // A head packet still announced by a waiting backlog event is
          // reported by that event alone, or it would be counted twice.
          foreach (backlog_queue[i]) begin
            if (backlog_queue[i][11:0] == tunnel_id(tunnel)) begin
              length = 0;
            end
          end
          fb_valid <= 1'b1;
          fb_data <= {16'(length), tunnel_id(tunnel)};
        end
      end

      // Backlog port
      if (bl_valid && bl_ready) begin
        for (int t = 0; t < TUNNELS_PER_BANK; t++) begin
          if (model_deferred[t]) begin
            fail($sformatf("backlog port took an event while tunnel %0d was held", t));
          end
        end
        backlog_transfer(bl_data);
        if (first_backlog_transfer < 0) begin
          first_backlog_transfer = cycle;
        end
        if (last_backlog_transfer >= 0 && int'(cycle - last_backlog_transfer) > max_backlog_gap) begin
          max_backlog_gap = int'(cycle - last_backlog_transfer);
        end
        last_backlog_transfer = cycle;
        void'(backlog_queue.pop_front());
      end
      if (backlog_queue.size() != 0) begin
        bl_valid <= 1'b1;
        bl_data <= backlog_queue[0];
      end else begin
        bl_valid <= 1'b0;
      end

      if (cand_valid && first_candidate < 0) begin
        first_candidate = cycle;
      end
    end
  end

  // Port trace for +debug
  always @(posedge clk) begin
    if (debug && !rst) begin
      if (bl_valid && bl_ready) $display("%0d backlog %h", cycle, bl_data);
      if (fb_valid && fb_ready) $display("%0d feedback %h", cycle, fb_data);
      if (grant_push) $display("%0d grant %0d key %0d", cycle, grant_id, cand_key);
      if (cand_valid) $display("%0d candidate key %0d", cycle, cand_key);
    end
  end

  // Counter pulses
  always @(posedge clk) begin
    if (!rst) begin
      seen_zero_length <= seen_zero_length + int'(cnt_zero_length);
      seen_wrong_parity <= seen_wrong_parity + int'(cnt_wrong_parity);
      seen_bad_id <= seen_bad_id + int'(cnt_bad_id);
      seen_duplicate <= seen_duplicate + int'(cnt_duplicate);
      seen_unmatched <= seen_unmatched + int'(cnt_unmatched);
    end
  end

  // Ports stay closed through reset and the sweep
  always @(posedge clk) begin
    if (!init_done && (bl_ready || fb_ready || cand_valid || grant_push || cfg_req_ready)) begin
      fail("port open before the sweep ended");
    end
  end

  // ---------------------------------------------------------------------
  // Moving time and wait bounds

  // time32 steps by one every tick_min to tick_max cycles while ticking is set
  bit ticking = 0;
  int tick_min = 4;
  int tick_max = 4;
  int tick_countdown = 0;

  // While watch_bounds is set, every wait of these kinds is measured in
  // cycles and checked against the bound of the interface specification
  localparam int WAIT_KINDS = 4;
  localparam int WAIT_BACKLOG_READ = 0;
  localparam int WAIT_BACKLOG_READY = 1;
  localparam int WAIT_CONFIG_READ = 2;
  localparam int WAIT_FEEDBACK = 3;

  int     wait_bound [WAIT_KINDS] = '{16, 20, 18, 8};
  string  wait_name [WAIT_KINDS] = '{"backlog read", "bl_ready low", "configuration read", "fb accept"};
  bit     watch_bounds = 0;
  int     longest_wait [WAIT_KINDS];
  int     round_longest [WAIT_KINDS];
  int     waits_seen [WAIT_KINDS];
  int     waits_missed [WAIT_KINDS];
  longint backlog_read_from = -1;
  bit     backlog_read_held;
  longint backlog_low_from = -1;
  bit     backlog_low_held;
  longint config_read_from = -1;
  bit     config_read_held;
  int     config_held_longest;
  longint feedback_last = -1;
  longint feedback_offer = -1;

  // Frame trace: slot A with the wait counts, the reserved write places,
  // the write buffer and the insert places, then the read in slot B
  bit    trace_frames = 0;
  string frame_trace [$];
  bit    frame_trace_marked [$];
  string slot_a_text;
  bit    slot_a_marked;

  function automatic void judge_wait(int kind, longint waited, bit excused);
    if (excused) begin
      return;
    end
    waits_seen[kind]++;
    if (debug) begin
      $display("%0d %s %0d cycles", cycle, wait_name[kind], waited);
    end
    if (int'(waited) > longest_wait[kind]) begin
      longest_wait[kind] = int'(waited);
    end
    if (int'(waited) > round_longest[kind]) begin
      round_longest[kind] = int'(waited);
    end
    if (waited > longint'(wait_bound[kind])) begin
      waits_missed[kind]++;
      if (waits_missed[kind] <= 4) begin
        fail($sformatf("%s took %0d cycles, bound %0d", wait_name[kind], waited, wait_bound[kind]));
      end else begin
        errors++;
      end
    end
  endfunction

  function automatic void begin_bounds();
    for (int k = 0; k < WAIT_KINDS; k++) begin
      longest_wait[k] = 0;
      round_longest[k] = 0;
      waits_seen[k] = 0;
      waits_missed[k] = 0;
    end
    config_held_longest = 0;
    watch_bounds = 1;
  endfunction

  // A wait still open at the end is judged only once it is past its bound
  function automatic void end_bounds(string name);
    if (backlog_read_from >= 0 && cycle - backlog_read_from > wait_bound[WAIT_BACKLOG_READ]) begin
      judge_wait(WAIT_BACKLOG_READ, cycle - backlog_read_from, backlog_read_held);
    end
    if (backlog_low_from >= 0 && cycle - backlog_low_from > wait_bound[WAIT_BACKLOG_READY]) begin
      judge_wait(WAIT_BACKLOG_READY, cycle - backlog_low_from, backlog_low_held);
    end
    if (config_read_from >= 0 && cycle - config_read_from > wait_bound[WAIT_CONFIG_READ]) begin
      judge_wait(WAIT_CONFIG_READ, cycle - config_read_from, config_read_held);
    end
    watch_bounds = 0;
    for (int k = 0; k < WAIT_KINDS; k++) begin
      if (waits_seen[k] != 0) begin
        $display("%s: %s longest %0d cycles (bound %0d), %0d measured, %0d over", name, wait_name[k],
                 longest_wait[k], wait_bound[k], waits_seen[k], waits_missed[k]);
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Configuration accesses

  // Requests are driven and sampled at the falling edge, away from the DUT's own edge
  task automatic cfg_access(input bit write, input int target, input int index, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_target = 2'(target);
    cfg_req_index = INDEX_BITS'(index);
    cfg_req_wdata = wdata;
    while (!cfg_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cfg_req_valid = 1'b0;
    while (!cfg_resp_valid) begin
      @(negedge clk);
    end
    rdata = cfg_resp_rdata;
    if (debug) begin
      $display("cfg %0d %0d %0d -> %h at %0d", write, target, index, rdata, cycle);
    end
  endtask

  task automatic set_profile(int profile, int cost, int burst);
    logic [31:0] rdata;
    cfg_access(1, 0, profile, {4'd0, 16'(cost), 12'(burst)}, rdata);
    profile_cost[profile] = cost;
    profile_burst[profile] = burst;
    cfg_access(0, 0, profile, '0, rdata);
    if (rdata != {4'd0, 16'(cost), 12'(burst)}) begin
      fail($sformatf("profile %0d reads %h", profile, rdata));
    end
  endtask

  task automatic set_tunnel_profile(int tunnel, int profile);
    logic [31:0] rdata;
    touched[tunnel] = 1;
    cfg_access(1, 1, tunnel, 32'(profile), rdata);
    model_profile[tunnel] = profile;
  endtask

  task automatic check_tunnel(int tunnel);
    logic [31:0] status;
    logic [31:0] next;
    logic [31:0] full_next;
    logic [31:0] next_offset;
    int expected_field;
    bit expected_in_heap;
    cfg_access(0, 2, tunnel, '0, status);
    cfg_access(0, 3, tunnel, '0, next);
    expected_in_heap = model_length[tunnel] != 0;
    expected_field = expected_in_heap ? model_length[tunnel] : int'(model_next[tunnel][31:18]);
    full_next = {expected_in_heap ? model_next[tunnel][31:18] : status[13:0], next[17:0]};
    next_offset = full_next - model_next[tunnel];
    if (status[20] != expected_in_heap || int'(status[19:14]) != model_profile[tunnel]
        || (expected_in_heap && int'(status[13:0]) != expected_field) || next_offset > 32'(next_slack)) begin
      fail($sformatf("tunnel %0d state in_heap %0d profile %0d field %0d next %0d, expected %0d %0d %0d %0d",
                     tunnel, status[20], status[19:14], status[13:0], next[17:0],
                     expected_in_heap, model_profile[tunnel], expected_field, model_next[tunnel][17:0]));
    end
  endtask

  // ---------------------------------------------------------------------
  // Sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int idle_cycles);
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (quiet < idle_cycles) begin
      @(posedge clk);
      limit++;
      if (bl_valid || fb_valid || backlog_queue.size() != 0 || feedback_queue.size() != 0
          || extra_feedback.size() != 0 || grant_push) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (limit > 200000) begin
        fail("traffic did not settle");
        return;
      end
    end
  endtask

  task automatic reset_bank();
    longint release_cycle;
    rst <= 1'b1;
    cfg_req_valid <= 1'b0;
    grant_allow <= 1'b1;
    wait_cycles(8);
    reset_model();
    seen_zero_length = 0;
    seen_wrong_parity = 0;
    seen_bad_id = 0;
    seen_duplicate = 0;
    seen_unmatched = 0;
    seen_grants = 0;
    rst <= 1'b0;
    @(posedge clk);
    release_cycle = cycle;
    while (!init_done) begin
      @(posedge clk);
    end
    if (cycle - release_cycle < 2048 || cycle - release_cycle > 2052) begin
      fail($sformatf("sweep took %0d cycles", cycle - release_cycle));
    end
    $display("sweep: init_done %0d cycles after reset", cycle - release_cycle);
  endtask

  // Final state of every touched tunnel, every packet granted, counters
  task automatic check_final(string name);
    wait_quiet(120);
    for (int t = 0; t < TUNNELS_PER_BANK; t++) begin
      if (touched[t]) begin
        if (packet_count[t] != 0) begin
          fail($sformatf("%s: tunnel %0d left with %0d packets", name, t, packet_count[t]));
        end
        check_tunnel(t);
      end
    end
    wait_cycles(4);
    if (seen_zero_length != expected_zero_length || seen_wrong_parity != expected_wrong_parity
        || seen_bad_id != expected_bad_id || seen_duplicate != expected_duplicate
        || seen_unmatched != expected_unmatched) begin
      fail($sformatf("%s: counters %0d %0d %0d %0d %0d, expected %0d %0d %0d %0d %0d", name,
                     seen_zero_length, seen_wrong_parity, seen_bad_id, seen_duplicate, seen_unmatched,
                     expected_zero_length, expected_wrong_parity, expected_bad_id, expected_duplicate,
                     expected_unmatched));
    end
    $display("%s: %0d grants, %0d packets, %0d duplicates, %0d unmatched, errors so far %0d",
             name, seen_grants, packets_added, seen_duplicate, seen_unmatched, errors);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Inserts at the rated port rate, then grants at the full rate
  task automatic test_full_rate();
    longint window_start;
    int grants_start;
    int frames;
    int grants;
    reset_bank();
    time32 <= 32'd100000;
    set_profile(1, 1, 4095);
    grant_allow <= 1'b0;
    for (int t = 0; t < 100; t++) begin
      set_tunnel_profile(t, 1);
    end
    for (int t = 0; t < 100; t++) begin
      for (int p = 0; p < 30; p++) begin
        add_packet(t, $urandom_range(9000, 64));
      end
    end
    wait_quiet(40);
    if (max_backlog_gap != 2) begin
      fail($sformatf("backlog burst without grants: largest gap %0d cycles", max_backlog_gap));
    end
    $display("full_rate: 100 backlog events, largest gap %0d cycles", max_backlog_gap);
    fb_latency_min = 4;
    fb_latency_max = 40;
    grant_allow <= 1'b1;
    wait_cycles(200);
    window_start = cycle;
    grants_start = seen_grants;
    wait_cycles(4000);
    frames = int'(cycle - window_start) / 2;
    grants = seen_grants - grants_start;
    $display("full_rate: %0d grants in %0d frames", grants, frames);
    if (grants * 100 < frames * 97) begin
      fail("grant rate below 97% of frames");
    end
    check_final("full_rate");
  endtask

  // Feedback with L = 0 and L > 0, charges, insert latency
  task automatic test_feedback();
    reset_bank();
    time32 <= 32'd50000;
    set_profile(3, 16'h1800, 100);
    set_tunnel_profile(1, 3);
    fb_latency_min = 10;
    fb_latency_max = 10;
    wait_cycles(3);
    add_packet(1, 1001);
    wait_quiet(60);
    $display("feedback: insert reached the root %0d cycles after the transfer",
             first_candidate - first_backlog_transfer);
    if (first_candidate - first_backlog_transfer != 7) begin
      fail($sformatf("accept to root took %0d cycles", first_candidate - first_backlog_transfer));
    end
    check_tunnel(1);
    add_packet(1, 500);
    add_packet(1, 700);
    add_packet(1, 20000);
    wait_quiet(60);
    check_tunnel(1);
    for (int step = 0; step < 6; step++) begin
      time32 <= time32 + 32'd2000;
      wait_quiet(60);
    end
    check_final("feedback");
  endtask

  // A root that waits for its feedback is removed and feedback inserts it again
  task automatic test_remove_waiting();
    logic [31:0] status;
    reset_bank();
    time32 <= 32'd70000;
    fb_latency_min = 30;
    fb_latency_max = 30;
    for (int p = 0; p < 5; p++) begin
      add_packet(7, 100 + p);
    end
    while (seen_grants == 0) begin
      @(posedge clk);
    end
    wait_cycles(16);
    cfg_access(0, 2, 7, '0, status);
    if (status[20] != 1'b0) begin
      fail("waiting root was not removed");
    end
    check_final("remove_waiting");
    if (seen_grants != 5) begin
      fail($sformatf("remove_waiting: %0d grants for 5 packets", seen_grants));
    end
  endtask

  // Feedback that matches no outstanding grant
  task automatic test_unmatched();
    reset_bank();
    time32 <= 32'd1000;
    extra_feedback.push_back({16'd100, 12'd20});
    extra_feedback.push_back({16'd100, 12'd21});
    extra_feedback.push_back({16'd100, 12'd4094});
    wait_quiet(20);
    fb_latency_min = 40;
    fb_latency_max = 40;
    add_packet(3, 200);
    add_packet(3, 300);
    while (seen_grants == 0) begin
      @(posedge clk);
    end
    extra_feedback.push_back({16'd50, 12'd8});
    extra_feedback.push_back({16'd0, 12'd10});
    check_final("unmatched");
    if (expected_unmatched != 5) begin
      fail("unmatched test sent the wrong events");
    end
  endtask

  // Backlog for a tunnel with an outstanding grant is held until the feedback
  task automatic test_held();
    int grants_before;
    reset_bank();
    time32 <= 32'd9000;
    fb_latency_min = 40;
    fb_latency_max = 40;
    add_packet(5, 300);
    while (seen_grants == 0) begin
      @(posedge clk);
    end
    add_packet(5, 400);
    add_packet(9, 500);
    wait_cycles(10);
    if (expected_duplicate != 0 || !model_deferred[5]) begin
      fail("backlog event was not held");
    end
    wait_quiet(80);
    fb_latency_min = 4;
    fb_latency_max = 4;
    grants_before = seen_grants;
    add_packet(11, 300);
    while (seen_grants == grants_before) begin
      @(posedge clk);
    end
    wait_cycles(5);
    add_packet(11, 200);
    check_final("held");
  endtask

  // Backlog, feedback and removal of one tunnel at every cycle offset
  task automatic test_offsets();
    reset_bank();
    time32 <= 32'd30000;
    for (int offset = 0; offset < 16; offset++) begin
      int grants_before;
      fb_latency_min = 8;
      fb_latency_max = 8;
      grants_before = seen_grants;
      add_packet(13, 100);
      while (seen_grants == grants_before) begin
        @(posedge clk);
      end
      wait_cycles(offset);
      add_packet(13, 200 + offset);
      wait_quiet(40);
      add_packet(15, 100);
      add_packet(13, 64);
      wait_cycles(offset / 2);
      add_packet(15, 64);
      wait_quiet(40);
    end
    check_final("offsets");
  endtask

  // Profile number write while the tunnel has an outstanding grant
  task automatic test_config_profile();
    reset_bank();
    time32 <= 32'd40000;
    set_profile(1, 16'h1000, 10);
    set_profile(2, 16'h2000, 20);
    set_tunnel_profile(17, 1);
    fb_latency_min = 60;
    fb_latency_max = 60;
    add_packet(17, 100);
    add_packet(17, 100);
    while (seen_grants == 0) begin
      @(posedge clk);
    end
    wait_cycles(10);
    set_tunnel_profile(17, 2);
    wait_quiet(100);
    check_tunnel(17);
    time32 <= time32 + 32'd1000;
    check_final("config_profile");
  endtask

  // Events dropped at the port. One bank takes odd IDs, so 4095 is a bad ID there.
  task automatic test_drops();
    reset_bank();
    time32 <= 32'd5000;
    backlog_queue.push_back({16'd0, 12'd40});
    if (BANKS == 2) begin
      backlog_queue.push_back({16'd10, 12'd41});
    end
    backlog_queue.push_back({16'd10, 12'd4094});
    backlog_queue.push_back({16'd10, 12'd4095});
    backlog_queue.push_back({16'd0, 12'd4095});
    wait_quiet(20);
    check_final("drops");
  endtask

  // Feedback that finds its root removed inserts the tunnel again through
  // the insert queue, and backlog inserts that meet a waiting one queue
  // behind it. Long feedback latency removes most granted roots, and new
  // backlog arrives while the feedback returns. Every grant is checked at
  // the key that the model gives, and the profile and next of each queued
  // word show in the charges of the final states.
  task automatic test_insert_queue();
    int first_tunnel;
    int waiting;
    reset_bank();
    time32 <= 32'd300000;
    set_profile(1, 16'h0100, 4095);
    set_profile(2, 16'h0400, 4095);
    set_profile(3, 16'h0800, 4095);
    first_tunnel = 40;
    for (int t = 0; t < 24; t++) begin
      set_tunnel_profile(first_tunnel + t, 1 + t % 3);
    end
    check_grant_keys = 1;
    fb_latency_min = 20;
    fb_latency_max = 90;
    for (int round = 0; round < 4; round++) begin
      for (int step = 0; step < 600; step++) begin
        @(posedge clk);
        if ($urandom_range(5, 0) == 0) begin
          add_packet(first_tunnel + $urandom_range(23, 0), $urandom_range(1000, 64));
        end
      end

      // Time moves on only while no grant is outstanding, and by less than
      // the burst, so that no key falls behind time32 - burst
      for (int wait_step = 0; wait_step < 40; wait_step++) begin
        wait_quiet(150);
        waiting = 0;
        for (int t = 0; t < 24; t++) begin
          waiting += packet_count[first_tunnel + t];
        end
        if (waiting == 0) begin
          break;
        end
        time32 <= time32 + 32'd1500;
      end
    end
    check_final("insert_queue");
    $display("insert_queue: %0d grant keys checked", grant_keys_checked);
    if (grant_keys_checked < 200) begin
      fail("insert_queue: too few grants");
    end
  endtask

  // Mixed traffic with random feedback latency and grant permission
  task automatic test_random();
    reset_bank();
    time32 <= 32'd200000;
    set_profile(1, 1, 4095);
    set_profile(2, 2, 4000);
    for (int t = 0; t < 40; t++) begin
      set_tunnel_profile(t * 3, 1 + t % 2);
    end
    fb_latency_min = 2;
    fb_latency_max = 60;
    for (int step = 0; step < 3000; step++) begin
      @(posedge clk);
      grant_allow <= ($urandom_range(9, 0) != 0);
      if ($urandom_range(3, 0) == 0) begin
        add_packet(3 * $urandom_range(39, 0), $urandom_range(20000, 1));
      end
      // Profile moves go to quiet tunnels, where the model knows which
      // charge the new number applies to
      if ($urandom_range(100, 0) == 0) begin
        int tunnel;
        bit waiting;
        tunnel = 3 * $urandom_range(39, 0);
        waiting = 0;
        foreach (backlog_queue[i]) begin
          if (backlog_queue[i][11:0] == tunnel_id(tunnel)) begin
            waiting = 1;
          end
        end
        if (packet_count[tunnel] == 0 && !model_outstanding[tunnel] && !waiting) begin
          set_tunnel_profile(tunnel, 1 + $urandom_range(1, 0));
        end
      end
    end
    grant_allow <= 1'b1;
    check_final("random");
  endtask

  // Offsets for the rounds of a test, drawn from low to high without repeats
  function automatic void draw_offsets(int low, int high, int count, ref int picked [$]);
    int pool [$];
    int pick;
    picked.delete();
    for (int offset = low; offset <= high; offset++) begin
      pool.push_back(offset);
    end
    for (int n = 0; n < count && pool.size() != 0; n++) begin
      pick = $urandom_range(pool.size() - 1, 0);
      picked.push_back(pool[pick]);
      pool.delete(pick);
    end
  endfunction

  function automatic string offset_list(int offsets [$]);
    string text;
    text = "";
    foreach (offsets[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", offsets[i])};
    end
    return text;
  endfunction

  // Every queued backlog event transferred and its state read
  task automatic wait_backlog_read(string name);
    int limit;
    limit = 0;
    while (backlog_queue.size() != 0 || bl_valid || backlog_read_from >= 0) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        fail($sformatf("%s: backlog events not taken", name));
        return;
      end
    end
  endtask

  task automatic keep_backlogged(int tunnels, int low, int refill, int length_min, int length_max);
    for (int t = 0; t < tunnels; t++) begin
      if (packet_count[t] < low) begin
        repeat (refill) begin
          add_packet(t, $urandom_range(length_max, length_min));
        end
      end
    end
  endtask

  // 40 tunnels on profile 0 as the sweep leaves it (no charge, no burst)
  // always have packets queued. Feedback is withheld until the grant table
  // holds 32 grants, by which time every granted root that came back has
  // been removed, and then the 32 feedbacks come back to back in grant
  // order, each with a next packet, so each inserts its tunnel again. Four
  // backlog events for idle tunnels follow 0 to 19 cycles into the burst.
  // Their tunnels go empty at their grants, so the rounds skip the bursts
  // that carry those feedbacks of length 0.
  task automatic test_feedback_burst_backlog();
    localparam int BACKLOGGED = 40;
    localparam int ROUNDS = 12;
    int offsets [$];
    int idle_tunnel;
    int bursts_before;
    int full_before;
    longint wait_start;
    process stimulus;
    stimulus = process::self();
    stimulus.srandom(1401);
    draw_offsets(0, 19, ROUNDS, offsets);
    reset_bank();
    time32 <= 32'd20000;
    next_slack = 32;
    tick_min = 4;
    tick_max = 10;
    ticking = 1;
    fb_stream = 1;
    fb_withhold = 1;
    keep_backlogged(BACKLOGGED, 1, 16, 64, 1500);
    wait_backlog_read("feedback_burst_backlog");
    idle_tunnel = 100;
    bursts_before = bursts;
    begin_bounds();
    for (int round = 0; round < ROUNDS; round++) begin
      keep_backlogged(BACKLOGGED, 8, 8, 64, 1500);
      full_before = full_bursts;
      wait_start = cycle;
      while (full_bursts == full_before) begin
        @(posedge clk);
        if (cycle - wait_start > 20000) begin
          fail("feedback_burst_backlog: no full feedback burst");
          break;
        end
      end
      wait_cycles(offsets[round]);
      repeat (4) begin
        add_packet(idle_tunnel, $urandom_range(1500, 64));
        idle_tunnel++;
      end
      wait_backlog_read("feedback_burst_backlog");
      if (debug) begin
        $display("feedback_burst_backlog: round %0d, events %0d cycles into the burst", round, offsets[round]);
      end
    end
    end_bounds("feedback_burst_backlog");
    $display("feedback_burst_backlog: %0d bursts, %0d rounds, offsets %s", bursts - bursts_before, ROUNDS,
             offset_list(offsets));

    // Feedback as usual for the drain
    fb_withhold = 0;
    fb_latency_min = 4;
    fb_latency_max = 40;
    foreach (feedback_queue[i]) begin
      if (feedback_queue[i].due == WITHHELD) begin
        feedback_queue[i].due = cycle + $urandom_range(fb_latency_max, fb_latency_min);
      end
    end
    check_final("feedback_burst_backlog");
    ticking = 0;
    fb_stream = 0;
    next_slack = 0;
  endtask

  // Grants run at the full rate from 128 tunnels (256 at one bank) that
  // always have 32-byte packets queued, at one tick per byte and a tick
  // every 4 cycles, with feedback 5 to 55 cycles after each grant. In each
  // round a configuration read of an idle tunnel's status reaches the bank,
  // and two backlog events for idle tunnels come from 5 cycles before to
  // 24 cycles after it, the second waiting at the port while the first
  // waits for its read.
  task automatic test_config_beside_backlog();
    localparam int ROUNDS = 14;
    int backlogged;
    int offsets [$];
    int status_tunnel;
    int event_tunnel;
    int grants_start;
    longint window_start;
    int frames;
    process stimulus;
    backlogged = 256 / BANKS;
    stimulus = process::self();
    stimulus.srandom(1402);
    draw_offsets(-5, 24, ROUNDS, offsets);
    reset_bank();
    time32 <= 32'd30000;
    set_profile(0, 16'h1000, 4095);
    next_slack = 32;
    fb_stream = 1;
    fb_latency_min = 5;
    fb_latency_max = 55;
    tick_min = 4;
    tick_max = 4;
    ticking = 1;
    keep_backlogged(backlogged, 1, 6, 32, 32);
    wait_backlog_read("config_beside_backlog");
    wait_cycles(200);
    status_tunnel = 1000;
    event_tunnel = 1100;
    grants_start = seen_grants;
    window_start = cycle;
    begin_bounds();
    for (int round = 0; round < ROUNDS; round++) begin
      keep_backlogged(backlogged, 3, 4, 32, 32);
      touched[status_tunnel] = 1;
      fork
        begin
          logic [31:0] status;
          wait_cycles(5);
          cfg_access(0, 2, status_tunnel, '0, status);
          if (status != '0) begin
            fail($sformatf("config_beside_backlog: idle tunnel %0d status %h", status_tunnel, status));
          end
        end
        begin
          wait_cycles(5 + offsets[round]);
          add_packet(event_tunnel, 32);
          add_packet(event_tunnel + 1, 32);
        end
      join
      wait_backlog_read("config_beside_backlog");
      status_tunnel++;
      event_tunnel += 2;
      wait_cycles($urandom_range(40, 20));
    end
    end_bounds("config_beside_backlog");
    frames = int'(cycle - window_start) / 2;
    $display("config_beside_backlog: %0d grants in %0d frames, %0d rounds, offsets %s", seen_grants - grants_start,
             frames, ROUNDS, offset_list(offsets));
    if ((seen_grants - grants_start) * 100 < frames * 80) begin
      fail("config_beside_backlog: grants below 80% of frames, so the rounds did not run at the full rate");
    end
    check_final("config_beside_backlog");
    ticking = 0;
    fb_stream = 0;
    next_slack = 0;
  endtask

  // Waits until a cycle offset from the start of a feedback burst. An
  // offset below 0 is counted back from the grant that fills the grant
  // table, at two cycles a grant, once the previous burst has been sent.
  task automatic wait_burst_offset(string name, int offset);
    int bursts_before;
    int grants_left;
    longint wait_start;
    bursts_before = bursts;
    wait_start = cycle;
    grants_left = (offset < 0) ? (1 - offset) / 2 : 0;
    while (bursts == bursts_before && cycle - wait_start < 20000) begin
      @(posedge clk);
    end
    if (offset < 0) begin
      while (feedback_queue.size() != 0 && feedback_queue[0].due != WITHHELD && cycle - wait_start < 20000) begin
        @(posedge clk);
      end
      while (feedback_queue.size() < GRANT_TABLE_DEPTH - grants_left && cycle - wait_start < 20000) begin
        @(posedge clk);
      end
    end
    if (cycle - wait_start >= 20000) begin
      fail($sformatf("%s: no feedback burst", name));
    end
    wait_cycles(offset + 2 * grants_left);
  endtask

  // The forced idle check falls due once in 2^20 cycles (2^19 at one bank),
  // so the test sets the idle timer of the bank to its last count by a
  // hierarchical force and release. The check is then due from the next
  // cycle, as at the end of a real period.
  task automatic make_idle_check_due();
    @(negedge clk);
    force dut.u_tunnel_state.idle_timer = '1;
    release dut.u_tunnel_state.idle_timer;
  endtask

  // Frame trace lines from the first to the last forced frame, waiting
  // feedback or read, with two frames either side
  function automatic string frame_trace_text();
    string text;
    int first;
    int last;
    text = "";
    first = -1;
    last = -1;
    foreach (frame_trace_marked[i]) begin
      if (frame_trace_marked[i]) begin
        if (first < 0) begin
          first = i;
        end
        last = i;
      end
    end
    if (first < 0) begin
      return text;
    end
    first = (first >= 2) ? first - 2 : 0;
    last = (last + 2 < frame_trace.size()) ? last + 2 : frame_trace.size() - 1;
    for (int i = first; i <= last; i++) begin
      text = {text, "\n  ", frame_trace[i]};
    end
    return text;
  endfunction

  // A backlog event for an idle tunnel, a configuration access and a due
  // idle check start to wait together, around bursts of reinserting
  // feedback at the full port rate, so that all three wait out in the same
  // or neighbouring frames, and a second backlog event waits at the port
  // behind the first. The access is a status read or a profile number
  // write, with a profile word write just before or just after it. Time
  // lies past 2^30, so that every idle check finds its word stale and
  // writes it.
  //
  // In the first 36 rounds the access goes to the tunnel of the first
  // backlog event, so that its read waits out behind that event's job, at
  // every pair of shifts from the backlog event of -2 to 3 cycles for the
  // access and -3 to 2 for the idle check, 12 to 47 cycles into a burst.
  // The other 12 rounds arrive from 16 cycles before a burst (counted back
  // in grants at the full rate) to 11 cycles into it, with shifts of -4 to
  // 4 cycles, and the access goes to an idle tunnel, to a tunnel whose
  // feedback comes 3 to 7 events later, or to the tunnel of the first
  // backlog event, which is then also the tunnel of the next idle check.
  task automatic test_all_kinds_waiting();
    localparam int BACKLOGGED = 40;
    localparam int SPREAD_ROUNDS = 12;
    localparam int LEAD = 8;
    localparam int SPARE_PROFILE = 9;
    localparam int TARGET_IDLE = 0;
    localparam int TARGET_FEEDBACK = 1;
    localparam int TARGET_EVENT = 2;
    localparam int TARGET_EVENT_IDLE = 3;
    string name;
    int offsets [$];
    int spread_offsets [$];
    int config_shifts [$];
    int idle_shifts [$];
    int targets [$];
    bit used [TUNNELS_PER_BANK];
    int fresh_tunnel;
    int worst_wait [WAIT_KINDS];
    string worst_text [WAIT_KINDS];
    string worst_trace [WAIT_KINDS];
    process stimulus;
    name = "all_kinds_waiting";
    stimulus = process::self();
    stimulus.srandom(1403);
    draw_offsets(12, 47, 36, offsets);
    for (int config_shift = -2; config_shift <= 3; config_shift++) begin
      for (int idle_shift = -3; idle_shift <= 2; idle_shift++) begin
        config_shifts.push_back(config_shift);
        idle_shifts.push_back(idle_shift);
        targets.push_back(TARGET_EVENT);
      end
    end
    draw_offsets(-16, 11, SPREAD_ROUNDS, spread_offsets);
    for (int round = 0; round < SPREAD_ROUNDS; round++) begin
      offsets.push_back(spread_offsets[round]);
      config_shifts.push_back(int'($urandom_range(8, 0)) - 4);
      idle_shifts.push_back(int'($urandom_range(8, 0)) - 4);
      targets.push_back((round % 3 == 0) ? TARGET_IDLE : ((round % 3 == 1) ? TARGET_FEEDBACK : TARGET_EVENT_IDLE));
    end
    reset_bank();
    next_slack = 32;
    tick_min = 4;
    tick_max = 10;

    // Ticks start a cycle after the time is set, since a tick in the same
    // cycle would overwrite it
    time32 <= 32'h4000_0000 + 32'd20000;
    @(posedge clk);
    ticking = 1;
    fb_stream = 1;
    fb_withhold = 1;
    keep_backlogged(BACKLOGGED, 1, 16, 64, 1500);
    wait_backlog_read(name);
    for (int t = 0; t < TUNNELS_PER_BANK; t++) begin
      used[t] = t < BACKLOGGED;
    end
    fresh_tunnel = 100;
    foreach (worst_wait[k]) begin
      worst_wait[k] = 0;
    end
    begin_bounds();
    for (int round = 0; round < offsets.size(); round++) begin
      int config_shift;
      int idle_shift;
      bit access_write;
      bit word_write_first;
      int target;
      int event_tunnel;
      int second_tunnel;
      int idle_tunnel;
      string round_text;
      config_shift = config_shifts[round];
      idle_shift = idle_shifts[round];
      target = targets[round];
      access_write = $urandom_range(1, 0);
      word_write_first = $urandom_range(1, 0);
      keep_backlogged(BACKLOGGED, 8, 8, 64, 1500);
      wait_burst_offset(name, offsets[round]);
      for (int k = 0; k < WAIT_KINDS; k++) begin
        round_longest[k] = 0;
      end
      frame_trace.delete();
      frame_trace_marked.delete();
      trace_frames = 1;

      // Event tunnels. Where the first goes to the tunnel of the next idle
      // check, that tunnel must not be in use yet.
      while (used[fresh_tunnel]) begin
        fresh_tunnel++;
      end
      event_tunnel = fresh_tunnel;
      idle_tunnel = int'(dut.u_tunnel_state.idle_index);
      if (target == TARGET_EVENT_IDLE && idle_tunnel < TUNNELS_PER_BANK && !used[idle_tunnel]) begin
        event_tunnel = idle_tunnel;
      end
      used[event_tunnel] = 1;
      while (used[fresh_tunnel]) begin
        fresh_tunnel++;
      end
      second_tunnel = fresh_tunnel;
      used[second_tunnel] = 1;
      round_text = "";
      fork
        begin
          wait_cycles(LEAD);
          add_packet(event_tunnel, $urandom_range(1500, 64));
          add_packet(second_tunnel, $urandom_range(1500, 64));
        end
        begin
          int tunnel;
          logic [31:0] rdata;
          logic [31:0] word;
          word = {4'd0, 16'($urandom_range(16'hffff, 0)), 12'($urandom_range(4095, 0))};
          if (word_write_first) begin
            wait_cycles(LEAD + config_shift - 6);
            cfg_access(1, 0, SPARE_PROFILE, word, rdata);
          end else begin
            wait_cycles(LEAD + config_shift);
          end
          if (target == TARGET_FEEDBACK && feedback_queue.size() > 7) begin
            tunnel = feedback_queue[$urandom_range(7, 3)].tunnel;
          end else if (target == TARGET_EVENT || target == TARGET_EVENT_IDLE) begin
            tunnel = event_tunnel;
          end else begin
            while (used[fresh_tunnel]) begin
              fresh_tunnel++;
            end
            tunnel = fresh_tunnel;
            used[tunnel] = 1;
          end
          round_text = $sformatf("%s tunnel %0d", access_write ? "profile write of" : "status read of", tunnel);
          if (access_write) begin
            cfg_access(1, 1, tunnel, 32'(model_profile[tunnel]), rdata);
          end else begin
            cfg_access(0, 2, tunnel, '0, rdata);
            if (int'(rdata[19:14]) != model_profile[tunnel]) begin
              fail($sformatf("%s: tunnel %0d status %h", name, tunnel, rdata));
            end
          end
          if (!word_write_first) begin
            cfg_access(1, 0, SPARE_PROFILE, word, rdata);
          end
          profile_cost[SPARE_PROFILE] = int'(word[27:12]);
          profile_burst[SPARE_PROFILE] = int'(word[11:0]);
        end
        begin
          wait_cycles(LEAD + idle_shift - 1);
          make_idle_check_due();
        end
      join
      wait_backlog_read(name);
      wait_cycles(4);
      trace_frames = 0;
      round_text = $sformatf("round %0d at %0d cycles, shifts %0d %0d, word write %s, %s, events %0d %0d, idle index %0d",
                             round, offsets[round], config_shift, idle_shift, word_write_first ? "first" : "after",
                             round_text, event_tunnel, second_tunnel, idle_tunnel);
      if (debug) begin
        $display("%s: %s: fb %0d, backlog read %0d, bl_ready low %0d, configuration %0d%s", name, round_text,
                 round_longest[WAIT_FEEDBACK], round_longest[WAIT_BACKLOG_READ], round_longest[WAIT_BACKLOG_READY],
                 round_longest[WAIT_CONFIG_READ], frame_trace_text());
      end
      for (int k = 0; k < WAIT_KINDS; k++) begin
        if (round_longest[k] > worst_wait[k]) begin
          worst_wait[k] = round_longest[k];
          worst_text[k] = round_text;
          worst_trace[k] = frame_trace_text();
        end
      end
    end
    end_bounds(name);
    $display("%s: %0d rounds, offsets %s, configuration read of a busy tunnel longest %0d cycles", name,
             offsets.size(), offset_list(offsets), config_held_longest);

    // Round and frames of the longest wait of each kind that broke its bound
    for (int k = 0; k < WAIT_KINDS; k++) begin
      if (worst_wait[k] > wait_bound[k] || (debug && worst_wait[k] != 0)) begin
        $display("%s: %s %0d cycles in %s; frames with waits as backlog/configuration/idle counts:%s", name,
                 wait_name[k], worst_wait[k], worst_text[k], worst_trace[k]);
      end
    end

    // Feedback as usual for the drain
    fb_withhold = 0;
    fb_latency_min = 4;
    fb_latency_max = 40;
    foreach (feedback_queue[i]) begin
      if (feedback_queue[i].due == WITHHELD) begin
        feedback_queue[i].due = cycle + $urandom_range(fb_latency_max, fb_latency_min);
      end
    end
    check_final(name);
    ticking = 0;
    fb_stream = 0;
    next_slack = 0;
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    string test;
    rst = 1'b1;
    frame = 1'b0;
    time32 = '0;
    grant_allow = 1'b1;
    cfg_req_valid = 1'b0;
    cfg_req_write = 1'b0;
    cfg_req_target = '0;
    cfg_req_index = '0;
    cfg_req_wdata = '0;
    bl_data = '0;
    fb_data = '0;
    debug = $test$plusargs("debug");
    $display("esh_bank_tb: %0d bank(s), %0d tunnels in the bank, %0d heap levels", BANKS, TUNNELS_PER_BANK,
             esh_pkg::heap_levels(BANKS));
    if (!$value$plusargs("test=%s", test)) begin
      test = "all";
    end
    if (test == "all" || test == "drops") test_drops();
    if (test == "all" || test == "feedback") test_feedback();
    if (test == "all" || test == "remove_waiting") test_remove_waiting();
    if (test == "all" || test == "unmatched") test_unmatched();
    if (test == "all" || test == "held") test_held();
    if (test == "all" || test == "offsets") test_offsets();
    if (test == "all" || test == "config_profile") test_config_profile();
    if (test == "all" || test == "insert_queue") test_insert_queue();
    if (test == "all" || test == "full_rate") test_full_rate();
    if (test == "all" || test == "random") test_random();
    if (test == "all" || test == "feedback_burst_backlog") test_feedback_burst_backlog();
    if (test == "all" || test == "config_beside_backlog") test_config_beside_backlog();
    if (test == "all" || test == "all_kinds_waiting") test_all_kinds_waiting();
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

  // ---------------------------------------------------------------------
  // Ticks and wait monitors. These processes come after the main sequence,
  // since each process takes its random seed in order of declaration and
  // the tests above keep the stimulus that they had without them.

  always @(posedge clk) begin
    if (ticking) begin
      if (tick_countdown <= 1) begin
        time32 <= time32 + 32'd1;
        tick_countdown = $urandom_range(tick_max, tick_min);
      end else begin
        tick_countdown--;
      end
    end
  end

  // The state reads show at no port, so they are taken from the bank's own
  // issue signals. A held backlog event excuses its read wait and ready time.
  always @(posedge clk) begin
    longint feedback_from;
    if (rst || !watch_bounds) begin
      backlog_read_from = -1;
      backlog_low_from = -1;
      config_read_from = -1;
      feedback_last = -1;
      feedback_offer = -1;
    end else begin
      // Backlog read and ready
      if (dut.bl_event_valid && dut.bl_legal && dut.bl_outstanding) begin
        backlog_read_held = 1;
        backlog_low_held = 1;
      end
      if (backlog_read_from >= 0 && dut.bl_issue) begin
        judge_wait(WAIT_BACKLOG_READ, cycle - backlog_read_from, backlog_read_held);
        backlog_read_from = -1;
      end
      if (backlog_low_from >= 0 && bl_ready) begin
        judge_wait(WAIT_BACKLOG_READY, cycle - backlog_low_from, backlog_low_held);
        backlog_low_from = -1;
      end
      if (bl_valid && bl_ready) begin
        backlog_low_from = cycle;
        backlog_low_held = 0;
        if (bl_data[27:12] != '0 && id_in_bank(bl_data[11:0]) && bl_data[11:0] < 12'd4094) begin
          backlog_read_from = cycle;
          backlog_read_held = 0;
        end
      end

      // Configuration read, from the request's transfer. An access whose
      // tunnel has a job or insert of its own in flight also waits for that
      // job, which excuses it from the bound.
      if (config_read_from >= 0 && dut.cfg_valid && dut.cfg_needs_read) begin
        for (int e = 0; e < $bits(dut.busy_valid); e++) begin
          if (dut.busy_valid[e] && dut.busy_index[e] == dut.cfg_tunnel) begin
            config_read_held = 1;
          end
        end
      end
      if (config_read_from >= 0 && dut.cfg_issue) begin
        if (config_read_held && int'(cycle - config_read_from) > config_held_longest) begin
          config_held_longest = int'(cycle - config_read_from);
        end
        judge_wait(WAIT_CONFIG_READ, cycle - config_read_from, config_read_held);
        config_read_from = -1;
      end
      if (cfg_req_valid && cfg_req_ready) begin
        config_read_from = cycle;
        config_read_held = 0;
      end

      // Feedback, from the previous transfer or from the cycle before the
      // event was first seen, whichever is later
      if (fb_valid && feedback_offer < 0) begin
        feedback_offer = cycle;
      end
      if (fb_valid && fb_ready) begin
        feedback_from = (feedback_last > feedback_offer - 1) ? feedback_last : feedback_offer - 1;
        judge_wait(WAIT_FEEDBACK, cycle - feedback_from, 0);
        feedback_last = cycle;
        feedback_offer = -1;
      end
    end
  end

  // Frame trace of slot A and the read in slot B
  always @(posedge clk) begin
    string slot_b;
    if (trace_frames && !rst) begin
      if (dut.bank_frame) begin
        slot_a_text = $sformatf("%0d waits %0d/%0d/%0d%s reserved %0d buffer %0d inserts %0d %s, fb %s", cycle,
                                dut.u_tunnel_state.wait_count[0], dut.u_tunnel_state.wait_count[1],
                                dut.u_tunnel_state.wait_count[2], dut.force_frame ? " forced" : "",
                                dut.writes_reserved, dut.buffer_count, dut.inserts_reserved,
                                dut.do_insert ? "insert"
                                              : (dut.do_replace ? "grant" : (dut.do_remove ? "remove" : "none")),
                                dut.fb_issue ? "taken" : (dut.fb_event_valid ? "waits" : "none"));
        slot_a_marked = dut.force_frame || (dut.fb_event_valid && !dut.fb_take);
      end else begin
        if (dut.u_tunnel_state.prefetch) begin
          slot_b = "prefetch";
        end else if (dut.bl_issue) begin
          slot_b = "backlog read";
        end else if (dut.cfg_issue) begin
          slot_b = dut.cfg_needs_read ? "configuration read" : "profile word";
        end else if (dut.idle_issue) begin
          slot_b = "idle check";
        end else begin
          slot_b = "free";
        end
        frame_trace.push_back({slot_a_text, ", slot B ", slot_b});
        frame_trace_marked.push_back(slot_a_marked || dut.bl_issue || dut.cfg_issue || dut.idle_issue);
      end
    end
  end

endmodule
