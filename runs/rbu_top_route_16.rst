==========================================================================
Top Route Run 16: Slice Inputs inside Their Limit, the Route in Its Session
==========================================================================

1 Run
=====

Route 16 is route 13's placement, clock tree, route and threshold-voltage
stage with the hold ECO of commits 0ca1d79, 03aa21d and c6e2ccd
(section 3). Its build folder was a copy of route 15's, which holds route
13's stages up to ``5_4_eco_swap.odb`` and its extraction
``5_eco.spef``. The hold rounds, the route of every net and
``do-5_route.sdc`` were run with the commands of the ECO recipe in
``mk/flow.mk`` (``flow_run``, 8 threads), ``make`` made the stamps, and
``make final-rbu_top`` made the final stage. The slice's ECO, final and
abstract stages reran on the new scripts: its LEF, latency files and
Liberty views came out byte for byte the same.

2 Route 15's Misses, Read Again
===============================

Slew. Route 15's ECO took its margin off the design's limit alone
(``set_max_transition`` on the design, 300 ps), while a slice input's
limit comes from the slice's view (100 ps, ``flow/lib/abstract.tcl``) and
stood without margin. Route 15's final database, timed alone on its own
extraction, read the signoff figure exactly::

    u_slice_7/desc_data[173]              100.00  100.14   -0.14 (VIOLATED)
    u_slice_4/ray_data[163]               100.00   99.52    0.48 (MET)
    u_slice_6/ray_data[166]               100.00   98.00    2.00 (MET)
    u_slice_4/desc_data[219]              100.00   96.72    3.28 (MET)

Its driver, a BUFx12 (SLVT), put out 28.4 ps; the 74 um of wire, 72 um
on M3, made the rest. Nineteen more slice inputs lay between 90 and 100
ps.

Flat skew. On route 15's swap stage, the stage that the ECO's first
round times, ``u_fetch/column_desc[1781]`` below clone 171 arrived at
554.3 ps. The ECO's own gates on the leaf net above clone 171 took it to
559.4 ps on the final database, against the slices' earliest sink at
458.2 ps. Clones 172, 308, 317, 326 and 335 had registers between 548.6
and 555.1 ps, and no selection of the ECO looked at them, since none of
their registers is on a port path.

Flat setup. Timed alone on route 15's final database, the path from
``ray_in1_inst[23]`` into ``u_crossbar/u_skid_1/head_slice[2]`` read
+10.5 ps at SS, and -14.0 ps flat: the flat reference stood 24.5 ps
after the top's own on that path. With every maximum input delay on
``clk`` raised by 24.5 ps, the top alone read -14.0 ps on that path and
failed on 31 endpoints, all of them among the flat misses.

3 Changes
=========

- **Slice inputs inside their limit** (``eco_slew_pins`` in
  ``flow/lib/eco_hold.tcl``, ``FLOW_ECO_SLEW_PIN_MARGIN`` = 10): a pin
  whose own limit lies below the design's is taken 10 ps inside it. The
  pins are read from the 2,000 worst slacks of the slew report
  (``FLOW_ECO_SLEW_PIN_COUNT``); where that list ends inside the margin
  the ECO stops (FLW-1037, seen once with a count of 30). On route 15's
  swap stage this selected 22 slice inputs beside the 243 pins over the
  design's limit.
- **Gates of late registers driven flat** (``FLOW_ECO_CLOCK_LATEST`` =
  545 in ``flow/rbu_top/eco.mk``): the gate of any register later than
  545 ps on the first round's timing is driven flat and split as the
  port registers' gates are. The bar is the slices' earliest sink on
  route 15 (458.2 ps) plus the 100 ps skew limit, less the 5.1 ps by
  which the ECO's own gates moved clone 171 and some room.
- **Inputs timed from the flat reference** (``flow/rbu_top/eco_flat.tcl``,
  ``FLOW_ECO_FLAT_INPUT_OFFSET`` = 25): for the ECO's setup repair every
  maximum input delay on ``clk`` is raised by the 24.5 ps of section 2.
  The written SDC is read back for the budgets, so none is stated twice.
- **The route of every net in a session of its own**
  (``flow/lib/eco_reroute.tcl``, commit 03aa21d; section 4).
