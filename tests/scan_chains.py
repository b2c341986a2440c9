#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chains traced through a gate-level netlist
# ============================================================================

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def cell_outputs(model_file):
    outputs = {}
    module = None
    with open(model_file) as source:
        for line in source:
            header = re.match(r"\s*module\s+(\w+)", line)
            if header:
                module = header.group(1)
                outputs.setdefault(module, set())
                continue
            declared = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", line)
            if module and declared:
                outputs[module].update(name.strip() for name in declared.group(1).split(","))
    return outputs

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

# Structural Verilog as OpenROAD and Yosys write it: ports, wires, simple
# assigns and instances with named connections.
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_netlist(path, modules):
    stream = list(tokens(path))
    position = 0

    def peek():
        return stream[position] if position < len(stream) else None

    def take(expected=None):
        nonlocal position
        token = stream[position]
        if expected is not None and token != expected:
            raise SyntaxError(f"{path}: expected {expected!r}, found {token!r} near token {position}")
        position += 1
        return token

    def parse_range():
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return (high, low)

    def parse_expression():
        if peek() == "{":
            take("{")
            parts = []
            while True:
                parts.append(parse_expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                break
            return ("concat", parts)
        token = take()
        if re.match(r"\d+'", token):
            return ("const", token)
        if peek() == "[":
            take("[")
            high = int(take())
            if peek() == ":":
                take(":")
                low = int(take())
                take("]")
                return ("range", token, high, low)
            take("]")
            return ("bit", token, high)
        return ("name", token)

    while position < len(stream):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        if peek() == "(":
            while take() != ")":
                pass
        take(";")
        while peek() != "endmodule":
            keyword = take()
            if keyword in ("input", "output", "inout", "wire"):
                width = parse_range() if peek() == "[" else None
                while True:
                    name = take()
                    if width:
                        module.ranges[name] = width
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
            elif keyword == "assign":
                left = parse_expression()
                take("=")
                right = parse_expression()
                take(";")
                module.assigns.append((left, right))
            elif keyword == ";":
                continue
            else:
                cell = keyword
                name = take()
                connections = {}
                take("(")
                while peek() != ")":
                    if peek() == ",":
                        take(",")
                        continue
                    take(".")
                    pin = take()
                    take("(")
                    connections[pin] = parse_expression() if peek() != ")" else None
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, connections))
        take("endmodule")

# ----------------------------------------------------------------------------
# Flattening
# ----------------------------------------------------------------------------

