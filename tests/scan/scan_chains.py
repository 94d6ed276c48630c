#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import json
import os
import re
import sys

# Scan ports, clocks and resets of each level
LEVELS = {
    "slice": {
        "module": "mtr_slice",
        "chains": 4,
        "clocks": ["core_clk"],
        "resets": ["core_rst_n"],
        "domains": {chain: "core_clk" for chain in range(4)},
        "blocks": {},
    },
    "top": {
        "module": "mtr_top",
        "chains": 9,
        "clocks": ["core_clk", "cfg_clk"],
        "resets": ["core_rst_n", "cfg_rst_n"],
        "domains": {**{chain: "core_clk" for chain in range(8)}, 8: "cfg_clk"},
        # Chain k shifts through chains 2(k%2) and 2(k%2)+1 of slice k/2
        "blocks": {chain: [(chain // 2, 2 * (chain % 2)), (chain // 2, 2 * (chain % 2) + 1)] for chain in range(8)},
    },
}
BLOCK_MODULE = "mtr_slice"
SYNCHRONIZERS = ("mtr_sync", "mtr_reset_sync")
FIRST_STAGE = "stage1"

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$")
STORAGE = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# Tokens of structural Verilog
TOKEN = re.compile(
    r"\s*(?:(\\\S+)|(//[^\n]*|/\*.*?\*/)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S))",
    re.S,
)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, constant, word, number, mark = match.groups()
        if comment:
            continue
        if escaped:
            yield ("name", escaped[1:])
        elif constant:
            yield ("const", constant)
        elif word:
            yield ("name", word)
        elif number:
            yield ("number", number)
        elif mark:
            yield ("mark", mark)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, text, source):
        self.stream = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] is None or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"{self.source}: expected {value or kind}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token[1]

    def accept(self, value):
        if self.peek() == ("mark", value):
            self.position += 1
            return True
        return False

    def range(self):
        msb = int(self.take("number"))
        self.take("mark", ":")
        lsb = int(self.take("number"))
        self.take("mark", "]")
        return msb, lsb

    def expression(self, module):
        if self.accept("{"):
            bits = []
            while not self.accept("}"):
                bits += self.expression(module)
                self.accept(",")
            return bits
        kind, value = self.peek()
        if kind == "const":
            self.position += 1
            width = int(value.split("'")[0])
            return [f"'{value}"] * width
        name = self.take("name")
        if self.accept("["):
            first = int(self.take("number"))
            if self.accept(":"):
                last = int(self.take("number"))
                self.take("mark", "]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("mark", "]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def names(self):
        found = [self.take("name")]
        while self.accept(","):
            found.append(self.take("name"))
        self.take("mark", ";")
        return found

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("name", "module")
            module = Module(self.take("name"))
            if self.accept("("):
                while not self.accept(")"):
                    module.port_order.append(self.take("name"))
                    self.accept(",")
            self.take("mark", ";")
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            keyword = self.take("name")
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                span = self.range() if self.accept("[") else None
                for name in self.names():
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                target = self.expression(module)
                self.take("mark", "=")
                value = self.expression(module)
                self.take("mark", ";")
                module.assigns += list(zip(target, value))
            else:
                instance = Instance(keyword, self.take("name"))
                self.take("mark", "(")
                while not self.accept(")"):
                    self.take("mark", ".")
                    pin = self.take("name")
                    self.take("mark", "(")
                    instance.pins[pin] = [] if self.accept(")") else self.expression(module)
                    if instance.pins[pin]:
                        self.take("mark", ")")
                    self.accept(",")
                self.take("mark", ";")
                module.instances[instance.name] = instance


def read_netlist(path):
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# Pin directions of the cell and macro models
PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[([^\]]*)\])?\s*((?:\\\S+|[A-Za-z_]\w*)(?:\s*,\s*(?!input\b|output\b|inout\b)(?:\\\S+|[A-Za-z_]\w*))*)"
)


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, rest in re.findall(r"(?ms)^\s*module\s+([\w$]+)(.*?)^\s*endmodule", text):
            pins = directions.setdefault(name, {})
            for direction, _, names in PORT_DECLARATION.findall(rest):
                for pin in names.split(","):
                    pins[pin.strip().lstrip("\\")] = direction
    return directions


