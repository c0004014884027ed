=========================================================
Top Route Run 12: Spine Density, Tree Net Length, Slews
=========================================================

1 Run
=====

Route 12 carries the changes of record ``rbu_top_place_6``: placement at a
density of 0.40, the tree builder's nets buffered at 70 um, a 100 ps slew
limit on the slices' data inputs in their Liberty views, and the hold
ECO's fallback that keeps the first round's database. It was started by
``make final-rbu_slice abstract-rbu_slice`` and ``make final-rbu_top`` at
commit 8c6452c on 8 threads.

The slice went through its ECO, final and abstract stages again, because
``flow/lib/eco_hold.tcl`` had changed. Its LEF and latency files came out
unchanged, and each Liberty view differs from the one before only by the
756 ``max_transition : 100.0;`` lines. Its GDS was written anew, so the
slice's signoff was repeated with ``--record``: SIGNOFF PASS, 28 checks,
with the recorded figures unchanged. The top went through from its
floorplan, because the views changed.

2 Placement, Tree and Global Route
==================================

The placement repeated the trial of record ``rbu_top_place_6``, section 5,
exactly (placement area 7,312.95 um2, 1,059 repair buffers). At the tree
stage the long-net repair put 7 buffers on the built trees' nets, and the
balance kept one delay buffer ahead of the top's registers::

    [INFO FLW-0988] Clock nets over 70 um: 7 buffers; 9 trunk nets kept.
    [INFO FLW-0917] Top registers at 492.0 ps, slice registers at 483.0 ps, 1 delay buffers at the top.
    [INFO RSZ-0032] Inserted 8105 hold buffers.

=======================================  ==========  ==========  ==========
Figure                                   Route 11    Trial       Route 12
=======================================  ==========  ==========  ==========
Tree stage hold buffers                  7,761       7,903       8,105
Global route overflow, final             28          9           22
Global route setup repair, final WNS     -66.1 ps    -9.4 ps     -121.6 ps
=======================================  ==========  ==========  ==========

The trial is section 3 of record ``rbu_top_place_6``, without the slew
limit. The overflow lies again at the feet of the channel between the
third and fourth columns (x 401 to 446 um, y 102 to 181 um). The global
route's worst setup path ends at the L1 port register,
``u_fetch/port_data[322]``, as in route 11, where the same kind of path
(``u_fetch/port_data[242]``, -66.1 ps at global route) passed by 166.3 ps
on the route stage's extraction (record ``rbu_top_route_11``); this run's
was not yet read on an extraction.

3 Detailed Route and Extraction
===============================

The detailed route ended with no violation (route 11: 2) and wrote its
database at 06:11, about 54 min after the global route::

    [INFO DRT-0199]   Number of violations = 32917.   (then 4,822, 3,622, 174, 23, 1, 1, 0)

The ECO stage's threshold-voltage pass read the route stage's extraction::

    [INFO FLW-0940] ECO start: setup -121.4 ps, hold -16.0 ps, margin 10.0 ps.
    [WARNING FLW-0941] No cell left to swap on the path to u_slice_3/ray_data[56] (-91.3 ps).
    [INFO FLW-0942] ECO end: 2 cells to SLVT, 0 undone; setup -78.2 ps, hold -15.1 ps.

Hold at FF before any hold buffer is -16.0 ps (route 11: -53.9 ps; the
trial: -35.0 ps). Setup at SS is worse than in route 11 (-96.8 ps) and in
the trial (-101.2 ps); the worst paths run from the crossbar into slice
3's ray inputs, as in the trial, and were not read further.

The clock was read on the same extraction by the tree walk of record
``rbu_top_clock_5`` (SS, func):

=======================================  ================  ================  ================
Figure (SS, func, extracted, ps)         Route 11          Trial             Route 12
=======================================  ================  ================  ================
slice clock pins                         241.2 to 253.7    231.7 to 245.8    233.8 to 245.3
top registers                            473.5 to 596.1    471.0 to 574.5    471.4 to 571.5
  standard deviation                     23.8              17.5              17.2
  99th percentile                        580.3             552.8             557.8
port registers from their mean           -28.1, +82.2      -28.7, +68.7      -27.8, +68.4
port registers over 44.4 ps              90                83                91
=======================================  ================  ================  ================

