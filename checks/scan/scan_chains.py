#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.DOTALL)

# Output pins of the cells, macros and black-box blocks that can drive a net on a chain
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "scan_out"}

# Cells that pass a chain on unchanged (buffers, hold delays) or inverted
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERT_CELLS = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"^sg13g2_(df|dlh|dll)\w*$")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width)
        self.instances = {}    # name -> (cell, {pin: [nets]})
        self.aliases = {}      # driven net -> driving net (assign)


def net_name(tokens, index):
    """Reads one net reference at index; returns (name, next index)."""
    name = tokens[index]
    index += 1
    if re.match(r"\d+'", name):
        return name, index
    if index < len(tokens) and tokens[index] == "[":
        bits = []
        while tokens[index] != "]":
            bits.append(tokens[index])
            index += 1
        name = f"{name}[{''.join(bits[1:])}]"
        index += 1
    return name, index


def expression(tokens, index):
    """Reads a port connection: a net, a constant or a concatenation, most significant first."""
    if tokens[index] == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            name, index = net_name(tokens, index)
            nets.append(name)
        return nets, index + 1
    if tokens[index] == ")":
        return [], index
    name, index = net_name(tokens, index)
    return [name], index


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("//", "/*"))]
        index = 0
        module = None
        while index < len(tokens):
            token = tokens[index]
            if token == "module":
                module = Module(tokens[index + 1])
                modules[module.name] = module
                index = tokens.index(";", index) + 1
            elif token == "endmodule":
                module = None
                index += 1
            elif module is None:
                index += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", index)
                width = 1
                body = tokens[index + 1:end]
                if body and body[0] == "[":
                    width = abs(int(body[1]) - int(body[3])) + 1
                    body = body[5:]
                if token != "wire":
                    for name in body:
                        if name != ",":
                            module.ports[name] = (token, width)
                index = end + 1
            elif token == "assign":
                left, index = net_name(tokens, index + 1)
                right, index = net_name(tokens, index + 1)
                module.aliases[left] = right
                index += 1
            else:
                cell, name = token, tokens[index + 1]
                index += 2
                if tokens[index] == "#":
                    raise SystemExit(f"{path}: parameters on instance {name} are not expected in a netlist")
                index += 1
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ",":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    nets, index = expression(tokens, index + 3)
                    pins[pin] = nets
                    index += 1
                module.instances[name] = (cell, pins)
                index += 2
    return modules


def is_port(module, net):
    return not net.startswith("\\") and net.split("[")[0] in module.ports


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Tracer:
    def __init__(self, modules, block_lengths):
        self.modules = modules
        self.block_lengths = block_lengths
        self.block_names = set()

    def drivers(self, module):
        driver = {}
        for name, (cell, pins) in module.instances.items():
            block = self.modules.get(cell)
            for pin, nets in pins.items():
                output = (block.ports.get(pin, ("",))[0] == "output") if block else pin in OUTPUT_PINS
                if output and len(nets) == 1:
                    driver[nets[0]] = (name, pin)
        return driver

    def trace(self, module, source_port, sink_net):
        """Walks back from sink_net to source_port; returns (members, length, inversions, fault)."""
        driver = self.drivers(module)
        members = []
        length = 0
        inversions = 0
        seen = set()
        net = sink_net
        while True:
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if net == source_port:
                members.reverse()
                return members, length, inversions, None
            if net in seen:
                return members, length, inversions, f"loops back at net {plain(net)}, {length} flops from the output"
            seen.add(net)
            if re.match(r"\d+'", net):
                return members, length, inversions, f"tied to the constant {net} after {length} flops from the output"
            if is_port(module, net):
                return members, length, inversions, f"reaches port {net} instead of {source_port}"
            if net not in driver:
                return members, length, inversions, f"net {plain(net)} has no driver, {length} flops from the output"
            name, pin = driver[net]
            cell, pins = module.instances[name]
            if SCAN_FLOP.match(cell) and pin == "Q":
                members.append(plain(name))
                length += 1
                net = pins["SCD"][0] if pins.get("SCD") else "undriven"
            elif cell in self.block_lengths and pin == "scan_out":
                members.append(plain(name))
                self.block_names.add(plain(name))
                length += self.block_lengths[cell]
                net = pins["scan_in"][0]
            elif PASS_CELLS.match(cell):
                net = pins["A"][0]
            elif INVERT_CELLS.match(cell):
                inversions += 1
                net = pins["A"][0]
            else:
                return members, length, inversions, \
                    f"driven by {cell} {plain(name)} pin {pin}, {length} flops from the output"

    def enable_source(self, module, driver, net):
        """Follows a scan enable back through buffers and inverters; returns its source and polarity."""
        inversions = 0
        for _ in range(64):
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if is_port(module, net) or net not in driver:
                return net, inversions % 2
            name, pin = driver[net]
            cell, pins = module.instances[name]
            if INVERT_CELLS.match(cell):
                inversions += 1
            elif not PASS_CELLS.match(cell):
                return f"{cell} {plain(name)}", inversions % 2
            net = pins["A"][0]
        return net, inversions % 2


