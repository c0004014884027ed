=====================================================================
Top Route Run 18: make signoff on a Fresh Clone, Views of 1fbddf6
=====================================================================

1 Run
=====

Route 18 is ``make signoff`` on fresh clones with the slice views of
commit 1fbddf6, whose setup and hold values carry the 5% variation and
whose delays the top derates by 0.95 and 1.05 like any cell's (record
``views_2``). It ran on the flow's 8 threads in one build folder, in two
parts:

- **Part 1**, a fresh clone at commit 1fbddf6 with an empty build folder,
  started at 21:12:45. It built the slice (GDS and views at 22:24) and
  the top to the hold ECO's second round, and was stopped by the end of
  the session during that round's route of every net.
- **Part 2**, a fresh clone at commit 6620a83, which changes no input of
  the flow after 1fbddf6, ran ``make signoff`` again at 03:52:45 on the
  same build folder. The stages up to the route and fill stage were up to
  date by their content sums and were not run again.

Two things of part 2 were not as a fresh build would have them:

- The ECO recipe writes ``5_route.odb`` in its middle rounds, so the
  stopped part 1 left a ``5_route.odb`` newer than its inputs, which make
  would have taken as finished. That file, ``5_eco_hold.spef`` and
  ``5_eco_reroute.txt`` were moved out of the build folder by hand before
  part 2, so that the ECO recipe ran again from its first step, as make
  runs it.
- The slice's abstract rule depends on ``flow/lib/abstract.tcl`` by date,
  so the fresh clone ran the three slice views again. They came out byte
  for byte as part 1's (same SHA-256 of each Liberty, latency and LEF
  file), so the top's view sum did not change.

The ECO is deterministic at a fixed thread count: part 2's first round
repeated part 1's figures to the last digit.

2 Slice
=======

The slice's stages came out as slice route 4 and release 1.0 did::

    [INFO FLW-0940] ECO start: setup 6.5 ps, hold 3.3 ps, margin 10.0 ps.
    [INFO FLW-0942] ECO end: 1 cells to SLVT, 0 undone; setup 13.0 ps, hold 3.3 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold 3.8 ps, 0 endpoints below 0.0 ps; setup 270.5 ps.
    [INFO FLW-0961] No endpoint misses hold: 5_route.odb is 5_4_eco_swap.odb unchanged.

3 Top
=====

Times up to the detailed route are part 1's (28 December), later ones part
2's (29 December).

===========================  ===========  ==================================
Stage                        Ended        Figure
===========================  ===========  ==================================
synthesis to placement       22:33        -
clock tree                   22:38        8,040 hold buffers; top registers
                                          at 487.1 ps, slice window 172.8
                                          to 258.3 ps (centre 215.5 ps)
global route                 23:12        setup repair -251.9 to -121.4 ps,
                                          8 endpoints left; overflow 23
detailed route               23:54        32,060, 5,305, 3,723, 259, 29, 0
                                          violations (42.4 min)
threshold-voltage ECO        03:56        setup -55.7 to -42.4 ps, hold
                                          -78.1 ps
hold ECO round 1             04:53        see below
hold ECO round 2             05:47        route of the changed nets left
                                          243 violations
route of every net           (running)    -
===========================  ===========  ==================================

Global routing's setup repair ended on ``u_fetch/port_data[318]``, an L1
response register fed from ``l1_rsp_data``. The ECO's rounds read::

    [INFO FLW-1004] Clock ECO: 2218 port registers on clk, mean 513.2 ps; 376 later than 30.0 ps after it, below 16 gates.
    [INFO FLW-1044] Clock ECO: 9723 registers on clk; 97 more gates with a register later than 545.0 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -62.4 ps, 956 endpoints below 2.0 ps; setup 99.3 ps.
    [INFO FLW-0962] Hold ECO round 1: 1001 cells inserted (BUFx2_ASAP7_75t_L 67 BUFx2_ASAP7_75t_R 814 BUFx2_ASAP7_75t_SL 21 BUFx3_ASAP7_75t_L 1 BUFx4f_ASAP7_75t_R 34 ICGx5_ASAP7_75t_SL 64), 261 cells resized.
    [INFO FLW-0960] After hold ECO round 1, slow: hold 2.8 ps, 0 endpoints below 2.0 ps; setup -38.4 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -16.1 ps, 418 endpoints below 2.0 ps; setup 92.3 ps.
    [INFO FLW-0960] Before hold ECO round 2, slow: hold -2.5 ps, 1 endpoints below 2.0 ps; setup -31.6 ps.
    [INFO FLW-0960] Before hold ECO round 2, fast: hold -16.1 ps, 446 endpoints below 2.0 ps; setup 96.9 ps.
    [INFO FLW-0975] After setup sizing round 2: worst setup -11.0 ps on the estimate of the changed nets.
    [INFO FLW-0962] Hold ECO round 2: 398 cells inserted (BUFx2_ASAP7_75t_R 377 BUFx4f_ASAP7_75t_R 21), 35 cells resized.

3.1 Hold misses after round 1
-----------------------------

A copy of round 1's database was timed at FF on that round's extraction,
with the func SDC and the shift mode's hold checks of
``flow/rbu_top/eco_modes.tcl`` (446 endpoints below 2 ps, as the ECO
read). By start and end:

=====  ===============================================================
Ends   From, to
=====  ===============================================================
106    ``u_lanes/merge_beat`` to ``u_lanes/u_port_fifo_0/store`` (D)
95     ``l1_rsp_data`` to ``u_fetch/port_data`` (D)
93     ``u_slice_6/out_data`` to ``u_lanes/merge_beat`` (D)
50     ``u_lanes/merge_beat`` to ``u_lanes/merge_beat`` (scan in)
29     ``u_slice_2/out_data`` to ``u_lanes/merge_beat`` (D)
73     others: 62 scan-in pins in the lanes and ``u_fetch``, 11 D pins
=====  ===============================================================

The worst, ``l1_rsp_data[364]`` to ``u_fetch/port_data[364]`` at -16.3
ps, already passes through two hold buffers. Its input delay counts from
the early clock of ``u_lanes/u_port_fifo_1/out_data[218]`` (304.6 ps),
and the capture register's clock comes 64.1 ps later (368.7 ps), behind
``flow_group_delay_38``, one of the delay buffers that the tree stage put
on early register groups (FLW-0978), and a gate copy. The same registers
end the worst setup paths of global routing. The capture clock's lateness
costs hold at FF, and the derated reference clock costs setup at SS, so
the two repairs pull the same path both ways.

4 Open
======

- Round 2's route of every net, round 3, the final stage and the signoff
  steps had not ended when this record was written.
- A ``5_route.odb`` left by a stopped ECO recipe is taken by make as
  finished, and the slice's abstract rule reruns on a newer
  ``flow/lib/abstract.tcl`` by date. Neither is mended.