The extraction was also read for slew at SS (``report_check_types
-max_slew``): 234 pins are over their limit, 2 of them slice inputs at
their new 100 ps (``u_slice_3/ray_data[23]`` at 110.0 ps) and the others
over 320 ps, 101 in the crossbar and 56 in the fetch unit. The worst,
``place29258/A`` at 646.4 ps, hangs on a 270 um net from a placement
repair buffer (BUFx3 at x 363 um) to two loads at x 479 um, about 150 um
apart on their pins' box. The hold ECO's first round read::

    [INFO FLW-0960] Before hold ECO round 1, fast: hold -30.4 ps, 341 endpoints below 2.0 ps; setup 130.6 ps.
    [INFO FLW-0975] After setup sizing round 1: worst setup 8.6 ps on the estimate of the changed nets.
    [INFO FLW-0981] After slew sizing round 1: 204 pins over the slew limit on the estimate.
    [INFO FLW-0962] Hold ECO round 1: 399 cells inserted (BUFx2_ASAP7_75t_R 399), 160 cells resized.

The make went on into that round's route of every net, which was stopped
by hand after its first pass (32,959 violations) to end the session. The build folder holds the route stage and the ECO
stage's extraction; the next ``make final-rbu_top`` makes the ECO stage
again from there.

The clock walk's comparison with the tree stage's estimate, and the
balance fix that follows from it, are in record ``rbu_top_clock_6``: the
top's registers came 50.1 ps after the slices' centre.

The L1 port's wires were read on the route stage's database
(``5_4_eco_swap.odb``) by pin, routed length by layer and load. Of the
516 L1 nets (pins on the north edge), 345 run at least 95 um on M7,
straight over the upper slices, and 171 do not. Each of the 171 leaves
its pin on M7 for less than a micron, runs on M6 along the 2.16 um strip
between the slices and the die edge, and comes down a channel on M5 or M3
to a load at the spine's edge, within 10 um in x of its pin for 136
of them. Their distance from the pin to the nearest slice edge decides it:

==============================  =======  ==========  ==========  ==========  ==========  ===========
Pin to slice edge (um)          channel  0 to 10     10 to 20    20 to 30    30 to 40    40 and more
==============================  =======  ==========  ==========  ==========  ==========  ===========
pins that come down a channel   17       44          39          31          37          3
pins that run straight on M7    23       21          40          46          38          177
==============================  =======  ==========  ==========  ==========  ==========  ===========

The global router's guides already take that way: for ``l1_req_addr[7]``
(pin at x 258.24 um over slice 1, load below it at x 258.0 um) the guide
runs on M6 to the channel at x 275.3 um and down it on M5. No M7 wire or
strap lies in the pin's column over the slice. The column of 0.57 um over
a slice has only M7's capacity for a vertical wire, a channel's has M3,
M5 and M7; the router's cost over the slice is not read here, and why it
prefers a detour of twice up to 40 um was not found. 9 of the 171 pins
and 16 of the straight ones lie on M7 tracks that
``flow/rbu_top/strap_tracks.tcl`` obstructs over the upper slices;
``flow/rbu_top/edge_pins.tcl`` now keeps the pins off those tracks
(commit eb5989c; the free tracks on the north edge go from 7,685 to
7,236).

4 Hold ECO
==========

The ECO stage was made again by ``make final-rbu_top`` at commit b766e4b,
which adds the router's retry on a pin without an access point, from the
same route stage (its threshold pass and first round repeated section 3's
figures exactly). The first round routed every net again, to no violation
in 8 passes and 61.7 min on 7 cores::

    [INFO DRT-0199]   Number of violations = 32959.   (then 5,100, 3,581, 221, 6, 1, 1, 0)
    [INFO FLW-0960] After hold ECO round 1, slow: hold 3.5 ps, 0 endpoints below 2.0 ps; setup -2.8 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -10.8 ps, 49 endpoints below 2.0 ps; setup 141.8 ps.

The second round's route of its changed nets stopped on a pin without an
access point once more, on a scan input that the round had not touched.
The retry took that net's wire away and routed again, to no violation in 4
passes::

    [INFO FLW-0962] Hold ECO round 2: 36 cells inserted (BUFx2_ASAP7_75t_R 36), 39 cells resized.
    [ERROR DRT-1231] Pin u_fetch/column_desc\[303\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0996] No access point at u_fetch/column_desc\[303\]$_DFFE_PP_/SE: net net36887 loses its wire and the changed nets are routed again (try 1 of 4).
    [INFO DRT-0199]   Number of violations = 1518.   (then 35, 20, 0)
    [INFO FLW-0960] After hold ECO round 2, slow: hold 2.7 ps, 0 endpoints below 2.0 ps; setup 5.7 ps.
    [INFO FLW-0960] After hold ECO round 2, fast: hold -11.5 ps, 26 endpoints below 2.0 ps; setup 142.9 ps.

