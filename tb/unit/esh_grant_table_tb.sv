// Unit testbench of the grant table against a queue model
`timescale 1ns/1ps

module esh_grant_table_tb;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  localparam int INDEX_BITS = esh_pkg::index_bits(BANKS);
  localparam int DEPTH = esh_pkg::GRANT_TABLE_DEPTH;
  localparam int WATCHDOG_CYCLES = 50000;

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
  logic                  rst = 1'b1;
  logic                  push = 1'b0;
  logic [INDEX_BITS-1:0] push_index = '0;
  logic [31:0]           push_key = '0;
  logic [5:0]            push_profile = '0;
  logic                  pop = 1'b0;
  logic                  head_valid;
  logic [INDEX_BITS-1:0] head_index;
  logic [31:0]           head_key;
  logic [5:0]            head_profile;
  logic                  head_removed;
  logic [$clog2(DEPTH):0] count;
  logic [INDEX_BITS-1:0] root_index = '0;
  logic                  root_hit;
  logic [INDEX_BITS-1:0] event_index = '0;
  logic                  event_hit;
  logic                  mark_removed = 1'b0;
  logic [INDEX_BITS-1:0] mark_index = '0;
  logic                  patch = 1'b0;
  logic [INDEX_BITS-1:0] patch_index = '0;
  logic [5:0]            patch_profile = '0;

  logic scan_en = 1'b0;

  esh_grant_table #(
    .INDEX_BITS (INDEX_BITS),
    .DEPTH      (DEPTH)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .push          (push),
    .push_index    (push_index),
    .push_key      (push_key),
    .push_profile  (push_profile),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_key      (head_key),
    .head_profile  (head_profile),
    .head_removed  (head_removed),
    .count         (count),
    .root_index    (root_index),
    .root_hit      (root_hit),
    .event_index   (event_index),
    .event_hit     (event_hit),
    .mark_removed  (mark_removed),
    .mark_index    (mark_index),
    .patch         (patch),
    .patch_index   (patch_index),
    .patch_profile (patch_profile),
    .scan_en       (scan_en)
  );

  // ---------------------------------------------------------------------
  // Model

  typedef struct {
    logic [INDEX_BITS-1:0] index;
    logic [31:0]           key;
    logic [5:0]            profile;
    bit                    removed;
  } entry_t;

  entry_t model [$];
  bit     model_known = 0;
  int     errors = 0;
  int     pushes = 0;
  int     patched_entries = 0;

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 40) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  // Applies the inputs sampled at a clock edge
  function automatic void model_clock();
    entry_t incoming;
    if (rst) begin
      model.delete();
      model_known = 1;
      return;
    end
    if (!model_known) begin
      return;
    end
    foreach (model[i]) begin
      if (mark_removed && model[i].index == mark_index) begin
        model[i].removed = 1;
      end
      if (patch && model[i].index == patch_index) begin
        model[i].profile = patch_profile;
        patched_entries++;
      end
    end
    if (pop) begin
      if (model.size() == 0) begin
        fail("bench popped an empty table");
      end else begin
        void'(model.pop_front());
      end
    end
    if (push) begin
      incoming.index = push_index;
      incoming.key = push_key;
      incoming.profile = (patch && patch_index == push_index) ? patch_profile : push_profile;
      incoming.removed = 0;
      model.push_back(incoming);
      pushes++;
      if (model.size() > DEPTH) begin
        fail("bench overfilled the table");
      end
    end
  endfunction

  function automatic bit model_holds(logic [INDEX_BITS-1:0] index);
    foreach (model[i]) begin
      if (model[i].index == index) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Outputs of the current cycle against the model
  function automatic void check_outputs();
    bit expected_event_hit;
    if (!model_known) begin
      return;
    end
    if (count !== ($clog2(DEPTH)+1)'(model.size())) begin
      fail($sformatf("count %0d, expected %0d", count, model.size()));
    end
    if (head_valid !== (model.size() != 0)) begin
      fail($sformatf("head_valid %b with %0d entries", head_valid, model.size()));
    end
    if (model.size() != 0) begin
      if (head_index !== model[0].index || head_key !== model[0].key
          || head_profile !== model[0].profile || head_removed !== model[0].removed) begin
        fail($sformatf("head index %0d key %h profile %0d removed %b, expected %0d %h %0d %b",
                       head_index, head_key, head_profile, head_removed,
                       model[0].index, model[0].key, model[0].profile, model[0].removed));
      end
    end
    if (root_hit !== model_holds(root_index)) begin
      fail($sformatf("root_hit %b for index %0d", root_hit, root_index));
    end
    expected_event_hit = model_holds(event_index) || (push && push_index == event_index);
    if (event_hit !== expected_event_hit) begin
      fail($sformatf("event_hit %b for index %0d", event_hit, event_index));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Drivers

  // Inputs are set after a falling edge, checked once they settle, and
  // taken by the model at the rising edge.
  task automatic tick();
    #0.05;
    check_outputs();
    @(posedge clk);
    model_clock();
    @(negedge clk);
    push = 1'b0;
    pop = 1'b0;
    patch = 1'b0;
    mark_removed = 1'b0;
  endtask

  task automatic reset_table();
    pushes = 0;
    patched_entries = 0;
    rst = 1'b1;
    repeat (2) tick();
    rst = 1'b0;
  endtask

  task automatic set_push(int index, logic [31:0] key, int profile);
    push = 1'b1;
    push_index = INDEX_BITS'(index);
    push_key = key;
    push_profile = 6'(profile);
  endtask

  task automatic set_patch(int index, int profile);
    patch = 1'b1;
    patch_index = INDEX_BITS'(index);
    patch_profile = 6'(profile);
  endtask

  task automatic push_entry(int index, logic [31:0] key, int profile);
    set_push(index, key, profile);
    tick();
  endtask

  task automatic patch_entries(int index, int profile);
    set_patch(index, profile);
    tick();
  endtask

  // Head against values given by the test itself, then popped
  task automatic pop_expect(int index, logic [31:0] key, int profile);
    #0.1;
    if (!head_valid || head_index != INDEX_BITS'(index) || head_key != key || head_profile != 6'(profile)) begin
      fail($sformatf("head valid %b index %0d key %h profile %0d, test expects %0d %h %0d",
                     head_valid, head_index, head_key, head_profile, index, key, profile));
    end
    pop = 1'b1;
    tick();
  endtask

  task automatic drain_table();
    while (model.size() != 0) begin
      pop = 1'b1;
      tick();
    end
  endtask

  // Root and event lookups at an index, checked every cycle by the model
  task automatic look_at(int index);
    root_index = INDEX_BITS'(index);
    event_index = INDEX_BITS'(index);
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Push alone: every slot written with new values over several laps
  task automatic test_push();
    reset_table();
    for (int lap = 0; lap < 3; lap++) begin
      for (int i = 0; i < DEPTH; i++) begin
        look_at(100 * lap + i);
        push_entry(100 * lap + i, {8'(lap), 24'(i * 977)}, (lap * 7 + i) % 64);
      end
      if (count != ($clog2(DEPTH)+1)'(DEPTH)) begin
        fail($sformatf("push: count %0d after %0d pushes", count, DEPTH));
      end
      for (int i = 0; i < DEPTH; i++) begin
        pop_expect(100 * lap + i, {8'(lap), 24'(i * 977)}, (lap * 7 + i) % 64);
      end
    end

    // Pointers away from zero, with push and pop in one cycle, full or not
    for (int i = 0; i < 11; i++) begin
      push_entry(500 + i, 32'(i), i);
    end
    for (int i = 0; i < 5; i++) begin
      pop = 1'b1;
      tick();
    end
    for (int i = 0; i < 40; i++) begin
      set_push(600 + i, 32'hA000_0000 + 32'(i), 63 - i % 64);
      pop = (model.size() == DEPTH) || (i % 3 == 0);
      tick();
    end
    drain_table();
    $display("push: %0d entries pushed and read back", pushes);
  endtask

  // Patch alone, on an entry that waits behind others, then at the head
  task automatic test_patch_outstanding();
    reset_table();
    look_at(7);
    push_entry(3, 32'h0000_1111, 1);
    push_entry(4, 32'h0000_2222, 2);
    push_entry(7, 32'h0000_3333, 5);
    push_entry(9, 32'h0000_4444, 6);
    repeat (3) tick();
    patch_entries(7, 41);
    repeat (3) tick();
    pop_expect(3, 32'h0000_1111, 1);
    pop_expect(4, 32'h0000_2222, 2);
    pop_expect(7, 32'h0000_3333, 41);
    patch_entries(9, 12);
    pop_expect(9, 32'h0000_4444, 12);
    $display("patch_outstanding: done");
  endtask

  // Patch of an index with no valid entry, including one just popped
  task automatic test_patch_absent();
    reset_table();
    push_entry(20, 32'h0002_0000, 10);
    push_entry(21, 32'h0002_0001, 11);
    push_entry(22, 32'h0002_0002, 12);
    pop_expect(20, 32'h0002_0000, 10);
    look_at(20);
    patch_entries(20, 33);
    patch_entries(25, 34);
    patch_entries(0, 35);
    tick();
    pop_expect(21, 32'h0002_0001, 11);
    pop_expect(22, 32'h0002_0002, 12);

    // The slot of the popped entry is written again and keeps the new profile
    for (int i = 0; i < DEPTH; i++) begin
      push_entry(20, 32'h0003_0000 + 32'(i), i % 64);
      pop = 1'b1;
      tick();
    end
    $display("patch_absent: done");
  endtask

  // Several entries of one index are patched, other indices are not
  task automatic test_patch_several();
    reset_table();
    look_at(30);
    for (int i = 0; i < 12; i++) begin
      push_entry((i % 3 == 0) ? 30 : 31 + i, 32'h0004_0000 + 32'(i), 20 + i);
    end
    patch_entries(30, 50);
    patch_entries(31 + 4, 51);
    for (int i = 0; i < 12; i++) begin
      int expected_profile;
      expected_profile = (i % 3 == 0) ? 50 : ((i == 4) ? 51 : 20 + i);
      pop_expect((i % 3 == 0) ? 30 : 31 + i, 32'h0004_0000 + 32'(i), expected_profile);
    end
    if (patched_entries != 5) begin
      fail($sformatf("patch_several: model patched %0d entries, expected 5", patched_entries));
    end
    $display("patch_several: done");
  endtask

  // Patch in the cycle of a push of the same index, and of another index
  task automatic test_patch_with_push();
    reset_table();
    look_at(40);
    push_entry(40, 32'h0005_0000, 1);
    push_entry(41, 32'h0005_0001, 2);
    set_push(40, 32'h0005_0002, 3);
    set_patch(40, 60);
    tick();
    set_push(42, 32'h0005_0003, 4);
    set_patch(41, 61);
    tick();

    // A patch with a push and a pop in one cycle, the popped entry matching
    set_push(41, 32'h0005_0004, 5);
    set_patch(40, 62);
    pop = 1'b1;
    tick();
    pop_expect(41, 32'h0005_0001, 61);
    pop_expect(40, 32'h0005_0002, 62);
    pop_expect(42, 32'h0005_0003, 4);
    pop_expect(41, 32'h0005_0004, 5);

    // Full table: the pushed entry takes the slot of the popped one
    for (int i = 0; i < DEPTH; i++) begin
      push_entry(43, 32'h0006_0000 + 32'(i), 8);
    end
    set_push(43, 32'h0006_1000, 9);
    set_patch(43, 63);
    pop = 1'b1;
    tick();
    for (int i = 1; i < DEPTH; i++) begin
      pop_expect(43, 32'h0006_0000 + 32'(i), 63);
    end
    pop_expect(43, 32'h0006_1000, 63);
    $display("patch_with_push: done");
  endtask

  // Reset with entries held and the pointers away from zero
  task automatic test_reset();
    reset_table();
    for (int i = 0; i < 9; i++) begin
      push_entry(50 + i, 32'h0007_0000 + 32'(i), i);
    end
    repeat (4) begin
      pop = 1'b1;
      tick();
    end
    look_at(55);
    rst = 1'b1;
    set_push(55, 32'h0007_1000, 30);
    tick();
    rst = 1'b0;
    #0.1;
    if (head_valid || count != '0 || root_hit || event_hit) begin
      fail($sformatf("reset left an entry: valid %b count %0d root %b event %b", head_valid, count, root_hit, event_hit));
    end
    patch_entries(55, 31);
    tick();
    push_entry(60, 32'h0007_2000, 40);
    push_entry(55, 32'h0007_2001, 41);
    patch_entries(55, 42);
    pop_expect(60, 32'h0007_2000, 40);
    pop_expect(55, 32'h0007_2001, 42);
    $display("reset: done");
  endtask

  // Random pushes, pops, patches and marks on a few indices
  task automatic test_random();
    reset_table();
    for (int step = 0; step < 6000; step++) begin
      if ($urandom_range(2, 0) != 0) begin
        set_push($urandom_range(7, 0), $urandom(), $urandom_range(63, 0));
      end
      pop = model.size() != 0 && (model.size() + int'(push) > DEPTH || $urandom_range(2, 0) == 0);
      if ($urandom_range(5, 0) == 0) begin
        set_patch($urandom_range(8, 0), $urandom_range(63, 0));
      end
      if ($urandom_range(7, 0) == 0) begin
        mark_removed = 1'b1;
        mark_index = INDEX_BITS'($urandom_range(8, 0));
      end
      look_at($urandom_range(8, 0));
      tick();
    end
    drain_table();
    $display("random: %0d pushes, %0d entries patched", pushes, patched_entries);
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    $display("%0d-bit tunnel index", INDEX_BITS);
    @(negedge clk);
    test_push();
    test_patch_outstanding();
    test_patch_absent();
    test_patch_several();
    test_patch_with_push();
    test_reset();
    test_random();
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