class Nets:
    """Union of net bits across the hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


def bits_of(expression, module, prefix):
    kind = expression[0]
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits_of(part, module, prefix)]
    if kind == "const":
        size, value = expression[1].split("'")
        base, digits = value[0].lower(), value[1:].replace("_", "")
        if base == "b":
            text = digits.rjust(int(size), "0")
        else:
            text = format(int(digits, 16 if base == "h" else 10), "b").rjust(int(size), "0")
        return [f"const:{character}" for character in text[-int(size):]]
    if kind == "bit":
        return [f"{prefix}{expression[1]}[{expression[2]}]"]
    if kind == "range":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]
    return [prefix + name]


def port_bits(module, port, prefix):
    return bits_of(("name", port), module, prefix)


class Design:
    def __init__(self, modules, top, outputs):
        self.nets = Nets()
        self.cells = []
        self.modules = modules
        self.outputs = outputs
        self.missing = set()
        self.flatten(modules[top], "")

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            for target, source in zip(bits_of(left, module, prefix), bits_of(right, module, prefix)):
                self.nets.join(source, target)
        for cell, name, connections in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                for pin, expression in connections.items():
                    if expression is None:
                        continue
                    for inner, outer in zip(port_bits(child, pin, path + "|"), bits_of(expression, module, prefix)):
                        self.nets.join(outer, inner)
                self.flatten(child, path + "|")
                continue
            if cell not in self.outputs:
                self.missing.add(cell)
            pins = {}
            for pin, expression in connections.items():
                if expression is not None:
                    bits = bits_of(expression, module, prefix)
                    if len(bits) == 1:
                        pins[pin] = bits[0]
            self.cells.append((cell, path, pins))

    def index(self):
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for cell, path, pins in self.cells:
            self.pins[path] = pins
            for pin, bit in pins.items():
                if pin in self.outputs.get(cell, ()):
                    self.driver[self.nets.find(bit)] = (cell, path)
                else:
                    self.loads.setdefault(self.nets.find(bit), []).append((cell, path, pin))

    def clock_source(self, path):
        """The top port that clocks a flop, through buffers, inverters and clock gates."""
        net = self.nets.find(self.pins[path]["CLK"])
        for _ in range(200):
            if net not in self.driver:
                return next((port for port in ("clk", "hclk") if self.nets.find(port) == net), "?")
            cell, driver = self.driver[net]
            pin = "CLK" if cell.startswith("ICG") else "A"
            if pin not in self.pins[driver]:
                return "?"
            net = self.nets.find(self.pins[driver][pin])
        return "?"

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_inverter(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def next_stops(design, net, end_net):
    """Scan inputs and the chain's end reached from a net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_net:
            found.append(("end", None, parity))
        for cell, path, pin in design.loads.get(net, []):
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", path, parity))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = next((bit for other, bit in design.pins[path].items() if other == "Y"), None)
                if output is not None:
                    queue.append((design.nets.find(output), parity ^ is_inverter(cell)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--hclk-chain", type=int, default=-1)
    parser.add_argument("--fault", choices=["link", "x"])
    parser.add_argument("--fault-out")
    args = parser.parse_args()

    outputs = {}
    for path in args.models:
        outputs.update(cell_outputs(path))
    modules = {}
    for path in args.netlist:
        if not os.path.exists(path):
            print(f"FAIL scan chains: netlist {path} not found")
            return 1
        read_netlist(path, modules)
    if args.top not in modules:
        print(f"FAIL scan chains: module {args.top} not in {', '.join(args.netlist)}")
        return 1
    design = Design(modules, args.top, outputs)
    if design.missing:
        print(f"FAIL scan chains: no model for {', '.join(sorted(design.missing))}")
        return 1
    design.index()

    top = modules[args.top]
    high, low = top.ranges.get("scan_in", (0, 0))
    chains = abs(high - low) + 1
    scan_flops = {path for cell, path, _ in design.cells if is_scan_flop(cell)}
    problems = []

    # Scan enables, through buffers only
    enable_net = design.nets.find("scan_en")
    enable_nets = {enable_net}
    queue = [enable_net]
    while queue:
        net = queue.pop()
        for cell, path, pin in design.loads.get(net, []):
            if is_buffer(cell) and pin == "A":
                output = design.nets.find(design.pins[path]["Y"])
                if output not in enable_nets:
                    enable_nets.add(output)
                    queue.append(output)
    loose = sorted(path for cell, path, pins in design.cells
                   if is_scan_flop(cell) and design.nets.find(pins.get("SE", "")) not in enable_nets)
    if loose:
        problems.append(f"{len(loose)} scan flops with SE not on scan_en, first {loose[0]}")

    # Chains, port to port
    rows = []
    visited = set()
    for chain in range(chains):
        net = design.nets.find(f"scan_in[{chain}]")
        end_net = design.nets.find(f"scan_out[{chain}]")
        parity = 0
        flops = []
        while True:
            stops = next_stops(design, net, end_net)
            if len(stops) != 1:
                where = flops[-1] if flops else f"scan_in[{chain}]"
                what = "no scan input or port" if not stops else \
                    "several: " + ", ".join(stop[1] or "port" for stop in stops[:3])
                problems.append(f"chain {chain} breaks after {where}: {what}")
                break
            kind, path, inverted = stops[0]
            parity ^= inverted
            if kind == "end":
                break
            if path in visited:
                problems.append(f"chain {chain} passes {path} a second time")
                break
            visited.add(path)
            flops.append(path)
            parity ^= 1
            net = design.nets.find(design.pins[path]["QN"])
        ends = (flops[0], flops[-1], flops[len(flops) // 2]) if flops else ("-", "-", "-")
        clocks = sorted({design.clock_source(flop) for flop in flops})
        wanted = "hclk" if chain == args.hclk_chain else "clk"
        if clocks != [wanted]:
            problems.append(f"chain {chain} is clocked from {', '.join(clocks) or 'nothing'}, not {wanted} alone")
        rows.append((chain, len(flops), parity, *ends, "+".join(clocks)))

    stray = scan_flops - visited
    if stray:
        problems.append(f"{len(stray)} scan flops on no chain, first {sorted(stray)[0]}")

    # Chain table
    with open(args.out, "w") as table:
        table.write("# chain length parity first last middle clock\n")
        for row in rows:
            table.write(" ".join(str(value).replace("|", "/") for value in row) + "\n")

    # Bad input for the bench: the middle flop of chain 0 loses its scan
    # input or holds X, while the expected chains stay the netlist's own.
    if args.fault and not problems:
        middle = rows[0][5]
        reference = "dut." + ".".join(f"\\{part} " for part in middle.split("|"))
        with open(args.fault_out, "w") as include:
            if args.fault == "link":
                include.write(f"initial force {reference}.SI = 1'b0;\n")
            else:
                include.write(f"initial force {reference}.QN = 1'bx;\n")
        print(f"fault {args.fault} at {middle.replace('|', '/')} in chain 0")

    lengths = [row[1] for row in rows]
    on_hclk = sum(row[6] == "hclk" for row in rows)
    print(f"{chains} chains, {len(visited)} of {len(scan_flops)} scan flops, "
          f"lengths {min(lengths)} to {max(lengths)}, "
          f"{sum(row[2] for row in rows)} chains inverting, {on_hclk} on hclk")
    for problem in problems:
        print(f"FAIL scan chains: {problem}".replace("|", "/"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
