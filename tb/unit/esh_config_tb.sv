// Unit testbench of the configuration agent's bank event counters
`timescale 1ns/1ps

module esh_config_tb;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  localparam int INDEX_BITS = esh_pkg::index_bits(BANKS);
  localparam int COUNTERS = 6;
  localparam int WATCHDOG_CYCLES = 80000;

  // Clock and cycle count
  logic clk = 1'b0;
  longint cycle = 0;

  always #0.435 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  // DUT signals
  logic                   rst = 1'b1;
  logic                   ring_req = 1'b0;
  logic                   ring_req_write = 1'b0;
  logic [15:0]            ring_req_address = '0;
  logic [31:0]            ring_req_wdata = '0;
  logic                   ring_ack;
  logic                   ring_req_seen;
  logic                   ring_ack_error;
  logic [31:0]            ring_ack_rdata;
  logic [BANKS-1:0][5:0]  bank_events = '0;
  logic [BANKS-1:0]       cfg_req_valid;
  logic                   cfg_req_write;
  logic [1:0]             cfg_req_target;
  logic [INDEX_BITS-1:0]  cfg_req_index;
  logic [31:0]            cfg_req_wdata;

  logic scan_en = 1'b0;

  esh_config #(
    .BANKS      (BANKS),
    .INDEX_BITS (INDEX_BITS)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .ring_req         (ring_req),
    .ring_req_write   (ring_req_write),
    .ring_req_address (ring_req_address),
    .ring_req_wdata   (ring_req_wdata),
    .ring_req_drops   (32'd0),
    .ring_ack         (ring_ack),
    .ring_req_seen        (ring_req_seen),
    .ring_ack_error   (ring_ack_error),
    .ring_ack_rdata   (ring_ack_rdata),
    .init_done        (1'b1),
    .timer_held       (1'b0),
    .time32           (32'd0),
    .dropped_ticks    (32'd0),
    .bank_events      (bank_events),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_target   (cfg_req_target),
    .cfg_req_index    (cfg_req_index),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_req_ready    ({BANKS{1'b1}}),
    .cfg_resp_valid   ({BANKS{1'b0}}),
    .cfg_resp_rdata   ('0),
    .scan_en          (scan_en)
  );

  // ---------------------------------------------------------------------
  // Expected values

  logic [31:0] expected [BANKS][COUNTERS];
  int errors = 0;
  int reads_checked = 0;

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 40) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic logic [15:0] counter_address(int bank, int number);
    return 16'h0010 + 16'(8 * bank + number);
  endfunction

  function automatic void expect_zero();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        expected[bank][number] = '0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Drivers

  // Model of the random test, set up once the access latency is known
  bit          model_on = 0;
  int          latency = -1;
  logic [31:0] model [BANKS][COUNTERS];
  logic [BANKS-1:0][5:0] events_q_model;
  longint      model_clear_cycle = -1;
  int          model_clear_bank;
  int          model_clear_number;
  longint      model_read_cycle = -1;
  int          model_read_bank;
  int          model_read_number;
  logic [31:0] model_read_value;

  // Counters as the RTL's own contract gives them: an event is counted two
  // edges after its input cycle, and a clear in the access's execute cycle
  // keeps the event counted at that edge.
  function automatic void model_clock();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        if (rst) begin
          model[bank][number] = '0;
        end else if (cycle == model_clear_cycle && bank == model_clear_bank && number == model_clear_number) begin
          model[bank][number] = 32'(events_q_model[bank][number]);
        end else begin
          model[bank][number] = model[bank][number] + 32'(events_q_model[bank][number]);
        end
      end
    end
    events_q_model = rst ? '0 : bank_events;
  endfunction

  // Inputs are set after a falling edge and taken at the rising edge
  task automatic tick();
    #0.05;
    if (model_on && cycle == model_read_cycle) begin
      model_read_value = model[model_read_bank][model_read_number];
    end
    @(posedge clk);
    model_clock();
    @(negedge clk);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Synchronous reset, with events held through it
  task automatic reset_block();
    rst = 1'b1;
    bank_events = '1;
    ticks(3);
    rst = 1'b0;
    bank_events = '0;
    expect_zero();
    ticks(2);
  endtask

  // One ring access. The request rises in cycle start, and the ack is
  // awaited and dropped as the ring node does.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output longint start);
    int waited;
    ring_req = 1'b1;
    ring_req_write = write;
    ring_req_address = address;
    ring_req_wdata = wdata;
    start = cycle;
    waited = 0;
    while (!ring_ack) begin
      tick();
      waited++;
      if (waited > 50) begin
        fail($sformatf("no ack for address %h", address));
        break;
      end
    end
    rdata = ring_ack_rdata;
    if (ring_ack_error) begin
      fail($sformatf("error ack for address %h", address));
    end
    if (write && rdata != wdata) begin
      fail($sformatf("write ack of %h returns %h", address, rdata));
    end
    ring_req = 1'b0;
    while (ring_ack) begin
      tick();
    end
  endtask

  task automatic read_counter(int bank, int number, output logic [31:0] value, output longint start);
    access(1'b0, counter_address(bank, number), '0, value, start);
  endtask

  task automatic clear_counter(int bank, int number, output longint start);
    logic [31:0] rdata;
    access(1'b1, counter_address(bank, number), $urandom(), rdata, start);
  endtask

  task automatic check_counter(int bank, int number, string name);
    logic [31:0] value;
    longint start;
    read_counter(bank, number, value, start);
    reads_checked++;
    if (value !== expected[bank][number]) begin
      fail($sformatf("%s: bank %0d counter %0d reads %0d, expected %0d", name, bank, number, value,
                     expected[bank][number]));
    end
  endtask

  task automatic check_all(string name);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        check_counter(bank, number, name);
      end
    end
  endtask

  // Single-cycle events, each counter its own number of them, several
  // counters in one cycle
  task automatic count_events(int base);
    int remaining [BANKS][COUNTERS];
    bit any;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        remaining[bank][number] = base + 7 * bank + 5 * number;
      end
    end
    any = 1;
    while (any) begin
      any = 0;
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int number = 0; number < COUNTERS; number++) begin
          if (remaining[bank][number] != 0 && $urandom_range(3, 0) != 0) begin
            bank_events[bank][number] = 1'b1;
            remaining[bank][number]--;
            expected[bank][number]++;
          end
          any |= remaining[bank][number] != 0;
        end
      end
      tick();
      bank_events = '0;
    end
    ticks(3);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Events alone, from reset and on top of earlier counts
  task automatic test_count();
    reset_block();
    check_all("count, after reset");
    count_events(3);
    check_all("count");
    count_events(20);
    check_all("count, second round");

    // A long run carries through the low bits
    bank_events[BANKS-1][COUNTERS-1] = 1'b1;
    ticks(1300);
    bank_events = '0;
    expected[BANKS-1][COUNTERS-1] += 1300;
    ticks(3);
    check_all("count, long run");
    $display("count: %0d reads checked", reads_checked);
  endtask

  // Clear alone, one counter at a time without events
  task automatic test_clear();
    longint start;
    reset_block();
    count_events(4);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        clear_counter(bank, number, start);
        expected[bank][number] = '0;
        check_all($sformatf("clear of bank %0d counter %0d", bank, number));
      end
    end

    // Counting again after the clear
    count_events(2);
    check_all("clear, counting again");
    $display("clear: %0d reads checked", reads_checked);
  endtask

  // Clear with an event in every cycle around it. The event of the clear's
  // own cycle counts as the first, so a read after the clear returns the
  // cycles between the two requests, whatever the latency of the access.
  // Neighbouring counters with events of their own keep counting.
  task automatic test_clear_with_events();
    longint clear_start;
    longint read_start;
    logic [31:0] value;
    int neighbour;
    longint window;
    reset_block();
    count_events(6);
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        neighbour = (number + 1) % COUNTERS;
        bank_events[bank][number] = 1'b1;
        bank_events[bank][neighbour] = 1'b1;
        window = cycle;
        ticks(4 + number);
        clear_counter(bank, number, clear_start);
        ticks(bank + number % 3);
        read_counter(bank, number, value, read_start);
        bank_events = '0;
        window = cycle - window;
        ticks(3);
        reads_checked++;
        if (value !== 32'(read_start - clear_start)) begin
          fail($sformatf("clear with events: bank %0d counter %0d reads %0d, expected %0d", bank, number,
                         value, read_start - clear_start));
        end
        expected[bank][neighbour] += 32'(window);
        check_counter(bank, neighbour, "clear with events, neighbour");

        // The count after the events stop is not known here, so the
        // counter is cleared quietly for the checks below.
        clear_counter(bank, number, clear_start);
        expected[bank][number] = '0;
      end
    end
    check_all("clear with events");

    // A clear while only other counters count leaves the cleared one at 0
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_events = '1;
      bank_events[bank][2] = 1'b0;
      window = cycle;
      ticks(5);
      clear_counter(bank, 2, clear_start);
      ticks(4);
      bank_events = '0;
      window = cycle - window;
      ticks(3);
      for (int other = 0; other < BANKS; other++) begin
        for (int number = 0; number < COUNTERS; number++) begin
          if (other != bank || number != 2) begin
            expected[other][number] += 32'(window);
          end
        end
      end
      expected[bank][2] = '0;
      check_all("clear beside events");
    end
    $display("clear_with_events: %0d reads checked", reads_checked);
  endtask

  // Reset alone clears every counter, with events held through it
  task automatic test_reset();
    reset_block();
    count_events(9);
    check_all("reset, before");
    reset_block();
    check_all("reset");
    count_events(1);
    check_all("reset, counting again");
    $display("reset: %0d reads checked", reads_checked);
  endtask

  // Random events on every counter with reads and clears in between,
  // against a cycle model. The latency from request to execute cycle is
  // first taken from a read of a counter with an event in every cycle.
  task automatic test_random();
    logic [31:0] value;
    longint start;
    longint events_from;
    int accesses;
    reset_block();
    bank_events[0][0] = 1'b1;
    events_from = cycle;
    ticks(6);
    read_counter(0, 0, value, start);
    bank_events = '0;
    latency = int'(value) - int'(start - events_from) + 1;
    if (latency < 0 || latency > 8) begin
      fail($sformatf("random: access latency of %0d cycles", latency));
      return;
    end
    reset_block();
    model_on = 1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int number = 0; number < COUNTERS; number++) begin
        model[bank][number] = '0;
      end
    end
    events_q_model = '0;
    accesses = 0;
    fork
      begin
        for (int step = 0; step < 6000; step++) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            for (int number = 0; number < COUNTERS; number++) begin
              bank_events[bank][number] = $urandom_range(2, 0) == 0;
            end
          end
          @(negedge clk);
        end
        bank_events = '0;
      end
      begin
        // Accesses run beside the events until the events end
        for (int i = 0; i < 200; i++) begin
          int bank;
          int number;
          bank = $urandom_range(BANKS - 1, 0);
          number = $urandom_range(COUNTERS - 1, 0);
          if ($urandom_range(2, 0) == 0) begin
            model_clear_bank = bank;
            model_clear_number = number;
            model_clear_cycle = cycle + latency;
            clear_counter(bank, number, start);
          end else begin
            model_read_bank = bank;
            model_read_number = number;
            model_read_cycle = cycle + latency;
            read_counter(bank, number, value, start);
            reads_checked++;
            if (value !== model_read_value) begin
              fail($sformatf("random: bank %0d counter %0d reads %0d, model %0d", bank, number, value,
                             model_read_value));
            end
          end
          accesses++;
          ticks($urandom_range(3, 0));
        end
      end
    join
    model_on = 0;
    $display("random: %0d accesses, %0d reads checked, access latency %0d cycles", accesses, reads_checked,
             latency);
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    $display("counters of %0d bank%s", BANKS, (BANKS == 1) ? "" : "s");
    @(negedge clk);
    test_count();
    reads_checked = 0;
    test_clear();
    reads_checked = 0;
    test_clear_with_events();
    reads_checked = 0;
    test_reset();
    reads_checked = 0;
    test_random();
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
