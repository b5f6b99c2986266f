// Decision of one heap level for the operation standing on one of its nodes.
// The node content arrives with the operation, the children pair from the level below.
// Entries are ordered by key and, for equal keys, by tunnel index, so no two compare equal.
// Insert keeps the earlier of the carried entry and the node, and sends the other one to
// the first child with room. Remove moves the earlier valid child up and the hole down.
// Replace moves the earlier child up unless the carried entry is earlier.
module esh_heap_step
  import esh_pkg::*;
#(
  parameter int LEVEL = 0,
  parameter int LEVELS = 11,
  parameter int INDEX_BITS = 11
) (
  input  logic                                active,
  input  heap_op_e                            kind,
  input  logic [KEY_BITS+INDEX_BITS-1:0]      carried,
  input  logic [KEY_BITS+INDEX_BITS-1:0]      node_entry,
  input  logic [LEVELS-1:0]                   node_occupancy,
  input  logic [1:0][KEY_BITS+INDEX_BITS-1:0] child_entry,
  input  logic [1:0][LEVELS-1:0]              child_occupancy,

  output logic                                write,
  output logic [KEY_BITS+INDEX_BITS-1:0]      write_entry,
  output logic [KEY_BITS+INDEX_BITS-1:0]      kept_entry,
  output logic                                take_child,
  output logic [LEVELS-1:0]                   write_occupancy,
  output logic                                next_active,
  output logic [KEY_BITS+INDEX_BITS-1:0]      next_carried,
  output logic                                direction,
  output logic [KEY_BITS+INDEX_BITS-1:0]      next_entry,
  output logic [LEVELS-1:0]                   next_occupancy,
  output logic [KEY_BITS+INDEX_BITS-1:0]      sibling_entry,
  output logic [LEVELS-1:0]                   sibling_occupancy
);

  localparam int ENTRY_BITS = KEY_BITS + INDEX_BITS;
  localparam int OCCUPANCY_BITS = LEVELS - LEVEL;
  localparam bit LAST = (LEVEL == LEVELS - 1);

  logic [OCCUPANCY_BITS-1:0] occupancy;
  logic                      node_valid;

  assign occupancy   = node_occupancy[OCCUPANCY_BITS-1:0];
  assign node_valid  = |occupancy;

  // Children state
  logic left_valid;
  logic right_valid;
  logic left_room;

  if (LAST) begin : g_leaf
    assign left_valid  = 1'b0;
    assign right_valid = 1'b0;
    assign left_room   = 1'b1;
  end else begin : g_inner
    localparam int CHILD_BITS = OCCUPANCY_BITS - 1;
    assign left_valid  = |child_occupancy[0][CHILD_BITS-1:0];
    assign right_valid = |child_occupancy[1][CHILD_BITS-1:0];
    assign left_room   = ~&child_occupancy[0][CHILD_BITS-1:0];
  end

  // Three-way wrap compare
  logic right_before_left;
  logic carried_before_left;
  logic carried_before_right;
  logic carried_before_node;

  // Equal keys are ordered by tunnel index, so that tunnels of one charge
  // moving in lockstep come out of the heap in a fixed turn.
  function automatic logic entry_earlier(logic [ENTRY_BITS-1:0] a, logic [ENTRY_BITS-1:0] b);
    logic same_key;
    same_key = a[ENTRY_BITS-1:INDEX_BITS] == b[ENTRY_BITS-1:INDEX_BITS];
    return key_earlier(a[ENTRY_BITS-1:INDEX_BITS], b[ENTRY_BITS-1:INDEX_BITS])
           | (same_key & (a[INDEX_BITS-1:0] < b[INDEX_BITS-1:0]));
  endfunction

  assign right_before_left    = entry_earlier(child_entry[1], child_entry[0]);
  assign carried_before_left  = entry_earlier(carried, child_entry[0]);
  assign carried_before_right = entry_earlier(carried, child_entry[1]);
  assign carried_before_node  = entry_earlier(carried, node_entry);

  // Earlier valid child
  logic pick_right;
  logic any_child;
  logic carried_before_child;
  logic sink;
  logic [ENTRY_BITS-1:0] earlier_child;

  assign pick_right           = right_valid & (~left_valid | right_before_left);
  assign any_child            = left_valid | right_valid;
  assign carried_before_child = pick_right ? carried_before_right : carried_before_left;
  assign sink                 = any_child & ~carried_before_child;
  assign earlier_child        = pick_right ? child_entry[1] : child_entry[0];

  // Node update
  // The written entry is either the earlier child or one that is known from the
  // registered inputs alone (kept_entry). take_child comes last, so levels that
  // register their write can register the two parts and choose a cycle later.
  logic keep_carried;

  assign keep_carried = ~node_valid | carried_before_node;
  assign kept_entry   = (kind == OP_INSERT && !keep_carried) ? node_entry : carried;
  assign take_child   = (kind != OP_INSERT) & ((kind != OP_REPLACE) | sink);
  assign write_entry  = take_child ? earlier_child : kept_entry;

  always_comb begin
    write = 1'b0;
    write_occupancy = '0;
    next_active = 1'b0;
    next_carried = carried;
    direction = pick_right;
    case (kind)
      OP_INSERT: begin
        write = active;
        write_occupancy[OCCUPANCY_BITS-1:0] = occupancy + 1'b1;
        next_active = active & node_valid;
        next_carried = carried_before_node ? node_entry : carried;
        direction = ~left_room;
      end
      OP_REMOVE: begin
        write = active & node_valid;
        write_occupancy[OCCUPANCY_BITS-1:0] = occupancy - 1'b1;
        next_active = active & node_valid & any_child;
      end
      OP_REPLACE: begin
        write = active & node_valid;
        write_occupancy[OCCUPANCY_BITS-1:0] = occupancy;
        next_active = active & node_valid & sink;
      end
      default: begin
        write = 1'b0;
      end
    endcase
  end

  // Content of the child taken by the operation, and of its sibling
  assign next_entry        = direction ? child_entry[1] : child_entry[0];
  assign next_occupancy    = direction ? child_occupancy[1] : child_occupancy[0];
  assign sibling_entry     = direction ? child_entry[0] : child_entry[1];
  assign sibling_occupancy = direction ? child_occupancy[0] : child_occupancy[1];

endmodule
