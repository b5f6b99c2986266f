// Tunnel-state SRAM of one bank and its port schedule.
// The single port works in a fixed frame of two cycles: slot A (frame high)
// writes the oldest entry of a small write buffer, slot B reads either the new
// root after a replace-top or remove-top, or one tunnel for a backlog event, a
// configuration access or an idle check. New states pass a write register and
// then a small buffer, one entry per tunnel, until they are written, and both
// reads take their word from the register or the buffer before the SRAM. The
// held root word follows every write of the root's tunnel, so the root decision
// never sees a stale state.
module esh_tunnel_state #(
  parameter int INDEX_BITS = 11,
  parameter int BUFFER_DEPTH = 8,
  parameter int WAIT_FRAMES = 8,
  // One forced idle check every 2^(31 - INDEX_BITS) cycles, so that a pass
  // over every word of the bank takes at most 2^31 cycles, half the time in
  // which an idle next can fall from 2^30 to 2^31 ticks behind.
  parameter int IDLE_PERIOD_BITS = 31 - INDEX_BITS
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  frame,
  output logic                  sweep_done,

  // Reads in slot B, with the waiting requests and the read's kind
  // (backlog event, configuration access, idle check)
  input  logic [2:0]            read_requests,
  input  logic [2:0]            read_kinds,
  input  logic                  read,
  input  logic [INDEX_BITS-1:0] read_index,
  output logic                  read_slot,
  output logic [38:0]           read_word,

  // Root
  input  logic                  root_valid,
  input  logic [INDEX_BITS-1:0] root_index,
  input  logic                  root_moved,
  input  logic                  insert_started,
  input  logic [INDEX_BITS-1:0] insert_index,
  input  logic [38:0]           insert_word,
  output logic [38:0]           root_word,
  output logic                  prefetch_busy,
  output logic                  force_frame,
  output logic                  force_next,
  output logic [2:0]            waited_out,

  // State writes
  input  logic                  write0,
  input  logic [INDEX_BITS-1:0] write0_index,
  input  logic [38:0]           write0_word,
  input  logic                  write1,
  input  logic [INDEX_BITS-1:0] write1_index,
  input  logic [38:0]           write1_word,
  output logic [$clog2(BUFFER_DEPTH):0] buffer_count,
  output logic                  root_write_pending,

  // Idle check sweep
  output logic [INDEX_BITS-1:0] idle_index,
  output logic                  idle_due,
  input  logic                  idle_taken
);

  localparam int POINTER_BITS = $clog2(BUFFER_DEPTH);
  localparam int WORDS = 2 ** INDEX_BITS;
  localparam int MACROS = WORDS / 2048;

  // Init sweep, both slots
  logic                  sweeping;
  logic [10:0]           sweep_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 11'd2047) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  // Write register. The result stage is too late in the cycle for the buffer
  // compares, so every write waits here one cycle and the lookups below see it.
  logic                  write0_q;
  logic [INDEX_BITS-1:0] write0_index_q;
  logic [38:0]           write0_word_q;
  logic                  write1_q;
  logic [INDEX_BITS-1:0] write1_index_q;
  logic [38:0]           write1_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write0_q <= 1'b0;
      write1_q <= 1'b0;
    end else begin
      write0_q <= write0;
      write1_q <= write1;
    end
  end

  always_ff @(posedge clk) begin
    write0_index_q <= write0_index;
    write0_word_q <= write0_word;
    write1_index_q <= write1_index;
    write1_word_q <= write1_word;
  end

  // Write buffer
  logic [BUFFER_DEPTH-1:0]                 entry_valid;
  logic [BUFFER_DEPTH-1:0][INDEX_BITS-1:0] entry_index;
  logic [BUFFER_DEPTH-1:0][38:0]           entry_word;
  logic [POINTER_BITS-1:0]                 head;
  logic [POINTER_BITS-1:0]                 tail;
  logic [$clog2(BUFFER_DEPTH):0]           entry_count;

  logic                    drain;
  logic [BUFFER_DEPTH-1:0] match0;
  logic [BUFFER_DEPTH-1:0] match1;
  logic                    append0;
  logic                    append1;
  logic [POINTER_BITS-1:0] slot0;
  logic [POINTER_BITS-1:0] slot1;

  assign drain = frame && sweep_done && entry_valid[head];

  // A write for a tunnel already in the buffer replaces that entry, except
  // the head being written this cycle, so the buffer never holds two words
  // of one tunnel.
  always_comb begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      match0[i] = entry_valid[i] && entry_index[i] == write0_index_q && !(drain && i == int'(head));
      match1[i] = entry_valid[i] && entry_index[i] == write1_index_q && !(drain && i == int'(head));
    end
  end

  assign append0 = write0_q && match0 == '0;
  assign append1 = write1_q && match1 == '0;
  assign slot0 = tail;
  assign slot1 = append0 ? tail + 1'b1 : tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= '0;
      tail <= '0;
      entry_count <= '0;
    end else begin
      if (drain) begin
        entry_valid[head] <= 1'b0;
        head <= head + 1'b1;
      end
      if (append0) begin
        entry_valid[slot0] <= 1'b1;
      end
      if (append1) begin
        entry_valid[slot1] <= 1'b1;
      end
      tail <= tail + POINTER_BITS'(append0) + POINTER_BITS'(append1);
      entry_count <= entry_count + ($clog2(BUFFER_DEPTH)+1)'(append0) + ($clog2(BUFFER_DEPTH)+1)'(append1) - ($clog2(BUFFER_DEPTH)+1)'(drain);
    end
  end

  // Writes in the register count as buffer places
  assign buffer_count = entry_count + ($clog2(BUFFER_DEPTH)+1)'(write0_q) + ($clog2(BUFFER_DEPTH)+1)'(write1_q);

  // Buffer entries, one clock gate per entry
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    logic entry_replace0;
    logic entry_replace1;
    logic entry_append0;
    logic entry_append1;
    logic entry_enable;
    logic entry_clk;

    assign entry_replace0 = write0_q && match0[i];
    assign entry_replace1 = write1_q && match1[i];
    assign entry_append0 = append0 && slot0 == POINTER_BITS'(i);
    assign entry_append1 = append1 && slot1 == POINTER_BITS'(i);
    assign entry_enable = rst | entry_replace0 | entry_replace1 | entry_append0 | entry_append1;

    esh_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_replace0) begin
        entry_word[i] <= write0_word_q;
      end
      if (entry_replace1) begin
        entry_word[i] <= write1_word_q;
      end
      if (entry_append0) begin
        entry_index[i] <= write0_index_q;
        entry_word[i] <= write0_word_q;
      end
      if (entry_append1) begin
        entry_index[i] <= write1_index_q;
        entry_word[i] <= write1_word_q;
      end
    end
  end

  // Slot B owner
  logic                  prefetch_pending;
  logic                  prefetch;
  logic                  job_read;

  assign prefetch = !frame && sweep_done && prefetch_pending && root_valid;
  assign read_slot = !frame && sweep_done && !prefetch;
  assign job_read = read_slot && read;
  assign prefetch_busy = prefetch;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_pending <= 1'b0;
    end else if (frame) begin
      prefetch_pending <= root_moved;
    end else begin
      prefetch_pending <= 1'b0;
    end
  end

  // SRAM port
  logic                  ram_enable;
  logic                  ram_write;
  logic [INDEX_BITS-1:0] ram_address;
  logic [38:0]           ram_write_data;
  logic [38:0]           ram_read_data;

  always_comb begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = entry_index[head];
    ram_write_data = entry_word[head];
    if (sweeping) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
      ram_address = INDEX_BITS'(sweep_address);
      ram_write_data = '0;
    end else if (drain) begin
      ram_enable = 1'b1;
      ram_write = 1'b1;
    end else if (prefetch) begin
      ram_enable = 1'b1;
      ram_address = root_index;
    end else if (job_read) begin
      ram_enable = 1'b1;
      ram_address = read_index;
    end
  end

  // With one bank the index is 12 bits and two macros are swept together
  logic [MACROS-1:0]  macro_select;
  logic [38:0]        macro_read_data [MACROS];
  logic [MACROS-1:0]  read_select;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_select[m] = sweeping || MACROS == 1 || ram_address[INDEX_BITS-1] == m[0];
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    esh_ram_sp_2048x39 u_ram (
      .clk        (clk),
      .enable     (ram_enable && macro_select[m]),
      .write      (ram_write),
      .address    (ram_address[10:0]),
      .write_data (ram_write_data),
      .read_data  (macro_read_data[m])
    );
  end

  always_ff @(posedge clk) begin
    if (ram_enable && !ram_write) begin
      read_select <= macro_select;
    end
  end

  always_comb begin
    ram_read_data = macro_read_data[0];
    for (int m = 1; m < MACROS; m++) begin
      if (read_select[m]) begin
        ram_read_data = macro_read_data[m];
      end
    end
  end

  // Buffer lookups for the read in flight and for the root
  logic                  job_read_q;
  logic [INDEX_BITS-1:0] job_index_q;
  logic                  prefetch_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_read_q <= 1'b0;
      prefetch_q <= 1'b0;
    end else begin
      job_read_q <= job_read;
      prefetch_q <= prefetch;
    end
  end

  always_ff @(posedge clk) begin
    if (job_read) begin
      job_index_q <= read_index;
    end
  end

  logic        job_hit;
  logic [38:0] job_buffer_word;
  logic        root_hit;
  logic [38:0] root_buffer_word;

  // The write register is newer than the buffer, and write1 newer than write0
  always_comb begin
    job_hit = 1'b0;
    job_buffer_word = '0;
    root_hit = 1'b0;
    root_buffer_word = '0;
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (entry_valid[i] && entry_index[i] == job_index_q) begin
        job_hit = 1'b1;
        job_buffer_word = job_buffer_word | entry_word[i];
      end
      if (entry_valid[i] && entry_index[i] == root_index) begin
        root_hit = 1'b1;
        root_buffer_word = root_buffer_word | entry_word[i];
      end
    end
    if (write0_q && write0_index_q == job_index_q) begin
      job_hit = 1'b1;
      job_buffer_word = write0_word_q;
    end
    if (write1_q && write1_index_q == job_index_q) begin
      job_hit = 1'b1;
      job_buffer_word = write1_word_q;
    end
    if (write0_q && write0_index_q == root_index) begin
      root_hit = 1'b1;
      root_buffer_word = write0_word_q;
    end
    if (write1_q && write1_index_q == root_index) begin
      root_hit = 1'b1;
      root_buffer_word = write1_word_q;
    end
  end

  assign read_word = job_hit ? job_buffer_word : ram_read_data;

  // Held root word
  logic [38:0]           held_word;
  logic [38:0]           prefetch_word;
  logic                  insert_check;
  logic [INDEX_BITS-1:0] insert_index_q;
  logic [38:0]           insert_word_q;

  logic                  insert_is_root;
  logic                  root_write0;
  logic                  root_write1;

  assign prefetch_word = root_hit ? root_buffer_word : ram_read_data;
  assign insert_is_root = insert_check && insert_index_q == root_index;

  always_comb begin
    if (prefetch_q) begin
      root_word = prefetch_word;
    end else if (insert_is_root) begin
      root_word = insert_word_q;
    end else begin
      root_word = held_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_check <= 1'b0;
    end else begin
      insert_check <= insert_started;
    end
  end

  // Insert register, gated
  logic insert_enable;
  logic insert_clk;

  assign insert_enable = rst | insert_started;

  esh_clock_gate u_insert_clock_gate (
    .clk         (clk),
    .enable      (insert_enable),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  // The register also loads in reset, where nothing reads it because
  // insert_check is low.
  always_ff @(posedge insert_clk) begin
    insert_index_q <= insert_index;
    insert_word_q <= insert_word;
  end

  // The held word takes a root write from the register, one cycle after the
  // result stage. Where the root word comes from the held word in that cycle,
  // the bank holds its root decision, because the held word is one write behind.
  assign root_write0 = write0_q && write0_index_q == root_index;
  assign root_write1 = write1_q && write1_index_q == root_index;
  assign root_write_pending = (root_write0 || root_write1) && !prefetch_q && !insert_is_root;

  // Held word, gated
  logic held_enable;
  logic held_clk;

  assign held_enable = rst | root_write0 | root_write1 | prefetch_q | insert_is_root;

  esh_clock_gate u_held_clock_gate (
    .clk         (clk),
    .enable      (held_enable),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (root_write1) begin
      held_word <= write1_word_q;
    end else if (root_write0) begin
      held_word <= write0_word_q;
    end else if (prefetch_q) begin
      held_word <= prefetch_word;
    end else if (insert_is_root) begin
      held_word <= insert_word_q;
    end
  end

  // Bounded wait: count, for each kind of request, the frames in which its
  // read waits, for slot B or for write or insert room, and keep the next
  // slot A free of replace-top and remove-top while any count is at its
  // limit. Each kind keeps its own count, so a read served in a forced frame
  // does not restart the wait of another kind.
  localparam int WAIT_BITS = $clog2(WAIT_FRAMES) + 1;

  logic [2:0][WAIT_BITS-1:0] wait_count;
  logic [2:0][WAIT_BITS-1:0] wait_count_next;
  logic [2:0]                waited_out_next;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      waited_out[k] = wait_count[k] >= WAIT_BITS'(WAIT_FRAMES - 1);
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      wait_count_next[k] = wait_count[k];
      if (!frame) begin
        if (!read_requests[k] || (job_read && read_kinds[k])) begin
          wait_count_next[k] = '0;
        end else if (!waited_out[k]) begin
          wait_count_next[k] = wait_count[k] + 1'b1;
        end
      end
      waited_out_next[k] = wait_count_next[k] >= WAIT_BITS'(WAIT_FRAMES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else begin
      wait_count <= wait_count_next;
    end
  end

  assign force_frame = |waited_out;

  // The candidate shown before a frame must see the force of that frame,
  // not the one just served, or a second frame is lost.
  assign force_next = |waited_out_next;

  // Idle check sweep
  logic [IDLE_PERIOD_BITS-1:0] idle_timer;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_index <= '0;
      idle_timer <= '0;
      idle_due <= 1'b0;
    end else begin
      idle_timer <= idle_timer + 1'b1;
      if (idle_taken) begin
        idle_index <= idle_index + 1'b1;
        idle_due <= 1'b0;
      end else if (idle_timer == '1) begin
        idle_due <= 1'b1;
      end
    end
  end

endmodule
