// The block under test behind the two-bank ports, kedah_esh_b1 in a build given ESH_BANKS=1
module esh_dut (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        tick,

  // Backlog events
  input  logic        bl0_valid,
  input  logic [27:0] bl0_data,
  output logic        bl0_ready,
  input  logic        bl1_valid,
  input  logic [27:0] bl1_data,
  output logic        bl1_ready,

  // Length feedback
  input  logic        fb0_valid,
  input  logic [27:0] fb0_data,
  output logic        fb0_ready,
  input  logic        fb1_valid,
  input  logic [27:0] fb1_data,
  output logic        fb1_ready,

  // Grants
  output logic        gnt_valid,
  output logic [11:0] gnt_id,
  input  logic        gnt_ready,

  // Configuration ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Scan
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  // The derivative is named only in a build given ESH_BANKS. The simulator
  // resolves an unused instance too, and sign-off's mutant builds of the
  // two-bank block hold a flattened kedah_esh without BANKS, which
  // kedah_esh_b1 sets.
  if (BANKS == 1) begin : g_one_bank
`ifdef ESH_BANKS
    kedah_esh_b1 dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .tick           (tick),
      .bl0_valid      (bl0_valid),
      .bl0_data       (bl0_data),
      .bl0_ready      (bl0_ready),
      .fb0_valid      (fb0_valid),
      .fb0_data       (fb0_data),
      .fb0_ready      (fb0_ready),
      .gnt_valid      (gnt_valid),
      .gnt_id         (gnt_id),
      .gnt_ready      (gnt_ready),
      .ring_in_valid  (ring_in_valid),
      .ring_in_data   (ring_in_data),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
`endif

    // The derivative has no bank 1 ports
    assign bl1_ready = 1'b0;
    assign fb1_ready = 1'b0;
  end else begin : g_two_banks
    kedah_esh dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .tick           (tick),
      .bl0_valid      (bl0_valid),
      .bl0_data       (bl0_data),
      .bl0_ready      (bl0_ready),
      .bl1_valid      (bl1_valid),
      .bl1_data       (bl1_data),
      .bl1_ready      (bl1_ready),
      .fb0_valid      (fb0_valid),
      .fb0_data       (fb0_data),
      .fb0_ready      (fb0_ready),
      .fb1_valid      (fb1_valid),
      .fb1_data       (fb1_data),
      .fb1_ready      (fb1_ready),
      .gnt_valid      (gnt_valid),
      .gnt_id         (gnt_id),
      .gnt_ready      (gnt_ready),
      .ring_in_valid  (ring_in_valid),
      .ring_in_data   (ring_in_data),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end

endmodule