class Level:
    """Connectivity of one netlist module"""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.drivers = {}
        self.pin_nets = {}
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model for cell {instance.cell} of {instance.name}")
            for pin, bits in instance.pins.items():
                # A bus pin may also be written bit by bit, as an escaped name
                port = re.sub(r"\[\d+\]$", "", pin)
                if port not in pins:
                    raise NetlistError(f"cell {instance.cell} has no pin {pin}")
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    self.pin_nets[(instance.name, pin_bit)] = net
                    if pins[port] == "output" and not net.startswith("'"):
                        self.drivers.setdefault(net, []).append((instance.name, pin_bit))
        for target, value in module.assigns:
            self.drivers.setdefault(target, []).append(("assign", value))
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers.setdefault(bit, []).append(("port", bit))

    def driver(self, net):
        found = self.drivers.get(net, [])
        if len(found) != 1:
            return (None, None), f"net {net} has {len(found)} drivers"
        return found[0], None

    def input_net(self, instance, pin):
        return self.pin_nets.get((instance.name, pin))

    def only_input(self, instance):
        pins = self.directions[instance.cell]
        inputs = [pin for pin in instance.pins if pins.get(pin) == "input"]
        return instance.pins[inputs[0]][0] if len(inputs) == 1 else None

    # Port behind a net, through buffers, and for a clock also inverters and clock gates
    def source_port(self, net, clock=True):
        for _ in range(256):
            (owner, pin), problem = self.driver(net)
            if problem:
                return f"<{problem}>"
            if owner == "port":
                return pin
            if owner == "assign":
                net = pin
                continue
            instance = self.module.instances[owner]
            if BUFFER.match(instance.cell) or (clock and INVERTER.match(instance.cell)):
                net = self.only_input(instance)
            elif clock and CLOCK_GATE.match(instance.cell):
                net = self.input_net(instance, "CLK")
            else:
                return f"<{instance.cell} {owner}>"
            if net is None:
                return f"<unconnected input of {owner}>"
        return "<path too deep>"

    def clock_root(self, net):
        return self.source_port(net, clock=True)

    # Clock gates whose test enable does not come straight from scan_en
    def gate_problems(self):
        found = []
        for name, instance in self.module.instances.items():
            if CLOCK_GATE.match(instance.cell):
                net = self.input_net(instance, "SE")
                root = self.source_port(net, clock=False) if net and not net.startswith("'") else f"<{net}>"
                if root != "scan_en":
                    found.append(f"clock gate {name} has SE from {root}, not scan_en")
        return found

    # Walk a chain back from an output port bit through SI pins
    def trace(self, port_bit):
        elements = []
        inversions = 0
        seen = set()
        net = port_bit
        while True:
            if net in seen:
                return {"broken": f"loop at net {net}", "elements": elements, "inversions": inversions}
            seen.add(net)
            (owner, pin), problem = self.driver(net)
            if problem:
                return {"broken": problem, "elements": elements, "inversions": inversions}
            if owner == "port":
                elements.reverse()
                return {"start": pin, "elements": elements, "inversions": inversions}
            if owner == "assign":
                net = pin
                continue
            instance = self.module.instances[owner]
            if SCAN_FLOP.match(instance.cell) and pin == "QN":
                elements.append({"flop": owner, "clock": self.clock_root(self.input_net(instance, "CLK"))})
                inversions += 1
                net = self.input_net(instance, "SI")
            elif BUFFER.match(instance.cell):
                net = self.only_input(instance)
            elif INVERTER.match(instance.cell):
                inversions += 1
                net = self.only_input(instance)
            elif instance.cell == BLOCK_MODULE and pin.startswith("scan_out["):
                index = int(pin[len("scan_out["):-1])
                elements.append({"block": owner, "chain": index})
                net = self.input_net(instance, f"scan_in[{index}]")
            else:
                return {"broken": f"net {net} is driven by {instance.cell} {owner}/{pin}", "elements": elements,
                        "inversions": inversions}
            if net is None or net.startswith("'"):
                return {"broken": f"unconnected scan input after {owner}", "elements": elements, "inversions": inversions}


