`timescale 1ns / 1fs
module ec_lane_write_tb;

  import ec_lane_pkg::*;

  // Edges counted from the one that samples a command at the lane's ports
  localparam int WRITE_EDGE  = 4;    // the bank writes the word of a WRITE
  localparam int ACCESS_EDGE = 1;    // the bank reads for a READ, or writes for a STORE
  localparam int RESULT_EDGE = 3;    // result and result_valid show the outcome
  localparam int SPAN        = 16;
  localparam int MISS_LINES  = 12;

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

  // MODEL STATE
  // The bank model holds a word and whether it is known. Bank operations and results wait in
  // rings indexed by the edge at which they take effect.
  logic [63:0]  bank       [256];
  logic         bank_known [256];
  longint       acc_re;
  longint       acc_im;

  logic [1:0]   ring_op      [SPAN];   // 0 none, 1 write, 2 read
  logic [7:0]   ring_address [SPAN];
  logic [63:0]  ring_word    [SPAN];
  string        ring_origin  [SPAN];   // of a read
  int           ring_sampled [SPAN];   // edge that sampled a WRITE
  logic         due_valid    [SPAN];
  logic         due_known    [SPAN];
  logic [63:0]  due_word     [SPAN];
  string        due_origin   [SPAN];

  int           edge_count;
  logic [63:0]  last_result;
  logic         last_known;

  string        test_name;
  int           misses;
  int           results;
  int           new_reads;
  int           old_reads;
  int           lost_reads;
  int           lost_stores;
  int           late_stores;
  longint       state;

  task automatic miss(string text);
    misses++;
    if (misses <= MISS_LINES)
      $display("MISS %s: %s", test_name, text);
  endtask

  // RANDOM NUMBERS
  // A 64-bit xorshift keeps the runs alike in every simulator.
  function automatic longint unsigned next_random();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int pick(int count);
    return int'(next_random() % longint'(count));
  endfunction

  function automatic logic signed [17:0] operand();
    case (pick(8))
      0:       return -18'sd131072;
      1:       return 18'sd131071;
      2:       return 18'(pick(129) - 64);
      default: return 18'(next_random());
    endcase
  endfunction

  // ARITHMETIC
  function automatic longint wrap40(longint value);
    return (value <<< 24) >>> 24;
  endfunction

  function automatic logic [31:0] scaled(longint value, logic [1:0] scale);
    longint shifted;
    case (scale)
      SCALE_2: shifted = value >>> 2;
      SCALE_6: shifted = value >>> 6;
      default: shifted = value >>> 8;
    endcase
    if (shifted > 64'sd2147483647)
      return 32'h7fffffff;
    if (shifted < -64'sd2147483648)
      return 32'h80000000;
    return shifted[31:0];
  endfunction

  function automatic longint slot_re(logic [BUS_BITS-1:0] bus, int slot);
    return longint'($signed(bus[36*slot+18 +: 18]));
  endfunction

  function automatic longint slot_im(logic [BUS_BITS-1:0] bus, int slot);
    return longint'($signed(bus[36*slot +: 18]));
  endfunction

  // SCHEDULE
  function automatic int ring(int edge_number);
    return edge_number % SPAN;
  endfunction

  task automatic expect_result(int edge_number, logic known, logic [63:0] word, string origin);
    due_valid[ring(edge_number)]  = 1'b1;
    due_known[ring(edge_number)]  = known;
    due_word[ring(edge_number)]   = word;
    due_origin[ring(edge_number)] = origin;
  endtask

  // The bank applies the operation of edge e, which a read turns into the result that it gives.
  task automatic take_edge(int edge_number);
    int slot;
    slot = ring(edge_number);
    if (ring_op[slot] == 2'd1) begin
      bank[ring_address[slot]]       = ring_word[slot];
      bank_known[ring_address[slot]] = 1'b1;
    end else if (ring_op[slot] == 2'd2) begin
      expect_result(edge_number - ACCESS_EDGE + RESULT_EDGE, bank_known[ring_address[slot]],
                    bank[ring_address[slot]], ring_origin[slot]);
    end
    ring_op[slot] = 2'd0;
  endtask

  // Outputs after edge e are sampled on the falling edge that follows it.
  task automatic check_edge(int edge_number);
    int slot;
    slot = ring(edge_number);
    if (due_valid[slot]) begin
      results++;
      if (result_valid !== 1'b1)
        miss($sformatf("edge %0d: result_valid %b, expected 1 for %s", edge_number, result_valid,
                       due_origin[slot]));
      else if (due_known[slot] && result !== due_word[slot])
        miss($sformatf("edge %0d: result %016h, expected %016h for %s", edge_number, result,
                       due_word[slot], due_origin[slot]));
      last_result = result;
      last_known  = 1'b1;
    end else begin
      if (result_valid !== 1'b0) begin
        miss($sformatf("edge %0d: result_valid %b, expected 0%s", edge_number, result_valid,
                       due_origin[slot] == "" ? "" : {" for ", due_origin[slot]}));
        last_result = result;
      end
      else if (last_known && result !== last_result)
        miss($sformatf("edge %0d: result %016h changed from %016h without result_valid", edge_number,
                       result, last_result));
    end
    due_valid[slot]  = 1'b0;
    due_origin[slot] = "";
  endtask

  // COMMANDS
  // issue drives one command for the next edge and enters its outcome into the model.
  function automatic logic [COMMAND_BITS-1:0] command_word(logic [2:0] op, logic [7:0] address,
                                                           logic [1:0] scale, logic clear,
                                                           logic subtract, logic emit);
    lane_command_t word;
    word          = '0;
    word.op       = op;
    word.sel_a    = 2'd0;
    word.sel_b    = 2'd1;
    word.clear    = clear;
    word.subtract = subtract;
    word.emit     = emit;
    word.scale    = scale;
    word.address  = address;
    return word;
  endfunction

  task automatic issue(logic [2:0] op, logic [7:0] address = 8'd0, logic [1:0] scale = SCALE_2,
                       logic clear = 1'b0, logic subtract = 1'b0, logic emit = 1'b0);
    logic [BUS_BITS-1:0] bus;
    longint              product_re;
    longint              product_im;
    logic [63:0]         word;
    int                  sampled;
    int                  access;
    string               origin;

    for (int s = 0; s < SLOT_COUNT; s++) begin
      bus[36*s+18 +: 18] = operand();
      bus[36*s +: 18]    = operand();
    end
    sampled = edge_count + 1;
    access  = sampled + ACCESS_EDGE;

    case (op)
      OP_MAC: begin
        product_re = slot_re(bus, 0) * slot_re(bus, 1) - slot_im(bus, 0) * slot_im(bus, 1);
        product_im = slot_re(bus, 0) * slot_im(bus, 1) + slot_im(bus, 0) * slot_re(bus, 1);
        if (clear) begin
          acc_re = 0;
          acc_im = 0;
        end
        acc_re = wrap40(subtract ? acc_re - product_re : acc_re + product_re);
        acc_im = wrap40(subtract ? acc_im - product_im : acc_im + product_im);
        if (emit)
          expect_result(sampled + RESULT_EDGE, 1'b1, {scaled(acc_re, scale), scaled(acc_im, scale)},
                        $sformatf("MAC at edge %0d", sampled));
      end

      OP_WRITE: begin
        word = {scaled(acc_re, scale), scaled(acc_im, scale)};
        expect_result(sampled + RESULT_EDGE, 1'b1, word, $sformatf("WRITE at edge %0d", sampled));
        ring_op[ring(sampled + WRITE_EDGE)]      = 2'd1;
        ring_address[ring(sampled + WRITE_EDGE)] = address;
        ring_word[ring(sampled + WRITE_EDGE)]    = word;
        ring_sampled[ring(sampled + WRITE_EDGE)] = sampled;
      end

      OP_READ, OP_STORE: begin
        origin = $sformatf("of %02h at edge %0d", address, sampled);
        if (op == OP_READ)
          origin = {"READ ", origin};
        else
          origin = {"STORE ", origin};
        if (ring_op[ring(access)] == 2'd1) begin
          // Only a WRITE books the bank this far ahead. It holds the port, so the access is dropped.
          origin = $sformatf("%s, dropped by the WRITE at edge %0d", origin, ring_sampled[ring(access)]);
          due_origin[ring(sampled + RESULT_EDGE)] = origin;
          if (op == OP_READ)
            lost_reads++;
          else
            lost_stores++;
        end else if (op == OP_READ) begin
          ring_op[ring(access)]      = 2'd2;
          ring_address[ring(access)] = address;
          ring_origin[ring(access)]  = origin;
        end else begin
          ring_op[ring(access)]      = 2'd1;
          ring_address[ring(access)] = address;
          ring_word[ring(access)]    = {bus[33:18], bus[15:0], bus[69:54], bus[51:36]};
        end
      end

      default: ;
    endcase

    command     = command_word(op, address, scale, clear, subtract, emit);
    operand_bus = bus;

    @(negedge clk);
    edge_count = sampled;
    take_edge(edge_count);
    check_edge(edge_count);
  endtask

  task automatic idle(int count);
    for (int k = 0; k < count; k++)
      issue(OP_NONE);
  endtask

  // RUNS
  // distance: a WRITE, then a READ or STORE of the same or another address k edges later, for k
  // from 1 to 6, with MACs in some of the gaps. Both words are read back afterwards.
  task automatic run_distance();
    logic [7:0] address;
    logic [7:0] other;

    for (int k = 1; k <= 6; k++) begin
      for (int follower = 0; follower < 4; follower++) begin
        for (int gap_mac = 0; gap_mac < 2; gap_mac++) begin
          address = 8'(16 * k + 4 * follower + gap_mac);
          other   = address ^ 8'h80;
          issue(OP_STORE, address);
          issue(OP_STORE, other);
          idle(2);
          issue(OP_MAC, 8'd0, SCALE_2, 1'b1);
          issue(OP_WRITE, address, 2'(pick(4)));
          for (int gap = 1; gap < k; gap++) begin
            if (gap_mac == 1)
              issue(OP_MAC, 8'd0, SCALE_2, 1'b0, 1'(pick(2)));
            else
              issue(OP_NONE);
          end

          case (follower)
            0:       issue(OP_READ, address);
            1:       issue(OP_READ, other);
            2:       issue(OP_STORE, address);
            default: issue(OP_STORE, other);
          endcase
          if (follower == 0 && k + ACCESS_EDGE < WRITE_EDGE)
            old_reads++;
          if (follower == 0 && k + ACCESS_EDGE > WRITE_EDGE)
            new_reads++;
          if (follower == 2 && k + ACCESS_EDGE < WRITE_EDGE)
            late_stores++;

          idle(WRITE_EDGE + 2);
          issue(OP_READ, address);
          issue(OP_READ, other);
          idle(RESULT_EDGE + 2);
        end
      end
    end
  endtask

  // traffic: random commands on four addresses, so that accesses meet WRITEs at every distance.
  task automatic run_traffic(int count);
    logic [2:0] op;
    logic [7:0] address;
    logic [1:0] scale;
    logic       clear;
    logic       subtract;
    logic       emit;

    for (int a = 0; a < 4; a++)
      issue(OP_STORE, 8'(a));
    idle(2);
    issue(OP_MAC, 8'd0, SCALE_2, 1'b1);
    for (int k = 0; k < count; k++) begin
      case (pick(10))
        0, 1:    op = OP_NONE;
        2, 3, 4: op = OP_MAC;
        5, 6:    op = OP_WRITE;
        7, 8:    op = OP_READ;
        default: op = OP_STORE;
      endcase
      address  = 8'(pick(4));
      scale    = 2'(pick(4));
      clear    = pick(4) == 0;
      subtract = 1'(pick(2));
      emit     = 1'(pick(2));
      issue(op, address, scale, clear, subtract, emit);
    end
    idle(WRITE_EDGE + RESULT_EDGE);
  endtask

  // WATCHDOG
  initial begin
    #(period_ns * 20000);
    $display("BENCH FAIL: watchdog in run %s", test_name);
    $fatal(1, "watchdog");
  end

  initial begin
    int seed;

    rst_n       = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 1'b0;
    command     = '0;
    operand_bus = '0;
    misses      = 0;
    results     = 0;
    new_reads   = 0;
    old_reads   = 0;
    lost_reads  = 0;
    lost_stores = 0;
    late_stores = 0;
    last_known  = 1'b0;
    acc_re      = 0;
    acc_im      = 0;
    for (int k = 0; k < 256; k++)
      bank_known[k] = 1'b0;
    for (int k = 0; k < SPAN; k++) begin
      ring_op[k]   = 2'd0;
      due_valid[k] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "distance";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
    $display("run %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    edge_count = 0;

    case (test_name)
      "distance": run_distance();
      "traffic":  run_traffic(6000);
      default:    miss($sformatf("no run is named %s", test_name));
    endcase

    $display("results %0d, READs dropped %0d, STOREs dropped %0d", results, lost_reads, lost_stores);
    if (test_name == "distance")
      $display("READs of the same address: %0d of the new word, %0d of the old word; STOREs overwritten %0d",
               new_reads, old_reads, late_stores);
    if (test_name == "distance" && (new_reads == 0 || old_reads == 0 || lost_reads == 0 || lost_stores == 0
                                    || late_stores == 0))
      miss("a distance was not reached");

    if (misses == 0) begin
      $display("test %s: PASS, %0d edges, %0d results", test_name, edge_count, results);
      $display("BENCH PASS");
    end
    else begin
      $display("test %s: FAIL, %0d misses in %0d edges", test_name, misses, edge_count);
      $display("BENCH FAIL: %0d misses in run %s", misses, test_name);
      $fatal(1, "run %s failed", test_name);
    end
    $finish;
  end

endmodule
