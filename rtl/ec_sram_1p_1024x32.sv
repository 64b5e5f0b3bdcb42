// Single-port 1024x32 SRAM with its read data registered at the macro pins.
module ec_sram_1p_1024x32 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [9:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;

  // DLY is tied high as the macro's timing model expects, and the BIST
  // multiplexer is held on the functional port.
  RM_IHPSG13_1P_1024x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (!write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // The macro holds its output between reads, so the register runs every cycle.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

endmodule
