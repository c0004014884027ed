==========================================
Slice Placement Run 5: Port Buffers at Pins
==========================================

1 Run
=====

Run 5 repeated run 4 with one change. After global placement every port
buffer is moved to the core edge at its pin, and detailed placement finds
it a row (``flow/lib/port_buffers.tcl``). The cause was found at the top
(placement record ``rbu_top_place_2``): run 4's abstract gave some
``ray_data`` inputs 14.6 fF, because the input buffer stood near its loads
and the wire from the pin to it went into the view.

::

    [INFO FLW-0909] Moved 1047 port buffers to their pins.
    average displacement        0.3 u
    max displacement           10.6 u

2 Results
=========

The table compares runs 4 and 5. Pin capacitance is the largest input
capacitance in the slow-corner view, the clock aside.

=============================  ================  ================
Figure                         Run 4             Run 5
=============================  ================  ================
cells                          19,895            19,895
cell area                      3,286 um2         3,286 um2
utilization                    50.7%             50.7%
setup WNS / TNS                +91.9 ps / 0      +92.0 ps / 0
hold WNS (ideal clocks)        -0.5 ps           -0.3 ps
slew, cap, fanout misses       0                 0
largest input pin capacitance  14.6 fF           1.5 fF
tiles over capacity            0.87%             0.87%
=============================  ================  ================

The worst paths are those of run 4, with the same slack.

::

    slack_ps cells span_um wire_um  start -> end
        92.0    16    29.3    31.8  u_ray_queue/pending_q[41]$_SDFFE_PN0P_/QN -> u_close_queue/read_q[4]$_SDFFE_PN0P_/D
       103.9    15    23.6    61.3  u_tag/stage_inst_q[1]$_DFFE_PP_/QN -> u_ray_queue/pending_q[47]$_SDFFE_PN0P_/D

.. image:: rbu_slice_place_5.png

The port buffers (orange) now line the south edge.

3 Not checked
=============

The input paths from the buffers to the input queue grew by the wire that
left the view, and they still meet timing within the slice's 614 ps. The
clock tree, routing and the shift mode were not run.
