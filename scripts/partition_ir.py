#!/usr/bin/env python3
"""Static IR drop of the top's M5, M6 and M7 grid from the source points down to the hardened partitions'
supply pins, each partition's current spread along its own M5 pin stripes.

usage: partition_ir.py TOP.odb POWER.toml [--power INST=MW ...] [--power-default MASTER=MW ...]
                       [--volts V] [--limit PERCENT] [--inject pins|star] [--report OUT.txt]
Exit 0 when the worst drop of either net is within the limit, 1 when it is over, 2 when an input cannot be
read, a net has no source, part of a grid floats or the solve does not converge.
"""
import argparse
import math
import os
import pathlib
import re
import subprocess
import sys
import tempfile
import time
import tomllib

# OpenBLAS would start a thread per core for the solver's vector products on a machine shared with other runs
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
import numpy as np  # noqa: E402

NETS = ("VDD", "VSS")
LAYERS = ("M5", "M6", "M7")
CUT_LAYERS = {("M5", "M6"): "V5", ("M6", "M7"): "V6"}
# setRC.tcl is in the libraries' units, kohm and um
OHM_PER_KOHM = 1000.0
GRID_UM = 0.001
STAR_OHMS = 0.001

DUMP = r"""
read_db $::env(IR_LAYOUT)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set modelled {M5 M6 M7}
set out [open $::env(IR_DUMP) w]

proc um {args} {
  set values {}
  foreach value $args {
    lappend values [expr {$value / $::unit}]
  }
  return [join $values " "]
}

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "NONET $name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "WIRE $name [[$box getTechLayer] getName] [um [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set top [[$via getTopLayer] getName]
      lassign [$box getViaXY] x y
      if {$bottom ni $modelled || $top ni $modelled} {
        puts $out "VIA $name $bottom $top - 0 [um $x $y]"
        continue
      }
      set cuts {}
      set cut_layer -
      foreach cut [$via getBoxes] {
        set layer [$cut getTechLayer]
        if {[$layer getType] eq "CUT"} {
          lappend cuts [um [$cut getDX] [$cut getDY]]
          set cut_layer [$layer getName]
        }
      }
      puts $out "VIA $name $bottom $top $cut_layer [llength $cuts] [um $x $y] [join $cuts { }]"
    }
  }
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  lassign [$inst getOrigin] x y
  set bbox [$inst getBBox]
  set box [um [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  puts $out "INST [$inst getName] [$master getName] [$inst getOrient] [um $x $y] $box"
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry isVia]} {
          puts $out "PINVIA [$inst getName] [$mterm getName] $net_name"
          continue
        }
        set box [um [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        puts $out "PIN [$inst getName] [$mterm getName] $net_name [[$geometry getTechLayer] getName] $box"
      }
    }
  }
}
puts $out END
close $out
"""


class InputError(Exception):
    pass


def transform(orient, x, y):
    return {
        "R0": (x, y), "R90": (-y, x), "R180": (-x, -y), "R270": (y, -x),
        "MY": (-x, y), "MYR90": (-y, -x), "MX": (x, -y), "MXR90": (y, x),
    }[orient]


