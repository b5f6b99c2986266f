// Unit testbench of the tunnel-state write buffer, SRAM writes and held root word
`timescale 1ns/1ps

module esh_tunnel_state_tb;

  // Heap banks, 2 unless the build gives ESH_BANKS
`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  localparam int INDEX_BITS = esh_pkg::index_bits(BANKS);
  localparam int WORDS = 2 ** INDEX_BITS;
  localparam int MACROS = WORDS / 2048;
  localparam int BUFFER_DEPTH = 8;
  localparam int WATCHDOG_CYCLES = 60000;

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
  logic                  frame = 1'b0;
  logic                  sweep_done;
  logic                  read = 1'b0;
  logic [INDEX_BITS-1:0] read_index = '0;
  logic                  read_slot;
  logic [38:0]           read_word;
  logic                  root_valid = 1'b0;
  logic [INDEX_BITS-1:0] root_index = '0;
  logic                  root_moved = 1'b0;
  logic                  insert_started = 1'b0;
  logic [INDEX_BITS-1:0] insert_index = '0;
  logic [38:0]           insert_word = '0;
  logic [38:0]           root_word;
  logic                  prefetch_busy;
  logic                  force_frame;
  logic                  force_next;
  logic                  write0 = 1'b0;
  logic [INDEX_BITS-1:0] write0_index = '0;
  logic [38:0]           write0_word = '0;
  logic                  write1 = 1'b0;
  logic [INDEX_BITS-1:0] write1_index = '0;
  logic [38:0]           write1_word = '0;
  logic [$clog2(BUFFER_DEPTH):0] buffer_count;
  logic                  root_write_pending;
  logic [INDEX_BITS-1:0] idle_index;
  logic                  idle_due;

  logic scan_en = 1'b0;

  esh_tunnel_state #(
    .INDEX_BITS   (INDEX_BITS),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .frame              (frame),
    .sweep_done         (sweep_done),
    .read_requests      ({2'b00, read}),
    .read_kinds         (3'b001),
    .read               (read),
    .read_index         (read_index),
    .read_slot          (read_slot),
    .read_word          (read_word),
    .root_valid         (root_valid),
    .root_index         (root_index),
    .root_moved         (root_moved),
    .insert_started     (insert_started),
    .insert_index       (insert_index),
    .insert_word        (insert_word),
    .root_word          (root_word),
    .prefetch_busy      (prefetch_busy),
    .force_frame        (force_frame),
    .force_next         (force_next),
    .waited_out         (),
    .write0             (write0),
    .write0_index       (write0_index),
    .write0_word        (write0_word),
    .write1             (write1),
    .write1_index       (write1_index),
    .write1_word        (write1_word),
    .buffer_count       (buffer_count),
    .root_write_pending (root_write_pending),
    .idle_index         (idle_index),
    .idle_due           (idle_due),
    .idle_taken         (1'b0),
    .scan_en            (scan_en)
  );

  // SRAM ports, seen at the macros
  logic [MACROS-1:0] ram_enable;
  logic [MACROS-1:0] ram_write;
  logic [10:0]       ram_address [MACROS];
  logic [38:0]       ram_write_data [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_ram_port
    assign ram_enable[m] = dut.g_macro[m].u_ram.enable;
    assign ram_write[m] = dut.g_macro[m].u_ram.write;
    assign ram_address[m] = dut.g_macro[m].u_ram.address;
    assign ram_write_data[m] = dut.g_macro[m].u_ram.write_data;
  end

  // ---------------------------------------------------------------------
  // Model

  // The state writes of one cycle, write1 the newer
  typedef struct {
    bit                    write0;
    logic [INDEX_BITS-1:0] index0;
    logic [38:0]           word0;
    bit                    write1;
    logic [INDEX_BITS-1:0] index1;
    logic [38:0]           word1;
  } writes_t;

  // Newest word of each tunnel, with every write up to the last cycle
  // (latest) and up to the cycle before it (buffered). The buffer and the
  // held root word are one write behind latest.
  logic [38:0] latest [WORDS];
  logic [38:0] buffered [WORDS];
  writes_t     last_writes;
  bit          model_known = 0;

  // Last cycle's reads, prefetch and insert
  bit                    read_issued_q = 0;
  logic [INDEX_BITS-1:0] read_index_q;
  bit                    prefetch_q = 0;
  bit                    insert_q = 0;
  logic [INDEX_BITS-1:0] insert_index_q;
  logic [INDEX_BITS-1:0] root_index_q;
  bit                    root_known = 0;

  int errors = 0;
  int reads_checked = 0;
  int ram_writes_checked = 0;
  int root_checks = 0;

  function automatic void fail(string message);
    $error("cycle %0d: %s", cycle, message);
    errors++;
    if (errors > 40) begin
      $display("BENCH FAIL %0d errors, stopped", errors);
      $fatal(1, "too many errors");
    end
  endfunction

  function automatic void apply_writes(ref logic [38:0] words [WORDS], input writes_t writes);
    if (writes.write0) begin
      words[writes.index0] = writes.word0;
    end
    if (writes.write1) begin
      words[writes.index1] = writes.word1;
    end
  endfunction

  function automatic bit writes_hit(writes_t writes, logic [INDEX_BITS-1:0] index);
    return (writes.write0 && writes.index0 == index) || (writes.write1 && writes.index1 == index);
  endfunction

  // Applies the inputs sampled at a clock edge
  function automatic void model_clock(writes_t writes, bit read_issued, bit prefetch);
    if (rst) begin
      foreach (latest[i]) begin
        latest[i] = '0;
        buffered[i] = '0;
      end
      last_writes = '{default: '0};
      read_issued_q = 0;
      prefetch_q = 0;
      insert_q = 0;
      root_known = 0;
      model_known = 1;
      return;
    end
    if (!model_known) begin
      return;
    end
    apply_writes(buffered, last_writes);
    apply_writes(latest, writes);
    last_writes = writes;
    read_issued_q = read_issued;
    read_index_q = read_index;
    prefetch_q = prefetch;
    insert_q = insert_started;
    insert_index_q = insert_index;
    root_index_q = root_index;
  endfunction

  // Outputs of the current cycle against the model
  function automatic void check_outputs();
    int tunnel;
    bit fresh;
    bit expected_pending;
    logic [38:0] expected_root;
    if (!model_known) begin
      return;
    end

    // A read returns the newest word, whether it is in the write register,
    // the buffer or the SRAM
    if (read_issued_q) begin
      reads_checked++;
      if (read_word !== latest[read_index_q]) begin
        fail($sformatf("read of tunnel %0d gave %h, expected %h", read_index_q, read_word, latest[read_index_q]));
      end
    end

    // A buffer entry leaves with the newest word that reached the buffer
    for (int m = 0; m < MACROS; m++) begin
      if (sweep_done && ram_enable[m] && ram_write[m]) begin
        tunnel = 2048 * m + int'(ram_address[m]);
        ram_writes_checked++;
        if (ram_write_data[m] !== buffered[tunnel]) begin
          fail($sformatf("SRAM write of tunnel %0d with %h, expected %h", tunnel, ram_write_data[m],
                         buffered[tunnel]));
        end
      end
    end

    // The root word is loaded by a prefetch or by an insert of the root, and
    // then follows the root's writes one cycle late, which root_write_pending
    // shows.
    fresh = (prefetch_q && root_index == root_index_q) || (insert_q && insert_index_q == root_index);
    expected_pending = writes_hit(last_writes, root_index) && !prefetch_q && !(insert_q && insert_index_q == root_index);
    if (root_write_pending !== expected_pending) begin
      fail($sformatf("root_write_pending %b, expected %b", root_write_pending, expected_pending));
    end
    if (fresh) begin
      root_known = 1;
    end else if (root_index != root_index_q) begin
      root_known = 0;
    end
    if (root_known) begin
      root_checks++;
      expected_root = expected_pending ? buffered[root_index] : latest[root_index];
      if (root_word !== expected_root) begin
        fail($sformatf("root word of tunnel %0d %h, expected %h%s", root_index, root_word, expected_root,
                       expected_pending ? " (write pending)" : ""));
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Drivers

  // Inputs are set after a falling edge, checked once they settle, and
  // taken by the model at the rising edge. The frame alternates every cycle.
  task automatic tick();
    writes_t writes;
    bit      read_issued;
    bit      prefetch;
    #0.05;
    check_outputs();
    writes = '{write0, write0_index, write0_word, write1, write1_index, write1_word};
    read_issued = read && read_slot;
    prefetch = prefetch_busy;
    @(posedge clk);
    model_clock(writes, read_issued, prefetch);
    @(negedge clk);
    write0 = 1'b0;
    write1 = 1'b0;
    read = 1'b0;
    root_moved = 1'b0;
    insert_started = 1'b0;
    frame = !frame;
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // Until the coming cycle has the given frame
  task automatic align(bit value);
    if (frame != value) begin
      tick();
    end
  endtask

  task automatic reset_state();
    reads_checked = 0;
    ram_writes_checked = 0;
    root_checks = 0;
    rst = 1'b1;
    root_valid = 1'b0;
    ticks(3);
    rst = 1'b0;
    while (!sweep_done) begin
      tick();
    end
  endtask

  function automatic logic [38:0] random_word();
    return 39'({$urandom(), $urandom()});
  endfunction

  // Room in the buffer for the writes of one cycle
  task automatic wait_room(int writes);
    while (int'(buffer_count) + writes > BUFFER_DEPTH) begin
      tick();
    end
  endtask

  task automatic set_write(int port, int index, logic [38:0] word);
    if (port == 0) begin
      write0 = 1'b1;
      write0_index = INDEX_BITS'(index);
      write0_word = word;
    end else begin
      write1 = 1'b1;
      write1_index = INDEX_BITS'(index);
      write1_word = word;
    end
  endtask

  task automatic write_tunnel(int port, int index, logic [38:0] word);
    wait_room(1);
    set_write(port, index, word);
    tick();
  endtask

  // Issued in the first slot B that is free
  task automatic read_tunnel(int index);
    bit issued;
    issued = 0;
    while (!issued) begin
      read = 1'b1;
      read_index = INDEX_BITS'(index);
      #0.05;
      issued = read_slot;
      tick();
    end
  endtask

  task automatic wait_empty();
    int limit;
    limit = 0;
    while (buffer_count != '0) begin
      tick();
      limit++;
      if (limit > 100) begin
        fail("write buffer did not drain");
        return;
      end
    end
  endtask

  // Replace-top or remove-top in a frame, the new root prefetched in slot B
  task automatic move_root(int index);
    align(1'b1);
    root_moved = 1'b1;
    tick();
    root_index = INDEX_BITS'(index);
    root_valid = 1'b1;
    tick();
  endtask

  // Insert in a frame whose tunnel becomes the root in the next cycle
  task automatic insert_root(int index, logic [38:0] word);
    align(1'b1);
    insert_started = 1'b1;
    insert_index = INDEX_BITS'(index);
    insert_word = word;
    tick();
    root_index = INDEX_BITS'(index);
    root_valid = 1'b1;
  endtask

  task automatic expect_root(logic [38:0] word);
    #0.05;
    if (root_word !== word) begin
      fail($sformatf("root word %h, test expects %h", root_word, word));
    end
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // New entries from each port alone and from both in one cycle, over
  // every buffer slot, read back from the buffer and from the SRAM
  task automatic test_append();
    reset_state();
    for (int i = 0; i < 12; i++) begin
      write_tunnel(0, 100 + i, random_word());
    end
    for (int i = 0; i < 12; i++) begin
      write_tunnel(1, 120 + i, random_word());
    end
    for (int i = 0; i < 12; i++) begin
      wait_room(2);
      set_write(0, 140 + i, random_word());
      set_write(1, 160 + i, random_word());
      tick();
    end
    for (int i = 0; i < 12; i++) begin
      read_tunnel(160 + i);
    end
    wait_empty();
    for (int i = 0; i < 12; i++) begin
      read_tunnel(100 + i);
      read_tunnel(120 + i);
      read_tunnel(140 + i);
    end
    $display("append: %0d reads and %0d SRAM writes checked", reads_checked, ram_writes_checked);
  endtask

  // Writes into an entry already in the buffer, from each port alone and
  // from both ports into two entries
  task automatic test_merge();
    logic [38:0] word;
    reset_state();
    for (int i = 0; i < 5; i++) begin
      write_tunnel(1, 200 + i, random_word());
    end
    write_tunnel(0, 210, 39'h11_1111_1111);
    write_tunnel(0, 210, 39'h22_2222_2222);
    write_tunnel(1, 210, 39'h33_3333_3333);
    read_tunnel(210);
    wait_empty();
    read_tunnel(210);
    if (read_word !== 39'h33_3333_3333) begin
      fail($sformatf("merge: tunnel 210 reads %h after the drain", read_word));
    end

    // Both ports merge in one cycle, then one merges while the other
    // appends, behind older entries that hold the buffer
    for (int i = 0; i < 3; i++) begin
      write_tunnel(0, 226 + i, random_word());
    end
    for (int i = 0; i < 4; i++) begin
      write_tunnel(1, 220 + i, random_word());
    end
    wait_room(2);
    set_write(0, 221, random_word());
    set_write(1, 223, random_word());
    tick();
    wait_room(2);
    set_write(0, 222, random_word());
    set_write(1, 224, random_word());
    tick();
    wait_room(2);
    set_write(0, 225, random_word());
    set_write(1, 223, random_word());
    tick();
    read_tunnel(223);
    wait_empty();
    for (int i = 0; i < 6; i++) begin
      read_tunnel(220 + i);
    end

    // A second write at every offset after the first, including the cycle
    // in which the first leaves the buffer
    for (int offset = 0; offset < 12; offset++) begin
      for (int port = 0; port < 2; port++) begin
        write_tunnel(port, 230 + offset, random_word());
        ticks(offset);
        word = random_word();
        write_tunnel(1 - port, 230 + offset, word);
        wait_empty();
        read_tunnel(230 + offset);
        if (read_word !== word) begin
          fail($sformatf("merge: second write at offset %0d lost", offset));
        end
      end
    end
    $display("merge: %0d reads and %0d SRAM writes checked", reads_checked, ram_writes_checked);
  endtask

  // The held root word takes each root write alone
  task automatic test_held_writes();
    reset_state();
    write_tunnel(0, 300, 39'h0A_0000_0300);
    wait_empty();
    move_root(300);
    ticks(4);
    expect_root(39'h0A_0000_0300);
    set_write(1, 300, 39'h0B_0000_0301);
    tick();
    tick();
    ticks(3);
    expect_root(39'h0B_0000_0301);
    set_write(0, 300, 39'h0C_0000_0302);
    tick();
    ticks(4);
    expect_root(39'h0C_0000_0302);

    // Writes of other tunnels leave it
    set_write(0, 301, random_word());
    set_write(1, 302, random_word());
    tick();
    ticks(4);
    expect_root(39'h0C_0000_0302);

    // Back-to-back root writes from alternate ports, then quiet
    for (int i = 0; i < 10; i++) begin
      wait_room(1);
      set_write(i % 2, 300, random_word());
      tick();
    end
    ticks(6);
    expect_root(latest[300]);
    $display("held_writes: %0d root word checks", root_checks);
  endtask

  // The held root word takes the prefetch of a new root, whose word lies in
  // the SRAM, the buffer or the write register, or is written around the
  // prefetch
  task automatic test_prefetch();
    reset_state();
    for (int i = 0; i < 8; i++) begin
      write_tunnel(0, 400 + i, random_word());
    end
    wait_empty();
    move_root(400);
    ticks(4);
    move_root(401);
    ticks(4);
    expect_root(latest[401]);

    // In the buffer
    for (int i = 0; i < 4; i++) begin
      write_tunnel(1, 410 + i, random_word());
    end
    write_tunnel(0, 402, random_word());
    move_root(402);
    ticks(5);
    expect_root(latest[402]);

    // Written in the frame of the move, in the prefetch slot, in the cycle
    // after it and one cycle later, from each port
    for (int at = 0; at < 4; at++) begin
      for (int port = 0; port < 2; port++) begin
        int tunnel;
        tunnel = 403 + (2 * at + port) % 5;
        wait_empty();
        align(1'b1);
        root_moved = 1'b1;
        if (at == 0) begin
          set_write(port, tunnel, random_word());
        end
        tick();
        root_index = INDEX_BITS'(tunnel);
        if (at == 1) begin
          set_write(port, tunnel, random_word());
        end
        tick();
        if (at == 2) begin
          set_write(port, tunnel, random_word());
        end
        tick();
        if (at == 3) begin
          set_write(port, tunnel, random_word());
        end
        ticks(5);
        expect_root(latest[tunnel]);
      end
    end
    $display("prefetch: %0d root word checks", root_checks);
  endtask

  // The insert register and the held root word take an insert of the root
  task automatic test_insert();
    logic [38:0] word;
    reset_state();
    for (int i = 0; i < 4; i++) begin
      write_tunnel(0, 500 + i, random_word());
    end
    wait_empty();
    move_root(500);
    ticks(3);

    // Word from the SRAM, then two inserts in consecutive frames
    insert_root(501, latest[501]);
    ticks(4);
    expect_root(latest[501]);
    insert_root(502, latest[502]);
    insert_root(503, latest[503]);
    ticks(4);
    expect_root(latest[503]);

    // Word written in the cycle of the insert, as a result is inserted at once
    word = random_word();
    align(1'b1);
    set_write(1, 504, word);
    insert_started = 1'b1;
    insert_index = 11'd504;
    insert_word = word;
    tick();
    root_index = 11'd504;
    ticks(4);
    expect_root(word);

    // Root write in the cycle after the insert
    insert_root(501, latest[501]);
    set_write(0, 501, random_word());
    tick();
    ticks(4);
    expect_root(latest[501]);

    // An insert that does not become the root leaves the held word
    align(1'b1);
    insert_started = 1'b1;
    insert_index = 11'd502;
    insert_word = latest[502];
    tick();
    ticks(4);
    expect_root(latest[501]);
    $display("insert: %0d root word checks", root_checks);
  endtask

  // Reset drops buffered writes, and the sweep clears every word
  task automatic test_reset();
    reset_state();
    for (int i = 0; i < 6; i++) begin
      write_tunnel(0, 600 + i, random_word());
    end
    wait_empty();
    for (int i = 0; i < 6; i++) begin
      write_tunnel(1, 600 + i, random_word());
    end
    reset_state();
    for (int i = 0; i < 6; i++) begin
      read_tunnel(600 + i);
      if (read_word !== '0) begin
        fail($sformatf("reset: tunnel %0d reads %h after the sweep", 600 + i, read_word));
      end
    end
    wait_empty();
    $display("reset: done");
  endtask

  // Eight tunnels low and eight at the top of the index range, which lie
  // in the second SRAM at one bank
  function automatic int tunnel_of(int number);
    return (number < 8) ? 700 + number : WORDS - 16 + number;
  endfunction

  // Random writes, reads, root moves and inserts on a few tunnels
  task automatic test_random();
    int next_root;
    int tunnel;
    reset_state();
    next_root = -1;
    for (int step = 0; step < 8000; step++) begin
      if (next_root >= 0) begin
        root_index = INDEX_BITS'(next_root);
        root_valid = 1'b1;
        next_root = -1;
      end
      if (int'(buffer_count) + 2 <= BUFFER_DEPTH) begin
        if ($urandom_range(2, 0) == 0) begin
          set_write(0, tunnel_of($urandom_range(15, 0)), random_word());
        end
        if ($urandom_range(2, 0) == 0) begin
          tunnel = tunnel_of($urandom_range(15, 0));
          if (!(write0 && write0_index == INDEX_BITS'(tunnel))) begin
            set_write(1, tunnel, random_word());
          end
        end
      end
      if (!frame && $urandom_range(1, 0) == 0) begin
        read = 1'b1;
        read_index = INDEX_BITS'(tunnel_of($urandom_range(15, 0)));
      end
      if (frame && $urandom_range(15, 0) == 0) begin
        root_moved = 1'b1;
        next_root = tunnel_of($urandom_range(15, 0));
      end else if (frame && $urandom_range(15, 0) == 0) begin
        // The word of an insert is the tunnel's newest, this cycle's write included
        tunnel = tunnel_of($urandom_range(15, 0));
        insert_started = 1'b1;
        insert_index = INDEX_BITS'(tunnel);
        insert_word = latest[tunnel];
        if (write0 && write0_index == INDEX_BITS'(tunnel)) begin
          insert_word = write0_word;
        end
        if (write1 && write1_index == INDEX_BITS'(tunnel)) begin
          insert_word = write1_word;
        end
        if ($urandom_range(1, 0) == 0) begin
          next_root = tunnel;
        end
      end
      tick();
    end
    wait_empty();
    for (int i = 0; i < 16; i++) begin
      read_tunnel(tunnel_of(i));
    end
    $display("random: %0d reads, %0d SRAM writes, %0d root word checks", reads_checked, ram_writes_checked,
             root_checks);
  endtask

  // ---------------------------------------------------------------------
  // Main sequence

  initial begin
    $display("%0d-bit tunnel index, %0d SRAM macro%s", INDEX_BITS, MACROS, (MACROS == 1) ? "" : "s");
    @(negedge clk);
    test_append();
    test_merge();
    test_held_writes();
    test_prefetch();
    test_insert();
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
