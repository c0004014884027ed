===============================================
Top Route Run 6: Port Paths, Trunk and New Grid
===============================================

1 Run
=====

Run 6 is the first top built from the RTL of commit 4d43e13, in which no
port of either level reaches a clock-gate enable or more than five gate
levels before a flop (record ``port_paths``). It also carries the slice
trunk and cloned gates of record ``rbu_top_clock_3``, the checkerboard
bump array and upper grid of record ``rbu_top_grid_1``, clocks routed on
every layer, and slice route 4's larger outline. The top was placed and
routed with an abstract of slice route 4 written from its placement (the
same outline and pins), and was finished, merged and signed off with that
run's final views. The stages ran by hand through the flow's own ORFS
targets on 8 threads, as the make targets run them.

::

    [INFO FLW-0908] Slice 130.464 x 100.440 um, top 562.194 x 281.340 um (1.998:1), spine 76.14 um.
    [INFO FLW-0944] Cloned 417 clock gates from 56 gates of the top's registers.
    [INFO FLW-0950] Slice clock trunk on 9 nets, spine at 140.535 um.
    [INFO RSZ-0032] Inserted 7792 hold buffers.

The first global route kept dropping the tree builder's spacing rule from
one cloned gate's root net at a time, about 6 minutes each, to clear
overflow at the port FIFOs in the spine's east end. It was stopped after
30 minutes, and the trees are now built without that rule (commit
21e5704). The next global route took 6 min 38 s and ended with an overflow
of 15 after repair. Detailed routing took 50 min 24 s (route 5: 1 h 47 min)
and ended at its 30-iteration limit with 18 violations::

    32129, 5129, 4390, 309, 58, 43, 42, 42, 41, ... 39, 26, 26, 18

Six of them lie at the ``clk`` port's M5 and M7 pin, where the double-width
rule of the trunk also covered the port's own net. That net keeps the
default rule from commit 26a58e2 on. The other 12 are the shorts and
spacing markers at the slices' edges of section 4. (This record first put
all 18 at the clock pin; a later reading of the router's report,
``5_route_drc.rpt``, corrected it.)

The ECO stage, on slice route 4's timing views, swapped one cell for setup
and 1,204 net drivers for slew::

    [INFO FLW-0940] ECO start: setup -46.5 ps, hold -51.3 ps, margin 10.0 ps.
    [INFO FLW-0943] flow_register_delay_0 to BUFx2_ASAP7_75t_SL: u_slice_7/ray_data[10] from -46.5 to -20.2 ps.
    [INFO FLW-0952] Moved 1204 drivers to SLVT for slew.
    [INFO FLW-0942] ECO end: 1 cells to SLVT, 0 undone; setup -11.1 ps, hold -47.3 ps.

The setup swap is the register branch's delay buffer, a clock cell that
moves every top register: the stage counted the ``clk`` port as a data
launch. It now starts a path's launch at a data port only (commit 647c1fa).

2 Clock
=======

``make targets-clock``'s script, flat over both levels with extracted
parasitics, func mode at SS::

    note slice clock pins 266.7 to 277.5 ps from the clk port
    note u_slice_0  pin 275.7 ps from the clk port, its sinks 194.1 to 279.6 ps below the pin
    note top's own sinks 417.6 to 572.8 ps, mean 511.0 ps, 9723 sinks
    pass insertion 572.8 ps at u_fetch/column_desc[1749]$_DFFE_PP_/CLK, at most 590
    pass insertion inside a slice 280.3 ps at u_slice_2/u_age/open_time_q[231]$_DFFE_PP_/CLK, at most 350
    FAIL skew 155.1 ps, u_crossbar/u_skid_1/head_slice[1]$_DFFE_PP_/CLK to u_fetch/column_desc[1749]$_DFFE_PP_/CLK, at most 100

The trunk holds the eight slice pins within 10.8 ps, and the insertion
limit is met. The skew is set by the top's own registers, which spread
over 155 ps against 87 ps on the placement estimate. Compared register by
register and link by link with the tree stage's estimate, extraction moves
a scan link's capture-to-launch skew by up to 60 ps at FF (27 ps at the
1st and 99th percentiles), where the slice's links moved by at most
7.2 ps. The register branch's trees below the cloned gates are longer
than a slice's, and the estimate does not hold for them. The 10 ps hold
margin at the tree stage therefore left hold misses below.

3 Results
=========

The figures come from the full signoff run (SS for setup, FF for hold,
extracted parasitics) and the flow's report of ``6_final``.