def read_layout(layout):
    with tempfile.TemporaryDirectory() as scratch:
        script = pathlib.Path(scratch) / "dump.tcl"
        dump = pathlib.Path(scratch) / "grid.txt"
        script.write_text(DUMP)
        try:
            result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                                    env=dict(os.environ, IR_LAYOUT=str(layout), IR_DUMP=str(dump)),
                                    capture_output=True, text=True)
        except OSError as error:
            raise InputError(f"cannot run openroad: {error}")
        lines = dump.read_text().splitlines() if dump.is_file() else []
        if result.returncode != 0 or not lines or lines[-1] != "END":
            raise InputError(f"cannot read {layout}\n{result.stdout[-2000:]}{result.stderr[-2000:]}")

    wires = {net: [] for net in NETS}
    vias = {net: [] for net in NETS}
    left_out = {net: {} for net in NETS}
    instances = {}
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            kind = fields[0]
            if kind == "NONET":
                raise InputError(f"the layout has no net {fields[1]}")
            if kind == "WIRE":
                net, layer = fields[1], fields[2]
                if layer in LAYERS:
                    wires[net].append((layer, *map(float, fields[3:7])))
                else:
                    left_out[net][f"{layer} wires"] = left_out[net].get(f"{layer} wires", 0) + 1
            elif kind == "VIA":
                net, bottom, top, cut_layer, cuts = fields[1], fields[2], fields[3], fields[4], int(fields[5])
                if cut_layer == "-":
                    label = f"{bottom}-{top} vias"
                    left_out[net][label] = left_out[net].get(label, 0) + 1
                    continue
                if (bottom, top) not in CUT_LAYERS or cuts < 1 or len(fields) != 8 + 2 * cuts:
                    raise InputError(f"a {bottom}-{top} via of {net} with {cuts} cuts on {cut_layer}")
                sizes = [(float(fields[i]), float(fields[i + 1])) for i in range(8, len(fields), 2)]
                vias[net].append((bottom, top, cut_layer, sizes, float(fields[6]), float(fields[7])))
            elif kind == "INST":
                name, master, orient = fields[1], fields[2], fields[3]
                origin = (float(fields[4]), float(fields[5]))
                box = tuple(map(float, fields[6:10]))
                instances[name] = {"master": master, "orient": orient, "origin": origin, "box": box, "pins": []}
            elif kind == "PINVIA":
                raise InputError(f"{fields[1]}/{fields[2]} has a via in its pin geometry, which is not modelled")
            elif kind == "PIN":
                name, terminal, net, layer = fields[1], fields[2], fields[3], fields[4]
                if net not in NETS:
                    raise InputError(f"{name}/{terminal} is on net {net}, not on VDD or VSS")
                if layer not in LAYERS:
                    raise InputError(f"{name}/{terminal} has a pin on {layer}, outside {', '.join(LAYERS)}")
                inst = instances[name]
                x0, y0, x1, y1 = map(float, fields[5:9])
                corners = [transform(inst["orient"], x, y) for x, y in ((x0, y0), (x1, y1))]
                xs = sorted(x + inst["origin"][0] for x, _ in corners)
                ys = sorted(y + inst["origin"][1] for _, y in corners)
                inst["pins"].append((net, layer, xs[0], ys[0], xs[1], ys[1]))
            else:
                raise InputError(f"unknown record {kind}")
        except (IndexError, ValueError, KeyError) as error:
            raise InputError(f"cannot parse line {number} of the grid dump ({error}): {line}")
    return wires, vias, left_out, instances


def read_rc(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    layers, cuts = {}, {}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] != "set_layer_rc" or "-resistance" not in fields:
            continue
        value = float(fields[fields.index("-resistance") + 1]) * OHM_PER_KOHM
        if "-layer" in fields:
            layers[fields[fields.index("-layer") + 1]] = value
        elif "-via" in fields:
            cuts[fields[fields.index("-via") + 1]] = value
    for name in LAYERS:
        if name not in layers:
            raise InputError(f"no set_layer_rc -layer {name} in {path}")
    for name in CUT_LAYERS.values():
        if name not in cuts:
            raise InputError(f"no set_layer_rc -via {name} in {path}")
    return layers, cuts


def read_tech(path):
    try:
        text = re.sub(r"#[^\n]*", "", path.read_text())
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")

    def layer_block(name):
        block = re.search(rf"^\s*LAYER\s+{name}\s*$(.*?)^\s*END\s+{name}\s*$", text, re.M | re.S)
        if not block:
            raise InputError(f"no LAYER {name} in {path}")
        return block.group(1)

    widths = {}
    for name in LAYERS:
        # property strings hold WIDTH keywords of their own
        for statement in re.sub(r'"[^"]*"', "", layer_block(name)).split(";"):
            fields = statement.split()
            if len(fields) == 2 and fields[0] == "WIDTH":
                widths[name] = float(fields[1])
                break
        else:
            raise InputError(f"no WIDTH for {name} in {path}")

    # a bar cut counts as the number of square cuts its LEF58_CUTCLASS gives it
    classes = {}
    for name in CUT_LAYERS.values():
        classes[name] = []
        for rule in re.finditer(r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)(?:\s+LENGTH\s+([\d.]+))?(?:\s+CUTS\s+(\d+))?\s*;",
                                layer_block(name)):
            width, length, cuts = rule.groups()
            classes[name].append((float(width), float(length) if length else None, int(cuts or 1)))
    return widths, classes


def cut_count(classes, width, height):
    for side, length, cuts in classes:
        for across, along in ((width, height), (height, width)):
            if abs(across - side) < GRID_UM / 2 and (length is None or abs(along - length) < GRID_UM / 2):
                return cuts
    return 1


