#!/usr/bin/env python3
# ============================================================================
# power_ratio.py - idle and quarter-rate cell power against full load
# ============================================================================

import json
import os
import subprocess
import sys
import tomllib

LIMITS = {"idle": 15.0, "quarter": 40.0}
RUNS = ("workload", "quarter", "idle")
SLICES = 8
THREADS = "2"

out = sys.argv[1]
configs = sys.argv[2:]
os.makedirs(out, exist_ok=True)


def fail(text):
    print(f"FAIL power ratio: {text}")
    sys.exit(1)


# Routed layouts, as each level's configuration names them
levels = {}
missing = 0
for config in configs:
    with open(config, "rb") as stream:
        settings = tomllib.load(stream)
    with open(settings["design"]) as stream:
        design = json.load(stream)
    odb = settings.get("files", {}).get("odb", "")
    print(f"{design['top']:10} {config}, layout {odb}")
    if not os.path.isfile(odb):
        print(f"FAIL power ratio: no routed netlist for {design['top']}: {odb}")
        missing += 1
    levels[design["top"]] = (config, design["bench"]["plusargs"])
if missing:
    sys.exit(1)
if set(levels) != {"rbu_slice", "rbu_top"}:
    fail(f"needs the configurations of rbu_slice and rbu_top, got {' '.join(levels)}")

# Standard-cell power of each level in each run's window. Each run goes
# through signoff's own power check with the window that the bench prints.
cell_mw = {}
for level, (config, plusargs) in levels.items():
    for run in RUNS:
        matching = [entry for entry in plusargs if f"+test={run} " in entry + " "]
        if len(matching) != 1:
            fail(f"{level} has {len(matching)} bench runs for test={run}")
        name = f"{level}_{run}"
        with open(os.path.join(out, f"{name}.toml"), "w") as stream:
            stream.write(f'include = "{config}"\n'
                         f'name = "{level}"\n'
                         f'[power]\n'
                         f'workload = "{matching[0]}"\n'
                         f'from_ns = "{run}_start_ns"\n'
                         f'to_ns = "{run}_end_ns"\n')
        result = subprocess.run(["signoff", "run", os.path.join(out, f"{name}.toml"), "--only", "power",
                                 "-j", THREADS, "--out", os.path.join(out, name)])
        report_path = os.path.join(out, name, "report.json")
        if not os.path.isfile(report_path):
            fail(f"signoff wrote no report for {name} (exit {result.returncode})")
        with open(report_path) as stream:
            report = json.load(stream)
        check = report.get("checks", {}).get("power", {})
        if check.get("status") != "pass":
            fail(f"the power check of {name} ended {check.get('status')}; see {report_path}")
        figures = report.get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            fail(f"{report_path} has no power_mw or macro_power_mw")
        cell_mw[level, run] = figures["power_mw"] - figures["macro_power_mw"] - figures.get("pad_power_mw", 0.0)
        print(f"note {name}: {cell_mw[level, run]:.3f} mW in standard cells")

# Every slice is taken at the power of the one that signoff simulates
total = {run: cell_mw["rbu_top", run] + SLICES * cell_mw["rbu_slice", run] for run in RUNS}
failed = 0
for run, limit in LIMITS.items():
    share = 100.0 * total[run] / total["workload"]
    passed = share <= limit
    failed += not passed
    print(f"{'pass' if passed else 'FAIL'} {run} {total[run]:.2f} mW of {total['workload']:.2f} mW"
          f" at full load, {share:.1f}%, at most {limit:g}%")
sys.exit(1 if failed else 0)
