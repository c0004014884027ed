=====================================================================
Top Route Run 19: make signoff on the Views of bf96d72
=====================================================================

1 Run
=====

Route 19 is ``make signoff`` with the slice views of commit bf96d72: each
setup and hold value counts from the pin, without the SDC's input driving
cell, and each clock-to-output table gives the corner's own bound (record
``rbu_top_route_18``, section 7). It ran on the flow's 8 threads in one
build folder, in two parts:

- **Part 1**, a fresh clone at commit 631f9b4 with an empty build folder,
  started at 15:33:17 on 29 December. It built the slice and the top to
  the hold ECO's second round, and was stopped at about 20:05 in that
  round's route of the changed nets.
- **Part 2**, a fresh clone at commit 02b13ad on the same build folder,
  started ``make signoff`` at 21:29:54. Since commit be32c01 the ECO
  recipe ends in a stamp of its own, so the stopped recipe ran again from
  its first step, with commit 6df0802 (register group roots in the clock
  repair). Nothing in the build folder was moved or touched by hand.

``flow/lib/eco_clock.tcl`` is an input of the slice's ECO as well, so part
2 ran the slice's ECO, final stage and views again. The slice's ECO
changed nothing (its 5_route.odb has the size of part 1's 6_final.odb),
and the three Liberty views and the LEF came out byte for byte as part
1's (same MD5 of each file), so the top's view sum did not change and its
stages up to the route and fill stage were kept by their content sums.

2 Slice
=======

The slice came out as in route 18 (part 1, from 15:33 to 16:33)::

    [INFO FLW-0940] ECO start: setup 6.5 ps, hold 3.3 ps, margin 10.0 ps.
    [INFO FLW-0942] ECO end: 1 cells to SLVT, 0 undone; setup 13.0 ps, hold 3.3 ps.

3 Top
=====

===========================  ===========  ==================================
Stage                        Ended        Figure (route 18)
===========================  ===========  ==================================
synthesis to placement       16:45        -
clock tree                   16:52        7,818 hold buffers (8,040); top
                                          registers at 462.6 ps after
                                          four steps of early groups
global route                 17:48        setup repair -216.0 to -87.2 ps,
                                          75 endpoints left (-251.9 to
                                          -121.4 ps, 8 endpoints);
                                          overflow 25 (23)
detailed route               18:38        31,943, 5,162, 3,678, 192, 32, 3,
                                          1, 1, 0 violations (45.1 min)
threshold-voltage ECO        21:37        setup -47.9 to -34.2 ps, hold
                                          -21.3 ps (-55.7 to -42.4 ps)
hold ECO round 1             22:39        556 cells inserted, 109 resized;
                                          every net routed again, 0
                                          violations
hold ECO round 2             00:14        61 inserted, 34 resized; the
                                          route of the changed nets left
                                          346 violations, and every net
                                          was routed again in a session of
                                          its own, 0 violations
hold ECO round 3             00:44        5 inserted, 16 resized; route of
                                          the 41 changed nets, 0
                                          violations
final stage, GDS             00:51        -
===========================  ===========  ==================================

Stages up to the detailed route are part 1's, the ECO and final stage part
2's. The global route's repair ended, as in route 18, on
``u_fetch/port_data``, an L1 response register fed from ``l1_rsp_data``.

The first hold round began with a tree far closer to its port registers'
mean than route 18's, on the swap stage's extraction. The clock repair
drove one register group root flat (``flow_register_group_46``, four
registers, now ``BUFx12f``) besides the late gates::

    [INFO FLW-1004] Clock ECO: 2218 port registers on clk, mean 476.3 ps; 59 later than 30.0 ps after it, below 4 gates.
    [INFO FLW-1044] Clock ECO: 9723 registers on clk; 0 more gates with a register later than 545.0 ps.

The flow's figures at each round, with every input 25 ps later than the
top's SDC has it (``flow/rbu_top/eco_flat.tcl``)::

    Before hold ECO round 1, slow: hold -75.8 ps, 40 endpoints below 2.0 ps; setup -49.1 ps.
    Before hold ECO round 1, fast: hold -67.9 ps, 349 endpoints below 2.0 ps; setup 81.2 ps.
    After hold ECO round 1, slow: hold 17.6 ps, 0 endpoints below 2.0 ps; setup -57.9 ps.
    After hold ECO round 1, fast: hold -6.2 ps, 48 endpoints below 2.0 ps; setup 87.6 ps.
    Before hold ECO round 2, slow: hold 17.1 ps, 0 endpoints below 2.0 ps; setup -55.1 ps.
    Before hold ECO round 2, fast: hold -7.1 ps, 49 endpoints below 2.0 ps; setup 89.5 ps.
    Before hold ECO round 3, slow: hold 17.1 ps, 0 endpoints below 2.0 ps; setup -2.3 ps.
    Before hold ECO round 3, fast: hold 1.5 ps, 3 endpoints below 2.0 ps; setup 135.3 ps.
    After hold ECO round 3, slow: hold 16.9 ps, 0 endpoints below 2.0 ps; setup 6.7 ps.
    After hold ECO round 3, fast: hold 2.1 ps, 0 endpoints below 2.0 ps; setup 144.0 ps.

The final netlist holds 57,071 standard cells besides taps and fill
(route 18: 57,736), 8,533 um2.

4 The views against flat timing
===============================

Part 1's swap stage database and extraction (``5_4_eco_swap.odb``,
``5_eco.spef``) were copied at 18:41 and timed two ways, in func mode:
the top alone on the slices' views, as the flow times it, and flat with
the slices' final netlist and SPEF. The hold repair had not run, so the
slacks are not the layout's final ones; the difference between the two
timings is what this compares.