def read_sources(path):
    try:
        data = tomllib.loads(path.read_text())
        sources = data["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError, TypeError) as error:
        raise InputError(f"cannot read sources.VDD and sources.VSS under [power] in {path}: {error}")
    points = {}
    for net in NETS:
        entries = sources.get(net, [])
        if not entries:
            raise InputError(f"{path} has no {net} source")
        try:
            points[net] = [(str(layer), float(x), float(y)) for layer, x, y in entries]
        except (TypeError, ValueError) as error:
            raise InputError(f"a {net} source in {path} is not [layer, x, y]: {error}")
    return points


class Nodes:
    def __init__(self):
        self.index = {}
        self.layer = []
        self.x = []
        self.y = []
        self.parent = []

    def get(self, layer, x, y):
        key = (layer, round(x / GRID_UM), round(y / GRID_UM))
        node = self.index.get(key)
        if node is None:
            node = self.index[key] = len(self.layer)
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
            self.parent.append(node)
        return node

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


class Shape:
    def __init__(self, layer, x0, y0, x1, y1, owner=None):
        self.layer, self.box, self.owner = layer, (x0, y0, x1, y1), owner
        self.vertical = (y1 - y0) >= (x1 - x0)
        self.width = (x1 - x0) if self.vertical else (y1 - y0)
        self.points = []

    def contains(self, x, y):
        x0, y0, x1, y1 = self.box
        return x0 - GRID_UM <= x <= x1 + GRID_UM and y0 - GRID_UM <= y <= y1 + GRID_UM

    def nearest(self, x, y):
        x0, y0, x1, y1 = self.box
        if self.vertical:
            return (x0 + x1) / 2, min(max(y, y0), y1)
        return min(max(x, x0), x1), (y0 + y1) / 2

    def add(self, nodes, x, y):
        node = nodes.get(self.layer, x, y)
        self.points.append((y if self.vertical else x, node))
        return node


def build(net, wires, vias, instances, points, sheet, cut_ohms, cut_classes, star=False):
    nodes = Nodes()
    shapes = [Shape(*wire) for wire in wires]
    for name, inst in instances.items():
        shapes += [Shape(layer, *box, owner=name) for pin_net, layer, *box in inst["pins"] if pin_net == net]
    by_layer = {layer: [shape for shape in shapes if shape.layer == layer] for layer in LAYERS}

    # strap and pin ends
    for shape in shapes:
        x0, y0, x1, y1 = shape.box
        if shape.vertical:
            shape.add(nodes, (x0 + x1) / 2, y0)
            shape.add(nodes, (x0 + x1) / 2, y1)
        else:
            shape.add(nodes, x0, (y0 + y1) / 2)
            shape.add(nodes, x1, (y0 + y1) / 2)

    # overlapping shapes of one layer meet where they overlap
    for layer_shapes in by_layer.values():
        for i, first in enumerate(layer_shapes):
            for second in layer_shapes[i + 1:]:
                x0, y0 = max(first.box[0], second.box[0]), max(first.box[1], second.box[1])
                x1, y1 = min(first.box[2], second.box[2]), min(first.box[3], second.box[3])
                if x0 <= x1 + GRID_UM and y0 <= y1 + GRID_UM:
                    first.add(nodes, (x0 + x1) / 2, (y0 + y1) / 2)
                    second.add(nodes, (x0 + x1) / 2, (y0 + y1) / 2)

    # vias
    edges = []
    unlanded = 0
    via_counts = {}
    for bottom, top, cut_layer, sizes, x, y in vias:
        lower = [shape for shape in by_layer[bottom] if shape.contains(x, y)]
        upper = [shape for shape in by_layer[top] if shape.contains(x, y)]
        if not lower or not upper:
            unlanded += 1
            continue
        for shape in lower + upper:
            shape.add(nodes, x, y)
        cuts = sum(cut_count(cut_classes[cut_layer], *size) for size in sizes)
        edges.append((nodes.get(bottom, x, y), nodes.get(top, x, y), cut_ohms[cut_layer] / cuts))
        via_counts[cut_layer, cuts] = via_counts.get((cut_layer, cuts), 0) + 1

    # sources, on the nearest point of a shape of their layer
    source_nodes = []
    snap = 0.0
    for layer, x, y in points:
        if layer not in by_layer or not by_layer[layer]:
            raise InputError(f"a {net} source is on {layer}, where {net} has no shape")
        best = min(by_layer[layer], key=lambda shape: math.dist((x, y), shape.nearest(x, y)))
        near_x, near_y = best.nearest(x, y)
        snap = max(snap, math.dist((x, y), (near_x, near_y)))
        source_nodes.append(best.add(nodes, near_x, near_y))

    # analyze_power_grid's view of a partition: one node tied by 1 mohm to the middle of every pin stripe
    wired = len(edges)
    centres = {}
    if star:
        for owner in sorted({shape.owner for shape in shapes if shape.owner}):
            pins = [shape for shape in shapes if shape.owner == owner]
            middles = [((shape.box[0] + shape.box[2]) / 2, (shape.box[1] + shape.box[3]) / 2) for shape in pins]
            centre = nodes.get(owner, *np.mean(middles, axis=0))
            for shape, middle in zip(pins, middles):
                edges.append((centre, shape.add(nodes, *middle), STAR_OHMS))
            centres[owner] = centre
    links = edges[wired:]
    del edges[wired:]

    # wire segments, and the pin length each pin node stands for
    weights = {}
    for shape in shapes:
        ordered = sorted(set(shape.points))
        for (start, first), (end, second) in zip(ordered, ordered[1:]):
            if end - start < GRID_UM / 2:
                nodes.join(first, second)
            else:
                edges.append((first, second, sheet[shape.layer] * (end - start) / shape.width))
        if shape.owner:
            share = weights.setdefault(shape.owner, {})
            for (start, first), (end, second) in zip(ordered, ordered[1:]):
                share[first] = share.get(first, 0.0) + (end - start) / 2
                share[second] = share.get(second, 0.0) + (end - start) / 2

    pin_nodes = {owner: list(share) for owner, share in weights.items()}
    for owner, centre in centres.items():
        weights[owner] = {centre: 1.0}
    star_edges = len(links)
    edges += links

    roots = np.array([nodes.find(node) for node in range(len(nodes.layer))])
    merged, label = np.unique(roots, return_inverse=True)
    grid = {
        "count": len(merged),
        "x": np.array(nodes.x)[merged],
        "y": np.array(nodes.y)[merged],
        "layer": np.array(nodes.layer)[merged],
        "sources": np.unique(label[source_nodes]),
        "snap": snap,
        "shapes": {layer: len(by_layer[layer]) for layer in LAYERS},
        "pins": sum(1 for shape in shapes if shape.owner),
        "vias": via_counts,
        "unlanded": unlanded,
        "weights": {},
        "pin_nodes": {owner: set(label[members].tolist()) for owner, members in pin_nodes.items()},
    }
    for owner, share in weights.items():
        merged_share = grid["weights"][owner] = {}
        for node, length in share.items():
            merged_share[label[node]] = merged_share.get(label[node], 0.0) + length
    first, second, ohms = (np.array(column) for column in zip(*edges)) if edges else ([], [], [])
    first, second = label[np.asarray(first, dtype=int)], label[np.asarray(second, dtype=int)]
    keep = first != second
    grid["edges"] = (first[keep], second[keep], 1.0 / np.asarray(ohms)[keep])
    grid["metal"] = np.arange(len(keep))[keep] < len(keep) - star_edges
    return grid


def floating_groups(grid):
    count = grid["count"]
    parent = np.arange(count)
    first, second = (column[grid["metal"]] for column in grid["edges"][:2])

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in zip(first.tolist(), second.tolist()):
        root_a, root_b = find(a), find(b)
        if root_a != root_b:
            parent[max(root_a, root_b)] = min(root_a, root_b)
    roots = np.array([find(node) for node in range(count)])
    fed = set(roots[grid["sources"]].tolist())
    groups = [np.flatnonzero(roots == root) for root in sorted(set(roots.tolist()) - fed)]
    # a star centre stands alone until its links are added
    return [group for group in groups if set(grid["layer"][group]) & set(LAYERS)]


def solve(grid, currents, tolerance=1e-10):
    count = grid["count"]
    first, second, conductance = grid["edges"]
    fixed = np.zeros(count, dtype=bool)
    fixed[grid["sources"]] = True
    unknown = np.flatnonzero(~fixed)
    position = np.full(count, -1)
    position[unknown] = np.arange(len(unknown))

    diagonal = np.bincount(first, conductance, count) + np.bincount(second, conductance, count)
    diagonal = diagonal[unknown]
    inner = ~fixed[first] & ~fixed[second]
    row, column, weight = position[first[inner]], position[second[inner]], conductance[inner]
    size = len(unknown)

    def apply(vector):
        return (diagonal * vector - np.bincount(row, weight * vector[column], size)
                - np.bincount(column, weight * vector[row], size))

    # Jacobi-preconditioned conjugate gradients, the drop being zero at the sources
    rhs = currents[unknown]
    solution = np.zeros(size)
    residual = rhs.copy()
    scaled = residual / diagonal
    direction = scaled.copy()
    product = residual @ scaled
    target = tolerance * np.linalg.norm(rhs)
    iterations = 0
    limit = max(1000, 10 * size)
    while np.linalg.norm(residual) > target:
        if iterations >= limit:
            return None, iterations
        step = apply(direction)
        alpha = product / (direction @ step)
        solution += alpha * direction
        residual -= alpha * step
        scaled = residual / diagonal
        product, previous = residual @ scaled, product
        direction = scaled + (product / previous) * direction
        iterations += 1
    if np.linalg.norm(rhs - apply(solution)) > 10 * target:
        return None, iterations
    drop = np.zeros(count)
    drop[unknown] = solution
    return drop, iterations


def inside(instances, x, y):
    for name, inst in instances.items():
        x0, y0, x1, y1 = inst["box"]
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "top"


def main():
    parser = argparse.ArgumentParser(description="static IR drop of the top's grid down to the partitions' pins")
    parser.add_argument("layout", type=pathlib.Path)
    parser.add_argument("power_toml", type=pathlib.Path)
    parser.add_argument("--power", nargs="+", default=[], metavar="INST=MW")
    parser.add_argument("--power-default", nargs="+", default=[], metavar="MASTER=MW")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.0, help="percent of the supply")
    parser.add_argument("--inject", choices=("pins", "star"), default="pins",
                        help="pins: along the pin stripes; star: at one node tied to every pin stripe's middle, "
                             "as analyze_power_grid does")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    def finish(status):
        if args.report:
            args.report.write_text("\n".join(lines) + "\n")
        sys.exit(status)

    started = time.monotonic()
    try:
        by_instance, by_master = {}, {}
        for table, entries in ((by_instance, args.power), (by_master, args.power_default)):
            for entry in entries:
                name, _, value = entry.partition("=")
                try:
                    table[name] = float(value)
                except ValueError:
                    raise InputError(f"cannot read the power {entry}, expected NAME=MW")
        if args.volts <= 0:
            raise InputError(f"supply of {args.volts} V")
        platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
        per_um, cut_ohms = read_rc(platform / "setRC.tcl")
        widths, cut_classes = read_tech(platform / "lef" / "asap7_tech_1x_201209.lef")
        points = read_sources(args.power_toml)
        if not args.layout.is_file():
            raise InputError(f"cannot read {args.layout}")
        wires, vias, left_out, instances = read_layout(args.layout)
        if not instances:
            raise InputError(f"{args.layout} has no block instance")
        for name in list(by_instance) + list(by_master):
            if name not in instances and name not in {inst["master"] for inst in instances.values()}:
                raise InputError(f"no block instance or master {name} in {args.layout}")
        power = {}
        for name, inst in instances.items():
            if name in by_instance:
                power[name] = by_instance[name]
            elif inst["master"] in by_master:
                power[name] = by_master[inst["master"]]
            else:
                raise InputError(f"no power given for {name} ({inst['master']})")
            for net in NETS:
                if not any(pin[0] == net for pin in inst["pins"]):
                    raise InputError(f"{name} has no {net} pin")
    except InputError as error:
        say(f"partition_ir: {error}")
        finish(2)

    sheet = {layer: per_um[layer] * widths[layer] for layer in LAYERS}
    injection = "at one node per partition tied to its pin middles" if args.inject == "star" else "along the pins"
    say(f"partition_ir: {args.layout} with sources from {args.power_toml}, supply {args.volts:.3f} V, "
        f"current {injection}")
    say()
    say("layer  width_um  ohm_per_um  ohm_per_square")
    for layer in LAYERS:
        say(f"{layer:5}  {widths[layer]:8.3f}  {per_um[layer]:10.3f}  {sheet[layer]:14.4f}")
    say("cut    ohm_per_cut")
    for cut in CUT_LAYERS.values():
        say(f"{cut:5}  {cut_ohms[cut]:11.2f}")
    say()
    say("instance  master     power_mW  current_mA")
    for name in sorted(instances):
        say(f"{name:9} {instances[name]['master']:10} {power[name]:9.2f}  {power[name] / args.volts:10.2f}")
    say("the top's own cells draw no current here")
    say()

    results = {}
    status = 0
    for net in NETS:
        grid = build(net, wires[net], vias[net], instances, points[net], sheet, cut_ohms, cut_classes,
                     args.inject == "star")
        vias_text = ", ".join(f"{count} {cut} of {cuts} cuts" for (cut, cuts), count in sorted(grid["vias"].items()))
        below = ", ".join(f"{count} {label}" for label, count in sorted(left_out[net].items())) or "none"
        say(f"{net}: {grid['shapes']['M5']} M5 / {grid['shapes']['M6']} M6 / {grid['shapes']['M7']} M7 shapes "
            f"({grid['pins']} of them partition pins), vias {vias_text}, {grid['count']} nodes, "
            f"{len(grid['edges'][0])} resistors, {len(grid['sources'])} source nodes "
            f"(farthest {grid['snap']:.3f} um from its point)")
        say(f"{net}: left out, outside M5 to M7: {below}")
        if grid["unlanded"]:
            say(f"{net}: {grid['unlanded']} vias with no {net} shape on one of their layers, left out")

        groups = floating_groups(grid)
        if groups:
            for group in groups:
                owners = sorted(owner for owner, members in grid["pin_nodes"].items()
                                if members.intersection(group.tolist()))
                say(f"{net}: FLOATING {len(group)} nodes from ({grid['x'][group].min():.3f}, "
                    f"{grid['y'][group].min():.3f}) to ({grid['x'][group].max():.3f}, {grid['y'][group].max():.3f}) "
                    f"on {', '.join(sorted(set(grid['layer'][group])))}, "
                    f"{'pins of ' + ', '.join(owners) if owners else 'no partition pin'}")
            status = 2
            continue

        currents = np.zeros(grid["count"])
        for name, share in grid["weights"].items():
            current = power[name] * 1e-3 / args.volts
            total = sum(share.values())
            for node, length in share.items():
                currents[node] += current * length / total

        drop, iterations = solve(grid, currents)
        if drop is None:
            say(f"{net}: the solve did not converge in {iterations} iterations")
            status = 2
            continue
        first, second, conductance = grid["edges"]
        flow = conductance * (drop[first] - drop[second])
        fixed = np.zeros(grid["count"], dtype=bool)
        fixed[grid["sources"]] = True
        supplied = flow[fixed[second]].sum() - flow[fixed[first]].sum()
        say(f"{net}: {iterations} iterations, {currents.sum() * 1e3:.2f} mA drawn, "
            f"{supplied * 1e3:.2f} mA from the sources")
        results[net] = (grid, drop)
        say()

    if status:
        say("partition_ir: FAIL, the grid cannot be solved")
        finish(status)

    say("net  worst_mV  worst_%   x_um     y_um     layer  partition")
    worst = 0.0
    for net in NETS:
        grid, drop = results[net]
        node = int(np.argmax(drop))
        x, y = grid["x"][node], grid["y"][node]
        percent = 100 * drop[node] / args.volts
        worst = max(worst, percent)
        say(f"{net:4} {drop[node] * 1e3:9.3f} {percent:8.3f}  {x:7.3f}  {y:7.3f}  {grid['layer'][node]:5}  "
            f"{inside(instances, x, y)}")
    say()
    say("instance  VDD_worst_mV  VDD_worst_%  VDD_mean_mV  VSS_worst_mV  VSS_worst_%  VSS_mean_mV")
    for name in sorted(instances):
        row = f"{name:9}"
        for net in NETS:
            grid, drop = results[net]
            share = grid["weights"][name]
            pins = np.array(list(share))
            lengths = np.array([share[node] for node in pins])
            high = drop[pins].max()
            mean = (drop[pins] * lengths).sum() / lengths.sum()
            row += f" {high * 1e3:13.3f} {100 * high / args.volts:12.3f} {mean * 1e3:12.3f}"
        say(row)
    say()
    verdict = "PASS" if worst <= args.limit else "FAIL"
    say(f"partition_ir: {verdict} worst drop {worst:.3f}% of {args.volts:.3f} V against a limit of "
        f"{args.limit:.3f}% ({time.monotonic() - started:.1f} s)")
    finish(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