def segments(module, members, block_lengths):
    """Splits a whole chain, scan_in first, into runs of own flops and blocks, with their positions."""
    result = []
    position = 1
    for member in members:
        name = "\\" + member if "\\" + member in module.instances else member
        cell = module.instances[name][0]
        length = block_lengths.get(cell, 1)
        if cell in block_lengths:
            result.append({"segment": member, "first": position, "length": length})
        elif result and result[-1]["segment"] == "own":
            result[-1]["length"] += 1
        else:
            result.append({"segment": "own", "first": position, "length": 1})
        position += length
    return result


def port_bits(module, base):
    if base not in module.ports:
        return []
    width = module.ports[base][1]
    if width == 1:
        return [base]
    return [f"{base}[{bit}]" for bit in range(width)]


def loaded_nets(modules, module):
    """Nets that reach an input of a cell, a macro or a block."""
    loaded = set()
    for cell, pins in module.instances.values():
        block = modules.get(cell)
        for pin, nets in pins.items():
            output = (block.ports.get(pin, ("",))[0] == "output") if block else pin in OUTPUT_PINS
            if not output:
                loaded.update(nets)
    return loaded


def trace_module(modules, name, block_lengths, unscanned_allowed, spares_allowed):
    module = modules[name]
    tracer = Tracer(modules, block_lengths)
    inputs = port_bits(module, "scan_in")
    outputs = port_bits(module, "scan_out")
    faults = []
    if not inputs or len(inputs) != len(outputs):
        faults.append(f"{name}: {len(inputs)} scan_in and {len(outputs)} scan_out bits")

    chains = []
    on_chain = {}
    for index, (source, sink) in enumerate(zip(inputs, outputs)):
        members, length, inversions, fault = tracer.trace(module, source, sink)
        if fault:
            faults.append(f"{name} chain {index}: {fault}")
        elif inversions % 2:
            faults.append(f"{name} chain {index}: inverted by {inversions} inverters")
        for member in members:
            if member in on_chain:
                faults.append(f"{name}: {member} is on chains {on_chain[member]} and {index}")
            on_chain[member] = index
        blocks = [member for member in members if member in tracer.block_names]
        chains.append({"chain": index, "scan_in": source, "scan_out": sink, "members": members,
                       "length": None if fault else length,
                       "flops": len(members) - len(blocks), "blocks": blocks,
                       "segments": None if fault else segments(module, members, block_lengths),
                       "inversions": inversions, "fault": fault})

    # Every scan flop must sit on exactly one chain, and every scan flop and block takes scan_en.
    # A spare flop stays off the chains with SCE on a low tie, also once a change has put it to use.
    driver = tracer.drivers(module)
    loaded = loaded_nets(modules, module)
    scan_flops = 0
    unscanned = []
    spares = []
    spares_in_use = []
    for instance, (cell, pins) in module.instances.items():
        if SCAN_FLOP.match(cell):
            scan_flops += 1
            source, inverted = tracer.enable_source(module, driver, pins.get("SCE", ["undriven"])[0])
            spare = any(re.match(pattern, plain(instance)) for pattern in spares_allowed)
            if spare and plain(instance) not in on_chain:
                if not source.startswith("sg13g2_tielo ") or inverted:
                    faults.append(f"{name}: spare flop {plain(instance)} is off the chains but takes SCE from "
                                  f"{'inverted ' if inverted else ''}{plain(source)}")
                spares.append(plain(instance))
                if any(net in loaded for net in pins.get("Q", [])):
                    spares_in_use.append(plain(instance))
                continue
            if plain(instance) not in on_chain:
                faults.append(f"{name}: scan flop {plain(instance)} is on no chain")
            if source != "scan_en" or inverted:
                polarity = "inverted " if inverted else ""
                faults.append(f"{name}: scan flop {plain(instance)} takes SCE from {polarity}{plain(source)}")
        elif PLAIN_FLOP.match(cell):
            unscanned.append(plain(instance))
        elif cell in block_lengths:
            if plain(instance) not in on_chain:
                faults.append(f"{name}: block {plain(instance)} is on no chain")
            source, inverted = tracer.enable_source(module, driver, pins.get("scan_en", ["undriven"])[0])
            if source != "scan_en" or inverted:
                faults.append(f"{name}: block {plain(instance)} takes scan_en from {plain(source)}")
    for instance in unscanned:
        if not any(re.match(pattern, instance) for pattern in unscanned_allowed):
            faults.append(f"{name}: flop {instance} has no scan input")

    return {"module": name, "scan_flops": scan_flops, "unscanned_flops": len(unscanned),
            "spare_flops": spares, "spares_in_use": sorted(spares_in_use), "chains": chains, "faults": faults}


