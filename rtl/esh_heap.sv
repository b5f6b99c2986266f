// Pipelined binary min-heap of one bank. An operation enters at the root and steps one level
// per cycle, deciding one node per level, so operations started at least two cycles apart
// never meet on a level. The top FLOP_LEVELS levels are flops, the rest SRAM sibling pairs.
// After reset the heap is empty and the SRAMs are swept to zero before init_done rises,
// because the stored occupancies of the deep levels must start at zero.
module esh_heap
  import esh_pkg::*;
#(
  parameter int LEVELS      = 11,
  parameter int FLOP_LEVELS = 7,
  parameter int INDEX_BITS  = 11
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  output logic                  init_done,

  input  logic                  op_valid,
  input  heap_op_e              op_kind,
  input  logic [KEY_BITS-1:0]   op_key,
  input  logic [INDEX_BITS-1:0] op_index,

  output logic                  root_valid,
  output logic [KEY_BITS-1:0]   root_key,
  output logic [INDEX_BITS-1:0] root_index,
  output logic                  full,
  output logic                  empty
);

  localparam int ENTRY_BITS = KEY_BITS + INDEX_BITS;
  localparam int NODE_BITS = LEVELS - 1;
  localparam int SELECT_BITS = 2 ** (FLOP_LEVELS - 1);

  // Operation entering each level
  logic                  stage_active    [LEVELS+1];
  heap_op_e              stage_kind      [LEVELS+1];
  logic [ENTRY_BITS-1:0] stage_carried   [LEVELS+1];
  logic [NODE_BITS-1:0]  stage_node      [LEVELS+1];
  logic [SELECT_BITS-1:0] stage_select   [FLOP_LEVELS+1];
  logic [ENTRY_BITS-1:0] stage_entry     [LEVELS+1];
  logic [LEVELS-1:0]     stage_occupancy [LEVELS+1];
  logic [ENTRY_BITS-1:0] stage_sibling_entry     [LEVELS+1];
  logic [LEVELS-1:0]     stage_sibling_occupancy [LEVELS+1];
  logic [NODE_BITS-1:0]  next_node       [LEVELS];

  // Pair of each level as seen by the level above
  logic [1:0][ENTRY_BITS-1:0] pair_entry     [LEVELS+1];
  logic [1:0][LEVELS-1:0]     pair_occupancy [LEVELS+1];

  // SRAM groups of each deep level
  logic [1:0]                memory_read_enable   [LEVELS];
  logic [1:0][NODE_BITS-1:0] memory_read_address  [LEVELS];
  logic [1:0][63:0]          memory_read_data     [LEVELS];
  logic [1:0]                memory_write_enable  [LEVELS];
  logic [1:0][NODE_BITS-1:0] memory_write_address [LEVELS];
  logic [63:0]               memory_write_data    [LEVELS];

  // SRAM sweep after reset
  logic [6:0] sweep_address;
  logic       sweep;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_address <= '0;
      init_done     <= 1'b0;
    end else if (!init_done) begin
      sweep_address <= sweep_address + 1'b1;
      if (&sweep_address) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweep = ~init_done;

  // Operation at the root
  assign stage_active[0]    = op_valid & init_done;
  assign stage_kind[0]      = op_kind;
  assign stage_carried[0]   = {op_key, op_index};
  assign stage_node[0]      = '0;
  assign stage_select[0]    = SELECT_BITS'(1);
  assign stage_entry[0]     = '0;
  assign stage_occupancy[0] = '0;
  assign stage_sibling_entry[0]     = '0;
  assign stage_sibling_occupancy[0] = '0;

  assign pair_entry[LEVELS]     = '0;
  assign pair_occupancy[LEVELS] = '0;

  logic [ENTRY_BITS-1:0] root_entry;
  logic [LEVELS-1:0]     root_occupancy;

  // Levels
  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    logic [NODE_BITS-1:0] pair_node;

    if (k == 0) begin : g_top
      assign pair_node = '0;
    end else begin : g_below
      assign pair_node = stage_node[k-1];
    end

    if (k < FLOP_LEVELS) begin : g_flop
      logic [ENTRY_BITS-1:0]  first_entry;
      logic [LEVELS-1:0]      first_occupancy;
      logic [SELECT_BITS-1:0] pair_select;

      if (k == 0) begin : g_top_select
        assign pair_select = '0;
      end else begin : g_select
        assign pair_select = stage_select[k-1];
      end

      esh_heap_flop_level #(
        .LEVEL       (k),
        .LEVELS      (LEVELS),
        .FLOP_LEVELS (FLOP_LEVELS),
        .INDEX_BITS  (INDEX_BITS)
      ) u_level (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .in_active       (stage_active[k]),
        .in_kind         (stage_kind[k]),
        .in_carried      (stage_carried[k]),
        .in_node         (stage_node[k]),
        .in_select       (stage_select[k]),
        .in_entry        (stage_entry[k]),
        .in_occupancy    (stage_occupancy[k]),
        .child_entry     (pair_entry[k+1]),
        .child_occupancy (pair_occupancy[k+1]),
        .out_active      (stage_active[k+1]),
        .out_kind        (stage_kind[k+1]),
        .out_carried     (stage_carried[k+1]),
        .out_node        (stage_node[k+1]),
        .out_select      (stage_select[k+1]),
        .out_entry       (stage_entry[k+1]),
        .out_occupancy   (stage_occupancy[k+1]),
        .out_sibling_entry     (stage_sibling_entry[k+1]),
        .out_sibling_occupancy (stage_sibling_occupancy[k+1]),
        .next_node       (next_node[k]),
        .pair_select     (pair_select),
        .pair_entry      (pair_entry[k]),
        .pair_occupancy  (pair_occupancy[k]),
        .first_entry     (first_entry),
        .first_occupancy (first_occupancy)
      );

      if (k == 0) begin : g_root
        assign root_entry     = first_entry;
        assign root_occupancy = first_occupancy;
      end

      assign memory_read_enable[k]   = '0;
      assign memory_read_address[k]  = '0;
      assign memory_write_enable[k]  = '0;
      assign memory_write_address[k] = '0;
      assign memory_write_data[k]    = '0;
    end else begin : g_ram
      localparam bit BOTH = (k > FLOP_LEVELS);
      logic [NODE_BITS-1:0] read_node;

      // The first SRAM level reads one pair, addressed by the compare two levels up
      if (BOTH) begin : g_read_both
        assign read_node = stage_node[k-2];
      end else begin : g_read_one
        assign read_node = next_node[k-2];
      end

      esh_heap_ram_level #(
        .LEVEL           (k),
        .LEVELS          (LEVELS),
        .INDEX_BITS      (INDEX_BITS),
        .BOTH_CANDIDATES (BOTH)
      ) u_level (
        .clk                  (clk),
        .rst                  (rst),
        .scan_en              (scan_en),
        .in_active            (stage_active[k]),
        .in_kind              (stage_kind[k]),
        .in_carried           (stage_carried[k]),
        .in_node              (stage_node[k]),
        .in_entry             (stage_entry[k]),
        .in_occupancy         (stage_occupancy[k]),
        .in_sibling_entry     (stage_sibling_entry[k]),
        .in_sibling_occupancy (stage_sibling_occupancy[k]),
        .child_entry          (pair_entry[k+1]),
        .child_occupancy      (pair_occupancy[k+1]),
        .out_active           (stage_active[k+1]),
        .out_kind             (stage_kind[k+1]),
        .out_carried          (stage_carried[k+1]),
        .out_node             (stage_node[k+1]),
        .out_entry            (stage_entry[k+1]),
        .out_occupancy        (stage_occupancy[k+1]),
        .out_sibling_entry     (stage_sibling_entry[k+1]),
        .out_sibling_occupancy (stage_sibling_occupancy[k+1]),
        .next_node            (next_node[k]),
        .read_valid           (stage_active[k-2]),
        .read_node            (read_node),
        .upper_node           (stage_node[k-2]),
        .pair_node            (pair_node),
        .pair_entry           (pair_entry[k]),
        .pair_occupancy       (pair_occupancy[k]),
        .memory_read_enable   (memory_read_enable[k]),
        .memory_read_address  (memory_read_address[k]),
        .memory_read_data     (memory_read_data[k]),
        .memory_write_enable  (memory_write_enable[k]),
        .memory_write_address (memory_write_address[k]),
        .memory_write_data    (memory_write_data[k])
      );

      // Groups of 128 words or more
      for (genvar g = 0; g < (BOTH ? 2 : 1); g++) begin : g_group
        localparam int GROUP_BITS = BOTH ? k - 2 : k - 1;

        if (GROUP_BITS >= 7) begin : g_macros
          esh_heap_ram_group #(
            .WORDS (2 ** GROUP_BITS)
          ) u_group (
            .clk           (clk),
            .sweep         (sweep),
            .sweep_address (sweep_address),
            .read_enable   (memory_read_enable[k][g]),
            .read_address  (memory_read_address[k][g][GROUP_BITS-1:0]),
            .read_data     (memory_read_data[k][g]),
            .write_enable  (memory_write_enable[k][g]),
            .write_address (memory_write_address[k][g][GROUP_BITS-1:0]),
            .write_data    (memory_write_data[k])
          );
        end
      end

      if (!BOTH) begin : g_unused_group
        assign memory_read_data[k][1] = '0;
      end
    end
  end

  // Shared macro: first SRAM level in words 0 to 63, odd pairs of the next level in 64 to 127.
  // The two are used by operations on levels of opposite parity, so the macro sees at most
  // one read and one write in a cycle.
  if (FLOP_LEVELS == 7) begin : g_shared
    localparam int UPPER = FLOP_LEVELS;
    localparam int LOWER = FLOP_LEVELS + 1;

    logic        shared_read_enable;
    logic [6:0]  shared_read_address;
    logic [63:0] shared_read_data;
    logic        shared_write_enable;
    logic [6:0]  shared_write_address;
    logic [63:0] shared_write_data;
    logic        upper_read;
    logic        upper_write;

    assign upper_read           = memory_read_enable[UPPER][0];
    assign upper_write          = memory_write_enable[UPPER][0];
    assign shared_read_enable   = upper_read | memory_read_enable[LOWER][1];
    assign shared_read_address  = upper_read ? {1'b0, memory_read_address[UPPER][0][5:0]} : {1'b1, memory_read_address[LOWER][1][5:0]};
    assign shared_write_enable  = sweep | upper_write | memory_write_enable[LOWER][1];
    assign shared_write_address = sweep ? sweep_address : upper_write ? {1'b0, memory_write_address[UPPER][0][5:0]} : {1'b1, memory_write_address[LOWER][1][5:0]};
    assign shared_write_data    = sweep ? 64'd0 : upper_write ? memory_write_data[UPPER] : memory_write_data[LOWER];

    esh_ram_2p_128x64 u_ram_shared (
      .clk           (clk),
      .read_enable   (shared_read_enable),
      .read_address  (shared_read_address),
      .read_data     (shared_read_data),
      .write_enable  (shared_write_enable),
      .write_address (shared_write_address),
      .write_data    (shared_write_data),
      .write_mask    ({64{1'b1}})
    );

    assign memory_read_data[UPPER][0] = shared_read_data;
    assign memory_read_data[LOWER][1] = shared_read_data;

    // Even pairs of the next level
    esh_ram_2p_64x64 u_ram_even (
      .clk           (clk),
      .read_enable   (memory_read_enable[LOWER][0]),
      .read_address  (memory_read_address[LOWER][0][5:0]),
      .read_data     (memory_read_data[LOWER][0]),
      .write_enable  (sweep | memory_write_enable[LOWER][0]),
      .write_address (sweep ? sweep_address[5:0] : memory_write_address[LOWER][0][5:0]),
      .write_data    (sweep ? 64'd0 : memory_write_data[LOWER]),
      .write_mask    ({64{1'b1}})
    );
  end

  // Root
  assign root_valid = |root_occupancy;
  assign root_key   = root_entry[ENTRY_BITS-1:INDEX_BITS];
  assign root_index = root_entry[INDEX_BITS-1:0];
  assign full       = &root_occupancy;
  assign empty      = ~|root_occupancy;

endmodule
