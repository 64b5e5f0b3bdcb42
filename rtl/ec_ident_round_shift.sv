// Signed shift by a variable count, right with round-half-up or left, saturated to the output width.
module ec_ident_round_shift #(
  parameter int IN_BITS    = 32,
  parameter int OUT_BITS   = 18,
  parameter int MAX_LEFT   = 17,   // largest left shift, a count of -MAX_LEFT
  parameter int MAX_RIGHT  = 32,   // largest right shift; larger counts are clamped
  parameter int COUNT_BITS = 7     // two's complement count, positive shifts right
) (
  input  logic signed [IN_BITS-1:0]    value,
  input  logic signed [COUNT_BITS-1:0] count,
  output logic signed [OUT_BITS-1:0]   shifted
);

  // The value is moved up by MAX_LEFT and then shifted right by count + MAX_LEFT,
  // so one rounding shifter covers both directions. The rounding term falls on
  // zero bits for a left shift and changes nothing there.
  localparam int WIDE_BITS  = (IN_BITS > MAX_RIGHT ? IN_BITS : MAX_RIGHT) + MAX_LEFT + 1;
  localparam int RIGHT_SPAN = MAX_LEFT + MAX_RIGHT;

  logic signed [COUNT_BITS:0] amount_wide;
  logic [7:0]                 amount;
  logic signed [WIDE_BITS-1:0] raised;
  logic signed [WIDE_BITS-1:0] rounding;
  logic signed [WIDE_BITS-1:0] moved;
  logic                        fits;

  assign amount_wide = count + (COUNT_BITS+1)'(MAX_LEFT);

  always_comb begin
    if (amount_wide < 0) begin
      amount = 8'd0;
    end else if (amount_wide > (COUNT_BITS+1)'(RIGHT_SPAN)) begin
      amount = 8'(RIGHT_SPAN);
    end else begin
      amount = 8'(amount_wide);
    end
  end

  assign raised   = WIDE_BITS'(value) <<< MAX_LEFT;
  assign rounding = amount == 8'd0 ? '0 : WIDE_BITS'(1) <<< (amount - 8'd1);
  assign moved    = (raised + rounding) >>> amount;

  // In range when the bits above the output all equal its sign.
  assign fits    = &moved[WIDE_BITS-1:OUT_BITS-1] || ~|moved[WIDE_BITS-1:OUT_BITS-1];
  assign shifted = fits ? moved[OUT_BITS-1:0] : {moved[WIDE_BITS-1], {(OUT_BITS-1){!moved[WIDE_BITS-1]}}};

endmodule
