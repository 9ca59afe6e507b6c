#!/usr/bin/env python3
# ================================================================
# worst_paths.py  Worst paths of timing reports, as record excerpts
# ================================================================
import re
import sys


def fail(message):
    print(f"worst_paths: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def paths_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    if not blocks:
        fail(f"{path}: no path")
    found = []
    for block in blocks:
        slack = re.search(r"(?m)^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        start = re.search(r"(?m)^Startpoint: (\S+)", block)
        end = re.search(r"(?m)^Endpoint: (\S+)", block)
        kind = re.search(r"(?m)^Path Type: (max|min)", block)
        if not (slack and start and end and kind):
            fail(f"{path}: cannot read the path from {start.group(1) if start else 'unknown'}")
        lines = [line.rstrip() for line in block.splitlines()]
        keep = [line for line in lines if re.search(
            r"^(Startpoint|Endpoint|Path Group|Path Type)|clock network delay|clock reconvergence|"
            r"clock uncertainty|library (setup|hold) time|data (arrival|required) time|slack \(", line)]
        found.append((float(slack.group(1)), kind.group(1), keep))
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: worst_paths.py COUNT REPORT...")
    count = int(sys.argv[1])
    for report in sys.argv[2:]:
        paths = sorted(paths_of(report), key=lambda item: item[0])
        kinds = {kind for _, kind, _ in paths}
        if len(kinds) != 1:
            fail(f"{report}: holds both setup and hold paths")
        print(f"== {report}: {len(paths)} paths, worst {count} ({'setup' if 'max' in kinds else 'hold'})")
        for slack, _, lines in paths[:count]:
            for line in lines:
                if line.strip():
                    print(line)
            print()


main()
