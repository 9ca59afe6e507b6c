# ================================================================
# lane_reset_invariant.py  Register invariant of the lane reset miter
# ================================================================
# Runs inside Yosys (yosys -y) on the flattened miter. Each register
# of the mutated side is paired with the same name on the original
# side, and the pairs' equality, with two stated exceptions, is added
# as assertions and assumed in the first step.
#
# The mutated side's logic reads the original side's register in
# place of its own wherever the invariant says that they are equal
# (speculative reduction). A trace that breaks an assertion of the
# reduced model breaks the same assertion of the plain miter first,
# and the reverse, so the proof stands for the plain miter. The solver
# then never has to show that two copies of the same logic agree.
import os
import sys

from pyosys import libyosys as ys

source = os.environ["INVARIANT_IN"]
target = os.environ["INVARIANT_OUT"]
merge_clause = os.environ.get("INVARIANT_MERGE_CLAUSE", "1") == "1"
reset_start = os.environ.get("INVARIANT_RESET_START", "1") == "1"

design = ys.Design()
ys.run_pass(f"read_rtlil {source}", design)
module = design.top_module()


def fail(message):
    sys.exit(f"lane_reset_invariant: {message}")


def wire_of(name):
    wire = module.wire(ys.IdString("\\" + name))
    if wire is None:
        fail(f"no wire {name}")
    return wire


def bit_key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else None


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


# ----------------------------------------------------------------
# Clock gates as load enables
# ----------------------------------------------------------------
# The gate cells are black boxes here. Their latch is open while clk
# is low, so a register behind a gate loads at a rising edge exactly
# when GATE or SCE was high in the cycle before it. The register then
# takes clk and that enable.
gate_type = "\\sky130_fd_sc_hd__sdlclkp_1"
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == gate_type:
        gates[bit_key(port(cell, "GCLK").as_bit())] = cell

converted = 0
for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff() or not cell.hasPort(ys.IdString("\\CLK")):
        continue
    gate = gates.get(bit_key(port(cell, "CLK").as_bit()))
    if gate is None:
        continue
    kind = cell.type.str()
    if not cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool():
        fail(f"{cell.name.str()} on a falling gated clock")
    name = cell.name
    enable = module.Or(ys.IdString(f"$gate_enable${converted}"), port(gate, "GATE"), port(gate, "SCE"))
    clock = port(gate, "CLK")
    data = port(cell, "D")
    output = port(cell, "Q")
    if kind == "$dff":
        module.remove(cell)
        module.addDffe(name, clock, enable, data, output)
    elif kind == "$aldff":
        aload = port(cell, "ALOAD")
        value = port(cell, "AD")
        polarity = cell.getParam(ys.IdString("\\ALOAD_POLARITY")).as_bool()
        module.remove(cell)
        module.addAldffe(name, clock, enable, aload, data, output, value, True, True, polarity)
    else:
        fail(f"{kind} behind a clock gate")
    converted += 1

for gate in gates.values():
    module.remove(gate)

free_clock = bit_key(ys.SigSpec(wire_of("clk")).as_bit())
for cell in list(module.cells_.values()):
    if cell.type.str() in ("$dlatch", "$adlatch", "$dlatchsr", "$sr"):
        fail(f"latch {cell.name.str()} left")
    if not cell.is_builtin_ff():
        continue
    if not cell.hasPort(ys.IdString("\\CLK")) or bit_key(port(cell, "CLK").as_bit()) != free_clock:
        fail(f"{cell.name.str()} not on clk")

print(f"lane_reset_invariant: {len(gates)} clock gates, {converted} registers on load enables", flush=True)
ys.run_pass("opt_clean", design)

# ----------------------------------------------------------------
# Register pairs
# ----------------------------------------------------------------
SIDES = {"u_original.": "u_mutant.", "u_original_merge.": "u_mutant_merge."}


def partner_name(name):
    for original, mutant in SIDES.items():
        if name.startswith(original):
            return mutant + name[len(original):]
    return None


def side_of(name):
    if any(name.startswith(prefix) for prefix in SIDES):
        return "original"
    if any(name.startswith(prefix) for prefix in SIDES.values()):
        return "mutant"
    return None


state = {"original": {}, "mutant": {}}
mutant_cells = []
unnamed = []

for cell in list(module.cells_.values()):
    if not cell.is_builtin_ff():
        continue
    sides = set()
    for bit in port(cell, "Q").bits():
        name = bit.wire.name.str() if bit.wire is not None else ""
        side = side_of(name[1:]) if name.startswith("\\") else None
        if side is None:
            # The reset synchroniser is common to both sides
            if not name.startswith("\\u_reset_sync."):
                unnamed.append(f"{cell.name.str()} {name}")
            continue
        sides.add(side)
        state[side].setdefault(name[1:], set()).add(bit.offset)
    if "mutant" in sides:
        mutant_cells.append(cell)

