#!/usr/bin/env python3
# ============================================================================
# bench_figures.py - header latency and SRAM enable rule from bench logs
# ============================================================================

import glob
import os
import re
import sys

HEADER_LIMIT = 9
SRAM_PORT = "rtl/slice/rbu_slice_sram_port.sv"

folder = sys.argv[1]
logs = sorted(glob.glob(os.path.join(folder, "*test=*.log")))
if not logs:
    print(f"FAIL bench figures: no bench run logs in {folder}")
    sys.exit(1)

failed = 0
deadlines = 0
for log in logs:
    run = os.path.basename(log)
    with open(log, errors="replace") as stream:
        text = stream.read()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)", text, re.MULTILINE))

    latency = figures.get("header_latency_max")
    if latency is None or "header_deadlines" not in figures:
        print(f"FAIL {run}: no header_latency_max or header_deadlines printed")
        failed += 1
    else:
        deadlines += int(figures["header_deadlines"])
        passed = int(latency) <= HEADER_LIMIT
        failed += not passed
        print(f"{'pass' if passed else 'FAIL'} {run}: header latency {latency} cycles over "
              f"{figures['header_deadlines']} headers, at most {HEADER_LIMIT}")

    # The SRAM enable rule is an assertion in the RTL, which stops a run
    # that breaks it, so a run that ends in BENCH PASS has kept it
    passed = (re.search(r"^BENCH PASS$", text, re.MULTILINE) is not None
              and re.search(r"^BENCH FAIL|%Error|Assertion failed", text, re.MULTILINE) is None)
    failed += not passed
    print(f"{'pass' if passed else 'FAIL'} {run}: run ended {'in BENCH PASS' if passed else 'without BENCH PASS'}, "
          f"so the SRAM enable assertion {'held' if passed else 'is not shown to hold'}")

# The rule's assertion must stand in the RTL for the runs to mean anything
if not re.search(r"enable_with_access\s*:\s*assert", open(SRAM_PORT, errors="replace").read()):
    print(f"FAIL bench figures: no enable_with_access assertion in {SRAM_PORT}")
    failed += 1

# A latency of 0 over no headers measures nothing
if deadlines == 0:
    print("FAIL bench figures: no run timed a header")
    failed += 1
print(f"bench figures: {len(logs)} runs, {deadlines} headers timed, {failed} failed")
sys.exit(1 if failed else 0)
