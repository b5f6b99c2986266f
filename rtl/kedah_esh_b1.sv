// One-bank derivative: the shaper with a single heap bank for a pipe that
// needs half the grant rate. Every tunnel uses bl0 and fb0.
module kedah_esh_b1 (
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

  // Length feedback
  input  logic        fb0_valid,
  input  logic [27:0] fb0_data,
  output logic        fb0_ready,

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

  // Bank 1 ports held idle
  logic bl1_ready_unused;
  logic fb1_ready_unused;

  kedah_esh #(
    .BANKS (1)
  ) u_core (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tick           (tick),
    .bl0_valid      (bl0_valid),
    .bl0_data       (bl0_data),
    .bl0_ready      (bl0_ready),
    .bl1_valid      (1'b0),
    .bl1_data       ('0),
    .bl1_ready      (bl1_ready_unused),
    .fb0_valid      (fb0_valid),
    .fb0_data       (fb0_data),
    .fb0_ready      (fb0_ready),
    .fb1_valid      (1'b0),
    .fb1_data       ('0),
    .fb1_ready      (fb1_ready_unused),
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

endmodule
