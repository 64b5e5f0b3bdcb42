// Lane result registers with their tags, and the mux that passes bank words on one at a time.
module ec_bank_mux
  import ec_ident_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,

  // FROM THE LANE PORT COLUMN AND THE LANES
  input  logic [LANES-1:0][2:0]  command_tags,    // with the commands in the port registers
  input  logic [LANES-1:0][63:0] lane_result,
  input  logic [LANES-1:0]       lane_result_valid,

  // EVERY RESULT, ONE EDGE AFTER IT LEAVES ITS LANE
  output logic [LANES-1:0][63:0] result,
  output logic [LANES-1:0][2:0]  result_tag,
  output logic [LANES-1:0]       result_new,

  // BANK WORDS AND LAG VALUES, ONE PER CYCLE, LOWEST LANE FIRST
  output logic [63:0]            out,
  output logic [2:0]             out_tag,
  output logic                   out_valid
);

  // TAG PIPELINE
  // A lane result leaves the lane four edges after its command enters the port
  // register, so the tag travels four stages beside it.
  logic [LANES-1:0][2:0] tag_pipe [1:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 4; s++) begin
        tag_pipe[s] <= '0;
      end
    end else if (flush) begin
      for (int s = 1; s <= 4; s++) begin
        tag_pipe[s] <= '0;
      end
    end else begin
      tag_pipe[1] <= command_tags;
      for (int s = 2; s <= 4; s++) begin
        tag_pipe[s] <= tag_pipe[s-1];
      end
    end
  end

  // RESULT REGISTERS
  logic [LANES-1:0] fresh;
  logic [LANES-1:0] arriving;
  logic [LANES-1:0] take;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arriving[lane] = lane_result_valid[lane]
                       && (tag_pipe[4][lane] == TAG_LAG || tag_pipe[4][lane] == TAG_ENTRY || tag_pipe[4][lane] == TAG_WINDOW);
    end
  end

  // lowest fresh lane
  always_comb begin
    take = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (fresh[lane]) begin
        take = '0;
        take[lane] = 1'b1;
      end
    end
  end

  // A lane holds its result until the next one, so the copy needs no enable.
  always_ff @(posedge clk) begin
    result <= lane_result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_tag <= '0;
      result_new <= '0;
      fresh      <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        result_new[lane] <= lane_result_valid[lane] && !flush;
        if (lane_result_valid[lane]) begin
          result_tag[lane] <= tag_pipe[4][lane];
        end
        if (flush) begin
          fresh[lane] <= 1'b0;
        end else if (arriving[lane]) begin
          fresh[lane] <= 1'b1;
        end else if (take[lane]) begin
          fresh[lane] <= 1'b0;
        end
      end
    end
  end

  // MUX
  logic [63:0] picked;
  logic [2:0]  picked_tag;

  always_comb begin
    picked     = '0;
    picked_tag = TAG_NONE;
    for (int lane = 0; lane < LANES; lane++) begin
      if (take[lane]) begin
        picked     = result[lane];
        picked_tag = result_tag[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out       <= '0;
      out_tag   <= TAG_NONE;
      out_valid <= 1'b0;
    end else begin
      out_valid <= |take && !flush;
      if (|take) begin
        out     <= picked;
        out_tag <= picked_tag;
      end
    end
  end

endmodule
