#!/usr/bin/env python3
# ============================================================================
# run_xprop.py - four-state reset check in Icarus
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

BENCHES = {
    "rbu_top":   ("rbu_xprop_tb",       HERE / "rbu_xprop_tb.sv"),
    "rbu_slice": ("rbu_slice_xprop_tb", HERE / "rbu_slice_xprop_tb.sv"),
}

# Icarus warns that it makes some always_comb blocks sensitive to whole
# arrays; that only costs speed, so those lines are kept out of the summary.
BENIGN = re.compile(r"constant selects in always_\* processes are not fully supported")


def fail(message):
    print(f"xprop: FAIL {message}")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"{what} not found: {path}")
    return Path(path)


def design_files(top, design=None):
    design = need_file(design or ROOT / "designs" / f"{top}.json", "design file")
    data = json.loads(design.read_text())
    files = [ROOT / name for name in data["files"]]
    includes = [ROOT / name for name in data.get("inc", [])]
    return files, includes


def sram_model(flow_home, out):
    # Run-time copy of the kit macro: the specify block goes, and a write
    # stores the new word instead of ORing it into the old one
    source = need_file(Path(flow_home) / "platforms/asap7/verilog/fakeram_256x64.v", "SRAM model")
    text = source.read_text()
    text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    text, writes = re.subn(r"\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "wd_in", text)
    if blocks != 1 or writes != 1:
        fail(f"{source} no longer has the expected specify block and OR write")
    target = out / "fakeram_256x64.v"
    target.write_text(text)
    return target


def cell_models(flow_home, netlists, out):
    folder = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    rvt = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not rvt:
        fail(f"no cell models in {folder}")
    used = {"R"}
    for netlist in netlists:
        used |= set(re.findall(r"\b\w+_ASAP7_75t_(SL|L)\b", netlist.read_text()))

    # Run-time copies of the kit models. Flop and latch outputs get 20 ps,
    # because with every clock buffer and gate at zero delay a flop behind
    # more of them would otherwise take its neighbour's new value. Only RVT
    # models ship with the kit, so the LVT and SLVT ones are made by renaming
    # the modules. The UDPs stay in the RVT files alone, which Icarus must
    # read first.
    models = []
    for flavour in sorted(used, key=lambda name: name != "R"):
        for source in rvt:
            text = source.read_text()
            text = re.sub(r"^(\s*)buf \((Q|QN), ", r"\1buf #(0.02) (\2, ", text, flags=re.M)
            if flavour != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = out / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text)
            models.append(target)

    # Physical-only cells of a final netlist
    defined = set()
    for model in models:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), flags=re.M))
    physical = set()
    for netlist in netlists:
        physical |= set(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s", netlist.read_text(), flags=re.M))
    physical -= defined
    if physical:
        target = out / "physical_cells.v"
        target.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical)))
        models.append(target)
    return models


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of rbu_top or rbu_slice")
    parser.add_argument("--top", required=True, choices=sorted(BENCHES))
    parser.add_argument("--design", help="design file, designs/TOP.json unless given")
    parser.add_argument("--netlist", nargs="+", default=[], help="netlist files instead of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--timeout", type=float, default=300, help="seconds for compile and for run")
    parser.add_argument("--plusargs", nargs="*", default=[])
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME") or "/opt/orfs/flow")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not on the path")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    bench_module, bench = BENCHES[args.top]
    need_file(bench, "testbench")

    # Sources
    includes = []
    if args.netlist:
        sources = [need_file(Path(name).resolve(), "netlist") for name in args.netlist]
        text = "".join(path.read_text() for path in sources)
        if args.top == "rbu_top" and not re.search(r"^\s*module\s+rbu_slice\b", text, flags=re.M):
            slice_files, includes = design_files("rbu_slice")
            print("xprop: no rbu_slice in the netlists, so the slices are simulated from RTL")
            sources += slice_files
        sources += cell_models(args.flow_home, sources[:len(args.netlist)], out)
    else:
        sources, includes = design_files(args.top, args.design)
        sources.append(HERE / "icg_model.v")
    for pair in args.replace:
        original, _, copy = pair.partition("=")
        original = (ROOT / original).resolve()
        if original not in sources:
            fail(f"{original} is not a source of {args.top}")
        sources[sources.index(original)] = need_file(Path(copy).resolve(), "replacement")
        print(f"xprop: {original.relative_to(ROOT)} replaced by {copy}")
    for source in sources:
        need_file(source, "source")
    sources.append(sram_model(args.flow_home, out))

    # Compile
    # Icarus cannot run concurrent assertions, and some stand outside
    # `ifndef SYNTHESIS, so -gsupported-assertions skips them and keeps the
    # immediate ones. Defining SYNTHESIS would leave those to stop the compile.
    image = out / "xprop.vvp"
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-s", bench_module, "-o", str(image)]
    command += [f"-I{path}" for path in includes]
    command += [str(bench)] + [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"compile took over {args.timeout:g} s")
    compile_log.write_text(result.stdout + result.stderr)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if not BENIGN.search(line)]
    if result.returncode != 0 or not image.is_file():
        print("\n".join(messages[-30:]))
        fail(f"compile error, see {compile_log}")
    compile_seconds = time.monotonic() - start

    # Run
    run_log = out / "run.log"
    start = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + args.plusargs, cwd=out,
                                capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation took over {args.timeout:g} s")
    run_seconds = time.monotonic() - start
    run_log.write_text(result.stdout + result.stderr)

    lines = (result.stdout + result.stderr).splitlines()
    unknown = [line for line in lines if line.startswith("XPROP X ")]
    errors = [line for line in lines if re.match(r"\s*(ERROR|FATAL|Error|Fatal)\b", line)]
    verdict = [line for line in lines if line.startswith(("XPROP PASS", "XPROP FAIL"))]
    for line in lines:
        if line.startswith(("XPROP X ", "XPROP PHASE", "XPROP SAMPLES", "XPROP FAIL")):
            print(line)
    for line in errors[:10]:
        print(line)
    print(f"xprop: {args.top} compiled in {compile_seconds:.1f} s, ran in {run_seconds:.1f} s, log {run_log}")

    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}")
    if not verdict:
        fail("simulation ended without a verdict")
    if unknown:
        fail(f"{len(unknown)} outputs were unknown after reset (first time of each above)")
    if errors:
        fail(f"{len(errors)} assertion or run-time errors")
    if verdict[-1] != "XPROP PASS":
        fail(verdict[-1])
    print(f"xprop: PASS {args.top}")


if __name__ == "__main__":
    main()