- **A third hold round** at the top (``FLOW_ECO_HOLD_ROUNDS`` = 3, commit
  c6e2ccd; section 4).

Each new setting was seen to stop the ECO on a bad value, on a folder of
links to route 15's swap stage::

    [ERROR FLW-1034] FLOW_ECO_FLAT_INPUT_OFFSET is 'late', not an offset in ps.
    [ERROR FLW-1038] FLOW_ECO_SLEW_PIN_MARGIN is '-1', not a margin in ps.
    [ERROR FLW-1039] FLOW_ECO_SLEW_PIN_COUNT is '0', not a count of pins.
    [ERROR FLW-1046] FLOW_ECO_CLOCK_LATEST is 'soon', not an arrival in ps.

and ``flow/lib/eco_reroute.tcl`` stopped on a request that names no
round::

    [ERROR FLW-1049] The route request reads 'round two', not a hold round.

4 Hold ECO
==========

The first round, on route 13's swap stage::

    [INFO FLW-1004] Clock ECO: 2218 port registers on clk, mean 485.5 ps; 167 later than 30.0 ps after it, below 7 gates.
    [INFO FLW-1044] Clock ECO: 9723 registers on clk; 6 more gates with a register later than 545.0 ps.
    [INFO FLW-1036] Flat inputs: 1117 maximum input delays on clk raised by 25 ps.
    [INFO FLW-0960] Before hold ECO round 1, slow: hold -12.8 ps, 42 endpoints below 2.0 ps; setup -73.6 ps.
    [INFO FLW-0975] After setup sizing round 1: worst setup -19.4 ps on the estimate of the changed nets.
    [INFO FLW-1028] Slew clusters: 14 nets over the slew limit with more than 8 loads or on a port, 39 buffers.
    [INFO FLW-1011] Slew buffering: 48 nets over the slew limit, 77 repeaters at most 60 um apart.
    [INFO FLW-0962] Hold ECO round 1: 608 cells inserted (BUFx16f_ASAP7_75t_R 1 BUFx2_ASAP7_75t_L 52 BUFx2_ASAP7_75t_R 484 BUFx2_ASAP7_75t_SL 22 BUFx3_ASAP7_75t_L 2 BUFx4f_ASAP7_75t_R 39 ICGx5_ASAP7_75t_SL 8), 131 cells resized.
    [INFO DRT-0199]   Number of violations = 33672.   (then 4,911, 3,831, 245, 25, 1, 1, 0)
    [INFO FLW-0960] After hold ECO round 1, slow: hold 13.9 ps, 0 endpoints below 2.0 ps; setup -14.3 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -3.7 ps, 57 endpoints below 2.0 ps; setup 122.8 ps.

The six new gates were clones 171 (8 registers), 172 (29, split 14 and
15), 308, 317, 326 and 335 (18 each). The setup figures of the ECO here
include the flat offset of the inputs.

The second round sized for setup (-14.4 to +5.0 ps on the estimate) and
slew, put 9 cluster buffers, 3 repeaters and 54 hold buffers. Its
route of the 205 changed nets stopped twice on a pin without an access
point (DRT-1231: ``u_lanes/u_port_fifo_1/store[0][491]/SE`` and
``store[0][1022]/D``), and the third try stayed at 1,218 violations from
its fourth pass to its last (2,298, 1,258, 1,244, 1,218, ...). The
fallback of commit ca48bb9 then routed every net again in the same
session. That route started at 34,611 violations and also ended at
exactly 1,218, 657 of them shorts, spread over the spine::

    [WARNING FLW-1019] Hold ECO round 2: the route of the changed nets left 1218 violations; every net is routed again (59815 wires removed).
    [WARNING FLW-0966] Hold ECO route left 1218 violations (5_eco_hold_drc.rpt).

Route 14's second-round database had been routed in full in a session of
its own, and ended with none. Commit 03aa21d therefore moves the
fallback out of the round: the round writes its database with the
non-default rules back on, and a request, and the recipe runs
``flow/lib/eco_reroute.tcl`` after each round, which routes every net
from its guide, extracts, and reports. The request for round 2 was
written by hand on the database that the round had written, whose wires
the script removes, and the script was run with the recipe's command::

    [INFO FLW-1050] Hold ECO round 2: every net routed again (59815 wires removed).
    [INFO DRT-0199]   Number of violations = 33803.   (then 5,146, 4,182, 271, 13, 0)
    [INFO FLW-1053] After the route of every net, round 2, slow: hold 12.7 ps, setup 8.2 ps.
    [INFO FLW-1053] After the route of every net, round 2, fast: hold 0.7 ps, setup 157.2 ps.

