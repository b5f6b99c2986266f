module kedah_esh #(
  parameter int BANKS = 2
) (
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

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
