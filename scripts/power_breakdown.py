#!/usr/bin/env python3
# ================================================================
# power_breakdown.py  Sign-off power by cell group and unit
# ================================================================
"""usage: power_breakdown.py [FOLDER] [--level NAME] [--power DIR]
       [--activity FILE] [--netlist DEF] [--report JSON] [--block CELL=JSON]
       [--macro-mw CELL=MW] [--section N] [--run NAME]"""

import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOLERANCE = 0.005


def fail(message):
    sys.exit(f"power_breakdown: FAIL {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    return path


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def agrees(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


# ================================================================
# Inputs
# ================================================================

def read_report(path):
    try:
        report = json.load(open(need(path)))
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path}: not a sign-off report ({error})")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: no figure {key}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return report, figures, notes


def read_instances(path):
    instances = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = tuple(float(field) * 1e3 for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
            if fields[0] in instances:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            # internal, switching, leakage and total in mW
            instances[fields[0]] = (fields[1],) + values
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_clock_log(path, instances):
    groups = {}
    clocks = []
    finished = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                if fields[2] not in instances:
                    fail(f"{path}:{number}: {fields[2]} is not in instances.tsv")
                groups[fields[2]] = fields[1]
            elif len(fields) == 4 and fields[0] == "CLOCK":
                clocks.append((fields[1], float(fields[2]), int(fields[3])))
            elif fields == ["SCRIPT", "FINISHED"]:
                finished = True
            elif fields:
                fail(f"{path}:{number}: cannot read '{line.strip()[:80]}'")
    if not finished or not clocks:
        fail(f"{path}: the clock grouping did not finish")
    return groups, clocks


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            # The loop that applies the table ends the file.
            if line.startswith("foreach {objects setter}"):
                break
            match = pattern.match(line)
            try:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
    return activity


# Liberty files as the power script read them, a copy beside it first
def liberty_files(power_dir):
    text = open(need(os.path.join(power_dir, "power.tcl"))).read()
    match = re.search(r"set ::so::libs \[list ([^\]]*)\]", text)
    if not match:
        fail(f"{power_dir}/power.tcl: no Liberty list")
    files = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        local = os.path.join(power_dir, os.path.basename(path))
        files.append(local if os.path.isfile(local) else need(path))
    return files


class Cell:
    def __init__(self):
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.sequential = False
        self.gate = False


def read_liberty(paths):
    cells = {}
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        stack = []
        cell = None
        for match in token.finditer(text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell())
                elif kind in ("ff", "latch") and cell is not None and "test_cell" not in (k for k, _ in stack):
                    cell.sequential = True
                continue
            if match.group(0) == "}":
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                continue
            if cell is None or any(kind == "test_cell" for kind, _ in stack):
                continue
            attribute, value = match.group(3), match.group(4).strip('"').strip()
            kind, name = stack[-1]
            if kind in ("pin", "bus"):
                if attribute == "direction":
                    cell.direction[name] = value
                elif attribute == "function":
                    cell.function[name] = value
                elif (attribute == "clock" and value == "true") or attribute == "clock_gate_clock_pin":
                    cell.clock_pins.add(name)
            elif kind in ("ff", "latch") and attribute in ("clocked_on", "enable"):
                cell.clock_pins.update(re.findall(r"\w+", value))
            elif kind == "cell" and attribute == "clock_gating_integrated_cell":
                cell.gate = True
    return cells


def pin_direction(cell, pin):
    if pin in cell.direction:
        return cell.direction[pin]
    return cell.direction.get(re.sub(r"\[\d+\]$", "", pin))


class Layout:
    def __init__(self):
        self.cells = {}
        self.place = {}
        self.ports = {}
        self.nets = {}
        self.length = {}


# Wire length from the routed segments, vias and patches left out
def route_length(text):
    total = 0
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", text)[1:]:
        statement = statement.split("RECT")[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", statement)
        x = y = None
        for px, py in points:
            nx = x if px == "*" else int(px)
            ny = y if py == "*" else int(py)
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total


def read_def(path):
    if not path.endswith(".def"):
        fail(f"{path}: the netlist must be the final DEF, which alone holds the fill cells and the routing")
    layout = Layout()
    section = None
    units = None
    statement = []
    with open(need(path)) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            fields = text.split()
            if not fields or fields[0] != "-":
                fail(f"{path}: cannot read '{text.strip()[:80]}' in {section}")
            name = plain(fields[1])
            if section == "COMPONENTS":
                layout.cells[name] = fields[2]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    layout.place[name] = (int(match.group(1)), int(match.group(2)))
            elif section == "PINS":
                match = re.search(r"\+ DIRECTION (\w+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                layout.ports[name] = match.group(1) if match else "INPUT"
                if place:
                    layout.place["PIN " + name] = (int(place.group(1)), int(place.group(2)))
            else:
                head = re.split(r"\+ ", text, maxsplit=1)
                layout.nets[name] = [(plain(a), plain(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
                if "+ ROUTED" in text:
                    layout.length[name] = route_length(text) / units
    if units is None or not layout.cells:
        fail(f"{path}: no units or no components")
    layout.units = units
    return layout


def hpwl(layout, net):
    points = [layout.place.get("PIN " + pin if inst == "PIN" else inst) for inst, pin in layout.nets[net]]
    points = [point for point in points if point]
    if len(points) < 2:
        return 0.0
    xs, ys = zip(*points)
    return (max(xs) - min(xs) + max(ys) - min(ys)) / layout.units


# ================================================================
# Netlist model
# ================================================================

SYNTH_NAME = re.compile(r"^(.*\.)?_\d+_$")


def unit_of(name, top_label):
    if "." not in name:
        return top_label
    return name.split(".", 1)[0]


def register_of(name):
    return re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])


def stem_of(name):
    return re.sub(r"\d+", "", name).rstrip("_") or name


class Design:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.buffer_kind = {}
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        # Fill and tap cells have no Liberty view, and must stay off every net.
        for name in set(layout.cells.values()) - set(library):
            library[name] = Cell()
        connected = {inst for pins in layout.nets.values() for inst, _ in pins}
        missing = sorted({layout.cells[inst] for inst in connected if inst in layout.cells
                          and not library[layout.cells[inst]].direction})
        if missing:
            fail(f"no Liberty view of {missing[0]}, which is connected")
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if layout.ports.get(pin) != "INPUT":
                        self.loads[net].append(("PIN", pin))
                    continue
                if inst not in layout.cells:
                    fail(f"net {net} names {inst}, which is not a component")
                direction = pin_direction(library[layout.cells[inst]], pin)
                if direction == "output":
                    self.outputs[inst].append(net)
                elif direction in ("input", "inout"):
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.library[self.layout.cells[inst]]

    def is_macro(self, inst):
        return not self.layout.cells[inst].startswith("sky130_fd_sc_")

    def is_buffer(self, inst):
        name = self.layout.cells[inst]
        if name not in self.buffer_kind:
            self.buffer_kind[name] = self.buffer_of(self.library[name])
        return self.buffer_kind[name]

    @staticmethod
    def buffer_of(cell):
        inputs = [p for p, d in cell.direction.items() if d == "input"]
        outputs = [p for p, d in cell.direction.items() if d == "output"]
        if len(inputs) != 1 or len(outputs) != 1 or cell.sequential or cell.gate:
            return None
        function = cell.function.get(outputs[0], "").replace(" ", "").strip("()")
        if function == inputs[0]:
            return "buffer"
        if function in ("!" + inputs[0], inputs[0] + "'"):
            return "inverter"
        return None


# ================================================================
# Clock tree
# ================================================================

def trace_clocks(design, clocks):
    layout = design.layout
    port_net = {pin: net for net, pins in layout.nets.items() for inst, pin in pins if inst == "PIN"}
    tree = {}
    gates = {}
    sinks = {}
    parent = {}
    stray = Counter()
    clock_nets = {}
    for root, _, _ in clocks:
        if root not in port_net:
            fail(f"clock source {root} is not a port of the DEF")
        queue = [(port_net[root], 0, None, None)]
        while queue:
            net, depth, gate, driver = queue.pop()
            if net in clock_nets:
                continue
            clock_nets[net] = root
            for inst, pin in design.loads[net]:
                if inst == "PIN":
                    stray["port " + pin] += 1
                    continue
                cell = design.cell(inst)
                kind = design.is_buffer(inst)
                if kind and not design.is_macro(inst):
                    tree[inst] = (root, depth + 1, gate, kind)
                    parent[inst] = driver
                    queue += [(out, depth + 1, gate, inst) for out in design.outputs[inst]]
                elif cell.gate and pin in cell.clock_pins:
                    gates[inst] = (root, depth + 1, gate)
                    parent[inst] = driver
                    queue += [(out, depth + 1, inst, inst) for out in design.outputs[inst]]
                elif pin in cell.clock_pins:
                    sinks[inst] = (root, depth, gate)
                    parent[inst] = driver
                elif not layout.cells[inst].startswith("sky130_fd_sc_hd__diode"):
                    stray[f"{inst}/{pin}"] += 1
    return tree, gates, sinks, parent, stray, clock_nets


# ================================================================
# Unit attribution
# ================================================================

def attribute(design, groups, tree, gates, sinks, parent, top_label):
    """Unit of every instance: endpoints by name, logic by the endpoints it drives."""
    unit = {}
    endpoint_bit = {}
    for inst, group in groups.items():
        if group in ("flop", "gate", "macro") or (group == "spare" and design.cell(inst).sequential):
            if group == "spare":
                unit[inst] = "spares"
            elif group == "macro" and "." not in inst:
                unit[inst] = inst
            else:
                unit[inst] = unit_of(inst, top_label)
            endpoint_bit[inst] = 1 << len(endpoint_bit)
    port_bit = 1 << len(endpoint_bit)

    # Clock tree cells and gates by the registers they clock
    below = defaultdict(set)
    for inst in sinks:
        if inst in unit and groups[inst] != "spare":
            driver = parent[inst]
            while driver:
                below[driver].add(unit[inst])
                driver = parent[driver]
    for inst in tree:
        unit[inst] = next(iter(below[inst])) if len(below[inst]) == 1 else "clock tree, shared"
    for inst in gates:
        unit[inst] = next(iter(below[inst])) if len(below[inst]) == 1 else unit_of(inst, top_label)

    # Logic cones in reverse topological order
    logic = [inst for inst, group in groups.items() if group in ("logic", "repair", "spare") and inst not in unit]
    index = set(logic)
    successors = {}
    pending = Counter()
    for inst in logic:
        nexts = set()
        for net in design.outputs[inst]:
            for load, _ in design.loads[net]:
                if load in index:
                    nexts.add(load)
        successors[inst] = nexts
        for load in nexts:
            pending[load] += 1
    order = [inst for inst in logic if pending[inst] == 0]
    for inst in order:
        for load in successors[inst]:
            pending[load] -= 1
            if pending[load] == 0:
                order.append(load)
    looped = len(logic) - len(order)
    reach = {}
    for inst in reversed(order):
        bits = 0
        for net in design.outputs[inst]:
            for load, _ in design.loads[net]:
                if load == "PIN":
                    bits |= port_bit
                elif load in endpoint_bit:
                    bits |= endpoint_bit[load]
                elif load in reach:
                    bits |= reach[load]
        reach[inst] = bits
    masks = defaultdict(int)
    for inst, bit in endpoint_bit.items():
        masks[unit[inst]] |= bit
    for inst in logic:
        bits = reach.get(inst, 0)
        counts = {name: (bits & mask).bit_count() for name, mask in masks.items()}
        best = max(counts, key=lambda name: (counts[name], name)) if counts else None
        if best and counts[best]:
            unit[inst] = best
        else:
            unit[inst] = "ports" if bits & port_bit else "unloaded"
        if groups[inst] == "spare":
            unit[inst] = "spares"
    return unit, looped


# ================================================================
# Tables
# ================================================================

def table(columns, rows):
    """reStructuredText simple table, numbers right-aligned."""
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(column), *(len(row[k]) for row in cells)) for k, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in cells:
        parts = []
        for k, (value, width) in enumerate(zip(row, widths)):
            numeric = k > 0 and re.match(r"^[-+]?[\d.,]+( x [\d.]+)?%?$", value)
            parts.append(value.rjust(width) if numeric else value.ljust(width))
        lines.append("  ".join(parts).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}" if abs(value) >= 0.0005 else "0.000"


def share(value, total):
    if not total:
        return "-"
    percent = 100 * value / total
    return f"{percent:.1f}%" if abs(percent) >= 0.05 else "0.0%"


def heading(title, mark="-"):
    return f"{title}\n{mark * len(title)}\n"


GROUPS = [
    ("clock", "Clock tree buffers and inverters"),
    ("gate", "Clock gates"),
    ("flop", "Flip-flops"),
    ("logic", "Other logic"),
    ("repair", "Repair buffers"),
    ("spare", "Spare cells"),
    ("physical", "Fill, tap and diode cells"),
]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("folder", nargs="?")
    parser.add_argument("--level")
    parser.add_argument("--power")
    parser.add_argument("--activity")
    parser.add_argument("--netlist")
    parser.add_argument("--report")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--macro-mw", action="append", default=[])
    parser.add_argument("--section", default="1")
    parser.add_argument("--run")
    args = parser.parse_args()

    folder = args.folder or (args.level and os.path.join(ROOT, "build", "signoff", args.level))
    if not folder and not (args.power and args.activity and args.netlist and args.report):
        parser.error("give a sign-off folder, --level, or all four of --power, --activity, --netlist and --report")
    if folder and not os.path.isdir(folder):
        fail(f"{folder}: no such folder")
    power_dir = args.power or os.path.join(folder, "power")
    activity_path = args.activity or next((p for p in (os.path.join(folder, "activity", "activity.tcl"),
                                                        os.path.join(folder, "activity.tcl")) if os.path.isfile(p)),
                                          os.path.join(folder, "activity", "activity.tcl"))
    netlist_path = args.netlist or os.path.join(folder, "layout", "final.def")
    report_path = args.report or os.path.join(folder, "report.json")

    # Figures and per-instance power
    report, figures, notes = read_report(report_path)
    level = args.level or report.get("top") or report.get("name")
    top_label = f"{level} top level"
    instances = read_instances(os.path.join(power_dir, "instances.tsv"))
    command_groups, clocks = read_clock_log(os.path.join(power_dir, "clocks.log"), instances)
    library = read_liberty(liberty_files(power_dir))
    activity = read_activity(activity_path)
    layout = read_def(netlist_path)
    only_tsv = sorted(set(instances) - set(layout.cells))
    only_def = sorted(set(layout.cells) - set(instances))
    if only_tsv:
        fail(f"instances.tsv holds {len(only_tsv)} instances missing from the netlist, first {only_tsv[0]}")
    if only_def:
        fail(f"the netlist holds {len(only_def)} instances missing from instances.tsv, first {only_def[0]}")
    for inst, row in instances.items():
        if row[0] != layout.cells[inst]:
            fail(f"{inst} is {row[0]} in instances.tsv and {layout.cells[inst]} in the netlist")
    design = Design(layout, library)

    # Added macro power: hardened blocks at their own run, others from the limits
    blocks = dict(item.split("=", 1) for item in args.block)
    added_mw = {cell: float(value) for cell, value in (item.split("=", 1) for item in args.macro_mw)}
    added_from = "--macro-mw"
    if not args.macro_mw:
        for name in (f"{level}.limits.toml", f"{level}.toml"):
            path = os.path.join(ROOT, "signoff", name)
            if os.path.isfile(path):
                table_mw = tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {})
                if table_mw:
                    added_mw.update(table_mw)
                    added_from = f"signoff/{name}"
    macro_cells = sorted({cell for inst, cell in layout.cells.items() if design.is_macro(inst)})
    block_mw = {}
    for cell in macro_cells:
        if cell.startswith("sky130_"):
            continue
        sibling = os.path.join(os.path.dirname(os.path.abspath(report_path)), "..", cell, "report.json")
        path = blocks.get(cell, sibling)
        block_mw[cell] = read_report(path)[1]["power_mw"]
        note = next((n for n in notes if f"each {cell} counts with the" in n), None)
        stated = re.search(r"with the ([\d.]+) mW", note or "")
        if not stated or not agrees(block_mw[cell], float(stated.group(1))):
            fail(f"{cell}: {path} gives {block_mw[cell]:.2f} mW, and the report's note states {note!r}")

    # Cell groups
    tree, gates, sinks, parent, stray, clock_nets = trace_clocks(design, clocks)
    groups = {}
    stems = Counter()
    stem_mw = Counter()
    logic_stems = Counter()
    for inst, cell_name in layout.cells.items():
        cell = design.cell(inst)
        if design.is_macro(inst):
            groups[inst] = "macro"
        elif inst.startswith("spare_"):
            groups[inst] = "spare"
        elif re.search(r"__(fill|tap|decap|diode)", cell_name):
            groups[inst] = "physical"
        elif inst in tree:
            groups[inst] = "clock"
        elif cell.gate:
            groups[inst] = "gate"
        elif cell.sequential:
            groups[inst] = "flop"
        elif design.is_buffer(inst) and not SYNTH_NAME.match(inst) and "$" not in inst:
            groups[inst] = "repair"
            stems[stem_of(inst)] += 1
            stem_mw[stem_of(inst)] += instances[inst][4]
        else:
            groups[inst] = "logic"
            if not SYNTH_NAME.match(inst) and "$" not in inst and "." not in inst:
                logic_stems[stem_of(inst)] += 1
    units, looped = attribute(design, groups, tree, gates, sinks, parent, top_label)

    total_power = sum(row[4] for row in instances.values())
    added = {inst: added_mw.get(cell, 0.0) + block_mw.get(cell, 0.0) for inst, cell in layout.cells.items()
             if design.is_macro(inst)}
    figure = total_power + sum(added.values())
    root_rate = {}
    for root, _, _ in clocks:
        if root not in activity:
            fail(f"{activity_path}: no activity for the clock {root}")
        root_rate[root] = activity[root][0]
    section = args.section
    out = []
    out.append(f"The tables of this section were generated by scripts/power_breakdown.py from the sign-off "
               f"power analysis of {level}" + (f" in run {args.run}" if args.run else "") + ".\n")

    # Reconciliation with the report
    checks = []
    sums = [sum(row[k] for row in instances.values()) for k in (1, 2, 3)]
    for key, value in zip(("internal_power_mw", "switching_power_mw", "leakage_power_mw"), sums):
        checks.append((key, value, figures[key]))
    command = Counter()
    command_count = Counter()
    for inst, row in instances.items():
        kind = "macro" if design.is_macro(inst) else command_groups.get(inst, "combinational")
        command[kind] += row[4]
        command_count[kind] += 1
    command["macro"] += sum(added.values())
    for kind in ("clock", "sequential", "combinational", "macro"):
        checks.append((f"{kind}_power_mw", command[kind], figures[f"{kind}_power_mw"]))
    checks.append(("power_mw", figure, figures["power_mw"]))
    for key, value, reference in checks:
        if not agrees(value, reference):
            fail(f"{key}: {value:.4f} mW from instances.tsv against {reference:.4f} mW in report.json "
                 f"({100 * (value - reference) / reference if reference else float('inf'):+.2f}%, limit 0.5%)")

    # 1 Groups
    out.append(heading(f"{section}.1 Power by cell group"))
    out.append(f"Every instance of the final DEF of {level} is placed in one group below. "
               "Clock tree cells are the buffers and inverters found by tracing each clock from its port "
               "to the register clock pins. Repair buffers are the other buffers and inverters whose "
               "names were not given by synthesis.\n")
    rows = []
    group_total = Counter()
    for key, title in GROUPS:
        members = [inst for inst, group in groups.items() if group == key]
        if not members:
            continue
        values = [sum(instances[inst][k] for inst in members) for k in (1, 2, 4)]
        group_total[key] = values[2]
        rows.append([title, len(members), mw(values[0]), mw(values[1]), mw(values[2]), share(values[2], figure)])
    for cell in macro_cells:
        members = [inst for inst in added if layout.cells[inst] == cell]
        if cell in block_mw:
            total = len(members) * block_mw[cell]
            rows.append([f"``{cell}`` at its own run", f"{len(members)} x {block_mw[cell]:.3f}", "", "",
                         mw(total), share(total, figure)])
            continue
        values = [sum(instances[inst][k] for inst in members) for k in (1, 2, 4)]
        rows.append([f"``{cell}`` (Liberty)", len(members), mw(values[0]), mw(values[1]), mw(values[2]),
                     share(values[2], figure)])
        if added_mw.get(cell):
            total = len(members) * added_mw[cell]
            rows.append([f"``{cell}``, added", f"{len(members)} x {added_mw[cell]:.3f}", "", "",
                         mw(total), share(total, figure)])
    rows.append(["Total", len(layout.cells), mw(sums[0]), mw(sums[1]), mw(figure), "100.0%"])
    rows.append(["report.json", "", mw(figures["internal_power_mw"]), mw(figures["switching_power_mw"]),
                 mw(figures["power_mw"]), ""])
    out.append(table(["Group", "Cells", "Internal mW", "Switching mW", "Total mW", "Share"], rows))
    out.append("")
    out.append(f"Leakage is {sums[2]:.4f} mW in all. The repair buffers are, by name: "
               + ", ".join(f"``{stem}*`` {count} ({mw(stem_mw[stem])} mW)" for stem, count in stems.most_common())
               + ".")
    if logic_stems:
        out.append("Logic cells that the layout tools named, not synthesis, count as other logic: "
                   + ", ".join(f"``{stem}*`` {count}" for stem, count in logic_stems.most_common()) + ".")
    spare_used = [inst for inst, group in groups.items() if group == "spare" and any(
        load == "PIN" or groups[load] not in ("spare", "physical")
        for net in design.outputs[inst] for load, _ in design.loads[net])]
    if spare_used:
        out.append(f"{len(spare_used)} spare cells drive cells outside the spare clusters and take "
                   f"{mw(sum(instances[inst][4] for inst in spare_used))} mW.")
    out.append("")
    out.append("The sign-off command splits the same instances by its own clock propagation "
               "(``power/clocks.log``), and this split is recomputed here from ``power/instances.tsv``.\n")
    rows = []
    for kind in ("clock", "sequential", "combinational", "macro"):
        rows.append([kind, command_count[kind], mw(command[kind]), mw(figures[f"{kind}_power_mw"]),
                     f"{command[kind] - figures[f'{kind}_power_mw']:+.6f}"])
    rows.append(["Total", sum(command_count.values()), mw(sum(command.values())), mw(figures["power_mw"]),
                 f"{sum(command.values()) - figures['power_mw']:+.6f}"])
    out.append(table(["Command group", "Cells", "Recomputed mW", "report.json mW", "Difference mW"], rows))
    out.append("")

    # 2 Units
    out.append(heading(f"{section}.2 Power by unit"))
    named = [inst for inst, group in groups.items() if group in ("logic", "repair") and "." in inst]
    agreeing = sum(1 for inst in named if units[inst] == unit_of(inst, top_label))
    out.append("Flip-flops, clock gates and macros belong to the unit in their instance name. Every "
               "logic and repair cell is traced forward through logic to the first registers, clock gates "
               "and macros it drives, and takes the unit that holds most of them. A cone that reaches only "
               "output ports goes to ``ports``. A clock tree cell takes the unit of the registers it "
               "clocks, or counts as shared when they lie in several units. "
               + (f"Of the {len(named)} logic and repair cells whose names carry a unit, {agreeing} "
                  f"({100 * agreeing / len(named):.2f}%) were traced to that unit." if named else "")
               + (f" {looped} cells lie on logic loops and count as unloaded." if looped else "") + "\n")
    per_unit = defaultdict(Counter)
    count_unit = defaultdict(Counter)
    for inst, group in groups.items():
        name = units.get(inst) or ("fill, tap and diode" if group == "physical" else "spares")
        column = {"clock": "clock", "gate": "clock", "flop": "flop", "logic": "logic", "repair": "repair",
                  "macro": "macro", "spare": "logic", "physical": "logic"}[group]
        per_unit[name][column] += instances[inst][4] + added.get(inst, 0.0)
        count_unit[name][column] += 1

    def unit_key(name):
        order = {"ports": 1, "clock tree, shared": 2, "spares": 3, "unloaded": 4, "fill, tap and diode": 5}
        return (order.get(name, 0), name == top_label, re.sub(r"\d+", lambda m: m.group().zfill(4), name))
    rows = []
    lanes = [name for name in per_unit if re.match(r"g_lane\[\d+\]$", name)]
    for name in sorted(per_unit, key=unit_key):
        values = per_unit[name]
        total = sum(values.values())
        rows.append([name, count_unit[name]["flop"], mw(values["flop"]), count_unit[name]["logic"],
                     mw(values["logic"]), count_unit[name]["repair"], mw(values["repair"]),
                     count_unit[name]["clock"], mw(values["clock"]), mw(values["macro"]) if values["macro"] else "",
                     mw(total), share(total, figure)])
        if lanes and name == sorted(lanes, key=unit_key)[-1]:
            lane_values = Counter()
            lane_counts = Counter()
            for lane in lanes:
                lane_values.update(per_unit[lane])
                lane_counts.update(count_unit[lane])
            total = sum(lane_values.values())
            rows.append([f"all {len(lanes)} lanes", lane_counts["flop"], mw(lane_values["flop"]),
                         lane_counts["logic"], mw(lane_values["logic"]), lane_counts["repair"], mw(lane_values["repair"]),
                         lane_counts["clock"], mw(lane_values["clock"]), "", mw(total), share(total, figure)])
    rows.append(["Total", sum(c["flop"] for c in count_unit.values()), mw(sum(v["flop"] for v in per_unit.values())),
                 sum(c["logic"] for c in count_unit.values()), mw(sum(v["logic"] for v in per_unit.values())),
                 sum(c["repair"] for c in count_unit.values()), mw(sum(v["repair"] for v in per_unit.values())),
                 sum(c["clock"] for c in count_unit.values()), mw(sum(v["clock"] for v in per_unit.values())),
                 mw(sum(v["macro"] for v in per_unit.values())), mw(sum(sum(v.values()) for v in per_unit.values())),
                 "100.0%"])
    out.append(table(["Unit", "Flops", "mW", "Logic", "mW", "Repair", "mW", "Clock", "mW", "Macro mW",
                      "Total mW", "Share"], rows))
    out.append("")
    out.append("Logic counts include the spare cells and the fill, tap and diode cells in their own rows. "
               "Macro power includes any power that the analysis adds to a macro.\n")

    # 3 Clock gating
    out.append(heading(f"{section}.3 Clock gating"))
    flops = [inst for inst, group in groups.items() if group == "flop"]
    unclocked = [inst for inst in flops if inst not in sinks]
    if unclocked:
        fail(f"{len(unclocked)} flip-flops are not reached from a clock port, first {unclocked[0]}")
    out.append("A flip-flop counts as gated when a clock gate output drives its clock pin, directly or "
               "through clock tree buffers and inverters. Spare flip-flops are left out.\n")
    rows = []
    gate_flops = Counter(sinks[inst][2] for inst in flops)
    by_unit = defaultdict(list)
    for inst in flops:
        by_unit[unit_of(inst, top_label)].append(inst)
    for name in sorted(by_unit, key=unit_key):
        members = by_unit[name]
        gated = [inst for inst in members if sinks[inst][2]]
        gate_names = sorted({sinks[inst][2] for inst in gated})
        rows.append([name, len(members), len(gated), share(len(gated), len(members)), len(gate_names)])
    gated_total = sum(1 for inst in flops if sinks[inst][2])
    rows.append(["Total", len(flops), gated_total, share(gated_total, len(flops)), len(gates)])
    out.append(table(["Unit", "Flops", "Gated", "Gated share", "Gates"], rows))
    out.append("")
    out.append("The open share of a gate is the toggle rate of its output over that of its clock port "
               "in the workload window.\n")
    rows = []
    for inst in sorted(gates, key=lambda name: re.sub(r"\d+", lambda m: m.group().zfill(4), name)):
        root, _, upper = gates[inst]
        key = f"{inst}.{next((p for p, d in design.cell(inst).direction.items() if d == 'output'), 'GCLK')}"
        if key not in activity:
            fail(f"{activity_path}: no activity for the gate output {key}")
        macro_sinks = sum(1 for sink, value in sinks.items() if value[2] == inst and groups[sink] == "macro")
        rows.append([f"``{inst.removesuffix('.u_cell')}``", units[inst], root,
                     f"{gate_flops[inst]} + {macro_sinks} macros" if macro_sinks else gate_flops[inst],
                     share(activity[key][0], root_rate[root]),
                     f"``{upper.removesuffix('.u_cell')}``" if upper else ""])
    columns = ["Gate", "Unit", "Clock", "Flops", "Open", "Behind gate"]
    if not any(row[-1] for row in rows):
        columns.pop()
        rows = [row[:-1] for row in rows]
    out.append(table(columns, rows))
    out.append("")

    # 4 Clock tree
    out.append(heading(f"{section}.4 Clock tree"))
    routed = sum(1 for net in clock_nets if net in layout.length)
    out.append("Levels count the buffers, inverters and gates from the clock port to a register clock pin. "
               + ("Wire length is that of the routed clock nets in the DEF. " if routed == len(clock_nets) else
                  f"Wire length is routed for {routed} of {len(clock_nets)} clock nets and the half perimeter "
                  "of the pins for the rest. ")
               + "Switching power is that of the nets that the tree cells and gates drive. The net from the "
                 "clock port has no driving instance, so its switching is outside the figure.\n")
    rows = []
    for root, period, _ in clocks:
        buffers = [inst for inst, value in tree.items() if value[0] == root and value[3] == "buffer"]
        inverters = [inst for inst, value in tree.items() if value[0] == root and value[3] == "inverter"]
        root_gates = [inst for inst, value in gates.items() if value[0] == root]
        root_sinks = [inst for inst, value in sinks.items() if value[0] == root]
        depths = [sinks[inst][1] for inst in root_sinks]
        nets = [net for net, value in clock_nets.items() if value == root]
        length = sum(layout.length[net] if net in layout.length else hpwl(layout, net) for net in nets)
        cells = buffers + inverters
        rows.append([root, f"{1e-6 / period:.2f}",
                     len(buffers), len(inverters), len(root_gates),
                     sum(1 for inst in root_sinks if groups[inst] != "macro"),
                     sum(1 for inst in root_sinks if groups[inst] == "macro"),
                     f"{min(depths)}-{max(depths)}" if depths else "-", f"{length:.0f}",
                     mw(sum(instances[inst][1] for inst in cells)), mw(sum(instances[inst][2] for inst in cells)),
                     mw(sum(instances[inst][4] for inst in cells)),
                     mw(sum(instances[inst][4] for inst in root_gates)),
                     mw(sum(instances[inst][2] for inst in cells + root_gates))])
    out.append(table(["Clock", "MHz", "Buffers", "Inverters", "Gates", "Flops", "Macros", "Levels", "Wire um",
                      "Tree int. mW", "Tree sw. mW", "Tree mW", "Gates mW", "Net sw. mW"], rows))
    out.append("")
    traced = set(tree) | set(gates)
    listed = {inst for inst, kind in command_groups.items() if kind == "clock"}
    out.append(f"The command's clock group holds {len(listed)} instances, "
               f"{mw(sum(instances[inst][4] for inst in listed))} mW. The trace finds {len(traced)} tree cells "
               f"and gates, {mw(sum(instances[inst][4] for inst in traced))} mW, "
               + (f"with {len(traced ^ listed)} instances in one set only"
                  + (f" (first ``{sorted(traced ^ listed)[0]}``)" if traced ^ listed else "") + ". ")
               + (f"The clocks also reach {sum(stray.values())} pins that are neither clock pins nor tree inputs "
                  f"(first {sorted(stray)[0]})." if stray else
                  "Every pin that the clocks reach is a tree input or the clock pin of a register, gate or macro.")
               + "\n")

    # 5 Level split
    if added:
        out.append(heading(f"{section}.5 Split of the figure"))
        out.append(f"The power figure of {level} is the sum of its own instances as the analysis reports them, "
                   "the hardened blocks at the figure of their own runs, and the power that the analysis adds "
                   f"to each listed macro (``power.macro_mw`` of {added_from}). The residue is the rounding "
                   "of the sums in double precision.\n")
        own = [inst for inst in instances if not design.is_macro(inst)]
        liberty = [inst for inst in added if layout.cells[inst] not in block_mw]
        extra = [inst for inst in liberty if added_mw.get(layout.cells[inst])]
        rows = [["Own standard cells", len(own), "", f"{sum(instances[inst][4] for inst in own):.6f}"],
                ["Macros, Liberty", len(liberty), "", f"{sum(instances[inst][4] for inst in liberty):.6f}"]]
        if extra:
            each = sorted({added_mw[layout.cells[inst]] for inst in extra})
            rows.append(["Macros, added", len(extra), "/".join(f"{value:.3f}" for value in each),
                         f"{sum(added_mw[layout.cells[inst]] for inst in extra):.6f}"])
        for cell in block_mw:
            members = [inst for inst in added if layout.cells[inst] == cell]
            rows.append([f"``{cell}``, own run", len(members), f"{block_mw[cell]:.6f}",
                         f"{len(members) * block_mw[cell]:.6f}"])
        rows.append(["Sum", "", "", f"{figure:.6f}"])
        rows.append(["report.json power_mw", "", "", f"{figures['power_mw']:.6f}"])
        rows.append(["Residue", "", "", f"{figure - figures['power_mw']:.2e}"])
        out.append(table(["Part", "Instances", "Each mW", "mW"], rows))
        out.append("")

    # 6 Register groups
    out.append(heading(f"{section}.{6 if added else 5} Register groups"))
    cycle_rate = {root: rate / 2 for root, rate in root_rate.items()}
    registers = defaultdict(list)
    for inst in flops:
        registers[register_of(inst)].append(inst)
    flop_total = sum(instances[inst][4] for inst in flops)
    ranked = sorted(registers.items(), key=lambda item: -sum(instances[inst][4] for inst in item[1]))[:15]
    out.append(f"The fifteen registers that take the most power, out of {len(registers)}, are listed with "
               "the mean toggles of their outputs per clock cycle and the clock gate in front of them.\n")
    rows = []
    for name, members in ranked:
        power = sum(instances[inst][4] for inst in members)
        toggles = []
        for inst in members:
            output = next(p for p, d in design.cell(inst).direction.items() if d == "output")
            if f"{inst}.{output}" in activity:
                toggles.append(activity[f"{inst}.{output}"][0] / cycle_rate[sinks[inst][0]])
        behind = sorted({sinks[inst][2] or "" for inst in members})
        gate = ", ".join(f"``{value.removesuffix('.u_cell')}``" if value else "none" for value in behind)
        rows.append([f"``{name}``", len(members), mw(power), share(power, flop_total),
                     f"{sum(toggles) / len(toggles):.3f}" if toggles else "-", gate])
    out.append(table(["Register", "Bits", "mW", "Share of flops", "Toggles per cycle", "Clock gate"], rows))
    out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
