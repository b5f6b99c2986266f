// One heap level held as sibling pairs in two-port SRAM words, with its step.
// With BOTH_CANDIDATES the level reads, two levels ahead of use, the pairs under both nodes
// the operation may move to, one from each group (pair address bit 0), so no read waits on a
// compare. The node decision is registered with the sibling that came down with the operation,
// and the whole pair word is written one cycle later. Both writes that a read can miss, the one
// on the port at the read edge and the one registered behind it, are forwarded as whole words
// into the pair handed to the level above.
module esh_heap_ram_level
  import esh_pkg::*;
#(
  parameter int LEVEL           = 8,
  parameter int LEVELS          = 11,
  parameter int INDEX_BITS      = 11,
  parameter bit BOTH_CANDIDATES = 1'b1
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // Operation on this level
  input  logic                                 in_active,
  input  heap_op_e                             in_kind,
  input  logic [KEY_BITS+INDEX_BITS-1:0]       in_carried,
  input  logic [LEVELS-2:0]                    in_node,
  input  logic [KEY_BITS+INDEX_BITS-1:0]       in_entry,
  input  logic [LEVELS-1:0]                    in_occupancy,
  input  logic [KEY_BITS+INDEX_BITS-1:0]       in_sibling_entry,
  input  logic [LEVELS-1:0]                    in_sibling_occupancy,

  // Children pair of the node
  input  logic [1:0][KEY_BITS+INDEX_BITS-1:0]  child_entry,
  input  logic [1:0][LEVELS-1:0]               child_occupancy,

  // Operation on the next level
  output logic                                 out_active,
  output heap_op_e                             out_kind,
  output logic [KEY_BITS+INDEX_BITS-1:0]       out_carried,
  output logic [LEVELS-2:0]                    out_node,
  output logic [KEY_BITS+INDEX_BITS-1:0]       out_entry,
  output logic [LEVELS-1:0]                    out_occupancy,
  output logic [KEY_BITS+INDEX_BITS-1:0]       out_sibling_entry,
  output logic [LEVELS-1:0]                    out_sibling_occupancy,
  output logic [LEVELS-2:0]                    next_node,

  // Pair read, issued two levels up and used one level up
  input  logic                                 read_valid,
  input  logic [LEVELS-2:0]                    read_node,
  input  logic [LEVELS-2:0]                    upper_node,
  input  logic [LEVELS-2:0]                    pair_node,
  output logic [1:0][KEY_BITS+INDEX_BITS-1:0]  pair_entry,
  output logic [1:0][LEVELS-1:0]               pair_occupancy,

  // Memory groups, group 1 used only with BOTH_CANDIDATES
  output logic [1:0]                           memory_read_enable,
  output logic [1:0][LEVELS-2:0]               memory_read_address,
  input  logic [1:0][63:0]                     memory_read_data,
  output logic [1:0]                           memory_write_enable,
  output logic [1:0][LEVELS-2:0]               memory_write_address,
  output logic [63:0]                          memory_write_data
);

  localparam int ENTRY_BITS = KEY_BITS + INDEX_BITS;
  localparam int NODE_BITS = LEVELS - 1;
  localparam int NODES = 2 ** LEVEL;
  localparam int PAIR_BITS = LEVEL - 1;
  localparam int OCCUPANCY_BITS = LEVELS - LEVEL;
  localparam bit LAST = (LEVEL == LEVELS - 1);
  localparam bit OCCUPANCY_IN_FLOPS = (2 * (ENTRY_BITS + OCCUPANCY_BITS) > 64);
  localparam int STORED_BITS = OCCUPANCY_IN_FLOPS ? ENTRY_BITS : ENTRY_BITS + OCCUPANCY_BITS;
  localparam int HALF_BITS = 32;

  logic [LEVEL-1:0] node;
  logic [PAIR_BITS-1:0] pair;

  assign node = in_node[LEVEL-1:0];
  assign pair = pair_node[PAIR_BITS-1:0];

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
    .active          (in_active),
    .kind            (in_kind),
    .carried         (in_carried),
    .node_entry      (in_entry),
    .node_occupancy  (in_occupancy),
    .child_entry     (child_entry),
    .child_occupancy (child_occupancy),
    .write           (write),
    .write_entry     (write_entry),
    .write_occupancy (write_occupancy),
    .next_active     (next_active),
    .next_carried    (next_carried),
    .direction       (direction),
    .next_entry      (next_entry),
    .next_occupancy  (next_occupancy),
    .sibling_entry     (sibling_entry),
    .sibling_occupancy (sibling_occupancy)
  );

  assign next_node = NODE_BITS'({node, direction});

  // Pipeline register to the next level
  if (LAST) begin : g_last
    assign out_active    = 1'b0;
    assign out_kind      = OP_INSERT;
    assign out_carried   = '0;
    assign out_node      = '0;
    assign out_entry     = '0;
    assign out_occupancy = '0;
    assign out_sibling_entry     = '0;
    assign out_sibling_occupancy = '0;
  end else begin : g_next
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
      out_sibling_entry     <= sibling_entry;
      out_sibling_occupancy <= sibling_occupancy;
    end
  end

  // Pair word with the new node and its unchanged sibling
  logic [STORED_BITS-1:0] node_half;
  logic [STORED_BITS-1:0] sibling_half;
  logic [2*HALF_BITS-1:0] pair_word;

  if (OCCUPANCY_IN_FLOPS) begin : g_stored_entry
    assign node_half    = write_entry;
    assign sibling_half = in_sibling_entry;
  end else begin : g_stored_both
    assign node_half    = {write_occupancy[OCCUPANCY_BITS-1:0], write_entry};
    assign sibling_half = {in_sibling_occupancy[OCCUPANCY_BITS-1:0], in_sibling_entry};
  end

  assign pair_word = node[0] ? {HALF_BITS'(node_half), HALF_BITS'(sibling_half)} : {HALF_BITS'(sibling_half), HALF_BITS'(node_half)};

  // Registered write, then the write on the port
  logic                   write_valid_q;
  logic [PAIR_BITS-1:0]   write_pair_q;
  logic [2*HALF_BITS-1:0] write_word_q;
  logic                   port_valid_q;
  logic [PAIR_BITS-1:0]   port_pair_q;
  logic [2*HALF_BITS-1:0] port_word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      port_valid_q  <= 1'b0;
    end else begin
      write_valid_q <= write;
      port_valid_q  <= write_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    write_pair_q <= node[LEVEL-1:1];
    write_word_q <= pair_word;
    port_pair_q  <= write_pair_q;
    port_word_q  <= write_word_q;
  end

  // Memory ports
  assign memory_write_data = write_word_q;

  if (BOTH_CANDIDATES) begin : g_both
    assign memory_read_enable      = {2{read_valid}};
    assign memory_read_address[0]  = NODE_BITS'(read_node[LEVEL-3:0]);
    assign memory_read_address[1]  = NODE_BITS'(read_node[LEVEL-3:0]);
    assign memory_write_enable[0]  = write_valid_q & ~write_pair_q[0];
    assign memory_write_enable[1]  = write_valid_q & write_pair_q[0];
    assign memory_write_address[0] = NODE_BITS'(write_pair_q[PAIR_BITS-1:1]);
    assign memory_write_address[1] = NODE_BITS'(write_pair_q[PAIR_BITS-1:1]);
  end else begin : g_single
    assign memory_read_enable      = {1'b0, read_valid};
    assign memory_read_address[0]  = NODE_BITS'(read_node[PAIR_BITS-1:0]);
    assign memory_read_address[1]  = '0;
    assign memory_write_enable     = {1'b0, write_valid_q};
    assign memory_write_address[0] = NODE_BITS'(write_pair_q);
    assign memory_write_address[1] = '0;
  end

  // Candidate pair with forwarding
  logic [63:0] forward_word;
  logic        port_hit;
  logic        write_hit;

  // Every hit is registered a cycle early, once for each value of pair bit 0,
  // against the node of the operation two levels up. Only bit 0 itself, a
  // register, then chooses, so the forwarding selects are settled before the
  // SRAM data arrives.
  logic [1:0] port_side_q;
  logic [1:0] write_side_q;
  logic [1:0] port_only_q;
  logic       port_upper;
  logic       write_upper;

  assign port_upper  = write_valid_q & (write_pair_q[PAIR_BITS-1:1] == upper_node[PAIR_BITS-2:0]);
  assign write_upper = write & (node[LEVEL-1:2] == upper_node[PAIR_BITS-2:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_side_q  <= '0;
      write_side_q <= '0;
      port_only_q  <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        port_side_q[b]  <= port_upper & (write_pair_q[0] == 1'(b));
        write_side_q[b] <= write_upper & (node[1] == 1'(b));
        port_only_q[b]  <= port_upper & (write_pair_q[0] == 1'(b)) & ~(write_upper & (node[1] == 1'(b)));
      end
    end
  end

  assign port_hit  = port_side_q[pair[0]];
  assign write_hit = write_side_q[pair[0]];

  logic [1:0][63:0] side_word;

  for (genvar b = 0; b < 2; b++) begin : g_side
    logic [63:0] stored_word;

    if (BOTH_CANDIDATES) begin : g_candidate
      assign stored_word = memory_read_data[b];
    end else begin : g_one
      assign stored_word = memory_read_data[0];
    end

    always_comb begin
      side_word[b] = stored_word;
      if (port_only_q[b]) begin
        side_word[b] = port_word_q;
      end
      if (write_side_q[b]) begin
        side_word[b] = write_word_q;
      end
    end
  end

  assign forward_word = side_word[pair[0]];

  for (genvar h = 0; h < 2; h++) begin : g_half_entry
    assign pair_entry[h] = forward_word[h*HALF_BITS +: ENTRY_BITS];
  end

  // Occupancies
  if (OCCUPANCY_IN_FLOPS) begin : g_occupancy_flops
    logic [NODES-1:0][OCCUPANCY_BITS-1:0] node_occupancy;

    for (genvar n = 0; n < NODES; n++) begin : g_node_register
      logic node_enable;
      logic node_clk;

      assign node_enable = rst | (write & (node == LEVEL'(n)));

      esh_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (node_enable),
        .test_enable (scan_en),
        .gated_clk   (node_clk)
      );

      logic [OCCUPANCY_BITS-1:0] occupancy_q;

      always_ff @(posedge node_clk) begin
        if (rst) begin
          occupancy_q <= '0;
        end else begin
          occupancy_q <= write_occupancy[OCCUPANCY_BITS-1:0];
        end
      end

      assign node_occupancy[n] = occupancy_q;
    end

    assign pair_occupancy[0] = LEVELS'(node_occupancy[{pair, 1'b0}]);
    assign pair_occupancy[1] = LEVELS'(node_occupancy[{pair, 1'b1}]);
  end else begin : g_occupancy_stored
    for (genvar h = 0; h < 2; h++) begin : g_half
      assign pair_occupancy[h] = LEVELS'(forward_word[h*HALF_BITS+ENTRY_BITS +: OCCUPANCY_BITS]);
    end
  end

endmodule
