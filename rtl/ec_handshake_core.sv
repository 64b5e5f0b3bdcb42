// Acknowledge half of the four-phase handshake, in the core domain.
module ec_handshake_core (
  input  logic        clk,
  input  logic        rst_n,

  // PCLK SIDE
  input  logic        req,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,

  // REGISTER SIDE
  output logic        access,           // one cycle
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic   req_seen;

  ec_sync u_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      access       <= 1'b0;
      access_write <= 1'b0;
      access_addr  <= '0;
      access_wdata <= '0;
      ack          <= 1'b0;
      ack_rdata    <= '0;
      ack_error    <= 1'b0;
    end else begin
      access <= 1'b0;
      case (state)
        IDLE: begin
          if (req_seen) begin
            access       <= 1'b1;
            access_write <= req_write;
            access_addr  <= req_addr;
            access_wdata <= req_wdata;
            state        <= BUSY;
          end
        end
        BUSY: begin
          if (access_done) begin
            ack       <= 1'b1;
            ack_rdata <= access_rdata;
            ack_error <= access_error;
            state     <= DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
