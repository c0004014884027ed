=====================================================================
Top Route Run 19: make signoff on the Views of bf96d72 (Started)
=====================================================================

1 Run
=====

Route 19 is ``make signoff`` in a fresh clone at commit 631f9b4, with an
empty build folder, started at 15:33:17 on 29 December on the flow's 8
threads. Its slice views are those of commit bf96d72: each setup and hold
value counts from the pin, without the SDC's input driving cell, and each
clock-to-output table gives the corner's own bound (record
``rbu_top_route_18``, section 7). Its ECO recipe is that of commits
be32c01 and 631f9b4. It does not hold commit 6df0802 (register group roots
in the clock repair), which came after it started.

The run had not ended when this record was written. The ECO recipe ends
in a stamp of its own since commit be32c01, so a make stopped in the ECO
runs the ECO again from its first step, and a make at a later commit
with a changed ECO script runs it again as well. The stages up to the
route and fill stage are kept by their content sums.

2 Slice
=======

The slice came out as in route 18 (from 15:33 to 16:33)::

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
threshold-voltage ECO        18:41        setup -47.9 to -34.2 ps, hold
                                          -21.3 ps (-55.7 to -42.4 ps)
hold ECO round 1             19:36        569 cells inserted, 108 resized
hold ECO round 2             (running)    -
===========================  ===========  ==================================

The global route's repair ended, as in route 18, on ``u_fetch/port_data``,
an L1 response register fed from ``l1_rsp_data``.

The first hold round began with a tree far closer to its port registers'
mean than route 18's, on the swap stage's extraction::

    [INFO FLW-1004] Clock ECO: 2218 port registers on clk, mean 476.3 ps; 59 later than 30.0 ps after it, below 3 gates.
    [INFO FLW-1044] Clock ECO: 9723 registers on clk; 0 more gates with a register later than 545.0 ps.
    [INFO FLW-0960] Before hold ECO round 1, slow: hold -75.8 ps, 40 endpoints below 2.0 ps; setup -49.1 ps.
    [INFO FLW-0960] Before hold ECO round 1, fast: hold -67.9 ps, 349 endpoints below 2.0 ps; setup 81.2 ps.

    [INFO FLW-0960] After hold ECO round 1, slow: hold 17.8 ps, 0 endpoints below 2.0 ps; setup -58.6 ps.
    [INFO FLW-0960] After hold ECO round 1, fast: hold -6.9 ps, 40 endpoints below 2.0 ps; setup 87.7 ps.

Round 2 was in its route of the changed nets at 20:00. Route 18 had
read 376 port registers later than 30 ps after a mean of
513.2 ps, below 16 gates, and 97 more gates beyond 545 ps. The ECO's setup
figure takes every input 25 ps later than the top's SDC does.

4 The views against flat timing
===============================

The swap stage's database and extraction (``5_4_eco_swap.odb``,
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
