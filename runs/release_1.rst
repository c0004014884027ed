=====================================================
Release 1.0 Run: make signoff on a Fresh Clone
=====================================================

1 Run
=====

The release run is ``make signoff`` on a fresh clone of commit 6e32906,
with an empty build folder and an empty HOME, on the flow's 8 threads. It
built both levels from the RTL to GDS and their hand-off views, ran a full
``signoff run`` of each level, and then the project's own checks. Its top
is top route 7 in the run table, and its slice repeats slice route 4.

During the top's detailed routing, before the top's ECO stage began, the
clone was moved forward to commit fbd2ac2 (08:40), which changes only the
hold ECO's route (``flow/lib/eco_hold.tcl``, ``flow/rbu_top/eco.mk`` and
the line of ``flow/rbu_top/config.mk`` that reads it). Without it the
top's hold ECO stops on DRT-1231, as it did on copies of routes 5 and 6
(record ``hold_eco_1``). The slice's ECO stage had run the script of
6e32906 and found no hold miss, so it wrote its database through
unchanged (FLW-0961), as the new script does. The release commit adds to
fbd2ac2 only this record, the other run records, the README, the run
table and ``signoff/pending``; ``git diff --stat fbd2ac2`` lists no file
under ``rtl/``, ``constraints/``, ``flow/``, ``mk/``, ``scripts/``,
``tb/`` or ``signoff/*.toml``.

2 Steps
=======

``make signoff`` started at 07:03:48 and ended at 12:37:37 (5 h 33 min
49 s)::

    signoff: 5 passed, 3 failed

===================  =======  ================  =====================================================
Step                 Verdict  Ended             Content
===================  =======  ================  =====================================================
build                passed   about 10:40       slice to GDS and abstract by 07:57; top to GDS
views                passed   about 10:42       GDS, LEF, Liberty at three corners, netlists, SPEF, SDC
signoff-rbu_slice    passed   10:55 or earlier  SIGNOFF PASS, 29 checks
signoff-rbu_top      FAILED   about 11:58       SIGNOFF FAIL, section 4
flat-sta             FAILED   about 12:04       four sessions failed, section 5
scan-shift           passed   about 12:10       every chain of both levels
xprop                passed   about 12:11       four-state reset check
targets              FAILED   12:37             2 of 8 checks failed: clock, power
===================  =======  ================  =====================================================

The top's stages: synthesis to the tree 07:57 to 08:12, global route to
08:39, detailed route to 09:31 (47 min 47 s), threshold-voltage ECO to
09:33, hold ECO to 10:27 (its route 45 min 57 s), fill, GDS and reports to
10:33. Several runs shared the machine during the run: the route 6 hold
ECO trials and the route 8 trial on 6 threads, ``signoff run --release``
on 4 threads, a CI trial on 4 threads; these slowed it.

3 Slice
=======

The slice came out of routing with slice route 4's placed cell count
(26,960). Its ECO stage swapped two cells where
route 4 swapped one (a leaf clock buffer for setup, a driver for slew), so
setup at SS is +13.0 ps against +11.1 ps::

    [INFO FLW-0940] ECO start: setup 6.5 ps, hold 3.3 ps, margin 10.0 ps.
    [INFO FLW-0943] clkbuf_leaf_40_clk_regs to BUFx12_ASAP7_75t_SL: u_close_queue/next_inst[6]$_DFFE_PP_/D from 6.5 to 13.0 ps.
    [INFO FLW-0952] Moved 1 drivers to SLVT for slew.
    [INFO FLW-0961] No endpoint misses hold: 5_route.odb is 5_4_eco_swap.odb unchanged.
    SIGNOFF PASS rbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  =====================
Figure                          Release run
==============================  =====================
die                             130.464 x 100.440 um (13,104 um2)
utilization                     52.9%
placed cells                    26,960
setup WNS (SS)                  +13.0 ps
hold WNS (FF)                   +3.8 ps
clock latency, mean / skew      247.4 ps / 54.3 ps
clock pin slew                  27.1 ps
IR drop                         0.254%
power (workload)                15.35 mW
==============================  =====================

4 Top
=====

The top's flow, from the release run's logs::

    [INFO FLW-0908] Slice 130.464 x 100.440 um, top 562.194 x 281.340 um (1.998:1), spine 76.14 um.
    [INFO FLW-0944] Cloned 400 clock gates from 56 gates of the top's registers.
    [INFO RSZ-0032] Inserted 7403 hold buffers.                  (tree stage)
    Total          8730351       2562709           29.35%             2 /  0 /  5      (global route)
    [INFO DRT-0199]   Number of violations = 32636.   (then 5,450, 4,501, 370, 94, ... 14; 47 min 47 s, peak 18.9 GB)
    [INFO FLW-0940] ECO start: setup -94.7 ps, hold -58.9 ps, margin 10.0 ps.
    [WARNING FLW-0941] No cell left to swap on the path to u_lanes/u_port_fifo_0/_4230__clone_331/ENA (-94.7 ps).
    [INFO FLW-0952] Moved 1076 drivers to SLVT for slew.
    [INFO FLW-0960] Before hold ECO, fast: hold -60.5 ps, 810 endpoints below 0.0 ps; setup 93.2 ps.
    [INFO FLW-0962] Hold ECO: 1383 buffers inserted (BUFx2_ASAP7_75t_R 1383), 0 cells resized.
    [INFO FLW-0968] Hold ECO: every net routed again (51364 wires removed).
    [INFO DRT-0199]   Number of violations = 33174.   (then 5,516, 4,748, 321, 85, ... 13; 45 min 57 s, peak 20.4 GB)
    [INFO FLW-0960] After hold ECO, slow: hold -7.5 ps, 1 endpoints below 0.0 ps; setup -58.6 ps.
    [INFO FLW-0960] After hold ECO, fast: hold -31.1 ps, 147 endpoints below 0.0 ps; setup 92.0 ps.

Its full signoff run, from ``make signoff``::

    SIGNOFF FAIL rbu_top (not signed off): 21 passed; failed: macros, record; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, faults

The macros check failed only on the pending row of route 6's abstract
mismatch, which this run, made on the final abstract, cleared; the record
check failed because setup and hold moved from route 6's recorded figures.

==============================  =====================  =====================
Figure                          Route 6                Release run (route 7)
==============================  =====================  =====================
placed cells                    50,274                 51,341
cell area (um2)                 7,798                  7,871
SLVT share                      16.4%                  15.6%
global routing overflow         15                     5
router violations               18 (6 at the clk pin)  13
setup WNS / endpoints (SS)      -11.1 ps / 5           -57.8 ps / 9
hold WNS / endpoints (FF)       -51.3 ps / 1,111       -31.8 ps / 174
port register skew (SS)         87.0 ps                62.8 ps
clock pin slew (TT)             met                    28.6 ps, met
slew, pins over 320 ps (SS)     112, 458.7 ps          135, 482.7 ps
IR drop, VDD / VSS              1.29% / 1.41%          1.22% / 1.35%
LVS shorts                      3                      2
routing shorts / markers        5 / 20                 6 / 13
deck markers                    8                      4
==============================  =====================  =====================

Setup now misses on the path of review row 20: ``ray_out0_ready``, an
input port with 355 ps of the period spent outside the unit, through the
port FIFO's pop to a clone of the head register's clock gate. Route 6
missed on the lanes' own ``east_valid`` flop into the same gates. Row 20
left this path to be judged on the next routed top, and this run judges
it: the head register is to load from flops alone, an RTL change.

Hold at FF misses on 174 endpoints after one ECO round, the worst
``l1_rsp_data[364]`` into the L1 port register: the round inserted 1,383
buffers and then routed every net again, which moved the wires that the
repair had timed.

The shorts, routing markers and deck markers all lie where an L1 or scan
wire over a slice meets the end of one of the spine's M7 straps. Those
straps end at the last M8 strap they meet: the VDD straps 80 nm below the
upper slices, the VSS straps 72 nm above the lower slices. A signal on
such an M7 track has no legal way into the spine, since the strap takes
M7 and the slice takes M6. Route 6's markers lie at the same straps, and
this run was made on the final slice abstract, so the early abstract of
route 6 was not their cause.


5 Project checks
================

``make flat-sta`` (both levels' final netlists and SPEF, flat) failed all
four sessions:

======  ======  =========================  ==========================  =================
Mode    Corner  Setup                      Hold                        Clock
======  ======  =========================  ==========================  =================
func    SS      -71.5 ps, 62 endpoints     -3.0 ps, 1 endpoint         insertion 679.3 ps, skew 178.5 ps
func    FF      +87.4 ps                   -30.9 ps, 187 endpoints     skew 145.9 ps
shift   SS      +688.9 ps                  -50.4 ps, 17 endpoints      insertion 679.3 ps, skew 178.5 ps
shift   FF      +791.7 ps                  -44.4 ps, 129 endpoints     skew 145.9 ps
======  ======  =========================  ==========================  =================

The worst setup endpoint is the port FIFO clone gate's enable of section
4 (``u_lanes/u_port_fifo_0/_4230__clone_331/ENA``); the worst hold in
shift at SS is the reset synchronizer's first stage,
``u_reset_tree/u_sync/stage1``, at -18.3 ps.

The flat clock script of ``make targets`` reports where the insertion
went::

    note slice clock pins 338.4 to 362.7 ps from the clk port
    note u_slice_0  pin 338.4 ps from the clk port, its sinks 194.1 to 279.6 ps below the pin
    note top's own sinks 500.8 to 679.3 ps, mean 582.8 ps, 9723 sinks
    FAIL insertion 679.3 ps at u_fetch/column_desc[1419]$_DFFE_PP_/CLK, at most 590
    pass insertion inside a slice 280.2 ps at u_slice_2/u_age/open_time_q[231]$_DFFE_PP_/CLK, at most 350
    FAIL skew 178.5 ps, u_fetch/column_desc[129]$_DFFE_PP_/CLK to u_fetch/column_desc[1419]$_DFFE_PP_/CLK, at most 100

Route 6 put the slice clock pins at 266.7 to 277.5 ps and the top's own
sinks at 417.6 to 572.8 ps. The whole tree is 70 to 100 ps slower. Two
changes of the trunk came after route 6: the port's own net lost the
trunk's double-width rule (26a58e2), and the double width was kept to M6
and M7 (0a5b509), since the deck bars an even multiple of the minimum
width on M4, so any part of the trunk routed below M6 has the minimum
width. The trunk's layers in this run were not read, and neither change's
cost has been measured.

``make scan-shift`` and ``make xprop`` passed. ``make targets`` (one line
of each kind, paths left out):

::

    pass utilization 52.9%, target 53% within 2 points
    pass u_slice_0  | u_slice_1    11.952 um, at most 12
    pass rbu_slice  SLVT  13.9% (3740 of 26960 cells), at most 25%
    pass rbu_top    SLVT  15.6% (8030 of 51341 cells), at most 25%
    pass flat, 8 slices          99.2% (53033 of 53485 flops), at least 92%
    FAIL insertion 679.3 ps at u_fetch/column_desc[1419]$_DFFE_PP_/CLK, at most 590
    FAIL skew 178.5 ps, u_fetch/column_desc[129]$_DFFE_PP_/CLK to u_fetch/column_desc[1419]$_DFFE_PP_/CLK, at most 100
    note rbu_slice_workload: 6.611 mW in standard cells
    note rbu_slice_quarter: 3.896 mW in standard cells
    note rbu_slice_idle: 0.086 mW in standard cells
    note rbu_top_workload: 37.563 mW in standard cells
    note rbu_top_quarter: 24.577 mW in standard cells
    note rbu_top_idle: 13.239 mW in standard cells
    FAIL idle 13.93 mW of 90.45 mW at full load, 15.4%, at most 15%
    FAIL quarter 55.75 mW of 90.45 mW at full load, 61.6%, at most 40%
    pass VDD  (0.254% + 1.215%) x 1.523 = 2.238%, at most 3%
    pass VSS  (0.239% + 1.349%) x 1.523 = 2.420%, at most 3%
    pass run.test=workload,seed=1.log: header latency 7 cycles over 21 headers, at most 9
    targets: 2 of 8 checks failed

The power figures are flat sums: eight slices and the top. Against the
figures of record ``power_breakdown_1`` (route 5 and slice route 3: full
load 71.34 mW, quarter 36.25 mW, idle 9.6%), full load rose by 19.1 mW,
and idle now fails: the top alone draws 13.24 mW when no ray moves, in
its clock tree and registers. The top's tree is also 70 to 100 ps
slower (above); the breakdown by unit and class of this run was not made,
so the cause of the rise is not yet known.


6 Release bars
==============

``signoff run --release`` ran on each level in the same clone, each with
its own output folder, while ``make signoff`` went on:

::

    SIGNOFF PASS rbu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL rbu_top (not signed off): 21 passed; failed: macros, routing, drc, lvs, slack, clocks, electrical, goals, record; not applicable: frozen, antenna, rebuilt, faults

The slice meets the release bars. The top fails them: with ``--release``
the pending rows do not count, so every open item of its signoff run is a
failure, and the macros and record checks fail as in that run.

