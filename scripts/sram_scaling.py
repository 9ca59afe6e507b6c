#!/usr/bin/env python3
# ================================================================
# sram_scaling.py  SRAM corner derates from the kit's cell libraries
# ================================================================
"""Derive the corner derates of the typical-only SRAM views from the ratio
of the standard cells' corner delays to their typical delays, and print the
cross-checks and the kit views that are not used.

usage: sram_scaling.py [PDK_ROOT]
"""

import math
import os
import re
import sys

TYPICAL = 'tt_025C_1v80'
SLOW = 'ss_100C_1v60'
FAST = 'ff_n40C_1v95'
HOT_TYPICAL = 'tt_100C_1v80'

# Cold slow corners, at which only setup is analysed
COLD = ('ss_n40C_1v60', 'ss_n40C_1v76')

# Least derate on a typical-only instance, each way
FLOOR_LATE = 1.10
FLOOR_EARLY = 0.90

# Clock slew from the lowest table point (the macros are characterized
# from 1.25 ps) to above the 0.23 ns seen at the routed macro clock pins.
# Load over the read data pins' own min_capacitance to max_capacitance.
# Data slew up to the design's transition limit.
CLOCK_SLEW = (0.01, 0.25)
LOAD = (0.0017225, 0.02756)
DATA_SLEW = (0.01, 0.5)

BASIS = ('sky130_fd_sc_hd__dfxtp_1', 'Q', 'CLK')
CROSS_CHECKS = (
    ('sky130_fd_sc_hd__buf_1', 'X'),
    ('sky130_fd_sc_hd__nand2_1', 'Y'),
    ('sky130_fd_sc_hd__inv_1', 'Y'),
    ('sky130_fd_sc_hd__clkbuf_4', 'X'),
)

OLD_MACRO = 'sram_1rw1r_32_256_8_sky130'
OLD_VIEWS = ('SS_1p8V_25C', 'FF_1p8V_25C', 'TT_1p8V_100C')


class Failure(Exception):
    pass


# ================================================================
# Liberty reader
# ================================================================
STATEMENT = re.compile(r'''\s*(?:
      (?P<close>\})
    | (?P<name>[A-Za-z_]\w*)\s*
      (?: :\s*(?P<value>"[^"]*"|[^;"{}]*?)\s*;
        | \((?P<args>(?:"[^"]*"|[^()"])*)\)\s*(?P<end>[{;])
      )
    )''', re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, where):
        if name not in self.attributes:
            raise Failure(f'{where}: {self.kind} {self.args} has no {name}')
        return self.attributes[name]

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def split_args(text):
    return [item.strip().strip('"').strip() for item in re.findall(r'\s*("[^"]*"|[^,"]+)', text) if item.strip()]


def parse(text, where, open_end=False):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\s*\n', ' ', text)
    root = Group('root', [])
    stack = [root]
    position = 0
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            rest = text[position:]
            if rest.strip():
                line = text.count('\n', 0, position) + 1
                raise Failure(f'{where}: unparsed text near line {line}: {rest.strip()[:60]!r}')
            break
        position = match.end()
        if match.group('close'):
            if len(stack) == 1:
                raise Failure(f'{where}: unbalanced closing brace')
            stack.pop()
        elif match.group('end') == '{':
            group = Group(match.group('name'), split_args(match.group('args')))
            stack[-1].groups.append(group)
            stack.append(group)
        elif match.group('end') == ';':
            stack[-1].attributes[match.group('name')] = split_args(match.group('args'))
        else:
            stack[-1].attributes[match.group('name')] = match.group('value').strip('"').strip()
    if len(stack) != 1 and not open_end:
        raise Failure(f'{where}: {len(stack) - 1} groups left open')
    return root


def numbers(text, where):
    values = []
    for item in (text if isinstance(text, list) else [text]):
        for field in item.split(','):
            try:
                values.append(float(field))
            except ValueError:
                raise Failure(f'{where}: unparsed value {field.strip()!r}') from None
    return values


def read(path):
    if not os.path.isfile(path):
        raise Failure(f'missing file {path}')
    with open(path) as handle:
        return handle.read()


def block_end(text, start, where):
    depth = 0
    for match in re.compile(r'"[^"]*"|/\*.*?\*/|[{}]', re.S).finditer(text, start):
        if match.group() == '{':
            depth += 1
        elif match.group() == '}':
            depth -= 1
            if depth == 0:
                return match.end()
    raise Failure(f'{where}: group does not close')


