// Input register and ready of one backlog or feedback port
module esh_event_in #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             accept_next,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             event_valid,
  output logic [WIDTH-1:0] event_data,
  input  logic             event_take
);

  logic transfer;
  logic kept;

  assign transfer = in_valid && in_ready;
  assign kept = event_valid && !event_take;

  // Event register
  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= transfer || kept;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      event_data <= in_data;
    end
  end

  // Ready is registered and only offered in the port's own phase, so a port
  // never takes two transfers in consecutive cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable && accept_next && !transfer && !kept;
    end
  end

endmodule
