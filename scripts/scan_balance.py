#!/usr/bin/env python3
# ================================================================
# scan_balance.py  Longest scan chain against the mean
# ================================================================
import re
import sys


def fail(text):
    print(f"FAIL scan balance: {text}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: scan_balance.py CHAINS_SVH LIMIT_PERCENT")

path, limit = sys.argv[1], sys.argv[2]
try:
    limit = float(limit)
    text = open(path).read()
except (OSError, ValueError) as error:
    fail(str(error))

count = re.search(r"^localparam int CHAINS = (\d+);$", text, re.M)
lengths = re.search(r"^localparam int LENGTH \[CHAINS\] = '\{([0-9, ]+)\};$", text, re.M)
if not count or not lengths:
    fail(f"no chain table in {path}")

lengths = [int(value) for value in lengths.group(1).split(",")]
if len(lengths) != int(count.group(1)) or min(lengths) < 1:
    fail(f"the table in {path} gives {len(lengths)} lengths for {count.group(1)} chains")

mean = sum(lengths) / len(lengths)
longest = max(lengths)
excess = 100.0 * (longest / mean - 1.0)
summary = (f"{len(lengths)} chains of {min(lengths)} to {longest} scan flops, "
           f"mean {mean:.1f}, longest chain {lengths.index(longest)} {excess:.2f}% above it")
if excess > limit:
    fail(f"{summary}, limit {limit:g}%")
print(f"PASS scan balance: {summary} (limit {limit:g}%)")
