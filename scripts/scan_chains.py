# ------------------------------------------------------------------
# scan_chains.py: scan chain trace and shift bench inputs
# ------------------------------------------------------------------
#
# Usage: python3 scripts/scan_chains.py LEVEL OUTPUT_DIR NETLIST [SLICE_NETLIST]

import os
import pathlib
import re
import subprocess
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["R", "L", "SL"]
MACRO_MODELS = ["tb/models/fakeram_256x64.v", "tb/models/fakeram7_256x256.v"]
BENCH_INPUTS = {"clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode", "scan_in"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}().,;:=]")


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------

def scan_settings(level):
    script = f"source flow/{level}/setup.tcl\nputs [array get scan]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read flow/{level}/setup.tcl: {result.stderr.strip()}")
    words = result.stdout.split()
    settings = dict(zip(words[0::2], words[1::2]))
    for key in ("chains", "max_length"):
        if key not in settings:
            fail(f"flow/{level}/setup.tcl sets no scan({key})")
    return settings


# ------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------

# The kit ships RVT models only. The LVT and SLVT cells have the same
# functions, so each module is copied under the other flavours' names.
# Flop and latch outputs get 10 ps of delay, so that every flop behind a
# clock gate or clock buffer captures before any scan data moves, as with
# ideal clocks. The kit's own models have zero delay throughout. The gates
# that feed only the timing-check conditions are dropped, because Icarus
# skips timing checks and those gates took 40% of the run.
def write_cell_models(kit, output):
    output.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in KIT_MODELS:
        source = kit / name
        if not source.is_file():
            fail(f"missing kit model {source}")
        text = source.read_text()
        if name.startswith("asap7sc7p5t_SEQ"):
            text, delays = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);",
                                   text, flags=re.M)
            text, dropped = re.subn(r"(// Additional timing gates\n).*?(\n\s*specify)", r"\1\2", text, flags=re.S)
            if delays == 0 or dropped == 0:
                fail(f"{source} no longer has the expected flop outputs and timing gates")
        for flavour in FLAVOURS:
            path = output / f"{flavour}_{name}"
            path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            paths.append(path)
    return paths


