#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a stitched netlist.

usage: scan_shift.py LEVEL NETLIST.v [PARTITION.v ...]
Exit 0 when every chain returns its pattern, 1 on a mismatch or a chain that cannot be traced or on a
netlist without chains, 2 when the netlist cannot be read or simulated.
"""
import concurrent.futures
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLAVOURS = ("R", "L", "SL")
# chains simulated at a time
JOBS = 3
SHIFT_PERIOD_NS = 10
CLOCK_TO_OUTPUT_NS = 0.05
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class ChainError(Exception):
    pass


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise NetlistError(f"{module.name} declares its ports in its header, which is not read")
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                width = self.range()
                while True:
                    name = self.take()
                    module.directions[name] = token
                    module.ranges[name] = width
                    if self.take() == ";":
                        break
            elif token in ("wire", "reg", "tri", "supply0", "supply1"):
                width = self.range()
                while True:
                    name = self.take()
                    module.ranges.setdefault(name, width)
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                if len(target) != len(source):
                    raise NetlistError(f"assign of {len(source)} bits to {len(target)} in {module.name}")
                module.instances.append(("=", f"assign_{len(module.instances)}", {"Y": target, "A": source}))
                self.take(";")
            elif token in ("specify", "function", "task", "always", "initial"):
                raise NetlistError(f"'{token}' is no netlist statement ({module.name})")
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    # an expression as a list of bit names, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"expected ',' or '}}', found '{token}'")
        if "'" in token:
            width, value = token.split("'")
            digits = value.lstrip("sS")[1:].replace("_", "")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = token
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        width = module.ranges.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        modules.update(Parser(tokens_of(path.read_text())).modules())
    return modules


def port_bits(module, port):
    width = module.ranges.get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# Partitions defined in the netlists are inlined, so that a chain can be traced through them. Their
# nets take the instance path as a prefix.
def flatten(modules, top):
    cells = []

    def inline(module, prefix, bindings, depth):
        if depth > 16:
            raise NetlistError(f"hierarchy deeper than 16 at {prefix}")

        def outer(net):
            if net.startswith("1'b"):
                return net
            return bindings.get(net, prefix + net)

        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                child_bindings = {}
                for pin, nets in pins.items():
                    inner = port_bits(child, pin)
                    if len(inner) != len(nets):
                        raise NetlistError(f"{prefix}{name}.{pin} joins {len(nets)} bits to {len(inner)}")
                    for bit, net in zip(inner, nets):
                        child_bindings[bit] = outer(net)
                inline(child, f"{prefix}{name}/", child_bindings, depth + 1)
            else:
                cells.append((master, prefix + name, {pin: [outer(net) for net in nets] for pin, nets in pins.items()}))

    inline(modules[top], "", {}, 0)
    return cells


# chain tracing

def is_buffer(master):
    return master == "=" or re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def scalar(pins, pin):
    nets = pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


class Graph:
    def __init__(self, cells):
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.flops = {}
        for master, name, pins in cells:
            if "SI" in pins and "QN" in pins:
                self.flops[name] = (master, pins)
            if is_buffer(master) or is_inverter(master):
                source, target = scalar(pins, "A"), scalar(pins, "Y")
                if source and target:
                    self.loads.setdefault(source, []).append(("pass", name, target, is_inverter(master)))
                    self.drivers[target] = (master, name, source)
            elif re.match(r"ICG", master):
                source, target = scalar(pins, "CLK"), scalar(pins, "GCLK")
                if source and target:
                    self.drivers[target] = (master, name, source)
            if name in self.flops:
                scan_input = scalar(pins, "SI")
                if scan_input:
                    self.loads.setdefault(scan_input, []).append(("flop", name, None, False))

    # flops and the output reached from a net through buffers and inverters, with their inversions
    def reach(self, net, output):
        found = {}
        todo = [(net, 0)]
        seen = {net}
        while todo:
            current, inversions = todo.pop()
            if current == output:
                found.setdefault(("out", output), set()).add(inversions % 2)
            for kind, name, target, inverts in self.loads.get(current, []):
                if kind == "flop":
                    found.setdefault(("flop", name), set()).add(inversions % 2)
                elif target not in seen:
                    seen.add(target)
                    todo.append((target, inversions + inverts))
        return found

    def trace(self, chain_in, chain_out):
        flops = []
        inversions = 0
        net = chain_in
        visited = set()
        while True:
            found = self.reach(net, chain_out)
            if len(found) != 1:
                places = ", ".join(name for _kind, name in sorted(found)[:4]) or "nothing"
                raise ChainError(f"after {len(flops)} flops net {net} reaches {places}")
            (kind, name), polarities = found.popitem()
            if len(polarities) != 1:
                raise ChainError(f"after {len(flops)} flops net {net} reaches {name} both plain and inverted")
            inversions += polarities.pop()
            if kind == "out":
                return flops, inversions % 2
            if name in visited:
                raise ChainError(f"loops back to {name} after {len(flops)} flops")
            visited.add(name)
            flops.append(name)
            inversions += 1
            net = scalar(self.flops[name][1], "QN")
            if net is None:
                raise ChainError(f"{name} has no QN net")

    # the port that clocks a flop, through buffers, inverters and clock gates
    def clock_port(self, flop, ports):
        net = scalar(self.flops[flop][1], "CLK")
        for _step in range(64):
            if net is None:
                break
            if net in ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                break
            net = driver[2]
        raise ChainError(f"the clock of {flop} comes from no input port")


def chain_ports(module):
    chains = {}
    for port in module.ports:
        if port not in ("scan_in", "scan_out"):
            continue
        for bit in port_bits(module, port):
            index = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
            chains.setdefault(index, {})[port] = bit
    return chains


# simulation with the kit's cell models

# A cell model without its timing checks, which only feed the specify block and slow the simulation
# down by a third. The inputs that the checks would delay are passed on as they are.
def function_only(match):
    text = match.group(0)
    delayed = re.findall(r"notifier\s*,\s*,\s*,\s*delayed_(\w+)\s*,\s*delayed_(\w+)\s*\)", text)
    aliases = "".join(f"\tassign delayed_{name} = {name};\n" for name in sorted({name for pair in delayed for name in pair}))
    return re.sub(r"\n\s*// Timing\b.*?\bendspecify", lambda _match: "\n" + aliases, text, flags=re.S)


def cell_models(scratch, masters):
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    source = flow_home / "platforms/asap7/verilog/stdcell"
    originals = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
    if not originals:
        raise NetlistError(f"no cell models in {source}")
    flavours = {match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters) if match}
    unknown = flavours - set(FLAVOURS)
    if unknown:
        raise NetlistError(f"cells of flavour {sorted(unknown)} have no models")
    models = []
    for flavour in sorted(flavours):
        for original in originals:
            text = re.sub(r"^module .*?^endmodule", function_only, original.read_text(), flags=re.S | re.M)
            # Flops and latches switch their outputs a little after the clock, so that a clock tree of
            # zero-delay buffers and gates cannot race the data of the next stage.
            text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", rf"buf #{CLOCK_TO_OUTPUT_NS} (\1, \2);", text)
            if flavour != "R":
                text = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
                text = text.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            model = scratch / f"{original.stem}_{flavour}.v"
            model.write_text(text)
            models.append(model)
    models += sorted((ROOT / "rtl/models").glob("*.v"))
    return models


# the output pins of every model, declared in its header or its body
def model_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, flags=re.S | re.M):
            found = set()
            words = re.findall(r"[A-Za-z_]\w*|\[[^\]]*\]|[;,()]", match.group(2))
            collecting = False
            for word in words:
                if word == "output":
                    collecting = True
                elif word in ("input", "inout", ";", ")"):
                    collecting = False
                elif collecting and word[0] not in "[,(" and word not in ("reg", "wire", "logic", "signed"):
                    found.add(word)
            outputs[match.group(1)] = found
    return outputs


# Only the scan path of a chain is simulated: its flops with the input cones of their scan inputs,
# enables and clocks, clock gate enables included. The functional logic in front of the D pins and the
# flops of other chains are left out. A flop whose scan enable is high never reads D, and a clock gate
# whose SE pin is high ignores its enable, so an open input only shows as X where the scan path is
# wrong.
def scan_cone(graph, outputs, flops, nets):
    driver = {}
    for index, (master, _name, pins) in enumerate(graph.cells):
        for pin in outputs[master]:
            for net in pins.get(pin, []):
                driver[net] = index
    positions = {name: index for index, (_master, name, _pins) in enumerate(graph.cells)}
    keep = {positions[flop] for flop in flops}
    todo = list(keep)

    def need(net):
        index = driver.get(net)
        if index is not None and index not in keep and graph.cells[index][1] not in graph.flops:
            keep.add(index)
            todo.append(index)

    for net in nets:
        need(net)
    while todo:
        master, name, pins = graph.cells[todo.pop()]
        for pin, connected in pins.items():
            if pin in outputs[master] or (name in graph.flops and pin == "D"):
                continue
            for net in connected:
                need(net)
    return sorted(keep)


def write_netlist(path, module, graph, keep):
    ports = {bit for port in module.ports for bit in port_bits(module, port)}

    def name_of(net):
        if net.startswith("1'b") or net in ports:
            return net
        return "\\" + net.lstrip("\\") + " "

    lines = [f"module {module.name} ({', '.join(module.ports)});"]
    for port in module.ports:
        width = module.ranges.get(port)
        lines.append(f"  {module.directions[port]} " + (f"[{width[0]}:{width[1]}] " if width else "") + f"{port};")
    nets = set()
    for index in keep:
        for connected in graph.cells[index][2].values():
            nets.update(net for net in connected if not net.startswith("1'b") and net not in ports)
    lines += [f"  wire {name_of(net)};" for net in sorted(nets)]
    for index in keep:
        master, name, pins = graph.cells[index]
        if master == "=":
            for target, source in zip(pins["Y"], pins["A"]):
                lines.append(f"  assign {name_of(target)} = {name_of(source)};")
            continue
        connections = []
        for pin, connected in pins.items():
            if name in graph.flops and pin == "D":
                connected = []
            if len(connected) == 1:
                connections.append(f".{pin}({name_of(connected[0])})")
            else:
                connections.append(f".{pin}({{{', '.join(name_of(net) for net in connected)}}})" if connected
                                   else f".{pin}()")
        lines.append(f"  {master} {name_of(name)} ({', '.join(connections)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_bench(path, module, clocks, ports, cycles):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    connections = []
    for port in module.ports:
        width = module.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "wire" if module.directions.get(port) == "output" else "reg"
        lines.append(f"  {kind} {declared}{port};")
        connections.append(f"    .{port}({port})")
    lines.append(f"  reg pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    held = [port for port in module.ports
            if module.directions.get(port) == "input" and port != "scan_en" and port not in clocks]
    half = SHIFT_PERIOD_NS / 2
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.txt", pattern);')
    lines += [f"    {port} = 0;" for port in held]
    lines += [f"    {clock} = 0;" for clock in clocks]
    lines.append("    scan_en = 1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      {ports['scan_in']} = pattern[cycle];")
    lines.append(f"      #{half};")
    lines += [f"      {clock} = 1;" for clock in clocks]
    lines.append(f"      #{half - 1};")
    lines.append(f'      $display("SHIFT %b", {ports["scan_out"]});')
    lines.append("      #1;")
    lines += [f"      {clock} = 0;" for clock in clocks]
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# one chain in a folder of its own: its scan path, bench and pattern
def shift_chain(folder, models, module, graph, outputs, clocks, ports, flops, parity):
    folder.mkdir()
    keep = scan_cone(graph, outputs, flops, [ports["scan_out"]])
    netlist = folder / "scan_path.v"
    write_netlist(netlist, module, graph, keep)

    # 2 x length pattern bits. Each pattern starts with 0 and 1, so that even a chain of one flop is
    # seen to carry both values.
    length = len(flops)
    cycles = 2 * length
    generator = random.Random(ports["scan_in"])
    pattern = [0, 1] + [generator.getrandbits(1) for _ in range(cycles - 2)]
    (folder / "pattern.txt").write_text("".join(f"{bit}\n" for bit in pattern))
    bench = folder / "scan_shift_bench.v"
    write_bench(bench, module, clocks, ports, cycles)

    compiled = folder / "shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(compiled), "-s", "scan_shift_bench", str(bench)]
    command += [str(model) for model in models] + [str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "sorry:" not in line]
        raise NetlistError("iverilog failed:\n" + "\n".join(errors[:20]))
    result = subprocess.run(["vvp", "-n", str(compiled)], cwd=folder, capture_output=True, text=True, timeout=1800)
    seen = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("SHIFT ")]
    if result.returncode != 0 or len(seen) != cycles:
        raise NetlistError(f"vvp ended with status {result.returncode} after {len(seen)} of {cycles} cycles:\n"
                           + (result.stdout + result.stderr)[-2000:])

    # After the edge of cycle c the output shows the bit that entered length - 1 cycles before. The
    # outputs before that are the unknown start state.
    wrong = []
    for cycle in range(length - 1, cycles):
        entered = cycle - length + 1
        expected = str(pattern[entered] ^ parity)
        if seen[cycle] != expected:
            wrong.append((entered, expected, seen[cycle]))
    return len(keep), cycles - length + 1, wrong


def simulate(scratch, module, graph, clocks, chains, members, parities):
    masters = {master for master, _name, _pins in graph.cells if master != "="}
    models = cell_models(scratch, masters)
    outputs = model_outputs(models)
    outputs["="] = {"Y"}
    # cells without a model are fine only when they have no pins (fill, taps, decaps)
    for master in sorted(masters - set(outputs)):
        if any(pins for other, _name, pins in graph.cells if other == master):
            raise NetlistError(f"no simulation model for {master}")
        outputs[master] = set()
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS) as pool:
        jobs = {index: pool.submit(shift_chain, scratch / f"chain{index}", models, module, graph, outputs, clocks,
                                   chains[index], members[index], parities[index])
                for index in sorted(members)}
        return {index: job.result() for index, job in jobs.items()}


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        sys.exit(2)
    level = sys.argv[1]
    netlists = [pathlib.Path(path).resolve() for path in sys.argv[2:]]
    started = time.monotonic()
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise NetlistError(f"{tool} is not on PATH")
        for path in netlists:
            if not path.is_file():
                raise NetlistError(f"no netlist {path}")
        modules = read_netlists(netlists)
        if level not in modules:
            raise NetlistError(f"no module {level} in {netlists[0].name}")
        module = modules[level]
        graph = Graph(flatten(modules, level))
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: cannot read {level}: {error}", file=sys.stderr)
        sys.exit(2)

    chains = chain_ports(module)
    if not any(len(ports) == 2 for ports in chains.values()):
        print(f"scan_shift: FAIL {level} has no scan chain (no scan_in and scan_out ports)")
        sys.exit(1)

    # trace every chain from its input port to its output port
    lengths, parities, clocks, untraced, members = {}, {}, set(), {}, {}
    for index, ports in sorted(chains.items()):
        try:
            if len(ports) != 2:
                raise ChainError(f"it has only {list(ports)[0]}")
            flops, parity = graph.trace(ports["scan_in"], ports["scan_out"])
            if not flops:
                raise ChainError("it holds no flop")
            for flop in flops:
                clocks.add(graph.clock_port(flop, set(module.directions)))
        except ChainError as error:
            untraced[index] = str(error)
            continue
        lengths[index], parities[index], members[index] = len(flops), parity, flops
    chained = sum(lengths.values())
    print(f"scan_shift: {level} has {len(graph.flops)} scan flops, {chained} of them in {len(lengths)} of "
          f"{len(chains)} chains traced, clocked by {', '.join(sorted(clocks)) or 'nothing'}")

    verdicts = {}
    if lengths:
        try:
            with tempfile.TemporaryDirectory(prefix="checks_scan_shift.") as scratch:
                verdicts = simulate(pathlib.Path(scratch), module, graph, sorted(clocks), chains, members, parities)
        except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
            print(f"scan_shift: cannot simulate {level}: {error}", file=sys.stderr)
            sys.exit(2)

    failed = bool(untraced) or not lengths
    for index in sorted(chains):
        if index in untraced:
            print(f"scan_shift: FAIL chain {index} cannot be traced: {untraced[index]}")
            continue
        simulated, compared, wrong = verdicts[index]
        inverting = "inverting" if parities[index] else "non-inverting"
        if wrong:
            failed = True
            entered, expected, seen = wrong[0]
            print(f"scan_shift: FAIL chain {index}: {lengths[index]} flops, {inverting}, {len(wrong)} of "
                  f"{compared} bits wrong, the first is pattern bit {entered} ({seen} for {expected})")
        else:
            print(f"scan_shift: pass chain {index}: {lengths[index]} flops, {inverting}, {compared} bits out "
                  f"as shifted in, {simulated} cells simulated")
    if chained != len(graph.flops):
        print(f"scan_shift: note {len(graph.flops) - chained} scan flops are in no traced chain")
    print(f"scan_shift: done in {time.monotonic() - started:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
