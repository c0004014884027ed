==========================================================
Top Route Run 13: Clock Balance on the Trunk's Wire
==========================================================

1 Run
=====

Route 13 carries the clock balance of record ``rbu_top_clock_6`` (the
trunk's extracted wire in the balance, the long-net repair's buffers made
BUFx12, a 15 ps first step ahead of the slice gates), the L1 pins kept off
M7 tracks that are obstructed over the slices (commit eb5989c), the
router's retry on a pin without an access point (commit b766e4b) and the
port nets held out of the hold repair (commit 1e5af32). It was made by
``make final-rbu_top`` on 8 threads in a checkout of its own, with its
own build folder seeded with the slice's results and the top's synthesis
and floorplan of route 12, whose inputs were unchanged; the top went
through from its placement.

The place, tree and route stages ran at commit eb5989c. Its ECO stage was
stopped in its first round and made again at commit 1e5af32, which
changes only ``flow/lib/eco_hold.tcl`` and ``flow/rbu_top/eco.mk``, so
that the whole run is what ``make`` gives at 1e5af32. That commit also
reran the slice's ECO, final and abstract stages: its LEF, latency files
and Liberty views came out byte for byte the same, and its GDS was
written anew, so the slice's signoff was repeated in the same build
folder (SIGNOFF PASS, 27 checks; lock is not applicable in that checkout,
which has no lock beside it).

2 Placement, Tree and Routes
============================

The pin step logged ``580 pins spread over 6918 free M7 tracks on the
north edge`` (FLW-0923). The tree stage's balance is in record
``rbu_top_clock_6``, section 3.

=======================================  ==========  ==========
Figure                                   Route 12    Route 13
=======================================  ==========  ==========
Global route overflow, final             22          11
Global route setup repair, final WNS     -121.6 ps   +0.5 ps
Detailed route, passes                   8           30
Detailed route, violations left          0           1
=======================================  ==========  ==========

The detailed route's one violation is an M2 spacing marker between
``l1_rsp_data[404]`` and slice 3 at x 429.94 um, y 196.94 um, inside the
0.54 um strip along the slice's west edge that its obstruction leaves
open. The global router dropped the trunk's rule from
``clock_trunk_half_1_clk`` to reduce congestion (GRT-0273).

On the route stage's extraction the threshold pass read::

    [INFO FLW-0940] ECO start: setup -56.1 ps, hold -16.1 ps, margin 10.0 ps.
    [WARNING FLW-0941] No cell left to swap on the path to u_lanes/u_port_fifo_0/out_data[39]$_DFFE_PP_/D (-56.1 ps).

Route 12's worst setup path ran from the crossbar into slice 3 (-78.2
ps); route 13's ends at the port FIFO.

3 Hold ECO
==========

The threshold pass moved 100 drivers to SLVT for slew and swapped no cell
for setup. The first round, with the top's 1,825 port nets held out of
the hold repair::

    [INFO FLW-0974] Before setup sizing round 1: worst setup -48.6 ps, margin 5.0 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -21.9 ps, 343 endpoints below 2.0 ps; setup 89.2 ps.
    [INFO FLW-0975] After setup sizing round 1: worst setup 5.3 ps on the estimate of the changed nets.
    [INFO FLW-0981] After slew sizing round 1: 81 pins over the slew limit on the estimate.
    [INFO FLW-0979] Hold repair round 1: 1825 port nets held.
    [INFO FLW-0962] Hold ECO round 1: 419 cells inserted (BUFx2_ASAP7_75t_R 419), 65 cells resized.
    [INFO DRT-0199]   Number of violations = 33991.   (then 5,146, 4,230, 330, 21, 6, 3, 3, 0)
    [INFO FLW-0960] After hold ECO round 1, slow: hold 13.1 ps, 0 endpoints below 2.0 ps; setup 7.7 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold 0.8 ps, 4 endpoints below 2.0 ps; setup 131.8 ps.

Its route of every net took 63.7 min on 8 cores and ended with no
violation, the route stage's M2 marker gone. The second round routed its
changed nets with no stop on pin access::

    [INFO FLW-0962] Hold ECO round 2: 15 cells inserted (BUFx2_ASAP7_75t_R 15), 36 cells resized.
    [INFO DRT-0199]   Number of violations = 1329.   (then 13, 12, 0)
    [INFO FLW-0960] After hold ECO round 2, slow: hold 13.1 ps, 0 endpoints below 2.0 ps; setup 4.9 ps.
    [INFO FLW-0960] After hold ECO round 2, fast: hold 2.1 ps, 0 endpoints below 2.0 ps; setup 141.3 ps.

