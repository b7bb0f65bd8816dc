#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(\d+)"
    r"|(\S)"
)

SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
REGISTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICGx")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS").lower()
    base, digits = value[0], value[1:].replace("_", "")
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join("x" * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    width = int(width)
    bits = bits[-width:].rjust(width, "x" if bits.startswith("x") else "0")
    return ["1'b" + bit for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.aliases = []
        self.instances = []


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("eof", "")

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item[1] != expected:
            raise SyntaxError(f"expected {expected!r}, found {item[1]!r} at token {self.position}")
        self.position += 1
        return item

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return (msb, lsb)

    def expression(self, module):
        # bits, most significant first
        kind, text = self.peek()
        if text == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "const":
            self.take()
            return constant_bits(text)
        if kind == "num":
            self.take()
            return constant_bits("32'd" + text)
        name = self.take()[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            lsb = msb
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            found[module.name] = module
            self.module_body(module)
        return found

    def module_body(self, module):
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, text = self.take()
                if kind == "id":
                    module.ports.append(text)
            self.take(")")
        self.take(";")
        while True:
            kind, text = self.take()
            if text == "endmodule":
                return
            if text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width:
                        module.ranges[name] = width
                    if text != "wire":
                        module.direction[name] = text
                    if self.take()[1] == ";":
                        break
            elif text == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            elif kind == "id":
                self.instance(module, text)

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                text = self.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


# output pins of each cell and macro model
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;()]*?)(?=[;)]|\binput\b|\boutput\b)", body.group(2)):
                words = re.sub(r"\[[^\]]*\]|\b(reg|wire|logic|signed)\b", " ", declaration.group(1))
                names.update(word for word in re.split(r"[\s,]+", words) if word)
            outputs[body.group(1)] = names
    return outputs


class Design:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.loads = {}
        self.driver = {}
        self.canonical = {}
        for module in modules.values():
            self.connect(module)

    def connect(self, module):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        loads = defaultdict(list)
        driver = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                child = self.modules.get(cell)
                if child is not None:
                    msb, lsb = child.ranges.get(pin, (0, 0))
                    step = -1 if msb >= lsb else 1
                    indices = list(range(msb, lsb + step, step)) if pin in child.ranges else [None]
                    output = child.direction.get(pin) == "output"
                else:
                    indices = [None] * len(bits) if len(bits) == 1 else list(range(len(bits) - 1, -1, -1))
                    output = pin in self.outputs.get(cell, ())
                for bit, net in zip(indices, bits):
                    if net.startswith("1'b"):
                        continue
                    end = (index, pin, bit)
                    if output:
                        driver[find(net)] = end
                    else:
                        loads[find(net)].append(end)
        for port, direction in module.direction.items():
            if port in module.ranges:
                msb, lsb = module.ranges[port]
                step = -1 if msb >= lsb else 1
                bits = [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
            else:
                bits = [port]
            for bit in bits:
                if direction == "input":
                    driver[find(bit)] = ("port", bit)
                else:
                    loads[find(bit)].append(("port", bit))
        self.loads[module.name] = loads
        self.driver[module.name] = driver
        self.canonical[module.name] = find

    def net(self, module, name):
        return self.canonical[module](name)

    def pin_net(self, module, index, pin):
        bits = self.modules[module].instances[index][2].get(pin, [])
        return self.net(module, bits[0]) if len(bits) == 1 else None


class ChainError(Exception):
    pass


# scan loads reachable through buffers and inverters, with their inversions
def scan_successors(design, module, net, scan_in, scan_out):
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        current, inversions, depth = pending.pop()
        if current in seen or depth > 64:
            continue
        seen.add(current)
        for end in design.loads[module].get(current, []):
            if end[0] == "port":
                if end[1].split("[")[0] == scan_out:
                    found.append(("up", end[1], inversions, depth))
                continue
            index, pin, bit = end
            cell, name, pins = design.modules[module].instances[index]
            if cell in design.modules:
                if pin == scan_in:
                    found.append(("down", (index, f"{pin}[{bit}]" if bit is not None else pin), inversions, depth))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inversions, depth))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", index, inversions, depth))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                output = design.pin_net(module, index, "Y")
                if output is not None:
                    pending.append((output, inversions + bool(INVERTER.match(cell)), depth + 1))
    return found


