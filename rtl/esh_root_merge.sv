// Root merge and grant output FIFO.
// The banks take turns at the heap: bank 0 starts its operations in even cycles
// and bank 1 in odd ones. In the cycle before a bank's frame, grant_allow tells it
// whether it may start a grant, and we allow one only while the four-entry FIFO has
// room for every grant already allowed, so gnt_ready can fall in any cycle without
// loss. When exactly one place is left it goes to the bank whose root is earlier.
module esh_root_merge #(
  parameter int BANKS = 2
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic                               enable,

  // Bank side
  output logic [BANKS-1:0]                   frame,
  input  logic [BANKS-1:0]                   cand_valid,
  input  logic [BANKS-1:0][esh_pkg::KEY_BITS-1:0] cand_key,
  output logic [BANKS-1:0]                   grant_allow,
  input  logic [BANKS-1:0]                   grant_push,
  input  logic [BANKS-1:0][esh_pkg::ID_BITS-1:0]  grant_id,

  // Grant port
  output logic                               gnt_valid,
  output logic [esh_pkg::ID_BITS-1:0]        gnt_id,
  input  logic                               gnt_ready
);

  localparam int DEPTH = esh_pkg::GRANT_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // Frame phase
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // FIFO state
  logic [DEPTH-1:0][esh_pkg::ID_BITS-1:0] entries;
  logic [POINTER_BITS-1:0]                write_pointer;
  logic [POINTER_BITS-1:0]                read_pointer;
  logic [COUNT_BITS-1:0]                  count;
  logic                                   not_empty;

  // Allowance in its frame now, and the candidates of the cycle before
  logic [BANKS-1:0]                        allowed;
  logic [BANKS-1:0]                        waiting;
  logic [BANKS-1:0][esh_pkg::KEY_BITS-1:0] waiting_key;

  // Places left after the FIFO contents and the allowance in its frame
  logic [COUNT_BITS-1:0] free_places;

  assign free_places = COUNT_BITS'(DEPTH) - count - COUNT_BITS'(|allowed);

  // Allowance for the bank whose frame comes next
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_decide
    logic deciding;
    logic other_claims;
    logic room;

    if (BANKS == 2) begin : g_pair
      // A bank shows its candidate only before its own frame, so the other bank's
      // claim is the candidate it showed a cycle ago. It claims the place whether
      // or not it was allowed then, because its next root is no earlier than that
      // candidate and stays earlier than ours while the key is.
      assign deciding = frame[1 - bank];
      assign other_claims = waiting[1 - bank]
                          && esh_pkg::key_earlier(waiting_key[1 - bank], cand_key[bank]);
    end else begin : g_single
      assign deciding = !frame[bank];
      assign other_claims = 1'b0;
    end

    assign room = (free_places >= COUNT_BITS'(2)) || (free_places == COUNT_BITS'(1) && !other_claims);
    assign grant_allow[bank] = enable && deciding && cand_valid[bank] && room;
  end

  if (BANKS == 2) begin : g_frame_pair
    assign frame[0] = !phase;
    assign frame[1] = phase;
  end else begin : g_frame_single
    assign frame[0] = !phase;
  end

  always_ff @(posedge clk) begin
    waiting_key <= cand_key;
    if (rst) begin
      allowed <= '0;
      waiting <= '0;
    end else begin
      allowed <= grant_allow;
      waiting <= cand_valid;
    end
  end

  // Grant FIFO
  logic                       push;
  logic                       pop;
  logic [esh_pkg::ID_BITS-1:0] push_id;

  assign push = |grant_push;
  assign pop = not_empty && gnt_ready;

  always_comb begin
    push_id = grant_id[0];
    for (int bank = 1; bank < BANKS; bank++) begin
      if (grant_push[bank]) begin
        push_id = grant_id[bank];
      end
    end
  end

  // FIFO entries, one clock gate per entry. An entry also loads in reset,
  // while gnt_valid is low.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = rst | (push && write_pointer == POINTER_BITS'(i));

    esh_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entries[i] <= push_id;
    end
  end

  logic [COUNT_BITS-1:0] count_next;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      not_empty <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      not_empty <= (count_next != '0);
    end
  end

  // The valid flop clears one cycle into reset, so the reset term keeps the port closed from the first cycle
  assign gnt_valid = not_empty && !rst;
  assign gnt_id = entries[read_pointer];

endmodule
