=====================================================
Top Route Run 11: Clock Tree Layers, ECO and Signoff
=====================================================

1 Run
=====

Route 11 carries the clock changes of record ``rbu_top_clock_5`` (the
tree's own nets on M4 to M7 with an M4 and M5 wire model, the top's
registers balanced to the centre of the slices' window, one-register
gates delayed) and the ECO's slew sizing of commit 3b2609d. It was
started by ``make final-rbu_top`` at commit f778bba on 8 threads from
route 10's placement. The slice went through its ECO, final and abstract
stages again and wrote its database and views out unchanged in content,
and its signoff run was repeated on the new GDS (SIGNOFF PASS, 28 checks,
figures unchanged). The run was stopped in the hold ECO's first round and
resumed the next day by ``make final-rbu_top`` at commit ed11fc6, which
ran the ECO stage again from the route stage (section 4). The second
round was stopped by hand, the final stage was made from the first
round's database (section 5), and the top was signed off with
``--record`` (section 6).

2 Tree Stage and Global Route
=============================

The tree stage reproduced the trial of record ``rbu_top_clock_5``::

    [INFO FLW-0977] Slice clock pins 172.8 to 258.3 ps below the slice pin, centre 215.5 ps.
    [INFO FLW-0978] Top registers at 486.0 ps, 31 early register groups delayed by one buffer.
    [INFO FLW-0978] Top registers at 486.4 ps, 25 early register groups delayed by one buffer.
    [INFO FLW-0978] Top registers at 486.8 ps, 5 early register groups delayed by one buffer.
    [INFO FLW-0978] Top registers at 486.9 ps, 3 early register groups delayed by one buffer.
    [INFO RSZ-0032] Inserted 7761 hold buffers.

On the placement estimate, read with the tree's wire model, the slice
pins are at 284.0 to 285.2 ps and the top's registers at 501.8 to
551.8 ps (mean 518.9 ps), with the port registers 18.0 ps before and
31.5 ps after their mean, as in the trial. The global route stage left
an overflow of 28 (route 10: 34) and ended its setup repair at -66.1 ps
on ``u_fetch/port_data[242]``, the L1 port register, which is new as the
worst path::

    Total          8654585       2590612           29.93%             6 /  7 / 28
        final |      26 |     100 |       13 |      2 |    10 |    +0.0% |  -66.067 |   -72439.3 |      -66.1 |      1 | u_fetch/port_data\[242\]$_DFFE_PP_/D

3 Detailed Route and Extraction
===============================

Detailed routing took 45 min 36 s and stopped at 2 violations, both
one M6 short of ``net1439`` to slice 6 and to VDD at (416.9, 95.7) um,
at the foot of the channel between the third and fourth columns::

    [INFO DRT-0199]   Number of violations = 34900.   (then 6,172, 4,972, 407, 31, 4, 4, 2, ... 2)

The clock was read on the route stage's database with the ECO stage's
extraction (``5_eco.spef``), at SS in func with the 5% late derate, by the
same tree walk as in record ``rbu_top_clock_5``. The port registers are
the 2,213 that the walk finds from the ports.

===================================  ================  ================  ================
Figure (SS, ps)                      Route 9,          Route 11,         Route 11,
                                     extracted         estimate          extracted
===================================  ================  ================  ================
``clock_port_buffer/A``              64.4              62.1              46.0
``flow_register_root/A``             156.1             188.8             159.3
slice clock pins                     324.2 to 332.6    284.0 to 285.2    241.2 to 253.7
top registers                        473.2 to 653.8    501.8 to 551.8    473.5 to 596.1
top registers, mean                  571.4             518.9             513.8
port registers from their mean       -88.1, +79.9      -18.0, +31.5      -28.1, +82.2
port registers over 44.4 ps          277               0                 90
===================================  ================  ================  ================

On M4 to M7 the trunk is now faster than its model: the slice pins come
30 to 44 ps before the estimate, where route 9's came 48 to 56 ps after
it. The latest of the top's registers is at 596.1 ps, 6 ps over the
590 ps insertion limit (route 9: 653.8 ps), and the port registers over
their limit fell from 277 to 90. Below their pins the slices clock their
SRAMs at 193.4 ps and their registers at 221.8 to 279.5 ps (record
``rbu_top_clock_5``), so they now sit at about 435 to 533 ps, ahead of
the top's registers, because the balance aimed at the estimated slice
pins. The flat window would then be about 435 to 596 ps, about 161 ps
wide; the flat clock script was not run on this run. The wire model of the
trunk therefore has to follow the layers that its nets take on M6 and M7,
which were not read here.

