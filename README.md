# Erica-RBU

Erica-RBU is the instance-ordered ray batching unit of a GPU ray-tracing
core, in ASAP7 at 1.125 GHz. Rays arrive on two 280-bit ports, are hashed
by instance ID to one of eight slices and wait in bins. When a bin closes,
the unit fetches the instance's descriptor from the core's L1 and sends the
bin as one packet (two header beats, then the rays) on one of two 256-bit
output ports. The top level `rbu_top` holds eight copies of the hardened
partition `rbu_slice`, each with four `fakeram_256x64` SRAMs.

![rbu_top routed](runs/rbu_top_route_19.png)

The picture is the routed `rbu_top` of top route 19 (record
`rbu_top_route_19`): eight slices in two rows facing the spine, with the
input crossbar at the west end, the L1 unit and register block at the
centre and the output lanes at the east end.

## Status

The design is not signed off. Every miss stands in `signoff/pending` with
its figure and cause.

- **Newest layout.** Top route 19 was built by `make signoff` in one build
  folder, in two parts (record `rbu_top_route_19`). Part 1 ran from a
  fresh clone at commit 631f9b4 with an empty build folder and was
  stopped in the hold ECO's second round. Part 2 ran `make signoff` from a
  fresh clone at commit 02b13ad on the same folder. Make kept the stages
  up to the route by their content sums and ran the ECO again from its
  first step. Nothing in the folder was moved or made by hand. That
  `make signoff` ended with 5 of 8 steps passed. The top was then judged
  again by `signoff run --record`, which gave the top's figures below.
- **Slice.** `rbu_slice` is signed off: SIGNOFF PASS with 28 checks in
  `make signoff` (setup +13.0 ps at SS, hold +3.8 ps at FF, 0.32% IR drop,
  18.41 mW on the workload).
- **Top.** `rbu_top` is not signed off: SIGNOFF OPEN with 26 checks
  passed, and slack (shift-mode hold) and the throughput goal open on
  their rows. Levels pass on the slice's run, which counts each slice at
  18.41 mW (the top's power on the workload: 181.76 mW).
  - Func setup +11.2 ps at SS and hold +2.2 ps at FF pass.
  - Port registers reach 26.1 ps from their mean clock arrival at SS,
    against 44.4 ps (route 18: 75.5 ps).
  - Shift-mode hold misses on the resets: `rst_n` into the reset tree's
    three registers, -7.4 ps at FF and -1.1 ps at TT. The hold ECO timed
    these paths under the func case analysis, which holds `test_mode` at
    0 and blocks them. Since commit 15035c1 the ECO leaves `test_mode`
    free and stops if it cannot time them. No layout has run that commit.
  - IR drop (1.35% VDD, 1.17% VSS, against 1.5%), routing, DRC, LVS and
    power pass.
- **`make signoff` steps.** Build, views, slice signoff, scan-shift and
  xprop passed. The top's step failed on three things:
  - the pending port-skew row, which no longer failed;
  - levels, because its run did not find the slice's run, which ran
    beside it;
  - its record of power, which follows levels.
  Since commit 6a3537b the top's step waits for the slice's. flat-sta and
  targets failed on the rows below.
- **Flat timing.** `make flat-sta` passes func setup (+10.2 ps at SS) and
  clock insertion (535.5 ps). It misses three things:
  - func hold at FF, -4.5 ps on 108 top registers, where flat timing takes
    the input delays' reference among the slices' registers;
  - shift hold at FF, -14.3 ps, those registers and the resets;
  - clock skew, 103.3 ps against 100 ps.
- **Views.** The views hold each setup and hold value from the pin and
  each output's own bound at its corner, and `make views` holds both to
  the level's own timing within 2 ps (Erica-RBU Integration Notes,
  section 1.1).
  - On route 19's swap stage, hold at FF through a slice output agrees
    with flat timing within 1 ps.
  - Setup into a slice reads up to 7.6 ps above flat, and hold at SS
    through a slice output 11.8 ps above flat.
  - On the final database the worst func setup reads +11.2 ps on the
    views and +10.2 ps flat.
