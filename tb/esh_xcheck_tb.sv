`timescale 1ns/1ps
// Four-state check that no control output of the block is unknown after reset
module esh_xcheck_tb;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic        tick = 0;
  logic        bl0_valid = 0;
  logic [27:0] bl0_data = '0;
  logic        bl0_ready;
  logic        bl1_valid = 0;
  logic [27:0] bl1_data = '0;
  logic        bl1_ready;
  logic        fb0_valid = 0;
  logic [27:0] fb0_data = '0;
  logic        fb0_ready;
  logic        fb1_valid = 0;
  logic [27:0] fb1_data = '0;
  logic        fb1_ready;
  logic        gnt_valid;
  logic [11:0] gnt_id;
  logic        gnt_ready = 1;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [16:0] scan_out;

`ifdef ESH_BANKS
  localparam int BANKS = `ESH_BANKS;
`else
  localparam int BANKS = 2;
`endif

  esh_dut u_block (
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
    .scan_en        (1'b0),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  always #0.4345 clk = ~clk;
  always #2.0 ring_clk = ~ring_clk;

  // Checks start once each synchronized reset has reached the logic
  int  core_edges = 0;
  int  ring_edges = 0;
  int  unknowns = 0;
  bit  core_checked = 0;
  bit  ring_checked = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
    if (core_edges > 5) begin
      core_checked <= 1;
      if ($isunknown({bl0_ready, bl1_ready, fb0_ready, fb1_ready, gnt_valid})) begin
        unknowns <= unknowns + 1;
        $display("unknown core control output at %0.1f ns: bl %b%b fb %b%b gnt_valid %b", $realtime,
                 bl0_ready, bl1_ready, fb0_ready, fb1_ready, gnt_valid);
      end
      if (gnt_valid === 1'b1 && $isunknown(gnt_id))
        $display("unknown gnt_id with gnt_valid at %0.1f ns", $realtime);
    end
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    if (ring_edges > 5) begin
      ring_checked <= 1;
      if ($isunknown(ring_out_valid)) begin
        unknowns <= unknowns + 1;
        $display("unknown ring_out_valid at %0.1f ns", $realtime);
      end
    end
  end

  task automatic ring_read(input logic [15:0] address);
    logic [7:0] bytes[8];
    bytes = '{8'h00, 8'h02, address[15:8], address[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
    for (int k = 0; k < 8; k++) begin
      @(posedge ring_clk);
      ring_in_valid <= 1;
      ring_in_data <= bytes[k];
    end
    @(posedge ring_clk);
    ring_in_valid <= 0;
  endtask

  initial begin
    repeat (16) @(posedge clk);
    rst_n = 1;
    ring_rst_n = 1;

    // Traffic after the sweep: one backlog event per bank and a ring read
    repeat (2100) @(posedge clk);
    bl0_valid <= 1;
    bl0_data <= {16'd64, 12'd2};
    bl1_valid <= (BANKS == 2);
    bl1_data <= {16'd64, 12'd3};
    @(posedge clk);
    while (bl0_valid || bl1_valid) begin
      if (bl0_ready === 1'b1)
        bl0_valid <= 0;
      if (bl1_ready === 1'b1)
        bl1_valid <= 0;
      @(posedge clk);
      if (core_edges > 4000)
        break;
    end
    ring_read(16'h0001);
    repeat (400) @(posedge clk);

    if (!core_checked || !ring_checked)
      $fatal(1, "XCHECK FAIL: outputs were never checked");
    if (unknowns != 0)
      $fatal(1, "XCHECK FAIL: %0d cycles with an unknown control output", unknowns);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
