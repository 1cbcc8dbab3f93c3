// Goldilocks adder for canonical operands: (a + b) mod p
module gf_add (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] sum
);

  logic [63:0] plain;
  logic [63:0] half;
  logic [63:0] carry;
  logic [64:0] corrected;

  // a + b
  assign plain = a + b;

  // a + b + 2^32 - 1, constant folded into a carry-save layer
  assign half = {a[63:32] ^ b[63:32], ~(a[31:0] ^ b[31:0])};
  assign carry = {a[63:32] & b[63:32], a[31:0] | b[31:0]};
  assign corrected = {1'b0, half} + {carry, 1'b0};

  // A carry out of the corrected sum means a + b >= p, and its low 64 bits are then a + b - p.
  assign sum = corrected[64] ? corrected[63:0] : plain;

endmodule
