#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys

from scan_shift import Failure, read_netlist

TOP = "ddf_top"
KEEP_CELL = "BUFx2_ASAP7_75t_R"
CONE_LIMIT = 500
FLIP = {"0": "1", "1": "0"}
CONSTANT_SOURCES = {"STASH_ENTRIES": "rtl/ddf_pkg.sv", "KICK_LIMIT": "rtl/ddf_pkg.sv",
                    "OP_REG_WRITE": "rtl/ddf_pkg.sv", "REG_STATUS": "rtl/ddf_pkg.sv",
                    "ACTION_KICK": "rtl/ddf_engine.sv"}


def names(*templates, extra=None):
    def expand(index):
        found = [template.format(index) for template in templates]
        return found + (extra or {}).get(index, [])
    return expand


def body_bit(index):
    return [f"head_body[{index}]", f"u_sequencer.head_body[{index}]", f"u_packet_queue.head_body[{index}]",
            f"u_packet_queue.head_entry[{index}]"]


# HOOKS
# Each register is found by the RTL names that carry it, because synthesis
# names a flop after any one of the wires it drives. The sequencer's state
# is one-hot after synthesis, and its REGISTER bit is the flop that drives
# access_valid.
#
# The engine copies the kick count of the chain that owns the slot into
# own_kicks, and only that chain can kick in the slot, so the OR over the
# four chains is a single term on own_kicks.
HOOKS = [
    {
        "name": "drop",
        "buffer": "u_stash.u_keep_full.u_keep",
        "net": "u_stash.u_keep_full.out",
        "loaded": True,
        "registers": {
            "level": (5, names("u_stash.level[{}]", "stash_level[{}]", extra={4: ["u_stash.u_keep_full.in"]})),
        },
        "function": "level >= STASH_ENTRIES",
    },
    {
        "name": "status read",
        "buffer": "u_regs.u_keep_status_read.u_keep",
        "net": "u_regs.u_keep_status_read.out",
        "loaded": True,
        "registers": {
            "access_valid": (1, names("access_valid", "u_sequencer.access_valid", "u_regs.access_valid")),
            "opcode": (6, lambda index: [f"u_sequencer.opcode[{index}]"] + body_bit(64 + index)),
            "access_address": (8, lambda index: names("access_address[{}]", "u_sequencer.access_address[{}]",
                                                      "u_regs.access_address[{}]")(index) + body_bit(index)),
        },
        "function": "access_valid & (opcode != OP_REG_WRITE) & (access_address == REG_STATUS)",
    },
    {
        # no load until revision B adds the sticky bit
        "name": "chain limit",
        "buffer": "u_engine.u_keep_chain_limit.u_keep",
        "net": "u_engine.u_keep_chain_limit.out",
        "loaded": False,
        "registers": {
            "odd_slot": (1, names("slot_count[0]", "u_arbiter.slot_count[0]", "u_engine.slot_count[0]",
                                  "u_engine.odd_slot", "u_recent_writes.odd_slot", "u_sequencer.odd_slot")),
            "own_active": (1, names("u_engine.own_active")),
            "plan_action": (3, names("u_engine.plan_action[{}]")),
            "issued_engine_write": (4, names("issued_engine_write[{}]", "u_engine.issued_engine_write[{}]",
                                             "u_arbiter.issued_engine_write[{}]")),
            "own_kicks": (3, names("u_engine.own_kicks[{}]")),
        },
        "function": "odd_slot & own_active & (plan_action == ACTION_KICK) & (issued_engine_write != 0)"
                    " & (own_kicks == KICK_LIMIT - 1)",
    },
]


def rtl_constants():
    constants = {}
    for name, source in CONSTANT_SOURCES.items():
        match = re.search(rf"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+{name}\s*=\s*([^;]+);",
                          pathlib.Path(source).read_text())
        if not match:
            raise Failure(f"{source} defines no {name}")
        constants[name] = match.group(1).strip()
    return constants


# CELL LIBRARY
# Yosys reads the cells' functions from Liberty. A cell whose model holds a
# flop or a latch ends a cone.
def cell_library(liberty, work):
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
    script += f"write_json {work / 'cells.json'}\n"
    code, log = run_yosys(script, work / "cells.ys", work / "cells.log")
    if code != 0:
        raise Failure(f"Yosys could not read the Liberty files, see {work / 'cells.log'}")
    cells = {}
    for name, module in json.loads((work / "cells.json").read_text())["modules"].items():
        kinds = [cell["type"] for cell in module.get("cells", {}).values()]
        cells[name] = {
            "inputs": [pin for pin, port in module["ports"].items() if port["direction"] == "input"],
            "outputs": [pin for pin, port in module["ports"].items() if port["direction"] == "output"],
            "sequential": any(re.search(r"ff|latch", kind, re.IGNORECASE) for kind in kinds),
        }
    return cells


