// Lane port column: the operand bus and every lane's command and tag, driven from registers.
module ec_ident_port
  import ec_pkg::*;
  import ec_lane_pkg::*;
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,
  input  logic [1:0]                          source,    // 0 stream, 1 solver, 2 window

  input  logic [BUS_BITS-1:0]                 stream_bus,
  input  logic [LANES-1:0][COMMAND_BITS-1:0]  stream_commands,
  input  logic [LANES-1:0][2:0]               stream_tags,
  input  logic [BUS_BITS-1:0]                 solver_bus,
  input  logic [LANES-1:0][COMMAND_BITS-1:0]  solver_commands,
  input  logic [LANES-1:0][2:0]               solver_tags,
  input  logic [BUS_BITS-1:0]                 window_bus,
  input  logic [LANES-1:0][COMMAND_BITS-1:0]  window_commands,
  input  logic [LANES-1:0][2:0]               window_tags,

  output logic [BUS_BITS-1:0]                 lane_operand_bus,
  output logic [LANES-1:0][COMMAND_BITS-1:0]  lane_command,
  output logic [LANES-1:0][2:0]               lane_tags
);

  localparam logic [1:0] FROM_STREAM = 2'd0;
  localparam logic [1:0] FROM_SOLVER = 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_command <= '0;
      lane_tags    <= '0;
    end else if (flush) begin
      lane_command <= '0;
      lane_tags    <= '0;
    end else if (source == FROM_STREAM) begin
      lane_command <= stream_commands;
      lane_tags    <= stream_tags;
    end else if (source == FROM_SOLVER) begin
      lane_command <= solver_commands;
      lane_tags    <= solver_tags;
    end else begin
      lane_command <= window_commands;
      lane_tags    <= window_tags;
    end
  end

  always_ff @(posedge clk) begin
    if (source == FROM_STREAM) begin
      lane_operand_bus <= stream_bus;
    end else if (source == FROM_SOLVER) begin
      lane_operand_bus <= solver_bus;
    end else begin
      lane_operand_bus <= window_bus;
    end
  end

endmodule
