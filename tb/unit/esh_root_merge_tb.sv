`timescale 1ns/1ps

// Root merge unit testbench
module esh_root_merge_tb;

  localparam int BANKS = 2;
  localparam int DEPTH = esh_pkg::GRANT_FIFO_DEPTH;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable = 1'b0;

  always #0.4345 clk = !clk;

  logic [BANKS-1:0]                        frame;
  logic [BANKS-1:0]                        cand_valid = '0;
  logic [BANKS-1:0][esh_pkg::KEY_BITS-1:0] cand_key = '0;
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
  int  errors = 0;
  int  ready_mode = 0;
  int  push_percent = 100;
  int  cand_percent = 100;
  int  cycle = 0;

  // Bank models with the bank timing: a bank shows its candidate in the cycle
  // before its frame, registers grant_allow there, and pushes in the frame. Its root
  // key moves on by a charge at every grant.
  logic [BANKS-1:0][esh_pkg::KEY_BITS-1:0] root_key = '0;
  logic [BANKS-1:0]                        allow_sampled = '0;
  int unsigned sequence_number [BANKS];
  int unsigned grants_out [BANKS];

  always @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!frame[bank]) begin
        allow_sampled[bank] <= grant_allow[bank];
      end
      if (grant_allow[bank] && (frame[bank] || !cand_valid[bank])) begin
        $error("grant_allow outside the cycle before the frame");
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
        root_key[bank] = root_key[bank] + 18'(4 + $urandom_range(3));
      end
    end
    case (ready_mode)
      0: gnt_ready <= $urandom_range(1);
      1: gnt_ready <= ($urandom_range(99) < 30);
      2: gnt_ready <= ($urandom_range(99) < 90);
      3: gnt_ready <= cycle[0];
      4: gnt_ready <= 1'b1;
      default: gnt_ready <= ((cycle % 40) >= 25);
    endcase
  end

  // Reference queue of grants pushed and not yet taken
  logic [esh_pkg::ID_BITS-1:0] expected [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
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
      if (grant_push[0] && grant_push[1]) begin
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
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $fatal(1);
  end

  task automatic run_phase(input string name, input int mode, input int cycles,
                           output int unsigned bank0, output int unsigned bank1);
    int unsigned start0;
    int unsigned start1;
    ready_mode = mode;
    start0 = grants_out[0];
    start1 = grants_out[1];
    repeat (cycles) @(posedge clk);
    bank0 = grants_out[0] - start0;
    bank1 = grants_out[1] - start1;
    $display("%s: %0d grants from bank 0, %0d from bank 1 in %0d cycles", name, bank0, bank1, cycles);
  endtask

  int unsigned bank0;
  int unsigned bank1;

  initial begin
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // Nothing leaves before the merge is enabled
    ready_mode = 4;
    repeat (20) @(posedge clk);
    if (grants_out[0] + grants_out[1] != 0) begin
      $error("grants before enable");
      errors++;
    end
    enable <= 1'b1;

    run_phase("ready always", 4, 2000, bank0, bank1);
    if (bank0 + bank1 < 1990) begin
      $error("one grant per cycle not reached");
      errors++;
    end

    run_phase("ready random", 0, 3000, bank0, bank1);
    run_phase("ready 30%", 1, 3000, bank0, bank1);
    run_phase("ready 90%", 2, 3000, bank0, bank1);
    run_phase("ready in bursts", 5, 3000, bank0, bank1);

    // Every second cycle: the spare place must not go to one bank for good
    run_phase("ready every second cycle", 3, 4000, bank0, bank1);
    if (bank0 * 10 < (bank0 + bank1) * 4 || bank1 * 10 < (bank0 + bank1) * 4 || bank0 + bank1 < 1990) begin
      $error("a bank starves with ready every second cycle");
      errors++;
    end

    // Banks that skip frames or lose their candidate
    push_percent = 70;
    cand_percent = 60;
    run_phase("irregular banks, ready random", 0, 3000, bank0, bank1);
    run_phase("irregular banks, ready 30%", 1, 3000, bank0, bank1);
    push_percent = 100;
    cand_percent = 100;

    // Reset with grants held, then drain
    ready_mode = 1;
    repeat (37) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    expected.delete();
    repeat (7) @(posedge clk);
    rst <= 1'b0;
    run_phase("after reset, ready 90%", 2, 1000, bank0, bank1);

    enable <= 1'b0;
    ready_mode = 4;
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
