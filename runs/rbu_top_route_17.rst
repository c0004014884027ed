=======================================================================
Top Route Run 17: make signoff on a Fresh Clone, Derated Slice Checks
=======================================================================

1 Run
=====

Route 17 is ``make signoff`` on a fresh clone with an empty build folder,
on the flow's 8 threads. The slice's stages ran at commit f360ed9 and the
top's from commit 3d3f168 (19:22:57), which changes no input of the flow
after f360ed9; the first start, at f360ed9, was stopped during the top's
floorplan so that the signoff steps would run side by side. The clone was
later moved to commit b61cbb7, which changes only the testbench's window,
documents and records.

Its slices' Liberty views are those of commit f360ed9: the setup and hold
values carry the 5% variation (record ``views_2``), the clock-to-output
tables and clock tree paths carry the late derate, and the top's SDCs
derate the slice instances by 0.9048 early and 1 late. For the top's flow
that is the same timing as the views of commit 1fbddf6, whose delays carry
no derate and which the top derates by 0.95 and 1.05, except for the
clock tree paths that the clock balance reads (section 3). ``signoff run
--early`` fails the instance derates (record ``views_2``), so this run
cannot be signed off; it was carried on to see how the flow meets the
derated slice checks.

A second clone at commit 1fbddf6 started ``make signoff`` at 21:12:45 in
a folder of its own: that run is top route 18 (record
``rbu_top_route_18``).

2 Slice
=======

The slice's stages came out as slice route 4 and release 1.0 did, byte for
byte in the ECO's lines::

    [INFO FLW-0940] ECO start: setup 6.5 ps, hold 3.3 ps, margin 10.0 ps.
    [INFO FLW-0942] ECO end: 1 cells to SLVT, 0 undone; setup 13.0 ps, hold 3.3 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold 3.8 ps, 0 endpoints below 0.0 ps; setup 270.5 ps.
    [INFO FLW-0961] No endpoint misses hold: 5_route.odb is 5_4_eco_swap.odb unchanged.

It reached its GDS and abstract at 19:21, 75 minutes after the start.

3 Top
=====

===========================  =========  ====================================
Stage                        Ended      Figure
===========================  =========  ====================================
synthesis to placement       19:32      -
clock tree                   19:39      7,667 hold buffers
global route                 20:34      overflow 24; setup repair -218.2 to
                                        -97.2 ps, 315 endpoints left (25.6
                                        min)
detailed route               21:28      33,004, 4,931, 4,092, 287, 26, 2, 2,
                                        0 violations
threshold-voltage ECO        21:30      setup -78.8 to -52.1 ps, hold -44.6
                                        ps
hold ECO round 1             22:25      see below
===========================  =========  ====================================

The clock balance read the slice's window from its slow view as 164.1 to
271.2 ps (centre 217.7 ps). Those two tree paths carried the derate in
this run's views; without it they are 172.8 and 258.3 ps (centre 215.5
ps), as in record ``rbu_top_clock_5``.

Global routing's setup repair stopped at -97.2 ps on 315 endpoints. On the
tree stage, timed on a global route of its own, every failing path came
from an input port: ``ray_outN_ready`` into the port FIFO heads
(``u_lanes/u_port_fifo_0/out_data[107]``, -168.1 ps) and ``l1_rsp_data``
into ``u_fetch/port_data``. The input delays count from the register that
the SDC picks at the mean arrival, ``u_lanes/u_port_fifo_1/out_data[182]``,
whose late clock came at 580.7 ps, while the port FIFO head's early clock
came at 467.5 ps. The wires were long: ``ray_out1_ready`` enters at x
562.1 um and its first gate sits at x 429.2 um (86.1 ps of wire, 260 ps of
slew), and ``l1_rsp_data[424]`` runs 103 um from the north edge down the
channel to the spine (44.8 fF on the port, 158.1 ps).