class Library:
    """The header and the named cells of one Liberty file."""

    def __init__(self, path, cells):
        self.path = path
        text = read(path)
        first = re.search(r'\n\s*cell\s*\(', text)
        if not first:
            raise Failure(f'{path}: no cells')
        header = parse(text[:first.start()], path, open_end=True).children('library')
        if not header:
            raise Failure(f'{path}: no library group')
        self.header = header[0]
        time_unit = self.header.attribute('time_unit', path)
        load_unit = self.header.attribute('capacitive_load_unit', path)
        if time_unit != '1ns' or len(load_unit) != 2 or numbers(load_unit[0], path) != [1.0] \
                or load_unit[1].lower() != 'pf':
            raise Failure(f'{path}: units are {time_unit} and {load_unit}, not 1ns and 1 pf')
        self.templates = {group.args[0]: group for group in self.header.children('lu_table_template')}
        self.cells = {}
        for name in cells:
            found = re.search(r'\n\s*cell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
            if not found:
                raise Failure(f'{path}: no cell {name}')
            end = block_end(text, found.start(), f'{path} {name}')
            self.cells[name] = parse(text[found.start():end], f'{path} {name}').children('cell')[0]

    def arcs(self, cell, pin, related, timing_type):
        where = f'{os.path.basename(self.path)} {cell}'
        pins = [group for group in self.cells[cell].children('pin') if group.args == [pin]]
        if not pins:
            raise Failure(f'{where}: no pin {pin}')
        found = []
        for timing in pins[0].children('timing'):
            if timing.attributes.get('related_pin') == related and timing.attributes.get('timing_type') == timing_type:
                found.append(timing)
        if not found:
            raise Failure(f'{where}: no {timing_type} arc {related} to {pin}')
        return found

    def table(self, timing, kind, axes, where):
        groups = timing.children(kind)
        if not groups:
            raise Failure(f'{where}: no {kind} table')
        if len(groups) > 1:
            raise Failure(f'{where}: {len(groups)} {kind} tables')
        group = groups[0]
        template = self.templates.get(group.args[0] if group.args else '')
        if template is None:
            raise Failure(f'{where}: {kind} names no known template')
        variables = (template.attribute('variable_1', where), template.attribute('variable_2', where))
        if variables != axes:
            raise Failure(f'{where}: {kind} axes are {variables}, not {axes}')
        first = numbers(group.attribute('index_1', where), where)
        second = numbers(group.attribute('index_2', where), where)
        rows = [numbers(row, where) for row in group.attribute('values', where)]
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise Failure(f'{where}: {kind} values are not {len(first)} by {len(second)}')
        return Table(first, second, rows, f'{where} {kind}')


class Table:
    def __init__(self, first, second, rows, where):
        self.first = first
        self.second = second
        self.rows = rows
        self.where = where

    def at(self, x, y):
        i = self.segment(self.first, x)
        j = self.segment(self.second, y)
        tx = (x - self.first[i]) / (self.first[i + 1] - self.first[i])
        ty = (y - self.second[j]) / (self.second[j + 1] - self.second[j])
        rows = self.rows
        return (rows[i][j] * (1 - tx) * (1 - ty) + rows[i][j + 1] * (1 - tx) * ty
                + rows[i + 1][j] * tx * (1 - ty) + rows[i + 1][j + 1] * tx * ty)

    def segment(self, index, value):
        if not index[0] - 1e-12 <= value <= index[-1] + 1e-12:
            raise Failure(f'{self.where}: {value} lies outside {index[0]} to {index[-1]}')
        for k in range(len(index) - 2, -1, -1):
            if index[k] <= value:
                return k
        return 0


# ================================================================
# Ratios over the window
# ================================================================
DELAY_AXES = ('input_net_transition', 'total_output_net_capacitance')
CHECK_AXES = ('related_pin_transition', 'constrained_pin_transition')


def window_points(index, low, high):
    return [low] + [value for value in index if low < value < high] + [high]


def ratios(typical, corner, first_window, second_window):
    values = []
    for x in window_points(typical.first, *first_window):
        for y in window_points(typical.second, *second_window):
            base = typical.at(x, y)
            if base <= 0:
                raise Failure(f'{typical.where}: delay {base} at ({x}, {y}) is not positive')
            values.append((corner.at(x, y) / base, x, y))
    return min(values), max(values)


def shared_points(typical, corner, first_window, second_window):
    """Points characterized in both tables inside the window."""
    def shared(one, other, window):
        return [v for v in one if window[0] <= v <= window[1] and any(abs(v - w) < 1e-9 for w in other)]
    points = [(x, y) for x in shared(typical.first, corner.first, first_window)
              for y in shared(typical.second, corner.second, second_window)]
    if not points:
        raise Failure(f'{typical.where}: no point characterized in both tables inside the window')
    return [(x, y, typical.at(x, y), corner.at(x, y)) for x, y in points]


def arc_tables(libraries, corner, cell, pin, related, timing_type, kinds, axes):
    typical_arcs = libraries[TYPICAL].arcs(cell, pin, related, timing_type)
    corner_arcs = libraries[corner].arcs(cell, pin, related, timing_type)
    if len(typical_arcs) != len(corner_arcs):
        raise Failure(f'{cell}: {len(typical_arcs)} arcs at {TYPICAL}, {len(corner_arcs)} at {corner}')
    for typical_arc, corner_arc in zip(typical_arcs, corner_arcs):
        for kind in kinds:
            typical = libraries[TYPICAL].table(typical_arc, kind, axes, f'{TYPICAL} {cell} {related}->{pin}')
            other = libraries[corner].table(corner_arc, kind, axes, f'{corner} {cell} {related}->{pin}')
            yield kind, typical, other


def short(cell):
    return cell.replace('sky130_fd_sc_hd__', '')


def round_up(value):
    return math.ceil(round(value * 100, 6)) / 100


def round_down(value):
    return math.floor(round(value * 100, 6)) / 100


# ================================================================
# Kit macro with corner views
# ================================================================
OLD_CATEGORIES = (
    ('clock to output', ('falling_edge', 'rising_edge'), ('cell_rise', 'cell_fall')),
    ('output slew', ('falling_edge', 'rising_edge'), ('rise_transition', 'fall_transition')),
    ('setup and hold', ('setup_rising', 'hold_rising'), ('rise_constraint', 'fall_constraint')),
    ('pulse and period', ('min_pulse_width', 'minimum_period'), ('rise_constraint', 'fall_constraint')),
)


def macro_view(path):
    library = parse(read(path), path).children('library')
    if not library:
        raise Failure(f'{path}: no library group')
    conditions = library[0].children('operating_conditions')
    if not conditions:
        raise Failure(f'{path}: no operating_conditions')
    voltage = numbers(conditions[0].attribute('voltage', path), path)[0]
    temperature = numbers(conditions[0].attribute('temperature', path), path)[0]
    tables = {}
    for cell in library[0].children('cell'):
        for bus in cell.children('bus') + cell.children('pin'):
            for pin in [bus] + bus.children('pin'):
                for timing in pin.children('timing'):
                    kind = timing.attribute('timing_type', path)
                    for table in timing.groups:
                        values = [v for row in table.attribute('values', path) for v in numbers(row, path)]
                        tables[(pin.args[0], timing.attributes.get('related_pin'), kind, table.kind)] = values
    return voltage, temperature, tables


def old_macro(directory):
    _, _, base = macro_view(os.path.join(directory, f'{OLD_MACRO}_TT_1p8V_25C.lib'))
    for view in OLD_VIEWS:
        path = os.path.join(directory, f'{OLD_MACRO}_{view}.lib')
        voltage, temperature, tables = macro_view(path)
        if set(tables) != set(base):
            raise Failure(f'{path}: arcs differ from the TT_1p8V_25C view')
        print(f'OLD {view:13s} header {voltage:.2f} V {temperature:.0f} C')
        for title, timing_types, kinds in OLD_CATEGORIES:
            keys = [key for key in base if key[2] in timing_types and key[3] in kinds]
            if not keys:
                raise Failure(f'{path}: no {title} tables')
            pairs = [(a, b) for key in keys for a, b in zip(base[key], tables[key])]
            factors = [b / a for a, b in pairs if a != 0]
            print(f'OLD {view:13s} {title:17s} {min(a for a, _ in pairs):7.3f} to {max(a for a, _ in pairs):7.3f}'
                  f' ns becomes {min(b for _, b in pairs):7.3f} to {max(b for _, b in pairs):7.3f} ns,'
                  f' ratio {min(factors):7.3f} to {max(factors):7.3f}')


# ================================================================
# Main
# ================================================================
def main():
    root = sys.argv[1] if len(sys.argv) > 1 else os.environ.get('PDK_ROOT', '')
    if not root:
        raise Failure('no PDK_ROOT')
    kit = os.path.join(root, 'sky130A', 'libs.ref')
    cells = [BASIS[0]] + [cell for cell, _ in CROSS_CHECKS]
    libraries = {}
    for corner in (TYPICAL, SLOW, FAST, HOT_TYPICAL):
        path = os.path.join(kit, 'sky130_fd_sc_hd', 'lib', f'sky130_fd_sc_hd__{corner}.lib')
        libraries[corner] = Library(path, cells)

    print(f'WINDOW clock slew {CLOCK_SLEW[0]:.4f} to {CLOCK_SLEW[1]:.4f} ns, '
          f'load {LOAD[0]:.5f} to {LOAD[1]:.5f} pF, data slew {DATA_SLEW[0]:.4f} to {DATA_SLEW[1]:.4f} ns')
    print()

    # Clock to output basis
    cell, pin, clock = BASIS
    extremes = {}
    for corner in (SLOW, FAST, HOT_TYPICAL):
        found = []
        for kind, typical, other in arc_tables(libraries, corner, cell, pin, clock, 'rising_edge',
                                               ('cell_rise', 'cell_fall'), DELAY_AXES):
            low, high = ratios(typical, other, CLOCK_SLEW, LOAD)
            found += [low[0], high[0]]
            print(f'BASIS {corner:13s} {short(cell):10s} {clock}->{pin} {kind[5:]:4s}'
                  f' min {low[0]:6.3f} at {low[1]:.4f} ns {low[2]:.5f} pF,'
                  f' max {high[0]:6.3f} at {high[1]:.4f} ns {high[2]:.5f} pF')
        extremes[corner] = (min(found), max(found))
    print()

    # Cross-check cells
    for corner in (SLOW, FAST, HOT_TYPICAL):
        for name, output in CROSS_CHECKS:
            inputs = sorted(group.args[0] for group in libraries[TYPICAL].cells[name].children('pin')
                            if group.attributes.get('direction') == 'input')
            if not inputs:
                raise Failure(f'{name}: no input pins')
            for related in inputs:
                for kind, typical, other in arc_tables(libraries, corner, name, output, related, 'combinational',
                                                       ('cell_rise', 'cell_fall'), DELAY_AXES):
                    low, high = ratios(typical, other, CLOCK_SLEW, LOAD)
                    arc = f'{related}->{output}'
                    print(f'CROSS {corner:13s} {short(name):10s} {arc:6s} {kind[5:]:4s}'
                          f' min {low[0]:6.3f} max {high[0]:6.3f}')
    print()

    # Setup and hold of the basis flop where both corners are characterized
    for corner in (SLOW, FAST):
        for check in ('setup_rising', 'hold_rising'):
            for kind, typical, other in arc_tables(libraries, corner, cell, 'D', clock, check,
                                                   ('rise_constraint', 'fall_constraint'), CHECK_AXES):
                for x, y, base, value in shared_points(typical, other, CLOCK_SLEW, DATA_SLEW):
                    print(f'CHECK {corner:13s} {short(cell):10s} {check[:-7]:5s} D {kind[:4]:4s}'
                          f' clock slew {x:.2f} data slew {y:.2f}: {base:7.4f} becomes {value:7.4f} ns,'
                          f' ratio {value / base:6.3f}')
    print()

    old_macro(os.path.join(kit, 'sky130_sram_macros', 'lib'))
    print()

    late = max(FLOOR_LATE, round_up(extremes[SLOW][1]))
    early = min(FLOOR_EARLY, round_down(extremes[FAST][0]))
    print(f'FACTOR {TYPICAL} late {FLOOR_LATE:.2f}')
    print(f'FACTOR {TYPICAL} early {FLOOR_EARLY:.2f}')
    print(f'FACTOR {SLOW} late {late:.2f}')
    print(f'FACTOR {SLOW} early {FLOOR_EARLY:.2f}')
    print(f'FACTOR {FAST} late {FLOOR_LATE:.2f}')
    print(f'FACTOR {FAST} early {early:.2f}')

    # Cold slow corners, read last, so that the lines above come out
    # as before whether or not the kit holds these views
    print()
    for corner in COLD:
        path = os.path.join(kit, 'sky130_fd_sc_hd', 'lib', f'sky130_fd_sc_hd__{corner}.lib')
        libraries[corner] = Library(path, [cell])
    cold_late = {}
    for corner in COLD:
        found = []
        for kind, typical, other in arc_tables(libraries, corner, cell, pin, clock, 'rising_edge',
                                               ('cell_rise', 'cell_fall'), DELAY_AXES):
            low, high = ratios(typical, other, CLOCK_SLEW, LOAD)
            found.append(high[0])
            print(f'BASIS {corner:13s} {short(cell):10s} {clock}->{pin} {kind[5:]:4s}'
                  f' min {low[0]:6.3f} at {low[1]:.4f} ns {low[2]:.5f} pF,'
                  f' max {high[0]:6.3f} at {high[1]:.4f} ns {high[2]:.5f} pF')
        cold_late[corner] = max(FLOOR_LATE, round_up(max(found)))
    for corner in COLD:
        print(f'FACTOR {corner} late {cold_late[corner]:.2f}')
        print(f'FACTOR {corner} early {FLOOR_EARLY:.2f}')


if __name__ == '__main__':
    try:
        main()
    except Failure as failure:
        sys.exit(f'FAIL sram_scaling: {failure}')