=========================================  ===================  ===================
Figure (flow, on each round's extraction)  Route 12             Route 13
=========================================  ===================  ===================
hold at FF after round 1                   -10.8 ps, 49 < 2 ps  +0.8 ps, 4 < 2 ps
hold at FF after round 2                   -11.5 ps, 26 < 2 ps  +2.1 ps, 0 < 2 ps
setup at SS after round 2                  +5.7 ps              +4.9 ps
hold buffers, rounds 1 and 2               399, 36              419, 15
=========================================  ===================  ===================

4 Final Stage and Signoff
=========================

The final stage followed (cells 53,177 without taps, cell area 8,514.3
um2; route 12: 53,952 and 8,569.1 um2). ``signoff run
signoff/rbu_top.toml -j 8 --record`` was started in the run's own
checkout at commit 1e5af32 at 12:01. Its ``signoff/pending`` still held
the four rows that route 12's run found with nothing under them (LVS and
routing shorts, routing rules, the clock pin slew at TT); they fail the
lvs, routing and clocks checks here in the same way, and were removed on
main in commit bac5fe0. Lock is not applicable in that checkout, which
has no lock beside it. It ended at 13:00 with SIGNOFF FAIL, 22 checks
passed (DRC deck: no marker; levels, mutants and IR pass); failed:
routing, lvs and clocks; open: slack, electrical and goals. Its figures
were written to ``runs/signoff.csv``.

=====================================  =====================  =====================
Figure (signoff)                       Route 12               Route 13
=====================================  =====================  =====================
setup, every mode and corner           passes (+5.7 ps)       passes (+4.8 ps)
hold, func, every corner               -11.95 ps at FF, 16    passes
hold, shift at SS / TT / FF            -75.2 / -57.5 / -48.7  -5.1 / -4.8 / -5.2 ps
                                       ps                     (1 endpoint each)
port register skew, func at SS         56.4 ps, 63 over       65.5 ps, 62 over
port register skew, func at FF         passes                 49.3 ps, 30 over
pins over the slew limit at SS         148                    56
LVS and routing                        no short, no rule      no short, no rule
clock pin slew at TT                   passes                 passes
IR drop                                1.21%, passes          passes
DRC deck markers                       0                      0
=====================================  =====================  =====================

- Hold passes in func mode at every corner. The one miss left is
  ``rst_n`` into ``u_reset_tree/u_sync/stage1/D`` in shift mode, by 5.1
  ps at SS (route 12: 75.2 ps); the hold ECO does not time shift mode.
- The port skew is set by the L1 port register's gate clone 241, whose
  tree below it has three levels (``u_fetch/port_data[420]`` at 524.3 ps
  against the mean 458.8 ps at SS); route 12's latest port register was
  ``u_lanes/ray_beats[0]`` at 513.4 ps against 457.0 ps.
- The worst slew pins are the test enables of port FIFO 0's clock gates
  (``u_lanes/u_port_fifo_0/_5380_/SE`` at 618.8 ps): the test enable's
  net to the cloned gates.

``make flat-sta`` ran beside it:

=====================================  ====================  ====================
Figure (flat)                          Route 12              Route 13
=====================================  ====================  ====================
setup, func at SS                      -13.2 ps, 12          -16.5 ps, 10
hold, func at SS / FF                  -2.3 / -19.9 ps       +13.1 / +2.2 ps
hold, shift at SS / FF                 -61.1 / -41.4 ps      -42.5 / -37.8 ps
insertion, func at SS (590 ps)         552.9 ps              558.7 ps
skew, func at SS (100 ps)              125.0 ps              99.4 ps
=====================================  ====================  ====================

Flat hold passes in func mode and flat skew passes, both for the first
time. The flat setup miss runs from the input ``ray_in1_inst[23]`` to
``u_crossbar/u_skid_1/head_slice[2]``, a path that the top's signoff
passes against its own mean arrival.

``make targets`` was not run on route 13.

5 Open
======

- Port register skew (65.5 ps at SS): the gates with three tree levels
  below them (L1 port register clone 241, port FIFO 1 clone 400), about
  70 ps after the port registers' mean on the route stage's extraction.
- Hold in shift mode on ``rst_n`` (5.1 ps): the hold ECO times the flow's
  SDC, in which that input has no hold check.
- Slew: 56 pins, worst the cloned gates' test enables.
- Flat setup on a ray input's path (-16.5 ps).