==============================================  ======  ========  =======
Path                                            Corner  On views  Flat
==============================================  ======  ========  =======
``u_crossbar/east_ray[256]`` to                 SS      +51.9     +45.1
``u_slice_3/ray_data[0]``, setup                FF      +433.4    +428.0
``u_slice_5/desc_data[105]``, setup             SS      +485.4    +484.1
                                                FF      +659.4    +651.8
``u_slice_6/out_data[208]`` to                  FF      +24.1     +24.6
``u_lanes/merge_beat[0][208]``, hold            SS      +99.5     +87.7
``u_slice_2/out_data[44]`` to                   FF      +34.6     +35.5
``u_lanes/merge_beat[1][44]``, hold             SS      +124.0    +112.2
==============================================  ======  ========  =======

- **Hold at FF**, which the fast view times, agrees within 1 ps. In route
  18 the same path read +2.5 ps on the views and -9.0 ps flat.
- **Setup into a slice** reads 1.3 to 7.6 ps above flat on the views. In
  route 18 it read 12.4 ps below. Each setup value is taken at the slew
  that the SDC's ``BUFx4`` gives the pin; the top drives the slice pins
  more slowly, and the first cell inside is slower flat.
- **Hold at SS** reads 11.8 ps above flat on the views, because the slow
  view's tables give each output's latest arrival, for setup.

These are the route stage's figures. The disagreement that remains
(setup into a slice on the views optimistic by up to 7.6 ps, hold at SS
and TT through a slice output by up to 11.8 ps) stands in
``signoff/pending``.

5 make signoff
==============

Part 2's log::

    === signoff step xprop: passed 21:30:13
    === signoff step build: passed 00:51:17
    === signoff step flat-sta: FAILED 01:04:07
    === signoff step views: passed 01:05:06
    === signoff step scan-shift: passed 01:06:37
    === signoff step signoff-rbu_slice: passed 01:12:35
    === signoff step signoff-rbu_top: FAILED 01:40:56
    === signoff step targets: FAILED 02:21:27
    signoff: 5 passed, 3 failed

- **views.** Passed: the views of both levels, written from the final
  databases, hold every value and table to the level's own timing within
  2 ps.
- **signoff-rbu_slice.** SIGNOFF PASS, 28 checks: setup +13.0 ps at SS,
  hold +3.8 ps at FF, IR 0.32% VDD and 0.30% VSS, 18.41 mW.
- **signoff-rbu_top.** SIGNOFF FAIL. 24 checks passed, and slack and goals
  stood open. It failed three checks:
  - clocks, only on the pending row for port skew, which no longer
    failed;
  - levels ("no run of its own has judged this GDS");
  - record, whose power (34.485 mW, against 181.05 mW recorded) counts
    each slice only where levels passes.
  The two levels' runs had started side by side at 00:51, and the slice's
  ended in SIGNOFF PASS at 01:12. Commit 6a3537b makes the top's step wait
  for the slice's.
- **flat-sta** and **targets** failed on the items of section 7.

6 The top judged again
======================

``signoff run signoff/rbu_top.toml --record``, in part 2's clone brought
to commit 1a9bebd, ran on the same build folder with a folder of its own
(``--out build/signoff/rbu_top_record``), from 01:47 to 02:49. Commit
1a9bebd changes only ``signoff/pending`` and commits that touch the ECO
and the make of signoff, which do not enter this run.

=======================  ================================================
Check                    Figure
=======================  ================================================
setup                    func: +11.2 ps at SS
                         (``u_crossbar/east_ray[271]`` to
                         ``u_slice_3/ray_data[15]``), +125.3 ps at TT,
                         +169.1 ps at FF; shift: +713.8 ps at SS
hold                     func: +16.8 ps at SS, +7.9 ps at TT, +2.2 ps at
                         FF; shift: +4.3 ps at SS, -1.1 ps at TT and
                         -7.4 ps at FF on 3 endpoints (``rst_n`` into
                         ``u_reset_tree/east_rst_n``, ``centre_rst_n``
                         and ``west_rst_n``)
port skew                26.1 ps at SS, 22.2 ps at TT, 22.7 ps at FF
                         against 44.4 ps, none of 2,217 port registers
                         over; ``clk_reg`` 66.7 ps against 250 ps
clock pin slew           25.8 ps at TT against 60 ps
IR drop                  1.35% VDD (at ``u_slice_7``), 1.17% VSS (1.5%),
                         with each slice's power from its own run; the
                         top's run in ``make signoff``, which did not count
                         them, read 0.95% and 0.87%