def main():
    parser = argparse.ArgumentParser(
        description="Traces the scan chains of a routed netlist from each scan_out port back to its scan_in port.")
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then those of its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="module of a hardened block whose own chain is a segment of a top chain")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="regular expression of flops that stay off the chains")
    parser.add_argument("--spare", action="append", default=[],
                        help="regular expression of spare flops, which stay off the chains with SCE tied low")
    parser.add_argument("--json", required=True)
    parser.add_argument("--plusargs", required=True)
    args = parser.parse_args()

    modules = parse(args.netlists)
    for name in [args.top] + args.block:
        if name not in modules or not modules[name].instances:
            raise SystemExit(f"scan chains: no netlist of module {name} among {' '.join(args.netlists)}")

    report = {"blocks": {}, "top": None}
    block_lengths = {}
    faults = []
    for block in args.block:
        result = trace_module(modules, block, {}, args.unscanned, args.spare)
        report["blocks"][block] = result
        faults += result["faults"]
        if len(result["chains"]) != 1 or result["chains"][0]["length"] is None:
            raise SystemExit(f"scan chains: block {block} has no single whole chain\n" + "\n".join(faults))
        block_lengths[block] = result["chains"][0]["length"]
    top = trace_module(modules, args.top, block_lengths, args.unscanned, args.spare)
    report["top"] = top
    faults += top["faults"]
    report["faults"] = faults

    with open(args.json, "w") as handle:
        json.dump(report, handle, indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+chains={len(top['chains'])}\n")
        for chain in top["chains"]:
            handle.write(f"+netlist_length_{chain['chain']}={-1 if chain['length'] is None else chain['length']}\n")

    for block in args.block:
        chain = report["blocks"][block]["chains"][0]
        print(f"netlist {block}: one chain of {chain['length']} flops")
    for chain in top["chains"]:
        length = "broken" if chain["length"] is None else f"{chain['length']} flops"
        blocks = f", {chain['flops']} own and {' '.join(chain['blocks'])}" if chain["blocks"] else ""
        print(f"netlist {args.top} chain {chain['chain']}: {length}{blocks}")

    # Chain order from scan_in, as positions 1 to length
    print("chain  length  segments from scan_in (first to last position)")
    for chain in top["chains"]:
        if chain["segments"] is None:
            print(f"{chain['chain']:<5}  broken")
            continue
        parts = [f"{'own flops' if part['segment'] == 'own' else part['segment']} "
                 f"{part['first']}-{part['first'] + part['length'] - 1}" for part in chain["segments"]]
        print(f"{chain['chain']:<5}  {chain['length']:<6}  {', '.join(parts)}")
    for result in list(report["blocks"].values()) + [top]:
        if result["spare_flops"]:
            print(f"netlist {result['module']}: {len(result['spare_flops'])} spare flops off the chains, "
                  f"{len(result['spares_in_use'])} of them in use")
        if result["spares_in_use"]:
            print(f"netlist {result['module']}: spares in use off the chains: {' '.join(result['spares_in_use'])}")
    print(f"netlist {args.top}: {top['scan_flops']} scan flops, {top['unscanned_flops']} flops off the chains")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if len(faults) > 20:
        print(f"FAULT and {len(faults) - 20} more, listed in {args.json}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
