#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

TOP = "ddf_top"
LEVELS = ("ddf_bank", "ddf_sig", "ddf_top")
CHAINS = 9
OVERLAP = 256          # bits compared beyond the longest chain
TB = "tb/ddf_scan_tb.v"
SRAM_MODELS = ("rtl/sim/fakeram_256x64.sv", "rtl/sim/fakeram7_64x256.sv")

SCAN_FLOP = re.compile(r"^SDFH")
REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")


class Failure(Exception):
    pass


# NETLIST READER
# Enough of structural Verilog for the netlists that Yosys and OpenROAD
# write: declarations, assigns and named port connections, every bus split
# into bits named "name[i]".
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.port_order = []
        self.directions = {}
        self.instances = {}
        self.parent = {}

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, left, right):
        left = self.net(left)
        right = self.net(right)
        if left != right:
            # a port bit stays the name of its net
            if left.split("[")[0] in self.directions:
                left, right = right, left
            self.parent[left] = right

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for name in self.port_order if self.directions[name] == direction for bit in self.bits(name)]


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure(f"netlist syntax: expected {expected or 'more text'} near token {self.position}, found {token}")
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    text = COMMENT.sub(" ", pathlib.Path(path).read_text())
    parser = Parser(TOKEN.findall(text))
    modules = {}
    while parser.peek() is not None:
        parser.take("module")
        module = Module(parser.identifier())
        modules[module.name] = module
        if parser.peek() == "(":
            parser.take()
            while parser.peek() != ")":
                token = parser.take()
                if token != ",":
                    module.port_order.append(token[1:] if token.startswith("\\") else token)
            parser.take(")")
        parser.take(";")

        while parser.peek() != "endmodule":
            keyword = parser.peek()
            if keyword in DIRECTIONS + ("wire", "reg"):
                parser.take()
                bus = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.identifier()
                    if bus:
                        module.ranges[name] = bus
                    if keyword in DIRECTIONS:
                        module.directions[name] = keyword
                    if parser.peek() != ",":
                        break
                    parser.take()
                parser.take(";")
            elif keyword == "assign":
                parser.take()
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise Failure(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.join(target, source)
            else:
                master = parser.identifier()
                if parser.peek() == "#":
                    raise Failure(f"{path}: parameterized instance of {master}")
                name = parser.identifier()
                pins = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = parser.identifier()
                    parser.take("(")
                    pins[pin] = parser.expression(module) if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take()
                parser.take(")")
                parser.take(";")
                module.instances[name] = (master, pins)
        parser.take("endmodule")

    # LOAD INDEX
    for module in modules.values():
        module.outputs = {}
        for bit in module.port_bits("output"):
            module.outputs.setdefault(module.net(bit), []).append(bit)
        module.loads = {}
        for name, (master, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    module.loads.setdefault(module.net(bit), []).append((name, pin, position))
    return modules


# CHAIN TRACE
# From a scan input, through buffers and inverters, to the next SI pin, a
# partition's scan input or the level's scan output. Exactly one must be
# reached at every step.
def next_stops(module, net, modules):
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port_bit in module.outputs.get(net, []):
            if port_bit.startswith("scan_out"):
                stops.append(("port", port_bit, inversions))
        for name, pin, position in module.loads.get(net, []):
            master, pins = module.instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                stops.append(("flop", name, inversions))
            elif (REPEATER.match(master) or INVERTER.match(master)) and pin == "A":
                step = 1 if INVERTER.match(master) else 0
                pending.append((module.net(pins["Y"][0]), inversions + step))
            elif master in modules and pin == "scan_in":
                stops.append(("block", (name, position), inversions))
    return stops


def trace(modules, module, start, path):
    flops = 0
    inversions = 0
    segments = [(module.name, start)]
    net = module.net(start)
    while True:
        stops = next_stops(module, net, modules)
        if len(stops) != 1:
            where = ", ".join(str(stop[1]) for stop in stops) or "nothing"
            raise Failure(f"{path}: after {flops} flops {module.name} net {net} reaches {where}")
        kind, target, extra = stops[0]
        inversions += extra
        if kind == "port":
            return flops, inversions, target, segments
        if kind == "flop":
            flops += 1
            inversions += 1
            net = module.net(module.instances[target][1]["QN"][0])
            continue

        name, position = target
        master, pins = module.instances[name]
        child = modules[master]
        child_in = child.bits("scan_in")[position]
        child_flops, child_inversions, child_out, child_segments = trace(modules, child, child_in, f"{path}/{name}")
        flops += child_flops
        inversions += child_inversions
        segments += child_segments
        out_position = child.bits("scan_out").index(child_out)
        net = module.net(pins["scan_out"][out_position])


# CELL MODELS
# The kit models only the RVT cells, so the LVT and SLVT cells get copies
# with renamed modules. Every flop output gets 50 ps in the copies, because
# with zero-delay cells a flop whose clock passes more gates than its
# neighbour's (a clock gate, a clock tree) would take the neighbour's new
# value and skip a stage.
def cell_models(out_dir):
    kit = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) < 5:
        raise Failure(f"only {len(sources)} cell model files under {kit}")
    models = [kit / "empty.v"]
    out_dir.mkdir(parents=True, exist_ok=True)
    for source in sources:
        text = source.read_text()
        if "_SEQ_" in source.name:
            text, count = re.subn(r"buf \((QN?), ", r"buf #0.05 (\1, ", text)
            if count == 0:
                raise Failure(f"no flop output found in {source.name}")
            copy = out_dir / source.name
            copy.write_text(text)
            models.append(copy)
        else:
            models.append(source)
        # primitives are defined once, in the RVT file
        body = re.sub(r"^primitive.*?^endprimitive\s*$", "", text, flags=re.MULTILINE | re.DOTALL)
        for flavour in ("L", "SL"):
            copy = out_dir / f"{source.stem}_{flavour}.v"
            copy.write_text(re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{flavour}", body))
            models.append(copy)
    return models


# MEASUREMENT
# The smallest delay at which every later sample equals the input that
# long ago, all inverted or none, is the chain's length.
def measure(outputs, inputs):
    samples = len(outputs)
    flipped = inputs.translate(str.maketrans("01", "10"))
    for delay in range(1, samples - OVERLAP + 1):
        window = outputs[delay:]
        if window == inputs[:samples - delay]:
            return delay, 0
        if window == flipped[:samples - delay]:
            return delay, 1
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE")
    parser.add_argument("--out", default="build/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out_dir = pathlib.Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    netlists = {level: pathlib.Path(f"build/{level}/4_place.v") for level in LEVELS}
    for override in args.netlist:
        level, path = override.split("=", 1)
        netlists[level] = pathlib.Path(path)

    # INPUTS
    for path in list(netlists.values()) + [pathlib.Path(TB)] + [pathlib.Path(model) for model in SRAM_MODELS]:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    scan_reports = {}
    for level in LEVELS:
        report = json.loads(pathlib.Path(f"build/{level}/4_place.json").read_text())
        scan_reports[level] = {chain["scan_in"]: chain for chain in report["scan"]["chains"]}

    modules = {}
    for level, path in netlists.items():
        found = read_netlist(path)
        if level not in found:
            raise Failure(f"{path} does not define {level}")
        modules.update(found)
    top = modules[TOP]

    # STRUCTURE
    faults = []
    rows = []
    for chain in range(CHAINS):
        row = {"chain": chain, "expected": None, "traced": None, "parity": None}
        rows.append(row)
        try:
            flops, inversions, end, segments = trace(modules, top, f"scan_in[{chain}]", f"scan_in[{chain}]")
        except Failure as fault:
            faults.append(str(fault))
            entry = scan_reports[TOP].get(f"scan_in[{chain}]")
            row["expected"] = entry["length"] if entry else None
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"scan_in[{chain}] comes out at {end}")
        row["traced"] = flops
        row["parity"] = inversions % 2
        expected = 0
        for level, port in segments:
            entry = scan_reports[level].get(port)
            expected += entry["length"] if entry else 0
        row["expected"] = expected

    # SIMULATION
    longest = max([row["expected"] or 0 for row in rows] + [row["traced"] or 0 for row in rows])
    cycles = longest + OVERLAP
    models = cell_models(out_dir / "models")
    binary = out_dir / "ddf_scan_tb.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "ddf_scan_tb", TB]
    command += [str(path) for path in netlists.values()] + list(SRAM_MODELS) + [str(model) for model in models]
    build = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        raise Failure(f"iverilog failed, see {out_dir / 'build.log'}")

    run_log = out_dir / "run.log"
    with run_log.open("w") as log:
        try:
            run = subprocess.run(["vvp", "-n", str(binary), f"+cycles={cycles}", f"+seed={args.seed}"],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation ran past {args.timeout} s")
    lines = run_log.read_text().splitlines()
    samples = [line.split()[1:] for line in lines if line.startswith("S ")]
    if run.returncode != 0 or f"SCAN TB DONE {cycles}" not in lines or len(samples) != cycles:
        raise Failure(f"the simulation stopped after {len(samples)} of {cycles} cycles, see {run_log}")

    # MEASUREMENT
    # %b prints the most significant chain first.
    for row in rows:
        chain = row["chain"]
        outputs = "".join(sample[0][CHAINS - 1 - chain] for sample in samples).lower()
        inputs = "".join(sample[1][CHAINS - 1 - chain] for sample in samples)
        length, polarity = measure(outputs, inputs)
        row["measured"] = length
        row["polarity"] = polarity

        problems = []
        if length is None:
            filled = row["traced"] or row["expected"] or 0
            unknown = sum(outputs[filled:].count(value) for value in "xz")
            problems.append(f"no delay returns the input ({unknown} unknown samples after cycle {filled})")
        if row["traced"] is None:
            problems.append("trace broken")
        if length is not None and length != row["expected"]:
            problems.append(f"length differs from the scan report ({row['expected']})")
        if length is not None and row["traced"] is not None and length != row["traced"]:
            problems.append(f"length differs from the traced chain ({row['traced']})")
        if polarity is not None and row["parity"] is not None and polarity != row["parity"]:
            problems.append("polarity differs from the traced inversions")
        row["problems"] = problems
        if problems:
            faults.append(f"scan_out[{chain}]: " + ", ".join(problems))

    # REPORT
    print(f"{cycles} shift cycles at 10 ns, seed {args.seed}")
    print(f"{'chain':>5} {'report':>7} {'traced':>7} {'measured':>9} {'inverted':>9}  verdict")
    for row in rows:
        expected, traced, measured = ("-" if value is None else str(value)
                                      for value in (row["expected"], row["traced"], row["measured"]))
        inverted = {None: "-", 0: "no", 1: "yes"}[row["polarity"]]
        print(f"{row['chain']:>5} {expected:>7} {traced:>7} {measured:>9} {inverted:>9}  "
              f"{'FAIL' if row['problems'] else 'pass'}")
    (out_dir / "chains.json").write_text(json.dumps(rows, indent=2) + "\n")
    for fault in faults:
        print(f"fault: {fault}")
    if faults:
        print("SCAN SHIFT FAIL")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"scan shift: {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
