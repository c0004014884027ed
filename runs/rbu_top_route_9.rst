==========================================================
Top Route Run 9: Port FIFO Head, Port Net and Two Hold Rounds
==========================================================

1 Run
=====

Route 9 is the first top built from the RTL of commit ced69c6, in which
``ray_outN_ready`` no longer reaches the port FIFO head's clock gate
(record ``port_fifo_head``). It also carries three flow changes made after
release 1.0: M7 obstructed over the slices on the tracks of the spine's
M7 straps (record ``rbu_top_route_8``), four times the spacing on the
clock port's own net (record ``rbu_top_clock_4``), and a hold ECO that
buffers nets over the slew limit and then repairs hold in a second round
on the first round's extraction. It was made by ``make final-rbu_top`` at
commit e182303 in a build holding the release run's slice, which the same
command took again through its ECO, final and abstract stages (its ECO
script had changed) and wrote out unchanged in content. The flow ran on
8 threads, beside a CI trial and the slice's signoff run on 4.

::

    [INFO FLW-0944] Cloned 406 clock gates from 56 gates of the top's registers.
    [INFO FLW-0970] M7 obstructed over the slices on 98 strap tracks.
    [INFO RSZ-0032] Inserted 7368 hold buffers.                          (tree stage)
    Total          8654584       2587994           29.90%             5 /  6 / 34   (global route)
    [INFO DRT-0199]   Number of violations = 34731.   (then 5,678, 4,841, 332, 43, 5, 5, 0; 41 min 39 s)

Detailed routing converged to no violation in 8 iterations, as in the
trial of route 8, against 14 violations after 30 iterations in the
release run.

2 ECO stage
===========

The threshold-voltage pass found a new worst path, from the crossbar to
slice 7's ray input (``u_crossbar/east_ray[265]`` to
``u_slice_7/ray_data[9]``, -76.8 ps), where a BUFx2 drives 45.1 fF at
254 ps of slew and the wire to the pin takes 164.8 ps. The path of review
row 20 no longer appears. The pass left setup at -55.4 ps::

    [INFO FLW-0940] ECO start: setup -76.8 ps, hold -63.7 ps, margin 10.0 ps.
    [WARNING FLW-0941] No cell left to swap on the path to u_slice_7/ray_data[9] (-76.8 ps).
    [INFO FLW-0952] Moved 1116 drivers to SLVT for slew.
    [INFO FLW-0969] Before hold ECO: 1314 pins over 300 ps of slew.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -66.4 ps, 1399 endpoints below 0.0 ps; setup 134.0 ps.

The first hold round buffered the nets over the slew limit before the
hold repair (``repair_design``), and then routed every net again::

    [INFO FLW-0962] Hold ECO round 1: 3969 cells inserted (... BUFx2_ASAP7_75t_R 2955 BUFx3_ASAP7_75t_L 305 ...), 2 cells resized.
    [INFO FLW-0963] Hold ECO: 6775 nets to route again.
    [INFO DRT-0199]   Number of violations = 43718.   (then 6,087, ... 10; 39 min 19 s)
    [INFO FLW-0960] After hold ECO round 1, slow: hold 4.7 ps, 0 endpoints below 0.0 ps; setup -1890.6 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -31.3 ps, 171 endpoints below 0.0 ps; setup -1539.0 ps.
    [INFO FLW-0969] After hold ECO: 1164 pins over 300 ps of slew.

The setup collapse comes from the new nets of the slew buffering. The
worst path ends at ``u_slice_7/ray_data[214]``, where the repeater
``wire30403`` (BUFx3) drives a net of 25.5 kOhm and 164 fF (127 fF of it
coupling) with 1,942 ps of wire delay. The repeater stands at the spine's
lower edge about 40 um west of slice 7, so the wire's length is a detour
of the router through the crowded pin edge of the slices, not the
placement. 1,083 repeaters were added, and 1,164 pins
were still over the limit after the round. The slew buffering is off for
the top from commit 5657240, and the slew misses stay for the placement
and tree stages to prevent. Its global route of 6,775 changed nets also
took about 30 minutes, against a few minutes for 2,717 in the release
run.