routing, DRC, LVS        pass: no open, short or router violation; the
                         DRC deck passed on 331 of the die's 1,653
                         windows, with 311,789 markers in 17 rules that
                         signoff does not judge
levels, power            pass; each slice counts with its own run's
                         18.41 mW, and the top's power on the workload is
                         181.76 mW (route 18: 181.05 mW)
=======================  ================================================

The run ended in SIGNOFF OPEN with 26 checks passed: slack (the shift-mode
hold above) and the throughput goal stand open on their rows of
``signoff/pending``. It wrote its figures to ``runs/signoff.csv``: setup
+11.2 ps, hold -7.4 ps, 8,533 um2 of standard cells, 181.76 mW. Levels
passed on the slice's run of ``make signoff``, which had ended before this
run started.

7 Misses
========

The rows of ``signoff/pending`` hold each miss with its figure.

- **Shift-mode hold on the resets.** In shift mode ``rst_n`` passes the
  synchronizer through the OA21 that ``test_mode`` opens, into
  ``u_reset_tree/east_rst_n``, ``centre_rst_n`` and ``west_rst_n``.
  - Signoff reads -7.4 ps at FF and -1.1 ps at TT, and +4.3 ps at SS.
  - The input counts from ``u_fetch/port_data[380]`` at 286.5 ps at FF,
    and the registers clock at 342.1 ps.
  - The hold ECO reads the func SDC, whose case analysis holds
    ``test_mode`` at 0. That blocks the path, so the ECO timed ``rst_n``
    only into the synchronizer's first stage, and commit 631f9b4's 40 ps
    margin never reached the three registers.
  - A session like the ECO's on this route's final database (both
    corners, func SDC and ``flow/rbu_top/eco_modes.tcl``) showed it:
    - with ``test_mode`` at 0, the worst hold from ``rst_n`` is
      ``u_reset_tree/u_sync/stage1``, and no path reaches the three
      registers;
    - with ``test_mode`` free, they read -47.7, -46.8 and -46.7 ps at FF
      inside the 40 ps margin. That is -7.7 ps without it.
    - The reference register there is
      ``u_lanes/u_port_fifo_0/out_data[104]`` at 286.2 ps, within 0.3 ps
      of signoff's.
  - Commit 15035c1 leaves ``test_mode`` free in the repair and stops with
    FLW-1073 if ``rst_n`` reaches none of the three registers. That check
    stopped the same session on the script with the case analysis kept,
    and passed on the mended one. No layout has run it.
- **Flat timing** (``make flat-sta``):
  - Func setup passes at +10.2 ps at SS.
  - Func hold misses at FF on 108 top registers, by up to -4.5 ps. Most
    are ``u_fetch/port_data`` fed from ``l1_rsp_data`` and ``u_reg_block``
    registers fed from the register port, with ``scan_in[37]`` into
    ``u_lanes/u_port_fifo_1/store[0][1143]`` the worst.
  - Flat timing takes the input delays' reference among the slices'
    registers too: ``u_slice_4/u_close_queue/fetch_inst[13]`` at 279.6 ps
    for ``l1_rsp_data[164]`` (-4.2 ps). The top's signoff takes
    ``u_fetch/port_data[380]`` at 286.5 ps.
  - Shift hold misses at FF, -14.3 ps on 111 endpoints: the same
    registers and the resets.
  - Clock skew is 103.3 ps at SS against 100 ps, from an SRAM of slice 4
    (432.2 ps) to ``u_fetch/column_desc[1781]`` (535.5 ps). Insertion
    passes.
- **Targets** (``make targets``): clock skew as above; idle power 16.6%
  (13.78 of 82.80 mW) and quarter rate 66.4% (54.95 mW) against 15% and
  40%. Insertion (535.5 ps, and 280.2 ps inside a slice), SLVT share
  (slice 13.9%, top 16.2%), utilization, channels, gating and the bench
  targets pass. IR drop of both levels, scaled by 1.25 x 2.0 / 1.540 =
  1.623, is 2.064% VDD and 1.900% VSS, against 3%, on the top's run in
  ``make signoff``, which left the slices' power out. ``make targets-ir``
  on the report of section 6 gives 2.722% VDD and 2.387% VSS.

8 Open
======

- The misses of section 7 stand in ``signoff/pending``.
- Commit 15035c1 (the resets' shift-mode hold in the repair) and commit
  6a3537b (the top's signoff after the slice's) have run on no layout.
  The first changes the ECO's inputs, so the next ``make signoff`` runs
  the top's ECO again from its first step.
- The disagreement between the views and flat timing that section 4
  gives (setup into a slice, hold at SS through a slice output) is not
  mended.
- The top's IR drop in section 6 (1.35% VDD, worst in ``u_slice_7``, with
  each slice at its own run's 18.41 mW) was not compared with route 18's
  ``--record`` run on the same grid (0.89% VDD, record
  ``rbu_top_route_18``, section 5); the difference is not explained.