- **Power.** Idle and quarter-rate power miss their targets: 16.6% and
  66.4% against 15% and 40%, on the settled full load (82.80 mW, both
  levels' standard cells, flat).
- **Throughput.** `rays_per_cycle` is 1.540 against the goal of 2.0,
  over 40,000 cycles after the first 16,000 rays (record
  `throughput_window`). Two 256-bit ports with two header beats for each
  16-ray bin bound it at 1.78 (Erica-RBU Specification, section 2.9).

## Targets

The table gives each target of the specification against top route 19
and its slice, as `make signoff` built them (status above). The slice's
signoff figures come from its run in that `make signoff`, the top's from
the `signoff run --record` on the same build folder, the others from the
`make signoff` run's own steps. SRAM figures rest on the typical-only
`fakeram_256x64` views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, routed, SS | 888.88 ps | WNS +13.0 ps, hold +3.8 ps at FF, SIGNOFF PASS (28 checks) | slice signoff in `make signoff` |
| Core clock, top, routed, SS | 888.88 ps | func: setup +11.2 ps, hold +2.2 ps at FF; shift: hold -7.4 ps at FF on 3 reset endpoints (open); flat with the slices' netlists: setup +10.2 ps, hold -4.5 ps at FF on 108 endpoints (open) | top signoff `--record`, `make flat-sta` |
| Register clock | 5 ns | passes, in the top's signoff over both clocks | top signoff |
| Clock insertion, slice | 350 ps | 280.2 ps latest, flat (SS) | `make targets` (clock) |
| Clock insertion, top | 590 ps | 535.5 ps, flat (SS) | `make targets` (clock), `make flat-sta` |
| Clock skew | 100 ps | 103.3 ps flat over both levels (SS) (open); port registers 26.1 ps against 44.4 ps | `make flat-sta`, top signoff |
| SLVT share | at most 25% | slice 13.9%, top 16.2% | `make targets` (slvt) |
| Partition utilization | 53% | 52.9% routed | `make targets` (utilization) |
| Channel width | at most 12 um | 11.952 um | `make targets` (channels) |
| Flops behind clock gates | at least 92% | 99.2% flat | `make targets` (gating) |
| SRAM enabled only with an access | none | held by the RTL assertion in every bench run | signoff bench |
| Header latency | 9 cycles | 7 cycles | signoff bench, `make targets` (bench) |
| Throughput `rays_per_cycle` | 2.0 | 1.540 over 40,000 cycles after the first 16,000 rays, bounded by 1.78 (open); mean of seeds 1 to 100: 1.551 | `make bench` at a8835d6, `test=workload +seed=1` |
| Idle and quarter-rate power | 15% and 40% of full load | both levels' standard cells, flat: idle 16.6% (13.78 of 82.80 mW), quarter rate 66.4% (54.95 mW), both open; full load on the settled window of the workload | `make targets` (power) |
| Static IR drop | 3% per rail (0.4% slice, 1.5% top) | slice 0.32% VDD, 0.30% VSS; top 1.35% VDD, 1.17% VSS; both levels summed and scaled by 1.25 x 2.0 / 1.540 = 1.623: 2.722% VDD, 2.387% VSS (pass) | signoff `ir`; `make targets-ir` on the top's `--record` run |
| Mutants | 26 of 30, 14 of 20 | top 26 and 19, slice 27 and 19 | signoff mutants |
| Coverage | 90% lines and branches | top 99.8% and 99.6%, slice 99.6% and 99.6% | signoff coverage, in CI |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `slice/`, `top/` |
| `tb/` | self-checking top-level testbench, nine runs |
| `tests/` | four-state reset check and scan shift simulation in Icarus, and the proof of the port FIFO head change in Yosys |
| `model/` | reference model in Python |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/` | Tcl flow library over OpenROAD-flow-scripts, and the setup, floorplan, grid and pin scripts of each level |
| `scripts/` | the flow's placement checks, flat timing, the port path check and the target checks |
| `signoff/` | sign-off configuration of each level, with the locked limits |
| `doc/` | specification, port and register contract, review table, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the machine's `signoff` command (the sign-off of this
project), Yosys with its built-in `read_slang`, OpenROAD with
OpenROAD-flow-scripts at `$FLOW_HOME` and its ASAP7 platform, Verilator,
Icarus Verilog, KLayout and Python 3. `.ci/run` installs the Debian
packages it uses and fails if one of these tools is missing.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants at both levels, the four-state reset check, the port path check, the proof of the port FIFO head change, `rbu_slice` through global placement with its checks, `signoff --early` on both levels, and the floorplan check |
| `make bench` | the bench at both levels through `signoff` |
| `make model` | the reference model and its record, and the single SRAM port against an ideal store (outside CI) |
| `make bench-store` | the workload on the single SRAM port and on an ideal store, seeds 1 to 200 (`runs/single_port.rst`) |
| `make place` | synthesis, floorplan and placement of both levels |
| `make final` | both levels to GDS, with an ECO stage on each routed database (threshold-voltage swaps for setup and slew, then hold buffers) and the slice's abstract (LEF and a timing view for each corner) between them |
| `make views` | the hand-off views of both levels from their final results, without running the flow: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and a pin map, under `build/views/`, checked: each Liberty view's setup and hold values held to the derated design from the pin, and its output tables to the level's own arrivals (Erica-RBU Integration Notes, section 1.2) |
| `make signoff` | `make final`, then side by side `make views`, a full `signoff run` of each level, flat timing, the scan shift simulation, the four-state check and the target checks, each step's output in `build/signoff/steps/`, with a summary of each step |
| `make flat-sta` | flat timing of the top with its eight slices, setup and hold in both modes at SS and FF |
| `make scan-shift` | scan shift simulation through every chain of both levels on the final netlists |
| `make targets` | the project's checks of the targets that `signoff` does not measure |
| `make targets-power-breakdown` | the power runs of `make targets-power` by unit and class, in a table |
| `make xprop` | the four-state reset check |
| `make port-paths` | what each port of both levels reaches before a flop: no gate enable and at most five gate levels |
| `make equiv-fifo` | proof in Yosys (`equiv_induct`) that `rtl/top/rbu_fifo.sv` keeps every register's next state of its RTL before the head change, at the port FIFO's and close queue's sizes; it also checks that the proof fails with the head's enable cut to `in_valid` |

`build/` holds every result and may be a link to a folder elsewhere.
