=====================================================
Views Run 2: On-chip Variation in the Liberty Views
=====================================================

1 Run
=====

The runs below wrote the slice's slow and fast Liberty views from the
clock tree stage (``4_cts.odb``, estimated parasitics, propagated clocks)
of the release 2 clone, once with ``flow/lib/abstract.tcl`` of commit
6d00f52 and once with that of commit f360ed9, each in a session of its
own on four threads. ``scripts/check_view_timing.tcl`` then compared
every setup and hold value of each view with the same check timed at its
port in the derated session. The routed views of release 2 come from the
same script.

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
them (``unset_timing_derate``), and moves the model written without them:

- each setup and hold value by the change in its port's worst slack of
  that edge;
- each clock-to-output table by the ratio of its output's late arrivals;
- the minimum and maximum clock tree paths by the ratio of the register
  clock arrivals, early and late.

A first version took the slacks with the SDC's input delays, which count
from a reference register (``at_mean_arrival``). That register's derated
clock arrival then entered the difference, and every check came out
12.3 ps too pessimistic in setup and 11.6 ps in hold, 5% of the slice's
240.6 ps mean arrival. The inputs are now timed from their clock alone
(``set_input_delay 0``) after the model is written. The ratio of early to
late arrival came to 0.9048 on every output of the slice, so the delays
carry the late derate and the top's SDCs derate the slice instances early
by 0.9048 and late by 1.

4 Figures
=========

The table gives the change from the old view to the new one.

===========================================  ==================  ==================
Arc                                          Slow view           Fast view
===========================================  ==================  ==================
setup values, 1,504 arcs                     +13.03 to +33.34    +7.90 to +20.46
hold values, 1,504 arcs                      +13.58 to +21.06    +8.20 to +12.09
clock-to-output tables                       x 1.0500            x 1.0500
``min_clock_tree_path`` rise                 204.07 to 193.87    128.44 to 122.02
``max_clock_tree_path`` rise                 281.07 to 295.13    189.51 to 198.99
``ray_data[12]`` setup, rise                 -72.06 to -53.06    -72.73 to -61.47
===========================================  ==================  ==================

The check against the derated session::

    old view  check_view_timing rbu_slice slow: 3008 checks, worst difference -33.34 ps (rst_n setup rise), 3008 failed
    old view  check_view_timing rbu_slice fast: 3008 checks, worst difference -20.46 ps (rst_n setup fall), 3008 failed
    new view  check_view_timing rbu_slice slow: 3008 checks, worst difference 0.00 ps (ray_data[12] setup fall), passed
    new view  check_view_timing rbu_slice fast: 3008 checks, worst difference 0.00 ps (desc_data[403] setup rise), passed

The top's clock balance takes the centre of the slice's window from the
two tree paths of the slow view, so it moves from 242.6 ps to 244.5 ps on
this stage. The clock-to-output tables were not compared with the
derated session's arrivals by a check of their own.