# Synchronizer instance paths in the RTL of a level
def synchronizer_paths(files, top):
    bodies = {}
    for path in files:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for name, body in re.findall(r"(?ms)^\s*module\s+(\w+)(.*?)^\s*endmodule", text):
            bodies[name] = body
    known = "|".join(sorted(bodies, key=len, reverse=True))
    instantiation = re.compile(rf"(?m)^\s*({known})\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    found = []

    def walk(module, path, depth):
        if depth > 32:
            raise NetlistError(f"RTL hierarchy under {module} too deep")
        for child, name in instantiation.findall(bodies.get(module, "")):
            if child in SYNCHRONIZERS:
                found.append((path + [name], child))
            else:
                walk(child, path + [name], depth + 1)

    if top not in bodies:
        raise NetlistError(f"module {top} not found in the RTL")
    walk(top, [], 0)
    return found


# Flops of one synchronizer stage, allowing for generate scopes in the names
def stage_flops(module, path, stage):
    scopes = r"\.(?:[^.]+\.)*?"
    pattern = re.compile("^(?:[^.]+\\.)*?" + scopes.join(re.escape(part) for part in path) + rf"\.{stage}(\[\d+\])?(\$|$)")
    return [name for name, instance in module.instances.items() if STORAGE.match(instance.cell) and pattern.match(name)]


def report_chain(chain):
    return (f"chain {chain['index']}: {chain.get('length', 0)} flops, {chain.get('inversions', 0)} inversions, "
            f"from {chain.get('start', '-')}, clock {'/'.join(chain.get('domains', [])) or '-'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist")
    parser.add_argument("--block", help="netlist of the hardened slice")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--rtl", required=True, help="design description listing the RTL files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = LEVELS[args.level]
    problems = []

    print(f"scan_chains: reading {args.netlist}")
    modules = read_netlist(args.netlist)
    if level["module"] not in modules:
        raise NetlistError(f"module {level['module']} not in {args.netlist}")
    directions = read_directions(args.models)
    block = None
    if args.block:
        print(f"scan_chains: reading {args.block}")
        block_modules = read_netlist(args.block)
        if BLOCK_MODULE not in block_modules:
            raise NetlistError(f"module {BLOCK_MODULE} not in {args.block}")
        block_module = block_modules[BLOCK_MODULE]
        directions[BLOCK_MODULE] = {port: direction for port, direction in block_module.ports.items()}
        block = Level(block_module, directions)
    design = Level(modules[level["module"]], directions)
    if args.level == "top" and block is None:
        raise NetlistError("the top needs the slice netlist (--block)")

    # Trace the slice chains once for every slice instance
    block_chains = {}
    if block:
        for index in range(LEVELS["slice"]["chains"]):
            trace = block.trace(f"scan_out[{index}]")
            if "broken" in trace:
                problems.append(f"slice chain {index} is broken, {trace['broken']}")
            elif trace["start"] != f"scan_in[{index}]":
                problems.append(f"slice chain {index} starts at {trace['start']}")
            else:
                print(f"scan_chains: slice chain {index}: {len(trace['elements'])} flops, {trace['inversions']} inversions")
            block_chains[index] = trace
    block_instances = sorted((name for name, instance in design.module.instances.items() if instance.cell == BLOCK_MODULE),
                             key=lambda name: [int(number) for number in re.findall(r"\d+", name)])
    if args.level == "top" and len(block_instances) != 4:
        problems.append(f"{len(block_instances)} slice instances in the top, 4 expected")

    # Trace every chain of the level
    chains = []
    usage = {}
    for index in range(level["chains"]):
        chain = {"index": index}
        chains.append(chain)
        port = f"scan_out[{index}]"
        if port not in design.module.bits("scan_out"):
            chain["broken"] = f"port {port} not found"
            problems.append(f"chain {index}: {chain['broken']}")
            continue
        trace = design.trace(port)
        length = 0
        inversions = trace["inversions"]
        domains = set()
        flops = []
        blocks = []
        for element in trace["elements"]:
            if "flop" in element:
                flops.append(element["flop"])
                domains.add(element["clock"])
                usage.setdefault(element["flop"], []).append(index)
                length += 1
            else:
                inner = block_chains[element["chain"]]
                if "start" not in inner or inner["start"] != f"scan_in[{element['chain']}]":
                    trace.setdefault("broken", f"passes the broken slice chain {element['chain']}")
                instance = design.module.instances[element["block"]]
                for root in {item["clock"] for item in inner["elements"]}:
                    outer = design.input_net(instance, root)
                    domains.add(design.clock_root(outer) if outer else f"<{element['block']}/{root} unconnected>")
                blocks.append((block_instances.index(element["block"]), element["chain"]))
                usage.setdefault((element["block"], element["chain"]), []).append(index)
                length += len(inner["elements"])
                inversions += inner["inversions"]
        chain.update(length=length, inversions=inversions, domains=sorted(domains), top_flops=len(flops),
                     blocks=blocks, start=trace.get("start"))
        if trace["elements"]:
            last = trace["elements"][-1]
            chain["tail"] = last["flop"] if "flop" in last else f"{last['block']} chain {last['chain']}"
        if "broken" in trace:
            chain["broken"] = trace["broken"]
            problems.append(f"chain {index}: broken, {trace['broken']}")
        elif trace["start"] != f"scan_in[{index}]":
            problems.append(f"chain {index}: starts at {trace['start']}, not scan_in[{index}]")
        if length == 0:
            problems.append(f"chain {index}: no flops")
        if len(domains) > 1:
            problems.append(f"chain {index}: mixes clocks {', '.join(sorted(domains))}")
        elif domains and domains != {level["domains"][index]}:
            problems.append(f"chain {index}: on {', '.join(domains)}, {level['domains'][index]} expected")
        if blocks != level["blocks"].get(index, []):
            problems.append(f"chain {index}: slice chains {blocks}, {level['blocks'].get(index, [])} expected")
        print(f"scan_chains: {report_chain(chain)}, {len(blocks)} slice chains, "
              f"{'broken' if 'broken' in chain else 'tail ' + chain.get('tail', '-')}")

    # Require every scan flop and slice chain on exactly one chain
    for name, instance in design.module.instances.items():
        if SCAN_FLOP.match(instance.cell) and len(usage.get(name, [])) != 1:
            problems.append(f"flop {name} is on {len(usage.get(name, []))} chains")
    for name in block_instances:
        for index in block_chains:
            if len(usage.get((name, index), [])) != 1:
                problems.append(f"slice {name} chain {index} is on {len(usage.get((name, index), []))} chains")
    scan_count = sum(1 for instance in design.module.instances.values() if SCAN_FLOP.match(instance.cell))
    print(f"scan_chains: {scan_count} scan flops in {level['module']}, {len(block_instances)} slice instances")

    # Require every clock gate to pass the clock in shift
    gates = sum(1 for instance in design.module.instances.values() if CLOCK_GATE.match(instance.cell))
    problems += design.gate_problems()
    if block:
        gates += sum(1 for instance in block.module.instances.values() if CLOCK_GATE.match(instance.cell))
        problems += [f"slice {problem}" for problem in block.gate_problems()]
        for name in block_instances:
            net = design.input_net(design.module.instances[name], "scan_en")
            root = design.source_port(net, clock=False) if net else "<unconnected>"
            if root != "scan_en":
                problems.append(f"slice {name} has scan_en from {root}")
    print(f"scan_chains: {gates} clock gates checked for SE on scan_en")

    # Check the synchronizers against the chains
    with open(args.rtl) as handle:
        rtl_files = json.load(handle)["files"]
    synchronizers = synchronizer_paths(rtl_files, level["module"])
    tails = {chain.get("tail") for chain in chains}
    for path, kind in synchronizers:
        first = stage_flops(design.module, path, FIRST_STAGE)
        every = first + stage_flops(design.module, path, "stage2")
        label = ".".join(path)
        if not first:
            problems.append(f"synchronizer {label} ({kind}): no first-stage flop found in the netlist")
            continue
        for name in first:
            if name in tails:
                problems.append(f"chain {usage[name][0]}: ends on {name}, the first stage of {label}")
        if kind == "mtr_reset_sync":
            for name in every:
                if name in usage:
                    problems.append(f"chain {usage[name][0]}: holds {name} of the reset synchronizer {label}")
        chained = sum(1 for name in every if name in usage)
        print(f"scan_chains: synchronizer {label} ({kind}), {len(first)} first-stage flops, {chained} of {len(every)} flops chained")
    if not synchronizers:
        print(f"scan_chains: no mtr_sync or mtr_reset_sync instance in the RTL of {level['module']}")

    # Write the chain figures and the testbench inputs
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"level": args.level, "netlist": args.netlist, "block": args.block, "chains": chains,
                   "problems": problems}, handle, indent=1)
    write_testbench_inputs(args.out, level, design.module, chains)
    for problem in problems:
        print(f"scan_chains: FAIL, {problem}")
    print(f"scan_chains: {'PASS' if not problems else 'FAIL'}, {len(chains)} chains, {len(problems)} problems")
    return 0 if not problems else 1


