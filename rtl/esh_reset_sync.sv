module esh_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic released;

  // The pin is asynchronous, so it enters like any other outside signal
  esh_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (released)
  );

  always_ff @(posedge clk) begin
    rst <= !released;
  end

endmodule
