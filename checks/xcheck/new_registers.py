#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BENCH = "sentosa_ec_xcheck_tb"


def read_table(path):
    """Rows of the spare table that carry a register: (element, domain, spare, cell)."""
    registers = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != 4:
            sys.exit(f"new registers: {path}:{number} does not have four columns: {line.strip()}")
        element, kind, spare, cell = fields
        match = re.fullmatch(r"register on (\w+)", kind)
        if match:
            registers.append((element, match.group(1), spare, cell))
    if not registers:
        sys.exit(f"new registers: {path} lists no register")
    return registers


# PROBE
# One checker a register, on the spare flop's own Q and clock pins.
CHECKER = """module sentosa_ec_xcheck_new_register #(
  parameter string ELEMENT   = "",
  parameter string SPARE     = "",
  parameter string DOMAIN    = "",
  parameter bit    HAS_RESET = 1'b1,
  parameter int    EDGES     = 2      // clock edges after which a register without reset is known
) (
  input  logic rst_n,
  input  logic clk,
  input  logic q,
  output bit   known
);

  string name = {"new register ", ELEMENT, " on ", DOMAIN, " (", SPARE, ")"};
  bit    in_reset = 1'b0;
  bit    released = 1'b0;
  int    edges = 0;
  int    known_from = -1;   // the clock edge since rst_n fell from which q stayed known

  // A register without reset is read half a period after each edge.
  always @(posedge clk) begin
    if (in_reset) edges++;
  end

  always @(negedge clk) begin
    if (in_reset && edges > 0) begin
      if ($isunknown(q)) known_from = -1;
      else if (known_from < 0) known_from = edges;
    end
  end

  initial begin
    string rule;

    @(negedge rst_n);
    in_reset = 1'b1;
    @(posedge rst_n);
    released = 1'b1;
    rule = HAS_RESET ? "reset in the RTL" : "no reset in the RTL";
    if ($isunknown(q)) begin
      $display("%s, %s: unknown at the end of reset", name, rule);
      sentosa_ec_xcheck_tb.report_unknown(name, 32'(q));
    end else if (!HAS_RESET && (known_from < 1 || known_from > EDGES)) begin
      $display("%s, %s: known only from %s edge %0d after rst_n fell, later than %0d", name, rule, DOMAIN,
               known_from, EDGES);
      sentosa_ec_xcheck_tb.report_unknown(name, 32'(q));
    end else begin
      known = 1'b1;
      if (HAS_RESET) $display("%s, %s: %b at the end of reset", name, rule, q);
      else $display("%s, %s: %b at the end of reset, known from %s edge %0d after rst_n fell", name, rule, q,
                    DOMAIN, known_from);
    end
  end

  always @(q) begin
    if (released && $isunknown(q)) begin
      known = 1'b0;
      sentosa_ec_xcheck_tb.report_unknown(name, 32'(q));
    end
  end

endmodule
"""


def probe(registers, no_reset, source):
    lines = [f"// Written by checks/xcheck/new_registers.py from {source}.", "`timescale 1ns / 1ps", "",
             CHECKER, "module sentosa_ec_xcheck_new_registers;", "",
             f"  localparam int COUNT = {len(registers)};", "",
             "  bit [COUNT-1:0] known;", ""]
    for index, (element, domain, spare, _) in enumerate(registers):
        has_reset = not any(re.search(pattern, element) for pattern in no_reset)
        cell = f"{BENCH}.dut.{spare}"
        lines += [f"  sentosa_ec_xcheck_new_register #(",
                  f"    .ELEMENT   (\"{element}\"),",
                  f"    .SPARE     (\"{spare}\"),",
                  f"    .DOMAIN    (\"{domain}\"),",
                  f"    .HAS_RESET (1'b{int(has_reset)})",
                  f"  ) u_register_{index} (",
                  f"    .rst_n (sentosa_ec_xcheck_tb.rst_n),",
                  f"    .clk   ({cell}.CLK),",
                  f"    .q     ({cell}.Q),",
                  f"    .known (known[{index}])",
                  "  );", ""]
    lines += ["  initial begin",
              "    @(negedge sentosa_ec_xcheck_tb.rst_n);",
              "    @(posedge sentosa_ec_xcheck_tb.rst_n);",
              "    #1;",
              "    $display(\"new registers: %0d of %0d known at the end of reset\", $countones(known), COUNT);",
              "  end", "",
              "  final begin",
              "    $display(\"new registers: %0d of %0d known at the end of the run\", $countones(known), COUNT);",
              "  end", "",
              "endmodule", "",
              f"bind {BENCH} sentosa_ec_xcheck_new_registers u_new_registers ();", ""]
    return "\n".join(lines)


# BROKEN COPY
# The spare that carries the element takes its RESET_B from its cluster's high tie, so the
# register keeps the unknown value that it starts with.
def break_reset(netlist, registers, element):
    rows = [row for row in registers if row[0] == element]
    if not rows:
        sys.exit(f"new registers: no register {element} in the table")
    spare = rows[0][2]
    cluster = re.match(r"(spare_r\d+_c\d+)_", spare)
    if not cluster:
        sys.exit(f"new registers: {spare} is not named as a spare of a cluster")
    statement = re.compile(r"(\b" + re.escape(spare) + r"\s*\(.*?\.RESET_B\()([^)]*)(\))", re.S)
    found = statement.search(netlist)
    if not found:
        sys.exit(f"new registers: no RESET_B pin on {spare} in the netlist")
    if found.group(2).strip() == f"{cluster.group(1)}_tiehi_net":
        sys.exit(f"new registers: {spare} has no reset in the netlist to take away")
    broken = netlist[:found.start(2)] + f"{cluster.group(1)}_tiehi_net" + netlist[found.end(2):]
    return broken, spare, found.group(2).strip()


def main():
    parser = argparse.ArgumentParser(description="Four-state probe of the registers that a change built from spare flops.")
    parser.add_argument("table", type=Path, help="the table from each new element to the spare that carries it")
    parser.add_argument("--no-reset", action="append", default=[],
                        help="regular expression of registers that have no reset in the RTL")
    parser.add_argument("--probe", type=Path, help="the SystemVerilog probe to write")
    parser.add_argument("--break-reset", metavar="ELEMENT", help="take the reset away from this register")
    parser.add_argument("--netlist", type=Path, help="the routed netlist to copy")
    parser.add_argument("--output", type=Path, help="the broken copy of the netlist")
    args = parser.parse_args()

    registers = read_table(args.table)
    if args.probe:
        args.probe.write_text(probe(registers, args.no_reset, args.table))
        without = [row[0] for row in registers if any(re.search(pattern, row[0]) for pattern in args.no_reset)]
        print(f"new registers: {len(registers)} in {args.table.name}, {len(without)} without reset "
              f"({' '.join(without) or 'none'}), probe {args.probe}")
    if args.break_reset:
        if not (args.netlist and args.output):
            sys.exit("new registers: --break-reset needs --netlist and --output")
        broken, spare, net = break_reset(args.netlist.read_text(), registers, args.break_reset)
        args.output.write_text(broken)
        print(f"broken: {args.break_reset} ({spare}) takes RESET_B from its cluster's high tie instead of {net}")


if __name__ == "__main__":
    main()