def run_yosys(script, script_path, log_path):
    script_path.write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(script_path)],
                            capture_output=True, text=True, timeout=600)
    return result.returncode, log_path.read_text() if log_path.exists() else result.stderr


def flop_register(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Design:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        self.sinks = {}
        self.unknown = {}
        for name, (master, pins) in module.instances.items():
            cell = cells.get(master)
            for pin, bits in pins.items():
                for bit in bits:
                    net = module.net(bit)
                    if cell is None:
                        self.unknown.setdefault(net, []).append(f"{name}/{pin}")
                    elif pin in cell["outputs"]:
                        self.drivers.setdefault(net, []).append((name, pin))
                    else:
                        self.sinks.setdefault(net, []).append((name, pin))
        for bit in module.port_bits("input"):
            self.drivers.setdefault(module.net(bit), []).append(("port", bit))
        for bit in module.port_bits("output"):
            self.sinks.setdefault(module.net(bit), []).append(("port", bit))

        self.flops = {}
        for name, (master, pins) in module.instances.items():
            if master in cells and cells[master]["sequential"]:
                self.flops.setdefault(flop_register(name), []).append(name)

    # Back from a net through logic cells to flops, ports, black box pins
    # and constants.
    def cone(self, start):
        cells = []
        leaves = {}
        pending = [start]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("1'b"):
                leaves[net] = ("constant", net)
                continue
            drivers = self.drivers.get(net, [])
            if len(drivers) > 1:
                raise Failure(f"net {net} has {len(drivers)} drivers")
            if not drivers:
                if net in self.unknown:
                    leaves[net] = ("black box pin", self.unknown[net][0])
                    continue
                raise Failure(f"net {net} has no driver")
            name, pin = drivers[0]
            if name == "port":
                leaves[net] = ("port", pin)
                continue
            master, pins = self.module.instances[name]
            if self.cells[master]["sequential"]:
                leaves[net] = ("flop", name, pin)
                continue
            cells.append(name)
            if len(cells) > CONE_LIMIT:
                raise Failure(f"the cone of {start} passes {CONE_LIMIT} cells")
            for input_pin in self.cells[master]["inputs"]:
                pending += [self.module.net(bit) for bit in pins.get(input_pin, [])]
        return cells, leaves

    # The named flop and its output net. The register's value is that net,
    # inverted when the flop has only QN.
    def register(self, aliases):
        found = sorted({flop for alias in aliases for flop in self.flops.get(alias, [])})
        if len(found) != 1:
            raise Failure(f"{len(found)} flops carry {aliases[0]} (looked for {', '.join(aliases)})")
        master, pins = self.module.instances[found[0]]
        outputs = [pin for pin in self.cells[master]["outputs"] if pins.get(pin)]
        if len(outputs) != 1 or outputs[0] not in ("Q", "QN"):
            raise Failure(f"{found[0]} has outputs {outputs}")
        return found[0], self.module.net(pins[outputs[0]][0]), outputs[0] == "QN"


# PROOF
# The cone is written out with its cells, the intended function over the
# same inputs beside it, and Yosys proves the two equal with its SAT solver.
def prove(design, hook, cells, leaves, constants, liberty, work):
    inputs = {}
    for net in leaves:
        if not net.startswith("1'b"):
            inputs[net] = f"in{len(inputs)}"
    spec_lines = []
    registers = []
    for variable, (width, aliases) in hook["registers"].items():
        spec_lines.append(f"  wire [{width - 1}:0] {variable};")
        for index in range(width):
            flop, net, inverted = design.register(aliases(index))
            if net not in inputs:
                inputs[net] = f"in{len(inputs)}"
            spec_lines.append(f"  assign {variable}[{index}] = {'~' if inverted else ''}{inputs[net]};")
            registers.append(f"{variable}[{index}]={flop_register(flop)}")

    internal = {}

    def signal(net):
        if net.startswith("1'b"):
            return net
        if net in inputs:
            return inputs[net]
        return internal.setdefault(net, f"w{len(internal)}")

    cone_lines = []
    for name in cells:
        master, pins = design.module.instances[name]
        connections = ", ".join(f".{pin}({signal(design.module.net(bits[0]))})"
                                for pin, bits in pins.items() if bits)
        cone_lines.append(f"  {master} c{len(cone_lines)} ({connections});")
    start = design.module.net(design.module.instances[hook["buffer"]][1]["A"][0])
    output = signal(start)

    ports = ", ".join(f"input {name}" for name in inputs.values())
    text = f"module cone ({ports}, output y);\n"
    text += "".join(f"  wire {name};\n" for name in internal.values())
    text += "\n".join(cone_lines) + f"\n  assign y = {output};\nendmodule\n\n"
    text += f"module spec ({ports}, output y);\n"
    text += "".join(f"  localparam {name} = {value};\n" for name, value in constants.items())
    text += "\n".join(spec_lines) + f"\n  assign y = {hook['function']};\nendmodule\n"

    slug = hook["name"].replace(" ", "_")
    (work / f"{slug}.v").write_text(text)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
    script += f"read_verilog {work / (slug + '.v')}\n"
    script += "flatten\nmiter -equiv -flatten -make_assert cone spec miter\nhierarchy -top miter\n"
    script += "sat -verify -prove-asserts -show-inputs miter\n"
    code, log = run_yosys(script, work / f"{slug}.ys", work / f"{slug}.log")
    proved = code == 0 and "SAT proof finished - no model found: SUCCESS!" in log

    # counterexample as register values
    labels = {}
    for net, name in inputs.items():
        leaf = leaves.get(net) or ("flop",) + design.drivers[net][0]
        labels[name] = (flop_register(leaf[1]), leaf[2] == "QN") if leaf[0] == "flop" else (net, False)
    values = []
    for name, value in re.findall(r"^\s*\\in_(in\d+)\s+\S+\s+\S+\s+([01x])\s*$", log, re.MULTILINE):
        label, inverted = labels[name]
        values.append(f"{label}={FLIP.get(value, value) if inverted else value}")
    counterexample = " ".join(values)
    return proved, registers, counterexample


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", default="build/check_hooks")
    args = parser.parse_args()

    work = pathlib.Path(args.out)
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist] + args.liberty:
        if not pathlib.Path(path).is_file():
            raise Failure(f"{path} is missing")
    constants = rtl_constants()
    cells = cell_library(args.liberty, work)
    modules = read_netlist(args.netlist)
    if TOP not in modules:
        raise Failure(f"{args.netlist} does not define {TOP}")
    design = Design(modules[TOP], cells)

    faults = 0
    for hook in HOOKS:
        label = f"{hook['name']}:"
        try:
            # BUFFER AND NET
            if hook["buffer"] not in design.module.instances:
                raise Failure(f"no cell named {hook['buffer']}")
            master, pins = design.module.instances[hook["buffer"]]
            if master != KEEP_CELL:
                raise Failure(f"{hook['buffer']} is a {master}, not a {KEEP_CELL}")
            if not pins.get("Y") or not pins.get("A"):
                raise Failure(f"{hook['buffer']} has an open pin")
            net = design.module.net(pins["Y"][0])
            if net != hook["net"]:
                raise Failure(f"{hook['buffer']} drives {net}, not {hook['net']}")
            drivers = design.drivers.get(net, [])
            if drivers != [(hook["buffer"], "Y")] or net in design.unknown:
                raise Failure(f"{net} is driven by {drivers + design.unknown.get(net, [])}")
            loads = len(design.sinks.get(net, []))
            if hook["loaded"] and loads == 0:
                raise Failure(f"{net} has no load")

            # FUNCTION
            start = design.module.net(pins["A"][0])
            cone_cells, leaves = design.cone(start)
            support = sorted(flop_register(leaf[1]) if leaf[0] == "flop" else leaf[1] for leaf in leaves.values())
            proved, registers, counterexample = prove(design, hook, cone_cells, leaves, constants, args.liberty, work)
            print(f"{label} {hook['buffer']} drives {net} ({loads} loads)")
            print(f"{label} input {start}, {len(cone_cells)} cells, support {len(support)}: {' '.join(support)}")
            print(f"{label} intended {hook['function']}")
            print(f"{label} registers {' '.join(registers)}")
            if not proved:
                raise Failure(f"the input differs from the intended function: {counterexample or 'no model printed'}")
            print(f"{label} proved equal")
        except Failure as fault:
            faults += 1
            print(f"{label} FAIL: {fault}")

    if faults:
        print(f"CHECK HOOKS FAIL: {faults} of {len(HOOKS)}")
        return 1
    print("CHECK HOOKS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"check hooks: {error}")
        print("CHECK HOOKS FAIL")
        sys.exit(1)