That route took 37.5 minutes. On its final stage the timing groups of
signoff (``--only timing``) passed setup (+8.4 ps), hold (+1.0 ps at FF),
port skew (37.3 ps at SS) and clock pin slew (50.1 ps at TT), and found
one pin over the slew limit at SS: ``place30561/A`` at 322.4 ps against
320 ps, on a net from a BUFx4 (SLVT) that the route of every net had
taken over 193.2 um with 120 vias for 90.4 um between its pins. The
second round had timed that net on the first round's wires. Commit
c6e2ccd adds a third round at the top, which repairs on the extraction
of the second round's route and routes only the nets it changes::

    [INFO FLW-0974] Before setup sizing round 3: worst setup 1.1 ps, margin 5.0 ps.
    [INFO FLW-0960] Before hold ECO round 3, fast: hold 0.7 ps, 9 endpoints below 2.0 ps; setup 132.2 ps.
    [INFO FLW-0975] After setup sizing round 3: worst setup 7.4 ps on the estimate of the changed nets.
    [INFO FLW-0962] Hold ECO round 3: 14 cells inserted (BUFx2_ASAP7_75t_R 9 BUFx2_ASAP7_75t_SL 3 BUFx4f_ASAP7_75t_R 2), 18 cells resized.
    [INFO FLW-0963] Hold ECO: 65 nets to route again.
    [INFO DRT-0199]   Number of violations = 620.   (then 28, 13, 1, 1, 0)
    [INFO FLW-0960] After hold ECO round 3, slow: hold 12.8 ps, 0 endpoints below 2.0 ps; setup 7.4 ps.
    [INFO FLW-0960] After hold ECO round 3, fast: hold 2.0 ps, 0 endpoints below 2.0 ps; setup 132.2 ps.
    [INFO FLW-1048] No route of every net asked for: 5_route.odb unchanged.

The third round took 22 minutes.

Because ``make`` makes the stamps from the ECO's inputs, a stamp made
after a round has written ``5_route.odb`` makes the recipe start again
from the swap stage. One such start, after the route of every net, was
stopped in its first round, before it wrote a database; the rerouted
``5_route.odb`` was then touched, and for the third round the stamps were
made first.

