#!/usr/bin/env python3
# ================================================================
# budget_view.py  Slice timing view held to the port budgets
# ================================================================
"""Write a copy of the routed slice's timing view whose port arcs are no
looser than the slice's port budgets, for the top to repair against.

The routed view shows each port as the slice's own logic needs it, so the
top may spend on a path whatever the slice leaves over, and the top then
takes more than the budget that the slice was closed against. Each arc of
the copy takes the budget's value where that is stricter:

  max side  input setup      T - setup uncertainty - I - input max budget
            output delay     T - setup uncertainty + I - output max budget
  min side  input hold       I + input min budget - hold uncertainty
            output delay     I + hold uncertainty - output min budget

where T is the clock period and I the view's mean clock tree path, the
slice's register mean behind its clock pin. The max copy serves setup and
the min copy hold.

Ports named after OUT keep the view's own arcs.

usage: budget_view.py max|min VIEW SDC OUT [PORT ...]
"""

import re
import sys


def fail(text):
    sys.exit(f'budget_view: {text}')


# ================================================================
# Budgets from the slice constraints
# ================================================================
def budgets(sdc_path):
    text = open(sdc_path).read()
    variables = {}
    ports = {}
    delays = []
    uncertainty = {}
    period = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split('#', 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'set (\w+) +([0-9.]+)', line)
        if match:
            variables[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r'set (\w+) +\[get_ports \{([^}]*)\}\]', line)
        if match:
            ports[match.group(1)] = match.group(2).split()
            continue
        match = re.fullmatch(r'create_clock -name clk -period (\S+) \[get_ports clk\]', line)
        if match:
            value = match.group(1)
            period = variables[value[1:]] if value.startswith('$') else float(value)
            continue
        match = re.fullmatch(r'set_clock_uncertainty -(setup|hold) +([0-9.]+) .*', line)
        if match:
            uncertainty[match.group(1)] = float(match.group(2))
            continue
        match = re.fullmatch(r'set_(input|output)_delay \{\*\}\$outside -(max|min) +(-?[0-9.]+) +(.+)', line)
        if match:
            direction, side, value, target = match.groups()
            if target.startswith('$'):
                if target[1:] not in ports:
                    fail(f'{sdc_path}:{number}: unknown port list {target}')
                names = ports[target[1:]]
            else:
                found = re.fullmatch(r'\[get_ports \{?([^}\]]*)\}?\]', target)
                if not found:
                    fail(f'{sdc_path}:{number}: unread ports {target}')
                names = found.group(1).split()
            delays.append((direction, side, float(value), names))
            continue
        if re.match(r'set_(input|output)_delay', line):
            fail(f'{sdc_path}:{number}: unread delay line: {line}')
    if period is None or set(uncertainty) != {'setup', 'hold'}:
        fail(f'{sdc_path}: no clock period or uncertainty')
    return period, uncertainty, delays


def budget_of(pin, direction, delays):
    found = {}
    for kind, side, value, patterns in delays:
        if kind != direction:
            continue
        for pattern in patterns:
            regex = re.escape(pattern).replace(r'\*', '.*')
            if re.fullmatch(regex, pin):
                found.setdefault(side, value)
    return found


# ================================================================
# Liberty groups
# ================================================================
def group_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    fail('unbalanced braces in the view')


def table_values(group):
    match = re.search(r'values\((.*?)\);', group, re.S)
    if not match:
        fail('a table without values')
    return [[float(value) for value in row.split(',')]
            for row in re.findall(r'"([^"]*)"', match.group(1))]


def set_table(group, rule):
    """Apply rule to every value of each table in the group."""
    def rewrite(match):
        rows = re.findall(r'"([^"]*)"', match.group(1))
        new_rows = []
        for row in rows:
            new_rows.append(','.join(f'{rule(float(value)):.5f}' for value in row.split(',')))
        joined = '",\\\n "'.join(new_rows)
        return f'values("{joined}");'
    return re.sub(r'values\((.*?)\);', rewrite, group, flags=re.S)


def insertion(text):
    means = []
    for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
        match = re.search(rf'timing_type : {kind};.*?cell_rise\(\w+\) \{{\s*values\("([^"]*)"', text, re.S)
        if not match:
            fail(f'the view has no {kind}')
        # The fourth slew point, as the clock tree stage reads it; an
        # ideal clock inside gives a single value
        values = match.group(1).split(',')
        means.append(float(values[3] if len(values) > 3 else values[0]))
    return sum(means) / 2


# ================================================================
# View
# ================================================================
def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ('max', 'min'):
        sys.exit(__doc__)
    side, view_path, sdc_path, out_path = sys.argv[1:5]
    kept = [re.escape(pattern).replace(r'\*', '.*') for pattern in sys.argv[5:]]
    text = open(view_path).read()
    period, uncertainty, delays = budgets(sdc_path)
    tree = insertion(text)

    pieces = []
    position = 0
    changed = 0
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\) \{', text):
        pin = match.group(1)
        start = match.start()
        if start < position:
            continue
        end = group_end(text, start)
        body = text[start:end]
        direction = re.search(r'direction : (\w+);', body).group(1)
        arcs = list(re.finditer(r'timing\(\) \{', body))
        kinds = [re.search(r'timing_type : (\w+);', body[arc.start():group_end(body, arc.start())]).group(1)
                 for arc in arcs]
        port_arcs = [kind for kind in kinds if kind in ('setup_rising', 'hold_rising', 'rising_edge')]
        if pin == 'clk' or not port_arcs or any(re.fullmatch(regex, pin) for regex in kept):
            continue
        budget = budget_of(pin, direction, delays)
        if set(budget) != {'max', 'min'}:
            fail(f'pin {pin} has timing arcs but no max and min {direction} budget')

        if direction == 'input':
            setup = period - uncertainty['setup'] - tree - budget['max']
            hold = tree + budget['min'] - uncertainty['hold']
        else:
            late = period - uncertainty['setup'] + tree - budget['max']
            early = tree + uncertainty['hold'] - budget['min']

        new_body = []
        cursor = 0
        for arc, kind in zip(arcs, kinds):
            arc_end = group_end(body, arc.start())
            group = body[arc.start():arc_end]
            if side == 'max' and kind == 'setup_rising':
                group = set_table(group, lambda value: max(value, setup))
            elif side == 'min' and kind == 'hold_rising':
                group = set_table(group, lambda value: max(value, hold))
            elif kind == 'rising_edge':
                # Only the delay tables move, not the transitions
                def delay_rule(value):
                    return max(value, late) if side == 'max' else min(value, early)
                for table in ('cell_rise', 'cell_fall'):
                    found = re.search(rf'{table}\(\w+\) \{{.*?\}}', group, re.S)
                    if not found:
                        fail(f'pin {pin} has no {table} table')
                    group = group[:found.start()] + set_table(found.group(0), delay_rule) + group[found.end():]
            new_body.append(body[cursor:arc.start()])
            new_body.append(group)
            cursor = arc_end
        new_body.append(body[cursor:])
        pieces.append(text[position:start])
        pieces.append(''.join(new_body))
        position = end
        changed += 1
    pieces.append(text[position:])
    if changed == 0:
        fail('no port arcs found in the view')

    with open(out_path, 'w') as out:
        out.write(''.join(pieces))
    print(f'budget_view: {out_path}, {side} side, {changed} pins, clock tree path {tree:.3f} ns')


if __name__ == '__main__':
    main()
