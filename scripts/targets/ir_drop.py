#!/usr/bin/env python3
# ============================================================================
# ir_drop.py - summed static IR drop at the full-load factor
# ============================================================================

import json
import os
import re
import sys

LIMIT = 3.0
MARGIN = 1.25
FULL_RATE = 2.0


def fail(text):
    print(f"FAIL ir drop: {text}")
    sys.exit(1)


def drops(path):
    """Drop in % of the supply for each net, from a signoff report."""
    if not os.path.isfile(path):
        fail(f"no signoff report at {path}")
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} holds no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    if not found:
        fail(f"{path}: the ir check gave no drop for any net ({check.get('status')})")
    return report.get("name", path), found


def rays_per_cycle(path):
    if not os.path.isfile(path):
        fail(f"no source for rays_per_cycle at {path}")
    if path.endswith(".json"):
        with open(path) as stream:
            value = json.load(stream).get("figures", {}).get("bench_rays_per_cycle")
    else:
        with open(path) as stream:
            values = re.findall(r"^FIGURE rays_per_cycle (\S+)", stream.read(), re.MULTILINE)
        value = float(values[-1]) if values else None
    if not value:
        fail(f"{path} gives no rays_per_cycle")
    return float(value)


slice_name, slice_drops = drops(sys.argv[1])
top_name, top_drops = drops(sys.argv[2])
rate = rays_per_cycle(sys.argv[3])
factor = MARGIN * FULL_RATE / rate
print(f"{slice_name:10} {sys.argv[1]}")
print(f"{top_name:10} {sys.argv[2]}")
print(f"rays_per_cycle {rate:.3f} from {sys.argv[3]}, factor {MARGIN} x {FULL_RATE} / {rate:.3f} = {factor:.3f}")

failed = 0
for net in sorted(set(slice_drops) | set(top_drops)):
    if net not in slice_drops or net not in top_drops:
        print(f"FAIL {net}: a drop at only one level")
        failed += 1
        continue
    total = (slice_drops[net] + top_drops[net]) * factor
    passed = total <= LIMIT
    failed += not passed
    print(f"{'pass' if passed else 'FAIL'} {net:4} ({slice_drops[net]:.3f}% + {top_drops[net]:.3f}%) x {factor:.3f}"
          f" = {total:.3f}%, at most {LIMIT:g}%")
sys.exit(1 if failed else 0)
