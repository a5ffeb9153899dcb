// One-bit half adder
module mcdi_half_adder (
  input  logic a,
  input  logic b,
  output logic sum,
  output logic carry_out
);

  assign sum = a ^ b;
  assign carry_out = a & b;

endmodule
