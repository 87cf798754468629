// TRELLIS_IO model for the gate-level testbench
`timescale 1ps/1ps

// Replaces the TRELLIS_IO of the Yosys cell models, whose test of T against Z turns T
// into a tristate port that the simulator refuses. This file must be read before those
// models, because the first definition of a module is the one kept.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  generate
    if (DIR == "INPUT") begin : input_pad
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_pad
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidirectional_pad
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : unknown_pad
      initial $fatal(1, "TRELLIS_IO %m: direction %s is not modelled", DIR);
    end
  endgenerate
endmodule