def trace(design, top, chain, scan_in, scan_out):
    stack = []
    module = top
    net = design.net(top, f"{scan_in}[{chain}]")
    path = []
    flops = defaultdict(list)
    lockups = 0
    inversions = 0
    buffers = 0
    length = 0
    since = 0
    while True:
        successors = scan_successors(design, module, net, scan_in, scan_out)
        where = "/".join(entry[2] for entry in stack) or top
        if not successors:
            raise ChainError(f"chain {chain}: open after {length} flops at net {net} in {where}")
        if len(successors) > 1:
            kinds = ", ".join(kind for kind, _, _, _ in successors)
            raise ChainError(f"chain {chain}: forks after {length} flops at net {net} in {where} ({kinds})")
        kind, target, inverted, depth = successors[0]
        inversions += inverted
        buffers += depth
        if kind == "flop":
            instance = design.modules[module].instances[target]
            flops[tuple(entry[2] for entry in stack)].append((instance[1], length + 1, inversions % 2))
            net = design.pin_net(module, target, "QN")
            if net is None:
                raise ChainError(f"chain {chain}: flop {instance[1]} has no QN net")
            inversions += 1
            length += 1
        elif kind == "latch":
            net = design.pin_net(module, target, "Q")
            lockups += 1
            name = "/".join([entry[2] for entry in stack] + [design.modules[module].instances[target][1]])
            path.append(f"{length - since} flops, lockup {name}" if length > since else f"lockup {name}")
            since = length
        elif kind == "down":
            index, port = target
            cell, name, _ = design.modules[module].instances[index]
            path.append(f"{length - since} flops, {name}.{port}" if length > since else f"{name}.{port}")
            since = length
            stack.append((module, index, name, port))
            module = cell
            net = design.net(module, port)
        elif not stack:
            if target != f"{scan_out}[{chain}]":
                raise ChainError(f"chain {chain}: ends at {target}")
            path.append(f"{length - since} flops, {target}")
            return length, inversions % 2, lockups, buffers, path, flops
        else:
            parent, index, name, entry = stack.pop()
            instance = design.modules[parent].instances[index]
            port, bit = target.rstrip("]").split("[")
            if bit != entry.rstrip("]").split("[")[-1]:
                raise ChainError(f"chain {chain}: enters {name} at {entry} and leaves at {target}")
            child = design.modules[module]
            msb, lsb = child.ranges[port]
            bits = instance[2][port]
            position = msb - int(bit) if msb >= lsb else int(bit) - msb
            path.append(f"{length - since} flops, {name}.{target}")
            since = length
            module = parent
            net = design.net(module, bits[position])


def contexts(design, module, prefix=()):
    yield prefix, module
    for cell, name, _ in design.modules[module].instances:
        if cell in design.modules:
            yield from contexts(design, cell, prefix + (name,))


# the clock gate, port or cell behind a register's clock
def clock_branch(design, module, net):
    for _ in range(64):
        source = design.driver[module].get(net)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return f"port {source[1]}"
        index = source[0]
        cell, name, _ = design.modules[module].instances[index]
        if CLOCK_GATE.match(cell):
            return name
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return f"{cell} {name}"
        net = design.pin_net(module, index, "A")
    return "too deep"


def reference(prefix, name):
    parts = ["dut"] + list(prefix)
    escaped = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "
    return ".".join(parts + [escaped])


# scan input bits that load given values before a capture
def preset_bits(items, placement):
    presets = []
    unmatched = []
    for item in items:
        load, rest = item.split(":", 1)
        pattern, value = rest.split("=", 1)
        value = int(value, 0)
        found = False
        for label, (chain, position, parity) in placement.items():
            match = re.fullmatch(r"(.*?)(?:\[(\d+)\])?(\$.*)?", label)
            if fnmatch.fnmatchcase(match.group(1), pattern):
                bit = (value >> int(match.group(2) or 0)) & 1
                presets.append((int(load), chain, position, bit ^ parity))
                found = True
        if not found:
            unmatched.append(item)
    return presets, unmatched


