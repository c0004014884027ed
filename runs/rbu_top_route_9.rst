=============================================================
Top Route Run 9: Port FIFO Head, Port Net and Two Hold Rounds
=============================================================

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

The second round repaired hold on the first round's extraction. Its route
of the 320 changed nets stopped on a pin without an access point, on a
net the round had not touched, as in the trials of record ``hold_eco_1``,
and the script routed every net again::

    [INFO FLW-0962] Hold ECO round 2: 160 cells inserted (BUFx2_ASAP7_75t_R 160), 0 cells resized.
    [ERROR DRT-1231] Pin u_lanes/u_port_fifo_1/store\[0\]\[471\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0965] No access point at u_lanes/u_port_fifo_1/store\[0\]\[471\]$_DFFE_PP_/SE: every net is routed again (57602 wires removed).
    [WARNING FLW-0966] Hold ECO route left 108 violations (5_eco_hold_drc.rpt).
    [INFO FLW-0960] After hold ECO round 2, slow: hold 14.9 ps, 0 endpoints below 0.0 ps; setup -1895.2 ps.
    [INFO FLW-0960] After hold ECO round 2, fast: hold -5.0 ps, 28 endpoints below 0.0 ps; setup -1544.1 ps.

Even with a second route of every net, the second round took hold at FF
from -31.3 ps on 171 endpoints to -5.0 ps on 28. Both full routes of the
ECO left violations (10, then 108), where the stage's own route had
none. The 10 of the first round are M6 shorts of new or moved nets into
slices 2, 3, 6 and 7 beside the channel between the second and third
columns.

3 ECO Without the Slew Buffering
================================

The hold ECO was run again by hand in a folder of its own from the same
database after the threshold-voltage pass, on 7 threads, with
``FLOW_ECO_REPAIR_DESIGN=0``, as the flow now does::

    [INFO FLW-0962] Hold ECO round 1: 2525 cells inserted (BUFx2_ASAP7_75t_R 2525), 0 cells resized.
    [INFO DRT-0199]   Number of violations = 36577.   (... 23, 19, 0)
    [INFO FLW-0960] After hold ECO round 1, slow: hold 9.6 ps, 0 endpoints below 0.0 ps; setup -74.7 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -28.0 ps, 238 endpoints below 0.0 ps; setup 123.5 ps.
    [INFO FLW-0962] Hold ECO round 2: 235 cells inserted (BUFx2_ASAP7_75t_R 235), 0 cells resized.

Its first round routed to no violation, and setup at SS is -74.7 ps after
it, on the crossbar's paths into slice 7 of section 2. The second round
re-reads the written database and finds hold at -31.9 ps on 281 endpoints
at FF, 3.9 ps worse than the first round's own figure after its
extraction. Its route of the 468 changed nets got past pin access without
DRT-1231 and was 30% through its first pass when it was stopped, because
the machine's free memory had fallen to 5 GB beside the signoff run and
a CI trial. Its figures after the round were not reached.

4 Clock
=======

The flat clock script of ``make targets`` (``make targets-clock``) read
the final netlists and SPEF of this run, in func at SS::

    note slice clock pins 322.4 to 330.4 ps from the clk port
    note top's own sinks 473.2 to 653.8 ps, mean 571.4 ps, 9723 sinks
    FAIL insertion 653.8 ps at u_lanes/u_port_fifo_0/store[0][704]$_DFFE_PP_/CLK, at most 590
    pass insertion inside a slice 280.3 ps at u_slice_2/u_age/open_time_q[231]$_DFFE_PP_/CLK, at most 350
    FAIL skew 180.7 ps, pulse_seen[5]$_DFF_P_/CLK to u_lanes/u_port_fifo_0/store[0][704]$_DFFE_PP_/CLK, at most 100

======================  ====================  ====================
Flat, func, SS          Release run           Route 9
======================  ====================  ====================
slice clock pins        338.4-362.7 ps        322.4-330.4 ps
top's own sinks         500.8-679.3 ps        473.2-653.8 ps
top's sinks, mean       582.8 ps              571.4 ps
insertion               679.3 ps              653.8 ps
skew                    178.5 ps              180.7 ps
======================  ====================  ====================