def write_testbench_inputs(out, level, module, chains):
    count = level["chains"]
    traced = [0 if "broken" in chain or not chain.get("length") else 1 for chain in chains]
    lengths = ", ".join(f"32'd{chain.get('length', 0)}" for chain in reversed(chains))
    inverts = "".join(str(chain.get("inversions", 0) % 2) for chain in reversed(chains))
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write("// Generated by tests/scan/scan_chains.py\n")
        handle.write(f"localparam int CHAINS = {count};\n")
        handle.write(f"localparam [CHAINS*32-1:0] LENGTHS = {{{lengths}}};\n")
        handle.write(f"localparam [CHAINS-1:0] INVERTED = {count}'b{inverts};\n")
        handle.write(f"localparam [CHAINS-1:0] TRACED = {count}'b{''.join(str(bit) for bit in reversed(traced))};\n")

    # Drive every clock from the one shift clock, since no chain crosses domains
    connections = []
    for port in module.port_order:
        direction = module.ports.get(port)
        if port in level["clocks"]:
            connections.append(f".{port}(clock)")
        elif port in level["resets"]:
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    with open(os.path.join(out, "scan_dut.sv"), "w") as handle:
        handle.write("// Generated by tests/scan/scan_chains.py\n")
        handle.write("module scan_dut (\n  input  logic clock,\n  input  logic scan_en,\n  input  logic test_mode,\n")
        handle.write(f"  input  logic [{count - 1}:0] scan_in,\n  output logic [{count - 1}:0] scan_out\n);\n\n")
        handle.write(f"  {level['module']} u_level (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: FAIL, {error}")
        sys.exit(2)
