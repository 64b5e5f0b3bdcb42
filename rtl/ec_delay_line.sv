// Bulk delay line of reference samples, read at a fixed distance behind the write pointer.
module ec_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] ref_i,
  input  logic [11:0] ref_q,
  input  logic        ref_valid,
  input  logic [7:0]  distance,       // b, at least 1
  output logic [11:0] newest_i,
  output logic [11:0] newest_q,
  output logic        newest_ok       // word written since reset, with its valid bit set
);

  logic        line_on;
  logic [7:0]  write_addr;
  logic [7:0]  write_addr_next;
  logic [7:0]  read_addr;
  logic [7:0]  fill;
  logic [7:0]  fill_next;
  logic        read_ok;
  logic        read_ok_late;
  logic        data_ok;
  logic [31:0] sram_data;
  logic [31:0] read_data;

  // POINTERS
  assign write_addr_next = line_on ? write_addr + 8'd1 : write_addr;
  assign fill_next = (line_on && fill != 8'hFF) ? fill + 8'd1 : fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_on <= 1'b0;
      write_addr <= 8'd0;
      read_addr <= 8'd0;
      fill <= 8'd0;
      read_ok <= 1'b0;
      read_ok_late <= 1'b0;
    end else begin
      line_on <= 1'b1;
      write_addr <= write_addr_next;
      read_addr <= write_addr_next - distance;
      fill <= fill_next;
      read_ok <= fill_next >= distance;
      read_ok_late <= read_ok;
    end
  end

  // MEMORY
  ec_sram_2p_256x32 u_delay (
    .clk          (clk),
    .write_enable (line_on),
    .write_addr   (write_addr),
    .write_data   ({7'd0, ref_valid, ref_i, ref_q}),
    .read_enable  (line_on),
    .read_addr    (read_addr),
    .read_data    (sram_data)
  );

  // READ REGISTER
  // Takes the macro output with no logic in front, because the read leaves
  // little of the cycle. Words never written since reset are masked later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
      data_ok <= 1'b0;
    end else begin
      read_data <= sram_data;
      data_ok <= read_ok_late;
    end
  end

  assign newest_i = read_data[23:12];
  assign newest_q = read_data[11:0];
  assign newest_ok = data_ok & read_data[24];

endmodule
