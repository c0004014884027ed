=====================================================================
Top Placement Run 6: Spine Density and the Built Trees' Long Nets
=====================================================================

1 Cause
=======

In top routes 10 and 11 the hold ECO's second round could not route its
changed nets: the router found no access point at a port FIFO flop's pin
(DRT-1231, ``u_lanes/u_port_fifo_1/store[0][835]/D`` in route 11, the same
pin as in the route 9 trial), and the route of every net that follows it
stopped at 183 violations in route 10, 141 of them in the spine between
x 350 and 460 um. Route 11's global route left its overflow of 28 in the
same stretch.

The cells of route 11's global route were counted in 10 um bins over the
spine (``5_1_grt.odb``, standard cells only). The spine is about a fifth
full, but the two port FIFOs sit in x 410 to 530 um at 60 to 78% of each
bin, under the wires from the crossbar into slice 7's inputs and from the
L1 pins. The router's violations of route 10's second round lie at that
cluster's west edge and in the band above it (x 390 to 450 um, y 150 to
170 um), where the wires of 2,426 nets cross.

The same stretch slows the clock. On route 11's route stage the clock was
read at SS in func by the tree walk of record ``rbu_top_clock_5``, once on
the placement estimate with the tree's wire model and once on the ECO
stage's extraction (``5_eco.spef``). Each net built by the tree builder
was binned by its routed length, read from the database:

===============  ======  ===================================  ================
Routed length    Nets    Wire delay, extracted less estimate  Worst slew (ps)
===============  ======  ===================================  ================
below 40 um      2,270   at most 4.0 ps (median 0.2)          35.2
40 to 70 um      29      at most 7.5 ps (median 1.9)          62.6
70 to 100 um     20      at most 19.6 ps (median 3.5)         70.7
100 to 150 um    12      at most 32.4 ps (median 7.7)         113.7
150 um and more  6       at most 59.0 ps (median 10.5)        223.3
===============  ======  ===================================  ================

The worst, ``clknet_4_9_0_flow_register_clock``, ran 207 um (M4 73 um, M5
132 um) from x 423 um through the port FIFOs to the L1 port register's
leaf buffers, with 54.0 fF against 41.9 fF estimated and 223 ps of slew at
``clkbuf_leaf_62_flow_register_clock/A`` against 94 ps. The L1 port
register's gates came 44 to 56 ps later than estimated, and its registers
at up to 596.1 ps, the latest of the top's.

On the same database the estimate of global routing (``estimate_parasitics
-global_routing``) followed the extraction's spread of the top's
registers (standard deviation 27.2 ps against 23.8 ps extracted, 8.9 ps on
the placement estimate), so this run is judged on it.

2 Change
========

- ``flow/rbu_top/place.mk``: ``PLACE_DENSITY`` from the platform's 0.60 to
  0.40.
- ``flow/rbu_top/clock_balance.tcl``: the nets of the built trees are
  buffered by ``repair_clock_nets -max_wire_length`` at
  ``FLOW_CLOCK_MAX_WIRE`` (70 um, ``flow/rbu_top/clock.mk``), the length
  below which the table above found the estimate within 7.5 ps. The repair
  takes every clock net and stops on a ``dont_touch`` net (RSZ-3006, seen
  on this run's first try), so for the repair the clock is defined at the
  branch root's output, which leaves the hand-laid trunk and the slice
  gates out, and the constraints are read again afterwards. The script
  fails (FLW-0989) if a trunk net lost a load to the repair.

3 Run
=====

The trial ran the flow's placement, tree and global route stages through
ORFS in a folder of its own, on 6 threads, from route 11's floorplan, with
the committed scripts of this change. The repair, as the resizer measures
length, found 5 nets over 70 um::

    [INFO FLW-0988] Clock nets over 70 um: 5 buffers; 9 trunk nets kept.

=======================================  ================  ================
Figure                                   Route 11          This run
=======================================  ================  ================
Placement area (GPL-1014)                6,707.5 um2       6,687.9 um2
Densest 10 um bin, placement             66%               44%
Bins over 50%, placement                 49                0
Setup WNS, placement, ideal clock        +13.4 ps          +11.2 ps
Tree stage hold buffers (RSZ-0032)       7,761             7,903
Global route overflow, final             28                9
Global route setup repair, final WNS     -66.1 ps          -9.4 ps
Top registers, global route estimate     510.1 to 637.9    511.9 to 620.7
  standard deviation                     27.2 ps           18.9 ps
  99th percentile                        617.7 ps          596.8 ps
Port registers over 44.4 ps, same        281               137
=======================================  ================  ================

The setup and clock figures of global routing are estimates; route 11's
extraction put its top registers 36 ps earlier than its global route
estimate on average, with a standard deviation of 7.7 ps between the two.

The latest registers are now the L1 port register's far east gates
(``u_fetch/_5876__clone_156``, x 507 um), 595.4 ps on the estimate, two
buffer levels below a cloned gate whose branch runs from
``clkbuf_4_9_0_flow_register_clock`` at x 427 um through a BUFx4f repeater
(``wire23155``) and a leaf buffer at x 484 um.

4 Detailed Route and Extraction
===============================

The trial went on through the flow's detailed route (``do-5_2_route``,
6 threads) and the ECO stage's extraction and threshold-voltage pass
(``flow/lib/eco.tcl``), in the same folder. The route took 59 min 36 s
and converged to no violation (route 11: 2, one M6 short at the foot of
the third channel)::

    [INFO DRT-0199]   Number of violations = 31082.   (then 4,650, 3,438, 228, 15, 0)