The hold ECO's first round found a clock later and wider than route 16's
on route 13's stages::

    [INFO FLW-1004] Clock ECO: 2218 port registers on clk, mean 512.1 ps; 585 later than 30.0 ps after it, below 21 gates.
    [INFO FLW-1044] Clock ECO: 9723 registers on clk; 66 more gates with a register later than 545.0 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -41.6 ps, 503 endpoints below 2.0 ps; setup 101.1 ps.
    [INFO FLW-0962] Hold ECO round 1: 957 cells inserted (BUFx2_ASAP7_75t_L 67 BUFx2_ASAP7_75t_R 768 BUFx2_ASAP7_75t_SL 21 BUFx4f_ASAP7_75t_R 36 ICGx5_ASAP7_75t_SL 65), 247 cells resized.
    [INFO FLW-0960] After hold ECO round 1, slow: hold 3.6 ps, 0 endpoints below 2.0 ps; setup -114.0 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -14.1 ps, 164 endpoints below 2.0 ps; setup 57.7 ps.

=========================================  ===================  ===================
Figure (ECO, round 1)                      Route 16             Route 17
=========================================  ===================  ===================
port registers' mean                       485.5 ps             512.1 ps
port registers over 30 ps after the mean   167, below 7 gates   585, below 21 gates
more gates past the 545 ps bar             6                    66
hold at FF before the round                -                    -41.6 ps, 503 < 2 ps
hold buffers (BUFx2_ASAP7_75t_R)           484                  768
gates driven flat, gate copies             13, 8                87, 65
setup at SS after the round                -14.3 ps             -114.0 ps
hold at FF after the round                 -3.7 ps, 57 < 2 ps   -14.1 ps, 164 < 2 ps
=========================================  ===================  ===================

The second round's worst setup path ends at ``u_fetch/port_data[341]``,
an L1 port register below one of the gates that the clock ECO drove flat
for port skew (``u_fetch/_5880__clone_238`` to ``clone_240``, whose port
registers lay 60 to 67 ps after the mean). Driving a gate flat moves its
registers earlier, which shortens the inputs' setup budget that counts
from the mean.

4 Open
======

- The run went on after this record was first written, and was stopped
  with the session at 01:43 during the third round's route of every net.
  Rounds 2 and 3 read, on each round's extraction::

    [INFO FLW-0960] Before hold ECO round 2, fast: hold -14.1 ps, 268 endpoints below 2.0 ps; setup 64.8 ps.
    [INFO FLW-0962] Hold ECO round 2: 287 cells inserted (BUFx2_ASAP7_75t_L 1 BUFx2_ASAP7_75t_R 263 BUFx2_ASAP7_75t_SL 2 BUFx4f_ASAP7_75t_R 21), 46 cells resized.
    [WARNING FLW-0965] No access point at u_slice_4/close_inst[7]: every net is to be routed again in a session of its own (flow/lib/eco_reroute.tcl).
    [INFO FLW-0960] Before hold ECO round 3, slow: hold 6.8 ps, 0 endpoints below 2.0 ps; setup -10.4 ps.
    [INFO FLW-0960] Before hold ECO round 3, fast: hold -12.4 ps, 31 endpoints below 2.0 ps; setup 99.9 ps.
    [INFO FLW-0975] After setup sizing round 3: worst setup -1.0 ps on the estimate of the changed nets.
    [INFO FLW-0962] Hold ECO round 3: 34 cells inserted (BUFx2_ASAP7_75t_R 33 BUFx2_ASAP7_75t_SL 1), 17 cells resized.

  Round 2's route of every net ended with 0 router violations (31,675,
  5,027, 3,772, 169, 7, 0). The final stage and the signoff steps were
  not run.
- The clock of this run came 26.6 ps later at the port registers than
  route 13's, and the 545 ps bar of ``FLOW_ECO_CLOCK_LATEST``, taken from
  route 15's earliest slice sink, is a fixed figure. Whether the slices'
  sinks moved with it was not read.
