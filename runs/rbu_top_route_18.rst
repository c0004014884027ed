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
  the top to the hold ECO's second round, and was stopped during that
  round's route of every net.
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
hold ECO round 1             04:53        1,001 cells inserted, 261 resized
hold ECO round 2             05:47        398 inserted, 35 resized; route
                                          of the changed nets left 243
                                          violations
route of every net           06:41        32,195, 5,184, 3,862, 284, 17,
                                          5, 5, 0 violations
hold ECO round 3             07:12        39 inserted, 13 resized; route
                                          of 101 changed nets: 460, 36,
                                          18, 0 violations
final stage, GDS             07:20        -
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
    [INFO FLW-0960] Before hold ECO round 3, slow: hold 10.4 ps, 0 endpoints below 2.0 ps; setup -11.2 ps.
    [INFO FLW-0960] Before hold ECO round 3, fast: hold -13.5 ps, 36 endpoints below 2.0 ps; setup 143.1 ps.
    [INFO FLW-0962] Hold ECO round 3: 39 cells inserted (BUFx2_ASAP7_75t_R 38 BUFx2_ASAP7_75t_SL 1), 13 cells resized.
    [INFO FLW-0960] After hold ECO round 3, slow: hold 10.4 ps, 0 endpoints below 2.0 ps; setup -11.2 ps.
    [INFO FLW-0960] After hold ECO round 3, fast: hold 2.0 ps, 0 endpoints below 2.0 ps; setup 143.0 ps.

The ECO's setup figure takes every input 25 ps later than the top's SDC
does (``flow/rbu_top/eco_flat.tcl``), so its -11.2 ps is not signoff's.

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

4 make signoff
==============

``make signoff`` ran its steps side by side after the build. Part 2's
log::

    === signoff step xprop: passed 03:53:09
    === signoff step build: passed 07:20:40
    === signoff step views: FAILED 07:32:34
    === signoff step flat-sta: FAILED 07:33:29
    === signoff step scan-shift: passed 07:34:42
    === signoff step signoff-rbu_slice: FAILED 07:39:35
    === signoff step signoff-rbu_top: FAILED 08:04:36
    === signoff step targets: FAILED 08:38:45
    signoff: 3 passed, 5 failed

- **views.** The check of the top's views failed on its reset inputs only
  (``rst_n`` setup at SS: -304.3 ps in the view, 180.6 ps under the
  SDC's bound; ``rst_reg_n``: -36.7 against 4,225.7 ps). The timing model
  holds them as plain inputs of their clocks, with the clock's latency,
  and the check timed them under ``set_max_delay -ignore_clock_latency``.
- **signoff-rbu_slice.** Every check passed but the record, where power
  came to 18.41 mW against 15.35 mW: the workload's window is now the
  settled one (40,000 cycles after 16,000 rays).
- **signoff-rbu_top.** Failed on slack (shift-mode hold on the resets),
  clocks (port skew), levels and record. Levels and the record's power
  follow from the slice's run: the top counts each slice with its own
  run's power only where that run passed.
- **flat-sta** and **targets** failed on the items of section 6.

5 Signoff runs after make
=========================

The layout was judged again with ``signoff run --record`` in the same
clone, brought to commit 5f3525c (documents and records only after
6620a83), with the same build folder: the slice from 14:34 to 14:46 and
the top from 14:46.

=======================  ================================================
Check                    Figure
=======================  ================================================
slice                    SIGNOFF PASS, 27 checks: setup +13.0 ps at SS,
                         hold +3.8 ps at FF, IR 0.32% VDD and 0.30% VSS,
                         power 18.41 mW on the workload
top, setup               func: +8.3 ps at SS
                         (``u_crossbar/east_ray[256]`` to
                         ``u_slice_3/ray_data[0]``), +115.3 ps at TT,
                         +167.4 ps at FF; shift: +718.7 ps at SS
top, hold                func: +10.4 ps at SS, +9.3 ps at TT, +2.0 ps at
                         FF; shift: -14.0, -15.2 and -19.3 ps on 3
                         endpoints (``rst_n`` into
                         ``u_reset_tree/east_rst_n``, ``centre_rst_n``
                         and ``west_rst_n``)
top, port skew           75.5 ps at SS, 64.8 ps at TT, 58.9 ps at FF
                         against 44.4 ps, 23 of 2,217 port registers;
                         ``clk_reg`` 66.8 ps against 250 ps
top, clock pin slew      58.0 ps at TT against 60 ps
top, IR drop             0.89% VDD, 0.94% VSS (1.5%)
top, routing, DRC, LVS   pass: no open, short or router violation; the
                         DRC deck passed on 331 of the die's 1,653
                         windows, with 311,128 markers in 17 rules that
                         signoff does not judge
=======================  ================================================

The slice's run ended in SIGNOFF PASS. The top's ended in SIGNOFF OPEN
with 25 checks passed: slack, clocks and the throughput goal stand open on
their rows of ``signoff/pending``, and levels passed on the slice's run,
which counts each slice at 18.41 mW (the top's power on the workload:
181.05 mW). The top's run took 51 min, its DRC deck the longest.

After these runs, a ``make report-rbu_top`` in the same clone ran the
slice's abstract again, because its rule then took
``flow/lib/abstract.tcl`` by date and that file carried commit bf96d72's
change uncommitted. With the new slice views it began the top's stages
again, and was stopped in global routing. It rewrote the slice's Liberty
views (15:37 to 15:38) and the top's stages from floorplan to
``5_1_grt`` in that build folder. The top's routed, ECO and final
databases, its SPEF and GDS and both signoff runs' reports are those of
route 18: the top's run had read the slice views in its timing checks,
which ended at 14:53. The picture ``rbu_top_route_18.png`` was drawn by
``flow/lib/picture.py`` from the boxes that ``flow/lib/report.tcl`` lists,
read from a copy of the final database taken before.

6 Misses
========

The rows of ``signoff/pending`` hold each miss with its figure. Their
causes, as far as they were found:

- **Shift-mode hold on the resets.** The input counts from the register
  nearest the mean clock arrival, ``u_fetch/u_close_queue/out_valid`` at
  306.9 ps at FF, and the three reset-tree registers clock at 366.9 ps,
  behind register group 26. Their data path is 52.4 ps. The hold ECO
  times the same checks and read them at +2.0 ps or more; the reference
  register that its session picks was not compared with signoff's.
- **Port skew.** The port FIFOs' control and header registers
  (``write_pointer``, ``stored``, ``out_valid``, ``store_empty``,
  ``out_data[256]`` and ``[257]``) clock at 550.7 to 559.2 ps at SS
  against a mean of 483.7 ps. They hang below register groups 42 and 48,
  a ``BUFx4`` and two levels of ``BUFx12`` each, on leaves behind
  ``max_length40708``, a buffer of the long-net repair after the tree. No
  clock gate stands above them, so the ECO's clock repair, which drives
  late gates flat, passes them by. ``u_fetch/port_data[335]`` to
  ``[353]``, at 528.2 to 528.8 ps, sit below gate copy
  ``u_fetch/_5880__clone_239`` on the same branch.
- **Flat timing** (``make flat-sta``): func setup +15.8 ps at SS; func hold
  -9.3 ps at FF on 408 endpoints, all top registers: 200
  ``u_lanes/merge_beat`` D pins fed from the slices and 198
  ``u_fetch/port_data`` D pins fed from ``l1_rsp_data``; in shift mode the
  same and the resets (-31.0 ps at FF, 412 endpoints); clock insertion
  594.5 ps at SS against 590 ps; skew 127.9 ps at SS, from an SRAM of
  slice 4 to ``u_lanes/u_port_fifo_1/out_data[257]``, against 100 ps.
- **Targets** (``make targets``): clock insertion and skew as above;
  idle power 17.5% (14.33 of 82.06 mW) and quarter rate 67.2% (55.17 mW)
  against 15% and 40%, full load now on the settled window. IR drop of
  both levels, scaled by 1.25 x 2.0 / 1.540 = 1.623: 1.961% VDD and
  2.016% VSS, against 3%.

7 The views against flat timing
===============================

Two paths through a slice's pins were timed both ways on the final
databases, the top alone on the slices' views (the flow's session, as
signoff times it) and flat with the slices' netlists and SPEF:

