`timescale 1ns/1ps

// Ring node, configuration agent and timer unit testbench
module esh_ring_tb;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  localparam int INDEX_BITS      = esh_pkg::index_bits(BANKS);
  localparam int SLOTS           = 1 << INDEX_BITS;
  localparam int SWEEP_CYCLES    = 300;
  localparam int FORWARD_LATENCY = 4;
  localparam int RESET_CYCLES    = 8;
  localparam int RESPONSE_BOUND  = 64;
  localparam logic [31:0] ID_VALUE = (BANKS == 1) ? 32'h4B45_0101 : 32'h4B45_0001;

  localparam logic [7:0] OPCODE_WRITE      = 8'h01;
  localparam logic [7:0] OPCODE_READ       = 8'h02;
  localparam logic [7:0] OPCODE_WRITE_DONE = 8'h81;
  localparam logic [7:0] OPCODE_READ_DATA  = 8'h82;
  localparam logic [7:0] OPCODE_ERROR      = 8'h83;

  // Clocks at 1.15 GHz and 250 MHz with an odd phase between them. The tests
  // may slow clk or hold it low after a falling edge, and clk is held from
  // power-up until the power-up test starts it.
  localparam real CLOCK_HALF = 0.4345;
  localparam real CORE_PERIOD = 2.0 * CLOCK_HALF;
  localparam real RING_PERIOD = 4.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real  clk_half = CLOCK_HALF;
  bit   clk_hold = 1'b1;

  initial begin
    #0.31;
    wait (!clk_hold);
    forever begin
      #(clk_half) clk = !clk;
      if (!clk) begin
        wait (!clk_hold);
      end
    end
  end

  initial begin
    #1.13;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst;
  logic ring_rst;

  esh_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  esh_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (ring_rst_n),
    .rst         (ring_rst)
  );

  // Units under test
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        ring_req;
  logic        ring_req_write;
  logic [15:0] ring_req_address;
  logic [31:0] ring_req_wdata;
  logic [31:0] ring_req_drops;
  logic        ring_ack;
  logic        ring_req_seen;
  logic        ring_ack_error;
  logic [31:0] ring_ack_rdata;

  esh_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_req         (ring_req),
    .ring_req_write   (ring_req_write),
    .ring_req_address (ring_req_address),
    .ring_req_wdata   (ring_req_wdata),
    .ring_req_drops   (ring_req_drops),
    .ring_ack         (ring_ack),
    .ring_req_seen    (ring_req_seen),
    .ring_ack_error   (ring_ack_error),
    .ring_ack_rdata   (ring_ack_rdata)
  );

  logic                          tick = 1'b0;
  logic [BANKS-1:0]              root_lags = '0;
  logic [31:0]                   time32;
  logic                          timer_held;
  logic [31:0]                   dropped_ticks;

  esh_timer #(.BANKS(BANKS)) u_timer (
    .clk           (clk),
    .rst           (rst),
    .tick          (tick),
    .root_lags     (root_lags),
    .time32        (time32),
    .held          (timer_held),
    .dropped_ticks (dropped_ticks)
  );

  logic                   init_done;
  logic [BANKS-1:0][5:0]  bank_events = '0;
  logic [BANKS-1:0]       cfg_req_valid;
  logic                   cfg_req_write;
  logic [1:0]             cfg_req_target;
  logic [INDEX_BITS-1:0]  cfg_req_index;
  logic [31:0]            cfg_req_wdata;
  logic [BANKS-1:0]       cfg_req_ready = '0;
  logic [BANKS-1:0]       cfg_resp_valid = '0;
  logic [BANKS-1:0][31:0] cfg_resp_rdata = '0;

  esh_config #(
    .BANKS      (BANKS),
    .INDEX_BITS (INDEX_BITS)
  ) u_config (
    .clk              (clk),
    .rst              (rst),
    .ring_req         (ring_req),
    .ring_req_write   (ring_req_write),
    .ring_req_address (ring_req_address),
    .ring_req_wdata   (ring_req_wdata),
    .ring_req_drops   (ring_req_drops),
    .ring_ack         (ring_ack),
    .ring_req_seen    (ring_req_seen),
    .ring_ack_error   (ring_ack_error),
    .ring_ack_rdata   (ring_ack_rdata),
    .init_done        (init_done),
    .timer_held       (timer_held),
    .time32           (time32),
    .dropped_ticks    (dropped_ticks),
    .bank_events      (bank_events),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_target   (cfg_req_target),
    .cfg_req_index    (cfg_req_index),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_ready    (cfg_req_ready),
    .cfg_resp_valid   (cfg_resp_valid),
    .cfg_resp_rdata   (cfg_resp_rdata),
    .scan_en          (1'b0)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // A limit of the design that a test shows is listed as a miss, not counted as an error
  int misses = 0;

  task automatic miss(input string message);
    $display("MISS %s", message);
    misses++;
  endtask

  // Bank responder: init sweep, profile and tunnel words, random ready and response delay
  int sweep_count = 0;
  int ready_percent = 50;

  assign init_done = (sweep_count == SWEEP_CYCLES);

  logic [27:0] profile_word [BANKS][64];
  logic [5:0]  tunnel_profile [BANKS][SLOTS];
  bit          response_pending [BANKS];
  int          response_delay [BANKS];
  logic [31:0] response_word [BANKS];

  function automatic logic [31:0] tunnel_register(int bank, int index, logic [1:0] target, logic [5:0] profile);
    case (target)
      2'd1: return {26'd0, profile};
      2'd2: return {11'd0, 1'b1, profile, 14'(index * 5 + bank)};
      default: return {14'd0, 18'(index * 37 + bank * 1000)};
    endcase
  endfunction

  function automatic logic [31:0] tunnel_word(int bank, int index, logic [1:0] target);
    return tunnel_register(bank, index, target, tunnel_profile[bank][index]);
  endfunction

  // Register map and the expected contents of profile words and tunnel profiles
  logic [27:0] profile_reference [BANKS][64];
  logic [5:0]  tunnel_reference [BANKS][SLOTS];

  function automatic logic [15:0] profile_address(int bank, int number);
    return 16'h0100 + 16'(64 * bank + number);
  endfunction

  function automatic logic [15:0] counter_address(int bank, int number);
    return 16'h0010 + 16'(8 * bank + number);
  endfunction

  function automatic bit is_profile(logic [15:0] address);
    return address >= 16'h0100 && address < 16'h0100 + 16'(64 * BANKS);
  endfunction

  function automatic int tunnel_bank(int id);
    return (BANKS == 1) ? 0 : id % 2;
  endfunction

  function automatic int tunnel_index(int id);
    return (BANKS == 1) ? id : id / 2;
  endfunction

  function automatic logic [31:0] reference_word(logic [15:0] address);
    int id;
    id = int'(address[11:0]);
    if (address == 16'h0000) begin
      return ID_VALUE;
    end else if (is_profile(address)) begin
      return {4'd0, profile_reference[(address - 16'h0100) / 64][address[5:0]]};
    end else begin
      return tunnel_register(tunnel_bank(id), tunnel_index(id), address[13:12],
                             tunnel_reference[tunnel_bank(id)][tunnel_index(id)]);
    end
  endfunction

  function automatic void note_write(logic [15:0] address, logic [31:0] data);
    int id;
    id = int'(address[11:0]);
    if (is_profile(address)) begin
      profile_reference[(address - 16'h0100) / 64][address[5:0]] = data[27:0];
    end else if (address[15:12] == 4'h1 && id < esh_pkg::TUNNELS) begin
      tunnel_reference[tunnel_bank(id)][tunnel_index(id)] = data[5:0];
    end
  endfunction

  always @(negedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      cfg_req_ready[bank] <= ($urandom_range(99) < ready_percent);
    end
  end

  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      core_reset_seen = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      sweep_count <= 0;
    end else if (sweep_count < SWEEP_CYCLES) begin
      sweep_count <= sweep_count + 1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      cfg_resp_valid[bank] <= 1'b0;
      if (rst || !core_reset_seen) begin
        response_pending[bank] = 1'b0;
      end else begin
        if (cfg_req_valid[bank] && !init_done) begin
          fail("bank access before the init sweep ended");
        end
        if (cfg_req_valid[bank] && response_pending[bank]) begin
          fail("bank access before the last one was answered");
        end
        if (cfg_req_valid[bank] && cfg_req_ready[bank]) begin
          if (cfg_req_write) begin
            if (cfg_req_target == 2'd0) begin
              profile_word[bank][cfg_req_index[5:0]] = cfg_req_wdata[27:0];
            end else if (cfg_req_target == 2'd1) begin
              tunnel_profile[bank][cfg_req_index] = cfg_req_wdata[5:0];
            end else begin
              fail("write to a read-only bank target");
            end
            response_pending[bank] = 1'b1;
            response_delay[bank] = $urandom_range(6);
            response_word[bank] = '0;
          end else begin
            response_pending[bank] = 1'b1;
            response_delay[bank] = $urandom_range(6);
            if (cfg_req_target == 2'd0) begin
              response_word[bank] = {4'd0, profile_word[bank][cfg_req_index[5:0]]};
            end else begin
              response_word[bank] = tunnel_word(bank, int'(cfg_req_index), cfg_req_target);
            end
          end
        end else if (response_pending[bank]) begin
          if (response_delay[bank] == 0) begin
            cfg_resp_valid[bank] <= 1'b1;
            cfg_resp_rdata[bank] <= response_word[bank];
            response_pending[bank] = 1'b0;
          end else begin
            response_delay[bank]--;
          end
        end
      end
    end
  end

  // Handshake data crossing. The timing constraints bound these paths to one core
  // period and leave hold unchecked, so data must be stable for that long before
  // the far side takes it, and must not change at the edge that takes it.
  realtime     request_changed = -1000.0;
  realtime     request_taken = -1000.0;
  realtime     response_changed = -1000.0;
  realtime     response_taken = -1000.0;
  string       activity = "";
  int          change_edges = 0;
  realtime     first_edge_gap = 0.0;
  int          latch_edges = 0;
  logic [15:0] latch_log [$];

  always @(ring_req_write or ring_req_address or ring_req_wdata or ring_req_drops) begin
    request_changed = $realtime;
    change_edges = 0;
    if (request_changed == request_taken) begin
      fail($sformatf("%srequest fields changed at the edge that latched them, now %h %h %h",
                     activity, ring_req_write, ring_req_address, ring_req_wdata));
    end
  end

  // The agent latches two clk edges after its req synchronizer first samples a new
  // request. A latch at an earlier edge after a field change takes fields that the
  // node loaded while the synchronizer still held an older request, whatever the time.
  always @(posedge clk) begin
    if (change_edges == 0) begin
      first_edge_gap = $realtime - request_changed;
    end
    if (u_config.state == 3'd0 && u_config.req_synced && init_done) begin
      request_taken = $realtime;
      latch_edges = change_edges;
      latch_log.push_back(ring_req_address);
      if (latch_log.size() > 64) begin
        void'(latch_log.pop_front());
      end
      if (request_taken - request_changed < CORE_PERIOD) begin
        fail($sformatf("%sagent latched request fields %0.3f ns after they changed to %h %h %h",
                       activity, request_taken - request_changed, ring_req_write, ring_req_address,
                       ring_req_wdata));
      end
      if (change_edges < 2) begin
        fail($sformatf("%sagent latched request fields %h %h at clk edge %0d after they changed",
                       activity, ring_req_write, ring_req_address, change_edges + 1));
      end
    end
    change_edges++;
  end

  always @(ring_ack_error or ring_ack_rdata) begin
    response_changed = $realtime;
    if (response_changed == response_taken) begin
      fail($sformatf("%sresponse fields changed at the edge that took them", activity));
    end
  end

  always @(posedge ring_clk) begin
    if (ring_req && u_ring_node.ack_synced) begin
      response_taken = $realtime;
      if (response_taken - response_changed < CORE_PERIOD) begin
        fail($sformatf("%snode took response fields %0.3f ns after they changed", activity,
                       response_taken - response_changed));
      end
    end
  end

  // Request level. The node may withdraw a request only after the agent has shown
  // that it saw it, by its seen level or its ack, and the held fields stay put
  // while the request is high.
  logic        request_level = 1'b0;
  bit          request_seen = 1'b0;
  int          raises = 0;
  int          withdrawals = 0;
  int          core_reset_withdrawals = 0;
  realtime     seen_at = 0.0;
  realtime     withdrawn_at = 0.0;
  realtime     raise_log [$];
  logic        held_level = 1'b0;
  logic [80:0] held_fields = '0;

  always @(ring_req or ring_req_seen or ring_ack) begin
    if (request_level !== 1'b1 && ring_req === 1'b1) begin
      raises++;
      request_seen = 1'b0;
      raise_log.push_back($realtime);
      if (raise_log.size() > 64) begin
        void'(raise_log.pop_front());
      end
    end
    if (ring_req === 1'b1 && (ring_req_seen === 1'b1 || ring_ack === 1'b1) && !request_seen) begin
      request_seen = 1'b1;
      seen_at = $realtime;
    end
    if (request_level === 1'b1 && ring_req === 1'b0) begin
      withdrawals++;
      withdrawn_at = $realtime;
      if (rst) begin
        core_reset_withdrawals++;
      end
      if (!request_seen) begin
        fail($sformatf("%sring_req for %h withdrawn before the agent saw it", activity, ring_req_address));
      end
    end
    request_level = ring_req;
  end

  always @(posedge ring_clk) begin
    if (held_level === 1'b1 && ring_req === 1'b1
        && {ring_req_write, ring_req_address, ring_req_wdata, ring_req_drops} !== held_fields) begin
      fail($sformatf("%srequest fields changed from %h to %h %h while ring_req was high", activity,
                     held_fields[79:64], ring_req_address, ring_req_wdata));
    end
    held_level = ring_req;
    held_fields = {ring_req_write, ring_req_address, ring_req_wdata, ring_req_drops};
  end

  // Cut-short requests, answers that met one, and responses still unsent at a ring reset
  int cut_shorts = 0;
  int cut_short_answers = 0;
  int unsent_resets = 0;
  bit cut_short_level = 1'b0;
  bit ring_reset_level = 1'b0;

  always @(posedge ring_clk) begin
    if (u_ring_node.cut_short === 1'b1 && !cut_short_level) begin
      cut_shorts++;
    end
    if (u_ring_node.cut_short === 1'b1 && u_ring_node.ack_synced === 1'b1 && ring_req === 1'b1) begin
      cut_short_answers++;
    end
    if (ring_rst === 1'b1 && !ring_reset_level && u_ring_node.response_ready === 1'b1) begin
      unsent_resets++;
    end
    cut_short_level = (u_ring_node.cut_short === 1'b1);
    ring_reset_level = (ring_rst === 1'b1);
  end

  // Ring monitor: every packet on ring_out is exactly 8 bytes with a gap after it
  int          ring_cycle = 0;
  logic [63:0] received [$];
  int          received_cycle [$];
  logic [63:0] assembling;
  int          assembled = 0;
  int          first_byte_cycle = 0;

  // Nothing is judged before the first ring reset has acted, since the start state is random
  bit ring_reset_seen = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_rst) begin
      ring_reset_seen = 1'b1;
    end
    if (ring_rst && ring_out_valid) begin
      fail("ring_out_valid high in ring reset");
    end
    // A ring reset may cut a packet short, and one that ended just before it still counts
    if (!ring_reset_seen) begin
      assembled = 0;
    end else if (ring_out_valid) begin
      if (assembled == 0) begin
        first_byte_cycle = ring_cycle;
      end
      assembling = {assembling[55:0], ring_out_data};
      assembled++;
    end else if (assembled != 0) begin
      if (assembled == 8) begin
        received.push_back(assembling);
        received_cycle.push_back(first_byte_cycle);
      end else if (!ring_rst) begin
        fail($sformatf("packet of %0d bytes on ring_out", assembled));
      end
      assembled = 0;
    end
  end

  // Ring master
  int send_cycle;

  task automatic send_packet(input logic [63:0] packet);
    for (int position = 0; position < 8; position++) begin
      @(negedge ring_clk);
      ring_in_valid <= 1'b1;
      ring_in_data <= packet[63 - 8 * position -: 8];
      if (position == 0) begin
        send_cycle = ring_cycle;
      end
    end
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= $urandom;
  endtask

  function automatic logic [63:0] make_packet(logic [7:0] hop, logic [7:0] opcode,
                                              logic [15:0] address, logic [31:0] data);
    return {hop, opcode, address, data};
  endfunction

  // Response bound, judged only with clk at its rate and no core reset or sweep
  // during the access
  bit bound_checked = 1'b0;
  bit core_interrupted = 1'b0;
  int arrival_cycle;

  always @(posedge clk) begin
    if (rst || !init_done) begin
      core_interrupted = 1'b1;
    end
  end

  task automatic wait_packet(input int limit, output logic [63:0] packet, output bit timed_out);
    int waited = 0;
    while (received.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    timed_out = (received.size() == 0);
    packet = '0;
    arrival_cycle = 0;
    if (!timed_out) begin
      packet = received.pop_front();
      arrival_cycle = received_cycle.pop_front();
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [7:0] opcode, output logic [31:0] rdata, output bit timed_out);
    logic [63:0] packet;
    int          last_byte_cycle;
    received.delete();
    received_cycle.delete();
    core_interrupted = (clk_half != CLOCK_HALF) || clk_hold;
    send_packet(make_packet(8'd0, write ? OPCODE_WRITE : OPCODE_READ, address, wdata));
    last_byte_cycle = send_cycle + 7;
    wait_packet(2000, packet, timed_out);
    opcode = packet[55:48];
    rdata = packet[31:0];
    if (!timed_out && (packet[63:56] != 8'd0 || packet[47:32] != address)) begin
      fail($sformatf("response %h does not match request at %h", packet, address));
    end
    if (!timed_out && bound_checked && !core_interrupted && arrival_cycle - last_byte_cycle > RESPONSE_BOUND) begin
      fail($sformatf("response to %h started %0d ring cycles after the request", address,
                     arrival_cycle - last_byte_cycle));
    end
    if (!timed_out && write && opcode == OPCODE_WRITE_DONE) begin
      note_write(address, wdata);
    end
  endtask

  task automatic expect_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               input logic [7:0] want_opcode, input logic [31:0] want_data);
    logic [7:0]  opcode;
    logic [31:0] rdata;
    bit          timed_out;
    ring_access(write, address, wdata, opcode, rdata, timed_out);
    if (timed_out) begin
      fail($sformatf("no response for %s of %h", write ? "write" : "read", address));
    end else if (opcode != want_opcode || rdata != want_data) begin
      fail($sformatf("%s of %h gave %h %h, expected %h %h", write ? "write" : "read", address,
                     opcode, rdata, want_opcode, want_data));
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] want_data);
    expect_access(1'b0, address, '0, OPCODE_READ_DATA, want_data);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data);
    expect_access(1'b1, address, data, OPCODE_WRITE_DONE, data);
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address);
    expect_access(write, address, 32'h1234_5678, OPCODE_ERROR, 32'h1234_5678);
  endtask

  task automatic wait_init;
    while (!init_done) begin
      @(posedge clk);
    end
  endtask

  // Reset pulses at the pins, each of its own minimum length
  task automatic pulse_core_reset;
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic pulse_ring_reset;
    @(negedge ring_clk);
    ring_rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
  endtask

  // Ticks at the fastest allowed rate and slower
  task automatic send_ticks(input int count);
    for (int number = 0; number < count; number++) begin
      repeat (4 + ((number % 3 == 0) ? 0 : $urandom_range(4))) @(negedge clk);
      tick <= !tick;
    end
    repeat (6) @(negedge clk);
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  // Tests
  logic [7:0]  opcode;
  logic [31:0] rdata;
  logic [31:0] time_before;
  logic [31:0] dropped_before;
  logic [63:0] packet;
  bit          timed_out;
  int          latency;
  int          drops_expected;

  task automatic test_registers;
    // Round trip of a block register read, first request byte to first response byte
    for (int round = 0; round < 8; round++) begin
      received.delete();
      received_cycle.delete();
      send_packet(make_packet(8'd0, OPCODE_READ, 16'h0000, 32'd0));
      while (received.size() == 0) @(posedge ring_clk);
      latency = received_cycle[0] - send_cycle;
      $display("register read round trip %0d ring cycles", latency);
      if (latency < 16 || latency > 18) begin
        fail("register read round trip out of range");
      end
    end
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0001, 32'h0000_0001);

    // Profiles of every bank, tunnel words of even and odd IDs
    expect_write(profile_address(0, 5), 32'h0ABC_D123);
    expect_write(profile_address(BANKS - 1, 63), 32'h0FFF_FFFF);
    expect_read(profile_address(0, 5), 32'h0ABC_D123);
    expect_read(profile_address(BANKS - 1, 63), 32'h0FFF_FFFF);
    expect_write(16'h1000 + 16'd10, 32'd17);
    expect_write(16'h1000 + 16'd4093, 32'd63);
    expect_read(16'h1000 + 16'd10, 32'd17);
    expect_read(16'h1000 + 16'd4093, 32'd63);
    expect_read(16'h2000 + 16'd10, tunnel_word(tunnel_bank(10), tunnel_index(10), 2'd2));
    expect_read(16'h2000 + 16'd4093, tunnel_word(tunnel_bank(4093), tunnel_index(4093), 2'd2));
    expect_read(16'h3000 + 16'd4093, tunnel_word(tunnel_bank(4093), tunnel_index(4093), 2'd3));
    expect_read(16'h3000 + 16'd2, tunnel_word(tunnel_bank(2), tunnel_index(2), 2'd3));

    // Bad addresses, IDs and writes to read-only registers
    expect_error(1'b0, 16'h0005);
    expect_error(1'b0, 16'h0016);
    expect_error(1'b0, 16'h001E);
    expect_error(1'b0, 16'h0180);
    expect_error(1'b0, 16'h0FFF);
    expect_error(1'b0, 16'h1000 + 16'd4094);
    expect_error(1'b1, 16'h1000 + 16'd4095);
    expect_error(1'b0, 16'h3FFE);
    expect_error(1'b0, 16'h4000);
    expect_error(1'b0, 16'hF002);
    expect_error(1'b1, 16'h0000);
    expect_error(1'b1, 16'h0002);
    expect_error(1'b1, 16'h2000 + 16'd10);
    expect_error(1'b1, 16'h3000 + 16'd11);

    // Bank 1 registers are gone at one bank
    if (BANKS == 1) begin
      expect_error(1'b0, profile_address(1, 0));
      expect_error(1'b1, profile_address(1, 63));
      expect_error(1'b0, counter_address(1, 0));
      expect_error(1'b1, counter_address(1, 5));
    end
  endtask

  // Events that test_counters gives each counter, a pulse held for two cycles counting twice
  function automatic int counted_events(int bank, int number);
    int pulses;
    pulses = 3 + 6 * bank + number;
    return pulses + pulses / 2;
  endfunction

  task automatic test_counters;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < 6; number++) begin
        expect_write(counter_address(bank, number), 32'hFFFF_FFFF);
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < 6; number++) begin
        for (int event_count = 0; event_count < 3 + 6 * bank + number; event_count++) begin
          @(negedge clk);
          bank_events[bank][number] <= 1'b1;
          if (event_count % 2 == 1) begin
            @(negedge clk);
          end
          @(negedge clk);
          bank_events[bank][number] <= 1'b0;
        end
      end
    end
    @(negedge clk);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < 6; number++) begin
        expect_read(counter_address(bank, number), 32'(counted_events(bank, number)));
      end
    end
    expect_write(counter_address(BANKS - 1, 3), 32'd0);
    expect_read(counter_address(BANKS - 1, 3), 32'd0);
    expect_read(counter_address(BANKS - 1, 2), 32'(counted_events(BANKS - 1, 2)));
  endtask

  task automatic test_timer;
    expect_read(16'h0002, 32'd0);
    send_ticks(40);
    expect_read(16'h0002, 32'd40);
    expect_read(16'h0003, 32'd0);
    root_lags <= BANKS'(1) << (BANKS - 1);
    expect_read(16'h0001, 32'h0000_0003);
    send_ticks(9);
    expect_read(16'h0002, 32'd40);
    expect_read(16'h0003, 32'd9);
    root_lags <= 2'b00;
    send_ticks(5);
    expect_read(16'h0002, 32'd45);
    expect_read(16'h0001, 32'h0000_0001);
  endtask

  task automatic test_forwarding;
    // Request for a later node: hop decremented, fixed latency
    received.delete();
    received_cycle.delete();
    send_packet(make_packet(8'd3, OPCODE_READ, 16'h0002, 32'hCAFE_0001));
    wait_packet(100, packet, timed_out);
    if (timed_out || packet != make_packet(8'd2, OPCODE_READ, 16'h0002, 32'hCAFE_0001)) begin
      fail($sformatf("forwarded request came out as %h", packet));
    end
    send_packet(make_packet(8'd1, OPCODE_WRITE, profile_address(0, 5), 32'hCAFE_0002));
    while (received.size() == 0) @(posedge ring_clk);
    latency = received_cycle[0] - send_cycle;
    if (latency != FORWARD_LATENCY) begin
      fail($sformatf("forwarding latency %0d", latency));
    end
    wait_packet(100, packet, timed_out);
    if (packet != make_packet(8'd0, OPCODE_WRITE, profile_address(0, 5), 32'hCAFE_0002)) begin
      fail($sformatf("forwarded write came out as %h", packet));
    end
    // Nothing of that write reached this node
    expect_read(profile_address(0, 5), reference_word(profile_address(0, 5)));

    // Responses and unknown opcodes pass unchanged, whatever their hop
    for (int index = 0; index < 7; index++) begin
      logic [7:0] opcodes [7] = '{8'h81, 8'h82, 8'h83, 8'h00, 8'h10, 8'hFF, 8'h03};
      logic [63:0] passing;
      passing = make_packet(8'(index * 2), opcodes[index], 16'(index * 4099), $urandom);
      received.delete();
      send_packet(passing);
      wait_packet(100, packet, timed_out);
      if (timed_out || packet != passing) begin
        fail($sformatf("packet %h passed as %h", passing, packet));
      end
    end

    // Back-to-back packets with one idle cycle keep their gap
    received.delete();
    fork
      begin
        send_packet(make_packet(8'd4, OPCODE_WRITE, 16'h0001, 32'd1));
        send_packet(make_packet(8'd0, OPCODE_READ_DATA, 16'h0002, 32'd2));
        send_packet(make_packet(8'd9, OPCODE_READ, 16'h0003, 32'd3));
      end
    join
    repeat (10) @(posedge ring_clk);
    if (received.size() != 3) begin
      fail($sformatf("%0d of 3 back-to-back packets passed", received.size()));
    end
  endtask

  task automatic test_busy;
    // Hold the bank so the first request stays in service
    ready_percent = 0;
    received.delete();
    send_packet(make_packet(8'd0, OPCODE_READ, 16'h0105, 32'd0));
    repeat (4) @(posedge ring_clk);
    send_packet(make_packet(8'd0, OPCODE_WRITE, 16'h0105, 32'd5));
    send_packet(make_packet(8'd2, OPCODE_READ, 16'h0001, 32'd6));
    repeat (10) @(posedge ring_clk);
    if (received.size() != 1 || received[0] != make_packet(8'd1, OPCODE_READ, 16'h0001, 32'd6)) begin
      fail("a busy node must drop a request for itself and forward others");
    end
    received.delete();
    ready_percent = 50;
    wait_packet(500, packet, timed_out);
    if (timed_out || packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0105, 32'h0ABC_D123)) begin
      fail($sformatf("response after busy drop was %h", packet));
    end
    expect_read(16'h0004, 32'd1);

    // A packet that meets the node's own response packet is dropped and counted
    received.delete();
    send_packet(make_packet(8'd0, OPCODE_READ, 16'h0000, 32'd0));
    while (!ring_out_valid) @(posedge ring_clk);
    send_packet(make_packet(8'd0, OPCODE_READ_DATA, 16'h0003, 32'd7));
    repeat (20) @(posedge ring_clk);
    if (received.size() != 1 || received[0][55:48] != OPCODE_READ_DATA || received[0][31:0] != ID_VALUE) begin
      fail("response packet collided with a passing packet");
    end
    expect_read(16'h0004, 32'd2);
  endtask

  // Ring reset alone, at every ring cycle of an access
  task automatic test_ring_reset;
    int cut_rounds = 0;
    int cut_before;
    for (int offset = 0; offset < 48; offset++) begin
      logic [15:0] address;
      ready_percent = (offset % 2 == 0) ? 50 : 10;
      address = profile_address(BANKS - 1, offset % 64);
      received.delete();
      cut_before = cut_shorts;
      fork
        send_packet(make_packet(8'd0, offset % 3 == 0 ? OPCODE_WRITE : OPCODE_READ, address, 32'(offset)));
        begin
          repeat (offset) @(posedge ring_clk);
          pulse_ring_reset();
        end
      join
      // A response that left before reset is fine, nothing else may come
      repeat (60) @(posedge ring_clk);
      received.delete();
      if (offset % 3 == 0) begin
        expect_write(address, 32'(offset));
      end
      expect_read(address, reference_word(address));
      expect_read(16'h0000, ID_VALUE);
      cut_rounds += (cut_shorts != cut_before);
    end
    ready_percent = 50;
    $display("test_ring_reset: request cut short in %0d of 48 rounds", cut_rounds);
    if (cut_rounds == 0) begin
      fail("test_ring_reset never cut a request short");
    end
  endtask

  // Ring reset during a long bank access, then a new request while the core still
  // waits on the bank: the old result must not answer the new request.
  task automatic test_ring_reset_abandoned;
    int busy_rounds = 0;
    int raises_before;
    bit found;
    bound_checked = 1'b0;
    for (int round = 0; round < 4; round++) begin
      ready_percent = 0;
      received.delete();
      send_packet(make_packet(8'd0, OPCODE_READ, 16'h0105, 32'd0));
      repeat (6 + round * 3) @(posedge ring_clk);
      pulse_ring_reset();
      repeat (3) @(posedge ring_clk);
      raises_before = raises;
      fork
        expect_read(16'h0000, ID_VALUE);
        begin
          repeat (12 + round * 4) @(posedge ring_clk);
          ready_percent = 50;
        end
        begin
          wait_raise(raises_before, 100, found);
          busy_rounds += found && (u_config.state == 3'd2 || u_config.state == 3'd3);
        end
      join
    end
    bound_checked = 1'b1;
    $display("test_ring_reset_abandoned: new request raised while the agent waited on the bank in %0d of 4 rounds",
             busy_rounds);
    if (busy_rounds == 0) begin
      fail("test_ring_reset_abandoned never raised the new request during the old bank access");
    end
  endtask

  // Packets that start around the end of a ring reset: ignored in full or taken whole
  task automatic test_ring_reset_release;
    int taken_from = 99;
    for (int start = RESET_CYCLES - 4; start < RESET_CYCLES + 4; start++) begin
      received.delete();
      fork
        pulse_ring_reset();
        begin
          repeat (start) @(negedge ring_clk);
          send_packet(make_packet(8'd0, OPCODE_READ, 16'h0000, 32'd0));
        end
      join
      wait_packet(300, packet, timed_out);
      if (timed_out) begin
        if (taken_from < start) begin
          fail($sformatf("request %0d cycles into the reset lost", start));
        end
      end else begin
        if (taken_from > start) begin
          taken_from = start;
        end
        if (packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0000, ID_VALUE)) begin
          fail($sformatf("response %h after ring reset", packet));
        end
      end
      repeat (20) @(posedge ring_clk);
      if (received.size() != 0) begin
        fail("stray packet after ring reset");
      end
    end
    $display("first request taken when it starts %0d ring cycles after the reset pin rises", taken_from - RESET_CYCLES);
    if (taken_from != RESET_CYCLES) begin
      fail("request acceptance after ring reset moved");
    end
  endtask

  // Core reset alone, at every core cycle of an access; the access completes afterwards
  task automatic test_core_reset;
    for (int offset = 0; offset < 140; offset++) begin
      logic [15:0] address;
      logic [31:0] data;
      bit          write;
      address = (offset % 4 == 0) ? 16'h1000 + 16'(offset) : 16'h0000;
      write = (offset % 8 == 0);
      data = write ? 32'(offset % 64) : reference_word(address);
      fork
        ring_access(write, address, data, opcode, rdata, timed_out);
        begin
          repeat (offset) @(posedge clk);
          pulse_core_reset();
        end
      join
      if (timed_out || opcode != (write ? OPCODE_WRITE_DONE : OPCODE_READ_DATA) || rdata != data) begin
        fail($sformatf("access to %h across core reset at %0d: %h %h", address, offset, opcode, rdata));
      end
      expect_read(16'h0000, ID_VALUE);
    end
  endtask

  // Both resets together at random points
  task automatic test_both_resets;
    int cut_rounds = 0;
    int cut_before;
    for (int round = 0; round < 16; round++) begin
      int offset = $urandom_range(120);
      cut_before = cut_shorts;
      fork
        ring_access(round % 2 == 1, 16'h1000 + 16'(round), 32'(round), opcode, rdata, timed_out);
        begin
          repeat (offset) @(posedge clk);
          fork
            pulse_core_reset();
            pulse_ring_reset();
          join
        end
      join
      repeat (40) @(posedge ring_clk);
      received.delete();
      expect_write(16'h1000 + 16'(round), 32'(round + 1));
      expect_read(16'h1000 + 16'(round), 32'(round + 1));
      cut_rounds += (cut_shorts != cut_before);
    end
    $display("test_both_resets: request cut short in %0d of 16 rounds", cut_rounds);
  endtask

  // Ring reset in the course of an access with clk stopped or slow, then a new request.
  // The points are the agent's own states, so the stop falls where it is named.
  typedef enum int {
    POINT_UNSAMPLED,
    POINT_SYNC_FIRST,
    POINT_SYNC_SECOND,
    POINT_LATCHED,
    POINT_BANK_REQUEST,
    POINT_BANK_RESPONSE,
    POINT_DONE,
    POINT_ACK
  } access_point_e;

  typedef enum int {
    REQUEST_PROFILE_READ,
    REQUEST_PROFILE_WRITE,
    REQUEST_STATUS_READ,
    REQUEST_ID_READ,
    REQUEST_REGISTER_READ
  } request_kind_e;

  localparam real SLOW_HALF = 20.0;
  localparam real CRAWL_HALF = 50.0;
  localparam int  QUIET_CYCLES = 80;

  // Round summary
  int      rounds_run;
  int      rounds_cut_short;
  int      resume_latency_low;
  int      resume_latency_high;
  int      request_latency_high;
  int      writes_a;
  int      writes_a_done;
  realtime load_delay_low;
  realtime load_delay_high;
  realtime b_sent = 0.0;
  realtime b_taken = -1.0;

  // First take of a request after B was sent
  always @(posedge u_ring_node.request_pending) begin
    if (b_taken < b_sent) begin
      b_taken = $realtime;
    end
  end

  task automatic clear_summary;
    rounds_run = 0;
    rounds_cut_short = 0;
    resume_latency_low = 1 << 30;
    resume_latency_high = 0;
    request_latency_high = 0;
    writes_a = 0;
    writes_a_done = 0;
    load_delay_low = 1.0e9;
    load_delay_high = -1.0e9;
  endtask

  task automatic show_summary(input string name, input string since = "clk resumed", input string answered = "B");
    string line;
    line = $sformatf("%s: %0d rounds, A cut short in %0d, %s answered %0d to %0d ring cycles after %s", name,
                     rounds_run, rounds_cut_short, answered, resume_latency_low, resume_latency_high, since);
    $display("%s, at most %0d after its last byte, %0d of %0d writes of A made", line, request_latency_high,
             writes_a_done, writes_a);
  endtask

  function automatic bit at_point(access_point_e point);
    case (point)
      POINT_UNSAMPLED:     return !ring_req && !u_config.u_req_sync.stage1 && !u_config.req_synced
                                  && u_config.state == 3'd0;
      POINT_SYNC_FIRST:    return u_config.u_req_sync.stage1 && !u_config.req_synced && u_config.state == 3'd0;
      POINT_SYNC_SECOND:   return u_config.req_synced && u_config.state == 3'd0;
      POINT_LATCHED:       return u_config.state == 3'd1;
      POINT_BANK_REQUEST:  return u_config.state == 3'd2;
      POINT_BANK_RESPONSE: return u_config.state == 3'd3;
      POINT_DONE:          return u_config.state == 3'd4;
      default:             return u_config.state == 3'd5 && ring_ack;
    endcase
  endfunction

  // Just after a rising edge, so a hold set here leaves clk low after the next fall
  task automatic wait_point(input access_point_e point, output bit reached);
    int cycles = 0;
    reached = 1'b0;
    while (!reached && cycles < 2000) begin
      @(posedge clk);
      #0.05;
      reached = at_point(point);
      cycles++;
    end
  endtask

  function automatic string point_name(access_point_e point);
    case (point)
      POINT_UNSAMPLED:     return "req not yet sampled";
      POINT_SYNC_FIRST:    return "req in first synchronizer stage";
      POINT_SYNC_SECOND:   return "req synchronized, not latched";
      POINT_LATCHED:       return "request latched";
      POINT_BANK_REQUEST:  return "bank request";
      POINT_BANK_RESPONSE: return "bank response wait";
      POINT_DONE:          return "access done, ack low";
      default:             return "ack high";
    endcase
  endfunction

  function automatic string packet_text(logic [63:0] packet);
    return $sformatf("%h %h %h %h", packet[63:56], packet[55:48], packet[47:32], packet[31:0]);
  endfunction

  task automatic make_request(input request_kind_e kind, input bit second, input int round,
                              output bit write, output logic [15:0] address, output logic [31:0] data);
    int id;
    write = 1'b0;
    data = '0;
    case (kind)
      REQUEST_PROFILE_READ: begin
        address = profile_address(0, 5);
      end
      REQUEST_PROFILE_WRITE: begin
        write = 1'b1;
        address = second ? profile_address(BANKS - 1, 8'h37) : profile_address(0, 9);
        data = second ? 32'h0004_CEF9 ^ 32'(round * 28'h013_5791) : 32'(round * 28'h0246_8ACE + 1);
        data[31:28] = 4'd0;
        if (data[27:0] == reference_word(address)) begin
          data[0] = !data[0];
        end
      end
      REQUEST_STATUS_READ: begin
        id = second ? (3 * round + 101) % esh_pkg::TUNNELS : (7 * round + 2) % esh_pkg::TUNNELS;
        address = 16'h2000 + 16'(id);
      end
      REQUEST_REGISTER_READ: begin
        address = 16'h0001;
      end
      default: begin
        address = 16'h0000;
      end
    endcase
  endtask

  // A write between A and B that a second ring reset drops
  task automatic make_dropped_write(input int round, output logic [15:0] address, output logic [31:0] data);
    address = profile_address(0, 20 + round % 8);
    data = {4'd0, 28'(32'h0765_4321 * (round + 3))};
  endtask

  // B answered once and nothing else sent since A, with the response latency noted
  task automatic expect_only_response(input string round_text, input logic [63:0] expected_b,
                                      input int b_last_byte, input int resume_cycle);
    logic [63:0] response;
    int          response_cycle;
    bit          timed_out;
    while (received.size() == 0 && ring_cycle - resume_cycle < 4 * RESPONSE_BOUND) begin
      @(posedge ring_clk);
    end
    timed_out = (received.size() == 0);
    if (timed_out) begin
      fail($sformatf("%s: no response to B", round_text));
    end else begin
      response = received[0];
      response_cycle = received_cycle[0];
      if (response != expected_b) begin
        fail($sformatf("%s: response %s, expected %s", round_text, packet_text(response), packet_text(expected_b)));
      end
      if (response_cycle - resume_cycle > RESPONSE_BOUND) begin
        fail($sformatf("%s: response %0d ring cycles after clk resumed", round_text, response_cycle - resume_cycle));
      end
      resume_latency_low = (response_cycle - resume_cycle < resume_latency_low) ? response_cycle - resume_cycle
                                                                                : resume_latency_low;
      resume_latency_high = (response_cycle - resume_cycle > resume_latency_high) ? response_cycle - resume_cycle
                                                                                  : resume_latency_high;
      request_latency_high = (response_cycle - b_last_byte > request_latency_high) ? response_cycle - b_last_byte
                                                                                   : request_latency_high;
    end
    rounds_run++;
    repeat (QUIET_CYCLES) @(posedge ring_clk);
    for (int index = timed_out ? 0 : 1; index < received.size(); index++) begin
      fail($sformatf("%s: stray packet %s", round_text, packet_text(received[index])));
    end
  endtask

  // A response among the packets received so far to a request that a reset cut off
  task automatic expect_no_response(input string round_text, input logic [15:0] address);
    foreach (received[index]) begin
      if (received[index][55] && received[index][47:32] == address) begin
        fail($sformatf("%s: response %s to the request that the ring reset cut off", round_text,
                       packet_text(received[index])));
      end
    end
  endtask

  // A write that may or may not have been made, read back at the rated clock
  task automatic expect_either(input string round_text, input logic [15:0] address, input logic [31:0] data,
                               input logic [31:0] previous, output bit made);
    logic [31:0] after;
    bit          timed_out;
    ring_access(1'b0, address, '0, opcode, after, timed_out);
    if (timed_out || (after != previous && after != {4'd0, data[27:0]})) begin
      fail($sformatf("%s: word %h reads %h, neither %h nor %h", round_text, address, after, previous, data));
    end
    note_write(address, after);
    made = (after != previous);
  endtask

  // Effects of A and B at the rated clock: B's write read back, A's either made or not
  task automatic check_effects(input string round_text, input bit write_a, input logic [15:0] address_a,
                               input logic [31:0] data_a, input logic [31:0] before_a, input bit write_b,
                               input logic [15:0] address_b, input logic [31:0] data_b);
    bit made;
    if (write_b) begin
      note_write(address_b, data_b);
      expect_read(address_b, reference_word(address_b));
    end
    if (write_a) begin
      expect_either(round_text, address_a, data_a, before_a, made);
      writes_a++;
      writes_a_done += made;
    end else if (address_a >= 16'h0100) begin
      expect_read(address_a, before_a);
    end
  endtask

  // Waits on the request level, bounded in ring cycles, ending between ring_clk edges
  task automatic wait_raise(input int count_before, input int limit, output bit found);
    int waited = 0;
    while (raises == count_before && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    found = (raises != count_before);
    @(negedge ring_clk);
  endtask

  task automatic wait_withdrawal(input int count_before, input int limit, output bit found);
    int waited = 0;
    while (withdrawals == count_before && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    found = (withdrawals != count_before);
    @(negedge ring_clk);
  endtask

  // Request A raised while clk is held at the point, before the agent shows it seen
  task automatic raise_held(input string round_text, input access_point_e point, input bit write,
                            input logic [15:0] address, input logic [31:0] data);
    bit reached;
    bit found;
    int raises_before;
    raises_before = raises;
    fork
      send_packet(make_packet(8'd0, write ? OPCODE_WRITE : OPCODE_READ, address, data));
      begin
        wait_point(point, reached);
        clk_hold = 1'b1;
      end
    join
    if (ring_req !== 1'b1) begin
      wait_raise(raises_before, 20, found);
    end
    if (!reached || ring_req !== 1'b1 || ring_req_address != address) begin
      fail($sformatf("%s: A not raised with clk held at the point", round_text));
    end
    if (ring_req_seen !== 1'b0 || ring_ack !== 1'b0) begin
      fail($sformatf("%s: agent showed A seen before the ring reset", round_text));
    end
  endtask

  // One round: request A stopped or slowed at the point, ring reset, request B, and
  // clk back at its rate resume_delay ring cycles after B's last byte, or resume_time ns
  // after the master finished sending B when that is given. B must be
  // answered once with its own result, A never, and B's write must be read back.
  task automatic reset_across_access(input string name, input access_point_e point, input bit stopped,
                                     input real slow_half, input request_kind_e kind_a,
                                     input request_kind_e kind_b, input int round, input int resume_delay,
                                     input real resume_time = -1.0);
    bit          write_a;
    bit          write_b;
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] before_a;
    logic [63:0] expected_b;
    bit          reached;
    int          b_last_byte;
    int          resume_cycle;
    int          cut_before;
    int          latch_mark;
    int          raise_mark;
    realtime     resume_at;
    string       round_text;

    make_request(kind_a, 1'b0, round, write_a, address_a, data_a);
    make_request(kind_b, 1'b1, round, write_b, address_b, data_b);
    before_a = reference_word(address_a);
    expected_b = make_packet(8'd0, write_b ? OPCODE_WRITE_DONE : OPCODE_READ_DATA, address_b,
                             write_b ? data_b : reference_word(address_b));
    round_text = $sformatf("%s, %s, A %s %h, B %s %h %h, resume after %0d", name, point_name(point),
                           write_a ? "write" : "read", address_a, write_b ? "write" : "read",
                           address_b, data_b, resume_delay);
    if (resume_time >= 0.0) begin
      round_text = $sformatf("%s, %s, A %s %h, B %s %h %h, resume %0.3f ns after B", name, point_name(point),
                             write_a ? "write" : "read", address_a, write_b ? "write" : "read",
                             address_b, data_b, resume_time);
    end
    activity = {round_text, ": "};
    cut_before = cut_shorts;
    latch_log.delete();
    raise_log.delete();

    // Request A up to the point
    if (!stopped) begin
      clk_half = slow_half;
    end
    received.delete();
    received_cycle.delete();
    fork
      send_packet(make_packet(8'd0, write_a ? OPCODE_WRITE : OPCODE_READ, address_a, data_a));
      begin
        wait_point(point, reached);
        clk_hold = stopped;
      end
    join
    if (!reached) begin
      fail($sformatf("%s: point not reached", round_text));
    end

    // Ring reset, then request B while clk is held or slow
    pulse_ring_reset();
    repeat (round % 3) @(negedge ring_clk);
    send_packet(make_packet(8'd0, write_b ? OPCODE_WRITE : OPCODE_READ, address_b, data_b));
    b_last_byte = send_cycle + 7;
    b_sent = $realtime;
    if (resume_time >= 0.0) begin
      #(resume_time);
    end else begin
      repeat (resume_delay - 1) @(posedge ring_clk);
      #($urandom_range(3999) / 1000.0);
    end
    clk_half = CLOCK_HALF;
    clk_hold = 1'b0;
    resume_cycle = ring_cycle;
    resume_at = $realtime;
    latch_mark = latch_log.size();
    raise_mark = raise_log.size();

    expect_only_response(round_text, expected_b, b_last_byte, resume_cycle);

    // Held before the agent latched A, the agent must latch A's own fields first
    if (stopped && point <= POINT_SYNC_SECOND) begin
      if (latch_log.size() <= latch_mark) begin
        fail($sformatf("%s: agent latched nothing after clk resumed", round_text));
      end else if (latch_log[latch_mark] != address_a) begin
        fail($sformatf("%s: first latch after clk resumed took %h, not A's fields", round_text,
                       latch_log[latch_mark]));
      end
    end
    if (stopped && raise_log.size() > raise_mark) begin
      load_delay_low = (raise_log[raise_mark] - resume_at < load_delay_low) ? raise_log[raise_mark] - resume_at
                                                                            : load_delay_low;
      load_delay_high = (raise_log[raise_mark] - resume_at > load_delay_high) ? raise_log[raise_mark] - resume_at
                                                                              : load_delay_high;
    end
    if (cut_shorts != cut_before) begin
      rounds_cut_short++;
    end

    check_effects(round_text, write_a, address_a, data_a, before_a, write_b, address_b, data_b);
    activity = "";
  endtask

  // clk held low at each point of A's access, the case of release 1.4 first
  task automatic test_ring_reset_core_stopped;
    access_point_e points [7] = '{POINT_LATCHED, POINT_SYNC_FIRST, POINT_SYNC_SECOND, POINT_BANK_REQUEST,
                                  POINT_BANK_RESPONSE, POINT_DONE, POINT_ACK};
    request_kind_e kinds_a [3] = '{REQUEST_PROFILE_READ, REQUEST_STATUS_READ, REQUEST_PROFILE_WRITE};
    request_kind_e kinds_b [3] = '{REQUEST_PROFILE_WRITE, REQUEST_ID_READ, REQUEST_STATUS_READ};
    int round = 0;
    clear_summary();
    foreach (points[point]) begin
      foreach (kinds_a[kind_a]) begin
        foreach (kinds_b[kind_b]) begin
          reset_across_access("test_ring_reset_core_stopped", points[point], 1'b1, CLOCK_HALF,
                              kinds_a[kind_a], kinds_b[kind_b], round, 12 + (round * 7) % 19);
          round++;
        end
      end
    end
    show_summary("test_ring_reset_core_stopped");
  endtask

  // clk running at a 40 ns and a 100 ns period through the reset and B, back at its
  // rate later
  task automatic test_ring_reset_core_slow;
    access_point_e points [7] = '{POINT_SYNC_FIRST, POINT_SYNC_SECOND, POINT_LATCHED, POINT_BANK_REQUEST,
                                  POINT_BANK_RESPONSE, POINT_DONE, POINT_ACK};
    request_kind_e kinds_a [3] = '{REQUEST_PROFILE_READ, REQUEST_STATUS_READ, REQUEST_PROFILE_WRITE};
    request_kind_e kinds_b [3] = '{REQUEST_PROFILE_WRITE, REQUEST_ID_READ, REQUEST_STATUS_READ};
    real           halves [2] = '{SLOW_HALF, CRAWL_HALF};
    int round = 0;
    foreach (halves[half]) begin
      clear_summary();
      foreach (points[point]) begin
        foreach (kinds_b[kind_b]) begin
          reset_across_access($sformatf("test_ring_reset_core_slow %0.0f ns", 2.0 * halves[half]), points[point],
                              1'b0, halves[half], kinds_a[(round + kind_b) % 3], kinds_b[kind_b], 100 + round,
                              12 + (round * 5) % 19);
          round++;
        end
      end
      show_summary($sformatf("test_ring_reset_core_slow %0.0f ns", 2.0 * halves[half]));
    end
  endtask

  // clk held with A's req synchronized but not yet latched, so the ring reset cuts
  // A short and B waits in the node. Release 1.4 loaded B into the held fields as
  // the node took it, so the agent's first edge after the restart is swept around
  // that take. The agent must latch A's own fields at that edge, and the node loads
  // B only once the agent has seen A withdrawn. The first round finds the take time
  // with a late restart.
  task automatic test_ring_reset_core_resume_at_load;
    real     offsets [9] = '{-8.0, -2.0, -0.6, -0.05, 0.0, 0.2, 0.5, 0.8, 1.5};
    realtime take_delay;
    realtime resume_time;
    realtime edge_low = 1.0e9;
    realtime edge_high = -1.0e9;
    real     half_as_run;

    // The simulator rounds the half period to whole picoseconds
    half_as_run = $rtoi(CLOCK_HALF * 1000.0 + 0.5) / 1000.0;
    clear_summary();
    reset_across_access("test_ring_reset_core_resume_at_load", POINT_SYNC_SECOND, 1'b1, CLOCK_HALF,
                        REQUEST_PROFILE_READ, REQUEST_PROFILE_WRITE, 200, 20);
    take_delay = b_taken - b_sent;
    $display("test_ring_reset_core_resume_at_load: B taken %0.3f ns after the master sent it", take_delay);
    foreach (offsets[index]) begin
      resume_time = take_delay + offsets[index] - half_as_run;
      if (resume_time < 0.0) begin
        resume_time = 0.0;
      end
      reset_across_access("test_ring_reset_core_resume_at_load", POINT_SYNC_SECOND, 1'b1, CLOCK_HALF,
                          REQUEST_PROFILE_READ, REQUEST_PROFILE_WRITE, 201 + index, 0, resume_time);
      edge_low = (b_sent + resume_time + half_as_run - b_taken < edge_low) ? b_sent + resume_time + half_as_run - b_taken
                                                                           : edge_low;
      edge_high = (b_sent + resume_time + half_as_run - b_taken > edge_high) ? b_sent + resume_time + half_as_run - b_taken
                                                                             : edge_high;
    end
    show_summary("test_ring_reset_core_resume_at_load");
    $display("test_ring_reset_core_resume_at_load: first clk edge %0.3f to %0.3f ns from B's take, B loaded %0.3f to %0.3f ns after clk resumed",
             edge_low, edge_high, load_delay_low, load_delay_high);
    if (edge_low > -1.0 || edge_high < 1.0) begin
      fail("test_ring_reset_core_resume_at_load did not sweep the restart across B's take");
    end
  endtask

  // clk slow, a ring reset that takes effect just after the node raised A, and B
  // soon after, so A is cut short and B waits until the agent has seen A withdrawn.
  // The node loads B two or three ring cycles after an agent edge, which at a 40 ns
  // period is far from the next edge. Periods of 11 to 14 ns, over a sweep of their
  // phase to the ring clock, bring an agent edge within a ring cycle after the load,
  // where an agent whose synchronizer still held A would latch B at once.
  task automatic test_ring_reset_core_slow_at_load;
    real         periods [4] = '{40.0, 14.0, 12.0, 11.0};
    real         steps [4] = '{2.0, 1.0, 1.0, 1.0};
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [31:0] before_a;
    logic [31:0] data_b;
    int          b_last_byte;
    int          resume_cycle;
    int          cut_before;
    int          waited;
    int          near_rounds = 0;
    int          edges_low = 1 << 30;
    int          edges_high = 0;
    realtime     near_low = 1.0e9;
    string       round_text;
    real         phase;

    clear_summary();
    address_a = profile_address(0, 5);
    address_b = profile_address(BANKS - 1, 8'h37);
    foreach (periods[index]) begin
      for (int gap = 1; gap <= 2; gap++) begin
        for (phase = 0.0; phase < periods[index] - 0.01; phase += steps[index]) begin
          data_b = {4'd0, 28'(32'h0123_4567 * (rounds_run + 1))};
          before_a = reference_word(address_a);
          round_text = $sformatf("test_ring_reset_core_slow_at_load, %0.0f ns, B %0d cycles after the reset, phase %0.1f ns",
                                 periods[index], gap, phase);
          activity = {round_text, ": "};
          cut_before = cut_shorts;
          latch_log.delete();

          // clk held and restarted slow at the phase
          @(posedge ring_clk);
          clk_hold = 1'b1;
          fork
            begin
              #(1.0 + phase);
              clk_half = periods[index] / 2.0;
              clk_hold = 1'b0;
            end
          join_none

          // A cut off by the ring reset, whose pin falls so that the reset acts one ring
          // cycle after the node raised A, then B
          received.delete();
          received_cycle.delete();
          fork
            send_packet(make_packet(8'd0, OPCODE_READ, address_a, 32'd0));
            begin
              repeat (11) @(posedge ring_clk);
              pulse_ring_reset();
            end
          join
          repeat (gap) @(negedge ring_clk);
          send_packet(make_packet(8'd0, OPCODE_WRITE, address_b, data_b));
          b_last_byte = send_cycle + 7;

          // clk stays slow until the agent has latched B
          waited = 0;
          while (!(latch_log.size() != 0 && latch_log[$] == address_b) && waited < 400) begin
            @(posedge ring_clk);
            waited++;
          end
          if (waited == 400) begin
            fail($sformatf("%s: B not latched at the slow clock", round_text));
          end else begin
            if (first_edge_gap < RING_PERIOD) begin
              near_rounds++;
              near_low = (first_edge_gap < near_low) ? first_edge_gap : near_low;
            end
            edges_low = (latch_edges < edges_low) ? latch_edges : edges_low;
            edges_high = (latch_edges > edges_high) ? latch_edges : edges_high;
          end
          clk_half = CLOCK_HALF;
          resume_cycle = ring_cycle;
          if (cut_shorts != cut_before) begin
            rounds_cut_short++;
          end

          expect_only_response(round_text, make_packet(8'd0, OPCODE_WRITE_DONE, address_b, data_b), b_last_byte,
                               resume_cycle);
          note_write(address_b, data_b);
          expect_read(address_b, reference_word(address_b));
          expect_read(address_a, before_a);
          activity = "";
        end
      end
    end
    show_summary("test_ring_reset_core_slow_at_load");
    $display("test_ring_reset_core_slow_at_load: an agent clk edge came within a ring cycle after B's load in %0d rounds, the nearest %0.3f ns after it",
             near_rounds, near_low);
    $display("test_ring_reset_core_slow_at_load: the agent latched B at clk edge %0d to %0d after its load",
             edges_low + 1, edges_high + 1);
    if (near_rounds == 0) begin
      fail("test_ring_reset_core_slow_at_load never brought an agent clk edge within a ring cycle after B's load");
    end
    if (rounds_cut_short != rounds_run) begin
      fail($sformatf("test_ring_reset_core_slow_at_load cut A short in %0d of %0d rounds", rounds_cut_short, rounds_run));
    end
  endtask

  // Ring reset while A's req is high and the agent has not seen it, with clk held
  // through the reset and B. The node must hold A with its fields until the agent
  // shows it seen, withdraw it within three ring cycles of that, send nothing for
  // A, and then raise and answer B.
  task automatic unseen_round(input string name, input access_point_e point, input request_kind_e kind_a,
                              input request_kind_e kind_b, input int round, input int resume_delay);
    bit          write_a;
    bit          write_b;
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] before_a;
    logic [63:0] expected_b;
    bit          found;
    int          withdrawals_before;
    int          raises_before;
    int          cut_before;
    int          b_last_byte;
    int          resume_cycle;
    string       round_text;

    make_request(kind_a, 1'b0, round, write_a, address_a, data_a);
    make_request(kind_b, 1'b1, round, write_b, address_b, data_b);
    before_a = reference_word(address_a);
    expected_b = make_packet(8'd0, write_b ? OPCODE_WRITE_DONE : OPCODE_READ_DATA, address_b,
                             write_b ? data_b : reference_word(address_b));
    round_text = $sformatf("%s, %s, A %s %h, B %s %h, clk resumed %0d cycles into B", name, point_name(point),
                           write_a ? "write" : "read", address_a, write_b ? "write" : "read", address_b,
                           resume_delay);
    activity = {round_text, ": "};
    received.delete();
    received_cycle.delete();
    cut_before = cut_shorts;

    // A raised with clk held, then the ring reset
    raise_held(round_text, point, write_a, address_a, data_a);
    withdrawals_before = withdrawals;
    raises_before = raises;
    pulse_ring_reset();
    if (ring_req !== 1'b1 || ring_req_address != address_a) begin
      fail($sformatf("%s: A not held through the ring reset", round_text));
    end
    if (cut_shorts == cut_before) begin
      fail($sformatf("%s: A not cut short", round_text));
    end

    // B, and clk back at its rate the given number of ring cycles after B starts
    fork
      send_packet(make_packet(8'd0, write_b ? OPCODE_WRITE : OPCODE_READ, address_b, data_b));
      begin
        repeat (resume_delay) @(posedge ring_clk);
        if (withdrawals != withdrawals_before || raises != raises_before || ring_req_address != address_a) begin
          fail($sformatf("%s: A not held with its fields while clk was stopped", round_text));
        end
        clk_hold = 1'b0;
        resume_cycle = ring_cycle;
      end
    join
    b_last_byte = send_cycle + 7;

    // A withdrawn once the agent has shown it seen, then B raised
    wait_withdrawal(withdrawals_before, 60, found);
    if (!found) begin
      fail($sformatf("%s: A never withdrawn", round_text));
    end else if (withdrawn_at - seen_at > 3.0 * RING_PERIOD + 0.001) begin
      fail($sformatf("%s: A withdrawn %0.3f ns after the agent showed it seen", round_text,
                     withdrawn_at - seen_at));
    end
    wait_raise(raises_before, 100, found);
    if (!found || ring_req_address != address_b) begin
      fail($sformatf("%s: B not raised with its own fields after A", round_text));
    end

    expect_only_response(round_text, expected_b, b_last_byte, resume_cycle);
    if (cut_shorts != cut_before) begin
      rounds_cut_short++;
    end
    check_effects(round_text, write_a, address_a, data_a, before_a, write_b, address_b, data_b);
    activity = "";
  endtask

  task automatic test_ring_reset_unseen_stopped;
    access_point_e points [3] = '{POINT_UNSAMPLED, POINT_SYNC_FIRST, POINT_SYNC_SECOND};
    request_kind_e kinds_a [2] = '{REQUEST_PROFILE_WRITE, REQUEST_REGISTER_READ};
    request_kind_e kinds_b [3] = '{REQUEST_PROFILE_WRITE, REQUEST_ID_READ, REQUEST_STATUS_READ};
    int            resumes [3] = '{2, 12, 30};
    int            round = 0;
    int            answers_before;
    clear_summary();
    answers_before = cut_short_answers;
    foreach (points[point]) begin
      foreach (kinds_a[kind_a]) begin
        foreach (resumes[resume]) begin
          unseen_round("test_ring_reset_unseen_stopped", points[point], kinds_a[kind_a], kinds_b[round % 3],
                       300 + round, resumes[resume]);
          round++;
        end
      end
    end
    show_summary("test_ring_reset_unseen_stopped");
    $display("test_ring_reset_unseen_stopped: A's ack reached the node while A was cut short in %0d ring cycles",
             cut_short_answers - answers_before);
    if (cut_short_answers == answers_before) begin
      fail("test_ring_reset_unseen_stopped never brought A's ack to the node while A was cut short");
    end
  endtask

  // Forwarded packets back to back, so that a response waits for a gap
  task automatic send_stream(input int count, input int first);
    for (int index = 0; index < count; index++) begin
      send_packet(make_packet(8'd3, OPCODE_READ, 16'hF000 + 16'(first + index), 32'(index)));
    end
  endtask

  typedef enum int {
    ANSWER_AT_NODE,
    ANSWER_IN_RESET,
    ANSWER_HELD
  } answer_case_e;

  function automatic string answer_case_name(answer_case_e answer_case);
    case (answer_case)
      ANSWER_AT_NODE:  return "answer at the node";
      ANSWER_IN_RESET: return "ack as the reset acts";
      default:         return "ack held through B";
    endcase
  endfunction

  // Ring reset after the agent answered A and before A's response went out, which
  // passing packets hold back. The node has the answer when the reset comes, or
  // clk restarts from a stop before the ack so that the ack meets the reset, or clk
  // stays stopped with the ack high through the reset and B, when B must wait.
  task automatic answered_round(input answer_case_e answer_case, input int offset, input int round);
    request_kind_e kinds_b [3] = '{REQUEST_PROFILE_WRITE, REQUEST_ID_READ, REQUEST_STATUS_READ};
    bit            write_a;
    bit            write_b;
    logic [15:0]   address_a;
    logic [15:0]   address_b;
    logic [31:0]   data_a;
    logic [31:0]   data_b;
    logic [31:0]   before_a;
    logic [63:0]   expected_b;
    bit            found;
    bit            reached;
    int            withdrawals_before;
    int            raises_before;
    int            b_last_byte;
    int            resume_cycle;
    string         round_text;

    make_request(round % 2 == 0 ? REQUEST_STATUS_READ : REQUEST_PROFILE_WRITE, 1'b0, round, write_a, address_a,
                 data_a);
    make_request(kinds_b[round % 3], 1'b1, round, write_b, address_b, data_b);
    before_a = reference_word(address_a);
    expected_b = make_packet(8'd0, write_b ? OPCODE_WRITE_DONE : OPCODE_READ_DATA, address_b,
                             write_b ? data_b : reference_word(address_b));
    round_text = $sformatf("test_ring_reset_answered_unsent, %s, offset %0d, A %s %h, B %s %h",
                           answer_case_name(answer_case), offset, write_a ? "write" : "read", address_a,
                           write_b ? "write" : "read", address_b);
    activity = {round_text, ": "};
    received.delete();
    received_cycle.delete();
    withdrawals_before = withdrawals;

    // A with passing packets behind it, and the ring reset
    fork
      begin
        send_packet(make_packet(8'd0, write_a ? OPCODE_WRITE : OPCODE_READ, address_a, data_a));
        send_stream(7, 16 * round);
      end
      case (answer_case)
        ANSWER_AT_NODE: begin
          wait_withdrawal(withdrawals_before, 200, found);
          repeat (offset) @(posedge ring_clk);
          pulse_ring_reset();
        end
        ANSWER_IN_RESET: begin
          wait_point(POINT_DONE, reached);
          clk_hold = 1'b1;
          fork
            pulse_ring_reset();
            begin
              @(negedge ring_clk);
              repeat (offset) @(posedge ring_clk);
              clk_hold = 1'b0;
            end
          join
        end
        default: begin
          wait_point(POINT_ACK, reached);
          clk_hold = 1'b1;
          repeat (offset) @(posedge ring_clk);
          pulse_ring_reset();
        end
      endcase
    join
    repeat (20) @(posedge ring_clk);
    expect_no_response(round_text, address_a);
    received.delete();
    received_cycle.delete();

    // B, which with the ack held must wait for clk
    raises_before = raises;
    send_packet(make_packet(8'd0, write_b ? OPCODE_WRITE : OPCODE_READ, address_b, data_b));
    b_last_byte = send_cycle + 7;
    resume_cycle = b_last_byte;
    if (answer_case == ANSWER_HELD) begin
      repeat (20) @(posedge ring_clk);
      if (raises != raises_before) begin
        fail($sformatf("%s: B raised while the agent still held A's ack", round_text));
      end
      clk_hold = 1'b0;
      resume_cycle = ring_cycle;
    end
    expect_only_response(round_text, expected_b, b_last_byte, resume_cycle);
    check_effects(round_text, write_a, address_a, data_a, before_a, write_b, address_b, data_b);
    activity = "";
  endtask

  task automatic test_ring_reset_answered_unsent;
    int    offsets [3][] = '{'{0, 1, 2, 3, 4, 6}, '{0, 1, 2, 3, 4, 5}, '{0, 2, 5}};
    int    round = 0;
    int unsent_before;
    clear_summary();
    for (int answer_case = 0; answer_case < 3; answer_case++) begin
      unsent_before = unsent_resets;
      for (int index = 0; index < offsets[answer_case].size(); index++) begin
        answered_round(answer_case_e'(answer_case), offsets[answer_case][index], 400 + round);
        round++;
      end
      $display("test_ring_reset_answered_unsent, %s: A's response waiting at the reset in %0d of %0d rounds",
               answer_case_name(answer_case_e'(answer_case)), unsent_resets - unsent_before, offsets[answer_case].size());
      if (answer_case != ANSWER_IN_RESET && unsent_resets - unsent_before != offsets[answer_case].size()) begin
        fail($sformatf("test_ring_reset_answered_unsent, %s: A's response not waiting at every reset",
                       answer_case_name(answer_case_e'(answer_case))));
      end
    end
    show_summary("test_ring_reset_answered_unsent", "B's last byte or clk resumed");
  endtask

  // Two ring resets in a row with clk stopped. A stays cut short through both, the
  // write taken between them is lost, and only the request after them is answered.
  task automatic twice_stopped_round(input int round, input bit write_between, input int gap);
    bit          write_a;
    bit          write_c;
    logic [15:0] address_a;
    logic [15:0] address_between;
    logic [15:0] address_c;
    logic [31:0] data_a;
    logic [31:0] data_between;
    logic [31:0] data_c;
    logic [31:0] before_a;
    logic [63:0] expected_c;
    int          withdrawals_before;
    int          raises_before;
    int          cut_before;
    int          c_last_byte;
    int          resume_cycle;
    string       round_text;

    make_request(round % 2 == 0 ? REQUEST_PROFILE_WRITE : REQUEST_STATUS_READ, 1'b0, round, write_a, address_a,
                 data_a);
    make_dropped_write(round, address_between, data_between);
    make_request(round % 2 == 0 ? REQUEST_STATUS_READ : REQUEST_PROFILE_WRITE, 1'b1, round, write_c, address_c,
                 data_c);
    before_a = reference_word(address_a);
    expected_c = make_packet(8'd0, write_c ? OPCODE_WRITE_DONE : OPCODE_READ_DATA, address_c,
                             write_c ? data_c : reference_word(address_c));
    round_text = $sformatf("test_ring_reset_twice, clk stopped, %0d cycles between the resets, A %h, C %h", gap,
                           address_a, address_c);
    if (write_between) begin
      round_text = $sformatf("test_ring_reset_twice, clk stopped, write to %h between the resets, A %h, C %h",
                             address_between, address_a, address_c);
    end
    activity = {round_text, ": "};
    received.delete();
    received_cycle.delete();
    cut_before = cut_shorts;

    raise_held(round_text, POINT_UNSAMPLED, write_a, address_a, data_a);
    withdrawals_before = withdrawals;
    raises_before = raises;
    pulse_ring_reset();
    if (write_between) begin
      send_packet(make_packet(8'd0, OPCODE_WRITE, address_between, data_between));
    end
    repeat (gap) @(negedge ring_clk);
    pulse_ring_reset();
    if (withdrawals != withdrawals_before || raises != raises_before || ring_req !== 1'b1
        || ring_req_address != address_a) begin
      fail($sformatf("%s: A not held through both resets", round_text));
    end

    // C, and clk back soon after it
    send_packet(make_packet(8'd0, write_c ? OPCODE_WRITE : OPCODE_READ, address_c, data_c));
    c_last_byte = send_cycle + 7;
    repeat (6) @(posedge ring_clk);
    clk_hold = 1'b0;
    resume_cycle = ring_cycle;
    expect_only_response(round_text, expected_c, c_last_byte, resume_cycle);
    if (raises != raises_before + 1) begin
      fail($sformatf("%s: %0d requests raised after A, C alone expected", round_text, raises - raises_before));
    end
    if (cut_shorts != cut_before) begin
      rounds_cut_short++;
    end
    check_effects(round_text, write_a, address_a, data_a, before_a, write_c, address_c, data_c);
    if (write_between) begin
      expect_read(address_between, reference_word(address_between));
    end
    activity = "";
  endtask

  // Two ring resets with clk slow: the first cuts A short just after the node
  // raised it, and the second comes right after B, just after B was raised, or
  // after the agent saw B. Only C, sent after both, is answered.
  task automatic twice_slow_round(input int round, input real slow_half, input int stage);
    string       stage_names [3] = '{"right after B", "just after B was raised", "after the agent saw B"};
    bit          write_a;
    bit          write_c;
    bit          found;
    bit          made;
    logic [15:0] address_a;
    logic [15:0] address_b;
    logic [15:0] address_c;
    logic [31:0] data_a;
    logic [31:0] data_b;
    logic [31:0] data_c;
    logic [31:0] before_a;
    logic [31:0] before_b;
    logic [63:0] expected_c;
    int          raises_before;
    int          cut_before;
    int          waited;
    int          c_last_byte;
    int          resume_cycle;
    string       round_text;

    make_request(round % 2 == 0 ? REQUEST_STATUS_READ : REQUEST_PROFILE_WRITE, 1'b0, round, write_a, address_a,
                 data_a);
    make_dropped_write(round, address_b, data_b);
    make_request(round % 2 == 0 ? REQUEST_PROFILE_WRITE : REQUEST_ID_READ, 1'b1, round, write_c, address_c,
                 data_c);
    before_a = reference_word(address_a);
    before_b = reference_word(address_b);
    expected_c = make_packet(8'd0, write_c ? OPCODE_WRITE_DONE : OPCODE_READ_DATA, address_c,
                             write_c ? data_c : reference_word(address_c));
    round_text = $sformatf("test_ring_reset_twice, clk at %0.0f ns, second reset %s, A %h, B %h, C %h",
                           2.0 * slow_half, stage_names[stage], address_a, address_b, address_c);
    activity = {round_text, ": "};
    received.delete();
    received_cycle.delete();
    cut_before = cut_shorts;

    // A cut short by the first reset
    clk_half = slow_half;
    fork
      send_packet(make_packet(8'd0, write_a ? OPCODE_WRITE : OPCODE_READ, address_a, data_a));
      begin
        repeat (11) @(posedge ring_clk);
        pulse_ring_reset();
      end
    join
    if (cut_shorts == cut_before) begin
      fail($sformatf("%s: A not cut short", round_text));
    end

    // B, and the second reset at the stage
    @(negedge ring_clk);
    raises_before = raises;
    send_packet(make_packet(8'd0, OPCODE_WRITE, address_b, data_b));
    if (stage > 0) begin
      wait_raise(raises_before, 1000, found);
      if (!found || ring_req_address != address_b) begin
        fail($sformatf("%s: B not raised", round_text));
      end
    end
    if (stage > 1) begin
      waited = 0;
      while (!request_seen && waited < 1000) begin
        @(posedge ring_clk);
        waited++;
      end
    end
    pulse_ring_reset();

    // C, and clk back at its rate
    send_packet(make_packet(8'd0, write_c ? OPCODE_WRITE : OPCODE_READ, address_c, data_c));
    c_last_byte = send_cycle + 7;
    clk_half = CLOCK_HALF;
    resume_cycle = ring_cycle;
    expect_only_response(round_text, expected_c, c_last_byte, resume_cycle);
    if (cut_shorts != cut_before) begin
      rounds_cut_short++;
    end
    check_effects(round_text, write_a, address_a, data_a, before_a, write_c, address_c, data_c);
    expect_either(round_text, address_b, data_b, before_b, made);
    activity = "";
  endtask

  task automatic test_ring_reset_twice;
    int cut_before;
    int round = 500;
    clear_summary();
    cut_before = cut_shorts;
    twice_stopped_round(round++, 1'b1, 0);
    twice_stopped_round(round++, 1'b1, 5);
    twice_stopped_round(round++, 1'b0, 0);
    twice_stopped_round(round++, 1'b0, 1);
    twice_stopped_round(round++, 1'b0, 3);
    for (int stage = 0; stage < 3; stage++) begin
      twice_slow_round(round++, SLOW_HALF, stage);
      twice_slow_round(round++, CRAWL_HALF, stage);
    end
    show_summary("test_ring_reset_twice", "clk resumed or its last byte", "C");
    $display("test_ring_reset_twice: %0d requests cut short", cut_shorts - cut_before);
  endtask

  // Core reset while A is cut short. With clk stopped its pin falls before clk
  // restarts or some edges after, and with clk slow it falls around A's raise, so
  // the core reset comes before the agent sees A or after it took A. A gets no
  // response, and B is answered within the bound once the sweep has ended.
  task automatic core_cut_round(input int round, input bit stopped, input int offset);
    request_kind_e kinds_b [3] = '{REQUEST_PROFILE_WRITE, REQUEST_ID_READ, REQUEST_STATUS_READ};
    bit            write_a;
    bit            write_b;
    logic [15:0]   address_a;
    logic [15:0]   address_b;
    logic [31:0]   data_a;
    logic [31:0]   data_b;
    logic [31:0]   before_a;
    logic [63:0]   expected_b;
    int            cut_before;
    int            b_last_byte;
    int            resume_cycle;
    string         round_text;

    make_request(round % 2 == 0 ? REQUEST_PROFILE_WRITE : REQUEST_STATUS_READ, 1'b0, round, write_a, address_a,
                 data_a);
    make_request(kinds_b[round % 3], 1'b1, round, write_b, address_b, data_b);
    before_a = reference_word(address_a);
    expected_b = make_packet(8'd0, write_b ? OPCODE_WRITE_DONE : OPCODE_READ_DATA, address_b,
                             write_b ? data_b : reference_word(address_b));
    if (stopped && offset < 0) begin
      round_text = $sformatf("test_core_reset_cut_short, clk stopped, core reset pin low before clk resumed, A %h, B %h",
                             address_a, address_b);
    end else if (stopped) begin
      round_text = $sformatf("test_core_reset_cut_short, clk stopped, core reset pin %0d clk edges after clk resumed, A %h, B %h",
                             offset, address_a, address_b);
    end else begin
      round_text = $sformatf("test_core_reset_cut_short, clk at 40 ns, core reset pin %0d ring cycles into A, A %h, B %h",
                             offset, address_a, address_b);
    end
    activity = {round_text, ": "};
    received.delete();
    received_cycle.delete();
    cut_before = cut_shorts;

    if (stopped) begin
      raise_held(round_text, POINT_UNSAMPLED, write_a, address_a, data_a);
      pulse_ring_reset();
      send_packet(make_packet(8'd0, write_b ? OPCODE_WRITE : OPCODE_READ, address_b, data_b));
      b_last_byte = send_cycle + 7;
      if (offset < 0) begin
        rst_n <= 1'b0;
      end
      repeat (4) @(posedge ring_clk);
      clk_hold = 1'b0;
      if (offset < 0) begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n <= 1'b1;
      end else begin
        repeat (offset) @(posedge clk);
        pulse_core_reset();
      end
    end else begin
      clk_half = SLOW_HALF;
      fork
        begin
          send_packet(make_packet(8'd0, write_a ? OPCODE_WRITE : OPCODE_READ, address_a, data_a));
          repeat (16) @(negedge ring_clk);
          send_packet(make_packet(8'd0, write_b ? OPCODE_WRITE : OPCODE_READ, address_b, data_b));
          b_last_byte = send_cycle + 7;
        end
        begin
          repeat (11) @(posedge ring_clk);
          pulse_ring_reset();
        end
        begin
          repeat (offset) @(posedge ring_clk);
          pulse_core_reset();
        end
      join
      clk_half = CLOCK_HALF;
    end
    if (cut_shorts == cut_before) begin
      fail($sformatf("%s: A not cut short", round_text));
    end

    wait_init();
    resume_cycle = ring_cycle;
    expect_only_response(round_text, expected_b, b_last_byte, resume_cycle);
    if (cut_shorts != cut_before) begin
      rounds_cut_short++;
    end
    check_effects(round_text, write_a, address_a, data_a, before_a, write_b, address_b, data_b);
    activity = "";
  endtask

  task automatic test_core_reset_cut_short;
    int stopped_offsets [6] = '{-1, 0, 2, 5, 12, 25};
    int slow_offsets [4] = '{0, 6, 12, 20};
    int round = 600;
    int withdrawals_before;
    clear_summary();
    withdrawals_before = core_reset_withdrawals;
    foreach (stopped_offsets[index]) begin
      core_cut_round(round++, 1'b1, stopped_offsets[index]);
    end
    foreach (slow_offsets[index]) begin
      core_cut_round(round++, 1'b0, slow_offsets[index]);
    end
    show_summary("test_core_reset_cut_short", "the sweep ended");
    $display("test_core_reset_cut_short: A withdrawn during the core reset in %0d of %0d rounds",
             core_reset_withdrawals - withdrawals_before, rounds_run);
    if (core_reset_withdrawals == withdrawals_before) begin
      fail("test_core_reset_cut_short never withdrew A during the core reset");
    end
  endtask

  // Power-up with clk stopped and only the ring reset acting, the core reset pin
  // asserted until clk runs. A ring reset keeps ring_req as it is, so in four-state
  // simulation the level stays unknown. The node then neither takes nor drops a
  // request for itself, and the core reset that follows doesn't clear the level
  // either, because the unknown cut_short flag blocks the withdrawal. These
  // results are listed misses.
  task automatic test_power_up_ring_reset_only;
    activity = "test_power_up_ring_reset_only: ";
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    if ($isunknown(ring_req)) begin
      miss("test_power_up_ring_reset_only: ring_req unknown after the ring reset with clk stopped");
    end

    // A packet for a later node, and B for this one
    received.delete();
    received_cycle.delete();
    send_packet(make_packet(8'd2, OPCODE_READ, 16'h0002, 32'hCAFE_0003));
    send_packet(make_packet(8'd0, OPCODE_READ, 16'h0000, 32'd0));
    repeat (20) @(posedge ring_clk);
    if (received.size() != 1 || received[0] != make_packet(8'd1, OPCODE_READ, 16'h0002, 32'hCAFE_0003)) begin
      fail($sformatf("test_power_up_ring_reset_only: %0d packets passed before clk ran", received.size()));
    end
    received.delete();
    received_cycle.delete();

    // clk starts with the core reset, and B is answered after the sweep
    clk_hold = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    wait_init();
    wait_packet(2 * RESPONSE_BOUND, packet, timed_out);
    if (timed_out) begin
      miss($sformatf("test_power_up_ring_reset_only: B sent before clk ran never answered, ring_req %b",
                     ring_req));
    end else if (packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0000, ID_VALUE)) begin
      fail($sformatf("test_power_up_ring_reset_only: response %h to B", packet));
    end

    // A request with clk running
    received.delete();
    received_cycle.delete();
    send_packet(make_packet(8'd0, OPCODE_READ, 16'h0000, 32'd0));
    wait_packet(2 * RESPONSE_BOUND, packet, timed_out);
    if (timed_out) begin
      miss($sformatf("test_power_up_ring_reset_only: ID read after the core reset never answered, ring_req %b",
                     ring_req));
    end else if (packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0000, ID_VALUE)) begin
      fail($sformatf("test_power_up_ring_reset_only: response %h to the ID read", packet));
    end
    activity = "";
  endtask

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < SLOTS; index++) begin
        tunnel_profile[bank][index] = 6'(index);
        tunnel_reference[bank][index] = 6'(index);
      end
      for (int index = 0; index < 64; index++) begin
        profile_word[bank][index] = 28'(index * 1001);
        profile_reference[bank][index] = 28'(index * 1001);
      end
    end

    test_power_up_ring_reset_only();

    // Both resets together at their minimum length
    ring_rst_n <= 1'b0;
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (3) @(posedge ring_clk);
    if ($isunknown(ring_req)) begin
      fail("ring_req unknown after both resets");
    end

    // Requests made during the sweep wait for its end
    expect_read(16'h0001, 32'h0000_0001);
    expect_read(16'h0105, {4'd0, 28'(5 * 1001)});
    pulse_core_reset();
    repeat (10) @(posedge clk);
    expect_read(16'h0000, ID_VALUE);
    if (sweep_count != SWEEP_CYCLES) begin
      fail("ID read finished before the init sweep");
    end
    bound_checked = 1'b1;
    test_registers();
    test_counters();
    pulse_core_reset();
    repeat (6) @(posedge clk);
    test_timer();
    test_forwarding();
    test_busy();
    test_ring_reset();
    test_ring_reset_abandoned();
    test_ring_reset_release();
    test_core_reset();
    test_both_resets();
    test_ring_reset_core_stopped();
    test_ring_reset_core_slow();
    test_ring_reset_core_slow_at_load();
    test_ring_reset_core_resume_at_load();
    test_ring_reset_unseen_stopped();
    test_ring_reset_answered_unsent();
    test_ring_reset_twice();
    test_core_reset_cut_short();

    if (misses != 0) begin
      $display("%0d listed misses, shown by the MISS lines above", misses);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
