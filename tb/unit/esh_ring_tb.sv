`timescale 1ns/1ps

// Ring node, configuration agent and timer unit testbench
module esh_ring_tb;

  localparam int BANKS        = 2;
  localparam int INDEX_BITS   = 11;
  localparam int SWEEP_CYCLES = 300;
  localparam int FORWARD_LATENCY = 4;
  localparam int RESET_CYCLES = 8;

  localparam logic [7:0] OPCODE_WRITE      = 8'h01;
  localparam logic [7:0] OPCODE_READ       = 8'h02;
  localparam logic [7:0] OPCODE_WRITE_DONE = 8'h81;
  localparam logic [7:0] OPCODE_READ_DATA  = 8'h82;
  localparam logic [7:0] OPCODE_ERROR      = 8'h83;

  // Clocks at 1.15 GHz and 250 MHz with an odd phase between them
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    #0.31;
    forever #0.4345 clk = !clk;
  end

  initial begin
    #1.13;
    forever #2.0 ring_clk = !ring_clk;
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
    .cfg_resp_rdata   (cfg_resp_rdata)
  );

  int errors = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // Bank responder: init sweep, profile and tunnel words, random ready and response delay
  int sweep_count = 0;
  int ready_percent = 50;

  assign init_done = (sweep_count == SWEEP_CYCLES);

  logic [27:0] profile_word [BANKS][64];
  logic [5:0]  tunnel_profile [BANKS][2048];
  bit          response_pending [BANKS];
  int          response_delay [BANKS];
  logic [31:0] response_word [BANKS];

  function automatic logic [31:0] tunnel_word(int bank, int index, logic [1:0] target);
    case (target)
      2'd1: return {26'd0, tunnel_profile[bank][index]};
      2'd2: return {11'd0, 1'b1, tunnel_profile[bank][index], 14'(index * 5 + bank)};
      default: return {14'd0, 18'(index * 37 + bank * 1000)};
    endcase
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
    // A ring reset may cut a packet short
    if (ring_rst || !ring_reset_seen) begin
      assembled = 0;
    end else if (ring_out_valid) begin
      if (assembled == 0) begin
        first_byte_cycle = ring_cycle;
      end
      assembling = {assembling[55:0], ring_out_data};
      assembled++;
    end else if (assembled != 0) begin
      if (assembled != 8) begin
        fail($sformatf("packet of %0d bytes on ring_out", assembled));
      end else begin
        received.push_back(assembling);
        received_cycle.push_back(first_byte_cycle);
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

  task automatic wait_packet(input int limit, output logic [63:0] packet, output bit timed_out);
    int waited = 0;
    while (received.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    timed_out = (received.size() == 0);
    packet = '0;
    if (!timed_out) begin
      packet = received.pop_front();
      void'(received_cycle.pop_front());
    end
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [7:0] opcode, output logic [31:0] rdata, output bit timed_out);
    logic [63:0] packet;
    received.delete();
    received_cycle.delete();
    send_packet(make_packet(8'd0, write ? OPCODE_WRITE : OPCODE_READ, address, wdata));
    wait_packet(2000, packet, timed_out);
    opcode = packet[55:48];
    rdata = packet[31:0];
    if (!timed_out && (packet[63:56] != 8'd0 || packet[47:32] != address)) begin
      fail($sformatf("response %h does not match request at %h", packet, address));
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
    expect_read(16'h0000, 32'h4B45_0001);
    expect_read(16'h0001, 32'h0000_0001);

    // Profiles of both banks, tunnel words of even and odd IDs
    expect_write(16'h0105, 32'h0ABC_D123);
    expect_write(16'h017F, 32'h0FFF_FFFF);
    expect_read(16'h0105, 32'h0ABC_D123);
    expect_read(16'h017F, 32'h0FFF_FFFF);
    expect_write(16'h1000 + 16'd10, 32'd17);
    expect_write(16'h1000 + 16'd4093, 32'd63);
    expect_read(16'h1000 + 16'd10, 32'd17);
    expect_read(16'h1000 + 16'd4093, 32'd63);
    expect_read(16'h2000 + 16'd10, tunnel_word(0, 5, 2'd2));
    expect_read(16'h2000 + 16'd4093, tunnel_word(1, 2046, 2'd2));
    expect_read(16'h3000 + 16'd4093, tunnel_word(1, 2046, 2'd3));
    expect_read(16'h3000 + 16'd2, tunnel_word(0, 1, 2'd3));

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
  endtask

  task automatic test_counters;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < 6; number++) begin
        expect_write(16'h0010 + 16'(8 * bank + number), 32'hFFFF_FFFF);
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
        // A pulse held for two cycles counts twice
        int pulses = 3 + 6 * bank + number;
        expect_read(16'h0010 + 16'(8 * bank + number), 32'(pulses + pulses / 2));
      end
    end
    expect_write(16'h001B, 32'd0);
    expect_read(16'h001B, 32'd0);
    expect_read(16'h001A, 32'd16);
  endtask

  task automatic test_timer;
    expect_read(16'h0002, 32'd0);
    send_ticks(40);
    expect_read(16'h0002, 32'd40);
    expect_read(16'h0003, 32'd0);
    root_lags <= 2'b10;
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
    send_packet(make_packet(8'd1, OPCODE_WRITE, 16'h0105, 32'hCAFE_0002));
    while (received.size() == 0) @(posedge ring_clk);
    latency = received_cycle[0] - send_cycle;
    if (latency != FORWARD_LATENCY) begin
      fail($sformatf("forwarding latency %0d", latency));
    end
    wait_packet(100, packet, timed_out);
    if (packet != make_packet(8'd0, OPCODE_WRITE, 16'h0105, 32'hCAFE_0002)) begin
      fail($sformatf("forwarded write came out as %h", packet));
    end
    // Nothing of that write reached this node
    expect_read(16'h0105, 32'h0ABC_D123);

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
    if (received.size() != 1 || received[0][55:48] != OPCODE_READ_DATA || received[0][31:0] != 32'h4B45_0001) begin
      fail("response packet collided with a passing packet");
    end
    expect_read(16'h0004, 32'd2);
  endtask

  // Ring reset alone, at every ring cycle of an access
  task automatic test_ring_reset;
    for (int offset = 0; offset < 48; offset++) begin
      ready_percent = (offset % 2 == 0) ? 50 : 10;
      received.delete();
      fork
        send_packet(make_packet(8'd0, offset % 3 == 0 ? OPCODE_WRITE : OPCODE_READ, 16'h0140 + 16'(offset % 64),
                                32'(offset)));
        begin
          repeat (offset) @(posedge ring_clk);
          pulse_ring_reset();
        end
      join
      // A response that left before reset is fine, nothing else may come
      repeat (60) @(posedge ring_clk);
      received.delete();
      if (offset % 3 == 0) begin
        expect_write(16'h0140 + 16'(offset % 64), 32'(offset));
      end
      expect_read(16'h0140 + 16'(offset % 64), offset % 3 == 0 ? 32'(offset) : {4'd0, profile_word[1][offset % 64]});
      expect_read(16'h0000, 32'h4B45_0001);
    end
    ready_percent = 50;
  endtask

  // Ring reset during a long bank access, then a new request while the core still
  // waits on the bank: the old result must not answer the new request.
  task automatic test_ring_reset_abandoned;
    for (int round = 0; round < 4; round++) begin
      ready_percent = 0;
      received.delete();
      send_packet(make_packet(8'd0, OPCODE_READ, 16'h0105, 32'd0));
      repeat (6 + round * 3) @(posedge ring_clk);
      pulse_ring_reset();
      repeat (3) @(posedge ring_clk);
      fork
        expect_read(16'h0000, 32'h4B45_0001);
        begin
          repeat (12 + round * 4) @(posedge ring_clk);
          ready_percent = 50;
        end
      join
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
        if (packet != make_packet(8'd0, OPCODE_READ_DATA, 16'h0000, 32'h4B45_0001)) begin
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
      data = write ? 32'(offset % 64) : (address == 16'h0000 ? 32'h4B45_0001 : 32'(tunnel_profile[0][offset / 2]));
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
      expect_read(16'h0000, 32'h4B45_0001);
    end
  endtask

  // Both resets together at random points
  task automatic test_both_resets;
    for (int round = 0; round < 16; round++) begin
      int offset = $urandom_range(120);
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
    end
  endtask

  initial begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < 2048; index++) begin
        tunnel_profile[bank][index] = 6'(index);
      end
      for (int index = 0; index < 64; index++) begin
        profile_word[bank][index] = 28'(index * 1001);
      end
    end

    // Both resets at their minimum length
    repeat (RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n <= 1'b1;
    rst_n <= 1'b1;
    repeat (3) @(posedge ring_clk);

    // Requests made during the sweep wait for its end
    expect_read(16'h0001, 32'h0000_0001);
    expect_read(16'h0105, {4'd0, 28'(5 * 1001)});
    pulse_core_reset();
    repeat (10) @(posedge clk);
    expect_read(16'h0000, 32'h4B45_0001);
    if (sweep_count != SWEEP_CYCLES) begin
      fail("ID read finished before the init sweep");
    end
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

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