The worst endpoint at FF, ``u_lanes/u_port_fifo_1/store[0][866]/SI``, had
the same slack (-11.5 ps) before and after the round, although the
round's repair reported it repaired. The round was run again by hand on
its input (``5_route.odb`` of round 2 and ``5_eco_hold.spef``), with the
path reported after each step. The path, from ``scan_in[37]`` through
``hold43510`` and ``flow_scan_in_37_buffer``, kept its cells through the
repair, but the port's net came out of it at 17.3 fF against the 7.8 fF
of the extraction, and the port's delay (its driving cell) went from 14.9
to 31.6 ps: the endpoint read +13.1 ps with no cell changed on its path,
and the net kept its one load. The repair had tried a move on the net and
undone it, and the undone net was estimated again. With the nets on the
block's ports held (``dont_touch``) through the repair, the same repair put
two buffers on the path (``hold47485``, ``hold47486``), to +12.0 ps with
the port's net at 7.8 fF. Commit 1e5af32 holds the top's port nets so
(``FLOW_ECO_HOLD_PORT_NETS = hold``); route 11's lost repair on the L1
port register, whose path also starts at a port, fits the same cause, but
was not run again.

5 Final Stage and Signoff
=========================

The final stage followed. ``signoff run signoff/rbu_top.toml --record``
(build/signoff/rbu_top, 1 h 7 min, with 7 cores shared with another run)
gave SIGNOFF FAIL with 23 checks passed; routing, lvs and clocks failed
and slack, electrical and goals are open under their pending rows:

=====================================  =====================  =====================
Figure (signoff)                       Route 11               Route 12
=====================================  =====================  =====================
setup, worst of modes and corners      +2.4 ps                +5.7 ps
hold, func at FF                       -15.6 ps, 19           -11.95 ps, 16
hold, func at TT                       -                      -6.1 ps, 1
hold, shift at SS                      -8.4 ps (``rst_n``)    -75.2 ps, 4
hold, shift at FF                      20 endpoints           -48.7 ps, 20
port register skew, func at SS         70.8 ps, 21 over       56.4 ps, 63 over
clock pin slew at TT                   99.4 ps, 1 pin         passes
pins over the slew limit at SS         75                     148
LVS and routing shorts                 1                      0
DRC deck markers                       0                      0
IR drop                                passes                 1.21%
cell area                              7,995.9 um2            8,569.1 um2
=====================================  =====================  =====================

- The ten worst hold paths at FF in func all start at ports:
  ``scan_in[37]`` (section 4), four ``l1_rsp_data`` bits, four
  ``reg_wdata`` bits and ``reg_addr[4]``.
- In shift mode, ``rst_n`` to ``u_reset_tree/u_sync/stage1/D`` misses by
  75.2 ps at SS: the port's delay counts from a register clocked at 427.3
  ps, and the synchroniser's clock comes at 548.8 ps, behind register
  group 19 and the long-net repair's BUFx6f and BUFx3 (record
  ``rbu_top_clock_6``). The hold ECO times the flow's SDC only, so no shift
  path of this kind is repaired.
- The slew misses come from placement repair buffers on long nets
  (``place29279/A`` at 524.4 ps); route 11 had 75.
- The rows for the shorts (LVS and routing), for the routing rules and for
  the clock pin slew at TT had nothing left under them, which fails those
  checks; they were removed from ``signoff/pending``.

``make flat-sta`` (both netlists, flat) and ``make targets`` followed:

=====================================  ====================  ====================
Figure (flat, SS, func)                Route 11              Route 12
=====================================  ====================  ====================
setup                                  -94.3 ps              -13.2 ps, 12
hold, func at FF                       -16.7 ps              -19.9 ps, 195
hold, shift at SS                      -45.0 ps              -61.1 ps, 36
insertion (590 ps)                     594.5 ps              552.9 ps
skew (100 ps)                          159.5 ps              125.0 ps
slice clock pins                       240.9 to 251.9 ps     233.9 to 241.3 ps
top's own registers                    473.6 to 594.5 ps     453.2 to 552.9 ps
=====================================  ====================  ====================

Insertion passes for the first time. The skew runs from slice 5's SRAM
clock to ``u_core_regs/packets_seen[1]``, the latest top register. The
other targets of ``make targets``: utilization (52.9%), channels, SLVT,
gating (99.2% flat), the summed IR drop (2.22% on VDD, 2.20% on VSS, at
most 3%) and the bench pass; power fails at idle (15.5%, 14.11 of 91.27
mW, at most 15%) and at a quarter of the rate (61.5%, at most 40%).

6 Open
======

- Hold: the port paths at FF (section 4's fix is in route 13) and the
  shift-mode paths from ``rst_n``, which the hold ECO does not time.
- Port register skew (56.4 ps): the top's registers came 50.1 ps after the
  slices' centre (record ``rbu_top_clock_6``, fixed in route 13), and the
  latest groups sit behind the long-net repair's buffers.
- Slew: 148 pins, on placement repair buffers' long nets.
- Flat skew (125.0 ps) and flat setup (-13.2 ps).
- The L1 wires' detours through the channels (section 3).
