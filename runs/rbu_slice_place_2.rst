========================================
Slice Placement Run 2: Buffered Enables
========================================

1 Run
=====

Run 2 repeated run 1 with ``scan_en`` and ``test_mode`` released from case
analysis during global placement and resizing, and with delays on the
scan ports in both SDC files. The RTL and every other setting were
unchanged.

2 Results
=========

The table compares the two runs.

=========================  ===============  ===============
Figure                     Run 1            Run 2
=========================  ===============  ===============
cells                      19,882           19,987
cell area                  3,282 um2        3,293 um2
utilization                50.6%            50.7%
setup WNS / TNS            +55.1 ps / 0     +75.2 ps / 0
hold WNS (ideal clocks)    -0.4 ps          -0.4 ps
slew violations            5,390 pins       0
density overflow           0.10             0.10
=========================  ===============  ===============

The timing-driven repair in global placement now buffers the enable
nets, which the line counts show.

::

    run 1  [INFO RSZ-0038] Inserted 223 buffers in 44 nets.
    run 2  [INFO RSZ-0038] Inserted 310 buffers in 46 nets.

The worst path moved to the SRAM port's read choice, whose paths are
described in run 3. The tag-stage paths of run 1 now have 97.5 ps of
slack or more.

::

    Startpoint: u_ray_queue/pending_q[48]$_SDFFE_PN0P_
    Endpoint: u_close_queue/read_q[4]$_SDFFE_PN0P_     75.2   slack (MET)
    Startpoint: out_credit (input port clocked by clk)
    Endpoint: u_close_queue/packet_q[4]$_SDFFE_PN0P_   89.8   slack (MET)

.. image:: rbu_slice_place_2.png

3 Not checked
=============

The shift mode's own paths (``SI`` from each flop's ``QN`` until the
chains are stitched) were not timed in the flow, because OpenSTA passes no
clock through a gate whose ``SE`` is held at 1.
