// Indirect window access to the capture RAMs and the lane banks while the engine is idle.
module ec_ident_window
  import ec_pkg::*;
  import ec_lane_pkg::*;
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                busy,
  output logic                                pending,

  // REQUEST
  input  logic                                win_req,
  input  logic                                win_write,
  input  logic [2:0]                          win_target,
  input  logic [9:0]                          win_addr,
  input  logic [63:0]                         win_wdata,
  output logic                                win_ack,
  output logic                                win_err,
  output logic [63:0]                         win_rdata,

  // CAPTURE RAMS
  output logic                                cap_valid,
  output logic                                cap_rx,
  input  logic [31:0]                         ref_rdata,
  input  logic [31:0]                         rx_rdata,

  // BANKS
  output logic [BUS_BITS-1:0]                 bus,
  output logic [LANES-1:0][COMMAND_BITS-1:0]  commands,
  output logic [LANES-1:0][2:0]               tags,
  input  logic [63:0]                         bank_rdata
);

  // A capture RAM word is in its wrapper's register 3 edges after the access is
  // issued, a bank word at the bank mux output 7 edges after.
  localparam logic [3:0] CAP_WAIT  = 4'd3;
  localparam logic [3:0] BANK_WAIT = 4'd7;

  logic       accepted;
  logic       refused;
  logic       issue;
  logic       to_bank;
  logic       write;
  logic [2:0] target;
  logic [3:0] wait_count;

  assign accepted = win_req && !pending && !busy && int'(win_target) < 2 + LANES;
  assign refused  = win_req && !pending && !accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      issue      <= 1'b0;
      to_bank    <= 1'b0;
      write      <= 1'b0;
      target     <= '0;
      wait_count <= '0;
      win_ack    <= 1'b0;
      win_err    <= 1'b0;
      win_rdata  <= '0;
    end else begin
      win_ack <= refused;
      win_err <= refused;
      issue   <= accepted;
      if (accepted) begin
        pending    <= 1'b1;
        to_bank    <= win_target >= 3'd2;
        write      <= win_write;
        target     <= win_target;
        wait_count <= '0;
      end else if (pending) begin
        wait_count <= wait_count + 4'd1;
        if (wait_count == (to_bank ? BANK_WAIT : CAP_WAIT)) begin
          pending <= 1'b0;
          win_ack <= 1'b1;
          if (!write) begin
            if (to_bank) begin
              win_rdata <= bank_rdata;
            end else begin
              win_rdata <= {32'd0, target[0] ? rx_rdata : ref_rdata};
            end
          end
        end
      end
    end
  end

  // ISSUE
  // The request is held by the core registers until win_ack, so the address
  // and data are taken from the ports in the issue cycle.
  assign cap_valid = issue && !to_bank;
  assign cap_rx    = target[0];

  assign bus = {72'd0,
                2'b00, win_wdata[31:16], 2'b00, win_wdata[15:0],
                2'b00, win_wdata[63:48], 2'b00, win_wdata[47:32]};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      commands[lane] = '0;
      tags[lane]     = TAG_NONE;
      if (issue && to_bank && int'(target) == 2 + lane) begin
        commands[lane] = {win_addr[7:0], 12'd0, write ? OP_STORE : OP_READ};
        tags[lane]     = write ? TAG_NONE : TAG_WINDOW;
      end
    end
  end

endmodule