The clock was read on the extraction (``5_eco.spef``) by the same tree
walk:

=======================================  ================  ================
Figure (SS, func, extracted, ps)         Route 11          This run
=======================================  ================  ================
slice clock pins                         241.2 to 253.7    231.7 to 245.8
top registers                            473.5 to 596.1    471.0 to 574.5
  mean                                   513.8             502.4
  standard deviation                     23.8              17.5
  99th percentile                        580.3             552.8
port registers from their mean           -28.1, +82.2      -28.7, +68.7
port registers over 44.4 ps              90                83
=======================================  ================  ================

The threshold-voltage pass read setup at SS and hold at FF on the same
extraction::

    [INFO FLW-0940] ECO start: setup -101.2 ps, hold -35.0 ps, margin 10.0 ps.
    [INFO FLW-0942] ECO end: 2 cells to SLVT, 0 undone; setup -50.3 ps, hold -35.0 ps.

(route 11: setup -96.8 ps, hold -53.9 ps, no cell swapped). The worst
path runs from ``u_crossbar/east_ray[257]`` into ``u_slice_3/ray_data[1]``:
a BUFx3 drives 30.3 fF into an INVx1, which switches in 202 ps with 290 ps
of slew, and a BUFx2 drives the last 36.6 fF to the slice pin, which it
reaches with 396.8 ps of slew. The two cells that the pass moved to SLVT
are clock buffers on that path's launch, ``flow_group_delay_43`` and
``flow_register_delay_0``, the second ahead of every top register.

5 Slice Input Slew Limit, Placement Trial
=========================================

The slices' Liberty views carry no slew limit on their inputs. On route
11's final extraction (``6_final.spef``, SS) the 6,056 slice input pins,
clock pins aside, saw a median slew of 194.5 ps, 364.5 ps at the 90th
percentile and 851.0 ps at most, while the views' scalar setup and hold
values were taken at the slew of the slice's driving cell (BUFx4, about
20 ps). Signoff's slew check does not see these pins. Route 11's flat
setup miss (-94.3 ps, ``make flat-sta``) lies on such a pin, from
``u_crossbar/select_bus1[7]`` into slice 7's ray queue: an OA21x2 drives
55.7 fF with 306 ps of slew, and slice 7's input hold buffer behind the
pin then takes 371 ps.

The first cell behind a slice input, a BUFx2 at 1.4 to 2.9 fF, takes 29.9
to 35.2 ps at 20 ps of input slew at SS and about 50 ps at 100 ps (the
kit's table), so a limit of 100 ps keeps the view within about 20 ps of
the flat timing. The trial copied the slice's three views, gave every
data input (756 pins, the clock aside) ``max_transition : 100.0``, and
placed the top from this run's floorplan with them, on 4 threads:

=======================================  ================  ================
Figure                                   This run          With the limit
=======================================  ================  ================
Placement area (GPL-1014)                6,687.9 um2       7,313.0 um2
Repair buffers, resize stage             618               1,059
Cells after placement                    43,277            48,858
Setup WNS, placement, ideal clock        +11.2 ps          +12.3 ps
Slew violations, placement estimate      0                 0
=======================================  ================  ================

``flow/lib/abstract.tcl`` now writes the limit into each view (FLW-0993;
FLW-0992 stops the stage when it finds no input pin, which a view without
inputs was seen to do).

6 Open
======

- The top's registers still spread over 103.5 ps, and 83 port registers lie
  outside 44.4 ps of their mean. The trees below the cloned gates differ
  in depth, which the balance of record ``rbu_top_clock_5`` evens out
  only at one buffer's step.
- The slice input slews on a routed top: the limit of section 5 is not yet
  through a route.
- The second ECO round's DRT-1231. Routing again every net whose M1 to M3
  wires lay over a changed net's cell (2,793 nets over 481 cells, commit
  440f003, reverted in bea8433) did not help in route 11: the same pin had
  no access point.
