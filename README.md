# Erica-RBU

Erica-RBU is the instance-ordered ray batching unit of a GPU ray-tracing
core, in ASAP7 at 1.125 GHz. Rays arrive on two 280-bit ports, are hashed
by instance ID to one of eight slices and wait in bins. When a bin closes,
the unit fetches the instance's descriptor from the core's L1 and sends the
bin as one packet (two header beats, then the rays) on one of two 256-bit
output ports. The top level `rbu_top` holds eight copies of the hardened
partition `rbu_slice`, each with four `fakeram_256x64` SRAMs.

![rbu_top routed](runs/release_1_top.png)

The picture is the routed `rbu_top` of the release 1.0 run (record
`release_1`): eight slices (grey) in two rows facing the spine, with the
input crossbar at the west end, the L1 unit and register block at the
centre and the output lanes at the east end (blue flops, green logic,
orange buffers).

## Release 1.0

Release 1.0 is the design as `make signoff` built it from a fresh clone
(record `release_1`, `runs/release_1.rst`). The design is not signed off
as a whole.

- **Closed.** The slice `rbu_slice` is signed off: its full signoff run
  and `signoff run --release` both give SIGNOFF PASS (29 checks), with
  setup +13.0 ps at SS, hold +3.8 ps at FF, 52.9% utilization on a
  13,104 um2 die and 0.25% IR drop. At the top, equivalence, gate-level
  simulation, bench, coverage, mutants, crossings, grid, power, IR
  (1.22% VDD, 1.35% VSS against 1.5%), clock pin slew and the constraint
  checks pass, as do the scan shift simulation and the four-state reset
  check.
- **Open at the top.** Setup misses by 57.8 ps at SS on 9 endpoints, on
  the path from `ray_out0_ready` to a port FIFO's clock-gate enable that
  review row 20 left open. Commit ced69c6 takes the port off that enable,
  and no top has been routed from that RTL yet. Hold misses by
  31.8 ps at FF on 174 endpoints after one round of the hold ECO. Flat,
  the clock reaches the top's registers at up to 679.3 ps against 590 ps
  with 178.5 ps of skew; the port registers' skew is 62.8 ps against
  44 ps, and 135 pins break the slew limit. Signoff's routing check finds
  6 shorts and 13 markers, LVS 2 shorts and the kit's deck 4 markers, all
  where L1 and scan wires over the slices meet the ends of the spine's M7
  straps; the record gives the cause. Since the release, the flow keeps
  signals off those M7 tracks over the slices, and the signoff run of top
  route 9 finds none of these shorts (records `rbu_top_route_8`,
  `rbu_top_route_9`).
  Idle (15.4%) and quarter-rate (61.6%) power and the throughput goal
  (1.641 against 2.0, bounded at 1.78 by the port format) are open.
- The layout is not fit for integration until the top is signed off.
  Every miss stands in `signoff/pending` with its figure and cause.

`make signoff` ran its eight steps in 5 h 34 min: build, views, the
slice's signoff, the scan shift simulation and the four-state check
passed; the top's signoff, `make flat-sta` and `make targets` failed on
the misses above and on quarter-rate and idle power. `signoff run
--release` gives SIGNOFF PASS on the slice and SIGNOFF FAIL on the top.

## Since release 1.0

These changes came after the release; the targets table below still
gives the release run's figures.

- **Port FIFO head (RTL, commit ced69c6).** `ray_outN_ready` no longer
  reaches a clock-gate enable: the head is enabled from flops, and ready
  only selects between the next and the held beat. Every register keeps
  its next state, which `make equiv-fifo` proves in Yosys; review row 20
  and row 26 give the review (record `port_fifo_head`).
- **Top route 9** (record `rbu_top_route_9`, `make final-rbu_top` at
  commit e182303) carries that RTL, M7 kept off the spine straps' tracks
  over the slices, a spacing rule on the clock port's net (record
  `rbu_top_clock_4`) and a hold ECO in two rounds. Its route stage
  converged to no violation in 8 iterations. The path of row 20 is gone;
  the worst setup path is now the crossbar into slice 7's ray inputs
  (-55.4 ps at SS before the hold ECO, -74.7 ps after an ECO round without
  slew buffering). The flow's ECO also buffered nets over the slew limit,
  and the router took those new nets on long detours, which broke setup
  (-1,895 ps) and slew; that buffering is now off. The second hold round
  took hold at FF from -31.3 ps to -6.1 ps (31 endpoints, signoff).
  Flat, the slice clock pins came to 322.4 to 330.4 ps (release: 338.4 to
  362.7 ps) and insertion to 653.8 ps, against 590 ps.
