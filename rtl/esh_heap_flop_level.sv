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
    .write_occupancy   (write_occupancy),
    .next_active       (next_active),
    .next_carried      (next_carried),
    .direction         (direction),
    .next_entry        (next_entry),
    .next_occupancy    (next_occupancy),
    .sibling_entry     (sibling_entry),
    .sibling_occupancy (sibling_occupancy)
  );

  // Node registers
  for (genvar n = 0; n < NODES; n++) begin : g_node_register
    logic node_enable;
    logic node_clk;

    assign node_enable = rst | (write & node_select[n]);

    esh_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (node_enable),
      .test_enable (scan_en),
      .gated_clk   (node_clk)
    );

    logic [ENTRY_BITS-1:0]     entry_q;
    logic [OCCUPANCY_BITS-1:0] occupancy_q;

    always_ff @(posedge node_clk) begin
      entry_q <= write_entry;
      if (rst) begin
        occupancy_q <= '0;
      end else begin
        occupancy_q <= write_occupancy[OCCUPANCY_BITS-1:0];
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
    always_comb begin
      pair_entry     = '0;
      pair_occupancy = '0;
      for (int p = 0; p < NODES / 2; p++) begin
        pair_entry[0]     = pair_entry[0] | ({ENTRY_BITS{pair_select[p]}} & node_entry[2*p]);
        pair_entry[1]     = pair_entry[1] | ({ENTRY_BITS{pair_select[p]}} & node_entry[2*p+1]);
        pair_occupancy[0] = pair_occupancy[0] | ({LEVELS{pair_select[p]}} & LEVELS'(node_occupancy[2*p]));
        pair_occupancy[1] = pair_occupancy[1] | ({LEVELS{pair_select[p]}} & LEVELS'(node_occupancy[2*p+1]));
      end
    end
  end

  assign first_entry     = node_entry[0];
  assign first_occupancy = LEVELS'(node_occupancy[0]);

endmodule