def write_design(out, top, design, chains, free, drive, groups, presets):
    branches = sorted({branch for _, _, _, branch, _ in free})
    leaves = sorted({leaf for *_, leaf in free})
    with open(out / "scan_design_pkg.sv", "w") as file:
        file.write("// generated by scripts/scan_chains.py\n")
        file.write("package scan_design_pkg;\n\n")
        file.write(f"  localparam int CHAINS = {len(chains)};\n")
        file.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c[0]) for c in chains)}}};\n")
        file.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(c[1]) for c in chains)}}};\n")
        file.write(f"  localparam int FREE = {len(free)};\n")
        file.write(f"  localparam int BRANCHES = {len(branches)};\n")
        names = ", ".join(f'"{branch}"' for branch in branches)
        file.write(f"  localparam string BRANCH_NAME [BRANCHES] = '{{{names}}};\n")
        members = ", ".join(str(branches.index(branch)) for _, _, _, branch, _ in free)
        file.write(f"  localparam int BRANCH [FREE] = '{{{members}}};\n")
        file.write(f"  localparam int LEAVES = {len(leaves)};\n")
        members = ", ".join(str(leaves.index(leaf)) for *_, leaf in free)
        file.write(f"  localparam int LEAF [FREE] = '{{{members}}};\n")
        labels = ["/".join(prefix + (name,)) for prefix, name, *_ in free]
        quoted = ", ".join(f'"{label}"' for label in labels)
        file.write(f"  localparam string REGISTER_NAME [FREE] = '{{{quoted}}};\n")
        file.write(f"  localparam int GROUPS = {len(groups)};\n")
        names = ", ".join(f'"{name}"' for name, _ in groups) or '""'
        file.write(f"  localparam string GROUP_NAME [GROUPS > 0 ? GROUPS : 1] = '{{{names}}};\n")
        members = []
        for label in labels:
            leaf = label.split("/")[-1]
            matches = [index for index, (_, patterns) in enumerate(groups)
                       if any(fnmatch.fnmatch(leaf, pattern) for pattern in patterns)]
            members.append(str(matches[0] if matches else -1))
        file.write(f"  localparam int GROUP [FREE] = '{{{', '.join(members)}}};\n")
        file.write(f"  localparam int PRESETS = {len(presets)};\n")
        for field, column in (("LOAD", 0), ("CHAIN", 1), ("POSITION", 2), ("BIT", 3)):
            values = ", ".join(str(preset[column]) for preset in presets) or "0"
            file.write(f"  localparam int PRESET_{field} [PRESETS > 0 ? PRESETS : 1] = '{{{values}}};\n")
        file.write("\n")
        file.write("endpackage\n")

    module = design.modules[top]
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        if port in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif port in drive:
            value = drive[port]
        elif direction == "output":
            value = ""
        elif re.fullmatch(r".*rst_n(_\d+)?", port):
            value = "reset_n"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    with open(out / "scan_dut.sv", "w") as file:
        file.write("// generated by scripts/scan_chains.py\n")
        file.write("module scan_dut\n  import scan_design_pkg::*;\n(\n")
        file.write("  input logic scan_clk,\n  input logic scan_en,\n  input logic test_mode,\n")
        file.write("  input logic reset_n,\n  input logic [CHAINS-1:0] scan_in,\n")
        file.write("  output logic [CHAINS-1:0] scan_out,\n")
        file.write("  output logic [FREE-1:0] free_d,\n  output logic [FREE-1:0] free_q\n);\n\n")
        file.write(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n\n")
        for position, (prefix, name, output, *_) in enumerate(free):
            path = reference(prefix, name)
            file.write(f"  assign free_d[{position}] = {path}.D;\n")
            invert = "~" if output == "QN" else ""
            file.write(f"  assign free_q[{position}] = {invert}{path}.{output};\n")
        file.write("\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and write the scan bench's design files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--free-gate", default="*free_gate*", help="name pattern of the ungated branches' gates")
    parser.add_argument("--partition", help="INSTANCE_PREFIX:CHAINS, chain C crosses INSTANCE_PREFIX<C/CHAINS>")
    parser.add_argument("--drive", action="append", default=[], help="PORT=SIGNAL of the wrapper")
    parser.add_argument("--group", action="append", default=[],
                        help="NAME=PATTERN[,PATTERN] of ungated registers counted together")
    parser.add_argument("--preset", action="append", default=[],
                        help="LOAD:PATTERN=VALUE, scan registers loaded with VALUE before capture LOAD (0 or 1)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(Parser(Path(path).read_text()).modules())
    if args.top not in modules:
        sys.exit(f"scan_chains: no module {args.top} in {' '.join(args.netlist)}")
    design = Design(modules, model_outputs(args.models))
    missing = sorted({cell for m in modules.values() for cell, _, _ in m.instances}
                     - set(modules) - set(design.outputs))
    if missing:
        sys.exit(f"scan_chains: no model for {', '.join(missing)}")

    failures = []
    chains = []
    chained = defaultdict(list)
    placement = {}
    for chain in range(args.chains):
        try:
            length, invert, lockups, buffers, path, flops = trace(design, args.top, chain, "scan_in", "scan_out")
        except ChainError as error:
            failures.append(str(error))
            chains.append((0, 0, 0, 0, ["broken"]))
            continue
        if args.partition:
            prefix, per = args.partition.split(":")
            expected = f"{prefix}{chain // int(per)}.scan_in[{chain % int(per)}]"
            if path[0] != expected:
                failures.append(f"chain {chain}: enters {path[0]}, expected {expected}")
        for where, members in flops.items():
            for name, position, parity in members:
                chained[where].append(name)
                placement["/".join(where + (name,))] = (chain, position, parity)
        chains.append((length, invert, lockups, buffers, path))

    # every scan flop of every level lies on exactly one chain
    for prefix, module in contexts(design, args.top):
        scan_flops = [name for cell, name, _ in design.modules[module].instances if SCAN_FLOP.match(cell)]
        on_chains = chained.get(prefix, [])
        repeated = len(on_chains) - len(set(on_chains))
        left = set(scan_flops) - set(on_chains)
        where = "/".join(prefix) or args.top
        if repeated:
            failures.append(f"{where}: {repeated} flops on more than one chain")
        if left and not failures:
            failures.append(f"{where}: {len(left)} scan flops on no chain, such as {sorted(left)[0]}")

    # registers of the ungated branches, with the gate that clocks them
    free = []
    branch_count = defaultdict(int)
    for prefix, module in contexts(design, args.top):
        for index, (cell, name, pins) in enumerate(design.modules[module].instances):
            if not REGISTER.match(cell) or "CLK" not in pins or "D" not in pins:
                continue
            branch = clock_branch(design, module, design.pin_net(module, index, "CLK"))
            if fnmatch.fnmatch(branch, args.free_gate):
                output = "QN" if "QN" in pins else "Q"
                label = "/".join(prefix + (branch,))
                leaf = "/".join(prefix + (design.pin_net(module, index, "CLK"),))
                free.append((prefix, name, output, label, leaf))
                branch_count[label] += 1
    if not free:
        failures.append(f"no register on a branch whose gate matches {args.free_gate}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as file:
        file.write(f"{'chain':>5} {'length':>7} {'lockups':>7} {'buffers':>7} {'inverts':>7}  path\n")
        for chain, (length, invert, lockups, buffers, path) in enumerate(chains):
            file.write(f"{chain:>5} {length:>7} {lockups:>7} {buffers:>7} {invert:>7}  {'; '.join(path)}\n")
        file.write("\nungated branch registers\n")
        for label, count in sorted(branch_count.items()):
            file.write(f"  {label}: {count}\n")
        for failure in failures:
            file.write(f"FAILED {failure}\n")
    print((out / "chains.txt").read_text(), end="")
    if failures:
        sys.exit(1)
    drive = dict(item.split("=", 1) for item in args.drive)
    groups = [(name, patterns.split(",")) for name, patterns in (item.split("=", 1) for item in args.group)]
    presets, unmatched = preset_bits(args.preset, placement)
    if unmatched:
        print(f"FAILED presets that match no scan register: {', '.join(unmatched)}")
        sys.exit(1)
    write_design(out, args.top, design, chains, free, drive, groups, presets)


if __name__ == "__main__":
    main()
