# Erica-RBU

Erica-RBU is the instance-ordered ray batching unit of a GPU ray-tracing
core, in ASAP7 at 1.125 GHz. Rays arrive on two 280-bit ports, are hashed
by instance ID to one of eight slices and wait in bins. When a bin closes,
the unit fetches the instance's descriptor from the core's L1 and sends the
bin as one packet (two header beats, then the rays) on one of two 256-bit
output ports. The top level `rbu_top` holds eight copies of the hardened
partition `rbu_slice`, each with four `fakeram_256x64` SRAMs.

![rbu_top routed](runs/rbu_top_route_16.png)

The picture is the routed `rbu_top` of top route 16 (record
`rbu_top_route_16`): eight slices in two rows facing the spine, with the
input crossbar at the west end, the L1 unit and register block at the
centre and the output lanes at the east end.

## Status

The design is not signed off. Every miss stands in `signoff/pending` with
its figure and cause.

- **Slice.** `rbu_slice` is signed off: `signoff run --record` gave
  SIGNOFF PASS with 27 checks on the layout that `make` builds (setup
  +13.0 ps at SS, hold +3.8 ps at FF, 52.9% utilization, 0.25% IR drop).
- **Top, latest layout.** The newest routed top is top route 16 (record
  `rbu_top_route_16`). Its signoff run (`--record`, commit b1dd4da) ended
  with SIGNOFF OPEN, every check passed and only the throughput goal open.
  Two things weaken those figures.
  - Route 16 was not built by one `make`. Its build folder was a copy of
    route 15's, which holds route 13's placement, tree, route and
    threshold-voltage stage. The request for the second hold round's
    route of every net was written by hand, a restart of the ECO recipe
    was stopped, `5_route.odb` was touched and the stamps were made
    before the third round. A `make` of the ECO from the swap stage has
    not been run.
  - The slices' Liberty views that its signoff read gave setup and hold
    without on-chip variation (record `views_2`). `make flat-sta`, which
    times the slices' own netlists, missed setup by 5.0 ps on the
    crossbar's paths into slice 3, which the top alone passed by 15.3 ps.
- **Views.** Since commit 1fbddf6 every setup and hold value of the
  Liberty views carries the 5% variation, and `make views` holds each one
  to the derated design within 2 ps (Erica-RBU Integration Notes,
  section 1). No top has been laid out and signed off on those views yet.
  Top route 17, `make signoff` on a fresh clone with views whose checks
  carried the variation, was stopped in its hold ECO: after the first
  round setup stood at -114.0 ps and hold at -14.1 ps on the flow's
  extraction, on a clock tree 26.6 ps later at the port registers than
  route 16's (record `rbu_top_route_17`). A `make signoff` on a fresh
  clone of commit 1fbddf6 has not finished.
- **Power.** Idle and quarter-rate power miss their targets (route 16:
  15.4% and 61.5% against 15% and 40%), with the full load taken from
  the bench's earlier window in the start-up.
- **Throughput.** `rays_per_cycle` is 1.540 against the goal of 2.0,
  over 40,000 cycles after the first 16,000 rays (record
  `throughput_window`). Two 256-bit ports with two header beats for each
  16-ray bin bound it at 1.78 (Erica-RBU Specification, section 2.9).

The last `make signoff` on a fresh clone that ran to its end was release
1.0 (commit fbd2ac2, record `release_1`). Its top failed setup, hold and
LVS, and it predates every change above.

## Targets

The table gives each target of the specification against top route 16,
the newest routed top, and the slice that `make` builds. The top's
figures rest on the steps run by hand that the status above lists, and
its signoff timed the slices on views without on-chip variation in their
checks. SRAM figures rest on the typical-only `fakeram_256x64` views, so
they are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slice, routed, SS | 888.88 ps | WNS +13.0 ps, hold +3.8 ps at FF, SIGNOFF PASS (27 checks) | slice signoff `--record` |
| Core clock, top, routed, SS | 888.88 ps | setup +9.2 ps, hold +2.1 ps at FF, both modes; flat with the slices' netlists: setup -5.0 ps on 8 endpoints (open), hold +2.1 ps at FF in both modes | top signoff `--record` at b1dd4da, `make flat-sta` |
| Register clock | 5 ns | passes, in the top's signoff over both clocks | top signoff |
| Clock insertion, slice | 350 ps | 280.0 ps latest, flat (SS) | `make targets` (clock) |
| Clock insertion, top | 590 ps | 556.5 ps, flat (SS) | `make targets` (clock), `make flat-sta` |
| Clock skew | 100 ps | 98.2 ps flat over both levels (SS); port registers 37.3 ps | `make flat-sta`, top signoff |
| SLVT share | at most 25% | slice 13.9%, top 16.0% | `make targets` (slvt) |
| Partition utilization | 53% | 52.9% routed | `make targets` (utilization) |
| Channel width | at most 12 um | 11.952 um | `make targets` (channels) |
| Flops behind clock gates | at least 92% | 99.2% flat | `make targets` (gating) |
| SRAM enabled only with an access | none | held by the RTL assertion in every bench run | signoff bench |
| Header latency | 9 cycles | 7 cycles | signoff bench, `make targets` (bench) |
| Throughput `rays_per_cycle` | 2.0 | 1.540 over 40,000 cycles after the first 16,000 rays, bounded by 1.78 (open); mean of seeds 1 to 100: 1.551 | `make bench` at a8835d6, `test=workload +seed=1` |
| Idle and quarter-rate power | 15% and 40% of full load | both levels' standard cells, flat: idle 15.4% (13.92 of 90.66 mW), quarter rate 61.5% (55.80 mW), both open; full load from the bench's earlier window (2,000 cycles after 2,000 rays) | `make targets` (power) |
| Static IR drop | 3% per rail (0.4% slice, 1.5% top) | top 1.13% VDD, 1.16% VSS; both levels summed and scaled by 1.25 x 2.0 / 1.641: 2.106% VDD, 2.134% VSS (pass); by the factor of the new rate (1.623) they come to 2.24% and 2.27%, computed and not run | signoff `ir`, `make targets` (ir) |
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
| `make views` | the hand-off views of both levels from their final results, without running the flow: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and a pin map, under `build/views/`, checked, and each Liberty view's setup and hold values held to the derated design (`doc/integration.rst`) |
| `make signoff` | `make final`, then side by side `make views`, a full `signoff run` of each level, flat timing, the scan shift simulation, the four-state check and the target checks, each step's output in `build/signoff/steps/`, with a summary of each step |
| `make flat-sta` | flat timing of the top with its eight slices, setup and hold in both modes at SS and FF |
| `make scan-shift` | scan shift simulation through every chain of both levels on the final netlists |
| `make targets` | the project's checks of the targets that `signoff` does not measure |
| `make targets-power-breakdown` | the power runs of `make targets-power` by unit and class, in a table |
| `make xprop` | the four-state reset check |
| `make port-paths` | what each port of both levels reaches before a flop: no gate enable and at most five gate levels |
| `make equiv-fifo` | proof in Yosys (`equiv_induct`) that `rtl/top/rbu_fifo.sv` keeps every register's next state of its RTL before the head change, at the port FIFO's and close queue's sizes; it also checks that the proof fails with the head's enable cut to `in_valid` |

`build/` holds every result and may be a link to a folder elsewhere.