==============================  ====================  ====================
Figure                          Route 5               Route 6
==============================  ====================  ====================
die (um2)                       150,962               158,167
cells (no fill or taps)         51,879                50,274
cell area (um2)                 7,512                 7,798
SLVT share                      12.9%                 16.4%
global routing overflow         1                     15
router violations               0                     18 (6 at the clk pin)
setup WNS / endpoints (SS)      -144.1 ps / 105       -11.1 ps / 5
hold WNS / endpoints (FF)       -122.3 ps / 6,789     -51.3 ps / 1,111
output hold (FF)                -11.2 ps              met
slew, pins over 320 ps (SS)     596, 693 ps           112, 458.7 ps
flat insertion (SS)             870.7 ps              572.8 ps
flat skew (SS)                  408.0 ps              155.1 ps
port register skew (SS)         217.5 ps              87.0 ps
clock pin slew (TT)             165.1 ps              met
IR drop, VDD / VSS              1.81% / 1.92%         1.29% / 1.41%
flat setup / hold (SS / FF)     -172.2 / -177.9 ps    -70.4 / -52.4 ps
==============================  ====================  ====================

Route 5's IR figures come from the old model of two bump grids, one for
each rail; route 6's from one checkerboard array, which has half the bumps
of each rail (record ``rbu_top_grid_1``).

The setup misses end on a port FIFO gate's enable from the lanes' own
``east_valid`` flop; the hold misses are scan links inside the lanes.

4 Shorts
========

The router's own check reported 12 of its 18 violations here. Signoff's
routing and LVS checks, which read the routed database with the final
abstract and GDS of slice route 4, find::

    fail rules/Short/M7: 3 in .../routing/violations.txt: VDD and l1_rsp_data[200] at 199.440 178.637 um, ...
    fail rules/Short/M6: 4 in .../routing/violations.txt: VDD and scan_in[6] at 177.296 101.264 um, VSS and l1_rsp_data[16] at 26.832 179.856 um, inst:u_slice_0 and l1_rsp_data[16] ...
    fail shorts: 3 shorts: VDD to l1_rsp_data[200] to l1_rsp_data[234] to l1_rsp_data[390], l1_rsp_data[426] to the inside of u_slice_3, VSS to l1_rsp_data[16]

Every one lies at a slice's spine-facing edge (y 101.3 um for the lower
row, 178.6 to 179.9 um for the upper), on the M7 straps' ends and on V6
cuts, and touches an L1 or scan net that crosses the slices. Two changes
of this run meet there: the abstract on which the top was routed, written
from the slice's placement, whose obstruction ends 0.43 um short of the
routed slice's at the far edge, and the M7 straps over the slices that the
new grid moved. Which of the two causes the shorts was not found in this
run. Record ``rbu_top_route_8`` finds the cause: spine M7 straps that end
within 0.1 um of the slices' edges, on the tracks that the L1 and scan
wires take over the slices. The abstract was not the cause.

The kit's deck, in 331 of 1,653 windows, found 8 markers: M4.S.1 (2) and
M4.W.3 (4) on the trunk's double-width M4 near the root and one net beside
a strap, and M7.AUX.3 (2) on an L1 wire at the upper slices' edge. The deck
bars an M4 width of an even multiple of its minimum, so the trunk keeps its
double width to M6 and M7 from commit 0a5b509 on. The macro check finds the
abstract that the top was routed on different from the final one in its
obstructions only. The full run ends::

    FAIL  drc          3 of 6 items passed, 2488 s
    PASS  mutants      2 of 2 items passed, 1867 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rbu_top (not signed off): 20 passed; failed: macros, routing, ir, drc, lvs, slack, clocks, record; open: electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The ``ir``, ``record`` and part of the ``clocks`` and ``slack`` failures
are pending rows of route 5 that nothing fails under any more (IR drop,
output hold, clock pin slew, the record), and those rows were removed.
The summed drop at the exact factor passes: (0.254% + 1.290%) x 1.523 =
2.351% on ``VDD`` and (0.239% + 1.405%) x 1.523 = 2.505% on ``VSS``
(``make targets-ir``).

``make views`` then built and checked every hand-off view of slice route 4
and top route 6 in about 7 minutes on 2 threads (GDS, LEF, Liberty at three
corners, netlists, SPEF, SDC of both modes and the pin map), the top's
slow view with a mean register arrival of 464.30 ps.

5 Open
======

Setup (5 endpoints), hold (1,111 endpoints at FF), port skew, signal slew
on 112 pins, flat skew and the shorts stand in ``signoff/pending``. The
hold misses call for the hold ECO on the routed database and for a clock
estimate that holds on the register branch, the skew for the top's own
registers to be built inside the slices' window.