if unnamed:
    fail("state without a paired name:\n  " + "\n  ".join(unnamed))

unpaired = [name for name, offsets in state["original"].items() if state["mutant"].get(partner_name(name)) != offsets]
paired_mutant = {partner_name(name) for name in state["original"]}
unpaired += [name for name in state["mutant"] if name not in paired_mutant]
if unpaired:
    fail("registers without a partner:\n  " + "\n  ".join(sorted(unpaired)))

# ----------------------------------------------------------------
# Conditions of the two exceptions
# ----------------------------------------------------------------
# Both read the original side only, so the reduced model has no loop.
reset_released = ys.SigSpec(wire_of("rst_sync_n"))

slice_idle = module.LogicNot(ys.IdString("$invariant$slice_idle"), ys.SigSpec(wire_of("original_stub_valid")))
# The merger offers from its registered count flags, so the FIFO counts
# as empty only with its count and both flags low
merge_count = ys.SigSpec(wire_of("u_original_merge.count")).extract(4, 4)
merge_count.append(ys.SigSpec(wire_of("u_original_merge.nonempty")).extract(1, 1))
merge_count.append(ys.SigSpec(wire_of("u_original_merge.several")).extract(1, 1))
fifo_empty = module.LogicNot(ys.IdString("$invariant$fifo_empty"), merge_count)
if merge_clause:
    data_free = module.LogicAnd(ys.IdString("$invariant$data_free"), slice_idle, fifo_empty)
else:
    data_free = slice_idle

LANE_VALID = "u_original.g_lane[3].u_lane.stage3_valid"
QUEUE_DATA = "u_original.u_stub_queue.stub_data"

for name in (LANE_VALID, QUEUE_DATA):
    if name not in state["original"]:
        fail(f"no register {name}")

# ----------------------------------------------------------------
# Mutated registers on wires of their own
# ----------------------------------------------------------------
registers = {}
for name in state["mutant"]:
    wire = wire_of(name)
    registers[name] = module.addWire(ys.IdString(f"\\{name}$register"), wire.width)

for cell in mutant_cells:
    output = ys.SigSpec()
    for bit in port(cell, "Q").bits():
        name = bit.wire.name.str()[1:] if bit.wire is not None else ""
        if name in registers:
            output.append(ys.SigSpec(registers[name]).extract(bit.offset, 1))
        else:
            output.append(ys.SigSpec(bit))
    cell.setPort(ys.IdString("\\Q"), output)

# ----------------------------------------------------------------
# Reduction, assertions and the first step
# ----------------------------------------------------------------
first_step = module.Initstate(ys.IdString("$invariant$first_step"))
start_terms = ys.SigSpec()
count = 0

for name in sorted(state["original"]):
    partner = partner_name(name)
    offsets = sorted(state["original"][name])
    original = ys.SigSpec()
    mutant = ys.SigSpec()
    visible = ys.SigSpec()
    for offset in offsets:
        original.append(ys.SigSpec(wire_of(name)).extract(offset, 1))
        mutant.append(ys.SigSpec(registers[partner]).extract(offset, 1))
        visible.append(ys.SigSpec(wire_of(partner)).extract(offset, 1))

    equal = module.Eq(ys.IdString(f"$invariant$equal${count}"), original, mutant)
    start_terms.append(equal)

    enable = ys.SigSpec(ys.Const(1, 1))
    holds = equal
    read = original
    if name == LANE_VALID:
        enable = reset_released
        read = module.Mux(ys.IdString(f"$invariant$read${count}"), mutant, original, reset_released)
    elif name == QUEUE_DATA:
        holds = module.LogicOr(ys.IdString(f"$invariant$holds${count}"), equal, data_free)
        read = module.Mux(ys.IdString(f"$invariant$read${count}"), original, mutant, data_free)
    module.connect(visible, read)

    label = name.removeprefix("u_original.")
    if name.startswith("u_original_merge."):
        label = "merge." + name.removeprefix("u_original_merge.")
    module.addAssert(ys.IdString(f"\\invariant.{label}"), holds, enable, f"invariant {label}")
    count += 1

same_start = module.ReduceAnd(ys.IdString("$invariant$same_start"), start_terms)
module.addAssume(ys.IdString("\\same_start"), same_start, first_step)

# The base case starts in reset
if reset_start:
    in_reset = module.LogicNot(ys.IdString("$invariant$in_reset"), reset_released)
    module.addAssume(ys.IdString("\\reset_start"), in_reset, first_step)

bits = sum(len(offsets) for offsets in state["original"].values())
print(f"lane_reset_invariant: {count} register pairs, {bits} bits a side, merge clause {'on' if merge_clause else 'off'}, "
      f"start {'in reset' if reset_start else 'free'}", flush=True)

ys.run_pass("check -assert", design)
ys.run_pass(f"write_rtlil {target}", design)
