#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def remove_ports(module, ports):
    header = re.match(r"(module\s+\S+\s*\()(.*?)(\);)", module, re.S)
    names = [name.strip() for name in header.group(2).split(",")]
    for port in ports:
        if port not in names:
            fail(f"no port {port}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body = module[header.end():]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            fail(f"{port} is not declared once as an output")
    return header.group(1) + kept + header.group(3) + body


def tie_low(module, master, pin):
    instance = re.compile(r"^(\s*" + re.escape(master) + r"\s+\S+\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    tied = 0

    def tie(match):
        nonlocal tied
        text, count = connection.subn(f".{pin}(1'b0)", match.group(2))
        if count != 1:
            fail(f"an instance of {master} has no connection to {pin}")
        tied += 1
        return match.group(1) + text + match.group(3)

    module = instance.sub(tie, module)
    if tied == 0:
        fail(f"no instance of {master}")
    return module


def main():
    parser = argparse.ArgumentParser(description="Copy a flat netlist for the equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT",
                        help="output port of the top to turn into an internal wire")
    parser.add_argument("--tie-low", action="append", default=[], metavar="MASTER/PIN",
                        help="input pin of every instance of MASTER to tie to 0")
    parser.add_argument("input")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.input) as source:
        text = source.read()
    top = re.search(r"^module\s+" + re.escape(arguments.top) + r"\b.*?^endmodule", text, re.M | re.S)
    if top is None:
        fail(f"no module {arguments.top}")
    module = top.group(0)

    if arguments.remove_port:
        module = remove_ports(module, arguments.remove_port)
    for item in arguments.tie_low:
        master, _, pin = item.partition("/")
        module = tie_low(module, master, pin)

    with open(arguments.output, "w") as target:
        target.write(text[:top.start()] + module + text[top.end():])


if __name__ == "__main__":
    main()