The slice pins came 16 to 32 ps earlier and 8 ps apart, not the 59 to
67 ps of the route stage (record ``rbu_top_clock_4``). After the ECO's
two routes of every net, the port's net carries 12.6 fF of coupling,
9.9 fF of it from ``reg_rdata[18]``, against 5.4 fF after the route
stage. The spacing rule covers M2 to M6 and the wire's layers after the
ECO were not read. The spread of the top's own registers, 180 ps, is the
skew miss, and it did not change.

5 Signoff
=========

A full ``signoff run signoff/rbu_top.toml -j 8`` read route 9's final
database, without ``--record``, since its setup and slew come from the
detoured repeater nets of section 2. The lines that decide something::

    FAIL  slack        setup/func/SS: -1.8952 ns, u_crossbar/select_bus1[7]$_DFFE_PP_/QN to u_slice_7/ray_data[214]; 289 of 26918 endpoints miss
                       output_setup/func/SS: -0.098298 ns, u_lanes/u_port_fifo_1/out_data[124]$_DFFE_PP_/QN to ray_out1_data[124]
                       hold/func/FF: -0.006082 ns, l1_rsp_data[421] to u_fetch/port_data[421]$_DFFE_PP_/D; 31 of 26910 endpoints miss
                       hold/shift/FF: -0.006082 ns, the same path; 31 of 26912 endpoints miss
    FAIL  electrical   slew/func/SS: 602 pins over; worst wire31130/A 4.049 ns; capacitance: 135 pins over, worst wire30380/Y 183.2 fF
    FAIL  clocks       port_skew/func/SS/clk: 0.091476 ns (at most 0.044444), pulse_seen[5]$_DFF_P_/CLK at 0.4456, mean 0.5371; 184 of 2214 port registers over
                       slew/func/TT: 69.519 ps (at most 60), u_lanes/u_port_fifo_0/store[0][554]$_DFFE_PP_/CLK; 2 of 10221 pins over
    OPEN  lvs          shorts: 2 shorts: VDD to column_desc[1456] to column_desc[1657] to net16376, VSS to net16538
    OPEN  routing      rules/Short/M6: 10 ...; shorts: 5 shorts, at x 413.1 to 431.7 um
    PASS  power, equiv, gatesim, bench, coverage, mutants, crossings, grid, macros, sdc, constrained
    PASS  ir           2 of 2 items passed                 (1.32% on the worse rail, 9.2 mV)
    FAIL  drc          fail pending/rule/*: nothing fails under the pending row rbu_top:drc:rule/*: remove the row
    SIGNOFF FAIL rbu_top (not signed off): 22 passed; failed: drc, slack, clocks, electrical, record; open: routing, lvs, goals

Hold passes at SS and TT in both modes and misses at FF by 6.1 ps on 31
endpoints, against 31.8 ps on 174 in the release run: the second hold
round works, even where its route fell back to every net. The LVS and
routing shorts of the release run, at the ends of the spine's M7 straps,
are gone. The new ones are all M6 and V6 shorts of the ECO's routes into
slices 2, 3, 6 and 7 beside the channel between the second and third
columns, which the route stage did not have. The kit's deck finds no
marker in the windows it ran, where the release run had 4 of M7.AUX.3 at
the strap ends, so its pending row is removed. The port skew grew to
91.5 ps: the earliest port registers, ``pulse_seen``, are clocked 91 ps
before the mean of 537.1 ps.

The run has 55,142 placed cells at the top (release: 51,341) with
8,169 um2 of standard cells, which includes the ECO's 3,969 and 160 cells.

6 Open
======

- Setup: the crossbar's nets into slice 7's ray inputs, weak drivers on
  long wires from the spine's west end to its east end, -74.7 ps after an
  ECO round without slew buffering. They need repair at placement or a
  register nearer the slice, judged at global route.
- The hold ECO's routes of every net: 10 and then 108 router violations,
  and 5 M6 shorts into four slices at the channel between the second and
  third columns. A route of the changed nets alone got past pin access in
  the trial of section 3 and avoids most of it.
- The port skew (91.5 ps) and the spread of the top's own registers
  (180.7 ps flat), the clock pin slew at TT (69.5 ps on 2 pins), and the
  port net's coupling after the ECO (12.6 fF).
- A new top run by ``make`` with the slew buffering off, its flat timing,
  ``make targets`` and a signoff run with ``--record``.
