// Unit testbench of the root merge and its grant FIFO
`timescale 1ns/1ps

module esh_root_merge_tb;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  localparam int DEPTH = esh_pkg::GRANT_FIFO_DEPTH;
  localparam int KEY_BITS = esh_pkg::KEY_BITS;
  localparam int WATCHDOG_CYCLES = 100000;

  // Clock, cycle count and tick
  logic clk = 1'b0;
  int   cycle = 0;
  logic [KEY_BITS-1:0] now = '0;

  always #0.4345 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    now <= now + 1'b1;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $fatal(1, "watchdog");
    end
  end

  // DUT
  logic rst = 1'b1;
  logic enable = 1'b0;

  logic [BANKS-1:0]                        frame;
  logic [BANKS-1:0]                        cand_valid = '0;
  logic [BANKS-1:0][KEY_BITS-1:0]          cand_key = '0;
  logic [BANKS-1:0]                        grant_allow;
  logic [BANKS-1:0]                        grant_push = '0;
  logic [BANKS-1:0][esh_pkg::ID_BITS-1:0]  grant_id = '0;
  logic                                    gnt_valid;
  logic [esh_pkg::ID_BITS-1:0]             gnt_id;
  logic                                    gnt_ready = 1'b0;

  esh_root_merge #(.BANKS(BANKS)) dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .enable      (enable),
    .frame       (frame),
    .cand_valid  (cand_valid),
    .cand_key    (cand_key),
    .grant_allow (grant_allow),
    .grant_push  (grant_push),
    .grant_id    (grant_id),
    .gnt_valid   (gnt_valid),
    .gnt_id      (gnt_id),
    .gnt_ready   (gnt_ready)
  );

  // Test controls
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_30,
    READY_90,
    READY_BURSTS,
    READY_FRAME0,
    READY_FRAME1
  } ready_pattern_e;

  typedef enum int {
    KEYS_CHARGED,
    KEYS_TIMED
  } key_model_e;

  int             errors = 0;
  ready_pattern_e ready_pattern = READY_ALWAYS;
  key_model_e     key_model = KEYS_CHARGED;
  int             push_percent = 100;
  int             cand_percent = 100;

  function automatic string pattern_name(ready_pattern_e pattern);
    case (pattern)
      READY_ALWAYS: return "ready always";
      READY_RANDOM: return "ready random";
      READY_30:     return "ready 30%";
      READY_90:     return "ready 90%";
      READY_BURSTS: return "ready in bursts";
      READY_FRAME0: return "ready in bank 0 frames";
      default:      return "ready between bank 0 frames";
    endcase
  endfunction

  function automatic logic [KEY_BITS-1:0] later_key(logic [KEY_BITS-1:0] a, logic [KEY_BITS-1:0] b);
    return esh_pkg::key_earlier(a, b) ? b : a;
  endfunction

  // Bank models
  // A bank shows its root in the cycle before its frame, registers grant_allow
  // there and pushes the grant in its frame. After a grant the next root is no
  // earlier than the one granted. Charged keys move on by 4 to 7 per grant, and
  // timed keys follow now - key_lag as the heap of a backlogged bank does.
  logic [BANKS-1:0][KEY_BITS-1:0] root_key = '0;
  logic [BANKS-1:0]               allow_sampled = '0;
  int unsigned                    key_lag [BANKS];
  int unsigned                    sequence_number [BANKS];
  int unsigned                    grants_out [2];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!frame[bank]) begin
        allow_sampled[bank] <= grant_allow[bank];
      end
      if (grant_allow[bank] && (frame[bank] || !cand_valid[bank])) begin
        $error("grant_allow to bank %0d outside the cycle before its frame", bank);
        errors++;
      end
    end
  end

  always @(negedge clk) begin
    grant_push <= '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      cand_valid[bank] <= !rst && !frame[bank] && ($urandom_range(99) < cand_percent);
      cand_key[bank] <= root_key[bank];
      if (frame[bank] && allow_sampled[bank] && ($urandom_range(99) < push_percent)) begin
        grant_push[bank] <= 1'b1;
        grant_id[bank] <= esh_pkg::ID_BITS'({sequence_number[bank], 1'(bank)});
        sequence_number[bank] = sequence_number[bank] + 1;
        if (key_model == KEYS_TIMED) begin
          root_key[bank] = later_key(root_key[bank], now - KEY_BITS'(key_lag[bank]));
        end else begin
          root_key[bank] = root_key[bank] + KEY_BITS'(4 + $urandom_range(3));
        end
      end
    end
    case (ready_pattern)
      READY_ALWAYS: gnt_ready <= 1'b1;
      READY_RANDOM: gnt_ready <= $urandom_range(1);
      READY_30:     gnt_ready <= ($urandom_range(99) < 30);
      READY_90:     gnt_ready <= ($urandom_range(99) < 90);
      READY_BURSTS: gnt_ready <= ((cycle % 40) >= 25);
      READY_FRAME0: gnt_ready <= frame[0];
      default:      gnt_ready <= !frame[0];
    endcase
  end

  // Reference queue of grants pushed and not yet taken
  logic [esh_pkg::ID_BITS-1:0] expected [$];

  // Set while the early bank's root must stay earlier than the late bank's
  logic watch_order = 1'b0;
  int   early_bank = 0;
  int   late_bank = 0;

  always @(posedge clk) begin
    if (rst && gnt_valid) begin
      $error("gnt_valid high in reset");
      errors++;
    end
    if (!rst) begin
      if (gnt_valid && gnt_ready) begin
        if (expected.size() == 0) begin
          $error("grant %0d with none pushed", gnt_id);
          errors++;
        end else begin
          if (gnt_id != expected[0]) begin
            $error("grant %0d, expected %0d", gnt_id, expected[0]);
            errors++;
          end
          void'(expected.pop_front());
        end
        grants_out[gnt_id[0]]++;
      end
      if ($countones(grant_push) > 1) begin
        $error("both banks pushed in one cycle");
        errors++;
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_push[bank]) begin
          expected.push_back(grant_id[bank]);
        end
      end
      if (expected.size() > DEPTH) begin
        $error("FIFO overflow: %0d grants held", expected.size());
        errors++;
      end
    end
    if (watch_order && !esh_pkg::key_earlier(root_key[early_bank], root_key[late_bank])) begin
      $error("bank %0d root no longer earlier than bank %0d", early_bank, late_bank);
      errors++;
      watch_order = 1'b0;
    end
  end

  // Grants leaving per bank over a run
  int unsigned phase_grants [2];

  task automatic run_phase(input string name, input ready_pattern_e pattern, input int cycles);
    int unsigned start [2];
    ready_pattern = pattern;
    start = grants_out;
    repeat (cycles) @(posedge clk);
    for (int bank = 0; bank < 2; bank++) begin
      phase_grants[bank] = grants_out[bank] - start[bank];
    end
    if (BANKS == 2) begin
      $display("%s, %s: %0d grants from bank 0, %0d from bank 1 in %0d cycles",
               name, pattern_name(pattern), phase_grants[0], phase_grants[1], cycles);
    end else begin
      $display("%s, %s: %0d grants in %0d cycles", name, pattern_name(pattern), phase_grants[0], cycles);
    end
  endtask

  function automatic void expect_at_least(string name, int unsigned grants, int unsigned least);
    if (grants < least) begin
      $error("%s: %0d grants, expected at least %0d", name, grants, least);
      errors++;
    end
  endfunction

  // Tests
  task automatic test_enable_gate();
    ready_pattern = READY_ALWAYS;
    repeat (20) @(posedge clk);
    if (grants_out[0] + grants_out[1] != 0) begin
      $error("test_enable_gate: grants before enable");
      errors++;
    end
  endtask

  // Two banks fill every cycle, one bank every frame
  task automatic test_full_rate();
    run_phase("test_full_rate", READY_ALWAYS, 2000);
    expect_at_least("test_full_rate", phase_grants[0] + phase_grants[1], BANKS == 2 ? 1990 : 995);
  endtask

  task automatic test_half_rate_one_bank();
    foreach (phase_grants[i]) phase_grants[i] = 0;
    for (int alignment = 0; alignment < 2; alignment++) begin
      run_phase("test_half_rate_one_bank", alignment ? READY_FRAME1 : READY_FRAME0, 2000);
      expect_at_least("test_half_rate_one_bank", phase_grants[0], 995);
    end
  endtask

  // Banks of the same charge share the drain, in every window of 1,000 cycles
  task automatic test_half_rate_equal_banks();
    int unsigned total;
    key_model = KEYS_CHARGED;
    root_key[1] = root_key[0];
    for (int alignment = 0; alignment < 2; alignment++) begin
      for (int window = 0; window < 3; window++) begin
        run_phase("test_half_rate_equal_banks", alignment ? READY_FRAME1 : READY_FRAME0, 1000);
        total = phase_grants[0] + phase_grants[1];
        expect_at_least("test_half_rate_equal_banks", total, 495);
        if (phase_grants[0] * 10 < total * 4 || phase_grants[1] * 10 < total * 4) begin
          $error("test_half_rate_equal_banks: split outside 40%% to 60%%");
          errors++;
        end
      end
    end
  endtask

  // The early bank's roots lie 4,095 ticks behind now and the late bank's at
  // now, both always shown. Once the FIFO has filled, the last place must go
  // to the early bank in every turn, so the late bank gets nothing.
  task automatic test_half_rate_earlier_bank();
    key_model = KEYS_TIMED;
    for (int early = 0; early < 2; early++) begin
      for (int alignment = 0; alignment < 2; alignment++) begin
        early_bank = early;
        late_bank = 1 - early;
        key_lag[early_bank] = 4095;
        key_lag[late_bank] = 0;
        root_key[early_bank] = now - KEY_BITS'(4095);
        root_key[late_bank] = now;
        watch_order = 1'b1;

        // Fill, and let the grants of the run before leave
        ready_pattern = alignment ? READY_FRAME1 : READY_FRAME0;
        repeat (32) @(posedge clk);

        run_phase($sformatf("test_half_rate_earlier_bank, early bank %0d", early_bank),
                  ready_pattern, 3000);
        if (phase_grants[late_bank] != 0) begin
          $error("test_half_rate_earlier_bank: late bank %0d got %0d grants while bank %0d was earlier",
                 late_bank, phase_grants[late_bank], early_bank);
          errors++;
        end
        expect_at_least("test_half_rate_earlier_bank", phase_grants[early_bank], 1495);
      end
    end
    watch_order = 1'b0;
    key_model = KEYS_CHARGED;
    root_key[late_bank] = root_key[early_bank];
  endtask

  task automatic test_ready_patterns();
    run_phase("test_ready_patterns", READY_RANDOM, 3000);
    run_phase("test_ready_patterns", READY_30, 3000);
    run_phase("test_ready_patterns", READY_90, 3000);
    run_phase("test_ready_patterns", READY_BURSTS, 3000);
  endtask

  // Banks that skip frames or lose their candidate
  task automatic test_irregular_banks();
    push_percent = 70;
    cand_percent = 60;
    run_phase("test_irregular_banks", READY_RANDOM, 3000);
    run_phase("test_irregular_banks", READY_30, 3000);
    push_percent = 100;
    cand_percent = 100;
  endtask

  // Reset with grants held, then drain
  task automatic test_reset_held();
    ready_pattern = READY_30;
    repeat (37) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    expected.delete();
    repeat (7) @(posedge clk);
    rst <= 1'b0;
    run_phase("test_reset_held", READY_90, 1000);
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    test_enable_gate();
    enable <= 1'b1;

    test_full_rate();
    if (BANKS == 2) begin
      test_half_rate_equal_banks();
      test_half_rate_earlier_bank();
    end else begin
      test_half_rate_one_bank();
      $display("test_half_rate_equal_banks: skipped at one bank");
      $display("test_half_rate_earlier_bank: skipped at one bank");
    end
    test_ready_patterns();
    test_irregular_banks();
    test_reset_held();

    enable <= 1'b0;
    ready_pattern = READY_ALWAYS;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d grants never left", expected.size());
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
