# ================================================================
# handoff.py  Manifest and excerpts of the hand-off folder
# ================================================================
import hashlib
import os
import re
import subprocess
import sys

folder = sys.argv[1]
entries = [entry.split("=", 1) for entry in sys.argv[2:]]
corners = ("ss_100C_1v60", "ss_n40C_1v60", "ss_n40C_1v76", "tt_025C_1v80", "ff_n40C_1v95")
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL hand-off: {text}")


def read(path):
    with open(os.path.join(folder, path), errors="replace") as handle:
        return handle.read()


# ================================================================
# Files
# ================================================================
views = {".gds": "layout", ".lef": "abstract", ".lib": "timing", ".v": "netlist",
         ".spef": "parasitics", ".sdc": "constraints", ".txt": "report", ".tsv": "table"}

rows = []
for path, target in entries:
    full = os.path.join(folder, path)
    if not os.path.isfile(full) or os.path.getsize(full) == 0:
        fail(f"no file {full}")
        continue
    name = os.path.basename(path)
    kind = views.get(os.path.splitext(name)[1])
    if kind is None:
        fail(f"no view kind for {path}")
        continue
    found = re.search(r"(" + "|".join(corners) + r")|\.(func|shift)\.sdc$", name)
    if kind in ("timing", "parasitics") and not (found and found.group(1)):
        fail(f"{path} names no corner")
    if kind == "constraints" and not (found and found.group(2)):
        fail(f"{path} names no mode")
    digest = hashlib.sha256()
    with open(full, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    where = (found.group(1) or found.group(2)) if found else "-"
    rows.append((path, kind, where, target, os.path.getsize(full), digest.hexdigest()))

# ================================================================
# Liberty heads
# ================================================================
# Library, corner and units from the opening lines, the cell and its
# area, and the clock tree path of the clock pin at zero transition
head_keys = ("library", "delay_model", "time_unit", "voltage_unit", "current_unit",
             "capacitive_load_unit", "pulling_resistance_unit", "leakage_power_unit",
             "nom_process", "nom_temperature", "nom_voltage", "voltage_map")

liberty = []
for path, target in entries:
    if not path.endswith(".lib") or not os.path.isfile(os.path.join(folder, path)):
        continue
    text = read(path)
    opening = text.split("lu_table_template", 1)[0]
    lines = [line.rstrip() for line in opening.splitlines()
             if line.strip().split("(")[0].split(":")[0].strip() in head_keys]
    cell = re.search(r"\n(\s*cell\s*\(.*?\)\s*\{)\s*\n(\s*area\s*:.*?;)", text)
    clock = re.search(r'pin\("clk"\)\s*\{(.*?)\n    \}', text, re.S)
    paths = {}
    if clock:
        for kind, table in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"", clock.group(1)):
            paths[kind] = float(table.split(",")[0])
    named = {line.strip().split("(")[0].split(":")[0].strip() for line in lines}
    if named != set(head_keys) or not cell or len(paths) != 2:
        fail(f"unread opening lines, cell or clock tree path in {path}")
        continue
    liberty.append(f"{path}")
    liberty += lines + [cell.group(1), cell.group(2)]
    liberty.append(f"  clk clock tree path, rise, zero transition: min {paths['min']:.3f} ns, max {paths['max']:.3f} ns")
    liberty.append("")

# ================================================================
# Worst flat paths
# ================================================================
timing = []
for path, target in entries:
    if not re.search(r"(setup|hold)\.txt$", path) or not os.path.isfile(os.path.join(folder, path)):
        continue
    blocks = read(path).split("Startpoint: ")[1:]
    if not blocks:
        fail(f"no path in {path}")
        continue
    timing.append(path)
    for block in blocks[:3]:
        start = block.split("\n", 1)[0].strip()
        end = re.search(r"Endpoint: (.*)", block)
        slack = re.search(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not end or not slack:
            fail(f"unread path in {path}")
            break
        timing.append(f"  {slack.group(1):>8}  {start}  ->  {end.group(1).strip()}")
    timing.append("")

# ================================================================
# Output
# ================================================================
if failures:
    print(f"FAIL hand-off: {len(failures)} failures")
    sys.exit(1)

commit = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True).stdout.strip()
with open(os.path.join(folder, "manifest.txt"), "w") as out:
    out.write(f"Hand-off views of deschutes-spc at commit {commit or 'unknown'}\n\n")
    out.write(f"{'file':<42} {'view':<12} {'corner/mode':<13} {'make target':<20} {'bytes':>10}  sha256\n")
    for row in rows:
        out.write(f"{row[0]:<42} {row[1]:<12} {row[2]:<13} {row[3]:<20} {row[4]:>10}  {row[5]}\n")
with open(os.path.join(folder, "liberty.txt"), "w") as out:
    out.write("\n".join(liberty))
with open(os.path.join(folder, "flat_paths.txt"), "w") as out:
    out.write("Slack (ns), startpoint and endpoint of the three worst paths of each report\n\n")
    out.write("\n".join(timing))
print(f"Hand-off: {len(rows)} files in {folder}, manifest.txt, liberty.txt, flat_paths.txt")
