`timescale 1ns / 1fs
module ec_lane_tb;

  import ec_lane_pkg::*;

  localparam int DEPTH      = 8192;
  localparam int LINE_BITS  = 244;
  localparam int MISS_LINES = 12;

  // PORTS
  logic                    clk;
  logic                    rst_n;
  logic                    scan_en;
  logic                    scan_in;
  logic                    scan_out;
  logic [BUS_BITS-1:0]     operand_bus;
  logic [COMMAND_BITS-1:0] command;
  logic [RESULT_BITS-1:0]  result;
  logic                    result_valid;

  ec_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .operand_bus  (operand_bus),
    .command      (command),
    .result       (result),
    .result_valid (result_valid)
  );

  // CLOCK
  realtime period_ns = 9.765625;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // VECTORS
  // Each line holds the inputs of one cycle and the outputs expected after that cycle's first
  // edge: flags (rst_n, short reset pulse), command, operand bus, result_valid and result.
  logic [LINE_BITS-1:0] lines [DEPTH];
  string                test_name;
  int                   misses;
  int                   results;
  int                   count;
  logic [RESULT_BITS-1:0] last_result;
  logic                   last_known;

  function automatic logic [3:0] flags_of(logic [LINE_BITS-1:0] line);
    return line[243:240];
  endfunction

  task automatic miss(string text);
    misses++;
    if (misses <= MISS_LINES)
      $display("MISS %s: %s", test_name, text);
  endtask

  // Outputs are sampled on the falling edge, before the line's inputs change.
  task automatic check(int index, logic [LINE_BITS-1:0] line);
    logic                   valid_expected;
    logic [RESULT_BITS-1:0] result_expected;
    valid_expected  = line[64];
    result_expected = line[63:0];
    if (result_valid !== valid_expected)
      miss($sformatf("line %0d: result_valid %b, expected %b", index, result_valid, valid_expected));
    else if (valid_expected) begin
      results++;
      if (result !== result_expected)
        miss($sformatf("line %0d: result %016h, expected %016h", index, result, result_expected));
      last_result = result_expected;
      last_known  = 1'b1;
    end
    else if (last_known && result !== last_result)
      miss($sformatf("line %0d: result %016h changed from %016h without result_valid", index, result,
                     last_result));
  endtask

  task automatic run(string name);
    string path;
    path = {"tests/cases/lane_", name, ".hex"};
    for (int k = 0; k < DEPTH; k++)
      lines[k] = '1;
    $readmemh(path, lines);
    count = 0;
    while (count < DEPTH && flags_of(lines[count]) != 4'hF)
      count++;
    if (count == 0) begin
      miss($sformatf("%s is missing or empty", path));
      return;
    end

    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      if (index > 0)
        check(index, lines[index]);
      command     = lines[index][235:212];
      operand_bus = lines[index][211:68];
      rst_n       = flags_of(lines[index])[0];
      if (flags_of(lines[index])[1:0] != 2'b01)
        last_known = 1'b0;
      if (flags_of(lines[index])[1]) begin
        rst_n = 1'b0;
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    end
    @(negedge clk);
  endtask

  // WATCHDOG
  initial begin
    #(period_ns * (DEPTH + 100));
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $fatal(1, "watchdog");
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 1'b0;
    command = '0;
    operand_bus = '0;
    misses = 0;
    results = 0;
    last_known = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "mac";
    $display("run %s, clk period %0.6f ns", test_name, period_ns);
    case (test_name)
      "mac", "delay", "bank", "traffic", "reset":
        run(test_name);
      default:
        miss($sformatf("no run is named %s", test_name));
    endcase

    if (misses == 0) begin
      $display("test %s: PASS, %0d cycles, %0d results", test_name, count, results);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s: FAIL, %0d misses in %0d cycles", test_name, misses, count);
      $display("BENCH FAIL: %0d misses in run %s", misses, test_name);
      $fatal(1, "run %s failed", test_name);
    end
    $finish;
  end

endmodule
