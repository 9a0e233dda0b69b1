// One bit of the ID register's REVISION: a tie pair and the bit's own gate onto the read data. The
// cells are kit cells that synthesis keeps, so a change in metal can step the bit by moving the
// gate's first input to the other tie cell.
module psb_revision_bit #(
  parameter bit VALUE = 1'b0
) (
  input  logic select,
  output logic read_bit
);

  logic high;
  logic low;

  TIEHIx1_ASAP7_75t_L u_tie_high (
    .H (high)
  );

  TIELOx1_ASAP7_75t_L u_tie_low (
    .L (low)
  );

  AND2x2_ASAP7_75t_L u_gate (
    .A (VALUE ? high : low),
    .B (select),
    .Y (read_bit)
  );

endmodule
