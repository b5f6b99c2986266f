`timescale 1ns/1ps
// Top-level testbench of the shaper, checked against the reference model
module esh_tb;
  import esh_model_pkg::*;

  // BANKS comes from the model's package
  localparam logic [31:0] BLOCK_ID = (BANKS == 1) ? 32'h4B45_0101 : 32'h4B45_0001;
  localparam logic [15:0] LAST_PROFILE = 16'h0100 + 16'(64 * BANKS - 1);
  localparam int     SWEEP_CYCLES        = 2048;
  localparam int     FIRST_TRANSFER_LAST = 2061;
  localparam int     RESET_SYNC_EDGES    = 3;
  localparam int     RING_RESPONSE_BOUND = 64;
  // Response bound of a bank access whose read waits up to BANK_WAIT_BOUND clk cycles: 10 ring_clk
  // cycles in the node and its synchronizer, and 10 clk cycles plus the wait in the core
  localparam int     BANK_WAIT_BOUND     = 18;
  localparam int     RING_PATH_CYCLES    = 10;
  localparam int     CORE_PATH_CYCLES    = 10;
  // Ring inputs change a little after the edge, as they would behind a
  // neighbouring node's output register, so no simulator orders them
  // against the sampling edge.
  localparam real    RING_DRIVE_DELAY_NS = 0.1;
  localparam int     RING_FORWARD_LATENCY = 4;
  localparam int     BACKLOG_READY_BOUND = 20;
  // Forced idle check of a bank, every 2^(31 - index bits) cycles, and the cycles in which it may then
  // wait for its read (9 frames) and reach the grant port
  localparam longint IDLE_CHECK_CYCLES   = 64'd1 << (31 - ((BANKS == 1) ? 12 : 11));
  localparam longint IDLE_CHECK_SLACK    = 2 * 9 + 8;
  localparam int     FEEDBACK_READY_BOUND = 8;
  localparam longint NEVER               = 64'h7fff_ffff_ffff_ffff;
  localparam longint INFINITE_PACKETS    = 64'd1 << 40;

  localparam int PORT_BL0 = 0;
  localparam int PORT_BL1 = 1;
  localparam int PORT_FB0 = 2;
  localparam int PORT_FB1 = 3;

  typedef enum int {
    PHASE_RESET,
    PHASE_SWEEP,
    PHASE_RUN
  } core_phase_e;

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_ALTERNATE,
    READY_PATTERN
  } ready_mode_e;

  typedef struct {
    logic [27:0] word;
    longint      not_before;
  } port_event_t;

  typedef struct {
    logic [7:0] data[8];
    longint     first_cycle;
  } ring_packet_t;

  // Clocks, resets and tick
  real        period_ns = 0.869;
  real        ring_period_ns = 4.0;
  logic       clk = 0;
  logic       ring_clk = 0;
  logic       rst_n = 0;
  logic       ring_rst_n = 0;
  logic       tick = 0;

  // Event ports, indexed bl0, bl1, fb0, fb1
  logic        port_valid[4];
  logic [27:0] port_data[4];
  logic        port_ready[4];
  logic        bl0_ready;
  logic        bl1_ready;
  logic        fb0_ready;
  logic        fb1_ready;

  // Grants
  logic        gnt_valid;
  logic [11:0] gnt_id;
  logic        gnt_ready = 0;

  // Ring
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = 0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // Scan, held off in the functional mode
  logic        scan_en = 0;
  logic [16:0] scan_in = 0;
  logic [16:0] scan_out;

  // Block under test
  esh_dut u_block (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tick           (tick),
    .bl0_valid      (port_valid[PORT_BL0]),
    .bl0_data       (port_data[PORT_BL0]),
    .bl0_ready      (bl0_ready),
    .bl1_valid      (port_valid[PORT_BL1]),
    .bl1_data       (port_data[PORT_BL1]),
    .bl1_ready      (bl1_ready),
    .fb0_valid      (port_valid[PORT_FB0]),
    .fb0_data       (port_data[PORT_FB0]),
    .fb0_ready      (fb0_ready),
    .fb1_valid      (port_valid[PORT_FB1]),
    .fb1_data       (port_data[PORT_FB1]),
    .fb1_ready      (fb1_ready),
    .gnt_valid      (gnt_valid),
    .gnt_id         (gnt_id),
    .gnt_ready      (gnt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  assign port_ready[PORT_BL0] = bl0_ready;
  assign port_ready[PORT_BL1] = bl1_ready;
  assign port_ready[PORT_FB0] = fb0_ready;
  assign port_ready[PORT_FB1] = fb1_ready;

  esh_model model;
  string    test_name = "workload";
  int       seed = 1;
  int       errors = 0;

  // Core bookkeeping
  longint      cycle = 0;
  core_phase_e core_phase = PHASE_RESET;
  longint      phase_edges = 0;
  longint      core_resets = 0;
  longint      run_start_cycle = 0;
  longint      run_start_ring_cycle = 0;
  longint      first_transfer_edge = 0;

  // Drivers
  port_event_t port_queue[4][$];
  bit          port_hold[4];
  longint      port_last_transfer[4];
  longint      port_wait_start[4];
  longint      held_release_cycle[2];
  int          last_backlog_id[2];
  longint      last_backlog_cycle[2];
  int          late_hold_id[2];

  // Queue manager
  longint      qm_packets[4096];
  int          qm_length[4096];
  bit          qm_active[4096];
  bit          qm_withhold[4096];
  bit          qm_refill[4096];
  int          feedback_latency_min = 4;
  int          feedback_latency_max = 40;

  // Scheduler
  ready_mode_e ready_mode = READY_ALWAYS;
  int          ready_percent = 100;
  int          ready_pattern_period = 16;
  int          ready_low_offset = 0;
  int          ready_low_width = 0;

  // Tick
  bit          tick_enable = 1;
  int          tick_gap = 4;
  longint      last_toggle_cycle = 0;

  // Grant statistics
  longint      grants_total = 0;
  longint      last_grant_cycle = 0;
  bit          frame_watch = 0;
  longint      lost_frames[$];
  longint      grants_of_bank[2];
  bit          tunnel_backlogged[4096];

  // Liveness
  longint      liveness_bound = 0;
  longint      longest_wait_seen = 0;

  // Ring bookkeeping
  longint       ring_cycle = 0;
  longint       ring_resets = 0;
  longint       ring_reset_edges = 0;
  ring_packet_t ring_received[$];
  logic [7:0]   ring_collect[8];
  int           ring_collect_count = 0;
  longint       ring_collect_start = 0;
  longint       ring_request_end = 0;
  longint       ring_latency_max = 0;
  int           ring_bound = RING_RESPONSE_BOUND;
  longint       ring_last_first_in = 0;
  logic         ring_in_was_valid = 0;

  // Run settings
  int          ready_percent_list[2] = '{30, 90};
  logic [15:0] bad_addresses[10] = '{16'h0005, 16'h000f, 16'h0016, 16'h0020, 16'h0180, 16'h0fff,
                                     16'h1ffe, 16'h2fff, 16'h3ffe, 16'h4000};
  logic [7:0]  forwarded_opcodes[3] = '{8'h02, 8'h82, 8'h05};
  logic [7:0]  forwarded_hops[3] = '{8'd1, 8'd3, 8'd0};
  longint      window_grants[4096];
  longint      window_reference[2];
  longint      watchdog_cycles = 400000;
  bit          last_transferred[4];
  bit          seen_ready[4];
  bit          last_ready[4];

  // Reporting
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0.1f ns)", message, cycle, $realtime);
    if (errors >= 20) begin
      $fatal(1, "BENCH FAIL: stopped after %0d errors", errors);
    end
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Event ports of the tunnel's bank
  function automatic int backlog_port(int id);
    return PORT_BL0 + bank_of(id);
  endfunction

  function automatic int feedback_port(int id);
    return PORT_FB0 + bank_of(id);
  endfunction

  function automatic bit port_present(int p);
    return p % 2 < BANKS;
  endfunction

  function automatic int bank_access_bound();
    return RING_PATH_CYCLES + int'($floor(real'(BANK_WAIT_BOUND + CORE_PATH_CYCLES) * period_ns / ring_period_ns));
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.869;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #1.37;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Core edge: transfers, model, drivers, scheduler and tick
  always @(posedge clk) begin
    bit transferred[4];
    bit granted;

    cycle++;
    model.clock(gnt_ready);
    track_core_phase();

    for (int p = 0; p < 4; p++)
      transferred[p] = port_valid[p] && port_ready[p];
    granted = gnt_valid && gnt_ready;

    // Nothing is judged before the first reset has reached the logic
    if (core_resets == 0) begin
      for (int p = 0; p < 4; p++)
        transferred[p] = 0;
      granted = 0;
    end

    check_quiet_ports(transferred, granted);

    // Each port offers ready at most every second cycle, and a bank's two ports in alternate cycles
    if (core_resets != 0) begin
      for (int p = 0; p < 4; p++) begin
        if (last_ready[p] && port_ready[p])
          fail($sformatf("port %0d ready in two cycles in a row", p));
        last_ready[p] = port_ready[p];
      end
      for (int bank = 0; bank < BANKS; bank++)
        if (port_ready[PORT_BL0 + bank] && port_ready[PORT_FB0 + bank])
          fail($sformatf("bank %0d backlog and feedback ready in the same cycle", bank));
    end
    for (int p = 0; p < 4; p++)
      last_transferred[p] = transferred[p];

    observe_feedback(transferred);
    observe_backlog(transferred);
    if (granted)
      observe_grant();
    if (core_phase == PHASE_RESET && phase_edges == RESET_SYNC_EDGES)
      apply_core_reset();

    drive_ports(transferred);
    drive_scheduler();
    drive_tick();
    check_liveness();
  end

  task automatic track_core_phase();
    if (!rst_n) begin
      if (core_phase != PHASE_RESET) begin
        core_phase = PHASE_RESET;
        phase_edges = 0;
      end
      phase_edges++;
    end else if (core_phase == PHASE_RESET) begin
      core_phase = PHASE_SWEEP;
      phase_edges = 1;
      for (int p = 0; p < 4; p++)
        seen_ready[p] = 0;
    end else if (core_phase == PHASE_SWEEP) begin
      phase_edges++;
    end
  endtask

  // No port takes a transfer from the reset's third edge to the end of the sweep
  task automatic check_quiet_ports(bit transferred[4], bit granted);
    bit quiet;
    bit any_ready;
    quiet = (core_phase == PHASE_RESET && phase_edges > RESET_SYNC_EDGES) ||
            (core_phase == PHASE_SWEEP && phase_edges < SWEEP_CYCLES);
    any_ready = port_ready[0] || port_ready[1] || port_ready[2] || port_ready[3];
    if (quiet && (any_ready || gnt_valid))
      fail($sformatf("port ready or grant valid %0d edges into %s", phase_edges, core_phase.name()));
    if (core_phase == PHASE_SWEEP && phase_edges >= SWEEP_CYCLES) begin
      for (int p = 0; p < 4; p++)
        if (port_ready[p] || transferred[p] || !port_present(p))
          seen_ready[p] = 1;
      if (transferred[0] || transferred[1] || transferred[2] || transferred[3] || granted ||
          (seen_ready[0] && seen_ready[1] && seen_ready[2] && seen_ready[3])) begin
        core_phase = PHASE_RUN;
        run_start_cycle = cycle;
        run_start_ring_cycle = ring_cycle;
        first_transfer_edge = phase_edges;
        last_toggle_cycle = cycle;
        for (int p = 0; p < 4; p++) begin
          port_last_transfer[p] = cycle;
          port_wait_start[p] = cycle;
        end
      end else if (phase_edges > FIRST_TRANSFER_LAST) begin
        fail($sformatf("ports still not ready %0d cycles after reset (seen ready bl %b%b fb %b%b)", phase_edges,
                       seen_ready[0], seen_ready[1], seen_ready[2], seen_ready[3]));
        core_phase = PHASE_RUN;
        run_start_cycle = cycle;
        run_start_ring_cycle = ring_cycle;
      end
    end
  endtask

  // The block's reset takes effect at the third edge, and the model and queue manager follow it
  task automatic apply_core_reset();
    model.reset_core();
    core_resets++;
    for (int bank = 0; bank < 2; bank++) begin
      last_backlog_id[bank] = -1;
      late_hold_id[bank] = -1;
    end
    for (int id = 0; id < 4096; id++) begin
      tunnel_backlogged[id] <= 0;
      qm_active[id] = 0;
      qm_withhold[id] = 0;
    end

    // A presented event must stay until its transfer, and the rest of each queue is dropped
    for (int p = 0; p < 4; p++) begin
      port_event_t head;
      if (port_valid[p] && port_queue[p].size() > 0) begin
        head = port_queue[p][0];
        port_queue[p].delete();
        port_queue[p].push_back(head);
        if (p < 2)
          qm_active[head.word[11:0]] = 1;
      end else begin
        port_queue[p].delete();
      end
    end
  endtask

  task automatic observe_feedback(bit transferred[4]);
    for (int bank = 0; bank < BANKS; bank++) begin
      int p;
      logic [27:0] word;
      bit was_held;
      p = PORT_FB0 + bank;
      if (!transferred[p]) continue;
      word = port_data[p];
      void'(port_queue[p].pop_front());
      port_last_transfer[p] = cycle;
      was_held = model.held[bank].valid;
      model.last_error = "";
      model.feedback(bank, word);
      if (model.last_error != "")
        fail(model.last_error);
      if ((was_held && !model.held[bank].valid) || late_hold_id[bank] == int'(word[11:0])) begin
        held_release_cycle[bank] = cycle;
        late_hold_id[bank] = -1;
      end
      tunnel_backlogged[word[11:0]] <= model.backlogged(int'(word[11:0]));
    end
  endtask

  task automatic observe_backlog(bit transferred[4]);
    for (int bank = 0; bank < BANKS; bank++) begin
      int p;
      logic [27:0] word;
      p = PORT_BL0 + bank;
      if (!transferred[p]) continue;
      word = port_data[p];
      void'(port_queue[p].pop_front());
      port_last_transfer[p] = cycle;
      model.last_error = "";
      model.backlog(bank, word);
      if (model.last_error != "")
        fail(model.last_error);
      last_backlog_id[bank] = int'(word[11:0]);
      last_backlog_cycle[bank] = cycle;
      tunnel_backlogged[word[11:0]] <= model.backlogged(int'(word[11:0]));
    end
  endtask

  task automatic observe_grant();
    int id;
    int bank;
    id = int'(gnt_id);
    bank = bank_of(id);
    model.last_error = "";
    if (!model.grant(id))
      fail(model.last_error);
    grants_total++;
    grants_of_bank[bank]++;

    // Frames without a grant while every bank grants at the full rate
    if (frame_watch)
      for (longint missed = last_grant_cycle + 2 / BANKS; missed < cycle; missed += 2 / BANKS)
        lost_frames.push_back(missed);
    last_grant_cycle = cycle;

    // A grant that started before the block read the state for a just-accepted event holds that event
    if (last_backlog_id[bank] == id && cycle - last_backlog_cycle[bank] <= 24)
      late_hold_id[bank] = id;
    tunnel_backlogged[id] <= 0;
    qm_on_grant(id);
  endtask

  // A waiting event must be taken within the port's bound once the port is free again
  task automatic check_wait(int p, int bound);
    longint from;
    int bank;
    if (core_phase != PHASE_RUN)
      return;
    bank = p % 2;
    from = port_last_transfer[p];
    if (port_wait_start[p] > from)
      from = port_wait_start[p];
    if (run_start_cycle > from)
      from = run_start_cycle;
    if (p < 2 && held_release_cycle[bank] + 2 * BACKLOG_READY_BOUND > from)
      from = held_release_cycle[bank] + 2 * BACKLOG_READY_BOUND;
    if (p < 2 && (model.held[bank].valid || late_hold_id[bank] >= 0))
      return;
    if (cycle - from > bound) begin
      fail($sformatf("port %0d event waited %0d cycles (bound %0d)", p, cycle - from, bound));
      port_wait_start[p] = cycle;
    end
  endtask

  task automatic drive_ports(bit transferred[4]);
    for (int p = 0; p < 4; p++) begin
      if (transferred[p]) begin
        port_valid[p] <= 0;
      end else if (port_valid[p]) begin
        if (p >= 2)
          check_wait(p, FEEDBACK_READY_BOUND);
        else
          check_wait(p, BACKLOG_READY_BOUND);
      end else if (port_queue[p].size() > 0 && !port_hold[p] && cycle >= port_queue[p][0].not_before) begin
        port_valid[p] <= 1;
        port_data[p] <= port_queue[p][0].word;
        port_wait_start[p] = cycle + 1;
      end
    end
  endtask

  task automatic drive_scheduler();
    case (ready_mode)
      READY_ALWAYS:    gnt_ready <= 1;
      READY_NEVER:     gnt_ready <= 0;
      READY_RANDOM:    gnt_ready <= (random_below(100) < ready_percent);
      READY_ALTERNATE: gnt_ready <= cycle[0];
      READY_PATTERN: begin
        longint position;
        position = cycle % ready_pattern_period;
        gnt_ready <= !(position >= ready_low_offset && position < ready_low_offset + ready_low_width);
      end
      default:         gnt_ready <= 1;
    endcase
  endtask

  task automatic drive_tick();
    if (!tick_enable || core_phase != PHASE_RUN)
      return;
    if (cycle - last_toggle_cycle >= tick_gap) begin
      tick <= ~tick;
      model.tick();
      last_toggle_cycle = cycle;
    end
  endtask

  task automatic check_liveness();
    int worst_id;
    if (liveness_bound == 0 || core_phase != PHASE_RUN || cycle % 256 != 0 || model.timer_may_hold())
      return;
    longest_wait_seen = model.longest_wait(worst_id);
    if (longest_wait_seen > liveness_bound)
      fail($sformatf("tunnel %0d eligible and backlogged for %0d ready cycles without a grant",
                     worst_id, longest_wait_seen));
  endtask

  // Queue manager: one feedback per grant, in grant order, with the next head length
  function automatic int packet_length(int id);
    return (qm_length[id] != 0) ? qm_length[id] : random_range(64, 1518);
  endfunction

  function automatic void qm_on_grant(int id);
    port_event_t feedback;
    int length;
    if (qm_packets[id] > 0)
      qm_packets[id]--;
    length = (qm_packets[id] > 0) ? packet_length(id) : 0;
    if (length == 0)
      qm_active[id] = 0;
    feedback.word = {16'(length), 12'(id)};
    feedback.not_before = qm_withhold[id] ? NEVER : cycle + random_range(feedback_latency_min, feedback_latency_max);
    port_queue[feedback_port(id)].push_back(feedback);

    // A new packet reaches the empty queue just after the feedback is formed
    if (length == 0 && qm_refill[id]) begin
      port_event_t announcement;
      qm_packets[id] = 1;
      qm_active[id] = 1;
      announcement.word = {16'(packet_length(id)), 12'(id)};
      announcement.not_before = feedback.not_before + random_range(0, 4);
      port_queue[backlog_port(id)].push_back(announcement);
    end
  endfunction

  function automatic void qm_add(int id, longint packets);
    port_event_t announcement;
    qm_packets[id] += packets;
    if (qm_active[id] || qm_packets[id] == 0)
      return;
    qm_active[id] = 1;
    announcement.word = {16'(packet_length(id)), 12'(id)};
    announcement.not_before = 0;
    port_queue[backlog_port(id)].push_back(announcement);
  endfunction

  function automatic void qm_release(int id, longint delay);
    int p;
    p = feedback_port(id);
    qm_withhold[id] = 0;
    for (int k = 0; k < port_queue[p].size(); k++)
      if (int'(port_queue[p][k].word[11:0]) == id && port_queue[p][k].not_before == NEVER)
        port_queue[p][k].not_before = cycle + delay;
  endfunction

  // Leaves every tunnel with its head packet only
  function automatic void qm_drain();
    for (int id = 0; id < 4096; id++)
      if (qm_packets[id] > 1)
        qm_packets[id] = 1;
  endfunction

  function automatic void qm_announce_all();
    for (int id = 0; id < LEGAL_TUNNELS; id++)
      qm_add(id, 0);
  endfunction

  function automatic void push_event(int p, logic [27:0] word, longint not_before);
    port_event_t entry;
    entry.word = word;
    entry.not_before = not_before;
    port_queue[p].push_back(entry);
  endfunction

  // Ring edge: receive packets and check the ring reset
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n)
      ring_reset_edges++;
    else
      ring_reset_edges = 0;
    if (ring_reset_edges > RESET_SYNC_EDGES && ring_out_valid)
      fail("ring_out_valid high during ring reset");

    // The edges at which the node samples a packet's first and last byte are taken here and not in
    // the sending tasks, because simulators differ in whether a task resumed by this edge sees
    // ring_cycle before or after its increment.
    if (ring_in_valid) begin
      if (!ring_in_was_valid)
        ring_last_first_in = ring_cycle;
      ring_request_end = ring_cycle;
    end
    ring_in_was_valid = ring_in_valid;

    if (!ring_rst_n) begin
      ring_collect_count = 0;
    end else if (ring_out_valid) begin
      if (ring_collect_count == 0)
        ring_collect_start = ring_cycle;
      ring_collect[ring_collect_count] = ring_out_data;
      ring_collect_count++;
      if (ring_collect_count == 8) begin
        ring_packet_t packet;
        for (int k = 0; k < 8; k++)
          packet.data[k] = ring_collect[k];
        packet.first_cycle = ring_collect_start;
        ring_received.push_back(packet);
        ring_collect_count = 0;
      end
    end else if (ring_collect_count != 0) begin
      fail($sformatf("ring packet cut after %0d bytes", ring_collect_count));
      ring_collect_count = 0;
    end
  end

  task automatic ring_send(input logic [7:0] bytes[8]);
    for (int k = 0; k < 8; k++) begin
      @(posedge ring_clk);
      ring_in_valid <= #(RING_DRIVE_DELAY_NS) 1;
      ring_in_data <= #(RING_DRIVE_DELAY_NS) bytes[k];
    end
    @(posedge ring_clk);
    ring_in_valid <= #(RING_DRIVE_DELAY_NS) 0;
    ring_in_data <= #(RING_DRIVE_DELAY_NS) 0;
  endtask

  function automatic void ring_bytes(output logic [7:0] bytes[8], input logic [7:0] hop, input logic [7:0] opcode,
                                     input logic [15:0] address, input logic [31:0] data);
    bytes[0] = hop;
    bytes[1] = opcode;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[31:24];
    bytes[5] = data[23:16];
    bytes[6] = data[15:8];
    bytes[7] = data[7:0];
  endfunction

  // One request with hop count 0 and its response
  task automatic ring_access(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] data,
                             output logic [7:0] reply_opcode, output logic [31:0] reply_data, output bit answered);
    logic [7:0] bytes[8];
    longint resets_before;
    longint ring_resets_before;
    bit running;
    ring_bytes(bytes, 8'd0, opcode, address, data);
    resets_before = core_resets;
    ring_resets_before = ring_resets;
    running = core_phase == PHASE_RUN;
    ring_received.delete();
    ring_send(bytes);
    ring_await(address, resets_before, ring_resets_before, running, reply_opcode, reply_data, answered);
  endtask

  // Response to the request just sent. A request held by a core reset is answered within the bound
  // counted from the end of the sweep.
  task automatic ring_await(input logic [15:0] address, input longint resets_before, input longint ring_resets_before,
                            input bit running, output logic [7:0] reply_opcode, output logic [31:0] reply_data,
                            output bit answered);
    longint waited;
    longint from;
    ring_packet_t reply;
    answered = 0;
    reply_opcode = 0;
    reply_data = 0;
    waited = 0;
    while (ring_received.size() == 0 && waited < 4 * RING_RESPONSE_BOUND) begin
      @(posedge ring_clk);
      waited++;
      if (core_phase != PHASE_RUN) begin
        running = 0;
        waited = 0;
      end
    end
    if (ring_received.size() == 0)
      return;
    reply = ring_received.pop_front();
    answered = 1;
    reply_opcode = reply.data[1];
    reply_data = {reply.data[4], reply.data[5], reply.data[6], reply.data[7]};
    if (reply.data[0] != 8'd0 || {reply.data[2], reply.data[3]} != address)
      fail($sformatf("ring response hop %0d address %h to request at %h", reply.data[0],
                     {reply.data[2], reply.data[3]}, address));
    if (ring_resets == ring_resets_before) begin
      from = ring_request_end;
      if (!running || core_resets != resets_before) begin
        if (run_start_ring_cycle > from)
          from = run_start_ring_cycle;

        // The sweep's end is seen here from the core's first ready, up to two ring cycles late
        from -= 2;
      end else if (reply.first_cycle - from > ring_latency_max) begin
        ring_latency_max = reply.first_cycle - from;
      end
      if (reply.first_cycle - from > RING_RESPONSE_BOUND)
        fail($sformatf("ring response to %h after %0d ring cycles", address, reply.first_cycle - from));
      else if (running && core_resets == resets_before && reply.first_cycle - from > ring_bound)
        fail($sformatf("ring response to %h after %0d ring cycles (bound %0d)", address, reply.first_cycle - from,
                       ring_bound));
    end

    // One idle cycle at least between packets
    @(posedge ring_clk);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] reply_opcode;
    bit answered;
    ring_access(8'h02, address, 32'h0, reply_opcode, value, answered);
    if (!answered)
      fail($sformatf("no response to read of %h", address));
    else if (reply_opcode != 8'h82)
      fail($sformatf("read of %h answered with opcode %h", address, reply_opcode));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] reply_opcode;
    logic [31:0] reply_data;
    bit answered;
    ring_access(8'h01, address, value, reply_opcode, reply_data, answered);
    if (!answered)
      fail($sformatf("no response to write of %h", address));
    else if (reply_opcode != 8'h81 || reply_data != value)
      fail($sformatf("write of %h answered with opcode %h data %h", address, reply_opcode, reply_data));
  endtask

  task automatic ring_expect_error(input logic [7:0] opcode, input logic [15:0] address, input logic [31:0] value);
    logic [7:0] reply_opcode;
    logic [31:0] reply_data;
    bit answered;
    ring_access(opcode, address, value, reply_opcode, reply_data, answered);
    if (!answered)
      fail($sformatf("no response to request %h at %h", opcode, address));
    else if (reply_opcode != 8'h83 || reply_data != value)
      fail($sformatf("request %h at %h answered with opcode %h data %h, error expected",
                     opcode, address, reply_opcode, reply_data));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // Configuration through the ring, applied to the model once answered
  task automatic write_profile(int bank, int number, int cost, int burst);
    logic [27:0] word;
    word = {16'(cost), 12'(burst)};
    ring_write(16'h0100 + 16'(64 * bank + number), {4'h0, word});
    model.write_profile_word(bank, number, word);
  endtask

  task automatic write_profile_all(int number, int cost, int burst);
    for (int bank = 0; bank < BANKS; bank++)
      write_profile(bank, number, cost, burst);
  endtask

  task automatic write_tunnel_profile(int id, int number);
    ring_write(16'h1000 + 16'(id), 32'(number));
    model.write_tunnel_profile(id, number);
  endtask

  task automatic clear_counter(int bank, int number);
    ring_write(16'h0010 + 16'(8 * bank + number), 32'hffff_ffff);
    model.clear_counter(bank, number);
  endtask

  function automatic longint counted(int number);
    longint total;
    total = 0;
    for (int bank = 0; bank < BANKS; bank++)
      total += model.counter[bank][number];
    return total;
  endfunction

  // Counters may move during the access, so each one must lie between the model's values around it
  task automatic check_counters();
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < COUNTERS; k++) begin
        longint count_before;
        longint count_after;
        logic [31:0] value;
        count_before = model.counter[bank][k];
        ring_read(16'h0010 + 16'(8 * bank + k), value);
        count_after = model.counter[bank][k] + ((k == COUNT_GRANTS) ? 6 : 0);
        if (longint'(value) < count_before || longint'(value) > count_after)
          fail($sformatf("bank %0d counter %0d reads %0d, model %0d to %0d", bank, k, value, count_before, count_after));
      end
  endtask

  task automatic check_time();
    longint low;
    longint high;
    logic [31:0] value;
    low = model.now_lo();
    ring_read(16'h0002, value);
    high = model.now_hi();
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("TIME reads %0d, model %0d to %0d", value, low, high));
    ring_read(16'h0003, value);
    if (!model.timer_may_hold() && longint'(value) != model.dropped_sure)
      fail($sformatf("DROPPED_TICKS reads %0d, model %0d", value, model.dropped_sure));
  endtask

  task automatic check_tunnel(int id);
    logic [31:0] status;
    logic [31:0] next;
    if (model.state[id] == TUNNEL_GRANTED)
      return;
    ring_read(16'h2000 + 16'(id), status);
    ring_read(16'h3000 + 16'(id), next);
    if (model.state[id] == TUNNEL_GRANTED)
      return;
    if (!model.status_matches(id, status))
      fail($sformatf("tunnel %0d status %h, model state %s length %0d profile %0d next %0d..%0d", id, status,
                     model.state[id].name(), model.length[id], model.profile_of[id], model.next_lo[id], model.next_hi[id]));
    if (next[31:18] != 0 || !model.next_matches(id, next[17:0]))
      fail($sformatf("tunnel %0d next %0d, model %0d..%0d (mod 2^18)", id, next, model.next_lo[id] % KEY_MODULUS,
                     model.next_hi[id] % KEY_MODULUS));
  endtask

  // Reset helpers
  task automatic core_reset(int cycles);
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #(period_ns * real'(random_range(1, 9)) / 10.0);
    rst_n = 1;
  endtask

  task automatic ring_reset(int cycles);
    #(ring_period_ns * real'(random_range(1, 9)) / 10.0);
    ring_rst_n = 0;
    ring_resets++;
    repeat (cycles) @(posedge ring_clk);
    #(ring_period_ns * real'(random_range(1, 9)) / 10.0);
    ring_rst_n = 1;
  endtask

  // Ring reset of the given length, left with ring_rst_n released 0.3 of a period after the last low edge.
  // The reset ends at the first edge that sees ring_rst_n high.
  task automatic ring_reset_release(int cycles);
    #(ring_period_ns * real'(random_range(1, 9)) / 10.0);
    ring_rst_n = 0;
    ring_resets++;
    repeat (cycles) @(posedge ring_clk);
    ring_received.delete();
    #(ring_period_ns * 0.3);
    ring_rst_n = 1;
  endtask

  // A read whose first byte is sampled at the edge that ends the ring reset, so it must be answered
  task automatic ring_reset_then_read(int cycles, input logic [15:0] address, input logic [31:0] expected);
    logic [7:0] bytes[8];
    logic [7:0] reply_opcode;
    logic [31:0] value;
    bit answered;
    longint resets_before;
    ring_bytes(bytes, 8'd0, 8'h02, address, 32'h0);
    ring_reset_release(cycles);
    resets_before = core_resets;
    ring_in_valid <= #(RING_DRIVE_DELAY_NS) 1;
    ring_in_data <= #(RING_DRIVE_DELAY_NS) bytes[0];
    for (int k = 1; k < 8; k++) begin
      @(posedge ring_clk);
      ring_in_data <= #(RING_DRIVE_DELAY_NS) bytes[k];
    end
    @(posedge ring_clk);
    ring_in_valid <= #(RING_DRIVE_DELAY_NS) 0;
    ring_in_data <= #(RING_DRIVE_DELAY_NS) 0;
    ring_await(address, resets_before, ring_resets, core_phase == PHASE_RUN, reply_opcode, value, answered);
    if (!answered || reply_opcode != 8'h82 || value != expected)
      fail($sformatf("read of %h at the end of a ring reset: answered %0d opcode %h data %h", address, answered,
                     reply_opcode, value));
  endtask

  // A write whose first byte is sampled at the last edge with ring_rst_n low, one edge before the reset
  // ends, so it must leave no trace: no packet out, no change to the profile word and no busy drop
  task automatic ring_reset_then_early_write(int cycles, int bank, int number);
    logic [7:0] bytes[8];
    logic [15:0] address;
    logic [31:0] value;
    address = 16'h0100 + 16'(64 * bank + number);
    ring_bytes(bytes, 8'd0, 8'h01, address, {4'h0, ~model.profile_word[bank][number]});
    #(ring_period_ns * real'(random_range(1, 9)) / 10.0);
    ring_rst_n = 0;
    ring_resets++;
    repeat (cycles - 1) @(posedge ring_clk);
    ring_received.delete();
    ring_in_valid <= #(RING_DRIVE_DELAY_NS) 1;
    ring_in_data <= #(RING_DRIVE_DELAY_NS) bytes[0];
    @(posedge ring_clk);
    ring_in_data <= #(RING_DRIVE_DELAY_NS) bytes[1];
    #(ring_period_ns * 0.3);
    ring_rst_n = 1;
    for (int k = 2; k < 8; k++) begin
      @(posedge ring_clk);
      ring_in_data <= #(RING_DRIVE_DELAY_NS) bytes[k];
    end
    @(posedge ring_clk);
    ring_in_valid <= #(RING_DRIVE_DELAY_NS) 0;
    ring_in_data <= #(RING_DRIVE_DELAY_NS) 0;
    repeat (RING_RESPONSE_BOUND + 8) @(posedge ring_clk);
    if (ring_received.size() != 0)
      fail($sformatf("%0d packets out for a write that started before the ring reset ended (opcode %h)",
                     ring_received.size(), ring_received[0].data[1]));
    ring_received.delete();
    read_expect(address, {4'h0, model.profile_word[bank][number]});
    read_expect(16'h0004, 32'd0);
  endtask

  task automatic wait_core_run();
    int waited;
    waited = 0;
    @(posedge clk);
    while (core_phase != PHASE_RUN && waited < 3 * SWEEP_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (core_phase != PHASE_RUN)
      fail("sweep did not end");
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ticks(longint count);
    longint target;
    target = model.toggles + count;
    while (model.toggles < target)
      @(posedge clk);
  endtask

  function automatic bit grants_outstanding();
    for (int bank = 0; bank < BANKS; bank++)
      if (model.outstanding(bank) != 0)
        return 1;
    return 0;
  endfunction

  function automatic bit backlog_queued();
    return port_queue[PORT_BL0].size() != 0 || port_queue[PORT_BL1].size() != 0;
  endfunction

  function automatic bit events_queued();
    return backlog_queued() || port_queue[PORT_FB0].size() != 0 || port_queue[PORT_FB1].size() != 0;
  endfunction

  // Waits until no grant is outstanding and no event is queued
  task automatic wait_quiet(longint limit);
    longint waited;
    waited = 0;
    while (waited < limit && (grants_outstanding() || events_queued())) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("traffic did not settle");
  endtask

  // Waits until no tunnel is backlogged
  task automatic wait_idle(longint limit);
    longint waited;
    bit busy;
    waited = 0;
    busy = 1;
    while (busy && waited < limit) begin
      busy = grants_outstanding() || backlog_queued();
      for (int id = 0; id < LEGAL_TUNNELS && !busy; id++)
        busy = model.state[id] == TUNNEL_READY;
      wait_cycles(16);
      waited += 16;
    end
    if (busy)
      fail("tunnels still backlogged");
  endtask

  // Grant counts of a group of tunnels against their share of a window
  function automatic void window_open(bit use_frontier);
    for (int id = 0; id < 4096; id++)
      window_grants[id] = model.grants[id];
    for (int bank = 0; bank < BANKS; bank++)
      window_reference[bank] = use_frontier ? model.frontier[bank] : model.now_lo();
  endfunction

  function automatic void window_check(int first, int count, int stride, bit use_frontier, longint slack_ticks);
    for (int k = 0; k < count; k++) begin
      int id;
      longint span;
      longint step;
      longint expected;
      longint seen;
      longint tolerance;
      id = first + k * stride;
      span = (use_frontier ? model.frontier[bank_of(id)] : model.now_lo()) - window_reference[bank_of(id)];
      step = model.last_charge[id];
      if (step == 0)
        continue;
      expected = span / step;
      seen = model.grants[id] - window_grants[id];
      tolerance = 2 + slack_ticks / step;
      if (seen < expected - tolerance || seen > expected + tolerance)
        fail($sformatf("tunnel %0d got %0d grants in the window, model expects %0d (charge %0d, span %0d)",
                       id, seen, expected, step, span));
    end
  endfunction

  // Under sustained overload tunnels of one charge share the bank equally
  function automatic void window_check_fair(int first, int count, int stride);
    longint total;
    longint mean;
    longint tolerance;
    total = 0;
    for (int k = 0; k < count; k++)
      total += model.grants[first + k * stride] - window_grants[first + k * stride];
    mean = total / count;
    tolerance = (mean / 10 > 3) ? mean / 10 : 3;
    for (int k = 0; k < count; k++) begin
      longint seen;
      seen = model.grants[first + k * stride] - window_grants[first + k * stride];
      if (seen < mean - tolerance || seen > mean + tolerance)
        fail($sformatf("tunnel %0d got %0d grants, its bank's tunnels average %0d", first + k * stride, seen, mean));
    end
  endfunction

  // Starts a group of tunnels with packets of one length
  task automatic start_tunnels(int first, int count, int stride, int length, longint packets);
    for (int k = 0; k < count; k++) begin
      int id;
      id = first + k * stride;
      qm_length[id] = length;
      qm_add(id, packets);
    end
  endtask

  // Runs

  // Every bank backlogged beyond its rate, scheduler always ready
  task automatic run_workload();
    longint window_start;
    longint window_cycles;
    longint grants_before;
    longint fewest;

    // Charges of 32 to 88 ticks ask for 1.45 times the grants that two banks can make, and for
    // 2.9 times those of one bank
    write_profile_all(0, 16'h0200, 4095);
    for (int id = 0; id < 320; id++) begin
      qm_length[id] = 256 + 64 * ((id >> 1) % 8);
      qm_add(id, INFINITE_PACKETS);
    end
    liveness_bound = 8000;

    wait_cycles(4000);
    window_open(1);
    window_cycles = 20000;
    window_start = cycle;
    grants_before = grants_total;
    fewest = 1000;
    for (int part = 0; part < window_cycles / 1000; part++) begin
      longint part_grants;
      part_grants = grants_total;
      wait_cycles(1000);
      part_grants = grants_total - part_grants;
      if (part_grants < fewest)
        fewest = part_grants;
    end
    $display("FIGURE grants_per_kcycle %0d", (grants_total - grants_before) * 1000 / (cycle - window_start));

    // Feedback returns within 42 cycles here, so every bank must grant in each of its frames
    if (fewest < 500 * BANKS)
      fail($sformatf("only %0d grants in one of the 1,000-cycle windows with every bank backlogged", fewest));
    window_check(0, 320, 1, 1, 64);
  endtask

  // Demand at twice the grant rate or more for over 2^18 ticks, grants limited by the scheduler. Bank 1 is
  // overloaded for the first half only, and then carries a feedback held back for more than 2^17 ticks. Four
  // tunnels sit idle for more than 2^17 and 2^18 ticks and come back near the end.
  task automatic run_overload();
    int returning[4] = '{10, 11, 12, 13};
    longint least_idle[4];
    longint first_tick;
    longint late_grant_tick;
    longint waited;
    longint seen;
    bit busy;

    write_profile_all(0, 16'h0800, 1024);
    write_profile_all(1, 16'hffff, 100);
    write_profile_all(2, 16'h1000, 2000);
    write_tunnel_profile(200, 1);
    write_tunnel_profile(201, 1);
    foreach (returning[k])
      write_tunnel_profile(returning[k], 2);
    write_tunnel_profile(15, 2);

    // One ready cycle in eight gives 0.25 grants per tick to each bank against a demand of 1 in bank 0 and
    // 0.5 in bank 1, and bank 0 alone gets 0.5 once bank 1 is drained
    ready_mode = READY_PATTERN;
    ready_pattern_period = 8;
    ready_low_offset = 1;
    ready_low_width = 7;
    liveness_bound = 4000;

    first_tick = model.toggles;
    qm_length[200] = 65535;
    qm_length[201] = 65535;
    qm_add(200, INFINITE_PACKETS);
    qm_add(201, INFINITE_PACKETS);
    start_tunnels(400, 128, 2, 256, INFINITE_PACKETS);
    start_tunnels(401, 64, 2, 256, INFINITE_PACKETS);
    start_tunnels(10, 2, 1, 100, 1);
    wait_ticks(256);
    window_open(1);

    wait_ticks(first_tick + (64'd1 << 16) - model.toggles);
    check_timer_running();

    // Bank 1 drains its overload, and then only two tunnels come back
    wait_ticks(first_tick + (64'd1 << 17) - 6000 - model.toggles);
    window_check_fair(401, 64, 2);
    for (int id = 401; id < 529; id += 2)
      if (qm_packets[id] > 1)
        qm_packets[id] = 1;
    waited = 0;
    busy = 1;
    while (busy && waited < 40000) begin
      wait_cycles(256);
      waited += 256;
      busy = 0;
      for (int id = 401; id < 529; id += 2)
        if (model.state[id] inside {TUNNEL_READY, TUNNEL_GRANTED})
          busy = 1;
    end
    if (busy)
      fail("bank 1 did not drain");
    start_tunnels(12, 2, 1, 100, 1);
    wait_ticks(1000);

    // The feedback of tunnel 15 is held back, so its key given falls more than 2^17 + burst behind now
    qm_withhold[15] = 1;
    start_tunnels(15, 1, 1, 100, 3);
    waited = 0;
    while (model.grants[15] == 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (model.grants[15] == 0)
      fail("tunnel 15 not granted in the drained bank");
    late_grant_tick = model.toggles;
    check_timer_running();
    wait_ticks(late_grant_tick + (64'd1 << 17) + 1000 - model.toggles);
    check_timer_running();
    seen = model.grants[15];
    qm_release(15, 4);
    wait_cycles(400);
    if (model.grants[15] - seen < 2)
      fail($sformatf("tunnel 15 got %0d grants after its late feedback", model.grants[15] - seen));
    check_tunnel(15);

    // Idle times beyond 2^18 + 1,000 ticks (10, 11) and 2^17 + burst + 500 ticks (12, 13)
    least_idle = '{(64'd1 << 18) + 1000, (64'd1 << 18) + 1000, (64'd1 << 17) + 2500, (64'd1 << 17) + 2500};
    waited = 0;
    busy = 1;
    while (busy && waited < 40000) begin
      busy = 0;
      foreach (returning[k])
        if (model.now_lo() - model.next_hi[returning[k]] <= least_idle[k])
          busy = 1;
      if (busy) begin
        wait_cycles(64);
        waited += 64;
      end
    end
    foreach (returning[k]) begin
      if (model.state[returning[k]] inside {TUNNEL_READY, TUNNEL_GRANTED})
        fail($sformatf("tunnel %0d is %s before its return", returning[k], model.state[returning[k]].name()));
      $display("overload: tunnel %0d returns after %0d ticks idle", returning[k],
               model.now_lo() - model.next_hi[returning[k]]);
      check_tunnel(returning[k]);
    end

    // Every returning tunnel starts from now - burst, which is ahead of every overloaded tunnel
    foreach (returning[k])
      start_tunnels(returning[k], 1, 1, 100, 2);
    wait_cycles(600);
    foreach (returning[k])
      if (model.grants[returning[k]] < 3)
        fail($sformatf("tunnel %0d has %0d grants after its return", returning[k], model.grants[returning[k]]));
    wait_ticks(200);
    foreach (returning[k])
      check_tunnel(returning[k]);

    // Tunnel 16 goes empty far ahead of now and gets a new packet while it still waits in the heap, so its
    // next becomes later(next, time32 - burst) + charge with time32 past 2^18
    write_profile(0, 3, 16'h4000, 3000);
    write_tunnel_profile(16, 3);
    start_tunnels(16, 1, 1, 2000, 1);
    waited = 0;
    while (model.state[16] != TUNNEL_EMPTY && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (model.state[16] != TUNNEL_EMPTY)
      fail($sformatf("tunnel 16 is %s after its only grant", model.state[16].name()));
    start_tunnels(16, 1, 1, 1000, 1);
    wait_cycles(100);
    check_tunnel(16);

    if (model.toggles - first_tick <= (64'd1 << 18))
      fail($sformatf("overload lasted only %0d ticks", model.toggles - first_tick));
    check_timer_running();
    window_check_fair(400, 128, 2);
    $display("overload: %0d ticks, tunnels 200 and 201 granted %0d and %0d times", model.toggles - first_tick,
             model.grants[200], model.grants[201]);
    ready_mode = READY_ALWAYS;
  endtask

  // One bank overloaded at the full grant rate for longer than the forced idle-check interval, while
  // four tunnels stay idle for more than 2^17 + burst ticks. The run of two banks takes over 2^18 ticks,
  // which the slower simulation of one bank can't afford.
  task automatic run_overload_one_bank();
    int returning[4] = '{10, 11, 12, 13};
    longint least_idle;
    longint window_start;
    longint window_end;
    longint fewest;
    longint previous;
    longint longest_interval;
    longint waited;
    bit busy;

    write_profile(0, 0, 16'h0800, 1024);
    write_profile(0, 1, 16'hffff, 100);
    write_profile(0, 2, 16'h1000, 2000);
    write_tunnel_profile(200, 1);
    write_tunnel_profile(201, 1);
    foreach (returning[k])
      write_tunnel_profile(returning[k], 2);

    // Charges of 128 ticks for 384 tunnels ask for 3 grants per tick against the bank's 2. Their keys lag
    // by the burst of 1,024 ticks, so tunnels 200 and 201, which start from now - 100, wait about 4,500
    // cycles for their first grant.
    liveness_bound = 6000;
    qm_length[200] = 65535;
    qm_length[201] = 65535;
    qm_add(200, INFINITE_PACKETS);
    qm_add(201, INFINITE_PACKETS);
    start_tunnels(400, 384, 1, 256, INFINITE_PACKETS);
    start_tunnels(10, 4, 1, 100, 1);

    // The returning tunnels are removed at the root before the watch starts, because a removal costs a frame
    wait_ticks(2500);
    foreach (returning[k])
      if (model.state[returning[k]] != TUNNEL_EMPTY)
        fail($sformatf("tunnel %0d is %s before the watch", returning[k], model.state[returning[k]].name()));

    // Nothing but grants and their feedback for longer than the idle-check interval, so the forced checks
    // are the only frames without a grant
    window_open(1);
    window_start = cycle;
    window_end = window_start + IDLE_CHECK_CYCLES + 2 * IDLE_CHECK_SLACK;
    lost_frames.delete();
    last_grant_cycle = cycle;
    frame_watch = 1;
    fewest = 1000;
    while (cycle < window_end) begin
      longint part_grants;
      part_grants = grants_total;
      wait_cycles(1000);
      part_grants = grants_total - part_grants;
      if (part_grants < fewest)
        fewest = part_grants;
    end
    frame_watch = 0;

    previous = window_start;
    longest_interval = 0;
    foreach (lost_frames[k]) begin
      if (lost_frames[k] - previous > longest_interval)
        longest_interval = lost_frames[k] - previous;
      previous = lost_frames[k];
    end
    if (window_end - previous > longest_interval)
      longest_interval = window_end - previous;
    $display("overload: %0d cycles at the full rate, %0d frames without a grant, longest interval %0d cycles, fewest grants in 1,000 cycles %0d",
             window_end - window_start, lost_frames.size(), longest_interval, fewest);
    foreach (lost_frames[k])
      $display("overload: no grant in the frame at cycle %0d", lost_frames[k]);
    if (lost_frames.size() == 0 || longest_interval > IDLE_CHECK_CYCLES + IDLE_CHECK_SLACK)
      fail($sformatf("no forced idle check within %0d cycles at the full grant rate", IDLE_CHECK_CYCLES + IDLE_CHECK_SLACK));
    if (fewest < 499)
      fail($sformatf("only %0d grants in a 1,000-cycle part at the full rate", fewest));
    window_check_fair(400, 384, 1);
    check_timer_running();

    // Back after more than 2^17 + burst ticks, each returning tunnel starts from now - burst, which is ahead
    // of every overloaded tunnel
    least_idle = (64'd1 << 17) + 2500;
    waited = 0;
    busy = 1;
    while (busy && waited < 40000) begin
      busy = 0;
      foreach (returning[k])
        if (model.now_lo() - model.next_hi[returning[k]] <= least_idle)
          busy = 1;
      if (busy) begin
        wait_cycles(64);
        waited += 64;
      end
    end
    foreach (returning[k]) begin
      $display("overload: tunnel %0d returns after %0d ticks idle", returning[k],
               model.now_lo() - model.next_hi[returning[k]]);
      check_tunnel(returning[k]);
    end
    foreach (returning[k])
      start_tunnels(returning[k], 1, 1, 100, 2);
    wait_cycles(600);
    foreach (returning[k])
      if (model.grants[returning[k]] < 3)
        fail($sformatf("tunnel %0d has %0d grants after its return", returning[k], model.grants[returning[k]]));
    wait_ticks(200);
    foreach (returning[k])
      check_tunnel(returning[k]);
    $display("overload: tunnels 200 and 201 granted %0d and %0d times", model.grants[200], model.grants[201]);
  endtask

  task automatic check_timer_running();
    logic [31:0] status;
    ring_read(16'h0001, status);
    if (status[1])
      fail("timer held under overload");
    check_time();
  endtask

  // Scheduler stalls of every shape, then a long stall
  task automatic run_stall();
    longint bank_start[2];
    longint ready_cycles;
    logic [31:0] status;
    logic [31:0] dropped;
    longint estimate;

    write_profile_all(0, 16'h0100, 2000);
    start_tunnels(0, 96, 1, 512, INFINITE_PACKETS);
    liveness_bound = 12000;
    wait_cycles(2000);

    // Ready low for one to three cycles at every offset of the grant pipeline
    ready_mode = READY_PATTERN;
    ready_pattern_period = 16;
    for (int width = 1; width <= 3; width++)
      for (int offset = 0; offset < 8; offset++) begin
        ready_low_offset = offset;
        ready_low_width = width;
        bank_start[0] = grants_of_bank[0];
        bank_start[1] = grants_of_bank[1];
        wait_cycles(192);
        for (int bank = 0; bank < BANKS; bank++)
          if (grants_of_bank[bank] - bank_start[bank] < 192 / 4)
            fail($sformatf("bank %0d got %0d grants with ready low %0d cycles at offset %0d", bank,
                           grants_of_bank[bank] - bank_start[bank], width, offset));
      end

    // Random ready at 30% and 90%
    ready_mode = READY_RANDOM;
    foreach (ready_percent_list[k]) begin
      ready_percent = ready_percent_list[k];
      bank_start[0] = grants_of_bank[0];
      bank_start[1] = grants_of_bank[1];
      ready_cycles = model.ready_cycles;
      wait_cycles(4000);
      ready_cycles = model.ready_cycles - ready_cycles;
      $display("stall: %0d%% ready, %0d ready cycles, %0d and %0d grants", ready_percent, ready_cycles,
               grants_of_bank[0] - bank_start[0], grants_of_bank[1] - bank_start[1]);
      for (int bank = 0; bank < BANKS; bank++)
        if (grants_of_bank[bank] - bank_start[bank] < ready_cycles / 10)
          fail($sformatf("bank %0d got %0d of %0d ready cycles at %0d%% ready", bank,
                         grants_of_bank[bank] - bank_start[bank], ready_cycles, ready_percent));
    end

    // Ready every second cycle: each of two banks gets 40% to 60% of every 1,000 cycles
    ready_mode = READY_ALTERNATE;
    wait_cycles(100);
    for (int part = 0; part < 4; part++) begin
      longint total;
      bank_start[0] = grants_of_bank[0];
      bank_start[1] = grants_of_bank[1];
      wait_cycles(1000);
      total = (grants_of_bank[0] - bank_start[0]) + (grants_of_bank[1] - bank_start[1]);
      $display("stall: ready every second cycle, %0d grants in 1,000 cycles", total);
      for (int bank = 0; bank < BANKS && BANKS > 1; bank++)
        if ((grants_of_bank[bank] - bank_start[bank]) * 10 < total * 4 ||
            (grants_of_bank[bank] - bank_start[bank]) * 10 > total * 6)
          fail($sformatf("bank %0d got %0d of %0d grants with ready every second cycle", bank,
                         grants_of_bank[bank] - bank_start[bank], total));
    end

    // Light traffic, then the scheduler stops for 2^17 ticks. At one bank, whose simulation is three
    // times slower, the stop ends 512 ticks after the model has seen the hold for 256 ticks.
    ready_mode = READY_ALWAYS;
    qm_drain();
    wait_idle(200000);
    write_profile_all(0, 16'h0400, 1000);
    start_tunnels(0, 64, 1, 1024, INFINITE_PACKETS);
    wait_ticks(1000);
    ready_mode = READY_NEVER;
    if (BANKS == 1)
      while (model.dropped_estimate < 256)
        @(posedge clk);
    else
      wait_ticks(64'd1 << 16);
    ring_read(16'h0001, status);
    if (!status[1])
      fail("timer not held while the scheduler stalls");
    wait_ticks((BANKS == 1) ? 512 : 64'd1 << 16);
    bank_start[0] = grants_of_bank[0];
    bank_start[1] = grants_of_bank[1];
    ready_mode = READY_ALWAYS;
    wait_cycles((BANKS == 1) ? 3000 : 10000);
    for (int bank = 0; bank < BANKS; bank++)
      if (grants_of_bank[bank] - bank_start[bank] < 32)
        fail($sformatf("bank %0d got %0d grants after the stall", bank, grants_of_bank[bank] - bank_start[bank]));
    ring_read(16'h0001, status);
    if (status[1])
      fail("timer still held after the stall");
    estimate = model.dropped_estimate;
    ring_read(16'h0003, dropped);
    if (longint'(dropped) < model.dropped_sure || longint'(dropped) > model.dropped_high ||
        longint'(dropped) - estimate > 512 || estimate - longint'(dropped) > 512)
      fail($sformatf("DROPPED_TICKS reads %0d, model estimate %0d within %0d to %0d", dropped, estimate,
                     model.dropped_sure, model.dropped_high));
    else
      model.set_dropped(longint'(dropped));
    $display("stall: %0d ticks dropped, model estimate %0d", dropped, estimate);
    window_open(0);
    wait_cycles(8000);
    window_check(0, 64, 1, 0, 64);
  endtask

  // Tunnels that come back after idle times shorter and longer than their burst, and a late feedback
  task automatic run_idle();
    int returning[4] = '{10, 11, 12, 13};
    longint seen;
    longint waited;

    write_profile_all(0, 16'h1000, 500);

    // Background of eight slow tunnels
    start_tunnels(100, 8, 1, 4096, INFINITE_PACKETS);
    liveness_bound = 2000;
    wait_ticks(1000);

    start_tunnels(10, 2, 1, 100, 1);
    start_tunnels(12, 2, 1, 2000, 1);
    wait_ticks(200);

    // Back within the burst, so the old next is kept and lies 1,300 ticks ahead
    start_tunnels(12, 2, 1, 2000, 2);
    wait_cycles(40);
    check_tunnel(12);
    check_tunnel(13);
    if (model.grants[12] != 1 || model.grants[13] != 1)
      fail("tunnels 12 and 13 granted before their next");
    wait_ticks(4000);
    if (model.grants[12] != 3 || model.grants[13] != 3)
      fail($sformatf("tunnels 12 and 13 granted %0d and %0d times after their return", model.grants[12],
                     model.grants[13]));

    // Tunnel 15 keeps its feedback for 5,000 ticks and stops its bank's feedback meanwhile
    qm_withhold[15] = 1;
    start_tunnels(15, 1, 1, 100, 3);
    waited = 0;
    while (model.grants[15] == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    wait_ticks(5000);
    check_tunnel(10);
    check_tunnel(11);
    seen = model.grants[15];
    qm_release(15, 4);
    wait_cycles(400);
    if (model.grants[15] - seen < 2)
      fail($sformatf("tunnel 15 got %0d grants after its late feedback", model.grants[15] - seen));
    check_tunnel(15);

    // Back long after the burst, so every returning tunnel starts from now - burst and is granted at once
    foreach (returning[k])
      start_tunnels(returning[k], 1, 1, 100, 2);
    wait_cycles(300);
    foreach (returning[k])
      if (model.grants[returning[k]] < ((returning[k] < 12) ? 3 : 5))
        fail($sformatf("tunnel %0d has %0d grants after its return", returning[k], model.grants[returning[k]]));
    wait_ticks(200);
    foreach (returning[k])
      check_tunnel(returning[k]);
  endtask

  // Backlog events at the rated rate from the first cycle after the sweep, one for every tunnel, so that
  // the heaps fill to all their places (2,047 in each of two banks, 4,094 in one) and the insert paths
  // reach every node
  task automatic run_burst();
    longint first;
    longint last;
    int refill_latencies[2][2] = '{'{2, 6}, '{4, 40}};
    for (int id = 0; id < LEGAL_TUNNELS; id++) begin
      qm_length[id] = 64 + id;
      qm_add(id, 1);
    end

    // Inserts take every frame until the heap is full, and then each tunnel needs a frame for its grant
    // and one for its removal, so the last tunnel of a bank waits up to 6 cycles for each tunnel of the
    // bank (2,047 at two banks, 4,094 at one)
    liveness_bound = 6 * LEGAL_TUNNELS / BANKS + 250;
    wait_core_run();
    first = cycle;
    while (backlog_queued())
      @(posedge clk);
    last = cycle;
    $display("burst: %0d backlog events in %0d cycles, first transfer %0d cycles after reset", LEGAL_TUNNELS,
             last - first, first_transfer_edge);
    if (first_transfer_edge > FIRST_TRANSFER_LAST)
      fail("burst started late");
    wait_idle(80000 / BANKS);
    $display("burst: every tunnel granted after %0d cycles, longest wait %0d ready cycles", cycle - first,
             longest_wait_seen);
    for (int id = 0; id < LEGAL_TUNNELS; id++)
      if (model.grants[id] != 1)
        fail($sformatf("tunnel %0d granted %0d times in the burst", id, model.grants[id]));
    longest_wait_seen = 0;
    liveness_bound = 6000;

    // A burst of events that need a state read while every frame could carry a grant
    write_profile_all(0, 16'h0100, 4095);
    start_tunnels(0, 256, 1, 256, INFINITE_PACKETS);
    wait_cycles(2000);
    first = cycle;
    for (int k = 0; k < 512; k++)
      push_event(backlog_port(k % 256), {16'd100, 12'(k % 256)}, 0);
    while (backlog_queued())
      @(posedge clk);
    $display("burst: 512 events for backlogged tunnels in %0d cycles at full grant rate, %0d duplicates",
             cycle - first, counted(COUNT_DUPLICATE));
    check_counters();

    // Tunnels that go empty at every grant and get a new packet just after their feedback, so that a bank
    // has a feedback and a backlog event to write in most frames while its backlog port must stay within
    // its 20 cycles. Feedback after 2 to 6 cycles keeps the grant rate up. After 4 to 40 cycles the write
    // buffer stays nearly full for long, and backlog events once waited up to 31 cycles there.
    foreach (refill_latencies[k]) begin
      qm_drain();
      wait_idle(20000);
      feedback_latency_min = refill_latencies[k][0];
      feedback_latency_max = refill_latencies[k][1];
      for (int id = 0; id < 512; id++)
        qm_refill[id] = 1;
      start_tunnels(0, 512, 1, 256, 1);
      wait_cycles(500);
      first = cycle;
      last = grants_total;
      wait_cycles(8000);
      for (int id = 0; id < 512; id++)
        qm_refill[id] = 0;
      $display("burst: %0d grants in %0d cycles, each followed by its feedback after %0d to %0d cycles and a new backlog event",
               grants_total - last, cycle - first, feedback_latency_min, feedback_latency_max);
      wait_idle(20000);
      for (int id = 0; id < 512; id += 17)
        check_tunnel(id);
    end
    feedback_latency_min = 4;
    feedback_latency_max = 40;
  endtask

  task automatic wait_for(int id, tunnel_state_e wanted);
    longint waited;
    waited = 0;
    while (model.state[id] != wanted && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (model.state[id] != wanted)
      fail($sformatf("tunnel %0d is %s, %s expected", id, model.state[id].name(), wanted.name()));
  endtask

  // One tunnel with a tiny cost among 100 slow ones
  task automatic run_fast();
    int latencies[3][2] = '{'{4, 4}, '{40, 40}, '{4, 40}};
    write_profile_all(0, 16'h1000, 512);
    write_profile(0, 1, 16'h0001, 64);
    write_tunnel_profile(0, 1);
    start_tunnels(0, 1, 1, 64, INFINITE_PACKETS);
    start_tunnels(2, 100, 2, 512, INFINITE_PACKETS);
    start_tunnels(1, 50, 2, 512, INFINITE_PACKETS);
    liveness_bound = 6000;
    wait_ticks(600);
    foreach (latencies[k]) begin
      longint fast_before;
      longint window_cycles;
      longint minimum;
      feedback_latency_min = latencies[k][0];
      feedback_latency_max = latencies[k][1];
      wait_cycles(200);
      window_open(0);
      fast_before = model.grants[0];
      window_cycles = 12000;
      wait_cycles(window_cycles);
      minimum = window_cycles / (feedback_latency_max + 40);
      $display("fast: feedback %0d to %0d cycles, %0d grants of the fast tunnel in %0d cycles",
               feedback_latency_min, feedback_latency_max, model.grants[0] - fast_before, window_cycles);
      if (model.grants[0] - fast_before < minimum)
        fail($sformatf("fast tunnel got %0d grants, at least %0d expected", model.grants[0] - fast_before, minimum));
      window_check(2, 100, 2, 0, 64);
      window_check(1, 50, 2, 0, 64);
    end
  endtask

  // Backlog, feedback and removal of one tunnel at every offset of an 8-cycle window
  task automatic run_same_tunnel();
    int tunnel;
    tunnel = 20;
    write_profile_all(0, 16'h0010, 100);
    start_tunnels(21, 4, 2, 3000, INFINITE_PACKETS);
    liveness_bound = 2000;
    qm_length[tunnel] = 64;

    // Feedback of length 0, then a backlog event from four cycles before to seven after it
    for (int feedback_delay = 0; feedback_delay < 8; feedback_delay++)
      for (int offset = -4; offset < 8; offset++)
        same_tunnel_round(tunnel, feedback_delay, offset, 0);

    // Feedback with a length while the tunnel's root is removed
    for (int feedback_delay = 0; feedback_delay < 8; feedback_delay++)
      same_tunnel_round(tunnel, feedback_delay, 0, 1);

    // A held backlog event keeps the next event of the bank waiting
    begin
      longint seen;
      longint seen_other;
      seen = model.grants[tunnel];
      seen_other = model.grants[30];
      qm_withhold[tunnel] = 1;
      qm_add(tunnel, 1);
      while (model.grants[tunnel] == seen)
        @(posedge clk);
      qm_packets[tunnel] = 0;
      push_event(PORT_BL0, {16'd64, 12'(tunnel)}, 0);
      push_event(PORT_BL0, {16'd64, 12'd30}, 0);
      wait_cycles(60);
      if (model.held[0].valid == 0)
        fail("backlog event for a tunnel with an outstanding grant was not held");
      qm_release(tunnel, 0);
      wait_quiet(4000);
      wait_cycles(100);
      if (model.grants[tunnel] != seen + 2 || model.grants[30] != seen_other + 1)
        fail($sformatf("held backlog: tunnel %0d granted %0d times, tunnel 30 %0d times", tunnel,
                       model.grants[tunnel] - seen, model.grants[30] - seen_other));
    end
    check_tunnel(tunnel);
  endtask

  task automatic same_tunnel_round(int tunnel, int feedback_delay, int offset, bit with_length);
    longint seen;
    longint waited;
    seen = model.grants[tunnel];
    qm_withhold[tunnel] = 1;
    qm_add(tunnel, with_length ? 2 : 1);
    waited = 0;
    while (model.grants[tunnel] == seen && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= 2000) begin
      fail($sformatf("tunnel %0d not granted in round %0d/%0d", tunnel, feedback_delay, offset));
      return;
    end
    qm_release(tunnel, feedback_delay);
    if (!with_length) begin
      qm_length[tunnel] = 64;
      qm_packets[tunnel] = 1;
      qm_active[tunnel] = 1;
      push_event(PORT_BL0, {16'd64, 12'(tunnel)}, cycle + feedback_delay + offset);
    end
    wait_quiet(4000);
    wait_cycles(40);
    if (model.grants[tunnel] != seen + 2)
      fail($sformatf("tunnel %0d granted %0d times in round %0d/%0d, 2 expected", tunnel, model.grants[tunnel] - seen,
                     feedback_delay, offset));
  endtask

  // Length limits, dropped events and their counters
  task automatic run_lengths();
    int tunnels[6] = '{30, 32, 34, 36, 31, 33};
    int first_lengths[6] = '{1, 16383, 16384, 65535, 1, 65535};
    int profiles[6] = '{2, 0, 0, 1, 2, 1};
    int planned_drops[2][5];

    // Zero length, wrong parity, bad ID, duplicate and unmatched events of each bank
    if (BANKS == 1)
      planned_drops = '{'{3, 0, 2, 3, 5}, '{0, 0, 0, 0, 0}};
    else
      planned_drops = '{'{2, 2, 1, 2, 3}, '{1, 1, 1, 1, 2}};

    for (int bank = 0; bank < BANKS; bank++) begin
      write_profile(bank, 0, 16'h1000, 0);
      write_profile(bank, 1, 16'hffff, 100);
      write_profile(bank, 2, 16'h0001, 10);
    end
    foreach (tunnels[k])
      write_tunnel_profile(tunnels[k], profiles[k]);
    liveness_bound = 2000;

    // Each tunnel is granted, and its feedback brings the same length with a far key
    foreach (tunnels[k]) begin
      qm_length[tunnels[k]] = first_lengths[k];
      qm_add(tunnels[k], 2);
    end
    wait_quiet(2000);
    wait_cycles(200);
    foreach (tunnels[k])
      check_tunnel(tunnels[k]);

    // Dropped backlog events, and feedback with no grant outstanding
    if (BANKS == 1) begin
      // Odd IDs are legal here, so tunnel 41 goes in and no event is of the wrong parity
      push_event(PORT_BL0, {16'd0, 12'd40}, 0);
      push_event(PORT_BL0, {16'd100, 12'd41}, 0);
      push_event(PORT_BL0, {16'd0, 12'd41}, 0);
      push_event(PORT_BL0, {16'd0, 12'd4095}, 0);
      push_event(PORT_BL0, {16'd100, 12'd4094}, 0);
      push_event(PORT_BL0, {16'd100, 12'd4095}, 0);
      push_event(PORT_BL0, {16'd200, 12'd32}, 0);
      push_event(PORT_BL0, {16'd200, 12'd33}, 0);
      push_event(PORT_BL0, {16'd200, 12'd34}, 0);
      push_event(PORT_FB0, {16'd100, 12'd50}, 0);
      push_event(PORT_FB0, {16'd100, 12'd51}, 0);
      push_event(PORT_FB0, {16'd100, 12'd4094}, 0);
      push_event(PORT_FB0, {16'd0, 12'd31}, 0);
    end else begin
      push_event(PORT_BL0, {16'd0, 12'd40}, 0);
      push_event(PORT_BL1, {16'd0, 12'd41}, 0);
      push_event(PORT_BL0, {16'd100, 12'd41}, 0);
      push_event(PORT_BL1, {16'd100, 12'd40}, 0);
      push_event(PORT_BL0, {16'd0, 12'd41}, 0);
      push_event(PORT_BL0, {16'd100, 12'd4094}, 0);
      push_event(PORT_BL1, {16'd100, 12'd4095}, 0);
      push_event(PORT_BL0, {16'd100, 12'd4095}, 0);
      push_event(PORT_BL0, {16'd200, 12'd32}, 0);
      push_event(PORT_BL1, {16'd200, 12'd33}, 0);
      push_event(PORT_BL0, {16'd200, 12'd34}, 0);
      push_event(PORT_FB0, {16'd100, 12'd50}, 0);
      push_event(PORT_FB1, {16'd100, 12'd50}, 0);
      push_event(PORT_FB0, {16'd100, 12'd4094}, 0);
      push_event(PORT_FB1, {16'd0, 12'd31}, 0);
    end
    wait_cycles(200);

    // Feedback for another tunnel while a grant is outstanding
    qm_withhold[44] = 1;
    qm_length[44] = 300;
    qm_add(44, 2);
    while (model.outstanding(0) == 0)
      @(posedge clk);
    port_hold[PORT_FB0] = 1;
    begin
      port_event_t stray;
      stray.word = {16'd100, 12'd46};
      stray.not_before = 0;
      port_queue[PORT_FB0].push_front(stray);
    end
    port_hold[PORT_FB0] = 0;
    qm_release(44, 20);
    wait_quiet(4000);

    foreach (tunnels[k])
      check_tunnel(tunnels[k]);
    if (BANKS == 1)
      check_tunnel(41);
    check_counters();
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = COUNT_ZERO_LENGTH; k <= COUNT_UNMATCHED; k++)
        if (model.counter[bank][k] != planned_drops[bank][k])
          fail($sformatf("bank %0d counter %0d is %0d in the model, %0d planned", bank, k, model.counter[bank][k],
                         planned_drops[bank][k]));
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    logic [31:0] value;
    int marked[$];

    // IDs with one bit clear above bit 0, odd and even, in both banks or both halves of the one bank
    for (int k = 1; k < 12; k++) begin
      marked.push_back(4095 ^ (1 << k));
      marked.push_back(4094 ^ (1 << k));
    end

    for (int round = 0; round < 2; round++) begin
      write_profile_all(0, 16'h0200, 800);
      start_tunnels(0, 64, 1, 256, INFINITE_PACKETS);
      liveness_bound = 6000;
      wait_cycles(3000 + random_below(1000));

      // Profile numbers that the sweep must clear
      if (round == 0)
        foreach (marked[k])
          write_tunnel_profile(marked[k], 1 + k);

      // Stale feedback, a backlog event and a ring read wait through the reset and sweep
      liveness_bound = 0;
      fork
        core_reset(20);
        begin
          while (!(core_phase == PHASE_RESET && phase_edges > RESET_SYNC_EDGES + 1))
            @(posedge clk);
          push_event(feedback_port(2), {16'd64, 12'd2}, 0);
          push_event(feedback_port(3), {16'd0, 12'd3}, 0);
          push_event(backlog_port(200), {16'd64, 12'd200}, 0);
          while (!(core_phase == PHASE_SWEEP && phase_edges > SWEEP_CYCLES - 100))
            @(posedge clk);
          ring_read(16'h0001, value);
          if (value[0] != 1 || value[1] != 0)
            fail($sformatf("STATUS %h after the sweep", value));
        end
      join
      wait_core_run();
      check_counters();
      if (first_transfer_edge > FIRST_TRANSFER_LAST)
        fail("first transfer late after the reset");
      if (round == 0)
        foreach (marked[k])
          read_expect(16'h2000 + 16'(marked[k]), 32'h0);
      wait_quiet(4000);
      if (counted(COUNT_UNMATCHED) < 2)
        fail("stale feedback after the reset was not dropped as unmatched");
    end
    write_profile_all(0, 16'h0200, 800);
    liveness_bound = 6000;
    qm_announce_all();
    wait_cycles(4000);
  endtask

  // Ring reset alone in mid-traffic and mid-packet
  task automatic run_reset_ring();
    logic [7:0] bytes[8];
    logic [31:0] value;
    longint grants_before;
    write_profile_all(0, 16'h0200, 800);
    start_tunnels(0, 64, 1, 256, INFINITE_PACKETS);
    liveness_bound = 6000;
    wait_cycles(2000);

    // A busy drop, cleared by the ring reset
    ring_bytes(bytes, 8'd0, 8'h02, 16'h0000, 32'h0);
    ring_received.delete();
    ring_send(bytes);
    ring_send(bytes);
    repeat (RING_RESPONSE_BOUND + 20) @(posedge ring_clk);
    if (ring_received.size() != 1)
      fail($sformatf("%0d responses to two overlapping requests", ring_received.size()));
    read_expect(16'h0004, 32'd1);

    // Reset in the middle of a request packet
    grants_before = grants_total;
    fork
      begin
        ring_bytes(bytes, 8'd0, 8'h01, 16'h013f, 32'h0123_4567);
        ring_send(bytes);
      end
      begin
        repeat (3) @(posedge ring_clk);
        ring_reset_then_read(12, 16'h0000, BLOCK_ID);
      end
    join
    read_expect(16'h0004, 32'd0);
    read_expect(16'h013f, 32'h0);

    // A packet that starts one edge before the reset ends
    ring_reset_then_early_write(12, 0, 5);

    // Reset while a response is on its way out
    ring_bytes(bytes, 8'd0, 8'h02, 16'h0002, 32'h0);
    ring_received.delete();
    ring_send(bytes);
    while (!ring_out_valid)
      @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    ring_reset(10);
    ring_received.delete();
    read_expect(16'h0000, BLOCK_ID);

    // Reset while the request is in the core
    ring_bytes(bytes, 8'd0, 8'h01, LAST_PROFILE, 32'h0000_0055);
    ring_send(bytes);
    ring_reset(8);
    ring_received.delete();
    ring_read(LAST_PROFILE, value);
    if (value != 32'h0 && value != 32'h0000_0055)
      fail($sformatf("profile word %h after a write cut by a ring reset", value));

    if (grants_total - grants_before < 100)
      fail($sformatf("only %0d grants across the ring resets", grants_total - grants_before));
    wait_cycles(1000);
  endtask

  // Resets at their minimum length, alone, together and across a ring-to-core transfer
  task automatic run_resets_min();
    logic [7:0] bytes[8];
    logic [31:0] value;
    longint latency;
    start_tunnels(0, 32, 1, 256, INFINITE_PACKETS);
    liveness_bound = 6000;
    wait_cycles(500 + random_below(500));

    // Core alone
    core_reset(8);
    wait_core_run();
    check_counters();
    qm_announce_all();
    wait_cycles(300 + random_below(700));

    // Ring alone, with the first packet one edge early and then on the edge that ends the reset
    ring_reset_then_early_write(8, BANKS - 1, 9);
    ring_reset_then_read(8, 16'h0000, BLOCK_ID);
    wait_cycles(random_below(500));

    // Both together, from random offsets
    for (int round = 0; round < 3; round++) begin
      fork
        core_reset(8);
        begin
          #(real'(random_below(20)));
          ring_reset(8);
        end
      join
      read_expect(16'h0000, BLOCK_ID);
      wait_core_run();
      check_counters();
      qm_announce_all();
      wait_cycles(200 + random_below(800));
    end

    // Ring reset at each ring cycle of a transfer
    latency = ring_latency_max + 10;
    for (int offset = 0; offset < latency; offset++) begin
      ring_bytes(bytes, 8'd0, 8'h02, 16'h0001, 32'h0);
      ring_send(bytes);
      repeat (offset) @(posedge ring_clk);
      ring_reset_then_read(8, 16'h0000, BLOCK_ID);
    end

    // Core reset at each core cycle from the request's last byte to its response. At one bank, whose
    // simulation is three times slower, every fourth cycle is taken from a random first one.
    latency = longint'(real'(ring_latency_max + 2) * ring_period_ns / period_ns);
    for (int offset = (BANKS == 1) ? random_below(4) : 0; offset < latency; offset += (BANKS == 1) ? 4 : 1) begin
      logic [7:0] reply_opcode;
      bit answered;
      fork
        ring_access(8'h02, 16'h0000, 32'h0, reply_opcode, value, answered);
        begin
          @(posedge clk);
          while (ring_in_valid !== 1'b1)
            @(posedge clk);
          while (ring_in_valid === 1'b1)
            @(posedge clk);
          repeat (offset) @(posedge clk);
          core_reset(8);
        end
      join
      if (!answered || reply_opcode != 8'h82 || value != BLOCK_ID)
        fail($sformatf("ID read across a core reset at offset %0d: answered %0d opcode %h data %h", offset,
                       answered, reply_opcode, value));
      wait_core_run();
    end
    qm_announce_all();
    wait_cycles(2000);
  endtask

  // Every register kind, forwarding, and accesses under full grant rate
  task automatic run_config();
    logic [7:0] bytes[8];
    logic [31:0] value;
    logic [27:0] words[2][64];
    int sample[8] = '{0, 1, 2, 3, 1000, 2047, 4092, 4093};
    int spread[$];

    // Pairs of tunnels that differ in one ID bit, for every bit: 0 against each ID with one bit set, and
    // 4093 against each legal ID with one more bit clear. A dropped or stuck address bit gives both of a
    // pair one word.
    spread.push_back(0);
    spread.push_back(4093);
    for (int k = 0; k < 12; k++) begin
      spread.push_back(1 << k);
      if (k != 1)
        spread.push_back(4093 ^ (1 << k));
    end

    read_expect(16'h0000, BLOCK_ID);
    read_expect(16'h0001, 32'h0000_0001);
    read_expect(16'h0003, 32'h0);
    read_expect(16'h0004, 32'h0);
    check_time();

    // Read-only registers and addresses outside the map
    ring_expect_error(8'h01, 16'h0000, 32'h1234_5678);
    ring_expect_error(8'h01, 16'h0001, 32'h1);
    ring_expect_error(8'h01, 16'h0002, 32'h0);
    ring_expect_error(8'h01, 16'h0003, 32'h0);
    ring_expect_error(8'h01, 16'h0004, 32'h0);
    ring_expect_error(8'h01, 16'h2000, 32'h0);
    ring_expect_error(8'h01, 16'h3001, 32'h0);
    foreach (bad_addresses[k]) begin
      ring_expect_error(8'h02, bad_addresses[k], 32'hdead_beef);
      ring_expect_error(8'h01, bad_addresses[k], 32'h0000_0001);
    end

    // Profile words, with junk in the unused bits
    for (int bank = 0; bank < BANKS; bank++)
      for (int number = 0; number < 64; number++) begin
        words[bank][number] = 28'($urandom);
        ring_write(16'h0100 + 16'(64 * bank + number), {4'hf, words[bank][number]});
        model.write_profile_word(bank, number, words[bank][number]);
      end

    // One bank answers every counter and profile address of bank 1 with an error, and a write there
    // must not reach bank 0's words
    if (BANKS == 1)
      for (int address = 'h0018; address < 'h0180; address++)
        if (address < 'h0020 || address >= 'h0140)
          ring_expect_error((address % 2 == 0) ? 8'h01 : 8'h02, 16'(address), 32'h0fff_ffff ^ 32'(address));

    for (int bank = 0; bank < BANKS; bank++)
      for (int number = 0; number < 64; number++)
        read_expect(16'h0100 + 16'(64 * bank + number), {4'h0, words[bank][number]});

    // Tunnel profiles, status and next
    foreach (sample[k]) begin
      ring_write(16'h1000 + 16'(sample[k]), 32'hffff_ffc0 | 32'(k * 7));
      model.write_tunnel_profile(sample[k], k * 7);
    end
    foreach (sample[k]) begin
      read_expect(16'h1000 + 16'(sample[k]), 32'(k * 7));
      check_tunnel(sample[k]);
    end
    foreach (spread[k]) begin
      ring_write(16'h1000 + 16'(spread[k]), 32'(63 - k));
      model.write_tunnel_profile(spread[k], 63 - k);
    end
    foreach (spread[k])
      read_expect(16'h1000 + 16'(spread[k]), 32'(63 - k));

    // Counters: count, read, clear
    write_profile_all(0, 16'h0100, 200);
    write_tunnel_profile(0, 0);
    write_tunnel_profile(1, 0);
    push_event(PORT_BL0, {16'd0, 12'd8}, 0);
    if (BANKS == 1)
      push_event(PORT_BL0, {16'd5, 12'd4095}, 0);
    else
      push_event(PORT_BL1, {16'd5, 12'd8}, 0);
    push_event(PORT_FB0, {16'd5, 12'd8}, 0);
    wait_cycles(50);
    check_counters();
    for (int bank = 0; bank < BANKS; bank++)
      for (int k = 0; k < COUNTERS; k++)
        clear_counter(bank, k);
    check_counters();

    // Forwarding: a request for the next node, a response and an unknown opcode
    foreach (forwarded_opcodes[k]) begin
      ring_bytes(bytes, forwarded_hops[k], forwarded_opcodes[k], 16'h0001, 32'h0a0b_0c0d);
      ring_received.delete();
      ring_send(bytes);
      repeat (RING_RESPONSE_BOUND) @(posedge ring_clk);
      if (ring_received.size() != 1) begin
        fail($sformatf("%0d packets out for forwarded opcode %h", ring_received.size(), forwarded_opcodes[k]));
      end else begin
        ring_packet_t out;
        out = ring_received.pop_front();
        bytes[0] = (forwarded_opcodes[k] inside {8'h01, 8'h02}) ? forwarded_hops[k] - 1 : forwarded_hops[k];
        // Counted from the edge at which the node takes a byte off ring_in to the edge at which the next node takes it
        if (out.first_cycle - ring_last_first_in != RING_FORWARD_LATENCY)
          fail($sformatf("packet forwarded after %0d ring cycles", out.first_cycle - ring_last_first_in));
        for (int b = 0; b < 8; b++)
          if (out.data[b] != bytes[b])
            fail($sformatf("forwarded byte %0d is %h, expected %h", b, out.data[b], bytes[b]));
      end
    end

    // A profile number written during an outstanding grant is used by its feedback
    write_profile_all(5, 16'h4000, 50);
    qm_withhold[60] = 1;
    qm_length[60] = 256;
    qm_add(60, 2);
    while (model.grants[60] == 0)
      @(posedge clk);
    write_tunnel_profile(60, 5);
    qm_release(60, 2);
    wait_quiet(2000);
    wait_cycles(200);
    check_tunnel(60);

    // The same at every place of the grant table: 32 grants of each bank wait for their feedback, so
    // they fill its table, and each tunnel's profile number is written before its feedback. The new
    // profile's cost makes the charge 1,024 ticks against 16.
    for (int k = 0; k < 32 * BANKS; k++) begin
      qm_withhold[300 + k] = 1;
      qm_length[300 + k] = 256;
      qm_add(300 + k, 2);
    end
    for (int k = 0; k < 32 * BANKS; k++)
      wait_for(300 + k, TUNNEL_GRANTED);
    for (int k = 0; k < 32 * BANKS; k++)
      write_tunnel_profile(300 + k, 5);
    for (int k = 0; k < 32 * BANKS; k++)
      qm_release(300 + k, 2);
    wait_quiet(4000);
    for (int k = 0; k < 32 * BANKS; k++)
      check_tunnel(300 + k);

    // Removal of an empty root against a backlog event for it, with the write buffer filling
    write_profile(0, 0, 16'h0140, 0);
    write_profile(0, 1, 16'h0280, 0);
    write_tunnel_profile(600, 1);
    for (int backlog_offset = 4; backlog_offset <= 24; backlog_offset += 4)
      remove_against_backlog(600, 8, backlog_offset);

    // The same removal with the event's write replacing it in the write buffer, at each buffer place
    for (int pads = 0; pads < 8; pads++)
      removal_replaced_in_buffer(700, 640, pads);

    // Tunnel 700 is left backlogged with a key 950 ticks ahead, behind which the tunnels below start from
    // key 0. It goes out first, because at one bank they take over 5,000 ticks to reach its key.
    wait_idle(8000);

    // Accesses while both banks grant at the full rate
    write_profile_all(0, 16'h0100, 4095);
    start_tunnels(100, 128, 1, 256, INFINITE_PACKETS);
    liveness_bound = 8000;
    wait_cycles(2000);
    ring_latency_max = 0;
    for (int k = 0; k < 48; k++) begin
      int id;
      id = random_range(100, 227);
      ring_read(16'h3000 + 16'(id), value);
      ring_read(16'h2000 + 16'(id), value);
    end
    $display("config: longest ring response under full grant rate %0d ring cycles", ring_latency_max);

    // Profile words and tunnels with no traffic of their own, while the banks write feedback of others
    ring_latency_max = 0;
    ring_bound = bank_access_bound();
    for (int k = 0; k < 16; k++) begin
      int id;
      int bank;
      int number;
      id = random_range(1000, 1999);
      bank = random_below(BANKS);
      number = random_below(64);
      write_tunnel_profile(id, random_below(64));
      check_tunnel(id);
      read_expect(16'h0100 + 16'(64 * bank + number), {4'h0, model.profile_word[bank][number]});
    end
    ring_bound = RING_RESPONSE_BOUND;
    $display("config: longest ring response for quiet tunnels under full grant rate %0d ring cycles (bound %0d)",
             ring_latency_max, bank_access_bound());
    check_counters();
  endtask

  // Tunnel T (first) and 12 others of bank 0 are granted in one pass once the scheduler starts. T's
  // charge is twice the others', so after the others' removals, one per frame while their feedback is
  // held back, T is the last root and goes out empty with its bank's heap. Eight of the others' feedback
  // comes back one per frame from the given offset, so feedback and removals fill the write buffer, and
  // T's next backlog event arrives at the other offset, before, at or after T's removal. Whichever goes
  // first, T is in the heap once with the event's length, and the read-back shows its state.
  task automatic remove_against_backlog(int first, int feedback_offset, int backlog_offset);
    int ids[13];
    longint granted;
    longint waited;
    bit pending;
    for (int k = 0; k < 13; k++) begin
      ids[k] = first + 2 * k;
      qm_length[ids[k]] = 256;
      qm_withhold[ids[k]] = k != 0;
    end
    feedback_latency_min = 4;
    feedback_latency_max = 6;
    ready_mode = READY_NEVER;
    foreach (ids[k])
      qm_add(ids[k], 1);
    wait_cycles(200);
    ready_mode = READY_ALWAYS;
    waited = 0;
    pending = 1;
    while (pending && waited < 2000) begin
      @(posedge clk);
      waited++;
      pending = 0;
      foreach (ids[k])
        if (model.grants[ids[k]] == 0)
          pending = 1;
    end
    granted = cycle;
    qm_packets[ids[0]] = 1;
    qm_active[ids[0]] = 1;
    push_event(PORT_BL0, {16'd256, 12'(ids[0])}, granted + backlog_offset);
    for (int k = 1; k < 9; k++)
      qm_release(ids[k], feedback_offset + 2 * (k - 1));
    for (int k = 9; k < 13; k++)
      qm_release(ids[k], 200);
    wait_for(ids[0], TUNNEL_READY);
    wait_cycles(20);
    check_tunnel(ids[0]);
    wait_quiet(4000);
    wait_idle(4000);
    feedback_latency_min = 4;
    feedback_latency_max = 40;
  endtask

  // Tunnel T's next packet arrives while its grant is outstanding, so the backlog event is held. T's
  // feedback of length 0 follows that of eight others, which go empty too and are removed one per
  // frame while the write buffer fills. T has the latest key and is the last root to go, and the held
  // event, which waited for slot B behind those removals, reads T in the next slot, so the event's
  // state write replaces T's removal in the write buffer. The read-back must show T backlogged.
  // The core reset empties the buffer and each pad adds one state write ahead of the case, so over
  // pads 0 to 7 the replaced entry takes every place of the buffer. Keep T's feedback delay at 6
  // cycles: at 4 or 8 the event is read before the removal and nothing is replaced.
  task automatic removal_replaced_in_buffer(int tunnel, int first, int pads);
    core_reset(16);
    wait_core_run();
    write_profile(0, 0, 16'h1000, 0);
    write_profile(0, 1, 16'hffff, 0);
    write_tunnel_profile(tunnel, 1);
    for (int k = 0; k < pads; k++)
      write_tunnel_profile(first + 200 + 2 * k, 0);
    feedback_latency_min = 4;
    feedback_latency_max = 4;
    for (int k = 0; k < 8; k++) begin
      qm_length[first + 2 * k] = 64;
      qm_packets[first + 2 * k] = 0;
      qm_add(first + 2 * k, 1);
    end
    qm_length[tunnel] = 64;
    qm_packets[tunnel] = 0;
    qm_withhold[tunnel] = 1;
    qm_add(tunnel, 1);
    wait_for(tunnel, TUNNEL_GRANTED);
    qm_packets[tunnel] = 1;
    qm_active[tunnel] = 1;
    push_event(PORT_BL0, {16'd64, 12'(tunnel)}, 0);
    while (!model.held[0].valid)
      @(posedge clk);
    qm_release(tunnel, 6);
    wait_for(tunnel, TUNNEL_READY);
    check_tunnel(tunnel);
    feedback_latency_min = 4;
    feedback_latency_max = 40;
  endtask

  // Run control

  initial begin : watchdog
    longint limit;
    #1;
    limit = watchdog_cycles;
    while (cycle < limit)
      @(posedge clk);
    $fatal(1, "BENCH FAIL: watchdog after %0d cycles in run %s", limit, test_name);
  end

  task automatic finish_run();
    liveness_bound = 0;
    check_counters();
    check_time();
    $display("run %s: %0d cycles, %0d grants, %0d errors", test_name, cycle, grants_total, errors);
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : main
    for (int p = 0; p < 4; p++) begin
      port_valid[p] = 0;
      port_data[p] = 0;
      last_transferred[p] = 0;
      seen_ready[p] = 0;
      last_ready[p] = 0;
      port_hold[p] = 0;
      port_last_transfer[p] = 0;
      port_wait_start[p] = 0;
    end
    for (int id = 0; id < 4096; id++) begin
      qm_packets[id] = 0;
      qm_length[id] = 0;
      qm_active[id] = 0;
      qm_withhold[id] = 0;
      qm_refill[id] = 0;
      tunnel_backlogged[id] = 0;
      window_grants[id] = 0;
    end
    grants_of_bank[0] = 0;
    grants_of_bank[1] = 0;
    for (int bank = 0; bank < 2; bank++) begin
      held_release_cycle[bank] = 0;
      last_backlog_id[bank] = -1;
      last_backlog_cycle[bank] = 0;
      late_hold_id[bank] = -1;
    end
    window_reference[0] = 0;
    window_reference[1] = 0;
    model = new();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    case (test_name)
      "overload": watchdog_cycles = 1400000;
      "stall":    watchdog_cycles = 900000;
      default:    watchdog_cycles = 400000;
    endcase

    // The runs of 2^17 ticks and more clock the ring five times slower, which saves a sixth of their
    // simulation time. The other runs use the ring's own 4 ns.
    if (test_name inside {"overload", "stall"})
      ring_period_ns = 20.0;
    $display("run %s, clk period %0.3f ns", test_name, period_ns);

    // Both resets at power-up
    fork
      begin
        repeat (test_name == "resets_min" ? 8 : 16) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1;
      end
      begin
        repeat (test_name == "resets_min" ? 8 : 16) @(posedge ring_clk);
        #(ring_period_ns * 0.6);
        ring_rst_n = 1;
      end
    join
    if (test_name != "burst")
      wait_core_run();

    case (test_name)
      "workload":    run_workload();
      "overload":    if (BANKS == 1) run_overload_one_bank(); else run_overload();
      "stall":       run_stall();
      "idle":        run_idle();
      "burst":       run_burst();
      "fast":        run_fast();
      "same_tunnel": run_same_tunnel();
      "lengths":     run_lengths();
      "reset_core":  run_reset_core();
      "reset_ring":  run_reset_ring();
      "resets_min":  run_resets_min();
      "config":      run_config();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Port assertions
  grant_held: assert property (@(posedge clk) disable iff (core_phase != PHASE_RUN)
                               gnt_valid && !gnt_ready |=> gnt_valid && $stable(gnt_id))
    else fail("gnt_id or gnt_valid changed before the transfer");

  grant_backlogged: assert property (@(posedge clk) disable iff (core_phase != PHASE_RUN)
                                     gnt_valid && gnt_ready |-> tunnel_backlogged[gnt_id])
    else fail($sformatf("grant of tunnel %0d that the model has not backlogged", gnt_id));

  quiet_in_reset: assert property (@(posedge clk) disable iff (core_resets == 0 && phase_edges <= RESET_SYNC_EDGES)
                                   (core_phase == PHASE_RESET && phase_edges > RESET_SYNC_EDGES) ||
                                   (core_phase == PHASE_SWEEP && phase_edges < SWEEP_CYCLES)
                                   |-> !bl0_ready && !bl1_ready && !fb0_ready && !fb1_ready && !gnt_valid)
    else fail("port ready during reset or sweep");

  every_backlogged_granted: assert property (@(posedge clk) disable iff (liveness_bound == 0)
                                             longest_wait_seen <= liveness_bound)
    else fail("a backlogged tunnel waits without a grant");

  ring_quiet_in_reset: assert property (@(posedge ring_clk) ring_reset_edges > RESET_SYNC_EDGES |-> !ring_out_valid)
    else fail("ring output valid during ring reset");

  backlog_gap: assert property (@(posedge clk) disable iff (core_resets == 0) (port_valid[PORT_BL0] && bl0_ready) || (port_valid[PORT_BL1] && bl1_ready)
                                |=> !(last_transferred[PORT_BL0] && bl0_ready) && !(last_transferred[PORT_BL1] && bl1_ready))
    else fail("backlog port ready in the cycle after a transfer");

  feedback_gap: assert property (@(posedge clk) disable iff (core_resets == 0) (port_valid[PORT_FB0] && fb0_ready) || (port_valid[PORT_FB1] && fb1_ready)
                                 |=> !(last_transferred[PORT_FB0] && fb0_ready) && !(last_transferred[PORT_FB1] && fb1_ready))
    else fail("feedback port ready in the cycle after a transfer");

endmodule