- Route 9's signoff run (SIGNOFF FAIL, 22 checks passed): hold passes at
  SS and TT and misses by 6.1 ps at FF; IR (1.32%) passes; the release
  run's shorts and deck markers at the strap ends are gone, and the
  kit's deck finds no marker; the ECO's routes of every net left 5 new
  shorts on M6 into four slices (LVS 2); the port registers' skew is
  91.5 ps against 44 ps.
- **Top route 10** (record `rbu_top_route_10`, `make final-rbu_top` at
  commit 2f45db3) keeps route 9's placement, tree and route and runs the
  ECO again. Each hold round now first sizes cells on failing setup paths
  on the extracted parasitics. Its signoff run (`--record`) passes setup
  at the top in both modes (+0.8 ps at SS), and LVS and routing find no
  short. Hold misses by 9.1 ps at FF on 170 endpoints, because the second
  round's route of its changed nets stops on DRT-1231 and routes every net
  again. That route also ends with 183 router violations, which leave two
  M6 spacing markers at the clock trunk's root, at the die's centre.
  Most of those violations, and both DRT-1231 stops, lie where the L1
  wires come down the channel between the third and fourth columns
  into the port FIFOs, where the route stage's global routing also left
  its overflow of 34. Slew misses on 61 pins and port skew is
  89.8 ps. IR is 1.09%. Flat, setup misses by 57.8 ps on the crossbar's
  wire into slice 7, which the top's own signoff passes on the slice's
  Liberty view.
- **Flow changes after route 10.** The top's clock tree nets route on M4
  to M7 with a wire model to match, and its registers are balanced to the
  centre of the slices' clock window, with one-register gates delayed
  (record `rbu_top_clock_5`). The hold ECO sizes up the drivers of nets
  over the slew limit (commit 3b2609d).
- **Top route 11** (record `rbu_top_route_11`, `make final-rbu_top` at
  commit f778bba, its ECO stage made again at ed11fc6) carries both. Its
  hold ECO's second round stopped on DRT-1231 again and was stopped by
  hand; the final stage was made from the first round's database. Its
  signoff run (`--record`) gives SIGNOFF FAIL with 22 checks passed: setup
  passes (+2.4 ps at SS); hold misses by 15.6 ps at FF on 19 endpoints,
  mostly the L1 port register, whose clock comes 67 ps after the mean
  arrival that its port delay counts from; port skew is 70.8 ps with 21
  registers over (route 10: 89.8 ps, 189); 75 pins miss the slew limit and
  one clock pin the TT clock slew; the kit's DRC deck finds no marker; one
  M6 short into slice 6, left from the route stage, fails LVS and routing.
  Flat, insertion came to 594.5 ps (route 10: 650.6 ps) and skew to 159.5
  ps (175.2 ps), and setup misses by 94.3 ps on a slice input that the
  crossbar reaches with 306 ps of slew.
- **Flow changes after route 11** (record `rbu_top_place_6`). The top
  places at a density of 0.40 (was 0.60), which spreads the port FIFOs out
  of the congested foot of the channel between the third and fourth
  columns; the clock tree builder's nets are buffered at 70 um; the hold
  ECO abandons a second round whose route stops on DRT-1231 and keeps the
  first round's database; and the slices' Liberty views carry a 100 ps
  slew limit on their data inputs, within which their scalar setup and
  hold values stay within about 20 ps of the flat timing. A trial of the first two to the route stage's extraction gave
  a global route overflow of 9 (route 11: 28), a detailed route with no
  violation (2), and the top's registers at 471.0 to 574.5 ps (473.5 to
  596.1 ps).
- Top route 12 (record `rbu_top_route_12`, `make` at commit 8c6452c)
  carries all four. Its detailed route ended with no violation. On the
  route stage's extraction hold at FF is -16.0 ps before any hold buffer
  (route 11: -53.9 ps), setup at SS is -78.2 ps after the threshold-
  voltage pass, on the crossbar's paths into slice 3, and the top's
  registers lie at 471.4 to 571.5 ps. Its ECO stage was made again at
  commit b766e4b: both hold rounds routed to no violation, the second
  after the new retry on a pin without an access point. Its signoff run
  (`--record`) gives SIGNOFF FAIL with 23 checks passed: setup passes
  (+5.7 ps at SS); no short is left, and the clock pin slew at TT passes;
  hold misses by 12.0 ps at FF in func mode on 16 port paths, whose
  repair the ECO's estimate of the port's net had undone, and by 75.2 ps
  in shift mode on `rst_n` into the reset synchroniser, which the ECO does
  not time; port skew is 56.4 ps with 63 registers over; 148 pins miss
  the slew limit. Flat, insertion passes for the first time (552.9 ps),
  skew is 125.0 ps and setup misses by 13.2 ps.
