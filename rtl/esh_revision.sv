// Metal revision field of the ID register.
// Each bit comes from its own tie cell, and a tie cell of the other value sits
// beside it with its output open, so a metal-only change flips a bit by moving
// one short net. Synthesis keeps both cells (they must never be folded into the
// read logic).
module esh_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign revision[i] = REVISION[i] ? high : low;
  end

endmodule