def model_pins(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            direction = None
            for item in (header or "").split(","):
                declared = re.match(r"\s*(input|output)\b\s*(?:reg\b)?\s*(?:\[[^\]]*\])?\s*(\w+)", item)
                if declared:
                    direction = declared.group(1)
                    pins[declared.group(2)] = direction
                elif direction and item.strip():
                    pins[item.strip()] = direction
            for direction, names in re.findall(r"\b(input|output)\b\s*(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            function = re.search(r"^\s*(buf|not)\s*\(\s*Y\s*,\s*A\s*\)\s*;", body, re.M)
            cells[name] = {"pins": pins, "function": function.group(1) if function else None}
    return cells


def cell_kind(cell):
    pins = cell["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "input"]
    outputs = [pin for pin, direction in pins.items() if direction == "output"]
    if inputs == ["A"] and outputs == ["Y"] and cell["function"] == "buf":
        return "buffer"
    if inputs == ["A"] and outputs == ["Y"] and cell["function"] == "not":
        return "inverter"
    if "SI" in pins and "SE" in pins and len(outputs) == 1:
        return "scan_flop"
    if "RESETN" in pins or "SETN" in pins:
        return "clear_flop"
    if not inputs and len(outputs) == 1:
        return "tie"
    return "logic"


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.aliases = []


def parse_netlists(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                fail(f"{path}: unexpected '{tokens[position]}' outside a module")
            module, position = parse_module(tokens, position + 1, path)
            modules[module.name] = module
    return modules


def parse_module(tokens, position, path):
    module = Module(tokens[position])
    end = tokens.index(";", position)
    position = end + 1

    def range_at(index):
        if tokens[index] == "[":
            return (int(tokens[index + 1]), int(tokens[index + 3])), index + 5
        return None, index

    while tokens[position] != "endmodule":
        word = tokens[position]
        if word in ("input", "output", "inout", "wire"):
            bits, position = range_at(position + 1)
            while True:
                name = tokens[position].lstrip("\\")
                if bits:
                    module.ranges[name] = bits
                if word != "wire":
                    module.ports[name] = word
                    module.port_order.append(name)
                position += 1
                if tokens[position] == ";":
                    break
                position += 1
            position += 1
        elif word == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            if tokens[position] != "=":
                fail(f"{path}: malformed assign in {module.name}")
            right, position = parse_expression(tokens, position + 1, module)
            module.aliases.extend(zip(left, right))
            position += 1
        else:
            cell, name = word, tokens[position + 1].lstrip("\\")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1].lstrip("\\")
                if tokens[position + 3] == ")":
                    nets, position = [], position + 4
                else:
                    nets, position = parse_expression(tokens, position + 3, module)
                    position += 1
                pins[pin] = nets
            module.instances.append((cell, name, pins))
            position += 2
    return module, position + 1


# A net is named by its full bit name, escaped or selected, so that
# "\scan_in[3] " and "scan_in[3]" are the same net.
def parse_expression(tokens, position, module):
    if tokens[position] == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            nets.extend(part)
        return nets, position + 1
    word = tokens[position]
    if "'" in word:
        width = int(word.split("'")[0])
        value = word.split("'")[1][1:].replace("_", "")
        bits = bin(int(value, 16 if word.split("'")[1][0] in "hH" else 2))[2:].zfill(width)
        return [f"1'b{bit}" for bit in bits[-width:]], position + 1
    name = word.lstrip("\\")
    position += 1
    if tokens[position] == "[" and tokens[position + 2] == "]":
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Design:
    """Connectivity of one module, with its aliases merged"""

    def __init__(self, module, modules, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)
        self.loads = {}
        self.drivers = {}
        self.instance_pins = {}
        for cell, name, pins in module.instances:
            connections = {}
            for pin, nets in pins.items():
                if cell in modules:
                    child = modules[cell]
                    bits = port_bits(child, pin)
                    if len(bits) != len(nets):
                        fail(f"{module.name}.{name}.{pin}: {len(nets)} nets on a {len(bits)}-bit port")
                    direction = child.ports.get(pin)
                    pairs = zip(bits, nets)
                elif cell in cells:
                    direction = cells[cell]["pins"].get(pin)
                    pairs = [(pin, net) for net in nets]
                else:
                    fail(f"no model for cell {cell} ({module.name}.{name})")
                if direction is None:
                    fail(f"{cell} has no pin {pin} ({module.name}.{name})")
                for bit, net in pairs:
                    net = self.find(net)
                    connections[bit] = net
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(net, []).append((name, bit))
            self.instance_pins[name] = (cell, connections)
        self.port_nets = {}
        for port in module.port_order:
            for bit in port_bits(module, port):
                self.port_nets.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net


# ------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------

class Tracer:
    def __init__(self, top, modules, cells):
        self.cells = cells
        self.modules = modules
        self.designs = {}
        self.top = self.design(top)

    def design(self, name):
        if name not in self.designs:
            self.designs[name] = Design(self.modules[name], self.modules, self.cells)
        return self.designs[name]

    def kind(self, cell):
        return cell_kind(self.cells[cell]) if cell in self.cells else "module"

    # From a net, every scan input and top-level scan output that is reached
    # through buffers, inverters and level boundaries, with the inversions
    # on the way, and the first block pin entered. A path is a tuple of
    # (instance, module) pairs.
    def reach(self, path, net):
        found = []
        seen = set()
        pending = [(path, net, 0, None)]
        while pending:
            path, net, inversions, entry = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            design = self.design(path[-1][1] if path else self.top.module.name)
            for bit in design.port_nets.get(net, []):
                if design.module.ports[bit.split("[")[0]] != "output":
                    continue
                if not path:
                    if bit.startswith("scan_out["):
                        found.append(("port", path, bit, inversions, entry))
                else:
                    parent_path = path[:-1]
                    parent = self.design(parent_path[-1][1] if parent_path else self.top.module.name)
                    outer = parent.instance_pins[path[-1][0]][1].get(bit)
                    if outer is not None:
                        pending.append((parent_path, outer, inversions, entry))
            for instance, pin in design.loads.get(net, []):
                cell, connections = design.instance_pins[instance]
                kind = self.kind(cell)
                if kind == "module":
                    child = self.design(cell).find(pin)
                    pending.append((path + ((instance, cell),), child, inversions, entry or (instance, pin)))
                elif kind in ("buffer", "inverter"):
                    output = connections.get("Y")
                    if output is not None:
                        pending.append((path, output, inversions + (kind == "inverter"), entry))
                elif kind == "scan_flop" and pin == "SI":
                    found.append(("flop", path, instance, inversions, entry))
        return found

    def output_net(self, path, instance):
        design = self.design(path[-1][1] if path else self.top.module.name)
        cell, connections = design.instance_pins[instance]
        outputs = [pin for pin, direction in self.cells[cell]["pins"].items() if direction == "output"]
        return connections.get(outputs[0]), outputs[0] == "QN"

    def trace(self, bit):
        chain = {"bit": bit, "flops": [], "inversions": 0, "end": None, "error": None, "entry": None}
        visited = set()
        path, net, inversions = (), self.top.find(f"scan_in[{bit}]"), 0
        while True:
            found = self.reach(path, net)
            if len(found) != 1:
                where = "scan_in" if not chain["flops"] else f"flop {len(chain['flops'])}"
                if not found:
                    chain["error"] = f"open after {where}"
                else:
                    chain["error"] = f"{where} fans out to {len(found)} scan inputs"
                return chain
            kind, path, name, inversions_on_net, entry = found[0]
            chain["inversions"] += inversions_on_net
            if kind == "port":
                chain["end"] = name
                return chain
            if chain["entry"] is None and entry:
                chain["entry"] = entry
            flop = "/".join(step[0] for step in path + ((name, None),))
            if flop in visited:
                chain["error"] = f"loops back to flop {chain['flops'].index(flop) + 1}"
                return chain
            chain["flops"].append(flop)
            visited.add(flop)
            net, inverting = self.output_net(path, name)
            chain["inversions"] += inverting
            if net is None:
                chain["error"] = f"flop {len(chain['flops'])} has no output net"
                return chain


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

def leaf_instances(tracer, path=(), design=None):
    design = design or tracer.top
    for instance, (cell, connections) in design.instance_pins.items():
        if tracer.kind(cell) == "module":
            yield from leaf_instances(tracer, path + ((instance, cell),), tracer.design(cell))
        else:
            name = "/".join(step[0] for step in path + ((instance, None),))
            yield path, design, instance, cell, connections, name


# Synchronizer flops are those with an asynchronous clear, which the top
# keeps out of scan, and any flop inside an mvu_sync instance of the RTL.
# None may be on a chain or feed a scan input or output, so no chain can
# end on a first stage.
def synchronizer_instances():
    names = set()
    for path in pathlib.Path("rtl").glob("*.sv"):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        names.update(re.findall(r"\bmvu_sync\s+(\w+)\s*\(", text))
    return names


def synchronizer_flops(tracer):
    instances = synchronizer_instances()
    flops = []
    for path, design, instance, cell, connections, name in leaf_instances(tracer):
        kind = tracer.kind(cell)
        if kind not in ("clear_flop", "scan_flop"):
            continue
        inside = any(re.search(rf"(^|[./]){sync}\.", name) for sync in instances)
        if kind == "scan_flop" and not inside:
            continue
        net, _ = tracer.output_net(path, instance)
        feeding = net is not None and bool(tracer.reach(path, net))
        flops.append((name, feeding))
    return flops


def scan_flops(tracer):
    return [name for _, _, _, cell, _, name in leaf_instances(tracer) if tracer.kind(cell) == "scan_flop"]


# ------------------------------------------------------------------
# Bench inputs
# ------------------------------------------------------------------

def write_bench(output, top, chains, labels):
    bits = len(chains)
    with open(output / "scan_sizes.svh", "w") as handle:
        handle.write(f"localparam int SCAN_BITS = {bits};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(len(chain['flops']) for chain in chains)};\n")

    with open(output / "scan_chains.svh", "w") as handle:
        handle.write("task automatic load_chains;\n")
        for chain in chains:
            bit = chain["bit"]
            handle.write(f"  length[{bit}] = {len(chain['flops'])};\n")
            handle.write(f"  inversions[{bit}] = {chain['inversions']};\n")
            handle.write(f"  label[{bit}] = \"{labels[bit]}\";\n")
        handle.write("endtask\n")

    with open(output / "scan_dut.svh", "w") as handle:
        handle.write(f"{top.name} dut (\n")
        lines = []
        for port in top.port_order:
            direction = top.ports[port]
            if port in BENCH_INPUTS and direction == "input":
                lines.append(f"  .{port} ({port})")
            elif port == "scan_out":
                lines.append(f"  .{port} ({port})")
            elif direction == "input":
                lines.append(f"  .{port} ('0)")
            else:
                lines.append(f"  .{port} ()")
        handle.write(",\n".join(lines) + "\n);\n")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: scan_chains.py LEVEL OUTPUT_DIR NETLIST [SLICE_NETLIST]")
    level, output = sys.argv[1], pathlib.Path(sys.argv[2])
    netlists = [pathlib.Path(path) for path in sys.argv[3:]]
    for path in netlists + [pathlib.Path(path) for path in MACRO_MODELS]:
        if not path.is_file():
            fail(f"missing file {path}")
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7/verilog/stdcell"
    if not kit.is_dir():
        fail(f"no kit models under {kit} (FLOW_HOME)")

    settings = scan_settings(level)
    max_length = int(settings["max_length"])
    cell_paths = write_cell_models(kit, output / "cells")
    cells = model_pins(cell_paths + [pathlib.Path(path) for path in MACRO_MODELS])
    modules = parse_netlists(netlists)
    if level not in modules:
        fail(f"no module {level} in {' '.join(map(str, netlists))}")
    top = modules[level]
    for module in modules.values():
        for cell, name, _ in module.instances:
            if cell not in cells and cell not in modules:
                fail(f"no model for cell {cell} ({module.name}.{name})")
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        fail(f"{level} has no scan_in and scan_out ports")

    # Expected chains
    expected = {}
    labels = {}
    first = int(settings.get("first_bit", 0))
    for index in range(int(settings["chains"])):
        expected[first + index] = None
        labels[first + index] = f"{level} chain {index}"
    tracer = Tracer(level, modules, cells)
    blocks = sorted((name for cell, name, _ in top.instances if cell in modules), key=str)
    if blocks:
        block_module = next(cell for cell, name, _ in top.instances if name == blocks[0])
        block_settings = scan_settings(block_module)
        for name in blocks:
            number = re.search(r"(\d+)$", name)
            if number is None:
                fail(f"cannot number the chains of block instance {name}")
            for index in range(int(block_settings["chains"])):
                bit = int(settings["slice_base"]) + int(settings["slice_bits"]) * int(number.group(1)) + index
                if bit in expected:
                    fail(f"scan bit {bit} is claimed twice")
                expected[bit] = (name, f"scan_in[{index}]")
                labels[bit] = f"{name} chain {index}"
    width = len(port_bits(top, "scan_in"))
    print(f"scan_chains: {level}, {len(expected)} chains expected, scan_in has {width} bits")

    # Trace
    chains = []
    errors = []
    for bit in range(width):
        chain = tracer.trace(bit)
        chain["label"] = labels.get(bit, f"unexpected bit {bit}")
        if chain["error"] is None and chain["end"] != f"scan_out[{bit}]":
            chain["error"] = f"ends at {chain['end']}"
        if chain["error"] is None and not chain["flops"]:
            chain["error"] = "no flops"
        if chain["error"] is None and len(chain["flops"]) > max_length:
            chain["error"] = f"{len(chain['flops'])} flops, over {max_length}"
        if chain["error"] is None and bit in expected and chain["entry"] != expected[bit]:
            where = ".".join(chain["entry"] or (level,))
            chain["error"] = f"enters at {where}, expected {'.'.join(expected[bit] or (level,))}"
        chains.append(chain)

    found = [chain for chain in chains if chain["end"] == f"scan_out[{chain['bit']}]" and chain["flops"]]
    if len(found) != len(expected) or width != len(expected):
        errors.append(f"{len(found)} chains found on {width} scan bits, the level's setting gives {len(expected)}")
    errors.extend(f"scan bit {chain['bit']} ({chain['label']}): {chain['error']}" for chain in chains if chain["error"])

    # Scan flops left off the chains
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    chained = set(on_chains)
    registers = scan_flops(tracer)
    left_off = sorted(set(registers) - chained)
    if left_off:
        errors.append(f"{len(left_off)} of {len(registers)} scan flops are on no chain, first {left_off[0]}")
    if len(on_chains) != len(chained):
        errors.append(f"{len(on_chains) - len(chained)} scan flops are on two chains")

    # Synchronizers
    flops = synchronizer_flops(tracer)
    in_chains = [name for name, _ in flops if name in chained]
    feeding = [name for name, feeds in flops if feeds and name not in chained]
    last_flops = {chain["flops"][-1]: chain["bit"] for chain in chains if chain["flops"]}
    ending = [name for name, _ in flops if name in last_flops]
    verdict = "FAIL" if feeding or in_chains or ending else "PASS"
    errors.extend(f"synchronizer flop {name} is on a scan chain" for name in in_chains)
    errors.extend(f"synchronizer flop {name} feeds a scan input or output" for name in feeding)
    errors.extend(f"scan bit {last_flops[name]} ends on synchronizer flop {name}" for name in ending)

    # Report
    with open(output / "chains.txt", "w") as handle:
        handle.write(f"{'bit':>4}  {'chain':<20} {'flops':>5} {'inversions':>10}  {'last flop':<48} trace\n")
        for chain in chains:
            last_flop = chain["flops"][-1] if chain["flops"] else "-"
            handle.write(f"{chain['bit']:>4}  {chain['label']:<20} {len(chain['flops']):>5} {chain['inversions']:>10}  "
                         f"{last_flop:<48} {chain['error'] or 'ok'}\n")
        handle.write(f"\nscan flops {len(registers)}, on chains {len(chained)}\n")
        handle.write(f"synchronizer check {verdict}: {len(flops)} flops, {len(in_chains)} on chains, "
                     f"{len(feeding)} feeding a chain, {len(ending)} chains ending on one\n")
    with open(output / "synchronizers.txt", "w") as handle:
        handle.writelines(f"{name}\n" for name, _ in flops)
    with open(output / "chain_flops.txt", "w") as handle:
        for chain in chains:
            for position, flop in enumerate(chain["flops"]):
                handle.write(f"{chain['bit']} {position} {flop}\n")

    lengths = [len(chain["flops"]) for chain in found]
    if lengths:
        print(f"scan_chains: {len(found)} chains traced, {min(lengths)} to {max(lengths)} flops, "
              f"{len(chained)} of {len(registers)} scan flops")
    print(f"scan_chains: synchronizer flops {len(flops)}, {len(in_chains)} on chains, "
          f"{len(feeding)} feeding a chain, {len(ending)} chains ending on one: {verdict}")
    for error in errors:
        print(f"scan_chains: FAIL {error}")
    if errors:
        sys.exit(1)
    write_bench(output, top, chains, labels)


if __name__ == "__main__":
    main()
