// Shaping time from the tick toggle, held while a bank root lags
module esh_timer #(
  parameter int BANKS = 2
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          tick,
  input  logic [BANKS-1:0]              root_lags,
  output logic [esh_pkg::TIME_BITS-1:0] time32,
  output logic                          held,
  output logic [31:0]                   dropped_ticks
);

  // Tick edge detect
  logic tick_synced;
  logic tick_last;
  logic tick_seen;

  esh_sync #(.WIDTH(1)) u_tick_sync (
    .clk      (clk),
    .async_in (tick),
    .sync_out (tick_synced)
  );

  // tick_last follows during reset too, so the first cycle after reset sees no false edge
  always_ff @(posedge clk) begin
    tick_last <= tick_synced;
  end

  assign tick_seen = tick_synced ^ tick_last;

  // The lag flags come from both roots, so they are registered here before they steer the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
    end else begin
      held <= |root_lags;
    end
  end

  // Time and dropped ticks

  always_ff @(posedge clk) begin
    if (rst) begin
      time32 <= '0;
      dropped_ticks <= '0;
    end else if (tick_seen) begin
      if (held) begin
        dropped_ticks <= dropped_ticks + 32'd1;
      end else begin
        time32 <= time32 + 32'd1;
      end
    end
  end

endmodule
