// Arithmetic right shift of an accumulator by 2, 6 or 8 bits, saturated to 32 bits.
module ec_lane_scale
  import ec_lane_pkg::*;
(
  input  logic signed [39:0] value,
  input  logic [1:0]         scale,
  output logic [31:0]        scaled
);

  logic signed [39:0] shifted;
  logic               fits;

  always_comb begin
    case (scale)
      SCALE_2: shifted = value >>> 2;
      SCALE_6: shifted = value >>> 6;
      default: shifted = value >>> 8;
    endcase
  end

  // In range when bits 39:31 all equal the sign.
  assign fits   = &shifted[39:31] || ~|shifted[39:31];
  assign scaled = fits ? shifted[31:0] : {shifted[39], {31{!shifted[39]}}};

endmodule
