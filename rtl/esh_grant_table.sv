// Outstanding grants of one bank, oldest first.
// Entries enter at every grant and leave when the feedback of the oldest is
// applied, so the table is a FIFO. Lookups on the root and on a backlog event
// see every entry, and a profile number write patches every matching entry.
module esh_grant_table #(
  parameter int INDEX_BITS = 11,
  parameter int DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_index,
  input  logic [31:0]           push_key,
  input  logic [5:0]            push_profile,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [INDEX_BITS-1:0] head_index,
  output logic [31:0]           head_key,
  output logic [5:0]            head_profile,
  output logic                  head_removed,

  output logic [$clog2(DEPTH):0] count,

  input  logic [INDEX_BITS-1:0] root_index,
  output logic                  root_hit,

  input  logic [INDEX_BITS-1:0] event_index,
  output logic                  event_hit,

  input  logic                  mark_removed,
  input  logic [INDEX_BITS-1:0] mark_index,

  input  logic                  patch,
  input  logic [INDEX_BITS-1:0] patch_index,
  input  logic [5:0]            patch_profile
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0]                 entry_valid;
  logic [DEPTH-1:0][INDEX_BITS-1:0] entry_index;
  logic [DEPTH-1:0][31:0]           entry_key;
  logic [DEPTH-1:0][5:0]            entry_profile;
  logic [DEPTH-1:0]                 entry_removed;

  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;

  logic [5:0] push_profile_patched;

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // Valid and removed flags
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_removed <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (mark_removed && entry_valid[i] && entry_index[i] == mark_index) begin
          entry_removed[i] <= 1'b1;
        end
      end
      if (pop) begin
        entry_valid[head] <= 1'b0;
      end
      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_removed[tail] <= 1'b0;
      end
    end
  end

  // A patch in the cycle of a push also applies to the new entry
  assign push_profile_patched = (patch && patch_index == push_index) ? patch_profile : push_profile;

  // Entry data, one clock gate per entry. The gate opens for a push at the
  // tail and for a profile patch of the entry, so key and index keep their
  // push condition.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_push;
    logic entry_patch;
    logic entry_enable;
    logic entry_clk;

    assign entry_push = push && tail == POINTER_BITS'(i);
    assign entry_patch = patch && entry_valid[i] && entry_index[i] == patch_index;
    assign entry_enable = rst | entry_push | entry_patch;

    esh_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_patch) begin
        entry_profile[i] <= patch_profile;
      end
      if (entry_push) begin
        entry_index[i] <= push_index;
        entry_key[i] <= push_key;
        entry_profile[i] <= push_profile_patched;
      end
    end
  end

  // Head
  assign head_valid = entry_valid[head];
  assign head_index = entry_index[head];
  assign head_key = entry_key[head];
  assign head_profile = entry_profile[head];
  assign head_removed = entry_removed[head];

  // Lookups
  always_comb begin
    root_hit = 1'b0;
    event_hit = push && push_index == event_index;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_index[i] == root_index) begin
        root_hit = 1'b1;
      end
      if (entry_valid[i] && entry_index[i] == event_index) begin
        event_hit = 1'b1;
      end
    end
  end

endmodule