The threshold-voltage pass and the hold ECO's first reading disagree on
setup at SS, -96.8 ps against -46.7 ps, both on the L1 port register's
inputs (``u_fetch/port_data``), and were not compared further. Hold at FF
starts at -54.7 ps with 787 endpoints below 2 ps (route 10: -66.4 ps and
1,527)::

    [INFO FLW-0942] ECO end: 0 cells to SLVT, 0 undone; setup -96.8 ps, hold -53.9 ps.
    [INFO FLW-0974] Before setup sizing round 1: worst setup -46.7 ps, margin 5.0 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -54.7 ps, 787 endpoints below 2.0 ps; setup 99.0 ps.

The first hold round is the first flow run of the slew sizing. It sized
38 drivers in three passes and left 59 of 70 pins over the limit on the
estimate, 15 of them on nets from a port, and it took 1,799 hold buffers
(route 10: 2,806)::

    [INFO FLW-0980] Before slew sizing round 1: 70 pins over the slew limit.
    [INFO FLW-0984] Slew sizing pass 0: 16 drivers, 16 sized up.
    [INFO FLW-0984] Slew sizing pass 1: 12 drivers, 12 sized up.
    [INFO FLW-0984] Slew sizing pass 2: 11 drivers, 10 sized up.
    [INFO FLW-0981] After slew sizing round 1: 59 pins over the slew limit on the estimate.
    [INFO FLW-0975] After setup sizing round 1: worst setup 5.2 ps on the estimate of the changed nets.
    [INFO FLW-0962] Hold ECO round 1: 1799 cells inserted (BUFx2_ASAP7_75t_R 1799), 35 cells resized.

The round's route of every net reached 36,802 and then 6,492 violations
in its first two passes, and the run was stopped there, so the round's
figures after its route were not reached.

4 Hold ECO
==========

The resumed ECO stage read setup at SS and hold at FF on the route
stage's extraction as before (section 3). Its first round sized 26 cells
for setup and 38 drivers for slew, put in 1,799 hold buffers and routed
every net again, to 2 violations after 27 passes in 47 min 20 s, the M6
short of the route stage (section 3)::

    [INFO DRT-0199]   Number of violations = 36802.   (then 6,492, 5,195, 409, 64, 6, 6, 2, ... 2)
    [WARNING FLW-0966] Hold ECO route left 2 violations (5_eco_hold_drc.rpt).
    [INFO FLW-0960] After hold ECO round 1, slow: hold 0.2 ps, 1 endpoints below 2.0 ps; setup 1.8 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -15.1 ps, 70 endpoints below 2.0 ps; setup 118.2 ps.

The round's extraction was timed by hand at FF in func against the route
stage's (every endpoint below 40 ps of slack). Of the 19 endpoints still
under 0 ps, 15 are the L1 port register's inputs, and most are where they
were before the round: ``u_fetch/port_data[374]`` went from -15.6 to -15.1
ps. On that path the input delay counts from the core's mean clock
arrival (303.3 ps at FF), and the port register's clock comes at 370.7 ps,
67 ps later. Its path has the same cells before and after the round (three
hold buffers from the earlier stages and the input buffer): the round
added nothing there, although its repair reported every endpoint at 2.0
ps or more at its end::

    final |       0 |     434 |            0 |    +0.1% |   2.003 |   0.000 | u_lanes/u_port_fifo_1/store[0][5]$_DFFE_PP_/SI

Why the round left these endpoints was not found. The hold repair alone,
run again by hand on the round's input database and extraction with the
flow's margins (2 ps hold, 20 ps setup), but without the setup and slew
sizing that come before it in the round, found the same 787 endpoints,
put in 433 buffers and left ``u_fetch/port_data[374]`` at +8.9 ps in its
own view; the same with the extraction read again after
``global_route -start_incremental`` gave the same. Which step of the
flow's round lost that repair was not found. The setup margin does not
explain it either: read in the ECO's order (extraction, then
constraints, then the propagated clock) on the round's input database,
the path into ``u_fetch/port_data[374]`` has +185.4 ps of setup at SS.
The L1 port register's worst setup path, into ``u_fetch/port_data[328]``
(-46.7 ps), spends 111.2 ps on its port's own net, one of the L1 wires
that leave their track (section 7).

The second round ran with commit 440f003, which routed again every net
with an M1 to M3 wire over a cell of a changed net: 118 changed nets and
2,793 more over 481 cells. The router still found no access point at the
pin of routes 9 and 10::

    [INFO FLW-0962] Hold ECO round 2: 47 cells inserted (BUFx2_ASAP7_75t_R 47), 12 cells resized.
    [INFO FLW-0986] Hold ECO: 2793 more nets routed again, whose wires lay over 481 cells of the changed nets.
    [ERROR DRT-1231] Pin u_lanes/u_port_fifo_1/store\[0\]\[835\]$_DFFE_PP_/D does not have access point
    [WARNING FLW-0965] No access point at u_lanes/u_port_fifo_1/store\[0\]\[835\]$_DFFE_PP_/D: every net is routed again (53058 wires removed).