- **Flow changes after route 12.** Where the hold ECO's route of its
  changed nets stops on a pin without an access point (DRT-1231), the net
  on that pin loses its wire and the route runs again, up to four times at
  the top, before the round is abandoned (commit b766e4b). The clock
  balance times the slice clock pins on the trunk's extracted wire, whose
  capacitance is 30% below the tree builder's model: on route 12 the
  top's registers came 50.1 ps after the slices' centre, where the
  estimate had said 12.8 ps (record `rbu_top_clock_6`, commit eb5989c).
  The same commit gives the long-net repair of the tree's nets the tree's
  own buffer and keeps the L1 pins off M7 tracks that are obstructed over
  the slices. The hold ECO holds the top's port nets out of its repair
  (commit 1e5af32).
- Top route 13 (record `rbu_top_route_13`, `make final-rbu_top` at
  commit 1e5af32) carries these. On its route stage's extraction the
  top's registers sit 2.4 ps after the slices' centre (route 12: 50.2
  ps), global routing's setup repair ends at +0.5 ps (-121.6 ps) with an
  overflow of 11 (22), and the detailed route leaves one M2 spacing
  marker at slice 3's edge, which the ECO's route clears. After the hold
  ECO, signoff (`--record`: SIGNOFF FAIL, 22 checks passed, the DRC deck
  clean) passes setup and hold in func mode at every corner,
  the first run to do so; hold misses only on `rst_n` in shift mode (5.1
  ps); port skew is 65.5 ps, set by the L1 port register's deepest gate;
  56 pins miss the slew limit, worst the cloned gates' test enables; LVS
  and routing find nothing. Flat, hold in func mode, insertion (558.7 ps)
  and skew (99.4 ps) pass, and setup misses by 16.5 ps on a ray input.
- **Flow changes after route 13** (record `rbu_top_route_14`). The hold
  ECO drives clock gates flat whose port registers sit more than 30 ps
  after the port registers' mean (their buffers go, the gate becomes
  ICGx8DC), puts repeaters at most 60 um apart on the nets still over the
  slew limit after sizing, and times the shift mode's reset hold in its
  repair (commit 577708f). A route of the changed nets that leaves
  violations now takes the fallback, a route of every net at the top, and
  the rules taken off for that route go back on before the database is
  written (commit ca48bb9).
- Top route 14 (record `rbu_top_route_14`) is route 13's placement, tree
  and route with that hold ECO. Its second round's route of the changed
  nets left 324 violations, and that database was routed again in full,
  as the new fallback does, to no violation. Its signoff run (`--record`)
  ends with SIGNOFF OPEN, 25 checks passed, the first top run with no
  failed check: setup (+3.7 ps) and hold (+0.5 ps at FF) pass in both
  modes at every corner, and the DRC deck, LVS, routing and IR (1.16%)
  pass. Open: port skew on one register (63.2 ps, below the one late gate
  that the ECO did not drive flat; route 13: 62 registers), the clock pin
  slew at TT on one flattened gate (64.7 ps on 20 pins), 41 slew pins led
  by the cloned gates' test enable, and the throughput goal. Flat, hold
  in func mode, insertion (559.1 ps) and skew (99.8 ps) pass; setup
  misses by 20.8 ps on a ray input, timed from the flat mean arrival.
- **Flow changes after route 14** (record `rbu_top_route_15`). The hold
  ECO counts the port registers as signoff counts them, scan ports
  included: route 14's one register over the port-skew bar is a scan
  chain's last flop on `scan_out[38]`, which the ECO had never timed.
  The gates that it drives flat are ICGx5, split by place at 18
  registers. Nets over the slew limit with more than 8 loads are split by
  place into groups behind a BUFx4f each, a net from an input port gets
  a buffer toward its pin, and the slew steps work 20 ps inside the
  limit (commits 2c35839, 67dd70a, fda2f76). `make flat-sta` now sets
  the clock gates' test-enable case before it reads the SDC in shift
  mode: route 14's flat shift-mode hold miss (-42.3 ps) came from a
  reference register chosen while the gated registers were unclocked.