=================================================  ==========  ========
Path                                               On views    Flat
=================================================  ==========  ========
``u_crossbar/east_ray[256]`` to ``u_slice_3/``     +8.3 ps     +20.7 ps
``ray_data[0]`` (setup, SS)
``u_slice_6/out_data[208]`` to ``u_lanes/``        +2.5 ps     -9.0 ps
``merge_beat[0][208]`` (hold, FF)
=================================================  ==========  ========

- **Into the slice.** In the session that wrote the slow view the input's
  path began with the SDC's ``BUFx4`` driving cell, 15.5 ps into the
  port's 6.2 fF, and the view's setup (-22.8 ps) held that delay. At the
  top the real driver is timed again. Flat timing gives -35.3 ps for the
  same check, from the pin, with the top's slower input slew (50.9 ps
  against 33.8 ps).
- **Out of the slice.** The fast view's table gave 193.8 ps, derated,
  from the slice's clock pin to ``out_data[208]``. The slice's own session
  at FF reads 188.7 ps for that output's earliest path and 196.2 ps for
  its latest, without derates: the table held the latest.

Commit bf96d72 mends both in ``flow/lib/abstract.tcl`` and holds them in
``scripts/check_view_timing.tcl``. The new check failed on the views of
this route: after the resets' mend, on 3,239 of the slice's 3,610 values
and tables at SS (worst 22.2 ps, ``desc_data[105]`` setup) and 2,606 at
FF (worst 16.3 ps, the ``pkt_rays[0]`` table). The views written since,
from the same final databases by ``make views``, pass at both levels
(slice 3,610 checks, top 5,698, worst 0.00 ps). On the slice the tables
moved by -14.0 to +4.0 ps in the slow view and -16.3 to -5.9 ps in the
fast view (the earlier the better for hold); on the top by -14.9 to
+78.6 ps in the slow view, the most on ``reg_rdata`` and ``l1_req_addr``,
whose tables had given less than the latest arrival. With the driving
cell out, ``ray_data[0]``'s setup in the slow view is -38.3 ps, against
-35.3 ps flat. No top has been laid out on these views yet.

8 Open
======

- The misses of section 6 stand in ``signoff/pending``.
- Commit 631f9b4 takes the resets 40 ps before their reference in the hold
  repair; commit be32c01 ends the ECO recipe in a stamp of its own and
  takes the abstract's script by content. Neither has run on a layout.
- Commit 6df0802 drives the roots of late register groups flat in the
  clock repair, like gates, for the port registers of section 6. A probe
  of the first round's clock step on this route's swap stage and its
  extraction took 24 gates and group roots for the port registers (16
  before); the change that it made in the placement estimate, added to
  the extraction's figures, moved ``u_lanes/u_port_fifo_1/out_data[257]``
  from 608.5 to 561.5 ps and ``u_lanes/u_port_fifo_0/write_pointer[2]``
  from 580.8 to 540.5 ps, against a port register mean of 508.5 ps. That
  is before the round's hold repair and route, and no layout has run it.
