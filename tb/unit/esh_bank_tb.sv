// Unit testbench of one heap bank, with a queue manager model
`timescale 1ns/1ps

module esh_bank_tb;
  import esh_pkg::*;

  localparam int TUNNELS_PER_BANK = 2047;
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
  logic [10:0] cfg_req_index;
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
    .BANK (0)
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
    int length;
    id = int'(word[11:0]);
    length = int'(word[27:12]);
    if (length == 0) begin
      expected_zero_length++;
    end else if (id % 2 != 0) begin
      expected_wrong_parity++;
    end else if (id >= 4094) begin
      expected_bad_id++;
    end else if (model_outstanding[id / 2]) begin
      model_deferred[id / 2] = 1;
      model_deferred_length[id / 2] = length;
    end else begin
      apply_backlog(id / 2, length);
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
    tunnel = id / 2;
    if (id % 2 != 0 || id >= 4094 || grant_order.size() == 0 || grant_order[0] != tunnel) begin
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
      backlog_queue.push_back({16'(length), 12'(tunnel * 2)});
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
        tunnel = int'(grant_id[11:1]);
        seen_grants++;
        if (grant_id[0] != 1'b0) begin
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
                                     due: cycle + $urandom_range(fb_latency_max, fb_latency_min)});
        end
      end

      // Feedback port
      if (fb_valid && fb_ready) begin
        feedback_transfer(fb_data);
        fb_valid <= 1'b0;
      end else if (!fb_valid) begin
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
            if (backlog_queue[i][11:0] == 12'(tunnel * 2)) begin
              length = 0;
            end
          end
          fb_valid <= 1'b1;
          fb_data <= {16'(length), 12'(tunnel * 2)};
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
  // Configuration accesses

  // Requests are driven and sampled at the falling edge, away from the DUT's own edge
  task automatic cfg_access(input bit write, input int target, input int index, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req_write = write;
    cfg_req_target = 2'(target);
    cfg_req_index = 11'(index);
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
    int expected_field;
    bit expected_in_heap;
    cfg_access(0, 2, tunnel, '0, status);
    cfg_access(0, 3, tunnel, '0, next);
    expected_in_heap = model_length[tunnel] != 0;
    expected_field = expected_in_heap ? model_length[tunnel] : int'(model_next[tunnel][31:18]);
    if (status[20] != expected_in_heap || int'(status[19:14]) != model_profile[tunnel]
        || int'(status[13:0]) != expected_field || next[17:0] != model_next[tunnel][17:0]) begin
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

  // Events dropped at the port
  task automatic test_drops();
    reset_bank();
    time32 <= 32'd5000;
    backlog_queue.push_back({16'd0, 12'd40});
    backlog_queue.push_back({16'd10, 12'd41});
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
          if (backlog_queue[i][11:0] == 12'(tunnel * 2)) begin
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
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