- Top route 15 (record `rbu_top_route_15`) is route 13's placement,
  tree, route and swap stage with that hold ECO. Its signoff run
  (`--record`) ends with SIGNOFF OPEN, 26 checks passed: setup (+6.0
  ps) and hold (+2.1 ps) in both modes at every corner, port skew (38.5
  ps against 44.4 ps), clock pin slew (39.7 ps at TT), the DRC deck, LVS,
  routing and IR (1.13% VDD, 1.16% VSS) pass. Open: one slice input 0.1
  ps over its 100 ps slew limit (`u_slice_7/desc_data[173]`, a net with
  72 um on M3), and the throughput goal. Flat, hold in both modes and
  insertion (559.4 ps) pass; setup misses by 14.0 ps on input ports,
  timed from the flat mean arrival, and skew by 1.1 ps (101.1 ps).
  `make targets`: every target passes but the clock target (the same
  skew) and power (idle 15.3%, quarter rate 61.5%).
- **Flow changes after route 15** (record `rbu_top_route_16`). The hold
  ECO takes the slices' inputs 10 ps inside their 100 ps slew limit, drives
  flat the gates of any register later than 545 ps, and repairs the
  inputs' setup from the flat reference, 25 ps after the top's own
  (commit 0ca1d79). A round whose route of the changed nets fails now
  leaves the route of every net to `flow/lib/eco_reroute.tcl`, in a
  session of its own: in the round's own session that route ended with
  exactly the failed route's 1,218 violations (commit 03aa21d). The top
  runs a third round (commit c6e2ccd).
- Top route 16 (record `rbu_top_route_16`) is route 13's placement,
  tree, route and swap stage with that hold ECO. Its signoff run
  (`--record`) ends with SIGNOFF OPEN, 27 checks passed: every check
  passes, and the only open item is the throughput goal, which stays open
  with its derivation. Setup +9.2 ps, hold +2.1 ps, port skew 37.3 ps,
  clock pin slew 50.1 ps at TT, no pin over a slew limit (worst slice
  input 94.5 ps), IR 1.13% VDD and 1.16% VSS, and the DRC deck, LVS and
  routing pass.
  Flat, hold in both modes, insertion (556.5 ps) and skew (98.2 ps) pass;
  setup misses by 5.0 ps on 8 paths from the crossbar into slice 3's ray
  inputs, which the top alone passes on the slice's view by 15.3 ps.
  `make targets`: every target passes but power (idle 15.4%, quarter
  rate 61.5%); the clock target passes again.
- **Throughput window (testbench, commit a8835d6, record
  `throughput_window`).** The bench measures
  `rays_per_cycle` over 40,000 cycles once 16,000 rays have entered, past
  the start-up, and fails when the rays held in the unit change over the
  window by more than 2% of the rays sent. Seed 1 gives 1.540 and seeds 1
  to 100 a mean of 1.551 with a standard deviation of 1.0% (Erica-RBU
  Specification, section 2.9). The IR factor at this rate is 1.623, and the power
  ratios of the routed runs above, taken in the start-up window, have not
  been measured in this window.
- The top is not signed off: signoff leaves only the throughput goal
  open, but `make flat-sta` misses setup by 5.0 ps and the power targets
  are missed. Power needs RTL changes and a new layout of both levels.

## Targets

