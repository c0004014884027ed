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
