// Request half of the four-phase handshake from pclk into the core domain.
module ec_handshake_pclk (
  input  logic        clk,
  input  logic        rst_n,            // synchronous

  // TRANSFER SIDE
  input  logic        start,
  input  logic        start_write,
  input  logic [9:0]  start_addr,
  input  logic [31:0] start_wdata,
  output logic        idle,
  output logic        response,         // one cycle
  output logic [31:0] response_rdata,
  output logic        response_error,

  // CORE SIDE
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic ack_seen;

  ec_sync u_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  // REQUEST AND HELD DATA
  // The address and data stay put from start until the next start, so they
  // are stable whenever the core half samples them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req            <= 1'b0;
      req_write      <= 1'b0;
      req_addr       <= '0;
      req_wdata      <= '0;
      response       <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
    end else begin
      response <= 1'b0;
      if (start) begin
        req       <= 1'b1;
        req_write <= start_write;
        req_addr  <= start_addr;
        req_wdata <= start_wdata;
      end else if (req && ack_seen) begin
        req            <= 1'b0;
        response       <= 1'b1;
        response_rdata <= ack_rdata;
        response_error <= ack_error;
      end
    end
  end

  assign idle = !req && !ack_seen;

endmodule