The table gives each target of the specification against the measured
figure of the release run (record `release_1`): the full `signoff` run of
each level, `make flat-sta` and `make targets`, all from `make signoff` on
a fresh clone. The run was made at commit fbd2ac2 (section 1 of the
record). SRAM figures rest on the typical-only `fakeram_256x64` views, so
they are estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Core clock, slice, routed, SS | 888.88 ps | WNS +13.0 ps, hold +3.8 ps at FF, SIGNOFF PASS (29 checks) | slice signoff | fbd2ac2 |
| Core clock, top, routed, SS | 888.88 ps | WNS -57.8 ps, 9 endpoints, TNS -324.7 ps; hold -31.8 ps at FF, 174 endpoints (open); flat with the slices' netlists: setup -71.5 ps, hold -30.9 ps in func and -50.4 ps in shift (open) | top signoff, `make flat-sta` | fbd2ac2 |
| Register clock | 5 ns | not measured apart: the top's signoff run reports setup over both clocks, 9 endpoints missing, the worst on `clk` | top signoff | fbd2ac2 |
| Clock insertion, slice | 350 ps | 280.2 ps latest, flat (SS) | `make targets` (clock) | fbd2ac2 |
| Clock insertion, top | 590 ps | 679.3 ps, flat (SS), open; the slice clock pins at 338.4 to 362.7 ps (route 6: 266.7 to 277.5 ps) | `make targets` (clock), `make flat-sta` | fbd2ac2 |
| Clock skew | 100 ps | slice 54.3 ps; flat over both levels 178.5 ps at SS (open), set by the top's own registers at 500.8 to 679.3 ps | signoff, `make flat-sta` | fbd2ac2 |
| SLVT share | at most 25% | slice 13.9%, top 15.6%, both routed | `make targets` (slvt) | fbd2ac2 |
| Partition utilization | 53% | 52.9% routed | `make targets` (utilization) | fbd2ac2 |
| Channel width | at most 12 um | 11.952 um, routed top | `make targets` (channels) | fbd2ac2 |
| Flops behind clock gates | at least 92% | 99.2% flat; alone, not judged: top 95.6%, slice 91.1% | `make targets` (gating) | fbd2ac2 |
| SRAM enabled only with an access | none | held by the RTL assertion in every bench run | signoff bench | fbd2ac2 |
| Header latency | 9 cycles | 7 cycles | signoff bench, `make targets` (bench) | fbd2ac2 |
| Throughput `rays_per_cycle` | 2.0 | 1.540 over 40,000 cycles after the first 16,000 rays, bounded by 1.78 (open); mean of seeds 1 to 100: 1.551 | `make bench`: bench `test=workload +seed=1` in both levels' signoff runs | a8835d6 |
| Idle and quarter-rate power | 15% and 40% of full load | both levels' standard cells, flat: idle 15.4% (13.93 of 90.45 mW), quarter rate 61.6% (55.75 mW at 0.406 rays a cycle), both open; the top draws 13.24 mW of the idle figure (route 5: idle 9.6%, quarter 50.8%); full load from the 2,000-cycle window after 2,000 rays, the quarter rate a quarter of its figure | `make targets` (power), `runs/power_breakdown_1.rst` | fbd2ac2 |
| Static IR drop | 3% per rail (0.4% slice, 1.5% top) | slice 0.25% VDD, 0.24% VSS; top 1.22% VDD, 1.35% VSS, on one checkerboard bump array; summed and scaled by 1.25 x 2.0 / 1.540 = 1.623 (rate of commit a8835d6): 2.39% VDD, 2.58% VSS (pass) | signoff `ir`, `make targets` (ir), `runs/rbu_top_grid_1.rst` | fbd2ac2 |
| Mutants | 26 of 30, 14 of 20 | top 26 and 19, slice 27 and 19 | signoff mutants | fbd2ac2 |
| Coverage | 90% lines and branches | top 99.8% and 99.6%, slice 99.6% and 99.6% | signoff coverage, in CI | fbd2ac2 |

The throughput target of two rays a cycle cannot be met through two
256-bit ports with two header beats for each bin of 16 rays, which bounds
the figure at 2 x 16 / 18 = 1.78. The Erica-RBU Specification (section 2.9)
gives the derivation and the losses. The reference model predicts 1.648
for the RTL's shared input queue (`runs/model.rst`).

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
| `make views` | the hand-off views of both levels from their final results, without running the flow: GDS, LEF, Liberty at three corners, netlists, SPEF, SDC of each mode and a pin map, under `build/views/` and checked (`doc/integration.rst`) |
| `make signoff` | `make final`, `make views`, a full `signoff run` of each level, flat timing, the scan shift simulation, the four-state check and the target checks, with a summary of each step |
| `make flat-sta` | flat timing of the top with its eight slices, setup and hold in both modes at SS and FF |
| `make scan-shift` | scan shift simulation through every chain of both levels on the final netlists |
| `make targets` | the project's checks of the targets that `signoff` does not measure |
| `make targets-power-breakdown` | the power runs of `make targets-power` by unit and class, in a table |
| `make xprop` | the four-state reset check |
| `make port-paths` | what each port of both levels reaches before a flop: no gate enable and at most five gate levels |
| `make equiv-fifo` | proof in Yosys (`equiv_induct`) that `rtl/top/rbu_fifo.sv` keeps every register's next state of its RTL before the head change, at the port FIFO's and close queue's sizes; it also checks that the proof fails with the head's enable cut to `in_valid` |

A trial of `.ci/run` on a fresh clone with an empty HOME, of commit
bdfc642, passed its eight steps in 23.2 minutes while top route 9's ECO
and signoff runs shared the machine. Later commits change only
documents, run records and `signoff/pending`.

`build/` holds every result and may be a link to a folder elsewhere.
