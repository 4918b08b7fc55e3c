#!/usr/bin/env python3
# =============================================================================
# prove_nets.py    Finds and proves netlist nets equal to a signal
# =============================================================================

import argparse
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import time

SIMPLE_ID = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
NET_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bB][01]+")


class ProveError(Exception):
    pass


def log(message):
    print(message, flush=True)


def fail(message):
    raise ProveError(message)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def default_liberty():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set and no --liberty was given")
    folder = os.path.join(flow, "platforms", "asap7", "lib", "NLDM")
    files = []
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for vt in ("RVT", "LVT", "SLVT"):
            files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*")))
    files += sorted(glob.glob(os.path.join(folder, "fake*.lib")))
    return files


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    if path.endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    with open(path) as handle:
        return handle.read()


def scan_liberty(paths):
    """Cell name -> pin directions, combinational flag and source file."""
    cells = {}
    statement = re.compile(r"^[ \t]*(cell|pin|bus|direction|function|ff|latch|ff_bank|latch_bank|statetable)"
                           r"[ \t]*([(:])[ \t]*\"?([^)\";\s]*)", re.M)
    for path in paths:
        cell = None
        pin = None
        for found in statement.finditer(read_text(path)):
            keyword, _, value = found.groups()
            if keyword == "cell":
                cell = {"pins": {}, "functions": set(), "storage": False, "file": path}
                cells.setdefault(value, cell)
                pin = None
            elif cell is None:
                continue
            elif keyword in ("pin", "bus"):
                pin = value
            elif keyword == "direction" and pin is not None and pin not in cell["pins"]:
                cell["pins"][pin] = value
            elif keyword == "function" and pin is not None:
                cell["functions"].add(pin)
            elif keyword in ("ff", "latch", "ff_bank", "latch_bank", "statetable"):
                cell["storage"] = True
    for cell in cells.values():
        outputs = [pin for pin, kind in cell["pins"].items() if kind == "output"]
        cell["comb"] = bool(outputs) and not cell["storage"] and all(pin in cell["functions"] for pin in outputs)
    return cells


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