=========================================  ===================  ===================
Figure (flow, on each round's extraction)  Route 15             Route 16
=========================================  ===================  ===================
hold at FF after round 1                   -3.4 ps, 31 < 2 ps   -3.7 ps, 57 < 2 ps
hold at FF after round 2                   +1.9 ps, 1 < 2 ps    +0.7 ps, 9 < 2 ps
hold at FF after round 3                   -                    +2.0 ps, 0 < 2 ps
setup at SS after the last round           +6.1 ps              +7.4 ps (inputs
                                                                from the flat
                                                                reference)
hold buffers, rounds 1 to 3                506, 61              484, 54, 9
gates driven flat, gate copies             7, 7                 13, 8
slew buffers (clusters, repeaters)         46, 65               50, 83
routes of every net                        1 (round 1)          2 (round 1, and
                                                                after round 2)
router violations after the ECO            0                    0
=========================================  ===================  ===================

5 Final Stage and Signoff
=========================

The final stage followed (53,380 cells without taps, 8,527.5 um2 of cell
area, 487 clock gates; route 15: 53,395, 8,528.6 um2 and 486). The
slice's signoff was repeated on its rewritten GDS with ``--record``
(SIGNOFF PASS, 27 checks). The timing groups of the top's signoff were
run alone on the final stage (``--only timing``); they passed everything
and failed only on the pending slew row, which had nothing left under
it, so ``signoff/pending`` lost that row (commit b1dd4da).
``signoff run signoff/rbu_top.toml -j 8 --record`` was then run in the
run's own checkout at that commit.

It ended with SIGNOFF OPEN, 27 checks passed: every check that it makes
passes, setup, hold, clocks, electrical, the DRC deck, LVS, routing, IR,
levels and mutants among them, and the one item open is the throughput
goal (1.641 against 2.0), which stays open with its derivation. Lock,
frozen, antenna, rebuilt, faults and record are not applicable in that
checkout. Its figures were written to ``runs/signoff.csv``::

    SIGNOFF OPEN rbu_top (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================================  =====================  =====================
Figure (signoff)                       Route 15               Route 16
=====================================  =====================  =====================
setup, every mode and corner           passes (+6.0 ps)       passes (+9.2 ps)
hold, both modes, every corner         passes (+2.1 ps)       passes (+2.1 ps)
port register skew, func at SS         38.5 ps                37.3 ps
port register skew, func at TT / FF    33.5 / 31.2 ps         32.3 / 30.0 ps
clock pin slew at TT (60 ps)           39.7 ps                50.1 ps
pins over the slew limit, SS/TT/FF     1 / 0 / 0              0 / 0 / 0
worst slice input slew at SS           100.1 ps               94.5 ps
IR drop, VDD / VSS (1.5%)              1.13% / 1.16%          1.13% / 1.16%
checks passed                          26                     27
=====================================  =====================  =====================

- The worst setup path at SS ends at a slice input,
  ``u_crossbar/select_bus1[3]`` to ``u_slice_3/ray_data[24]`` (+15.3
  ps); the worst overall is the scan output ``scan_out[31]`` (+9.2 ps).
- The clock pin slew at TT rose from 39.7 to 50.1 ps, at
  ``u_lanes/u_port_fifo_0/store[0][1027]``, one of the registers of the
  port FIFO gates driven flat by the new bar (18 registers each).

6 Flat Timing and Targets
=========================

``make flat-sta`` ran on the final stage:

=====================================  ====================  ====================
Figure (flat)                          Route 15              Route 16
=====================================  ====================  ====================
setup, func at SS                      -14.0 ps, 37          -5.0 ps, 8
hold, func at SS / FF                  +12.9 / +2.1 ps       +12.8 / +2.1 ps
hold, shift at SS / FF                 +12.9 / +2.1 ps       +12.8 / +2.1 ps
insertion, func at SS (590 ps)         559.4 ps              556.5 ps
skew, func at SS (100 ps)              101.1 ps              98.2 ps
=====================================  ====================  ====================

- No input path misses flat setup any longer. The eight misses run from
  the crossbar into slice 3's ray inputs, such as
  ``u_crossbar/select_bus1[3]`` to ``u_slice_3/u_ray_queue/data_q[1560]``
  (-5.0 ps), a path that the top alone times on the slice's view at +15.3
  ps. Inside the slice that path runs through 185 ps of input and hold
  buffers, and its capture clock through 215 ps of the slice's tree; the
  5% derate on both is 20.0 ps, close to the 20.3 ps between the two
  figures, so the view may have been written without the derate. That
  was not checked in this run.
- The flat skew passes: the latest sink is at 556.5 ps (route 15: 559.4
  ps below clone 171, now driven flat).

``make targets`` followed on the record run's bench logs. Every target
passes but power: the clock target passes for the first time since route
14 (insertion 556.5 ps, 280.0 ps inside a slice, skew 98.2 ps), as do
utilization (52.9%), channels (11.952 um), SLVT (13.9% and 16.0%),
gating (99.2% flat), IR at the exact factor (2.106% VDD, 2.134% VSS
against 3%) and header latency (7 cycles). Power stays open, unchanged by
the ECO: idle 15.4% (13.92 of 90.66 mW) and a quarter of the rate 61.5%
(55.80 mW), against 15% and 40%.

7 Open
======

- Flat setup into slice 3's ray inputs (-5.0 ps), where the slice's view
  and its netlist differ by about 20 ps (section 6).
- Power at idle and at a quarter of the rate, unchanged by the ECO.
- The throughput goal, 1.641 against 2.0.
- The in-session fallback of routes 14 and 15 (commit ca48bb9) was never
  taken at the top before this run; its first use failed as section 4
  shows, and its replacement was run here by hand on round 2's database.
  A ``make`` of the ECO from the swap stage, which would take both
  routes in the recipe's order, was not run.
