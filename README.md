# Erica-RBU

Erica-RBU is the instance-ordered ray batching unit of a GPU ray-tracing
core, in ASAP7 at 1.125 GHz. Rays arrive on two 280-bit ports, are hashed
by instance ID to one of eight slices and wait in bins. When a bin closes,
the unit fetches the instance's descriptor from the core's L1 and sends the
bin as one packet (two header beats, then the rays) on one of two 256-bit
output ports. The top level `rbu_top` holds eight copies of the hardened
partition `rbu_slice`, each with four `fakeram_256x64` SRAMs.

![rbu_top routed](runs/rbu_top_route_18.png)

The picture is the routed `rbu_top` of top route 18 (record
`rbu_top_route_18`): eight slices in two rows facing the spine, with the
input crossbar at the west end, the L1 unit and register block at the
centre and the output lanes at the east end.

## Status

The design is not signed off. Every miss stands in `signoff/pending` with
its figure and cause.

- **Newest layout.** Top route 18 was built by `make signoff` from fresh
  clones at commits 1fbddf6 and 6620a83, in two parts on one build folder
  (record `rbu_top_route_18`). Two things were done by hand between the
  parts: the stopped first part's `5_route.odb`, `5_eco_hold.spef` and
  `5_eco_reroute.txt` were moved out of the build folder, so that the ECO
  ran again from its first step, and the slice's three views were written
  again by date, byte for byte as before. That `make signoff` ended with
  3 of 8 steps passed. Both levels were then judged again by
  `signoff run --record` on the same build folder, which gave the figures
  below.
- **Slice.** `rbu_slice` is signed off: SIGNOFF PASS with 27 checks (setup
  +13.0 ps at SS, hold +3.8 ps at FF, 0.32% IR drop, 18.41 mW on the
  workload).
- **Top.** `rbu_top` is not signed off: SIGNOFF OPEN with 25 checks
  passed, and slack, clocks and the throughput goal open on their rows.
  - Func setup +8.3 ps at SS and hold +2.0 ps at FF pass.
  - Shift-mode hold misses on the resets: `rst_n` into the reset tree's
    three registers, -19.3 ps at FF.
  - Port registers reach 75.5 ps after their mean clock arrival at SS,
    against 44.4 ps. They are the port FIFOs' control and header
    registers, below register groups on a late branch of the tree, where
    no clock gate stands for the ECO's clock repair.
  - Since route 18 the hold repair takes the resets 40 ps before their
    reference (commit 631f9b4), and its clock repair drives late register
    groups flat like gates (commit 6df0802). No layout has run either.
  - IR drop, routing, DRC, LVS and power pass.
- **Flat timing.** `make flat-sta` passes func setup (+15.8 ps at SS). It
  misses hold at FF on 408 top registers (-9.3 ps), and clock insertion
  (594.5 ps) and skew (127.9 ps).
- **Views.** The views that route 18 was laid out on held the SDC's input
  driving cell in every setup and hold value, and gave each output's latest
  path in the fast view. Through a slice's pins the top's signoff and flat
  timing therefore read 12.4 ps apart on setup and 11.5 ps on hold.
  Commit bf96d72 mends both, and `make views` holds every value and output
  table to the level's own timing within 2 ps (Erica-RBU Integration
  Notes, section 1.1). Top route 19, `make signoff` on those views, had
  reached its second hold round when this was written (record `rbu_top_route_19`).
  On its swap stage, hold at FF through a slice output agrees with flat
  timing within 1 ps, setup into a slice reads up to 7.6 ps above flat,
  and hold at SS through a slice output 11.8 ps above flat.
- **Power.** Idle and quarter-rate power miss their targets: 17.5% and
  67.2% against 15% and 40%, on the settled full load (82.06 mW, both
  levels' standard cells, flat).
- **Throughput.** `rays_per_cycle` is 1.540 against the goal of 2.0,
  over 40,000 cycles after the first 16,000 rays (record
  `throughput_window`). Two 256-bit ports with two header beats for each
  16-ray bin bound it at 1.78 (Erica-RBU Specification, section 2.9).

## Targets

The table gives each target of the specification against top route 18
and its slice, as `make signoff` built them (status above). The signoff
figures come from the `signoff run --record` of both levels on that build
folder, the others from the `make signoff` run's own steps. The top's
signoff timed the slices on views that held the input driving cell and
the latest clock-to-output path (status, Views). SRAM figures rest on the
typical-only `fakeram_256x64` views, so they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, routed, SS | 888.88 ps | WNS +13.0 ps, hold +3.8 ps at FF, SIGNOFF PASS (27 checks) | slice signoff `--record` |
| Core clock, top, routed, SS | 888.88 ps | func: setup +8.3 ps, hold +2.0 ps at FF; shift: hold -19.3 ps at FF on 3 reset endpoints (open); flat with the slices' netlists: setup +15.8 ps, hold -9.3 ps at FF on 408 endpoints (open) | top signoff `--record`, `make flat-sta` |
| Register clock | 5 ns | passes, in the top's signoff over both clocks | top signoff |
| Clock insertion, slice | 350 ps | 280.1 ps latest, flat (SS) | `make targets` (clock) |
| Clock insertion, top | 590 ps | 594.5 ps, flat (SS) (open) | `make targets` (clock), `make flat-sta` |
| Clock skew | 100 ps | 127.9 ps flat over both levels (SS) (open); port registers 75.5 ps against 44.4 ps (open) | `make flat-sta`, top signoff |
| SLVT share | at most 25% | slice 13.9%, top 15.2% | `make targets` (slvt) |
| Partition utilization | 53% | 52.9% routed | `make targets` (utilization) |
| Channel width | at most 12 um | 11.952 um | `make targets` (channels) |
| Flops behind clock gates | at least 92% | 99.2% flat | `make targets` (gating) |
| SRAM enabled only with an access | none | held by the RTL assertion in every bench run | signoff bench |
| Header latency | 9 cycles | 7 cycles | signoff bench, `make targets` (bench) |
| Throughput `rays_per_cycle` | 2.0 | 1.540 over 40,000 cycles after the first 16,000 rays, bounded by 1.78 (open); mean of seeds 1 to 100: 1.551 | `make bench` at a8835d6, `test=workload +seed=1` |
| Idle and quarter-rate power | 15% and 40% of full load | both levels' standard cells, flat: idle 17.5% (14.33 of 82.06 mW), quarter rate 67.2% (55.17 mW), both open; full load on the settled window of the workload | `make targets` (power) |
| Static IR drop | 3% per rail (0.4% slice, 1.5% top) | slice 0.32% VDD, 0.30% VSS; top 0.89% VDD, 0.94% VSS; both levels summed and scaled by 1.25 x 2.0 / 1.540 = 1.623: 1.961% VDD, 2.016% VSS (pass) | signoff `ir`, `make targets` (ir) |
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