def net_key(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def split_nets(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed connection {expression[:60]}")
        expression = expression[1:-1]
    nets = []
    for part in NET_TOKEN.finditer(expression):
        token = part.group(0)
        if "'" in token and not token.startswith("1'"):
            fail(f"multi-bit constant {token} on a pin")
        nets.append(net_key(token))
    leftover = NET_TOKEN.sub("", expression).replace(",", "").strip()
    if leftover:
        fail(f"unparsed connection {expression[:60]}")
    return nets


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.port_width = {}
        self.cells = []
        self.by_name = {}
        self.driver = {}
        self.parse(read_text(path), library)

    def parse(self, text, library):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"(?<![\w$])module\s", text)
        if len(modules) != 1:
            fail(f"{self.path}: expected one flat module, found {len(modules)}")
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        declaration = re.compile(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*$", re.S)
        instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
        connection = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^()\\])*)\)")
        for statement in self.statements(body):
            if not statement:
                continue
            found = declaration.match(statement)
            if found:
                kind, high, low, name = found.groups()
                name = net_key(name)
                if kind == "wire":
                    continue
                if kind == "inout":
                    fail(f"inout port {name} is not handled")
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in self.span(int(high), int(low))]
                self.port_width[name] = len(bits) if high is not None else 0
                (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            found = instance.match(statement)
            if not found:
                fail(f"unparsed statement: {statement[:80]}")
            cell_type, name, pins_text = found.groups()
            if cell_type not in library:
                fail(f"cell type {cell_type} of {net_key(name)} is in no Liberty file")
            master = library[cell_type]
            connections = []
            consumed = connection.sub("", pins_text).replace(",", "").strip()
            if consumed:
                fail(f"unparsed pins of {net_key(name)}: {consumed[:60]}")
            for pin, expression in connection.findall(pins_text):
                if pin not in master["pins"]:
                    fail(f"pin {pin} of {net_key(name)} is not on {cell_type}")
                connections.append((pin, split_nets(expression)))
            index = len(self.cells)
            self.cells.append((cell_type, net_key(name), connections))
            self.by_name[net_key(name)] = index
            for pin, nets in connections:
                if master["pins"][pin] != "output":
                    continue
                for bit, net in enumerate(nets):
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (index, pin, bit)
        for net in self.inputs:
            if net in self.driver:
                fail(f"input port {net} is driven inside the block")

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    @staticmethod
    def statements(body):
        # Escaped names may hold a semicolon, so they are skipped whole
        start = 0
        for token in re.finditer(r"\\\S+|;", body):
            if token.group(0) == ";":
                yield body[start:token.start()].strip()
                start = token.end()
        if body[start:].strip():
            fail("netlist ends inside a statement")

    def pin_nets(self, cell_index, pin):
        for name, nets in self.cells[cell_index][2]:
            if name == pin:
                return nets
        return []


# -----------------------------------------------------------------------------
# Cones and free inputs
# -----------------------------------------------------------------------------

class Cut:
    """Nets that the proof treats as free: ports, storage outputs, undriven."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.inputs = set(netlist.inputs)

    def source(self, net):
        if net in self.inputs:
            return f"port {net}"
        if re.fullmatch(r"\d+'[bB][01]+", net):
            return "constant"
        if net not in self.netlist.driver:
            return f"undriven {net}"
        index, pin, _ = self.netlist.driver[net]
        cell_type, name, _ = self.netlist.cells[index]
        if self.library[cell_type]["comb"]:
            return None
        return f"{name}/{pin}"

    def cone(self, roots):
        """Combinational cells and free nets in the fan-in of the root nets."""
        cells = set()
        free = set()
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.source(net) is not None:
                free.add(net)
                continue
            index, _, _ = self.netlist.driver[net]
            if index in cells:
                continue
            cells.add(index)
            cell_type, _, connections = self.netlist.cells[index]
            pins = self.library[cell_type]["pins"]
            for pin, nets in connections:
                if pins[pin] != "output":
                    stack.extend(nets)
        return cells, free, seen


# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------

def yosys(script, work, name):
    """Runs a yosys script from the work folder, with its log beside it."""
    path = os.path.join(work, f"{name}.ys")
    with open(path, "w") as handle:
        handle.write(script)
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, f"{name}.log"), "-s", path],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.strip().splitlines()[-8:])
        fail(f"yosys {name} failed (see {work}/{name}.log)\n{tail}")


def read_target(path, top, work):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    top_option = f"-top {top}" if top else "-auto-top"
    yosys(f"read_slang {path}\nhierarchy -check {top_option}\nproc\nflatten -noscopeinfo\n"
          f"write_json {work}/target.json\n", work, "target")
    with open(os.path.join(work, "target.json")) as handle:
        design = json.load(handle)
    tops = [name for name, module in design["modules"].items()
            if module.get("attributes", {}).get("top") and not name.startswith("$")]
    if len(tops) != 1:
        fail(f"{path}: no single top module")
    module = design["modules"][tops[0]]
    for cell in module["cells"].values():
        kind = cell["type"]
        if any(word in kind for word in ("dff", "DFF", "dlatch", "DLATCH", "mem", "$sr", "$_SR")):
            fail(f"{path}: target holds storage ({kind}), only combinational targets are proved")
    inputs = []
    outputs = []
    for name, port in module["ports"].items():
        entry = (name, len(port["bits"]), port.get("offset", 0), port.get("upto", 0))
        if port["direction"] == "input":
            inputs.append(entry)
        elif port["direction"] == "output":
            outputs.append(entry)
        else:
            fail(f"{path}: inout port {name}")
    if not outputs:
        fail(f"{path}: target has no output")
    return tops[0], inputs, outputs


def bit_names(name, width, offset, upto):
    if width == 1 and offset == 0:
        return [name]
    indices = [offset + bit for bit in range(width)]
    if upto:
        indices = list(reversed(indices))
    return [f"{name}[{index}]" for index in indices]


def resolve_input(name, width, offset, upto, netlist, library, cut):
    """Netlist net and polarity that feed each bit of a target input, LSB first."""
    bits = []
    names = bit_names(name, width, offset, upto)
    if name in netlist.port_width and (netlist.port_width[name] or 1) == width:
        return [(net, False, f"port {net}") for net in (names if width > 1 or offset else [name])]
    for bit_name in names:
        instance = netlist.by_name.get(f"{bit_name}_reg")
        if instance is None and width == 1:
            instance = netlist.by_name.get(f"{name}[0]_reg")
        if instance is not None:
            cell_type, instance_name, _ = netlist.cells[instance]
            pins = library[cell_type]["pins"]
            if library[cell_type]["comb"]:
                fail(f"target input {bit_name}: {instance_name} is not a storage cell")
            if "Q" in pins:
                nets = netlist.pin_nets(instance, "Q")
                bits.append((nets[0] if nets else None, False, f"{instance_name}/Q"))
            elif "QN" in pins:
                nets = netlist.pin_nets(instance, "QN")
                bits.append((nets[0] if nets else None, True, f"{instance_name}/QN inverted"))
            else:
                fail(f"target input {bit_name}: {instance_name} has neither Q nor QN")
            continue
        if bit_name in netlist.driver or bit_name in cut.inputs:
            bits.append((bit_name, False, f"net {bit_name}"))
            continue
        fail(f"target input {bit_name}: no port, register {bit_name}_reg or net of that name")
    return bits


# -----------------------------------------------------------------------------
# Probe netlist
# -----------------------------------------------------------------------------

def escape(name):
    return name if SIMPLE_ID.match(name) else f"\\{name} "


class Probe:
    """Flat Verilog of the candidate cones joined with the target module."""

    def __init__(self, netlist, library, cut, target_module, target_inputs, target_outputs):
        self.netlist = netlist
        self.library = library
        self.cut = cut
        self.target_module = target_module
        self.target_inputs = target_inputs
        self.target_outputs = target_outputs

    def write(self, path, candidates):
        target_nets = [net for bits in self.target_inputs.values() for net, _, _ in bits if net]
        cells, free, seen = self.cut.cone(list(candidates) + target_nets)
        nets = sorted(seen)
        number = {net: index for index, net in enumerate(nets)}
        free_nets = sorted(free - {net for net in free if self.cut.source(net) == "constant"})
        lines = []
        ports = []
        self.free = []
        for net in free_nets:
            port = f"f{len(self.free)}"
            self.free.append((port, self.cut.source(net).replace("port ", "")))
            ports.append(port)
            lines.append(f"  input {port};")
            lines.append(f"  assign n[{number[net]}] = {port};")
        for net in nets:
            if self.cut.source(net) == "constant":
                lines.append(f"  assign n[{number[net]}] = 1'b{net[-1]};")
        for index in sorted(cells):
            cell_type, _, connections = self.netlist.cells[index]
            pins = []
            for pin, pin_nets in connections:
                if not pin_nets:
                    continue
                if len(pin_nets) != 1:
                    fail(f"bus pin {pin} on combinational cell {cell_type}")
                pins.append(f".{pin}(n[{number[pin_nets[0]]}])")
            connected = {pin for pin, pin_nets in connections if pin_nets}
            missing = [pin for pin, kind in self.library[cell_type]["pins"].items()
                       if kind == "input" and pin not in connected]
            for pin in missing:
                port = f"f{len(self.free)}"
                self.free.append((port, f"unconnected {self.netlist.cells[index][1]}/{pin}"))
                ports.append(port)
                lines.append(f"  input {port};")
                pins.append(f".{pin}({port})")
            lines.append(f"  {cell_type} g{index} ({', '.join(pins)});")
        connections = []
        for name, bits in self.target_inputs.items():
            values = []
            for net, invert, _ in bits:
                if net is None:
                    port = f"f{len(self.free)}"
                    self.free.append((port, f"unconnected register output for {name}"))
                    ports.append(port)
                    lines.append(f"  input {port};")
                    values.append(("~" if invert else "") + port)
                else:
                    values.append(("~" if invert else "") + f"n[{number[net]}]")
            connections.append(f".{escape(name)}({{{', '.join(reversed(values))}}})")
        self.targets = []
        for name, width, offset, upto in self.target_outputs:
            if upto:
                fail(f"target output {name}: ascending ranges are not handled")
            wire = f"t_{len(self.targets)}_bus"
            lines.append(f"  wire [{width - 1}:0] {wire};")
            connections.append(f".{escape(name)}({wire})")
            for bit, label in enumerate(bit_names(name, width, offset, upto)):
                port = f"t{len(self.targets)}"
                ports += [port, f"tn{len(self.targets)}"]
                lines.append(f"  output {port}, tn{len(self.targets)};")
                lines.append(f"  assign {port} = {wire}[{bit}];")
                lines.append(f"  assign tn{len(self.targets)} = ~{wire}[{bit}];")
                self.targets.append(label)
        lines.append(f"  {escape(self.target_module)} target ({', '.join(connections)});")
        self.candidates = list(candidates)
        for index, net in enumerate(self.candidates):
            ports.append(f"c{index}")
            lines.append(f"  output c{index};")
            lines.append(f"  assign c{index} = n[{number[net]}];")
        with open(path, "w") as handle:
            handle.write(f"module eco_probe ({', '.join(ports)});\n")
            handle.write(f"  wire [{max(len(nets), 1) - 1}:0] n;\n")
            handle.write("\n".join(lines))
            handle.write("\nendmodule\n")
        self.cell_count = len(cells)
        self.files = sorted({self.library[self.netlist.cells[index][0]]["file"] for index in cells})
        return self


def build_probe(probe, candidates, target_path, work, name):
    probe.write(os.path.join(work, f"{name}.v"), candidates)
    reads = "".join(f"read_liberty -overwrite {path}\n" for path in probe.files)
    # A dead branch of an if chain leaves an x on a mux input, so x mux inputs
    # of the target take the other input. An x left after that is an error.
    yosys(f"{reads}read_slang {target_path}\nread_verilog {work}/{name}.v\n"
          f"hierarchy -check -top eco_probe\nproc\nopt_expr -mux_undef {escape(probe.target_module)}\n"
          f"flatten -noscopeinfo\ntechmap\nopt_clean\n"
          f"select -assert-none t:$dff t:$_DFF_* t:$dlatch t:$_DLATCH_* t:$mem* t:$_SR_*\n"
          f"check -assert\nwrite_rtlil {work}/{name}.il\nwrite_json {work}/{name}.json\n",
          work, name)
    return probe


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

GATES = {
    "$_BUF_": lambda a, mask: a["A"],
    "$_NOT_": lambda a, mask: a["A"] ^ mask,
    "$_AND_": lambda a, mask: a["A"] & a["B"],
    "$_NAND_": lambda a, mask: (a["A"] & a["B"]) ^ mask,
    "$_OR_": lambda a, mask: a["A"] | a["B"],
    "$_NOR_": lambda a, mask: (a["A"] | a["B"]) ^ mask,
    "$_XOR_": lambda a, mask: a["A"] ^ a["B"],
    "$_XNOR_": lambda a, mask: a["A"] ^ a["B"] ^ mask,
    "$_ANDNOT_": lambda a, mask: a["A"] & (a["B"] ^ mask),
    "$_ORNOT_": lambda a, mask: a["A"] | (a["B"] ^ mask),
    "$_MUX_": lambda a, mask: (a["A"] & (a["S"] ^ mask)) | (a["B"] & a["S"]),
    "$_NMUX_": lambda a, mask: ((a["A"] & (a["S"] ^ mask)) | (a["B"] & a["S"])) ^ mask,
    "$_AOI3_": lambda a, mask: ((a["A"] & a["B"]) | a["C"]) ^ mask,
    "$_OAI3_": lambda a, mask: ((a["A"] | a["B"]) & a["C"]) ^ mask,
    "$_AOI4_": lambda a, mask: ((a["A"] & a["B"]) | (a["C"] & a["D"])) ^ mask,
    "$_OAI4_": lambda a, mask: ((a["A"] | a["B"]) & (a["C"] | a["D"])) ^ mask,
}


class Simulator:
    def __init__(self, json_path):
        with open(json_path) as handle:
            module = json.load(handle)["modules"]["eco_probe"]
        self.ports = {name: port["bits"] for name, port in module["ports"].items()}
        if any(bit in ("x", "z") for bits in self.ports.values() for bit in bits):
            fail("undefined constant on a probe port; the target must define every output bit")
        self.inputs = [name for name, port in module["ports"].items() if port["direction"] == "input"]
        self.gates = []
        driven = {}
        for name, cell in module["cells"].items():
            if cell["type"] not in GATES:
                fail(f"simulation: unexpected cell {cell['type']} in the probe")
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items() if pin != "Y"}
            if any(bit in ("x", "z") for bit in inputs.values()):
                fail("undefined constant in the probe; the target must define every output bit")
            output = cell["connections"]["Y"][0]
            driven[output] = len(self.gates)
            self.gates.append((GATES[cell["type"]], inputs, output))
        order = []
        state = {}
        for start in range(len(self.gates)):
            stack = [(start, False)]
            while stack:
                gate, expanded = stack.pop()
                if state.get(gate) == 2:
                    continue
                if expanded:
                    state[gate] = 2
                    order.append(gate)
                    continue
                if state.get(gate) == 1:
                    fail("simulation: combinational loop in the probe")
                state[gate] = 1
                stack.append((gate, True))
                for bit in self.gates[gate][1].values():
                    if bit in driven and state.get(driven[bit]) != 2:
                        stack.append((driven[bit], False))
        self.order = order
        self.driven = driven

    def run(self, values, mask):
        signal = dict(values)
        signal["0"] = 0
        signal["1"] = mask
        for gate in self.order:
            function, inputs, output = self.gates[gate]
            arguments = {}
            for pin, bit in inputs.items():
                if bit not in signal:
                    fail(f"simulation: bit {bit} has no driver")
                arguments[pin] = signal[bit]
            signal[output] = function(arguments, mask)
        return signal

    def random_inputs(self, width, seed):
        generator = random.Random(seed)
        mask = (1 << width) - 1
        quarter = width // 4
        values = {}
        for name in self.inputs:
            bit = self.ports[name][0]
            dense = generator.getrandbits(width)
            low = generator.getrandbits(width) & generator.getrandbits(width) & generator.getrandbits(width)
            high = low ^ mask
            # Half plain random, a quarter mostly 0, a quarter mostly 1, for wide decodes
            value = (dense & ((1 << (2 * quarter)) - 1)) \
                | (low & (((1 << quarter) - 1) << (2 * quarter))) \
                | (high & (mask ^ ((1 << (3 * quarter)) - 1)))
            values[bit] = value
        return values, mask

    def support(self, ports):
        bits = set()
        stack = [self.ports[port][0] for port in ports]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.driven:
                stack.extend(self.gates[self.driven[bit]][1].values())
            else:
                bits.add(bit)
        return bits

    def value(self, signal, port):
        return signal[self.ports[port][0]]


# -----------------------------------------------------------------------------
# SAT
# -----------------------------------------------------------------------------

def run_proofs(jobs, work, design, name, timeout, processes):
    """Each job is (candidate port, target port); returns per job the result and a model."""
    indexed = list(enumerate(jobs))
    batches = [indexed[index::processes] for index in range(processes)]
    running = []
    for number, batch in enumerate(batches):
        if not batch:
            continue
        lines = [f"read_rtlil {work}/{design}.il", "cd eco_probe"]
        for job_index, (candidate, target) in batch:
            lines.append(f"tee -q -o {work}/{name}_{job_index}.sat sat -prove {candidate} {target} "
                         f"-show-inputs -show {candidate},{target} -timeout {timeout} "
                         f"w:{candidate} w:{target} %u %ci*")
        script = os.path.join(work, f"{name}_{number}.ys")
        with open(script, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        logfile = open(os.path.join(work, f"{name}_{number}.log"), "w")
        process = subprocess.Popen(["yosys", "-q", "-s", script], stdout=logfile, stderr=subprocess.STDOUT)
        running.append((process, logfile, number))
    for process, logfile, number in running:
        process.wait()
        logfile.close()
        if process.returncode != 0:
            fail(f"yosys SAT batch {number} failed (see {work}/{name}_{number}.log)")
    results = {}
    row = re.compile(r"^\s*\\(\S+)\s+\S+\s+\S+\s+([01]+)\s*$")
    for job_index, _ in enumerate(jobs):
        path = os.path.join(work, f"{name}_{job_index}.sat")
        if not os.path.isfile(path):
            results[job_index] = ("UNDECIDED", {}, "no SAT log")
            continue
        with open(path) as handle:
            text = handle.read()
        if "SAT proof finished - no model found: SUCCESS!" in text:
            results[job_index] = ("PROVED", {}, "")
        elif "SAT proof finished - model found: FAIL!" in text:
            model = {}
            for line in text.splitlines():
                found = row.match(line)
                if found:
                    model[found.group(1)] = int(found.group(2), 2)
            results[job_index] = ("FAILED", model, "")
        else:
            reason = "timeout" if "TIMEOUT" in text.upper() else "no verdict in SAT log"
            results[job_index] = ("UNDECIDED", {}, reason)
    return results


# -----------------------------------------------------------------------------
# Reporting
# -----------------------------------------------------------------------------

def driver_text(netlist, cut, net):
    if net in netlist.driver:
        index, pin, _ = netlist.driver[net]
        return f"{netlist.cells[index][0]} {netlist.cells[index][1]}/{pin}"
    return cut.source(net) or "-"


def counterexample(probe, simulator, model, ports, limit):
    """Free inputs of the model that feed the two compared signals."""
    support = simulator.support(ports)
    entries = []
    for port, source in probe.free:
        if port in model and simulator.ports[port][0] in support:
            entries.append(f"{source}={model[port]}")
    text = ", ".join(entries[:limit])
    if len(entries) > limit:
        text += f", ... ({len(entries)} inputs)"
    return text


def replay(simulator, probe, model, candidate, target):
    values = {}
    for port, _ in probe.free:
        values[simulator.ports[port][0]] = model.get(port, 0)
    signal = simulator.run(values, 1)
    return simulator.value(signal, candidate), simulator.value(signal, target)


def odb_lookup(odb, nets, work, threads):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "net_location.tcl")
    listing = os.path.join(work, "odb_nets.txt")
    with open(listing, "w") as handle:
        handle.write("\n".join(nets) + "\n")
    environment = dict(os.environ, ECO_ODB=odb, ECO_NETS=listing, ECO_OUT=os.path.join(work, "odb_nets.tsv"))
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=environment)
    with open(os.path.join(work, "odb.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0 or not os.path.isfile(environment["ECO_OUT"]):
        fail(f"openroad lookup failed (see {work}/odb.log)")
    rows = {}
    with open(environment["ECO_OUT"]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]] = fields[1:]
    missing = [net for net in nets if net not in rows]
    if missing:
        fail(f"openroad lookup gave no row for {missing[0]}")
    return rows


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def match_pattern(pattern, text):
    expression = "".join(".*" if character == "*" else "." if character == "?" else re.escape(character)
                         for character in pattern)
    return re.fullmatch(expression, text) is not None


def main():
    parser = argparse.ArgumentParser(description="Prove netlist nets equal or complementary to a target signal.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--target", required=True)
    parser.add_argument("--top")
    parser.add_argument("--net", action="append", default=[],
                        help="candidate net as in the netlist; OUTPUT=NET and OUTPUT=~NET also require "
                             "the net to be proved equal or complementary to that output")
    parser.add_argument("--cone", action="append", default=[], help="INSTANCE/PIN, * and ? match any text")
    parser.add_argument("--all", action="store_true", help="every net of the netlist is a candidate")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--batch", type=int, default=8, help="SAT proofs per target output and round")
    parser.add_argument("--odb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--show", type=int, default=12, help="near misses shown when no net matches")
    options = parser.parse_args()

    if options.jobs < 1 or options.jobs > 4:
        fail("--jobs must be 1 to 4")
    if not (options.net or options.cone or options.all):
        fail("no candidates: give --net, --cone or --all")
    os.makedirs(options.work, exist_ok=True)
    for stale in glob.glob(os.path.join(options.work, "*.sat")):
        os.remove(stale)
    started = time.time()

    # Library and netlist
    library = scan_liberty(options.liberty or default_liberty())
    netlist = Netlist(options.netlist, library)
    cut = Cut(netlist, library)
    storage = sum(1 for cell_type, _, _ in netlist.cells if not library[cell_type]["comb"])
    log(f"netlist   {options.netlist}: {len(netlist.cells)} cells, {storage} storage cells cut, "
        f"{len(netlist.inputs)} input bits ({time.time() - started:.1f} s)")

    # Target
    target_module, inputs, outputs = read_target(options.target, options.top, options.work)
    target_inputs = {}
    for name, width, offset, upto in inputs:
        target_inputs[name] = resolve_input(name, width, offset, upto, netlist, library, cut)
    log(f"target    {options.target}: module {target_module}, "
        f"{sum(len(bits) for bits in target_inputs.values())} input bits, "
        f"outputs {', '.join(name for name, _, _, _ in outputs)}")

    # Candidates
    explicit = {}
    expectations = []
    for entry in options.net:
        output, _, net = entry.partition("=") if "=" in entry and not entry.startswith("\\") else ("", "", entry)
        relation = "complement" if output and net.startswith("~") else "equal" if output else ""
        key = net_key(net[1:] if net.startswith("~") else net)
        if key not in netlist.driver and key not in cut.inputs:
            fail(f"candidate net {net} is not in the netlist")
        explicit.setdefault(key, set()).add(output)
        expectations.append((key, output, relation))
    labels = {label for name, width, offset, upto in outputs for label in bit_names(name, width, offset, upto)}
    labels |= {name for name, _, _, _ in outputs}
    for output in sorted({output for given in explicit.values() for output in given} - {""}):
        if output not in labels:
            fail(f"--net {output}=...: the target has no output {output}")
    searched = set()
    for pattern in options.cone:
        if "/" not in pattern:
            fail(f"--cone {pattern}: expected INSTANCE/PIN")
        instance_pattern, pin_pattern = pattern.rsplit("/", 1)
        roots = []
        for index, (_, name, connections) in enumerate(netlist.cells):
            if match_pattern(instance_pattern, name):
                for pin, nets in connections:
                    if match_pattern(pin_pattern, pin):
                        roots += nets
        if not roots:
            fail(f"--cone {pattern} matches no pin")
        _, _, seen = cut.cone(roots)
        searched |= seen
    if options.all:
        searched |= set(netlist.driver) | cut.inputs
    searched = {net for net in searched if cut.source(net) != "constant"}
    candidates = sorted(set(explicit) | searched)
    log(f"search    {len(explicit)} named nets, {len(searched)} nets searched")

    # Random simulation
    probe = Probe(netlist, library, cut, target_module, target_inputs, outputs)
    build_probe(probe, candidates, options.target, options.work, "simulate")
    simulator = Simulator(os.path.join(options.work, "simulate.json"))
    values, mask = simulator.random_inputs(options.vectors, options.seed)
    signal = simulator.run(values, mask)
    log(f"simulate  {probe.cell_count} cells, {len(probe.free)} free inputs, "
        f"{options.vectors} vectors ({time.time() - started:.1f} s)")

    signature = {net: simulator.value(signal, f"c{index}") for index, net in enumerate(probe.candidates)}
    plans = []
    items = {}
    for target_index, label in enumerate(probe.targets):
        target_value = simulator.value(signal, f"t{target_index}")
        for net in candidates:
            named = net in explicit and ("" in explicit[net] or label in explicit[net]
                                         or label.split("[")[0] in explicit[net])
            if not named and net not in searched:
                continue
            value = signature[net]
            equal = None if named or value == target_value else "random vectors"
            complement = None if named or value == target_value ^ mask else "random vectors"
            if equal is None or complement is None:
                items[(target_index, net)] = {"named": named, "equal": equal, "complement": complement,
                                              "verdict": None, "notes": []}
        near = []
        if searched and not any(key[0] == target_index and not item["named"] for key, item in items.items()):
            for net in searched:
                distance = bin(signature[net] ^ target_value).count("1")
                near.append((min(distance, options.vectors - distance), net))
            near.sort()
        plans.append((label, target_index, near[:options.show], target_value))

    # SAT on a few candidates per target, then their models refute others
    proof_nets = sorted({net for _, net in items})
    models = []
    proof_count = 0
    proof_time = 0.0
    rounds = 0
    if proof_nets:
        prover = Probe(netlist, library, cut, target_module, target_inputs, outputs)
        build_probe(prover, proof_nets, options.target, options.work, "prove")
        replayer = Simulator(os.path.join(options.work, "prove.json"))
        port = {net: f"c{index}" for index, net in enumerate(prover.candidates)}
        while any(item["verdict"] is None for item in items.values()):
            rounds += 1
            jobs = []
            owners = []
            per_target = {}
            for key, item in items.items():
                if item["verdict"] is not None or per_target.get(key[0], 0) >= options.batch:
                    continue
                per_target[key[0]] = per_target.get(key[0], 0) + 1
                relation = "equal" if item["equal"] is None else "complement"
                jobs.append((port[key[1]], f"t{key[0]}" if relation == "equal" else f"tn{key[0]}"))
                owners.append((key, relation))
            round_started = time.time()
            verdicts = run_proofs(jobs, options.work, "prove", f"prove{rounds}", options.timeout, options.jobs)
            proof_time += time.time() - round_started
            proof_count += len(jobs)
            first = len(models)
            for job_index, (key, relation) in enumerate(owners):
                item = items[key]
                result, model, reason = verdicts[job_index]
                if result == "PROVED":
                    item["verdict"] = "PROVED EQUAL" if relation == "equal" else "PROVED COMPLEMENT"
                elif result == "UNDECIDED":
                    item["verdict"] = "UNDECIDED"
                    item["notes"].append(f"{relation}: {reason}")
                else:
                    candidate, compared = jobs[job_index]
                    got = replay(replayer, prover, model, candidate, compared)
                    shown = (model.get(candidate), model.get(compared))
                    if got != shown:
                        fail(f"SAT model for {key[1]} does not replay in simulation: {got} against {shown}")
                    item[relation] = len(models)
                    models.append(model)

            # Every new model is tried on every open candidate
            fresh = models[first:]
            if fresh:
                values = {}
                for port_name, _ in prover.free:
                    bits = 0
                    for number, model in enumerate(fresh):
                        bits |= model.get(port_name, 0) << number
                    values[replayer.ports[port_name][0]] = bits
                fresh_mask = (1 << len(fresh)) - 1
                state = replayer.run(values, fresh_mask)
                for key, item in items.items():
                    if item["verdict"] is not None:
                        continue
                    candidate_value = replayer.value(state, port[key[1]])
                    target_value = replayer.value(state, f"t{key[0]}")
                    for relation, difference in (("equal", candidate_value ^ target_value),
                                                 ("complement", candidate_value ^ target_value ^ fresh_mask)):
                        if item[relation] is None and difference:
                            item[relation] = first + (difference & -difference).bit_length() - 1
            for item in items.values():
                if item["verdict"] is None and item["equal"] is not None and item["complement"] is not None:
                    item["verdict"] = "DIFFERENT"
        log(f"prove     {proof_count} SAT proofs in {rounds} rounds, {prover.cell_count} cells, "
            f"{options.jobs} processes ({proof_time:.1f} s)")

    # Verdicts
    status = 0
    proved = []
    for label, target_index, near, target_value in plans:
        log("")
        ones = bin(target_value).count("1")
        listed = sorted((net, item) for (index, net), item in items.items() if index == target_index)
        refuted = sum(1 for _, item in listed if item["verdict"] == "DIFFERENT" and not item["named"])
        log(f"{label}  (target 1 in {ones} of {options.vectors} vectors, {len(listed)} candidates after "
            f"simulation, {refuted} of them refuted by SAT models)")
        found = False
        for net, item in listed:
            verdict = item["verdict"]
            if verdict == "UNDECIDED":
                status = 2
            if verdict.startswith("PROVED"):
                found = True
                proved.append((label, net, verdict))
            if verdict == "DIFFERENT" and not item["named"]:
                continue
            log(f"  {verdict:<18} {net:<36} {driver_text(netlist, cut, net)}")
            for note in item["notes"]:
                log(f"      {note}")
            if verdict != "DIFFERENT":
                continue
            for relation, text in (("equal", "net != target"), ("complement", "net != ~target")):
                if item[relation] == "random vectors":
                    log(f"      {text}: shown by the random vectors")
                    continue
                model = models[item[relation]]
                got = replay(replayer, prover, model, port[net], f"t{target_index}")
                log(f"      {text}: net={got[0]} target={got[1]} with "
                    + counterexample(prover, replayer, model, (port[net], f"t{target_index}"), 12))
        if not found and searched:
            log("  NOT FOUND: no net of the searched set is proved equal or complementary")
            if near:
                closest = ", ".join(f"{net} ({distance})" for distance, net in near)
                log(f"  closest nets by mismatching vectors: {closest}")
            if not explicit:
                status = max(status, 1)

    # A named net must be proved against its output, in the polarity given
    for net, output, relation in expectations:
        wanted = {"equal": ("PROVED EQUAL",), "complement": ("PROVED COMPLEMENT",),
                  "": ("PROVED EQUAL", "PROVED COMPLEMENT")}[relation]
        if not any(proved_net == net and verdict in wanted and output in ("", label, label.split("[")[0])
                   for label, proved_net, verdict in proved):
            expected = f"{output} {relation}" if output else "any output"
            log(f"FAILED    named net {net} is not proved as expected ({expected})")
            status = max(status, 1)

    # Placement of the proved nets
    if options.odb and proved:
        rows = odb_lookup(options.odb, sorted({net for _, net, _ in proved}), options.work, 2)
        log("")
        log(f"{'net (netlist)':<40} {'net (ODB)':<44} {'driver':<44} {'master':<24} {'x um':>9} {'y um':>9} loads")
        for net in sorted({net for _, net, _ in proved}):
            odb_name, driver, master, x, y, loads = rows[net]
            log(f"{net:<40} {odb_name:<44} {driver:<44} {master:<24} {x:>9} {y:>9} {loads}")

    log("")
    undecided = sum(1 for item in items.values() if item["verdict"] == "UNDECIDED")
    log(f"result    {len(proved)} nets proved, {undecided} candidates undecided, "
        f"{time.time() - started:.1f} s, exit {status}")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ProveError as error:
        print(f"prove_nets: ERROR: {error}", file=sys.stderr, flush=True)
        sys.exit(2)
    except Exception:
        import traceback
        traceback.print_exc()
        print("prove_nets: ERROR: internal failure", file=sys.stderr, flush=True)
        sys.exit(2)