The route of every net that followed went from 41,987 to 11,921 and
10,798 violations in its first three passes (the first round's: 36,802,
6,492, 5,195) and was stopped there. Commit 440f003 was reverted
(bea8433), and the flow now abandons such a round and keeps the first
round's database (``FLOW_ECO_HOLD_FALLBACK = keep``, commit 59a8105).

5 Final Stage
=============

Stopping the second round's make removed ``5_route.odb``, which held the
first round's database; it was put back from a byte-identical copy taken
before the stop. The final stage was then made by the flow's own ORFS
targets on the build folder (``do-5_route.sdc do-finish do-gds``, 8
threads), as ``make`` would have made it after a round kept by
``FLOW_ECO_HOLD_FALLBACK = keep``. The stage sums of the build folder
were not rewritten, so the next ``make`` makes the ECO and final stages
again.

The picture is route 11's final database, drawn by ``flow/lib/report.tcl``
and ``flow/lib/picture.py`` (flops blue, logic green, buffers orange). The
port FIFOs form the dense block in the spine from the foot of the channel
between the third and fourth columns eastwards, x 410 to 530 um.

.. image:: rbu_top_route_11.png

6 Signoff
=========

``signoff run signoff/rbu_top.toml -j 8 --out build/signoff/rbu_top
--record`` (52 min)::

    SIGNOFF FAIL rbu_top (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical, goals

===================================  ==================  ==================
Figure (signoff)                     Route 10            Route 11
===================================  ==================  ==================
setup, worst at SS                   +0.8 ps             +2.4 ps
hold at FF, func                     -9.1 ps, 170        -15.6 ps, 19
hold in shift, SS and TT             pass                -8.4 and -4.9 ps
port skew at SS                      89.8 ps, 189 over   70.8 ps, 21 over
clock pin slew at TT                 68.1 ps, 1 pin      99.4 ps, 1 pin
slew pins at SS                      61                  75
LVS and routing shorts               0                   1 (VDD, net1439)
routing markers                      2 (M6 spacing)      2 (the M6 short)
kit's DRC deck                       4 (M6.S.1)          0
standard-cell area                   8,068.8 um2         7,995.9 um2
===================================  ==================  ==================

The drc check fails only on its pending row, which no marker matches any
more; the row is removed. The short is the route stage's (section 3). The
latest port register is ``u_lanes/u_port_fifo_0/out_data[245]`` at 552.9
ps against the mean 482.1 ps at SS, and its clock pin also has the slew
of 99.4 ps at TT, at the spine's east end. The worst slew pin is
``hold25751/A`` (445.8 ps at SS) on a net from an L1 port. The recorded
power figure went from 30.6 to 153.3 mW: signoff now adds the 15.35 mW of
each slice's own run, as its note says.

``make flat-sta`` on the final stage: setup -94.3 ps at SS in func (117
endpoints), from ``u_crossbar/select_bus1[7]`` into slice 7's ray queue,
where an OA21x2 drives 55.7 fF to the slice pin with 306 ps of slew and
the slice's input hold buffer then takes 371 ps (record
``rbu_top_place_6``, section 5); hold -16.7 ps in func and -45.0 ps in
shift; insertion 594.5 ps and skew 159.5 ps. ``make targets`` was stopped
after its clock step to free the build folder for the next run; its
utilization, channels, SLVT (top 18.2%) and gating steps passed, and its
clock step gave the slice clock pins at 240.9 to 251.9 ps, the top's
registers at 473.6 to 594.5 ps (mean 513.6 ps), insertion 594.5 ps
against 590 ps and skew 159.5 ps against 100 ps, from slice 4's SRAM
clock (435.0 ps) to ``u_fetch/column_desc[1377]``.

7 Open
======

- The congestion at the foot of the channel between the third and fourth
  columns, and the clock's long nets through it: record
  ``rbu_top_place_6`` tried a lower placement density and a length limit
  on the tree's nets, which routed with no violation.
- The L1 wires. On the first round's routed database 329 of the 580 nets
  of the L1 port, whose pins lie on the north edge, run at least 95
  um on M7, straight down their track over the upper slices; the other 251
  come down the channels on M5 and detour through the spine, as
  ``l1_rsp_data[247]`` does, 228.6 um from its pin at x 242.4 um to a load
  103 um below it, whose input then sees 445.8 ps of slew at SS. That
  pin's track is one that ``flow/rbu_top/strap_tracks.tcl`` obstructs over
  the upper slices (x 242.16 to 242.83 um, y 178.74 to 279.18 um), and 17
  of the 251 pins lie on such tracks, which ``flow/rbu_top/edge_pins.tcl``
  does not avoid; why the other 234 leave their tracks was not found. South
  pins: 96 of 148 run straight, and 45 of the others lie at x 250 to 300
  um.
- The second ECO round's DRT-1231 on the port FIFO flop's pin.
- The L1 port register's late clock, which sets the hold misses at FF.
- The trunk's wire model (section 3).
