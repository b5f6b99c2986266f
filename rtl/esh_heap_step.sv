// Decision of one heap level for the operation standing on one of its nodes.
// The node content arrives with the operation, the children pair from the level below.
// Insert keeps the earlier of the carried entry and the node, and sends the other one to
// the first child with room. Remove moves the earlier valid child up and the hole down.
// Replace moves the earlier child up unless the carried entry is strictly earlier, so a
// re-keyed tunnel goes behind tunnels of an equal key and equal keys are served in turn.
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
  logic [KEY_BITS-1:0]       carried_key;
  logic [KEY_BITS-1:0]       node_key;
  logic [KEY_BITS-1:0]       left_key;
  logic [KEY_BITS-1:0]       right_key;

  assign occupancy   = node_occupancy[OCCUPANCY_BITS-1:0];
  assign node_valid  = |occupancy;
  assign carried_key = carried[ENTRY_BITS-1:INDEX_BITS];
  assign node_key    = node_entry[ENTRY_BITS-1:INDEX_BITS];
  assign left_key    = child_entry[0][ENTRY_BITS-1:INDEX_BITS];
  assign right_key   = child_entry[1][ENTRY_BITS-1:INDEX_BITS];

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

  assign right_before_left    = key_earlier(right_key, left_key);
  assign carried_before_left  = key_earlier(carried_key, left_key);
  assign carried_before_right = key_earlier(carried_key, right_key);
  assign carried_before_node  = key_earlier(carried_key, node_key);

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
