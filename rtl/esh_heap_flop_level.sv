// One heap level held in flops, with its step and the pipeline register to the level below.
// Each node has its own clock gate, opened only in the cycle in which the operation writes
// that node (and during reset, to clear the occupancy). The level above reads a sibling pair
// through an AND-OR mux in the cycle in which it uses the pair. The operation carries its node
// as a one-hot select next to the index, so neither the mux nor the gates wait on a decoder.
module esh_heap_flop_level
  import esh_pkg::*;
#(
  parameter int LEVEL         = 1,
  parameter int LEVELS        = 11,
  parameter int FLOP_LEVELS   = 7,
  parameter int INDEX_BITS    = 11
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Operation on this level
  input  logic                                 in_active,
  input  heap_op_e                             in_kind,
  input  logic [KEY_BITS+INDEX_BITS-1:0]       in_carried,
  input  logic [LEVELS-2:0]                    in_node,
  input  logic [2**(FLOP_LEVELS-1)-1:0]        in_select,
  input  logic [KEY_BITS+INDEX_BITS-1:0]       in_entry,
  input  logic [LEVELS-1:0]                    in_occupancy,

  // Children pair of the node
  input  logic [1:0][KEY_BITS+INDEX_BITS-1:0]  child_entry,
  input  logic [1:0][LEVELS-1:0]               child_occupancy,

  // Operation on the next level
  output logic                                 out_active,
  output heap_op_e                             out_kind,
  output logic [KEY_BITS+INDEX_BITS-1:0]       out_carried,
  output logic [LEVELS-2:0]                    out_node,
  output logic [2**(FLOP_LEVELS-1)-1:0]        out_select,
  output logic [KEY_BITS+INDEX_BITS-1:0]       out_entry,
  output logic [LEVELS-1:0]                    out_occupancy,
  output logic [KEY_BITS+INDEX_BITS-1:0]       out_sibling_entry,
  output logic [LEVELS-1:0]                    out_sibling_occupancy,
  output logic [LEVELS-2:0]                    next_node,

  // Pair read by the level above, selected by its one-hot node
  input  logic [2**(FLOP_LEVELS-1)-1:0]        pair_select,
  output logic [1:0][KEY_BITS+INDEX_BITS-1:0]  pair_entry,
  output logic [1:0][LEVELS-1:0]               pair_occupancy,

  // Node 0, the root at level 0
  output logic [KEY_BITS+INDEX_BITS-1:0]       first_entry,
  output logic [LEVELS-1:0]                    first_occupancy
);

  localparam int ENTRY_BITS = KEY_BITS + INDEX_BITS;
  localparam int NODE_BITS = LEVELS - 1;
  localparam int NODES = 2 ** LEVEL;
  localparam int OCCUPANCY_BITS = LEVELS - LEVEL;
  localparam int SELECT_BITS = 2 ** (FLOP_LEVELS - 1);
  localparam bit LAST_FLOP = (LEVEL == FLOP_LEVELS - 1);

  logic [NODES-1:0][ENTRY_BITS-1:0]     node_entry;
  logic [NODES-1:0][OCCUPANCY_BITS-1:0] node_occupancy;

  // Node under the operation
  logic [ENTRY_BITS-1:0] current_entry;
  logic [LEVELS-1:0]     current_occupancy;
  logic [NODES-1:0]      node_select;

  if (LEVEL == 0) begin : g_root
    assign current_entry     = node_entry[0];
    assign current_occupancy = LEVELS'(node_occupancy[0]);
    assign node_select       = 1'b1;
  end else begin : g_node
    assign current_entry     = in_entry;
    assign current_occupancy = in_occupancy;
    assign node_select       = in_select[NODES-1:0];
  end

  // Decision
  logic                  write;
  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] kept_entry;
  logic                  take_child;
  logic [LEVELS-1:0]     write_occupancy;
  logic                  next_active;
  logic [ENTRY_BITS-1:0] next_carried;
  logic                  direction;
  logic [ENTRY_BITS-1:0] next_entry;
  logic [LEVELS-1:0]     next_occupancy;
  logic [ENTRY_BITS-1:0] sibling_entry;
  logic [LEVELS-1:0]     sibling_occupancy;

  esh_heap_step #(
    .LEVEL      (LEVEL),
    .LEVELS     (LEVELS),
    .INDEX_BITS (INDEX_BITS)
  ) u_step (
    .active            (in_active),
    .kind              (in_kind),
    .carried           (in_carried),
    .node_entry        (current_entry),
    .node_occupancy    (current_occupancy),
    .child_entry       (child_entry),
    .child_occupancy   (child_occupancy),
    .write             (write),
    .write_entry       (write_entry),
    .kept_entry        (kept_entry),
    .take_child        (take_child),
    .write_occupancy   (write_occupancy),
    .next_active       (next_active),
    .next_carried      (next_carried),
    .direction         (direction),
    .next_entry        (next_entry),
    .next_occupancy    (next_occupancy),
    .sibling_entry     (sibling_entry),
    .sibling_occupancy (sibling_occupancy)
  );

  // Node write, at once or one cycle later
  logic                  node_write;
  logic [NODES-1:0]      node_write_select;
  logic [ENTRY_BITS-1:0] node_write_entry;
  logic [LEVELS-1:0]     node_write_occupancy;

  if (LAST_FLOP) begin : g_deferred_write
    logic                  pending_write_q;
    logic [NODES-1:0]      pending_select_q;
    logic [ENTRY_BITS-1:0] pending_kept_q;
    logic [ENTRY_BITS-1:0] pending_child_q;
    logic                  pending_take_child_q;
    logic [LEVELS-1:0]     pending_occupancy_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_write_q <= 1'b0;
      end else begin
        pending_write_q <= write;
      end
    end

    // The child that moves up is the one the operation follows down
    always_ff @(posedge clk) begin
      pending_select_q     <= node_select;
      pending_kept_q       <= kept_entry;
      pending_child_q      <= next_entry;
      pending_take_child_q <= take_child;
      pending_occupancy_q  <= write_occupancy;
    end

    assign node_write           = pending_write_q;
    assign node_write_select    = pending_select_q;
    assign node_write_entry     = pending_take_child_q ? pending_child_q : pending_kept_q;
    assign node_write_occupancy = pending_occupancy_q;
  end else begin : g_direct_write
    assign node_write           = write;
    assign node_write_select    = node_select;
    assign node_write_entry     = write_entry;
    assign node_write_occupancy = write_occupancy;
  end

  // Node registers
  for (genvar n = 0; n < NODES; n++) begin : g_node_register
    logic node_enable;
    logic node_clk;

    assign node_enable = rst | (node_write & node_write_select[n]);

    esh_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (node_enable),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    logic [ENTRY_BITS-1:0]     entry_q;
    logic [OCCUPANCY_BITS-1:0] occupancy_q;

    always_ff @(posedge node_clk) begin
      entry_q <= node_write_entry;
      if (rst) begin
        occupancy_q <= '0;
      end else begin
        occupancy_q <= node_write_occupancy[OCCUPANCY_BITS-1:0];
      end
    end

    assign node_entry[n]     = entry_q;
    assign node_occupancy[n] = occupancy_q;
  end

  // Pipeline register to the next level
  always_ff @(posedge clk) begin
    if (rst) begin
      out_active <= 1'b0;
    end else begin
      out_active <= next_active;
    end
  end

  always_ff @(posedge clk) begin
    out_kind      <= in_kind;
    out_carried   <= next_carried;
    out_node      <= next_node;
    out_entry     <= next_entry;
    out_occupancy <= next_occupancy;
  end

  // The first SRAM level writes whole pair words, so it also takes the sibling
  if (LAST_FLOP) begin : g_sibling
    always_ff @(posedge clk) begin
      out_sibling_entry     <= sibling_entry;
      out_sibling_occupancy <= sibling_occupancy;
    end

    assign out_select = '0;
  end else begin : g_next_select
    logic [2*NODES-1:0] next_select;

    for (genvar n = 0; n < 2 * NODES; n++) begin : g_child
      assign next_select[n] = node_select[n/2] & (direction == n[0]);
    end

    always_ff @(posedge clk) begin
      out_select <= SELECT_BITS'(next_select);
    end

    assign out_sibling_entry     = '0;
    assign out_sibling_occupancy = '0;
  end

  if (LEVEL == 0) begin : g_next_root
    assign next_node = NODE_BITS'(direction);
  end else begin : g_next_node
    assign next_node = NODE_BITS'({in_node[LEVEL-1:0], direction});
  end

  // Pair port
  if (LEVEL == 0) begin : g_no_pair
    assign pair_entry     = '0;
    assign pair_occupancy = '0;
  end else begin : g_pair
    logic [1:0][ENTRY_BITS-1:0] stored_entry;
    logic [1:0][LEVELS-1:0]     stored_occupancy;
    logic [1:0]                 pending_hit;

    always_comb begin
      stored_entry     = '0;
      stored_occupancy = '0;
      pending_hit      = '0;
      for (int p = 0; p < NODES / 2; p++) begin
        stored_entry[0]     = stored_entry[0] | ({ENTRY_BITS{pair_select[p]}} & node_entry[2*p]);
        stored_entry[1]     = stored_entry[1] | ({ENTRY_BITS{pair_select[p]}} & node_entry[2*p+1]);
        stored_occupancy[0] = stored_occupancy[0] | ({LEVELS{pair_select[p]}} & LEVELS'(node_occupancy[2*p]));
        stored_occupancy[1] = stored_occupancy[1] | ({LEVELS{pair_select[p]}} & LEVELS'(node_occupancy[2*p+1]));
        if (LAST_FLOP) begin
          pending_hit[0] = pending_hit[0] | (pair_select[p] & node_write_select[2*p]);
          pending_hit[1] = pending_hit[1] | (pair_select[p] & node_write_select[2*p+1]);
        end
      end
      pending_hit = pending_hit & {2{node_write}};
    end

    // A node written a cycle late is taken from the pending write
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign pair_entry[h]     = pending_hit[h] ? node_write_entry : stored_entry[h];
      assign pair_occupancy[h] = pending_hit[h] ? LEVELS'(node_write_occupancy[OCCUPANCY_BITS-1:0]) : stored_occupancy[h];
    end
  end

  assign first_entry     = node_entry[0];
  assign first_occupancy = LEVELS'(node_occupancy[0]);

endmodule
