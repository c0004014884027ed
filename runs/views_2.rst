=====================================================
Views Run 2: On-chip Variation in the Liberty Views
=====================================================

1 Run
=====

The runs below wrote the slice's slow and fast Liberty views from the
clock tree stage (``4_cts.odb``, estimated parasitics, propagated clocks)
of a release clone, once with ``flow/lib/abstract.tcl`` of commit
6d00f52 and once with its present form, each in a session of its
own on four threads. ``scripts/check_view_timing.tcl`` then compared
every setup and hold value of each view with the same check timed at its
port in the derated session.

2 Cause
=======

``write_timing_model`` leaves ``set_timing_derate`` out of every arc. A
small case showed it: a ``DFFHQNx1_ASAP7_75t_R`` with four
``BUFx2_ASAP7_75t_R`` on D and three on CLK at SS wrote byte-identical
views with and without the SDC's four derate lines. The top times a
slice through its view, and its own derate then reaches the slice's
delays, which are cell delays, but not its setup and hold values, which
are checks. On top route 16 the path from ``u_crossbar/select_bus1[3]``
into ``u_slice_3/u_ray_queue/data_q[1560]`` passed the top's signoff at
+15.3 ps and failed flat timing at -5.0 ps.

3 Fix
=====

The script now times each port with the SDC's derates and again without
them (``unset_timing_derate``), and moves each setup and hold value of
the model written without them by the change in its port's worst slack of
that edge. The delays stay as written: the level above derates them as it
derates any cell.

A first version took the slacks with the SDC's input delays, which count
from a reference register (``at_mean_arrival``). That register's derated
clock arrival then entered the difference, and every check came out
12.3 ps too pessimistic in setup and 11.6 ps in hold, 5% of the slice's
240.6 ps mean arrival. The inputs are now timed from their clock alone
(``set_input_delay 0``) after the model is written.

A second version also scaled the clock-to-output tables by the ratio of
their outputs' late arrivals, and the top's SDCs derated the slice
instances by 0.9048 early and 1 late in its place. ``signoff run --early``
on the top's netlist then failed its SDC check::

    FAIL  sdc          19 of 21 items passed, 66 s
            fail derate/func: u_slice_0 -late, u_slice_1 -late, u_slice_2 -late and 13 more: under 5% (depth-based derates need timing.depth_derates)

Signoff holds every cell at the top to the full derate, so the delays of
the views carry none, and the top derates them by 0.95 and 1.05 like
every other cell. The outputs' arrivals with and without the derates came
to exactly 1.05 late and 0.95 early on every output of the slice
(FLW-1064), so that derate reproduces the slice's own.

4 Figures
=========

The table gives the change from the old view to the new one. The
clock-to-output tables and the clock tree paths are unchanged.

===========================================  ==================  ==================
Arc                                          Slow view           Fast view
===========================================  ==================  ==================
setup values, 1,504 arcs                     +13.03 to +33.34    +7.90 to +20.46
hold values, 1,504 arcs                      +13.58 to +21.06    +8.20 to +12.09
``ray_data[12]`` setup, rise                 -72.06 to -53.06    -72.73 to -61.47
===========================================  ==================  ==================

The check against the derated session::

    old view  check_view_timing rbu_slice slow: 3008 checks, worst difference -33.34 ps (rst_n setup rise), 3008 failed
    old view  check_view_timing rbu_slice fast: 3008 checks, worst difference -20.46 ps (rst_n setup fall), 3008 failed
    new view  check_view_timing rbu_slice slow: 3008 checks, worst difference 0.00 ps (ray_data[12] setup fall), passed
    new view  check_view_timing rbu_slice fast: 3008 checks, worst difference 0.00 ps (desc_data[403] setup rise), passed

The clock-to-output tables were not compared with the derated session's
arrivals by a check of their own.
