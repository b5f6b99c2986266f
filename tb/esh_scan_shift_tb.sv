`timescale 1ns/1ps
// Scan shift through every chain of the netlist, at the shift period
module esh_scan_shift_tb;
  import esh_scan_chains_pkg::*;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int RING_CHAIN = 16;
  localparam int LEAD_ZEROS = 16;

  // The longest chain sets the stream, which is 128 bits of walking one and
  // walking zero, then a pseudo-random run as long as that chain.
  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int STREAM_BITS = 128 + LONGEST;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // The block with its functional inputs held low, written with the chain
  // package from the netlist
  esh_scan_dut dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Stream of each chain
  // The walking one and walking zero sit at a place of their own in each
  // chain, so that a chain joined to another shows up as well.
  bit stream [CHAINS][STREAM_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [30:0] lfsr = 31'(chain + 1);
      for (int index = 0; index < STREAM_BITS; index++) begin
        if (index < 64) begin
          stream[chain][index] = (index == LEAD_ZEROS + chain);
        end else if (index < 128) begin
          stream[chain][index] = (index != 64 + LEAD_ZEROS + chain);
        end else begin
          stream[chain][index] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
    end
  end

  // Shift and compare
  int edges [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int zeros_seen [CHAINS];
  int one_seen_at [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      one_seen_at[chain] = -1;
    end
  end

  task automatic shift_step(int chain);
    int index;
    logic out;
    logic expected;

    edges[chain]++;
    out = scan_out[chain] ^ CHAIN_INVERTS[chain];

    // Shifted length from the walking one, independent of the traced one
    if (out === 1'b0) begin
      zeros_seen[chain]++;
    end else begin
      if (out === 1'b1 && zeros_seen[chain] >= LEAD_ZEROS && one_seen_at[chain] < 0) begin
        one_seen_at[chain] = edges[chain];
      end
      zeros_seen[chain] = 0;
    end

    index = edges[chain] - CHAIN_LENGTH[chain];
    if (index >= 0 && index < STREAM_BITS) begin
      expected = stream[chain][index];
      checked[chain]++;
      if (out !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5) begin
          $error("scan shift: chain %0d bit %0d came out as %b at scan_out[%0d], expected %b (edge %0d)",
                 chain, index, scan_out[chain], chain, expected ^ CHAIN_INVERTS[chain], edges[chain]);
        end
      end
    end

    scan_in[chain] = edges[chain] < STREAM_BITS ? stream[chain][edges[chain]] : 1'b0;
  endtask

  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != RING_CHAIN) begin
        shift_step(chain);
      end
    end
  end

  always @(negedge ring_clk) begin
    shift_step(RING_CHAIN);
  end

  // Clocks
  // The ring clock runs 3 ns behind the core clock, since the two are
  // unrelated in shift mode as well.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    fork
      forever #(SHIFT_PERIOD / 2) clk = ~clk;
      begin
        #3ns;
        forever #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;
      end
    join_none
  end

  // Result
  initial begin
    automatic int failed = 0;
    int shifted;

    #(SHIFT_PERIOD * (STREAM_BITS + LONGEST + 2));
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifted = one_seen_at[chain] < 0 ? -1 : one_seen_at[chain] - (LEAD_ZEROS + chain);
      $display("scan shift: chain %0d length %0d %s, shifted length %0d, %0d bits checked, %0d mismatches",
               chain, CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true",
               shifted, checked[chain], mismatches[chain]);
      if (shifted != CHAIN_LENGTH[chain]) begin
        $error("scan shift: chain %0d shifts over %0d registers, but the netlist has %0d",
               chain, shifted, CHAIN_LENGTH[chain]);
        failed++;
      end
      if (checked[chain] != STREAM_BITS || mismatches[chain] != 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAIL in %0d checks", failed);
    end
    $display("scan shift: PASS, %0d chains, %0d bits each", CHAINS, STREAM_BITS);
    $finish;
  end

endmodule
